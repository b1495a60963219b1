// The overlap-add windows each inverse FFT frame, which arrives in bit-reversed
// time order, so every even element is a first-half sample and the odd element
// after it is the second-half sample of the same output position. Second
// halves are stored, the next frame's first half is added to them in place, and
// the sums are read out in natural order, one every other cycle. The two store
// areas alternate between frames, and each area switches between position order
// and arrival order on every reuse, so that a second half fills exactly the
// words that the output has just freed.
module overlap_add
  import liger_rfi_pkg::*;
#(
  parameter int W = DATAPATH_WIDTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         in_start,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_valid,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q
);

  // The output run of frame m starts 456 cycles after in_start of frame m+1,
  // so the slot of position n comes 459 + 2n cycles after it. Position 15
  // (element 480) has the latest sum against its read: written at 484 and read
  // at 486, where a run two cycles earlier would read it at 484, before the
  // write. The next-but-one frame overwrites each word 61 cycles after its read.
  localparam logic [8:0] OUTPUT_TRIGGER = 9'd455;

  // frame tracking
  logic       frame_active;
  logic       in_frame;
  logic       head_enable;
  logic [1:0] frame_number;
  logic [8:0] element_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      in_frame <= 1'b0;
      head_enable <= 1'b0;
      frame_number <= 2'd0;
      element_count <= 9'd0;
    end else if (clear) begin
      frame_active <= 1'b0;
      in_frame <= 1'b0;
      head_enable <= 1'b0;
      frame_number <= 2'd0;
      element_count <= 9'd0;
    end else begin
      if (in_start || in_frame) begin
        element_count <= element_count + 9'd1;
      end
      if (in_start) begin
        in_frame <= 1'b1;
      end else if (element_count == 9'd511) begin
        in_frame <= 1'b0;
      end
      if (in_start) begin
        frame_active <= 1'b1;
        head_enable <= frame_active;
        frame_number <= frame_active ? frame_number + 2'd1 : 2'd0;
      end
    end
  end

  // entry registers and window lookup
  logic [8:0]   time_index;
  logic [W-1:0] window_value;
  logic         entry_valid;
  logic [8:0]   entry_element;
  logic [W-1:0] entry_re;
  logic [W-1:0] entry_im;
  logic [W-1:0] entry_window;

  // Frames follow back to back, so the count wraps to 0 with every in_start.
  always_ff @(posedge clk) begin
    if (rst_n && in_start) begin
      assert (element_count == 9'd0) else $error("overlap_add: in_start inside a frame");
    end
  end

  assign time_index = {element_count[0], element_count[1], element_count[2], element_count[3],
                       element_count[4], element_count[5], element_count[6], element_count[7],
                       element_count[8]};

  window_rom #(
    .W (W)
  ) u_window (
    .index (time_index),
    .value (window_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_frame || in_start;
    end
  end

  always_ff @(posedge clk) begin
    entry_element <= element_count;
    entry_re <= in_re;
    entry_im <= in_im;
    entry_window <= window_value;
  end

  // store addresses
  logic       entry_head;
  logic [7:0] pair;
  logic [7:0] pair_reversed;
  logic       tail_arrival;
  logic       head_arrival;
  logic [8:0] tail_addr;
  logic [8:0] head_addr;
  logic       head_read;

  assign entry_head = !entry_element[0];
  assign pair = entry_element[8:1];
  assign pair_reversed = {pair[0], pair[1], pair[2], pair[3], pair[4], pair[5], pair[6], pair[7]};

  // Frame k keeps its second half in area k mod 2, in arrival order when bit 1
  // of k is set and in position order otherwise. The first half of frame k
  // meets frame k-1 in the other area.
  assign tail_arrival = frame_number[1];
  assign head_arrival = frame_number[1] ~^ frame_number[0];
  assign tail_addr = {frame_number[0], tail_arrival ? pair : pair_reversed};
  assign head_addr = {!frame_number[0], head_arrival ? pair : pair_reversed};
  assign head_read = entry_valid && entry_head && head_enable;

  // synthesis window, g = (u * w + 2^(W-1)) >> W
  // The product is split at bit 8 of the window and summed in the next
  // stage, because a full W by W product takes most of the cycle.
  logic signed [W-8:0]  window_high;
  logic signed [8:0]    window_low;
  logic signed [2*W-8:0] product_high_re;
  logic signed [2*W-8:0] product_high_im;
  logic signed [W+8:0]  product_low_re_full;
  logic signed [W+8:0]  product_low_im_full;
  logic signed [W+7:0]  product_low_re;
  logic signed [W+7:0]  product_low_im;
  logic signed [2*W:0]  product_sum_re;
  logic signed [2*W:0]  product_sum_im;
  logic                 product_write;
  logic                 product_head;
  logic [8:0]           product_addr;

  assign window_high = signed'({1'b0, entry_window[W-1:8]});
  assign window_low = signed'({1'b0, entry_window[7:0]});
  assign product_low_re_full = signed'(entry_re) * window_low;
  assign product_low_im_full = signed'(entry_im) * window_low;

  always_ff @(posedge clk) begin
    product_high_re <= signed'(entry_re) * window_high;
    product_high_im <= signed'(entry_im) * window_high;
    product_low_re <= product_low_re_full[W+7:0];
    product_low_im <= product_low_im_full[W+7:0];
    product_head <= entry_head;
    product_addr <= entry_head ? head_addr : tail_addr;
  end

  assign product_sum_re = (product_high_re <<< 8) + (2*W+1)'(product_low_re) + (2*W+1)'(1 << (W-1));
  assign product_sum_im = (product_high_im <<< 8) + (2*W+1)'(product_low_im) + (2*W+1)'(1 << (W-1));

  logic [W-1:0] windowed_re;
  logic [W-1:0] windowed_im;
  logic         windowed_write;
  logic         windowed_head;
  logic [8:0]   windowed_addr;

  always_ff @(posedge clk) begin
    windowed_re <= product_sum_re[2*W-1:W];
    windowed_im <= product_sum_im[2*W-1:W];
    windowed_head <= product_head;
    windowed_addr <= product_addr;
  end

  // write requests: every second half, and first halves from frame 1 on
  logic write_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      windowed_write <= 1'b0;
      write_en <= 1'b0;
    end else if (clear) begin
      product_write <= 1'b0;
      windowed_write <= 1'b0;
      write_en <= 1'b0;
    end else begin
      product_write <= entry_valid && (!entry_head || head_enable);
      windowed_write <= product_write;
      write_en <= windowed_write;
    end
  end

  // sum with the stored second half
  logic [31:0]       read_word;
  logic signed [W:0] sum_re;
  logic signed [W:0] sum_im;
  logic [W-1:0]      saturated_re;
  logic [W-1:0]      saturated_im;
  logic [W-1:0]      store_re;
  logic [W-1:0]      store_im;
  logic [8:0]        write_addr;
  logic [31:0]       write_data;

  assign sum_re = signed'(windowed_re) + signed'(read_word[16 +: W]);
  assign sum_im = signed'(windowed_im) + signed'(read_word[0 +: W]);
  assign saturated_re = (sum_re[W] == sum_re[W-1]) ? sum_re[W-1:0] : {sum_re[W], {(W-1){!sum_re[W]}}};
  assign saturated_im = (sum_im[W] == sum_im[W-1]) ? sum_im[W-1:0] : {sum_im[W], {(W-1){!sum_im[W]}}};

  always_ff @(posedge clk) begin
    store_re <= windowed_head ? saturated_re : windowed_re;
    store_im <= windowed_head ? saturated_im : windowed_im;
    write_addr <= windowed_addr;
  end

  always_comb begin
    write_data = 32'd0;
    write_data[16 +: W] = store_re;
    write_data[0 +: W] = store_im;
  end

  // output read schedule
  logic       output_trigger;
  logic       output_running;
  logic [8:0] output_count;
  logic       output_area;
  logic       output_arrival;
  logic [7:0] output_position;
  logic [7:0] output_position_reversed;
  logic [8:0] output_addr;
  logic       output_read;

  assign output_trigger = head_enable && in_frame && (element_count == OUTPUT_TRIGGER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_running <= 1'b0;
      output_count <= 9'd0;
      output_area <= 1'b0;
      output_arrival <= 1'b0;
    end else if (clear) begin
      output_running <= 1'b0;
      output_count <= 9'd0;
      output_area <= 1'b0;
      output_arrival <= 1'b0;
    end else if (output_trigger) begin
      output_running <= 1'b1;
      output_count <= 9'd0;
      output_area <= !frame_number[0];
      output_arrival <= head_arrival;
    end else if (output_count == 9'd511) begin
      output_running <= 1'b0;
      output_count <= 9'd0;
    end else if (output_running) begin
      output_count <= output_count + 9'd1;
    end
  end

  assign output_position = output_count[8:1];
  assign output_position_reversed = {output_position[0], output_position[1], output_position[2],
                                     output_position[3], output_position[4], output_position[5],
                                     output_position[6], output_position[7]};
  assign output_addr = {output_area, output_arrival ? output_position_reversed : output_position};
  assign output_read = output_running && !output_count[0];

  // overlap-add store
  logic       read_en;
  logic [8:0] read_addr;
  logic [31:0] read_data;

  assign read_en = head_read || output_read;
  assign read_addr = output_read ? output_addr : head_addr;

  // Stored-half reads fall on odd and output reads on even cycles after in_start.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_read && output_read)) else $error("overlap_add: two reads in one cycle");
    end
  end

  sram_2p_512x32 u_ola_ram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // output registers
  logic        output_wait;
  logic        output_load;
  logic        output_enable;
  logic        output_clk;
  logic [15:0] output_i;
  logic [15:0] output_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_wait <= 1'b0;
      output_load <= 1'b0;
      out_valid <= 1'b0;
    end else if (clear) begin
      output_wait <= 1'b0;
      output_load <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      output_wait <= output_read;
      output_load <= output_wait;
      out_valid <= output_load;
    end
  end

  assign output_i = 16'(read_word[16 +: W]) << (16 - W);
  assign output_q = 16'(read_word[0 +: W]) << (16 - W);

  // The gate also opens on clear, which zeroes the outputs as a reset does.
  assign output_enable = output_load || clear;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else if (clear) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_i <= output_i;
      out_q <= output_q;
    end
  end

endmodule
