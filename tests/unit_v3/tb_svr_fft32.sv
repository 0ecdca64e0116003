// Checks the radix-2^2 svr_fft32 cycle by cycle against vectors from the release 3.0 model.
module tb_svr_fft32 #(
  parameter int MULT_STAGES = 3
);

  localparam int W = svr_pkg::FFT_W;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                inverse = 1'b0;
  logic [4:0]          scale = '0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic                out_valid;
  logic                out_first;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  svr_fft32 #(
    .MULT_STAGES(MULT_STAGES)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_re    (in_re),
    .in_im    (in_im),
    .inverse  (inverse),
    .scale    (scale),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_re   (out_re),
    .out_im   (out_im)
  );

  always #5 clk = ~clk;

  initial begin
    string        prefix;
    int           in_file;
    int           exp_file;
    int           fields;
    int           cycle;
    int           errors;
    int           points;
    int           transforms;
    logic         next_valid;
    logic         next_first;
    logic         next_inverse;
    logic [4:0]   next_scale;
    logic [W-1:0] next_re;
    logic [W-1:0] next_im;
    logic         want_valid;
    logic         want_first;
    logic [W-1:0] want_re;
    logic [W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: fft32 has no +vectors=PREFIX");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: fft32 cannot open %s_in.txt and %s_exp.txt", prefix, prefix);
    end

    // RESET
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // STREAM
    // Line n of both files belongs to the falling edge after n rising edges. The outputs are
    // compared there before input n is applied, so a result due L cycles after its input
    // stands L lines below it.
    cycle = 0;
    errors = 0;
    points = 0;
    transforms = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_first, next_inverse, next_scale,
                       next_re, next_im);
      if (fields != 6) begin
        break;
      end
      fields = $fscanf(exp_file, "%h %h %h %h\n", want_valid, want_first, want_re, want_im);
      if (fields != 4) begin
        $fatal(1, "FAIL: fft32 expected line %0d does not parse", cycle + 1);
      end

      if (out_valid !== want_valid || out_first !== want_first
          || (want_valid && (out_re !== want_re || out_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH fft32 cycle %0d: valid %b first %b %h %h, expected %b %b %h %h", cycle,
                   out_valid, out_first, out_re, out_im, want_valid, want_first, want_re, want_im);
        end
      end
      points += int'(want_valid);
      transforms += int'(want_first);

      in_valid = next_valid;
      in_first = next_first;
      inverse = next_inverse;
      scale = next_scale;
      in_re = next_re;
      in_im = next_im;
      cycle++;
    end

    // VERDICT
    // Simulators disagree on what $fscanf returns at the end of a file, so any field read past the
    // last input line counts as a longer expected file.
    fields = $fscanf(exp_file, "%h", want_valid);
    if (!$feof(in_file) || fields > 0) begin
      $fatal(1, "FAIL: fft32 vectors end early or do not parse at line %0d", cycle + 1);
    end
    if (points == 0 || points != 32 * transforms) begin
      $fatal(1, "FAIL: fft32 compared %0d points of %0d transforms", points, transforms);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: fft32 %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: fft32 %0d transforms, %0d points, %0d cycles, MULT_STAGES %0d, LATENCY %0d", transforms,
             points, cycle, MULT_STAGES, u_dut.LATENCY);
    $finish;
  end

endmodule
