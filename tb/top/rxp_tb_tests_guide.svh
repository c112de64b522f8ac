// Bring-up and operation, Worked bring-up sequence

localparam logic [41:0] GUIDE_RING_BASE [2] = '{42'h0_0004_0000, 42'h0_0004_0040};
localparam int          GUIDE_LENGTHS [3] = '{100, 1500, 64};

localparam logic [63:0] GUIDE_ENTRIES [2][3] = '{
  '{64'h8000_0001_4064_0000, 64'h8000_0001_45DC_0064, 64'h8000_0001_4040_0640},
  '{64'h8000_0101_4064_0000, 64'h8000_0101_45DC_0064, 64'h8000_0101_4040_0640}};

// read a register and compare it with the value the guide gives
task automatic guide_expect(logic [15:0] address, logic [31:0] expected, string what);
  logic [31:0] value;
  read_register(address, value);
  if (value != expected) fail($sformatf("guide, %s: register %h reads %h, expected %h", what, address, value, expected));
  else note($sformatf("guide, %s: register %h reads %h", what, address, value));
endtask

// read one port counter through PORT_STAT_SELECT and PORT_STAT
task automatic guide_port_counter(int port, int index, logic [31:0] expected, string what);
  write_register(REG_PORT_STAT_SELECT, {26'd0, 1'(port), 5'(index)});
  guide_expect(REG_PORT_STAT, expected, $sformatf("port %0d %s", port, what));
endtask

task automatic test_bringup_guide();
  realtime t0;
  logic [31:0] status;
  int ring [2] = '{0, RINGS};
  int host_queue [2] = '{5, QUEUES + 5};
  eg_frame interrupt [2] = '{null, null};

  begin_check("worked bring-up sequence");

  // release the board reset (step 1)
  board_reset_n = 1'b0;
  wait_us(1.0);
  board_reset_n = 1'b1;
  t0 = $realtime;
  note("guide step 1: board reset released");

  // wait for the return and egress links, then poll STATUS until every link is up (step 2)
  while (!(ret_link_ready && !eg_train_request && bridge.traffic) && $realtime - t0 < 600.0 * US) wait_us(0.5);
  if (!(ret_link_ready && !eg_train_request && bridge.traffic)) begin
    fail("guide step 2: return or egress link not up after 600 us");
    return;
  end
  do begin
    read_register(REG_STATUS, status);
    if (status[13:8] != 6'b10_10_10) wait_us(5.0);
  end while (status[13:8] != 6'b10_10_10 && $realtime - t0 < 600.0 * US);
  note($sformatf("guide step 2: links up %.1f us after the reset", ($realtime - t0) / US));
  guide_expect(REG_STATUS, 32'h0000_2A00, "step 2, status with every link up");

  // check the map version and the release (step 3)
  guide_expect(REG_VERSION, MAP_VERSION, "step 3, map version");
  guide_expect(REG_RELEASE, IMAGE_RELEASE, "step 3, image release");

  // stage the global settings and commit them (step 4)
  write_register(REG_PAGE_SIZE, 14);
  for (int i = 0; i < 4; i++) write_register(REG_FLUSH_TIMEOUT0 + 16'(4 * i), 1278);
  write_register(REG_RING_TIMER, 64);
  write_register(REG_IRQ_COUNT, 8);
  write_register(REG_IRQ_TIME, 64);
  write_register(REG_FLUSH_LEAD, 653);
  write_register(REG_COMMIT, 32'd1);
  board.settings.page_log2 = 14;
  for (int i = 0; i < 4; i++) board.settings.timeout_ticks[i] = 1278;
  board.settings.ring_timer_ticks = 64;
  board.settings.irq_count = 8;
  board.settings.irq_time_ticks = 64;
  board.settings.lead_ticks = 653;
  guide_expect(REG_STATUS, 32'h0000_2A00, "step 4, status after the commit");
  guide_expect(REG_COMMIT_COUNT, 32'h0000_0001, "step 4, commits applied");

  // set up ring 0 of each port (step 5)
  for (int port = 0; port < 2; port++) begin
    logic [41:0] base = GUIDE_RING_BASE[port];
    write_register(REG_RING_SELECT, ring[port]);
    write_register(REG_RING_BASE_LOW, base[31:0]);
    write_register(REG_RING_BASE_HIGH, 32'd0);
    write_register(REG_RING_SIZE, 8);
    board.settings.ring_base[ring[port]] = base;
    board.settings.ring_log2[ring[port]] = 8;
  end
  guide_expect(REG_ACTIVE_RINGS, 32'd2, "step 5, active rings");
  guide_expect(REG_RING_FLOOR, 32'd6, "step 5, ring timer floor");

  // enable queue 5 of each port on its ring 0 with timeout 0 (step 6)
  for (int port = 0; port < 2; port++) begin
    write_register(REG_QUEUE_SELECT, host_queue[port]);
    write_register(REG_QUEUE_CONFIG, 32'h0000_0001);
    board.settings.queue_enable[host_queue[port]] = 1;
    board.settings.queue_ring[host_queue[port]] = 0;
    board.settings.queue_timer[host_queue[port]] = 0;
    board.settings.queue_enable_time[host_queue[port]] = $realtime;
    queue_used[host_queue[port]] = 1;
    used_queues.push_back(host_queue[port]);
  end

  // post two 16 KB pages to each queue and wait for the return ACK (step 7)
  bridge.next_pfn = 36'h0_0002_0000;
  for (int port = 0; port < 2; port++) post_pages(host_queue[port], 2, 0);
  wait_posts_acked();
  for (int port = 0; port < 2; port++)
    for (int page = 0; page < 2; page++)
      if (board.posts[host_queue[port]][page].pfn != 36'h0_0002_0000 + 36'(8 * port + 4 * page))
        fail($sformatf("guide step 7: queue %0d page %0d posted at frame %h", host_queue[port], page,
                       board.posts[host_queue[port]][page].pfn));
  guide_expect(REG_STATUS, 32'h0000_6A00, "step 7, status with pages held");

  // send three packets to queue 5 on each port (step 8)
  t0 = $realtime;
  for (int port = 0; port < 2; port++)
    foreach (GUIDE_LENGTHS[i]) void'(send(port, 5, GUIDE_LENGTHS[i]));
  note("guide step 8: three packets sent on each port");

  // wait for one interrupt from each ring (step 9)
  while ((interrupt[0] == null || interrupt[1] == null) && $realtime - t0 < 300.0 * US) begin
    wait_us(1.0);
    foreach (board.irq_frames[i]) begin
      int port = board.irq_frames[i].header[11];
      if (interrupt[port] == null) interrupt[port] = board.irq_frames[i];
    end
  end
  for (int port = 0; port < 2; port++) begin
    if (interrupt[port] == null) begin
      fail($sformatf("guide step 9: no interrupt from port %0d within 300 us", port));
      return;
    end
    note($sformatf("guide step 9: interrupt %h from port %0d, %.1f us after the packets", interrupt[port].header,
                   port, (interrupt[port].t_accept - t0) / US));
    if (interrupt[port].header[11:4] != 8'(ring[port]) || interrupt[port].header[27:12] != 16'd8
        || interrupt[port].header[63:28] != '0)
      fail($sformatf("guide step 9: port %0d interrupt header %h, expected ring %0d and producer index 8",
                     port, interrupt[port].header, ring[port]));
  end

  // read the announced ring line from host memory (step 10)
  for (int port = 0; port < 2; port++) begin
    logic [511:0] line = board.host.read(GUIDE_RING_BASE[port]);
    for (int slot = 0; slot < 8; slot++) begin
      logic [63:0] expected = slot < 3 ? GUIDE_ENTRIES[port][slot] : 64'd0;
      if (line[64*slot +: 64] != expected)
        fail($sformatf("guide step 10: port %0d ring entry %0d is %h, expected %h", port, slot,
                       line[64*slot +: 64], expected));
    end
  end
  note("guide step 10: both ring lines hold three completions and five padding entries");

  // read the producer index and hand the entries back (step 11)
  for (int port = 0; port < 2; port++) begin
    write_register(REG_RING_SELECT, ring[port]);
    guide_expect(REG_RING_TAIL, 32'd8, $sformatf("step 11, port %0d producer index", port));
    write_register(REG_RING_HEAD, 32'd8);
    guide_expect(REG_RING_HEAD, 32'd8, $sformatf("step 11, port %0d consumer index", port));
  end

  // read the statistics (step 12)
  for (int port = 0; port < 2; port++) begin
    write_register(REG_QUEUE_SELECT, host_queue[port]);
    guide_expect(REG_QUEUE_ACCEPTED, 32'd3, $sformatf("step 12, queue %0d accepted", host_queue[port]));
    guide_expect(REG_QUEUE_DROPPED, 32'd0, $sformatf("step 12, queue %0d dropped", host_queue[port]));
    guide_port_counter(port, 0, 32'd3, "packets accepted");
    guide_port_counter(port, 1, 32'd0, "packets dropped");
    guide_port_counter(port, 2, 32'd2, "page posts taken");
    guide_port_counter(port, 10, 32'd26, "line frames sent");
    guide_port_counter(port, 11, 32'd3, "packet ops finished");
    guide_port_counter(port, 13, 32'd0, "flushed tails");
    guide_port_counter(port, 16, 32'd3, "completions placed");
    guide_port_counter(port, 17, 32'd1, "ring lines accepted");
    guide_port_counter(port, 19, 32'd1, "padded ring lines");
    guide_port_counter(port, 20, 32'd1, "interrupts sent");
    guide_expect(REG_UNIT_COUNTERS + 16'(32 * port), 32'd3, $sformatf("step 12, ingress %0d packets committed", port));
    guide_expect(REG_UNIT_COUNTERS + 16'(32 * port + 4), 32'd0, $sformatf("step 12, ingress %0d CRC errors", port));
    guide_expect(REG_UNIT_COUNTERS + 16'(32 * port + 24), 32'd1664,
                 $sformatf("step 12, ingress %0d payload bytes", port));
  end
  guide_expect(REG_STATUS, 32'h0000_6A00, "step 12, status at the end");

  drain();
endtask

`RXP_TEST("bringup_guide", test_bringup_guide())
