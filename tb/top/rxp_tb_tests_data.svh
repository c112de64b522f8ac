// Data-path edge tests: SECDED, admission edges, pause, clock loss

// ---------------------------------------------------------------- partial-line store errors

function automatic bit store_written(int port, int queue);
  if (port == 0) return dut.g_port[0].packer.wb_second && dut.g_port[0].packer.wb_queue == 10'(queue);
  return dut.g_port[1].packer.wb_second && dut.g_port[1].packer.wb_queue == 10'(queue);
endfunction

function automatic void flip_store_bit(int port, int queue, int bit_index);
  if (port == 0)
    dut.g_port[0].packer.store[queue][bit_index] = ~dut.g_port[0].packer.store[queue][bit_index];
  else
    dut.g_port[1].packer.store[queue][bit_index] = ~dut.g_port[1].packer.store[queue][bit_index];
endfunction

// wait for the write-back of a queue's tail into the store
task automatic wait_store_written(int port, int queue);
  realtime t0 = $realtime;
  while (!store_written(port, queue) && $realtime - t0 < 500.0 * US) @(posedge dut.clk_pk);
  if (!store_written(port, queue)) fail($sformatf("port %0d queue %0d: tail never written to the store", port, queue));
  @(posedge dut.clk_pk);
endtask

// keep the engines busy with whole-line packets, which need no store read and leave no tail
bit background_stop = 0;

task automatic background_whole_lines(int first_queue, int queues);
  while (!background_stop) begin
    if (engine0.pending.size() < 3) void'(send(0, first_queue + $urandom_range(0, queues - 1), 64 * $urandom_range(1, 16)));
    if (engine1.pending.size() < 3) void'(send(1, first_queue + $urandom_range(0, queues - 1), 64 * $urandom_range(1, 16)));
    wait_us(0.5);
  end
endtask

// One store error: a tail of 36 bytes is left at line 1 of the queue's first page, and its
// store entry is hit after the write-back. The next packet of the queue, or the flush when
// none follows, reads it back. Bytes 0 to 35 come from the store.
typedef struct {
  int  port;
  int  queue;
  bit  by_flush;
  int  word;
  int  bits [2];
  int  bit_count;
  bit  declare;
} store_error_t;

task automatic inject_store_error(store_error_t error);
  int          host_queue = error.port * QUEUES + error.queue;
  logic [41:0] line;
  logic [511:0] flips = '0;
  bit          reaches_host = 1;
  string       reader;

  void'(send(error.port, error.queue, 100));
  void'(send(error.port, 30, 128));
  wait_store_written(error.port, error.queue);
  for (int i = 0; i < error.bit_count; i++) begin
    flip_store_bit(error.port, error.queue, 72 * error.word + error.bits[i]);
    if (error.bits[i] < 64) flips[64 * error.word + error.bits[i]] = 1'b1;
    if (error.bits[i] < 64 && 8 * error.word + error.bits[i] / 8 >= 36) reaches_host = 0;
  end
  line = {board.posts[host_queue][0].pfn, 6'd0} + 42'd1;
  reader = error.by_flush ? "the flush" : "the next packet";
  note($sformatf("port %0d queue %0d: %0d store bits flipped in word %0d, line %h, read by %s",
                 error.port, error.queue, error.bit_count, error.word, line, reader));

  // an uncorrectable word below the tail's end reaches the host as read
  if (error.bit_count == 2 && reaches_host && flips != '0 && error.declare)
    board.expected_flips[line] = flips;
  if (!error.by_flush) void'(send(error.port, error.queue, 200));
endtask

task automatic test_secded();
  store_error_t errors [$];
  int expect_corrected [2] = '{0, 0};
  int expect_uncorrectable [2] = '{0, 0};
  logic [31:0] corrected_before [2];
  logic [31:0] uncorrectable_before [2];
  bit undeclared = $test$plusargs("secded_undeclared");
  int queues [12] = '{10, 11, 12, 13, 14, 15, 16, 20, 21, 22, 23, 30};

  bring_up();

  // flushes come 118 us after a tail, so every packet read happens first
  set_globals(14, 2000, 64);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) setup_ring(port * RINGS + ring, 12);
  for (int port = 0; port < 2; port++)
    foreach (queues[i]) begin
      setup_queue(port * QUEUES + queues[i], 1, queues[i] % 4, 0);
      post_pages(port * QUEUES + queues[i], 2);
    end
  wait_posts_acked();
  for (int port = 0; port < 2; port++) begin
    read_port_counter(port, 8, corrected_before[port]);
    read_port_counter(port, 9, uncorrectable_before[port]);
  end

  // single and double errors in data and check bits, read by a packet or a flush
  errors.push_back('{0, 14, 1, 0, '{63, 0}, 1, 1});
  errors.push_back('{0, 15, 1, 4, '{0, 9}, 2, 1});
  errors.push_back('{0, 16, 1, 7, '{3, 50}, 2, 1});
  errors.push_back('{1, 11, 1, 1, '{20, 33}, 2, 1});
  errors.push_back('{0, 10, 0, 1, '{17, 0}, 1, 1});
  errors.push_back('{0, 11, 0, 3, '{66, 0}, 1, 1});
  errors.push_back('{0, 12, 0, 2, '{5, 40}, 2, 1});
  errors.push_back('{0, 13, 0, 6, '{1, 70}, 2, 1});
  errors.push_back('{1, 10, 0, 0, '{7, 0}, 1, 1});
  if (undeclared) errors.push_back('{1, 12, 0, 3, '{2, 12}, 2, 0});

  fork
    background_whole_lines(20, 4);
  join_none
  foreach (errors[i]) begin
    inject_store_error(errors[i]);
    if (!errors[i].declare) continue;
    if (errors[i].bit_count == 1) expect_corrected[errors[i].port]++;
    else expect_uncorrectable[errors[i].port]++;
  end
  wait_us(20.0);
  background_stop = 1;
  drain();

  begin_check("store error counts");
  for (int port = 0; port < 2; port++) begin
    logic [31:0] corrected, uncorrectable;
    read_port_counter(port, 8, corrected);
    read_port_counter(port, 9, uncorrectable);
    note($sformatf("port %0d: %0d corrected and %0d uncorrectable words counted, %0d and %0d injected",
                   port, corrected - corrected_before[port], uncorrectable - uncorrectable_before[port],
                   expect_corrected[port], expect_uncorrectable[port]));
    if (corrected - corrected_before[port] != expect_corrected[port]
        || uncorrectable - uncorrectable_before[port] != expect_uncorrectable[port])
      fail($sformatf("port %0d: store error counts %0d and %0d, expected %0d and %0d", port,
                     corrected - corrected_before[port], uncorrectable - uncorrectable_before[port],
                     expect_corrected[port], expect_uncorrectable[port]));
  end
endtask

// ---------------------------------------------------------------- admission edges

// wait until a packet op of the queue with this length is taken by the packer
task automatic wait_op_taken(int port, int queue, int length);
  realtime t0 = $realtime;
  forever begin
    @(posedge dut.clk_pk);
    if (port == 0 && dut.g_port[0].pkt_op_valid && dut.g_port[0].pkt_op_ready
        && dut.g_port[0].pkt_op.queue == 10'(queue) && dut.g_port[0].pkt_op.length == 14'(length)) break;
    if (port == 1 && dut.g_port[1].pkt_op_valid && dut.g_port[1].pkt_op_ready
        && dut.g_port[1].pkt_op.queue == 10'(queue) && dut.g_port[1].pkt_op.length == 14'(length)) break;
    if ($realtime - t0 > 400.0 * US) begin
      fail($sformatf("port %0d: no packet op of queue %0d length %0d", port, queue, length));
      break;
    end
  end
endtask

// disable and enable a queue while its long packets stream through the packer
task automatic test_enable_in_flight();
  localparam int LONG = 9150;
  int      targets [2] = '{2, QUEUES + 1};
  realtime disable_request [2], disable_ack [2], enable_request [2], enable_ack [2];
  bit      never_disable = $test$plusargs("enable_never_disabled");
  string   action;

  bring_up();
  standard_setup(4);
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 2 == 0 ? 2 : (i / 2) % 2 * 3, i % 2 == 0 ? (i % 4 == 2 ? LONG : 333) : 200 + i));
    void'(send(1, i % 2 == 0 ? 1 : (i / 2) % 2 * 2, i % 2 == 0 ? (i % 4 == 2 ? LONG : 333) : 150 + i));
  end

  // each write is sent while a long packet of its queue has just started in the packer, and the
  // packet leaves a partial line that the timer must flush while the queue is disabled
  for (int phase = 0; phase < 2; phase++) begin
    for (int k = 0; k < 2; k++) begin
      wait_op_taken(k, targets[k] % QUEUES, LONG);
      write_register(REG_QUEUE_SELECT, targets[k]);
      if (phase == 0) disable_request[k] = $realtime;
      else enable_request[k] = $realtime;
      write_register(REG_QUEUE_CONFIG, {22'd0, 2'd0, 7'(targets[k] % QUEUES % 4), 1'(phase) | never_disable});
      if (phase == 0) disable_ack[k] = $realtime;
      else enable_ack[k] = $realtime;
      action = phase == 0 ? "disabled" : "enabled";
      note($sformatf("queue %0d %s, write ack %.2f us after the request", targets[k], action,
                     ($realtime - (phase == 0 ? disable_request[k] : enable_request[k])) / US));
      board.settings.queue_enable_time[targets[k]] = $realtime;
    end
    if (phase == 0) wait_us(40.0);
  end
  drain();

  begin_check("queue enable outcome");
  for (int k = 0; k < 2; k++) begin
    int must_drop = 0, either = 0, spanning = 0, flushed = 0;
    foreach (board.committed[k][i]) begin
      tb_packet p = board.committed[k][i];
      if (p.host_queue() != targets[k] || (!p.admitted && !p.dropped)) continue;
      if (p.t_op < disable_request[k]) begin
        if (p.dropped) fail($sformatf("queue %0d: packet %0d dropped before the disable write", targets[k], p.id));
        if (p.t_op <= disable_ack[k] && p.t_last_word >= disable_request[k] && p.admitted) spanning++;
      end else if (p.t_start >= disable_ack[k] + 1.0 * US && p.t_op < enable_request[k]) begin
        must_drop++;
        if (p.admitted) fail($sformatf("queue %0d: packet %0d admitted %.2f us after the disable ack",
                                       targets[k], p.id, (p.t_start - disable_ack[k]) / US));
      end else if (p.t_start >= enable_ack[k] + 1.0 * US) begin
        if (p.dropped) fail($sformatf("queue %0d: packet %0d dropped %.2f us after the enable ack",
                                      targets[k], p.id, (p.t_start - enable_ack[k]) / US));
      end else begin
        either++;
      end
    end
    foreach (board.line_frames[k][i]) begin
      eg_frame f = board.line_frames[k][i];
      if (f.kind == FRAME_TAIL && int'(f.header[63:53]) == targets[k]
          && f.t_first > disable_ack[k] && f.t_first < enable_request[k]) flushed++;
    end
    note($sformatf("queue %0d: %0d packets in flight across the disable, %0d dropped while disabled, %0d either way, %0d tails flushed while disabled",
                   targets[k], spanning, must_drop, either, flushed));
    if (spanning == 0) fail($sformatf("queue %0d: no packet of the queue was in the pipeline at the disable", targets[k]));
    if (must_drop == 0) fail($sformatf("queue %0d: no packet arrived while the queue was disabled", targets[k]));
    if (flushed == 0) fail($sformatf("queue %0d: its partial line was not flushed while the queue was disabled", targets[k]));
  end
endtask

// page posts that meet a packet crossing the page end, and a queue leaving a page exactly at its end
task automatic test_post_at_page_change();
  int posts_before [2];
  logic [31:0] taken_before [2], rejected_before [2];
  int accepted [2] = '{0, 0};
  int dropped [2] = '{0, 0};
  tb_packet crossing [2][$];

  bring_up();
  set_globals(14, 1278, 64);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) setup_ring(port * RINGS + ring, 12);
  for (int port = 0; port < 2; port++)
    for (int k = 0; k < 8; k++) begin
      setup_queue(port * QUEUES + 40 + k, 1, k % 4, 0);
      post_pages(port * QUEUES + 40 + k, 1, 0);
    end
  wait_posts_acked();
  for (int port = 0; port < 2; port++) begin
    read_port_counter(port, 2, taken_before[port]);
    read_port_counter(port, 3, rejected_before[port]);
  end
  if ($test$plusargs("post_extra")) bridge.post_page(40);

  // queues 40 to 45 cross the page end, 46 and 47 end exactly on it
  for (int port = 0; port < 2; port++)
    fork
      automatic int p = port;
      for (int k = 0; k < 8; k++) begin
        tb_packet last;
        int host_queue = p * QUEUES + 40 + k;
        for (int i = 0; i < 7; i++) void'(send(p, 40 + k, 2048));
        last = send(p, 40 + k, k < 6 ? 3000 : 2048);
        crossing[p].push_back(last);
        while (last.state == PKT_QUEUED) wait_us(0.05);
        wait_us(2.0 * (k % 6) + 0.4 * p);
        bridge.post_page(host_queue);
        for (int i = 0; i < 3; i++) void'(send(p, 40 + k, 700));
      end
    join_none
  wait_us(5.0);
  wait fork;
  wait_engines_idle();
  wait_posts_acked();
  drain();

  begin_check("page posts at a page change");
  for (int port = 0; port < 2; port++) begin
    logic [31:0] taken, rejected;
    foreach (crossing[port][i]) begin
      if (crossing[port][i].admitted) accepted[port]++;
      if (crossing[port][i].dropped) dropped[port]++;
    end
    read_port_counter(port, 2, taken);
    read_port_counter(port, 3, rejected);
    note($sformatf("port %0d: packets at the page end %0d accepted, %0d dropped; %0d posts taken, %0d rejected",
                   port, accepted[port], dropped[port], taken - taken_before[port], rejected - rejected_before[port]));
    if (taken - taken_before[port] != 8) fail($sformatf("port %0d: %0d page posts taken, 8 sent", port, taken - taken_before[port]));
    if (rejected != rejected_before[port]) fail($sformatf("port %0d: %0d page posts rejected", port, rejected - rejected_before[port]));
  end
endtask

// ---------------------------------------------------------------- pause

int unsigned fifo_peak [2] = '{0, 0};
realtime     pause_total [2] = '{0.0, 0.0};
realtime     pause_longest [2] = '{0.0, 0.0};
bit          fifo_watch = 0;

// track the packet FIFO fill and the time under pause while the link is up
task automatic watch_fifo(int port);
  realtime pause_start = -1;
  while (fifo_watch) begin
    int unsigned used;
    bit paused, ready;
    if (port == 0) begin
      @(posedge dut.clk_in[0]);
      used = dut.g_ingress[0].link.fifo.data_used;
      paused = in0_pause;
      ready = in0_link_ready;
    end else begin
      @(posedge dut.clk_in[1]);
      used = dut.g_ingress[1].link.fifo.data_used;
      paused = in1_pause;
      ready = in1_link_ready;
    end
    if (used > fifo_peak[port]) fifo_peak[port] = used;
    if (paused && ready && pause_start < 0) pause_start = $realtime;
    if ((!paused || !ready) && pause_start >= 0) begin
      pause_total[port] += $realtime - pause_start;
      if ($realtime - pause_start > pause_longest[port]) pause_longest[port] = $realtime - pause_start;
      pause_start = -1;
    end
  end
endtask

task automatic check_pause_run(logic [31:0] overflow_before [2], logic [31:0] drops_before [2]);
  begin_check("pause and FIFO room");
  for (int port = 0; port < 2; port++) begin
    logic [31:0] overflow, drops;
    read_unit_counter(port, 5, overflow);
    read_port_counter(port, 1, drops);
    note($sformatf("port %0d: paused for %.2f us in all, longest %.2f us; FIFO peak %0d words (%0d bytes) of %0d",
                   port, pause_total[port] / US, pause_longest[port] / US, fifo_peak[port], 8 * fifo_peak[port],
                   FIFO_WORDS));
    if (pause_total[port] == 0) fail($sformatf("port %0d: pause never raised", port));
    if (fifo_peak[port] >= FIFO_WORDS) fail($sformatf("port %0d: packet FIFO full", port));
    if (overflow != overflow_before[port])
      fail($sformatf("port %0d: %0d good packets lost for lack of FIFO room", port, overflow - overflow_before[port]));
    if (drops != drops_before[port])
      fail($sformatf("port %0d: %0d packets dropped by admission", port, drops - drops_before[port]));
  end
  if (engine0.packets_lost + engine1.packets_lost != 0)
    fail($sformatf("%0d packets lost on the ingress links", engine0.packets_lost + engine1.packets_lost));
endtask

// every packet leaves a partial line, on many queues at the full link rate of both ports
task automatic test_pause_partial_lines();
  logic [31:0] overflow_before [2], drops_before [2];
  bring_up();
  standard_setup(64);
  for (int port = 0; port < 2; port++) begin
    read_unit_counter(port, 5, overflow_before[port]);
    read_port_counter(port, 1, drops_before[port]);
  end
  fifo_watch = 1;
  fork
    watch_fifo(0);
    watch_fifo(1);
  join_none
  for (int i = 0; i < 1200; i++) begin
    void'(send(0, $urandom_range(0, 63), 64 * $urandom_range(1, 3) + $urandom_range(1, 63)));
    void'(send(1, $urandom_range(0, 63), 64 * $urandom_range(1, 3) + $urandom_range(1, 63)));
  end
  drain();
  fifo_watch = 0;
  check_pause_run(overflow_before, drops_before);
endtask

// 9,216-byte packets with the egress held without credit for a while
task automatic test_pause_jumbo();
  logic [31:0] overflow_before [2], drops_before [2];
  if ($test$plusargs("pause_ignored")) begin
    force engine0.pause = 1'b0;
    force engine1.pause = 1'b0;
  end
  bring_up();
  standard_setup(4);
  for (int port = 0; port < 2; port++) begin
    read_unit_counter(port, 5, overflow_before[port]);
    read_port_counter(port, 1, drops_before[port]);
  end
  fifo_watch = 1;
  fork
    watch_fifo(0);
    watch_fifo(1);
  join_none
  for (int i = 0; i < 24; i++) begin
    void'(send(0, i % 4, 9216));
    void'(send(1, (i + 1) % 4, 9216));
  end
  wait_us(60.0);
  note("egress credit held");
  bridge.credit_hold = 1;
  wait_us(60.0);
  bridge.credit_hold = 0;

  // the bridge model grants only when a link packet with frames arrives, so restart it
  bridge.grant(board.frames_accepted + bridge.credit_window);
  note("egress credit released");
  drain();
  fifo_watch = 0;
  check_pause_run(overflow_before, drops_before);
endtask

// ---------------------------------------------------------------- clock loss inside a packet

// A stop just after a toggle edge of the divided clock gives the longest time: 53.3 ns to the
// missing edge, up to 40 ns in the two-flop synchronizer, 10 cycles of gap and the reset register.
realtime loss_detect_limit = 0.28 * US;

// A packet whose CRC word is still inside the receiver when the clock stops is lost with the
// packet in progress, so the packet engine's view is corrected once the link is held in reset.
task automatic settle_last_commit(int port, realtime stopped);
  logic [31:0] committed;
  tb_packet    last;
  read_unit_counter(port, 0, committed);
  if (committed == board.committed[port].size()) return;
  last = board.committed[port][board.committed[port].size() - 1];
  if (committed + 1 == board.committed[port].size() && stopped - last.t_end < 0.1 * US) begin
    note($sformatf("ingress %0d: packet %0d, which ended %.3f us before the clock stopped, is discarded with it",
                   port, last.id, (stopped - last.t_end) / US));
    last.state = PKT_LOST;
    void'(board.committed[port].pop_back());
  end else begin
    fail($sformatf("ingress %0d: %0d packets committed, the packet engine sent %0d", port, committed,
                   board.committed[port].size()));
  end
endtask

// time from a stop of the link's clock to its reset, and from the clock's return to the release
task automatic measure_link_reset(int link, realtime stopped, output realtime detect);
  while (!dut.link_reset[link] && $realtime - stopped < 20.0 * US) #(1_000);
  detect = dut.link_reset[link] ? $realtime - stopped : -1;
  note($sformatf("link %0d: reset asserted %.3f us after the clock stopped", link, detect / US));
  if (detect < 0 || detect > 10.0 * US) fail($sformatf("link %0d: clock loss not detected within 10 us", link));
  else if (detect > loss_detect_limit)
    fail($sformatf("link %0d: clock loss detected after %.3f us, the limit is %.2f us", link, detect / US,
                   loss_detect_limit / US));
endtask

task automatic check_reset_release(int link, realtime returned);
  realtime released;
  while (dut.link_reset[link] && $realtime - returned < 40.0 * US) #(1_000);
  released = $realtime - returned;
  note($sformatf("link %0d: reset released %.3f us after the clock returned", link, released / US));
  if (released < 10.0 * US || released > 10.15 * US)
    fail($sformatf("link %0d: reset released %.3f us after the clock returned, expected 10.0 to 10.15 us",
                   link, released / US));
endtask

// stop an ingress clock in the header, the middle of the payload, just before the CRC word, or
// on the hash word of a three-word header
task automatic ingress_cut(int port, int point, bit hashed = 0);
  localparam int LENGTH = 4321;
  int          words = 3 + hashed + (LENGTH + 3) / 4;
  tb_packet    target;
  realtime     detect, returned, trained;
  logic [31:0] losses_before, losses, cut_before, cut_after, status;
  int          ops_at_return;
  int          trainings_before;
  real         gap_us = 12.0;

  bring_up();
  standard_setup(3);
  for (int i = 0; i < 40; i++) begin
    void'(send(0, i % 3, i % 5 == 0 ? 2048 : 200 + i));
    void'(send(1, i % 3, i % 5 == 0 ? 2048 : 180 + i));
  end
  read_register(REG_LINK_LOSSES + 16'(4 * port), losses_before);
  read_unit_counter(port, 7, cut_before);
  void'($value$plusargs("cut_us=%f", gap_us));
  engine0.cut_ps = gap_us * US;
  engine1.cut_ps = gap_us * US;

  target = send(port, 1, LENGTH, 0, 0, hashed);
  if (port == 0) begin
    engine0.cut_packet_id = target.id;
    engine0.cut_word = point == 0 ? 1 : point == 1 ? words / 2 : point == 2 ? words - 2 : 2;
    engine0.cut_request = 1;
    trainings_before = engine0.trainings;
    while (engine0.cut_time == 0) wait_us(0.01);
    measure_link_reset(0, engine0.cut_time, detect);
  end else begin
    engine1.cut_packet_id = target.id;
    engine1.cut_word = point == 0 ? 1 : point == 1 ? words / 2 : point == 2 ? words - 2 : 2;
    engine1.cut_request = 1;
    trainings_before = engine1.trainings;
    while (engine1.cut_time == 0) wait_us(0.01);
    measure_link_reset(1, engine1.cut_time, detect);
  end

  // the host sees the link held in reset while the clock is away
  read_register(REG_STATUS, status);
  if (status[8 + 2 * port +: 2] != 2'd0)
    fail($sformatf("ingress %0d: link state %0d while its clock is stopped", port, status[8 + 2 * port +: 2]));

  if (port == 0) begin
    while (!engine0.cut_done) wait_us(0.05);
    @(in0_clk);
  end else begin
    while (!engine1.cut_done) wait_us(0.05);
    @(in1_clk);
  end
  returned = $realtime;
  ops_at_return = board.ops_seen[port];
  check_reset_release(port, returned);
  settle_last_commit(port, port == 0 ? engine0.cut_time : engine1.cut_time);
  while (!(port == 0 ? in0_link_ready : in1_link_ready) && $realtime - returned < 300.0 * US) wait_us(0.1);
  trained = $realtime - returned;
  note($sformatf("ingress %0d: link ready %.1f us after the clock returned, with no register write", port, trained / US));
  if (!(port == 0 ? in0_link_ready : in1_link_ready)) fail($sformatf("ingress %0d did not retrain", port));

  for (int i = 0; i < 30; i++) begin
    void'(send(0, i % 3, 300 + i));
    void'(send(1, i % 3, 310 + i));
  end
  drain();

  begin_check("packet cut by a clock loss");
  read_register(REG_LINK_LOSSES + 16'(4 * port), losses);
  read_unit_counter(port, 7, cut_after);
  note($sformatf("ingress %0d: %0d loss counted, %0d packets cut short, %0d packet ops after the return",
                 port, losses - losses_before, cut_after - cut_before, board.ops_seen[port] - ops_at_return));
  if (losses - losses_before != 1) fail($sformatf("ingress %0d: %0d losses counted, expected 1", port, losses - losses_before));
  if (cut_after == cut_before) fail($sformatf("ingress %0d: the cut packet was not counted", port));
  if ((port == 0 ? engine0.trainings : engine1.trainings) == trainings_before)
    fail($sformatf("ingress %0d: the packet engine never saw link-ready fall", port));
  if (board.ops_seen[port] - ops_at_return < 30) fail($sformatf("ingress %0d: traffic did not resume", port));
  if (target.admitted || target.dropped) fail($sformatf("ingress %0d: the cut packet reached admission", port));
  foreach (board.cpl_frames[port][i])
    for (int slot = 0; slot < line_entries(); slot++) begin
      logic [63:0] entry = line_entry(board.cpl_frames[port][i], slot);
      if (entry[63] && entry[29:16] == 14'(LENGTH) && entry[39:30] == 10'd1)
        fail($sformatf("ingress %0d: completion %h for the cut packet", port, entry));
    end
endtask

// ---------------------------------------------------------------- clock stop just after a packet

// the link edge on which each ingress framer last took a CRC word
realtime framer_crc_time [2] = '{0.0, 0.0};

always @(posedge dut.g_ingress[0].link.ending) framer_crc_time[0] = $realtime;
always @(posedge dut.g_ingress[1].link.ending) framer_crc_time[1] = $realtime;

function automatic void request_stop(int port, int unsigned packet_id, real after_ps, real hold_ps);
  if (port == 0) begin
    engine0.stop_packet_id = packet_id;
    engine0.stop_after_ps = after_ps;
    engine0.stop_hold_ps = hold_ps;
    engine0.stop_done = 0;
    engine0.stop_request = 1;
  end else begin
    engine1.stop_packet_id = packet_id;
    engine1.stop_after_ps = after_ps;
    engine1.stop_hold_ps = hold_ps;
    engine1.stop_done = 0;
    engine1.stop_request = 1;
  end
endfunction

function automatic bit stop_finished(int port);
  return port == 0 ? engine0.stop_done : engine1.stop_done;
endfunction

// when the framer took the stopped packet's CRC word
function automatic string framer_take(int port);
  realtime crc_end = port == 0 ? engine0.stop_crc_end : engine1.stop_crc_end;
  realtime stopped = port == 0 ? engine0.stop_time : engine1.stop_time;
  if (framer_crc_time[port] < crc_end) return "framer never took the CRC word";
  if (framer_crc_time[port] > stopped) return "framer took the CRC word after the clock returned";
  return $sformatf("framer took the CRC word %.1f ns after its end", (framer_crc_time[port] - crc_end) / 1000.0);
endfunction

// true once the link is ready again and its packet engine has left training
function automatic bit link_in_traffic(int port, int trainings_before);
  if (port == 0) return in0_link_ready && !engine0.training && engine0.trainings > trainings_before;
  return in1_link_ready && !engine1.training && engine1.trainings > trainings_before;
endfunction

function automatic int completions_of(int port, int queue, int length);
  int count = 0;
  foreach (board.cpl_frames[port][i])
    for (int slot = 0; slot < line_entries(); slot++) begin
      logic [63:0] entry = line_entry(board.cpl_frames[port][i], slot);
      count += entry[63] && entry[29:16] == 14'(length) && entry[39:30] == 10'(queue);
    end
  return count;
endfunction

// Send lone packets on one port and stop its forwarded clock for 1 us at each time of a sweep
// after the end of the packet's CRC word. Every packet must be committed or counted as cut short,
// never both and never neither. The fate changes inside one link cycle, whose place moves with
// lane skew and with the word alignment of each training, so the full sweep steps by 1 ns from
// 28 to 48 ns. The narrow form takes 3 ns steps from 27 to 45 ns, which puts at least two stops
// inside any one-cycle window between 31 and 44 ns.
task automatic ingress_stop_sweep(int port, bit narrow = 0);
  localparam int QUEUE = 1;
  int          other = 1 - port;
  int          stops_ps [$];
  tb_packet    packets [$];
  string       outcomes [$];
  int          trainings;
  int          ops_before [2];
  logic [31:0] other_before [2];
  logic [31:0] other_after [2];
  logic [31:0] losses_before [2];
  logic [31:0] losses_after [2];
  string       summary;
  bit          seen_cut = 0;
  bit          seen_committed = 0;

  bring_up();
  standard_setup(3);
  if (narrow) begin
    for (int t = 27_000; t <= 45_000; t += 3_000) stops_ps.push_back(t);
  end else begin
    for (int t = 0; t < 28_000; t += 4_000) stops_ps.push_back(t);
    for (int t = 28_000; t <= 48_000; t += 1_000) stops_ps.push_back(t);
    stops_ps.push_back(51_000);
    stops_ps.push_back(55_000);
    stops_ps.push_back(60_000);
  end

  read_unit_counter(other, 0, other_before[0]);
  read_unit_counter(other, 7, other_before[1]);
  for (int link = 0; link < 2; link++) read_register(REG_LINK_LOSSES + 16'(4 * link), losses_before[link]);

  begin_check("packets stopped just after their CRC word");
  foreach (stops_ps[i]) begin
    tb_packet    target;
    logic [31:0] committed_before, cut_before, committed_after, cut_after;
    int          committed_rise, cut_rise;
    realtime     returned;
    string       taken;
    string       outcome;

    // read the counters, then send one packet and stop the clock after it
    read_unit_counter(port, 0, committed_before);
    read_unit_counter(port, 7, cut_before);
    trainings = port == 0 ? engine0.trainings : engine1.trainings;
    target = send(port, QUEUE, 64 + 7 * i, 0, 0, 0);
    request_stop(port, target.id, stops_ps[i], 1.0 * US);
    returned = $realtime;
    while (!stop_finished(port) && $realtime - returned < 20.0 * US) wait_us(0.1);
    if (!stop_finished(port)) begin
      fail($sformatf("ingress %0d: no clock stop within 20 us of sending packet %0d", port, target.id));
      break;
    end
    returned = $realtime;

    // wait for the retrained link
    while (!link_in_traffic(port, trainings) && $realtime - returned < 300.0 * US) wait_us(0.2);
    if (!link_in_traffic(port, trainings)) begin
      fail($sformatf("ingress %0d: link not back in traffic 300 us after the stop at %.1f ns", port, stops_ps[i] / 1000.0));
      break;
    end
    taken = framer_take(port);
    read_unit_counter(port, 0, committed_after);
    read_unit_counter(port, 7, cut_after);

    committed_rise = committed_after - committed_before;
    cut_rise = cut_after - cut_before;
    if (committed_rise == 1 && cut_rise == 0) outcome = "committed";
    else if (committed_rise == 0 && cut_rise == 1) outcome = "counted as cut";
    else if (committed_rise == 0 && cut_rise == 0) outcome = "neither";
    else outcome = $sformatf("committed %0d, cut %0d", committed_rise, cut_rise);
    note($sformatf("ingress %0d: stop %.1f ns after the CRC word of packet %0d (%0d bytes): %s, %s", port,
                   stops_ps[i] / 1000.0, target.id, target.length, outcome, taken));
    if (committed_rise + cut_rise != 1)
      fail($sformatf("ingress %0d: stop %.1f ns after the CRC word: counters 0 and 7 rose by %0d and %0d, expected 1 in all",
                     port, stops_ps[i] / 1000.0, committed_rise, cut_rise));

    // a packet that was not committed leaves the packet engine's list
    if (committed_rise == 0) begin
      int last = board.committed[port].size() - 1;
      if (last >= 0 && board.committed[port][last] == target) begin
        target.state = PKT_LOST;
        void'(board.committed[port].pop_back());
      end
    end
    packets.push_back(target);
    outcomes.push_back(outcome);
  end

  // the other port stays untouched
  read_unit_counter(other, 0, other_after[0]);
  read_unit_counter(other, 7, other_after[1]);
  for (int link = 0; link < 2; link++) read_register(REG_LINK_LOSSES + 16'(4 * link), losses_after[link]);
  note($sformatf("ingress %0d: %0d stops, %0d losses counted; ingress %0d counters 0 and 7 rose by %0d and %0d", port,
                 stops_ps.size(), losses_after[port] - losses_before[port], other, other_after[0] - other_before[0],
                 other_after[1] - other_before[1]));
  if (losses_after[port] - losses_before[port] != stops_ps.size())
    fail($sformatf("ingress %0d: %0d losses counted for %0d clock stops", port, losses_after[port] - losses_before[port],
                   stops_ps.size()));
  if (other_after[0] != other_before[0] || other_after[1] != other_before[1] || losses_after[other] != losses_before[other])
    fail($sformatf("ingress %0d: counters moved while the clock of ingress %0d was stopped", other, port));

  // resume traffic on both ports
  ops_before = board.ops_seen;
  for (int i = 0; i < 20; i++) begin
    void'(send(0, 2 * (i % 2), 100 + 9 * i));
    void'(send(1, 2 * (i % 2), 110 + 9 * i));
  end
  drain();
  for (int p = 0; p < 2; p++)
    if (board.ops_seen[p] - ops_before[p] != 20)
      fail($sformatf("ingress %0d: %0d of 20 packets delivered after the sweep", p, board.ops_seen[p] - ops_before[p]));

  // committed packets have a completion, packets counted as cut have none
  begin_check("completions of the stopped packets");
  foreach (packets[i]) begin
    int found = completions_of(port, QUEUE, packets[i].length);
    if (outcomes[i] == "committed" && (found == 0 || !packets[i].admitted))
      fail($sformatf("ingress %0d: packet %0d, committed at a stop %.1f ns after it, was not delivered", port,
                     packets[i].id, stops_ps[i] / 1000.0));
    if (outcomes[i] != "committed" && (found != 0 || packets[i].admitted || packets[i].dropped))
      fail($sformatf("ingress %0d: packet %0d, not committed at a stop %.1f ns after it, reached admission", port,
                     packets[i].id, stops_ps[i] / 1000.0));
  end

  // list the outcomes, the sweep must have crossed from cut to committed
  summary = "";
  foreach (packets[i]) begin
    summary = {summary, $sformatf(" %.1f:%s", stops_ps[i] / 1000.0, outcomes[i] == "committed" ? "C"
                                  : outcomes[i] == "counted as cut" ? "X" : "-")};
    seen_cut |= outcomes[i] == "counted as cut";
    seen_committed |= outcomes[i] == "committed";
  end
  note($sformatf("ingress %0d sweep (ns, C committed, X counted as cut, - neither):%s", port, summary));
  if (!seen_cut || !seen_committed)
    fail($sformatf("ingress %0d: the sweep did not reach both a cut and a committed packet", port));
endtask

// stop the return clock inside a page-post message
task automatic return_cut_post();
  realtime     detect, returned;
  logic [31:0] losses_before, losses;
  logic [31:0] taken_before [2], rejected_before [2];
  int          posts_before [2] = '{0, 0};
  int          posts_after [2] = '{0, 0};
  int          replays_before;
  int          cut_sequence;
  realtime     stopped;
  real         gap_us = 12.0;

  bring_up();
  standard_setup(3);
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 3, 300 + i));
    void'(send(1, i % 3, 300 + i));
  end
  for (int q = 200; q < 260; q++) setup_queue(q, 0, 0, 0);
  for (int q = QUEUES + 200; q < QUEUES + 230; q++) setup_queue(q, 0, 0, 0);
  read_register(REG_LINK_LOSSES + 16'd8, losses_before);
  for (int port = 0; port < 2; port++) begin
    read_port_counter(port, 2, taken_before[port]);
    read_port_counter(port, 3, rejected_before[port]);
  end
  foreach (board.posts[q]) posts_before[q / QUEUES] += board.posts[q].size();
  replays_before = bridge.return_replays;

  for (int q = 200; q < 260; q++) post_pages(q, 2, 0);
  for (int q = QUEUES + 200; q < QUEUES + 230; q++) post_pages(q, 2, 0);

  // stop the clock once a post is on the wire, three bytes into its slot
  while (!(bridge.message_index == 3 && bridge.message_bytes[0] == MSG_PAGE_POST)) @(ret_clk);
  cut_sequence = bridge.message_bytes[1];
  void'($value$plusargs("cut_us=%f", gap_us));
  bridge.ret_gap_ps = gap_us * US;
  bridge.ret_gap_slip_bits = 0;
  bridge.ret_gap_request = 1;
  wait (bridge.ret_gap_done);
  stopped = $realtime;
  note($sformatf("return clock stopped inside the page post with sequence number %0d", cut_sequence));
  measure_link_reset(2, stopped, detect);
  @(ret_clk);
  returned = $realtime;
  check_reset_release(2, returned);
  while (!ret_link_ready && $realtime - returned < 300.0 * US) wait_us(0.1);
  note($sformatf("return link ready %.1f us after the clock returned, with no register write", ($realtime - returned) / US));

  wait_posts_acked();
  drain();

  begin_check("message cut by a clock loss");
  read_register(REG_LINK_LOSSES + 16'd8, losses);
  foreach (board.posts[q]) posts_after[q / QUEUES] += board.posts[q].size();
  note($sformatf("return link: %0d loss counted, %0d bridge replays", losses - losses_before,
                 bridge.return_replays - replays_before));
  if (losses - losses_before != 1) fail($sformatf("return link: %0d losses counted, expected 1", losses - losses_before));
  if (bridge.return_replays == replays_before) fail("return link: the bridge never resent the cut message");
  for (int port = 0; port < 2; port++) begin
    logic [31:0] taken, rejected;
    read_port_counter(port, 2, taken);
    read_port_counter(port, 3, rejected);
    note($sformatf("port %0d: %0d posts sent, %0d taken, %0d rejected", port, posts_after[port] - posts_before[port],
                   taken - taken_before[port], rejected - rejected_before[port]));
    if (taken - taken_before[port] != posts_after[port] - posts_before[port])
      fail($sformatf("port %0d: %0d posts taken, %0d sent", port, taken - taken_before[port],
                     posts_after[port] - posts_before[port]));
    if (rejected != rejected_before[port]) fail($sformatf("port %0d: posts rejected", port));
  end
endtask

// test table
`RXP_TEST("secded", test_secded())
`RXP_TEST("secded_undeclared", test_secded())
`RXP_TEST("enable_in_flight", test_enable_in_flight())
`RXP_TEST("enable_never_disabled", test_enable_in_flight())
`RXP_TEST("post_at_page_change", test_post_at_page_change())
`RXP_TEST("post_at_page_change_extra", test_post_at_page_change())
`RXP_TEST("pause_partial_lines", test_pause_partial_lines())
`RXP_TEST("pause_jumbo", test_pause_jumbo())
`RXP_TEST("pause_jumbo_ignored", test_pause_jumbo())
`RXP_TEST("ingress0_cut_header", ingress_cut(0, 0))
`RXP_TEST("ingress0_cut_payload", ingress_cut(0, 1))
`RXP_TEST("ingress0_cut_before_crc", ingress_cut(0, 2))
`RXP_TEST("ingress1_cut_header", ingress_cut(1, 0))
`RXP_TEST("ingress1_cut_payload", ingress_cut(1, 1))
`RXP_TEST("ingress1_cut_before_crc", ingress_cut(1, 2))
`RXP_TEST("ingress0_cut_short", ingress_cut(0, 1))
`RXP_TEST("ingress0_stop_sweep", ingress_stop_sweep(0))
`RXP_TEST("ingress1_stop_sweep", ingress_stop_sweep(1))
`RXP_TEST("ingress0_stop_window", ingress_stop_sweep(0, 1))
`RXP_TEST("return_cut_post", return_cut_post())
`RXP_TEST("return_cut_short", return_cut_post())
