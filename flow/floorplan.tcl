# Die and core of liger_rfi, sized from the synthesized netlist
source flow/settings.tcl
source flow/load.tcl

set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design
read_sdc $func_sdc

# Areas of the netlist, with every flop counted at its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_increase 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_increase [expr {$scan_increase + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}
set needed [expr {$cell_area + $scan_increase + $macro_area}]

# Core of the target utilization, 3:2, in whole rows and sites
set core_goal [expr {$needed / $target_utilization}]
set rows [expr {round(sqrt($core_goal / $aspect_ratio) / $row_height)}]
set sites [expr {round($aspect_ratio * $rows * $row_height / $site_width)}]

# A core too narrow for the macro rows is widened to the least that holds
# them, at the cost of the utilization, which the report then shows.
set least_width 0.0
dict for {row plan} $macro_rows {
  set least_width [expr {max($least_width, [least_row_width $row])}]
}
set widened 0
if {$sites * $site_width < $least_width} {
  set widened 1
  set narrow_width [expr {$sites * $site_width}]
  set sites [expr {int(ceil($least_width / $site_width))}]
  set rows [expr {int(ceil($sites * $site_width / $aspect_ratio / $row_height))}]
}
# The frozen outline replaces the core that the cells would be given.
if {[info exists frozen_core]} {
  set rows [dict get $frozen_core rows]
  set sites [dict get $frozen_core sites]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The side margin keeps the die 3:2 as well, on the site grid.
set margin_x [expr {$site_width * round(($aspect_ratio * ($core_height + 2 * $core_margin_y) - $core_width) / (2 * $site_width))}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin_y [expr {$margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Utilization report
set utilization [expr {$needed / ($core_width * $core_height)}]
file mkdir [stage_dir floorplan]
set report [open [stage_dir floorplan]/utilization.rpt w]
foreach line [list \
    [format "cells from synthesis      %12.1f um2" $cell_area] \
    [format "scan increase (%d flops) %12.1f um2" $flops $scan_increase] \
    [format "macros                    %12.1f um2" $macro_area] \
    [format "total                     %12.1f um2" $needed] \
    [format "core for %.0f%%             %12.1f um2" [expr {100 * $target_utilization}] $core_goal] \
    [format "core %d rows x %d sites  %8.2f x %.2f um" $rows $sites $core_width $core_height] \
    [format "die                       %8.2f x %.2f um (%.4f)" $die_width $die_height [expr {$die_width / $die_height}]] \
    [format "macro rows need          %8.2f um of core width" $least_width] \
    [format "utilization               %12.2f %%" [expr {100 * $utilization}]]] {
  puts $line
  puts $report $line
}
if {$widened} {
  set line [format "widened: %.0f%% gives a core %.2f um wide, short of the %.2f um that the macro rows need" \
    [expr {100 * $target_utilization}] $narrow_width $least_width]
  puts "Warning: $line"
  puts $report $line
}
close $report

save_stage floorplan
