# Return-link receiver testbench

The testbench drives `rxp_return_link` through the same lane model as the ingress testbench, with two lanes. A transmitter model sends 12-byte messages with CRC-16/X-25, and idle messages when it has nothing else. Page posts and register requests are taken with random stalls in their own clock domains and compared in order. You run it with `tb/unit/ret/run.sh`.

| Step | What is checked |
|---|---|
| Training | word phases 0 to 3 with skews of 0 and 2 bit times on either lane and random, followed by posts to both ports, register writes and reads, and a status message |
| Status | `eg_status_valid` is low until the first status message and never falls, the status fields reach the egress domain |
| Sequence gap | out-of-sequence messages are dropped, one NAK is counted for the episode, the replay is accepted |
| Duplicates | resends 1, 2 and 128 behind the expected number, also between accepted messages, are dropped with no NAK and no gap count, and one 129 behind counts as a gap and starts an episode |
| Bad CRC | two bad slots in a row count one NAK, a status message is taken inside the episode, a bad status message changes nothing |
| Three and four bad CRCs | three in a row keep framing, four lose it and hold it until the link reset |
| Link reset | the expected sequence number and NAK count survive it, also in mid-traffic |
| Lane records | after every lock the result is 1, one attempt is counted per finished scan, the chosen taps match the DELAYF model, the two slips align the lanes and each edge pair lies one bit time from the widest run |
| Broken pattern | a pattern word out of place after link-ready loses framing, and the record shows result 6 for the same attempt |
| Window full | a post to a full port FIFO is dropped and counted without a NAK, the next message is a gap, status still gets through, and the replay is accepted in order |
| Destination resets | nothing is offered to the packer or control domain during its reset |

`../ingress/mutate.py mutants.tsv tb/unit/ret/run.sh` plants each bug of the table in a copy of the tree.
