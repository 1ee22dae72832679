set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_build $::env(BUILD_DIR)/platform
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

proc read_platform_lef {macros} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# rvt and lvt only, merged per corner under build/platform
proc read_platform_liberty {macros {corners ss}} {
  global platform_dir platform_build
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $platform_build/asap7_$corner.lib
    foreach macro $macros {
      read_liberty {*}$scope $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc set_platform_rc {top_layer} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

proc load_stage {odb sdc macros top_layer} {
  read_db $odb
  read_platform_liberty $macros
  set_platform_rc $top_layer
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $messages found]} {
    error "$sdc names an object that does not exist: $found"
  }
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc report_stage {reports stage} {
  file mkdir $reports
  set prefix $reports/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 1 > $prefix.hold.rpt
  set summary [open $prefix.summary.txt w]
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "setup_violations [sta::endpoint_violation_count max]"
  puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
  puts $summary "hold_violations [sta::endpoint_violation_count min]"
  set vt_count [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    switch -glob $master {
      *_ASAP7_75t_R { dict incr vt_count RVT }
      *_ASAP7_75t_L { dict incr vt_count LVT }
      *_ASAP7_75t_SL { dict incr vt_count SLVT }
      default { dict incr vt_count other }
    }
  }
  puts $summary "cells [tcl::mathop::+ {*}[dict values $vt_count]]"
  dict for {vt count} $vt_count { puts $summary "cells_$vt $count" }
  close $summary
  report_tns > $prefix.tns.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  report_design_area > $prefix.area.rpt
}

# stops on an unconstrained endpoint or any other check_setup finding
proc check_constraints {report} {
  check_setup -verbose > $report
  if {![check_setup]} {
    error "check_setup: see $report"
  }
}
