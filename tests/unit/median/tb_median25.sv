// Unit testbench of median25: every output checked against a sort of the inputs
`timescale 1ns / 1ps

module tb_median25;
  import liger_rfi_pkg::*;

  parameter int WIDTH = LOG_WIDTH;
  parameter int PHASE_CYCLES = 20000;

  // A network of compare-exchange cells selects the 13th smallest of any 25 values if it
  // does so for every input of zeros and ones, so at WIDTH 1 we run all 2^25 inputs and
  // prove the network. The wide runs then check the comparators and the stage registers.
  localparam bit EXHAUSTIVE = (WIDTH == 1);
  localparam logic [WIDTH-1:0] TOP = '1;

  logic                   clk = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   enable = 1'b0;
  logic [24:0][WIDTH-1:0] values = '0;
  logic [WIDTH-1:0]       median;

  always #4 clk = !clk;

  median25 #(
    .WIDTH (WIDTH)
  ) u_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .values  (values),
    .median  (median)
  );

  function automatic logic [WIDTH-1:0] reference(input logic [24:0][WIDTH-1:0] window);
    logic [WIDTH-1:0] sorted [$];
    if (EXHAUSTIVE) begin
      return WIDTH'($countones(window) >= 13);
    end
    for (int index = 0; index < 25; index++) begin
      sorted.push_back(window[index]);
    end
    sorted.sort();
    return sorted[12];
  endfunction

  // reference pipeline: one entry per clock edge that the gate lets through
  logic [WIDTH-1:0] pending [$];
  logic [WIDTH-1:0] shown;
  bit               shown_valid = 1'b0;
  longint           checks = 0;
  longint           errors = 0;
  string            phase = "fill";

  always @(posedge clk) begin
    if (enable || scan_en) begin
      pending.push_back(reference(values));
      if (pending.size() == MEDIAN_LATENCY) begin
        shown = pending.pop_front();
        shown_valid = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (shown_valid) begin
      checks++;
      if (median !== shown) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR phase %s at %0t: median %0d, expected %0d", phase, $time, median, shown);
        end
      end
    end
  end

  // stimulus, driven on the falling edge so that the gate latch sees enable in time
  task automatic next_cycle();
    @(negedge clk);
  endtask

  function automatic logic [WIDTH-1:0] random_value();
    return WIDTH'($urandom);
  endfunction

  task automatic run_random(input int cycles);
    phase = "random";
    repeat (cycles) begin
      next_cycle();
      for (int index = 0; index < 25; index++) begin
        values[index] = random_value();
      end
    end
  endtask

  // values drawn from a pool of one to four numbers, or from 0 to 3
  task automatic run_ties(input int cycles);
    logic [WIDTH-1:0] pool [4];
    int               size;
    phase = "ties";
    repeat (cycles) begin
      next_cycle();
      size = 1 + $urandom_range(3);
      for (int entry = 0; entry < 4; entry++) begin
        pool[entry] = ($urandom_range(1) == 0) ? random_value() : WIDTH'($urandom_range(3));
      end
      for (int index = 0; index < 25; index++) begin
        values[index] = pool[$urandom_range(size - 1)];
      end
    end
  endtask

  // ascending or descending over the 25 inputs, with repeats
  task automatic run_sorted(input int cycles);
    logic [WIDTH-1:0] level;
    phase = "sorted";
    repeat (cycles) begin
      next_cycle();
      level = ($urandom_range(1) == 0) ? '0 : WIDTH'($urandom_range(1000));
      for (int index = 0; index < 25; index++) begin
        if (int'(level) <= int'(TOP) - 3000) begin
          level = level + WIDTH'($urandom_range(($urandom_range(1) == 0) ? 2 : 2500));
        end
        values[index] = level;
      end
      if ($urandom_range(1) == 1) begin
        for (int index = 0; index < 12; index++) begin
          level = values[index];
          values[index] = values[24 - index];
          values[24 - index] = level;
        end
      end
    end
  endtask

  // only 0 and the largest value, in every count around the middle
  task automatic run_extremes(input int cycles);
    int highs;
    phase = "extremes";
    for (int count = 0; count <= 25; count++) begin
      next_cycle();
      for (int index = 0; index < 25; index++) begin
        values[index] = (index < count) ? TOP : '0;
      end
      next_cycle();
      for (int index = 0; index < 25; index++) begin
        values[index] = (index >= 25 - count) ? TOP : '0;
      end
    end
    repeat (cycles) begin
      next_cycle();
      highs = 10 + $urandom_range(5);
      for (int index = 0; index < 25; index++) begin
        values[index] = ($urandom_range(24) < highs) ? TOP : '0;
        if ($urandom_range(7) == 0) begin
          values[index] = ($urandom_range(1) == 0) ? WIDTH'(1) : TOP - 1;
        end
      end
    end
  endtask

  // five spectra of 512 bins read as the history banks present them, one bin a cycle
  task automatic run_sliding(input int frames);
    logic [WIDTH-1:0] spectra [5][512];
    phase = "sliding";
    repeat (frames) begin
      for (int spectrum = 0; spectrum < 5; spectrum++) begin
        for (int bin = 0; bin < 512; bin++) begin
          spectra[spectrum][bin] = WIDTH'(20000 + $urandom_range(800));
          if ($urandom_range(15) == 0) begin
            spectra[spectrum][bin] = WIDTH'(40000 + $urandom_range(20000));
          end
        end
      end
      for (int bin = 0; bin < 512; bin++) begin
        next_cycle();
        for (int spectrum = 0; spectrum < 5; spectrum++) begin
          for (int offset = 0; offset < 5; offset++) begin
            values[5 * spectrum + offset] = spectra[spectrum][(bin + offset + 510) % 512];
          end
        end
      end
    end
  endtask

  // enable low holds every stage; scan_en opens the gate on its own
  task automatic run_gated(input int cycles);
    phase = "gated";
    repeat (cycles) begin
      next_cycle();
      enable = ($urandom_range(3) != 0);
      scan_en = ($urandom_range(15) == 0);
      for (int index = 0; index < 25; index++) begin
        values[index] = random_value();
      end
    end
    next_cycle();
    enable = 1'b1;
    scan_en = 1'b0;
  endtask

  task automatic run_every_input();
    phase = "every input";
    for (longint pattern = 0; pattern < (longint'(1) << 25); pattern++) begin
      next_cycle();
      for (int index = 0; index < 25; index++) begin
        values[index] = WIDTH'(pattern[index]);
      end
    end
  endtask

  initial begin
    next_cycle();
    enable = 1'b1;
    if (EXHAUSTIVE) begin
      run_every_input();
    end else begin
      run_random(PHASE_CYCLES);
      run_ties(PHASE_CYCLES);
      run_sorted(PHASE_CYCLES);
      run_extremes(PHASE_CYCLES);
      run_sliding(8);
      run_gated(PHASE_CYCLES);
      run_random(100);
    end
    repeat (MEDIAN_LATENCY + 2) begin
      next_cycle();
    end
    if (errors == 0 && checks > 0) begin
      $display("PASS median25 width %0d: %0d checks, latency %0d", WIDTH, checks, MEDIAN_LATENCY);
    end else begin
      $display("FAIL median25 width %0d: %0d errors in %0d checks", WIDTH, errors, checks);
    end
    $finish;
  end

endmodule
