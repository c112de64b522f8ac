# Deadline search and padded-line budget, writer unit testbench

The writer no longer sweeps its rings. A search reads the deadline copies of four rings a cycle
and flags an expired line within 523 ns of its time, and a flagged line is padded only with a token
from the card's bucket. The unit testbench tb/unit/cpl/tb_completion.sv now checks these rules
from the specification (*Ring reservation and the ring timer*, *Padded-line budget*, *Interrupts*,
*Completion size* and *Resets*) in both completion sizes. You run it with
`tb/unit/cpl/run.sh`, and it takes about a minute.

## How the bench measures

The bounds of the specification apply to the flag and to the close of a line, not to its readout.
The bench therefore reads four signals of the writer's evaluate stage through hierarchical
references: the cycle in which a completion joins its line (`placed`), in which a line closes full
or padded (`close_line`, `pad_e`) and in which the search flags a ring (`timer_found`). Every
frame is matched with its close. A padded line must not come before the ring timer that it opened
with has run (a line opened while the timer is 0 takes 32,767 ticks), and no line may be padded
when the timer was 0 in the cycle before.

The bucket is `rxp_pad_bucket` with its own parameters, so the bounds follow the budget table. A
model of the bucket fails any grant beyond the rate and depth, any grant in a reset, and a count
that is not one higher after a returned token (read from `bucket.tokens` and `bucket.fill`). At
every quiet point the tokens granted to the writer must equal the lines padded plus the tokens
returned. The other port is silent except in the steps that run the bucket short, where the bench
asks for tokens in its place and keeps them. The close-rate step uses a second bucket at
5.86 M tokens/s, because the card's budget pads fewer lines than that step offers.

## Steps and figures

The figures are from the passing run on the working tree, in cycles of 10.67 ns.

| Step | Check | 8-byte | 16-byte |
|---|---|---|---|
| Lone completion at 6 ticks, rings of all four banks | flagged within 523 ns (49 cycles), padded within 1 µs (93.75) of the timer | flagged by 30, padded by 51 | by 21, by 53 |
| 64 rings opened in one burst, full bucket | first eight tokens granted within 2 cycles of asking, every line within N / B + 1 µs | 1 cycle, 2,186 of 3,064 | 1 cycle, 6,579 of 8,144 |
| the same 64, expired while the timer is 0, then restored with the bucket empty | ring order, one group of four at a time, last within N / B + 1 µs | 2,942 of 3,064 | 7,975 of 8,144 |
| all 128 rings, both ways | as above | 4,781 of 6,035, and 5,902 of 6,035 | 14,291 of 16,195, and 16,059 of 16,195 |
| Line filled after its flag | no padding, every token back; 192 trials, half aimed at the ring's flag | 32 filled in the flag's cycle | 20 |
| Timer change | 40 then 12 ticks, 0 while a ring waits for a token and while a held expiry waits, restored | expired lines padded 28 cycles after the write, the line opened at 0 after 32,770 ticks | 22 cycles, 32,768 ticks |
| Bucket across a reset | 8 tokens in the reset, none granted in it, a held token used or returned | 8 grants in 17 cycles, used 2 and returned 6 of 8 | same |
| 64 interrupts due while the frame is held | each ring once, within 1 µs + 64 × 129 ns (868) | 544 | 538 |
| Close rate | 5.86 M completions/s placed with no stall, every offered line closed, each padded line within 1 µs | 3.35 M lines/s closed of 3.35 M | 3.31 M of 3.31 M |
| Table 0 entry 9 | equal size changes nothing, another size switches an idle port and is ignored and counted once with a ring enabled | pass | pass |

The close rate is the specification's figure of 3.3 M lines/s for one port, above the worst rate
that the budget allows (0.73 M + 2.02 M lines/s with 8-byte entries). The timer 0 step in the
order check measures from the write that restores the timer, because the lines expired while
padding was stopped.

The steps written for the 512-cycle sweep now use these bounds. The padded-line, hold-entry and
interrupt windows that allowed a scan of 512 cycles are replaced by the flag and 1 µs bounds above
(1 µs + 129 ns for an interrupt by time), and a line held by a hold entry must be padded within
1 µs of the entry clearing. The full-line and release steps run with the timer at 0, because
their lines would otherwise be padded under the new rules. The reservation step now also checks
that the room bit reads 0 in the two cycles after the last free slot is reserved. The random step
runs in a process of its own, as `test_reserve_at_padding` does, because Verilator 5.046 split its
fork across two C++ functions (`'__Vfork_8__sync' was not declared in this scope`).

## Faults found

The first runs of the new steps failed on the writer in two ways, in both sizes:

```
ERROR at cycle 113448: ring 33 padded with the ring timer at 0
ERROR at cycle 114011: 676 completion lines, expected 675 (ring timer set to 0 with a held expiry and two lines open)
ERROR at cycle 114112: ring 29 line padded, opened with the ring timer at 0
ERROR at cycle 114407: ring 29 line, opened with the timer at 0, padded 53 cycles after the timer was restored
```

Ring 33 had an expiry held by a hold entry. Its token was granted 25 cycles after the timer was
set to 0, and the pad command padded the line, because only a new expiry checked the timer. The
pad command now checks the timer for a held expiry as well. Ring 29 opened its line while the
timer was 0 and took a deadline already passed, so it was padded as soon as the timer was set
again. The specification now gives such a line the longest deadline, 32,767 ticks, and the writer
does so. Both steps pass since.

## Planted faults

`tb/unit/ingress/mutate.py tb/unit/cpl/mutants.tsv tb/unit/cpl/run.sh` caught 36 of 36 rows on the
working tree. The rows added for these checks, and the check that failed first:

| Row | Fault | Caught by |
|---|---|---|
| pad_token_kept | a pad command never returns its token | tokens granted against padded and returned |
| filled_line_keeps_token | no return when the line has closed | the same, and the filled-line trials |
| search_skips_bank_three | no timer flag from bank 3 | lone ring 27 never padded, service order |
| irq_search_skips_bank_three | no interrupt flag from bank 3 | 45 of 64 interrupts sent |
| held_expiry_padded_at_timer_zero | held expiry padded with the timer at 0 | ring 33 padded with the ring timer at 0 |
| one_ring_a_group_a_pass | one ring of a group served a pass | ring 16 padded after ring 88, expected 89 |
| pad_waits_for_placements | pad command waits for a waiting completion | token count before a trial |
| size_entry_without_idle_check | entry 9 applied with a ring enabled | size applied with a ring enabled |
| size_entry_refusal_uncounted | ignored entry 9 not counted | ignored but not counted |
| bucket_not_refilled | no refill in a reset | 0 tokens in a reset |
| bucket_grants_in_reset | grants in a reset | bucket granted a token in a reset |
| bucket_drops_returns | returns lost | 7 tokens after a return, expected 8 |
| bucket_holds_four | depth 4 | tokens of a full bucket not granted at once |
| pick_keeps_flag | a pick leaves the flag set | padded with no flag after the line opened |
| one_pad_a_pass | one pick per search pass | 128 rings past N / B + 1 µs, close rate (2.99 M of 3.31 M lines/s) |
| search_half_speed | a search pass of 64 cycles | ring 27 flagged 50 cycles late, bound 49 |
| irq_once_a_tick | an interrupt command once a tick | 64 interrupts in 1,356 cycles, bound 868 |
| timer_in_force_at_expiry | an open line follows the timer in force | ring 29 padded early for a timer of 40 |
| line_opened_at_timer_zero_expired | no longest deadline at timer 0 | line opened at 0 padded after the restore |

The old row room_not_taken_at_once was first missed, because only random traffic had caught it.
The new room check in the reservation step catches it in every run. The run passes with eight
Verilator seeds (`+verilator+seed+1` to 8).

## Not checked

The bench has one port, so the bound with flagged rings on both ports, the grants in turn with one
token left, and the interrupt bound with M' and R above 0 are not exercised. Two checks guard the
stimulus and have not been seen to fail: that the tokens run short in the burst steps, and that
some trial fills a line in the cycle of its flag. The four-state run (Icarus) now also samples
`pad_request`, `pad_return`, `wide_out` and the grants.
