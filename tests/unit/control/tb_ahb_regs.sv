// Unit test of ahb_regs: register map, errors, sticky status, probe and reset behaviour
`timescale 1ns / 1ps

module tb_ahb_regs;
  import liger_rfi_pkg::*;
  import ahb_test_pkg::*;

  localparam real HCLK_PERIOD = 20.0;

  localparam logic [7:0] ID_ADDRESS              = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS            = 8'h04;
  localparam logic [7:0] THRESHOLD_ADDRESS       = 8'h08;
  localparam logic [7:0] RECORD_INTERVAL_ADDRESS = 8'h0C;
  localparam logic [7:0] STATUS_ADDRESS          = 8'h10;
  localparam logic [7:0] IRQ_ENABLE_ADDRESS      = 8'h14;
  localparam logic [7:0] FRAME_STATS_ADDRESS     = 8'h18;
  localparam logic [7:0] PROBE_ADDRESS           = 8'h1C;
  localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;
  localparam logic [7:0] HISTORY_ADDRESS         = 8'h24;

  // data phase patterns of {hreadyout, hresp}, one pair per cycle
  localparam logic [15:0] PATTERN_OKAY  = 16'b10;
  localparam logic [15:0] PATTERN_ERROR = 16'b01_11;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        rst_n;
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

  logic                      flag_en;
  logic [LOG_WIDTH-1:0]      threshold;
  logic [INTERVAL_WIDTH-1:0] interval;
  logic                      clear;
  logic                      probe_valid;
  logic [FRAME_BITS-1:0]     probe_bin;
  logic [PROBE_TAG_BITS-1:0] probe_send_tag;
  logic                      config_changed;
  logic                      config_taken = 1'b0;

  logic                  msg_valid = 1'b0;
  logic                  msg_frame_valid = 1'b0;
  logic [15:0]           msg_frame_number = '0;
  logic [9:0]            msg_flag_count = '0;
  logic [2:0]            msg_joined = '0;
  logic                  msg_active = 1'b0;
  logic                  msg_configured = 1'b0;
  logic                  msg_probe_valid = 1'b0;
  logic [FRAME_BITS-1:0] msg_probe_bin = '0;
  logic [PROBE_TAG_BITS-1:0] msg_probe_tag = '0;
  logic [15:0]           msg_probe_word = '0;
  logic                  msg_cadence_error = 1'b0;
  logic                  msg_schedule_restart = 1'b0;

  int errors = 0;
  int checks = 0;

  // clock with a random phase
  real hclk_phase;

  initial begin
    hclk_phase = $urandom_range(0, 19999) / 1000.0;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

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

  ahb_regs u_dut (
    .hclk                 (hclk),
    .bus_rst_n            (hresetn),
    .rst_n                (rst_n),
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
    .flag_en              (flag_en),
    .threshold            (threshold),
    .interval             (interval),
    .clear                (clear),
    .probe_valid          (probe_valid),
    .probe_bin            (probe_bin),
    .probe_send_tag       (probe_send_tag),
    .config_changed       (config_changed),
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

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // monitors
  int config_changes = 0;

  always @(posedge hclk) begin
    if (config_changed) begin
      config_changes++;
    end
  end

  // While the domain is reset the slave answers OKAY and holds only a transfer captured in reset
  // after hresetn has risen.
  always @(posedge hclk) begin
    if (!rst_n) begin
      check(hresp == 1'b0, "hresp high during reset");
      check(hreadyout == !(u_dut.phase_transfer && u_dut.phase_in_reset && u_dut.bus_awake), "hreadyout during reset does not follow the held transfer");
      check(config_changed == 1'b0, "config_changed during reset");
    end else if (rst_n === 1'b1) begin
      check(!$isunknown({hreadyout, hresp, irq, hrdata, config_changed, flag_en, threshold, interval,
                         clear, probe_valid, probe_bin, probe_send_tag}), "unknown output after reset");
    end
  end

  // helpers
  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    u_master.read_word(address, value);
    check(value === expected, $sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] wdata);
    result_t result;
    u_master.transfer(write, address, size, wdata, result);
    check(result.pattern == PATTERN_ERROR && result.waits == 1,
          $sformatf("access to %02h size %0d write %0d gives pattern %04h, expected ERROR", address, size, write, result.pattern));
    check(result.rdata == 32'd0, $sformatf("errored access to %02h returns %08h", address, result.rdata));
  endtask

  // One statistics message, driven in the cycle that starts 1 ns after the next hclk edge.
  task automatic message(input logic frame_valid, input logic [15:0] frame_number, input logic [9:0] flag_count,
                         input logic [2:0] joined, input logic active, input logic configured,
                         input logic probe_result, input logic [FRAME_BITS-1:0] bin,
                         input logic [PROBE_TAG_BITS-1:0] tag, input logic [15:0] word,
                         input logic cadence_error, input logic schedule_restart);
    @(posedge hclk);
    #1;
    msg_valid            = 1'b1;
    msg_frame_valid      = frame_valid;
    msg_frame_number     = frame_number;
    msg_flag_count       = flag_count;
    msg_joined           = joined;
    msg_active           = active;
    msg_configured       = configured;
    msg_probe_valid      = probe_result;
    msg_probe_bin        = bin;
    msg_probe_tag        = tag;
    msg_probe_word       = word;
    msg_cadence_error    = cadence_error;
    msg_schedule_restart = schedule_restart;
    @(posedge hclk);
    #1;
    msg_valid            = 1'b0;
    msg_frame_valid      = $urandom_range(0, 1);
    msg_frame_number     = 16'($urandom);
    msg_flag_count       = 10'($urandom);
    msg_probe_valid      = $urandom_range(0, 1);
    msg_probe_bin        = 9'($urandom);
    msg_probe_tag        = PROBE_TAG_BITS'($urandom);
    msg_cadence_error    = $urandom_range(0, 1);
    msg_schedule_restart = $urandom_range(0, 1);
  endtask

  task automatic probe_result(input logic [FRAME_BITS-1:0] bin, input logic [PROBE_TAG_BITS-1:0] tag,
                              input logic [15:0] word);
    message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b1, 1'b1, bin, tag, word, 1'b0, 1'b0);
  endtask

  // Tag of the last snapshot loaded. A new request takes the next tag, and a snapshot without one
  // keeps it. After hresetn the tag is unknown until the first load.
  logic [PROBE_TAG_BITS-1:0] sent_tag = '0;
  bit                        tag_known = 1'b0;

  // one config_taken pulse, as the snapshot crossing gives it when it loads the payload
  task automatic load_snapshot(input bit new_request);
    @(posedge hclk);
    #1;
    config_taken = 1'b1;
    if (tag_known) begin
      check(probe_send_tag == (new_request ? PROBE_TAG_BITS'(sent_tag + 1'b1) : sent_tag),
            $sformatf("snapshot carries tag %0d after tag %0d (new request %0d)", probe_send_tag, sent_tag, new_request));
    end
    sent_tag  = probe_send_tag;
    tag_known = 1'b1;
    @(posedge hclk);
    #1;
    config_taken = 1'b0;
  endtask

  // hresetn low for exactly the minimum of 10 hclk periods, asserted and released away from an edge
  task automatic pulse_hresetn();
    @(posedge hclk);
    #($urandom_range(2000, 18000) / 1000.0);
    hresetn = 1'b0;
    tag_known = 1'b0;
    #(10 * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  task automatic check_reset_values();
    read_expect(ID_ADDRESS, 32'h4C52_4601, "ID");
    read_expect(CTRL_ADDRESS, 32'd0, "CTRL");
    read_expect(THRESHOLD_ADDRESS, 32'h0000_0D4A, "THRESHOLD");
    read_expect(RECORD_INTERVAL_ADDRESS, 32'd8, "RECORD_INTERVAL");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS");
    read_expect(IRQ_ENABLE_ADDRESS, 32'd0, "IRQ_ENABLE");
    read_expect(FRAME_STATS_ADDRESS, 32'd0, "FRAME_STATS");
    read_expect(PROBE_ADDRESS, 32'd0, "PROBE");
    read_expect(PROBE_RESULT_ADDRESS, 32'd0, "PROBE_RESULT");
    read_expect(HISTORY_ADDRESS, 32'd0, "HISTORY");
    check(flag_en == 1'b0 && threshold == 16'h0D4A && interval == 6'd8, "configuration outputs after reset");
    check(clear == 1'b0 && probe_valid == 1'b0 && probe_bin == '0 && irq == 1'b0, "control outputs after reset");
  endtask

  // tests
  task automatic test_register_map();
    logic [31:0] value;
    int          changes;
    $display("test: register map");
    check_reset_values();

    repeat (20) begin
      changes = config_changes;
      value = $urandom;
      u_master.write_word(CTRL_ADDRESS, value & ~32'h2);
      read_expect(CTRL_ADDRESS, value & 32'h1, "CTRL");
      value = $urandom;
      u_master.write_word(THRESHOLD_ADDRESS, value);
      read_expect(THRESHOLD_ADDRESS, value & 32'hFFFF, "THRESHOLD");
      check(threshold == value[15:0], "threshold output");
      value = $urandom;
      u_master.write_word(RECORD_INTERVAL_ADDRESS, value);
      read_expect(RECORD_INTERVAL_ADDRESS, value & 32'h3F, "RECORD_INTERVAL");
      check(interval == value[5:0], "interval output");
      value = $urandom;
      u_master.write_word(IRQ_ENABLE_ADDRESS, value);
      read_expect(IRQ_ENABLE_ADDRESS, value & 32'h7, "IRQ_ENABLE");
      value = $urandom;
      u_master.write_word(PROBE_ADDRESS, value);
      read_expect(PROBE_ADDRESS, (value & 32'h1FF) | 32'h1_0000, "PROBE");
      check(probe_valid && probe_bin == value[8:0], "probe outputs");
      u_master.write_word(STATUS_ADDRESS, $urandom);
      check(config_changes == changes + 4, "config_changed pulses once per configuration write");
    end

    // read-only registers ignore writes
    changes = config_changes;
    u_master.write_word(ID_ADDRESS, $urandom);
    u_master.write_word(FRAME_STATS_ADDRESS, $urandom);
    u_master.write_word(PROBE_RESULT_ADDRESS, $urandom);
    u_master.write_word(HISTORY_ADDRESS, $urandom);
    read_expect(ID_ADDRESS, 32'h4C52_4601, "ID after write");
    read_expect(FRAME_STATS_ADDRESS, 32'd0, "FRAME_STATS after write");
    read_expect(PROBE_RESULT_ADDRESS, 32'd0, "PROBE_RESULT after write");
    read_expect(HISTORY_ADDRESS, 32'd0, "HISTORY after write");
    check(config_changes == changes, "config_changed on a read-only write");
  endtask

  task automatic test_errors();
    int          changes;
    logic [7:0]  address;
    $display("test: wrong sizes, unaligned and unmapped accesses");
    u_master.write_word(THRESHOLD_ADDRESS, 32'h1234);
    u_master.write_word(PROBE_ADDRESS, 32'h0000_00AA);
    changes = config_changes;

    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, THRESHOLD_ADDRESS, 3'(size), 32'hFFFF_5555);
        expect_error(1'b0, THRESHOLD_ADDRESS, 3'(size), 32'd0);
        expect_error(1'b1, PROBE_ADDRESS, 3'(size), 32'h0000_0155);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, THRESHOLD_ADDRESS + 8'(offset), 3'd2, 32'hFFFF_5555);
      expect_error(1'b0, ID_ADDRESS + 8'(offset), 3'd2, 32'd0);
      expect_error(1'b1, CTRL_ADDRESS + 8'(offset), 3'd0, 32'h2);
    end
    for (int word = 16'h28; word < 16'h100; word += 4) begin
      address = 8'(word);
      expect_error(1'b1, address, 3'd2, $urandom);
      expect_error(1'b0, address, 3'd2, 32'd0);
    end
    read_expect(THRESHOLD_ADDRESS, 32'h1234, "THRESHOLD after errored writes");
    read_expect(PROBE_ADDRESS, 32'h0001_00AA, "PROBE after errored writes");
    check(clear == 1'b0, "errored CTRL write set the clear request");
    check(config_changes == changes, "config_changed on an errored write");
  endtask

  task automatic test_pipelined();
    logic [31:0]         tags[6];
    result_t result;
    int                  changes;
    $display("test: back-to-back transfers, IDLE, BUSY and other slaves");

    // write then read the same register in consecutive cycles
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'h0000_ABCD, 4'd0, tags[0]);
    u_master.issue(1'b1, 1'b0, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'd0, 4'd0, tags[1]);
    u_master.issue(1'b1, 1'b1, 8'h30, 3'd2, 2'b10, 32'h0000_1111, 4'd0, tags[2]);
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'h0000_2222, 4'd0, tags[3]);
    u_master.issue(1'b1, 1'b0, THRESHOLD_ADDRESS, 3'd1, 2'b10, 32'd0, 4'd0, tags[4]);
    u_master.issue(1'b1, 1'b0, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'd0, 4'd0, tags[5]);
    u_master.wait_result(tags[0], result);
    check(result.pattern == PATTERN_OKAY, "pipelined write");
    u_master.wait_result(tags[1], result);
    check(result.pattern == PATTERN_OKAY && result.rdata == 32'h0000_ABCD, "read right after write");
    u_master.wait_result(tags[2], result);
    check(result.pattern == PATTERN_ERROR, "pipelined unmapped write");
    u_master.wait_result(tags[3], result);
    check(result.pattern == PATTERN_OKAY, "write right after an ERROR");
    u_master.wait_result(tags[4], result);
    check(result.pattern == PATTERN_ERROR && result.rdata == 32'd0, "halfword read after a write");
    u_master.wait_result(tags[5], result);
    check(result.pattern == PATTERN_OKAY && result.rdata == 32'h0000_2222, "read after an ERROR");

    // IDLE and BUSY to this slave, and transfers to another slave, change nothing
    changes = config_changes;
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b00, 32'h0000_0001, 4'd0, tags[0]);
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b01, 32'h0000_0002, 4'd0, tags[1]);
    u_master.issue(1'b0, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'h0000_0003, 4'd3, tags[2]);
    u_master.issue(1'b1, 1'b1, RECORD_INTERVAL_ADDRESS, 3'd2, 2'b10, 32'h0000_0011, 4'd0, tags[3]);
    u_master.issue(1'b0, 1'b0, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'h0000_0000, 4'd5, tags[4]);
    u_master.issue(1'b1, 1'b0, RECORD_INTERVAL_ADDRESS, 3'd2, 2'b10, 32'd0, 4'd0, tags[5]);
    u_master.wait_result(tags[0], result);
    check(result.pattern == PATTERN_OKAY, "IDLE gets OKAY");
    u_master.wait_result(tags[1], result);
    check(result.pattern == PATTERN_OKAY, "BUSY gets OKAY");
    u_master.wait_result(tags[3], result);
    check(result.pattern == PATTERN_OKAY, "write after another slave's wait states");
    u_master.wait_result(tags[5], result);
    check(result.pattern == PATTERN_OKAY && result.rdata == 32'h11, "read after another slave's wait states");
    u_master.idle_until_done();
    read_expect(THRESHOLD_ADDRESS, 32'h0000_2222, "THRESHOLD after IDLE, BUSY and other slaves");
    check(config_changes == changes + 1, "config_changed from IDLE, BUSY or another slave");
  endtask

  task automatic test_status();
    result_t result;
    logic [31:0]         tag;
    $display("test: sticky status, W1C and interrupt");
    u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h0);
    u_master.write_word(STATUS_ADDRESS, 32'h7);

    message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, 1'b1, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h1, "STATUS after a cadence error");
    check(irq == 1'b0, "irq while disabled");
    u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h1);
    check(irq == 1'b1, "irq from CADENCE_ERROR");
    message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, 1'b0, 1'b1);
    read_expect(STATUS_ADDRESS, 32'h3, "STATUS after a schedule restart");
    u_master.write_word(STATUS_ADDRESS, 32'h1);
    read_expect(STATUS_ADDRESS, 32'h2, "STATUS after W1C of bit 0");
    check(irq == 1'b0, "irq after clearing its bit");
    u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h2);
    check(irq == 1'b1, "irq from SCHEDULE_RESTART");
    u_master.write_word(STATUS_ADDRESS, 32'h2);
    check(irq == 1'b0, "irq after clearing SCHEDULE_RESTART");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after W1C");

    // event in the cycle before, the same cycle as, and the cycle after the W1C write
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, bit_index == 0, bit_index == 1);
        @(posedge hclk);
        #2;
        // the write's data phase is the cycle after the next edge
        u_master.issue(1'b1, 1'b1, STATUS_ADDRESS, 3'd2, 2'b10, 32'(1 << bit_index), 4'd0, tag);
        if (shift >= 0) begin
          repeat (shift) @(posedge hclk);
          message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, bit_index == 0, bit_index == 1);
        end else begin
          message(1'b0, 16'd0, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, 1'b0, 1'b0);
        end
        u_master.wait_result(tag, result);
        if (shift == -1) begin
          read_expect(STATUS_ADDRESS, 32'h0, "event before W1C is cleared");
        end else begin
          read_expect(STATUS_ADDRESS, 32'(1 << bit_index), shift == 0 ? "event in the cycle of its W1C stays set" : "event after W1C stays set");
        end
        u_master.write_word(STATUS_ADDRESS, 32'h7);
      end
    end

    // PROBE_DONE set in the cycle of its W1C
    u_master.write_word(PROBE_ADDRESS, 32'h33);
    load_snapshot(1'b1);
    @(posedge hclk);
    #2;
    u_master.issue(1'b1, 1'b1, STATUS_ADDRESS, 3'd2, 2'b10, 32'h4, 4'd0, tag);
    probe_result(9'h33, sent_tag, 16'h8001);
    u_master.wait_result(tag, result);
    read_expect(STATUS_ADDRESS, 32'h4, "PROBE_DONE set in the cycle of its W1C stays set");
    u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h4);
    check(irq == 1'b1, "irq from PROBE_DONE");
    u_master.write_word(STATUS_ADDRESS, 32'h4);
    check(irq == 1'b0, "irq after clearing PROBE_DONE");
  endtask

  task automatic test_messages();
    $display("test: statistics messages");
    message(1'b1, 16'hBEEF, 10'd512, 3'd5, 1'b1, 1'b1, 1'b0, 9'd0, 2'd0, 16'd0, 1'b0, 1'b0);
    read_expect(FRAME_STATS_ADDRESS, {16'hBEEF, 6'd0, 10'd512}, "FRAME_STATS");
    read_expect(HISTORY_ADDRESS, 32'h0000_0115, "HISTORY");
    message(1'b0, 16'h1234, 10'd7, 3'd2, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, 1'b0, 1'b0);
    read_expect(FRAME_STATS_ADDRESS, {16'hBEEF, 6'd0, 10'd512}, "FRAME_STATS after a message without a frame");
    read_expect(HISTORY_ADDRESS, 32'h0000_0015, "HISTORY.CONFIGURED follows every message");
    message(1'b1, 16'h0000, 10'd0, 3'd0, 1'b0, 1'b0, 1'b0, 9'd0, 2'd0, 16'd0, 1'b0, 1'b0);
    read_expect(FRAME_STATS_ADDRESS, 32'd0, "FRAME_STATS of frame 0");
    read_expect(HISTORY_ADDRESS, 32'd0, "HISTORY of frame 0");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after messages without events");
  endtask

  task automatic test_probe();
    result_t                   result;
    logic [31:0]               tag;
    logic [31:0]               previous;
    logic [PROBE_TAG_BITS-1:0] old_tag;
    $display("test: probe matching and stale results");
    u_master.write_word(STATUS_ADDRESS, 32'h7);
    u_master.read_word(PROBE_RESULT_ADDRESS, previous);
    check(previous == 32'h8033_8001, "PROBE_RESULT from the status test");

    // a result while no probe is outstanding is dropped
    probe_result(9'd0, sent_tag, 16'h1111);
    read_expect(PROBE_RESULT_ADDRESS, previous, "PROBE_RESULT after a result without a request");

    // only the request's bin and tag answer it
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0105);
    read_expect(PROBE_ADDRESS, 32'h0001_0105, "PROBE while busy");
    load_snapshot(1'b1);
    probe_result(9'h104, sent_tag, 16'h2222);
    read_expect(PROBE_ADDRESS, 32'h0001_0105, "PROBE after a result for another bin");
    for (int offset = 1; offset < 4; offset++) begin
      probe_result(9'h105, PROBE_TAG_BITS'(sent_tag + offset), 16'h2223);
      read_expect(PROBE_ADDRESS, 32'h0001_0105, $sformatf("PROBE after a result with tag %0d for tag %0d",
                                                          PROBE_TAG_BITS'(sent_tag + offset), sent_tag));
    end
    read_expect(PROBE_RESULT_ADDRESS, previous, "PROBE_RESULT after a result for another bin or tag");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after a result for another bin or tag");
    probe_result(9'h105, sent_tag, 16'h8003);
    read_expect(PROBE_ADDRESS, 32'h0000_0105, "PROBE after its result");
    read_expect(PROBE_RESULT_ADDRESS, 32'h8105_8003, "PROBE_RESULT");
    read_expect(STATUS_ADDRESS, 32'h4, "PROBE_DONE");
    check(!probe_valid, "probe_valid after the result");
    probe_result(9'h105, sent_tag, 16'h0004);
    read_expect(PROBE_RESULT_ADDRESS, 32'h8105_8003, "PROBE_RESULT after a second result");
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // a new request replaces the outstanding one
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0010);
    load_snapshot(1'b1);
    old_tag = sent_tag;
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0020);
    probe_result(9'h010, old_tag, 16'h0005);
    read_expect(PROBE_ADDRESS, 32'h0001_0020, "PROBE after the replaced request's result");
    load_snapshot(1'b1);
    probe_result(9'h010, sent_tag, 16'h0015);
    probe_result(9'h020, old_tag, 16'h0025);
    read_expect(PROBE_ADDRESS, 32'h0001_0020, "PROBE after results of the old bin or the old tag");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after the replaced request's results");
    probe_result(9'h020, sent_tag, 16'h0006);
    read_expect(PROBE_RESULT_ADDRESS, 32'h8020_0006, "PROBE_RESULT of the new request");
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // a result in the cycle of a PROBE write is dropped, even for the same bin and tag
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0030);
    load_snapshot(1'b1);
    @(posedge hclk);
    #2;
    u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, 2'b10, 32'h0000_0030, 4'd0, tag);
    probe_result(9'h030, sent_tag, 16'h0007);
    u_master.wait_result(tag, result);
    read_expect(PROBE_ADDRESS, 32'h0001_0030, "PROBE after a result in the cycle of a write");
    read_expect(PROBE_RESULT_ADDRESS, 32'h8020_0006, "PROBE_RESULT after a result in the cycle of a write");

    // until the rewrite's snapshot is loaded, a result of the request it replaces answers it
    probe_result(9'h030, sent_tag, 16'h0008);
    read_expect(PROBE_ADDRESS, 32'h0000_0030, "PROBE after a result between the write and the load");
    read_expect(PROBE_RESULT_ADDRESS, 32'h8030_0008, "PROBE_RESULT between the write and the load");
    load_snapshot(1'b0);
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // once the rewrite's snapshot is loaded, such a result is dropped
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0031);
    load_snapshot(1'b1);
    old_tag = sent_tag;
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0031);
    load_snapshot(1'b1);
    probe_result(9'h031, old_tag, 16'h0009);
    read_expect(PROBE_ADDRESS, 32'h0001_0031, "PROBE after a result with the replaced request's tag");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after a result with the replaced request's tag");
    probe_result(9'h031, sent_tag, 16'h000A);
    read_expect(PROBE_RESULT_ADDRESS, 32'h8031_000A, "PROBE_RESULT of the rewritten request");

    // snapshots without a new request keep the tag, also while the request is outstanding
    load_snapshot(1'b0);
    u_master.write_word(STATUS_ADDRESS, 32'h4);
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0032);
    load_snapshot(1'b1);
    u_master.write_word(THRESHOLD_ADDRESS, 32'h0D4A);
    load_snapshot(1'b0);
    load_snapshot(1'b0);
    probe_result(9'h032, sent_tag, 16'h000B);
    read_expect(PROBE_RESULT_ADDRESS, 32'h8032_000B, "PROBE_RESULT after snapshots that kept the tag");
    u_master.write_word(STATUS_ADDRESS, 32'h4);

    // hresetn forgets an outstanding probe and drops its late result
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0040);
    load_snapshot(1'b1);
    old_tag = sent_tag;
    pulse_hresetn();
    repeat (4) @(posedge hclk);
    probe_result(9'h040, old_tag, 16'h0009);
    read_expect(PROBE_ADDRESS, 32'd0, "PROBE after hresetn");
    read_expect(PROBE_RESULT_ADDRESS, 32'd0, "PROBE_RESULT after a late result");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after a late result");

    // after hresetn no result is taken until a snapshot with a request has been loaded
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0040);
    for (int value = 0; value < 4; value++) begin
      probe_result(9'h040, PROBE_TAG_BITS'(value), 16'h0100 + 16'(value));
    end
    read_expect(PROBE_ADDRESS, 32'h0001_0040, "PROBE after results before any load");
    pulse_hresetn();
    repeat (4) @(posedge hclk);
    load_snapshot(1'b0);
    u_master.write_word(PROBE_ADDRESS, 32'h0000_0040);
    for (int value = 0; value < 4; value++) begin
      probe_result(9'h040, PROBE_TAG_BITS'(value), 16'h0200 + 16'(value));
    end
    read_expect(PROBE_ADDRESS, 32'h0001_0040, "PROBE after results before the request was sent");
    read_expect(PROBE_RESULT_ADDRESS, 32'd0, "PROBE_RESULT after results before the request was sent");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after results before the request was sent");
    load_snapshot(1'b1);
    probe_result(9'h040, PROBE_TAG_BITS'(sent_tag + 1'b1), 16'h0300);
    read_expect(PROBE_ADDRESS, 32'h0001_0040, "PROBE after a result with another tag");
    probe_result(9'h040, sent_tag, 16'h0301);
    read_expect(PROBE_RESULT_ADDRESS, 32'h8040_0301, "PROBE_RESULT of the first request after hresetn");
    pulse_hresetn();
    repeat (4) @(posedge hclk);
  endtask

  task automatic test_clear();
    result_t result;
    logic [31:0]         tag;
    $display("test: history clear request");
    u_master.write_word(CTRL_ADDRESS, 32'h2);
    check(clear == 1'b1, "clear after HIST_CLEAR");
    read_expect(CTRL_ADDRESS, 32'd0, "CTRL reads HIST_CLEAR as 0");
    u_master.write_word(CTRL_ADDRESS, 32'h1);
    check(clear == 1'b1, "a CTRL write without HIST_CLEAR keeps the request");
    u_master.write_word(CTRL_ADDRESS, 32'h3);
    check(clear == 1'b1 && flag_en == 1'b1, "second HIST_CLEAR");
    @(posedge hclk);
    #1;
    config_taken = 1'b1;
    @(posedge hclk);
    #1;
    config_taken = 1'b0;
    check(clear == 1'b0, "clear after config_taken");

    // HIST_CLEAR written in the cycle of config_taken stays requested
    u_master.write_word(CTRL_ADDRESS, 32'h2);
    @(posedge hclk);
    #2;
    u_master.issue(1'b1, 1'b1, CTRL_ADDRESS, 3'd2, 2'b10, 32'h2, 4'd0, tag);
    @(posedge hclk);
    #1;
    config_taken = 1'b1;
    @(posedge hclk);
    #1;
    config_taken = 1'b0;
    u_master.wait_result(tag, result);
    check(clear == 1'b1, "HIST_CLEAR in the cycle of config_taken is kept");
    @(posedge hclk);
    #1;
    config_taken = 1'b1;
    @(posedge hclk);
    #1;
    config_taken = 1'b0;
    check(clear == 1'b0, "clear after the second config_taken");
  endtask

  // An address phase right after hresetn rises is held until the synchronized reset ends.
  task automatic test_first_cycle();
    result_t result;
    logic [31:0]         tag;
    logic [31:0]         value;
    $display("test: transfers right after hresetn rises");
    for (int round = 0; round < 12; round++) begin
      u_master.write_word(IRQ_ENABLE_ADDRESS, 32'h7);
      message(1'b1, 16'h4321, 10'd3, 3'd5, 1'b1, 1'b1, 1'b0, 9'd0, 2'd0, 16'd0, 1'b1, 1'b1);
      u_master.write_word(PROBE_ADDRESS, 32'h0000_0077);
      u_master.write_word(CTRL_ADDRESS, 32'h3);
      // a transfer in flight when hresetn falls
      u_master.issue(1'b1, round % 2 == 1, THRESHOLD_ADDRESS, 3'd2, 2'b10, 32'h0000_5A5A, 4'd0, tag);
      pulse_hresetn();
      u_master.wait_result(tag, result);
      value = $urandom;
      case (round % 4)
        0: begin
          u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b10, value, 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern == 16'b00_10, $sformatf("held write pattern %04h", result.pattern));
          read_expect(THRESHOLD_ADDRESS, value & 32'hFFFF, "THRESHOLD written in the first cycle");
        end
        1: begin
          u_master.issue(1'b1, 1'b0, ID_ADDRESS, 3'd2, 2'b10, 32'd0, 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern == 16'b00_10 && result.rdata == 32'h4C52_4601,
                $sformatf("held read pattern %04h data %08h", result.pattern, result.rdata));
          read_expect(THRESHOLD_ADDRESS, 32'h0D4A, "THRESHOLD after reset");
        end
        2: begin
          u_master.issue(1'b1, 1'b1, 8'h40, 3'd2, 2'b10, value, 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern == 16'b00_01_11, $sformatf("held unmapped write pattern %04h", result.pattern));
        end
        default: begin
          @(posedge hclk);
          #2;
          u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, 2'b10, value, 4'd0, tag);
          u_master.wait_result(tag, result);
          check(result.pattern == PATTERN_OKAY, $sformatf("write in the second cycle pattern %04h", result.pattern));
          read_expect(THRESHOLD_ADDRESS, value & 32'hFFFF, "THRESHOLD written in the second cycle");
        end
      endcase
      u_master.write_word(THRESHOLD_ADDRESS, 32'h0D4A);
      check_reset_values();
    end
  endtask

  initial begin
    #(10 * HCLK_PERIOD + $urandom_range(0, 19999) / 1000.0);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    #2;
    test_register_map();
    test_errors();
    test_pipelined();
    test_status();
    test_messages();
    test_probe();
    test_clear();
    test_first_cycle();
    repeat (4) @(posedge hclk);
    errors += u_master.errors;
    $display("tb_ahb_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
