# standard-cell power of the whole design over one window, at TT, on the netlists that were simulated
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_liberty $::env(BUILD_DIR)/platform/asap7_tt.lib
foreach macro $::env(MACROS) {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zrb_top

# clocks at their functional periods, scan off
create_clock -name clk_rb -period 1142.8 [get_ports clk_rb]
create_clock -name clk_fab -period 4000 [get_ports clk_fab]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the same slice parasitics for each of its eight instances
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == zrb_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6 > $::env(REPORT)
puts "power: [file tail $::env(REPORT)] from $::env(SAIF)"
