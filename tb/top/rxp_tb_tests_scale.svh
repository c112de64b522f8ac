// Full-scale traffic tests

// every queue and ring of both ports, with page-end splits on a spread of queues
task automatic test_full_scale();
  int          page_log2;
  int          split_queues;
  int          split_packets;
  int          split_step;
  logic [15:0] addresses [$];
  logic [31:0] values [$];
  realtime     t0;
  int          list_queue [2][$];
  int          list_length [2][$];
  int          queues_seen [int];
  int          rings_seen [int];
  int          splits [2] = '{0, 0};

  if (!$value$plusargs("page_log2=%d", page_log2)) page_log2 = 14;
  split_queues = page_log2 == 14 ? 32 : page_log2 == 15 ? 16 : 8;
  split_packets = (1 << page_log2) / MAX_PACKET + 1;
  split_step = QUEUES / split_queues;
  note($sformatf("page size %0d bytes, %0d queues of each port cross a page end", 1 << page_log2, split_queues));

  bring_up();
  set_globals(page_log2, 1278, ring_timer_floor(2 * RINGS, wide_completions));
  t0 = $realtime;

  // set up all 256 rings
  for (int ring = 0; ring < 2 * RINGS; ring++) begin
    logic [41:0] base = ring_address(ring);
    addresses.push_back(REG_RING_SELECT);
    values.push_back(ring);
    addresses.push_back(REG_RING_BASE_LOW);
    values.push_back(base[31:0]);
    addresses.push_back(REG_RING_BASE_HIGH);
    values.push_back({22'd0, base[41:32]});
    addresses.push_back(REG_RING_SIZE);
    values.push_back(10);
    board.settings.ring_base[ring] = base;
    board.settings.ring_log2[ring] = 10;
  end
  write_registers_pipelined(addresses, values);
  note($sformatf("256 rings set up in %.1f us", ($realtime - t0) / US));

  // enable all 2,048 queues, each on ring q mod 128 and one of the four timeouts
  addresses.delete();
  values.delete();
  for (int host_queue = 0; host_queue < 2 * QUEUES; host_queue++) begin
    int ring = host_queue % RINGS;
    int timer = (host_queue / RINGS) % 4;
    addresses.push_back(REG_QUEUE_SELECT);
    values.push_back(host_queue);
    addresses.push_back(REG_QUEUE_CONFIG);
    values.push_back({22'd0, 2'(timer), 7'(ring), 1'b1});
    board.settings.queue_enable[host_queue] = 1;
    board.settings.queue_ring[host_queue] = ring;
    board.settings.queue_timer[host_queue] = timer;
    board.settings.queue_enable_time[host_queue] = 0;
    // the counters of one queue in eight are read back at the end
    if (host_queue % 8 == 3 || host_queue % split_step == 5) begin
      queue_used[host_queue] = 1;
      used_queues.push_back(host_queue);
    end
  end
  write_registers_pipelined(addresses, values);
  foreach (board.settings.queue_enable_time[q]) board.settings.queue_enable_time[q] = $realtime;
  note($sformatf("2,048 queues enabled after %.1f us", ($realtime - t0) / US));

  // post two pages to every queue, the splitting queues get a new page for each one released
  for (int host_queue = 0; host_queue < 2 * QUEUES; host_queue++)
    post_pages_paced(host_queue, 2, host_queue % split_step == 5);
  wait_posts_acked(3000.0 * US);
  note($sformatf("4,096 pages posted after %.1f us", ($realtime - t0) / US));

  // two short packets for every queue and maximum packets that cross a page end, shuffled
  for (int port = 0; port < 2; port++) begin
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 2; i++) begin
        if (port == 0 && q == 77 && $test$plusargs("scale_spare_queue")) continue;
        list_queue[port].push_back(q);
        list_length[port].push_back($urandom_range(64, 600));
      end
    for (int k = 0; k < split_queues; k++)
      for (int i = 0; i < split_packets; i++) begin
        list_queue[port].push_back(k * split_step + 5);
        list_length[port].push_back(MAX_PACKET - $urandom_range(0, 300));
      end
    for (int i = list_queue[port].size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      int q = list_queue[port][i];
      int length = list_length[port][i];
      list_queue[port][i] = list_queue[port][j];
      list_length[port][i] = list_length[port][j];
      list_queue[port][j] = q;
      list_length[port][j] = length;
    end
  end
  for (int i = 0; i < list_queue[0].size() || i < list_queue[1].size(); i++)
    for (int port = 0; port < 2; port++)
      if (i < list_queue[port].size()) void'(send(port, list_queue[port][i], list_length[port][i]));
  note($sformatf("%0d and %0d packets queued", list_queue[0].size(), list_queue[1].size()));
  wait_engines_idle(6000.0 * US);
  drain();
  note($sformatf("traffic drained after %.1f us", ($realtime - t0) / US));

  begin_check("full-scale coverage");
  for (int port = 0; port < 2; port++) begin
    foreach (board.committed[port][i])
      if (board.committed[port][i].admitted) queues_seen[board.committed[port][i].host_queue()] = 1;
    foreach (board.cpl_frames[port][i]) begin
      eg_frame f = board.cpl_frames[port][i];
      int per_line = wide_completions ? 4 : 8;
      int stride = 512 / per_line;
      rings_seen[port * RINGS + int'(f.header[59:53])] = 1;
      for (int slot = 0; slot < per_line; slot++)
        if (f.payload[stride * slot + 63] && f.payload[stride * slot + 41]) splits[port]++;
    end
  end
  note($sformatf("%0d queues with packets placed, %0d rings with completion lines, %0d and %0d split packets",
                 queues_seen.num(), rings_seen.num(), splits[0], splits[1]));
  if (queues_seen.num() != 2 * QUEUES) fail($sformatf("only %0d of 2,048 queues had packets placed", queues_seen.num()));
  if (rings_seen.num() != 2 * RINGS) fail($sformatf("only %0d of 256 rings got completion lines", rings_seen.num()));
  for (int port = 0; port < 2; port++)
    if (splits[port] < split_queues)
      fail($sformatf("port %0d: %0d split packets, expected at least %0d", port, splits[port], split_queues));
endtask

// test table
`RXP_TEST("full_scale_16k", test_full_scale())
`RXP_TEST("full_scale_32k", test_full_scale())
`RXP_TEST("full_scale_64k", test_full_scale())
`RXP_TEST("full_scale_spare_queue", test_full_scale())
