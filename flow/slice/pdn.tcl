source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(STAGE_IN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, partition pins on M6
# the M5 pitch stays under the narrowest run of rows between macros, so that each run holds a strap pair
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A strap pair over an SRAM's pin column drops its M4 via onto the SRAM's supply bar 24 nm from
# a signal pin, and the router's wire to that pin then ends 39 nm from the via's pad (S17: 66 of
# M4.S.2 at bank 3's depth macro, where the pair stood over the pins). The offset is the first on
# the M5 track pitch from 0.3 um at which every pair keeps 0.4 um from every SRAM pin column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box xMin] / double($dbu))}]
    set high [expr {max($high, [$box xMax] / double($dbu))}]
  }
  lappend columns [list $low $high]
}
set strap_offset ""
for {set step 0} {$step < 90 && $strap_offset eq ""} {incr step} {
  set offset [expr {0.3 + 0.048 * $step}]
  set clear 1
  for {set left [expr {$core_x + $offset}]} {$left < $core_right} {set left [expr {$left + 4.32}]} {
    set right [expr {$left + 0.312}]
    foreach column $columns {
      lassign $column low high
      if {$left < $high + 0.4 && $right > $low - 0.4} { set clear 0 }
    }
  }
  if {$clear} { set strap_offset $offset }
}
if {$strap_offset eq ""} { error "no M5 strap offset keeps 0.4 um from the SRAM pin columns" }
puts [format "M5 straps: offset %.3f um" $strap_offset]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supplies are horizontal M4 bars, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage $::env(STAGE_OUT)
