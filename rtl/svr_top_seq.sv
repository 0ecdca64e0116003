// Frame counter, block sequencer and the control registers in front of every partition.
module svr_top_seq
  import svr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // register bank
  input  logic               ctrl_run,
  input  logic [LEVEL_W-1:0] slicer_level,
  input  logic [MU_W-1:0]    step_mu,
  input  logic               mon_enable,
  input  logic [3:0]         mon_log2,
  output logic               stopped,
  output logic               running,

  // partitions
  input  logic               frame_block,
  output logic               part_rst_n,
  output logic               part_frame_start,
  output logic               part_frame_run,
  output logic               part_frame_valid,
  output logic [LEVEL_W-1:0] part_cfg_level,
  output logic [MU_W-1:0]    part_cfg_mu,

  // monitors
  output logic               mon_tick,
  output logic               mon_tick_enable,
  output logic [3:0]         mon_tick_log2
);

  localparam int COUNT_W = 7;
  localparam logic [COUNT_W-1:0] COUNT_LAST = COUNT_W'(FRAME_CYCLES - 1);
  localparam logic [COUNT_W-1:0] COUNT_DECIDE = COUNT_W'(FRAME_CYCLES - 2);

  // The counter leaves reset eight cycles before frame 0, so that the partitions
  // have left their own reset well before the first frame_start reaches them.
  localparam logic [COUNT_W-1:0] COUNT_RESET = COUNT_W'(FRAME_CYCLES - 8);

  // The error taps leave the merge one stage before the out pins, so sample 0 of
  // a block's errors is at the monitors OUT_LATENCY - 1 cycles after the start of
  // its F4. The tick register is loaded one cycle before that.
  localparam int MON_DELAY = OUT_LATENCY - 2;
  localparam logic [COUNT_W-1:0] MON_DECIDE = COUNT_W'(MON_DELAY % FRAME_CYCLES);
  localparam bit MON_LATE = MON_DELAY >= FRAME_CYCLES;

  // FRAME COUNTER
  // frame_cycle equals the frame cycle seen at every partition port.
  logic [COUNT_W-1:0] frame_cycle;
  logic               frame_decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= COUNT_RESET;
    end else if (frame_cycle == COUNT_LAST) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  assign frame_decide = frame_cycle == COUNT_DECIDE;

  // BLOCK RETURN
  logic block_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_return <= 1'b0;
    end else begin
      block_return <= frame_block;
    end
  end

  // FRAME STATE
  // history[j] marks a block whose F0 was j + 2 frames before the coming frame.
  // STOPPED waits until no block is in F1 to F7, so the last F6 writes have a
  // whole frame of margin over the engines' pipeline offsets.
  logic               start_pulse;
  logic               frame_run;
  logic               frame_valid;
  logic [LEVEL_W-1:0] frame_level;
  logic [MU_W-1:0]    frame_mu;
  logic               frame_mon_enable;
  logic [3:0]         frame_mon_log2;
  logic [5:0]         history;
  logic               block_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      frame_run <= 1'b0;
      frame_valid <= 1'b0;
      frame_level <= '0;
      frame_mu <= '0;
      frame_mon_enable <= 1'b0;
      frame_mon_log2 <= '0;
      history <= '0;
      block_seen <= 1'b0;
      stopped <= 1'b1;
    end else begin
      start_pulse <= frame_decide;
      if (frame_decide) begin
        frame_run <= ctrl_run;
        frame_valid <= history[0];
        frame_level <= slicer_level;
        frame_mu <= step_mu;
        frame_mon_enable <= mon_enable;
        frame_mon_log2 <= mon_log2;
        history <= {history[4:0], block_seen};
        block_seen <= 1'b0;
        stopped <= !ctrl_run && history == '0 && !block_seen;
      end else if (block_return) begin
        block_seen <= 1'b1;
      end
    end
  end

  assign running = frame_run;

  // PARTITION CONTROL
  // One more register stage, placed on the spine, drives all five partitions,
  // so they see frame_start in the same cycle.
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_frame_start <= 1'b0;
      part_frame_run <= 1'b0;
      part_frame_valid <= 1'b0;
      part_cfg_level <= '0;
      part_cfg_mu <= '0;
    end else begin
      part_frame_start <= start_pulse;
      part_frame_run <= frame_run;
      part_frame_valid <= frame_valid;
      part_cfg_level <= frame_level;
      part_cfg_mu <= frame_mu;
    end
  end

  // MONITOR TICK
  logic       current_mon_enable;
  logic [3:0] current_mon_log2;
  logic       previous_mon_enable;
  logic [3:0] previous_mon_log2;
  logic       tick_decide;

  assign tick_decide = frame_cycle == MON_DECIDE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_mon_enable <= 1'b0;
      current_mon_log2 <= '0;
      previous_mon_enable <= 1'b0;
      previous_mon_log2 <= '0;
      mon_tick <= 1'b0;
      mon_tick_enable <= 1'b0;
      mon_tick_log2 <= '0;
    end else begin
      if (start_pulse) begin
        current_mon_enable <= frame_mon_enable;
        current_mon_log2 <= frame_mon_log2;
        previous_mon_enable <= current_mon_enable;
        previous_mon_log2 <= current_mon_log2;
      end
      mon_tick <= tick_decide;
      if (tick_decide) begin
        mon_tick_enable <= MON_LATE ? previous_mon_enable : current_mon_enable;
        mon_tick_log2 <= MON_LATE ? previous_mon_log2 : current_mon_log2;
      end
    end
  end

endmodule
