source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]
source [file join [file dirname [info script]] far_loads.tcl]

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
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# slew, capacitance, setup and hold against the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design

# far loads of long wires
buffer_far_loads $far_slew_margin eco

repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
stamp "repair"

# only new and resized cells move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

# route
# only the wires of touched nets are taken off: nets whose pins changed, and every net of a cell that
# is new, moved or resized. the rest stand, so the router works only where the eco did. on run R5's
# database a route of the touched nets held as much memory as a full route while it read the guides,
# and on run R3's it stopped on a pin without an access point of a net that was not touched; where
# the route of the touched nets fails or leaves markers, every wire is routed again
global_route -end_incremental -congestion_report_file [file normalize $build/eco_congestion.rpt]
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "$changed_cells cells and [dict size $touched] nets changed by the eco"

# fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
proc route_eco {build} {
  detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {[dict size $touched]} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set markers 0
  set failed [catch {route_eco $build} message]
  if {!$failed && [file exists $build/eco_drc.rpt]} {
    set report [open $build/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    set message "$markers markers left"
  }
  if {$failed || $markers} {
    puts "the touched nets did not route alone ($message); every wire is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_eco $build
  }
}
stamp "route"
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
