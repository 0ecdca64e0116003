`timescale 1ps/1ps
// Unit testbench of the APB crossing, the register rules and the reset rules.
module svr_top_apb_tb;
  import svr_pkg::*;

  localparam int WACC_LATENCY = 6;
  localparam int RST_CYCLES = 48;                // rst_n minimum, clk cycles
  localparam int PRST_CYCLES = 2;                // presetn minimum, pclk cycles
  localparam logic [31:0] ID_VALUE = 32'h5356_5231;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #470 clk = ~clk;
  always #5000 pclk = ~pclk;

  logic rst_sync_n;
  logic prst_sync_n;

  svr_reset_sync u_rst_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_sync_n)
  );

  svr_reset_sync u_prst_sync (
    .clk(pclk),
    .rst_async_n(presetn),
    .test_mode(1'b0),
    .rst_sync_n(prst_sync_n)
  );

  // DEVICE
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        req;
  logic        ack;
  logic [11:0] hold_addr;
  logic [21:0] hold_wdata;
  logic        hold_write;
  logic [3:0]  hold_strb;
  logic [31:0] hold_rdata;
  logic        hold_error;

  svr_top_apb u_apb (
    .pclk(pclk),
    .prst_n(prst_sync_n),
    .paddr(paddr),
    .psel(psel),
    .pwrite(pwrite),
    .pwdata(pwdata[21:0]),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .req(req),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .hold_strb(hold_strb),
    .ack(ack),
    .hold_rdata(hold_rdata),
    .hold_error(hold_error),
    .clk_ready(rst_sync_n)
  );

  logic                ctrl_run;
  logic [LEVEL_W-1:0]  slicer_level;
  logic [MU_W-1:0]     step_mu;
  logic                mon_enable;
  logic [3:0]          mon_log2;
  logic [2:0]          drop_clear;
  logic                stopped = 1'b1;
  logic [15:0]         drop_count [3];
  logic [31:0]         mon_result [4];
  logic [15:0]         mon_count = 16'h1234;
  logic [3:0]          wacc_req;
  logic                wacc_write;
  logic [1:0]          wacc_input;
  logic [4:0]          wacc_bin;
  logic                wacc_part;
  logic [WEIGHT_W-1:0] wacc_wdata;
  logic [3:0]          wacc_ack;
  logic [WEIGHT_W-1:0] wacc_rdata [4];

  initial begin
    drop_count[0] = 16'h0011;
    drop_count[1] = 16'h0022;
    drop_count[2] = 16'h0033;
    for (int t = 0; t < 4; t++) begin
      mon_result[t] = 32'hA000_0000 + t;
    end
  end

  svr_top_regs u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .req(req),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .hold_write(hold_write),
    .hold_strb(hold_strb),
    .ack(ack),
    .hold_rdata(hold_rdata),
    .hold_error(hold_error),
    .ctrl_run(ctrl_run),
    .slicer_level(slicer_level),
    .step_mu(step_mu),
    .mon_enable(mon_enable),
    .mon_log2(mon_log2),
    .drop_clear(drop_clear),
    .stopped(stopped),
    .running(ctrl_run),
    .drop_count(drop_count),
    .mon_result(mon_result),
    .mon_count(mon_count),
    .wacc_req(wacc_req),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack),
    .wacc_rdata(wacc_rdata)
  );

  int failures = 0;
  int checks = 0;
  int clk_cycles = 0;
  int rise_cycle = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end
  logic req_seen = 1'b0;                         // request reached the clk side

  always @(posedge clk) begin
    if (u_regs.req_sync) begin
      req_seen <= 1'b1;
    end
  end

  // The clk side may start an access only on a request that it has seen low
  // since its reset ended.
  logic low_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      low_seen = 1'b0;
    end else begin
      if (u_regs.start && !low_seen) begin
        $display("BENCH FAIL: clk side started on a request it had not seen low since reset");
        failures++;
      end
      if (!u_regs.req_sync) begin
        low_seen = 1'b1;
      end
    end
  end

  // ENGINE WEIGHT PORTS
  // Each engine answers after WACC_LATENCY cycles, and its reset drops a pending access.
  logic [WEIGHT_W-1:0] weight [4][3][32][2];
  int                  pending [4];
  logic                pend_write [4];
  logic [1:0]          pend_input [4];
  logic [4:0]          pend_bin [4];
  logic                pend_part [4];
  logic [WEIGHT_W-1:0] pend_wdata [4];
  int                  engine_writes = 0;

  initial begin
    for (int e = 0; e < 4; e++) begin
      pending[e] = 0;
      wacc_ack[e] = 1'b0;
      wacc_rdata[e] = '0;
      for (int i = 0; i < 3; i++) begin
        for (int b = 0; b < 32; b++) begin
          weight[e][i][b][0] = 22'(e * 1000 + i * 100 + b * 2);
          weight[e][i][b][1] = 22'(e * 1000 + i * 100 + b * 2 + 1);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      wacc_ack[e] <= 1'b0;
      if (!rst_sync_n) begin
        pending[e] = 0;
      end else if (wacc_req[e]) begin
        if (pending[e] != 0) begin
          $display("BENCH FAIL: second weight request to engine %0d while one is pending", e);
          failures++;
        end
        pending[e] = WACC_LATENCY;
        pend_write[e] = wacc_write;
        pend_input[e] = wacc_input;
        pend_bin[e] = wacc_bin;
        pend_part[e] = wacc_part;
        pend_wdata[e] = wacc_wdata;
      end else if (pending[e] > 0) begin
        pending[e] = pending[e] - 1;
        if (pending[e] == 0) begin
          if (pend_write[e]) begin
            weight[e][pend_input[e]][pend_bin[e]][pend_part[e]] = pend_wdata[e];
            engine_writes++;
          end else begin
            wacc_rdata[e] <= weight[e][pend_input[e]][pend_bin[e]][pend_part[e]];
          end
          wacc_ack[e] <= 1'b1;
        end
      end
    end
  end

  // APB MASTER
  // Inputs change one ps after a rising pclk edge, and pready is looked at on
  // the falling edge before the rising edge that samples it.

  task automatic apb(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                     output logic aborted);
    int waited;
    aborted = 1'b0;
    rdata = '0;
    err = 1'b0;
    @(posedge pclk);
    #1;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    pstrb = strb;
    psel = 1'b1;
    @(posedge pclk);
    #1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        err = pslverr;
        @(posedge pclk);
        break;
      end
      waited++;
      if (waited > 400) begin
        $display("BENCH FAIL: access to 0x%03h never completed", addr);
        failures++;
        $finish;
      end
    end
    #1;
    psel = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic err_value);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    apb(addr, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (err !== err_value || (!err_value && rdata !== value) || (err_value && rdata !== 32'd0)) begin
      $display("BENCH FAIL: read 0x%03h gave %08h err %0b, expected %08h err %0b", addr, rdata, err, value, err_value);
      failures++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic err_value);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    apb(addr, 1'b1, value, strb, rdata, err, aborted);
    checks++;
    if (err !== err_value) begin
      $display("BENCH FAIL: write 0x%03h err %0b, expected %0b", addr, err, err_value);
      failures++;
    end
  endtask

  function automatic logic [11:0] weight_addr(int e, int i, int b, int p);
    return 12'(12'h400 + 4 * (((e * 3 + i) * 32 + b) * 2 + p));
  endfunction

  // RESET PULSES
  task automatic pulse_rst(input int cycles);
    @(posedge clk);
    #20;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #20;
    rst_n = 1'b1;
  endtask

  task automatic pulse_prst(input int cycles);
    @(posedge pclk);
    #20;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #20;
    presetn = 1'b1;
  endtask

  // TESTS
  task automatic register_rules();
    logic [21:0] value;
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h008, 32'h1, 1'b0);
    expect_write(12'h004, 32'h1, 4'hF, 1'b0);
    expect_read(12'h004, 32'h1, 1'b0);
    expect_write(12'h004, 32'h0, 4'hF, 1'b0);
    expect_write(12'h00C, 32'hFFFF_FF55, 4'hF, 1'b0);
    expect_read(12'h00C, 32'h55, 1'b0);
    expect_write(12'h00C, 32'h11, 4'h7, 1'b1);
    expect_read(12'h00C, 32'h55, 1'b0);
    expect_write(12'h010, 32'hA, 4'hF, 1'b0);
    expect_read(12'h010, 32'hA, 1'b0);
    expect_write(12'h014, 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_read(12'h014, 32'h0F01, 1'b0);
    expect_write(12'h008, 32'h0, 4'hF, 1'b1);
    expect_write(12'h000, 32'h0, 4'hF, 1'b1);
    expect_write(12'h030, 32'h0, 4'hF, 1'b1);
    expect_read(12'h018, 32'h11, 1'b0);
    expect_read(12'h01C, 32'h22, 1'b0);
    expect_read(12'h020, 32'h33, 1'b0);
    expect_read(12'h030, 32'hA000_0000, 1'b0);
    expect_read(12'h03C, 32'hA000_0003, 1'b0);
    expect_read(12'h040, 32'h1234, 1'b0);
    expect_read(12'h024, 32'h0, 1'b1);
    expect_read(12'h3FC, 32'h0, 1'b1);
    expect_read(12'h006, 32'h0, 1'b1);
    expect_write(12'h044, 32'h0, 4'hF, 1'b1);

    // drop counter clears
    fork
      expect_write(12'h01C, 32'h0, 4'hF, 1'b0);
      begin
        @(posedge drop_clear[1]);
        checks++;
      end
    join

    // weights
    stopped = 1'b0;
    expect_write(weight_addr(1, 2, 3, 0), 32'h1, 4'hF, 1'b1);
    expect_read(weight_addr(1, 2, 3, 0), 32'h0, 1'b1);
    stopped = 1'b1;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 3; i++) begin
        value = 22'h20_0000 | 22'(e * 16 + i);
        expect_write(weight_addr(e, i, 31 - i, e & 1), {10'h3FF, value}, 4'hF, 1'b0);
        checks++;
        if (weight[e][i][31 - i][e & 1] !== value) begin
          $display("BENCH FAIL: weight %0d/%0d/%0d/%0d not written", e, i, 31 - i, e & 1);
          failures++;
        end
        expect_read(weight_addr(e, i, 31 - i, e & 1), {10'h3FF, value}, 1'b0);
        expect_read(weight_addr(e, i, 7, 1), 32'(e * 1000 + i * 100 + 15), 1'b0);
      end
    end
    expect_write(weight_addr(0, 0, 0, 0), 32'h5, 4'h3, 1'b1);
    expect_read(weight_addr(3, 2, 31, 1) + 12'd1, 32'h0, 1'b1);
  endtask

  // A weight write meets an rst_n pulse that falls `offset` clk cycles after
  // the write's setup phase (before it, for a negative offset). If the request
  // had not reached the clk side when rst_n fell, the write must end with
  // pslverr and leave the weight alone. Otherwise pslverr may leave the old or
  // the new value, and an answer without pslverr must have written it. A write
  // to SLICER follows at once. Its answer must follow the windows after rst_n
  // rises (pslverr up to 13 clk cycles, served from 48) and agree with SLICER.
  task automatic rst_during_write(input int offset, input int length, input int word);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    logic [21:0] value;
    logic [21:0] old_value;
    logic reached;
    int since_rise;
    int e;
    int i;
    int b;
    e = word % 4;
    i = (word / 4) % 3;
    b = word % 32;
    value = 22'h15_0000 ^ 22'(word * 37);
    old_value = weight[e][i][b][0];
    reached = 1'b0;
    req_seen = 1'b0;
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(posedge clk);
        end
        apb(weight_addr(e, i, b, 0), 1'b1, {10'd0, value}, 4'hF, rdata, err, aborted);
      end
      begin
        if (offset > 0) begin
          repeat (offset) @(posedge clk);
        end
        @(posedge clk);
        #20;
        reached = req_seen;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #20;
        rst_n = 1'b1;
        rise_cycle = clk_cycles;
      end
    join
    checks++;
    if (!err && weight[e][i][b][0] !== value) begin
      $display("BENCH FAIL: offset %0d: write completed without pslverr but did not land", offset);
      failures++;
    end
    if (length >= RST_CYCLES && !reached && (!err || weight[e][i][b][0] !== old_value)) begin
      $display("BENCH FAIL: offset %0d length %0d: write that waited through the reset answered err %0b, weight %06h",
               offset, length, err, weight[e][i][b][0]);
      failures++;
    end
    since_rise = clk_cycles - rise_cycle;
    apb(12'h00C, 1'b1, 32'h2A, 4'hF, rdata, err, aborted);
    checks++;
    if ((since_rise <= 13 && !err) || (since_rise >= 48 && err)) begin
      $display("BENCH FAIL: offset %0d: write %0d clk cycles after rst_n rose answered err %0b", offset, since_rise, err);
      failures++;
    end
    expect_read(12'h00C, err ? 32'h0 : 32'h2A, 1'b0);
    expect_write(12'h00C, 32'h0, 4'hF, 1'b0);
  endtask

  // An access that begins up to 13 clk cycles after rst_n rises ends with
  // pslverr, and one that begins 48 or more cycles after it is served.
  task automatic access_after_rst(input int delay);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    pulse_rst(RST_CYCLES);
    repeat (delay) @(posedge clk);
    #1;
    apb(12'h000, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (delay <= 13 && (!err || rdata !== 32'd0)) begin
      $display("BENCH FAIL: access %0d clk cycles after rst_n rose gave %08h err %0b, expected pslverr", delay, rdata, err);
      failures++;
    end
    if (delay >= 48 && (err || rdata !== ID_VALUE)) begin
      $display("BENCH FAIL: access %0d clk cycles after rst_n rose gave %08h err %0b", delay, rdata, err);
      failures++;
    end
    repeat (8) @(posedge pclk);
  endtask

  // A read of ID meets rst_n, then a read right after rst_n rises. A read
  // without pslverr must return the right data.
  task automatic rst_during_read(input int offset);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    fork
      apb(12'h000, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
      begin
        repeat (offset) @(posedge clk);
        pulse_rst(RST_CYCLES);
      end
    join
    checks++;
    if (!err && rdata !== ID_VALUE) begin
      $display("BENCH FAIL: offset %0d: read returned %08h without pslverr", offset, rdata);
      failures++;
    end
    wait (rst_n);
    @(posedge pclk);
    apb(12'h000, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (!err && rdata !== ID_VALUE) begin
      $display("BENCH FAIL: first read after rst_n returned %08h without pslverr", rdata);
      failures++;
    end
    repeat (6) @(posedge pclk);
  endtask

  // A weight read meets a minimum-length presetn pulse. An access whose setup
  // phase begins at one of the first three pclk edges after presetn rises must
  // end with pslverr, and one that begins at the fourth must be served and
  // return its own word, not the cut read's.
  task automatic prst_during_read(input int offset, input int start_edge);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    fork
      apb(weight_addr(2, 1, 9, 0), 1'b0, 32'd0, 4'h0, rdata, err, aborted);
      begin
        repeat (offset) @(posedge clk);
        pulse_prst(PRST_CYCLES);
      end
    join
    #1;
    psel = 1'b0;
    wait (presetn);
    repeat (start_edge - 1) @(posedge pclk);
    apb(weight_addr(3, 0, 4, 1), 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (start_edge <= 3 && (!err || rdata !== 32'd0)) begin
      $display("BENCH FAIL: offset %0d: access at pclk edge %0d after presetn gave %08h err %0b, expected pslverr",
               offset, start_edge, rdata, err);
      failures++;
    end
    if (start_edge > 3 && (err || rdata !== {{10{weight[3][0][4][1][21]}}, weight[3][0][4][1]})) begin
      $display("BENCH FAIL: offset %0d: access at pclk edge %0d after presetn gave %08h err %0b",
               offset, start_edge, rdata, err);
      failures++;
    end
  endtask

  // Both resets together, then an access in the first pclk cycle after them.
  task automatic both_resets(input int offset);
    logic [31:0] rdata;
    logic err;
    logic aborted;
    fork
      apb(12'h004, 1'b1, 32'h1, 4'hF, rdata, err, aborted);
      begin
        repeat (offset) @(posedge clk);
        fork
          pulse_rst(RST_CYCLES);
          pulse_prst(PRST_CYCLES);
        join
      end
    join
    #1;
    psel = 1'b0;
    wait (presetn && rst_n);
    apb(12'h000, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (!err && rdata !== ID_VALUE) begin
      $display("BENCH FAIL: read after both resets returned %08h without pslverr", rdata);
      failures++;
    end
    repeat (8) @(posedge pclk);
    expect_read(12'h004, 32'h0, 1'b0);
  endtask

  // An access in the first cycle after both resets.
  task automatic first_read();
    logic [31:0] rdata;
    logic err;
    logic aborted;
    apb(12'h000, 1'b0, 32'd0, 4'h0, rdata, err, aborted);
    checks++;
    if (!err && rdata !== ID_VALUE) begin
      $display("BENCH FAIL: first read returned %08h", rdata);
      failures++;
    end
  endtask

  initial begin
    repeat (3) @(posedge pclk);
    #20;
    rst_n = 1'b1;
    presetn = 1'b1;

    first_read();
    repeat (8) @(posedge pclk);

    register_rules();
    for (int offset = -30; offset < 110; offset++) begin
      rst_during_write(offset, RST_CYCLES, offset + 30);
    end

    // Pulses under the slice minimum but over two pclk periods still end every
    // access. The pclk side can then raise a request after the clk domain has
    // left reset and before its flag has fallen, so the outcome is not checked.
    for (int offset = 0; offset < 40; offset++) begin
      rst_during_write(offset, 25, offset);
    end
    for (int delay = 0; delay < 70; delay++) begin
      access_after_rst(delay);
    end
    for (int offset = 0; offset < 110; offset += 3) begin
      rst_during_read(offset);
    end
    for (int offset = 0; offset < 110; offset++) begin
      prst_during_read(offset, 1 + offset % 6);
    end
    for (int offset = 0; offset < 110; offset += 5) begin
      both_resets(offset);
    end

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
