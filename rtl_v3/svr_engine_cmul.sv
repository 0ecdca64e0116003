// Complex multiplier of the engine in three real products, shared by apply and update products.
module svr_engine_cmul
  import svr_pkg::*;
#(
  parameter int A_W = 12,
  parameter int B_W = SPEC_W,
  parameter int P_W = 24
) (
  input  logic                  clk,
  input  logic signed [A_W-1:0] a_re,
  input  logic signed [A_W-1:0] a_im,
  input  logic signed [B_W-1:0] b_re,
  input  logic signed [B_W-1:0] b_im,
  input  logic                  conjugate,       // a * conj(b), for the update
  input  logic                  real_pair,       // bin 0: two real products
  output logic signed [P_W-1:0] p_re,
  output logic signed [P_W-1:0] p_im
);

  localparam int LOW_W = 5;
  localparam int HALF_W = A_W + B_W - LOW_W + 2;

  // OPERAND REGISTERS AND PRE-ADDS
  // With common = b_re (a_re + a_im), a b = (common - a_im (b_re + b_im), common + a_re (b_im - b_re))
  // and a conj(b) = (common - a_im (b_re - b_im), common - a_re (b_re + b_im)). The update
  // subtracts its second product, because -(b_re + b_im) reaches 2^B_W at b = -2^(B_W-1) (1 + j)
  // and would need one more bit. Bin 0 clears the common product and routes a_re (-b_re) and
  // a_im b_im through the other two. The pre-adds stay in this stage, because a stage of their
  // own would lengthen the weight loop.
  logic signed [A_W:0]   common_a;
  logic signed [B_W-1:0] common_b;
  logic signed [A_W-1:0] re_a;
  logic signed [B_W:0]   re_b;
  logic signed [A_W-1:0] im_a;
  logic signed [B_W:0]   im_b;
  logic                  im_negate_q;

  always_ff @(posedge clk) begin
    common_a <= real_pair ? '0 : (A_W+1)'(a_re) + (A_W+1)'(a_im);
    common_b <= b_re;
    re_a <= real_pair ? a_re : a_im;
    im_a <= real_pair ? a_im : a_re;
    im_negate_q <= conjugate && !real_pair;
    if (real_pair) begin
      re_b <= -(B_W+1)'(b_re);
      im_b <= (B_W+1)'(b_im);
    end else if (conjugate) begin
      re_b <= (B_W+1)'(b_re) - (B_W+1)'(b_im);
      im_b <= (B_W+1)'(b_re) + (B_W+1)'(b_im);
    end else begin
      re_b <= (B_W+1)'(b_re) + (B_W+1)'(b_im);
      im_b <= (B_W+1)'(b_im) - (B_W+1)'(b_re);
    end
  end

  // PARTIAL PRODUCTS
  // Each real product is split at bit 5 of its b operand, so that the adder tree is shared by two
  // stages.
  function automatic logic signed [HALF_W-1:0] low_part(input logic signed [A_W:0] a,
                                                        input logic [LOW_W-1:0] b);
    logic signed [LOW_W:0] low;
    low = $signed({1'b0, b});
    return HALF_W'(a * low);
  endfunction

  function automatic logic signed [HALF_W-1:0] high_part(input logic signed [A_W:0] a,
                                                         input logic signed [B_W-LOW_W:0] b);
    return HALF_W'(a * b);
  endfunction

  logic signed [HALF_W-1:0] common_low, common_high;
  logic signed [HALF_W-1:0] re_low, re_high;
  logic signed [HALF_W-1:0] im_low, im_high;
  logic                     im_negate_p;

  always_ff @(posedge clk) begin
    common_low <= low_part(common_a, common_b[LOW_W-1:0]);
    common_high <= high_part(common_a, (B_W-LOW_W+1)'($signed(common_b[B_W-1:LOW_W])));
    re_low <= low_part((A_W+1)'(re_a), re_b[LOW_W-1:0]);
    re_high <= high_part((A_W+1)'(re_a), re_b[B_W:LOW_W]);
    im_low <= low_part((A_W+1)'(im_a), im_b[LOW_W-1:0]);
    im_high <= high_part((A_W+1)'(im_a), im_b[B_W:LOW_W]);
    im_negate_p <= im_negate_q;
  end

  // COMBINE
  // A subtracted product enters inverted with its two carries, so that each output is one
  // four-term sum.
  logic signed [P_W-1:0] common;
  logic signed [P_W-1:0] im_high_term;
  logic signed [P_W-1:0] im_low_term;

  assign common = (P_W'(common_high) <<< LOW_W) + P_W'(common_low);
  assign im_high_term = (P_W'(im_high) <<< LOW_W) ^ {P_W{im_negate_p}};
  assign im_low_term = P_W'(im_low) ^ {P_W{im_negate_p}};

  always_ff @(posedge clk) begin
    p_re <= common + ~(P_W'(re_high) <<< LOW_W) + ~P_W'(re_low) + P_W'(2);
    p_im <= common + im_high_term + im_low_term + P_W'({im_negate_p, 1'b0});
  end

endmodule
