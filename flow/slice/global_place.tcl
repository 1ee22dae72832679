source $::env(FLOW_DIR)/common/platform.tcl
load_stage $::env(STAGE_IN) $::env(SDC) $::env(MACROS) M6
check_constraints $::env(REPORTS)/4_1_global.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# boundary buffers and constants near their loads
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# the timing-driven passes buffer a half-spread placement (2,800 buffers at overflow 0.63 raised the
# target density from 0.62 to 0.82): keep their changes virtual, repair runs on the legal placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
save_stage $::env(STAGE_OUT)
