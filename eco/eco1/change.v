// Revision 1 change on the routed base. The flag of the previous frame is
// bit 15 of the flag-state word, which the base reads from the memory but
// never registered. For a held bin the flag compare reads the threshold
// lowered by the hold margin, saturating at zero. The ID register reads
// revision 2, so read data bits 0 and 1 of the base come in as inputs.
module liger_rfi_eco1_change (
  input  wire        clk,
  input  wire        read_flag,
  input  wire [15:0] threshold,
  input  wire        reset_n,
  input  wire        phase_transfer,
  input  wire        phase_write,
  input  wire [2:0]  phase_size,
  input  wire [7:0]  phase_address,
  input  wire        base_read_bit0,
  input  wire        base_read_bit1,
  output wire [15:0] threshold_eff,
  output wire        read_bit0,
  output wire        read_bit1
);

  localparam [15:0] HOLD_MARGIN = 16'd1021;

  reg         state_flag;
  wire [15:0] hold_threshold;
  wire        read_id;

  always @(posedge clk) begin
    state_flag <= read_flag;
  end

  assign hold_threshold = (threshold > HOLD_MARGIN) ? threshold - HOLD_MARGIN : 16'd0;
  assign threshold_eff = state_flag ? hold_threshold : threshold;

  assign read_id = phase_transfer & ~phase_write & (phase_size == 3'd2) & (phase_address == 8'h00) & reset_n;
  assign read_bit0 = base_read_bit0 & ~read_id;
  assign read_bit1 = base_read_bit1 | read_id;

endmodule
