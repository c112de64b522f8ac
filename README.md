# Receive packer for the LFE5U-85F

This repository holds the receive-packer image of the SmartNIC receive card: the RTL in
SystemVerilog, the constraints and floorplan for the LFE5U-85F-8 in the 381-ball package, the
top-level testbench with its reference model, the Murphi protocol models and the documents.

Two 600 Mb/s LVDS ports from the packet engine (8 lanes each) deliver packets of 64 to 9,216 bytes
tagged with a queue and, if the engine sends one, a flow hash. The packer places each packet back
to back in the host pages posted for its queue (1,024 queues per port), and writes 64-byte lines
and 8-byte completions, or 16-byte completions with the hash, to the PCIe bridge over one 16-lane
LVDS link with replay. A 2-lane return link brings page posts, credits,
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
needs and CI does not install). Times are from release run 3, the run of release 1.1
(runs/release.md), where the stages after CI shared the machine's 15 cores, unless the row names
another run.

| Command | What it does | Time |
|---|---|---|
| `bash .ci/run` | the CI test command: installs packages, then `make -j4 ci` | 17.5 min on commit 807ea0e, from a clean clone with an empty HOME |
| `make ci` | lint, document check, unit testbenches, the CI list of top-level tests, four-state Icarus run, synthesis, packing, pin check, planted bugs, flash-image check, timing and crossing check self-tests | |
| `make test` | the CI list of top-level tests (`scripts/run_tests.py --list ci`) | |
| `make pnr` | place and route on four seeds side by side, timing and crossing checks, placement picture. It fails when any seed's nextpnr exits non-zero, and the timing check fails on any clock line that fails or is not one of the seven clocks | |
| `make flash` | golden and update bitstreams of seed 1 and the manufacturing flash image, with its check | |
| `make full` | `make pnr`, `make flash`, and every top-level test with line coverage | 52 min |
| `make netlist` | the smoke tests in both completion sizes, seven domain resets and a clock loss on the synthesized netlist | 15 min |
| `make rate` | the full-rate runs of tests/rate.list in both completion sizes, ten side by side | 96 min, the build included |
| `make seeds` | the full list on simulation seeds 2 and 3 | 51 min |
| `make ooc UNIT=packer` | one unit alone on three seeds a third above its clocks (units: ingress, return, packer, admission, completion, egress, control) | |
| `make ooc-all` | every unit alone, one table | 3 min |
| `make pins` | the pin and bank check, and the committed pin table against a fresh one | |
| `make model` | the Murphi models (outside CI) | 5 min (runs/model.md) |
| `make release` | every stage above from a clean checkout with an empty build folder, one record in build/release/record.md | 106 min |

To rebuild the released bitstream, clone the repository, check out the release commit, and run
`make flash` with an empty build folder. build/flash/golden.bit, update.bit and rxp_flash.bin must
then have the SHA-256 sums in runs/release.md.

A stage reruns only when the content of its inputs or its command changes, so `build/` can be
kept between sessions (make it a link to a folder under /var/cache). `scripts/run_tests.py --list
full --tests a,b` runs chosen tests, and each test's log is in its build folder.

## Status

Release 1.1 was released from commit 3a1f348 by release run 3 (runs/release.md), which passed
every stage from a clean clone with an empty build folder. It carries the flow hash and 16-byte
completions beside the 8-byte ones, with the rebuilt completion writer, on the pins of release 1.0.
Its RTL is that of commit e9d3126 with one cast that Icarus needs, and its synthesized netlist is
byte for byte that of e9d3126, so figures of e9d3126 hold for it. Every figure below names the
run and the commit it comes from. The commits after 3a1f348 that change the RTL carry the release
1.2 work below, which is not released.

| Image | Bytes | SHA-256 |
|---|---|---|
| golden.bit | 1,437,058 | 2b456f0b530da3333fdbf3bbba674a5f87fbaeca5b274742b78297b68d998554 |
| update.bit | 1,437,051 | a9897dc2f035321007d815b404ef2a844d15fc929a0e499927471503d6a88a26 |
| rxp_flash.bin | 16,777,216 | df39d152f71cd0db56268c7d6fc2bb9dbc98982e126d0034eed81eede547d82b |

### Release 1.2 under way

The tree after commit f7b35ce carries the first parts of release 1.2 (map version 3, RELEASE
0x00000102), which is not yet released. The figures in *Met* below are those of release
1.1 and do not hold for this RTL until they are run again. What was run on the new RTL in this
tree is listed here, and what was not is in the known issues.

- **Completions at low load.** The ring sweep is replaced by a search of four rings a cycle
  from LUT copies of the ring and interrupt deadlines, which flags every expiry and due interrupt
  within 523 ns. Padded lines draw tokens from one bucket for the card, 2.020 M padded lines a
  second with 8-byte and 0.745 M with 16-byte entries, derived from the spread's full-line load
  less a reserve of 2 points (runs/padded_budget.md). The ring timer is 0 or 6 to 32,767 ticks,
  resets to 64, and no longer depends on the active rings. The writer serves flagged rings in
  turn, so busy rings of one search group no longer starve a quiet ring, and a padding held by a
  packet or reservation of its own ring is tried again before the pointer moves on, up to three
  times (runs/writer_fairness.md). Alone the writer meets 125 MHz on three seeds on commit
  9761c69 (133.6, 130.9 and 139.7 MHz).
- **Replay.** An ACK taken during a replay stops the resend of the packets it covers: none starts
  more than 5 cycles after the ACK. The link model checks the rule and finds its two planted bugs,
  and the replay tests pass (runs/replay_skip.md).
- **Bring-up readouts.** Each of the 18 receive lanes keeps the record of its last training attempt
  in control-domain registers, and each forwarded clock's offset is counted in ppm
  (runs/readouts.md, doc/registers.rst). Five top-level tests compare every readout with the lane
  skews, jitter and clock offsets that the testbench sets, and cover a lane that never locks, a
  link reset between scan and read, a read with a stopped clock and the reads before the first
  attempt (runs/readout_tests.md).
- **Floorplan.** Each port's packer, admission and completion writer have regions of their own
  with their reset copies. Runs 25 and 26 had stalled because the return link's post FIFO RAM and
  the admission flip-flops that it feeds were held in regions that do not meet; the floorplan now
  lets such a flip-flop follow its driver. With run 23's path fixes and the writer's head check
  in one carry chain, run 30 (runs/full_pnr.md) met every clock on four seeds with the packer
  at 98.3 to 106.1 MHz, 4.9 % above 93.75 on its worst seed; on commit 9761c69 run 31 meets
  every clock with the packer only 1.1 % above it on its worst seed, and run 33 on commit
  0087475 with it 0.5 % above (known issue 27).
- **Completion size through table 0.** Port table 0 entry 9 is applied only through the size
  switch's idle check.
- **Power-up link state.** The lane alignment's outputs start at 0 in the RTL, so a link whose
  forwarded clock has not started drives link-ready low, and a first training counts once. The
  synthesized netlist is unchanged, because the device starts every flip-flop at 0. Top-level
  tests with a random register start and four-state cases stop each forwarded clock from power-up
  (runs/powerup_link_state.md).
- **Sign-off gates.** `make pnr` fails when any seed's nextpnr fails, the timing check judges every
  clock line of the routed report, and the crossing check takes a memory source only by the whole
  name of a distributed RAM slice. Both checks have self-tests in CI (runs/signoff_checks.md).
- **Packets discarded by a link reset.** A packet whose CRC word reached the framer in the last
  link cycle before a link reset is counted in ingress counter 7, so every packet that a link
  reset discards after its header reached the framer is committed or counted. Top-level tests
  stop a forwarded clock at a sweep of times after a lone packet's CRC word, and a unit step takes
  the reset in each cycle around it (runs/link_reset_count.md).
- **Training dwell.** Tests hold training to its watch of four settle times at each tap. At the
  pins, `lanes_training_time` requires every link's link-ready to rise no sooner than the scan's
  10,240 link cycles after the board reset and after a clock restart, and `lanes_dwell_fringe`
  compares the widest runs of all 18 lanes under 300 ps of jitter either way with their
  expectation for the 34 edges on which a tap is judged. The ingress unit testbench checks the
  watch's start and end exactly (runs/training_dwell.md).

Before the commit that brought these parts, `make -j4 ci` on a copy of the tree passed lint, the
document check, all seven unit testbenches, the 51 tests of the CI list, the four-state Icarus
run, synthesis, packing and the pin check (54,050 logic cells, 34,955 flip-flops, 156 EBR). The
copy had no git metadata, so its planted-bug stage could not list the files and did not run.
`bash .ci/run` then passed in 692 s from a clean clone of commit d8a7102 with an empty HOME,
planted bugs included (4 of 4 caught), with the 51 tests of the CI list.

On commit 9761c69: lint and all seven unit testbenches pass; the 51 tests of the CI list, the 31
release 1.2 lines, the hold-entry check and the five readout tests pass (88 of 88); `bash .ci/run`
passes from a clean clone with an empty HOME (1,107 s); place and route (run 31) meets every clock
on four seeds with no hold violation and 90 crossing groups, the readouts' record crossings among
them, within their bounds, with 55,981 logic cells (66 %), 35,063 flip-flops and 156 EBR, but the
packer only 1.1 % above its clock on its worst seed; `make netlist` passes; the latency and
padded-line runs at full length pass but for one that hit its time limit in the reference
model's checks (runs/latency.md). On commit 091a91f, whose writer lacks only the
bounded retry: the whole full list with 96.1 % line coverage, `make ooc-all`, CI, and place and
route run 30 with the packer 4.9 % above its clock on its worst seed (runs/tree_checks.md,
runs/full_pnr.md). `make model` with its planted bugs and findings passed on commit 4892076,
whose model/ folder this tree keeps (runs/model.md).

On commit 5339ddd, whose RTL is that of 2f5111a: all 176 lines of tests/full.list behave as
listed with 96.3 % line coverage (4,063 of 4,219), the five power-up tests among them; `bash
.ci/run` passes from a clean clone with an empty HOME in 1,155 s, with 56 of 56 tests of the CI
list, the four-state run with each forwarded clock stopped, and the sign-off self-tests; `make
netlist` passes (runs/tree_checks.md). Place and route of 2f5111a (run 32) meets every clock on four
seeds with no hold violation and 90 crossing groups within their bounds, judged again by the fixed
checks of commit 090c461. Its netlist is byte for byte that of run 31, so its figures are run 31's,
with the packer 1.1 % above its clock on its worst seed (runs/full_pnr.md). `make pins` passes on
2f5111a.

On commit 6be2f85, whose RTL is that of 0087475 (runs/tree_checks.md): all 179 lines of
tests/full.list behave as listed with 96.3 % line coverage (4,063 of 4,219), the three stop-sweep
tests among them; `bash .ci/run` passes from a clean clone with an empty HOME in 1,198 s, with 57
of 57 tests of the CI list; `make netlist` passes. Place and route of 0087475 (run 33) meets
every clock on four seeds with no hold violation and 90 crossing groups within their bounds, with
55,964 logic cells (66 %), 35,063 flip-flops and 156 EBR, and the packer 0.5 % above its clock on
its worst seed (runs/full_pnr.md). On 0087475 `make ooc-all` meets every unit's clocks alone on
three seeds, and `make flash` and `make pins` pass. `make seeds` on 6be2f85 passes the whole
full list on simulation seed 3 and 178 of 179 lines on seed 2 (known issue 34). CI passes again
on commit b44a836 (1,206 s).

On commit 2b20482, whose RTL is that of 0087475 (runs/tree_checks.md): all 181 lines of
tests/full.list behave as listed with 96.3 % line coverage (4,063 of 4,219), the two training
dwell tests among them, and `bash .ci/run` passes from a clean clone with an empty HOME in
1,168 s with 59 of 59 tests of the CI list. Both dwell tests fail with the dwell fault of
runs/training_dwell.md planted, and so does the ingress unit testbench, which CI's planted-bug
stage now shows as row B5. CI passes on commit 807ea0e in 1,049 s, planted bugs 5 of 5.
`make netlist` and `make seeds` were not run on these commits.

### Met (release 1.1)

| Target | Figure | Where |
|---|---|---|
| Every clock met, hold too, on four seeds | release run 3 on commit 3a1f348: all four seeds meet every clock with no hold violation. Packer 95.0 to 97.4 MHz against 93.75, ingress 181.2 to 199.0 and egress 185.7 to 203.1 against 150, return 180.0 to 203.1, control 73.4 to 77.0 against 50. The packer's margin on its worst seed is 1.3 % (known issue 1) | runs/release.md, runs/full_pnr.md |
| Every clock crossing synchronized and bounded in routed delay | 81 crossing groups of seed 1 within their bounds (5 ns, or one destination period for a single-bit level), each ingress clock named for its own port, in release run 3 | scripts/check_crossings.py, doc/crossings.rst |
| Resources | 48,802 logic cells (58 %), 32,524 flip-flops (38 %), 156 of 208 EBR (75 %) in release run 3, against 45,865, 30,453 and 142 in release 1.0 | runs/release.md, doc/derivations.rst |
| Every port has a pin and an I/O standard, the pins of release 1.0 | the LPF pin lines and doc/board_pins.rst show no difference from commit 8d0915e in release run 3, and `make pins` passes | `make pins`, scripts/release.py |
| Each unit alone above its clock | `make ooc-all` in release run 3: every unit meets its clocks alone on three seeds, ingress 209.3 to 225.0 MHz and return 220.6 to 235.4 at 200, egress 211.7 to 215.6 at 200, packer 133.1 to 144.6, admission 129.2 to 130.9 and the completion writer 130.7 to 136.8 at 125, control 74.3 to 78.6 at 67 | runs/release.md, runs/ooc_units.md |
| 3 Gb/s per port at minimum size into 2,048 queues, no drop, in both completion sizes | all 35 runs of tests/rate.list pass in release run 3: 2.9998 to 3.0011 Gb/s a port delivered at 64 bytes with 8-byte and with 16-byte completions, as bursts and over 2,048 queues and 256 rings, at the smallest legal interrupt count and time, at a count of 32 and on a second seed, and with padded lines at each size's ring timer floor, over both ports and with every active ring on one port (2.28 M line closes a second with 8-byte and 2.02 M with 16-byte entries); 2.979 at 65 bytes; the mix 3.000; nothing dropped; host memory and rings word for word. Partial-line pause delivers 2.01 and 1.90 Gb/s with nothing dropped, and the pause counters agree with the testbench within 1 % | runs/release.md, runs/rate_wide.md, `make rate` |
| Every top-level test passes | all 134 lines of tests/full.list behave as listed in release run 3: 112 tests pass, 16-byte tests among them, and 22 planted-fault lines fail as they must. The same on simulation seeds 2 and 3 (`make seeds`) | `make full`, `make seeds`, tests/full.list |
| Line coverage of the RTL by the testbench (90 %) | 96.2 % of RTL lines (3,679 of 3,825) over the full list in release run 3 | scripts/coverage.py |
| Smoke test and resets on the synthesized netlist | in release run 3 `smoke` and `smoke_16` (16-byte completions with hashes), the seven domain resets and a clock loss mid-packet pass, and `smoke_corrupt_host` and `smoke_16_model_hash` fail in the host data and completion ring checks as they must. Each check that the netlist cannot make is reported as not run with its reason | runs/release.md, runs/netlist_resets.md, `make netlist` |
| Four-state Icarus run: no unknown output after reset | 1,000 samples from 60 to 100 µs, none unknown, and a forced unknown is caught, in the CI stage of release run 3 | `make fourstate` (in CI) |
| CI from a clean checkout | `make -j4 ci` passed in 617 s as the first stage of release run 3 on commit 3a1f348: lint, document check, unit testbenches, all 51 tests of the CI list, four-state Icarus run, synthesis, packing, pin check, planted bugs and flash-image check. `bash .ci/run` from a clean clone with an empty HOME passed on commit ee8341a in 602 s and on commit 902fb71, which adds a writer testbench step, in 556 s | `bash .ci/run` |
| Image identity | VERSION reads 2 and RELEASE 0x00000101 (1.1); USERCODE holds the first eight hex digits of the commit | doc/registers.rst, `top: reg_commit_traffic`, `top: bringup_guide` |
| Bring-up sequence of the user guide | the worked sequence of doc/operation.rst is the sequence that `bringup_guide` runs | runs/bringup_guide.md |
| Each domain reset alone in mid-traffic, an access in the first cycle after it | with 8-byte and with 16-byte completions: ingress 0, ingress 1, return, egress, packer, control, sequencer, PLL lock loss, port-bus access at 80 reset offsets, a control reset over a port-bus read | runs/domain_resets.md, runs/port_bus_reset.md, tests/full.list |
| Murphi models of the link protocol and the packer pipeline | every model passed on commit 4565e87 with its earlier state counts, and all 17 planted bugs and findings were found again. The models leave out the completion writer, so its rebuild does not change them (doc/models.rst) | runs/model.md |

### Known issues

Missed targets, failing tests, weaknesses and parts not yet built, each with its reason.

1. **Packer margin of release 1.1.** Release run 3 (the netlist of run 19) reaches 95.0 to 97.4
   MHz against 93.75, 1.3 % above it on its worst seed, against 4.3 % in release 1.0 and a 4 %
   aim. The tree's unit regions reached 4.9 % on the worst of four seeds on commit 091a91f (run
   30), and 1.1 % on commit 9761c69 (run 31), whose change of a few writer LUTs moved placement
   only. Known issue 27 gives the limit.
2. **Unit budgets.** Against the requirements' unit table the completion writer uses 11 EBRs a
   port (22) against 16 for the unit, and 4,432 LUT cells alone; the egress 16 EBRs against 12;
   admission, which also keeps the page posts and flush timers, 12 against 4 + 6 a port. The
   device totals fit (156 of 208 EBRs, 58 % of the logic cells).
3. **Dual boot on a board.** The flash layout, jump command and bitstream settings follow the
   family's dual-boot note (only its introduction could be read) and the Trellis bitstream
   library. The *ECP5 and ECP5-5G sysCONFIG Usage Guide* was not found, so the preamble search
   limit, the clock at which a load starts and the oscillator tolerance are assumed. The real
   fallback on a corrupt image, the reload and the flash part's timing at 38.8 MHz can only be
   seen on a board. A later update image with other flash code could still clear the golden
   image's lock, because WP# serves as a quad data line (runs/boot_flash.md).
4. **Receive eye.** The 688 ps IDDRX2F window comes from the vendor's high-speed I/O note. The
   DELAYF step of 25 ps and the 300 ps of lane jitter are assumed, and the budget holds for any step
   from 19 to 67 ps (runs/receive_eye.md).
5. **Board figures.** The pins, bank supplies, straps and the board figures (lane skew, jitter,
   clock offset, pause sampling delay, bridge round trip) in doc/board.rst are the design's
   assumptions and have not been confirmed by a board.
6. **PDPW16KD read bits.** The netlist model follows Yosys's memory mapping, so how nextpnr places
   the read bits of the egress PDPW16KD is unchecked against silicon.
7. **Hold slack.** nextpnr reports hold violations but no hold slack figure, so "no hold
   violation" is the only hold result.
8. **Netlist checks not run.** On the netlist the admission and commit-order checks, the port
   handshakes inside a reset window and the first-cycle accesses cannot run and are reported as
   not run. `reset_port_bus` and `reset_port_bus_traffic` are not compiled for the netlist, the
   cells have no delays, and only seed 1 is run (runs/netlist_resets.md).
9. **Seeds of the rate runs.** Every rate run uses seed 1 except the four `_seed2` runs. Loss
    detection measured up to 0.277 µs against the derived 0.28 µs bound (runs/data_tests.md).
10. **Replay of short packets (fixed in the tree, not released).** In release 1.1 an ACK taken 3
    or more cycles into a timer replay removed none of the one-frame link packets it covered, and
    all 16 covered write acks were resent up to 38 cycles after it (runs/replay_window.md). The
    tree's egress jumps to the first uncovered packet, and no covered resend starts more than 5
    cycles after the ACK (runs/replay_skip.md). The egress alone now clears 200 MHz by 1.9 to
    2.5 % (203.7 to 205.0 MHz), against 5.9 to 7.8 % before. The worst case of the bound, an
    eight-frame covered packet begun in the cycle after the ACK, was not produced by a test.
11. **Writer close rate at the top level.** The writer is built for 3.3 M line closes a second a
    port, and the floors admit up to 3.0 M with 8-byte entries. The rate runs reach 2.28 M a second with 8-byte entries and 2.02 M with 16-byte entries on
    one port, because a trickle ring's completions must be spaced by the ring timer and one scan
    sweep (13 µs) to pad a line each. The writer's unit testbench places one completion every 16
    cycles. Its step `test_reserve_at_padding` raises a reservation in the very cycle in which
    a line would be padded, for the same ring (the padding waits) and for another (it goes
    ahead), in both sizes. The step passes on the released RTL and fails when the padding leaves
    the arriving reservation out (runs/writer_reserve_at_padding.md).
12. **Room bit after a reservation.** The room bit that the writer gives admission is exact from
    the third cycle after `reserve_valid` and may read 0 for two cycles before it. Admission reads
    it no sooner, so this costs nothing today, but a faster admission would drop packets.
13. **A port answer later than the answer limit.** An answer that comes more than 1,024 control
    cycles after its access, once given up, can still be taken by the next access if it leaves the
    port after that access has reached it. The port answers every command, so this needs a port
    that breaks its own answer rule (runs/control_reset_answers.md).
14. **The sequence bit at the top level.** The top-level test of a control reset over a port-bus
    read also passes without the sequence bit, because the control block sends the active set
    before the next access and the old answer always arrives first. Only the control unit
    testbench, with a slower port model, shows the bit at work (runs/reset_cutoff_tests.md).
15. **Case S-4 at the top level.** The top level can place only one whole 9,216-byte packet ahead
    of a waiting packet, not the three that the flush lead charges, so the test builds that case.
16. **Zero-length waits in testbench processes.** Nothing checks that a testbench delay cannot
    round to #0, which made the coverage build differ before it was fixed (runs/simulation_race.md).
17. **Flush lead and unused timeouts.** The short lead counts the spread of all four timeout
    registers, because the control block does not know which ones queues use. Set an unused one
    equal to a used one.
18. **Out-of-context block RAM placement.** The egress alone converges in the static placer only
    because flow/ooc_rams.py places its 16 block RAMs on one row first. Without it the placer's
    RAM overlap stays at 25 % on about half of the seeds (runs/ooc_units.md).
19. **Rings of size 0.** A ring of size 0 never shows room, so admission drops every packet of
    its queues. The writer's discard of a completion for a ring of size 0 (port counter 22) is
    reached at the top level whenever a ring's size is written 0 while a completion for it still
    waits, and the completion is then lost. The completion-size procedure of doc/operation.rst
    therefore waits for the last completions and interrupts before it disables the rings. The
    discard is checked by the writer's unit testbench, and no top-level test checks it
    (runs/ring_size_zero.md).
20. **A Verilator fault in the unit testbenches.** Verilator 5.046 split a fork of the
    bench's main initial block across two C++ functions when three accesses were added. The bench
    builds with the present accesses, and the fault can come back as the block grows
    (runs/bringup_guide.md). The writer's unit testbench met the same fault when
    `test_reserve_at_padding` was added, and runs that step and the random-traffic step
    (`test_random`) in a process of their own.
21. **Completion size through table 0 (fixed in the tree, not released).** In release 1.1 port
    table 0 entry 9 set the completion size without a check. Since commit d8a7102 the writer
    takes the entry only through the size switch's idle check.
22. **Release 1.2 not released.** The release run (`make release` from a clean checkout, with
    the flash image and its hashes reproduced on a second clone) has not been made. Of its
    stages, the whole full list with coverage (96.1 %) and `make ooc-all` ran on commit 091a91f,
    and place and route on that commit and on the tree (runs/tree_checks.md, runs/full_pnr.md);
    `make netlist` passed on commits 9761c69, 2f5111a and 6be2f85; the whole full list with
    coverage and `make seeds` on 6be2f85 (one miss on seed 2, known issue 34), and `make ooc-all`
    and `make flash` on 0087475. The release 1.1 rate runs at full length have not run on the
    release 1.2 RTL.
23. **Six release 1.2 tests fixed in the bench.** The six lines of tests/full.list that failed on
    commit d8a7102 (`timer_change`, `reset_return_padded` and `reset_control_padded`, each in both
    sizes) had testbench faults: the timer test expected a line opened while the ring timer was 0
    to pad at the next timer, where the specification gives it the longest deadline, and the
    bench counted packets that a link reset discards as committed. They pass since commit
    4892076, and the whole full list passes on commit 091a91f (runs/tree_checks.md).
24. **Writer search starvation (fixed in the tree).** The writer served a search group until none
    of its rings was flagged, so busy rings 0 to 3 starved the quiet ring 4 and `latency_load_min`
    missed its bar by up to 33 µs. The writer now serves flagged rings in turn and clears the flag
    of a ring that its pad or interrupt command has served, and retries a ring whose padding its
    own reservations held (runs/writer_fairness.md).
25. **Readout tests left out.** The top-level readout tests use clock window 0 only (1.6 ms),
    since one 16 ms window takes about 11 minutes of simulation. The return link's records cannot
    be read before its first attempt or during its reset, and its clock cannot be stopped, because
    every register access travels over it. Whether a forced link reset should show link state 0
    in STATUS is not specified (runs/readout_tests.md).
26. **Resources of the new logic.** Place and route of commit 0087475 (run 33) gives 55,964 logic
    cells (66 %), 35,063 flip-flops and 156 EBR, against 48,802, 32,524 and 156 in release 1.1.
    The 7,162 more logic cells include the writers' deadline copies in distributed RAM and the
    readouts' record registers, and exceed the plan's few thousand LUTs.
27. **Packer margin of 4 % not held.** Three well-founded attempts have been placed: path fixes on
    release 1.1's floorplan (runs 20 to 24, best worst seed 96.9 MHz), unit regions with the
    legaliser fix, run 23's fixes and the head check (runs 29 and 30: 99.5 and 98.3 MHz, 6.1 and
    4.9 %), and the same on commit 9761c69 (run 31: 94.8 MHz, 1.1 %). Run 32 on commit 2f5111a,
    whose netlist is byte for byte that of run 31, repeats its figures. Run 33 on commit 0087475,
    whose netlist differs by one term in each ingress link, reaches 94.2 MHz on its worst seed.
    The best figure on the tree's RTL is 4.9 % (run 30); the final RTL's is 0.5 % (run 33). What
    limits it is 11 LUT levels of the packer domain with long hops inside the unit regions: in
    runs 31 and 32 admission's request logic, through the request row compares and the
    first-request choice, and in run 33 the writer's padding and full-line decisions behind
    admission's reservation pulse (8.24 ns of routing). Which path comes last moves from one
    netlist to the next. Not yet tried: that logic registered a cycle ahead, a narrower admission
    region, the HeAP placer.
28. **Latency against release 1.1.** The latency runs measure the tree's RTL at release 1.1's
    ring timer settings, not release 1.1's own writer with its 512-cycle sweep.
29. **Rate runs of release 1.1 not rerun.** On commit 9761c69 the latency runs and the padded-line
    runs at the smallest ring timer ran at full length (runs/latency.md): 17 of 18 pass, with a
    lone completion line on the link 2.8 µs after its packet on an idle card and the writer's share
    at most 7.6 µs under 3 Gb/s a port; `latency_load_floor_wide` printed passing figures but hit
    the 3,600 s limit in the reference model's interrupt check, whose ACK search grows with the
    square of the run's frames, so it is a listed miss. The 35 rate runs
    of release 1.1 have not been run at full length on the release 1.2 RTL.
30. **Writer faults the unit testbench does not catch.** Of 42 planted faults of the writer's table,
    `pick_keeps_flag` and `pad_copy_keeps_flag` change nothing that the bench can see, and
    `irq_pointer_moves_during_wait` is not caught because no step checks the order in which due
    interrupts are served (runs/writer_fairness.md).
31. **Power-up tests on one random start each.** The three power-up tests run in the lists on
    one Verilator seed each, chosen so that the RTL before commit 2f5111a fails them, and the
    return link's counter fault showed on only 2 of the 12 seeds tried. The netlist testbench does
    not compile them (runs/powerup_link_state.md).
32. **Tests near a link reset.** `ingress0_cut_header` stops the clock before the cut packet's
    header has reached the framer, so by rule that packet is not counted, and the test passes on
    the count of an earlier packet that ended 21 ns before the stop. `ingress1_cut_header` stops at
    the same point of its packet. `pll_lock_loss` does not read counter 7. The stop sweeps run on
    seed 1 only. The one-cycle window in which the outcome moves from cut to committed lay at 31 to
    37 ns after the CRC word in one run and between 33 and 42 ns in another. A training that
    chooses another word alignment may move it, but the cause was not traced
    (runs/link_reset_count.md).
33. **Two stale ingress mutants.** The rows `resync_after_bad_header` and `hash_word_as_payload` of
    tb/unit/ingress/mutants.tsv no longer match the RTL, whose framer casts its hashed-header
    choice to the state type, so `mutate.py` plants 32 of the 34 bugs and exits with an error. The
    table is not run in CI.
34. **Replay bound on simulation seed 2.** `replay_window_timer` fails on seed 2 of `make seeds`
    (commit 6be2f85): a covered link packet measures 5.001 egress cycles after its ACK against the
    bound of 5. Both times are sampled at rising edges of the egress clock, so the resend came
    exactly 5 cycles after the ACK, within the bound. The check divides by the nominal 6,666.667
    ps, while the testbench's egress clock, made by the PLL model in whole picoseconds, runs
    slightly long. The check is unchanged, so the test stays a miss on seed 2
    (runs/tree_checks.md).

### Release notes, 1.1

Release 1.1 (RELEASE reads 0x00000101, VERSION 2, commit 3a1f348, USERCODE 3A1F3488) was built by
release run 3 (runs/release.md). Against release 1.0 it adds and changes the following.

- A flow hash. The packet engine may send a three-word ingress header with its own start code, and
  the packet's CRC-32 covers the hash word. A packet whose hash word is corrupted is discarded and
  counted as a CRC-32 error.
- 16-byte completions, selected with CPL_SIZE and a commit, carrying the hash and a hash-valid
  bit. Each port checks the switch against its own state, and a refused switch answers error
  code 11 and leaves the size in force. ACTIVE_CPL_SIZE shows the size in force.
- Ring timer floors of 4 × timer ≥ 11 × rings with 8-byte entries and 2 × timer ≥ 15 × rings
  with 16-byte entries (704 and 1,920 ticks for 256 rings), against 594 in release 1.0.
  RING_TIMER resets to 704, legal for all 256 rings.
- A pause counter per port (port counter 14).
- A completion writer rebuilt around a pool of 144 line buffers a port, so that a line close no
  longer stops placement. The 1.46 M closes/s limit of release 1.0 (its known issue 1) is gone,
  and a ring's padding waits only for packets of that ring.
- The same pins, I/O standards and banks as release 1.0.

It does not hold the 4 % packer margin, or the unit budgets of the writer, the egress and
admission (known issues 1 and 2). A board whose golden image is release 1.0 keeps it, and after a
fallback the host reads VERSION 1 and gets 8-byte completions (doc/operation.rst).

### Release notes, 1.0

Release 1.0 (RELEASE reads 0x00000100, VERSION 1, commit 8d0915e) holds the whole receive packer
at full size: both ingress ports with training, deskew and clock-loss recovery, 1,024 queues a
port with four flush timeouts, page rings and page-end splits, the packet FIFOs with pause,
admission, the packer with the whole partial-line store, the completion writer with 128 rings a
port and interrupt moderation, the egress link with replay and credits, the return link, the
register block with its validator, quad-SPI flash update with golden fallback, and the image
identity (RELEASE register, commit in USERCODE). It does not hold 16-byte completions or the flow
hash, and its writer falls behind at 1.46 M line closes a second a port when many rings pad lines
near its floor of 594 ticks.
