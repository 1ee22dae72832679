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

# the constraints leave every input undriven under WRITE_VIEWS, since write_timing_model would
# count a driver into every arc
if {[info exists ::env(VIEW_LIBERTY)]} {
  set ::env(WRITE_VIEWS) 1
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
