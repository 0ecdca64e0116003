// Split sequencer: working store reads in slot order, three real splits and the spectrum writes.
module svr_xform_split
  import svr_pkg::*;
#(
  parameter int SPLIT_LATENCY = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [2:0]            block,
  input  logic                  valid,
  output logic                  store_rd_en,
  output logic [5:0]            store_rd_addr,
  input  logic [63:0]           store_a_rd_data,
  input  logic [63:0]           store_b_rd_data,
  output logic                  spec_wr_en,
  output logic                  spec_wr_array,
  output logic [6:0]            spec_wr_addr,
  output logic [SPEC_BUS_W-1:0] spec_wr_data
);

  localparam int OP_STEP = 3;                          // store read to split input
  localparam int DC_STEP = OP_STEP + SPLIT_LATENCY;    // X[0].re leaves the split
  localparam int WRITE_STEP = DC_STEP + 1;             // slot 0 written
  localparam int LAST_STEP = WRITE_STEP + BINS - 1;
  localparam int POINT_W = 2 * FFT_W;

  // STEP COUNTER
  logic       active;
  logic [6:0] count;
  logic [6:0] step;
  logic       block_valid;
  logic [2:0] block_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      block_valid <= 1'b0;
      block_q <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= 7'd1;
      block_valid <= valid;
      block_q <= block;
    end else if (active) begin
      count <= count + 1'b1;
      if (count == 7'(LAST_STEP)) begin
        active <= 1'b0;
      end
    end
  end

  assign step = start ? 7'd0 : count;

  // STORE READS
  // Slot s reads word {parity, slot_bin(s)} of both stores, so Z[k] of all three components
  // arrives together.
  logic [4:0] read_slot;

  assign read_slot = step[4:0];
  assign store_rd_en = start | (active & (step < 7'(BINS)));
  assign store_rd_addr = {start ? block[0] : block_q[0], slot_bin(read_slot)};

  // OPERANDS
  // For slots 2j and 2j+1 the reads bring Z[j] then Z[32-j]. X[j] is formed when Z[32-j] arrives
  // and X[32-j] one cycle later, so each split gets one operation a cycle. Bin 0 takes two
  // operations (k = 0 and k = 32) and bin 16 one, which is why op o serves slot o - 1.
  logic [2:0][POINT_W-1:0] z0;
  logic [2:0][POINT_W-1:0] z1;
  logic [2:0][POINT_W-1:0] z2;
  logic [2:0][POINT_W-1:0] zk;
  logic [2:0][POINT_W-1:0] zm;
  logic                    op_valid;
  logic [5:0]              op;
  logic [5:0]              op_k;

  assign z0[0] = store_a_rd_data[POINT_W-1:0];
  assign z0[1] = store_a_rd_data[32+POINT_W-1:32];
  assign z0[2] = store_b_rd_data[POINT_W-1:0];

  logic [63:POINT_W] unused_store_b;
  assign unused_store_b = store_b_rd_data[63:POINT_W];

  always_ff @(posedge clk) begin
    z1 <= z0;
    z2 <= z1;
  end

  assign op_valid = active & (step >= 7'(OP_STEP)) & (step <= 7'(OP_STEP + BINS));
  assign op = 6'(step - 7'(OP_STEP));

  always_comb begin
    if (op == 6'd0) begin
      op_k = 6'd0;
    end else if (op == 6'd1) begin
      op_k = 6'd32;
    end else begin
      op_k = {1'b0, slot_bin(5'(op - 6'd1))};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_operand
    always_comb begin
      if (op == 6'd0) begin
        zk[i] = z0[i];
        zm[i] = z0[i];
      end else if (op <= 6'd2) begin
        zk[i] = z1[i];
        zm[i] = z1[i];
      end else if (op[0]) begin
        zk[i] = z1[i];
        zm[i] = z0[i];
      end else begin
        zk[i] = z1[i];
        zm[i] = z2[i];
      end
    end
  end

  // SPLITS
  logic [2:0]             split_valid;
  logic [2:0][SPEC_W-1:0] x_re;
  logic [2:0][SPEC_W-1:0] x_im;
  logic [2:0][SPEC_W-1:0] dc_re;

  for (genvar i = 0; i < 3; i++) begin : g_split
    svr_fft_split #(
      .OUT_W(SPEC_W),
      .SHIFT(SPEC_SHIFT)
    ) u_split (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(op_valid),
      .k(op_k),
      .zk_re(zk[i][FFT_W-1:0]),
      .zk_im(zk[i][POINT_W-1:FFT_W]),
      .zm_re(zm[i][FFT_W-1:0]),
      .zm_im(zm[i][POINT_W-1:FFT_W]),
      .out_valid(split_valid[i]),
      .x_re(x_re[i]),
      .x_im(x_im[i])
    );
  end

  // SPECTRUM WRITES
  // Bin 0 packs X[0].re (held from the k = 0 operation) with X[32].re as its imaginary part.
  logic       dc_step;
  logic       write_step;
  logic [4:0] write_slot;

  assign dc_step = active & (step == 7'(DC_STEP));
  assign write_step = active & (step >= 7'(WRITE_STEP)) & (step <= 7'(LAST_STEP));
  assign write_slot = 5'(step - 7'(WRITE_STEP));

  always_ff @(posedge clk) begin
    if (dc_step) begin
      dc_re <= x_re;
    end
  end

  assign spec_wr_en = write_step & block_valid;
  assign spec_wr_array = block_q[0];
  assign spec_wr_addr = {block_q[2:1], slot_bin(write_slot)};

  for (genvar i = 0; i < 3; i++) begin : g_word
    assign spec_wr_data[2*SPEC_W*i +: 2*SPEC_W] = (write_slot == 5'd0) ? {x_re[i], dc_re[i]}
                                                                       : {x_im[i], x_re[i]};
  end

  // SCHEDULE CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && block_valid && (dc_step || write_step)) begin
      assert (&split_valid);
    end
  end

endmodule
