source flow/top/setup.tcl
source flow/top/measure.tcl

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# shift paths are judged for hold too
unset_case_analysis [get_ports {scan_en test_mode}]
report_top_stage 6_3_eco_before

# cells on paths that miss setup go from RVT to LVT, which keeps every footprint and wire, so the
# extracted parasitics stay valid; clock tree, clock gates and hold cells stay as they are, since
# a faster cell there moves a clock arrival
proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt]} { return "" }
  if {[string match HB* $name] || [string match ICG* $name] || [string match clk* [$inst getName]]} { return "" }
  return [[ord::get_db] findMaster $lvt]
}

set swapped {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    set master [lvt_master $inst]
    if {$master eq "" || $master eq "NULL"} continue
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster $master
    incr count
  }
  puts "round $round: [dict size $candidates] cells on failing paths, $count to LVT, setup [format %.1f [worst_slack -corner ss -max]] ps"
  if {!$count} break
}

# a swap that broke hold at either corner goes back to RVT
set restored 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $swapped [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      incr restored
    }
  }
}
puts "LVT swaps kept: [dict size $swapped], restored for hold: $restored"
report_top_stage 6_3_eco
save_stage $::env(STAGE_OUT)
