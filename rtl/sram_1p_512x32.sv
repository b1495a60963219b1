// Single-port 512x32 SRAM with separate read and write requests
module sram_1p_512x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [8:0] addr;

  assign addr = write_en ? write_addr : read_addr;

  // one access per cycle: the single port cannot read and write together
  always_ff @(posedge clk) begin
    assert (!(write_en && read_en)) else $error("sram_1p_512x32: read and write in one cycle");
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_en | read_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
