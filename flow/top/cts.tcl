source flow/top/setup.tcl
source flow/top/measure.tcl

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* *_SL}

# clock wires estimated as M6, where the trunk and H-tree run; leaves are short
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer of the skeleton at a fixed place, driven by net from, driving a new net
proc skeleton_buffer {name master x y from} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $out
  lappend ::skeleton_insts $inst
  lappend ::skeleton_nets $out
  return $out
}

# outline of the spine and the columns of partitions
set spine_low 0
set spine_high [microns [[$block getDieArea] yMax]]
set columns {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice$index]
  set box [$slice getBBox]
  if {$index < 4} {
    set spine_high [expr {min($spine_high, [microns [$box yMin]])}]
    lappend columns [lindex [pin_xy [$slice findITerm clk_rb]] 0]
  } else {
    set spine_low [expr {max($spine_low, [microns [$box yMax]])}]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set port_x [lindex [pin_xy [$block findBTerm clk_rb]] 0]
set die_top [microns [[$block getDieArea] yMax]]
puts "clock: spine $spine_low to $spine_high, columns $columns, port at $port_x"

# root gates beside their partition's clock pin, in the spine row next to it
set clock_net [$block findNet clk_rb]
set root_gates {}
for {set index 0} {$index < 8} {incr index} {
  set gate [$block findInst [format {u_clock.g_root\[%d\].u_gate.u_icg} $index]]
  set slice [$block findInst u_slice$index]
  lassign [pin_xy [$slice findITerm clk_rb]] pin_x pin_y
  # an LVT x4 gate: the RVT x2 that synthesis maps took 62 to 74 ps into the slice pin, with a
  # 93 ps slew there (T5)
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set width [microns [[$gate getMaster] getWidth]]
  set height [microns [[$gate getMaster] getHeight]]
  set y [expr {$index < 4 ? $pin_y - 1.08 - 2 * $height : $pin_y + 1.08 + $height}]
  $gate setLocation [expr {round(($pin_x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend root_gates $gate
}

# trunk from the port down the middle channel, then an H-tree along the spine to one tap a column
set skeleton_insts {}
set skeleton_nets {}
set trunk [skeleton_buffer clk_rb_root $trunk_buffer $port_x [expr {$die_top - 6.0}] $clock_net]
set taps {}
foreach half {west east} pair {{0 1} {2 3}} {
  # a centre buffer for each half: one for both drove 63.5 fF in 74 ps (T5)
  set centre [skeleton_buffer clk_rb_centre_$half $trunk_buffer $port_x $spine_centre $trunk]
  set x [expr {([lindex $columns [lindex $pair 0]] + [lindex $columns [lindex $pair 1]]) / 2}]
  set branch [skeleton_buffer clk_rb_$half $trunk_buffer $x $spine_centre $centre]
  foreach column $pair {
    lappend taps [skeleton_buffer clk_rb_tap$column $trunk_buffer [lindex $columns $column] $spine_centre $branch]
  }
}

# each tap drives its column's two root gates, a net for the column's own clock gates and a
# net for its ungated registers
set gate_nets {}
set leaf_nets {}
foreach tap $taps column {0 1 2 3} {
  foreach index [list $column [expr {$column + 4}]] {
    set gate [lindex $root_gates $index]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
  }
  set gate_nets [linsert $gate_nets end [odb::dbNet_create $block clk_rb_gates$column]]
  set leaf_nets [linsert $leaf_nets end [odb::dbNet_create $block clk_rb_leaf$column]]
}
set boundaries {}
for {set column 1} {$column < 4} {incr column} {
  lappend boundaries [expr {([lindex $columns [expr {$column - 1}]] + [lindex $columns $column]) / 2}]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $skeleton_insts $inst] >= 0} continue
  set x [lindex [pin_xy $iterm] 0]
  set column 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr column
    }
  }
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $column]
  } else {
    $iterm connect [lindex $leaf_nets $column]
  }
}
foreach tap $taps column {0 1 2 3} {
  foreach net [list [lindex $gate_nets $column] [lindex $leaf_nets $column]] {
    $net setSigType CLOCK
    set name [string map {clk_rb_ clk_rb_head_} [$net getName]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
    $inst setLocation [expr {round([lindex $columns $column] * $dbu)}] [expr {round($spine_centre * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $tap
    [$inst findITerm Y] connect $net
  }
}

# With PORT_COPIES mouth, each port copy of accept_enable sits at a channel mouth in the edge band,
# 150 to 180 um from the spine (global placement): the tree builder reached it over one long leaf wire (trial T13a: arrival
# 820.2 ps against a mean of 627.8 ps, 237 ps of slew at its clock pin). It gets a head of its own
# beside the tap and a repeater where the channel meets the spine, in the channel's middle and
# beside the copy; the balance below brings its arrival to the partitions' registers. With the
# head at the channel, the tap's net ran along the spine to it on M6 under the wide-spacing rule,
# and the global router dropped the rule net by net (trial T13b).
set copy_buffer BUFx6f_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {$::env(PORT_COPIES) ne "mouth"} break
  if {![regexp {^slice_accept\\\[(\d)\\\]} [$inst getName] match index]} continue
  set tap [lindex $taps [expr {$index % 4}]]
  lassign [pin_xy [$inst findITerm CLK]] x y
  set edge [expr {$index < 4 ? $spine_high - 1.0 : $spine_low + 1.0}]
  set near [expr {$index < 4 ? $y - 1.5 : $y + 1.5}]
  # the head and its delay buffers beside the tap, so that the tap's net stays short in the spine
  set tap_xy [[[$tap getFirstOutput] getInst] getLocation]
  set net [skeleton_buffer clk_rb_head_copy$index BUFx4f_ASAP7_75t_L [microns [lindex $tap_xy 0]] $spine_centre $tap]
  foreach stop [list $edge [expr {($edge + $near) / 2}] $near] part {edge middle near} {
    set net [skeleton_buffer clk_rb_copy${index}_$part $copy_buffer $x $stop $net]
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  puts "clock: port copy [$inst getName] on its own branch from [$tap getName]"
}

# Double spacing (of M6 and M7) on the skeleton; widths stay at the minimum, because the
# width tables allow no double width
create_ndr -name clock_trunk -spacing 0.064
foreach net $skeleton_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $skeleton_insts] skeleton buffers, [llength [$clock_net getITerms]] pins left on clk_rb"

# leaf trees under the taps and behind every clock gate of the top; clk_fab on its own
set tree_nets {}
foreach net [concat $gate_nets $leaf_nets] {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICGx1* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets clk_fab
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
# The tree builder clones clock gates whose registers lie apart; the clones' nets get their
# own trees here.
set clone_nets {}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend clone_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock: [llength $clone_nets] cloned clock gates"
if {[llength $clone_nets]} {
  # a second run stops in characterization (CTS-0065) unless the wire unit is given
  clock_tree_synthesis -clk_nets $clone_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -wire_unit 20 -apply_ndr none -dont_use_dummy_load
}
set_propagated_clock [all_clocks]

# Leaves that the tree builder spread far get a buffer for each group of sinks more than 30 um
# from the leaf's driver, in groups of 40 um; a net of the tree that drives only buffers, from
# 50 um on. A leaf routes as a signal on the lower layers, and
# on global-route parasitics a sink 40 to 44 um from a BUFx12f leaf driver sees 56 to 63 ps of
# slew at SS, one 31 um away 46 ps, where the driver's own output is 19 to 29 ps: the wire, not
# the driver, sets the slew. The clk_fab leaves are split in groups of 20 um from 25 um on,
# because their few sinks lie apart. The clock-net repair's wire buffers count as leaf drivers
# too, since they can drive registers far apart.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set clock_load 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clock_load 1 }
  }
  if {![string match clknet_* [$net getName]] && !([string match wire* [[$driver getInst] getName]] && $clock_load)} continue
  lassign [pin_xy $driver] driver_x driver_y
  lassign [expr {[string match *clk_fab* [$net getName]] ? {25 20} : ($clock_load ? {30 40} : {50 40})}] reach cell
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
    dict lappend groups "[expr {int($x / $cell)}] [expr {int($y / $cell)}]" $iterm
  }
  dict for {key iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name clk_split -net_name clk_split
    incr split
  }
}
puts "clock: $split buffers for far groups of leaf sinks"
estimate_parasitics -placement

# Balance: each group of top registers (a column's ungated registers, or one clock gate's)
# gets delay buffers ahead of it until its mean arrival reaches that of the partitions'
# registers, which is the root gate's output plus the slice view's clock tree path.
proc head_pin {group} {
  set inst [$::block findInst $group]
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "$group/CLK" : "$group/A"}]
}

set slice_latency [view_latency]
set step 30.0
for {set round 0} {$round < 4} {incr round} {
  report_checks -path_delay max > /dev/null
  set slice_arrivals {}
  for {set index 0} {$index < 8} {incr index} {
    lappend slice_arrivals [expr {[arrival u_slice$index/clk_rb] + $slice_latency}]
  }
  set target [expr {[tcl::mathop::+ {*}$slice_arrivals] / 8.0}]
  set groups [register_groups]
  set inserted 0
  dict for {group pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [arrival $pin]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set count [expr {int(($target - $mean) / $step + 0.5)}]
    puts [format "clock: round %d group %s registers %d mean %.1f target %.1f buffers %d" $round $group [llength $pins] $mean $target $count]
    set head [[$block findInst $group] getLocation]
    set location [list [microns [lindex $head 0]] [microns [lindex $head 1]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [head_pin $group]] -location $location \
        -buffer_name clk_rb_delay -net_name clk_rb_delay
      incr inserted
    }
  }
  puts "clock: round $round, partitions' registers at [format %.1f $target] ps ([format %.1f $slice_latency] inside), $inserted delay buffers"
  if {$inserted == 0} break
  estimate_parasitics -placement
}

detailed_placement
foreach inst $skeleton_insts {
  $inst setPlacementStatus FIRM
}

# timing repair on the built tree, slow and fast corners; port budgets move with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
estimate_parasitics -placement
# no gate cloning: a cloned clock gate lands on an unbalanced branch
repair_timing -setup -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
report_top_stage 5_cts
save_stage $::env(STAGE_OUT)
