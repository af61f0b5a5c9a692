# clock tree procedures, shared by the clock tree stage and the global route stage: the tree's nets
# and buffers, arrivals at its pins, leaf groups and their balance by pads and hoists, and the
# moves of cells that global routes make late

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

proc middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc centre {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {x1 y1 x2 y2} {
  expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# arrivals in ps at the slow corner, by pin
# with the parasitics of the stage: placement estimates until the nets are globally routed
set arrival_parasitics placement
proc arrivals {pattern} {
  estimate_parasitics -$::arrival_parasitics
  set found {}
  foreach pin [get_pins -quiet $pattern] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      dict set found [sta::sta_to_db_pin $pin] $time
    }
  }
  return $found
}

# the gate behind a clock net, or none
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

# the port that a clock net comes from, through buffers and gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[lindex [pins_of $inst 0] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# a buffer of the register tree, not of a chain or the port fanout
proc tree_buffer {inst} {
  expr {[is_buffer $inst] && ![string match *_chain* [$inst getName]] &&
    ![string match clkport_* [$inst getName]] && [output_net $inst] ne "NULL"}
}

# nets of the register tree, with the mean arrival at their loads and the places of their driver and
# of the tree buffers that they drive, where a chain may start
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
      if {[tree_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
    if {[llength $times]} {
      set points [list [[[driver $net] getInst] getLocation]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
          lappend points [[$iterm getInst] getLocation]
        }
      }
      lappend taps [list $net [mean $times] $points]
    }
  }
  return $taps
}

proc leaf_groups {} {
  set clock_pins [arrivals */CLK]
  set groups {}
  set other {}
  dict for {iterm time} $clock_pins {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_gate $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {$source eq "NULL"} {
      continue
    }
    set inst [$source getInst]
    set name [$inst getName]
    if {![dict exists $groups $name] && ![dict exists $other $name]} {
      # flops of the other clocks are no group of this tree
      if {[clock_port [[group_input $inst] getNet]] ne "clk"} {
        dict set other $name 1
      }
    }
    if {![dict exists $other $name]} {
      dict lappend groups $name $time
    }
  }
  return $groups
}

proc group_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  lindex [pins_of $inst 0] 0
}

proc quantile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}

proc leaf_figures {groups fraction} {
  set middles [lmap {name times} $groups { centre $times }]
  set latest [lrange [lsort -real -decreasing -index 1 [lmap {name times} $groups { list $name [centre $times] [llength $times] }]] 0 5]
  puts "latest groups: [join [lmap entry $latest { format {%s %.1f ps (%d)} {*}$entry }] {, }]"
  set all [concat {*}[dict values $groups]]
  puts [format "%d leaf groups, middles %.1f to %.1f ps (quantile %.2f at %.1f ps), flops %.1f to %.1f ps" \
    [llength $middles] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $fraction \
    [quantile $middles $fraction] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc set_pads {name count} {
  global pads pad_master
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [group_input $inst]
  set have [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
  if {$count == $have} {
    return 0
  }
  # take the old pads out
  if {$have} {
    set first [$block findInst "${name}_pad0"]
    set source [[lindex [pins_of $first 0] 0] getNet]
    $input disconnect
    for {set index 0} {$index < $have} {incr index} {
      set pad [$block findInst "${name}_pad$index"]
      set net [output_net $pad]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
    }
    $input connect $source
  }
  set source [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master "${name}_pad$index"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [lindex [pins_of $pad 0] 0] connect $net
    set net [odb::dbNet_create $block "${name}_pad${index}_clk"]
    [lindex [pins_of $pad 1] 0] connect $net
  }
  $input connect $net
  dict set pads $name $count
  return 1
}

# a late group with no pads moves its input to a register tree net within hoist_reach um of it whose
# loads see the clock early enough, the latest such; at most hoist_limit groups move onto one net, so
# that no tree net is loaded much beyond what the builder sized it for
proc hoist {name error} {
  global taps hoisted hoist_limit hoist_reach
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [group_input $inst]
  if {![dict exists $::clock_pins $input]} {
    return 0
  }
  set now [dict get $::clock_pins $input]
  lassign [$inst getLocation] x y
  set wanted [expr {$now + $error}]
  set best ""
  foreach tap $taps {
    lassign $tap net time points
    if {$time > $wanted || $net eq [$input getNet] || [string match *_pad*_clk [$net getName]] ||
        ([dict exists $hoisted $net] && [dict get $hoisted $net] >= $hoist_limit)} {
      continue
    }
    lassign [lindex $points 0] tx ty
    if {[distance $tx $ty $x $y] > $hoist_reach} {
      continue
    }
    if {$best eq "" || $time > [lindex $best 1]} {
      set best [list $net $time]
    }
  }
  if {$best eq ""} {
    return 0
  }
  $input disconnect
  $input connect [lindex $best 0]
  dict incr hoisted [lindex $best 0]
  return 1
}
# one pass of the leaf balance over groups, against the arrivals in the global clock_pins and the
# register tree nets in the global taps; returns the number of groups changed
proc leaf_pass {groups target} {
  global pads pad_ps pad_hysteresis
  set changed 0
  dict for {name times} $groups {
    set have [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
    # a group moves only when it is off by more than pad_hysteresis of a pad, so that groups whose
    # pads move their neighbours do not swing from pass to pass
    set error [expr {$target - [centre $times]}]
    if {abs($error) < $pad_hysteresis * $pad_ps} {
      continue
    }
    # a late group with no pads is hoisted; one with pads loses some
    if {$error < 0 && $have == 0} {
      incr changed [hoist $name $error]
      continue
    }
    set count [expr {max(0, $have + int(round($error / $pad_ps)))}]
    incr changed [set_pads $name $count]
  }
  return $changed
}

# the pads that the clock tree stage left ahead of each group, from their names
proc pad_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::pad_buffer && [regexp {^(.*)_pad([0-9]+)$} [$inst getName] -> name index]} {
      dict set counts $name [expr {max($index + 1, [dict exists $counts $name] ? [dict get $counts $name] : 0)}]
    }
  }
  return $counts
}

# the cells of the ungated tree of a clock port: every buffer reached from the port through buffers,
# and every gate on such a net, each by its input pin, with the buffer that drives it or none
proc clock_cells {port} {
  set cells {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet] ""]
  while {[llength $pending]} {
    set pending [lassign $pending net parent]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set cells $iterm $parent
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        dict set cells $iterm $parent
        lappend pending [output_net $inst] $iterm
      }
    }
  }
  return $cells
}

# every net below a cell, through buffers
proc nets_below {inst} {
  set found {}
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $load]} {
        lappend pending [output_net $load]
      }
    }
  }
  return $found
}

# moves of cells that global routes make late
# the tree is balanced with placement estimates; a clock net that the global router detours round
# congestion makes the cells behind it late (run R16: a gate tree net given 419 um for a 174 um
# half-perimeter, 202 ps where the estimate read 30 ps). a cell whose own lateness, its lateness less
# its driver's, exceeds threshold ps moves its input to the point of an ungated net of its clock within
# reach um whose arrival there comes nearest to the cell's planned arrival, not later than it by more
# than half a pad; at most limit cells move onto one net. planned holds each cell's input arrival with
# placement estimates and now their present arrivals; lateness is counted from the median shift of
# all the cells, since the global routes move every arrival a little.
# cells behind a pad and sram chain buffers stay; a group's first pad is its head
proc reattach_late {port planned now threshold reach limit} {
  set cells [clock_cells $port]
  set shifts {}
  dict for {iterm parent} $cells {
    if {[dict exists $planned $iterm] && [dict exists $now $iterm]} {
      lappend shifts [expr {[dict get $now $iterm] - [dict get $planned $iterm]}]
    }
  }
  if {![llength $shifts]} {
    error "reattach: no clock cell of $port has a planned and a present arrival"
  }
  set offset [quantile $shifts 0.5]
  set late {}
  dict for {iterm parent} $cells {
    if {![dict exists $planned $iterm] || ![dict exists $now $iterm]} {
      continue
    }
    dict set late $iterm [expr {[dict get $now $iterm] - [dict get $planned $iterm] - $offset}]
  }
  # points of the ungated nets: the driver's output and every buffer input on the net, with their arrivals
  set points {}
  dict for {iterm parent} $cells {
    set inst [$iterm getInst]
    if {[is_gate $inst] || [string match *_chain* [$inst getName]] || [string match *_pad* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    set output [lindex [pins_of $inst 1] 0]
    if {[dict exists $now $output]} {
      lappend points [list $net [dict get $now $output] {*}[$inst getLocation]]
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {![$load isOutputSignal] && [dict exists $now $load] && [is_buffer $other] &&
          ![string match *_pad* [$other getName]] && ![string match *_chain* [$other getName]]} {
        lappend points [list $net [dict get $now $load] {*}[$other getLocation]]
      }
    }
  }
  set moves {}
  dict for {iterm excess} $late {
    set parent [dict get $cells $iterm]
    set own [expr {$parent ne "" && [dict exists $late $parent] ? $excess - [dict get $late $parent] : $excess}]
    set inst [$iterm getInst]
    set name [$inst getName]
    set source [driver [$iterm getNet]]
    if {$own <= $threshold || [string match *_chain* $name] ||
        ($source ne "NULL" && [string match *_pad* [[$source getInst] getName]])} {
      continue
    }
    lappend moves [list $iterm $own]
  }
  set moved 0
  set used {}
  foreach move [lsort -real -decreasing -index 1 $moves] {
    lassign $move iterm own
    set inst [$iterm getInst]
    set wanted [expr {[dict get $planned $iterm] + $offset}]
    lassign [$inst getLocation] x y
    set below {}
    if {![is_gate $inst]} {
      set below [nets_below $inst]
    }
    set best ""
    foreach point $points {
      lassign $point net time px py
      if {$time > $wanted + $::pad_ps / 2 || $net eq [$iterm getNet] || [dict exists $below $net] ||
          ([dict exists $used $net] && [dict get $used $net] >= $limit) ||
          [distance $x $y $px $py] > $reach} {
        continue
      }
      set miss [expr {abs($time - $wanted)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss $time]
      }
    }
    if {$best eq ""} {
      puts [format "reattach: %s %.1f ps late, no net within %.0f um" [$inst getName] $own $reach]
      continue
    }
    lassign $best net miss time
    puts [format "reattach: %s %.1f ps late, from %s to %s (%.1f ps there, %.1f ps wanted)" [$inst getName] \
      $own [[$iterm getNet] getName] [$net getName] $time $wanted]
    $iterm disconnect
    $iterm connect $net
    dict incr used $net
    incr moved
  }
  puts [format "reattach: %d cells of %s moved of %d later than %.0f ps on their own (median shift %.1f ps)" \
    $moved $port [llength $moves] $threshold $offset]
  return $moved
}
