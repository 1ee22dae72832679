# parasitics of one level at TT: extracted where the database is routed, else estimated from placement
source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(DB)
read_platform_liberty $::env(MACROS) tt
set_platform_rc $::env(TOP_LAYER)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "parasitics: extracted from the routing of $::env(DB)"
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "parasitics: estimated from the placement of $::env(DB)"
}
