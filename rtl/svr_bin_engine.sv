// Bin engine: applies, inverse-transforms, slices and adapts the weights of one tributary.
module svr_bin_engine
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,
  input  logic                  frame_start,
  input  logic                  frame_valid,
  input  logic [LEVEL_W-1:0]    cfg_level,
  input  logic [MU_W-1:0]       cfg_mu,
  input  logic [SPEC_BUS_W-1:0] spec_data,
  output logic                  soft_valid,
  output logic                  soft_start,
  output logic [SAMPLE_W-1:0]   soft_data,
  output logic                  err_valid,
  output logic [ERR_W-1:0]      err_data,
  input  logic                  wacc_req,
  input  logic                  wacc_write,
  input  logic [1:0]            wacc_input,
  input  logic [4:0]            wacc_bin,
  input  logic                  wacc_part,
  input  logic [WEIGHT_W-1:0]   wacc_wdata,
  output logic                  wacc_ack,
  output logic [WEIGHT_W-1:0]   wacc_rdata
);

  localparam int F = FRAME_CYCLES;
  localparam int T = SLOT_CYCLES;
  localparam int GRAD_W = 24;
  localparam int GRID_START = ((2 - APPLY_CYCLE) % F + F) % F;   // grid position in frame cycle 2
  localparam int MU_BASE = 4 * F + first_update_cycle() + 2;

  // The flow stitches the scan chains.
  assign scan_out = 4'b0000;

  // RESET REGISTER
  // The port's reset is registered once, so that its fanout starts inside the partition.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTERS
  logic                  start_q;
  logic                  valid_q;
  logic [LEVEL_W-1:0]    level_q;
  logic [MU_W-1:0]       mu_q;
  logic [SPEC_BUS_W-1:0] spec_q;
  logic                  wacc_req_q;
  logic                  wacc_write_q;
  logic [1:0]            wacc_input_q;
  logic [4:0]            wacc_bin_q;
  logic                  wacc_part_q;
  logic [WEIGHT_W-1:0]   wacc_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      wacc_req_q <= 1'b0;
    end else begin
      start_q <= frame_start;
      wacc_req_q <= wacc_req;
    end
    valid_q <= frame_valid;
    spec_q <= spec_data;
    wacc_write_q <= wacc_write;
    wacc_input_q <= wacc_input;
    wacc_bin_q <= wacc_bin;
    wacc_part_q <= wacc_part;
    wacc_wdata_q <= wacc_wdata;
  end

  // The configuration changes only with frame_start, so its port copy is taken in frame
  // cycle 1, and every user picks it up from cycle 2 on.
  logic [LEVEL_W-1:0] level_port_q;
  logic [MU_W-1:0]    mu_port_q;

  always_ff @(posedge clk) begin
    level_port_q <= cfg_level;
    mu_port_q <= cfg_mu;
    if (start_q) begin
      level_q <= level_port_q;
      mu_q <= mu_port_q;
    end
  end

  // FRAME COUNTERS
  // cycle holds the engine-local frame cycle, resynchronized in cycle 1 from the registered start.
  logic [6:0]            cycle;
  logic [4:0]            grid_slot;
  logic [1:0]            grid_phase;
  logic [JOB_STAGES-1:0] job_valid;
  logic                  frame_par;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= '0;
      grid_slot <= '0;
      grid_phase <= '0;
      job_valid <= '0;
      frame_par <= 1'b0;
    end else if (start_q) begin
      cycle <= 7'd2;
      grid_slot <= 5'(GRID_START / T);
      grid_phase <= 2'(GRID_START % T);
      job_valid <= {job_valid[JOB_STAGES-2:0], valid_q};
      frame_par <= ~frame_par;
    end else begin
      cycle <= (cycle == 7'(F - 1)) ? 7'd0 : cycle + 7'd1;
      if (grid_phase == 2'(T - 1)) begin
        grid_phase <= 2'd0;
        grid_slot <= grid_slot + 5'd1;
      end else begin
        grid_phase <= grid_phase + 2'd1;
      end
    end
  end

  // DATAPATH
  logic [45:0]               weight [INPUTS];
  logic signed [GRAD_W-1:0]  grad_re [INPUTS];
  logic signed [GRAD_W-1:0]  grad_im [INPUTS];
  logic                      grad_carry_re [INPUTS];
  logic                      grad_carry_im [INPUTS];
  logic signed [FFT_W-1:0]   y_re;
  logic signed [FFT_W-1:0]   y_im;
  logic signed [ESPEC_W-1:0] espec_re;
  logic signed [ESPEC_W-1:0] espec_im;

  svr_engine_mac #(
    .MU_BASE(MU_BASE),
    .GRAD_W(GRAD_W)
  ) u_mac (
    .clk(clk),
    .cycle(cycle),
    .slot(grid_slot),
    .phase(grid_phase),
    .spec_q(spec_q),
    .weight(weight),
    .espec_re(espec_re),
    .espec_im(espec_im),
    .mu(mu_q),
    .y_re(y_re),
    .y_im(y_im),
    .grad_re(grad_re),
    .grad_im(grad_im),
    .grad_carry_re(grad_carry_re),
    .grad_carry_im(grad_carry_im)
  );

  svr_engine_weights #(
    .GRAD_W(GRAD_W)
  ) u_weights (
    .clk(clk),
    .rst_n(reset_n),
    .cycle(cycle),
    .job_valid(job_valid),
    .frame_par(frame_par),
    .grad_re(grad_re),
    .grad_im(grad_im),
    .grad_carry_re(grad_carry_re),
    .grad_carry_im(grad_carry_im),
    .weight(weight),
    .wacc_req(wacc_req_q),
    .wacc_write(wacc_write_q),
    .wacc_input(wacc_input_q),
    .wacc_bin(wacc_bin_q),
    .wacc_part(wacc_part_q),
    .wacc_wdata(wacc_wdata_q),
    .wacc_ack(wacc_ack),
    .wacc_rdata(wacc_rdata)
  );

  svr_engine_xform u_xform (
    .clk(clk),
    .rst_n(reset_n),
    .cycle(cycle),
    .job_valid(job_valid),
    .frame_par(frame_par),
    .level(level_q),
    .y_re(y_re),
    .y_im(y_im),
    .espec_re(espec_re),
    .espec_im(espec_im),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .soft_data(soft_data),
    .err_valid(err_valid),
    .err_data(err_data)
  );

  // SCHEDULE CHECKS
  // The checks start after the first reset, because the pipelines hold random values before it.
  // A 16-bit key that only reset writes keeps a random start from arming them.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_key <= CHECK_KEY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && check_key == CHECK_KEY) begin
      assert (SPEC_DEL_CYCLE == first_update_cycle() - 2);
      assert (MU_BASE % F >= 2);
      for (int i = 0; i < INPUTS; i++) begin
        assert (4 * F + update_cycle(i) + T * (BINS - 1) + 3 <= MU_BASE + F);
      end
      if (start_q) begin
        assert (cycle == 7'd1 || job_valid == '0);
      end
    end
  end

endmodule
