// Replay window tests

localparam real WINDOW_CYCLE_PS = 6_666.667;

// Latest start at the transmitter output of a resend of a link packet that an ACK covers, in egress
// cycles after the ACK is taken (Receive packer specification, Egress)
localparam real REPLAY_RESEND_BOUND_CYCLES = 5.0;

// link packets as the transmitter puts them on the lanes
typedef struct {
  realtime t_start;
  realtime t_end;
  longint  number;
  bit      control_only;
  bit      resend;
  int      frames;
} window_packet;

bit           window_active = 0;
window_packet window_sent [$];
logic [31:0]  window_digest [longint];
logic [31:0]  window_counters [3];
int           window_windows = 0;
int           window_resent = 0;
realtime      window_latest_ps = 0;
real          window_latest_cycles = 0;

// parse the transmitter output from the first idle word on, and compare every resend with its first copy
bit           tx_synced = 0;
bit           tx_in_packet = 0;
int           tx_payload_left = 0;
int           tx_frames = 0;
realtime      tx_start;
byte unsigned tx_bytes [$];

always @(posedge dut.clk_eg)
  if (window_active) begin
    logic [63:0] word;
    word = dut.tx_word;
    if (!tx_synced) begin
      tx_synced = word == 64'd0;
    end else if (tx_payload_left > 0) begin
      push_word(tx_bytes, word, 8);
      tx_payload_left--;
    end else if (word != 64'd0) begin
      if (!tx_in_packet) begin
        tx_in_packet = 1;
        tx_start = $realtime;
        tx_frames = 0;
        tx_bytes.delete();
      end
      if (word[3:0] == FRAME_TRAILER) begin
        window_packet record;
        logic [31:0]  digest;
        tx_in_packet = 0;
        digest = crc32_of(tx_bytes);
        record.t_start = tx_start;
        record.t_end = $realtime;
        record.number = bridge.extend(word[17:6]);
        record.control_only = word[4];
        record.frames = tx_frames;
        record.resend = !word[4] && window_digest.exists(record.number);
        if (record.resend && window_digest[record.number] != digest)
          fail($sformatf("link packet %0d resent with other frames than its first copy", record.number));
        if (!word[4] && !record.resend) window_digest[record.number] = digest;
        window_sent.push_back(record);
      end else begin
        tx_frames++;
        push_word(tx_bytes, word, 8);
        tx_payload_left = word[3:0] inside {FRAME_DATA, FRAME_TAIL, FRAME_CPL} ? 8 : 0;
      end
    end
  end

// register writes to SCRATCH, queued at once so that the bridge sends one a return slot
int          window_tags [$];
logic [31:0] window_value = 32'h5EED_0000;

task automatic queue_scratch_writes(int count);
  for (int i = 0; i < count; i++) begin
    int tag;
    while (bridge.window_full() || bridge.request_address.exists(bridge.next_tag)) #(10_000);
    tag = bridge.next_tag;
    bridge.next_tag = (tag + 1) % 256;
    bridge.request_address[tag] = REG_SCRATCH;
    window_value++;
    bridge.enqueue(MSG_REG_WRITE, {window_value, 8'd0, 8'(tag), REG_SCRATCH});
    window_tags.push_back(tag);
  end
endtask

// Wait until every queued write is answered, and check that each answer came once and in order
// after the resends of the round have had time to arrive.
task automatic check_scratch_answers(string label, int responses_before, realtime limit = 30.0 * US);
  realtime t0 = $realtime;
  bit      open = 1;
  int      taken [$];
  string   order = "";
  while (open && $realtime - t0 < limit) begin
    open = 0;
    foreach (window_tags[i]) if (bridge.request_address.exists(window_tags[i])) open = 1;
    if (open) #(10_000);
  end
  if (open) begin
    fail($sformatf("%s: register writes still unanswered %.0f us after the status release, the link is stuck",
                   label, limit / US));
    return;
  end
  wait_us(2.0);
  for (int i = responses_before; i < bridge.response_tags.size(); i++) taken.push_back(bridge.response_tags[i]);
  foreach (taken[i]) order = {order, $sformatf(" %0d", taken[i])};
  if (taken.size() != window_tags.size())
    fail($sformatf("%s: %0d answers taken for %0d writes, tags%s", label, taken.size(), window_tags.size(), order));
  else
    foreach (taken[i])
      if (taken[i] != window_tags[i]) begin
        fail($sformatf("%s: answers taken out of order, tags%s", label, order));
        break;
      end
endtask

// ACK of the extended number `last` or later, taken after `t_after`
function automatic int covering_ack(longint first, longint last, realtime t_after, output realtime t_ack,
                                    output longint ack_number);
  t_ack = -1;
  ack_number = -1;
  for (int i = 0; i < ack_taken_time.size(); i++)
    if (ack_taken_time[i] > t_after) begin
      longint number = first - 1 + longint'(12'(ack_taken_value[i] - 12'(first - 1)));
      if (number >= last) begin
        t_ack = ack_taken_time[i];
        ack_number = number;
        return i;
      end
    end
  return -1;
endfunction

// Report the packets from `first` to `last` that a replay resent after the ACK that covered them, and
// return the cycles from the replay begin to that ACK (1000 when no replay began).
function automatic int report_window(string label, longint first, longint last, realtime t_round,
                                     realtime t_release, int duplicates_before, bit must_replay = 1);
  realtime t_ack;
  longint  ack_number;
  realtime t_begin = -1;
  realtime t_first_resend = -1;
  int      offset = 1000;
  int      resent = 0;
  int      replayed = 0;
  int      covered = 0;
  int      dropped;
  string   side;
  string   detail = "";

  // find the ACK and the replay
  if (covering_ack(first, last, t_release, t_ack, ack_number) < 0) begin
    fail($sformatf("%s: no ACK of link packet %0d taken after the status release", label, last));
    return offset;
  end
  foreach (replay_begins[i])
    if (replay_begins[i] > t_round && t_begin < 0) t_begin = replay_begins[i];
  foreach (window_sent[i])
    if (window_sent[i].resend && window_sent[i].t_start > t_round) begin
      replayed++;
      if (window_sent[i].number <= ack_number) covered++;
      if (t_first_resend < 0) t_first_resend = window_sent[i].t_start;
    end
  if (t_begin < 0) begin
    if (must_replay) fail($sformatf("%s: no replay began", label));
    else note($sformatf("replay window: %s: ACK of link packets %0d to %0d taken before the replay timer fired",
                        label, first, ack_number));
    return offset;
  end
  offset = int'($floor((t_ack - t_begin) / WINDOW_CYCLE_PS + 0.5));

  // list the covered resends that left the transmitter after the ACK, each with its dropped copy
  foreach (window_sent[i])
    if (window_sent[i].resend && window_sent[i].t_start > t_ack && window_sent[i].number >= first
        && window_sent[i].number <= ack_number) begin
      realtime t_bridge = -1;
      for (int d = duplicates_before; d < bridge.duplicate_numbers.size() && t_bridge < 0; d++)
        if (bridge.duplicate_numbers[d] == window_sent[i].number && bridge.duplicate_starts[d] > window_sent[i].t_start)
          t_bridge = bridge.duplicate_starts[d];
      resent++;
      if ((window_sent[i].t_start - t_ack) / WINDOW_CYCLE_PS > REPLAY_RESEND_BOUND_CYCLES)
        fail($sformatf("%s: link packet %0d resent %.0f cycles after the ACK that covers it, bound %.0f cycles", label,
                       window_sent[i].number, (window_sent[i].t_start - t_ack) / WINDOW_CYCLE_PS,
                       REPLAY_RESEND_BOUND_CYCLES));
      if (t_bridge < 0)
        fail($sformatf("%s: link packet %0d resent after its ACK and not dropped as a duplicate", label,
                       window_sent[i].number));
      else begin
        detail = {detail, $sformatf(" %0d (+%.0f cycles, +%.0f ns at the bridge)", window_sent[i].number,
                                    (window_sent[i].t_start - t_ack) / WINDOW_CYCLE_PS, (t_bridge - t_ack) / 1000.0)};
        if (t_bridge - t_ack > window_latest_ps) begin
          window_latest_ps = t_bridge - t_ack;
          window_latest_cycles = (window_sent[i].t_start - t_ack) / WINDOW_CYCLE_PS;
        end
      end
    end
  dropped = bridge.duplicates - duplicates_before;
  side = offset < 0 ? "before" : "after";

  note($sformatf("replay window: %s: ACK of link packets %0d to %0d taken %0d cycles %s the replay began; resends %0d, covered packets resent after the ACK %0d of %0d, duplicates dropped by the bridge %0d",
                 label, first, ack_number, offset < 0 ? -offset : offset, side, replayed, resent,
                 ack_number - first + 1, dropped));
  window_windows++;
  window_resent += resent;
  if (resent > 0) note($sformatf("replay window: %s: resent after the ACK:%s", label, detail));
  if (replayed > 0)
    note($sformatf("replay window: %s: first resend left the transmitter %.0f cycles after the replay began",
                   label, (t_first_resend - t_begin) / WINDOW_CYCLE_PS));
  if (dropped != covered)
    fail($sformatf("%s: %0d duplicates dropped for %0d resends of accepted packets", label, dropped, covered));
  return offset;
endfunction

// replay, NAK and timer counters of the egress
task automatic read_replay_counters(output logic [31:0] counters [3]);
  for (int k = 0; k < 3; k++) read_register(REG_STATS_EGRESS + 16'(4 * (k + 2)), counters[k]);
endtask

task automatic start_window_test();
  bring_up();
  standard_setup(2);
  scenario_active = 1;
  window_active = 1;
  begin_check("replay window");
  for (int i = 0; i < 24; i++) begin
    void'(send(0, i % 2, 64 * (1 + i % 5)));
    void'(send(1, i % 2, 64 * (7 - i % 4)));
  end
  wait_engines_idle();
endtask

// new traffic and register access after the windows, with no replay once the status flows again
task automatic recover_after_windows(int naks, int timers);
  logic [31:0] counts [3];
  int          replays;
  logic [31:0] value;
  int          resends;

  wait_link_quiet(25.0);
  read_replay_counters(counts);
  replays = counts[0] - window_counters[0];
  note($sformatf("egress counters over the windows: %0d replays, %0d NAKs, %0d replay-timer expiries", replays,
                 counts[1] - window_counters[1], counts[2] - window_counters[2]));
  if (counts[1] - window_counters[1] != naks || counts[2] - window_counters[2] != timers || replays != naks + timers)
    fail($sformatf("egress counters over the windows, expected %0d replays, %0d NAKs and %0d timer expiries",
                   naks + timers, naks, timers));

  resends = board.replays_seen;
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 2, 64 + 53 * (i % 9)));
    void'(send(1, (i + 1) % 2, 64 + 17 * (i % 13)));
  end
  write_register(REG_SCRATCH, 32'h600D_0001);
  read_register(REG_SCRATCH, value);
  if (value != 32'h600D_0001) fail($sformatf("SCRATCH reads %h after the windows", value));
  drain();
  if (board.replays_seen != resends)
    fail($sformatf("%0d link packets resent after the windows with the status flowing", board.replays_seen - resends));
  note($sformatf("link recovered: %0d frames accepted, %0d duplicates dropped by the bridge in the whole run",
                 board.frames_accepted, bridge.duplicates));
  note($sformatf("replay window: %0d link packets resent after the ACK that covered them in %0d windows, the latest %.0f cycles at the transmitter and %.0f ns at the bridge after its ACK",
                 window_resent, window_windows, window_latest_cycles, window_latest_ps / 1000.0));
endtask

// One NAK round: `count` short link packets are accepted with the link status held, the bridge corrupts
// the next one, and the status released then carries the ACK of all of them and the new NAK count, so
// the replay begins while the ACK walk has yet to free them.
task automatic nak_round(string label, int count, bit lines);
  longint  first;
  int      naks;
  int      duplicates;
  int      responses;
  realtime t_round;
  realtime t_release;
  realtime t0;

  wait_link_quiet(25.0);
  hold_status = 1;
  wait_us(1.0);
  first = bridge.expected_sequence;
  naks = bridge.nak_count;
  duplicates = bridge.duplicates;
  responses = bridge.response_tags.size();
  window_tags.delete();
  t_round = $realtime;

  // queue the packets, one frame each
  if (lines)
    fork
      for (int i = 0; i <= count; i++) begin
        void'(send(0, 0, 64));
        wait_us(0.25);
      end
    join_none
  else
    queue_scratch_writes(count + 1);

  // corrupt the link packet after the first `count`
  t0 = $realtime;
  while (bridge.expected_sequence < first + count && $realtime - t0 < 4.0 * US) #(1000);
  if (bridge.expected_sequence < first + count) begin
    fail($sformatf("%s: %0d of %0d link packets accepted in 4 us", label, bridge.expected_sequence - first, count));
    hold_status = 0;
    return;
  end
  bridge.corrupt_request = 1;
  while (bridge.corrupt_request && $realtime - t0 < 5.0 * US) #(1000);
  if (bridge.corrupt_request) begin
    fail($sformatf("%s: link packet %0d never arrived to be corrupted", label, first + count));
    bridge.corrupt_request = 0;
    hold_status = 0;
    return;
  end
  t_release = $realtime;
  hold_status = 0;

  // wait for the corrupted packet's replay, then report
  if (lines) begin
    t0 = $realtime;
    while (bridge.expected_sequence <= first + count && $realtime - t0 < 30.0 * US) wait_us(0.1);
    if (bridge.expected_sequence <= first + count)
      fail($sformatf("%s: link packet %0d not accepted 30 us after the NAK, the link is stuck", label, first + count));
    wait_us(2.0);
  end else begin
    check_scratch_answers(label, responses);
  end
  foreach (replay_begins[i])
    if (replay_begins[i] > t_round && replay_begins[i] < t_release)
      fail($sformatf("%s: a replay began before the status release, the timer fired", label));
  if (bridge.nak_count != (naks + 1) % 16)
    fail($sformatf("%s: bridge NAK count went from %0d to %0d, expected one NAK", label, naks, bridge.nak_count));
  for (int i = 0; i < window_sent.size(); i++)
    if (!window_sent[i].resend && !window_sent[i].control_only && window_sent[i].t_start > t_round
        && window_sent[i].frames != 1)
      note($sformatf("%s: link packet %0d carried %0d frames", label, window_sent[i].number, window_sent[i].frames));
  void'(report_window(label, first, first + count - 1, t_round, t_release, duplicates));
endtask

// NAK replays of write-ack and line packets with the ACK of all but the corrupted one in the same status
task automatic test_replay_window_nak();
  start_window_test();
  read_replay_counters(window_counters);
  nak_round("4 write acks", 4, 0);
  nak_round("8 write acks", 8, 0);
  nak_round("16 write acks", 16, 0);
  nak_round("6 line packets", 6, 1);
  recover_after_windows(4, 0);
endtask

// Timer replays of short link packets with the status released so that its ACK lands in the first
// cycles of the replay. The ACK can only leave the bridge in a whole return slot (12 egress cycles),
// and a write ack follows a register write sent in a slot, so the offset is measured once with the
// status held through the replay and then aimed at the middle of the slot that follows the begin.
// The aimed trials take 4, 8, 12 and 16 write acks and then twice 6 line packets, whose sends are
// not tied to the slots, and a trial that misses the slot is repeated.
task automatic test_replay_window_timer();
  localparam int  TRIALS = 16;
  localparam real AIM_PS = 6.0 * WINDOW_CYCLE_PS;
  realtime begin_delay = -1;
  realtime ack_latency = -1;
  int      landed = 0;
  int      tried = 0;
  int      timers = 0;

  start_window_test();
  read_replay_counters(window_counters);

  for (int trial = 0; trial < TRIALS && landed < 6; trial++) begin
    bit      lines = trial > 0 && landed >= 4;
    int      packets = trial == 0 ? 12 : lines ? 6 : 4 * (landed + 1);
    longint  first;
    int      duplicates;
    int      responses;
    int      begins;
    int      statuses;
    int      offset;
    int      sent_from;
    realtime t_round;
    realtime t_first_end = -1;
    realtime t_release;
    realtime t_status = -1;
    realtime t_ack;
    longint  ack_number;
    realtime t0;
    string   kind = lines ? "line packets" : "write acks";
    string   label;

    wait_link_quiet(25.0);
    hold_status = 1;
    wait_us(1.0);
    first = bridge.expected_sequence;
    duplicates = bridge.duplicates;
    responses = bridge.response_tags.size();
    begins = replay_begins.size();
    sent_from = window_sent.size();
    window_tags.delete();
    t_round = $realtime;
    label = $sformatf("timer trial %0d, %0d %s", trial, packets, kind);
    if (lines)
      fork
        for (int i = 0; i < packets; i++) begin
          void'(send(0, 0, 64));
          wait_us(0.25);
        end
      join_none
    else
      queue_scratch_writes(packets);

    // take the replay timer's start from the first packet's trailer
    t0 = $realtime;
    while (t_first_end < 0 && $realtime - t0 < 4.0 * US) begin
      for (int i = sent_from; i < window_sent.size(); i++)
        if (window_sent[i].number == first && !window_sent[i].control_only && t_first_end < 0)
          t_first_end = window_sent[i].t_end;
      #(1000);
    end
    while (bridge.expected_sequence < first + packets && $realtime - t0 < 4.0 * US) #(1000);
    if (t_first_end < 0 || bridge.expected_sequence < first + packets) begin
      fail($sformatf("%s: %0d of %0d link packets accepted in 4 us", label, bridge.expected_sequence - first,
                     packets));
      hold_status = 0;
      continue;
    end

    // hold the status through the first replay, then release it in the slot aimed at
    if (begin_delay < 0) begin
      while (replay_begins.size() == begins && $realtime - t0 < 8.0 * US) #(1000);
      wait_us(1.0);
      t_release = $realtime;
    end else begin
      realtime period = slot_period();
      realtime anchor = slot_starts[slot_starts.size() - 1];
      realtime t_slot = t_first_end + begin_delay + AIM_PS - ack_latency;
      t_slot = anchor + period * $floor((t_slot - anchor) / period + 0.5);
      t_release = t_slot - period / 2.0;
      while ($realtime < t_release) #(1000);
    end
    statuses = slot_starts.size();
    hold_status = 0;

    // the planted fault lets the bridge take the resends as new link packets
    if (trial > 0 && planted_note("window_copies")) bridge.expected_sequence = first;
    check_scratch_answers(label, responses);

    // measure both delays for the next trial
    for (int i = statuses; i < slot_starts.size() && t_status < 0; i++)
      if (slot_status[i]) t_status = slot_starts[i];
    if (covering_ack(first, first + packets - 1, t_release, t_ack, ack_number) >= 0 && t_status >= 0)
      ack_latency = t_ack - t_status;
    if (replay_begins.size() > begins) begin
      begin_delay = replay_begins[begins] - t_first_end;
      if (12'(replay_begin_oldest[begins]) != 12'(first))
        fail($sformatf("%s: the replay began at link packet %0d, not at %0d", label, replay_begin_oldest[begins],
                       first));
    end
    if (trial == 0)
      note($sformatf("first trailer to replay begin %.1f ns, status slot to ACK taken %.1f ns", begin_delay / 1000.0,
                     ack_latency / 1000.0));
    tried++;
    if (replay_begins.size() > begins) timers++;
    offset = report_window(label, first, first + packets - 1, t_round, t_release, duplicates, 0);
    if (trial > 0 && offset >= 0 && offset < 12) landed++;
  end
  if (landed < 6)
    fail($sformatf("ACK taken in the first 12 cycles of a timer replay in %0d of %0d trials, 6 needed", landed,
                   tried - 1));
  recover_after_windows(0, timers);
endtask

`RXP_TEST("replay_window_nak", test_replay_window_nak())
`RXP_TEST("replay_window_timer", test_replay_window_timer())
`RXP_TEST("replay_window_copies", test_replay_window_timer())
