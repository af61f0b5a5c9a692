source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout clock_tree.odb {ss ff}

# port budgets count from the built tree's mean arrival, so the constraints are read after it
set ::clock_tree_built 1
read_constraints
check_constraints
set_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_timing_summary $build/cts_before_repair.rpt
stamp "read"

# setup at ss and hold at ff, in one session
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
stamp "setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
stamp "hold repair"
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_timing_summary $build/cts_timing.rpt
report_clock_skew > $build/cts_skew.rpt
report_cell_usage -verbose -file $build/cts_cells.rpt
report_design_area
check_slvt_share

stamp "placement"
write_db $build/cts.odb
