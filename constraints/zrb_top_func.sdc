source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_rb -period 1142.8 [get_ports clk_rb]
create_clock -name clk_fab -period 4000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads; a timing view gets no driving cell, which write_timing_model would count
# into every arc from the port while the chip times its own driver into the pin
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

# shader ports
set rb [at_mean_arrival clk_rb]
set shader_in [get_ports {sh0_req_valid sh0_req_data* sh0_rsp_ready sh1_req_valid sh1_req_data* sh1_rsp_ready}]
set shader_out [get_ports {sh0_req_ready sh0_rsp_valid sh0_rsp_data* sh1_req_ready sh1_rsp_valid sh1_rsp_data*}]
set_input_delay {*}$rb -max 570 $shader_in
set_input_delay {*}$rb -min 0 $shader_in
set_output_delay {*}$rb -max 570 $shader_out
set_output_delay {*}$rb -min 0 $shader_out

# rasterizer ports
set raster_in [get_ports {rz*_quad_valid rz*_quad_data* rz*_pass_ready}]
set raster_out [get_ports {rz*_quad_ready rz*_pass_valid rz*_pass_mask*}]
set_input_delay {*}$rb -max 460 $raster_in
set_input_delay {*}$rb -min 0 $raster_in
set_output_delay {*}$rb -max 460 $raster_out
set_output_delay {*}$rb -min 0 $raster_out

# memory side
set memory_in [get_ports {mem_fill_req_ready mem_fill_valid mem_fill_data* mem_fill_id* mem_fill_last mem_evict_ready}]
set memory_out [get_ports {mem_fill_req_valid mem_fill_req_line* mem_fill_req_id* mem_fill_ready mem_evict_valid mem_evict_line* mem_evict_data* mem_evict_last}]
set_input_delay {*}$rb -max 515 $memory_in
set_input_delay {*}$rb -min 0 $memory_in
set_output_delay {*}$rb -max 515 $memory_out
set_output_delay {*}$rb -min 0 $memory_out

# ahb-lite, clk_fab
set fab [at_mean_arrival clk_fab]
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fab -max 1600 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 1600 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out

# scan ports
# The top's first chain (bit 192) holds the clk_fab flops, every other chain clk_rb flops.
set fab_scan [get_ports {scan_in[192] scan_out[192]}]
set rb_scan_in [delete_from_list [get_ports scan_in*] $fab_scan]
set rb_scan_out [delete_from_list [get_ports scan_out*] $fab_scan]
set_input_delay {*}$rb -max 300 $rb_scan_in
set_input_delay {*}$rb -min 0 $rb_scan_in
set_output_delay {*}$rb -max 300 $rb_scan_out
set_output_delay {*}$rb -min 0 $rb_scan_out
set_input_delay {*}$fab -max 300 [get_ports scan_in[192]]
set_input_delay {*}$fab -min 0 [get_ports scan_in[192]]
set_output_delay {*}$fab -max 300 [get_ports scan_out[192]]
set_output_delay {*}$fab -min 0 [get_ports scan_out[192]]

# resets
# The pins are asynchronous and reach only the synchronizers' clear pins. Each counts from
# its own clock so that nothing is unclocked, and is bounded to one clk_rb period with no hold check.
set reset_pins [get_ports {rst_rb_n rst_fab_n}]
set_input_delay 0 -clock clk_rb [get_ports rst_rb_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay 1142.8 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# register crossings
# Every path between the clocks is a bundle or refresh handshake (crossings check): data is held
# from req until ack and loaded two synchronizer stages after req, so one clk_rb period bounds
# skew between data and req; hold between unrelated clocks has no meaning.
set_max_delay 1142.8 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_rb]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_rb]
set_max_delay 1142.8 -ignore_clock_latency -from [get_clocks clk_rb] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_rb] -to [get_clocks clk_fab]
