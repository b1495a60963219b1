// Statistics messages from clk to hclk over a four-phase handshake.
// The clk side keeps the newest frame statistics and probe result in a pending buffer and
// accumulates the event pulses in sticky bits. When something is pending, or configured differs
// from the value last sent, and both request and synchronized acknowledge are low, it loads the
// payload flops from the buffer, clears the pending state and raises the request. The hclk side
// copies the payload into the msg registers when it sees the request, pulses msg_valid and
// acknowledges until the request falls. A probe result still in the buffer is dropped when the
// flagger takes a snapshot that no longer carries its request.
module status_sync
  import liger_rfi_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_rst_n,
  input  logic                  send,
  input  logic                  frame_valid,
  input  logic [15:0]           frame_number,
  input  logic [9:0]            flag_count,
  input  logic [2:0]            joined,
  input  logic                  active,
  input  logic                  configured,
  input  logic                  probe_valid,
  input  logic [FRAME_BITS-1:0] probe_bin,
  input  logic [PROBE_TAG_BITS-1:0] probe_tag,
  input  logic [15:0]           probe_word,
  input  logic                  probe_drop,
  input  logic                  cadence_error,
  input  logic                  schedule_restart,

  input  logic                  hclk,
  input  logic                  hclk_rst_n,
  output logic                  msg_valid,
  output logic                  msg_frame_valid,
  output logic [15:0]           msg_frame_number,
  output logic [9:0]            msg_flag_count,
  output logic [2:0]            msg_joined,
  output logic                  msg_active,
  output logic                  msg_configured,
  output logic                  msg_probe_valid,
  output logic [FRAME_BITS-1:0] msg_probe_bin,
  output logic [PROBE_TAG_BITS-1:0] msg_probe_tag,
  output logic [15:0]           msg_probe_word,
  output logic                  msg_cadence_error,
  output logic                  msg_schedule_restart
);

  logic request;
  logic acknowledge;

  // pending buffer
  logic                  frame_pending;
  logic [15:0]           buffer_frame_number;
  logic [9:0]            buffer_flag_count;
  logic [2:0]            buffer_joined;
  logic                  buffer_active;
  logic                  probe_pending;
  logic [FRAME_BITS-1:0] buffer_probe_bin;
  logic [PROBE_TAG_BITS-1:0] buffer_probe_tag;
  logic [15:0]           buffer_probe_word;
  logic                  cadence_pending;
  logic                  restart_pending;
  logic                  configured_sent;

  logic                  store_frame;
  logic                  store_probe;

  assign store_frame = send & frame_valid;
  assign store_probe = send & probe_valid;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      buffer_frame_number <= '0;
      buffer_flag_count   <= '0;
      buffer_joined       <= '0;
      buffer_active       <= 1'b0;
      buffer_probe_bin    <= '0;
      buffer_probe_tag    <= '0;
      buffer_probe_word   <= '0;
    end else begin
      if (store_frame) begin
        buffer_frame_number <= frame_number;
        buffer_flag_count   <= flag_count;
        buffer_joined       <= joined;
        buffer_active       <= active;
      end
      if (store_probe) begin
        buffer_probe_bin  <= probe_bin;
        buffer_probe_tag  <= probe_tag;
        buffer_probe_word <= probe_word;
      end
    end
  end

  // start of a message
  logic acknowledge_clk;
  logic message_pending;
  logic load;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_clk)
  );

  assign message_pending = frame_pending | probe_pending | cadence_pending | restart_pending
                         | (configured ^ configured_sent);

  // The reset blocks the load, because the hclk side may still be capturing the payload of a
  // request that the reset has just cut.
  assign load = message_pending & ~request & ~acknowledge_clk & clk_rst_n;

  // configured_sent resets to 1 so that a clk reset alone is reported as unconfigured at once.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      frame_pending   <= 1'b0;
      probe_pending   <= 1'b0;
      cadence_pending <= 1'b0;
      restart_pending <= 1'b0;
      configured_sent <= 1'b1;
      request         <= 1'b0;
    end else begin
      frame_pending   <= store_frame | (frame_pending & ~load);
      probe_pending   <= (store_probe | (probe_pending & ~load)) & ~probe_drop;
      cadence_pending <= cadence_error | (cadence_pending & ~load);
      restart_pending <= schedule_restart | (restart_pending & ~load);
      if (load) begin
        configured_sent <= configured;
        request         <= 1'b1;
      end else if (acknowledge_clk) begin
        request <= 1'b0;
      end
    end
  end

  // payload, held while the request is high
  logic                  payload_frame_valid;
  logic [15:0]           payload_frame_number;
  logic [9:0]            payload_flag_count;
  logic [2:0]            payload_joined;
  logic                  payload_active;
  logic                  payload_configured;
  logic                  payload_probe_valid;
  logic [FRAME_BITS-1:0] payload_probe_bin;
  logic [PROBE_TAG_BITS-1:0] payload_probe_tag;
  logic [15:0]           payload_probe_word;
  logic                  payload_cadence_error;
  logic                  payload_schedule_restart;

  always_ff @(posedge clk) begin
    if (load) begin
      payload_frame_valid      <= frame_pending;
      payload_frame_number     <= buffer_frame_number;
      payload_flag_count       <= buffer_flag_count;
      payload_joined           <= buffer_joined;
      payload_active           <= buffer_active;
      payload_configured       <= configured;
      payload_probe_valid      <= probe_pending;
      payload_probe_bin        <= buffer_probe_bin;
      payload_probe_tag        <= buffer_probe_tag;
      payload_probe_word       <= buffer_probe_word;
      payload_cadence_error    <= cadence_pending;
      payload_schedule_restart <= restart_pending;
    end
  end

  // hclk side
  logic request_hclk;
  logic capture;

  sync_bit u_request_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (request),
    .q     (request_hclk)
  );

  assign capture = request_hclk & ~acknowledge;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      acknowledge <= 1'b0;
      msg_valid   <= 1'b0;
    end else begin
      acknowledge <= request_hclk;
      msg_valid   <= capture;
    end
  end

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      msg_frame_valid      <= 1'b0;
      msg_frame_number     <= '0;
      msg_flag_count       <= '0;
      msg_joined           <= '0;
      msg_active           <= 1'b0;
      msg_configured       <= 1'b0;
      msg_probe_valid      <= 1'b0;
      msg_probe_bin        <= '0;
      msg_probe_tag        <= '0;
      msg_probe_word       <= '0;
      msg_cadence_error    <= 1'b0;
      msg_schedule_restart <= 1'b0;
    end else if (capture) begin
      msg_frame_valid      <= payload_frame_valid;
      msg_frame_number     <= payload_frame_number;
      msg_flag_count       <= payload_flag_count;
      msg_joined           <= payload_joined;
      msg_active           <= payload_active;
      msg_configured       <= payload_configured;
      msg_probe_valid      <= payload_probe_valid;
      msg_probe_bin        <= payload_probe_bin;
      msg_probe_tag        <= payload_probe_tag;
      msg_probe_word       <= payload_probe_word;
      msg_cadence_error    <= payload_cadence_error;
      msg_schedule_restart <= payload_schedule_restart;
    end
  end

endmodule
