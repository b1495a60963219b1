// Twiddle multiplier of an FFT stage pair with block length 2^LENGTH_BITS
module fft_twiddle
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH,
  parameter int LENGTH_BITS = 9
) (
  input  logic                   clk,
  input  logic [LENGTH_BITS-1:0] next_index,
  input  logic signed [W-1:0]    in_re,
  input  logic signed [W-1:0]    in_im,
  output logic signed [W-1:0]    out_re,
  output logic signed [W-1:0]    out_im
);

  localparam int QUARTER_BITS = LENGTH_BITS - 2;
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

  // exponent e = (r mod Q) * k, with k = 0, 2, 1, 3 by quadrant
  logic [1:0]             quadrant;
  logic [QUARTER_BITS-1:0] offset;
  logic [LENGTH_BITS-1:0] exponent;

  assign quadrant = next_index[LENGTH_BITS-1 -: 2];
  assign offset = next_index[QUARTER_BITS-1:0];

  always_comb begin
    case (quadrant)
      2'd0: exponent = '0;
      2'd1: exponent = LENGTH_BITS'({offset, 1'b0});
      2'd2: exponent = LENGTH_BITS'(offset);
      default: exponent = LENGTH_BITS'(offset) + LENGTH_BITS'({offset, 1'b0});
    endcase
  end

  // table lookup, one cycle ahead of the sample
  logic [2*W-1:0] table_word;

  if (LENGTH_BITS == 9) begin : g_rom512
    fft_twiddle_rom512 #(.W(W)) u_rom (
      .exponent (exponent),
      .twiddle  (table_word)
    );
  end else if (LENGTH_BITS == 7) begin : g_rom128
    fft_twiddle_rom128 #(.W(W)) u_rom (
      .exponent (exponent),
      .twiddle  (table_word)
    );
  end else begin : g_rom32
    fft_twiddle_rom32 #(.W(W)) u_rom (
      .exponent (exponent),
      .twiddle  (table_word)
    );
  end

  logic signed [W-1:0] twiddle_cos;
  logic signed [W-1:0] twiddle_sin;

  always_ff @(posedge clk) begin
    twiddle_cos <= table_word[2*W-1:W];
    twiddle_sin <= table_word[W-1:0];
  end

  // products, summed and rounded in the same cycle
  logic signed [2*W-1:0] sum_re;
  logic signed [2*W-1:0] sum_im;
  logic signed [W+1:0]   shifted_re;
  logic signed [W+1:0]   shifted_im;

  assign sum_re = in_re * twiddle_cos - in_im * twiddle_sin + ROUNDING;
  assign sum_im = in_re * twiddle_sin + in_im * twiddle_cos + ROUNDING;

  always_ff @(posedge clk) begin
    shifted_re <= (W+2)'(sum_re >>> (W - 2));
    shifted_im <= (W+2)'(sum_im >>> (W - 2));
  end

  // saturation
  always_ff @(posedge clk) begin
    out_re <= saturate(shifted_re);
    out_im <= saturate(shifted_im);
  end

endmodule
