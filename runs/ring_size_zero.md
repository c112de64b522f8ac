# Completion writer: completions for a ring of size 0

The completion writer discards a completion for a ring of size 0 and counts it
in counter 6 of its statistics (*Specification, Completions* and
*Specification, Statistics*). Until now no testbench sent such a completion.
Three steps at the end of the unit testbench (tb/unit/cpl/tb_completion.sv)
now cover the rule:

| Step | What it checks |
|---|---|
| a ring sized and then set back to size 0 | Ring 12 (8 entries) writes one line and interrupts, the host consumes it, and size 0 is written. The size and tail then read 0, and neither ring 12 nor the never-sized ring 127 shows room. |
| completions for rings of size 0 are discarded among other rings' completions | 26 events behind a held line count: 8 each for rings 10 and 11, 6 for ring 12, 4 for ring 127, interleaved. Nothing is placed or discarded while they are held. After the release, the lines of ring 11 and then ring 10 are written whole and in order, 16 completions are placed and exactly 10 are discarded. |
| a discard at the head while the events behind it wait | Discards for rings 127 and 12 at the head are released alone, and exactly 2 are counted with nothing placed. The rest then follow, with one line for ring 10 and 2 more discards. The tails of rings 12 and 127 still read 0, and only rings 10 and 11 interrupt. |

Every line frame is checked against the host model, which fails any line for a ring
of size 0. The ring timer is 0 during these steps, so that a stalled line
shows up as a missing line and is not padded. It is set back to 20 ticks afterwards.

## Runs

`BUILD=.../b bash tb/unit/cpl/run.sh` passes. The run takes 12 s through
`scripts/run_units.py cpl`, and simulated time grows from 234 µs to 278 µs.

Faults were planted in copies of rtl/cpl/rxp_completion.sv, one copy per fault:

| Fault | Change | Result | First error |
|---|---|---|---|
| discard keeps the queue | `wait_pop` without `discarded` | FAIL, 9 errors | `ERROR at cycle 26953: 0 completion lines, expected 1` |
| discard not counted | `discarded` replaced by `1'b0` in `stat_step` | FAIL, 3 errors | `ERROR at cycle 24357: 0 completions discarded after release, expected 10` |
| placement ignores the size | `producer_a.size_log2 != 4'd0` removed from `placed_a` | PASS (equivalent) | none |
| size-0 ring keeps its slots | as above, and a size write of 0 keeps `free` | FAIL, 8 errors | `ERROR at cycle 24357: 608 completions placed after release, expected 602` |

With the stuck head, the writer repeats the discard of the same event, so its
counter runs away (760 against 10) while the rings behind it receive nothing.
The third fault is equivalent. A ring of size 0 always has 0 free slots,
because a size write sets the free count to the new size and a head write on
such a ring either is ignored or yields 0, so `free != 0` alone keeps the
ring out. The fourth fault lets ring 12 take its 8 completions, and the host
model then reports `line for disabled ring 12`, a tail of 8 and an interrupt
from ring 12.

The writer now decides the pop a stage early (`pop_e`), and the testbench checks in every cycle
that `wait_pop` equals the placement outcome it stands for. The first fault, planted in that form
(`pop_e` without the size-0 term), fails the check at once:

```
ERROR at cycle 23971: wait_pop 0 against the placement outcome
```

## Not covered

The unit testbench builds with Verilator only. Icarus rejects it, before and after
this change, at the unpacked line structure. The steps do not send a
completion for a ring whose size is changed while that completion waits, because the
specification forbids that write (*Specification, Ring state*). The counters
are read from the unit's statistics vector, not over the port bus. The
top-level testbench was not run, because it does not include this file.

## Top level

A top-level test, `ring_size_zero` (tb/top/rxp_tb_tests_rings.svh), now sends traffic to
queues whose completion ring has size 0, next to queues on sized rings, on both ports. Each
port uses rings 0 (1,024 entries), 1 (512) and 2 (256), and leaves ring 5 at size 0. Queues 10
and 11 map to ring 0, 12 to ring 1, 13 to ring 2, and 14 and 15 to ring 5. The first round sends
150 packets a port, interleaved over the six queues, of 64 to 600 bytes with every seventh a
whole number of lines, so tails, timer flushes and padded ring lines all occur. Once the egress
is quiet, queue 13 is disabled, ring 2 is set back to size 0 and queue 13 is enabled on it again.
A second round of 150 packets a port follows with rings 2 and 5 both at size 0.

A ring of size 0 never shows room to admission (*Specification, Pages and admission* and
*Ring reservation and the ring timer*), so every packet of its queues is dropped and counted,
and the completion writer never receives a completion for it. The discard counter (completion
writer counter 6) must therefore stay at the number of packets admitted on such a ring, which
is 0. The writer's discard path is reachable at the top level only when admission is wrong.

| Check | How |
|---|---|
| size-0 ring packets dropped | every packet whose ring was at size 0 when its op was issued is a drop op, and the port's dropped counter (admission counter 1) moved by exactly the drops |
| no ring line, no interrupt | no completion line and no interrupt frame of a ring sent while it was at size 0 |
| other rings in order and complete | the reference model compares every ring word for word in release order, and its interrupts |
| discard and placement counters | port counters 22 (discarded by a ring of size 0) and 16 (placed in a line) read over the register path, against the test's own count |
| register view | RING_SIZE and RING_TAIL read 0 for both size-0 rings, and ACTIVE_RINGS reads 6 and then 4 |
| host data | the reference model checks every line, the per-queue accepted and dropped counts and the page releases |

The reference model now knows the size history of a ring. A ring set back to size 0 keeps the
size that it had before, and the time of the write. A packet admitted on a ring that was at size
0 at its op is an error, its completion is not expected in any ring, and a drop on such a ring
is not reported as a drop with room.

### Runs

`scripts/run_tests.py --list full --tests ring_size_zero,smoke` passes, with `ring_size_zero`
in 35 to 40 s of wall time on a shared machine (929 µs simulated), so it is in the CI list. Seeds 2
and 3 pass as well. Because the reference model changed, eight tests that use rings, counters
and dropping queues were run too, and all behave as listed: smoke_corrupt_host (fails as it
must), exhausted_queue, many_queues, stats_counts, bringup_posts, irq_by_time, irq_by_count and
flush_storm. That run used the build before a last edit of the model that removed an unused
count, after which `ring_size_zero` and `smoke` were built and run again and pass.

```
[896260 ns] ring_size_zero: port 0 sent 109 packets to rings of size 0, 191 placed, 109 dropped, 0 discarded
[899140 ns] ring_size_zero: port 1 sent 137 packets to rings of size 0, 163 placed, 137 dropped, 0 discarded
10 passed, 0 failed
```

Faults were planted in a copy of the tree, each behind its own plusarg in one build.

| Fault | Change | Result | First error |
|---|---|---|---|
| discard not counted | `discarded` masked in `stat_step` | PASS (not reachable) | none |
| discard keeps its event | `pop_e` without its size-0 term | PASS (not reachable) | none |
| size write of 0 taken as 3 | `size_write` clamps 0 to 3 as it does 1 and 2 | FAIL, 5 checks | `ERROR after the size write: ring 2 size reads 3, expected 0` |
| admission ignores the room bit | `accept` without `room` (rxp_admission.sv) | FAIL, 2 checks | `ERROR port 0: 129 of 129 packets for rings of size 0 not dropped, the first is packet 5` |
| as above, and the discard not counted | both | FAIL, 2 checks | as above, then `ERROR port 0: 0 completions discarded by a ring of size 0, expected 129` |
| as above, and `pop_e` without its size-0 term | both | FAIL, 4 checks | `ERROR ring 2: no completion line before it is set back to size 0` |

The first two faults pass, because admission never lets a completion for a ring of size 0
reach the writer. They are caught in the completion writer's unit testbench. With admission
ignoring the room bit the writer discards 129 and 132 completions and counts exactly those,
so its discard path works at the top level. Without the size-0 term in `pop_e`, the first
discard stays at the head, the counter runs to 8,208, and no ring receives a line.

### Not covered

A completion that waits while its ring is set to size 0 is not sent, because the specification
forbids that write (*Specification, Ring state*). Ring heads are never written, so no ring wraps
or fills. The full list was run once after the merge: 86 of 86 lines behave as listed, `ring_size_zero`
included.
