# Full-device place and route

Each run synthesizes the whole design (`make synth`) and places and routes
it on four seeds side by side (`make pnr`), with the LPF, the floorplan
script, the static placer and no allow-fail or allow-unconstrained option.
The timing check reads each seed's post-route report, the crossing check
reads the committed seed's routed per-net delays, and nextpnr reports a
hold violation only when one exists.

In every run below the timing check reported port 1's clock as ingress 0 and port 0's as
ingress 1, because of the net names that synthesis gave the two clocks
(runs/ingress_clock_names.md). The ingress columns of these tables have been swapped back, so
each gives its port's own clock.

## Run 1, no floorplan

The first run of the nearly complete design (egress and links still being
retimed) missed every fast clock. Its worst paths were almost all wire:

```
clk_pk  11.54 ns (logic 1.44, route 6.00)  ingress descriptor RAM -> admission
clk_ret  9.05 ns (logic 0.90, route 7.49)  reset_ret.rst_reg -> return request FIFO
clk_eg   9.39 ns (logic 0.54, route 8.45)  egress.tx.abort -> egress.tx.frames_sent
```

One synchronous reset flop per domain fanned out across the chip, the
ingress FIFO RAMs of port 0 were placed on the far right, and egress cells
were pulled to the middle. The fix was a registered reset copy per unit,
all fed by the domain's one synchronizer, and a floorplan that keeps each
port's logic on the two EBR rows of its half and the links by their banks.

## Run 2, floorplan and reset copies

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Hold violations |
|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | |
| run 1, seed 1 | 123.5 | 132.2 | 110.5 | 106.5 | 86.6 | 58.4 | 0 |
| run 2, seed 1 | 181.9 | 178.8 | 132.4 | 170.7 | 91.9 | 61.0 | 0 |
| run 2, seed 2 | 167.2 | 169.2 | 119.2 | 154.0 | 91.8 | 55.8 | 0 |
| run 2, seed 3 | 182.9 | 178.6 | 139.9 | 160.5 | 95.8 | 56.7 | 0 |
| run 2, seed 4 | 172.7 | 171.3 | 123.0 | 140.6 | 93.6 | 56.3 | 0 |

Figures are MHz from `Max frequency for clock` of each seed's post-route
report. All 79 crossing groups route under the 5 ns bound. Utilisation of
seed 1:

```
Info:               DP16KD:     142/    208    68%
Info:           TRELLIS_FF:   29658/  83640    35%
Info:         TRELLIS_COMB:   44700/  83640    53%
Info:         TRELLIS_RAMW:     381/  10455     3%
```

Two domains still missed. The packer path began in the ingress descriptor
RAM, whose 4.3 ns clock-to-out left about 6 ns for the route into
admission in another region; a register slice now carries the descriptors.
The return path began at the return domain's reset flop, which the placer
put outside the unit; the reset flops of the return link and egress are now
in their regions. The control domain met 50 MHz, but its ring-floor divide
took 16 to 18 ns, so it is pipelined. The egress was being retimed at the
same time (OOC 186 to 203 MHz against 157 to 163).

## Run 3, commit ee64f4e

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 174.0 | 156.9 | 159.7 | 168.3 | 96.2 | 81.7 | 0 | met |
| 2 | 169.5 | 178.7 | 124.9 | 190.2 | 82.4 | 81.3 | 0 | missed |
| 3 | 156.6 | 156.1 | 137.1 | 178.8 | 85.8 | 83.6 | 0 | missed |
| 4 | 173.5 | 181.6 | 148.2 | 168.0 | 89.3 | 82.3 | 0 | missed |

Seed 1 met every clock, with no hold violation and all 79 crossing groups
under 5 ns, but no second seed met, which the release requires. Utilisation
of seed 1 was 44,604 logic cells (53 %), 29,682 flip-flops and 142 EBRs
(68 %). On seeds 2 to 4 every packer miss ran from the control block's reset
copy through its port-bus FIFO into port 1's completion writer, 9 to 10 ns
of wire:

```
clk_pk 12.14 ns (logic 2.08, route 9.67)  reset_pk_control.copy -> g_port[1].writer.wait_mem
clk_ret 8.00 ns (logic 1.08, route 6.53)  reset_ret_link.copy -> ret_link.nak_episode
```

The return misses spread over a region that the return link shared with the
egress. For run 4 the port bus is registered at each port in both
directions, and the return link's region is its bank's corner of the right
edge.

## Run 4, commit ec342e4

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 166.7 | 174.6 | 162.7 | 176.1 | 85.5 | 85.6 | 0 | missed |
| 2 | 169.6 | 166.8 | 159.5 | 181.1 | 91.8 | 81.5 | 0 | missed |
| 3 | 173.6 | 175.2 | 178.1 | 179.7 | 90.5 | 82.3 | 0 | missed |
| 4 | 163.7 | 168.6 | 154.0 | 181.7 | 91.2 | 82.9 | 0 | missed |

The compact return region fixed the return link on every seed, but the
packer missed on all four. Its worst path still began at one flop:

```
reset_pk_control.copy -> g_port[1].writer.row_waddr ... wait_out_valid  11.70 ns (route 9.30)
```

The flop is named after the control block's copy but drives port 1's
writer, because Yosys had merged every reset copy of the packer domain into
one flop: the copies have the same input and clock, and the keep attribute
on their wire did not stop the merge. The synthesis script now sets keep on
the copy flops themselves, which a three-copy check keeps as three flops.
Run 3's seed 1 had met by the luck of where that one flop landed.

## Run 5, commit 746beef: every clock met on all four seeds

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 158.8 | 156.1 | 158.6 | 170.3 | 100.7 | 82.4 | 189.2 | 0 | met |
| 2 | 170.0 | 163.1 | 159.7 | 171.1 | 103.4 | 78.3 | 183.0 | 0 | met |
| 3 | 163.6 | 167.8 | 174.4 | 162.8 | 97.1 | 82.0 | 184.7 | 0 | met |
| 4 | 159.9 | 167.1 | 161.0 | 166.5 | 94.3 | 79.9 | 198.5 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
Info:               DP16KD:     142/    208    68%
Info:              CLKDIVF:       4/      4   100%
Info:         ECLKBRIDGECS:       2/      2   100%
Info:              IOLOGIC:      35/    224    15%
Info:           TRELLIS_FF:   29897/  83640    35%
Info:         TRELLIS_COMB:   44479/  83640    53%
```

With the reset copies kept, every seed met. The crossing check first failed
on one single-bit level, the control block's link reset entering an ingress
reset synchronizer at 5.45 ns. A single bit through a two-flop synchronizer
has no sibling bits to stay in step with, so the check now bounds it by one
destination period (6.67 ns here) and keeps the 5 ns bound for every
multi-bit crossing; all 79 crossing groups of seed 1 then pass. The packer
keeps the least margin: 94.3 MHz on seed 4 is 0.6 % above its clock, far
from the third that a unit alone was given. No hold violation was reported
on any seed, and nextpnr gives no hold slack figure to quote.

The picture runs/placement.png shows seed 1: packer 0 red and packer 1
orange on their EBR rows, the rest of each port blue and cyan, ingress 0
and 1 green and olive by the left banks, the egress purple and the return
link brown by the right banks, and control grey in the middle.

## Run 6, commit f7b1627: the merged tree misses the packer clock

Run 6 placed and routed the tree with every change of the top-level verification merged (the
reset, port-bus, event-store and completion-writer rate fixes) and the timing work of
runs/ooc_timing.md, which had met every clock on seeds 1, 2 and 4 on its own branch. It took
16.5 minutes for synthesis and four seeds side by side.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 161.6 | 150.2 | 183.6 | 174.1 | **92.5** | 74.0 | 181.7 | 0 | missed |
| 2 | 162.1 | 154.8 | 189.8 | 172.8 | **93.4** | 76.0 | 188.6 | 0 | missed |
| 3 | 153.6 | 160.6 | 197.6 | 188.4 | **92.4** | 74.5 | 191.8 | 0 | missed |
| 4 | 168.4 | 171.1 | 198.4 | 184.2 | **90.3** | 76.5 | 184.1 | 0 | missed |

```
pnr: committed seed 1 misses timing: ['packer: 92.46 MHz achieved against 93.76 MHz']
Info: 3.74 ns logic, 7.07 ns routing
check_crossings: PASS, 79 crossing groups within their bounds
```

Seeds 1, 3 and 4 end on the same path in the completion writer of port 0: the ring record
register `row_a`, a 16-bit subtraction for the entries in use after a head write, a 17-bit
compare with the ring size behind it (`head_bad`), 17 carry cells in a row across 11 columns.
The ring size is a power of two, so the compare now works as masks on the subtraction, the free
count takes the difference the other way round in parallel, and the head read-back is a
carry-save sum, each behind one carry chain. Seed 2 ends on a path from the packer's flush intake
through `flush_op_ready` into admission's command start (14 LUTs across two units). Taking that
ready a cycle late was tried and changed the flush pacing of flush_storm, so it was left out.

## Run 8, commit 47cd3ea: three seeds meet, the packer margin is thin

Run 7 (the head-check change alone) was stopped when the packer-reset and replay fixes landed, so
run 8 places and routes the tree with every change of this round: the head check of run 6, the
packer done pulse and ring reservation held through a packer reset, the egress replay pointer,
and the lane-driver race fix (testbench only). Synthesis and four seeds took 15.2 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 164.0 | 152.2 | 192.8 | 192.1 | 95.5 | 73.0 | 166.1 | 0 | met |
| 2 | 153.9 | 154.2 | 203.6 | 186.9 | 97.3 | 73.1 | 177.5 | 0 | met |
| 3 | 165.6 | 161.8 | 201.7 | 179.5 | 95.2 | 74.5 | 168.9 | 0 | met |
| 4 | 164.6 | 166.4 | 196.2 | 186.2 | **93.6** | 72.2 | 174.6 | 0 | missed |

```
pnr: seed 1 and seeds [2, 3] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info:               DP16KD:     142/    208    68%
Info:           TRELLIS_FF:   30130/  83640    36%
Info:         TRELLIS_COMB:   45518/  83640    54%
```

The committed seed and two others meet every clock with no hold violation, and the bitstream
packs from seed 1 (`ecppack --compress`, 1.3 MB, not committed). The packer keeps only 1.5 to
3.8 % on seeds 1 to 3 and misses by 0.2 % on seed 4, against 14 to 16 % on the timing branch
alone. Every worst packer path is port 0 and about three quarters wire, 7.3 to 7.8 ns of route:

| Seed | Worst packer path |
|---|---|
| 1 | admission `reserve_pulse` (now gated by the reset copy) into the writer's `bound_e` carry chain |
| 2 | writer `cmd_a` through the command choice to `taken` |
| 3, 4 | packer flush intake (`cur_valid`, `parked_clear`) through `flush_op_ready` into admission's command start (`queue_read`) |

Port 0's admission and writer are spread over the top rows and the right-hand columns next to the
egress (runs/placement.png, blue), because ingress 0 and packer 0 fill EBR row 22. The two
cross-unit paths want a register: `flush_op_ready` taken a cycle late (tried in run 6's follow-up,
where it changed the flush pacing of flush_storm and was left out until that is understood), and
the reservation offered from a register after the reset gate. Neither was placed and routed in
this round, so "every seed with clear margin" is not met.

The placement picture runs/placement.png is seed 1 of this run: packer 0 red and packer 1
orange on their EBR rows, the rest of each port blue and cyan, ingress 0 and 1 green and olive by
the left banks, the egress purple and the return link brown by the right banks, and control grey.

## Run 9, commit a143c5a: the flush ready chooses last

Admission now forms its next command without a flush and its flush condition without the
packer's ready, and the ready selects between them in the last step (same outcome in every
cycle; full list 83 of 83). Synthesis and four seeds took 17.4 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 150.1 | 164.7 | 195.7 | 191.3 | 97.7 | 75.1 | 183.5 | 0 | met |
| 2 | 155.7 | 161.9 | 199.4 | 175.1 | 97.5 | 75.8 | 176.7 | 0 | met |
| 3 | **143.6** | 168.6 | 195.2 | 175.7 | 94.7 | 77.8 | 185.1 | 0 | missed |
| 4 | 157.5 | 167.7 | 193.3 | 187.1 | **92.0** | 76.4 | 170.1 | 0 | missed |

```
pnr: seed 1 and seeds [2] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info:           TRELLIS_FF:   30130/  83640    36%
Info:         TRELLIS_COMB:   45413/  83640    54%
```

The flush-intake path has left the top of the list. The packer now ends on port 0's admission
reset copy through the reservation gate (`reserve_pulse && !rst`) into the writer's `bound_e`
carry chain on seeds 3 and 4 (10.56 and 10.88 ns, three quarters wire), and on port 1's flush
candidate check on seed 1. Ingress 0 on seed 3 misses on the packet FIFO's synchronized read
pointer into `read_at_link` (6.97 ns, 4.59 of wire), a path that met on every other seed of
runs 8 and 9. The committed seed and seed 2 meet every clock, as the release asks, but the
packer keeps only 3.8 to 4.2 % on them. Offering the reservation from a register after the reset
gate is the next change for the packer; it was not made in this round. The placement picture
runs/placement.png is seed 1 of this run.

## Run 10, commit 2cf3bab: the reservation selects last, candidates load a cycle early

Run 9's packer limits were admission's reservation gate into the writer's `bound_e` (seeds 3
and 4) and the request-queue head through the in-flight compare into `cand_flight`, 13 LUTs
(seeds 1 and 2). Ingress 0 on seed 3 ended on a 12-XOR chain that decodes the synchronized
Gray read pointer. Three changes:

- The writer counts the queued reservations from flops, forms the bound for both values of the
  arriving one, and lets `reserve_valid && reserve_ring == ring_a` select last. Admission offers
  `reserve_valid` straight from its flop, without its reset gate; the writer ignores it in reset,
  and its reset copy moves in the same cycle (a testbench check fails if the copies ever differ).
- A flush candidate is loaded one cycle before it may start (`cand_fresh`), and its in-flight
  match is taken from the candidate register instead of the queue head.
- The ingress FIFO decodes each Gray pointer bit as the parity of the bits above it, a tree
  per bit.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 177.4 | 183.6 | 178.4 | 183.9 | 97.4 | 71.8 | 180.1 | 0 | met |
| 2 | 183.2 | 184.2 | 193.7 | 178.9 | **93.3** | 73.2 | 191.3 | 0 | missed |
| 3 | 182.1 | 191.9 | 188.5 | 165.4 | 101.7 | 74.7 | 188.8 | 0 | met |
| 4 | 184.7 | 183.8 | 201.5 | 178.9 | 101.3 | 72.5 | 180.3 | 0 | met |

Both ingress clocks rose from 143.6 to 168.6 MHz to 177.4 to 191.9 MHz. The reservation path
left the list. Every seed's packer limit is now admission's candidate logic: the packer's
`cur_queue` or `cur_valid` compared with `cand_queue` (`cand_busy`), then `move_cand`,
`cand_free`, `cand_load` and `head_pop` into `request_count` or a request mask, 11 to 13 LUTs
and 9.8 to 10.7 ns, of which 7.1 to 8.0 ns is wire. Seed 2 misses by 0.5 %.

```
seed 2: 10.72 ns, 13 levels, logic 2.74 ns
    g_port[0].packer.cur_queue -> admission.move_cand -> cand_load -> request_count
```

## Run 11: the packer's busy queue compared in flops (failed)

Admission now registers its compare of the packer's busy queue with the next candidate and the
next deferred flush (`cand_busy`, `defer_busy`, `cand_deferred`). The flight match is exact and
every queue that the packer streams has an op in flight, so a busy flag one cycle stale can only
hold a flush aside one cycle longer. A testbench check fails if the packer is ever busy with a
queue that has no packet op in flight; it fired on a copy of admission that marked every op a
drop. The full list passed (83 of 83).

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 167.6 | 175.9 | 191.5 | 186.0 | 96.1 | 75.4 | 191.9 | 0 | met |
| 2 | 179.8 | 180.2 | 189.7 | 175.3 | **93.0** | 76.2 | 182.0 | 0 | missed |
| 3 | 177.8 | 181.8 | 189.2 | 197.9 | 98.2 | 73.5 | 165.3 | 0 | met |
| 4 | 188.0 | 183.9 | 189.5 | 151.8 | 95.3 | 73.3 | 176.3 | 0 | met |

It was worse. The compare took `cand_next`, the output of the load mux, so the head read, the
load decision and the 10-bit compare stood in series (`request_rd` to `cand_busy`, 14 LUTs,
10.2 to 10.8 ns on every seed). The next run compares every pair of queues that the candidate and
the deferred flush can hold and lets the load and move only select.

## Run 12: every pair compared, the load selects

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 161.9 | 186.2 | 195.0 | 184.0 | 98.3 | 77.9 | 180.9 | 0 | met |
| 2 | 172.1 | 197.0 | 168.3 | 160.1 | 98.1 | 77.0 | 189.1 | 0 | met |
| 3 | 179.5 | 193.3 | 203.2 | 170.7 | 102.0 | 78.7 | 179.7 | 0 | met |
| 4 | 176.5 | 180.0 | 167.9 | 175.5 | 102.5 | 74.3 | 197.2 | 0 | met |

Every seed met every clock, the packer with 4.6 to 9.3 %. Resources on seed 1: 45,490 logic
cells, 30,151 flip-flops, 142 EBR. The admission candidate logic left the list, and three
different paths now limit the packer, each about 10 ns:

| Seed | Path | ns | LUTs |
|---|---|---|---|
| 1 | writer `cmd_a` through the hazard checks and the source choice into `taken` | 10.17 | 13 |
| 2, 3 | ingress 1 descriptor slice, read from distributed RAM, into admission's `desc_flush` | 10.20, 9.81 | 12 |
| 4 | writer `row_a` through the head check carry into `head_bad` | 9.76 | 21 |

## Run 13: one-hot request head, register slice from flops, the writer's taken flag from the ready bits

Three more changes: admission keeps the read index of its request queue one-hot, so the head
entry is an AND-OR of the eight entries; the descriptor slice between each ingress link and its
admission keeps its output entry in a register instead of reading a two-entry distributed RAM;
and the writer's `taken` flag tests the ready bits rather than the priority choice (the same
value). The full list passed (85 of 85).

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 168.0 | 192.7 | 195.7 | 166.7 | 102.7 | 74.6 | 182.8 | 0 | met |
| 2 | 167.5 | 183.5 | 208.2 | 179.2 | 105.1 | 73.2 | 171.0 | 0 | met |
| 3 | 186.6 | 176.8 | 182.2 | 181.5 | 100.1 | 73.1 | 184.0 | 0 | met |
| 4 | 185.9 | 187.2 | 194.7 | **138.3** | 97.7 | 73.3 | 179.0 | 0 | missed |

The packer rose to 97.7 to 105.1 MHz, and its limits are now all in the completion writer: the
reservation count into `bound_e` (seed 4, 10.24 ns, 16 cells with the carry), the hazard checks
through the source choice into `take` (seeds 2 and 3, 9.51 and 9.99 ns) and the writer's reset
copy through the placement outcome into the wait-queue read address (seed 1, 9.73 ns, 2.52 ns on
the `wait_pop` net). Seed 4 misses the egress clock on `walk_phase` through `timer_expired` into
`replay_pending`, three LUTs and 7.23 ns, of which 2.19 ns is the `timer_expired` net. That net
also enables the 32-bit replay time-out counter.

## Run 14: the writer's count, pop and time-out statistic from flops

The writer counts the queued reservations for its ring into a flop a cycle ahead
(`held_count`) and decides the wait-queue pop of a placement in the stage before (`pop_e`). The
egress counts replay time-outs a cycle late, so the counter no longer loads the `timer_expired`
net. The writer's unit testbench checks both early decisions against the terms they stand for in
every cycle; copies with a wrong count and a pop without the size-0 discard failed it. The full
list passed (85 of 85).

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 168.3 | 192.6 | 201.7 | 181.3 | 96.6 | 75.2 | 183.6 | 0 | met |
| 2 | 171.5 | 178.6 | 198.9 | 205.9 | 99.0 | 74.5 | 192.1 | 0 | met |
| 3 | 170.6 | 191.3 | 194.9 | 189.5 | 94.4 | 72.7 | 185.2 | 0 | met |
| 4 | 158.7 | 189.5 | 168.7 | 179.9 | 97.5 | 74.0 | 173.3 | 0 | met |

Every seed met every clock, and the egress of seed 4 recovered (138.3 to 179.9 MHz). The packer
fell to 94.4 to 99.0 MHz, now on one path on every seed: the writer's ring row (`row_a`) through
the 16-bit head difference and the head check into `head_bad`, 15 cells and 10.1 to 10.6 ns, of
which 3.4 ns is logic. The check picked one bit of the difference by the ring size
(`used_head[size_log2]`), a 16-way mux of four LUT levels behind the carry chain.

## Run 15: the head check picks the size bit with a mask

The writer's head check now tests the size bit of the head difference with a one-hot mask of
the ring size, `(used_head & size_bit) != 0`, instead of selecting it with `used_head[size_log2]`.
The value is the same for every size; the mask is decoded from the ring row beside the carry
chain, so only an AND-OR follows the chain. Synthesis and four seeds took 14 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 170.2 | 187.1 | 186.1 | 185.6 | 105.6 | 73.9 | 163.4 | 0 | met |
| 2 | 189.1 | 182.5 | 179.5 | 185.9 | 101.2 | 71.4 | 182.6 | 0 | met |
| 3 | 183.2 | 174.6 | 168.8 | 186.6 | 107.0 | 70.2 | 162.3 | 0 | met |
| 4 | 174.7 | 178.9 | 173.8 | 179.9 | 100.8 | 70.7 | 155.1 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info:           TRELLIS_FF:   30254/  83640    36%
Info:         TRELLIS_COMB:   45389/  83640    54%
Info:               DP16KD:     142/    208    68%
```

Every seed meets every clock, the packer with 7.5 to 14.1 % (100.8 to 107.0 MHz), the ingress
clocks with 13 % or more, the egress with 20 % or more. The head check left the list. The packer
now ends in admission on every seed, 9.35 to 9.92 ns and 11 LUTs with 2.38 ns of logic: the held
or arriving descriptor's queue through the request-row compares into `desc_flush` (seeds 1 and 3),
and a request mask through the head bit and the candidate load into the request queue's live and
write flags (seeds 2 and 4). The placement picture of that time was seed 1 of this run.

| Run | Packer, seeds 1 / 2 / 3 / 4 (MHz) | Seeds meeting every clock |
|---|---|---|
| 9 (start of this round) | 97.7 / 97.5 / 94.7 / 92.0 | 1, 2 |
| 10 | 97.4 / 93.3 / 101.7 / 101.3 | 1, 3, 4 |
| 11 | 96.1 / 93.0 / 98.2 / 95.3 | 1, 3, 4 |
| 12 | 98.3 / 98.1 / 102.0 / 102.5 | all |
| 13 | 102.7 / 105.1 / 100.1 / 97.7 | 1, 2, 3 |
| 14 | 96.6 / 99.0 / 94.4 / 97.5 | all |
| 15 | 105.6 / 101.2 / 107.0 / 100.8 | all |

## Run 16: the release register and the image LUT move the packer out of timing

Run 16 (`make full BUILD=build/run16`, commit 90124b0) placed the tree with the RELEASE register,
the flash lock and the image LUT, which is kept and placed at X70/Y53 so the update image can
differ from the golden one in its INIT alone. None of them is in the packer domain, but the
placement moved, and two seeds missed the packer clock.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 179.2 | 174.5 | 193.7 | 167.6 | **92.0** | 71.4 | 181.9 | 0 | missed |
| 2 | 185.0 | 178.2 | 182.9 | 189.3 | **89.2** | 74.4 | 174.9 | 0 | missed |
| 3 | 173.0 | 174.2 | 175.7 | 177.4 | 95.1 | 71.1 | 186.2 | 0 | met |
| 4 | 179.5 | 168.2 | 183.7 | 180.0 | 101.5 | 76.8 | 176.1 | 0 | met |

Both misses end in the path that run 15 already named, 10.87 and 11.22 ns over 13 LUTs:

```
clk-to-q  0.40 g_port[1].admission.request_mask[0]_TRELLIS_FF_Q_8
routing   0.73 g_port[1].admission.head_bit_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_1
routing   0.78 g_port[1].admission.cand_load_LUT4_Z
routing   0.83 g_port[1].admission.head_bit_LUT4_Z_1_B_LUT4_C
routing   0.70 g_port[1].admission.request_live_TRELLIS_FF_Q_3_CE_LUT4_Z
```

The head's mask was gathered from the eight request entries, then priority-encoded into the head
bit, tested for zero and for a single bit, and only then could the candidate load and the pop be
decided. Each entry now keeps three summary flops beside its mask (any bit set, exactly one bit
set, the lowest bit), written from the same next value. The next mask is worked out both with and
without the head's load, and the candidate load selects between them last. The head's empty,
single and lowest-bit signals are then an AND-OR of flops. The behaviour is unchanged: the
admission unit testbench passes with 14 of 14 planted bugs caught (one mutant of the table was
moved to the busy flop, where its line now sits), and 22 top-level flush and reset tests pass. A
new testbench check compares every summary with its mask in every packer cycle; with the
single-bit flop of a pushed entry tied high it fails `flush_storm` and `timer_flush_min` at once
(`port 0: flush request 0 summary 1 1 0 for mask 1111`).

## Run 17: the request summaries in flops

Run 17 (`make pnr BUILD=build/run17`, commit 1baca99) took 17 minutes for synthesis and four seeds.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 172.6 | 182.8 | 198.5 | 194.1 | 102.9 | 73.5 | 190.3 | 0 | met |
| 2 | 171.9 | 170.1 | 193.5 | 182.0 | 102.6 | 75.0 | 171.3 | 0 | met |
| 3 | 172.7 | 187.8 | 176.8 | 192.6 | 98.5 | 73.9 | 179.3 | 0 | met |
| 4 | 173.5 | 184.7 | 179.3 | 194.4 | 101.3 | 77.3 | 193.5 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info:           TRELLIS_FF:   30318/  83640    36%
Info:         TRELLIS_COMB:   45884/  83640    54%
Info:               DP16KD:     142/    208    68%
```

Every seed meets every clock again, the packer with 5.1 to 9.8 % (98.5 to 102.9 MHz). The head
path has left the list. Three seeds now end in the registered cancel of a consumed tail, through
the request-row compare of every entry into the next mask and its summaries (9.75 to 10.15 ns,
11 or 12 LUTs), and seed 1 ends in the completion writer's ring-row arithmetic (9.72 ns). The
placement picture of that time was seed 1 of this run.

| Run | Packer, seeds 1 / 2 / 3 / 4 (MHz) | Seeds meeting every clock |
|---|---|---|
| 15 | 105.6 / 101.2 / 107.0 / 100.8 | all |
| 16 | 92.0 / 89.2 / 95.1 / 101.5 | 3, 4 |
| 17 | 102.9 / 102.6 / 98.5 / 101.3 | all |

## Run 18: flow hash, 16-byte completions and the line-buffer pool

Run 18 (`make pnr` in a clean clone, commit b092327) placed the design with the flow hash carried
from the ingress to the completion, the descriptor FIFO widened by 33 bits, the tracker's pending
completion widened to 72 bits, and the completion writer rebuilt around a pool of 144 line buffers
a port. It took 28 minutes for synthesis and four seeds, beside other work on the machine.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 172.1 | 187.8 | 191.2 | 196.3 | 106.6 | 73.2 | 182.6 | 0 | met |
| 2 | 180.8 | 174.5 | 194.0 | 160.1 | 99.6 | 71.0 | 202.4 | 0 | met |
| 3 | 162.0 | 183.6 | 199.3 | 195.0 | 101.1 | 76.0 | 188.8 | 0 | met |
| 4 | 175.8 | 189.5 | 183.3 | 184.4 | 104.6 | 71.6 | 181.8 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 81 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info:               DP16KD:     156/    208    75%
Info:           TRELLIS_FF:   32492/  83640    38%
Info:         TRELLIS_COMB:   48599/  83640    58%
```

Every seed meets every clock. The packer's worst seed (seed 2, 99.6 MHz) is 6.3 % above 93.75,
against 4.3 % for release 1.0 (97.8 MHz). Seeds 1 and 2 end in the completion writer, from its
select and data stages (`cmd_r`, `cmd_a`) through the row-hazard checks into the command choice
(`take`), and seeds 3 and 4 in admission's cancel queue, the same two paths as in release 1.0.
The two new crossing groups are the pause synchronizers of the packers. The block RAMs rose from
142 to 156: the writer's pool, event store, closed-line queue and free list take 11 a port against
7, the tracker 4 a port against 2, and the descriptor FIFO 2 a port against 1. The placement
picture of this run was replaced by that of run 19. The netlist tests and the bitstream were not
run on this netlist.

## Run 19: padding held by the ring's own packets, below the packer margin

Run 19 (`make pnr` in a clean clone of commit 819e05e with the RTL of commit e9d3126) placed the
writer that holds a ring-timer padding only while admission has a packet of that ring between its
room read and the cycle after its reservation. Admission gave four (valid, ring) entries, and the
writer compared all four with the padded ring in the cycle of the padding.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 183.7 | 195.2 | 203.1 | 185.7 | 97.4 | 77.0 | 178.7 | 0 | met |
| 2 | 181.2 | 199.0 | 191.1 | 203.1 | 95.4 | 75.2 | 170.0 | 0 | met |
| 3 | 182.6 | 188.8 | 188.9 | 186.6 | 96.7 | 75.8 | 174.7 | 0 | met |
| 4 | 188.8 | 186.4 | 180.0 | 186.2 | 95.0 | 73.4 | 184.7 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 81 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info:               DP16KD:     156/    208    75%
Info:           TRELLIS_FF:   32524/  83640    38%
Info:         TRELLIS_COMB:   48802/  83640    58%
```

runs/placement.png showed seed 1 of this run until run 30 replaced it. Every clock is met, but the
packer's worst seed (seed 4, 95.0 MHz) is only 1.3 % above 93.75,
against 4 % that the design keeps. On seeds 2 and 4 the worst path is the new one. It runs from
admission's calc-stage ring (`config_calc`) over the port to the writer, through six LUTs of the
four chained ring compares into the padding decision, and on to the enable of the writer's
held-expiry counter: 8 LUT levels, 10.53 ns, 7.3 ns of it wire.

```
Info:   clk-to-q  0.40  0.40 Source g_port[1].admission.config_calc_TRELLIS_FF_Q_2.Q
Info:    routing  1.35  1.74 Net g_port[1].hold_ring[2] (77,78) -> (94,78)
Info:    routing  1.59  7.51 Net g_port[1].writer.pad_fit_e_LUT4_B_Z[1] (103,85) -> (110,66)
Info:    routing  1.48  10.53 Net g_port[1].writer.arm_e_LUT4_C_Z_LUT4_C_Z (96,65) -> (67,65)
```

Run 19 is the place and route of the landed RTL (commit e9d3126). Two changes were then tried
for the margin, each on four seeds in the same clone, and neither was kept.

## Runs 20 and 21: the ring compares a cycle ahead, not kept

Run 20 kept the held cycles of run 19 and moved three of the compares a cycle ahead. Admission
gave three entries (calc stage, evaluate stage, this cycle's reservation), the writer compared all
three with the command's ring at its data stage and registered the result, and in the cycle of
the padding it compared only the calc stage. Run 21 also took the compare of an arriving
reservation out of the padding decision, since that reservation has been seen a cycle ahead as an
evaluate-stage packet.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst packer path |
|---|---|---|---|---|---|
| 19 (e9d3126) | 97.4 | 95.4 | 96.7 | 95.0 | calc-stage ring through four compares into the padding (seeds 2, 4) |
| 20 | 90.4 missed | 92.1 missed | 97.2 | 100.6 | packer parked op into admission's command start (seed 1), arriving reservation into the padding (seeds 2, 3) |
| 21 | 101.3 | 92.0 missed | 99.2 | 103.8 | the writer's source choice from `cmd_d` through the ready terms into `take` (seed 2) |

```
run 20: pnr: committed seed 1 fails its timing check: ['packer: 90.41 MHz achieved against 93.76 MHz']
run 21: Info:    routing  0.47 10.58 Net g_port[0].writer.take_TRELLIS_FF_Q_LSR (90,14) -> (90,12)
```

The ring compares left the worst paths in both runs, but other packer-domain paths of release 1.0
took their place, and each run missed 93.75 MHz on a seed. The seed-to-seed spread of one netlist
is 9 to 12 %, larger than anything that these changes move. Run 21's change also holds a
padding against an arriving reservation only through admission's entries, and the writer's unit
testbench, which raises `reserve_valid` with no entry in front of it, then lost completions. The
landed RTL stays that of run 19, and the margin stays a known issue. The paths that limit it are
the writer's source choice (`take`), the packer's parked op into admission's command start, and
admission's cancel and flush queues, the same three as in release 1.0.

## Runs 22 to 24: the worst path of each seed of run 19, not kept

Run 19 was placed again on commit d0d419c, whose netlist is byte for byte that of e9d3126, and
gave the same figures (packer 97.40, 95.39, 96.71 and 94.96 MHz). Each seed ends in a different
path:

| Seed | Worst packer path of run 19 | Delay |
|---|---|---|
| 1 | the packer's flush ready into admission's command start and on to the enable of `hash_started` | 10.27 ns |
| 2, 4 | admission's calc-stage ring through the writer's four chained hold compares into the padding and the held-expiry counter's enable | 10.48, 10.53 ns |
| 3 | admission's candidate queue through the flush-waiting lookup into `desc_flush`, 10 LUT levels | 10.34 ns |

Three changes were placed, each on four seeds in a clone of its own.

- Run 22 fixed the three paths. `hash_started` loads whenever the held descriptor may start, before
  the flush ready settles (a descriptor starts only with the pipeline empty). The flush-waiting
  lookup is one hit a source ORed in a tree. The writer compares the hold entries of the
  evaluate stage and of both reservations a cycle ahead and registers the result, because each
  was an entry a cycle before; a top-level testbench check of that ran on every test and failed on
  its planted fault. A first try also registered the statistic steps, and the writer's unit
  testbench failed it, because a step taken just before a reset then counted during the reset.
- Run 23 added a kept compare for an arriving reservation and statistics that show the counter
  plus its registered step, which reads exactly as before.
- Run 24 was run 23 with the arriving reservation left out of the padding, since the
  evaluate-stage entry already covers it a cycle ahead. The writer's unit testbench raises
  `reserve_valid` with no entry, so this form needs that testbench changed first.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Other clocks | Worst packer path |
|---|---|---|---|---|---|---|
| 19 (e9d3126) | 97.4 | 95.4 | 96.7 | 95.0 | met | as above |
| 22 | 99.2 | 94.5 | 98.5 | 103.4 | met | an arriving reservation's compare, 5 LUTs after a 2.4 ns route from admission, into the padding (seeds 1 to 3) |
| 23 | 103.4 | 96.9 | 97.0 | 100.2 | egress 142.5 and 148.3 against 150 on seeds 3 and 4 | admission's request masks, 14 LUT levels (seed 2), an arriving reservation after a 3.4 ns route (seed 3) |
| 24 | 93.9 | 103.7 | 100.4 | 103.5 | met | admission's reset copy, placed 55 tiles from the logic it resets, through the op offer into the packer's intake (seed 1) |

```
run 23 seed 3: Info:    routing  2.27  2.66 Net rst_eg_egress (103,48) -> (117,21)
run 23 seed 3: Info:    routing  1.99  4.84 Net egress.tx.abort_next (117,21) -> (119,49)
run 24 seed 1: Info:    routing  2.88  3.28 Net g_port[0].rst_admission (89,35) -> (34,33)
```

Every change took its own path out of the worst list and raised the mean of the four seeds (96.1
in run 19, 98.9, 99.4 and 100.4 MHz), but another path of the same depth then set the worst seed,
and in run 23 the unchanged egress missed its clock on two seeds. Run 22's top-level tests passed
in full (134 of 134 lines as listed). None of the three raised the worst seed above run 19's 95.0 MHz
with every clock met, so the release keeps the RTL of run 19. With runs 20 and 21 this makes five
attempts, and the 4 % margin stays a known issue. The paths left are cross-unit routes of 2.4 to
3.4 ns between cells of one port placed up to 55 tiles apart in a port region of 114 by 48 tiles,
and admission's request-mask logic; a floorplan that keeps each port's packer, admission and
writer closer has not been tried.

## Runs 25 and 26: unit regions for packer, admission and writer, not placed

Runs 22 to 24 left the packer's worst seed at cross-unit routes of 2.4 to 3.4 ns and at writer
cells placed far from the rest of the writer. The endpoint figures of run 19 (commit d0d419c, the
same netlist as e9d3126) show where each seed ends:

| Seed | Worst packer endpoint of run 19 | ns | Last net |
|---|---|---|---|
| 1 | `g_port[0].admission.hash_started` CE | 10.27 | `cmd_start`, from the packer's flush intake at (41,30) |
| 2 | `g_port[0].writer.stat[1]` CE | 10.48 | `arm_e`, (81,25) to (61,35) |
| 3 | `g_port[0].admission.desc_flush` DI | 10.34 | 10 LUT levels inside admission |
| 4 | `g_port[1].writer.stat[1]` CE | 10.53 | `arm_e`, (96,65) to (67,65) |

```
run 19 seed 4: Info:    routing  1.59  7.51 Net g_port[1].writer.pad_fit_e_LUT4_B_Z[1] (103,85) -> (110,66)
run 19 seed 4: Info:    routing  1.48 10.53 Net g_port[1].writer.arm_e_LUT4_C_Z_LUT4_C_Z (96,65) -> (67,65)
run 19 seed 2: Info:    routing  2.15  2.54 Net g_port[0].hold_ring[2] (65,26) -> (87,15)
```

Without unit regions the placer puts each unit in the same place on every seed of runs 19 to
24. The boxes below hold 90 % of each unit's cells in run 19, seed 1:

| Unit | Port 0 | Port 1 |
|---|---|---|
| packer | x 24-79, y 7-29 | x 22-84, y 73-91 |
| admission | x 22-92, y 19-48 | x 28-94, y 57-76 |
| writer | x 47-107, y 5-38 | x 65-118, y 64-90 |
| control | x 42-93, y 39-61 | |
| egress | x 90-123, y 15-65 | |

Admission spreads across the full width under its packer and the writer over the right half
of the port, so the two overlap by 45 columns and their ports run up to 55 tiles.

### Run 25: admission and writer side by side on the middle EBR rows

Run 25 gave each packer, admission and writer a region of its own, with the unit's reset copy
inside it. Each packer straddled its edge EBR row (22 and 82), and admission and the writer sat
side by side on the next row toward the middle (46 and 70), admission under the left half of the
packer and the writer under the right half. The ingress regions were narrowed to x 2-21 and the
egress region to x 100-124 to keep them out of the writer regions.

| Region | Box (x0, y0, x1, y1) | EBR row | LUTs / sites | EBRs / sites |
|---|---|---|---|---|
| packer0 | 14, 13, 106, 33 | 22 | 6,628 / 14,880 | 36 / 40 |
| admission0 | 22, 35, 57, 54 | 46 | 3,326 / 5,472 | 12 / 16 |
| writer0 | 58, 35, 99, 54 | 46 | 4,119 / 6,384 | 11 / 18 |
| packer1 | 14, 76, 106, 93 | 82 | 6,649 / 12,648 | 36 / 40 |
| admission1 | 22, 55, 57, 75 | 70 | 3,961 / 5,472 | 12 / 16 |
| writer1 | 58, 55, 99, 75 | 70 | 4,046 / 6,384 | 11 / 18 |

Each writer region has 6,384 LUT sites for 4,119 LUTs, which leaves about 1,000 more LUTs a port
at 80 % fill. The floorplan script now counts the sites of each region, prints each region's fill
and stops with an error when a region cannot hold its cells (a writer0 box of 7 by 7 tiles stops
it with `regions too small for their cells: writer0`).

The netlist was that of run 19 (byte for byte). None of the four seeds finished placement. Each
legalised its 270 block RAM and other hard cells and then spent 35 minutes (28 CPU minutes) in
the strict legaliser on the 51,813 logic cells, a step that takes a small part of run 19's 12 to
15 minutes. The runs were stopped.

```
Info: Strict legalising 270 cells...
Info: HPWL after legalise: 341638.687500 (delta: 72857.437500)
Info: Strict legalising 51813 cells...
```

The static placer places every cell over the whole device before it looks at any region, and
the strict legaliser then searches for a free site in a window that starts at the cell's solved
position and widens slowly, ripping up other cells as it widens. The middle rows that run 25 gave
to admission and the writer are where the placer puts the control block (x 42-93, y 39-61), and
the writers were 20 to 40 tiles below where the placer puts them, so thousands of cells had to
move that far.

### Run 26: regions around the placer's own arrangement

Run 26 kept each unit where the placer puts it and only cut the spread. Each writer sits beside
its packer's right end, toward the egress, and admission sits between the packer and the middle,
overlapping the writer. The ingress, egress and return regions are those of run 19.

| Region | Box (x0, y0, x1, y1) | EBR rows | LUTs / sites | EBRs / sites |
|---|---|---|---|---|
| packer0 | 8, 2, 96, 33 | 22 | 6,628 / 21,360 | 36 / 39 |
| admission0 | 48, 23, 94, 50 | 46 | 3,326 / 9,776 | 12 / 20 |
| writer0 | 74, 2, 112, 46 | 22, 46 | 4,119 / 12,792 | 11 / 34 |
| packer1 | 8, 71, 96, 93 | 82 | 6,649 / 15,664 | 36 / 39 |
| admission1 | 48, 52, 94, 78 | 70 | 3,961 / 9,400 | 12 / 20 |
| writer1 | 74, 56, 116, 93 | 70, 82 | 4,046 / 12,040 | 11 / 38 |

Again with run 19's netlist, all four seeds stayed in the same legalising step for 110 minutes,
on a machine shared with other work, and were stopped. No seed was routed, so neither run has
Fmax figures, worst paths or a placement picture.

| Run | Seeds 1 / 2 / 3 / 4 | Result |
|---|---|---|
| 19 (e9d3126, run 19 floorplan) | packer 97.4 / 95.4 / 96.7 / 95.0, every clock met | 1.3 % on the worst seed |
| 25 (run 19 netlist, middle-row regions) | not placed | stopped after 35 min in legalisation |
| 26 (run 19 netlist, regions around the placer's arrangement) | not placed | stopped after 110 min in legalisation |

The fixes of runs 22 and 23 were not placed on either floorplan. The fixes of run 23, applied to
commit f7b35ce, synthesize to the netlist of run 23 byte for byte, and the admission and writer
unit testbenches pass on them, including the writer step that raises a reservation in the cycle
of its ring's padding. Run 24 leaves the arriving reservation out of the padding, which that step
exists to catch, so it was not carried forward.

Region constraints in this flow are applied only by the legaliser, so a region changes the
placement only as far as the legaliser can move cells into it in a reasonable time. The next
try should either make the solved positions agree with the regions before legalisation, or
measure the legaliser alone with one unit region at a time to find which region holds it up. The
4 % margin stays a known issue, with run 19's 1.3 % as the best figure.

One seed each with only the packer, admission, writer or reset-copy regions was then started, to find
which region holds up the legaliser. On the machine's load at the time (load average 33 to 60) none
reached legalisation within 14 minutes, and they were stopped, so that question is still open. The
saved changes of run 22 hold the hash start, the flush-waiting tree and the hold compares a cycle
ahead; those of run 23 add the kept `arriving` compare and the registered statistic steps; run 24
removes `!arriving` from the padding, which the writer testbench step `test_reserve_at_padding`
exists to catch, so only run 23's changes are kept as the candidate for the next floorplan.

## Run 27: the release 1.2 RTL on run 19's floorplan

Run 27 (`make pnr` in a clone of commit df654ce with the writer's service in turn, the same
RTL as the commit that brings this record) placed the tree's RTL for the first time: the
writer's deadline search and padding bucket, the replay skip and the bring-up readouts, on the
floorplan of run 19.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 172.2 | 176.0 | 192.1 | 187.1 | 96.0 | 67.0 | 165.1 | 0 | met |
| 2 | 172.4 | 177.9 | 185.2 | 184.8 | 99.8 | 68.2 | 182.4 | 0 | met |
| 3 | 162.0 | 166.8 | 179.7 | 177.7 | 99.3 | 66.7 | 170.9 | 0 | met |
| 4 | 164.9 | 164.3 | 203.5 | 192.6 | 94.5 | 66.7 | 194.7 | 0 | met |

```
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info:               DP16KD:     156/    208    75%
Info:           TRELLIS_FF:   35025/  83640    41%
Info:         TRELLIS_COMB:   55194/  83640    65%
```

Every clock is met on all four seeds with no hold violation, and the 90 crossing groups include
the three record crossings of the readouts, whose widest routed delay is 1.83 ns against 5 ns:

| From | To | Register | Bits | Routed ns | Bound ns |
|---|---|---|---|---|---|
| clk_in[0] | clk_ctl | control.record_in0.dst_reg | 243 | 1.58 | 5.00 |
| clk_in[1] | clk_ctl | control.record_in1.dst_reg | 243 | 1.46 | 5.00 |
| clk_ret | clk_ctl | control.record_ret.dst_reg | 69 | 1.83 | 5.00 |

The packer's worst seed is now seed 4 at 94.5 MHz, 0.8 % above 93.75, against 1.3 % in run 19.
The worst packer path of seeds 3 and 4 is the writer's source choice, from the reservation
queue's head through the ready terms and the chain of `take` resets, the path that run 21 also
ended on. Seeds 1 and 2 end in admission, from the packer's current op and from admission's
cancel flag.

| Seed | Worst packer path | ns | LUT levels | Wire ns |
|---|---|---|---|---|
| 1 | `g_port[1].packer.cur_valid` to `g_port[1].admission.post_turn` | 10.42 | 11 | 8.05 |
| 2 | `g_port[0].admission.cancel` to `g_port[0].admission.request_single` | 10.02 | 11 | 7.65 |
| 3 | `g_port[0].writer.reserve_head` to `g_port[0].writer.take` (LSR) | 10.07 | 12 | 7.23 |
| 4 | `g_port[0].writer.reserve_head` to `g_port[0].writer.take` (LSR) | 10.58 | 12 | 7.74 |

The control clock reaches 66.7 to 68.2 MHz against 73.4 to 77.0 in run 19, still a third above
its 50 MHz, and the links 162.0 to 203.5 MHz. The new logic adds 6,392 LUT-and-carry cells and
2,501 flip-flops to run 19's figures.

## Why runs 25 and 26 never left the legaliser

Each port's post FIFO in the return link keeps its entries in distributed RAM, and the RAM's read
outputs feed admission's `post_held_queue` flip-flops directly (46 flip-flops a port). The
nextpnr packer keeps such a flip-flop in the slice of the RAM read that feeds it, as the runs
below show, so the RAM, its write slice and the flip-flops must land in one tile. The RAM was constrained to the return
region (x 104-124) and the flip-flops to the admission region (x 22-57 in run 25, x 48-94 in run
26), and the two do not overlap. No site satisfies both, and the static placer's strict
legaliser has no limit on the attempts for one cell, so it searched without end. The packer,
writer and reset-copy regions have no such pair, which is why their one-region tries placed.

Three place-only runs (`--no-route`, seed 1, run 19's netlist, machine load 14 to 30) show it:

| Regions | Strict legalising of the 51,813 logic cells | Placement |
|---|---|---|
| admission only, as run 26 | still running after 862 s at full CPU, stopped | none |
| admission only, flip-flops follow their RAM | under 1 s | 428 s in all |
| every unit region of run 26, flip-flops follow their RAM | under 1 s | 358 s in all |

```
  175 Info: Strict legalising 51813 cells...        (admission only, stopped at 1,038 s)
  176 Info: Strict legalising 51813 cells...
  176 Info: HPWL after legalise: 400460.000000 (delta: 45037.218750)
```

The static placer solves every cell over the whole device and only its legaliser reads the
regions, from a window around the solved position that widens by one tile at a time. The HeAP
placer clamps the solved positions and the legaliser's window to each region's bounds, but it
was not run here. Region fill was not the cause, because every unit region was below 50 % of its
logic sites.

The floorplan script now lets a flip-flop that is fed straight from a cell of another region
follow its driver when the two regions do not overlap (92 flip-flops, the post FIFO outputs of
both ports, stay with the return link). It stops with an error if a carry chain or a RAM still
spans two such regions. On a small test netlist with a carry chain split between the return
link and admission it stops with `linked cells in regions that do not overlap: chain or RAM
return to admission0`, and it puts the post flip-flop of the good netlist in the return region.

## Run 28: unit regions with run 23's path fixes

Run 28 placed commit df654ce with run 23's path fixes rebased on it (the flush-waiting tree, the
hash start, the hold compares a cycle ahead, the kept `arriving` compare and the registered
statistic steps) on the unit regions of run 26. The admission and writer unit testbenches pass
on that RTL. Every seed placed, with the strict legaliser taking no noticeable time for 56,652
logic cells. Synthesis and four seeds took 23 minutes on a machine shared with simulation runs.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 162.7 | 177.0 | 168.4 | 189.5 | **92.8** | 65.8 | 173.1 | 0 | missed |
| 2 | 163.6 | 182.2 | 178.8 | 180.4 | 99.0 | 68.7 | 156.3 | 0 | met |
| 3 | 170.2 | 173.7 | 174.4 | 199.8 | **89.2** | 64.7 | 166.6 | 0 | missed |
| 4 | 157.3 | 185.7 | 175.7 | 183.3 | **90.9** | 65.6 | 152.8 | 0 | missed |

The regions did what they were meant to do. Admission now covers x 48-80 of port 0 where it
covered x 22-92 in run 19, and no cross-unit path is left in the worst list. Every seed ends on
the same path inside port 1's writer, from the ring record (`row_a`) through the head difference
into `head_bad`. It is 15 cells (3.38 ns of logic and 6.7 to 7.8 ns of routing) and every net on
it stays within x 102-112, y 73-83, so a floorplan cannot shorten it. Synthesis mapped the mask
tests on the difference as nine LUTs in series behind the carry chain.

```
run 28 seed 3: Info: 3.38 ns logic, 7.82 ns routing
    g_port[1].writer.row_a -> CCU2C -> 9 x LUT4 (D to D) -> g_port[1].writer.head_bad
```

The writer now works the head check as `tail - head - entries - 1` through a carry-save step and
one 18-bit carry chain, and takes the wrap of `tail - head` from a compare beside it. The free
count's empty case compares tail and head for equality. A script compared the new form with the
mask form on 2,009,248 cases (every ring size, edge values and random pairs) with no difference,
and failed on a copy without the wrap term. The writer's unit testbench passes, and fails on a
copy with the wrap term inverted (`ring 2 room 0 with free slots, expected 1`). On the RTL of
run 29, 59 top-level tests (the CI list, `smoke_16`, the full-ring and timer-change tests and run
23's hold-entry check with its planted fault) gave 57 passes and the two misses
`timer_change_8` and `timer_change_16`, whose bench fault commit 4892076 removes, and the
hold-entry check failed on its planted fault as it should.

## Run 29: the head check in one carry chain

Run 29 is run 28 with the new head check. Synthesis and four seeds took 25 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 182.0 | 179.1 | 178.3 | 191.3 | 101.9 | 68.1 | 166.6 | 0 | met |
| 2 | 169.5 | 186.1 | 181.7 | 184.1 | 102.5 | 68.8 | 163.4 | 0 | met |
| 3 | 164.2 | 191.4 | 168.8 | 201.2 | 102.2 | 69.5 | 171.8 | 0 | met |
| 4 | 168.6 | 193.3 | 186.4 | 181.9 | 99.5 | 69.5 | 161.3 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info:               DP16KD:     156/    208    75%
Info:           TRELLIS_FF:   34973/  83640    41%
Info:         TRELLIS_COMB:   54734/  83640    65%
```

Every seed meets every clock, and the packer's worst seed (seed 4, 99.5 MHz) is 6.1 % above
93.75 MHz, against 1.3 % in run 19 and 4.3 % in release 1.0. The head check left the list. Three
seeds now end inside admission and one on the last cross-unit path:

| Seed | Worst packer path | ns | Cells | Longest net |
|---|---|---|---|---|
| 1 | port 1 admission `page_log2` through the packet position into `split` | 9.81 | 11 | 1.81 ns, (83,69) to (57,72) |
| 2 | port 0 admission `page_log2` through `fits` into `split` | 9.75 | 11 | 1.00 ns |
| 3 | port 1 admission `cancel_queue` through the request row compares into `request_single` | 9.79 | 12 | 1.20 ns |
| 4 | port 1 admission `reserve_pulse` through the writer's `hold_calc` into `ring_mem` | 10.05 | 10 | 1.79 ns, (96,84) to (110,74) |

Seed 4's path crosses from admission to the far side of the writer (7.86 ns of its 10.05 ns is
routing), so a writer box that sits closer to admission is the next floorplan step. The other
three are 11 or 12 LUTs inside admission.

The EBR rows per unit in seed 1 are as follows.

| Unit | Port 0 | Port 1 |
|---|---|---|
| packer | row 22 (36) | row 82 (36) |
| admission | row 46 (12) | row 70 (12) |
| writer | row 22 (9), row 46 (2) | row 70 (10), row 82 (1) |
| ingress | row 46 (10) | row 70 (10) |

The egress takes 12 EBRs on row 46, 3 on row 70 and 1 on row 22, and control 2 on row 46. The
placement picture of run 29 is seed 1: packer 0 red and packer 1 orange on the edge rows, the
rest of each port blue and cyan, with the writers at the right end of each port toward the
egress (purple).

| Run | Packer, seeds 1 / 2 / 3 / 4 (MHz) | Seeds meeting every clock | Worst packer path |
|---|---|---|---|
| 19 (e9d3126, port regions) | 97.4 / 95.4 / 96.7 / 95.0 | all | cross-unit, up to 55 tiles |
| 28 (unit regions, run 23's fixes) | 92.8 / 99.0 / 89.2 / 90.9 | 2 | writer head check, 15 cells |
| 29 (run 28 and the head check) | 101.9 / 102.5 / 102.2 / 99.5 | all | admission, 11 or 12 LUTs |

Not run: the run 29 netlist on run 19's floorplan, so the share of the regions and of the head
check in the gain is not separated; the HeAP placer with the same regions; the netlist smoke
test and the bitstream on run 29. The specification text of run 23's candidate no longer applies
to the current specification and was not carried over.

## Run 30: the floorplan of run 29 with the writer's service in turn and its retry

Run 30 (`make pnr` on a copy of commit 4892076 with the floorplan and RTL of run 29, the writer's
retry of a held padding and the readout tests, the tree of the commit that brings this record)
placed the whole release 1.2 RTL on the unit regions.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 179.9 | 181.7 | 173.4 | 161.9 | 102.9 | 64.5 | 180.3 | 0 | met |
| 2 | 174.5 | 173.4 | 167.0 | 182.8 | 98.8 | 66.4 | 169.0 | 0 | met |
| 3 | 177.8 | 173.8 | 160.1 | 159.1 | 98.3 | 66.2 | 156.7 | 0 | met |
| 4 | 178.2 | 180.9 | 188.7 | 178.4 | 106.1 | 65.8 | 175.4 | 0 | met |

```
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info: 	              DP16KD:     156/    208    75%
Info: 	          TRELLIS_FF:   35059/  83640    41%
Info: 	        TRELLIS_COMB:   55949/  83640    66%
```

Every clock is met on all four seeds with no hold violation, and the packer's worst seed (seed 3,
98.3 MHz) is 4.9 % above 93.75 MHz, against 1.3 % in run 19, 0.8 % in run 27 and 4.3 % in
release 1.0. The record crossings of the readouts reach 1.41 to 2.50 ns against 5 ns. The egress
has the thinnest margin of the other clocks on seeds 1 and 3 (161.9 and 159.1 MHz against 150).

| Seed | Worst packer path | ns | LUT levels | Wire ns |
|---|---|---|---|---|
| 1 | `g_port[0].admission.request_head` to `request_first[1]` | 9.72 | 11 | 7.34 |
| 2 | `g_port[1].admission.cancel_queue` to `request_single` | 10.12 | 11 | 7.74 |
| 3 | `g_port[1].admission.cmd_calc` to `g_port[1].writer.row_bypass_data` | 10.17 | 10 | 7.97 |
| 4 | `g_port[0].admission.request_any` to `request_first[1]` | 9.42 | 11 | 7.05 |

The limit is now admission's request logic (11 LUT levels) and, on seed 3, the path from
admission's calc stage into the writer's row bypass, the cross-unit path that run 29's seed 4
ended on. runs/placement.png is seed 1 of this run.

## Run 31: the tree with the bounded retry, the margin falls back

Run 31 (`make pnr` in a clean clone of commit 9761c69) placed the tree after the writer's retry
of a held padding was widened and bounded, a change of a few LUTs in the writer, on the floorplan
of runs 29 and 30.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 182.1 | 172.2 | 186.9 | 183.1 | 94.8 | 69.8 | 158.7 | 0 | met |
| 2 | 172.1 | 180.2 | 190.4 | 195.1 | 98.9 | 68.7 | 166.3 | 0 | met |
| 3 | 173.5 | 178.2 | 194.4 | 184.8 | 101.2 | 63.8 | 159.7 | 0 | met |
| 4 | 172.0 | 182.1 | 189.0 | 192.0 | 96.3 | 68.5 | 155.8 | 0 | met |

```
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info: 	              DP16KD:     156/    208    75%
Info: 	          TRELLIS_FF:   35063/  83640    41%
Info: 	        TRELLIS_COMB:   55981/  83640    66%
```

Every clock is met with no hold violation, and the record crossings reach 1.41 to 2.26 ns against
5 ns, but the packer's worst seed (seed 1, 94.8 MHz) is only 1.1 % above 93.75 MHz, against 4.9 %
in run 30. Every seed ends inside admission, on paths that the writer change does not touch:

| Seed | Worst packer path | ns | LUT levels | Wire ns |
|---|---|---|---|---|
| 1 | `g_port[0].admission.cancel_queue` to `request_single` | 10.55 | 11 | 8.17 |
| 2 | `g_port[0].admission.request_any` to `request_first[0]` | 10.11 | 11 | 7.74 |
| 3 | `g_port[0].admission.request_head` to `request_first[1]` | 9.88 | 11 | 7.50 |
| 4 | `g_port[1].admission.request_row[0]` to `request_single` | 10.39 | 11 | 8.01 |

```
run 31 seed 1: Info:    routing  1.23  5.28 Net g_port[0].admission.request_first[1]_..._D[3] (50,35) -> (50,47)
```

The seed-1 path runs 11 LUTs through admission's request row compares and first-request choice,
with hops of up to 12 tiles inside the admission region (x 48-94, y 23-50). Runs 29, 30 and 31
place nearly the same netlist, and their worst packer seeds are 99.5, 98.3 and 94.8 MHz, so the
regions alone do not hold 4 % from one netlist to the next. The next step is admission's request
logic itself (a registered first-request choice, or the row compares a cycle ahead) and a
narrower admission region, neither tried yet. runs/placement.png showed seed 1 of run 30 until run
32 replaced it.

## Run 32: power-up values of the lane alignment outputs

Run 32 (`make pnr` in a clean clone of commit 2f5111a) placed the tree after the lane alignment's
link-ready, training, traffic and pattern-error flags, its output word and its delay controls were
given a power-up value of 0 (runs/powerup_link_state.md). The device starts every flip-flop at 0,
and the synthesized netlist of 2f5111a is byte for byte that of commit f19f4b4, whose RTL is that of
run 31's commit 9761c69 (both synthesized in clean clones with `make synth`, then `cmp`). The four
seeds therefore repeat run 31 to the last digit. Synthesis and four seeds took 24.5 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 182.1 | 172.2 | 186.9 | 183.1 | 94.8 | 69.8 | 158.7 | 0 | met |
| 2 | 172.1 | 180.2 | 190.4 | 195.1 | 98.9 | 68.7 | 166.3 | 0 | met |
| 3 | 173.5 | 178.2 | 194.4 | 184.8 | 101.2 | 63.8 | 159.7 | 0 | met |
| 4 | 172.0 | 182.1 | 189.0 | 192.0 | 96.3 | 68.5 | 155.8 | 0 | met |

```
run 32 seed 1: Info: Max frequency for clock                '$glbnet$clk_pk': 94.83 MHz (PASS at 93.76 MHz)
run 32 seed 1: Info: 	          TRELLIS_FF:   35063/  83640    41%
run 32 seed 1: Info: 	        TRELLIS_COMB:   55981/  83640    66%
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
```

Each of the four nextpnr processes exited 0. The run's own recipe was the one of commit 2f5111a,
which already keeps each seed's exit status, but its timing and crossing scripts were the old
ones. The fixed scripts of commit 090c461 (runs/signoff_checks.md) were then run on the four logs
and seed 1's report, and both pass: `pnr: seed 1 and seeds [2, 3, 4] meet every clock`. The packer
is still 1.1 % above its clock on seed 1, limited by admission's request logic as in run 31.
runs/placement.png is seed 1 of this run.

## Run 33: the cut-packet count at the framer's decision

Run 33 (`make pnr` in a clean clone of commit 0087475) placed the tree after the ingress link's
cut-packet event was extended to a link reset in the framer's decision cycle
(runs/link_reset_count.md). The change adds one term to one event flop of each ingress link, but
synthesis maps the whole tree again and placement moves everywhere. Synthesis and four seeds took
26.1 minutes.

| Seed | Ingress 0 | Ingress 1 | Return | Egress | Packer | Control | Oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| target | 150 | 150 | 150 | 150 | 93.75 | 50 | 25 | | |
| 1 (committed) | 177.6 | 171.8 | 172.7 | 177.5 | 96.5 | 67.4 | 173.3 | 0 | met |
| 2 | 162.0 | 177.9 | 184.4 | 176.2 | 94.2 | 71.1 | 164.2 | 0 | met |
| 3 | 171.4 | 169.4 | 186.8 | 186.6 | 99.4 | 68.3 | 160.6 | 0 | met |
| 4 | 186.5 | 179.2 | 167.1 | 183.6 | 95.7 | 66.1 | 155.0 | 0 | met |

```
run 33 seed 2: Info: Max frequency for clock                '$glbnet$clk_pk': 94.21 MHz (PASS at 93.76 MHz)
run 33 seed 1: Info: 	          TRELLIS_FF:   35063/  83640    41%
run 33 seed 1: Info: 	        TRELLIS_COMB:   55964/  83640    66%
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 90 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
```

Each of the four nextpnr processes exited 0, and the recipe, timing check and crossing check were
those of the commit, so `make pnr` exited 0 on its own verdict. Every clock is met on every seed
with no hold violation, and the ingress clocks keep 8.0 to 24.3 % above 150 MHz. The packer is
0.5 % above its clock on its worst seed (seed 2), against 1.1 % in run 32. That seed's worst path
runs 11 LUT levels from the writer's reset copy through admission's reservation pulse to the
writer's padding and full-line decisions and a ring-table write (2.38 ns logic, 8.24 ns routing),
which is placement, not the change. runs/placement.png is seed 1 of this run.

`make ooc UNIT=ingress` on the same clone meets both clocks on three seeds: the link clock at
206.1, 201.5 and 203.1 MHz against 200, and the packer clock at 192.0, 195.9 and 197.2 against 125.
