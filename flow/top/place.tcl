source flow/top/setup.tcl

read_db $::env(STAGE_IN)
read_top_liberty
set_platform_rc M7
read_sdc $::env(SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*}

# port buffers and constants near their loads, then slew, capacitance, fanout and setup;
# scan_en and test_mode are freed so that their nets are buffered too
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Each rasterizer port's control path (port buffer, mask gate, wake register) is moved into
# the edge band between its pin and the partition, because the slice's own edge budget leaves
# the top only tens of picoseconds there.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
proc band_move {inst x y} {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} return
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
}
for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_slice$index] getBBox]
  set y [expr {$index < 4 ? ([$box yMax] + $die_top) / 2 : [$box yMin] / 2}]
  foreach name {quad_valid pass_ready quad_ready pass_valid} {
    set bterm [$block findBTerm rz${index}_$name]
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set port_net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach buffer_pin [$port_net getITerms] {
        set buffer [$buffer_pin getInst]
        band_move $buffer $x $y
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
          band_move [$load getInst] $x $y
        }
      }
    } else {
      set buffer [[$port_net getFirstOutput] getInst]
      band_move $buffer $x $y
      band_move [[[[$buffer findITerm A] getNet] getFirstOutput] getInst] $x $y
    }
  }
}
# The copies of accept_enable go into the spine beside their partition (PORT_COPIES spine, the
# default), where the clock tree is: in the edge band their clocks crossed the partition (T10:
# port-register skew 196.6 ps, shorts on the crossing). Their paths to the mask gates have the
# slice's whole edge budget. With PORT_COPIES mouth, global placement has put them at the mouths
# of the channels instead (trial T13).
# The copies of the root gate enables for the port masks are left where global placement put them:
# beside the accept_enable copies (T17) they lost 348.8 ps into u_slice0's rasterizer pins, on the
# way round the partition, and their next value came across the die. In the edge band (trial T18)
# their next value lost 177 to 403 ps on the way there, since at its source it has no slack left.
# OPEN_COPIES channel (the default): each copy's mask net (the gate that combines the copy with the
# partition's raster mask) reaches the mask gates in the band through two fixed repeaters, one in
# the spine at the foot of the channel beside the partition on the side of the copy and one at the
# channel's mouth in the band. Left to repair (C11), partition 0's net went up that channel with
# one 233 um leg and reached u_slice0 at -111.4 ps.
if {$::env(OPEN_COPIES) eq "channel"} {
  set dbu [$block getDbUnitsPerMicron]
  set die_right [[$block getDieArea] xMax]
  set waypoints 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_clock\.open_copy\\\[(\d)\\\]} [$inst getName] match index]} continue
    set box [[$block findInst u_slice$index] getBBox]
    set copy_x [lindex [$inst getLocation] 0]
    # the channel on the copy's side: half-way to the neighbouring partition, or to the die edge
    set column [expr {$index % 4}]
    if {$copy_x > ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {$column == 3 ? ([$box xMax] + $die_right) / 2 :
        ([$box xMax] + [[[$block findInst u_slice[expr {$index + 1}]] getBBox] xMin]) / 2}]
    } else {
      set x [expr {$column == 0 ? [$box xMin] / 2 :
        ([[[$block findInst u_slice[expr {$index - 1}]] getBBox] xMax] + [$box xMin]) / 2}]
    }
    if {$index < 4} {
      set y_spine [expr {[$box yMin] - round(1.5 * $dbu)}]
      set y_band [expr {([$box yMax] + $die_top) / 2}]
    } else {
      set y_spine [expr {[$box yMax] + round(1.5 * $dbu)}]
      set y_band [expr {[$box yMin] / 2}]
    }
    # the gates after the copy, through any buffers that global placement put in between
    set gates {}
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || [[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} continue
        if {[string match BUF* [[$load_inst getMaster] getName]]} {
          lappend nets [[$load_inst findITerm Y] getNet]
        } else {
          lappend gates $load_inst
        }
      }
    }
    # the mask gates in the band after each of them, through buffers again
    foreach gate $gates {
      set root [[$gate findITerm Y] getNet]
      if {$root eq "NULL"} continue
      set band_pins {}
      set buffers {}
      set nets [list $root]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isOutputSignal]} continue
          if {[string match BUF* [[$load_inst getMaster] getName]]} {
            lappend buffers $load_inst
            lappend nets [[$load_inst findITerm Y] getNet]
            continue
          }
          set load_y [lindex [$load_inst getLocation] 1]
          if {($index < 4 && $load_y > [$box yMax]) || ($index >= 4 && $load_y < [$box yMin])} {
            lappend band_pins $load
          }
        }
      }
      if {![llength $band_pins]} continue
      # foot and mouth repeaters; the band pins move onto the mouth's net
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      set suffix ${index}_$waypoints
      set foot [odb::dbInst_create $block $master open_foot$suffix]
      set mouth [odb::dbInst_create $block $master open_mouth$suffix]
      set foot_net [odb::dbNet_create $block open_foot$suffix]
      set mouth_net [odb::dbNet_create $block open_mouth$suffix]
      [$foot findITerm A] connect $root
      [$foot findITerm Y] connect $foot_net
      [$mouth findITerm A] connect $foot_net
      [$mouth findITerm Y] connect $mouth_net
      foreach pin $band_pins {
        $pin disconnect
        $pin connect $mouth_net
      }
      $foot setLocation $x $y_spine
      $mouth setLocation $x $y_band
      $foot setPlacementStatus PLACED
      $mouth setPlacementStatus PLACED
      # buffers of global placement left without loads
      foreach buffer [lreverse $buffers] {
        set out [[$buffer findITerm Y] getNet]
        if {[llength [$out getITerms]] == 1} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $out
        }
      }
      incr waypoints
      puts [format "open copy %d: mask gate %s reaches %d band pins through the channel at x %.2f um" $index \
        [$gate getName] [llength $band_pins] [expr {double($x) / $dbu}]]
    }
  }
  global_connect
  if {$waypoints < 8} {
    error "OPEN_COPIES channel: $waypoints mask nets of the root gate enable copies found, at least 8 expected"
  }
}
if {$::env(PORT_COPIES) eq "spine"} {
  foreach inst [$block getInsts] {
    if {![regexp {^slice_accept\\\[(\d)\\\]} [$inst getName] match index]} continue
    set box [[$block findInst u_slice$index] getBBox]
    set pin_box [[$block findBTerm rz${index}_quad_valid] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set height [[$inst getMaster] getHeight]
    set y [expr {$index < 4 ? [$box yMin] - 4 * $height : [$box yMax] + 3 * $height}]
    $inst setLocation $x $y
    puts "port copy [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
}
# With PORT_COPIES mouth, a copy's D net would run from the spine, where its next value is made,
# to its edge band, and repair buffers such a net on straight lines over the partitions. Each
# copy's D gets a buffer of its own at the spine end of its channel, so that the net runs up its
# channel (trial T13c, when the eight copies still shared one D net and one reset gate).
if {$::env(PORT_COPIES) eq "mouth"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![regexp {^slice_accept\\\[(\d)\\\]} [$inst getName] match index]} continue
    set box [[$block findInst u_slice$index] getBBox]
    set d [$inst findITerm D]
    set source [$d getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] copy_input$index]
    set net [odb::dbNet_create $block copy_input$index]
    $d disconnect
    $d connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set x [lindex [$inst getLocation] 0]
    set y [expr {$index < 4 ? [$box yMin] - 2 * $dbu : [$box yMax] + $dbu}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port copy input buffer [$buffer getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  global_connect
}
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_design
# No gate cloning: with it the top reached -440.2 ps at global route (T10a), without it -382.6 ps
# (T10). The four cloned gates whose enables are the worst endpoints come from the tree builder.
repair_timing -setup -skip_last_gasp -skip_gate_cloning
detailed_placement

# again on legal positions
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $::env(TOP_BUILD)/reports 4_place
save_stage $::env(STAGE_OUT)
