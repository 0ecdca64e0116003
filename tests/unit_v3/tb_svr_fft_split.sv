// Checks svr_fft_split cycle by cycle against vectors from the release 3.0 model.
module tb_svr_fft_split #(
  parameter int ERROR = 0,  // 1 for the error spectrum's width and shift
  parameter int MULT_STAGES = 3
);

  localparam int W = svr_pkg::FFT_W;
  localparam int OUT_W = (ERROR != 0) ? svr_pkg::ESPEC_W : svr_pkg::SPEC_W;
  localparam int SHIFT = (ERROR != 0) ? svr_pkg::ESPEC_SHIFT : svr_pkg::SPEC_SHIFT;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic [5:0]              k = '0;
  logic signed [W-1:0]     zk_re = '0;
  logic signed [W-1:0]     zk_im = '0;
  logic signed [W-1:0]     zm_re = '0;
  logic signed [W-1:0]     zm_im = '0;
  logic                    out_valid;
  logic signed [OUT_W-1:0] x_re;
  logic signed [OUT_W-1:0] x_im;

  svr_fft_split #(
    .OUT_W      (OUT_W),
    .SHIFT      (SHIFT),
    .MULT_STAGES(MULT_STAGES)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .k        (k),
    .zk_re    (zk_re),
    .zk_im    (zk_im),
    .zm_re    (zm_re),
    .zm_im    (zm_im),
    .out_valid(out_valid),
    .x_re     (x_re),
    .x_im     (x_im)
  );

  always #5 clk = ~clk;

  initial begin
    string            prefix;
    int               in_file;
    int               exp_file;
    int               fields;
    int               cycle;
    int               errors;
    int               bin_count;
    logic             next_valid;
    logic [5:0]       next_k;
    logic [W-1:0]     next_zk_re;
    logic [W-1:0]     next_zk_im;
    logic [W-1:0]     next_zm_re;
    logic [W-1:0]     next_zm_im;
    logic             want_valid;
    logic [OUT_W-1:0] want_re;
    logic [OUT_W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: split has no +vectors=PREFIX");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: split cannot open %s_in.txt and %s_exp.txt", prefix, prefix);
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
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_k, next_zk_re, next_zk_im,
                       next_zm_re, next_zm_im);
      if (fields != 6) begin
        break;
      end
      fields = $fscanf(exp_file, "%h %h %h\n", want_valid, want_re, want_im);
      if (fields != 3) begin
        $fatal(1, "FAIL: split expected line %0d does not parse", cycle + 1);
      end

      if (out_valid !== want_valid || (want_valid && (x_re !== want_re || x_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH split cycle %0d: valid %b x %h %h, expected %b %h %h", cycle, out_valid, x_re,
                   x_im, want_valid, want_re, want_im);
        end
      end
      bin_count += int'(want_valid);

      in_valid = next_valid;
      k = next_k;
      zk_re = next_zk_re;
      zk_im = next_zk_im;
      zm_re = next_zm_re;
      zm_im = next_zm_im;
      cycle++;
    end

    // VERDICT
    // Simulators disagree on what $fscanf returns at the end of a file, so any field read past the
    // last input line counts as a longer expected file.
    fields = $fscanf(exp_file, "%h", want_valid);
    if (!$feof(in_file) || fields > 0) begin
      $fatal(1, "FAIL: split vectors end early or do not parse at line %0d", cycle + 1);
    end
    if (bin_count == 0) begin
      $fatal(1, "FAIL: split compared no bins");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: split (OUT_W %0d, SHIFT %0d) %0d mismatches in %0d cycles", OUT_W, SHIFT, errors, cycle);
    end
    $display("PASS: split (OUT_W %0d, SHIFT %0d) %0d bins, %0d cycles, LATENCY %0d", OUT_W, SHIFT, bin_count, cycle,
             u_dut.LATENCY);
    $finish;
  end

endmodule
