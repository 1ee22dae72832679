# Probe P1 of runs/repairs.rst: the slice's detailed route for iterations 0 to END_ITER with the
# marker report written, on a saved global-route database.
#   STAGE_IN=.../6_1_groute.odb PROBE_OUT=DIR END_ITER=1 FLOW_DIR=$PWD/flow BUILD_DIR=... THREADS=10 \
#     openroad -no_init -exit -threads 10 runs/trials/route_probe.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(STAGE_IN)

# macros onto the M4 track grid, as in flow/slice/route.tcl
set pitch 48
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set lift [expr {($pitch - $y % $pitch) % $pitch}]
  if {$lift} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $lift}]
    $inst setPlacementStatus FIRM
  }
}

set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $::env(PROBE_OUT)
detailed_route -output_drc $::env(PROBE_OUT)/route.drc.rpt -droute_end_iter $::env(END_ITER) -drc_report_iter_step 1 -verbose 1
