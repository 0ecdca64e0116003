// Checks svr_ifft_pre cycle by cycle against vectors from the release 3.0 model.
module tb_svr_ifft_pre #(
  parameter int MULT_STAGES = 3
);

  localparam int W = svr_pkg::FFT_W;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [4:0]          k = '0;
  logic signed [W-1:0] yk_re = '0;
  logic signed [W-1:0] yk_im = '0;
  logic signed [W-1:0] ym_re = '0;
  logic signed [W-1:0] ym_im = '0;
  logic                out_valid;
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;

  svr_ifft_pre #(
    .MULT_STAGES(MULT_STAGES)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .k        (k),
    .yk_re    (yk_re),
    .yk_im    (yk_im),
    .ym_re    (ym_re),
    .ym_im    (ym_im),
    .out_valid(out_valid),
    .z_re     (z_re),
    .z_im     (z_im)
  );

  always #5 clk = ~clk;

  initial begin
    string        prefix;
    int           in_file;
    int           exp_file;
    int           fields;
    int           cycle;
    int           errors;
    int           bin_count;
    logic         next_valid;
    logic [4:0]   next_k;
    logic [W-1:0] next_yk_re;
    logic [W-1:0] next_yk_im;
    logic [W-1:0] next_ym_re;
    logic [W-1:0] next_ym_im;
    logic         want_valid;
    logic [W-1:0] want_re;
    logic [W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: ifft_pre has no +vectors=PREFIX");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: ifft_pre cannot open %s_in.txt and %s_exp.txt", prefix, prefix);
    end

    // RESET
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // STREAM
    // Line n of both files belongs to the falling edge after n rising edges, and a result due
    // L cycles after its operands stands L lines below them.
    cycle = 0;
    errors = 0;
    bin_count = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_k, next_yk_re, next_yk_im,
                       next_ym_re, next_ym_im);
      if (fields != 6) begin
        break;
      end
      fields = $fscanf(exp_file, "%h %h %h\n", want_valid, want_re, want_im);
      if (fields != 3) begin
        $fatal(1, "FAIL: ifft_pre expected line %0d does not parse", cycle + 1);
      end

      if (out_valid !== want_valid || (want_valid && (z_re !== want_re || z_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH ifft_pre cycle %0d: valid %b z %h %h, expected %b %h %h", cycle, out_valid, z_re,
                   z_im, want_valid, want_re, want_im);
        end
      end
      bin_count += int'(want_valid);

      in_valid = next_valid;
      k = next_k;
      yk_re = next_yk_re;
      yk_im = next_yk_im;
      ym_re = next_ym_re;
      ym_im = next_ym_im;
      cycle++;
    end

    // VERDICT
    // Simulators disagree on what $fscanf returns at the end of a file, so any field read past the
    // last input line counts as a longer expected file.
    fields = $fscanf(exp_file, "%h", want_valid);
    if (!$feof(in_file) || fields > 0) begin
      $fatal(1, "FAIL: ifft_pre vectors end early or do not parse at line %0d", cycle + 1);
    end
    if (bin_count == 0) begin
      $fatal(1, "FAIL: ifft_pre compared no bins");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: ifft_pre %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: ifft_pre %0d bins, %0d cycles, LATENCY %0d", bin_count, cycle, u_dut.LATENCY);
    $finish;
  end

endmodule
