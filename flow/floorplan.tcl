source [file join [file dirname [info script]] load.tcl]

# design
read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# fixed outline, and the netlist's fill of it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.2f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * $utilization}]]
if {$utilization > $core_utilization + $utilization_tolerance} {
  error [format "the netlist fills %.2f%% of the frozen core, over %.0f%%" [expr {100.0 * $utilization}] \
    [expr {100.0 * ($core_utilization + $utilization_tolerance)}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by unit
proc find_macros {pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] macros matching $pattern, expected $count"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set sep {\\?[./]}
set ring [find_macros "^u_ingest${sep}u_ring${sep}u_macro()\$" 1]
set lists [find_macros "^u_frontier${sep}u_list(\\d+)${sep}u_macro\$" 2]
set edge_banks [find_macros "^g_edge_bank\\\\?\\\[(\\d+)\\\\?\\\]${sep}u_bank${sep}u_sram${sep}u_macro\$" 4]
set vertex_banks [find_macros "^g_vertex_bank\\\\?\\\[(\\d+)\\\\?\\\]${sep}u_bank${sep}u_sram${sep}u_macro\$" 8]
set stores [find_macros "^u_peeler${sep}g_store\\\\?\\\[(\\d+)\\\\?\\\]${sep}u_store${sep}u_macro\$" 4]

proc width {inst} {
  microns [[$inst getMaster] getWidth]
}

proc height {inst} {
  microns [[$inst getMaster] getHeight]
}

# x and y are core coordinates of the lower left corner
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$::core_margin + $x}] [expr {$::core_margin + $y}]]
  $inst setPlacementStatus FIRM
}

# back to back, with the pins facing out on both sides
proc place_pair {left right x y} {
  place $left $x $y R0
  place $right [expr {$x + [width $left]}] $y MY
}

# feedthrough band between the south and north macro rows
set south_height [tcl::mathfunc::max [height $ring] [height [lindex $vertex_banks 0]] [height [lindex $lists 0]]]
set north_height [height [lindex $stores 0]]
set gap [expr {$core_height - $south_height - $north_height}]
if {$gap < $band_height} {
  error [format "the feedthrough band needs %.1f um between the macro rows and has %.1f" $band_height $gap]
}
set band_bottom [expr {$south_height + ($gap - $band_height) / 2}]
set band_top [expr {$band_bottom + $band_height}]
odb::dbStringProperty_create $block feedthrough_band [list 0.0 [expr {$core_margin + $band_bottom}] \
  $die_width [expr {$core_margin + $band_top}]]

# north row, west to east: forest stores, west vertex banks, edge banks, east vertex banks, forest stores
set spacing [expr {$macro_channel + 2 * $macro_halo}]
set ring_spacing [expr {$ring_channel + 2 * $macro_halo}]
set pair_width [expr {2 * [width [lindex $vertex_banks 0]]}]
set row_width [expr {5 * $pair_width + 4 * $spacing}]
set column [snap [expr {($core_width - $row_width) / 2}] $macro_grid_x]
if {$column < $spacing} {
  error "the north macro row is [format %.1f $row_width] um wide and leaves no pin channel at the core edge"
}
set columns {}
for {set index 0} {$index < 5} {incr index} {
  lappend columns $column
  set column [snap_up [expr {$column + $pair_width + $spacing}] $macro_grid_x]
}
lassign $columns stores_west north_west edges north_east stores_east

# the store pairs stand at the core edges; centred with the rest of the row, they left a 50 um
# pocket at each edge, and the logic placed there reached the middle of the die only across the
# pair, where m6 is the one horizontal layer (run R17b)
set stores_west [snap_up $spacing $macro_grid_x]
set stores_east [snap_down [expr {$core_width - $spacing - $pair_width}] $macro_grid_x]
if {$stores_east + $pair_width > $core_width - $spacing} {
  error "the north macro row leaves no pin channel at the east core edge"
}

set north_y [expr {$core_height - $north_height}]
set middle_y [snap_up $band_top $macro_grid_y]
place_pair [lindex $stores 0] [lindex $stores 1] $stores_west $north_y
place_pair [lindex $vertex_banks 0] [lindex $vertex_banks 1] $north_west $middle_y
place_pair [lindex $edge_banks 0] [lindex $edge_banks 1] $edges $middle_y
# the upper pair stands clear of the lower one, whose top edge otherwise sits within M4 spacing of
# the upper pair's lowest pin wires (run R3)
set upper_y [snap_up [expr {$middle_y + [height [lindex $edge_banks 0]] + 2 * $macro_halo}] $macro_grid_y]
place_pair [lindex $edge_banks 2] [lindex $edge_banks 3] $edges $upper_y
place_pair [lindex $vertex_banks 4] [lindex $vertex_banks 5] $north_east $middle_y
place_pair [lindex $stores 2] [lindex $stores 3] $stores_east $north_y

# south row: ring buffer west of the west vertex banks, frontier lists under the edge banks
set ring_x [snap_down [expr {$north_west - $spacing - [width $ring]}] $macro_grid_x]
if {$ring_x < $ring_spacing} {
  error "the ring buffer's pin channel is [format %.1f $ring_x] um wide"
}
place $ring $ring_x 0 R0
place_pair [lindex $vertex_banks 2] [lindex $vertex_banks 3] $north_west 0
place_pair [lindex $lists 0] [lindex $lists 1] $edges 0
place_pair [lindex $vertex_banks 6] [lindex $vertex_banks 7] $north_east 0

# the sram clock pins get an earlier tap of the register tree at clock tree synthesis, about 40 ps
# ahead of the flops that launch their inputs; the pin channels leave room for those buffers and
# for the hold buffers on the sram inputs

# macro legality
set core [$block getCoreArea]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "$name is not placed"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    error "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box yMin] % $m4_pitch} {
    error "$name puts its pins off the M4 tracks"
  }
  foreach other $placed {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "$name overlaps $other_name"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows, taps and ties
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
    error "row [$row getName] is shorter than 14 um and gets no tap"
  }
}
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# pins
proc ports {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

proc pin_region {edge from to args} {
  set_io_pin_constraint -pin_names [ports {*}$args] \
    -region [format "%s:%.3f-%.3f" $edge [expr {$::core_margin + $from}] [expr {$::core_margin + $to}]]
}

set ring_pins [expr {$ring_x - $macro_halo}]
set stores_west_end [expr {$stores_west + $pair_width + $macro_halo}]
set stores_east_start [expr {$stores_east - $macro_halo}]
set north_west_end [expr {$north_west + $pair_width + $macro_halo}]
set edges_end [expr {$edges + $pair_width + $macro_halo}]
set north_east_end [expr {$north_east + $pair_width + $macro_halo}]
pin_region bottom $macro_halo $ring_pins syn_*
pin_region bottom $north_west_end [expr {$edges - $macro_halo}] clk rst_n scan_en test_mode scan_in*
pin_region bottom $edges_end [expr {$north_east - $macro_halo}] scan_out*
pin_region bottom [expr {$north_east_end + $spacing}] $core_width apb_* pclk presetn

# feedthrough pins
# bit k of ft_in and bit k of ft_out stand at the same height and on the same layer, so that the
# slices abut without a channel; the bits alternate between m6 and m4, a pair to each step
set tech [ord::get_db_tech]
set ft_bits {valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ft_bits "tag\[$bit\]"
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend ft_bits "data\[$bit\]"
}
set pairs [expr {([llength $ft_bits] + 1) / 2}]
set ft_first [expr {$core_margin + $band_bottom + ($band_height - $pairs * $ft_pin_step) / 2}]
if {$ft_first < $core_margin + $band_bottom} {
  error "the feedthrough pins need [expr {$pairs * $ft_pin_step}] um and the band has $band_height"
}
proc nearest_track {layer target} {
  set best ""
  foreach y [[$::block findTrackGrid [$::tech findLayer $layer]] getGridY] {
    if {$best eq "" || abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  return $best
}
set index 0
foreach bit $ft_bits {
  set layer [lindex {M6 M4} [expr {$index % 2}]]
  set y [nearest_track $layer [expr {round(($ft_first + ($index / 2) * $ft_pin_step) * $dbu)}]]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  foreach {side x} [list in 0.0 out $die_width] {
    place_pin -pin_name ft_${side}_$bit -layer $layer -location [list $x [expr {double($y) / $dbu}]] \
      -pin_size [list $ft_pin_length $width] -force_to_die_boundary
  }
  incr index
}

# correction pins
# left to follow the cells, the 299 pins packed into 19 um beside store 1 (89.6 to 108.5 um in run
# R5), and the output registers under them overflowed the horizontal tracks at global route; they
# are spread in bit order over the top edge between the stores, alternating m5 and m7
proc nearest_column {layer target} {
  set best ""
  foreach x [[$::block findTrackGrid [$::tech findLayer $layer]] getGridX] {
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}
set cor_pins [list cor_valid cor_ready]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend cor_pins "cor_round\[$bit\]"
}
for {set bit 0} {$bit < 289} {incr bit} {
  lappend cor_pins "cor_flip\[$bit\]"
}
set cor_west [expr {$core_margin + $stores_west_end + $cor_pin_inset}]
set cor_step [expr {($stores_east_start - $stores_west_end - 2 * $cor_pin_inset) / ([llength $cor_pins] - 1)}]
set index 0
foreach name $cor_pins {
  set layer [lindex $pin_layers_vertical [expr {$index % 2}]]
  set x [nearest_column $layer [expr {round(($cor_west + $index * $cor_step) * $dbu)}]]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] $die_height] \
    -pin_size [list $width $ft_pin_length] -force_to_die_boundary
  incr index
}

# the other pins follow a first placement of the cells that leaves them out
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db $build/floorplan.odb
