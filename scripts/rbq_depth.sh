#!/usr/bin/env bash
# usage: scripts/rbq_depth.sh DEPTH WORK_DIR [THREADS]
# writes WORK_DIR/figures.txt, one "DEPTH NAME VALUE" line a figure, only when both runs pass
set -euo pipefail
cd "$(dirname "$0")/.."
depth=$1
work=$2
threads=${3:-1}

if ! [[ $depth =~ ^[0-9]+$ ]] || ((depth < 8 || depth > 24)); then
  echo "FAIL rbq_depth $depth: the readback queue takes 8 to 24 entries"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/figures.txt"

# Verilator sets parameters of the top module alone and takes no defparam below a child
# instance, so the slice is compiled from a copy whose default is changed.
sed "s/^  parameter int RBQ_DEPTH = 8\$/  parameter int RBQ_DEPTH = $depth/" rtl/slice/zrb_slice.sv > "$work/zrb_slice.sv"
if [ "$(grep -c "^  parameter int RBQ_DEPTH = $depth\$" "$work/zrb_slice.sv")" != 1 ]; then
  echo "FAIL rbq_depth $depth: no single RBQ_DEPTH default in rtl/slice/zrb_slice.sv"
  exit 1
fi

# clock gate cell as its Liberty function: a latch open while CLK is low
cat > "$work/clock_gate_cell.sv" << 'MODEL'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

rtl=(rtl/common/zrb_pkg.sv rtl/common/zrb_clock_gate.sv rtl/common/zrb_reset_sync.sv rtl/common/zrb_sync.sv rtl/top/*.sv)
for file in rtl/slice/*.sv; do
  if [ "$file" = rtl/slice/zrb_slice.sv ]; then rtl+=("$work/zrb_slice.sv"); else rtl+=("$file"); fi
done
bench=(tb/zrb_bench_pkg.sv tb/zrb_ahb_master.sv tb/zrb_mem_model.sv tb/zrb_scoreboard.sv tb/zrb_tb.sv)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j "$threads" \
  --x-initial unique --x-assign unique --top-module zrb_tb --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$work/clock_gate_cell.sv" sim/*.sv "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  echo "FAIL rbq_depth $depth: the testbench did not build, see $work/build.log"
  exit 1
fi

status=0
for test in workload latency; do
  "$work/obj/Vzrb_tb" +verilator+seed+1 +test=$test +period_ns=1.1428 > "$work/$test.log" 2>&1 || true
  # Verilator's own report follows the bench's last line
  if [ "$(grep -v '^- ' "$work/$test.log" | tail -n 1)" != "BENCH PASS" ] || grep -q -E '^(BENCH FAIL|%Error)' "$work/$test.log"; then
    echo "FAIL rbq_depth $depth: +test=$test did not pass, see $work/$test.log"
    status=1
  fi
done
((status == 0)) || exit 1

{
  sed -n "s/^FIGURE \([a-z_]*\) \([0-9.]*\)\$/$depth \1 \2/p" "$work/workload.log" "$work/latency.log"
  sed -n "s/^readbacks held by lane 0 of slice 2: \([0-9]*\)\$/$depth lane0_held_readbacks \1/p" "$work/latency.log"
} > "$work/figures.tmp"
mv "$work/figures.tmp" "$work/figures.txt"
cat "$work/figures.txt"
