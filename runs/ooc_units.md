# Egress and admission alone

Out-of-context runs with `make ooc` (`synth_ecp5 -nowidelut`, static placer, each clock from
flow/ooc_clocks.py): the egress at 200 MHz (`clk_eg`), 125 MHz (`clk_pk`) and 67 MHz (`clk_ctl`),
admission at 125 MHz. A seed that does not finish in 1,500 s is stopped and fails the target.

## Egress: block RAMs placed

On the egress netlist of commit 2cf3bab, seed 1 routed at 199.0 MHz and seeds 2 and 3 never
converged. Their RAM overlap stayed at 25.0 % for 29,800 placer iterations until the time-out,
while the logic overlap was down to 0.5 %. This was the same stall as in earlier rounds
(runs/ooc_timing.md, runs/replay_pointer.md). The 16 PDPW16KD of the egress are the only cells
in the RAM group.

flow/ooc_rams.py now places the block RAMs before the placer starts, in name order on EBR row 46
from column 78, which is where the floorplan's egress region begins and where the full device puts
most of them. Only the egress uses it (`OOC_RAMS_egress` in the Makefile). Every seed then
converges, and each run takes about 40 s instead of stalling.

| Netlist | Block RAMs | clk_eg, seeds 1 / 2 / 3 (MHz) | Seeds 4 / 5 / 6 (MHz) |
|---|---|---|---|
| commit 2cf3bab | placed by the static placer | **199.0** / not converged / not converged | not run |
| commit 2cf3bab | flow/ooc_rams.py | 225.8 / 206.4 / 207.1 | 217.2 / 223.0 / **197.1** |
| `word_last` flag | flow/ooc_rams.py | 214.1 / 206.2 / 204.1 | 201.9 / 216.2 / 214.7 |

Seed 6 of the placed run ended on `tx.word_index` through the compare with 8 into
`tx.packet_words` (5 LUTs, 5.07 ns). The transmitter now keeps `word_last`, set when the word
index steps to 8 and cleared when a frame starts, and every decision that waited on the compare
reads the flag. The egress unit testbench checks in every frame cycle that the flag equals
`word_index == 8`; a copy that set it at 7 failed at cycle 444. After the change every one of six
seeds meets 200 MHz, `clk_pk` gives 165.1 to 172.4 MHz and `clk_ctl` 213.2 to 245.8 MHz. The
limiting `clk_eg` paths are the transmitter's grant into `packet_words`, the read pointer of the
control FIFO and the fetch of the line and completion FIFOs, 5 to 6 LUTs, about two thirds wire.

## Admission

| RTL | Seeds 1 / 2 / 3 (MHz) | Limiting path |
|---|---|---|
| before the candidate work (runs/packer_resets.md) | 122.1 on one of three seeds | |
| busy compare registered (run 11) | 132.9 / 130.9 / 128.9 | `request_rd` to `request_mask` and `cand_deferred`, 8 to 9 LUTs |
| every pair compared (run 12) | 135.5 / 137.0 / 136.0 | `request_rd` to `request_live` enable, `desc_held_queue` to `desc_flush`, 8 LUTs |
| one-hot request head | 136.8 / 140.1 / 137.1 | `cand_queue` and `request_row` to `desc_flush`, `request_head` to `request_mask`, 8 to 9 LUTs |

The request queue's read index is now one-hot (`request_head`), so the head entry is an AND-OR of
the eight entries. A testbench check fails if the index is not one-hot; a copy that started it
at 3 failed at 66 ns.

## Every unit at one commit

`make ooc-all` ran in release run 2 on commit 8d0915e, every unit alone on seeds 1 to 3 at a third
above its clocks. Every seed of every unit met every clock. The figures are the routed maximum
frequencies in MHz, and the cell counts come from each unit's own synthesis.

| Unit | Clock and target | Seed 1 | Seed 2 | Seed 3 | LUT4 | Flip-flops | Block RAMs |
|---|---|---|---|---|---|---|---|
| ingress | `clk_link`, 200 | 225.2 | 228.1 | 218.2 | 2,034 | 1,609 | 9 DP16KD |
| | `clk_pk`, 125 | 190.6 | 197.1 | 198.8 | | | |
| return | `clk_link`, 200 | 235.4 | 220.6 | 232.7 | 598 | 1,004 | 0 |
| packer | `clk`, 125 | 141.7 | 148.9 | 145.8 | 5,838 | 4,906 | 34 DP16KD |
| admission | `clk`, 125 | 135.7 | 136.2 | 128.3 | 2,628 | 2,409 | 12 DP16KD |
| completion writer | `clk`, 125 | 131.3 | 131.8 | 132.2 | 2,156 | 2,212 | 7 DP16KD |
| egress | `clk_eg`, 200 | 215.6 | 214.6 | 211.7 | 3,424 | 3,080 | 16 PDPW16KD |
| | `clk_pk`, 125 | 162.3 | 152.9 | 169.6 | | | |
| control | `clk_ctl`, 67 | 75.7 | 80.9 | 81.0 | 3,327 | 4,064 | 2 DP16KD |

The return unit's other clocks (`clk_pk` 259 to 272, `clk_ctl` 254 to 287, `clk_eg` 485 to 540
MHz), the egress's `clk_ctl` (227 to 228 MHz) and the control unit's five other clocks (224 to
352 MHz) carry only crossing registers. The tightest units are admission (2.6 % above its
125 MHz target on seed 3) and the control unit (13 % above 67 MHz on seed 1). The ingress and
control figures are the same as in the runs of commits b8fec60 and b45a2c2, because nextpnr gives
the same result for the same netlist and seed.

## The units that the flow hash changed

The ingress link, admission, the packer and the control unit were placed alone on commit df5e44f,
whose RTL of these units is that of b092327, and the rebuilt completion writer on the tree of
commit 64ae306 before it was committed (the same file). Each ran `make ooc UNIT=...`, three seeds
side by side, a third above its clocks.

| Unit | Clock (target) | Seed 1 | Seed 2 | Seed 3 | LUT cells | EBRs |
|---|---|---|---|---|---|---|
| ingress | clk_link (200) | 209.3 | 225.0 | 212.2 | 3,086 | 10 |
| ingress | clk_pk (125) | 197.0 | 189.7 | 197.2 | | |
| admission | clk (125) | 134.1 | 137.4 | 133.5 | 3,561 | 12 |
| packer | clk (125) | 133.1 | 140.7 | 144.6 | 6,714 | 36 |
| completion | clk (125) | 142.9 | 140.3 | 139.7 | 4,432 | 11 |
| control | clk_ctl (67) | 76.3 | 74.3 | 78.6 | 5,124 | 2 |

```
ooc: every seed meets every clock
| 1 | clk_pk | `fifo.desc_memory.0.1.DOB5` | `fifo.data_limit_TRELLIS_FF_Q_2.M` | 0 | 4.26 | 0.81 |
| 2 | clk | `cancel_queue_TRELLIS_FF_Q_5.Q` | `request_first[1]_TRELLIS_FF_Q_7.DI` | 8 | 1.84 | 5.44 |
```

Every unit meets its clocks on all three seeds. The writer's worst paths are the pool's block RAM
output into the reader's copy register and the command choice after its pipeline stages. The
descriptor FIFO of the ingress now takes 2 EBRs, and its read path is the RAM's own output
delay. The control unit's other clocks (statistics crossings) meet at 213 MHz or more. The
return link and the egress are unchanged and were not run again.

## Admission and the writer with the per-ring padding hold

Admission and the completion writer were placed alone again (`make ooc UNIT=admission` and
`make ooc UNIT=completion`, three seeds each) on the RTL of commit e9d3126, in which admission
gives the rings of the packets that hold a padding and the writer compares them.

| Unit | Clock (target) | Seed 1 | Seed 2 | Seed 3 | LUT cells | EBRs |
|---|---|---|---|---|---|---|
| admission | clk (125) | 129.2 | 130.9 | 130.8 | 3,549 | 12 |
| completion | clk (125) | 130.7 | 134.6 | 136.8 | 4,474 | 11 |

```
ooc: every seed meets every clock
| 1 | clk | `bound_e_TRELLIS_FF_Q.Q` | `room_spare_TRELLIS_FF_Q_65.M` | 7 | 2.12 | 5.53 |
| 1 | clk | `desc_held_queue_TRELLIS_FF_Q_6.Q` | `desc_flush_TRELLIS_FF_Q.DI` | 9 | 2.02 | 5.73 |
```

Both meet 125 MHz on every seed, with less to spare than on b092327 (admission 133.5 to 137.4,
the writer 139.7 to 142.9). Alone, the ring compares do not show in the worst paths, because the
hold entries are ports of the unit with no delay in front of them. In the whole device they do
(runs/full_pnr.md, run 19).

## Release 1.2 tree

`make ooc-all` ran on a clean clone of commit 091a91f (writer search, budget and service in turn,
readouts, replay skip, run 23's path fixes and the head check in one carry chain), two units side
by side on a machine that ran simulations at the same time. Every unit meets its clocks alone on
three seeds. The figures are MHz for seeds 1, 2 and 3.

| Unit | Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| ingress | clk_link (200) | 205.3 | 208.1 | 206.2 |
| | clk_pk (125) | 188.9 | 198.7 | 173.8 |
| return | clk_link (200) | 212.3 | 210.8 | 227.8 |
| packer | clk (125) | 133.1 | 140.7 | 144.6 |
| admission | clk (125) | 145.7 | 141.4 | 138.9 |
| completion | clk (125) | 140.2 | 141.2 | 141.9 |
| egress | clk_eg (200) | 203.7 | 205.0 | 204.7 |
| control | clk_ctl (67) | 73.7 | 79.7 | 72.6 |

```
ooc-all: return exit 0
ooc-all: ingress exit 0
ooc-all: admission exit 0
ooc-all: packer exit 0
ooc-all: completion exit 0
ooc-all: egress exit 0
ooc-all: control exit 0
Every seed meets every clock.   (seven times, once a unit)
```

The return link's other clocks reach 259.7 to 537.4 MHz, the egress's packer and control clocks
157.2 to 242.0, and the control block's other clocks 222.2 to 353.7. The writer, which was 128.8
to 134.9 MHz before the head check moved into one carry chain, now reaches 140.2 to 141.9, and
admission, with run 23's flush-waiting tree, 138.9 to 145.7 against 129.2 to 130.9 in release
1.1. The egress keeps only 1.9 to 2.5 % above 200 MHz. With the writer's later change, a retry of a padding held by
its own ring's reservations, bounded to three tries, `make ooc UNIT=completion` gives 133.6, 130.9
and 139.7 MHz (the tree of the commit after 091a91f).

## Commit 0087475

`make ooc-all` ran on a clean clone of commit 0087475, after place-and-route run 33 on the same
clone. Every unit meets its clocks alone on three seeds. Only the ingress link's RTL changed since
the section above (one term of its cut-packet event flop), and every other unit repeats its
earlier figures to the last digit, the completion writer those of its bounded retry.

| Unit | Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| ingress | clk_link (200) | 206.1 | 201.5 | 203.1 |
| | clk_pk (125) | 192.0 | 195.9 | 197.2 |
| return | clk_link (200) | 212.3 | 210.8 | 227.8 |
| packer | clk (125) | 133.1 | 140.7 | 144.6 |
| admission | clk (125) | 145.7 | 141.4 | 138.9 |
| completion | clk (125) | 133.6 | 130.9 | 139.7 |
| egress | clk_eg (200) | 203.7 | 205.0 | 204.7 |
| control | clk_ctl (67) | 73.7 | 79.7 | 72.6 |

```
ooc-all: return exit 0
ooc-all: ingress exit 0
ooc-all: admission exit 0
ooc-all: packer exit 0
ooc-all: completion exit 0
ooc-all: egress exit 0
ooc-all: control exit 0
```

The ingress link alone keeps 0.8 to 3.1 % above its 200 MHz link clock, against 2.7 to 4.1 %
before. Its worst path on seed 2 runs from the link's lane alignment (`align.phase_locked` to
`align.rounds`), not through the counter that changed. `make ooc-all` took 4.5 minutes.
