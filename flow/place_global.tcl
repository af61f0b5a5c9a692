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

# feedthrough stations in fences at their ports, so that what the neighbours see does not
# depend on the placer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [odb::dbStringProperty_find $block feedthrough_band] band
lassign [$band getValue] band_x0 band_y0 band_x1 band_y1
set core [$block getCoreArea]

proc port_buffers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

proc net_insts {inst pin direction} {
  set found {}
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm getIoType] eq $direction} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc find_gate {station} {
  foreach inst [$::block getInsts] {
    if {[regexp "^u_feedthrough.u_gate_${station}.u_icg\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no clock gate for the $station feedthrough station"
}

# west: input buffers, the flops they feed, and the west gate
set west [list [find_gate west]]
foreach buffer [port_buffers ft_in_*] {
  lappend west $buffer {*}[net_insts $buffer Y INPUT]
}

# east: output buffers, the flops that drive them through the inverters that their QN needs, and
# the east gate
set east [list [find_gate east]]
foreach buffer [port_buffers ft_out_*] {
  lappend east $buffer
  set source [net_insts $buffer A OUTPUT]
  while {[llength $source] == 1 && [regexp {^(BUF|INV)} [[[lindex $source 0] getMaster] getName]]} {
    lappend east {*}$source
    set source [net_insts [lindex $source 0] A OUTPUT]
  }
  lappend east {*}$source
}

foreach station {west east} {
  set members [lsort -unique [set $station]]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set band_height [expr {double($band_y1 - $band_y0)}]
  set width [expr {int(ceil($area / $station_fill / $band_height * $dbu))}]
  if {$station eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $width}]
  }
  set y0 [expr {round($band_y0 * $dbu)}]
  set y1 [expr {round($band_y1 * $dbu)}]
  set region [odb::dbRegion_create $block ft_$station]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ft_$station]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "feedthrough %s station: %d cells, %.1f um2 in a fence of %.2f x %.2f um" $station \
    [llength $members] $area [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
global_connect
estimate_parasitics -placement
report_timing_summary $build/place_global_timing.rpt
check_supplies -floorplanning

write_db $build/place_global.odb
