# Interrupt load and padded lines at full rate

Every earlier rate run set the interrupt count to 256 and the interrupt time to 4,000 ticks. The
register map allows a count of 1 and a time of 1 tick. At a count of 1 every completion line carries
an interrupt frame, so the ring timer floor now counts one interrupt word per padded line (25 ×
ring timer ≥ 58 × active rings, 594 ticks for 256 rings, *Derivations, Ring timer floor*).

## Runs at the smallest legal moderation and at a count of 32

tests/rate.list runs `rate_burst_64` and `rate_spread_65` (the highest egress load) at a count of 1
and a time of 1 tick, and at a count of 32 and a time of 64 ticks. It also runs `rate_spread_65` with
both packet engines 300 ppm fast and the board oscillator 300 ppm slow, and `rate_burst_64` and
`rate_spread_64` on simulation seed 2. The figures below come from release run 2 on commit 8d0915e
(runs/release.md), 20,000 packets a port, beside the runs at the default moderation from the same
release run, and `rate_padded_bound` (below). Every run in this table passes every check, host memory and every ring word for word included.
Figures are port 0 and port 1 where they differ.

| Run | Interrupt count, time | Interrupts a µs | Egress load % | Delivered Gb/s | Pause µs | Drops | Events, most |
|---|---|---|---|---|---|---|---|
| rate_burst_64 | 256, 4,000 | 0.046 | 83.1 | 3.0000, 3.0007 | 0 | 0 | 8 |
| rate_burst_64_irq_32 | 32, 64 | 0.366 | 83.3 | 3.0000, 3.0007 | 0 | 0 | 8 |
| rate_burst_64_irq_min | 1, 1 | 1.465 | 84.2 | 3.0000, 3.0007 | 0 | 0 | 8 |
| rate_spread_65 | 256, 4,000 | 0.364 | 90.4 | 2.9788 | 0 | 0 | 20 |
| rate_spread_65_irq_32 | 32, 64 | 2.043 | 91.6 | 2.9786 | 0 | 0 | 20 |
| rate_spread_65_irq_min | 1, 1 | 2.051 | 91.6 | 2.9788 | 0 | 0 | 19 |
| rate_padded_bound | 1, 1 | 2.008 | 87.4 | 3.0002, 3.0009 | 0 | 0 | 34 |
| rate_spread_65_offset | 256, 4,000 | 0.361 | 89.9 | 2.9791, 2.9788 | 0 | 0 | 23 |
| rate_burst_64_seed2 | 256, 4,000 | 0.046 | 83.0 | 2.9998, 3.0005 | 0 | 0 | 8 |
| rate_spread_64_seed2 | 256, 4,000 | 0.373 | 86.4 | 3.0000, 3.0007 | 0 | 0 | 78 |

At a count of 1, `rate_burst_64` sends one interrupt per completion line (1.465 a µs for 2 × 5.86 M
completions/s in lines of 8), and the egress load rises by 1.1 points. In `rate_spread_65` the
interrupts add 1.2 points, to 91.6 %, the highest egress load of the list. The delivered figure of
the 65-byte spread runs is 0.7 % below the offered one because the bytes held in partial lines grow
during the window (runs/rate.md), and the ports never paused. The offset run, with both packet
engines 300 ppm fast and the oscillator 300 ppm slow, offered 3.0009 Gb/s on each port and kept
every figure of `rate_spread_65`.

## A load that the floor does not cover

`rate_spread` spreads packets over every queue, so a ring gets a completion about every 22 µs and
its padded lines hold four to six completions. The floor assumes the harder case, in which every
ring pads a line per ring timer period. `rate_padded` builds it. On each port queue 0 on ring 0
takes five packets of every six and fills whole lines, while queues 1 to 127, one to a ring, take
every sixth packet in turn. Each of rings 1 to 127 then gets one completion every 130 µs, later than
the ring timer of 95 µs plus a scan, so nearly every such completion leaves in a padded line of its
own. Rings have 32,768 entries because the rate runs never write a ring head. `+ring_timer=N` and
`+trickle_every=N` set a longer timer and another share.

The runs below used one testbench built from the working tree of this change (Verilator, -O2) at
64 bytes and 3 Gb/s a port, seed 1. Runs of 6,000 packets have a window of 819 µs, too short for the
packet FIFO to reach the pause threshold, so only the runs of 20,000 packets give a verdict on the
rate. Line closes are the writer's line commands a µs on port 0, full and padded lines together.

| Run | Ring timer, ticks | Trickle | Interrupt count, time | Packets a port | Line closes a µs | Places a µs | Events, most | Pause, port 0 | Delivered Gb/s, port 0 and 1 | Interrupts a µs | Egress load % | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| F | 594 | 1 in 6 | 1, 1 | 20,000 | 1.46 | 5.38 | 512 of 512 | 6.06 % (175.4 µs) | 2.8174, 2.8164 | 2.912 | 89.0 | fail |
| G | 594 | 1 in 6 | 256, 4,000 | 20,000 | 1.46 | 5.39 | 512 of 512 | 5.92 % (171.2 µs) | 2.8224, 2.8179 | 0.387 | 87.0 | fail |
| A | 594 | 1 in 6 | 1, 1 | 6,000 | 1.39 | 5.23 | 512 of 512 | 0 | 2.9995, 2.9839 | 2.792 | 91.7 | pass, window too short |
| B | 594 | 1 in 6 | 256, 4,000 | 6,000 | 1.40 | 5.22 | 512 of 512 | 0 | 3.0001, 2.9901 | 0.344 | 90.2 | pass, window too short |
| C | 594 | 1 in 6 | 32, 64 | 6,000 | 1.41 | 5.19 | 512 of 512 | 0 | 2.9851, 3.0014 | 1.961 | 91.2 | pass, window too short |
| D | 1,188 | 1 in 6 | 1, 1 | 6,000 | 1.07 | 5.78 | 185 | 0 | 3.0001, 3.0007 | 2.137 | 88.0 | pass |
| E | 594 | 1 in 12 | 1, 1 | 6,000 | 1.13 | 5.70 | 150 | 0 | 3.0001, 3.0007 | 2.260 | 88.7 | pass |
| I | 1,188 | 1 in 10 | 1, 1 | 20,000 | 1.12 | 5.82 | 195 | 0 | 3.0005, 3.0011 | 2.244 | 88.7 | pass |
| H | 2,000 | 1 in 16 | 1, 1 | 20,000 | 1.00 | 5.86 | 34 | 0 | 3.0002, 3.0009 | 2.008 | 87.4 | pass |
| J | 2,000 | 1 in 16 | 1, 1 | 6,000 | 0.93 | 5.86 | 34 | 0 | 3.0001, 3.0007 | 1.855 | 86.3 | pass |

Nothing was dropped in any run. Packets of 64 bytes arrive at 5.86 M/s a port, so a writer that
places fewer falls behind. In F and G it places 5.38 a µs, the 512-event store fills, the packer
waits on its completion queue (14 of 16) and the packet FIFO reaches the pause threshold.

```
[5457360 ns] rate: port 0 completion writer commands a us: reserve 5.50 place 5.38 line 1.46 accept 1.46 scan due 7.47 scan 0.00 other 0.00, issue busy 45.3 %, released head waiting 82.8 %
[5457360 ns] rate: port 0 completion writer cycles with an event and no place: head not released 0.0 %, head settling 11.5 %, issue slot taken 12.6 %, line closing 24.1 %, closer in flight 34.0 %, row hazard 4.3 %, other command 7.8 %
[5457360 ns] rate: port 0 fill packet FIFO 877 of 2048 words, descriptors 105 of 256, line FIFO 3 of 56 frames, completion events 512 of 512, packer completions 14 of 16, ring lines 15 of 15, ops in flight 2 of 4
[6063360 ns] ERROR rate: port 0 paused for 199.7 us with no packet above 6912 bytes in flight
```

## Cause

The interrupt setting is not the cause. F (count 1) and G (count 256) place completions at the same
rate, and so do A, B and C at counts of 1, 256 and 32. The egress is not the cause either, at
87 to 89 % load with its line FIFOs nearly empty. The completion writer is. A closed line holds
the single closer slot until its line command has started and the line reader has fetched the
line's eight entries, about 16 packer cycles when the reader is free. The line command also waits
for the reader to finish the previous line and for room among the 15 lines that the bridge has not
yet accepted, which the runs at 594 ticks reach (ring lines 15 of 15), but the attempt below shows
that this room is not what limits the rate. While the closer slot is held no completion is placed,
so every padded line costs placements. At 1.46 line
closes a µs a port the writer spends 24 % of its cycles with an event waiting behind a closing line
and a further 34 % behind another closer in flight. The floor of the derivations counts egress words
only, so it does not bound this.

## What changed

The RTL did not change. A writer that goes on placing completions on other rings while a closed
line is read out would remove the limit, but it changes the hazard rules that protect a closed
line's entries until the reader has copied them, and it was not attempted in this round. Instead
the bound is stated, as follows.

- *Derivations, Completion writer line closes* works out the ring timer that keeps padded lines
  inside what the writer kept up with. At full load whole lines take 0.73 M closes/s a port, so
  padded lines may add 1.13 − 0.73 = 0.40 M/s a port. With every ring padding once a period this
  needs 1.25 µs (7.8 ticks) of ring timer for each active ring, 2,000 ticks for 256 rings.
- *Receive packer specification, Ring reservation and the ring timer*, *Registers, Global settings*
  and *Bring-up and operation, Rings and queues* state that the validator's floor keeps the egress
  in bounds but not the writer, and that the port is paused (nothing dropped) below 7.8 ticks a ring
  when most rings get about one completion a period. The register map no longer says that every
  legal interrupt setting keeps 3 Gb/s.
- tests/rate.list runs `rate_padded` and `rate_padded_irq_min` at 594 ticks and lists both in
  tests/known_failures.list, and runs `rate_padded_bound` at 2,000 ticks with one trickle packet in
  16, the worst trickle share for that timer, which must pass.
- scripts/run_rate.py reads tests/known_failures.list. A listed run that fails after reporting every
  figure is a known miss. A listed run that passes, and a listed run whose log lacks a figure or its
  closing line, fail the stage.

In release run 2 (runs/release.md) `rate_padded`, `rate_padded_irq_min` and `rate_padded_bound`
gave the figures of G, F and H to the last digit, because the released tree builds the same
testbench, and the first two were reported as known misses.

## The known-miss check seen to fail

With the logs of G and H copied into a build folder, `scripts/run_rate.py --logs-only` gave:

| Logs | Result |
|---|---|
| G as `rate_padded` and `rate_padded_irq_min`, H as `rate_padded_bound` | 1 run passed, 2 known misses, 0 failed, exit 0 |
| H as `rate_padded` | UNEXPECTED PASS, exit 1 |
| G cut before the port 1 figures, as `rate_padded` | FAIL, "port 1 offered cannot be read" and the other port 1 figures, exit 1 |

## A deeper queue of sent lines, tried and not kept

Because the runs at 594 ticks filled the queue of 15 lines sent and not yet accepted, one attempt
doubled it: `WRITTEN` 32 in rtl/cpl/rxp_completion.sv, with 5-bit pointers and a 6-bit count, on a
branch of commit f45bcb4. The rate testbench was built from that tree and run at 64 bytes.

| Run | Packets a port | Line closes a µs | Places a µs | Ring lines, most | Line closing % | Pause, port 0 | Delivered Gb/s, port 0 and 1 |
|---|---|---|---|---|---|---|---|
| `rate_padded`, 15 lines (G) | 20,000 | 1.46 | 5.39 | 15 | 24.2 | 171.2 µs | 2.8224, 2.8179 |
| `rate_padded`, 31 lines | 20,000 | 1.46 | 5.38 | 19 | 24.2 | 166.6 µs | 2.8206, 2.8250 |
| `rate_padded_irq_min`, 31 lines | 20,000 | 1.46 | 5.38 | 19 | 24.1 | 170.1 µs | 2.8233, 2.8254 |
| `rate_burst_64`, 31 lines | 20,000 | 0.73 | 5.86 | 1 | 8.2 | 0 | 3.0000, 3.0007 |

The queue never held more than 19 lines, and the placement rate and the share of cycles behind a
closing line did not move. The room for sent lines is therefore not what limits the writer. The
closer slot held through each line command and its fetch is. The change was not kept.

## What is left

- The bound is stated, not enforced. A ring timer between 594 and 2,000 ticks for 256 rings stays
  legal and can hold the ports below 3 Gb/s at minimum size under the load of `rate_padded`.
- No pause counter exists, so a driver sees the lost rate only as a lower packet rate.
- Runs D and E of 6,000 packets are short. The bound rests on E (1.13 closes a µs) and on I (1.12
  over 20,000 packets), so it has little margin at exactly 1.13.
