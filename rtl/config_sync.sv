// Configuration snapshot from hclk to clk over a four-phase handshake.
// The hclk side raises a request when a register change, the release of its own reset or the clk
// side coming out of reset has been seen and both request and synchronized acknowledge are low,
// and it loads the payload flops in that cycle only. The clk side copies the payload into the
// snapshot registers when it sees the request, pulses snap_valid and acknowledges until the
// request falls. A reset of either side cuts the handshake cleanly, because the payload has no
// reset and never changes while the clk side may be sampling it.
module config_sync
  import liger_rfi_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hclk_rst_n,
  input  logic                      flag_en,
  input  logic [LOG_WIDTH-1:0]      threshold,
  input  logic [INTERVAL_WIDTH-1:0] interval,
  input  logic                      clear,
  input  logic                      probe_valid,
  input  logic [FRAME_BITS-1:0]     probe_bin,
  input  logic [PROBE_TAG_BITS-1:0] probe_tag,
  input  logic                      config_changed,
  output logic                      config_taken,

  input  logic                      clk,
  input  logic                      clk_rst_n,
  output logic                      snap_valid,
  output logic                      snap_flag_en,
  output logic [LOG_WIDTH-1:0]      snap_threshold,
  output logic [INTERVAL_WIDTH-1:0] snap_interval,
  output logic                      snap_clear,
  output logic                      snap_probe_valid,
  output logic [FRAME_BITS-1:0]     snap_probe_bin,
  output logic [PROBE_TAG_BITS-1:0] snap_probe_tag,
  output logic                      configured
);

  logic request;
  logic acknowledge;
  logic alive;

  // hclk side
  logic alive_hclk;
  logic alive_seen;
  logic acknowledge_hclk;
  logic send_pending;

  sync_bit u_alive_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (alive),
    .q     (alive_hclk)
  );

  sync_bit u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  // The reset blocks the load, because the clk side may still be capturing the payload of a
  // request that the reset has just cut.
  assign config_taken = send_pending & ~request & ~acknowledge_hclk & hclk_rst_n;

  // The pending flag resets to 1 to send the reset values as soon as the reset ends.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      alive_seen   <= 1'b0;
      send_pending <= 1'b1;
      request      <= 1'b0;
    end else begin
      alive_seen   <= alive_hclk;
      send_pending <= config_changed | (alive_hclk & ~alive_seen) | (send_pending & ~config_taken);
      if (config_taken) begin
        request <= 1'b1;
      end else if (acknowledge_hclk) begin
        request <= 1'b0;
      end
    end
  end

  // payload, held while the request is high
  logic                      payload_flag_en;
  logic [LOG_WIDTH-1:0]      payload_threshold;
  logic [INTERVAL_WIDTH-1:0] payload_interval;
  logic                      payload_clear;
  logic                      payload_probe_valid;
  logic [FRAME_BITS-1:0]     payload_probe_bin;
  logic [PROBE_TAG_BITS-1:0] payload_probe_tag;

  always_ff @(posedge hclk) begin
    if (config_taken) begin
      payload_flag_en     <= flag_en;
      payload_threshold   <= threshold;
      payload_interval    <= interval;
      payload_clear       <= clear;
      payload_probe_valid <= probe_valid;
      payload_probe_bin   <= probe_bin;
      payload_probe_tag   <= probe_tag;
    end
  end

  // clk side
  logic request_clk;
  logic capture;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_clk)
  );

  assign capture = request_clk & ~acknowledge;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      alive       <= 1'b0;
      acknowledge <= 1'b0;
      snap_valid  <= 1'b0;
      configured  <= 1'b0;
    end else begin
      alive       <= 1'b1;
      acknowledge <= request_clk;
      snap_valid  <= capture;
      if (capture) begin
        configured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      snap_flag_en     <= 1'b0;
      snap_threshold   <= '0;
      snap_interval    <= '0;
      snap_clear       <= 1'b0;
      snap_probe_valid <= 1'b0;
      snap_probe_bin   <= '0;
      snap_probe_tag   <= '0;
    end else if (capture) begin
      snap_flag_en     <= payload_flag_en;
      snap_threshold   <= payload_threshold;
      snap_interval    <= payload_interval;
      snap_clear       <= payload_clear;
      snap_probe_valid <= payload_probe_valid;
      snap_probe_bin   <= payload_probe_bin;
      snap_probe_tag   <= payload_probe_tag;
    end
  end

endmodule
