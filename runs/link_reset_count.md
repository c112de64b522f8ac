# Packets discarded by a link reset just after their CRC word

The framer decides on a packet in the cycle after it takes the CRC word (`ending`). A link reset
taken in that cycle holds off both the commit and the discard, and the cut-packet event of
ingress counter 7 fired only while the framer was inside a packet (`in_packet`), which it had
already left. Such a packet was discarded with neither counter 0 nor counter 7 moving, and it
never reached host memory. A stopped forwarded clock freezes the receiver, and the reset that the
clock monitor asserts is taken three edges after the clock returns, so the packet's fate is set
by the edges that ran before the stop. On commit 33afe4c a stop in a window one link cycle
(6.67 ns) wide after the end of a lone packet's CRC word lost the packet without a count.

In commit 0087475 the cut-packet event also fires on `ending` with the reset taken, one line
in rtl/ingress/rxp_ingress_link.sv. The commit and discard terms are unchanged, because the
FIFO rewinds its write pointer to the committed pointer on the reset. A packet whose header had
not reached the framer is still discarded without a count.

## Tests

The packet-engine model can stop its forwarded clock a chosen time after the last bit of a chosen
packet's CRC word, counted from the end of that bit on the lane with the most skew (3.33 ns
after the nominal bit time at seed 1), for a chosen time. The top-level tests
`ingress0_stop_sweep` and `ingress1_stop_sweep` send one packet of 64 to 274 bytes at a time on an
otherwise idle port, stop the clock for 1 µs at 0 to 24 ns in 4 ns steps, 28 to 48 ns in 1 ns
steps and at 51, 55 and 60 ns, wait for the link to retrain, and require counters 0 and 7 to rise
by exactly 1 in all. A committed packet must have its completion and a cut one none. LINK_LOSSES
must count every stop, the other port's counters must not move, and 20 packets on each port must
be delivered afterwards. `ingress0_stop_window` is the same test with stops from 27 to 45 ns in
3 ns steps. The ingress unit testbench takes a link reset in each cycle from three before to
three after the framer takes a CRC word, and the mutant `reset_after_crc_not_counted` plants the
old line back.

## Results

Seed 1, with X for counted as cut, C for committed and - for neither. Both ports gave the same
outcomes. The runs after the change were made on commit 33afe4c with the one-line change applied,
which is the RTL of commit 0087475, and the testbench of this record.

| Test | RTL | 0 to 30 ns | 31 to 37 ns | 38 to 60 ns | Result |
|---|---|---|---|---|---|
| `ingress0_stop_sweep` | 33afe4c | X | - | C | fail, 7 errors |
| `ingress0_stop_sweep` | 0087475 | X | X | C | pass |
| `ingress1_stop_sweep` | 33afe4c | X | - | C | fail, 7 errors |
| `ingress1_stop_sweep` | 0087475 | X | X | C | pass |

| Test | RTL | 27 ns | 30 ns | 33 ns | 36 ns | 39 ns | 42 ns | 45 ns | Result |
|---|---|---|---|---|---|---|---|---|---|
| `ingress0_stop_window` | 33afe4c | X | X | X | - | - | C | C | fail, 2 errors |
| `ingress0_stop_window` | 0087475 | X | X | X | X | X | C | C | pass |

| Unit step, reset cycle from the CRC word at the framer | -3 | -2 | -1 | 0 | +1 | +2 | +3 |
|---|---|---|---|---|---|---|---|
| 33afe4c | X | X | X | X | - | C | C |
| 0087475 | X | X | X | X | X | C | C |

The window does not sit at one place. The sweep found it at 31 to 37 ns, while the narrow test
placed it between 33 ns (cut) and 42 ns (committed). A first run of the sweep, with the
stop counted from the nominal end of the bit, found 38 to 44 ns, which is 34.7 to 40.7 ns on the
present reference. Each stop retrains the link, and the word alignment that a training chooses
can move the latency from the pins to the framer, so a test must step across the whole range of
31 to 44 ns rather than a single point. The exact cause of each shift was not traced.

```
[1364260 ns] ingress 0: stop 33.0 ns after the CRC word of packet 13 (148 bytes): neither, framer had not taken the CRC word
[1364260 ns] ERROR ingress 0: stop 33.0 ns after the CRC word: counters 0 and 7 rose by 0 and 0, expected 1 in all
[1551720 ns] ingress 0: stop 35.0 ns after the CRC word of packet 15 (162 bytes): counted as cut, framer took the CRC word after the clock returned
[3067600 ns] ingress 0: 31 stops, 31 losses counted; ingress 1 counters 0 and 7 rose by 0 and 0
4271402817 ERROR reset 1 cycles from the CRC word: committed rose by 0 and cut short by 0, expected 1 in all
caught       reset_after_crc_not_counted: 4271402817 ERROR reset 1 cycles from the CRC word: committed rose by 0 and cut short by 0, expected 1 in all
```

The first two lines are from 33afe4c, whose log still named the framer's state in an earlier
wording, and the third from 0087475.

With the RTL of 0087475, these also pass: tb/unit/ingress/run.sh in full, `ingress0_cut_header`,
`ingress0_cut_payload`, `ingress0_cut_before_crc`, `ingress1_cut_header`,
`powerup_stopped_ingress0` and `pll_lock_loss`, with `ingress0_cut_short` and `pll_lock_unseen`
failing as listed. `pll_lock_loss` counts no link loss for a lock loss, which the fix does not
touch. It does not read counter 7.

| Test | Wall time, three side by side |
|---|---|
| `ingress0_stop_sweep` | 195 s on 33afe4c, 170 s on the RTL of 0087475 |
| `ingress1_stop_sweep` | 220 s on 33afe4c, 173 s on the RTL of 0087475 |
| `ingress0_stop_window` | 58 s on 33afe4c, 59 s on the RTL of 0087475 |

`mutate.py` with the whole table of tb/unit/ingress/mutants.tsv on the RTL of 0087475 caught 32
of its 34 bugs, the new one among them. The rows `resync_after_bad_header` and
`hash_word_as_payload` were not applied, because their old text predates the cast of the framer's
hashed-header choice to its enum, so the script exits with an error.

## Not run

Only seed 1 was run for this record. The full list with coverage, CI, `make netlist` and place
and route ran afterwards on commits 0087475 and 6be2f85 (runs/tree_checks.md, runs/full_pnr.md,
run 33). `ingress0_cut_header` still passes on a counter 7 rise that comes from
packet 79, which ended 21 ns before the stop, while the cut packet, stopped before its header
reached the framer, is not counted by rule.
