source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

# second setup repair on the global routes
# the global route stage legalizes its repairs and the hold buffers at its end and routes their nets
# again, which took R17b's setup from the repair's own -15.4 ps to -125.1 ps; this stage repairs
# setup once more on those routes, which it reads from the database's stored guides, and routes the
# nets that it changes before the repair reads them again
read_layout route_global.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
stamp "read"

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
stamp "setup repair"
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $build/route_repair_congestion.rpt]
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary $build/route_repair_timing.rpt
check_slvt_share

# every net that the repair made has its guides, which detailed routing follows
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
      [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have no global route guides after the repair"
}
stamp "incremental route"
write_db $build/route_repaired.odb
