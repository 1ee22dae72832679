source flow/top/setup.tcl

read_db $::env(STAGE_IN)
read_top_liberty
set_platform_rc M7
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*}

# port buffers and constants near their loads, then slew, capacitance, fanout and setup
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(TOP_BUILD)/reports 4_place
save_stage $::env(STAGE_OUT)
