// AHB-Lite master and bus model for the control unit tests
module ahb_master
  import ahb_test_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  command_t    queue[$];
  result_t     results[logic [31:0]];
  logic [31:0] next_tag = 0;
  int          errors = 0;

  command_t    address_command;
  logic        address_valid = 1'b0;
  command_t    data_command;
  logic        data_valid = 1'b0;
  logic [7:0]  data_waits;
  logic [15:0] data_pattern;

  // bus model: the data phase owner drives hready, which is high while the bus is reset
  logic [1:0] data_target = 2'd0;
  logic [3:0] other_waits_left = 4'd0;

  always_comb begin
    case (data_target)
      2'd1:    hready = hreadyout;
      2'd2:    hready = (other_waits_left == 4'd0);
      default: hready = 1'b1;
    endcase
  end

  task automatic drive_address();
    if (address_valid) begin
      hsel   = address_command.select;
      haddr  = address_command.address;
      htrans = address_command.trans;
      hwrite = address_command.write;
      hsize  = address_command.size;
    end else begin
      hsel   = 1'b0;
      haddr  = 8'h00;
      htrans = IDLE;
      hwrite = 1'b0;
      hsize  = 3'd2;
    end
  endtask

  task automatic record(input command_t command, input logic [31:0] rdata, input logic error,
                        input logic [7:0] waits, input logic [15:0] pattern, input logic aborted);
    result_t result;
    result.rdata   = rdata;
    result.error   = error;
    result.waits   = waits;
    result.pattern = pattern;
    result.aborted = aborted;
    results[command.tag] = result;
  endtask

  task automatic abort_all();
    if (data_valid) begin
      record(data_command, 32'd0, 1'b0, data_waits, data_pattern, 1'b1);
    end
    if (address_valid) begin
      record(address_command, 32'd0, 1'b0, 8'd0, 16'd0, 1'b1);
    end
    while (queue.size() > 0) begin
      record(queue.pop_front(), 32'd0, 1'b0, 8'd0, 16'd0, 1'b1);
    end
    data_valid    = 1'b0;
    address_valid = 1'b0;
    drive_address();
  endtask

  initial begin
    drive_address();
    hwdata = 32'd0;
  end

  always @(negedge hresetn) begin
    abort_all();
    data_target      <= 2'd0;
    other_waits_left <= 4'd0;
  end

  // The slave sees the values from before each edge; the master changes its outputs 1 ns later.
  always @(posedge hclk) begin
    if (!hresetn) begin
      abort_all();
    end else if (hready) begin
      if (data_valid) begin
        record(data_command, hrdata, hresp, data_waits, {data_pattern[13:0], hreadyout, hresp}, 1'b0);
      end
      data_valid    = address_valid;
      data_command  = address_command;
      data_waits    = 8'd0;
      data_pattern  = 16'd0;
      address_valid = 1'b0;
      if (data_valid && data_command.select) begin
        data_target <= 2'd1;
      end else if (data_valid && data_command.trans[1]) begin
        data_target      <= 2'd2;
        other_waits_left <= data_command.other_waits;
      end else begin
        data_target <= 2'd0;
      end
      if (queue.size() > 0) begin
        address_command = queue.pop_front();
        address_valid   = 1'b1;
      end
      #1;
      drive_address();
      hwdata = data_command.wdata;
    end else begin
      if (data_valid) begin
        data_waits   = data_waits + 8'd1;
        data_pattern = {data_pattern[13:0], hreadyout, hresp};
      end
      if (data_target == 2'd2) begin
        other_waits_left <= other_waits_left - 4'd1;
      end
    end
  end

  // A command is presented at once when the address slot is free, so a test can place an address
  // phase in any cycle, for example right after hresetn rises.
  task automatic issue(input logic select, input logic write, input logic [7:0] address,
                       input logic [2:0] size, input logic [1:0] trans, input logic [31:0] wdata,
                       input logic [3:0] other_waits, output logic [31:0] tag);
    command_t command;
    command.select      = select;
    command.write       = write;
    command.address     = address;
    command.size        = size;
    command.trans       = trans;
    command.wdata       = wdata;
    command.other_waits = other_waits;
    command.tag         = next_tag;
    tag                 = next_tag;
    next_tag            = next_tag + 1;
    if (address_valid) begin
      queue.push_back(command);
    end else begin
      address_command = command;
      address_valid   = 1'b1;
      drive_address();
    end
  endtask

  task automatic wait_result(input logic [31:0] tag, output result_t result);
    while (!results.exists(tag)) begin
      @(negedge hclk);
    end
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output result_t result);
    logic [31:0] tag;
    issue(1'b1, write, address, size, NONSEQ, wdata, 4'd0, tag);
    wait_result(tag, result);
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] wdata);
    result_t result;
    transfer(1'b1, address, 3'd2, wdata, result);
    if (result.error || result.aborted) begin
      errors++;
      $display("ERROR %0t: write of %08h to %02h failed (error %0d, aborted %0d)", $time, wdata, address, result.error, result.aborted);
    end
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] rdata);
    result_t result;
    transfer(1'b0, address, 3'd2, 32'd0, result);
    if (result.error || result.aborted) begin
      errors++;
      $display("ERROR %0t: read of %02h failed (error %0d, aborted %0d)", $time, address, result.error, result.aborted);
    end
    rdata = result.rdata;
  endtask

  task automatic idle_until_done();
    while (address_valid || data_valid || queue.size() > 0) begin
      @(negedge hclk);
    end
  endtask

endmodule
