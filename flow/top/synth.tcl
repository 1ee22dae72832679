# zrb_top with the slices as black boxes; as the slice synthesis, plus the reset
# synchronizers, whose asynchronous clear maps to DFFASRHQNx1
yosys -import

set lib $::env(SYNTH_LIB)
set out $::env(SYNTH_NETLIST)

read_liberty -lib $lib
read_liberty -lib $::env(SLICE_LIB)
read_slang --top zrb_top --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top zrb_top

# The reset synchronizers (the only asynchronous flops), the slice reset registers, accept_enable
# with its port copies, the root gate enables with their copies for the port masks and the evict
# owner with its select copies are equal in logic but placed apart. Only registers that all carry
# keep stay apart: opt_merge folds an unmarked twin into a marked one.
setattr -set keep 1 {t:$aldff} {t:$adff}
setattr -set keep 1 w:slice_rst_n %ci1 {t:$dff} %i
setattr -set keep 1 w:slice_accept w:u_regs.u_rb.accept_enable %u %ci1 {t:$dff} %i
setattr -set keep 1 w:u_evict.select_q w:u_evict.slice_evict_own %u %ci1 {t:$dff} %i
setattr -set keep 1 w:u_clock.open_copy w:u_clock.slice_open %u %ci1 {t:$dff} %i
# settle_q[0] is the synchronized reset delayed by a cycle, as each slice reset register is, and
# folded into slice_rst_n[7], so the netlist lost the register that the RTL check pairs by name (T24)
setattr -set keep 1 w:u_regs.u_rb.settle_q %ci1 {t:$dff} %i

# generic synthesis, flat
synth -top zrb_top -flatten -run :fine
synth -top zrb_top -run fine:check -noabc
opt_clean -purge

# enables as gated clocks
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 2
splitnets
yosys rename -wire {t:$_DFF_*}

# DFFHQNx1 for the scan swap, DFFASRHQNx1 for the synchronizers
set only_flop {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* ASYNC* SDF* DHL* DLL* *_L} {
  lappend only_flop -dont_use $pattern
}
dfflibmap -liberty $lib {*}$only_flop
opt

# logic for delay on rvt
set abc_constraints [file rootname $out].abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL* *_L} {
  lappend dont_use -dont_use $pattern
}
setundef -zero
abc -D $::env(SYNTH_PERIOD_PS) -liberty $lib -constr $abc_constraints {*}$dont_use
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out
tee -o $::env(SYNTH_STAT) stat -liberty $lib
