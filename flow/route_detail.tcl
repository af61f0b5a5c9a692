source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout route_repaired.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use
# the guides are the ones that the global route stages repaired against, stored in their database.
# a fresh global_route here gave every net new guides: on trial R10 it took the worst setup path
# from +30.3 ps on the stored guides to -83.2 ps, and detailed routing then read -92.7 ps
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have no global route guides in route_repaired.odb"
}
write_guides $build/route.guide

# antennas
# the kit's technology file states no antenna rules, so this check finds nothing to repair;
# it runs so that a later kit version with rules stops here
if {[check_antennas -report_file $build/route_antennas.rpt]} {
  error "antenna violations after global routing"
}

# fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# detailed route
# the layers come from set_routing_layers above
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 -save_guide_updates -verbose 1
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires after detailed routing"
}
if {[check_antennas -report_file $build/route_antennas_final.rpt]} {
  error "antenna violations after detailed routing"
}

write_db $build/routed.odb
