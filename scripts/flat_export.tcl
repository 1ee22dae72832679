set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out $::env(EXPORT_DIR)
file mkdir $out

read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
read_liberty $::env(BUILD_DIR)/platform/asap7_ss.lib
foreach lib [glob -nocomplain $platform_dir/lib/NLDM/fake*.lib] {
  set master [file rootname [file tail $lib]]
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    read_liberty $lib
  }
}
if {[info exists ::env(EXPORT_LIBERTY)]} {
  read_liberty $::env(EXPORT_LIBERTY)
}

# physical cells have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/[$block getName].v

# a routed database is extracted, a placed one estimated from its placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
set spef $out/[$block getName].spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "parasitics extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "parasitics estimated from placement"
}
