source flow/top/setup.tcl

read_db $::env(STAGE_IN)
read_top_liberty
set_platform_rc M7
read_sdc $::env(SDC)
check_constraints $::env(TOP_BUILD)/reports/4_1_global.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# PORT_COPIES mouth (trial T13): the copies of accept_enable go to the mouth of the channel west
# of their partition, in the edge band, about 16 um from the mask gates, here ahead of the chains,
# which are stitched by location. In the spine beside the partition (T11, T12) their paths went
# round the partition to the gates (T12: -358.8 ps into u_slice0's rasterizer pin), and right
# above the pins (T10) their clocks crossed the partition (port-register skew 196.6 ps). At the
# mouth the clock comes up the channel, and the data path stays in the band.
if {$::env(PORT_COPIES) eq "mouth"} {
  set block [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set channel_half 4.5
  foreach inst [$block getInsts] {
    if {![regexp {^slice_accept\\\[(\d)\\\]} [$inst getName] match index]} continue
    set box [[$block findInst u_slice$index] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] - round($channel_half * [$block getDbUnitsPerMicron]) - $width / 2}]
    set y [expr {$index < 4 ? ([$box yMax] + $die_top) / 2 : [$box yMin] / 2}]
    $inst setLocation $x $y
    set dbu [$block getDbUnitsPerMicron]
    puts "port copy [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}
save_stage $::env(STAGE_OUT)
