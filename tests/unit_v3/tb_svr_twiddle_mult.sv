// Checks svr_twiddle_mult on svr_twiddle_rom's entries against vectors from the release 3.0 model.
module tb_svr_twiddle_mult #(
  parameter int IN_W = svr_pkg::FFT_W,
  parameter int OUT_W = svr_pkg::FFT_W,
  parameter int STAGES = 3
);

  localparam int TW = svr_pkg::TWIDDLE_W;

  logic                   clk = 1'b0;
  logic [5:0]             index = '0;
  logic                   inverse = 1'b0;
  logic signed [IN_W-1:0] p_re = '0;
  logic signed [IN_W-1:0] p_im = '0;
  logic signed [IN_W:0]   p_sum;
  logic signed [TW-1:0]   rom_cos;
  logic signed [TW-1:0]   rom_minus;
  logic signed [TW-1:0]   rom_plus;
  logic signed [OUT_W-1:0] out_re;
  logic signed [OUT_W-1:0] out_im;

  // OPERANDS
  // The bench plays the part of the unit's user: it forms the pre-add and, for the inverse,
  // trades c - s and c + s.
  assign p_sum = (IN_W+1)'(p_re) + (IN_W+1)'(p_im);

  svr_twiddle_rom u_rom (
    .index        (index),
    .cos_value    (rom_cos),
    .cos_minus_sin(rom_minus),
    .cos_plus_sin (rom_plus)
  );

  svr_twiddle_mult #(
    .IN_W  (IN_W),
    .OUT_W (OUT_W),
    .STAGES(STAGES)
  ) u_dut (
    .clk          (clk),
    .p_re         (p_re),
    .p_im         (p_im),
    .p_sum        (p_sum),
    .cos_value    (rom_cos),
    .cos_minus_sin(inverse ? rom_plus : rom_minus),
    .cos_plus_sin (inverse ? rom_minus : rom_plus),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  always #5 clk = ~clk;

  initial begin
    string           prefix;
    int              in_file;
    int              exp_file;
    int              fields;
    int              cycle;
    int              errors;
    int              products;
    logic [5:0]      next_index;
    logic            next_inverse;
    logic [IN_W-1:0] next_re;
    logic [IN_W-1:0] next_im;
    logic            want_valid;
    logic [OUT_W-1:0] want_re;
    logic [OUT_W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: twiddle_mult has no +vectors=PREFIX");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: twiddle_mult cannot open %s_in.txt and %s_exp.txt", prefix, prefix);
    end

    // SETTLE
    // Under Verilator 5.046 the block loses its counts when its first wait is inside the stream loop,
    // so the stream starts after two idle edges.
    repeat (2) @(negedge clk);

    // STREAM
    // Line n of both files belongs to the falling edge after n rising edges, and a result due
    // L cycles after its operands stands L lines below them.
    cycle = 0;
    errors = 0;
    products = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(in_file, "%h %h %h %h\n", next_index, next_inverse, next_re, next_im);
      if (fields != 4) begin
        break;
      end
      fields = $fscanf(exp_file, "%h %h %h\n", want_valid, want_re, want_im);
      if (fields != 3) begin
        $fatal(1, "FAIL: twiddle_mult expected line %0d does not parse", cycle + 1);
      end

      if (want_valid && (out_re !== want_re || out_im !== want_im)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH twiddle_mult cycle %0d: %h %h, expected %h %h", cycle, out_re, out_im, want_re,
                   want_im);
        end
      end
      products += int'(want_valid);

      index = next_index;
      inverse = next_inverse;
      p_re = next_re;
      p_im = next_im;
      cycle++;
    end

    // VERDICT
    // Simulators disagree on what $fscanf returns at the end of a file, so any field read past the
    // last input line counts as a longer expected file.
    fields = $fscanf(exp_file, "%h", want_valid);
    if (!$feof(in_file) || fields > 0) begin
      $fatal(1, "FAIL: twiddle_mult vectors end early or do not parse at line %0d", cycle + 1);
    end
    if (products == 0) begin
      $fatal(1, "FAIL: twiddle_mult compared no products");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: twiddle_mult (IN_W %0d, OUT_W %0d, STAGES %0d) %0d mismatches in %0d cycles", IN_W, OUT_W,
             STAGES, errors, cycle);
    end
    $display("PASS: twiddle_mult (IN_W %0d, OUT_W %0d, STAGES %0d) %0d products, %0d cycles", IN_W, OUT_W, STAGES,
             products, cycle);
    $finish;
  end

endmodule
