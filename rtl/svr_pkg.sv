// Shared sizes, number formats and schedule constants of the slice.
package svr_pkg;

  // SIZING
  localparam int M = 2;                          // complex multipliers per engine (2 or 3)
  localparam int FRAME_CYCLES = 192 / M;         // 64 at M = 3, 96 at M = 2
  localparam int SLOT_CYCLES = 6 / M;            // cycles per bin slot
  localparam int BINS = 32;
  localparam int ENGINES = 4;
  localparam int INPUTS = 3;

  // WORD LENGTHS
  localparam int SAMPLE_W = 8;
  localparam int SPEC_W = 10;                    // spectrum, real and imaginary
  localparam int SPEC_BUS_W = 6 * SPEC_W;        // one bin of S1, S2, S3
  localparam int WEIGHT_W = 22;                  // weight accumulator
  localparam int WMUL_W = 12;                    // weight bits into the multiplier
  localparam int ESPEC_W = 12;                   // error spectrum
  localparam int FFT_W = 16;                     // transform datapath
  localparam int TWIDDLE_W = 12;                 // twiddles in Q1.10
  localparam int ERR_W = 10;                     // slicer error
  localparam int LEVEL_W = 7;                    // slicer level A
  localparam int MU_W = 4;

  // SCALING
  // Stage masks and shifts come from the word-length study of the model.
  localparam logic [4:0] FWD_SCALE = 5'b00000;   // forward input transforms
  localparam int SPEC_SHIFT = 4;                 // split output to SPEC_W
  localparam int Y_SHIFT = 10;                   // apply sum to FFT_W
  localparam logic [4:0] INV_SCALE = 5'b00000;   // inverse transform
  localparam int IPRE_SHIFT = 1;                 // inverse pre-processing
  localparam int OUT_SHIFT = 1;                  // inverse output to SAMPLE_W
  localparam logic [4:0] ERR_SCALE = 5'b00000;   // error transform
  localparam int ESPEC_SHIFT = 2;                // error split output to ESPEC_W
  localparam int UPD_GAIN = 10;                  // gradient left shift ahead of the rounding by mu

  // SCHEDULE
  // Engine-local frame cycles at the engine's spec_data port.
  localparam int SPEC_DEL_CYCLE = 1;             // delayed spectrum of slot s at SLOT_CYCLES*s + 1
  localparam int SPEC_CUR_CYCLE = 8;             // current spectrum of slot s at SLOT_CYCLES*s + 8
  localparam int SPEC_TOP_STAGES = 3;            // top registers from transform to engine ports

  // ENGINE
  localparam int SOFT_CYCLE = 20;                // first soft sample, engine-local cycle of the F4 frame
  localparam int JOB_STAGES = 6;                 // engine jobs tracked, F2 to one frame past F6
  localparam int WACC_LATENCY = 5;               // wacc_req to wacc_ack, cycles
  localparam int APPLY_CYCLE = SPEC_CUR_CYCLE + 2;   // slot 0 apply operands enter the multipliers

  // Product q (apply of input q for q < 3, update of input q - 3 otherwise) uses multiplier
  // q mod M in this cycle of its slot.
  function automatic int product_phase(input int q);
    return q / M;
  endfunction

  // Slots by which the update of input i runs ahead of the apply. At M = 2 the updates of
  // inputs 1 and 2 take the last cycle of the slot before the one that carries input 0, so that
  // the weight loop stays within five frames.
  function automatic int update_lead(input int i);
    if (M == 3) begin
      return 4;
    end
    return (i == 0) ? 2 : 3;
  endfunction

  // Update operands of input i for slot 0, in cycles from the start of the block's F6 frame.
  function automatic int update_cycle(input int i);
    return APPLY_CYCLE - SLOT_CYCLES * update_lead(i) + product_phase(INPUTS + i);
  endfunction

  function automatic int first_update_cycle();
    int first;
    first = update_cycle(0);
    for (int i = 1; i < INPUTS; i++) begin
      if (update_cycle(i) < first) begin
        first = update_cycle(i);
      end
    end
    return first;
  endfunction

  // At M = 2 the update reads of inputs 1 and 2 wait one and two cycles. Input 1 then misses its
  // apply read, and input 2 writes after its apply read. The gradient register holds a whole slot,
  // so the wait needs no extra stage.
  function automatic int update_skew(input int i);
    return (M == 2) ? i : 0;
  endfunction

  // TRANSFORM
  // A block whose last sample is at the transform ports by this local cycle enters F0 in the next frame.
  localparam int XFORM_READY_CYCLE = FRAME_CYCLES - 3;
  // The split takes bins in pairs: pair 0 is bin 0 (k = 0 and 32), pair 1 is bin 16 and pair p
  // above 1 is bins p - 1 and 33 - p, so the pairs give the bins in slot order.
  localparam int XFORM_PAIRS = 17;

  // SLICE PINS
  // Latencies at the slice pins, used by the model and the testbench. The top adds two
  // input stages before the transform and three stages from the engines to out_*.
  localparam int RESET_TO_FRAME = 10;            // first clk edge with rst_n high to frame 0, cycle 0
  localparam int BLOCK_READY_CYCLE = XFORM_READY_CYCLE - 2;  // last sample by this frame cycle: F0 next frame
  localparam int OUT_LATENCY = SOFT_CYCLE + 3;   // start of F4 to out_start, frame cycles at the pins

  // SLOT ORDER
  // Bins are processed in pair order 0, 16, 1, 31, 2, 30, ... 15, 17.
  function automatic logic [4:0] slot_bin(input logic [4:0] slot);
    logic [4:0] half;
    half = slot >> 1;
    if (slot == 5'd1) begin
      return 5'd16;
    end
    if (slot[0]) begin
      return 5'd0 - half;
    end
    return half;
  endfunction

  function automatic logic [4:0] pair_bin(input logic [4:0] pair, input logic second);
    if (pair == 5'd0) begin
      return 5'd0;
    end
    if (pair == 5'd1) begin
      return 5'd16;
    end
    if (second) begin
      return 5'd1 - pair;
    end
    return pair - 5'd1;
  endfunction

endpackage
