// Delay line of DEPTH words for the short FFT stages, kept as a circular buffer. Every
// cycle the word at the current position is read and then written with the new input,
// so each input comes out exactly DEPTH cycles later from any start position. Each word
// has its own clock gate, open only in its write cycle, so one word a cycle is clocked
// where a shift register clocks them all.
module fft_circular_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int POSITION_BITS = $clog2(DEPTH);

  // position and its one-hot select
  // The select is decoded from the next position every cycle, so a select that
  // scan shift left with more or fewer than one bit set lasts one cycle only.
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic [DEPTH-1:0]         select;

  assign position_next = (position == POSITION_BITS'(DEPTH - 1)) ? '0 : position + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      select <= DEPTH'(1);
    end else begin
      position <= position_next;
      select <= DEPTH'(1) << position_next;
    end
  end

  // words, each on its own gated clock
  logic [DEPTH-1:0][WIDTH-1:0] terms;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (select[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    // A flop's master latch is open while its gated clock is held low, so
    // every word but the one written sees its data input held at zero.
    logic [WIDTH-1:0] write_data;

    assign write_data = in_data & {WIDTH{select[word]}};

    always_ff @(posedge word_clk) begin
      value <= write_data;
    end

    assign terms[word] = value & {WIDTH{select[word]}};
  end

  // one-hot read
  always_comb begin
    out_data = '0;
    for (int word = 0; word < DEPTH; word++) begin
      out_data = out_data | terms[word];
    end
  end

endmodule
