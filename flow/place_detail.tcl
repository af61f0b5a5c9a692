source [file join [file dirname [info script]] load.tcl]

read_layout stitched.odb
read_constraints
check_constraints
set_layers
set_dont_use $dont_use
estimate_parasitics -placement

# electrical and timing repair
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_last_gasp
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_timing_summary $build/placed_timing.rpt
report_cell_usage -verbose -file $build/placed_cells.rpt
report_design_area

check_slvt_share

# picture without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build/placed.png]

write_db $build/placed.odb
