# Revision 1: the previous frame's flag is registered from the flag-state
# memory's bit 15, beside the flag compare that reads it rather than beside
# the memory, and the compare reads the threshold through the change cells.
# These take over the loads of the threshold registers that lead to the
# registers behind the flag, while each register's own hold path and its
# scan chain stay on it.
set register_names {state_flag u_flagger.state_word[15]}

# The new register goes on a spare flop of an ungated clk leaf.
set register_clocks {u_flagger.state_word[15] clk}

# Metal2 and Metal3 are full at the flag compare, where the held wires left
# the change's nets detours of hundreds of um (run r19), so this change
# takes Metal4 too and needs the Via3 and Metal4 masks as well.
set revision_layers Metal2-Metal4
set flag_registers {
  u_flagger.cleaned_re* u_flagger.cleaned_im* u_flagger.state_write_data* u_flagger.flag_q*
}

join_later clk
# bit 15 of the flag-state memory's read data, through the base's spare
# buffer beside the memory
join_input read_flag [tap_output u_flagger.u_state_ram.u_macro {B_DOUT[15]}]
for {set bit 0} {$bit < 16} {incr bit} {
  set threshold [register_output "u_history.judge_threshold\[$bit\]"]
  join_input "threshold\[$bit\]" $threshold
  join_loads "threshold_eff\[$bit\]" $threshold $flag_registers
}

# revision field of the ID register
join_input reset_n [register_net {u_regs.status[2]} RESET_B]
join_input phase_transfer [register_output u_regs.phase_transfer]
join_input phase_write [register_output u_regs.phase_write]
for {set bit 0} {$bit < 3} {incr bit} {
  join_input "phase_size\[$bit\]" [register_output "u_regs.phase_size\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  join_input "phase_address\[$bit\]" [register_output "u_regs.phase_address\[$bit\]"]
}
join_driver read_bit0 [output_logic_net {hrdata[0]}] base_read_bit0
join_driver read_bit1 [output_logic_net {hrdata[1]}] base_read_bit1

proc after_insert {cells} {
  foreach inst $cells {
    if {[string match {u_flagger.state_word*} [$inst getName]]} {
      lappend ::extra_nets {*}[join_register $inst {u_flagger.*} clk]
    }
  }
}

# Endpoints behind the flag compare and the ID register's read data
set timing_points {
  u_flagger.cleaned_re*/D u_flagger.cleaned_im*/D u_flagger.state_write_data*/D u_flagger.flag_q*/D
  u_flagger.state_write_data*/SCD hrdata[0] hrdata[1]
}
