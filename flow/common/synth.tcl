yosys -import

set top $::env(SYNTH_TOP)
set lib $::env(SYNTH_LIB)
set out $::env(SYNTH_NETLIST)

# kit cells and black boxes
read_liberty -lib $lib
foreach black_box $::env(SYNTH_BLACK_BOX_LIBS) {
  read_liberty -lib $black_box
}

# rtl
read_slang --top $top --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# A register whose variable carries (* keep *) in the RTL stays a register of its own: opt_merge
# would fold copies with the same inputs into one, and a copy that is unmarked into a marked one,
# so every copy is marked (the readback lane's cycle 2 tile, the tag store's new_valid).
setattr -set keep 1 a:keep %ci1 {t:$dff} %i

# generic synthesis, flat, with parallel-prefix carries in place of ripple ones
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# sync resets and enables as plain flops with gated clocks
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 2
splitnets
yosys rename -wire -suffix _reg {t:$_DFF_*}

# flops as DFFHQNx1 so that the scan swap to SDFHx1 keeps the QN pin
set only_flop {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASR* ASYNC* SDF* DHL* DLL* *_L} {
  lappend only_flop -dont_use $pattern
}
dfflibmap -liberty $lib {*}$only_flop
opt

# logic mapping for delay on rvt; lvt and fanout buffering are left to placement-aware repair
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* *_L} {
  lappend dont_use -dont_use $pattern
}
setundef -zero
abc -D $::env(SYNTH_PERIOD_PS) -liberty $lib {*}$dont_use
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out
tee -o $::env(SYNTH_STAT) stat -liberty $lib
