package liger_rfi_pkg;

  // internal datapath width, accepted from 12 to 16
  parameter int DATAPATH_WIDTH = 16;

  parameter int FRAME_BITS = 9;
  parameter int LOG_WIDTH = 16;
  parameter int LOG_FRACTION_BITS = 10;
  parameter int INTERVAL_WIDTH = 6;
  parameter int COUNT_WIDTH = 15;

  // tag of a probe request, counted on each snapshot that carries a new request
  parameter int PROBE_TAG_BITS = 2;

  // clock cycles from the 25 values to their median
  parameter int MEDIAN_LATENCY = 5;

endpackage
