// Accesses and scanner reads cut by a domain reset

// port-bus events of port 0, taken at the negative edge so that each transfer is seen once
bit          cutoff_watch = 0;
realtime     cutoff_taken [int];
realtime     cutoff_responded [int];
realtime     cutoff_sent [$];
int          cutoff_sent_table [$];
realtime     cutoff_port_answer [$];
realtime     cutoff_answer_back [$];

always @(negedge dut.clk_ctl)
  if (cutoff_watch) begin
    if (dut.req_valid && dut.req_ready) cutoff_taken[int'(dut.req_tag)] = $realtime;
    if (dut.rsp_valid && dut.rsp_ready) cutoff_responded[int'(dut.rsp_word[11:4])] = $realtime;
    if (dut.control.cmd_valid[0] && dut.control.cmd_ready[0] && !dut.control.cmd_write[0]) begin
      cutoff_sent.push_back($realtime);
      cutoff_sent_table.push_back(int'(dut.control.cmd_addr[0][19:16]));
    end
    if (dut.control.answer_valid[0] && dut.control.answer_ready[0]) cutoff_answer_back.push_back($realtime);
  end

always @(negedge dut.clk_pk)
  if (cutoff_watch && dut.pr_valid[0]) cutoff_port_answer.push_back($realtime);

// send a register read without waiting for its response
function automatic int issue_read(logic [15:0] address);
  int tag = bridge.next_tag;
  bridge.next_tag = (tag + 1) % 256;
  bridge.request_address[tag] = address;
  bridge.enqueue(MSG_REG_READ, {32'd0, 8'd0, 8'(tag), address});
  return tag;
endfunction

function automatic realtime event_time(realtime times [int], int key);
  return times.exists(key) ? times[key] : -1.0;
endfunction

// first event of a list at or after a time, or -1
function automatic realtime first_after(realtime times [$], realtime t);
  foreach (times[i]) if (times[i] >= t) return times[i];
  return -1.0;
endfunction

// first read command of a port-bus table sent at or after a time, or -1
function automatic realtime first_sent(int table_number, realtime t);
  foreach (cutoff_sent[i]) if (cutoff_sent[i] >= t && cutoff_sent_table[i] == table_number) return cutoff_sent[i];
  return -1.0;
endfunction

// where a port-bus read was when the reset began
function automatic string access_stage(realtime start, realtime taken, realtime sent, realtime port_answer,
                                       realtime back, realtime responded);
  if (responded >= 0 && responded < start) return "done";
  if (back >= 0 && back < start) return "response";
  if (port_answer >= 0 && port_answer < start) return "answer";
  if (sent >= 0 && sent < start) return "command";
  if (taken >= 0 && taken < start) return "control";
  return "request";
endfunction

// wait until every link carries traffic again and the bridge has no message outstanding
task automatic wait_links_back(realtime limit = 400.0 * US);
  realtime t0 = $realtime;
  while (!(in0_link_ready && in1_link_ready && ret_link_ready && !bridge.ret_training && bridge.traffic)
         && $realtime - t0 < limit)
    wait_us(0.5);
  if (!(in0_link_ready && in1_link_ready && ret_link_ready && !bridge.ret_training))
    fail($sformatf("links not back %.0f us after a reset", limit / US));
  wait_posts_acked();
endtask

localparam int NO_PACKER = -1000;
localparam realtime NO_GAP = -1.0e12;

// One ring read of port 0 with a queue read of the same port queued behind it, and a control
// reset a number of control cycles after the return link takes the ring read. Unless the packer
// delay is NO_PACKER, a packer reset is requested with the control reset and released that many
// control cycles after it (before it if negative), as the sequencer's resets can end a few cycles
// apart.
task automatic cut_ring_read(int offset, int control_cycles, int packer_delay, logic [31:0] ring_value,
                             logic [31:0] queue_value, output string stage, output bit crossed,
                             output realtime gap);
  int          ring_tag, queue_tag;
  int          windows;
  realtime     reset_start, reset_end, packer_end, t0;
  realtime     ring_taken, ring_sent, ring_port_answer, ring_back, ring_responded, queue_taken, queue_sent;
  bit          ring_answered, queue_answered, ring_cut, queue_cut, across, queue_waiting;
  int          ring_status, queue_status;
  logic [31:0] ring_data, queue_data;
  string       crossing, queue_state, ring_result, queue_result, packer_note;
  bit          with_packer = packer_delay != NO_PACKER;

  wait_links_back();
  wait_us(2.0);
  cutoff_taken.delete();
  cutoff_responded.delete();
  cutoff_sent.delete();
  cutoff_sent_table.delete();
  cutoff_port_answer.delete();
  cutoff_answer_back.delete();
  cutoff_watch = 1;

  // queue both reads, then start the reset a number of control cycles after the first arrives
  ring_tag = issue_read(REG_RING_BASE_LOW);
  queue_tag = issue_read(REG_QUEUE_CONFIG);
  windows = windows_of("control");
  do @(posedge dut.clk_ret); while (!(dut.ret_link.accept && dut.ret_link.is_request));
  repeat (offset) @(negedge dut.clk_ctl);
  request_reset("control", 1);
  if (with_packer) request_reset("packer", 1);
  do @(negedge dut.clk_ctl); while (!dut.reset_ctl_control.copy);
  reset_start = $realtime;
  packer_end = -1.0;
  fork
    begin
      repeat (control_cycles - 1) @(negedge dut.clk_ctl);
      request_reset("control", 0);
      do @(negedge dut.clk_ctl); while (dut.reset_ctl_control.copy);
      reset_end = $realtime;
    end
    if (with_packer) begin
      repeat (control_cycles - 1 + packer_delay) @(negedge dut.clk_ctl);
      request_reset("packer", 0);
      do @(negedge dut.clk_pk); while (dut.g_port[0].reset_bus.copy);
      packer_end = $realtime;
    end
  join
  wait_reset_end("control", windows);

  // wait for the queue read, and give up on it only if the reset cut it off
  t0 = $realtime;
  while (bridge.request_address.exists(queue_tag) && $realtime - t0 < 400.0 * US) begin
    queue_taken = event_time(cutoff_taken, queue_tag);
    if (queue_taken >= 0 && queue_taken < reset_start && $realtime - t0 > 150.0 * US) break;
    wait_us(0.5);
  end
  wait_us(1.0);
  cutoff_watch = 0;
  ring_answered = !bridge.request_address.exists(ring_tag);
  queue_answered = !bridge.request_address.exists(queue_tag);
  bridge.request_address.delete(ring_tag);
  bridge.request_address.delete(queue_tag);
  ring_status = ring_answered ? bridge.response_status[ring_tag] : -1;
  queue_status = queue_answered ? bridge.response_status[queue_tag] : -1;
  ring_data = ring_answered ? bridge.response_data[ring_tag] : '0;
  queue_data = queue_answered ? bridge.response_data[queue_tag] : '0;

  // name the stage of the ring read at the reset
  ring_taken = event_time(cutoff_taken, ring_tag);
  ring_responded = event_time(cutoff_responded, ring_tag);
  queue_taken = event_time(cutoff_taken, queue_tag);
  ring_sent = ring_taken >= 0 ? first_sent(int'(TABLE_RING_BASE), ring_taken) : -1.0;
  ring_port_answer = ring_sent >= 0 ? first_after(cutoff_port_answer, ring_sent) : -1.0;
  ring_back = ring_port_answer >= 0 ? first_after(cutoff_answer_back, ring_port_answer) : -1.0;
  stage = access_stage(reset_start, ring_taken, ring_sent, ring_port_answer, ring_back, ring_responded);
  ring_cut = ring_taken >= 0 && ring_taken < reset_start && !(ring_responded >= 0 && ring_responded < reset_start);
  queue_cut = queue_taken >= 0 && queue_taken < reset_start
              && !(event_time(cutoff_responded, queue_tag) >= 0 && event_time(cutoff_responded, queue_tag) < reset_start);
  across = ring_sent >= 0 && ring_sent < reset_start && !(ring_back >= 0 && ring_back < reset_end);
  queue_waiting = queue_taken >= reset_end && queue_taken - reset_end < 0.2 * US;
  queue_sent = queue_taken >= 0 ? first_sent(int'(TABLE_QUEUE_CONFIG), queue_taken) : -1.0;
  crossed = across && queue_waiting;
  gap = (crossed && ring_back >= 0 && queue_sent >= 0) ? queue_sent - ring_back : NO_GAP;

  // report the case
  if (verbose)
    note($sformatf("offset %0d: reset %.0f to %.0f ns, packer reset end %.0f; ring read taken %.0f, sent %.0f, answered at the port %.0f, back %.0f; queue read taken %.0f, sent %.0f",
                   offset, reset_start / 1000, reset_end / 1000, packer_end / 1000, ring_taken / 1000,
                   ring_sent / 1000, ring_port_answer / 1000, ring_back / 1000, queue_taken / 1000,
                   queue_sent / 1000));
  crossing = across ? ", its answer crossed the reset" : "";
  packer_note = with_packer ? $sformatf(" with a packer reset released %0d control cycles after it", packer_delay) : "";
  queue_state = queue_waiting ? "waiting as the reset ended" : queue_cut ? "cut off" : "taken later";
  ring_result = ring_answered ? $sformatf("status %0d data %h", ring_status, ring_data) : "not answered";
  queue_result = queue_answered ? $sformatf("status %0d data %h", queue_status, queue_data) : "not answered";
  note($sformatf("offset %0d%s: ring read in the %s stage at the reset%s, queue read %s; ring read %s, queue read %s",
                 offset, packer_note, stage, crossing, queue_state, ring_result, queue_result));

  // Check each read against its own entry. PORT_RESET is a legal answer while the packer is in reset.
  if (ring_answered) begin
    if (ring_status == STATUS_OK) begin
      if (ring_data != ring_value)
        fail($sformatf("offset %0d: ring read returned %h, ring 0 base is %h", offset, ring_data, ring_value));
    end else if (!(with_packer && ring_status == STATUS_PORT_RESET))
      fail($sformatf("offset %0d: ring read answered status %0d", offset, ring_status));
  end else if (!ring_cut)
    fail($sformatf("offset %0d: ring read not cut off by the reset got no response", offset));
  if (queue_answered) begin
    if (queue_status == STATUS_OK) begin
      if (queue_data == ring_value)
        fail($sformatf("offset %0d: queue read returned %h, the answer of the ring read that the reset cut off",
                       offset, queue_data));
      else if (queue_data != queue_value)
        fail($sformatf("offset %0d: queue read returned %h, queue 0 config is %h", offset, queue_data, queue_value));
    end else if (!(with_packer && queue_status == STATUS_PORT_RESET))
      fail($sformatf("offset %0d: queue read answered status %0d", offset, queue_status));
  end else if (!queue_cut)
    fail($sformatf("offset %0d: queue read not cut off by the reset got no response", offset));
endtask

// Sweep a control reset across a ring read of port 0 whose value differs from that of the queue
// read queued behind it, first alone and short, then together with a packer reset that holds the
// ring read's command or answer at the port. Both selects return to 0 in a control reset, so the
// reads address ring 0 and queue 0 whether they are served before or after it.
task automatic test_reset_control_port_answer();
  localparam int MAX_OFFSETS = 40;
  logic [31:0] ring_value = 32'(ring_address(0));
  logic [31:0] queue_value = {22'd0, 2'd2, 7'd3, 1'b1};
  int crossed = 0;
  int finished_before = 0;
  int runs = 0;
  int in_path [$];
  realtime closest = NO_GAP;
  bring_up();
  standard_setup(4);

  // give queue 0 a configuration that differs from the ring base
  setup_queue(0, 1, 3, 2);
  write_register(REG_RING_SELECT, 0);
  write_register(REG_QUEUE_SELECT, 0);
  expect_register(REG_RING_BASE_LOW, ring_value, "ring 0 base before the sweep");
  expect_register(REG_QUEUE_CONFIG, queue_value, "queue 0 config before the sweep");

  // sweep a two-cycle control reset until it comes after the ring read has ended
  note("control reset alone");
  for (int offset = 0; offset < MAX_OFFSETS && finished_before < 2; offset++) begin
    string   stage;
    bit      case_met;
    realtime gap;
    cut_ring_read(offset, 2, NO_PACKER, ring_value, queue_value, stage, case_met, gap);
    runs++;
    crossed += case_met;
    if (gap != NO_GAP && (closest == NO_GAP || gap < closest)) closest = gap;
    if (stage == "done") finished_before++;
    if (stage == "command" || stage == "answer") in_path.push_back(offset);
  end
  if (finished_before == 0) fail($sformatf("the sweep of %0d offsets never reached the end of the ring read", runs));
  if (in_path.size() == 0) fail("no offset met the ring read inside the port-bus path");

  // repeat the offsets that met the port-bus path with a packer reset ending near the control reset
  note("control reset with a packer reset");
  foreach (in_path[i])
    for (int delay = -2; delay <= 4; delay += 2) begin
      string   stage;
      bit      case_met;
      realtime gap;
      cut_ring_read(in_path[i], 8, delay, ring_value, queue_value, stage, case_met, gap);
      runs++;
      crossed += case_met;
      if (gap != NO_GAP && (closest == NO_GAP || gap < closest)) closest = gap;
    end

  // the sweep must have left an answer in flight across the reset with the next read waiting
  if (crossed == 0)
    fail("no offset left the ring read's answer in flight across the reset with the queue read waiting");
  note($sformatf("%0d of %0d runs left the answer in flight across the reset with the queue read waiting",
                 crossed, runs));
  if (closest != NO_GAP)
    note($sformatf("the queue read left the control block %.0f ns or more after the old answer reached it",
                   closest / 1000));
  wait_links_back();
  expect_register(REG_QUEUE_CONFIG, queue_value, "queue 0 config after the sweep");
endtask

// timer-scanner events of port 0
bit      scanner_watch = 0;
int      scanner_stamp [int];
realtime scanner_flush_op [int];

always @(negedge dut.clk_pk)
  if (scanner_watch) begin
    if (dut.g_port[0].admission.timer_we && dut.g_port[0].admission.timer_wdata.valid)
      scanner_stamp[int'(dut.g_port[0].admission.timer_queue)] = int'(dut.g_port[0].admission.timer_wdata.stamp);
    if (dut.g_port[0].flush_op_valid && dut.g_port[0].flush_op_ready)
      scanner_flush_op[int'(dut.g_port[0].flush_op.queue)] = $realtime;
  end

// the latest flushed tail of a host queue, or null
function automatic eg_frame latest_tail(int host_queue, output int count);
  eg_frame tail = null;
  count = 0;
  foreach (board.line_frames[host_queue / QUEUES][i]) begin
    eg_frame f = board.line_frames[host_queue / QUEUES][i];
    if (f.kind == FRAME_TAIL && int'(f.header[63:53]) == host_queue) begin
      tail = f;
      count++;
    end
  end
  return tail;
endfunction

// Two queues in the same lane of neighbouring scanner rows: the first is far from due and the
// second is due. A packer reset is swept across the scanner's read of the two rows. The early
// tail must not leave before it falls due, and the due tail must not wait for another sweep.
localparam int SCAN_EARLY_QUEUE = 202;
localparam int SCAN_DUE_QUEUE   = SCAN_EARLY_QUEUE + 4;
localparam int SCAN_START_ROWS  = 7;
localparam realtime SCAN_SWEEP  = 256.0 * 1.0e6 / 93.75;

// one tail in each queue and one packer reset, a number of packer cycles after the scanner passes
// a row ahead of them; returns the row in the read stage and whether the due tail met the reset
task automatic scan_reset_round(int offset, int length, int due_threshold, int early_threshold,
                                output int read_row, output bit met);
  tb_packet    due_packet, early_packet;
  eg_frame     due_tail, early_tail;
  int          due_before, early_before, due_count, early_count;
  int          windows;
  int          due_stamp, due_age, evaluate_row;
  bit          read_valid, due_at_reset, due_after_reset;
  realtime     reset_start, reset_end, t0;
  realtime     due_delay, early_age;
  logic [14:0] age;
  string       read_stage, evaluate_stage, due_flush;
  int          early_row = SCAN_EARLY_QUEUE / 4;

  scanner_stamp.delete();
  scanner_flush_op.delete();
  scanner_watch = 1;
  void'(latest_tail(SCAN_DUE_QUEUE, due_before));
  void'(latest_tail(SCAN_EARLY_QUEUE, early_before));
  met = 0;
  read_row = -1;

  // leave a tail in each queue and wait for both stamps
  due_packet = send(0, SCAN_DUE_QUEUE, length + 10);
  early_packet = send(0, SCAN_EARLY_QUEUE, length);
  t0 = $realtime;
  while (!(scanner_stamp.exists(SCAN_DUE_QUEUE) && scanner_stamp.exists(SCAN_EARLY_QUEUE))
         && $realtime - t0 < 30.0 * US)
    wait_us(0.05);
  if (!(scanner_stamp.exists(SCAN_DUE_QUEUE) && scanner_stamp.exists(SCAN_EARLY_QUEUE))) begin
    fail($sformatf("offset %0d: the two tails were not stamped within 30 us", offset));
    return;
  end
  due_stamp = scanner_stamp[SCAN_DUE_QUEUE];

  // wait until the due tail falls due, then for the scanner to come round to the rows
  do begin
    @(negedge dut.clk_pk);
    age = dut.g_port[0].admission.now - 15'(due_stamp);
  end while (int'(age) < due_threshold);
  do @(negedge dut.clk_pk);
  while (!(dut.g_port[0].admission.scan_issue
           && int'(dut.g_port[0].admission.scan_row) == early_row - SCAN_START_ROWS));
  repeat (offset) @(negedge dut.clk_pk);
  windows = windows_of("packer 0");
  request_reset("packer", 1);

  // name the rows in the read and evaluate stages as admission enters the reset
  do @(negedge dut.clk_pk); while (!dut.g_port[0].reset_admission.copy);
  reset_start = $realtime;
  read_valid = dut.g_port[0].admission.scan_read_valid;
  if (read_valid) read_row = int'(dut.g_port[0].admission.scan_read_row);
  evaluate_row = dut.g_port[0].admission.scan_data_valid ? int'(dut.g_port[0].admission.scan_data_row) : -1;
  age = dut.g_port[0].admission.now - 15'(due_stamp);
  due_age = int'(age);
  wait_us(0.5);
  request_reset("packer", 0);
  do @(negedge dut.clk_pk); while (dut.g_port[0].reset_admission.copy);
  reset_end = $realtime;
  wait_reset_end("packer 0", windows);

  // wait for both tails, the early one falls due about its threshold after its stamp
  t0 = $realtime;
  do begin
    wait_us(0.2);
    due_tail = latest_tail(SCAN_DUE_QUEUE, due_count);
    early_tail = latest_tail(SCAN_EARLY_QUEUE, early_count);
  end while ((due_count == due_before || early_count == early_before)
             && $realtime - t0 < early_threshold * TICK_PS + 20.0 * US);
  scanner_watch = 0;
  if (due_count == due_before || early_count == early_before) begin
    fail($sformatf("offset %0d: a tail was not flushed (due %0d, early %0d)", offset,
                   due_count - due_before, early_count - early_before));
    return;
  end

  // report the case
  due_at_reset = due_age >= due_threshold;
  due_after_reset = scanner_flush_op.exists(SCAN_DUE_QUEUE) && scanner_flush_op[SCAN_DUE_QUEUE] > reset_start;
  met = read_valid && due_at_reset && due_after_reset;
  due_delay = due_tail.t_sent - reset_end;
  early_age = early_tail.t_sent - early_packet.t_last_word;
  read_stage = read_valid ? $sformatf("row %0d", read_row) : "empty";
  evaluate_stage = evaluate_row >= 0 ? $sformatf("row %0d", evaluate_row) : "empty";
  due_flush = due_after_reset ? "after" : "before";
  note($sformatf("offset %0d: read stage %s, evaluate stage %s, due tail %0d ticks old and flushed %s the reset, sent %.2f us after it; early tail sent %.2f us after its last word",
                 offset, read_stage, evaluate_stage, due_age, due_flush, due_delay / US, early_age / US));

  // check the early tail against its threshold and the due tail against one sweep
  if (early_age < (early_threshold - 1) * TICK_PS)
    fail($sformatf("offset %0d: queue %0d flushed %.2f us after its last word, before it falls due (%.2f us)",
                   offset, SCAN_EARLY_QUEUE, early_age / US, (early_threshold - 1) * TICK_PS / US));
  if (due_at_reset && due_after_reset && due_delay > SCAN_SWEEP)
    fail($sformatf("offset %0d: queue %0d was due at the reset and left %.2f us after it, more than a sweep",
                   offset, SCAN_DUE_QUEUE, due_delay / US));
endtask

task automatic test_reset_packer_scanner();
  localparam int OFFSETS = 9;
  int early_row = SCAN_EARLY_QUEUE / 4;
  int due_row = SCAN_DUE_QUEUE / 4;
  int due_threshold, early_threshold;
  int met [2] = '{0, 0};
  int rounds = 0;
  bring_up();
  standard_setup(4);
  setup_queue(SCAN_EARLY_QUEUE, 1, 1, 3);
  setup_queue(SCAN_DUE_QUEUE, 1, 2, 0);
  post_pages(SCAN_EARLY_QUEUE, 2);
  post_pages(SCAN_DUE_QUEUE, 2);
  wait_posts_acked();

  // thresholds of the two timer selects, in ticks
  due_threshold = board.settings.timeout_ticks[0] - board.settings.lead_ticks;
  early_threshold = board.settings.timeout_ticks[3] - board.settings.lead_ticks;
  note($sformatf("due queue %0d in row %0d at %0d ticks, early queue %0d in row %0d at %0d ticks",
                 SCAN_DUE_QUEUE, due_row, due_threshold, SCAN_EARLY_QUEUE, early_row, early_threshold));
  if (early_threshold < due_threshold + 40) fail("the timer selects are too close for the sweep");

  // sweep the reset over the reads of the rows; repeat a round whose due tail left before the
  // reset, because the scanner passed its row between the due time and the trigger row
  for (int offset = 0; offset < OFFSETS; offset++)
    for (int attempt = 0; attempt < 3; attempt++) begin
      int read_row;
      bit round_met;
      scan_reset_round(offset, 90 + rounds, due_threshold, early_threshold, read_row, round_met);
      rounds++;
      if (round_met && read_row == early_row) met[0]++;
      if (round_met && read_row == due_row) met[1]++;
      if (round_met || read_row < 0) break;
    end

  // the sweep must have met both rows in the read stage
  if (met[0] == 0) fail($sformatf("no offset met the read of row %0d in flight at the reset", early_row));
  if (met[1] == 0) fail($sformatf("no offset met the read of row %0d in flight at the reset", due_row));
  note($sformatf("%0d rounds; the reset met the read of row %0d %0d times and of row %0d %0d times",
                 rounds, early_row, met[0], due_row, met[1]));
  drain();
endtask

// test table
`RXP_TEST("reset_control_port_answer", test_reset_control_port_answer())
`RXP_TEST("reset_packer_scanner", test_reset_packer_scanner())
