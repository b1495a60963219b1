// Liger-RFI top level: median-filtered spectral RFI flagger for one polarization
module liger_rfi
  import liger_rfi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = DATAPATH_WIDTH;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic clk_rst_n;
  logic hclk_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_n)
  );

  // configuration and status between the clock domains
  logic                      reg_flag_en;
  logic [LOG_WIDTH-1:0]      reg_threshold;
  logic [INTERVAL_WIDTH-1:0] reg_interval;
  logic                      reg_clear;
  logic                      reg_probe_valid;
  logic [FRAME_BITS-1:0]     reg_probe_bin;
  logic [PROBE_TAG_BITS-1:0] reg_probe_tag;
  logic                      reg_config_changed;
  logic                      config_taken;

  logic                      snap_valid;
  logic                      snap_flag_en;
  logic [LOG_WIDTH-1:0]      snap_threshold;
  logic [INTERVAL_WIDTH-1:0] snap_interval;
  logic                      snap_clear;
  logic                      snap_probe_valid;
  logic [FRAME_BITS-1:0]     snap_probe_bin;
  logic [PROBE_TAG_BITS-1:0] snap_probe_tag;
  logic                      configured;

  logic                      stat_send;
  logic                      stat_frame_valid;
  logic [15:0]               stat_frame_number;
  logic [9:0]                stat_flag_count;
  logic [2:0]                stat_joined;
  logic                      stat_active;
  logic                      stat_probe_valid;
  logic [FRAME_BITS-1:0]     stat_probe_bin;
  logic [PROBE_TAG_BITS-1:0] stat_probe_tag;
  logic                      probe_drop;
  logic [15:0]               stat_probe_word;
  logic                      cadence_error;
  logic                      schedule_restart;

  logic                      msg_valid;
  logic                      msg_frame_valid;
  logic [15:0]               msg_frame_number;
  logic [9:0]                msg_flag_count;
  logic [2:0]                msg_joined;
  logic                      msg_active;
  logic                      msg_configured;
  logic                      msg_probe_valid;
  logic [FRAME_BITS-1:0]     msg_probe_bin;
  logic [PROBE_TAG_BITS-1:0] msg_probe_tag;
  logic [15:0]               msg_probe_word;
  logic                      msg_cadence_error;
  logic                      msg_schedule_restart;

  ahb_regs u_regs (
    .hclk                 (hclk),
    .bus_rst_n            (hresetn),
    .rst_n                (hclk_rst_n),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .irq                  (irq),
    .flag_en              (reg_flag_en),
    .threshold            (reg_threshold),
    .interval             (reg_interval),
    .clear                (reg_clear),
    .probe_valid          (reg_probe_valid),
    .probe_bin            (reg_probe_bin),
    .probe_send_tag       (reg_probe_tag),
    .config_changed       (reg_config_changed),
    .config_taken         (config_taken),
    .msg_valid            (msg_valid),
    .msg_frame_valid      (msg_frame_valid),
    .msg_frame_number     (msg_frame_number),
    .msg_flag_count       (msg_flag_count),
    .msg_joined           (msg_joined),
    .msg_active           (msg_active),
    .msg_configured       (msg_configured),
    .msg_probe_valid      (msg_probe_valid),
    .msg_probe_bin        (msg_probe_bin),
    .msg_probe_tag        (msg_probe_tag),
    .msg_probe_word       (msg_probe_word),
    .msg_cadence_error    (msg_cadence_error),
    .msg_schedule_restart (msg_schedule_restart)
  );

  config_sync u_config_sync (
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .flag_en          (reg_flag_en),
    .threshold        (reg_threshold),
    .interval         (reg_interval),
    .clear            (reg_clear),
    .probe_valid      (reg_probe_valid),
    .probe_bin        (reg_probe_bin),
    .probe_tag        (reg_probe_tag),
    .config_changed   (reg_config_changed),
    .config_taken     (config_taken),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .snap_valid       (snap_valid),
    .snap_flag_en     (snap_flag_en),
    .snap_threshold   (snap_threshold),
    .snap_interval    (snap_interval),
    .snap_clear       (snap_clear),
    .snap_probe_valid (snap_probe_valid),
    .snap_probe_bin   (snap_probe_bin),
    .snap_probe_tag   (snap_probe_tag),
    .configured       (configured)
  );

  status_sync u_status_sync (
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .send                 (stat_send),
    .frame_valid          (stat_frame_valid),
    .frame_number         (stat_frame_number),
    .flag_count           (stat_flag_count),
    .joined               (stat_joined),
    .active               (stat_active),
    .configured           (configured),
    .probe_valid          (stat_probe_valid),
    .probe_bin            (stat_probe_bin),
    .probe_tag            (stat_probe_tag),
    .probe_word           (stat_probe_word),
    .probe_drop           (probe_drop),
    .cadence_error        (cadence_error),
    .schedule_restart     (schedule_restart),
    .hclk                 (hclk),
    .hclk_rst_n           (hclk_rst_n),
    .msg_valid            (msg_valid),
    .msg_frame_valid      (msg_frame_valid),
    .msg_frame_number     (msg_frame_number),
    .msg_flag_count       (msg_flag_count),
    .msg_joined           (msg_joined),
    .msg_active           (msg_active),
    .msg_configured       (msg_configured),
    .msg_probe_valid      (msg_probe_valid),
    .msg_probe_bin        (msg_probe_bin),
    .msg_probe_tag        (msg_probe_tag),
    .msg_probe_word       (msg_probe_word),
    .msg_cadence_error    (msg_cadence_error),
    .msg_schedule_restart (msg_schedule_restart)
  );

  // north band: framer and forward FFT
  logic         datapath_clear;
  logic         frame_start;
  logic [W-1:0] frame_i;
  logic [W-1:0] frame_q;

  input_framer u_framer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .clear            (datapath_clear),
    .cadence_error    (cadence_error),
    .schedule_restart (schedule_restart),
    .frame_start      (frame_start),
    .frame_i          (frame_i),
    .frame_q          (frame_q)
  );

  logic         spectrum_start;
  logic [W-1:0] spectrum_re;
  logic [W-1:0] spectrum_im;

  fft_sdf #(.INVERSE(0)) u_fft_fwd (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_start  (frame_start),
    .in_re     (frame_i),
    .in_im     (frame_q),
    .out_start (spectrum_start),
    .out_re    (spectrum_re),
    .out_im    (spectrum_im)
  );

  // south band: reorder, log power, history, median and flagger
  logic         cleaned_start;
  logic [W-1:0] cleaned_re;
  logic [W-1:0] cleaned_im;

  // SOUTH BAND BEGIN
  // Cycles from a frame's spectrum_start to the compare of its bin 0: one frame plus
  // the reorder read (4) and the log power stages (4). The history read is timed from it.
  localparam int JUDGE_DELAY = 520;

  logic         ordered_start;
  logic [W-1:0] ordered_re;
  logic [W-1:0] ordered_im;

  bin_reorder u_reorder (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .clear     (datapath_clear),
    .in_start  (spectrum_start),
    .in_re     (spectrum_re),
    .in_im     (spectrum_im),
    .out_start (ordered_start),
    .out_re    (ordered_re),
    .out_im    (ordered_im)
  );

  logic                 power_start;
  logic [LOG_WIDTH-1:0] power;
  logic [W-1:0]         power_re;
  logic [W-1:0]         power_im;

  log_power u_logpow (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .clear     (datapath_clear),
    .in_start  (ordered_start),
    .in_re     (ordered_re),
    .in_im     (ordered_im),
    .out_start (power_start),
    .out_power (power),
    .out_re    (power_re),
    .out_im    (power_im)
  );

  logic [24:0][LOG_WIDTH-1:0] median_values;
  logic [LOG_WIDTH-1:0]       background;
  logic                       median_enable;
  logic                       background_start;
  logic                       judge_active;
  logic [LOG_WIDTH-1:0]       judge_threshold;
  logic [2:0]                 judge_joined;

  history_banks #(.JUDGE_DELAY(JUDGE_DELAY)) u_history (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .clear            (datapath_clear),
    .spectrum_start   (spectrum_start),
    .power            (power),
    .snap_valid       (snap_valid),
    .snap_flag_en     (snap_flag_en),
    .snap_threshold   (snap_threshold),
    .snap_interval    (snap_interval),
    .snap_clear       (snap_clear),
    .configured       (configured),
    .values           (median_values),
    .median_enable    (median_enable),
    .background_start (background_start),
    .judge_active     (judge_active),
    .judge_threshold  (judge_threshold),
    .judge_joined     (judge_joined)
  );

  median25 u_median (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (median_enable),
    .values  (median_values),
    .median  (background)
  );

  flagger u_flagger (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clear             (datapath_clear),
    .power_start       (power_start),
    .power             (power),
    .bin_re            (power_re),
    .bin_im            (power_im),
    .background_start  (background_start),
    .background        (background),
    .judge_active      (judge_active),
    .judge_threshold   (judge_threshold),
    .judge_joined      (judge_joined),
    .snap_valid        (snap_valid),
    .snap_probe_valid  (snap_probe_valid),
    .snap_probe_bin    (snap_probe_bin),
    .snap_probe_tag    (snap_probe_tag),
    .cleaned_start     (cleaned_start),
    .cleaned_re        (cleaned_re),
    .cleaned_im        (cleaned_im),
    .stat_send         (stat_send),
    .stat_frame_valid  (stat_frame_valid),
    .stat_frame_number (stat_frame_number),
    .stat_flag_count   (stat_flag_count),
    .stat_joined       (stat_joined),
    .stat_active       (stat_active),
    .stat_probe_valid  (stat_probe_valid),
    .stat_probe_bin    (stat_probe_bin),
    .stat_probe_tag    (stat_probe_tag),
    .stat_probe_word   (stat_probe_word),
    .probe_drop        (probe_drop)
  );
  // SOUTH BAND END

  // north band: inverse FFT and overlap-add
  logic         rebuilt_start;
  logic [W-1:0] rebuilt_re;
  logic [W-1:0] rebuilt_im;

  fft_sdf #(.INVERSE(1)) u_fft_inv (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .clear     (datapath_clear),
    .in_start  (cleaned_start),
    .in_re     (cleaned_re),
    .in_im     (cleaned_im),
    .out_start (rebuilt_start),
    .out_re    (rebuilt_re),
    .out_im    (rebuilt_im)
  );

  overlap_add u_overlap (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .clear     (datapath_clear),
    .scan_en   (scan_en),
    .in_start  (rebuilt_start),
    .in_re     (rebuilt_re),
    .in_im     (rebuilt_im),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

endmodule
