// Decodes one periodic event stream of the engine schedule from the frame cycle.
module svr_engine_event
  import svr_pkg::*;
#(
  parameter int BASE = 0,                        // cycle of event 0, counted from the F2 frame start of its block
  parameter int STEP = 1,
  parameter int COUNT = 32
) (
  input  logic [6:0]            cycle,
  input  logic [JOB_STAGES-1:0] job_valid,       // bit k: block whose F2 was k frames ago
  input  logic                  frame_par,       // F2 frame parity of job_valid[0]
  output logic                  fire,
  output logic [4:0]            index,
  output logic                  valid,
  output logic                  parity
);

  function automatic int floor_div(input int a, input int b);
    int q;
    q = a / b;
    if ((a % b != 0) && (a < 0)) begin
      q = q - 1;
    end
    return q;
  endfunction

  // OFFSETS
  // The job pipeline shifts at the end of frame cycle 1, so stage k holds its block from cycle 2.
  localparam int F = FRAME_CYCLES;
  localparam int OFFSET = BASE - F * floor_div(BASE, F);
  localparam int STAGE0 = floor_div(BASE - 2, F);
  localparam int BOUNDARY = (F * (STAGE0 + 1) + 2 - BASE + STEP - 1) / STEP;
  localparam int EARLY = (STAGE0 < 0) ? 0 : STAGE0;
  localparam int LATE = (STAGE0 + 1 >= JOB_STAGES) ? JOB_STAGES - 1 : STAGE0 + 1;

  // A block holds a job stage only from cycle 2 of its F2 frame, so no event can come earlier.
  if (BASE < 2) begin : g_too_early
    $fatal(1, "svr_engine_event: BASE %0d is before the block holds a job stage", BASE);
  end

  // Seven bits hold every distance, since cycle is below 128 and OFFSET below the frame. With
  // eight, ABC aborted on an &dch assertion in the split call decode at BASE 380.
  logic [6:0] distance;
  logic [6:0] position;
  logic       late;

  always_comb begin
    if (int'(cycle) >= OFFSET) begin
      distance = 7'(int'(cycle) - OFFSET);
    end else begin
      distance = 7'(int'(cycle) + F - OFFSET);
    end
    position = distance / 7'(STEP);
    fire = (int'(distance) < STEP * COUNT) && (distance % 7'(STEP) == 7'd0);
    index = position[4:0];
    late = int'(position) >= BOUNDARY;
    if (late) begin
      valid = job_valid[LATE];
      parity = frame_par ^ 1'(LATE % 2);
    end else begin
      valid = job_valid[EARLY];
      parity = frame_par ^ 1'(EARLY % 2);
    end
  end

endmodule
