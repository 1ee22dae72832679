source /opt/signoff/sdc.tcl

set period 1142.8

# clk_rb
create_clock -name clk_rb -period $period [get_ports clk_rb]
set_clock_uncertainty -setup 35 [get_clocks clk_rb]
set_clock_uncertainty -hold 8 [get_clocks clk_rb]

# functional mode: the top holds scan_en and test_mode at 0 for the whole mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation, 10% on the srams because their views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Boundary cells of the top. Timing views get no driving cell on any input, because
# write_timing_model counts it into every arc from the port while the top times its own driver
# into the pin (S17's views: up to 93 ps of extra hold and less setup at the rasterizer inputs).
set held [get_ports {clk_rb scan_en test_mode}]
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $held]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_rb]
}
set_load 6 [all_outputs]

set outside [at_mean_arrival clk_rb]

# rasterizer port and scan chains at the die edge
set edge_inputs [get_ports {rz_quad_valid rz_quad_data[*] rz_pass_ready scan_in[*]}]
set edge_outputs [get_ports {rz_quad_ready rz_pass_valid rz_pass_mask[*] scan_out[*]}]
set_input_delay {*}$outside -max 460 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max 460 $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# spine: every crossing runs from a flop in one level to a flop in the other, and the top's
# longest leg (a far slice's response to the west egress register) needs about as much as the
# slice's own flop, fanout and pin path, so each level gets half the cycle
set spine_budget [expr {0.5 * $period}]
set spine_inputs [get_ports {rst_rb_n slice_id[*] cfg_* cmd_* rb?_req_valid rb?_req_data[*]
  rb?_rsp_grant fill_req_grant fill_valid fill_data[*] fill_id[*] fill_last evict_own evict_credit evict_done}]
set spine_outputs [get_ports {event_count[*] stat_* err_misroute rb?_req_credit rb?_rsp_valid rb?_rsp_more
  rb?_rsp_data[*] fill_req_valid fill_req_line[*] fill_req_id[*] fill_credit evict_req evict_valid evict_line[*]
  evict_data[*] evict_last}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
# rst_rb_n comes from the top's reset register for this slice, which drives only this pin:
# the top's leg is a clock-to-output and one short wire, so the slice gets the rest of the cycle
# for its reset fanout into every clock-gate enable (S9: -233.9 ps on the half-cycle budget)
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports rst_rb_n]
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
