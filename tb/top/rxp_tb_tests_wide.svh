// Flow hash and completion size tests

localparam int WRITER_PADDED     = 19;
localparam int WRITER_DISCARDED  = 22;

// select the completion size and the share of hashed packets before the setup
task automatic use_size(bit wide, int percent = 50);
  int given;
  wide_completions = wide;
  if (!$value$plusargs("hash_percent=%d", given)) begin
    engine0.hash_percent = percent;
    engine1.hash_percent = percent;
  end
  note($sformatf("%0d-byte completions, %0d %% of packets with a flow hash", wide ? 16 : 8, engine0.hash_percent));
endtask

// enable a ring by its size alone, so the base in force is kept
task automatic enable_ring(int ring, int log2_entries);
  realtime t_begin = $realtime;
  write_register(REG_RING_SELECT, ring);
  write_register(REG_RING_SIZE, log2_entries);
  board.settings.ring_log2[ring] = log2_entries;
  board.settings.ring_enabled(ring, log2_entries, board.settings.ring_base[ring], t_begin, $realtime);
endtask

task automatic read_ring_tail(int ring, output int tail);
  logic [31:0] value;
  write_register(REG_RING_SELECT, ring);
  read_register(REG_RING_TAIL, value);
  tail = value[15:0];
endtask

// lines, completion lines and interrupts that the bridge has accepted, register responses aside
function automatic int port_frames();
  return board.line_frames[0].size() + board.line_frames[1].size() + board.cpl_frames[0].size()
         + board.cpl_frames[1].size() + board.irq_frames.size();
endfunction

// Wait as a driver must before a size switch, until the port frames and the tails of the rings
// have stopped moving. The traffic before it must leave no partial line.
task automatic wait_rings_idle(int rings [$], realtime settle = 30.0 * US, realtime limit = 1000.0 * US);
  realtime t0 = $realtime;
  realtime last_change = $realtime;
  int last_frames = -1;
  int last_tail [int];
  wait_engines_idle();
  while ($realtime - t0 < limit) begin
    bit moved = port_frames() != last_frames || board.ops_seen[0] != board.committed[0].size()
                || board.ops_seen[1] != board.committed[1].size();
    foreach (rings[i]) begin
      int tail;
      read_ring_tail(rings[i], tail);
      if (!last_tail.exists(rings[i]) || last_tail[rings[i]] != tail) moved = 1;
      last_tail[rings[i]] = tail;
    end
    if (moved) begin
      last_frames = port_frames();
      last_change = $realtime;
    end else if ($realtime - last_change > settle) return;
    wait_us(2.0);
  end
  fail($sformatf("rings still moving after %.0f us", limit / US));
endtask

// commit a size change that a port must refuse, and see the set in force unchanged
task automatic expect_switch_refused(bit wide, int active [9], string what);
  int status, code;
  logic [31:0] count_before, count_after;
  read_register(REG_COMMIT_COUNT, count_before);
  commit_completion_size(wide, status, code);
  if (status != STATUS_REFUSED || code != ERROR_CPL_SIZE_BUSY)
    fail($sformatf("%s: commit answered status %0d with error code %0d, expected REFUSED and %0d", what, status, code,
                   ERROR_CPL_SIZE_BUSY));
  else note($sformatf("%s: refused with error code %0d", what, code));
  read_register(REG_COMMIT_COUNT, count_after);
  if (count_after[31:16] != count_before[31:16] + 16'd1 || count_after[15:0] != count_before[15:0])
    fail($sformatf("%s: COMMIT_COUNT %h after a refused commit, %h before", what, count_after, count_before));
  expect_register(REG_ACTIVE_CPL_SIZE, board.settings.cpl_wide, what);
  check_active(active, what);
  write_register(REG_CPL_SIZE, board.settings.cpl_wide);
endtask

// count the hashed packets that reached admission on a port
function automatic int hashed_admitted(int port);
  int count = 0;
  foreach (board.committed[port][i]) count += board.committed[port][i].admitted && board.committed[port][i].hashed;
  return count;
endfunction

// ---------------------------------------------------------------- headers

// packets with and without the hash word interleaved on each port
task automatic test_hash_mixed(bit wide);
  int hashed [2] = '{0, 0};
  int plain [2] = '{0, 0};
  use_size(wide);
  bring_up();
  standard_setup(8);
  for (int i = 0; i < 300; i++)
    for (int port = 0; port < 2; port++) begin
      int length = i % 10 == 0 ? $urandom_range(1500, 9216) : i % 3 == 0 ? 64 : $urandom_range(64, 400);
      tb_packet packet = send(port, $urandom_range(0, 7), length);
      if (packet.hashed) hashed[port]++;
      else plain[port]++;
    end
  note($sformatf("port 0 sends %0d packets with a hash and %0d without, port 1 %0d and %0d", hashed[0], plain[0],
                 hashed[1], plain[1]));
  drain();

  begin_check("mixed ingress headers");
  for (int port = 0; port < 2; port++) begin
    int valid_hashes = 0;
    if (hashed[port] == 0 || plain[port] == 0) fail($sformatf("port %0d: the headers were not mixed", port));
    if (wide)
      foreach (board.cpl_frames[port][i])
        for (int slot = 0; slot < 4; slot++)
          valid_hashes += board.cpl_frames[port][i].payload[128 * slot + 63]
                          && board.cpl_frames[port][i].payload[128 * slot + 96];
    note($sformatf("port %0d: %0d hashed packets placed, %0d ring entries with a valid hash", port,
                   hashed_admitted(port), valid_hashes));
    if (wide && valid_hashes != hashed_admitted(port))
      fail($sformatf("port %0d: %0d ring entries with a valid hash, %0d hashed packets placed", port, valid_hashes,
                     hashed_admitted(port)));
  end
endtask

// a hash word corrupted on the wire discards its packet, counted as a CRC-32 error
task automatic test_hash_corrupt(bit wide);
  logic [31:0] errors_before [2], errors_after [2], committed_before [2], committed_after [2];
  int trainings [2];
  int sent [2] = '{0, 0};
  tb_packet bad [$];
  use_size(wide, 100);
  bring_up();
  standard_setup(2);
  for (int port = 0; port < 2; port++) begin
    read_unit_counter(port, 1, errors_before[port]);
    read_unit_counter(port, 0, committed_before[port]);
  end
  trainings = '{engine0.trainings, engine1.trainings};

  // two corrupted hash words a port among hashed packets
  for (int i = 0; i < 40; i++)
    for (int port = 0; port < 2; port++) begin
      bit corrupt = i == 10 + 5 * port || i == 31;
      tb_packet packet = send(port, i % 2, $urandom_range(64, 600), 0, 0, 1, corrupt && !planted("hash_intact"));
      if (corrupt) bad.push_back(packet);
      sent[port]++;
    end
  note($sformatf("%0d packets a port, hash words of packets %0d, %0d, %0d and %0d corrupted", sent[0], bad[0].id,
                 bad[1].id, bad[2].id, bad[3].id));
  drain();

  begin_check("corrupted hash words");
  if (planted_note("hash_intact")) note("the marked packets were sent with their hash words intact");
  for (int port = 0; port < 2; port++) begin
    read_unit_counter(port, 1, errors_after[port]);
    read_unit_counter(port, 0, committed_after[port]);
    expect_count(errors_after[port] - errors_before[port], 2, $sformatf("ingress %0d CRC-32 errors", port));
    expect_count(committed_after[port] - committed_before[port], sent[port] - 2,
                 $sformatf("ingress %0d packets committed", port));
  end
  if (engine0.trainings != trainings[0] || engine1.trainings != trainings[1])
    fail("a corrupted hash word broke the framing");
  foreach (bad[i]) begin
    if (bad[i].state != PKT_BAD_CRC || bad[i].admitted || bad[i].dropped)
      fail($sformatf("packet %0d with a corrupted hash reached admission", bad[i].id));
    for (int port = 0; port < 2; port++)
      foreach (board.cpl_frames[port][f])
        for (int slot = 0; wide && slot < 4; slot++) begin
          logic [63:0] second = board.cpl_frames[port][f].payload[128 * slot + 64 +: 64];
          if (second[32] && (second[31:0] == bad[i].hash || second[31:0] == (bad[i].hash ^ 32'h0004_0000)))
            fail($sformatf("ring entry with the hash of discarded packet %0d", bad[i].id));
        end
  end
endtask

// ---------------------------------------------------------------- size switch

// refused while any ring is enabled, accepted once every ring of both ports is disabled and drained
task automatic test_size_switch();
  int active [9] = '{14, 1278, 1298, 1318, 1338, 64, 8, 64, 1260};
  int status, code;
  int floor;
  use_size(0);
  bring_up();
  begin_check("completion size switch");
  expect_register(REG_CPL_SIZE, 0, "staged completion size after reset");
  expect_register(REG_ACTIVE_CPL_SIZE, 0, "completion size after reset");
  standard_setup(4);
  validator_active = active;

  // the floor follows the staged size
  write_register(REG_CPL_SIZE, 1);
  expect_register(REG_RING_FLOOR, ring_timer_floor(8, 1), "ring timer floor for eight rings, 16 bytes staged");
  write_register(REG_CPL_SIZE, 0);
  expect_register(REG_RING_FLOOR, ring_timer_floor(8, 0), "ring timer floor for eight rings, 8 bytes staged");

  // 8-byte traffic, then a switch with every ring enabled
  note("size switch: 8-byte traffic on rings 0 to 3 of both ports");
  for (int i = 0; i < 80; i++) begin
    void'(send(0, i % 4, $urandom_range(64, 700)));
    void'(send(1, (i + 1) % 4, $urandom_range(64, 700)));
  end
  drain();
  expect_switch_refused(1, active, "16 bytes with every ring enabled");

  // port 0 switches and port 1 refuses, so port 0 must be switched back
  for (int ring = 0; ring < 4; ring++) disable_ring(ring);
  expect_switch_refused(1, active, "16 bytes with the rings of port 1 enabled");
  note("size switch: ring 0 of port 0 enabled again, its lines must still hold 8-byte entries");
  enable_ring(0, 12);
  for (int i = 0; i < 30; i++) begin
    void'(send(0, 0, $urandom_range(64, 700)));
    void'(send(1, i % 4, $urandom_range(64, 700)));
  end
  drain();

  // every ring disabled and drained
  disable_ring(0);
  for (int ring = 0; ring < 4; ring++) disable_ring(RINGS + ring);
  expect_register(REG_ACTIVE_RINGS, 0, "active rings after every ring is disabled");
  write_register(REG_CPL_SIZE, 2);
  bridge.reg_write(REG_COMMIT, 32'd1, status);
  begin
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (status != STATUS_REFUSED || value[19:16] != ERROR_CPL_SIZE_BUSY)
      fail($sformatf("CPL_SIZE 2: commit answered status %0d with error code %0d", status, value[19:16]));
    else note("size switch: CPL_SIZE 2 refused with error code 11");
  end
  select_completion_size(1);
  note("size switch: 16-byte completions in force");

  // the advised 16-byte floor no longer refuses a ring enable
  floor = ring_timer_floor(9, 1);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 3; ring++) setup_ring(port * RINGS + ring, 12);
  enable_ring(3, 12);
  enable_ring(RINGS + 3, 12);
  setup_ring(20, 8);
  expect_register(REG_ACTIVE_RINGS, 9, $sformatf("ninth ring enabled with the ring timer at 64, below the advised 16-byte floor of %0d", floor));
  expect_register(REG_RING_FLOOR, floor, "advised 16-byte floor for nine rings");
  disable_ring(20);
  expect_register(REG_ACTIVE_RINGS, 8, "active rings after the ninth ring is disabled");

  // 16-byte traffic, ring 3 of each port on its kept base
  note("size switch: 16-byte traffic on rings 0 to 3 of both ports");
  for (int i = 0; i < 80; i++) begin
    void'(send(0, i % 4, $urandom_range(64, 700)));
    void'(send(1, (i + 1) % 4, $urandom_range(64, 700)));
  end
  drain();

  // and back to 8 bytes
  expect_switch_refused(0, active, "8 bytes with every ring enabled");
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) disable_ring(port * RINGS + ring);
  select_completion_size(0);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) enable_ring(port * RINGS + ring, 10);
  note("size switch: 8-byte traffic again");
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 4, $urandom_range(64, 700)));
    void'(send(1, (i + 1) % 4, $urandom_range(64, 700)));
  end
  drain();
  expect_register(REG_ACTIVE_CPL_SIZE, 0, "completion size at the end");
endtask

// One packet for the ring disabled last, sent at a swept time around that disable and the size
// commit after it. Its completion waits for its flushed tail, which falls due 740 ticks after it
// (timeout less lead), so an admitted packet must make the commit fail, and a dropped one must let
// it pass. Eight rounds span the whole window in steps of 0.6 us, and sixteen more step by 50 ns
// (about seven link words) across the time at which the port takes the disable. The last sixteen
// send the disable and the commit together, so the switch reaches the port a few cycles after
// the disable, while the probe's descriptor may still hold a room bit.
localparam int RACE_ROUNDS = 40;

function automatic real race_offset_us(int round);
  if (round < 8) return -1.0 + 0.6 * round;
  if (round < 24) return 0.3 + 0.05 * (round - 8);
  return 0.9 + 0.05 * (round - 24);
endfunction

// send a register write without waiting for its response
function automatic int issue_write(logic [15:0] address, logic [31:0] data);
  int tag = bridge.next_tag;
  bridge.next_tag = (tag + 1) % 256;
  bridge.request_address[tag] = address;
  bridge.enqueue(MSG_REG_WRITE, {data, 8'd0, 8'(tag), address});
  return tag;
endfunction

// the disable of a ring and a size commit issued together, answered in order
task automatic disable_and_commit(int ring, bit wide, output int status, output int code,
                                  output realtime t_disabled);
  int tag_disable, tag_commit;
  realtime t_begin;
  logic [31:0] value;
  write_register(REG_RING_SELECT, ring);
  write_register(REG_CPL_SIZE, wide);
  t_begin = $realtime;
  tag_disable = issue_write(REG_RING_SIZE, 0);
  tag_commit = issue_write(REG_COMMIT, 1);
  while (bridge.request_address.exists(tag_disable) && $realtime - t_begin < 400.0 * US) wait_us(0.01);
  t_disabled = $realtime;
  while (bridge.request_address.exists(tag_commit) && $realtime - t_begin < 400.0 * US) wait_us(0.01);
  if (bridge.request_address.exists(tag_commit)) fail("no answer to a pipelined disable and commit");
  if (bridge.response_status[tag_disable] != STATUS_OK)
    fail($sformatf("pipelined disable of ring %0d: status %0d", ring, bridge.response_status[tag_disable]));
  board.settings.ring_log2_before_zero[ring] = board.settings.ring_log2[ring];
  board.settings.ring_log2[ring] = 0;
  board.settings.ring_zero_time[ring] = t_disabled;
  board.settings.ring_disabled(ring, t_begin, t_disabled);
  status = bridge.response_status[tag_commit];
  read_register(REG_STATUS, value);
  code = value[19:16];
  if (status == STATUS_OK) board.settings.size_committed(wide, $realtime);
  note($sformatf("pipelined disable and commit of %0d-byte completions: status %0d, error code %0d", wide ? 16 : 8,
                 status, code));
endtask

task automatic test_size_switch_race();
  int counts [string];
  int rings [$] = '{0, RINGS};
  use_size(0);
  bring_up();
  set_globals(14, 2000, 64, 8, 64, 1260, STATUS_OK, 0);
  setup_queue(0, 1, 0, 0);
  setup_queue(QUEUES, 1, 0, 0);
  setup_queue(QUEUES + 1, 1, 0, 0);
  post_pages(0, 2);
  post_pages(QUEUES, 2);
  post_pages(QUEUES + 1, 2);
  wait_posts_acked();

  for (int round = 0; round < RACE_ROUNDS; round++) begin
    bit          to_wide = !board.settings.cpl_wide;
    real         offset_us = race_offset_us(round);
    realtime     t_start, t_disabled, t_answer;
    int          status, code, retries;
    logic [31:0] discarded_before, discarded_after;
    tb_packet    probe;
    string       outcome;

    // whole-line traffic in the size in force, then both rings idle
    setup_ring(0, 6);
    setup_ring(RINGS, 6);
    for (int i = 0; i < 8; i++) begin
      void'(send(0, 0, 64 * $urandom_range(1, 4)));
      void'(send(1, 0, 64 * $urandom_range(1, 4)));
    end
    wait_rings_idle(rings);
    read_port_counter(1, WRITER_DISCARDED, discarded_before);
    disable_ring(0);

    // disable the last ring and commit, with the probe sent at the offset
    t_start = $realtime;
    fork
      begin
        if (offset_us < 0.0) wait_us(-offset_us);
        if (round < 24) begin
          disable_ring(RINGS);
          t_disabled = $realtime;
          commit_completion_size(to_wide, status, code);
        end else disable_and_commit(RINGS, to_wide, status, code, t_disabled);
        t_answer = $realtime;
      end
      begin
        if (offset_us > 0.0) wait_us(offset_us);
        probe = send(1, 1, 100, 0, 0, 1);
      end
    join
    while (!probe.admitted && !probe.dropped && $realtime - t_start < 30.0 * US) wait_us(0.1);

    // an admitted probe must hold the switch until its completion has been discarded
    retries = 0;
    if (probe.admitted && status == STATUS_REFUSED && code == ERROR_CPL_SIZE_BUSY) begin
      outcome = "admitted, commit refused";
      while (status != STATUS_OK && retries < 40) begin
        wait_us(20.0);
        retries++;
        commit_completion_size(to_wide, status, code);
      end
      if (status != STATUS_OK) fail($sformatf("round %0d: the size switch still refused after the probe's flush", round));
    end else if (probe.dropped && status == STATUS_OK) begin
      outcome = "dropped, switched";
    end else if (probe.admitted && status == STATUS_OK) begin
      outcome = "admitted, switched";
      fail($sformatf("round %0d: the size switched while the completion of packet %0d waited", round, probe.id));
    end else if (probe.dropped) begin
      outcome = "dropped, commit refused";
      fail($sformatf("round %0d: the commit was refused with every ring idle (status %0d, code %0d)", round, status,
                     code));
    end else begin
      outcome = "not seen at admission";
      fail($sformatf("round %0d: packet %0d never reached admission", round, probe.id));
    end
    counts[outcome] = counts.exists(outcome) ? counts[outcome] + 1 : 1;
    if (status == STATUS_OK) expect_register(REG_ACTIVE_CPL_SIZE, to_wide, "completion size after the switch");

    // the writer discards the admitted probe's completion, because its ring has size 0
    wait_us(probe.admitted && retries == 0 ? 130.0 : 5.0);
    read_port_counter(1, WRITER_DISCARDED, discarded_after);
    if (discarded_after - discarded_before != (probe.admitted ? 1 : 0))
      fail($sformatf("round %0d: %0d completions discarded, packet %0d was %s", round, discarded_after - discarded_before,
                     probe.id, probe.admitted ? "admitted" : "dropped"));
    note($sformatf("race round %0d, to %0d bytes%s: probe sent %.2f us from the disable, at admission %.2f us; disable acknowledged %.2f us, commit answered %.2f us: %s%s",
                   round, to_wide ? 16 : 8, round < 24 ? "" : ", pipelined", offset_us, (probe.t_op - t_start) / US - (offset_us < 0.0 ? -offset_us : 0.0),
                   (t_disabled - t_start) / US - (offset_us < 0.0 ? -offset_us : 0.0),
                   (t_answer - t_start) / US - (offset_us < 0.0 ? -offset_us : 0.0), outcome,
                   retries > 0 ? $sformatf(", switched after %0d retries", retries) : ""));
  end

  // the rings in the last size, so the last switch is seen in the lines
  setup_ring(0, 6);
  setup_ring(RINGS, 6);
  for (int i = 0; i < 8; i++) begin
    void'(send(0, 0, 64 * $urandom_range(1, 4)));
    void'(send(1, 0, 64 * $urandom_range(1, 4)));
  end
  drain();
  foreach (counts[outcome]) note($sformatf("race outcome %s: %0d rounds", outcome, counts[outcome]));
endtask

// rings of 32,768 entries set up before and after each switch
task automatic test_size_switch_large();
  int rings [$] = '{0, RINGS};
  use_size(0);
  bring_up();
  set_globals(14, 1278, 64);
  for (int port = 0; port < 2; port++) begin
    setup_queue(port * QUEUES, 1, 0, 0);
    setup_queue(port * QUEUES + 1, 1, 0, 1);
    post_pages(port * QUEUES, 2);
    post_pages(port * QUEUES + 1, 2);
  end
  wait_posts_acked();

  for (int phase = 0; phase < 3; phase++) begin
    int per_line = board.settings.cpl_wide ? 4 : 8;
    note($sformatf("large rings, phase %0d: %0d-byte completions", phase, per_line == 4 ? 16 : 8));
    foreach (rings[i]) begin
      int tail;
      setup_ring(rings[i], 15);
      read_ring_tail(rings[i], tail);
      if (tail != 0) fail($sformatf("ring %0d: tail %0d after the size write", rings[i], tail));
    end
    for (int i = 0; i < 150; i++) begin
      void'(send(0, i % 2, $urandom_range(64, 500)));
      void'(send(1, (i + 1) % 2, $urandom_range(64, 500)));
    end
    drain();

    // the tail counts whole lines of the size in force
    foreach (rings[i]) begin
      int tail;
      int lines = 0;
      foreach (board.cpl_frames[rings[i] / RINGS][f])
        lines += board.cpl_frames[rings[i] / RINGS][f].header[59:53] == 0
                 && board.cpl_frames[rings[i] / RINGS][f].t_first >= board.settings.epochs[rings[i]][$].t_begin;
      read_ring_tail(rings[i], tail);
      note($sformatf("ring %0d: tail %0d after %0d lines", rings[i], tail, lines));
      if (tail != per_line * lines) fail($sformatf("ring %0d: tail %0d after %0d lines of %0d entries", rings[i], tail,
                                                   lines, per_line));
    end
    if (phase == 2) break;
    foreach (rings[i]) disable_ring(rings[i]);
    select_completion_size(!board.settings.cpl_wide);
  end
endtask

// ---------------------------------------------------------------- rings

// bursts to small rings read back by the host, so every ring wraps many times
task automatic test_ring_wrap(bit wide);
  int bursts = 24;
  use_size(wide);
  begin_check("host ring reads after interrupts");
  bring_up();

  // A ring timer expiry inside a burst would hold back room that the burst needs, so the timer is
  // longer than a burst takes to send.
  set_globals(14, 1278, 400, 4, 32);
  host_add_ring(0, 0, 3);
  host_add_ring(1, 1, 4);
  host_add_ring(QUEUES + 5, RINGS + 2, 3);
  host_add_ring(QUEUES + 6, RINGS + 3, 4);
  wait_posts_acked();
  host_start();

  for (int burst = 0; burst < bursts; burst++) begin
    realtime t0 = $realtime;
    bit done;
    foreach (host_rings[i]) begin
      int count = $urandom_range(1, 1 << board.settings.ring_log2[host_rings[i]]);
      for (int p = 0; p < count; p++) host_send(host_rings[i], 64 * $urandom_range(1, 6));
    end
    do begin
      wait_us(1.0);
      done = 1;
      foreach (host_rings[i]) begin
        int ring = host_rings[i];
        if (host_expected[ring].size() > 0 || host_head_written[ring] != host_consumer[ring]) done = 0;
      end
    end while (!done && $realtime - t0 < 300.0 * US);
    if (!done) begin
      foreach (host_rings[i])
        fail($sformatf("ring %0d: %0d completions not announced in burst %0d", host_rings[i],
                       host_expected[host_rings[i]].size(), burst));
      break;
    end
    if (burst % 6 == 5)
      note($sformatf("ring wrap: %0d bursts, producer indexes %0d %0d %0d %0d", burst + 1, host_consumer[0],
                     host_consumer[1], host_consumer[RINGS + 2], host_consumer[RINGS + 3]));
  end
  host_stop = 1;
  foreach (host_rings[i]) begin
    int ring = host_rings[i];
    int size = 1 << board.settings.ring_log2[ring];
    if (host_consumer[ring] < 3 * size)
      fail($sformatf("ring %0d of %0d entries wrapped only to producer index %0d", ring, size, host_consumer[ring]));
  end
  note($sformatf("host: %0d interrupts, %0d by count and %0d by time", host_irqs, host_count_irqs, host_time_irqs));
  drain();
endtask

// each ring gets one to three completions a round, which the ring timer pads into a line
task automatic test_padded_lines(bit wide);
  localparam int ROUNDS = 12;
  int per_line = wide ? 4 : 8;
  int expected_lines [int];
  logic [31:0] padded_before [2], padded_after [2];
  use_size(wide);
  bring_up();
  set_globals(14, 1278, 64, 8, 64);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) begin
      setup_ring(port * RINGS + ring, 4);
      setup_queue(port * QUEUES + ring, 1, ring, 0);
      post_pages(port * QUEUES + ring, 2);
      expected_lines[port * RINGS + ring] = 0;
    end
  wait_posts_acked();
  for (int port = 0; port < 2; port++) read_port_counter(port, WRITER_PADDED, padded_before[port]);

  for (int round = 0; round < ROUNDS; round++) begin
    for (int port = 0; port < 2; port++)
      for (int ring = 0; ring < 4; ring++) begin
        int count = (round + ring + port) % 4;
        for (int p = 0; p < count; p++) void'(send(port, ring, 64 * $urandom_range(1, 3)));
        if (count > 0) expected_lines[port * RINGS + ring]++;
      end

    // the ring timer of 10.2 us and a scan of 5.5 us close every line, then the host takes them
    wait_us(30.0);
    foreach (expected_lines[ring]) begin
      int tail;
      read_ring_tail(ring, tail);
      write_register(REG_RING_HEAD, tail);
    end
    if (round % 4 == 3) note($sformatf("padded lines: round %0d", round));
  end
  drain();

  begin_check("padded ring lines");
  foreach (expected_lines[ring]) begin
    int tail;
    read_ring_tail(ring, tail);
    if (tail != per_line * expected_lines[ring])
      fail($sformatf("ring %0d: tail %0d, expected %0d padded lines of %0d entries", ring, tail, expected_lines[ring],
                     per_line));
  end
  for (int port = 0; port < 2; port++) begin
    int lines = planted_note("padded_count") ? 1 : 0;
    for (int ring = 0; ring < 4; ring++) lines += expected_lines[port * RINGS + ring];
    read_port_counter(port, WRITER_PADDED, padded_after[port]);
    expect_count(padded_after[port] - padded_before[port], lines, $sformatf("port %0d padded ring lines", port));
  end
endtask

// a full ring drops its own queue's packets until the host moves the head, other rings continue
task automatic test_full_ring(bit wide);
  int size = planted_note("ring_room") ? 7 : 8;
  tb_packet full_ring_packets [$];
  tb_packet other_ring_packets [$];
  logic [31:0] dropped_before [2], dropped_after [2];
  use_size(wide);
  bring_up();
  set_globals(14, 1278, 400, 8, 64);
  for (int port = 0; port < 2; port++) begin
    setup_ring(port * RINGS, 3);
    setup_ring(port * RINGS + 1, 12);
    board.settings.ring_may_fill[port * RINGS] = 1;
    setup_queue(port * QUEUES + 1, 1, 0, 0);
    setup_queue(port * QUEUES + 2, 1, 1, 0);
    post_pages(port * QUEUES + 1, 2);
    post_pages(port * QUEUES + 2, 2);
    read_port_counter(port, 1, dropped_before[port]);
  end
  wait_posts_acked();

  for (int phase = 0; phase < 2; phase++) begin
    note($sformatf("full ring, phase %0d: 20 packets a port to a ring of %0d entries", phase, size));
    for (int i = 0; i < 20; i++)
      for (int port = 0; port < 2; port++) begin
        full_ring_packets.push_back(send(port, 1, 64 * $urandom_range(1, 4)));
        other_ring_packets.push_back(send(port, 2, $urandom_range(64, 600)));
      end
    drain();

    // the host takes the eight entries, which frees the ring for the next phase
    for (int port = 0; port < 2; port++) begin
      int tail;
      read_ring_tail(port * RINGS, tail);
      if (tail != size * (phase + 1)) fail($sformatf("ring %0d: tail %0d, expected %0d", port * RINGS, tail,
                                                     size * (phase + 1)));
      write_register(REG_RING_HEAD, tail);
    end
  end

  begin_check("full ring");
  for (int port = 0; port < 2; port++) begin
    int index = 0;
    int admitted [2] = '{0, 0};
    foreach (full_ring_packets[i]) begin
      if (full_ring_packets[i].port != port) continue;
      if (full_ring_packets[i].admitted != (index % 20 < size))
        fail($sformatf("port %0d: packet %0d, number %0d of its phase to the full ring, %s", port, full_ring_packets[i].id,
                       index % 20, full_ring_packets[i].admitted ? "admitted" : "dropped"));
      admitted[0] += full_ring_packets[i].admitted;
      index++;
    end
    foreach (other_ring_packets[i]) if (other_ring_packets[i].port == port && other_ring_packets[i].admitted) admitted[1]++;
    read_port_counter(port, 1, dropped_after[port]);
    note($sformatf("port %0d: %0d of 40 packets to the full ring placed, %0d of 40 to the other ring", port,
                   admitted[0], admitted[1]));
    if (admitted[1] != 40) fail($sformatf("port %0d: %0d of 40 packets to the ring with room placed", port, admitted[1]));
    expect_count(dropped_after[port] - dropped_before[port], 40 - 2 * size, $sformatf("port %0d packets dropped", port));
  end
endtask

// ---------------------------------------------------------------- pause counter

bit     pause_watch_on = 0;
longint pause_cycles_seen [2] = '{0, 0};
int     pause_rises_seen [2] = '{0, 0};
bit     pause_level_last [2] = '{0, 0};

// count the packer cycles in which each pause pin is high, as the packer's counter does
always @(posedge dut.clk_pk)
  if (pause_watch_on)
    for (int port = 0; port < 2; port++) begin
      bit level;
      level = port == 0 ? in0_pause : in1_pause;
      if (level) pause_cycles_seen[port]++;
      if (level && !pause_level_last[port]) pause_rises_seen[port]++;
      pause_level_last[port] = level;
    end

// compare the pause counter with the testbench's count over one load
task automatic pause_run(string what, bit expect_pause);
  logic [31:0] count_before [2], count_after [2];
  for (int port = 0; port < 2; port++) begin
    pause_cycles_seen[port] = 0;
    pause_rises_seen[port] = 0;
    pause_level_last[port] = 0;
  end
  pause_watch_on = 1;
  for (int port = 0; port < 2; port++) read_pause_counter(port, count_before[port]);
  note($sformatf("pause counter: %s", what));
  if (expect_pause)
    for (int i = 0; i < 1200; i++) begin
      void'(send(0, $urandom_range(0, 63), 64 * $urandom_range(1, 3) + $urandom_range(1, 63)));
      void'(send(1, $urandom_range(0, 63), 64 * $urandom_range(1, 3) + $urandom_range(1, 63)));
    end
  else begin
    engine0.pace_gbps = 1.5;
    engine1.pace_gbps = 1.5;
    for (int i = 0; i < 300; i++) begin
      void'(send(0, $urandom_range(0, 63), $urandom_range(64, 400)));
      void'(send(1, $urandom_range(0, 63), $urandom_range(64, 400)));
    end
  end
  drain();
  engine0.pace_gbps = 0.0;
  engine1.pace_gbps = 0.0;
  for (int port = 0; port < 2; port++) read_pause_counter(port, count_after[port]);
  pause_watch_on = 0;

  for (int port = 0; port < 2; port++) begin
    longint counted = count_after[port] - count_before[port];
    longint slack = 2 * pause_rises_seen[port] + 2;
    if (planted("pause_count")) counted += slack + 1;
    note($sformatf("port %0d, %s: pause counter %0d cycles (%.2f us), testbench %0d cycles in %0d pauses", port, what,
                   counted, counted * PACKER_CYCLE_PS / US, pause_cycles_seen[port], pause_rises_seen[port]));
    if (counted < pause_cycles_seen[port] - slack || counted > pause_cycles_seen[port] + slack)
      fail($sformatf("port %0d, %s: pause counter moved %0d cycles, the pin was high %0d cycles in %0d pauses", port,
                     what, counted, pause_cycles_seen[port], pause_rises_seen[port]));
    if (expect_pause && counted == 0) fail($sformatf("port %0d, %s: pause counter did not move", port, what));
  end
endtask

// pause time shows in packer counter 6, near zero without pause and large under interleaved tails
task automatic test_pause_counter(bit wide);
  use_size(wide);
  bring_up();
  standard_setup(64);
  begin_check("pause counter");
  pause_run("paced load below the link rate", 0);
  pause_run("every packet leaves a partial line", 1);
endtask

// ---------------------------------------------------------------- existing tests with 16-byte entries

// the size survives every reset of the run
task automatic expect_wide_at_end();
  expect_register(REG_ACTIVE_CPL_SIZE, 1, "completion size at the end");
endtask

`define RXP_WIDE_TEST(NAME, CALL) `RXP_TEST(NAME, begin use_size(1); CALL; expect_wide_at_end(); end)

// test table
`RXP_TEST("hash_mixed_8", test_hash_mixed(0))
`RXP_TEST("hash_mixed_16", test_hash_mixed(1))
`RXP_TEST("hash_mixed_16_model_hash", test_hash_mixed(1))
`RXP_TEST("hash_mixed_16_model_lines", test_hash_mixed(1))
`RXP_TEST("hash_corrupt_8", test_hash_corrupt(0))
`RXP_TEST("hash_corrupt_16", test_hash_corrupt(1))
`RXP_TEST("hash_corrupt_16_intact", test_hash_corrupt(1))
`RXP_TEST("size_switch", test_size_switch())
`RXP_TEST("size_switch_race", test_size_switch_race())
`RXP_TEST("size_switch_race_kept", test_size_switch_race())
`RXP_TEST("size_switch_large", test_size_switch_large())
`RXP_TEST("ring_wrap_8", test_ring_wrap(0))
`RXP_TEST("ring_wrap_16", test_ring_wrap(1))
`RXP_TEST("padded_lines_8", test_padded_lines(0))
`RXP_TEST("padded_lines_16", test_padded_lines(1))
`RXP_TEST("padded_lines_16_count", test_padded_lines(1))
`RXP_TEST("full_ring_8", test_full_ring(0))
`RXP_TEST("full_ring_16", test_full_ring(1))
`RXP_TEST("full_ring_16_room", test_full_ring(1))
`RXP_TEST("pause_counter_8", test_pause_counter(0))
`RXP_TEST("pause_counter_16", test_pause_counter(1))
`RXP_TEST("pause_counter_16_count", test_pause_counter(1))
`RXP_WIDE_TEST("irq_by_count_16", interrupt_moderation(16, 300, 10, 40, 20.0))
`RXP_WIDE_TEST("irq_by_time_16", interrupt_moderation(1000, 100, 10, 20, 30.0))
`RXP_WIDE_TEST("full_scale_16k_16", test_full_scale())
`RXP_WIDE_TEST("full_scale_64k_16", test_full_scale())
`RXP_WIDE_TEST("exhausted_queue_16", test_exhausted_queue())
`RXP_WIDE_TEST("egress_nak_16", test_egress_nak())
`RXP_WIDE_TEST("reset_packer_16", test_reset_packer())
`RXP_WIDE_TEST("reset_control_16", test_reset_control())
`RXP_WIDE_TEST("reset_egress_16", test_reset_egress())
`RXP_WIDE_TEST("reset_ingress0_16", test_reset_ingress(0))
`RXP_WIDE_TEST("reset_ingress1_16", test_reset_ingress(1))
`RXP_WIDE_TEST("reset_return_16", test_reset_return())
`RXP_WIDE_TEST("reset_sequencer_16", test_reset_sequencer())
`RXP_WIDE_TEST("reset_port_bus_traffic_16", test_reset_port_bus(1))
`RXP_WIDE_TEST("ingress0_cut_hash_header_16", ingress_cut(0, 0, 1))
`RXP_WIDE_TEST("ingress0_cut_hash_word_16", ingress_cut(0, 3, 1))
`RXP_WIDE_TEST("ingress1_cut_hash_header_16", ingress_cut(1, 0, 1))
`RXP_WIDE_TEST("ingress1_cut_hash_word_16", ingress_cut(1, 3, 1))
