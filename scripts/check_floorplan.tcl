source [file join [file dirname [info script]] .. flow settings.tcl]

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set placed_path [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build/placed.odb"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc load {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc is_tap {master} {
  string match *WELLTAP* [$master getType]
}

# utilization at the floorplan
set db [load $floorplan_path]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_tap $master] && ![string match ENDCAP* [$master getType]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set outline [format "%.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
puts "core outline $outline um"
if {$outline ne [format "%.3f x %.3f" $core_width $core_height]} {
  fail [format "core outline %s um is not the frozen %.3f x %.3f um" $outline $core_width $core_height]
}
set utilization [expr {$area / $core_area}]
puts [format "utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  fail [format "utilization %.2f%% is more than %.0f point off %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
}

# placed database
set db [load $placed_path]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "[llength $macros] macros"

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# the side of the master that holds its signal pins
proc pin_side {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} {
          dict incr sides west
        } elseif {[$box xMax] == [$master getWidth]} {
          dict incr sides east
        } else {
          dict incr sides other
        }
      }
    }
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  return [lindex [dict keys $sides] 0]
}

foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orientation [$inst getOrient]

  # keep-out
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]} {
      fail "$name has no keep-out: row [$row getName] reaches into its halo"
      break
    }
  }

  # orientation and pin channel
  if {$orientation ni $macro_orientations} {
    fail "$name is placed $orientation"
    continue
  }
  set side [pin_side $master]
  if {$side eq ""} {
    fail "$name has its pins on more than one edge"
    continue
  }
  if {$orientation eq "MY"} {
    set side [dict get {west east east west} $side]
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  set channel [expr {round(($pins > 500 ? $ring_channel : $macro_channel) * $dbu)}]
  if {$side eq "west"} {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $channel}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $channel}]
  }
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    fail "$name faces the core edge on the $side with less than [microns $channel] um of channel"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[overlaps $other_box [expr {$x1 - $halo}] [$box yMin] [expr {$x2 + $halo}] [$box yMax]]} {
      fail "$name has less than [microns $channel] um of channel on the $side before [$other getName]"
    }
  }
}

# ports
proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no edge in the settings"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge ne $wanted} {
        fail "port $name is on the $edge edge, not the $wanted"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        fail "port $name is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# signal routing layers
foreach {setting layers} [list signal_layers $signal_layers clock_layers $clock_layers \
    pin_layers_horizontal $pin_layers_horizontal pin_layers_vertical $pin_layers_vertical] {
  foreach layer $layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 2 || $level > 7} {
      fail "$setting names $layer, outside M2 to M7"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && ([$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7)} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan chains
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

# the scan inputs that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

proc scan_ports {net} {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend ports {*}[scan_ports [$output getNet]]
      }
    }
  }
  return $ports
}

set chains {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set heads [scan_loads [$bterm getNet]]
  if {![llength $heads]} {
    continue
  }
  incr stitched
  if {[llength $heads] != 1} {
    fail "scan_in\[$index\] starts [llength $heads] chains"
    continue
  }
  set flop [lindex $heads 0]
  set domain [clock_port $flop]
  set length 0
  set end ""
  while {$flop ne ""} {
    incr length
    if {[clock_port $flop] ne $domain} {
      fail "chain $index mixes $domain with [clock_port $flop] at [$flop getName]"
    }
    set net [[$flop findITerm QN] getNet]
    set next [scan_loads $net]
    set ports [lsearch -all -inline [scan_ports $net] scan_out*]
    if {[llength $ports]} {
      set end [lindex $ports 0]
    }
    if {[llength $next] > 1} {
      fail "chain $index forks at [$flop getName]"
      break
    }
    set flop [lindex $next 0]
    if {$length > 1000000} {
      fail "chain $index loops"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain from scan_in\[$index\] ends at '$end'"
  }
  dict incr chains $domain
  puts "chain $index on $domain: $length flops"
}
if {$stitched} {
  foreach {domain count} $scan_chains {
    set found [expr {[dict exists $chains $domain] ? [dict get $chains $domain] : 0}]
    if {$found != $count} {
      fail "$found scan chains on $domain, expected $count"
    }
  }
  if {[dict size $chains] != [llength $scan_chains] / 2} {
    fail "scan chains on clocks [dict keys $chains], expected [dict keys $scan_chains]"
  }
} else {
  puts "scan chains are not stitched yet"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
