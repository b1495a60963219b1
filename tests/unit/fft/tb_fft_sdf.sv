// Unit testbench of fft_sdf: plays a stimulus file and records every output cycle
`timescale 1ns / 1ps

module tb_fft_sdf
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH,
  parameter bit INVERSE = 0
);

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         in_start = 1'b0;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic         out_start;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;

  fft_sdf #(.W(W), .INVERSE(INVERSE)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_start (out_start),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #4 clk = !clk;

  // one word per cycle: clear, in_start, re, im
  logic [2*W+1:0] stimulus [MAX_CYCLES];
  string          stimulus_file;
  string          response_file;
  int             cycles;
  int             response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    $fwrite(response, "latency %0d\n", dut.FFT_LATENCY);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Inputs change and outputs are sampled at the falling edge, so line n of
    // the response shows the registered outputs of cycle n.
    for (int n = 0; n < cycles; n++) begin
      {clear, in_start, in_re, in_im} = stimulus[n];
      $fwrite(response, "%b %h %h\n", out_start, out_re, out_im);
      @(negedge clk);
    end

    $fclose(response);
    $finish;
  end

endmodule
