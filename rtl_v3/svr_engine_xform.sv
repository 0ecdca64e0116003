// Inverse and error transforms of the engine with their transform buffer, slicer and outputs.
module svr_engine_xform
  import svr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [6:0]                cycle,
  input  logic [JOB_STAGES-1:0]     job_valid,
  input  logic                      frame_par,
  input  logic [LEVEL_W-1:0]        level,
  input  logic signed [FFT_W-1:0]   y_re,
  input  logic signed [FFT_W-1:0]   y_im,
  output logic signed [ESPEC_W-1:0] espec_re,
  output logic signed [ESPEC_W-1:0] espec_im,
  output logic                      soft_valid,
  output logic                      soft_start,
  output logic [SAMPLE_W-1:0]       soft_data,
  output logic                      err_valid,
  output logic [ERR_W-1:0]          err_data
);

  localparam int F = FRAME_CYCLES;
  localparam int T = SLOT_CYCLES;
  localparam int READ_LATENCY = 3;

  // Latencies of svr_fft32, svr_ifft_pre and svr_fft_split, from in_valid to out_valid.
  // The checks below compare them with the modules on every transform.
  // Every twiddle product of the engine (pre-processing, transform stage 1 and split) takes three
  // register stages, so that each meets setup at SS once routed. The transform and the split
  // form their pre-add in a register stage ahead of these, and the pre-processing in its
  // operand stage.
  localparam int PAIR_MULT_STAGES = 3;
  localparam int FFT_LATENCY = 43;
  localparam int PRE_LATENCY = 6;
  localparam int SPLIT_LATENCY = 7;

  // SCHEDULE
  // Every figure is a cycle counted from the start of the frame in which the block is in F2.
  function automatic int bitrev4(input int value);
    return ((value & 1) << 3) | ((value & 2) << 1) | ((value & 4) >> 1) | ((value & 8) >> 3);
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  localparam int Y_BASE = APPLY_CYCLE + product_phase(2) + 4;
  localparam int CALL_BASE = Y_BASE + T;

  // The inverse transform starts once the last Z of each word pair is written, allowing one
  // cycle for a write put off by an error spectrum write and one for an early read.
  function automatic int inverse_start();
    int start;
    int last;
    start = 0;
    for (int word = 0; word < 16; word++) begin
      last = 0;
      for (int slot = 0; slot < BINS; slot++) begin
        if ((int'(slot_bin(5'(slot))) >> 1) == word) begin
          last = max2(last, CALL_BASE + T * slot + PRE_LATENCY);
        end
      end
      start = max2(start, last + 6 - 2 * word);
    end
    return start;
  endfunction

  localparam int INV_START = inverse_start();
  localparam int INV_OUT = INV_START + FFT_LATENCY;

  // The error transform takes the other half of the transform's input cycles, and starts after
  // the F4 frame has sampled the slicer level.
  function automatic int error_lag();
    int lag;
    lag = max2(FFT_LATENCY + 7, 2 * F + 2 - 14 - INV_START);
    while ((lag % F) < 32 || (lag % F) > F - 32) begin
      lag++;
    end
    return lag;
  endfunction

  localparam int ERR_LAG = error_lag();
  localparam int ERR_START = INV_START + ERR_LAG;
  localparam int ERR_OUT = ERR_START + FFT_LATENCY;

  // Store entry j holds the pair of inverse output 2 bitrev4(j) + 1. The soft output and the error
  // transform read it two cycles before the sample is at the port or at the transform input,
  // because the store mux and the slicer each take a cycle of their own.
  localparam int SOFT_START = 2 * F + SOFT_CYCLE;
  localparam int SOFT_PICK = SOFT_START - 2;
  localparam int ERROR_PICK = ERR_START + 16 - 2;

  // Soft pairs wait this long before the store, so that the next block's inverse output does not
  // overwrite a pair before the error transform and the soft output have read it.
  function automatic int store_delay();
    int delay;
    delay = 1;
    for (int entry = 0; entry < 16; entry++) begin
      delay = max2(delay, ERROR_PICK + entry - INV_OUT - F - 2 * bitrev4(entry) - 1);
      delay = max2(delay, SOFT_PICK + 2 * entry + 1 - INV_OUT - F - 2 * bitrev4(entry) - 1);
    end
    return delay;
  endfunction

  localparam int STORE_DELAY = store_delay();

  localparam int UPDATE_START = 4 * F + first_update_cycle();
  localparam int SPLIT_CALL = UPDATE_START - 1 - SPLIT_LATENCY;
  localparam int ESPEC_READ = SPLIT_CALL - READ_LATENCY - T;

  function automatic int error_word(input int slot);
    if (slot % 2 == 0) begin
      return slot / 2;
    end
    return (16 - (slot - 1) / 2) % 16;
  endfunction

  function automatic logic schedule_ok();
    logic ok;
    int   last_read;
    int   store_write;
    ok = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
      store_write = INV_OUT + 2 * bitrev4(entry) + 1 + STORE_DELAY;
      ok &= ERROR_PICK + entry > store_write;
      ok &= ERROR_PICK + entry <= store_write + F;
      ok &= SOFT_PICK + 2 * entry > store_write;
      ok &= SOFT_PICK + 2 * entry + 1 <= store_write + F;
    end
    ok &= ERROR_PICK >= 2 * F + 2 && ERROR_PICK < 3 * F;
    ok &= SOFT_PICK >= 2 * F + 2 && SOFT_PICK < 3 * F && SOFT_CYCLE + 32 <= F;
    ok &= CALL_BASE + 2 * F + PRE_LATENCY > INV_START + 30;
    for (int word = 0; word < 16; word++) begin
      last_read = 0;
      for (int slot = 0; slot < BINS; slot++) begin
        if (error_word(slot) == word) begin
          ok &= ESPEC_READ + T * slot >= ERR_OUT + 2 * bitrev4(word) + 2;
          last_read = max2(last_read, ESPEC_READ + T * slot);
        end
      end
      ok &= ERR_OUT + 2 * F + 2 * bitrev4(word) + 1 > last_read;
    end
    ok &= (UPDATE_START - 2 + T * BINS) / F < JOB_STAGES;
    return ok;
  endfunction

  localparam logic SCHEDULE_OK = schedule_ok();

  // EVENTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic       call_early_fire, call_early_valid, call_early_parity;
  logic [4:0] call_early_slot;
  logic       zpair_read_fire, zpair_read_valid, zpair_read_parity;
  logic [4:0] zpair_read_word;
  logic       zpair_early_fire, zpair_early_valid, zpair_early_parity;
  logic [4:0] zpair_early_word;
  logic       espec_read_fire, espec_read_valid, espec_read_parity;
  logic [4:0] espec_read_slot;
  logic       espec_early_fire, espec_early_valid, espec_early_parity;
  logic [4:0] espec_early_slot;
  logic       inverse_early_fire, inverse_early_valid, inverse_early_parity;
  logic [4:0] inverse_early_point;
  logic       error_pick_fire, error_pick_valid, error_pick_parity;
  logic [4:0] error_pick_point;
  logic       inverse_out_fire, inverse_out_valid, inverse_out_parity;
  logic [4:0] inverse_out_point;
  logic       error_out_fire, error_out_valid, error_out_parity;
  logic [4:0] error_out_point;
  logic       soft_fire, soft_job, soft_parity;
  logic [4:0] soft_sample;
  logic       espec_call_fire, espec_call_valid, espec_call_parity;
  logic [4:0] espec_call_slot;
  logic       espec_out_fire, espec_out_valid, espec_out_parity;
  logic [4:0] espec_out_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  svr_engine_event #(.BASE(CALL_BASE - 1), .STEP(T), .COUNT(BINS)) u_call (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(call_early_fire), .index(call_early_slot), .valid(call_early_valid),
    .parity(call_early_parity)
  );

  svr_engine_event #(.BASE(INV_START - READ_LATENCY), .STEP(2), .COUNT(16)) u_zpair_read (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(zpair_read_fire), .index(zpair_read_word), .valid(zpair_read_valid), .parity(zpair_read_parity)
  );

  svr_engine_event #(.BASE(INV_START - READ_LATENCY - 1), .STEP(2), .COUNT(16)) u_zpair_early (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(zpair_early_fire), .index(zpair_early_word), .valid(zpair_early_valid), .parity(zpair_early_parity)
  );

  svr_engine_event #(.BASE(ESPEC_READ), .STEP(T), .COUNT(BINS)) u_espec_read (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(espec_read_fire), .index(espec_read_slot), .valid(espec_read_valid), .parity(espec_read_parity)
  );

  svr_engine_event #(.BASE(ESPEC_READ - 1), .STEP(T), .COUNT(BINS)) u_espec_early (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(espec_early_fire), .index(espec_early_slot), .valid(espec_early_valid), .parity(espec_early_parity)
  );

  svr_engine_event #(.BASE(INV_START - 1), .STEP(1), .COUNT(32)) u_inverse (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(inverse_early_fire), .index(inverse_early_point), .valid(inverse_early_valid),
    .parity(inverse_early_parity)
  );

  svr_engine_event #(.BASE(ERR_START - 2), .STEP(1), .COUNT(32)) u_error (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(error_pick_fire), .index(error_pick_point), .valid(error_pick_valid),
    .parity(error_pick_parity)
  );

  svr_engine_event #(.BASE(INV_OUT), .STEP(1), .COUNT(32)) u_inverse_out (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(inverse_out_fire), .index(inverse_out_point), .valid(inverse_out_valid), .parity(inverse_out_parity)
  );

  svr_engine_event #(.BASE(ERR_OUT), .STEP(1), .COUNT(32)) u_error_out (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(error_out_fire), .index(error_out_point), .valid(error_out_valid), .parity(error_out_parity)
  );

  svr_engine_event #(.BASE(SOFT_PICK), .STEP(1), .COUNT(32)) u_soft (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(soft_fire), .index(soft_sample), .valid(soft_job), .parity(soft_parity)
  );

  svr_engine_event #(.BASE(SPLIT_CALL), .STEP(T), .COUNT(BINS)) u_espec_call (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(espec_call_fire), .index(espec_call_slot), .valid(espec_call_valid), .parity(espec_call_parity)
  );

  svr_engine_event #(.BASE(SPLIT_CALL + SPLIT_LATENCY), .STEP(T), .COUNT(BINS)) u_espec_out (
    .cycle(cycle), .job_valid(job_valid), .frame_par(frame_par),
    .fire(espec_out_fire), .index(espec_out_slot), .valid(espec_out_valid), .parity(espec_out_parity)
  );

  // Y PAIRS
  // The call for an even slot runs when the Y of its partner arrives, and the call for the odd
  // slot one slot later, so each pair is held in two registers. The call is decoded a cycle early,
  // so that the operand mux into svr_ifft_pre starts at registers.
  logic       call_fire;
  logic [4:0] call_slot;
  logic [4:0] call_bin;
  logic       call_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      call_fire <= 1'b0;
    end else begin
      call_fire <= call_early_fire;
    end
    call_slot <= call_early_slot;
    call_bin <= slot_bin(call_early_slot);
    call_parity <= call_early_parity;
  end

  logic signed [FFT_W-1:0] even_re, even_im;
  logic signed [FFT_W-1:0] odd_re, odd_im;
  logic signed [FFT_W-1:0] yk_re, yk_im;
  logic signed [FFT_W-1:0] ym_re, ym_im;
  logic                    pre_valid;
  logic signed [FFT_W-1:0] z_re, z_im;

  always_ff @(posedge clk) begin
    if (call_fire) begin
      if (call_slot[0]) begin
        even_re <= y_re;
        even_im <= y_im;
      end else begin
        odd_re <= y_re;
        odd_im <= y_im;
      end
    end
  end

  always_comb begin
    if (call_slot[0]) begin
      yk_re = odd_re;
      yk_im = odd_im;
      ym_re = (call_slot == 5'd1) ? odd_re : even_re;
      ym_im = (call_slot == 5'd1) ? odd_im : even_im;
    end else begin
      yk_re = even_re;
      yk_im = even_im;
      ym_re = y_re;
      ym_im = y_im;
    end
  end

  svr_ifft_pre #(
    .MULT_STAGES(PAIR_MULT_STAGES)
  ) u_pre (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(call_fire),
    .k(call_bin),
    .yk_re(yk_re),
    .yk_im(yk_im),
    .ym_re(ym_re),
    .ym_im(ym_im),
    .out_valid(pre_valid),
    .z_re(z_re),
    .z_im(z_im)
  );

  logic [4:0] pre_bin [PRE_LATENCY];
  logic       pre_parity [PRE_LATENCY];
  logic       pre_expected [PRE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PRE_LATENCY; stage++) begin
        pre_expected[stage] <= 1'b0;
      end
    end else begin
      pre_expected[0] <= call_fire;
      for (int stage = 1; stage < PRE_LATENCY; stage++) begin
        pre_expected[stage] <= pre_expected[stage-1];
      end
    end
    pre_bin[0] <= call_bin;
    pre_parity[0] <= call_parity;
    for (int stage = 1; stage < PRE_LATENCY; stage++) begin
      pre_bin[stage] <= pre_bin[stage-1];
      pre_parity[stage] <= pre_parity[stage-1];
    end
  end

  // TRANSFORM
  logic                    fft_valid;
  logic                    fft_first;
  logic                    fft_inverse;
  logic [4:0]              fft_scale;
  logic signed [FFT_W-1:0] fft_re, fft_im;
  logic                    out_valid;
  logic                    out_first;
  logic signed [FFT_W-1:0] out_re, out_im;

  svr_fft32 #(
    .MULT_STAGES(PAIR_MULT_STAGES)
  ) u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(fft_valid),
    .in_first(fft_first),
    .in_re(fft_re),
    .in_im(fft_im),
    .inverse(fft_inverse),
    .scale(fft_scale),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_re(out_re),
    .out_im(out_im)
  );

  // BUFFER
  // Words 0 to 31 hold Z in natural pairs, two regions by block parity. Words 32 to 63 hold the
  // error spectrum, word k with Ze[k] low and Ze[k + 16] high, also in two regions.
  logic        rd_en;
  logic [5:0]  rd_addr;
  logic [63:0] rd_data;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [1:0]  wr_half;
  logic [63:0] wr_data;

  svr_rf_64x64 u_buffer (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_half(wr_half),
    .wr_data(wr_data)
  );

  // BUFFER WRITES
  // An error spectrum write has the port, and a Z write that meets one waits a cycle.
  logic                    ze_write;
  logic [5:0]              ze_addr;
  logic signed [FFT_W-1:0] ze_even_re, ze_even_im;
  logic [5:0]              z_addr;
  logic [1:0]              z_half;
  logic                    held_valid;
  logic [5:0]              held_addr;
  logic [1:0]              held_half;
  logic [31:0]             held_data;

  assign ze_write = error_out_fire && error_out_point[0];
  assign ze_addr = {1'b1, error_out_parity, 4'(bitrev4(int'(error_out_point[4:1])))};
  assign z_addr = {1'b0, pre_parity[PRE_LATENCY-1], pre_bin[PRE_LATENCY-1][4:1]};
  assign z_half = pre_bin[PRE_LATENCY-1][0] ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (error_out_fire && !error_out_point[0]) begin
      ze_even_re <= out_re;
      ze_even_im <= out_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= ze_write && pre_valid;
    end
    held_addr <= z_addr;
    held_half <= z_half;
    held_data <= {z_im, z_re};
  end

  always_comb begin
    wr_en = 1'b0;
    wr_addr = z_addr;
    wr_half = z_half;
    wr_data = {z_im, z_re, z_im, z_re};
    if (ze_write) begin
      wr_en = 1'b1;
      wr_addr = ze_addr;
      wr_half = 2'b11;
      wr_data = {out_im, out_re, ze_even_im, ze_even_re};
    end else if (held_valid) begin
      wr_en = 1'b1;
      wr_addr = held_addr;
      wr_half = held_half;
      wr_data = {held_data, held_data};
    end else if (pre_valid) begin
      wr_en = 1'b1;
    end
  end

  // BUFFER READS
  // The error spectrum read keeps its cycle, and a Z read that meets it goes one cycle early.
  logic       z_read;
  logic       z_early;
  logic [3:0] z_word;
  logic       z_parity;
  logic [3:0] espec_word;
  logic [READ_LATENCY-1:0] tag_z;
  logic [READ_LATENCY-1:0] tag_e;
  logic [READ_LATENCY-1:0] tag_odd;
  logic [63:0] z_current;
  logic signed [FFT_W-1:0] espec_low_re, espec_low_im;
  logic signed [FFT_W-1:0] espec_high_re, espec_high_im;

  assign z_early = zpair_early_fire && espec_early_fire;
  assign z_read = (zpair_read_fire && !espec_read_fire) || z_early;
  assign z_word = z_early ? zpair_early_word[3:0] : zpair_read_word[3:0];
  assign z_parity = z_early ? zpair_early_parity : zpair_read_parity;
  assign espec_word = 4'(error_word(int'(espec_read_slot)));

  always_comb begin
    rd_en = espec_read_fire || z_read;
    if (espec_read_fire) begin
      rd_addr = {1'b1, espec_read_parity, espec_word};
    end else begin
      rd_addr = {1'b0, z_parity, z_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_z <= '0;
      tag_e <= '0;
    end else begin
      tag_z <= {tag_z[READ_LATENCY-2:0], z_read && !espec_read_fire};
      tag_e <= {tag_e[READ_LATENCY-2:0], espec_read_fire};
    end
    tag_odd <= {tag_odd[READ_LATENCY-2:0], espec_read_slot[0]};
  end

  always_ff @(posedge clk) begin
    if (tag_z[READ_LATENCY-1]) begin
      z_current <= rd_data;
    end
    if (tag_e[READ_LATENCY-1] && !tag_odd[READ_LATENCY-1]) begin
      espec_low_re <= rd_data[FFT_W-1:0];
      espec_low_im <= rd_data[2*FFT_W-1:FFT_W];
    end
    if (tag_e[READ_LATENCY-1] && tag_odd[READ_LATENCY-1]) begin
      espec_high_re <= rd_data[32+FFT_W-1:32];
      espec_high_im <= rd_data[32+2*FFT_W-1:32+FFT_W];
    end
  end

  // SOFT STORE
  // Entry j holds output samples 2j and 2j + 1, from inverse output z[16 + j].
  function automatic logic [SAMPLE_W-1:0] soft_sample_of(input logic signed [FFT_W-1:0] value);
    logic signed [FFT_W:0]       rounded;
    logic [FFT_W-SAMPLE_W+1:0]   top;
    rounded = ((FFT_W + 1)'(value) + (FFT_W + 1)'((1 << OUT_SHIFT) >> 1)) >>> OUT_SHIFT;
    top = rounded[FFT_W:SAMPLE_W-1];
    if (!(&top) && (|top)) begin
      return {rounded[FFT_W], {(SAMPLE_W-1){~rounded[FFT_W]}}};
    end
    return rounded[SAMPLE_W-1:0];
  endfunction

  logic [2*SAMPLE_W-1:0] store [16];
  logic                  pair_valid [STORE_DELAY];
  logic [3:0]            pair_entry [STORE_DELAY];
  logic [2*SAMPLE_W-1:0] pair_data [STORE_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STORE_DELAY; stage++) begin
        pair_valid[stage] <= 1'b0;
      end
    end else begin
      pair_valid[0] <= inverse_out_fire && inverse_out_point[0];
      for (int stage = 1; stage < STORE_DELAY; stage++) begin
        pair_valid[stage] <= pair_valid[stage-1];
      end
    end
    pair_entry[0] <= 4'(bitrev4(int'(inverse_out_point[4:1])));
    pair_data[0] <= {soft_sample_of(out_im), soft_sample_of(out_re)};
    for (int stage = 1; stage < STORE_DELAY; stage++) begin
      pair_entry[stage] <= pair_entry[stage-1];
      pair_data[stage] <= pair_data[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid[STORE_DELAY-1]) begin
      store[pair_entry[STORE_DELAY-1]] <= pair_data[STORE_DELAY-1];
    end
  end

  // SLICER LEVELS
  // Both levels are the one sampled at the start of the block's F4 frame.
  logic [LEVEL_W-1:0] soft_level;
  logic [LEVEL_W-1:0] error_level;

  always_ff @(posedge clk) begin
    if (cycle == 7'(SOFT_PICK % F)) begin
      soft_level <= level;
    end
    if (cycle == 7'(ERROR_PICK % F)) begin
      error_level <= level;
    end
  end

  // TRANSFORM INPUT
  // The transform's input mux sees only registers: the events are decoded a cycle early, and the
  // error point takes its store pair two cycles early and its slicer error one cycle early.
  logic                    inverse_fire;
  logic [4:0]              inverse_point;
  logic                    error_slice_fire;
  logic [4:0]              error_slice_point;
  logic                    error_fire;
  logic [4:0]              error_point;
  logic [2*SAMPLE_W-1:0]   error_pair;
  logic signed [ERR_W-1:0] slice_re;
  logic signed [ERR_W-1:0] slice_im;
  logic signed [ERR_W-1:0] error_re;
  logic signed [ERR_W-1:0] error_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_fire <= 1'b0;
      error_slice_fire <= 1'b0;
      error_fire <= 1'b0;
    end else begin
      inverse_fire <= inverse_early_fire;
      error_slice_fire <= error_pick_fire;
      error_fire <= error_slice_fire;
    end
    inverse_point <= inverse_early_point;
    error_slice_point <= error_pick_point;
    error_point <= error_slice_point;
    error_pair <= store[error_pick_point[3:0]];
    error_re <= slice_re;
    error_im <= slice_im;
  end

  svr_engine_slicer u_error_re (
    .sample(error_pair[SAMPLE_W-1:0]),
    .level(error_level),
    .error(slice_re)
  );

  svr_engine_slicer u_error_im (
    .sample(error_pair[2*SAMPLE_W-1:SAMPLE_W]),
    .level(error_level),
    .error(slice_im)
  );

  always_comb begin
    fft_valid = inverse_fire || error_fire;
    fft_first = 1'b0;
    fft_inverse = inverse_fire;
    fft_scale = inverse_fire ? INV_SCALE : ERR_SCALE;
    fft_re = '0;
    fft_im = '0;
    if (inverse_fire) begin
      fft_first = inverse_point == 5'd0;
      if (inverse_point[0]) begin
        fft_re = z_current[32+FFT_W-1:32];
        fft_im = z_current[32+2*FFT_W-1:32+FFT_W];
      end else if (tag_z[READ_LATENCY-1]) begin
        fft_re = rd_data[FFT_W-1:0];
        fft_im = rd_data[2*FFT_W-1:FFT_W];
      end else begin
        fft_re = z_current[FFT_W-1:0];
        fft_im = z_current[2*FFT_W-1:FFT_W];
      end
    end else if (error_fire) begin
      fft_first = error_point == 5'd0;
      if (error_point[4]) begin
        fft_re = FFT_W'(error_re);
        fft_im = FFT_W'(error_im);
      end
    end
  end

  // SOFT OUTPUT
  // The sample is taken from the store a cycle ahead of the slicer, because the store mux and
  // the slicer do not fit one cycle together.
  logic [SAMPLE_W-1:0]     soft_pick;
  logic                    soft_pick_fire;
  logic                    soft_pick_job;
  logic                    soft_pick_first;
  logic signed [ERR_W-1:0] soft_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_pick_fire <= 1'b0;
    end else begin
      soft_pick_fire <= soft_fire;
    end
    soft_pick_job <= soft_job;
    soft_pick_first <= soft_sample == 5'd0;
    soft_pick <= soft_sample[0] ? store[soft_sample[4:1]][2*SAMPLE_W-1:SAMPLE_W]
                                : store[soft_sample[4:1]][SAMPLE_W-1:0];
  end

  svr_engine_slicer u_out_error (
    .sample(soft_pick),
    .level(soft_level),
    .error(soft_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_start <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      soft_valid <= soft_pick_fire && soft_pick_job;
      soft_start <= soft_pick_fire && soft_pick_job && soft_pick_first;
      err_valid <= soft_pick_fire && soft_pick_job;
    end
    if (soft_pick_fire) begin
      soft_data <= soft_pick;
      err_data <= soft_error;
    end
  end

  // ERROR SPLIT
  // Slot 0 also needs X[32], from a call one cycle before its own, kept in split_nyquist.
  logic                      split_in;
  logic [5:0]                split_k;
  logic signed [FFT_W-1:0]   zk_re, zk_im;
  logic signed [FFT_W-1:0]   zm_re, zm_im;
  logic                      split_valid;
  logic signed [ESPEC_W-1:0] split_re, split_im;
  logic signed [ESPEC_W-1:0] split_nyquist;
  logic                      nyquist_call;

  assign nyquist_call = cycle == 7'((SPLIT_CALL - 1 + F) % F);

  always_comb begin
    split_in = espec_call_fire || nyquist_call;
    split_k = {1'b0, slot_bin(espec_call_slot)};
    zk_re = espec_low_re;
    zk_im = espec_low_im;
    zm_re = espec_low_re;
    zm_im = espec_low_im;
    if (espec_call_fire) begin
      if (espec_call_slot[0]) begin
        zk_re = espec_high_re;
        zk_im = espec_high_im;
        if (espec_call_slot == 5'd1) begin
          zm_re = espec_high_re;
          zm_im = espec_high_im;
        end
      end else if (espec_call_slot != 5'd0) begin
        zm_re = rd_data[32+FFT_W-1:32];
        zm_im = rd_data[32+2*FFT_W-1:32+FFT_W];
      end
    end else begin
      split_k = 6'd32;
    end
  end

  svr_fft_split #(
    .OUT_W(ESPEC_W),
    .SHIFT(ESPEC_SHIFT),
    .MULT_STAGES(PAIR_MULT_STAGES)
  ) u_split (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(split_in),
    .k(split_k),
    .zk_re(zk_re),
    .zk_im(zk_im),
    .zm_re(zm_re),
    .zm_im(zm_im),
    .out_valid(split_valid),
    .x_re(split_re),
    .x_im(split_im)
  );

  always_ff @(posedge clk) begin
    if (cycle == 7'((SPLIT_CALL - 1 + SPLIT_LATENCY) % F)) begin
      split_nyquist <= split_re;
    end
  end

  assign espec_re = split_re;
  assign espec_im = (espec_out_fire && espec_out_slot == 5'd0) ? split_nyquist : split_im;

  // SCHEDULE CHECKS
  // Checks start after the first reset, because the pipelines hold random values before it.
  // A 16-bit key that only reset writes keeps a random start from arming them.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= CHECK_KEY;
    end
  end

  // The checks follow valid blocks only, because a frame_start that moves the frame counter
  // leaves the pipelines of idle blocks out of step.
  logic held_checked;

  always_ff @(posedge clk) begin
    held_checked <= ze_write && error_out_valid;
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == CHECK_KEY) begin
      assert (SCHEDULE_OK);
      assert (pre_valid == pre_expected[PRE_LATENCY-1]);
      assert (!(inverse_fire && error_fire));
      assert (!(rd_en && wr_en && rd_addr == wr_addr))
        else $error("svr_engine_xform: transform buffer word %0d read and written in one cycle",
                    rd_addr);
      if (inverse_out_fire && inverse_out_valid) begin
        assert (out_valid && out_first == (inverse_out_point == 5'd0));
      end
      if (error_out_fire && error_out_valid) begin
        assert (out_valid && out_first == (error_out_point == 5'd0));
      end
      if (held_checked) begin
        assert (!(held_valid && pre_valid));
      end
      if (espec_out_fire && espec_out_valid) begin
        assert (split_valid);
      end
      if (espec_call_fire && espec_call_valid && !espec_call_slot[0] && espec_call_slot != 5'd0) begin
        assert (tag_e[READ_LATENCY-1] && tag_odd[READ_LATENCY-1]);
      end
    end
  end

endmodule
