Registers
=========

The register block runs on the 50 MHz control clock. You reach it over the
return link: every reg write or reg read message (see *Return link* in the
chapter on link and data formats) carries a 16-bit byte address, an 8-bit tag
and, for a write, 32 bits of data. The block answers every request with
exactly one control frame on the egress link, a write ack (type 6) for a write
and a read data frame (type 7) for a read. The frame returns the tag, the
address and a 4-bit status, and a read data frame also carries the 32-bit
value. A write ack carries zero in bits 63:32.

Requests are served one at a time in the order in which the return link
delivers them. A request is not taken until the response to the one before it
has been handed to the egress, so two requests never overlap, even when they
address the same register or table entry. Every register is 32 bits wide and
4-byte aligned. This chapter describes map version 3.

Compatibility
-------------

The map only grows. Version 2 added CPL_SIZE, ACTIVE_CPL_SIZE, error code 11
and the packer's pause counter. Version 3 adds RING_TIMER_MIN, the lane
readouts and the clock readouts, and it stops checking the ring timer against
the number of active rings. The ring timer is now a latency setting, legal at
0 (no padding) and from 6 to 32,767 ticks, and its reset value falls from 704
to 64 ticks (10.24 µs). Error code 7 keeps its number under the name
RING_TIMER_SHORT and now means a ring timer of 1 to 5 ticks. A ring size write
that enables a ring is no longer refused for the ring timer.

Every setting that was legal in version 2 is legal in version 3, so a driver
written for version 1 or 2 works unchanged. RING_TIMER_FLOOR keeps its
version 2 value, the floor for the staged completion size and the active
rings, so that a version 2 driver that sets its ring timer from it keeps the
padding rate that it sized its rings for. Nothing checks that value any more.
A version 3 driver takes the smallest ring timer from RING_TIMER_MIN.

Read VERSION after every reconfiguration. A bad update image makes the device
fall back to the golden image, which may be of an older release:

======== ======= ================================================================
Golden   VERSION What changes for the driver
======== ======= ================================================================
1.0      1       CPL_SIZE answers ADDRESS and every completion is 8 bytes. The
                 ring timer floor is checked again, with the release 1.0 rule
1.1      2       RING_TIMER_MIN and the readouts at 0x0230 to 0x0258 answer
                 ADDRESS. The floor of RING_TIMER_FLOOR is checked again, on a
                 commit (error code 7) and on a ring size write that enables a
                 ring, so a ring timer below it is refused
======== ======= ================================================================

A driver that selected 16-byte entries must check VERSION after every
reconfiguration, because a fallback to release 1.0 brings the rings back in
8-byte mode. A driver that uses a ring timer below RING_TIMER_FLOOR must raise
it to the floor before it enables its rings on a version 1 or 2 image.

Response status
---------------

====== ============ ==========================================================
Status Name         Meaning
====== ============ ==========================================================
0      OK           the access was carried out
1      ADDRESS      no register at this address, or the address is not a
                    multiple of 4. A write has no effect and a read returns 0
2      READ_ONLY    a write to a read-only register, which has no effect
3      REFUSED      a check refused the write and nothing changed. The cause
                    is in STATUS (error code) or FLASH_STATUS (flash result)
4      BUSY         the flash engine is running, so the flash command, buffer
                    or reboot register cannot be used yet. Nothing changed
5      TIMEOUT      a per-queue or per-ring access got no answer from the
                    port within 1,024 control cycles outside a packer reset
                    (20.5 µs), or was never sent because the answer to an
                    access cut off by a control reset did not come within
                    that limit. A read returns 0, and a write may or may not
                    have taken effect
6      PORT_RESET   the packer domain is in reset, so the per-queue and
                    per-ring tables cannot be reached. Nothing changed
====== ============ ==========================================================

Reading a write-only register returns 0 with status OK.

Register map
------------

============== ==================== ====== =========== ========================================
Address        Name                 Access Reset       Contents
============== ==================== ====== =========== ========================================
0x0000         VERSION              R      0x00000003  register map version
0x0004         STATUS               R      see below   running image, link states, last error
0x0008         COMMIT_COUNT         R      0           bits 15:0 commits applied, bits 31:16
                                                       commits refused, both wrapping
0x000C         SCRATCH              RW     0           no effect on the design
0x0010         RELEASE              R      0x00000102  image release, bits 15:8 major and bits
                                                       7:0 minor
0x0100         PAGE_SIZE            RW     14          staged page size, log2 bytes
0x0104..0x0110 FLUSH_TIMEOUT0..3    RW     1278        staged flush timeouts, ticks
0x0114         RING_TIMER           RW     64          staged ring timer, ticks
0x0118         IRQ_COUNT            RW     8           staged interrupt count, completions
0x011C         IRQ_TIME             RW     512         staged interrupt time, ticks
0x0120         FLUSH_LEAD           RW     1260        staged flush lead, ticks
0x0124         COMMIT               W      .           any write checks and applies the staged set
0x0128         CPL_SIZE             RW     0           staged completion size, bit 0 set for
                                                       16-byte entries
0x0180..0x01A0 ACTIVE_*             R      as staged   settings in force, same order as
                                                       0x0100..0x0120
0x01A4         ACTIVE_RINGS         R      0           rings of both ports with a nonzero size
0x01A8         RING_TIMER_FLOOR     R      1           ring timer floor of map version 2, ticks,
                                                       for the staged completion size, not checked
0x01AC         ACTIVE_CPL_SIZE      R      0           completion size in force
0x01B0         RING_TIMER_MIN       R      6           smallest nonzero ring timer, ticks
0x0200         QUEUE_SELECT         RW     0           bits 10:0 host queue (bit 10 is the port)
0x0204         QUEUE_CONFIG         RW     .           bit 0 enable, bits 7:1 ring, bits 9:8
                                                       timer select
0x0208         QUEUE_ACCEPTED       R      .           packets accepted by the selected queue
0x020C         QUEUE_DROPPED        R      .           packets dropped by the selected queue
0x0210         RING_SELECT          RW     0           bits 7:0 ring (bit 7 is the port)
0x0214         RING_BASE_LOW        RW     .           bits 31:0 of the ring's base line address
0x0218         RING_BASE_HIGH       RW     .           bits 9:0 hold bits 41:32 of the base
0x021C         RING_SIZE            RW     .           log2 entries, 3 to 15, or 0 to disable
0x0220         RING_HEAD            RW     .           bits 15:0 host consumer index, entries
0x0224         RING_TAIL            R      .           bits 15:0 producer index, entries
0x0228         PORT_STAT_SELECT     RW     0           bits 4:0 counter, bit 5 port
0x022C         PORT_STAT            R      .           selected port counter
0x0230         LANE_SELECT          RW     0           bits 4:0 receive lane, see Lane readouts
0x0234         LANE_STATUS          R      0           last training result of the selected lane
0x0238         LANE_WINDOW          R      0           widest window, tap and slip of the lane
0x023C         LANE_EDGES           R      0           edge taps of the selected lane
0x0240         CLOCK_WINDOW         RW     1           bits 1:0 clock measurement window
0x0244..0x024C CLOCK_PPM0..2        R      0x80000000  offset of the forwarded clock of link 0,
                                                       1 and 2, ppm
0x0250..0x0258 CLOCK_COUNT0..2      R      0           toggle edges of link 0, 1 and 2 in the
                                                       last window
0x0400..0x047C unit counters        R      .           statistics snapshots, see Statistics
0x0480..0x0488 LINK_LOSSES0..2      R      0           losses of link 0, 1 and 2
0x0800         FLASH_ADDRESS        RW     0           bits 23:0 flash byte address
0x0804         FLASH_COMMAND        W      .           starts a flash operation
0x0808         FLASH_STATUS         R      0           engine state and last result
0x080C         FLASH_RAW_DATA       RW     0           bytes sent and received by a raw command
0x0810         FLASH_BUFFER_INDEX   RW     0           bits 6:0 buffer word index
0x0814         FLASH_BUFFER_DATA    RW     .           buffer word at FLASH_BUFFER_INDEX
0x0818         FLASH_CRC            R      0           CRC-32 computed by the last check
0x081C         FLASH_IMAGE_LENGTH   R      0           image length read from the trailer
0x0820         FLASH_CONFIG         RW     1           bit 0 quad read
0x0824         REBOOT               W      .           0x424F4F54 reloads the FPGA
============== ==================== ====== =========== ========================================

Every address not in the table answers ADDRESS. Writes to the registers marked
R answer READ_ONLY. Unused bits read as zero and are ignored on a write.

At configuration every queue and ring table entry is 0. Every queue is then
disabled, with ring 0, timer select 0 and its accepted and dropped counts 0,
and every ring has base 0, size 0, and head and tail 0.

RELEASE is set when the image is built (release 1.2 reads 0x00000102,
release 1.1 read 0x00000101 and release 1.0 read 0x00000100). The golden and the update image can carry
different releases and different map versions.

STATUS fields:

====== ================================================================
Bits   Contents
====== ================================================================
7:0    image running, 0 golden, 1 update
9:8    state of link 0 (ingress 0)
11:10  state of link 1 (ingress 1)
13:12  state of link 2 (return)
14     a queue of either port holds a page
15     the packer domain is in reset
19:16  error code of the last refused commit or table write, 0 if none
====== ================================================================

A link state is 0 while the link is held in reset (clock lost or not yet
stable), 1 while the link trains (reset released, link-ready low) and 2 when
the link is up. Note that the return link cannot be seen in state 0 or 1 from
the host, because register access needs the return link itself.

Global settings
---------------

The global settings are staged. A write to 0x0100..0x0120 changes only the
staged copy, and the packer keeps working with the set in force until you
write COMMIT. The commit checks the whole staged set. If every check passes,
the staged set becomes the active set, the write ack has status OK and the
ten values are sent to table 0 of both ports (see *Port bus* in the chapter
on formats) in entry order, page size first. A commit that changes the
completion size first asks each port to switch, as the next section gives,
and sends the values only after both have switched. If any check fails, the active
set is left as it was, nothing is sent, the write ack has status REFUSED and
STATUS bits 19:16 give the lowest error code among the failing checks. A
later commit that passes clears the code.

The values are sent within about 40 packer cycles of the write ack, and
every later per-queue or per-ring access follows them on the port bus. While
the packer domain is in reset the commit is still checked and applied. The
active set is sent to both ports again whenever the control or the packer
domain leaves reset, so the ports never keep a set other than the one that
ACTIVE_* shows.

A staged register holds 17 bits. A value above 131,071 reads back as
131,071, which every check refuses. A tick is 160 ns. The checks use these
limits:

* A page must hold the largest packet of 9,216 bytes, so only log2 sizes 14,
  15 and 16 are legal. Sizes 12 and 13 (4 KB and 8 KB) are refused.
* The page size can change only while no queue of either port holds a page
  (STATUS bit 14). Make sure that no pages are posted while you change it.
* The flush lead must be at least 653 ticks plus the spread of the four
  flush timeouts (the largest less the smallest), and never needs more than
  1,260 ticks (201.6 µs), as *Derivations, Flush lead* gives. With four equal
  timeouts the lead can be 653 ticks (104.5 µs). Set a timeout that no queue
  uses to the value of one that is used, because the spread counts all four.
* A threshold is a flush timeout less the flush lead. A set that lowers any
  of the four thresholds of the active set needs a lead of 1,260 ticks or
  more, and is refused unless the active set and the last set sent to the
  ports have such a lead too. Once a set that lowered a threshold has reached
  both ports, a set with a lead below 1,260 ticks is refused for 1,320 ticks
  (211.2 µs). To shorten a timeout while the lead is short, first commit a
  lead of 1,260 with every timeout raised by the same amount, then the
  shorter timeouts, and the short lead after that wait.
* The flush timer scanner sweeps 1,024 queues at 4 queues per packer cycle,
  which takes 256 cycles or 2.73 µs (17.07 ticks). Every flush timeout must be
  at least the flush lead plus 18 ticks, and at most 32,767 ticks because the
  timer stamps are 15 bits wide.
* The ring timer must be 0, which turns padding off, or from 6 ticks
  (RING_TIMER_MIN, 0.96 µs) to 32,767 ticks. A value from 1 to 5 is refused
  with error code 7 and one above 32,767 with error code 8. The number of
  active rings does not limit it.
* RING_TIMER_FLOOR shows the floor that map version 2 enforced, for a
  driver of that version. With N active rings (rings of both ports whose size
  is not zero) it is the smallest T with 4 T ≥ 11 N for 8-byte entries and
  2 T ≥ 15 N for 16-byte entries, for the staged completion size, and 1 with
  no active ring. For 256 rings this is 704 ticks (112.6 µs) or 1,920 ticks
  (307.2 µs). No check uses it.
* The interrupt count must be from 1 to 32,767 completions and the interrupt
  time from 1 to 32,767 ticks. A ring sends at most one interrupt per
  completion line.
* CPL_SIZE must be 0 or 1. A commit that changes it is checked by the packer
  domain of each port, which switches only when its own state shows every
  ring disabled and no reservation, waiting completion, or open or closed
  ring line (see *Receive packer specification, Completion size*). If either
  port refuses, the commit is refused with error code 11 and both ports keep
  the old size. Disable every queue and let the last completions and their
  interrupts arrive, then disable every ring, before you switch.

Error codes:

==== ================== ======================================================
Code Name               Cause
==== ================== ======================================================
0    NONE               no refusal since reset or since the last commit that
                        passed
1    PAGE_SIZE_RANGE    page size outside 12 to 16
2    PAGE_SIZE_SMALL    page size 12 or 13, smaller than the largest packet
3    PAGE_HELD          page size change while a queue holds a page
4    LEAD_SHORT         flush lead below 653 ticks plus the spread of the
                        timeouts (at most 1,260), a lowered threshold without
                        the full lead, or a lead below 1,260 ticks within
                        1,320 ticks of a lowered threshold
5    TIMEOUT_SHORT      a flush timeout below the flush lead plus 18 ticks
6    TIMEOUT_RANGE      a flush timeout above 32,767 ticks
7    RING_TIMER_SHORT   ring timer from 1 to 5 ticks, below RING_TIMER_MIN
8    RING_TIMER_RANGE   ring timer above 32,767 ticks
9    IRQ_RANGE          interrupt count or time out of range
10   RING_SIZE_RANGE    ring size write other than 0 or 3 to 15
11   CPL_SIZE_BUSY      completion size change refused by a port that still
                        had an enabled ring or completion work, or CPL_SIZE
                        above 1
==== ================== ======================================================

Per-queue and per-ring tables
-----------------------------

The per-queue and per-ring registers are not staged. A write is sent to the
port at once and takes effect there as soon as it arrives, and a read fetches
the entry from the port. You select an entry first and then access it through
the data registers:

* QUEUE_SELECT takes a host queue from 0 to 2,047. Bit 10 selects the port and
  bits 9:0 the local queue, so the entry is table 1, 2 or 3 of that port.
* RING_SELECT takes a ring from 0 to 255. Bit 7 selects the port and bits 6:0
  the ring, so the entry is table 4, 5, 6 or 7 of that port.
* PORT_STAT_SELECT bit 5 selects the port and bits 4:0 the entry of table 8
  (0 to 7 admission, 8 to 15 packer, 16 to 23 completion writer).

The ring base is 42 bits wide. A write to RING_BASE_LOW only holds the low 32
bits, and the next write to RING_BASE_HIGH sends the whole 42-bit address to
the port. Write LOW first, then HIGH. A read of either half fetches the entry
from the port.

A ring size write other than 0 or 3 to 15 is refused with error code 10, and
every other ring size write is sent to the port, whatever the ring timer. The
block counts the active rings from the ring size writes that it sends, and
ACTIVE_RINGS shows the count. The count survives a reset of the control domain alone, because the
ring tables that it mirrors are in the packer domain.

A write ack with status OK means that the port has taken the write. The port bus
of one port keeps its order, so a read that follows a write always sees the
written value. A read waits for the port's answer, which normally takes a few
packer cycles.

Statistics
----------

Each of the four units below delivers eight 32-bit counters in its own clock
domain. The block copies all eight of a unit together across the clock
boundary, so they are taken in the same source cycle, and it keeps copying
them without pause. A read returns the latest copy, which lags the counter by
at most 8 control cycles plus 4 source cycles (under 0.2 µs). The counters of
a link whose clock has stopped keep their last value until the clock returns.

============== =====================================================
Address        Counters
============== =====================================================
0x0400..0x041C ingress 0, counter k at 0x0400 + 4k
0x0420..0x043C ingress 1, counter k at 0x0420 + 4k
0x0440..0x045C return link, counter k at 0x0440 + 4k
0x0460..0x047C egress, counter k at 0x0460 + 4k
============== =====================================================

Counter k is bits 32k+31 to 32k of the unit's statistics vector, and the
chapter of each unit defines its counters. LINK_LOSSES0..2 count the losses
that link supervision declares. No counter is cleared by a reset of one clock
domain.

Link supervision
----------------

The block watches the forwarded clock of ingress 0 (link 0), ingress 1
(link 1) and the return link (link 2). Each link delivers its clock divided by
16, which toggles every 8 link cycles (53.3 ns at 150 MHz), and the block
looks for its edges on the control clock. A link is declared lost when no
edge has been seen for 10 control cycles (200 ns), or when the link reports
lost framing. The block then asserts the link's reset, which the link domain
takes synchronously, and counts one loss.

The reset stays asserted until the clock has toggled with no gap of 10
control cycles or more for 500 control cycles (10 µs). The link then leaves
reset and trains by itself, with no register write. A clock that stops
mid-way through the 10 µs starts the wait again.

=============================== ==================================
Event                           Time
=============================== ==================================
clock stops to reset asserted   0.21 µs to 0.28 µs
lost framing to reset asserted  at most 0.1 µs
clock returns to reset released 10.0 µs to 10.15 µs
=============================== ==================================

The spread comes from the 53 ns between toggle edges, the two-flop
synchronizer on the control clock, the edge compare, the 10-cycle gap count
and the reset register. Loss is detected well inside the 10 µs that
the specification allows.

While the PLL lock input is low every link reset is asserted and the
supervision starts again from the lost state, without counting a loss.

Lane readouts
-------------

Each of the 18 receive lanes keeps a record of its link's last training
attempt (see *Receive packer specification, Receive lanes*). The link writes
the record when an attempt ends, locked or not, and the block copies it
into the control domain, where it stays until the link's next record. No
reset of a link or of the control domain clears a copy, and neither does a
stopped clock, so a read always answers at once with the last copy. Only a
reconfiguration of the device clears the copies. A record reaches the
registers within 0.25 µs of the end of its attempt (see *Clock crossings*).

Write the lane to LANE_SELECT and read the three lane registers. A select of
18 to 31 reads every lane register as 0, and so does a lane whose link has
ended no attempt since configuration.

====== ==========================================
Select Lane
====== ==========================================
0..7   ingress 0 (link 0), lanes 0 to 7
8..15  ingress 1 (link 1), lanes 0 to 7
16, 17 return link (link 2), lanes 0 and 1
====== ==========================================

A tap is good when the training pattern arrives without error at that DELAYF
setting. The widest run is the longest run of good taps in the sweep of taps
0 to 127, the first such run where two are equally long. Eight or more
failing taps in a row separate one eye from the next, so runs fewer than
eight failing taps apart are pieces of one eye that jitter has broken up.

LANE_STATUS:

====== ============================================================================
Bits   Contents
====== ============================================================================
3:0    result of the link's last attempt, see the next table, 0 before the first
15:8   attempts recorded on the link, wrapping, 0 before the first
16     left edge seen, a failing tap below the widest run (its first tap is not 0)
17     right edge seen, a failing tap above the widest run (its last tap is not
       127)
18     the other edge of LANE_EDGES is valid, so the step can be measured
19     the other edge is the previous eye's right edge (clear for the next eye's
       left edge)
20     this lane failed the check that the result names (results 2 and 3 only)
====== ============================================================================

Every lane of a link shows the link's result and attempt count. A result that
one lane can cause (2 and 3) also sets bit 20 on each lane at fault, so you
find the failing lane of a link by its bit 20. Results 4 to 6 concern the
link as a whole and set bit 20 nowhere.

====== ======================= ================================================
Result Name                    Meaning
====== ======================= ================================================
0      NONE                    no attempt has ended since configuration
1      LOCKED                  the link trained and raised link-ready
2      EYE_SMALL               a lane's widest run was shorter than 8 taps
3      EDGE                    a lane showed no pattern edge, or two different
                               ones, at its chosen tap
4      ALIGN                   no lane could be taken as the latest, so the
                               lanes could not be aligned
5      PATTERN                 the aligned pattern check failed
6      HALTED                  lost framing stopped the attempt after its scan,
                               which in practice is a training pattern that
                               broke after link-ready rose and before the first
                               traffic word
====== ======================= ================================================

Result 6 replaces the result 1 of the same attempt and is not counted again.
An attempt that a link reset cuts off, for example because its clock
stopped, leaves the last record as it was.

LANE_WINDOW:

====== ============================================================================
Bits   Contents
====== ============================================================================
7:0    taps in the widest run, 0 to 128
14:8   the chosen DELAYF tap, the first tap of the widest run plus half its
       length rounded down. Training sets it if the attempt goes on to the
       edge search
19:16  slip, 0 to 15 bit times
====== ============================================================================

The slip is the delay in whole bit times that alignment gives the lane
before the link's words are formed, so a lane bit that leaves the sampler at
time *t* enters the word of time *t* + slip bit times. The lanes whose edges
arrive latest get the smallest slip. Two lanes *a* and *b* of one link
therefore arrived (slip\ :sub:`b` − slip\ :sub:`a`) × 1,666.7 ps −
(tap\ :sub:`a` − tap\ :sub:`b`) × *s* apart, *a* later when this is positive,
where *s* is the DELAYF step. The slip is 0 when the attempt ended before
alignment (results 2 to 4).

LANE_EDGES:

====== ============================================================================
Bits   Contents
====== ============================================================================
6:0    left edge, the first good tap of the widest run
14:8   right edge, the last good tap of the widest run
22:16  other edge, valid when LANE_STATUS bit 18 is set, 0 otherwise
====== ============================================================================

The other edge is the first good tap of the first eye that starts after the
widest run (the next eye's left edge). Where no eye starts after it within
the sweep, it is the last good tap of the eye just before the widest run (the
previous eye's right edge). It is valid only if the widest run has the
matching edge, its left edge for the next eye and its right edge for the
previous one. Its distance in taps from that edge is one bit time, so the
DELAYF step is 1,666.7 ps divided by the taps between the two. The sweep
holds no such pair when the widest run touches tap 0 or tap 127 on the side
that matters, or when the step is so small that the next or previous eye lies
outside the 128 taps, and bit 18 then stays clear.

A lane whose widest run is 0 taps reads 0 in LANE_WINDOW and LANE_EDGES.

Clock readouts
--------------

The block counts the edges of each link's divided clock (the forwarded clock
divided by 16, one edge every 8 link cycles, 18.75 M edges a second at
150 MHz) over a window of control cycles, whose clock comes from the 25 MHz
oscillator. Each window starts when the one before ends, and all three
links share it.

================ =========== ====================== ======================
CLOCK_WINDOW     Length      Edges at 150 MHz       One edge is
================ =========== ====================== ======================
0                1.6 ms      30,000                 33.3 ppm
1                16 ms       300,000                3.33 ppm
2 or 3           160 ms      3,000,000              0.333 ppm
================ =========== ====================== ======================

A write of CLOCK_WINDOW starts a new window of the chosen length at once,
and the readings keep the last complete window until it ends.
CLOCK_COUNT0..2 give the edge count of the last complete window. CLOCK_PPM0..2
give the offset of each forwarded clock from 150 MHz in that window, (count −
nominal) × 10\ :sup:`6` / nominal rounded toward zero, as a signed 32-bit
value. CLOCK_PPM reads 0x80000000 until the first window has ended and
follows CLOCK_COUNT within 2 µs of each window's end. A clock that has
stopped counts no edge, so it reads −1,000,000 ppm after the next whole
window, while its link is held in reset.

An edge is counted in the control cycle in which it leaves the synchronizer,
and the window's two ends fall anywhere between two edges. A count is
therefore the rate times the window, rounded up or down, and can be one edge
off, which one window loses and the next one gains. The resolution is one
edge (33.3, 3.33 or 0.333 ppm) plus less than 1 ppm of rounding. The reading
is relative to the oscillator, so it is the offset that the specification
bounds.

A control reset keeps the readings and starts a new window when it ends.

Flash and image update
----------------------

The configuration flash is a 128 Mbit quad-SPI part on the configuration pins.
It holds an update image, a golden image and a jump command:

================== ======================================================
Flash address      Contents
================== ======================================================
0x000000..0x0000FF boot page, the first 256 bytes of the update image
0x000100..0x3FFEFF rest of the update image, erased after its end
0x3FFF00..0x3FFFFF update trailer, erased after its 16 bytes
0x400000..0x7FFFFF spare, erased
0x800000..0xFEFFFF golden image, erased after its end
0xFF0000..0xFFFEFF erased
0xFFFF00..0xFFFFFF jump command to 0x800000
================== ======================================================

This is the dual boot of *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
Boot and Multiple Boot Feature* (Introduction). The device always
loads the primary image at address 0, which here is the update image. If that
load fails, because no preamble is found or a CRC of the bitstream fails, the
device reads the jump command in the last page of the flash and loads the
golden image at the address that the jump command carries. A PROGRAMN pulse or
a REFRESH command starts over at address 0, because neither image is built
with a boot address, so the multiple boot of that note is not used. The flash
clock reaches the configuration clock pin through the USRMCLK primitive.

The jump command is a short bitstream of its own: dummy bytes, the preamble, a
write of control register 0 and the jump, which gives the read opcode (0x03)
and the 24-bit address of the golden image. It is written in the form that the
Project Trellis bitstream library generates.

The golden image and the jump command lie in the upper half of the flash,
which the flash's block protection locks at manufacture (status register 1
with BP2..BP0 = 110 and TB = 0, and the complement bit CMP of status register 2
clear). The note places the golden image in locked sectors so that a failed or
interrupted update can never reach it. The block refuses any erase or program
outside 0x000000..0x3FFFFF, any write of status register 1, and a write of
status register 2 that sets CMP (bit 6) or the status lock SRL (bit 0),
because either one moves or freezes the locked half.

At manufacture the whole flash is written from one image that the build makes
(see *Specification, Flash update and fallback*). It holds the golden image,
the jump command and an update image with its trailer and boot page, both
images from the same routed design. The flash's quad-enable bit and the block
protection are set at the same time, because both images are read in quad
mode.

The update image is written with its boot page left blank. Until the boot page
is written, address 0 holds no preamble and the device boots the golden image.
The boot page therefore acts as the boot pointer, and the block writes it only
after the whole image has passed its CRC check. Both images carry their
preamble within their first 256 bytes, and the update image carries none after
its boot page, so a blank boot page can never start a load. To withdraw an
update, erase sector 0 and reboot.

The trailer holds four little-endian words: the magic 0x31505852 ("RXP1"),
the image length in bytes, the CRC-32 of image bytes 0 to length - 1 (as
defined in the chapter on formats, the zlib ``crc32`` of the image file), and
the complement of that CRC. The length must be more than 256 and at most
0x3FFF00.

The 512-byte buffer holds two 256-byte pages. Words 0 to 63 are the data page
used by program and read, and words 64 to 127 are the boot page. Byte 0 of a
page is bits 7:0 of its word 0. Every access to FLASH_BUFFER_DATA moves
FLASH_BUFFER_INDEX on by one.

FLASH_COMMAND fields are bits 3:0 the operation, and for a raw command bits
15:8 the opcode, bits 17:16 the number of bytes sent (from FLASH_RAW_DATA
bits 7:0 upward) and bits 20:18 the number of bytes received (0 to 4, into
FLASH_RAW_DATA bits 7:0 upward). A raw command replaces FLASH_RAW_DATA with the
bytes received, zero above them, also when it receives none.

==== ========= ================================================================
Op   Name      Action
==== ========= ================================================================
1    ERASE     erase the 64 KB sector at FLASH_ADDRESS (64 KB aligned, inside
               the update region)
2    PROGRAM   program the data page at FLASH_ADDRESS (256-byte aligned, inside
               the update region, not the boot page)
3    READ      read the 256 bytes at FLASH_ADDRESS (256-byte aligned, anywhere)
               into the data page
4    CHECK     read the trailer, compute the CRC-32 over the boot page in the
               buffer followed by flash bytes 256 to length - 1, and compare
5    BOOT      write the boot page, only after a CHECK that passed
6    RAW       send one short command from the list below
==== ========= ================================================================

A write of FLASH_COMMAND answers OK when the operation starts, BUSY while
another one runs and REFUSED for an unknown operation, a misaligned or
protected address, an opcode not in the list, a status write that would
change the lock, or a BOOT without a CHECK that passed. Poll FLASH_STATUS until bit 0 is clear, then read the result.

FLASH_STATUS fields are bit 0 busy, bit 1 verified (the last CHECK passed and
neither the boot page nor the update region has changed since) and bits 7:4
the result of the last operation.

====== ============ ============================================================
Result Name         Meaning
====== ============ ============================================================
0      OK           the operation completed
1      ADDRESS      misaligned or protected address
2      TIMEOUT      the flash stayed busy for more than 5.4 s
3      TRAILER      bad trailer magic, complement or length
4      CRC          the CRC-32 differs from the trailer
5      NOT_VERIFIED BOOT without a CHECK that passed, nothing written
6      NOT_BLANK    BOOT found the boot page in flash not erased, nothing
                    written
7      READBACK     the boot page read back differs from the buffer
8      COMMAND      unknown operation, opcode not allowed, or a status write
                    that would change the lock
====== ============ ============================================================

A raw command may use the opcodes 0x9F (read ID), 0x05, 0x35 and 0x15 (read
status), 0x06 and 0x04 (write enable and disable), 0x31 and 0x11 (write status
registers 2 and 3, with the limits above) and 0xAB (release from power-down).
The quad-enable bit is set at manufacture. On a flash where it is clear, set it
with 0x31 before you set FLASH_CONFIG bit 0. With bit 0 set, reads use
the quad output fast read (0x6B, 8 dummy clocks), and otherwise the plain read
(0x03). Erase (0xD8) and program (0x02) always use one data line. The flash
clock runs at 12.5 MHz within a byte, and a byte takes 13 control cycles with
quad reads and 37 without, so the CHECK of a 2.4 MB image takes about 0.65 s
or 1.8 s.

The engine uses SPI mode 0. It changes its output on the falling edge of the
flash clock and samples the flash 60 ns after the falling edge that launched
the data, 20 ns after the rising edge. The clock output, the flash's output
delay and the data input together may therefore take up to 55 ns, and the
flash sees 40 ns of setup and hold on every bit that the engine sends. Chip
select falls 60 ns before the first rising edge and stays high for at least
120 ns between commands.

To install an update image:

1. Erase the 64 sectors of 0x000000..0x3FFFFF, polling after each.
2. Program every page of the image from offset 256 on, and the trailer page at
   0x3FFF00, through the data page of the buffer.
3. Load the image's first 256 bytes into the boot page (words 64 to 127).
4. Run CHECK. On a CRC or trailer failure nothing else happens and the golden
   image stays the one that boots.
5. Run BOOT, then write REBOOT.

REBOOT answers BUSY while a flash operation runs. Otherwise the block answers
OK, waits 1.31 ms so that the write ack leaves the egress link, and then holds
PROGRAMN low, which reloads the device. STATUS bits 7:0 then show which image
came up (0 golden, 1 update), and the device's USERCODE gives the commit that
both images were built from. A value other than 0x424F4F54 is refused.

Resets
------

================= ============================================================
Reset             Effect on this block
================= ============================================================
control domain    No request is taken and no response is offered while the
                  reset is asserted. The staged and active settings keep
                  their values, because the ports keep applying them through
                  the reset, and the active set is sent to both ports again.
                  The other registers return to the values in the map. The flash
                  engine stops with chip select high (an erase already started
                  completes inside the flash) and every link is held in reset
                  for the stable time again. The statistics, the loss
                  counters, COMMIT_COUNT, the active ring count, the lane
                  record copies and the clock readings keep their values. A
                  request in the first cycle after the reset is served
                  normally.
packer domain     Per-queue and per-ring accesses answer PORT_RESET once
                  STATUS bit 15 is set. An access already sent on the port
                  bus completes after the reset with its normal answer, and
                  the active set follows.
link domain       No effect here beyond the link state and the loss counter.
                  The lane record copies keep their values.
PLL lock lost     Every link reset is asserted at once, without the control
                  clock, and the control domain is held in reset.
================= ============================================================
