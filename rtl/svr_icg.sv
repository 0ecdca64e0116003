// Clock gate wrapper around the kit's integrated clock gating cell.
module svr_icg (
  input  logic clk,
  input  logic rst_n,                            // local synchronous reset
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate opens during reset, so that a synchronous reset reaches every flop behind it.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(open_gate),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
