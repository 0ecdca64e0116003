// One delay-feedback stage of the 32-point transform in radix-2^2 order.
module svr_fft_stage #(
  parameter int STAGE = 0,
  parameter int MULT_STAGES = 2  // of svr_twiddle_mult in stage 1, after its pre-add register
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             in_valid,
  input  logic                             in_first,
  input  logic                             in_inverse,
  input  logic [4:0]                       in_scale,
  input  logic signed [svr_pkg::FFT_W-1:0] in_re,
  input  logic signed [svr_pkg::FFT_W-1:0] in_im,
  output logic                             out_valid,
  output logic                             out_first,
  output logic                             out_inverse,
  output logic [4:0]                       out_scale,
  output logic signed [svr_pkg::FFT_W-1:0] out_re,
  output logic signed [svr_pkg::FFT_W-1:0] out_im
);

  localparam int W = svr_pkg::FFT_W;
  localparam int HALF = 16 >> STAGE;
  localparam int HALF_BIT = 4 - STAGE;
  localparam bit QUARTER = STAGE == 0 || STAGE == 3;
  localparam int QUARTER_BIT = (STAGE == 0) ? 3 : 0;  // flush count bit of the turned differences
  localparam logic signed [W-1:0] MAX = W'((1 << (W - 1)) - 1);
  localparam logic signed [W-1:0] MIN = -MAX - 1;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > (W+2)'(MAX)) begin
      return MAX;
    end
    if (value < (W+2)'(MIN)) begin
      return MIN;
    end
    return W'(value);
  endfunction

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    if (value == MIN) begin
      return MAX;
    end
    return -value;
  endfunction

  // POINT COUNT AND TRANSFORM SETTINGS
  logic [4:0] point;
  logic [4:0] point_next;
  logic       butterfly;
  logic       group_end;
  logic       round_bit;
  logic       inverse_held;
  logic [4:0] scale_held;

  assign point = in_first ? 5'd0 : point_next;
  assign butterfly = in_valid && point[HALF_BIT];
  assign group_end = butterfly && ((point & 5'(HALF - 1)) == 5'(HALF - 1));
  assign round_bit = scale_held[STAGE];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      point_next <= point + 5'd1;
    end
    if (in_valid && in_first) begin
      inverse_held <= in_inverse;
      scale_held <= in_scale;
    end
  end

  // BUTTERFLY
  logic signed [W-1:0] delay_re [HALF];
  logic signed [W-1:0] delay_im [HALF];
  logic signed [W-1:0] u_re;
  logic signed [W-1:0] u_im;
  logic signed [W+1:0] sum_re_wide;
  logic signed [W+1:0] sum_im_wide;
  logic signed [W+1:0] diff_re_wide;
  logic signed [W+1:0] diff_im_wide;
  logic signed [W-1:0] sum_re;
  logic signed [W-1:0] sum_im;
  logic signed [W-1:0] diff_re;
  logic signed [W-1:0] diff_im;

  assign u_re = delay_re[HALF-1];
  assign u_im = delay_im[HALF-1];
  assign sum_re_wide = (W+2)'(u_re) + (W+2)'(in_re) + (W+2)'(round_bit);
  assign sum_im_wide = (W+2)'(u_im) + (W+2)'(in_im) + (W+2)'(round_bit);
  assign diff_re_wide = (W+2)'(u_re) - (W+2)'(in_re) + (W+2)'(round_bit);
  assign diff_im_wide = (W+2)'(u_im) - (W+2)'(in_im) + (W+2)'(round_bit);
  assign sum_re = saturate(round_bit ? sum_re_wide >>> 1 : sum_re_wide);
  assign sum_im = saturate(round_bit ? sum_im_wide >>> 1 : sum_im_wide);
  assign diff_re = saturate(round_bit ? diff_re_wide >>> 1 : diff_re_wide);
  assign diff_im = saturate(round_bit ? diff_im_wide >>> 1 : diff_im_wide);

  // DELAY LINE
  // It shifts in every cycle, valid or not, so that the differences of a transform
  // leave the stage even when no further transform follows.
  always_ff @(posedge clk) begin
    delay_re[0] <= butterfly ? diff_re : in_re;
    delay_im[0] <= butterfly ? diff_im : in_im;
    for (int i = 1; i < HALF; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // DIFFERENCE FLUSH
  // The HALF differences of a group leave the delay line in the HALF cycles after
  // its last butterfly, with the direction of the transform that made them.
  logic       flush;
  logic [3:0] flush_count;
  logic       flush_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (group_end) begin
      flush <= 1'b1;
    end else if (flush_count == 4'(HALF - 1)) begin
      flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      flush_count <= 4'd0;
      flush_inverse <= inverse_held;
    end else begin
      flush_count <= flush_count + 4'd1;
    end
  end

  // OUTPUT SELECT
  logic                select_valid;
  logic                select_first;
  logic                select_turn;
  logic signed [W-1:0] select_re;
  logic signed [W-1:0] select_im;

  assign select_valid = butterfly || flush;
  assign select_first = butterfly && (point == 5'(HALF));

  // Differences 8 to 15 of stage 0 and difference 1 of stage 3 turn by a quarter, without a
  // multiplier.
  assign select_turn = QUARTER && !butterfly && flush_count[QUARTER_BIT];

  always_comb begin
    select_re = butterfly ? sum_re : u_re;
    select_im = butterfly ? sum_im : u_im;
    if (select_turn) begin
      if (flush_inverse) begin
        select_re = negate(u_im);
        select_im = u_re;
      end else begin
        select_re = u_im;
        select_im = negate(u_re);
      end
    end
  end

  logic                stage_valid;
  logic                stage_first;
  logic                stage_inverse;
  logic [4:0]          stage_scale;
  logic signed [W-1:0] stage_re;
  logic signed [W-1:0] stage_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= select_valid;
      stage_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    stage_inverse <= inverse_held;
    stage_scale <= scale_held;
    stage_re <= select_re;
    stage_im <= select_im;
  end

  // TWIDDLE
  generate
    if (STAGE == 1) begin : g_general
      localparam int LATE = 1 + MULT_STAGES;

      // Output m of a group of 8 turns by W32^(m (g + 2 b)), where g is set for the points that
      // came from stage 0's differences and b for this stage's differences. The index is in W64
      // units, so it is twice the exponent.
      function automatic logic [5:0] rotation_index(input logic [2:0] place, input logic [1:0] factor);
        logic [5:0] exponent;
        exponent = 6'(place) * 6'(factor);
        return exponent << 1;
      endfunction

      logic                                 flush_group;
      logic [5:0]                           sum_index;
      logic [5:0]                           flush_index;
      logic [5:0]                           twiddle_index;
      logic                                 twiddle_inverse;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_cos;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_minus;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_plus;
      logic signed [W-1:0]                  pre_re;
      logic signed [W-1:0]                  pre_im;
      logic signed [W:0]                    pre_sum;
      logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_cos;
      logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_minus;
      logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_plus;
      logic [LATE-1:0]                      valid_delay;
      logic [LATE-1:0]                      first_delay;
      logic [LATE-1:0]                      inverse_delay;
      logic [4:0]                           scale_delay [LATE];

      // TWIDDLE INDEX
      always_ff @(posedge clk) begin
        if (group_end) begin
          flush_group <= point[4];
        end
      end

      assign sum_index = rotation_index(point[2:0], {1'b0, point[4]});
      assign flush_index = rotation_index(flush_count[2:0], {1'b1, flush_group});

      always_ff @(posedge clk) begin
        twiddle_index <= butterfly ? sum_index : flush_index;
        twiddle_inverse <= butterfly ? inverse_held : flush_inverse;
      end

      // PRE-ADD
      // The table is read in this cycle from the registered index. The inverse conjugates the
      // twiddle, so c - s and c + s trade places.
      svr_twiddle_rom u_rom (
        .index        (twiddle_index),
        .cos_value    (rom_cos),
        .cos_minus_sin(rom_minus),
        .cos_plus_sin (rom_plus)
      );

      always_ff @(posedge clk) begin
        pre_re <= stage_re;
        pre_im <= stage_im;
        pre_sum <= (W+1)'(stage_re) + (W+1)'(stage_im);
        twiddle_cos <= rom_cos;
        twiddle_minus <= twiddle_inverse ? rom_plus : rom_minus;
        twiddle_plus <= twiddle_inverse ? rom_minus : rom_plus;
      end

      // PRODUCT
      svr_twiddle_mult #(
        .STAGES(MULT_STAGES)
      ) u_mult (
        .clk          (clk),
        .p_re         (pre_re),
        .p_im         (pre_im),
        .p_sum        (pre_sum),
        .cos_value    (twiddle_cos),
        .cos_minus_sin(twiddle_minus),
        .cos_plus_sin (twiddle_plus),
        .out_re       (out_re),
        .out_im       (out_im)
      );

      // CONTROL DELAY
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_delay <= '0;
          first_delay <= '0;
        end else begin
          valid_delay <= {valid_delay[LATE-2:0], stage_valid};
          first_delay <= {first_delay[LATE-2:0], stage_first};
        end
      end

      always_ff @(posedge clk) begin
        inverse_delay <= {inverse_delay[LATE-2:0], stage_inverse};
        scale_delay[0] <= stage_scale;
        for (int i = 1; i < LATE; i++) begin
          scale_delay[i] <= scale_delay[i-1];
        end
      end

      assign out_valid = valid_delay[LATE-1];
      assign out_first = first_delay[LATE-1];
      assign out_inverse = inverse_delay[LATE-1];
      assign out_scale = scale_delay[LATE-1];
    end else if (STAGE == 2) begin : g_eighth
      localparam logic signed [svr_pkg::TWIDDLE_W-1:0] UNITY = 1024;

      logic [5:0]                           rom_index;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_cos;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_minus;
      logic signed [svr_pkg::TWIDDLE_W-1:0] rom_plus;
      logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_cos;
      logic signed [svr_pkg::TWIDDLE_W-1:0] twiddle_sin;
      logic [1:0]                           valid_delay;
      logic [1:0]                           first_delay;
      logic [1:0]                           inverse_delay;
      logic [4:0]                           scale_delay [2];

      // The table holds no sine, so s is (c + s) - c, and -s for the inverse is (c - s) - c. The
      // index is a multiple of 8, so synthesis folds the subtraction into the table.
      assign rom_index = 6'({flush_count, 1'b0} << STAGE);

      svr_twiddle_rom u_rom (
        .index        (rom_index),
        .cos_value    (rom_cos),
        .cos_minus_sin(rom_minus),
        .cos_plus_sin (rom_plus)
      );

      // Sums take the exact unity as constants, so that butterfly, which comes late from the
      // previous stage, only drives the last mux.
      always_ff @(posedge clk) begin
        if (butterfly) begin
          twiddle_cos <= UNITY;
          twiddle_sin <= '0;
        end else begin
          twiddle_cos <= rom_cos;
          twiddle_sin <= (flush_inverse ? rom_minus : rom_plus) - rom_cos;
        end
      end

      // Stage 2 twiddles are multiples of 45 degrees, which take constant multipliers.
      svr_twiddle_eighth u_mult (
        .clk      (clk),
        .p_re     (stage_re),
        .p_im     (stage_im),
        .cos_value(twiddle_cos),
        .sin_value(twiddle_sin),
        .out_re   (out_re),
        .out_im   (out_im)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_delay <= '0;
          first_delay <= '0;
        end else begin
          valid_delay <= {valid_delay[0], stage_valid};
          first_delay <= {first_delay[0], stage_first};
        end
      end

      always_ff @(posedge clk) begin
        inverse_delay <= {inverse_delay[0], stage_inverse};
        scale_delay[0] <= stage_scale;
        scale_delay[1] <= scale_delay[0];
      end

      assign out_valid = valid_delay[1];
      assign out_first = first_delay[1];
      assign out_inverse = inverse_delay[1];
      assign out_scale = scale_delay[1];
    end else begin : g_direct
      assign out_valid = stage_valid;
      assign out_first = stage_first;
      assign out_inverse = stage_inverse;
      assign out_scale = stage_scale;
      assign out_re = stage_re;
      assign out_im = stage_im;
    end
  endgenerate

endmodule
