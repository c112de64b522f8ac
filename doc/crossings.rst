Clock crossings
===============

Every signal that passes between clock domains goes through one of four
mechanisms, and none passes any other way.

* A two-flop synchronizer (``rxp_sync``) carries a level, a toggle or a Gray
  count that moves by at most one per source cycle.
* An asynchronous FIFO (``rxp_async_fifo``, ``rxp_return_fifo`` and the
  ingress packet FIFO) carries entries, with Gray-coded pointers.
* The egress frame FIFO (``rxp_egress_frame_fifo``) carries 9-word frames, and
  its Gray counts move by one per whole frame.
* A held-value handshake (``rxp_cdc_value``) carries a value that can jump,
  such as a cumulative count, which the source holds still until the
  destination has taken it. The lane records cross the same way, but the link
  holds the record itself, so ``rxp_record_copy`` has only the destination
  half and sends its acknowledgement back to the link.

Packet commits cross as descriptors and cumulative counts as held values,
because a Gray-coded value that jumps can be sampled mid-change. Cumulative
counts may be seen up to their lag late, and never out of order.

A link writes its lane records only when a training attempt ends, and only
once the copy of the last record has been acknowledged. The records (the
widest run, edges and slip of each lane) stay unchanged until the next
attempt's descent, which waits for that acknowledgement as well, so the
control domain always takes a record that is standing still. The
acknowledgement returns through a two-flop synchronizer in the link domain.
An attempt ends at least 10 µs after the one before it, except that a pattern
that breaks after link-ready rewrites the result of the same attempt, which
then waits for the acknowledgement of the first copy. A record therefore
reaches the lane registers at most 9 control and 5 link cycles (0.22 µs)
after its attempt ends, and 5 control cycles and 1 link cycle after it when no
copy is under way. The forwarded-clock counters of
the clock readouts use the synchronized toggle of
``control.guards[i].guard.sync_toggle`` and need no crossing of their own.

Crossings
---------

The lag is the longest time from a change at the source to its use at the
destination, as derived in *Derivations, Clock-crossing lag*. Instances are
named by their path below ``rxp_top``. Here *p* is the port, *i* the link (0
and 1 ingress, 2 return) and *s* the egress stream (0 and 1 the port lines, 2
and 3 the port completion lines).

============================================== ============ ============ ========================================== ====== ============
Instance                                       From         To           Mechanism and contents                     Bits   Lag
============================================== ============ ============ ========================================== ====== ============
``g_ingress[p].link.fifo.data_memory``         ingress *p*  packer       packet data, block RAM of 2,048 words,     64     covered by
                                                                         read only up to the end pointer of a              the
                                                                         fetched descriptor                                descriptor
``g_ingress[p].link.fifo.desc_memory``,        ingress *p*  packer       descriptors (queue, length, hash, end      69, 9  60 ns
``...fifo.sync_desc_write``                                              pointer), 256 entries, Gray write count
``g_ingress[p].link.fifo.sync_read``           packer       ingress *p*  Gray data read pointer, for the free       12     44 ns
                                                                         count and pause
``g_ingress[p].link.fifo.sync_desc_read``      packer       ingress *p*  Gray descriptor read count, for room       9      44 ns
``g_port[p].packer.sync_pause``                ingress *p*  packer       pause level, counted by the packer as      1      21 ns
                                                                         the port's pause time
``ret_link.g_post[p].post_fifo``               return       packer       page posts (queue, page frame number), 16  46     49 ns
                                                                         entries
``ret_link.request_fifo``                      return       control      register requests (write, tag, data,       57     87 ns
                                                                         address), 16 entries
``ret_link.status_cross``                      return       egress       held value of the bridge's link status     33     80 ns
                                                                         (seen, credit limit, NAK count, ACK)
``ret_link.ack_cross``                         return       egress       held value of the return NAK count and     12     80 ns
                                                                         expected sequence number
``egress.g_lines[p].line_fifo``                packer       egress       frame FIFO of port *p*'s lines, 512        65, 8  64 ns after
                                                                         words, Gray frame counts both ways                the last
                                                                                                                           word of a
                                                                                                                           frame
``egress.completion_fifo``                     packer       egress       frame FIFO of the completion lines of both 65, 8  64 ns after
                                                                         ports, 512 words, Gray frame counts both          the last
                                                                         ways                                              word of a
                                                                                                                           frame
``egress.pctl_fifo``                           packer       egress       page releases and interrupts of both       64     31 ns
                                                                         ports, 16 entries
``egress.cctl_fifo``                           control      egress       register responses, 8 entries              64     40 ns
``egress.g_accepted[s].crossing``              egress       packer       held value of the accepted frame count of  32     112 ns
                                                                         stream *s*
``egress.tx.train_synchronizer``               pin          egress       training request level                     1      20 ns
``control.ports[p].bus.commands``              control      packer       port-bus commands (sequence bit, write,    58     63 ns
                                                                         table, entry, 42 data bits), 16 entries,
                                                                         then a register
``control.ports[p].bus.answers``               packer       control      port-bus answers (sequence bit, read data  43     81 ns
                                                                         or zero for a write), 4 entries, one
                                                                         access outstanding
``control.cross_in0``, ``cross_in1``,          ingress 0,   control      held value of the unit's eight statistics  256    187 ns
``cross_ret``, ``cross_eg``                    1, return,                counters
                                               egress
``control.record_in0``, ``record_in1``,        link *i*     control      held value of the link's lane records      243,   187 ns
``record_ret``                                                           (result, attempts, and per lane the        243,
                                                                         widest run, edges, slip and fault), with   69
                                                                         its request toggle (``to_dst``)
``g_ingress[p].link.align.sync_acknowledge``,  control      link *i*     acknowledgement toggle of the lane record  1      20 ns
``ret_link.align.sync_acknowledge``                                      copy
``control.sync_pk_reset``                      packer       control      packer domain reset level                  1      60 ns
``control.sync_held``                          packer       control      page held by a queue of each port          2      60 ns
``control.sync_lock``                          oscillator   control      both PLLs locked                           1      60 ns
``control.guards[i].guard.sync_toggle``        link *i*     control      forwarded clock divided by 16              1      60 ns
``control.guards[i].guard.sync_framing``       link *i*     control      lost framing as a toggle, made in the link 1      67 ns
                                                                         domain inside the guard
``control.guards[i].guard.sync_ready``         link *i*     control      link-ready level                           1      60 ns
``g_ingress[p].reset_link``, ``reset_ret``     control,     link         link reset from supervision, the reset     1      4 link
                                               oscillator                sequencer or a lock loss                          cycles
``reset_pk``, ``reset_ctl``, ``reset_eg``      oscillator   packer,      domain reset request of the sequencer      1      4 cycles of
                                                            control,                                                       the domain
                                                            egress
``clocks.sync_lock``                           PLL_TX,      oscillator   LOCK outputs                               2      120 ns
                                               PLL_SYS
``clocks.sync_board``                          pin          oscillator   board reset level                          1      120 ns
============================================== ============ ============ ========================================== ====== ============

The asynchronous FIFOs and the frame FIFOs keep their pointers and counts
through every reset, and a side in reset neither takes nor offers a transfer.
A crossing therefore keeps its place through a reset of either side. The
handshake toggles are not reset either. No crossing carries a reset as an
asynchronous clear. Every reset is synchronized into its domain by
``rxp_reset_sync`` (three flops) and applied on the domain's own edge.

Two synchronizers take a level that is formed by logic rather than straight
from a flop. The link reset request is the OR of the supervision reset, the
sequencer request and the lock loss, which only adds a reset. The lock flag of
``control.sync_lock`` is a compare of two synchronized bits. The page-held
level of ``control.sync_held`` comes from a flop in admission that registers
the compare of its count of queues holding a page, so it cannot pulse while
the count changes.

Route bound
-----------

The release check ``scripts/check_crossings.py`` reads the routed timing
report of nextpnr and looks at every net whose source and destination are
clocked by different clocks. Each one must end at the first flop of a
synchronizer (``meta``) or at the capture register of a held-value handshake
(``dst_reg``), or come from a dual-clock distributed memory, and its routed
delay must be at most 5 ns. A memory source is recognized only by the whole
name of a distributed RAM slice of an array named ``storage`` or ``memory``
(``<array>.<row>.<column>$DPRAM_COMB<n>`` or ``$RAMW_SLICE``), so a register
whose name merely contains such a word is judged as a register. In the routed
design no crossing comes from a memory slice, because nextpnr times the read
of a distributed RAM from its read address, in the reading clock. The bound
is below the shortest destination period (6.67 ns), so the bits of one Gray
count or one held value never arrive a cycle apart. The check fails if it finds no crossing at all, and pins have
no bound because their source has no clock in the design.

The block RAM crossings (the ingress packet and descriptor memories and the
egress frame FIFOs) have no routed net between the two clocks. The reader
takes an entry only after the pointer or count that covers it has crossed,
which is at least two read cycles after the write.

Ingress clock names
-------------------

The routed report names the two ingress clocks ``clk_in[0]`` and
``clk_in[1]`` (or ``clk_in0`` and ``clk_in1``), and the timing summary gives
each port the figure of the clock named for it. The crossing check and the
timing check of every seed therefore confirm that the names follow the ports.
Every cell under ``g_ingress[p]``, ``control.cross_in``\ *p* and
``control.guards[p]`` that runs on an ingress clock must run on the one named
for port *p*, and each of the two clocks must carry cells of its own port, or
both checks fail. An unpacked clock array that synthesis flattens in reverse
gives exactly this failure, with every cell of port 0 on ``clk_in[1]``.
