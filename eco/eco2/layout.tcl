# Revision 2: the alarm's STATUS and IRQ_ENABLE bits are new registers on
# the register file's gated clock, beside its other STATUS bits. The change
# cells decode the address phase from its registers, and take the place of
# the drivers of read data bits 1 (the ID's revision) and 3 and of the
# interrupt, each of which then feeds the change.
set register_names {status_alarm u_regs.status[3] enable_alarm u_regs.irq_enable[3]}

# The new registers go on spare flops of the register file's gated clock.
set register_clocks {u_regs.status[3] u_regs.u_register_gate.u_cell u_regs.irq_enable[3] u_regs.u_register_gate.u_cell}

join_later clk
join_input reset_n [register_net {u_regs.status[2]} RESET_B]
join_input phase_transfer [register_output u_regs.phase_transfer]
join_input phase_write [register_output u_regs.phase_write]
for {set bit 0} {$bit < 3} {incr bit} {
  join_input "phase_size\[$bit\]" [register_output "u_regs.phase_size\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  join_input "phase_address\[$bit\]" [register_output "u_regs.phase_address\[$bit\]"]
}
join_input write_bit [input_logic_net {hwdata[3]}]
join_input msg_valid [register_output u_status_sync.msg_valid]
join_input msg_frame_valid [register_output u_status_sync.msg_frame_valid]
for {set bit 0} {$bit < 10} {incr bit} {
  join_input "msg_flag_count\[$bit\]" [register_output "u_status_sync.msg_flag_count\[$bit\]"]
}
join_driver irq [output_logic_net irq] base_irq
join_driver read_id [output_logic_net {hrdata[1]}] base_read_id
join_driver read_alarm [output_logic_net {hrdata[3]}] base_read_alarm

proc after_insert {cells} {
  foreach inst $cells {
    if {[string match {u_regs.*} [$inst getName]]} {
      lappend ::extra_nets {*}[join_register $inst {u_regs.*} u_regs.u_register_gate.u_cell]
    }
  }
}

# Endpoints of the changed read data and interrupt, and the STATUS bits
set timing_points {
  u_regs.status*/D u_regs.irq_enable*/D hrdata[1] hrdata[3] irq
}
