// Directed and random tests

// one packet end to end
task automatic test_smoke();
  bring_up();
  set_globals(14, 1278, 64);
  setup_ring(0 * RINGS + 3, 8);
  setup_queue(5, 1, 3, 0);
  post_pages(5, 2);
  wait_posts_acked();
  void'(send(0, 5, 100));
  drain();
endtask

// minimum-size bursts to one queue per port
task automatic test_min_burst();
  bring_up();
  standard_setup(1);
  for (int i = 0; i < 300; i++) begin
    void'(send(0, 0, 64));
    void'(send(1, 0, 64));
  end
  drain();
endtask

// 65-byte packets, the packer's worst size
task automatic test_size_65();
  bring_up();
  standard_setup(4);
  for (int i = 0; i < 250; i++) begin
    void'(send(0, i % 4, 65));
    void'(send(1, (i / 3) % 4, 65));
  end
  drain();
endtask

// many queues interleaved with random lengths
task automatic test_many_queues();
  bring_up();
  standard_setup(48);
  for (int i = 0; i < 400; i++) begin
    void'(send(0, $urandom_range(0, 47), $urandom_range(64, 700)));
    void'(send(1, $urandom_range(0, 47), $urandom_range(64, 300)));
  end
  drain();
endtask

// long packets that cross page ends, with pages posted as they are released
task automatic test_page_split();
  bring_up();
  standard_setup(3);
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 3, 1000 + 37 * i));
    void'(send(1, 1, 3001 + i));
  end
  drain();
endtask

// every tail waits for its timer at the smallest legal timeout
task automatic test_timer_flush_min();
  bring_up();
  standard_setup(4, 1260 + 18);
  for (int round = 0; round < 6; round++) begin
    for (int q = 0; q < 4; q++) begin
      void'(send(0, q, 64 + 17 * q + round));
      void'(send(1, q, 100 + 3 * q));
    end
    wait_us(12.0);
  end
  drain();
endtask

// a tail behind back-to-back 9,216-byte packets of another queue
task automatic test_tail_behind_jumbo();
  bring_up();
  standard_setup(2, 1260 + 18);
  for (int round = 0; round < 3; round++) begin
    void'(send(0, 0, 70 + round));
    for (int i = 0; i < 4; i++) void'(send(0, 1, 9216));
    void'(send(1, 0, 77));
    for (int i = 0; i < 4; i++) void'(send(1, 1, 9216));
  end
  drain();
endtask

// a queue with no page drops its own packets while the others continue
task automatic test_exhausted_queue();
  bring_up();
  set_globals(14, 1278, 64);
  for (int port = 0; port < 2; port++) setup_ring(port * RINGS, 12);
  for (int port = 0; port < 2; port++) begin
    setup_queue(port * QUEUES + 1, 1, 0, 0);
    setup_queue(port * QUEUES + 2, 1, 0, 0);
    post_pages(port * QUEUES + 1, 2);
  end
  wait_posts_acked();
  for (int i = 0; i < 40; i++) begin
    void'(send(0, 1 + i % 2, 200));
    void'(send(1, 2 - i % 2, 300));
  end
  wait_engines_idle();
  wait_us(20.0);
  for (int port = 0; port < 2; port++) post_pages(port * QUEUES + 2, 1, 0);
  wait_posts_acked();
  for (int i = 0; i < 100; i++) begin
    void'(send(0, 2, 500));
    void'(send(1, 1 + i % 2, 400));
  end
  drain();
endtask

// a flush of one queue while the line FIFO holds another queue's lines and the egress has no credit
task automatic test_flush_stalled_egress();
  bring_up();
  standard_setup(2, 1260 + 18);
  bridge.credit_hold = 1;
  wait_us(2.0);
  for (int i = 0; i < 20; i++) void'(send(0, 0, 640));
  void'(send(0, 1, 90));
  wait_engines_idle();
  wait_us(40.0);
  bridge.credit_hold = 0;
  drain();
endtask

// bring-up posting two pages to every queue, with no traffic
task automatic test_bringup_posts();
  bring_up();
  set_globals(14, 1278, 64);
  for (int q = 0; q < 2 * QUEUES; q++) post_pages(q, 2, 0);
  note("4,096 page posts queued");
  wait_posts_acked(3000.0 * US);
  setup_ring(0, 12);
  setup_ring(RINGS, 12);
  setup_queue(77, 1, 0, 0);
  setup_queue(QUEUES + 1023, 1, 0, 0);
  void'(send(0, 77, 200));
  void'(send(1, 1023, 300));
  drain();
endtask

// egress credit held at zero while the bridge keeps posting, and a write ack that waits for credit
task automatic test_zero_credit_posting();
  int status;
  bit acked = 0;
  realtime t0;
  bring_up();
  standard_setup(4);
  bridge.credit_hold = 1;
  for (int i = 0; i < 30; i++) begin
    void'(send(0, i % 4, 256));
    void'(send(1, i % 4, 256));
  end

  // use up the credit granted before the hold
  t0 = $realtime;
  while (!bridge.stalled && $realtime - t0 < 200.0 * US) wait_us(1.0);
  if (!bridge.stalled) fail("egress credit not used up");
  note("egress credit used up");

  // post more pages than the return window holds, the ACKs travel in control-only link packets
  for (int q = 100; q < 400; q++) post_pages(q, 2, 0);
  wait_posts_acked();
  note("600 page posts acknowledged without egress credit");

  // a write ack is a frame, so it waits for credit
  fork
    begin
      bridge.reg_write(REG_SCRATCH, 32'h00C0_FFEE, status);
      acked = 1;
    end
  join_none
  wait_us(20.0);
  if (acked) fail("a write ack left the egress with no credit");
  bridge.credit_hold = 0;
  while (!acked) wait_us(0.5);
  if (status != STATUS_OK) fail($sformatf("write ack after the credit returned: status %0d", status));
  drain();
endtask

// a corrupted link packet is answered with NAK and replayed
task automatic test_egress_nak();
  bring_up();
  standard_setup(4);
  for (int i = 0; i < 80; i++) begin
    void'(send(0, i % 4, 300));
    void'(send(1, i % 4, 200));
  end

  // arm each corruption once traffic flows, the bridge spends it on the next link packet with frames
  for (int shot = 0; shot < 2; shot++) begin
    int target;
    target = board.frames_accepted + 40;
    while (board.frames_accepted < target && !(engine0.idle() && engine1.idle())) wait_us(0.2);
    bridge.corrupt_request = 1;
    while (bridge.corrupt_request && !(engine0.idle() && engine1.idle())) wait_us(0.2);
  end
  drain();
  if (board.link_naks_injected != 2) fail("bridge: the corruptions were not injected");
  if (board.replays_seen == 0) fail("no replay seen after the corruptions");
endtask

// the last link packet before a quiet link is lost, the replay timer must resend it
task automatic test_egress_lost_final();
  bring_up();
  standard_setup(2);
  for (int i = 0; i < 10; i++) void'(send(0, 0, 256));
  wait_engines_idle();
  wait_us(3.0);
  bridge.drop_final_request = 1;
  void'(send(1, 1, 128));
  wait_engines_idle();
  wait_us(20.0);
  if (bridge.drop_final_request) fail("bridge: no final link packet was dropped");
  drain();
endtask

// lose a forwarded clock in the middle of a long packet
task automatic ingress_gap(int port, real gap_us, int slip_bits);
  bring_up();
  standard_setup(3);
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 3, i % 5 == 0 ? 2048 : 200));
    void'(send(1, i % 3, i % 5 == 0 ? 2048 : 180));
  end
  wait_us(20.0);
  if (port == 0) begin
    engine0.gap_ps = gap_us * US;
    engine0.gap_slip_bits = slip_bits;
    engine0.gap_request = 1;
    while (!engine0.gap_done) wait_us(0.1);
  end else begin
    engine1.gap_ps = gap_us * US;
    engine1.gap_slip_bits = slip_bits;
    engine1.gap_request = 1;
    while (!engine1.gap_done) wait_us(0.1);
  end
  wait_us(40.0);
  for (int i = 0; i < 40; i++) begin
    void'(send(0, i % 3, 300));
    void'(send(1, i % 3, 300));
  end
  drain();
  if ((port == 0 ? engine0.trainings : engine1.trainings) == 0)
    fail($sformatf("ingress %0d did not retrain after the disturbance", port));
endtask

// lose the return clock in the middle of a message
task automatic return_gap(real gap_us, int slip_bits);
  bring_up();
  standard_setup(3);
  for (int i = 0; i < 60; i++) begin
    void'(send(0, i % 3, 300));
    void'(send(1, i % 3, 300));
  end
  for (int q = 200; q < 260; q++) begin
    setup_queue(q, 0, 0, 0);
    post_pages(q, 2, 0);
  end
  bridge.ret_gap_ps = gap_us * US;
  bridge.ret_gap_slip_bits = slip_bits;
  bridge.ret_gap_request = 1;
  while (!bridge.ret_gap_done) wait_us(0.1);
  wait_posts_acked();
  drain();
  if (bridge.ret_trainings < 2) fail("return link did not retrain after the disturbance");
endtask

// clocks that drift during the run
task automatic test_drift();
  engine0.wander_ppm = 250.0;
  engine1.wander_ppm = 250.0;
  engine0.wander_period_ps = 90.0 * US;
  engine1.wander_period_ps = 130.0 * US;
  bring_up();
  standard_setup(8);
  for (int i = 0; i < 500; i++) begin
    void'(send(0, $urandom_range(0, 7), $urandom_range(64, 400)));
    void'(send(1, $urandom_range(0, 7), $urandom_range(64, 400)));
  end
  drain();
endtask

// a wrong CRC-32 loses that packet only, a wrong header retrains the link
task automatic test_ingress_errors();
  bring_up();
  standard_setup(2);
  for (int i = 0; i < 30; i++) begin
    void'(send(0, i % 2, 150, i == 10));
    void'(send(1, i % 2, 150, 0, i == 12));
  end
  drain();
  if (engine1.trainings == 0) fail("ingress 1 did not retrain after a bad header");
endtask

// send hashed and plain packets of 64 to 1,500 bytes on both ports with 16-byte completions
task automatic test_smoke_16();
  wide_completions = 1;
  bring_up();
  standard_setup(4);
  for (int i = 0; i < 48; i++) void'(send(i % 2, (i / 2) % 4, 64 + (i * 149) % 1437, 0, 0, (i / 2) % 2));
  note("sent 48 packets, 24 of them with a flow hash, for 16-byte completions");
  drain();
  expect_register(REG_ACTIVE_CPL_SIZE, 1, "16-byte completions in force after the run");
endtask

// test table
`RXP_TEST("smoke", test_smoke())
`RXP_TEST("smoke_corrupt_host", test_smoke())
`RXP_TEST("smoke_16", test_smoke_16())
`RXP_TEST("smoke_16_model_hash", test_smoke_16())
`RXP_TEST("smoke_16_hold_entries", test_smoke_16())
`RXP_TEST("min_burst", test_min_burst())
`RXP_TEST("size_65", test_size_65())
`RXP_TEST("many_queues", test_many_queues())
`RXP_TEST("page_split", test_page_split())
`RXP_TEST("timer_flush_min", test_timer_flush_min())
`RXP_TEST("tail_behind_jumbo", test_tail_behind_jumbo())
`RXP_TEST("exhausted_queue", test_exhausted_queue())
`RXP_TEST("flush_stalled_egress", test_flush_stalled_egress())
`RXP_TEST("bringup_posts", test_bringup_posts())
`RXP_TEST("zero_credit_posting", test_zero_credit_posting())
`RXP_TEST("egress_nak", test_egress_nak())
`RXP_TEST("egress_lost_final", test_egress_lost_final())
`RXP_TEST("ingress0_clock_loss", ingress_gap(0, 12.0, 0))
`RXP_TEST("ingress1_clock_loss", ingress_gap(1, 12.0, 0))
`RXP_TEST("ingress0_short_gap", ingress_gap(0, 1.5, 1))
`RXP_TEST("ingress1_glitch", ingress_gap(1, 0.05, 2))
`RXP_TEST("return_clock_loss", return_gap(12.0, 0))
`RXP_TEST("return_short_gap", return_gap(1.5, 3))
`RXP_TEST("drift", test_drift())
`RXP_TEST("ingress_errors", test_ingress_errors())
