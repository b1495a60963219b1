// The framer takes one sample every other cycle, checks the cadence against a
// free-running slot schedule and writes each slot into a 512-word circular
// buffer at address t mod 512. Every 512 cycles it reads the last 512 slots at
// full rate and multiplies them by the sine window. Four misplaced valids in a
// row abandon the schedule and restart the whole datapath on the next valid.
module input_framer
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,
  output logic         clear,
  output logic         cadence_error,
  output logic         schedule_restart,
  output logic         frame_start,
  output logic [W-1:0] frame_i,
  output logic [W-1:0] frame_q
);

  // Phase 1022 is the cycle in which slot 0 sits in the capture registers.
  // It stays there while the schedule waits, so that the first valid is
  // written like any other slot and the read starts at phase 0.
  localparam logic [9:0] WAIT_PHASE = 10'd1022;

  // schedule state
  logic       running;
  logic [9:0] phase;
  logic [1:0] misplaced_count;

  // input capture
  logic        valid_q;
  logic        capture_enable;
  logic        capture_clk;
  logic [15:0] capture_i;
  logic [15:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // Before slot 0 every cycle may be the slot, so the gate stays open.
  assign capture_enable = !running || phase[0];

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_i <= in_i;
    capture_q <= in_q;
  end

  // cadence check
  logic slot_cycle;
  logic start;
  logic missing;
  logic misplaced;
  logic restart;

  assign slot_cycle = !phase[0];
  assign start = !running && valid_q;
  assign missing = running && slot_cycle && !valid_q;
  assign misplaced = running && !slot_cycle && valid_q;
  assign restart = misplaced && (misplaced_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= WAIT_PHASE;
      misplaced_count <= 2'd0;
    end else if (restart) begin
      running <= 1'b0;
      phase <= WAIT_PHASE;
      misplaced_count <= 2'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end
      if (running || start) begin
        phase <= phase + 10'd1;
      end
      if (slot_cycle && valid_q) begin
        misplaced_count <= 2'd0;
      end else if (misplaced) begin
        misplaced_count <= misplaced_count + 2'd1;
      end
    end
  end

  // status events and datapath restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_error <= 1'b0;
      schedule_restart <= 1'b0;
      clear <= 1'b0;
    end else begin
      cadence_error <= missing || misplaced;
      schedule_restart <= restart;
      clear <= restart;
    end
  end

  // frame buffer
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        reading;
  logic        masking;
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  assign write_en = (running && slot_cycle) || start;
  assign write_addr = phase[9:1] + 9'd1;
  assign write_data = valid_q ? {capture_i, capture_q} : 32'd0;

  // Frame m reads slot 256(m-1) + n at phase 512m + n, so the upper address
  // bit is the position's upper bit flipped on even frames.
  assign read_addr = {phase[8] ^ !phase[9], phase[7:0]};

  sram_2p_512x32 u_frame_ram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (reading),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // Positions 0 to 255 of frame 0 hold slots before slot 0, which were never
  // written since the start. They are zeroed after the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      masking <= 1'b0;
    end else if (restart) begin
      reading <= 1'b0;
      masking <= 1'b0;
    end else begin
      if (running && phase == 10'd1023) begin
        reading <= 1'b1;
      end
      if (start) begin
        masking <= 1'b1;
      end else if (phase == 10'd255) begin
        masking <= 1'b0;
      end
    end
  end

  // read pipeline control
  // The samples are also zeroed between frames, so that frame_i and frame_q
  // carry no unknown value from the macro before the first frame.
  logic       start_read;
  logic       start_window;
  logic       start_product;
  logic       mask_read;
  logic       mask_window;
  logic [8:0] position_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_read <= 1'b0;
      start_window <= 1'b0;
      start_product <= 1'b0;
      frame_start <= 1'b0;
      mask_read <= 1'b1;
      mask_window <= 1'b1;
    end else if (restart) begin
      start_read <= 1'b0;
      start_window <= 1'b0;
      start_product <= 1'b0;
      frame_start <= 1'b0;
      mask_read <= 1'b1;
      mask_window <= 1'b1;
    end else begin
      start_read <= reading && (phase[8:0] == 9'd0);
      start_window <= start_read;
      start_product <= start_window;
      frame_start <= start_product;
      mask_read <= masking || !reading;
      mask_window <= mask_read;
    end
  end

  always_ff @(posedge clk) begin
    position_read <= phase[8:0];
  end

  // window lookup, aligned with the read data
  logic [W-1:0] window_value;
  logic [W-1:0] window;

  window_rom #(
    .W (W)
  ) u_window (
    .index (position_read),
    .value (window_value)
  );

  always_ff @(posedge clk) begin
    window <= window_value;
  end

  // read data capture, straight from the macro
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    sample <= read_data;
  end

  // windowing, a[n] = (x * w + 2^15) >> 16
  // The product is split at bit 8 of the window and summed in the next
  // stage, because a full 16 by 16 product takes most of the cycle.
  logic signed [15:0]   sample_i;
  logic signed [15:0]   sample_q;
  logic signed [W-8:0]  window_high;
  logic signed [8:0]    window_low;
  logic signed [W+8:0]  product_high_i;
  logic signed [W+8:0]  product_high_q;
  logic signed [24:0]   product_low_i_full;
  logic signed [24:0]   product_low_q_full;
  logic signed [23:0]   product_low_i;
  logic signed [23:0]   product_low_q;
  logic signed [W+16:0] sum_i;
  logic signed [W+16:0] sum_q;

  assign sample_i = mask_window ? 16'sd0 : signed'(sample[31:16]);
  assign sample_q = mask_window ? 16'sd0 : signed'(sample[15:0]);
  assign window_high = signed'({1'b0, window[W-1:8]});
  assign window_low = signed'({1'b0, window[7:0]});
  assign product_low_i_full = sample_i * window_low;
  assign product_low_q_full = sample_q * window_low;

  always_ff @(posedge clk) begin
    product_high_i <= sample_i * window_high;
    product_high_q <= sample_q * window_high;
    product_low_i <= product_low_i_full[23:0];
    product_low_q <= product_low_q_full[23:0];
  end

  assign sum_i = (product_high_i <<< 8) + (W+17)'(product_low_i) + (W+17)'(1 << 15);
  assign sum_q = (product_high_q <<< 8) + (W+17)'(product_low_q) + (W+17)'(1 << 15);

  always_ff @(posedge clk) begin
    frame_i <= sum_i[W+15:16];
    frame_q <= sum_q[W+15:16];
  end

endmodule
