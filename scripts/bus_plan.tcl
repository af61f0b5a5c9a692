source [file join [file dirname [info script]] .. flow load.tcl]

set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : "unnamed run"}]
set output_path [expr {[info exists ::env(BUS_PLAN_OUTPUT)] ? $::env(BUS_PLAN_OUTPUT) : "$build/bus_plan.rst"}]
set engines [expr {[info exists ::env(ENGINES)] ? $::env(ENGINES) : 4}]

# final database at ss
# clk and pclk are asynchronous, and every path between them is bounded by set_max_delay
suppress_message STA 1010
read_layout final.odb ss
set spef_path $build/final.spef
if {![file exists $spef_path]} {
  error "no parasitics $spef_path"
}
# the port budgets count from the mean arrival of the built tree, and a load that the sdc sets
# after the spef is timed wrongly until the spef is read again
read_spef $spef_path
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef_path

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# stations
set stations {}
proc station {name kind args} {
  dict set ::stations $name [list $kind $args]
}

proc members {name} {
  lassign [dict get $::stations $name] kind patterns
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {![llength $matched]} {
      error "station $name: no [string trimright $kind s] matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# registers launch at their clock pins; clock gates launch nothing
proc launch_points {name} {
  lassign [dict get $::stations $name] kind
  if {$kind ne "cells"} {
    return [members $name]
  }
  set points {}
  foreach cell [members $name] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [pin_named $cell CLK]
    if {$pin eq ""} {
      error "station $name: [get_full_name $cell] has no clock pin"
    }
    lappend points $pin
  }
  if {![llength $points]} {
    error "station $name launches nothing"
  }
  return $points
}

# the scan flops' SI inputs are timed too, so a register captures at D only
proc capture_points {name} {
  lassign [dict get $::stations $name] kind
  if {$kind ne "cells"} {
    return [members $name]
  }
  set points {}
  foreach cell [members $name] {
    set pin [pin_named $cell [expr {[string match ICG* [get_property $cell ref_name]] ? "ENA" : "D"}]]
    if {$pin eq ""} {
      error "station $name: [get_full_name $cell] has no data pin"
    }
    lappend points $pin
  }
  return $points
}

# centre of the members and the size of the box round their centres, um
proc placement {name} {
  lassign [dict get $::stations $name] kind
  set xs {}
  set ys {}
  foreach object [members $name] {
    switch $kind {
      cells { set box [[sta::sta_to_db_inst $object] getBBox] }
      ports { set box [[sta::sta_to_db_port $object] getBBox] }
      pins { set box [[sta::sta_to_db_inst [$object instance]] getBBox] }
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $width $height
}

# routed wire of a net, as length in dbu on each metal layer
proc wire_lengths {net} {
  set name [$net getName]
  if {[dict exists $::wires $name]} {
    return [dict get $::wires $name]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $name has no routed wire"
  }
  set lengths {}
  set previous {}
  set decoder $::decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $point x y
        lassign $previous x0 y0
        dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode ni [list $::odb::dbWireDecoder_RECT $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
      error "net $name: wire opcode $opcode is not read by this script"
    }
  }
  if {![dict size $lengths]} {
    error "net $name has vias but no wire"
  }
  dict set ::wires $name $lengths
  return $lengths
}
set wires {}
# one decoder serves every net: a decoder deleted from tcl leaves its command behind, and the next
# one made at the same address frees it a second time
set decoder [odb::dbWireDecoder]

# a path's pin at a top-level port has no instance terminal
proc terminal {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set bterm [$::block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    error "[get_full_name $pin] is neither an instance pin nor a port"
  }
  return $bterm
}

proc repeater {instance} {
  expr {[regexp {^(place|rebuffer|split|wire|hold)} [get_full_name $instance]] ||
    [regexp {^(BUF|INV)} [get_property $instance ref_name]]}
}

# the worst path to each capture point; a segment's nets and repeaters are those on these paths
proc segment {from to} {
  set starts [launch_points $from]
  set ends [capture_points $to]
  set found [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count [llength $ends] \
    -endpoint_path_count 1]
  if {![llength $found]} {
    error "no path from $from ([llength $starts] points) to $to ([llength $ends] points)"
  }
  set worst ""
  set bits {}
  set nets {}
  set repeaters {}
  set most 0
  foreach path_end $found {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || $slack > 1e6} {
      error "$from to $to: no slack at [get_full_name [$path_end pin]]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set bits [get_full_name [$path_end pin]] 1

    set path [$path_end path]
    set start [[$path start_path] pin]
    set on_path {}
    foreach pin [$path pins] {
      set term [terminal $pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        error "[get_full_name $pin] is on no net"
      }
      dict set nets [$net getName] $net
      if {[string match *dbITerm $term] && [get_property $pin direction] eq "output" && [repeater [$pin instance]]} {
        dict set on_path [get_full_name [$pin instance]] 1
      }
      if {$pin eq $start} {
        break
      }
    }
    if {$pin ne $start} {
      error "[get_full_name [$path_end pin]]: the path does not reach its start point"
    }
    set repeaters [dict merge $repeaters $on_path]
    set most [expr {max($most, [dict size $on_path])}]
  }

  set layers {}
  set longest 0
  set total 0
  dict for {name net} $nets {
    set length 0
    dict for {layer dbu} [wire_lengths $net] {
      dict incr layers $layer $dbu
      incr length $dbu
    }
    set longest [expr {max($longest, $length)}]
    incr total $length
  }
  dict create bits [dict size $bits] layers $layers repeaters [dict size $repeaters] most $most \
    longest [expr {double($longest) / $::microns}] total [expr {double($total) / $::microns}] slack $worst
}

# layers by share of the wire length, in percent
proc layer_shares {layers} {
  set total [tcl::mathop::+ {*}[dict values $layers]]
  set shares {}
  foreach {layer dbu} [lsort -stride 2 -index 1 -integer -decreasing $layers] {
    set percent [expr {100.0 * $dbu / $total}]
    lappend shares [format "%s %s%%" $layer [expr {$percent < 1 ? "<1" : round($percent)}]]
  }
  join $shares ", "
}

# tables
proc table {title widths header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
      set first 0
    }
  }
  append text "\n"
}

# runs of single-bit patterns are shown as one range
proc collapse {patterns} {
  set shown {}
  set ranges {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[([0-9]+)\]\*$} $pattern -> base bit]} {
      if {![dict exists $ranges $base]} {
        lappend shown $base
      }
      dict lappend ranges $base $bit
    } else {
      lappend shown $pattern
    }
  }
  lmap pattern $shown {
    if {[dict exists $ranges $pattern]} {
      set bits [lsort -integer [dict get $ranges $pattern]]
      format "%s\[%d:%d\]" $pattern [lindex $bits end] [lindex $bits 0]
    } else {
      set pattern
    }
  }
}

proc station_table {title names} {
  set rows {}
  foreach name $names {
    lassign [dict get $::stations $name] kind patterns
    lassign [placement $name] x y width height
    lappend rows [list $name "``[join [collapse $patterns] {``, ``}]``" [llength [members $name]] \
      [format "%.1f, %.1f" $x $y] [format "%.1f x %.1f" $width $height]]
  }
  table $title "22 44 8 14 14" {Station Members Bits "Centre (um)" "Spread (um)"} $rows
}

proc segment_row {label from to} {
  set figures [segment $from $to]
  puts [format "%-40s %5d bits %9.1f ps" $label [dict get $figures bits] [dict get $figures slack]]
  list $from $to [dict get $figures bits] [layer_shares [dict get $figures layers]] \
    [dict get $figures repeaters] [dict get $figures most] [format "%.1f" [dict get $figures longest]] \
    [format "%.1f" [dict get $figures total]] [format "%.1f" [dict get $figures slack]]
}

set segment_header {From To Bits Layers Repeaters "Most on one bit" "Longest net (um)" "Wire (um)" "Worst slack (ps)"}
set segment_widths "14 14 6 22 9 8 9 9 9"

# feedthrough
# the west valid flop drives the east gate's enable and takes its name
station "ft_in ports" ports ft_in_*
station "west station" cells u_feedthrough.west_* u_feedthrough.u_gate_east.enable* u_feedthrough.u_gate_west.u_icg
station "east station" cells ft_out_* u_feedthrough.u_gate_east.u_icg
station "ft_out ports" ports ft_out_*

set feedthrough_stations {"ft_in ports" "west station" "east station" "ft_out ports"}
set feedthrough_rows {}
foreach {from to} {"ft_in ports" "west station" "west station" "east station" "east station" "ft_out ports"} {
  lappend feedthrough_rows [segment_row "feedthrough $from" $from $to]
}

# syndrome bus
station "syn_data, syn_round ports" ports syn_data* syn_round*
station "syn_valid port" ports syn_valid
station "ingest input registers" cells u_ingest.previous* u_ingest.hold_word* u_ingest.last_round* \
  u_ingest.expected_round* u_ingest.sequence_armed* u_ingest.held* u_ingest.hold_valid* u_ingest.ready* \
  round_accepted* rounds_held* seq_error*
station "ingest ready register" cells u_ingest.ready*
station "syn_ready port" ports syn_ready

set syndrome_stations {"syn_data, syn_round ports" "syn_valid port" "ingest input registers" "ingest ready register"
  "syn_ready port"}
set syndrome_rows {}
foreach {from to} {"syn_data, syn_round ports" "ingest input registers" "syn_valid port" "ingest input registers"
  "ingest ready register" "syn_ready port"} {
  lappend syndrome_rows [segment_row "syndrome $from" $from $to]
}

# correction bus
station "output registers" cells cor_flip* cor_round* cor_valid*
station "cor ports" ports cor_flip* cor_round* cor_valid
station "cor_ready port" ports cor_ready
station "output valid register" cells cor_valid*

set correction_stations {"output registers" "cor ports" "cor_ready port" "output valid register"}
set correction_rows {}
foreach {from to} {"output registers" "cor ports" "cor_ready port" "output valid register"} {
  lappend correction_rows [segment_row "correction $from" $from $to]
}

# crossbar
# the synthesized flops take the names of the wires they drive: the ingest's vertex register is
# app_vertex at its requester index, the peeler's address registers are the top-level req_ flops,
# the request stations carry the banks' st_ names and the response stations the requesters' names
set ingest_vertex {}
for {set bit [expr {$engines * 13}]} {$bit < ($engines + 1) * 13} {incr bit} {
  lappend ingest_vertex "app_vertex\[$bit\]*"
}
station "address registers" cells g_engine*.u_engine.req_valid* g_engine*.u_engine.req_op* \
  g_engine*.u_engine.req_addr* g_engine*.u_engine.req_data* u_ingest.req_valid* {*}$ingest_vertex \
  u_peeler.u_dispatch.req_valid* u_peeler.g_lane*.u_lane.vertex_req_valid* \
  u_peeler.g_lane*.u_lane.edge_req_valid* req_addr* req_op* req_data*
station "response stations" cells g_engine*.u_engine.pop* g_engine*.u_engine.g_context*.u_context.resp_data* \
  g_engine*.u_engine.u_result.* u_peeler.u_dispatch.resp_valid* resp_data*

set crossbar_stations {"address registers" "response stations"}
set crossbar_rows {}
for {set target 0} {$target < 12} {incr target} {
  set bank [expr {$target < 8 ? "g_vertex_bank\[$target\]" : "g_edge_bank\[[expr {$target - 8}]\]"}]
  station "request station $target" cells $bank.u_bank.st_*
  station "SRAM $target" pins $bank.u_bank.u_sram.u_macro/addr_in* $bank.u_bank.u_sram.u_macro/ce_in \
    $bank.u_bank.u_sram.u_macro/we_in
  station "read register $target" cells $bank.u_bank.rd_*
  lappend crossbar_stations "request station $target" "SRAM $target" "read register $target"
  foreach {hop from to} [list 0-1 "address registers" "request station $target" 1-2 "request station $target" \
      "SRAM $target" 3-4 "read register $target" "response stations"] {
    lappend crossbar_rows [list $target $hop {*}[segment_row "target $target hop $hop" $from $to]]
  }
}

# document
set text "Bus plan\n========\n\n"
append text "Generated by scripts/bus_plan.tcl from the extracted database of $run_name.\n\n"
append text "The figures are taken at the SS corner with the functional constraints, propagated clocks and the\n"
append text "extracted parasitics. A segment runs from the launch points of one station to the capture points of the\n"
append text "next, a register launching at its clock pin and capturing at D (a clock gate at its enable). The worst\n"
append text "path to each capture point is found, and the segment's nets and repeaters are those on these paths. A\n"
append text "repeater is an instance named place, rebuffer, split, wire or hold, or a buffer or inverter of any name.\n"
append text "The layers are given by their share of the routed wire length of the segment's nets, the longest net\n"
append text "and the wire total are taken from the same routed wires, and at a port the slack is measured against\n"
append text "the input or output delay of the constraints. A station's centre is the mean of its members' centres,\n"
append text "and its spread is the box round them.\n\n"

append text "Feedthrough\n-----------\n\n"
append text [station_table "Feedthrough stations" $feedthrough_stations]
append text [table "Feedthrough segments" $segment_widths $segment_header $feedthrough_rows]

append text "Syndrome bus\n------------\n\n"
append text [station_table "Syndrome stations" $syndrome_stations]
append text [table "Syndrome segments" $segment_widths $segment_header $syndrome_rows]

append text "Correction bus\n--------------\n\n"
append text [station_table "Correction stations" $correction_stations]
append text [table "Correction segments" $segment_widths $segment_header $correction_rows]

append text "Crossbar\n--------\n\n"
append text "Hops are numbered by the six registers of a hop, as in the specification, section Crossbar and find\n"
append text "hop. Hop 0-1 runs from every requester's address register to the request station of the target,\n"
append text "hop 1-2 from the station to the SRAM address, write enable and chip enable, and hop 3-4 from the bank\n"
append text "read register to the response station of every requester.\n\n"
append text [station_table "Crossbar stations" $crossbar_stations]
append text [table "Crossbar segments" "6 5 $segment_widths" [concat Target Hop $segment_header] $crossbar_rows]

# written only once every figure is in
set file [open $output_path.new w]
puts -nonewline $file [string trimright $text]\n
close $file
file rename -force $output_path.new $output_path
puts "bus plan written to $output_path"
