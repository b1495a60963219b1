// Behavioral stand-in for median25 in the south band's unit tests
module median25
  import liger_rfi_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [24:0][15:0] values,
  output logic [15:0]      median
);

  function automatic logic [15:0] middle(input logic [24:0][15:0] window);
    logic [15:0] sorted [25];
    logic [15:0] swap;
    for (int k = 0; k < 25; k++) begin
      sorted[k] = window[k];
    end
    for (int i = 0; i < 25; i++) begin
      for (int k = 0; k < 24 - i; k++) begin
        if (sorted[k] > sorted[k+1]) begin
          swap = sorted[k];
          sorted[k] = sorted[k+1];
          sorted[k+1] = swap;
        end
      end
    end
    return sorted[12];
  endfunction

  // The real unit gates its clock with enable, so its stages hold while it is low.
  logic [MEDIAN_LATENCY-1:0][15:0] stages;

  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      stages <= {stages[MEDIAN_LATENCY-2:0], middle(values)};
    end
  end

  assign median = stages[MEDIAN_LATENCY-1];

endmodule
