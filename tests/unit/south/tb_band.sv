// Testbench of the whole south band, built from the top level's own south band region
module tb_band;
  import liger_rfi_pkg::*;

  localparam int W = DATAPATH_WIDTH;

  logic                      clk = 1'b0;
  logic                      clk_rst_n = 1'b1;
  logic                      scan_en = 1'b0;
  logic                      datapath_clear = 1'b0;
  logic                      spectrum_start = 1'b0;
  logic [W-1:0]              spectrum_re = '0;
  logic [W-1:0]              spectrum_im = '0;
  logic                      cleaned_start;
  logic [W-1:0]              cleaned_re;
  logic [W-1:0]              cleaned_im;

  logic                      snap_valid = 1'b0;
  logic                      snap_flag_en = 1'b0;
  logic [LOG_WIDTH-1:0]      snap_threshold = '0;
  logic [INTERVAL_WIDTH-1:0] snap_interval = '0;
  logic                      snap_clear = 1'b0;
  logic                      snap_probe_valid = 1'b0;
  logic [FRAME_BITS-1:0]     snap_probe_bin = '0;
  logic                      configured = 1'b0;

  logic                      stat_send;
  logic                      stat_frame_valid;
  logic [15:0]               stat_frame_number;
  logic [9:0]                stat_flag_count;
  logic [2:0]                stat_joined;
  logic                      stat_active;
  logic                      stat_probe_valid;
  logic [FRAME_BITS-1:0]     stat_probe_bin;
  logic [15:0]               stat_probe_word;

  always #4 clk = ~clk;

  `include "south_region.svh"

  int    input_file;
  int    output_file;
  string input_path;
  string output_path;
  logic                      reset_bit;
  logic                      clear_bit;
  logic                      start_bit;
  logic [W-1:0]              re_word;
  logic [W-1:0]              im_word;
  logic                      valid_bit;
  logic                      flag_bit;
  logic [LOG_WIDTH-1:0]      threshold_word;
  logic [INTERVAL_WIDTH-1:0] interval_word;
  logic                      history_bit;
  logic                      probe_bit;
  logic [FRAME_BITS-1:0]     probe_word;

  initial begin
    if (!$value$plusargs("input=%s", input_path) || !$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "tb_band: +input= and +output= are needed");
    end
    input_file = $fopen(input_path, "r");
    output_file = $fopen(output_path, "w");
    #1 clk_rst_n = 1'b0;
    while ($fscanf(input_file, "%h %h %h %h %h %h %h %h %h %h %h %h", reset_bit, clear_bit, start_bit,
                   re_word, im_word, valid_bit, flag_bit, threshold_word, interval_word, history_bit,
                   probe_bit, probe_word) == 12) begin
      @(negedge clk);
      clk_rst_n = !reset_bit;
      datapath_clear = clear_bit;
      spectrum_start = start_bit;
      spectrum_re = re_word;
      spectrum_im = im_word;
      snap_valid = valid_bit;
      if (reset_bit) begin
        configured = 1'b0;
      end
      if (valid_bit) begin
        configured = 1'b1;
        snap_flag_en = flag_bit;
        snap_threshold = threshold_word;
        snap_interval = interval_word;
        snap_clear = history_bit;
        snap_probe_valid = probe_bit;
        snap_probe_bin = probe_word;
      end
    end
    @(negedge clk);
    $fclose(output_file);
    $finish;
  end

  always @(posedge clk) begin
    $fwrite(output_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", cleaned_start, cleaned_re, cleaned_im,
            median_enable, stat_send, stat_frame_valid, stat_frame_number, stat_flag_count, stat_joined,
            stat_active, stat_probe_valid, stat_probe_bin, stat_probe_word);
  end

endmodule
