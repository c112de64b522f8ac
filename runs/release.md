# Release runs

`make release` runs every stage from a clean clone with an empty build folder and writes one record
(build/release/record.md). CI runs first. Place and route with the bitstream and the full list
(`make full`), the netlist tests (`make netlist`, then `make ooc-all` and `make seeds`) and the rate
runs (`make rate`) then run side by side.

## Release 1.0, release run 1, commit 43cc003: failed

Started from a clone of commit 43cc003 with an empty build folder. Two stages failed, and the run was
stopped during the rate stage once the fixes were known.

| Stage | Result | Minutes |
|---|---|---|
| ci | pass | 13.4 |
| full | FAIL: place and route, bitstream and flash check passed; the full list gave 86 passed, 3 failed | 58.5 |
| netlist | pass | 21.9 |
| ooc | FAIL: control did not synthesize; the other six units met their clocks | 5.2 |
| rate | stopped: `rate_burst_64`, `rate_burst_65`, `rate_spread_64` and `rate_spread_65` had passed | |
| seeds | not reached | |

Place and route met every clock on all four seeds with no hold violation. Seed 1 gave the packer
100.5 MHz against 93.75, and seeds 2 to 4 gave 97.8, 102.8 and 98.8 MHz.

The three failures of the full list were `full_scale_16k`, `full_scale_32k` and `full_scale_64k`.
They set up 256 rings at a ring timer of 512 ticks, below the floor of 594 ticks that the validator
has enforced since the floor counts interrupts, so the ring enables past 220 rings were refused and
the tests failed at a pipelined register write that returned an error status. `full_scale_spare_queue`
passed only because it is listed to fail. The tests now set 594 ticks, and `full_scale_16k` and
`full_scale_64k` were seen to pass on the fixed tree before the next release run.

The control unit alone stopped in synthesis at `unknown module 'LUT4'`, because the LUT4 declaration
that the image LUT needs sat in an egress file, which `make ooc UNIT=control` does not read. It now
sits in rtl/common, and `make ooc UNIT=control` met every clock on three seeds (clk_ctl 75.7 to
81.0 MHz against 67), as did flow/image_id.sh.

Both fixes are in commit b45a2c2.

## Release 1.0, release run 2

Started at 16:57 UTC and finished at 18:13 UTC, from a clone of commit 8d0915e with an empty build folder, on a machine of 15
cores that ran nothing else but a second clone's flash build (below). Every stage passed.

| Stage | Result | Minutes |
|---|---|---|
| ci | pass | 9.3 |
| full | pass | 42.0 |
| netlist | pass | 15.7 |
| rate | pass | 67.1 |
| ooc | pass | 3.7 |
| seeds | pass | 33.1 |

### Place and route

Four seeds side by side, with the LPF, the floorplan script and the static placer. Maximum
frequency against the constraint in MHz, with the two ingress columns swapped back from the
run's summary, which had named each port's clock after the other port
(runs/ingress_clock_names.md):

| Seed | ingress 0 | ingress 1 | return | egress | packer | control | oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 178.4 / 150.01 | 177.9 / 150.01 | 159.0 / 150.01 | 181.1 / 150.01 | 100.5 / 93.76 | 76.6 / 50.00 | 184.6 / 25.00 | 0 | met |
| 2 | 178.4 / 150.01 | 181.5 / 150.01 | 193.1 / 150.01 | 183.6 / 150.01 | 97.8 / 93.76 | 74.9 / 50.00 | 175.1 / 25.00 | 0 | met |
| 3 | 166.5 / 150.01 | 191.5 / 150.01 | 172.1 / 150.01 | 177.0 / 150.01 | 102.8 / 93.76 | 71.9 / 50.00 | 179.7 / 25.00 | 0 | met |
| 4 | 178.1 / 150.01 | 178.2 / 150.01 | 165.8 / 150.01 | 193.9 / 150.01 | 98.8 / 93.76 | 67.3 / 50.00 | 184.5 / 25.00 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 79 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level)
Info: 	        TRELLIS_COMB:   45865/  83640    54%
Info: 	          TRELLIS_FF:   30453/  83640    36%
Info: 	              DP16KD:     142/    208    68%
```

The figures equal those of release run 1, because the netlist did not change. runs/placement.png was
the placement of seed 1 until run 30 of runs/full_pnr.md replaced it.

### Images

Both images come from the routing of seed 1, packed with `--compress --spimode qspi --freq 38.8`
and the USERCODE of the commit. They differ only in the image LUT.

| File | Bytes | SHA-256 |
|---|---|---|
| golden.bit | 1,352,147 | aeba7cf1fda144196fb463aa63b164ec54a86b4bb5bc3c6374bcd619b66ca2c2 |
| update.bit | 1,352,143 | 880c4c3e51c6113923737e1e03a756d0907f1362f81901ceb93da2d8b7bbfe3e |
| rxp_flash.bin | 16,777,216 | 97666b93e4c0b4c21e2dbfa1ab7be4e31a3bd4319fcc922c695454cc7fa5f962 |

```
check_flash: update: IDCODE 41113043 (LFE5U-85F), SPI mode qspi, control 0 40000038, USERCODE 8D0915E7, 13294 frames
check_flash: golden and update frames differ in 16 bits
check_flash: PASS
```

A second clean clone of 8d0915e gave the same three SHA-256 sums. Its `make flash SEEDS=1` first
stopped at the place-and-route rule, which needs a second seed to meet timing ("pnr: no other seed
meets timing"), so the flash steps were then run on the routed seed 1 with `make -o pnr -o synth
flash SEEDS=1`.

### Tests

The full list (89 lines) with line coverage: 76 tests pass and the 13 planted-fault lines fail as
they must. Coverage is 96.2 % of RTL lines (3,395 of 3,530). `make seeds` ran the same list on
simulation seeds 2 and 3, and all 89 lines behaved as listed on both.

`make netlist` on the synthesized netlist:

| Test | Checks passed | Failed | Not run | Verdict |
|---|---|---|---|---|
| smoke | 7 | 0 | 2 | pass, 2 checks not run |
| smoke_corrupt_host | 6 | host data lines | 2 | fails as expected, 2 checks not run |
| reset_ingress0 | 7 | 0 | 3 | pass, 3 checks not run |
| reset_ingress1 | 7 | 0 | 3 | pass, 3 checks not run |
| reset_return | 7 | 0 | 3 | pass, 3 checks not run |
| reset_egress | 7 | 0 | 4 | pass, 4 checks not run |
| reset_packer | 7 | 0 | 5 | pass, 5 checks not run |
| reset_control | 7 | 0 | 4 | pass, 4 checks not run |
| reset_sequencer | 7 | 0 | 4 | pass, 4 checks not run |
| ingress0_clock_loss | 7 | 0 | 2 | pass, 2 checks not run |

The checks not run are the admission decisions and the ingress commit order (which hold by
construction on the netlist), and the first-cycle accesses and the transfers inside a reset window
(no handshake probes), as listed in runs/netlist_resets.md.

`make ooc-all`: every unit met every clock on three seeds (runs/ooc_units.md).

### Rate runs

The 16 runs of tests/rate.list, 20,000 packets a port (the mix included), six side by side: 14 pass
and the two runs at the ring timer floor with padded lines fail as listed in
tests/known_failures.list (runs/interrupt_load.md).

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us | Drops | Interrupts a us | Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0002 | 3.0000 | 83.1 | 56.2 | 0.0 | 0 | 0.046 | 14 | 2 | 8 | 108 | pass |
| rate_burst_64 | 1 | 3.0009 | 3.0007 | 83.1 | 56.3 | 0.0 | 0 | 0.046 | 13 | 2 | 8 | 108 | pass |
| rate_burst_65 | 0 | 3.0002 | 3.0002 | 82.9 | 56.2 | 0.0 | 0 | 0.045 | 15 | 2 | 8 | 116 | pass |
| rate_burst_65 | 1 | 3.0009 | 3.0009 | 82.9 | 56.3 | 0.0 | 0 | 0.045 | 15 | 2 | 8 | 116 | pass |
| rate_spread_64 | 0 | 3.0002 | 3.0000 | 86.5 | 56.2 | 0.0 | 0 | 0.374 | 14 | 2 | 79 | 122 | pass |
| rate_spread_64 | 1 | 3.0009 | 3.0005 | 86.5 | 56.3 | 0.0 | 0 | 0.374 | 13 | 2 | 63 | 122 | pass |
| rate_spread_65 | 0 | 3.0002 | 2.9788 | 90.4 | 59.9 | 0.0 | 0 | 0.364 | 22 | 3 | 20 | 122 | pass |
| rate_spread_65 | 1 | 3.0009 | 2.9788 | 90.4 | 59.9 | 0.0 | 0 | 0.364 | 24 | 3 | 20 | 122 | pass |
| rate_mix | 0 | 3.0001 | 2.9996 | 76.8 | 56.2 | 296.4 | 0 | 0.024 | 1149 | 41 | 15 | 139 | pass |
| rate_mix | 1 | 3.0008 | 3.0011 | 76.8 | 56.3 | 283.2 | 0 | 0.024 | 1150 | 38 | 17 | 139 | pass |
| rate_partial_pause | 0 | 2.0143 | 2.0132 | 100.0 | 74.4 | 4045.9 | 0 | 0.029 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause | 1 | 2.0084 | 2.0073 | 100.0 | 74.2 | 4101.0 | 0 | 0.029 | 880 | 56 | 512 | 122 | pass |
| rate_burst_64_irq_min | 0 | 3.0002 | 3.0000 | 84.2 | 56.2 | 0.0 | 0 | 1.465 | 14 | 2 | 8 | 108 | pass |
| rate_burst_64_irq_min | 1 | 3.0009 | 3.0007 | 84.2 | 56.3 | 0.0 | 0 | 1.465 | 13 | 2 | 8 | 108 | pass |
| rate_spread_65_irq_min | 0 | 3.0002 | 2.9788 | 91.6 | 59.9 | 0.0 | 0 | 2.051 | 22 | 3 | 19 | 122 | pass |
| rate_spread_65_irq_min | 1 | 3.0009 | 2.9788 | 91.6 | 59.9 | 0.0 | 0 | 2.051 | 24 | 4 | 18 | 122 | pass |
| rate_burst_64_irq_32 | 0 | 3.0002 | 3.0000 | 83.3 | 56.2 | 0.0 | 0 | 0.366 | 14 | 2 | 8 | 108 | pass |
| rate_burst_64_irq_32 | 1 | 3.0009 | 3.0007 | 83.3 | 56.3 | 0.0 | 0 | 0.366 | 13 | 2 | 8 | 108 | pass |
| rate_spread_65_irq_32 | 0 | 3.0002 | 2.9786 | 91.6 | 59.9 | 0.0 | 0 | 2.043 | 22 | 4 | 18 | 122 | pass |
| rate_spread_65_irq_32 | 1 | 3.0009 | 2.9786 | 91.6 | 59.9 | 0.0 | 0 | 2.043 | 24 | 3 | 20 | 122 | pass |
| rate_spread_65_offset | 0 | 3.0009 | 2.9791 | 89.9 | 60.0 | 0.0 | 0 | 0.361 | 24 | 4 | 20 | 122 | pass |
| rate_spread_65_offset | 1 | 3.0009 | 2.9788 | 89.9 | 59.8 | 0.0 | 0 | 0.361 | 18 | 3 | 23 | 122 | pass |
| rate_burst_64_seed2 | 0 | 3.0000 | 2.9998 | 83.0 | 56.2 | 0.0 | 0 | 0.046 | 13 | 2 | 8 | 108 | pass |
| rate_burst_64_seed2 | 1 | 3.0009 | 3.0005 | 83.0 | 56.3 | 0.0 | 0 | 0.046 | 13 | 2 | 8 | 108 | pass |
| rate_spread_64_seed2 | 0 | 3.0000 | 3.0000 | 86.4 | 56.2 | 0.0 | 0 | 0.373 | 13 | 2 | 78 | 122 | pass |
| rate_spread_64_seed2 | 1 | 3.0009 | 3.0007 | 86.4 | 56.3 | 0.0 | 0 | 0.373 | 13 | 2 | 78 | 122 | pass |
| rate_padded | 0 | 2.8341 | 2.8224 | 87.0 | 52.9 | 199.7 | 0 | 0.387 | 877 | 3 | 512 | 122 | known miss |
| rate_padded | 1 | 2.8369 | 2.8179 | 87.0 | 52.8 | 199.9 | 0 | 0.387 | 877 | 3 | 512 | 122 | known miss |
| rate_padded_irq_min | 0 | 2.8303 | 2.8174 | 89.0 | 52.8 | 205.1 | 0 | 2.912 | 877 | 3 | 512 | 122 | known miss |
| rate_padded_irq_min | 1 | 2.8284 | 2.8164 | 89.0 | 52.8 | 207.4 | 0 | 2.912 | 877 | 3 | 512 | 122 | known miss |
| rate_padded_bound | 0 | 3.0002 | 3.0002 | 87.4 | 56.2 | 0.0 | 0 | 2.008 | 14 | 2 | 29 | 121 | pass |
| rate_padded_bound | 1 | 3.0009 | 3.0009 | 87.4 | 56.3 | 0.0 | 0 | 2.008 | 13 | 2 | 34 | 121 | pass |

```
run_rate: rate_padded is a known miss: rate: port 0 paused for 199.7 us with no packet above 6912 bytes in flight (the completion writer falls behind at 1.46 M line closes/s a port)
```

## Release 1.1, release run 3

Started at 05:54 UTC and finished at 07:40 UTC, from a clone of commit 3a1f348 with an empty build
folder and an empty HOME, on a machine of 15 cores that also ran a second clone's flash build
(below). Commit 3a1f348 carries the RTL of commit e9d3126 with one cast that Icarus needs, and its
synthesized netlist is byte for byte that of e9d3126 (SHA-256 16738ae6...). Every stage passed.

| Stage | Result | Minutes |
|---|---|---|
| ci | pass | 10.3 |
| full | pass | 52.4 |
| netlist | pass | 14.7 |
| rate | pass | 96.2 |
| ooc | pass | 3.4 |
| seeds | pass | 51.3 |

The stages after CI shared the machine, with a load average of up to 26.

### Place and route

Four seeds side by side, with the LPF, the floorplan script and the static placer. Maximum
frequency against the constraint in MHz:

| Seed | ingress 0 | ingress 1 | return | egress | packer | control | oscillator | Hold violations | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 183.7 / 150.01 | 195.2 / 150.01 | 203.1 / 150.01 | 185.7 / 150.01 | 97.4 / 93.76 | 77.0 / 50.00 | 178.7 / 25.00 | 0 | met |
| 2 | 181.2 / 150.01 | 199.0 / 150.01 | 191.1 / 150.01 | 203.1 / 150.01 | 95.4 / 93.76 | 75.2 / 50.00 | 170.0 / 25.00 | 0 | met |
| 3 | 182.6 / 150.01 | 188.8 / 150.01 | 188.9 / 150.01 | 186.6 / 150.01 | 96.7 / 93.76 | 75.8 / 50.00 | 174.7 / 25.00 | 0 | met |
| 4 | 188.8 / 150.01 | 186.4 / 150.01 | 180.0 / 150.01 | 186.2 / 150.01 | 95.0 / 93.76 | 73.4 / 50.00 | 184.7 / 25.00 | 0 | met |

```
pnr: seed 1 and seeds [2, 3, 4] meet every clock
check_crossings: PASS, 81 crossing groups within their bounds (5.0 ns, or one destination period for a single-bit level), each ingress clock named for its port
Info: 	              DP16KD:     156/    208    75%
Info: 	          TRELLIS_FF:   32524/  83640    38%
Info: 	        TRELLIS_COMB:   48802/  83640    58%
```

These are the figures of run 19 (runs/full_pnr.md), because the netlist is the same. The packer's
worst seed, seed 4 at 95.0 MHz, is 1.3 % above 93.75, against 97.8 MHz (4.3 %) in release 1.0 and
the 4 % that the design aims at. Runs 20 to 24 did not raise it, and it stays a known issue.
The placement of seed 1 was byte for byte the picture of run 19 (runs/placement.png now shows run 30 of runs/full_pnr.md).

Against release 1.0 the device holds 2,937 more logic cells (48,802 against 45,865), 2,071 more
flip-flops (32,524 against 30,453) and 14 more EBRs (156 against 142). The EBR rows were rechecked
for the writer's pool on seed 1. The floorplan gives each port two rows, 22 and 46 for port 0 and
70 and 82 for port 1. Row 22 is full (52 of 52 sites), so port 0's writer has 9 EBRs on row 22 and
2 on row 46, and its admission 5 and 7. Rows 46, 70 and 82 use 33, 32 and 39 sites. Port 1's
writer has 8 EBRs on row 70 and 3 on row 82.

### Pins

The pin lines of constraints/rxp_top.lpf (LOCATE, IOBUF, SYSCONFIG, BANK) and doc/board_pins.rst
are those of release 1.0 (commit 8d0915e). The release run's comparison printed no difference,
and `make pins` passed in CI (52 pins in 7 banks).

### Images

Both images come from the routing of seed 1, packed with `--compress --spimode qspi --freq 38.8`
and the USERCODE of the commit (3A1F3488). They differ only in the image LUT.

| File | Bytes | SHA-256 |
|---|---|---|
| golden.bit | 1,437,058 | 2b456f0b530da3333fdbf3bbba674a5f87fbaeca5b274742b78297b68d998554 |
| update.bit | 1,437,051 | a9897dc2f035321007d815b404ef2a844d15fc929a0e499927471503d6a88a26 |
| rxp_flash.bin | 16,777,216 | df39d152f71cd0db56268c7d6fc2bb9dbc98982e126d0034eed81eede547d82b |

```
check_flash: golden: IDCODE 41113043 (LFE5U-85F), SPI mode qspi, control 0 40000038, USERCODE 3A1F3488, 13294 frames
check_flash: update: IDCODE 41113043 (LFE5U-85F), SPI mode qspi, control 0 40000038, USERCODE 3A1F3488, 13294 frames
check_flash: golden and update frames differ in 16 bits
check_flash: PASS
```

A second clean clone of 3a1f348 with an empty HOME gave the same three SHA-256 sums. As in release
1.0, its `make flash SEEDS=1` stopped at the place-and-route rule that needs a second seed to meet
timing ("pnr: no other seed meets timing"), with seed 1 routed and met, and `make -o pnr -o synth
flash SEEDS=1` then built the images.

### Tests

The full list (134 lines) with line coverage: 112 tests pass and the 22 planted-fault lines fail as
they must. Coverage is 96.2 % of RTL lines (3,679 of 3,825). `make seeds` ran the same list on
simulation seeds 2 and 3, and all 134 lines behaved as listed on both.

`make netlist` on the synthesized netlist:

| Test | Checks passed | Failed | Not run | Verdict |
|---|---|---|---|---|
| smoke | 7 | 0 | 2 | pass, 2 checks not run |
| smoke_corrupt_host | 6 | host data lines | 2 | fails as expected, 2 checks not run |
| smoke_16 | 7 | 0 | 2 | pass, 2 checks not run |
| smoke_16_model_hash | 6 | completion rings | 2 | fails as expected, 2 checks not run |
| reset_ingress0 | 7 | 0 | 3 | pass, 3 checks not run |
| reset_ingress1 | 7 | 0 | 3 | pass, 3 checks not run |
| reset_return | 7 | 0 | 3 | pass, 3 checks not run |
| reset_egress | 7 | 0 | 4 | pass, 4 checks not run |
| reset_packer | 7 | 0 | 5 | pass, 5 checks not run |
| reset_control | 7 | 0 | 4 | pass, 4 checks not run |
| reset_sequencer | 7 | 0 | 4 | pass, 4 checks not run |
| ingress0_clock_loss | 7 | 0 | 2 | pass, 2 checks not run |

The checks not run, with their reasons, are those of runs/netlist_resets.md.

`make ooc-all`: every unit met every clock on three seeds. Against the clocks that each unit is
placed at (a third above its own):

| Unit | Clock | Seeds 1 to 3, MHz |
|---|---|---|
| ingress | link 200, packer 125 | 209.3 to 225.0, 189.7 to 197.2 |
| return | link 200 | 220.6 to 235.4 |
| packer | 125 | 133.1 to 144.6 |
| admission | 125 | 129.2 to 130.9 |
| completion writer | 125 | 130.7 to 136.8 |
| egress | 200 | 211.7 to 215.6 |
| control | 67 | 74.3 to 78.6 |

### Rate runs

The 35 runs of tests/rate.list, 20,000 packets a port (the mix included), with 8-byte completions
and with 16-byte completions (`_wide`), ten side by side. All 35 pass, and
tests/known_failures.list lists none. Every run at 64 bytes delivers 2.9998 to 3.0011 Gb/s a port
with nothing dropped, the padded-line runs at each size's floor included, over both ports and with
every active ring on one port (port 0 closes 2.28 M lines a second with 8-byte entries and 2.02 M
with 16-byte entries). The 65-byte spreads deliver 2.9786 to 2.9791 Gb/s and partial-line pause
2.01 Gb/s with 8-byte and 1.90 Gb/s with 16-byte entries, with nothing dropped. The egress carries
up to 96.3 % of its words outside partial-line pause, which fills it.

| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us | Pause us, window | Pause counter us, window | Drops | Interrupts a us | Line closes a us | Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_burst_64 | 0 | 3.0002 | 3.0002 | 83.1 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 0.733 | 14 | 2 | 7 | 108 | pass |
| rate_burst_64 | 1 | 3.0009 | 3.0009 | 83.1 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 0.733 | 13 | 2 | 7 | 108 | pass |
| rate_burst_65 | 0 | 3.0002 | 3.0005 | 82.9 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.045 | 0.721 | 15 | 2 | 7 | 115 | pass |
| rate_burst_65 | 1 | 3.0009 | 3.0011 | 82.9 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.045 | 0.721 | 15 | 2 | 7 | 115 | pass |
| rate_spread_64 | 0 | 3.0002 | 3.0002 | 85.8 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 0.971 | 14 | 2 | 7 | 122 | pass |
| rate_spread_64 | 1 | 3.0009 | 3.0009 | 85.8 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 0.966 | 13 | 2 | 7 | 122 | pass |
| rate_spread_65 | 0 | 3.0002 | 2.9788 | 89.7 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 0.361 | 0.956 | 22 | 3 | 10 | 122 | pass |
| rate_spread_65 | 1 | 3.0009 | 2.9788 | 89.7 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 0.361 | 0.955 | 24 | 4 | 11 | 122 | pass |
| rate_mix | 0 | 3.0001 | 2.9997 | 77.0 | 56.2 | 296.4 | 227.4 | 227.3 | 0 | 0.024 | 0.319 | 1149 | 41 | 15 | 137 | pass |
| rate_mix | 1 | 3.0008 | 3.0011 | 77.0 | 56.3 | 283.2 | 245.0 | 244.8 | 0 | 0.024 | 0.325 | 1150 | 38 | 16 | 137 | pass |
| rate_partial_pause | 0 | 2.0112 | 2.0106 | 100.0 | 74.2 | 3820.6 | 3217.1 | 3189.0 | 0 | 0.029 | 0.483 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause | 1 | 2.0136 | 2.0129 | 100.0 | 74.3 | 3813.7 | 3228.2 | 3198.8 | 0 | 0.029 | 0.484 | 880 | 56 | 512 | 122 | pass |
| rate_burst_64_irq_min | 0 | 3.0002 | 2.9998 | 84.2 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 1.466 | 0.733 | 14 | 2 | 7 | 108 | pass |
| rate_burst_64_irq_min | 1 | 3.0009 | 3.0005 | 84.2 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 1.466 | 0.733 | 13 | 2 | 7 | 108 | pass |
| rate_spread_65_irq_min | 0 | 3.0002 | 2.9786 | 90.8 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 1.919 | 0.960 | 22 | 3 | 10 | 122 | pass |
| rate_spread_65_irq_min | 1 | 3.0009 | 2.9786 | 90.8 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 1.919 | 0.959 | 24 | 4 | 11 | 122 | pass |
| rate_burst_64_irq_32 | 0 | 3.0002 | 3.0002 | 83.3 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.366 | 0.733 | 14 | 2 | 7 | 108 | pass |
| rate_burst_64_irq_32 | 1 | 3.0009 | 3.0009 | 83.3 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.366 | 0.733 | 13 | 2 | 7 | 108 | pass |
| rate_spread_65_irq_32 | 0 | 3.0002 | 2.9788 | 90.8 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 1.916 | 0.956 | 22 | 3 | 10 | 122 | pass |
| rate_spread_65_irq_32 | 1 | 3.0009 | 2.9788 | 90.8 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 1.916 | 0.957 | 24 | 3 | 10 | 122 | pass |
| rate_spread_65_offset | 0 | 3.0009 | 2.9791 | 89.1 | 60.0 | 0.0 | 0.0 | 0.0 | 0 | 0.362 | 0.953 | 24 | 3 | 10 | 122 | pass |
| rate_spread_65_offset | 1 | 3.0009 | 2.9788 | 89.1 | 59.8 | 0.0 | 0.0 | 0.0 | 0 | 0.362 | 0.959 | 18 | 3 | 11 | 122 | pass |
| rate_burst_64_seed2 | 0 | 3.0000 | 2.9998 | 83.0 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 0.733 | 13 | 2 | 7 | 108 | pass |
| rate_burst_64_seed2 | 1 | 3.0009 | 3.0005 | 83.0 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 0.733 | 13 | 2 | 7 | 108 | pass |
| rate_spread_64_seed2 | 0 | 3.0000 | 3.0000 | 85.7 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.373 | 0.968 | 13 | 2 | 7 | 122 | pass |
| rate_spread_64_seed2 | 1 | 3.0009 | 3.0007 | 85.7 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.373 | 0.965 | 13 | 2 | 7 | 122 | pass |
| rate_padded | 0 | 3.0002 | 3.0000 | 92.4 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.369 | 1.603 | 14 | 2 | 8 | 122 | pass |
| rate_padded | 1 | 3.0009 | 3.0007 | 92.4 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.369 | 1.606 | 13 | 2 | 8 | 122 | pass |
| rate_padded_irq_min | 0 | 3.0002 | 3.0004 | 94.3 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 3.207 | 1.603 | 14 | 2 | 8 | 122 | pass |
| rate_padded_irq_min | 1 | 3.0009 | 3.0007 | 94.3 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 3.207 | 1.606 | 13 | 2 | 8 | 122 | pass |
| rate_padded_bound | 0 | 3.0002 | 2.9998 | 87.9 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 2.106 | 1.053 | 14 | 2 | 8 | 122 | pass |
| rate_padded_bound | 1 | 3.0009 | 3.0005 | 87.9 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 2.106 | 1.053 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port | 0 | 3.0002 | 3.0002 | 91.3 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.225 | 2.281 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port | 1 | 3.0009 | 3.0007 | 91.3 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.225 | 0.733 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port_irq_min | 0 | 3.0002 | 3.0005 | 93.1 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 3.010 | 2.276 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port_irq_min | 1 | 3.0009 | 3.0011 | 93.1 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 3.010 | 0.733 | 13 | 2 | 7 | 122 | pass |
| rate_burst_64_wide | 0 | 3.0002 | 3.0000 | 90.6 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 1.465 | 13 | 2 | 7 | 118 | pass |
| rate_burst_64_wide | 1 | 3.0009 | 3.0005 | 90.6 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 1.466 | 13 | 2 | 7 | 118 | pass |
| rate_burst_65_wide | 0 | 3.0002 | 3.0005 | 90.4 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.045 | 1.442 | 15 | 2 | 7 | 121 | pass |
| rate_burst_65_wide | 1 | 3.0009 | 3.0011 | 90.4 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.045 | 1.442 | 15 | 2 | 7 | 121 | pass |
| rate_spread_64_wide | 0 | 3.0002 | 3.0004 | 91.0 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 1.464 | 13 | 2 | 7 | 122 | pass |
| rate_spread_64_wide | 1 | 3.0009 | 3.0009 | 91.0 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 1.465 | 13 | 2 | 7 | 122 | pass |
| rate_spread_65_wide | 0 | 3.0002 | 2.9791 | 94.7 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 0.361 | 1.438 | 18 | 3 | 10 | 122 | pass |
| rate_spread_65_wide | 1 | 3.0009 | 2.9787 | 94.7 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 0.361 | 1.437 | 24 | 3 | 11 | 122 | pass |
| rate_mix_wide | 0 | 2.9999 | 3.0005 | 76.6 | 56.3 | 322.0 | 266.6 | 266.5 | 0 | 0.024 | 0.282 | 1149 | 45 | 17 | 138 | pass |
| rate_mix_wide | 1 | 3.0006 | 3.0006 | 76.6 | 56.3 | 338.3 | 299.1 | 298.9 | 0 | 0.024 | 0.277 | 1150 | 42 | 19 | 138 | pass |
| rate_partial_pause_wide | 0 | 1.9004 | 1.9003 | 100.0 | 70.1 | 3665.5 | 3042.4 | 3044.7 | 0 | 0.029 | 0.913 | 880 | 56 | 512 | 122 | pass |
| rate_partial_pause_wide | 1 | 1.8977 | 1.8976 | 100.0 | 70.1 | 3663.9 | 3044.9 | 3046.4 | 0 | 0.029 | 0.913 | 880 | 56 | 512 | 122 | pass |
| rate_burst_64_wide_irq_min | 0 | 3.0002 | 3.0002 | 92.9 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 2.930 | 1.465 | 13 | 2 | 7 | 118 | pass |
| rate_burst_64_wide_irq_min | 1 | 3.0009 | 3.0009 | 92.9 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 2.930 | 1.465 | 13 | 2 | 7 | 118 | pass |
| rate_spread_65_wide_irq_min | 0 | 3.0002 | 2.9791 | 96.3 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 2.874 | 1.438 | 18 | 3 | 10 | 122 | pass |
| rate_spread_65_wide_irq_min | 1 | 3.0009 | 2.9789 | 96.3 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 2.874 | 1.437 | 24 | 3 | 11 | 122 | pass |
| rate_burst_64_wide_irq_32 | 0 | 3.0002 | 3.0002 | 90.9 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.366 | 1.465 | 13 | 2 | 7 | 118 | pass |
| rate_burst_64_wide_irq_32 | 1 | 3.0009 | 3.0009 | 90.9 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.366 | 1.465 | 13 | 2 | 7 | 118 | pass |
| rate_spread_65_wide_irq_32 | 0 | 3.0002 | 2.9788 | 96.4 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 2.847 | 1.438 | 18 | 3 | 10 | 122 | pass |
| rate_spread_65_wide_irq_32 | 1 | 3.0009 | 2.9785 | 96.4 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 2.847 | 1.437 | 24 | 3 | 11 | 122 | pass |
| rate_spread_65_wide_offset | 0 | 3.0009 | 2.9789 | 94.4 | 59.9 | 0.0 | 0.0 | 0.0 | 0 | 0.363 | 1.440 | 18 | 4 | 11 | 122 | pass |
| rate_spread_65_wide_offset | 1 | 3.0009 | 2.9789 | 94.4 | 59.8 | 0.0 | 0.0 | 0.0 | 0 | 0.363 | 1.437 | 24 | 3 | 10 | 122 | pass |
| rate_burst_64_wide_seed2 | 0 | 3.0000 | 2.9998 | 90.5 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 1.465 | 13 | 2 | 7 | 119 | pass |
| rate_burst_64_wide_seed2 | 1 | 3.0009 | 3.0007 | 90.5 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.046 | 1.465 | 13 | 2 | 7 | 119 | pass |
| rate_spread_64_wide_seed2 | 0 | 3.0000 | 2.9998 | 91.0 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 1.465 | 13 | 2 | 7 | 122 | pass |
| rate_spread_64_wide_seed2 | 1 | 3.0009 | 3.0005 | 91.0 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.374 | 1.464 | 13 | 2 | 7 | 122 | pass |
| rate_padded_wide | 0 | 3.0002 | 2.9998 | 93.9 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.320 | 1.759 | 13 | 2 | 8 | 122 | pass |
| rate_padded_wide | 1 | 3.0009 | 3.0005 | 93.9 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.320 | 1.762 | 13 | 2 | 8 | 122 | pass |
| rate_padded_wide_irq_min | 0 | 3.0002 | 3.0002 | 96.2 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 3.521 | 1.759 | 13 | 2 | 7 | 122 | pass |
| rate_padded_wide_irq_min | 1 | 3.0009 | 3.0009 | 96.2 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 3.521 | 1.760 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port_wide | 0 | 3.0002 | 3.0000 | 93.7 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 0.229 | 2.024 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port_wide | 1 | 3.0009 | 3.0007 | 93.7 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 0.229 | 1.466 | 13 | 2 | 8 | 122 | pass |
| rate_padded_one_port_wide_irq_min | 0 | 3.0002 | 2.9998 | 96.1 | 56.2 | 0.0 | 0.0 | 0.0 | 0 | 3.493 | 2.025 | 13 | 2 | 7 | 122 | pass |
| rate_padded_one_port_wide_irq_min | 1 | 3.0009 | 3.0005 | 96.1 | 56.3 | 0.0 | 0.0 | 0.0 | 0 | 3.493 | 1.465 | 13 | 2 | 8 | 122 | pass |
