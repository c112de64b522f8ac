Design review
=============

The plan (*Receive packer architecture*) was reviewed before any design work by
working concrete cases through it. Every fault that a case showed is listed
below with the fix that the design now carries and the test or run that
covers it. The DR rows come from that review, the R2 rows from a second one,
and the S rows were found while the sizes in *Derivations* were worked out.
The V rows are faults that top-level verification and the rate runs found
later, and the changes they brought were checked against their own cases in
the same way. The CR rows come from the review of the change to 16-byte
completions with a flow hash, held on that section of the plan before any
design work on it. The LR rows come from the review of release 1.2
(completions at low load and the bring-up readouts), held in the same way on
that section of the plan. Where the design answers a CR or LR row differently
from the plan, the Fix column says how.

Tests are named as follows.

* A unit testbench step is written as the unit's folder under ``tb/unit``
  and the name that the testbench prints for the step (``cpl: other rings
  continue``). Each folder's ``run.sh`` builds and runs the testbench.
* A model run is the ``model/Makefile`` target, with the counterexample
  file of ``tests/cases`` where one exists.
* An out-of-context run is its record in ``runs/``.
* A top-level test is written as ``top:`` and its name in tests/full.list,
  which ``scripts/run_tests.py --list full`` runs. A test named in
  tests/known_failures.list fails today, and its row is not covered until it
  passes.
* A test written as pending does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Data line 100, the only line of packet X, waits while flushed tails 102
       and 103 go first. A single accepted count reaches 101, and X's
       completion is released before line 100 is sent.
     - high
     - A port's data lines and flushed tails form one stream that is never
       reordered, with one accepted count per stream. Interrupts follow the
       completion-line count.
     - ``top: flush_stalled_egress``, ``top: irq_by_count``, ``cpl:
       completion released only after lines_accepted passes it``, ``egress:
       end``
   * - DR-2
     - A commit moves the committed pointer from 240 to 258. Sampled in Gray
       code mid-change it reads 271, so 13 uncommitted words are taken as a
       packet. A count stepping by 8 fails the same way.
     - high
     - Gray counts move by one per source cycle, or per whole frame in the
       egress frame FIFOs. Commits cross as descriptors and counts as held
       values, each listed with its lag, and every routed crossing is
       bounded at 5 ns.
     - ``top: drift``, ``scripts/check_crossings.py`` on the routed seed
       (``make pnr``, runs/full_pnr.md)
   * - DR-3
     - At bring-up the host posts 4,096 pages, but no frame exists to carry
       the return ACK, so the bridge stops at its 255-message window. Zero
       credit likewise stops the trailer that would carry new credit.
     - high
     - ACK, NAK and credit travel unsequenced. Control-only link packets go
       out 32 cycles after a change of the return ACK and every microsecond,
       and both transmitters have a replay timer.
     - ``make model`` (link), ``tests/cases/model_control_only_sequence.txt``,
       ``tests/cases/model_lost_final_packet.txt``, ``egress: zero credit``,
       ``egress: lost final packet``, ``top: bringup_posts``,
       ``top: zero_credit_posting``, ``top: egress_lost_final``
   * - DR-4
     - A tail behind a 9,216-byte packet of another queue waits 12.3 µs, then
       a link packet and a replay, against a 5.5 µs timeout. A one-EBR timer
       store sweeps in 5.46 µs, not 2.73 µs.
     - high
     - Timer stamps in two EBRs per port, flushes between the words of a
       streaming packet, a stale flush does nothing, and the scanner fires
       early by a derived lead (sized again under S-1 and S-4).
     - ``packer: flush inside a long packet``, ``admit: flush at timeout minus
       lead``, ``admit: stale flush does nothing``, ``top:
       tail_behind_jumbo``, ``top: timer_flush_min``
   * - DR-5
     - With 256 rings at full load and a 20 µs ring timer, every completion
       goes out in a line of its own, which needs 143 % of the egress link.
     - high
     - The ring timer must be at least active rings × 2.32 ticks (95.0 µs for
       256 rings), which also makes room for one interrupt per line (V-11).
     - ``ctrl: validator`` (593 ticks refused and 594 taken with 256 rings),
       ``top: reg_validator``, rate runs ``rate_spread_64`` and
       ``rate_spread_65`` (``make rate``, runs/rate.md)
   * - DR-6
     - A ring has one free slot and admission accepts packet p. The ring
       timer then pads the open line, and p's completion overwrites 8
       unconsumed entries or blocks all 128 rings.
     - high
     - Each ring counts reserved completions. Admission needs a slot beyond
       them and beyond the empty slots of a line whose expiry waits, and the
       timer pads only if the free slots less the reserved ones cover the
       empty slots.
     - ``cpl: nearly full ring with a pending completion and an expiring
       timer``, ``cpl: other rings continue``, ``cpl: ring room follows each
       reservation exactly``
   * - DR-7
     - A forwarded clock stops for 1.5 µs, under the 2 µs monitor window, and
       returns at a new word phase. Every header then fails, and on the return
       link pages and register access stop for good.
     - medium, high on the return link
     - The monitor window is 200 ns, and lost framing takes the same reset and
       retrain path as a lost clock.
     - ``ctrl: links``, ``ingress: bad header CRC-8``, ``ret: three and four
       bad CRCs``, ``top: ingress0_short_gap``, ``top: ingress1_glitch``,
       ``top: return_short_gap``
   * - DR-8
     - Bank 3 has 8 A/B pairs, not 9, because ball T16 has no B pin.
     - low
     - The egress uses all 17 A/B pairs of the right side, and the return
       clock uses PCLKT3_0.
     - ``make pins`` (``scripts/check_pins.py``)
   * - DR-9
     - The packer's worst size was taken as 64 bytes, while 65 bytes costs the
       plan's packer one more cycle (10 cycles, 61.5 %).
     - low
     - Rate runs include 65-byte traffic. The packer is limited by its line
       output and needs 9.00 cycles for a 65-byte packet.
     - ``packer: rate``, ``top: size_65``, rate runs ``rate_burst_65`` and
       ``rate_spread_65`` (``make rate``, runs/rate.md)
   * - DR-10
     - The tracker, the timer stamps and the egress line FIFOs need more EBRs
       than estimated.
     - low
     - The budget is tracked, and the synthesized units come to 142 EBRs of
       208.
     - ``runs/ooc_packer.md``, ``runs/ooc_port.md``, ``runs/ooc_egress.md``,
       ``runs/ooc_control.md``, ``runs/ooc_timing.md``, whole-design
       synthesis and place and route (runs/full_pnr.md)
   * - DR-11
     - A return-link reset clears a credit count of 0x9C4 to 0 and grants
       1,596 false credits.
     - medium
     - No cumulative count is cleared by the reset of one domain.
     - ``egress: egress reset``, ``ret: link reset in mid-traffic``, ``top:
       return_clock_loss``
   * - DR-12
     - A page-size change while a queue holds a page puts that queue past its
       new page end.
     - low
     - The validator refuses the commit.
     - ``ctrl: validator`` (error code 3 with a page held)
   * - DR-13
     - PLL_TX can lose lock unseen, because the monitors run on its output.
     - low
     - A sequencer on the oscillator clock watches both LOCK outputs, and a
       lock loss asserts every link reset.
     - ``ctrl: links`` (lock loss asserts every link reset), ``top:
       pll_lock_loss``
   * - R2-1
     - Queue A streams a 9,216-byte packet. Queue B's packet waits at offset
       20 with its store read issued, and B's flush slips in between A's
       lines. B's packet then writes line L twice or repeats its 20 bytes.
     - high
     - A descriptor waits while its queue has a flush request, so its op is
       computed after the flush. The packer parks a flush whose queue has a
       packet op taken, and admission drops the flush of a queue with a
       packet op in flight.
     - ``make model`` (packer), ``tests/cases/model_flush_before_start.txt``,
       ``admit: flush before a waiting descriptor of the same queue``,
       ``admit: a descriptor waits for the due flush of its queue while the
       packer is ready``, ``packer: forwarding and parking``
   * - R2-2
     - A payload holds an idle word, a start code and a valid header for queue
       5 with 64 bytes and a good CRC-32. A bit error in the outer header sends
       the receiver hunting, and it accepts the inner packet, which the packet
       engine never sent.
     - high
     - The first bad header is lost framing, and the link retrains before it
       accepts another packet.
     - ``ingress: embedded packet, damaged outer header``, ``top:
       ingress_errors``
   * - R2-3
     - An asynchronous link reset near a clock edge glitches the load enable
       of the surviving expected sequence number 7Fh, which becomes FFh. After
       retraining every replayed message is refused.
     - high
     - Every reset is synchronous to its domain, and a stopped clock changes
       no state.
     - ``ret: link reset``, ``ingress: link reset in mid-packet``, ``top:
       return_clock_loss``, ``top: reset_packer``, ``top: reset_control``,
       ``top: reset_egress``
   * - R2-4
     - An open ring line holds 3 completions and its 5 empty slots are the
       only free ones, with 1 reserved. The timer declines to pad, the
       reserved completion joins, and nothing checks again when the host frees
       slots, so 4 completions are never reported.
     - high
     - An expiry stays pending, and the padding check repeats when a
       completion joins the line, after every ring head write and at each
       scan.
     - ``cpl: a completion joins the held line``, ``cpl: the held expiry
       completes when the host frees slots``
   * - R2-5
     - One 9,216-byte packet waits in the FIFO with no egress credit while a
       second one arrives. Without an agreed stopping point the FIFO needs
       18,432 bytes of 16,384, or the engine stops mid-packet and the CRC
       fails.
     - high
     - Pause stops the packet engine at a packet boundary within 16 link
       cycles (assumed) and rises below 1,184 free words, with a loop budget
       of 62 link cycles.
     - ``ingress: pause threshold``, ``ingress: pause with maximum-size
       packets``
   * - S-1
     - With four timeout registers, partial lines made up to 750 µs apart fall
       due within 34 µs. The 2,048 tails of both ports need 124.6 µs of link
       time, and a lead sized for one sweep's flushes sends the last about
       64 µs late.
     - high
     - The lead covers every partial line. The packer takes waiting flushes
       ahead of the next word, completion lines yield to the line streams,
       and a line FIFO holds at most 512 words.
     - ``ctrl: validator`` (lead against the spread of the timeouts), ``top:
       flush_storm``, ``top: reg_validator``
   * - S-2
     - An egress reset cuts a link packet off mid-frame. With no line coding
       the bridge cannot tell where the next link packet starts, and can stay
       out of step.
     - high
     - Idle words follow the cut, the bridge drops a link packet that has an
       idle word where a header or trailer is due (assumed bridge
       behaviour), and the NAK or the replay timer resends the cut packet.
       The transmitter starts no replay of its own.
     - ``egress: egress reset``, ``egress: training``, ``top: reset_egress``
   * - S-3
     - A packer reset that clears the pipeline leaves the packet in progress
       with its write point, page slot and ring slot already moved. Its host
       lines are never written and an earlier packet's completion waits
       forever.
     - medium
     - The packer and admission hold their state through a reset and carry
       on when it ends.
     - ``packer: reset in mid-traffic``, ``admit: reset at each stage of an
       evaluation, first access after reset``, ``cpl: reset in mid-traffic
       keeps the rings, first access after reset``, ``top: reset_packer``
   * - S-4
     - A queue's partial line falls due while a packet of the queue is in
       flight behind three 9,216-byte packets of other queues. Admission
       drops the flush, and the line leaves only with the first line of that
       packet, 41.3 µs later.
     - high
     - The lead charges the three packets at the contended link's rate and
       adds the scanner, admission and egress fetch terms, 1,253 ticks, and
       the minimum lead is set to 1,260 ticks (201.6 µs).
     - ``top: tail_in_flight_behind_jumbo``. The top level can place at most
       one whole 9,216-byte packet ahead of the waiting packet, because an
       op is issued only for a packet whole in the FIFO and pause holds the
       FIFO near 864 words, so the test builds that case; the lead still
       charges three (runs/review_cases.md).
   * - S-5
     - The receive-eye budget took the 640 ps window of the vendor's centred
       x2 receive example, but the same note gives 688 ps for its aligned
       example, and a trained lane sits in neither fixed configuration. With
       688 ps and 300 ps of jitter the good window is 679 ps, not 727 ps, and
       the margin each side of the sampling point 314 ps, not 338 ps.
     - low
     - The budget and the testbench's IDDRX2F model take the wider window.
       Training still locks up to 729 ps of jitter. The DELAYF step stays
       assumed at 25 ps, and the budget holds for any step from 19 to 67 ps.
     - runs/receive_eye.md, ``top: lanes_high_taps``,
       ``top: lanes_eye_closed``
   * - V-1
     - The completion writer's event store holds exactly 512 events. Its
       9-bit pointers are then equal, the store reads as empty, and the
       writer, the packer and both ports stop for good with pause high.
     - high
     - The store's output valid follows its entry count.
     - ``cpl: a full event store drains once its lines are accepted``, ``top: reg_counter_live``, ``top:
       pause_partial_lines``, rate run ``rate_burst_64``
   * - V-2
     - At 64 bytes the writer places 5.30 completions a µs against 5.86
       arriving, because spare-slot ring scans take its single closer slot
       just before each place, so a long burst fills the event store.
     - high
     - Spare-slot scans wait while a released completion does. Scans that
       fall due still sweep the rings in about 28 µs under load.
     - rate runs ``rate_burst_64`` and ``rate_spread_64`` (runs/rate.md)
   * - V-3
     - A packer reset arrives while a line frame is half written. The egress
       frame FIFO rewinds the partial frame, while the packer continues it
       after the reset, so the bridge receives a frame with no header.
     - high
     - The frame FIFOs and the completion-line merge keep a partial frame
       through a packer reset.
     - ``top: reset_packer``, ``egress: end``
   * - V-4
     - A queue-config write leaves the control FIFO two packer cycles before
       a packer reset. It meets the units in reset and is ignored, but it
       has already been answered OK.
     - high
     - The port answers every table command, and the control block answers
       from that answer or with PORT_RESET. The registers on the way hold
       their contents through the reset.
     - ``top: reset_port_bus``, ``ctrl: port-bus access against a packer reset``
   * - V-5
     - The bridge's ACK of link packets n and n + 1 reaches the egress two
       cycles into a replay from n. The replay still resends n + 1 and every
       later packet, which the bridge drops as duplicates.
     - low
     - A replay lead count follows the oldest unacknowledged packet, and at
       a packet boundary the fetch restarts there or the replay ends (rule
       L4 of the link model).
     - ``top: model_replay_pointer``, ``egress: replay pointer``
   * - V-6
     - Eighty packer resets during traffic. An op ends in the cycle before a
       packer reset, its done pulse and a ring reservation are offered while
       the units are in reset, and a partial line is never flushed.
     - medium
     - The done pulse and the reservation are held through the reset and
       offered after it. A lost done had left its op in flight for good, so
       every flush of that queue was dropped and its line never left.
     - ``top: reset_port_bus_traffic``, ``packer: reset at an op end``
   * - V-7
     - A commit lowers a flush timeout less the lead while the lead is
       short. Every tail between the old and the new threshold falls due at
       once, up to 1,024 a port, which only the full lead covers.
     - high
     - A set that lowers a threshold needs the full lead in itself, in the
       active set and in the last set sent to the ports, and a short lead is
       refused for 1,320 ticks after it. New timeouts take effect only with
       the lead that follows them.
     - ``ctrl: flush lead against the timeouts``, ``admit`` mutant
       ``threshold_without_lead``, ``top: timer_flush_short``
   * - V-8
     - A control reset cuts off a per-queue read after it was sent. The port
       answers it late, after the next per-queue request on that port has
       sent its own access, and that request returns the old entry.
     - medium
     - Every port-bus access carries a sequence bit that no reset clears,
       the answer returns it, and the control block takes only the answer
       of the access it waits for. A new access waits while an answer is
       owed.
     - ``ctrl: port-bus access cut off by a control reset``,
       ``top: reset_control_port_answer``
   * - V-9
     - A packer reset begins while a timer-scanner row is being read. The
       read registers keep loading during the reset, so after it the row is
       checked against the next row's stamps. A queue is flushed early and
       a due queue waits a sweep.
     - low
     - The scanner's table read holds through the reset with the stages
       behind it.
     - ``top: reset_packer_scanner``
   * - V-10
     - The golden image at 0x400000 can be locked only with the complement
       setting of the flash. The quad-enable write of status register 2
       (0x02) clears the complement bit, so the lock moves to
       0x000000..0x3FFFFF. Flash code in any later image can then erase the
       golden image, and every update is refused by the flash.
     - medium
     - The golden image moves to 0x800000, where the plain upper-half lock
       (BP2..BP0 = 110, TB = 0, CMP = 0) covers it and the jump command. The
       engine refuses writes of status register 1 and writes of status
       register 2 that set CMP or SRL. The manufacturing image is built and
       parsed by ``make flash``.
     - ``top: flash_lock``, ``top: flash_withdraw_update``,
       ``make flashcheck``, runs/boot_flash.md
   * - V-11
     - At an interrupt count of 1 every completion line carries an interrupt
       frame. With every ring padding a line at the old floor of 1.92 ticks a
       ring, the egress needs about 151.6 M words/s of its 150 M at full load,
       and the ports pause about 1 % of the time at a legal setting.
     - medium
     - A ring sends at most one interrupt per completion line, and the ring
       timer floor now counts it: 2.32 ticks a ring, 594 ticks for 256 rings.
       The rate runs check that no run sends more interrupts than completion
       lines.
     - ``ctrl: validator``, rate runs ``rate_burst_64_irq_min``,
       ``rate_spread_65_irq_min``, ``rate_burst_64_irq_32``,
       ``rate_spread_65_irq_32`` (runs/interrupt_load.md)
   * - V-12
     - The netlist run marks every committed packet admitted, so its
       admission and commit-order checks were counted as passed although
       they could not fail. A domain reset forced on the netlist by the
       name of its request reaches no flip-flop, because the packer,
       control and egress requests survive only as aliases of the
       sequencer's net.
     - low
     - A check that the netlist cannot make is printed as not run with its
       reason, and the script requires exactly the expected set. The reset
       tests force the first synchronizer stage of the domain, which the
       script checks to be the output of one flip-flop.
     - ``make netlist`` (runs/netlist_resets.md): the seven reset tests,
       ``ingress0_clock_loss``, ``smoke`` and ``smoke_corrupt_host``
   * - V-13
     - On simulation seeds other than 1, ``model_replay_pointer`` and
       ``model_return_duplicate`` did not reach the link-model cases that
       they aim at. Both cases depend on where a return-link slot lands
       against the egress clock, which the seed's clock offsets and trained
       taps set, and the tests reached them only in a narrow phase window.
     - low
     - The tests measure the slot phase and aim each trial from it, and
       retry up to a bound. Where the case is still not reached they fail
       with their original message.
     - ``top: model_replay_pointer``, ``top: model_return_duplicate`` on
       seeds 1 to 16, ``make seeds`` (runs/simulation_seeds.md)
   * - V-14
     - The ring timer floor counts egress words only. With every trickle
       ring padding a line each period at the floor of 594 ticks for 256
       rings, beside one ring that takes most of the traffic, the
       completion writer places fewer completions than arrive at 64 bytes
       and 3 Gb/s a port, and the ports are paused. Nothing is dropped. The
       line close holds the writer's single closer slot until the line
       reader has copied the line's entries, and no completion is placed
       meanwhile.
     - medium
     - Release 1.0 stated the bound and left it open, after a deeper
       queue of lines awaiting acceptance (31 instead of 15) changed
       nothing. The completion writer is now built around a pool of line
       buffers, so a close no longer stops placement (CR-3), and the
       floors are derived again (CR-1).
     - rate runs ``rate_padded`` and ``rate_padded_irq_min`` at 704 ticks
       and their 16-byte and one-port variants (runs/rate_wide.md); the
       release 1.0 record is runs/interrupt_load.md
   * - V-15
     - The bridge's ACK of 16 write acks, each a link packet of one control
       frame, is taken 3 to 7 cycles into a timer replay. The replay still
       resends all 16, the last 38 cycles (263 ns at the bridge) after the
       ACK, because one-frame packets replay every 2 cycles and the
       acknowledgement walk frees one every 4.
     - low
     - Fixed for release 1.2 (row LR-7). The replay records keep each
       packet's start address, and an ACK taken during a replay moves the
       replay to the first packet that it leaves uncovered, so no covered
       resend starts more than 5 cycles after the ACK. In release 1.1 the
       bridge dropped each resend as a duplicate without a NAK.
     - ``top: replay_window_nak``, ``replay_window_timer`` and the planted
       fault ``replay_window_copies``, which must fail
       (runs/replay_window.md)
   * - V-16
     - ``rate_padded`` at 704 ticks on the line-buffer writer: 28 % of the
       ring-timer expiries were held at least once, because the padding
       waited while admission held any packet of the port, about one
       cycle in four at 5.86 M packets/s. A held expiry waits for the next
       scan, so 7 % of the trickle completions joined a line that had
       already expired, and the run built 93 % of its padded lines
       (0.840 a µs for 0.903 trickle completions a µs).
     - medium
     - Admission shows the rings of the packets that hold a padding, and
       the writer holds only the padding of those rings. The size switch
       still waits for any held packet. The rate runs space a trickle
       ring's completions by the ring timer and one sweep of the ring
       scan under full load, so that each leaves in a padded line of its
       own.
     - the load check of ``rate_padded`` and its variants (runs/rate_wide.md),
       the hold steps of the ``cpl`` and ``admit`` unit testbenches
   * - V-17
     - With a forwarded clock stopped from power-up, the lane alignment's
       link-ready, training and pattern-error flags had no power-up value,
       so link-ready could read high or unknown until the clock started,
       and a trainings-completed counter could read 2 after one training.
     - medium
     - Every lane alignment output starts at 0 in the RTL. The netlist is
       unchanged, because the device starts every flop at 0.
     - ``top: powerup_stopped_ingress0``, ``powerup_stopped_ingress1``
       and ``powerup_stopped_return`` with a random register start, their
       planted cases, and the stopped-clock cases of ``make fourstate``
       (runs/powerup_link_state.md)
   * - V-18
     - ``make pnr`` ended on a bare ``wait``, so a seed whose nextpnr
       failed did not fail the target, and the timing check judged only the
       first report line of each of its seven clocks.
     - medium
     - The target fails on any seed's exit status, and the timing check
       judges every clock line and fails on a clock outside its table.
     - ``make signoffcheck`` (in CI) and the stand-in run of
       runs/signoff_checks.md
   * - V-19
     - The crossing check took a source for a dual-clock memory when its
       name merely contained ``ram`` or ``memory``, so registers named
       ``frame`` or ``param`` passed as memories.
     - medium
     - A memory source is recognized only by the whole name of a
       distributed RAM slice of a ``storage`` or ``memory`` array.
     - ``make signoffcheck`` (in CI), runs/signoff_checks.md
   * - V-20
     - The completion-size procedure wrote RING_SIZE 0 while completions
       still waited, so accepted packets got no completion.
     - medium
     - The procedure waits for every accepted packet's completion and the
       last interrupts before it disables the rings (*Bring-up and
       operation, Completion size*).
     - documents only, no test (known issue 19)
   * - V-21
     - A packet whose CRC word reached the framer in the last link cycle
       before a link reset was discarded and counted nowhere, because the
       reset held off its commit and the framer had already left it. After
       a clock stop this hit stops about 34 to 41 ns after the CRC word.
     - medium
     - The cut-packet event also fires when the reset meets the framer's
       decision cycle, so ingress counter 0 or 7 takes every packet whose
       header reached the framer.
     - ``top: ingress0_stop_sweep`` and ``ingress1_stop_sweep``, the
       ingress unit testbench's reset sweep and its mutant
       (runs/link_reset_count.md)
   * - V-22
     - A scan that watched each DELAYF tap for one settle time instead of
       four passed every test of the CI list. The links still trained, only
       sooner, and no test timed training from below or judged how far a
       widest run reached into the fringe of a jittered eye.
     - medium
     - Tests only. The specification gives the scan's length and the 272
       bits on which a tap is judged (*Receive packer specification,
       Receive lanes*).
     - ``top: lanes_training_time`` and ``lanes_dwell_fringe``, ``ingress:
       dwell per tap`` with its three mutants (runs/training_dwell.md)
   * - CR-1
     - In 8-byte mode at a ring timer near the release 1.0 floor, with one
       heavy ring a port and 254 rings each getting one completion just
       after each expiry, padded lines reach 3.26 M/s. Once the writer no
       longer caps the line closes, the link needs about 103 % of its
       words with the measured excess and an interrupt frame per padded
       line, and the ports pause at 64 bytes.
     - high
     - Both floors are derived again from one baseline, the measured load
       of the full-line run with one interrupt per line, with an interrupt
       frame for each padded line and the tick stated once: 4 T ≥ 11 N with
       8-byte entries (704 ticks for 256 rings) and 2 T ≥ 15 N with 16-byte
       entries (1,920 ticks). The validator checks the floor of the
       selected size, and RING_TIMER resets to 704.
     - rate runs ``rate_padded`` and ``rate_padded_irq_min`` at 704 ticks,
       ``rate_padded_wide`` and ``rate_padded_wide_irq_min`` at 1,920
       ticks (runs/rate_wide.md)
   * - CR-2
     - The floor divides the ring timer among the rings of both ports. With
       128 active rings on port 0 and one on port 1, port 0 pads 2.67 M
       lines/s and needs 3.07 M closes/s with its full lines, above a
       writer target of 3 M/s, while the egress still has room.
     - medium
     - The writer's target is the worst single-port close rate that the
       validator admits in either size, 3.0 M/s with 8-byte entries, and
       it is built for 3.3 M/s while placing 5.86 M completions/s.
     - rate runs ``rate_padded_one_port`` (355 ticks for 129 rings) and
       ``rate_padded_one_port_wide`` (968 ticks) with every active ring
       on port 0, each also at the smallest interrupt settings
       (runs/rate_wide.md); the placement-rate step of the ``cpl`` unit
       testbench, one completion every 16 cycles in both sizes
   * - CR-3
     - Moving a 512-bit line in the cycle that it closes would read 15
       EBRs in parallel a port, and the resource plan counted only the
       33-bit widening.
     - medium
     - Open lines come from a pool of 144 line buffers a port with a free
       list, a close passes a buffer index to the closed-line queue, and
       the device total is recounted (see *Derivations, Resources*).
     - ``make ooc UNIT=completion`` at 125 MHz on three seeds
       (runs/ooc_units.md), the four-seed place and route of run 18
       (runs/full_pnr.md)
   * - CR-4
     - The commit that disables the last ring crosses to the packer domain
       in 60 to 100 ns. A packet admitted in that window reserves a slot,
       and a size commit made before the waiting count returns sees zero.
       Its completion is written as a 16-byte entry into a ring set up for
       8-byte entries.
     - medium
     - The packer domain of each port checks its own state and switches
       only when every ring has size 0, no room bit is set, admission holds
       no packet that has read a room bit, and no reservation, event, open
       line or closed line is left. The plan's single check is answered by
       two port accesses, port 0 first, and a refusal by port 1 sends the
       set in force again, which switches port 0 back.
     - ``top: size_switch_race``, one packet a round swept across the
       last disable and the size commit, and its planted fault
       ``size_switch_race_kept``, which must fail
   * - CR-5
     - The release 1.0 limit of 1.46 M closes/s equals 93.75 MHz / 64
       exactly, so a 64-cycle sweep rather than the closer slot may set it.
     - low
     - A cycle trace of ``rate_padded`` on the release 1.0 writer, taken
       before the rebuild, shows no 64-cycle period. Every placement, ring
       scan and close shared one closer slot, a close held it for 19 cycles
       on average, and the sum came to 63.7 cycles a close. The rebuilt
       writer takes a close off that slot.
     - runs/writer_close_trace.md
   * - CR-6
     - The hash word has no check of its own, so a corrupted hash could be
       delivered, and a start code close to the first could be taken for
       it.
     - low
     - The packet's CRC-32 covers the hash word, and the two start codes
       differ in 20 bits and each from the idle code in at least 19.
     - ``ingress`` unit testbench hash steps, ``top: hash_corrupt_8``
       and ``hash_corrupt_16``, and the planted fault
       ``hash_corrupt_16_intact``, which must fail
   * - CR-7
     - A ring's size in entries covers twice the bytes with 16-byte
       entries, so a ring set up for one size is wrong after a switch.
     - low
     - A switch needs every ring disabled, and every enable clears the
       ring's producer and interrupt state, so the rings are set up again
       after the switch and their enables are checked against the floor
       of the new size.
     - ``top: size_switch_large`` with rings of 2\ :sup:`15` entries
   * - CR-8
     - A fallback to an older golden image brings back map version 1,
       where 16-byte entries do not exist, and a driver that assumes them
       misreads every ring.
     - low
     - VERSION reads 2 and the map only grows. The register chapter and
       the guide tell you to read VERSION before you select 16-byte
       entries and again after a reconfiguration.
     - ``ctrl`` unit testbench register steps, *Registers, Compatibility*
   * - CR-9
     - The spread estimate depends on the ring timer, so a 16-byte run at
       an 8-byte timer would test an illegal setting. The descriptor
       crossing grows by 33 bits, and the size is global, so a switch
       stops both ports.
     - low
     - Every 16-byte rate run names a ring timer legal in 16-byte mode.
       The descriptor FIFO is recounted (*Derivations, Descriptor FIFO*),
       and the guide states that a switch stops both ports' completions.
     - tests/rate.list, every 16-byte run at 1,920 ticks or above
       (runs/rate_wide.md)
   * - LR-1
     - 16-byte entries, both ports at 3 Gb/s of 64-byte packets spread
       over 2,048 queues and 256 rings, ring timer 1 µs. A budget taken
       from burst traffic (94.2 % load) leaves no room for the spread,
       which loads the link more and pads on every ring, so the link
       passes 98 % and the ports pause.
     - high
     - The budget starts from the spread at interrupt count 1 and time 1
       in each size, measured before the design, less a stated reserve for
       flushed tails and register answers (*Derivations, Padded-line
       budget*).
     - runs/padded_budget.md, and the padded-line runs at the smallest
       ring timer in tests/rate.list (``rate_spread_64_min_irq_min`` and
       its 16-byte run, not yet run on the final tree)
   * - LR-2
     - 8-byte entries, all 128 active rings on port 0 at a ring timer of
       352 ticks. Fixed halves of the budget give port 0 1.156 M tokens/s
       for 2.27 M/s of expiries, so the last ring waits 111 µs while port
       1's half goes unused.
     - medium
     - One bucket for the card, reached by both writers through
       registered requests and grants, granted in turn when one token is
       left. Each writer serves its flagged rings in turn, so a flagged
       ring waits at most *N* / *B* + 1 µs.
     - ``cpl: 128 rings expiring together with tokens short``, ``cpl:
       busy rings beside quiet rings at the minimum ring timer`` and
       ``cpl: tokens returned under the busy-ring load``
       (runs/writer_fairness.md), ``top: one_port_rings_8`` and
       ``one_port_rings_16``, and the padded-line runs
       ``rate_padded_one_port_min`` in tests/rate.list (not yet run at
       full length on the final tree)
   * - LR-3
     - A search of one ring a cycle takes 1.37 µs, and "acted on within
       1 µs" cannot hold behind a token wait of hundreds of µs or 256
       interrupts that share one held frame.
     - medium
     - A search of its own reads four rings a cycle from distributed-RAM
       copies of the ring and interrupt deadlines, so every expiry and due
       interrupt is flagged within 523 ns. The token wait and the send time
       of interrupts due together have bounds of their own
       (*Derivations, Interrupts due together*).
     - ``cpl: 64 rings expiring together with tokens short``, ``cpl: 128
       interrupts due together while a frame is held``, ``top:
       tokens_short_8``, ``tokens_short_16``, ``irq_together_8`` and
       ``irq_together_16`` (top-level tests not yet run as a list on the
       final tree)
   * - LR-4
     - A lane with 750 ps of jitter never locks, so a readout that keeps
       only locked results stays empty; a link reset clears the last
       result; a lane select in the link domain never answers for a link
       whose clock has stopped; at a 19 ps step an eye starting at taps 40
       to 51 has no matching edge.
     - medium
     - Every attempt, locked or not, is copied with its status into
       control-domain registers through a held-value crossing that no
       reset clears. The lane select is a control register. The record
       says when no pair of matching edges was seen, and the guide says
       that the training window is an upper bound on the eye.
     - ``ingress``, ``ret`` and ``ctrl`` unit testbench record and ppm
       steps (runs/readouts.md), and ``top: readouts_match``,
       ``readouts_no_lock``, ``readouts_link_reset``,
       ``readouts_clock_stopped`` and ``readouts_before_first``
       (runs/readout_tests.md)
   * - LR-5
     - The search flags a ring in the cycle in which a placement fills
       or reopens its line, so a token would be spent on a line that needs
       no padding.
     - low
     - The pad command checks the line and its expiry again in the
       writer's pipeline, and returns the token in the next cycle when it
       does not pad.
     - ``cpl: a line filled after its expiry was found``
   * - LR-6
     - A budget of 2.312 M padded lines/s exceeds the rounded release 1.1
       rule and spends the margin kept for tails and register answers.
     - low
     - Superseded by LR-1, whose reserve is stated.
     - as LR-1
   * - LR-7
     - The replay records hold only lengths, so skipping 16 covered
       packets after an ACK takes about 16 cycles, and today none is
       skipped at all.
     - low
     - The records keep each packet's start address, and the resend
       bound after an ACK is stated in *Receive packer specification,
       Egress*.
     - ``make model`` (link model with the new rule and its planted
       bug), ``top: replay_window_timer`` and ``replay_window_nak`` with
       the bound checked (runs/replay_skip.md)
   * - LR-8
     - If RING_TIMER_FLOOR read the new minimum, a version-2 driver that
       sets its timer from it would pad nearly every completion into
       rings sized for release 1.1.
     - low
     - RING_TIMER_FLOOR keeps its version-2 meaning, and the new minimum
       is in RING_TIMER_MIN.
     - ``ctrl`` unit testbench register steps, ``top: reg_validator``
