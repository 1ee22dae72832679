set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)/${mode}_$corner
file mkdir $out
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# libraries of one corner; the srams have a typical view only
read_liberty $::env(BUILD_DIR)/platform/asap7_[string tolower $corner].lib
foreach sram $srams {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# both levels, the slice's netlist under each partition instance
read_verilog $::env(FLAT_SLICE_V)
read_verilog $::env(FLAT_TOP_V)
link_design zrb_top
set partitions [get_cells -filter "ref_name == zrb_slice" *]
if {[llength $partitions] != 8} {
  error "[llength $partitions] zrb_slice instances linked, 8 expected"
}

# both levels in one SPEF from scripts/stitch_spef.py, each boundary net joined at its partition
# pin, and named after the corner like the SPEFs that signoff writes
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list CORNER $corner] $::env(FLAT_SLICE_SPEF)]
set spef [string map [list CORNER $corner] $::env(FLAT_SPEF)]
proc read_with_divider {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_with_divider $spef
report_parasitic_annotation

# The SDC measures port budgets from the mean arrival of the built tree, and a load that it
# sets after the parasitics replaces the port net's wire capacitance until they are read again.
# The whole stitched SPEF is read again, because reading the top's own SPEF a second time would
# replace every boundary net by its top half.
source /opt/signoff/sdc.tcl
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_with_divider $spef

# paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $::env(FLAT_CLOCKS)"
puts $summary "top_netlist $::env(FLAT_TOP_V)"
puts $summary "slice_netlist $::env(FLAT_SLICE_V)"
puts $summary "top_spef $top_spef"
puts $summary "slice_spef $slice_spef"
puts $summary "spef $spef"
puts $summary "instances [llength [get_cells -hierarchical *]]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
foreach side {max min} kind {setup hold} {
  foreach path [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5] 0 4] {
    puts $summary "${kind}_path [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
flush $summary

if {$::env(FLAT_CLOCKS) ne "propagated"} {
  close $summary
  puts "flat timing written to $out, clocks ideal"
  exit
}

set clocks {clk_rb clk_fab}
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    error "no clock $clock in $::env(FLAT_SDC)"
  }
}
report_clock_latency -clock $clocks > $out/clock.rpt

# late or early arrival of a clock's rising edge at a sink, empty where it does not reach
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp " $clock \\^ \\(clock (prop|ideal)\\)" [$path tag]]} {
      lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Macro clock pins are taken from the Liberty clock attribute, because all_registers leaves
# out a clock pin that has timing checks only (the register file's wclk).
set macro_pins {}
foreach sram $srams {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $sram"]
  if {[llength $cells]} {
    lappend macro_pins {*}[get_pins -quiet -of_objects $cells -filter is_clock]
  }
}
set macros_reached [dict create]

# each domain over its registers of both levels and its macro clock pins
foreach clock $clocks {
  set sinks [dict create]
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name $pin] [list $pin 1]
  }
  foreach pin $macro_pins {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      dict set sinks $name [list $pin 0]
    }
  }
  set late {}
  set early {}
  set unmeasured 0
  dict for {name entry} $sinks {
    lassign $entry pin listed
    set max [arrival $pin $clock max]
    set min [arrival $pin $clock min]
    if {$max eq "" || $min eq ""} {
      incr unmeasured $listed
      continue
    }
    set kind [expr {[get_property [$pin instance] ref_name] in $srams ? "macro" : "register"}]
    if {$kind eq "macro"} {
      dict set macros_reached $name 1
    }
    lappend late [list $max $name $kind]
    lappend early [list $min $name $kind]
  }
  set registers [llength [lsearch -all -index 2 $late register]]
  puts $summary "${clock}_sinks $registers [expr {[llength $late] - $registers}] $unmeasured"
  if {![llength $late]} continue

  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  puts $summary "${clock}_insertion_max_ps [format %.1f [lindex $late end 0]] [lindex $late end 1] [lindex $late end 2]"
  puts $summary "${clock}_late_min_ps [format %.1f [lindex $late 0 0]] [lindex $late 0 1] [lindex $late 0 2]"
  puts $summary "${clock}_early_min_ps [format %.1f [lindex $early 0 0]] [lindex $early 0 1] [lindex $early 0 2]"
  puts $summary "${clock}_skew_ps [format %.1f [expr {[lindex $late end 0] - [lindex $late 0 0]}]]"
  puts $summary "${clock}_insertion_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}[lmap entry $late {lindex $entry 0}]] / [llength $late]}]]"
  foreach level {top slices} {
    foreach kind {register macro} {
      set times [lmap entry $late {
        if {[lindex $entry 2] ne $kind || [regexp {^u_slice\d+/} [lindex $entry 1]] != ($level eq "slices")} continue
        lindex $entry 0
      }]
      if {[llength $times]} {
        puts $summary "${clock}_${level}_${kind}s_late_ps [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] [llength $times]"
      }
    }
  }
}
puts $summary "macro_clock_pins [llength $macro_pins] [expr {[llength $macro_pins] - [dict size $macros_reached]}]"
close $summary
puts "flat timing written to $out"
