// Host-interface tests: registers, statistics, interrupts, flash

// ---------------------------------------------------------------- registers

localparam logic [15:0] REG_RELEASE = 16'h0010;
localparam logic [31:0] IMAGE_RELEASE = 32'h0000_0102;

// first flushed tail of a queue whose link packet left after a time
function automatic eg_frame tail_after(int host_queue, realtime t);
  int port = host_queue / QUEUES;
  foreach (board.line_frames[port][i]) begin
    eg_frame f = board.line_frames[port][i];
    if (f.kind == FRAME_TAIL && int'(f.header[63:53]) == host_queue && f.t_first >= t) return f;
  end
  return null;
endfunction

// send one packet that leaves a partial line and time its flushed tail
task automatic flush_age(int host_queue, int length, output realtime age);
  tb_packet packet = send(host_queue / QUEUES, host_queue % QUEUES, length);
  eg_frame tail = null;
  realtime t0 = $realtime;
  while (packet.state != PKT_SENT && $realtime - t0 < 100.0 * US) wait_us(0.1);
  while (tail == null && $realtime - t0 < 400.0 * US) begin
    wait_us(0.5);
    tail = tail_after(host_queue, packet.t_end);
  end
  if (tail == null) begin
    fail($sformatf("queue %0d: no flushed tail within 400 us of packet %0d", host_queue, packet.id));
    age = -1;
  end else age = tail.t_first - packet.t_end;
endtask

// the flush age must show the timeout in force, due at timeout less lead
task automatic check_flush_due(realtime age, int timeout_ticks, int lead_ticks, realtime later_due, string what);
  realtime due = (timeout_ticks - lead_ticks - 1) * TICK_PS;
  note($sformatf("%s: tail flushed after %.2f us, due from %.2f us", what, age / US, due / US));
  if (age < due) fail($sformatf("%s: tail flushed after %.2f us, before its due time %.2f us", what, age / US, due / US));
  if (age > timeout_ticks * TICK_PS)
    fail($sformatf("%s: tail flushed after %.2f us, beyond the timeout", what, age / US));
  if (later_due > 0 && age >= later_due)
    fail($sformatf("%s: tail flushed after %.2f us, as late as a setting not in force", what, age / US));
endtask

task automatic check_active(int expected [9], string what);
  for (int i = 0; i < 9; i++) expect_register(REG_ACTIVE + 16'(4 * i), expected[i], what);
endtask

bit background_done = 0;

// packets to queues 0..3 of both ports spread over a time
task automatic background_traffic(int packets, real spacing_us);
  background_done = 0;
  fork
    begin
      for (int i = 0; i < packets; i++) begin
        void'(send(0, $urandom_range(0, 3), $urandom_range(64, 600)));
        void'(send(1, $urandom_range(0, 3), $urandom_range(64, 600)));
        wait_us(spacing_us);
      end
      background_done = 1;
    end
  join_none
endtask

// a staged set is committed while traffic flows and takes effect as it arrives
task automatic test_reg_commit_traffic();
  int old_set [9] = '{14, 1278, 1298, 1318, 1338, 64, 8, 64, 1260};
  int new_set [9] = '{14, 1678, 1698, 1718, 1738, 200, 6, 100, 1260};
  int probe = 10;
  realtime age;
  realtime new_due;
  logic [31:0] count_before, count_after;

  begin_check("commit during traffic");
  bring_up();
  expect_register(REG_VERSION, planted_note("version") ? 32'd1 : MAP_VERSION, "map version");
  expect_register(REG_RELEASE, IMAGE_RELEASE, "image release");
  standard_setup(4);
  board.check_flush_floor = 0;
  setup_ring(4, 10);
  setup_queue(probe, 1, 4, 1);
  post_pages(probe, 2);
  wait_posts_acked();
  check_active(old_set, "set in force after setup");
  background_traffic(250, 0.6);
  new_due = (new_set[2] - new_set[8] - 1) * TICK_PS;

  // time a tail under the set in force
  flush_age(probe, 100, age);
  check_flush_due(age, old_set[2], old_set[8], new_due, "before staging");

  // stage the new set, which must not act before the commit
  for (int i = 0; i < 9; i++) write_register(REG_PAGE_SIZE + 16'(4 * i), new_set[i]);
  for (int i = 0; i < 9; i++) expect_register(REG_PAGE_SIZE + 16'(4 * i), new_set[i], "staged value");
  check_active(old_set, "set in force while staged");
  flush_age(probe, 130, age);
  check_flush_due(age, old_set[2], old_set[8], new_due, "staged, not committed");

  // commit during traffic
  read_register(REG_COMMIT_COUNT, count_before);
  write_register(REG_COMMIT, 32'd1);
  note("commit applied during traffic");
  for (int i = 0; i < 4; i++) board.settings.timeout_ticks[i] = new_set[1 + i];
  board.settings.ring_timer_ticks = new_set[5];
  board.settings.irq_count = new_set[6];
  board.settings.irq_time_ticks = new_set[7];
  check_active(new_set, "set in force after the commit");
  read_register(REG_COMMIT_COUNT, count_after);
  if (count_after[15:0] != count_before[15:0] + 16'd1 || count_after[31:16] != count_before[31:16])
    fail($sformatf("COMMIT_COUNT %h after one applied commit, %h before", count_after, count_before));

  // a packet 1 us after the write ack sees the whole new set
  wait_us(1.0);
  flush_age(probe, 170, age);
  check_flush_due(age, new_set[2], new_set[8], 0, "after the commit");
  if (planted_note("commit_timing") && age < 1000.0 * US) fail("planted: the new timeout expected to be ignored");

  while (!background_done) wait_us(1.0);
  drain();
endtask

int validator_active [9];

// commit a staged value that a check refuses, then restore the staged register
task automatic refuse_commit(logic [15:0] address, logic [31:0] value, int code, logic [31:0] restore, string what);
  logic [31:0] status;
  logic [31:0] count_before, count_after;
  write_register(address, value);
  read_register(REG_COMMIT_COUNT, count_before);
  write_register(REG_COMMIT, 32'd1, STATUS_REFUSED);
  read_register(REG_STATUS, status);
  if (status[19:16] != code)
    fail($sformatf("%s: error code %0d, expected %0d", what, status[19:16], code));
  else note($sformatf("%s: refused with error code %0d", what, code));
  read_register(REG_COMMIT_COUNT, count_after);
  if (count_after[31:16] != count_before[31:16] + 16'd1 || count_after[15:0] != count_before[15:0])
    fail($sformatf("%s: COMMIT_COUNT %h after a refused commit, %h before", what, count_after, count_before));
  check_active(validator_active, what);
  write_register(address, restore);
endtask

task automatic commit_expect_ok(string what);
  logic [31:0] status;
  write_register(REG_COMMIT, 32'd1);
  read_register(REG_STATUS, status);
  if (status[19:16] != 0) fail($sformatf("%s: error code %0d after a commit that passed", what, status[19:16]));
endtask

// write a ring size that a check refuses and see the ring table unchanged
task automatic refuse_ring_size(int ring, int size, int code, int current, string what);
  logic [31:0] status;
  write_register(REG_RING_SELECT, ring);
  write_register(REG_RING_SIZE, size, STATUS_REFUSED);
  read_register(REG_STATUS, status);
  if (status[19:16] != code) fail($sformatf("%s: error code %0d, expected %0d", what, status[19:16], code));
  else note($sformatf("%s: refused with error code %0d", what, code));
  expect_register(REG_RING_SIZE, current, what);
  check_active(validator_active, what);
endtask

// every error code of the validator, with the active set unchanged after each
task automatic test_reg_validator();
  int floor;
  logic [31:0] status;
  realtime age;

  begin_check("validator error codes");
  bring_up();
  read_register(REG_STATUS, status);
  if (status[19:16] != 0) fail($sformatf("error code %0d after reset", status[19:16]));
  expect_register(REG_RING_TIMER, 64, "ring timer after reset");
  expect_register(REG_ACTIVE + 16'd20, 64, "active ring timer after reset");
  expect_register(REG_RING_FLOOR, 1, "ring timer floor with no active ring");
  expect_register(REG_RING_TIMER_MIN, 6, "smallest nonzero ring timer");
  set_globals(14, 1278, 64);
  validator_active = '{14, 1278, 1298, 1318, 1338, 64, 8, 64, 1260};
  check_active(validator_active, "set in force");

  // change the page size while no queue holds a page
  read_register(REG_STATUS, status);
  if (status[14]) fail("a page is held before any post");
  write_register(REG_PAGE_SIZE, 15);
  commit_expect_ok("page size 15 with no page held");
  expect_register(REG_ACTIVE, 15, "page size 15 in force");
  write_register(REG_PAGE_SIZE, 14);
  commit_expect_ok("page size back to 14");

  // enable eight rings, the floor is 11 x 8 / 4 rounded up
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) setup_ring(port * RINGS + ring, 10);
  floor = ring_timer_floor(8, 0);
  if (floor != 22) fail($sformatf("ring timer floor for eight rings computed as %0d", floor));
  expect_register(REG_ACTIVE_RINGS, 8, "active rings");
  expect_register(REG_RING_FLOOR, planted_note("ring_floor") ? floor - 1 : floor, "ring timer floor");

  // hold a page on queue 3
  setup_queue(3, 1, 0, 0);
  setup_queue(5, 1, 1, 2);
  post_pages(3, 2, 0);
  post_pages(5, 2, 0);
  wait_posts_acked();
  wait_us(2.0);
  read_register(REG_STATUS, status);
  if (!status[14]) fail("STATUS shows no page held after posts");

  // refusals, lowest code first
  refuse_commit(REG_PAGE_SIZE, 17, 1, 14, "page size 17");
  refuse_commit(REG_PAGE_SIZE, 11, 1, 14, "page size 11");
  refuse_commit(REG_PAGE_SIZE, 13, 2, 14, "page size 13");
  refuse_commit(REG_PAGE_SIZE, 15, 3, 14, "page size 15 while a page is held");
  // the timeouts 1278 to 1338 spread over 60 ticks, so the lead must be at least 653 + 60
  refuse_commit(REG_FLUSH_LEAD, 712, 4, 1260, "flush lead 712 with a spread of 60");
  refuse_commit(REG_FLUSH_TIMEOUT0 + 16'd8, 1277, 5, 1318, "flush timeout 2 at lead plus 17");
  refuse_commit(REG_FLUSH_TIMEOUT0 + 16'd12, 32768, 6, 1338, "flush timeout 3 at 32768");
  refuse_commit(REG_RING_TIMER, 5, 7, 64, "ring timer 5, one below the minimum");
  refuse_commit(REG_RING_TIMER, 1, 7, 64, "ring timer 1");
  refuse_commit(REG_RING_TIMER, 32768, 8, 64, "ring timer 32768");
  refuse_commit(REG_IRQ_COUNT, 0, 9, 8, "interrupt count 0");
  refuse_commit(REG_IRQ_COUNT, 32768, 9, 8, "interrupt count 32768");
  refuse_commit(REG_IRQ_TIME, 32768, 9, 64, "interrupt time 32768");
  refuse_commit(REG_IRQ_TIME, 0, 9, 64, "interrupt time 0");

  // hold a value above 17 bits as 131,071
  write_register(REG_FLUSH_TIMEOUT0 + 16'd4, 200000);
  expect_register(REG_FLUSH_TIMEOUT0 + 16'd4, 131071, "staged value above 17 bits");
  refuse_commit(REG_FLUSH_TIMEOUT0 + 16'd4, 200000, 6, 1298, "flush timeout 1 at 200000");

  // a passing commit clears the code, and the limits themselves pass
  commit_expect_ok("restored set");
  write_register(REG_RING_TIMER, 0);
  commit_expect_ok("ring timer 0");
  write_register(REG_FLUSH_TIMEOUT0 + 16'd12, 32767);
  write_register(REG_RING_TIMER, 6);
  commit_expect_ok("timeout 32767 and ring timer at the minimum, below the advised floor");
  validator_active[4] = 32767;
  validator_active[5] = 6;
  check_active(validator_active, "limits in force");

  // ring size codes, and an enable that the advised floor no longer refuses
  refuse_ring_size(20, 2, 10, 0, "ring size 2");
  refuse_ring_size(20, 16, 10, 0, "ring size 16");
  setup_ring(20, 8);
  expect_register(REG_RING_SIZE, 8, "ring enabled with the ring timer below the advised floor");
  floor = ring_timer_floor(9, 0);
  expect_register(REG_ACTIVE_RINGS, 9, "active rings");
  expect_register(REG_RING_FLOOR, floor, "advised ring timer floor for nine rings");

  // the timer back to 64, and a timer below the advised floor of nine rings passes
  write_register(REG_RING_TIMER, 64);
  write_register(REG_FLUSH_TIMEOUT0 + 16'd12, 1338);
  commit_expect_ok("timer raised");
  validator_active[4] = 1338;
  validator_active[5] = 64;
  write_register(REG_RING_TIMER, floor - 1);
  commit_expect_ok("ring timer one below the advised floor of nine rings");
  write_register(REG_RING_TIMER, 64);
  commit_expect_ok("final set");
  check_active(validator_active, "final set in force");

  // a queue on timeout 2 still flushes by the timeout in force, not the refused one
  flush_age(5, 90, age);
  check_flush_due(age, 1318, 1260, 0, "timeout 2 after the refusals");
  drain();
endtask

// a statistics counter read while it counts lies between the counts before and after
task automatic test_reg_counter_live();
  longint previous [3] = '{0, 0, 0};
  logic [15:0] address [3] = '{REG_STATS_INGRESS0, REG_STATS_INGRESS0 + 16'd24, REG_STATS_INGRESS1};
  int port_of [3] = '{0, 0, 1};
  bit bytes_of [3] = '{0, 1, 0};
  int reads = 0;

  begin_check("counter read while counting");
  bring_up();
  standard_setup(4);
  for (int i = 0; i < 1500; i++) begin
    void'(send(0, i % 4, $urandom_range(64, 160)));
    void'(send(1, (i / 2) % 4, $urandom_range(64, 160)));
  end
  wait_us(5.0);

  // read while the engines send, and bound each value by the engine's own counts
  while (!(engine0.idle() && engine1.idle()) && reads < 90) begin
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      longint lower, upper;
      realtime t_request = $realtime;
      read_register(address[k], value);
      // packets whose CRC word left at least 1 us before the request are surely committed
      lower = engine_count(port_of[k], bytes_of[k], t_request - 1.0 * US);
      upper = engine_count(port_of[k], bytes_of[k], $realtime);
      if (planted_note("counter_window")) upper = lower - 1;
      if (value < lower || value > upper)
        fail($sformatf("counter %h reads %0d while it counts, outside %0d to %0d", address[k], value, lower, upper));
      if (value < previous[k])
        fail($sformatf("counter %h went back from %0d to %0d", address[k], previous[k], value));
      if (verbose) note($sformatf("counter %h: %0d <= %0d <= %0d", address[k], lower, value, upper));
      previous[k] = value;
      reads++;
    end
  end
  note($sformatf("%0d counter reads while counting", reads));
  if (reads < 30) fail($sformatf("only %0d reads while the counters moved", reads));
  drain();
endtask

// committed packets or payload bytes of a port whose last word had left by a time
function automatic longint engine_count(int port, bit bytes, realtime t);
  longint total = 0;
  foreach (board.committed[port][i])
    if (board.committed[port][i].t_end <= t) total += bytes ? board.committed[port][i].length : 1;
  return total;
endfunction

// ---------------------------------------------------------------- statistics

task automatic read_port_stat(int port, int entry, output logic [31:0] value);
  write_register(REG_PORT_STAT_SELECT, {26'd0, 1'(port), 5'(entry)});
  read_register(REG_PORT_STAT, value);
endtask

task automatic expect_count(logic [31:0] value, longint expected, string what);
  if (value != expected[31:0]) fail($sformatf("%s: register %0d, testbench %0d", what, value, expected));
  else note($sformatf("%s: %0d", what, value));
endtask

// flip a CRC bit of the next sequenced return message before it leaves the bridge
task automatic corrupt_return_message();
  realtime t0 = $realtime;
  while ($realtime - t0 < 200.0 * US) begin
    @(bridge.message_index);
    if (bridge.message_index == 1 && bridge.message_bytes.size() == 12
        && bridge.message_bytes[0] inside {MSG_PAGE_POST, MSG_REG_WRITE, MSG_REG_READ}) begin
      bridge.message_bytes[11] = bridge.message_bytes[11] ^ 8'h04;
      note($sformatf("return message %0d corrupted on the wire", bridge.message_bytes[1]));
      return;
    end
  end
  fail("no sequenced return message to corrupt");
endtask

// corrupt the next egress link packet with frames
task automatic corrupt_egress_packet();
  realtime t0 = $realtime;
  bridge.corrupt_request = 1;
  while (bridge.corrupt_request && $realtime - t0 < 200.0 * US) wait_us(0.2);
  if (bridge.corrupt_request) begin
    bridge.corrupt_request = 0;
    fail("no egress link packet to corrupt");
  end
endtask

// per-queue, per-port and per-link counters against the testbench's own counts
task automatic test_stats_counts();
  logic [31:0] value;
  logic [31:0] ingress_start [2][8];
  logic [31:0] return_start [8];
  logic [31:0] egress_start [8];
  int nak_start;
  int return_replays_start;
  int bad_crc [2] = '{0, 0};
  int bad_header [2] = '{0, 0};
  longint accepted [2] = '{0, 0};
  longint dropped [2] = '{0, 0};
  longint queue_accepted [int];
  longint queue_dropped [int];
  int watched [8] = '{0, 1, 2, 3, 20, QUEUES + 0, QUEUES + 3, QUEUES + 21};

  begin_check("statistics against testbench counts");
  bring_up();
  standard_setup(4);
  setup_queue(20, 1, 0, 0);
  setup_queue(QUEUES + 21, 0, 1, 0);
  post_pages(QUEUES + 21, 2, 0);
  wait_posts_acked();

  // counts at the start
  for (int k = 0; k < 8; k++) begin
    read_register(REG_STATS_INGRESS0 + 16'(4 * k), ingress_start[0][k]);
    read_register(REG_STATS_INGRESS1 + 16'(4 * k), ingress_start[1][k]);
    read_register(REG_STATS_RETURN + 16'(4 * k), return_start[k]);
    read_register(REG_STATS_EGRESS + 16'(4 * k), egress_start[k]);
  end
  nak_start = bridge.nak_count;
  return_replays_start = bridge.return_replays;

  // traffic with drops, bad CRCs and one bad header
  for (int i = 0; i < 160; i++) begin
    bit crc_error = i % 37 == 5;
    bit header_error = i == 90;
    int queue0 = i % 9 == 4 ? 20 : i % 4;
    int queue1 = i % 7 == 3 ? 21 : i % 4;
    void'(send(0, queue0, $urandom_range(64, 900), crc_error));
    void'(send(1, queue1, $urandom_range(64, 700), 0, header_error));
    bad_crc[0] += crc_error;
    bad_header[1] += header_error;
  end

  // two corrupted egress link packets and two corrupted return messages while traffic flows
  wait_us(20.0);
  corrupt_egress_packet();
  wait_us(15.0);
  corrupt_egress_packet();
  for (int shot = 0; shot < 2; shot++) begin
    fork
      begin
        logic [31:0] scratch;
        wait_us(0.3);
        read_register(REG_SCRATCH, scratch);
      end
    join_none
    corrupt_return_message();
    wait_us(10.0);
  end
  drain();

  // count the testbench's own view of every committed packet
  for (int port = 0; port < 2; port++)
    foreach (board.committed[port][i]) begin
      tb_packet packet = board.committed[port][i];
      int host_queue = packet.host_queue();
      bit drops = host_queue == 20 || host_queue == QUEUES + 21;
      if (drops) begin
        dropped[port]++;
        queue_dropped[host_queue] = queue_dropped.exists(host_queue) ? queue_dropped[host_queue] + 1 : 1;
      end else begin
        accepted[port]++;
        queue_accepted[host_queue] = queue_accepted.exists(host_queue) ? queue_accepted[host_queue] + 1 : 1;
      end
    end
  if (planted_note("dropped_count")) dropped[0]++;

  // per-queue counts
  foreach (watched[i]) begin
    int host_queue = watched[i];
    write_register(REG_QUEUE_SELECT, host_queue);
    read_register(REG_QUEUE_ACCEPTED, value);
    expect_count(value, queue_accepted.exists(host_queue) ? queue_accepted[host_queue] : 0,
                 $sformatf("queue %0d accepted", host_queue));
    read_register(REG_QUEUE_DROPPED, value);
    expect_count(value, queue_dropped.exists(host_queue) ? queue_dropped[host_queue] : 0,
                 $sformatf("queue %0d dropped", host_queue));
  end

  // per-port counts
  for (int port = 0; port < 2; port++) begin
    longint posts = 0;
    longint tails = 0;
    longint irqs = 0;
    for (int q = 0; q < QUEUES; q++) posts += board.posts[port * QUEUES + q].size();
    foreach (board.line_frames[port][i]) tails += board.line_frames[port][i].kind == FRAME_TAIL;
    foreach (board.irq_frames[i]) irqs += board.irq_frames[i].header[11] == port;
    read_port_stat(port, 0, value);
    expect_count(value, accepted[port], $sformatf("port %0d packets accepted", port));
    read_port_stat(port, 1, value);
    expect_count(value, dropped[port], $sformatf("port %0d packets dropped", port));
    read_port_stat(port, 2, value);
    expect_count(value, posts, $sformatf("port %0d page posts taken", port));
    read_port_stat(port, 3, value);
    expect_count(value, 0, $sformatf("port %0d page posts rejected", port));
    read_port_stat(port, 7, value);
    expect_count(value, 0, $sformatf("port %0d admission internal check failures", port));
    read_port_stat(port, 8 + 2, value);
    expect_count(value, board.line_frames[port].size(), $sformatf("port %0d line frames sent", port));
    read_port_stat(port, 8 + 3, value);
    expect_count(value, accepted[port], $sformatf("port %0d packet ops finished", port));
    read_port_stat(port, 8 + 4, value);
    expect_count(value, dropped[port], $sformatf("port %0d drop ops finished", port));
    read_port_stat(port, 8 + 5, value);
    expect_count(value, tails, $sformatf("port %0d flushed tails", port));
    read_port_stat(port, 16 + 0, value);
    expect_count(value, accepted[port], $sformatf("port %0d completions placed", port));
    read_port_stat(port, 16 + 1, value);
    expect_count(value, board.cpl_frames[port].size(), $sformatf("port %0d ring lines accepted", port));
    read_port_stat(port, 16 + 4, value);
    expect_count(value, irqs, $sformatf("port %0d interrupts sent", port));
    read_port_stat(port, 16 + 7, value);
    expect_count(value, 0, $sformatf("port %0d completion writer internal check failures", port));
  end

  // ingress links
  for (int port = 0; port < 2; port++) begin
    logic [15:0] base = port == 0 ? REG_STATS_INGRESS0 : REG_STATS_INGRESS1;
    longint bytes = 0;
    foreach (board.committed[port][i]) bytes += board.committed[port][i].length;
    read_register(base, value);
    expect_count(value - ingress_start[port][0], board.committed[port].size(), $sformatf("ingress %0d packets committed", port));
    read_register(base + 16'd4, value);
    expect_count(value - ingress_start[port][1], bad_crc[port], $sformatf("ingress %0d CRC-32 errors", port));
    read_register(base + 16'd8, value);
    expect_count(value - ingress_start[port][2], bad_header[port], $sformatf("ingress %0d lost framing", port));
    read_register(base + 16'd24, value);
    expect_count(value - ingress_start[port][6], bytes, $sformatf("ingress %0d payload bytes", port));
  end

  // return link
  read_register(REG_STATS_RETURN + 16'd4, value);
  expect_count(value - return_start[1], 2, "return CRC errors");
  if (bridge.return_replays - return_replays_start < 2)
    fail($sformatf("return link: %0d bridge replays after two corrupted messages", bridge.return_replays - return_replays_start));
  begin
    longint messages = bridge.next_sequence;
    read_register(REG_STATS_RETURN, value);
    if (value != messages && value != messages + 1)
      fail($sformatf("return messages accepted: register %0d, testbench %0d before the read", value, messages));
    else note($sformatf("return messages accepted: %0d", value));
  end

  // egress link, at rest every frame sent once has been accepted once
  read_register(REG_STATS_EGRESS + 16'd12, value);
  expect_count(value - egress_start[3], (bridge.nak_count - nak_start + 16) % 16, "egress NAKs received");
  read_register(REG_STATS_EGRESS + 16'd8, value);
  if (value - egress_start[2] < 2) fail($sformatf("egress replays: %0d after two NAKs", value - egress_start[2]));
  else note($sformatf("egress replays: %0d", value - egress_start[2]));
  if (board.link_naks_injected != 2) fail($sformatf("%0d egress corruptions injected, expected 2", board.link_naks_injected));
  // the response to this read is itself a frame, so the count may be one short of the bridge's
  begin
    longint frames = board.frames_accepted;
    read_register(REG_STATS_EGRESS + 16'd4, value);
    if (value < frames || value > board.frames_accepted)
      fail($sformatf("egress frames sent first time: register %0d, bridge accepted %0d to %0d",
                     value, frames, board.frames_accepted));
    else note($sformatf("egress frames sent first time: %0d", value));
  end
endtask

// ---------------------------------------------------------------- interrupts

// host model state for the interrupt tests
int          host_rings [$];
int          host_queue_of [int];
int          host_consumer [int];
int          host_head_pending [int];
int          host_head_written [int];
logic [127:0] host_expected [int][$];   // hash word, then entry
int          host_offset [int];
int          host_irqs = 0;
int          host_count_irqs = 0;
int          host_time_irqs = 0;
bit          host_stop = 0;
realtime     host_slack = 12.0 * US;

// accept time of the last completion line written at an address before a time
function automatic realtime line_accept_time(int port, logic [41:0] address, realtime t);
  realtime found = -1;
  foreach (board.cpl_frames[port][i])
    if (board.cpl_frames[port][i].header[45:4] == address && board.cpl_frames[port][i].t_accept <= t)
      found = board.cpl_frames[port][i].t_accept;
  return found;
endfunction

// read the ring up to the announced index as the host would, at the moment the interrupt arrives
function automatic void host_take_interrupt(eg_frame irq);
  int ring = int'(irq.header[11:4]);
  int port = ring / RINGS;
  int producer = int'(irq.header[27:12]);
  int size;
  int fresh;
  int per_line = board.settings.cpl_wide ? 4 : 8;
  int valid = 0;
  int lines = 0;
  realtime first_accept = -1;
  realtime count_reached = -1;
  realtime trigger;
  int index;

  host_irqs++;
  if (!host_consumer.exists(ring)) begin
    fail($sformatf("interrupt for ring %0d, which no queue uses", ring));
    return;
  end
  size = 1 << board.settings.ring_log2[ring];
  fresh = (producer - host_consumer[ring] + 65536) % 65536;
  if (fresh == 0 || fresh > size || producer % per_line != 0) begin
    fail($sformatf("ring %0d: interrupt at producer index %0d with the host at %0d", ring, producer, host_consumer[ring]));
    return;
  end

  // walk the announced lines
  index = host_consumer[ring];
  while (index != producer) begin
    logic [41:0] address = board.settings.ring_base[ring] + 42'((index / per_line) % (size / per_line));
    logic [511:0] line = board.host.read(address);
    bit padding = 0;
    int line_valid = 0;
    realtime accepted = line_accept_time(port, address, irq.t_sent);
    if (accepted < 0) fail($sformatf("ring %0d: announced line %h not written before the interrupt", ring, address));
    for (int slot = 0; slot < per_line; slot++) begin
      logic [63:0] entry = per_line == 4 ? line[128*slot +: 64] : line[64*slot +: 64];
      logic [63:0] second = per_line == 4 ? line[128*slot + 64 +: 64] : 64'd0;
      if (!entry[63]) begin
        if (entry != 0 || second != 0)
          fail($sformatf("ring %0d entry %0d: padding %h %h is not zero", ring, index + slot, entry, second));
        padding = 1;
      end else if (padding) begin
        fail($sformatf("ring %0d entry %0d: entry %h after padding", ring, index + slot, entry));
      end else if (host_expected[ring].size() == 0) begin
        fail($sformatf("ring %0d entry %0d: entry %h with no packet left", ring, index + slot, entry));
      end else begin
        logic [127:0] expected = host_expected[ring].pop_front();
        if (entry != expected[63:0])
          fail($sformatf("ring %0d entry %0d: %h when the interrupt arrived, expected %h", ring, index + slot, entry,
                         expected[63:0]));
        if (per_line == 4 && second != expected[127:64])
          fail($sformatf("ring %0d entry %0d: hash word %h when the interrupt arrived, expected %h", ring, index + slot,
                         second, expected[127:64]));
        line_valid++;
      end
    end
    if (line_valid > 0 && first_accept < 0) first_accept = accepted;
    valid += line_valid;
    if (count_reached < 0 && valid >= board.settings.irq_count) count_reached = accepted;
    lines++;
    index = (index + per_line) % 65536;
  end

  // moderation: the count or the time, whichever comes first
  trigger = first_accept + board.settings.irq_time_ticks * TICK_PS;
  if (count_reached >= 0 && count_reached < trigger) begin
    trigger = count_reached;
    host_count_irqs++;
  end else host_time_irqs++;
  if (planted_note("irq_time")) trigger += 5.0 * US;
  if (irq.t_sent < trigger - TICK_PS)
    fail($sformatf("ring %0d: interrupt at %.2f us for %0d completions, the rule allows it from %.2f us",
                   ring, irq.t_sent / US, valid, trigger / US));
  if (irq.t_sent > trigger + host_slack)
    fail($sformatf("ring %0d: interrupt at %.2f us for %0d completions, due at %.2f us",
                   ring, irq.t_sent / US, valid, trigger / US));
  if (verbose)
    note($sformatf("host: ring %0d interrupt to %0d, %0d completions in %0d lines, %.2f us after its trigger",
                   ring, producer, valid, lines, (irq.t_sent - trigger) / US));
  host_consumer[ring] = producer;
  host_head_pending[ring] = producer;
endfunction

// watch for interrupts at every link packet the bridge takes, and write ring heads behind them
task automatic host_start();
  fork
    begin
      int seen = 0;
      while (!host_stop) begin
        @(bridge.link_packets);
        while (seen < board.irq_frames.size()) begin
          host_take_interrupt(board.irq_frames[seen]);
          seen++;
        end
      end
    end
    begin
      while (!host_stop) begin
        foreach (host_rings[i]) begin
          int ring = host_rings[i];
          if (host_head_pending[ring] != host_head_written[ring]) begin
            int head = host_head_pending[ring];
            write_register(REG_RING_SELECT, ring);
            write_register(REG_RING_HEAD, head);
            host_head_written[ring] = head;
          end
        end
        wait_us(0.2);
      end
    end
  join_none
endtask

task automatic host_add_ring(int host_queue, int ring, int log2_entries);
  setup_ring(ring, log2_entries);
  setup_queue(host_queue, 1, ring % RINGS, 0);
  post_pages(host_queue, 2);
  host_rings.push_back(ring);
  host_queue_of[ring] = host_queue;
  host_consumer[ring] = 0;
  host_head_pending[ring] = 0;
  host_head_written[ring] = 0;
  host_offset[ring] = 0;
endtask

// send a packet whose length is whole lines and note its completion entry
function automatic void host_send(int ring, int length);
  int host_queue = host_queue_of[ring];
  int page = 1 << board.settings.page_log2;
  bit split = host_offset[ring] + length > page;
  tb_packet packet = send(host_queue / QUEUES, host_queue % QUEUES, length);
  host_expected[ring].push_back({packet.hash_word(),
                                 completion_entry(16'(host_offset[ring]), 14'(length), 10'(host_queue % QUEUES),
                                                  1'(host_queue / QUEUES), split)});
  host_offset[ring] = (host_offset[ring] + length) % page;
endfunction

// bursts to three rings of 64 entries, each burst read back by the host before the next
task automatic interrupt_moderation(int irq_count, int irq_time_ticks, int bursts, int burst_max, real gap_us);
  begin_check("host ring reads after interrupts");
  bring_up();
  set_globals(14, 1278, 64, irq_count, irq_time_ticks);
  host_add_ring(0, 0, 6);
  host_add_ring(1, 1, 6);
  host_add_ring(QUEUES + 5, RINGS + 2, 6);
  wait_posts_acked();
  host_start();

  for (int burst = 0; burst < bursts; burst++) begin
    realtime t0 = $realtime;
    bit done;
    foreach (host_rings[i]) begin
      int count = $urandom_range(1, burst_max);
      for (int p = 0; p < count; p++) host_send(host_rings[i], 64 * $urandom_range(1, 16));
    end

    // wait until the host has consumed every completion of the burst
    do begin
      wait_us(1.0);
      done = 1;
      foreach (host_rings[i]) begin
        int ring = host_rings[i];
        if (host_expected[ring].size() > 0 || host_head_written[ring] != host_consumer[ring]) done = 0;
      end
    end while (!done && $realtime - t0 < 300.0 * US + irq_time_ticks * TICK_PS);
    if (!done) begin
      foreach (host_rings[i])
        fail($sformatf("ring %0d: %0d completions not announced in burst %0d", host_rings[i],
                       host_expected[host_rings[i]].size(), burst));
      break;
    end
    wait_us(gap_us * $urandom_range(1, 4) / 4.0);
  end
  host_stop = 1;
  note($sformatf("host: %0d interrupts, %0d by count and %0d by time", host_irqs, host_count_irqs, host_time_irqs));
  drain();
endtask

// ---------------------------------------------------------------- flash

localparam logic [23:0] FLASH_TRAILER = 24'h3F_FF00;

// a raw command with bytes out and in
task automatic flash_raw(logic [7:0] opcode, int out_count, int in_count, logic [31:0] out_data,
                         output logic [31:0] in_data);
  write_register(REG_FLASH_RAW_DATA, out_data);
  flash_operation({11'd0, 3'(in_count), 2'(out_count), opcode, 4'd0, 4'd6}, 0, $sformatf("raw %h", opcode));
  read_register(REG_FLASH_RAW_DATA, in_data);
endtask

// identify the part and set its quad-enable bit, then use quad reads
task automatic flash_prepare();
  logic [31:0] value;
  note("flash: identify the part and set quad enable");
  flash_raw(8'h9F, 0, 3, 0, value);
  if (value[23:0] != 24'h18_40EF) fail($sformatf("flash ID %h, expected EF 40 18", value[23:0]));
  flash_raw(8'h06, 0, 0, 0, value);
  flash_raw(8'h31, 1, 0, 32'h02, value);
  do flash_raw(8'h05, 0, 1, 0, value);
  while (value[0]);
  flash_raw(8'h35, 0, 1, 0, value);
  if (!value[1]) fail($sformatf("flash status register 2 %h, quad enable not set", value[7:0]));
  write_register(REG_FLASH_CONFIG, 1);
endtask

// load 256 bytes into a page of the buffer
task automatic flash_load_page(byte unsigned bytes [$], int offset, bit boot_page);
  write_register(REG_FLASH_INDEX, boot_page ? 64 : 0);
  for (int w = 0; w < 64; w++) begin
    logic [31:0] word;
    for (int b = 0; b < 4; b++)
      word[8*b +: 8] = offset + 4 * w + b < bytes.size() ? bytes[offset + 4 * w + b] : 8'hFF;
    write_register(REG_FLASH_DATA, word);
  end
endtask

// read 256 flash bytes through the data page and compare them
task automatic flash_compare_page(byte unsigned bytes [$], int offset, logic [23:0] address, string what);
  int errors = 0;
  write_register(REG_FLASH_ADDRESS, address);
  flash_operation(4'd3, 0, what);
  write_register(REG_FLASH_INDEX, 0);
  for (int w = 0; w < 64; w++) begin
    logic [31:0] word, expected;
    read_register(REG_FLASH_DATA, word);
    for (int b = 0; b < 4; b++)
      expected[8*b +: 8] = offset + 4 * w + b < bytes.size() ? bytes[offset + 4 * w + b] : 8'hFF;
    if (word != expected) begin
      if (errors < 4) fail($sformatf("%s: flash word %h reads %h, expected %h", what, address + 24'(4 * w), word, expected));
      errors++;
    end
  end
endtask

// erase, program the image from byte 256 and its trailer, and load the boot page
task automatic flash_write_image(byte unsigned image [$], logic [31:0] trailer_crc, bit read_back);
  byte unsigned trailer [$];
  logic [31:0] words [4] = '{32'h3150_5852, image.size(), trailer_crc, ~trailer_crc};
  foreach (words[i]) push_word(trailer, {32'd0, words[i]}, 4);

  // erase the sectors that the image and trailer use
  note($sformatf("flash: writing an image of %0d bytes", image.size()));
  write_register(REG_FLASH_ADDRESS, 24'h00_0000);
  flash_operation(4'd1, 0, "erase sector 0");
  write_register(REG_FLASH_ADDRESS, 24'h3F_0000);
  flash_operation(4'd1, 0, "erase sector 63");

  // program the pages after the boot page, then the trailer
  for (int offset = 256; offset < image.size(); offset += 256) begin
    flash_load_page(image, offset, 0);
    write_register(REG_FLASH_ADDRESS, offset);
    flash_operation(4'd2, 0, $sformatf("program %h", offset));
  end
  flash_load_page(trailer, 0, 0);
  write_register(REG_FLASH_ADDRESS, FLASH_TRAILER);
  flash_operation(4'd2, 0, "program the trailer");

  // read it back through the registers
  if (read_back) begin
    note("flash: reading the image back");
    for (int offset = 256; offset < image.size(); offset += 256)
      flash_compare_page(image, offset, offset, $sformatf("read back %h", offset));
    flash_compare_page(trailer, 0, FLASH_TRAILER, "read back the trailer");
  end
  flash_load_page(image, 0, 1);
endtask

// refused flash operations: protected and misaligned addresses, unknown opcodes
task automatic flash_refusals();
  write_register(REG_FLASH_ADDRESS, flash.GOLDEN_ADDRESS);
  flash_operation(4'd1, 1, "erase in the golden image", STATUS_REFUSED);
  write_register(REG_FLASH_ADDRESS, 24'hFF_FF00);
  flash_operation(4'd2, 1, "program the jump command", STATUS_REFUSED);
  write_register(REG_FLASH_ADDRESS, 24'h00_0000);
  flash_operation(4'd2, 1, "program the boot page", STATUS_REFUSED);
  write_register(REG_FLASH_ADDRESS, 24'h00_1000);
  flash_operation(4'd1, 1, "erase a misaligned sector", STATUS_REFUSED);
  flash_operation({16'd0, 8'hC7, 4'd0, 4'd6}, 8, "raw chip erase", STATUS_REFUSED);
  flash_operation(4'd9, 8, "unknown operation", STATUS_REFUSED);
endtask

// request the reboot and see PROGRAMN fall after 1.31 ms
task automatic flash_reboot(string expected_image);
  int status;
  realtime t_ack;
  realtime delay;
  write_register_status(REG_REBOOT, 32'h1234_5678, status);
  if (status != STATUS_REFUSED) fail($sformatf("REBOOT with a wrong value answered %0d", status));
  reboot_expected = 1;
  write_register_status(REG_REBOOT, 32'h424F_4F54, status);
  t_ack = $realtime;
  if (status != STATUS_OK) fail($sformatf("REBOOT answered %0d", status));
  note("reboot requested");
  while (reconfigure_n !== 1'b0 && $realtime - t_ack < 1500.0 * US) wait_us(1.0);
  delay = flash.programn_low_time - t_ack;
  if (reconfigure_n !== 1'b0) fail("reconfigure_n still high 1.5 ms after the reboot request");
  else if (delay < 1300.0 * US || delay > 1330.0 * US)
    fail($sformatf("reconfigure_n low %.1f us after the write ack, expected about 1,311 us", delay / US));
  else note($sformatf("reconfigure_n low %.1f us after the write ack", delay / US));
  if (flash.image_loaded != expected_image)
    fail($sformatf("the device would load the %s image, expected the %s image", flash.image_loaded, expected_image));
endtask

// the factory regions must be as written at manufacture
task automatic flash_check_factory();
  byte unsigned golden [$];
  int errors = 0;
  flash.fill_image(golden, 32'h601D, 1024);
  foreach (golden[i])
    if (flash.read_byte(int'(flash.GOLDEN_ADDRESS) + i) != golden[i]) errors++;
  if (errors > 0) fail($sformatf("golden image changed in %0d bytes", errors));
  if (flash.jump_target() != int'(flash.GOLDEN_ADDRESS)) fail("jump command changed");
  if (flash.protected_writes > 0) fail($sformatf("%0d erase or program commands reached the protected region", flash.protected_writes));
endtask

// an update image written, read back, checked and booted
task automatic test_flash_update();
  byte unsigned image [$];
  logic [31:0] crc;
  logic [31:0] value;
  begin_check("flash update image");
  bring_up();
  flash.load_factory();
  read_register(REG_STATUS, value);
  if (value[7:0] != 0) fail($sformatf("STATUS shows image %0d running, expected the golden image", value[7:0]));

  flash_prepare();
  flash_refusals();
  flash.fill_image(image, 32'hC0DE, 300);
  crc = crc32_of(image);
  flash_write_image(image, crc, 1);

  // check the image, then write the boot page
  note("flash: check and boot");
  flash_operation(4'd4, 0, "check");
  read_register(REG_FLASH_STATUS, value);
  if (!value[1]) fail("FLASH_STATUS not verified after a check that passed");
  expect_register(REG_FLASH_CRC, planted_note("flash_crc") ? ~crc : crc, "image CRC");
  expect_register(REG_FLASH_LENGTH, image.size(), "image length");
  if (flash.preamble_at(0)) fail("boot page written before BOOT");
  flash_operation(4'd5, 0, "boot");
  flash_compare_page(image, 0, 24'h0, "read back the boot page");
  for (int i = 0; i < 256; i++)
    if (flash.read_byte(i) != image[i]) begin
      fail($sformatf("boot page byte %0d in flash %h, expected %h", i, flash.read_byte(i), image[i]));
      break;
    end
  flash_check_factory();
  flash_reboot("update");
endtask

// an update image with a wrong CRC is never booted, and the device falls back to golden
task automatic test_flash_bad_image();
  byte unsigned image [$];
  byte unsigned programmed [$];
  logic [31:0] value;
  logic [31:0] crc;
  begin_check("flash bad image and fallback");
  bring_up();
  flash.load_factory();
  flash_prepare();

  // the trailer describes the image, one programmed byte differs
  flash.fill_image(image, 32'hBAD1, 400);
  crc = crc32_of(image);
  programmed = image;
  programmed[300] = programmed[300] ^ 8'h20;
  flash_write_image(programmed, crc, 0);

  note("flash: check of the bad image");
  flash_operation(4'd4, planted_note("bad_image") ? 0 : 4, "check of a bad image");
  read_register(REG_FLASH_STATUS, value);
  if (value[1]) fail("FLASH_STATUS verified after a failed check");
  expect_register(REG_FLASH_CRC, crc32_of(programmed), "CRC computed over the flash");
  flash_operation(4'd5, 5, "boot after a failed check", STATUS_REFUSED);
  if (flash.read_byte(0) != 8'hFF || flash.preamble_at(0)) fail("boot page written after a failed check");
  flash_check_factory();
  flash_reboot("golden");
endtask

// test table
`RXP_TEST("reg_commit_traffic", test_reg_commit_traffic())
`RXP_TEST("reg_validator", test_reg_validator())
`RXP_TEST("reg_counter_live", test_reg_counter_live())
`RXP_TEST("stats_counts", test_stats_counts())
`RXP_TEST("irq_by_count", interrupt_moderation(16, 300, 10, 40, 20.0))
`RXP_TEST("irq_by_time", interrupt_moderation(1000, 100, 10, 20, 30.0))
`RXP_TEST("flash_update", test_flash_update())
`RXP_TEST("flash_bad_image", test_flash_bad_image())
