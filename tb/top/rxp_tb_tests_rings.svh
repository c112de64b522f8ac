// Completion ring tests

// local rings and queues of each port in the ring size 0 test
localparam int ZERO_RING_NEVER = 5;
localparam int ZERO_RING_LATER = 2;
localparam int ZERO_RING_QUEUES [6] = '{10, 11, 12, 13, 14, 15};
localparam int ZERO_RING_OF     [6] = '{0, 0, 1, 2, 5, 5};

// send interleaved packets of both ports to every queue of the test, most of them with a tail
task automatic ring_size_zero_traffic(int rounds);
  for (int i = 0; i < rounds; i++)
    for (int port = 0; port < 2; port++) begin
      int pick = $urandom_range(0, 5);
      int length = (i % 7 == 3) ? 64 * $urandom_range(1, 8) : $urandom_range(64, 600);
      void'(send(port, ZERO_RING_QUEUES[pick], length));
    end
endtask

// check a ring's size, tail and the active ring count over the register path
task automatic ring_size_zero_registers(int ring, int size_log2, bit tail_zero, int active, string when);
  logic [31:0] value;
  write_register(REG_RING_SELECT, ring);
  read_register(REG_RING_SIZE, value);
  if (value[3:0] != size_log2)
    fail($sformatf("%s: ring %0d size reads %0d, expected %0d", when, ring, value[3:0], size_log2));
  if (tail_zero) begin
    read_register(REG_RING_TAIL, value);
    if (value[15:0] != 0) fail($sformatf("%s: ring %0d tail reads %0d, expected 0", when, ring, value[15:0]));
  end
  read_register(REG_ACTIVE_RINGS, value);
  if (value != active) fail($sformatf("%s: ACTIVE_RINGS reads %0d, expected %0d", when, value, active));
endtask

// Queues on a ring that was never sized, and on a ring set back to size 0 once it is idle,
// share both ports with queues on sized rings. Admission finds no room in a ring of size 0, so
// those packets are dropped and counted, and no completion is made for the writer to discard.
task automatic test_ring_size_zero();
  logic [31:0] discarded_before [2], placed_before [2], dropped_before [2];
  logic [31:0] value;
  int expect_discarded [2], expect_placed [2], expect_dropped [2];
  int off_packets [2], off_admitted [2], first_admitted [2];

  bring_up();
  set_globals(14, 1278, 64);

  // size rings 0 to 2 and leave ring 5 at 0
  for (int port = 0; port < 2; port++) begin
    setup_ring(port * RINGS + 0, 10);
    setup_ring(port * RINGS + 1, 9);
    setup_ring(port * RINGS + ZERO_RING_LATER, 8);
  end
  for (int port = 0; port < 2; port++) begin
    ring_size_zero_registers(port * RINGS + ZERO_RING_NEVER, 0, 1, 6, "after setup");
    foreach (ZERO_RING_QUEUES[i]) begin
      int host_queue = port * QUEUES + ZERO_RING_QUEUES[i];
      setup_queue(host_queue, 1, ZERO_RING_OF[i], i % 4);
      post_pages(host_queue, 2);
    end
  end
  wait_posts_acked();

  for (int port = 0; port < 2; port++) begin
    read_port_counter(port, 16, placed_before[port]);
    read_port_counter(port, 22, discarded_before[port]);
    read_port_counter(port, 1, dropped_before[port]);
  end

  // first round, ring 2 in use
  note("ring_size_zero: 150 packets a port to rings 0, 1, 2 and the unsized ring 5");
  ring_size_zero_traffic(150);
  drain();

  // set ring 2 back to size 0 while it is idle, then map its queue to it again
  for (int port = 0; port < 2; port++) begin
    int ring = port * RINGS + ZERO_RING_LATER;
    int lines = 0;
    foreach (board.cpl_frames[port][i]) lines += int'(board.cpl_frames[port][i].header[59:53]) == ZERO_RING_LATER;
    if (lines == 0) fail($sformatf("ring %0d: no completion line before it is set back to size 0", ring));
    setup_queue(port * QUEUES + 13, 0, ZERO_RING_LATER, 3);
    write_register(REG_RING_SELECT, ring);
    write_register(REG_RING_SIZE, 0);
    board.settings.ring_log2_before_zero[ring] = board.settings.ring_log2[ring];
    board.settings.ring_log2[ring] = 0;
    board.settings.ring_zero_time[ring] = $realtime;
    note($sformatf("ring_size_zero: ring %0d set back to size 0 after %0d completion lines", ring, lines));
  end
  for (int port = 0; port < 2; port++) begin
    ring_size_zero_registers(port * RINGS + ZERO_RING_LATER, 0, 1, 4, "after the size write");
    setup_queue(port * QUEUES + 13, 1, ZERO_RING_LATER, 3);
  end
  wait_us(2.0);

  // second round, rings 2 and 5 both at size 0
  note("ring_size_zero: 150 more packets a port, rings 2 and 5 now at size 0");
  ring_size_zero_traffic(150);
  drain();

  begin_check("rings of size 0");

  // count what the size-0 rings must have seen
  for (int port = 0; port < 2; port++) begin
    expect_discarded[port] = 0;
    expect_placed[port] = 0;
    expect_dropped[port] = 0;
    off_packets[port] = 0;
    off_admitted[port] = 0;
    first_admitted[port] = -1;
    foreach (board.committed[port][i]) begin
      tb_packet packet = board.committed[port][i];
      int ring = port * RINGS + board.settings.queue_ring[packet.host_queue()];
      bit off = board.settings.ring_off(ring, packet.t_op);
      off_packets[port] += off;
      if (packet.dropped) expect_dropped[port]++;
      else if (packet.admitted && off) expect_discarded[port]++;
      else if (packet.admitted) expect_placed[port]++;
      if (off && !packet.dropped) begin
        off_admitted[port]++;
        if (first_admitted[port] < 0) first_admitted[port] = packet.id;
      end
    end
    if (off_packets[port] == 0) fail($sformatf("port %0d: no packet went to a ring of size 0", port));
    if (off_admitted[port] != 0)
      fail($sformatf("port %0d: %0d of %0d packets for rings of size 0 not dropped, the first is packet %0d",
                     port, off_admitted[port], off_packets[port], first_admitted[port]));
  end

  // look for ring lines and interrupts of the size-0 rings
  for (int port = 0; port < 2; port++) begin
    foreach (board.cpl_frames[port][i]) begin
      eg_frame f = board.cpl_frames[port][i];
      int ring = port * RINGS + int'(f.header[59:53]);
      if (board.settings.ring_off(ring, f.t_first))
        fail($sformatf("ring %0d: completion line at %h sent at %.3f us while its size is 0",
                       ring, f.header[45:4], f.t_first / US));
    end
  end
  foreach (board.irq_frames[i]) begin
    eg_frame irq = board.irq_frames[i];
    if (board.settings.ring_off(int'(irq.header[11:4]), irq.t_sent))
      fail($sformatf("ring %0d: interrupt sent at %.3f us while its size is 0", irq.header[11:4], irq.t_sent / US));
  end

  // compare the completion writer and admission counters
  for (int port = 0; port < 2; port++) begin
    read_port_counter(port, 22, value);
    if (value - discarded_before[port] != expect_discarded[port])
      fail($sformatf("port %0d: %0d completions discarded by a ring of size 0, expected %0d",
                     port, value - discarded_before[port], expect_discarded[port]));
    read_port_counter(port, 16, value);
    if (value - placed_before[port] != expect_placed[port])
      fail($sformatf("port %0d: %0d completions placed in a line, expected %0d",
                     port, value - placed_before[port], expect_placed[port]));
    read_port_counter(port, 1, value);
    if (value - dropped_before[port] != expect_dropped[port])
      fail($sformatf("port %0d: %0d packets dropped, expected %0d", port, value - dropped_before[port],
                     expect_dropped[port]));
    note($sformatf("ring_size_zero: port %0d sent %0d packets to rings of size 0, %0d placed, %0d dropped, %0d discarded",
                   port, off_packets[port], expect_placed[port], expect_dropped[port], expect_discarded[port]));
  end

  // read the size-0 rings back once more
  for (int port = 0; port < 2; port++) begin
    ring_size_zero_registers(port * RINGS + ZERO_RING_NEVER, 0, 1, 4, "at the end");
    ring_size_zero_registers(port * RINGS + ZERO_RING_LATER, 0, 1, 4, "at the end");
  end
endtask

`RXP_TEST("ring_size_zero", test_ring_size_zero())
