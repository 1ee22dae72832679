# A database with one port's pin removed and another's moved onto its neighbour, both of which
# scripts/pin_order.py must report.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# port without a pin
foreach pin [[$block findBTerm {cfg_event_sel[1]}] getBPins] {
  odb::dbBPin_destroy $pin
}

# two pins at one place
set neighbour [lindex [[$block findBTerm cfg_alloc_hold] getBPins] 0]
set box [lindex [$neighbour getBoxes] 0]
set moved [$block findBTerm {cfg_event_sel[0]}]
foreach pin [$moved getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $moved]
odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
$pin setPlacementStatus PLACED
write_db $::env(BAD_TARGET)
