// Compares svr_ifft_pre cycle by cycle with vectors from the numerics model.
module tb_svr_ifft_pre #(
  parameter int MULT_STAGES = 2
);

  localparam int W = svr_pkg::FFT_W;

  logic                clk;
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string        prefix;
    int           in_file;
    int           exp_file;
    int           cycle;
    int           errors;
    int           compared;
    int           fields;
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
      if (out_valid !== want_valid || (want_valid && (z_re !== want_re || z_im !== want_im))) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: valid %b z %h %h, expected %b %h %h",
                   cycle, out_valid, z_re, z_im, want_valid, want_re, want_im);
        end
      end
      compared += int'(want_valid);
      fields = $fscanf(in_file, "%h %h %h %h %h %h\n", next_valid, next_k, next_yk_re, next_yk_im,
                       next_ym_re, next_ym_im);
      if (fields != 6) begin
        break;
      end
      in_valid = next_valid;
      k = next_k;
      yk_re = next_yk_re;
      yk_im = next_yk_im;
      ym_re = next_ym_re;
      ym_im = next_ym_im;
      cycle++;
    end

    if (compared == 0) begin
      $fatal(1, "FAIL: no compared were compared");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: svr_ifft_pre %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: svr_ifft_pre %0d cycles, %0d bins, LATENCY %0d", cycle, compared, u_dut.LATENCY);
    $finish;
  end

endmodule
