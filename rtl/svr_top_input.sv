// Block input registers between the west pins and the transform.
module svr_top_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_valid,
  input  logic        pin_start,
  input  logic [23:0] pin_data,
  output logic        feed_valid,
  output logic        feed_start,
  output logic [23:0] feed_data
);

  // WEST STRIP
  logic        port_valid;
  logic        port_start;
  logic [23:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= pin_valid;
      port_start <= pin_start;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pin_data;
  end

  // TRANSFORM FEED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_start <= 1'b0;
    end else begin
      feed_valid <= port_valid;
      feed_start <= port_start;
    end
  end

  always_ff @(posedge clk) begin
    feed_data <= port_data;
  end

endmodule
