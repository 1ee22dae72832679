# sram clock pins off the tree builder's sinks, or it puts them on an early macro tree
proc detach_sram_clocks {block clock} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $clock} {
        lappend detached $iterm
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# nets of the tree below root that no clock gate separates from it
proc ungated_tree_nets {root} {
  set found {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
    }
  }
  return $found
}

# the tree builder leaves some leaf buffers up to 100 um from their registers when their
# first place falls on a macro: move each leaf buffer to the middle of its registers
proc center_leaf_buffers {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks [register_sinks [$output getNet]]
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 5000} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# each sram clock pin gets a buffer of its own beside it, fed from the ungated tree net whose
# driver is within reach and whose arrival, plus the buffer and an Elmore guess of the new M5
# wire, is nearest the registers' mean. A feed longer than the first reach gets a repeater
# halfway: in S9 bank 3's depth buffer was fed over 151 um, and the slow edge at its input made
# it take 209 ps.
proc hang_sram_clocks {block root pins master buffer_delay near reach} {
  set total 0.0
  set count 0
  set macros [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$total / $count}]
  set candidates {}
  foreach net [ungated_tree_nets [$block findNet $root]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend candidates [list $net {*}[$inst getLocation] $arrival]
    }
  }
  set index 0
  foreach iterm $pins {
    set sram [$iterm getInst]
    set box [$iterm getBBox]
    set macro [$sram getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
      set x [expr {[$macro xMin] - 3000}]
    } else {
      set x [expr {[$macro xMax] + 1000}]
    }
    set best ""
    set error 1e9
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y arrival
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      if {$length > $reach} continue
      if {$length > $near} {
        set half [expr {$length / 2}]
        set wire [expr {2 * (0.0016 * $half * $half + 0.035 * $half) + $buffer_delay}]
      } else {
        set wire [expr {0.0016 * $length * $length + 0.035 * $length}]
      }
      set miss [expr {abs($arrival + $buffer_delay + $wire - $target)}]
      if {$miss < $error} {
        set error $miss
        set best $net
        set best_length $length
        set best_x $driver_x
        set best_y $driver_y
      }
    }
    if {$best eq ""} { error "no tree net within reach of [$sram getName]" }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    set feed $best
    if {$best_length > $near} {
      set repeater [odb::dbInst_create $block $master clkbuf_sram_${index}_feed]
      $repeater setLocation [expr {($best_x + $x) / 2}] [expr {($best_y + $y) / 2}]
      $repeater setPlacementStatus PLACED
      set feed [odb::dbNet_create $block clknet_sram_${index}_feed]
      $feed setSigType CLOCK
      [$repeater findITerm A] connect $best
      [$repeater findITerm Y] connect $feed
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s from %s over %.1f um, %.1f ps off the register mean of %.1f ps" [$sram getName] \
      [[$iterm getMTerm] getName] [$best getName] $best_length $error $target]
    incr index
  }
}


# registers below a clock gate, through the buffers of its subtree
proc gated_registers {gate} {
  set found {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend todo [[$inst getFirstOutput] getNet]
      } elseif {[string match *DF* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# clock arrival of every register and clock gate by instance name as timing gives it (the database
# escapes brackets; get_pins would take them for a pattern)
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrivals [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"] {
    dict set arrivals [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc registers_mean_arrival {arrivals insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [dict get $arrivals [string map {\\ ""} [$inst getName]]]}]
  }
  return [expr {$total / [llength $insts]}]
}

# The tree builder takes each clock gate for a register: it balances the gate's clock pin to the
# free registers, so the gate and its subtree (40 to 180 ps at SS) come on top and gated registers
# arrive late (S4: 281 to 404 ps). Each gate whose registers are more than threshold ps late is fed
# from the free-tree net within reach whose arrival, plus an Elmore guess of the new M5 wire, best
# takes the lateness off; at most per_net gates join one net. Returns the number of gates moved.
proc advance_late_gates {block root reach threshold per_net} {
  set free {}
  set candidates {}
  foreach net [ungated_tree_nets [$block findNet $root]] {
    lappend free {*}[register_sinks $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend candidates [list $net {*}[$inst getLocation] $arrival]
    }
  }
  set free_insts {}
  foreach iterm $free { lappend free_insts [$iterm getInst] }
  set arrivals [register_arrivals]
  set target [registers_mean_arrival $arrivals $free_insts]
  set moved 0
  set joined [dict create]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [gated_registers $gate]
    if {![llength $registers]} continue
    set late [expr {[registers_mean_arrival $arrivals $registers] - $target}]
    if {$late < $threshold} continue
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[dict get $arrivals [string map {\\ ""} [$gate getName]]] - $late}]
    lassign [$gate getLocation] x y
    set best ""
    set error [expr {$late - $threshold}]
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y arrival
      if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $per_net} continue
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      if {$length > $reach} continue
      set wire [expr {0.0016 * $length * $length + 0.035 * $length}]
      set miss [expr {abs($arrival + $wire - $wanted)}]
      if {$miss < $error} {
        set error $miss
        set best $net
      }
    }
    if {$best eq "" || $best eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr joined [$best getName]
    incr moved
    puts [format "%s: registers %.1f ps late, fed from %s (%.1f ps off)" [$gate getName] $late [$best getName] $error]
  }
  puts [format "free registers' mean clock arrival %.1f ps, %d gates moved" $target $moved]
  return $moved
}

# where legal placement left each sram clock buffer, against its macro pin and its driver
proc report_sram_buffers {block} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set to_pin 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      set to_pin [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
    set to_driver 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set to_driver [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    puts [format "sram clock buffer %s: %.1f um to its pin, %.1f um from its driver" [$inst getName] \
      [expr {$to_pin / 1000.0}] [expr {$to_driver / 1000.0}]]
  }
}

# The tree builder can leave a sink that it took off the root net unconnected (S12: the clock pin of
# one clock gate with 202 registers behind it was open after clock_tree_synthesis, and its registers
# had no clock arrival). Each clock pin that was on the root net before the tree and is open after it
# joins the ungated leaf net whose driver is nearest. Returns the number of pins joined.
proc root_clock_pins {block root} {
  set pins {}
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc join_open_clock_pins {block root pins} {
  set leaves {}
  foreach net [ungated_tree_nets [$block findNet $root]] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [list $net {*}[[$iterm getInst] getLocation]] }
    }
  }
  set joined 0
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} continue
    if {![llength $leaves]} { error "no leaf net of $root to join [[$iterm getInst] getName]" }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance} {
        set distance $length
        set best $net
      }
    }
    $iterm connect $best
    incr joined
    puts [format "open clock pin %s/%s joined to %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$distance / 1000.0}]]
  }
  return $joined
}

# The Elmore guess of hang_sram_clocks misses the slow edges of long feeds, so the sram clock
# pins came about 60 ps after the registers' mean at SS (S18). Each clock buffer of an sram whose
# master matches masters, and whose pin is more than threshold ps off the mean, is fed again from
# the ungated tree net within reach whose arrival best takes the error off. Returns the number of
# buffers fed again.
proc retune_sram_clocks {block root masters reach threshold} {
  set total 0.0
  set count 0
  set macros [::clock_arrival::macros]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$total / $count}]
  set candidates {}
  foreach net [ungated_tree_nets [$block findNet $root]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_sram_* [$inst getName]]} continue
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend candidates [list $net {*}[$inst getLocation] $arrival]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_sram_[0-9]+$} [$inst getName]]} continue
    set sram_pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { set sram_pin $iterm }
    }
    if {![string match $masters [[[$sram_pin getInst] getMaster] getName]]} continue
    set arrival [get_property [get_pins "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"] arrival_max_rise]
    set late [expr {$arrival - $target}]
    if {abs($late) < $threshold} continue
    set head [$block findInst "[$inst getName]_feed"]
    if {$head eq "NULL"} { set head $inst }
    set input [$head findITerm A]
    set old [$input getNet]
    set old_arrival [get_property [get_pins [$head getName]/A] arrival_max_rise]
    set wanted [expr {$old_arrival - $late}]
    lassign [$head getLocation] x y
    set best ""
    set error [expr {abs($late)}]
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y driver_arrival
      set length [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      if {$length > $reach} continue
      set wire [expr {0.0016 * $length * $length + 0.035 * $length}]
      set miss [expr {abs($driver_arrival + $wire - $wanted)}]
      if {$miss < $error} {
        set error $miss
        set best $net
      }
    }
    if {$best eq "" || $best eq $old} continue
    $input disconnect
    $input connect $best
    incr moved
    puts [format "%s/%s %.1f ps off the register mean of %.1f ps, fed again from %s" [[$sram_pin getInst] getName] \
      [[$sram_pin getMTerm] getName] $late $target [$best getName]]
  }
  return $moved
}
