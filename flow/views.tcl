source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

# one corner a session: with several loaded, every timing view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_layout final.odb $corner
set ::clock_tree_built 1
set views $build/views
file mkdir $views

# constraints without the port drivers, which the timing model would count into every arc
set sdc_copies {}
foreach sdc $::env(FLOW_SDC) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set copy $views/[file rootname [file tail $sdc]]_view.sdc
  set channel [open $copy w]
  puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
  lappend sdc_copies $copy
}
set ::env(FLOW_SDC) $sdc_copies
read_constraints
read_spef $build/final.spef

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
if {$corner eq "ss"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
