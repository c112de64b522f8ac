Derivations
===========

This chapter derives the sizes, rates and margins that the specification
relies on. A packer cycle is 10.67 ns (93.75 MHz), a link or egress cycle is
6.67 ns (150 MHz) and a tick is 160 ns. A word on the egress link and in the
FIFOs is 64 bits, and a word on an ingress link is 32 bits. Full load means
both ports at 3 Gb/s of minimum-size packets.

Ingress link capacity
---------------------

An ingress link carries 32 bits per 150 MHz cycle, which is 4.8 Gb/s. A
64-byte packet takes two header words, 16 payload words, one CRC word and one
idle word, so 20 words or 80 bytes on the link.

* Link capacity at 64 bytes: 150 M / 20 = 7.5 M packets/s, or 3.84 Gb/s of
  payload against the 3 Gb/s required (28 % margin).
* At 3 Gb/s a port sends 3 × 10\ :sup:`9` / 512 = 5.86 M packets/s, which
  uses 117.2 M of the 150 M words/s (78 %).
* A 65-byte packet takes 21 words. At 3 Gb/s that is 5.77 M × 21 = 121.2 M
  words/s (81 %), still inside the link.
* With the three-word header a 64-byte packet takes 21 words, so the link
  carries 150 M / 21 = 7.14 M packets/s, or 3.66 Gb/s of payload (22 %
  margin), and 3 Gb/s uses 123.0 M words/s (82 %). A 65-byte packet then
  takes 22 words, 126.9 M words/s (85 %) at 3 Gb/s.

A clock error of ±300 ppm between the packet engine and the oscillator changes
these figures by 0.03 %.

Packer cycles
-------------

The packer fetches one 8-byte word per cycle and overlaps the start of a
packet with the end of the one before it, so a packet costs about one cycle
per word. Every line it completes, whole or flushed, takes 9 cycles on the
line interface to the egress (header and 8 data words), and that interface is
the limit. At 3 Gb/s a port completes 3 × 10\ :sup:`9` / 512 = 5.86 M lines/s
whatever the packet size, which is 52.7 M cycles/s or 56.3 % of the packer.

The packer unit testbench measures the spacing of finished packets with the
packer kept busy.

============================ ============ ============== ==================
Traffic                      Cycles a     Packets/s at   Share of 93.75 M
                             packet       3 Gb/s         at 3 Gb/s
============================ ============ ============== ==================
64 bytes, change of queue    8.99         5.86 M         56.2 %
64 bytes, same queue         8.96         5.86 M         56.0 %
65 bytes, change of queue    9.00         5.77 M         55.4 %
9,216 bytes                  1,291        40.7 k         56.0 %
============================ ============ ============== ==================

The plan budgeted up to 12 cycles for a 65-byte packet with a change of
queue (73.8 %), and the testbench still fails a rate above that. A 9,216-byte
packet is 1,152 words and 144 lines, so its lines need 1,296 cycles of the
line interface, and its last lines leave the two emit slots after the packet
has finished. A page split costs at most one cycle per page. A flush costs one
cycle of the merge path and 9 cycles of the line interface, and a drop op
costs one cycle per word, because the packer reads the dropped data.

At 3 Gb/s the line interface has 41.0 M words/s left per port, or 4.56 M
flushed tails/s. The egress is the tighter limit for tails. At full load it
has 29.7 M words/s to spare (see Egress load), which carries 3.25 M tails/s for
both ports together, so about 28 % of packets can end in a flushed tail
before the ports are paused.

Egress load
-----------

The egress link carries 64 bits per 150 MHz cycle (9.6 Gb/s). At full load
the two ports complete 6 × 10\ :sup:`9` / 512 = 11.72 M data lines/s. Every
frame is 9 words, and one trailer word closes each link packet of 8 frames, so
at full rate 72 of every 73 words carry frames.

====================================== ================= =================
Words per second                       8-byte entries    16-byte entries
====================================== ================= =================
Data lines, 11.72 M × 9                105.47 M          105.47 M
Completion lines, 11.72 M / 8 or / 4,  13.18 M           26.37 M
× 9
Trailers, frames / 8                   1.65 M            1.83 M
Total                                  120.30 M          133.67 M
Share of 150 M                         80.2 %            89.1 %
Left for tails and control             29.70 M           16.33 M
====================================== ================= =================

These figures hold only for full completion lines. Over 256 rings a ring gets
one completion every 256 / 11.72 M = 21.8 µs, so eight completions span
7 × 21.8 = 152.9 µs, and a ring timer below that sends lines that are not
full. At a 20 µs ring timer every completion would go out alone, which needs
105.47 + 105.47 + 2.93 = 213.9 M words/s (143 %). The ring timer floor below
keeps this in bounds.

*Requirements, Output* quotes about 7.6 Gb/s for this load. Data and
completion lines alone come to 118.65 M words/s × 64 = 7.59 Gb/s, which
matches. The link packet trailer of this design adds 0.11 Gb/s, giving
7.70 Gb/s. The two figures differ only in that accounting, and the requirement
stands.

Packet FIFO and pause
---------------------

The packet FIFO holds 16 KB, which is 2,048 words of 8 bytes. A maximum packet
of 9,216 bytes takes 1,152 words. The ingress writes one FIFO word every two
link cycles, so the free count falls by at most one word per two cycles, and
it is exactly 1,183 when it first drops below the pause threshold of 1,184.

Let *W* be the loop delay in link cycles, from that moment until the packet
engine stops starting packets. Words that can still arrive are bounded as
follows.

* The packet in progress has *R* words left, which take at least 2\ *R* link
  cycles. A further packet can start only if its start code leaves the packet
  engine within *W* cycles, so it can follow only if 2\ *R* ≤ *W*.
* Any packet that starts and ends inside the window also takes at least two
  link cycles per FIFO word.
* Only the last packet can be a full 1,152 words.

At most 1,152 + *W* / 2 words can therefore arrive, and they fit if
*W* ≤ 2 × (1,183 − 1,152) = 62 link cycles (413 ns). The packet engine's
sampling delay takes 16 of them (assumed figure), which leaves 46 link cycles
(307 ns) for the receive pipeline, the pause output and the board in both
directions. The FIFO read pointer reaches the write side through a
synchronizer and lags, which only makes the free count smaller.

Descriptor FIFO
---------------

Each committed packet has at least 8 words, so the data FIFO holds at most
2,048 / 8 = 256 committed packets. Admission takes a descriptor before the
packet's first data word is read, so the number of unread descriptors never
exceeds the number of packets with unread data. A descriptor FIFO of 256
entries therefore never fills before the data FIFO does. An entry is 69 bits
(local queue 10, length 14, end pointer 12 and the hash with its valid bit
33), so the FIFO takes two EBRs.

Replay buffer
-------------

The replay buffer uses 10 EBRs as 512 × 36 blocks, five deep and two wide,
which gives 2,560 words of 72 bits. That is 2,560 / 150 M = 17.07 µs of link
time. A table of 64 records keeps the length and the frames per stream of
each link packet, and the transmitter opens no new link packet while 61 are
unacknowledged.

* A link packet stays in the buffer until its ACK arrives. The assumed bridge
  round trip is 2 µs, and the egress output, return input and crossing add
  about 0.3 µs, so at full rate 2.3 µs × 150 M = 345 words are in flight, plus
  one link packet of 8 × 9 + 1 = 73 words being built. The buffer needs 418
  words and has 6.1 times that.
* The link keeps its full rate for any round trip below 17.07 − 0.49 =
  16.6 µs.
* Link packets of one data frame take 10 words, so 345 words in flight are
  34.5 link packets, inside the 61 records. Only a stream of lone control
  frames (2-word link packets) meets the record limit, at 61 link packets per
  round trip, far above any control load.
* At most 61 link packets are unacknowledged, well below half of the 4,096
  sequence numbers, so the cumulative ACK is never ambiguous and the bridge's
  duplicate window of 2,048 covers every replay.
* The replay timer of 4 µs (600 egress cycles) is two assumed round trips.

Flush lead
----------

The lead must cover everything between the moment that a partial line falls
due and the first word of that line on the egress link. The line leaves
either as a flushed tail or, when a packet of its queue is already in flight,
as the first line of that packet, because admission then drops the flush and
lets the packet complete the line. The worst case is that every partial line
of both ports falls due at once.

Why every partial line
~~~~~~~~~~~~~~~~~~~~~~

Tails that fall due together were stamped at times that differ by the
difference of their timeouts, so timeouts that lie far apart let tails made
long apart fall due at once. As an example, a port has 256 queues on each of
the timeouts 250, 500, 750 and 1,000 µs. Each group gets one packet per queue,
the groups start 250 µs apart, and each group arrives at the link's 7.5 M
packets/s, which takes 34 µs. All 1,024 partial lines of the port then fall due
within 34 µs, and the other port can do the same. The 2,048 tails need
2,048 × 9.125 = 18,688 words, or 124.6 µs of link time with nothing else sent.
A lead sized for the flushes that one sweep can find (4 × 31 per port, about
27 µs) would send the last of them about 64 µs late. Nothing but the number of
queues limits how many tails fall due together, so the full lead below covers
all 1,024 of a port. Timeouts that lie close together need less, as shown
under Lead for close timeouts.

The sum
~~~~~~~

The sum relies on these rules of the specification:

* The packer takes a waiting flush ahead of the next word of a streaming
  packet, and ahead of any packet that has not started.
* Admission drops the flush of a queue that has a packet op in flight, and at
  most 4 packet or drop ops are in flight.
* The arbiter serves the two port line streams and the control stream in
  turn, and completion lines only when none of them waits.
* The line FIFO holds at most 512 words, which is fewer than 57 frames.

The worst line is one whose queue has a packet in flight behind three
9,216-byte packets of other queues. Its flush is dropped, and the line leaves
with the first line of the completing packet once the three packets have
streamed.

================================================ ========================= ============
Part                                             Count                     Time
================================================ ========================= ============
Detection, the line falls due just after the     256 packer cycles         2.731 µs
scanner passed it
Scanner reads skipped by timer writes to the     up to 116 packer cycles   1.237 µs
scanned row, at most one a sweep per write
Admission, scan read to evaluated op             12 packer cycles          0.128 µs
Packer pipeline, op to line header in the FIFO   8 packer cycles           0.085 µs
Line FIFO crossing and egress fetch              1 packer + 13 egress      0.097 µs
                                                 cycles
Three 9,216-byte packets of other queues ahead   3 × 144 lines, each at    55.800 µs
of the completing packet, charged at the         19.375 words of the
contended link rate                              contended link
First line of the completing packet              9 packer cycles           0.096 µs
Frames ahead of the line in its stream and the   1,023 tails, 57 frames in 140.245 µs
line itself, each with one frame of the other    the FIFO, 1 line, the
port (9 words), one control frame (1 word) and   line itself,
3/8 trailer word, plus one link packet in        1,082 × 19.375 + 73
progress                                         words
Total                                                                      200.419 µs
================================================ ========================= ============

The sum is 200.419 / 0.16 = 1,252.6 ticks. The full lead is set to 1,260
ticks (201.6 µs), which leaves 1.2 µs for the terms that are not counted
here, such as the crossing lag of the accepted-line count. A line whose queue
has no packet in flight skips the three packets and needs about 146 µs.

The admission term includes the cycle that a flush candidate waits after it
is loaded, while its in-flight match is formed from the candidate register.

The three packets are charged at the link's contended rate rather than the
packer's own 1,291 cycles each (41.3 µs), because their 432 lines share the
link with the other streams exactly as the tails do.

The admission side keeps ahead of this. It evaluates at most one flush every
5 cycles, so 1,024 due queues of a port take at least 5,120 cycles (54.6 µs),
or 53.3 ns a flush. The packer puts a tail on the line interface every 9
cycles (96 ns), and the contended link takes a frame of the port every
19.375 words (129.2 ns). The link sets the pace, and the 54.6 µs of
evaluations lie inside the 140.2 µs drain term. While more than three rows of
requests wait, the scanner stops, which delays only queues whose flushes would
follow the waiting ones in the stream anyway.

Lead for close timeouts
~~~~~~~~~~~~~~~~~~~~~~~

The full lead charges 1,024 lines of the port ahead of the last one to leave,
1,023 tails and the line itself. When the four timeouts lie close together,
the tails that fall due together were stamped close together in time, and a
port can only stamp tails at a limited rate. The validator therefore takes the
lead from the spread *D* of the four timeouts, the largest less the smallest.

Let *B* be the number of tails of one port in the stream ahead of a line *X*
when its flush is evaluated, *X* included. Let *s* be the last time before that
evaluation at which no flush of the port waited. From *s* on, every flush goes
ahead of packet words, so the port's stream carries tails at the contended
rate μ = 150 M / 19.375 = 7.742 M frames/s, apart from the frames that the
full sum charges separately (the line FIFO, the line in the packer and the
three maximum packets). If *y* µs have passed since *s*, *B* is at most the
tails evaluated in those *y* µs less μ\ *y*.

A tail evaluated in a window of *y* µs fell due in a window of *y* + 3.968 µs
(one sweep and the skipped scanner reads). A threshold is the timeout less the
lead, so with spread *D* a tail that falls due in that window was stamped in a
window of *h* = *y* + 4.128 µs + *D*, where 0.16 µs is one tick of the stamp.
A port stamps at most one tail per packet, and within *h* it finishes at most

* 261 + 7.502 *h* packets: 256 committed packets in the packet FIFO, 4 ops in
  flight and one more, and what the link brings at 64 bytes (7.5 M packets/s,
  300 ppm fast), and
* 10.417 *h* + 3 packets: a packet that leaves a tail puts at least one line
  on the line interface, which takes 9 packer cycles a line, and the two emit
  slots let the packer run two lines ahead.

The two limits meet at *h* = 88.53 µs and 925.2 tails. For *D* up to
84.40 µs (527 ticks), *B* is largest at that point:

  *B* = 925.2 − 7.742 × (88.53 − 4.128 − *D*) = 271.8 + 7.742 *D*, with *D* in µs.

For larger *D* the first limit sets *B*, which then grows more slowly, so the
formula stays an upper bound. The full sum with *B* in place of its 1,024
lines is

  200.419 − (1,024 − *B*) × 0.12917 µs = 103.26 µs + *D*,

because each tail costs 19.375 words (0.12917 µs) and 7.742 × 0.12917 = 1.
Each tick of spread costs exactly one tick of lead. The validator adds the
same 7.4 ticks for uncounted terms as the full lead does and requires

  lead ≥ min(1,260, 653 + *D*) ticks.

============================== ============ ================== ==================
Timeouts                       Spread *D*   Minimum lead       Minimum timeout
============================== ============ ================== ==================
all four equal                 0            653 (104.5 µs)     671 (107.4 µs)
60 ticks apart at most         60           713 (114.1 µs)     731 (117.0 µs)
607 ticks apart or more        ≥ 607        1,260 (201.6 µs)   1,278 (204.5 µs)
============================== ============ ================== ==================

The spread is taken over all four registers, because the validator does not
track which timeouts the queues select, and a disabled queue can still hold a
partial line. Set a timeout that no queue uses to the value of one that is
used.

Changing the timeouts
~~~~~~~~~~~~~~~~~~~~~

The stamp window above assumes that no threshold has fallen. With thresholds
that only rise, a tail that the old threshold would have made due already was,
so the stamps of the tails that fall due in a window still lie within the
window plus the spread of the set in force. A commit that lowers a threshold
instead makes every tail whose age lies between the old and the new threshold
due at once, up to 1,024 of a port. Only the full lead covers that. A tail that
was not yet due under the old threshold has at least the old lead left before
its old deadline, so the old lead must be full as well. The validator
therefore applies three rules.

* A set that lowers any threshold needs a lead of 1,260 or more, and so must
  the set in force and the last set that reached the ports.
* A set with a lead below 1,260 is refused for 1,320 ticks (211.2 µs) after a
  set that lowered a threshold has reached both ports. Every tail that fell due
  at once is sent within 1,253 ticks of its evaluation, which comes within 25
  ticks of the change.
* Admission applies new timeouts only when the lead that follows them arrives,
  so all four thresholds change in one cycle and no mix of an old lead and a
  new timeout lowers a threshold for a moment.

To lower a threshold while the lead is short, commit the full lead first with
every timeout raised by the same amount, which keeps every threshold, then the
lowered set with the full lead, and the short lead after the settling time.

Minimum and maximum timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The validator adds one sweep to the lead, 2.731 / 0.16 = 17.07, rounded up to
18 ticks, so the minimum timeout is 671 ticks (107.4 µs) with equal timeouts
and 1,278 ticks (204.5 µs) at the full lead. This keeps the scanner's
threshold at one sweep or more, so that a partial line is never flushed while
a same-queue burst is still filling it.

A stamp is 15 bits, so an age wraps after 2\ :sup:`15` = 32,768 ticks
(5.24 ms). The scanner must see a line due before its age wraps. It fires at
an age of timeout − lead, at most one sweep late, so the largest timeout of
32,767 ticks fires by 32,767 − 653 + 18 = 32,132 ticks at the shortest lead,
inside the wrap. Four stamps with their valid bits and timer selects take
4 × 18 = 72 bits, two EBRs side by side, 256 words deep.

Delay added by a replay
~~~~~~~~~~~~~~~~~~~~~~~

A partial line's life ends at the first send of its line. If that link packet
is lost with nothing behind it, the ACK can still advance for one round trip
(2 µs, assumed) on earlier packets, and the replay timer then waits 4 µs. The
line's link packet can be the last of a full replay buffer, which is resent
within 17.07 µs. One replay therefore delays the host write by at most
2 + 4 + 17.07 = 23.1 µs. A NAK starts the replay after one round trip, which
is sooner.

Padded-line budget
------------------

Padded lines cost egress words only when the traffic would otherwise fill
whole completion lines, so the budget starts from the highest load that full
lines of 64-byte traffic put on the link, with one interrupt per completion
line. The spread over 2,048 queues and 256 rings is that traffic, because a
ring's line fills slowly there and pads at a short ring timer. It was measured
on release 1.1 at interrupt count 1 and time 1, in each size
(runs/padded_budget.md), beside the burst of the same settings. With 16-byte
entries the spread filled whole lines at release 1.1's floor of 1,920 ticks.
With 8-byte entries it padded at the floor of 704 ticks and carried 87.0 %,
with 1.94 M completion lines a second where full lines need 1.465 M. The
0.475 M extra lines a second at 10.25 words each are 3.25 points, which leaves
83.8 % for full lines. The burst is then the higher load in both sizes.

=========================================== ================= =================
Egress load, interrupt count 1 and time 1   8-byte entries    16-byte entries
=========================================== ================= =================
Burst, one queue a port (release 1.1)       84.2 %            92.9 %
Spread over 2,048 queues, full lines        83.8 %            92.8 %
Highest full-line load *F*                  84.2 %            92.9 %
Reserve for flushed tails and register      2.0 %             2.0 %
responses
Left for padded lines                       13.8 %            5.1 %
In words a second                           20.70 M           7.65 M
=========================================== ================= =================

The reserve of 3.0 M words/s carries 0.32 M flushed tails a second (9.375
words each with the trailer share) or 2.7 M register responses. A padded line is
counted as a whole extra line of 9 words and 1/8 trailer word, with its own
interrupt frame of 1 word and 1/8 trailer word, so 10.25 words, although it
holds at least one completion that a full line would otherwise carry. The
budget is then 20.70 M / 10.25 = 2.020 M padded lines a second with 8-byte
entries and 7.65 M / 10.25 = 0.746 M with 16-byte entries. The bucket gains
1,412 / 65,536 and 521 / 65,536 of a token a packer cycle, which is 2.020 M
and 0.745 M a second, just below.

With the bucket spent, *N* rings that expire together are padded one token
each in turn, so the last waits *N* / *B*, 126.7 µs for 256 rings with 8-byte
entries and 343.5 µs with 16-byte entries, plus the search and the pick
(under 1 µs). This is close to release 1.1's floors for 256 rings (112.6 µs
and 307.2 µs), which every ring paid, while a lone ring now pads at its own
timer.

The depth of 8 tokens lets 8 rings that expire together pad at once. Their
lines take 8 of the 16 buffers that the pool keeps beyond the 128 open lines
and 72 of the completion-line FIFO's 512 words, and the completion lines yield
to the data lines at the arbiter, so they delay no data line and no port is
paused. At full load the 8 lines leave within the share above in
8 × 10.25 / 7.65 M = 10.7 µs with 16-byte entries.

Completion line wait in the egress
----------------------------------

The arbiter grants a completion line only when neither line stream nor the
control stream has a frame waiting (see *Receive packer specification,
Egress*), so under load a completion line, padded or full, waits in the egress
after the writer has closed it. The wait is bounded while each port delivers
at most 3 Gb/s of 64-byte packets, the load of *Egress load*, with no replay.

==================================================== ============ ============
Words a second ahead of completion lines             8-byte       16-byte
==================================================== ============ ============
Data lines, 11.72 M × 9                              105.47 M     105.47 M
Their trailers, 11.72 M / 8                          1.47 M       1.47 M
Interrupts, one per line: full lines and the budget  3.92 M       4.13 M
(3.485 M or 3.675 M × 1.125)
Page releases at 16 KB pages                         0.05 M       0.05 M
Reserve for flushed tails and register responses     3.00 M       3.00 M
Total                                                113.91 M     114.12 M
Left for completion lines, of 150 M                  36.09 M      35.88 M
Completion lines, full and at the budget, × 9.125    31.80 M      33.54 M
==================================================== ============ ============

The completion lines need less than what is left, so their FIFO does not
grow without bound. When a line joins it, at most 503 words of completion
lines wait ahead of it, the two line FIFOs hold at most 1,024 words, the
control FIFO 16 frames of at most 1.125 words, and one link packet of at most
73 words is on the link. Everything that arrives ahead of it meanwhile comes
at no more than the total above, so the link, at 150 M words/s, has sent the
line after at most

  (503 + 1,024 + 18 + 73 + 9) / 36 M words/s = 45 µs

in either size. The bound of a padded line under load, from its expiry to its
first word on the link, is therefore *N* / *B* + 1 µs + 45 µs. The short
latency runs saw up to 6.3 µs of this wait (runs/latency.md), because the line
FIFOs are seldom full at 3 Gb/s. A replay adds its own delay (see *Delay added
by a replay*).

Ring timer floor of version 2
-----------------------------

RING_TIMER_FLOOR keeps the value that release 1.1 enforced, so that a driver of
map version 2 that sizes its rings for that padding rate keeps working. It is
no longer checked. It was derived as follows.


Both floors start from one baseline, the egress load measured with full
completion lines, and add the padded lines that the floor admits. In the 8-byte
run `rate_burst_64_irq_min` of release 1.0 (runs/interrupt_load.md), with one
interrupt per completion line, the link carried 84.2 % (126.3 M words/s)
against 81.3 % derived for the lines, trailers and interrupts. The 2.9 points
between them (4.35 M words/s) come from the page releases, control-only link
packets and acknowledgements of a real run, and are taken to be the same in
words/s at either completion size.

================================== ================= =================
Words per second at full load      8-byte entries    16-byte entries
================================== ================= =================
Lines and trailers, derived        120.30 M          133.67 M
Interrupts, one per completion     1.65 M            3.30 M
line, 1.125 words each
Measured excess                    4.35 M            4.35 M
Baseline                           126.30 M (84.2 %) 141.32 M (94.2 %)
Left for padded lines              23.70 M           8.68 M
================================== ================= =================

In the worst case the traffic fills whole lines on a few rings, while every
other active ring gets just enough completions to send one padded line per
ring timer period. A padded line is counted as a whole extra line of 9 words
plus 1/8 trailer word, with its own interrupt frame of 1 word plus 1/8
trailer word, so 10.25 words. The padded lines fit if

  active rings × 10.25 / ring timer ≤ words left for padded lines,

which needs a ring timer of at least 0.4325 µs (2.70 ticks) a ring with 8-byte
entries and 1.181 µs (7.38 ticks) a ring with 16-byte entries. The validator
rounds these up to 2.75 and 7.5 ticks and checks

  4 × ring timer ≥ 11 × active rings (8-byte entries),
  2 × ring timer ≥ 15 × active rings (16-byte entries),

which for 256 rings is 704 ticks (112.6 µs) and 1,920 ticks (307.2 µs).

Counting a padded line as a whole extra line is conservative, because it
holds at least one completion that a full line would otherwise have carried,
an eighth of a line with 8-byte entries and a quarter with 16-byte entries.
That share, 2.6 M and 1.9 M words/s at the floors, and the rounding of the
rules are what full load leaves for flushed tails and register answers. Past
them, the ports are paused, and nothing is lost.

The release 1.0 floor, 2.32 ticks a ring (594 for 256 rings), came from the
derived load alone and left no room for the measured excess. With the close
limit of the release 1.0 writer gone, a load near that floor would need about
103 % of the link.

Completion writer line closes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer must close lines as fast as the padded-line budget lets them
arrive on one port. The bucket serves both ports, so every active ring can sit
on one port and take the whole budget. The full lines of a port at 3 Gb/s add
5.86 M / 8 = 0.73 M/s and 5.86 M / 4 = 1.47 M/s.

================================== ================= =================
Line closes a second, one port     8-byte entries    16-byte entries
================================== ================= =================
Full lines                         0.73 M            1.47 M
Padded lines, the whole budget     2.02 M            0.75 M
Worst close rate                   2.75 M            2.21 M
================================== ================= =================

Release 1.1's floors allowed 2.27 M and 0.83 M padded lines a second, a worst
close rate of 3.00 M. The writer's target stays at 3.0 M closes a second a
port while it places
5.86 M completions a second, and it is built for 3.3 M. A close costs one
command of the writer's pipeline, because it passes a buffer index to the
closed-line queue and the line is read out while placement goes on. In the
release 1.0 writer every placement, ring scan and close went through one
closer slot, and a close held it until the line reader had copied the line,
19 cycles on average. On the padded-line load the writer then spent 63.7
cycles a close (30.6 on placements, 18.9 on the close itself and 12.7 on ring
scans) and fell behind at 1.46 M closes a second a port, close to 93.75 MHz /
64 by chance and not from a 64-cycle sweep (runs/writer_close_trace.md).

The pool needs a buffer for every ring with an open line, 128 at most, and
buffers for the closed lines that wait for the egress. With 144 buffers, 16
closed lines can wait, which is 5.3 µs of closes at 3.0 M a second. The
completion lines yield to every other stream of the egress, so they can wait
that long only when the link itself is full, and the writer then holds its
events and the packer pauses the port, as the floor intends.

Interrupts due together
-----------------------

An interrupt that falls due by time is flagged within 523 ns (see *Receive
packer specification, Ring reservation and the ring timer*). The writer then
starts its interrupt command only while the frame is free and no acceptance
or interrupt command is in the pipeline, so it raises one frame at a time. A
frame leaves the writer 6 cycles after the command starts, and the next
command can start 2 cycles after the frame has been taken, so a writer raises
at most one interrupt every 8 packer cycles (85 ns).

The frame is taken by the egress's control FIFO of 16 frames, which the four
packer-domain sources (page releases and interrupts of each port) fill in
turn. The FIFO drains at the control stream's share of the link. While both
line streams have frames waiting, the arbiter serves port 0's lines, port 1's
lines and the control stream in turn, so a control frame leaves every
9 + 9 + 1 + 3/8 = 19.375 words (129.2 ns). While register responses wait as
well, they take every other control turn, and a packer-domain frame leaves
every 258.3 ns. The writer's 85 ns is shorter, so the FIFO sets the pace.

With *M* interrupts due on one port, *M'* on the other and *R* page releases
waiting, every one of them has left after at most *M* + *M'* + *R* control
frames, and the last of this port's interrupts is sent within

  1 µs + (*M* + *M'* + *R*) × 129.2 ns, or × 258.3 ns with register responses,

where 1 µs covers the search (523 ns), the pick and the first command. For
128 rings a port on both ports and no releases this is 34.1 µs, or 67.1 µs
with register traffic.

Receive eye
-----------

A lane of an ingress or return link is sampled by its IDDRX2F half a bit time
after the data edge, and training moves the sampling point through the lane's
DELAYF in steps of 25 ps. At each of the 128 taps it judges 272 bits of the
training pattern, which hold 34 data edges, and a tap counts as good when none
of them arrives wrong. The eye that training can find is the bit time less the
setup and hold window of the input register and less the jitter. The return
link runs its two lanes at the same 600 Mb/s as the ingress lanes, so the
figures below hold for all 18 receive lanes.

=============================================== ========== =====================
Term                                            ps         Source
=============================================== ========== =====================
Bit time at 600 Mb/s                            1,667
Setup and hold window of the IDDRX2F            − 688      see below
Lane jitter against its clock, peak to peak     − 300      assumed board figure
Window of good taps                             679        27 taps
Centre placement, one DELAYF step               − 25       assumed step
Margin on each side of the sampling point       314        (679 / 2) − 25
=============================================== ========== =====================

The vendor's *ECP5 and ECP5-5G High-Speed I/O Interface* technical note gives
two windows for a generic x2 receive interface at its maximum edge clock of
400 MHz, both taken from the family data sheet. Its *Receive Centered
Interface* example (GDDRX2_RX.ECLK.Centered) has a setup and a hold time of
0.320 ns each, a window of 640 ps. Its *Receive Aligned Interface* example
(GDDRX2_RX.ECLK.Aligned) gives the data valid window as −0.344 ns + ½ UI to
0.344 ns + ½ UI after the clock, a window of 688 ps. A trained lane sits in
neither of these fixed configurations, so the budget takes the wider window.
Both figures include the skew between the clock tree and the data path of a
static interface, which training takes out here, so they overstate the window
of a trained lane. The table of the *ECP5 and ECP5-5G Family Data Sheet*
itself (External Switching Characteristics) has not been read, and its
figures must replace these once it has.

The DELAYF step of 25 ps and the 7-bit tap count are those of the vendor's
simulation model of DELAYF for the ECP5, and no published figure for the step
has been found, so the step stays assumed. The budget holds for any step *s*
between 19 and 67 ps. The scan of 127 steps must cover a bit time plus the
widest eye, 127 *s* ≥ 1,667 + 679 ps, and a window that loses one step at
each end must still be 8 steps long, 679 − 2 *s* ≥ 8 *s*. The margin is then
339 − *s* ps.

Training starts again when the widest window is shorter than 8 taps (200 ps).
A measured window can lose one step at each end, so training locks while
1,667 − 688 − 300 − 50 ≥ 200 holds with the jitter in place of 300 ps, that is
for up to 729 ps of jitter. At that point the margin is gone, and the links
are specified for 300 ps.

============================================ =============== ===============
Receive eye figure                           With 640 ps     With 688 ps
============================================ =============== ===============
Window of good taps                          727 ps, 29 taps 679 ps, 27 taps
Margin on each side of the sampling point    338 ps          314 ps
Jitter at which training still locks         777 ps          729 ps
============================================ =============== ===============

The edge search that follows runs at the centre tap for 16 link cycles and
needs the rising edge of the pattern in the same bit position in all four
periods, which the 314 ps of margin give. The scan covers 127 × 25 = 3,175 ps,
which is a bit time plus 1,508 ps, so one whole eye of up to 1,508 ps always
lies inside it. A window cut short by the end of the scan is chosen only if it
is at least as wide as that eye, and then keeps at least the same margin.
Static skew costs no eye, because each lane has its own tap and its
whole-bit slip takes up the 2 bit times of skew. Drift of the skew or of the
DELAYF delay after training uses the same margin, since the taps do not move
until the next retrain.

The 34 edges at each tap see only a sample of random jitter, so a measured
window can be wider than the true one. The sampling point stays in the middle
while the jitter is symmetric, which is why the margin above is counted from
the specified peak-to-peak figure and not from what training measures.

In the testbench the IDDRX2F model returns a noise bit when its input changed
within 688 ps before a sampling edge, and the lane drivers move every edge by a
uniform random amount of up to 150 ps either way. A lane whose edge lies within
150 ps of a bit boundary in the driver has its jitter cut off at that
boundary, so it sees less. The test ``lanes_eye_closed`` sets 600 ps either
way, which closes the eye under either window, and must fail to train.

Clock monitor
-------------

The toggle is the link clock divided by 16, so it changes level every 8 link
cycles (53.3 ns). The control clock samples it every 20 ns through two flops,
so each level is sampled at least twice, and the gap between seen changes is
at most 53.3 + 20 = 73.3 ns, or 3.7 control cycles. The window of 10 control
cycles (200 ns) is 2.7 times that. A stopped clock is declared lost at most
53.3 + 200 + 40 = 293 ns after its last edge, against the 10 µs allowed.

A word slip without a clock stop is found at the first header, or at the next
word where idle or start is expected. That is at most one maximum packet later,
2 + 2,304 + 2 words or 15.4 µs. The 10 µs limit of *Requirements, Board
constraints* applies to clock loss, which the monitor covers.

Packets near a link event
-------------------------

A packet's CRC word is taken through the receiver in nine link-clock edges
after its last bit reaches the pins. The input delay and the 4:1 gearing give
the first edge at most 9.2 ns after the word ends (the 2.5 ns sampling offset
and up to one cycle to fill the nibble), the lane alignment takes four edges,
the word classification two, the framer takes the CRC word on the eighth, and
the packet is committed to the FIFO on the ninth. A link reset is applied
three link edges after its request, through the link's reset synchronizer. A
packet is lost when the reset is taken before the sixth edge, so that the
framer never reaches its CRC word.

================================ ============================================
Event                            Latest end of the CRC word at the pins, before
                                 the event, of a packet that can be lost
================================ ============================================
forwarded clock stops            9.2 ns + 5 × 6.67 ns = 42.5 ns
word that breaks framing         none, the packet ahead of it commits
``board_reset_n`` falls          none, the reset comes 80 ns or more later
a PLL loses lock                 2.5 ns
================================ ============================================

A stopped clock freezes the receiver, and the reset that the clock monitor
asserts (*Clock monitor*) takes effect only three edges after the clock
returns. A packet is therefore lost when fewer than six link edges followed its
CRC word before the clock stopped. The framer handles words in order, so a
word that breaks framing reaches it only after the packet ahead has been
committed. A board reset reaches the link reset through two oscillator flops,
the sequencer's request flop and the link's synchronizer, no sooner than 80 ns
after the fall, when a packet that had ended has been committed. A lock loss
enters the link's reset request directly, and the link takes that reset no
sooner than 40 ns after the lock falls.

A sweep of clock stop times in simulation agrees with the bound
(runs/link_event_bounds.md).

Replay after an ACK at the pins
-------------------------------

*Receive packer specification, Egress* bounds a covered resend at 5 egress
cycles from the cycle in which the transmitter takes the ACK. From the end of
the link status message at the return-link pins to the first bit of a covered
resend at the egress pins the parts are these.

================================== ========================== ==========
Part                               Cycles                     ns
================================== ========================== ==========
input delay and gearing            up to 1 return + 2.5 ns    9.2
lane alignment                     4 return                   26.7
message CRC check and ACK register 2 return                   13.3
held-value crossing to the egress  4 return + 8 egress        80.0
ACK taken by the transmitter       1 egress                   6.7
replay decision and pipeline       5 egress                   33.3
output register to the first bit   1.5 egress                 10.0
total                                                         179.2
================================== ========================== ==========

The crossing is charged the handshake in progress and its own, with one extra
cycle for each synchronizer (*Clock-crossing lag*). The serializer's latency
comes from the cell models of sim/prims, not from silicon.

Clock-crossing lag
------------------

Each lag allows one extra destination cycle for a synchronizer to resolve.

================================ =============================================
Mechanism                        Longest lag from source change to use
================================ =============================================
two-flop synchronizer            3 destination cycles
asynchronous FIFO, common        1 write and 3 read cycles
return-link FIFO                 1 write and 4 read cycles, because the read
                                 side registers the converted pointer
egress frame FIFO                1 write and 8 read cycles from the last word
                                 of a frame to the arbiter's queue head
held-value handshake             8 destination and 4 source cycles
================================ =============================================

A held value is reloaded once per handshake, which takes up to 4 destination
and 4 source cycles, so a change waits for the handshake in progress and then
for its own. The lags of each crossing are listed in *Clock crossings*.

Resources
---------

The device has 83,640 LUTs and 208 EBRs. The unit table in *Requirements*
estimates 49,500 LUTs (59.2 %) and 144 EBRs (69.2 %). These estimates are
tracked, neither padded nor cut. The table adds what the design review found
and what each unit used when it was placed alone with `make ooc` (LUT cells
are TRELLIS_COMB sites after packing, for both instances of a unit). The
ingress, admission, packer, completion writer and control figures come from
the flow-hash design (commit 64ae306 and, for the writer, its last change),
and the egress figure from release 1.0, whose egress is unchanged.

================================ ===== ======== ========= ======== ======== ==========
Unit                             Count LUTs,    LUT       EBRs,    EBRs,    EBRs, unit
                                       estimate cells,    estimate after    alone
                                                unit               review
                                                alone
================================ ===== ======== ========= ======== ======== ==========
Ingress link                     2     8,000    6,172     20       20       20
Queue admission, page rings,     2     9,000    7,122     20       22       24
splits and flush timers
Packer engine                    2     15,000   13,428    68       68 to 72 72
Completion writer                2     5,000    8,864     16       16       22
Egress arbiter and transmitter   1     6,500    4,854     12       16       16
Return-link receiver             1     2,000    not run   2        2        0
Registers, statistics, flash     1     4,000    5,124     6        6        2
Total                                  49,500             144      150 to   156
                                                                   154
================================ ===== ======== ========= ======== ======== ==========

Admission and the page rings and flush timers share one module per port, so
their rows are added together. Its 12 EBRs per port are the page slots (5),
the queue config (1), the accepted and dropped counters (4) and the timer
stamps (2). The packer's 36 per engine are the partial-line store (32,
1,024 × 576 bits) and the tracker (4, 1,024 × 72 bits with the hash). The
completion writer's 11 per port are the line-buffer pool (4), the event store
(3), the ring records (2), the closed-line queue (1) and the free list (1). The
egress has the replay buffer (10) and three frame FIFOs (2 each). The ingress
uses 10 EBRs per port (packet FIFO 8, descriptor FIFO 2) and the return link
none, because its FIFOs are 16 entries of distributed RAM. The whole design
places in 156 EBRs (75 %) and 48,599 LUT cells (58 %) in place-and-route run
18 (runs/full_pnr.md). The completion writer (8,864 against 5,000, 22 EBRs
against 16) and the control unit (5,124 against 4,000) are over their
estimates, and the packer engine is over its EBRs by the 4 of the hash. Each
port's region of the floorplan holds two of the EBR rows. In seed 1 of run 18
port 0 placed its packer's 36 EBRs, 7 of its writer's and 6 of admission's
on row 22 and the rest on row 46, which it shares with the egress and ingress
0, and port 1 placed its packer and 3 writer EBRs on row 82 and admission and
8 writer EBRs on row 70.

Configuration time
------------------

The device is assumed to start every load with the plain read (0x03) on one
data line at its lowest configuration clock, 2.4 MHz, and to change to the
quad output read (0x6B) at 38.8 MHz once it has read the image's SPI mode and
control register 0 commands, which end at byte 61 of the image file. Both
assumptions must be confirmed on the board. From there a byte takes two clock
cycles on four lines. The golden image of seed 1 is 1,341,985 bytes when
compressed, so a load from flash takes

   61 × 8 / 2.4 MHz + (1,341,985 − 61) × 2 / 38.8 MHz = 0.20 ms + 69.17 ms
   = 69.4 ms.

The update image differs by 9 bytes and loads in the same time. When the update
image is damaged near its end, the device reads all of it before the CRC fails,
then the 58-byte jump command at 2.4 MHz (0.19 ms) and then the golden image,
139 ms in all. With the boot page erased the device finds no preamble and
moves to the jump command after its own preamble search limit, which the board
must show.

The clock was set to 38.8 MHz, not 62 MHz, because every read bit must cross
the flash's clock-to-output time, the board in both directions and the
device's input setup within one period (25.8 ns against 16.1 ns), and the
configuration clock comes from the device's own oscillator, whose frequency
varies. The faster clock would save 26 ms of a load, which matters to no
requirement. The flash part's quad read must be rated above the highest
frequency that the oscillator can reach at 38.8 MHz nominal, which the chosen
part must confirm. Read on one line at the same clock, the image would take
277 ms.

Figures checked against the requirements
----------------------------------------

Every external figure used here was checked against the requirements, and none
contradicts another. The packer load of about 53 M words/s matches 52.7 M
above. The egress load of about 7.6 Gb/s matches once the trailer of this
design is set aside, as shown under Egress load. The unit estimates add up to
the quoted 49,500 LUTs and 144 EBRs.

Three figures of *Receive packer architecture* change here. The flush timer
stamp is 15 bits, not 16, so that four stamps fit the 72 bits of two EBRs.
Ingress lost framing is any unexpected word, not a missing start or idle word
within one maximum packet time, which is stricter. The flush lead covers every
partial line rather than the flushes that one sweep can find, for the reason
given under Flush lead.
