# platform
set design rinca_ufd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
# lvt comes first: it gives the flops, ties and buffers, and svt and slvt serve repair
set vt_flavours {L LVT R RVT SL SLVT}
set std_libs {}
set std_lefs {}
foreach {tag flavour} $vt_flavours {
  lappend std_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  lappend std_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set corner_tags {ss _SS_ ff _FF_}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128}
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]

# synthesis
set synth_libs [lsearch -all -inline $std_libs *_LVT_*]
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set clock_period_ps 1111
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# dffhqx4 has no scan twin, so every flop maps to dffhqn and swaps to sdfh after the floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# floorplan
# the outline was set at RTL freeze from the frozen netlist at 48%; later RTL fits inside it
set core_width 347.22
set core_height 172.80
set core_aspect 2.0
set core_utilization 0.48
set utilization_tolerance 0.01
set core_margin 2.16
set macro_halo 2.0
set macro_channel 15.0
set ring_channel 20.0
set macro_orientations {R0 MY}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set site asap7sc7p5t
# m4 tracks (0.048) and rows (0.27) meet every 2.16 um
set macro_grid_y 2.16
set macro_grid_x 0.054

# the feedthrough band carries 265 wires on m6 at 0.064 um, with the router at 75% capacity
# there and one track in seven under the m6 straps: 26.2 um, rounded up to 28
set band_height 28.0

# pins
set signal_layers {M2 M7}
# the clock tree is built and its gates placed against m5 wire. on m5 to m7 a clock net has m6 as its
# only horizontal layer, which the srams' crossings and the feedthrough band fill: in run R14 the
# global router sent 22 clock nets round them at over twice their half-perimeter (a 57 um step of a
# gate chain took 204 um), and the routed register skew rose from 112.5 to 186.9 ps. with m4 as well,
# the global routes of R14's database read 122.0 ps at ss against 135.1 ps (scratch trial); on m4 one
# level-5 net of run R7 read 179 ps to its next buffer at global route
set clock_layers {M4 M7}
# 265 feedthrough pins at two tracks need 34 um of m6 alone, so they alternate with m4 inside the band
set pin_layers_horizontal {M4 M6}
# a pair of feedthrough pins, one on m6 and one on m4, every 0.192 um (three m6 and four m4 tracks)
set ft_pin_step 0.192
set ft_pin_length 0.084
set pin_layers_vertical {M5 M7}
# the correction pins keep this far from the stores' halos
set cor_pin_inset 5.0
set pin_edges {
  ft_in_*   left
  ft_out_*  right
  cor_*     top
  syn_*     bottom
  apb_*     bottom
  clk       bottom
  rst_n     bottom
  pclk      bottom
  presetn   bottom
  scan_en   bottom
  test_mode bottom
  scan_in*  bottom
  scan_out* bottom
}

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {clk 15 pclk 1}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 10.8 2.7}
set m8_strap {1.6 0.4 21.6 5.4}
set m9_strap {1.6 0.4 21.6 5.4}
set macro_m5_strap {0.12 0.072 2.7 1.35}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set slvt_share 0.32
set place_density 0.55
set cell_padding 1
# feedthrough station fences: the stations' cells fill half of each
set station_fill 0.5

