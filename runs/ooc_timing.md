# Packer-domain and egress timing margin

Run 5 met every clock on four seeds, but the packer clock kept only 0.6 % on
seed 4 (94.3 MHz against 93.75 MHz). This run record reads the packer-domain
limiting paths of all four routed seeds of run 5, gives the fixes, and shows
the packer-domain units alone at 125 MHz and the egress alone at 200 MHz,
before and after, with the project's synthesis (`synth_ecp5 -nowidelut`) and
the static placer.

## Commands

The out-of-context runs are rebuilt with the new `ooc` target, which
synthesizes one unit with the project's settings, places and routes it on
three seeds side by side with each clock constrained by a pre-pack script, and
tabulates the routed figures and each clock's worst path:

```
make ooc UNIT=packer BUILD=build            # also admission, completion, egress
make ooc UNIT=egress OOC_SEEDS="2 3 6"      # other seeds
```

The packer-domain units are constrained at 125 MHz, and the egress at 200 MHz
(`clk_eg`), 125 MHz (`clk_pk`) and 67 MHz (`clk_ctl`). At most `OOC_JOBS` (3)
seeds run at a time. A seed that does not finish within `OOC_TIMEOUT` (1,500
s) is stopped, and the summary (`scripts/ooc_summary.py`) reads only figures
printed after `Routing complete.`, so a stopped or failed seed has no figures
and fails the target, as does any clock below its target. The summary was seen
to fail on a log cut before routing ended and on a clock target that did not
match the log. The "before" figures come from the same target run on commit
9cbdfa6.

## Packer clock in the full device, run 5

| Seed | Packer (MHz) | Worst path | Logic / route (ns) | Class |
|---|---|---|---|---|
| 1 | 100.7 | port 0 writer reset copy, command decode, `wait_pop`, 9-bit add into the `wait_mem` read address, read-first compare | 2.47 / 7.46 | reset fan-out, carry on an EBR address, wire |
| 2 | 103.4 | port 0 admission `room`, `accept`, slot write data into `slot_mem` | 1.65 / 8.02 | wire, control fan-out |
| 3 | 97.1 | port 0 writer reset copy, `cl_valid` into the egress completion pick, FIFO ready, back to `written_count` | 2.21 / 8.08 | crossing from another unit and back, reset in a valid |
| 4 | 94.3 | as seed 2, 3.29 ns on the `room` net alone | 1.65 / 8.94 | wire, control fan-out |

Three quarters or more of every worst path is wire. The `room` flop sits
beside the 128 ring-room bits of the completion writer (x = 94 to 96), while
the evaluate logic that it feeds lies 50 to 60 columns away (x = 37 to 43).
Port 0 fares worse than port 1 because its EBR row 22 is full (52 of 52 sites,
with ingress 0) and its admission and writer blocks are scattered over both
rows and 80 columns.

The detailed net timings give the arrival at every endpoint. These groups
arrive after 9.4 ns (under 106 MHz) on at least one seed:

| Endpoint group | Seeds | Latest (ns) | Cause |
|---|---|---|---|
| admission `slot_mem`, `room`, `release_count`, `release_fifo`, `post_held` | 2, 3, 4 | 10.60 | the `room` bit through four LUTs of `accept` into every evaluate decision |
| admission `read_data` | 2, 3, 4 | 10.14 | EBR clock-to-out of `config_mem` through the read-first collision logic that synthesis adds |
| admission `cand_flight`, `desc_flush` | 1 to 4 | 9.94 | queue compares behind a rotating in-flight index and a descriptor mux |
| writer `written_count` | 1, 3 | 10.30 | completion-line handshake through the egress and back |
| writer `bound_e` | 2, 3, 4 | 9.80 | reservation compares and the open-slot count added in series |
| writer `wait_mem` | 1, 3 | 9.94 | as seed 1 above |
| egress `pctl_fifo` write data | 1 to 4 | 9.89 | the four packer control valids through a combinational round robin into distributed RAM |
| packer `parked_op`, `active_op` | 1, 4 | 9.77 | the flush intake compares driving the enables of 100 op flops |
| packer `base` | 1, 2 | 9.84 | SECDED decode of the raw line (not changed, see below) |
| writer `ring_mem` write data | 1 | 9.63 | evaluate stage of the writer (not changed) |

## Causes and fixes

All changes keep every cycle latency of the packer, so the forwarding and the
read-modify-write feedback, the Murphi model and the latencies stated in the
specification are unchanged. The egress picks cost one packer cycle when they
point at an idle source, and the idle-word count lags by one egress cycle.

In admission, the ring-room bit now meets one LUT. The size terms of `accept` (`oversize`,
`covers`, the next slot) form a kept net, `accept_terms`, and `accept` itself is
kept, so the mapper can no longer put `room` at the head of a four-LUT chain.
The planted-bug rows on `covers` and on the `accept` line still find their
lines unchanged.

The completion-line and control merges in the egress now pick from a register.
The completion pick moves to the other port after a frame or while its own port
is idle, and the control pick moves to the next waiting source after a word or
while its own source is idle. A port's valid no longer reaches its own ready
through the egress, which removes the writer round trip of seed 3 and the
distributed-RAM write paths of the control FIFO.

In the writer, the wait FIFO read address is selected between two registers
(`wait_rd`, `wait_rd_plus`) instead of added. The reservations ahead of a
ring are counted from a live flag and a match flag per slot, the match taken a
cycle ahead with a write of that cycle forwarded, so the rotation from the read
index and the ring compare leave the path. The bound is formed for each outcome
of the placement and selected by it last. The 128 room bits are addressed from
a registered one-hot decode of the ring (8 by 16). The select stage keeps the
test `take != 0` in its own flop, `taken`, set with the choice and cleared a
cycle later, which is exactly that test.

Also in admission, `config_mem` carries `no_rw_check`, because a read that meets a
write of its row already takes the RTL bypass, so synthesis adds no collision
logic behind the EBR output. The in-flight match checks each of the four
entries in place with a live flag. `desc_flush` is computed for the arriving
and the held descriptor and the handshake selects last.

In the packer, `parked_op` and `active_op` load freely while their slot is
empty, so only the valid flags wait for the flush intake decision. No consumer
reads either register while its valid flag is low. The packer testbench gives
the same output as on the old RTL, line for line, including every cycle stamp
and the rate figures (8.99, 9.00 and 8.96 cycles per packet).

Every change that is not an attribute or a plain mux reordering was checked in
simulation against the old expression, in a copy of the RTL with an assertion
per cycle (unit testbenches and ten top-level tests): the reservation count and
bound (up to 236 cycles with reservations counted per test), the room decode
(up to 13,254 room writes per test), the in-flight match (6,154 cycles in the
admission testbench) and the transmitter start (7,238 to 7,263 starts per egress
seed). No assertion fired. The planted-bug rows of `make bugs` and the
mutant tables of `tb/unit/admit` and `tb/unit/cpl` still find every line and
catch every fault (13 of 13 and 8 of 8), and the egress testbench catches its
six planted bugs.

In the floorplan, the return region is now (104, 42) to (124, 62). It is
still shared with the egress, whose pins run down the same edge. In the egress
transmitter, the idle-word counter adds a registered step.

## Packer-domain units alone at 125 MHz

| Unit | Before, seeds 1 / 2 / 3 (MHz) | After, seeds 1 / 2 / 3 (MHz) | Worst paths after |
|---|---|---|---|
| Packer | 140.4 / 145.8 / 135.5 | 138.3 / 127.6 / 137.9 | `store_raw` through the SECDED decode to `base`, 7 levels (seeds 1, 2), `out_index` to the `out_word` reset (seed 3) |
| Admission | 135.4 / **124.4** / 129.8 | 127.7 / 129.6 / 125.8 | flush-request queue: `scan_hit_row` to `scan_new_mask`, `cand_queue` to `request_live`, 8 to 9 levels, and the page-size carry into `covers` |
| Completion writer | 127.1 / **120.5** / 132.1 | 131.3 / 128.9 / 133.5 | `written_rd` through the accept source check to `clear_ring`, 9 levels, and `cmd_e` to the `room_spare` reset, 7 levels |

Before the changes, admission missed 125 MHz on seed 2 and the completion
writer on seed 2, both with `-nowidelut` (the earlier records of these units
were synthesized with wide LUTs). After them every unit meets 125 MHz on all
three seeds. The packer's own paths were not changed except for the flush
intake, and its seed 2 figure moved down by placement alone (the decode path
has the same logic, with 6.18 ns of route against 5.65 ns). The same netlist
moves by up to 10 MHz between seeds, so the admission margin of 0.6 % on seed
3 is thin. Its limit is the flush-request queue, where a dozen parallel paths
of 8 to 9 LUT levels end between 7.4 and 8.0 ns.

| Resource (Yosys) | Packer before / after | Admission before / after | Completion before / after |
|---|---|---|---|
| LUT4 | 5,838 / 5,848 | 2,326 / 2,443 | 2,241 / 2,123 |
| TRELLIS_FF | 4,906 / 4,906 | 2,395 / 2,367 | 2,170 / 2,212 |
| DP16KD | 34 / 34 | 12 / 12 | 7 / 7 |

## Egress alone at 200 MHz

The static placer does not converge on every seed of the egress. On some
seeds its RAM overlap stays at 25 % and it runs until the time-out, for the
old netlist as for the new one, so each table row lists the seeds that were
started and the ones that routed. Constraining the unit to its floorplan
region made all three seeds of a trial stick, so the runs below are
unconstrained.

| Step | Change | `clk_eg` (MHz), routed seeds | Not converged | Limiting path of the slowest seed |
|---|---|---|---|---|
| before | commit 9cbdfa6 | 210.1 (3), 190.9 (4), 170.8 (5), 211.7 (6) | 1, 2 | `tx.start` through the start conditions back to `tx.start`, 6 levels, 5.86 ns |
| 1 | head flags of the prefetch buffers as thermometer codes, registered completion and control picks | 201.2 (5) | 3, 4 | `tx.abort` through the start conditions to `tx.start`, 4.97 ns |
| 2 | start conditions worked out for both values of `start` | 219.1 (1), 203.1 (2) | 3 | line FIFO `fetch` through the frame-left compare back to `fetch`, 6 levels, 4.93 ns |
| 3 | frame-left counts compared before the fetch selects | 219.8 (2), 202.6 (3), 202.0 (6), 204.2 (8) | 1, 4, 5, 7, 9 | `cctl_fifo.rd_ptr` through the empty compare of the asynchronous FIFO to `rd_gray`, 4.95 ns |
| 4 | idle-word counter step registered (as delivered) | 218.9 (8), 208.8 (10), 224.5 (11) | 2, 3, 6 | `tx.abort` through the word decisions to `tx.pick_kind`, 5 levels, 4.79 ns |

After steps 3 and 4 every routed seed meets 200 MHz (202.0 to 224.5 MHz over
seven routed seeds), with `clk_pk` at 158 to 185 MHz and `clk_ctl` at 224 to
254 MHz. Before the changes two of the four routed seeds missed. In the full
device the egress clock gives 162.6 to 186.4 MHz on the delivered design.

The prefetch buffers kept an occupancy count and compared `occupancy + push -
pop` for their head flags, so a pop from the arbiter went through an adder and
a compare (seeds 3 and 4 before). The occupancy and the reserved fill are now
thermometer codes that shift up or down, and each flag is one bit of them. The
start register fed back into its own conditions through five LUTs, partly
because the start flop sits with its wide fan-out. The conditions are now
computed for both values of `start` in two kept nets and `start` selects in
the last LUT together with the grant. The line FIFO fetch selected one of three
counts by the fetch itself before comparing it with the written count. The
three compares are now kept nets and the fetch selects among their results.

The limit left on three of the seven seeds is the read side of
`rxp_async_fifo` for the control frames. The synchronized Gray count is
decoded and compared with the read pointer in one cycle, which feeds the
pointer enable. Decoding the
synchronized count into a register would take about a nanosecond off, at the
cost of one read-clock cycle on the crossing. That file is shared by other
units and is not changed here.

`tb/unit/egress` passes after every step and catches its six planted bugs.
The registered picks move the traffic slightly (914 packets and 7,250 frames
before, 912 and 7,247 after, with 7 replays and 6 NAKs in both), and steps 2
and 3 leave the statistics exactly as step 1 left them. Step 4 counts one
idle word less at the end of the run (8,119 against 8,120), the step still in
flight. A copy of the RTL with the old start expression beside the new one and
an assertion in every cycle ran through the unit testbench on seeds 1 to 3
(7,238 to 7,263 starts) and ten top-level tests without a mismatch.

| Resource (Yosys) | Before | After |
|---|---|---|
| LUT4 | 3,463 | 3,432 |
| CCU2C | 483 | 476 |
| TRELLIS_FF | 3,071 | 3,095 |
| TRELLIS_DPR16X4 | 162 | 162 |
| PDPW16KD | 16 | 16 |

## Full device with these changes

The whole design was synthesized and placed and routed with `make pnr` on
seeds 1, 2 and 4 (three at a time), first with the floorplan of run 5. The
ingress columns of the three tables below are swapped back from the timing
check, which named each port's clock after the other port
(runs/ingress_clock_names.md).

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations |
|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | |
| 1 (committed) | 177.8 | 174.2 | **149.4** | 166.2 | 109.6 | 84.1 | 196.8 | 0 |
| 2 | 183.1 | 167.9 | 152.5 | 168.8 | 106.1 | 84.8 | 190.1 | 0 |
| 4 | 170.6 | 168.0 | **140.8** | 155.8 | 109.3 | 84.4 | 209.3 | 0 |

The packer clock rose from 100.7, 103.4 and 94.3 MHz (run 5, same seeds) to
109.6, 106.1 and 109.3 MHz, which is 13 to 17 % above 93.75 MHz. All 79
crossing groups of seed 1 pass. Utilisation of seed 1 is 44,985 logic cells
(53 %), 29,948 flip-flops and 142 EBRs. The packer-domain worst paths are now:

```
seed 1  9.12 ns  writer written_count through the line source check and the choice to taken
seed 2  9.43 ns  ingress 0 descriptor slice (LUT RAM) through desc_flush of the arriving descriptor
seed 4  9.15 ns  packer store_raw, 2.62 ns of wire, SECDED decode to base
```

The return clock missed on seeds 1 and 4, although no return-link RTL
changed. Its worst path is the same on both, the return reset copy through
`lost`, `checked`, `is_request` and the sequence gap to `nak_episode` or a
post FIFO write, 6.7 to 7.1 ns with four hops of 0.9 to 1.6 ns across the
return region. The egress now sits further into that region (mean column 109.6
to 110.0 against 107.1 in run 5) because its packer-side merges no longer pull
it towards the ports, and 3,700 to 3,900 egress cells share the return box.

A first attempt to give the return link the core of its region alone, by
building the egress region bel by bel around it, slowed the detail placer so
much (no progress in 16 minutes of refinement) that the run was stopped. The
return region was then made tighter instead, from (96, 38) to (124, 66) to
(104, 42) to (124, 62), still shared with the egress:

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 171.8 | 173.1 | 185.9 | 173.2 | 101.6 | 82.7 | 195.3 | 0 |
| 2 | 176.6 | 178.2 | 170.5 | 173.1 | 109.4 | 85.6 | 203.8 | 0 |
| 4 | 187.6 | 163.1 | 170.0 | **149.8** | 107.3 | 83.7 | 188.5 | 0 |

```
pnr: seed 1 and seeds [2] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
```

The return clock gained 20 to 36 MHz. The egress of seed 4 missed by 0.2 ns
on a reset fan-out path: the egress reset copy, 2.05 ns of wire, the
`abort_next` term, 2.70 ns, and the enable of the idle-word counter
(`stat[7]`), 1.17 ns. The counter now adds a registered step a cycle late,
which removes the reset copy from those enables. The packer's worst path on
seed 1 (9.84 ns) is still the completion-line ready: the registered egress
pick, the frame FIFO's room term, 2.80 ns of wire to port 0's writer, and
`send_done` into `written_count`.

With the idle counter step and the tighter return region, every seed meets
every clock:

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 170.6 | 189.9 | 204.5 | 186.3 | 107.3 | 68.4 | 186.8 | 0 | met |
| 2 | 173.4 | 172.1 | 201.7 | 162.6 | 109.2 | 82.3 | 189.3 | 0 | met |
| 4 | 177.4 | 166.6 | 194.6 | 186.4 | 108.0 | 79.1 | 196.7 | 0 | met |

```
pnr: seed 1 and seeds [2, 4] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info:               DP16KD:     142/    208    68%
Info:           TRELLIS_FF:   29949/  83640    35%
Info:         TRELLIS_COMB:   44882/  83640    53%
```

The packer clock has 14 to 16 % margin on these seeds (run 5: 7.4, 10.3 and
0.6 %). Its worst paths are the descriptor of the ingress register slice (a
LUT RAM read) into `desc_flush` of the arriving descriptor, 9.26 to 9.31 ns,
the completion-line ready into the writer's `written_count`, 9.16 ns, and the
writer's `bound_e`, 9.13 to 9.23 ns. The SECDED decode follows at 8.99 ns.
Across the three full runs made with these RTL changes (nine routed seeds),
the packer clock ranged from 101.6 to 109.6 MHz, so the full device can be
expected to give about 100 to 110 MHz on any seed, 7 to 17 % above its clock.
Seed 3 was not run, and the 16-byte completion change will have to be
checked against the remaining paths above.

| Packer clock (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Run 5 | 100.7 | 103.4 | 97.1 | 94.3 |
| This change, run 5 floorplan | 109.6 | 106.1 | not run | 109.3 |
| This change, tighter return region, before the idle step | 101.6 | 109.4 | not run | 107.3 |
| This change, as delivered | 107.3 | 109.2 | not run | 108.0 |

## What failed or was not checked

- The static placer did not converge on seeds 1 and 2 of the old egress
  netlist and on seeds 1, 4, 5, 7 and 9 of the new one. Those runs were
  stopped by the time-out and are failures of the `ooc` target, not passes.
  The egress figures therefore come from different seeds before and after.
- The admission unit meets 125 MHz by 0.6 % on seed 3. Its flush-request queue
  was not restructured.
- The packer's SECDED decode (`store_raw` to `base`) and the writer's evaluate
  stage (`row_wdata` to `ring_mem`) were not changed, because shortening them
  needs a pipeline stage inside the read-modify-write loop or the ring
  record update, which would change latencies stated in the specification.
- The control frames' limit in the egress lies in `rxp_async_fifo`, which is
  shared and was left unchanged.
- The top-level list was run on the merged tree, with the completion-order and
  interrupt checker of runs/completion_checks.md and the reset, port-bus and
  event-store changes: 81 tests pass and the two known failures stay as listed.
- The Murphi models were not run, because no latency that they model changed.
  The specification and the model document state no latency that changed, so
  neither was edited.
- No hold figure is given, because nextpnr reports only violations, and it
  reported none on any seed.
- With the run 5 floorplan, these changes missed the return clock on seeds 1
  and 4 (149.4 and 140.8 MHz). The tighter return region fixed it on the three
  seeds run, but the region was tried only on seeds 1, 2 and 4.
- Seed 3 of the full device was not run, to stay within three place-and-route
  processes at a time.

