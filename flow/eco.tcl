source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout routed.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics of the routed wires at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $build/routed.spef
}
report_timing_summary $build/eco_before_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_before_electrical.rpt

# cells as the router left them
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew, capacitance, setup and hold against the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# only new and resized cells move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every wire is routed again on the updated guides
# a route of the touched nets alone stopped in its third pass with DRT-1231 (no access point) on
# the scan input of a flop that the repair had not touched (trial on run R3's database), and each
# pass of that route took as long as a pass over the whole block
global_route -end_incremental -congestion_report_file [file normalize $build/eco_congestion.rpt]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after the eco"
}
if {[check_antennas -report_file $build/eco_antennas.rpt]} {
  error "antenna violations after the eco"
}
check_slvt_share

write_db $build/eco.odb
