// Reset synchronizer: asserts at once, releases on the third clock edge.
module svr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Test mode hands the reset to the pin, so that scan controls it.
  assign rst_sync_n = test_mode ? rst_async_n : stages[2];

endmodule
