#!/bin/sh
# Running image from the RTL and from the control netlist before and after the INIT change
set -e
out=${BUILD:-build}/image_id
cells=$(yosys-config --datdir)/ecp5
rtl="rtl/common/rxp_pkg.sv rtl/common/rxp_sync.sv rtl/common/rxp_async_fifo.sv rtl/common/rxp_cdc_value.sv rtl/ctrl/*.sv"
mkdir -p "$out"

# synthesize the control unit, then invert the image LUT as the update configuration does
echo "image_id: synthesizing rxp_control"
yosys -q -l "$out/yosys.log" -p "read_slang -D RXP_CELL_LIBRARY -v $cells/cells_bb.v $rtl \
  rtl/common/rxp_lut4.sv --top rxp_control; synth_ecp5 -top rxp_control -nowidelut; \
  select -assert-count 1 t:LUT4 n:image_lut %i r:INIT=16'b0000000000000000 %i; \
  write_verilog -noattr $out/golden.v; setparam -set INIT 16'b1111111111111111 n:image_lut; \
  write_verilog -noattr $out/update.v"

# build and run one testbench
run() {
  name=$1
  shift
  echo "image_id: $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module image_id_tb \
    -Mdir "$out/$name" "$@" flow/image_id_tb.sv > "$out/$name.build.log" 2>&1 || {
    echo "image_id: FAIL, $name did not build, see $out/$name.build.log"
    exit 1
  }
  "$out/$name/Vimage_id_tb" | tee "$out/$name.log"
  grep -q "^image_id: PASS" "$out/$name.log"
}

netlist="rtl/common/rxp_pkg.sv $cells/common_sim.vh $cells/ccu2c_sim.vh sim/prims/rxp_prims_netlist.sv"
run rtl_golden -GIMAGE_ID=0 -GEXPECTED=0 $rtl
run rtl_update -GIMAGE_ID=1 -GEXPECTED=1 $rtl
run netlist_golden +define+RXP_NETLIST +define+NO_INCLUDES -GEXPECTED=0 $netlist "$out/golden.v"
run netlist_update +define+RXP_NETLIST +define+NO_INCLUDES -GEXPECTED=1 $netlist "$out/update.v"
echo "image_id: PASS"
