source $::env(FLOW_DIR)/common/platform.tcl
load_stage $::env(STAGE_IN) $::env(SDC) $::env(MACROS) M6
check_constraints $::env(REPORTS)/4_1_global.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# boundary buffers and constants near their loads
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
save_stage $::env(STAGE_OUT)
