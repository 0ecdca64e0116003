// Block buffer reads that feed S1 and S2 to the two transform pipelines, then S3 to the first.
module svr_xform_feed
  import svr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,              // frame_block, local cycle 1 of F0
  input  logic [1:0]       read_slot,
  output logic             buffer_rd_en,
  output logic [6:0]       buffer_rd_addr,
  input  logic [63:0]      buffer_rd_data,
  output logic             fft_a_valid,
  output logic             fft_a_first,
  output logic [FFT_W-1:0] fft_a_re,
  output logic [FFT_W-1:0] fft_a_im,
  output logic             fft_b_valid,
  output logic             fft_b_first,
  output logic [FFT_W-1:0] fft_b_re,
  output logic [FFT_W-1:0] fft_b_im
);

  // READ SEQUENCE
  // Words 0 to 31 are read twice: the first pass gives S1 and S2, the second S3.
  logic       active;
  logic [5:0] count;
  logic [5:0] step;

  assign step = start ? 6'd0 : count;
  assign buffer_rd_en = start | active;
  assign buffer_rd_addr = {read_slot, step[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= 6'd1;
    end else if (active) begin
      count <= count + 1'b1;
      if (count == 6'd63) begin
        active <= 1'b0;
      end
    end
  end

  // READ LATENCY
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      read_pass <= '0;
    end else begin
      read_valid <= {read_valid[1:0], buffer_rd_en};
      read_first <= {read_first[1:0], buffer_rd_en & (step[4:0] == 5'd0)};
      read_pass <= {read_pass[1:0], step[5]};
    end
  end

  // FEED REGISTER
  // z[n] = x[2n] + j x[2n+1]: the even sample of a word is the real part.
  function automatic logic [FFT_W-1:0] widen(input logic [SAMPLE_W-1:0] sample);
    return {{(FFT_W - SAMPLE_W){sample[SAMPLE_W-1]}}, sample};
  endfunction

  logic [SAMPLE_W-1:0] even_s1;
  logic [SAMPLE_W-1:0] even_s2;
  logic [SAMPLE_W-1:0] even_s3;
  logic [SAMPLE_W-1:0] odd_s1;
  logic [SAMPLE_W-1:0] odd_s2;
  logic [SAMPLE_W-1:0] odd_s3;

  assign even_s1 = buffer_rd_data[SAMPLE_W-1:0];
  assign even_s2 = buffer_rd_data[2*SAMPLE_W-1:SAMPLE_W];
  assign even_s3 = buffer_rd_data[3*SAMPLE_W-1:2*SAMPLE_W];
  assign odd_s1 = buffer_rd_data[4*SAMPLE_W-1:3*SAMPLE_W];
  assign odd_s2 = buffer_rd_data[5*SAMPLE_W-1:4*SAMPLE_W];
  assign odd_s3 = buffer_rd_data[6*SAMPLE_W-1:5*SAMPLE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_a_valid <= 1'b0;
      fft_a_first <= 1'b0;
      fft_b_valid <= 1'b0;
      fft_b_first <= 1'b0;
    end else begin
      fft_a_valid <= read_valid[2];
      fft_a_first <= read_first[2];
      fft_b_valid <= read_valid[2] & ~read_pass[2];
      fft_b_first <= read_first[2] & ~read_pass[2];
    end
  end

  always_ff @(posedge clk) begin
    fft_a_re <= read_pass[2] ? widen(even_s3) : widen(even_s1);
    fft_a_im <= read_pass[2] ? widen(odd_s3) : widen(odd_s1);
    fft_b_re <= widen(even_s2);
    fft_b_im <= widen(odd_s2);
  end

  logic [63-6*SAMPLE_W:0] unused_bits;
  assign unused_bits = buffer_rd_data[63:6*SAMPLE_W];

  // SCHEDULE CHECKS
  // The checks start after the first reset, because the sequencers hold random values before it.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // A block that entered F0 while the previous one was still being read would take the read
  // port from it.
  always_ff @(posedge clk) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (!(start && active))
        else $error("svr_xform_feed: block buffer read by two blocks in one cycle");
    end
  end

endmodule
