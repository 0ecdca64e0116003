// Checks the three-product svr_engine_cmul against the release 3.0 model and the four-product form.
module tb_svr_engine_cmul #(
  parameter int A_W = 12,
  parameter int B_W = svr_pkg::SPEC_W,
  parameter int P_W = 24
);

  logic                  clk = 1'b0;
  logic signed [A_W-1:0] a_re = '0;
  logic signed [A_W-1:0] a_im = '0;
  logic signed [B_W-1:0] b_re = '0;
  logic signed [B_W-1:0] b_im = '0;
  logic                  conjugate = 1'b0;
  logic                  real_pair = 1'b0;
  logic signed [P_W-1:0] three_re;
  logic signed [P_W-1:0] three_im;
  logic signed [P_W-1:0] four_re;
  logic signed [P_W-1:0] four_im;

  svr_engine_cmul #(
    .A_W(A_W),
    .B_W(B_W),
    .P_W(P_W)
  ) u_dut (
    .clk      (clk),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .conjugate(conjugate),
    .real_pair(real_pair),
    .p_re     (three_re),
    .p_im     (three_im)
  );

  // Release 2.0's unit, renamed by the runner so that both forms share one bench.
  svr_engine_cmul_four #(
    .A_W(A_W),
    .B_W(B_W),
    .P_W(P_W)
  ) u_four (
    .clk      (clk),
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .conjugate(conjugate),
    .real_pair(real_pair),
    .p_re     (four_re),
    .p_im     (four_im)
  );

  always #5 clk = ~clk;

  initial begin
    string          prefix;
    int             in_file;
    int             exp_file;
    int             fields;
    int             cycle;
    int             errors;
    int             four_errors;
    int             products;
    logic           next_conjugate;
    logic           next_real_pair;
    logic [A_W-1:0] next_a_re;
    logic [A_W-1:0] next_a_im;
    logic [B_W-1:0] next_b_re;
    logic [B_W-1:0] next_b_im;
    logic           want_valid;
    logic [P_W-1:0] want_re;
    logic [P_W-1:0] want_im;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "FAIL: engine_cmul has no +vectors=PREFIX");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: engine_cmul cannot open %s_in.txt and %s_exp.txt", prefix, prefix);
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
    four_errors = 0;
    products = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_conjugate, next_real_pair, next_a_re, next_a_im,
                       next_b_re, next_b_im);
      if (fields != 6) begin
        break;
      end
      fields = $fscanf(exp_file, "%h %h %h\n", want_valid, want_re, want_im);
      if (fields != 3) begin
        $fatal(1, "FAIL: engine_cmul expected line %0d does not parse", cycle + 1);
      end

      if (want_valid && (three_re !== want_re || three_im !== want_im)) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH engine_cmul cycle %0d: %h %h, model %h %h", cycle, three_re, three_im, want_re,
                   want_im);
        end
      end
      if (want_valid && (three_re !== four_re || three_im !== four_im)) begin
        four_errors++;
        if (four_errors <= 10) begin
          $display("MISMATCH engine_cmul cycle %0d: %h %h, four-product form %h %h", cycle, three_re, three_im,
                   four_re, four_im);
        end
      end
      products += int'(want_valid);

      conjugate = next_conjugate;
      real_pair = next_real_pair;
      a_re = next_a_re;
      a_im = next_a_im;
      b_re = next_b_re;
      b_im = next_b_im;
      cycle++;
    end

    // VERDICT
    // Simulators disagree on what $fscanf returns at the end of a file, so any field read past the
    // last input line counts as a longer expected file.
    fields = $fscanf(exp_file, "%h", want_valid);
    if (!$feof(in_file) || fields > 0) begin
      $fatal(1, "FAIL: engine_cmul vectors end early or do not parse at line %0d", cycle + 1);
    end
    if (products == 0) begin
      $fatal(1, "FAIL: engine_cmul compared no products");
    end
    if (errors != 0 || four_errors != 0) begin
      $fatal(1, "FAIL: engine_cmul %0d mismatches against the model, %0d against the four-product form", errors,
             four_errors);
    end
    $display("PASS: engine_cmul (A_W %0d, B_W %0d, P_W %0d) %0d products, %0d cycles, equal to the four-product form",
             A_W, B_W, P_W, products, cycle);
    $finish;
  end

endmodule
