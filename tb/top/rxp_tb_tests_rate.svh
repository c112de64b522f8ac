// Full-rate runs

localparam real RATE_REQUIRED_GBPS = 3.0;
localparam int  RATE_FIFO_WORDS    = FIFO_WORDS;
localparam int  RATE_LINE_FRAMES   = 512 / 9;
localparam int  RATE_REPLAY_WORDS  = 2560;
localparam int  RATE_EVENTS        = 512;

// Egress load at 64 bytes with full completion lines, derived for lines and trailers alone and as
// the baseline of the ring timer floor, which adds interrupts and the measured excess
function automatic real rate_derived_load();
  return wide_completions ? 89.1 : 80.2;
endfunction

function automatic real rate_baseline_load();
  return wide_completions ? 94.2 : 84.2;
endfunction

// Time from a ring timer expiry to its padded line under full load, one sweep of the writer's scan
// with some margin. A sweep takes 256 scans, ring and interrupt rows in turn, at about 19.5 a us
// beside 5.86 M placements a second, so 13.1 to 13.4 us. Only a packet of the same ring holds the
// padding, and a trickle ring has none in flight then.
localparam real RATE_EXPIRY_US = 15.0;

// measurement state
bit      rate_window = 0;
bit      rate_traffic = 0;
realtime rate_window_start;
realtime rate_window_end;

// packer domain figures
longint rate_pk_cycles [2];
longint rate_line_busy [2];
longint rate_line_stalled [2];
longint rate_streaming [2];
int     rate_max_events [2];
int     rate_max_cpl_queue [2];
int     rate_max_line_frames [2];
int     rate_max_ring_lines [2];
int     rate_max_in_flight [2];
int     rate_max_cpl_frames;
longint rate_writer_takes [2][10];
longint rate_writer_waiting [2];
longint rate_writer_blocked [2][7];

// ingress link figures
longint rate_link_cycles [2];
localparam int  RATE_PAUSE_BYTES = 6912;    // 864 used words of the packet FIFO
localparam real RATE_LONG_DRAIN_US = 15.0;  // 9,216 bytes leave the FIFO in 12.3 us at 6 Gb/s
longint rate_pause_cycles [2];
longint rate_pause_cycles_all [2];
longint rate_pause_unexplained [2];
int     rate_pause_rises [2];
bit     rate_pause_level [2];
realtime rate_long_seen [2] = '{-1.0e12, -1.0e12};
longint rate_link_cycles_all [2];
int     rate_max_fifo_words [2];
int     rate_max_descriptors [2];

// egress figures
longint rate_eg_cycles;
longint rate_eg_busy;
longint rate_eg_trailers;
longint rate_eg_replayed;
longint rate_eg_credit_held;
longint rate_eg_frames [5];
int     rate_max_replay_words;
int     rate_max_records;

initial
  for (int port = 0; port < 2; port++) begin
    rate_pk_cycles[port] = 0;
    rate_line_busy[port] = 0;
    rate_line_stalled[port] = 0;
    rate_streaming[port] = 0;
    rate_max_events[port] = -1;
    rate_max_cpl_queue[port] = -1;
    rate_max_line_frames[port] = -1;
    rate_max_ring_lines[port] = -1;
    rate_max_in_flight[port] = -1;
    rate_link_cycles[port] = 0;
    rate_pause_cycles[port] = 0;
    rate_pause_cycles_all[port] = 0;
    rate_pause_unexplained[port] = 0;
    rate_pause_rises[port] = 0;
    rate_pause_level[port] = 0;
    rate_link_cycles_all[port] = 0;
    rate_max_fifo_words[port] = -1;
    rate_max_descriptors[port] = -1;
    rate_writer_waiting[port] = 0;
    foreach (rate_writer_blocked[port][k]) rate_writer_blocked[port][k] = 0;
    foreach (rate_writer_takes[port][s]) rate_writer_takes[port][s] = 0;
  end

initial begin
  rate_eg_cycles = 0;
  rate_eg_busy = 0;
  rate_eg_trailers = 0;
  rate_eg_replayed = 0;
  rate_eg_credit_held = 0;
  foreach (rate_eg_frames[i]) rate_eg_frames[i] = 0;
  rate_max_cpl_frames = -1;
  rate_max_replay_words = -1;
  rate_max_records = -1;
end

// first reason why the completion writer places no event in this cycle
// 0 head not released, 1 head settling after a pop, 2 issue slot taken, 3 no free line buffer,
// 4 placement in flight, 5 ring row hazard, 6 another command chosen
function automatic int rate_place_blocker(int port);
  logic stable, released, busy, free, place_flight, go;
  if (port == 0) begin
    stable = dut.g_port[0].writer.head_stable;
    released = dut.g_port[0].writer.head_released;
    busy = dut.g_port[0].writer.take != 0;
    free = dut.g_port[0].writer.free_valid;
    place_flight = dut.g_port[0].writer.place_in_flight;
    go = dut.g_port[0].writer.place_go;
  end else begin
    stable = dut.g_port[1].writer.head_stable;
    released = dut.g_port[1].writer.head_released;
    busy = dut.g_port[1].writer.take != 0;
    free = dut.g_port[1].writer.free_valid;
    place_flight = dut.g_port[1].writer.place_in_flight;
    go = dut.g_port[1].writer.place_go;
  end
  if (!stable) return 1;
  if (!released) return 0;
  if (busy) return 2;
  if (!free) return 3;
  if (place_flight) return 4;
  if (!go) return 5;
  return 6;
endfunction

function automatic int rate_max(int seen, int value);
  return value > seen ? value : seen;
endfunction

// probe each port in the packer domain and on its link
for (genvar port = 0; port < 2; port++) begin : g_rate
  always @(posedge dut.clk_pk) begin
    if (rate_window) begin
      rate_pk_cycles[port]++;
      if (dut.line_valid[port]) rate_line_busy[port]++;
      if (dut.line_valid[port] && !dut.line_ready[port]) rate_line_stalled[port]++;
      if (dut.g_port[port].packer.cur_valid) rate_streaming[port]++;
      for (int s = 0; s < 10; s++) if (dut.g_port[port].writer.take[s]) rate_writer_takes[port][s]++;
      if (dut.g_port[port].writer.wait_count != 0 && !dut.g_port[port].writer.take[7]) begin
        if (dut.g_port[port].writer.head_stable && dut.g_port[port].writer.head_released)
          rate_writer_waiting[port]++;
        rate_writer_blocked[port][rate_place_blocker(port)]++;
      end
    end
    if (rate_traffic) begin
      rate_max_events[port] = rate_max(rate_max_events[port], int'(dut.g_port[port].writer.wait_count));
      rate_max_cpl_queue[port] = rate_max(rate_max_cpl_queue[port],
          int'(5'(dut.g_port[port].packer.cpl_write - dut.g_port[port].packer.cpl_read)));
      rate_max_line_frames[port] = rate_max(rate_max_line_frames[port],
          int'(dut.egress.g_lines[port].line_fifo.frames_held));
      rate_max_ring_lines[port] = rate_max(rate_max_ring_lines[port],
          int'(dut.g_port[port].writer.written_count));
      rate_max_in_flight[port] = rate_max(rate_max_in_flight[port],
          int'(dut.g_port[port].admission.flight_count));
    end
  end

  always @(posedge dut.clk_in[port]) begin
    if (rate_window) begin
      rate_link_cycles[port]++;
      if (dut.in_pause[port]) rate_pause_cycles[port]++;
      if (dut.in_pause[port] && !rate_pause_level[port]) rate_pause_rises[port]++;
      rate_pause_level[port] = dut.in_pause[port];
    end
    if (rate_traffic) begin
      tb_packet sending;
      sending = port == 0 ? engine0.current : engine1.current;
      if (sending != null) begin
        if (sending.length > RATE_PAUSE_BYTES) rate_long_seen[port] = $realtime;
      end
      rate_link_cycles_all[port]++;
      if (dut.in_pause[port]) rate_pause_cycles_all[port]++;

      // a packet longer than the pause threshold pauses on its own until the packer has drained it
      if (dut.in_pause[port] && $realtime - rate_long_seen[port] > RATE_LONG_DRAIN_US * US)
        rate_pause_unexplained[port]++;
      rate_max_fifo_words[port] = rate_max(rate_max_fifo_words[port],
          int'(dut.g_ingress[port].link.fifo.data_used));
      rate_max_descriptors[port] = rate_max(rate_max_descriptors[port],
          int'(dut.g_ingress[port].link.fifo.desc_used));
    end
  end
end

always @(posedge dut.clk_pk)
  if (rate_traffic)
    rate_max_cpl_frames = rate_max(rate_max_cpl_frames, int'(dut.egress.completion_fifo.frames_held));

// probe the egress, word kinds from the last stage of the transmitter
always @(posedge dut.clk_eg) begin
  if (rate_window && !dut.egress.tx.pattern_active && !dut.egress.tx.rst) begin
    rate_eg_cycles++;
    if (dut.egress.tx.s3_kind != 2'd0) rate_eg_busy++;
    if (dut.egress.tx.s3_kind == 2'd2) rate_eg_replayed++;
    if (dut.egress.tx.s3_kind == 2'd3) rate_eg_trailers++;
    if (dut.egress.tx.credit_held) rate_eg_credit_held++;
    if (dut.egress.tx.start)
      for (int q = 0; q < 5; q++) if (dut.egress.tx.grant[q]) rate_eg_frames[q]++;
  end
  if (rate_traffic) begin
    rate_max_replay_words = rate_max(rate_max_replay_words, int'(dut.egress.tx.used_words));
    rate_max_records = rate_max(rate_max_records, int'(dut.egress.tx.outstanding_count));
  end
end

// statistics counters of the units, as in the register map
function automatic longint rate_counter(string unit, int port, int k);
  case (unit)
    "ingress":   return port == 0 ? dut.in_stats[0][32*k +: 32] : dut.in_stats[1][32*k +: 32];
    "admission": return port == 0 ? dut.g_port[0].admit_stats[32*k +: 32] : dut.g_port[1].admit_stats[32*k +: 32];
    "packer":    return port == 0 ? dut.g_port[0].packer_stats[32*k +: 32] : dut.g_port[1].packer_stats[32*k +: 32];
    "writer":    return port == 0 ? dut.g_port[0].writer_stats[32*k +: 32] : dut.g_port[1].writer_stats[32*k +: 32];
    "egress":    return dut.eg_stats[32*k +: 32];
    default: begin
      fail($sformatf("rate: no counter %s", unit));
      return -1;
    end
  endcase
endfunction

function automatic int pending_count(int port);
  return port == 0 ? engine0.pending.size() : engine1.pending.size();
endfunction

function automatic int unsigned packets_sent(int port);
  return port == 0 ? engine0.packets_sent : engine1.packets_sent;
endfunction

// packet sizes of the mixed run, mostly small
// 80 % of 64 to 255 bytes, 15 % of 256 to 1,518, 4 % of 1,519 to 4,096 and 1 % of
// 4,097 to 9,216, a mean of about 440 bytes
function automatic int rate_mix_length();
  int draw = $urandom_range(0, 99);
  if (draw < 80) return $urandom_range(64, 255);
  if (draw < 95) return $urandom_range(256, 1518);
  if (draw < 99) return $urandom_range(1519, 4096);
  return $urandom_range(4097, 9216);
endfunction

// keep a port's packet engine supplied, a length of 0 draws from the mix
int rate_feeders_done = 0;

// A trickle of 0 spreads a port's packets as round_robin says. A trickle of N sends one packet in N
// to the next of queues 1 to queues - 1 in turn and the rest to queue 0. N need not be whole, and
// a whole N sends every Nth packet.
real    rate_trickle_every [2] = '{0.0, 0.0};
int     rate_trickle_rings [2] = '{0, 0};
longint rate_trickle_sent [2] = '{0, 0};

task automatic rate_feed(int port, int packets, int queues, int length, bit round_robin);
  int  trickle = 0;
  real every = rate_trickle_every[port];
  for (int i = 0; i < packets; i++) begin
    int queue = round_robin ? i % queues : $urandom_range(0, queues - 1);
    if (every > 0.0) begin
      queue = 0;
      if ($floor((i + 1) / every) > $floor(i / every)) begin
        queue = 1 + trickle % (queues - 1);
        trickle++;
        if (rate_window) rate_trickle_sent[port]++;
      end
    end
    while (pending_count(port) >= 64) wait_us(0.5);
    void'(send(port, queue, length > 0 ? length : rate_mix_length()));
  end
  rate_feeders_done++;
endtask

// print the state along the data path, to find where traffic stopped
function automatic void rate_snapshot();
  note($sformatf("rate: state: pause %b%b, packet FIFO %0d %0d words, descriptors %0d %0d",
                 dut.in_pause[1], dut.in_pause[0], dut.g_ingress[0].link.fifo.data_used,
                 dut.g_ingress[1].link.fifo.data_used, dut.g_ingress[0].link.fifo.desc_used,
                 dut.g_ingress[1].link.fifo.desc_used));
  note($sformatf("rate: state: admission descriptor held %b%b, ops in flight %0d %0d, op valid %b%b ready %b%b",
                 dut.g_port[1].admission.desc_held, dut.g_port[0].admission.desc_held,
                 dut.g_port[0].admission.flight_count, dut.g_port[1].admission.flight_count,
                 dut.g_port[1].pkt_op_valid, dut.g_port[0].pkt_op_valid,
                 dut.g_port[1].pkt_op_ready, dut.g_port[0].pkt_op_ready));
  note($sformatf("rate: state: packer streaming %b%b, completion queue %0d %0d, line valid %b ready %b",
                 dut.g_port[1].packer.cur_valid, dut.g_port[0].packer.cur_valid,
                 5'(dut.g_port[0].packer.cpl_write - dut.g_port[0].packer.cpl_read),
                 5'(dut.g_port[1].packer.cpl_write - dut.g_port[1].packer.cpl_read), dut.line_valid, dut.line_ready));
  for (int port = 0; port < 2; port++)
    note($sformatf("rate: state: writer %0d events %0d, head stable %b released %b seq %0d, lines accepted %0d, ring lines waiting %0d, reservations %0d, free line buffers %0d, line reader busy %b, completion line valid %b ready %b",
                   port, port == 0 ? dut.g_port[0].writer.wait_count : dut.g_port[1].writer.wait_count,
                   port == 0 ? dut.g_port[0].writer.head_stable : dut.g_port[1].writer.head_stable,
                   port == 0 ? dut.g_port[0].writer.head_released : dut.g_port[1].writer.head_released,
                   port == 0 ? dut.g_port[0].writer.head_seq : dut.g_port[1].writer.head_seq,
                   dut.lines_accepted[port],
                   port == 0 ? dut.g_port[0].writer.written_count : dut.g_port[1].writer.written_count,
                   port == 0 ? dut.g_port[0].writer.reserve_count : dut.g_port[1].writer.reserve_count,
                   port == 0 ? dut.g_port[0].writer.free_count : dut.g_port[1].writer.free_count,
                   port == 0 ? dut.g_port[0].writer.line_busy : dut.g_port[1].writer.line_busy,
                   dut.cl_valid[port], dut.cl_ready[port]));
  note($sformatf("rate: state: egress line FIFOs %0d %0d frames, completion FIFO %0d, credit limit %0d sent %0d, records %0d, bridge credit %0d accepted %0d",
                 dut.egress.g_lines[0].line_fifo.frames_held, dut.egress.g_lines[1].line_fifo.frames_held,
                 dut.egress.completion_fifo.frames_held, dut.egress.tx.credit_limit, dut.egress.tx.frames_sent,
                 dut.egress.tx.outstanding_count, bridge.credit_granted, board.frames_accepted));
endfunction

// fail a run whose engines send nothing for 200 us while packets wait
task automatic rate_watch();
  int unsigned last [2] = '{0, 0};
  realtime     last_change = $realtime;
  while (rate_traffic) begin
    wait_us(5.0);
    if (packets_sent(0) != last[0] || packets_sent(1) != last[1] || pending_count(0) + pending_count(1) == 0) begin
      last[0] = packets_sent(0);
      last[1] = packets_sent(1);
      last_change = $realtime;
    end else if ($realtime - last_change > 200.0 * US) begin
      fail($sformatf("rate: no packet sent for 200 us, %0d and %0d sent", last[0], last[1]));
      rate_snapshot();
      finish_test(0);
    end
  end
endtask

// Select the completion size, 16 bytes with +wide. Every packet of a 16-byte run carries a flow
// hash unless +hash_percent sets another share.
task automatic rate_completion_size();
  int given;
  wide_completions = $test$plusargs("wide");
  if (wide_completions && !$value$plusargs("hash_percent=%d", given)) begin
    engine0.hash_percent = 100;
    engine1.hash_percent = 100;
  end
  note($sformatf("rate: %0d-byte completions, %0d %% of packets with a flow hash", wide_completions ? 16 : 8,
                 engine0.hash_percent));
endtask

// Enable a ring like setup_ring, but space the bases by the ring's own lines where a ring of
// 16-byte entries is longer than the 4,096 lines that ring_address leaves it.
task automatic rate_setup_ring(int ring, int log2_entries);
  int          lines = (1 << log2_entries) / (wide_completions ? 4 : 8);
  logic [41:0] base = ring_address(0) + 42'(ring) * 42'(lines > 4096 ? lines : 4096);
  realtime     t_begin = $realtime;
  write_register(REG_RING_SELECT, ring);
  write_register(REG_RING_BASE_LOW, base[31:0]);
  write_register(REG_RING_BASE_HIGH, {22'd0, base[41:32]});
  write_register(REG_RING_SIZE, log2_entries);
  board.settings.ring_base[ring] = base;
  board.settings.ring_log2[ring] = log2_entries;
  board.settings.ring_enabled(ring, log2_entries, base, t_begin, $realtime);
endtask

// configure rings, queues and pages for a run, with the queue and ring counts of each port
task automatic rate_setup(int queues [2], int rings [2], int ring_log2, int timeout_ticks, int ring_timer_ticks);
  int irq_count;
  int irq_time;
  int floor = ring_timer_floor(rings[0] + rings[1], wide_completions);

  // interrupt moderation: a count of 256 and 4,000 ticks unless +irq_count and +irq_time set others
  if (!$value$plusargs("irq_count=%d", irq_count)) irq_count = 256;
  if (!$value$plusargs("irq_time=%d", irq_time)) irq_time = 4000;
  note($sformatf("rate: interrupt count %0d, interrupt time %0d ticks", irq_count, irq_time));
  note($sformatf("rate: ring timer %0d ticks (%.1f us), advised floor %0d ticks for %0d active rings with %0d-byte entries",
                 ring_timer_ticks, ring_timer_ticks * TICK_PS / US, floor, rings[0] + rings[1],
                 wide_completions ? 16 : 8));
  set_globals(14, timeout_ticks, ring_timer_ticks, irq_count, irq_time);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < rings[port]; ring++) rate_setup_ring(port * RINGS + ring, ring_log2);
  for (int port = 0; port < 2; port++)
    for (int q = 0; q < queues[port]; q++) begin
      setup_queue(port * QUEUES + q, 1, q % rings[port], 0);
      post_pages(port * QUEUES + q, 2);
    end
  wait_posts_acked(3000.0 * US);
  note($sformatf("rate: %0d and %0d queues, %0d and %0d rings on ports 0 and 1 set up", queues[0], queues[1],
                 rings[0], rings[1]));
endtask

// counters at the opening and the closing of the window
longint rate_open_counts [string];
longint rate_close_counts [string];

// run the traffic, measure over the middle 80 % of the packets, then drain
task automatic rate_traffic_run(int packets, int queues [2], int length, bit round_robin);
  real     gbps;
  longint  start_counts [string];
  int      progress_step = packets / 20;
  int      next_progress;

  if (!$value$plusargs("rate_gbps=%f", gbps)) gbps = RATE_REQUIRED_GBPS;
  // each engine paces by its own clock, so an engine that runs fast offers more
  engine0.pace_gbps = gbps * (1.0 + engine0.ppm * 1.0e-6);
  engine1.pace_gbps = gbps * (1.0 + engine1.ppm * 1.0e-6);
  note($sformatf("rate: %0d packets a port at %.3f Gb/s of payload, %s", packets, gbps,
                 length > 0 ? $sformatf("%0d bytes", length) : "mixed sizes"));

  rate_take_counts(start_counts);
  rate_budget_start();
  rate_traffic = 1;
  fork
    rate_feed(0, packets, queues[0], length, round_robin);
    rate_feed(1, packets, queues[1], length, round_robin);
    rate_watch();
  join_none

  // open the window at 10 % of the packets and close it at 90 %
  next_progress = progress_step;
  while (packets_sent(0) < packets / 10 || packets_sent(1) < packets / 10) wait_us(1.0);
  rate_window_start = $realtime;
  rate_window = 1;
  rate_take_counts(rate_open_counts);
  note("rate: measurement window opened");
  while (packets_sent(0) < packets * 9 / 10 || packets_sent(1) < packets * 9 / 10) begin
    wait_us(1.0);
    if (packets_sent(0) >= next_progress) begin
      note($sformatf("rate: %0d of %0d packets sent on port 0, %0d on port 1, completion events %0d %0d, pause %b%b",
                     packets_sent(0), packets, packets_sent(1), dut.g_port[0].writer.wait_count,
                     dut.g_port[1].writer.wait_count, dut.in_pause[1], dut.in_pause[0]));
      next_progress += progress_step;
    end
  end
  rate_window = 0;
  rate_window_end = $realtime;
  rate_take_counts(rate_close_counts);
  note($sformatf("rate: measurement window closed after %.1f us", (rate_window_end - rate_window_start) / US));

  while (rate_feeders_done < 2) wait_us(1.0);
  drain(60000.0 * US);
  rate_traffic = 0;

  // read each pause counter through its register once the traffic has stopped
  for (int port = 0; port < 2; port++) begin
    logic [31:0] value;
    read_pause_counter(port, value);
    if (longint'(value) != rate_counter("packer", port, 6))
      fail($sformatf("rate: port %0d pause counter register %0d, packer counter %0d", port, value,
                     rate_counter("packer", port, 6)));
    else
      note($sformatf("rate: port %0d pause counter register %0d cycles after the run", port, value));
  end
  rate_report(start_counts);
endtask

function automatic void rate_take_counts(ref longint counts [string]);
  for (int port = 0; port < 2; port++) begin
    counts[$sformatf("crc%0d", port)]      = rate_counter("ingress", port, 1);
    counts[$sformatf("room%0d", port)]     = rate_counter("ingress", port, 5);
    counts[$sformatf("cut%0d", port)]      = rate_counter("ingress", port, 7);
    counts[$sformatf("accepted%0d", port)] = rate_counter("admission", port, 0);
    counts[$sformatf("dropped%0d", port)]  = rate_counter("admission", port, 1);
    counts[$sformatf("drops%0d", port)]    = rate_counter("packer", port, 4);
    counts[$sformatf("tails%0d", port)]    = rate_counter("packer", port, 5);
    counts[$sformatf("pause%0d", port)]    = rate_counter("packer", port, 6);
    counts[$sformatf("full%0d", port)]     = rate_counter("writer", port, 2);
    counts[$sformatf("padded%0d", port)]   = rate_counter("writer", port, 3);
    counts[$sformatf("held%0d", port)]     = rate_counter("writer", port, 5);
    counts[$sformatf("admitfail%0d", port)] = rate_counter("admission", port, 7);
    counts[$sformatf("writerfail%0d", port)] = rate_counter("writer", port, 7);
  end
  counts["replays"] = rate_counter("egress", 0, 2);
endfunction

// payload bytes that the bridge accepted for a port inside the window
function automatic real rate_delivered_bytes(int port);
  real bytes = 0.0;
  foreach (board.line_frames[port][i]) begin
    eg_frame f = board.line_frames[port][i];
    if (f.t_accept >= rate_window_start && f.t_accept < rate_window_end)
      bytes += f.kind == FRAME_TAIL ? real'(f.header[52:46]) : 64.0;
  end
  return bytes;
endfunction

function automatic real rate_offered_bytes(int port);
  real bytes = 0.0;
  foreach (board.sent[port][i])
    if (board.sent[port][i].t_start >= rate_window_start && board.sent[port][i].t_start < rate_window_end)
      bytes += board.sent[port][i].length;
  return bytes;
endfunction

function automatic real percent(longint part, longint whole);
  return whole > 0 ? 100.0 * part / whole : -1.0;
endfunction

// print the figures of the run and check them
bit rate_expect_pause = 0;

function automatic void rate_report(longint start_counts [string]);
  longint end_counts [string];
  real    window_ns = (rate_window_end - rate_window_start) / 1000.0;
  real    offered [2];
  real    delivered [2];
  longint lost_total = 0;

  begin_check("rate figures");
  rate_take_counts(end_counts);
  if (window_ns <= 0.0 || rate_eg_cycles == 0) fail("rate: the window or the egress probe cannot be read");
  for (int port = 0; port < 2; port++)
    if (rate_pk_cycles[port] == 0 || rate_link_cycles[port] == 0 || rate_max_fifo_words[port] < 0
        || rate_max_events[port] < 0 || rate_max_line_frames[port] < 0)
      fail($sformatf("rate: the probes of port %0d cannot be read", port));
  if (rate_max_replay_words < 0 || rate_max_cpl_frames < 0) fail("rate: the egress fill probes cannot be read");

  note($sformatf("rate: window %.1f to %.1f us, %.1f us", rate_window_start / US, rate_window_end / US,
                 window_ns / 1000.0));
  for (int port = 0; port < 2; port++) begin
    longint dropped = end_counts[$sformatf("dropped%0d", port)] - start_counts[$sformatf("dropped%0d", port)];
    longint drop_ops = end_counts[$sformatf("drops%0d", port)] - start_counts[$sformatf("drops%0d", port)];
    longint room = end_counts[$sformatf("room%0d", port)] - start_counts[$sformatf("room%0d", port)];
    longint crc = end_counts[$sformatf("crc%0d", port)] - start_counts[$sformatf("crc%0d", port)];
    longint cut = end_counts[$sformatf("cut%0d", port)] - start_counts[$sformatf("cut%0d", port)];
    longint lost = port == 0 ? engine0.packets_lost : engine1.packets_lost;
    longint failures = end_counts[$sformatf("admitfail%0d", port)] - start_counts[$sformatf("admitfail%0d", port)]
                     + end_counts[$sformatf("writerfail%0d", port)] - start_counts[$sformatf("writerfail%0d", port)];

    longint takes = 0;

    foreach (rate_writer_takes[port][s]) takes += rate_writer_takes[port][s];
    offered[port] = rate_offered_bytes(port) * 8.0 / window_ns;
    delivered[port] = rate_delivered_bytes(port) * 8.0 / window_ns;
    note($sformatf("rate: port %0d payload offered %.4f Gb/s delivered %.4f Gb/s", port, offered[port],
                   delivered[port]));
    note($sformatf("rate: port %0d packer line interface busy %.1f %% stalled by egress %.1f %% streaming %.1f %%",
                   port, percent(rate_line_busy[port], rate_pk_cycles[port]),
                   percent(rate_line_stalled[port], rate_pk_cycles[port]),
                   percent(rate_streaming[port], rate_pk_cycles[port])));
    note($sformatf("rate: port %0d pause %.2f %% of the window (%.1f us), %.2f %% of the run (%.1f us)", port,
                   percent(rate_pause_cycles[port], rate_link_cycles[port]),
                   rate_pause_cycles[port] * 6.667e-3,
                   percent(rate_pause_cycles_all[port], rate_link_cycles_all[port]),
                   rate_pause_cycles_all[port] * 6.667e-3));
    begin
      longint pause_counted = rate_close_counts[$sformatf("pause%0d", port)] - rate_open_counts[$sformatf("pause%0d", port)];
      real    counter_us;
      real    probe_us = rate_pause_cycles[port] * 6.667e-3;
      real    slack_us = 0.002 * probe_us + (3 * rate_pause_rises[port] + 6) * PACKER_CYCLE_PS / US;

      if (planted_note("pause_count")) pause_counted = 0;
      counter_us = pause_counted * PACKER_CYCLE_PS / US;

      // Hold the counter to the pause probe within three packer cycles a pause and at each end of
      // the window, and 0.2 % for the clock offsets, because the probe counts link cycles of
      // nominal length.
      note($sformatf("rate: port %0d pause counter %.1f us (%0d packer cycles), testbench %.1f us in %0d pauses",
                     port, counter_us, pause_counted, probe_us, rate_pause_rises[port]));
      if (rate_pause_cycles[port] != 0 && pause_counted == 0)
        fail($sformatf("rate: port %0d paused %.1f us and its pause counter did not move", port, probe_us));
      if (counter_us > probe_us + slack_us || counter_us < probe_us - slack_us)
        fail($sformatf("rate: port %0d pause counter %.1f us against %.1f us seen by the testbench", port,
                       counter_us, probe_us));
    end
    begin
      longint full = rate_close_counts[$sformatf("full%0d", port)] - rate_open_counts[$sformatf("full%0d", port)];
      longint padded = rate_close_counts[$sformatf("padded%0d", port)]
                     - rate_open_counts[$sformatf("padded%0d", port)];

      note($sformatf("rate: port %0d line closes %.3f a us, full %.3f padded %.3f", port,
                     (full + padded) * 1000.0 / window_ns, full * 1000.0 / window_ns, padded * 1000.0 / window_ns));
      if (rate_trickle_every[port] > 0.0) begin
        int  rings = rate_trickle_rings[port];
        real trickle_rate = rate_trickle_sent[port] * 1000.0 / window_ns;
        real padded_rate = padded * 1000.0 / window_ns;

        // each trickle completion must leave in a padded line of its own, or the load is not built
        note($sformatf("rate: port %0d trickle completions %.3f a us on %0d rings, padded lines %.3f a us, a padded line every %.1f us a ring against a ring timer of %.1f us",
                       port, trickle_rate, rings, padded_rate, padded_rate > 0.0 ? rings / padded_rate : -1.0,
                       board.settings.ring_timer_ticks * TICK_PS / US));
        // Beyond the padded-line budget the bucket sets the rate, which rate_budget_report checks.
        if (padded_rate < 0.95 * trickle_rate && !rate_budget_bound(window_ns))
          fail($sformatf("rate: port %0d padded %.3f lines a us for %.3f trickle completions a us", port, padded_rate,
                         trickle_rate));
      end
    end
    note($sformatf("rate: port %0d drops admission %0d packer %0d ingress room %0d crc %0d cut %0d engine %0d",
                   port, dropped, drop_ops, room, crc, cut, lost));
    note($sformatf("rate: port %0d accepted %0d packets, flushed tails %0d, padded ring lines %0d, held expiries %0d",
                   port,
                   end_counts[$sformatf("accepted%0d", port)] - start_counts[$sformatf("accepted%0d", port)],
                   end_counts[$sformatf("tails%0d", port)] - start_counts[$sformatf("tails%0d", port)],
                   end_counts[$sformatf("padded%0d", port)] - start_counts[$sformatf("padded%0d", port)],
                   end_counts[$sformatf("held%0d", port)] - start_counts[$sformatf("held%0d", port)]));
    note($sformatf("rate: port %0d completion writer commands a us: reserve %.2f place %.2f line %.2f accept %.2f scan due %.2f scan %.2f other %.2f, issue busy %.1f %%, released head waiting %.1f %%",
                   port, rate_writer_takes[port][1] * 1000.0 / window_ns, rate_writer_takes[port][7] * 1000.0 / window_ns,
                   rate_writer_takes[port][3] * 1000.0 / window_ns, rate_writer_takes[port][8] * 1000.0 / window_ns,
                   rate_writer_takes[port][5] * 1000.0 / window_ns, rate_writer_takes[port][9] * 1000.0 / window_ns,
                   (rate_writer_takes[port][0] + rate_writer_takes[port][2] + rate_writer_takes[port][4]
                    + rate_writer_takes[port][6]) * 1000.0 / window_ns,
                   percent(2 * takes, rate_pk_cycles[port]),
                   percent(rate_writer_waiting[port], rate_pk_cycles[port])));
    note($sformatf("rate: port %0d completion writer cycles with an event and no place: head not released %.1f %%, head settling %.1f %%, issue slot taken %.1f %%, no free line buffer %.1f %%, placement in flight %.1f %%, row hazard %.1f %%, other command %.1f %%",
                   port, percent(rate_writer_blocked[port][0], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][1], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][2], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][3], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][4], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][5], rate_pk_cycles[port]),
                   percent(rate_writer_blocked[port][6], rate_pk_cycles[port])));
    note($sformatf("rate: port %0d fill packet FIFO %0d of %0d words, descriptors %0d of 256, line FIFO %0d of %0d frames, completion events %0d of %0d, packer completions %0d of 16, ring lines %0d of 15, ops in flight %0d of 4",
                   port, rate_max_fifo_words[port], RATE_FIFO_WORDS, rate_max_descriptors[port],
                   rate_max_line_frames[port], RATE_LINE_FRAMES, rate_max_events[port], RATE_EVENTS,
                   rate_max_cpl_queue[port], rate_max_ring_lines[port], rate_max_in_flight[port]));
    lost_total += dropped + drop_ops + room + crc + cut + lost;
    if (failures != 0) fail($sformatf("rate: port %0d internal check failures %0d", port, failures));
  end
  note($sformatf("rate: egress load %.1f %% (derived %.1f %% at 64 bytes with full completion lines, baseline %.1f %%), trailers %.1f %%, replayed %.1f %%, held for credit %.1f %%",
                 percent(rate_eg_busy, rate_eg_cycles), rate_derived_load(), rate_baseline_load(),
                 percent(rate_eg_trailers, rate_eg_cycles),
                 percent(rate_eg_replayed, rate_eg_cycles), percent(rate_eg_credit_held, rate_eg_cycles)));
  note($sformatf("rate: egress frames a us: lines 0 %.2f, lines 1 %.2f, completion lines %.2f, control %.2f",
                 rate_eg_frames[0] * 1000.0 / window_ns, rate_eg_frames[1] * 1000.0 / window_ns,
                 rate_eg_frames[2] * 1000.0 / window_ns, (rate_eg_frames[3] + rate_eg_frames[4]) * 1000.0 / window_ns));
  begin
    int irq_in_window = 0;
    int cpl_lines = board.cpl_frames[0].size() + board.cpl_frames[1].size();

    foreach (board.irq_frames[i])
      if (board.irq_frames[i].t_sent >= rate_window_start && board.irq_frames[i].t_sent < rate_window_end)
        irq_in_window++;
    note($sformatf("rate: interrupts %.3f a us in the window (%0d frames), %0d in the run, completion lines %0d",
                   irq_in_window * 1000.0 / window_ns, irq_in_window, board.irq_frames.size(), cpl_lines));

    // the ring timer floor counts one interrupt per completion line at most
    if (board.irq_frames.size() > cpl_lines)
      fail($sformatf("rate: %0d interrupts for %0d completion lines", board.irq_frames.size(), cpl_lines));
  end
  note($sformatf("rate: fill completion line FIFO %0d of %0d frames, replay buffer %0d of %0d words, link packets %0d of 61, replays %0d",
                 rate_max_cpl_frames, RATE_LINE_FRAMES, rate_max_replay_words, RATE_REPLAY_WORDS, rate_max_records,
                 end_counts["replays"] - start_counts["replays"]));

  rate_budget_report(window_ns);

  // judge the figures
  if (lost_total != 0) fail($sformatf("rate: %0d packets dropped or lost, none allowed", lost_total));
  for (int port = 0; port < 2; port++) begin
    if (rate_expect_pause) begin
      if (rate_pause_cycles[port] == 0) fail($sformatf("rate: port %0d never paused", port));
    end else begin
      real required;

      // hold the port to the rate for the time it was not paused by a long packet
      required = RATE_REQUIRED_GBPS * (1.0 - real'(rate_pause_cycles[port]) / real'(rate_link_cycles[port]));
      if (offered[port] < required * 0.999)
        fail($sformatf("rate: port %0d offered %.4f Gb/s, below %.3f Gb/s", port, offered[port], required));
      if (delivered[port] < required * 0.99)
        fail($sformatf("rate: port %0d delivered %.4f Gb/s, below %.3f Gb/s", port, delivered[port], required));
      if (rate_pause_unexplained[port] != 0)
        fail($sformatf("rate: port %0d paused for %.1f us with no packet above %0d bytes in flight", port,
                       rate_pause_unexplained[port] * 6.667e-3, RATE_PAUSE_BYTES));
    end
  end
endfunction

function automatic int rate_packets(int standard);
  int packets;
  if (!$value$plusargs("rate_packets=%d", packets)) packets = standard;
  return packets;
endfunction

// same-queue bursts, one queue and one ring a port
task automatic rate_burst(int length);
  rate_completion_size();
  bring_up();
  rate_setup('{1, 1}, '{1, 1}, 15, 1278, 64);
  rate_traffic_run(rate_packets(20000), '{1, 1}, length, 1);
endtask

// every queue of both ports drawn at random, 256 rings at release 1.1's ring timer floor unless
// +ring_timer sets another
// The timeout of 4,000 ticks flushes a tail only where its queue waits about 440 us for
// its next packet, a few percent of the packets at this spread.
task automatic rate_spread(int length);
  int ring_timer;
  rate_completion_size();
  if (!$value$plusargs("ring_timer=%d", ring_timer)) ring_timer = ring_timer_floor(2 * RINGS, wide_completions);
  bring_up();
  rate_setup('{QUEUES, QUEUES}, '{RINGS, RINGS}, 12, 4000, ring_timer);
  rate_traffic_run(rate_packets(20000), '{QUEUES, QUEUES}, length, 0);
endtask

// Mixed sizes over 32 queues a port, which crosses a page end every 37 packets or so. The ring
// timer of 64 ticks is raised to the floor for 16 rings where that is higher (120 ticks with
// 16-byte entries).
task automatic rate_mix();
  int floor;
  rate_completion_size();
  floor = ring_timer_floor(16, wide_completions);
  bring_up();
  rate_setup('{32, 32}, '{8, 8}, 15, 3000, floor > 64 ? floor : 64);
  rate_traffic_run(rate_packets(20000), '{32, 32}, 0, 0);
endtask

// 65-byte packets in turn over all queues of a port at the smallest timeout
// Each tail is flushed before its queue comes round again, so every packet costs two
// line frames and the egress cannot carry both ports at 3 Gb/s. Pause must hold the
// ports back with nothing dropped.
task automatic rate_partial();
  rate_expect_pause = 1;
  rate_completion_size();
  bring_up();
  rate_setup('{QUEUES, QUEUES}, '{4, 4}, 15, 1278, 64);
  rate_traffic_run(rate_packets(20000), '{QUEUES, QUEUES}, 65, 1);
endtask

// Padded lines at the ring timer floor. On each port queue 0 on ring 0 takes most packets and
// fills whole lines, while queues 1 to 127, one to a ring, take a share of the packets in turn.
// A trickle ring pads one line a period only if its next completion comes after the writer has
// padded the expired line, so the share spaces each trickle ring's completions by the ring timer
// and RATE_EXPIRY_US together. At 704 ticks (112.6 us) and 5.86 M packets/s a port that is one
// packet in 5.9 for 127 rings. With +one_port, port 0 carries
// rings 0 to 127 at the floor for 129 active rings (355 ticks, 56.8 us, one packet in 3.3), and
// port 1 sends every packet to its ring 0. Rings of 32,768 entries keep ring 0 from filling,
// because the rate runs never write a ring head. +ring_timer=N sets a longer ring timer and
// +trickle_every=N another share.
task automatic rate_padded();
  bit  one_port = $test$plusargs("one_port");
  int  rings [2];
  int  ring_timer;
  real gbps;
  real every;
  real per_us;

  rate_completion_size();
  rings[0] = RINGS;
  rings[1] = one_port ? 1 : RINGS;
  if (!$value$plusargs("ring_timer=%d", ring_timer))
    ring_timer = ring_timer_floor(rings[0] + rings[1], wide_completions);
  if (!$value$plusargs("rate_gbps=%f", gbps)) gbps = RATE_REQUIRED_GBPS;
  per_us = gbps * 1000.0 / (8 * 64);

  // space each trickle ring's completions by the ring timer and the time to pad an expired line
  if (!$value$plusargs("trickle_every=%f", every))
    every = (ring_timer * TICK_PS / US + RATE_EXPIRY_US) * per_us / (RINGS - 1);
  for (int port = 0; port < 2; port++)
    if (rings[port] > 1) begin
      rate_trickle_every[port] = every;
      rate_trickle_rings[port] = rings[port] - 1;
    end
  note($sformatf("rate: padded lines on %s, ring timer %0d ticks (%.1f us), one packet in %.2f to a trickle ring, a completion every %.1f us on each of %0d trickle rings a port",
                 one_port ? "port 0" : "both ports", ring_timer, ring_timer * TICK_PS / US, every,
                 every * (RINGS - 1) / per_us, RINGS - 1));

  bring_up();
  rate_setup(rings, rings, 15, 4000, ring_timer);
  rate_traffic_run(rate_packets(20000), rings, 64, 0);
endtask

// test table
`RXP_TEST("rate_burst_64", rate_burst(64))
`RXP_TEST("rate_burst_65", rate_burst(65))
`RXP_TEST("rate_spread_64", rate_spread(64))
`RXP_TEST("rate_spread_65", rate_spread(65))
`RXP_TEST("rate_mix", rate_mix())
`RXP_TEST("rate_partial_pause", rate_partial())
`RXP_TEST("rate_padded", rate_padded())
