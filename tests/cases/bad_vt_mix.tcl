# A routed database with one buffer swapped for its SLVT twin, which
# scripts/check_vt_mix.py must report.

read_db $::env(BAD_SOURCE)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst swapMaster $slvt
    break
  }
}
write_db $::env(BAD_TARGET)
