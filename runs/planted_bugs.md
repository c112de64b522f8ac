# Planted-bug harness, first run

The table tests/planted_bugs.json was drawn with seed 20261221 and committed
before the harness first ran: two RTL faults in admission, one constraint
fault and one flow-setting fault in the LPF.

| Row | Fault | Check | First run | After the fix |
|---|---|---|---|---|
| B1 | `==` to `!=` in admission's match of a flush candidate against the op being pushed | admission testbench | not caught | caught |
| B2 | `==` to `!=` in admission's page-cover test | admission testbench | caught | caught |
| B3 | ingress lane `in0_data[2]` from LVDS to LVCMOS25 | pin check | not caught | caught |
| B4 | oscillator constraint from 25 to 12 MHz | packing and clock check | caught | caught |

B3 got through because the pin check compared bank voltages only, and
LVCMOS25 shares the 2.5 V of an LVDS bank. The check now requires LVDS on
every link pin and LVCMOS33 on every other pin, and it fails on B3:

```
check_pins: FAIL in0_data[2]: I/O type LVCMOS25, the plan gives LVDS
```

B1 makes admission drop a due flush whenever another queue's packet is
pushed in the same cycle, so that queue's tail can outlive its timeout. It is
not an equivalent fault. The admission testbench never lined a flush
candidate up with a push of another queue and had no deadline check for every
partial line. Its new step streams eight queues while 40 idle queues hold
tails that fall due, follows every partial line to its flush or completing
packet within the derived deadline, and counts due timer rows against issued
flushes. With B1 planted it reports lines still open up to 1,329 cycles past
their deadline and 119 due rows for 49 flushes.

Second run of the harness, after both fixes:

```
bugs: B1 caught: ... units: 0 passed, 1 failed
bugs: B2 caught: ... units: 0 passed, 1 failed
bugs: B3 caught: check_pins: FAIL in0_data[2]: I/O type LVCMOS25, the plan gives LVDS
bugs: B4 caught: check_timing: FAIL packer: no 93.75 MHz constraint on a net matching clk_pk
4 passed, 0 failed
```

## Row B5

Row B5 was not drawn. It is the `==` to `!=` fault in the dwell test of the lane alignment's
scan, which passed every test of the CI list until the tests of runs/training_dwell.md were
written, and it keeps that fault in the harness that CI runs. Its status is `given`, which the
harness runs like a drawn row. Run alone, on the tree that adds it:

```
bugs: B5 rtl/ingress/rxp_lane_align.sv:272 invert-equality, running python3 scripts/run_units.py ingress --build build
bugs: B5 caught: %Error: /tmp/planted_4szkl86y/tb/unit/ingress/tb_ingress_link.sv:906: Verilog $stop | Aborting... | units: 0 passed, 1 failed
```
