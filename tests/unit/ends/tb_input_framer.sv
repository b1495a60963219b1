// Unit testbench of input_framer: plays a cycle file and writes a cycle trace
`timescale 1ns / 1ps

module tb_input_framer;
  import liger_rfi_pkg::*;

  parameter int W = DATAPATH_WIDTH;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [15:0]  in_i = 16'd0;
  logic [15:0]  in_q = 16'd0;
  logic         clear;
  logic         cadence_error;
  logic         schedule_restart;
  logic         frame_start;
  logic [W-1:0] frame_i;
  logic [W-1:0] frame_q;

  always #4 clk = !clk;

  input_framer #(
    .W (W)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .clear            (clear),
    .cadence_error    (cadence_error),
    .schedule_restart (schedule_restart),
    .frame_start      (frame_start),
    .frame_i          (frame_i),
    .frame_q          (frame_q)
  );

  initial begin
    string stimulus_path;
    string trace_path;
    int stimulus_file;
    int trace_file;
    int items;
    logic [3:0] reset_value;
    logic [3:0] valid_value;
    logic [15:0] value_i;
    logic [15:0] value_q;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "no +trace");
    stimulus_file = $fopen(stimulus_path, "r");
    trace_file = $fopen(trace_path, "w");

    // stale contents that the masking must hide; +blank_memory leaves them unknown
    if (!$test$plusargs("blank_memory")) begin
      for (int address = 0; address < 512; address++) begin
        dut.u_frame_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
      end
    end

    while (!$feof(stimulus_file)) begin
      items = $fscanf(stimulus_file, "%h %h %h %h\n", reset_value, valid_value, value_i, value_q);
      if (items != 4) break;
      @(posedge clk);
      #1;
      rst_n = reset_value[0];
      in_valid = valid_value[0];
      in_i = value_i;
      in_q = value_q;
      #6;
      $fwrite(trace_file, "%0d %0d %0d %0d %h %h %0d %h %h %0d %h\n",
              clear, cadence_error, schedule_restart, frame_start, frame_i, frame_q,
              dut.u_frame_ram.write_en, dut.u_frame_ram.write_addr, dut.u_frame_ram.write_data,
              dut.u_frame_ram.read_en, dut.u_frame_ram.read_addr);
    end
    $fclose(trace_file);
    $finish;
  end

endmodule
