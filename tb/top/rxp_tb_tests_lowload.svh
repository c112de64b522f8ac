// Completions at low load

// Rates of the padding bucket in 1/65,536 token a packer cycle, 8- and 16-byte entries, as the
// parameters RATE_NARROW and RATE_WIDE of rxp_pad_bucket give them. Every test below compares them
// and DEPTH with the RTL first, so a change of the budget is seen in one place.
localparam int  BUCKET_RATE [2]     = '{1412, 521};
localparam int  BUCKET_DEPTH        = 8;
localparam int  RING_TIMER_MIN      = 6;
localparam int  RING_TIMER_RESET    = 64;
localparam real SEARCH_US           = 0.523;
localparam real PAD_SLACK_US        = 1.0;
localparam real IDLE_WRITER_US      = 2.0;
localparam real IRQ_SLACK_US        = 1.0;
localparam real IRQ_FRAME_US        = 0.1292;
localparam int  ADMISSION_FAILURES  = 7;
localparam int  WRITER_FAILURES     = 23;
localparam int  WRITER_PADDED_LINES = 19;

// padded lines a us that the bucket allows
function automatic real budget_per_us(bit wide);
  return BUCKET_RATE[wide] * 93.75 / 65536.0;
endfunction

// the specification's bound from an expiry to its padding with N rings flagged together
function automatic real token_wait_us(int rings, bit wide);
  return rings / budget_per_us(wide) + PAD_SLACK_US;
endfunction

// ---------------------------------------------------------------- probes

bit lowload_watch = 0;

// padding tokens against an ideal bucket of the same rate and depth
real     bucket_level = BUCKET_DEPTH;
real     bucket_lowest = BUCKET_DEPTH;
longint  bucket_grants [2] = '{0, 0};
longint  bucket_returns [2] = '{0, 0};
longint  bucket_empty_cycles = 0;
int      bucket_resets = 0;
int      bucket_held_resets = 0;
int      bucket_errors = 0;
bit      bucket_reset_last = 0;
realtime bucket_reset_start [$];
realtime bucket_reset_end [$];

// a token waiting for its pad command, or riding with one in the writer's pipeline
function automatic bit token_in_writer(int port);
  if (port == 0)
    return dut.g_port[0].writer.pad_token || dut.g_port[0].writer.token_r || dut.g_port[0].writer.token_d
           || dut.g_port[0].writer.token_a || dut.g_port[0].writer.token_e;
  return dut.g_port[1].writer.pad_token || dut.g_port[1].writer.token_r || dut.g_port[1].writer.token_d
         || dut.g_port[1].writer.token_a || dut.g_port[1].writer.token_e;
endfunction

function automatic void bucket_fail(string message);
  bucket_errors++;
  if (bucket_errors <= 10) fail(message);
endfunction

always @(posedge dut.clk_pk)
  if (lowload_watch) begin
    bit reset_now;
    bit wide;
    int tokens;
    reset_now = dut.rst_bucket;
    wide = dut.writer_wide[0];
    tokens = int'(dut.pad_bucket.tokens);
    if (tokens > BUCKET_DEPTH) bucket_fail($sformatf("padding bucket holds %0d tokens", tokens));
    // A grant decided in the last cycle before a reset shows in its first cycle, and so does a
    // return, which the refilled bucket drops. The writer keeps both.
    for (int port = 0; port < 2; port++) begin
      if (dut.pad_grant[port]) bucket_grants[port]++;
      if (dut.pad_return[port]) bucket_returns[port]++;
    end
    if (reset_now) begin
      if (bucket_reset_last && dut.pad_grant != 2'b00) bucket_fail("padding token granted during a packer reset");
      if (!bucket_reset_last) begin
        bucket_resets++;
        bucket_reset_start.push_back($realtime);
        if (token_in_writer(0) || token_in_writer(1) || dut.pad_grant != 2'b00 || dut.pad_return != 2'b00)
          bucket_held_resets++;
      end
      bucket_level = BUCKET_DEPTH;
    end else begin
      if (bucket_reset_last) begin
        bucket_reset_end.push_back($realtime);
        if (tokens != BUCKET_DEPTH)
          bucket_fail($sformatf("padding bucket holds %0d tokens in the first cycle after a packer reset", tokens));
      end
      bucket_level += BUCKET_RATE[wide] / 65536.0;
      if (bucket_level > BUCKET_DEPTH) bucket_level = BUCKET_DEPTH;
      for (int port = 0; port < 2; port++)
        if (dut.pad_grant[port]) bucket_level -= 1.0;
      for (int port = 0; port < 2; port++)
        if (dut.pad_return[port]) begin
          bucket_level += 1.0;
          if (bucket_level > BUCKET_DEPTH) bucket_level = BUCKET_DEPTH;
        end
      if (bucket_level < bucket_lowest) bucket_lowest = bucket_level;

      // The bucket keeps the fraction of its next token while it is full, so it may run one
      // token ahead of the ideal one, never more.
      if (bucket_level < -1.05) begin
        bucket_fail($sformatf("padding tokens granted %.2f beyond the budget", -1.0 - bucket_level));
        bucket_level = -1.0;
      end
    end
    if (tokens == 0) bucket_empty_cycles++;
    bucket_reset_last = reset_now;
  end

// lines opened, padded and filled in the writers, with their local ring
realtime open_time [2][$];
int      open_ring [2][$];
realtime close_time [2][$];
int      close_ring [2][$];
bit      close_padded [2][$];

for (genvar port = 0; port < 2; port++) begin : g_lowload
  always @(posedge dut.clk_pk)
    if (lowload_watch) begin
      if (dut.g_port[port].writer.placed && dut.g_port[port].writer.allocate_e) begin
        open_time[port].push_back($realtime);
        open_ring[port].push_back(int'(dut.g_port[port].writer.ring_e));
      end
      if (dut.g_port[port].writer.pad_e || (dut.g_port[port].writer.full_e && !dut.g_port[port].rst_writer)) begin
        close_time[port].push_back($realtime);
        close_ring[port].push_back(int'(dut.g_port[port].writer.ring_e));
        close_padded[port].push_back(dut.g_port[port].writer.pad_e);
      end
    end
end

// times at which any domain reset begins
realtime domain_reset_times [$];
bit      domain_reset_last = 1;

always @(dut.rst_pk or dut.rst_ctl or dut.rst_eg or dut.rst_ret or dut.rst_in[0] or dut.rst_in[1])
  if (lowload_watch) begin
    bit any_reset;
    any_reset = dut.rst_pk || dut.rst_ctl || dut.rst_eg || dut.rst_ret || dut.rst_in[0] || dut.rst_in[1];
    if (any_reset && !domain_reset_last) domain_reset_times.push_back($realtime);
    domain_reset_last = any_reset;
  end

// A packet whose CRC word is still inside the receiver when its link reset begins is discarded
// with the packet in progress (Interface, Requests that meet). The packet engine counts it as
// committed, so the last packets that ended within 0.15 us of the reset are taken back once the
// receiver's own count has settled.
task automatic settle_link_reset(int port, realtime t_reset);
  wait_us(1.0);
  while (board.committed[port].size() > 0) begin
    tb_packet last = board.committed[port][board.committed[port].size() - 1];
    longint   counted = port == 0 ? longint'(dut.in_stats[0][31:0]) : longint'(dut.in_stats[1][31:0]);
    if (counted >= board.committed[port].size() || last.t_end < t_reset - 0.15 * US) break;
    note($sformatf("ingress %0d: packet %0d, which ended %.3f us before the link reset, is discarded with it", port,
                   last.id, (t_reset - last.t_end) / US));
    last.state = PKT_LOST;
    void'(board.committed[port].pop_back());
  end
endtask

for (genvar port = 0; port < 2; port++) begin : g_link_cut
  always @(posedge dut.rst_in[port])
    if (lowload_watch)
      fork
        settle_link_reset(port, $realtime);
      join_none
end

// ACK values that the egress takes, extended to the bridge's link packet numbers
bit          ack_log_on = 0;
bit          ack_log_primed = 0;
logic [11:0] ack_log_last = '0;
realtime     ack_log_time [$];
longint      ack_log_value [$];

always @(posedge dut.clk_eg)
  if (ack_log_on) begin
    if (!ack_log_primed || dut.egress.tx.ack_value != ack_log_last) begin
      ack_log_last = dut.egress.tx.ack_value;
      if (ack_log_primed) begin
        ack_log_time.push_back($realtime);
        ack_log_value.push_back(bridge.extend(ack_log_last));
      end
      ack_log_primed = 1;
    end
  end

// time at which the egress took the first ACK that covers a link packet, -1 if none yet
function automatic realtime ack_taken(longint number);
  int low = 0;
  int high = ack_log_value.size();
  while (low < high) begin
    int middle = (low + high) / 2;
    if (ack_log_value[middle] >= number) high = middle;
    else low = middle + 1;
  end
  return low < ack_log_value.size() ? ack_log_time[low] : -1;
endfunction

// ---------------------------------------------------------------- helpers

task automatic check_bucket_parameters();
  begin_check("padding bucket parameters");
  if (int'(dut.pad_bucket.RATE_NARROW) != BUCKET_RATE[0] || int'(dut.pad_bucket.RATE_WIDE) != BUCKET_RATE[1]
      || dut.pad_bucket.DEPTH != BUCKET_DEPTH)
    fail($sformatf("padding bucket has rates %0d and %0d and depth %0d, the testbench assumes %0d, %0d and %0d",
                   dut.pad_bucket.RATE_NARROW, dut.pad_bucket.RATE_WIDE, dut.pad_bucket.DEPTH, BUCKET_RATE[0],
                   BUCKET_RATE[1], BUCKET_DEPTH));
  note($sformatf("padding budget %.3f lines a us with 8-byte and %.3f with 16-byte entries, %0d tokens deep",
                 budget_per_us(0), budget_per_us(1), BUCKET_DEPTH));
endtask

// start the probes once the links are up
task automatic lowload_begin();
  lowload_watch = 1;
  ack_log_on = 1;
  check_bucket_parameters();
endtask

// The pads of each port match its tokens, and no unit counted an internal check failure
// beyond those that the test expects.
task automatic lowload_end(int writer_failures [2] = '{0, 0});
  begin_check("padding tokens and internal checks");
  for (int port = 0; port < 2; port++) begin
    int pads = 0;
    logic [31:0] admission, writer;
    bit held = port == 0 ? dut.g_port[0].writer.pad_token : dut.g_port[1].writer.pad_token;
    foreach (close_padded[port][i]) pads += close_padded[port][i];
    note($sformatf("port %0d: %0d padding tokens granted, %0d returned, %0d lines padded", port, bucket_grants[port],
                   bucket_returns[port], pads));
    if (bucket_grants[port] - bucket_returns[port] != pads + held)
      fail($sformatf("port %0d: %0d tokens granted and %0d returned for %0d padded lines", port, bucket_grants[port],
                     bucket_returns[port], pads));
    read_port_counter(port, ADMISSION_FAILURES, admission);
    read_port_counter(port, WRITER_FAILURES, writer);
    if (admission != 0) fail($sformatf("port %0d: admission counted %0d internal check failures", port, admission));
    if (writer != writer_failures[port])
      fail($sformatf("port %0d: completion writer counted %0d internal check failures, expected %0d", port, writer,
                     writer_failures[port]));
  end
  note($sformatf("padding bucket: lowest level %.2f tokens against an ideal bucket, empty %0d cycles, %0d resets, %0d with a token held",
                 bucket_lowest, bucket_empty_cycles, bucket_resets, bucket_held_resets));
endtask

// ring bases 8,192 lines apart, room for 32,768 entries of 16 bytes, above those of ring_address
function automatic logic [41:0] quiet_ring_address(int ring);
  return 42'h200_0000 + 42'(ring) * 42'h2000;
endfunction

// Set up rings with one queue each through pipelined writes: queue first_queue + i of a port on
// ring first_ring + i, with pages posted to each.
task automatic setup_quiet_rings(int port, int first_ring, int count, int log2_entries, int first_queue,
                                 int pages = 1);
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  realtime     t_begin = $realtime;
  for (int i = 0; i < count; i++) begin
    int          ring = port * RINGS + first_ring + i;
    logic [41:0] base = quiet_ring_address(ring);
    addresses.push_back(REG_RING_SELECT);
    values.push_back(ring);
    addresses.push_back(REG_RING_BASE_LOW);
    values.push_back(base[31:0]);
    addresses.push_back(REG_RING_BASE_HIGH);
    values.push_back({22'd0, base[41:32]});
    addresses.push_back(REG_RING_SIZE);
    values.push_back(log2_entries);
    addresses.push_back(REG_QUEUE_SELECT);
    values.push_back(port * QUEUES + first_queue + i);
    addresses.push_back(REG_QUEUE_CONFIG);
    values.push_back({22'd0, 2'd0, 7'(first_ring + i), 1'b1});
  end
  write_registers_pipelined(addresses, values);

  // record the rings and queues for the reference model
  for (int i = 0; i < count; i++) begin
    int ring = port * RINGS + first_ring + i;
    int host_queue = port * QUEUES + first_queue + i;
    board.settings.ring_base[ring] = quiet_ring_address(ring);
    board.settings.ring_log2[ring] = log2_entries;
    board.settings.ring_enabled(ring, log2_entries, quiet_ring_address(ring), t_begin, $realtime);
    board.settings.queue_enable[host_queue] = 1;
    board.settings.queue_ring[host_queue] = first_ring + i;
    board.settings.queue_timer[host_queue] = 0;
    board.settings.queue_enable_time[host_queue] = $realtime;
    if (!queue_used[host_queue]) begin
      queue_used[host_queue] = 1;
      used_queues.push_back(host_queue);
    end
    post_pages(host_queue, pages, 0);
  end
endtask

// commit a new ring timer alone, and return the times of the request and of its write ack
task automatic commit_ring_timer(int ticks, output realtime t_issue, output realtime t_acked);
  logic [31:0] status;
  write_register(REG_RING_TIMER, ticks);
  t_issue = $realtime;
  write_register(REG_COMMIT, 32'd1);
  t_acked = $realtime;
  read_register(REG_STATUS, status);
  if (status[19:16] != 0) fail($sformatf("ring timer %0d refused with error code %0d", ticks, status[19:16]));
  board.settings.ring_timer_ticks = ticks;
  note($sformatf("ring timer %0d ticks committed, acknowledged after %.2f us", ticks, (t_acked - t_issue) / US));
endtask

function automatic int lines_of_ring(int ring);
  int count = 0;
  foreach (board.cpl_frames[ring / RINGS][i])
    count += int'(board.cpl_frames[ring / RINGS][i].header[59:53]) == ring % RINGS;
  return count;
endfunction

function automatic int pads_since(int port, realtime t);
  int count = 0;
  foreach (close_time[port][i]) count += close_padded[port][i] && close_time[port][i] >= t;
  return count;
endfunction

// latest line open of a local ring before a time, -1 if none
function automatic realtime opened_before(int port, int ring, realtime t);
  realtime found = -1;
  foreach (open_time[port][i]) begin
    if (open_time[port][i] >= t) break;
    if (open_ring[port][i] == ring) found = open_time[port][i];
  end
  return found;
endfunction

// whether a local ring closed a line inside (t0, t1]
function automatic bit closed_within(int port, int ring, realtime t0, realtime t1);
  foreach (close_time[port][i]) begin
    if (close_time[port][i] > t1) break;
    if (close_time[port][i] > t0 && close_ring[port][i] == ring) return 1;
  end
  return 0;
endfunction

// Each padding of a port from a time on must come no earlier than the ring timer after its
// line opened, and within the token wait for `rings` flagged together after its expiry.
function automatic void check_pad_delays(int port, realtime from, int timer_ticks, int rings, bit wide,
                                         output real longest_us);
  real bound_us = timer_ticks * TICK_PS / US + token_wait_us(rings, wide);
  longest_us = 0.0;
  foreach (close_time[port][i]) begin
    realtime opened;
    real     delay_us;
    if (!close_padded[port][i] || close_time[port][i] < from) continue;
    opened = opened_before(port, close_ring[port][i], close_time[port][i]);
    if (opened < 0) begin
      fail($sformatf("port %0d ring %0d: line padded at %.2f us that never opened", port, close_ring[port][i],
                     close_time[port][i] / US));
      continue;
    end
    delay_us = (close_time[port][i] - opened) / US;
    if (delay_us > longest_us) longest_us = delay_us;
    if (delay_us < (timer_ticks - 1) * TICK_PS / US)
      fail($sformatf("port %0d ring %0d: line padded %.2f us after it opened, ring timer %0d ticks", port,
                     close_ring[port][i], delay_us, timer_ticks));
    if (delay_us > bound_us)
      fail($sformatf("port %0d ring %0d: line padded %.2f us after it opened, bound %.2f us for %0d rings", port,
                     close_ring[port][i], delay_us, bound_us, rings));
  end
endfunction

// Each port serves its flagged rings in ring order, a group of four at a time. Between two pads a
// and b of a port in different groups the search passed every group between them, so a ring there
// whose line was surely flagged before a was picked, and was still open after a, is passed over.
// The count returned is of pads that had another flagged ring of the port waiting.
function automatic int check_service_order(int port, realtime from, int timer_ticks);
  realtime times [$];
  int      rings [$];
  int      checked = 0;
  foreach (close_time[port][i])
    if (close_padded[port][i] && close_time[port][i] >= from) begin
      times.push_back(close_time[port][i]);
      rings.push_back(close_ring[port][i]);
    end
  for (int j = 2; j < times.size(); j++) begin
    int      first_group = rings[j - 1] / 4;
    int      last_group = rings[j] / 4;
    realtime picked_after = times[j - 2] - 0.1 * US;
    bit      waiting = 0;
    for (int ring = 0; ring < RINGS; ring++) begin
      realtime opened = opened_before(port, ring, picked_after);
      int      group = ring / 4;
      if (ring == rings[j - 1] || ring == rings[j]) continue;
      if (opened < 0 || opened + timer_ticks * TICK_PS + SEARCH_US * US >= picked_after) continue;
      if (closed_within(port, ring, opened, times[j - 1])) continue;
      waiting = 1;
      if (first_group != last_group && (group - first_group + RINGS / 4) % (RINGS / 4) > 0
          && (group - first_group + RINGS / 4) % (RINGS / 4) < (last_group - first_group + RINGS / 4) % (RINGS / 4))
        fail($sformatf("port %0d: ring %0d, flagged since %.2f us, passed over between rings %0d and %0d at %.2f us",
                       port, ring, (opened + timer_ticks * TICK_PS) / US, rings[j - 1], rings[j], times[j] / US));
    end
    checked += waiting;
  end
  return checked;
endfunction

// the line frames of a host queue, and the completion entries of a ring, in the order accepted
function automatic void frames_of_queue(int host_queue, ref eg_frame found [$]);
  found.delete();
  foreach (board.line_frames[host_queue / QUEUES][i])
    if (int'(board.line_frames[host_queue / QUEUES][i].header[63:53]) == host_queue)
      found.push_back(board.line_frames[host_queue / QUEUES][i]);
endfunction

function automatic void entries_of_ring(int ring, ref eg_frame frames [$], ref int line_index [$]);
  int lines = 0;
  frames.delete();
  line_index.delete();
  foreach (board.cpl_frames[ring / RINGS][i]) begin
    eg_frame f = board.cpl_frames[ring / RINGS][i];
    if (int'(f.header[59:53]) != ring % RINGS) continue;
    for (int slot = 0; slot < line_entries(); slot++) begin
      logic [63:0] entry = line_entry(f, slot);
      if (entry[63]) begin
        frames.push_back(f);
        line_index.push_back(lines);
      end
    end
    lines++;
  end
endfunction

// first interrupt of a ring at or after a time that announces a producer index
function automatic eg_frame irq_announcing(int ring, int producer, realtime after);
  foreach (board.irq_frames[i]) begin
    eg_frame f = board.irq_frames[i];
    if (int'(f.header[11:4]) == ring && int'(f.header[27:12]) >= producer && f.t_sent >= after) return f;
  end
  return null;
endfunction

// Times of a packet that is alone on its queue and ring: its last word at the ingress pins, the
// ACK that releases its completion, and the first words of its completion line and interrupt at
// the egress pins. `index` counts the queue's packets from 0.
typedef struct {
  realtime t_last_word;
  realtime t_release;
  realtime t_line;
  realtime t_irq;
  int      entries;
} lone_times;

function automatic bit trace_lone(tb_packet packet, int ring, int index, output lone_times times);
  eg_frame lines [$];
  eg_frame entry_frames [$];
  int      line_index [$];
  eg_frame irq;
  times.t_last_word = packet.t_end;
  times.t_release = -1;
  times.t_line = -1;
  times.t_irq = -1;
  times.entries = 0;
  frames_of_queue(packet.host_queue(), lines);
  entries_of_ring(ring, entry_frames, line_index);
  if (index >= lines.size() || index >= entry_frames.size()) return 0;
  times.t_release = ack_taken(lines[index].link_number);
  times.t_line = entry_frames[index].t_sent;
  for (int slot = 0; slot < line_entries(); slot++) begin
    logic [63:0] entry = line_entry(entry_frames[index], slot);
    times.entries += entry[63];
  end
  irq = irq_announcing(ring, (line_index[index] + 1) * line_entries(), entry_frames[index].t_sent);
  if (irq != null) times.t_irq = irq.t_sent;
  return times.t_release >= 0;
endfunction

// ---------------------------------------------------------------- lone padded packet

// Lone 64-byte packets on a quiet ring of each port at the smallest ring timer, each padded into
// a line of its own at its ring timer
task automatic test_lone_padded(bit wide);
  localparam int PACKETS = 12;
  int       rings [2] = '{5, RINGS + 5};
  int       queue = 40;
  tb_packet packets [2][$];
  int       model_ticks = planted_note("lone_timer") ? RING_TIMER_MIN + 12 : RING_TIMER_MIN;
  real      longest = 0.0;
  real      shortest = 1.0e9;

  use_size(wide);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, RING_TIMER_MIN, 1, 64);
  expect_register(REG_RING_TIMER_MIN, RING_TIMER_MIN, "smallest nonzero ring timer");
  for (int port = 0; port < 2; port++) begin
    setup_ring(rings[port], 6);
    setup_queue(port * QUEUES + queue, 1, rings[port] % RINGS, 0);
    post_pages(port * QUEUES + queue, 2);
  end
  wait_posts_acked();

  // send each packet once the line of the one before has gone out
  for (int i = 0; i < PACKETS; i++) begin
    int      port = i % 2;
    int      lines = lines_of_ring(rings[port]);
    realtime t0 = $realtime;
    packets[port].push_back(send(port, queue, 64));
    while (lines_of_ring(rings[port]) == lines && $realtime - t0 < 40.0 * US) wait_us(0.1);
    wait_us(1.0 + 0.137 * i);
  end
  drain();

  begin_check("lone padded completion lines");
  for (int port = 0; port < 2; port++)
    foreach (packets[port][k]) begin
      lone_times times;
      real delay_us;
      if (!trace_lone(packets[port][k], rings[port], k, times)) begin
        fail($sformatf("packet %0d: its line, completion line or releasing ACK was not seen", packets[port][k].id));
        continue;
      end
      delay_us = (times.t_line - times.t_release) / US;
      note($sformatf("lone packet %0d, port %0d: released %.2f us after its last word, completion line %.2f us after the release, interrupt %.2f us after the line",
                     packets[port][k].id, port, (times.t_release - times.t_last_word) / US, delay_us,
                     times.t_irq < 0 ? -1.0 : (times.t_irq - times.t_line) / US));
      if (delay_us > longest) longest = delay_us;
      if (delay_us < shortest) shortest = delay_us;
      if (times.entries != 1)
        fail($sformatf("packet %0d: its completion line holds %0d completions, expected it alone", packets[port][k].id,
                       times.entries));
      if (delay_us < (model_ticks - 1) * TICK_PS / US)
        fail($sformatf("packet %0d: completion line %.2f us after the release, before the ring timer of %0d ticks",
                       packets[port][k].id, delay_us, model_ticks));
      if (delay_us > RING_TIMER_MIN * TICK_PS / US + IDLE_WRITER_US)
        fail($sformatf("packet %0d: completion line %.2f us after the release, beyond the ring timer and %.1f us",
                       packets[port][k].id, delay_us, IDLE_WRITER_US));
      if (times.t_irq < 0) fail($sformatf("packet %0d: no interrupt announced its line", packets[port][k].id));
    end
  begin
    real longest_pad [2];
    for (int port = 0; port < 2; port++) check_pad_delays(port, 0, RING_TIMER_MIN, 1, wide, longest_pad[port]);
    note($sformatf("lone padded lines: release to completion line %.2f to %.2f us, open to padding at most %.2f us",
                   shortest, longest, longest_pad[0] > longest_pad[1] ? longest_pad[0] : longest_pad[1]));
  end
  lowload_end();
endtask

// ---------------------------------------------------------------- tokens short

// One packet for every ring of the card, so that 256 expiries meet an empty bucket. The second
// round sends them in the reverse order.
task automatic test_tokens_short(bit wide);
  realtime rounds [2];
  int      checked [2] = '{0, 0};
  real     longest [2];
  use_size(wide);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, RING_TIMER_MIN, 8, 64);
  for (int port = 0; port < 2; port++) setup_quiet_rings(port, 0, RINGS, 6, 0);
  wait_posts_acked();
  note("tokens short: 128 rings a port, one queue each");

  for (int round = 0; round < 2; round++) begin
    realtime t0;
    rounds[round] = $realtime;
    for (int i = 0; i < RINGS; i++) begin
      int queue = round == 0 ? i : RINGS - 1 - i;
      void'(send(0, queue, 64));
      void'(send(1, (queue + 64) % RINGS, 64));
    end
    t0 = $realtime;
    while (pads_since(0, rounds[round]) + pads_since(1, rounds[round]) < 2 * RINGS
           && $realtime - t0 < (token_wait_us(2 * RINGS, wide) + 60.0) * US) wait_us(1.0);
    note($sformatf("tokens short, round %0d: %0d lines padded in %.1f us", round,
                   pads_since(0, rounds[round]) + pads_since(1, rounds[round]), ($realtime - t0) / US));
    wait_us(10.0);
  end
  drain();

  begin_check("padding with tokens short");
  if (bucket_empty_cycles == 0) fail("the padding bucket never ran empty, tokens were not short");
  for (int round = 0; round < 2; round++)
    for (int port = 0; port < 2; port++) begin
      int pads = pads_since(port, rounds[round]) - (round == 0 ? pads_since(port, rounds[1]) : 0);
      if (pads != RINGS) fail($sformatf("round %0d, port %0d: %0d lines padded, expected %0d", round, port, pads, RINGS));
    end
  for (int port = 0; port < 2; port++) begin
    check_pad_delays(port, rounds[0], RING_TIMER_MIN, 2 * RINGS, wide, longest[port]);
    checked[port] = check_service_order(port, rounds[0], RING_TIMER_MIN);
  end
  note($sformatf("tokens short: longest open to padding %.1f and %.1f us, bound %.1f us, %0d and %0d pads with another flagged ring waiting",
                 longest[0], longest[1], RING_TIMER_MIN * TICK_PS / US + token_wait_us(2 * RINGS, wide), checked[0],
                 checked[1]));
  if (checked[0] + checked[1] == 0) fail("no pad had another flagged ring waiting, the order was not tried");
  lowload_end();
endtask

// ---------------------------------------------------------------- every ring on one port

// Rings 0 to 127 of port 0 each get one packet a round while port 1 carries 3 Gb/s of 64-byte
// packets on its ring 0, so port 0 must get the card's budget and not a half of it.
task automatic test_one_port_rings(bit wide);
  int      rings = RINGS + 1;
  realtime rounds [2];
  int      checked;
  real     longest;
  real     longest_other;
  int      traffic;
  use_size(wide);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, RING_TIMER_MIN, 8, 64);
  setup_quiet_rings(0, 0, RINGS, 6, 0);
  setup_ring(RINGS, 15);
  setup_queue(QUEUES, 1, 0, 0);
  post_pages(QUEUES, 2);
  wait_posts_acked();

  // traffic on port 1 for both rounds
  traffic = int'((2.0 * token_wait_us(rings, wide) + 60.0) * 3.0e3 / 512.0);
  engine1.pace_gbps = 3.0;
  bridge.auto_post[QUEUES] = 1;
  note($sformatf("one port: 128 rings on port 0, %0d packets at 3 Gb/s on ring 0 of port 1", traffic));
  fork
    for (int i = 0; i < traffic; i++) begin
      while (engine1.pending.size() > 32) wait_us(0.5);
      void'(send(1, 0, 64));
    end
  join_none
  wait_us(10.0);

  for (int round = 0; round < 2; round++) begin
    realtime t0;
    rounds[round] = $realtime;
    for (int i = 0; i < RINGS; i++) void'(send(0, round == 0 ? i : (i * 37) % RINGS, 64));
    t0 = $realtime;
    while (pads_since(0, rounds[round]) < RINGS && $realtime - t0 < (token_wait_us(rings, wide) + 40.0) * US)
      wait_us(1.0);
    note($sformatf("one port, round %0d: %0d lines of port 0 padded in %.1f us, %0d of port 1", round,
                   pads_since(0, rounds[round]), ($realtime - t0) / US, pads_since(1, rounds[round])));
    wait_us(10.0);
  end
  drain();
  engine1.pace_gbps = 0.0;

  begin_check("every ring on one port");
  if (bucket_empty_cycles == 0) fail("the padding bucket never ran empty, tokens were not short");
  check_pad_delays(0, rounds[0], RING_TIMER_MIN, rings, wide, longest);
  check_pad_delays(1, rounds[0], RING_TIMER_MIN, rings, wide, longest_other);
  checked = check_service_order(0, rounds[0], RING_TIMER_MIN);
  if (checked == 0) fail("no pad of port 0 had another flagged ring waiting, the order was not tried");
  note($sformatf("one port: longest open to padding %.1f us on port 0 and %.1f us on port 1, bound %.1f us for %0d rings, %0d pads of port 0 with another flagged ring waiting",
                 longest, longest_other, RING_TIMER_MIN * TICK_PS / US + token_wait_us(rings, wide), rings, checked));
  lowload_end();
endtask

// ---------------------------------------------------------------- ring timer change

// a lone packet on a quiet queue, and the padding of its line
task automatic probe_line(int port, int queue, int local_ring, output realtime t_open, output realtime t_pad,
                          input realtime limit = 40.0 * US);
  realtime t0 = $realtime;
  int      pads = pads_since(port, t0);
  void'(send(port, queue, 64));
  t_open = -1;
  t_pad = -1;
  while ($realtime - t0 < limit && t_pad < 0) begin
    wait_us(0.2);
    if (t_open < 0) begin
      t_open = opened_before(port, local_ring, $realtime);
      if (t_open < t0) t_open = -1;
    end
    if (t_open >= 0 && closed_within(port, local_ring, t_open, $realtime))
      foreach (close_time[port][i])
        if (close_ring[port][i] == local_ring && close_time[port][i] > t_open && t_pad < 0) t_pad = close_time[port][i];
  end
endtask

function automatic void expect_padding(string what, realtime t_open, realtime t_pad, int ticks, real slack_us);
  real delay_us = (t_pad - t_open) / US;
  if (t_open < 0) begin
    fail($sformatf("%s: line never opened", what));
    return;
  end
  if (t_pad < 0) begin
    fail($sformatf("%s: line not padded", what));
    return;
  end
  note($sformatf("%s: padded %.2f us after it opened, ring timer %0d ticks", what, delay_us, ticks));
  if (delay_us < (ticks - 1) * TICK_PS / US || delay_us > ticks * TICK_PS / US + slack_us)
    fail($sformatf("%s: padded %.2f us after it opened, expected %0d ticks and at most %.2f us more", what, delay_us,
                   ticks, slack_us));
endfunction

bit timer_traffic_on = 0;
bit bucket_feeding = 0;

// Steady whole-line traffic on rings 0 to 3 of both ports while the ring timer is committed at
// 64 ticks, then 6, then 0, then 64 again, with lone packets on rings 10 to 12 timing the lines
task automatic test_timer_change(bit wide);
  realtime t_issue, t_acked, t_open, t_pad, t_open_kept, t_pad_kept, t_zero_from, t_zero_open;
  real     slack_us;
  use_size(wide);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, RING_TIMER_RESET, 8, 64);
  for (int port = 0; port < 2; port++) begin
    for (int ring = 0; ring < 4; ring++) setup_ring(port * RINGS + ring, 12);
    for (int q = 0; q < 8; q++) begin
      setup_queue(port * QUEUES + q, 1, q % 4, 0);
      post_pages(port * QUEUES + q, 2);
    end
    for (int i = 0; i < 3; i++) begin
      setup_ring(port * RINGS + 10 + i, 8);
      setup_queue(port * QUEUES + 50 + i, 1, 10 + i, 0);
      post_pages(port * QUEUES + 50 + i, 2);
    end
  end
  wait_posts_acked();

  // the busy rings pad too at the smallest timer, so a lone line may wait for a token of each
  slack_us = token_wait_us(active_rings(), wide) + SEARCH_US;

  // lines on rings 0 to 3 throughout
  timer_traffic_on = 1;
  fork
    while (timer_traffic_on) begin
      void'(send(0, $urandom_range(0, 7), 64 * $urandom_range(1, 4)));
      void'(send(1, $urandom_range(0, 7), 64 * $urandom_range(1, 4)));
      wait_us(0.6);
    end
  join_none
  wait_us(20.0);

  begin_check("ring timer committed under traffic");
  probe_line(0, 50, 10, t_open, t_pad);
  expect_padding("reset value, port 0", t_open, t_pad, RING_TIMER_RESET, slack_us);

  // a line opened before the change keeps its deadline
  void'(send(1, 51, 64));
  wait_us(3.0);
  t_open_kept = opened_before(1, 11, $realtime);
  commit_ring_timer(RING_TIMER_MIN, t_issue, t_acked);
  wait_us(1.0);
  probe_line(0, 52, 12, t_open, t_pad);
  expect_padding("minimum, port 0", t_open, t_pad, RING_TIMER_MIN, slack_us);
  probe_line(1, 52, 12, t_open, t_pad);
  expect_padding("minimum, port 1", t_open, t_pad, RING_TIMER_MIN, slack_us);
  t_pad_kept = -1;
  while (t_pad_kept < 0 && $realtime < t_open_kept + RING_TIMER_RESET * TICK_PS + (slack_us + 1.0) * US) begin
    wait_us(0.5);
    foreach (close_time[1][i])
      if (close_ring[1][i] == 11 && close_time[1][i] > t_open_kept && t_pad_kept < 0) t_pad_kept = close_time[1][i];
  end
  expect_padding("opened before the change to the minimum, port 1", t_open_kept, t_pad_kept, RING_TIMER_RESET,
                 slack_us);

  // no padding at all while the ring timer is 0
  commit_ring_timer(0, t_issue, t_acked);
  t_zero_from = t_acked + 1.0 * US;
  wait_us(1.0);
  void'(send(0, 50, 64));
  void'(send(1, 50, 64));
  wait_us(40.0);
  t_zero_open = opened_before(0, 10, $realtime);
  for (int port = 0; port < 2; port++) begin
    int pads = pads_since(port, t_zero_from);
    if (pads != 0) fail($sformatf("port %0d: %0d lines padded with the ring timer at 0", port, pads));
  end
  note("ring timer 0: no line padded in 40 us");

  // Back to the reset value. The line that opened at 0 keeps the longest deadline (32,767 ticks),
  // so it is not padded at 64 ticks, and the packets that fill it close it whole.
  commit_ring_timer(RING_TIMER_RESET, t_issue, t_acked);
  wait_us(RING_TIMER_RESET * TICK_PS / US + slack_us + 2.0);
  if (t_zero_open < t_zero_from) fail("no line opened while the ring timer was 0");
  else if (closed_within(0, 10, t_zero_open, $realtime))
    fail("the line opened while the ring timer was 0 closed at the reset value's deadline");
  else note("the line opened while the ring timer was 0 still open after the reset value's deadline");
  for (int i = 1; i < line_entries(); i++) void'(send(0, 50, 64));
  wait_us(5.0);
  t_pad = -1;
  foreach (close_time[0][i])
    if (close_ring[0][i] == 10 && close_time[0][i] > t_zero_open && t_pad < 0) t_pad = close_time[0][i];
  foreach (close_time[0][i])
    if (close_ring[0][i] == 10 && close_time[0][i] == t_pad && close_padded[0][i])
      fail("the line opened while the ring timer was 0 was padded, not filled");
  if (t_pad < 0) fail("the line opened while the ring timer was 0 did not close when filled");
  for (int i = 1; i < line_entries(); i++) void'(send(1, 50, 64));
  probe_line(1, 51, 11, t_open, t_pad);
  expect_padding("reset value again, port 1", t_open, t_pad, RING_TIMER_RESET, slack_us);
  timer_traffic_on = 0;
  drain();
  lowload_end();
endtask

// ---------------------------------------------------------------- bucket across packer resets

// Wait until a reset requested now meets the grant of the next token, `offset` cycles early or
// late. With the bucket empty and a writer asking, the token comes with the carry out of the
// bucket's fraction and is granted two cycles later, and a reset requested before a clock edge
// reaches the units' copies three edges after it.
task automatic aim_reset_at_grant(int offset);
  forever begin
    @(posedge dut.clk_pk);
    if (dut.pad_bucket.tokens == 0 && dut.pad_request != 2'b00 && dut.pad_return == 2'b00) begin
      int rate = BUCKET_RATE[dut.writer_wide[0]];
      int fraction = int'(dut.pad_bucket.fraction);
      int carry = (65536 - fraction + rate - 1) / rate - 1;
      if (carry + offset - 1 < 0) continue;
      repeat (carry + offset - 1) @(posedge dut.clk_pk);
      @(negedge dut.clk_pk);
      return;
    end
  end
endtask

// Trickle traffic on 64 rings a port asks for twice the budget, and a packer reset meets the
// writers' token requests at a different cycle each time.
task automatic test_bucket_reset(bit wide);
  localparam int RESETS = 8;
  int  per_port_rings = 64;
  real spacing_us = 1.0 / budget_per_us(wide);
  int  packets = int'((30.0 + 22.0 * RESETS) / spacing_us);
  int  spare = 700;
  use_size(wide);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, RING_TIMER_MIN, 8, 64);
  for (int port = 0; port < 2; port++) setup_quiet_rings(port, 0, per_port_rings, 8, 0, 2);
  for (int k = 0; k < RESETS; k++) begin
    setup_queue(spare + k, 1, 0, 0);
    setup_queue(QUEUES + spare + k, 1, 0, 0);
  end
  wait_posts_acked();
  note($sformatf("bucket reset: 64 rings a port, a packet a port every %.2f us", spacing_us));

  bucket_feeding = 1;
  fork
    begin
      for (int i = 0; i < packets; i++) begin
        void'(send(0, i % per_port_rings, 64));
        void'(send(1, (i + 32) % per_port_rings, 64));
        wait_us(spacing_us);
      end
      bucket_feeding = 0;
    end
  join_none
  wait_us(30.0);

  begin_check("padding bucket across packer resets");
  for (int k = 0; k < RESETS; k++) begin
    int      windows = windows_of("packer 0");
    int      flagged = 0;
    int      pads;
    realtime t_start, t_end;

    // start the reset as the next token is granted, a cycle early, on time or a cycle late
    aim_reset_at_grant(k % 3 - 1);
    first_cycle_access.delete("packer 0");
    first_cycle_access.delete("packer 1");
    request_reset("packer", 1);
    wait_us(0.3);
    t_start = bucket_reset_start[$];
    post_pages(spare + k, 1, 0);
    post_pages(QUEUES + spare + k, 1, 0);
    wait_us(1.2);
    request_reset("packer", 0);
    wait_reset_end("packer 0", windows);
    t_end = bucket_reset_end[$];
    check_first_cycle("packer 0", "port 0 took no descriptor or post in the first cycle after the packer reset");
    check_first_cycle("packer 1", "port 1 took no descriptor or post in the first cycle after the packer reset");

    // the rings flagged by the end of the reset get the refilled bucket at once
    for (int p = 0; p < 2; p++)
      for (int ring = 0; ring < per_port_rings; ring++) begin
        realtime opened = opened_before(p, ring, t_start);
        if (opened >= 0 && !closed_within(p, ring, opened, t_start)
            && opened + RING_TIMER_MIN * TICK_PS + SEARCH_US * US < t_start) flagged++;
      end
    wait_us(2.0);
    pads = pads_since(0, t_end) + pads_since(1, t_end) - pads_since(0, t_end + 2.0 * US) - pads_since(1, t_end + 2.0 * US);
    note($sformatf("packer reset %0d: %.2f us long, %0d rings flagged before it, %0d lines padded in the 2 us after it",
                   k, (t_end - t_start) / US, flagged, pads));
    if (pads < (flagged < BUCKET_DEPTH ? flagged : BUCKET_DEPTH))
      fail($sformatf("packer reset %0d: %0d lines padded in the 2 us after it with %0d rings flagged", k, pads, flagged));
    for (int p = 0; p < 2; p++)
      foreach (close_time[p][i])
        if (close_padded[p][i] && close_time[p][i] >= t_start && close_time[p][i] < t_end)
          fail($sformatf("port %0d padded a line at %.2f us inside a packer reset", p, close_time[p][i] / US));
    wait_us(18.0);
  end
  if (bucket_held_resets == 0) fail("no packer reset met a token held or granted, the case was not tried");
  while (bucket_feeding) wait_us(2.0);
  drain();
  if (engine0.packets_lost + engine1.packets_lost != 0) fail("a packer reset lost ingress packets");
  lowload_end();
endtask

// ---------------------------------------------------------------- interrupts due together

// The egress takes one ACK for the completion lines of 20 rings a port, so their interrupts fall
// due together, by the count in the first round and by the interrupt time in the second. The
// link status is held twice a round: while the last packets' lines go out, so that their
// completions are released together, and while the completion lines go out.
task automatic test_irq_together(bit wide);
  localparam int RING_COUNT = 20;
  localparam int IRQ_TIME = 40;
  int per_line = wide ? 4 : 8;
  int irq_total = 2 * RING_COUNT;
  real frame_us = planted_note("irq_frame_time") ? 0.0 : IRQ_FRAME_US;
  real slack_us = planted("irq_frame_time") ? 0.0 : IRQ_SLACK_US;
  use_size(wide, 0);
  bring_up();
  lowload_begin();
  set_globals(14, 1278, 0, 1, 64);
  for (int port = 0; port < 2; port++) setup_quiet_rings(port, 0, RING_COUNT, 6, 0, 2);
  wait_posts_acked();

  for (int round = 0; round < 2; round++) begin
    bit      by_time = round == 1;
    string   trigger = "by count";
    int      cpl_before [2];
    int      irq_before = board.irq_frames.size();
    int      lines_seen;
    realtime t0;
    realtime latest_due = 0;
    real     longest = 0.0;
    if (by_time) begin
      trigger = "by time";
      set_globals(14, 1278, 0, 32767, IRQ_TIME);
      note($sformatf("interrupts together: by time, %0d ticks after the ACK", IRQ_TIME));
    end else note("interrupts together: by count");

    // fill every line but one entry
    for (int i = 0; i < per_line - 1; i++)
      for (int ring = 0; ring < RING_COUNT; ring++) begin
        void'(send(0, ring, 64));
        void'(send(1, ring, 64));
      end
    wait_engines_idle();
    wait_us(20.0);

    // the last packets, whose ACK the status holds back
    for (int port = 0; port < 2; port++) cpl_before[port] = board.cpl_frames[port].size();
    hold_status = 1;
    wait_us(0.5);
    lines_seen = board.line_frames[0].size() + board.line_frames[1].size();
    for (int ring = 0; ring < RING_COUNT; ring++) begin
      void'(send(0, ring, 64));
      void'(send(1, ring, 64));
    end
    t0 = $realtime;
    while (board.line_frames[0].size() + board.line_frames[1].size() < lines_seen + irq_total
           && $realtime - t0 < 20.0 * US) wait_us(0.05);
    begin
      int acks = ack_log_time.size();
      hold_status = 0;
      t0 = $realtime;
      while (ack_log_time.size() == acks && $realtime - t0 < 5.0 * US) #(1000);
      hold_status = 1;
    end

    // hold the status again until every completion line has arrived
    t0 = $realtime;
    while (board.cpl_frames[0].size() + board.cpl_frames[1].size() < cpl_before[0] + cpl_before[1] + irq_total
           && $realtime - t0 < 3.5 * US) #(10_000);
    hold_status = 0;
    note($sformatf("interrupts together: %0d completion lines arrived with the status held",
                   board.cpl_frames[0].size() + board.cpl_frames[1].size() - cpl_before[0] - cpl_before[1]));
    wait_us(IRQ_TIME * TICK_PS / US + irq_total * IRQ_FRAME_US + 20.0);

    // each ring one interrupt, sent within the bound after it fell due
    begin_check($sformatf("interrupts due together, %s", trigger));
    for (int port = 0; port < 2; port++)
      for (int ring = 0; ring < RING_COUNT; ring++) begin
        int      global_ring = port * RINGS + ring;
        eg_frame line = null;
        int      lines = 0;
        int      count = 0;
        realtime due;
        foreach (board.cpl_frames[port][i])
          if (int'(board.cpl_frames[port][i].header[59:53]) == ring) begin
            lines++;
            if (i >= cpl_before[port]) line = board.cpl_frames[port][i];
          end
        if (line == null) begin
          fail($sformatf("ring %0d: no completion line in round %0d", global_ring, round));
          continue;
        end
        due = ack_taken(line.link_number);
        if (by_time) due += (IRQ_TIME + 1) * TICK_PS;
        if (due > latest_due) latest_due = due;
        for (int i = irq_before; i < board.irq_frames.size(); i++) begin
          eg_frame irq = board.irq_frames[i];
          if (int'(irq.header[11:4]) != global_ring) continue;
          count++;
          if (int'(irq.header[27:12]) != lines * per_line)
            fail($sformatf("ring %0d: interrupt at producer index %0d, %0d entries written", global_ring,
                           irq.header[27:12], lines * per_line));
          if ((irq.t_sent - due) / US > longest) longest = (irq.t_sent - due) / US;
          if (irq.t_sent > due + (slack_us + irq_total * frame_us) * US)
            fail($sformatf("ring %0d: interrupt sent %.2f us after it fell due, bound %.2f us for %0d interrupts",
                           global_ring, (irq.t_sent - due) / US, slack_us + irq_total * frame_us, irq_total));
        end
        if (count != 1) fail($sformatf("ring %0d: %0d interrupts for one line in round %0d", global_ring, count, round));
      end
    note($sformatf("interrupts together, %s: %0d interrupts, the latest %.2f us after it fell due, bound %.2f us",
                   trigger, board.irq_frames.size() - irq_before, longest,
                   IRQ_SLACK_US + irq_total * IRQ_FRAME_US));
  end
  drain();
  lowload_end();
endtask

// ---------------------------------------------------------------- port table 0 entry 9

// Drive one write of table 0 entry 9 straight onto a port's bus for one packer cycle. The control
// block sends a differing entry 9 only to a port that it has found idle, so this is the only way
// to bring one to a busy port.
task automatic force_size_entry(int port, bit wide);
  logic [19:0] address = {TABLE_GLOBAL, GLOBAL_CPL_SIZE};
  @(negedge dut.clk_pk);
  if (port == 0) begin
    force dut.g_port[0].bus_valid = 1'b1;
    force dut.g_port[0].bus_write = 1'b1;
    force dut.g_port[0].bus_addr = address;
    force dut.g_port[0].bus_wdata = 64'(wide);
  end else begin
    force dut.g_port[1].bus_valid = 1'b1;
    force dut.g_port[1].bus_write = 1'b1;
    force dut.g_port[1].bus_addr = address;
    force dut.g_port[1].bus_wdata = 64'(wide);
  end
  @(negedge dut.clk_pk);
  release dut.g_port[0].bus_valid;
  release dut.g_port[0].bus_write;
  release dut.g_port[0].bus_addr;
  release dut.g_port[0].bus_wdata;
  release dut.g_port[1].bus_valid;
  release dut.g_port[1].bus_write;
  release dut.g_port[1].bus_addr;
  release dut.g_port[1].bus_wdata;
  note($sformatf("entry 9 with %0d-byte completions forced onto the bus of port %0d", wide ? 16 : 8, port));
endtask

function automatic bit port_size(int port);
  return port == 0 ? dut.g_port[0].writer.wide : dut.g_port[1].writer.wide;
endfunction

task automatic expect_port_failures(int expected [2], string what);
  for (int port = 0; port < 2; port++) begin
    logic [31:0] value;
    read_port_counter(port, WRITER_FAILURES, value);
    if (value != expected[port])
      fail($sformatf("%s: port %0d counted %0d internal check failures, expected %0d", what, port, value,
                     expected[port]));
  end
endtask

task automatic size_entry_traffic(int packets, bit port1);
  for (int i = 0; i < packets; i++) begin
    void'(send(0, i % 4, $urandom_range(64, 500)));
    if (port1) void'(send(1, i % 4, $urandom_range(64, 500)));
  end
endtask

// Entry 9 repeats the size in force after a commit and after a packer reset, with rings enabled
// and traffic flowing. A differing entry 9 is then ignored and counted on a busy port and
// switches an idle one.
task automatic test_size_entry(bit wide);
  int  failures [2] = '{0, 0};
  int  windows;
  bit  other = !wide;
  int  port1_rings [$] = '{RINGS, RINGS + 1, RINGS + 2, RINGS + 3};
  int  port1_ring0 [$] = '{RINGS};
  use_size(wide);
  bring_up();
  lowload_begin();
  standard_setup(4);
  begin_check("table 0 entry 9");

  // a commit with the same size under traffic
  size_entry_traffic(60, 1);
  wait_us(5.0);
  set_globals(14, 1278, RING_TIMER_MIN, 8, 100);
  expect_register(REG_ACTIVE_CPL_SIZE, wide, "size in force after a commit under traffic");
  expect_port_failures(failures, "entry 9 repeated by a commit");

  // a packer reset sends the active set again
  size_entry_traffic(60, 1);
  wait_us(5.0);
  windows = windows_of("packer 0");
  request_reset("packer", 1);
  wait_us(1.0);
  request_reset("packer", 0);
  wait_reset_end("packer 0", windows);
  wait_us(2.0);
  expect_port_failures(failures, "entry 9 repeated after a packer reset");
  drain();

  // a differing size on busy port 0 is ignored and counted
  for (int ring = 0; ring < 4; ring++) disable_ring(RINGS + ring);
  size_entry_traffic(40, 0);
  wait_us(3.0);
  force_size_entry(0, other);
  wait_us(1.0);
  failures[0] = 1;
  if (port_size(0) != wide) fail("port 0 switched its size on a forced entry 9 while busy");
  expect_port_failures(failures, "differing entry 9 on busy port 0");
  drain();

  // on idle port 1 it switches, and lines of its ring then carry the other size
  wait_rings_idle(port1_rings);
  force_size_entry(1, other);
  wait_us(1.0);
  if (port_size(1) != other) fail("idle port 1 did not switch its size on a forced entry 9");
  expect_port_failures(failures, "differing entry 9 on idle port 1");
  board.settings.cpl_wide = other;
  enable_ring(RINGS, 12);
  board.settings.cpl_wide = wide;
  for (int i = 0; i < 24; i++) void'(send(1, 0, 64 * $urandom_range(1, 3)));
  wait_engines_idle();
  wait_rings_idle(port1_ring0);
  note($sformatf("port 1 ring 0: %0d completion lines in %0d-byte entries", lines_of_ring(RINGS), other ? 16 : 8));

  // and back, so that both ports hold the size in force again
  disable_ring(RINGS);
  wait_rings_idle(port1_ring0);
  force_size_entry(1, wide);
  wait_us(1.0);
  if (port_size(1) != wide) fail("idle port 1 did not switch back on a forced entry 9");
  enable_ring(RINGS + 1, 12);
  size_entry_traffic(40, 0);
  for (int i = 0; i < 20; i++) void'(send(1, 1, $urandom_range(64, 500)));
  drain();
  lowload_end(failures);
endtask

// ---------------------------------------------------------------- domain resets with padding

// The domain reset tests with quiet rings padded at the smallest ring timer beside their traffic.
// The trickle runs from the setup through the reset, and padded lines must be seen on both ports.
task automatic padded_reset_begin();
  quiet_rings = 12;
  quiet_packets = planted_note("quiet_none") ? 0 : 400;
  quiet_spacing_us = 0.3;
  lowload_watch = 1;
  ack_log_on = 1;
endtask

task automatic padded_reset_end();
  begin_check("padding beside the domain reset");
  for (int port = 0; port < 2; port++) begin
    int pads = 0;
    int around = 0;
    foreach (close_time[port][i])
      if (close_padded[port][i] && close_ring[port][i] >= QUIET_FIRST_RING
          && close_ring[port][i] < QUIET_FIRST_RING + quiet_rings) begin
        pads++;
        foreach (domain_reset_times[k])
          if (close_time[port][i] >= domain_reset_times[k] - 10.0 * US
              && close_time[port][i] < domain_reset_times[k] + 10.0 * US) begin
            around++;
            break;
          end
      end
    note($sformatf("port %0d: %0d lines of the quiet rings padded in the run, %0d within 10 us of a domain reset's start",
                   port, pads, around));
    if (around == 0) fail($sformatf("port %0d padded no quiet line within 10 us of a domain reset's start", port));
  end
  if (domain_reset_times.size() == 0) fail("no domain reset was seen");
  if (reset_violations != 0) fail($sformatf("%0d transfers inside a reset window", reset_violations));
  lowload_end();
endtask

`define RXP_PADDED_RESET(NAME, WIDE, CALL) \
  `RXP_TEST(NAME, begin use_size(WIDE); padded_reset_begin(); CALL; padded_reset_end(); \
                        if (WIDE) expect_wide_at_end(); end)

// test table
`RXP_TEST("lone_padded_8", test_lone_padded(0))
`RXP_TEST("lone_padded_16", test_lone_padded(1))
`RXP_TEST("lone_padded_16_timer", test_lone_padded(1))
`RXP_TEST("tokens_short_8", test_tokens_short(0))
`RXP_TEST("tokens_short_16", test_tokens_short(1))
`RXP_TEST("one_port_rings_8", test_one_port_rings(0))
`RXP_TEST("one_port_rings_16", test_one_port_rings(1))
`RXP_TEST("timer_change_8", test_timer_change(0))
`RXP_TEST("timer_change_16", test_timer_change(1))
`RXP_TEST("bucket_reset_8", test_bucket_reset(0))
`RXP_TEST("bucket_reset_16", test_bucket_reset(1))
`RXP_TEST("irq_together_8", test_irq_together(0))
`RXP_TEST("irq_together_16", test_irq_together(1))
`RXP_TEST("irq_together_16_frame_time", test_irq_together(1))
`RXP_TEST("size_entry_8", test_size_entry(0))
`RXP_TEST("size_entry_16", test_size_entry(1))
`RXP_PADDED_RESET("reset_packer_padded_8", 0, test_reset_packer())
`RXP_PADDED_RESET("reset_packer_padded_16", 1, test_reset_packer())
`RXP_PADDED_RESET("reset_control_padded_8", 0, test_reset_control())
`RXP_PADDED_RESET("reset_control_padded_16", 1, test_reset_control())
`RXP_PADDED_RESET("reset_egress_padded_8", 0, test_reset_egress())
`RXP_PADDED_RESET("reset_egress_padded_16", 1, test_reset_egress())
`RXP_PADDED_RESET("reset_ingress0_padded_8", 0, test_reset_ingress(0))
`RXP_PADDED_RESET("reset_ingress0_padded_16", 1, test_reset_ingress(0))
`RXP_PADDED_RESET("reset_ingress1_padded_8", 0, test_reset_ingress(1))
`RXP_PADDED_RESET("reset_ingress1_padded_16", 1, test_reset_ingress(1))
`RXP_PADDED_RESET("reset_return_padded_8", 0, test_reset_return())
`RXP_PADDED_RESET("reset_return_padded_16", 1, test_reset_return())
`RXP_PADDED_RESET("reset_sequencer_padded_8", 0, test_reset_sequencer())
`RXP_PADDED_RESET("reset_sequencer_padded_16", 1, test_reset_sequencer())
`RXP_PADDED_RESET("reset_packer_padded_16_quiet", 1, test_reset_packer())
