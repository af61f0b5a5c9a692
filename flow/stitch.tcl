source [file join [file dirname [info script]] load.tcl]

read_layout place_global.odb

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set gate [$source getInst]
    set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$gate findITerm $input] getNet]
  }
  error "no clock port reaches [$inst getName]"
}

# a first synchronizer stage takes its d from another clock's flop or from an asynchronous reset,
# through inverters and buffers at most
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n presetn}} {
        return 1
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    set cell [$source getInst]
    if {[is_flop $cell]} {
      return [expr {[clock_port $cell] ne $domain}]
    }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# a buffer at each scan port, as buffer_ports gave the others before the chains existed
proc port_buffer {bterm input output} {
  set master [[ord::get_db] findMaster [lindex $::pass_buffer 0]]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm [lindex $::pass_buffer 1]] connect $input
  [$buffer findITerm [lindex $::pass_buffer 2]] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set domain [clock_port $inst]
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
  }
}

# chains by location: vertical stripes west to east, each walked north and back south so that
# both ends lie near the scan ports on the south edge
set index 0
foreach {domain count} $scan_chains {
  if {![dict exists $flops $domain]} {
    error "no scan flops on $domain"
  }
  set members [lsort -integer -index 0 [dict get $flops $domain]]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lmap entry [lsort -integer -index 1 [lrange $members $first $last]] { lindex $entry 2 }]
    set order {}
    set back {}
    foreach {outward inward} $stripe {
      lappend order $outward
      if {$inward ne ""} {
        lappend back $inward
      }
    }
    set order [concat $order [lreverse $back]]

    # a chain must not end on a synchronizer's first stage
    set end [llength $order]
    while {[first_stage [lindex $order end] $domain]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      if {[incr end -1] == 0} {
        error "chain $index holds only first synchronizer stages"
      }
    }

    set input [$block findBTerm scan_in\[$index\]]
    set net [odb::dbNet_create $block scan_in_${index}_chain]
    port_buffer $input [port_net scan_in\[$index\]] $net
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }

    set output [$block findBTerm scan_out\[$index\]]
    set old [$output getNet]
    $output disconnect
    set port [odb::dbNet_create $block scan_out_${index}_port]
    $output connect $port
    port_buffer $output $net $port
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    puts "chain $index on $domain: [llength $order] flops"
    incr index
  }
}
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$index != $ports} {
  error "$index chains for $ports scan ports"
}

read_constraints
check_constraints

write_db $build/stitched.odb
