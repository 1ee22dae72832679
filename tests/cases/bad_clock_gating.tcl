# A slice whose first clock gates are bypassed, their flops hung on the gates' input clock,
# until 1,000 flops have lost their gate; scripts/check_clock_gating.py must fail it.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "CLK"} continue
    $load disconnect
    $load connect $clock
    incr moved
  }
  if {$moved >= 1000} break
}
puts "moved $moved flops off their clock gates"
write_db $::env(BAD_TARGET)
