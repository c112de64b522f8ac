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
