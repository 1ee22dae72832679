source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/measure.tcl
set reports $::env(REPORTS)
set corners {ss ff}

read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS) $corners
set_platform_rc M6
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# capacity left to each layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/6_1_groute.congestion.rpt -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_slice_stage $reports 6_1_groute_before_repair $corners 0
# margins for the routed wires, which the global route underestimates: S9 had 2,305 slew misses
# at SS after extraction with none left here
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_groute_design.congestion.rpt
estimate_parasitics -global_routing

# bounded setup repair ahead of hold repair (a trial on S8 took -261.6 to -193.1 ps in two passes,
# and hold repair after it kept hold); buffer removal merges nets that the router cannot follow
repair_timing -setup -max_passes 2 -skip_last_gasp -skip_buffer_removal

# capped useful skew before the detailed route, since the routed ECO's reroute of the changed nets
# did not end (S11: -190.2 to -156.6 ps on the routed estimate, then DRT-1231 and a full reroute
# stopped after 1 h 35 min)
source $::env(FLOW_DIR)/slice/useful_skew.tcl
set block [ord::get_db_block]
set skew_buffers [useful_skew $block BUFx2_ASAP7_75t_L $::env(SKEW_ROUNDS) $::env(SKEW_MARGIN) $::env(SKEW_CEILING) $::env(SDC)]
puts "useful skew: $skew_buffers clock buffers"
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# hold buffers and the moves above load nets that the first repair had left just inside the limits
# (S10: 342 slew misses at SS in sign-off)
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_groute_timing.congestion.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_slice_stage $reports 6_1_groute $corners
save_stage $::env(STAGE_OUT)
