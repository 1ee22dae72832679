#!/usr/bin/env bash
# usage: check_equivalence.sh REVISION FILE [GATE_FILE]
# proves the module in FILE (or in GATE_FILE) sequentially equivalent to FILE at REVISION
# EQUIV_FILES names the files of the submodules that both sides instantiate, read once as they are
set -euo pipefail
revision=$1
file=$2
gate_file=${3:-$2}
module=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$file" | head -1)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$revision:$file" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
sed "s/^module $module\b/module ${module}_gate/" "$gate_file" > "$work/gate.sv"
cat > "$work/equiv.ys" <<SCRIPT
read_slang rtl/common/zrb_pkg.sv ${EQUIV_FILES:-} $work/gold.sv $work/gate.sv --top ${module}_gold --top ${module}_gate
proc
opt_clean
opt -fast
equiv_make ${module}_gold ${module}_gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep "Of those cells" "$work/equiv.log"
  echo "EQUIVALENT $module $revision"
else
  grep "Of those cells\|Unproven\|ERROR" "$work/equiv.log" || tail -5 "$work/equiv.log"
  echo "NOT PROVEN $module $revision"
  exit 1
fi
