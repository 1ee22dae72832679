source $::env(FLOW_DIR)/common/platform.tcl

read_platform_lef $::env(MACROS)
read_platform_liberty $::env(MACROS)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
save_stage $::env(OUT)
