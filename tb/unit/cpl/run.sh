#!/bin/sh
# Completion writer unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/cpl
mkdir -p "$out"

echo "lint rxp_completion"
verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD \
  "$root"/rtl/common/rxp_pkg.sv "$root"/rtl/cpl/rxp_completion.sv --top-module rxp_completion

echo "elaborate rxp_completion with read_slang"
yosys -q -p "read_slang $root/rtl/common/rxp_pkg.sv $root/rtl/cpl/rxp_completion.sv --top rxp_completion" \
  > "$out/slang.log" 2>&1 || { cat "$out/slang.log"; exit 1; }

echo "building tb_completion in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_completion --Mdir "$out/obj" -o tb_completion \
  "$root"/rtl/common/rxp_pkg.sv "$root"/rtl/cpl/rxp_completion.sv "$root"/rtl/cpl/rxp_pad_bucket.sv \
  "$root"/tb/unit/cpl/tb_completion.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running tb_completion"
status=0
"$out/obj/tb_completion" | tee "$out/run.log"
grep -q '^PASS tb_completion' "$out/run.log" || status=1

echo "building tb_completion_fourstate with Icarus"
if iverilog -g2012 -o "$out/fourstate.vvp" -s tb_completion_fourstate \
     "$root"/rtl/common/rxp_pkg.sv "$root"/rtl/cpl/rxp_completion.sv "$root"/rtl/cpl/rxp_pad_bucket.sv \
     "$root"/tb/unit/cpl/tb_completion_fourstate.sv > "$out/fourstate_build.log" 2>&1; then
  echo "running tb_completion_fourstate"
  vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
  grep -q '^PASS tb_completion_fourstate' "$out/fourstate.log" || status=1

  # the same run with an unknown completion entry must fail
  echo "running tb_completion_fourstate with a planted unknown"
  vvp -n "$out/fourstate.vvp" +plant_unknown > "$out/fourstate_planted.log"
  if grep -q '^FAIL tb_completion_fourstate' "$out/fourstate_planted.log"; then
    echo "planted unknown caught"
  else
    echo "FAIL: the four-state check missed the planted unknown"
    status=1
  fi
else
  grep -v "sorry: constant selects" "$out/fourstate_build.log" | head -30
  echo "FAIL: Icarus did not compile rxp_completion"
  status=1
fi
exit $status
