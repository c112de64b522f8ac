# Port-bus answers across a control reset

Runs of the control unit testbench (Verilator 5.046), its planted-bug script, the top-level
testbench (seed 1), the four-state Icarus run and an out-of-context build of the control unit.
One fault was fixed in the port bus and the control block.

## Cause

Both port-bus FIFOs keep their pointers through a reset of either domain, and a reset only
blocks the transfers on its own side. A command that the control block has written into the
command FIFO therefore still reaches its port after a control reset, and the port answers it. The
answer may reach the answer FIFO during the reset, and it then waits there and is shown in the
first cycle after it. It may also come later. This happens when the port is slow to answer, or
when a packer reset has held the command in the FIFO and ends a few cycles before the control
reset does.

The control block took every answer that arrived, and it had no way to tell which access an
answer belonged to. An answer that arrived in R_IDLE, R_EXECUTE or R_PORT was dropped. An answer
that arrived after a waiting request had been taken and sent was taken for that request, so a read
returned the entry of the access that the reset cut off. A write was acknowledged before its port
had taken it.

## Fix

Every per-queue and per-ring access now carries a sequence bit. The bit rides in the command FIFO
word, and `rxp_port_bus` keeps the bit of the last command that it passed to the port
(`sequence_held`, loaded under the same enable as `pb_addr`) and writes it into the answer FIFO
with the answer. The control block keeps two flops per port that no reset clears except
configuration: `sent_sequence`, which flips when an access is sent, and `answered_sequence`, the
bit of the last answer seen. The writes of the active set to table 0 carry `sent_sequence`, so
they leave the bit at the port unchanged. R_ANSWER takes only an answer whose bit equals
`sent_sequence`, and `answer_ready` stays high, so any other answer is read and dropped.

One bit at the port is enough only while each port has at most one access open. A request that a
control reset lets through at once could otherwise send its access while the cut-off one is still
at the port, and the port would then return the new bit with the old answer. R_PORT therefore
holds the access while an answer is owed (`sent_sequence != answered_sequence`) and sends it once
the owed answer has come and been dropped. This wait uses the answer limit. If the owed answer
has not come within 1,024 control cycles, it is given up and the request is answered TIMEOUT. A
TIMEOUT in R_ANSWER gives the answer up in the same way. A packer reset seen in R_PORT is
still answered PORT_RESET, and the owed answer is dropped when it comes after that reset.

The packer-domain change is one flop per port with the enable of the existing command register,
and one more bit in the answer register and FIFO. `pb_valid` and `pr_valid` are unchanged. The
packer-reset rules of runs/port_bus_reset.md are unchanged: both bus registers hold through the
reset, PORT_RESET is answered only when the reset is seen before the access is sent, and the
answer limit counts only cycles outside a packer reset.

| Case at the control reset | Before | After |
|---|---|---|
| answer reaches the answer FIFO during the reset | shown in the first cycle after it and dropped | the same, and it clears the owed bit |
| answer arrives after the reset, before the next access is sent | dropped | dropped, then the access is sent |
| answer arrives after the next access is sent (slow port, or command held by a packer reset) | taken for the next access | cannot happen, because the access waits for the answer |
| command still in the command FIFO at the end of both resets | as the row above | as the row above |
| owed answer never comes | next access runs normally | next access answered TIMEOUT after 1,024 cycles, then the port is used again |
| answer later than the limit, after it was given up | taken by the next access if that is open | dropped if it left the port before the next command arrived there, otherwise taken (see Open) |

## Runs

Control unit testbench, new step "port-bus access cut off by a control reset". A port 0 access (a
read or a write of queue 0) is sent, and the control reset starts 0 to 7 cycles later and lasts
2, 6 or 30 cycles while a read of another entry of port 0 waits. The port model now answers in
order, with 0, 20, 40 or 60 extra packer cycles of latency, and 22 more cases add a packer reset
that starts with the access and ends 4 cycles before to 6 cycles after the control reset. The
waiting read must return its own entry, or PORT_RESET when a packer reset is involved. A cut-off
write must take effect. The step fails unless more than ten cases of each order occur: the old
answer coming after the reset ended, and before. A last check holds a read's answer until it
times out and lets it go as the next access is sent. That access must not take it.

```
after   [tb] old answer after the control reset in 131 cases, across it in 83
after   [tb] PASS
before  [tb] FAIL 476800000: waiting read after a control reset 0 cycles after a read (hold 2, latency 20, packer 0): status 0, 00000155, expected 0acc0d06
before  [tb] FAIL 477820000: waiting read after a control reset 0 cycles after a write (hold 2, latency 20, packer 0): status 0, 00000000, expected 0acc5455
before  [tb] FAIL 777780000: read 0208 gave 00000155, expected 0acc1234
before  [tb] FAILED with 84 errors
```

| Cut-off cases (214) | Before | After |
|---|---|---|
| extra latency 0 | 0 wrong | 0 wrong |
| extra latency 20, no packer reset | 14 wrong | 0 wrong |
| extra latency 40 and 60, no packer reset | 64 wrong | 0 wrong |
| packer reset ending 0 to 4 cycles before the control reset (latency 20) | 5 wrong | 0 wrong |
| late answer let go as the next access is sent | taken | dropped |

"Before" is the unchanged RTL of commit 2cf3bab run with the new testbench. Three planted faults
were added to tb/unit/ctrl/mutants.sh, and all fifteen are caught:

```
[mutants] answer_bit_ignored: caught (2 failing checks)
[mutants] owed_answer_sent_past: caught (67 failing checks)
[mutants] push_bit_advanced: caught (105 failing checks)
[mutants] PASS, every planted bug caught
```

`answer_bit_ignored` removes the bit compare in R_ANSWER and is caught only by the late-answer
check. `owed_answer_sent_past` removes the wait in R_PORT. `push_bit_advanced` makes the writes of
the active set carry the next bit, which breaks the tag because a control reset sends the set
again. mutants.sh now replaces its text literally, since the new texts contain brackets, and it
fails a fault whose text leaves the file unchanged.

The two guards of the new step were also seen to fail on copies of the testbench. With only
30-cycle resets, no extra latency and no packer reset, every old answer arrived during the reset:

```
[tb] old answer after the control reset in 0 cases, across it in 48
[tb] FAIL 492990000: both orders of old answer and reset end were met
```

With the port model holding the cut-off access's answer, the waiting read timed out in R_PORT:

```
[tb] FAIL 441546000: the access cut off by the reset is answered
[tb] FAIL 442120000: waiting read after a control reset 0 cycles after a read (hold 2, latency 0, packer 0): status 5, 00000000, expected 0acccfd9
```

A plant whose replacement equals its text is reported as `nothing changed in rxp_control.sv` and
fails the script.

The testbench's loss-detection check was 0.18 to 0.26 µs. The new step moves the time at which
the link clock is stopped, and the unchanged guard then measured 0.271 µs. The check now uses
the 0.21 to 0.28 µs of *Registers, Link supervision*. The new run measures 0.251 µs.

| Run | Result |
|---|---|
| `make lint` | PASS |
| `make docs` | PASS |
| `bash tb/unit/ctrl/run.sh` | PASS |
| `bash tb/unit/ctrl/mutants.sh` | 15 of 15 caught |
| `make fourstate` | PASS, 1,000 samples, none unknown; the planted unknown is caught |
| reset_port_bus, reset_control, reg_commit_traffic, reg_validator, reg_counter_live | pass |
| smoke, reset_packer, reset_sequencer, pll_lock_loss, reset_port_bus_traffic | pass |
| the CI list (34 tests) | 34 pass, the three expected failures fail as listed |

## Control unit out of context

Synthesized with `read_slang` and `synth_ecp5 -nowidelut` (the flags of `make ooc`), then placed
and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static` on seeds 1 and 2 side by side, clocks from flow/ooc_clocks.py: `clk_ctl` 67 MHz, `clk_pk`
125 MHz, the four link and egress clocks 200 MHz. The unchanged unit was built from the same tree.

| Netlist | LUT4 | CCU2C | FF | DPR16X4 | clk_ctl seed 1 | clk_ctl seed 2 | clk_pk seed 1 | clk_pk seed 2 |
|---|---|---|---|---|---|---|---|---|
| before | 3,275 | 544 | 4,049 | 52 | 77.89 MHz | 79.96 MHz | 214.00 MHz | 255.82 MHz |
| after | 3,322 | 532 | 4,058 | 52 | 73.80 MHz | 79.73 MHz | 214.96 MHz | 216.50 MHz |

```
after seed 1  Info: Max frequency for clock 'clk_ctl': 73.80 MHz (PASS at 67.00 MHz)
              Info:   clk-to-q  0.40  0.40 Source floor_product_q_TRELLIS_FF_Q.Q
              Info: 7.84 ns logic, 5.71 ns routing
after seed 2  Info: Max frequency for clock 'clk_ctl': 79.73 MHz (PASS at 67.00 MHz)
              Info:   clk-to-q  0.40  0.40 Source staged[2]_TRELLIS_FF_Q.Q
```

Every clock passes on both seeds. The limiting control paths are the ring-floor multiply into
`ring_floor` and the timeout spread into `spread_q`, before and after, and neither passes through
the port bus or the request state machine. The limiting packer paths run from the command FIFO's
read pointer or its synchronized write pointer to the enable of the command register, before and
after. The new flop shares that enable and adds no logic level to it.

## Open

- The bit cannot help with an answer that comes more than 1,024 control cycles late. Once such
  an answer has been given up, the next access is sent. If the late answer leaves the port after
  that access has reached it, the answer carries the new bit and is taken. The port answers every
  command, and a packer reset does not count toward the limit, so this needs a port that breaks
  its own answer rule.
- The top-level test for this case was written at the same time from the specification. A
  snapshot of it (reset_control_port_answer, two-cycle control resets at 16 offsets and a packer
  reset at the offsets inside the port-bus path) passes on this RTL. It also passes on the
  unchanged RTL, because at the top level the port answers within a few cycles, and every old
  answer reached the control block before the waiting request had sent its access. In the unit
  testbench the fault appears with no packer reset only when the port takes at least 20 extra
  packer cycles. With a packer reset it appears when the command is held in the FIFO and the
  packer reset ends 0 to 4 control cycles before the control reset ends.
- The full test list, `make synth`, `make pnr` and the admission and completion unit testbenches
  were not run. The rest of the design is unchanged, and the control unit's own ports are
  unchanged. `rxp_port_bus` gains the ports `cmd_sequence` and `answer_sequence`, and only
  `rxp_control` instantiates it.
- *Registers, Response status* now also gives TIMEOUT for an access that was never sent
  because the answer owed to an earlier cut-off access did not come within the limit.
