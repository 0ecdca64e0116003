// Transform partition: block framing, packed forward transforms and the spectrum broadcast.
module svr_transform
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,         // the flow stitches the chains
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic [3*SAMPLE_W-1:0] in_data,
  input  logic                  frame_start,
  input  logic                  frame_run,
  output logic                  frame_block,
  output logic [SPEC_BUS_W-1:0] spec_data,
  output logic                  stat_drop_early,
  output logic                  stat_drop_full,
  output logic                  stat_drop_stopped
);

  // SCHEDULE
  // Times are cycles from local cycle 0 of the block's F0 frame. The two latencies must match
  // svr_fft32 and svr_fft_split, and the store and split sequencers assert it on every block.
  // The twiddle products take three stages to meet setup at SS, after a pre-add register of
  // their own.
  localparam int MULT_STAGES = 3;
  localparam int FFT_LATENCY = 43;
  localparam int SPLIT_LATENCY = 7;
  localparam int FEED_TIME = 1;                                  // first block buffer read
  localparam int FFT_IN_TIME = FEED_TIME + 4;                    // array read and feed register
  localparam int STORE_A_TIME = FFT_IN_TIME + FFT_LATENCY;       // S1 and S2 results
  localparam int STORE_B_TIME = STORE_A_TIME + 32;               // S3 results
  localparam int SPLIT_TIME = STORE_B_TIME + 1 + split_wait();   // first working store read
  localparam int SPLIT_WRITE = 4 + SPLIT_LATENCY + 2;            // first write of a pair, from its read
  localparam int SPLIT_CYCLES = 3 * XFORM_PAIRS + SPLIT_WRITE - 1;
  localparam int CUR_READ_TIME = 2 * FRAME_CYCLES + SPEC_CUR_CYCLE - SPEC_TOP_STAGES - 4;
  localparam int DEL_READ_TIME = 6 * FRAME_CYCLES + SPEC_DEL_CYCLE - SPEC_TOP_STAGES - 4;

  function automatic int reverse(input int bin);
    int reversed;
    reversed = 0;
    for (int b = 0; b < 5; b++) begin
      reversed = reversed | (((bin >> b) & 1) << (4 - b));
    end
    return reversed;
  endfunction

  // The split reads the bins of pair p in cycles 3p and 3p + 1, but the S3 results leave the
  // pipeline bit-reversed, so the reads wait until the bin that lags most has been written.
  function automatic int split_wait();
    int wait_cycles;
    int lag;
    wait_cycles = 0;
    for (int pair = 0; pair < XFORM_PAIRS; pair++) begin
      for (int second = 0; second < 2; second++) begin
        lag = reverse(int'(pair_bin(5'(pair), 1'(second)))) - (3 * pair + second);
        if (lag > wait_cycles) begin
          wait_cycles = lag;
        end
      end
    end
    return wait_cycles;
  endfunction

  // Cycles from the current read of a slot back to its spectrum write, the least over all slots.
  function automatic int write_margin();
    int margin;
    int slot;
    int write_time;
    margin = 1 << 20;
    for (int pair = 0; pair < XFORM_PAIRS; pair++) begin
      for (int second = 0; second < 2; second++) begin
        if (pair < 2 && second == 1) begin
          continue;
        end
        slot = (pair < 2) ? pair : 2 * pair - 2 + second;
        write_time = SPLIT_TIME + 3 * pair + SPLIT_WRITE + second;
        if (CUR_READ_TIME + SLOT_CYCLES * slot - write_time < margin) begin
          margin = CUR_READ_TIME + SLOT_CYCLES * slot - write_time;
        end
      end
    end
    return margin;
  endfunction

  // Every bin is written at least one cycle before its current broadcast read (R1), the two
  // broadcast streams never share a cycle, and a block leaves the working stores before the next
  // block of the same parity arrives.
  if (write_margin() < 1) begin : g_late_spectrum
    $error("svr_transform: spectrum written after its first broadcast read");
  end
  if ((SPEC_CUR_CYCLE - SPEC_DEL_CYCLE) % SLOT_CYCLES == 0) begin : g_read_clash
    $error("svr_transform: current and delayed reads fall in one cycle");
  end
  if (SPLIT_TIME + 3 * XFORM_PAIRS > 2 * FRAME_CYCLES + STORE_A_TIME) begin : g_store_overrun
    $error("svr_transform: working store reused before the split has read it");
  end
  if (SPLIT_CYCLES >= FRAME_CYCLES) begin : g_split_overlap
    $error("svr_transform: split sequence longer than a frame");
  end
  if (4 * FFT_W > 64) begin : g_store_width
    $error("svr_transform: two points of FFT_W bits do not fit a working store word");
  end

  localparam int CYCLE_W = $clog2(FRAME_CYCLES);

  // PORT REGISTERS
  // The port registers take no reset, so that no reset gate sits on their short port paths.
  // Valid, start and frame_start are cleared behind the register instead, by rst_last (rst_q a
  // cycle late), which gives exactly the values a reset flop would hold. frame_run needs no
  // clearing, because the framing is held in reset while it is undefined and a restart right
  // after reset flushes nothing.
  logic                  rst_q;
  logic                  rst_last;
  logic                  valid_raw;
  logic                  start_raw;
  logic                  frame_start_raw;
  logic                  sample_valid;
  logic                  sample_start;
  logic [3*SAMPLE_W-1:0] sample_data;
  logic                  frame_start_q;
  logic                  run_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    rst_last <= rst_q;
    valid_raw <= in_valid;
    start_raw <= in_start;
    sample_data <= in_data;
    frame_start_raw <= frame_start;
    run_q <= frame_run;
  end

  assign sample_valid = valid_raw & rst_last;
  assign sample_start = start_raw & rst_last;
  assign frame_start_q = frame_start_raw & rst_last;

  assign scan_out = 4'b0000;

  // LOCAL TIME BASE
  // frame_start_q is high in local cycle 1. f0_valid[d] tells whether F0 of frame (frame - d)
  // carried a block; it shifts at the end of local cycle 1, when block_start is known.
  logic [CYCLE_W-1:0] cycle;
  logic [CYCLE_W-1:0] cycle_next;
  logic [2:0]         frame;
  logic [6:0]         f0_valid;
  logic               block_start;

  always_comb begin
    if (!rst_q) begin
      cycle_next = '0;
    end else if (frame_start_q) begin
      cycle_next = CYCLE_W'(2);
    end else if (cycle == CYCLE_W'(FRAME_CYCLES - 1)) begin
      cycle_next = '0;
    end else begin
      cycle_next = cycle + 1'b1;
    end
  end

  // Start pulse and block of a sequencer that begins at a fixed time after F0.
  function automatic logic time_hit(input logic [CYCLE_W-1:0] now, input int start_time);
    return now == CYCLE_W'(start_time % FRAME_CYCLES);
  endfunction

  function automatic logic [2:0] time_block(input logic [2:0] now_frame, input int start_time);
    return now_frame - 3'(start_time / FRAME_CYCLES);
  endfunction

  function automatic logic time_valid(input logic [6:0] history, input int start_time);
    int age;
    age = start_time / FRAME_CYCLES;
    if (start_time % FRAME_CYCLES >= 2) begin
      return history[age];
    end
    return history[age - 1];
  endfunction

  // CYCLE DECODES
  // Every compare against the cycle count is made on its next value and registered, so each
  // decode leaves a flop in exactly the cycle it names and no compare sits in front of the
  // sequencers or the array ports.
  logic first_cycle;
  logic entry_cycle;
  logic release_cycle;
  logic last_cycle;
  logic store_a_start;
  logic store_b_start;
  logic split_start;
  logic cur_start;
  logic del_start;

  always_ff @(posedge clk) begin
    cycle <= cycle_next;
    first_cycle <= cycle_next == '0;
    entry_cycle <= cycle_next == CYCLE_W'(1);
    release_cycle <= cycle_next == CYCLE_W'(2);
    last_cycle <= cycle_next == CYCLE_W'(FRAME_CYCLES - 1);
    store_a_start <= time_hit(cycle_next, STORE_A_TIME);
    store_b_start <= time_hit(cycle_next, STORE_B_TIME);
    split_start <= time_hit(cycle_next, SPLIT_TIME);
    cur_start <= time_hit(cycle_next, CUR_READ_TIME);
    del_start <= time_hit(cycle_next, DEL_READ_TIME);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      frame <= '0;
      f0_valid <= '0;
    end else begin
      if (last_cycle) begin
        frame <= frame + 1'b1;
      end
      if (entry_cycle) begin
        f0_valid <= {f0_valid[5:0], block_start};
      end
    end
  end

  logic       store_a_parity;
  logic       store_a_valid;
  logic       store_b_parity;
  logic       store_b_valid;
  logic [2:0] split_block;
  logic       split_valid;
  logic [2:0] cur_block;
  logic [2:0] del_block;

  assign store_a_parity = frame[0] ^ 1'(STORE_A_TIME / FRAME_CYCLES);
  assign store_a_valid = time_valid(f0_valid, STORE_A_TIME);
  assign store_b_parity = frame[0] ^ 1'(STORE_B_TIME / FRAME_CYCLES);
  assign store_b_valid = time_valid(f0_valid, STORE_B_TIME);
  assign split_block = time_block(frame, SPLIT_TIME);
  assign split_valid = time_valid(f0_valid, SPLIT_TIME);
  assign cur_block = time_block(frame, CUR_READ_TIME);
  assign del_block = time_block(frame, DEL_READ_TIME);

  // FRAMING AND BLOCK BUFFER
  logic        buffer_wr_en;
  logic [6:0]  buffer_wr_addr;
  logic [63:0] buffer_wr_data;
  logic        buffer_rd_en;
  logic [6:0]  buffer_rd_addr;
  logic [63:0] buffer_rd_data;
  logic [1:0]  read_slot;

  svr_xform_frame u_frame (
    .clk(clk),
    .rst_n(rst_q),
    .sample_valid(sample_valid),
    .sample_start(sample_start),
    .sample_data(sample_data),
    .run(run_q),
    .frame_run(frame_run),
    .first_cycle(first_cycle),
    .release_cycle(release_cycle),
    .last_cycle(last_cycle),
    .buffer_wr_en(buffer_wr_en),
    .buffer_wr_addr(buffer_wr_addr),
    .buffer_wr_data(buffer_wr_data),
    .frame_block(frame_block),
    .block_start(block_start),
    .read_slot(read_slot),
    .drop_early(stat_drop_early),
    .drop_full(stat_drop_full),
    .drop_stopped(stat_drop_stopped)
  );

  svr_rf_128x64 u_block_buffer (
    .clk(clk),
    .rd_en(buffer_rd_en),
    .rd_addr(buffer_rd_addr),
    .rd_data(buffer_rd_data),
    .wr_en(buffer_wr_en),
    .wr_addr(buffer_wr_addr),
    .wr_half(2'b11),
    .wr_data(buffer_wr_data)
  );

  // PIPELINE FEED
  logic             fft_a_in_valid;
  logic             fft_a_in_first;
  logic [FFT_W-1:0] fft_a_in_re;
  logic [FFT_W-1:0] fft_a_in_im;
  logic             fft_b_in_valid;
  logic             fft_b_in_first;
  logic [FFT_W-1:0] fft_b_in_re;
  logic [FFT_W-1:0] fft_b_in_im;

  svr_xform_feed u_feed (
    .clk(clk),
    .rst_n(rst_q),
    .start(block_start),
    .read_slot(read_slot),
    .buffer_rd_en(buffer_rd_en),
    .buffer_rd_addr(buffer_rd_addr),
    .buffer_rd_data(buffer_rd_data),
    .fft_a_valid(fft_a_in_valid),
    .fft_a_first(fft_a_in_first),
    .fft_a_re(fft_a_in_re),
    .fft_a_im(fft_a_in_im),
    .fft_b_valid(fft_b_in_valid),
    .fft_b_first(fft_b_in_first),
    .fft_b_re(fft_b_in_re),
    .fft_b_im(fft_b_in_im)
  );

  // TRANSFORM PIPELINES
  logic             fft_a_out_valid;
  logic             fft_a_out_first;
  logic [FFT_W-1:0] fft_a_out_re;
  logic [FFT_W-1:0] fft_a_out_im;
  logic             fft_b_out_valid;
  logic             fft_b_out_first;
  logic [FFT_W-1:0] fft_b_out_re;
  logic [FFT_W-1:0] fft_b_out_im;

  svr_fft32 #(
    .MULT_STAGES(MULT_STAGES)
  ) u_fft_a (
    .clk(clk),
    .rst_n(rst_q),
    .in_valid(fft_a_in_valid),
    .in_first(fft_a_in_first),
    .in_re(fft_a_in_re),
    .in_im(fft_a_in_im),
    .inverse(1'b0),
    .scale(svr_pkg::FWD_SCALE),
    .out_valid(fft_a_out_valid),
    .out_first(fft_a_out_first),
    .out_re(fft_a_out_re),
    .out_im(fft_a_out_im)
  );

  svr_fft32 #(
    .MULT_STAGES(MULT_STAGES)
  ) u_fft_b (
    .clk(clk),
    .rst_n(rst_q),
    .in_valid(fft_b_in_valid),
    .in_first(fft_b_in_first),
    .in_re(fft_b_in_re),
    .in_im(fft_b_in_im),
    .inverse(1'b0),
    .scale(svr_pkg::FWD_SCALE),
    .out_valid(fft_b_out_valid),
    .out_first(fft_b_out_first),
    .out_re(fft_b_out_re),
    .out_im(fft_b_out_im)
  );

  // WORKING STORES
  logic        store_a_wr_en;
  logic [5:0]  store_a_wr_addr;
  logic [63:0] store_a_wr_data;
  logic        store_b_wr_en;
  logic [5:0]  store_b_wr_addr;
  logic [63:0] store_b_wr_data;
  logic        store_rd_en;
  logic [5:0]  store_rd_addr;
  logic [63:0] store_a_rd_data;
  logic [63:0] store_b_rd_data;

  svr_xform_store u_store (
    .clk(clk),
    .rst_n(rst_q),
    .a_start(store_a_start),
    .a_parity(store_a_parity),
    .a_valid(store_a_valid),
    .b_start(store_b_start),
    .b_parity(store_b_parity),
    .b_valid(store_b_valid),
    .fft_a_valid(fft_a_out_valid),
    .fft_a_first(fft_a_out_first),
    .fft_a_re(fft_a_out_re),
    .fft_a_im(fft_a_out_im),
    .fft_b_valid(fft_b_out_valid),
    .fft_b_first(fft_b_out_first),
    .fft_b_re(fft_b_out_re),
    .fft_b_im(fft_b_out_im),
    .store_a_wr_en(store_a_wr_en),
    .store_a_wr_addr(store_a_wr_addr),
    .store_a_wr_data(store_a_wr_data),
    .store_b_wr_en(store_b_wr_en),
    .store_b_wr_addr(store_b_wr_addr),
    .store_b_wr_data(store_b_wr_data)
  );

  svr_rf_64x64 u_store_a (
    .clk(clk),
    .rd_en(store_rd_en),
    .rd_addr(store_rd_addr),
    .rd_data(store_a_rd_data),
    .wr_en(store_a_wr_en),
    .wr_addr(store_a_wr_addr),
    .wr_half(2'b11),
    .wr_data(store_a_wr_data)
  );

  svr_rf_64x64 u_store_b (
    .clk(clk),
    .rd_en(store_rd_en),
    .rd_addr(store_rd_addr),
    .rd_data(store_b_rd_data),
    .wr_en(store_b_wr_en),
    .wr_addr(store_b_wr_addr),
    .wr_half(2'b11),
    .wr_data(store_b_wr_data)
  );

  // SPLIT
  logic                  spec_wr_en;
  logic                  spec_wr_array;
  logic [6:0]            spec_wr_addr;
  logic [SPEC_BUS_W-1:0] spec_wr_data;

  svr_xform_split #(
    .MULT_STAGES(MULT_STAGES),
    .SPLIT_LATENCY(SPLIT_LATENCY)
  ) u_split (
    .clk(clk),
    .rst_n(rst_q),
    .start(split_start),
    .block(split_block),
    .valid(split_valid),
    .store_rd_en(store_rd_en),
    .store_rd_addr(store_rd_addr),
    .store_a_rd_data(store_a_rd_data),
    .store_b_rd_data(store_b_rd_data),
    .spec_wr_en(spec_wr_en),
    .spec_wr_array(spec_wr_array),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data)
  );

  // SPECTRUM STORE AND BROADCAST
  svr_xform_bcast u_bcast (
    .clk(clk),
    .rst_n(rst_q),
    .spec_wr_en(spec_wr_en),
    .spec_wr_array(spec_wr_array),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data),
    .cur_start(cur_start),
    .cur_block(cur_block),
    .del_start(del_start),
    .del_block(del_block),
    .spec_data(spec_data)
  );

  // SCHEDULE CHECKS
  // The checks start after the first reset, because the sequencers hold random values before it.
  // A 16-bit key that only reset writes keeps a random start from arming them.
  localparam logic [15:0] CHECK_KEY = 16'hc3a5;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      check_key <= CHECK_KEY;
    end
  end

  // A word read in the cycle of its write would return the old contents, so no schedule may
  // read a word at the wrapper port in the cycle that writes it. The internal copy of
  // frame_block must match the port flop in every cycle.
  always_ff @(posedge clk) begin
    if (rst_q && check_key == CHECK_KEY) begin
      assert (block_start == frame_block)
        else $error("svr_transform: block_start differs from frame_block");
      assert (!(buffer_rd_en && buffer_wr_en && buffer_rd_addr == buffer_wr_addr))
        else $error("svr_transform: block buffer word %0d read and written in one cycle",
                    buffer_rd_addr);
      assert (!(store_rd_en && store_a_wr_en && store_rd_addr == store_a_wr_addr))
        else $error("svr_transform: store A word %0d read and written in one cycle",
                    store_rd_addr);
      assert (!(store_rd_en && store_b_wr_en && store_rd_addr == store_b_wr_addr))
        else $error("svr_transform: store B word %0d read and written in one cycle",
                    store_rd_addr);
    end
  end

endmodule
