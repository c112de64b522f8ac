=========
Interface
=========

The receive packer meets the board at the ports below, and you reach its
registers over the return link. The behaviour behind them is in *Receive
packer specification*, and the link formats are in *Link and data formats*.

Board ports
===========

Every LVDS port is a true differential pair, named here by its positive pin.
The forwarded clocks of the ingress and return links are inputs at 300 MHz
that carry 600 Mb/s per lane with 4:1 gearing. The 3.3 V sidebands are
asynchronous levels.

====================== ===== ===== ================== ==== ========================== ========================================
Port                   Dir   Width Standard           Bank Balls                      Use
====================== ===== ===== ================== ==== ========================== ========================================
``osc_25m``            in    1     LVCMOS33           1    A19                        25 MHz oscillator, reference of both
                                                                                      PLLs
``board_reset_n``      in    1     LVCMOS33,          0    E8                         low restarts the reset sequencer
                                   pull-up
``in0_clk``            in    1     LVDS, 100 Ω        7    F2 (PCLKT7_0)              ingress 0 forwarded clock
``in0_data``           in    8     LVDS, 100 Ω        7    G3 H4 H5 C1 D2 A2 B2 F4    ingress 0 lanes, bit 0 first
``in0_pause``          out   1     LVCMOS33           0    E6                         high asks the packet engine to start no
                                                                                      packet on port 0
``in0_link_ready``     out   1     LVCMOS33           0    D6                         high when ingress 0 is trained
``in1_clk``            in    1     LVDS, 100 Ω        6    H2 (PCLKT6_0)              ingress 1 forwarded clock
``in1_data``           in    8     LVDS, 100 Ω        6    G2 J4 J3 K2 H1 K4 L4 M4    ingress 1 lanes
``in1_pause``          out   1     LVCMOS33           0    E7                         pause for port 1
``in1_link_ready``     out   1     LVCMOS33           0    D7                         high when ingress 1 is trained
``ret_clk``            in    1     LVDS, 100 Ω        3    L19 (PCLKT3_0)             return-link forwarded clock
``ret_data``           in    2     LVDS, 100 Ω        3    L18 N18                    return-link lanes
``ret_link_ready``     out   1     LVCMOS33           0    C6                         high when the return link is trained
``eg_clk``             out   1     LVDS               3    L20                        egress forwarded clock, edge-aligned
``eg_data``            out   16    LVDS               2, 3 bits 0 to 8 in bank 2 at   egress lanes
                                                           C18 D18 F17 H18 K16 C20
                                                           E20 G19 J19, bits 9 to 15
                                                           in bank 3 at L16 N16 N17
                                                           N19 P20 T19 U18
``eg_train_request``   in    1     LVCMOS33,          0    C7                         high asks the egress to send the
                                   pull-down                                          training pattern
``flash_csn``          out   1     LVCMOS33           8    R2                         flash chip select
``flash_io``           inout 4     LVCMOS33           8    W2 V2 Y2 W1                flash data 0 to 3 (the flash clock
                                                                                      leaves through the configuration clock
                                                                                      pin)
``reconfigure_n``      out   1     LVCMOS33           0    D8                         low reloads the device from flash
====================== ===== ===== ================== ==== ========================== ========================================

Timing at the pins
------------------

=================== ======================================================== ==========================================
Interface           Budget                                                   Assumed figures
=================== ======================================================== ==========================================
Ingress, return     bit time 1,667 ps. Each lane is centred by its DELAYF    lane skew 2 bit times, jitter of a lane
lanes               (128 taps of 25 ps) and slipped in whole bits, so static against its forwarded clock 300 ps peak
                    skew costs no margin. The IDDRX2F setup and hold window  to peak, clock offset ±300 ppm, DELAYF
                    (688 ps) and the jitter leave a window of 679 ps, and    step 25 ps
                    the sampling point keeps 314 ps on each side
                    (*Derivations, Receive eye*)
Egress lanes        the clock leaves edge-aligned through the same ODDRX2F   the bridge centres each lane and absorbs
                    path as the data, and the bridge centres it               2 bit times of skew
Pause               62 link cycles from the threshold crossing to the last   packet engine sampling delay 16 link
                    start code that can still be sent. This design and the   cycles
                    board get 46 cycles (307 ns)
Link-ready, train   levels, synchronized by two flops on the receiving       none
request             clock. A change must last 3 cycles of that clock
Board reset         low for at least 3 oscillator cycles (120 ns)            none
Flash               12.5 MHz clock, 40 ns half period against the flash's    flash clock-to-output at most 8 ns, board
                    clock-to-output, board delay and input setup             delay at most 2 ns
=================== ======================================================== ==========================================

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where timing decides between two outcomes, both are legal and the
testbench's reference model must accept either, within the bound given.

======================================== =======================================================================
Requests                                 Outcome
======================================== =======================================================================
A page post and a descriptor of one      Admission takes flushes, posts and descriptors one command at a time,
queue                                    one every 5 packer cycles, and each command sees the result of the one
                                         before. A due flush goes first. A descriptor goes before a post that
                                         waits with it, also when both arrive in the same cycle, and the post
                                         then goes next, so it waits behind at most one descriptor. While no
                                         flush is due, a post takes effect within 1 µs of the last byte of its
                                         message at the return-link pins. Each flush due at the same time adds
                                         53.3 ns, at most 54.6 µs for 1,024 flushes. A packet that reaches the
                                         ingress pins after the post has taken effect sees the page, and an
                                         earlier one may be accepted or dropped.
A flush and a waiting descriptor of the  The flush goes first. The descriptor waits while its queue has a flush
same queue                               request anywhere in admission, and its op is computed afterwards, so
                                         the packet starts at byte 0 of the next line and its page space is
                                         checked as it then stands. Admission never replaces or withdraws a
                                         packet op that it has presented.
A flush of a queue with a packet or drop Admission drops the flush. The packet completes the partial line, and
op in flight (from issue to              its own tail gets a new stamp one cycle after its ``done_valid``.
``done_valid``)
A flush of a queue that the packer       The flush is held aside in one slot until the packer no longer reports
reports busy, with no op of that queue   the queue busy, and the flushes of other queues go on. If an op of the
in flight                                queue is issued meanwhile, the held flush is dropped.
A flush op and a packet op of one queue  The packer parks a flush whose queue has a packet op waiting in its
at the packer                            descriptor slot or streaming, runs it after that packet, and takes no
                                         packet op while the flush is parked. A flush and a packet op taken in
                                         the same cycle run flush first.
A flush that finds offset 0              Admission sends no op, clears the timer and counts a stale flush. A
                                         flush op at offset 0 that reaches the packer is taken and ignored.
A second flush of a queue                A queue has at most one flush request in admission. The scanner pushes
                                         no request for a queue whose request is queued, taken, held or
                                         evaluated within the last 16 cycles, or whose timer clear is not yet
                                         visible to it.
A queue config write while the queue has The write is in force in the table at once. Ops already issued are
a packet in the pipeline                 placed and completed normally, and an evaluation past its read stage
                                         uses the old value. A packet that reaches the ingress pins 1 µs or
                                         more after the bridge receives the write ack sees the new value, and
                                         an earlier one may see either. A disabled queue's partial line is
                                         still flushed by its timer.
A commit during traffic                  The ten global settings go to each port in entry order, page size
                                         first and completion size last, one control cycle apart, and reach the port
                                         over about 20 packer cycles. Each takes effect as it arrives, except
                                         the four timeouts, which take effect together with the lead. Every
                                         intermediate combination keeps the flush and ring guarantees, so the
                                         order is free. A packet that reaches the ingress pins 1 µs or more
                                         after the bridge receives the commit's write ack sees the whole new
                                         set. A partial line that exists when its timeout changes is sent by
                                         the later of its old and new deadlines.
A read of a statistics counter while it  The read returns the latest held copy, at most 0.2 µs old. It is never
counts                                   torn and never lower than an earlier read, modulo 2\ :sup:`32`.
A read of a queue's accepted or dropped  The port answers within 4 packer cycles of the request and returns the
count while a packet of the queue is     count either before or after that packet, never a mix of the two.
evaluated
A post to a full slot                    Rejected and counted in the port's rejected posts. Neither slot changes
                                         and no release is sent.
Two posts in flight to one queue         They are applied in the order of their return-link sequence numbers. The
                                         first fills the empty slot it finds, and the second fills the other or is
                                         rejected.
Posts to different queues or ports       Independent. The order between ports is free.
A reservation and the next admission     The ring's room bit follows a reservation in the next cycle, and
check of the ring                        admission evaluates at most one descriptor every 5 cycles, so every
                                         check sees the reservations before it.
A ring head write while admission checks Admission uses the room as it stood, so a packet may be dropped for lack
the ring                                 of a slot that the write frees. The writer checks the ring again after
                                         the write and updates its room, and later packets see that.
A ring head write that would make the    Ignored by the writer, although the write ack reports OK. A read of
used entries exceed the ring size        RING_HEAD returns the head in use.
A completion joining a line as its ring  The completion joins first. The pad command that the expiry brings
timer expires                            checks the line again with the new counts, and returns its token if the
                                         line has filled or closed meanwhile.
A ring head write while an expiry is     The ring is searched again after the write, and its next pad command
pending                                  checks the padding on the new free count.
Two ports asking for a padding token     Both are granted while two tokens are left. With one token the ports
                                         are granted in turn, so neither waits for two tokens of the other.
A table 0 entry 9 write and a busy port  The entry is taken only through the size switch's idle check. Equal to
                                         the size in force it changes nothing, and differing on a port with an
                                         enabled ring or completion work it is ignored and counted as an
                                         internal check failure.
A ring size write while the ring is in   The write sets the ring's head and tail to 0 and clears its reservations
use                                      and interrupt state. Change the size only while no enabled queue maps to
                                         the ring, no completion for it waits, and the interrupt for its last line
                                         has been seen.
A ring base write while the ring is in   The new base applies from the next line that the writer sends for the
use                                      ring. The producer index does not move.
Ring-table writes close together         The writer queues four. A write that finds the queue full is lost and
                                         counted as an internal check failure.
Two register requests                    Served one at a time in return-link sequence order. A request is not
                                         taken until the response to the one before has been handed to the
                                         egress (see Registers).
A per-queue or per-ring access and a     The control block sees a packer reset 40 to 60 ns after the ports enter
packer reset                             it. An access that it takes after that point is answered PORT_RESET and
                                         changes nothing. An access that it has already sent on the port bus is
                                         held wherever the reset meets it and completes after the reset. A write
                                         then takes effect and is answered OK, and a read returns the value in
                                         force. A write is never answered OK before the port has taken it. The
                                         answer limit of 1,024 control cycles counts only cycles outside a packer
                                         reset, so a reset never turns an access into TIMEOUT. A commit is still
                                         checked and applied, and the active set is sent to the ports when their
                                         reset ends.
Completions of different queues in one   Written in the order of release, which is the order in which their
ring                                     packets' last lines leave the port's line stream (see *Receive packer
                                         specification, Completions*). Packets of one queue keep their order.
An interrupt and the completion lines    The lines are accepted by the bridge first. The interrupt frame is first
that it announces                        sent after the ACK that covers the last of them has reached the egress,
                                         in a later link packet.
A register request and a control reset   A request that reaches the request FIFO while the control domain is in
                                         reset waits there and is served normally in the first cycle after the
                                         reset. A request taken before the reset whose response has not reached
                                         the egress gets no response, and the bridge must repeat it. A
                                         per-queue or per-ring access cut off by the reset can still be answered
                                         by its port after the reset. Each access carries a sequence bit that
                                         the reset does not clear and that comes back with its answer, and the
                                         control block drops an answer whose bit is not that of the access it
                                         waits for. A later request therefore never takes the answer of an
                                         access that the reset cut off.
A register request while egress credit   The response is a frame, so it waits for credit like every other frame.
is used up                               Page posts and link status need no credit and keep flowing. Up to 14
                                         responses wait, 13 in the egress and one in the register block, and
                                         later requests then wait in the return link's request FIFO of 16
                                         entries. Once that FIFO is full, every sequenced message, page posts
                                         included, is refused until credit returns.
Frames of different streams              The order between streams is free. Within a stream it is never changed,
                                         and a completion line waits while a line stream or the control stream
                                         has a frame.
A page release and a new post for that   The bridge posts into the slot only after it has received the release, so
slot                                     the post always finds the slot free.
A commit that changes the completion     Each port decides against its own state in one cycle. A packet that
size and a packet of a ring that was     was accepted before its ring's size write and whose completion was not
just disabled                            yet in a closed line is not kept waiting. A completion that reaches the
                                         writer after the write is discarded and counted (port counter 22), and
                                         one in the open line is lost with the line that the write clears. A
                                         reservation, event or closed line still in the port makes it refuse,
                                         and the commit is answered REFUSED with error code 11. A packet that
                                         reads the room bit after the disable is dropped and counted. A 16-byte
                                         entry is never written into a ring set up for 8-byte entries, nor the
                                         reverse.
A packet that ends just before its       A packet that has not been committed when the link reset is taken is
forwarded clock stops                    discarded with the cut packet, and *Receive packer specification,
                                         Quiesce, reset and resume* gives how it is counted. The reset is taken
                                         only after the clock returns, so this covers a packet whose CRC word
                                         ended at the pins up to 43 ns before the clock stopped (*Derivations,
                                         Packets near a link event*). Lost framing and a board reset lose no
                                         packet that had ended at the pins before them, and a PLL lock loss one
                                         that ended up to 2.5 ns before it.
======================================== =======================================================================

.. include:: registers.rst
