// Smaller and larger of two unsigned words
module compare_exchange #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] high
);

  logic swap;

  assign swap = b < a;
  assign low = swap ? b : a;
  assign high = swap ? a : b;

endmodule
