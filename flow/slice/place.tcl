source $::env(FLOW_DIR)/common/platform.tcl
load_stage $::env(STAGE_IN) $::env(SDC) $::env(MACROS) M6
set reports $::env(REPORTS)
check_constraints $reports/4_place.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# scan ports that meet a scan flop directly get a buffer at the pin: the chains are stitched after
# the port buffers of global placement (S10 sign-off: scan_in[0], scan_in[1], scan_out[19] and
# scan_out[23] with no buffer). The detailed placement below makes the buffers legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set outer [$port getNet]
  set flop 0
  foreach iterm [$outer getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { set flop 1 }
  }
  if {!$flop} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_port_buffer_$label]
  set inner [odb::dbNet_create $block scan_port_net_$label]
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
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "scan port buffer on $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "scan port buffers: $port_buffers"
global_connect

# scan_en and test_mode are constants in both modes, so repair would leave their nets unbuffered:
# lift the functional-mode constants for one electrical repair, then set them again as the SDC does
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# electrical and setup repair on placed wires, clocks still ideal
estimate_parasitics -placement
repair_design
report_stage $reports 4_2_design
repair_timing -setup -repair_tns 100 -max_passes $::env(REPAIR_PASSES)

# legal placement, then a second setup repair on the legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $reports 4_place
save_stage $::env(STAGE_OUT)
