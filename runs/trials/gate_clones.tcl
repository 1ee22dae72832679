# Trials G1 to G5 of runs/clock_trees.rst, on S18's placed database: source after
# flow/slice/clock_tree.tcl, and in flow/slice/cts.tcl call, ahead of clock_tree_synthesis,
#   clone_clock_gates $block SINKS SPAN [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
#   buffer_gate_enables $block 8 30 BUFx6f_ASAP7_75t_R   (G5 only)
#   detailed_placement
# and give clock_tree_synthesis -clk_nets clk_rb (G3 to G5), so that the gated nets get no tree.
# Not in the flow: none of the trials reached the global-route figures of S18.
# halves a list of clock pins along the longer side of their box until each part has at most
# max_sinks pins within a half perimeter of max_span um
proc split_clock_pins {pins max_sinks max_span} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_sinks && ($width + $height) <= $max_span * 1000} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $pins {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clock_pins [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_clock_pins [lrange $sorted $half end] $max_sinks $max_span]]
}

# A clock gate whose registers spread over the slice needs a deep subtree, so the tree builder
# clocks it up to 180 ps ahead of its registers and its enable loses that much of the cycle
# (S18: 30 gates with more than 128 registers over up to 156 x 86 um). Each gate is cloned once
# for every group of its registers, with the same clock, enable and test inputs, and every gate
# becomes master and moves to the middle of its group, so that it drives its registers directly.
# Returns the number of clones.
proc clone_clock_gates {block max_sinks max_span master} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pins {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    if {![llength $pins]} continue
    set index 0
    foreach group [split_clock_pins $pins $max_sinks $max_span] {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach iterm [$gate getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType [$gated getSigType]
        [$inst findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      if {$index == 0} { $inst swapMaster $master }
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates cloned to their registers: [llength $gates] gates, $clones clones"
  return $clones
}

# The enable of a cloned gate reaches all its clones, and the design repair strings buffers in a
# chain along them (trial t3: 290 ps from rb1_rsp_grant to the last of 42 clones). Each enable net
# with more than max_loads clock-gate inputs gets one buffer in the middle of each group of them.
# Returns the number of buffers.
proc buffer_gate_enables {block max_loads max_span master} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set buffers 0
  dict for {name net} $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "ENA"} { lappend pins $iterm }
    }
    if {[llength $pins] <= $max_loads} continue
    foreach group [split_clock_pins $pins $max_loads $max_span] {
      set x 0
      set y 0
      set loads {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        lappend loads [get_pins "[[$iterm getInst] getName]/ENA"]
      }
      set location [list [expr {$x / [llength $group] / 1000.0}] [expr {$y / [llength $group] / 1000.0}]]
      insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name enable_buffer -net_name enable_net
      incr buffers
    }
  }
  return $buffers
}
