# Receive packer for the LFE5U-85F

This repository holds the receive-packer image of the SmartNIC receive card: the RTL in
SystemVerilog, the constraints and floorplan for the LFE5U-85F-8 in the 381-ball package, the
top-level testbench with its reference model, the Murphi protocol models and the documents.

Two 600 Mb/s LVDS ports from the packet engine (8 lanes each) deliver packets of 64 to 9,216 bytes
tagged with a queue. The packer places each packet back to back in the host pages posted for its
queue (1,024 queues per port), and writes 64-byte lines and 8-byte completions to the PCIe bridge
over one 16-lane LVDS link with replay. A 2-lane return link brings page posts, credits,
acknowledgements and register access. A quad-SPI flash holds a golden and an update image.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | data path, units, clocks, resets, packer rules, pages, completions, clock loss, receive lanes |
| doc/formats.rst | link formats, CRCs, training, completion entry, internal interfaces |
| doc/interface.rst | top-level ports, timing budgets, registers, outcomes where requests meet |
| doc/registers.rst | register map and validator error codes |
| doc/derivations.rst | sizes and margins with their arithmetic, flush lead, receive eye |
| doc/crossings.rst | every clock crossing and its bound |
| doc/design_review.rst | review findings and verification faults, their fixes and the tests that cover them |
| doc/models.rst | the Murphi models, what they found and what they leave out |
| runs/ | records of the runs that decided something, with report excerpts |

## Build and test

The tools are those of this machine: Yosys with read_slang, nextpnr-ecp5 and ecppack with the
Trellis database, Verilator, Icarus Verilog and rumur (Debian package).

| Command | What it does | Time |
|---|---|---|
| `bash .ci/run` | the CI test command: installs packages, then `make -j4 ci` | about 7 min (6 min 33 s from a fresh clone with an empty HOME, commit 55d8134) |
| `make ci` | lint, document check, unit testbenches, 35 top-level tests, four-state Icarus run, synthesis, packing, pin check, planted bugs | |
| `make test` | the CI list of top-level tests (`scripts/run_tests.py --list ci`) | |
| `make model` | the Murphi models (outside CI) | |
| `make pnr` | place and route on four seeds side by side, timing and crossing checks, placement picture | about 17 min |
| `make full` | `make pnr`, the bitstream, and every top-level test with line coverage | |
| `make rate` | six full-rate runs of 20,000 packets a port (outside CI) | about 25 min |
| `make netlist` | the smoke test on the synthesized netlist | about 8 min after synthesis |
| `make ooc UNIT=packer` | one unit alone (packer, admission, completion, egress) on three seeds; the egress places its block RAMs first (flow/ooc_rams.py) | |
| `make release` | `make ci`, `make full`, `make netlist` and `make rate` from a clean checkout | |

A stage reruns only when the content of its inputs or its command changes, so `build/` can be
kept between sessions (make it a link to a folder under /var/cache). `scripts/run_tests.py --list
full --tests a,b` runs chosen tests; each test's log is in its build folder.

## Status

Figures come from commit 47cd3ea (place and route run 8, the full list with coverage, CI, the
netlist smoke test) and commit a143c5a (place and route run 9, the full list again) unless a row
names another commit. Commit 55d8134 adds only an enum cast that Icarus needs, and passes CI. Everything is built at full size: 1,024 queues per port, the
whole 1,024 x 64-byte partial-line store per port, and all four links with their real I/O cells
(35 IOLOGIC with IDDRX2F, ODDRX2F and DELAYF, four ECLKSYNCB, all four CLKDIVF, both
ECLKBRIDGECS, two PLLs).

### Met

| Target | Figure | Where |
|---|---|---|
| Every clock met on the committed seed and on at least one other, hold too | run 9 (a143c5a): seeds 1 and 2 meet every clock; seed 1: packer 97.7, egress 191.3, return 195.7, ingress 164.7 / 150.1, control 75.1 MHz. Run 8 (47cd3ea): seeds 1, 2 and 3. No hold violation on any seed | runs/full_pnr.md, runs 8 and 9 |
| Every clock crossing synchronized and bounded in routed delay | 79 crossing groups of seed 1 within 5 ns (one destination period for a single-bit level), runs 8 and 9 | scripts/check_crossings.py, doc/crossings.rst |
| Resources | 45,413 logic cells (54 %), 30,130 FF, 142 EBR (68 %) against about 49,500 LUTs and 144 block RAMs | runs/full_pnr.md, run 9 |
| The bitstream packs | `ecppack --compress` on seed 1 of runs 8 and 9 (1.3 MB, not committed) | `make full` |
| Every port has a pin and an I/O standard, banks as planned | 52 pins in 7 banks, LVDS on every link pin, all 17 right-side A/B pairs for the egress | `make pins` |
| Each unit alone a third above its clock | packer and completion writer at 125 MHz on three seeds, admission on two of three (see known issues); egress at 200 MHz on every seed the static placer routes; ingress and return at 200 MHz; control at 67 MHz (71.4 to 82.8 MHz) | runs/ooc_timing.md, runs/packer_resets.md, runs/ooc_*.md |
| 3 Gb/s per port at minimum size into 2,048 queues, no drop | 3.0 Gb/s a port delivered at 64 bytes as bursts and over 2,048 queues and 256 rings, 2.98 to 3.0 at 65 bytes, 3.0 in the 64 to 9,216-byte mix, no drop, host memory and rings word for word; partial-line interleaving pauses at 2.0 Gb/s with nothing dropped (RTL of 47cd3ea) | runs/rate.md, `make rate` |
| Every top-level test passes | all 83 lines of tests/full.list behave as listed: 71 tests pass and 12 planted-fault lines fail as they must; no known failure is left | tests/full.list |
| Line coverage of the RTL by the testbench (90 %) | 96.1 % of RTL lines (3,317 of 3,450) over the full list; the two 0 % files hold only functions evaluated at elaboration | `make full`, scripts/coverage.py |
| Smoke test on the synthesized netlist | `smoke` passes and `smoke_corrupt_host` fails in the host data check, on the synthesis of run 8 | runs/netlist_smoke.md, `make netlist` |
| Four-state Icarus run: no unknown output after reset | 1,000 samples from 60 to 100 µs, none unknown; a forced unknown is caught | `make fourstate` (in CI) |
| Model scenarios at the top level | all thirteen pass | runs/model_scenarios.md |
| Each domain reset alone in mid-traffic, an access in the first cycle after it | ingress 0, ingress 1, return, egress, packer, control, sequencer, PLL lock loss, port-bus access at 80 reset offsets | runs/domain_resets.md, runs/port_bus_reset.md |
| Murphi models of the link protocol and the packer pipeline | six runs pass under five minutes, each fails on its planted bug (an earlier commit; not rerun, because no latency or rule they model changed in this round) | runs/model.md, doc/models.rst |
| Planted-bug harness | 4 of 4 faults caught (two RTL, one constraint, one flow setting) | runs/planted_bugs.md |
| Flush timeout | 671 ticks (107.4 µs) with four equal timeouts, 1,278 ticks when they spread over 607 ticks or more | runs/flush_lead.md |

### Known issues

Missed targets, failing tests, weaknesses and parts not yet built, each with its reason.

1. **Packer clock margin, and seeds 3 and 4.** On the final tree (run 9, commit a143c5a) the
   committed seed and seed 2 meet every clock, with the packer at 97.7 and 97.5 MHz, only 3.8 to
   4.2 % above 93.75 MHz. Seed 3 misses ingress 1 (143.6 MHz, an ingress FIFO pointer that met on
   every other seed) and seed 4 the packer (92.0 MHz). Run 8 (commit 47cd3ea) met on seeds 1 to 3
   and missed the packer by 0.2 % on seed 4. The timing work alone gave 107 to 109 MHz on three
   seeds (runs/ooc_timing.md); the fixes merged after it (port-bus answers, reset-held pulses, the
   replay pointer) brought back cross-unit routes of port 0, three quarters wire. Three attempts
   (the restructuring, the head-check masks, the flush ready chosen last) have not given every
   seed clear margin. The limit now is admission's reservation gate into the writer's bound, which
   wants a register after the reset gate (runs/full_pnr.md, runs 6, 8 and 9).
2. **Egress alone in the static placer.** The static placer does not converge on about half of the
   egress seeds out of context (its RAM overlap stays at 25 %), before and after the timing work,
   so `make ooc UNIT=egress` needs seeds chosen by trial and a stopped seed fails the target
   (runs/ooc_timing.md, runs/replay_pointer.md). Admission alone reached 122.1 MHz on one of three
   seeds after the reset fix, below its 125 MHz out-of-context target (runs/packer_resets.md).
3. **Unit budgets.** Admission uses 12 EBRs against 10, the completion writer about 3,500 logic
   cells against 2,500, and control about 4,900 against 4,000. The totals stay inside the device.
4. **Dual boot.** The golden fallback follows the ECP5 dual-boot scheme as described in secondary
   sources; the Lattice sysCONFIG notes were not read. The top-level flash tests show the reboot
   request and which image a device following that scheme would load, but the reload itself, the
   jump-command format and the status after a reload can only be checked on a board.
5. **Receive jitter and eye.** The 300 ps of lane jitter and the 640 ps IDDRX2F setup and hold
   window are assumed figures; the family data sheet's figures were not read, and the DELAYF step
   of 25 ps is that of the vendor's simulation model (runs/receive_lanes.md).
6. **PDPW16KD read bits.** The netlist model follows Yosys's memory mapping, so how nextpnr places
   the read bits of the egress PDPW16KD is still unchecked against silicon.
7. **Hold slack.** nextpnr reports hold violations but no hold slack figure, so "no hold
   violation" is the only hold result.
8. **Seeds.** Most top-level tests and every rate run use seed 1. Loss detection measured up to
   0.277 µs against the derived 0.28 µs bound (runs/data_tests.md).
9. **Netlist mode.** In the netlist smoke test the admission and commit-order checks pass by
   construction, because a flat netlist has no packet-op probe. Only the two smoke tests run there.
10. **A leftover answer after a control reset.** If a control reset cuts off a port-bus access and
    the next request on that port is already waiting when the old answer arrives, the old answer
    is taken for the new one. No test covers it (runs/port_bus_reset.md).
11. **Timer scanner registers in a packer reset.** Admission's scan read registers keep loading
    during a packer reset while the stages after them hold, so one row can be evaluated with the
    next row's data: one line flushed early and one row a sweep late. Found by reading, no test
    (runs/packer_resets.md).
12. **Replay of very short packets.** The replay walk frees one packet every 4 cycles and a short
    packet replays in 2, so a packet can still be resent just after its ACK arrives; the bridge
    drops it as a duplicate (runs/replay_pointer.md).
13. **Completion writer margin at 64 bytes.** A released completion waits at the head in about
    74 % of cycles at full rate, so the writer's closer slot has little room left (runs/rate.md).
14. **16-byte completions.** Not built; the rate recheck is in doc/specification.rst.
15. **Case S-4 at the top level.** The top level can place only one whole 9,216-byte packet ahead
    of a waiting packet, not the three that the flush lead charges; the test builds that case.
16. **Zero-length waits in testbench processes.** Nothing checks that a testbench delay cannot
    round to #0, which made the coverage build differ before it was fixed (runs/simulation_race.md).
17. **Flush lead and unused timeouts.** The short lead counts the spread of all four timeout
    registers, because the control block does not know which ones queues use; set an unused one
    equal to a used one.
