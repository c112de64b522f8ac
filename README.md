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
| doc/specification.rst | data path, units, clocks, resets, packer rules, pages, completions, clock loss, receive lanes, boot flash |
| doc/formats.rst | link formats, CRCs, training, completion entry, internal interfaces |
| doc/interface.rst | top-level ports, timing budgets, registers, outcomes where requests meet |
| doc/registers.rst | register map, validator error codes, image identity |
| doc/operation.rst | bring-up and operation for driver and firmware: reset, training, set-up, pages, completions, interrupts, recovery, flash update |
| doc/board.rst, doc/board_pins.rst | board hand-off: pin table (generated), bank supplies, configuration pins, oscillator and PLLs, unused pins, board figures to confirm |
| doc/derivations.rst | sizes and margins with their arithmetic, flush lead, ring timer floor, writer bound, receive eye, boot time |
| doc/crossings.rst | every clock crossing and its bound |
| doc/design_review.rst | review findings and verification faults, their fixes and the tests that cover them |
| doc/models.rst | the Murphi models, what they found and what they leave out |
| runs/ | records of the runs that decided something, with report excerpts; runs/release.md is the release record |

## Build and test

The tools are those of this machine: Yosys with read_slang, nextpnr-ecp5 and ecppack with the
Trellis database, Verilator, Icarus Verilog and rumur (Debian package `rumur`, which `make model`
needs and CI does not install). Times are from release run 2
(runs/release.md), where the stages after CI shared the machine's 15 cores.

| Command | What it does | Time |
|---|---|---|
| `bash .ci/run` | the CI test command: installs packages, then `make -j4 ci` | 7.0 min from a fresh clone of commit f45bcb4 with an empty HOME, 9.3 min for `make -j4 ci` in the release run |
| `make ci` | lint, document check, unit testbenches, the CI list of top-level tests, four-state Icarus run, synthesis, packing, pin check, planted bugs, flash-image check | |
| `make test` | the CI list of top-level tests (`scripts/run_tests.py --list ci`) | |
| `make pnr` | place and route on four seeds side by side, timing and crossing checks, placement picture | |
| `make flash` | golden and update bitstreams of seed 1 and the manufacturing flash image, with its check | |
| `make full` | `make pnr`, `make flash`, and every top-level test with line coverage | 42 min |
| `make netlist` | the smoke tests, seven domain resets and a clock loss on the synthesized netlist | 16 min |
| `make rate` | the full-rate runs of tests/rate.list, six side by side | 67 min, 16 runs |
| `make seeds` | the full list on simulation seeds 2 and 3 | 33 min |
| `make ooc UNIT=packer` | one unit alone on three seeds a third above its clocks (units: ingress, return, packer, admission, completion, egress, control) | |
| `make ooc-all` | every unit alone, one table | 4 min |
| `make pins` | the pin and bank check, and the committed pin table against a fresh one | |
| `make model` | the Murphi models (outside CI) | |
| `make release` | every stage above from a clean checkout with an empty build folder, one record in build/release/record.md | 76 min |

To rebuild the released bitstream, clone the repository, check out the release commit, and run
`make flash` with an empty build folder. build/flash/golden.bit, update.bit and rxp_flash.bin must
then have the SHA-256 sums in runs/release.md.

A stage reruns only when the content of its inputs or its command changes, so `build/` can be
kept between sessions (make it a link to a folder under /var/cache). `scripts/run_tests.py --list
full --tests a,b` runs chosen tests, and each test's log is in its build folder.

## Status

Every figure below comes from release run 2 on commit 8d0915e, started from a clean clone with an
empty build folder (runs/release.md), unless a row names another run. Everything is built at full
size: 1,024 queues per port, the whole 1,024 x 64-byte partial-line store per port, and all four
links with their real I/O cells (35 IOLOGIC with IDDRX2F, ODDRX2F and DELAYF, four ECLKSYNCB, all
four CLKDIVF, both ECLKBRIDGECS, two PLLs).

### Met

| Target | Figure | Where |
|---|---|---|
| Every clock met, hold too, on the committed seed and the three others | all four seeds meet every clock with no hold violation. Packer 97.8 to 102.8 MHz against 93.75 (seed 1: 100.5), ingress 166.5 to 191.5 and egress 177.0 to 193.9 against 150, return 159.0 to 193.1, control 67.3 to 76.6 against 50 | runs/release.md, `make pnr` |
| Every clock crossing synchronized and bounded in routed delay | 79 crossing groups of seed 1 within their bounds (5 ns, or one destination period for a single-bit level) | scripts/check_crossings.py, doc/crossings.rst |
| Resources | 45,865 logic cells (54 %), 30,453 flip-flops (36 %), 142 of 208 EBR (68 %), 52 I/O, 2 of 4 PLLs | runs/release.md |
| The bitstream packs, and the manufacturing flash image builds and parses | golden.bit 1,352,147 bytes, update.bit 1,352,143 bytes, quad SPI at 38.8 MHz, USERCODE 0x8D0915E7, golden at 0x800000 with the jump command at 0xFFFF00; `scripts/check_flash.py` passes the image and fails each of its 11 bad cases. A second clean clone gave the same SHA-256 for all three files | runs/release.md, runs/boot_flash.md, `make flash`, `make flashcheck` |
| Every port has a pin and an I/O standard, banks as planned, pin table current | 52 pins in 7 banks, LVDS on every link pin, 17 right-side A/B pairs for the egress; doc/board_pins.rst matches a table regenerated from the LPF and the Trellis database | `make pins` |
| Each unit alone a third above its clock | all seven units meet every clock on three seeds: ingress 218.2 to 228.1 MHz at 200, return 220.6 to 235.4 at 200, packer 141.7 to 148.9 at 125, admission 128.3 to 136.2 at 125, completion writer 131.3 to 132.2 at 125, egress 211.7 to 215.6 at 200, control 75.7 to 81.0 at 67 | runs/ooc_units.md, `make ooc-all` |
| 3 Gb/s per port at minimum size into 2,048 queues, no drop | 3.000 Gb/s a port delivered at 64 bytes as bursts and over 2,048 queues and 256 rings, 2.979 at 65 bytes (0.7 % held in growing tails), 3.000 in the 64 to 9,216-byte mix, no drop, host memory and rings word for word; the same at the smallest legal interrupt count and time, at a count of 32, with the engines 300 ppm fast and the oscillator 300 ppm slow, and on a second simulation seed; partial-line interleaving pauses at 2.0 Gb/s with nothing dropped. Not met for one load at the ring timer floor (known issue 1) | runs/interrupt_load.md, runs/release.md, `make rate` |
| Every top-level test passes | all 89 lines of tests/full.list behave as listed: 76 tests pass and 13 planted-fault lines fail as they must; the same on simulation seeds 2 and 3 | `make full`, `make seeds`, runs/simulation_seeds.md |
| Line coverage of the RTL by the testbench (90 %) | 96.2 % of RTL lines (3,395 of 3,530) over the full list. The two files at 0 % hold only functions evaluated at elaboration | `make full`, scripts/coverage.py |
| Smoke test and resets on the synthesized netlist | `smoke`, the seven domain resets and a clock loss mid-packet pass, and `smoke_corrupt_host` fails in the host data check. Each check that the netlist cannot make is reported as not run with its reason | runs/netlist_resets.md, `make netlist` |
| Four-state Icarus run: no unknown output after reset | 1,000 samples from 60 to 100 µs, none unknown; a forced unknown is caught | `make fourstate` (in CI) |
| CI from a clean checkout | `make -j4 ci` passed in 9.3 min in the release run: lint, documents, seven unit testbenches, 38 top-level tests, four-state run, synthesis, packing, pins, 4 of 4 planted bugs caught, flash-image check | `bash .ci/run` |
| Image identity | RELEASE reads 0x00000100 (1.0) beside VERSION 1, and USERCODE holds the first eight hex digits of the commit | doc/registers.rst, `top: reg_commit_traffic`, `top: bringup_guide`, runs/boot_flash.md |
| Bring-up sequence of the user guide | the worked sequence of doc/operation.rst is the sequence that `bringup_guide` runs | runs/bringup_guide.md |
| Each domain reset alone in mid-traffic, an access in the first cycle after it | ingress 0, ingress 1, return, egress, packer, control, sequencer, PLL lock loss, port-bus access at 80 reset offsets, a control reset over a port-bus read, a packer reset over the timer scanner's read | runs/domain_resets.md, runs/port_bus_reset.md, runs/reset_cutoff_tests.md |
| Murphi models of the link protocol and the packer pipeline | every model run passes, and every planted bug and finding is found again, on commit f45bcb4, whose models are those of the release commit (`make model` is not part of the release run) | runs/model.md, doc/models.rst |
| Flush timeout | 671 ticks (107.4 µs) with four equal timeouts, 1,278 ticks when they spread over 607 ticks or more (derived and tested on an earlier commit; the tests pass in the release's full list) | runs/flush_lead.md |

### Known issues

Missed targets, failing tests, weaknesses and parts not yet built, each with its reason.

1. **3 Gb/s with padded lines at the ring timer floor.** The floor (594 ticks for 256 rings)
   keeps the egress link in bounds, not the completion writer. When most rings get about one
   completion per ring timer period beside one heavily loaded ring, the writer falls behind at
   1.46 line closes a µs a port, and the ports are paused about 6 % of the time (2.82 Gb/s
   delivered at 64 bytes, nothing dropped) at any interrupt setting. `rate_padded` and
   `rate_padded_irq_min` fail and are listed in tests/known_failures.list. The bound of 7.8 ticks a
   ring (2,000 ticks for 256 rings) is stated in the specification, the register map and the
   guide, and `rate_padded_bound` passes there, but the validator does not enforce it and no
   counter shows the pause (runs/interrupt_load.md). A deeper queue of lines awaiting acceptance
   changed nothing. The fix is a writer that goes on placing on other rings while a closed line is
   read out, which has not been built.
2. **Packer margin.** The packer domain reaches 97.8 to 102.8 MHz against 93.75, 4.3 % above it
   on its worst seed (seed 2). On seeds 1, 2 and 4 the worst path runs from the completion
   writer's pipeline stages through its row-hazard checks into the command choice (`take`), and on
   seed 3 from admission's cancel queue into its request queue, 27 to 31 cells, most of it wire.
   The figures move by about 5 % from seed to seed and from one small change to the next, so a
   change anywhere in the packer domain needs a four-seed run (runs/full_pnr.md, runs/release.md).
3. **Unit budgets.** Against the requirements' unit table, the egress uses 16 block RAMs against
   12, and admission, which also keeps the page posts and flush timers, 12 against 4 + 6 a port.
   The LUT4 counts of the units alone are inside their budgets (runs/ooc_units.md), and the device
   totals fit (142 of 208 EBR).
4. **Dual boot on a board.** The flash layout, jump command and bitstream settings follow the
   family's dual-boot note (only its introduction could be read) and the Trellis bitstream
   library. The *ECP5 and ECP5-5G sysCONFIG Usage Guide* was not found, so the preamble search
   limit, the clock at which a load starts and the oscillator tolerance are assumed. The real
   fallback on a corrupt image, the reload and the flash part's timing at 38.8 MHz can only be
   seen on a board. A later update image with other flash code could still clear the golden
   image's lock, because WP# serves as a quad data line (runs/boot_flash.md).
5. **Receive eye.** The 688 ps IDDRX2F window comes from the vendor's high-speed I/O note. The
   DELAYF step of 25 ps and the 300 ps of lane jitter are assumed, and the budget holds for any step
   from 19 to 67 ps (runs/receive_eye.md).
6. **Board figures.** The pins, bank supplies, straps and the board figures (lane skew, jitter,
   clock offset, pause sampling delay, bridge round trip) in doc/board.rst are the design's
   assumptions and have not been confirmed by a board.
7. **PDPW16KD read bits.** The netlist model follows Yosys's memory mapping, so how nextpnr places
   the read bits of the egress PDPW16KD is unchecked against silicon.
8. **Hold slack.** nextpnr reports hold violations but no hold slack figure, so "no hold
   violation" is the only hold result.
9. **Netlist checks not run.** On the netlist the admission and commit-order checks, the port
   handshakes inside a reset window and the first-cycle accesses cannot run and are reported as
   not run. `reset_port_bus` and `reset_port_bus_traffic` are not compiled for the netlist, the
   cells have no delays, and only seed 1 is run (runs/netlist_resets.md).
10. **Seeds of the rate runs.** Every rate run uses seed 1 except `rate_burst_64_seed2` and
    `rate_spread_64_seed2`. Loss detection measured up to 0.277 µs against the derived 0.28 µs
    bound (runs/data_tests.md).
11. **Replay of short packets.** The acknowledgement walk frees one link packet every 3 to 4
    cycles and a short packet replays in 2, so a packet can still be resent just after an ACK that
    covers it, and the bridge drops the copy as a duplicate. On simulation seed 12 an ACK that
    covered four packets was taken 15 cycles into a replay, and the third of them still started
    74 ns later. No directed test puts several packets in that window (runs/replay_pointer.md,
    runs/simulation_seeds.md).
12. **16-byte completions.** Not built. The rate recheck is in the specification's section on
    16-byte completions, which raises the ring timer floor to 201 µs for 256 rings. The writer's
    bound of known issue 1 has not been worked out for them.
13. **RING_TIMER reset value.** RING_TIMER resets to 512 ticks, which covers only 220 active
    rings, so enabling more is refused with code 7 until RING_TIMER is raised and committed.
14. **A port answer later than the answer limit.** An answer that comes more than 1,024 control
    cycles after its access, once given up, can still be taken by the next access if it leaves the
    port after that access has reached it. The port answers every command, so this needs a port
    that breaks its own answer rule (runs/control_reset_answers.md).
15. **The sequence bit at the top level.** The top-level test of a control reset over a port-bus
    read also passes without the sequence bit, because the control block sends the active set
    before the next access and the old answer always arrives first. Only the control unit
    testbench, with a slower port model, shows the bit at work (runs/reset_cutoff_tests.md).
16. **Case S-4 at the top level.** The top level can place only one whole 9,216-byte packet ahead
    of a waiting packet, not the three that the flush lead charges, so the test builds that case.
17. **Zero-length waits in testbench processes.** Nothing checks that a testbench delay cannot
    round to #0, which made the coverage build differ before it was fixed (runs/simulation_race.md).
18. **Flush lead and unused timeouts.** The short lead counts the spread of all four timeout
    registers, because the control block does not know which ones queues use. Set an unused one
    equal to a used one.
19. **Out-of-context block RAM placement.** The egress alone converges in the static placer only
    because flow/ooc_rams.py places its 16 block RAMs on one row first. Without it the placer's
    RAM overlap stays at 25 % on about half of the seeds (runs/ooc_units.md).
20. **Rings of size 0.** A ring of size 0 never shows room, so admission drops every packet of
    its queues and the writer's discard of a completion for such a ring cannot be reached at the
    top level. The discard itself is covered by the writer's unit testbench only
    (runs/ring_size_zero.md).
21. **A Verilator fault in the control unit testbench.** Verilator 5.046 split a fork of the
    bench's main initial block across two C++ functions when three accesses were added. The bench
    builds with the present accesses, and the fault can come back as the block grows
    (runs/bringup_guide.md).

### Release notes, 1.0

Release 1.0 (RELEASE reads 0x00000100, VERSION 1) holds the whole receive packer at full size:
both ingress ports with training, deskew and clock-loss recovery, 1,024 queues a port with four
flush timeouts, page rings and page-end splits, the packet FIFOs with pause, admission, the packer
with the whole partial-line store, the completion writer with 128 rings a port and interrupt
moderation, the egress link with replay and credits, the return link, the register block with its
validator, quad-SPI flash update with golden fallback, and the image identity (RELEASE register,
commit in USERCODE).

It does not hold 16-byte completions (a flow hash), which the specification plans. The writer's
bound on padded lines (known issue 1) is stated but not enforced.
