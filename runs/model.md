# Protocol models, rumur runs

All models were checked with rumur v2025.02.02 from the Debian package. The
generated C was compiled with `gcc -std=c11 -O2 -mcx16` and run with four
threads under a 300 s limit and `ulimit -v 4000000`, on the shared build
machine while other jobs ran (load average about 20).

```
make -C model BUILD=<scratch> model planted findings
```

## Final runs

```
model link: 	2062716 states, 13016254 rules fired in 53s. wall 53 s
model link: PASS
model packer: 	2144325 states, 5577235 rules fired in 20s. wall 20 s
model packer: PASS
model packer_rtl: 	2581850 states, 8890402 rules fired in 128s. wall 128 s
model packer_rtl: PASS
model packer_rtl_3q: 	8214178 states, 29073482 rules fired in 81s. wall 81 s
model packer_rtl_3q: PASS
```

The largest run, packer_rtl_3q, peaked at 644 MB resident. `make model
planted findings` took 9 min 5 s in all.

## Rerun on the released tree

`make -C model model planted findings` ran again on commit f45bcb4, whose model/ folder is the same
as at the release commit 8d0915e and at c2a947a, on a machine that ran nothing else. rumur had to be
installed first (`apt-get install rumur`), because a first attempt stopped at "model link: FAIL
(rumur not found)". Every model passed with the same state counts as above, the three planted bugs
and the fourteen findings were each found again, and the whole target took 6 min 16 s.

```
model link: 	2062716 states, 13016254 rules fired in 49s. wall 49 s
model packer: 	2144325 states, 5577235 rules fired in 17s. wall 17 s
model packer_rtl: 	2581850 states, 8890402 rules fired in 95s. wall 95 s
model packer_rtl_3q: 	8214178 states, 29073482 rules fired in 62s. wall 62 s
```

## Rerun for the 16-byte change

`make model` and then `make -C model planted findings` ran on commit 4565e87, whose model/ folder
is the same as at commit 24be536 and at release 1.0, after `apt-get install rumur` (rumur
2025.02.02 from Debian's packages). The models end at the release of each completion and leave
out the completion writer, its line-buffer pool and free list among them (the models chapter,
*Packer model*, "What it leaves out"), so they were not changed for the 16-byte change. Every
model passed with the same state counts as before, and the three planted bugs and fourteen
findings were each found again (17 of 17 "the error is found").
`make model` took 4 min 38 s and the planted bugs and findings 2 min 43 s, beside two
place-and-route runs.

```
model link: 	2062716 states, 13016254 rules fired in 50s. wall 50 s
model packer: 	2144325 states, 5577235 rules fired in 17s. wall 17 s
model packer_rtl: 	2581850 states, 8890402 rules fired in 111s. wall 111 s
model packer_rtl_3q: 	8214178 states, 29073482 rules fired in 69s. wall 69 s
```

## Bridge duplicate rule

The bridge now drops a link packet whose sequence number is one of the 2,048
before the expected one without a NAK (L6). The link model drops a packet from
the half of its sequence space before the expected number, and checks that
the dropped packet really was accepted before. The old rule stays as the
switch `DUPLICATE_SILENT`.

With the old rule the model still passed, because its liveness properties
only ask that the next acceptance stays reachable, and a replay livelock
leaves that path open. A new invariant counts the NAK episodes that each
receiver starts after the faults stop and allows one. The old rule fails it:
a duplicate of a packet accepted after the last link status left starts an
episode, the NAK replays the next such packet, and this goes on with no fault
and no timer. This is the livelocked replay of the egress unit testbench.

The same invariant then failed in the return direction, where the receiver
counts a NAK for every message out of sequence because a window of 255 of 256
numbers cannot tell a duplicate from a gap. The model now keeps the return
window at half its modulus and drops return duplicates without a NAK (L11,
switch `RETURN_DUPLICATE_SILENT`). With the window at three of four numbers
and duplicates dropped, a gap is dropped as a duplicate. The design needs the
same change: a window of 128 and a silent drop of the 128 numbers before the
expected one.

The egress transmitter also no longer replays after training, as the
formats now state (switch `EGRESS_RESENDS_AFTER_TRAINING`). Both settings reach
the same 2,062,716 states, because the replay timer may fire at any time.

| Link model copy | States | Result |
|---|---|---|
| old duplicate rule, no progress invariant | 2,257,708 | no error, liveness holds |
| old duplicate rule | 17,575 | NAK episodes go on after the faults |
| old duplicate rule, no replay timer after the faults | 28,557 | NAK episodes go on after the faults |
| new rule, return receiver NAKs duplicates | 5,914 | NAK episodes go on after the faults |
| same, no replay timer after the faults | 9,901 | NAK episodes go on after the faults |
| new rules, return window 3 of 4 | 2,828 | gap dropped as a duplicate |
| new rules | 2,062,716 | no error, 53 s |
| new rules, two NAK episodes allowed | 2,062,716 | no error |

Data, order, credit and progress hold with the new rules. The new egress rule
alone raised the state count from 3,477,116 to 4,339,113 (131 s), and the
return window of two brought it down to 2,062,716.

## Packer model at RTL latencies

The RTL packer reads the store over two cycles, writes back over two, takes
the next packet op while the current one streams, issues its store read
early and parks a flush behind a packet of its queue. The packer model was
written again with these registers as `model/packer_rtl.m`, and the plan's
model stays as it was.

| Packer model at RTL latencies | States | Time | Result |
|---|---|---|---|
| 2 queues, 3 packets, 4 to 6 bytes, no stalls | 272,209 | 5 s | no error |
| same, line output stalls | 37,256 | 0 s | completion issued before its last line |
| 2 queues, 3 packets, 5 or 6 bytes, both stalls | 285,851 | 21 s | no error |
| 2 queues, 4 packets, both stalls | 5,163,699 | 391 s | no error, past the limit |
| same, queues as a scalarset | 2,581,850 | 206 s | no error |
| same, stalls only where they matter | 2,581,850 | 131 s | no error |
| 3 queues, 4 packets, with liveness | 8,214,178 | 465 s | no error, past the limit |
| 3 queues, 4 packets, safety only | 8,214,178 | 78 s | no error |
| 2 queues, 5 packets | about 36.6 million | 300 s | time-out before the liveness proof |

The first error came from the model's scale, not from the RTL. The
write-back stage takes the tail's queue and pending completion with the last
word and the line one cycle later. With two-word packets a flush read that is
forwarded in the second write-back cycle meets the next tail's queue and
completion with the old line. RTL packets are at least eight words, so the
next tail is eight cycles away, and the model now uses packets of at least
three words, which is enough. The copy with two-word packets stays in
`make -C model findings` as `short_packets`.

A copy that keeps a completed packet read when a flush read follows it passed
with two queues. With two queues every flush finds its queue held by the
streaming or the waiting packet and is parked, so no flush read can come
between the two. The three-queue run was added for that case, and it fails
there as R4 in the models document expects.

Copies without three RTL terms pass the three-queue run: the hold of a packet
while a flush of its queue is active (8,445,838 states), the wait of a packet
read for a flush that has not read yet (8,214,178) and the offset test in the
continuation decision (8,227,710).

## Link model size, earlier runs

The first link model counted five link packets and five page posts to an
end, held two messages in flight on each link and let the receiver refuse any
message for lack of room. It ran for 30
minutes, reached 34 GB and was stopped without a result. Three changes brought
it inside the limit:

* A message refused for lack of room behaves exactly as a lost one, so the
  separate choice was removed.
* The counters run modulo 8 without an end, and after every step all
  counters are shifted so that each transmitter's oldest unacknowledged
  message, the credit sent and the NAK counts seen are zero.
* Each link holds one message in flight. With two on the egress link the
  exploration passed 12 million states in 2 minutes and was stopped, so the
  model leaves that out.

| Link model | States | Result |
|---|---|---|
| counted to an end, two in flight per link | not recorded | stopped at 30 min, 34 GB |
| counted to an end, one in flight, at most two faults | over 19 million | stopped at 60 s |
| cyclic and shifted, one in flight, no calm rule | 1,738,558 | no error, 67 s |
| cyclic and shifted, one in flight, with calm rule | 3,477,116 | no error, 114 s |

## Faults that masked a missing timer, earlier runs

Without the `faults stop` rule the liveness properties held even with the
egress replay timer removed, because a retraining, which may happen at any
time, makes the transmitter resend everything. Faults were acting as the
recovery. With the rule, liveness requires progress after the last fault, and
the copy without the timer fails:

```
model link-planted: PASS, the error is found: liveness property "egress link packets keep being accepted" violated
```

## Plan packer model size

With three packets a run the packer model had 101,611 states (1 s), and with
four it has 2,144,325 (23 s). A run of five explored about 39 million states in
94 s, and its liveness proof had 30 million states left when the 300 s limit
stopped it. Four packets are kept.

| Packets a run | States | Result |
|---|---|---|
| 3 | 101,611 | no error, 1 s |
| 4 | 2,144,325 | no error, 23 s |
| 5 | about 39 million | time-out at 300 s, liveness unfinished |

## Rules the models showed to be needed

Each row is the copy of a model with one rule turned off or one size below
what it needs, checked by `make -C model findings`. With four threads the
state count at the error varies from run to run.

| Copy | States to the error | Error |
|---|---|---|
| link, no CONTROL_EXEMPT (L1) | 1,336 | NAK episodes go on after the faults |
| link, no REBUILD_TRAILER (L3) | 12,651 | return ACK beyond the messages sent |
| link, no RESEND_FOLLOWS_ACK (L4) | 7,416 | egress replay pointer inside the window failed |
| link, no DUPLICATE_SILENT (L6) | 17,575 | NAK episodes go on after the faults |
| link, no RETURN_DUPLICATE_SILENT (L11) | 5,914 | NAK episodes go on after the faults |
| link, return window 3 of 4 (L11) | 2,828 | gap dropped as a duplicate |
| packer, no FLUSH_WAITS_FOR_START (P1) | 734 | read of undefined value in a flushed tail |
| packer, no CONTINUE_FROM_OP (P2) | 1,043 | host line written out of order or twice |
| packer_rtl, no PARK_BEHIND_PACKET (R1) | 805 | host line written out of order or twice |
| packer_rtl, no HOLD_AFTER_ACTIVE (R2) | 3,531 | host line written out of order or twice |
| packer_rtl, no READ_WAITS_FOR_FLUSH (R3) | 98,931 | host byte differs from the packet stream |
| packer_rtl_3q, no FLUSH_READ_DISPLACES (R4) | 1,514,353 | host byte differs from the packet stream |
| packer_rtl, no DEFER_BUSY_FLUSH (R5) | 4,196 | host line written out of order or twice |
| packer_rtl, packets of 4 to 6 bytes (R6) | 934,408 | completion issued before its last line |

Without L1 the copy now stops first at the new invariant, because every
control-only packet counts a NAK. Earlier runs of the same copy stopped at
"control-only packet accepted in place of a link packet", which is still
reachable.

A copy of the plan's packer model in which busy ends one cycle earlier (with
two words left instead of one) fails after 940 states with a read of an
undefined value in a flushed tail, which confirms P3. It was run by hand and is
not part of `make -C model findings`.

P1 was first checked in a broader form (no flush op of any queue while a
packet op is between issue and start) and then narrowed to the queue of that
packet op, which also passes with 2,144,325 states instead of 2,013,659.

## Planted bugs

| Copy | States | Error |
|---|---|---|
| link, egress replay timer never fires | 1,605,715 | liveness property "egress link packets keep being accepted" violated |
| packer, no read forward from write-back | 175 | read of undefined value in a flushed tail |
| packer_rtl, no read forward from write-back | 3,893 | read of undefined value in a host line |

## Not checked

Two messages in flight on a link, page-end splits, dropped packets, ring
reservations, admission's own pipeline and in-flight table, the fetch
counters, SECDED and runs longer than four packets are outside the models.
The three-queue packer run has no liveness proof. The directed tests in
tests/cases/model_*.txt are written but not yet run, because the top-level
testbench does not read them yet. The return-link receiver in the RTL still
counts a NAK for every message out of sequence, so
`model_return_duplicate.txt` will fail until it follows L11.

## Rerun on commit c2a947a

`make model` was run again after the admission and port-bus changes of place-and-route runs 10
to 15, with the model files unchanged. The models take a flush's busy check in one step.
Admission now compares the packer's busy queue a cycle late and a new flush candidate waits a
cycle, which the models do not represent; the late busy flag is safe because a streamed queue
always has its op in flight, and a top-level testbench check holds that in every cycle
(runs/full_pnr.md, run 11). The port-bus sequence bit is outside the models. The planted-bug
targets were not rerun.

```
model link: 	2062716 states, 13016254 rules fired in 52s. wall 52 s
model link: PASS
model packer: 	2144325 states, 5577235 rules fired in 19s. wall 19 s
model packer: PASS
model packer_rtl: 	2581850 states, 8890402 rules fired in 112s. wall 112 s
model packer_rtl: PASS
model packer_rtl_3q: 	8214178 states, 29073482 rules fired in 69s. wall 69 s
model packer_rtl_3q: PASS
```

## Rerun with the replay skip

`make -C model model planted findings` ran on a clone of commit df654ce with the writer's service
in turn, whose model/ folder is that of commit d8a7102, while place-and-route and simulation runs
shared the machine. It took 7 min 9 s. Every model passed, the link model with more states than
before because of the replay's jump to the first uncovered packet (runs/replay_skip.md), and the
packer models with their earlier counts. All five planted bugs and all fourteen findings were
found again, among them the two that check the replay rule (`link-planted-resume-covered` and
`link-planted-skip-uncovered`).

```
model link: 	2456189 states, 15220110 rules fired in 56s. wall 56 s
model packer: 	2144325 states, 5577235 rules fired in 18s. wall 18 s
model packer_rtl: 	2581850 states, 8890402 rules fired in 106s. wall 106 s
model packer_rtl_3q: 	8214178 states, 29073482 rules fired in 71s. wall 71 s
link-planted-resume-covered: PASS, the error is found: Assertion failed: covered link packet resent after its ACK
link-planted-skip-uncovered: PASS, the error is found: invariant "egress replay pointer inside the window" failed
```
