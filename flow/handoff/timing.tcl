source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set corners $::env(VIEW_CORNERS)

# kit cells, the level's srams and the partitions' views
set srams {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [file exists $platform_dir/lib/NLDM/[$master getName].lib]} {
      lappend srams [$master getName]
    }
  }
}
read_platform_liberty $srams $corners
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach view $::env(VIEW_PARTITION_LIBS) {
    read_liberty {*}$scope [string map [list CORNER [string toupper $corner]] $view]
  }
  read_spef {*}$scope $::env(VIEW_SPEF)
}

# The top's constraints drive the clock ports too, and write_timing_model would count that
# driver into every arc, so a model is written with the clock ports undriven (the slice's
# constraints leave them undriven under WRITE_VIEWS).
if {[info exists ::env(VIEW_LIBERTY)]} {
  set ::env(WRITE_VIEWS) 1
  rename set_driving_cell set_driving_cell_everywhere
  proc set_driving_cell {args} {
    set clock_ports [delete_from_list [all_inputs] [all_inputs -no_clocks]]
    set ports [delete_from_list [lindex $args end] $clock_ports]
    if {[llength $ports]} {
      set_driving_cell_everywhere {*}[lrange $args 0 end-1] $ports
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp -digits 3 $::env(VIEW_SDC_OUT)
}
if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [$block getName] $::env(VIEW_LIBERTY)
}
