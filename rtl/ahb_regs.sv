// AHB-Lite slave, register file and interrupt of the hclk domain.
// Each address phase is captured in flops without reset on the free hclk and answered in the
// following data phase, with no wait state or with the two-cycle ERROR response for a wrong size,
// an unaligned or an unmapped address. A transfer captured while rst_n is still low waits with
// hreadyout low until the reset ends and is then performed. The register flops run on a clock gate
// that opens only for a register write or a statistics message from the clk domain.
module ahb_regs
  import liger_rfi_pkg::*;
(
  input  logic                      hclk,
  input  logic                      bus_rst_n,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      hsel,
  input  logic [7:0]                haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic                      irq,

  output logic                      flag_en,
  output logic [LOG_WIDTH-1:0]      threshold,
  output logic [INTERVAL_WIDTH-1:0] interval,
  output logic                      clear,
  output logic                      probe_valid,
  output logic [FRAME_BITS-1:0]     probe_bin,
  output logic [PROBE_TAG_BITS-1:0] probe_send_tag,
  output logic                      config_changed,
  input  logic                      config_taken,

  input  logic                      msg_valid,
  input  logic                      msg_frame_valid,
  input  logic [15:0]               msg_frame_number,
  input  logic [9:0]                msg_flag_count,
  input  logic [2:0]                msg_joined,
  input  logic                      msg_active,
  input  logic                      msg_configured,
  input  logic                      msg_probe_valid,
  input  logic [FRAME_BITS-1:0]     msg_probe_bin,
  input  logic [PROBE_TAG_BITS-1:0] msg_probe_tag,
  input  logic [15:0]               msg_probe_word,
  input  logic                      msg_cadence_error,
  input  logic                      msg_schedule_restart
);

  // register map
  localparam logic [7:0] ID_ADDRESS              = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS            = 8'h04;
  localparam logic [7:0] THRESHOLD_ADDRESS       = 8'h08;
  localparam logic [7:0] RECORD_INTERVAL_ADDRESS = 8'h0C;
  localparam logic [7:0] STATUS_ADDRESS          = 8'h10;
  localparam logic [7:0] IRQ_ENABLE_ADDRESS      = 8'h14;
  localparam logic [7:0] FRAME_STATS_ADDRESS     = 8'h18;
  localparam logic [7:0] PROBE_ADDRESS           = 8'h1C;
  localparam logic [7:0] PROBE_RESULT_ADDRESS    = 8'h20;
  localparam logic [7:0] HISTORY_ADDRESS         = 8'h24;

  localparam logic [31:0]               ID_VALUE        = 32'h4C52_4601;
  localparam logic [LOG_WIDTH-1:0]      THRESHOLD_RESET = 16'h0D4A;
  localparam logic [INTERVAL_WIDTH-1:0] INTERVAL_RESET  = 6'd8;
  localparam logic [2:0]                HSIZE_WORD      = 3'd2;

  // address phase
  logic       phase_transfer;
  logic       phase_write;
  logic [2:0] phase_size;
  logic [7:0] phase_address;
  logic       phase_in_reset;

  // These flops have no reset and load on every edge with hready high, also while rst_n is low, to
  // keep a transfer taken in the last cycles of the reset. They rely on the bus holding hready high
  // while it is reset, which flushes their power-up state.
  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_transfer <= hsel & htrans[1];
      phase_write    <= hwrite;
      phase_size     <= hsize;
      phase_address  <= haddr;
      phase_in_reset <= ~rst_n;
    end
  end

  // Set by the first hclk edge after hresetn rises. Until then the address-phase flops may
  // still hold their power-up state, so hreadyout stays high from the moment hresetn is
  // asserted. Unlike the reset synchronizer, this flop must never go metastable, so the release
  // of hresetn is timed at it against hclk like an AHB-Lite input.
  logic bus_awake;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_awake <= 1'b0;
    end else begin
      bus_awake <= 1'b1;
    end
  end

  // data phase decode
  logic address_mapped;
  logic access_legal;
  logic access_bad;
  logic access_done;
  logic write_done;
  logic read_done;

  assign address_mapped = phase_address <= HISTORY_ADDRESS;
  assign access_legal   = (phase_size == HSIZE_WORD) && (phase_address[1:0] == 2'b00) && address_mapped;
  assign access_bad     = phase_transfer & ~access_legal;
  assign access_done    = phase_transfer & access_legal & rst_n;
  assign write_done     = access_done & phase_write;
  assign read_done      = access_done & ~phase_write;

  logic write_ctrl;
  logic write_threshold;
  logic write_interval;
  logic write_status;
  logic write_irq_enable;
  logic write_probe;

  assign write_ctrl       = write_done && (phase_address == CTRL_ADDRESS);
  assign write_threshold  = write_done && (phase_address == THRESHOLD_ADDRESS);
  assign write_interval   = write_done && (phase_address == RECORD_INTERVAL_ADDRESS);
  assign write_status     = write_done && (phase_address == STATUS_ADDRESS);
  assign write_irq_enable = write_done && (phase_address == IRQ_ENABLE_ADDRESS);
  assign write_probe      = write_done && (phase_address == PROBE_ADDRESS);

  assign config_changed = write_ctrl | write_threshold | write_interval | write_probe;

  // response
  logic error_second;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= access_bad & ~error_second;
    end
  end

  always_comb begin
    // Only a transfer taken during the reset is held; one whose data phase the
    // reset cuts is dropped, so that hreadyout stays high while hresetn is low.
    if (!rst_n) begin
      hreadyout = ~(phase_transfer & phase_in_reset & bus_awake);
      hresp     = 1'b0;
    end else if (error_second) begin
      hreadyout = 1'b1;
      hresp     = 1'b1;
    end else if (access_bad) begin
      hreadyout = 1'b0;
      hresp     = 1'b1;
    end else begin
      hreadyout = 1'b1;
      hresp     = 1'b0;
    end
  end

  // history clear request
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else if (write_ctrl && hwdata[1]) begin
      clear <= 1'b1;
    end else if (config_taken) begin
      clear <= 1'b0;
    end
  end

  // register file clock
  logic register_clock;

  // The gate also opens while rst_n is low, so that a simulation whose rst_n starts low without
  // an edge still resets the gated flops.
  clock_gate u_register_gate (
    .clk         (hclk),
    .enable      (write_done | msg_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // configuration
  logic [2:0] irq_enable;

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      flag_en    <= 1'b0;
      threshold  <= THRESHOLD_RESET;
      interval   <= INTERVAL_RESET;
      irq_enable <= 3'b000;
    end else begin
      if (write_ctrl) begin
        flag_en <= hwdata[0];
      end
      if (write_threshold) begin
        threshold <= hwdata[LOG_WIDTH-1:0];
      end
      if (write_interval) begin
        interval <= hwdata[INTERVAL_WIDTH-1:0];
      end
      if (write_irq_enable) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  // probe
  logic                  probe_accept;
  logic                  result_valid;
  logic [FRAME_BITS-1:0] result_bin;
  logic [15:0]           result_word;

  logic [PROBE_TAG_BITS-1:0] probe_tag;
  logic                      probe_new;
  logic                      probe_sent;

  // Every PROBE write starts a new request, which takes the next tag when the snapshot that
  // carries it is loaded. A result is accepted only with the tag of the latest request sent
  // since hresetn, so a word captured for an earlier request of the same bin, or before the
  // reset, is dropped once the new request is on its way.
  assign probe_send_tag = (probe_valid & probe_new) ? probe_tag + 1'b1 : probe_tag;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      probe_tag  <= '0;
      probe_new  <= 1'b0;
      probe_sent <= 1'b0;
    end else begin
      if (config_taken) begin
        probe_tag <= probe_send_tag;
      end
      if (write_probe) begin
        probe_new <= 1'b1;
      end else if (config_taken) begin
        probe_new <= 1'b0;
      end
      if (config_taken && probe_valid) begin
        probe_sent <= 1'b1;
      end
    end
  end

  assign probe_accept = msg_valid & msg_probe_valid & probe_valid & probe_sent & ~write_probe
                      & (msg_probe_tag == probe_tag) & (msg_probe_bin == probe_bin);

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_bin   <= '0;
    end else if (write_probe) begin
      probe_valid <= 1'b1;
      probe_bin   <= hwdata[FRAME_BITS-1:0];
    end else if (probe_accept) begin
      probe_valid <= 1'b0;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bin   <= '0;
      result_word  <= '0;
    end else if (probe_accept) begin
      result_valid <= 1'b1;
      result_bin   <= msg_probe_bin;
      result_word  <= msg_probe_word;
    end
  end

  // sticky status
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = {probe_accept, msg_valid & msg_schedule_restart, msg_valid & msg_cadence_error};
  assign status_clear = write_status ? hwdata[2:0] : 3'b000;

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      status <= 3'b000;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  assign irq = |(status & irq_enable);

  // statistics from the clk domain
  logic [15:0] frame_number;
  logic [9:0]  flag_count;
  logic [2:0]  joined;
  logic        active;
  logic        configured;

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      flag_count   <= '0;
      joined       <= '0;
      active       <= 1'b0;
    end else if (msg_valid && msg_frame_valid) begin
      frame_number <= msg_frame_number;
      flag_count   <= msg_flag_count;
      joined       <= msg_joined;
      active       <= msg_active;
    end
  end

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (msg_valid) begin
      configured <= msg_configured;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (phase_address)
      ID_ADDRESS:              read_value = ID_VALUE;
      CTRL_ADDRESS:            read_value[0] = flag_en;
      THRESHOLD_ADDRESS:       read_value[LOG_WIDTH-1:0] = threshold;
      RECORD_INTERVAL_ADDRESS: read_value[INTERVAL_WIDTH-1:0] = interval;
      STATUS_ADDRESS:          read_value[2:0] = status;
      IRQ_ENABLE_ADDRESS:      read_value[2:0] = irq_enable;
      FRAME_STATS_ADDRESS:     read_value = {frame_number, 6'd0, flag_count};
      PROBE_ADDRESS:           read_value = {15'd0, probe_valid, 7'd0, probe_bin};
      PROBE_RESULT_ADDRESS:    read_value = {result_valid, 6'd0, result_bin, result_word};
      HISTORY_ADDRESS:         read_value = {23'd0, configured, 3'd0, active, 1'b0, joined};
      default:                 read_value = '0;
    endcase
  end

  assign hrdata = read_done ? read_value : 32'd0;

endmodule
