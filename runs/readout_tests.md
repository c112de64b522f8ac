# Top-level tests of the lane and clock readouts

Five top-level tests read the lane readouts and clock readouts of register
map version 3 through the return link, as a driver does, and compare them with
the delays, jitter and clock offsets that the testbench gives each lane and
link. They are in `tb/top/rxp_tb_tests_readouts.svh` and on `tests/full.list`.

| Test | What it checks |
|---|---|
| `readouts_match` | all 18 lane records after training against each lane's skew and jitter, and CLOCK_PPM0..2 and CLOCK_COUNT0..2 of window 0 against each clock's offset |
| `readouts_no_lock` | ingress 0 with one closed lane: result 2 on every lane, the fault mark on that lane only, the attempt count rising, the other lanes' runs and the other links' records unchanged |
| `readouts_link_reset` | the last record read during an ingress 0 reset and while the link retrains, a reset that cuts the next scan, and one more attempt each for ingress 0 and the return link |
| `readouts_clock_stopped` | lane reads of ingress 1 with its clock stopped, timed against SCRATCH and per-queue reads, CLOCK_PPM1 held until the window ends and then −1,000,000 with a count of 0 |
| `readouts_before_first` | every select from 0 to 31 before the ingress links have made an attempt, CLOCK_PPM0..2 and CLOCK_COUNT0..2 before the first window ends, and the first window 0 afterwards |

## Bench settings

The packet engines and the bridge now take a jitter for each lane
(`lane_jitter_ps`, `ret_lane_jitter_ps`). A negative value, the default,
keeps the link's `jitter_ps`, and the random draws are the same as before,
so every other test runs as it did. All five tests use these settings, with
jitter given as the largest move either way (300 ps peak to peak is 150):

| Link | Lane skews, ps | Lane jitter, ps either way | Clock |
|---|---|---|---|
| ingress 0 | 0, 480, 1,250, 1,700, 2,150, 2,600, 3,050, 3,333 | 150, 0, 40, 150, 200, 10, 100, 150 | −294 ppm |
| ingress 1 | 3,200, 2,890, 150, 950, 1,480, 2,330, 640, 2,010 | 20, 150, 150, 80, 0, 150, 180, 60 | +287 ppm |
| return | 300, 2,700 | 150, 60 | +61 ppm |

`readouts_no_lock` moves ingress 0 lane 3 to 800 ps with 600 ps of jitter,
which leaves no good window against the sampler's 688 ps and keeps every
jittered edge inside the bit time, where the driver does not cut it.

## Expected lane records

The DELAYF step and the sampler's window come from the cell models in
`sim/prims/rxp_prims.sv` (`TAP_PS` of DELAYF and `APERTURE_PS` of IDDRX2F),
read from one lane's instances, so the expectations follow the models. The
step is 25 ps.

For every tap of every lane the testbench works out the share of edges that
land in the sampler's window. A lane edge leaves the driver at its skew
modulo one bit time plus one of 2,001 evenly spaced jitter values, cut at 1 ps
and one bit time less 1 ps as the driver cuts it, and reaches the sampler
after the tap's delay. The sampling edge is half a bit time into the bit, so
an edge is bad when it lands from 145.3 to 833.3 ps into a bit (modulo one
bit time). A bad edge gives a noise bit, wrong half the time, and training
watches 32 edges a tap, so a tap with a share *q* of bad edges passes with
chance (1 − *q*/2)^32.

Taps with no bad edge are the core of an eye and always pass. The widest run
holds a core and reaches into the fringe on either side as long as every tap
on the way passes, so its left edge lies from the first core tap down to the
tap where the chance of all those taps passing falls below 10^−4, and the
right edge the same way up. Taps whose own chance is below 10^−6 are taken as
failing, and they split the sweep into eyes. From these the testbench takes:

| Field | Expected |
|---|---|
| left and right edge | within the ranges above, one step either way |
| widest run | right − left + 1, and within the range of the eye, one step either way |
| chosen tap | left + run / 2 exactly, and within the taps that the edge ranges give, one step either way |
| bits 16 and 17 | set unless the run touches tap 0 or tap 127 |
| other edge | the next eye's first good tap, from its first fringe tap to its first core tap, with bit 19 clear and bit 18 set only if the left edge is not 0. With no next eye, the previous eye's last good tap, with bit 19 set and bit 18 set only if the right edge is not 127. A next eye made only of fringe taps may or may not show, so its pairing is not compared |
| slip | the whole bit times from the eye centre to skew plus tap delay, plus the slip, is one number for all lanes of a link |
| result and attempts | result 1 and the number of times the bench saw the link come up |

Where two eyes can both be the widest, the run must fall in one of them, and
it must be longer than every earlier eye's core and no shorter than any later
one, which is the first-of-equals rule. At a jitter of 0 or 10 ps the ranges
close to one tap, so those lanes are checked to one step. At 150 ps the left
edge range is about 4 taps, because the readings are an upper bound on the
eye, as the guide says. Seed 1 shows, for example:

```
ingress 0 lane 1, skew 480 ps, jitter 0 ps either way: result 1, attempts 1, flags 00111, window 39 taps at tap 34, slip 3, edges 15 53, other 81
ingress 0 lane 5, skew 2600 ps, jitter 10 ps either way: result 1, attempts 1, flags 01111, window 38 taps at tap 83, slip 1, edges 64 101, other 34
ingress 1 lane 2, skew 150 ps, jitter 150 ps either way: result 1, attempts 1, flags 00001, window 29 taps at tap 113, slip 2, edges 99 127, other 0
ingress 0: lanes line up at 3 bit times, skew read back as 3183 ps from the slips and taps
```

## Expected clock readings

The tests write CLOCK_WINDOW with 0 and read after 1.6 ms, because one 16 ms
window alone would take about 11 minutes of simulation. The expected count is 18.75 edges
per µs at the bench's offset times the window, which is 1.6 ms of the 25 MHz
oscillator. A count must lie within one edge of it, CLOCK_PPM must equal
(count − 30,000) × 10^6 / 30,000 rounded toward zero, and it must lie within
34.4 ppm (one edge and 1 ppm of rounding) of the bench's offset. The three
offset registers are read before and after the three counts and must agree,
so all six come from one window.

```
link 0 at -294 ppm: 29992 edges in window 0 (29991.18 expected), reads -266 ppm
link 1 at 287 ppm: 30009 edges in window 0 (30008.61 expected), reads 300 ppm
link 2 at 61 ppm: 30002 edges in window 0 (30001.83 expected), reads 66 ppm
link 1 stopped: 0 edges in window 0, reads -1000000 ppm
```

## Results

`run_tests.py --list full` with the five tests, on the working tree. Seed 2
of the three longest tests and seed 3 of `readouts_before_first` ran on the
build before the re-read fix below, which changes only `readouts_no_lock`.

| Test | Seed 1 | Seed 2 | Seed 3 | Simulated | Run time |
|---|---|---|---|---|---|
| `readouts_match` | pass | pass | pass | 1.75 ms | 98 s |
| `readouts_no_lock` | pass | pass | pass after the fix below | 0.47 ms | 27 s |
| `readouts_link_reset` | pass | pass | pass | 0.45 ms | 29 s |
| `readouts_clock_stopped` | pass | pass | pass | 3.5 ms | 152 s |
| `readouts_before_first` | pass | pass | pass | 1.8 ms | 83 s |

In `readouts_no_lock` the link recorded 1 attempt at 121.8 µs and 6 at
437.1 µs, one every 63 µs. The closed lane read a run of 1 tap on the first
pass and of 0 taps on the second, with every field of both lane registers 0
as the registers chapter gives. With the clock of ingress 1 stopped, the
longest lane read took 0.49 µs and the longest SCRATCH or QUEUE_ACCEPTED read
0.66 µs. Ingress 1 came up again 91 µs after its clock returned and recorded
attempt 2.

The tests that share the changed bench files pass on the same build:
`lanes_high_taps`, `reset_ingress0`, `reset_ingress1`, `reset_return`,
`model_control_only_sequence` and `bringup_guide` pass, `lanes_eye_closed`
fails as it must, and `run_tests.py --list ci` passes all 51 tests.

Each test was run once with a planted wrong expectation (`+plant=NAME`) and
failed:

| Test | Plant | First error |
|---|---|---|
| `readouts_match` | `readout_tap`, chosen tap of ingress 0 lane 0 expected 2 taps higher | `ERROR ingress 0 lane 0: chosen tap 50, expected 52 to 54` |
| `readouts_match` | `readout_ppm`, every offset expected 40 ppm higher | `ERROR link 2: CLOCK_PPM 66, expected 101.0 within 34.4 ppm` |
| `readouts_no_lock` | `readout_fault_lane`, fault mark expected on lane 4 | `ERROR ingress 0 lane 3: result 2, attempts 1, flags 10111, window 1 taps at tap 18, slip 0, edges 18 18, other 85, expected result 2 with a run below 8 taps and fault mark 0` |
| `readouts_link_reset` | `readout_cut_counts`, the cut attempt expected to count | `ERROR ingress 0: 2 attempts after the retrain, expected 3` |
| `readouts_link_reset` | `readout_record_kept`, other edge of ingress 0 lane 7 expected one tap higher | `ERROR ingress 0 lane 7 during the ingress 0 reset: result 1, attempts 1, flags 00111, window 33 taps at tap 56, slip 1, edges 40 72, other 106, the last record was ... other 107` |
| `readouts_clock_stopped` | `readout_record_kept`, other edge of ingress 1 lane 1 expected one tap higher | `ERROR ingress 1 lane 1 with its clock stopped: result 1, attempts 1, flags 00111, window 28 taps at tap 71, slip 1, edges 57 84, other 124, the last record was ... other 125` |
| `readouts_clock_stopped` | `readout_ppm`, every offset, and the stopped one, expected 40 ppm higher | `ERROR link 1 stopped: CLOCK_PPM -1000000 and CLOCK_COUNT 0, expected -999960 and 0`, after the same error on link 2 in the running window |
| `readouts_before_first` | `readout_empty`, CLOCK_PPM expected 0 before the first window | `ERROR CLOCK_PPM0 before any window: register 0244 reads 80000000, expected 00000000` |

## Failures and fixes

The first run of the tests failed on the testbench, not on the design. The
expectations allowed only one eye that could be the widest, and eleven lanes
of the sweep hold two eyes of about the same width. They now carry every eye
that can be the widest, with the first-of-equals rule above. The link state
in STATUS was expected to read 0 during the forced ingress 0 reset, but the
tests force the domain's reset request behind the link supervision, which
still sees a running clock and shows state 1 (training), so that test checks
link-ready instead. A stopped clock leaves link-ready high, because the link's
reset is synchronous, so the tests now wait for the bench to see the link come
up once more instead of waiting for link-ready.

Seed 3 then failed `readouts_no_lock` on its second pass:

```
ERROR ingress 0 lane 2 on the second pass: result 2, attempts 6, flags 00111, window 37 taps at tap 69, slip 0, edges 51 87, other 119
ERROR ingress 0 lane 2: result 2 after 6 attempts, expected result 2 after 5
```

Lanes 0 and 1 showed attempt 5 and lanes 2 to 7 attempt 6. The 24 reads of a
link take about 15 µs and the failing link writes a record every 63 µs, so a
new record landed between the reads of lane 1 and lane 2. Each register
answered correctly, and the registers chapter does not promise that a link's
lanes can be read as one record. The test now reads the link's lanes again
whenever lane 0's attempt count after the reads differs from a count read
during them, and it fails after four passes that all moved.

## Not checked

The return link's record cannot be read during its reset or before its first
attempt, because every register access uses the return link. Its reset is
checked through the count, which rises by one for a reset and a second reset
that cuts the next scan. For the same reason no test stops the return clock.
The link state 0 of a link reset is not checked, because the tests force the
reset behind the supervision that drives the state. CLOCK_WINDOW 1 and 2 are
not run, since a 16 ms window alone would take about 11 minutes of
simulation.
