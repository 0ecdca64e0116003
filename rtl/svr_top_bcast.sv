// Spectrum broadcast pipeline from the transform to the four engines.
module svr_top_bcast
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic [SPEC_BUS_W-1:0] spec_in,
  output logic [SPEC_BUS_W-1:0] spec_out
);

  // SPINE STAGES
  // One register chain feeds all four engines. The stages are placed along the
  // spine, the last one between the engine columns, so every engine sees the
  // same number of stages. Copies per column would be merged by synthesis anyway.
  logic [SPEC_BUS_W-1:0] stage [SPEC_TOP_STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= spec_in;
    for (int i = 1; i < SPEC_TOP_STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign spec_out = stage[SPEC_TOP_STAGES-1];

endmodule
