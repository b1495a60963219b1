// Compare, zeroing and flag state of every bin. Bin b is flagged when flagging is
// active in its frame and LP[b] > B[b] + THRESHOLD, and a flagged bin leaves as zero.
// Its flag-state word (the flag and a saturating count of flagged frames) is read two
// cycles ahead and written back one cycle after the compare. The flags of each frame
// are counted and sent with the frame's statistics, together with a captured probe.
module flagger
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  power_start,
  input  logic [LOG_WIDTH-1:0]  power,
  input  logic [W-1:0]          bin_re,
  input  logic [W-1:0]          bin_im,
  input  logic                  background_start,
  input  logic [LOG_WIDTH-1:0]  background,
  input  logic                  judge_active,
  input  logic [LOG_WIDTH-1:0]  judge_threshold,
  input  logic [2:0]            judge_joined,

  input  logic                  snap_valid,
  input  logic                  snap_probe_valid,
  input  logic [FRAME_BITS-1:0] snap_probe_bin,
  input  logic [PROBE_TAG_BITS-1:0] snap_probe_tag,

  output logic                  cleaned_start,
  output logic [W-1:0]          cleaned_re,
  output logic [W-1:0]          cleaned_im,

  output logic                  stat_send,
  output logic                  stat_frame_valid,
  output logic [15:0]           stat_frame_number,
  output logic [9:0]            stat_flag_count,
  output logic [2:0]            stat_joined,
  output logic                  stat_active,
  output logic                  stat_probe_valid,
  output logic [FRAME_BITS-1:0] stat_probe_bin,
  output logic [PROBE_TAG_BITS-1:0] stat_probe_tag,
  output logic [15:0]           stat_probe_word,
  output logic                  probe_drop
);

  // The history schedule must deliver the median of bin 0 with the log power of bin 0.
  always_ff @(posedge clk) begin
    assert (power_start === background_start) else $error("flagger: median and log power out of step");
  end

  // bin position
  logic                  judging;
  logic [FRAME_BITS-1:0] bin_count;
  logic [FRAME_BITS-1:0] bin;
  logic                  bin_valid;

  assign bin = power_start ? '0 : bin_count;
  assign bin_valid = power_start || judging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judging <= 1'b0;
      bin_count <= '0;
    end else if (clear) begin
      judging <= 1'b0;
      bin_count <= '0;
    end else begin
      if (power_start) begin
        judging <= 1'b1;
      end
      bin_count <= bin + 1'b1;
    end
  end

  // flag state read, two bins ahead of the compare
  logic                  state_read;
  logic [FRAME_BITS-1:0] state_read_addr;
  logic [15:0]           state_read_data;
  logic [15:0]           state_word;
  logic                  state_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read <= 1'b0;
      state_read_addr <= '0;
      state_ready <= 1'b0;
    end else if (clear) begin
      state_read <= 1'b0;
      state_read_addr <= '0;
      state_ready <= 1'b0;
    end else begin
      state_read <= bin_valid;
      state_read_addr <= bin + 9'd3;
      if (bin_valid && bin == '1) begin
        state_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    state_word <= state_read_data;
  end

  // compare
  logic [LOG_WIDTH:0]   limit;
  logic                 flag;
  logic [COUNT_WIDTH-1:0] count_old;
  logic [COUNT_WIDTH-1:0] count_new;

  assign limit = background + judge_threshold;
  assign flag = judge_active && ({1'b0, power} > limit);

  // The memory holds no valid word until its first full frame has been written.
  assign count_old = state_ready ? state_word[COUNT_WIDTH-1:0] : '0;
  assign count_new = (flag && count_old != '1) ? count_old + 1'b1 : count_old;

  // zeroing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleaned_start <= 1'b0;
    end else if (clear) begin
      cleaned_start <= 1'b0;
    end else begin
      cleaned_start <= power_start;
    end
  end

  always_ff @(posedge clk) begin
    cleaned_re <= flag ? '0 : bin_re;
    cleaned_im <= flag ? '0 : bin_im;
  end

  // flag state write-back
  logic                  state_write;
  logic [FRAME_BITS-1:0] state_write_addr;
  logic [15:0]           state_write_data;
  logic                  flag_q;
  logic                  first_q;
  logic                  last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write <= 1'b0;
      flag_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else if (clear) begin
      state_write <= 1'b0;
      flag_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      state_write <= bin_valid;
      flag_q <= flag;
      first_q <= power_start;
      last_q <= bin_valid && bin == '1;
    end
  end

  always_ff @(posedge clk) begin
    state_write_addr <= bin;
    state_write_data <= {flag, count_new};
  end

  sram_2p_512x16 u_state_ram (
    .clk        (clk),
    .write_en   (state_write),
    .write_addr (state_write_addr),
    .write_data (state_write_data),
    .read_en    (state_read),
    .read_addr  (state_read_addr),
    .read_data  (state_read_data)
  );

  // flag count and frame figures
  logic [9:0]  frame_count;
  logic [9:0]  frame_count_next;
  logic [15:0] frame_number;
  logic [2:0]  frame_joined;
  logic        frame_active;

  assign frame_count_next = (first_q ? 10'd0 : frame_count) + 10'(flag_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_number <= '0;
      frame_joined <= 3'd0;
      frame_active <= 1'b0;
    end else if (clear) begin
      frame_count <= '0;
      frame_number <= '0;
      frame_joined <= 3'd0;
      frame_active <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      if (last_q) begin
        frame_number <= frame_number + 1'b1;
      end
      if (power_start) begin
        frame_joined <= judge_joined;
        frame_active <= judge_active;
      end
    end
  end

  // probe: armed by a snapshot with a new request, captured from the written-back word
  logic                      probe_active;
  logic                      probe_armed;
  logic [FRAME_BITS-1:0]     probe_bin;
  logic [PROBE_TAG_BITS-1:0] probe_tag;
  logic                      probe_same;
  logic                      capture;
  logic                      result_pending;
  logic [FRAME_BITS-1:0]     result_bin;
  logic [15:0]               result_word;

  // A snapshot that still carries the active request leaves it alone. Any other snapshot drops
  // every result not yet sent, here and in the message buffer, so that each result sent carries
  // the tag of the request it was captured for.
  assign probe_same = snap_probe_valid && probe_active && snap_probe_tag == probe_tag
                   && snap_probe_bin == probe_bin;
  assign probe_drop = snap_valid && !probe_same;
  assign capture = probe_armed && state_write && state_write_addr == probe_bin;

  // A restart keeps the armed probe and a captured result, because the registers send no new
  // request for it and a snapshot with the same request does not arm it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_active <= 1'b0;
      probe_armed <= 1'b0;
      probe_bin <= '0;
      probe_tag <= '0;
      result_pending <= 1'b0;
      result_bin <= '0;
      result_word <= '0;
    end else begin
      if (probe_drop) begin
        probe_active <= snap_probe_valid;
        probe_armed <= snap_probe_valid;
        probe_bin <= snap_probe_bin;
        probe_tag <= snap_probe_tag;
      end else if (capture) begin
        probe_armed <= 1'b0;
      end
      if (capture) begin
        result_bin <= state_write_addr;
        result_word <= state_write_data;
      end
      if (probe_drop || (last_q && !clear)) begin
        result_pending <= 1'b0;
      end else if (capture) begin
        result_pending <= 1'b1;
      end
    end
  end

  // statistics message, one cycle after the last write-back of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_send <= 1'b0;
      stat_frame_number <= '0;
      stat_flag_count <= '0;
      stat_joined <= 3'd0;
      stat_active <= 1'b0;
      stat_probe_valid <= 1'b0;
      stat_probe_bin <= '0;
      stat_probe_tag <= '0;
      stat_probe_word <= '0;
    end else if (clear) begin
      stat_send <= 1'b0;
      stat_frame_number <= '0;
      stat_flag_count <= '0;
      stat_joined <= 3'd0;
      stat_active <= 1'b0;
      stat_probe_valid <= 1'b0;
      stat_probe_bin <= '0;
      stat_probe_tag <= '0;
      stat_probe_word <= '0;
    end else begin
      stat_send <= last_q;
      if (last_q) begin
        stat_frame_number <= frame_number;
        stat_flag_count <= frame_count_next;
        stat_joined <= frame_joined;
        stat_active <= frame_active;
        stat_probe_valid <= (result_pending || capture) && !probe_drop;
        stat_probe_bin <= capture ? state_write_addr : result_bin;
        stat_probe_tag <= probe_tag;
        stat_probe_word <= capture ? state_write_data : result_word;
      end
    end
  end

  assign stat_frame_valid = stat_send;

endmodule
