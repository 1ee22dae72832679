#!/usr/bin/env bash
# usage: prove_port_open.sh [CLOCK_CTRL_FILE]
# proves by induction that the port masks' copy of the root gate enables equals the enables
set -euo pipefail
source_file=${1:-rtl/top/zrb_clock_ctrl.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# behavioural clock gate for the proof only
cat > "$work/icg.sv" <<'MODEL'
module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL
cat > "$work/prove.ys" <<SCRIPT
read_slang rtl/common/zrb_pkg.sv rtl/common/zrb_clock_gate.sv $work/icg.sv $source_file --top zrb_clock_ctrl
hierarchy -top zrb_clock_ctrl
proc
flatten
opt_clean
sat -tempinduct -prove port_open slice_open -set-at 1 rst_n 0 -tempinduct-skip 1 -verify
SCRIPT

if yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1; then
  grep "Induction step proven" "$work/prove.log"
  echo "PROVEN port_open == slice_open"
else
  grep "FAIL\|ERROR" "$work/prove.log" || tail -5 "$work/prove.log"
  echo "NOT PROVEN port_open == slice_open"
  exit 1
fi
