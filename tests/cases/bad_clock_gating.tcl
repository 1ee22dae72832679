# A slice whose first clock gates are bypassed, the loads of each gate's output (flops, or the
# buffers of its subtree once a tree is built) hung on the gate's input clock, until 1,000 flops
# have lost their gate; scripts/check_clock_gating.py must fail it.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

proc flops_below {net} {
  set count 0
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *DF* $master]} {
        incr count
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
      }
    }
  }
  return $count
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} continue
  incr moved [flops_below $gated]
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $clock
  }
  if {$moved >= 1000} break
}
puts "moved $moved flops off their clock gates"
write_db $::env(BAD_TARGET)
