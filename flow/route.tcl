source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]
source [file join [file dirname [info script]] far_loads.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

read_layout cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# scan enable tree
# the functional constraints hold scan_en and test_mode at 0, and repair passes over constant nets,
# which left scan_en driving every scan flop and clock gate from its port buffer; the nets are
# repaired with the case lifted, as the shift mode sees them
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
stamp "scan enable repaired"
detailed_placement
check_placement -verbose

# arrivals at the clock cells with the placement estimates that the tree was balanced with
set planned [arrivals {*/A */Y */CLK}]

# global route, which must not overflow
global_route -verbose -congestion_report_file [file normalize $build/route_congestion.rpt]
stamp "global route"
estimate_parasitics -global_routing
report_timing_summary $build/route_global_timing.rpt
report_clock_skew > $build/route_global_skew.rpt

# clock tree against the global routes
# cells that detoured clock nets make late move to an earlier point of the tree, and the leaf groups
# are balanced again by their pads; each pass routes the nets that it changed before the next reads
# them. after an estimate of the parasitics, the estimator marks every net that an edit touches as
# stale; a repair command refuses to start while any net is marked (EST-0104, inconsistent parasitics
# state, run R17), and on its end it clears the marks and stops marking until the next estimate. each
# pass therefore runs the electrical repair before it edits the tree
set arrival_parasitics global_routing
set block [ord::get_db_block]
set pads [pad_counts]
set pad_master [[ord::get_db] findMaster $pad_buffer]
set hoisted {}
set register_root [$block findNet $register_tree_net]
for {set pass 0} {$pass < $route_clock_passes} {incr pass} {
  if {$pass == 0} {
    set now [arrivals {*/A */Y */CLK}]
    global_route -start_incremental
    repair_design
    set changed [reattach_late clk $planned $now $reattach_ps $hoist_reach $hoist_limit]
  } else {
    set groups [leaf_groups]
    if {$pass == 1} {
      set target [quantile [lmap {name times} $groups { centre $times }] $pad_target]
    }
    set clock_pins [arrivals {*/CLK clkbuf_*/A *_pad0/A}]
    set taps [tree_taps $register_root $clock_pins $clock_pins]
    global_route -start_incremental
    repair_design
    set changed [leaf_pass $groups $target]
    puts [format "route clock pass %d: target %.1f ps, %d groups changed, %d pads" $pass $target $changed \
      [tcl::mathop::+ 0 {*}[dict values $pads]]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  leaf_figures [leaf_groups] $pad_target
  stamp "clock pass $pass"
  if {!$changed && $pass > 0} {
    break
  }
}
check_placement -verbose
report_clock_skew > $build/route_clock_skew.rpt
report_timing_summary $build/route_clock_timing.rpt

# repair against the global routes
# every move is legalized and its nets routed again before the next repair reads them; long wires
# get their far-load buffers here, since the router's estimates read slews low against extraction
global_route -start_incremental
repair_design
buffer_far_loads $route_far_slew_margin route
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $build/route_congestion_repair.rpt]
stamp "electrical repair"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
stamp "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
stamp "hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $build/route_congestion_timing.rpt]
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary $build/route_repaired_timing.rpt
check_slvt_share
stamp "incremental route"
write_db $build/route_global.odb
