// Top-level testbench records and checks

`timescale 1ps/1ps

package rxp_tb_pkg;
  import rxp_pkg::*;

  localparam real TICK_PS      = 160_000.0;
  localparam real US           = 1_000_000.0;
  localparam int  PAGE_LOG2_MIN = 14;

  // check accounting
  int unsigned error_count = 0;
  string       check_names [$];
  int unsigned check_errors [$];
  int unsigned current_check = 0;
  bit          verbose = 0;
  string       test_name;

  function automatic void fail(string message);
    error_count++;
    if (check_errors.size() > 0) check_errors[current_check]++;
    if (error_count <= 40) $display("[%0t ns] ERROR %s", $time / 1000, message);
    else if (error_count == 41) $display("[%0t ns] ERROR further errors not shown", $time / 1000);
  endfunction

  function automatic void begin_check(string name);
    check_names.push_back(name);
    check_errors.push_back(0);
    current_check = check_names.size() - 1;
  endfunction

  // A check that this build cannot make is listed with its reason and never counted as passed.
  // An error raised while its code still runs counts against the check begun before it.
  function automatic void not_run(string name, string reason);
    $display("[%0t ns] check %s NOT RUN: %s", $time / 1000, name, reason);
    $fflush();
  endfunction

  localparam string ADMISSION_LOGGED = "admission is logged from the engine's commits, so the check holds by construction";

  function automatic void note(string message);
    $display("[%0t ns] %s", $time / 1000, message);
    $fflush();
  endfunction

  // CRCs over byte lists, reflected forms from the formats chapter
  function automatic logic [31:0] crc32_of(byte unsigned bytes [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16_of(byte unsigned bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) crc = crc16_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [7:0] crc8_of(byte unsigned bytes [$]);
    logic [7:0] crc = 8'hFF;
    foreach (bytes[i]) crc = crc8_byte(crc, bytes[i]);
    return crc;
  endfunction

  function automatic void push_word(ref byte unsigned bytes [$], input logic [63:0] word,
                                    input int count);
    for (int i = 0; i < count; i++) bytes.push_back(word[8*i +: 8]);
  endfunction

  // deterministic payload byte
  function automatic byte unsigned payload_byte(int unsigned id, int index);
    int unsigned x = id * 32'h9E37_79B1 ^ (index * 32'h85EB_CA6B);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  int unsigned next_packet_id = 1;

  // planted model faults that show a check can fail: a flipped hash bit, 8-byte lines at either size,
  // no completion allowed to be discarded by a ring disabled around its release
  logic [63:0] model_hash_flip = '0;
  bit          model_narrow_lines = 0;
  bit          model_keep_discards = 0;

  // flow hash that the packet engine gives a packet
  function automatic logic [31:0] flow_hash(int unsigned id);
    int unsigned x = id * 32'h7FEB_352D + 32'h846C_A68B;
    x = x ^ (x >> 16);
    x = x * 32'h297A_2D39;
    return x ^ (x >> 15);
  endfunction

  // packet sent by a packet engine
  typedef enum int {PKT_QUEUED, PKT_SENDING, PKT_SENT, PKT_LOST, PKT_BAD_CRC} packet_state_e;

  class tb_packet;
    int unsigned   id;
    int            port;
    int            queue;            // local queue
    int            length;
    bit            bad_crc;          // send a wrong CRC-32 on purpose
    bit            bad_header;       // send a wrong CRC-8 on purpose
    bit            hashed;           // sent with the three-word header
    logic [31:0]   hash;
    bit            bad_hash;         // corrupt the hash word on the wire on purpose
    byte unsigned  bytes [];
    packet_state_e state = PKT_QUEUED;
    realtime       t_start;
    realtime       t_end;
    int            order = -1;       // position among the packets the port should commit
    realtime       t_first_word = 0;
    realtime       t_last_word = 0;
    bit            admitted;
    bit            dropped;
    realtime       t_op;

    function new(int unsigned id, int port, int queue, int length);
      this.id = id;
      this.port = port;
      this.queue = queue;
      this.length = length;
      bytes = new[length];
      foreach (bytes[i]) bytes[i] = payload_byte(id, i);
      for (int i = 0; i < 4 && i < length; i++) bytes[i] = id[8*i +: 8];
      hash = flow_hash(id);
    endfunction

    function int host_queue();
      return port * QUEUES + queue;
    endfunction

    // second word of the packet's 16-byte completion entry
    function logic [63:0] hash_word();
      return {31'd0, hashed, hashed ? hash : 32'd0} ^ model_hash_flip;
    endfunction
  endclass

  // sparse host memory, one entry per written 64-byte line
  class host_memory;
    logic [511:0] lines [logic [41:0]];
    int unsigned  writes [logic [41:0]];

    function logic [511:0] fill(logic [41:0] address);
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = {address[23:0], 8'hA5} ^ (i * 32'h0101_0101);
      return value;
    endfunction

    function logic [511:0] read(logic [41:0] address);
      // an if, because Verilator returned zero from the conditional for a missing key
      if (lines.exists(address)) return lines[address];
      return fill(address);
    endfunction

    function void write(logic [41:0] address, logic [511:0] data, logic [63:0] enables);
      logic [511:0] value = read(address);
      for (int i = 0; i < 64; i++) if (enables[i]) value[8*i +: 8] = data[8*i +: 8];
      lines[address] = value;
      if (verbose) $display("host write %h enables %h data %h", address, enables, value);
      if (writes.exists(address)) writes[address]++;
      else writes[address] = 1;
    endfunction
  endclass

  // frame of the egress link, recorded when its link packet is accepted
  class eg_frame;
    logic [3:0]   kind;
    logic [63:0]  header;
    logic [511:0] payload;
    longint       link_number;          // extended link packet sequence
    realtime      t_first;           // first transmission of its link packet
    realtime      t_sent;            // first transmission of its own header word
    realtime      t_accept;
    longint       accept_index;      // position among all frames the bridge accepted
  endclass

  // page post sent by the bridge
  class post_record;
    int          host_queue;
    logic [35:0] pfn;
    int          message_number;
    realtime     t_sent = -1;        // start of its first transmission
    realtime     t_acked = -1;       // bridge saw the return ACK cover it
  endclass

  localparam realtime NEVER = 1.0e18;

  // A ring from the size write that enables it to the size write that disables it. Each write
  // is known to act between its issue and its write ack, so an event between the two may have
  // met the ring either way.
  class ring_epoch;
    int          log2;
    logic [41:0] base;
    bit          wide;               // 16-byte entries
    realtime     t_begin;            // first write of the setup issued
    realtime     t_on;               // enabling size write acknowledged
    realtime     t_off_begin = NEVER;
    realtime     t_off = NEVER;

    function int entries_per_line();
      return wide && !model_narrow_lines ? 4 : 8;
    endfunction
  endclass

  // settings that the reference model needs
  class tb_settings;
    int      page_log2 = 14;
    int      timeout_ticks [4] = '{1278, 1278, 1278, 1278};
    int      ring_timer_ticks = 704;
    int      irq_count = 8;
    int      irq_time_ticks = 512;
    int      lead_ticks = 1260;
    bit      queue_enable [2*QUEUES];
    int      queue_ring [2*QUEUES];
    int      queue_timer [2*QUEUES];
    realtime queue_enable_time [2*QUEUES];
    logic [41:0] ring_base [2*RINGS];
    int      ring_log2 [2*RINGS];
    int      ring_head [2*RINGS];
    int      ring_log2_before_zero [2*RINGS];
    realtime ring_zero_time [2*RINGS];
    ring_epoch epochs [2*RINGS][$];
    bit      ring_may_fill [2*RINGS];   // the test fills the ring and counts its drops itself

    // completion size in force, 8 bytes after configuration, and the commits that changed it
    bit      cpl_wide = 0;
    realtime size_time [$];
    bit      size_wide [$];

    // A ring is off while its size is 0, from power-up or from the size write that set it back.
    function bit ring_off(int ring, realtime t);
      return ring_log2[ring] == 0 && (ring_log2_before_zero[ring] == 0 || t >= ring_zero_time[ring]);
    endfunction

    function void size_committed(bit wide, realtime t);
      if (wide == cpl_wide) return;
      cpl_wide = wide;
      size_time.push_back(t);
      size_wide.push_back(wide);
    endfunction

    function bit wide_at(realtime t);
      bit wide = 0;
      foreach (size_time[i]) if (size_time[i] <= t) wide = size_wide[i];
      return wide;
    endfunction

    // record a ring setup or disable made through the register tasks
    function void ring_enabled(int ring, int log2, logic [41:0] base, realtime t_begin, realtime t_on);
      ring_epoch e = new;
      e.log2 = log2;
      e.base = base;
      e.wide = cpl_wide;
      e.t_begin = t_begin;
      e.t_on = t_on;
      if (epochs[ring].size() > 0 && epochs[ring][$].t_off == NEVER) begin
        epochs[ring][$].t_off_begin = t_begin;
        epochs[ring][$].t_off = t_on;
      end
      epochs[ring].push_back(e);
    endfunction

    function void ring_disabled(int ring, realtime t_begin, realtime t_off);
      if (epochs[ring].size() == 0 || epochs[ring][$].t_off != NEVER) return;
      epochs[ring][$].t_off_begin = t_begin;
      epochs[ring][$].t_off = t_off;
    endfunction

    // The epochs of a ring. A test that sets ring_log2 and ring_base itself gets one epoch from them,
    // and a ring set back to 0 through ring_log2_before_zero closes its last epoch there.
    function void ring_epochs(int ring, ref ring_epoch list [$]);
      list = epochs[ring];
      if (list.size() == 0 && (ring_log2[ring] != 0 || ring_log2_before_zero[ring] != 0)) begin
        ring_epoch e = new;
        e.log2 = ring_log2[ring] != 0 ? ring_log2[ring] : ring_log2_before_zero[ring];
        e.base = ring_base[ring];
        e.wide = cpl_wide;
        e.t_begin = 0;
        e.t_on = 0;
        list.push_back(e);
      end
      if (list.size() > 0 && list[$].t_off == NEVER && ring_log2[ring] == 0 && ring_log2_before_zero[ring] != 0) begin
        list[$].t_off_begin = ring_zero_time[ring];
        list[$].t_off = ring_zero_time[ring];
      end
    endfunction
  endclass

  // shared state of the models and the checker
  class scoreboard;
    tb_settings  settings = new;
    host_memory  host = new;

    tb_packet    sent [2][$];        // every packet started, in send order
    tb_packet    committed [2][$];   // packets that the port must commit, in order
    int          ops_seen [2];
    int          data_packet [2];
    int          data_words_left [2];

    post_record  posts [2*QUEUES][$];
    post_record  posts_by_sequence [int];
    eg_frame     line_frames [2][$];
    eg_frame     cpl_frames [2][$];
    eg_frame     irq_frames [$];
    eg_frame     release_frames [$];
    eg_frame     first_write [logic [41:0]];

    // return ACKs seen and egress ACKs sent by the bridge
    realtime     ack_sent_time [$];
    longint      ack_sent_value [$];
    realtime     stall_start [$];
    realtime     stall_end [$];
    int unsigned link_crc_errors;
    int unsigned link_naks_injected;
    int unsigned replays_seen;

    realtime     post_lag = 2.0 * US;   // post accepted to usable by admission
    realtime     flush_slack = 0.0;
    bit          check_flush_floor = 1;
    int unsigned frames_accepted;

    // host bits that a test expects to differ from the packets, such as uncorrectable store errors
    logic [511:0] expected_flips [logic [41:0]];

    // packets whose completion event has not yet reached the writer, by host queue
    tb_packet    awaiting_event [int][$];
    int unsigned events_seen;

    function void log_op(int port, int kind, int queue, int length, logic [32:0] hash = '0,
                         bit check_hash = 0);
      tb_packet packet;
      if (ops_seen[port] >= committed[port].size()) begin
        fail($sformatf("port %0d: packet op %0d for queue %0d length %0d without a committed packet",
                       port, ops_seen[port], queue, length));
        ops_seen[port]++;
        return;
      end
      packet = committed[port][ops_seen[port]];
      if (packet.queue != queue || packet.length != length)
        fail($sformatf("port %0d: op %0d is queue %0d length %0d, packet %0d was queue %0d length %0d",
                       port, ops_seen[port], queue, length, packet.id, packet.queue, packet.length));
      packet.t_op = $realtime;
      if (kind == OP_DROP) packet.dropped = 1;
      else begin
        packet.admitted = 1;
        awaiting_event[packet.host_queue()].push_back(packet);
        if (check_hash && hash != packet.hash_word()[32:0])
          fail($sformatf("port %0d: op %0d carries hash %h, packet %0d was sent with %h", port, ops_seen[port],
                         hash, packet.id, packet.hash_word()[32:0]));
      end
      ops_seen[port]++;
    endfunction

    // A completion event leaves the packer for each packet op, in packet order within a queue.
    function void log_event(int port, logic [63:0] entry, logic [32:0] hash);
      int host_queue = port * QUEUES + int'(entry[39:30]);
      tb_packet packet;
      events_seen++;
      if (!awaiting_event.exists(host_queue) || awaiting_event[host_queue].size() == 0) begin
        fail($sformatf("port %0d: completion event %h for queue %0d, which has no packet op waiting", port, entry,
                       host_queue));
        return;
      end
      packet = awaiting_event[host_queue].pop_front();
      if (entry[29:16] != 14'(packet.length) || entry[40] != 1'(port) || !entry[63])
        fail($sformatf("port %0d: completion event %h, packet %0d is queue %0d length %0d", port, entry, packet.id,
                       host_queue, packet.length));
      if (hash != packet.hash_word()[32:0])
        fail($sformatf("port %0d: completion event of packet %0d carries hash %h, sent with %h", port, packet.id, hash,
                       packet.hash_word()[32:0]));
    endfunction

    function void log_data_word(int port);
      tb_packet packet;
      if (data_words_left[port] == 0) begin
        if (data_packet[port] >= committed[port].size()) begin
          fail($sformatf("port %0d: packet data word without a committed packet", port));
          return;
        end
        packet = committed[port][data_packet[port]];
        data_words_left[port] = (packet.length + 7) / 8;
        packet.t_first_word = $realtime;
      end
      packet = committed[port][data_packet[port]];
      data_words_left[port]--;
      if (data_words_left[port] == 0) begin
        packet.t_last_word = $realtime;
        data_packet[port]++;
      end
    endfunction

    // time the bridge first sent an egress ACK covering a link packet
    function realtime ack_time(longint number);
      foreach (ack_sent_value[i]) if (ack_sent_value[i] >= number) return ack_sent_time[i];
      return -1;
    endfunction

    // time without egress credit inside an interval
    function realtime stalled_within(realtime t0, realtime t1);
      realtime total = 0;
      foreach (stall_start[i]) begin
        realtime s = stall_start[i] > t0 ? stall_start[i] : t0;
        realtime e = stall_end[i] < t1 ? stall_end[i] : t1;
        if (e > s) total += e - s;
      end
      return total;
    endfunction
  endclass

  scoreboard board;

  // expected placement of one queue's data
  class queue_state;
    int          host_queue;
    int          page;               // index into the queue's posts
    int          offset;             // byte offset in the page
    logic [41:0] partial_line;
    bit          partial;
    realtime     partial_since;
    int          tail_next;          // next flushed tail of this queue
    eg_frame     tails [$];
    int          admitted;
    int          dropped;
    logic [35:0] released [$];
  endclass

  class expected_line;
    logic [511:0] data;
    logic [63:0]  enables;
    int           host_queue;
    bit           tail;
    realtime      partial_since;
    realtime      timeout;
  endclass

  class completion_record;
    logic [63:0] entry;
    logic [63:0] hash_word;
    int          ring;               // port * RINGS + ring
    int          epoch;              // index into the ring's epochs
    bit          may_discard;        // the ring may have been disabled before the completion was released
    logic [41:0] last_line;
    int          packet_id;
  endclass

  // reference model, run once the test has drained
  class reference_model;
    scoreboard        sb;
    queue_state       queues [int];
    expected_line     expected [logic [41:0]];
    completion_record completions [int][$];
    int               accepted_count [int];
    int               dropped_count [int];
    int               ring_lines [int][int];   // ring, epoch
    ring_epoch        ring_list [int][$];
    int               discarded [2];

    function new(scoreboard sb);
      this.sb = sb;
    endfunction

    function void get_epochs(int ring, ref ring_epoch list [$]);
      if (!ring_list.exists(ring)) begin
        ring_epoch found [$];
        sb.settings.ring_epochs(ring, found);
        ring_list[ring] = found;
      end
      list = ring_list[ring];
    endfunction

    // the ring was on at a time whichever way its size writes fell
    function bit ring_surely_on(int ring, realtime t);
      ring_epoch list [$];
      get_epochs(ring, list);
      foreach (list[i]) if (list[i].t_on <= t && t < list[i].t_off_begin) return 1;
      return 0;
    endfunction

    // the epoch that an admission at a time can have used, -1 if the ring was surely off
    function int epoch_at(int ring, realtime t);
      ring_epoch list [$];
      get_epochs(ring, list);
      for (int i = list.size() - 1; i >= 0; i--) if (list[i].t_begin <= t && t < list[i].t_off) return i;
      return -1;
    endfunction

    function int page_bytes();
      return 1 << sb.settings.page_log2;
    endfunction

    function queue_state get_queue(int host_queue);
      if (!queues.exists(host_queue)) begin
        queue_state q = new;
        q.host_queue = host_queue;
        queues[host_queue] = q;
      end
      return queues[host_queue];
    endfunction

    function logic [41:0] page_line(queue_state q, int page);
      return {sb.posts[q.host_queue][page].pfn, 6'd0};
    endfunction

    function int pages_known(int host_queue, realtime t, bit certain);
      int count = 0;
      foreach (sb.posts[host_queue][i]) begin
        post_record p = sb.posts[host_queue][i];
        if (certain ? (p.t_acked >= 0 && p.t_acked + sb.post_lag <= t)
                    : (p.t_sent >= 0 && p.t_sent <= t)) count++;
      end
      return count;
    endfunction

    function int room(queue_state q, int pages);
      if (q.page >= pages) return 0;
      return page_bytes() - q.offset + ((q.page + 1 < pages) ? page_bytes() : 0);
    endfunction

    // move to the next page when the current one is used up
    function void end_page(queue_state q);
      if (q.offset >= page_bytes()) begin
        q.released.push_back(sb.posts[q.host_queue][q.page].pfn);
        q.page++;
        q.offset = 0;
      end
    endfunction

    // apply the next flushed tail of a queue if it matches its partial line
    function void try_flush(queue_state q);
      eg_frame tail;
      if (!q.partial || q.tail_next >= q.tails.size()) return;
      tail = q.tails[q.tail_next];
      if (tail.header[45:4] != q.partial_line || tail.header[52:46] != 7'(q.offset % 64)) return;
      q.tail_next++;
      expected[q.partial_line].tail = 1;
      q.partial = 0;
      q.offset = (q.offset + 63) / 64 * 64;
      end_page(q);
    endfunction

    function void place(tb_packet packet, queue_state q);
      int remaining = packet.length;
      int index = 0;
      bit split = 0;
      int start = q.offset;
      completion_record record = new;
      int ring = sb.settings.queue_ring[q.host_queue];

      while (remaining > 0) begin
        logic [41:0] line = page_line(q, q.page) + 42'(q.offset / 64);
        int take = 64 - q.offset % 64;
        expected_line e;
        if (take > remaining) take = remaining;
        if (!expected.exists(line)) begin
          e = new;
          e.host_queue = q.host_queue;
          e.enables = '0;
          e.data = sb.host.fill(line);
          e.partial_since = -1;
          e.timeout = sb.settings.timeout_ticks[sb.settings.queue_timer[q.host_queue]] * TICK_PS;
          expected[line] = e;
        end
        e = expected[line];
        for (int i = 0; i < take; i++) begin
          e.data[8 * (q.offset % 64 + i) +: 8] = packet.bytes[index + i];
          e.enables[q.offset % 64 + i] = 1'b1;
        end
        index += take;
        remaining -= take;
        q.offset += take;
        record.last_line = line;
        if (q.offset % 64 != 0) begin
          q.partial = 1;
          q.partial_line = line;
          if (e.partial_since < 0) e.partial_since = packet.t_last_word;
        end else begin
          q.partial = 0;
        end
        if (q.offset >= page_bytes()) begin
          if (remaining > 0) split = 1;
          q.released.push_back(sb.posts[q.host_queue][q.page].pfn);
          q.page++;
          q.offset = 0;
          if (remaining > 0 && q.page >= sb.posts[q.host_queue].size()) begin
            fail($sformatf("queue %0d: packet %0d split with no next page posted",
                           q.host_queue, packet.id));
            return;
          end
        end
      end

      record.entry = completion_entry(16'(start), 14'(packet.length), 10'(packet.queue),
                                      1'(packet.port), split);
      record.hash_word = packet.hash_word();
      record.ring = packet.port * RINGS + ring;
      record.packet_id = packet.id;
      record.epoch = epoch_at(record.ring, packet.t_op);

      // The writer discards the completion of a ring of size 0. A completion released within a few
      // microseconds of the size write that disabled its ring can meet either size.
      if (record.epoch >= 0) begin
        ring_epoch list [$];
        realtime t_release = sb.first_write.exists(record.last_line) ? sb.first_write[record.last_line].t_accept : NEVER;
        get_epochs(record.ring, list);
        record.may_discard = t_release + 5.0 * US > list[record.epoch].t_off_begin && !model_keep_discards;
        completions[record.ring].push_back(record);
      end
    endfunction

    // replay each port's committed packets against the posts and observed tails
    function void predict();
`ifndef RXP_NETLIST
      begin_check("completion events");
      foreach (sb.awaiting_event[host_queue])
        if (sb.awaiting_event[host_queue].size() > 0)
          fail($sformatf("queue %0d: %0d packet ops with no completion event, the first of packet %0d", host_queue,
                         sb.awaiting_event[host_queue].size(), sb.awaiting_event[host_queue][0].id));
`endif
`ifdef RXP_NETLIST
      not_run("ingress commit order", ADMISSION_LOGGED);
`else
      begin_check("ingress commit order");
`endif
      for (int port = 0; port < 2; port++) begin
        if (sb.ops_seen[port] != sb.committed[port].size())
          fail($sformatf("port %0d: %0d packets committed by the engine model, %0d packet ops seen",
                         port, sb.committed[port].size(), sb.ops_seen[port]));
        if (sb.data_packet[port] != sb.committed[port].size())
          fail($sformatf("port %0d: data of %0d packets read, %0d expected",
                         port, sb.data_packet[port], sb.committed[port].size()));
      end

      for (int port = 0; port < 2; port++)
        foreach (sb.line_frames[port][i]) begin
          eg_frame f = sb.line_frames[port][i];
          if (f.kind == FRAME_TAIL) begin
            queue_state q = get_queue(int'(f.header[63:53]));
            q.tails.push_back(f);
          end
        end

`ifdef RXP_NETLIST
      not_run("admission decisions", ADMISSION_LOGGED);
`else
      begin_check("admission decisions");
`endif
      for (int port = 0; port < 2; port++)
        foreach (sb.committed[port][i]) begin
          tb_packet packet = sb.committed[port][i];
          queue_state q = get_queue(packet.host_queue());
          int certain;
          int possible;
          bit enabled;
          if (!packet.admitted && !packet.dropped) continue;
          try_flush(q);
          certain = pages_known(q.host_queue, packet.t_op, 1);
          possible = pages_known(q.host_queue, packet.t_op, 0);
          enabled = sb.settings.queue_enable[q.host_queue];
          if (packet.dropped) begin
            q.dropped++;
            if (enabled && sb.settings.queue_enable_time[q.host_queue] + sb.post_lag <= packet.t_op
                && room(q, certain) >= packet.length
                && ring_surely_on(packet.port * RINGS + sb.settings.queue_ring[q.host_queue], packet.t_op)
                && !sb.settings.ring_may_fill[packet.port * RINGS + sb.settings.queue_ring[q.host_queue]])
              fail($sformatf("queue %0d: packet %0d (length %0d) dropped with %0d bytes of room",
                             q.host_queue, packet.id, packet.length, room(q, certain)));
          end else begin
            q.admitted++;
            if (!enabled)
              fail($sformatf("queue %0d: packet %0d admitted on a disabled queue", q.host_queue, packet.id));
            if (epoch_at(packet.port * RINGS + sb.settings.queue_ring[q.host_queue], packet.t_op) < 0)
              fail($sformatf("queue %0d: packet %0d admitted on ring %0d of size 0", q.host_queue, packet.id,
                             sb.settings.queue_ring[q.host_queue]));
            if (room(q, possible) < packet.length) begin
              fail($sformatf("queue %0d: packet %0d (length %0d) admitted with %0d bytes of room",
                             q.host_queue, packet.id, packet.length, room(q, possible)));
              if (q.page >= sb.posts[q.host_queue].size()) continue;
            end
            place(packet, q);
          end
          try_flush(q);
        end

      foreach (queues[key]) begin
        queue_state q = queues[key];
        try_flush(q);
        if (q.tail_next < q.tails.size())
          fail($sformatf("queue %0d: flushed tail at line %h with %0d bytes matches no partial line",
                         key, q.tails[q.tail_next].header[45:4], q.tails[q.tail_next].header[52:46]));
        if (q.partial)
          fail($sformatf("queue %0d: partial line %h never flushed", key, q.partial_line));
      end
    endfunction

    // compare every host line of packet data word for word
    function void check_lines();
      logic [41:0] address;
      begin_check("host data lines");
      foreach (sb.expected_flips[line])
        if (expected.exists(line)) expected[line].data ^= sb.expected_flips[line];
        else fail($sformatf("line %h: bit errors expected on a line that holds no packet data", line));
      if (expected.first(address))
        do begin
          expected_line e = expected[address];
          logic [511:0] actual = sb.host.read(address);
          eg_frame f;
          if (!sb.host.writes.exists(address)) begin
            fail($sformatf("line %h of queue %0d never written", address, e.host_queue));
            continue;
          end
          if (sb.host.writes[address] != 1)
            fail($sformatf("line %h written %0d times", address, sb.host.writes[address]));
          for (int w = 0; w < 8; w++)
            if (actual[64*w +: 64] !== e.data[64*w +: 64])
              fail($sformatf("line %h word %0d: host %h, expected %h (queue %0d)",
                             address, w, actual[64*w +: 64], e.data[64*w +: 64], e.host_queue));
          f = sb.first_write[address];
          if (int'(f.header[63:53]) != e.host_queue)
            fail($sformatf("line %h carried queue %0d, expected %0d", address, f.header[63:53], e.host_queue));
          if ((f.kind == FRAME_TAIL) != e.tail)
            fail($sformatf("line %h sent as %s, expected %s", address,
                           f.kind == FRAME_TAIL ? "tail" : "whole line", e.tail ? "tail" : "whole line"));
        end while (expected.next(address));

      if (sb.host.writes.first(address))
        do begin
          if (!expected.exists(address) && sb.first_write.exists(address)
              && sb.first_write[address].kind != FRAME_CPL)
            fail($sformatf("line %h written but no packet data belongs there", address));
        end while (sb.host.writes.next(address));
    endfunction

    // age of every partial line at its first transmission
    function void check_ages();
      logic [41:0] address;
      begin_check("flush timeout bound");
      if (expected.first(address))
        do begin
          expected_line e = expected[address];
          eg_frame f;
          realtime age;
          realtime floor;
          if (e.partial_since < 0 || !sb.first_write.exists(address)) continue;
          f = sb.first_write[address];
          age = f.t_first - e.partial_since - sb.stalled_within(e.partial_since, f.t_first);
          if (age > e.timeout + sb.flush_slack)
            fail($sformatf("line %h: partial for %.2f us before first transmission, timeout %.2f us",
                           address, age / US, e.timeout / US));
          // the timers run while the egress has no credit, so the floor takes the whole age
          floor = e.timeout - sb.settings.lead_ticks * TICK_PS - 18 * TICK_PS;
          if (sb.check_flush_floor && e.tail && f.t_first - e.partial_since < floor)
            fail($sformatf("line %h: flushed after %.2f us, earlier than timeout less lead and sweep (%.2f us)",
                           address, (f.t_first - e.partial_since) / US, floor / US));
        end while (expected.next(address));
    endfunction

    // position of a completion's last data line in the bridge's acceptance order
    function longint release_key(completion_record r);
      if (!sb.first_write.exists(r.last_line)) return 64'h7FFF_FFFF_FFFF_FFFF;
      return sb.first_write[r.last_line].accept_index;
    endfunction

    // Sort a ring's completions into the order of release (Receive packer specification,
    // Completions), which is the order of each packet's last line in its port's line stream.
    // Packets of one queue keep their order, and a packet whose tail waits in a partial line
    // follows the later packets of other queues whose last lines went out first.
    function void release_order(ref completion_record list [$]);
      for (int i = 1; i < list.size(); i++) begin
        completion_record r = list[i];
        longint key = release_key(r);
        int j = i;
        while (j > 0 && release_key(list[j - 1]) > key) begin
          list[j] = list[j - 1];
          j--;
        end
        list[j] = r;
      end
    endfunction

    // compare rings word for word and the release order of completions
    function void check_completions();
      begin_check("completion rings");
      discarded = '{0, 0};
      for (int ring = 0; ring < 2 * RINGS; ring++) begin
        completion_record all [$];
        ring_epoch list [$];
        eg_frame ring_frames [$];
        logic [41:0] addresses [$];
        logic [511:0] data [$];
        int last_frame [logic [41:0]];
        int writes [logic [41:0]];
        if (completions.exists(ring)) all = completions[ring];
        for (int i = 0; i < sb.cpl_frames[ring / RINGS].size(); i++)
          if (int'(sb.cpl_frames[ring / RINGS][i].header[59:53]) == ring % RINGS)
            ring_frames.push_back(sb.cpl_frames[ring / RINGS][i]);
        if (all.size() == 0 && ring_frames.size() == 0) continue;
        get_epochs(ring, list);
        if (list.size() == 0) begin
          fail($sformatf("ring %0d: completions for a ring that is not enabled", ring));
          continue;
        end
        foreach (ring_frames[i])
          if (ring_frames[i].t_first < list[0].t_begin)
            fail($sformatf("ring %0d: completion line at %h sent at %.3f us, before the ring was set up", ring,
                           ring_frames[i].header[45:4], ring_frames[i].t_first / US));
        foreach (list[k]) check_epoch(ring, k, list, all, ring_frames, addresses, data);

        // compare the host memory with the last line written at each ring address
        foreach (addresses[i]) begin
          last_frame[addresses[i]] = i;
          writes[addresses[i]] = writes.exists(addresses[i]) ? writes[addresses[i]] + 1 : 1;
        end
        foreach (last_frame[address]) begin
          logic [511:0] host_line = sb.host.read(address);
          logic [511:0] expected_data = data[last_frame[address]];
          for (int w = 0; w < 8; w++)
            if (host_line[64*w +: 64] !== expected_data[64*w +: 64])
              fail($sformatf("ring %0d line %h word %0d: host %h, expected %h", ring, address, w,
                             host_line[64*w +: 64], expected_data[64*w +: 64]));
          if (sb.host.writes.exists(address) && sb.host.writes[address] != writes[address])
            fail($sformatf("ring %0d line %h written %0d times, expected %0d", ring, address,
                           sb.host.writes[address], writes[address]));
        end
      end
    endfunction

    // one epoch of a ring: its completion lines, entry by entry in the layout of its size
    function void check_epoch(int ring, int k, ring_epoch list [$], completion_record all [$], eg_frame ring_frames [$],
                              ref logic [41:0] addresses [$], ref logic [511:0] data [$]);
      ring_epoch e = list[k];
      realtime t_end = k + 1 < list.size() ? list[k + 1].t_begin : NEVER;
      int per_line = e.entries_per_line();
      bit wide = per_line == 4;
      int lines_in_ring = (1 << e.log2) / per_line;
      int line_index = 0;
      int next = 0;
      int missing = 0;
      completion_record records [$];
      foreach (all[i]) if (all[i].epoch == k) records.push_back(all[i]);
      release_order(records);
      if (e.log2 < 3) begin
        fail($sformatf("ring %0d: ring size %0d", ring, e.log2));
        return;
      end

      foreach (ring_frames[i]) begin
        eg_frame f = ring_frames[i];
        logic [41:0] expected_address = e.base + 42'(line_index % lines_in_ring);
        logic [511:0] expected_data = '0;
        bit padding = 0;
        if (f.t_first < e.t_begin || f.t_first >= t_end) continue;
        if (f.header[45:4] != expected_address)
          fail($sformatf("ring %0d: completion line at %h, expected %h", ring, f.header[45:4], expected_address));
        for (int slot = 0; slot < per_line; slot++) begin
          int index = per_line * line_index + slot;
          logic [63:0] entry = wide ? f.payload[128*slot +: 64] : f.payload[64*slot +: 64];
          logic [63:0] second = wide ? f.payload[128*slot + 64 +: 64] : 64'd0;
          if (entry[63] && !padding && next < records.size()) begin
            completion_record r = records[next];
            if (wide) expected_data[128*slot +: 128] = {r.hash_word, r.entry};
            else expected_data[64*slot +: 64] = r.entry;
            if (entry != r.entry)
              fail($sformatf("ring %0d entry %0d: %h, expected %h (packet %0d)", ring, index, entry, r.entry,
                             r.packet_id));
            else if (second != (wide ? r.hash_word : 64'd0))
              fail($sformatf("ring %0d entry %0d: hash word %h, expected %h (packet %0d)", ring, index, second,
                             r.hash_word, r.packet_id));
            else begin
              eg_frame data_frame = sb.first_write.exists(r.last_line) ? sb.first_write[r.last_line] : null;
              realtime t_ack = data_frame == null ? -1 : sb.ack_time(data_frame.link_number);
              if (data_frame == null)
                fail($sformatf("ring %0d: completion of packet %0d before its last line %h was written",
                               ring, r.packet_id, r.last_line));
              else if (t_ack < 0 || t_ack >= f.t_first)
                fail($sformatf("ring %0d: completion of packet %0d sent at %.3f us, its last line acknowledged %s",
                               ring, r.packet_id, f.t_first / US,
                               t_ack < 0 ? "never" : $sformatf("at %.3f us", t_ack / US)));
            end
            next++;
          end else if (entry[63]) begin
            fail($sformatf("ring %0d slot %0d: unexpected entry %h %h", ring, index, entry, second));
          end else begin
            if (entry != 64'd0 || second != 64'd0)
              fail($sformatf("ring %0d slot %0d: padding entry %h %h is not zero", ring, index, entry, second));
            padding = 1;
          end
        end
        addresses.push_back(expected_address);
        data.push_back(expected_data);
        line_index++;
      end

      // a completion may be missing only where the ring was disabled around its release
      for (int i = next; i < records.size(); i++)
        if (records[i].may_discard) begin
          discarded[ring / RINGS]++;
          note($sformatf("ring %0d: completion of packet %0d released around the size write that disabled the ring, discarded",
                         ring, records[i].packet_id));
        end else missing++;
      if (missing > 0)
        fail($sformatf("ring %0d: %0d completions expected, %0d written", ring, next + missing, next));
      ring_lines[ring][k] = line_index;
    endfunction

    function void check_releases();
      begin_check("page releases");
      foreach (queues[key]) begin
        queue_state q = queues[key];
        logic [35:0] seen [$];
        for (int i = 0; i < sb.release_frames.size(); i++)
          if (int'(sb.release_frames[i].header[14:4]) == key) seen.push_back(sb.release_frames[i].header[51:16]);
        if (seen.size() != q.released.size())
          fail($sformatf("queue %0d: %0d page releases, expected %0d", key, seen.size(), q.released.size()));
        else foreach (seen[i])
          if (seen[i] != q.released[i])
            fail($sformatf("queue %0d: release %0d of page %h, expected %h", key, i, seen[i], q.released[i]));
      end
    endfunction

    // An interrupt frame is first sent only after the ACK that covers every completion line it
    // announces, and the bridge takes it after those lines (Receive packer specification,
    // Interrupts). Its link packet may have opened before that ACK, so the time compared is
    // that of the interrupt's own header word.
    function void check_interrupts();
      int last_index [int][int];
      begin_check("interrupts");
      for (int i = 0; i < sb.irq_frames.size(); i++) begin
        eg_frame irq = sb.irq_frames[i];
        int ring = int'(irq.header[11:4]);
        int producer = int'(irq.header[27:12]);
        int covered = 0;
        int delivered = 0;
        int port = ring / RINGS;
        int k = -1;
        int per_line;
        realtime t_end;
        ring_epoch list [$];
        get_epochs(ring, list);
        foreach (list[j]) if (list[j].t_begin <= irq.t_sent) k = j;
        if (k < 0) begin
          fail($sformatf("ring %0d: interrupt sent at %.3f us, before the ring was set up", ring, irq.t_sent / US));
          continue;
        end
        per_line = list[k].entries_per_line();
        t_end = k + 1 < list.size() ? list[k + 1].t_begin : NEVER;
        for (int j = 0; j < sb.cpl_frames[port].size(); j++) begin
          eg_frame f = sb.cpl_frames[port][j];
          realtime t_ack = sb.ack_time(f.link_number);
          if (int'(f.header[59:53]) != ring % RINGS || f.t_first < list[k].t_begin || f.t_first >= t_end) continue;
          if (t_ack >= 0 && t_ack < irq.t_sent) covered += per_line;
          if (f.accept_index < irq.accept_index) delivered += per_line;
        end
        if (producer > covered % 65536 && covered < 65536)
          fail($sformatf("ring %0d: interrupt sent at %.3f us with producer index %0d, only %0d entries acknowledged",
                         ring, irq.t_sent / US, producer, covered));
        if (producer > delivered % 65536 && delivered < 65536)
          fail($sformatf("ring %0d: interrupt at producer index %0d accepted ahead of its lines, %0d entries accepted",
                         ring, producer, delivered));
        if (producer % per_line != 0)
          fail($sformatf("ring %0d: interrupt at producer index %0d, not a multiple of %0d", ring, producer, per_line));
        if (last_index.exists(ring) && last_index[ring].exists(k) && producer < last_index[ring][k])
          fail($sformatf("ring %0d: interrupt producer index went back from %0d to %0d",
                         ring, last_index[ring][k], producer));
        last_index[ring][k] = producer;
      end
      foreach (ring_lines[ring, k]) begin
        ring_epoch list [$];
        int written;
        get_epochs(ring, list);
        written = list[k].entries_per_line() * ring_lines[ring][k];
        if (sb.settings.irq_count > 0 && ring_lines[ring][k] > 0
            && (!last_index.exists(ring) || !last_index[ring].exists(k) || last_index[ring][k] != written % 65536))
          fail($sformatf("ring %0d: last interrupt at producer index %0d, %0d entries written", ring,
                         last_index.exists(ring) && last_index[ring].exists(k) ? last_index[ring][k] : -1, written));
      end
    endfunction

    function void run();
      predict();
      check_lines();
      check_ages();
      check_completions();
      check_releases();
      check_interrupts();
    endfunction
  endclass

endpackage
