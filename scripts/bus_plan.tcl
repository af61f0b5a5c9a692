source [file join [file dirname [info script]] .. flow load.tcl]

set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? "run [regsub {^run } $::env(RUN_NAME) {}]" : "an unnamed run"}]
set output_path [expr {[info exists ::env(BUS_PLAN_OUTPUT)] ? $::env(BUS_PLAN_OUTPUT) : "$build/bus_plan.rst"}]
set engines [expr {[info exists ::env(ENGINES)] ? $::env(ENGINES) : 4}]

# the closure floor for every hop and feedthrough stage at ss, shown as a figure only
set stage_floor 10.0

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
proc launch_points {names} {
  set points {}
  foreach name $names {
    lassign [dict get $::stations $name] kind
    if {$kind ne "cells"} {
      lappend points {*}[members $name]
      continue
    }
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
  }
  if {![llength $points]} {
    error "[join $names {, }] launch nothing"
  }
  return $points
}

# the scan flops' SI inputs are timed too, so a register captures at D only
proc capture_points {names {except {}}} {
  set skipped {}
  foreach name $except {
    foreach cell [members $name] {
      dict set skipped [get_full_name $cell] 1
    }
  }
  set points {}
  foreach name $names {
    lassign [dict get $::stations $name] kind
    if {$kind ne "cells"} {
      lappend points {*}[members $name]
      continue
    }
    foreach cell [members $name] {
      if {[dict exists $skipped [get_full_name $cell]]} {
        continue
      }
      set pin [pin_named $cell [expr {[string match ICG* [get_property $cell ref_name]] ? "ENA" : "D"}]]
      if {$pin eq ""} {
        error "station $name: [get_full_name $cell] has no data pin"
      }
      lappend points $pin
    }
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

# the worst path to each capture point, or to every end point when to is empty
proc paths {from to {through {}} {except {}}} {
  set starts [launch_points $from]
  set options [list -from $starts]
  set count 100000
  if {[llength $to]} {
    set ends [capture_points $to $except]
    lappend options -to $ends
    set count [llength $ends]
  }
  if {[llength $through]} {
    lappend options -through $through
  }
  set skipped {}
  foreach point [capture_points $except] {
    dict set skipped [get_full_name $point] 1
  }
  set kept {}
  foreach path_end [find_timing_paths -path_delay max {*}$options -group_path_count $count -endpoint_path_count 1] {
    if {[dict exists $skipped [get_full_name [$path_end pin]]]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || $slack > 1e6} {
      error "[join $from {, }] to [join $to {, }]: no slack at [get_full_name [$path_end pin]]"
    }
    lappend kept $path_end
  }
  if {![llength $kept]} {
    error "no path from [join $from {, }] ([llength $starts] points) to [expr {[llength $to] ? [join $to {, }] : {any register}}]"
  }
  return $kept
}

proc worst {path_ends} {
  set worst [lindex $path_ends 0]
  foreach path_end $path_ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  dict create slack [sta::time_sta_ui [$worst slack]] start [get_full_name [[[$worst path] start_path] pin]] \
    end [get_full_name [$worst pin]]
}

# a segment's nets and repeaters are those on the worst path to each capture point
proc segment {from to {through {}} {except {}}} {
  set found [paths $from $to $through $except]
  set bits {}
  set nets {}
  set repeaters {}
  set most 0
  foreach path_end $found {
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
  dict merge [worst $found] [dict create bits [dict size $bits] layers $layers repeaters [dict size $repeaters] \
    most $most longest [expr {double($longest) / $::microns}] total [expr {double($total) / $::microns}]]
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

# a table row, and the figures behind it for the reading
proc segment_row {label from to {through {}} {except {}}} {
  set figures [segment $from $to $through $except]
  puts [format "%-40s %5d bits %9.1f ps" $label [dict get $figures bits] [dict get $figures slack]]
  set shown_to [expr {[llength $to] ? [join $to ", "] : "requester registers"}]
  dict set ::figures $label [dict merge $figures [dict create from [join $from ", "] to $shown_to]]
  list [join $from ", "] $shown_to [dict get $figures bits] [layer_shares [dict get $figures layers]] \
    [dict get $figures repeaters] [dict get $figures most] [format "%.1f" [dict get $figures longest]] \
    [format "%.1f" [dict get $figures total]] [format "%.1f" [dict get $figures slack]]
}
set figures {}

set segment_header {From To Bits Layers Repeaters "Most on one bit" "Longest net (um)" "Wire (um)" "Worst slack (ps)"}
set segment_widths "14 14 6 22 9 8 9 9 9"

# the label of the least slack among some segments
proc tightest {labels} {
  set least [lindex $labels 0]
  foreach label $labels {
    if {[dict get $::figures $label slack] < [dict get $::figures $least slack]} {
      set least $label
    }
  }
  return $least
}

proc ps {value} {
  format "%.1f ps" $value
}

proc slack_words {slack} {
  expr {$slack >= 0 ? "[ps $slack] of slack left" : "a miss of [ps [expr {-$slack}]]"}
}

proc path_words {figures} {
  format "``%s`` to ``%s``" [dict get $figures start] [dict get $figures end]
}

proc sets_slack {labels} {
  set label [tightest $labels]
  set figures [dict get $::figures $label]
  format "The segment from %s to %s sets the slack of the bus at %s (%s)." [dict get $figures from] \
    [dict get $figures to] [ps [dict get $figures slack]] [path_words $figures]
}

# external delay of the constraints at a port group, with the worst slack through it
proc port_budget {pattern} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  set direction [get_property [lindex $ports 0] direction]
  foreach port $ports {
    if {[get_property $port direction] ne $direction} {
      error "$pattern mixes inputs and outputs"
    }
  }
  set found [find_timing_paths -path_delay max -[expr {$direction eq "input" ? "from" : "to"}] $ports \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $found]} {
    error "no path through $pattern"
  }
  set figures [worst $found]

  if {$direction eq "output"} {
    set delays {}
    foreach path_end $found {
      if {![$path_end is_output_delay]} {
        error "$pattern: [get_full_name [$path_end pin]] is not checked against an output delay"
      }
      lappend delays [sta::time_sta_ui [$path_end margin]]
    }
  } else {
    # a group shares the reference register of its set_input_delay, so every port's delay is
    # its arrival less the reference latency, which the report of the worst path gives
    set start [get_ports -quiet [dict get $figures start]]
    if {[llength $start] != 1} {
      error "$pattern: the worst path starts at [dict get $figures start], which names no single port"
    }
    utl::redirectStringBegin
    report_checks -from $start -path_delay max -format full -digits 3
    set report [utl::redirectStringEnd]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report -> latency] ||
        ![regexp -line {input external delay$} $report]} {
      error "$pattern: the report of the worst path gives no input delay"
    }
    set delays {}
    foreach port $ports {
      set arrival [sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin $port] vertices] 0] max]
      lappend delays [expr {[sta::time_sta_ui [$arrival arrival]] - $latency}]
    }
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set delay [expr {$high - $low < 0.1 ? [format "%.0f ps" $high] : [format "%.0f to %.0f ps" $low $high]}]
  dict merge $figures [dict create direction $direction delay $delay]
}

# a port path that the segment tables leave out is named
proc budget_words {label pattern labels} {
  set budget [port_budget $pattern]
  set words [slack_words [dict get $budget slack]]
  set shown 0
  foreach segment $labels {
    if {[dict get $::figures $segment start] eq [dict get $budget start] &&
        [dict get $::figures $segment end] eq [dict get $budget end]} {
      set shown 1
    }
  }
  if {!$shown} {
    append words " ([path_words $budget])"
  }
  if {[dict get $budget direction] eq "input"} {
    format "A sender may drive %s up to %s after the clock's mean arrival (the input delay), with %s." \
      $label [dict get $budget delay] $words
  } else {
    format "A receiver may take %s from %s to its own register (the output delay), with %s." \
      [dict get $budget delay] $label $words
  }
}

# feedthrough
# the west valid flop drives the east gate's enable and takes its name
station "ft_in ports" ports ft_in_*
station "west station" cells u_feedthrough.west_* u_feedthrough.u_gate_east.enable* u_feedthrough.u_gate_west.u_icg
station "east station" cells ft_out_* u_feedthrough.u_gate_east.u_icg
station "ft_out ports" ports ft_out_*

set feedthrough_stations {"ft_in ports" "west station" "east station" "ft_out ports"}
set feedthrough_rows {}
set feedthrough_labels {}
foreach {from to} {"ft_in ports" "west station" "west station" "east station" "east station" "ft_out ports"} {
  lappend feedthrough_rows [segment_row "feedthrough $from" [list $from] [list $to]]
  lappend feedthrough_labels "feedthrough $from"
}
set feedthrough_reading "[sets_slack $feedthrough_labels]\
  [budget_words "``ft_in`` at the west edge" ft_in_* $feedthrough_labels]\
  [budget_words "``ft_out`` at the east edge" ft_out_* $feedthrough_labels]"

# syndrome bus
# syn_ready is the ready register gated by the core reset
station "syn_data, syn_round ports" ports syn_data* syn_round*
station "syn_valid port" ports syn_valid
station "ingest input registers" cells u_ingest.previous* u_ingest.hold_word* u_ingest.last_round* \
  u_ingest.expected_round* u_ingest.sequence_armed* u_ingest.held* u_ingest.hold_valid* u_ingest.ready* \
  round_accepted* rounds_held* seq_error*
station "ready registers" cells u_ingest.ready* u_core_reset.rst_n_sync*
station "syn_ready port" ports syn_ready

set syndrome_stations {"syn_data, syn_round ports" "syn_valid port" "ingest input registers" "ready registers"
  "syn_ready port"}
set syndrome_rows {}
set syndrome_labels {}
foreach {from to} {"syn_data, syn_round ports" "ingest input registers" "syn_valid port" "ingest input registers"
  "ready registers" "syn_ready port"} {
  lappend syndrome_rows [segment_row "syndrome $from" [list $from] [list $to]]
  lappend syndrome_labels "syndrome $from"
}
set syndrome_reading "[sets_slack $syndrome_labels]\
  [budget_words "``syn_valid``, ``syn_data`` and ``syn_round``" {syn_valid syn_data* syn_round*} $syndrome_labels]\
  [budget_words "``syn_ready``" syn_ready $syndrome_labels]"

# correction bus
station "output registers" cells cor_flip* cor_round* cor_valid*
station "cor ports" ports cor_flip* cor_round* cor_valid
station "cor_ready port" ports cor_ready
station "output valid register" cells cor_valid*

set correction_stations {"output registers" "cor ports" "cor_ready port" "output valid register"}
set correction_rows {}
set correction_labels {}
foreach {from to} {"output registers" "cor ports" "cor_ready port" "output valid register"} {
  lappend correction_rows [segment_row "correction $from" [list $from] [list $to]]
  lappend correction_labels "correction $from"
}
set correction_reading "[sets_slack $correction_labels]\
  [budget_words "``cor_valid``, ``cor_flip`` and ``cor_round``" {cor_valid cor_flip* cor_round*} $correction_labels]\
  [budget_words "``cor_ready``" cor_ready $correction_labels]"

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

# a target's grant logic is what both depends on its arbiter state (priority mask and bank
# ready) and feeds the mask back; the requests that pass through it reach the requesters' registers
proc grant_pins {target} {
  set state [members "arbiter state $target"]
  set sources [lmap cell $state { pin_named $cell QN }]
  set inside {}
  foreach cell [get_fanin -to [capture_points [list "arbiter state $target"]] -only_cells -flat] {
    dict set inside [get_full_name $cell] 1
  }
  set pins {}
  foreach cell [get_fanout -from $sources -only_cells -flat] {
    if {[dict exists $inside [get_full_name $cell]] && $cell ni $state &&
        ![regexp {^(DFF|SDF|ICG|fakeram)} [get_property $cell ref_name]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
  }
  if {![llength $pins]} {
    error "target $target: no grant logic between its arbiter state and the mask"
  }
  return $pins
}

set crossbar_stations {"address registers" "response stations"}
set crossbar_rows {}
set crossbar_labels {}
for {set target 0} {$target < 12} {incr target} {
  set bank [expr {$target < 8 ? "g_vertex_bank\[$target\]" : "g_edge_bank\[[expr {$target - 8}]\]"}]
  station "request station $target" cells $bank.u_bank.st_*
  station "arbiter state $target" cells u_xbar.g_target\[$target\].priority_mask* $bank.u_bank.ready*
  station "SRAM $target" pins $bank.u_bank.u_sram.u_macro/addr_in* $bank.u_bank.u_sram.u_macro/ce_in \
    $bank.u_bank.u_sram.u_macro/we_in
  station "read register $target" cells $bank.u_bank.rd_*
  lappend crossbar_stations "request station $target" "arbiter state $target" "SRAM $target" "read register $target"
  foreach {hop from to} [list 0-1 "address registers" "request station $target" 1-2 "request station $target" \
      "SRAM $target" 3-4 "read register $target" "response stations"] {
    lappend crossbar_rows [list $target $hop {*}[segment_row "target $target hop $hop" [list $from] [list $to]]]
    lappend crossbar_labels "target $target hop $hop"
  }
  lappend crossbar_rows [list $target grant {*}[segment_row "target $target grant" \
    [list "address registers" "arbiter state $target"] {} [grant_pins $target] \
    [list "request station $target" "arbiter state $target"]]]
  lappend crossbar_labels "target $target grant"
}

proc direction_words {pattern} {
  set label [tightest [lsearch -all -inline $::crossbar_labels $pattern]]
  format "%s (target %s)" [ps [dict get $::figures $label slack]] [lindex $label 1]
}

set least [tightest $crossbar_labels]
set crossbar_reading "[expr {[string match *grant $least] ? "The grant" : "Hop [lindex $least end]"}] of target\
  [lindex $least 1] sets the slack of the crossbar at [ps [dict get $figures $least slack]]\
  ([path_words [dict get $figures $least]]). The least slack of the requests out is [direction_words {* hop 0-1}]\
  to the request stations and [direction_words {* hop 1-2}] from the stations to the SRAMs, that of the grants\
  back [direction_words {* grant}], and that of the responses back [direction_words {* hop 3-4}]."

# find hop and feedthrough stages
# an engine's find hop, so only the engines request and take the response
station "engine address registers" cells g_engine*.u_engine.req_valid* g_engine*.u_engine.req_op* \
  g_engine*.u_engine.req_addr* g_engine*.u_engine.req_data*
station "engine response stations" cells g_engine*.u_engine.pop* g_engine*.u_engine.g_context*.u_context.resp_data* \
  g_engine*.u_engine.u_result.*
station "engine registers" cells g_engine*.u_engine.*

set result_stage [worst [paths {"engine response stations"} {"engine registers"} {} {"engine response stations"}]]
puts [format "%-40s %9.1f ps" "hop 4-5" [dict get $result_stage slack]]

set hop_rows {}
set hop_worst ""
set bank_worst ""
for {set target 0} {$target < 12} {incr target} {
  set bank [expr {$target < 8 ? "g_vertex_bank\[$target\]" : "g_edge_bank\[[expr {$target - 8}]\]"}]
  set name [expr {$target < 8 ? "vertex $target" : "edge [expr {$target - 8}]"}]
  station "SRAM clock $target" pins $bank.u_bank.u_sram.u_macro/clk
  station "read stage $target" cells $bank.u_bank.read_* $bank.u_bank.forward*
  station "write buffer $target" cells $bank.u_bank.buffer_*
  set stages [list \
    0-1 [worst [paths {"engine address registers"} [list "request station $target"]]] \
    1-2 [worst [paths [list "request station $target"] [list "SRAM $target" "read stage $target"]]] \
    2-3 [worst [paths [list "SRAM clock $target" "read stage $target"] [list "read register $target" "write buffer $target"]]] \
    3-4 [worst [paths [list "read register $target"] {"engine response stations"}]] \
    4-5 $result_stage]
  set row [list $name]
  set least ""
  set under {}
  dict for {stage stage_figures} $stages {
    set slack [dict get $stage_figures slack]
    lappend row [format "%.1f" $slack]
    if {$slack < $stage_floor} {
      lappend under $stage
    }
    if {$least eq "" || $slack < [dict get $stages $least slack]} {
      set least $stage
    }
    if {$stage ne "4-5" && ($bank_worst eq "" || $slack < [dict get $bank_worst slack])} {
      set bank_worst [dict merge $stage_figures [dict create stage $stage bank $name]]
    }
  }
  set slack [dict get $stages $least slack]
  puts [format "%-40s %9.1f ps" "hop to target $target, stage $least" $slack]
  lappend row [format "%.1f" $slack] [format "%.1f" [expr {$slack - $stage_floor}]] \
    [expr {[llength $under] ? [join $under ", "] : "none"}]
  lappend hop_rows $row
  if {$hop_worst eq "" || $slack < [dict get $hop_worst slack]} {
    set where [expr {$least eq "4-5" ? "every bank" : $name}]
    set hop_worst [dict merge [dict get $stages $least] [dict create stage $least bank $where]]
  }
}

set feedthrough_stage_rows {}
set feedthrough_worst ""
set number 1
foreach label $feedthrough_labels {
  set stage_figures [dict get $figures $label]
  set slack [dict get $stage_figures slack]
  lappend feedthrough_stage_rows [list $number [dict get $stage_figures from] [dict get $stage_figures to] \
    [format "%.1f" $slack] [format "%.1f" [expr {$slack - $stage_floor}]]]
  if {$feedthrough_worst eq "" || $slack < [dict get $feedthrough_worst slack]} {
    set feedthrough_worst [dict merge $stage_figures [dict create stage $number]]
  }
  incr number
}

set summary_rows [list \
  [list "find hop" "stage [dict get $hop_worst stage], [dict get $hop_worst bank]" \
    [format "%.1f" [dict get $hop_worst slack]] [format "%.1f" [expr {[dict get $hop_worst slack] - $stage_floor}]]] \
  [list "find hop, stages 0-1 to 3-4" "stage [dict get $bank_worst stage], [dict get $bank_worst bank]" \
    [format "%.1f" [dict get $bank_worst slack]] [format "%.1f" [expr {[dict get $bank_worst slack] - $stage_floor}]]] \
  [list "feedthrough" "stage [dict get $feedthrough_worst stage], [dict get $feedthrough_worst from] to [dict get $feedthrough_worst to]" \
    [format "%.1f" [dict get $feedthrough_worst slack]] [format "%.1f" [expr {[dict get $feedthrough_worst slack] - $stage_floor}]]]]
foreach row $summary_rows {
  puts [format "summary: %s, worst stage slack %s ps at ss (%s), %s ps against the %.0f ps floor" [lindex $row 0] \
    [lindex $row 2] [lindex $row 1] [lindex $row 3] $stage_floor]
}

# document
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 104} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n\n"
}

set text "Bus plan\n========\n\n"
append text [paragraph "Generated by scripts/bus_plan.tcl from the extracted database of $run_name."]
append text [paragraph "The figures are taken at the SS corner with the functional constraints, propagated clocks\
  and the extracted parasitics. A segment runs from the launch points of one station to the capture points of the\
  next, a register launching at its clock pin and capturing at D (a clock gate at its enable). The worst path to\
  each capture point is found, and the segment's nets and repeaters are those on these paths. A repeater is an\
  instance named place, rebuffer, split, wire or hold, or a buffer or inverter of any name. The layers are given by\
  their share of the routed wire length of the segment's nets, the longest net and the wire total are taken from\
  the same routed wires, and at a port the slack is measured against the input or output delay of the constraints.\
  A station's centre is the mean of its members' centres, and its spread is the box round them."]
append text [paragraph "The reading under each bus is written from the same figures. A port's budget is the\
  external delay that the constraints give the outside, counted from the mean clock arrival at the block's\
  registers, and its slack is the worst over every path through the port, whichever station it reaches."]

append text "Feedthrough\n-----------\n\n"
append text [station_table "Feedthrough stations" $feedthrough_stations]
append text [table "Feedthrough segments" $segment_widths $segment_header $feedthrough_rows]
append text [paragraph $feedthrough_reading]

append text "Syndrome bus\n------------\n\n"
append text [station_table "Syndrome stations" $syndrome_stations]
append text [table "Syndrome segments" $segment_widths $segment_header $syndrome_rows]
append text [paragraph $syndrome_reading]

append text "Correction bus\n--------------\n\n"
append text [station_table "Correction stations" $correction_stations]
append text [table "Correction segments" $segment_widths $segment_header $correction_rows]
append text [paragraph $correction_reading]

append text "Crossbar\n--------\n\n"
append text [paragraph "Hops are numbered by the six registers of a hop, as in the specification, section Crossbar\
  and find hop. Hop 0-1 runs from every requester's address register to the request station of the target, hop 1-2\
  from the station to the SRAM address, write enable and chip enable, and hop 3-4 from the bank read register to\
  the response station of every requester. The grant row follows the target's combinational grant back to the\
  requesters within the cycle of hop 0-1. It starts at every address register and at the target's arbiter state\
  (its priority mask and the bank's ready register), passes through the logic that both depends on that state and\
  feeds the mask, and ends at any register other than the target's request station and arbiter state."]
append text [station_table "Crossbar stations" $crossbar_stations]
append text [table "Crossbar segments" "6 5 $segment_widths" [concat Target Hop $segment_header] $crossbar_rows]
append text [paragraph $crossbar_reading]

append text "Latency in routed timing\n------------------------\n\n"
append text [paragraph "Every stage of the find hop and of the feedthrough must close within one clk period. Each\
  stage is to keep [format %.0f $stage_floor] ps of setup slack at SS in routed timing, and the margin columns give\
  the slack above that floor."]
append text [table "Worst stage" "24 40 16 16" {Path "Worst stage" "Slack (ps)" "Above floor (ps)"} $summary_rows]
append text [paragraph "The hop table follows an engine's request, so stage 0-1 starts at the engines' address\
  registers alone and stage 3-4 ends at their response stations. Stage 1-2 ends at the SRAM's address, chip enable\
  and write enable and at the bank's other read-stage registers (read and forward), stage 2-3 runs from the SRAM\
  clock and those registers to the read register and the write buffer, and stage 4-5 runs from the response\
  stations to every other register of the engine. Stage 4-5 lies inside the engine, so one figure stands in every\
  row. The worst stage of the hop runs from [path_words $hop_worst], and the worst of the stages that depend on\
  the bank from [path_words $bank_worst]."]
append text [table "Find hop stages, setup slack at SS (ps)" "12 9 9 9 9 9 10 11 14" \
  {Bank 0-1 1-2 2-3 3-4 4-5 Worst "Above floor" "Under floor"} $hop_rows]
append text [paragraph "The feedthrough's stages are the three segments of its table above, clock gates included."]
append text [table "Feedthrough stages, setup slack at SS" "8 26 26 16 16" \
  {Stage From To "Slack (ps)" "Above floor (ps)"} $feedthrough_stage_rows]

# written only once every figure is in
set file [open $output_path.new w]
puts -nonewline $file [string trimright $text]\n
close $file
file rename -force $output_path.new $output_path
puts "bus plan written to $output_path"
