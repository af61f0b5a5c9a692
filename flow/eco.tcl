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

# far loads of long wires
# repair_design judges a net by its driver, so the far loads of a long wire stayed over the slew
# limit on the extracted parasitics (run R4: 398 ps at forest store 0's write buffer, 70 um from
# its driver); each net with a load over the limit less far_slew_margin gets a buffer halfway
# between its driver and those loads, or beside its driver where the driver pin itself is over.
# the session's slews of a changed net are stale after the first insertion, so there is one pass
set far_limit [sta::time_sta_ui [expr {(1.0 - $far_slew_margin) * $max_slew_limit}]]
set_max_transition $far_limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_log [utl::teeStringEnd]
set far_nets {}
foreach line [split $slew_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    error "unparsed line in the slew report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      error "no pin or port $name"
    }
    continue
  }
  # sram pins have no limit of their own, and clock nets belong to the tree
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [get_property $pin clocks] ne ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  if {[sta::pin_direction $pin] eq "output"} {
    dict set far_nets [get_full_name $net] all 1
  } else {
    dict lappend far_nets [get_full_name $net] loads $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set far_count 0
dict for {name entry} $far_nets {
  set net [get_nets $name]
  set driver ""
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  if {[dict exists $entry all]} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  } else {
    set loads [dict get $entry loads]
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set x [expr {($x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($y + $sum_y / [llength $loads]) / 2}]
  }
  insert_buffer -buffer_cell $far_buffer -net $net -load_pins $loads \
    -buffer_name far_buffer_$far_count -net_name far_net_$far_count \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr far_count
}
puts "$far_count nets buffered toward their far loads"
set_max_transition [sta::time_sta_ui $max_slew_limit] [current_design]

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
