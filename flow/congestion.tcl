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

# horizontal guides across the middle of tiles of 10 um by a quarter of the band, against their tracks
set layers {}
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers $layer
  }
}
set tile_width [expr {10 * $dbu}]
set tile_height [expr {($top - $bottom) / 4}]
set columns [expr {[[$block getDieArea] xMax] / $tile_width}]
set usage {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {$layer ni $layers || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    for {set row 0} {$row < 4} {incr row} {
      set y [expr {$bottom + $row * $tile_height}]
      if {[$box yMax] <= $y || [$box yMin] >= $y + $tile_height} {
        continue
      }
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$column * $tile_width + $tile_width / 2}]
        if {[$box xMin] < $x && $x < [$box xMax]} {
          dict incr usage "[$layer getName] $row $column"
        }
      }
    }
  }
}

set report [open $build/congestion.rpt w]
puts $report [format "feedthrough band from %.2f to %.2f um, in tiles of 10 by %.2f um" $y1 $y2 [expr {double($tile_height) / $dbu}]]
puts $report "percent of each layer's tracks that global routing uses, north row first"
foreach layer $layers {
  set pitch [expr {[$layer hasXYPitch] ? [$layer getPitchY] : [$layer getPitch]}]
  set tracks [expr {$tile_height / $pitch}]
  puts $report "\n[$layer getName], $tracks tracks a tile"
  for {set row 3} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set key "[$layer getName] $row $column"
      set used [expr {[dict exists $usage $key] ? [dict get $usage $key] : 0}]
      append line [format "%4d" [expr {round(100.0 * $used / $tracks)}]]
    }
    puts $report $line
  }
}
close $report
