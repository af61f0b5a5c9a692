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

# threshold voltage mix
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "%s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {[dict exists $counts SL] && [dict get $counts SL] > $slvt_share * $total} {
  error "slvt cells exceed [expr {100 * $slvt_share}]% of the cells"
}

# picture without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build/placed.png]

write_db $build/placed.odb
