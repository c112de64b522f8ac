// Completion latency and the padded-line budget at full rate

// middle value and largest value of a list of times, in us
function automatic real median_us(real values [$]);
  real sorted [$] = values;
  sorted.sort();
  if (sorted.size() == 0) return -1.0;
  return sorted.size() % 2 ? sorted[sorted.size() / 2] : (sorted[sorted.size() / 2 - 1] + sorted[sorted.size() / 2]) / 2.0;
endfunction

function automatic real most_us(real values [$]);
  real most = -1.0;
  foreach (values[i]) if (values[i] > most) most = values[i];
  return most;
endfunction

function automatic int active_rings();
  int count = 0;
  for (int ring = 0; ring < 2 * RINGS; ring++) count += board.settings.ring_log2[ring] != 0;
  return count;
endfunction

// the specification's longest wait of a completion line in the egress while each port carries
// 3 Gb/s of 64-byte packets (Derivations, Completion line wait in the egress)
localparam real EGRESS_WAIT_US = 45.0;

bit latency_load_on = 0;

// keep a port at 3 Gb/s of 64-byte packets over its busy queues until the load is switched off
task automatic latency_load(int port, int queues);
  int i = 0;
  while (latency_load_on) begin
    while (pending_count(port) >= 64 && latency_load_on) wait_us(0.5);
    void'(send(port, i % queues, 64));
    i++;
  end
endtask

// Lone 64-byte packets on a quiet ring of each port, on an idle card or with +load beside
// 3 Gb/s of 64-byte packets a port on its busy rings (+busy_rings, 4 a port unless set, four
// queues each). +ring_timer sets the ring timer, 6 ticks unless set, and +wide 16-byte entries.
task automatic latency_lone();
  bit       load = $test$plusargs("load");
  int       ring_timer;
  int       count;
  int       busy_rings;
  int       quiet_ring;
  int       quiet_queue = QUEUES - 1;
  int       rings;
  real      spacing_us;
  real      bar_us;
  real      to_line [$];
  real      to_irq [$];
  real      share [$];
  real      to_pad [$];
  real      from_pad [$];
  int       misses = 0;
  string    card = "idle card";
  tb_packet lone [2][$];

  if (!$value$plusargs("ring_timer=%d", ring_timer)) ring_timer = RING_TIMER_MIN;
  if (!$value$plusargs("latency_packets=%d", count)) count = 20;
  if (!$value$plusargs("busy_rings=%d", busy_rings)) busy_rings = 4;
  rate_completion_size();
  quiet_ring = busy_rings;
  bring_up();
  lowload_begin();
  set_globals(14, 4000, ring_timer, 1, 64);
  for (int port = 0; port < 2; port++) begin
    if (load) setup_quiet_rings(port, 0, busy_rings, 15, 0, 2);
    setup_ring(port * RINGS + quiet_ring, 10);
    setup_queue(port * QUEUES + quiet_queue, 1, quiet_ring, 0);
    post_pages(port * QUEUES + quiet_queue, 2);
  end

  // four queues on each busy ring, each posted again as its pages fill
  if (load)
    for (int port = 0; port < 2; port++)
      for (int q = busy_rings; q < 4 * busy_rings; q++) begin
        setup_queue(port * QUEUES + q, 1, q % busy_rings, 0);
        post_pages(port * QUEUES + q, 2);
      end
  if (load)
    for (int port = 0; port < 2; port++)
      for (int q = 0; q < 4 * busy_rings; q++) bridge.auto_post[port * QUEUES + q] = 1;
  wait_posts_acked(3000.0 * US);
  rings = active_rings();
  spacing_us = ring_timer * TICK_PS / US + token_wait_us(rings, wide_completions) + 5.0;
  bar_us = ring_timer * TICK_PS / US + (load ? token_wait_us(rings, wide_completions) + EGRESS_WAIT_US : IDLE_WRITER_US);
  if (load) card = "3 Gb/s a port on the busy rings";
  note($sformatf("latency: %0d lone packets a port, ring timer %0d ticks (%.2f us), %0d-byte completions, %s, %0d active rings, a packet every %.1f us",
                 count, ring_timer, ring_timer * TICK_PS / US, wide_completions ? 16 : 8, card, rings, spacing_us));

  // start the load and let it settle
  if (load) begin
    latency_load_on = 1;
    engine0.pace_gbps = 3.0 * (1.0 + engine0.ppm * 1.0e-6);
    engine1.pace_gbps = 3.0 * (1.0 + engine1.ppm * 1.0e-6);
    fork
      latency_load(0, 4 * busy_rings);
      latency_load(1, 4 * busy_rings);
    join_none
    wait_us(50.0);
  end

  // one lone packet a port at a time, far enough apart that each pads alone
  for (int i = 0; i < count; i++) begin
    for (int port = 0; port < 2; port++) lone[port].push_back(send(port, quiet_queue, 64));
    wait_us(spacing_us + 0.173 * (i % 7));
    if (i % 5 == 4) note($sformatf("latency: %0d of %0d lone packets a port sent", i + 1, count));
  end
  latency_load_on = 0;
  engine0.pace_gbps = 0.0;
  engine1.pace_gbps = 0.0;
  drain(60000.0 * US);

  // time each lone packet from its last word at the ingress pins
  begin_check("lone packet latency");
  for (int port = 0; port < 2; port++)
    foreach (lone[port][k]) begin
      lone_times times;
      if (!trace_lone(lone[port][k], port * RINGS + quiet_ring, k, times) || times.t_irq < 0) begin
        fail($sformatf("latency: packet %0d, its line, completion line, release or interrupt was not seen",
                       lone[port][k].id));
        continue;
      end
      // the padding of the quiet line splits the share between the writer and the egress
      foreach (close_time[port][i])
        if (close_ring[port][i] == quiet_ring && close_time[port][i] > times.t_release) begin
          to_pad.push_back((close_time[port][i] - times.t_release) / US);
          from_pad.push_back((times.t_line - close_time[port][i]) / US);
          // the writer's own part ends at the padding, within the ring timer and the token wait
          if (load && (close_time[port][i] - times.t_release) / US > ring_timer * TICK_PS / US
                      + token_wait_us(rings, wide_completions))
            fail($sformatf("latency: packet %0d padded %.2f us after its release, beyond %.2f us", lone[port][k].id,
                           (close_time[port][i] - times.t_release) / US,
                           ring_timer * TICK_PS / US + token_wait_us(rings, wide_completions)));
          break;
        end
      to_line.push_back((times.t_line - times.t_last_word) / US);
      to_irq.push_back((times.t_irq - times.t_last_word) / US);
      share.push_back((times.t_line - times.t_release) / US);
      if ((times.t_line - times.t_release) / US > bar_us) begin
        misses++;
        fail($sformatf("latency: packet %0d, writer's share %.2f us, above the bar of %.2f us", lone[port][k].id,
                       (times.t_line - times.t_release) / US, bar_us));
      end
    end
  note($sformatf("latency: last word to completion line median %.2f us most %.2f us", median_us(to_line),
                 most_us(to_line)));
  note($sformatf("latency: last word to interrupt median %.2f us most %.2f us", median_us(to_irq), most_us(to_irq)));
  note($sformatf("latency: writer share median %.2f us most %.2f us, bar %.2f us, %0d of %0d above it",
                 median_us(share), most_us(share), bar_us, misses, share.size()));
  note($sformatf("latency: release to padding median %.2f us most %.2f us, padding to line median %.2f us most %.2f us",
                 median_us(to_pad), most_us(to_pad), median_us(from_pad), most_us(from_pad)));
  for (int port = 0; port < 2; port++) begin
    string counts = "";
    for (int ring = 0; ring <= quiet_ring; ring++) begin
      int pads = 0;
      foreach (close_time[port][i]) pads += close_padded[port][i] && close_ring[port][i] == ring;
      counts = {counts, $sformatf(" %0d", pads)};
    end
    note($sformatf("latency: port %0d lines padded on rings 0 to %0d:%s, %0d tokens granted and %0d returned", port,
                   quiet_ring, counts, bucket_grants[port], bucket_returns[port]));
  end
  if (share.size() != 2 * count) fail($sformatf("latency: %0d of %0d lone packets timed", share.size(), 2 * count));
  lowload_end();
endtask

// ---------------------------------------------------------------- figures of the rate runs

// age of the oldest completion in each completion line sent inside the window, from the ACK that
// released it, for runs whose packets each fill exactly one line
int      oldest_port, oldest_ring;
realtime oldest_released, oldest_sent;

function automatic real oldest_completion_age(output bit measured);
  real oldest = 0.0;
  measured = 1;
  for (int port = 0; port < 2; port++) begin
    int       line_of_packet [$];
    int       cursor [int];
    int       queue_lines [int][$];
    int       admitted = 0;

    // the packer sends the lines of one-line packets in the order of their ops
    foreach (board.committed[port][i]) begin
      tb_packet packet = board.committed[port][i];
      if (!packet.admitted) continue;
      if (packet.length != 64 || admitted >= board.line_frames[port].size()
          || int'(board.line_frames[port][admitted].header[63:53]) != packet.host_queue()) begin
        measured = 0;
        return 0.0;
      end
      queue_lines[packet.host_queue()].push_back(admitted);
      admitted++;
    end

    // the k-th entry of a queue is its k-th admitted packet
    foreach (board.cpl_frames[port][i]) begin
      eg_frame f = board.cpl_frames[port][i];
      realtime released = -1;
      for (int slot = 0; slot < line_entries(); slot++) begin
        logic [63:0] entry = line_entry(f, slot);
        int          host_queue = port * QUEUES + int'(entry[39:30]);
        int          index;
        realtime     t_ack;
        if (!entry[63]) continue;
        index = cursor.exists(host_queue) ? cursor[host_queue] : 0;
        cursor[host_queue] = index + 1;
        if (!queue_lines.exists(host_queue) || index >= queue_lines[host_queue].size()) begin
          measured = 0;
          return 0.0;
        end
        t_ack = ack_taken(board.line_frames[port][queue_lines[host_queue][index]].link_number);
        if (t_ack >= 0 && (released < 0 || t_ack < released)) released = t_ack;
      end
      if (released >= 0 && f.t_sent >= rate_window_start && f.t_sent < rate_window_end
          && (f.t_sent - released) / US > oldest) begin
        oldest = (f.t_sent - released) / US;
        oldest_port = port;
        oldest_ring = int'(f.header[59:53]);
        oldest_released = released;
        oldest_sent = f.t_sent;
      end
    end
  end
  return oldest;
endfunction

// whether the trickle of both ports asks for more padded lines than nine tenths of the budget
function automatic bit rate_budget_bound(real window_ns);
  return (rate_trickle_sent[0] + rate_trickle_sent[1]) * 1000.0 / window_ns > 0.9 * budget_per_us(wide_completions);
endfunction

// start the probes that the budget figures need
function automatic void rate_budget_start();
  lowload_watch = 1;
  ack_log_on = 1;
endfunction

// Padded lines against the budget, and the oldest completion against its bound. +budget_checks
// holds a run to the bound and to a bucket kept busy when the trickle asks for more than it.
function automatic void rate_budget_report(real window_ns);
  int  rings = active_rings();
  int  padded = 0;
  real budget = budget_per_us(wide_completions);
  real bound_us = board.settings.ring_timer_ticks * TICK_PS / US + token_wait_us(rings, wide_completions)
                  + EGRESS_WAIT_US;
  real demand = (rate_trickle_sent[0] + rate_trickle_sent[1]) * 1000.0 / window_ns;
  real age;
  bit  measured;
  for (int port = 0; port < 2; port++)
    foreach (close_time[port][i])
      padded += close_padded[port][i] && close_time[port][i] >= rate_window_start && close_time[port][i] < rate_window_end;
  note($sformatf("rate: padded lines %.3f a us on both ports, budget %.3f a us (%.1f %%), trickle completions %.3f a us",
                 padded * 1000.0 / window_ns, budget, 100.0 * padded * 1000.0 / window_ns / budget, demand));
  if (padded > budget * window_ns / 1000.0 + BUCKET_DEPTH + 1)
    fail($sformatf("rate: %0d lines padded in %.1f us, the budget allows %.0f", padded, window_ns / 1000.0,
                   budget * window_ns / 1000.0 + BUCKET_DEPTH));
  if ($test$plusargs("budget_checks") && demand > 0.9 * budget && padded * 1000.0 / window_ns < 0.9 * budget)
    fail($sformatf("rate: %.3f padded lines a us with the trickle asking %.3f, the budget of %.3f not used",
                   padded * 1000.0 / window_ns, demand, budget));
  age = oldest_completion_age(measured);
  if (!measured) note("rate: oldest completion age not measured, the packets do not each fill one line");
  else begin
    note($sformatf("rate: oldest completion age %.2f us, bound %.2f us (ring timer %0d ticks and %0d rings)", age,
                   bound_us, board.settings.ring_timer_ticks, rings));
    // split the oldest completion's age at the close of its line
    begin
      realtime closed = -1;
      bit      line_padded = 0;
      foreach (close_time[oldest_port][i])
        if (close_ring[oldest_port][i] == oldest_ring && close_time[oldest_port][i] <= oldest_sent) begin
          closed = close_time[oldest_port][i];
          line_padded = close_padded[oldest_port][i];
        end
      note($sformatf("rate: oldest completion on port %0d ring %0d, release to %s line close %.2f us, close to link %.2f us",
                     oldest_port, oldest_ring, line_padded ? "padded" : "full", (closed - oldest_released) / US,
                     (oldest_sent - closed) / US));
    end
    if ($test$plusargs("budget_checks") && age > bound_us)
      fail($sformatf("rate: oldest completion %.2f us old, beyond the bound of %.2f us", age, bound_us));
  end
endfunction

// test table
`RXP_TEST("latency_lone", latency_lone())
