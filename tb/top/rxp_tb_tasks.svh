// Testbench procedures shared by the tests

localparam logic [15:0] REG_VERSION        = 16'h0000;
localparam logic [15:0] REG_STATUS         = 16'h0004;
localparam logic [15:0] REG_COMMIT_COUNT   = 16'h0008;
localparam logic [15:0] REG_SCRATCH        = 16'h000C;
localparam logic [15:0] REG_PAGE_SIZE      = 16'h0100;
localparam logic [15:0] REG_FLUSH_TIMEOUT0 = 16'h0104;
localparam logic [15:0] REG_RING_TIMER     = 16'h0114;
localparam logic [15:0] REG_IRQ_COUNT      = 16'h0118;
localparam logic [15:0] REG_IRQ_TIME       = 16'h011C;
localparam logic [15:0] REG_FLUSH_LEAD     = 16'h0120;
localparam logic [15:0] REG_COMMIT         = 16'h0124;
localparam logic [15:0] REG_CPL_SIZE       = 16'h0128;
localparam logic [15:0] REG_ACTIVE_CPL_SIZE = 16'h01AC;
localparam logic [15:0] REG_RING_TIMER_MIN = 16'h01B0;
localparam logic [15:0] REG_QUEUE_SELECT   = 16'h0200;
localparam logic [15:0] REG_QUEUE_CONFIG   = 16'h0204;
localparam logic [15:0] REG_QUEUE_ACCEPTED = 16'h0208;
localparam logic [15:0] REG_QUEUE_DROPPED  = 16'h020C;
localparam logic [15:0] REG_RING_SELECT    = 16'h0210;
localparam logic [15:0] REG_RING_BASE_LOW  = 16'h0214;
localparam logic [15:0] REG_RING_BASE_HIGH = 16'h0218;
localparam logic [15:0] REG_RING_SIZE      = 16'h021C;
localparam logic [15:0] REG_RING_HEAD      = 16'h0220;
localparam logic [15:0] REG_RING_TAIL      = 16'h0224;
localparam logic [15:0] REG_PORT_STAT_SELECT = 16'h0228;
localparam logic [15:0] REG_PORT_STAT      = 16'h022C;
localparam logic [15:0] REG_UNIT_COUNTERS  = 16'h0400;
localparam logic [15:0] REG_LINK_LOSSES    = 16'h0480;

localparam int STATUS_OK      = 0;
localparam int STATUS_REFUSED = 3;

localparam logic [31:0] MAP_VERSION = 32'd3;
localparam int ERROR_CPL_SIZE_BUSY = 11;
localparam int PACKER_PAUSE_COUNTER = 14;

// completion size that set_globals selects, 16 bytes where a test sets it first
bit wide_completions = 0;

int  used_queues [$];
bit  queue_used [2*QUEUES];
realtime quiet_time = 30.0 * US;

// check the CRC routines against the check values of the formats chapter
function automatic void self_test_crc();
  byte unsigned digits [$];
  for (int i = 0; i < 9; i++) digits.push_back(8'h31 + i);
  if (crc32_of(digits) != 32'hCBF4_3926) fail("CRC-32 check value");
  if (crc16_of(digits) != 16'h906E) fail("CRC-16 check value");
  if (crc8_of(digits) != 8'hD0) fail("CRC-8 check value");
endfunction

// board figures drawn from the seed: skew up to two bit times, clocks a few hundred ppm off,
// lane jitter of the specification's assumed figure (300 ps peak to peak)
function automatic void randomize_board(int seed);
  for (int lane = 0; lane < 8; lane++) begin
    engine0.skew_ps[lane] = $urandom_range(0, 3333);
    engine1.skew_ps[lane] = $urandom_range(0, 3333);
  end
  engine0.skew_ps[$urandom_range(0, 7)] = 0.0;
  engine0.skew_ps[$urandom_range(0, 7)] = 3333.0;
  engine1.skew_ps[$urandom_range(0, 7)] = 3333.0;
  engine0.ppm = real'($urandom_range(0, 600)) - 300.0;
  engine1.ppm = real'($urandom_range(0, 600)) - 300.0;
  bridge.ret_ppm = real'($urandom_range(0, 600)) - 300.0;
  // +engine_ppm=N puts both packet engines N ppm off instead of the drawn offsets
  if ($value$plusargs("engine_ppm=%f", engine0.ppm)) engine1.ppm = engine0.ppm;
  bridge.ret_skew_ps[0] = $urandom_range(0, 3333);
  bridge.ret_skew_ps[1] = $urandom_range(0, 3333);
  bridge.ret_skew_ps[$urandom_range(0, 1)] = 3333.0;
  if ($test$plusargs("no_skew"))
    for (int lane = 0; lane < 8; lane++) begin
      engine0.skew_ps[lane] = 0.0;
      engine1.skew_ps[lane] = 0.0;
    end
  if (planted_note("hash_model")) model_hash_flip = 64'd1;
  if (planted_note("narrow_lines")) model_narrow_lines = 1;
  if (planted_note("keep_discards")) model_keep_discards = 1;

  // +hash_percent=N sends N % of the packets of both ports with the three-word header
  if ($value$plusargs("hash_percent=%d", engine0.hash_percent)) engine1.hash_percent = engine0.hash_percent;
  engine0.jitter_ps = 150.0;
  engine1.jitter_ps = 150.0;
  bridge.ret_jitter_ps = 150.0;
  if ($value$plusargs("jitter_ps=%f", engine0.jitter_ps)) begin
    engine1.jitter_ps = engine0.jitter_ps;
    bridge.ret_jitter_ps = engine0.jitter_ps;
  end
  note($sformatf("clocks: ingress 0 %.0f ppm, ingress 1 %.0f ppm, return %.0f ppm, oscillator half period %.3f ps; lane jitter %.0f ps either way",
                 engine0.ppm, engine1.ppm, bridge.ret_ppm, osc_half_ps, engine0.jitter_ps));
endfunction

task automatic wait_us(real t);
  #(t * US);
endtask

// power up and wait until every link carries traffic
task automatic bring_up();
  realtime t0;
  board_reset_n = 1'b0;
  wait_us(1.0);
  board_reset_n = 1'b1;
  t0 = $realtime;
  note("board reset released");
  while (!(in0_link_ready && in1_link_ready && ret_link_ready && bridge.traffic)
         && $realtime - t0 < 600.0 * US)
    wait_us(0.5);
  if (!(in0_link_ready && in1_link_ready && ret_link_ready && bridge.traffic)) begin
    fail($sformatf("links not up after 600 us: ingress %b%b, return %b, egress %b",
                   in0_link_ready, in1_link_ready, ret_link_ready, bridge.traffic));
    finish_test(0);
  end
  note($sformatf("links up after %.1f us", ($realtime - t0) / US));
endtask

task automatic write_register(logic [15:0] address, logic [31:0] data, int expected = STATUS_OK);
  int status;
  bridge.reg_write(address, data, status);
  if (status != expected)
    fail($sformatf("register write %h = %h: status %0d, expected %0d", address, data, status, expected));
endtask

task automatic read_register(logic [15:0] address, output logic [31:0] data);
  int status;
  bridge.reg_read(address, data, status);
  if (status != STATUS_OK) fail($sformatf("register read %h: status %0d", address, status));
endtask

// stage and commit the global settings
task automatic set_globals(int page_log2, int timeout_ticks, int ring_timer_ticks,
                           int irq_count = 8, int irq_time_ticks = 64, int lead_ticks = 1260,
                           int expected = STATUS_OK, int timeout_step = 20);
  logic [31:0] version;
  read_register(REG_VERSION, version);
  if (version != MAP_VERSION) fail($sformatf("register map version %0d, expected %0d", version, MAP_VERSION));
  write_register(REG_PAGE_SIZE, page_log2);
  if (wide_completions || board.settings.cpl_wide) write_register(REG_CPL_SIZE, wide_completions);
  for (int i = 0; i < 4; i++) write_register(REG_FLUSH_TIMEOUT0 + 16'(4 * i), timeout_ticks + timeout_step * i);
  write_register(REG_RING_TIMER, ring_timer_ticks);
  write_register(REG_IRQ_COUNT, irq_count);
  write_register(REG_IRQ_TIME, irq_time_ticks);
  write_register(REG_FLUSH_LEAD, lead_ticks);
  write_register(REG_COMMIT, 32'd1, expected);
  begin
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (expected == STATUS_OK && status[19:16] != 0)
      fail($sformatf("commit refused with error code %0d", status[19:16]));
  end
  if (expected == STATUS_OK) begin
    board.settings.page_log2 = page_log2;
    for (int i = 0; i < 4; i++) board.settings.timeout_ticks[i] = timeout_ticks + timeout_step * i;
    board.settings.ring_timer_ticks = ring_timer_ticks;
    board.settings.irq_count = irq_count;
    board.settings.irq_time_ticks = irq_time_ticks;
    board.settings.lead_ticks = lead_ticks;
    board.settings.size_committed(wide_completions, $realtime);
    if (wide_completions) expect_register(REG_ACTIVE_CPL_SIZE, 1, "16-byte completions in force");
  end
endtask

// entries of a completion line in the size in force, and the 8-byte part of entry i
function automatic int line_entries();
  return board.settings.cpl_wide ? 4 : 8;
endfunction

function automatic logic [63:0] line_entry(eg_frame f, int i);
  return board.settings.cpl_wide ? f.payload[128*i +: 64] : f.payload[64*i +: 64];
endfunction

// smallest legal ring timer for a number of active rings (Registers, Global settings)
function automatic int ring_timer_floor(int rings, bit wide);
  if (rings == 0) return 1;
  return wide ? (15 * rings + 1) / 2 : (11 * rings + 3) / 4;
endfunction

// Stage CPL_SIZE and commit. A commit that passes puts the size in force for the reference model.
task automatic commit_completion_size(bit wide, output int status, output int code);
  logic [31:0] value;
  write_register(REG_CPL_SIZE, wide);
  bridge.reg_write(REG_COMMIT, 32'd1, status);
  read_register(REG_STATUS, value);
  code = value[19:16];
  if (status == STATUS_OK) board.settings.size_committed(wide, $realtime);
  note($sformatf("commit of %0d-byte completions: status %0d, error code %0d", wide ? 16 : 8, status, code));
endtask

// select a completion size that must be accepted and check that it is in force
task automatic select_completion_size(bit wide);
  int status, code;
  commit_completion_size(wide, status, code);
  if (status != STATUS_OK || code != 0)
    fail($sformatf("commit of %0d-byte completions: status %0d, error code %0d", wide ? 16 : 8, status, code));
  expect_register(REG_ACTIVE_CPL_SIZE, wide, "completion size in force");
  wide_completions = wide;
endtask

task automatic read_active_size(output bit wide);
  logic [31:0] value;
  read_register(REG_ACTIVE_CPL_SIZE, value);
  wide = value[0];
endtask

function automatic logic [41:0] ring_address(int ring);
  return 42'h100_0000 + 42'(ring) * 42'h1000;
endfunction

task automatic setup_ring(int ring, int log2_entries);
  logic [41:0] base = ring_address(ring);
  realtime t_begin = $realtime;
  write_register(REG_RING_SELECT, ring);
  write_register(REG_RING_BASE_LOW, base[31:0]);
  write_register(REG_RING_BASE_HIGH, {22'd0, base[41:32]});
  write_register(REG_RING_SIZE, log2_entries);
  board.settings.ring_base[ring] = base;
  board.settings.ring_log2[ring] = log2_entries;
  board.settings.ring_enabled(ring, log2_entries, base, t_begin, $realtime);
endtask

// set a ring's size back to 0, which ends its epoch in the reference model
task automatic disable_ring(int ring);
  realtime t_begin;
  write_register(REG_RING_SELECT, ring);
  t_begin = $realtime;
  write_register(REG_RING_SIZE, 0);
  board.settings.ring_log2_before_zero[ring] = board.settings.ring_log2[ring];
  board.settings.ring_log2[ring] = 0;
  board.settings.ring_zero_time[ring] = $realtime;
  board.settings.ring_disabled(ring, t_begin, $realtime);
endtask

task automatic setup_queue(int host_queue, bit enable, int ring, int timer);
  write_register(REG_QUEUE_SELECT, host_queue);
  write_register(REG_QUEUE_CONFIG, {22'd0, 2'(timer), 7'(ring), enable});
  board.settings.queue_enable[host_queue] = enable;
  board.settings.queue_ring[host_queue] = ring;
  board.settings.queue_timer[host_queue] = timer;
  board.settings.queue_enable_time[host_queue] = $realtime;
  if (!queue_used[host_queue]) begin
    queue_used[host_queue] = 1;
    used_queues.push_back(host_queue);
  end
endtask

// post pages and wait until the DUT has acknowledged every one
task automatic post_pages(int host_queue, int count, bit keep_posted = 1);
  for (int i = 0; i < count; i++) bridge.post_page(host_queue);
  bridge.auto_post[host_queue] = keep_posted;
endtask

task automatic wait_posts_acked(realtime limit = 200.0 * US);
  realtime t0 = $realtime;
  while (bridge.acked_sequence < bridge.next_sequence && $realtime - t0 < limit) wait_us(0.5);
  if (bridge.acked_sequence < bridge.next_sequence)
    fail($sformatf("return link: %0d messages still unacknowledged", bridge.next_sequence - bridge.acked_sequence));
endtask

// Quiet rings padded at the smallest ring timer beside a test's own traffic. A test that sets
// quiet_rings before standard_setup gets that many more rings a port, from ring 8, each fed by
// one queue from QUIET_QUEUE, and a trickle of lone 64-byte packets to them.
localparam int QUIET_FIRST_RING = 8;
localparam int QUIET_QUEUE      = 900;
int  quiet_rings = 0;
int  quiet_ring_timer = 6;
int  quiet_packets = 300;
real quiet_spacing_us = 0.5;
bit  quiet_trickle_done = 0;

// Send lone packets to the quiet queues of both ports in turn. Each goes ahead of the packets
// that the test has queued, so that the quiet lines pad while the test's traffic runs.
task automatic quiet_trickle();
  for (int i = 0; i < quiet_packets; i++) begin
    tb_packet packet = send(i % 2, QUIET_QUEUE + (i / 2) % quiet_rings, 64);
    if (i % 2 == 0) begin
      void'(engine0.pending.pop_back());
      engine0.pending.push_front(packet);
    end else begin
      void'(engine1.pending.pop_back());
      engine1.pending.push_front(packet);
    end
    wait_us(quiet_spacing_us);
  end
  quiet_trickle_done = 1;
endtask

// standard setup: rings 0..3 of each port, queues mapped round robin, two pages each
task automatic standard_setup(int queues_per_port, int timeout_ticks = 1278, int ring_timer_ticks = 64,
                              int page_log2 = 14, int first_queue = 0, int timer = 0);
  set_globals(page_log2, timeout_ticks, quiet_rings > 0 ? quiet_ring_timer : ring_timer_ticks);
  for (int port = 0; port < 2; port++)
    for (int ring = 0; ring < 4; ring++) setup_ring(port * RINGS + ring, 12);
  for (int port = 0; port < 2; port++)
    for (int q = 0; q < queues_per_port; q++) begin
      int host_queue = port * QUEUES + first_queue + q;
      setup_queue(host_queue, 1, q % 4, timer);
      post_pages(host_queue, 2);
    end

  // quiet rings and their queues
  for (int port = 0; port < 2; port++)
    for (int i = 0; i < quiet_rings; i++) begin
      setup_ring(port * RINGS + QUIET_FIRST_RING + i, 12);
      setup_queue(port * QUEUES + QUIET_QUEUE + i, 1, QUIET_FIRST_RING + i, 0);
      post_pages(port * QUEUES + QUIET_QUEUE + i, 2);
    end
  wait_posts_acked();
  if (quiet_rings > 0) begin
    note($sformatf("%0d quiet rings a port at a ring timer of %0d ticks, %0d lone packets every %.2f us",
                   quiet_rings, quiet_ring_timer, quiet_packets, quiet_spacing_us));
    fork
      quiet_trickle();
    join_none

    // let the quiet lines pad before the test's own traffic begins
    wait_us(15.0);
  end
endtask

function automatic tb_packet send(int port, int queue, int length, bit bad_crc = 0, bit bad_header = 0,
                                  int hashed = -1, bit bad_hash = 0);
  if (port == 0) return engine0.send(queue, length, bad_crc, bad_header, hashed, bad_hash);
  return engine1.send(queue, length, bad_crc, bad_header, hashed, bad_hash);
endfunction

task automatic wait_engines_idle(realtime limit = 2000.0 * US);
  realtime t0 = $realtime;
  while (!(engine0.idle() && engine1.idle()) && $realtime - t0 < limit) wait_us(1.0);
  if (!(engine0.idle() && engine1.idle())) fail("packet engines still have packets to send");
endtask

// wait until the egress has been quiet for a while after the last packet op
task automatic drain(realtime limit = 1500.0 * US);
  realtime t0 = $realtime;
  int last_frames = -1;
  realtime last_change = $realtime;
  int longest = board.settings.ring_timer_ticks;
  foreach (board.settings.timeout_ticks[i])
    if (board.settings.timeout_ticks[i] > longest) longest = board.settings.timeout_ticks[i];
  if (board.settings.irq_time_ticks > longest) longest = board.settings.irq_time_ticks;
  quiet_time = longest * TICK_PS + 20.0 * US;
  wait_engines_idle();
  while ($realtime - t0 < limit) begin
    if (board.frames_accepted != last_frames) begin
      last_frames = board.frames_accepted;
      last_change = $realtime;
    end
    if ($realtime - last_change > quiet_time
        && board.ops_seen[0] == board.committed[0].size()
        && board.ops_seen[1] == board.committed[1].size()) break;
    wait_us(1.0);
  end
  note($sformatf("drained after %.1f us, %0d frames accepted", ($realtime - t0) / US, board.frames_accepted));
endtask

// compare the per-queue counters with the reference
task automatic check_counters(reference_model reference);
  begin_check("queue counters");
  foreach (used_queues[i]) begin
    int host_queue = used_queues[i];
    logic [31:0] accepted, dropped;
    int expect_accepted = 0, expect_dropped = 0;
    if (reference.queues.exists(host_queue)) begin
      expect_accepted = reference.queues[host_queue].admitted;
      expect_dropped = reference.queues[host_queue].dropped;
    end
    write_register(REG_QUEUE_SELECT, host_queue);
    read_register(REG_QUEUE_ACCEPTED, accepted);
    read_register(REG_QUEUE_DROPPED, dropped);
    if (accepted != expect_accepted || dropped != expect_dropped)
      fail($sformatf("queue %0d: counters accepted %0d dropped %0d, expected %0d and %0d",
                     host_queue, accepted, dropped, expect_accepted, expect_dropped));
  end
endtask

bit finishing = 0;

// run the reference model and print the result line
task automatic finish_test(bit drained);
  reference_model reference;
  int passed = 0;
  int failed = 0;
  if (finishing) return;
  finishing = 1;
  if (drained) begin
    reference = new(board);
    if ($test$plusargs("corrupt_host")) corrupt_one_line();
    reference.run();
    check_counters(reference);
  end else begin
    begin_check("test completed");
    fail("reference checks not run");
  end
  foreach (check_names[i]) begin
    if (check_errors[i] == 0) passed++;
    else failed++;
    note($sformatf("check %-40s %s", check_names[i], check_errors[i] == 0 ? "passed"
                   : $sformatf("FAILED (%0d errors)", check_errors[i])));
  end
  note($sformatf("packets: ingress 0 sent %0d lost %0d, ingress 1 sent %0d lost %0d; link packets %0d, replays %0d, return replays %0d",
                 engine0.packets_sent, engine0.packets_lost, engine1.packets_sent, engine1.packets_lost,
                 bridge.link_packets, board.replays_seen, bridge.return_replays));
  $display("%0d passed, %0d failed", passed, failed);
  $finish;
endtask

// read counter k of a port's statistics table
task automatic read_port_counter(int port, int index, output logic [31:0] value);
  write_register(REG_PORT_STAT_SELECT, {26'd0, 1'(port), 5'(index)});
  read_register(REG_PORT_STAT, value);
endtask

// cycles with the port's pause asserted, packer counter 6
task automatic read_pause_counter(int port, output logic [31:0] value);
  read_port_counter(port, PACKER_PAUSE_COUNTER, value);
endtask

// read counter k of a unit (0, 1 ingress, 2 return, 3 egress)
task automatic read_unit_counter(int unit, int index, output logic [31:0] value);
  read_register(REG_UNIT_COUNTERS + 16'(32 * unit + 4 * index), value);
endtask

// post pages while keeping the return window below what the bridge can resend
task automatic post_pages_paced(int host_queue, int count, bit keep_posted = 1);
  for (int i = 0; i < count; i++) begin
    while (bridge.next_sequence - bridge.acked_sequence >= 120) wait_us(0.2);
    bridge.post_page(host_queue);
  end
  bridge.auto_post[host_queue] = keep_posted;
endtask

// register writes with several requests outstanding, answered in order
task automatic write_registers_pipelined(logic [15:0] addresses [$], logic [31:0] values [$], int window = 12);
  int outstanding [$];
  realtime t0 = $realtime;
  foreach (addresses[i]) begin
    int tag;
    while (outstanding.size() > 0 && !bridge.request_address.exists(outstanding[0])) begin
      if (bridge.response_status[outstanding[0]] != STATUS_OK)
        fail($sformatf("pipelined register write with tag %0d: status %0d", outstanding[0],
                       bridge.response_status[outstanding[0]]));
      void'(outstanding.pop_front());
    end
    while (outstanding.size() >= window || bridge.window_full() || bridge.request_address.exists(bridge.next_tag)) begin
      #(10_000);
      while (outstanding.size() > 0 && !bridge.request_address.exists(outstanding[0])) begin
        if (bridge.response_status[outstanding[0]] != STATUS_OK)
          fail($sformatf("pipelined register write with tag %0d: status %0d", outstanding[0],
                         bridge.response_status[outstanding[0]]));
        void'(outstanding.pop_front());
      end
      if ($realtime - t0 > 20_000.0 * US) begin
        fail("pipelined register writes stalled");
        return;
      end
    end
    tag = bridge.next_tag;
    bridge.next_tag = (tag + 1) % 256;
    bridge.request_address[tag] = addresses[i];
    bridge.enqueue(MSG_REG_WRITE, {values[i], 8'd0, 8'(tag), addresses[i]});
    outstanding.push_back(tag);
  end
  while (outstanding.size() > 0 && $realtime - t0 < 20_000.0 * US) begin
    if (!bridge.request_address.exists(outstanding[0])) begin
      if (bridge.response_status[outstanding[0]] != STATUS_OK)
        fail($sformatf("pipelined register write with tag %0d: status %0d", outstanding[0],
                       bridge.response_status[outstanding[0]]));
      void'(outstanding.pop_front());
    end else #(10_000);
  end
  if (outstanding.size() > 0) fail($sformatf("%0d pipelined register writes never answered", outstanding.size()));
endtask

// flip one byte of one written data line, the checker must see it
function automatic void corrupt_one_line();
  logic [41:0] address;
  if (board.first_write.first(address))
    do begin
      if (board.first_write[address].kind == FRAME_DATA) begin
        logic [511:0] line = board.host.lines[address];
        line[8*17 +: 8] = ~line[8*17 +: 8];
        board.host.lines[address] = line;
        note($sformatf("host line %h corrupted on purpose", address));
        return;
      end
    end while (board.first_write.next(address));
  fail("no data line to corrupt");
endfunction

localparam logic [15:0] REG_ACTIVE          = 16'h0180;
localparam logic [15:0] REG_ACTIVE_RINGS    = 16'h01A4;
localparam logic [15:0] REG_RING_FLOOR      = 16'h01A8;
localparam logic [15:0] REG_STATS_INGRESS0  = 16'h0400;
localparam logic [15:0] REG_STATS_INGRESS1  = 16'h0420;
localparam logic [15:0] REG_STATS_RETURN    = 16'h0440;
localparam logic [15:0] REG_STATS_EGRESS    = 16'h0460;
localparam logic [15:0] REG_FLASH_ADDRESS   = 16'h0800;
localparam logic [15:0] REG_FLASH_COMMAND   = 16'h0804;
localparam logic [15:0] REG_FLASH_STATUS    = 16'h0808;
localparam logic [15:0] REG_FLASH_RAW_DATA  = 16'h080C;
localparam logic [15:0] REG_FLASH_INDEX     = 16'h0810;
localparam logic [15:0] REG_FLASH_DATA      = 16'h0814;
localparam logic [15:0] REG_FLASH_CRC       = 16'h0818;
localparam logic [15:0] REG_FLASH_LENGTH    = 16'h081C;
localparam logic [15:0] REG_FLASH_CONFIG    = 16'h0820;
localparam logic [15:0] REG_REBOOT          = 16'h0824;

localparam int STATUS_BUSY = 4;

// a planted fault named on the command line, used to show that a check can fail
function automatic bit planted(string name);
  string wanted;
  return $value$plusargs("plant=%s", wanted) && wanted == name;
endfunction

function automatic bit planted_note(string name);
  if (!planted(name)) return 0;
  note($sformatf("planted fault %s", name));
  return 1;
endfunction

task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
  logic [31:0] value;
  read_register(address, value);
  if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
endtask

// write a register and return the response status
task automatic write_register_status(logic [15:0] address, logic [31:0] data, output int status);
  bridge.reg_write(address, data, status);
endtask

// poll FLASH_STATUS until the engine is idle
task automatic flash_wait(output logic [31:0] status, input realtime limit = 2000.0 * US);
  realtime t0 = $realtime;
  do read_register(REG_FLASH_STATUS, status);
  while (status[0] && $realtime - t0 < limit);
  if (status[0]) fail($sformatf("flash engine still busy after %.0f us", limit / US));
endtask

// start a flash operation, wait for it and check its result
task automatic flash_operation(logic [31:0] command, int expected_result, string what,
                               int expected_status = STATUS_OK);
  int status;
  logic [31:0] flash_status;
  write_register_status(REG_FLASH_COMMAND, command, status);
  if (status != expected_status)
    fail($sformatf("%s: FLASH_COMMAND %h answered status %0d, expected %0d", what, command, status, expected_status));
  flash_wait(flash_status);
  if (flash_status[7:4] != expected_result)
    fail($sformatf("%s: flash result %0d, expected %0d", what, flash_status[7:4], expected_result));
endtask
