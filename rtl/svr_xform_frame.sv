// Input block framing, block buffer writes and the choice of the block that enters F0.
module svr_xform_frame
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sample_valid,
  input  logic                  sample_start,
  input  logic [3*SAMPLE_W-1:0] sample_data,
  input  logic                  run,             // frame_run one cycle late
  input  logic                  frame_run,       // port, read in local cycle 0
  input  logic                  first_cycle,
  input  logic                  release_cycle,   // local cycle 2
  input  logic                  last_cycle,
  output logic                  buffer_wr_en,
  output logic [6:0]            buffer_wr_addr,
  output logic [63:0]           buffer_wr_data,
  output logic                  frame_block,     // port copy, no other load
  output logic                  block_start,     // the same pulse for the partition
  output logic [1:0]            read_slot,
  output logic                  drop_early,
  output logic                  drop_full,
  output logic                  drop_stopped
);

  // SLOT STATE
  // Blocks take the four slots in ring order. The filling block always uses fill_slot. A complete
  // block is ready until it enters F0, and oldest_slot is the oldest block that has not. A block
  // stays busy for every in_start that reaches the ports up to local cycle 1 after its F0 frame,
  // which is the end of that frame at the slice pins, two stages earlier.
  logic                  run_last;
  logic                  restart;
  logic                  filling;
  logic [5:0]            sample_index;
  logic [3*SAMPLE_W-1:0] even_sample;
  logic [1:0]            fill_slot;
  logic [1:0]            oldest_slot;
  logic [3:0]            busy;
  logic [3:0]            ready;
  logic                  armed;
  logic                  armed_q;
  logic [1:0]            candidate_slot;
  logic                  reading;
  logic                  releasing;
  logic [1:0]            release_slot;
  logic                  new_block;
  logic                  new_sample;

  // The frame_block flop drives only its port, so that it can sit beside the frame_run and
  // frame_block pins. The partition takes the same pulse from armed_q and the registered
  // frame_run, which both hold their cycle 0 values in cycle 1.
  assign block_start = armed_q & run;
  assign restart = run & ~run_last;
  assign new_block = sample_valid & sample_start;
  assign new_sample = sample_valid & ~sample_start & filling & ~restart;

  // BUFFER WRITE
  // A word holds samples 2n and 2n+1, so it is written with the odd sample.
  assign buffer_wr_en = new_sample & sample_index[0];
  assign buffer_wr_addr = {fill_slot, sample_index[5:1]};
  assign buffer_wr_data = {16'h0000, sample_data, even_sample};

  always_ff @(posedge clk) begin
    if (sample_valid && (sample_start || !sample_index[0])) begin
      even_sample <= sample_data;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      filling <= 1'b0;
      sample_index <= '0;
      fill_slot <= '0;
      oldest_slot <= '0;
      busy <= '0;
      ready <= '0;
      armed <= 1'b0;
      armed_q <= 1'b0;
      candidate_slot <= '0;
      reading <= 1'b0;
      read_slot <= '0;
      releasing <= 1'b0;
      release_slot <= '0;
      frame_block <= 1'b0;
      drop_early <= 1'b0;
      drop_full <= 1'b0;
      drop_stopped <= 1'b0;
    end else begin
      run_last <= run;
      drop_early <= 1'b0;
      drop_full <= 1'b0;
      drop_stopped <= 1'b0;

      // entry at the frame boundary
      // frame_run of the new frame is known only in local cycle 0, and frame_block must be out in
      // cycle 1, so the port meets a single AND in front of the flop. The oldest block is armed
      // in the last cycle only if the ending frame ran too, because a block waiting through a stop
      // is flushed at the restart.
      armed <= last_cycle & run & ready[oldest_slot];
      armed_q <= armed;
      if (last_cycle) begin
        candidate_slot <= oldest_slot;
      end
      frame_block <= armed & frame_run;
      if (first_cycle) begin
        releasing <= reading;
        release_slot <= read_slot;
        reading <= 1'b0;
        read_slot <= candidate_slot;
      end
      if (release_cycle && releasing) begin
        busy[release_slot] <= 1'b0;
      end
      if (block_start) begin
        reading <= 1'b1;
        ready[read_slot] <= 1'b0;
        oldest_slot <= read_slot + 1'b1;
      end

      // restart flush
      if (restart) begin
        filling <= 1'b0;
        fill_slot <= '0;
        oldest_slot <= '0;
        busy <= '0;
        ready <= '0;
      end

      // block start
      if (new_block) begin
        if (filling && !restart) begin
          drop_early <= 1'b1;
        end
        if (!run) begin
          drop_stopped <= 1'b1;
          filling <= 1'b0;
        end else if (busy[fill_slot] && !restart) begin
          drop_full <= 1'b1;
          filling <= 1'b0;
        end else begin
          filling <= 1'b1;
          sample_index <= 6'd1;
        end
      end

      // samples of the filling block
      if (new_sample) begin
        sample_index <= sample_index + 1'b1;
        if (sample_index == 6'd63) begin
          filling <= 1'b0;
          busy[fill_slot] <= 1'b1;
          ready[fill_slot] <= 1'b1;
          fill_slot <= fill_slot + 1'b1;
        end
      end
    end
  end

endmodule
