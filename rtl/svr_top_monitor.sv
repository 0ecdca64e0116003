// Error-power monitors, one per tributary, behind one clock gate.
module svr_top_monitor
  import svr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tick,                 // sample 0 of a frame's errors is on err_data
  input  logic             tick_enable,          // ENABLE of that frame
  input  logic [3:0]       tick_log2,
  input  logic [3:0]       err_valid,
  input  logic [ERR_W-1:0] err_data [4],
  output logic [31:0]      result [4],
  output logic [15:0]      window_count
);

  localparam int SQUARE_W = 2 * ERR_W - 1;

  // CLOCK GATE
  // The gate opens at a tick of an enabled frame and stays open while a window
  // runs, plus the cycle in which the square stage hands that tick on.
  logic gclk;
  logic gate_enable;
  logic active;
  logic square_tick;
  logic square_enable;

  assign gate_enable = active | (tick & tick_enable) | (square_tick & square_enable);

  svr_icg u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // SQUARE STAGE
  logic [3:0]          square_valid;
  logic [SQUARE_W-1:0] square [4];
  logic [3:0]          square_log2;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      square_valid <= '0;
      square_tick <= 1'b0;
      square_enable <= 1'b0;
      square_log2 <= '0;
    end else begin
      square_valid <= err_valid;
      square_tick <= tick;
      square_enable <= tick_enable;
      square_log2 <= tick_log2;
    end
  end

  logic signed [2*ERR_W-1:0] product [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      product[t] = $signed(err_data[t]) * $signed(err_data[t]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 4; t++) begin
      square[t] <= product[t][SQUARE_W-1:0];
    end
  end

  // WINDOW CONTROL
  // A window's length is taken at its first frame. A tick ends the window when
  // the frame before it was the last one, and a tick of a disabled frame drops
  // an unfinished window.
  logic [15:0] frames_done;
  logic [3:0]  window_log2;
  logic [15:0] last_frame;
  logic        window_end;
  logic        window_start;

  assign last_frame = (16'd1 << window_log2) - 16'd1;
  assign window_end = square_tick & active & (frames_done == last_frame);
  assign window_start = square_tick & square_enable & (window_end | ~active);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      frames_done <= '0;
      window_log2 <= '0;
      window_count <= '0;
    end else begin
      if (square_tick) begin
        active <= square_enable;
      end
      if (window_start) begin
        frames_done <= '0;
        window_log2 <= square_log2;
      end else if (square_tick) begin
        frames_done <= frames_done + 16'd1;
      end
      if (window_end) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

  // SUMS
  // A continuing window also takes sample 0 of the new frame at its tick.
  logic [31:0] sum [4];
  logic [31:0] base [4];
  logic [32:0] total [4];
  logic        accumulate;

  assign accumulate = window_start | (active & (~square_tick | square_enable));

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      base[t] = window_start ? 32'd0 : sum[t];
      total[t] = {1'b0, base[t]};
      if (square_valid[t]) begin
        total[t] = total[t] + {14'd0, square[t]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        sum[t] <= '0;
        result[t] <= '0;
      end else begin
        if (accumulate) begin
          sum[t] <= total[t][32] ? 32'hFFFF_FFFF : total[t][31:0];
        end
        if (window_end) begin
          result[t] <= sum[t];
        end
      end
    end
  end

endmodule
