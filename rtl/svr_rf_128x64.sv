// Register file wrapper with its input and output registers beside the macro.
module svr_rf_128x64 (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,                 // three cycles after rd_en
  input  logic          wr_en,
  input  logic [6:0] wr_addr,
  input  logic [1:0]    wr_half,                 // low and high 32-bit halves
  input  logic [63:0] wr_data
);

  // INPUT REGISTERS
  logic          rd_en_q;
  logic [6:0] rd_addr_q;
  logic          wr_en_q;
  logic [6:0] wr_addr_q;
  logic [63:0] wr_data_q;
  logic [1:0]    wr_half_q;
  logic [63:0] macro_rdata;

  always_ff @(posedge clk) begin
    rd_en_q <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_half_q <= wr_half;
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(rd_addr_q),
    .ren_in(rd_en_q),
    .wdata_in(wr_data_q),
    .waddr_in(wr_addr_q),
    .wen_in(wr_en_q),
    .wmask_in({{(64/2){wr_half_q[1]}}, {(64/2){wr_half_q[0]}}}),
    .rclk(clk),
    .wclk(clk)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
