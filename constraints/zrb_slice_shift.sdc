source /opt/signoff/sdc.tcl

set period 10000

# clk_rb at the shift rate
create_clock -name clk_rb -period $period [get_ports clk_rb]
set_clock_uncertainty -setup 35 [get_clocks clk_rb]
set_clock_uncertainty -hold 8 [get_clocks clk_rb]

# shift mode: the tester holds scan_en and test_mode high for the whole mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every other port, chains included, at half the shift cycle
set inputs [delete_from_list [all_inputs] $held]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
