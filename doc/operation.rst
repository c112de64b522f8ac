Bring-up and operation
======================

The receive packer needs no descriptor per packet. You give each queue host
pages and a completion ring, and the packer places the queue's packets back
to back in its pages and writes one 8-byte completion per packet into the
ring. Every setting is a register that the bridge reaches with messages on the
return link, and every answer, page release and interrupt comes back as a
frame on the egress link. The register map is in *Registers*, the frame and
entry layouts in *Link and data formats*, and the rules behind them in
*Receive packer specification*.

Power-on and link training
--------------------------

Hold ``board_reset_n`` low for at least 120 ns and release it. The reset
sequencer keeps every clock domain in reset while the board reset is low or
either PLL is out of lock, and releases them 10 µs after both conditions have
cleared. The control block then holds each of the three receiving links in
reset until its forwarded clock has run for 10 µs without a gap, so a link
whose partner is not yet sending simply waits.

Each link then trains. The transmitter sends the training pattern while the
receiver holds its ready signal low. The receiver centres every lane and
aligns the lanes, raises its ready signal, and the transmitter starts
traffic at the end of the pattern period. Training takes up to about 100 µs.

============ ======================== ===================== ===========================
Link         Receiver                 Ready signal          How you see it
============ ======================== ===================== ===========================
Ingress 0, 1 receive packer           ``in0_link_ready``,   STATUS bits 9:8 and 11:10
                                      ``in1_link_ready``    read 2
Return       receive packer           ``ret_link_ready``    the bridge may send
                                                            messages, STATUS bits 13:12
                                                            read 2
Egress       bridge                   ``eg_train_request``  the bridge receives frames
                                      low
============ ======================== ===================== ===========================

The egress is the exception, because its receiver is in the bridge. The
bridge holds ``eg_train_request`` high from power-up until its receiver has
aligned to the training pattern, and it can raise the request again at any
time to retrain. The egress sends no frame until the first link status message
has arrived on the return link, because that message carries the credit
limit. The bridge must therefore start sending link status as soon as
``ret_link_ready`` is high.

The first register response tells you that the return and egress links work.
Then poll STATUS (0x0004) until bits 13:8 read 0x2A, which is state 2 for
every link. A link state is 0 while the link is held in reset, 1 while it
trains and 2 when it is up.

A board reset keeps the queue and ring tables, the posted pages and the
statistics. To start again from the power-up state, reload the device with
REBOOT (see *Flash and image update* below).

Configuration
-------------

Identify the image first. VERSION (0x0000) reads 3 in release 1.2, the map
version that this chapter describes. RELEASE (0x0010) gives the release of
the image, and STATUS bits 7:0 tell you whether the golden image (0) or the
update image (1) is running. A golden image of release 1.0 reads VERSION 1
and knows only 8-byte completions (see *Completion size* below), and one of
release 1.1 reads VERSION 2 and still enforces the ring timer floor (see
*Flash and image update* below).

Global settings
~~~~~~~~~~~~~~~

The global settings are staged. A write changes only the staged copy, and the
set in force changes when you write any value to COMMIT (0x0124). The commit
checks the whole set and either applies all of it, with a write ack of status
OK, or none of it, with status REFUSED and an error code in STATUS bits 19:16.
ACTIVE_* (0x0180 to 0x01A0) show the set in force. A packet that reaches the
ingress pins 1 µs or more after the write ack sees the whole new set. A tick is
160 ns.

============== =================== ============================================
Address        Register            What to choose
============== =================== ============================================
0x0100         PAGE_SIZE           log2 of the page size, 14 to 16. Choose it
                                   before you post the first page, because it
                                   cannot change while a queue holds a page.
0x0104..0x0110 FLUSH_TIMEOUT0..3   the longest time a partial line may wait
                                   for the next packet of its queue, from the
                                   flush lead plus 18 to 32,767 ticks. Each
                                   queue selects one of the four.
0x0114         RING_TIMER          the longest time an open completion line
                                   waits before it is padded, 0 for no
                                   padding or from RING_TIMER_MIN (6 ticks)
                                   to 32,767 ticks
0x0118         IRQ_COUNT           completions per interrupt, 1 to 32,767
0x011C         IRQ_TIME            the longest delay of an interrupt, 1 to
                                   32,767 ticks
0x0120         FLUSH_LEAD          at least 653 ticks plus the spread of the
                                   four timeouts. A lead of 1,260 ticks is
                                   always enough.
0x0128         CPL_SIZE            0 for 8-byte completions, 1 for 16-byte
                                   completions with the flow hash
============== =================== ============================================

A partial line is flushed between (timeout − lead) and the timeout after its
packet. Set the four timeouts equal if you can, because the lead can then be
653 ticks, and set a timeout that no queue uses equal to one that is used.
Lowering a timeout while the lead is short needs the steps in *Registers,
Global settings*.

Rings and queues
~~~~~~~~~~~~~~~~

Set up a ring before you map queues to it. Write RING_SELECT (0x0210) with
the ring (bit 7 is the port), RING_BASE_LOW (0x0214) and then RING_BASE_HIGH
(0x0218) with the base line address (the byte address divided by 64), and
RING_SIZE (0x021C) with log2 of the entry count, 3 to 15. The write of
RING_BASE_HIGH sends the whole base to the port. Change the size of a ring
only while no enabled queue maps to it, because a size write clears the ring's
producer index.

The number of active rings does not limit the ring timer, and a size write
that enables a ring is never refused for it. RING_TIMER_FLOOR (0x01A8) still
shows the floor that release 1.1 enforced for the active rings, which a
driver written for release 1.1 may use. Keep your ring timer at or above it
if your driver must also run on a release 1.1 golden image.

Then write QUEUE_SELECT (0x0200) with the host queue (port × 1,024 + local
queue) and QUEUE_CONFIG (0x0204) with bit 0 enable, bits 7:1 the ring of the
queue's own port and bits 9:8 the timeout select. A write takes effect for
packets that reach the ingress pins 1 µs or more after its write ack.

Completion size
~~~~~~~~~~~~~~~

The device starts with 8-byte completions. A 16-byte completion adds the
packet's flow hash, which the packet engine sends in a three-word ingress
header, and a bit that tells you whether it sent one. Select 16-byte
completions before you set up the rings, or follow these steps to change the
size later:

1. Read VERSION. Only map version 2 or later has CPL_SIZE.
2. Disable every queue.
3. Wait until every packet that the queues accepted has its completion
   (the QUEUE_ACCEPTED counts of a ring's queues against the entries that you
   have read) and you have seen the interrupt for the last line of every ring.
   This takes up to the longest flush timeout plus the ring timer and the
   interrupt time, and needs a nonzero ring timer.
4. Write RING_SIZE 0 to every ring of both ports.
5. Write CPL_SIZE and the ring timer for the new size (at least 1,920 ticks
   for 256 rings with 16-byte entries), then COMMIT.
6. Check the write ack. REFUSED with error code 11 means that a port still
   had an enabled ring or a completion in progress, and nothing changed, so
   wait and commit again. ACTIVE_CPL_SIZE (0x01AC) shows the size in force.
7. Set up the rings again and enable the queues.

A packet whose completion still waits when its ring's size is written 0 gets
no completion, although its bytes are in host memory. The completion is
discarded and counted (port counter 22), or it goes with the open line that
the size write clears.

The size is global, so a change stops the completions of both ports. A ring
of 2\ :sup:`n` entries takes 2\ :sup:`n` × 16 bytes with 16-byte entries, so
allocate the ring memory for the size that you select.

If the update image is bad, the device falls back to the golden image. When
the golden image is release 1.0, VERSION reads 1 after the fallback, CPL_SIZE
answers ADDRESS, and every completion is 8 bytes. Read VERSION after every
reconfiguration, and set up the rings for 8-byte entries when it reads 1.

Pages
~~~~~

You post a page with a page-post message (type 0x10) on the return link,
which carries the host queue in bits 10:0 and the page frame number, in 4 KB
units, in bits 47:12. A page may start at any 4 KB boundary, whatever the page
size. Each queue has two page slots, so post two pages to
each queue at the start. A queue fills its pages in the order you posted
them. When a queue moves on from a page, it sends you a page release frame
(type 5), and the slot is free for one new post. Post only into a free slot,
because a post to a queue whose two slots are full is rejected and counted
(port counter 3) and changes nothing. A post takes effect within 1 µs of the
end of its message at the return-link pins, unless many flushes are due at
once.

A queue that is disabled, has no page, or whose ring has no free slot drops
its packets and counts them in QUEUE_DROPPED (0x020C), while every other
queue continues.

Refused settings
~~~~~~~~~~~~~~~~

A refused commit or table write changes nothing. The staged registers keep
what you wrote, so correct the failing value and write COMMIT again. STATUS
bits 19:16 give the lowest failing code, so a second code can appear once the
first is fixed, and a commit that passes clears it.

==== ================== ========================================================
Code Name               Recovery
==== ================== ========================================================
1    PAGE_SIZE_RANGE    write 14, 15 or 16 to PAGE_SIZE
2    PAGE_SIZE_SMALL    write 14, 15 or 16 to PAGE_SIZE, because 4 KB and 8 KB
                        pages cannot hold a 9,216-byte packet
3    PAGE_HELD          write the page size in force (0x0180) back to
                        PAGE_SIZE. A queue holds its page until it has filled
                        it with no next page posted, so in practice the page
                        size changes only after a reload
4    LEAD_SHORT         raise FLUSH_LEAD to 653 plus the spread of the
                        timeouts, or to 1,260. A set that lowers a timeout less
                        the lead needs a lead of 1,260 in force first, and a
                        short lead is refused for 211.2 µs after such a set
5    TIMEOUT_SHORT      raise every flush timeout to the lead plus 18 ticks or
                        more
6    TIMEOUT_RANGE      lower every flush timeout to 32,767 ticks or less
7    RING_TIMER_SHORT   write 0 or RING_TIMER_MIN (6) or more to RING_TIMER
8    RING_TIMER_RANGE   lower RING_TIMER to 32,767 ticks or less
9    IRQ_RANGE          write IRQ_COUNT and IRQ_TIME from 1 to 32,767
10   RING_SIZE_RANGE    write 0 or 3 to 15 to RING_SIZE
11   CPL_SIZE_BUSY      disable every queue, let the last completions
                        and interrupts arrive, then write RING_SIZE 0 to every
                        ring of both ports and commit again, and write 0 or 1
                        to CPL_SIZE
==== ================== ========================================================

A per-queue or per-ring access answered PORT_RESET (6) was not carried out,
so repeat it once STATUS bit 15 is clear. An access answered TIMEOUT (5) may or
may not have taken effect, so read the entry back before you repeat a write.

Receiving packets
-----------------

Completion rings
~~~~~~~~~~~~~~~~

A ring holds 2\ :sup:`n` entries of 8 bytes, eight to a 64-byte line, or of
16 bytes, four to a line, and the packer always writes a whole aligned line.
An entry gives the offset of the packet's first byte in the queue's current
page, its length, local queue and port, and a split bit that tells you the
packet continues at byte 0 of the queue's next page (see *Link and data
formats, Completion entry*). Bit 63 is set in every entry. A 16-byte entry
adds the flow hash in bytes 8 to 11 and the hash-valid bit in bit 0 of byte
12. When the ring timer pads a line that is not full, the empty
slots are zero, and the next completion of the ring starts the next line.

The producer and consumer indices are free-running 16-bit counts of entries,
so the slot of index *i* is *i* mod 2\ :sup:`n`. The producer index counts every
entry written, padding included, and is always a multiple of the entries in
a line (8 or 4). You read it in
RING_TAIL (0x0224) and it arrives with every interrupt. The consumer index is
yours. Write it to RING_HEAD (0x0220) once you have read the entries before it,
which gives their slots back. A packet is accepted only while its ring has a
free slot for it, so a ring that you do not empty makes its queues drop.

The completions of one queue arrive in packet order. Completions of different
queues in one ring can arrive out of packet order, because a packet whose tail
waits in a partial line is reported only when that line is written.

Interrupts
~~~~~~~~~~

An interrupt is an egress frame of type 4 that carries the port and ring in
bits 11:4 (bit 11 is the port) and the ring's producer index in bits 27:12. A
ring sends one when IRQ_COUNT of its completions have been accepted by the
bridge and not yet announced, or IRQ_TIME after the first of them was
accepted, whichever comes first. Padding entries are not counted. Every ring
line up to the announced index is in host memory before the interrupt frame
arrives, so when an interrupt arrives:

1. Read the entries from your consumer index up to the producer index in the
   interrupt.
2. Skip every entry whose bit 63 is clear.
3. Write the producer index to RING_HEAD.

Low-latency completions
~~~~~~~~~~~~~~~~~~~~~~~

A completion that leaves its ring's line partly filled is written when the
line fills or when the ring timer pads it. For a polling driver on a quiet
ring the ring timer is therefore the latency. Write RING_TIMER between
RING_TIMER_MIN (6 ticks, 0.96 µs) and 32,767 ticks, or 0 to turn padding off.
The reset value of 64 ticks (10.24 µs) suits most drivers. A new value applies
to lines that open after the commit.

Padding spends ring entries. A ring that gets fewer completions than a line
per ring timer pads every line, which takes 8 entries a completion with 8-byte
and 4 with 16-byte entries. Size each ring for the completions that can arrive
while your driver catches up, times that factor. For example, a ring that
gets up to 100,000 completions a second and is emptied every 1 ms needs
100 × 8 = 800 entries with 8-byte entries, so use 1,024. A ring that is full
holds its padding until you write RING_HEAD, and its queues drop packets
meanwhile.

The card pads at most 2.02 M lines a second with 8-byte and 0.745 M with
16-byte entries, shared by all rings of both ports. When many rings expire
together, each waits for its turn, at most the number of waiting rings divided
by that rate (127 µs for 256 rings with 8-byte entries), while a lone ring is
padded within about 1 µs of its timer. A driver written for release 1.1 can
keep its ring timer at RING_TIMER_FLOOR, which still shows the floor that
release 1.1 enforced.

Statistics
~~~~~~~~~~

Every counter is 32 bits wide, counts up and wraps, and is never cleared by a
reset or a read, so take differences of two reads. QUEUE_ACCEPTED (0x0208) and
QUEUE_DROPPED (0x020C) give the counts of the selected queue. The port
counters are read by writing PORT_STAT_SELECT (0x0228) with the counter in
bits 4:0 and the port in bit 5 and then reading PORT_STAT (0x022C). The link
and egress counters are at 0x0400 to 0x047C, and LINK_LOSSES0..2 (0x0480 to
0x0488) count the losses of each link. The full lists are in *Receive packer
specification, Statistics*. These are the ones a driver watches most:

========================= ==================================================
Counter                   Meaning
========================= ==================================================
port counter 0, 1         packets accepted and dropped by the port
port counter 3            page posts rejected, which must stay 0
port counter 20           interrupts sent
port counter 14           packer cycles (10.67 ns) with the port paused,
                          which grows only when the port loses rate
port counters 7, 23       internal check failures, which must stay 0
0x0404, 0x0424            CRC-32 errors on ingress 0 and 1
0x0408, 0x0428            lost framing on ingress 0 and 1
0x041C, 0x043C            packets cut short by a link reset on ingress 0 and 1
0x0468, 0x046C            egress replays and NAKs received
========================= ==================================================

Link loss, replays and resets
-----------------------------

No event below needs a register write. Every link retrains by itself, and
queue state, completions and statistics stay consistent.

======================== =====================================================
Event                    What you see
======================== =====================================================
ingress link lost        A stopped clock or lost framing takes the link state
                         in STATUS to 0 within 0.28 µs. It stays there until
                         the clock has run for 10 µs, then goes through 1 back
                         to 2. LINK_LOSSES0 or 1 counts the loss. The packet
                         on the wire, and one whose CRC word ended at the pins
                         up to 43 ns before the clock stopped, is discarded
                         and never produces a completion. Ingress counter 7
                         counts it as *Receive packer specification, Quiesce,
                         reset and resume* gives. Lost framing loses no packet
                         that had ended before the word that broke it. Packets
                         already received are delivered, and the other port is
                         not affected.
return link lost         Register requests and page posts stop until the link
                         has retrained. The bridge then resends every
                         sequenced message from the expected sequence number,
                         so nothing is lost, and LINK_LOSSES2 counts the loss.
                         The egress keeps sending with the last credit limit
                         it received.
egress replay            Nothing changes in host memory, because the bridge
                         drops the repeated link packets. A host write can
                         come up to 23.1 µs later per replay. An interrupt
                         still arrives after the lines that it announces.
egress training request  The link packet on the wire is cut and resent after
                         the training.
board reset              Every domain is reset together and every link
                         retrains as at power-on. Register requests in flight
                         get no answer. Settings, tables, pages and statistics
                         are kept, and the other registers return to their
                         values in the map. A packet that had ended at the
                         ingress pins when ``board_reset_n`` fell is
                         delivered.
PLL lock loss            as for a board reset, but a packet whose CRC word
                         ended at the pins up to 2.5 ns before the lock fell
                         can be discarded, and ingress counter 7 then counts
                         it
======================== =====================================================

A single clock domain is reset alone only by link supervision, which resets
the link concerned. The other domains are reset only together, by the
sequencer. You see the reset of each domain as follows.

============== ================================================================
Domain         What you see while it is reset and after
============== ================================================================
ingress 0 or 1 as for a lost ingress link
return         as for a lost return link
egress         No frame leaves, and register responses, releases and interrupts
               wait. The cut link packet is resent after the bridge's NAK or
               the 4 µs replay timer.
packer         STATUS bit 15 is set, and per-queue and per-ring accesses
               answer PORT_RESET. Commits are still checked and applied.
               Flush and ring timers stand still, so a partial line can
               outlive its timeout by the length of the reset.
control        A request taken before the reset gets no answer, so repeat it
               once your own response time has run out. Every link retrains,
               as after a loss. Settings, COMMIT_COUNT, ACTIVE_RINGS and
               statistics are kept. The select registers, SCRATCH and the
               flash registers return to their values in the map, and a
               flash operation stops.
============== ================================================================

Confirming the board figures
----------------------------

The budget of the receive lanes rests on four board figures that this
design cannot control: the skew between the lanes of a link, the jitter of a
lane against its forwarded clock, the DELAYF step, and the offset of each
forwarded clock from the oscillator (see *Receive packer specification,
Assumed figures*). On a new board, confirm each of them from the readouts
before you rely on the links. The registers are described in *Registers,
Lane readouts* and *Clock readouts*.

Wait until every link is up (STATUS bits 13:8 read 0x2A). Then, for each
select from 0 to 17, write LANE_SELECT (0x0230) and read LANE_STATUS
(0x0234), LANE_WINDOW (0x0238) and LANE_EDGES (0x023C). Every lane of a link
that is up reads result 1 in LANE_STATUS bits 3:0. For each lane, take *w*,
*t* and *k* from LANE_WINDOW (bits 7:0, 14:8 and 19:16) and *l*, *r* and *o*
from LANE_EDGES (bits 6:0, 14:8 and 22:16).

Work out the DELAYF step first, because the other figures use it. Every lane
whose LANE_STATUS bit 18 is set gives one value, 1,666.7 ps / (*o* − *l*)
when bit 19 is clear and 1,666.7 ps / (*r* − *o*) when it is set. The step is
a property of the device, so take the median of all lanes. At a small step
the sweep of 128 taps may not reach the next or previous eye, and bit 18 is
then clear on most lanes.

For the clock offset, write CLOCK_WINDOW (0x0240) with 2 and read
CLOCK_PPM0..2 (0x0244 to 0x024C) after 0.4 s, so that a whole 160 ms window
has passed since the write. The readings are signed ppm against the
oscillator, to 0.33 ppm.

======================== =============================================== ====================
Figure                   Reading                                         Meets the budget
======================== =============================================== ====================
DELAYF step *s*          median of the values above                      19 to 67 ps
Window of a lane         *w* × *s*                                       at least 679 ps
Skew of a link           for each lane *a* = −(*k* × 1,666.7 ps + *t* ×  largest *a* less the
                         *s*), over the lanes of one link                smallest at most
                                                                         3,333 ps
Clock offset             CLOCK_PPM0..2                                   −300 to +300 ppm
======================== =============================================== ====================

The window reading is an upper bound on the eye, not a measure of it.
Training judges 272 bits of the pattern at each tap, which hold 34 data
edges, and calls the tap good when none of them arrives wrong. A tap at
which one edge in a few hundred fails is still likely to look good, so the
true eye is narrower than the window by an amount that the readings cannot
show. A window below 679 ps means that the lane has more jitter than the
300 ps that the budget assumes, but a window above it does not prove the
figure. Confirm the jitter with a measurement at the connector as well.

Jitter also breaks the edges of an eye into pieces a few taps apart, so a
reading of *l*, *r* or *o* can be off by a few taps and a step value a few
percent high. Each reading describes one training attempt. To take another,
make the link train again, for example by stopping its forwarded clock for a
microsecond at the sending end, which the link counts as a loss, or by a
board reset, and compare the medians.

A link that never comes up still records every attempt, about one every
0.1 ms, and its attempt count in LANE_STATUS bits 15:8 keeps rising. Its
result tells you why:

====== ========================================================================
Result What to look at
====== ========================================================================
2      the lane with LANE_STATUS bit 20 set has an eye below 8 taps (LANE_WINDOW
       bits 7:0), so look for excess jitter or a damaged pair on that lane
3      the lane with bit 20 set saw no clean pattern edge at its chosen tap
4, 5   the lanes could not be aligned or the aligned pattern failed, which
       points to skew beyond the two bit times of the budget or to swapped
       lanes
6      the pattern broke after link-ready rose, so check that the sender keeps
       the pattern until it sees link-ready
====== ========================================================================

Flash and image update
----------------------

STATUS bits 7:0 read 0 while the golden image runs and 1 while the update
image runs, and RELEASE gives the release of the running image. To install a
new update image, follow *Registers, Flash and image update*. The last step
writes REBOOT. Its write ack reaches you before the device reloads from the
flash, and the links then go down and train as at power-on. A reload returns
every register, table and counter to its power-up value, so run the whole
bring-up again and then read STATUS bits 7:0. If they read 0 after you booted
an update, the update image did not configure and the device has fallen back
to the golden image.

A board keeps the golden image it was built with, because the flash
registers write only the update region. Install release 1.2 as the update
image, reboot, and read STATUS bits 7:0, VERSION and RELEASE:

=============== ======= ========== ============================================
STATUS bits 7:0 VERSION RELEASE    What runs and what it means for the driver
=============== ======= ========== ============================================
1               3       0x00000102 release 1.2: the ring timer from 6 ticks,
                                   RING_TIMER resets to 64, RING_TIMER_MIN and
                                   the lane and clock readouts
0               2       0x00000101 the release 1.1 golden image after a
                                   fallback: RING_TIMER_MIN and the readouts
                                   answer ADDRESS, and a ring timer below
                                   RING_TIMER_FLOOR is refused again, on a
                                   commit and on a ring enable (error code 7).
                                   RING_TIMER resets to 704
0               1       0x00000100 the release 1.0 golden image after a
                                   fallback: 8-byte entries only, CPL_SIZE
                                   answers ADDRESS, port counter 14 reads 0,
                                   RING_TIMER resets to 512
=============== ======= ========== ============================================

After a fallback to release 1.1 or 1.0, raise the ring timer to
RING_TIMER_FLOOR for the rings you will enable, commit, and only then enable
them.

A driver that runs on every image sets up its rings for the size that
VERSION allows. The 8-byte floor of release 1.1 (4 × timer ≥ 11 × rings) lies
above the release 1.0 floor of 2.32 ticks a ring, so a ring timer at the 1.1
floor with 8-byte entries is also legal in the 1.0 image. Under release 1.0 the
completion writer can still fall behind at a ring timer near its floor when
many rings pad lines (release 1.0 known issue 1), so keep the ring timer at
the 1.1 floor or above.

Worked bring-up sequence
------------------------

The sequence below takes one queue on each port from reset to its first
interrupt. Ring 0 of each port has 256 entries, queue 5 of each port is mapped
to it, and each queue gets two 16 KB pages. The four timeouts are equal and
the lead is 653 ticks, so a partial line waits at least 100 µs, and the tail of
the first packet is always completed by the second. The top-level test
``bringup_guide`` runs exactly these steps with these values and checks every
value in the last column.

==== ==================================== ============== ============ ==================
Step Action                               Address        Value        You read
==== ==================================== ============== ============ ==================
1    release ``board_reset_n``            .              .            .
2    wait for ``ret_link_ready`` and for  .              .            .
     the bridge to release
     ``eg_train_request``
2    poll STATUS until bits 13:8 read     0x0004         .            0x00002A00
     0x2A
3    read VERSION                         0x0000         .            0x00000003
3    read RELEASE                         0x0010         .            0x00000102
4    write PAGE_SIZE                      0x0100         14           .
4    write FLUSH_TIMEOUT0..3              0x0104..0x0110 1278 each    .
4    write RING_TIMER                     0x0114         64           .
4    write IRQ_COUNT                      0x0118         8            .
4    write IRQ_TIME                       0x011C         64           .
4    write FLUSH_LEAD                     0x0120         653          .
4    write COMMIT                         0x0124         1            status OK
4    read STATUS                          0x0004         .            0x00002A00
4    read COMMIT_COUNT                    0x0008         .            0x00000001
5    write RING_SELECT                    0x0210         0x00         .
5    write RING_BASE_LOW                  0x0214         0x00040000   .
5    write RING_BASE_HIGH                 0x0218         0            .
5    write RING_SIZE                      0x021C         8            .
5    write RING_SELECT                    0x0210         0x80         .
5    write RING_BASE_LOW                  0x0214         0x00040040   .
5    write RING_BASE_HIGH                 0x0218         0            .
5    write RING_SIZE                      0x021C         8            .
5    read ACTIVE_RINGS                    0x01A4         .            2
5    read RING_TIMER_FLOOR                0x01A8         .            6
6    write QUEUE_SELECT                   0x0200         5            .
6    write QUEUE_CONFIG                   0x0204         0x001        .
6    write QUEUE_SELECT                   0x0200         1029         .
6    write QUEUE_CONFIG                   0x0204         0x001        .
7    post two pages to queue 5            page post      0x20000,     .
                                                         0x20004
7    post two pages to queue 1029         page post      0x20008,     .
                                                         0x2000C
7    wait for the return ACK of the posts .              .            .
7    read STATUS                          0x0004         .            0x00006A00
8    the packet engine sends 100, 1,500   .              .            .
     and 64 bytes to local queue 5 on
     each port
9    wait for the interrupt of port 0     egress frame   .            0x0000000000008004
9    wait for the interrupt of port 1     egress frame   .            0x0000000000008804
10   read the ring line of port 0 at      host memory    .            see below
     byte address 0x01000000
10   read the ring line of port 1 at      host memory    .            see below
     byte address 0x01001000
11   write RING_SELECT                    0x0210         0x00         .
11   read RING_TAIL                       0x0224         .            8
11   write RING_HEAD                      0x0220         8            .
11   read RING_HEAD                       0x0220         .            8
11   repeat step 11 with RING_SELECT 0x80 .              .            .
12   read the statistics                  see below      .            see below
==== ==================================== ============== ============ ==================

The three completions of each port join one line. Its ring timer expires
64 ticks after the first of them, and the line is written with five padding
entries. Three completions are fewer than IRQ_COUNT, so the interrupt follows
64 ticks after the bridge has accepted the line, with producer index 8. The
ring line reads as follows.

===== ======================= ======================= ===========================
Entry Port 0                  Port 1                  Packet
===== ======================= ======================= ===========================
0     0x8000000140640000      0x8000010140640000      offset 0, 100 bytes
1     0x8000000145DC0064      0x8000010145DC0064      offset 100, 1,500 bytes
2     0x8000000140400640      0x8000010140400640      offset 1,600, 64 bytes
3..7  0                       0                       padding
===== ======================= ======================= ===========================

The packets end at byte 1,664, a line boundary, so no tail is left to flush.
Each port's statistics then read as follows. The registers of port 1 are
given in parentheses, and its port counters are read with bit 5 set in
PORT_STAT_SELECT.

========================= ============================= =====
Counter                   Where                         Value
========================= ============================= =====
queue accepted            QUEUE_ACCEPTED, queue 5       3
                          (1029)
queue dropped             QUEUE_DROPPED, queue 5 (1029) 0
packets accepted          port counter 0                3
packets dropped           port counter 1                0
page posts taken          port counter 2                2
line frames sent          port counter 10               26
packet ops finished       port counter 11               3
flushed tails             port counter 13               0
completions placed        port counter 16               3
ring lines accepted       port counter 17               1
padded ring lines         port counter 19               1
interrupts sent           port counter 20               1
ingress packets committed 0x0400 (0x0420)               3
ingress CRC-32 errors     0x0404 (0x0424)               0
ingress payload bytes     0x0418 (0x0438)               1664
status                    STATUS                        0x00006A00
========================= ============================= =====

STATUS reads 0x00002A01 and 0x00006A01 instead when the update image is
running.
