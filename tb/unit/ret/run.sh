#!/bin/sh
# Return-link receiver unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/ret
mkdir -p "$out"

echo "building tb_return_link in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_return_link --Mdir "$out/obj" -o tb_return_link \
  "$root"/rtl/common/rxp_pkg.sv "$root"/rtl/common/rxp_sync.sv \
  "$root"/rtl/common/rxp_async_fifo.sv "$root"/rtl/common/rxp_cdc_value.sv \
  "$root"/rtl/ingress/rxp_lane_align.sv "$root"/rtl/ret/rxp_return_fifo.sv "$root"/rtl/ret/rxp_return_link.sv \
  "$root"/rtl/ctrl/rxp_record_copy.sv "$root"/tb/unit/ingress/tb_lane_model.sv \
  "$root"/tb/unit/ingress/tb_lane_records.sv "$root"/tb/unit/ret/tb_return_link.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running tb_return_link"
"$out/obj/tb_return_link" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^PASS tb_return_link' "$out/run.log"
