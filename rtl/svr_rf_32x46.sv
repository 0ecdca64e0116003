// Register file wrapper with its input and output registers beside the macro.
module svr_rf_32x46 (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [4:0] rd_addr,
  output logic [45:0] rd_data,                 // three cycles after rd_en
  input  logic          wr_en,
  input  logic [4:0] wr_addr,
  input  logic [45:0] wr_data
);

  // INPUT REGISTERS
  logic          rd_en_q;
  logic [4:0] rd_addr_q;
  logic          wr_en_q;
  logic [4:0] wr_addr_q;
  logic [45:0] wr_data_q;
  logic [45:0] macro_rdata;

  always_ff @(posedge clk) begin
    rd_en_q <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // MACRO
  fakeregfile_32x46 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(rd_addr_q),
    .ren_in(rd_en_q),
    .wdata_in(wr_data_q),
    .waddr_in(wr_addr_q),
    .wen_in(wr_en_q),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
