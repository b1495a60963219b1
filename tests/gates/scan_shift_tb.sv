// Scan shift through every chain of the liger_rfi netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Shift mode: both clocks at 25 MHz. hclk runs a quarter period behind clk,
  // so that a clk flop on the hclk chain, or the other way round, takes its
  // bit in the wrong cycle and shortens the chain.
  localparam real SHIFT_PERIOD = 40.0;
  localparam real HCLK_DELAY = 10.0;
  localparam logic [7:0] ON_HCLK = 8'b1000_0000;

  `include "chain_probes.svh"

  // Pattern: a fixed prefix, then a 15-bit LFSR sequence with its own seed on each chain
  localparam int PREFIX_LENGTH = 16;
  localparam logic [PREFIX_LENGTH-1:0] PREFIX = 16'b1011_0011_1000_1111;
  localparam int PATTERN_LENGTH = PREFIX_LENGTH + CHAIN_LONGEST + 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [31:0] hrdata;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire out_valid;

  liger_rfi dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_i      (16'd0),
    .in_q      (16'd0),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  initial begin
    #HCLK_DELAY;
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  // Patterns
  logic pattern [CHAIN_COUNT][PATTERN_LENGTH];

  task automatic make_patterns();
    logic [14:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 15'h1357 + 15'(chain * 997);
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        if (bit_index < PREFIX_LENGTH) begin
          pattern[chain][bit_index] = PREFIX[PREFIX_LENGTH - 1 - bit_index];
        end else begin
          pattern[chain][bit_index] = lfsr[14];
          lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
        end
      end
    end
  endtask

  // Results of each chain
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  logic first_seen [CHAIN_COUNT];
  int flops_wrong [CHAIN_COUNT];
  int first_flop_wrong [CHAIN_COUNT];
  bit flops_checked [CHAIN_COUNT];

  function automatic bit on_domain(int chain, bit hclk_domain);
    return ON_HCLK[chain] == hclk_domain;
  endfunction

  // After `shifts` rising edges a chain's flop at position p holds pattern bit
  // shifts-1-p, and scan_out shows bit shifts-length. Each domain samples and
  // drives at its falling edge.
  task automatic shift_domain(bit hclk_domain);
    int shifts = 0;
    int last = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (on_domain(chain, hclk_domain)) begin
        last = larger(last, CHAIN_LENGTH[chain] + PATTERN_LENGTH);
        scan_in[chain] = pattern[chain][0];
      end
    end
    while (shifts < last) begin
      if (hclk_domain) @(posedge hclk); else @(posedge clk);
      shifts++;
      if (hclk_domain) @(negedge hclk); else @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (!on_domain(chain, hclk_domain)) continue;
        if (shifts >= CHAIN_LENGTH[chain] && shifts < CHAIN_LENGTH[chain] + PATTERN_LENGTH) begin
          logic expected;
          expected = pattern[chain][shifts - CHAIN_LENGTH[chain]];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shifts - CHAIN_LENGTH[chain];
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        if (shifts == PATTERN_LENGTH) begin
          flops_checked[chain] = 1'b1;
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            if (chain_state[chain][position] !== pattern[chain][shifts - 1 - position]) begin
              if (flops_wrong[chain] == 0) first_flop_wrong[chain] = position;
              flops_wrong[chain]++;
            end
          end
        end
        scan_in[chain] = shifts < PATTERN_LENGTH ? pattern[chain][shifts] : 1'b0;
      end
    end
  endtask

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  initial begin
    automatic int failed = 0;
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("FAIL: the chain order lists %0d chains, the block has %0d scan inputs", CHAIN_COUNT, $bits(scan_in));
      failed++;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      wrong[chain] = 0;
      compared[chain] = 0;
      flops_wrong[chain] = 0;
      flops_checked[chain] = 1'b0;
    end
    make_patterns();

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    $display("chain  clock  length  bits compared  wrong  flops wrong  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit good;
      good = compared[chain] == PATTERN_LENGTH && wrong[chain] == 0 && flops_checked[chain] && flops_wrong[chain] == 0;
      $display("%5d  %s   %6d  %13d  %5d  %11d  %s", chain, ON_HCLK[chain] ? "hclk" : "clk ", CHAIN_LENGTH[chain],
               compared[chain], wrong[chain], flops_wrong[chain], good ? "pass" : "FAIL");
      if (wrong[chain] != 0) begin
        $display("FAIL: chain %0d: scan_out shows %b where pattern bit %0d (%b) was due, after %0d shifts",
                 chain, first_seen[chain], first_wrong[chain], pattern[chain][first_wrong[chain]],
                 first_wrong[chain] + CHAIN_LENGTH[chain]);
      end
      if (flops_wrong[chain] != 0) begin
        $display("FAIL: chain %0d: first flop off the pattern is at position %0d", chain, first_flop_wrong[chain]);
      end
      if (!good) failed++;
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, pattern of %0d bits", CHAIN_COUNT, PATTERN_LENGTH);
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains wrong", failed);
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (2 * CHAIN_LONGEST + PATTERN_LENGTH + 100));
    $error("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
