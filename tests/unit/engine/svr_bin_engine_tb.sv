// Unit bench of the bin engine: plays a cycle-by-cycle stimulus and checks every output cycle.
module svr_bin_engine_tb;
  import svr_pkg::*;

  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                  rst_n;
  logic                  frame_start;
  logic                  frame_valid;
  logic [LEVEL_W-1:0]    cfg_level;
  logic [MU_W-1:0]       cfg_mu;
  logic [SPEC_BUS_W-1:0] spec_data;
  logic                  soft_valid;
  logic                  soft_start;
  logic [SAMPLE_W-1:0]   soft_data;
  logic                  err_valid;
  logic [ERR_W-1:0]      err_data;
  logic                  wacc_req;
  logic                  wacc_write;
  logic [1:0]            wacc_input;
  logic [4:0]            wacc_bin;
  logic                  wacc_part;
  logic [WEIGHT_W-1:0]   wacc_wdata;
  logic                  wacc_ack;
  logic [WEIGHT_W-1:0]   wacc_rdata;
  logic [3:0]            scan_out;

  svr_bin_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .frame_start(frame_start),
    .frame_valid(frame_valid),
    .cfg_level(cfg_level),
    .cfg_mu(cfg_mu),
    .spec_data(spec_data),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .soft_data(soft_data),
    .err_valid(err_valid),
    .err_data(err_data),
    .wacc_req(wacc_req),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack),
    .wacc_rdata(wacc_rdata)
  );

  logic [111:0] stim [MAX_CYCLES];
  logic [47:0]  expect_line [MAX_CYCLES];
  int           cycles;
  int           errors;
  int           soft_checked;
  int           reads_checked;
  string        dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/engine/unit";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "BENCH FAIL: +cycles missing");
    end
    $readmemh({dir, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({dir, "/expect.hex"}, expect_line, 0, cycles - 1);
    errors = 0;
    soft_checked = 0;
    reads_checked = 0;
    for (int c = 0; c < cycles; c++) begin
      {rst_n, frame_start, frame_valid, cfg_level, cfg_mu, spec_data,
       wacc_req, wacc_write, wacc_input, wacc_bin, wacc_part, wacc_wdata} = stim[c][106:0];
      if (rst_n && c > 4) begin
        check(c);
      end
      @(posedge clk);
      #1;
    end
    if (scan_out != 4'b0000) begin
      errors++;
    end
    $display("soft samples checked %0d, weight reads checked %0d, errors %0d",
             soft_checked, reads_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "engine mismatch");
    end
    $finish;
  end

  task automatic check(input int c);
    logic                  soft_expected;
    logic                  first_expected;
    logic [SAMPLE_W-1:0]   sample_expected;
    logic [ERR_W-1:0]      error_expected;
    logic                  ack_expected;
    logic                  data_expected;
    logic [WEIGHT_W-1:0]   rdata_expected;
    soft_expected = expect_line[c][44];
    first_expected = expect_line[c][43];
    sample_expected = expect_line[c][41:34];
    error_expected = expect_line[c][33:24];
    ack_expected = expect_line[c][23];
    data_expected = expect_line[c][22];
    rdata_expected = expect_line[c][21:0];
    if (soft_valid !== soft_expected || err_valid !== soft_expected
        || soft_start !== (soft_expected && first_expected)) begin
      errors++;
      $display("cycle %0d: valid %b start %b err_valid %b, expected %b %b", c, soft_valid, soft_start,
               err_valid, soft_expected, first_expected);
    end else if (soft_expected) begin
      soft_checked++;
      if (soft_data !== sample_expected || err_data !== error_expected) begin
        errors++;
        $display("cycle %0d: soft %0d err %0d, expected %0d %0d", c, $signed(soft_data),
                 $signed(err_data), $signed(sample_expected), $signed(error_expected));
      end
    end
    if (wacc_ack !== ack_expected) begin
      errors++;
      $display("cycle %0d: wacc_ack %b, expected %b", c, wacc_ack, ack_expected);
    end else if (ack_expected && data_expected) begin
      reads_checked++;
      if (wacc_rdata !== rdata_expected) begin
        errors++;
        $display("cycle %0d: wacc_rdata %h, expected %h", c, wacc_rdata, rdata_expected);
      end
    end
  endtask

endmodule
