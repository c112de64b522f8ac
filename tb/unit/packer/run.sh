#!/bin/sh
# Build the packer unit testbench with Verilator and run it over a few seeds.
# usage: run.sh [test] [seeds...]   (RTL=dir overrides the packer source folder)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl/packer}
build=${BUILD:-$root/build/tb_packer}
test=${1:-all}
if [ $# -gt 0 ]; then shift; fi
seeds=${*:-"1 2 3"}

echo "building tb_packer from $rtl"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_packer -Mdir "$build" -o tb_packer \
  "$root/rtl/common/rxp_pkg.sv" "$root/rtl/common/rxp_sync.sv" "$rtl"/*.sv "$here/tb_packer.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"; echo "FAIL: build"; exit 1; }

status=0
for seed in $seeds; do
  echo "running test $test, seed $seed"
  "$build/tb_packer" +test="$test" +seed="$seed" | tee "$build/seed$seed.log"
  grep -q '^PASS$' "$build/seed$seed.log" || status=1
done
[ $status -eq 0 ] && echo "tb_packer: all seeds passed" || echo "tb_packer: FAILED"
exit $status
