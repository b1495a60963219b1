// Unit testbench of log_power: one (I, Q) pair a cycle from a file, log power out to a file
module tb_log_power;
  import liger_rfi_pkg::*;

  localparam int W = DATAPATH_WIDTH;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_start = 1'b0;
  logic [W-1:0]         in_re = '0;
  logic [W-1:0]         in_im = '0;
  logic                 out_start;
  logic [LOG_WIDTH-1:0] out_power;
  logic [W-1:0]         out_re;
  logic [W-1:0]         out_im;

  always #4 clk = ~clk;

  log_power u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_start (out_start),
    .out_power (out_power),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  int    input_file;
  int    output_file;
  string input_path;
  string output_path;
  int    count;
  logic  started = 1'b0;

  initial begin
    if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "tb_log_power: +input= and +output= are needed");
    end
    input_file = $fopen(input_path, "r");
    output_file = $fopen(output_path, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    in_start = 1'b1;
    while ($fscanf(input_file, "%h %h", in_re, in_im) == 2) begin
      @(negedge clk);
      in_start = 1'b0;
    end
    repeat (8) @(negedge clk);
    $fclose(output_file);
    $finish;
  end

  // every output from the start pulse on, with the bin that came along
  always @(posedge clk) begin
    if (out_start) begin
      started <= 1'b1;
    end
    if (out_start || started) begin
      $fwrite(output_file, "%h %h %h %h\n", out_start, out_power, out_re, out_im);
    end
  end

endmodule
