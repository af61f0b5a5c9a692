source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout placed.odb {ss ff}
read_constraints
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc pins_of {inst output} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != $output ? [continue] : $iterm}
  }
}

proc output_net {inst} {
  [lindex [pins_of $inst 1] 0] getNet
}

# sram clock pins
# the tree builder would give the srams a macro tree of their own, clocked well before the flops;
# they leave their nets while the register tree is built and join it again at an earlier tap
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $sram_clock_pin] disconnect
    lappend sram_clocks [$inst getName]
  }
}
puts "[llength $sram_clocks] sram clock pins taken off the tree"

# wide gated branches
# a gate whose flops spread across the die got one subtree from one tap, which put the correction
# registers at 345 to 417 ps against a port register mean of 322 ps (run R5); such a gate is cloned
# so that each clone takes a stretch of its flops along the longer side and a tap of its own
set dbu [$block getDbUnitsPerMicron]
set cloned 0
foreach gate [lmap inst [$block getInsts] { expr {[is_gate $inst] ? $inst : [continue]} }] {
  set output [output_net $gate]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set span [expr {max($width, $height)}]
  set parts [expr {int(ceil($span / $gate_clone_span))}]
  if {$parts < 2} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} {
      break
    }
    set name "[$gate getName]_clone$part"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [pins_of $gate 0] {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [lindex [pins_of $clone 1] 0] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
  # the original keeps the first stretch and moves to its middle
  set group [lrange $loads 0 [expr {$size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  puts [format "%s: %d flops over %.1f x %.1f um in %d parts" [$gate getName] [llength $loads] $width $height $parts]
}
puts "$cloned gate clones added"
global_connect
detailed_placement

# register tree
# the platform's clock wire estimate is 51 ohm/um, m5 has 19
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# gated branches
# the tree builder hangs the clock gates on a tree of its own and balances it against the register
# tree by its own estimates, which left gated flops 250 to 350 ps ahead of the others; each gate
# moves to the register tree net whose arrival puts its own flops at the register tree's mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the delay chain that the tree builder put ahead of the register tree balanced it against the gate tree
set register_root [$block findNet $register_tree_net]
set register_buffer [[driver $register_root] getInst]
set chain {}
set feed [[lindex [pins_of $register_buffer 0] 0] getNet]
while {[driver $feed] ne "NULL" && [string match delaybuf* [[[driver $feed] getInst] getName]]} {
  set delay [[driver $feed] getInst]
  lappend chain $delay
  set feed [[lindex [pins_of $delay 0] 0] getNet]
}
set register_input [lindex [pins_of $register_buffer 0] 0]
$register_input disconnect
$register_input connect $feed
foreach delay $chain {
  set net [output_net $delay]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}
puts "[llength $chain] delay buffers removed ahead of the register tree"
estimate_parasitics -placement

# the gate behind each flop, or none
proc gate_of {net} {
  set source [driver $net]
  if {$source eq "NULL"} {
    return ""
  }
  set inst [$source getInst]
  if {[is_gate $inst]} {
    return $inst
  }
  if {[is_buffer $inst]} {
    return [gate_of [[lindex [pins_of $inst 0] 0] getNet]]
  }
  return ""
}

# arrivals in ps at the slow corner, by pin
proc arrivals {pattern} {
  set found {}
  foreach pin [get_pins -quiet $pattern] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      dict set found [sta::sta_to_db_pin $pin] $time
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# nets of the register tree with the mean arrival at their loads and the place of their driver
proc tree_taps {register_root clock_pins buffer_pins} {
  set taps {}
  set pending [list $register_root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      foreach table [list $clock_pins $buffer_pins] {
        if {[dict exists $table $iterm]} {
          lappend times [dict get $table $iterm]
        }
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
    if {[llength $times]} {
      lassign [[[driver $net] getInst] getLocation] x y
      lappend taps [list $net [mean $times] $x $y]
    }
  }
  return $taps
}

# one pass measures the tree, then moves every gate; the second pass corrects for the loads that
# the first one added to the taps
proc place_gates {register_root} {
  global gate_tap_ps_per_um gate_tap_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set clock_pins [arrivals */CLK]
  set buffer_pins [arrivals {clkbuf_*/A delaybuf_*/A}]
  set free {}
  set gated {}
  dict for {iterm time} $clock_pins {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      continue
    }
    set gate [gate_of [$iterm getNet]]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set target [mean $free]
  puts [format "register tree mean arrival %.1f ps over %d flops" $target [llength $free]]

  set taps [tree_taps $register_root $clock_pins $buffer_pins]

  set old_nets {}
  set errors {}
  set nested 0
  # the gates with most flops choose first; a net takes at most gate_tap_limit gates and srams
  set hung {}
  set order [lsort -integer -decreasing -index 1 [lmap {gate times} $gated { list $gate [llength $times] }]]
  foreach entry $order {
    set gate [lindex $entry 0]
    set times [dict get $gated $gate]
    set pin [$gate findITerm CLK]
    set old_net [$pin getNet]
    # a gate behind another gate keeps its place, since a move would bypass the outer gate
    if {[gate_of $old_net] ne ""} {
      incr nested
      continue
    }
    set offset [expr {[mean $times] - [dict get $clock_pins $pin]}]
    set wanted [expr {$target - $offset}]
    lassign [$gate getLocation] gx gy
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net time x y
      if {[dict exists $hung $net] && [dict get $hung $net] >= $gate_tap_limit} {
        continue
      }
      set distance [expr {double(abs($x - $gx) + abs($y - $gy)) / $dbu}]
      set cost [expr {abs($time - $wanted) + $gate_tap_ps_per_um * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_time $time
      }
    }
    if {$best eq ""} {
      error "no register tree net for [$gate getName]"
    }
    dict incr hung $best
    if {$best ne $old_net} {
      $pin disconnect
      $pin connect $best
      lappend old_nets $old_net
    }
    lappend errors [expr {$best_time - $wanted}]
  }
  puts "$nested gates behind other gates left in place"
  puts [format "%d gates on the register tree, tap error %.1f to %.1f ps" [llength $errors] \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  return $old_nets
}

set old_tree [place_gates $register_root]

# the gate tree now drives nothing but the tree builder's dummy loads
set removed 0
set gone {}
set pending [lsort -unique $old_tree]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $gone $net]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]} }]
  set dummies [lmap inst $loads { expr {[is_buffer $inst] && [output_net $inst] eq "NULL" ? $inst : [continue]} }]
  if {[llength $dummies] != [llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  foreach inst $dummies {
    odb::dbInst_destroy $inst
    incr removed
  }
  set source [driver $net]
  dict set gone $net 1
  odb::dbNet_destroy $net
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set inst [$source getInst]
    set input [[lindex [pins_of $inst 0] 0] getNet]
    odb::dbInst_destroy $inst
    incr removed
    lappend pending $input
  }
}
puts "$removed buffers of the gate tree removed"
place_gates $register_root

# sram clock taps
# each sram is first timed on the register tree net that best meets the earliest flop launching one of
# its inputs. it stays that late, so that the 50 ps of hold that its inputs need is not made worse,
# unless its read paths then keep less than sram_setup_margin; it then moves earlier by what they
# lack, as far as its input paths keep the same margin
proc launching_flops {inst} {
  set pending [lmap iterm [pins_of $inst 0] {
    expr {[[$iterm getMTerm] getName] eq $::sram_clock_pin ? [continue] : $iterm}
  }]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set cell [$source getInst]
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set clock [$cell findITerm CLK]
    if {$clock ne "NULL"} {
      lappend found $clock
    } elseif {![[$cell getMaster] isBlock]} {
      lappend pending {*}[pins_of $cell 0]
    }
  }
  return $found
}

# the worst setup slack in ps over the sram's pins of one direction
proc worst_slack {name direction} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] eq $::sram_clock_pin} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed $direction pin on $name"
  }
  return $worst
}

proc choose_tap {taps x y wanted hung} {
  global gate_tap_ps_per_um gate_tap_limit
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net time tx ty
    if {[dict exists $hung $net] && [dict get $hung $net] >= $gate_tap_limit} {
      continue
    }
    set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
    set cost [expr {($wanted eq "" ? 0.0 : abs($time - $wanted)) + $gate_tap_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $time $distance]
      set best_cost $cost
    }
  }
  return $best
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

estimate_parasitics -placement
set clock_pins [arrivals */CLK]
set taps [tree_taps $register_root $clock_pins [arrivals {clkbuf_*/A delaybuf_*/A}]]
# the gates already hung on each net count against its limit
set hung {}
foreach tap $taps {
  set net [lindex $tap 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
      dict incr hung $net
    }
  }
}

# first taps, to time the srams' paths
set earliest_launch {}
foreach name $sram_clocks {
  set inst [$block findInst $name]
  set launch {}
  foreach clock [launching_flops $inst] {
    if {[dict exists $clock_pins $clock]} {
      lappend launch [dict get $clock_pins $clock]
    }
  }
  if {![llength $launch]} {
    error "no clocked flop launches the inputs of $name"
  }
  dict set earliest_launch $name [tcl::mathfunc::min {*}$launch]
  set pin [$inst findITerm $sram_clock_pin]
  lassign [choose_tap $taps {*}[pin_centre $pin] [dict get $earliest_launch $name] {}] net
  $pin connect $net
}
estimate_parasitics -placement

set moves {}
foreach name $sram_clocks {
  set inst [$block findInst $name]
  set arrival ""
  foreach sram_pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $sram_pin lib_pin_name] eq $sram_clock_pin} {
      set arrival [get_property $sram_pin arrival_max_rise]
    }
  }
  set input_slack [worst_slack $name input]
  set output_slack [worst_slack $name output]
  set earliest [dict get $earliest_launch $name]
  set wanted [expr {min($arrival, $earliest)}]
  set read_slack [expr {$output_slack + $arrival - $wanted}]
  set write_slack [expr {$input_slack - $arrival + $wanted}]
  if {$read_slack < $sram_setup_margin} {
    set wanted [expr {$wanted - max(0.0, min($sram_setup_margin - $read_slack, $write_slack - $sram_setup_margin))}]
  }
  dict set moves $name [list $wanted $arrival $input_slack $output_slack $earliest]
}
foreach name $sram_clocks {
  [[$block findInst $name] findITerm $sram_clock_pin] disconnect
}
dict for {name figures} $moves {
  lassign $figures wanted arrival input_slack output_slack earliest
  set pin [[$block findInst $name] findITerm $sram_clock_pin]
  set best [choose_tap $taps {*}[pin_centre $pin] $wanted $hung]
  if {$best eq ""} {
    error "no register tree net for $name"
  }
  lassign $best net time distance
  $pin connect $net
  dict incr hung $net
  puts [format "%s: slack %.1f ps in, %.1f ps out at %.1f ps; clocked from %s at about %.1f ps against %.1f wanted, %.1f ps ahead of its earliest launching flop (%.1f um away)" \
    $name $input_slack $output_slack $arrival [$net getName] $time $wanted [expr {$earliest - $time}] $distance]
}

# legal placement of the tree
global_connect
detailed_placement
check_placement -verbose
check_supplies

# tree figures with propagated clocks, before the port budgets are taken from it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/clock_tree_skew.rpt
report_clock_latency > $build/clock_tree_latency.rpt
report_timing_summary $build/clock_tree_timing.rpt

write_db $build/clock_tree.odb
