// Revision 2 change on the routed base: STATUS and IRQ_ENABLE bit 3 of the
// flag-count alarm, with their write and read decode, and the interrupt.
// The base's read data bits 1 and 3 and its interrupt come in as inputs.
module liger_rfi_eco2_change (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       phase_transfer,
  input  wire       phase_write,
  input  wire [2:0] phase_size,
  input  wire [7:0] phase_address,
  input  wire       write_bit,
  input  wire       msg_valid,
  input  wire       msg_frame_valid,
  input  wire [9:0] msg_flag_count,
  input  wire       base_irq,
  input  wire       base_read_id,
  input  wire       base_read_alarm,
  output wire       irq,
  output wire       read_id,
  output wire       read_alarm
);

  reg  status_alarm;
  reg  enable_alarm;
  wire access_done;
  wire write_done;
  wire read_done;
  wire flag_alarm;

  assign access_done = phase_transfer & (phase_size == 3'd2) & (phase_address[1:0] == 2'b00)
                       & (phase_address <= 8'h24) & reset_n;
  assign write_done = access_done & phase_write;
  assign read_done = access_done & ~phase_write;
  assign flag_alarm = msg_valid & msg_frame_valid & (msg_flag_count > 10'd64);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_alarm <= 1'b0;
      enable_alarm <= 1'b0;
    end else begin
      status_alarm <= (status_alarm & ~(write_done & (phase_address == 8'h10) & write_bit)) | flag_alarm;
      if (write_done & (phase_address == 8'h14)) begin
        enable_alarm <= write_bit;
      end
    end
  end

  assign irq = base_irq | (status_alarm & enable_alarm);
  assign read_id = base_read_id | (read_done & (phase_address == 8'h00));
  assign read_alarm = base_read_alarm | (read_done & (((phase_address == 8'h10) & status_alarm)
                                                      | ((phase_address == 8'h14) & enable_alarm)));

endmodule
