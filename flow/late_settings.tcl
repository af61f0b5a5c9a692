# clock tree
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set register_tree_net clk_regs
# a chain starts at the register tree net that best meets its arrival, counting 0.6 ps a micron of chain
set gate_tap_ps_per_um 0.6
# at most sixteen chains start on one register tree net, each with its first buffer beside the net's
# driver or beside a tree buffer that the net drives;
# in run R4, 27 gates and three srams hung on one level-3 net with their own wires gave it 174 fF and
# a 207 ps slew, and put its flops 60 to 100 ps behind the rest
set gate_tap_limit 16
# root buffers that the register tree may start behind, where the gates' groups are later than its own
set register_delay_ps 25.0
set register_delay_limit 8
# a gate's flops are split until each part spans at most gate_clone_span both ways and holds at most
# gate_clone_flops, about what the tree builder gives a leaf buffer, and each part gets a clone
set gate_clone_span 25.0
set gate_clone_flops 16
# a gate drives its flops itself, sized by their count: up to 6 flops, up to 12, more
set gate_masters {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L}
# groups earlier than the pad_target quantile of the leaf groups get a pad buffer for every pad_ps
# that they are early; a group moves only when it is off by more than pad_hysteresis of a pad
set pad_buffer BUFx2_ASAP7_75t_L
set pad_ps 20.0
set pad_hysteresis 0.6
set pad_target 0.98
set pad_passes 6
# a group later than the target moves onto an earlier register tree net whose driver is within
# hoist_reach um, at most hoist_limit groups a net
set hoist_limit 2
set hoist_reach 30.0
# at global route, a clock cell that a detoured net makes later than reattach_ps on its own moves to an
# earlier point of the tree within hoist_reach, and the leaf groups are padded again; the first of
# route_clock_passes moves cells, the others balance pads
set reattach_ps 25.0
set route_clock_passes 4
# srams hang on chains of their own, with a buffer at least every chain_segment um. a chain
# is estimated at chain_buffer_ps a buffer and gate_tap_ps_per_um a micron at ss, as chains of one to
# four buffers over 41 to 164 um read on a first trial of the tree; chains from the port start behind
# the two port buffers, port_source_ps
set chain_buffer BUFx4_ASAP7_75t_L
set chain_segment 45.0
# chains are laid on paths round the srams and their halos, on a grid of chain_grid um
set chain_grid 5.0
set chain_buffer_ps 26.0
set port_source_ps 40.0
# loads of each buffer beside the clock port
set port_fanout_limit 16
# setup slack that an sram's read and write paths keep at the tree, before repair
set sram_setup_margin 60.0
# setup margin in ps of the repairs before detailed routing: two detailed routes of one database differed
# by 38 ps (runs R4 and R5), so global routing is left with 30 ps to spare. the eco's repair keeps 15 ps
# against extracted parasitics. hold repair keeps no setup margin, since with one it left 6,850 hold
# endpoints open on a trial of the tree
set setup_margin 30
set eco_setup_margin 15
# hold margin in ps over the sdc's uncertainty, against the gap between the flow's parasitics and extraction
set hold_margin 10
# the eco's repair is the last; after a repair to 10 ps sign-off read 4.5 ps (run R5), and the block keeps
# at least 5 ps for the flat timing of the top
set eco_hold_margin 16
set hold_buffer_percent 30

# eco
# the liberty's default slew limit, which sign-off applies; far loads are buffered down to 85% of it
set max_slew_limit 320e-12
set far_slew_margin 0.15
# global routes read slews lower than extraction, so the margin before routing is wider
set route_far_slew_margin 0.25
set far_buffer BUFx4_ASAP7_75t_L

# routing and finish
# decap fills the gaps first, plain fillers the last sites; each flavour has its own, for the implant
# of the rows beside it
set fill_cells {}
foreach {tag flavour} $vt_flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
