// Five history spectra and one write bank in six single-port banks, and the 25
// values of every median window. The five read banks are read together in the
// order 510, 511, 0 to 509, once per frame, far enough ahead that the median of
// bin b is ready when bin b reaches the compare. A recorded frame writes
// min(LP[b-3], LP[b], LP[b+3]) + log2(3) into the write bank, which joins two frames later.
module history_banks
  import liger_rfi_pkg::*;
#(
  // cycles from a frame's spectrum_start to the compare of its bin 0
  parameter int JUDGE_DELAY = 520
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      spectrum_start,
  input  logic [LOG_WIDTH-1:0]      power,

  input  logic                      snap_valid,
  input  logic                      snap_flag_en,
  input  logic [LOG_WIDTH-1:0]      snap_threshold,
  input  logic [INTERVAL_WIDTH-1:0] snap_interval,
  input  logic                      snap_clear,
  input  logic                      configured,

  output logic [24:0][15:0]         values,
  output logic                      median_enable,
  output logic                      background_start,
  output logic                      judge_active,
  output logic [LOG_WIDTH-1:0]      judge_threshold,
  output logic [2:0]                judge_joined
);

  // The boundary comes one cycle before the first read, which is the read of bin 510
  // for the window of bin 0, seven cycles plus the median latency before its compare.
  localparam int BOUNDARY_PHASE = JUDGE_DELAY - MEDIAN_LATENCY - 8;
  localparam logic [FRAME_BITS-1:0] FIRST_ADDRESS = 9'd510;
  localparam logic [FRAME_BITS-1:0] JUDGE_ADDRESS = FRAME_BITS'(510 + 6 + MEDIAN_LATENCY);

  // frame schedule
  logic                  running;
  logic [FRAME_BITS-1:0] phase;
  logic                  boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
    end else if (clear) begin
      running <= 1'b0;
      phase <= '0;
    end else begin
      if (spectrum_start) begin
        running <= 1'b1;
        phase <= 9'd1;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  assign boundary = running && phase == FRAME_BITS'(BOUNDARY_PHASE);

  // frame-level state
  logic                 frame_record;
  logic [2:0]           frame_bank;
  logic                 frame_active;
  logic [LOG_WIDTH-1:0] frame_threshold;
  logic [2:0]           frame_joined;

  south_frame_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .boundary        (boundary),
    .snap_valid      (snap_valid),
    .snap_flag_en    (snap_flag_en),
    .snap_threshold  (snap_threshold),
    .snap_interval   (snap_interval),
    .snap_clear      (snap_clear),
    .configured      (configured),
    .frame_record    (frame_record),
    .frame_bank      (frame_bank),
    .frame_active    (frame_active),
    .frame_threshold (frame_threshold),
    .frame_joined    (frame_joined),
    .median_enable   (median_enable)
  );

  // read schedule
  logic                  reading;
  logic [FRAME_BITS-1:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_addr <= '0;
    end else if (clear) begin
      reading <= 1'b0;
      read_addr <= '0;
    end else if (boundary) begin
      reading <= 1'b1;
      read_addr <= FIRST_ADDRESS;
    end else begin
      read_addr <= read_addr + 1'b1;
    end
  end

  // judged frame, handed to the flagger with the median of bin 0
  logic                 judge_load;
  logic                 record_enable;
  logic [2:0]           record_bank;
  logic                 tail_enable;
  logic [2:0]           tail_bank;

  assign judge_load = reading && read_addr == JUDGE_ADDRESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_start <= 1'b0;
      judge_active <= 1'b0;
      judge_threshold <= '0;
      judge_joined <= 3'd0;
      record_enable <= 1'b0;
      record_bank <= 3'd0;
      tail_enable <= 1'b0;
      tail_bank <= 3'd0;
    end else if (clear) begin
      background_start <= 1'b0;
      judge_active <= 1'b0;
      judge_threshold <= '0;
      judge_joined <= 3'd0;
      record_enable <= 1'b0;
      record_bank <= 3'd0;
      tail_enable <= 1'b0;
      tail_bank <= 3'd0;
    end else begin
      background_start <= judge_load;
      if (judge_load) begin
        judge_active <= frame_active;
        judge_threshold <= frame_threshold;
        judge_joined <= frame_joined;
        record_enable <= frame_record;
        record_bank <= frame_bank;
        tail_enable <= record_enable;
        tail_bank <= record_bank;
      end
    end
  end

  // recording: R[b-3] = min(LP[b-6], LP[b-3], LP[b]) as LP[b] arrives
  logic [FRAME_BITS-1:0]     record_position;
  logic [6:1][LOG_WIDTH-1:0] delayed;
  logic [2:0][LOG_WIDTH-1:0] first_power;
  logic [2:0][LOG_WIDTH-1:0] first_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_position <= '0;
    end else if (clear) begin
      record_position <= '0;
    end else begin
      record_position <= judge_load ? '0 : record_position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    delayed <= {delayed[5:1], power};
  end

  // Bins 0 to 5 are kept for the last six values, which wrap around and are
  // written in the first six cycles of the next frame.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (record_position == FRAME_BITS'(k)) begin
        first_power[k] <= power;
      end
      if (record_position == FRAME_BITS'(k + 3)) begin
        first_pair[k] <= (delayed[3] < power) ? delayed[3] : power;
      end
    end
  end

  logic                 wrapped;
  logic                 paired;
  logic [LOG_WIDTH-1:0] held_power;
  logic [LOG_WIDTH-1:0] held_pair;
  logic [LOG_WIDTH-1:0] newest;
  logic [LOG_WIDTH-1:0] near_minimum;
  logic [LOG_WIDTH-1:0] inner_minimum;
  logic [LOG_WIDTH-1:0] record_value;
  logic [LOG_WIDTH:0]   record_sum;
  logic [LOG_WIDTH-1:0] record_offset;
  logic                 record_write;
  logic [2:0]           record_target;

  assign wrapped = record_position < 9'd3;
  assign paired = !wrapped && record_position < 9'd6;
  assign held_power = (record_position[1:0] == 2'd0) ? first_power[0]
                    : (record_position[1:0] == 2'd1) ? first_power[1] : first_power[2];
  assign held_pair = (record_position[2:0] == 3'd3) ? first_pair[0]
                   : (record_position[2:0] == 3'd4) ? first_pair[1] : first_pair[2];
  assign newest = wrapped ? held_power : power;
  assign near_minimum = (delayed[3] < newest) ? delayed[3] : newest;
  assign inner_minimum = paired ? held_pair : near_minimum;
  assign record_value = (delayed[6] < inner_minimum) ? delayed[6] : inner_minimum;

  // log2(3) lifts the lowest of three noise powers back to the median of one
  assign record_sum = {1'b0, record_value} + (LOG_WIDTH + 1)'(1623);
  assign record_offset = record_sum[LOG_WIDTH] ? {LOG_WIDTH{1'b1}} : record_sum[LOG_WIDTH-1:0];
  assign record_write = (wrapped || paired) ? tail_enable : record_enable;
  assign record_target = (wrapped || paired) ? tail_bank : record_bank;

  logic [5:0]            bank_write;
  logic [FRAME_BITS-1:0] write_addr;
  logic [LOG_WIDTH-1:0]  write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else if (clear) begin
      bank_write <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        bank_write[k] <= record_write && record_target == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= record_position - 9'd3;
    write_data <= record_offset;
  end

  // banks
  logic [5:0]                bank_read;
  logic [5:0][LOG_WIDTH-1:0] read_data;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bank_read[k] = reading && frame_bank != 3'(k);
    end
  end

  sram_1p_512x16 u_bank0 (
    .clk        (clk),
    .write_en   (bank_write[0]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[0]),
    .read_addr  (read_addr),
    .read_data  (read_data[0])
  );

  sram_1p_512x16 u_bank1 (
    .clk        (clk),
    .write_en   (bank_write[1]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[1]),
    .read_addr  (read_addr),
    .read_data  (read_data[1])
  );

  sram_1p_512x16 u_bank2 (
    .clk        (clk),
    .write_en   (bank_write[2]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[2]),
    .read_addr  (read_addr),
    .read_data  (read_data[2])
  );

  sram_1p_512x16 u_bank3 (
    .clk        (clk),
    .write_en   (bank_write[3]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[3]),
    .read_addr  (read_addr),
    .read_data  (read_data[3])
  );

  sram_1p_512x16 u_bank4 (
    .clk        (clk),
    .write_en   (bank_write[4]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[4]),
    .read_addr  (read_addr),
    .read_data  (read_data[4])
  );

  sram_1p_512x16 u_bank5 (
    .clk        (clk),
    .write_en   (bank_write[5]),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (bank_read[5]),
    .read_addr  (read_addr),
    .read_data  (read_data[5])
  );

  // read data registers at the macro pins
  logic [5:0][LOG_WIDTH-1:0] read_q;

  always_ff @(posedge clk) begin
    read_q <= read_data;
  end

  // read pipeline control, aligned with read_q
  logic                  reading_macro;
  logic                  reading_data;
  logic [FRAME_BITS-1:0] addr_macro;
  logic [FRAME_BITS-1:0] addr_data;
  logic [2:0]            bank_macro;
  logic [2:0]            bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_macro <= 1'b0;
      reading_data <= 1'b0;
    end else if (clear) begin
      reading_macro <= 1'b0;
      reading_data <= 1'b0;
    end else begin
      reading_macro <= reading;
      reading_data <= reading_macro;
    end
  end

  always_ff @(posedge clk) begin
    addr_macro <= read_addr;
    addr_data <= addr_macro;
    bank_macro <= frame_bank;
    bank_data <= bank_macro;
  end

  // windows: slot s holds bank s below the write bank and bank s+1 above it
  logic window_hold;
  logic window_load;

  assign window_hold = reading_data && (addr_data >= 9'd510 || addr_data <= 9'd1);
  assign window_load = reading_data && addr_data == 9'd2;

  for (genvar s = 0; s < 5; s++) begin : g_slot
    logic [15:0]      slot_value;
    logic [4:0][15:0] taps;

    assign slot_value = (bank_data > 3'(s)) ? read_q[s] : read_q[s+1];

    south_window u_window (
      .clk      (clk),
      .hold     (window_hold),
      .load     (window_load),
      .in_value (slot_value),
      .taps     (taps)
    );

    for (genvar d = 0; d < 5; d++) begin : g_tap
      assign values[5*s+d] = taps[d];
    end
  end

endmodule
