// Compares svr_fft32 cycle by cycle with vectors from the numerics model.
module tb_svr_fft32 #(
  parameter int MULT_STAGES = 2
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
    string directory;
    int    in_file;
    int    exp_file;
    int    cycle;
    int    errors;
    int    points;
    int    fields;
    logic  next_valid;
    logic  next_first;
    logic  next_inverse;
    logic [4:0] next_scale;
    logic [W-1:0] next_re;
    logic [W-1:0] next_im;
    logic  want_valid;
    logic  want_first;
    logic [W-1:0] want_re;
    logic [W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL: +vectors=DIR not given");
    end
    in_file = $fopen({directory, "/fft32_in.txt"}, "r");
    exp_file = $fopen({directory, "/fft32_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: cannot open vectors in %s", directory);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    errors = 0;
    points = 0;
    while (!$feof(in_file)) begin
      @(negedge clk);
      fields = $fscanf(exp_file, "%h %h %h %h\n", want_valid, want_first, want_re, want_im);
      if (fields != 4) begin
        $fatal(1, "FAIL: expected-value file ends at cycle %0d", cycle);
      end
      if (out_valid !== want_valid || out_first !== want_first
          || (want_valid && (out_re !== want_re || out_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: valid %b first %b re %h im %h, expected %b %b %h %h",
                   cycle, out_valid, out_first, out_re, out_im, want_valid, want_first, want_re, want_im);
        end
      end
      points += int'(want_valid);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_first, next_inverse, next_scale,
                       next_re, next_im);
      if (fields != 6) begin
        break;
      end
      in_valid = next_valid;
      in_first = next_first;
      inverse = next_inverse;
      scale = next_scale;
      in_re = next_re;
      in_im = next_im;
      cycle++;
    end

    if (points == 0) begin
      $fatal(1, "FAIL: no output points were compared");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: svr_fft32 %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: svr_fft32 %0d cycles, %0d output points, LATENCY %0d", cycle, points, u_dut.LATENCY);
    $finish;
  end

endmodule
