source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/measure.tcl
source $::env(FLOW_DIR)/slice/eco_lib.tcl
set reports $::env(REPORTS)
set corners {ss ff}

read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS) $corners
set_platform_rc M6

set ::clock_tree_built 1
read_sdc $::env(SDC)
# the global router's estimate, since extraction drops the router's patches from the database
estimate_routed
unset_case_analysis [get_ports {scan_en test_mode}]
report_slice_stage $reports 6_2_eco_before $corners

# cells on paths that miss setup go from RVT to LVT, which keeps every footprint and wire;
# clock tree and hold cells stay as they are
proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt]} { return "" }
  if {[string match HB* $name] || [string match clk* [$inst getName]] || [string match delay* [$inst getName]]} { return "" }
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
report_slice_stage $reports 6_2_eco $corners
save_stage $::env(STAGE_OUT)
