# clock tree
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set register_tree_net clk_regs
# a clock gate takes the register tree net that best meets its arrival, counting 0.3 ps a micron of wire
set gate_tap_ps_per_um 0.3
# at most six gates and srams hang on one register tree net: in run R4, 27 gates and three srams
# on one level-3 net gave it 174 fF and a 207 ps slew, and put its flops 60 to 100 ps behind the rest
set gate_tap_limit 6
# the srams need about 50 ps of hold on their inputs; the clock pin leads the launching flops
set sram_clock_lead 40
# hold margin in ps over the sdc's uncertainty, against the gap between the flow's parasitics and extraction
set hold_margin 10
set hold_buffer_percent 30

# eco
# the liberty's default slew limit, which sign-off applies; far loads are buffered down to 85% of it
set max_slew_limit 320e-12
set far_slew_margin 0.15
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
