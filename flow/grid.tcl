# Power grid of liger_rfi
source flow/settings.tcl
source flow/load.tcl
open_stage scan 0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright macros
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MX} -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset [expr {$macro_metal5_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# Turned rams
define_pdn_grid -name turned_macros -macro -cells $macro_masters -orient {R90 R270} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage grid
