// Apply and update products of the engine on its shared complex multipliers.
module svr_engine_mac
  import svr_pkg::*;
#(
  parameter int MU_BASE = 0,                     // cycle before the first update rounding of a block
  parameter int GRAD_W = 24
) (
  input  logic                     clk,
  input  logic [6:0]               cycle,
  input  logic [4:0]               slot,          // apply slot of the multiplier grid
  input  logic [1:0]               phase,         // cycle within the slot
  input  logic [SPEC_BUS_W-1:0]    spec_q,
  input  logic [45:0]              weight [INPUTS],
  input  logic signed [ESPEC_W-1:0] espec_re,
  input  logic signed [ESPEC_W-1:0] espec_im,
  input  logic [MU_W-1:0]          mu,
  output logic signed [FFT_W-1:0]  y_re,
  output logic signed [FFT_W-1:0]  y_im,
  output logic signed [GRAD_W-1:0] grad_re [INPUTS],
  output logic signed [GRAD_W-1:0] grad_im [INPUTS],
  output logic                     grad_carry_re [INPUTS],
  output logic                     grad_carry_im [INPUTS]
);

  localparam int T = SLOT_CYCLES;
  localparam int A_W = (WMUL_W > ESPEC_W) ? WMUL_W : ESPEC_W;
  localparam int P_W = 24;
  localparam int SUM_W = P_W + 2;
  localparam int HOLD_PHASE = ((first_update_cycle() - 1 - APPLY_CYCLE) % T + T) % T;
  localparam int Y_PHASE = (product_phase(2) + 3) % T;

  // GRID COPY
  // The selects of the next cycle are decoded into registers here, so that the operand muxes and
  // the hold enables see flops and not the engine's grid counter. After a resynchronization of
  // the grid the copy is one cycle late, which happens only while no job is valid.
  logic [1:0]          next_phase;
  logic [4:0]          next_slot;
  logic [1:0]          local_phase;
  logic [2*INPUTS-1:0] pick;                     // product q is on its multiplier
  logic [2*INPUTS-1:0] bin_zero;                 // product q is of bin 0

  assign next_phase = (phase == 2'(T - 1)) ? 2'd0 : phase + 2'd1;
  assign next_slot = (phase == 2'(T - 1)) ? slot + 5'd1 : slot;

  always_ff @(posedge clk) begin
    local_phase <= next_phase;
    for (int q = 0; q < 2 * INPUTS; q++) begin
      pick[q] <= int'(next_phase) == product_phase(q);
      if (q < INPUTS) begin
        bin_zero[q] <= next_slot == 5'd0;
      end else begin
        bin_zero[q] <= 5'(next_slot + 5'(update_lead(q - INPUTS))) == 5'd0;
      end
    end
  end

  // OPERAND HOLD
  logic [SPEC_BUS_W-1:0]     current;
  logic [SPEC_BUS_W-1:0]     delayed;
  logic signed [ESPEC_W-1:0] error_re;
  logic signed [ESPEC_W-1:0] error_im;

  always_ff @(posedge clk) begin
    if (local_phase == 2'(T - 1)) begin
      current <= spec_q;
    end
    if (local_phase == 2'(HOLD_PHASE)) begin
      delayed <= spec_q;
      error_re <= espec_re;
      error_im <= espec_im;
    end
  end

  // MULTIPLIERS
  logic signed [A_W-1:0]    a_re [M];
  logic signed [A_W-1:0]    a_im [M];
  logic signed [SPEC_W-1:0] b_re [M];
  logic signed [SPEC_W-1:0] b_im [M];
  logic                     conjugate [M];
  logic                     real_pair [M];
  logic signed [P_W-1:0]    product_re [M];
  logic signed [P_W-1:0]    product_im [M];
  logic signed [P_W-1:0]    held_re [M];
  logic signed [P_W-1:0]    held_im [M];

  for (genvar m = 0; m < M; m++) begin : g_mul
    always_comb begin
      a_re[m] = '0;
      a_im[m] = '0;
      b_re[m] = '0;
      b_im[m] = '0;
      conjugate[m] = 1'b0;
      real_pair[m] = 1'b0;
      for (int q = m; q < 2 * INPUTS; q += M) begin
        if (pick[q]) begin
          if (q < INPUTS) begin
            a_re[m] = A_W'($signed(weight[q][WEIGHT_W-1 -: WMUL_W]));
            a_im[m] = A_W'($signed(weight[q][2*WEIGHT_W-1 -: WMUL_W]));
            b_re[m] = current[2*SPEC_W*q +: SPEC_W];
            b_im[m] = current[2*SPEC_W*q+SPEC_W +: SPEC_W];
            real_pair[m] = bin_zero[q];
          end else begin
            a_re[m] = A_W'(error_re);
            a_im[m] = A_W'(error_im);
            b_re[m] = delayed[2*SPEC_W*(q-INPUTS) +: SPEC_W];
            b_im[m] = delayed[2*SPEC_W*(q-INPUTS)+SPEC_W +: SPEC_W];
            conjugate[m] = 1'b1;
            real_pair[m] = bin_zero[q];
          end
        end
      end
    end

    svr_engine_cmul #(
      .A_W(A_W),
      .B_W(SPEC_W),
      .P_W(P_W)
    ) u_cmul (
      .clk(clk),
      .a_re(a_re[m]),
      .a_im(a_im[m]),
      .b_re(b_re[m]),
      .b_im(b_im[m]),
      .conjugate(conjugate[m]),
      .real_pair(real_pair[m]),
      .p_re(product_re[m]),
      .p_im(product_im[m])
    );

    always_ff @(posedge clk) begin
      held_re[m] <= product_re[m];
      held_im[m] <= product_im[m];
    end
  end

  // APPLY SUM
  function automatic logic signed [FFT_W-1:0] round_sat(input logic signed [SUM_W-1:0] value);
    logic signed [SUM_W-1:0]       rounded;
    logic [SUM_W-Y_SHIFT-FFT_W:0]  top;
    rounded = value >>> Y_SHIFT;
    top = rounded[SUM_W-Y_SHIFT-1:FFT_W-1];
    if (!(&top) && (|top)) begin
      return {rounded[SUM_W-1], {(FFT_W-1){~rounded[SUM_W-1]}}};
    end
    return rounded[FFT_W-1:0];
  endfunction

  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  // The rounding half starts the sum, so that it shares the adder tree of the three products.
  always_comb begin
    sum_re = SUM_W'(1 << (Y_SHIFT - 1));
    sum_im = SUM_W'(1 << (Y_SHIFT - 1));
    for (int i = 0; i < INPUTS; i++) begin
      if (product_phase(i) == product_phase(2)) begin
        sum_re = sum_re + SUM_W'(product_re[i % M]);
        sum_im = sum_im + SUM_W'(product_im[i % M]);
      end else begin
        sum_re = sum_re + SUM_W'(held_re[i % M]);
        sum_im = sum_im + SUM_W'(held_im[i % M]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_phase == 2'(Y_PHASE)) begin
      y_re <= round_sat(sum_re);
      y_im <= round_sat(sum_im);
    end
  end

  // UPDATE STEP
  // Each block keeps the step of its F6 frame through the slots that run into the next frame.
  logic [MU_W-1:0] step;

  always_ff @(posedge clk) begin
    if (cycle == 7'(MU_BASE % FRAME_CYCLES)) begin
      step <= mu;
    end
  end

  // The update step is rnd(G * 2^UPD_GAIN, mu). Its rounding bit goes to the weight adder as
  // the carry, so the rounding costs no adder here. A step beyond GRAD_W bits is clamped, which
  // saturates the weight exactly as the full step would, because the weight has only 22 bits.
  localparam int GAIN_W = P_W + UPD_GAIN;

  function automatic logic round_bit(input logic signed [GAIN_W-1:0] value, input logic [MU_W-1:0] shift);
    if (shift == '0) begin
      return 1'b0;
    end
    return value[6'(shift) - 6'd1];
  endfunction

  function automatic logic signed [GRAD_W-1:0] clamp(input logic signed [GAIN_W-1:0] value);
    logic [GAIN_W-GRAD_W:0] top;
    top = value[GAIN_W-1:GRAD_W-1];
    if (!(&top) && (|top)) begin
      return {value[GAIN_W-1], {(GRAD_W-1){~value[GAIN_W-1]}}};
    end
    return value[GRAD_W-1:0];
  endfunction

  for (genvar i = 0; i < INPUTS; i++) begin : g_grad
    localparam int MUL = (INPUTS + i) % M;
    localparam int GRAD_PHASE = (product_phase(INPUTS + i) + 3) % T;

    logic signed [GAIN_W-1:0] gained_re;
    logic signed [GAIN_W-1:0] gained_im;
    logic signed [GRAD_W-1:0] shifted_re;
    logic signed [GRAD_W-1:0] shifted_im;
    logic                     carry_re;
    logic                     carry_im;

    assign gained_re = GAIN_W'(product_re[MUL]) <<< UPD_GAIN;
    assign gained_im = GAIN_W'(product_im[MUL]) <<< UPD_GAIN;

    always_ff @(posedge clk) begin
      if (local_phase == 2'(GRAD_PHASE)) begin
        shifted_re <= clamp(gained_re >>> step);
        shifted_im <= clamp(gained_im >>> step);
        carry_re <= round_bit(gained_re, step);
        carry_im <= round_bit(gained_im, step);
      end
    end

    assign grad_re[i] = shifted_re;
    assign grad_im[i] = shifted_im;
    assign grad_carry_re[i] = carry_re;
    assign grad_carry_im[i] = carry_im;
  end

endmodule
