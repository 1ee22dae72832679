# global-route congestion of the routed-to-be top, whole die and the spine
source flow/top/setup.tcl
read_db $::env(PICTURE_DB)
# the wire estimate needs the units that Liberty sets (ORD-0013 without it)
read_top_liberty
set_platform_rc M7
source flow/top/route_layers.tcl
global_route -congestion_iterations 10 -allow_congestion

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set spine_low 0
set spine_high $height
for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_slice$index] getBBox]
  if {$index < 4} {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  }
}

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 $width $height] -width 1600 $::env(PICTURE_OUT).png
save_image -area [list 0 [expr {$spine_low - 5}] $width [expr {$spine_high + 5}]] -width 1600 $::env(PICTURE_OUT)_spine.png
exit
