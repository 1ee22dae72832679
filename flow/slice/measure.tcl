set stage_start [clock seconds]

# clock arrivals at register and sram clock pins, midway between early and late, per corner
proc report_clock_arrival {summary} {
  set registers {}
  set srams {}
  set macros [::clock_arrival::macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set group [expr {[[[$pin instance] cell] name] in $macros ? "srams" : "registers"}]
      dict for {corner time} $corners {
        dict lappend $group $corner [expr {$time * 1e12}]
      }
    }
  }
  foreach group {registers srams} {
    dict for {corner times} [set $group] {
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $summary [format "clock_%s_%s_ps min %.1f max %.1f mean %.1f spread %.1f pins %d" \
        $group $corner $least $most $mean [expr {$most - $least}] [llength $times]]
    }
  }
  set slew 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock_pin_slew_worst_corner_ps %.1f" $slew]
}

# timing per corner, clock figures, utilization and wall time, added to the common summary
proc report_slice_stage {reports stage corners {clocks 1}} {
  global stage_start
  report_stage $reports $stage
  set summary [open $reports/$stage.summary.txt a]
  foreach corner $corners {
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -max]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -min]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -corner $corner -min]]
  }
  if {$clocks} {
    report_clock_arrival $summary
    report_clock_skew -setup -digits 1 > $reports/$stage.skew.rpt
    report_clock_skew -hold -digits 1 >> $reports/$stage.skew.rpt
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  puts $summary [format "cell_area_um2 %.0f" [expr {$cells / $scale}]]
  puts $summary [format "utilization_pct %.1f" [expr {100 * ($cells + $macros) / $core_area}]]
  puts $summary [format "utilization_free_area_pct %.1f" [expr {100 * $cells / ($core_area - $macros)}]]
  puts $summary "wall_s [expr {[clock seconds] - $stage_start}]"
  close $summary
}
