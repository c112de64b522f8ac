# Port-bus answers and scanner reads cut by a domain reset

Two top-level tests in tb/top/rxp_tb_tests_cutoff.svh check the two reset rules that the
documents give for work caught in flight: the rule in *Interface, Requests that meet* that a later
register request never takes the answer of a port-bus access cut off by a control reset, and the
rule in *Receive packer specification, Resets* that a timer-scanner row being read when a packer
reset begins is checked against its own time stamps after the reset. All runs used Verilator 5.046
on the tree of commit 2cf3bab with the new test file, seed 1 unless stated.

## reset_control_port_answer

A ring read (RING_BASE_LOW of ring 0, value 0x01000000) and a queue read (QUEUE_CONFIG of queue 0,
set to 0x207) of port 0 are queued back to back on the return link. The control reset request is
asserted 0, 1, 2 and more control cycles after the return link takes the ring read. Both selects
are 0 before the sweep and return to 0 in a control reset, so each read addresses the same entry
whether it is served before or after the reset. The sweep runs in two parts:

1. A two-cycle control reset alone, one control cycle further on each run, until the reset comes
   twice after the ring read's response has reached the egress (16 runs on seed 1).
2. Every offset of part 1 that met the read inside the port-bus path (offsets 2 to 11) again with
   an eight-cycle control reset and a packer reset asserted with it and released 2 control cycles
   before, with, or 2 or 4 cycles after the control reset (40 runs). This is the case of the
   reset sequencer, whose domain resets end a few cycles apart, and the packer reset holds the
   ring read's command or answer at the port.

For each run the test logs where the ring read was when the reset began (request, control block,
command on its way to the port, answer on its way back, response, done), whether its answer reached
the control block only after the reset ended, and whether the queue read was waiting in the request
FIFO as the reset ended. A read that is answered must have status OK (or PORT_RESET in part 2) and
its own entry's value. A read that the control block had taken before the reset may go unanswered,
any other must be answered. The test fails if no run left the ring read's answer in flight across
the reset with the queue read waiting, if the sweep never reached the end of the read, or if no
offset met the read inside the port-bus path.

## reset_packer_scanner

Queue 202 (row 50, timer select 3, due 78 ticks after its stamp) and queue 206 (row 51, same lane,
timer select 0, due after 18 ticks) each get a tail. Once queue 206 is due by its stamp, the test
waits for the scanner to issue row 43 and asserts the packer reset request 0 to 8 packer cycles
later, so that admission enters the reset with rows 46 to 54 in the read stage. It logs the rows in
the read and evaluate stages and the due tail's age at the reset. A round in which the due tail left
before the reset is repeated, up to three times. The checks are:

- the tail of queue 202 is sent no earlier than 77 ticks (12.32 µs) after its packet's last word,
  since it cannot fall due before its threshold of 78 ticks,
- the tail of queue 206, due at the reset, is sent within one sweep (2.731 µs) of the reset's end,
- the reset met the read of row 50 and of row 51 in flight at least once each,
- the reference model's own checks, including the flush floor and the timeout bound.

The test takes 21 s of wall time and is added to the CI list.

## Results

| Run | Tree | Result |
|---|---|---|
| reset_control_port_answer, seed 1 | commit 2cf3bab | pass, 46 of 56 runs with the old answer in flight across the reset and the queue read waiting, 5.47 ms simulated, 158 s |
| reset_control_port_answer, seed 2 (packer release at -4 to +2 cycles) | commit 2cf3bab | pass, 43 of 56 such runs |
| reset_control_port_answer | control block takes an answer only while it waits for one | fails at offset 2 |
| reset_packer_scanner, seeds 1, 2 and 3 | commit 2cf3bab | pass, rows 50 and 51 met once each |
| reset_packer_scanner | scanner read registers load during the reset | fails at offsets 4 and 5 |

The two fault runs were built from copies of the tree outside the repository. In the first,
`answer_ready` of the control block is high only in its answer-wait state, so an answer left over
from a cut-off access stays in the answer FIFO. In the second, the `if (!rst)` around the load of
`scan_low` and `scan_high` in admission is removed.

```
[419061 ns] ERROR offset 2: queue read returned 01000000, the answer of the ring read that the reset cut off
[220475 ns] ERROR offset 4: queue 202 flushed 5.22 us after its last word, before it falls due (12.32 us)
[237312 ns] ERROR offset 5: queue 206 was due at the reset and left 3.09 us after it, more than a sweep
[535750 ns] ERROR line 0000400100b: flushed after 5.22 us, earlier than timeout less lead and sweep (9.60 us)
```

On the unchanged RTL the due tail left 0.33 to 0.42 µs after the reset, and the early tail 13.31 µs
or more after its last word:

```
[228675 ns] offset 4: read stage row 50, evaluate stage row 49, due tail 28 ticks old and flushed after the reset, sent 0.38 us after it; early tail sent 13.42 us after its last word
[245515 ns] offset 5: read stage row 51, evaluate stage row 50, due tail 26 ticks old and flushed after the reset, sent 0.37 us after it; early tail sent 16.02 us after its last word
```

## Why the leftover answer is not taken today

reset_control_port_answer passes on the unchanged RTL, although no sequence bit is carried. The
control block drops every answer that arrives while it is not waiting for one, and after a control
reset, or when it sees the packer reset end, it first sends the nine active settings to both ports,
one a control cycle. The next per-queue or per-ring access therefore leaves at least 180 ns after
the later of the two reset ends. The old answer reached the control block at most 40 ns after a
control reset alone ended, and at most 180 ns after it when the packer reset ended later, so it was
always dropped before the queue read went out:

| Case (seed 1) | Old answer after the control reset's end | Queue read sent after it | Smallest gap |
|---|---|---|---|
| control reset alone, offsets 3 to 11 | 0 to 40 ns | 180 ns | 140 ns |
| with a packer reset released up to 4 cycles before or 2 cycles after it | 20 to 180 ns | 180 to 240 ns | 60 ns |
| with a packer reset released 4 cycles later | | answered PORT_RESET | |

The protection thus rests on the settings push, with 60 ns (3 control cycles) to spare in the worst
run, not on a check of which access an answer belongs to. The test stays on the list as it is, so
that it will catch the fault if the push or the answer path changes.

## Changes

| File | Change |
|---|---|
| tb/top/rxp_tb_tests_cutoff.svh | new: the two tests, their port-bus and scanner monitors |
| tb/top/rxp_tb.sv | includes the new file after the reset tests |
| tests/full.list | reset_control_port_answer (limit_us=8000) and reset_packer_scanner |
| tests/ci.list | reset_packer_scanner |

## Not checked

- The scanner test places the reset relative to admission's scan registers, which it reads through
  the hierarchy, so it runs only on the RTL, not on the netlist.
- The scanner test uses one pair of rows and one lane. A reset that meets the read while the
  scanner skips a row for a timer write, or while it stops for a full request queue, is not swept.
- The port-answer test sweeps port 0 only and a ring read followed by a queue read. With the packer
  reset released 4 control cycles after the control reset the queue read is answered PORT_RESET,
  which the documents allow, so later releases were not run.
- The figures of the fault run of reset_control_port_answer come from the test before its packer
  release offsets were moved from -4..+2 to -2..+4 cycles. The checks are the same.
- reset_control_port_answer takes about 165 s of wall time, so it is on the full list only.

## With the sequence bit

After the sequence bit of runs/control_reset_answers.md was merged, both tests ran again in the
full list (85 of 85 behave as listed):

```
test reset_packer_scanner     pass             9 checks passed, 0 failed, 22 s
test reset_control_port_answer pass             9 checks passed, 0 failed, 178 s
```

At the top level the answer check is therefore guarded twice, by the settings push and by the
sequence bit. The control unit testbench is the only place where the bit alone is seen to matter.
