# Service in turn, writer unit testbench

The writer serves flagged rings in turn. A service pointer takes the next flagged ring after the
last one it served and stays there until that ring's command starts. A copy written by the ring's
pad or interrupt command, or with no open line, clears the ring's flag, and a search read that
raced with a copy write is dropped. Four steps in tb/unit/cpl/tb_completion.sv check these rules
from the specification (*Ring reservation and the ring timer*, *Padded-line budget* and
*Interrupts*) in both completion sizes. You run them with the rest of the bench through
`python3 scripts/run_units.py cpl`, which takes about a minute and a half. To try other random
phases, run the built bench again with `+verilator+seed+N`.

## Steps

While a step runs, the bench logs every padding, every interrupt frame taken and every rise of the
search's flags (`timer_found` and `irq_found`, read through hierarchical references). A padding
answers the ring's first flag after its previous padding, and this is how a busy ring's service is
matched with a quiet ring's wait.

| Step | Load | Assertion |
|---|---|---|
| Busy rings starve no quiet ring | Rings 0 to 3 get a completion every 1.2 token spacings (8-byte) or 2.2 (16-byte) at the 6-tick timer, so each expires again before the others have all been padded. Rings 4 and 127 get a lone completion, 16 times. | Every quiet line holds its completion and is padded within N / B + 1 µs of its expiry, with N the six rings of the load. Every other line of the load keeps the same bound. No busy ring is padded twice on flags raised after the quiet ring's flag while the quiet ring waits. The bucket must run dry. |
| Busy and quiet in one group | The same with busy 0, 1, 2 beside quiet 3 and 127, and busy 1, 2, 3 beside quiet 0 and 127 (N = 5) | As above |
| Tokens used | The load of the first step, 8 quiet rounds | No token returned by a ring that has had no completion since its padding, and every returned token explained by a reservation of its ring not yet placed or by a completion that joined the line after the flag |
| Interrupts due by time | Count 32,767, time 1 tick. 120 lines of busy rings 0, 1, 2 and 5 of quiet ring 3 are closed, then accepted one every 12 cycles. The egress takes a frame once in 258 ns. | Every interrupt is sent, and each quiet interrupt within 1 µs + 4 × 258 ns (190 cycles) of its flag |

A pad command that does not pad returns its token, which the specification allows when a
completion joins the line between the flag and the pad command (also in the cycle of the flag) or
when a reservation of the ring waits at the pad command. The step classifies every returned token
by these two causes, and a token returned by a ring with no completion since its padding can only
come from a second service of the line that the ring has just padded, which the specification
excludes. The step first asserted at most one returned token in 8 granted, from an estimate of how
often a reservation waits. On the final writer 5 of 12 seeds returned 11 of 77 tokens, every one
with a waiting reservation of its busy ring, so the estimate was too low for this load. The cause
check replaced it. It was seen to fail on a writer that returns the token of every padding of
ring 4: `8 with neither a waiting reservation nor a completion since the flag`, in both sizes.

The suite now ends at 20 ms of simulated time, so the bench's time-out moved from 20 ms to 40 ms.

## Results

Figures are the worst quiet wait after expiry (padding steps) or after the flag (interrupt step),
in packer cycles of 10.67 ns, from the default seed. The final writer is that of the commit that
brings this record. The first form of the change moved the pointer on while a pick waited for its
token and cleared a flag only with a copy write that closed the line. The older writer is
`rtl/cpl/rxp_completion.sv` of commit df654ce, which served a group until none of its rings was
flagged and took the lowest flagged ring first. A failing step lists its first error.

| Step | Size | Final writer | First form of the change | Writer of df654ce |
|---|---|---|---|---|
| Busy 0-3, quiet 4 and 127 | 8 | 226 of 372, pass | 233 of 372, pass | fail, `quiet ring 127 padded with no flag after its line opened` |
| | 16 | 609 of 848, pass | 657 of 848, pass | fail, `0 of 2 quiet lines padded 3519 cycles after their completions, beside 4 busy rings` |
| Busy 0-2, quiet 3 and 127 | 8 | 133 of 326, pass | 176 of 326, pass | 231 of 326, pass |
| | 16 | 474 of 723, pass | 713 of 723, pass | fail, `ring 3 line padded 734 cycles after its ring timer ran out, bound 723`, quiet waits up to 1,946 |
| Busy 1-3, quiet 0 and 127 | 8 | 112 of 326, pass | 122 of 326, pass | fail, `busy ring 3 padded 2 times while quiet ring 127, flagged at cycle 651554 before them, waited until 651795` |
| | 16 | 482 of 723, pass | 493 of 723, pass | fail, `ring 127 line padded 860 cycles after its ring timer ran out, bound 723` |
| Tokens used | 8 | 5 of 73 returned, none by a padded ring, each explained, pass | fail, `2 tokens returned by rings that had just padded their line and had no completion since` | fail, 37 of 105 returned, 16 by padded rings |
| | 16 | 1 of 88 returned, pass | fail, 1 of 89 by a padded ring | fail, 58 of 181 returned, 31 by padded rings |
| Interrupts due by time | 8 | 68 of 190, behind at most 2 busy interrupts, pass | 62 of 190, pass | 77 of 190, pass |
| | 16 | 62 of 190, pass | 70 of 190, pass | 74 of 190, pass |

On seeds 1 to 12 the final writer passes the whole bench. The first form failed the token step on
6 of 8 further seeds, and the second group step missed its bound on two (`quiet ring 3 padded 779
cycles after its ring timer ran out beside busy rings, more than N / B + 1 us (723)` on seed 4, and
ring 127 at 729 of 723 on seed 6). An earlier run of the first step with other random phases failed
at 16 bytes with `quiet ring 4 padded 881 cycles after its ring timer ran out beside busy rings,
more than N / B + 1 us (848)` and `busy ring 2 padded 2 times while quiet ring 4`. A form between
the two, which also held every pick until the pad command had written its copy, passed these steps
but padded a line 96 cycles after its ring timer in the close-rate step on seeds 3 and 6 (bound
94), because it serialised the paddings; the final writer frees the pointer when the command starts.

## Causes in the first form, and the fix

A trace of the writer's picks, grants, paddings and copy writes showed two faults.

While a pick waited for its token, the search passed the ring again and flagged it from its still
expired copy. The pad command's copy write closed the line about 5 cycles after the grant, but the
flag stayed, and the pointer, parked on the ring's group, picked the ring again in the cycle after
the grant. The second token was returned (grant of ring 4 at cycle 649376, pick of ring 4 at
649377, padding at 649382, second grant at 649422, return at 649429). When a new line of the ring
opened and expired within the token wait, the second pick padded it instead, and the ring was
served twice in a row.

While a pick waited for its token, the pointer also moved on over empty groups and stopped at the
next flagged one. A ring flagged behind that point waited for a whole turn. In the 881-cycle case
ring 4 was flagged at 1623172, after ring 2's second pick, and the pointer, parked on ring 127,
served 127, 0, 1, 2 and 3 first. Ring 4 waited for 7 tokens with N = 6. With 8-byte entries the
extra token (46 cycles) hides inside the 1 µs, so only the 16-byte runs missed.

The final writer clears a ring's flag with the copy write of its pad or interrupt command, and
holds the pointer after the picked ring until its command starts. The pointer needs at least 32
cycles to come round to the ring again, and the copy write comes a few cycles after the start,
so a stale flag is cleared before the ring can be picked again.

## A padding held by its own ring

The short padded-line runs with every trickle ring on port 0 (runs/latency.md) then found the
oldest completion 122.6 µs old against a bound of 110.8 µs with 8-byte entries, and 253.3 µs
against 220.1 µs with 16-byte entries. A first change kept a ring whose pad command was held by a
packet of its ring in admission, or by a reservation arriving in the padding cycle, in a retry
register, and asked for a token for it again before the pointer moved on. The figures did not
change (122.8 µs and 253.2 µs on commit 091a91f).

A trace of the oldest completion's ring (ring 102) then showed its line opened at 659.50 µs,
flagged at 660.46 µs and granted a token at 719.09 µs, a turn later, but not padded. The ring was
flagged again at 719.51 µs and padded only at the next grant, 781.47 µs. The pad command had found
a reservation of the ring still in the writer's own queue, a hold that the first change did not
count, so the ring lost its turn and waited a second one. The writer now retries on every hold of
a pad command whose line is open, expired and has room, and after three holds of one ring in a
row lets the ring wait for the next turn, so that a lasting hold cannot stop the pointer. The unit
testbench passes on seeds 1 to 6 with this change.

## Planted faults

`tb/unit/ingress/mutate.py tb/unit/cpl/mutants.tsv tb/unit/cpl/run.sh` planted the 42 faults of the
table (48 rows) in copies of the tree before the retry was added. Five faults are new for the
service in turn
(`pointer_moves_during_wait`, `group_served_lowest_first`, `pad_copy_keeps_flag`,
`search_race_kept`, `irq_pointer_moves_during_wait`), and six older faults were rewritten to the
new text. 40 were caught and two were not:

- `pick_keeps_flag` (the pick no longer clears the flag) changes nothing that the bench can see.
  The pointer does not pick the ring again in the same visit of its group, and the command's copy
  write clears the flag at least 27 cycles before the pointer can come back to the ring.
- `irq_pointer_moves_during_wait` (the interrupt pointer moves on while its candidate waits for the
  frame) is not caught. The interrupt step cannot tell the two rules apart, for the reason given
  above, so the bench does not yet check the order in which due interrupts are served.

`pad_copy_keeps_flag` was first caught only by the lint step, because it left `copy_pad` unused. It
was rewritten to keep the signal used, and on the tree with the retry the bench then passed: with
the retry, a ring whose pad command is held is tried again and its padding clears the flag, so a
clear by the held command's own copy write changes nothing either. These three rows stay in the
table as misses.

## The interrupt step and the older writer

The interrupt step passes on the older writer too. The writer starts an interrupt command ahead of
an acceptance, and an acceptance waits while a frame is held. A busy ring can therefore fall due
again only after the rings flagged with it have been announced, and the quiet ring is never more
than three interrupts behind under either service rule. To see the step fail, the priority was
swapped in a scratch copy of the current writer, so that acceptances go first and raise the busy
rings' interrupts themselves:

```
ERROR at cycle 665335: quiet ring 3 interrupt 302 cycles after its flag, behind 12 interrupts of busy rings, more than 1 us + 4 x 258 ns (190)
ERROR at cycle 1685761: quiet ring 3 interrupt 287 cycles after its flag, behind 11 interrupts of busy rings, more than 1 us + 4 x 258 ns (190)
```

A run with a frame once in 1,032 ns was also tried. Both writers took up to about 350 cycles from
the flag there, so that variant was left out.

## Not run

The interrupt step was run at 258 ns a frame only, not at 129 ns.
