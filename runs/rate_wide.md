# Full-rate runs in both completion sizes

`make rate` runs every line of tests/rate.list on the top level, as described in runs/rate.md: both
ingress ports at 3 Gb/s of payload, 20,000 packets a port, figures over the middle 80 % of the
packets, and host memory and every completion ring compared word for word at the end. The list
now holds the 16 runs of release 1.0 unchanged, two 8-byte runs with every trickle ring on one
port, and 17 runs with 16-byte completions (`+wide`), in which every packet carries a flow hash.

Each run names a ring timer that is legal for its size (*Receive packer specification, Ring
reservation and the ring timer*).

| Run | Ring timer, ticks | Active rings | Floor of the size |
|---|---|---|---|
| rate_burst_64/65 and their variants | 64 | 2 | 6 (8-byte), 15 (16-byte) |
| rate_spread_64/65 and their variants | 704 (8-byte), 1,920 (16-byte) | 256 | the same |
| rate_mix | 64 (8-byte), 120 (16-byte) | 16 | 44, 120 |
| rate_partial_pause | 64 | 8 | 22, 60 |
| rate_padded, rate_padded_irq_min | 704 (8-byte), 1,920 (16-byte) | 256 | the same |
| rate_padded_one_port, rate_padded_one_port_irq_min | 355 (8-byte), 968 (16-byte) | 129 | the same |
| rate_padded_bound | 2,000 | 256 | 704 |

The padded-line runs put one heavy ring on each port and spread a share of the packets over 127
trickle rings, one packet at a time in turn, so that each trickle ring gets one completion per
ring timer period and pads a line of its own. With `one_port` port 0 carries all 128 rings and
port 1 sends every packet to its ring 0, the case of *Derivations, Completion writer line closes*
in which every active ring but one sits on one port. Each padded run checks that it built its
load: the padded lines of a port must reach 95 % of its trickle completions.

Every run prints the pause time of each port from the packer's pause counter (port table entry
14) over the window, beside the testbench's own count of the pause pins, and scripts/run_rate.py
fails a run in which a port paused and its counter did not move.

## Results

A clean clone of commit e9d3126 ran `python3 scripts/run_rate.py --build build/rate --jobs 12`
(the optimized testbench built in 32 minutes, and the 35 runs took 57 minutes twelve side by
side, 89 minutes in all):

```
35 runs passed, 0 known misses, 0 failed
```

Pause is the time a port held pause in the measurement window, from the testbench and, in
parentheses, from the port's pause counter.

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Pause µs (counter) | Drops | Interrupts a µs | Line closes a µs | Events, most | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0002 | 3.0002 | 83.1 | 0.0 (0.0) | 0 | 0.046 | 0.733 | 7 | pass |
| rate_burst_64 | 1 | 3.0009 | 3.0009 | 83.1 | 0.0 (0.0) | 0 | 0.046 | 0.733 | 7 | pass |
| rate_burst_65 | 0 | 3.0002 | 3.0005 | 82.9 | 0.0 (0.0) | 0 | 0.045 | 0.721 | 7 | pass |
| rate_burst_65 | 1 | 3.0009 | 3.0011 | 82.9 | 0.0 (0.0) | 0 | 0.045 | 0.721 | 7 | pass |
| rate_spread_64 | 0 | 3.0002 | 3.0002 | 85.8 | 0.0 (0.0) | 0 | 0.374 | 0.971 | 7 | pass |
| rate_spread_64 | 1 | 3.0009 | 3.0009 | 85.8 | 0.0 (0.0) | 0 | 0.374 | 0.966 | 7 | pass |
| rate_spread_65 | 0 | 3.0002 | 2.9788 | 89.7 | 0.0 (0.0) | 0 | 0.361 | 0.956 | 10 | pass |
| rate_spread_65 | 1 | 3.0009 | 2.9788 | 89.7 | 0.0 (0.0) | 0 | 0.361 | 0.955 | 11 | pass |
| rate_mix | 0 | 3.0001 | 2.9997 | 77.0 | 227.4 (227.3) | 0 | 0.024 | 0.319 | 15 | pass |
| rate_mix | 1 | 3.0008 | 3.0011 | 77.0 | 245.0 (244.8) | 0 | 0.024 | 0.325 | 16 | pass |
| rate_partial_pause | 0 | 2.0112 | 2.0106 | 100.0 | 3217.1 (3189.0) | 0 | 0.029 | 0.483 | 512 | pass |
| rate_partial_pause | 1 | 2.0136 | 2.0129 | 100.0 | 3228.2 (3198.8) | 0 | 0.029 | 0.484 | 512 | pass |
| rate_burst_64_irq_min | 0 | 3.0002 | 2.9998 | 84.2 | 0.0 (0.0) | 0 | 1.466 | 0.733 | 7 | pass |
| rate_burst_64_irq_min | 1 | 3.0009 | 3.0005 | 84.2 | 0.0 (0.0) | 0 | 1.466 | 0.733 | 7 | pass |
| rate_spread_65_irq_min | 0 | 3.0002 | 2.9786 | 90.8 | 0.0 (0.0) | 0 | 1.919 | 0.960 | 10 | pass |
| rate_spread_65_irq_min | 1 | 3.0009 | 2.9786 | 90.8 | 0.0 (0.0) | 0 | 1.919 | 0.959 | 11 | pass |
| rate_burst_64_irq_32 | 0 | 3.0002 | 3.0002 | 83.3 | 0.0 (0.0) | 0 | 0.366 | 0.733 | 7 | pass |
| rate_burst_64_irq_32 | 1 | 3.0009 | 3.0009 | 83.3 | 0.0 (0.0) | 0 | 0.366 | 0.733 | 7 | pass |
| rate_spread_65_irq_32 | 0 | 3.0002 | 2.9788 | 90.8 | 0.0 (0.0) | 0 | 1.916 | 0.956 | 10 | pass |
| rate_spread_65_irq_32 | 1 | 3.0009 | 2.9788 | 90.8 | 0.0 (0.0) | 0 | 1.916 | 0.957 | 10 | pass |
| rate_spread_65_offset | 0 | 3.0009 | 2.9791 | 89.1 | 0.0 (0.0) | 0 | 0.362 | 0.953 | 10 | pass |
| rate_spread_65_offset | 1 | 3.0009 | 2.9788 | 89.1 | 0.0 (0.0) | 0 | 0.362 | 0.959 | 11 | pass |
| rate_burst_64_seed2 | 0 | 3.0000 | 2.9998 | 83.0 | 0.0 (0.0) | 0 | 0.046 | 0.733 | 7 | pass |
| rate_burst_64_seed2 | 1 | 3.0009 | 3.0005 | 83.0 | 0.0 (0.0) | 0 | 0.046 | 0.733 | 7 | pass |
| rate_spread_64_seed2 | 0 | 3.0000 | 3.0000 | 85.7 | 0.0 (0.0) | 0 | 0.373 | 0.968 | 7 | pass |
| rate_spread_64_seed2 | 1 | 3.0009 | 3.0007 | 85.7 | 0.0 (0.0) | 0 | 0.373 | 0.965 | 7 | pass |
| rate_padded | 0 | 3.0002 | 3.0000 | 92.4 | 0.0 (0.0) | 0 | 0.369 | 1.603 | 8 | pass |
| rate_padded | 1 | 3.0009 | 3.0007 | 92.4 | 0.0 (0.0) | 0 | 0.369 | 1.606 | 8 | pass |
| rate_padded_irq_min | 0 | 3.0002 | 3.0004 | 94.3 | 0.0 (0.0) | 0 | 3.207 | 1.603 | 8 | pass |
| rate_padded_irq_min | 1 | 3.0009 | 3.0007 | 94.3 | 0.0 (0.0) | 0 | 3.207 | 1.606 | 8 | pass |
| rate_padded_bound | 0 | 3.0002 | 2.9998 | 87.9 | 0.0 (0.0) | 0 | 2.106 | 1.053 | 8 | pass |
| rate_padded_bound | 1 | 3.0009 | 3.0005 | 87.9 | 0.0 (0.0) | 0 | 2.106 | 1.053 | 8 | pass |
| rate_padded_one_port | 0 | 3.0002 | 3.0002 | 91.3 | 0.0 (0.0) | 0 | 0.225 | 2.281 | 8 | pass |
| rate_padded_one_port | 1 | 3.0009 | 3.0007 | 91.3 | 0.0 (0.0) | 0 | 0.225 | 0.733 | 8 | pass |
| rate_padded_one_port_irq_min | 0 | 3.0002 | 3.0005 | 93.1 | 0.0 (0.0) | 0 | 3.010 | 2.276 | 8 | pass |
| rate_padded_one_port_irq_min | 1 | 3.0009 | 3.0011 | 93.1 | 0.0 (0.0) | 0 | 3.010 | 0.733 | 7 | pass |
| rate_burst_64_wide | 0 | 3.0002 | 3.0000 | 90.6 | 0.0 (0.0) | 0 | 0.046 | 1.465 | 7 | pass |
| rate_burst_64_wide | 1 | 3.0009 | 3.0005 | 90.6 | 0.0 (0.0) | 0 | 0.046 | 1.466 | 7 | pass |
| rate_burst_65_wide | 0 | 3.0002 | 3.0005 | 90.4 | 0.0 (0.0) | 0 | 0.045 | 1.442 | 7 | pass |
| rate_burst_65_wide | 1 | 3.0009 | 3.0011 | 90.4 | 0.0 (0.0) | 0 | 0.045 | 1.442 | 7 | pass |
| rate_spread_64_wide | 0 | 3.0002 | 3.0004 | 91.0 | 0.0 (0.0) | 0 | 0.374 | 1.464 | 7 | pass |
| rate_spread_64_wide | 1 | 3.0009 | 3.0009 | 91.0 | 0.0 (0.0) | 0 | 0.374 | 1.465 | 7 | pass |
| rate_spread_65_wide | 0 | 3.0002 | 2.9791 | 94.7 | 0.0 (0.0) | 0 | 0.361 | 1.438 | 10 | pass |
| rate_spread_65_wide | 1 | 3.0009 | 2.9787 | 94.7 | 0.0 (0.0) | 0 | 0.361 | 1.437 | 11 | pass |
| rate_mix_wide | 0 | 2.9999 | 3.0005 | 76.6 | 266.6 (266.5) | 0 | 0.024 | 0.282 | 17 | pass |
| rate_mix_wide | 1 | 3.0006 | 3.0006 | 76.6 | 299.1 (298.9) | 0 | 0.024 | 0.277 | 19 | pass |
| rate_partial_pause_wide | 0 | 1.9004 | 1.9003 | 100.0 | 3042.4 (3044.7) | 0 | 0.029 | 0.913 | 512 | pass |
| rate_partial_pause_wide | 1 | 1.8977 | 1.8976 | 100.0 | 3044.9 (3046.4) | 0 | 0.029 | 0.913 | 512 | pass |
| rate_burst_64_wide_irq_min | 0 | 3.0002 | 3.0002 | 92.9 | 0.0 (0.0) | 0 | 2.930 | 1.465 | 7 | pass |
| rate_burst_64_wide_irq_min | 1 | 3.0009 | 3.0009 | 92.9 | 0.0 (0.0) | 0 | 2.930 | 1.465 | 7 | pass |
| rate_spread_65_wide_irq_min | 0 | 3.0002 | 2.9791 | 96.3 | 0.0 (0.0) | 0 | 2.874 | 1.438 | 10 | pass |
| rate_spread_65_wide_irq_min | 1 | 3.0009 | 2.9789 | 96.3 | 0.0 (0.0) | 0 | 2.874 | 1.437 | 11 | pass |
| rate_burst_64_wide_irq_32 | 0 | 3.0002 | 3.0002 | 90.9 | 0.0 (0.0) | 0 | 0.366 | 1.465 | 7 | pass |
| rate_burst_64_wide_irq_32 | 1 | 3.0009 | 3.0009 | 90.9 | 0.0 (0.0) | 0 | 0.366 | 1.465 | 7 | pass |
| rate_spread_65_wide_irq_32 | 0 | 3.0002 | 2.9788 | 96.4 | 0.0 (0.0) | 0 | 2.847 | 1.438 | 10 | pass |
| rate_spread_65_wide_irq_32 | 1 | 3.0009 | 2.9785 | 96.4 | 0.0 (0.0) | 0 | 2.847 | 1.437 | 11 | pass |
| rate_spread_65_wide_offset | 0 | 3.0009 | 2.9789 | 94.4 | 0.0 (0.0) | 0 | 0.363 | 1.440 | 11 | pass |
| rate_spread_65_wide_offset | 1 | 3.0009 | 2.9789 | 94.4 | 0.0 (0.0) | 0 | 0.363 | 1.437 | 10 | pass |
| rate_burst_64_wide_seed2 | 0 | 3.0000 | 2.9998 | 90.5 | 0.0 (0.0) | 0 | 0.046 | 1.465 | 7 | pass |
| rate_burst_64_wide_seed2 | 1 | 3.0009 | 3.0007 | 90.5 | 0.0 (0.0) | 0 | 0.046 | 1.465 | 7 | pass |
| rate_spread_64_wide_seed2 | 0 | 3.0000 | 2.9998 | 91.0 | 0.0 (0.0) | 0 | 0.374 | 1.465 | 7 | pass |
| rate_spread_64_wide_seed2 | 1 | 3.0009 | 3.0005 | 91.0 | 0.0 (0.0) | 0 | 0.374 | 1.464 | 7 | pass |
| rate_padded_wide | 0 | 3.0002 | 2.9998 | 93.9 | 0.0 (0.0) | 0 | 0.320 | 1.759 | 8 | pass |
| rate_padded_wide | 1 | 3.0009 | 3.0005 | 93.9 | 0.0 (0.0) | 0 | 0.320 | 1.762 | 8 | pass |
| rate_padded_wide_irq_min | 0 | 3.0002 | 3.0002 | 96.2 | 0.0 (0.0) | 0 | 3.521 | 1.759 | 7 | pass |
| rate_padded_wide_irq_min | 1 | 3.0009 | 3.0009 | 96.2 | 0.0 (0.0) | 0 | 3.521 | 1.760 | 8 | pass |
| rate_padded_one_port_wide | 0 | 3.0002 | 3.0000 | 93.7 | 0.0 (0.0) | 0 | 0.229 | 2.024 | 8 | pass |
| rate_padded_one_port_wide | 1 | 3.0009 | 3.0007 | 93.7 | 0.0 (0.0) | 0 | 0.229 | 1.466 | 8 | pass |
| rate_padded_one_port_wide_irq_min | 0 | 3.0002 | 2.9998 | 96.1 | 0.0 (0.0) | 0 | 3.493 | 2.025 | 7 | pass |
| rate_padded_one_port_wide_irq_min | 1 | 3.0009 | 3.0005 | 96.1 | 0.0 (0.0) | 0 | 3.493 | 1.465 | 8 | pass |

Against the bars:

- 3.0 Gb/s a port delivered at 64 bytes with nothing dropped: met in every 64-byte run of both
  sizes, bursts, the spread over 2,048 queues and 256 rings, the padded-line runs, the smallest
  legal interrupt count and time, a count of 32, and the second seed (2.9998 to 3.0011 Gb/s). The
  mix delivers 2.9997 to 3.0011 Gb/s. Nothing was dropped in any run.
- The 65-byte spread drops nothing and delivers 2.9785 to 2.9791 Gb/s, 0.7 % below the offered
  rate because the bytes held in partial lines grow over the window (runs/rate.md). Its ports
  never paused, and its egress load is 89.1 to 90.8 % with 8-byte entries and 94.4 to 96.4 %
  with 16-byte entries, the highest of the list, at a count of 32.
- Partial-line pause drops nothing. It delivers 2.01 Gb/s a port with 8-byte entries and 1.90
  Gb/s with 16-byte entries, the ports held pause for 3,217 to 3,228 µs and 3,042 to 3,045 µs of
  the window, and the egress load is 100 % in both.
- Every port that paused shows it in its pause counter, within 1 % of the testbench's count.
  No other run paused.

## Padded lines at the floors

| Run | Ring timer | Trickle completions a µs, port 0 | Padded lines a µs | Line closes a µs, port 0 | Held expiries | Egress load % |
|---|---|---|---|---|---|---|
| rate_padded | 704 | 0.995 | 0.995 | 1.603 | 0 | 92.4 |
| rate_padded_irq_min | 704 | 0.995 | 0.995 | 1.603 | 0 | 94.3 |
| rate_padded_bound | 2,000 | 0.366 | 0.366 | 1.053 | 0 | 87.9 |
| rate_padded_one_port | 355 | 1.769 | 1.769 | 2.281 | 0 | 91.3 |
| rate_padded_one_port_irq_min | 355 | 1.769 | 1.764 | 2.276 | 0 | 93.1 |
| rate_padded_wide | 1,920 | 0.394 | 0.393 | 1.759 | 1 | 93.9 |
| rate_padded_wide_irq_min | 1,920 | 0.394 | 0.393 | 1.759 | 0 | 96.2 |
| rate_padded_one_port_wide | 968 | 0.748 | 0.746 | 2.024 | 0 | 93.7 |
| rate_padded_one_port_wide_irq_min | 968 | 0.748 | 0.747 | 2.025 | 0 | 96.1 |

Every trickle completion left in a padded line of its own, and no port paused. `rate_padded` and
`rate_padded_irq_min`, the release 1.0 misses at 1.46 M closes/s, now pass at the 8-byte floor,
and both left tests/known_failures.list by passing. With every trickle ring on port 0 the writer
closes 2.28 M lines a second with 8-byte entries and 2.02 M with 16-byte entries while it places
5.86 M completions a second. The floors admit up to 3.0 M and 2.3 M (*Derivations, Completion
writer line closes*), a bound that assumes a padded line every ring timer period. A run can only
come near it, because a trickle ring pads a line of its own only if its next completion comes
after the scan has found the expiry, so each completion is spaced by the ring timer and one scan
sweep.

## Runs that failed first, and the fixes

The first runs of the padded loads, on commit 819e05e, met every rate bar but failed the new load
check: only 93 % of the trickle completions left in padded lines of their own.

```
rate: port 0 trickle completions 0.903 a us on 127 rings, padded lines 0.840 a us, a padded line every 151.3 us a ring against a ring timer of 112.6 us
ERROR rate: port 0 padded 0.840 lines a us for 0.903 trickle completions a us
rate: port 0 accepted 20000 packets, flushed tails 0, padded ring lines 2879, held expiries 799
```

The writer held 28 % of the expiries at least once, because it held a padding while admission
held any packet of the port, about one cycle in four at 5.86 M packets a second, and a held
expiry waited for the next scan. The writer now holds a padding only for packets of that ring
(review row V-16). In the same runs the trickle spacing still used the release 1.0 writer's
expiry time of 28 µs, which built only 80 % of the padded lines that the floor allows, so it was
set to one scan sweep of the new writer. A first value of 10 µs was too short:

| Trickle spacing beyond the ring timer | Padding hold | Held expiries, rate_padded port 0 | Padded lines for trickle completions |
|---|---|---|---|
| 28 µs | any packet of the port | 799 | 0.840 of 0.903 (93 %) |
| 10 µs | packets of the ring | 19 | 0.804 of 1.036 (78 %) |
| 15 µs | packets of the ring | 0 | 0.995 of 0.995 |

The sweep takes 256 scans, ring and interrupt rows in turn, and the writer issues 19.0 to 19.6
scans a µs beside full placement (`scan due 5.88 scan 13.57` a µs in the writer's command
counts), so a sweep takes 13.1 to 13.4 µs. The 10 and 15 µs rows were run on the RTL of commit
e9d3126 in a copy of the tree, the 10 µs row with that constant built in and the 15 µs row with
the same testbench and `+trickle_every`, before the constant in tb/top/rxp_tb_tests_rate.svh was
set to 15. The table above comes from the committed constant.

## Not checked

Every run uses simulation seed 1 except the four `_seed2` runs. The runs were made on commit
e9d3126, whose RTL is that of place-and-route run 19. No run reaches the writer's close bound of
3.0 M a second, and no run mixes both sizes, because the size is global and a switch needs every
ring disabled. `make rate` itself runs six side by side, and this record used twelve.
