source $::env(FLOW_DIR)/common/platform.tcl
set reports $::env(REPORTS)
set start [clock seconds]

read_db $::env(STAGE_IN)
file delete -force $reports/6_route.drc.rpt

# A macro off the M4 track grid has no track through its pins' centres, and the router finds no
# path out of its pin edges (DRT-0255, run S6). The floorplan places the macros on the grid; any
# macro still off it is lifted onto it here, which keeps its M4 supply bars under the grid's vias
# and its halo clear of the rows.
set pitch 48
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set lift [expr {($pitch - $y % $pitch) % $pitch}]
  if {$lift} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $lift}]
    $inst setPlacementStatus FIRM
    puts "[$inst getName] lifted [expr {$lift / 1000.0}] um"
  }
}

set_routing_layers -signal M2-M6 -clock M4-M6
# the iterations are bounded so that the stage ends with a database: S6 took 73 minutes for
# iteration 0 alone; markers left at the end are reported and judged by sign-off
detailed_route -output_drc $reports/6_route.drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1

# fill and decap after routing: their only metal is the rails, which the grid already covers
# Both flavours: the filler stops on LVT rows without LVT fill (DPL-0050 "No fillers found for
# LVTN"), which ended S8's route stage after 3 h 53 min of routing with nothing saved; the routed
# database is now saved before fill as well.
save_stage [file rootname $::env(STAGE_OUT)]_unfilled.odb
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# the router writes its marker report only when a marker is left
set markers 0
if {[file exists $reports/6_route.drc.rpt]} {
  set report [open $reports/6_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set summary [open $reports/6_route.summary.txt w]
puts $summary "router_markers $markers"
puts $summary "wall_s [expr {[clock seconds] - $start}]"
close $summary
save_stage $::env(STAGE_OUT)
