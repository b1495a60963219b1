// Reset of the liger_rfi netlist from an unknown state: no control output may stay unknown
`timescale 1ns/1ps

module xprop_tb #(
  // the ID register's value, which each revision sets
  parameter logic [31:0] ID_VALUE = 32'h4C52_4601
);

  localparam real CLK_PERIOD = 8.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.0;
  localparam int RESET_HCLK_CYCLES = 10;
  localparam int WATCH_HCLK_CYCLES = 1000;
  localparam int SETTLE_HCLK_CYCLES = 20;
  localparam int CONTROL_COUNT = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic data_phase = 1'b0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [7:0] scan_out;

  // Single slave on the bus: HREADY follows the slave in its data phases.
  assign hready = data_phase ? hreadyout : 1'b1;

  liger_rfi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_i      (16'd0),
    .in_q      (16'd0),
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
    .hwdata    (32'd0),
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #HCLK_PHASE;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Control outputs, sampled 0.5 ns after every whole nanosecond, where no
  // clock edge or input change falls
  wire [CONTROL_COUNT-1:0] control = {out_valid, hreadyout, hresp, irq};
  string control_name [CONTROL_COUNT] = '{"irq", "hresp", "hreadyout", "out_valid"};
  bit watching = 1'b0;
  int samples = 0;
  int unknown [CONTROL_COUNT];
  realtime first_unknown [CONTROL_COUNT];
  realtime known_from [CONTROL_COUNT];

  initial begin
    for (int output_index = 0; output_index < CONTROL_COUNT; output_index++) begin
      unknown[output_index] = 0;
      known_from[output_index] = -1;
    end
    #0.5;
    forever begin
      for (int output_index = 0; output_index < CONTROL_COUNT; output_index++) begin
        if ($isunknown(control[output_index])) begin
          known_from[output_index] = -1;
          if (watching) begin
            if (unknown[output_index] == 0) first_unknown[output_index] = $realtime;
            unknown[output_index]++;
          end
        end else if (known_from[output_index] < 0) begin
          known_from[output_index] = $realtime;
        end
      end
      if (watching) samples++;
      #1;
    end
  end

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // One AHB-Lite word read: address phase, then the data phase until hreadyout
  int errors = 0;

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, output logic response,
                          output int wait_states);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    data_phase = 1'b1;
    wait_states = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0 || wait_states == 8) begin
        $display("FAIL: read of 0x%02h: hreadyout is %b after %0d wait states", address, hreadyout, wait_states);
        errors++;
        break;
      end
      wait_states++;
      @(posedge hclk);
      #1;
    end
    data = hrdata;
    response = hresp;
    @(posedge hclk);
    #1;
    data_phase = 1'b0;
  endtask

  // Registers read after reset: exact reset values, or only known ones where
  // the value comes from the clk side
  typedef struct {
    logic [7:0] address;
    string name;
    bit exact;
    logic [31:0] value;
  } register_read_t;

  register_read_t reads [] = '{
    '{8'h00, "ID", 1'b1, ID_VALUE},
    '{8'h04, "CTRL", 1'b1, 32'h0000_0000},
    '{8'h08, "THRESHOLD", 1'b1, 32'h0000_0D4A},
    '{8'h0C, "RECORD_INTERVAL", 1'b1, 32'h0000_0008},
    '{8'h10, "STATUS", 1'b1, 32'h0000_0000},
    '{8'h14, "IRQ_ENABLE", 1'b1, 32'h0000_0000},
    '{8'h18, "FRAME_STATS", 1'b0, 32'h0},
    '{8'h1C, "PROBE", 1'b0, 32'h0},
    '{8'h20, "PROBE_RESULT", 1'b0, 32'h0},
    '{8'h24, "HISTORY", 1'b0, 32'h0}
  };

  initial begin
    logic [31:0] data;
    logic response;
    int wait_states;
    realtime release_time;

    // Both resets for their minimum length, released together between edges
    #(RESET_HCLK_CYCLES * HCLK_PERIOD + 1.0);
    release_time = $realtime;
    rst_n = 1'b1;
    hresetn = 1'b1;
    watching = 1'b1;
    $display("resets released at %0.1f ns", release_time);

    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    $display("register         address  read        expected    response  result");
    foreach (reads[index]) begin
      bit good;
      ahb_read(reads[index].address, data, response, wait_states);
      good = !$isunknown(data) && response === 1'b0 && wait_states == 0;
      if (reads[index].exact) good &= data === reads[index].value;
      $display("%s  0x%02h     %h    %s    %b         %s", pad(reads[index].name, 15), reads[index].address, data,
               reads[index].exact ? $sformatf("%h", reads[index].value) : "known   ", response, good ? "pass" : "FAIL");
      if (!good) errors++;
    end

    // An unmapped address gets the two-cycle ERROR response.
    ahb_read(8'h40, data, response, wait_states);
    $display("unmapped 0x40: response %b after %0d wait state, %s", response, wait_states,
             response === 1'b1 && wait_states == 1 ? "pass" : "FAIL");
    if (response !== 1'b1 || wait_states != 1) errors++;

    #(release_time + WATCH_HCLK_CYCLES * HCLK_PERIOD - $realtime);
    watching = 1'b0;

    $display("output     known from (ns)  unknown samples after release  result");
    for (int output_index = CONTROL_COUNT - 1; output_index >= 0; output_index--) begin
      if (known_from[output_index] < 0) begin
        $display("%s  never            %0d of %0d, first at %0.1f ns  FAIL", pad(control_name[output_index], 9),
                 unknown[output_index], samples, first_unknown[output_index]);
        errors++;
      end else if (unknown[output_index] != 0) begin
        $display("%s  %15.1f  %0d of %0d, first at %0.1f ns  FAIL", pad(control_name[output_index], 9),
                 known_from[output_index], unknown[output_index], samples, first_unknown[output_index]);
        errors++;
      end else begin
        $display("%s  %15.1f  0 of %0d  pass", pad(control_name[output_index], 9), known_from[output_index], samples);
      end
    end
    $display("data outputs at the end: out_i %h, out_q %h, scan_out %b", out_i, out_q, scan_out);

    if (errors == 0) begin
      $display("XPROP PASS: %0d control outputs known for %0d hclk cycles after reset", CONTROL_COUNT,
               WATCH_HCLK_CYCLES);
    end else begin
      $error("XPROP FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #((RESET_HCLK_CYCLES + WATCH_HCLK_CYCLES + 200) * HCLK_PERIOD);
    $error("XPROP FAIL: time-out");
    $finish;
  end

endmodule
