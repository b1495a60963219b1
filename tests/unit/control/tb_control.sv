// Unit test of the registers with both crossings: snapshots, messages, probes and resets
`timescale 1ns / 1ps

module tb_control;
  import liger_rfi_pkg::*;
  import ahb_test_pkg::*;

  localparam real HCLK_PERIOD  = 20.0;
  localparam real CLK_PERIOD   = 8.0;
  localparam real RESET_LENGTH = 10 * HCLK_PERIOD;

  localparam logic [7:0] CTRL_ADDRESS            = 8'h04;
  localparam logic [7:0] THRESHOLD_ADDRESS       = 8'h08;
  localparam logic [7:0] RECORD_INTERVAL_ADDRESS = 8'h0C;
  localparam logic [7:0] STATUS_ADDRESS          = 8'h10;
  localparam logic [7:0] IRQ_ENABLE_ADDRESS      = 8'h14;
  localparam logic [7:0] FRAME_STATS_ADDRESS     = 8'h18;
  localparam logic [7:0] PROBE_ADDRESS           = 8'h1C;
  localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;
  localparam logic [7:0] HISTORY_ADDRESS         = 8'h24;

  localparam int HCLK_RESET = 0;
  localparam int CLK_RESET  = 1;
  localparam int BOTH_RESETS = 2;

  int errors = 0;
  int checks = 0;

  // Monitors start once the first clock edges of the initial reset have cleared the random start
  // state; until then a flop with an asynchronous reset that starts low has seen no reset edge.
  bit monitors_on = 1'b0;

  initial begin
    #(RESET_LENGTH / 2);
    monitors_on = 1'b1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // clocks with random phases; a shift stretches one low phase to move the phase between them
  logic hclk = 1'b0;
  logic clk = 1'b0;
  real  hclk_shift = 0.0;
  real  clk_shift = 0.0;

  initial begin
    #($urandom_range(0, 19999) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2 + hclk_shift);
      hclk_shift = 0.0;
    end
  end

  initial begin
    #($urandom_range(0, 7999) / 1000.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2 + clk_shift);
      clk_shift = 0.0;
    end
  end

  task automatic shift_phases();
    hclk_shift = $urandom_range(0, 19999) / 1000.0;
    clk_shift  = $urandom_range(0, 7999) / 1000.0;
  endtask

  // resets
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic hclk_rst_n;
  logic clk_rst_n;

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (hclk_rst_n)
  );

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (clk_rst_n)
  );

  // bus
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  ahb_master u_master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // units under test, connected as in the top level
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

  logic                      stat_send = 1'b0;
  logic                      stat_frame_valid = 1'b0;
  logic [15:0]               stat_frame_number = '0;
  logic [9:0]                stat_flag_count = '0;
  logic [2:0]                stat_joined = '0;
  logic                      stat_active = 1'b0;
  logic                      stat_probe_valid = 1'b0;
  logic [FRAME_BITS-1:0]     stat_probe_bin = '0;
  logic [PROBE_TAG_BITS-1:0] stat_probe_tag = '0;
  logic [15:0]               stat_probe_word = '0;
  logic                      probe_drop;
  logic                      cadence_error = 1'b0;
  logic                      schedule_restart = 1'b0;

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
    .scan_en              (1'b0),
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

  // snapshot record: {probe_tag, flag_en, threshold, interval, clear, probe_valid, probe_bin}
  typedef logic [35:0] snapshot_t;

  function automatic snapshot_t register_snapshot();
    return {reg_probe_tag, reg_flag_en, reg_threshold, reg_interval, reg_clear, reg_probe_valid, reg_probe_bin};
  endfunction

  function automatic snapshot_t received_snapshot();
    return {snap_probe_tag, snap_flag_en, snap_threshold, snap_interval, snap_clear, snap_probe_valid, snap_probe_bin};
  endfunction

  function automatic snapshot_t payload_snapshot();
    return {u_config_sync.payload_probe_tag, u_config_sync.payload_flag_en, u_config_sync.payload_threshold,
            u_config_sync.payload_interval, u_config_sync.payload_clear, u_config_sync.payload_probe_valid,
            u_config_sync.payload_probe_bin};
  endfunction

  // statistics fields follow from the frame number, so a mixed message shows
  function automatic logic [9:0] count_of(input logic [15:0] number);
    return 10'(number * 16'd7 + 16'd3);
  endfunction

  function automatic logic [2:0] joined_of(input logic [15:0] number);
    return 3'(number % 16'd6);
  endfunction

  function automatic logic active_of(input logic [15:0] number);
    return ^number;
  endfunction

  // monitors of the snapshot crossing
  snapshot_t loaded_snapshot;
  bit        snapshot_loaded = 1'b0;
  bit        payload_reloaded = 1'b0;
  snapshot_t previous_payload;
  snapshot_t received_snapshots[$];
  int        snapshot_count = 0;
  realtime   load_time = 0;
  realtime   snapshot_time = 0;

  always @(posedge hclk) begin
    if (monitors_on && config_taken) begin
      check(hclk_rst_n == 1'b1, "snapshot load during hclk reset");
      loaded_snapshot  = register_snapshot();
      snapshot_loaded  = 1'b1;
      payload_reloaded = 1'b1;
      load_time        = $realtime;
    end
  end

  // the payload changes only in the cycle in which the request rises
  always @(negedge hclk) begin
    if (monitors_on && snapshot_loaded && !payload_reloaded) begin
      check(payload_snapshot() === previous_payload, "snapshot payload changed without a load");
    end
    previous_payload = payload_snapshot();
    payload_reloaded = 1'b0;
  end

  always @(posedge clk) begin
    if (monitors_on && snap_valid) begin
      check(snapshot_loaded && received_snapshot() == loaded_snapshot,
            $sformatf("snapshot %09h is not the one loaded, %09h", received_snapshot(), loaded_snapshot));
      check(configured == 1'b1, "configured low with a snapshot");
      received_snapshots.push_back(received_snapshot());
      snapshot_count++;
      snapshot_time = $realtime;
    end
    if (monitors_on && clk_rst_n) begin
      check(!$isunknown({snap_valid, snap_flag_en, snap_threshold, snap_interval, snap_clear,
                         snap_probe_valid, snap_probe_bin, snap_probe_tag, configured}), "unknown clk output after reset");
    end
    if (monitors_on && !clk_rst_n) begin
      check(configured == 1'b0 && snap_valid == 1'b0, "clk side configured during rst_n");
    end
  end

  // Request numbers, kept by the reference of the hclk side below. Every request sent gets the
  // next number, and loaded_request is the one carried by the last snapshot loaded (0 for none).
  int request_count = 0;
  int latest_request = 0;
  int loaded_request = 0;

  // clk side model of the flagger's probe
  typedef struct {
    int                        request;
    logic [PROBE_TAG_BITS-1:0] tag;
    realtime                   captured_at;
  } capture_t;

  bit                        probe_active = 1'b0;
  bit                        probe_armed = 1'b0;
  logic [FRAME_BITS-1:0]     armed_bin = '0;
  logic [PROBE_TAG_BITS-1:0] armed_tag = '0;
  int                        armed_request = 0;
  bit                        result_pending = 1'b0;
  logic [15:0]               result_word = '0;
  capture_t                  captures[logic [15:0]];
  realtime                   request_arrivals[int];
  int                        model_drops = 0;
  int                        kept_after_capture = 0;
  logic                      probe_same;

  // A snapshot with the active request leaves the probe alone, also after its capture. Any other
  // snapshot drops the result not yet sent, here and through probe_drop in status_sync.
  assign probe_same = snap_probe_valid && probe_active && snap_probe_tag == armed_tag && snap_probe_bin == armed_bin;
  assign probe_drop = snap_valid && !probe_same;

  // The active request changes by nonblocking assignment, because status_sync samples
  // probe_drop on the same edge.
  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      probe_active   <= 1'b0;
      armed_bin      <= '0;
      armed_tag      <= '0;
      probe_armed    = 1'b0;
      result_pending = 1'b0;
    end else if (probe_drop) begin
      probe_active <= snap_probe_valid;
      armed_bin    <= snap_probe_bin;
      armed_tag    <= snap_probe_tag;
      probe_armed  = snap_probe_valid;
      if (result_pending) begin
        model_drops++;
      end
      result_pending = 1'b0;
      armed_request  = snap_probe_valid ? loaded_request : 0;
      if (snap_probe_valid && !request_arrivals.exists(armed_request)) begin
        request_arrivals[armed_request] = $realtime;
      end
    end else if (snap_valid && !probe_armed) begin
      kept_after_capture++;
    end
  end

  // monitors of the message crossing
  logic [15:0] next_frame = 16'd1;
  logic [15:0] last_frame = 16'd0;
  logic [6:0]  next_probe_sequence = 7'd0;
  int          lost_probes = 0;
  int          dropped_probes = 0;
  int          delivered_probes = 0;
  int          cadence_pulses = 0;
  int          restart_pulses = 0;
  int          cadence_messages = 0;
  int          restart_messages = 0;
  int          message_count = 0;
  bit          message_loaded = 1'b0;
  bit          message_reloaded = 1'b0;
  logic [61:0] previous_message_payload;
  realtime     message_load_time = 0;
  realtime     message_time = 0;

  function automatic logic [61:0] message_payload();
    return {u_status_sync.payload_frame_valid, u_status_sync.payload_frame_number,
            u_status_sync.payload_flag_count, u_status_sync.payload_joined, u_status_sync.payload_active,
            u_status_sync.payload_configured, u_status_sync.payload_probe_valid,
            u_status_sync.payload_probe_bin, u_status_sync.payload_probe_tag, u_status_sync.payload_probe_word,
            u_status_sync.payload_cadence_error, u_status_sync.payload_schedule_restart};
  endfunction

  always @(posedge clk) begin
    if (monitors_on && u_status_sync.load) begin
      check(clk_rst_n == 1'b1, "message load during rst_n");
      message_loaded    = 1'b1;
      message_reloaded  = 1'b1;
      message_load_time = $realtime;
    end
  end

  always @(negedge clk) begin
    if (monitors_on && message_loaded && !message_reloaded) begin
      check(message_payload() === previous_message_payload, "message payload changed without a load");
    end
    previous_message_payload = message_payload();
    message_reloaded = 1'b0;
  end

  // results given to status_sync, marked by a drop that may have cleared them
  typedef struct {
    logic [15:0]               word;
    logic [PROBE_TAG_BITS-1:0] tag;
    bit                        droppable;
  } sent_probe_t;

  sent_probe_t sent_probes[$];
  bit          sent_words[logic [15:0]];
  bit          delivered_words[logic [15:0]];
  bit          loaded_words[logic [15:0]];

  // A result already loaded into the message payload is not cleared by a drop.
  always @(posedge clk) begin
    if (monitors_on && clk_rst_n) begin
      if (u_status_sync.load && u_status_sync.probe_pending) begin
        loaded_words[u_status_sync.buffer_probe_word] = 1'b1;
      end
      if (probe_drop) begin
        foreach (sent_probes[i]) begin
          if (!loaded_words.exists(sent_probes[i].word)) begin
            sent_probes[i].droppable = 1'b1;
          end
        end
      end
    end
  end

  bit          found;
  sent_probe_t sent;
  logic [15:0] last_delivered_probe = '0;
  int          unconfigured_messages = 0;

  always @(posedge hclk) begin
    if (monitors_on && msg_valid) begin
      message_count++;
      if (!msg_configured) begin
        unconfigured_messages++;
      end
      message_time = $realtime;
      if (msg_frame_valid) begin
        check(msg_flag_count == count_of(msg_frame_number) && msg_joined == joined_of(msg_frame_number)
              && msg_active == active_of(msg_frame_number),
              $sformatf("message fields do not belong to frame %0d", msg_frame_number));
        check(msg_frame_number > last_frame, $sformatf("frame %0d after frame %0d", msg_frame_number, last_frame));
        last_frame = msg_frame_number;
      end
      if (msg_probe_valid) begin
        found = 1'b0;
        last_delivered_probe = msg_probe_word;
        delivered_words[msg_probe_word] = 1'b1;
        loaded_words.delete(msg_probe_word);
        check(msg_probe_word[8:0] == msg_probe_bin, "probe word does not belong to its bin");
        while (sent_probes.size() > 0 && !found) begin
          sent = sent_probes.pop_front();
          if (sent.word == msg_probe_word) begin
            found = 1'b1;
            check(!sent.droppable, $sformatf("probe result %04h arrived after a drop cleared it", msg_probe_word));
            check(msg_probe_tag == sent.tag,
                  $sformatf("probe result %04h arrived with tag %0d, sent with %0d", msg_probe_word, msg_probe_tag, sent.tag));
          end else if (sent.droppable) begin
            dropped_probes++;
          end else begin
            lost_probes++;
          end
        end
        check(found, $sformatf("probe result %04h delivered twice or never sent", msg_probe_word));
        delivered_probes++;
      end
      if (msg_cadence_error) begin
        cadence_messages++;
      end
      if (msg_schedule_restart) begin
        restart_messages++;
      end
      check(cadence_messages <= cadence_pulses && restart_messages <= restart_pulses, "event without a pulse");
    end
    if (monitors_on && hclk_rst_n) begin
      check(!$isunknown({hreadyout, hresp, irq, hrdata, config_taken, msg_valid, msg_frame_valid,
                         msg_frame_number, msg_flag_count, msg_joined, msg_active, msg_configured,
                         msg_probe_valid, msg_probe_bin, msg_probe_tag, msg_probe_word, msg_cadence_error,
                         msg_schedule_restart, reg_probe_tag}), "unknown hclk output after reset");
    end
    if (monitors_on && !hclk_rst_n) begin
      check(msg_valid == 1'b0, "msg_valid during hresetn");
    end
  end

  // Reference of the hclk side's probe rule. Each falling hclk edge judges the rising edge before
  // it from the values sampled at the falling edge before that edge. The registers run on a gated
  // clock, so their values within the rising edge's own time step are not used. An acceptance
  // shows as a new PROBE_RESULT, since BUSY stays set when a PROBE write meets it.
  typedef struct packed {
    logic                      rst_n;
    logic                      hready;
    logic                      hresp;
    logic                      config_taken;
    logic                      probe_valid;
    logic [FRAME_BITS-1:0]     probe_bin;
    logic [PROBE_TAG_BITS-1:0] send_tag;
    logic                      msg_valid;
    logic                      msg_probe_valid;
    logic [FRAME_BITS-1:0]     msg_probe_bin;
    logic [PROBE_TAG_BITS-1:0] msg_probe_tag;
    logic [15:0]               msg_probe_word;
    logic [31:0]               probe_result;
  } hclk_sample_t;

  hclk_sample_t              before_edge;
  bit                        before_sampled = 1'b0;
  bit                        hclk_reset_seen = 1'b0;
  bit                        data_phase_probe = 1'b0;
  bit                        address_probe = 1'b0;
  bit                        probe_write_pending = 1'b0;
  bit                        tag_known = 1'b0;
  logic [PROBE_TAG_BITS-1:0] loaded_tag = '0;
  logic [PROBE_TAG_BITS-1:0] request_tag = '0;
  bit                        accepted_words[logic [15:0]];
  logic [15:0]               last_accepted_word = '0;
  int                        accepted_probes = 0;
  int                        tag_drops = 0;
  int                        write_meetings = 0;
  int                        write_age = 0;
  int                        longest_write_age = 0;

  function automatic hclk_sample_t sample_hclk();
    hclk_sample_t value;
    value.rst_n           = hclk_rst_n;
    value.hready          = hready;
    value.hresp           = hresp;
    value.config_taken    = config_taken;
    value.probe_valid     = reg_probe_valid;
    value.probe_bin       = reg_probe_bin;
    value.send_tag        = reg_probe_tag;
    value.msg_valid       = msg_valid;
    value.msg_probe_valid = msg_probe_valid;
    value.msg_probe_bin   = msg_probe_bin;
    value.msg_probe_tag   = msg_probe_tag;
    value.msg_probe_word  = msg_probe_word;
    value.probe_result    = {u_regs.result_valid, 6'd0, u_regs.result_bin, u_regs.result_word};
    return value;
  endfunction

  task automatic judge_probe_edge(input hclk_sample_t prior, input hclk_sample_t later);
    bit       write_done;
    bit       offered;
    bit       expected;
    bit       accepted;
    bit       new_request;
    capture_t answer;

    // PROBE write completed on this edge
    write_done = data_phase_probe && prior.hready && prior.rst_n && !prior.hresp;
    if (prior.hready) begin
      data_phase_probe = address_probe;
    end

    if (hclk_reset_seen || !prior.rst_n || !later.rst_n) begin
      hclk_reset_seen     = 1'b0;
      latest_request      = 0;
      probe_write_pending = 1'b0;
      tag_known           = 1'b0;
      return;
    end

    // acceptance
    offered  = prior.msg_valid && prior.msg_probe_valid && prior.probe_valid && latest_request != 0
            && !write_done && prior.msg_probe_bin == prior.probe_bin;
    expected = offered && prior.msg_probe_tag == request_tag;
    accepted = later.probe_result != prior.probe_result;
    if (offered && !expected) begin
      tag_drops++;
    end
    if (prior.msg_valid && prior.msg_probe_valid && prior.probe_valid && write_done) begin
      write_meetings++;
    end
    check(accepted == expected,
          $sformatf("probe result %04h (bin %03h, tag %0d) %s, request %0d (tag %0d)", prior.msg_probe_word,
                    prior.msg_probe_bin, prior.msg_probe_tag, accepted ? "accepted" : "not accepted",
                    latest_request, request_tag));
    check(!(prior.probe_valid && !later.probe_valid) || accepted || write_done, "BUSY fell without a result");
    if (accepted) begin
      accepted_probes++;
      check(later.probe_result == {1'b1, 6'd0, prior.msg_probe_bin, prior.msg_probe_word},
            $sformatf("PROBE_RESULT %08h after result %04h", later.probe_result, prior.msg_probe_word));
      accepted_words[prior.msg_probe_word] = 1'b1;
      last_accepted_word = prior.msg_probe_word;
      check(captures.exists(prior.msg_probe_word),
            $sformatf("accepted probe result %04h is not a capture", prior.msg_probe_word));
      if (captures.exists(prior.msg_probe_word)) begin
        answer = captures[prior.msg_probe_word];
        check(answer.request == latest_request && request_arrivals.exists(latest_request)
              && answer.captured_at > request_arrivals[latest_request],
              $sformatf("capture %04h for request %0d answers request %0d", prior.msg_probe_word,
                        answer.request, latest_request));
      end
    end

    // snapshot load, with a PROBE write on the same edge counted for the next one
    if (probe_write_pending) begin
      write_age++;
    end
    if (prior.config_taken) begin
      new_request = prior.probe_valid && probe_write_pending;
      if (tag_known) begin
        check(prior.send_tag == (new_request ? PROBE_TAG_BITS'(loaded_tag + 1'b1) : loaded_tag),
              $sformatf("snapshot carries tag %0d after tag %0d (new request %0d)", prior.send_tag,
                        loaded_tag, new_request));
      end
      loaded_tag = prior.send_tag;
      tag_known  = 1'b1;
      if (new_request) begin
        request_count++;
        latest_request = request_count;
        request_tag    = prior.send_tag;
      end
      loaded_request = prior.probe_valid ? latest_request : 0;
      if (probe_write_pending) begin
        check(write_age <= 13, $sformatf("PROBE write loaded %0d hclk cycles after it completed", write_age));
        longest_write_age = write_age > longest_write_age ? write_age : longest_write_age;
      end
      probe_write_pending = 1'b0;
    end
    if (write_done && !probe_write_pending) begin
      probe_write_pending = 1'b1;
      write_age           = 0;
    end
  endtask

  always @(negedge hclk_rst_n) begin
    hclk_reset_seen = 1'b1;
  end

  // The master can present an address phase at any time in the cycle, so it is taken at the edge.
  always @(posedge hclk) begin
    address_probe = hsel && htrans[1] && hwrite && haddr == PROBE_ADDRESS && hsize == 3'd2;
  end

  always @(negedge hclk) begin
    hclk_sample_t now;
    now = sample_hclk();
    if (monitors_on && before_sampled) begin
      judge_probe_edge(before_edge, now);
    end
    before_edge    = now;
    before_sampled = 1'b1;
  end

  // clk side stimulus, driven from 1 ns after a clk edge for one cycle
  task automatic drive_stat(input bit frame, input bit probe, input logic [15:0] word, input bit cadence,
                            input bit restart);
    stat_send         = frame | probe;
    stat_frame_valid  = frame;
    stat_frame_number = next_frame;
    stat_flag_count   = count_of(next_frame);
    stat_joined       = joined_of(next_frame);
    stat_active       = active_of(next_frame);
    stat_probe_valid  = probe;
    stat_probe_bin    = word[8:0];
    stat_probe_tag    = armed_tag;
    stat_probe_word   = word;
    cadence_error     = cadence;
    schedule_restart  = restart;
    if (frame) begin
      next_frame = next_frame + 16'd1;
    end
    if (probe) begin
      sent_probes.push_back('{word, armed_tag, 1'b0});
      sent_words[word] = 1'b1;
    end
    if (cadence) begin
      cadence_pulses++;
    end
    if (restart) begin
      restart_pulses++;
    end
  endtask

  task automatic release_stat();
    stat_send         = 1'b0;
    stat_frame_valid  = $urandom_range(0, 1);
    stat_frame_number = 16'($urandom);
    stat_flag_count   = 10'($urandom);
    stat_probe_valid  = $urandom_range(0, 1);
    stat_probe_bin    = 9'($urandom);
    stat_probe_tag    = PROBE_TAG_BITS'($urandom);
    stat_probe_word   = 16'($urandom);
    cadence_error     = 1'b0;
    schedule_restart  = 1'b0;
  endtask

  // a result given to status_sync, not delivered, and marked by a drop since
  function automatic bit cleared_by_drop(input logic [15:0] word);
    foreach (sent_probes[i]) begin
      if (sent_probes[i].word == word) begin
        return sent_probes[i].droppable;
      end
    end
    return 1'b0;
  endfunction

  // a word numbered like a capture but sent without one
  function automatic logic [15:0] loose_word(input logic [FRAME_BITS-1:0] bin);
    logic [15:0] word;
    word = {next_probe_sequence, bin};
    captures.delete(word);
    next_probe_sequence = next_probe_sequence + 7'd1;
    return word;
  endfunction

  // one cycle of statistics, starting 1 ns after the next clk edge
  task automatic clk_send(input bit frame, input bit probe, input logic [FRAME_BITS-1:0] bin,
                          input bit cadence, input bit restart);
    logic [15:0] word;
    @(posedge clk);
    #1;
    word = probe ? loose_word(bin) : 16'd0;
    drive_stat(frame, probe, word, cadence, restart);
    @(posedge clk);
    #1;
    release_stat();
  endtask

  // capture of the armed probe's word, named by its sequence number
  task automatic capture();
    if (probe_armed) begin
      probe_armed    = 1'b0;
      result_pending = 1'b1;
      result_word    = {next_probe_sequence, armed_bin};
      captures[result_word] = '{armed_request, armed_tag, $realtime};
      next_probe_sequence = next_probe_sequence + 7'd1;
    end
  endtask

  task automatic capture_now();
    @(posedge clk);
    #1;
    capture();
  endtask

  // a frame end, which sends the result not yet sent, captured in this frame when asked for
  task automatic flagger_frame(input bit with_capture);
    bit probe;
    @(posedge clk);
    #1;
    if (with_capture) begin
      capture();
    end
    probe          = result_pending;
    result_pending = 1'b0;
    drive_stat(1'b1, probe, result_word, 1'b0, 1'b0);
    @(posedge clk);
    #1;
    release_stat();
  endtask

  function automatic bit link_idle();
    return hclk_rst_n && clk_rst_n
        && !u_config_sync.request && !u_config_sync.acknowledge && !u_config_sync.send_pending
        && !u_config_sync.request_clk && !u_config_sync.acknowledge_hclk
        && !u_status_sync.request && !u_status_sync.acknowledge && !u_status_sync.message_pending
        && !u_status_sync.request_hclk && !u_status_sync.acknowledge_clk;
  endfunction

  // the sender cannot start another snapshot transfer yet
  function automatic bit in_flight();
    return u_config_sync.request || u_config_sync.acknowledge_hclk;
  endfunction

  task automatic wait_quiet(input string where);
    int stable = 0;
    int cycles = 0;
    u_master.idle_until_done();
    while (stable < 8) begin
      @(negedge hclk);
      cycles++;
      stable = link_idle() ? stable + 1 : 0;
      if (cycles > 2000) begin
        check(1'b0, $sformatf("handshakes did not settle (%s)", where));
        return;
      end
    end
  endtask

  // after the links settle the clk side holds the registers' values
  task automatic check_settled(input string where);
    snapshot_t expected;
    snapshot_t actual;
    expected = register_snapshot();
    actual   = received_snapshot();
    check(reg_clear == 1'b0, $sformatf("clear still requested after settling (%s)", where));
    check(configured == 1'b1, $sformatf("clk side not configured (%s)", where));
    // An accepted result sends no snapshot, so the clk side may still hold the answered request.
    if (!reg_probe_valid) begin
      expected[9] = actual[9];
    end
    check(actual[35:11] == expected[35:11] && actual[9:0] == expected[9:0],
          $sformatf("clk side holds %09h, registers %09h (%s)", actual, expected, where));
  endtask

  // a frame after settling reaches the registers in full
  task automatic check_frame_path(input string where);
    logic [15:0] number;
    logic [31:0] value;
    number = next_frame;
    flagger_frame(1'b0);
    wait_quiet(where);
    check(last_frame == number, $sformatf("frame %0d not delivered (%s)", number, where));
    u_master.read_word(FRAME_STATS_ADDRESS, value);
    check(value == {number, 6'd0, count_of(number)}, $sformatf("FRAME_STATS %08h (%s)", value, where));
    u_master.read_word(HISTORY_ADDRESS, value);
    check(value == {23'd0, 1'b1, 3'd0, active_of(number), 1'b0, joined_of(number)},
          $sformatf("HISTORY %08h (%s)", value, where));
  endtask

  // Pulse one or both reset pins for the minimum length, then make an access in the first cycle
  // after each released reset ends: an AHB write right after hresetn rises, and a frame in the
  // first clk cycle after the clk domain leaves reset.
  logic [15:0] first_cycle_frame;
  bit          first_cycle_probe;
  logic [15:0] first_cycle_word;

  task automatic pulse_reset(input int kind);
    result_t     result;
    logic [31:0] tag;
    logic [31:0] value;
    bit          probe;
    if (kind != CLK_RESET) begin
      hresetn = 1'b0;
    end
    if (kind != HCLK_RESET) begin
      rst_n = 1'b0;
    end
    #(RESET_LENGTH);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    value   = $urandom;
    fork
      begin
        if (kind != CLK_RESET) begin
          u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, value, 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern[1:0] == 2'b10 && !result.aborted,
                $sformatf("write in the first cycle after hresetn, pattern %04h", result.pattern));
          check(reg_threshold == value[15:0], "write in the first cycle after hresetn was not performed");
        end
      end
      begin
        if (kind != HCLK_RESET) begin
          @(posedge clk_rst_n);
          #1;
          probe = $urandom_range(0, 1);
          first_cycle_frame = next_frame;
          first_cycle_probe = probe;
          first_cycle_word  = probe ? loose_word(9'h1A5) : 16'd0;
          drive_stat(1'b1, probe, first_cycle_word, 1'b0, 1'b0);
          @(posedge clk);
          #1;
          release_stat();
        end
      end
    join
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      HCLK_RESET: return "hresetn";
      CLK_RESET:  return "rst_n";
      default:    return "both resets";
    endcase
  endfunction

  // tests
  task automatic test_start();
    $display("test: both resets from a random start state");
    wait_quiet("start");
    check(snapshot_count >= 1, "no snapshot after the first reset");
    check_settled("start");
    check_frame_path("start");
  endtask

  task automatic test_meeting_writes();
    logic [31:0] tags[4];
    result_t     result;
    $display("test: writes that meet a snapshot in flight");

    // a write during a transfer follows it with a second transfer
    wait_quiet("before writes in flight");
    received_snapshots.delete();
    u_master.write_word(THRESHOLD_ADDRESS, 32'h1111);
    u_master.write_word(THRESHOLD_ADDRESS, 32'h2222);
    check(in_flight(), "first transfer ended before the second write");
    wait_quiet("writes in flight");
    check(received_snapshots.size() == 2 && received_snapshots[0][32:17] == 16'h1111
          && received_snapshots[1][32:17] == 16'h2222, "old value in flight, then the new one");

    // several writes during a transfer send only the latest values
    received_snapshots.delete();
    u_master.write_word(THRESHOLD_ADDRESS, 32'h3333);
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, 32'h4444, 4'd0, tags[0]);
    u_master.issue(1'b1, 1'b1, RECORD_INTERVAL_ADDRESS, 3'd2, NONSEQ, 32'h0005, 4'd0, tags[1]);
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, 32'h5555, 4'd0, tags[2]);
    u_master.issue(1'b1, 1'b1, CTRL_ADDRESS, 3'd2, NONSEQ, 32'h0001, 4'd0, tags[3]);
    u_master.wait_result(tags[3], result);
    check(in_flight(), "first transfer ended before the last write");
    wait_quiet("several writes");
    check(received_snapshots.size() == 2 && received_snapshots[0][32:17] == 16'h3333
          && received_snapshots[1][33:0] == {1'b1, 16'h5555, 6'd5, 1'b0, 1'b0, 9'd0},
          "only the latest values follow the transfer in flight");

    // HIST_CLEAR twice before the snapshot is taken gives one clear
    received_snapshots.delete();
    u_master.write_word(THRESHOLD_ADDRESS, 32'h6666);
    u_master.write_word(CTRL_ADDRESS, 32'h3);
    u_master.write_word(CTRL_ADDRESS, 32'h3);
    check(in_flight(), "first transfer ended before the clears");
    wait_quiet("two clears");
    check(received_snapshots.size() == 2 && received_snapshots[0][10] == 1'b0 && received_snapshots[1][10] == 1'b1,
          "one clear after two HIST_CLEAR writes");
    u_master.write_word(THRESHOLD_ADDRESS, 32'h7777);
    wait_quiet("after the clear");
    check(received_snapshots.size() == 3 && received_snapshots[2][10] == 1'b0, "clear sent twice");
    check_settled("meeting writes");
  endtask

  task automatic test_probe();
    logic [31:0] value;
    $display("test: probe requests through both crossings");
    u_master.write_word(STATUS_ADDRESS, 32'h7);
    u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h4);

    // a result for the request
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0123);
    wait_quiet("probe request");
    check(probe_armed && armed_bin == 9'h123, "probe not armed by its snapshot");
    flagger_frame(1'b1);
    wait_quiet("probe result");
    u_master.read_word(PROBE_RESULT_ADDRESS, value);
    check(value[31] && value[24:16] == 9'h123 && value[8:0] == 9'h123, $sformatf("PROBE_RESULT %08h", value));
    u_master.read_word(PROBE_ADDRESS, value);
    check(value == 32'h0000_0123, "PROBE still busy after its result");
    check(irq == 1'b1, "PROBE_DONE interrupt");
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // a result for a replaced request is dropped
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0041);
    wait_quiet("first request");
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0042);
    clk_send(1'b0, 1'b1, 9'h041, 1'b0, 1'b0);
    wait_quiet("stale result");
    u_master.read_word(PROBE_ADDRESS, value);
    check(value == 32'h0001_0042, "stale result accepted");
    check(irq == 1'b0, "PROBE_DONE from a stale result");
    check(probe_armed && armed_bin == 9'h042, "new request not armed");
    flagger_frame(1'b1);
    wait_quiet("new result");
    u_master.read_word(PROBE_RESULT_ADDRESS, value);
    check(value[24:16] == 9'h042, $sformatf("PROBE_RESULT %08h for the new request", value));
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // rst_n forgets the armed probe, and the snapshot after rst_n arms it again
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0077);
    wait_quiet("probe before rst_n");
    check(probe_armed, "probe not armed before rst_n");
    pulse_reset(CLK_RESET);
    wait_quiet("probe after rst_n");
    check(probe_armed && armed_bin == 9'h077, "probe not armed again after rst_n");
    flagger_frame(1'b1);
    wait_quiet("result after rst_n");
    u_master.read_word(PROBE_RESULT_ADDRESS, value);
    check(value[31] && value[24:16] == 9'h077, $sformatf("PROBE_RESULT %08h after rst_n", value));
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // hresetn forgets the request, and its late result is dropped
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0099);
    wait_quiet("probe before hresetn");
    pulse_reset(HCLK_RESET);
    wait_quiet("probe after hresetn");
    check(!probe_armed, "probe still armed after the snapshot of reset values");
    clk_send(1'b1, 1'b1, 9'h099, 1'b0, 1'b0);
    wait_quiet("late result");
    u_master.read_word(PROBE_RESULT_ADDRESS, value);
    check(value == 32'd0, $sformatf("late result accepted, PROBE_RESULT %08h", value));
    u_master.read_word(STATUS_ADDRESS, value);
    check(value == 32'd0, "PROBE_DONE from a late result");
    check(lost_probes == 0, "probe result lost without a reset");
    check_settled("probe");
  endtask

  task automatic test_events();
    logic [31:0] value;
    int          count;
    $display("test: events and configured through the message crossing");
    u_master.write_word(STATUS_ADDRESS, 32'h7);
    clk_send(1'b0, 1'b0, 9'd0, 1'b1, 1'b0);
    wait_quiet("cadence error");
    u_master.read_word(STATUS_ADDRESS, value);
    check(value == 32'h1, $sformatf("STATUS %08h after a cadence error", value));
    clk_send(1'b0, 1'b0, 9'd0, 1'b0, 1'b1);
    clk_send(1'b0, 1'b0, 9'd0, 1'b1, 1'b1);
    wait_quiet("schedule restart");
    u_master.read_word(STATUS_ADDRESS, value);
    check(value == 32'h3, $sformatf("STATUS %08h after a schedule restart", value));
    u_master.write_word(STATUS_ADDRESS, 32'h7);

    // rst_n alone is reported as unconfigured, and the next snapshot configures the clk side again
    count = unconfigured_messages;
    pulse_reset(CLK_RESET);
    wait_quiet("configured");
    check(unconfigured_messages > count, "no unconfigured message after rst_n");
    u_master.read_word(HISTORY_ADDRESS, value);
    check(value[8] == 1'b1, "HISTORY.CONFIGURED after rst_n");
    check_settled("events");
  endtask

  // FRAME_STATS read while messages arrive returns one message's fields
  task automatic test_reads_during_messages();
    logic [31:0] value;
    bit          running;
    $display("test: FRAME_STATS reads while messages arrive");
    running = 1'b1;
    fork
      begin
        repeat (200) begin
          flagger_frame(1'b0);
          repeat ($urandom_range(0, 40)) @(posedge clk);
        end
        running = 1'b0;
      end
      begin
        while (running) begin
          u_master.read_word(FRAME_STATS_ADDRESS, value);
          check(value == 32'd0 || (value[9:0] == count_of(value[31:16]) && value[15:10] == 6'd0),
                $sformatf("FRAME_STATS %08h mixes two messages", value));
        end
      end
    join
    wait_quiet("reads during messages");
    check_frame_path("reads during messages");
  endtask

  // handshake latencies, without and with a transfer in flight
  // Times run from the edge that completes the write, or samples send, to the edge on which
  // snap_valid or msg_valid is seen.
  realtime snapshot_idle = 0;
  realtime snapshot_busy = 0;
  realtime message_idle = 0;
  realtime message_busy = 0;

  task automatic test_latency();
    realtime start;
    $display("test: crossing latency");
    repeat (100) begin
      shift_phases();
      wait_quiet("latency");
      u_master.write_word(THRESHOLD_ADDRESS, $urandom);
      start = $realtime - HCLK_PERIOD / 2;
      wait_quiet("latency");
      snapshot_idle = snapshot_time - start > snapshot_idle ? snapshot_time - start : snapshot_idle;
      u_master.write_word(THRESHOLD_ADDRESS, $urandom);
      u_master.write_word(THRESHOLD_ADDRESS, $urandom);
      start = $realtime - HCLK_PERIOD / 2;
      wait_quiet("latency");
      snapshot_busy = snapshot_time - start > snapshot_busy ? snapshot_time - start : snapshot_busy;
      clk_send(1'b1, 1'b0, 9'd0, 1'b0, 1'b0);
      start = $realtime - 1.0;
      wait_quiet("latency");
      message_idle = message_time - start > message_idle ? message_time - start : message_idle;
      clk_send(1'b1, 1'b0, 9'd0, 1'b0, 1'b0);
      clk_send(1'b1, 1'b0, 9'd0, 1'b0, 1'b0);
      start = $realtime - 1.0;
      wait_quiet("latency");
      message_busy = message_time - start > message_busy ? message_time - start : message_busy;
    end
    $display("FIGURE snapshot_latency_ns idle %0.1f busy %0.1f", snapshot_idle, snapshot_busy);
    $display("FIGURE message_latency_ns idle %0.1f busy %0.1f", message_idle, message_busy);
  endtask

  // Each reset alone, and both, asserted at every nanosecond of a snapshot transfer.
  task automatic sweep_snapshot(input int kind);
    logic [31:0] tags[3];
    int          count;
    $display("test: %s in every cycle of a snapshot transfer", reset_name(kind));
    for (int offset = 0; offset < 300; offset++) begin
      shift_phases();
      wait_quiet("before snapshot sweep");
      u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, $urandom, 4'd0, tags[0]);
      u_master.issue(1'b1, 1'b1, RECORD_INTERVAL_ADDRESS, 3'd2, NONSEQ, $urandom, 4'd0, tags[1]);
      u_master.issue(1'b1, 1'b1, CTRL_ADDRESS, 3'd2, NONSEQ, $urandom, 4'd0, tags[2]);
      count = 0;
      while (!config_taken && count < 100) begin
        @(negedge hclk);
        count++;
      end
      check(count < 100, "no snapshot transfer started");
      @(posedge hclk);
      #(offset);
      pulse_reset(kind);
      wait_quiet($sformatf("%s at %0d ns of a snapshot transfer", reset_name(kind), offset));
      check_settled($sformatf("%s at %0d ns of a snapshot transfer", reset_name(kind), offset));
      if (offset % 10 == 0) begin
        check_frame_path($sformatf("%s at %0d ns of a snapshot transfer", reset_name(kind), offset));
      end
    end
  endtask

  // Each reset alone, and both, asserted at every nanosecond of a message transfer.
  task automatic sweep_message(input int kind);
    int count;
    $display("test: %s in every cycle of a message transfer", reset_name(kind));
    for (int offset = 0; offset < 300; offset++) begin
      shift_phases();
      wait_quiet("before message sweep");
      clk_send(1'b1, 1'b1, 9'($urandom), 1'b1, offset % 2 == 1);
      count = 0;
      while (!u_status_sync.load && count < 100) begin
        @(negedge clk);
        count++;
      end
      check(count < 100, "no message transfer started");
      @(posedge clk);
      #(offset);
      pulse_reset(kind);
      wait_quiet($sformatf("%s at %0d ns of a message transfer", reset_name(kind), offset));
      if (kind != HCLK_RESET) begin
        check(last_frame == first_cycle_frame && (!first_cycle_probe || last_delivered_probe == first_cycle_word
                                                  || cleared_by_drop(first_cycle_word)),
              $sformatf("frame sent in the first cycle after rst_n lost (%s at %0d ns, probe %0d delivered %0d cleared %0d)",
                        reset_name(kind), offset, first_cycle_probe, delivered_words.exists(first_cycle_word),
                        cleared_by_drop(first_cycle_word)));
      end
      foreach (sent_probes[i]) begin
        if (sent_probes[i].droppable) begin
          dropped_probes++;
        end else begin
          lost_probes++;
        end
      end
      sent_probes.delete();
      check_settled($sformatf("%s at %0d ns of a message transfer", reset_name(kind), offset));
      check_frame_path($sformatf("%s at %0d ns of a message transfer", reset_name(kind), offset));
    end
  endtask

  // probe requests that meet resets, rewrites and other snapshots
  localparam int FATE_MODEL    = 0;
  localparam int FATE_BUFFER   = 1;
  localparam int FATE_HCLK     = 2;
  localparam int FATE_ACCEPTED = 3;

  // where an old result ended (dropped by the flagger model, cleared in status_sync, dropped at
  // the hclk side, or accepted by the rule)
  function automatic int fate_of(input logic [15:0] word);
    if (accepted_words.exists(word)) begin
      return FATE_ACCEPTED;
    end else if (!sent_words.exists(word)) begin
      return FATE_MODEL;
    end else if (!delivered_words.exists(word)) begin
      return FATE_BUFFER;
    end
    return FATE_HCLK;
  endfunction

  task automatic report_fates(input string name, input int fates[4]);
    $display("FIGURE %s old_result dropped_by_model %0d cleared_in_status_sync %0d dropped_at_hclk %0d accepted %0d",
             name, fates[FATE_MODEL], fates[FATE_BUFFER], fates[FATE_HCLK], fates[FATE_ACCEPTED]);
  endtask

  // a PROBE write whose snapshot has armed the clk side
  task automatic arm_probe(input logic [FRAME_BITS-1:0] bin, input string where);
    u_master.write_word(PROBE_ADDRESS, 32'(bin));
    wait_quiet(where);
    check(probe_armed && armed_bin == bin && armed_request == latest_request && latest_request != 0,
          $sformatf("request for bin %03h not armed (%s)", bin, where));
  endtask

  // frames, each capturing the armed probe, until the outstanding request is answered
  task automatic answer_request(input string where);
    int frames = 0;
    while (reg_probe_valid && frames < 40) begin
      repeat ($urandom_range(0, 20)) @(posedge clk);
      flagger_frame(1'b1);
      frames++;
    end
    wait_quiet(where);
    check(!reg_probe_valid, $sformatf("request not answered (%s)", where));
  endtask

  task automatic wait_answer(input string where);
    int cycles = 0;
    while (reg_probe_valid && cycles < 2000) begin
      @(negedge hclk);
      cycles++;
    end
    check(!reg_probe_valid, $sformatf("request not answered (%s)", where));
  endtask

  // hresetn while a result of the bin is in flight or pending on the clk side, then a PROBE write
  // of the same bin in the first hclk cycle after hresetn rises
  task automatic sweep_probe_hresetn();
    logic [FRAME_BITS-1:0] bin;
    logic [15:0]           old_word;
    logic [31:0]           tag;
    result_t               result;
    int                    offset;
    string                 where;
    int                    fates[4] = '{default: 0};
    $display("test: hresetn with a probe result on its way, then the same bin probed at once");
    for (int step = 0; step < 300; step++) begin
      offset = 2 * step - 200;
      where  = $sformatf("result sent %0d ns after hresetn falls", offset);
      bin    = 9'($urandom);
      shift_phases();
      wait_quiet("before a probe across hresetn");
      repeat ($urandom_range(1, 4)) begin
        arm_probe(bin, "probe before hresetn");
      end
      capture_now();
      old_word = result_word;
      fork
        begin
          #(200);
          hresetn = 1'b0;
          #(RESET_LENGTH);
          hresetn = 1'b1;
          u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern[1:0] == 2'b10 && result.waits > 0 && !result.aborted,
                $sformatf("PROBE write in the first cycle after hresetn, pattern %04h (%s)", result.pattern, where));
        end
        begin
          // Odd steps send a frame first, so that the result waits in status_sync's buffer.
          #(200 + offset);
          if (step % 2 == 1) begin
            clk_send(1'b1, 1'b0, 9'd0, 1'b0, 1'b0);
          end
          flagger_frame(1'b0);
        end
      join
      wait_quiet(where);
      check(reg_probe_valid && reg_probe_bin == bin, $sformatf("PROBE write after hresetn lost (%s)", where));
      answer_request(where);
      fates[fate_of(old_word)]++;
    end
    report_fates("hresetn", fates);
    check_settled("probe across hresetn");
  endtask

  // a rewrite of the bin while a result of the first request is pending on the clk side
  task automatic sweep_probe_rewrite();
    logic [FRAME_BITS-1:0] bin;
    logic [15:0]           old_word;
    logic [31:0]           tags[2];
    result_t               result;
    int                    offset;
    bit                    busy;
    string                 where;
    int                    fates[4] = '{default: 0};
    $display("test: a rewrite of the probed bin while its result is pending");
    for (int step = 0; step < 300; step++) begin
      offset = step - 120;
      busy   = step % 2 == 1;
      where  = $sformatf("result sent %0d ns after the rewrite, snapshot in flight %0d", offset, busy);
      bin    = 9'($urandom);
      shift_phases();
      wait_quiet("before a rewrite");
      arm_probe(bin, "first request");
      capture_now();
      old_word = result_word;
      fork
        begin
          #(120);
          if (busy) begin
            u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, $urandom, 4'd0, tags[0]);
          end
          u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tags[1]);
          u_master.wait_result(tags[1], result);
        end
        begin
          #(120 + offset);
          flagger_frame(1'b0);
        end
      join
      wait_quiet(where);
      answer_request(where);
      fates[fate_of(old_word)]++;
    end
    report_fates("rewrite", fates);
    check_settled("rewrite");
  endtask

  // two PROBE writes of the bin before a snapshot takes them, with an older result on its way
  task automatic sweep_probe_double_write();
    logic [FRAME_BITS-1:0] bin;
    logic [15:0]           old_word;
    logic [31:0]           tags[3];
    result_t               result;
    int                    offset;
    int                    variant;
    string                 where;
    int                    fates[4] = '{default: 0};
    $display("test: two PROBE writes of the probed bin before a snapshot takes them");
    for (int step = 0; step < 300; step++) begin
      offset  = step - 60;
      variant = step % 3;
      where   = $sformatf("result sent %0d ns after the writes, variant %0d", offset, variant);
      bin     = 9'($urandom);
      shift_phases();
      wait_quiet("before two writes");
      arm_probe(bin, "older request");
      capture_now();
      old_word = result_word;
      fork
        begin
          #(60);
          case (variant)
            // back to back on an idle link
            0: begin
              u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tags[0]);
              u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tags[1]);
              u_master.wait_result(tags[1], result);
            end
            // back to back behind a snapshot in flight
            1: begin
              u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, $urandom, 4'd0, tags[0]);
              u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tags[1]);
              u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tags[2]);
              u_master.wait_result(tags[2], result);
            end
            // apart, within one snapshot in flight
            default: begin
              u_master.write_word(THRESHOLD_ADDRESS, $urandom);
              repeat ($urandom_range(0, 3)) @(posedge hclk);
              u_master.write_word(PROBE_ADDRESS, 32'(bin));
              repeat ($urandom_range(0, 3)) @(posedge hclk);
              u_master.write_word(PROBE_ADDRESS, 32'(bin));
            end
          endcase
        end
        begin
          #(60 + offset);
          flagger_frame(1'b0);
        end
      join
      wait_quiet(where);
      answer_request(where);
      fates[fate_of(old_word)]++;
    end
    report_fates("double_write", fates);
    check_settled("two writes");
  endtask

  // a THRESHOLD write while a request is outstanding, and a new PROBE write of the bin as soon as
  // the request is answered
  task automatic sweep_probe_threshold();
    logic [FRAME_BITS-1:0] bin;
    logic [31:0]           tag;
    result_t               result;
    int                    offset;
    int                    second_request;
    bit                    done;
    string                 where;
    $display("test: a THRESHOLD write during a probe, then the bin probed again at its answer");
    for (int step = 0; step < 300; step++) begin
      offset = step - 100;
      where  = $sformatf("frames from %0d ns after the THRESHOLD write", offset);
      bin    = 9'($urandom);
      shift_phases();
      wait_quiet("before a THRESHOLD write");
      arm_probe(bin, "first request");
      done = 1'b0;
      fork
        begin
          #(120);
          u_master.write_word(THRESHOLD_ADDRESS, $urandom);
          wait_answer(where);
          second_request = request_count + 1;
          u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(bin), 4'd0, tag);
          u_master.wait_result(tag, result);
          wait_answer(where);
          done = 1'b1;
        end
        begin
          #(120 + offset);
          while (!done) begin
            flagger_frame(1'b1);
            repeat ($urandom_range(0, 20)) @(posedge clk);
          end
        end
      join
      wait_quiet(where);
      check(captures.exists(last_accepted_word) && captures[last_accepted_word].request == second_request,
            $sformatf("second request %0d answered by %04h, a capture for request %0d (%s)", second_request,
                      last_accepted_word, captures[last_accepted_word].request, where));
    end
    check_settled("THRESHOLD during a probe");
  endtask

  initial begin
    #(RESET_LENGTH);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    test_start();
    test_meeting_writes();
    test_probe();
    sweep_probe_hresetn();
    sweep_probe_rewrite();
    sweep_probe_double_write();
    sweep_probe_threshold();
    test_events();
    test_reads_during_messages();
    test_latency();
    for (int kind = HCLK_RESET; kind <= BOTH_RESETS; kind++) begin
      sweep_snapshot(kind);
      sweep_message(kind);
    end
    wait_quiet("end");
    errors += u_master.errors;
    $display("snapshots %0d, messages %0d, probe results delivered %0d, lost in resets %0d",
             snapshot_count, message_count, delivered_probes, lost_probes);
    $display("probe requests %0d, results accepted %0d, dropped by tag %0d, cleared in status_sync %0d, dropped by the model %0d",
             request_count, accepted_probes, tag_drops, dropped_probes, model_drops);
    $display("snapshots that kept a captured request %0d, results in the cycle of a PROBE write %0d",
             kept_after_capture, write_meetings);
    $display("FIGURE probe_write_to_load_cycles %0d", longest_write_age);
    $display("tb_control: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: time limit");
    $display("FAIL");
    $finish;
  end

endmodule
