Receive packer specification
============================

The receive packer sits between the packet engine and the PCIe bridge on the
SmartNIC receive board. It takes packets from the two network ports of the
packet engine and places each one back to back in the host pages that you have
posted for its queue. It then writes the result to the bridge as 64-byte line
writes, followed by 8-byte or 16-byte completions that tell you where each
packet landed, and with 16-byte completions its flow hash.
You never hand it a descriptor per packet.

The device is an LFE5U-85F, speed grade 8, in the 381-ball caBGA. The formats
of every link and of the completion entry are given in *Link and data
formats*, the register map in *Registers*, and the sizes and margins quoted
here are derived in *Derivations*.

Data path
---------

Each network port owns 1,024 of the 2,048 host queues. A host queue number is
the port number times 1,024 plus the local queue number carried in the ingress
header. A port has its own ingress link, admission stage, packer engine, page
slots, flush timers and completion writer, and the two ports meet only at the
egress arbiter, which feeds the one link to the bridge. The bridge sends page
posts, egress credit, acknowledgements and register accesses back on the
return link.

A packet goes through the following units in order.

================= ====================== ============ ==========================================
Unit              Module                 Clock        Job
================= ====================== ============ ==========================================
Ingress link      ``rxp_ingress_link``   ingress      lane deskew, framing, header CRC-8 and
                                                      payload CRC-32, 16 KB packet FIFO
Admission         ``rxp_admission``      packer       queue enables, page slots, ring-slot
                                                      reservation, flush timers, packet ops
Packer engine     ``rxp_packer``         packer       offset tracking, byte-rotate crossbar,
                                                      partial-line store with SECDED
Completion writer ``rxp_completion``     packer       completion release, ring lines, ring
                                                      timer, interrupt moderation
Egress            ``rxp_egress``         egress       arbiter, link packets, replay buffer
Return link       ``rxp_return_link``    return       page posts, credit, ACK and NAK, register
                                                      requests
Control           ``rxp_control``        control      registers, validator, statistics, clock
                                                      monitors, flash
================= ====================== ============ ==========================================

The ingress link stores a whole packet and commits it only after its CRC-32
has been checked. Only committed packets are passed on, as a descriptor (queue,
length and, when the packet engine sent one, the flow hash) followed by the
packet's data words, so admission and the packer
never see a truncated or corrupted packet. Admission turns each descriptor
into a packet op that carries the start offset, the host line address and the
completion entry. The packer merges the packet into the queue's partial line
and sends every line it completes to the egress. The completion writer
collects completions into ring lines and releases each one only after the
bridge has accepted the packet's last line.

Clocks
------

Everything except the forwarded clocks comes from the 25 MHz oscillator.

============== ============ =================================================== ===================================
Domain         Frequency    Source                                              Contents
============== ============ =================================================== ===================================
Ingress 0, 1   150 MHz      forwarded clock (300 MHz, 600 Mb/s per lane), ECLK  gearbox, deskew, framing, CRC, FIFO
                            and CLKDIVF of its bank, 4:1 gearing                write side
Return         150 MHz      forwarded clock of the return link, as above        return-link receiver
Egress         150 MHz      CLKDIVF of a 300 MHz edge clock from PLL_TX CLKOP   arbiter, transmitter, replay buffer
                            (VCO 600 MHz)
Packer         93.75 MHz    PLL_SYS CLKOP (VCO 562.5 MHz)                       admission, packer, completion writer
Control        50 MHz       PLL_TX CLKOS                                        registers, validator, statistics,
                                                                                flash, clock monitors
Oscillator     25 MHz       oscillator pin                                      reset sequencer, PLL lock watch
============== ============ =================================================== ===================================

The six 150, 93.75 and 50 MHz domains are treated as asynchronous to one
another, although the egress and control clocks come from one PLL. Each
forwarded clock is plesiochronous to the oscillator, and the design assumes
that the two differ by at most ±300 ppm (assumed figure). Every signal that
passes between domains is listed in *Clock crossings*.

Packing
-------

Offsets and lines
~~~~~~~~~~~~~~~~~

Each queue has a write point, made of a host line address and a byte offset
(0 to 63) in that line. A packet of length *L* that starts at offset *o* of
line *A* fills bytes *o* onward of *A* and the lines after it, and leaves the
queue at offset (*o* + *L*) mod 64. Because every packet is at least 64 bytes
long, a packet always completes the partial line that it starts in, so a
partial line only ever holds the tail of one packet.

Admission computes the write point of a packet op when it evaluates the
packet's descriptor, and issues the op right after. The packer completes lines
in order and sends each whole line to the egress at once. The tail of a packet
stays in the partial-line store (one 64-byte line per queue, as eight (72,64)
SECDED words) until the next packet of the queue completes it or its flush
timer expires.

Page-end splits
~~~~~~~~~~~~~~~

Page ends fall on line boundaries, so a packet that runs past the end of its
page continues at byte 0 of the first line of the next page, and its
completion has the split bit set. The packer follows at most one page end per
packet. Admission guarantees this by dropping a packet whose end would pass
the end of the next page, which can only happen with pages smaller than the
validator allows. When the write point reaches the end of a page, the queue
moves to its next page and sends you a page release for the page it left.

Packer operations
~~~~~~~~~~~~~~~~~

Admission hands the packer three kinds of op. A packet op places a packet, a
drop op reads a refused packet's data and discards it, and a flush op writes a
queue's partial line as a flushed tail. Packet and drop ops share one
interface and flush ops have their own. The signals between the two units
follow these rules.

=================================== ==========================================================
Signal                              Rule
=================================== ==========================================================
``pkt_op_valid``, ``pkt_op``        Raised only after ``pkt_op_ready`` was sampled high, and
                                    held with the same op until the packer takes it. A
                                    presented op is never replaced or withdrawn.
``pkt_op_ready``                    High whenever the packer's descriptor slot is free and no
                                    flush is parked. The packer therefore takes the next op
                                    while the current one streams, and issues its store read
                                    at once.
``flush_op_valid``, ``flush_op``    Held until taken. A flush op at offset 0 is taken and
                                    ignored.
``busy_valid``, ``busy_queue``      Name the queue of the streaming packet op, from its start
                                    to its last word. A drop op never shows busy.
``done_valid``, ``done_queue``      Pulse one cycle after the last word of every packet op and
                                    every drop op, in the order the ops were taken. Admission
                                    counts its ops in flight by them.
``data_valid``, ``data_ready``      Packet data words. The packer takes them into a two-word
                                    skid buffer, so ``data_ready`` depends only on that buffer.
=================================== ==========================================================

The packer orders ops by the cycle in which it takes them. A flush and a
packet op taken in the same cycle run flush first. A flush taken while a
packet op of its queue is held, waiting in the descriptor slot or streaming,
is parked and runs after that packet, and no packet op is taken while a flush
is parked. Every ready and valid output is low while the packer domain is in
reset, and nothing is cleared.

Continuation and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer reads the store when it takes a packet op whose queue differs from
the one whose tail the working line will hold, and the read runs while the
previous packet is still streaming. A packet of that same queue continues in
the working line with no store read, and an op at offset 0 needs no store data
at all. A packet always takes its offset and line address from its op, never
from the working line. A read that meets the write-back of its queue takes the
line from the write-back stage, through the write encoder. These two bypasses
are the only ones, and the models in *Protocol models* check them cycle by
cycle.

The store read takes three cycles from the address to the decoded line, and a
tail is written back in the second cycle after the packet's last word. The
write-back stage holds the line for at least eight cycles, because packets are
at least eight words, so a read always finds it there or in the store. The
tracker beside the store keeps 33 bits per queue (the pending completion of
the tail), and the packer rebuilds the fixed fields of the completion entry
from them.

Flushes
~~~~~~~

A flush writes a queue's partial line as a flushed tail, whose byte count is
the number of valid bytes, and moves the queue to byte 0 of the next line. The
bytes from the byte count up are zero in the frame and are not written. A flush
is a pipeline op like a packet and obeys the same bypasses. The rules are:

* The packer takes a waiting flush ahead of the next word of a streaming
  packet, and ahead of any packet op not yet started. A flush therefore never
  waits for a long packet of another queue to end.
* A flush that finds its queue at offset 0 does nothing. Admission counts it
  as stale and sends no op.
* Admission drops the flush of a queue that has a packet op in flight, from
  issue to ``done_valid``. That packet completes the partial line, and its own
  tail gets a new stamp when it is done. At most 4 ops are in flight, so the
  line can wait behind at most 3 ops of other queues.
* Admission holds back a flush for a queue that the packer reports busy while
  no op of that queue is in flight. It keeps one such flush aside, and the
  flushes of other queues go on.
* A descriptor waits while its queue has a flush request anywhere in
  admission (queued, candidate, held aside, or evaluated within the last 16
  cycles). The flush goes first, and the packet's op is then computed from the
  new write point, so the packet starts at byte 0 of the next line and is
  checked against the page space as it now stands.

Timeouts
~~~~~~~~

The flush timers hold a 15-bit time stamp per queue in ticks of 160 ns (15
packer cycles). The stamp is written one cycle after ``done_valid`` of a packet
that left a partial line, and only if no later packet of the same queue is in
flight. A flush evaluation, stale or not, and an accepted packet that consumes
the tail clear the timer. Each queue selects one of four timeout registers. A
scanner reads four queues per cycle and sweeps all 1,024 queues of a port in
256 cycles (2.73 µs). A read that meets a timer write to its row is skipped
and repeated, and the scanner stops while more than three rows of flush
requests wait in admission's queue of eight. A queue is due when its stamp is
valid and (now − stamp) mod 2\ :sup:`15` is at least timeout − lead, or 0 if
the lead is the larger. Its request reaches the request queue 4 cycles after the read,
and a queue has at most one request in admission at a time.

The lead covers everything that can delay a partial line between the scanner
and the egress link. With the lead at or above its minimum, no partial line
outlives its queue's timeout. A partial line's life ends when the first word
of the line that carries it is sent on the egress link, given egress credit.
Time during which the egress has no credit is not counted, because the bridge
controls it.

========================================== ===========================
Limit                                      Value
========================================== ===========================
Minimum lead                               653 ticks plus the spread of
                                           the four timeouts, at most
                                           1,260 ticks (201.6 µs)
Minimum timeout                            lead + 18 ticks (671 ticks,
                                           107.4 µs, with four equal
                                           timeouts)
Maximum timeout                            32,767 ticks (5.24 ms)
Extra delay of a host write after a replay at most 23.1 µs per replay
========================================== ===========================

The full lead is set by the case in which every partial line of both ports
falls due at once, which timeouts far apart make possible, and a line waits
behind three maximum packets of other queues. Timeouts close together let a
shorter lead cover the lines that can fall due together (see *Derivations,
Flush lead*). If you want a tail on the host sooner, set the four timeouts
equal and short, and accept more flushed tails.

SECDED
~~~~~~

Each 64-bit word of the store carries 8 check bits of a Hsiao (72,64) code,
stored as {check, data}. The column of data bit *i* is, for *i* from 0 to 55,
the *i*-th of the 56 byte values of weight 3 in increasing order, and for *i*
from 56 to 63 the 8-bit rotation of 0x1F left by *i* − 56. Every word of a
store read is decoded.

* An odd syndrome is counted as corrected (packer counter 0), and the data
  bit whose column equals the syndrome is flipped.
* A nonzero even syndrome is counted as uncorrectable (packer counter 1), and
  the word is used as read. The bad bits reach the merged line or the flushed tail,
  except bytes that the packet overwrites and tail bytes at or above the byte
  count, which are sent as zero.

The counts are per 72-bit word read, so a line with errors in two words counts
two. Nothing is written back to repair the store, and the tracker has no ECC.
Decode and encode sit outside the feedback loop of the pipeline, before the
merge and after the write-back.

Packer throughput
~~~~~~~~~~~~~~~~~

The packer fetches one data word per cycle and overlaps consecutive packets.
Each line, whole or flushed, takes 9 cycles on the line interface to the egress
(header and 8 data words), and this is the limit. A port at 3 Gb/s uses about
56 % of the packer's cycles for any packet size. A 9,216-byte packet takes
1,291 cycles. The figures are derived in *Derivations, Packer cycles*.

Pages and admission
-------------------

Each queue has two page slots, current and next, each holding a 36-bit page
frame number in 4 KB units. A page starts at its frame number times 4 KB, so it
may start at any 4 KB boundary, whatever the page size. The page size is a global register, and the validator allows
16, 32 or 64 KB (log2 sizes 14 to 16). Admission itself works with log2 sizes
12 to 16. You post a page with a page-post message on the return link. A post
fills the current slot if it is empty and otherwise the next slot. A post to a
queue whose two slots are both full is rejected and counted, and nothing else
happens. A page that becomes current is filled from its first byte. When a
queue leaves a page, the page goes back to you as a page release frame, the
next page becomes current, and the slot is free for a new post. A queue whose
next slot was empty has no page until you post one. You should post a page
only into a free slot.

Admission works through one command every 5 packer cycles, in five stages
(select, read, data, arithmetic, evaluate). A command is a flush, a page post
or a descriptor. A flush goes first. When both a descriptor and a post wait,
the descriptor goes first and the post next, so a post waits behind at most
one descriptor. The descriptor and the post each wait in a one-entry register,
and page releases in a two-entry queue. Admission starts no descriptor or
flush while two releases wait.

Admission accepts a packet only if all of the following hold:

* the queue is enabled,
* the queue has a current page,
* the packet ends inside the current page, or the next slot holds a page,
* the packet ends less than twice the page size after the start of the
  current page,
* the queue's completion ring has a free slot beyond those already reserved.

Otherwise admission issues a drop op. The packer reads the dropped packet's
data and discards it, the queue's and the port's dropped counters are
incremented, and the next packet proceeds. A queue with no page, or a full
ring, therefore drops and counts its own packets while every other queue
continues. An accepted packet increments the queue's accepted counter and
reserves one completion slot in its ring (``reserve_valid`` pulses once with
the op). Every count is 32 bits and wraps. At most 4 packet and drop ops are in
flight, from evaluation to ``done_valid``, and a further descriptor waits.

Completions
-----------

A completion is an entry of 8 or 16 bytes, given in *Link and data formats,
Completion entry*. It tells you the page offset of the packet's first byte,
its length, queue and port, and whether it continues in the next page. A
16-byte entry adds the packet's flow hash and a bit that says whether the
packet engine sent one. The completion size is one global setting for both
ports (see *Completion size* below). Each port has 128 completion rings, and
the queue config table maps each queue to one of them. A ring holds 2\
:sup:`n` entries (8 to 32,768) at a line-aligned base, so a ring line holds
eight 8-byte entries or four 16-byte entries.

The packer numbers every line it sends to the egress, and the egress returns
the count of lines that the bridge has accepted. The completion writer keeps
up to 512 completion events, and ``cpl_ready`` is low while they fill it. A
completion is released when the accepted count is greater than the number of
its packet's last line, compared on the low 23 bits, because an event never
waits 2\ :sup:`22` lines behind the count. Released completions join the open
line of their ring in the order of release, and the writer closes the line
when it holds a line's worth of entries. Every ring line is written whole and
aligned. A completion for a ring of size 0 is discarded and counted.

The order of release is the order in which the packets' last lines leave the
port's line stream, so the completions of one queue are always in packet
order. A packet whose tail waits in a partial line is released only when that
line is sent, completed by the next packet of its queue or flushed. In a ring
that several queues share, its completion can therefore follow those of later
packets of other queues. Packet order across queues is not kept, because it
would hold every completion of the ring behind such a tail for up to the
tail's flush timeout.

Line buffers
~~~~~~~~~~~~

The writer keeps its ring lines in a pool of 144 line buffers a port, each of
eight 42-bit slots. A 16-byte entry takes two slots, the 8-byte part in the
even slot and the hash with its valid bit in the odd one. A ring has a buffer
only while its line is open. The first completion that joins an empty line
takes a buffer from the free list, and the completion that fills the line, or
the ring timer's padding, closes it. A close passes the buffer's index, with
the ring, its line address and entry count, to a queue of closed lines in the
same command, and the ring's next completion takes a fresh buffer. Placement
therefore never waits for a line to be read out.

The line reader takes the closed lines in order, reads each buffer's eight
slots and sends the line as one completion-line frame to the egress. It
returns the buffer to the free list when the frame's last word has been taken.
A line that was closed before its ring was disabled is still sent, to the
base address in force when it is read out.
A completion waits only when the free list is empty, which happens only when
the egress does not take completion lines as fast as they close. At most 31
ring lines are sent and not yet accepted by the bridge, and the reader waits
while 31 are.

The writer must place the 5.86 M completions a second of a port at minimum
size and 3 Gb/s while it closes 3.3 M lines a second on that port, in either
completion size. This is above the worst close rate that the padded-line
budget allows on one port, its full lines plus the whole card's budget when
every active ring sits on that port (see *Derivations, Completion writer line
closes*).

Completion size
~~~~~~~~~~~~~~~

The completion size is 8 bytes after configuration. You select 16-byte
entries with the staged register CPL_SIZE and a commit. Because the ring
enables, reservations and waiting completions live in the packer domain and
reach the control domain only with a lag, the packer domain of each port
checks its own state and switches itself. It switches only when every one of
the following holds in the same cycle:

* every ring of the port has size 0,
* no ring has room, and admission holds no packet that has read a room bit
  and not yet reserved its slot,
* no reservation waits, and every reservation that admission has made has
  been placed or discarded, so no completion waits in the packer's tracker,
  the packer's completion queue or the writer's event store,
* no line is open, closed or being read out, so every line buffer is free,
  and every ring line sent has been accepted by the bridge.

The switch clears every ring's producer state (tail, open line, free slots,
reservations and pending expiry) and interrupt state. The ring bases are
kept. The port answers whether it switched, within 16 packer cycles of the
command.

A commit that changes the completion size is refused with error code 11
(CPL_SIZE_BUSY) when either port refuses, and the set in force does not
change. The control block asks port 0 first and port 1 next. If port 1 refuses
after port 0 has switched, the set in force is sent to both ports again
before the commit is answered, and its size entry switches port 0 back. Every
later access reaches port 0 behind it, and nothing can enable a ring of port 0
in between, because port 0 was found idle. The size is global, so a switch stops the
completions of both ports. To switch, disable every queue, wait until every
packet that the queues accepted has its completion and the interrupt for the
last line of every ring has been seen, then disable every ring of both ports,
commit the new size, and set up the rings again.

The size in force is also sent with the rest of the active set, as entry 9 of
table 0, after every commit and after a control or packer reset. A port takes
that entry only through the switch's own idle check: an entry equal to the
size in force changes nothing, an entry that differs switches an idle port,
and on a port that is not idle it is ignored and counted as an internal check
failure. After a commit and after a packer reset it repeats the size that both
ports already use. After a control reset that cut off a switch between the two
ports it puts port 0 back in line, because port 0 was found idle when it
switched and nothing can enable one of its rings before the entry arrives.

Ring state
~~~~~~~~~~

The ring head and tail are 16-bit free-running entry counts. The tail
(table 7) counts every slot written, padding included. A head write that
would make the used entries exceed the ring size is ignored, and a read of the
head returns the head that the writer works with. A ring size write (log2 3 to
15, or 0 to disable) sets the ring's head and tail to 0 and clears its
producer and interrupt state, so you must change the size only while the ring
is idle, with no enabled queue mapped to it, no completion waiting, and the
interrupt for its last line seen. Lines that closed before the write are still
sent, as *Line buffers* describes, and an interrupt that was due for them
still comes, carrying the old producer index while RING_TAIL reads 0. A base
write applies from the next line that the writer sends for the ring.

The writer takes table writes into a queue of four. A write that finds the
queue full is lost and counted as an internal check failure, which must stay
zero. Register requests reach the writer one at a time, at most one per
return-link message slot (80 ns).

Ring reservation and the ring timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each ring the writer keeps the following counts. *L* is the number of
entries in a line, 8 with 8-byte entries and 4 with 16-byte entries.

=========== ==================================================================
Count       Meaning
=========== ==================================================================
*S*         ring size in entries
*W*         entries written to the host (the tail, a multiple of *L*)
*H*         entries that you have consumed (the ring head that you write)
*k*         completions in the open line, 0 to *L* − 1
*R*         completions reserved by admission that have not yet joined a line
*F*         free slots beyond the open line's entries, *S* − (*W* − *H*) − *k*
=========== ==================================================================

The writer tells admission that a ring has room when *F* − *R* − *E* ≥ 1,
where *E* is the number of empty slots of the open line while a ring timer
expiry waits and 0 otherwise. The room bit is exact from the third cycle after
``reserve_valid``, and in the two cycles before it may read 0 although the
ring has room. Admission starts at most one command every 5 cycles, so it
reads a room bit no sooner than the third cycle after its own last
reservation.

The ring timer starts when the first completion joins an empty open line. A
ring timer of 0 stops all padding at once, held expiries included, and lines
then close only when they are full. A new ring timer applies to lines that
open after it has arrived, and an open line keeps the deadline that it took
when it opened. A line that opens while the ring timer is 0 takes the longest
deadline, 32,767 ticks (5.2 ms), so after the timer is set again it is padded
at most 5.2 ms after it opened.

Expiries are found by a search of their own, beside the writer's command
pipeline. The writer keeps a copy of each ring's deadline in distributed RAM,
in four banks of 32 rings, and reads one ring from each bank every cycle, so a
pass over the 128 rings of a port takes 32 cycles (341 ns). It writes the copy
one cycle after the ring's record, whenever a placement, a size write or
a pad command changes the open line. A ring whose copy shows an open line past
its deadline is flagged, and the flag stays until the ring is served. The tick
counter moves every 160 ns, so every expiry is flagged at most 160 ns + 34
cycles (523 ns) after its time, whatever the placement and port-bus traffic.
A copy written with no open line clears the ring's flag, and a read of the
copy that was in the search while the copy was written is dropped, so a ring
that has just been padded or closed is not flagged again from its old
deadline.

An expired line may be padded only with a token from the card's padded-line
budget (see *Padded-line budget* below). The writer serves the flagged rings
in turn: a service pointer takes the next flagged ring after the last one it
served, looking at one group of four rings at a time, so every flagged ring is
served once before any ring is served again, and a ring that is flagged again
after its padding waits until the pointer comes round. The writer asks the
bucket for a token for one ring at a time. With the token it starts a pad command for the ring.
The pad command reads the ring's record in the pipeline and checks the expiry
again. It pads the line with zero entries and closes it if the line is still
open and expired, the ring timer is not 0, *F* − *R* ≥ *L* − *k*, admission
holds no packet of that ring that has read its room bit and not yet reserved
its slot, and no reservation for the ring waits in the writer's own queue.
Admission shows the rings of the packets in its calc and evaluate stages and
of its reservations in this cycle and the one before, so a packet of another
ring never holds the padding. A pad command that does not pad returns its
token to the bucket in the next cycle. This covers a line that a placement
filled or a padding closed after the search flagged it.

When the pad command finds the line expired but cannot pad it, the expiry
stays pending. If the free slots fall short, a padded line would take slots
that the reserved completions need, so the ring leaves the search until the
next completion joins the line or the next write of its ring head. Either
event can make the check pass, because a joining completion lowers *R* and the
empty slots together, and a head write raises *F*. The ring is then flagged
again within one pass. If only a packet or reservation of the ring held the
padding, or a reservation of the ring still waited in the writer's queue, the
writer asks for a token for the same ring again at once, before its service
pointer moves on, so the ring keeps its turn. After three such holds in a row
the ring waits for the next turn instead, so a hold that lasts cannot stop the
pointer; such a ring can then wait one turn longer than the bound below.
After a padded line the ring continues at the next line.

The ring timer is a latency setting. It must be 0 or from 6 to 32,767 ticks,
and RING_TIMER_MIN reads 6. The minimum of 0.96 µs is about two search passes
and a tick, below which a shorter timer would not pad sooner. The reset value
is 64 ticks (10.24 µs). Padding uses ring entries, so a ring must be large
enough for the padding that its timer allows, as given in *Ring size for a
ring timer* below.

Padded-line budget
~~~~~~~~~~~~~~~~~~

Padded lines and their interrupt frames use the egress capacity that full
load leaves. The card therefore limits them to a rate, the padded-line budget,
instead of limiting each ring's timer. One token bucket serves both ports. It
gains a token every *1/B* on average and holds at most 8 tokens, and it starts
full after configuration and after every packer reset.

=================== ======================== ==================== ============
Completion size     Budget *B*               Token spacing        Bucket depth
=================== ======================== ==================== ============
8 bytes             2.020 M padded lines/s   46.4 packer cycles   8 tokens
16 bytes            0.745 M padded lines/s   125.8 packer cycles  8 tokens
=================== ======================== ==================== ============

The budget is derived in *Derivations, Padded-line budget*. The bucket adds
a fraction of a token every packer cycle (1,412 or 521 units of 2\ :sup:`-16`),
so the spacing is exact on average. Eight
padded lines spent at once take 8 of the 16 line buffers that the pool keeps
beyond the 128 open lines, and 72 words of the completion-line FIFO, so a full
bucket spent at once pauses no port.

Both writers ask the bucket through registered request and grant signals.
While two or more tokens are left it grants both ports, and with one token it
grants the two in turn. Each port asks for one ring at a time and serves its
flagged rings in turn, so a flagged ring waits for at most one token
for each other flagged ring of the card before its own. With *N* rings
flagged together and the bucket empty, the last one is padded at most
*N* / *B* + 1 µs after its expiry (128 µs for 256 rings with 8-byte entries and
345 µs with 16-byte entries), and a lone ring pads at its own timer. The
padded line then waits in the egress behind the data lines and control
frames, at most 45 µs while each port carries 3 Gb/s of 64-byte packets (see
*Derivations, Completion line wait in the egress*), so under load its first
word reaches the link at most *T* + *N* / *B* + 46 µs after its completion was
released, *T* being the ring timer. On an idle card it reaches the link
within *T* + 2 µs. The writer's close rate on one port is at most its full
lines plus the whole budget, 0.73 M + 2.02 M = 2.75 M a second with 8-byte
entries when every active ring sits on that port.

Ring size for a ring timer
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring that gets fewer completions than a line per ring timer pads every line.
Each padded line then carries at least one completion and takes *L* entries, so
such a ring spends up to *L* entries a completion, 8 with 8-byte and 4 with
16-byte entries. A ring whose queues complete *C* packets a second spends at
most min(*C*, 1 / *T*) × *L* + *C* entries a second, and the host must return
them before the ring fills. At a ring timer of 6 ticks a ring can spend
8 × 1.04 M entries a second of padding. Size a ring for the completions that
arrive within the time that your driver takes to consume them, times *L*,
and use a longer ring timer where the ring cannot be made that large. A ring
that is full holds its padding as a pending expiry, and the packets of its
queues are dropped for want of room, as in release 1.1.

Interrupts
~~~~~~~~~~

Interrupts are moderated per ring by a count and a time, both global
registers. A ring raises an interrupt frame when the number of its completions
accepted by the bridge and not yet announced reaches the count, or when the
interrupt time has passed since the first of them was accepted. An interrupt
carries the tail of the ring's last accepted line. Padding entries are not
counted. The writer uses at most 32,767 for the count and at most 32,767 ticks
for the interrupt time and the ring timer, and a count of 0 acts as 1.

The writer holds one interrupt frame at a time for the egress. An interrupt
that the count makes due is raised by the acceptance itself, which waits while
the frame is held. An interrupt that falls due by time is found by the same
search as the ring timers, from a copy of each ring's interrupt deadline, and
flagged within 523 ns. The writer serves the flagged rings in turn, one at a
time, with a service pointer of its own as for the ring timers, and starts
the interrupt command only while the frame is free and no other command that
can raise an interrupt is in the pipeline. The frame
then leaves at the rate at which the egress takes control frames, one per
19.375 words while both line streams have frames waiting (129 ns), and the
writer starts the next interrupt command 8 cycles (85 ns) after the frame has
been taken. Interrupts of one port that fall due together, *M* of them, while
the other port has *M'* due and *R* page releases wait, are all sent within
1 µs + (*M* + *M'* + *R*) × 129 ns, and within 1 µs + (*M* + *M'* + *R*) ×
258 ns while register responses take every other control turn (see
*Derivations, Interrupts due together*).

The writer raises an interrupt only after the accepted count from the egress
covers the last line that it announces, and that count moves only when the
bridge's cumulative ACK covers the line's link packet. The interrupt frame is
therefore first sent after that ACK has reached the egress, and it always
travels in a later link packet than the lines. Because the bridge accepts link
packets strictly in sequence, you see every completion line up to the
announced index before the interrupt. Note that the link packet carrying the
interrupt may have opened before the ACK arrived, and only the interrupt frame
itself must follow the ACK.

Egress
------

The arbiter serves five streams: the lines of each port (data lines and
flushed tails in the order the packer made them), the completion lines of each
port, and the control frames (interrupts, page releases and register
responses). It never reorders frames within a stream. It grants one whole
frame at a time, to the port 0 lines, the port 1 lines and the control stream
in turn, and grants a completion line only when none of those three has a
frame waiting. Inside the control turn, the control frames of the packer
domain and the register responses alternate. This precedence bounds the flush
lead, and the completion lines can wait without harm because their data has
already been accepted. The completion lines of both ports share one FIFO,
which takes whole frames of the two ports in turn, so the order of each port
is kept. A line FIFO holds 512 words, which is fewer than 57 frames.

Link packets, credit, acknowledgement and go-back-N replay are defined in
*Link and data formats, Egress link*. The transmitter sends no frame before
the first link status has arrived. A link packet closes at eight frames or as
soon as no frame follows at once. The transmitter keeps every unacknowledged
link packet in its replay buffer of 2,560 words and a record of each in a
table of 64, and opens no link packet while 61 are unacknowledged. A record
holds the packet's length, its frames of each stream and the replay buffer
address where the packet after it starts. The transmitter resends every unacknowledged link packet,
in order, when the NAK count changes or when the ACK has not advanced for
4 µs, and the replay timer is held while a replay runs.

An ACK taken during a replay stops the resend of the packets it covers. The
packet whose resend has begun is finished, because the bridge must see whole
link packets. The next packet that the replay begins is the first one that the
ACK leaves uncovered, and the replay ends if none is left. The replay reads
the start address of that packet from the record of the last packet that the
ACK covers and jumps there, so it never waits for the acknowledgement walk, which frees one record every 4 cycles to
count the accepted frames. A replay that a NAK or the timer starts before the
walk has caught up with an ACK jumps in the same way before its first word.
The bridge drops each copy that still arrives as a duplicate.

The bound is counted in egress cycles from the cycle in which the transmitter
registers the link status that carries the ACK. The replay compares the ACK
with its pointer in the next cycle, so one more resend can begin in that
cycle, and its first word reaches the transmitter output 4 cycles later, after
three pipeline stages and the output register. No resend of a link packet that
the ACK covers therefore starts at the transmitter output more than 5 cycles
after the ACK is taken. Counted from the pins, the first word of a covered
resend starts at the egress pins at most 180 ns after the last byte of the
link status message at the return-link pins (*Derivations, Replay after an ACK
at the pins*). A link packet holds at most 73 words (eight line frames
of 9 words and the trailer), so the last word of a covered packet leaves the
transmitter at most 77 cycles (513 ns) after the ACK. One-frame link packets
start every 2 cycles, so at most three that the ACK covers start after it, at
1, 3 and 5 cycles (runs/replay_skip.md).

A control-only
link packet goes out 32 cycles after the last frame word once the return ACK
or NAK count has changed, and every 1 µs while the link is idle. The bridge
drops a link packet whose sequence number is one of the 2,048 before the one
it expects as a duplicate, without a NAK. The transmitter returns a 32-bit
cumulative accepted count for each of the four port streams.

While the bridge requests training, or while the egress is in reset, the link
packet in progress is cut. The transmitter closes it with the whole frames
already sent and keeps it for replay, returns a partial frame to its FIFO, and
sends the training pattern or idle words. It starts no replay of its own,
because a replay of packets that the bridge already holds would start a NAK
episode. The bridge discards the cut link packet at the idle word or pattern
where a header or trailer is due and counts a NAK, and the replay that the NAK
starts, or the replay timer 4 µs later, sends the packet again.

Pause
-----

The pause sideband and its threshold are defined in *Link and data formats,
Pause*. The free count is the FIFO depth less every word written and not yet
read, including the words of the packet being received, so a discarded packet
gives its words back. Pause is sized for a loop delay of at most 62 link
cycles, of which the packet engine takes 16 (assumed figure). The board and
this design must together stay within the remaining 46 cycles (307 ns), from
the arrival of a word at the ingress pins to its count in the FIFO and from
the threshold crossing to the pause pin. The descriptor FIFO needs no pause
term of its own, because admission takes a descriptor before the packet's
first data word is read, and a descriptor is written only when a packet of at
least 8 words is committed.

The packer counts the packer cycles in which its port's pause is asserted,
as its counter 6 (port table entry 14), so every loss of rate to pause shows
as a figure. Pause reaches the packer domain through a two-flop synchronizer,
so the count is the pause time in units of 10.67 ns, within two cycles for
each time that pause rises.

Receive lanes
-------------

Every lane of the ingress links and of the return link is sampled by an
IDDRX2F on its link's forwarded clock, which the transmitter sends half a bit
time after the data edges. Training, as defined in *Link and data formats,
Lane mapping and training*, scans the lane's DELAYF over all 128 taps of
25 ps, sets it to the middle of the widest run of taps at which the training
pattern arrives without error, and then slips the lane by whole bits. A run
shorter than 8 taps (200 ps) starts training again. The taps stay where
training put them while traffic runs, and only a retrain moves them.

Training watches each tap for four settle times of 16 link cycles. The
pattern check compares every nibble with the nibbles two and four link cycles
before it, so the first nibbles watched are also checked against the last
four of the settle time before the watch. A tap is therefore judged on 272
bits of the pattern on each lane, which hold 34 data edges, and it is good
when none of those bits arrives wrong. The widest run is an upper bound on
the eye: a tap at which a few edges in a thousand fail usually passes. Every
tap, the first included, is watched only after one further settle time, in
which the DELAYF takes its step. The scan therefore lasts 640 settle times
(10,240 link cycles, 68.3 µs at 150 MHz), and a link raises link-ready no
sooner than that after its reset ends.

Lane skew costs no eye, because every lane has its own tap and its own slip,
so the links take the full 2 bit times of skew. Jitter between a lane and its
forwarded clock narrows the eye. With the assumed board figure of 300 ps peak
to peak, training finds a window of about 679 ps (27 taps) and the sampling
point keeps 314 ps from the jittered edges on either side (see *Derivations,
Receive eye*). Training still locks with up to 729 ps of jitter, but then with
no margin, so the links are specified for 300 ps.

Training records
~~~~~~~~~~~~~~~~

Every training attempt that ends after its scan leaves a record of each lane
of its link, whether the link locked or not, and the control block shows the
records as the lane readouts of *Registers, Lane readouts*. An attempt ends
when it locks, when one of its checks fails (eye too small, edge, alignment or
pattern) and it starts again, or when lost framing halts it after the scan.
An attempt that a link reset cuts off ends nothing and leaves the last record.
A pattern that breaks after link-ready and before the first traffic word
halts the link, and the halt replaces the result of that same attempt without
counting a new one.

The eye check and the edge check are made lane by lane. Their failure is the
result of the whole link, which every lane shows, and the lanes that failed
the check are marked at fault. Alignment and the pattern check are made on
the link as a whole, and no lane is marked.

The record of a lane holds the first tap and the length of its widest run,
the slip that alignment chose (0 when the attempt ended before alignment
chose one), the fault mark, and an edge one bit time from the widest run.
Eight or more failing taps in a row separate one eye from the next, because
jitter breaks the edges of an eye into runs that are a few taps apart. The
edge is the first good tap of the first eye that starts after the widest run,
or, where no eye starts after it within the 128 taps, the last good tap of the
eye before it. It counts only when the widest run has the matching edge
itself (a failing tap below it for the next eye's left edge, a failing tap
above it for the previous eye's right edge), so a run that tap 0 or tap 127
cuts off pairs with nothing on that side. The record then says that the step
cannot be measured. At the assumed step of 25 ps the sweep spans 3,175 ps,
which always holds such a pair for an eye that neither end of the sweep cuts.
At a step of 19 ps it spans 2,413 ps, and a 679 ps eye that starts between
about tap 40 and tap 52 has none.

The link holds a record until the control domain has acknowledged its copy,
and the descent of the next attempt waits for that acknowledgement, so the
copy is taken from a record that stands still. No link reset and no control
reset clears a record or its copy. The copies and the lane select live in the
control domain, so a read never waits for a link, and a link whose clock has
stopped shows its last record.

Link loss and retraining
------------------------

Detection
~~~~~~~~~

Each link divides its clock by 16 with a counter that no reset clears, and
the control domain watches that toggle through a synchronizer. The toggle
changes level every 53 ns. The monitor declares the clock lost when the toggle
has not changed for 10 control cycles (0.2 µs), well inside the 10 µs allowed
(Requirements, Board constraints). The times from a stopped clock to the
link's reset are listed in *Registers, Link supervision*.

A short stop or a glitch can leave a link running at a new word phase without
tripping the monitor. Lost framing catches that, and takes the same path as a
lost clock. Lost framing is:

* on an ingress link, the first header with a bad CRC-8 or a length outside
  64 to 9,216, any word other than idle or start where one of them is
  expected, or a broken training pattern before traffic,
* on the return link, four consecutive message slots with a bad CRC-16, or a
  broken training pattern before traffic.

The first bad header is enough because without line coding a payload can
contain a start code followed by a valid header, and a receiver that hunts for
the next start code could accept a packet that the packet engine never sent.
On lost framing the receiver stops at once and discards the packet in
progress.

Quiesce, reset and resume
~~~~~~~~~~~~~~~~~~~~~~~~~

On a lost clock or lost framing the control domain asserts that link's reset
and holds it until the link clock has run for 500 control cycles (10 µs) with
no gap as long as the monitor window. The reset is synchronous, so a stopped
clock changes no state, and it takes effect at the third edge of a returning
clock. While it is asserted the following happens.

* The link drives link-ready low and, for an ingress port, pause high.
* The uncommitted packet is discarded by moving the FIFO write pointer back to
  the committed pointer, which the reset does not touch. It is counted in
  ingress counter 7 once its header has reached the framer, and this includes
  a packet whose CRC word reached the framer in the last cycle before the
  reset. A packet whose header had not reached the framer is discarded without
  a count.
* The packer drains the packets already committed. No half packet ever reached
  admission, so queue state and completions stay consistent.
* On the return link, the expected sequence number survives, and the bridge
  resends whatever was lost once the link is back.

When the reset ends, the receiver trains as described in *Link and data
formats, Lane mapping and training* and raises link-ready. Training takes up
to about 100 µs when the training pattern is present. The port then resumes at
a packet boundary with no register write. Each loss and each lost-framing
event is counted.

Resets
------

Every reset in the design is synchronous to its domain and is released only
after the domain's clock is stable. No port accepts or offers a transfer while
the logic behind it is in reset, because every ready and valid of the domain
is held low. In the first cycle after a reset ends, every port of the domain
takes a transfer if its own flow control allows. Cumulative state is never
cleared by the reset of one domain. This covers sequence numbers, expected
sequence numbers, credit consumed, accepted counts, FIFO pointers, the
committed pointer and every statistics counter. Power-up values come from the
device's initial register values, not from a reset.

Each unit acts on its own registered copy of the domain reset, so every unit
of a domain enters and leaves reset in the same cycle, one cycle after the
domain's synchronizer output. The logic behind a port is in reset while the
copy of the unit on either side of it is set, and the testbench takes its
reset windows from these copies. The egress transmitter acts on its copy
through a registered abort, one cycle later again. It may still take the frame
word of that first cycle, and it takes none while the abort is set.

The link domains are reset synchronously even though their clock can be
missing, for the following reason. An asynchronous clear of the state around a
surviving register (the expected sequence number, for example) can reach
different bits of its load enable at different times near a clock edge, and
the register then loads a mix of old and new bits. Timing analysis does not
cover paths launched by an asynchronous clear, and RTL simulation shows no such
skew, so the fault would pass sign-off. With a synchronous reset, a stopped
clock simply changes nothing until it returns.

The table gives what a reset of each domain alone does.

=========== ======================== =========================================== ===========================================
Domain      Reset by                 While asserted                              After release
=========== ======================== =========================================== ===========================================
Ingress 0,  link supervision,        framing, training and CRC state cleared,    the link trains and raises link-ready, and
1           sequencer                uncommitted packet discarded, link-ready    the next packet is accepted normally
                                     low, pause high, committed packets still
                                     drain to the packer
Return      link supervision,        training, message assembly and bad-CRC run  the link trains, the bridge resends from
            sequencer                cleared, link-ready low, no post, request   the expected sequence number
                                     or link status passes, the egress keeps the
                                     last credit limit and ACK it received
Egress      sequencer                the link sends idle words, the link packet  new frames follow at once, and the cut
                                     in progress is cut and kept for replay, no  link packet is resent after the bridge's
                                     frame is taken from any stream, accepted    NAK or the 4 µs replay timer
                                     counts hold, the replay buffer and its
                                     records are kept
Packer      sequencer                both ports' admission, packer and           the domain continues exactly where it
                                     completion logic hold every register and    stopped
                                     memory, including the tick counters, and
                                     take or offer no transfer, the egress line
                                     and completion FIFOs keep a partly written
                                     frame
Control     sequencer                no register request is taken, registers     the active set is sent to both ports again
                                     and selects other than the staged and       and every link waits 10 µs of stable clock
                                     active settings return to their values in   before it trains, as after a loss
                                     the map, the flash engine stops, every link
                                     reset is asserted, statistics, loss counts,
                                     commit counts and the active ring count are
                                     kept
=========== ======================== =========================================== ===========================================

The packer domain holds rather than clears. An op in the packer pipeline has
already moved its queue's write point, page slot and ring reservation when it
was issued, so clearing the pipeline would leave host lines unwritten and a
completion waiting forever. Holding loses nothing. The price is that time
stands still for the flush timers and ring timers while the packer is held,
so a partial line can outlive its timeout by the length of a packer or egress
reset. A line or completion-line frame that is partly written when the packer
reset begins stays in its egress FIFO, and its sender, which holds its place
like the rest of the domain, continues the frame after the reset. The egress
never sees the partial frame, because frames cross to it by count.

The padding bucket is the one exception. It refills to its 8 tokens, the
state that a full bucket spent at once is derived for, and grants nothing
while the reset lasts. A token that a writer holds when the reset begins is
used or returned after it, and a return that would raise the bucket above 8
is dropped. The deadline search keeps running through the reset, and the
rings that it flags are served after it.

Event pulses between the packer-domain units are held in the same way. A
ring reservation that admission raises in the last cycle before the reset, and
an op done that the packer raises then or during the reset, stay set and are
offered in the first cycle after it. The timer scanner's row read holds with
the stages behind it, so a row that is being read when the reset begins is
checked against its own time stamps after the reset, and no queue is flushed
early or a sweep late because of the reset. The reservation is offered straight from
admission's flop, so ``reserve_valid`` can stay high through the reset; the
completion writer, whose reset copy changes in the same cycle, takes it only
outside the reset. Note that the packer engine still works
through the words already in its input skid while it is held, so an op can end
inside the reset. Admission must count every op done exactly once, because an
op that it never sees end keeps its queue in flight and blocks that queue's
flush for good.

The port bus holds in the same way. A command or answer that is between the
control block's FIFOs and the port when the packer reset begins stays in its
register and moves on in the first cycle after the reset. The control block
answers a per-queue or per-ring request only from the port's answer, or with
PORT_RESET when it has seen the reset before it sends the access, so a write
acknowledged OK has always taken effect. The outcomes are given in
*Interface, Requests that meet*.

The table gives what each domain takes in the first cycle after its reset
ends. A port that is not listed has nothing to take in that cycle.

=========== ==========================================================================
Domain      First cycle after the reset
=========== ==========================================================================
Ingress 0,  The receiver starts training. A packet that the packet engine offers as
1, return   the reset ends waits for link-ready, and a message that the bridge sends
            then is taken after training, as a resend from the expected sequence
            number where it is sequenced.
Egress      A control frame or register response waiting in its FIFO moves to the
            arbiter. The first frame starts on the link in the sixth cycle at the
            earliest, after the abort and the FIFO rewind, and behind the replay
            when the bridge's NAK of the cut link packet has already arrived.
Packer      A waiting descriptor or page post is taken unless admission already
            holds one, and a port-bus command held at the port is taken. Port-bus
            accesses queued during the reset follow, and the active set follows
            them.
Control     A register request waiting in the request FIFO is taken and served
            normally. If the packer domain is out of reset, the first setting of
            the active set goes to both ports in the same cycle.
=========== ==========================================================================

A register request that was taken before a control reset and whose response
had not reached the egress gets no response, and its effect may or may not
remain. The bridge must repeat such a request once its own response time has
run out.

A control reset keeps the staged and active global settings and sends the
active set to both ports again, so the ports see no change. The settings
return to the map's values only at configuration.

A per-queue or per-ring access that a control reset cuts off is still taken
by its port and answered after the reset. Every access therefore carries a
sequence bit, which flips with each access to the port and which no reset
clears. The port bus returns with each answer the bit of the last command that
it passed to the port, and the writes of the active set carry the bit of the
access before them. The control block takes only an answer whose bit is that
of the access it waits for. It also holds a new access to a port while the
answer to the last one is still owed, and drops that answer when it comes, so
each port has at most one access open and one bit at the port is enough. An
owed answer that has not come within the answer limit is given up, and the
waiting request is answered TIMEOUT.

An egress reset cuts off the link packet on the wire. The idle words after it
let the bridge discard that packet and find the start of the next one, which
relies on the bridge treating an idle word where a frame header or trailer is
expected inside a link packet as the end of a bad link packet (assumed bridge
behaviour).

The reset sequencer runs on the oscillator clock and has no reset of its own
besides the board reset pin. It watches both PLL LOCK outputs, because a
monitor on a PLL output cannot see that PLL's own loss of lock. While the board
reset pin is low or either PLL is out of lock, it requests the reset of every
domain, and it withdraws the request 250 oscillator cycles (10 µs) after both
conditions have cleared. Each domain then behaves as in the table. Both PLLs
take their reference from the oscillator, so one cannot lose lock because of
the other. A lock loss also asserts every link reset directly, without the
control clock.

A board reset or a lock loss therefore resets every domain at once, and each
domain alone is reset only by link supervision or by a testbench. The board
reset does not clear queue state or counters. To start from the power-up
state, reconfigure the device (see *Registers, Flash and image update*).

Configuration
-------------

You reach the registers over the return link with register write and read
messages, and each gets a write-ack or read-data frame back with the same tag.
The map has a version register. Settings are staged, and a commit checks the
whole staged set and either puts all of it in force or, if the validator finds
an illegal combination, leaves the old set in force and reports an error
code. A commit that passes sends the ten global settings to both ports in
entry order, one control cycle apart, so they reach a port over about 20
packer cycles and each takes effect there as it arrives, except the four
timeouts, which take effect together with the lead. The codes are listed
in *Registers*. The validator rejects the following:

* a page size outside log2 12 to 16, and log2 12 or 13, which are below the
  maximum packet length (so 16 KB is the smallest),
* a change of page size while any queue holds a page,
* a flush lead below 653 ticks plus the spread of the four timeouts (at most
  1,260), a set that lowers a timeout less the lead without the full lead, or
  a lead below 1,260 ticks within 1,320 ticks of such a set,
* a timeout below lead + 18 ticks or above 32,767 ticks,
* a ring timer from 1 to 5 ticks, below the minimum of 6 (see *Ring
  reservation and the ring timer*), or above 32,767 ticks,
* an interrupt count outside 1 to 32,767 or an interrupt time outside 1 to
  32,767 ticks, the widths that the completion writer keeps.

A ring size write other than 0 or 3 to 15 is refused. The number of active
rings no longer limits the ring timer, because the padded-line budget limits
the padding itself. A commit that changes the completion size is checked by the
packer domain of both ports as given in *Completion size*.

Statistics
----------

Every statistics counter is 32 bits wide, counts up and wraps, and is never
cleared by a reset or a read. You get differences by subtracting two reads,
and two reads of one counter never go backwards. A counter lives in the domain
of the events it counts. The link and egress counters reach the control
domain as a held copy of all eight together, at most 0.2 µs old, and the port
counters are read over the port bus, as described in *Registers, Statistics*.
Per-queue accepted and dropped counts are in the queue tables.

Counter *k* of a unit is bits 32\ *k* + 31 to 32\ *k* of the unit's
statistics vector. The port table holds the admission counters as entries 0
to 7, the packer counters as 8 to 15 and the completion writer's as 16 to 23.

=== ============================ ============================ ============================
k   Ingress link                 Return link                  Egress
=== ============================ ============================ ============================
0   packets committed            sequenced messages accepted  link packets with frames
                                                              closed
1   CRC-32 errors                CRC errors                   frames sent first time
2   lost framing                 sequence gaps                replays
3   trainings completed          messages refused for lack of steps of the NAK count
                                 room                         received in link status
4   words received since traffic lost framing                 replay-timer expiries
    began, idle words included
5   good packets lost for lack   trainings completed          control-only link packets
    of FIFO room
6   payload bytes committed      link status messages         cycles held for credit
7   packets cut short by a reset message slots checked        idle words sent
    or lost framing
=== ============================ ============================ ============================

=== ============================ ============================ ============================
k   Admission (entry k)          Packer (entry 8 + k)         Completion writer (entry
                                                              16 + k)
=== ============================ ============================ ============================
0   packets accepted             words with an odd syndrome   completions placed in a line
                                 (corrected)
1   packets dropped              words with a nonzero even    ring lines accepted
                                 syndrome (uncorrectable)
2   page posts taken             line frames sent             full ring lines sent
3   page posts rejected          packet ops finished          padded ring lines sent
4   flushes issued               drop ops finished            interrupts sent
5   stale flushes                flushed tails                pad commands that found the
                                                              line expired and held it
6   scanner rows with a due      cycles with the port's       completions discarded by a
    queue                        pause asserted               ring of size 0
7   internal check failures      zero                         internal check failures
=== ============================ ============================ ============================

A nonzero internal check failure count means that the unit saw its own state
disagree, for example a finished op that does not match the one issued, a
reservation or ring-table write that found its queue full, or a port-bus read
that arrived while one was pending. It must stay zero, and the testbench fails
a run in which it moves.

Clock losses are counted by link supervision (see *Registers*).

Flash update and fallback
-------------------------

The quad-SPI flash holds a golden image and an update image. You write a new
update image through the flash registers. The controller programs it, reads
it back, checks its CRC, and only then writes the boot page, so an
interrupted or corrupt update never becomes the boot image. If the update
image fails to configure, the device falls back to the golden image through
the jump command at the top of the flash. STATUS bits 7:0 tell you which image
is running. The layout and the commands are in *Registers, Flash and image
update*.

Both images are packed from one routed design. The running image is taken
from one LUT (``control.image_lut``) that is kept through synthesis and fixed
at site X70/Y53, SLICEA.K0. The golden configuration has that LUT's INIT at
all zeros, and the update configuration is the same text configuration with
that one INIT at all ones, so the two differ in exactly 16 configuration bits.
Both are packed with ``--compress --spimode qspi --freq 38.8`` and no boot
address. The USERCODE is the first eight hex digits of the commit, so the same
commit gives the same flash image. A tree that is not a clean checkout packs
USERCODE 0xFFFFFFFF and the build warns.

``make flash`` writes the manufacturing flash image from the routed design of
the committed seed: the update image with its trailer, the golden image, and
the jump command. ``scripts/check_flash.py`` then parses the image. It checks
the address and extent of each region, every command and CRC16 of both
bitstreams, their SPI mode, clock and USERCODE, that they differ only in the
image LUT, the jump command's target, the trailer (magic, length, CRC-32 and
complement), and that every other byte is erased. CI runs its self-test on
small synthetic images, a good one and ten bad ones. The load time from flash
is derived in *Derivations, Configuration time*.

Assumed figures
---------------

These board and partner figures are not under the control of this design.
Each is used where shown and must be confirmed on the board.

=========================================== ================ =========================
Figure                                      Value            Used in
=========================================== ================ =========================
Lane skew on any link                       2 bit times      deskew, training
Jitter of a lane against its forwarded      300 ps peak to   receive eye, training
clock                                       peak
Packet engine pause sampling delay          16 link cycles   pause threshold
Forwarded clock against oscillator          ±300 ppm         rates, monitor window
Bridge round trip, last word of a link      2 µs             replay buffer, replay
packet out to its ACK in                                     timer
Bridge drops a link packet with an idle     always           egress reset,
word where a header or trailer is due                        training
=========================================== ================ =========================
