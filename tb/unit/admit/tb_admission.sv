// Admission unit testbench

`timescale 1ns/1ps

module tb_admission;
  import rxp_pkg::*;

  localparam int PORT = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                   desc_valid = 1'b0;
  logic                   desc_ready;
  logic [QUEUE_BITS-1:0]  desc_queue = '0;
  logic [LENGTH_BITS-1:0] desc_length = '0;
  logic [HASH_BITS-1:0]   desc_hash = '0;
  logic                   post_valid = 1'b0;
  logic                   post_ready;
  logic [QUEUE_BITS-1:0]  post_queue = '0;
  logic [PFN_BITS-1:0]    post_pfn = '0;
  logic                   pkt_op_valid;
  logic                   pkt_op_ready = 1'b1;
  packer_op_t             pkt_op;
  logic                   flush_op_valid;
  logic                   flush_op_ready = 1'b1;
  packer_op_t             flush_op;
  logic                   busy_valid = 1'b0;
  logic [QUEUE_BITS-1:0]  busy_queue = '0;
  logic                   done_valid = 1'b0;
  logic [QUEUE_BITS-1:0]  done_queue = '0;
  logic [RINGS-1:0]       ring_room = '1;
  logic                   reserve_valid;
  logic [RING_BITS-1:0]   reserve_ring;
  logic                   admission_holding;
  logic [3:0]             hold_valid;
  logic [3:0][RING_BITS-1:0] hold_ring;
  logic                   release_valid;
  logic                   release_ready = 1'b1;
  logic [63:0]            release_word;
  logic                   pb_valid = 1'b0;
  logic                   pb_write = 1'b0;
  logic [19:0]            pb_addr = '0;
  logic [63:0]            pb_wdata = '0;
  logic                   pr_valid;
  logic [63:0]            pr_rdata;
  logic                   page_held;
  logic [8*32-1:0]        stats;

  rxp_admission #(.PORT(PORT)) dut (.*);

  int errors = 0;
  int read_latency = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // record operations, releases and reservations
  packer_op_t packets [$];
  longint     packet_cycles [$];
  packer_op_t flushes [$];
  longint     flush_cycles [$];
  logic [63:0] releases [$];
  logic [RING_BITS-1:0] reserves [$];
  logic                 reserve_before;

  // model the packer, which ends a packet or drop a few cycles after its words and never in reset
  longint               done_due [$];
  logic [QUEUE_BITS-1:0] done_for [$];

  // the hash of each descriptor, which an accepted packet carries and a drop loses
  logic [HASH_BITS-1:0] sent_hashes [$];

  always @(posedge clk) begin
    if (pkt_op_valid && pkt_op_ready) begin
      if (sent_hashes.size() == 0)
        fail("packet op with no descriptor sent");
      else if (pkt_op.hash !== (pkt_op.kind == OP_PACKET ? sent_hashes[0] : '0))
        fail($sformatf("queue %0d op kind %0d hash %09h, descriptor hash %09h", pkt_op.queue, pkt_op.kind,
                       pkt_op.hash, sent_hashes[0]));
      if (sent_hashes.size() != 0) void'(sent_hashes.pop_front());
      packets.push_back(pkt_op);
      packet_cycles.push_back(cycle);
      done_due.push_back(cycle + (pkt_op.length + 7) / 8 + 4);
      done_for.push_back(pkt_op.queue);
    end
    if (flush_op_valid && flush_op_ready) begin
      flushes.push_back(flush_op);
      flush_cycles.push_back(cycle);
    end
    if (release_valid && release_ready) releases.push_back(release_word);
    if (reserve_valid && !rst) reserves.push_back(reserve_ring);
  end

  longint last_done_cycle [1024];
  always @(negedge clk) begin
    done_valid <= 1'b0;
    if (done_due.size() != 0 && done_due[0] <= cycle && !rst) begin
      done_valid <= 1'b1;
      done_queue <= done_for[0];
      last_done_cycle[done_for[0]] = cycle + 1;
      void'(done_due.pop_front());
      void'(done_for.pop_front());
    end
  end

  // port bus access
  task automatic clear_records();
    packets.delete();
    packet_cycles.delete();
    flushes.delete();
    flush_cycles.delete();
    releases.delete();
    reserves.delete();
  endtask

  task automatic table_write(input logic [3:0] table_id, input int index, input logic [63:0] data);
    @(negedge clk);
    pb_valid = 1'b1; pb_write = 1'b1; pb_addr = {table_id, 16'(index)}; pb_wdata = data;
    @(negedge clk);
    pb_valid = 1'b0; pb_write = 1'b0;
  endtask

  task automatic table_read(input logic [3:0] table_id, input int index, output logic [63:0] data);
    int waited;
    @(negedge clk);
    pb_valid = 1'b1; pb_write = 1'b0; pb_addr = {table_id, 16'(index)};
    @(negedge clk);
    pb_valid = 1'b0;
    waited = 1;
    while (!pr_valid && waited <= 8) begin
      @(negedge clk);
      waited++;
    end
    if (!pr_valid) fail($sformatf("no read answer for table %0d entry %0d within 8 cycles", table_id, index));
    if (waited > read_latency) read_latency = waited;
    data = pr_rdata;
  endtask

  task automatic expect_count(input logic [3:0] table_id, input int queue, input int expected);
    logic [63:0] value;
    table_read(table_id, queue, value);
    if (value != 64'(expected))
      fail($sformatf("table %0d queue %0d reads %0d, expected %0d", table_id, queue, value, expected));
  endtask

  int queue_ring [1024];

  task automatic queue_config(input int queue, input bit enable, input int ring, input int timer_sel);
    table_write(TABLE_QUEUE_CONFIG, queue, 64'({2'(timer_sel), 7'(ring), enable}));
    queue_ring[queue] = ring;
  endtask

  task automatic post(input int queue, input logic [PFN_BITS-1:0] pfn);
    @(negedge clk);
    post_valid = 1'b1; post_queue = QUEUE_BITS'(queue); post_pfn = pfn;
    while (!post_ready) @(negedge clk);
    @(negedge clk);
    post_valid = 1'b0;
  endtask

  task automatic send(input int queue, input int length);
    @(negedge clk);
    desc_valid = 1'b1; desc_queue = QUEUE_BITS'(queue); desc_length = LENGTH_BITS'(length);
    desc_hash = $urandom_range(0, 1) ? {1'b1, 32'($urandom)} : '0;
    sent_hashes.push_back(desc_hash);
    while (!desc_ready) @(negedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic next_packet(output packer_op_t op, output longint at);
    int waited = 0;
    while (packets.size() == 0 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (packets.size() == 0) begin
      fail("no packet op");
      op = '0;
      at = 0;
    end else begin
      op = packets.pop_front();
      at = packet_cycles.pop_front();
    end
  endtask

  task automatic expect_packet(input int queue, input op_kind_e kind, input logic [5:0] offset,
                               input logic [LINE_ADDR_BITS-1:0] line_addr);
    packer_op_t op;
    longint at;
    next_packet(op, at);
    if (op.queue != QUEUE_BITS'(queue) || op.kind != kind)
      fail($sformatf("op for queue %0d kind %0d, expected queue %0d kind %0d", op.queue, op.kind, queue, kind));
    else if (kind == OP_PACKET && (op.offset != offset || op.line_addr != line_addr))
      fail($sformatf("queue %0d packet at line %h offset %0d, expected line %h offset %0d",
                     queue, op.line_addr, op.offset, line_addr, offset));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [LINE_ADDR_BITS-1:0] line_of(input logic [PFN_BITS-1:0] pfn, input int position);
    return {pfn, 6'd0} + LINE_ADDR_BITS'(position / 64);
  endfunction

  // give the queues of the traffic step rows 8 to 255, clear of the earlier tests, 67 rows apart
  localparam int STEP_QUEUES = 48;

  function automatic int step_queue(input int index);
    return 4 * (8 + (67 * index) % 248) + index % 4;
  endfunction

  function automatic logic [63:0] release_of(input int queue, input logic [PFN_BITS-1:0] pfn);
    return {12'd0, pfn, 1'b0, 1'(PORT), 10'(queue), FRAME_RELEASE};
  endfunction

  task automatic expect_release(input int queue, input logic [PFN_BITS-1:0] pfn);
    idle(4);
    if (releases.size() == 0) fail($sformatf("no page release for queue %0d", queue));
    else begin
      logic [63:0] word = releases.pop_front();
      if (word != release_of(queue, pfn))
        fail($sformatf("release %h, expected %h", word, release_of(queue, pfn)));
    end
  endtask

  localparam int THRESHOLD_TICKS = 30;
  localparam int SWEEP = 256;

  // keep the timer settings for the line monitor
  int timeout_ticks [4] = '{32767, 32767, 32767, 32767};
  int lead_ticks = 0;

  task automatic timeout_write(input int select, input int ticks);
    table_write(TABLE_GLOBAL, int'(GLOBAL_TIMEOUT0) + select, 64'(ticks));
    timeout_ticks[select] = ticks;
  endtask

  task automatic lead_write(input int ticks);
    table_write(TABLE_GLOBAL, int'(GLOBAL_LEAD), 64'(ticks));
    lead_ticks = ticks;
  endtask

  function automatic int threshold_of(input logic [1:0] select);
    return timeout_ticks[select] > lead_ticks ? timeout_ticks[select] - lead_ticks : 0;
  endfunction

  // wait for a flush of one queue and check its age window against timeout minus lead
  task automatic expect_timer_flush(input int queue, input logic [PFN_BITS-1:0] pfn, input int position,
                                    input bit check_age = 1'b1);
    longint earliest, latest;
    int waited = 0;
    while (flushes.size() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (flushes.size() == 0) begin
      fail($sformatf("no flush for queue %0d", queue));
    end else begin
      packer_op_t op = flushes.pop_front();
      longint at = flush_cycles.pop_front();
      earliest = last_done_cycle[queue] + (THRESHOLD_TICKS - 1) * TICK_CYCLES;
      latest   = last_done_cycle[queue] + (THRESHOLD_TICKS + 1) * TICK_CYCLES + SWEEP + 16;
      if (op.queue != QUEUE_BITS'(queue) || op.kind != OP_FLUSH)
        fail($sformatf("flush for queue %0d, expected %0d", op.queue, queue));
      if (op.offset != 6'(position % 64) || op.line_addr != line_of(pfn, position))
        fail($sformatf("flush of queue %0d at line %h with %0d bytes, expected line %h with %0d",
                       queue, op.line_addr, op.offset, line_of(pfn, position), position % 64));
      if (check_age && (at < earliest || at > latest))
        fail($sformatf("flush of queue %0d at cycle %0d, outside %0d..%0d", queue, at, earliest, latest));
      else
        $display("  flush of queue %0d %0d cycles after its tail", queue, at - last_done_cycle[queue]);
    end
  endtask

  // Track every partial line while line_watch is set. A line opens when the packer finishes a
  // packet that leaves a tail with no later packet of its queue in flight, and it closes with
  // the flush op of its queue or with the next packet op of its queue, which completes it.
  //
  // The deadline counts from the cycle in which done_valid of that packet is sampled: 1 cycle to
  // the stamp, 15 x (timeout - lead) cycles until the age reaches the threshold, 256 cycles for one
  // sweep, 116 cycles of scan reads skipped by timer writes (as charged in the flush-lead sum),
  // 11 cycles from the scan read to the op, 5 cycles for a command already under way, and then
  // 6 cycles (five stages and a timer clear) for every flush op issued since the line could first
  // fall due.
  localparam int SKIPPED_READS = 116;
  localparam int SCAN_TO_OP = 11;
  localparam int COMMAND_CYCLES = 5;

  typedef struct {
    longint born;
    longint due;
    longint limit;
    int     flushes_at_due;
    bit     due_seen;
    bit     reported;
  } line_t;

  bit         line_watch = 1'b0;
  line_t      lines [int];
  packer_op_t flight_ops [$];
  int         flush_total = 0;
  int         lines_opened, lines_flushed, lines_completed, lines_completed_due, meetings;
  longint     least_margin;

  // write points of the queues under watch, with 4 KB pages
  bit                  model_on [1024];
  int                  model_position [1024];
  int                  model_pages [1024];
  logic [PFN_BITS-1:0] model_pfn [1024][2];
  logic [63:0]         model_releases [$];

  function automatic longint deadline_of(input line_t line);
    return line.limit + 6 * (line.due_seen ? longint'(flush_total - line.flushes_at_due) : 0);
  endfunction

  function automatic bit packet_in_flight(input int queue);
    foreach (flight_ops[i])
      if (flight_ops[i].kind == OP_PACKET && int'(flight_ops[i].queue) == queue) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void open_line(input packer_op_t op);
    line_t line;
    int threshold = threshold_of(op.timer_sel);
    line.born           = cycle;
    line.due            = cycle + TICK_CYCLES * (threshold > 0 ? threshold - 1 : 0);
    line.limit          = cycle + 1 + TICK_CYCLES * threshold + SWEEP + SKIPPED_READS + SCAN_TO_OP +
                          COMMAND_CYCLES;
    line.flushes_at_due = 0;
    line.due_seen       = 1'b0;
    line.reported       = 1'b0;
    lines[int'(op.queue)] = line;
    lines_opened++;
  endfunction

  function automatic void close_line(input int queue, input bit flushed);
    line_t  line = lines[queue];
    longint deadline = deadline_of(line);
    if (flushed && cycle < line.due)
      fail($sformatf("flush of queue %0d %0d cycles after its tail, before it can be due", queue,
                     cycle - line.born));
    if (cycle > deadline && !line.reported)
      fail($sformatf("line of queue %0d left %0d cycles after its tail, deadline %0d", queue,
                     cycle - line.born, deadline - line.born));
    if (deadline - cycle < least_margin) least_margin = deadline - cycle;
    if (flushed) lines_flushed++;
    else begin
      lines_completed++;
      if (cycle >= line.due - 16) lines_completed_due++;
    end
    lines.delete(queue);
  endfunction

  function automatic void model_move(input int queue);
    model_releases.push_back(release_of(queue, model_pfn[queue][0]));
    model_pfn[queue][0] = model_pfn[queue][1];
    model_pages[queue]--;
  endfunction

  function automatic void model_packet(input packer_op_t op);
    int  queue = int'(op.queue);
    int  position = model_position[queue];
    int  finish = position + int'(op.length);
    bit  accepted = model_pages[queue] != 0 && (finish <= 4096 || model_pages[queue] == 2) &&
                    finish < 8192;
    if (!model_on[queue]) begin
      fail($sformatf("op for queue %0d, which is not under watch", queue));
      return;
    end
    if (!accepted) begin
      if (op.kind != OP_DROP) fail($sformatf("queue %0d op kind %0d, expected a drop", queue, op.kind));
      return;
    end
    if (op.kind != OP_PACKET || op.offset != 6'(position) ||
        op.line_addr != line_of(model_pfn[queue][0], position))
      fail($sformatf("queue %0d op kind %0d at line %h offset %0d, expected a packet at line %h offset %0d",
                     queue, op.kind, op.line_addr, op.offset, line_of(model_pfn[queue][0], position),
                     position % 64));
    if (finish >= 4096) begin
      model_move(queue);
      finish -= 4096;
    end
    model_position[queue] = finish;
  endfunction

  function automatic void model_flush(input packer_op_t op);
    int queue = int'(op.queue);
    int position = model_position[queue];
    if (!model_on[queue] || model_pages[queue] == 0) begin
      fail($sformatf("flush of queue %0d, which holds no page under watch", queue));
      return;
    end
    if (op.offset != 6'(position) || op.line_addr != line_of(model_pfn[queue][0], position))
      fail($sformatf("flush of queue %0d at line %h with %0d bytes, expected line %h with %0d", queue,
                     op.line_addr, op.offset, line_of(model_pfn[queue][0], position), position % 64));
    position = (position / 64 + 1) * 64;
    if (position == 4096) begin
      model_move(queue);
      position = 0;
    end
    model_position[queue] = position;
  endfunction

  always @(posedge clk) begin
    if (line_watch && !rst) begin
      // retire the finished op, its tail opens a line unless a later packet of the queue follows
      if (done_valid) begin
        if (flight_ops.size() == 0) begin
          fail("done with no op in flight");
        end else begin
          packer_op_t finished;
          finished = flight_ops.pop_front();
          if (finished.queue != done_queue)
            fail($sformatf("done for queue %0d, expected %0d", done_queue, finished.queue));
          if (finished.kind == OP_PACKET && 6'(finished.offset + 6'(finished.length)) != 6'd0 &&
              !packet_in_flight(int'(finished.queue)))
            open_line(finished);
        end
      end

      // check ops against the write points, a packet op completes the line of its queue
      if (pkt_op_valid && pkt_op_ready) begin
        flight_ops.push_back(pkt_op);
        model_packet(pkt_op);
        if (pkt_op.kind == OP_PACKET && lines.exists(int'(pkt_op.queue)))
          close_line(int'(pkt_op.queue), 1'b0);
      end
      if (flush_op_valid && flush_op_ready) begin
        model_flush(flush_op);
        if (!lines.exists(int'(flush_op.queue)))
          fail($sformatf("flush of queue %0d, which has no partial line", flush_op.queue));
        else
          close_line(int'(flush_op.queue), 1'b1);
        flush_total++;
      end

      // note the flushes ahead of each line once it can be due, and report a missed deadline
      foreach (lines[queue]) begin
        if (!lines[queue].due_seen && cycle >= lines[queue].due) begin
          lines[queue].due_seen       = 1'b1;
          lines[queue].flushes_at_due = flush_total;
        end
        if (!lines[queue].reported && cycle > deadline_of(lines[queue])) begin
          lines[queue].reported = 1'b1;
          fail($sformatf("line of queue %0d still open %0d cycles after its tail", queue,
                         cycle - lines[queue].born));
        end
      end

      // count flush candidates that meet a packet of another queue being issued
      if (dut.cand_valid && dut.flight_push && dut.accept && dut.queue_eval != dut.cand_queue) meetings++;
    end
  end

  // Watch the hold entries at the ports. A descriptor is in flight from its handshake to the
  // cycle after the packer takes its op, and each reservation pairs in order with the packet op
  // of an accepted descriptor.
  typedef struct {
    int     queue;
    int     ring;
    bit     taken;
    longint taken_at;
  } held_desc_t;

  bit         hold_watch = 1'b0;
  int         room_lag = 2;
  held_desc_t hold_flight [$];
  int         hold_accepted [$];
  longint     hold_reserve_at [$];
  int         hold_reserve_ring [$];
  logic [3:0] hold_seen_valid [longint];
  logic [3:0][RING_BITS-1:0] hold_seen_ring [longint];
  int         holds_checked = 0, hold_drops = 0, hold_quiet_cycles = 0, hold_quiet_posts = 0;
  int         hold_quiet_flushes = 0, hold_busy_cycles = 0;
  longint     last_handshake = -1, last_reservation = -1, holding_first = -1, holding_last = -1;

  function automatic void check_hold_window(input int ring, input longint reserved_at);
    for (longint t = reserved_at - room_lag; t <= reserved_at + 1; t++) begin
      bit named = 1'b0;
      if (!hold_seen_valid.exists(t)) begin
        fail($sformatf("no hold entry sample %0d cycles from the reservation at cycle %0d", t - reserved_at,
                       reserved_at));
        continue;
      end
      for (int i = 0; i < 4; i++)
        if (hold_seen_valid[t][i] && hold_seen_ring[t][i] == RING_BITS'(ring)) named = 1'b1;
      if (!named)
        fail($sformatf("ring %0d of the packet reserved at cycle %0d in no valid hold entry %0d cycles from it (%b %h)",
                       ring, reserved_at, t - reserved_at, hold_seen_valid[t], hold_seen_ring[t]));
    end
    holds_checked++;
  endfunction

  always @(posedge clk) begin
    if (desc_valid && desc_ready) last_handshake = cycle;
    if (reserve_valid && !rst) last_reservation = cycle;
    if (admission_holding) begin
      if (holding_first < 0) holding_first = cycle;
      holding_last = cycle;
    end

    if (hold_watch && !rst) begin
      // retire descriptors whose op was taken before the last cycle, then add the new one
      while (hold_flight.size() != 0 && hold_flight[0].taken && hold_flight[0].taken_at + 1 < cycle)
        void'(hold_flight.pop_front());
      if (desc_valid && desc_ready) hold_flight.push_back('{int'(desc_queue), queue_ring[desc_queue], 1'b0, 0});

      // check every valid entry against the rings in flight
      for (int i = 0; i < 4; i++)
        if (hold_valid[i]) begin
          bit known;
          known = 1'b0;
          foreach (hold_flight[k])
            if (RING_BITS'(hold_flight[k].ring) == hold_ring[i]) known = 1'b1;
          if (hold_flight.size() == 0)
            fail($sformatf("hold entry %0d names ring %0d with no descriptor in flight", i, hold_ring[i]));
          else if (!known)
            fail($sformatf("hold entry %0d names ring %0d, which no descriptor in flight uses", i, hold_ring[i]));
        end
      if (hold_flight.size() == 0) begin
        hold_quiet_cycles++;
        if (post_valid && post_ready) hold_quiet_posts++;
        if (flush_op_valid && flush_op_ready) hold_quiet_flushes++;
      end else begin
        hold_busy_cycles++;
      end
      hold_seen_valid[cycle] = hold_valid;
      hold_seen_ring[cycle]  = hold_ring;
      if (hold_seen_valid.exists(cycle - 512)) begin
        hold_seen_valid.delete(cycle - 512);
        hold_seen_ring.delete(cycle - 512);
      end

      // pair each op with the oldest descriptor still waiting for one
      if (pkt_op_valid && pkt_op_ready) begin
        int k;
        k = 0;
        while (k < hold_flight.size() && hold_flight[k].taken) k++;
        if (k == hold_flight.size()) begin
          fail($sformatf("op for queue %0d with no descriptor in flight", pkt_op.queue));
        end else begin
          if (hold_flight[k].queue != int'(pkt_op.queue))
            fail($sformatf("op for queue %0d, oldest descriptor in flight is for queue %0d", pkt_op.queue,
                           hold_flight[k].queue));
          hold_flight[k].taken    = 1'b1;
          hold_flight[k].taken_at = cycle;
          if (pkt_op.kind == OP_PACKET) hold_accepted.push_back(hold_flight[k].ring);
          else hold_drops++;
        end
      end
      if (reserve_valid) begin
        hold_reserve_at.push_back(cycle);
        hold_reserve_ring.push_back(int'(reserve_ring));
      end

      // check a reservation once the cycle after it has been sampled
      while (hold_accepted.size() != 0 && hold_reserve_at.size() != 0 && hold_reserve_at[0] < cycle) begin
        int     ring, reserved_ring;
        longint reserved_at;
        ring          = hold_accepted.pop_front();
        reserved_ring = hold_reserve_ring.pop_front();
        reserved_at   = hold_reserve_at.pop_front();
        if (reserved_ring != ring)
          fail($sformatf("reservation on ring %0d for a packet of ring %0d", reserved_ring, ring));
        check_hold_window(ring, reserved_at);
      end
    end
  end

  logic [63:0] value;
  packer_op_t op;
  longint at;
  int stale_before;
  int rows_before, rows_due, stale, tails, streamed;
  int second_at [STEP_QUEUES];
  int hold_queues [8];
  int hold_rings [8];
  int admitted;
  logic [PFN_BITS-1:0] hold_pfn;
  bit hold_traffic_done = 1'b0;

  initial begin
    $display("tb_admission: reset");
    repeat (4) @(negedge clk);
    if (desc_ready || post_ready) fail("a port is ready in reset");
    rst = 1'b0;

    // set 4 KB pages, timeout 100 ticks, lead 70 ticks, slow timer 30000 ticks
    table_write(TABLE_GLOBAL, 0, 64'd12);
    timeout_write(0, 100);
    timeout_write(1, 30000);
    lead_write(70);

    $display("test: exhausted queue drops and counts, others continue");
    queue_config(1, 1, 1, 1);
    queue_config(2, 1, 2, 1);
    queue_config(3, 1, 3, 1);
    queue_config(4, 0, 4, 1);
    post(2, 36'h1000);
    post(3, 36'h1001);
    post(4, 36'h1002);
    if (!page_held) fail("page_held low with pages posted");
    send(1, 100);
    expect_packet(1, OP_DROP, 0, 0);
    send(2, 100);
    expect_packet(2, OP_PACKET, 0, line_of(36'h1000, 0));
    send(1, 200);
    expect_packet(1, OP_DROP, 0, 0);
    send(2, 64);
    expect_packet(2, OP_PACKET, 36, line_of(36'h1000, 100));
    ring_room[3] = 1'b0;
    send(3, 80);
    expect_packet(3, OP_DROP, 0, 0);
    ring_room[3] = 1'b1;
    send(4, 80);
    expect_packet(4, OP_DROP, 0, 0);
    expect_count(TABLE_QUEUE_DROP, 1, 2);
    expect_count(TABLE_QUEUE_ACCEPT, 1, 0);
    expect_count(TABLE_QUEUE_ACCEPT, 2, 2);
    expect_count(TABLE_QUEUE_DROP, 3, 1);
    expect_count(TABLE_QUEUE_DROP, 4, 1);
    table_read(TABLE_QUEUE_CONFIG, 3, value);
    if (value != 64'({2'd1, 7'd3, 1'b1})) fail($sformatf("queue config reads %h", value));
    if (reserves.size() != 2 || reserves[0] != 7'd2 || reserves[1] != 7'd2)
      fail($sformatf("%0d reservations, expected 2 on ring 2", reserves.size()));
    reserves.delete();

    $display("test: page-end split and release");
    queue_config(10, 1, 5, 1);
    post(10, 36'h2000);
    post(10, 36'h3000);
    send(10, 4000);
    expect_packet(10, OP_PACKET, 0, line_of(36'h2000, 0));
    send(10, 200);
    next_packet(op, at);
    if (op.kind != OP_PACKET || op.offset != 6'd32 || op.line_addr != line_of(36'h2000, 4000) ||
        op.lines_to_end != 11'd2 || op.next_line_addr != {36'h3000, 6'd0} ||
        op.completion != completion_entry(16'd4000, 14'd200, 10'd10, 1'(PORT), 1'b1))
      fail($sformatf("split op %p", op));
    expect_release(10, 36'h2000);
    send(10, 100);
    expect_packet(10, OP_PACKET, 40, line_of(36'h3000, 104));

    $display("test: exact page end leaves the queue without a page");
    queue_config(11, 1, 6, 1);
    post(11, 36'h4000);
    send(11, 4096);
    expect_packet(11, OP_PACKET, 0, line_of(36'h4000, 0));
    expect_release(11, 36'h4000);
    send(11, 64);
    expect_packet(11, OP_DROP, 0, 0);
    post(11, 36'h4100);
    send(11, 64);
    expect_packet(11, OP_PACKET, 0, line_of(36'h4100, 0));

    $display("test: post to a full slot is rejected and counted");
    queue_config(12, 1, 6, 1);
    post(12, 36'h5000);
    post(12, 36'h5001);
    post(12, 36'h5002);
    idle(8);
    if (stats[127:96] != 32'd1) fail($sformatf("%0d rejected posts, expected 1", stats[127:96]));
    send(12, 4096);
    expect_packet(12, OP_PACKET, 0, line_of(36'h5000, 0));
    expect_release(12, 36'h5000);
    send(12, 4096);
    expect_packet(12, OP_PACKET, 0, line_of(36'h5001, 0));
    expect_release(12, 36'h5001);
    send(12, 64);
    expect_packet(12, OP_DROP, 0, 0);

    $display("test: flush at timeout minus lead");
    queue_config(20, 1, 7, 0);
    queue_config(21, 1, 7, 1);
    post(20, 36'h6000);
    post(21, 36'h6100);
    send(20, 100);
    expect_packet(20, OP_PACKET, 0, line_of(36'h6000, 0));
    send(21, 100);
    expect_packet(21, OP_PACKET, 0, line_of(36'h6100, 0));
    expect_timer_flush(20, 36'h6000, 100);
    send(20, 64);
    expect_packet(20, OP_PACKET, 0, line_of(36'h6000, 128));
    idle(200);
    if (flushes.size() != 0) fail("flush of a queue on the slow timer");

    $display("test: a waiting flush is requested once");
    queue_config(22, 1, 8, 0);
    post(22, 36'h7000);
    send(22, 100);
    expect_packet(22, OP_PACKET, 0, line_of(36'h7000, 0));
    flush_op_ready = 1'b0;
    idle(THRESHOLD_TICKS * TICK_CYCLES + 3 * SWEEP);
    stale_before = int'(stats[191:160]);
    flush_op_ready = 1'b1;
    expect_timer_flush(22, 36'h7000, 100, 1'b0);
    idle(40);
    if (flushes.size() != 0) fail("second flush of the same tail");
    if (int'(stats[191:160]) != stale_before) fail("stale flush from a repeated request");
    send(22, 64);
    expect_packet(22, OP_PACKET, 0, line_of(36'h7000, 128));

    // An aligned queue never has a live timer, so arm one by hand to reach the stale check.
    $display("test: stale flush does nothing");
    stale_before = int'(stats[191:160]);
    dut.timer_high[5][17:0] = {1'b1, 2'd0, 15'(dut.now - 15'd90)};
    idle(SWEEP + 40);
    if (flushes.size() != 0) fail("flush issued for a queue at offset 0");
    if (int'(stats[191:160]) != stale_before + 1) fail("stale flush not counted");
    send(22, 64);
    expect_packet(22, OP_PACKET, 0, line_of(36'h7000, 192));

    $display("test: flush deferred while the packer reports the queue busy");
    queue_config(23, 1, 8, 0);
    post(23, 36'h8000);
    send(23, 100);
    expect_packet(23, OP_PACKET, 0, line_of(36'h8000, 0));
    idle(20);
    busy_valid = 1'b1;
    busy_queue = 10'd23;
    idle(THRESHOLD_TICKS * TICK_CYCLES + 2 * SWEEP);
    if (flushes.size() != 0) fail("flush issued for a busy queue");
    busy_valid = 1'b0;
    idle(10);
    if (flushes.size() != 1) fail("deferred flush not issued after busy ended");
    else begin
      op = flushes.pop_front();
      void'(flush_cycles.pop_front());
      if (op.queue != 10'd23 || op.offset != 6'd36) fail($sformatf("deferred flush %p", op));
    end

    $display("test: flush before a waiting descriptor of the same queue");
    queue_config(24, 1, 9, 0);
    post(24, 36'h9000);
    send(24, 100);
    expect_packet(24, OP_PACKET, 0, line_of(36'h9000, 0));
    pkt_op_ready = 1'b0;
    send(24, 64);
    expect_timer_flush(24, 36'h9000, 100);
    idle(5);
    pkt_op_ready = 1'b1;
    next_packet(op, at);
    if (op.queue != 10'd24 || op.offset != 6'd0 || op.line_addr != line_of(36'h9000, 128))
      fail($sformatf("waiting descriptor after flush: line %h offset %0d", op.line_addr, op.offset));

    $display("test: same-queue burst arms one flush, after the last packet");
    queue_config(25, 1, 9, 0);
    post(25, 36'hA000);
    for (int i = 0; i < 10; i++) begin
      send(25, 100);
      expect_packet(25, OP_PACKET, 6'((100 * i) % 64), line_of(36'hA000, 100 * i));
    end
    expect_timer_flush(25, 36'hA000, 1000);
    idle(THRESHOLD_TICKS * TICK_CYCLES + 2 * SWEEP);
    if (flushes.size() != 0) fail("more than one flush after a burst");

    $display("test: a burst that ends on a line boundary arms no timer");
    queue_config(26, 1, 9, 0);
    post(26, 36'hB000);
    stale_before = int'(stats[191:160]);
    send(26, 100);
    send(26, 92);
    expect_packet(26, OP_PACKET, 0, line_of(36'hB000, 0));
    expect_packet(26, OP_PACKET, 36, line_of(36'hB000, 100));
    idle(THRESHOLD_TICKS * TICK_CYCLES + 2 * SWEEP);
    if (flushes.size() != 0 || int'(stats[191:160]) != stale_before)
      fail("flush request for a queue whose burst ended on a line boundary");

    $display("test: a descriptor waits for the due flush of its queue while the packer is ready");
    queue_config(27, 1, 9, 0);
    post(27, 36'hC000);
    send(27, 100);
    expect_packet(27, OP_PACKET, 0, line_of(36'hC000, 0));
    flush_op_ready = 1'b0;
    idle(THRESHOLD_TICKS * TICK_CYCLES + 2 * SWEEP);
    send(27, 64);
    idle(30);
    if (packets.size() != 0) fail("descriptor issued ahead of the due flush of its queue");
    flush_op_ready = 1'b1;
    expect_timer_flush(27, 36'hC000, 100, 1'b0);
    next_packet(op, at);
    if (op.queue != 10'd27 || op.offset != 6'd0 || op.line_addr != line_of(36'hC000, 128))
      fail($sformatf("descriptor after its flush: line %h offset %0d", op.line_addr, op.offset));

    $display("test: counter read during an evaluation returns the old or the new count");
    for (int delay = 0; delay < 7; delay++) begin
      fork
        send(2, 64);
        begin
          idle(delay);
          table_read(TABLE_QUEUE_ACCEPT, 2, value);
          if (value != 64'(2 + delay) && value != 64'(3 + delay))
            fail($sformatf("count read during an evaluation is %0d", value));
        end
      join
      expect_packet(2, OP_PACKET, 36, line_of(36'h1000, 164 + 64 * delay));
      expect_count(TABLE_QUEUE_ACCEPT, 2, 3 + delay);
    end

    $display("test: reset at each stage of an evaluation, first access after reset");
    for (int delay = 0; delay < 5; delay++) begin
      table_read(TABLE_QUEUE_DROP, 3, value);
      send(2, 64);
      send(1, 64);
      repeat (delay) @(negedge clk);
      rst = 1'b1;
      // reserve_valid may stay high through a reset, where the writer ignores it, but a
      // reservation never starts inside one
      reserve_before = reserve_valid;
      repeat (6) begin
        @(negedge clk);
        if (desc_ready || post_ready || pkt_op_valid || flush_op_valid || release_valid || pr_valid)
          fail("transfer possible in reset");
        if (reserve_valid && !reserve_before) fail("reservation raised in reset");
        reserve_before = reserve_valid;
      end
      rst = 1'b0;
      expect_count(TABLE_QUEUE_ACCEPT, 2, 10 + delay);
      expect_packet(2, OP_PACKET, 36, line_of(36'h1000, 612 + 64 * delay));
      expect_packet(1, OP_DROP, 0, 0);
    end

    $display("test: a reservation made in the last cycle before a reset");
    reserves.delete();
    send(2, 64);
    for (int waited = 0; waited < 40 && !(dut.pkt_issue && dut.accept); waited++) @(negedge clk);
    if (!(dut.pkt_issue && dut.accept)) fail("no packet issued for queue 2");
    @(negedge clk);
    rst = 1'b1;
    // the held reservation stays offered through the reset and counts once after it
    repeat (6) begin
      @(negedge clk);
      if (!reserve_valid) fail("reservation lost in reset");
    end
    rst = 1'b0;
    idle(4);
    if (reserves.size() != 1 || reserves[0] != 7'd2)
      fail($sformatf("%0d reservations after the reset, expected 1 on ring 2", reserves.size()));
    expect_count(TABLE_QUEUE_ACCEPT, 2, 15);
    expect_packet(2, OP_PACKET, 36, line_of(36'h1000, 932));

    // Spread eight queues of traffic and 40 queues that each get one tail over rows of their own,
    // far apart, so that every flush needs its own scan read and lines that fall due in one sweep
    // reach admission at different times. Timer 2 is set 18 ticks above the lead, the least
    // that the validator allows, and the tails fall due while the traffic still runs.
    $display("test: tails fall due while other queues stream");

    // a timeout takes effect only with the lead that follows it
    timeout_write(2, lead_ticks + 18);
    idle(8);
    if (dut.threshold[2] == 15'(18)) fail("a timeout took effect before the lead was written");
    lead_write(lead_ticks);
    idle(8);
    if (dut.threshold[2] != 15'(18)) fail($sformatf("threshold %0d after the lead write, expected 18", dut.threshold[2]));
    for (int i = 0; i < STEP_QUEUES; i++) begin
      int queue;
      queue = step_queue(i);
      queue_config(queue, 1, 16 + i % 8, (i % 3 == 1) ? 0 : 2);
      post(queue, 36'h20000 + 36'(2 * i));
      post(queue, 36'h20001 + 36'(2 * i));
      model_on[queue]       = 1'b1;
      model_position[queue] = 0;
      model_pages[queue]    = 2;
      model_pfn[queue][0]   = 36'h20000 + 36'(2 * i);
      model_pfn[queue][1]   = 36'h20001 + 36'(2 * i);
    end
    idle(20);
    clear_records();
    rows_before  = int'(stats[223:192]);
    stale_before = int'(stats[191:160]);
    least_margin = 1 << 30;
    line_watch   = 1'b1;

    // send the traffic, every eighth descriptor leaves a tail on the next idle queue, and
    // every fourth idle queue gets a second packet around the time its tail falls due
    tails    = 0;
    streamed = 0;
    for (int n = 0; n < 560; n++) begin
      int queue, length;
      queue = -1;
      for (int k = 0; k < tails && queue < 0; k++)
        if (second_at[k] >= 0 && second_at[k] <= n) begin
          queue        = step_queue(8 + k);
          length       = 64 + 9 * k;
          second_at[k] = -1;
        end
      if (queue < 0 && n % 8 == 3 && tails < STEP_QUEUES - 8) begin
        queue  = step_queue(8 + tails);
        length = 65 + (53 * tails) % 180;
        if (length % 64 == 0) length++;
        second_at[tails] = (tails % 4 == 1) ? n + 30 + 12 * (tails % 5) : -1;
        tails++;
      end
      if (queue < 0) begin
        queue  = step_queue(streamed % 8);
        length = 64 + (37 * n) % 100;
        streamed++;
      end
      send(queue, length);
    end
    $display("  traffic ended at cycle %0d, %0d lines open", cycle, lines.num());

    // wait for the last tails to flush, then check that every queue resumes at the next line
    for (int waited = 0; waited < 3000 && (lines.num() != 0 || flight_ops.size() != 0); waited++) idle(1);
    for (int i = 0; i < STEP_QUEUES; i++) send(step_queue(i), 64);
    for (int waited = 0; waited < 200 && flight_ops.size() != 0; waited++) idle(1);
    idle(20);
    line_watch = 1'b0;
    if (lines.num() != 0) fail($sformatf("%0d lines never left", lines.num()));
    if (flight_ops.size() != 0) fail($sformatf("%0d ops never finished", flight_ops.size()));
    rows_due = int'(stats[223:192]) - rows_before;
    stale    = int'(stats[191:160]) - stale_before;
    $display("  %0d lines: %0d flushed, %0d completed by a packet (%0d of them after they could be due)",
             lines_opened, lines_flushed, lines_completed, lines_completed_due);
    $display("  %0d scanner rows due, %0d stale flushes, %0d page releases", rows_due, stale, releases.size());
    $display("  least margin to a deadline %0d cycles", least_margin);
    $display("  %0d flush candidates met a packet of another queue", meetings);
    if (lines_flushed < STEP_QUEUES - 8) fail($sformatf("only %0d lines flushed", lines_flushed));

    // A line that falls due is seen by one scan read and flushed well before the next sweep, and
    // its flush is dropped only while a packet of its queue is in flight, which then completes the
    // line. With a row for each queue, the rows found due lie between the flushes (stale ones
    // included) and that number plus the lines completed after they could be due.
    if (rows_due < lines_flushed + stale || rows_due > lines_flushed + stale + lines_completed_due)
      fail($sformatf("%0d scanner rows due for %0d flushes, %0d stale and %0d lines completed when due",
                     rows_due, lines_flushed, stale, lines_completed_due));
    if (meetings < 10) fail($sformatf("only %0d flush candidates met a packet of another queue", meetings));
    if (releases.size() != model_releases.size())
      fail($sformatf("%0d page releases, expected %0d", releases.size(), model_releases.size()));
    else
      foreach (releases[i])
        if (releases[i] != model_releases[i])
          fail($sformatf("release %h, expected %h", releases[i], model_releases[i]));
    clear_records();

    $display("test: hold entries name the ring of each packet from its room read to the cycle after its reservation");
    hold_queues = '{5, 6, 7, 8, 9, 13, 14, 15};
    hold_rings  = '{40, 41, 42, 43, 40, 44, 45, 46};
    foreach (hold_queues[i]) begin
      queue_config(hold_queues[i], hold_queues[i] != 14, hold_rings[i], hold_queues[i] == 7 ? 0 : 1);
      if (hold_queues[i] != 15) begin
        post(hold_queues[i], 36'h30000 + 36'(16 * i));
        post(hold_queues[i], 36'h30001 + 36'(16 * i));
      end
    end
    hold_pfn = 36'h31000;

    // Sweep a single cycle of room over a lone descriptor. Only the cycle of the room read admits
    // it, which fixes the start of the window that each reservation is checked over.
    ring_room[40] = 1'b0;
    admitted = 0;
    for (int offset = 0; offset < 10; offset++) begin
      longint handshake_before, reservation_before, room_at;
      handshake_before   = last_handshake;
      reservation_before = last_reservation;
      holding_first      = -1;
      fork
        send(5, 64);
        begin
          while (last_handshake == handshake_before) @(negedge clk);
          idle(offset);
          room_at = cycle;
          ring_room[40] = 1'b1;
          @(negedge clk);
          ring_room[40] = 1'b0;
        end
      join
      next_packet(op, at);
      idle(6);
      if (op.kind == OP_PACKET) begin
        admitted++;
        if (last_reservation == reservation_before) begin
          fail("packet op without a reservation");
        end else begin
          room_lag = int'(last_reservation - room_at);
          $display("  room read %0d cycles after the handshake and %0d before reserve_valid, admission_holding %0d to %0d",
                   room_at - last_handshake, room_lag, holding_first - last_reservation,
                   holding_last - last_reservation);
        end
      end
    end
    ring_room[40] = 1'b1;
    if (admitted != 1) fail($sformatf("%0d of 10 single cycles of room admitted the packet, expected 1", admitted));
    if (room_lag < 1 || room_lag > 2)
      fail($sformatf("room read %0d cycles before reserve_valid, the next command would read it before the third cycle after",
                     room_lag));
    idle(20);

    // run random traffic under watch
    hold_watch = 1'b1;
    fork
      begin
        for (int n = 0; n < 400; n++) begin
          int pick, length;
          pick   = $urandom_range(0, 7);
          length = hold_queues[pick] == 7 ? $urandom_range(64, 300) : 64 * $urandom_range(1, 3);
          idle($urandom_range(0, 3));
          send(hold_queues[pick], length);
        end
        hold_traffic_done = 1'b1;
      end
      while (!hold_traffic_done) begin
        idle($urandom_range(20, 80));
        post(hold_queues[$urandom_range(0, 5)], hold_pfn);
        hold_pfn++;
      end
      while (!hold_traffic_done) begin
        @(negedge clk);
        foreach (hold_rings[i]) ring_room[hold_rings[i]] = $urandom_range(0, 5) != 0;
        pkt_op_ready   = $urandom_range(0, 3) != 0;
        flush_op_ready = $urandom_range(0, 3) != 0;
      end
    join
    ring_room      = '1;
    pkt_op_ready   = 1'b1;
    flush_op_ready = 1'b1;

    // post and flush with nothing in flight
    for (int waited = 0; waited < 200 && hold_flight.size() != 0; waited++) idle(1);
    post(7, hold_pfn);
    post(8, hold_pfn + 1);
    idle(THRESHOLD_TICKS * TICK_CYCLES + 2 * SWEEP);
    hold_watch = 1'b0;
    if (hold_flight.size() != 0) fail($sformatf("%0d descriptors still in flight", hold_flight.size()));
    if (hold_accepted.size() != 0 || hold_reserve_at.size() != 0)
      fail($sformatf("%0d accepted packets and %0d reservations left unpaired", hold_accepted.size(),
                     hold_reserve_at.size()));
    $display("  %0d reservations checked over %0d cycles each, %0d drops", holds_checked, room_lag + 2, hold_drops);
    $display("  %0d cycles with descriptors in flight, %0d without, with %0d posts and %0d flushes",
             hold_busy_cycles, hold_quiet_cycles, hold_quiet_posts, hold_quiet_flushes);
    if (holds_checked < 100 || hold_drops < 20 || hold_quiet_posts < 2)
      fail("too little traffic for the hold entry check");
    clear_records();

    idle(20);
    if (packets.size() != 0) fail($sformatf("%0d unexpected packet ops", packets.size()));
    if (stats[255:224] != 0) fail("interface error counted");
    $display("longest port bus read: %0d cycles", read_latency);
    if (errors == 0) $display("PASS tb_admission");
    else $display("FAIL tb_admission: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_admission: time-out");
    $finish;
  end
endmodule
