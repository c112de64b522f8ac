# Checks of the release 1.2 tree

These are the full-size checks run on the release 1.2 tree outside CI, each on a clean clone
with an empty build folder, while the tree was not yet released. The release run itself
(`make release`) has not been made.

## Full list with line coverage, commit 091a91f

```
python3 scripts/run_tests.py --list full --coverage --jobs 5 --build <clone>/build/coverage
python3 scripts/coverage.py --build <clone>/build/coverage --markdown <clone>/build/coverage/coverage.md
```

All 171 lines of tests/full.list behave as listed (`171 passed, 0 failed`): the tests of release
1.1, the 31 release 1.2 lines, the hold-entry check and the five readout tests pass, and the
planted-fault lines fail as they must. Line coverage of the RTL is 96.1 % (4,050 of 4,215 lines),
against 96.2 % in release 1.1.

| File | Lines hit | Lines | % |
|---|---|---|---|
| rtl/admit/rxp_admission.sv | 514 | 521 | 98.7 |
| rtl/cpl/rxp_completion.sv | 849 | 864 | 98.3 |
| rtl/cpl/rxp_pad_bucket.sv | 25 | 25 | 100.0 |
| rtl/ctrl/rxp_control.sv | 500 | 546 | 91.6 |
| rtl/ctrl/rxp_record_copy.sv | 6 | 6 | 100.0 |
| rtl/egress/rxp_egress_tx.sv | 405 | 443 | 91.4 |
| rtl/egress/rxp_egress_parity.sv | 0 | 15 | 0.0 |
| rtl/ingress/rxp_crc32_step.sv | 0 | 9 | 0.0 |
| all RTL | 4,050 | 4,215 | 96.1 |

The two files at 0 % hold only functions, whose lines Verilator's line coverage does not count,
as in release 1.1 (runs/simulation_race.md). The run was on commit 091a91f. Commit 9761c69
changes only the writer's retry of a held padding, and its CI list, release 1.2 lines and readout
tests (88 of 88) were run separately; the whole list with coverage has not been run on it.

## Units alone, commit 091a91f

`make ooc-all` met every unit's clocks on three seeds (runs/ooc_units.md, section *Release 1.2
tree*).

## CI from a clean clone

`bash .ci/run` with an empty HOME passed on commit 091a91f in 1,425 s and on commit 9761c69 in
1,107 s, on a machine that ran place-and-route and simulation runs at the same time
(`ci exit 0`, the 51 tests of the CI list passed in both).

## Not run on the release 1.2 tree

- `make seeds` (the full list on simulation seeds 2 and 3).
- `make rate` at full length for the 35 rate runs of release 1.1. The latency runs and the
  padded-line runs at the smallest ring timer ran at full length on commit 9761c69, 17 of 18 pass
  and one hit its time limit in the reference model's checks (runs/latency.md).
- `make flash` and the bitstreams of both images.

## Netlist, commit 9761c69

`make netlist` on a clean clone: the smoke tests of both sizes, the seven domain resets and the
clock loss pass on the synthesized netlist, and the two planted-fault tests fail in the host data
and completion ring checks as they must (`netlist_smoke: PASS`). The checks that the netlist cannot
make are reported as not run, as in release 1.1 (runs/netlist_smoke.md). A lone packet padded at
the smallest ring timer is not one of the netlist tests yet.

| Test | Checks passed | Failed | Not run | Verdict |
|---|---|---|---|---|
| smoke | 7 | 0 | 2 | pass |
| smoke_corrupt_host | 6 | host data lines | 2 | fails as expected |
| smoke_16 | 7 | 0 | 2 | pass |
| smoke_16_model_hash | 6 | completion rings | 2 | fails as expected |
| reset_ingress0, reset_ingress1, reset_return | 7 | 0 | 3 | pass |
| reset_egress, reset_control, reset_sequencer | 7 | 0 | 4 | pass |
| reset_packer | 7 | 0 | 5 | pass |
| ingress0_clock_loss | 7 | 0 | 2 | pass |

## Commit 5339ddd: power-up link state and sign-off gates

The RTL of commit 5339ddd is that of 2f5111a. Its testbench is built with `-fno-inline` and carries
the five power-up tests (runs/powerup_link_state.md).

| Check | Result |
|---|---|
| `python3 scripts/run_tests.py --list full --coverage --jobs 10` | all 176 lines of tests/full.list behave as listed (`176 passed, 0 failed`) |
| `python3 scripts/coverage.py` | 96.3 % of RTL lines, 4,063 of 4,219 |
| `bash .ci/run` from a clean clone, empty HOME | passed in 1,155 s: 56 of 56 tests of the CI list, four-state run with 6 cases, both sign-off self-tests, flash-image self-test, planted bugs |
| `make netlist` from a clean clone | `netlist_smoke: PASS`, the same 12 tests and checks not run as on commit 9761c69 |
| `make pnr` on commit 2f5111a (run 32) and the fixed checks of 090c461 | every clock met on four seeds, no hold violation, 90 crossing groups within their bounds (runs/full_pnr.md) |
| `make netlist` and `make pins` on commit 2f5111a | both pass |

`make seeds`, `make ooc-all`, `make model`, `make flash` and the rate runs were not run on this
commit.

## Commits 0087475 and 6be2f85: packets discarded by a link reset

Commit 0087475 counts a packet in ingress counter 7 when a link reset meets the framer's decision
cycle. Commit 6be2f85 adds its tests and documents and changes no RTL
(runs/link_reset_count.md). Each check ran on a clean clone with an empty build folder.

| Check | Commit | Result |
|---|---|---|
| `make pnr` (run 33) | 0087475 | every clock met on four seeds, no hold violation, 90 crossing groups within their bounds, packer 0.5 % above its clock on its worst seed (runs/full_pnr.md) |
| `make ooc UNIT=ingress`, `make ooc-all` | 0087475 | every unit meets its clocks alone on three seeds (runs/ooc_units.md) |
| `make flash` | 0087475 | `check_flash: PASS`, both images with USERCODE 0087475C, 13,294 frames each |
| `make pins` | 0087475 | `check_pins: PASS`, pin table current |
| `python3 scripts/run_tests.py --list full --coverage --jobs 8` | 6be2f85 | all 179 lines of tests/full.list behave as listed (`179 passed, 0 failed`), the three stop-sweep tests among them, in 39.7 minutes |
| `python3 scripts/coverage.py` | 6be2f85 | 96.3 % of RTL lines, 4,063 of 4,219, rtl/ingress/rxp_ingress_link.sv 154 of 154 |
| `bash .ci/run` with an empty HOME | 6be2f85 | passed in 1,198 s beside the full-list and netlist runs: 57 of 57 tests of the CI list, `ingress0_stop_window` in 87 s, the four-state run with 6 cases, the unit testbenches, the self-tests, planted bugs 4 of 4 |
| `make netlist` | 6be2f85 | `netlist_smoke: PASS`, the same 12 tests and checks not run as on commit 9761c69, in 21.8 minutes |
| `make seeds` | 6be2f85 | seed 3: all 179 lines behave as listed; seed 2: 178 of 179, `replay_window_timer` fails (below); 70.4 minutes for both |
| `bash .ci/run` with an empty HOME | b44a836 | passed in 1,206 s beside `make seeds`, 57 of 57 tests of the CI list |

The flash images carry the RTL of 0087475 and are not a release. `make flash` gave these sums.

| Image | SHA-256 |
|---|---|
| golden.bit | 9118f83c48aa85fbb730f261d5ee57ea1fd1563ff82ed50bcef67fab84f9cc98 |
| update.bit | b62d25866ef53acc010bdaca3cae79209931d610071d788cc577c23242b8035a |
| rxp_flash.bin | e946d20d85e3093f66fe883d57242bdd2e6cedf49878f13e1c33badb1981eca3 |

On simulation seed 2, `replay_window_timer` reports one covered link packet resent just past the
bound of 5 egress cycles after the ACK that covers it.

```
[312099 ns] ERROR timer trial 4, 16 write acks: link packet 164 resent 5 cycles after the ACK that covers it, bound 5 cycles
[312099 ns] replay window: timer trial 4, 16 write acks: resent after the ACK: 163 (+3 cycles, +29 ns at the bridge) 164 (+5 cycles, +43 ns at the bridge)
```

A scratch copy of the test that prints three decimals (not kept in the tree) gives 5.001 cycles
for packet 164 and 3.001 for packet 163, against the nominal period of 6,666.667 ps that the check
divides by. The monitors sample both the ACK and the start of a link packet at rising edges of the
egress clock, so the difference is a whole number of cycles, and the packet started exactly 5
cycles after the ACK. The check fails because the testbench's egress clock, made by the PLL model
in whole picoseconds, is slightly longer than the nominal period. The check was not changed. The
test passes on seeds 1 and 3 and is a listed miss in the README.

`make model` and the rate runs were not run on these commits.

## Commits 153149a and 2b20482: training dwell tests

Commit 153149a states the scan's length in the specification, and commit 2b20482 adds the tests
of runs/training_dwell.md, corrects the count of bits and edges on which a tap is judged, and
changes no RTL. The RTL is that of 0087475, so run 33, `make ooc-all`, `make flash` and `make
pins` above hold for it. Each check ran on a clean clone with an empty build folder.

| Check | Commit | Result |
|---|---|---|
| `python3 scripts/run_tests.py --list full --coverage --jobs 8` | 2b20482 | all 181 lines of tests/full.list behave as listed (`181 passed, 0 failed`), `lanes_training_time` and `lanes_dwell_fringe` among them, in 34.5 minutes beside the CI run |
| `python3 scripts/coverage.py` | 2b20482 | 96.3 % of RTL lines, 4,063 of 4,219, rtl/ingress/rxp_lane_align.sv 321 of 330 |
| `bash .ci/run` with an empty HOME | 2b20482 | passed in 1,168 s beside the full list: 59 of 59 tests of the CI list, `lanes_training_time` in 11 s and `lanes_dwell_fringe` in 24 s, the unit testbenches with the ingress step "dwell per tap", planted bugs 4 of 4 |
| five readout tests and `lanes_high_taps`, simulation seeds 2 and 3 | 2b20482 | 12 of 12 pass with the readout tests' tap chance at 34 edges |
| `bash .ci/run` with an empty HOME | 807ea0e | passed in 1,049 s with no other run beside it: 59 of 59 tests of the CI list, planted bugs 5 of 5 with row B5 caught by the ingress unit testbench |

`make netlist`, `make seeds`, `make model` and the rate runs were not run on these commits. The
netlist testbench does not compile the new tests.

