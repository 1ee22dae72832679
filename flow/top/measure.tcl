set stage_start [clock seconds]

# slow and fast corners, each with its slice view
proc read_top_corners {} {
  read_platform_liberty {} {ss ff}
  foreach corner {ss ff} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/zrb_slice_[string toupper $corner].lib
  }
}

# the slice's own insertion, from its view unless SLICE_INSERTION_PS gives a measured one
proc view_latency {} {
  if {[info exists ::env(SLICE_INSERTION_PS)] && $::env(SLICE_INSERTION_PS) ne ""} {
    return $::env(SLICE_INSERTION_PS)
  }
  set handle [open $::env(SLICE_VIEWS)/zrb_slice_SS.lib]
  set text [read $handle]
  close $handle
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text]
  set sum 0.0
  foreach {match value} $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / ([llength $values] / 2)}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# group of a clk_rb register: the first clock gate above it, else the tap head it hangs on
proc clock_group {iterm} {
  set group ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match *clk_rb_head_* $name]} {
      return [expr {$group eq "" ? $name : $group}]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$group eq ""} {
        set group $name
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

proc register_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
    set group [clock_group $clock]
    if {$group ne "" && ![string match u_clock.g_root* $group]} {
      dict lappend groups $group "[$inst getName]/CLK"
    }
  }
  return $groups
}

# clock arrivals at the top's clk_rb registers and at the partitions' registers (the pin's
# arrival plus the view's clock tree path), with the slow corner's parasitics as estimated
proc report_top_clock {summary} {
  report_checks -path_delay max > /dev/null
  set latency [view_latency]
  set top {}
  dict for {group pins} [register_groups] {
    foreach pin $pins {
      lappend top [arrival $pin]
    }
  }
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    lappend slices [expr {[arrival u_slice$index/clk_rb] + $latency}]
  }
  set all [concat $top $slices]
  puts $summary [format "clock_top_registers_ps min %.1f max %.1f mean %.1f pins %d" [tcl::mathfunc::min {*}$top] \
    [tcl::mathfunc::max {*}$top] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [llength $top]]
  puts $summary [format "clock_slice_pins_ps min %.1f max %.1f view_tree_path %.1f" \
    [expr {[tcl::mathfunc::min {*}$slices] - $latency}] [expr {[tcl::mathfunc::max {*}$slices] - $latency}] $latency]
  puts $summary [format "clock_all_registers_ps max %.1f skew %.1f" [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  set slew 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock_pin_slew_worst_ps %.1f" $slew]
}

# common summary, then each corner, clocks and wall time
proc report_top_stage {stage {clocks 1}} {
  global stage_start
  set reports $::env(TOP_BUILD)/reports
  report_stage $reports $stage
  set summary [open $reports/$stage.summary.txt a]
  foreach corner {ss ff} {
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -max]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -corner $corner -max]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -min]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -corner $corner -min]]
  }
  if {$clocks} {
    report_top_clock $summary
  }
  # ready outputs
  foreach port {mem_fill_ready mem_fill_req_valid mem_evict_valid sh0_req_ready sh1_req_ready rz0_quad_ready rz4_quad_ready} {
    puts $summary [format "port_%s_setup_ps %.1f hold_ps %.1f" $port [get_property [get_ports $port] slack_max] \
      [get_property [get_ports $port] slack_min]]
  }
  report_checks -path_delay min_max -to [get_ports {mem_fill_ready sh*_req_ready rz*_quad_ready rz*_pass_valid}] \
    -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/$stage.ready.rpt
  puts $summary "wall_s [expr {[clock seconds] - $stage_start}]"
  close $summary
}
