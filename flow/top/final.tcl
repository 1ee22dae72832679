source flow/common/platform.tcl

read_db $::env(STAGE_IN)
global_connect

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
