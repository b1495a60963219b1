// Unit testbench of fft_circular_delay: delay, word clock gates, resets and scan
`timescale 1ns / 1ps

module tb_fft_circular_delay;

  parameter int WIDTH = 32;
  parameter int DEPTH = 8;
  parameter int CYCLES = 4000;

  localparam realtime HALF_PERIOD = 4.0;
  // out_data is read this long before each rising edge
  localparam realtime SAMPLE_LEAD = 0.5;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic [WIDTH-1:0] out_data;

  always #(HALF_PERIOD) clk = !clk;

  fft_circular_delay #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  (in_data),
    .out_data (out_data)
  );

  // word clock pulses, counted per cycle
  int unsigned pulses [DEPTH];

  for (genvar word = 0; word < DEPTH; word++) begin : g_pulse
    always @(posedge u_dut.g_word[word].word_clk) begin
      pulses[word]++;
    end
  end

  // results
  longint cycle = 0;
  longint data_checks = 0;
  longint gate_checks = 0;
  longint scan_checks = 0;
  longint resets = 0;
  longint errors = 0;
  string  phase = "power-up";

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR phase %s cycle %0d at %0t: %s", phase, cycle, $time, message);
    end
  endfunction

  // reference: the inputs taken since the last reset or scan cycle, newest last
  logic [WIDTH-1:0] taken [$];
  int               recent_words [$];
  logic             edge_rst_n = 1'b0;
  logic             edge_scan_en = 1'b0;
  // A random start state can open several word clocks at the first edge, so the gate
  // checks start with the second edge after power-up.
  bit               gates_armed = 1'b0;
  bit               reset_since_edge = 1'b0;

  always @(negedge rst_n) begin
    taken.delete();
    reset_since_edge = 1'b1;
  end

  // Pulses seen since the last sample point belong to the edge before it, so a glitch
  // anywhere in the cycle also counts. A reset after that edge restarts the word order.
  function automatic void check_gates();
    int clocked = 0;
    int word = -1;
    if (!edge_rst_n) begin
      recent_words.delete();
      return;
    end
    if (edge_scan_en) begin
      scan_checks++;
      recent_words.delete();
      for (int index = 0; index < DEPTH; index++) begin
        if (pulses[index] != 1) begin
          report($sformatf("scan cycle, word %0d clock pulsed %0d times", index, pulses[index]));
        end
      end
      return;
    end
    gate_checks++;
    for (int index = 0; index < DEPTH; index++) begin
      clocked += pulses[index];
      if (pulses[index] != 0) begin
        word = index;
      end
    end
    if (clocked != 1) begin
      report($sformatf("%0d word clock pulses in one cycle", clocked));
    end
    if (clocked != 1 || reset_since_edge) begin
      recent_words.delete();
      return;
    end
    for (int index = 0; index < recent_words.size(); index++) begin
      if (recent_words[index] == word) begin
        report($sformatf("word %0d clocked again after %0d cycles", word, recent_words.size() - index));
      end
    end
    recent_words.push_back(word);
    if (recent_words.size() > DEPTH - 1) begin
      void'(recent_words.pop_front());
    end
  endfunction

  function automatic void check_output();
    if (!rst_n || scan_en || taken.size() < DEPTH) begin
      return;
    end
    data_checks++;
    if ($isunknown(out_data)) begin
      report($sformatf("out_data is unknown (%h)", out_data));
    end else if (out_data !== taken[0]) begin
      report($sformatf("out_data %h, expected %h", out_data, taken[0]));
    end
  endfunction

  function automatic void record_edge();
    edge_rst_n = rst_n;
    edge_scan_en = scan_en;
    reset_since_edge = !rst_n;
    if (!rst_n || scan_en) begin
      taken.delete();
    end else begin
      taken.push_back(in_data);
      if (taken.size() > DEPTH) begin
        void'(taken.pop_front());
      end
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      #(HALF_PERIOD - SAMPLE_LEAD);
      if (gates_armed) begin
        check_gates();
      end
      for (int index = 0; index < DEPTH; index++) begin
        pulses[index] = 0;
      end
      check_output();
      @(posedge clk);
      record_edge();
      gates_armed = 1'b1;
      cycle++;
    end
  end

  // random data every cycle, in reset and scan too
  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int part = 0; part < WIDTH; part += 32) begin
      word = (word << 32) ^ WIDTH'($urandom);
    end
    return word;
  endfunction

  always @(negedge clk) begin
    in_data = random_word();
  end

  // control sequences
  task automatic run_traffic(input int cycles);
    phase = "traffic";
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic run_scan(input int cycles);
    phase = "scan";
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
    end
    scan_en = 1'b0;
  endtask

  // random offset from a rising edge that stays clear of the edge and the sample point
  function automatic realtime edge_offset();
    return 0.5 + 0.1 * $urandom_range(65);
  endfunction

  // Reset is asserted and released at random points of a cycle. One reset in eight is a
  // pulse that no rising edge sees.
  task automatic run_reset();
    realtime assert_offset;
    phase = "reset";
    resets++;
    @(posedge clk);
    if ($urandom_range(7) == 0) begin
      assert_offset = 0.5 + 0.1 * $urandom_range(25);
      #(assert_offset);
      rst_n = 1'b0;
      #(1.0 + 0.1 * $urandom_range(30));
      rst_n = 1'b1;
    end else begin
      #(edge_offset());
      rst_n = 1'b0;
      repeat (1 + $urandom_range(4)) begin
        @(posedge clk);
      end
      #(edge_offset());
      rst_n = 1'b1;
    end
  endtask

  initial begin
    // no reset at first: the start state is whatever the registers powered up with
    run_traffic(4 * DEPTH + $urandom_range(40));
    while (cycle < CYCLES) begin
      case ($urandom_range(9))
        0, 1, 2: run_reset();
        3, 4:    run_scan(1 + $urandom_range(3 * DEPTH));
        default: run_traffic(1 + $urandom_range(6 * DEPTH));
      endcase
    end
    run_traffic(2 * DEPTH + 2);
    if (errors == 0 && data_checks > CYCLES / 4 && gate_checks > CYCLES / 4 && scan_checks > 0 && resets > 0) begin
      $display("PASS fft_circular_delay depth %0d width %0d: %0d data checks, %0d gate checks, %0d scan cycles, %0d resets",
               DEPTH, WIDTH, data_checks, gate_checks, scan_checks, resets);
    end else begin
      $display("FAIL fft_circular_delay depth %0d width %0d: %0d errors, %0d data checks, %0d gate checks, %0d scan cycles, %0d resets",
               DEPTH, WIDTH, errors, data_checks, gate_checks, scan_checks, resets);
    end
    $finish;
  end

  // a stalled run fails
  initial begin
    #(20.0 * HALF_PERIOD * CYCLES);
    $display("FAIL fft_circular_delay depth %0d width %0d: timeout", DEPTH, WIDTH);
    $finish;
  end

endmodule
