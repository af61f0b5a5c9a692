source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] late_settings.tcl]

read_layout placed.odb {ss ff}
read_constraints
set_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_balance.tcl]

# sram clock pins
# the tree builder would give the srams a macro tree of their own, clocked well before the flops;
# they leave their nets while the register tree is built and get chains of their own afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $sram_clock_pin] disconnect
    lappend sram_clocks [$inst getName]
  }
}
puts "[llength $sram_clocks] sram clock pins taken off the tree"

# gate clones
# the tree builder gives each gate one subtree, and a gate whose flops spread across the die got
# leaf nets that ran 90 um (cor_flip behind the output gate, run R12); the flops of a gate are split
# in halves across the wider side until each part fits gate_clone_span both ways, and every part
# gets a clone of the gate in its middle
proc split_loads {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$::gate_clone_span * $::dbu}]
  if {($width <= $limit && $height <= $limit && [llength $loads] <= $::gate_clone_flops) || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  concat [split_loads [lrange $loads 0 [expr {$half - 1}]]] [split_loads [lrange $loads $half end]]
}

proc move_to_middle {inst group} {
  $inst setLocation [middle [lmap load $group { lindex $load 1 }]] [middle [lmap load $group { lindex $load 2 }]]
  $inst setPlacementStatus PLACED
}

set cloned 0
foreach gate [lmap inst [$block getInsts] { expr {[is_gate $inst] ? $inst : [continue]} }] {
  set loads {}
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set parts [split_loads $loads]
  move_to_middle $gate [lindex $parts 0]
  set part 0
  foreach group [lrange $parts 1 end] {
    incr part
    set name "[$gate getName]_clone$part"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [pins_of $gate 0] {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [lindex [pins_of $clone 1] 0] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    move_to_middle $clone $group
    incr cloned
  }
  if {[llength $parts] > 1} {
    puts "[$gate getName]: [llength $loads] flops in [llength $parts] parts"
  }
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
set_propagated_clock [all_clocks]
stamp "register tree"

# the delay chain that the tree builder put ahead of the register tree balanced it against the gate tree
set register_root [$block findNet $register_tree_net]
set register_buffer [[driver $register_root] getInst]
set delays {}
set feed [[lindex [pins_of $register_buffer 0] 0] getNet]
while {[driver $feed] ne "NULL" && [string match delaybuf* [[[driver $feed] getInst] getName]]} {
  set delay [[driver $feed] getInst]
  lappend delays $delay
  set feed [[lindex [pins_of $delay 0] 0] getNet]
}
set register_input [lindex [pins_of $register_buffer 0] 0]
$register_input disconnect
$register_input connect $feed
foreach delay $delays {
  set net [output_net $delay]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}
puts "[llength $delays] delay buffers removed ahead of the register tree"
# the builder's other delay buffers balanced the gates' subtrees, which are taken out below
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} {
    continue
  }
  set input [[lindex [pins_of $inst 0] 0] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "$bypassed other delay buffers of the builder removed"

# flat gates
# the builder hung a subtree of its own under every gate, which took 45 to 56 ps from the gate to its
# flops against about 33 ps under a leaf buffer of the register tree (run R14), and left gates up to
# 80 ps late; every gate now drives its flops itself, sized by their count, so that a gate and its
# flops take about what a leaf buffer and its flops take. the subtree's buffers and dummy loads go
proc under_net {net} {
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        if {[output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers
}

set flattened 0
set gate_count 0
foreach gate [lmap inst [$block getInsts] { expr {[is_gate $inst] ? $inst : [continue]} }] {
  set gclk [output_net $gate]
  if {$gclk eq "NULL"} {
    continue
  }
  lassign [under_net $gclk] sinks buffers
  foreach iterm $sinks {
    if {[$iterm getNet] ne $gclk} {
      $iterm disconnect
      $iterm connect $gclk
    }
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr flattened
  }
  foreach {limit master} $gate_masters {
    if {[llength $sinks] <= $limit} {
      break
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  incr gate_count
}
puts "$gate_count gates drive their flops themselves; $flattened buffers of their subtrees removed"

# the flops of each clock gate on the clk tree, and the free flops on the register tree itself
proc register_groups {register_root clock_pins} {
  set tree {}
  set pending [list $register_root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set tree $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [tree_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  set free {}
  set gated {}
  dict for {iterm time} $clock_pins {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_gate $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $tree $net]} {
      lappend free $time
      continue
    }
    set gate [gate_of $net]
    if {$gate ne "" && [clock_port [[$gate findITerm CLK] getNet]] eq "clk"} {
      dict lappend gated $gate $time
    }
  }
  list $free $gated
}

# chains
# every sram hangs on a chain of clock buffers of its own, whose first buffer sits at the driver of a
# register tree net and whose length sets the sram's arrival; each chain loads the register tree with
# one buffer input, so the tree keeps the builder's balance. a chain keeps one buffer in every
# chain_segment of its length, for the slew at its end

set chains {}
set chain_master [[ord::get_db] findMaster $chain_buffer]
set chain_end_master [[ord::get_db] findMaster $clock_root_buffer]

# paths round the srams
# a chain that ran straight over the forest store srams had its last buffer legalized off their far
# edge, and the wire to it was routed 195 um long for a 57 um step (run R14); chains follow a shortest
# path round the srams and their halos on a grid of chain_grid um, and are measured along it
set chain_grid_dbu [expr {int($chain_grid * $dbu)}]
set die [$block getDieArea]
set grid_columns [expr {[$die xMax] / $chain_grid_dbu + 1}]
set grid_rows [expr {[$die yMax] / $chain_grid_dbu + 1}]
set halo_dbu [expr {int($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set i 0} {$i < $grid_columns} {incr i} {
    set cx [expr {($i + 0.5) * $chain_grid_dbu}]
    if {$cx < [$box xMin] - $halo_dbu || $cx > [$box xMax] + $halo_dbu} {
      continue
    }
    for {set j 0} {$j < $grid_rows} {incr j} {
      set cy [expr {($j + 0.5) * $chain_grid_dbu}]
      if {$cy >= [$box yMin] - $halo_dbu && $cy <= [$box yMax] + $halo_dbu} {
        set ::blocked($i,$j) 1
      }
    }
  }
}

proc grid_cell {x y} {
  list [expr {int($x / $::chain_grid_dbu)}] [expr {int($y / $::chain_grid_dbu)}]
}

# steps from every free cell to the sink's cell, kept for each sink
proc sink_field {sx sy} {
  lassign [grid_cell $sx $sy] si sj
  set name ::field_${si}_$sj
  if {[array exists $name]} {
    return $name
  }
  upvar #0 $name steps
  set steps($si,$sj) 0
  set queue [list $si $sj]
  set head 0
  while {$head < [llength $queue]} {
    set i [lindex $queue $head]
    set j [lindex $queue [expr {$head + 1}]]
    incr head 2
    set next [expr {$steps($i,$j) + 1}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $::grid_columns || $nj >= $::grid_rows ||
          [info exists steps($ni,$nj)] || [info exists ::blocked($ni,$nj)]} {
        continue
      }
      set steps($ni,$nj) $next
      lappend queue $ni $nj
    }
  }
  return $name
}

# steps from a start cell, which may sit in a halo itself
proc start_steps {name i j} {
  upvar #0 $name steps
  if {[info exists steps($i,$j)]} {
    return $steps($i,$j)
  }
  set best ""
  foreach {di dj} {1 0 -1 0 0 1 0 -1} {
    set key "[expr {$i + $di}],[expr {$j + $dj}]"
    if {[info exists steps($key)] && ($best eq "" || $steps($key) + 1 < $best)} {
      set best [expr {$steps($key) + 1}]
    }
  }
  return $best
}

# length in um of the path from a start to a sink round the srams
proc around {x y sx sy} {
  set name [sink_field $sx $sy]
  set steps [start_steps $name {*}[grid_cell $x $y]]
  set straight [distance $x $y $sx $sy]
  if {$steps eq ""} {
    return $straight
  }
  expr {max($straight, $steps * $::chain_grid)}
}

# places on the path round the srams, a fraction of the way from the start to the sink
proc path_place {x y sx sy fraction} {
  set name [sink_field $sx $sy]
  upvar #0 $name steps
  lassign [grid_cell $x $y] i j
  set total [start_steps $name $i $j]
  if {$total eq "" || $total == 0} {
    return [list [expr {int($x + ($sx - $x) * $fraction)}] [expr {int($y + ($sy - $y) * $fraction)}]]
  }
  set wanted [expr {int(round($total * $fraction))}]
  set taken 0
  if {![info exists steps($i,$j)]} {
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists steps($key)] && $steps($key) + 1 == $total} {
        set i [expr {$i + $di}]
        set j [expr {$j + $dj}]
        break
      }
    }
    set taken 1
  }
  if {$wanted == 0} {
    return [list $x $y]
  }
  while {$taken < $wanted && $steps($i,$j) > 0} {
    # straight runs first, so that a path turns as seldom as it can
    set here $steps($i,$j)
    foreach {di dj} [expr {abs($sx - $x) >= abs($sy - $y) ? {1 0 -1 0 0 1 0 -1} : {0 1 0 -1 1 0 -1 0}}] {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists steps($key)] && $steps($key) == $here - 1} {
        set i [expr {$i + $di}]
        set j [expr {$j + $dj}]
        break
      }
    }
    incr taken
  }
  list [expr {int(($i + 0.5) * $::chain_grid_dbu)}] [expr {int(($j + 0.5) * $::chain_grid_dbu)}]
}

proc chain_floor {x y sx sy} {
  expr {max(1, int(ceil([around $x $y $sx $sy] / $::chain_segment)))}
}

proc unchain {name} {
  set block [ord::get_db_block]
  lassign [dict get $::chains $name] sink source count
  $sink disconnect
  for {set index 0} {$index < $count} {incr index} {
    set inst [$block findInst "${name}_chain$index"]
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# builds count buffers from the source net to the sink pin, at least one a segment; returns the count
proc chain {name sink source count {start ""}} {
  set block [ord::get_db_block]
  # an sram's clock pin takes 25 fF, so its chain ends in the root buffer
  set last [expr {[[[$sink getInst] getMaster] isBlock] ? $::chain_end_master : $::chain_master}]
  if {$start eq ""} {
    set start [source_place $source]
  }
  lassign $start x y
  lassign [sink_place $sink] sx sy
  set count [expr {max($count, [chain_floor $x $y $sx $sy])}]
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == $count - 1 ? $last : $::chain_master}]
    set inst [odb::dbInst_create $block $master "${name}_chain$index"]
    $inst setLocation {*}[path_place $x $y $sx $sy [expr {double($index) / $count}]]
    $inst setPlacementStatus PLACED
    [lindex [pins_of $inst 0] 0] connect $net
    set net [odb::dbNet_create $block "${name}_chain${index}_clk"]
    [lindex [pins_of $inst 1] 0] connect $net
  }
  $sink connect $net
  dict set ::chains $name [list $sink $source $count $start]
  return $count
}

proc source_place {net} {
  if {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  [[driver $net] getInst] getLocation
}

proc sink_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [pin_centre $iterm]
  }
  [$iterm getInst] getLocation
}

# a chain of n buffers over l um takes about n * chain_buffer_ps + gate_tap_ps_per_um * l at ss
proc chain_delay {count length} {
  expr {$count * $::chain_buffer_ps + $::gate_tap_ps_per_um * $length}
}

# the latest source that a chain from it can bring to the wanted arrival, with the distance charged
# again so that near sources win; the clock port is one more source, behind its two buffers. where no
# source is early enough, the least late one serves
proc choose_source {taps port_net x y wanted hung} {
  global gate_tap_ps_per_um gate_tap_limit chain_buffer_ps
  set sources [list [list $port_net $::port_source_ps [list [source_place $port_net]]]]
  foreach tap $taps {
    if {![dict exists $hung [lindex $tap 0]] || [dict get $hung [lindex $tap 0]] < $gate_tap_limit} {
      lappend sources $tap
    }
  }
  set best ""
  set best_cost 1e30
  set latest ""
  set latest_spare -1e30
  foreach source $sources {
    lassign $source net time points
    set length 1e30
    foreach point $points {
      lassign $point tx ty
      set here [around $tx $ty $x $y]
      if {$here < $length} {
        set length $here
        set start $point
      }
    }
    set floor [chain_floor {*}$start $x $y]
    set spare [expr {$wanted - $time - [chain_delay $floor $length]}]
    set choice [list $net $time [expr {$floor + max(0, int(round($spare / $chain_buffer_ps)))}] $start]
    if {$spare > $latest_spare} {
      set latest_spare $spare
      set latest $choice
    }
    if {$spare < -0.5 * $chain_buffer_ps} {
      continue
    }
    set cost [expr {$spare + $gate_tap_ps_per_um * $length}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $choice
    }
  }
  expr {$best eq "" ? $latest : $best}
}

# a chain taken down and built again from the source that best meets the wanted arrival
proc rechain {name taps port_net wanted hung_name} {
  upvar $hung_name hung
  lassign [dict get $::chains $name] sink source count
  dict incr hung $source -1
  unchain $name
  lassign [choose_source $taps $port_net {*}[sink_place $sink] $wanted $hung] net time count start
  dict incr hung $net
  chain $name $sink $net $count $start
}

set port_net [[$block findBTerm clk] getNet]
set clock_pins [arrivals */CLK]
lassign [register_groups $register_root $clock_pins] free gated
set target [mean $free]
puts [format "register tree mean arrival %.1f ps over %d flops" $target [llength $free]]
set taps [tree_taps $register_root $clock_pins [arrivals {clkbuf_*/A}]]
set hung {}
set old_nets {}


# clock port fanout
# chains that start at the port share it: on the port net alone 134 chains gave 115 fF and a 368 ps
# slew (an earlier tree that hung gates on chains). where more than port_fanout_limit loads remain,
# the port drives a root buffer, which drives one buffer for every port_fanout_limit loads, all beside
# the port
set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
if {[llength $port_loads] > $port_fanout_limit} {
  lassign [source_place $port_net] px py
  set port_master [[ord::get_db] findMaster $clock_root_buffer]
  set root [odb::dbInst_create $block $port_master clkport_root]
  $root setLocation $px $py
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clkport_root_clk]
  [lindex [pins_of $root 1] 0] connect $root_net
  set loads [lsort -integer -index 1 [lmap iterm $port_loads { list $iterm {*}[sink_place $iterm] }]]
  set groups [expr {int(ceil(double([llength $loads]) / $port_fanout_limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block $port_master clkport_$group]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [lindex [pins_of $buffer 0] 0] connect $root_net
    set net [odb::dbNet_create $block clkport_${group}_clk]
    [lindex [pins_of $buffer 1] 0] connect $net
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      if {[regexp {^(.*)_chain0$} [[$iterm getInst] getName] -> owner] && [dict exists $chains $owner]} {
        dict set chains $owner [lreplace [dict get $chains $owner] 1 1 $net]
      }
    }
  }
  [lindex [pins_of $root 0] 0] connect $port_net
  # later chains from the port start at the first port buffer
  set port_net [$block findNet clkport_0_clk]
  puts "[llength $port_loads] loads of the clock port behind clkport_root and $groups port buffers"
}

# leaf balance
# every clock gate and every leaf buffer of the register tree drives flops; each is a group whose
# arrival is the middle of its flops'. a group earlier than the target gets pad buffers in series
# ahead of its input, placed beside it, one for every pad_ps that it is early, so that no wire grows;
# groups later than the target stay as they are. the target is the pad_target quantile of the groups'
# arrivals, so that the few latest groups do not set every other group's insertion
set pads {}
set pad_master [[ord::get_db] findMaster $pad_buffer]
set hoisted {}
set groups [leaf_groups]

# register tree delay
# the builder's delay buffers ahead of the register tree balanced it against the gates' subtrees, which
# are gone; root buffers in series ahead of the register tree now bring its groups' median to the
# gates' median, where the gates are later
set gate_middles {}
set leaf_middles {}
dict for {name times} $groups {
  if {[is_gate [$block findInst $name]]} {
    lappend gate_middles [centre $times]
  } else {
    lappend leaf_middles [centre $times]
  }
}
set behind [expr {[quantile $gate_middles 0.5] - [quantile $leaf_middles 0.5]}]
set delays [expr {max(0, min($register_delay_limit, int(round($behind / $register_delay_ps))))}]
puts [format "gates' median %.1f ps after the register tree's: %d root buffers ahead of the register tree" $behind $delays]
if {$delays > 0} {
  set input [lindex [pins_of $register_buffer 0] 0]
  set feed [$input getNet]
  lassign [$register_buffer getLocation] x y
  $input disconnect
  for {set index 0} {$index < $delays} {incr index} {
    set inst [odb::dbInst_create $block $chain_end_master clkregs_delay$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [lindex [pins_of $inst 0] 0] connect $feed
    set feed [odb::dbNet_create $block clkregs_delay${index}_clk]
    [lindex [pins_of $inst 1] 0] connect $feed
  }
  $input connect $feed
  set groups [leaf_groups]
}
leaf_figures $groups $pad_target
set target [quantile [lmap {name times} $groups { centre $times }] $pad_target]
for {set pass 0} {$pass < $pad_passes} {incr pass} {
  set clock_pins [arrivals {*/CLK clkbuf_*/A *_pad0/A}]
  set taps [tree_taps $register_root $clock_pins $clock_pins]
  set changed [leaf_pass $groups $target]
  set groups [leaf_groups]
  puts [format "pass %d: target %.1f ps, %d groups changed, %d pads" $pass $target $changed \
    [tcl::mathop::+ 0 {*}[dict values $pads]]]
  leaf_figures $groups $pad_target
  if {!$changed} {
    break
  }
}
stamp "leaf balance"

# sram clock chains
# each sram is first timed at the earliest flop that launches one of its inputs. it stays that late,
# so that the 50 ps of hold that its inputs need is not made worse, unless its read paths then keep
# less than sram_setup_margin; it then moves earlier by what they lack, as far as its input paths
# keep the same margin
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

proc sram_arrival {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq $::sram_clock_pin} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no clock pin on $name"
}

set clock_pins [arrivals {*/CLK clkbuf_*/A}]
set taps [tree_taps $register_root $clock_pins $clock_pins]
set earliest_launch {}
set first_wanted {}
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
  set wanted [tcl::mathfunc::min {*}$launch]
  dict set earliest_launch $name $wanted
  set pin [$inst findITerm $sram_clock_pin]
  lassign [choose_source $taps $port_net {*}[sink_place $pin] $wanted $hung] net time count start
  dict incr hung $net
  chain $name $pin $net $count $start
}
estimate_parasitics -placement

# the second chain is aimed by what the first one missed
set sram_wanted {}
foreach name $sram_clocks {
  set arrival [sram_arrival $name]
  set input_slack [worst_slack $name input]
  set output_slack [worst_slack $name output]
  set earliest [dict get $earliest_launch $name]
  set wanted [expr {min($arrival, $earliest)}]
  set read_slack [expr {$output_slack + $arrival - $wanted}]
  set write_slack [expr {$input_slack - $arrival + $wanted}]
  if {$read_slack < $sram_setup_margin} {
    set wanted [expr {$wanted - max(0.0, min($sram_setup_margin - $read_slack, $write_slack - $sram_setup_margin))}]
  }
  dict set sram_wanted $name $wanted
  rechain $name $taps $port_net [expr {$wanted - ($arrival - $earliest)}] hung
  lassign [dict get $chains $name] sink source count
  puts [format "%s: slack %.1f ps in, %.1f ps out at %.1f ps on its first chain; %.1f ps wanted, earliest launching flop at %.1f ps; %d chain buffers from %s" \
    $name $input_slack $output_slack $arrival $wanted $earliest $count [$source getName]]
}

stamp "sram chains"

# legal placement of the tree
global_connect
detailed_placement
check_placement -verbose
check_supplies

# tree figures with propagated clocks, before the port budgets are taken from it
leaf_figures [leaf_groups] $pad_target
foreach name $sram_clocks {
  puts [format "%s clocked at %.1f ps against %.1f ps wanted" $name [sram_arrival $name] [dict get $sram_wanted $name]]
}
puts "[llength [dict keys $chains]] chains of $chain_buffer, [tcl::mathop::+ {*}[lmap {name chain} $chains { lindex $chain 2 }]] buffers"
report_clock_skew > $build/clock_tree_skew.rpt
report_clock_latency > $build/clock_tree_latency.rpt
report_timing_summary $build/clock_tree_timing.rpt

stamp "placement"
write_db $build/clock_tree.odb
