# Receive eye: vendor figures for the IDDRX2F window and the DELAYF step

The receive-eye budget in *Derivations, Receive eye* rested on two figures that had not been
looked up: a setup and hold window of 640 ps for the IDDRX2F and a DELAYF step of 25 ps. The
stored public documentation was searched for the family data sheet's high-speed I/O timing table
and for the DELAYF step. The data sheet's table was not found. The vendor's high-speed I/O
technical note, which quotes the data sheet's figures in two worked examples, was found, and its
wider window now sets the budget. The step was not found and stays assumed.

## What was searched

Corpus `docs` (documentation pages):

```
ECP5 DDRX2 receive centered tSU tHO
ECP5 DELAYF step ps
ECP5 family data sheet sysIO timing
ECP5 DELAYF DELAYG 128 taps delay per tap
ECP5 ECP5-5G family data sheet high-speed I/O interface timing table tSU_GDDRX2_ECLK
ECP5 family data sheet FPGA-DS-02012 High-Speed I/O Interface timing GDDRX2 RX centered tSU tHO 0.321
```

Corpus `pages` (stored web pages):

```
ECP5 DDRX2 receive centered tSU tHO
ECP5 DELAYF step ps
ECP5 high-speed data receiver timing 624 Mbps
ECP5 family data sheet sysIO timing
tSU_GDDRX2 tHO_GDDRX2 generic DDRX2 inputs with clock and data centered ECLK
ECP5 DS1044 External Switching Characteristics Generic DDRX2 inputs clock and data centered ...
ECP5 DELAYF DELAYG input delay 128 steps delay value per step
ECP5 ECP5-5G data sheet generic DDR X2 receive 800 Mb/s speed grade -8 setup hold UI
LFE5U data sheet switching characteristics tSU_DEL tH_DEL DDRX2 centered 0.321 ns
ECP5 DELAYF DEL_MODE USER_DEFINED DEL_VALUE fine delay step
ECP5 input delay block DELAYF dynamic delay adjust tap count 128 ps per tap
ECP5 ECP5-5G data sheet LVDS input 756 Mbps 7:1 LVDS speed grade timing
FPGA-TN-02035 5.13.2.1 Receive Centered Interface INPUT_SETUP tSU_GDDRX2 tHO_GDDRX2
ECP5 High-Speed I/O Interface DELAYF input data delay 128 steps dynamic delay INPUT_DELAY
```

## What was found

*ECP5 and ECP5-5G High-Speed I/O Interface* (technical note, two revisions stored: the 2015 one,
page 20, and revision 1.3, section 5.13.2), both examples at the maximum generic x2 receive edge
clock of 400 MHz (UI 1.25 ns), both said to come from the External Switching Characteristics of
the family data sheet:

| Example | Figures | Window |
|---|---|---|
| Receive Centered Interface, GDDRX2_RX.ECLK.Centered | setup 0.320 ns, hold 0.320 ns | 640 ps |
| Receive Aligned Interface, GDDRX2_RX.ECLK.Aligned | tDVA_GDDRX2 = −0.344 ns + ½ UI = 0.281 ns, tDVE_GDDRX2 = 0.344 ns + ½ UI = 0.969 ns | 688 ps |
| Transmit aligned, GDDRX2_TX.Aligned (egress side, for the bridge) | tDIA_GDDRX2 = tDIB_GDDRX2 = 0.16 ns | |

The same note puts the generic x2 receive at up to a 400 MHz edge clock, against the 300 MHz of
these links. Its 7:1 video receiver figures (about 0.25 UI of jitter tolerance, an eye of at least
3/8 UI) belong to an IP core that steps a PLL phase and were not used.

Not found: the data sheet's own table (External Switching Characteristics), in either corpus. No
ECP5 figure for the DELAYF step or tap count was found. One page gave 18 to 30 ps per step for the
input delay of another vendor's family; it was not used.

## Before and after

A trained lane sits in neither of the two fixed configurations of the note, so the budget takes
the wider window. The ingress lanes and the two return lanes all run at 600 Mb/s, so one table
covers both links.

| Figure | Before | After |
|---|---|---|
| IDDRX2F setup and hold window | 640 ps, assumed | 688 ps, note's aligned example (centred example 640 ps) |
| DELAYF step | 25 ps, assumed | 25 ps, assumed (budget holds for 19 to 67 ps) |
| Jitter, lane against its clock | 300 ps, assumed board figure | unchanged |
| Window of good taps | 727 ps, 29 taps | 679 ps, 27 taps |
| Margin each side of the sampling point | 338 ps | 314 ps |
| Jitter at which training still locks | 777 ps | 729 ps |

The step range comes from the scan (127 steps must cover 1,667 + 679 ps, so at least 18.5 ps) and
from the lock rule (a window less one step at each end must stay 8 steps long, so at most 67.9 ps).

## Simulation with the wider window

The IDDRX2F cell model of the testbench (sim/prims/rxp_prims.sv, `APERTURE_PS`) and the eye centre
of the lane tests (`EYE_CENTRE_PS`) use 688 ps from commit cb5a9bf on. The full list, the lane
tests among them, ran on that window on seeds 1, 2 and 3 (runs/simulation_seeds.md and the release
record in runs/release.md). `lanes_eye_closed` (600 ps either way) still closes the eye.

## What was not run

No figure for the DELAYF step was found, so the 25 ps step stays assumed, and the budget holds for
any step from 19 to 67 ps. No board measurement of lane jitter or skew exists, so 300 ps of jitter
stays an assumed board figure.
