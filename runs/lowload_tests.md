# Top-level tests of completions at low load

Release 1.2 pads a ring's line at a ring timer as short as 6 ticks, takes a token for each padded
line from one bucket for the card, finds expiries and due interrupts with a search of its own, and
takes table 0 entry 9 only through the size switch's idle check (*Receive packer specification,
Ring reservation and the ring timer, Padded-line budget, Interrupts, Completion size*). The tests
below check those rules at the top level in both completion sizes. They are in
tb/top/rxp_tb_tests_lowload.svh and on tests/full.list, and each one also compares host memory and
every completion ring word for word with the reference model.

The bench takes the bucket's rates from one constant, `BUCKET_RATE`, typed in from the parameters
`RATE_NARROW` and `RATE_WIDE` of rtl/cpl/rxp_pad_bucket.sv (1,412 and 521 units of 2^-16 token a
packer cycle, 2.020 M and 0.745 M padded lines a second). Every test compares the constant and the
depth of 8 with the RTL first, so a new budget fails at once with both values in the message.

## What the probes check

A probe in the packer domain replays an ideal bucket of the same rate and depth beside the RTL's,
refilled to 8 by every packer reset. A run fails if the bucket grants more than one token beyond
the ideal one (the RTL keeps the fraction of its next token while full), holds more than 8 tokens,
grants a token decided inside a reset, or holds anything but 8 tokens in the first cycle after a
reset. At the end of each test the tokens granted less those returned must equal the lines padded
on each port, and both units' internal check failure counters must read 0 (1 on port 0 of
`size_entry`, as planned). A second probe logs each line opened, padded and filled in the writers,
and a third logs every ACK that the egress takes, from which the release of a completion is timed.

| Test | What it checks |
|---|---|
| `lone_padded_8`, `_16` | 12 lone 64-byte packets on a quiet ring of each port at 6 ticks. Each completion line holds the packet alone, arrives no earlier than 5 ticks and no later than 6 ticks + 2 µs after the ACK that released it, and is announced by an interrupt at count 1. RING_TIMER_MIN reads 6. |
| `tokens_short_8`, `_16` | One packet for each of the 256 rings, twice (second round in reverse ring order). Every line is padded exactly once a round, no sooner than the ring timer after it opened and within the ring timer + 256 / *B* + 1 µs. A ring flagged before the pad ahead of the last one was picked must not be passed over by the search between two groups. The bucket must run empty. |
| `one_port_rings_8`, `_16` | Rings 0 to 127 of port 0 as above while port 1 carries 3 Gb/s of 64-byte packets on its ring 0, with the bound for 129 rings and the order check on port 0. |
| `timer_change_8`, `_16` | Whole-line traffic on rings 0 to 3 throughout, lone packets on quiet rings timing the padding: 64 ticks, a commit to 6 (a line opened before it keeps 64), a commit to 0 (no line of the card padded for 40 µs), and back to 64 (the line that opened at 0 keeps the longest deadline, is not padded at 64 ticks and closes whole when filled). The slack is the token wait for every active ring, because the busy rings pad too at 6 ticks. |
| `bucket_reset_8`, `_16` | 64 rings a port with trickle traffic asking for twice the budget, and 8 packer resets of 1.5 µs aimed from the bucket's fraction at the grant of the next token, a cycle early, on time or a cycle late. No pad inside a reset, at least min(8, flagged rings) padded in the 2 µs after it, a post taken in the first cycle after it, every reset met with a token held, granted or returning. |
| `irq_together_8`, `_16` | 20 rings a port, every line filled but one entry, then the link status held while the last packets go out and held again while the 40 completion lines go out, so that one ACK covers them. By count (1) and then by time (40 ticks): each ring sends exactly one interrupt at its tail, within 1 µs + 40 × 129.2 ns of falling due (*Derivations, Interrupts due together*). |
| `size_entry_8`, `_16` | A commit that keeps the size and a packer reset re-send entry 9 under traffic with no failure counted. A differing entry 9, driven onto the port bus from the bench for one packer cycle because the control block never sends one to a busy port, is ignored on busy port 0 and counted once, and switches idle port 1, whose ring then carries lines of the other size; a second one switches it back. |
| `reset_*_padded_8`, `_16` | The seven domain reset tests (packer, control, egress, ingress 0 and 1, return, sequencer) with the ring timer at 6 and 12 quiet rings a port fed one lone packet every 0.3 µs, ahead of the test's own queued traffic. Quiet lines must be padded within 10 µs of a reset's start on both ports, and the tests' own first-cycle checks apply. |

Two bench additions serve these variants. `standard_setup` sets up the quiet rings when a test sets
`quiet_rings` and lets them pad for 15 µs before the test continues. A packet whose CRC word was
still in the receiver when its link reset began is discarded by the port (*Interface, Requests
that meet*), so with the probes on, the bench takes such a packet back from the engine's commits,
as `settle_last_commit` does for the clock-loss tests.

## Results

Command, seed 1, with the 31 rows of tests/full.list that follow its comment on completions at
low load:

```
python3 scripts/run_tests.py --list full --jobs 6 --build /var/cache/rxpacker/toptest_build \
  --tests lone_padded_8,lone_padded_16,lone_padded_16_timer,...,reset_sequencer_padded_16
```

Every row behaves as listed on the RTL of commit 2b654b3: the 28 tests pass and the 3 bench
variants fail as they must. Six of the passing tests (`timer_change_8`, `_16`,
`reset_control_padded_8`, `_16`, `reset_return_padded_8`, `_16`) are still in
tests/known_failures.list from their first runs, so the script reports them as unexpected passes
until those lines are removed. The CI list passes on the same build (51 of 51). Lines from the
logs:

```
lone padded lines: release to completion line 1.52 to 1.98 us, open to padding at most 1.47 us
tokens short: longest open to padding 119.7 and 112.0 us, bound 128.7 us, 241 and 239 pads with another flagged ring waiting
one port: longest open to padding 47.4 us on port 0 and 1.5 us on port 1, bound 65.8 us for 129 rings
packer reset 2: 1.50 us long, 123 rings flagged before it, 12 lines padded in the 2 us after it
padding bucket: lowest level -0.85 tokens against an ideal bucket, empty 22140 cycles, 8 resets, 8 with a token held
interrupts together, by count: 40 interrupts, the latest 1.56 us after it fell due, bound 6.17 us
interrupts together, by time: 40 interrupts, the latest 2.14 us after it fell due, bound 6.17 us
```

| Test | 8-byte | 16-byte | Bound |
|---|---|---|---|
| `lone_padded`, release to completion line | 1.52 to 1.98 µs | 1.53 to 2.08 µs | 2.96 µs |
| `tokens_short`, longest open to padding | 119.7 µs | 320.2 µs | 128.7 and 345.4 µs |
| `one_port_rings`, longest on port 0 | 47.4 µs | 149.1 µs | 65.8 and 175.0 µs |
| `timer_change`, line opened before the change to 6 | 10.66 µs | 24.27 µs (a token wait) | 64 ticks + token wait |
| `bucket_reset`, lines padded 2 µs after each reset | 11 to 12 | 9 to 10 | at least 8 |
| `irq_together`, latest interrupt after it fell due, count and time | 1.56, 2.14 µs | 1.53, 2.11 µs | 6.17 µs |

About half of the tokens granted come back unused: in `tokens_short_8` port 0 was granted 532
tokens, returned 276 and padded 256 lines. The search flags a ring again from the deadline copy
read before its padding was written, and the pad command that follows finds the line closed and
returns the token in the next cycle, as the specification allows. The budget is still spent in
full (256 lines in 121 µs at 2.02 M/s), but each port waits for a second grant per ring.

The first runs failed where the tests, not the RTL, were wrong. `timer_change` expected a line
that opened at ring timer 0 to pad soon after the timer was set again, and the specification now
gives such a line the longest deadline. `reset_control_padded` met a packet that ended just
before the link reset, and `reset_return_padded` padded no quiet line near the reset because the
quiet packets queued behind the test's own. The tests were changed as described above and pass.

## Existing tests changed to the new specification

| Test | Change |
|---|---|
| every test that commits a set | the map version read by `set_globals` is 3 |
| `reg_validator` | RING_TIMER resets to 64 and RING_TIMER_MIN reads 6; ring timers 5 and 1 are refused with error code 7, 0 and 6 pass; a ring enabled below the advised floor is accepted and RING_TIMER_FLOOR still shows that floor; a timer one below the advised floor of nine rings passes |
| `reg_commit_traffic`, `bringup_guide` | RELEASE reads 0x0102 and VERSION 3 |
| `size_switch` | the ninth ring below the advised 16-byte floor is enabled, counted and disabled again, where it was refused with code 7 |
| rate runs of tests/rate.list | `rate_setup` no longer fails a ring timer below release 1.1's floor, and prints it as advised; `rate_spread` takes `+ring_timer`; where the trickle asks for more than nine tenths of the budget, each port's padded lines are no longer held to its trickle, and every run prints its padded lines against the budget and its oldest completion's age (runs/latency.md) |
| `replay_window_nak`, `_timer`, `_copies` | no resend of a covered link packet may start at the transmitter output more than 5 cycles after the ACK is taken (*Receive packer specification, Egress*); the largest seen is 4 cycles |

## Planted faults

Each fault was planted in a copy of the tree in the build folder (RTL) or chosen with `plant=`
(bench, on tests/full.list with `expect=fail`).

| Fault | Tests that fail | First error |
|---|---|---|
| writer deadline 16 ticks late | `lone_padded_8`, `_16` | completion line 4.36 us after the release, beyond the ring timer and 2.0 us |
| a line opened at ring timer 0 takes 64 ticks, not the longest deadline | `timer_change_8`, `_16` | the line opened while the ring timer was 0 closed at the reset value's deadline |
| pad search steps two groups at a time | `tokens_short_8`, `_16`, `one_port_rings_8` | round 0, port 0: 64 lines padded, expected 128; ring 44 passed over |
| bucket keeps its tokens through a packer reset | `bucket_reset_8`, `_16`, `reset_packer_padded_8` | padding bucket holds 0 tokens in the first cycle after a packer reset |
| entry 9 applied without the idle check | `size_entry_8`, `_16` | port 0 switched its size on a forced entry 9 while busy |
| with one token the bucket grants port 1 only | `one_port_rings_16` (not `_8`, whose port 1 asks too) | the padding bucket never ran empty |
| egress transmitter of release 1.1 | `replay_window_timer` (not `_nak`, whose ACK comes before the replay) | link packet 139 resent 7 cycles after the ACK that covers it, bound 5 cycles |
| `plant=lone_timer`, the bench's ring timer 12 ticks long | `lone_padded_16_timer` | completion line before the ring timer |
| `plant=irq_frame_time`, no time allowed for the frames | `irq_together_16_frame_time` | interrupt sent after it fell due, bound 0.00 us |
| `plant=quiet_none`, no quiet packets | `reset_packer_padded_16_quiet` | port 0 padded no quiet line within 10 us of a domain reset's start |

## Not checked

- A line opened at ring timer 0 padded 5.2 ms after it opened: the test fills it instead.
- The padded domain reset tests ran on seed 1 only, and `irq_together` holds the link status for
  3.5 µs at most, so 31 of the 40 completion lines met one ACK and the other 9 followed.
- The full list as a whole was not rerun, only the CI list and the rows changed here.

The bench edits behind these figures (the 15 us lead in standard_setup, the link-reset settle, the reworked timer_change and the latency split lines) are not in a commit yet, and on the committed bench six of the tests still fail as tests/known_failures.list gives.
