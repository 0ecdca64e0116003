// Working store writes of the transform results, in their bit-reversed output order.
module svr_xform_store
  import svr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             a_start,            // first S1 and S2 result
  input  logic             a_parity,           // F0 frame of the block, bit 0
  input  logic             a_valid,
  input  logic             b_start,            // first S3 result
  input  logic             b_parity,
  input  logic             b_valid,
  input  logic             fft_a_valid,
  input  logic             fft_a_first,
  input  logic [FFT_W-1:0] fft_a_re,
  input  logic [FFT_W-1:0] fft_a_im,
  input  logic             fft_b_valid,
  input  logic             fft_b_first,
  input  logic [FFT_W-1:0] fft_b_re,
  input  logic [FFT_W-1:0] fft_b_im,
  output logic             store_a_wr_en,
  output logic [5:0]       store_a_wr_addr,
  output logic [63:0]      store_a_wr_data,
  output logic             store_b_wr_en,
  output logic [5:0]       store_b_wr_addr,
  output logic [63:0]      store_b_wr_data
);

  function automatic logic [4:0] reverse(input logic [4:0] index);
    return {index[0], index[1], index[2], index[3], index[4]};
  endfunction

  // SEQUENCERS
  // Word {block parity, k} of store A holds Z[k] of S2 and S1, of store B Z[k] of S3.
  logic       a_active;
  logic [4:0] a_count;
  logic       a_block_valid;
  logic       a_parity_q;
  logic [4:0] a_index;
  logic       b_active;
  logic [4:0] b_count;
  logic       b_block_valid;
  logic       b_parity_q;
  logic [4:0] b_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_active <= 1'b0;
      a_count <= '0;
      a_block_valid <= 1'b0;
      a_parity_q <= 1'b0;
      b_active <= 1'b0;
      b_count <= '0;
      b_block_valid <= 1'b0;
      b_parity_q <= 1'b0;
    end else begin
      if (a_start) begin
        a_active <= 1'b1;
        a_count <= 5'd1;
        a_block_valid <= a_valid;
        a_parity_q <= a_parity;
      end else if (a_active) begin
        a_count <= a_count + 1'b1;
        if (a_count == 5'd31) begin
          a_active <= 1'b0;
        end
      end
      if (b_start) begin
        b_active <= 1'b1;
        b_count <= 5'd1;
        b_block_valid <= b_valid;
        b_parity_q <= b_parity;
      end else if (b_active) begin
        b_count <= b_count + 1'b1;
        if (b_count == 5'd31) begin
          b_active <= 1'b0;
        end
      end
    end
  end

  assign a_index = a_start ? 5'd0 : a_count;
  assign b_index = b_start ? 5'd0 : b_count;

  // WRITES
  assign store_a_wr_en = a_start ? a_valid : (a_active & a_block_valid);
  assign store_a_wr_addr = {a_start ? a_parity : a_parity_q, reverse(a_index)};
  assign store_a_wr_data = {32'({fft_b_im, fft_b_re}), 32'({fft_a_im, fft_a_re})};

  assign store_b_wr_en = b_start ? b_valid : (b_active & b_block_valid);
  assign store_b_wr_addr = {b_start ? b_parity : b_parity_q, reverse(b_index)};
  assign store_b_wr_data = 64'({fft_a_im, fft_a_re});

  // SCHEDULE CHECKS
  // The checks start after the first reset, because the sequencers hold random values before it.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // A sequence that starts while the previous block still writes would take the write port
  // from it. The write sequence is timed from the pipeline latency, so a block's results must
  // leave the pipelines exactly in the cycles that it writes.
  always_ff @(posedge clk) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (!(a_start && a_valid && a_active && a_block_valid))
        else $error("svr_xform_store: store A written by two blocks in one cycle");
      assert (!(b_start && b_valid && b_active && b_block_valid))
        else $error("svr_xform_store: store B written by two blocks in one cycle");
      if (store_a_wr_en) begin
        assert (fft_a_valid && fft_b_valid && (fft_a_first == (a_index == 5'd0))
                && (fft_b_first == (a_index == 5'd0)))
          else $error("svr_xform_store: store A write without its pipeline result");
      end
      if (store_b_wr_en) begin
        assert (fft_a_valid && (fft_a_first == (b_index == 5'd0)))
          else $error("svr_xform_store: store B write without its pipeline result");
      end
    end
  end

endmodule
