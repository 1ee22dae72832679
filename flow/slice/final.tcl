source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(STAGE_IN)
global_connect

# database and DEF ahead of extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)
write_def $::env(FINAL_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

# the platform's extraction rules hold one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
