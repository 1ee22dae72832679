source flow/common/platform.tcl

read_db $::env(STAGE_IN)
global_connect

# The clock stage named its delay buffers and their nets alike (clk_rb_delayN), and a SPEF name
# map holds instances and nets in one list, so a reader took 170 such nets for unannotated (T10).
# Each net that shares an instance's name is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# database, DEF and netlist; the GDS is streamed from the DEF
save_stage $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(STAGE_OUT)].v
