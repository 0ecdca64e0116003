`timescale 1ps/1ps
// Unit testbench of the error-power monitors against a window model.
module svr_top_monitor_tb;
  import svr_pkg::*;

  localparam int FRAME = 64;
  localparam int TICK_CYCLE = 21;
  localparam int FRAMES = 1400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = ~clk;

  logic             tick = 1'b0;
  logic             tick_enable = 1'b0;
  logic [3:0]       tick_log2 = '0;
  logic [3:0]       err_valid = '0;
  logic [ERR_W-1:0] err_data [4];
  logic [31:0]      result [4];
  logic [15:0]      window_count;

  svr_top_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tick(tick),
    .tick_enable(tick_enable),
    .tick_log2(tick_log2),
    .err_valid(err_valid),
    .err_data(err_data),
    .result(result),
    .window_count(window_count)
  );

  // WINDOW MODEL
  longint      model_sum [4];
  logic [31:0] model_result [4];
  logic [15:0] model_count = '0;
  logic        window_open = 1'b0;
  int          window_first = 0;
  int          window_length = 0;
  int          failures = 0;
  int          checks = 0;
  int          published = 0;
  int          saturated = 0;

  task automatic model_frame(input int f, input logic enable, input logic [3:0] log2);
    if (window_open && f - window_first == window_length) begin
      for (int t = 0; t < 4; t++) begin
        model_result[t] = model_sum[t] > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(model_sum[t]);
        if (model_sum[t] > 64'hFFFF_FFFF) begin
          saturated++;
        end
      end
      model_count = model_count + 16'd1;
      published++;
      window_open = 1'b0;
    end
    if (!enable) begin
      window_open = 1'b0;
    end else if (!window_open) begin
      window_open = 1'b1;
      window_first = f;
      window_length = 1 << log2;
      for (int t = 0; t < 4; t++) begin
        model_sum[t] = 0;
      end
    end
  endtask

  task automatic compare(input string where);
    checks++;
    if (window_count !== model_count) begin
      $display("BENCH FAIL: %s: MON_COUNT %0d, expected %0d", where, window_count, model_count);
      failures++;
    end
    for (int t = 0; t < 4; t++) begin
      if (result[t] !== model_result[t]) begin
        $display("BENCH FAIL: %s: result %0d is %08h, expected %08h", where, t, result[t], model_result[t]);
        failures++;
      end
    end
  endtask

  // One frame: the tick and 32 error samples from TICK_CYCLE on. Mode 0 gives
  // random errors with gaps, mode 1 full-scale errors, mode 2 an idle frame.
  task automatic run_frame(input int f, input logic enable, input logic [3:0] log2, input int mode);
    model_frame(f, enable, log2);
    for (int c = 0; c < FRAME; c++) begin
      @(posedge clk);
      #1;
      tick = c == TICK_CYCLE;
      tick_enable = c == TICK_CYCLE ? enable : 1'($urandom);
      tick_log2 = c == TICK_CYCLE ? log2 : 4'($urandom);
      for (int t = 0; t < 4; t++) begin
        err_data[t] = ERR_W'($urandom);
        err_valid[t] = 1'b0;
        if (c >= TICK_CYCLE && c < TICK_CYCLE + 32 && mode != 2) begin
          err_valid[t] = mode == 1 || ($urandom % 8 != 0);
          if (mode == 1) begin
            err_data[t] = 10'h200;
          end
          if (err_valid[t] && window_open) begin
            model_sum[t] += longint'($signed(err_data[t])) * longint'($signed(err_data[t]));
          end
        end
      end
      if (c == TICK_CYCLE + 4) begin
        compare($sformatf("frame %0d", f));
      end
    end
  endtask

  initial begin
    for (int t = 0; t < 4; t++) begin
      err_data[t] = '0;
      model_result[t] = '0;
      model_sum[t] = 0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // random enables and window lengths
    for (int f = 0; f < FRAMES; f++) begin
      logic enable;
      logic [3:0] log2;
      enable = (f / 40) % 4 != 3 && !(f % 97 == 50);
      log2 = 4'(($urandom % 4) + ((f / 200) % 2) * 2);
      run_frame(f, enable, log2, (f % 11 == 5) ? 2 : 0);
    end

    // saturation: full-scale errors over 2^9 frames
    for (int f = FRAMES; f < FRAMES + 1100; f++) begin
      run_frame(f, 1'b1, 4'd9, 1);
    end
    run_frame(FRAMES + 1100, 1'b0, 4'd0, 1);
    run_frame(FRAMES + 1101, 1'b0, 4'd0, 1);
    checks++;
    if (saturated == 0 || result[0] !== 32'hFFFF_FFFF) begin
      $display("BENCH FAIL: no saturated window seen");
      failures++;
    end

    // reset with the gate closed must clear the results
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    checks++;
    if (window_count !== 16'd0 || result[0] !== 32'd0 || result[3] !== 32'd0) begin
      $display("BENCH FAIL: reset with the gate closed left results %08h, count %0d", result[0], window_count);
      failures++;
    end

    $display("%0d checks, %0d windows, %0d saturated results, %0d failures", checks, published, saturated, failures);
    if (failures == 0 && published > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
