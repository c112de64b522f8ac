# Ingress clock names

The crossing table of release run 2 listed port 0's descriptor synchronizer under the clock
`clk_in[1]` and port 1's under `clk_in[0]`:

```
| clk_in[0] | clk_pk | g_ingress[1].link.fifo.sync_desc_write.meta | 9 | 0.94 | 5.00 |
| clk_in[1] | clk_pk | g_ingress[0].link.fifo.sync_desc_write.meta | 9 | 1.12 | 5.00 |
```

## Cause

Only the names are reversed. The wiring is correct. In the Yosys netlist of the tree
(`make synth`), the net `clk_in` of `rxp_top` has the bits `[2868, 2090]`, and bit 0 is the
divided clock of port 1:

```
clk_in[0] = bit 2868 <- g_ingress[1].phy.divider (CLKDIVF) <- edge_sync <- g_bridge.bridge <- in1_clk
clk_in[1] = bit 2090 <- g_ingress[0].phy.divider (CLKDIVF) <- edge_sync <- in0_clk
g_ingress[0].link: 1,527 TRELLIS_FF and 9 DP16KD on bit 2090, 82 TRELLIS_FF on clk_pk
g_ingress[0] DELAYF inputs: in0_data only; IDDRX2F ECLK and SCLK from g_ingress[0].phy
```

The pins agree with the LPF (`in0_clk` on F2, PCLKT7_0, with `in0_data` in bank 7, and `in1_clk`
on H2, PCLKT6_0, with `in1_data` in bank 6), so each port samples its own lanes on its own
forwarded clock. The top level declares the clocks as an unpacked array (`logic clk_in [2]`),
which synthesis flattens with element 0 as the most significant bit, and nextpnr names bit k of
the net `clk_in[k]`. The same happens to `rst_in`, `in_pause` and the other unpacked arrays, whose
names appear in no timing report. The declaration is unchanged since the first version of the top level.

The timing check took the clock that matches `clk_in[0]` as ingress 0, so every per-port
ingress figure in the run records belonged to the other port. The tables of runs/full_pnr.md,
runs/ooc_timing.md, runs/release.md and runs/early_full_pnr.md now have their two ingress
columns swapped, and the ingress miss of run 9's seed 3 in runs/full_pnr.md is now attributed
to port 0. Ranges over both ports, such as 166.5 to 191.5 MHz in the release, are unchanged.
The logs of the older runs are gone, so their swap rests on the unchanged declaration.

## Fix

The top level needs the clocks in a packed vector, `logic [1:0] clk_in;`, which keeps every
`clk_in[port]` use and the testbench's `dut.clk_in[port]`. A netlist synthesized with that line
gives `clk_in` the bits `[2060, 2838]`, bit 0 driven by `g_ingress[0].phy.divider`, and the
same cell counts as before. One place and route of seed 1 with the Makefile's command line met
every clock with no hold violation (packer 97.1 MHz):

```
Info: Max frequency for clock             '$glbnet$clk_in[0]': 172.71 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock             '$glbnet$clk_in[1]': 187.09 MHz (PASS at 150.01 MHz)
check_crossings: clk_in[0] carries 2862 cells of ingress port 0 and 0 of port 1
check_crossings: clk_in[1] carries 2862 cells of ingress port 1 and 0 of port 0
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
```

`scripts/check_crossings.py` now requires every cell under `g_ingress[p]`, `control.cross_in0`
or `cross_in1`, and `control.guards[p]` that runs on an ingress clock to run on the one named
for port p. `scripts/check_timing.py --report` applies the same rule, and
`scripts/pnr_summary.py` passes each seed's report to it. Both fail on the reports of release
run 2:

```
check_crossings: clk_in[0] carries 0 cells of ingress port 0 and 2862 of port 1
check_crossings: FAIL clock clk_in[0], named for ingress port 0, carries no cell of that port
check_crossings: FAIL clock clk_in[0], named for ingress port 0, carries 2862 cells of port 1 (g_ingress[1].link.abandon_LUT4_C_1)
check_crossings: 4 errors
```

| Release run 2 (MHz) | Ingress 0 as reported | Ingress 1 as reported | Ingress 0 | Ingress 1 |
|---|---|---|---|---|
| seed 1 | 177.9 | 178.4 | 178.4 | 177.9 |
| seed 2 | 181.5 | 178.4 | 178.4 | 181.5 |
| seed 3 | 191.5 | 166.5 | 166.5 | 191.5 |
| seed 4 | 178.2 | 178.1 | 178.1 | 178.2 |

| Check | Unpacked `clk_in` | Packed `clk_in` |
|---|---|---|
| `check_crossings.py` | FAIL, 4 errors | PASS, 79 groups |
| `check_timing.py --report` | FAIL, 4 errors | PASS |
| `check_timing.py --pack-only` | PASS | PASS |

The routed checks read seed 1 of release run 2 and seed 1 of the packed netlist. The pack check
reads only net names and passes either way. With the packed vector, the committed testbench
built and passed `smoke`, `ingress0_clock_loss` and `pause_partial_lines`, the lint was clean and
the four-state run passed.

## Not checked

Only seed 1 of the packed netlist was placed and routed, so its summary stops at the rule that
a second seed must meet. The netlist tests were not run on it. Until the top level carries the
packed vector, `make pnr` fails at the crossing check and at every seed's timing check.
