# Link state at power-up with a stopped forwarded clock

A link whose partner is not yet sending waits in reset until its forwarded
clock has run for 10 µs (*Bring-up and operation, Power-on and link
training*). The link reset is synchronous, so a stopped clock changes no
state, and while it is asserted the link drives link-ready low and, on an
ingress port, pause high (*Receive packer specification, Quiesce, reset and
resume*). With no clock at all, both pins therefore come from the power-up
values of their flops, which come from the device's initial register values
and not from a reset (*Receive packer specification, Resets*). These runs
check the pins and the trainings-completed counters of a link whose clock is
stopped from power-up. They fail on commit f19f4b4 and pass on commit
2f5111a, which gives the lane alignment's outputs a power-up value of 0.

## Top-level tests

The tests are in `tb/top/rxp_tb_tests_powerup.svh` and on `tests/ci.list`
and `tests/full.list`. Each stops one forwarded clock at time 0, before its
first edge, releases the board reset and waits for the other links. It then
reads STATUS and the counters through the bridge (where the return link is
not the stopped one), keeps the clock stopped 20 µs longer and starts it.

| Test | Stopped clock | List options |
|---|---|---|
| `powerup_stopped_ingress0` | ingress 0 | `verilator+rand+reset+2 verilator+seed+1` |
| `powerup_stopped_ingress1` | ingress 1 | `verilator+rand+reset+2 verilator+seed+1` |
| `powerup_stopped_return` | return | `verilator+rand+reset+2 verilator+seed+7` |
| `powerup_stopped_ingress0_held_ready` | ingress 0 | `plant=held_ready expect=fail` |
| `powerup_stopped_return_training_count` | return | `plant=training_count expect=fail` |

Every test makes these checks:

| Check | Pass condition |
|---|---|
| link-ready low and pause high while held | the stopped link's link-ready is 0 and its pause 1 in every sample, every 5 ns from time 0 until 9.9 µs after its clock starts (the link reset ends 10.0 µs at the earliest, *Registers, Link supervision*) |
| link state and counters while held (ingress cases) | STATUS shows the stopped link in state 0 and the others in state 2, its trainings-completed counter reads 0 and the others read 1 |
| held link trains once | the stopped link comes up within 400 µs of its clock starting, and the bench saw every link come up exactly once |
| trainings completed after one training each | STATUS bits 13:8 read 0x2A, and 0x040C, 0x042C and 0x0454 (ingress counter 3, return counter 5, checked against *Registers, Statistics*) each read exactly 1 |

The two planted cases run from the usual zero start. `held_ready` forces the
stopped link's link-ready pin high during the hold, and `training_count`
expects 2 from the stopped link's counter. Each must fail its own check.

## Random start in Verilator

The testbench runs start every register without an initial value at 0, which
hides a missing power-up value. The three tests therefore run with
`+verilator+rand+reset+2`, which draws those values from
`+verilator+seed+N`. The list passes each as a plusarg.

A first build with Verilator's default inlining still showed link-ready low at
power-up on every seed, while the counters moved. Inlined, a flop that drives
an output port into part of a vector (`link_ready[port]` in `rxp_top`)
becomes a temporary that the model sets to 0, whatever the random-start
setting asks:

```
vlSelf->dut__DOT____Vcellout__g_ingress__BRA__0__KET____DOT__link__link_ready = 0;
```

`scripts/run_tests.py` now builds the testbench with `-fno-inline`, which
keeps the flop itself and draws its value. It builds in 456 to 494 s against
560 to 568 s for the inlined build, and `smoke` takes 19 s of wall time
against 21 s. The other 53 tests of `tests/ci.list` pass on this build, as do the
five readout tests and `ingress1_clock_loss` and `return_clock_loss` of
`tests/full.list`.

## Results on commit f19f4b4

```
python3 scripts/run_tests.py --list ci --build build/tests --jobs 4 --build-jobs 4
build/tests/obj/rxp_tb +test=powerup_stopped_ingress0 +verilator+rand+reset+2 +verilator+seed+N
```

The second form was run for seeds 1 to 12 of each test. A cell names the
trainings-completed counters that read 2 after one training, and the held
column gives the samples with link-ready high.

| Seed | Ingress 0 stopped: held | counters at 2 | Ingress 1 stopped: held | counters at 2 | Return stopped: held | counters at 2 |
|---|---|---|---|---|---|---|
| 1 | 24,865 | ingress 0, 1 | 25,057 | ingress 0, 1 | 0 | ingress 0, 1 |
| 2 | 0 | ingress 1 | 25,057 | ingress 1 | 0 | ingress 1 |
| 3 | 0 | ingress 1 | 0 | ingress 1 | 24,601 | ingress 1 |
| 4 | 24,865 | ingress 1 | 25,057 | ingress 1 | 24,601 | ingress 1 |
| 5 | 0 | ingress 0, 1 | 0 | ingress 0, 1 | 24,601 | ingress 0, 1 |
| 6 | 0 | ingress 0 | 0 | ingress 0 | 0 | ingress 0 |
| 7 | 0 | all three | 25,057 | all three | 24,601 | all three |
| 8 | 24,865 | ingress 0, 1 | 0 | ingress 0, 1 | 24,601 | ingress 0, 1 |
| 9 | 0 | ingress 0, return | 0 | ingress 0, return | 24,601 | ingress 0, return |
| 10 | 0 | ingress 1 | 0 | ingress 1 | 24,601 | ingress 1 |
| 11 | 0 | ingress 0, 1 | 25,057 | ingress 0, 1 | 24,601 | ingress 0, 1 |
| 12 | 24,865 | ingress 1 | 25,057 | ingress 1 | 24,601 | ingress 1 |

Every one of the 36 runs fails. The held link's link-ready starts high in
about half of them and stays high until its clock starts, and it drops at
the link reset within the first few edges. A link's counter reads 2 after its
only training when its `trained` flop starts high, because the counter adds
that power-up value on the link's first clock edge. With a zero start all
three tests pass (15, 15 and 14 checks), which shows that the failures come
from the power-up values alone.

Each list entry takes a seed at which the stopped link fails both ways, its
link-ready and its own counter. The CI list gives:

```
test powerup_stopped_ingress1 FAIL             12 checks passed, 3 failed, 8 s
test powerup_stopped_ingress0 FAIL             12 checks passed, 3 failed, 8 s
test powerup_stopped_return   FAIL             12 checks passed, 2 failed, 10 s
test powerup_stopped_ingress0_held_ready pass             14 checks passed, 1 failed, expected to fail, 11 s
test powerup_stopped_return_training_count pass             13 checks passed, 1 failed, expected to fail, 11 s
```

```
[0 ns] return held at 0.000 us: link-ready 1
[213000 ns] ERROR return: link-ready high or pause low in 24601 of 26580 samples while held
[213820 ns] ERROR ingress 0: trainings-completed counter (040c) reads 2 after one training each, expected 1
[214300 ns] ERROR ingress 1: trainings-completed counter (042c) reads 2 after one training each, expected 1
[214780 ns] ERROR return: trainings-completed counter (0454) reads 2 after one training each, expected 1
```

Pause stayed high in every sample of every run, because its flop has a power-up
value.

## Four-state run

`tb/fourstate/rxp_fourstate_tb.sv` takes `+stop_clock=in0_clk`, `in1_clk` or
`ret_clk` and keeps that clock stopped for the whole run. From the release of
the board reset at 1 µs it samples the stopped link on every oscillator edge
and requires link-ready 0 and pause 1, both known, while every output must be
known from 60 µs as before. `scripts/run_fourstate.py` runs the clean case,
each stopped clock, the planted unknown and a planted high link-ready on a
stopped ingress 0 (`+plant_ready`), requires a verdict from each and fails
when a simulator error appears in a log.

```
python3 scripts/run_fourstate.py --build build/fourstate
```

| Case | Outputs sampled, unknown | Stopped link sampled, wrong | Verdict |
|---|---|---|---|
| clean | 1,000, 0 | | PASS |
| `+stop_clock=in0_clk` | 1,000, 1,000 | 2,475, 2,475 | FAIL |
| `+stop_clock=in1_clk` | 1,000, 1,000 | 2,475, 2,475 | FAIL |
| `+stop_clock=ret_clk` | 1,000, 1,000 | 2,475, 2,475 | FAIL |
| `+plant_unknown` | 1,000, 25 | | FAIL, as it must |
| `+stop_clock=in0_clk +plant_ready` | 1,000, 975 | 2,475, 2,475 | FAIL, as it must |

```
[1020000 ps] in0_clk stopped: link-ready x, pause 1
[60020000 ps] unknown output: pause 10 ready x00 eg_clk 0 eg_data 0000 flash_csn 1 reconfigure_n 1 flash_io 1111
fourstate: FAIL, 3 of 6 cases
```

The stopped link's link-ready is unknown for the whole run in Icarus, which
is the same missing power-up value. Every other output is known. On the
current RTL the planted link-ready cannot be told apart from the real fault,
so that case shows its catch only once link-ready has a power-up value.

## Testbench changes

A clock stopped at time 0 still gave one edge about 2 ns in, because the
packet engine had already set up its first bit time. That edge reached the
link through CLKDIVF and let the reset clear link-ready, which would hide the
fault. The packet engine now drops the clock edge once `enabled` is clear,
and the bridge has the same stop for the return clock (`ret_enabled`).
`readouts_clock_stopped` and `readouts_before_first`, which stop a clock,
still pass.

## Not run

The full list was not run on the `-fno-inline` build, nor the coverage build
(`make full`) or the seed sweep. The tests are not compiled into the netlist
testbench. Until the RTL gives link-ready and `trained` their power-up
values, `make test` and `make fourstate` fail in CI on these cases.

## Results on commit 2f5111a

Commit 2f5111a gives link-ready, the training, traffic and pattern-error flags, the output word and
the delay controls of `rxp_lane_align` a power-up value of 0. The same tests, built from the tree
of this record on that RTL:

```
test powerup_stopped_ingress0 pass             15 checks passed, 0 failed, 11 s
test powerup_stopped_ingress1 pass             15 checks passed, 0 failed, 8 s
test powerup_stopped_return   pass             14 checks passed, 0 failed, 10 s
test powerup_stopped_ingress0_held_ready pass             14 checks passed, 1 failed, expected to fail, 11 s
test powerup_stopped_return_training_count pass             13 checks passed, 1 failed, expected to fail, 12 s
run_tests: 56 passed, 0 failed
```

The whole CI list passes (56 of 56, built in 310 s). Seeds 1 to 12 of each of the three tests with
`+verilator+rand+reset+2` pass, 36 of 36 runs with no error. The four-state run passes every case:

```
fourstate: +stop_clock=in0_clk: 1000 samples, 0 unknown, stopped link 2475 samples, 0 wrong, PASS
fourstate: +stop_clock=in1_clk: 1000 samples, 0 unknown, stopped link 2475 samples, 0 wrong, PASS
fourstate: +stop_clock=ret_clk: 1000 samples, 0 unknown, stopped link 2475 samples, 0 wrong, PASS
fourstate: +plant_unknown: 1000 samples, 25 unknown, FAIL
fourstate: +stop_clock=in0_clk +plant_ready: 1000 samples, 0 unknown, stopped link 2475 samples, 25 wrong, FAIL
fourstate: PASS, 6 cases
```

The synthesized netlist of 2f5111a is byte for byte that of f19f4b4, because the device starts
every flip-flop at 0, so the layout of run 32 repeats run 31 (runs/full_pnr.md).

## Power-up values across the design

`scripts/list_uninitialized.py` elaborates the RTL with Yosys (`read_slang`, `proc`, `flatten`),
with no optimization, and lists every flip-flop whose register has no initial value, by clock.
The same listing on commit f19f4b4 gave 155 registers: 15 on the ingress clocks and 8 on the return clock, all
of them outputs of `rxp_lane_align` (link-ready, the training, traffic and pattern-error flags, the
output word and the delay controls), 131 in the packer domain and one in the control domain.

The lane alignment outputs reach a port (link-ready), a counter (trainings completed counts
`trained`, lost framing counts `pattern_error`), the I/O delay cells (the delay controls), and the
framer and return-message parser (the word, gated by `traffic`). Their link clock can be stopped at
power-up, so they now start at 0. On commit 2f5111a the listing has 132 registers, none on a link
clock:

```
clk_ctl  control.buffer_rdata
list_uninitialized: 2310 flop cells, 132 registers without a power-up value
```

The 131 packer-domain registers are admission's pipeline data (queue, length, hash, page frame,
table read data and the next counter values), the packer's block RAM read registers (`store_q`,
`tracker_q`) and the port's op and hold-ring words. The control register is the flash buffer's
read register. Each is read only under a valid flag or after a request that has its own power-up
value, and the packer and control clocks run from the PLL, whose domains are held in reset until
it locks, so none reaches a port, a counter or another clock domain before its domain's first
reset. This was found by reading the RTL. The three power-up tests start these registers at random
too, with every other register that lacks a value, and pass on 12 seeds each, but no check looks at
them one by one.
