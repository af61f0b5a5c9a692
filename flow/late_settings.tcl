# clock tree
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set register_tree_net clk_regs
# a clock gate takes the register tree net that best meets its arrival, counting 0.6 ps a micron of wire
set gate_tap_ps_per_um 0.6
# at most six gates and srams hang on one register tree net: in run R4, 27 gates and three srams
# on one level-3 net gave it 174 fF and a 207 ps slew, and put its flops 60 to 100 ps behind the rest
set gate_tap_limit 6
# a gate whose flops span more than this is cloned, a clone for each stretch of this length
set gate_clone_span 80.0
# setup slack that an sram's read and write paths keep at the tree, before repair
set sram_setup_margin 60.0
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
