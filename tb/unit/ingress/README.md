# Ingress link testbench

The testbench drives `rxp_ingress_link` through a bit-level model of its eight lanes, and copies its lane records into a 50 MHz domain through the control block's `rxp_record_copy`. Each lane has its own lag, a DELAYF with 128 taps of 25 ps, and an eye that returns random bits within 400 ps of every bit edge, with occasional jitter outliers. The model can also sample a lane without jitter and invert single bits of it at chosen cycles after each upward DELAYF step, at taps within a chosen band. A transmitter model sends the training pattern until it sees link-ready and then packets in the ingress format, about half of them with the three-word header that carries a flow hash. A packer model takes descriptors and data words with random stalls and compares every descriptor field, the hash and its valid bit included, and every data word. You run it with `tb/unit/ingress/run.sh`, and it prints `PASS tb_ingress_link` or stops with an error.

| Step | What is checked |
|---|---|
| Training | word phases 0 to 3 with lane skews of 0, a ramp to 2 bit times, 0 and 2 bit times on alternate lanes, and random, followed by traffic of 64 to 9,216 bytes |
| Lane records | after every lock the record's result is 1, one attempt is counted per finished scan, the chosen tap is the middle of the widest run and is the tap that the DELAYF model holds, the slips align every lane to one word, and the edge pair lies one bit time from the widest run (a mean step of 24 to 26.5 ps over all locked lanes, against the 25 ps of the model, because jitter trims the widest run more than the outermost tap of the other eye), with no pair where the sweep cuts the widest run |
| Lane that never locks | with lane 5's eye closed, every finished scan is counted with result 2 and only lane 5 is at fault, a 200 µs link reset after a scan leaves the record copy unchanged, and the link locks again once the eye opens |
| Pattern broken before traffic | a pattern word out of place after link-ready gives result 6 without counting a new attempt |
| Dwell per tap | with lane 3 sampled without jitter, its eye spans exactly taps 47 to 81. One wrong bit in the fourth settle time of each watch fails taps 67 to 81, while wrong bits in the settle time before the watch and 88 cycles after the step (in a fifth settle time of the watch, which the scan never reaches) leave taps 47 to 66 good, so the record must show a window of 20 taps at tap 47 and the DELAYF must hold tap 57 |
| Bad CRC-32 | that packet only is dropped and counted, framing stays locked |
| Padding | bytes past the length are zero in the FIFO, with either header |
| Mixed headers | three-word and two-word headers back to back, with hash words of 0, all ones, the idle code and both start codes, each delivered with its hash, and a zero hash with the valid bit clear for a two-word header |
| Damaged hash word | a flipped hash bit drops that packet only and counts a CRC-32 error, the next packet is committed, and a CRC-32 that leaves the hash word out is refused in the same way |
| Bad header CRC-8, length 63 or 9,217, stray word between packets | lost framing is raised and held until the link reset, then the link retrains. The stray words include one bit away from the idle code and from either start code |
| Embedded packet | a payload holding idle, start, a valid header for queue 5 and its CRC is committed only as the outer packet, and with the outer header damaged nothing is committed |
| Pause threshold | pause is low at 864 words in the FIFO memory and high at 865, and it follows the fill within the read-pointer lag throughout the run |
| Pause honoured | 108 minimum packets then four of 9,216 bytes with the packer stalled lose nothing |
| FIFO full | a sender that ignores pause loses the packet that does not fit, and 256 minimum packets fit exactly |
| Link reset in mid-packet | the open packet is discarded and counted, committed packets are read during the reset, and nothing is written in it |
| Link reset in a three-word header | with the framer holding the start code, then the header word, the packet is discarded and counted as cut short, and traffic resumes after training |
| Link reset near the CRC word | a reset taken in each link cycle from three before to three after the framer takes a packet's CRC word raises the committed count or the cut-short count (counter 7) by exactly 1, a packet counted as cut is never offered to the packer, and a committed one is offered and read |
| Packer reset | no descriptor or data word is offered during it, and one is taken in the first cycle after it |
| DELAYF model | at every tap from 0 to 127, every edge of a 600 Mb/s stream (alternating bits, then an LFSR) leaves the cell model of sim/prims exactly 25 ps per tap later, in Verilator and in Icarus (`tb_delayf.sv`, `PRIMS` names another model file) |

`mutate.py mutants.tsv tb/unit/ingress/run.sh` plants each bug of the table in a copy of the tree and fails unless the testbench catches every one. Set `JOBS` to run more than three at a time.
