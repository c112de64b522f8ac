# Full-rate runs at 2,048 queues

The rate runs drive both ingress ports at 3 Gb/s of payload through the real top level, with the
bit-level lanes, the bridge model and its host memory. Each run sends 20,000 packets a port and
measures over the middle 80 % of them (from the 2,000th to the 18,000th packet a port). At the
end the reference model compares host memory and every completion ring word for word. You start
them with `make rate`, which builds an optimized testbench (`-O2`) in `build/rate` and runs three
tests side by side. scripts/run_rate.py prints one table row per port and fails a run with a
failed check, a figure that cannot be read or an exit other than zero.

The packet engines pace packets by their payload, so a 64-byte packet starts every 170.67 ns
(25.6 of the link's 150 M words/s) and a 65-byte packet every 173.33 ns. The schedule runs on
simulated time, so the ±300 ppm clock offsets of the lanes do not change the offered rate.

| Run | Traffic | Settings |
|---|---|---|
| rate_burst_64, rate_burst_65 | one queue and one ring a port, fixed size | ring of 32,768 entries, timeout 1,278 ticks |
| rate_spread_64, rate_spread_65 | every queue of both ports drawn at random, fixed size | 256 rings of 4,096 entries, ring timer 492 ticks (the floor for 256 rings), timeout 4,000 ticks |
| rate_mix | 32 queues a port drawn at random, 80 % of 64 to 255 bytes, 15 % of 256 to 1,518, 4 % of 1,519 to 4,096 and 1 % of 4,097 to 9,216 (mean about 440 bytes), 16 KB pages | 8 rings a port, timeout 3,000 ticks |
| rate_partial_pause | 65-byte packets in turn over all 1,024 queues of each port | 4 rings a port, timeout 1,278 ticks, so every tail is flushed before its queue comes round |

Every run sets the interrupt count to 256 and the interrupt time to 4,000 ticks, which keeps the
end-of-run interrupt check short.

## Cause and fix

The first full-length runs stopped. rate_burst_64 sent 4,701 packets a port and rate_spread_64
6,369 and 6,598, after which both ports stayed paused with nothing moving. The state probe showed
the completion writer holding 512 events with `head_stable` low and the accepted line count 526
lines past the head event, so nothing was waiting for the bridge:

```
rate: state: pause 11, packet FIFO 877 877 words, descriptors 105 105
rate: state: packer streaming 11, completion queue 14 14, line valid 00 ready 11
rate: state: writer 0 events 512, head stable 0 released 1 seq 4064, lines accepted 4590, ring lines waiting 0, ...
```

The event buffer of the completion writer has 512 entries and 9-bit pointers, and `cpl_ready`
allows the 512th entry. The write pointer then equals the read pointer, `wait_out_valid` reads the
full buffer as empty, no head is ever copied, and the writer, the packer and both ports stop for
good. The buffer now judges validity from its entry count (rtl/cpl/rxp_completion.sv, line 174).

With that fixed, the buffer filled without stopping, which showed that the writer places fewer
completions than arrive. A 6,000-packet burst at 64 bytes placed 5.30 completions a µs against
5.86 arriving, and the buffer reached 512 at about 4,800 packets, with the packer's completion
queue at 14 of 16, so a longer run would pause the ports. The command probe gave the reason:

```
rate: port 0 completion writer commands a us: reserve 5.86 place 5.30 line 0.66 accept 0.66 scan due 4.65 scan 10.88 ...
```

The writer starts one command every other cycle. A ring scan (`CMD_SCAN_RING`) is a closer, like a
place, and only one closer may be in flight, for six cycles. Between two places the head needs
three cycles to settle and the ring row is held by the reservation, and the scan source of lowest
priority filled those spare issue slots with 10.9 scans a µs. Half of them are ring scans, which
took the closer slot just before the next place could go, so a place cost about 18 cycles against
the 16 available at 64 bytes. The same happened with 256 rings, where the padded lines add their
own line commands. Spare-slot scans now wait while a released completion is at the head (same file,
lines 358 to 362). The scans that fall due after eight cycles still run, at about 7 a µs with 2 a µs more in
spare slots, which sweeps the 128 rings in about 28 µs under load, inside the 49 µs that the
specification gives.
After the fix the writer places every completion as it arrives, and the buffer holds at most 9
events in a burst and 78 with 256 rings.

RTL lines changed, all in rtl/cpl/rxp_completion.sv:

| Line (new file) | Change |
|---|---|
| 174 to 175 | `wait_out_valid <= wait_rd_next != wait_wr;` replaced by a comment line and `wait_out_valid <= wait_count != 10'(wait_pop);` |
| 358 to 361 | two comment lines, `wire scan_spare = scan_ok && !(wait_count != 0 && head_released);` and a blank line added |
| 362 | `assign ready = {scan_ok, ...` now begins `assign ready = {scan_spare, ...`, the rest unchanged |

The completion writer unit testbench (tb/unit/cpl/run.sh, with its lint and read_slang steps)
passes with both changes. The changes were not timed out of context.

## Results

The figures below come from `make rate` on commit 9701a63 (the completion-writer changes above,
the checker of runs/completion_checks.md, and the pause allowance below). All six runs pass every
check, host memory and every completion ring word for word included. Drops count admission
drops, packer drop ops, packets lost for FIFO room or with a bad CRC, and packets lost at the
engine. Fills are the highest seen over the whole traffic period.

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us | Drops | Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 13 | 2 | 9 | 108 | pass |
| rate_burst_64 | 1 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 14 | 2 | 8 | 108 | pass |
| rate_burst_65 | 0 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_burst_65 | 1 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_spread_64 | 0 | 3.0000 | 2.9998 | 87.1 | 56.2 | 0.0 | 0 | 13 | 2 | 93 | 122 | pass |
| rate_spread_64 | 1 | 3.0000 | 2.9996 | 87.1 | 56.2 | 0.0 | 0 | 13 | 2 | 76 | 122 | pass |
| rate_spread_65 | 0 | 3.0000 | 2.9783 | 91.3 | 59.9 | 0.0 | 0 | 24 | 3 | 22 | 122 | pass |
| rate_spread_65 | 1 | 3.0000 | 2.9781 | 91.3 | 59.9 | 0.0 | 0 | 18 | 4 | 22 | 122 | pass |
| rate_mix | 0 | 2.9997 | 2.9996 | 76.7 | 56.2 | 326.0 | 0 | 1137 | 39 | 15 | 141 | pass |
| rate_mix | 1 | 3.0000 | 2.9999 | 76.7 | 56.2 | 381.7 | 0 | 1150 | 40 | 14 | 141 | pass |
| rate_partial_pause | 0 | 2.0086 | 2.0062 | 100.0 | 74.2 | 4060.6 | 0 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause | 1 | 2.0142 | 2.0138 | 100.0 | 74.4 | 4061.9 | 0 | 880 | 56 | 512 | 122 | pass |

rate_mix keeps 3 Gb/s on both ports, with page-end splits on 32 queues and no drop, and pauses
for about 1.5 % of the time. Every pause falls on a packet above 6,912 bytes. The ingress commits
a packet only after its CRC, so such a packet alone puts the FIFO past the pause threshold of 864
used words (1,152 words for 9,216 bytes), and pause stays up until the packer has read the
committed packet back below it. This follows from the pause rule of the formats chapter. The
rate check therefore allows pause while a packet above the threshold was sent within the last
15 µs (9,216 bytes leave the FIFO in 12.3 µs at 6 Gb/s), fails on any other pause, and holds
the offered and delivered rates to 3 Gb/s over the time the port was not paused. A first run of
the check without that allowance failed rate_mix.

The egress load is the share of egress cycles that carry a frame word or a trailer. At 64 bytes
with full completion lines it is 82.2 %, against the derived 80.2 %, because link packets close
early when no frame follows at once (trailers take 3.0 % of the link instead of 1.1 %) and control
frames take the rest. With 256 rings at the smallest ring timer the padded completion lines raise
it to 87.1 % (2.30 completion lines a µs against 1.46 when full), and 65-byte packets with some
flushed tails to 91.2 %. The link replayed nothing in any run, and the replay buffer never held
more than 122 of its 2,560 words or 6 of its 61 link packets.

In rate_spread_65 the delivered figure is 0.7 % below the offered one because the bytes held in
partial lines grow during the window. Each of the 1,024 queues of a port gains one byte of tail
per packet until its line completes or is flushed, and a queue gets only about 18 packets in the
run. The ports never paused, the packet FIFO held at most 20 words and the writer at most 23
events, so the port keeps up.

rate_partial_pause leaves every packet in a flushed tail (20,000 tails a port), so each packet
costs two line frames. The egress link is then full (100.0 %, 15.5 line frames and 0.97
completion lines a µs). Completion lines yield to line frames, so the writer's 512 events and its
15 unaccepted ring lines fill, the packer waits for completion room, and pause holds both ports to
about 2.0 Gb/s. Nothing was dropped. The highest packet FIFO fill was 880 words, well inside the
2,048 and 16 words above the pause threshold of 864 used words.

```
rate: port 0 pause 81.21 % of the window (3369.7 us), 62.73 % of the run (4066.0 us)
rate: port 0 drops admission 0 packer 0 ingress room 0 crc 0 cut 0 engine 0
rate: egress load 100.0 % (derived 80.2 % at 64 bytes with full completion lines), trailers 1.4 %, ...
```

Before and after, per run:

| Run | Before the fixes | After |
|---|---|---|
| rate_burst_64 | stopped after 4,701 packets a port, writer holding 512 events, ports paused for good | 3.000 Gb/s a port delivered, no pause, at most 9 events, every check passes |
| rate_burst_65 | stopped sending after about 4,000 packets a port (run cut short) | 3.000 Gb/s a port, no pause, every check passes |
| rate_spread_64 | stopped after 6,369 and 6,598 packets | 3.000 Gb/s a port, no pause, every check passes |
| rate_burst_64, 6,000 packets, buffer fix only | | writer places 5.30 a µs against 5.86, 512 events, packer completion queue at 14 of 16 |
| rate_spread_65, rate_mix, rate_partial_pause | not run before the fixes | as in the results table |

## Rerun on the final RTL

`make rate` was run again on the RTL of commit 47cd3ea (every fix of this round: the head check,
packer resets, the replay pointer, the lane-driver race) with the rate monitor's null-handle guard
of commit a143c5a. All six runs pass every check, host memory and every ring word for word
included, with the same figures to within the run-to-run spread. A first attempt of this rerun
(without the guard) stopped every run on a null packet handle in the pause monitor, which the
-O2 build evaluated inside one condition; the guard is now a nested test.

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us | Drops | Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 13 | 2 | 9 | 108 | pass |
| rate_burst_64 | 1 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 13 | 2 | 8 | 108 | pass |
| rate_burst_65 | 0 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_burst_65 | 1 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_spread_64 | 0 | 3.0000 | 2.9998 | 87.0 | 56.2 | 0.0 | 0 | 14 | 2 | 89 | 122 | pass |
| rate_spread_64 | 1 | 3.0000 | 2.9998 | 87.0 | 56.2 | 0.0 | 0 | 13 | 2 | 89 | 122 | pass |
| rate_spread_65 | 0 | 3.0000 | 2.9778 | 91.2 | 59.7 | 0.0 | 0 | 18 | 3 | 23 | 122 | pass |
| rate_spread_65 | 1 | 3.0000 | 2.9783 | 91.2 | 59.8 | 0.0 | 0 | 18 | 4 | 21 | 122 | pass |
| rate_mix | 0 | 3.0027 | 2.9998 | 76.7 | 56.2 | 348.9 | 0 | 1150 | 38 | 16 | 140 | pass |
| rate_mix | 1 | 2.9992 | 3.0008 | 76.7 | 56.3 | 408.3 | 0 | 1151 | 39 | 15 | 140 | pass |
| rate_partial_pause | 0 | 2.0112 | 2.0109 | 100.0 | 74.2 | 4060.5 | 0 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause | 1 | 2.0096 | 2.0094 | 100.0 | 74.2 | 4040.7 | 0 | 880 | 56 | 512 | 122 | pass |

## Rerun after the timing changes of runs 10 to 15

The timing changes of this round move admission's flush candidate, its busy compare and the
descriptor slice, so `make rate` was run again (`scripts/run_rate.py --build build/rate14`). The
testbench was built from the tree of commit c2a947a before its last RTL edit, the head check's
size bit taken with a mask instead of a bit select, which gives the same value in every cycle.
All six runs pass every check, host memory and every ring word for word included, with the same
figures as before to within the run-to-run spread.

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us | Drops | Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 13 | 2 | 9 | 108 | pass |
| rate_burst_64 | 1 | 3.0000 | 3.0000 | 82.2 | 56.2 | 0.0 | 0 | 13 | 2 | 8 | 108 | pass |
| rate_burst_65 | 0 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_burst_65 | 1 | 3.0000 | 3.0000 | 82.0 | 56.2 | 0.0 | 0 | 15 | 2 | 8 | 116 | pass |
| rate_spread_64 | 0 | 3.0000 | 2.9998 | 87.0 | 56.2 | 0.0 | 0 | 14 | 2 | 89 | 122 | pass |
| rate_spread_64 | 1 | 3.0000 | 2.9998 | 87.0 | 56.2 | 0.0 | 0 | 13 | 2 | 89 | 122 | pass |
| rate_spread_65 | 0 | 3.0000 | 2.9773 | 91.2 | 59.7 | 0.0 | 0 | 24 | 3 | 22 | 122 | pass |
| rate_spread_65 | 1 | 3.0000 | 2.9780 | 91.2 | 59.8 | 0.0 | 0 | 19 | 4 | 25 | 122 | pass |
| rate_mix | 0 | 3.0027 | 2.9998 | 76.7 | 56.2 | 348.9 | 0 | 1150 | 38 | 16 | 140 | pass |
| rate_mix | 1 | 2.9992 | 3.0008 | 76.7 | 56.3 | 408.3 | 0 | 1151 | 39 | 15 | 140 | pass |
| rate_partial_pause | 0 | 2.0171 | 2.0169 | 100.0 | 74.5 | 4043.7 | 0 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause | 1 | 2.0039 | 2.0037 | 100.0 | 74.0 | 4089.0 | 0 | 880 | 56 | 512 | 122 | pass |

## What failed or was not checked

- The first full-length runs of rate_spread_65 and rate_partial_pause failed the completion ring
  and interrupt checks. Both were the checker faults of runs/completion_checks.md; with the
  corrected checker both pass.
- The rate check was seen to fail on a bad input: rate_burst_64 with `+rate_gbps=2.8` reports
  offered and delivered below 3.0 Gb/s on both ports and fails. scripts/run_rate.py was seen to
  fail on a log with the delivered lines and the second half removed, naming every figure that
  cannot be read. The check that a paused run must pause has not been seen to fail.
- The stall watchdog (no packet for 200 µs while packets wait) found the deadlock above.
- The writer still has a thin margin at 64 bytes. A released completion waits at its head in about
  74 % of cycles, mostly for the closer slot (35 %), so the other closers (line commands and due
  scans) must not grow. No run covers 16-byte completions.
- Each run uses one seed (1). The lane clocks differ by up to ±300 ppm and carry the default
  lane jitter, but no run adds clock drift.
- Every rate run sets the interrupt count to 256 and the interrupt time to 4,000 ticks, which keeps
  the end-of-run interrupt check short.
