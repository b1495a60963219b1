# Timing model of the routed liger_rfi at one corner, for hand-off
source flow/settings.tcl
source flow/views_load.tcl
set corner $::env(VIEWS_CORNER)
open_corner $corner

# The model is written from the stand-alone functional constraints without
# their driving cells. The top drives the block's ports itself, and a
# driver on the clock port would count into every arc.
set sdc [view_file func.$corner.sdc]
set channel [open $sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
if {[string first set_driving_cell $constraints] >= 0} {
  error "a driving cell is left in $sdc"
}
set model_sdc [view_file func.$corner.model.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $model_sdc
file delete $model_sdc

set model [view_file $corner.lib]
write_timing_model -library_name ${design}_$corner $model.part
file rename -force $model.part $model
puts "views: $model"
