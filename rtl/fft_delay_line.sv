// Delay line of flops for the short FFT stages
module fft_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_data = line[DEPTH-1];

endmodule
