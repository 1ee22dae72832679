source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/measure.tcl
source $::env(FLOW_DIR)/slice/eco_lib.tcl
set reports $::env(REPORTS)
set corners {ss ff}
set start [clock seconds]

read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS) $corners
set_platform_rc M6
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# fill out before estimating: removing it afterwards stops the resizer (EST-0104)
remove_fillers

# repairs on the global router's estimate: extraction drops the router's patches from the
# database, and nets that the resizer makes or changes would have no parasitics in a SPEF
estimate_routed
report_slice_stage $reports 6_3_eco_route_before $corners
set before [net_signatures $block]

# setup repair is bounded in passes and broke hold in a trial on S8's global-route database
# (-261.6 to -193.1 ps setup, FF hold +10.1 to -17.8 ps), so hold is repaired after it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
puts [format "repair start: setup %.1f ps SS, hold %.1f ps FF" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# no buffer removal: merging nets on the routed database stops the global router (GRT-0013)
if {$::env(ECO_SETUP_PASSES) > 0} {
  repair_timing -setup -max_passes $::env(ECO_SETUP_PASSES) -skip_last_gasp -skip_buffer_removal
}

# slew and capacitance after the last moves of the global-route stage, which nothing repaired
# (S10: 342 slew misses at SS); the margin covers the estimate's short wires
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts [format "repair end: setup %.1f ps SS, hold %.1f ps FF" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]

# the incremental route opens after the repairs, since estimating inside it stops the resizer
# (EST-0104)
global_route -start_incremental

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "cells locked in legalization: [llength $locked] of [llength [$block getInsts]]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets with the route stage's markers are routed again too
set marked {}
if {[file exists $reports/6_route.drc.rpt]} {
  set report [open $reports/6_route.drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $marked} { lappend marked $name }
    }
  }
  close $report
}
puts "nets with router markers: [llength $marked] ($marked)"

set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $marked} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/6_3_eco_route.congestion.rpt

set_routing_layers -signal M2-M6 -clock M4-M6
file delete -force $reports/6_3_eco_route.drc.rpt
detailed_route -output_drc $reports/6_3_eco_route.drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# saved ahead of extraction, which drops the router's patches
set markers 0
if {[file exists $reports/6_3_eco_route.drc.rpt]} {
  set report [open $reports/6_3_eco_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
save_stage $::env(STAGE_OUT)

define_process_corner -ext_model_index 0 X
extract_and_read $::env(ECO_SPEF) $corners
report_slice_stage $reports 6_3_eco_route $corners
set summary [open $reports/6_3_eco_route.summary.txt a]
puts $summary "router_markers $markers"
puts $summary "nets_rerouted $rerouted"
puts $summary "eco_wall_s [expr {[clock seconds] - $start}]"
close $summary
