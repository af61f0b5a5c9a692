source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set_thread_count $threads

# elapsed seconds of the stage at each of its steps, for the run records
set stage_start [clock seconds]
proc stamp {step} {
  puts [format "step %s at %d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# from the clock tree on, setup is repaired at ss and hold at ff in one session;
# the srams have one typical view, which both corners read
proc read_libraries {{corners ss}} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [string map [list _SS_ [dict get $::corner_tags $corner]] $::std_libs]
    foreach lib [concat $libs $::macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_layout {name {corners ss}} {
  read_libraries $corners
  read_db $::build/$name
}

# a warning while reading means a name that matched nothing or a command that was dropped
proc read_constraints {} {
  utl::teeStringBegin
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $log line]} {
    error "constraints: $line"
  }
  source $::platform_dir/setRC.tcl
  # the platform gives m8 and m9 no resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc set_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_global_routing_layer_adjustment [join $::signal_layers -] 0.25
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup reports problems in the constraints"
  }
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net [list $::power_net $::ground_net] {
    check_power_grid -net $net {*}$args
  }
}

proc report_timing_summary {file} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%s worst slack %.1f ps, total negative slack %.1f ps" [dict get {max setup min hold} $side] $worst $total]
  }
}

# threshold voltage mix
proc check_slvt_share {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {flavour count} $counts {
    puts [format "%s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  if {[dict exists $counts SL] && [dict get $counts SL] > $::slvt_share * $total} {
    error "slvt cells exceed [expr {100 * $::slvt_share}]% of the cells"
  }
}
