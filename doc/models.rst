Protocol models
===============

Three Murphi models check the parts of the design whose main job is an
ordering or replay rule. The link model covers the return and egress link
protocols of *Link and data formats*. The packer model covers the packer
pipeline of the *Receive packer specification* as first planned, with a
one-cycle store read and write-back. The packer model at RTL latencies covers
the same pipeline as ``rtl/packer/rxp_packer.sv`` builds it, with its two-cycle
read and write-back, its descriptor slot and its parked flushes. Every model is
sized down to the smallest configuration in which requests still collide, and
every run finishes within five minutes.

Running the models
------------------

The models are in ``model/``. You run them with ``make model`` from the top of
the repository, outside CI. Each model is translated by rumur, compiled with
``gcc -std=c11 -O2 -mcx16`` and run under a 300 s limit and a 4 GB memory
limit.

=========================== ======================================================
Target                      What it does
=========================== ======================================================
``make model``              checks every model, fails on any error, time-out or
                            missing rumur
``make -C model planted``   checks a copy of each model with a planted bug, fails
                            unless the checker reports an error
``make -C model findings``  checks a copy of a model with each rule of the
                            tables below turned off, or with a size below the one
                            it needs, fails unless every copy fails
=========================== ======================================================

The output goes to ``build/model`` unless you set ``BUILD``. The verifiers use
four threads (``THREADS``), the limit is set by ``LIMIT`` and the memory limit
in kilobytes by ``MEMORY``. The largest run needs about 650 MB.

=============== ========== ============ ======== ============================
Run             States     Rules fired  Time     Result
=============== ========== ============ ======== ============================
link            2,456,189  15,220,110   101 s    no error
packer          2,144,325  5,577,235    19 s     no error
packer_rtl      2,581,850  8,890,402    107 s    no error
packer_rtl_3q   8,214,178  29,073,482   184 s    no error, safety only
=============== ========== ============ ======== ============================

Times are wall-clock on the shared build machine and include the liveness
proofs, which take most of the time. They were taken while other jobs kept
the machine's 15 cores loaded about four times over, and ``packer_rtl_3q``
needed 81 s on a quieter machine. ``packer_rtl_3q`` is the packer model at
RTL latencies with three queues and without its liveness property.

Link model
----------

What it contains
~~~~~~~~~~~~~~~~

The link model holds both directions at once, because the acknowledgements of
each direction ride on the other. The egress transmitter sends link packets
of one or two frames against the credit limit, keeps them in its replay
buffer, and sends control-only link packets. A resend takes two steps, its
begin and its trailer, so that an ACK can be taken while it is under way, and
it holds its place on the link from its begin. The bridge accepts link packets
in sequence, drops duplicates, counts its NAK once per error episode, frees
frames from its buffer and returns link status messages with its ACK, NAK
count and credit limit. In the other direction the bridge sends sequenced page
posts and the return-link receiver accepts them in sequence, with its own NAK
count. Both transmitters replay go-back-N when the NAK count they see changes
and when their replay timer fires. The bridge also replays after its link has
retrained, and the egress transmitter does not.

Each link is a FIFO that can lose or corrupt the message at its head, and
either link can start training at any time, which empties it. A corrupted
message has every field undefined except its bad-CRC mark. Training clears
only what is in flight. Every cumulative value (sequence numbers, expected
numbers, NAK counts, credit counts) survives it.

The sizes are cut down as follows.

===================================== ================ ==================
Quantity                              Design           Model
===================================== ================ ==================
egress sequence number                12 bits          modulo 4
egress link packets unacknowledged    at most 1,280    2
frames per link packet                1 to 8           1 or 2
bridge buffer and credit counter      16-bit count     2 frames, modulo 4
return sequence number                8 bits           modulo 4
return messages unacknowledged        128 (L11)        2
NAK counts                            4 bits           modulo 2
messages in flight on each link       many             1
===================================== ================ ==================

Both windows are at most half their modulus, as in the design, so each
receiver can tell a duplicate from a gap. The NAK counts wrap after two
episodes, so a transmitter can miss a NAK and then depends on its timer, as
the design does after 16.

Every counter runs modulo 8 in the model, and the checker gives each message
its true number modulo 8, so that an alias of a sequence number is caught.
After every step the model shifts all counters so that the oldest
unacknowledged message of each direction, the credit sent and the NAK counts
seen are zero. The protocol depends only on differences of these values, so
the shift merges states that behave alike and cuts the state count by about
three orders of magnitude.

What it checks
~~~~~~~~~~~~~~

* Data. Every link packet and every page post is accepted exactly once and in
  order, checked against the true message number. A message dropped as a
  duplicate must really be one, never a gap.
* Ownership. No frame is accepted beyond the bridge's free buffer space, the
  credit left is never more than the buffer, and a replay buffer entry or a
  bridge message is released only after the receiver has accepted it.
* Resend after an ACK. A resend that begins after the egress transmitter
  has taken an ACK that covers its link packet is an error. Only the resend
  that has already begun may go on to its trailer, so the replay must move
  past the covered packets at the next packet boundary.
* Unexpected messages. An ACK beyond the messages sent, an ACK of a message
  not yet accepted, a sequence number outside the window on either side and a
  control-only packet taken as a link packet are errors. Reading a field that
  is undefined, such as a freed replay buffer entry, is an error too.
* Progress. A rule ``faults stop`` may fire once, after which nothing is lost,
  corrupted or retrained. Two liveness properties require that from every
  reachable state a state can be reached where faults have stopped and a link
  packet, or a page post, has just been accepted. Both directions must
  therefore recover by themselves, through NAKs and replay timers, whatever
  faults came before.
* Replays die down. After the faults stop, the bridge and the return receiver
  may each start at most one more NAK episode, for a corrupted message still
  in flight or for a gap left by a lost one. A second means that replays and
  NAKs keep each other going with no fault at all.

The last check is an invariant because rumur's liveness properties only ask
that progress stays reachable. A replay livelock still leaves a path to the
next acceptance, so those properties pass with it.

Rules the model settles
~~~~~~~~~~~~~~~~~~~~~~~

The model needed the rules below. ``make -C model findings`` turns off L1
with L2 (one switch), then L3, L4, L6 and L11, and sets the return window to
three, and each copy fails.

=== ========================================================================
L1  The bridge tells a control-only link packet by trailer bit 4, never
    passes it through the sequence check, and takes its return ACK and NAK
    count. A control-only packet carries the number of the last link packet
    sent, so after a loss it matches the expected number.
L2  The bridge takes the return ACK and NAK count from the trailer of every
    link packet with a correct CRC, in sequence, duplicate or out of
    sequence.
L3  The egress transmitter builds the trailer afresh at every transmission,
    replays included, with the current return ACK and NAK count and a new
    CRC-32. The replay buffer holds frames, not trailers.
L4  An ACK taken during a replay moves the replay pointer past the packets
    it covers at the next packet boundary, and a replay with nothing left
    outstanding ends. A resend that has begun is finished. The pointer moves
    with the ACK itself, never with the walk that frees the records.
L5  A change of NAK count or a replay timer expiry restarts the replay from
    the oldest unacknowledged message, also when a replay is in progress. The
    egress transmitter starts no replay of its own after training. The model
    reaches exactly the same states when it does, because the timer may fire
    at any time.
L6  The bridge drops a link packet with a correct CRC whose sequence number
    lies in the half of the sequence space before the expected one (the
    2,048 before it) as a duplicate and counts no NAK for it. Any other link
    packet out of sequence starts a NAK episode. If a duplicate starts an
    episode instead, every NAK replay resends a packet that the bridge
    accepted after its link status left, that duplicate starts the next
    episode, and replays go on after every fault has stopped.
L7  A sequenced message refused for lack of room counts no NAK. It acts as a
    lost message and is recovered by the next gap or the replay timer.
L8  Retraining leaves the NAK count and the error-episode flag of each
    receiver unchanged.
L9  The credit left is the credit limit less the frames sent, in modular
    arithmetic, and a replayed frame takes no credit. The bridge sets its limit
    to the frames it has freed plus its buffer size.
L10 A transmitter takes an ACK only if it lies between its oldest
    unacknowledged message less one and its newest message, and the model
    shows that no other ACK can arrive while L3 holds.
L11 The return receiver drops a page post or register request with a correct
    CRC whose number lies in the half of the sequence space before the
    expected one (the 128 before it) without a NAK, and the bridge keeps at
    most 128 sequenced messages unacknowledged. With 255 unacknowledged
    messages a duplicate cannot be told from a gap, a NAK replay that resends
    an accepted message starts the next NAK episode, and the return link
    replays without end as the egress did before L6.
=== ========================================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

The model holds one message in flight on each link. With a second one in
flight on the egress link the state count passed 12 million and the run did
not finish within the limit. Orders that need two messages on
the wire at once, such as a control-only packet queued behind a replayed link
packet, are therefore not explored, although replays still produce stale and
duplicate messages. Control-only link packets and link status messages stand
for the periodic ones, and at most one of each is in flight. The 4 µs and
32-cycle timers are free to fire at any time, which includes every real
timing. Values that cross clock domains by handshake are current in the
model, with no lag. The run of four bad CRCs that means lost framing is
replaced by training at any time. Register requests, read data and the
streams inside link packets are not modelled. A resend cut by training never
reaches the link, so the bridge sees it as lost and never as a packet cut in
the middle.

The egress transmitter frees the records of the packets that an ACK covers as
it takes the ACK, and the replay pointer is compared with the ACK at once. The
pace of the acknowledgement walk, the registered compare and the replay buffer
addresses are left out, and each begin reads the record of its own packet. The
bound in egress cycles after the ACK is derived in the *Receive packer
specification, Egress* and measured by the top-level replay window tests.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

**Control-only packet accepted as a link packet (L1).** The egress sends link
packet 0, which is lost. With no credit left for new frames it then sends a
control-only packet, which carries sequence number 0 as the last link packet
sent. The bridge expects 0, so a sequence check accepts the control-only
packet in its place, and the frame of packet 0 is lost for good. With the
literal reading that every packet out of sequence is discarded, the return
ACK in control-only packets is discarded as well and the return window
closes once the egress has no frames, which is the bring-up deadlock again.
The fix is L1 with L2. The directed test is
``tests/cases/model_control_only_sequence.txt``.

**Stale return ACK in a replayed trailer (L3).** The egress sends link packet
0 with return ACK 0, and its replay timer fires before the link status
arrives, although nothing was lost. The bridge accepts packet 0, the receiver
accepts page post 0, and a control-only packet tells the bridge that the
return ACK is 1. The replay then resends packet 0 from the replay buffer,
still with return ACK 0, and the bridge takes that ACK from the duplicate's
trailer (L2). The ACK lies behind the bridge's window, and the bridge takes
it as an advance beyond the messages it has sent. A lost first copy gives the
same result when the replay is accepted in sequence. The fix is L3. The
directed test is ``tests/cases/model_replay_trailer.txt``.

**Replay of a released buffer entry (L4).** The egress sends link packet 0,
and its replay timer fires while the packet is still on its way. The bridge
accepts it and its link status acknowledges packet 0 before the replay has
sent anything. The replay pointer still points at packet 0, whose replay
buffer entry has just been released, and the replay resends it after its
ACK. The fix is L4. The directed test is
``tests/cases/model_replay_pointer.txt``.

**Duplicates that keep the replay going (L6).** With the rule that every
link packet out of sequence starts a NAK episode, a link packet corrupted just
before the faults stop starts one episode. The bridge sends a link status with
the new NAK count, the egress sends link packet 0 and the bridge accepts it,
which ends the episode. The link status was sent before that acceptance, so it
acknowledges nothing, and its NAK count makes the egress replay packet 0. The
copy starts a second episode. Packet 1 follows, is accepted and is replayed
in the same way, and so does every packet after it, with no fault and no
replay timer. A copy in which neither replay timer fires after the faults stop
fails after 28,557 states. Both liveness properties pass with this rule
(2,257,708 states). The directed test is
``tests/cases/model_duplicate_no_nak.txt``.

**Duplicates on the return link (L11).** With the return receiver counting a
NAK for every message out of sequence, a corrupted return link status just
before the faults stop starts one episode. The bridge sends page post 0 and
then takes the control-only packet that carries the new NAK count. That
packet was built before post 0 arrived, so it acknowledges nothing, and the
bridge resends post 0 behind the first copy. The receiver accepts post 0 and
counts a NAK for the copy, and every new post repeats the cycle, also with
both replay timers stopped (9,901 states). With a window of three of the
four numbers and duplicates dropped, a post two ahead of the expected one is
dropped as a duplicate although it is a gap. The directed test is
``tests/cases/model_return_duplicate.txt``.

**Planted bug: no egress replay timer.** With the timer rule disabled, the
egress sends link packet 0, the packet is lost and faults stop. The bridge
sees only control-only packets, which count no NAK, so nothing ever resends
packet 0 and the liveness property for the egress fails. The directed test is
``tests/cases/model_lost_final_packet.txt``.

**Planted bugs: the skip of an ACK goes one packet short or one too far.**
``make -C model planted`` moves the replay pointer, when the transmitter
takes an ACK, to the last packet that the ACK covers instead of the first one
it leaves. The egress sends link packet 0, its replay timer fires, the bridge
accepts the packet and its link status acknowledges it. The next resend
begins with packet 0 and fails the check of a resend after its ACK (6,052
states). The second copy moves the pointer one packet past the first one that
the ACK leaves. With packet 0 acknowledged during a replay of it, the pointer
lands beyond the packets sent and the window invariant fails (1,649 states).
The top-level tests ``replay_window_timer`` and ``replay_window_nak`` take an
ACK during a replay in the design, so these two copies have no case of their
own.

Packer model
------------

What it contains
~~~~~~~~~~~~~~~~

The packer model is one port with two queues, 4-byte lines, 2-byte words and
packets of 4 to 6 bytes, four packets in a run. A byte's value is the number
of its packet and its place in the packet, so the checker can tell every byte
apart. Each queue and each length is chosen freely for every packet.

Every packer cycle is one rule. Admission holds the tracker (offset and line
of each queue), the flush requests and the waiting descriptor, and computes
each op when the packer takes it. The pipeline has the descriptor stage, in
which the store is read, the store-read stage, the merge stage with the
working line, and the write-back stage, which writes the partial-line store
at the end of its cycle. The store holds each queue's partial line and its
pending completion. The two bypasses are the only ones: a packet of the same
queue as the packet before it continues in the working line without a store
read, and a read of a queue whose write-back is in flight takes the data from
the write-back stage.

The flush timer of a queue may expire at any time while admission shows a
non-zero offset for it. A flush slips in between two lines of a streaming
packet of another queue, is held back for the queue that the packer reports
busy, is sequenced before a waiting descriptor of its queue, and does nothing
if it finds its queue at offset 0. When both a packet op and a flush op could
be taken, either may go first. Lines leave the merge stage as soon as they
are full, and the egress accepts them one at a time, in order and after any
delay. A completion is released when the accepted count passes the line that
holds its packet's last byte.

=============================== ======================= ===================
Quantity                        Design                  Model
=============================== ======================= ===================
queues                          1,024 a port            2
line                            64 bytes                4 bytes
word                            8 bytes                 2 bytes
packet                          64 to 9,216 bytes       4 to 6 bytes
packets in a run                unbounded               4
store read, write-back          one stage each          one cycle each
=============================== ======================= ===================

As in the design, a packet is at least one line long, so a partial line holds
the tail of exactly one packet, and a word can complete one line and start
the next.

What it checks
~~~~~~~~~~~~~~

* Data. Every line written to host memory holds the next bytes of its queue's
  packet stream in order, so packets of a queue are back to back and never
  reordered.
* Ownership. A queue's host lines are written in order and each exactly once,
  either whole or as a flushed tail that ends at the last byte of a packet,
  and the queue resumes at the next line after a flush.
* Completions. Each completion is issued once, after all of its packet's
  bytes are in lines, and is released only after the line holding its last
  byte has been accepted.
* Deadlock. From every reachable state a state can be reached in which all
  four packets have been written and their completions released. The
  model has no faults, and the free flush timer and acceptance make this
  reachable.

A read of an undefined value is also an error. The store, the working line
and every idle stage register hold undefined values where the design holds
no meaningful data, so a stale or missing read is caught where it is used.

Rules the model settles
~~~~~~~~~~~~~~~~~~~~~~~

P1 and P2 are turned off one at a time by ``make -C model findings``, and each
copy fails.

=== ========================================================================
P1  The packer takes no flush op for the queue of a packet op that is
    between issue and start, that is in the descriptor or store-read stage.
    The flush waits until that packet streams and its queue is busy, and so
    goes after the packet. Admission computed the flush after the packet, so
    this order is the right one. Flushes of other queues are taken as usual.
P2  A packet that continues in the working line takes its offset and line
    from its op, never from the working line. At offset 0 it ignores the
    working line's bytes and pending completion, because a flush of that
    queue may have emptied the line in between.
P3  The packer reports the streaming packet's queue busy from its first word
    until the cycle before its last word. A flush of that queue taken in the
    last-word cycle reads the store in the next cycle, when the tail is in
    the write-back stage, and gets it through the forward. Busy must not end
    earlier, because the tail is then still in the merge stage. A copy of
    the model in which busy ends one cycle earlier fails at once.
P4  The pending completion travels with the partial line. It is written with
    the tail at write-back, read and forwarded with the line, and is valid
    only while the offset is not zero.
P5  A completion is keyed to the line that holds its packet's last byte,
    whether that line is completed by the next packet of the queue or written
    as a flushed tail.
P6  Admission drops a flush that finds offset 0 when it is issued, and such a
    flush never enters the pipeline.
P7  A flushed tail and a full line from the merge stage compete for the line
    output. The merge stage goes first, and the flush waits in the store-read
    stage, holding the descriptor stage.
P8  The order in which admission offers flush ops and packet ops is free. The
    model lets either go first whenever both can, so the specification's
    order is one legal choice.
=== ========================================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one endless page per queue, so page-end splits, page slots,
page releases, dropped packets and ring reservations are left out. It ends at
the release of each completion and leaves out the completion writer: the
ring lines, the line-buffer pool and its free list, the closed-line queue,
the ring timer, interrupts, the completion size and its switch, and the flow
hash, which travels with the pending completion as one more value and changes
no ordering. The line
FIFO never fills, so no backpressure stalls the pipeline, and ingress data is
always ready. SECDED encoding and decoding are left out, since they change
no value. Runs are four packets long. With five packets the model reached about 39
million states, eighteen times as many, and its liveness proof ran past the
limit. The store read and write-back take one cycle each, as first planned.
The RTL takes two cycles for each, and the model below checks it with them.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

**Flush between the issue and the start of a packet (P1).** A 4-byte packet
of queue 1 streams, and a 6-byte packet of queue 0 is issued behind it at
offset 0, so admission's tracker now shows offset 2 in line 1 for queue 0.
Queue 0's flush timer expires, and because its packet has not started
streaming, queue 0 is not busy. The flush is taken while the packet op is in
the store-read stage. It reads queue 0's store entry, which holds no tail, and
writes it as a 2-byte tail of line 1 before the packet has produced any byte.
This is the second review's first case at the scale of a few cycles.
Computing ops at issue does not cover it, because the packet op has already
been issued, and busy does not cover it, because the packet is not streaming
yet. The fix is P1. The directed test is
``tests/cases/model_flush_before_start.txt``.

**Continuation after a flush of the same queue (P2).** A 5-byte packet for
queue 1 fills line 0 and leaves a 1-byte tail in line 1. The flush of queue 1
is taken in the packet's last-word cycle, reads the tail through the forward
and writes line 1 as a 1-byte tail. A second 5-byte packet of queue 1 follows.
It is of the same queue as the packet before it, so it continues in the
working line, which still holds the flushed tail at line 1, and line 1 is
written a second time. The fix is P2. The directed test is
``tests/cases/model_flush_then_continue.txt``.

**Planted bug: no read forward from the write-back stage.** With the forward
removed, the flush in the case above reads the store in the cycle in which the
write-back stage is writing the tail, gets the old entry, and writes a tail
of bytes that belong to no packet. The directed test is
``tests/cases/model_flush_at_last_word.txt``.

Packer model at RTL latencies
-----------------------------

What it contains
~~~~~~~~~~~~~~~~

This model keeps the packer model's environment and checks, and replaces its
pipeline with the registers of ``rtl/packer/rxp_packer.sv``.
Every register of a cycle is computed from the values at the start of the
cycle, as in the RTL.

* The descriptor slot takes the next packet op while the current packet
  streams and issues its store read early, and the packet starts only once
  the read is done. The slot decides at take-over whether the packet
  continues in the working line.
* A flush op goes to the active slot, or to the parked slot when a packet op
  of its queue is in the descriptor slot or streaming. A parked flush moves on
  once that packet has ended, and no packet op is taken while one is parked.
  A packet is held while a flush of its queue is active, and every packet is
  held for one cycle after a flush becomes active.
* A store read takes the raw word in its first cycle and the decoded line in
  its second, and the line is in the base register in the third. A flush read
  goes before a packet read, and a flush read after a packet read makes the
  packet read again.
* The write-back stage takes the tail's queue and pending completion with the
  packet's last word, the line one cycle later, and writes the store in the
  cycle after that. A read issued while either write-back cycle holds its
  queue takes line and completion from the stage. A read that meets the store
  write of its own entry gets an undefined value.
* A flush emits its line from the base register and holds the working line
  and the stream for that cycle.

Admission computes each op when the packer takes it, holds a packet behind a
pending flush of its queue and holds back a flush for the queue that the
packer reports busy. It may hand over a flush op and a packet op in the same
cycle, and the flush is then computed first. In any cycle the line output may
refuse a line and ingress may have no word.

=============================== ======================= ===================
Quantity                        Design                  Model
=============================== ======================= ===================
queues                          1,024 a port            2, or 3 for safety
line                            64 bytes                4 bytes
word                            8 bytes                 2 bytes
packet                          64 to 9,216 bytes       5 or 6 bytes
packet in words                 at least 8              at least 3
packets in a run                unbounded               4
store read                      3 cycles to the line    as the design
write-back                      2 cycles                as the design
=============================== ======================= ===================

Queues are a scalarset, so states that differ only by a renaming of queues
are merged. Stalls are tried only in cycles where they change something,
which does not change the states reached.

What it checks
~~~~~~~~~~~~~~

It checks data, ownership, completions and deadlock as the packer model does.
It also checks that every merged word belongs to the streaming packet and that
no cycle would push two completions, since the RTL pushes one per cycle. The
two-queue run proves liveness. The three-queue run checks safety only.

Rules the model settles
~~~~~~~~~~~~~~~~~~~~~~~

R1 to R5 are turned off one at a time by ``make -C model findings``, R4 in the
three-queue run, and each copy fails. For R6 the findings run uses packets of
4 to 6 bytes, which fails.

=== ========================================================================
R1  A flush of a queue whose packet op waits in the descriptor slot is parked
    until that packet has ended, because admission computed the flush after
    the packet. Without parking the flush writes the packet's last line
    before the packet has run. This takes the place of P1.
R2  For one cycle after a flush becomes active no packet starts. A packet op
    of the flushed queue taken in the same cycle is computed after the flush
    at byte 0 of the next line. Without the hold it starts at once and its
    first line is written before the flushed tail.
R3  No store read for a packet op is issued while a flushed tail waits for
    the line output. The read would replace the tail in the base register,
    and the flush would write another queue's bytes.
R4  A flush read makes a completed read of the waiting packet op void, and
    the packet reads again after the flush. This needs three queues, one
    streaming, one waiting with its read done and one flushed.
R5  Admission holds back the flush of the queue that the packer reports busy.
    Otherwise a flush op and a packet op of that queue can be handed over in
    the same cycle. The packer parks the flush behind the streaming packet
    but takes the new packet, which then runs ahead of the tail it should
    follow. Dropping the flush of a queue with a packet op in flight, as
    admission does, also rules this out.
R6  Two tails must reach the write-back stage at least three cycles apart.
    The stage takes queue and completion one cycle before the line, so with
    two-word packets a read forwarded in the second write-back cycle gets the
    line of one tail and the completion of the next, and that completion is
    issued before its packet's last line. The 64-byte minimum keeps tails
    eight cycles apart in the design.
=== ========================================================================

The model passes without three terms of the RTL, each removed in a copy of
the three-queue run: the hold of a packet while a flush of its queue is active
(R2 and the flush's priority over a full line cover it), the wait of a packet
read for an active flush that has not read yet (the flush read has priority),
and the test for offset 0 in the continuation decision (the packet is held
until the flush has cleared the owner). They are kept as margin.

What it leaves out
~~~~~~~~~~~~~~~~~~

Admission is the same abstraction as in the packer model. Its command
pipeline, its table of ops in flight and the timer stamps are left out, and
so are drops, page-end splits, SECDED, the completion queue and the two emit
slots. A free choice of line output ready per cycle stands for the emit slots
and the egress. The fetch counters are replaced by a count of words fetched,
and ingress words are either there or not, with no skid buffer. The three-queue
run has no liveness property, because its proof took 465 s. Runs are four
packets long. With five, the two-queue run explored about 36.6 million states
in 300 s and had not begun its liveness proof.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

**Forward between two short packets (R6).** With packets of 4 bytes, a packet
of queue 1 leaves a 1-byte tail, which enters the write-back stage. A flush of
queue 1 is taken in the next cycle and reads the store in the stage's second
cycle, so the read is forwarded. In that same cycle a 4-byte packet of queue
0 ends with a tail, and the stage takes queue 0 and its pending completion.
One cycle later the read takes the line, still queue 1's, and the completion,
now queue 0's. The flush writes queue 1's tail and issues queue 0's
completion before queue 0's tail is written. The design cannot reach this,
because its packets are at least eight words. The directed test, at the
tightest spacing the design allows, is
``tests/cases/model_forward_minimum_spacing.txt``.

**Flush read after a prefetch (R4).** Queues 1 and 2 hold tails. A packet of
queue 0 streams while ingress stalls, a packet of queue 2 waits in the
descriptor slot and its store read is done. A flush of queue 1 is taken and
reads the store, which replaces queue 2's line in the base register. Queue 0's
packet ends and queue 2's starts in the cycle in which the flush's line
arrives, so queue 2's first line is built without its old bytes. The directed
test is ``tests/cases/model_flush_displaces_prefetch.txt``.

**Read while a flushed tail waits (R3).** Queue 0's packet ends with a tail, a
flush of queue 0 reads it through the forward, and the line output is full.
The packet op of queue 1 behind it reads the store again and puts queue 1's
line in the base register, so the flush, when the output frees, writes queue
1's bytes as queue 0's tail. The directed test is
``tests/cases/model_flush_waits_for_output.txt``.

**Flush and packet of one queue together (R2, R5).** Queue 1 has a tail and
the packer is idle. Admission hands over the flush of queue 1 and a packet op
of queue 1 at byte 0 of the next line in the same cycle. Without R2 the
packet starts in the next cycle and completes its first line while the flush
is still reading. With queue 1 busy instead, the packer parks the flush and
takes the packet, which R5 rules out. The directed test is
``tests/cases/model_flush_with_packet.txt``.

**Planted bug: no read forward from the write-back stage.** With the forward
removed, a flush read that meets a write-back of its queue gets no defined
line, and the flushed tail reads an undefined byte.

Directed tests at the top level
-------------------------------

Each counterexample and planted bug above, except the two skip bugs, has a
case in ``tests/cases`` and a top-level test of the same name on the full
list. The cases are written as
prose, so each test is a task of its own in
``tb/top/rxp_tb_tests_scenarios.svh``. Every test also passes the reference
model's checks of host data, flushed tails, page releases and completion
rings, and a monitor fails any test that hands over a flush op for the queue
that the packer reports busy (R5).

================================ ========== ==================================================
Test                             Rule       What the test checks
================================ ========== ==================================================
model_control_only_sequence      L1, L2     with one frame of credit the only link packet is
                                            lost, every control-only packet carries its number,
                                            no NAK is counted, the accepted-line count waits,
                                            and the replay comes about 4 µs later
model_lost_final_packet          L4, L5     the last link packet is lost, only control-only
                                            packets follow, no NAK, replay after about 4 µs
model_replay_pointer             L4         an ACK taken while a replay starts stops it, and
                                            the next link packet follows the acknowledged ones
model_replay_trailer             L3         a resent link packet carries the current return
                                            ACK and NAK count, with the first copy accepted
                                            and with it lost, and no return ACK goes back
model_duplicate_no_nak           L6         late link status makes the egress resend, the
                                            bridge drops the copies without a NAK, and the
                                            resends stop once status is on time
model_return_duplicate           L11        a resent page post is dropped without a NAK, and a
                                            lost post gives exactly one NAK
model_flush_before_start         P1, R1     a flush raced against the descriptor of its own
                                            queue, both orders reached
model_flush_then_continue        P2         the same with the next packet of the queue right
                                            behind the flushed one
model_flush_with_packet          R2, R5     a flush raced against a long packet of its queue
                                            with a further descriptor waiting
model_flush_displaces_prefetch   R4         a flush across the last 16 cycles of a packet
                                            while the next packet's store read is done
model_flush_at_last_word         P3         a tail flushed at every word phase of a line of a
                                            9,216-byte packet of another queue
model_forward_minimum_spacing    R6         a flush among back-to-back 64-byte tails of
                                            another queue
model_flush_waits_for_output     R3         a flush taken while the line output is full, with
                                            credit given back 20, 40 and 80 cycles later
================================ ========== ==================================================

The packer races are swept one packer cycle at a time. Each run waits for a
cycle in which the scanner reads row 0 at the start of a tick, so that the
flush falls due at the same phase in every run, and the test moves the racing
packets instead. The test measures where each flush landed and fails unless
the sweep reached the window it names.

The top level cannot reach the packer counterexamples cycle for cycle. A
flush falls due at least 18 ticks (270 packer cycles) after its tail's stamp,
and admission drops or delays a flush whose queue has an op in flight, so a
flush never meets the write-back of its own queue's tail at the top level.
The tests therefore check the nearest orders that the top level allows, and
the packer and admission unit testbenches keep the cycle-exact cases.
