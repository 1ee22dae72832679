source flow/top/setup.tcl
source flow/top/measure.tcl
set reports $::env(TOP_BUILD)/reports

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* *_SL}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
source flow/top/route_layers.tcl

pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_1_groute.congestion.rpt -verbose

# Timing on global-route parasitics, then slew and hold repair. Setup is not repaired here:
# what is left after the tree is structural (cloned gate enables, rasterizer edge) and a pass
# took over 10 minutes without a move.
estimate_parasitics -global_routing
report_top_stage 6_1_groute_before_repair
# After repair the whole design is routed again: the incremental route after repair did not end
# in T6 (stopped after 10 minutes) and ended without a database in T8's first attempt.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_1_groute_repair.congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_top_stage 6_1_groute
save_stage $::env(STAGE_OUT)
