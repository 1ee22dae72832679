source flow/top/setup.tcl
source flow/top/measure.tcl
set reports $::env(TOP_BUILD)/reports

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

# nets named in the router's markers
# the router writes its marker report only when a marker is left. Routing the marked nets again
# alone did not help (T9: 45 markers to 44; T10: 30 to about 100 after six rounds), so it is
# off unless asked for.
set names {}
if {$::env(ECO_REROUTE) && [file exists $::env(ROUTE_DRC)]} {
  set report [open $::env(ROUTE_DRC)]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $report
}
puts "nets with router markers: [llength $names] ($names)"

# T9 left one net (from the spine to the north edge across u_slice2) on M6 over the partition's
# obstruction: its wire is removed and it is routed again alone
set block [ord::get_db_block]
file delete -force $reports/6_2_eco_route.drc.rpt
if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_2_eco_route.congestion.rpt
  detailed_route -output_drc $reports/6_2_eco_route.drc.rpt -droute_end_iter $::env(END_ITER) -verbose 1
  global_connect
}

# without a reroute the route stage's markers stand
set markers 0
set marker_report [expr {[llength $names] ? "$reports/6_2_eco_route.drc.rpt" : $::env(ROUTE_DRC)}]
if {[file exists $marker_report]} {
  set report [open $marker_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
# saved ahead of extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)

# extracted parasitics, read back into timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_top_stage 6_2_eco_route
set summary [open $reports/6_2_eco_route.summary.txt a]
puts $summary "router_markers $markers"
puts $summary "nets_rerouted [llength $names]"
close $summary
