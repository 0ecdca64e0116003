// Saturating counters of the blocks that the transform drops.
module svr_top_drops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  drop,                      // early, full, stopped
  input  logic [2:0]  clear,
  output logic [15:0] count [3]
);

  // TRANSFORM EDGE
  logic [2:0] drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
    end else begin
      drop_q <= drop;
    end
  end

  // COUNTERS
  // A clear and a drop in one cycle leave the count at one, so no drop is lost.
  logic [15:0] base [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      base[i] = clear[i] ? 16'd0 : count[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (drop_q[i] && base[i] != 16'hFFFF) begin
        count[i] <= base[i] + 16'd1;
      end else begin
        count[i] <= base[i];
      end
    end
  end

endmodule
