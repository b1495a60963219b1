// Probe answers through the ports of liger_rfi, with an earlier word of the same bin in flight
//
// A request written after FRAME_STATS showed frame k must be answered with the word of frame k+2
// or later (specification, Probe, and Configuration in the clk domain). With RECORD_INTERVAL 2
// the tone flags bin 7 from frame 10 on, so its word after frame f is 0x8000 | (f - 9).
// A is the clk cycle in which FRAME_STATS first shows frame 15, and every case writes PROBE = 7
// at A+3..A+15 first:
//   A  hresetn at A+980..A+996 for 10 hclk periods, PROBE = 7 in the first hclk cycle after it
//   B  PROBE = 7 again at A+800..A+920, after frame 17 has captured bin 7
//   C  THRESHOLD rewritten while the request is outstanding, PROBE = 7 again when BUSY falls
//   D  two writes of PROBE = 7 at A+800..A+920, back to back or a few hclk cycles apart
`timescale 1ns / 1ps

module tb_probe;
  import ahb_test_pkg::*;

  localparam real HCLK_PERIOD  = 20.0;
  localparam real CLK_PERIOD   = 8.0;
  localparam int  RESET_HCLKS  = 10;

  localparam logic [7:0] CTRL_ADDRESS            = 8'h04;
  localparam logic [7:0] THRESHOLD_ADDRESS       = 8'h08;
  localparam logic [7:0] RECORD_INTERVAL_ADDRESS = 8'h0C;
  localparam logic [7:0] STATUS_ADDRESS          = 8'h10;
  localparam logic [7:0] FRAME_STATS_ADDRESS     = 8'h18;
  localparam logic [7:0] PROBE_ADDRESS           = 8'h1C;
  localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;

  // stimulus
  localparam int  PROBE_BIN       = 7;
  localparam int  TONE_BIN        = 7;
  localparam real TONE_AMPLITUDE  = 9000.0;
  localparam real NOISE_RMS       = 800.0;
  localparam int  INTERVAL        = 2;
  localparam int  FIRST_FLAGGED   = 10;    // first frame that can be flagged after rst_n
  localparam int  REFERENCE_FRAME = 15;    // cycle A: FRAME_STATS first shows this frame

  // time-outs in clk cycles
  localparam int FRAME_TIMEOUT  = 3000;    // beyond 512 per frame, for FRAME_STATS to reach a frame
  localparam int ANSWER_TIMEOUT = 5 * 512; // from a PROBE write to BUSY falling
  localparam real TIME_LIMIT_NS = 2.0e6;

  int errors = 0;
  int checks = 0;
  string case_name = "-";
  int case_errors = 0;
  string summary[$];

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      case_errors++;
      $display("ERROR [%0d] %0.1f ns: case %s: %s", clk_cycle, $realtime, case_name, message);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // clocks with random phases, and the clk cycle count
  // ---------------------------------------------------------------------------------------------
  logic   hclk = 1'b0;
  logic   clk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    #(0.002 + $urandom_range(0, 19999) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  initial begin
    #(0.002 + $urandom_range(0, 7999) / 1000.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // design under test
  // ---------------------------------------------------------------------------------------------
  // Both reset pins fall 1 ps after power-up, before the first clock edge, so that every flop with
  // an asynchronous reset leaves its random start state through a reset edge.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;

  initial begin
    #0.001;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // An internal reset that powers up low gives no reset edge, and its flops leave their random
  // start state only at the first clock edge, where the memory wrappers' assertions would sample
  // it. They are off for the first clk edges of the initial reset.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge clk);
    $asserton(0, dut);
  end
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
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
  logic [7:0]  scan_out;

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

  liger_rfi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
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
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // stream: one sample in every slot (every other clk cycle), a tone on the centre of bin 7 and
  // Gaussian noise in I and Q; data bits are random outside the valid cycles
  // ---------------------------------------------------------------------------------------------
  localparam real PI = 3.14159265358979323846;

  bit     stream_on = 1'b0;
  longint stream_start = 0;  // c0, the cycle of slot 0
  longint slot = 0;

  function automatic real uniform_open();
    longint unsigned value;
    value = 64'($urandom);
    return (real'(value) + 1.0) / 4294967297.0;
  endfunction

  function automatic logic [15:0] to_sample(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  initial begin
    real radius;
    real angle;
    real phase;
    forever begin
      @(posedge clk);
      clk_cycle++;
      #1;
      if (stream_on && ((clk_cycle - stream_start) % 2 == 0)) begin
        radius = $sqrt(-2.0 * $ln(uniform_open())) * NOISE_RMS;
        angle  = 2.0 * PI * uniform_open();
        phase  = 2.0 * PI * real'((TONE_BIN * slot) % 512) / 512.0;
        in_valid = 1'b1;
        in_i = to_sample(TONE_AMPLITUDE * $cos(phase) + radius * $cos(angle));
        in_q = to_sample(TONE_AMPLITUDE * $sin(phase) + radius * $sin(angle));
        slot++;
      end else begin
        in_valid = 1'b0;
        in_i = 16'($urandom);
        in_q = 16'($urandom);
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (clk_cycle < cycle) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // bus helpers and frame tracking
  // ---------------------------------------------------------------------------------------------
  // Highest frame number seen in FRAME_STATS since the last rst_n. hresetn does not stop the
  // datapath, so frame numbers go on across it while FRAME_STATS itself reads 0 after it.
  int known_frame = -1;

  task automatic note_frame_stats(input logic [31:0] value);
    if (value != 32'd0 && int'(value[31:16]) > known_frame) begin
      known_frame = int'(value[31:16]);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    u_master.read_word(address, value);
    if (address == FRAME_STATS_ADDRESS) note_frame_stats(value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    u_master.write_word(address, value);
  endtask

  // Poll FRAME_STATS until it shows the frame; returns the clk cycle of the read that saw it.
  task automatic wait_frame(input int frame, output longint seen_cycle);
    logic [31:0] value;
    longint      deadline;
    deadline = clk_cycle + 512 * (frame - known_frame) + FRAME_TIMEOUT;
    while (known_frame < frame) begin
      read_register(FRAME_STATS_ADDRESS, value);
      if (clk_cycle > deadline) begin
        check(1'b0, $sformatf("time-out waiting for FRAME_STATS to show frame %0d (shows %0d)", frame,
                              known_frame));
        finish_test();
      end
    end
    seen_cycle = clk_cycle;
  endtask

  // The outstanding request as the test sees it: the frame bound of the write that started it.
  int     request_bound = -1;
  longint request_cycle = 0;
  int     request_count = 0;

  function automatic int count_of_frame(input int frame);
    return frame < FIRST_FLAGGED ? 0 : frame - FIRST_FLAGGED + 1;
  endfunction

  // PROBE writes of bin 7, the first right behind a read of FRAME_STATS on the bus, so that the
  // read shows the last frame before the writes. gaps[i] is the number of hclk cycles between the
  // issue of write i-1 and write i (0: back to back).
  task automatic probe_writes(input int count, input int gaps[$]);
    logic [31:0] tags[$];
    logic [31:0] tag;
    result_t     result;
    u_master.issue(1'b1, 1'b0, FRAME_STATS_ADDRESS, 3'd2, NONSEQ, 32'd0, 4'd0, tag);
    tags.push_back(tag);
    for (int index = 0; index < count; index++) begin
      if (index > 0 && index - 1 < gaps.size()) repeat (gaps[index - 1]) @(posedge hclk);
      u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(PROBE_BIN), 4'd0, tag);
      tags.push_back(tag);
    end
    foreach (tags[index]) begin
      u_master.wait_result(tags[index], result);
      check(!result.error && !result.aborted, $sformatf("transfer %0d of the PROBE writes failed", index));
      if (index == 0) note_frame_stats(result.rdata);
    end
    request_bound = known_frame + 2;
    request_cycle = clk_cycle;
    request_count++;
    $display("[%0d] case %s: PROBE = %0d written %0d time(s), FRAME_STATS at frame %0d, answer due from frame %0d",
             clk_cycle, case_name, PROBE_BIN, count, known_frame, request_bound);
  endtask

  // Poll PROBE until BUSY falls, then check the result. Returns the accepted word.
  task automatic wait_answer(input string what, input bit flag_expected, output logic [15:0] word);
    logic [31:0] probe;
    logic [31:0] result;
    logic [31:0] stats;
    int          count;
    int          frame;
    do begin
      read_register(PROBE_ADDRESS, probe);
      if (clk_cycle - request_cycle > ANSWER_TIMEOUT) begin
        check(1'b0, $sformatf("%s: time-out, BUSY still high %0d clk cycles after the request",
                              what, clk_cycle - request_cycle));
        summary.push_back($sformatf("case %s: %s: time-out", case_name, what));
        finish_test();
      end
    end while (probe[16]);
    read_register(PROBE_RESULT_ADDRESS, result);
    read_register(FRAME_STATS_ADDRESS, stats);
    word  = result[15:0];
    count = int'(word[14:0]);
    frame = count + FIRST_FLAGGED - 1;
    $display("[%0d] case %s: %s: BUSY fell, PROBE %08h, PROBE_RESULT %08h (count %0d, frame %0d), FRAME_STATS frame %0d",
             clk_cycle, case_name, what, probe, result, count, frame, known_frame);
    check(probe[8:0] == 9'(PROBE_BIN), $sformatf("%s: PROBE reads %08h", what, probe));
    check(result[31] == 1'b1, $sformatf("%s: PROBE_RESULT.VALID low, %08h", what, result));
    check(result[24:16] == 9'(PROBE_BIN), $sformatf("%s: PROBE_RESULT of bin %0d", what, result[24:16]));
    if (flag_expected) begin
      check(word[15] == 1'b1, $sformatf("%s: bin %0d not flagged in the captured word %04h", what, PROBE_BIN, word));
    end
    // the general check: captured after the write that started the request
    check(count >= count_of_frame(request_bound),
          $sformatf("%s: word %04h answers an earlier request: count %0d, at least %0d (frame %0d) expected",
                    what, word, count, count_of_frame(request_bound), request_bound));
    // and sent with the statistics of its frame, which FRAME_STATS shows by now
    check(count <= count_of_frame(known_frame),
          $sformatf("%s: count %0d beyond frame %0d shown in FRAME_STATS", what, count, known_frame));
    summary.push_back($sformatf("case %s: %s: answered %04h (count %0d), at least count %0d expected: %s",
                                case_name, what, word, count, count_of_frame(request_bound),
                                string'(count >= count_of_frame(request_bound) ? "ok" : "STALE")));
    write_register(STATUS_ADDRESS, 32'h4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets and configuration
  // ---------------------------------------------------------------------------------------------
  logic [31:0] threshold_value;

  task automatic write_configuration();
    write_register(THRESHOLD_ADDRESS, threshold_value);
    write_register(RECORD_INTERVAL_ADDRESS, 32'(INTERVAL));
    write_register(CTRL_ADDRESS, 32'h1);
  endtask

  // Both resets for 10 hclk periods with the stream stopped, the configuration, then a new stream.
  // hresetn is released just after an hclk edge, as AHB-Lite releases it synchronously.
  task automatic start_case(input string name);
    case_name = name;
    case_errors = 0;
    request_bound = -1;
    stream_on = 1'b0;
    wait_clk(4);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_HCLKS) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    known_frame = -1;
    repeat (4) @(posedge hclk);
    threshold_value = 32'($urandom_range(2000, 3500));
    write_configuration();
    wait_clk(20 + $urandom_range(0, 40));
    @(posedge clk);
    stream_start = clk_cycle + 1;
    slot = 0;
    stream_on = 1'b1;
    $display("[%0d] case %s: c0 %0d, THRESHOLD %0d, RECORD_INTERVAL %0d, FLAG_EN 1", clk_cycle, case_name,
             stream_start, threshold_value, INTERVAL);
  endtask

  task automatic end_case();
    summary.push_back($sformatf("case %s: %s", case_name, case_errors == 0 ? "pass" : "FAIL"));
    $display("[%0d] case %s: %s", clk_cycle, case_name, case_errors == 0 ? "pass" : "FAIL");
  endtask

  // Wait for frame 15 and write the first request a few cycles after it. Returns cycle A.
  task automatic first_request(output longint cycle_a);
    int gaps[$];
    wait_frame(REFERENCE_FRAME, cycle_a);
    check(known_frame == REFERENCE_FRAME, $sformatf("FRAME_STATS jumped to frame %0d", known_frame));
    $display("[%0d] case %s: A, FRAME_STATS shows frame %0d", cycle_a, case_name, known_frame);
    wait_until_cycle(cycle_a + 3 + $urandom_range(0, 12));
    probe_writes(1, gaps);
    check(clk_cycle - cycle_a < 300, "first request written more than 300 clk cycles after A");
  endtask

  // ---------------------------------------------------------------------------------------------
  // cases
  // ---------------------------------------------------------------------------------------------
  task automatic case_a();
    longint      cycle_a;
    longint      reset_cycle;
    int          reset_offset;
    logic [31:0] tag;
    logic [31:0] tags[3];
    logic [31:0] value;
    logic [15:0] word;
    result_t     result;
    start_case("A");
    first_request(cycle_a);
    // FRAME_STATS before the reset (frame 16 by now); it reads 0 after hresetn
    if (!$value$plusargs("reset_offset=%d", reset_offset)) reset_offset = 980 + $urandom_range(0, 16);
    reset_cycle = cycle_a + reset_offset;
    wait_until_cycle(reset_cycle - 20);
    read_register(FRAME_STATS_ADDRESS, value);
    check(known_frame == REFERENCE_FRAME + 1, $sformatf("FRAME_STATS shows frame %0d before hresetn", known_frame));
    wait_until_cycle(reset_cycle);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    $display("[%0d] case %s: hresetn asserted (A+%0d)", clk_cycle, case_name, clk_cycle - cycle_a);
    repeat (RESET_HCLKS) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    // The address phase goes on the bus now and is taken at the first hclk edge after the release;
    // the slave holds it with hreadyout low until its internal reset ends. The configuration, back
    // to its reset values, is written right behind it.
    u_master.issue(1'b1, 1'b1, PROBE_ADDRESS, 3'd2, NONSEQ, 32'(PROBE_BIN), 4'd0, tag);
    u_master.issue(1'b1, 1'b1, THRESHOLD_ADDRESS, 3'd2, NONSEQ, threshold_value, 4'd0, tags[0]);
    u_master.issue(1'b1, 1'b1, RECORD_INTERVAL_ADDRESS, 3'd2, NONSEQ, 32'(INTERVAL), 4'd0, tags[1]);
    u_master.issue(1'b1, 1'b1, CTRL_ADDRESS, 3'd2, NONSEQ, 32'h1, 4'd0, tags[2]);
    u_master.wait_result(tag, result);
    check(!result.error && !result.aborted, "PROBE write after hresetn failed");
    check(result.waits > 0, "PROBE write in the first cycle after hresetn was not held");
    request_bound = known_frame + 2;
    request_cycle = clk_cycle;
    request_count++;
    $display("[%0d] case %s: PROBE = %0d written after hresetn (A+%0d, %0d wait states), answer due from frame %0d",
             clk_cycle, case_name, PROBE_BIN, clk_cycle - cycle_a, result.waits, request_bound);
    foreach (tags[index]) begin
      u_master.wait_result(tags[index], result);
      check(!result.error && !result.aborted, "configuration write after hresetn failed");
    end
    // The registers may take their reset values on the clk side for one frame, so the flag of the
    // captured word is not checked here; the count is.
    wait_answer("request after hresetn", 1'b0, word);
    end_case();
  endtask

  task automatic case_b();
    longint      cycle_a;
    logic [15:0] word;
    int          gaps[$];
    start_case("B");
    first_request(cycle_a);
    wait_until_cycle(cycle_a + 800 + $urandom_range(0, 120));
    probe_writes(1, gaps);
    wait_answer("rewritten request", 1'b1, word);
    end_case();
  endtask

  task automatic case_c();
    longint      cycle_a;
    logic [15:0] first_word;
    logic [15:0] word;
    int          gaps[$];
    start_case("C");
    first_request(cycle_a);
    wait_until_cycle(cycle_a + 550 + $urandom_range(0, 350));
    write_register(THRESHOLD_ADDRESS, threshold_value);
    $display("[%0d] case %s: THRESHOLD written again (A+%0d)", clk_cycle, case_name, clk_cycle - cycle_a);
    wait_answer("first request", 1'b1, first_word);
    // written within 300 clk cycles after frame 15 was shown: taken at frame 17, its word
    check(first_word == (16'h8000 | 16'(count_of_frame(REFERENCE_FRAME + 2))),
          $sformatf("first request answered with %04h, the word of frame %0d expected", first_word,
                    REFERENCE_FRAME + 2));
    // The answer above is checked after BUSY fell, and the second request follows at once; its
    // bound comes from the FRAME_STATS read right before it.
    probe_writes(1, gaps);
    wait_answer("request after the first answer", 1'b1, word);
    check(word[14:0] > first_word[14:0], $sformatf("second answer %04h not after the first %04h", word, first_word));
    end_case();
  endtask

  task automatic case_d();
    longint      cycle_a;
    logic [15:0] word;
    int          gaps[$];
    start_case("D");
    first_request(cycle_a);
    wait_until_cycle(cycle_a + 800 + $urandom_range(0, 120));
    gaps.push_back($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 8));
    probe_writes(2, gaps);
    wait_answer("two requests in quick succession", 1'b1, word);
    end_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // run
  // ---------------------------------------------------------------------------------------------
  task automatic finish_test();
    errors += u_master.errors;
    foreach (summary[index]) $display("%s", summary[index]);
    $display("tb_probe: %0d checks, %0d errors, %0d requests, %0d clk cycles", checks, errors, request_count,
             clk_cycle);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "tb_probe failed");
    end
  endtask

  string cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "ABCD";
    for (int index = 0; index < cases.len(); index++) begin
      case (cases[index])
        "A": case_a();
        "B": case_b();
        "C": case_c();
        "D": case_d();
        default: check(1'b0, $sformatf("unknown case %s", cases.substr(index, index)));
      endcase
    end
    finish_test();
  end

  initial begin
    #(TIME_LIMIT_NS);
    check(1'b0, "time limit");
    finish_test();
  end

endmodule
