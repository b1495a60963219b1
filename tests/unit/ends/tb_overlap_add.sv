// Unit testbench of overlap_add: plays a cycle file and writes a cycle trace
`timescale 1ns / 1ps

module tb_overlap_add;
  import liger_rfi_pkg::*;

  parameter int W = DATAPATH_WIDTH;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         in_start = 1'b0;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic         out_valid;
  logic [15:0]  out_i;
  logic [15:0]  out_q;

  always #4 clk = !clk;

  overlap_add #(
    .W (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .scan_en   (1'b0),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  initial begin
    string stimulus_path;
    string trace_path;
    int stimulus_file;
    int trace_file;
    int items;
    logic [3:0] reset_value;
    logic [3:0] clear_value;
    logic [3:0] start_value;
    logic [15:0] value_re;
    logic [15:0] value_im;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "no +trace");
    stimulus_file = $fopen(stimulus_path, "r");
    trace_file = $fopen(trace_path, "w");

    // stale contents that must never reach the output; +blank_memory leaves them unknown
    if (!$test$plusargs("blank_memory")) begin
      for (int address = 0; address < 512; address++) begin
        dut.u_ola_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
      end
    end

    while (!$feof(stimulus_file)) begin
      items = $fscanf(stimulus_file, "%h %h %h %h %h\n", reset_value, clear_value, start_value,
                      value_re, value_im);
      if (items != 5) break;
      @(posedge clk);
      #1;
      rst_n = reset_value[0];
      clear = clear_value[0];
      in_start = start_value[0];
      in_re = value_re[W-1:0];
      in_im = value_im[W-1:0];
      #6;
      $fwrite(trace_file, "%0d %h %h %0d %h %0d %h %0d %0d\n",
              out_valid, out_i, out_q,
              dut.u_ola_ram.write_en, dut.u_ola_ram.write_addr,
              dut.u_ola_ram.read_en, dut.u_ola_ram.read_addr,
              dut.output_read, dut.head_read);
    end
    $fclose(trace_file);
    $finish;
  end

endmodule
