// Weight arrays of the engine with their schedule, update adder and access port.
module svr_engine_weights
  import svr_pkg::*;
#(
  parameter int GRAD_W = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [6:0]                cycle,
  input  logic [JOB_STAGES-1:0]     job_valid,
  input  logic                      frame_par,
  input  logic signed [GRAD_W-1:0]  grad_re [INPUTS],
  input  logic signed [GRAD_W-1:0]  grad_im [INPUTS],
  input  logic                      grad_carry_re [INPUTS],
  input  logic                      grad_carry_im [INPUTS],
  output logic [45:0]               weight [INPUTS],
  input  logic                      wacc_req,
  input  logic                      wacc_write,
  input  logic [1:0]                wacc_input,
  input  logic [4:0]                wacc_bin,
  input  logic                      wacc_part,
  input  logic [WEIGHT_W-1:0]       wacc_wdata,
  output logic                      wacc_ack,
  output logic [WEIGHT_W-1:0]       wacc_rdata
);

  localparam int F = FRAME_CYCLES;
  localparam int T = SLOT_CYCLES;
  localparam int READ_LATENCY = 3;

  // Overflow is read from the bits above the weight, which keeps the adder the only carry chain.
  function automatic logic [WEIGHT_W-1:0] add_sat(input logic [WEIGHT_W-1:0] weight_part,
                                                 input logic signed [GRAD_W-1:0] step,
                                                 input logic carry);
    logic signed [GRAD_W:0]     sum;
    logic [GRAD_W-WEIGHT_W+1:0] top;
    sum = (GRAD_W + 1)'($signed(weight_part)) + (GRAD_W + 1)'(step) + (GRAD_W + 1)'(carry);
    top = sum[GRAD_W:WEIGHT_W-1];
    if (!(&top) && (|top)) begin
      return {sum[GRAD_W], {(WEIGHT_W-1){~sum[GRAD_W]}}};
    end
    return sum[WEIGHT_W-1:0];
  endfunction

  // ACCESS PIPELINE
  // A request reads its word, and a write puts the word back with one part replaced.
  logic [READ_LATENCY-1:0] access_pending;
  logic                    access_write [READ_LATENCY];
  logic [1:0]              access_input [READ_LATENCY];
  logic [4:0]              access_bin [READ_LATENCY];
  logic                    access_part [READ_LATENCY];
  logic [WEIGHT_W-1:0]     access_data [READ_LATENCY];
  logic [2*WEIGHT_W-1:0]   access_word;
  logic [45:0]             access_merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= '0;
    end else begin
      access_pending <= {access_pending[READ_LATENCY-2:0], wacc_req};
    end
    access_write[0] <= wacc_write;
    access_input[0] <= wacc_input;
    access_bin[0] <= wacc_bin;
    access_part[0] <= wacc_part;
    access_data[0] <= wacc_wdata;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      access_write[stage] <= access_write[stage-1];
      access_input[stage] <= access_input[stage-1];
      access_bin[stage] <= access_bin[stage-1];
      access_part[stage] <= access_part[stage-1];
      access_data[stage] <= access_data[stage-1];
    end
  end

  always_comb begin
    access_word = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (access_input[READ_LATENCY-1] == 2'(i)) begin
        access_word = weight[i][2*WEIGHT_W-1:0];
      end
    end
    access_merged = {2'b00, access_word};
    if (access_part[READ_LATENCY-1]) begin
      access_merged[2*WEIGHT_W-1:WEIGHT_W] = access_data[READ_LATENCY-1];
    end else begin
      access_merged[WEIGHT_W-1:0] = access_data[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wacc_ack <= 1'b0;
    end else begin
      wacc_ack <= access_pending[READ_LATENCY-1];
    end
    if (access_pending[READ_LATENCY-1] && !access_write[READ_LATENCY-1]) begin
      if (access_part[READ_LATENCY-1]) begin
        wacc_rdata <= access_word[2*WEIGHT_W-1:WEIGHT_W];
      end else begin
        wacc_rdata <= access_word[WEIGHT_W-1:0];
      end
    end
  end

  // The checks start after the first reset, because the pipelines hold random values before it.
  // A 16-bit key that only reset writes keeps a random start from arming them.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // ARRAYS
  for (genvar i = 0; i < INPUTS; i++) begin : g_array
    localparam int APPLY_READ = APPLY_CYCLE + product_phase(i) - READ_LATENCY;
    localparam int UPDATE_READ = 4 * F + update_cycle(i) + 1 + update_skew(i);
    localparam int UPDATE_WRITE = UPDATE_READ + READ_LATENCY + 1;
    localparam int WRITE_AFTER_APPLY = UPDATE_WRITE - 4 * F - APPLY_READ;
    localparam int LOOP = UPDATE_WRITE + T * (BINS - 1) - (APPLY_CYCLE - READ_LATENCY);  // from the block's first read
    localparam int LAST_WORK = UPDATE_WRITE + T * (BINS - 1) - F * (JOB_STAGES - 1);  // last write, frame after F6

    logic                apply_early_fire;
    logic [4:0]          apply_early_slot;
    logic                apply_early_valid;
    logic                update_early_fire;
    logic [4:0]          update_early_slot;
    logic                update_early_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                apply_parity;
    logic                update_parity;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                apply_fire;
    logic [4:0]          apply_bin;
    logic                update_fire;
    logic                update_valid;
    logic [4:0]          update_bin_now;
    logic                scheduled_read;
    logic [4:0]          scheduled_addr;
    logic                rd_en;
    logic [4:0]          rd_addr;
    logic                wr_en;
    logic                wr_update;
    logic [4:0]          wr_addr;
    logic [45:0]         wr_data;
    logic                access_here;
    logic [READ_LATENCY-1:0] update_pending;
    logic [4:0]          update_bin [READ_LATENCY];
    logic                apply_seen [WRITE_AFTER_APPLY];
    logic [4:0]          apply_bin_seen [WRITE_AFTER_APPLY];

    svr_engine_event #(
      .BASE(APPLY_READ - 1),
      .STEP(T),
      .COUNT(BINS)
    ) u_apply_read (
      .cycle(cycle),
      .job_valid(job_valid),
      .frame_par(frame_par),
      .fire(apply_early_fire),
      .index(apply_early_slot),
      .valid(apply_early_valid),
      .parity(apply_parity)
    );

    svr_engine_event #(
      .BASE(UPDATE_READ - 1),
      .STEP(T),
      .COUNT(BINS)
    ) u_update_read (
      .cycle(cycle),
      .job_valid(job_valid),
      .frame_par(frame_par),
      .fire(update_early_fire),
      .index(update_early_slot),
      .valid(update_early_valid),
      .parity(update_parity)
    );

    // READ PORT
    // Scheduled reads are decoded a cycle early into registers, so that the frame counter does
    // not reach the wrapper's address register through the event decode and slot_bin.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        apply_fire <= 1'b0;
        update_fire <= 1'b0;
        scheduled_read <= 1'b0;
      end else begin
        apply_fire <= apply_early_fire;
        update_fire <= update_early_fire;
        scheduled_read <= (apply_early_fire && apply_early_valid)
                          || (update_early_fire && update_early_valid);
      end
      apply_bin <= slot_bin(apply_early_slot);
      update_valid <= update_early_valid;
      update_bin_now <= slot_bin(update_early_slot);
      scheduled_addr <= (apply_early_fire && apply_early_valid) ? slot_bin(apply_early_slot)
                                                                : slot_bin(update_early_slot);
    end

    assign access_here = wacc_req && wacc_input == 2'(i);
    assign rd_en = scheduled_read || access_here;
    assign rd_addr = scheduled_read ? scheduled_addr : wacc_bin;

    // UPDATE ADD
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_pending <= '0;
      end else begin
        update_pending <= {update_pending[READ_LATENCY-2:0], update_fire && update_valid};
      end
      update_bin[0] <= update_bin_now;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        update_bin[stage] <= update_bin[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_en <= 1'b0;
        wr_update <= 1'b0;
      end else begin
        wr_update <= update_pending[READ_LATENCY-1];
        wr_en <= update_pending[READ_LATENCY-1]
                 || (access_pending[READ_LATENCY-1] && access_write[READ_LATENCY-1]
                     && access_input[READ_LATENCY-1] == 2'(i));
      end
      if (update_pending[READ_LATENCY-1]) begin
        wr_addr <= update_bin[READ_LATENCY-1];
        wr_data <= {2'b00,
                    add_sat(weight[i][2*WEIGHT_W-1:WEIGHT_W], grad_im[i], grad_carry_im[i]),
                    add_sat(weight[i][WEIGHT_W-1:0], grad_re[i], grad_carry_re[i])};
      end else begin
        wr_addr <= access_bin[READ_LATENCY-1];
        wr_data <= access_merged;
      end
    end

    svr_rf_32x46 u_array (
      .clk(clk),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(weight[i]),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data)
    );

    // SCHEDULE CHECKS
    // The update write of a bin must follow the apply read of that bin in the same frame, and
    // the two reads of a slot must never share a cycle.
    // A weight access must meet no block that still has work at this array. The last job stage
    // holds its block from cycle 2 of F7 to cycle 1 of F8, but its only work there is the update
    // writes that spill past F6, which end in cycle LAST_WORK of F7.
    always_ff @(posedge clk) begin
      apply_seen[0] <= apply_fire;
      apply_bin_seen[0] <= apply_bin;
      for (int stage = 1; stage < WRITE_AFTER_APPLY; stage++) begin
        apply_seen[stage] <= apply_seen[stage-1];
        apply_bin_seen[stage] <= apply_bin_seen[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && check_key == CHECK_KEY) begin
        assert (!(apply_fire && update_fire));
        assert (!(rd_en && wr_en && rd_addr == wr_addr));
        assert (!(access_here && ((|job_valid[JOB_STAGES-2:0])
                                  || (job_valid[JOB_STAGES-1] && int'(cycle) >= 2 && int'(cycle) <= LAST_WORK))));
        assert (LAST_WORK >= 2 && LAST_WORK < F);
        assert (WRITE_AFTER_APPLY >= 1 && WRITE_AFTER_APPLY < F);
        assert (LOOP <= 5 * F);
        assert (update_skew(i) < T);
        if (wr_en && wr_update) begin
          assert (apply_seen[WRITE_AFTER_APPLY-1] && apply_bin_seen[WRITE_AFTER_APPLY-1] == wr_addr);
        end
        if (rd_en && !access_here) begin
          assert (apply_fire || update_fire);
        end
      end
    end
  end

endmodule
