// Unit bench of the transform partition: replays a stimulus file and dumps the ports every cycle.
module tb_svr_transform;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_start;
  logic [23:0] in_data;
  logic        frame_start;
  logic        frame_run;
  logic        frame_block;
  logic [59:0] spec_data;
  logic        stat_drop_early;
  logic        stat_drop_full;
  logic        stat_drop_stopped;
  logic [3:0]  scan_out;

  svr_transform dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .frame_start(frame_start),
    .frame_run(frame_run),
    .frame_block(frame_block),
    .spec_data(spec_data),
    .stat_drop_early(stat_drop_early),
    .stat_drop_full(stat_drop_full),
    .stat_drop_stopped(stat_drop_stopped)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS AND DUMP
  // Inputs of cycle t change at the falling edge inside it, and the outputs of cycle t are
  // recorded just before, so every flop output is seen one full cycle after its edge.
  string  folder;
  integer stim;
  integer dump;
  integer cycle;
  integer status;
  logic [31:0] word;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "FAIL: no +folder");
    end
    stim = $fopen({folder, "/stim.hex"}, "r");
    dump = $fopen({folder, "/dump.txt"}, "w");
    if (stim == 0 || dump == 0) begin
      $fatal(1, "FAIL: cannot open the stimulus or the dump");
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    frame_start = 1'b0;
    frame_run = 1'b0;
    cycle = 0;
    @(posedge clk);
    forever begin
      @(negedge clk);
      $fdisplay(dump, "%0d,%x,%x", cycle, {frame_block, stat_drop_stopped, stat_drop_full,
                                           stat_drop_early}, spec_data);
      status = $fscanf(stim, "%h\n", word);
      if (status != 1) begin
        $fclose(dump);
        $display("DONE %0d cycles", cycle);
        $finish;
      end
      rst_n = word[28];
      frame_start = word[27];
      frame_run = word[26];
      in_valid = word[25];
      in_start = word[24];
      in_data = word[23:0];
      cycle = cycle + 1;
    end
  end

endmodule
