# A placed top damaged in four ways that scripts/check_floorplan.py must report:
# a south partition upright, a shader pin on the east edge, a cell in a partition's
# keep-out and an SLVT cell.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice [$block findInst u_slice4]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus FIRM

set die [$block getDieArea]
set bterm [$block findBTerm sh0_req_valid]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
set y [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$pin setPlacementStatus FIRM

set area [[$block findInst u_slice0] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    $inst setLocation [expr {[$area xMin] + 5 * $dbu}] [expr {[$area yMin] + 5 * $dbu}]
    break
  }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst swapMaster $slvt
    break
  }
}

write_db $::env(BAD_TARGET)
