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
  logic                      reg_config_changed;
  logic                      config_taken;

  logic                      snap_valid;
  logic                      snap_flag_en;
  logic [LOG_WIDTH-1:0]      snap_threshold;
  logic [INTERVAL_WIDTH-1:0] snap_interval;
  logic                      snap_clear;
  logic                      snap_probe_valid;
  logic [FRAME_BITS-1:0]     snap_probe_bin;
  logic                      configured;

  logic                      stat_send = 1'b0;
  logic                      stat_frame_valid = 1'b0;
  logic [15:0]               stat_frame_number = '0;
  logic [9:0]                stat_flag_count = '0;
  logic [2:0]                stat_joined = '0;
  logic                      stat_active = 1'b0;
  logic                      stat_probe_valid = 1'b0;
  logic [FRAME_BITS-1:0]     stat_probe_bin = '0;
  logic [15:0]               stat_probe_word = '0;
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
    .probe_word           (stat_probe_word),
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
    .msg_probe_word       (msg_probe_word),
    .msg_cadence_error    (msg_cadence_error),
    .msg_schedule_restart (msg_schedule_restart)
  );

  // snapshot record: {flag_en, threshold, interval, clear, probe_valid, probe_bin}
  typedef logic [33:0] snapshot_t;

  function automatic snapshot_t register_snapshot();
    return {reg_flag_en, reg_threshold, reg_interval, reg_clear, reg_probe_valid, reg_probe_bin};
  endfunction

  function automatic snapshot_t received_snapshot();
    return {snap_flag_en, snap_threshold, snap_interval, snap_clear, snap_probe_valid, snap_probe_bin};
  endfunction

  function automatic snapshot_t payload_snapshot();
    return {u_config_sync.payload_flag_en, u_config_sync.payload_threshold, u_config_sync.payload_interval,
            u_config_sync.payload_clear, u_config_sync.payload_probe_valid, u_config_sync.payload_probe_bin};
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
                         snap_probe_valid, snap_probe_bin, configured}), "unknown clk output after reset");
    end
    if (monitors_on && !clk_rst_n) begin
      check(configured == 1'b0 && snap_valid == 1'b0, "clk side configured during rst_n");
    end
  end

  // clk side model of the flagger's probe: armed by each snapshot, forgotten on rst_n
  bit                    probe_armed = 1'b0;
  logic [FRAME_BITS-1:0] armed_bin;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      probe_armed = 1'b0;
    end else if (snap_valid) begin
      probe_armed = snap_probe_valid;
      armed_bin   = snap_probe_bin;
    end
  end

  // monitors of the message crossing
  logic [15:0] next_frame = 16'd1;
  logic [15:0] last_frame = 16'd0;
  logic [6:0]  next_probe_sequence = 7'd0;
  logic [15:0] sent_probes[$];
  int          lost_probes = 0;
  int          delivered_probes = 0;
  int          cadence_pulses = 0;
  int          restart_pulses = 0;
  int          cadence_messages = 0;
  int          restart_messages = 0;
  int          message_count = 0;
  bit          message_loaded = 1'b0;
  bit          message_reloaded = 1'b0;
  logic [59:0] previous_message_payload;
  realtime     message_load_time = 0;
  realtime     message_time = 0;

  function automatic logic [59:0] message_payload();
    return {u_status_sync.payload_frame_valid, u_status_sync.payload_frame_number,
            u_status_sync.payload_flag_count, u_status_sync.payload_joined, u_status_sync.payload_active,
            u_status_sync.payload_configured, u_status_sync.payload_probe_valid,
            u_status_sync.payload_probe_bin, u_status_sync.payload_probe_word,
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

  bit          found;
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
        check(msg_probe_word[8:0] == msg_probe_bin, "probe word does not belong to its bin");
        while (sent_probes.size() > 0 && !found) begin
          if (sent_probes.pop_front() == msg_probe_word) begin
            found = 1'b1;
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
                         msg_probe_valid, msg_probe_bin, msg_probe_word, msg_cadence_error,
                         msg_schedule_restart}), "unknown hclk output after reset");
    end
    if (monitors_on && !hclk_rst_n) begin
      check(msg_valid == 1'b0, "msg_valid during hresetn");
    end
  end

  // clk side stimulus, one cycle starting 1 ns after the next clk edge
  task automatic clk_send(input bit frame, input bit probe, input logic [FRAME_BITS-1:0] bin,
                          input bit cadence, input bit restart);
    @(posedge clk);
    #1;
    stat_send         = frame | probe;
    stat_frame_valid  = frame;
    stat_frame_number = next_frame;
    stat_flag_count   = count_of(next_frame);
    stat_joined       = joined_of(next_frame);
    stat_active       = active_of(next_frame);
    stat_probe_valid  = probe;
    stat_probe_bin    = bin;
    stat_probe_word   = {next_probe_sequence, bin};
    cadence_error     = cadence;
    schedule_restart  = restart;
    if (frame) begin
      next_frame = next_frame + 16'd1;
    end
    if (probe) begin
      sent_probes.push_back({next_probe_sequence, bin});
      next_probe_sequence = next_probe_sequence + 7'd1;
    end
    if (cadence) begin
      cadence_pulses++;
    end
    if (restart) begin
      restart_pulses++;
    end
    @(posedge clk);
    #1;
    stat_send         = 1'b0;
    stat_frame_valid  = $urandom_range(0, 1);
    stat_frame_number = 16'($urandom);
    stat_flag_count   = 10'($urandom);
    stat_probe_valid  = $urandom_range(0, 1);
    stat_probe_bin    = 9'($urandom);
    stat_probe_word   = 16'($urandom);
    cadence_error     = 1'b0;
    schedule_restart  = 1'b0;
  endtask

  // a frame, with the armed probe's result when asked for
  task automatic flagger_frame(input bit with_probe);
    bit                    probe;
    logic [FRAME_BITS-1:0] bin;
    probe = with_probe && probe_armed;
    bin   = armed_bin;
    if (probe) begin
      probe_armed = 1'b0;
    end
    clk_send(1'b1, probe, bin, 1'b0, 1'b0);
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
    check(actual[33:11] == expected[33:11] && actual[9:0] == expected[9:0],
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
          stat_send         = 1'b1;
          stat_frame_valid  = 1'b1;
          stat_frame_number = next_frame;
          stat_flag_count   = count_of(next_frame);
          stat_joined       = joined_of(next_frame);
          stat_active       = active_of(next_frame);
          stat_probe_valid  = probe;
          stat_probe_bin    = 9'h1A5;
          stat_probe_word   = {next_probe_sequence, 9'h1A5};
          first_cycle_frame = next_frame;
          first_cycle_probe = probe;
          first_cycle_word  = {next_probe_sequence, 9'h1A5};
          next_frame        = next_frame + 16'd1;
          if (probe) begin
            sent_probes.push_back({next_probe_sequence, 9'h1A5});
            next_probe_sequence = next_probe_sequence + 7'd1;
          end
          @(posedge clk);
          #1;
          stat_send        = 1'b0;
          stat_probe_valid = 1'b0;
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
          && received_snapshots[1] == {1'b1, 16'h5555, 6'd5, 1'b0, 1'b0, 9'd0},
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
        check(last_frame == first_cycle_frame && (!first_cycle_probe || last_delivered_probe == first_cycle_word),
              $sformatf("frame sent in the first cycle after rst_n lost (%s at %0d ns)", reset_name(kind), offset));
      end
      lost_probes += sent_probes.size();
      sent_probes.delete();
      check_settled($sformatf("%s at %0d ns of a message transfer", reset_name(kind), offset));
      check_frame_path($sformatf("%s at %0d ns of a message transfer", reset_name(kind), offset));
    end
  endtask

  initial begin
    #(RESET_LENGTH);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    test_start();
    test_meeting_writes();
    test_probe();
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
