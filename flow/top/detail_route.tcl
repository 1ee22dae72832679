source flow/top/setup.tcl
source flow/top/measure.tcl
set reports $::env(TOP_BUILD)/reports

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

file delete -force $reports/6_route.drc.rpt
# bounded, as in the slice, so that the stage always ends with a database
source flow/top/route_layers.tcl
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
# saved ahead of extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# extraction alone leaves timing without wires (T9 read 3.3 fF on the root buffer's net)
write_spef [file rootname $::env(STAGE_OUT)].spef
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $::env(STAGE_OUT)].spef
}
report_top_stage 6_route
set summary [open $reports/6_route.summary.txt a]
puts $summary "router_markers $markers"
close $summary
