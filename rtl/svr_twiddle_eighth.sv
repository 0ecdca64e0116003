// Complex product with a twiddle at a multiple of 45 degrees, in two pipeline stages.
module svr_twiddle_eighth (
  input  logic                                 clk,
  input  logic signed [svr_pkg::FFT_W-1:0]     p_re,
  input  logic signed [svr_pkg::FFT_W-1:0]     p_im,
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] cos_value,  // 0, +-724 or +-1024 only
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] sin_value,
  output logic signed [svr_pkg::FFT_W-1:0]     out_re,     // rnd(p_re c + p_im s, 10), saturated
  output logic signed [svr_pkg::FFT_W-1:0]     out_im      // rnd(p_im c - p_re s, 10), saturated
);

  localparam int W = svr_pkg::FFT_W;
  localparam int FRAC = 10;
  localparam int TERM_W = W + FRAC + 1;
  localparam int SUM_W = TERM_W + 1;
  localparam int ROUND_W = SUM_W - FRAC;
  localparam logic signed [svr_pkg::TWIDDLE_W-1:0] ONE = 1024;
  localparam logic signed [svr_pkg::TWIDDLE_W-1:0] DIAGONAL = 724;  // floor(1024 cos(pi/4) + 0.5)
  localparam logic signed [ROUND_W-1:0] MAX = ROUND_W'((1 << (W - 1)) - 1);
  localparam logic signed [ROUND_W-1:0] MIN = -MAX - 1;

  // A term is p times one coefficient. Negative terms leave this stage inverted, and
  // their +1 is added with the rounding constant in the next stage.
  function automatic logic signed [TERM_W-1:0] term(input logic signed [svr_pkg::TWIDDLE_W-1:0] coefficient,
                                                    input logic signed [W-1:0] value,
                                                    input logic signed [TERM_W-1:0] diagonal);
    logic signed [TERM_W-1:0] magnitude;
    if (coefficient == '0) begin
      return '0;
    end
    magnitude = (coefficient == ONE || coefficient == -ONE) ? TERM_W'(value) <<< FRAC : diagonal;
    return (coefficient < 0) ? ~magnitude : magnitude;
  endfunction

  // CONSTANT PRODUCTS AND TERMS
  logic signed [TERM_W-1:0] diagonal_re;
  logic signed [TERM_W-1:0] diagonal_im;
  logic signed [TERM_W-1:0] re_cos;
  logic signed [TERM_W-1:0] im_sin;
  logic signed [TERM_W-1:0] im_cos;
  logic signed [TERM_W-1:0] re_sin;
  logic [1:0]               carry_re;
  logic [1:0]               carry_im;

  assign diagonal_re = TERM_W'(p_re) * TERM_W'(DIAGONAL);
  assign diagonal_im = TERM_W'(p_im) * TERM_W'(DIAGONAL);

  always_ff @(posedge clk) begin
    re_cos <= term(cos_value, p_re, diagonal_re);
    im_sin <= term(sin_value, p_im, diagonal_im);
    im_cos <= term(cos_value, p_im, diagonal_im);
    re_sin <= term(-sin_value, p_re, diagonal_re);
    carry_re <= 2'(cos_value[svr_pkg::TWIDDLE_W-1]) + 2'(sin_value[svr_pkg::TWIDDLE_W-1]);
    carry_im <= 2'(cos_value[svr_pkg::TWIDDLE_W-1]) + 2'(sin_value > '0);
  end

  // SUM AND ROUND
  logic signed [SUM_W-1:0]   sum_re;
  logic signed [SUM_W-1:0]   sum_im;
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  assign sum_re = SUM_W'(re_cos) + SUM_W'(im_sin) + SUM_W'((1 << (FRAC - 1)) + int'(carry_re));
  assign sum_im = SUM_W'(im_cos) + SUM_W'(re_sin) + SUM_W'((1 << (FRAC - 1)) + int'(carry_im));
  assign round_re = ROUND_W'(sum_re >>> FRAC);
  assign round_im = ROUND_W'(sum_im >>> FRAC);

  // SATURATE
  always_ff @(posedge clk) begin
    if (round_re > MAX) begin
      out_re <= W'(MAX);
    end else if (round_re < MIN) begin
      out_re <= W'(MIN);
    end else begin
      out_re <= W'(round_re);
    end

    if (round_im > MAX) begin
      out_im <= W'(MAX);
    end else if (round_im < MIN) begin
      out_im <= W'(MIN);
    end else begin
      out_im <= W'(round_im);
    end
  end

endmodule
