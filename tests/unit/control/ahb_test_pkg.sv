// Transfer and result records of the AHB-Lite test master
package ahb_test_pkg;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // select 0 sends the transfer to another slave, which inserts other_waits wait states
  typedef struct packed {
    logic        select;
    logic        write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [3:0]  other_waits;
    logic [31:0] tag;
  } command_t;

  // pattern holds {hreadyout, hresp} of every data phase cycle, the last one in bits 1:0
  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic [7:0]  waits;
    logic [15:0] pattern;
    logic        aborted;
  } result_t;

endpackage
