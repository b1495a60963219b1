// Frame-level state of the judged frames, updated once per frame at the boundary
// pulse. The newest configuration snapshot is taken at the boundary of frame j and
// applied at the boundary of j+1; the history clear, the recording counter, the
// joins of recorded spectra, the bank rotation and the median gate follow from it.
module south_frame_control
  import liger_rfi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      boundary,

  input  logic                      snap_valid,
  input  logic                      snap_flag_en,
  input  logic [LOG_WIDTH-1:0]      snap_threshold,
  input  logic [INTERVAL_WIDTH-1:0] snap_interval,
  input  logic                      snap_clear,
  input  logic                      configured,

  output logic                      frame_record,
  output logic [2:0]                frame_bank,
  output logic                      frame_active,
  output logic [LOG_WIDTH-1:0]      frame_threshold,
  output logic [2:0]                frame_joined,
  output logic                      median_enable
);

  // register reset values, used until the first snapshot arrives
  localparam logic [LOG_WIDTH-1:0]      DEFAULT_THRESHOLD = 16'h0D4A;
  localparam logic [INTERVAL_WIDTH-1:0] DEFAULT_INTERVAL = 6'd8;

  // snapshot taken at the boundary
  logic                      clear_pending;
  logic                      take_flag_en;
  logic [LOG_WIDTH-1:0]      take_threshold;
  logic [INTERVAL_WIDTH-1:0] take_interval;
  logic                      take_clear;

  assign take_flag_en = configured && snap_flag_en;
  assign take_threshold = configured ? snap_threshold : DEFAULT_THRESHOLD;
  assign take_interval = configured ? snap_interval : DEFAULT_INTERVAL;
  assign take_clear = clear_pending || (snap_valid && snap_clear);

  // A clear bit must act once, so it is kept from its snapshot until a boundary takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (boundary) begin
      clear_pending <= 1'b0;
    end else if (snap_valid && snap_clear) begin
      clear_pending <= 1'b1;
    end
  end

  // taken and applied configuration
  logic taken_flag_en;
  logic taken_clear;
  logic applied_flag_en;
  logic first_boundary;
  logic next_flag_en;
  logic history_clear;

  // The first boundary after a restart keeps the applied configuration.
  assign next_flag_en = first_boundary ? applied_flag_en : taken_flag_en;
  assign history_clear = taken_clear && !first_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_flag_en <= 1'b0;
      taken_clear <= 1'b0;
      applied_flag_en <= 1'b0;
      median_enable <= 1'b0;
    end else if (boundary) begin
      taken_flag_en <= take_flag_en;
      taken_clear <= take_clear;
      applied_flag_en <= next_flag_en;
      median_enable <= take_flag_en || next_flag_en || applied_flag_en;
    end
  end

  logic [LOG_WIDTH-1:0] taken_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_threshold <= DEFAULT_THRESHOLD;
      frame_threshold <= DEFAULT_THRESHOLD;
    end else if (boundary) begin
      taken_threshold <= take_threshold;
      if (!first_boundary) begin
        frame_threshold <= taken_threshold;
      end
    end
  end

  // recording counter, joins and rotation
  logic [INTERVAL_WIDTH-1:0] counter;
  logic [INTERVAL_WIDTH-1:0] reload;
  logic                      recorded_last;
  logic                      recorded_before;
  logic                      record;
  logic                      join_now;
  logic [2:0]                joined_next;

  // The reload spaces the frames after this one, so it takes the interval that applies from the next.
  assign reload = (take_interval < INTERVAL_WIDTH'(2)) ? INTERVAL_WIDTH'(1) : take_interval - 1'b1;
  assign record = history_clear || counter == '0;
  assign join_now = recorded_before && !history_clear;

  always_comb begin
    joined_next = frame_joined;
    if (history_clear) begin
      joined_next = 3'd0;
    end else if (join_now && frame_joined != 3'd5) begin
      joined_next = frame_joined + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_boundary <= 1'b1;
      counter <= '0;
      recorded_last <= 1'b0;
      recorded_before <= 1'b0;
      frame_record <= 1'b0;
      frame_bank <= 3'd0;
      frame_joined <= 3'd0;
      frame_active <= 1'b0;
    end else if (clear) begin
      first_boundary <= 1'b1;
      counter <= '0;
      recorded_last <= 1'b0;
      recorded_before <= 1'b0;
      frame_record <= 1'b0;
      frame_bank <= 3'd0;
      frame_joined <= 3'd0;
      frame_active <= 1'b0;
    end else if (boundary) begin
      first_boundary <= 1'b0;
      counter <= record ? reload : counter - 1'b1;
      recorded_last <= record;
      recorded_before <= recorded_last && !history_clear;
      frame_record <= record;
      if (join_now) begin
        frame_bank <= (frame_bank == 3'd5) ? 3'd0 : frame_bank + 3'd1;
      end
      frame_joined <= joined_next;
      frame_active <= next_flag_en && joined_next == 3'd5;
    end
  end

endmodule
