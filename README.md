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
| `bash .ci/run` | the CI test command: installs packages, then `make -j4 ci` | about 8 min (7 min 20 s from a fresh clone with an empty HOME, commit c2a947a, while other runs shared the machine) |
| `make ci` | lint, document check, unit testbenches, 36 top-level tests, four-state Icarus run, synthesis, packing, pin check, planted bugs | |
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

Figures come from commit c2a947a (place and route run 15, the rate runs, the full list with
coverage, the netlist smoke test, CI) unless a row names another commit. Everything is built at
full size: 1,024 queues per port, the whole 1,024 x 64-byte partial-line store per port, and all
four links with their real I/O cells (35 IOLOGIC with IDDRX2F, ODDRX2F and DELAYF, four
ECLKSYNCB, all four CLKDIVF, both ECLKBRIDGECS, two PLLs).

### Met

| Target | Figure | Where |
|---|---|---|
| Every clock met on every seed, with margin, hold too | run 15: all four seeds meet every clock. Packer 100.8 to 107.0 MHz against 93.75 (7.5 to 14.1 %), ingress 170.2 to 189.1 and egress 179.9 to 186.6 against 150, return 168.8 to 186.1, control 70.2 to 73.9 against 50. Seed 1: packer 105.6, egress 185.6, return 186.1, ingress 187.1 / 170.2, control 73.9 MHz. No hold violation on any seed | runs/full_pnr.md, run 15 |
| Every clock crossing synchronized and bounded in routed delay | 79 crossing groups of seed 1 within 5 ns (one destination period for a single-bit level), run 15 | scripts/check_crossings.py, doc/crossings.rst |
| Resources | 45,389 logic cells (54 %), 30,254 FF, 142 EBR (68 %) against about 49,500 LUTs and 144 block RAMs | runs/full_pnr.md, run 15 |
| The bitstream packs | `ecppack --compress` on seed 1 of run 15 (1.3 MB, not committed) | `make full` |
| Every port has a pin and an I/O standard, banks as planned | 52 pins in 7 banks, LVDS on every link pin, all 17 right-side A/B pairs for the egress | `make pins` |
| Each unit alone a third above its clock | egress at 200 MHz on six of six seeds (201.9 to 216.2 MHz) with its block RAMs placed first; admission 136.8 to 140.1 and the completion writer 131.3 to 132.2 MHz at 125 MHz on three seeds; packer at 125 MHz on three seeds (an earlier commit, runs/packer_resets.md); ingress and return at 200 MHz; control at 67 MHz (73.8 and 79.7 MHz) | runs/ooc_units.md, runs/control_reset_answers.md, runs/ooc_timing.md, runs/packer_resets.md |
| 3 Gb/s per port at minimum size into 2,048 queues, no drop | 3.0 Gb/s a port delivered at 64 bytes as bursts and over 2,048 queues and 256 rings, 2.98 to 3.0 at 65 bytes, 3.0 in the 64 to 9,216-byte mix, no drop, host memory and rings word for word; partial-line interleaving pauses at 2.0 Gb/s with nothing dropped (testbench built before the last RTL edit of c2a947a, which changes no cycle) | runs/rate.md, `make rate` |
| Every top-level test passes | all 86 lines of tests/full.list behave as listed: 74 tests pass and 12 planted-fault lines fail as they must; no known failure is left (commit of `ring_size_zero`; the other 85 lines also on c2a947a with coverage) | tests/full.list |
| Line coverage of the RTL by the testbench (90 %) | 96.0 % of RTL lines (3,362 of 3,501) over the full list; the two 0 % files hold only functions evaluated at elaboration | `make full`, scripts/coverage.py |
| Smoke test on the synthesized netlist | `smoke` passes and `smoke_corrupt_host` fails in the host data check, on the synthesis of run 15 | runs/netlist_smoke.md, `make netlist` |
| Four-state Icarus run: no unknown output after reset | 1,000 samples from 60 to 100 µs, none unknown; a forced unknown is caught | `make fourstate` (in CI) |
| Model scenarios at the top level | all thirteen pass | runs/model_scenarios.md |
| Each domain reset alone in mid-traffic, an access in the first cycle after it | ingress 0, ingress 1, return, egress, packer, control, sequencer, PLL lock loss, port-bus access at 80 reset offsets, a control reset over a port-bus read, a packer reset over the timer scanner's read | runs/domain_resets.md, runs/port_bus_reset.md, runs/reset_cutoff_tests.md |
| A register request never takes the answer of an access cut off by a control reset | sequence bit on every port-bus access; 214 cut-off cases in the control unit testbench, 83 wrong before the fix and none after | runs/control_reset_answers.md |
| Murphi models of the link protocol and the packer pipeline | every model run passes (`make model` on commit c2a947a), each fails on its planted bug (an earlier commit) | runs/model.md, doc/models.rst |
| Planted-bug harness | 4 of 4 faults caught (two RTL, one constraint, one flow setting) | runs/planted_bugs.md |
| Flush timeout | 671 ticks (107.4 µs) with four equal timeouts, 1,278 ticks when they spread over 607 ticks or more | runs/flush_lead.md |

### Known issues

Missed targets, failing tests, weaknesses and parts not yet built, each with its reason.

1. **Packer margin rests on admission.** Run 15 gives the packer 7.5 % on its worst seed. Every
   seed now ends in admission, 9.35 to 9.92 ns and 11 LUTs, three quarters wire: the descriptor's
   queue through the request-row compares into `desc_flush`, and a request mask through the head
   bit and the candidate load into the request queue's flags. The figures move by 5 % from seed
   to seed and from one small change to the next (runs 10 to 15), so a change anywhere in the
   packer domain needs a four-seed run. The 16-byte completion change will add width here.
2. **Unit budgets.** Admission uses 12 EBRs against 10, the completion writer about 3,500 logic
   cells against 2,500, and control about 4,900 against 4,000. The totals stay inside the device.
3. **Dual boot.** The golden fallback follows the ECP5 dual-boot scheme as described in secondary
   sources; the Lattice sysCONFIG notes were not read. The top-level flash tests show the reboot
   request and which image a device following that scheme would load, but the reload itself, the
   jump-command format and the status after a reload can only be checked on a board.
4. **Receive jitter and eye.** The 300 ps of lane jitter and the 640 ps IDDRX2F setup and hold
   window are assumed figures; the family data sheet's figures were not read, and the DELAYF step
   of 25 ps is that of the vendor's simulation model (runs/receive_lanes.md).
5. **PDPW16KD read bits.** The netlist model follows Yosys's memory mapping, so how nextpnr places
   the read bits of the egress PDPW16KD is still unchecked against silicon.
6. **Hold slack.** nextpnr reports hold violations but no hold slack figure, so "no hold
   violation" is the only hold result.
7. **Seeds.** Most top-level tests and every rate run use seed 1. Loss detection measured up to
   0.277 µs against the derived 0.28 µs bound (runs/data_tests.md).
8. **Netlist mode.** In the netlist smoke test the admission and commit-order checks pass by
   construction, because a flat netlist has no packet-op probe. Only the two smoke tests run there.
9. **A port answer later than the answer limit.** An answer that comes more than 1,024 control
   cycles after its access, once given up, can still be taken by the next access if it leaves the
   port after that access has reached it. The port answers every command, so this needs a port
   that breaks its own answer rule (runs/control_reset_answers.md).
10. **The sequence bit at the top level.** The top-level test of a control reset over a port-bus
    read also passes without the sequence bit, because the control block sends the active set
    before the next access and the old answer always arrives first. Only the control unit
    testbench, with a slower port model, shows the bit at work (runs/reset_cutoff_tests.md).
11. **Replay of very short packets.** The replay walk frees one packet every 4 cycles and a short
    packet replays in 2, so a packet can still be resent just after its ACK arrives; the bridge
    drops it as a duplicate (runs/replay_pointer.md).
12. **Completion writer margin at 64 bytes.** A released completion waits at the head in about
    74 % of cycles at full rate, so the writer's closer slot has little room left (runs/rate.md).
13. **16-byte completions.** Not built; the rate recheck is in doc/specification.rst.
14. **Case S-4 at the top level.** The top level can place only one whole 9,216-byte packet ahead
    of a waiting packet, not the three that the flush lead charges; the test builds that case.
15. **Zero-length waits in testbench processes.** Nothing checks that a testbench delay cannot
    round to #0, which made the coverage build differ before it was fixed (runs/simulation_race.md).
16. **Flush lead and unused timeouts.** The short lead counts the spread of all four timeout
    registers, because the control block does not know which ones queues use; set an unused one
    equal to a used one.
17. **Out-of-context block RAM placement.** The egress alone converges in the static placer only
    because flow/ooc_rams.py places its 16 block RAMs on one row first; without it the placer's
    RAM overlap stays at 25 % on about half of the seeds (runs/ooc_units.md).
18. **Rings of size 0.** A ring of size 0 never shows room, so admission drops every packet of
    its queues and the writer's discard of a completion for such a ring cannot be reached at the
    top level. `ring_size_zero` checks the drops and the counters there; the discard itself is
    covered by the writer's unit testbench only (runs/ring_size_zero.md).
