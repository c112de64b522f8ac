# Domain resets on the synthesized netlist

The seven domain-reset tests and `ingress0_clock_loss` now run on the synthesized netlist beside
`smoke` and `smoke_corrupt_host`, and all of them give their expected result. Reset behaviour is
the part of the netlist most worth simulating, because synthesis can merge or drop reset flops
that the RTL keeps apart. The runs below were made on commit 43f8005, whose RTL is that of
c2a947a, with the testbench changes of this record, synthesized with `flow/synth.tcl` into a
folder of its own. The synthesis gave the same cell counts as run 15 (33,327 LUT4, 30,254 TRELLIS_FF, 3,837 CCU2C, 381
TRELLIS_DPR16X4, 126 DP16KD, 16 PDPW16KD), since no RTL file was changed.

## Forcing a domain reset in the netlist

The RTL tests force the `request` input of each domain's `rxp_reset_sync`. In the netlist that
name survives only as an alias. The packer, control and egress requests are all the sequencer's
net, which Yosys writes as `assign \reset_pk.request = reset_request;`, and the flip-flops read
`reset_request` directly. A force on the alias changes nothing, and a force on `reset_request`
would reset every domain at once. A small design with the same structure, simulated in
Verilator, confirmed both points: forcing a flip-flop output net took effect, and forcing an
alias net did not reach its loads.

The netlist tests therefore force the first synchronizer stage of the domain
(`\reset_pk.sync_request.meta` and its five siblings). Each is the Q output of its own
TRELLIS_FF, because the domains have different clocks. Everything after that flop is the
synthesized logic: the second stage, the domain reset register, every registered reset copy and
every unit. The reset starts and ends one cycle earlier than in the RTL test. Before it builds,
`scripts/netlist_smoke.py` checks that each forced name is the output of exactly one flip-flop
in the written netlist, so a renamed or merged stage stops the run. The board reset of
`reset_sequencer` and the clock stop of `ingress0_clock_loss` act from the pins and need no force.

The reset windows that the tests wait for are read from the registered reset copies, which carry
`keep` (`\g_port[0].reset_admission.copy`, `\reset_eg_egress.copy`, `\reset_ctl_control.copy`,
`\reset_ret_link.copy`), and from `rst_reg` of each ingress synchronizer. All of these names
survive synthesis.
Note that the netlist flattens an unpacked array such as `rst_in` in reverse order, so
`rst_in[0]` of the netlist is the reset of ingress port 1. The monitor takes each port's clock
and reset by its instance name to avoid this. The egress test needs the transmitter's
`do_abort_close`, which synthesis absorbed into LUTs. The netlist test computes it from the flops
that feed it (`abort`, `mode_new`, `packet_words`). The control test finds its reset point from
`\ret_link.slot_byte` and `\ret_link.message`, which survive as flops.

## Checks not run

A check that needs a probe the netlist lacks prints `check <name> NOT RUN: <reason>` and is never
counted as passed. The script parses these lines, requires exactly the expected set for each test,
and lists them in its summary.

| Check | Reason | Tests |
|---|---|---|
| ingress commit order | admission is logged from the engine's commits, so the check holds by construction | all ten |
| admission decisions | admission is logged from the engine's commits, so the check holds by construction | all ten |
| no transfer inside a reset window | the netlist testbench has no handshake probes | the seven reset tests |
| first-cycle access (packer 0), (packer 1) | the netlist testbench has no handshake probes | reset_packer |
| first-cycle access (egress) | the netlist testbench has no handshake probes | reset_egress |
| first-cycle access (control) | the netlist testbench has no handshake probes | reset_control |
| first-cycle access (control active set) | the netlist testbench has no handshake probes | reset_sequencer |

Every check made from the ports still runs: host memory word for word, completion rings, page
releases, interrupts, the flush timeout bound, the queue counters, the link protocol, and each
test's own checks on register answers, link-ready and pause, retraining, packets lost and
replays.

## Results

`scripts/netlist_smoke.py --json <synthesis> --build <folder>` wrote the netlist in 6 s, found
the six forced names as flip-flop outputs, built the testbench in 483 s with 4 jobs while other
runs shared the machine, and ran the ten tests three at a time. The whole run took 12 min 17 s
after synthesis. An earlier run of the same tests, before the egress test's wait for the abort
was bounded (below), gave the same logs line for line.

| Test | Checks passed | Failed | Not run | Verdict | Simulated | Time |
|---|---|---|---|---|---|---|
| smoke | 7 | 0 | 2 | pass, 2 checks not run | 388 us | 46 s |
| smoke_corrupt_host | 6 | host data lines | 2 | fails as expected, 2 checks not run | 388 us | 46 s |
| reset_ingress0 | 7 | 0 | 3 | pass, 3 checks not run | 631 us | 75 s |
| reset_ingress1 | 7 | 0 | 3 | pass, 3 checks not run | 581 us | 69 s |
| reset_return | 7 | 0 | 3 | pass, 3 checks not run | 614 us | 72 s |
| reset_egress | 7 | 0 | 4 | pass, 4 checks not run | 549 us | 64 s |
| reset_packer | 7 | 0 | 5 | pass, 5 checks not run | 546 us | 65 s |
| reset_control | 7 | 0 | 4 | pass, 4 checks not run | 635 us | 75 s |
| reset_sequencer | 7 | 0 | 4 | pass, 4 checks not run | 646 us | 77 s |
| ingress0_clock_loss | 7 | 0 | 2 | pass, 2 checks not run | 589 us | 74 s |

The netlist log of `smoke` and `ingress0_clock_loss` matches the RTL log line for line, apart from
the check lines. The reset tests agree on every event and verdict, and differ only by a few
frames and link packets, because the forced reset starts a cycle earlier:

```
RTL      [535285 ns] egress reset: a link packet with frames was cut, 1 replays
netlist  [535199 ns] egress reset: a link packet with frames was cut, 1 replays
RTL      [630900 ns] packets: ingress 0 sent 120 lost 1, ingress 1 sent 120 lost 0; link packets 2189, replays 0, return replays 0
netlist  [630900 ns] packets: ingress 0 sent 120 lost 1, ingress 1 sent 120 lost 0; link packets 2194, replays 0, return replays 0
```

Most of each test's simulated time is the bring-up (about 100 us) and the drain, which waits
20 us past the longest flush timeout (1,278 ticks, 204 us). The tests keep the RTL settings, so
the netlist runs check the same traffic as the RTL runs.

## How the checks were seen to fail

| Input | What the script printed |
|---|---|
| reset_packer log with one not-run line missing its colon | `unparsed line: ... check first-cycle access (packer 0) NOT RUN the netlist ...`, `FAIL` |
| reset_packer log with the closing line removed | `reset_packer: no closing line`, `FAIL` |
| reset_packer log without the admission not-run line | `not reported as not run: admission decisions`, `FAIL` |
| reset_packer log with the closing line changed to 8 passed | `closing line 8 passed, 0 failed disagrees with the check lines`, `FAIL` |
| RTL log of smoke judged as a netlist run | `not reported as not run: admission decisions, ingress commit order`, `FAIL` |
| reset_packer with `--timeout 20` | `time-out after 20 s`, `no check passed`, `FAIL` |
| forced name `reset_pk.request` (an alias) | `forced net reset_pk.request is driven by 0 flip-flops in the netlist, expected 1` |

The log checks were run with `scripts/netlist_smoke.py --judge TEST=LOG`, which parses a log
against a test's expected result without simulating.

To show that a reset test fails when the reset does not act, every load of a reset copy was tied
low in a scratch copy of the written netlist, leaving the flop and the names that the monitor
reads in place. The egress copy `rst_eg_egress` has 8 loads and the ingress 0 reset `rst_in[1]`
has 29. The first try, with the egress fault alone, hung `reset_egress` on its wait for the
transmitter's abort until the 3,000 us limit (`test did not finish within 3000 us`, 384 s). That
wait now gives up after 5 us, so the test goes on to its port checks. The RTL log of
`reset_egress` is unchanged by this. With both faults in one netlist:

| Test | Result | First errors |
|---|---|---|
| smoke | pass, 2 checks not run | |
| reset_egress | FAIL | `the transmitter did not abort within 5 us of the egress reset request`, `a write ack left the egress during its reset` |
| reset_ingress0 | FAIL | `ingress 0 in reset: link-ready or pause wrong`, `ingress 0 did not retrain after its reset`, `0 packets lost, expected the one in progress`, `0 packets counted as cut, expected 1` |

Note that `reset_sequencer` and `smoke` passed with the egress fault alone, so a missing egress
reset is shown by `reset_egress` and not by the board reset test.

## What is left unchecked

- The port handshakes inside a reset window and the first-cycle accesses are checked only in the
  RTL runs, and the admission and commit order only there as well.
- The first synchronizer stage of each single-domain reset is skipped. It is the same kind of
  flop as the stage that the board reset drives in `reset_sequencer`.
- `reset_port_bus` and `reset_port_bus_traffic` are not compiled for the netlist, because they
  time the reset against the port-bus stages inside the control block and the ports.
- Only seed 1 was run, and the cells have no delays, as in the smoke test.

## The 16-byte smoke test on the netlist

`make netlist` now also runs `smoke_16`, in which both ports send 48 packets of 64 to 1,500 bytes
with 16-byte completions and every second packet with a flow hash, and `smoke_16_model_hash`, the
same run with one bit of the reference model's hash flipped, which must fail in the completion
ring check. A clean clone of commit e9d3126 ran `make netlist` (synthesis, netlist written in 4 s,
testbench built in 466 s, three runs side by side):

| Test | Checks passed | Failed | Not run | Verdict |
|---|---|---|---|---|
| smoke | 7 | 0 | 2 | pass |
| smoke_corrupt_host | 6 | host data lines | 2 | fails as expected |
| smoke_16 | 7 | 0 | 2 | pass |
| smoke_16_model_hash | 6 | completion rings | 2 | fails as expected |
| the seven reset tests | 7 each | 0 | 3 to 5 | pass |
| ingress0_clock_loss | 7 | 0 | 2 | pass |

```
netlist_smoke: PASS
```

The checks not run are those listed above, with the same reasons. `smoke_16` reads
ACTIVE_CPL_SIZE at the end and requires 16-byte completions in force.
