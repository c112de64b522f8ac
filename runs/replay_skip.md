# Covered link packets skipped during a replay

An ACK taken during a replay freed the covered link packets through the acknowledgement walk, one
record every 4 cycles, while one-frame link packets replay every 2 cycles. An ACK taken 3 or more
cycles into a timer replay therefore removed none of them, and every covered packet was resent,
the last up to 38 cycles after the ACK (runs/replay_window.md). The records held only lengths, so
the first uncovered packet could only be reached by summing the covered ones.

Each record now also keeps the replay buffer address where the packet after it starts. At the next
packet boundary the replay jumps to the first packet that the ACK leaves uncovered, reading its
start address from the record of the last covered packet, and ends if none is left. The packet whose
resend has begun is finished. The walk goes on at its own pace and only counts the accepted frames
and returns the replay buffer space. The bound is derived in *Receive packer specification, Egress*.
No covered packet starts at the transmitter output more than 5 cycles after the ACK is taken, and
the last covered word leaves at most 77 cycles (513 ns) after it.

## Link model

The rule was changed in model/link.m before the RTL. A resend now has a begin and a trailer step,
so that an ACK can be taken between them, and holds its frames from the begin on. Taking an ACK
moves the replay pointer past the packets it covers, and a resend that begins at a covered packet
fails the new assertion "covered link packet resent after its ACK". The resend takes its place on
the link at its begin, because the transmitter sends nothing else until the trailer.

A first version also freed the records lazily through a walk rule. It explored 11.4 million states
in 99 s and its liveness proof was still running at the 300 s limit, so the walk was taken out and
records are freed as the ACK is taken. Moving the pointer at the next begin, as the RTL does,
instead of at the ACK gave 7,117,753 states in 184 s with the same result, so the pointer moves as
the ACK is taken. With the resend free to begin while the link still held the packet before it,
the model had 4,957,672 states in 134 s, and it ran past 300 s when the machine was busier.
Reserving the link at the begin keeps every order of begin, ACK and trailer and brings the model to
2.5 million states.

```
model link: 	2456189 states, 15220110 rules fired in 101s. wall 101 s
model link: PASS
model link-planted-resume-covered: PASS, the error is found: Assertion failed: covered link packet resent after its ACK
model link-planted-skip-uncovered: PASS, the error is found: invariant "egress replay pointer inside the window" failed
model link-finding-resend-follows-ack: PASS, the error is found: Assertion failed: covered link packet resent after its ACK
```

| Run | States | Time | Result |
|---|---|---|---|
| link, before | 2,062,716 | 46 s | no error |
| link | 2,456,189 | 101 s | no error |
| packer | 2,144,325 | 19 s | no error |
| packer_rtl | 2,581,850 | 107 s | no error |
| packer_rtl_3q | 8,214,178 | 184 s | no error, safety only |
| planted: pointer left at the last covered packet | 6,052 | 0 s | covered link packet resent after its ACK |
| planted: pointer one past the first uncovered packet | 1,649 | 0 s | egress replay pointer inside the window |
| planted: no egress replay timer | 1,809,691 | 46 s | egress liveness violated |
| finding L4 off (no skip) | 11,257 | 1 s | covered link packet resent after its ACK |

`make -C model planted findings` found all 19 bugs and findings. Without L1 the copy now stops at
"NAK episodes stop after the faults" (423 states), as in runs/model.md. The times were taken while
other jobs kept the 15 cores loaded about four times over (load average 44 to 68), which doubled
`packer_rtl_3q` against its earlier 81 s.

## RTL

rtl/egress/rxp_egress_tx.sv keeps a table of 64 start addresses next to the record and length
tables. The entry of packet n holds the address after its last word, which is the write address
at the close or the start of a cut frame that is given back, so the ACK value indexes the first
uncovered packet directly. A registered compare of the ACK with the replay pointer (`skip_due`)
replaces the replay lead that counted walk steps. At a packet boundary it restarts the pointer and
the fetch at the ACK plus one, with its start address, through the registered flush that a replay
begin uses, or ends the replay when the ACK covers its last packet. A begin takes the same target
when the compare has already seen the ACK, so a NAK replay whose status carries the ACK no longer
waits for the walk. Begins are counted as before, and nothing changed for cut packets, training,
control-only packets or the triggers.

## Egress alone

`make ooc UNIT=egress`, static placer, block RAMs placed by flow/ooc_rams.py, `clk_eg` at 200 MHz.

| Netlist | `clk_eg`, seeds 1 / 2 / 3 (MHz) | Limiting path of the slowest seed |
|---|---|---|
| before, the HEAD RTL | 215.6 / 214.6 / 211.7 | `tx.grant` to `tx.packet_words`, 5 levels |
| 12-bit compares, the pointer offset by a negation | 171.6 / 195.3 / 194.0 | `tx.replay_seq` to `tx.skip_due`, 12 levels, 5.82 ns |
| compare on 8 bits of the pointer, window check on 12 | 208.8 / 197.5 / 208.6 | `tx.grant` to `tx.packet_words`, 5 levels, 5.06 ns |
| packet state takes a copy of the control grant | **203.7 / 205.0 / 204.7** | `tx.abort` to `tx.pick_kind`, 5 levels, 4.91 ns |

In the final netlist `clk_pk` gives 157.2 to 166.1 MHz and `clk_ctl` 229.2 to 242.0 MHz, and the
limiting `clk_eg` paths are the abort into the word decisions and the fetch of a line FIFO and the
completion FIFO, none in the skip logic. The margin is 1.9 % on seed 1, against 5.8 % before.
Synthesis gives 3,504 LUT4, 3,122 TRELLIS_FF and 174 TRELLIS_DPR16X4 against 3,424, 3,080 and 162,
with 16 PDPW16KD in both.

## Full device

`make pnr SEEDS=1` was run on a clean export of the committed tree with only this change to
rtl/egress/rxp_egress_tx.sv. Seed 1 meets every clock with no hold violation, and the egress
clock keeps its margin.

| Seed | ingress 0 | ingress 1 | return | egress | packer | control | oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1, release 1.1 | 183.7 / 150.01 | 195.2 / 150.01 | 203.1 / 150.01 | 185.7 / 150.01 | 97.4 / 93.76 | 77.0 / 50.00 | 178.7 / 25.00 | 0 | met |
| 1, this change | 163.5 / 150.01 | 189.8 / 150.01 | 200.5 / 150.01 | 190.4 / 150.01 | 102.2 / 93.76 | 75.0 / 50.00 | 180.8 / 25.00 | 0 | met |

The make target ends with `pnr: no other seed meets timing` because only one seed was run.
check_crossings passes with 81 crossing groups within their bounds.

## Tests

Top-level tests of the full list, seed 1, on the RTL before and after the change:

| Test | Before | After |
|---|---|---|
| `replay_window_nak`, `replay_window_timer` | pass | pass |
| `replay_window_copies` (`expect=fail`) | fails as listed | fails as listed |
| `flush_stalled_egress`, `egress_nak`, `egress_lost_final`, `reset_egress` | pass | pass |
| `model_replay_pointer`, `model_replay_trailer`, `model_duplicate_no_nak` | pass | pass |
| `egress_nak_16`, `reset_egress_16` | pass | pass |

```
replay window: timer trial 4, 16 write acks: ACK of link packets 163 to 178 taken 7 cycles after the replay began; resends 1, covered packets resent after the ACK 1 of 16, duplicates dropped by the bridge 1
replay window: timer trial 4, 16 write acks: resent after the ACK: 163 (+4 cycles, +36 ns at the bridge)
replay window: 16 write acks: first resend left the transmitter 11 cycles after the replay began
egress counters over the windows: 7 replays, 0 NAKs, 7 replay-timer expiries
```

Covered link packets resent after their ACK, in the timer test:

| Seed | Before: packets, windows, latest | After: packets, windows, latest |
|---|---|---|
| 1 | 40 in 7, 33 cycles, 229 ns | 2 in 7, 4 cycles, 36 ns |
| 2 | 45 in 9, 33 cycles, 229 ns | 4 in 12, 5 cycles, 43 ns |
| 3 | 42 in 7, 34 cycles, 236 ns | 3 in 7, 4 cycles, 36 ns |
| 5 | 41 in 8, 37 cycles, 256 ns | 3 in 8, 5 cycles, 43 ns |
| 7 | 40 in 7, 35 cycles, 243 ns | 2 in 7, 4 cycles, 36 ns |
| 12 | 42 in 7, 37 cycles, 256 ns | 4 in 7, 5 cycles, 43 ns |

No window resent more than two covered packets, and none started later than the bound of 5 cycles.
The NAK test resent no covered packet before or after, and the first resend of its replays now
leaves 11 cycles after the begin in every round, where it waited 27, 43, 75 and 35 cycles for the
walk before. The latest times at the bridge include the serializer.

The egress unit testbench passes on seeds 1, 2, 3 and 5. In its replay pointer step the latest
resend after the walk freed a packet fell from 5 to 2 cycles, and with the ACK taken 3 to 5 cycles
into the replay no link packet is resent, where one was before. `make lint` passes.

## Not checked

- The unit testbench's plant 7 edited the replay lead line, which no longer exists. Its logic is
  deleted, so plant 7 now holds `skip_now` at 0, the same kind of fault on the new logic. On a copy
  of the tree that fault failed with 33 errors, the first `link packet 258 resent 21 cycles after
  its acknowledgement freed it`.
- The worst case of the bound, an eight-frame covered packet begun in the cycle after the ACK, was
  not produced by a test. The tests reach the 5-cycle start with one-frame packets.
- The full device was placed and routed on seed 1 only. No netlist or four-state run was made.
- The replay window tests do not yet check the bound, they print the figures above.
