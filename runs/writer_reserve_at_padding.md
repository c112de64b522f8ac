# Reservation in the padding cycle, writer unit testbench

The writer pads an expired ring line only if no reservation for that ring arrives in the same
cycle, because the reserved completion needs one of the slots that the padding would fill. The
unit testbench had no directed case of that cycle. The step `test_reserve_at_padding` of
tb/unit/cpl/tb_completion.sv now makes it in both completion sizes, with a ring timer of 20
ticks on ring 16 (one line larger than a full line) and ring 17.

Each round leaves one full line of ring 16 unconsumed and opens the next line two entries short,
so the padding needs every free slot. The step watches the evaluate stage (`pad_fit_e` and
`ring_e`) and raises `reserve_valid` in the cycle in which ring 16 could be padded.

| Reservation for | Expected | 8-byte run | 16-byte run |
|---|---|---|---|
| ring 16 | no line within a scan and 100 cycles, the held-expiry counter moves, the padded line holds the reserved completion | line sent 648 cycles later with 7 completions | 649 cycles later with 3 completions |
| ring 17 | ring 16 padded at once, the held-expiry counter stays | line sent 25 cycles later with 6 completions | 25 cycles later with 2 completions |

The bench model checks entry order, addresses, interrupts and that no unconsumed entry is
overwritten, and `check_stats` closes the step. `python3 scripts/run_units.py cpl` passes on
the RTL of release 1.1 (commit 3a1f348, whose writer is unchanged since e9d3126).

To see the step fail, a scratch copy of the repository had `!arriving` taken out of the padding
decision. The step then failed in both sizes and nothing else did:

```
ERROR at cycle 28961: 38 completion lines, expected 37 (reservation for ring 16 in its padding cycle)
ERROR at cycle 28961: expiry held by a reservation in its cycle not counted
ERROR at cycle 28961: ring 16 line with 6 completions after a reservation for ring 16, expected 7
ERROR at cycle 78961: not settled: 0 queued, 0 stored, 228 placed of 229, 0 discarded of 0
FAIL tb_completion: 10 errors
```

The padded line took the reserved slot, and the reserved completion never found one (228 placed
of 229), which is the loss that the rule prevents.

Calling the step from the bench's main sequence made Verilator 5.046 emit C++ that does not
compile (`'__Vfork_11__sync' was not declared in this scope`), the fault of the control unit
testbench in runs/bringup_guide.md. The step runs in an `initial` process of its own, started and
awaited by the sequence through two events.

## Release 1.2

The figures above are those of release 1.1's writer, whose 512-cycle sweep found an expiry at
most one scan after its time. Since commit d8a7102 the deadline search flags an expiry within
one pass of 32 cycles, and the step waits for the timer plus 8 passes and 200 cycles before it
raises the reservation. The whole writer testbench, this step included, passes in the runs of
runs/writer_search.md.
