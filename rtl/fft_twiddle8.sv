// Twiddle rotation of the last FFT stage pair, block length 8
module fft_twiddle8
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic                clk,
  input  logic [2:0]          next_index,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int PRODUCT_WIDTH = 2 * W;
  localparam logic signed [2*W-1:0] ROUNDING = (2*W)'(1 <<< (W - 3));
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

  function automatic logic signed [W-1:0] round_product(input logic signed [2*W-1:0] value);
    return saturate((W+2)'((value + ROUNDING) >>> (W - 2)));
  endfunction

  // The 8-point twiddles are 1, -j and the diagonals (c, -c) and (-c, -c),
  // which the generator checks. The product formula then needs only
  // c * (re + im) and -c * (re - im), taken from the table entry of e = 1.
  logic [2*W-1:0]      diagonal;
  logic signed [W-1:0] diagonal_cos;
  logic signed [W-1:0] diagonal_sin;

  fft_twiddle_rom8 #(.W(W)) u_rom (
    .exponent (3'd1),
    .twiddle  (diagonal)
  );

  assign diagonal_cos = diagonal[2*W-1:W];
  assign diagonal_sin = diagonal[W-1:0];

  // exponent e = (r mod 2) * k, with k = 0, 2, 1, 3 by quadrant
  logic [1:0] exponent;

  always_ff @(posedge clk) begin
    if (!next_index[0]) begin
      exponent <= 2'd0;
    end else begin
      case (next_index[2:1])
        2'd0: exponent <= 2'd0;
        2'd1: exponent <= 2'd2;
        2'd2: exponent <= 2'd1;
        default: exponent <= 2'd3;
      endcase
    end
  end

  // constant products
  logic [1:0]                      product_exponent;
  logic signed [W-1:0]             held_re;
  logic signed [W-1:0]             held_im;
  logic signed [PRODUCT_WIDTH-1:0] plus_product;
  logic signed [PRODUCT_WIDTH-1:0] minus_product;
  logic signed [W:0]               plus_sum;
  logic signed [W:0]               minus_sum;

  assign plus_sum = (W+1)'(in_re) + (W+1)'(in_im);
  assign minus_sum = (W+1)'(in_re) - (W+1)'(in_im);

  always_ff @(posedge clk) begin
    product_exponent <= exponent;
    held_re <= in_re;
    held_im <= in_im;
    plus_product <= plus_sum * diagonal_cos;
    minus_product <= minus_sum * diagonal_sin;
  end

  // selection, rounding and saturation
  always_ff @(posedge clk) begin
    case (product_exponent)
      2'd0: begin
        out_re <= held_re;
        out_im <= held_im;
      end
      2'd1: begin
        out_re <= round_product(plus_product);
        out_im <= round_product(minus_product);
      end
      2'd2: begin
        out_re <= held_im;
        out_im <= saturate(-(W+2)'(held_re));
      end
      default: begin
        out_re <= round_product(minus_product);
        out_im <= round_product(-plus_product);
      end
    endcase
  end

endmodule
