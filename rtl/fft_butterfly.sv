// Radix-2 butterfly of one delay feedback stage, BF2I or (with rotate) BF2II
module fft_butterfly
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH,
  parameter bit INVERSE = 0
) (
  input  logic                clk,
  input  logic                combine,
  input  logic                rotate,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic signed [W-1:0] delayed_re,
  input  logic signed [W-1:0] delayed_im,
  output logic signed [W-1:0] feedback_re,
  output logic signed [W-1:0] feedback_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam logic signed [W+1:0] MAXIMUM = (W+2)'((1 <<< (W - 1)) - 1);
  localparam logic signed [W+1:0] MINIMUM = -(W+2)'(1 <<< (W - 1));

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > MAXIMUM) begin
      return MAXIMUM[W-1:0];
    end else if (value < MINIMUM) begin
      return MINIMUM[W-1:0];
    end
    return value[W-1:0];
  endfunction

  // The forward halving rounds half to even, (u + u[1]) >> 1. Bit 1 of u
  // comes from the two low bits of the operands, so the rounding enters the
  // adder as a carry and the stage has one carry chain, not two.
  function automatic logic signed [W-1:0] scaled_sum(input logic signed [W+1:0] a,
                                                      input logic signed [W+1:0] b);
    logic [1:0]          low;
    logic signed [W+1:0] rounding;
    logic signed [W+1:0] total;
    if (INVERSE) begin
      return saturate(a + b);
    end
    low = a[1:0] + b[1:0];
    rounding = (W+2)'(low >> 1);
    total = a + b + rounding;
    return saturate(total >>> 1);
  endfunction

  function automatic logic signed [W-1:0] scaled_difference(input logic signed [W+1:0] a,
                                                             input logic signed [W+1:0] b);
    logic [1:0]          low;
    logic signed [W+1:0] rounding;
    logic signed [W+1:0] total;
    if (INVERSE) begin
      return saturate(a - b);
    end
    low = a[1:0] - b[1:0];
    rounding = (W+2)'(low >> 1);
    total = a - b + rounding;
    return saturate(total >>> 1);
  endfunction

  // new sample, times -j in the second half of a BF2II block
  logic signed [W+1:0] partner_re;
  logic signed [W+1:0] partner_im;

  always_comb begin
    if (rotate) begin
      partner_re = (W+2)'(in_im);
      partner_im = -(W+2)'(in_re);
    end else begin
      partner_re = (W+2)'(in_re);
      partner_im = (W+2)'(in_im);
    end
  end

  // sum and difference
  logic signed [W-1:0] sum_re;
  logic signed [W-1:0] sum_im;
  logic signed [W-1:0] difference_re;
  logic signed [W-1:0] difference_im;

  assign sum_re = scaled_sum((W+2)'(delayed_re), partner_re);
  assign sum_im = scaled_sum((W+2)'(delayed_im), partner_im);
  assign difference_re = scaled_difference((W+2)'(delayed_re), partner_re);
  assign difference_im = scaled_difference((W+2)'(delayed_im), partner_im);

  // first half into the delay line, second half combined
  assign feedback_re = combine ? difference_re : in_re;
  assign feedback_im = combine ? difference_im : in_im;

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : delayed_re;
    out_im <= combine ? sum_im : delayed_im;
  end

endmodule
