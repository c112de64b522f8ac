# Padded-line budget: the spread at the smallest interrupt settings

The padded-line budget of release 1.2 starts from the highest egress load that whole completion
lines of 64-byte traffic put on the link (*Derivations, Padded-line budget*). No record had the
64-byte spread over 2,048 queues and 256 rings at interrupt count 1 and time 1, so it was run on
release 1.1 (commit f7b35ce, the RTL of release 1.1) in both sizes, beside the default moderation.

```
python3 scripts/run_rate.py --build build/lr1 --jobs 4 \
  --tests rate_spread_64_irq_min,rate_spread_64_wide_irq_min,rate_spread_64,rate_spread_64_wide
```

The two `_irq_min` runs are now rows of tests/rate.list. Each ran 20,000 packets a port and
measured a window of 2,730 us.

| Run | Ring timer | Egress load | Completion lines | Padded lines a port | Interrupts | Delivered a port |
|---|---|---|---|---|---|---|
| rate_spread_64 | 704 | 85.8 % | 1.94 M/s | 0.677 M/s | 0.374 M/s | 3.0002, 3.0009 Gb/s |
| rate_spread_64_irq_min | 704 | 87.0 % | 1.94 M/s | 0.677 M/s | 1.940 M/s | 3.0002, 3.0009 Gb/s |
| rate_spread_64_wide | 1,920 | 91.0 % | 2.93 M/s | 0 | 0.374 M/s | 3.0004, 3.0009 Gb/s |
| rate_spread_64_wide_irq_min | 1,920 | 92.8 % | 2.93 M/s | 0 | 2.930 M/s | 3.0004, 3.0009 Gb/s |

Nothing was dropped or paused in any of the four.

With 16-byte entries a ring's four completions arrive within about 87 us, well inside the floor of
307.2 us, so the spread filled whole lines, and its 92.8 % is the full-line load. The burst of the
same settings carried 92.9 % in release 1.1 (runs/rate_wide.md), so the spread does not load the
link more than the burst, against the plan's expectation of 1 to 3 points.

With 8-byte entries the spread pads at the floor of 704 ticks, because eight completions of a
ring take about 175 us. Its 87.0 % includes 0.475 M extra completion lines a second over the
1.465 M that full lines need, with their interrupts. At 10.25 words each they are 3.25 points, so
the full-line load is 83.8 %, below the burst's 84.2 %.

A run of the spread with the ring timer at 32,767 ticks, which pads nothing within the run, was
started to measure the 8-byte full-line load directly. Its optimized build had not finished
after 70 minutes on a machine loaded about four times over and was stopped, so the 83.8 % is
derived, not measured.

The budget uses the higher of the two loads in each size, 84.2 % and 92.9 %, less a reserve of
2 points for flushed tails and register responses: 2.020 M padded lines a second with 8-byte
entries and 0.745 M with 16-byte entries.
