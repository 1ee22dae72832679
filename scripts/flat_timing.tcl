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
report_clock_latency -clock clk_rb > $out/clock.rpt

# clk_rb arrival at every register clock pin of both levels, late and early, srams apart
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {clk_rb \^ \(clock (prop|ideal)\)} [$path tag]]} {
      lappend found [expr {[$path arrival] - [[sta::find_clock clk_rb] time rise]}]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

set late {}
set early {}
set sram_late {}
foreach pin [sta::all_registers -clock_pins -clock clk_rb] {
  set max [arrival $pin max]
  set min [arrival $pin min]
  if {$max eq "" || $min eq ""} continue
  set name [get_full_name $pin]
  if {[get_property [$pin instance] ref_name] in $srams} {
    lappend sram_late $max
    continue
  }
  lappend late [list [sta::time_sta_ui $max] $name]
  lappend early [list [sta::time_sta_ui $min] $name]
}
puts $summary "clk_rb_registers [llength $late]"
if {[llength $late]} {
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  puts $summary "clk_rb_insertion_max_ps [format %.1f [lindex $late end 0]] [lindex $late end 1]"
  puts $summary "clk_rb_late_min_ps [format %.1f [lindex $late 0 0]] [lindex $late 0 1]"
  puts $summary "clk_rb_early_min_ps [format %.1f [lindex $early 0 0]] [lindex $early 0 1]"
  puts $summary "clk_rb_skew_ps [format %.1f [expr {[lindex $late end 0] - [lindex $late 0 0]}]]"
  foreach level {top slices} {
    set times [lmap entry $late {
      if {[regexp {^u_slice\d+/} [lindex $entry 1]] != ($level eq "slices")} continue
      lindex $entry 0
    }]
    if {[llength $times]} {
      puts $summary "clk_rb_${level}_late_ps [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] [llength $times]"
    }
  }
  puts $summary "clk_rb_insertion_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}[lmap entry $late {lindex $entry 0}]] / [llength $late]}]]"
}
if {[llength $sram_late]} {
  puts $summary "clk_rb_sram_late_ps [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}$sram_late]]] [format %.1f [sta::time_sta_ui [tcl::mathfunc::max {*}$sram_late]]]"
}
close $summary
puts "flat timing written to $out"
