# far loads of long wires
# repair_design judges a net by its driver, so the far loads of a long wire stayed over the slew
# limit on the extracted parasitics (run R4: 398 ps at forest store 0's write buffer, 70 um from
# its driver); each net with a load over the limit less the margin gets a buffer halfway between
# its driver and those loads, or beside its driver where the driver pin itself is over.
# the session's slews of a changed net are stale after the first insertion, so there is one pass
proc buffer_far_loads {margin prefix} {
  global max_slew_limit far_buffer
  set block [ord::get_db_block]
  set_max_transition [sta::time_sta_ui [expr {(1.0 - $margin) * $max_slew_limit}]] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_log [utl::teeStringEnd]
  set far_nets {}
  foreach line [split $slew_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "unparsed line in the slew report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        error "no pin or port $name"
      }
      continue
    }
    # sram pins have no limit of their own, and clock nets belong to the tree
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [get_property $pin clocks] ne ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[sta::pin_direction $pin] eq "output"} {
      dict set far_nets [get_full_name $net] all 1
    } else {
      dict lappend far_nets [get_full_name $net] loads $pin
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name entry} $far_nets {
    set net [get_nets $name]
    set driver ""
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    if {[dict exists $entry all]} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    } else {
      set loads [dict get $entry loads]
      set sum_x 0
      set sum_y 0
      foreach pin $loads {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set x [expr {($x + $sum_x / [llength $loads]) / 2}]
      set y [expr {($y + $sum_y / [llength $loads]) / 2}]
    }
    insert_buffer -buffer_cell $far_buffer -net $net -load_pins $loads \
      -buffer_name ${prefix}_far_buffer_$count -net_name ${prefix}_far_net_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  puts "$count nets buffered toward their far loads"
  set_max_transition [sta::time_sta_ui $max_slew_limit] [current_design]
}
