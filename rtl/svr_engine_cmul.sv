// Complex multiplier of the engine, shared by apply and update products.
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
  localparam int HALF_W = A_W + B_W - LOW_W + 1;

  // OPERAND REGISTERS
  logic signed [A_W-1:0] a_re_q;
  logic signed [A_W-1:0] a_im_q;
  logic signed [B_W-1:0] b_re_q;
  logic signed [B_W-1:0] b_im_q;
  logic                  conjugate_q;
  logic                  real_pair_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    conjugate_q <= conjugate;
    real_pair_q <= real_pair;
  end

  // PARTIAL PRODUCTS
  // Each real product is split at bit 5 of b, so that the adder tree is shared by two stages.
  function automatic logic signed [HALF_W-1:0] low_part(input logic signed [A_W-1:0] a,
                                                        input logic [LOW_W-1:0] b);
    logic signed [LOW_W:0] low;
    low = $signed({1'b0, b});
    return HALF_W'(a * low);
  endfunction

  function automatic logic signed [HALF_W-1:0] high_part(input logic signed [A_W-1:0] a,
                                                         input logic signed [B_W-LOW_W-1:0] b);
    return HALF_W'(a * b);
  endfunction

  logic signed [HALF_W-1:0] rr_low, rr_high, ii_low, ii_high;
  logic signed [HALF_W-1:0] ri_low, ri_high, ir_low, ir_high;
  logic                     conjugate_p;
  logic                     real_pair_p;

  always_ff @(posedge clk) begin
    rr_low <= low_part(a_re_q, b_re_q[LOW_W-1:0]);
    rr_high <= high_part(a_re_q, b_re_q[B_W-1:LOW_W]);
    ii_low <= low_part(a_im_q, b_im_q[LOW_W-1:0]);
    ii_high <= high_part(a_im_q, b_im_q[B_W-1:LOW_W]);
    ri_low <= low_part(a_re_q, b_im_q[LOW_W-1:0]);
    ri_high <= high_part(a_re_q, b_im_q[B_W-1:LOW_W]);
    ir_low <= low_part(a_im_q, b_re_q[LOW_W-1:0]);
    ir_high <= high_part(a_im_q, b_re_q[B_W-1:LOW_W]);
    conjugate_p <= conjugate_q;
    real_pair_p <= real_pair_q;
  end

  // COMBINE
  // The subtracted product enters inverted with its two carries, so that each output is one
  // four-term sum.
  function automatic logic signed [P_W-1:0] combine(input logic signed [HALF_W-1:0] plus_high,
                                                   input logic signed [HALF_W-1:0] plus_low,
                                                   input logic signed [HALF_W-1:0] other_high,
                                                   input logic signed [HALF_W-1:0] other_low,
                                                   input logic                     keep,
                                                   input logic                     negate);
    logic signed [P_W-1:0] high;
    logic signed [P_W-1:0] low;
    high = keep ? (P_W'(other_high) <<< LOW_W) : '0;
    low = keep ? P_W'(other_low) : '0;
    if (negate) begin
      high = ~high;
      low = ~low;
    end
    return (P_W'(plus_high) <<< LOW_W) + P_W'(plus_low) + high + low + P_W'({negate, 1'b0});
  endfunction

  always_ff @(posedge clk) begin
    if (real_pair_p) begin
      p_re <= combine(rr_high, rr_low, ii_high, ii_low, 1'b0, 1'b0);
      p_im <= combine(ii_high, ii_low, rr_high, rr_low, 1'b0, 1'b0);
    end else begin
      p_re <= combine(rr_high, rr_low, ii_high, ii_low, 1'b1, !conjugate_p);
      p_im <= combine(ir_high, ir_low, ri_high, ri_low, 1'b1, conjugate_p);
    end
  end

endmodule
