// Clock-domain side of the APB crossing, register bank and weight access.
module svr_top_regs
  import svr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // crossing from pclk
  input  logic                req,
  input  logic [11:0]         hold_addr,
  input  logic [21:0]         hold_wdata,
  input  logic                hold_write,
  input  logic [3:0]          hold_strb,
  output logic                ack,
  output logic [31:0]         hold_rdata,
  output logic                hold_error,

  // registers
  output logic                ctrl_run,
  output logic [LEVEL_W-1:0]  slicer_level,
  output logic [MU_W-1:0]     step_mu,
  output logic                mon_enable,
  output logic [3:0]          mon_log2,
  output logic [2:0]          drop_clear,
  input  logic                stopped,
  input  logic                running,
  input  logic [15:0]         drop_count [3],
  input  logic [31:0]         mon_result [4],
  input  logic [15:0]         mon_count,

  // weight access
  output logic [3:0]          wacc_req,
  output logic                wacc_write,
  output logic [1:0]          wacc_input,
  output logic [4:0]          wacc_bin,
  output logic                wacc_part,
  output logic [WEIGHT_W-1:0] wacc_wdata,
  input  logic [3:0]          wacc_ack,
  input  logic [WEIGHT_W-1:0] wacc_rdata [4]
);

  localparam logic [31:0] ID_VALUE = 32'h5356_5231;

  // REQUEST SYNCHRONIZER
  // After reset the bank acts only on a request that it has first seen low, so
  // a request raised before or during the reset is never performed.
  logic req_sync;
  logic armed;

  svr_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // DECODE
  logic [9:0] word;
  logic       aligned;
  logic       full_strobe;
  logic       is_weight;
  logic [9:0] weight_index;
  logic [3:0] weight_group;
  logic [1:0] weight_engine;
  logic [1:0] weight_input;

  assign word = hold_addr[11:2];
  assign aligned = hold_addr[1:0] == 2'b00;
  assign full_strobe = hold_strb == 4'hF;
  assign is_weight = hold_addr[11:10] != 2'b00;
  assign weight_index = word - 10'd256;
  assign weight_group = weight_index[9:6];

  // Group g = 3 * engine + input, for g from 0 to 11.
  always_comb begin
    case (weight_group)
      4'd0:    {weight_engine, weight_input} = {2'd0, 2'd0};
      4'd1:    {weight_engine, weight_input} = {2'd0, 2'd1};
      4'd2:    {weight_engine, weight_input} = {2'd0, 2'd2};
      4'd3:    {weight_engine, weight_input} = {2'd1, 2'd0};
      4'd4:    {weight_engine, weight_input} = {2'd1, 2'd1};
      4'd5:    {weight_engine, weight_input} = {2'd1, 2'd2};
      4'd6:    {weight_engine, weight_input} = {2'd2, 2'd0};
      4'd7:    {weight_engine, weight_input} = {2'd2, 2'd1};
      4'd8:    {weight_engine, weight_input} = {2'd2, 2'd2};
      4'd9:    {weight_engine, weight_input} = {2'd3, 2'd0};
      4'd10:   {weight_engine, weight_input} = {2'd3, 2'd1};
      default: {weight_engine, weight_input} = {2'd3, 2'd2};
    endcase
  end

  // READ MUX
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  always_comb begin
    read_value = '0;
    known = aligned;
    writable = 1'b0;
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h001: begin
        read_value = {31'd0, ctrl_run};
        writable = 1'b1;
      end
      10'h002: read_value = {30'd0, running, stopped};
      10'h003: begin
        read_value = {25'd0, slicer_level};
        writable = 1'b1;
      end
      10'h004: begin
        read_value = {28'd0, step_mu};
        writable = 1'b1;
      end
      10'h005: begin
        read_value = {20'd0, mon_log2, 7'd0, mon_enable};
        writable = 1'b1;
      end
      10'h006: begin
        read_value = {16'd0, drop_count[0]};
        writable = 1'b1;
      end
      10'h007: begin
        read_value = {16'd0, drop_count[1]};
        writable = 1'b1;
      end
      10'h008: begin
        read_value = {16'd0, drop_count[2]};
        writable = 1'b1;
      end
      10'h00C: read_value = mon_result[0];
      10'h00D: read_value = mon_result[1];
      10'h00E: read_value = mon_result[2];
      10'h00F: read_value = mon_result[3];
      10'h010: read_value = {16'd0, mon_count};
      default: known = 1'b0;
    endcase
    if (!known) begin
      read_value = '0;
    end
  end

  // ERROR RULES
  logic register_error;
  logic weight_error;
  logic access_error;

  assign register_error = !known || (hold_write && (!writable || !full_strobe));
  assign weight_error = !aligned || !stopped || (hold_write && !full_strobe);
  assign access_error = is_weight ? weight_error : register_error;

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    WEIGHT,
    DONE
  } state_t;

  state_t state;
  logic   start;
  logic   register_write;
  logic   weight_start;
  logic   weight_done;
  logic [1:0] engine_select;
  logic [3:0] wacc_ack_q;

  assign start = state == IDLE && armed && req_sync;
  assign register_write = start && !is_weight && hold_write && !access_error;
  assign weight_start = start && is_weight && !access_error;
  assign weight_done = |wacc_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (weight_start) begin
            state <= WEIGHT;
          end else if (start) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        WEIGHT: begin
          if (weight_done) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data and error are held without reset, so that an acknowledge that
  // crosses just before a reset still returns the right data.
  always_ff @(posedge clk) begin
    if (start && !weight_start) begin
      hold_rdata <= read_value;
      hold_error <= access_error;
    end else if (state == WEIGHT && weight_done) begin
      hold_rdata <= hold_write ? 32'd0 : {{(32-WEIGHT_W){wacc_rdata[engine_select][WEIGHT_W-1]}}, wacc_rdata[engine_select]};
      hold_error <= 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      slicer_level <= '0;
      step_mu <= '0;
      mon_enable <= 1'b0;
      mon_log2 <= '0;
      drop_clear <= '0;
    end else begin
      drop_clear <= '0;
      if (register_write) begin
        case (word)
          10'h001: ctrl_run <= hold_wdata[0];
          10'h003: slicer_level <= hold_wdata[LEVEL_W-1:0];
          10'h004: step_mu <= hold_wdata[MU_W-1:0];
          10'h005: begin
            mon_enable <= hold_wdata[0];
            mon_log2 <= hold_wdata[11:8];
          end
          10'h006: drop_clear[0] <= 1'b1;
          10'h007: drop_clear[1] <= 1'b1;
          10'h008: drop_clear[2] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // WEIGHT ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wacc_req <= '0;
      wacc_ack_q <= '0;
    end else begin
      wacc_req <= '0;
      if (weight_start) begin
        wacc_req[weight_engine] <= 1'b1;
      end
      wacc_ack_q <= wacc_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_select <= '0;
      wacc_write <= 1'b0;
      wacc_input <= '0;
      wacc_bin <= '0;
      wacc_part <= 1'b0;
    end else if (weight_start) begin
      engine_select <= weight_engine;
      wacc_write <= hold_write;
      wacc_input <= weight_input;
      wacc_bin <= weight_index[5:1];
      wacc_part <= weight_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (weight_start) begin
      wacc_wdata <= hold_wdata[WEIGHT_W-1:0];
    end
  end

endmodule
