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
# wire, is nearest the registers' mean
proc hang_sram_clocks {block root pins master buffer_delay reach} {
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
      set wire [expr {0.0016 * $length * $length + 0.035 * $length}]
      set miss [expr {abs($arrival + $buffer_delay + $wire - $target)}]
      if {$miss < $error} {
        set error $miss
        set best $net
      }
    }
    if {$best eq ""} { error "no tree net within reach of [$sram getName]" }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s from %s, %.1f ps off the register mean of %.1f ps" [$sram getName] [[$iterm getMTerm] getName] \
      [$best getName] $error $target]
    incr index
  }
}

