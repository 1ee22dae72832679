source flow/top/setup.tcl

read_db $::env(STAGE_IN)
read_top_liberty
set_platform_rc M7
read_sdc $::env(SDC)
check_constraints $::env(TOP_BUILD)/reports/4_1_global.checks.rpt
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*}

# STAGE_PLACEMENT middle: each half's register stage of the fill beats, readback requests and
# readback responses is fixed in the middle of its half of the spine, between its four partitions,
# through global placement, so that the logic around it follows. Left free, both halves of each
# stage sat beside their source (T15: the west fill stage at x 477 um, the east request stage at
# x 202 um), and one half drove its partitions across the die. The block of 757 registers, 48 by
# 17 um, sat on the clock tree's hub of its half, and the first global route overflowed around it
# (T17: 2,465 overflows, 1,732 on M6).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_pattern {^(fill_data|fill_id|fill_last|fill_valid|rb[01]_req_data|rb[01]_req_valid|u_rsp[01]\.half_data|u_rsp[01]\.half_valid)\\\[(\d+)\\\]}
set stage_bits [dict create]
foreach inst [$block getInsts] {
  if {![regexp $stage_pattern [$inst getName] match bus bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  dict lappend stage_bits $bus [list $bit $inst]
}
set spine_low [[[$block findInst u_slice4] getBBox] yMax]
set spine_high [[[$block findInst u_slice0] getBBox] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr {2 * $dbu}]
set columns 24
set stage_registers {}
foreach half [expr {$::env(STAGE_PLACEMENT) eq "middle" ? {0 1} : {}}] {
  set columns_x {}
  foreach index [expr {$half ? {2 3 6 7} : {0 1 4 5}}] {
    set box [[$block findInst u_slice$index] getBBox]
    lappend columns_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$columns_x] + [tcl::mathfunc::max {*}$columns_x]) / 2}]
  set members {}
  dict for {bus bits} $stage_bits {
    set width [expr {[tcl::mathfunc::max {*}[lmap pair $bits {lindex $pair 0}]] + 1}]
    foreach pair [lsort -integer -index 0 $bits] {
      lassign $pair bit inst
      # the valid buses have a bit for each partition, whose half is its column
      if {[string match *_valid $bus] && $width == 8} {
        set bit_half [expr {$bit % 4 >= 2}]
      } else {
        set bit_half [expr {$bit >= $width / 2}]
      }
      if {$bit_half == $half} { lappend members $inst }
    }
  }
  set rows [expr {([llength $members] + $columns - 1) / $columns}]
  set left [expr {$centre_x - $columns * $pitch_x / 2}]
  set bottom [expr {$spine_middle - $rows * $row_height}]
  set slot 0
  foreach inst $members {
    set x [expr {$left + ($slot % $columns) * $pitch_x}]
    set y [expr {$bottom + 2 * ($slot / $columns) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend stage_registers $inst
    incr slot
  }
  puts [format "half %d stage: %d registers at x %.1f um, y %.1f um" $half [llength $members] \
    [expr {double($centre_x) / $dbu}] [expr {double($spine_middle) / $dbu}]]
}

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach inst $stage_registers { $inst setPlacementStatus PLACED }

# PORT_COPIES mouth (trial T13): the copies of accept_enable go to the mouth of the channel west
# of their partition, in the edge band, about 16 um from the mask gates, here ahead of the chains,
# which are stitched by location. In the spine beside the partition (T11, T12) their paths went
# round the partition to the gates (T12: -358.8 ps into u_slice0's rasterizer pin), and right
# above the pins (T10) their clocks crossed the partition (port-register skew 196.6 ps). At the
# mouth the clock comes up the channel, and the data path stays in the band.
if {$::env(PORT_COPIES) eq "mouth"} {
  set die_top [[$block getDieArea] yMax]
  set channel_half 4.5
  foreach inst [$block getInsts] {
    if {![regexp {^slice_accept\\\[(\d)\\\]} [$inst getName] match index]} continue
    set box [[$block findInst u_slice$index] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] - round($channel_half * [$block getDbUnitsPerMicron]) - $width / 2}]
    set y [expr {$index < 4 ? ([$box yMax] + $die_top) / 2 : [$box yMin] / 2}]
    $inst setLocation $x $y
    puts "port copy [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}
save_stage $::env(STAGE_OUT)
