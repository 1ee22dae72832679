# Liberty of the slice at one corner (CORNER = ss, tt or ff), and its abstract with the ss run.
# One corner a session: with several loaded, every view gets the slow clock-to-output.

source flow/common/platform.tcl

set corner $::env(CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views

read_db $::env(SLICE_ODB)
read_platform_liberty {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} $corner
set_platform_rc M6
# the slice's SDC leaves the clock port undriven for a timing model, which would otherwise count
# the driver into every arc
set ::timing_model 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

write_timing_model -library_name zrb_slice_[string toupper $corner] -cell_name zrb_slice \
  $views/zrb_slice_[string toupper $corner].lib

# the slice owns M1 to M6 over its whole area once routed, so the abstract blocks all of them
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/zrb_slice.lef
}
