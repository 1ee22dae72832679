source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/measure.tcl
set reports $::env(REPORTS)
set corner $::env(CORNER)
set stage $::env(STAGE)_$::env(MODE)_$corner

# one corner a session, extracted parasitics, then the mode's SDC, as sign-off reads them
read_db $::env(STAGE_IN)
read_platform_liberty $::env(MACROS) $corner
set_platform_rc M6
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# one corner loaded, so the timer knows it by its default name
report_slice_stage $reports $stage default
set summary [open $reports/$stage.summary.txt a]
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "max_fanout_violations [sta::max_fanout_violation_count]"
close $summary
