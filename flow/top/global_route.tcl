source flow/top/setup.tcl
source flow/top/measure.tcl
source flow/top/clock_slew.tcl
set reports $::env(TOP_BUILD)/reports

read_db $::env(STAGE_IN)
read_top_corners
set_platform_rc M7
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* *_SL}
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
source flow/top/route_layers.tcl

# No signal crosses a partition: with M7 open over them, the router jogged three such nets onto
# the slices' M6 supply pins (T10: 30 markers, shorts to VDD and VSS), so they take the channels.
# The slices' pins lie on their north and south edges, which keep 2 um of access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 2.0}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) - 2.0}]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# A net between the spine and an edge band whose pins face a partition still went straight over
# it, against zero capacity (three nets, 1,593 overflows in the first trial of the blockage): a
# buffer at the mouth of the nearest channel, on the loads' side, takes it round.
set partitions {}
set north_low 1e12
set north_high 0
set south_low 1e12
set south_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [$box xMax]]
  if {[regexp {^u_slice([0-3])$} [$inst getName]]} {
    set north_low [expr {min($north_low, [$box yMin])}]
    set north_high [expr {max($north_high, [$box yMax])}]
  } else {
    set south_low [expr {min($south_low, [$box yMin])}]
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set die [$block getDieArea]
set edges [lsort -real -unique [concat [$die xMin] [$die xMax] {*}$partitions]]
set channels {}
foreach {low high} $edges {
  lappend channels [expr {($low + $high) / 2}]
}
proc area_of {y} {
  global north_low north_high south_low south_high
  if {$y >= $north_high} { return north }
  if {$y < $south_low} { return south }
  if {$y >= $south_high && $y < $north_low} { return spine }
  return beside
}
proc over_partition {x} {
  global partitions
  foreach span $partitions {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
  }
  return 0
}
proc take_channels {block} {
  global channels north_low north_high south_low south_high
  # the placer must have run in the session before insert_buffer can legalize a buffer
  detailed_placement
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set from [area_of $driver_y]
    if {$from ni {spine north south} || ![over_partition $driver_x]} continue
    set far [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set to [area_of $y]
      if {$to ni {spine north south} || $to eq $from || ![over_partition $x]} continue
      dict lappend far $to $iterm
    }
    dict for {to iterms} $far {
      set sum 0.0
      set pins {}
      foreach iterm $iterms {
        set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set mean [expr {$sum / [llength $iterms]}]
      set best [lindex $channels 0]
      foreach channel $channels {
        if {abs($channel - $mean) < abs($best - $mean)} { set best $channel }
      }
      switch $to {
        north { set y [expr {($north_high + [$die yMax]) / 2}] }
        south { set y [expr {($south_low + [$die yMin]) / 2}] }
        spine { set y [expr {$from eq "north" ? $north_low - 2 * $dbu : $south_high + 2 * $dbu}] }
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name channel_buffer -net_name channel_net
      incr moved
    }
  }
  detailed_placement
  puts "channels: $moved nets between the spine and an edge band buffered at a channel mouth"
}

take_channels $block
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_1_groute.congestion.rpt -verbose

# Timing on global-route parasitics, then slew and hold repair. Setup is not repaired here:
# what is left after the tree is structural (cloned gate enables, rasterizer edge) and a pass
# took over 10 minutes without a move.
estimate_parasitics -global_routing
report_top_stage 6_1_groute_before_repair
# After repair the whole design is routed again: the incremental route after repair did not end
# in T6 (stopped after 10 minutes) and ended without a database in T8's first attempt.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# hold buffers load nets that the first repair had left just inside the limits (T10: 166 slew
# misses at SS in sign-off)
repair_design -slew_margin 20 -cap_margin 20
take_channels $block
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_1_groute_repair.congestion.rpt

# clock-pin slew on the global router's parasitics (clock_slew.tcl); each round that changes a
# cell places and routes globally again
for {set round 1} {$round <= $::env(CLOCK_SLEW_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  if {![repair_clock_slew $::env(CLOCK_SLEW_PS)]} break
  detailed_placement
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/6_1_groute_clock.congestion.rpt
}

check_placement -verbose
estimate_parasitics -global_routing
report_top_stage 6_1_groute
save_stage $::env(STAGE_OUT)
