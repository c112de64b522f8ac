# Completion writer line closes, cycle trace

In `rate_padded` the release 1.0 completion writer places 5.39 completions a µs a port against
5.86 arriving and closes 1.46 lines a µs. The ports are then paused about 6 % of the time. The
close rate equals 93.75 MHz / 64 to the printed digits, so it could have come from a 64-cycle
period of the ring-timer scanner as well as from the closer slot that a line close holds. A
cycle-by-cycle trace of the writer shows that neither sets 64 on its own. Every cycle of the
writer goes to one serial path through its single closer slot, and 64 cycles is the sum of what
one close and its share of placements and ring scans cost on this load.

## What was run

The tree is commit e18786a, copied with `git archive` and built outside the checkout with
`scripts/run_rate.py --build-jobs 8` (Verilator 5.046, `-O2`, 705 s). In the copy only,
rtl/cpl/rxp_completion.sv received a monitor at its end and two run-time switches for the
variations. The monitor sorts every packer cycle between `+trace_from_us` and `+trace_to_us`
(1,900 to 2,900 µs, 93,756 cycles) into the classes of the table below, counts closes,
placements, scans and sweeps, and writes the first 3,000 cycles of port 0 to a log.
`+writer_scan_guard=N` replaces `SCAN_GUARD` (with `scan_wait` widened to 6 bits), and
`+writer_fetch_free=1` drops the term `reader != READER_FETCH` from `can_close`.

| Run | Plusargs | Packets a port | Rate window |
|---|---|---|---|
| Full run | `+test=rate_padded +limit_us=20000`, as in tests/rate.list | 20,000 | 1,313.4 to 4,203.4 µs |
| Short baseline | the same and `+rate_packets=14000` | 14,000 | 1,210.4 to 3,208.4 µs |
| Scan guard 16 | the short baseline and `+writer_scan_guard=16` | 14,000 | 1,210.4 to 3,122.4 µs |
| Fetch does not block closers | the short baseline and `+writer_fetch_free=1` | 14,000 | 1,210.4 to 3,122.4 µs |

The ring timer is 594 ticks, the interrupt count 256 and time 4,000 ticks, seed 1. The full
run repeats release run 2 to the last digit (pause 199.7 and 199.9 µs, delivered 2.8224 and
2.8179 Gb/s, place 5.39 and line 1.46 a µs), so the monitor does not change the design's
behaviour. The short baseline has the same trace window figures as the full run, because the
traffic is the same until then. The event store holds 512 events through the whole window.

```
[6063360 ns] rate: port 0 completion writer commands a us: reserve 5.51 place 5.39 line 1.46 accept 1.46 scan due 7.48 scan 0.00 other 0.00, issue busy 45.4 %, released head waiting 82.8 %
[6063360 ns] rate: port 0 fill packet FIFO 877 of 2048 words, descriptors 105 of 256, line FIFO 3 of 56 frames, completion events 512 of 512, packer completions 14 of 16, ring lines 15 of 15, ops in flight 2 of 4
trace 0 window: window 93756 cycles, behind (wait_count >= 256) 93756, closes 1471 (padded 907), placed 5414, pops 5414, line commands 1471, ring scans 3730, irq scans 3730, sweeps 29
trace 0 window: cycles per close 63.74, places per close 3.680, cycles per sweep 3233.0
```

## Trace

The excerpt is port 0 from cycle 178,145, with 512 events waiting and the head stable and
released in every cycle. `ready` lists the sources from the spare scan down to the port bus read
(spare scan, accept, place, write, due scan, recheck, line, clear, reserve, read). The pipeline
column shows the command in the start, select, read, data and evaluate stages. `cc` is
`can_close`, `cif` `closing_in_flight`, `cp` `close_pending`, `rdr` the reader state (1 fetch,
2 send), `fi` `fetch_index`, `cl` `cl_valid` and `cl_ready`, `wr` `written_count`, `sw`
`scan_wait` and `sn` `scan_next`. Rows in which nothing but the pipeline or a counter advances
are left out.

```
cycle   ready       choice start  start/r/d/a/e        cc cif cp rdr fi cl  wr sw sn  class         event
178145  0010100000  SD     SD     SCR/-/-/-/-          1  0   0  2   8  11  2  8  178 scan_start
178146  0000000000  --     --     -/SCR/-/-/-          0  1   0  2   8  11  2  0  179 scan_pipe
178149  0000000000  --     --     -/-/-/-/SCR          0  1   0  2   8  11  2  3  179 scan_pipe     CLOSE_PAD
178150  0000000000  --     --     -/-/-/-/-            0  0   1  2   8  11  2  4  179 prev_sending
178153  0100000000  AC     --     -/-/-/-/-            0  0   1  2   8  11  2  7  179 prev_sending
178154  0100101000  LN     AC     ACC/-/-/-/-          0  0   1  0   8  00  3  8  179 line_slot
178155  0000001000  LN     --     -/ACC/-/-/-          0  0   1  0   8  00  2  8  179 line_slot
178156  0000001000  LN     LN     LIN/-/ACC/-/-        0  0   1  0   8  00  2  8  179 line_pipe
178159  0000100000  SD     --     -/-/-/LIN/-          0  0   1  0   8  00  2  8  179 line_pipe
178160  0000100000  SD     SD     SCI/-/-/-/LIN        0  0   1  0   8  00  2  8  179 line_pipe
178161  0000000000  --     --     -/SCI/-/-/-          0  0   0  1   0  00  2  0  180 fetch
178162  0000000000  --     --     -/-/SCI/-/-          0  0   0  1   1  00  2  1  180 fetch
178168  0000000000  --     --     -/-/-/-/-            0  0   0  1   7  00  2  7  180 fetch
178169  0000000000  --     --     -/-/-/-/-            0  0   0  1   8  01  2  8  180 fetch
178170  0000000000  --     --     -/-/-/-/-            0  0   0  1   8  00  2  8  180 fetch
178171  0010100000  SD     --     -/-/-/-/-            1  0   0  2   8  11  2  8  180 other_chosen
178172  0010100000  SD     SD     SCR/-/-/-/-          1  0   0  2   8  11  2  8  180 scan_start
178173  0000000000  --     --     -/SCR/-/-/-          0  1   0  2   8  11  2  0  181 scan_pipe
178176  0000000000  --     --     -/-/-/-/SCR          0  1   0  2   8  11  2  3  181 scan_pipe     CLOSE_PAD
```

A ring scan pads a line at 178,149. The closed line then waits 4 cycles for the reader to finish
sending the previous line, 2 for the command slot, 5 for its line command to pass the pipeline
and 10 for the fetch, so `can_close` returns 22 cycles after the close. By then `scan_wait` has
reached 8, and the due scan, which ranks above the place, takes the free slot at 178,171 although
`place_go` is set. It pads the next ring 27 cycles after the first. In the 3,000 traced cycles
the first closer started after every one of the 31 closes was a ring scan. Full lines held the
slot 17 to 19 cycles and padded lines 20 to 22 (one 29). Padded lines close in runs as the sweep
passes the expired trickle rings (9 in a row in the excerpt's run), and over the window 880 of
the 1,470 gaps between closes held no placement.

## Where the cycles of a close go

Port 0 over the 93,756 cycles of the window, 1,471 closes, 63.74 cycles a close. Port 1 gives
64.17 cycles a close with the same split to within 0.2 points.

| Cycles | Class | Cycles a close | Share % |
|---|---|---|---|
| Place chosen, starts in the next cycle | command slot | 3.68 | 5.8 |
| Another command chosen or starting (82 % of them due scans) | command slot | 1.52 | 2.4 |
| Closed line waiting for the slot of its line command | command slot | 1.44 | 2.3 |
| Place started and in its four stages | closer slot held | 18.40 | 28.9 |
| Ring scan started and in its four stages | closer slot held | 12.68 | 19.9 |
| Line command in the pipeline | closer slot held | 5.00 | 7.8 |
| Reader fetching the line's eight entries | reader fetch | 10.00 | 15.7 |
| Closed line waiting while the reader sends the previous line | reader send | 2.43 | 3.8 |
| Reader held by the egress (`cl_ready` low) | egress | 0.03 | 0.0 |
| Line command held by 15 sent lines not yet accepted | sent-line queue full | 0 | 0 |
| Head settling after a pop | other | 5.97 | 9.4 |
| Row hazard on the head's ring | other | 2.59 | 4.1 |
| Writer without a released event | idle | 0 | 0 |
| Total | | 63.74 | 100 |

By owner, placements take 30.64 cycles a close (8.33 cycles for each of 3.68 placements, 48.1 %),
the close itself 18.89 (29.6 %), ring scans 12.68 (19.9 %, 5 cycles for each of 3.73 M a second)
and other commands 1.52 (2.4 %).

## Cause

The writer runs out of cycles. At the offered 5.86 M completions a second and 0.272 closes a
completion (one close for 8 completions on ring 0 and one padded line for every trickle
completion), the costs above add up to 99.8 packer cycles a µs, 6.4 % more than the 93.75
available. The ring scans take a fixed 18.65 cycles a µs and the other commands 2.24, so solving
the budget for the placement rate gives (93.75 − 18.65 − 2.24) / (8.33 + 0.272 × 18.89) = 5.41
completions a µs, the measured 5.414, and 1.47 closes a µs.

The 64 cycles are a sum of these costs, not a period of the design. A sweep of the ring scanner
takes 3,233 cycles (256 scans, one every 12.6 cycles), and the closer slot is held 17 to 22
cycles after a close. The earlier account, a hold of about 16 cycles a close, is right in kind
but covers only 30 % of the cycles, and the hold is 18.9 cycles on average.

## Variations

Both variations free closer-slot cycles, and both move the limit.

| Run | Places a µs, port 0 | Line closes a µs | Events, most | Pause, port 0 | Delivered Gb/s, port 0 and 1 | Verdict |
|---|---|---|---|---|---|---|
| Full run | 5.39 | 1.46 | 512 of 512 | 171.2 µs in the window | 2.8224, 2.8179 | known miss |
| Short baseline | 5.36 | 1.45 | 512 of 512 | 92.3 µs in the window | 2.8526, 2.8455 | known miss |
| Scan guard 16 | 5.86 | 1.53 | 61 of 512 | 0 | 3.0000, 3.0008 | pass (reported as an unexpected pass) |
| Fetch does not block closers | 5.59 | 1.52 | 512 of 512 | 0 | 2.9852, 2.9933 | pass (reported as an unexpected pass) |

| Trace window, port 0 | Baseline | Scan guard 16 | Fetch does not block closers |
|---|---|---|---|
| Placements | 5,414 | 5,861 | 5,573 |
| Closes (padded) | 1,471 (907) | 1,532 (922) | 1,535 (954) |
| Ring scans | 3,730 | 2,911 | 3,932 |
| Cycles a sweep | 3,233 | 4,076 | 3,024 |
| Cycles a close | 63.74 | 61.20, not behind | 61.08 |
| Cycles a placement | 8.33 | 8.45 | 8.51 |
| Closer slot held after a close, cycles a close | 18.89 | 17.07 | 14.72 |
| Ring scans, share of cycles | 19.9 % | 15.5 % | 21.0 % |
| Cycles with 256 or more events waiting | 93,756 | 0 | 93,756 |

With a scan guard of 16 the ring scans fall to 2.91 M a second and the writer keeps up. It places
all 5.86 M completions a second, but only 1.3 % of its cycles find no released event, so the
margin is thin. With the fetch no longer blocking closers, the hold after a close falls from
18.89 to 14.72 cycles, yet placements rise only 3 %. The single `close_pending` register now
waits for the reader to finish sending the previous line (5.40 cycles a close against 2.43), and
the extra free cycles go partly to ring scans. The run passes only because its window is short.
The event store stays full and the packet FIFO reaches 773 words, below the pause threshold of
864 used words.

## What this means for the rebuilt writer

A writer whose close passes a line-buffer index to a queue of closed lines (*Receive packer
specification, Line buffers*) removes the 18.89 cycles a close that the hold costs. On this load
it then needs 48.8 cycles a µs for placements, 18.7 for ring scans and 2.2 for other commands,
69.7 of 93.75 (74 %). With due scans at their fastest, one every 10 cycles, ring scans take 23.4
cycles a µs and the total is 74.4 (79 %).

- Placement becomes the largest cost, 8.33 cycles each, of which head settling takes 1.62 and
  row hazards 0.70. Padded closes cost nothing extra, because they come with ring scans.
- A ring is scanned once a sweep, at least 2,560 cycles (27.3 µs) with `SCAN_GUARD` 8 and
  3,233 cycles on this load, so the scans can pad at most 4.69 M lines a second on a port's 128
  rings, 3.7 M at the measured sweep. The 2.27 M padded lines a second that the close target of
  3.0 M assumes are inside both.
- The reader of release 1.0 fetches for 10 cycles and then sends 9 words, 19 cycles a line or
  about 4.9 M lines a second when the egress takes every word. At 3.3 M a second it is 67 % busy.
  Padded lines arrive in runs at the ring-scan spacing of 20 cycles or more, close to the reader's
  19, so a run of padded closes alone does not fill the 16 closed lines that the pool can hold.
- The rebuilt writer should be traced with the same classes on `rate_padded` at 594 ticks. The
  close-hold classes should then be empty and at least 20 % of the cycles free.

## Not checked

- The monitor's histograms of hold and close-to-close gap were wrong (a variable declared with an
  initializer inside the monitor's `always` block is set once, not every cycle). The hold lengths
  above come from the 3,000 traced cycles only, and the averages from the class counts.
- The variations ran 14,000 packets a port, and only seed 1. The fetch variation was not run at
  20,000 packets, where it is expected to pause. It passed the run's data checks, but it is not a
  reviewed design change.
- A scan guard of 16 lengthens the sweep from 34.5 to 43.5 µs, which delays padded lines. This
  was not checked against the ring timer floor of *Derivations, Ring timer floor*.
- The figures for the rebuilt writer are estimates from the release 1.0 costs, not a run.
