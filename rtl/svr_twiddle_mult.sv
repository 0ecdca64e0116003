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

  // PARTIAL PRODUCTS
  // Each 12-bit twiddle is split into a signed high and an unsigned low six bits, so that the
  // first stage holds only 16 x 6 products and the second adds them. The sum is exact.
  localparam int HALF_W = svr_pkg::TWIDDLE_W / 2;
  localparam int HIGH_W = IN_W + HALF_W;
  localparam int LOW_W = IN_W + HALF_W + 1;

  logic signed [HALF_W-1:0] cos_high;
  logic signed [HALF_W:0]   cos_low;
  logic signed [HALF_W-1:0] sin_high;
  logic signed [HALF_W:0]   sin_low;

  assign cos_high = cos_value[svr_pkg::TWIDDLE_W-1:HALF_W];
  assign cos_low = {1'b0, cos_value[HALF_W-1:0]};
  assign sin_high = sin_value[svr_pkg::TWIDDLE_W-1:HALF_W];
  assign sin_low = {1'b0, sin_value[HALF_W-1:0]};

  logic signed [HIGH_W-1:0] re_cos_high;
  logic signed [LOW_W-1:0]  re_cos_low;
  logic signed [HIGH_W-1:0] im_sin_high;
  logic signed [LOW_W-1:0]  im_sin_low;
  logic signed [HIGH_W-1:0] im_cos_high;
  logic signed [LOW_W-1:0]  im_cos_low;
  logic signed [HIGH_W-1:0] re_sin_high;
  logic signed [LOW_W-1:0]  re_sin_low;

  always_ff @(posedge clk) begin
    re_cos_high <= p_re * cos_high;
    re_cos_low <= p_re * cos_low;
    im_sin_high <= p_im * sin_high;
    im_sin_low <= p_im * sin_low;
    im_cos_high <= p_im * cos_high;
    im_cos_low <= p_im * cos_low;
    re_sin_high <= p_re * sin_high;
    re_sin_low <= p_re * sin_low;
  end

  // SUM AND ROUND
  logic signed [PROD_W-1:0]  re_cos;
  logic signed [PROD_W-1:0]  im_sin;
  logic signed [PROD_W-1:0]  im_cos;
  logic signed [PROD_W-1:0]  re_sin;
  logic signed [SUM_W-1:0]   sum_re;
  logic signed [SUM_W-1:0]   sum_im;
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  assign re_cos = (PROD_W'(re_cos_high) <<< HALF_W) + PROD_W'(re_cos_low);
  assign im_sin = (PROD_W'(im_sin_high) <<< HALF_W) + PROD_W'(im_sin_low);
  assign im_cos = (PROD_W'(im_cos_high) <<< HALF_W) + PROD_W'(im_cos_low);
  assign re_sin = (PROD_W'(re_sin_high) <<< HALF_W) + PROD_W'(re_sin_low);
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
