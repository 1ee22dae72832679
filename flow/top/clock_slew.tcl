# Clock-pin slew repair on global-route parasitics.
#
# The specification bounds the slew at every clock pin at 60 ps at TT. The tree stage estimates
# every clock wire as M6, where the trunk runs, but the leaf and gate nets route as signals on M2
# to M7 at the default rule (route_layers.tcl), so a leaf whose sinks lie apart is seen too fast
# until global route. Here, with the global router's parasitics, each clock net whose sinks see
# more than the target at SS is mended by the cause that the figures show: where the driver's
# own output slew is at least what the wire adds, the driver gets the next size of its family;
# where the wire adds more, the sinks lie too far for their layers, and a buffer at their mean
# place takes them over. The skeleton (trunk, H-tree, taps and root gates) is placed by the tree
# stage and is left alone.

# next size of a clock buffer or clock gate, LVT as the tree's own cells; "" at the top
proc clock_slew_next_master {name} {
  if {![regexp {^(BUF|ICG)x([0-9]+)(f?)_ASAP7_75t_[RL]$} $name match family size fast]} { return "" }
  set ladder [expr {$family eq "BUF" ? {4 6f 8 12f 16f} : {1 2 3 4 5}}]
  foreach step $ladder {
    if {[scan $step %d] > $size} {
      return ${family}x${step}_ASAP7_75t_L
    }
  }
  return ""
}

proc clock_slew_skeleton {inst} {
  set name [$inst getName]
  return [expr {[string match u_clock.g_root* $name] || [regexp {^clk_rb_(root|centre_|west|east|tap[0-9])} $name]}]
}

# clock pins of the top's registers and clock gates, and the partitions' clock pins
proc clock_slew_sinks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach port {clk_rb clk_fab} {
        if {[$inst findITerm $port] ne "NULL"} { lappend pins [$inst findITerm $port] }
      }
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins $clock
    }
  }
  return $pins
}

proc clock_slew_of {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

# one round: returns the number of cells changed; writes each change to the log
proc repair_clock_slew {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # sinks over the target, by their net
  set over [dict create]
  set worst 0.0
  set count 0
  foreach iterm [clock_slew_sinks] {
    set slew [clock_slew_of $iterm]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} continue
    incr count
    dict lappend over [[$iterm getNet] getName] $iterm
  }
  puts [format "clock slew: %d clock pins over %.1f ps at SS on %d nets, worst %.1f ps" $count $target [dict size $over] $worst]
  # a driver whose own input is over the target is fed too weakly as well: its input net is taken
  # in the same round
  foreach name [dict keys $over] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    foreach input {A CLK} {
      set iterm [$inst findITerm $input]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[clock_slew_of $iterm] > $target && ![dict exists $over [[$iterm getNet] getName]]} {
        dict lappend over [[$iterm getNet] getName] $iterm
      }
    }
  }
  set changed 0
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "clock slew: $name has no driving cell, left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set worst_net 0.0
    foreach iterm $iterms {
      set worst_net [expr {max($worst_net, [clock_slew_of $iterm])}]
    }
    if {[[$inst getMaster] isBlock] || [clock_slew_skeleton $inst]} {
      puts [format "clock slew: %s (%s, skeleton) drives %d pins over, worst %.1f ps, left as it is" $name [$inst getName] [llength $iterms] $worst_net]
      continue
    }
    set output [clock_slew_of $driver]
    set next [clock_slew_next_master $master]
    if {$worst_net - $output <= $output && $next ne ""} {
      # the driver's own output is most of the slew: the next size
      $inst swapMaster [[ord::get_db] findMaster $next]
      puts [format "clock slew: %s %d pins over, worst %.1f ps, driver output %.1f ps: %s %s to %s" $name [llength $iterms] \
        $worst_net $output [$inst getName] $master $next]
      incr changed
      continue
    }
    # the wire is most of the slew, or the driver is at the top of its ladder: a buffer at the
    # mean place of the slow sinks takes them over (odb edits, since the resizer's own commands
    # stop on the parasitics of a second global route, EST-0104)
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set index 0
    while {[$block findInst clk_slew_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clk_slew_$index]
    set load [odb::dbNet_create $block clk_slew_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $load
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock slew: %s %d pins over, worst %.1f ps, driver output %.1f ps (%s): clk_slew_%d at %.1f %.1f" $name \
      [llength $iterms] $worst_net $output $master $index $x $y]
    incr changed
  }
  return $changed
}
