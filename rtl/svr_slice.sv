// One slice of the frequency-domain MIMO equalizer.
module svr_slice
  import svr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,                   // not needed, transfers start on psel
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,                    // bits 31:22 are never stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,                     // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0] scan_in,                   // chains 20 and 21 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0] scan_out
);

  // RESETS
  logic rst_sync_n;
  logic prst_sync_n;

  svr_reset_sync u_rst_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  svr_reset_sync u_prst_sync (
    .clk(pclk),
    .rst_async_n(presetn),
    .test_mode(test_mode),
    .rst_sync_n(prst_sync_n)
  );

  // APB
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

  // REGISTER BANK
  logic                ctrl_run;
  logic [LEVEL_W-1:0]  slicer_level;
  logic [MU_W-1:0]     step_mu;
  logic                mon_enable;
  logic [3:0]          mon_log2;
  logic [2:0]          drop_clear;
  logic                stopped;
  logic                running;
  logic [15:0]         drop_count [3];
  logic [31:0]         mon_result [4];
  logic [15:0]         mon_count;
  logic [3:0]          wacc_req;
  logic                wacc_write;
  logic [1:0]          wacc_input;
  logic [4:0]          wacc_bin;
  logic                wacc_part;
  logic [WEIGHT_W-1:0] wacc_wdata;
  logic [3:0]          wacc_ack;
  logic [WEIGHT_W-1:0] wacc_rdata [4];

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
    .running(running),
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

  // SEQUENCER
  logic               frame_block;
  logic               part_rst_n;
  logic               part_frame_start;
  logic               part_frame_run;
  logic               part_frame_valid;
  logic [LEVEL_W-1:0] part_cfg_level;
  logic [MU_W-1:0]    part_cfg_mu;
  logic               mon_tick;
  logic               mon_tick_enable;
  logic [3:0]         mon_tick_log2;

  svr_top_seq u_seq (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ctrl_run(ctrl_run),
    .slicer_level(slicer_level),
    .step_mu(step_mu),
    .mon_enable(mon_enable),
    .mon_log2(mon_log2),
    .stopped(stopped),
    .running(running),
    .frame_block(frame_block),
    .part_rst_n(part_rst_n),
    .part_frame_start(part_frame_start),
    .part_frame_run(part_frame_run),
    .part_frame_valid(part_frame_valid),
    .part_cfg_level(part_cfg_level),
    .part_cfg_mu(part_cfg_mu),
    .mon_tick(mon_tick),
    .mon_tick_enable(mon_tick_enable),
    .mon_tick_log2(mon_tick_log2)
  );

  // INPUT PATH
  logic        feed_valid;
  logic        feed_start;
  logic [23:0] feed_data;

  svr_top_input u_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .pin_valid(in_valid),
    .pin_start(in_start),
    .pin_data(in_data),
    .feed_valid(feed_valid),
    .feed_start(feed_start),
    .feed_data(feed_data)
  );

  // TRANSFORM
  logic [SPEC_BUS_W-1:0] spec_data;
  logic [2:0]            stat_drop;

  svr_transform u_transform (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_valid(feed_valid),
    .in_start(feed_start),
    .in_data(feed_data),
    .frame_start(part_frame_start),
    .frame_run(part_frame_run),
    .frame_block(frame_block),
    .spec_data(spec_data),
    .stat_drop_early(stat_drop[0]),
    .stat_drop_full(stat_drop[1]),
    .stat_drop_stopped(stat_drop[2])
  );

  svr_top_drops u_drops (
    .clk(clk),
    .rst_n(rst_sync_n),
    .drop(stat_drop),
    .clear(drop_clear),
    .count(drop_count)
  );

  // BROADCAST
  logic [SPEC_BUS_W-1:0] spec_engine;

  svr_top_bcast u_bcast (
    .clk(clk),
    .spec_in(spec_data),
    .spec_out(spec_engine)
  );

  // ENGINES
  logic [3:0]          soft_valid;
  logic [3:0]          soft_start;
  logic [SAMPLE_W-1:0] soft_data [4];
  logic [3:0]          err_valid;
  logic [ERR_W-1:0]    err_data [4];

  svr_bin_engine u_engine_0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .frame_start(part_frame_start),
    .frame_valid(part_frame_valid),
    .cfg_level(part_cfg_level),
    .cfg_mu(part_cfg_mu),
    .spec_data(spec_engine),
    .soft_valid(soft_valid[0]),
    .soft_start(soft_start[0]),
    .soft_data(soft_data[0]),
    .err_valid(err_valid[0]),
    .err_data(err_data[0]),
    .wacc_req(wacc_req[0]),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack[0]),
    .wacc_rdata(wacc_rdata[0])
  );

  svr_bin_engine u_engine_1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .frame_start(part_frame_start),
    .frame_valid(part_frame_valid),
    .cfg_level(part_cfg_level),
    .cfg_mu(part_cfg_mu),
    .spec_data(spec_engine),
    .soft_valid(soft_valid[1]),
    .soft_start(soft_start[1]),
    .soft_data(soft_data[1]),
    .err_valid(err_valid[1]),
    .err_data(err_data[1]),
    .wacc_req(wacc_req[1]),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack[1]),
    .wacc_rdata(wacc_rdata[1])
  );

  svr_bin_engine u_engine_2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .frame_start(part_frame_start),
    .frame_valid(part_frame_valid),
    .cfg_level(part_cfg_level),
    .cfg_mu(part_cfg_mu),
    .spec_data(spec_engine),
    .soft_valid(soft_valid[2]),
    .soft_start(soft_start[2]),
    .soft_data(soft_data[2]),
    .err_valid(err_valid[2]),
    .err_data(err_data[2]),
    .wacc_req(wacc_req[2]),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack[2]),
    .wacc_rdata(wacc_rdata[2])
  );

  svr_bin_engine u_engine_3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .frame_start(part_frame_start),
    .frame_valid(part_frame_valid),
    .cfg_level(part_cfg_level),
    .cfg_mu(part_cfg_mu),
    .spec_data(spec_engine),
    .soft_valid(soft_valid[3]),
    .soft_start(soft_start[3]),
    .soft_data(soft_data[3]),
    .err_valid(err_valid[3]),
    .err_data(err_data[3]),
    .wacc_req(wacc_req[3]),
    .wacc_write(wacc_write),
    .wacc_input(wacc_input),
    .wacc_bin(wacc_bin),
    .wacc_part(wacc_part),
    .wacc_wdata(wacc_wdata),
    .wacc_ack(wacc_ack[3]),
    .wacc_rdata(wacc_rdata[3])
  );

  // OUTPUT MERGE
  logic [3:0]       mon_valid;
  logic [ERR_W-1:0] mon_data [4];

  svr_top_merge u_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .soft_valid(soft_valid),
    .soft_start(soft_start),
    .soft_data(soft_data),
    .err_valid(err_valid),
    .err_data(err_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_data(out_data),
    .mon_valid(mon_valid),
    .mon_data(mon_data)
  );

  // MONITORS
  svr_top_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .tick(mon_tick),
    .tick_enable(mon_tick_enable),
    .tick_log2(mon_tick_log2),
    .err_valid(mon_valid),
    .err_data(mon_data),
    .result(mon_result),
    .window_count(mon_count)
  );

  // The flow stitches the top's own clk and pclk chains onto these two outputs.
  assign scan_out[21:20] = 2'b00;

endmodule
