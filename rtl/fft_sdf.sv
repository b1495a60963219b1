// The 512-point radix-2^2 single-path delay feedback FFT, used for the forward
// transform and, with INVERSE set, for the inverse, which negates the imaginary
// part at both ends and does not scale. A frame enters in natural order with
// in_start and passes nine butterflies with delays of 256 down to 1 (SRAM for
// 256, 128 and 64, flops below) and a twiddle multiplier after each stage pair.
// It leaves in bit-reversed order, marked by out_start, FFT_LATENCY cycles after
// its in_start.
module fft_sdf
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH,
  parameter bit INVERSE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         in_start,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_start,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  localparam logic signed [W-1:0] MAXIMUM = W'((1 <<< (W - 1)) - 1);
  localparam logic signed [W-1:0] MINIMUM = W'(1 <<< (W - 1));

  // Each stage sees the stream index of its input as position - LAG.
  localparam int BUTTERFLY_LATENCY = 1;
  localparam int TWIDDLE_LATENCY = 2;
  localparam int LAG_STAGE256 = 0;
  localparam int LAG_STAGE128 = LAG_STAGE256 + 256 + BUTTERFLY_LATENCY;
  localparam int LAG_TWIDDLE512 = LAG_STAGE128 + 128 + BUTTERFLY_LATENCY;
  localparam int LAG_STAGE64 = LAG_TWIDDLE512 + TWIDDLE_LATENCY;
  localparam int LAG_STAGE32 = LAG_STAGE64 + 64 + BUTTERFLY_LATENCY;
  localparam int LAG_TWIDDLE128 = LAG_STAGE32 + 32 + BUTTERFLY_LATENCY;
  localparam int LAG_STAGE16 = LAG_TWIDDLE128 + TWIDDLE_LATENCY;
  localparam int LAG_STAGE8 = LAG_STAGE16 + 16 + BUTTERFLY_LATENCY;
  localparam int LAG_TWIDDLE32 = LAG_STAGE8 + 8 + BUTTERFLY_LATENCY;
  localparam int LAG_STAGE4 = LAG_TWIDDLE32 + TWIDDLE_LATENCY;
  localparam int LAG_STAGE2 = LAG_STAGE4 + 4 + BUTTERFLY_LATENCY;
  localparam int LAG_TWIDDLE8 = LAG_STAGE2 + 2 + BUTTERFLY_LATENCY;
  localparam int LAG_STAGE1 = LAG_TWIDDLE8 + TWIDDLE_LATENCY;
  localparam int LAG_OUTPUT = LAG_STAGE1 + 1 + BUTTERFLY_LATENCY;

  // in_start to out_start, with one cycle in each of the input and output
  // registers
  localparam int FFT_LATENCY = LAG_OUTPUT + 2;

  // out_start waits until position has passed 511 once, which marks the
  // right frame for any FFT_LATENCY from 514 to 1025.
  localparam logic [8:0] OUT_START_POSITION = 9'((FFT_LATENCY - 2) % 512);

  // An SRAM word spends one cycle in the write register, one in the macro
  // read and one in the read register, so the read address runs three words
  // ahead of the write address.
  localparam int SRAM_READ_AHEAD = 3;

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    if (value == MINIMUM) begin
      return MAXIMUM;
    end
    return -value;
  endfunction

  function automatic logic [31:0] pack(input logic signed [W-1:0] re, input logic signed [W-1:0] im);
    return {16'(re), 16'(im)};
  endfunction

  // schedule
  logic       running;
  logic       running_next;
  logic       frame_filled;
  logic [8:0] position;
  logic [8:0] position_next;

  assign running_next = !clear && (running || in_start);
  assign position_next = (running && !clear) ? position + 9'd1 : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 9'd0;
      frame_filled <= 1'b0;
      out_start <= 1'b0;
    end else begin
      running <= running_next;
      position <= position_next;
      frame_filled <= running_next && (frame_filled || position == 9'd511);
      out_start <= running_next && frame_filled && position == OUT_START_POSITION;
    end
  end

  // once running, frames follow back to back
  always @(posedge clk) begin
    if (running && in_start && !clear) begin
      assert (position == 9'd511);
    end
  end

  // stage control, registered from the next position
  function automatic logic [8:0] stage_index(input logic [8:0] lag);
    return position_next - lag;
  endfunction

  logic       combine256;
  logic [1:0] control128;
  logic       combine64;
  logic [1:0] control32;
  logic       combine16;
  logic [1:0] control8;
  logic       combine4;
  logic [1:0] control2;
  logic       combine1;
  logic [8:0] twiddle512_index;
  logic [6:0] twiddle128_index;
  logic [4:0] twiddle32_index;
  logic [2:0] twiddle8_index;

  // A butterfly combines in the second half of its span, and a BF2II also
  // rotates in the second half of its block. A twiddle table is read one
  // cycle ahead of its sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine256 <= 1'b0;
      control128 <= 2'd0;
      combine64 <= 1'b0;
      control32 <= 2'd0;
      combine16 <= 1'b0;
      control8 <= 2'd0;
      combine4 <= 1'b0;
      control2 <= 2'd0;
      combine1 <= 1'b0;
      twiddle512_index <= 9'd0;
      twiddle128_index <= 7'd0;
      twiddle32_index <= 5'd0;
      twiddle8_index <= 3'd0;
    end else if (!running_next) begin
      combine256 <= 1'b0;
      control128 <= 2'd0;
      combine64 <= 1'b0;
      control32 <= 2'd0;
      combine16 <= 1'b0;
      control8 <= 2'd0;
      combine4 <= 1'b0;
      control2 <= 2'd0;
      combine1 <= 1'b0;
      twiddle512_index <= 9'd0;
      twiddle128_index <= 7'd0;
      twiddle32_index <= 5'd0;
      twiddle8_index <= 3'd0;
    end else begin
      combine256 <= 1'(stage_index(9'(LAG_STAGE256)) >> 8);
      control128 <= 2'(stage_index(9'(LAG_STAGE128)) >> 7);
      combine64 <= 1'(stage_index(9'(LAG_STAGE64)) >> 6);
      control32 <= 2'(stage_index(9'(LAG_STAGE32)) >> 5);
      combine16 <= 1'(stage_index(9'(LAG_STAGE16)) >> 4);
      control8 <= 2'(stage_index(9'(LAG_STAGE8)) >> 3);
      combine4 <= 1'(stage_index(9'(LAG_STAGE4)) >> 2);
      control2 <= 2'(stage_index(9'(LAG_STAGE2)) >> 1);
      combine1 <= 1'(stage_index(9'(LAG_STAGE1)));
      twiddle512_index <= stage_index(9'(LAG_TWIDDLE512 - 1));
      twiddle128_index <= 7'(stage_index(9'(LAG_TWIDDLE128 - 1)));
      twiddle32_index <= 5'(stage_index(9'(LAG_TWIDDLE32 - 1)));
      twiddle8_index <= 3'(stage_index(9'(LAG_TWIDDLE8 - 1)));
    end
  end

  // input register
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= INVERSE ? negate(in_im) : in_im;
  end

  // stage 256
  logic signed [W-1:0] stage256_re;
  logic signed [W-1:0] stage256_im;
  logic signed [W-1:0] stage256_feedback_re;
  logic signed [W-1:0] stage256_feedback_im;
  logic signed [W-1:0] stage256_delayed_re;
  logic signed [W-1:0] stage256_delayed_im;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage256 (
    .clk         (clk),
    .combine     (combine256),
    .rotate      (1'b0),
    .in_re       (input_re),
    .in_im       (input_im),
    .delayed_re  (stage256_delayed_re),
    .delayed_im  (stage256_delayed_im),
    .feedback_re (stage256_feedback_re),
    .feedback_im (stage256_feedback_im),
    .out_re      (stage256_re),
    .out_im      (stage256_im)
  );

  logic [7:0]  delay256_write_address;
  logic [7:0]  delay256_read_address;
  logic [31:0] delay256_write_word;
  logic [31:0] delay256_read_data;
  logic [31:0] delay256_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay256_write_address <= 8'd0;
      delay256_read_address <= 8'(SRAM_READ_AHEAD);
    end else if (clear) begin
      delay256_write_address <= 8'd0;
      delay256_read_address <= 8'(SRAM_READ_AHEAD);
    end else begin
      delay256_write_address <= delay256_write_address + 8'd1;
      delay256_read_address <= delay256_read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    delay256_write_word <= pack(stage256_feedback_re, stage256_feedback_im);
    delay256_read_word <= delay256_read_data;
  end

  sram_2p_256x32 u_delay256 (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (delay256_write_address),
    .write_data (delay256_write_word),
    .read_en    (1'b1),
    .read_addr  (delay256_read_address),
    .read_data  (delay256_read_data)
  );

  assign stage256_delayed_re = delay256_read_word[16 +: W];
  assign stage256_delayed_im = delay256_read_word[0 +: W];

  // stage 128
  logic signed [W-1:0] stage128_re;
  logic signed [W-1:0] stage128_im;
  logic signed [W-1:0] stage128_feedback_re;
  logic signed [W-1:0] stage128_feedback_im;
  logic signed [W-1:0] stage128_delayed_re;
  logic signed [W-1:0] stage128_delayed_im;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage128 (
    .clk         (clk),
    .combine     (control128[0]),
    .rotate      (control128[1]),
    .in_re       (stage256_re),
    .in_im       (stage256_im),
    .delayed_re  (stage128_delayed_re),
    .delayed_im  (stage128_delayed_im),
    .feedback_re (stage128_feedback_re),
    .feedback_im (stage128_feedback_im),
    .out_re      (stage128_re),
    .out_im      (stage128_im)
  );

  logic [6:0]  delay128_write_address;
  logic [6:0]  delay128_read_address;
  logic [31:0] delay128_write_word;
  logic [31:0] delay128_read_data;
  logic [31:0] delay128_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay128_write_address <= 7'd0;
      delay128_read_address <= 7'(SRAM_READ_AHEAD);
    end else if (clear) begin
      delay128_write_address <= 7'd0;
      delay128_read_address <= 7'(SRAM_READ_AHEAD);
    end else begin
      delay128_write_address <= delay128_write_address + 7'd1;
      delay128_read_address <= delay128_read_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    delay128_write_word <= pack(stage128_feedback_re, stage128_feedback_im);
    delay128_read_word <= delay128_read_data;
  end

  sram_2p_256x32 u_delay128 (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr ({1'b0, delay128_write_address}),
    .write_data (delay128_write_word),
    .read_en    (1'b1),
    .read_addr  ({1'b0, delay128_read_address}),
    .read_data  (delay128_read_data)
  );

  assign stage128_delayed_re = delay128_read_word[16 +: W];
  assign stage128_delayed_im = delay128_read_word[0 +: W];

  // twiddle 512
  logic signed [W-1:0] twiddle512_re;
  logic signed [W-1:0] twiddle512_im;

  fft_twiddle #(.W(W), .LENGTH_BITS(9)) u_twiddle512 (
    .clk        (clk),
    .next_index (twiddle512_index),
    .in_re      (stage128_re),
    .in_im      (stage128_im),
    .out_re     (twiddle512_re),
    .out_im     (twiddle512_im)
  );

  // stage 64
  logic signed [W-1:0] stage64_re;
  logic signed [W-1:0] stage64_im;
  logic signed [W-1:0] stage64_feedback_re;
  logic signed [W-1:0] stage64_feedback_im;
  logic signed [W-1:0] stage64_delayed_re;
  logic signed [W-1:0] stage64_delayed_im;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage64 (
    .clk         (clk),
    .combine     (combine64),
    .rotate      (1'b0),
    .in_re       (twiddle512_re),
    .in_im       (twiddle512_im),
    .delayed_re  (stage64_delayed_re),
    .delayed_im  (stage64_delayed_im),
    .feedback_re (stage64_feedback_re),
    .feedback_im (stage64_feedback_im),
    .out_re      (stage64_re),
    .out_im      (stage64_im)
  );

  logic [5:0]  delay64_write_address;
  logic [5:0]  delay64_read_address;
  logic [31:0] delay64_write_word;
  logic [31:0] delay64_read_data;
  logic [31:0] delay64_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay64_write_address <= 6'd0;
      delay64_read_address <= 6'(SRAM_READ_AHEAD);
    end else if (clear) begin
      delay64_write_address <= 6'd0;
      delay64_read_address <= 6'(SRAM_READ_AHEAD);
    end else begin
      delay64_write_address <= delay64_write_address + 6'd1;
      delay64_read_address <= delay64_read_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    delay64_write_word <= pack(stage64_feedback_re, stage64_feedback_im);
    delay64_read_word <= delay64_read_data;
  end

  sram_2p_256x32 u_delay64 (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr ({2'b00, delay64_write_address}),
    .write_data (delay64_write_word),
    .read_en    (1'b1),
    .read_addr  ({2'b00, delay64_read_address}),
    .read_data  (delay64_read_data)
  );

  assign stage64_delayed_re = delay64_read_word[16 +: W];
  assign stage64_delayed_im = delay64_read_word[0 +: W];

  // stage 32
  logic signed [W-1:0] stage32_re;
  logic signed [W-1:0] stage32_im;
  logic signed [W-1:0] stage32_feedback_re;
  logic signed [W-1:0] stage32_feedback_im;
  logic [2*W-1:0]      delay32_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage32 (
    .clk         (clk),
    .combine     (control32[0]),
    .rotate      (control32[1]),
    .in_re       (stage64_re),
    .in_im       (stage64_im),
    .delayed_re  (delay32_out[2*W-1:W]),
    .delayed_im  (delay32_out[W-1:0]),
    .feedback_re (stage32_feedback_re),
    .feedback_im (stage32_feedback_im),
    .out_re      (stage32_re),
    .out_im      (stage32_im)
  );

  fft_circular_delay #(.WIDTH(2 * W), .DEPTH(32)) u_delay32 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  ({stage32_feedback_re, stage32_feedback_im}),
    .out_data (delay32_out)
  );

  // twiddle 128
  logic signed [W-1:0] twiddle128_re;
  logic signed [W-1:0] twiddle128_im;

  fft_twiddle #(.W(W), .LENGTH_BITS(7)) u_twiddle128 (
    .clk        (clk),
    .next_index (twiddle128_index),
    .in_re      (stage32_re),
    .in_im      (stage32_im),
    .out_re     (twiddle128_re),
    .out_im     (twiddle128_im)
  );

  // stage 16
  logic signed [W-1:0] stage16_re;
  logic signed [W-1:0] stage16_im;
  logic signed [W-1:0] stage16_feedback_re;
  logic signed [W-1:0] stage16_feedback_im;
  logic [2*W-1:0]      delay16_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage16 (
    .clk         (clk),
    .combine     (combine16),
    .rotate      (1'b0),
    .in_re       (twiddle128_re),
    .in_im       (twiddle128_im),
    .delayed_re  (delay16_out[2*W-1:W]),
    .delayed_im  (delay16_out[W-1:0]),
    .feedback_re (stage16_feedback_re),
    .feedback_im (stage16_feedback_im),
    .out_re      (stage16_re),
    .out_im      (stage16_im)
  );

  fft_circular_delay #(.WIDTH(2 * W), .DEPTH(16)) u_delay16 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  ({stage16_feedback_re, stage16_feedback_im}),
    .out_data (delay16_out)
  );

  // stage 8
  logic signed [W-1:0] stage8_re;
  logic signed [W-1:0] stage8_im;
  logic signed [W-1:0] stage8_feedback_re;
  logic signed [W-1:0] stage8_feedback_im;
  logic [2*W-1:0]      delay8_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage8 (
    .clk         (clk),
    .combine     (control8[0]),
    .rotate      (control8[1]),
    .in_re       (stage16_re),
    .in_im       (stage16_im),
    .delayed_re  (delay8_out[2*W-1:W]),
    .delayed_im  (delay8_out[W-1:0]),
    .feedback_re (stage8_feedback_re),
    .feedback_im (stage8_feedback_im),
    .out_re      (stage8_re),
    .out_im      (stage8_im)
  );

  fft_circular_delay #(.WIDTH(2 * W), .DEPTH(8)) u_delay8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  ({stage8_feedback_re, stage8_feedback_im}),
    .out_data (delay8_out)
  );

  // twiddle 32
  logic signed [W-1:0] twiddle32_re;
  logic signed [W-1:0] twiddle32_im;

  fft_twiddle #(.W(W), .LENGTH_BITS(5)) u_twiddle32 (
    .clk        (clk),
    .next_index (twiddle32_index),
    .in_re      (stage8_re),
    .in_im      (stage8_im),
    .out_re     (twiddle32_re),
    .out_im     (twiddle32_im)
  );

  // stage 4
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic signed [W-1:0] stage4_feedback_re;
  logic signed [W-1:0] stage4_feedback_im;
  logic [2*W-1:0]      delay4_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage4 (
    .clk         (clk),
    .combine     (combine4),
    .rotate      (1'b0),
    .in_re       (twiddle32_re),
    .in_im       (twiddle32_im),
    .delayed_re  (delay4_out[2*W-1:W]),
    .delayed_im  (delay4_out[W-1:0]),
    .feedback_re (stage4_feedback_re),
    .feedback_im (stage4_feedback_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  fft_delay_line #(.WIDTH(2 * W), .DEPTH(4)) u_delay4 (
    .clk      (clk),
    .in_data  ({stage4_feedback_re, stage4_feedback_im}),
    .out_data (delay4_out)
  );

  // stage 2
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic signed [W-1:0] stage2_feedback_re;
  logic signed [W-1:0] stage2_feedback_im;
  logic [2*W-1:0]      delay2_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage2 (
    .clk         (clk),
    .combine     (control2[0]),
    .rotate      (control2[1]),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .delayed_re  (delay2_out[2*W-1:W]),
    .delayed_im  (delay2_out[W-1:0]),
    .feedback_re (stage2_feedback_re),
    .feedback_im (stage2_feedback_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  fft_delay_line #(.WIDTH(2 * W), .DEPTH(2)) u_delay2 (
    .clk      (clk),
    .in_data  ({stage2_feedback_re, stage2_feedback_im}),
    .out_data (delay2_out)
  );

  // twiddle 8
  logic signed [W-1:0] twiddle8_re;
  logic signed [W-1:0] twiddle8_im;

  fft_twiddle8 #(.W(W)) u_twiddle8 (
    .clk        (clk),
    .next_index (twiddle8_index),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .out_re     (twiddle8_re),
    .out_im     (twiddle8_im)
  );

  // stage 1
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;
  logic signed [W-1:0] stage1_feedback_re;
  logic signed [W-1:0] stage1_feedback_im;
  logic [2*W-1:0]      delay1_out;

  fft_butterfly #(.W(W), .INVERSE(INVERSE)) u_stage1 (
    .clk         (clk),
    .combine     (combine1),
    .rotate      (1'b0),
    .in_re       (twiddle8_re),
    .in_im       (twiddle8_im),
    .delayed_re  (delay1_out[2*W-1:W]),
    .delayed_im  (delay1_out[W-1:0]),
    .feedback_re (stage1_feedback_re),
    .feedback_im (stage1_feedback_im),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  fft_delay_line #(.WIDTH(2 * W), .DEPTH(1)) u_delay1 (
    .clk      (clk),
    .in_data  ({stage1_feedback_re, stage1_feedback_im}),
    .out_data (delay1_out)
  );

  // output register
  always_ff @(posedge clk) begin
    out_re <= stage1_re;
    out_im <= INVERSE ? negate(stage1_im) : stage1_im;
  end

endmodule
