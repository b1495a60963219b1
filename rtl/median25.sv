// Median (13th smallest) of 25 log-power values, a new set every cycle, given exactly
// MEDIAN_LATENCY cycles later. The values pass a selection network of 103 compare-exchange
// cells in 15 levels, cut into MEDIAN_LATENCY register stages. The network is the pairwise
// sorting network on 32 inputs with one input tied to the minimum and six to the maximum,
// pruned to the cells that reach its 13th output. It treats the 25 values alike, so it relies
// neither on the slide of the window nor on the order of the spectra.
module median25
  import liger_rfi_pkg::*;
#(
  parameter int WIDTH = LOG_WIDTH
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [24:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]       median
);

  localparam int LEVELS = 15;
  localparam int MEDIAN_LANE = 12;

  // Stage s ends at level floor(15 s / MEDIAN_LATENCY), so at a latency of 5 every stage
  // takes three levels and the registers fall where few lanes are still live (25, 22, 15,
  // 8 and 1 of them). The first stage's three levels follow the long wires from the
  // history windows.
  function automatic int last_level(input int stage);
    return (stage * LEVELS) / MEDIAN_LATENCY;
  endfunction

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [24:0][WIDTH-1:0] stage_values [MEDIAN_LATENCY+1];

  assign stage_values[0] = values;

  // network stages
  for (genvar stage = 1; stage <= MEDIAN_LATENCY; stage++) begin : g_stage
    median25_stage #(
      .WIDTH       (WIDTH),
      .FIRST_LEVEL (last_level(stage - 1) + 1),
      .LAST_LEVEL  (last_level(stage))
    ) u_stage (
      .clk        (gated_clk),
      .in_values  (stage_values[stage-1]),
      .out_values (stage_values[stage])
    );
  end

  assign median = stage_values[MEDIAN_LATENCY][MEDIAN_LANE];

endmodule
