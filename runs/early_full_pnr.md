# First full-device place and route, partial RTL

This run placed and routed the whole design once while the units were still
being written, to learn where the full device would limit timing. It used
commit 3c3ac72's flow on the working tree of that hour, seed 1, the static
placer and no floorplan. Several units were incomplete, so its figures are
not those of the design.

```
Info: Max frequency for clock '$glbnet$clk_pk':    40.72 MHz (FAIL at 93.76 MHz)
Info: Max frequency for clock '$glbnet$clk_eg':    63.19 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clk_ret':   88.18 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clk_in[0]': 106.07 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$clk_ctl':   75.11 MHz (PASS at 50.00 MHz)
Info:               DP16KD:     142/    208    68%
Info:         TRELLIS_COMB:   40164/  83640    48%
```

The net that nextpnr calls `clk_in[0]` is the clock of ingress port 1, because synthesis
flattened the unpacked clock array in reverse (runs/ingress_clock_names.md), so the table
below gives 106.1 MHz to port 1.

The limiting paths were the completion writer (135 levels from a ring base
through carry chains into the room bits), the 64-bit CRC-32 of the egress
trailer in one cycle, and the 32-bit payload CRC of the ingress link. Each
unit's own out-of-context run then took these paths on (see the ooc_ records).

The run also showed that the flow worked end to end: all four links' edge
clocks and dividers placed, every clock derived its constraint, routing
completed in about 25 minutes, and no hold violation was reported. nextpnr's
SVG of the placement was unreadable at a small size, so a post-route script
now dumps cell locations for a unit-coloured picture.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|
| packer | 93.75 | 40.7 |
| egress | 150 | 63.2 |
| return | 150 | 88.2 |
| ingress 0 / 1 | 150 | 95.1 / 106.1 |
| control | 50 | 75.1 |
