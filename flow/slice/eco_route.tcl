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

# clock drivers named by sign-off's clock check (a sink's slew, a late port register) go one size up
foreach sink $::env(ECO_CLOCK_SINKS) {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $sink]] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  set larger [dict get {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R} $master]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  puts "clock driver [$inst getName] of $sink: $master to $larger"
}
puts [format "after clock drivers: setup %.1f ps SS, hold %.1f ps FF" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]

source $::env(FLOW_DIR)/slice/useful_skew.tcl
set skew_buffers [useful_skew $block BUFx2_ASAP7_75t_L $::env(ECO_SKEW_ROUNDS) $::env(ECO_SKEW_MARGIN) \
  $::env(ECO_SKEW_CEILING) $::env(SDC)]
puts "useful skew: $skew_buffers clock buffers"

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# scan ports that meet a flop directly (the chains are stitched after the port buffers) get one,
# after the repairs, since the resizer stops on nets made here (GRT addDirtyNet)
foreach name $::env(ECO_PORT_BUFFERS) {
  set port [$block findBTerm $name]
  set outer [$port getNet]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] port_buffer_$label]
  set inner [odb::dbNet_create $block port_net_$label]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer on $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_connect

puts [format "repair end: setup %.1f ps SS, hold %.1f ps FF" [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
report_checks -path_delay min -corner ff -format end -group_path_count 8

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

# A new or moved cell changes its neighbours' pin access, and their old wires then end where the
# router finds no access point (DRT-1231 on S10's first trial). So the nets of the cells beside a
# changed cell in its row are routed again too (within two microns, and in the rows above and
# below, that was 24,316 nets, and the first pass left 30,122 markers).
set after [net_signatures $block]
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $marked} continue
  dict set changed $name 1
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { lappend moved $inst; continue }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} { lappend moved $inst }
}
set halo_x 300
set halo_y 0
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / 10000}] [expr {[$box yMin] / 10000}]" $inst
}
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / 10000}]
  set row [expr {[$box yMin] / 10000}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $halo_x || [$near xMin] > [$box xMax] + $halo_x} continue
        if {[$near yMax] <= [$box yMin] - $halo_y || [$near yMin] >= [$box yMax] + $halo_y} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
puts "cells new or moved: [llength $moved], nets of their neighbours: $neighbours"
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/6_3_eco_route.congestion.rpt

set_routing_layers -signal M2-M6 -clock M4-M6
file delete -force $reports/6_3_eco_route.drc.rpt
if {[catch {detailed_route -output_drc $reports/6_3_eco_route.drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1} message]} {
  # a pin still without access point: every signal wire goes, and the guides stay
  puts "detailed route stopped ($message), routing every signal net again on its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete -force $reports/6_3_eco_route.drc.rpt
  detailed_route -output_drc $reports/6_3_eco_route.drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1
}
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
