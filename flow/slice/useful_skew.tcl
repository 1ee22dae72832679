# Useful skew on the routed slice. A register (or a clock gate) that misses setup at its input
# while every path from its output has room gets its clock later, one buffer a round, ahead of
# its sinks on the leaf net. Each round takes only registers whose output slack keeps
# SKEW_MARGIN after one more buffer, and no register behind a gate moved in the same round, so
# no path out of a moved register can fail. Hold is repaired afterwards.
# The port budgets count from the register at the mean clock arrival (at_mean_arrival), which
# moves as registers do: the constraints are read again every round, and the register that
# they name keeps its clock. No register is clocked more than CEILING after the mean at SS, so the
# registers on port paths stay within the port-register skew (57.1 ps) whichever they are.

# worst setup slack by instance (database name), of its data inputs or of its outputs
proc skew_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    set slack [get_property $pin slack_max]
    if {![dict exists $slacks $inst] || $slack < [dict get $slacks $inst]} {
      dict set slacks $inst $slack
    }
  }
  return $slacks
}

# registers under a clock gate, through the buffers of its tree
proc skew_gated {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

proc useful_skew {block cell rounds margin ceiling sdc} {
  # insert_buffer legalizes each new buffer in the detailed placer, which stops (segfault in
  # pointOffMacro) until the placer has run once in the session: it runs here with every cell held
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }

  set step_guess 30.0
  set inserted 0
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    array unset ::clock_arrival::chosen
    read_sdc $sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    set reference [dict create]
    foreach {key pin} [array get ::clock_arrival::chosen] {
      dict set reference [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }

    set latency [dict create]
    set sum 0.0
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        set time [expr {[dict get $corners ss] * 1e12}]
        dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $time
        set sum [expr {$sum + $time}]
      }
    }
    set highest [expr {$sum / [dict size $latency] + $ceiling - $step_guess}]

    set data_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
      if {[string match */D [get_full_name $pin]]} { lappend data_pins $pin }
    }
    set inputs [skew_slacks $data_pins]
    set outputs [skew_slacks [all_registers -edge_triggered -output_pins]]
    set enables [skew_slacks [get_pins -quiet */ENA]]
    set clocks [dict create]
    foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet */CLK]] {
      dict set clocks [[sta::sta_to_db_inst [$pin instance]] getName] $pin
    }
    set groups [dict create]
    set held [dict create]

    # clock gates whose enable misses, with room at every register they gate
    dict for {name slack} $enables {
      if {$slack >= 0} continue
      set gate [$block findInst $name]
      set gated [skew_gated $gate]
      if {[llength [lmap sink $gated { if {[dict exists $reference $sink]} { set sink } else continue }]]} continue
      set room 1e9
      foreach sink $gated {
        if {[dict exists $outputs $sink]} { set room [expr {min($room, [dict get $outputs $sink])}] }
        if {[dict exists $latency $sink] && [dict get $latency $sink] > $highest} { set room -1e9 }
      }
      if {$room - $margin < $step_guess || ![dict exists $clocks $name]} continue
      dict lappend groups [[[$gate findITerm CLK] getNet] getName] [list [$gate findITerm CLK] [dict get $clocks $name]]
      foreach sink $gated { dict set held $sink 1 }
    }

    # registers
    dict for {name slack} $inputs {
      if {$slack >= 0 || [dict exists $held $name] || [dict exists $reference $name] || ![dict exists $outputs $name]} continue
      if {[dict get $outputs $name] - $margin < $step_guess} continue
      if {![dict exists $latency $name] || [dict get $latency $name] > $highest} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![dict exists $clocks $name]} continue
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} continue
      dict lappend groups [[$clock getNet] getName] [list $clock [dict get $clocks $name]]
    }

    if {![dict size $groups]} break
    set count 0
    set sinks 0
    dict for {net members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        lassign $member iterm pin
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        lappend pins $pin
      }
      set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name skew_buffer -net_name skew_net
      incr count
      incr sinks [llength $members]
    }
    incr inserted $count
    puts [format "useful skew round %d: %d buffers before %d sinks, setup %.1f ps SS, hold %.1f ps FF" $round $count \
      $sinks [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
  }
  array unset ::clock_arrival::chosen
  read_sdc $sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $inserted
}
