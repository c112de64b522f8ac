# The full list on simulation seeds 2 and 3

The simulation seed draws the board figures of a top-level test: the lane skew of every link, the
clock offsets of both packet engines and of the return link (up to ±300 ppm each), and therefore the
delay taps that training chooses. Every figure in the other records comes from seed 1.
`scripts/run_tests.py --seed N` now passes `+seed=N` to every test of a list that does not name its
own seed, and tests/known_failures.list can name a seed for a miss that shows on one seed only.

## First runs

The whole of tests/full.list (86 lines) ran on seeds 2 and 3, on the tree of commit 43f8005.

| Seed | Lines as listed | Failures |
|---|---|---|
| 2 | 84 of 86 | `model_replay_pointer`: "no ACK taken within 3 egress cycles of a replay start, closest 4"; `model_return_duplicate`: "post n was not resent, the duplicate case was not reached" |
| 3 | 86 of 86 | none |

Both failures are scenario tests that aim at a case of the link model and did not reach it. The
design was not at fault in either.

## Cause of the two failures

On simulation seed 2, `model_replay_pointer` and `model_return_duplicate` did not reach the cases that
they aim at. The design was not at fault in either test. In both, the case depends on where an event
carried in a return-link slot lands against the egress clock, and the tests reached the case only when a
seed's board figures happened to leave that phase in a narrow window. The return-link figures (clock
offset, lane skew and the delay taps chosen at training) set the phase. The only simulation change
between the run that failed on seed 2 and the current tree is the IDDRX2F model's aperture (640 to
688 ps). That change moved the return link's taps. After it, seed 2 passed, while
`model_replay_pointer` failed on seeds 1, 3, 5, 7 and 12 and `model_return_duplicate` on seed 16.

`model_replay_pointer` must release the held link status so that the egress takes its ACK 0 to 3 egress
cycles after a replay starts. The ACK can only leave the bridge in a whole return slot (96 bits, 80 ns,
or 12 egress cycles), so the time at which the egress takes it moves in 80 ns steps. The test moved the
release by 20 ns a trial. This does not move the ACK until the release crosses a slot start, so the
trials only sampled the phase of the slot grid against the replay timer. That phase drifts by the return
clock offset times the trial length (248 ppm on seed 2, about 4 ns a trial). On seed 2 the ACK landed 4,
9, 10, 11 and 13 cycles into the replay, never inside the window.

The same test had a second fault, which showed on seeds 3, 7 and 12. The completion lines and interrupts
of one trial leave about 14 µs after its ACK, behind the ring timer and the interrupt moderation time
(64 ticks each), so they fell inside the next trial's hold. The test took the first link packets after
its sends as its own, and on these seeds they were completion lines or single-word interrupt packets of
the previous trial. The acknowledgement walk frees one link packet every 3 to 4 cycles. A replayed
packet that ends before the walk reaches the next one lets that packet be resent, and the bridge drops
the copy as a duplicate. On seed 3 the ACK was taken 3 cycles into a replay of one-word packets. On
seed 12 an ACK covering four packets was taken 15 cycles in, and the third packet still started 74 ns
later at the egress. The test reported both as resends after the ACK.

`model_return_duplicate` corrupts one link status and posts page n right behind it. The bridge resends
post n only if, at the start of some return slot after post n has left, the latest trailer it has seen
carries the new NAK count and not yet the ACK of post n. The receiver raises the NAK count and accepts
post n 12 return cycles apart, and both cross to the egress clock through one held-value handshake. The
two trailers are therefore one slot apart, give or take a handshake period. When they are less than a
slot apart, no slot start falls between them. On seed 2 before the aperture change, and on seed 16 now,
this was the case.

```
[145674 ns] bridge: trailer 47 carries return ACK 52 NAK count 1
[145740 ns] bridge: trailer 47 carries return ACK 53 NAK count 1
[145752 ns] bridge: return NAK, replay from 53
```

## Fix

Both tests now reach their case by measuring or sweeping the phase. When they do not reach it within a
bound, they still fail with their original message. The checks made once the case is reached are
unchanged.

`model_replay_pointer` waits for 25 µs of quiet link before each trial and finds the link packets of its
two lines from the frames that the bridge accepted. A monitor records every return slot start and whether
the slot carries link status. The first trial releases the status after the replay and measures two
delays, from the trailer of the first packet to the replay start and from the status slot start to the
ACK taken. Each later trial picks the slot whose ACK should land 1.5 egress cycles after the predicted
replay start, and sends its first packet at a set time after a slot start. After each trial the miss,
taken modulo the slot period, is added to that time. The test stops at the first trial that lands within
3 cycles and fails after 24 trials without one. A replay that begins at a packet other than the trial's
first packet is now an error.

```
[171170 ns] status slot to ACK taken 178.9 ns, first trailer to replay start 3978.3 ns, return slot 79.98 ns
[235719 ns] trial 1: ACK 59 taken 0 egress cycles after the replay began
[235719 ns] ACK taken within 3 egress cycles of the replay start on trial 1
```

`model_return_duplicate` repeats the corrupt-and-post step up to eight times until a resent post is
dropped. Even attempts post n right behind the status, as before. Odd attempts leave one idle slot, which
catches a NAK that reaches the bridge a slot later. Every attempt must move the NAK count by exactly 1,
and the post and NAK totals at the end count every attempt.

```
[150460 ns] attempt 0: post n sent 0 slots after the corrupted status, 0 resent messages dropped
[155712 ns] attempt 1: post n sent 1 slots after the corrupted status, 1 resent messages dropped
```

## Both scenarios on seeds 1 to 16


Both tests were run on seeds 1 to 16 from one build with `--no-build`, each seed in its own log folder.
Seeds 9 to 16 were run on a build that lacked only the note line of the measured delays. The trial
column gives the trial that reached the case (trial 0 measures) and the ACK offsets of the aimed trials
in egress cycles.

| Seed | Return ppm | Replay pointer before | After: trial (offsets) | Return duplicate before | After: attempts |
|---|---|---|---|---|---|
| 1 | -83 | fail, closest 11 | 1 (2) | pass | 1 |
| 2 | 248 | pass, failed before the aperture change | 1 (0) | pass, failed before the aperture change | 1, 2 before the aperture change |
| 3 | -224 | fail, resend 3 cycles in | 4 (-2, 6, -1, 3) | pass | 1 |
| 4 | 105 | pass | 2 (-1, 1) | pass | 1 |
| 5 | 142 | fail, closest 5 | 3 (-1, 5, 1) | pass | 1 |
| 6 | 245 | pass | 4 (5, -2, 4, 1) | pass | 1 |
| 7 | -69 | fail, resend 3 cycles in | 5 (4, -2, 4, 4, 2) | pass | 1 |
| 8 | -189 | pass | 5 (-1, -1, 4, -1, 3) | pass | 1 |
| 9 | -10 | pass | 1 (0) | pass | 1 |
| 10 | 12 | pass | 1 (1) | pass | 1 |
| 11 | -185 | pass | 1 (1) | pass | 1 |
| 12 | -200 | fail, closest 5 and a late resend | 3 (4, -1, 1) | pass | 1 |
| 13 | -258 | pass | 2 (-1, 3) | pass | 1 |
| 14 | 256 | pass | 1 (1) | pass | 1 |
| 15 | 17 | pass | 2 (4, 1) | pass | 1 |
| 16 | 152 | pass | 1 (1) | fail, no duplicate | 2 |

The delay from the first trailer to the replay start was 3,978.3 ns on every seed. The delay from the
status slot to the ACK taken ranged from 161 to 193 ns. A test now takes 16 to 32 s of wall time. The
log lines above are from seed 2, and the attempts and trailers are from seed 2 before the aperture
change.

Each test was seen to fail when its case was made unreachable in a copy of the testbench. With the status
released after the replay on every trial, `model_replay_pointer` ran all 24 trials and reported
"no ACK taken within 3 egress cycles of a replay start in 24 trials, closest 334". With post n sent
three slots after the corrupted status, `model_return_duplicate` made eight attempts, each moving the NAK
count by 1, and reported "post n was not resent in 8 attempts, the duplicate case was not reached".

The acknowledgement walk's lag, which the first fault of `model_replay_pointer` ran into, is listed
in the README's known issues. No directed test puts several packets in the window.

## Final runs

The whole list on seeds 2 and 3 runs as `make seeds`, a stage of the release run, on the tree that
was released. Its tables are in runs/release.md.
