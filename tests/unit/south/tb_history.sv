// Unit testbench of history_banks: schedule, log power and snapshots from a file, windows out to a file
module tb_history
  import liger_rfi_pkg::*;
#(
  parameter int JUDGE_DELAY = 520
);

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      spectrum_start = 1'b0;
  logic [LOG_WIDTH-1:0]      power = '0;
  logic                      snap_valid = 1'b0;
  logic                      snap_flag_en = 1'b0;
  logic [LOG_WIDTH-1:0]      snap_threshold = '0;
  logic [INTERVAL_WIDTH-1:0] snap_interval = '0;
  logic                      snap_clear = 1'b0;
  logic                      configured = 1'b0;

  logic [24:0][15:0]         values;
  logic                      median_enable;
  logic                      background_start;
  logic                      judge_active;
  logic [LOG_WIDTH-1:0]      judge_threshold;
  logic [2:0]                judge_joined;

  always #4 clk = ~clk;

  history_banks #(.JUDGE_DELAY(JUDGE_DELAY)) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (1'b0),
    .spectrum_start   (spectrum_start),
    .power            (power),
    .snap_valid       (snap_valid),
    .snap_flag_en     (snap_flag_en),
    .snap_threshold   (snap_threshold),
    .snap_interval    (snap_interval),
    .snap_clear       (snap_clear),
    .configured       (configured),
    .values           (values),
    .median_enable    (median_enable),
    .background_start (background_start),
    .judge_active     (judge_active),
    .judge_threshold  (judge_threshold),
    .judge_joined     (judge_joined)
  );

  int    input_file;
  int    output_file;
  string input_path;
  string output_path;
  logic  start_bit;
  logic  valid_bit;
  logic  flag_bit;
  logic  clear_bit;
  logic [LOG_WIDTH-1:0]      power_word;
  logic [LOG_WIDTH-1:0]      threshold_word;
  logic [INTERVAL_WIDTH-1:0] interval_word;

  initial begin
    if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "tb_history: +input= and +output= are needed");
    end
    input_file = $fopen(input_path, "r");
    output_file = $fopen(output_path, "w");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(input_file, "%h %h %h %h %h %h %h", start_bit, power_word, valid_bit, flag_bit,
                   threshold_word, interval_word, clear_bit) == 7) begin
      @(negedge clk);
      spectrum_start = start_bit;
      power = power_word;
      snap_valid = valid_bit;
      if (valid_bit) begin
        configured = 1'b1;
        snap_flag_en = flag_bit;
        snap_threshold = threshold_word;
        snap_interval = interval_word;
        snap_clear = clear_bit;
      end
    end
    @(negedge clk);
    $fclose(output_file);
    $finish;
  end

  // windows are delayed by the median latency so that each line holds one bin
  logic [MEDIAN_LATENCY-1:0][24:0][15:0] delayed;
  logic                                  started = 1'b0;

  always @(posedge clk) begin
    delayed <= {delayed[MEDIAN_LATENCY-2:0], values};
    if (background_start) begin
      started <= 1'b1;
    end
    if (background_start || started) begin
      $fwrite(output_file, "%h %h %h %h %h", background_start, judge_active, judge_threshold,
              judge_joined, median_enable);
      for (int k = 0; k < 25; k++) begin
        $fwrite(output_file, " %h", delayed[MEDIAN_LATENCY-1][k]);
      end
      $fwrite(output_file, "\n");
    end
  end

endmodule
