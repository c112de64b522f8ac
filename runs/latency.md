# Completion latency and padded lines at the smallest ring timer

Release 1.2 lets a ring timer go down to 6 ticks (0.96 µs) and limits padding by the card's
padded-line budget instead of a floor on the timer. These runs measure what a driver sees: the time
from a lone 64-byte packet's last word at the ingress pins to its completion line and to its
interrupt frame at the egress pins, and the writer's share of it, from the ACK that the egress takes
for the packet's last line to the first word of the completion line on the egress link. They are
rows of tests/rate.list and run on the optimized build of scripts/run_rate.py.

| Run | Traffic | Ring timer |
|---|---|---|
| `latency_idle_min`, `_reset`, `_floor` | lone packets on a quiet ring of each port, nothing else | 6, 64 and 704 ticks |
| `latency_load_min`, `_reset`, `_floor` | the same, beside 3 Gb/s a port of 64-byte packets on 4 busy rings a port (16 queues) | 6, 64 and 704 ticks |
| the six `_wide` runs | the same with 16-byte entries, release 1.1's setting 1,920 ticks | 6, 64 and 1,920 ticks |

The interrupt count is 1. Lone packets are spaced by the ring timer plus the token wait for every
active ring and 5 µs, so each is alone in its line when nothing holds it. The bar of the writer's
share is the ring timer plus 2 µs on an idle card, and under load the ring timer plus *N* / *B* +
1 µs (*Receive packer specification, Padded-line budget*), with *N* = 10 active rings and *B* =
2.020 M or 0.745 M padded lines a second. A run fails if any packet misses its bar.

The padded-line runs `rate_padded_min`, `rate_padded_one_port_min` (every trickle ring on port 0),
their `_wide` forms and `rate_spread_64_min_irq_min` and `_wide_irq_min` (64 bytes over 2,048
queues and 256 rings at interrupt count 1 and time 1) run at 6 ticks with `budget_checks`. Each
reports its padded lines against the budget and the oldest completion's age, from its release to
the first word of its line on the link, against the ring timer plus *N* / *B* + 1 µs for its
active rings. The trickle of the padded runs asks for about twice the budget.

## Short runs

These are short versions, 3 lone packets a port and 3,000 packets a port in the rate runs, to show
that each run works. The full runs of tests/rate.list have not been made.

```
python3 scripts/run_rate.py --build /var/cache/rxpacker/toptest_rate --jobs 9 \
  --tests rate_padded_min,...,latency_load_floor_wide --extra "rate_packets=3000 latency_packets=3"
```

| Run | Last word to line, median / most µs | Last word to interrupt, median / most µs | Writer's share, median / most µs | Bar µs | Verdict |
|---|---|---|---|---|---|
| `latency_idle_min` | 2.74 / 3.09 | 3.40 / 3.78 | 1.90 / 2.20 | 2.96 | pass |
| `latency_idle_reset` | 11.85 / 12.31 | 12.51 / 12.83 | 11.03 / 11.41 | 12.24 | pass |
| `latency_idle_floor` | 114.24 / 114.70 | 114.89 / 115.39 | 113.43 / 113.81 | 114.64 | pass |
| `latency_load_min` | 28.30 / 40.50 | 28.84 / 41.02 | 27.33 / 39.66 | 6.91 | miss |
| `latency_load_reset` | 12.52 / 13.41 | 13.37 / 14.03 | 11.58 / 12.57 | 16.19 | pass |
| `latency_load_floor` | 114.75 / 120.20 | 115.46 / 120.99 | 113.90 / 119.29 | 118.59 | miss |
| `latency_idle_min_wide` | 2.50 / 2.82 | 3.15 / 3.48 | 1.71 / 1.95 | 2.96 | pass |
| `latency_idle_reset_wide` | 11.94 / 12.04 | 12.55 / 12.73 | 11.08 / 11.18 | 12.24 | pass |
| `latency_idle_floor_wide` | 308.87 / 308.99 | 309.47 / 309.63 | 308.02 / 308.11 | 309.20 | pass |
| `latency_load_min_wide` | 13.24 / 29.09 | 13.99 / 29.79 | 12.14 / 28.12 | 15.38 | miss |
| `latency_load_reset_wide` | 13.00 / 13.44 | 13.77 / 14.12 | 11.96 / 12.63 | 24.66 | pass |
| `latency_load_floor_wide` | 309.80 / 310.16 | 310.45 / 310.98 | 308.85 / 309.34 | 321.62 | pass |

On an idle card a lone packet's completion line now reaches the link 2.7 µs after its last word at
the smallest ring timer, against 114 µs at release 1.1's floor with 8-byte and 309 µs with 16-byte
entries. The interrupt follows the line by 0.6 to 0.7 µs.

| Run | Delivered a port, Gb/s | Drops | Pause µs | Egress load | Padded lines a µs, budget | Oldest completion µs, bound | Verdict |
|---|---|---|---|---|---|---|---|
| `rate_padded_min` | 3.0019, 3.0031 | 0 | 0 | 90.9 % | 2.022, 2.020 | 131.81, 128.70 | miss |
| `rate_padded_min_wide` | 2.9994, 3.0006 | 0 | 0 | 92.9 % | 0.746, 0.745 | 230.23, 345.45 | pass |
| `rate_padded_one_port_min` | 2.9994, 3.0006 | 0 | 0 | 91.0 % | 2.022, 2.020 | 93.20, 65.83 | miss |
| `rate_padded_one_port_min_wide` | 3.0019, 3.0031 | 0 | 0 | 92.8 % | 0.746, 0.745 | 175.19, 175.05 | miss |
| `rate_spread_64_min_irq_min` | 2.9994, 3.0006 | 0 | 0 | 89.8 % | 2.020, 2.020 | 124.26, 128.70 | pass |
| `rate_spread_64_min_wide_irq_min` | 3.0019, 3.0031 | 0 | 0 | 95.1 % | 0.746, 0.745 | 203.51, 345.45 | pass |

Every padded-line run holds 3.0 Gb/s a port at 64 bytes with nothing dropped and no pause, and the
bucket pads exactly at the budget (2.022 against 2.020 lines a µs, the 8 tokens of the depth
included). The pause counters read 0 with the testbench's probe.

## Misses and their causes

`latency_load_min` and `_wide` miss by up to 33 µs, and the whole excess is in the writer. The
same runs on the unoptimized build of the same tree give the same times and split them at the
padding:

```
latency: release to padding median 26.98 us most 39.30 us, padding to line median 0.36 us most 0.36 us
latency: port 0 lines padded on rings 0 to 4: 50 37 11 3 1, 196 tokens granted and 94 returned
```

The four busy rings 0 to 3 form the search's first group, and at 6 ticks each of them expires
again about 1 µs after every padding. The writer serves a group until none of its rings is
flagged and picks the lowest flagged ring first, so with tokens short ring 0 is padded 50 times,
ring 3 three times, and the quiet ring 4 in the next group waits until the first group happens to
be empty. The specification's "one token for each other flagged ring" does not hold when rings
of the group being served are flagged again. Moving the search on after each pick, or serving a
group's flags at most once a visit, would bound the wait. The three lone completions of each port
also joined one line, so the quiet ring padded once for three packets.

`latency_load_floor` misses by 0.7 µs on one packet of six. Its padding came 113.41 µs after the
release at most, within the bar, and its completion line then waited up to 6.26 µs in the egress,
where completion lines yield to both ports' line streams at 3 Gb/s. The bar is taken to the first
word on the link, and the specification's bound ends at the padding.

The oldest-completion misses of the padded runs are measured the same way, to the first word on
the link. `rate_padded_min` (3.1 µs over) and `_one_port_min_wide` (0.14 µs over) are within the
egress wait seen above. `rate_padded_one_port_min` (27 µs over) puts ring 0 of port 0, which takes
three packets in ten and expires again at once, in the first search group with three trickle
rings, as in `latency_load_min`. These runs did not split the age at the padding.

## Not run

The full-length runs of these rows (20 lone packets a port, 20,000 packets a port) have not been
made. No fault was planted for the latency bars.

The bench edits behind these figures (the 15 us lead in standard_setup, the link-reset settle, the reworked timer_change and the latency split lines) are not in a commit yet, and on the committed bench six of the tests still fail as tests/known_failures.list gives.

## After the service in turn

The same short runs on the RTL of commit 091a91f (writer service in turn, retry of a held
padding), with the testbench built unoptimized (`run_tests.py`, -O1) and run through
`run_rate.py --no-build`, which gives the same times as the optimized build. The bars now follow
the specification to the first word on the link: under load the ring timer, *N* / *B* + 1 µs and
the completion line's egress wait of 45 µs (*Derivations, Completion line wait in the egress*);
the latency runs also assert the writer's own part, from release to padding, against the ring
timer and *N* / *B* + 1 µs.

| Run | Writer's share, median / most µs | Bar µs | Verdict |
|---|---|---|---|
| `latency_load_min` | 4.48 / 8.75 | 51.91 | pass |
| `latency_load_min_wide` | 4.98 / 7.82 | 60.38 | pass |

On the tree of commit 4892076 (service in turn without the retry), `latency_idle_min`,
`latency_load_reset`, `latency_load_floor` and `latency_load_floor_wide` also passed.

| Run | Padded lines a µs, budget | Oldest completion µs, bound | Verdict |
|---|---|---|---|
| `rate_padded_min` | 2.020, 2.020 | 126.21, 173.70 | pass |
| `rate_padded_min_wide` | 0.746, 0.745 | 228.00, 390.45 | pass |
| `rate_padded_one_port_min` | 2.020, 2.020 | 122.80, 110.83 | miss |
| `rate_padded_one_port_min_wide` | 0.746, 0.745 | 253.17, 220.05 | miss |
| `rate_spread_64_min_irq_min` | 2.020, 2.020 | 123.08, 173.70 | pass |

Every run holds 3.0 Gb/s a port with nothing dropped and no pause. The starvation of the quiet
ring is gone: `latency_load_min` fell from 39.66 µs to 8.75 µs at most. The two runs with every
trickle ring on port 0 still miss. A split of the oldest completion's age shows that the whole
excess is before the padding: ring 102 of port 0 was padded 122.35 µs after its completion's
release and its line reached the link 0.45 µs later (16-byte run: ring 12, 252.76 µs and 0.41 µs).
That is nearly two turns of the service pointer over 129 rings (63.9 µs each) with 8-byte entries,
where the specification gives one. A trace of ring 102 showed why: its first pad command found a
reservation of the ring still in the writer's queue and did not pad, and the ring, flagged again,
waited for the next turn (runs/writer_fairness.md). The writer now retries such a ring before the
pointer moves on, up to three times.

On the tree of the commit after 091a91f, with that retry, the same short runs give:

| Run | Padded lines a µs, budget | Oldest completion µs, bound | Release to padding, padding to link µs | Verdict |
|---|---|---|---|---|
| `rate_padded_min` | 2.020, 2.020 | 126.21, 173.70 | 125.80, 0.41 | pass |
| `rate_padded_one_port_min` | 2.020, 2.020 | 64.42, 110.83 | 63.98, 0.45 | pass |
| `rate_padded_one_port_min_wide` | 0.746, 0.745 | 170.76, 220.05 | 170.40, 0.37 | pass |
| `rate_spread_64_min_irq_min` | 2.020, 2.020 | 120.40, 173.70 | 119.98, 0.42 | pass |
| `latency_load_min` (writer's share, median / most) | | 5.80 / 7.16, bar 51.91 | | pass |

Every run holds 3.0 Gb/s a port with nothing dropped, no pause and padding at the budget. The
oldest completion now waits one turn of the pointer, *N* / *B*, as the specification gives, and
its line reaches the link within 0.5 µs of the padding in every run, far inside the 45 µs that the
specification allows.

## Full-length runs, commit 9761c69

The latency runs (20 lone packets a port) and the padded-line runs at the smallest ring timer
(20,000 packets a port) of tests/rate.list, on commit 9761c69's testbench built unoptimized and run
through `run_rate.py --no-build --jobs 9`:

| Run | Last word to line, median / most µs | Last word to interrupt, median / most µs | Writer's share, median / most µs | Bar µs | Verdict |
|---|---|---|---|---|---|
| `latency_idle_min` | 2.77 / 3.14 | 3.39 / 3.85 | 1.91 / 2.28 | 2.96 | pass |
| `latency_idle_reset` | 12.01 / 12.38 | 12.65 / 13.09 | 11.18 / 11.53 | 12.24 | pass |
| `latency_idle_floor` | 114.36 / 114.76 | 114.97 / 115.46 | 113.51 / 113.86 | 114.64 | pass |
| `latency_load_min` | 5.51 / 7.77 | 6.22 / 8.44 | 4.53 / 6.97 | 51.91 | pass |
| `latency_load_reset` | 12.25 / 14.24 | 13.06 / 14.80 | 11.37 / 13.27 | 61.19 | pass |
| `latency_load_floor` | 114.71 / 119.31 | 115.46 / 120.10 | 113.79 / 118.11 | 163.59 | pass |
| `latency_idle_min_wide` | 2.73 / 3.03 | 3.35 / 3.70 | 1.89 / 2.24 | 2.96 | pass |
| `latency_idle_reset_wide` | 11.99 / 12.34 | 12.61 / 13.01 | 11.14 / 11.50 | 12.24 | pass |
| `latency_idle_floor_wide` | 308.90 / 309.23 | 309.49 / 309.89 | 308.05 / 308.42 | 309.20 | pass |
| `latency_load_min_wide` | 4.68 / 8.60 | 5.64 / 9.28 | 3.58 / 7.64 | 60.38 | pass |
| `latency_load_reset_wide` | 12.30 / 13.71 | 13.15 / 14.54 | 11.38 / 12.94 | 69.66 | pass |
| `latency_load_floor_wide` | | | | | see below |

| Run | Delivered a port, Gb/s (port 0) | Drops | Pause µs | Egress load | Padded lines a µs, budget | Oldest completion µs, bound | Verdict |
|---|---|---|---|---|---|---|---|
| `rate_padded_min` | 3.0005 | 0 | 0 | 91.2 % | 2.020, 2.020 | 127.43, 173.70 | pass |
| `rate_padded_min_wide` | 3.0005 | 0 | 0 | 93.0 % | 0.745, 0.745 | 341.50, 390.45 | pass |
| `rate_padded_one_port_min` | 3.0000 | 0 | 0 | 90.9 % | 2.020, 2.020 | 64.33, 110.83 | pass |
| `rate_padded_one_port_min_wide` | 3.0004 | 0 | 0 | 92.9 % | 0.745, 0.745 | 171.08, 220.05 | pass |
| `rate_spread_64_min_irq_min` | 3.0004 | 0 | 0 | 89.8 % | 2.020, 2.020 | 120.20, 173.70 | pass |
| `rate_spread_64_min_wide_irq_min` | 3.0000 | 0 | 0 | 94.9 % | 0.745, 0.745 | 242.30, 390.45 | pass |

Port 1 delivered the same rates within 0.001 Gb/s with nothing dropped in every run. On an idle
card a lone packet's completion line reaches the link 2.8 µs after its last word at the smallest
ring timer, 12.0 µs at the reset value and 114.4 µs (8-byte) or 308.9 µs (16-byte) at release 1.1's
floors for 256 rings. Under 3 Gb/s a port on other rings the writer's share at the smallest timer
is 7.0 µs (8-byte) and 7.6 µs (16-byte) at most, far inside the bar, whose 45 µs egress term the
runs never came near (the padding-to-link split stayed under 1.4 µs).

`latency_load_floor_wide` printed all its figures at 7.74 ms of simulated time (writer's share
308.46 µs median and 309.34 µs most against a bar of 366.62 µs, none above it) and then failed on
`run_rate.py`'s limit (`exit time-out after 3600 s`, `no closing line`): its end-of-test checks
did not finish. A stack of the running process showed the reference model's interrupt check
(`check_interrupts`) inside the scoreboard's `ack_time` search, which looks up each interrupt's
ACK in the whole list of ACKs, so the check grows with the square of the run's frames (116,566
here). The run stays a listed miss until that search is made faster or the run is given the time. The 35 rate runs of release 1.1 have not been run at full length on the release 1.2 RTL.
