source [file join [file dirname [info script]] load.tcl]

read_layout placed.odb
set_layers
global_route -verbose -allow_congestion -congestion_report_file [file normalize $build/congestion_markers.rpt]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block feedthrough_band] getValue] x1 y1 x2 y2
set bottom [expr {round($y1 * $dbu)}]
set top [expr {round($y2 * $dbu)}]

# horizontal guides across cut lines every 20 um, against the tracks of the band
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] &&
        $level <= [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
      lappend layers $layer
    }
  }
}
set step [expr {20 * $dbu}]
set width [[$block getDieArea] xMax]
set cuts {}
for {set x [expr {$step / 2}]} {$x < $width} {incr x $step} {
  lappend cuts $x
}
set usage {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    foreach x $cuts {
      if {[$box xMin] < $x && $x < [$box xMax]} {
        dict incr usage "$x [$layer getName]"
      }
    }
  }
}

set report [open $build/congestion.rpt w]
puts $report [format "feedthrough band from %.2f to %.2f um: nets crossing each cut line, by layer" $y1 $y2]
puts -nonewline $report [format "%10s" x_um]
foreach layer $layers {
  puts -nonewline $report [format "%10s" [$layer getName]]
}
puts -nonewline $report [format "\n%10s" tracks]
foreach layer $layers {
  set pitch [expr {[$layer hasXYPitch] ? [$layer getPitchY] : [$layer getPitch]}]
  puts -nonewline $report [format "%10d" [expr {($top - $bottom) / $pitch}]]
}
puts $report ""
foreach x $cuts {
  puts -nonewline $report [format "%10.1f" [expr {double($x) / $dbu}]]
  foreach layer $layers {
    set key "$x [$layer getName]"
    puts -nonewline $report [format "%10d" [expr {[dict exists $usage $key] ? [dict get $usage $key] : 0}]]
  }
  puts $report ""
}
close $report

# congestion map of the band
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing [file normalize $build/congestion_map.csv]
save_image -width 1600 -area [list $x1 [expr {$y1 - 20}] $x2 [expr {$y2 + 20}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} [file normalize $build/band_congestion.png]
