Link and data formats
=====================

This chapter defines every format that crosses a link or a unit boundary. The
constants are in ``rtl/common/rxp_pkg.sv``. All multi-byte fields are little
endian: byte 0 of a word is its bits 7:0, and byte 0 of a packet or a host
line is at the lowest address.

CRC definitions
---------------

Every CRC is computed over bytes in increasing byte order, bit 0 of each byte
first (reflected form). The checks below use the nine ASCII bytes
``123456789``.

========  ========================  ==========  ==========  ===================  ==========
Name      Polynomial (reflected)    Initial     Final XOR   Used for             Check
========  ========================  ==========  ==========  ===================  ==========
CRC-32    0x04C11DB7 (0xEDB88320)   0xFFFFFFFF  0xFFFFFFFF  ingress payload,     0xCBF43926
                                                            egress link packet
CRC-16    0x1021 (0x8408)           0xFFFF      0xFFFF      return messages      0x906E
CRC-8     0x07 (0xE0)               0xFF        0x00        ingress header       0xD0
========  ========================  ==========  ==========  ===================  ==========

CRC-32 is the zlib ``crc32`` function, CRC-16 is CRC-16/X-25 and CRC-8 is
CRC-8/ROHC.

Lane mapping and training
-------------------------

Each link carries one word per 150 MHz link cycle. A lane carries four bits of
the word per cycle, sent in four time slots at 600 Mb/s. Bit *i* of a word
travels on lane *i* mod *L* in time slot *i* div *L*, where *L* is the lane
count and slot 0 is sent first. The ingress word is 32 bits on 8 lanes, the
return word is 8 bits on 2 lanes and the egress word is 64 bits on 16 lanes.

While a receiver holds its link-ready sideband low, the transmitter sends the
training pattern on every lane. The pattern is the nibble sequence 1111, 1111,
0000, 0000 repeated, one nibble per word time, so a lane carries eight ones and
eight zeros in a 16-bit period. The receiver first centres the sampling point
of each lane with its DELAYF, then finds in each lane the bit shift at which
the nibble boundaries and the pattern phase are both met, and aligns all lanes
to the latest one. Because the board skew is at most two bit times, far less
than half the 16-bit period, the choice is unique. The receiver then asserts
link-ready.

When the transmitter sees link-ready high it finishes the current pattern
period and starts ordinary traffic. The first word after the period is the
first word of traffic. The receiver takes the first word that differs from the
pattern, at a period boundary, as that first word. On the ingress and return
links a word of all ones never begins traffic, so the start is unambiguous.

Ingress link
------------

A packet is sent as a header of two or three words, the payload, a CRC word,
and at least one idle word. The start code tells the two headers apart. The
three-word header carries the packet's flow hash, which the packet engine
computes when it classifies the packet to its queue.

======= ========================================================
Word    Contents
======= ========================================================
0       start code, 0xFB5DA2C3 for a two-word header or
        0x2CE6915A for a three-word header
1       bits 9:0 local queue, bits 23:10 length in bytes, bits
        31:24 CRC-8 over bytes 0 to 2 of this word
2       flow hash, three-word header only
next    payload, four bytes per word, the last word padded with
        zero bytes
next    CRC-32 over the hash word (if any) and every payload word,
        padding included
next    idle code 0x4B1ED287
======= ========================================================

The two start codes differ in 20 bits, and each differs from the idle code in
at least 19. The hash word has no check of its own, so the packet's CRC-32
covers it, and a corrupted hash discards the packet like a corrupted payload.
Between packets the transmitter sends idle words. A 64-byte packet takes 20
words with the two-word header and 21 with the three-word header, so the link
carries at most 3.84 or 3.66 Gb/s of minimum-size payload.

The receiver trusts a header only if its CRC-8 is correct and its length is
from 64 to 9,216. The first header that fails either check is lost framing,
because the receiver can no longer tell where the packet ends, and an embedded
start code in the payload could then be taken for a header. A word other than
the idle code or one of the two start codes where one of them is expected is
also lost framing.
Lost framing discards the packet in progress and takes the same path as a lost
clock (see *Clock loss and retraining*). A correct header followed by a
CRC-32 mismatch discards that packet only, and the framing stays locked.

Pause
-----

The port raises its pause sideband while the packet FIFO has fewer than 1,184
free words (9,472 bytes). The packet engine samples pause before it sends
each start code and starts no packet while pause is high. It always finishes a
packet that it has started. The packet engine's sampling delay is assumed to
be at most 16 link cycles, shorter than a minimum-size packet, so at most one
packet of at most 9,216 bytes can start after pause rises, and it fits in the
free space. Nothing is dropped for lack of room.

Return link
-----------

The return link carries 96-bit messages, one byte per link cycle, back to back
in fixed 12-byte slots that start with the first word of traffic.

===== ==================================================
Bytes Contents
===== ==================================================
0     type
1     sequence number (sequenced types), zero otherwise
2..9  payload (64 bits)
10,11 CRC-16 over bytes 0 to 9
===== ==================================================

============ ====== ========= ================================================
Type         Code   Sequenced Payload
============ ====== ========= ================================================
idle         0x00   no        zero
link status  0x01   no        bits 11:0 egress ACK (last accepted link packet),
                              bits 15:12 egress NAK count, bits 31:16 egress
                              credit limit (frames, cumulative)
page post    0x10   yes       bits 10:0 host queue, bits 47:12 page frame
                              number (4 KB units)
reg write    0x11   yes       bits 15:0 address, bits 23:16 tag, bits 63:32
                              data
reg read     0x12   yes       bits 15:0 address, bits 23:16 tag
============ ====== ========= ================================================

The receiver keeps an expected sequence number, zero after power-up. It
accepts a sequenced message only if its CRC is correct and its sequence number
equals the expected number, and only if the unit that takes it has room. It
then increments the expected number. Any other sequenced message is discarded.
A message with a correct CRC whose number is one of the 128 before the
expected one is a duplicate and counts no NAK, because replays repeat
messages that were already taken. A CRC error or any other sequence number
increments the return NAK count once, and no further NAK is counted until the
expected message is accepted. The expected
number and the NAK count travel back in every egress trailer. The bridge
replays from the expected number when the NAK count changes, and its replay
timer resends when the expected number has not advanced for about two round
trips. The bridge keeps at most 128 unacknowledged sequenced messages.

Unsequenced messages are taken whenever their CRC is correct, so credit and
acknowledgement always get through, even when the sequenced window is full.
Four consecutive slots with a bad CRC are lost framing.

Egress link
-----------

The egress link carries link packets. A link packet holds up to eight frames
and ends with one trailer word. Idle words (all zero) fill the link between
link packets. A frame is a 64-bit header word, followed by eight payload words
for a data line, a flushed tail or a completion line. Control frames are a
header word alone.

Header word fields:

=========== ================================================================
Bits        Contents
=========== ================================================================
3:0         frame type
45:4        host line address (data line, tail, completion line)
52:46       byte count, 64 for a whole line, 1 to 63 for a flushed tail
63:53       host queue (data line, tail), or port and ring (completion line,
            bit 60 port, bits 59:53 ring)
=========== ================================================================

============= ==== ======== ====================================================
Frame         Type Payload  Fields
============= ==== ======== ====================================================
data line     1    8 words  whole line, byte count 64
flushed tail  2    8 words  bytes at or above the byte count are zero and are not
                            written
completion    3    8 words  eight completion entries of a ring
line
interrupt     4    none     bits 11:4 port and ring (bit 11 port), bits 27:12
                            ring producer index
page release  5    none     bits 14:4 host queue, bits 51:16 page frame number
write ack     6    none     bits 11:4 tag, bits 15:12 status, bits 31:16 address
read data     7    none     bits 11:4 tag, bits 15:12 status, bits 31:16 address,
                            bits 63:32 data
trailer       15   none     see below
============= ==== ======== ====================================================

Payload word *j* of a line holds bytes 8 *j* to 8 *j* + 7 of the line. A
flushed tail writes only bytes 0 to byte count - 1, so it is written with byte
enables. Every other line is written whole.

Trailer fields:

====== ==========================================================
Bits   Contents
====== ==========================================================
3:0    0xF
4      control-only link packet (no frames)
17:6   sequence number of this link packet
25:18  return ACK (next expected return sequence number)
29:26  return NAK count
63:32  CRC-32 over every word of the link packet, then bits 31:0 of
       the trailer
====== ==========================================================

A link packet with frames takes the next 12-bit sequence number, starting at
zero. A control-only link packet carries the sequence number of the last link
packet sent (0xFFF before the first link packet), does not advance it, needs
no credit and is never replayed. The bridge never passes a control-only
packet through its sequence check, and it takes the return ACK and NAK count from the trailer of every link packet with
a correct CRC, in sequence or not, so that a lost link packet never hides an
acknowledgement. Every transmission, replays included, builds its trailer
afresh with the current return ACK, NAK count and CRC, because the replay
buffer holds frame words only.

Credit is counted in frames. The transmitter sends a new frame only while the
frames it has sent, counted once each, are fewer than the credit limit, in
16-bit modular arithmetic. Replayed frames take no new credit.

The bridge acknowledges cumulatively with the sequence number of the last link
packet it accepted, 0xFFF before the first. It accepts a link packet only with
a correct CRC and the next sequence number. A link packet with a correct CRC
whose sequence number is one of the 2,048 before the expected one is a
duplicate, which the bridge drops without a NAK, because the cumulative ACK
lags by a round trip and replays repeat packets already accepted. Any other
link packet is discarded and increments the NAK count once per error episode.
A link packet cut by an egress reset or a training request ends in idle words
where a frame header or trailer is due, and the bridge discards it the same
way. The transmitter itself starts no replay after a reset or training; the
NAK or the replay timer recovers the cut packet. The transmitter keeps every
unacknowledged link packet in its replay buffer of 2,560 words. When the NAK
count changes, or when the ACK has not advanced for 4 us while link packets are
unacknowledged, it resends every unacknowledged link packet in order.

Streams and accepted counts
---------------------------

The egress arbiter serves five streams: the lines of port 0, the lines of
port 1 (data lines and flushed tails in the order that the packer made them),
the completion lines of port 0 and of port 1, and the control frames. It
grants one whole frame at a time, in turn among the two line streams and the
control stream, and sends a completion line only when none of those three
has a frame waiting. It never reorders frames within a stream. For each of the four port streams the
transmitter keeps a 32-bit count of frames accepted by the bridge. A frame is
accepted when the cumulative ACK covers its link packet.

The packer numbers every frame of its line stream from zero after power-up,
with the same 32-bit count. A completion is released when the accepted line
count is greater than the number of the packet's last line.

Completion entry
----------------

An 8-byte entry is one 64-bit word.

======= =====================================================
Bits    Contents
======= =====================================================
15:0    byte offset in the page of the packet's first byte
29:16   packet length in bytes
39:30   local queue
40      port
41      split: the packet continues at the start of the next page
62:42   zero
63      valid, always one in an entry (padding entries are zero)
======= =====================================================

A 16-byte entry is two 64-bit words. The first word is the 8-byte entry
above, unchanged. The second word holds the hash.

============ =====================================================
Bits         Contents
============ =====================================================
31:0         flow hash from the three-word ingress header, zero if
             the packet came with a two-word header
32           hash valid, one if the packet came with a hash
63:33        zero
============ =====================================================

A padding entry is zero in every byte at either size. A ring holds 2\
:sup:`n` entries at a line-aligned base address, eight 8-byte entries or four
16-byte entries to a line. The packer writes entries in the order of their
release, a line at a time as one whole aligned line. The completion-line frame
carries the line's eight words after its header, and with 16-byte entries
entry *i* is in words 2\ *i* + 1 and 2\ *i* + 2 of the frame.

Internal interfaces
-------------------

The table names the unit interfaces. Every stream is valid/ready: a transfer
happens in a cycle where both are high. The structures are in ``rxp_pkg``.

=============== ================ ======== =====================================
Interface       From, to         Clock    Contents
=============== ================ ======== =====================================
descriptor      ingress,         packer   queue, length, hash and hash valid of
                admission                 each committed packet
packet data     ingress, packer  packer   64-bit words of each committed
                                          packet, ceil(length/8) a packet
packet op       admission,       packer   ``packer_op_t``, kind packet or drop
                packer
flush op        admission,       packer   ``packer_op_t``, kind flush
                packer
line frames     packer, egress   packer   frames of 9 words, with ``last``
completion      packer,          packer   ``completion_event_t``
event           completion
ring room       completion,      packer   a room bit a ring, and back a
                admission                 reservation (``reserve_ring``), the
                                          rings of up to four packets that
                                          hold a padding (``hold_ring``) and
                                          one bit for any held packet, which
                                          holds the size switch
completion      completion,      packer   frames of 9 words, with ``last``
lines           egress
control frames  admission and    packer,  one-word control frames
                completion,      control
                control; egress
page posts      return,          packer   local queue and page frame number
                admission
port bus        control, port    packer   table writes and reads
register        return, control  control  address, data, tag, write
requests
=============== ================ ======== =====================================

Port bus
--------

The port bus carries the committed settings and the per-queue and per-ring
tables between the control domain and the packer domain of one port. Address
bits 19:16 select a table and bits 15:0 the entry.

===== ================= ====== =================================================
Table Name              Access Entry
===== ================= ====== =================================================
0     global            W      0 page size (log2 bytes, 12 to 16), 1 to 4 flush
                               timeouts (ticks), 5 ring timer (ticks), 6
                               interrupt count, 7 interrupt time (ticks), 8
                               flush lead (ticks), 9 completion size (bit 0
                               set for 16 bytes), applied only on an idle port
                               (see *Receive packer specification, Completion
                               size*)
1     queue config      R/W    bit 0 enable, bits 7:1 ring, bits 9:8 timer select
2     queue accepted    R      packets accepted
3     queue dropped     R      packets dropped
4     ring base         R/W    line address of the ring
5     ring size         R/W    log2 entries (3 to 15), 0 disables the ring
6     ring head         R/W    host consumer index (entries)
7     ring tail         R      producer index (entries written)
8     port statistics   R      port counters
9     size switch       W      bit 0 set for 16 bytes. The port checks its own
                               state and switches only when idle (see
                               *Receive packer specification, Completion
                               size*). The answer is 0 when the port switched
                               and 1 when it refused
===== ================= ====== =================================================

A tick is 15 packer cycles (160 ns).

The bus has no handshake. The port takes a command in the first cycle in which
it is presented outside a packer reset, and the registers between the FIFOs and
the port hold their contents through the reset. Every command to tables 1 to 9
gets exactly one answer, which carries the entry for a read, the verdict for
a size switch and zero for any other write. A write is answered once the port has taken it. Writes to table 0 get
no answer. The control block sends the next access only after the answer to
the one before, so at most one access per port is outstanding.
