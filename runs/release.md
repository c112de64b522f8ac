# Release runs

`make release` runs every stage from a clean clone with an empty build folder and writes one record
(build/release/record.md). CI runs first. Place and route with the bitstream and the full list
(`make full`), the netlist tests (`make netlist`, then `make ooc-all` and `make seeds`) and the rate
runs (`make rate`) then run side by side.

## Release run 1, commit 43cc003: failed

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

## Release run 2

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

The figures equal those of release run 1, because the netlist did not change. runs/placement.png is
the placement of seed 1.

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
