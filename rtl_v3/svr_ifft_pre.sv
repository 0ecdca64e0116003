// Inverse pre-processing: transform input Z[k] of the packed 64-point real output from Y[k] and Y[32-k].
module svr_ifft_pre #(
  parameter int SHIFT = svr_pkg::IPRE_SHIFT,
  parameter int MULT_STAGES = 2  // of the twiddle product, 2 or 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [4:0]                       k,
  input  logic signed [svr_pkg::FFT_W-1:0] yk_re,
  input  logic signed [svr_pkg::FFT_W-1:0] yk_im,
  input  logic signed [svr_pkg::FFT_W-1:0] ym_re,  // Y[32-k], ignored for k = 0
  input  logic signed [svr_pkg::FFT_W-1:0] ym_im,
  output logic                             out_valid,
  output logic signed [svr_pkg::FFT_W-1:0] z_re,
  output logic signed [svr_pkg::FFT_W-1:0] z_im
);

  // input register, operands, the multiplier stages, output
  localparam int LATENCY = 3 + MULT_STAGES;

  localparam int W = svr_pkg::FFT_W;
  localparam int PAIR_W = W + 1;
  localparam int ROTATE_IN_W = PAIR_W + 1;
  localparam int ROTATE_W = ROTATE_IN_W + 3;             // full rounded product width, never saturated
  localparam int TOTAL_W = ROTATE_W + 1;
  localparam int ROUND_W = TOTAL_W - SHIFT;
  localparam logic signed [TOTAL_W-1:0] HALF = (SHIFT == 0) ? '0 : TOTAL_W'(1) <<< (SHIFT - 1);
  localparam logic signed [ROUND_W-1:0] MAX = ROUND_W'((1 << (W - 1)) - 1);
  localparam logic signed [ROUND_W-1:0] MIN = -MAX - 1;

  // VALID PIPELINE
  logic [LATENCY-1:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_delay[LATENCY-1];

  // INPUT REGISTER
  // Bin 0 packs DC and Nyquist, so it is unpacked to Y[0] = (DC, 0) and Y[32] = (Nyquist, 0).
  logic [4:0]          k_in;
  logic signed [W-1:0] yk_re_in;
  logic signed [W-1:0] yk_im_in;
  logic signed [W-1:0] ym_re_in;
  logic signed [W-1:0] ym_im_in;

  always_ff @(posedge clk) begin
    k_in <= k;
    yk_re_in <= yk_re;
    yk_im_in <= (k == 5'd0) ? '0 : yk_im;
    ym_re_in <= (k == 5'd0) ? yk_im : ym_re;
    ym_im_in <= (k == 5'd0) ? '0 : ym_im;
  end

  // SUM AND ROTATION OPERAND
  // The multiplier takes j B = (-B.im, B.re) with B = Y[k] - conj(Y[32-k]) and a negated sine,
  // so c - s and c + s trade places. The pre-add of j B is formed here from the four inputs, because
  // a cycle of its own would move the soft store.
  logic signed [PAIR_W-1:0]             a_re;
  logic signed [PAIR_W-1:0]             a_im;
  logic signed [ROTATE_IN_W-1:0]        p_re;
  logic signed [ROTATE_IN_W-1:0]        p_im;
  logic signed [ROTATE_IN_W:0]          p_sum;
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_cos;
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_minus;
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_plus;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_cos;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_minus;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_plus;

  svr_twiddle_rom u_rom (
    .index        ({1'b0, k_in}),
    .cos_value    (rom_cos),
    .cos_minus_sin(rom_minus),
    .cos_plus_sin (rom_plus)
  );

  always_ff @(posedge clk) begin
    a_re <= PAIR_W'(yk_re_in) + PAIR_W'(ym_re_in);
    a_im <= PAIR_W'(yk_im_in) - PAIR_W'(ym_im_in);
    p_re <= -ROTATE_IN_W'(yk_im_in) - ROTATE_IN_W'(ym_im_in);
    p_im <= ROTATE_IN_W'(yk_re_in) - ROTATE_IN_W'(ym_re_in);
    p_sum <= (ROTATE_IN_W+1)'(yk_re_in) - (ROTATE_IN_W+1)'(ym_re_in) - (ROTATE_IN_W+1)'(yk_im_in)
             - (ROTATE_IN_W+1)'(ym_im_in);
    twiddle_cos <= rom_cos;
    twiddle_minus <= rom_plus;
    twiddle_plus <= rom_minus;
  end

  // ROTATION
  logic signed [ROTATE_W-1:0] t_re;
  logic signed [ROTATE_W-1:0] t_im;
  logic signed [PAIR_W-1:0]   a_re_delay [2];
  logic signed [PAIR_W-1:0]   a_im_delay [2];
  logic signed [PAIR_W-1:0]   a_re_late;
  logic signed [PAIR_W-1:0]   a_im_late;

  svr_twiddle_mult #(
    .IN_W  (ROTATE_IN_W),
    .OUT_W (ROTATE_W),
    .STAGES(MULT_STAGES)
  ) u_mult (
    .clk          (clk),
    .p_re         (p_re),
    .p_im         (p_im),
    .p_sum        (p_sum),
    .cos_value    (twiddle_cos),
    .cos_minus_sin(twiddle_minus),
    .cos_plus_sin (twiddle_plus),
    .out_re       (t_re),
    .out_im       (t_im)
  );

  always_ff @(posedge clk) begin
    a_re_delay[0] <= a_re;
    a_im_delay[0] <= a_im;
    a_re_delay[1] <= a_re_delay[0];
    a_im_delay[1] <= a_im_delay[0];
  end

  // The third product stage's operand registers stand beside the array, so that the two-stage
  // registers keep their names.
  if (MULT_STAGES == 3) begin : g_operand_third
    logic signed [PAIR_W-1:0] a_re_third;
    logic signed [PAIR_W-1:0] a_im_third;

    always_ff @(posedge clk) begin
      a_re_third <= a_re_delay[1];
      a_im_third <= a_im_delay[1];
    end

    assign a_re_late = a_re_third;
    assign a_im_late = a_im_third;
  end else begin : g_operand_second
    assign a_re_late = a_re_delay[1];
    assign a_im_late = a_im_delay[1];
  end

  // ROUND AND SATURATE
  logic signed [TOTAL_W-1:0] total_re;
  logic signed [TOTAL_W-1:0] total_im;
  logic signed [ROUND_W-1:0] round_re;
  logic signed [ROUND_W-1:0] round_im;

  assign total_re = TOTAL_W'(a_re_late) + TOTAL_W'(t_re) + HALF;
  assign total_im = TOTAL_W'(a_im_late) + TOTAL_W'(t_im) + HALF;
  assign round_re = ROUND_W'(total_re >>> SHIFT);
  assign round_im = ROUND_W'(total_im >>> SHIFT);

  always_ff @(posedge clk) begin
    if (round_re > MAX) begin
      z_re <= W'(MAX);
    end else if (round_re < MIN) begin
      z_re <= W'(MIN);
    end else begin
      z_re <= W'(round_re);
    end

    if (round_im > MAX) begin
      z_im <= W'(MAX);
    end else if (round_im < MIN) begin
      z_im <= W'(MIN);
    end else begin
      z_im <= W'(round_im);
    end
  end

endmodule
