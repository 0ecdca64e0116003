// Output merge of the four engines' soft samples and error taps for the monitors.
module svr_top_merge
  import svr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          soft_valid,
  input  logic [3:0]          soft_start,
  input  logic [SAMPLE_W-1:0] soft_data [4],
  input  logic [3:0]          err_valid,
  input  logic [ERR_W-1:0]    err_data [4],
  output logic                out_valid,
  output logic                out_start,
  output logic [31:0]         out_data,
  output logic [3:0]          mon_valid,
  output logic [ERR_W-1:0]    mon_data [4]
);

  // ENGINE PINS
  logic [3:0]          pin_valid;
  logic [3:0]          pin_start;
  logic [SAMPLE_W-1:0] pin_data [4];
  logic [3:0]          pin_err_valid;
  logic [ERR_W-1:0]    pin_err_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_start <= '0;
      pin_err_valid <= '0;
    end else begin
      pin_valid <= soft_valid;
      pin_start <= soft_start;
      pin_err_valid <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      pin_data[engine] <= soft_data[engine];
      pin_err_data[engine] <= err_data[engine];
    end
  end

  // SPINE
  // The engines run in lockstep, so their valid and start flags agree and are combined here.
  logic        spine_valid;
  logic        spine_start;
  logic [31:0] spine_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_start <= 1'b0;
      mon_valid <= '0;
    end else begin
      spine_valid <= &pin_valid;
      spine_start <= &pin_start;
      mon_valid <= pin_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= {pin_data[3], pin_data[2], pin_data[1], pin_data[0]};
    for (int engine = 0; engine < 4; engine++) begin
      mon_data[engine] <= pin_err_data[engine];
    end
  end

  // EAST STRIP
  // Soft data is cleared too, so that every slice output is defined while rst_n is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= spine_valid;
      out_start <= spine_start;
      out_data <= spine_data;
    end
  end

endmodule
