// Bin engine bench whose blocks saturate the stage 2 products of the inverse transform of release 3.0.
module engine_saturation_tb;
  import svr_pkg::*;

  // CASE FILE
  // Word addresses in tests/cases_v3/NAME.hex, as tests/coverage_v3/make_engine_saturation_v3.py writes them.
  localparam int FRAMES = 10;
  localparam int WEIGHT_BASE = 0;
  localparam int FRAME_BASE = 96;
  localparam int SPECTRUM_BASE = 128;
  localparam int SOFT_BASE = SPECTRUM_BASE + (FRAMES + 4) * 32;
  localparam int READBACK_BASE = SOFT_BASE + FRAMES * 32;
  localparam int WORDS = READBACK_BASE + 96;

  // SCHEDULE
  // Weights are loaded before the first frame and read back after the last update.
  localparam int ACCESSES = 2 * INPUTS * BINS;
  localparam int ACCESS_CYCLES = WACC_LATENCY + 1;
  localparam int LOAD_START = 5;
  localparam int FIRST_FRAME = LOAD_START + ACCESSES * ACCESS_CYCLES + 3;
  localparam int READ_START = FIRST_FRAME + (FRAMES + 1) * FRAME_CYCLES;
  localparam int LAST_CYCLE = READ_START + ACCESSES * ACCESS_CYCLES + 2;

  logic [63:0] case_data [WORDS];
  string       case_name;
  real         period_ns;
  logic        clk = 1'b0;

  initial begin
    case_name = "engine_saturation";
    period_ns = 0.941;
    void'($value$plusargs("test=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh({"tests/cases_v3/", case_name, ".hex"}, case_data);
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #((LAST_CYCLE + 100) * period_ns);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "engine_saturation_tb: no verdict by cycle %0d", LAST_CYCLE + 100);
      end
    join
  end

  // DESIGN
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

  // STIMULUS
  // Inputs for cycle c change at the edge that starts it.
  function automatic logic [SPEC_BUS_W-1:0] bus_word(input int block, input int slot);
    if (block < -4 || block >= FRAMES) begin
      return '0;
    end
    return case_data[SPECTRUM_BASE + 32 * (block + 4) + int'(slot_bin(5'(slot)))][SPEC_BUS_W-1:0];
  endfunction

  function automatic logic [WEIGHT_W-1:0] weight_part(input int base, input int access);
    logic [2*WEIGHT_W-1:0] word;
    word = case_data[base + access / 2][2*WEIGHT_W-1:0];
    return (access % 2 == 1) ? word[2*WEIGHT_W-1:WEIGHT_W] : word[WEIGHT_W-1:0];
  endfunction

  task automatic drive(input int c);
    int frame;
    int offset;
    rst_n <= c >= 4;
    frame_start <= 1'b0;
    frame_valid <= 1'b0;
    cfg_level <= '0;
    cfg_mu <= '0;
    spec_data <= '0;
    wacc_req <= 1'b0;
    wacc_write <= 1'b0;
    wacc_input <= '0;
    wacc_bin <= '0;
    wacc_part <= 1'b0;
    wacc_wdata <= '0;

    for (int window = 0; window < 2; window++) begin
      int start;
      int access;
      start = (window == 0) ? LOAD_START : READ_START;
      access = (c - start) / ACCESS_CYCLES;
      if (c >= start && (c - start) % ACCESS_CYCLES == 0 && access < ACCESSES) begin
        wacc_req <= 1'b1;
        wacc_write <= window == 0;
        wacc_input <= 2'(access / (2 * BINS));
        wacc_bin <= 5'((access / 2) % BINS);
        wacc_part <= 1'(access % 2);
        wacc_wdata <= (window == 0) ? weight_part(WEIGHT_BASE, access) : '0;
      end
    end

    if (c >= FIRST_FRAME && c < FIRST_FRAME + FRAMES * FRAME_CYCLES) begin
      frame = (c - FIRST_FRAME) / FRAME_CYCLES;
      frame_start <= (c - FIRST_FRAME) % FRAME_CYCLES == 0;
      frame_valid <= case_data[FRAME_BASE + frame][11];
      cfg_level <= case_data[FRAME_BASE + frame][10:4];
      cfg_mu <= case_data[FRAME_BASE + frame][3:0];
    end

    // The current spectra of the last slots fall in the next frame.
    for (frame = 0; frame < FRAMES; frame++) begin
      offset = c - FIRST_FRAME - frame * FRAME_CYCLES - SPEC_DEL_CYCLE;
      if (offset >= 0 && offset % SLOT_CYCLES == 0 && offset / SLOT_CYCLES < BINS) begin
        spec_data <= bus_word(frame - 4, offset / SLOT_CYCLES);
      end
      offset = c - FIRST_FRAME - frame * FRAME_CYCLES - SPEC_CUR_CYCLE;
      if (offset >= 0 && offset % SLOT_CYCLES == 0 && offset / SLOT_CYCLES < BINS) begin
        spec_data <= bus_word(frame, offset / SLOT_CYCLES);
      end
    end
  endtask

  // CHECKS
  // Outputs of cycle c are read at the edge that ends it.
  int errors = 0;
  int soft_checked = 0;
  int reads_checked = 0;

  task automatic check(input int c);
    int  offset;
    int  block;
    int  sample;
    int  access;
    logic soft_expected;
    logic ack_expected;
    logic read_expected;
    logic [63:0] word;

    offset = c - FIRST_FRAME - SOFT_CYCLE;
    block = (offset >= 0) ? offset / FRAME_CYCLES - 2 : -1;
    sample = (offset >= 0) ? offset % FRAME_CYCLES : FRAME_CYCLES;
    soft_expected = block >= 0 && block < FRAMES && sample < 32;
    if (soft_expected) begin
      soft_expected = case_data[FRAME_BASE + block][11];
    end
    if (soft_valid !== soft_expected || err_valid !== soft_expected
        || soft_start !== (soft_expected && sample == 0)) begin
      errors++;
      $display("cycle %0d: soft_valid %b err_valid %b soft_start %b, expected %b", c, soft_valid, err_valid,
               soft_start, soft_expected);
    end else if (soft_expected) begin
      word = case_data[SOFT_BASE + 32 * block + sample];
      soft_checked++;
      if (soft_data !== word[17:10] || err_data !== word[9:0]) begin
        errors++;
        $display("cycle %0d: block %0d sample %0d soft %0d err %0d, expected %0d %0d", c, block, sample,
                 $signed(soft_data), $signed(err_data), $signed(word[17:10]), $signed(word[9:0]));
      end
    end

    ack_expected = 1'b0;
    read_expected = 1'b0;
    for (int window = 0; window < 2; window++) begin
      int start;
      start = ((window == 0) ? LOAD_START : READ_START) + WACC_LATENCY;
      if (c >= start && (c - start) % ACCESS_CYCLES == 0 && (c - start) / ACCESS_CYCLES < ACCESSES) begin
        ack_expected = 1'b1;
        read_expected = window == 1;
        access = (c - start) / ACCESS_CYCLES;
      end
    end
    if (wacc_ack !== ack_expected) begin
      errors++;
      $display("cycle %0d: wacc_ack %b, expected %b", c, wacc_ack, ack_expected);
    end else if (read_expected) begin
      reads_checked++;
      if (wacc_rdata !== weight_part(READBACK_BASE, access)) begin
        errors++;
        $display("cycle %0d: weight %0d part %0d of input %0d reads %h, expected %h", c, (access / 2) % BINS,
                 access % 2, access / (2 * BINS), wacc_rdata, weight_part(READBACK_BASE, access));
      end
    end

    if (scan_out !== 4'b0000) begin
      errors++;
      $display("cycle %0d: scan_out %b", c, scan_out);
    end
  endtask

  // CYCLES
  int cycle = 0;

  function automatic int valid_blocks();
    int count;
    count = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      count += int'(case_data[FRAME_BASE + frame][11]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (cycle > LOAD_START) begin
      check(cycle - 1);
    end
    drive(cycle);
    if (cycle == LAST_CYCLE) begin
      $display("soft samples checked %0d, weight reads checked %0d, errors %0d", soft_checked, reads_checked,
               errors);
      if (errors == 0 && soft_checked == 32 * valid_blocks() && reads_checked == ACCESSES) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $fatal(1, "engine_saturation_tb: mismatch");
      end
      $finish;
    end
    cycle++;
  end

endmodule
