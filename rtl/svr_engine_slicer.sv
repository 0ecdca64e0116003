// PAM-4 slicer error of one soft sample.
module svr_engine_slicer
  import svr_pkg::*;
(
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic [LEVEL_W-1:0]         level,
  output logic signed [ERR_W-1:0]    error
);

  logic signed [ERR_W-1:0] wide_soft;
  logic signed [ERR_W-1:0] one_level;
  logic signed [ERR_W-1:0] two_level;
  logic signed [ERR_W-1:0] decision;

  always_comb begin
    wide_soft = ERR_W'(sample);
    one_level = ERR_W'({1'b0, level});
    two_level = ERR_W'({1'b0, level, 1'b0});
    if (wide_soft >= two_level) begin
      decision = one_level + two_level;
    end else if (wide_soft >= 0) begin
      decision = one_level;
    end else if (wide_soft >= -two_level) begin
      decision = -one_level;
    end else begin
      decision = -(one_level + two_level);
    end
    error = decision - wide_soft;
  end

endmodule
