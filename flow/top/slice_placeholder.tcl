# Abstract of a zrb_slice placeholder, used until the slice has a placed database.
# Rasterizer and scan pins face the die edge (north), the rest face the spine (south).

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)/slice
lassign $::env(SLICE_SIZE) width height

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $build/zrb_slice_ports.v
link_design zrb_slice

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# pins
set edge_pins [concat [get_ports rz_*] [get_ports scan_*]]
set_io_pin_constraint -pin_names [get_ports clk_rb] -region bottom:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set_io_pin_constraint -pin_names $edge_pins -region top:*
set_io_pin_constraint -pin_names [get_ports -filter "name !~ rz_* && name !~ scan_* && name != clk_rb" *] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# supplies on M6, as the slice's own grid will have them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M5 M6}
pdngen

# the real slice routes M1 to M6, so block all of them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

write_abstract_lef -bloat_occupied_layers $build/zrb_slice.lef
write_db $build/zrb_slice_placeholder.odb
