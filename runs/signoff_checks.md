# Place-and-route gate and crossing check

Two faults let a failing layout pass `make pnr`. Neither changes a figure of the present design,
whose seven clocks all pass and whose crossings all end in synchronizers, but either could have
passed a later netlist that fails.

## Causes

The pnr recipe started the four seeds in the background and ended on a bare `wait`, whose status is
0 whatever the jobs return, so nextpnr's exit status 1 for a failing clock was lost.
`scripts/check_timing.py` was then the only gate, and it dropped every `Max frequency for clock`
line from the fatal errors and judged only the first report line that matched each of its seven
clocks. An eighth clock, or a second net that matched one of the seven patterns, was never judged.

`scripts/check_crossings.py` took a crossing's source for a dual-clock memory when its name matched
`(DPRAM|storage|memory|\$DPRAM|_RAMW|ram)`, case-insensitive and unanchored, so `frame`, `framing`,
`param` and `program` counted as memories.

## Fixes

- The recipe keeps each seed's process and fails the target when any seed's nextpnr or its stage
  exits non-zero. It still writes the summary of all four seeds first.
- The timing check judges every clock line of the post-route report. A line that fails, a clock
  that is not exactly one of the seven, a second net for one of them, or a clock line that does not
  parse fails the check, as before a missing clock, a hold violation or an unfinished route.
- The crossing check accepts a memory source only by the whole name of a distributed RAM slice of
  an array named `storage` or `memory`: `<array>.<row>.<column>$DPRAM_COMB<n>` or `$RAMW_SLICE`,
  the names that nextpnr gives the two slices of a `TRELLIS_DPR16X4`.
- Both scripts have a self-test on synthetic reports, run by `make signoffcheck` in CI.

## Before and after

The cases below were written from the two faults. "Old" is each script at commit 2f5111a.

| Case | Old | New |
|---|---|---|
| seven passing clocks and `ERROR: Max frequency for clock  '$glbnet$flash_clk': 10.00 MHz (FAIL at 12.50 MHz)` | PASS, exit 0 | FAIL: not one clock of the table, and 10.00 MHz against 12.50 |
| seven passing clocks and a second packer net `clk_pk_copy` at 80 MHz (FAIL at 93.76) | PASS, exit 0 | FAIL |
| seven passing clocks and an eighth that passes | PASS, exit 0 | FAIL: not one clock of the table |
| `egress.g_lines[0].line_fifo.written_frames` (packer clock) into `written_at_rd` (egress clock) | PASS, listed as a synchronized group | FAIL: unsynchronized crossing clk_pk -> clk_eg |
| the same path with the source renamed `written_count` | FAIL | FAIL |
| `make pnr` with seed 3's nextpnr exiting 1 after writing a passing log | exit 0 | exit 2, `pnr: seed 3 failed, nextpnr or its stage exited non-zero` |

The last row used a stand-in for nextpnr on the PATH that copied each seed's outputs from run 32
and exited 1 on seed 3, with the old and the new Makefile in a copy of the tree (`make pnr -o
synth`). The stand-in is not kept.

```
check_timing self-test: PASS, 9 cases
check_crossings self-test: PASS, 7 cases
```

Both self-tests pass with the fixed scripts. The fixed checks then ran on the four seeds of run 32
(runs/full_pnr.md): every seed passes the timing check, and the crossing check passes with the same
90 groups as before. No crossing of the routed design comes from a memory slice, because nextpnr
times the read of a distributed RAM from its read address, in the reading clock, so the memory rule
accepts nothing in this design today.
