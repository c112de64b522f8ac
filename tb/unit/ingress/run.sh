#!/bin/sh
# Ingress link unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/ingress
mkdir -p "$out"

echo "building tb_ingress_link in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ingress_link --Mdir "$out/obj" -o tb_ingress_link \
  "$root"/rtl/common/rxp_pkg.sv "$root"/rtl/common/rxp_sync.sv \
  "$root"/rtl/common/rxp_async_fifo.sv "$root"/rtl/common/rxp_cdc_value.sv \
  "$root"/rtl/ingress/rxp_lane_align.sv "$root"/rtl/ingress/rxp_crc32_step.sv "$root"/rtl/ingress/rxp_ingress_fifo.sv \
  "$root"/rtl/ingress/rxp_ingress_link.sv \
  "$root"/rtl/ctrl/rxp_record_copy.sv "$root"/tb/unit/ingress/tb_lane_model.sv \
  "$root"/tb/unit/ingress/tb_lane_records.sv "$root"/tb/unit/ingress/tb_ingress_link.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "running tb_ingress_link"
"$out/obj/tb_ingress_link" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^PASS tb_ingress_link' "$out/run.log"

# check the DELAYF cell model in both simulators, PRIMS may name another model file
prims=${PRIMS:-$root/sim/prims/rxp_prims.sv}

echo "checking the DELAYF model $prims in Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_delayf --Mdir "$out/delayf" \
  -o tb_delayf "$prims" "$root"/tb/unit/ingress/tb_delayf.sv \
  > "$out/delayf_build.log" 2>&1 || { tail -30 "$out/delayf_build.log"; exit 1; }
"$out/delayf/tb_delayf" | tee "$out/delayf_verilator.log"
grep -q '^PASS tb_delayf' "$out/delayf_verilator.log"

echo "checking the DELAYF model $prims in Icarus"
iverilog -g2012 -o "$out/tb_delayf.vvp" "$prims" "$root"/tb/unit/ingress/tb_delayf.sv
vvp -n "$out/tb_delayf.vvp" | tee "$out/delayf_icarus.log"
grep -q '^PASS tb_delayf' "$out/delayf_icarus.log"
