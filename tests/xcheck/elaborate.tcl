# the RTL as plain Verilog for Icarus: elaborated and turned into processes, nothing optimised
yosys read_liberty -lib $::env(LIBERTY)
yosys read_verilog -sv -lib {*}$::env(MODELS)
yosys read_slang --top zrb_top {*}$::env(RTL)
yosys hierarchy -top zrb_top
yosys proc
yosys bwmuxmap
yosys write_verilog -noattr $::env(OUT)
