// Complex product with a Q1.10 twiddle in two pipeline stages.
module svr_twiddle_mult #(
  parameter int IN_W = svr_pkg::FFT_W,
  parameter int OUT_W = svr_pkg::FFT_W
) (
  input  logic                                 clk,
  input  logic signed [IN_W-1:0]               p_re,
  input  logic signed [IN_W-1:0]               p_im,
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] cos_value,
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] sin_value,
  output logic signed [OUT_W-1:0]              out_re,  // rnd(p_re c + p_im s, 10)
  output logic signed [OUT_W-1:0]              out_im   // rnd(p_im c - p_re s, 10)
);

  localparam int FRAC = 10;
  localparam int PROD_W = IN_W + svr_pkg::TWIDDLE_W;
  localparam int SUM_W = PROD_W + 1;
  localparam int ROUND_W = SUM_W - FRAC;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1) <<< (FRAC - 1);

  // PRODUCTS
  logic signed [PROD_W-1:0] re_cos;
  logic signed [PROD_W-1:0] im_sin;
  logic signed [PROD_W-1:0] im_cos;
  logic signed [PROD_W-1:0] re_sin;

  always_ff @(posedge clk) begin
    re_cos <= p_re * cos_value;
    im_sin <= p_im * sin_value;
    im_cos <= p_im * cos_value;
    re_sin <= p_re * sin_value;
  end

  // SUM AND ROUND
  logic signed [SUM_W-1:0]   sum_re;
  logic signed [SUM_W-1:0]   sum_im;
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  assign sum_re = SUM_W'(re_cos) + SUM_W'(im_sin) + HALF;
  assign sum_im = SUM_W'(im_cos) - SUM_W'(re_sin) + HALF;
  assign round_re = ROUND_W'(sum_re >>> FRAC);
  assign round_im = ROUND_W'(sum_im >>> FRAC);

  // SATURATE
  generate
    if (OUT_W >= ROUND_W) begin : g_wide
      always_ff @(posedge clk) begin
        out_re <= OUT_W'(round_re);
        out_im <= OUT_W'(round_im);
      end
    end else begin : g_saturate
      localparam logic signed [ROUND_W-1:0] MAX = ROUND_W'((1 << (OUT_W - 1)) - 1);
      localparam logic signed [ROUND_W-1:0] MIN = -MAX - 1;

      always_ff @(posedge clk) begin
        if (round_re > MAX) begin
          out_re <= OUT_W'(MAX);
        end else if (round_re < MIN) begin
          out_re <= OUT_W'(MIN);
        end else begin
          out_re <= OUT_W'(round_re);
        end

        if (round_im > MAX) begin
          out_im <= OUT_W'(MAX);
        end else if (round_im < MIN) begin
          out_im <= OUT_W'(MIN);
        end else begin
          out_im <= OUT_W'(round_im);
        end
      end
    end
  endgenerate

endmodule
