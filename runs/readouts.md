# Lane and clock readouts, register map version 3

Every receive lane now keeps a record of its link's last training attempt: the
result, the attempt count, the widest run of good taps, the slip, a fault mark
and an edge one bit time from the widest run. `rxp_lane_align` holds the
record until the control block acknowledges its copy, and the next descent
waits for that acknowledgement, so `rxp_record_copy` in `rxp_control` takes a
record that stands still and needs no held copy of its own at the source. The
control block also counts every edge of each link's divided clock over a
window of 1.6, 16 or 160 ms and converts the count to ppm one quotient bit a
cycle. The map rises to version 3 (RELEASE 0x00000102): the ring timer is
legal at 0 and from 6 to 32,767 ticks, error code 7 is RING_TIMER_SHORT, and
RING_TIMER_FLOOR is shown but no longer checked.

## Edge pairs

The first version paired the widest run with the next run of good taps after
it, or the run just before it. In the unit testbenches about one lane in three
then paired with a piece of its own eye, 2 to 28 taps away, because jitter
breaks an eye's edges into runs a few taps apart:

```
  lane 6: window 27 taps at 63, slip 2, pair  left 91 (28 taps)
  lane 7: window 23 taps at 66, slip 2, pair right 64 (24 taps)
```

Eight failing taps in a row now end an eye, and the pair is the first good tap
of the next eye or the last good tap of the eye before. Over all locked lanes
the pairs give a mean step of 25.6 to 25.8 ps against the 25 ps of the DELAYF
model on seeds 1 to 3. The reading stays a few percent high because jitter
trims the widest run more than the outermost good tap of the other eye, and
the guide asks for the median of several lanes.

## Timing

The first ingress build missed 200 MHz on every seed (188.3, 185.4 and
197.6 MHz). The attempt's result, decoded from the sequencer's transitions,
fed the load enable of the record in the same cycle:

```
| 2 | clk_link | `align.edge_seen_TRELLIS_FF_Q_7.Q` | `align.lane_fault_TRELLIS_FF_Q_5.CE` | 5 | 1.29 | 4.10 |
```

The result and each lane's eye and edge checks are now registered a cycle
before the record takes them. `make ooc` with three seeds each:

| Unit | Clock (target) | Seed 1 | Seed 2 | Seed 3 | Release 1.1, seeds 1 to 3 |
|---|---|---|---|---|---|
| ingress | clk_link (200) | 205.3 | 208.1 | 206.2 | 209.3 to 225.0 |
| ingress | clk_pk (125) | 188.9 | 198.7 | 173.8 | 189.7 to 197.2 |
| return | clk_link (200) | 212.3 | 210.8 | 227.8 | 220.6 to 235.4 |
| control | clk_ctl (67) | 73.7 | 79.7 | 72.6 | 74.3 to 78.6 |

The ingress link keeps 3 % over its clock, against 5 % in release 1.1. Its
worst paths are the descriptor room flag, the DELAYF step and the registered
attempt result, 5 to 11 levels each. The control unit's worst paths are the
existing request decode into the staged settings. The return unit's other
clocks meet at 259 MHz or more, and the control unit's link clocks at 273 MHz
or more.

## Resources

Packed by nextpnr (`--pack-only`) from `make synth` of the same commit without
and with the readouts:

| | Logic cells | Flip-flops | EBR |
|---|---|---|---|
| Release 1.1 | 48,802 | 32,524 | 156 |
| With the readouts | 50,427 | 33,880 | 156 |
| Added | 1,625 | 1,356 | 0 |

Each unit synthesized alone:

| Unit | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| control, release 1.1 | 3,456 | 537 | 4,086 | 52 |
| control, with the readouts | 4,272 | 668 | 4,918 | 60 |
| ingress link, release 1.1 | 2,068 | 368 | 1,645 | 0 |
| ingress link, with the readouts | 2,274 | 349 | 1,869 | 0 |
| return link, release 1.1 | 598 | 211 | 1,004 | 39 |
| return link, with the readouts | 656 | 213 | 1,078 | 39 |

The flip-flops are the 555 bits of record copies, 24 bits of eye tracking a
lane in the links, and the edge counters, counts and offsets of the clock
readouts. Most of the added logic is the 18-to-1 lane select in front of the
read mux and the eye tracking of the 18 lanes.

## Checks

`python3 scripts/run_units.py ingress ret ctrl` passes. The ingress and
return testbenches copy the records through `rxp_record_copy` and check them
against the DELAYF model after every lock: the chosen tap is the one the
model holds, every lane's slip plus its lag in whole bits is the same multiple
of four, and the edge pair lies one bit time away. A lane with a closed eye
gives result 2 with only that lane at fault, a 200 µs link reset keeps the
copy, and a pattern broken after link-ready gives result 6 without a second
attempt. Seeds 2 and 3 pass as well.

The control testbench sends records from each link's own clock and checks the
three lane registers of all 18 selects and of three empty ones, before the
first record, after a control reset, and with a link's clock stopped. Its
clock check measures links at −300, −150, +77, +300 and +1,000 ppm and
stopped, in all three windows, and requires each count within one edge of the
rate and each offset equal to (count − nominal) × 10^6 / nominal rounded
toward zero. The check itself is shown failing once, on a planted offset:

```
[tb] the ppm check refuses a planted offset of 334 ppm for 30,010 edges: count 30010 in window 0 reads 334 ppm, expected 333
[tb] window 2, link 2 at -1000000 ppm: 0 edges (0.00 expected), reads -1000000 ppm
```

The control testbench had changed the packer reset on rising packer clock
edges. Once the new steps moved the later ones in time, two of those changes
reached the command FIFO before the edge and the port-bus register after it,
so one command was lost and three checks failed with TIMEOUT. The testbench
at the release showed the same failures after adding one unused statement. The
packer reset now changes on a falling edge, as the control reset already did.

Planted bugs, each caught by a check of the new tests:

| Table | Rows | Caught |
|---|---|---|
| tb/unit/ingress/mutants.tsv, new rows | 6 | 6 |
| tb/unit/ret/mutants.tsv, new row | 1 | 1 |
| tb/unit/ctrl/mutants.sh, new rows | 12 | 12 |

The row `enable_floor_staged` left tb/unit/ctrl/mutants.sh, because the ring
enable no longer checks a floor. The control row `lane_other_ungated` was
missed on the first run. The records that the testbench sent held only their
first lane, because this Verilator keeps only the first element of an
assignment pattern written to one row of a two-dimensional array, so lanes 1
to 7 of each link read 0 on both sides. The testbench now sets each lane on its
own, and the row is caught:

```
[tb] FAIL 23540000000: read 023c gave 00630101, expected 00000101
```

## Top-level tests

`run_tests.py --list full` with the lane and control tests of the list and
`bringup_guide`, on the working tree with the testbench's map version 3:

| Test | Result |
|---|---|
| reg_validator, reg_commit_traffic, reset_control, reset_control_16, reset_control_port_answer | pass |
| lanes_high_taps, model_control_only_sequence, bringup_guide | pass |
| lanes_eye_closed | fails as it must |
| reset_control_padded_8, reset_control_padded_16 | FAIL, see below |

The two padded tests add lone packets to quiet rings at a ring timer of 6
ticks to the control reset. After the links retrain, port 1's packet ops
follow a different packet order from the one the testbench expects, from the
first op on (`op 41 is queue 909 length 64, packet 34 was queue 0 length
166`). The same tests on the same tree with the lane aligner of release 1.1,
its record outputs tied to zero, fail with the same first error at the same
time, so the records do not cause it.

## Not run

No full place and route was run, so the routed delay of the record crossings
is not yet checked against the 5 ns bound of the crossing check. Their source
flip-flops sit in the link regions of the floorplan and their capture
flip-flops in the unconstrained control block.
