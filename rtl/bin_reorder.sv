// Bit-reversed spectrum in, natural bin order out, through two single-port banks
// that swap every frame. A frame is written at the bit-reversed addresses of one
// bank while the previous frame is read from the other, each bin once and in bin
// order, so frame j leaves 516 cycles after its own start pulse.
module bin_reorder
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_start,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_start,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  // input register
  logic [2*W-1:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= {in_re, in_im};
  end

  // The index runs free after the first start, since frames follow back to back.
  logic                  writing;
  logic                  stored;
  logic                  write_bank;
  logic [FRAME_BITS-1:0] index;
  logic                  frame_begin;

  assign frame_begin = in_start || (writing && index == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      stored <= 1'b0;
      write_bank <= 1'b0;
      index <= '0;
    end else if (clear) begin
      writing <= 1'b0;
      stored <= 1'b0;
      write_bank <= 1'b0;
      index <= '0;
    end else begin
      if (frame_begin) begin
        writing <= 1'b1;
        stored <= writing;
        write_bank <= write_bank ^ writing;
        index <= '0;
      end else begin
        index <= index + 1'b1;
      end
    end
  end

  // bit-reversed write address
  logic [FRAME_BITS-1:0] reversed;

  always_comb begin
    for (int k = 0; k < FRAME_BITS; k++) begin
      reversed[k] = index[FRAME_BITS-1-k];
    end
  end

  // banks
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [31:0] write_word;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign bank_write[0] = writing && !write_bank;
  assign bank_write[1] = writing && write_bank;
  assign bank_read[0] = stored && write_bank;
  assign bank_read[1] = stored && !write_bank;
  assign write_word = 32'(write_data);

  sram_1p_512x32 u_bank0 (
    .clk        (clk),
    .write_en   (bank_write[0]),
    .write_addr (reversed),
    .write_data (write_word),
    .read_en    (bank_read[0]),
    .read_addr  (index),
    .read_data  (read_data0)
  );

  sram_1p_512x32 u_bank1 (
    .clk        (clk),
    .write_en   (bank_write[1]),
    .write_addr (reversed),
    .write_data (write_word),
    .read_en    (bank_read[1]),
    .read_addr  (index),
    .read_data  (read_data1)
  );

  // read data registers at the macro pins
  logic [31:0] read_q0;
  logic [31:0] read_q1;

  always_ff @(posedge clk) begin
    read_q0 <= read_data0;
    read_q1 <= read_data1;
  end

  // read pipeline control
  logic start_read;
  logic start_data;
  logic read_bank_macro;
  logic read_bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_read <= 1'b0;
      start_data <= 1'b0;
      out_start <= 1'b0;
      read_bank_macro <= 1'b0;
      read_bank_data <= 1'b0;
    end else if (clear) begin
      start_read <= 1'b0;
      start_data <= 1'b0;
      out_start <= 1'b0;
      read_bank_macro <= 1'b0;
      read_bank_data <= 1'b0;
    end else begin
      start_read <= stored && index == '0;
      start_data <= start_read;
      out_start <= start_data;
      read_bank_macro <= bank_read[1];
      read_bank_data <= read_bank_macro;
    end
  end

  // output register
  logic [2*W-1:0] selected;

  assign selected = read_bank_data ? read_q1[2*W-1:0] : read_q0[2*W-1:0];

  always_ff @(posedge clk) begin
    out_re <= selected[2*W-1:W];
    out_im <= selected[W-1:0];
  end

endmodule
