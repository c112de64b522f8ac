# Training dwell per tap

Training watches each DELAYF tap for four settle times of 16 link cycles and calls the tap good
only when no bit of the pattern arrives wrong (*Receive packer specification, Receive lanes*). A
planted fault in rtl/ingress/rxp_lane_align.sv that inverts the dwell test of the scan,

```
old: scan_done     = state[S_SCAN] && tick && measuring && rounds == 3'(DWELL_ROUNDS - 1);
new: scan_done     = state[S_SCAN] && tick && measuring && rounds != 3'(DWELL_ROUNDS - 1);
```

ends every tap after one settle time of watching. The CI list of commit b137c6a passes with it.
Here `smoke` and `lanes_high_taps` were run on it and passed, and so did the ingress unit
testbench. The links still train and lock, only sooner, and no test timed training from below or
judged how far a lane's widest run reaches into the fringe of a jittered eye. The readout tests,
which are not in the CI list, were not run with the fault. The RTL is unchanged by this record.

## What the specification now says

The scan's length is stated: every tap is watched after one further settle time for its DELAYF
step, so the scan lasts 640 settle times (10,240 link cycles, 68.3 µs) and link-ready rises no
sooner than that after a link's reset. The count of bits was corrected. The pattern check
compares each nibble with those two and four link cycles before it, so the first nibbles of the
watch are also checked against the last four nibbles of the settle time. A tap is judged on 272
bits, 34 data edges, not the 256 bits and 32 edges that the documents gave. The readout tests'
tap chance now uses 34 edges.

## Tests

| Test | How it sees the dwell | In CI |
|---|---|---|
| `top: lanes_training_time` | times the first rise of `in0_link_ready`, `in1_link_ready` and `ret_link_ready` from the release of `board_reset_n`, and again from the first edge of each forwarded clock after all three stop for 2 µs, against 10,240 cycles of that link's own clock at its drawn offset | yes |
| `top: lanes_dwell_fringe` | 300 ps of jitter either way on all 18 receive lanes, so each eye has 15 taps that always pass and a fringe of taps that pass by chance. Over three trainings (power-up and two clock stops) it sums the widest run of every lane from the lane readout registers, and compares the sum with its mean and deviation for 34 edges a tap, worked out exactly from each tap's chance, within six deviations | yes |
| `ingress: dwell per tap` | a jitter-free lane with its eye at taps 47 to 81. One bit inverted in the fourth settle time of the watch fails taps 67 to 81, and bits inverted in the settle time before the watch and 88 cycles after the step leave taps 47 to 66 good, so the record must show 20 taps at tap 47 exactly | unit testbench, yes |

The unit testbench's mutant table has three new rows: `dwell_one_round` (the fault above),
`dwell_five_rounds` (a watch one settle time too long) and `dwell_watch_from_step` (errors
gathered from the step on, a watch that starts too early).

## Results

`lanes_training_time`, link-ready in µs after the event; the bound is 68.25 to 68.29 µs by
seed. Seeds 1 to 3 were run with the testbench before the edge count was corrected, which this
test does not use, and again after it with the same figures.

| Seed | RTL | After the board reset (ingress 0, 1, return) | After the clock restart | Result |
|---|---|---|---|---|
| 1 | b137c6a | 100.864, 101.590, 98.958 | 92.006, 88.553, 88.831 | pass |
| 2 | b137c6a | 100.015, 100.950, 99.244 | 89.815, 91.685, 89.235 | pass |
| 3 | b137c6a | 102.147, 100.953, 100.892 | 91.939, 91.259, 90.812 | pass |
| 1 | fault | 61.079, 60.747, 56.821 | 48.456, 47.580, 47.937 | fail, 6 errors |
| 2 | fault | 59.162, 60.853, 56.802 | 47.468, 50.746, 48.188 | fail, 6 errors |
| 3 | fault | 61.188, 59.896, 59.923 | 48.779, 49.396, 46.674 | fail, 6 errors |

`lanes_dwell_fringe`, sum of the widest runs over three trainings of 18 lanes, with the
expectation at 34 edges a tap and, for comparison, at the 10 edges that one watched settle time
gives:

| Seed | RTL | Sum | Expected | Deviation | z | Expected at 10 edges | Result |
|---|---|---|---|---|---|---|---|
| 1 | b137c6a | 1164 | 1165.01 | 6.47 | −0.16 | 1280.44 | pass |
| 1 | fault | 1292 | 1165.01 | 6.47 | 19.63 | 1280.44 | fail |
| 2 | b137c6a | 1161 | 1155.57 | 6.73 | 0.81 | 1270.90 | pass |
| 2 | fault | 1293 | 1155.57 | 6.73 | 20.42 | 1270.90 | fail |
| 3 | b137c6a | 1158 | 1149.59 | 6.78 | 1.24 | 1269.91 | pass |
| 3 | fault | 1281 | 1149.59 | 6.78 | 19.37 | 1269.91 | fail |
| 4 | b137c6a | 1218 | 1215.09 | 6.56 | 0.44 | 1327.27 | pass |
| 5 | b137c6a | 1152 | 1137.88 | 6.82 | 2.07 | 1259.10 | pass |
| 6 | b137c6a | 1118 | 1117.83 | 7.06 | 0.02 | 1235.80 | pass |
| 7 | b137c6a | 1214 | 1203.51 | 6.47 | 1.62 | 1312.29 | pass |
| 8 | b137c6a | 1162 | 1154.33 | 6.76 | 1.14 | 1272.57 | pass |

Seeds 9 to 40 on b137c6a all pass, with z from −2.28 to 2.23, a mean of 0.14 and a spread of
1.05. Over the 40 seeds the mean z is 0.29, so the measured runs sit a little inside the 34-edge
expectation and outside the 32-edge one; the cause of that small lean was not traced. The times
of `lanes_training_time` on seeds 4 to 8 lie between 97.6 and 101.8 µs after the board reset and
between 87.5 and 91.9 µs after the restart, all passing.

Before the edge count was corrected, the same test at 32 edges a tap passed on seeds 1 to 44 on
b137c6a, with a mean z of −0.27 and a spread of 1.03, and failed on seeds 1 to 4 with the fault
at z 16.0 to 19.3. The sum leans upwards, so an exact convolution of the lanes' distributions on
drawn skews puts a good design beyond six deviations about 6 to 8 times in 10^9 runs. That
figure was worked for 32 edges and was not repeated for 34.

The unit step printed `dwell per tap: lane 3 window 20 taps at 47, tap 57, expected 20 taps at
47, tap 57` on seeds 1 to 4 and passes. With the three mutants planted by
`tb/unit/ingress/mutate.py` on a table of their rows alone, it reports lane 3 at 35 taps from 47
(`dwell_one_round`), 16 taps from 0 (`dwell_five_rounds`) and 15 taps from 1
(`dwell_watch_from_step`), 3 of 3 caught, the same on seeds 2 to 4. The whole mutant table was
not run (known issue 33 stops it).

## Not checked

The fringe test rests on the testbench's own models: the drivers' uniform jitter and the
IDDRX2F model's noise bit, which is wrong about half the time. It shows that the design judges a
tap on the specified number of edges, not that the eye of a board is as wide as its readings.
The training time is bounded from below only. The specification's "up to about 100 µs" has no
bound in a test, and the times above from the board reset are 97.6 to 102.1 µs.
