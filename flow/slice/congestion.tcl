source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS)
set_platform_rc M6

# trial global route of the placed design, for congestion only
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORTS)/4_place.congestion.rpt -verbose
