// Real-input split: bin k of a packed 64-point real transform from Z[k] and Z[32-k].
module svr_fft_split #(
  parameter int OUT_W = svr_pkg::SPEC_W,
  parameter int SHIFT = svr_pkg::SPEC_SHIFT,
  parameter int MULT_STAGES = 2  // of the twiddle product, 2 or 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic [5:0]                       k,         // 0 to 32
  input  logic signed [svr_pkg::FFT_W-1:0] zk_re,
  input  logic signed [svr_pkg::FFT_W-1:0] zk_im,
  input  logic signed [svr_pkg::FFT_W-1:0] zm_re,     // Z[32-k], Z[0] for k = 0 and 32
  input  logic signed [svr_pkg::FFT_W-1:0] zm_im,
  output logic                             out_valid,
  output logic signed [OUT_W-1:0]          x_re,
  output logic signed [OUT_W-1:0]          x_im
);

  // input register, operands, pre-add, the multiplier stages, output
  localparam int LATENCY = 4 + MULT_STAGES;

  localparam int W = svr_pkg::FFT_W;
  localparam int PAIR_W = W + 1;
  localparam int ROTATE_W = PAIR_W + 3;             // full rounded product width, never saturated
  localparam int ALIGN = 1 + MULT_STAGES;            // A waits for the pre-add and the product
  localparam int TOTAL_W = ROTATE_W + 1;
  localparam int DROP = 1 + SHIFT;
  localparam logic signed [TOTAL_W-1:0] HALF = TOTAL_W'(1) <<< (DROP - 1);
  localparam logic signed [TOTAL_W-DROP-1:0] MAX = (TOTAL_W-DROP)'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [TOTAL_W-DROP-1:0] MIN = -MAX - 1;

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
  logic [5:0]          k_in;
  logic signed [W-1:0] zk_re_in;
  logic signed [W-1:0] zk_im_in;
  logic signed [W-1:0] zm_re_in;
  logic signed [W-1:0] zm_im_in;

  always_ff @(posedge clk) begin
    k_in <= k;
    zk_re_in <= zk_re;
    zk_im_in <= zk_im;
    zm_re_in <= zm_re;
    zm_im_in <= zm_im;
  end

  // SUM AND ROTATION OPERAND
  // The multiplier takes -j B = (B.im, -B.re) with B = Z[k] - conj(Z[32-k]).
  logic [5:0]               k_operand;
  logic signed [PAIR_W-1:0] a_re;
  logic signed [PAIR_W-1:0] a_im;
  logic signed [PAIR_W-1:0] q_re;
  logic signed [PAIR_W-1:0] q_im;

  always_ff @(posedge clk) begin
    k_operand <= k_in;
    a_re <= PAIR_W'(zk_re_in) + PAIR_W'(zm_re_in);
    a_im <= PAIR_W'(zk_im_in) - PAIR_W'(zm_im_in);
    q_re <= PAIR_W'(zk_im_in) + PAIR_W'(zm_im_in);
    q_im <= PAIR_W'(zm_re_in) - PAIR_W'(zk_re_in);
  end

  // PRE-ADD
  // The table is read in this cycle from the registered bin.
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_cos;
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_minus;
  logic signed [svr_pkg::TWIDDLE_W-1:0] rom_plus;
  logic signed [PAIR_W-1:0]             pre_re;
  logic signed [PAIR_W-1:0]             pre_im;
  logic signed [PAIR_W:0]               pre_sum;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_cos;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_minus;
  logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_plus;

  svr_twiddle_rom u_rom (
    .index        (k_operand),
    .cos_value    (rom_cos),
    .cos_minus_sin(rom_minus),
    .cos_plus_sin (rom_plus)
  );

  always_ff @(posedge clk) begin
    pre_re <= q_re;
    pre_im <= q_im;
    pre_sum <= (PAIR_W+1)'(q_re) + (PAIR_W+1)'(q_im);
    twiddle_cos <= rom_cos;
    twiddle_minus <= rom_minus;
    twiddle_plus <= rom_plus;
  end

  // ROTATION
  logic signed [ROTATE_W-1:0] t_re;
  logic signed [ROTATE_W-1:0] t_im;
  logic signed [PAIR_W-1:0]   a_re_delay [ALIGN];
  logic signed [PAIR_W-1:0]   a_im_delay [ALIGN];

  svr_twiddle_mult #(
    .IN_W  (PAIR_W),
    .OUT_W (ROTATE_W),
    .STAGES(MULT_STAGES)
  ) u_mult (
    .clk          (clk),
    .p_re         (pre_re),
    .p_im         (pre_im),
    .p_sum        (pre_sum),
    .cos_value    (twiddle_cos),
    .cos_minus_sin(twiddle_minus),
    .cos_plus_sin (twiddle_plus),
    .out_re       (t_re),
    .out_im       (t_im)
  );

  always_ff @(posedge clk) begin
    a_re_delay[0] <= a_re;
    a_im_delay[0] <= a_im;
    for (int i = 1; i < ALIGN; i++) begin
      a_re_delay[i] <= a_re_delay[i-1];
      a_im_delay[i] <= a_im_delay[i-1];
    end
  end

  // ROUND AND SATURATE
  logic signed [TOTAL_W-1:0]      total_re;
  logic signed [TOTAL_W-1:0]      total_im;
  logic signed [TOTAL_W-DROP-1:0] round_re;
  logic signed [TOTAL_W-DROP-1:0] round_im;

  assign total_re = TOTAL_W'(a_re_delay[ALIGN-1]) + TOTAL_W'(t_re) + HALF;
  assign total_im = TOTAL_W'(a_im_delay[ALIGN-1]) + TOTAL_W'(t_im) + HALF;
  assign round_re = (TOTAL_W-DROP)'(total_re >>> DROP);
  assign round_im = (TOTAL_W-DROP)'(total_im >>> DROP);

  always_ff @(posedge clk) begin
    if (round_re > MAX) begin
      x_re <= OUT_W'(MAX);
    end else if (round_re < MIN) begin
      x_re <= OUT_W'(MIN);
    end else begin
      x_re <= OUT_W'(round_re);
    end

    if (round_im > MAX) begin
      x_im <= OUT_W'(MAX);
    end else if (round_im < MIN) begin
      x_im <= OUT_W'(MIN);
    end else begin
      x_im <= OUT_W'(round_im);
    end
  end

endmodule
