source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

# extraction runs in a session of its own: it drops the router's patches from the
# database in memory, and a route after it then meets them as violations
read_layout routed.odb {ss ff}
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/routed.spef
