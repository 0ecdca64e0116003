// Spectrum broadcast pipeline from the transform to the two engine columns.
module svr_top_bcast
  import svr_pkg::*;
(
  input  logic                  clk,
  input  logic [SPEC_BUS_W-1:0] spec_in,
  output logic [SPEC_BUS_W-1:0] spec_west,       // engines 0 and 2
  output logic [SPEC_BUS_W-1:0] spec_east        // engines 1 and 3
);

  localparam int COLUMN_STAGES = SPEC_TOP_STAGES - 1;

  // TRANSFORM EDGE
  logic [SPEC_BUS_W-1:0] spec_shared;

  always_ff @(posedge clk) begin
    spec_shared <= spec_in;
  end

  // SPINE STAGES
  // Each column has its own copy of the later stages, so that the east column
  // gets a register halfway along the spine and both columns see equal delay.
  logic [SPEC_BUS_W-1:0] west_stage [COLUMN_STAGES];
  logic [SPEC_BUS_W-1:0] east_stage [COLUMN_STAGES];

  always_ff @(posedge clk) begin
    west_stage[0] <= spec_shared;
    east_stage[0] <= spec_shared;
    for (int i = 1; i < COLUMN_STAGES; i++) begin
      west_stage[i] <= west_stage[i-1];
      east_stage[i] <= east_stage[i-1];
    end
  end

  assign spec_west = west_stage[COLUMN_STAGES-1];
  assign spec_east = east_stage[COLUMN_STAGES-1];

endmodule
