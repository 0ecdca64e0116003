// Streaming 32-point decimation-in-frequency transform in radix-2^2 order, one point per cycle.
module svr_fft32 #(
  parameter int MULT_STAGES = 2  // of the stage 1 twiddle product after its pre-add, 2 or 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic                             in_first,
  input  logic signed [svr_pkg::FFT_W-1:0] in_re,
  input  logic signed [svr_pkg::FFT_W-1:0] in_im,
  input  logic                             inverse,  // sampled with in_first
  input  logic [4:0]                       scale,    // stage s halves when bit s is set, sampled with in_first
  output logic                             out_valid,
  output logic                             out_first,
  output logic signed [svr_pkg::FFT_W-1:0] out_re,
  output logic signed [svr_pkg::FFT_W-1:0] out_im
);

  // Cycles from in_first to out_first: the input register, then per stage the delay line and the
  // select register, in stage 1 the pre-add register and the product registers, and in stage 2
  // the two registers of the eighth-turn product.
  localparam int LATENCY = 1 + (16 + 1) + (8 + 1 + 1 + MULT_STAGES) + (4 + 3) + (2 + 1) + (1 + 1);

  localparam int W = svr_pkg::FFT_W;

  // INPUT REGISTER
  logic                stage_valid [6];
  logic                stage_first [6];
  logic                stage_inverse [6];
  logic [4:0]          stage_scale [6];
  logic signed [W-1:0] stage_re [6];
  logic signed [W-1:0] stage_im [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_first[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      stage_first[0] <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    stage_inverse[0] <= inverse;
    stage_scale[0] <= scale;
    stage_re[0] <= in_re;
    stage_im[0] <= in_im;
  end

  // STAGES
  for (genvar s = 0; s < 5; s++) begin : g_stage
    svr_fft_stage #(
      .STAGE(s),
      .MULT_STAGES(MULT_STAGES)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (stage_valid[s]),
      .in_first   (stage_first[s]),
      .in_inverse (stage_inverse[s]),
      .in_scale   (stage_scale[s]),
      .in_re      (stage_re[s]),
      .in_im      (stage_im[s]),
      .out_valid  (stage_valid[s+1]),
      .out_first  (stage_first[s+1]),
      .out_inverse(stage_inverse[s+1]),
      .out_scale  (stage_scale[s+1]),
      .out_re     (stage_re[s+1]),
      .out_im     (stage_im[s+1])
    );
  end

  assign out_valid = stage_valid[5];
  assign out_first = stage_first[5];
  assign out_re = stage_re[5];
  assign out_im = stage_im[5];

endmodule
