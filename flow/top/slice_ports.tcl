# port list of zrb_slice from its RTL, for the placeholder views
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)/slice

# kit cells and memories that the wrappers instantiate
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_TT_nldm_2*.lib*] {
  read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

set package rtl/common/zrb_pkg.sv
set files [concat $package [lsearch -all -inline -not -exact [lsort [glob rtl/common/*.sv rtl/slice/*.sv]] $package]]
read_slang --top zrb_slice {*}$files
blackbox zrb_slice
hierarchy -top zrb_slice -purge_lib
write_json $build/zrb_slice_ports.json
write_verilog -blackboxes -noattr $build/zrb_slice_ports.v
