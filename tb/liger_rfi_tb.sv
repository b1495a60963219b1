// Self-checking top-level testbench of liger_rfi
`timescale 1ns/1ps

module liger_rfi_tb;

  import liger_rfi_pkg::*;

  // Fixed by the specification. With LATENCY at 0 the bench would take the
  // latency from the first output slot of the run instead.
  localparam int LATENCY = 2559;
  localparam int LATENCY_LIMIT = 4096;
  localparam int FRAME = 512;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RESET_MIN_HCLK = 10;
  localparam int RESET_FIRST_EDGE = 3;
  localparam int THRESHOLD_NONE = 16'hFFFF;

  // Bench margins
  localparam real DRIVE_DELAY = 1.0;
  localparam int EVENT_DELAY = 4096;
  localparam int RESTART_DRAIN = 4;
  localparam int CONFIG_MESSAGES = 4;
  localparam int FIRST_STATISTICS = 1024;
  localparam int WRITE_WINDOW = 250;
  localparam int HELD_TRANSFER_CYCLES = 4;
  localparam int IDENTITY_SAMPLE_LIMIT = 4096;
  localparam int IDENTITY_RMS_LIMIT = 1024;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h08;
  localparam logic [7:0] ADDR_INTERVAL     = 8'h0C;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_IRQ_ENABLE   = 8'h14;
  localparam logic [7:0] ADDR_FRAME_STATS  = 8'h18;
  localparam logic [7:0] ADDR_PROBE        = 8'h1C;
  localparam logic [7:0] ADDR_PROBE_RESULT = 8'h20;
  localparam logic [7:0] ADDR_HISTORY      = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4601;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int STREAM_IDLE  = 0;
  localparam int STREAM_CASE  = 1;
  localparam int STREAM_NOISE = 2;
  localparam int STREAM_PERIODIC = 3;

  localparam int END_RESET   = 1;
  localparam int END_RESTART = 2;

  localparam int PROBE_ANY  = 0;
  localparam int PROBE_ZERO = 1;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int OUTPUT_DEPTH = 65536;
  localparam int FRAMES_DEPTH = 1024;
  localparam int LINES_DEPTH = 256;
  localparam int SLOT_DEPTH = 8192;

  // Repeating stream of the bank-order check. From frame 12 on, the read set
  // no longer holds frame 0, whose first half is zeros.
  localparam int PERIOD_FRAMES = 38;
  localparam int PERIOD_SLOTS = PERIOD_FRAMES * FRAME / 2;
  localparam int PERIOD_STEADY_FRAME = 12;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        hclk;
  logic        hresetn;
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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bit hready_forced;
  bit hready_force_value;

  // The interconnect holds hready high during hresetn, and the master, reset
  // too, drives IDLE at once.
  assign hready = !hresetn ? 1'b1 : hready_forced ? hready_force_value : hreadyout;

  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  end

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options, reporting and random numbers
  // ---------------------------------------------------------------------------

  string test_name;
  string cases_root;
  real clk_period;
  real hclk_phase;
  int seed;
  bit verbose;
  bit powered_up;
  int fail_count;
  real watchdog_ns;
  int fail_print_limit;

  longint unsigned random_state;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= fail_print_limit)
      $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int name_hash(input string name);
    int hash;
    hash = 17;
    for (int index = 0; index < name.len(); index++)
      hash = (hash * 31 + int'(name[index])) & 32'h7FFF_FFFF;
    return hash;
  endfunction

  function automatic int effective_interval(input int interval);
    return (interval < 2) ? 2 : interval;
  endfunction

  task automatic finish_run();
    if (fail_count > fail_print_limit)
      $display("%0d further failures were not printed", fail_count - fail_print_limit);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in %s", fail_count, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters
  // ---------------------------------------------------------------------------

  longint clk_cycle;
  longint hclk_cycle;

  task automatic read_options();
    real value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    clk_period = 8.0;
    if ($value$plusargs("period_ns=%f", value))
      clk_period = value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("fail_limit=%d", fail_print_limit))
      fail_print_limit = 40;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(name_hash(test_name)) << 20) ^ longint'(seed);
    void'(random32());
    hclk_phase = real'((name_hash(test_name) + seed * 7919) % 19000 + 500) / 1000.0;
  endtask

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    read_options();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [33:0] stimulus [STIMULUS_DEPTH];
  logic [32:0] expected_out [OUTPUT_DEPTH];
  logic [16:0] expected_frames [FRAMES_DEPTH];
  logic [64:0] config_lines [LINES_DEPTH];
  logic [64:0] expected_probe [LINES_DEPTH];
  int stimulus_count;
  int expected_out_count;
  int expected_frames_count;
  int config_count;
  int expected_probe_count;
  bit config_done [LINES_DEPTH];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Each array is filled with a marker bit above the data before reading, so
  // the number of lines is where the first marked entry remains.
  function automatic bit load_case(input string name);
    string folder;
    folder = {cases_root, "/", name, "/"};
    if (!file_present({folder, "stimulus.hex"}) || !file_present({folder, "config.hex"}) ||
        !file_present({folder, "expected_out.hex"}) || !file_present({folder, "expected_frames.hex"}) ||
        !file_present({folder, "expected_probe.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, folder));
      return 0;
    end
    foreach (stimulus[index]) stimulus[index] = {1'b1, 33'd0};
    foreach (expected_out[index]) expected_out[index] = {1'b1, 32'd0};
    foreach (expected_frames[index]) expected_frames[index] = {1'b1, 16'd0};
    foreach (config_lines[index]) config_lines[index] = {1'b1, 64'd0};
    foreach (expected_probe[index]) expected_probe[index] = {1'b1, 64'd0};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected_out.hex"}, expected_out);
    $readmemh({folder, "expected_frames.hex"}, expected_frames);
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "expected_probe.hex"}, expected_probe);
    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && !stimulus[stimulus_count][33]) stimulus_count++;
    expected_out_count = 0;
    while (expected_out_count < OUTPUT_DEPTH && !expected_out[expected_out_count][32]) expected_out_count++;
    expected_frames_count = 0;
    while (expected_frames_count < FRAMES_DEPTH && !expected_frames[expected_frames_count][16]) expected_frames_count++;
    config_count = 0;
    while (config_count < LINES_DEPTH && !config_lines[config_count][64]) config_count++;
    expected_probe_count = 0;
    while (expected_probe_count < LINES_DEPTH && !expected_probe[expected_probe_count][64]) expected_probe_count++;
    foreach (config_done[index]) config_done[index] = 0;
    note($sformatf("case %s: %0d stimulus cycles, %0d output slots, %0d frames, %0d writes, %0d probes",
                   name, stimulus_count, expected_out_count, expected_frames_count, config_count,
                   expected_probe_count));
    if (stimulus_count == 0 || expected_out_count == 0 || expected_frames_count == 0) begin
      fail($sformatf("case %s: empty stimulus or expectation file", name));
      return 0;
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------

  int stream_mode;
  int stream_parity;
  longint case_start_cycle;
  bit case_stream_done;
  int noise_amplitude;
  int tone_amplitude;
  int tone_bin;
  int tone_phase;
  bit stream_override [longint];
  logic [15:0] periodic_i [PERIOD_SLOTS];
  logic [15:0] periodic_q [PERIOD_SLOTS];
  int periodic_slot;
  int cosine [FRAME];
  int sine [FRAME];

  initial begin
    for (int index = 0; index < FRAME; index++) begin
      cosine[index] = int'($floor(16384.0 * $cos(2.0 * 3.14159265358979 * index / FRAME) + 0.5));
      sine[index] = int'($floor(16384.0 * $sin(2.0 * 3.14159265358979 * index / FRAME) + 0.5));
    end
  end

  function automatic logic [15:0] stream_value(input bit quadrature);
    int value;
    value = 0;
    if (noise_amplitude > 0)
      value = random_range(-noise_amplitude, noise_amplitude);
    if (tone_amplitude > 0) begin
      if (quadrature)
        value = value + (tone_amplitude * sine[(tone_bin * tone_phase) % FRAME]) / 16384;
      else
        value = value + (tone_amplitude * cosine[(tone_bin * tone_phase) % FRAME]) / 16384;
    end
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return 16'(value);
  endfunction

  initial begin
    in_valid = 1'b0;
    in_i = 16'd0;
    in_q = 16'd0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      drive_stream();
    end
  end

  // Data bits carry random values outside valid cycles so that a capture
  // without its valid shows in the output.
  function automatic void drive_stream();
    longint cycle;
    longint index;
    bit valid;
    logic [15:0] value_i;
    logic [15:0] value_q;
    cycle = clk_cycle;
    valid = 0;
    value_i = 16'(random32());
    value_q = 16'(random32());
    if (stream_mode == STREAM_CASE) begin
      index = cycle - case_start_cycle;
      if (index >= 0 && index < stimulus_count) begin
        valid = stimulus[index][32];
        value_i = stimulus[index][31:16];
        value_q = stimulus[index][15:0];
      end else if (index >= stimulus_count) begin
        case_stream_done = 1;
        valid = 0;
      end
    end else if (stream_mode == STREAM_NOISE || stream_mode == STREAM_PERIODIC) begin
      valid = ((cycle % 2) == stream_parity);
    end
    if (stream_override.exists(cycle)) begin
      valid = stream_override[cycle];
      stream_override.delete(cycle);
    end
    if (valid && stream_mode == STREAM_PERIODIC) begin
      value_i = periodic_i[periodic_slot];
      value_q = periodic_q[periodic_slot];
      periodic_slot = (periodic_slot + 1) % PERIOD_SLOTS;
    end else if (valid && stream_mode != STREAM_CASE) begin
      value_i = stream_value(0);
      value_q = stream_value(1);
      tone_phase++;
    end
    in_valid = valid;
    in_i = value_i;
    in_q = value_q;
  endfunction

  // ---------------------------------------------------------------------------
  // Input schedule model
  // ---------------------------------------------------------------------------

  bit latency_known;
  int latency;
  longint latency_min;
  longint latency_max;
  bit output_zero_state;
  bit output_hold_relaxed;

  // Schedules alternate between two records, the current one and the one it
  // replaced, which can still have output slots in flight after a restart.
  int schedule_count;
  bit schedule_open;
  int misplaced_run;
  longint schedule_start [2];
  longint schedule_end [2];
  int schedule_end_kind [2];
  int schedule_outputs [2];
  bit schedule_is_case [2];
  longint schedule_last_slot [2];
  logic [15:0] slot_i [2][SLOT_DEPTH];
  logic [15:0] slot_q [2][SLOT_DEPTH];
  bit slot_checkable [2][SLOT_DEPTH];
  bit case_active;
  bit identity_enable;
  longint event_last [2];
  longint event_first [2];
  longint sticky_clear_cycle [3];
  int cadence_events;
  int restart_events;
  bit new_schedule_pending;
  bit history_cleared_by_start;
  int edges_out_of_reset;
  int reset_first_edge;
  int ignored_after_reset;

  function automatic void record_event(input int bit_index, input longint cycle);
    event_last[bit_index] = cycle;
    if (event_first[bit_index] < 0)
      event_first[bit_index] = cycle;
    if (bit_index == 0)
      cadence_events++;
    else
      restart_events++;
  endfunction

  function automatic void record_slot(input int record, input longint slot, input bit valid,
                                      input logic [15:0] value_i, input logic [15:0] value_q);
    int position;
    position = int'(slot % SLOT_DEPTH);
    slot_i[record][position] = valid ? value_i : 16'd0;
    slot_q[record][position] = valid ? value_q : 16'd0;
    slot_checkable[record][position] = identity_enable;
    schedule_last_slot[record] = slot;
  endfunction

  function automatic void start_schedule(input longint cycle, input logic [15:0] value_i,
                                         input logic [15:0] value_q);
    int record;
    schedule_count++;
    record = schedule_count % 2;
    schedule_start[record] = cycle;
    schedule_end[record] = 64'h7FFF_FFFF_FFFF_FFFF;
    schedule_end_kind[record] = 0;
    schedule_outputs[record] = 0;
    schedule_is_case[record] = case_active;
    schedule_open = 1;
    misplaced_run = 0;
    new_schedule_pending = 1;
    record_slot(record, 0, 1, value_i, value_q);
    if (verbose)
      note($sformatf("schedule %0d starts at cycle %0d", schedule_count, cycle));
  endfunction

  function automatic void end_schedule(input longint cycle, input int kind);
    int record;
    record = schedule_count % 2;
    schedule_end[record] = cycle;
    schedule_end_kind[record] = kind;
    schedule_open = 0;
  endfunction

  function automatic void model_cycle(input longint cycle, input bit reset_n, input bit valid,
                                      input logic [15:0] value_i, input logic [15:0] value_q);
    int record;
    longint offset;
    record = schedule_count % 2;
    if (!reset_n) begin
      if (schedule_open)
        end_schedule(cycle, END_RESET);
      misplaced_run = 0;
      edges_out_of_reset = 0;
      return;
    end
    if (edges_out_of_reset < reset_first_edge)
      edges_out_of_reset++;
    if (edges_out_of_reset < reset_first_edge) begin
      if (valid)
        ignored_after_reset++;
      return;
    end
    if (schedule_open) begin
      offset = cycle - schedule_start[record];
      if ((offset % 2) == 0 && !valid) begin
        record_slot(record, offset / 2, 0, 16'd0, 16'd0);
        record_event(0, cycle);
      end
    end
    if (!valid)
      return;
    if (!schedule_open) begin
      start_schedule(cycle, value_i, value_q);
    end else if (misplaced_run >= 4) begin
      end_schedule(cycle, END_RESTART);
      start_schedule(cycle, value_i, value_q);
      record_event(1, cycle);
      output_hold_relaxed = 1;
    end else if (((cycle - schedule_start[record]) % 2) == 0) begin
      record_slot(record, (cycle - schedule_start[record]) / 2, 1, value_i, value_q);
      misplaced_run = 0;
    end else begin
      misplaced_run++;
      record_event(0, cycle);
    end
  endfunction

  // In test_mode the reset pin drives the domain directly, so the first
  // edge after the release already takes a valid.
  always @(posedge rst_n) reset_first_edge = test_mode ? 1 : RESET_FIRST_EDGE;

  always @(posedge clk) begin
    longint cycle;
    cycle = clk_cycle;
    model_cycle(cycle, rst_n, in_valid, in_i, in_q);
    clk_cycle = cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  logic [15:0] last_out_i;
  logic [15:0] last_out_q;
  bit no_output_reported;
  longint output_frame_start;
  longint frame_cycles_min;
  longint frame_cycles_max;
  longint identity_square_sum;
  int identity_samples;
  int identity_checked;
  int case_outputs_checked;
  int case_output_mismatches;

  function automatic bit output_slot(input int record, input longint cycle, output longint slot);
    longint offset;
    slot = -1;
    if (!latency_known || schedule_count == 0)
      return 0;
    offset = cycle - schedule_start[record] - latency;
    if (offset < 0 || (offset % 2) != 0)
      return 0;
    slot = offset / 2;
    return 1;
  endfunction

  function automatic void check_identity(input int record, input longint slot);
    int position;
    int error_i;
    int error_q;
    position = int'(slot % SLOT_DEPTH);
    if (!identity_enable || !slot_checkable[record][position])
      return;
    error_i = int'($signed(out_i)) - int'($signed(slot_i[record][position]));
    error_q = int'($signed(out_q)) - int'($signed(slot_q[record][position]));
    identity_checked++;
    if (error_i > IDENTITY_SAMPLE_LIMIT || error_i < -IDENTITY_SAMPLE_LIMIT ||
        error_q > IDENTITY_SAMPLE_LIMIT || error_q < -IDENTITY_SAMPLE_LIMIT)
      fail($sformatf("output slot %0d is (%0d, %0d), input was (%0d, %0d) and no bin is flagged",
                     slot, $signed(out_i), $signed(out_q), $signed(slot_i[record][position]),
                     $signed(slot_q[record][position])));
    identity_square_sum += longint'(error_i) * error_i + longint'(error_q) * error_q;
    identity_samples++;
    if (identity_samples == 256) begin
      if (identity_square_sum > longint'(512) * IDENTITY_RMS_LIMIT * IDENTITY_RMS_LIMIT)
        fail($sformatf("output differs from the input by %0d LSB rms over 256 slots up to slot %0d",
                       int'($sqrt(real'(identity_square_sum) / 512.0)), slot));
      identity_square_sum = 0;
      identity_samples = 0;
    end
  endfunction

  // Once frames and read set repeat, the output repeats with the stream.
  bit periodic_check;
  logic [31:0] periodic_output [PERIOD_SLOTS];
  int periodic_slots_checked;
  int periodic_mismatches;

  function automatic void check_periodic(input longint slot);
    int position;
    if (!periodic_check)
      return;
    position = int'(slot % PERIOD_SLOTS);
    if (slot >= longint'(FRAME / 2) * (PERIOD_STEADY_FRAME + 1) + PERIOD_SLOTS) begin
      periodic_slots_checked++;
      if ({out_i, out_q} != periodic_output[position]) begin
        periodic_mismatches++;
        fail($sformatf("output slot %0d is (%04h, %04h), %0d slots earlier it was (%04h, %04h)", slot, out_i, out_q,
                       PERIOD_SLOTS, periodic_output[position][31:16], periodic_output[position][15:0]));
      end
    end
    periodic_output[position] = {out_i, out_q};
  endfunction

  function automatic void check_case_output(input longint slot, input longint cycle);
    logic [31:0] expected;
    if (slot >= expected_out_count)
      return;
    expected = expected_out[slot][31:0];
    case_outputs_checked++;
    if ({out_i, out_q} != expected) begin
      case_output_mismatches++;
      fail($sformatf("output slot %0d at cycle %0d is (%04h, %04h), expected (%04h, %04h)",
                     slot, cycle, out_i, out_q, expected[31:16], expected[15:0]));
    end
  endfunction

  function automatic void take_output(input int record, input longint slot, input longint cycle);
    bit drain;
    longint measured;
    drain = (schedule_end[record] <= cycle);
    measured = cycle - schedule_start[record] - 2 * schedule_outputs[record];
    if (measured < latency_min)
      latency_min = measured;
    if (measured > latency_max)
      latency_max = measured;
    if (slot != schedule_outputs[record])
      fail($sformatf("output slot %0d of schedule %0d appears where slot %0d belongs", schedule_outputs[record],
                     schedule_count, slot));
    schedule_outputs[record]++;
    if (schedule_is_case[record]) begin
      check_case_output(slot, cycle);
      if ((slot % 256) == 0 && slot < expected_out_count) begin
        if (output_frame_start >= 0) begin
          if (cycle - output_frame_start < frame_cycles_min)
            frame_cycles_min = cycle - output_frame_start;
          if (cycle - output_frame_start > frame_cycles_max)
            frame_cycles_max = cycle - output_frame_start;
        end
        output_frame_start = cycle;
      end
    end else begin
      check_identity(record, slot);
      check_periodic(slot);
    end
    last_out_i = out_i;
    last_out_q = out_q;
    output_zero_state = 0;
    if (!drain)
      output_hold_relaxed = 0;
  endfunction

  always @(negedge clk) begin
    longint cycle;
    longint slot;
    longint previous_slot;
    int record;
    int previous;
    bit required;
    bit optional;
    bit previous_optional;
    cycle = clk_cycle;
    record = schedule_count % 2;
    previous = (schedule_count + 1) % 2;
    if (!powered_up) begin
      output_zero_state = 1;
    end else if (!rst_n) begin
      if (out_valid)
        fail("out_valid high while rst_n is asserted");
      if (out_i !== 16'd0 || out_q !== 16'd0)
        fail("out_i or out_q not zero while rst_n is asserted");
      output_zero_state = 1;
      output_hold_relaxed = 0;
    end else begin
      required = 0;
      optional = 0;
      previous_optional = 0;
      if (schedule_count > 0 && out_valid && !latency_known && cycle > schedule_start[record] &&
          cycle < schedule_end[record]) begin
        latency = int'(cycle - schedule_start[record]);
        latency_known = 1;
        note($sformatf("latency %0d cycles, from the first output slot", latency));
        if (LATENCY != 0 && latency != LATENCY)
          fail($sformatf("latency is %0d cycles, the specification states %0d", latency, LATENCY));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d cycles exceeds the limit of %0d", latency, LATENCY_LIMIT));
      end
      if (schedule_count > 0 && output_slot(record, cycle, slot)) begin
        if (cycle < schedule_end[record])
          required = 1;
        else if (schedule_end_kind[record] == END_RESTART && cycle < schedule_end[record] + RESTART_DRAIN)
          optional = 1;
      end
      if (schedule_count > 1 && output_slot(previous, cycle, previous_slot) &&
          schedule_end_kind[previous] == END_RESTART && cycle < schedule_end[previous] + RESTART_DRAIN &&
          previous_slot < schedule_outputs[previous] + 2)
        previous_optional = 1;
      if (out_valid) begin
        if (required || optional)
          take_output(record, slot, cycle);
        else if (previous_optional)
          take_output(previous, previous_slot, cycle);
        else
          fail($sformatf("out_valid at cycle %0d is outside every output slot", cycle));
      end else begin
        if (required)
          fail($sformatf("out_valid missing in output slot %0d at cycle %0d", slot, cycle));
        if (output_hold_relaxed && out_i === 16'd0 && out_q === 16'd0) begin
          output_hold_relaxed = 0;
          output_zero_state = 1;
        end else if (output_hold_relaxed && (out_i !== last_out_i || out_q !== last_out_q)) begin
          fail($sformatf("out_i or out_q neither held nor cleared after the restart at cycle %0d", cycle));
        end else if (!output_hold_relaxed) begin
          if (output_zero_state && (out_i !== 16'd0 || out_q !== 16'd0))
            fail("out_i or out_q not zero after reset before the first output slot");
          if (!output_zero_state && (out_i !== last_out_i || out_q !== last_out_q))
            fail($sformatf("out_i or out_q changed between output slots at cycle %0d", cycle));
        end
      end
      if (schedule_count > 0 && schedule_open && !latency_known && !no_output_reported &&
          cycle > schedule_start[record] + LATENCY_LIMIT + 16) begin
        no_output_reported = 1;
        fail("no output slot within the latency limit after the stream started");
      end
    end
  end

  always @(negedge rst_n) begin
    #(0.5);
    if (!rst_n && (out_valid !== 1'b0 || out_i !== 16'd0 || out_q !== 16'd0))
      fail("out_valid, out_i and out_q do not fall at once when rst_n is asserted");
  end

  // ---------------------------------------------------------------------------
  // Port checks in every cycle
  // ---------------------------------------------------------------------------

  bit x_checks;
  bit previous_ready;
  bit previous_error;
  longint hresetn_rise_cycle;

  always @(negedge clk) begin
    if (powered_up && x_checks && $isunknown({out_valid, out_i, out_q}))
      fail("X or Z on out_valid, out_i or out_q");
  end

  always @(negedge hclk) begin
    bit ready;
    bit error;
    ready = hreadyout;
    error = hresp;
    if (powered_up && x_checks && $isunknown({hrdata, hreadyout, hresp, irq, scan_out}))
      fail("X or Z on hrdata, hreadyout, hresp, irq or scan_out");
    if (!powered_up) begin
      ready = 1'b1;
      error = 1'b0;
    end else if (!hresetn) begin
      if (!ready || error)
        fail("hreadyout low or hresp high while hresetn is asserted");
    end else begin
      if (previous_error && !previous_ready && !(error && ready))
        fail("ERROR response not completed in its second cycle");
      if (error && ready && !(previous_error && !previous_ready))
        fail("ERROR response without its first cycle");
      if (!ready && !error && hclk_cycle > hresetn_rise_cycle + HELD_TRANSFER_CYCLES)
        fail("wait state outside the cycles after hresetn");
    end
    previous_ready = ready;
    previous_error = error;
  end

  always @(posedge hresetn) hresetn_rise_cycle = hclk_cycle;

  // ---------------------------------------------------------------------------
  // Register shadows and events seen by the hclk side
  // ---------------------------------------------------------------------------

  bit shadow_flag_enable;
  int shadow_threshold;
  int shadow_interval;
  int shadow_irq_enable;
  int shadow_probe_bin;

  bit probe_outstanding;
  int probe_bin;
  int probe_line;
  int probe_rule;
  int probe_results;
  int probe_superseded;
  int probe_replaced_bin;
  int probe_last_word;
  int case_probe_next;

  int messages_total;
  int messages_in_schedule;
  int config_messages;
  int expect_frame;
  bit stale_allowed;
  int stale_frame;
  bit skip_allowed;
  longint last_message_cycle;
  int last_frame;
  int last_count;
  int last_joined;
  bit last_active;
  bit last_configured;
  logic [31:0] last_frame_stats;
  logic [31:0] last_history;
  bit message_since_hreset;
  int frame_count_seen [int];
  bit frames_resync;
  bit frame_zero_hidden;
  int status_messages;
  longint clear_write_cycle;
  bit read_reported [int];
  bit clear_tracking;
  int clear_frame;
  int clear_interval;
  int interval_change_frame;
  int interval_changed;
  bit clear_relaxed;
  bit restart_tracking;
  int case_frames_checked;
  int periodic_frames_checked;
  logic [31:0] last_status;
  int last_irq_enable;

  function automatic void reset_shadows();
    shadow_flag_enable = 0;
    shadow_threshold = 16'h0D4A;
    shadow_interval = 8;
    shadow_irq_enable = 0;
    shadow_probe_bin = 0;
    probe_outstanding = 0;
    last_frame_stats = 32'd0;
    last_history = 32'd0;
    message_since_hreset = 0;
    frame_count_seen.delete();
    config_messages = 0;
    clear_tracking = 0;
    last_status = 32'd0;
    for (int index = 0; index < 3; index++)
      sticky_clear_cycle[index] = clk_cycle;
    event_first[0] = -1;
    event_first[1] = -1;
  endfunction

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL: begin
        shadow_flag_enable = data[0];
        config_messages = 0;
        if (data[1]) begin
          clear_write_cycle = clk_cycle;
          if (!new_schedule_pending && messages_in_schedule > 0 && clk_cycle - last_message_cycle <= WRITE_WINDOW) begin
            clear_tracking = 1;
            clear_frame = last_frame + 3;
            clear_interval = effective_interval(shadow_interval);
            interval_change_frame = 1 << 30;
          end else begin
            clear_tracking = 0;
            clear_relaxed = 1;
          end
          restart_tracking = 0;
        end
      end
      ADDR_THRESHOLD: begin
        shadow_threshold = int'(data[15:0]);
        config_messages = 0;
      end
      ADDR_INTERVAL: begin
        shadow_interval = int'(data[5:0]);
        config_messages = 0;
        if (clear_tracking && clk_cycle - last_message_cycle <= WRITE_WINDOW && last_frame + 3 == clear_frame) begin
          clear_interval = effective_interval(shadow_interval);
        end else if (clear_tracking && clk_cycle - last_message_cycle <= WRITE_WINDOW &&
                     interval_change_frame == 1 << 30) begin
          interval_change_frame = last_frame + 2;
          interval_changed = effective_interval(shadow_interval);
        end else begin
          clear_tracking = 0;
        end
      end
      ADDR_STATUS: begin
        for (int index = 0; index < 3; index++) begin
          if (data[index]) begin
            sticky_clear_cycle[index] = clk_cycle;
            if (index < 2)
              event_first[index] = -1;
          end
        end
      end
      ADDR_IRQ_ENABLE: shadow_irq_enable = int'(data[2:0]);
      ADDR_PROBE: begin
        probe_replaced_bin = probe_outstanding ? probe_bin : -1;
        if (probe_outstanding)
          probe_superseded++;
        probe_outstanding = 1;
        probe_bin = int'(data[8:0]);
        shadow_probe_bin = probe_bin;
        probe_line = -1;
        if (case_active) begin
          probe_line = case_probe_next;
          case_probe_next++;
        end
      end
      default: ;
    endcase
  endfunction

  // The clk side forgets its frames, history and configuration on rst_n, and
  // the same holds for the frames and history on a schedule restart.
  always @(posedge clk) begin
    if (new_schedule_pending) begin
      new_schedule_pending = 0;
      stale_allowed = (messages_in_schedule > 0);
      stale_frame = expect_frame;
      expect_frame = 0;
      frame_zero_hidden = 0;
      messages_in_schedule = 0;
      restart_tracking = (clear_write_cycle < last_message_cycle - FRAME);
      clear_tracking = 0;
      clear_relaxed = 1;
      history_cleared_by_start = 1;
    end
  end

  always @(negedge rst_n) config_messages = 0;

  always @(negedge hresetn) begin
    reset_shadows();
    skip_allowed = 1;
  end

  always @(posedge hresetn) begin
    for (int index = 0; index < 3; index++)
      sticky_clear_cycle[index] = clk_cycle;
    event_first[0] = -1;
    event_first[1] = -1;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  localparam int BUS_DEPTH = 32;
  bit          command_write [BUS_DEPTH];
  logic [7:0]  command_address [BUS_DEPTH];
  logic [2:0]  command_size [BUS_DEPTH];
  logic [1:0]  command_trans [BUS_DEPTH];
  logic [31:0] command_data [BUS_DEPTH];
  int          command_gap [BUS_DEPTH];
  logic [31:0] result_data [BUS_DEPTH];
  bit          result_error [BUS_DEPTH];
  bit          result_irq [BUS_DEPTH];
  int          result_waits [BUS_DEPTH];
  longint      result_edge [BUS_DEPTH];
  longint      result_cycle [BUS_DEPTH];
  int command_count;
  bit bus_aborted;
  bit bus_allow_waits;
  bit bus_locked;

  task automatic bus_lock();
    while (bus_locked) @(posedge hclk);
    bus_locked = 1;
    command_count = 0;
  endtask

  task automatic bus_unlock();
    bus_locked = 0;
  endtask

  function automatic void bus_add(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                                  input int gap = 0);
    command_write[command_count] = write;
    command_address[command_count] = address;
    command_data[command_count] = data;
    command_size[command_count] = size;
    command_trans[command_count] = trans;
    command_gap[command_count] = gap;
    command_count++;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endfunction

  function automatic void drive_command(input int index);
    hsel = 1'b1;
    haddr = command_address[index];
    htrans = command_trans[index];
    hwrite = command_write[index];
    hsize = command_size[index];
  endfunction

  function automatic void finish_command(input int index, input logic [31:0] data, input bit error,
                                         input bit interrupt, input int waits);
    bit expected_error;
    result_data[index] = data;
    result_error[index] = error;
    result_irq[index] = interrupt;
    result_waits[index] = waits;
    result_cycle[index] = clk_cycle;
    expected_error = command_trans[index][1] &&
                     (command_size[index] != 3'd2 || command_address[index][1:0] != 2'b00 ||
                      command_address[index] >= 8'h28);
    if (error != expected_error)
      fail($sformatf("%s of size %0d at 0x%02h: response %s, expected %s", command_write[index] ? "write" : "read",
                     command_size[index], command_address[index], error ? "ERROR" : "OKAY",
                     expected_error ? "ERROR" : "OKAY"));
    if (error) begin
      if (waits != 1)
        fail($sformatf("ERROR response at 0x%02h lasted %0d cycles", command_address[index], waits + 1));
      if (!command_write[index] && data != 32'd0)
        fail($sformatf("read with ERROR at 0x%02h returned 0x%08h", command_address[index], data));
    end else if (waits != 0 && !bus_allow_waits && result_edge[index] > hresetn_rise_cycle + HELD_TRANSFER_CYCLES) begin
      fail($sformatf("transfer at 0x%02h took %0d wait states", command_address[index], waits));
    end
    if (!error && command_trans[index][1] && command_write[index])
      note_write(command_address[index], command_data[index]);
  endfunction

  // Pipelined master: the address phase of each command overlaps the data
  // phase of the one before, and an optional gap inserts IDLE cycles.
  task automatic bus_engine();
    int next;
    int data_index;
    int waits;
    int gap;
    bit in_data;
    bit ready;
    bit error;
    bit interrupt;
    logic [31:0] read_data;
    bus_aborted = 0;
    if (!hresetn)
      wait (hresetn);
    @(posedge hclk);
    #(DRIVE_DELAY);
    next = 0;
    data_index = 0;
    waits = 0;
    in_data = 0;
    gap = (command_count > 0) ? command_gap[0] : 0;
    forever begin
      if (next < command_count && gap == 0)
        drive_command(next);
      else
        drive_idle();
      if (in_data)
        hwdata = command_write[data_index] ? command_data[data_index] : random32();
      @(negedge hclk);
      ready = hreadyout;
      error = hresp;
      read_data = hrdata;
      interrupt = irq;
      if (!hresetn) begin
        bus_aborted = 1;
        drive_idle();
        return;
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (!hresetn) begin
        bus_aborted = 1;
        drive_idle();
        return;
      end
      if (in_data) begin
        if (ready) begin
          finish_command(data_index, read_data, error, interrupt, waits);
          in_data = 0;
        end else begin
          waits++;
          if (waits > 32) begin
            fail($sformatf("transfer at 0x%02h never completes", command_address[data_index]));
            bus_aborted = 1;
            drive_idle();
            return;
          end
        end
      end
      if (ready && next < command_count) begin
        if (gap > 0) begin
          gap--;
        end else begin
          result_edge[next] = hclk_cycle;
          data_index = next;
          in_data = 1;
          waits = 0;
          next++;
          gap = (next < command_count) ? command_gap[next] : 0;
        end
      end
      if (!in_data && next >= command_count) begin
        drive_idle();
        return;
      end
    end
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    bus_lock();
    bus_add(0, address, 32'd0);
    bus_run();
    data = bus_aborted ? 32'd0 : result_data[0];
    bus_unlock();
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    bus_lock();
    bus_add(1, address, data);
    bus_run();
    bus_unlock();
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bus_read(address, value);
    if (!bus_aborted && value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Statistics messages, status and probe results
  // ---------------------------------------------------------------------------

  // The recording counter reloads with the interval taken at the start of
  // the recorded frame, which is the new one from the frame that takes it.
  function automatic int expected_joined(input int frame);
    int joined;
    int counter;
    joined = 0;
    counter = 0;
    for (int recorded = clear_frame; recorded + 2 <= frame && joined < 5; recorded++) begin
      if (counter == 0) begin
        joined++;
        counter = ((recorded >= interval_change_frame) ? interval_changed : clear_interval) - 1;
      end else begin
        counter--;
      end
    end
    return joined;
  endfunction

  task automatic case_message(input int frame, input int count, input int joined, input bit active);
    logic [16:0] expected;
    if (frame >= expected_frames_count)
      return;
    expected = expected_frames[frame];
    case_frames_checked++;
    if (count != int'(expected[9:0]) || joined != int'(expected[14:12]) || active != expected[15])
      fail($sformatf("frame %0d: flag count %0d, joined %0d, active %0d; expected %0d, %0d, %0d", frame, count,
                     joined, active, expected[9:0], expected[14:12], expected[15]));
  endtask

  task automatic case_writes(input int frame);
    bit pending;
    pending = 0;
    for (int index = 0; index < config_count; index++)
      if (!config_done[index] && int'(config_lines[index][63:48]) == frame)
        pending = 1;
    if (!pending)
      return;
    service_status();
    for (int index = 0; index < config_count; index++) begin
      if (!config_done[index] && int'(config_lines[index][63:48]) == frame) begin
        bus_write(config_lines[index][39:32], config_lines[index][31:0]);
        config_done[index] = 1;
      end
    end
  endtask

  // A message that names no new judged frame carries status alone, such as
  // CONFIGURED after a reset or a snapshot: it repeats the frame of the last
  // message, or names a frame that the schedule cannot have judged yet. A
  // status message that reads like frame 0 hides the real frame 0, which
  // has the same contents.
  function automatic bit frame_possible(input int frame);
    int record;
    record = schedule_count % 2;
    return schedule_count > 0 && schedule_open &&
           clk_cycle >= schedule_start[record] + FIRST_STATISTICS + longint'(FRAME) * frame;
  endfunction

  task automatic on_message(input int frame, input int count, input int joined, input bit active,
                            input bit configured);
    if ((messages_total > 0 && frame == last_frame && count == last_count) || !frame_possible(frame)) begin
      status_messages++;
      last_configured = configured;
      if (frame == 0 && count == 0)
        frame_zero_hidden = 1;
      if (active && joined != 5)
        fail($sformatf("status message: flagging active with %0d spectra joined", joined));
      if (verbose)
        note($sformatf("status message: frame %0d count %0d joined %0d active %0d configured %0d", frame, count,
                       joined, active, configured));
      return;
    end
    if (frame_zero_hidden && expect_frame == 0 && frame == 1) begin
      frame_zero_hidden = 0;
      expect_frame = 1;
      if (case_active) begin
        case_message(0, 0, 0, 0);
        case_writes(0);
      end
    end
    if (stale_allowed && frame != 0 && frame == stale_frame) begin
      stale_allowed = 0;
      if (verbose)
        note($sformatf("statistics of frame %0d from before the restart", frame));
      return;
    end
    stale_allowed = 0;
    if (frames_resync && frame >= expect_frame)
      expect_frame = frame;
    frames_resync = 0;
    if (frame != expect_frame && !(skip_allowed && frame == expect_frame + 1) && messages_total > 0)
      fail($sformatf("statistics of frame %0d arrived, expected frame %0d", frame, expect_frame));
    if (frame == 0) begin
      frame_count_seen.delete();
      read_reported.delete();
    end
    frame_count_seen[frame] = count;
    skip_allowed = 0;
    expect_frame = frame + 1;
    messages_in_schedule++;
    messages_total++;
    config_messages++;
    last_message_cycle = clk_cycle;
    last_frame = frame;
    last_count = count;
    last_active = active;
    last_configured = configured;
    if (verbose)
      note($sformatf("frame %0d: count %0d joined %0d active %0d configured %0d", frame, count, joined, active,
                     configured));

    // Rules that hold in every frame
    if (count > FRAME)
      fail($sformatf("frame %0d: flag count %0d", frame, count));
    if (count != 0 && !active)
      fail($sformatf("frame %0d: %0d bins flagged while flagging is not active", frame, count));
    if (active && joined != 5)
      fail($sformatf("frame %0d: flagging active with %0d spectra joined", frame, joined));
    if (joined > 5)
      fail($sformatf("frame %0d: join count %0d", frame, joined));
    if (!configured)
      fail($sformatf("frame %0d: HISTORY.CONFIGURED is low", frame));
    if (periodic_check && frame >= PERIOD_STEADY_FRAME) begin
      if (!active)
        fail($sformatf("frame %0d of the repeating stream: flagging not active", frame));
      if (frame >= PERIOD_STEADY_FRAME + PERIOD_FRAMES) begin
        periodic_frames_checked++;
        if (!frame_count_seen.exists(frame - PERIOD_FRAMES))
          fail($sformatf("bench: no flag count of frame %0d", frame - PERIOD_FRAMES));
        else if (count != frame_count_seen[frame - PERIOD_FRAMES]) begin
          periodic_mismatches++;
          fail($sformatf("frame %0d: %0d bins flagged, %0d in frame %0d with the same spectrum and read set", frame,
                         count, frame_count_seen[frame - PERIOD_FRAMES], frame - PERIOD_FRAMES));
        end
      end
    end

    // Configuration applied in the clk domain equals the registers
    if (config_messages >= CONFIG_MESSAGES) begin
      if (active != (shadow_flag_enable && joined == 5))
        fail($sformatf("frame %0d: HISTORY.ACTIVE is %0d with FLAG_EN %0d and %0d spectra joined", frame, active,
                       shadow_flag_enable, joined));
      if (shadow_threshold >= 16'h8000 && count != 0)
        fail($sformatf("frame %0d: %0d bins flagged with THRESHOLD 0x%04h", frame, count, shadow_threshold));
    end

    // Join count
    if (clear_tracking && frame >= clear_frame) begin
      if (joined != expected_joined(frame))
        fail($sformatf("frame %0d: join count %0d, expected %0d after the clear that took effect in frame %0d",
                       frame, joined, expected_joined(frame), clear_frame));
    end else if (restart_tracking && frame <= 2) begin
      if (joined != ((frame == 2) ? 1 : 0))
        fail($sformatf("frame %0d after the datapath started: join count %0d, expected %0d", frame, joined,
                       (frame == 2) ? 1 : 0));
    end else if (messages_in_schedule > 1 && !clear_relaxed && !case_active) begin
      if (joined != last_joined && joined != last_joined + 1 && !(last_joined == 5 && joined == 5))
        fail($sformatf("frame %0d: join count moved from %0d to %0d", frame, last_joined, joined));
    end
    if (clear_relaxed && joined == 0)
      clear_relaxed = 0;
    if (frame > 2)
      restart_tracking = 0;
    last_joined = joined;

    if (case_active) begin
      case_message(frame, count, joined, active);
      case_writes(frame);
    end
  endtask

  // A read of FRAME_STATS must return one message or the next, never a mix,
  // so every read of a frame number gives the flag count first seen with it.
  task automatic check_stats_read(input logic [31:0] frame_stats);
    int frame;
    int count;
    frame = int'(frame_stats[31:16]);
    count = int'(frame_stats[9:0]);
    if (frame_stats[15:10] != 6'd0)
      fail($sformatf("FRAME_STATS reads 0x%08h with reserved bits set", frame_stats));
    if (!message_since_hreset)
      return;
    if (read_reported.exists(frame))
      return;
    if (frame_count_seen.exists(frame) && frame_count_seen[frame] != count) begin
      fail($sformatf("FRAME_STATS reads frame %0d with flag count %0d, first read as %0d", frame, count,
                     frame_count_seen[frame]));
      read_reported[frame] = 1;
    end else if (case_active && frame < expected_frames_count && count != int'(expected_frames[frame][9:0]) &&
                 messages_in_schedule > 0) begin
      fail($sformatf("FRAME_STATS reads frame %0d with flag count %0d, expected %0d", frame, count,
                     expected_frames[frame][9:0]));
      read_reported[frame] = 1;
    end
  endtask

  task automatic service_stats();
    logic [31:0] frame_stats;
    logic [31:0] history;
    logic [31:0] again;
    bus_read(ADDR_FRAME_STATS, frame_stats);
    if (bus_aborted)
      return;
    bus_read(ADDR_HISTORY, history);
    if (bus_aborted)
      return;
    bus_read(ADDR_FRAME_STATS, again);
    if (bus_aborted)
      return;
    check_stats_read(frame_stats);
    check_stats_read(again);
    if (again != frame_stats)
      return;
    if (history[31:9] != 23'd0 || history[7:5] != 3'd0 || history[3] != 1'b0)
      fail($sformatf("HISTORY reads 0x%08h with reserved bits set", history));
    if (frame_stats == last_frame_stats && history == last_history)
      return;
    last_frame_stats = frame_stats;
    last_history = history;
    message_since_hreset = 1;
    on_message(int'(frame_stats[31:16]), int'(frame_stats[9:0]), int'(history[2:0]), history[4], history[8]);
  endtask

  task automatic check_sticky(input logic [31:0] status);
    longint now;
    string name;
    now = clk_cycle;
    for (int index = 0; index < 2; index++) begin
      name = (index == 0) ? "CADENCE_ERROR" : "SCHEDULE_RESTART";
      if (status[index]) begin
        if (event_first[index] < 0 && !(event_last[index] >= 0 &&
            event_last[index] > sticky_clear_cycle[index] - EVENT_DELAY))
          fail($sformatf("STATUS.%s set with no event since it was cleared", name));
      end else begin
        if (event_first[index] >= 0 && event_first[index] + EVENT_DELAY < now) begin
          fail($sformatf("STATUS.%s still clear %0d cycles after its event at cycle %0d", name,
                         now - event_first[index], event_first[index]));
          event_first[index] = -1;
        end
      end
    end
  endtask

  task automatic take_probe_result();
    logic [31:0] result;
    logic [31:0] probe;
    int word;
    bus_read(ADDR_PROBE_RESULT, result);
    if (bus_aborted)
      return;
    bus_read(ADDR_PROBE, probe);
    if (bus_aborted)
      return;
    word = int'(result[15:0]);
    if (probe_outstanding && int'(result[24:16]) == probe_replaced_bin && probe_replaced_bin != probe_bin &&
        probe[16] && int'(probe[8:0]) == probe_bin) begin
      // accepted just before the write that replaced its request
      probe_replaced_bin = -1;
    end else if (!probe_outstanding) begin
      fail($sformatf("PROBE_DONE set with no probe outstanding (result of bin %0d)", result[24:16]));
    end else if (int'(result[24:16]) != probe_bin) begin
      fail($sformatf("probe result of bin %0d accepted while bin %0d is requested", result[24:16], probe_bin));
    end else begin
      if (!result[31])
        fail("PROBE_RESULT.VALID low after a probe result");
      if (result[30:25] != 6'd0)
        fail($sformatf("PROBE_RESULT reads 0x%08h with reserved bits set", result));
      if (probe[16] || int'(probe[8:0]) != probe_bin)
        fail($sformatf("PROBE reads 0x%08h after the result of bin %0d", probe, probe_bin));
      if (probe_line >= 0) begin
        if (probe_line >= expected_probe_count) begin
          fail($sformatf("probe %0d has no line in expected_probe.hex", probe_line));
        end else begin
          if (int'(expected_probe[probe_line][56:48]) != probe_bin)
            fail($sformatf("probe %0d asks for bin %0d, expected_probe.hex has bin %0d", probe_line, probe_bin,
                           expected_probe[probe_line][56:48]));
          if (word != int'(expected_probe[probe_line][47:32]) && word != int'(expected_probe[probe_line][15:0]))
            fail($sformatf("probe of bin %0d returned 0x%04h, expected 0x%04h or 0x%04h", probe_bin, word,
                           expected_probe[probe_line][47:32], expected_probe[probe_line][15:0]));
        end
      end else if (probe_rule == PROBE_ZERO && word != 0) begin
        fail($sformatf("probe of bin %0d returned 0x%04h with no bin ever flagged", probe_bin, word));
      end
      if (verbose)
        note($sformatf("probe of bin %0d returned 0x%04h", probe_bin, word));
      probe_outstanding = 0;
      probe_replaced_bin = -1;
      probe_results++;
      probe_last_word = word;
    end
    bus_write(ADDR_STATUS, 32'h4);
  endtask

  task automatic service_status();
    logic [31:0] status;
    bit interrupt;
    bus_lock();
    bus_add(0, ADDR_STATUS, 32'd0);
    bus_run();
    status = result_data[0];
    interrupt = result_irq[0];
    bus_unlock();
    if (bus_aborted)
      return;
    if (status[31:3] != 29'd0)
      fail($sformatf("STATUS reads 0x%08h with reserved bits set", status));
    check_sticky(status);
    if (status == last_status && shadow_irq_enable == last_irq_enable &&
        interrupt != |(status[2:0] & 3'(shadow_irq_enable)))
      fail($sformatf("irq is %0d with STATUS 0x%0h and IRQ_ENABLE 0x%0h", interrupt, status, shadow_irq_enable));
    last_status = status;
    last_irq_enable = shadow_irq_enable;
    if (status[2])
      take_probe_result();
  endtask

  // The bus engine and the polling each run in one process of their own,
  // and callers post a request and wait for it. Verilator copies a task into
  // every caller, so this keeps the bench small to build.
  bit bus_request;
  bit bus_request_now;
  bit service_request;
  bit service_request_stats;

  task automatic bus_run();
    bus_request_now = 0;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic bus_run_now();
    bus_request_now = 1;
    bus_request = 1;
    wait (!bus_request);
  endtask

  task automatic service();
    service_request_stats = 0;
    service_request = 1;
    wait (!service_request);
  endtask

  task automatic service_stats_only();
    service_request_stats = 1;
    service_request = 1;
    wait (!service_request);
  endtask

  initial begin
    forever begin
      wait (bus_request);
      if (bus_request_now)
        bus_engine_now();
      else
        bus_engine();
      bus_request = 0;
    end
  end

  initial begin
    forever begin
      wait (service_request);
      service_stats();
      if (!service_request_stats)
        service_status();
      service_request = 0;
    end
  end

  // Polls until the given number of further messages has arrived.
  task automatic wait_messages(input int count, input string what);
    int target;
    longint limit;
    target = messages_total + count;
    limit = clk_cycle + longint'(count + 4) * FRAME + LATENCY_LIMIT;
    while (messages_total < target) begin
      service();
      if (clk_cycle > limit) begin
        fail($sformatf("%s: %0d statistics messages did not arrive", what, target - messages_total));
        return;
      end
    end
  endtask

  task automatic wait_active(input bit active, input int count, input string what);
    int target;
    target = messages_total + count;
    while (last_active != active && messages_total < target)
      wait_messages(1, what);
    if (last_active != active)
      fail($sformatf("%s: HISTORY.ACTIVE did not become %0d within %0d frames", what, active, count));
  endtask

  task automatic wait_probe(input int count, input string what);
    int target;
    target = messages_total + count;
    while (probe_outstanding && messages_total < target)
      wait_messages(1, what);
    if (probe_outstanding)
      fail($sformatf("%s: no result for the probe of bin %0d within %0d frames", what, probe_bin, count));
  endtask

  task automatic service_for(input int cycles);
    longint limit;
    limit = clk_cycle + cycles;
    while (clk_cycle < limit)
      service();
  endtask

  // Polls STATUS until every bit of the mask is set.
  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    longint limit;
    limit = clk_cycle + EVENT_DELAY;
    forever begin
      service_stats_only();
      bus_read(ADDR_STATUS, status);
      if ((status & mask) == mask)
        break;
      if (clk_cycle > limit) begin
        fail($sformatf("%s: STATUS reads 0x%0h, bits 0x%0h never set", what, status, mask));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets and stream control
  // ---------------------------------------------------------------------------

  task automatic reset_both(input int hclk_periods);
    stream_mode = STREAM_IDLE;
    #(0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(hclk_periods);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_hclk(4);
    x_checks = 1;
  endtask

  // Releases rst_n just after a clock edge, in a cycle with a stream valid
  // or in one without. Returns that cycle.
  task automatic release_clk_reset(input bit on_valid, output longint release_cycle);
    @(posedge clk);
    #(DRIVE_DELAY);
    if (((clk_cycle % 2) == stream_parity) != on_valid) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    rst_n = 1'b1;
    release_cycle = clk_cycle;
  endtask

  task automatic start_noise(input int amplitude);
    noise_amplitude = amplitude;
    tone_amplitude = 0;
    @(posedge clk);
    stream_parity = random_range(0, 1);
    stream_mode = STREAM_NOISE;
  endtask

  function automatic longint next_slot_cycle(input int ahead);
    longint cycle;
    cycle = clk_cycle + ahead;
    return cycle - (cycle % 2) + stream_parity;
  endfunction

  task automatic drop_valid();
    stream_override[next_slot_cycle(12)] = 0;
  endtask

  // The checks of the output need a known latency first.
  task automatic wait_latency();
    longint limit;
    limit = clk_cycle + LATENCY_LIMIT + 64;
    while (!latency_known && clk_cycle < limit)
      service();
  endtask

  // A THRESHOLD above any log power keeps every bin unflagged while
  // HISTORY.ACTIVE still shows the applied FLAG_EN.
  task automatic configure_quiet(input int interval);
    bus_write(ADDR_THRESHOLD, THRESHOLD_NONE);
    bus_write(ADDR_INTERVAL, interval);
    bus_write(ADDR_CTRL, 32'h3);
  endtask

  task automatic enable_quiet(input string what);
    if (last_active)
      return;
    bus_write(ADDR_THRESHOLD, THRESHOLD_NONE);
    bus_write(ADDR_CTRL, 32'h1);
    wait_active(1, CONFIG_MESSAGES + 2, what);
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the reference model
  // ---------------------------------------------------------------------------

  task automatic run_case(input string name, input bit figures);
    longint limit;
    int record;
    int schedules_before;
    if (!load_case(name))
      return;
    reset_both(20);
    case_active = 1;
    case_frames_checked = 0;
    case_outputs_checked = 0;
    case_output_mismatches = 0;
    case_probe_next = 0;
    case_stream_done = 0;
    probe_results = 0;
    output_frame_start = -1;
    frame_cycles_min = 64'h7FFF_FFFF_FFFF_FFFF;
    frame_cycles_max = 0;
    probe_rule = PROBE_ANY;
    identity_enable = 0;
    for (int index = 0; index < config_count; index++) begin
      if (config_lines[index][63:48] == 16'hFFFF) begin
        bus_write(config_lines[index][39:32], config_lines[index][31:0]);
        config_done[index] = 1;
      end
    end
    wait_clk(64);
    schedules_before = schedule_count;
    @(posedge clk);
    #(DRIVE_DELAY);
    case_start_cycle = clk_cycle + 1;
    stream_mode = STREAM_CASE;
    limit = clk_cycle + stimulus_count + longint'(expected_frames_count + 8) * FRAME + 2 * LATENCY_LIMIT;
    forever begin
      service();
      record = schedule_count % 2;
      if (case_frames_checked >= expected_frames_count && case_stream_done && schedule_count > schedules_before &&
          schedule_outputs[record] >= expected_out_count)
        break;
      if (clk_cycle > limit) begin
        fail($sformatf("case %s did not finish: %0d of %0d frames and %0d of %0d output slots checked", name,
                       case_frames_checked, expected_frames_count, schedule_outputs[record], expected_out_count));
        break;
      end
    end
    if (schedule_count != schedules_before + 1)
      fail($sformatf("case %s: the stream started %0d schedules, the expected files cover one", name,
                     schedule_count - schedules_before));
    for (int index = 0; index < config_count; index++)
      if (!config_done[index])
        fail($sformatf("case %s: write %0d for frame %0d was never due", name, index, config_lines[index][63:48]));
    if (probe_outstanding)
      fail($sformatf("case %s: no result for the probe of bin %0d", name, probe_bin));
    if (case_probe_next != expected_probe_count)
      fail($sformatf("case %s: %0d probes written, expected_probe.hex has %0d", name, case_probe_next,
                     expected_probe_count));
    note($sformatf("case %s: %0d output slots and %0d frames compared, %0d probe results, %0d slots differ",
                   name, case_outputs_checked, case_frames_checked, probe_results, case_output_mismatches));
    if (figures) begin
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (frame_cycles_min != frame_cycles_max)
        fail($sformatf("output frames %0d to %0d cycles apart", frame_cycles_min, frame_cycles_max));
    end
    stream_mode = STREAM_IDLE;
    case_active = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Background independent of the bank order
  // ---------------------------------------------------------------------------

  // The background is the median of 25 values, so it must not depend on
  // which banks hold the five spectra. With interval 2 and a stream that
  // repeats every 38 frames, frames f and f + 38 judge the same spectrum
  // against the same read set, but the 19 recordings in between move every
  // spectrum one bank on, and six periods show all six bank orders. A
  // THRESHOLD near the typical height of a noise bin over its background
  // (0.53 octave, 542 units) puts the most bins close to the decision.
  localparam int BANK_ORDER_THRESHOLD = 16'h0200;
  localparam int BANK_ORDER_FRAMES = PERIOD_STEADY_FRAME + 6 * PERIOD_FRAMES;

  task automatic test_bank_order();
    reset_both(20);
    identity_enable = 0;
    probe_rule = PROBE_ANY;
    for (int index = 0; index < PERIOD_SLOTS; index++) begin
      periodic_i[index] = 16'(random_range(-8192, 8191));
      periodic_q[index] = 16'(random_range(-8192, 8191));
    end
    periodic_slot = 0;
    periodic_frames_checked = 0;
    periodic_slots_checked = 0;
    periodic_mismatches = 0;
    bus_write(ADDR_THRESHOLD, BANK_ORDER_THRESHOLD);
    bus_write(ADDR_INTERVAL, 32'd2);
    bus_write(ADDR_CTRL, 32'h1);
    wait_clk(64);
    @(posedge clk);
    stream_parity = random_range(0, 1);
    periodic_check = 1;
    stream_mode = STREAM_PERIODIC;
    wait_latency();
    while ((messages_in_schedule == 0 || last_frame < BANK_ORDER_FRAMES) && periodic_mismatches == 0)
      wait_messages(1, "repeating stream");
    if (periodic_mismatches == 0 &&
        (periodic_frames_checked < BANK_ORDER_FRAMES - PERIOD_STEADY_FRAME - PERIOD_FRAMES || periodic_slots_checked == 0))
      fail($sformatf("bench: %0d frames and %0d output slots of the repeating stream compared",
                     periodic_frames_checked, periodic_slots_checked));
    note($sformatf("repeating stream: %0d frames and %0d output slots compared, %0d differ",
                   periodic_frames_checked, periodic_slots_checked, periodic_mismatches));
    periodic_check = 0;
    stream_mode = STREAM_IDLE;
  endtask

  // ---------------------------------------------------------------------------
  // Register checks shared by the reset runs
  // ---------------------------------------------------------------------------

  bit traffic_stop;

  // Reads with known values and writes that keep the configuration, back to
  // back for as long as the bus is free.
  task automatic register_traffic();
    while (!traffic_stop) begin
      bus_lock();
      bus_add(0, ADDR_ID, 32'd0);
      bus_add(0, ADDR_THRESHOLD, 32'd0);
      bus_add(1, ADDR_IRQ_ENABLE, 32'(shadow_irq_enable));
      bus_add(0, ADDR_INTERVAL, 32'd0);
      bus_add(0, ADDR_CTRL, 32'd0);
      bus_add(0, ADDR_IRQ_ENABLE, 32'd0);
      bus_run();
      if (!bus_aborted) begin
        if (result_data[0] != ID_VALUE)
          fail($sformatf("ID reads 0x%08h during traffic", result_data[0]));
        if (result_data[1] != 32'(shadow_threshold))
          fail($sformatf("THRESHOLD reads 0x%08h during traffic", result_data[1]));
        if (result_data[3] != 32'(shadow_interval))
          fail($sformatf("RECORD_INTERVAL reads 0x%08h during traffic", result_data[3]));
        if (result_data[4] != 32'(shadow_flag_enable))
          fail($sformatf("CTRL reads 0x%08h during traffic", result_data[4]));
        if (result_data[5] != 32'(shadow_irq_enable))
          fail($sformatf("IRQ_ENABLE reads 0x%08h during traffic", result_data[5]));
      end
      bus_unlock();
    end
  endtask

  task automatic check_kept_registers(input string what);
    check_register(ADDR_CTRL, 32'(shadow_flag_enable), what);
    check_register(ADDR_THRESHOLD, 32'(shadow_threshold), what);
    check_register(ADDR_INTERVAL, 32'(shadow_interval), what);
    check_register(ADDR_IRQ_ENABLE, 32'(shadow_irq_enable), what);
    check_register(ADDR_PROBE, {15'd0, probe_outstanding, 7'd0, 9'(shadow_probe_bin)}, what);
  endtask

  task automatic check_reset_registers(input string what);
    check_register(ADDR_ID, ID_VALUE, what);
    check_register(ADDR_CTRL, 32'd0, what);
    check_register(ADDR_THRESHOLD, 32'h0D4A, what);
    check_register(ADDR_INTERVAL, 32'd8, what);
    check_register(ADDR_IRQ_ENABLE, 32'd0, what);
    check_register(ADDR_PROBE, 32'd0, what);
    check_register(ADDR_PROBE_RESULT, 32'd0, what);
    check_statistics_cleared(what);
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the clk domain alone
  // ---------------------------------------------------------------------------

  // The valids sampled at the first and second clk edges after rst_n rises
  // are ignored, and the one at the third or fourth edge becomes slot 0.
  // With the synchronizer bypassed in test_mode, the first or second edge
  // takes slot 0.
  task automatic clk_reset_in_traffic(input bit on_valid, input int probe, input bit bypass = 0);
    longint release_cycle;
    longint expected_start;
    string mode;
    int ignored;
    int record;
    bus_write(ADDR_PROBE, probe);
    traffic_stop = 0;
    ignored = ignored_after_reset;
    fork
      register_traffic();
      begin
        wait_clk(random_range(10, 40));
        #(real'(random_range(100, 7000)) / 1000.0);
        rst_n = 1'b0;
        note("rst_n asserted");
        wait_clk(random_range(30, 40));
        test_mode = bypass;
        release_clk_reset(on_valid, release_cycle);
        mode = on_valid ? "with" : "without";
        if (bypass)
          mode = {mode, " a stream valid, in test_mode"};
        else
          mode = {mode, " a stream valid"};
        note($sformatf("rst_n released in a cycle %s", mode));

        // Both synchronizers hold their domains out of reset again before
        // test_mode falls, so that the switch back gives no reset pulse.
        wait_clk(4);
        test_mode = 1'b0;
        wait_clk(36);
        traffic_stop = 1;
      end
    join
    record = schedule_count % 2;
    expected_start = release_cycle + (bypass ? 0 : 2) + (on_valid ? 0 : 1);
    if (schedule_start[record] != expected_start || ignored_after_reset != ignored + (bypass ? 0 : 1))
      fail($sformatf("bench: schedule started at cycle %0d after the release in cycle %0d", schedule_start[record],
                     release_cycle));
    check_kept_registers("after rst_n");

    // A fresh snapshot re-arms the probe and flagging returns
    wait_probe(8, "probe across rst_n");
    check_register(ADDR_PROBE_RESULT, {1'b1, 6'd0, 9'(probe), 16'd0}, "after rst_n");
    wait_active(1, 20, "flagging after rst_n");
    wait_messages(2, "after rst_n");
    check_register(ADDR_STATUS, 32'd0, "no cadence or restart event from rst_n");
  endtask

  task automatic test_reset_clk();
    reset_both(20);
    identity_enable = 1;
    probe_rule = PROBE_ZERO;
    bus_write(ADDR_IRQ_ENABLE, 32'h5);
    configure_quiet(2);
    start_noise(8192);
    wait_latency();
    wait_active(1, 16, "before rst_n");
    wait_messages(1, "before rst_n");
    clk_reset_in_traffic(1, 333);
    wait_messages(1, "before the second rst_n");
    clk_reset_in_traffic(0, 17);
    wait_messages(1, "before rst_n in test_mode");
    clk_reset_in_traffic(1, 401, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the hclk domain alone
  // ---------------------------------------------------------------------------

  // Same as bus_engine for one command, but presents the address phase in
  // the current cycle.
  task automatic bus_engine_now();
    bit in_data;
    bit ready;
    bit error;
    bit interrupt;
    int waits;
    logic [31:0] read_data;
    bus_aborted = 0;
    in_data = 0;
    waits = 0;
    forever begin
      if (!in_data)
        drive_command(0);
      else
        drive_idle();
      if (in_data)
        hwdata = command_data[0];
      @(negedge hclk);
      ready = hreadyout;
      error = hresp;
      read_data = hrdata;
      interrupt = irq;
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (in_data) begin
        if (ready) begin
          finish_command(0, read_data, error, interrupt, waits);
          drive_idle();
          return;
        end
        waits++;
        if (waits > 32) begin
          fail("held transfer never completes");
          bus_aborted = 1;
          drive_idle();
          return;
        end
      end else if (ready) begin
        result_edge[0] = hclk_cycle;
        in_data = 1;
      end
    end
  endtask

  // hresetn rises just after an hclk edge with the address phase already on
  // the bus, so the next edge, the first after the release, takes it.
  task automatic hreset_pulse(input int hclk_periods, input bit write, input logic [7:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    hresetn = 1'b0;
    note("hresetn asserted");
    @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq does not fall with hresetn");
    wait_hclk(hclk_periods);
    bus_lock();
    bus_add(write, address, data);
    bus_allow_waits = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    bus_run_now();
    bus_allow_waits = 0;
    read_data = result_data[0];
    if (bus_aborted)
      fail("transfer after hresetn aborted");
    else if (result_waits[0] == 0)
      fail("transfer in the first hclk cycle after hresetn was not held with hreadyout low");
    else if (result_edge[0] != hresetn_rise_cycle + 1)
      fail("bench: the held transfer was not in the first hclk cycle after hresetn");
    bus_unlock();
  endtask

  // Until the next statistics message, FRAME_STATS and HISTORY keep their
  // reset values.
  task automatic check_statistics_cleared(input string what);
    logic [31:0] frame_stats;
    logic [31:0] history;
    bus_read(ADDR_FRAME_STATS, frame_stats);
    bus_read(ADDR_HISTORY, history);
    if (frame_stats == 32'd0 && history != 32'd0 && history != 32'h100)
      fail($sformatf("%s: HISTORY reads 0x%08h with FRAME_STATS at its reset value", what, history));
    if (frame_stats != 32'd0 && int'(frame_stats[31:16]) < last_frame)
      fail($sformatf("%s: FRAME_STATS reads 0x%08h, older than the last message", what, frame_stats));
  endtask

  task automatic test_reset_hclk();
    logic [31:0] value;
    int frame_before;
    reset_both(20);
    identity_enable = 1;
    probe_rule = PROBE_ZERO;
    bus_write(ADDR_IRQ_ENABLE, 32'h7);
    configure_quiet(2);
    start_noise(8192);
    wait_latency();
    wait_active(1, 16, "before hresetn");

    // A sticky event and its interrupt
    drop_valid();
    wait_status(32'h1, "cadence error before hresetn");
    wait_hclk(2);
    if (irq !== 1'b1)
      fail("irq low with STATUS.CADENCE_ERROR and its enable set");

    // hresetn alone in mid-traffic, with a probe outstanding
    wait_messages(1, "before hresetn");
    frame_before = last_frame;
    bus_write(ADDR_PROBE, 32'd77);
    traffic_stop = 0;
    fork
      register_traffic();
      begin
        wait_hclk(random_range(5, 30));
        #(real'(random_range(100, 19000)) / 1000.0);
        traffic_stop = 1;
        hreset_pulse(15, 1, ADDR_THRESHOLD, 32'h1357, value);
      end
    join
    check_statistics_cleared("after hresetn");
    check_register(ADDR_THRESHOLD, 32'h1357, "write held after hresetn");
    check_register(ADDR_ID, ID_VALUE, "after hresetn");
    check_register(ADDR_CTRL, 32'd0, "after hresetn");
    check_register(ADDR_INTERVAL, 32'd8, "after hresetn");
    check_register(ADDR_IRQ_ENABLE, 32'd0, "after hresetn");
    check_register(ADDR_PROBE, 32'd0, "after hresetn");
    check_register(ADDR_PROBE_RESULT, 32'd0, "after hresetn");
    if (irq !== 1'b0)
      fail("irq high after hresetn");

    // A read as the first transfer after a second pulse
    wait_hclk(random_range(3, 12));
    hreset_pulse(RESET_MIN_HCLK, 0, ADDR_INTERVAL, 32'd0, value);
    if (value != 32'd8)
      fail($sformatf("RECORD_INTERVAL read in the first cycle after hresetn returns 0x%08h", value));
    check_register(ADDR_THRESHOLD, 32'h0D4A, "after the second hresetn");
    check_register(ADDR_STATUS, 32'd0, "after the second hresetn");

    // The datapath runs on, the snapshot of the reset values applies and the
    // old probe is forgotten
    wait_messages(CONFIG_MESSAGES + 2, "after hresetn");
    if (last_frame <= frame_before)
      fail($sformatf("frame number went from %0d to %0d across hresetn", frame_before, last_frame));
    if (last_joined != 5)
      fail($sformatf("join count %0d after hresetn, the history must be kept", last_joined));
    check_register(ADDR_PROBE_RESULT, 32'd0, "late probe result after hresetn");
    check_register(ADDR_STATUS, 32'd0, "after hresetn");

    // The handshakes work after the reset
    bus_write(ADDR_PROBE, 32'd78);
    enable_quiet("flagging after hresetn");
    wait_probe(6, "probe after hresetn");

    check_long_hreset();
  endtask

  // hresetn held over several frames and a schedule restart. The clk side
  // keeps one request waiting through the reset, and the frames judged
  // meanwhile only replace its pending statistics. After the release the
  // waiting message arrives, then the newest frame judged before the
  // restart. Each carries the figures of its own frame, so a frame number
  // never comes with two flag counts, and both frames were judged with five
  // spectra joined under FLAG_EN, so HISTORY shows ACTIVE with them.
  localparam int LONG_RESET_FRAMES = 3;
  localparam int LONG_RESET_READS = 64;
  localparam int LOW_THRESHOLD = 16'h0200;

  task automatic check_long_hreset();
    logic [31:0] values [LONG_RESET_READS];
    logic [31:0] frame_stats;
    logic [31:0] history;
    int counts [int];
    int frame;
    int messages;
    identity_enable = 0;
    probe_rule = PROBE_ANY;
    bus_write(ADDR_THRESHOLD, LOW_THRESHOLD);
    wait_messages(CONFIG_MESSAGES, "low THRESHOLD before the long hresetn");
    if (!last_active || last_count == 0)
      fail("bench: no bins flagged before the long hresetn");

    wait_clk(random_range(0, FRAME));
    hresetn = 1'b0;
    note("hresetn held over frames and a schedule restart");
    wait_clk(LONG_RESET_FRAMES * FRAME);
    @(posedge clk);
    stream_parity = 1 - stream_parity;
    wait_clk(64);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    // FRAME_STATS and HISTORY in turn, back to back from the release
    for (int round = 0; round < LONG_RESET_READS / BUS_DEPTH; round++) begin
      bus_lock();
      for (int index = 0; index < BUS_DEPTH; index++)
        bus_add(0, (index % 2 == 0) ? ADDR_FRAME_STATS : ADDR_HISTORY, 32'd0);
      bus_allow_waits = 1;
      bus_run();
      bus_allow_waits = 0;
      if (bus_aborted)
        fail("bench: reads after the long hresetn aborted");
      for (int index = 0; index < BUS_DEPTH; index++)
        values[round * BUS_DEPTH + index] = result_data[index];
      bus_unlock();
    end

    messages = 0;
    for (int index = 0; index < LONG_RESET_READS; index += 2) begin
      frame_stats = values[index];
      history = values[index + 1];
      if (frame_stats != 32'd0) begin
        frame = int'(frame_stats[31:16]);
        if (index == 0 || frame_stats != values[index - 2])
          messages++;
        if (!counts.exists(frame)) begin
          counts[frame] = int'(frame_stats[9:0]);
        end else if (counts[frame] != int'(frame_stats[9:0])) begin
          fail($sformatf("after the long hresetn FRAME_STATS reads frame %0d with flag count %0d, then %0d", frame,
                         counts[frame], frame_stats[9:0]));
          counts[frame] = int'(frame_stats[9:0]);
        end
      end
      if (history[2:0] == 3'd5 && !history[4])
        fail($sformatf("after the long hresetn HISTORY reads 0x%08h: five spectra joined under FLAG_EN, ACTIVE low",
                       history));
    end
    if (messages < 2)
      fail($sformatf("bench: %0d statistics messages seen after the long hresetn, expected the waiting one and the newest",
                     messages));
    foreach (counts[seen])
      note($sformatf("after the long hresetn: frame %0d with %0d bins flagged", seen, counts[seen]));

    // The monitor takes up the stream again with the new schedule
    last_frame_stats = frame_stats;
    last_history = history;
    wait_messages(3, "after the long hresetn");
  endtask

  // ---------------------------------------------------------------------------
  // Resets at the minimum length
  // ---------------------------------------------------------------------------

  localparam int SNAPSHOT_STEPS = 28;
  localparam int STATISTICS_STEPS = 32;

  task automatic min_reset(input bit clk_reset, input bit hclk_reset);
    if (clk_reset)
      rst_n = 1'b0;
    if (hclk_reset)
      hresetn = 1'b0;
    #(RESET_MIN_HCLK * HCLK_PERIOD);
    if (clk_reset)
      rst_n = 1'b1;
    if (hclk_reset)
      hresetn = 1'b1;
  endtask

  task automatic random_traffic(input int cycles);
    longint limit;
    longint cycle;
    limit = clk_cycle + cycles;
    while (clk_cycle < limit) begin
      case (random_range(0, 9))
        0: bus_write(ADDR_THRESHOLD, 32'(random_range(16'h8000, 16'hFFFF)));
        1: bus_write(ADDR_INTERVAL, 32'(random_range(0, 63)));
        2: if (shadow_threshold >= 16'h8000) bus_write(ADDR_CTRL, 32'(random_range(0, 3)));
        3: bus_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 7)));
        4: bus_write(ADDR_PROBE, 32'(random_range(0, 511)));
        5: bus_write(ADDR_STATUS, 32'(random_range(0, 7)));
        6: begin
          cycle = clk_cycle + random_range(4, 40);
          stream_override[cycle] = ((cycle % 2) != stream_parity);
        end
        default: service();
      endcase
    end
  endtask

  task automatic check_recovery(input bit clk_reset, input bit hclk_reset, input string what);
    if (hclk_reset)
      check_reset_registers(what);
    else
      check_kept_registers(what);
    wait_messages(3, what);
    if (clk_reset && last_frame > 3)
      fail($sformatf("%s: frame %0d after rst_n, frames must start again", what, last_frame));
    if (probe_outstanding)
      wait_probe(8, what);
  endtask

  task automatic after_sweep_reset(input bit clk_reset, input string what);
    if (clk_reset) begin
      wait_probe(8, what);
    end else begin
      wait_messages(CONFIG_MESSAGES, what);
      check_register(ADDR_PROBE_RESULT, 32'd0, {what, ", late probe result"});
      if (last_active)
        fail($sformatf("%s: HISTORY.ACTIVE still high with the reset value of FLAG_EN", what));
    end
  endtask

  // Reset edges at every clk cycle after the write that starts a snapshot.
  // An hresetn step starts with flagging on, so that the reset values show.
  task automatic sweep_snapshot(input bit clk_reset);
    for (int step = 0; step < SNAPSHOT_STEPS; step++) begin
      if (!clk_reset)
        enable_quiet("before hresetn in a snapshot transfer");
      wait_messages(1, "before a reset in a snapshot transfer");
      bus_write(ADDR_PROBE, 32'(random_range(0, 511)));
      bus_write(ADDR_THRESHOLD, 32'(shadow_threshold ^ 1));
      #(real'(step) * clk_period + 0.3);
      min_reset(clk_reset, !clk_reset);
      after_sweep_reset(clk_reset, $sformatf("%s at %0d clk cycles into a snapshot transfer",
                                             clk_reset ? "rst_n" : "hresetn", step));
    end
  endtask

  // Finds the clk cycle in which a statistics message becomes visible, by
  // back-to-back reads of FRAME_STATS.
  task automatic find_message_arrival(output longint arrival);
    logic [31:0] first;
    bit seen;
    arrival = -1;
    seen = 0;
    bus_read(ADDR_FRAME_STATS, first);
    for (int round = 0; round < 60 && !seen && !bus_aborted; round++) begin
      bus_lock();
      for (int index = 0; index < BUS_DEPTH; index++)
        bus_add(0, ADDR_FRAME_STATS, 32'd0);
      bus_run();
      for (int index = 0; index < BUS_DEPTH && !seen; index++) begin
        if (result_data[index] != first) begin
          seen = 1;
          arrival = result_cycle[index];
        end
      end
      bus_unlock();
    end
    if (!seen)
      fail("bench: no statistics message found for the sweep");
  endtask

  // Messages leave the clk side at a fixed cycle of the frame, so one
  // arrival time gives every later one, and a reset edge can be set at each
  // clk cycle around it. A probe of a late bin is outstanding, so that the
  // message that the reset cuts can carry its result.
  task automatic sweep_statistics(input bit clk_reset);
    longint arrival;
    longint phase;
    longint target;
    int record;
    find_message_arrival(arrival);
    if (arrival < 0)
      return;
    record = schedule_count % 2;
    phase = (arrival - schedule_start[record]) % FRAME;
    for (int step = 0; step < STATISTICS_STEPS; step++) begin
      if (!clk_reset)
        enable_quiet("before hresetn in a statistics transfer");
      record = schedule_count % 2;
      target = schedule_start[record] + phase + step - STATISTICS_STEPS / 2;
      while (target < clk_cycle + 3 * FRAME / 2)
        target += FRAME;
      while (clk_cycle < target - 480)
        service();
      bus_write(ADDR_PROBE, 32'(random_range(448, 511)));
      while (clk_cycle < target - 40)
        service();
      while (clk_cycle < target)
        @(posedge clk);
      #(0.3);
      min_reset(clk_reset, !clk_reset);
      after_sweep_reset(clk_reset, $sformatf("%s at %0d clk cycles from a statistics message",
                                             clk_reset ? "rst_n" : "hresetn", step - STATISTICS_STEPS / 2));
    end
  endtask

  task automatic test_reset_min();
    int kind;
    reset_both(RESET_MIN_HCLK);
    identity_enable = 1;
    probe_rule = PROBE_ZERO;
    start_noise(8192);
    wait_latency();

    // From random start states, each reset alone and both together
    for (int round = 0; round < 3; round++) begin
      random_traffic(random_range(500, 3000));
      kind = round;
      wait_clk(random_range(1, 20));
      #(real'(random_range(100, 7900)) / 1000.0);
      min_reset(kind != 1, kind != 0);
      note($sformatf("minimum reset of %s from a random state", kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both"));
      check_recovery(kind != 1, kind != 0, "after a minimum reset from a random state");
    end

    // Sweeps over the transfers between the clocks
    wait_messages(1, "before the sweeps");
    configure_quiet(2);
    wait_active(1, 16, "before the sweeps");
    sweep_snapshot(0);
    sweep_statistics(0);
    sweep_snapshot(1);
    sweep_statistics(1);
    check_configuration("after the sweeps");
  endtask

  // A clear at a known frame gives the exact join counts of the interval,
  // FLAG_EN shows in HISTORY.ACTIVE, and THRESHOLD in the flag count of a
  // carrier.
  task automatic check_configuration(input string what);
    int recorded;
    wait_messages(1, what);
    bus_write(ADDR_THRESHOLD, THRESHOLD_NONE);
    bus_write(ADDR_INTERVAL, 32'd2);
    bus_write(ADDR_CTRL, 32'h3);
    if (!clear_tracking)
      fail($sformatf("%s: bench wrote the clear too late", what));

    // A new interval taken in a recorded frame spaces the next recording
    recorded = clear_frame;
    while (last_frame < recorded && clear_tracking)
      wait_messages(1, what);
    bus_write(ADDR_INTERVAL, 32'd3);
    if (interval_change_frame != recorded + 2)
      fail($sformatf("%s: bench wrote the interval too late", what));
    wait_active(1, 20, what);
    identity_enable = 0;
    probe_rule = PROBE_ANY;
    noise_amplitude = 1024;
    tone_amplitude = 8000;
    tone_bin = 37;
    wait_messages(1, what);
    bus_write(ADDR_THRESHOLD, 32'h0D4A);
    wait_messages(CONFIG_MESSAGES, what);
    if (last_count == 0)
      fail($sformatf("%s: no bin flagged with a carrier and THRESHOLD 10 dB", what));
    bus_write(ADDR_THRESHOLD, THRESHOLD_NONE);
    wait_messages(CONFIG_MESSAGES, what);
    if (last_count != 0)
      fail($sformatf("%s: bins still flagged with THRESHOLD 0x%04h", what, THRESHOLD_NONE));
    tone_amplitude = 0;
    noise_amplitude = 8192;
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite slave and register map
  // ---------------------------------------------------------------------------

  task automatic check_map();
    logic [31:0] pattern;
    logic [31:0] history;
    check_register(ADDR_ID, ID_VALUE, "reset value");
    check_register(ADDR_CTRL, 32'd0, "reset value");
    check_register(ADDR_THRESHOLD, 32'h0D4A, "reset value");
    check_register(ADDR_INTERVAL, 32'd8, "reset value");
    check_register(ADDR_STATUS, 32'd0, "reset value");
    check_register(ADDR_IRQ_ENABLE, 32'd0, "reset value");
    check_register(ADDR_FRAME_STATS, 32'd0, "reset value");
    check_register(ADDR_PROBE, 32'd0, "reset value");
    check_register(ADDR_PROBE_RESULT, 32'd0, "reset value");
    bus_read(ADDR_HISTORY, history);
    if (history != 32'd0 && history != 32'h100)
      fail($sformatf("HISTORY reads 0x%08h after reset, before any frame", history));

    // Read and write masks
    for (int round = 0; round < 4; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : random32();
      bus_write(ADDR_THRESHOLD, pattern);
      check_register(ADDR_THRESHOLD, {16'd0, pattern[15:0]}, "THRESHOLD mask");
      bus_write(ADDR_INTERVAL, pattern);
      check_register(ADDR_INTERVAL, {26'd0, pattern[5:0]}, "RECORD_INTERVAL mask");
      bus_write(ADDR_IRQ_ENABLE, pattern);
      check_register(ADDR_IRQ_ENABLE, {29'd0, pattern[2:0]}, "IRQ_ENABLE mask");
      bus_write(ADDR_CTRL, pattern);
      check_register(ADDR_CTRL, {31'd0, pattern[0]}, "CTRL mask, HIST_CLEAR reads 0");
      bus_write(ADDR_STATUS, pattern);
      check_register(ADDR_STATUS, 32'd0, "STATUS is not set by a write");
    end

    // Read-only registers ignore writes
    bus_write(ADDR_ID, 32'h0);
    bus_write(ADDR_FRAME_STATS, 32'hFFFF_FFFF);
    bus_write(ADDR_PROBE_RESULT, 32'hFFFF_FFFF);
    bus_write(ADDR_HISTORY, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID is read-only");
    check_register(ADDR_FRAME_STATS, 32'd0, "FRAME_STATS is read-only");
    check_register(ADDR_PROBE_RESULT, 32'd0, "PROBE_RESULT is read-only");
    check_register(ADDR_HISTORY, history, "HISTORY is read-only");

    // PROBE keeps the bin and sets BUSY
    bus_write(ADDR_PROBE, 32'hFFFF_FE05);
    check_register(ADDR_PROBE, 32'h0001_0005, "PROBE mask and BUSY");

    bus_write(ADDR_THRESHOLD, 32'h0D4A);
    bus_write(ADDR_INTERVAL, 32'd8);
    bus_write(ADDR_IRQ_ENABLE, 32'd0);
    bus_write(ADDR_CTRL, 32'd0);
  endtask

  // A write with hsel low, then with hready low from another slave.
  task automatic unselected_write();
    bus_lock();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    haddr = ADDR_THRESHOLD;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'h6666;
    hsel = 1'b1;
    hready_forced = 1;
    hready_force_value = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'h7777;
    drive_idle();
    hready_forced = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    bus_unlock();
  endtask

  task automatic check_errors();
    logic [7:0] address;
    // Byte, halfword and doubleword accesses
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      bus_lock();
      bus_add(1, ADDR_THRESHOLD, 32'h0000_1111, 3'(size));
      bus_add(0, ADDR_THRESHOLD, 32'd0, 3'(size));
      bus_add(1, ADDR_THRESHOLD + 8'd1, 32'h0000_2222, 3'(size));
      bus_add(1, ADDR_IRQ_ENABLE + 8'd2, 32'hFFFF_FFFF, 3'(size));
      bus_run();
      bus_unlock();
    end

    // Unaligned and unmapped addresses
    for (int offset = 1; offset < 4; offset++) begin
      bus_lock();
      bus_add(1, ADDR_THRESHOLD + 8'(offset), 32'h0000_3333);
      bus_add(0, ADDR_THRESHOLD + 8'(offset), 32'd0);
      bus_add(1, ADDR_CTRL + 8'(offset), 32'hFFFF_FFFF);
      bus_run();
      bus_unlock();
    end
    for (int round = 0; round < 24; round++) begin
      address = (round < 8) ? 8'h28 + 8'(4 * round) : 8'(random_range(8'h28, 8'hFF));
      bus_lock();
      bus_add(1, address, random32());
      bus_add(0, address, 32'd0);
      bus_run();
      bus_unlock();
    end
    check_register(ADDR_THRESHOLD, 32'h0D4A, "nothing written by an ERROR transfer");
    check_register(ADDR_CTRL, 32'd0, "nothing written by an ERROR transfer");
    check_register(ADDR_IRQ_ENABLE, 32'd0, "nothing written by an ERROR transfer");

    // IDLE and BUSY transfers, then a transfer that is not selected or not
    // ready
    bus_lock();
    bus_add(1, ADDR_THRESHOLD, 32'h4444, 3'd2, TRANS_IDLE);
    bus_add(1, ADDR_THRESHOLD, 32'h5555, 3'd2, TRANS_BUSY);
    bus_add(1, 8'h33, 32'h5555, 3'd0, TRANS_BUSY);
    bus_add(0, ADDR_THRESHOLD, 32'd0);
    bus_run();
    if (result_data[3] != 32'h0D4A)
      fail($sformatf("IDLE or BUSY transfer wrote THRESHOLD (0x%08h)", result_data[3]));
    bus_unlock();
    unselected_write();
    check_register(ADDR_THRESHOLD, 32'h0D4A, "write without hsel or hready");

    // Back to back: a read in the transfer after a write returns the new
    // value, and a transfer after an ERROR completes as usual
    bus_lock();
    bus_add(1, ADDR_THRESHOLD, 32'h00AB);
    bus_add(0, ADDR_THRESHOLD, 32'd0);
    bus_add(1, ADDR_THRESHOLD, 32'h0D4A);
    bus_add(0, ADDR_THRESHOLD, 32'd0);
    bus_add(0, ADDR_ID, 32'd0);
    bus_add(1, 8'h40, 32'd0);
    bus_add(0, ADDR_ID, 32'd0);
    bus_run();
    if (result_data[1] != 32'h00AB || result_data[3] != 32'h0D4A)
      fail("register does not read its new value in the transfer after the write");
    if (result_data[4] != ID_VALUE || result_data[6] != ID_VALUE)
      fail("read next to an ERROR transfer returns the wrong value");
    bus_unlock();
  endtask

  // Back-to-back reads of STATUS from a given clk cycle, which is also the
  // cycle of a missing valid or of a PROBE write if asked for, with one
  // more write taken at a given hclk edge, counted from the first edge after
  // that cycle. Returns the first edge whose read shows the watched bit, and
  // the bit at the end of the window.
  task automatic collision_window(input longint start_cycle, input bit drop, input int lead_probe,
                                  input logic [7:0] address, input logic [31:0] data, input int write_edge,
                                  input int watch, output int first_seen, output bit final_value);
    longint base_edge;
    int edge_index;
    bit in_data;
    bit data_write;
    bit data_lead;
    bit lead;
    int data_edge;
    logic [31:0] read_data;
    first_seen = -1;
    final_value = 0;
    if (drop)
      stream_override[start_cycle] = 0;
    while (clk_cycle < start_cycle - 60)
      service();
    bus_lock();
    while (clk_cycle < start_cycle)
      @(posedge clk);
    #(0.5);
    base_edge = hclk_cycle;
    @(posedge hclk);
    #(DRIVE_DELAY);
    in_data = 0;
    data_write = 0;
    data_lead = 0;
    data_edge = 0;
    for (int cycle = 0; cycle < 2 * EVENT_DELAY; cycle++) begin
      edge_index = int'(hclk_cycle + 1 - base_edge);
      hsel = 1'b1;
      htrans = TRANS_NONSEQ;
      hsize = 3'd2;
      hwrite = 1'b0;
      haddr = ADDR_STATUS;
      lead = (cycle == 0 && lead_probe >= 0);
      if (lead) begin
        hwrite = 1'b1;
        haddr = ADDR_PROBE;
      end else if (edge_index == write_edge) begin
        hwrite = 1'b1;
        haddr = address;
      end
      if (in_data)
        hwdata = data_lead ? 32'(lead_probe) : data;
      @(negedge hclk);
      read_data = hrdata;
      if (!hreadyout)
        fail("wait state in a collision window");
      if (in_data && !data_write) begin
        if (read_data[watch] && first_seen < 0)
          first_seen = data_edge;
        final_value = read_data[watch];
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (in_data && data_write)
        note_write(data_lead ? ADDR_PROBE : address, data_lead ? 32'(lead_probe) : data);
      in_data = 1;
      data_write = hwrite;
      data_lead = lead;
      data_edge = edge_index;
      if (first_seen >= 0 && edge_index > first_seen + 8 && edge_index > write_edge + 8)
        break;
      if (first_seen < 0 && write_edge > 0 && edge_index > write_edge + 40)
        break;
    end
    hwdata = data_lead ? 32'(lead_probe) : data;
    drive_idle();
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (data_write)
      note_write(data_lead ? ADDR_PROBE : address, data_lead ? 32'(lead_probe) : data);
    bus_unlock();
    frames_resync = 1;
  endtask

  // The event repeats every five frames at the same phase of the frame and
  // of both clocks, so its arrival edge, once measured, can be met by a
  // write. A read in the transfer after a write returns the new value, so a
  // read taken at edge e shows the register after edge e, and a write taken
  // at edge e changes it at edge e + 1.
  task automatic check_w1c_collision();
    longint base;
    int seen;
    int seen_again;
    bit final_value;
    longint period;
    if (clk_period != 8.0) begin
      note("the collision of a write of 1 and its event is set up for the 8 ns clock only, not checked");
      return;
    end
    period = 5 * FRAME;
    bus_write(ADDR_STATUS, 32'h7);
    wait_messages(1, "before the collision case");
    base = next_slot_cycle(400);
    collision_window(base, 1, -1, ADDR_STATUS, 32'h1, -100, 0, seen, final_value);
    bus_write(ADDR_STATUS, 32'h1);
    if (seen < 0) begin
      fail("cadence error never seen in STATUS");
      return;
    end
    note($sformatf("cadence error shows at hclk edge %0d after its slot", seen));
    collision_window(base + period, 1, -1, ADDR_STATUS, 32'h1, seen - 2, 0, seen_again, final_value);
    bus_write(ADDR_STATUS, 32'h1);
    if (!final_value)
      fail("STATUS.CADENCE_ERROR cleared by a write of 1 taken before its event");
    collision_window(base + 2 * period, 1, -1, ADDR_STATUS, 32'h1, seen - 1, 0, seen_again, final_value);
    bus_write(ADDR_STATUS, 32'h1);
    if (!final_value)
      fail("write of 1 to STATUS.CADENCE_ERROR in the cycle of its event cleared it");
    collision_window(base + 3 * period, 1, -1, ADDR_STATUS, 32'h1, seen, 0, seen_again, final_value);
    bus_write(ADDR_STATUS, 32'h1);
    if (final_value)
      fail("bench: a write of 1 taken after the event left STATUS.CADENCE_ERROR set, so the collision was missed");
    collision_window(base + 4 * period, 1, -1, ADDR_STATUS, 32'h1, -100, 0, seen_again, final_value);
    bus_write(ADDR_STATUS, 32'h1);
    if (seen_again != seen)
      fail($sformatf("bench: the event showed at edge %0d, then at %0d, so the collision case was not met", seen,
                     seen_again));
  endtask

  task automatic settle_probe_window(input string what);
    logic [31:0] probe;
    bus_read(ADDR_PROBE, probe);
    bus_write(ADDR_STATUS, 32'h4);
    probe_outstanding = probe[16];
    if (probe_outstanding)
      wait_probe(6, what);
  endtask

  // A probe of a late bin written at the same point of the five-frame
  // period returns in the same message each time. A PROBE write for the same
  // bin taken in the cycle of its arrival drops that result and is served
  // later, while a write a cycle earlier or later lets it through.
  task automatic check_probe_collision();
    longint base;
    longint period;
    int seen;
    int seen_again;
    bit final_value;
    logic [31:0] probe;
    if (clk_period != 8.0) begin
      note("the collision of a probe result and a PROBE write is set up for the 8 ns clock only, not checked");
      return;
    end
    period = 5 * FRAME;
    wait_probe(6, "before the probe collision");
    bus_write(ADDR_STATUS, 32'h4);
    wait_messages(1, "before the probe collision");
    base = clk_cycle + 200;
    collision_window(base, 0, 500, ADDR_STATUS, 32'h0, -100, 2, seen, final_value);
    settle_probe_window("probe collision, measure");
    if (seen < 0) begin
      fail("probe result never seen in STATUS.PROBE_DONE");
      return;
    end
    note($sformatf("probe result shows at hclk edge %0d after its request", seen));
    collision_window(base + period, 0, 500, ADDR_PROBE, 32'd500, seen - 2, 2, seen_again, final_value);
    if (seen_again < 0)
      fail("probe result dropped after a PROBE write for its bin a cycle before it arrived");
    settle_probe_window("probe collision, write before");
    collision_window(base + 2 * period, 0, 500, ADDR_PROBE, 32'd500, seen - 1, 2, seen_again, final_value);
    bus_read(ADDR_PROBE, probe);
    if (seen_again >= 0)
      fail("probe result accepted in the cycle of a PROBE write");
    else if (!probe[16])
      fail("PROBE.BUSY low after a write whose cycle dropped a result");
    settle_probe_window("probe collision, request served after the drop");
    collision_window(base + 3 * period, 0, 500, ADDR_PROBE, 32'd500, seen, 2, seen_again, final_value);
    if (seen_again < 0)
      fail("bench: probe result not seen with the write a cycle after it, so the collision was missed");
    settle_probe_window("probe collision, write after");
  endtask

  task automatic check_interrupt();
    logic [31:0] status;
    logic [31:0] result;
    longint limit;
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    bus_write(ADDR_STATUS, 32'h7);
    drop_valid();
    bus_write(ADDR_PROBE, 32'd12);

    // Polled by hand, so that PROBE_DONE stays set
    limit = clk_cycle + EVENT_DELAY + 6 * FRAME;
    status = 32'd0;
    while (status[2:0] != 3'b101 && clk_cycle < limit) begin
      service_stats_only();
      bus_read(ADDR_STATUS, status);
    end
    if (status[2:0] != 3'b101) begin
      fail($sformatf("STATUS reads 0x%0h, expected CADENCE_ERROR and PROBE_DONE", status));
      return;
    end
    bus_read(ADDR_PROBE_RESULT, result);
    if (result != {1'b1, 6'd0, 9'd12, 16'd0})
      fail($sformatf("PROBE_RESULT reads 0x%08h for bin 12", result));
    probe_outstanding = 0;
    for (int enable = 0; enable < 8; enable++) begin
      bus_write(ADDR_IRQ_ENABLE, enable);
      wait_hclk(2);
      if (irq !== |(status[2:0] & 3'(enable)))
        fail($sformatf("irq is %0d with STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, enable));
    end
    bus_write(ADDR_STATUS, 32'h4);
    wait_hclk(2);
    if (irq !== 1'b1)
      fail("irq low with CADENCE_ERROR and its enable still set");
    bus_write(ADDR_STATUS, 32'h1);
    wait_hclk(2);
    if (irq !== 1'b0)
      fail("irq high after every STATUS bit was cleared");
  endtask

  // Four valids outside their slots restart the schedule. That clears the
  // history, so it comes last in the run.
  task automatic check_restart_interrupt();
    bus_write(ADDR_STATUS, 32'h7);
    bus_write(ADDR_IRQ_ENABLE, 32'h2);
    @(posedge clk);
    stream_parity = 1 - stream_parity;
    wait_status(32'h3, "schedule restart");
    wait_hclk(2);
    if (irq !== 1'b1)
      fail("irq low with SCHEDULE_RESTART and its enable set");
    bus_write(ADDR_STATUS, 32'h2);
    wait_hclk(2);
    if (irq !== 1'b0)
      fail("irq high after SCHEDULE_RESTART was cleared");
  endtask

  task automatic check_meeting_requests();
    // A write while a snapshot transfer is in flight: the register takes the
    // new value at once and a second transfer carries it
    wait_messages(1, "write during a transfer");
    bus_lock();
    bus_add(1, ADDR_CTRL, 32'h0);
    bus_add(0, ADDR_CTRL, 32'd0);
    bus_add(1, ADDR_CTRL, 32'h1, 3'd2, TRANS_NONSEQ, 1);
    bus_add(0, ADDR_CTRL, 32'd0);
    bus_run();
    if (result_data[1] != 32'h0 || result_data[3] != 32'h1)
      fail("CTRL does not take its new value at once");
    bus_unlock();
    wait_messages(CONFIG_MESSAGES, "write during a transfer");
    bus_lock();
    bus_add(1, ADDR_CTRL, 32'h0);
    bus_add(1, ADDR_CTRL, 32'h1, 3'd2, TRANS_NONSEQ, 2);
    bus_add(1, ADDR_CTRL, 32'h0, 3'd2, TRANS_NONSEQ, 2);
    bus_run();
    bus_unlock();
    wait_messages(CONFIG_MESSAGES, "write during a transfer");
    enable_quiet("FLAG_EN back on");

    // Several writes before a transfer starts: only the last value is sent,
    // so a THRESHOLD of zero written in between never flags
    for (int round = 0; round < 4; round++) begin
      wait_messages(1, "writes before a transfer");
      wait_clk(random_range(0, 400));
      bus_lock();
      bus_add(1, ADDR_THRESHOLD, 32'hFFFE);
      bus_add(1, ADDR_THRESHOLD, 32'h0000, 3'd2, TRANS_NONSEQ, 1);
      bus_add(1, ADDR_THRESHOLD, 32'hFFFF);
      bus_run();
      bus_unlock();
      for (int frame = 0; frame < 2; frame++) begin
        wait_messages(1, "writes before a transfer");
        if (last_count != 0)
          fail("THRESHOLD written between two transfers was applied");
      end
    end

    // HIST_CLEAR written twice before the snapshot is taken acts once
    wait_messages(1, "double clear");
    bus_lock();
    bus_add(1, ADDR_CTRL, 32'h3);
    bus_add(1, ADDR_CTRL, 32'h3);
    bus_add(1, ADDR_CTRL, 32'h3, 3'd2, TRANS_NONSEQ, 6);
    bus_run();
    bus_unlock();
    if (!clear_tracking)
      fail("bench: clear written too late after its message");
    wait_active(1, 16, "after a double clear");

    // PROBE written while a probe is outstanding: the new bin replaces it
    wait_messages(1, "probe replaced");
    bus_lock();
    bus_add(1, ADDR_PROBE, 32'd100);
    bus_add(1, ADDR_PROBE, 32'd200);
    bus_run();
    bus_unlock();
    wait_probe(6, "probe replaced at once");
    for (int round = 0; round < 6; round++) begin
      wait_messages(1, "probe replaced later");
      wait_clk(random_range(0, 480));
      bus_write(ADDR_PROBE, 32'(random_range(0, 511)));
      wait_clk(random_range(20, 500));
      bus_write(ADDR_PROBE, 32'(random_range(0, 511)));
      wait_probe(6, "probe replaced later");
    end
  endtask

  // A carrier on a bin centre is flagged in every active frame, so the
  // flag-state count of its bin grows by one per frame. Probes written at
  // any point of a frame then agree within one frame.
  task automatic check_probe_counts();
    int words [4];
    int frames [4];
    int grown;
    identity_enable = 0;
    noise_amplitude = 1024;
    tone_amplitude = 8000;
    tone_bin = 201;
    probe_rule = PROBE_ANY;
    wait_messages(1, "carrier");
    bus_write(ADDR_THRESHOLD, 32'h0D4A);
    wait_messages(CONFIG_MESSAGES, "carrier");
    if (last_count == 0)
      fail("no bin flagged with a carrier 30 dB above the noise");
    for (int round = 0; round < 4; round++) begin
      wait_messages(1, "probe of the carrier");
      wait_clk(random_range(0, 500));
      frames[round] = last_frame;
      bus_write(ADDR_PROBE, 32'd201);
      wait_probe(6, "probe of the carrier");
      words[round] = probe_last_word;
      if (words[round] < 32'h8000)
        fail($sformatf("carrier bin not flagged in the probed frame (word 0x%04h)", words[round]));
      if (round > 0) begin
        grown = (words[round] & 32'h7FFF) - (words[round - 1] & 32'h7FFF);
        if (grown < frames[round] - frames[round - 1] - 1 || grown > frames[round] - frames[round - 1] + 1)
          fail($sformatf("flag count of the carrier bin grew by %0d in %0d frames", grown,
                         frames[round] - frames[round - 1]));
      end
    end
    bus_write(ADDR_THRESHOLD, THRESHOLD_NONE);
    wait_messages(CONFIG_MESSAGES, "carrier gone");
    if (last_count != 0)
      fail("bins flagged after THRESHOLD was raised again");
    tone_amplitude = 0;
    noise_amplitude = 8192;
    probe_rule = PROBE_ANY;
    identity_enable = 1;
  endtask

  task automatic test_ahb();
    reset_both(20);
    check_map();
    check_errors();
    identity_enable = 1;
    probe_rule = PROBE_ZERO;
    start_noise(8192);
    wait_latency();
    wait_probe(8, "probe written before the stream");
    wait_messages(1, "first clear");
    configure_quiet(2);
    if (!clear_tracking)
      fail("bench: clear written too late after its message");
    wait_active(1, 16, "first clear");
    check_meeting_requests();
    check_w1c_collision();
    check_probe_collision();
    check_interrupt();
    check_probe_counts();
    check_restart_interrupt();
    wait_messages(3, "after the restart");
  endtask

  // ---------------------------------------------------------------------------
  // Stream cadence
  // ---------------------------------------------------------------------------

  // Events ride the statistics messages, so two more messages deliver any
  // still in flight before STATUS is compared and cleared.
  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    wait_status(expected, what);
    wait_messages(2, what);
    bus_read(ADDR_STATUS, status);
    if (status != expected)
      fail($sformatf("%s: STATUS reads 0x%0h, expected 0x%0h", what, status, expected));
    bus_write(ADDR_STATUS, 32'h3);
  endtask

  task automatic test_cadence();
    longint cycle;
    int restarts;
    reset_both(20);
    identity_enable = 1;
    probe_rule = PROBE_ZERO;
    bus_write(ADDR_IRQ_ENABLE, 32'h3);

    // Start-up glitch: one valid, then the stream a cycle off its phase;
    // the fifth misplaced valid restarts the schedule
    @(posedge clk);
    cycle = clk_cycle + 4;
    stream_override[cycle] = 1;
    stream_parity = int'((cycle + 1) % 2);
    noise_amplitude = 8192;
    tone_amplitude = 0;
    while (clk_cycle < cycle + 3)
      @(posedge clk);
    stream_mode = STREAM_NOISE;
    wait_latency();
    expect_status(32'h3, "start-up glitch");
    if (restart_events != 1)
      fail($sformatf("bench: start-up glitch gave %0d restarts", restart_events));
    wait_messages(3, "after the start-up glitch");

    // Start-up glitch in the phase of the stream: the schedule holds
    reset_both(RESET_MIN_HCLK);
    @(posedge clk);
    cycle = clk_cycle + 4;
    stream_override[cycle] = 1;
    stream_parity = int'(cycle % 2);
    while (clk_cycle < cycle + 9)
      @(posedge clk);
    stream_mode = STREAM_NOISE;
    restarts = restart_events;
    wait_messages(2, "glitch in phase");
    expect_status(32'h1, "glitch in phase");

    // Missing valid
    drop_valid();
    expect_status(32'h1, "missing valid");

    // Misplaced valid, dropped
    stream_override[next_slot_cycle(20) + 1] = 1;
    expect_status(32'h1, "misplaced valid");

    // Three misplaced valids in a row, then one in its slot: no restart
    cycle = next_slot_cycle(20);
    for (int index = 0; index < 3; index++) begin
      stream_override[cycle + 2 * index] = 0;
      stream_override[cycle + 2 * index + 1] = 1;
    end
    expect_status(32'h1, "three misplaced valids");

    // Misplaced valids between valids in their slots: no restart
    cycle = next_slot_cycle(20);
    for (int index = 0; index < 5; index++)
      stream_override[cycle + 2 * index + 1] = 1;
    expect_status(32'h1, "misplaced valids between valids in their slots");

    // Four misplaced valids in a row, then a valid in the old phase, which
    // starts the new schedule
    cycle = next_slot_cycle(20);
    for (int index = 0; index < 4; index++) begin
      stream_override[cycle + 2 * index] = 0;
      stream_override[cycle + 2 * index + 1] = 1;
    end
    expect_status(32'h3, "four misplaced valids");
    wait_messages(3, "after the restart in phase");

    // Phase slip: every valid one cycle late from here on
    @(posedge clk);
    stream_parity = 1 - stream_parity;
    expect_status(32'h3, "phase slip");
    wait_messages(3, "after the phase slip");

    // Stream stop, then the stream returns in its phase
    cycle = next_slot_cycle(20);
    for (int index = 0; index < 300; index++)
      stream_override[cycle + 2 * index] = 0;
    while (clk_cycle < cycle + 610)
      service();
    expect_status(32'h1, "stream stop");
    wait_messages(3, "after the stream stop");
    if (restart_events != restarts + 2)
      fail($sformatf("bench: %0d restarts in the cadence run, expected %0d", restart_events - restarts + 1, 3));
    check_register(ADDR_STATUS, 32'h0, "clean stream");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // From an arbitrary start state a reset that is low from time 0 gives no
  // falling edge inside, and a flop with an asynchronous reset behind a
  // closed clock gate would keep its start value. So both resets fall once
  // at the start, with test_mode passing the pins straight to the domains,
  // before the first clock edge. Nothing is judged before that.
  task automatic power_up();
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(0.05);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(0.05);
    test_mode = 1'b0;
    powered_up = 1;
  endtask

  initial begin
    hsel = 1'b0;
    haddr = 8'd0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    clk_cycle = 0;
    hclk_cycle = 0;
    fail_count = 0;
    stream_mode = STREAM_IDLE;
    event_last[0] = -1;
    event_last[1] = -1;
    event_first[0] = -1;
    event_first[1] = -1;
    latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
    latency_max = 0;
    frame_cycles_min = 64'h7FFF_FFFF_FFFF_FFFF;
    frame_cycles_max = 0;
    output_zero_state = 1;
    periodic_check = 0;
    reset_first_edge = RESET_FIRST_EDGE;
    hresetn_rise_cycle = 0;
    previous_ready = 1;
    reset_shadows();
    power_up();
    note($sformatf("test %s, clk %0.3f ns, hclk phase %0.3f ns", test_name, clk_period, hclk_phase));
    watchdog_ns = (test_name == "reset_min") ? 8.0e6 : 4.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_case("workload", 1);
      "tones": run_case("tones", 0);
      "bursts": run_case("bursts", 0);
      "edges": begin
        run_case("edges", 0);
        run_case("boundary", 0);
      end
      "toggle": run_case("toggle", 0);
      "interval": begin
        run_case("interval", 0);
        run_case("interval_max", 0);
        test_bank_order();
      end
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_min": test_reset_min();
      "ahb": test_ahb();
      "cadence": test_cadence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(8);
    note($sformatf("%0d output slots compared with their input, latency %0d to %0d cycles", identity_checked,
                   latency_min, latency_max));
    finish_run();
  end

endmodule
