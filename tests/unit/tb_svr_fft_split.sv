// Compares svr_fft_split cycle by cycle with vectors from the numerics model.
module tb_svr_fft_split #(
  parameter bit ERROR = 1'b0,  // error spectrum settings instead of the input spectrum's
  parameter int MULT_STAGES = 2
);

  localparam int OUT_W = ERROR ? svr_pkg::ESPEC_W : svr_pkg::SPEC_W;
  localparam int SHIFT = ERROR ? svr_pkg::ESPEC_SHIFT : svr_pkg::SPEC_SHIFT;

  localparam int W = svr_pkg::FFT_W;

  logic                    clk;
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
    .OUT_W(OUT_W),
    .SHIFT(SHIFT),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string            prefix;
    int               in_file;
    int               exp_file;
    int               cycle;
    int               errors;
    int               compared;
    int               fields;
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
      $fatal(1, "FAIL: +vectors=PREFIX not given");
    end
    in_file = $fopen({prefix, "_in.txt"}, "r");
    exp_file = $fopen({prefix, "_exp.txt"}, "r");
    if (in_file == 0 || exp_file == 0) begin
      $fatal(1, "FAIL: cannot open vectors %s", prefix);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    errors = 0;
    compared = 0;
    while (!$feof(in_file)) begin
      @(negedge clk);
      fields = $fscanf(exp_file, "%h %h %h\n", want_valid, want_re, want_im);
      if (fields != 3) begin
        $fatal(1, "FAIL: expected-value file ends at cycle %0d", cycle);
      end
      if (out_valid !== want_valid || (want_valid && (x_re !== want_re || x_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: valid %b x %h %h, expected %b %h %h",
                   cycle, out_valid, x_re, x_im, want_valid, want_re, want_im);
        end
      end
      compared += int'(want_valid);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_k, next_zk_re, next_zk_im,
                       next_zm_re, next_zm_im);
      if (fields != 6) begin
        break;
      end
      in_valid = next_valid;
      k = next_k;
      zk_re = next_zk_re;
      zk_im = next_zk_im;
      zm_re = next_zm_re;
      zm_im = next_zm_im;
      cycle++;
    end

    if (compared == 0) begin
      $fatal(1, "FAIL: no compared were compared");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: svr_fft_split (OUT_W %0d, SHIFT %0d) %0d mismatches in %0d cycles", OUT_W, SHIFT,
             errors, cycle);
    end
    $display("PASS: svr_fft_split (OUT_W %0d, SHIFT %0d) %0d cycles, %0d bins, LATENCY %0d", OUT_W, SHIFT, cycle,
             compared, u_dut.LATENCY);
    $finish;
  end

endmodule
