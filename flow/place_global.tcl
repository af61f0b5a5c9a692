source [file join [file dirname [info script]] load.tcl]

read_layout pdn.odb
read_constraints
check_constraints

# routing layers and estimates
set_layers
set_dont_use $dont_use

# ports and synthesis buffers
remove_buffers
buffer_ports
global_connect

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
global_connect
estimate_parasitics -placement
report_timing_summary $build/place_global_timing.rpt
check_supplies -floorplanning

write_db $build/place_global.odb
