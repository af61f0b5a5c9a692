if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/rinca_ufd
}
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) [thread_count]
}
source [file join [file dirname [info script]] .. flow load.tcl]

set failures 0

proc item {name figure limit verdict} {
  puts [format "%-44s %-44s %-42s %s" $name $figure $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc verdict {pass} {
  expr {$pass ? "PASS" : "FAIL"}
}

# an item that can't be measured fails with the reason below it
proc measure {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name "not measured" "" FAIL
    puts "  $message"
  }
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc area {block master} {
  expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}
}

# taps, endcaps, fill and decap carry no logic
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# final database at both corners
set final_path [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$build/final.odb"}]
set spef_path [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
measure "final database" {
  if {![file exists $final_path]} {
    error "no database $final_path"
  }
  # the kit's rvt ff simple library is a later release whose xor and half-adder arcs don't match
  # the ss cells; only clock figures are taken at ff, and no clock path runs through those cells
  suppress_message STA 1111
  # the srams' one typical view is read at both corners
  suppress_message STA 1140
  # clk and pclk are asynchronous, and every path between them is bounded by set_max_delay
  suppress_message STA 1010
  read_libraries {ss ff}
  read_db $final_path

  if {$spef_path ne ""} {
    if {![file exists $spef_path]} {
      error "no parasitics $spef_path"
    }
    # the port budgets count from the mean arrival of the built tree, and a load that the sdc sets
    # after the spef is timed wrongly until the spef is read again
    read_spef $spef_path
    set clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $spef_path
    set ideal 0
  } else {
    read_constraints
    estimate_parasitics -placement
    set ideal 1
  }
}

# utilization at the floorplan
set floorplan_path [expr {[info exists ::env(TARGETS_FLOORPLAN_DB)] ? $::env(TARGETS_FLOORPLAN_DB) : "$build/floorplan.odb"}]
measure "utilization at the floorplan" {
  if {![file exists $floorplan_path]} {
    error "no database $floorplan_path"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set block [[$floorplan_db getChip] getBlock]
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $block $master]}]
    } elseif {[physical_only $master]} {
      incr taps
    } else {
      set cell_area [expr {$cell_area + [area $block $master]}]
    }
  }
  set core [$block getCoreArea]
  set width [microns $block [$core dx]]
  set height [microns $block [$core dy]]
  set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
  item "utilization at the floorplan ($taps taps out)" \
    [format "%.2f%% (%.1f + %.1f um2 in %.1f um2)" [expr {100 * $utilization}] $cell_area $macro_area [expr {$width * $height}]] \
    [format "%.0f%% +- %.0f point" [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]] \
    [verdict [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}]]

  # the floorplan snaps the height to the macro grid and derives the width from the area,
  # which moves the width off twice the height by up to two grid steps
  set allowed [expr {2 * $macro_grid_y + $macro_grid_x}]
  item "core outline" \
    [format "%.3f x %.3f um (%.3f:1)" $width $height [expr {$width / $height}]] \
    [format "%.0f:1 east-west, +- %.2f um" $core_aspect $allowed] \
    [verdict [expr {$width > $height && abs($width - $core_aspect * $height) <= $allowed}]]
  odb::dbDatabase_destroy $floorplan_db
}

# threshold voltage mix
measure "slvt share" {
  set counts {}
  set excluded 0
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[physical_only $master]} {
      incr excluded
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown]} {
    error "cells of no known flavour: [lsort -unique $unknown]"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {double($slvt) / $total}]
  item "slvt share (taps, endcaps, fill, decap out)" \
    [format "%.1f%% (%d of %d cells, %d left out)" [expr {100 * $share}] $slvt $total $excluded] \
    [format "<= %.0f%%" [expr {100 * $slvt_share}]] \
    [verdict [expr {$share <= $slvt_share}]]
}

# clock tree
if {[info exists ideal] && $ideal} {
  puts "note: no spef given, so parasitics are estimated from placement and clocks are ideal; clock figures are ideal"
}

# the late arrival at a register clock pin of the source edge that makes it rise, less that edge's time
proc latency {pin clock corner} {
  # an ideal clock keeps no arrivals on its network, and the constraints give it no latency
  if {![[sta::find_clock $clock] is_propagated]} {
    return 0.0
  }
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> scene name mark]} {
      continue
    }
    if {$scene eq $corner && $name eq $clock} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [dict get {^ rise v fall} $mark]]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "$clock reaches [get_full_name $pin] at no rising edge at $corner"
  }
  sta::time_sta_ui $latest
}

# short sram name: unit and index
proc sram_label {name} {
  regsub {[./\\]+u_sram[./\\]+u_macro$|[./\\]+u_macro$} $name {} label
  string map {"\\" ""} $label
}

# the register tree's spread, srams aside, at ss
set register_skew_limit 80.0

# the registers whose outputs reach the data inputs of a macro through logic alone
proc launching {macro} {
  if {![info exists ::registers]} {
    set ::registers {}
    foreach cell [all_registers -cells] {
      dict set ::registers [get_full_name $cell] 1
    }
  }
  if {[dict exists $::launchers $macro]} {
    return [dict get $::launchers $macro]
  }
  set inst [[ord::get_db_block] findInst [string map {[ {\[} ] {\]}} $macro]]
  if {$inst eq "NULL"} {
    error "no instance $macro in the database"
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pending $iterm
    }
  }
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set name [string map {\\ {}} [$source getName]]
      if {![$driver isOutputSignal] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $::registers $name]} {
        lappend found $name
      } elseif {![[$source getMaster] isBlock]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend pending $input
          }
        }
      }
    }
  }
  dict set ::launchers $macro $found
  return $found
}
set launchers {}

# the clock network keeps its arrivals only after a full update
if {[info exists ideal]} {
  sta::find_timing -full_update
}

foreach corner {ss ff} {
  foreach clock {clk pclk} {
    measure "$clock insertion delay at $corner" {
      set flops {}
      set srams {}
      foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set instance [$pin instance]
        if {[[$instance cell] name] in $macro_masters} {
          dict set srams [get_full_name $instance] [latency $pin $clock $corner]
        } else {
          dict set flops [get_full_name $instance] [latency $pin $clock $corner]
        }
      }
      if {![dict size $flops]} {
        error "$clock reaches no register"
      }
      set times [dict values $flops]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      item "$clock insertion delay at $corner" \
        [format "%.1f to %.1f ps at %d flops" $earliest $latest [llength $times]] "no limit stated" "NO LIMIT"
      set skew [expr {$latest - $earliest}]
      if {$clock eq "clk" && $corner eq "ss"} {
        item "$clock skew at $corner, srams aside" [format "%.1f ps" $skew] \
          [format "at most %.0f ps" $register_skew_limit] [verdict [expr {$skew <= $register_skew_limit}]]
      } else {
        item "$clock skew at $corner, srams aside" [format "%.1f ps" $skew] "no limit stated" "NO LIMIT"
      }

      # lead of each sram clock pin over the earliest flop that launches one of its inputs;
      # a figure only, since setup and hold at the sram pins are what bind
      dict for {name sram_latency} $srams {
        set launch {}
        foreach flop [launching $name] {
          if {[dict exists $flops $flop]} {
            lappend launch [dict get $flops $flop]
          }
        }
        if {![llength $launch]} {
          error "no flop on $clock launches the inputs of $name"
        }
        item "$clock lead of [sram_label $name] at $corner" \
          [format "%.1f ps (clock pin at %.1f ps)" [expr {[tcl::mathfunc::min {*}$launch] - $sram_latency}] $sram_latency] \
          "no limit stated" "NO LIMIT"
      }
    }
  }
}

# port edges
measure "port edges" {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set compass {left west right east top north bottom south}
  set found {}
  set misplaced {}
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group ""
    foreach {pattern edge} $pin_edges {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} {
      lappend loose $name
      continue
    }
    dict incr found $group
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      dict lappend misplaced $group "$name has no pin"
    }
    foreach box $boxes {
      if {[$box xMin] <= [$die xMin]} {
        set side left
      } elseif {[$box xMax] >= [$die xMax]} {
        set side right
      } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set side top
      } else {
        set side ""
      }
      if {$side eq ""} {
        dict lappend misplaced $group "$name lies inside the die"
      } elseif {$side ne [dict get $pin_edges $group]} {
        dict lappend misplaced $group "$name is on the [dict get $compass $side] edge"
      }
    }
  }
  foreach {pattern edge} $pin_edges {
    set count [expr {[dict exists $found $pattern] ? [dict get $found $pattern] : 0}]
    set wrong [expr {[dict exists $misplaced $pattern] ? [dict get $misplaced $pattern] : {}}]
    item "ports $pattern" [format "%d ports, %d off the edge" $count [llength $wrong]] \
      "[dict get $compass $edge] edge" [verdict [expr {$count > 0 && ![llength $wrong]}]]
    foreach line [lrange $wrong 0 9] {
      puts "  $line"
    }
  }
  item "ports outside the settings" [format "%d ports" [llength $loose]] "none" [verdict [expr {![llength $loose]}]]
  foreach name [lrange $loose 0 9] {
    puts "  $name"
  }
}

# hop and feedthrough stages at ss
proc cells {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "no cell matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc pins {args} {
  set found {}
  foreach pattern $args {
    set matched [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {![llength $matched]} {
      error "no pin or port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# from and to are commands that list the start and end points; a pattern that matches nothing fails the stage
# each hop and feedthrough stage keeps this much setup slack, so that another detailed route of the
# same database (38 ps apart between runs R4 and R5) does not break the 5-cycle and 3-cycle bounds
set stage_margin 10.0

proc stage {name from to} {
  measure $name {
    set starts [uplevel #0 $from]
    set ends [uplevel #0 $to]
    set found [find_timing_paths -corner ss -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      error "no path from [llength $starts] start points to [llength $ends] end points"
    }
    set worst [lindex $found 0]
    foreach path_end $found {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set slack [sta::time_sta_ui [$worst slack]]
    item $name [format "%.1f ps slack" $slack] [format ">= %.0f ps at ss" $::stage_margin] \
      [verdict [expr {$slack >= $::stage_margin}]]
    puts "  [get_full_name [[[$worst path] start_path] pin]] to [get_full_name [$worst pin]]"
    if {$::paths_path ne ""} {
      set report [open $::paths_path a]
      puts $report "$name\n"
      close $report
      report_checks -corner ss -path_delay max -from $starts -to $ends -format full_clock_expanded -digits 1 >> $::paths_path
    }
  }
}

# the registers of an engine that take its responses
proc results {} {
  set stations [response]
  set found {}
  foreach cell [cells {g_engine[*].u_engine.*}] {
    if {$cell ni $stations} {
      lappend found $cell
    }
  }
  return $found
}

# the synthesized flops take the names of the wires they drive, so the crossbar's request stations
# carry the banks' st_ names and an engine's response station its pop and resp_data names
proc response {} {
  cells {g_engine[*].u_engine.pop*} {g_engine[*].u_engine.g_context[0].u_context.resp_data*}
}

set paths_path [expr {[info exists ::env(TARGETS_PATHS)] ? $::env(TARGETS_PATHS) : ""}]
if {$paths_path ne ""} {
  close [open $paths_path w]
}

stage "hop 0-1 address to request station" \
  {cells {g_engine[*].u_engine.req_valid*} {g_engine[*].u_engine.req_op*} {g_engine[*].u_engine.req_addr*} {g_engine[*].u_engine.req_data*}} \
  {cells {g_vertex_bank[*].u_bank.st_*} {g_edge_bank[*].u_bank.st_*}}
stage "hop 1-2 request station to sram latch" \
  {cells {g_vertex_bank[*].u_bank.st_*} {g_edge_bank[*].u_bank.st_*}} \
  {pins {g_*_bank[*].u_bank.u_sram.u_macro/addr_in*} {g_*_bank[*].u_bank.u_sram.u_macro/ce_in} {g_*_bank[*].u_bank.u_sram.u_macro/we_in}}
stage "hop 2-3 sram to bank read register" \
  {cells {g_vertex_bank[*].u_bank.u_sram.u_macro} {g_edge_bank[*].u_bank.u_sram.u_macro}} \
  {cells {g_vertex_bank[*].u_bank.rd_*} {g_vertex_bank[*].u_bank.buffer_*} {g_edge_bank[*].u_bank.rd_*} {g_edge_bank[*].u_bank.buffer_*}}
stage "hop 3-4 bank read to response station" \
  {cells {g_vertex_bank[*].u_bank.rd_*} {g_edge_bank[*].u_bank.rd_*}} \
  response
stage "hop 4-5 response station to result" response results

stage "feedthrough port to west station" \
  {pins {ft_in_*}} \
  {cells {u_feedthrough.west_*} {u_feedthrough.u_gate_east.enable*}}
stage "feedthrough west to east station" \
  {cells {u_feedthrough.west_*} {u_feedthrough.u_gate_east.enable*}} \
  {cells {ft_out_*}}
stage "feedthrough east station to port" \
  {cells {ft_out_*}} \
  {pins {ft_out_*}}

if {$failures} {
  puts "target check: $failures failures"
  exit 1
}
puts "target check: clean"
