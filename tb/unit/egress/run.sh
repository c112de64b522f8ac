#!/bin/sh
# Egress unit test: lint, then the testbench in Verilator.
# SEED=n changes the random traffic, ARGS passes plusargs to the testbench.
# PLANT=n runs the testbench on a copy of the RTL with bug n planted and
# passes only if the testbench fails.
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${BUILD:-$repo/build}/unit/egress/tb${PLANT:+_plant$PLANT}${SEED:+_seed$SEED}
rtl="$repo/rtl"
mkdir -p "$work"

common="$rtl/common/rxp_pkg.sv $rtl/common/rxp_sync.sv $rtl/common/rxp_cdc_value.sv $rtl/common/rxp_async_fifo.sv"
egress_dir="$rtl/egress"

if [ -n "$PLANT" ]; then
  rm -rf "$work/rtl" && mkdir -p "$work/rtl" && cp "$rtl"/egress/*.sv "$work/rtl/"
  egress_dir="$work/rtl"
  case "$PLANT" in
    1) pattern='s/        write_address <= frame_address;/        write_address <= write_address;/' ;;
    2) pattern='s/      available\[q\] = strict\[q\] ?/      available[q] = 1'"'"'b0 ?/' ;;
    3) pattern='s/assign timer_expired = !timer_hold \&\&/assign timer_expired = 1'"'"'b0 \&\&/' ;;
    4) pattern='s/available\[2\] \&\& !turn_waiting,/available[2],/' ;;
    5) pattern='s/    if (timer_expired || nak_value != nak_seen) replay_pending/    if (timer_expired || nak_value != nak_seen || abort) replay_pending/' ;;
    6) pattern='s/    pointer     = (start \&\& !grant\[2\])/    pointer     = (grant != 0 \&\& !grant[2])/' ;;
    7) pattern='s/  assign skip_now = skip_due \&\& !replay_flush;/  assign skip_now = 1'"'"'b0;/' ;;
    *) echo "unknown plant $PLANT"; exit 2 ;;
  esac
  sed -i "$pattern" "$work/rtl/rxp_egress_tx.sv"
  if cmp -s "$rtl/egress/rxp_egress_tx.sv" "$work/rtl/rxp_egress_tx.sv"; then
    echo "plant $PLANT did not change the design"; exit 2
  fi
  echo "planted bug $PLANT"
fi
egress="$egress_dir/rxp_egress_ebr.sv $egress_dir/rxp_egress_parity.sv $egress_dir/rxp_egress_prefetch.sv $egress_dir/rxp_egress_frame_fifo.sv $egress_dir/rxp_egress_tx.sv $egress_dir/rxp_egress.sv"

if [ -z "$PLANT" ]; then
  echo "lint"
  verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD \
    $common $egress --top-module rxp_egress
fi

echo "build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --Mdir "$work/obj" --top-module tb_egress -o tb_egress \
  $common $egress "$here/tb_egress_pkg.sv" "$here/tb_egress_source.sv" "$here/tb_egress.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }

echo "run"
status=0
"$work/obj/tb_egress" +verilator+seed+${SEED:-1} $ARGS | tee "$work/run.log" || status=1
grep -q '^PASS tb_egress' "$work/run.log" || status=1

if [ -n "$PLANT" ]; then
  if [ $status -eq 0 ]; then echo "plant $PLANT: testbench passed, so it missed the bug"; exit 1; fi
  echo "plant $PLANT: testbench failed as it should"
  exit 0
fi
exit $status
