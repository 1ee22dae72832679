source flow/top/setup.tcl

read_db $::env(STAGE_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cells in the spine, channels and edges: rails, M5 and M6 straps
# M7 straps over everything join the partitions' M6 to the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
# A slice's current enters the top's grid at each of its M6 supply pins, midway along the pin
# in the static drop analysis, so a pair of M7 straps stands either side of every partition's
# centre line (eight pairs to a partition pitch). With straps at 21.6 um the drop from there to
# the nearest strap along the pins was most of the 6.07% (T10); on a trial of this grid with the
# slices' power alone it fell from 5.55% to 1.59% on VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_slice0] getBBox]
set partition_pitch [expr {([[[$block findInst u_slice1] getBBox] xMin] - [$west xMin]) / double($dbu)}]
set centre [expr {([$west xMin] + [$west xMax]) / 2.0 / $dbu}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch [expr {round($partition_pitch / 16.0 * $dbu) / double($dbu)}]
set strap_offset [expr {round(fmod($centre - $core_x - 0.284, $strap_pitch) * $dbu) / double($dbu)}]
puts [format "M7 straps: pitch %.4f um, offset %.4f um" $strap_pitch $strap_offset]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins to the top's M7 straps
define_pdn_grid -name slices -macro -cells zrb_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(STAGE_OUT)
