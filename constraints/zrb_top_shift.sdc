source /opt/signoff/sdc.tcl

# clocks, both from the tester at 100 MHz
create_clock -name clk_rb -period 10000 [get_ports clk_rb]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: scan enabled, every root gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are a single typical model, so their instances take 10% both ways.
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# ports, a fifth of the shift period outside
# The top's first chain (bit 192) holds the clk_fab flops, every other chain clk_rb flops.
set rb [at_mean_arrival clk_rb]
set fab [at_mean_arrival clk_fab]
set fab_scan [get_ports {scan_in[192] scan_out[192]}]
set rb_in [delete_from_list [get_ports {sh* rz* mem_* scan_in*} -filter "direction == input"] $fab_scan]
set rb_out [delete_from_list [get_ports {sh* rz* mem_* scan_out*} -filter "direction == output"] $fab_scan]
set fab_in [get_ports {ahb_* scan_in[192]} -filter "direction == input"]
set fab_out [get_ports {ahb_* scan_out[192]} -filter "direction == output"]
set_input_delay {*}$rb -max 2000 $rb_in
set_input_delay {*}$rb -min 0 $rb_in
set_output_delay {*}$rb -max 2000 $rb_out
set_output_delay {*}$rb -min 0 $rb_out
set_input_delay {*}$fab -max 2000 $fab_in
set_input_delay {*}$fab -min 0 $fab_in
set_output_delay {*}$fab -max 2000 $fab_out
set_output_delay {*}$fab -min 0 $fab_out

# resets
# The pins are asynchronous and reach only the synchronizers' clear pins. Each counts from
# its own clock so that nothing is unclocked, and is bounded to one shift period with no hold check.
set reset_pins [get_ports {rst_rb_n rst_fab_n}]
set_input_delay 0 -clock clk_rb [get_ports rst_rb_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# register crossings
# As in functional mode, every path between the clocks is a bundle or refresh handshake,
# bounded by one period and not hold-checked. Chains never mix the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_rb]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_rb]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rb] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_rb] -to [get_clocks clk_fab]
