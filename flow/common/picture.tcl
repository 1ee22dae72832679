read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width 1200
gui::fit

# layout: cells, macros and pins, no supply or signal wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $::env(PICTURE_OUT).png

# placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
save_image -area $area -width $width $::env(PICTURE_OUT)_density.png
exit
