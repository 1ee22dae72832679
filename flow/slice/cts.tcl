source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/measure.tcl
source $::env(FLOW_DIR)/slice/clock_tree.tcl
set reports $::env(REPORTS)
set corners {ss ff}

read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS) $corners
set_platform_rc M6
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# the platform's clock wire estimate is 51 ohm/um, the tree runs on M5 at 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set sram_clocks [detach_sram_clocks $block clk_rb]
set root_pins [root_clock_pins $block clk_rb]

# the tree avoids no macro, so that no leaf buffer lands far from its registers
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -no_obstruction_aware -macro_clustering_size 4 -macro_clustering_max_diameter 30
puts "open clock pins joined to the tree: [join_open_clock_pins $block clk_rb $root_pins]"
puts "leaf buffers moved to their registers: [center_leaf_buffers $block]"

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
# two rounds, since a moved gate changes the arrivals of its new net's other loads
for {set round 0} {$round < 2} {incr round} {
  advance_late_gates $block clk_rb 60 15 4
  estimate_parasitics -placement
}
hang_sram_clocks $block clk_rb $sram_clocks [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] 20 60 200
# The bank macros stay late, since their write data from the fill engine needs it (trial G6:
# -114.8 ps at global route with them on the mean, -75.0 ps in S18). The counter macros come to
# the mean: late, they took S18's hold misses (-37.6 ps at FF into counter macro 1).
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  puts "sram clock buffers fed again: [retune_sram_clocks $block clk_rb fakeregfile_* 120 10]"
}
global_connect
detailed_placement

# scan_en and test_mode stay free from here on, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_slice_stage $reports 5_1_tree $corners
repair_design

# hold buffers with the hold cells freed; the margin covers the flat timing of the top.
# Setup repair is left to the routed database: here it ran at about a move a second and
# stopped in the resizer's journal (commitEco assertion) when capped.
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
global_connect
report_sram_buffers $block
check_placement -verbose
estimate_parasitics -placement
report_slice_stage $reports 5_cts $corners
save_stage $::env(STAGE_OUT)
