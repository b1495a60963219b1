// Broken compare-exchange for the test's own check: bit STUCK of b reads as 0 in the compare
module compare_exchange #(
  parameter int WIDTH = 16,
  parameter int STUCK = -1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  logic [WIDTH-1:0] b_seen;
  logic             swap;

  always_comb begin
    b_seen = b;
    if (STUCK >= 0) begin
      b_seen[STUCK] = 1'b0;
    end
  end

  assign swap = b_seen < a;
  assign low = swap ? b : a;
  assign high = swap ? a : b;

endmodule
