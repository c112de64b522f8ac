# Short link packets resent after the ACK that covers them

The egress keeps every unacknowledged link packet for go-back-N replay, and an ACK taken during a
replay removes the packets it covers from it (*Receive packer specification, Egress*). The
acknowledgement walk frees one link packet every 4 cycles, while a link packet of one control frame
(a header word and its trailer) replays in 2. Until now only a random seed had put such packets
behind an ACK taken during a replay. Two directed top-level tests in
tb/top/rxp_tb_tests_replay.svh now make that case on purpose.

## Tests

The short packets are write acks. The tests queue register writes to SCRATCH all at once, the
bridge sends one a return slot, and each answer leaves in a link packet of its own. Control-only
link packets cannot be used, because they are never replayed (*Link and data formats, Egress
link*). 64-byte packets, each one data line in a link packet of 10 words, serve as short line
packets.

| Test | How the replay starts | Rounds |
|---|---|---|
| `replay_window_nak` | The link status is held, N packets are accepted and the bridge corrupts the next one. The status that is then released carries the ACK of the N packets and the new NAK count. | 4, 8 and 16 write acks, 6 line packets |
| `replay_window_timer` | The status is held until the replay timer fires, then released so that its ACK is taken in the first 12 cycles of the replay. | one measuring trial, then 4, 8, 12 and 16 write acks and twice 6 line packets |
| `replay_window_copies` | `replay_window_timer` with a planted fault, in which the bridge takes the resends as new link packets (`expect=fail`) | |

The ACK leaves the bridge only in a whole return slot of 80 ns (12 egress cycles), and a write ack
answers a message sent in a slot, so the timer test cannot move its ACK inside a slot. The first
trial holds the status through the replay and measures two delays, from the first packet's trailer
to the replay begin (3,987.5 ns on every seed) and from a status slot to the ACK taken (168 to
182 ns). Each later trial releases the status half a slot before the slot whose ACK is due nearest
to 6 cycles after the predicted begin. A trial that misses the first 12 cycles is repeated, and the
test fails after 16 trials without six hits. The line packets are sent by the packet engine, so
their offset is not tied to the slots.

Both tests check that every write is answered exactly once and in order, that every resend carries
the frames of the first copy of its link packet, that the bridge drops each resend of a packet it
holds as a duplicate and counts no NAK for it, and that the egress counters show exactly the NAK
and timer replays that were forced. They then send 120 packets and a register write and read with
the status flowing, require that nothing is resent, and compare host memory and completion rings
with the reference model. Each window prints a `replay window:` line with the ACK's offset from the
replay begin, the covered packets resent after it, and each start after the ACK at the transmitter
output (egress cycles) and at the bridge (ns).

## Results

All three lines behave as listed on simulation seeds 1, 2, 3, 5, 7 and 12. No loss, reorder or
stuck link was found, and every copy was dropped as a duplicate without a NAK. Seed 1:

```
replay window: timer trial 4, 16 write acks: ACK of link packets 163 to 178 taken 6 cycles after the replay began; resends 16, covered packets resent after the ACK 16 of 16, duplicates dropped by the bridge 16
replay window: timer trial 4, 16 write acks: resent after the ACK: 163 (+5 cycles, +43 ns at the bridge) 164 (+7 cycles, +56 ns at the bridge) ... 178 (+35 cycles, +243 ns at the bridge)
replay window: 16 write acks: ACK of link packets 141 to 156 taken 2 cycles before the replay began; resends 1, covered packets resent after the ACK 0 of 16, duplicates dropped by the bridge 0
replay window: 16 write acks: first resend left the transmitter 75 cycles after the replay began
egress counters over the windows: 8 replays, 0 NAKs, 8 replay-timer expiries
```

| Window | ACK taken, cycles from the replay begin | Covered packets resent after the ACK | Last of them after the ACK |
|---|---|---|---|
| NAK, 4, 8 or 16 write acks, 6 line packets | 2 before | 0 | none (the corrupted packet alone is resent, 27, 43, 75 and 35 cycles after the begin) |
| timer, 4 write acks | 3 to 7 after | 4 of 4 | 10 to 14 cycles, 76 to 103 ns |
| timer, 8 write acks | 3 to 7 after | 8 of 8 | 18 to 22 cycles, 129 to 156 ns |
| timer, 12 write acks | 3 to 8 after | 12 of 12 | 25 to 30 cycles, 176 to 209 ns |
| timer, 16 write acks | 3 to 7 after | 16 of 16 | 34 to 38 cycles, 236 to 263 ns |
| timer, 6 line packets | 1 before (1 trial), 2 after (3 trials) | 0 | none |
| timer, 6 line packets | 3 to 7 after (6 trials) | 1 of 6 | 4 to 8 cycles, 36 to 63 ns |
| timer, 6 line packets | 10 to 14 after (6 trials) | 1 of 6, 2 on seed 1 | 7 to 11 cycles, 56 to 83 ns |

An ACK taken 3 or more cycles after a timer replay begins removes none of the one-frame packets it
covers, however many there are. A NAK replay whose status also carries the ACK resends nothing that
the ACK covers, but it stays idle for the walk, about 4 cycles a covered packet.

| | Before | After |
|---|---|---|
| Directed test of the window | none | `replay_window_nak`, `replay_window_timer`, `replay_window_copies` |
| Covered packets resent after the ACK | seed 12 of `model_replay_pointer`: an ACK of 4 packets taken 15 cycles in, the third started 74 ns later | every covered write ack, up to 16, the last 38 cycles (263 ns at the bridge) after the ACK on seeds 2 and 5 |
| Duplicates dropped by the bridge | not counted | counted, and each resend after the ACK matched to its dropped copy |

## Cause

The transmitter counts a replay lead, the replayed sequence number less the oldest unacknowledged
one. The lead rises at each replayed trailer and falls at each step of the walk, and the replay
moves to the oldest packet only at a packet boundary where the lead is negative. One-frame packets
raise it every 2 cycles and the walk lowers it every 4, so once the first covered packet has been
picked before the walk's first step, the lead never goes negative and the whole run of short
packets is resent. Line packets take 10 cycles each, so the walk overtakes them after one or two.
In the NAK rounds the ACK is taken 2 cycles before the begin, the walk's first step comes before
the first replayed word, and the replay waits at the boundary until every covered packet is freed.

At the bridge the outcome is the one that the specification promises, because a duplicate is dropped
without a NAK (*Link and data formats, Egress link*). The sentence "An ACK taken during a replay
removes the packets it covers from the replay" in *Receive packer specification, Egress* gives no
bound, and read as written it is not met for short packets. The tests pass and report the figures.
Neither the RTL nor the specification was changed.

## Seen to fail

The planted line `replay_window_copies` fails as it must. Four more faults were planted in a copy of
the testbench, each on its own run, and each failed with its own first error.

| Fault | First error |
|---|---|
| bridge takes the resends as new packets (`replay_window_copies`) | `timer trial 1, 4 write acks: 8 answers taken for 4 writes, tags 67 68 69 70 67 68 69 70` |
| two answers swapped before the order check | `4 write acks: answers taken out of order, tags 56 55 57 58 59` |
| bridge corrupts every link packet after the first corruption | `4 write acks: register writes still unanswered 30 us after the status release, the link is stuck` |
| one byte of every resend changed at the transmitter output | `link packet 127 resent with other frames than its first copy` |
| bridge does not count its duplicates | `timer trial 0, 12 write acks: 0 duplicates dropped for 12 resends of accepted packets` |

## Not checked

The runs used the RTL of commit e18786a, which is also that of e038f09, with this testbench, built
in a copy of the tree apart from the checkout. Write acks were never taken 0 to 2 cycles after the
begin, because the slot grid fixes their offset modulo 12 cycles, so the boundary between no resend
and every resend is known only from the line packets. The tests are not in the CI list and do not
run on the netlist. The transmitter figures are sampled at the egress clock one cycle after its
output register, and the bridge figures include the serializer.
