# A slice floorplan whose core has lost its top fifth, rows included, so the starting
# utilization that scripts/check_utilization.py reports is far above 52%.

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 5}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
write_db $::env(BAD_TARGET)
