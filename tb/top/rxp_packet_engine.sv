// Packet engine model for one ingress port

`timescale 1ps/1ps

module rxp_packet_engine #(
  parameter int PORT = 0
) (
  output logic       clk_pin,
  output logic [7:0] data_pin,
  input  logic       link_ready,
  input  logic       pause
);
  import rxp_pkg::*;
  import rxp_tb_pkg::*;

  localparam real BIT_PS = 1_666.666_667;

  // settings, changed by the test through the hierarchy
  real ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_period_ps = 150.0 * US;
  real skew_ps [8] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real jitter_ps = 0.0;
  real lane_jitter_ps [8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};  // negative takes jitter_ps
  real clock_offset_ps = BIT_PS / 2.0;
  int  pause_delay = 16;
  int  idle_words = 1;
  bit  enabled = 1;
  int  hash_percent = 0;             // share of packets sent with the three-word header

  // payload pacing, off at zero
  // A packet starts no earlier than its slot in the schedule. The schedule may lag the
  // present by pace_slack_ps at most, so a pause is not followed by a long catch-up burst.
  real     pace_gbps = 0.0;
  real     pace_slack_ps = 100_000.0;
  realtime pace_next = 0.0;

  // traffic
  tb_packet    pending [$];
  tb_packet    current;
  logic [31:0] packet_words [$];
  int          word_index;
  bit          training = 1;
  int          pattern_index = 0;
  int          idle_count = 0;
  bit          link_seen = 0;
  bit          tainted = 0;
  realtime     tainted_since;
  logic [31:0] pause_history = '0;
  logic [2:0]  ready_history = '0;
  int unsigned packets_sent = 0;
  int unsigned packets_lost = 0;
  int unsigned trainings = 0;

  // disturbance requests
  bit      gap_request = 0;
  bit      gap_done = 0;
  real     gap_ps;
  int      gap_slip_bits;

  // clock stop after a chosen packet's CRC word, stop_after_ps past its last bit on the latest lane
  bit          stop_request = 0;
  bit          stop_pending = 0;
  bit          stop_done = 0;
  int unsigned stop_packet_id = 0;
  real         stop_after_ps = 0.0;
  real         stop_hold_ps = 1.0 * US;
  int          stop_word_slots = 0;
  realtime     stop_crc_end;
  realtime     stop_time;
  realtime     stop_resume_time;

  // bit stream state
  logic [31:0] word = '0;
  int          slot = 0;
  logic [7:0]  slot_history [3] = '{8'd0, 8'd0, 8'd0};
  logic        clock_level = 1'b0;
  logic [7:0]  lanes = '0;

  assign clk_pin  = clock_level;
  assign data_pin = lanes;

  function automatic logic [31:0] header_word(int queue, int length);
    logic [23:0] fields = {14'(length), 10'(queue)};
    byte unsigned bytes [$];
    bytes.push_back(fields[7:0]);
    bytes.push_back(fields[15:8]);
    bytes.push_back(fields[23:16]);
    return {crc8_of(bytes), fields};
  endfunction

  function automatic void build_words(tb_packet packet);
    byte unsigned padded [$];
    byte unsigned covered [$];
    logic [31:0]  crc;
    logic [31:0]  header;
    packet_words.delete();
    packet_words.push_back(packet.hashed ? INGRESS_START_HASH : INGRESS_START);
    header = header_word(packet.queue, packet.length);
    if (packet.bad_header) header[31:24] = ~header[31:24];
    packet_words.push_back(header);

    // the CRC-32 covers the hash word as sent by the packet engine, so a flip on the wire fails it
    if (packet.hashed) begin
      push_word(covered, {32'd0, packet.hash}, 4);
      packet_words.push_back(packet.bad_hash ? packet.hash ^ 32'h0004_0000 : packet.hash);
    end
    foreach (packet.bytes[i]) padded.push_back(packet.bytes[i]);
    while (padded.size() % 4 != 0) padded.push_back(8'd0);
    for (int i = 0; i < padded.size(); i += 4)
      packet_words.push_back({padded[i+3], padded[i+2], padded[i+1], padded[i]});
    foreach (padded[i]) covered.push_back(padded[i]);
    crc = crc32_of(covered);
    if (packet.bad_crc) crc = ~crc;
    packet_words.push_back(crc);
  endfunction

  // queue a packet, returns its record
  // A hashed of -1 draws the header from hash_percent, 0 and 1 choose it.
  function automatic tb_packet send(int queue, int length, bit bad_crc = 0, bit bad_header = 0, int hashed = -1,
                                    bit bad_hash = 0);
    tb_packet packet = new(next_packet_id++, PORT, queue, length);
    packet.bad_crc = bad_crc;
    packet.bad_header = bad_header;
    if (hashed < 0) packet.hashed = hash_percent > 0 && $urandom_range(0, 99) < hash_percent;
    else packet.hashed = hashed != 0;
    packet.bad_hash = bad_hash && packet.hashed;
    pending.push_back(packet);
    return packet;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && current == null;
  endfunction

  function automatic void lose_current();
    if (current != null) begin
      current.state = PKT_LOST;
      packets_lost++;
      if (verbose) note($sformatf("ingress %0d: packet %0d lost", PORT, current.id));
      current = null;
    end
  endfunction

  // next word of the link, one per 150 MHz word time
  function automatic logic [31:0] next_word();
    logic [31:0] value;
    bit paused;
    pause_history = {pause_history[30:0], pause};
    paused = pause_delay == 0 ? pause : pause_history[pause_delay - 1];
    ready_history = {ready_history[1:0], link_ready};
    link_seen = ready_history[2];

    if (training) begin
      value = pattern_index < 2 ? 32'hFFFF_FFFF : 32'h0;
      pattern_index = (pattern_index + 1) % 4;
      if (pattern_index == 0 && link_seen) begin
        training = 0;
        idle_count = 0;
        if (tainted) begin
          tainted = 0;
          note($sformatf("ingress %0d: link trained again", PORT));
        end
      end
      return value;
    end

    if (!link_seen) begin
      lose_current();
      training = 1;
      trainings++;
      pattern_index = 1;
      return 32'hFFFF_FFFF;
    end

    if (current != null) begin
      value = packet_words[word_index++];
      if (word_index == packet_words.size()) begin
        current.t_end = $realtime;
        if (current.state == PKT_LOST) begin
          packets_lost++;
        end else if (current.bad_crc || current.bad_header || current.bad_hash) begin
          current.state = PKT_BAD_CRC;
        end else begin
          current.state = PKT_SENT;
          current.order = board.committed[PORT].size();
          board.committed[PORT].push_back(current);
        end
        if (stop_request && current.id == stop_packet_id) begin
          stop_request = 0;
          stop_word_slots = 4;
        end
        packets_sent++;
        current = null;
        idle_count = 0;
      end
      return value;
    end

    if (pending.size() > 0 && idle_count >= idle_words && !paused
        && (pace_gbps == 0.0 || $realtime >= pace_next)) begin
      current = pending.pop_front();
      if (pace_gbps > 0.0) begin
        if (pace_next < $realtime - pace_slack_ps) pace_next = $realtime - pace_slack_ps;
        pace_next += current.length * 8_000.0 / pace_gbps;
      end
      build_words(current);
      current.state = tainted ? PKT_LOST : PKT_SENDING;
      current.t_start = $realtime;
      board.sent[PORT].push_back(current);
      word_index = 1;
      return packet_words[0];
    end

    idle_count++;
    return INGRESS_IDLE;
  endfunction

  function automatic logic [7:0] next_slot();
    logic [7:0] value;
    if (slot == 0) word = next_word();
    value = word[8*slot +: 8];
    slot = (slot + 1) % 4;
    return value;
  endfunction

  // a gap may start only well inside a long packet, so the packet before it is certainly committed
  function automatic bit gap_point();
    return current != null && current.state == PKT_SENDING && word_index >= 64
        && packet_words.size() - word_index >= 16;
  endfunction

  // serialize, one bit time per slot
  initial begin : serializer
    realtime t_next;
    real     offsets [9];
    int      target [9];
    logic    level [9];
    logic [7:0] bits;
    t_next = 1000.0 + PORT * 311.0;
    forever begin
      real period;
      real ppm_now;

      if (!enabled) begin
        #(10_000);
        t_next = $realtime;
        continue;
      end

      // hold the link for a lost clock
      if (gap_request && gap_point()) begin
        note($sformatf("ingress %0d: clock stops for %.3f us in packet %0d, %0d bits slip",
                       PORT, gap_ps / US, current.id, gap_slip_bits));
        current.state = PKT_LOST;
        tainted = 1;
        tainted_since = $realtime;
        t_next += gap_ps;
        for (int i = 0; i < gap_slip_bits; i++) void'(next_slot());
        gap_request = 0;
        gap_done = 1;
      end

      bits = next_slot();
      for (int lane = 0; lane < 8; lane++) begin
        int whole;
        real fraction;
        logic [7:0] source;
        whole = int'(skew_ps[lane] / BIT_PS - 0.5);
        if (whole < 0) whole = 0;
        if (whole > 2) whole = 2;
        fraction = skew_ps[lane] - whole * BIT_PS;
        source = whole == 0 ? bits : slot_history[whole - 1];
        // Draw the jitter as a real. An unsigned difference would turn every early edge into
        // one at the end of the bit time.
        offsets[lane] = fraction + (real'($urandom_range(0, 2000)) - 1000.0)
                        * (lane_jitter_ps[lane] < 0.0 ? jitter_ps : lane_jitter_ps[lane]) / 1000.0;
        if (offsets[lane] < 1.0) offsets[lane] = 1.0;
        if (offsets[lane] > BIT_PS - 1.0) offsets[lane] = BIT_PS - 1.0;
        target[lane] = lane;
        level[lane] = source[lane];
      end
      offsets[8] = clock_offset_ps;
      target[8] = 8;
      level[8] = ~clock_level;
      slot_history[2] = slot_history[1];
      slot_history[1] = slot_history[0];
      slot_history[0] = bits;

      // order the events of this bit time
      for (int i = 1; i < 9; i++)
        for (int j = i; j > 0 && offsets[j] < offsets[j-1]; j--) begin
          real  o;
          int   t;
          logic v;
          o = offsets[j];
          t = target[j];
          v = level[j];
          offsets[j] = offsets[j-1];
          target[j] = target[j-1];
          level[j] = level[j-1];
          offsets[j-1] = o;
          target[j-1] = t;
          level[j-1] = v;
        end

      // Drive them in skew order and wait in whole picoseconds only. A wait below half a picosecond
      // is a #0, after which Verilator can hold the change back until the next event.
      // The clock edge is dropped once the clock is stopped, because this bit time was set up
      // before, and a clock stopped at time 0 would otherwise give one edge about 2 ns in.
      for (int i = 0; i < 9; i++) begin
        longint wait_ps;
        wait_ps = longint'(t_next + offsets[i] - $realtime);
        if (wait_ps > 0) #(wait_ps);
        if (target[i] != 8) lanes[target[i]] = level[i];
        else if (enabled) clock_level = level[i];
      end

      ppm_now = ppm + wander_ppm * $sin(6.283185307 * $realtime / wander_period_ps);
      period = BIT_PS / (1.0 + ppm_now * 1.0e-6);
      t_next += period;

      // time the end of a chosen CRC word on its latest lane
      if (stop_word_slots > 0) begin
        stop_word_slots--;
        if (stop_word_slots == 0) begin
          stop_crc_end = t_next;
          foreach (skew_ps[lane])
            if (t_next + skew_ps[lane] > stop_crc_end) stop_crc_end = t_next + skew_ps[lane];
          stop_pending = 1;
        end
      end
    end
  end

  // stop the forwarded clock once a chosen packet has sent a chosen number of words
  bit          cut_request = 0;
  bit          cut_done = 0;
  int unsigned cut_packet_id = 0;
  int          cut_word = 1;
  real         cut_ps = 12.0 * US;
  realtime     cut_time;
  realtime     cut_resume_time;

  always @(clock_level)
    if (cut_request && current != null && current.id == cut_packet_id && word_index > cut_word) begin
      cut_request = 0;
      enabled = 0;
      cut_time = $realtime;
      note($sformatf("ingress %0d: clock stops for %.3f us in word %0d of packet %0d", PORT, cut_ps / US,
                     word_index - 1, current.id));
      current.state = PKT_LOST;
      tainted = 1;
      tainted_since = $realtime;
      #(cut_ps);
      enabled = 1;
      cut_resume_time = $realtime;
      cut_done = 1;
    end

  // stop the forwarded clock a chosen time after the last bit of a chosen packet's CRC word
  always @(posedge stop_pending) begin
    longint wait_ps;
    wait_ps = longint'(stop_crc_end + stop_after_ps - $realtime);
    if (wait_ps > 0) #(wait_ps);
    enabled = 0;
    stop_time = $realtime;
    note($sformatf("ingress %0d: clock stops for %.3f us, %.3f ns after the CRC word of packet %0d", PORT,
                   stop_hold_ps / US, (stop_time - stop_crc_end) / 1000.0, stop_packet_id));
    #(stop_hold_ps);
    enabled = 1;
    stop_resume_time = $realtime;
    stop_pending = 0;
    stop_done = 1;
  end
endmodule
