// Log power of each bin in units of 1/1024 octave. The squares I^2 and Q^2 are
// formed in the first stage and summed to P in the second, the third finds the
// leading one of P and takes the ten bits below it, and the fourth looks their
// log2 fraction up in the table and places it under the exponent. The bin travels
// alongside for the zeroing.
module log_power
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 in_start,
  input  logic [W-1:0]         in_re,
  input  logic [W-1:0]         in_im,
  output logic                 out_start,
  output logic [LOG_WIDTH-1:0] out_power,
  output logic [W-1:0]         out_re,
  output logic [W-1:0]         out_im
);

  localparam int PW = 2 * W;
  localparam int EW = LOG_WIDTH - LOG_FRACTION_BITS;

  // start pulse
  logic start_square;
  logic start_power;
  logic start_normal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_square <= 1'b0;
      start_power <= 1'b0;
      start_normal <= 1'b0;
      out_start <= 1'b0;
    end else if (clear) begin
      start_square <= 1'b0;
      start_power <= 1'b0;
      start_normal <= 1'b0;
      out_start <= 1'b0;
    end else begin
      start_square <= in_start;
      start_power <= start_square;
      start_normal <= start_power;
      out_start <= start_normal;
    end
  end

  // squares, each at most 2^(2W-2), so the sign bit of the product is dropped
  logic signed [W-1:0]  re_signed;
  logic signed [W-1:0]  im_signed;
  logic signed [PW-1:0] product_re;
  logic signed [PW-1:0] product_im;
  logic [PW-2:0]        square_re;
  logic [PW-2:0]        square_im;
  logic [W-1:0]         re_square;
  logic [W-1:0]         im_square;

  assign re_signed = in_re;
  assign im_signed = in_im;
  assign product_re = re_signed * re_signed;
  assign product_im = im_signed * im_signed;

  always_ff @(posedge clk) begin
    square_re <= product_re[PW-2:0];
    square_im <= product_im[PW-2:0];
    re_square <= in_re;
    im_square <= in_im;
  end

  // power, at most 2^(2W-1)
  logic [PW-1:0] power;
  logic [W-1:0]  re_power;
  logic [W-1:0]  im_power;

  always_ff @(posedge clk) begin
    power <= PW'(square_re) + PW'(square_im);
    re_power <= re_square;
    im_power <= im_square;
  end

  // leading one and mantissa
  logic [EW-1:0]                exponent;
  logic [PW-1:0]                normalized;
  logic [EW-1:0]                exponent_normal;
  logic [LOG_FRACTION_BITS-1:0] mantissa_normal;
  logic                         zero_normal;
  logic [W-1:0]                 re_normal;
  logic [W-1:0]                 im_normal;

  always_comb begin
    exponent = '0;
    for (int k = 1; k < PW; k++) begin
      if (power[k]) begin
        exponent = EW'(k);
      end
    end
  end

  assign normalized = power << (EW'(PW - 1) - exponent);

  always_ff @(posedge clk) begin
    exponent_normal <= exponent;
    mantissa_normal <= normalized[PW-2 -: LOG_FRACTION_BITS];
    zero_normal <= (power == '0);
    re_normal <= re_power;
    im_normal <= im_power;
  end

  // fraction table
  logic [LOG_FRACTION_BITS-1:0] fraction;

  log_fraction_table u_table (
    .mantissa (mantissa_normal),
    .fraction (fraction)
  );

  always_ff @(posedge clk) begin
    out_power <= zero_normal ? '0 : {exponent_normal, fraction};
    out_re <= re_normal;
    out_im <= im_normal;
  end

endmodule
