source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout eco.odb {ss ff}
set ::clock_tree_built 1
read_constraints
global_connect
check_placement -verbose
check_supplies

# database, def and netlist ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# parasitics
# the kit has one extraction rule set, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
report_timing_summary $build/final_timing.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 > $build/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $build/final_hold_$corner.rpt
}
report_clock_skew > $build/final_skew.rpt
report_design_area
check_slvt_share

# picture without the grid and the fill
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build/final.png]
