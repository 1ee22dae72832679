source flow/top/setup.tcl

read_db $::env(STAGE_IN)
read_top_liberty
set_platform_rc M7
read_sdc $::env(SDC)
check_constraints $::env(TOP_BUILD)/reports/4_1_global.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
save_stage $::env(STAGE_OUT)
