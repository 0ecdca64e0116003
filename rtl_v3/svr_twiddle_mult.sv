// Complex product with a Q1.10 twiddle in three real multiplications, in two or three pipeline stages.
module svr_twiddle_mult #(
  parameter int IN_W = svr_pkg::FFT_W,
  parameter int OUT_W = svr_pkg::FFT_W,
  parameter int STAGES = 2  // 2 or 3
) (
  input  logic                                 clk,
  input  logic signed [IN_W-1:0]               p_re,
  input  logic signed [IN_W-1:0]               p_im,
  input  logic signed [IN_W:0]                 p_sum,          // p_re + p_im, registered with them
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] cos_value,
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] cos_minus_sin,
  input  logic signed [svr_pkg::TWIDDLE_W-1:0] cos_plus_sin,
  output logic signed [OUT_W-1:0]              out_re,         // rnd(p_re c + p_im s, 10)
  output logic signed [OUT_W-1:0]              out_im          // rnd(p_im c - p_re s, 10)
);

  localparam int TW = svr_pkg::TWIDDLE_W;
  localparam int FRAC = 10;
  localparam int COMMON_W = IN_W + 1 + TW;
  localparam int PROD_W = IN_W + TW;
  localparam int SUM_W = PROD_W + 1;
  localparam int ROUND_W = SUM_W - FRAC;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1) <<< (FRAC - 1);

  if (STAGES != 2 && STAGES != 3) begin : g_bad_stages
    $error("svr_twiddle_mult: STAGES must be 2 or 3");
  end

  // PRODUCTS
  // re = c (p_re + p_im) - p_im (c - s) and im = c (p_re + p_im) - p_re (c + s), which are exact,
  // so the results equal those of the four-product form bit for bit.
  logic signed [SUM_W-1:0] common;
  logic signed [SUM_W-1:0] im_minus;
  logic signed [SUM_W-1:0] re_plus;

  if (STAGES == 2) begin : g_whole
    logic signed [COMMON_W-1:0] common_whole;
    logic signed [PROD_W-1:0]   im_minus_whole;
    logic signed [PROD_W-1:0]   re_plus_whole;

    always_ff @(posedge clk) begin
      common_whole <= p_sum * cos_value;
      im_minus_whole <= p_im * cos_minus_sin;
      re_plus_whole <= p_re * cos_plus_sin;
    end

    assign common = SUM_W'(common_whole);
    assign im_minus = SUM_W'(im_minus_whole);
    assign re_plus = SUM_W'(re_plus_whole);
  end else begin : g_halves
    localparam int LOW_W = 6;
    localparam int HIGH_W = TW - LOW_W;
    localparam int COMMON_LOW_W = IN_W + 1 + LOW_W + 1;
    localparam int COMMON_HIGH_W = IN_W + 1 + HIGH_W;
    localparam int LOW_PROD_W = IN_W + LOW_W + 1;
    localparam int HIGH_PROD_W = IN_W + HIGH_W;

    // The low bits enter as a signed operand with a zero on top. An unsigned operand would make
    // the whole multiply unsigned and break it for negative p.
    logic signed [LOW_W:0]             cos_low;
    logic signed [LOW_W:0]             minus_low;
    logic signed [LOW_W:0]             plus_low;
    logic signed [HIGH_W-1:0]          cos_high;
    logic signed [HIGH_W-1:0]          minus_high;
    logic signed [HIGH_W-1:0]          plus_high;
    logic signed [COMMON_LOW_W-1:0]    common_low;
    logic signed [COMMON_HIGH_W-1:0]   common_high;
    logic signed [LOW_PROD_W-1:0]      im_minus_low;
    logic signed [HIGH_PROD_W-1:0]     im_minus_high;
    logic signed [LOW_PROD_W-1:0]      re_plus_low;
    logic signed [HIGH_PROD_W-1:0]     re_plus_high;

    assign cos_low = {1'b0, cos_value[LOW_W-1:0]};
    assign minus_low = {1'b0, cos_minus_sin[LOW_W-1:0]};
    assign plus_low = {1'b0, cos_plus_sin[LOW_W-1:0]};
    assign cos_high = cos_value[TW-1:LOW_W];
    assign minus_high = cos_minus_sin[TW-1:LOW_W];
    assign plus_high = cos_plus_sin[TW-1:LOW_W];

    always_ff @(posedge clk) begin
      common_low <= p_sum * cos_low;
      common_high <= p_sum * cos_high;
      im_minus_low <= p_im * minus_low;
      im_minus_high <= p_im * minus_high;
      re_plus_low <= p_re * plus_low;
      re_plus_high <= p_re * plus_high;
    end

    // The halves are joined at the sum's width, so that synthesis merges them into one adder tree.
    assign common = (SUM_W'(common_high) <<< LOW_W) + SUM_W'(common_low);
    assign im_minus = (SUM_W'(im_minus_high) <<< LOW_W) + SUM_W'(im_minus_low);
    assign re_plus = (SUM_W'(re_plus_high) <<< LOW_W) + SUM_W'(re_plus_low);
  end

  // SUM AND ROUND
  logic signed [SUM_W-1:0]   sum_re;
  logic signed [SUM_W-1:0]   sum_im;
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  if (STAGES == 2) begin : g_sum_direct
    assign sum_re = common - im_minus + HALF;
    assign sum_im = common - re_plus + HALF;
  end else begin : g_sum_register
    always_ff @(posedge clk) begin
      sum_re <= common - im_minus + HALF;
      sum_im <= common - re_plus + HALF;
    end
  end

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
