source $::env(FLOW_DIR)/common/platform.tcl
load_stage $::env(STAGE_IN) $::env(SDC) $::env(MACROS) M6
set reports $::env(REPORTS)
check_constraints $reports/4_place.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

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
