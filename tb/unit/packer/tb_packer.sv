// Packer engine unit testbench

`timescale 1ns/1ps

module tb_packer;
  import rxp_pkg::*;

  localparam int PORT       = 1;
  localparam int PAGE_LINES = 256;

  // actions
  localparam int ACT_PACKET = 0;
  localparam int ACT_DROP   = 1;
  localparam int ACT_FLUSH  = 2;
  localparam int ACT_EAGER  = 3;   // flush raised in the cycle its queue stops being busy

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                    rst = 1'b0;
  logic                    pkt_op_valid = 1'b0;
  logic                    pkt_op_ready;
  packer_op_t              pkt_op = '0;
  logic                    flush_op_valid;
  logic                    flush_op_ready;
  packer_op_t              flush_op;
  logic                    flush_valid_reg = 1'b0;
  packer_op_t              flush_op_reg = '0;
  logic                    eager_armed = 1'b0;
  packer_op_t              eager_op = '0;

  logic                    busy_valid;
  logic [QUEUE_BITS-1:0]   busy_queue;
  logic                    done_valid;
  logic [QUEUE_BITS-1:0]   done_queue;
  logic                    data_valid = 1'b0;
  logic                    data_ready;
  logic [63:0]             data_word = '0;
  logic                    line_valid;
  logic                    line_ready = 1'b0;
  logic [63:0]             line_word;
  logic                    line_last;
  logic                    cpl_valid;
  logic                    cpl_ready = 1'b0;
  completion_event_t       cpl_event;
  logic [8*32-1:0]         stats;
  logic                    pause_link = 1'b0;

  // an eager flush is offered combinationally while its queue is not busy
  assign flush_op_valid = flush_valid_reg || (eager_armed && !(busy_valid && busy_queue == eager_op.queue));
  assign flush_op       = eager_armed ? eager_op : flush_op_reg;

  rxp_packer #(.PORT(PORT)) dut (
    .clk, .rst,
    .pkt_op_valid, .pkt_op_ready, .pkt_op,
    .flush_op_valid, .flush_op_ready, .flush_op,
    .busy_valid, .busy_queue, .done_valid, .done_queue,
    .data_valid, .data_ready, .data_word,
    .line_valid, .line_ready, .line_word, .line_last,
    .cpl_valid, .cpl_ready, .cpl_event,
    .pause_link, .stats
  );

  // reference model

  typedef logic [7:0] line_bytes_t [64];

  typedef struct {
    longint line;
    int     offset;
    longint page_base;
    longint next_base;
  } queue_state_t;

  typedef struct {
    logic [63:0] entry;
    logic [HASH_BITS-1:0] hash;
    logic [6:0]  ring;
    longint      last_line;
  } expected_cpl_t;

  typedef struct {
    int kind;
    int queue;
    int length;
  } action_t;

  typedef struct {
    logic [31:0] line_seq;
    longint      last_line;
  } seq_check_t;

  queue_state_t   queues [QUEUES];
  longint         page_counter = 0;
  line_bytes_t    expect_bytes [longint];
  int             expect_fill [longint];
  int             expect_tail [longint];
  int             written [longint];
  expected_cpl_t  expect_cpl [QUEUES][$];
  seq_check_t     seq_checks [$];
  action_t        actions [$];
  logic [63:0]    data_fifo [$];

  int errors = 0;
  int frames_seen = 0;
  int cpl_seen = 0;
  int forwarded_reads = 0;
  int forwarded_flushes = 0;
  int expect_corrected = 0;
  int expect_uncorrectable = 0;
  longint cycle = 0;

  // knobs, percent
  int p_data = 100;
  int p_line = 100;
  int p_cpl = 100;
  bit respect_busy = 1'b1;

  function automatic longint new_page();
    page_counter++;
    return 64'h10_0000 + page_counter * PAGE_LINES;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, message);
  endtask

  initial
    for (int q = 0; q < QUEUES; q++) begin
      queues[q].page_base = new_page();
      queues[q].line      = queues[q].page_base;
      queues[q].offset    = 0;
      queues[q].next_base = new_page();
    end

  // place a packet, return its op
  function automatic packer_op_t issue_packet(input int queue, input int length, input bit drop);
    packer_op_t op;
    queue_state_t s;
    int room;
    int total;
    longint last_line;
    logic [63:0] word;
    s = queues[queue];
    room  = int'(s.page_base + PAGE_LINES - s.line) * 64;
    total = s.offset + length;

    op = '0;
    op.kind           = drop ? OP_DROP : OP_PACKET;
    op.queue          = QUEUE_BITS'(queue);
    op.offset         = 6'(s.offset);
    op.length         = LENGTH_BITS'(length);
    op.line_addr      = LINE_ADDR_BITS'(s.line);
    op.lines_to_end   = 11'(s.page_base + PAGE_LINES - s.line);
    op.next_line_addr = LINE_ADDR_BITS'(s.next_base);
    op.ring           = RING_BITS'($urandom_range(0, 127));
    op.timer_sel      = 2'($urandom_range(0, 3));
    op.hash           = $urandom_range(0, 1) ? {1'b1, 32'($urandom)} : '0;
    op.completion     = completion_entry(16'((s.line - s.page_base) * 64 + s.offset), LENGTH_BITS'(length),
                                         QUEUE_BITS'(queue), 1'(PORT), total > room);

    // packet bytes, the last word padded with noise
    word = '0;
    for (int i = 0; i < (length + 7) / 8 * 8; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      word[8*(i % 8) +: 8] = value;
      if (i < length && !drop) begin
        int position;
        longint line;
        position = s.offset + i;
        line = position < room ? s.line + position / 64 : s.next_base + (position - room) / 64;
        if (!expect_bytes.exists(line)) begin
          line_bytes_t blank;
          foreach (blank[b]) blank[b] = 8'h00;
          expect_bytes[line] = blank;
          expect_fill[line] = 0;
        end
        expect_bytes[line][position % 64] = value;
        if (position % 64 + 1 > expect_fill[line])
          expect_fill[line] = position % 64 + 1;
      end
      if (i % 8 == 7)
        data_fifo.push_back(word);
    end
    if (drop)
      return op;

    last_line = total <= room ? s.line + (total - 1) / 64 : s.next_base + (total - room - 1) / 64;
    expect_cpl[queue].push_back('{entry: op.completion, hash: op.hash, ring: op.ring, last_line: last_line});

    // advance the queue
    if (total < room) begin
      s.line   = s.line + total / 64;
      s.offset = total % 64;
    end else begin
      s.page_base = s.next_base;
      s.next_base = new_page();
      s.line      = s.page_base + (total - room) / 64;
      s.offset    = (total - room) % 64;
    end
    queues[queue] = s;
    return op;
  endfunction

  function automatic packer_op_t issue_flush(input int queue);
    packer_op_t op;
    queue_state_t s;
    s = queues[queue];
    op = '0;
    op.kind      = OP_FLUSH;
    op.queue     = QUEUE_BITS'(queue);
    op.offset    = 6'(s.offset);
    op.line_addr = LINE_ADDR_BITS'(s.line);
    op.timer_sel = 2'($urandom_range(0, 3));
    expect_tail[s.line] = s.offset;
    if (s.line + 1 == s.page_base + PAGE_LINES) begin
      s.page_base = s.next_base;
      s.next_base = new_page();
      s.line      = s.page_base;
    end else begin
      s.line = s.line + 1;
    end
    s.offset = 0;
    queues[queue] = s;
    return op;
  endfunction

  // operation and data drivers

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (pkt_op_valid && pkt_op_ready)
      pkt_op_valid <= 1'b0;
    if (flush_op_valid && flush_op_ready) begin
      flush_valid_reg <= 1'b0;
      eager_armed     <= 1'b0;
    end

    // present the next actions, never two ops of one queue at once
    begin
      int pkt_queue;
      int flush_queue;
      pkt_queue   = (pkt_op_valid && !pkt_op_ready) ? int'(pkt_op.queue) : -1;
      flush_queue = ((flush_valid_reg || eager_armed) && !(flush_op_valid && flush_op_ready)) ?
                    int'(flush_op.queue) : -1;
      for (int n = 0; n < 2 && actions.size() > 0; n++) begin
        action_t a;
        a = actions[0];
        if (a.kind == ACT_FLUSH || a.kind == ACT_EAGER) begin
          if (queues[a.queue].offset == 0) begin
            void'(actions.pop_front());
          end else if (a.kind == ACT_EAGER && flush_queue < 0 && pkt_queue != a.queue &&
                       busy_valid && int'(busy_queue) == a.queue) begin
            eager_op    <= issue_flush(a.queue);
            eager_armed <= 1'b1;
            flush_queue = a.queue;
            void'(actions.pop_front());
          end else if (a.kind == ACT_FLUSH && flush_queue < 0 && pkt_queue != a.queue &&
                       !(respect_busy && busy_valid && int'(busy_queue) == a.queue)) begin
            flush_op_reg    <= issue_flush(a.queue);
            flush_valid_reg <= 1'b1;
            flush_queue = a.queue;
            void'(actions.pop_front());
          end else begin
            break;
          end
        end else begin
          if (pkt_queue < 0 && flush_queue != a.queue) begin
            pkt_op       <= issue_packet(a.queue, a.length, a.kind == ACT_DROP);
            pkt_op_valid <= 1'b1;
            pkt_queue = a.queue;
            void'(actions.pop_front());
          end else begin
            break;
          end
        end
      end
    end

    // packet words
    if (data_valid && data_ready)
      void'(data_fifo.pop_front());
    if (data_fifo.size() > 0 && $urandom_range(0, 99) < p_data) begin
      data_valid <= 1'b1;
      data_word  <= data_fifo[0];
    end else begin
      data_valid <= 1'b0;
    end

    line_ready <= $urandom_range(0, 99) < p_line;
    cpl_ready  <= $urandom_range(0, 99) < p_cpl;
  end

  // frame checker

  logic [63:0] frame [9];
  int          frame_words = 0;

  always @(posedge clk)
    if (line_valid && line_ready) begin
      frame[frame_words] = line_word;
      if (line_last != (frame_words == 8))
        fail($sformatf("line_last at word %0d", frame_words));
      if (frame_words == 8) begin
        check_frame();
        frame_words = 0;
        frames_seen++;
      end else begin
        frame_words++;
      end
    end

  task automatic check_frame();
    logic [3:0]  kind;
    longint      line;
    int          count;
    int          id;
    line_bytes_t got;
    kind  = frame[0][3:0];
    line  = longint'(frame[0][45:4]);
    count = int'(frame[0][52:46]);
    id    = int'(frame[0][63:53]);
    for (int b = 0; b < 64; b++)
      got[b] = frame[1 + b / 8][8*(b % 8) +: 8];

    if (written.exists(line)) begin
      fail($sformatf("line %0h written twice", line));
      return;
    end
    written[line] = frames_seen;
    if (!expect_bytes.exists(line)) begin
      fail($sformatf("line %0h never filled", line));
      return;
    end
    if (id / QUEUES != PORT)
      fail($sformatf("line %0h id %0d has the wrong port", line, id));

    if (kind == FRAME_DATA) begin
      if (count != 64 || expect_fill[line] != 64)
        fail($sformatf("data line %0h count %0d fill %0d", line, count, expect_fill[line]));
      for (int b = 0; b < 64; b++)
        if (got[b] !== expect_bytes[line][b]) begin
          fail($sformatf("data line %0h byte %0d is %02h, expected %02h", line, b, got[b], expect_bytes[line][b]));
          break;
        end
    end else if (kind == FRAME_TAIL) begin
      if (!expect_tail.exists(line) || expect_tail[line] != count || expect_fill[line] != count)
        fail($sformatf("tail line %0h count %0d fill %0d", line, count, expect_fill[line]));
      for (int b = 0; b < 64; b++)
        if (got[b] !== (b < count ? expect_bytes[line][b] : 8'h00)) begin
          fail($sformatf("tail line %0h byte %0d is %02h", line, b, got[b]));
          break;
        end
    end else begin
      fail($sformatf("frame type %0d", kind));
    end
  endtask

  // completion checker

  always @(posedge clk)
    if (cpl_valid && cpl_ready) begin
      int queue;
      queue = int'(cpl_event.entry[39:30]);
      cpl_seen++;
      if (expect_cpl[queue].size() == 0) begin
        fail($sformatf("completion for queue %0d not expected", queue));
      end else begin
        expected_cpl_t e;
        e = expect_cpl[queue].pop_front();
        if (cpl_event.entry !== e.entry || cpl_event.ring !== e.ring || cpl_event.hash !== e.hash)
          fail($sformatf("completion queue %0d entry %016h hash %09h ring %0d, expected %016h hash %09h ring %0d",
                         queue, cpl_event.entry, cpl_event.hash, cpl_event.ring, e.entry, e.hash, e.ring));
        seq_checks.push_back('{line_seq: cpl_event.line_seq, last_line: e.last_line});
      end
    end

  task automatic check_sequences();
    foreach (seq_checks[i]) begin
      if (!written.exists(seq_checks[i].last_line))
        fail($sformatf("completion names line %0h which was never sent", seq_checks[i].last_line));
      else if (longint'(seq_checks[i].line_seq) != longint'(written[seq_checks[i].last_line]))
        fail($sformatf("completion line_seq %0d, its last line went out as frame %0d",
                       seq_checks[i].line_seq, written[seq_checks[i].last_line]));
    end
    seq_checks.delete();
  endtask

  // assertions on the engine

  logic read_landed = 1'b0;
  logic first_load = 1'b0;
  int   done_expect [$];
  logic forward_loaded = 1'b0;
  logic [QUEUE_BITS-1:0] issued_queue = '0;

  always @(posedge clk) begin
    // a forwarded read finds its own queue's line in the write-back stage
    if (dut.read_issue)
      issued_queue <= dut.read_queue;
    if (dut.rd_first && dut.rd_forward_first) begin
      forwarded_reads++;
      if (dut.rd_flush_first)
        forwarded_flushes++;
      if (dut.wb_queue != issued_queue || !(dut.wb_second || forward_loaded))
        fail("forwarded read does not meet its write-back");
    end
    forward_loaded <= dut.wb_first || dut.wb_second;
    // no queue is read while its own packet streams
    if (dut.read_issue && dut.cur_valid && !dut.cur_drop && dut.cur_queue == dut.read_queue)
      fail($sformatf("queue %0d read while it streams", dut.cur_queue));
    // a read for a packet or a flush finds a pending completion
    read_landed <= dut.rd_second;
    first_load  <= dut.transition && dut.next_need_read;
    if (read_landed && !dut.base_pending.valid)
      fail("store read found no pending completion");
    // registered controls equal the terms they stand for
    if (dut.merge_enable !== (dut.rot_enable & {64{dut.go}}) ||
        dut.merge_load !== (dut.flush_cycle || first_load) ||
        dut.work_clear !== dut.line_done || dut.work_hold !== dut.flush_cycle ||
        dut.emit_enable !== dut.alloc_slot || dut.word_ready !== (dut.rot_valid && dut.cur_valid) ||
        dut.go !== (dut.word_ready && !dut.flush_cycle && (!dut.rot_completes || dut.line_ok)) ||
        dut.line_ok !== (dut.slot_ok != 0))
      fail("a registered control differs from its term");
    if (dut.next_valid && !dut.active_new &&
        dut.next_blocked !== (dut.active_valid && dut.next_op.kind == OP_PACKET &&
                              dut.active_op.queue == dut.next_op.queue))
      fail("next_blocked differs from its term");
    if (dut.parked_clear && (!dut.parked_valid || dut.held(dut.parked_op.queue)))
      fail("parked flush released while its queue is held");
    if (dut.fetch_on_next !== (!dut.cur_valid || dut.cur_fetch_left == 0) ||
        dut.fetch_last_word !== (dut.cur_valid && dut.cur_fetch_left == 1) ||
        dut.fetch_second_last !== (dut.cur_valid && dut.cur_fetch_left == 2))
      fail("fetch flags differ from the word count");
    for (int n = 0; n < 2; n++)
      if (dut.slot_ok[n] && (dut.slot_full[n] || dut.slot_write != n))
        fail("slot_ok names a slot that is not free");
    // flush ops carry a tail
    if (flush_op_valid && flush_op.offset == 0)
      fail("flush presented at offset 0");
    // done follows every packet and drop op in order, and admission takes none in reset
    if (done_valid && !rst) begin
      if (done_expect.size() == 0)
        fail($sformatf("done for queue %0d without a packet", done_queue));
      else if (int'(done_queue) != done_expect.pop_front())
        fail($sformatf("done for queue %0d out of order", done_queue));
    end
    if (pkt_op_valid && pkt_op_ready && pkt_op.kind inside {OP_PACKET, OP_DROP})
      done_expect.push_back(int'(pkt_op.queue));
    // no transfer in reset
    if (rst && (pkt_op_ready || flush_op_ready || data_ready || line_valid || cpl_valid || done_valid))
      fail("handshake active in reset");
  end

  // phase tasks

  function automatic bit engine_idle();
    return actions.size() == 0 && data_fifo.size() == 0 && !pkt_op_valid && !flush_valid_reg && !eager_armed &&
           !dut.cur_valid && !dut.next_valid && !dut.active_valid && !dut.parked_valid &&
           !dut.skid_head_valid && dut.slot_full == 0 && !dut.out_valid && dut.cpl_write == dut.cpl_read && !dut.cpl_staged && !dut.wb_first && !dut.wb_second;
  endfunction

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while (!engine_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("%s did not drain", name));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic flush_all();
    for (int q = 0; q < QUEUES; q++)
      if (queues[q].offset != 0)
        actions.push_back('{kind: ACT_FLUSH, queue: q, length: 0});
  endtask

  task automatic finish_phase(input string name);
    drain(name);
    flush_all();
    drain(name);
    for (int q = 0; q < QUEUES; q++)
      if (expect_cpl[q].size() != 0) begin
        fail($sformatf("%s: queue %0d has %0d completions outstanding", name, q, expect_cpl[q].size()));
        expect_cpl[q].delete();
      end
    check_sequences();
    if (done_expect.size() != 0) begin
      fail($sformatf("%s: %0d ops never reported done", name, done_expect.size()));
      done_expect.delete();
    end
    if (int'(stats[95:64]) != frames_seen)
      fail($sformatf("%s: frame counter %0d, frames seen %0d", name, stats[95:64], frames_seen));
    if (int'(stats[31:0]) != expect_corrected || int'(stats[63:32]) != expect_uncorrectable)
      fail($sformatf("%s: corrected %0d uncorrectable %0d, expected %0d and %0d", name,
                     stats[31:0], stats[63:32], expect_corrected, expect_uncorrectable));
    $display("[%0d] %-28s done: %0d frames, %0d completions, %0d errors", cycle, name, frames_seen, cpl_seen, errors);
  endtask

  task automatic push(input int kind, input int queue, input int length);
    actions.push_back('{kind: kind, queue: queue, length: length});
  endtask

  // put a queue a few lines before its page end
  task automatic near_page_end(input int queue, input int lines);
    queues[queue].line = queues[queue].page_base + PAGE_LINES - lines;
  endtask

  // wait for the packer to finish each op and measure the spacing
  task automatic measure(input string name, input int count, input int kind_length, input int queue_base,
                         input int queue_span, input real limit);
    longint first;
    longint last;
    int     dones;
    real    per_packet;
    for (int i = 0; i < count; i++)
      push(ACT_PACKET, queue_base + i % queue_span, kind_length);
    dones = 0;
    first = 0;
    last = 0;
    while (dones < count) begin
      @(posedge clk);
      if (done_valid) begin
        if (dones == 0)
          first = cycle;
        last = cycle;
        dones++;
      end
    end
    per_packet = real'(last - first) / real'(count - 1);
    $display("[%0d] %-28s %0d packets of %0d bytes: %.2f cycles each (limit %.1f)",
             cycle, name, count, kind_length, per_packet, limit);
    if (per_packet > limit)
      fail($sformatf("%s takes %.2f cycles a packet", name, per_packet));
  endtask

  task automatic quiet_inject(input int queue, input int word, input int first_bit, input int second_bit);
    int line_byte;
    dut.store[queue][72*word + first_bit] = ~dut.store[queue][72*word + first_bit];
    if (second_bit >= 0)
      dut.store[queue][72*word + second_bit] = ~dut.store[queue][72*word + second_bit];
    if (second_bit < 0) begin
      expect_corrected++;
    end else begin
      expect_uncorrectable++;
      // an uncorrectable line is sent as read, so data bits below the offset stay flipped
      for (int k = 0; k < 2; k++) begin
        int b;
        b = k == 0 ? first_bit : second_bit;
        line_byte = 8 * word + b / 8;
        if (b < 64 && line_byte < queues[queue].offset)
          expect_bytes[queues[queue].line][line_byte][b % 8] = ~expect_bytes[queues[queue].line][line_byte][b % 8];
      end
    end
  endtask

  task automatic random_traffic(input int count, input int queue_count, input int drop_percent,
                                input int flush_percent, input int long_percent);
    int ids [];
    ids = new[queue_count];
    foreach (ids[i])
      ids[i] = i == 0 ? QUEUES - 1 : $urandom_range(0, QUEUES - 1);
    for (int i = 0; i < count; i++) begin
      int queue;
      int roll;
      int length;
      queue = ids[$urandom_range(0, queue_count - 1)];
      roll = $urandom_range(0, 99);
      length = $urandom_range(0, 99) < long_percent ? $urandom_range(1000, MAX_PACKET) :
               $urandom_range(0, 1) == 0 ? $urandom_range(64, 72) : $urandom_range(64, 400);
      if (roll < flush_percent)
        push(ACT_FLUSH, queue, 0);
      else if (roll < flush_percent + drop_percent)
        push(ACT_DROP, queue, length);
      else
        push(ACT_PACKET, queue, length);
    end
  endtask

  // scenarios in order
  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", only))
      only = "all";
    $display("tb_packer: seed %0d, test %s", seed, only);
    repeat (5) @(posedge clk);

    if (only == "all" || only == "same") begin
      // back-to-back minimum packets on one queue, then 65-byte ones
      for (int i = 0; i < 40; i++) push(ACT_PACKET, 3, 64);
      for (int i = 0; i < 40; i++) push(ACT_PACKET, 3, 65);
      finish_phase("same-queue bursts");
    end

    if (only == "all" || only == "interleave") begin
      // seven queues in turn, a third of the packets 65 bytes
      for (int i = 0; i < 200; i++) push(ACT_PACKET, 10 + i % 7, i % 3 == 0 ? 65 : 64);
      finish_phase("interleaved queues");
    end

    if (only == "all" || only == "page") begin
      // packets that cross a page end at each offset class
      near_page_end(20, 1);
      near_page_end(21, 2);
      near_page_end(22, 3);
      near_page_end(23, 1);
      push(ACT_PACKET, 20, 100);
      push(ACT_PACKET, 21, 128);
      push(ACT_PACKET, 22, 9000);
      push(ACT_PACKET, 23, 64);
      push(ACT_PACKET, 20, 64);
      push(ACT_PACKET, 23, 70);
      push(ACT_FLUSH, 20, 0);
      push(ACT_FLUSH, 23, 0);
      finish_phase("page-end splits");
      // a flush of the last line of a page moves the queue to its next page
      near_page_end(24, 1);
      push(ACT_PACKET, 24, 40 + 24);
      push(ACT_PACKET, 25, 64);
      push(ACT_FLUSH, 24, 0);
      push(ACT_PACKET, 24, 64);
      finish_phase("flush at a page end");
    end

    if (only == "all" || only == "flush-between") begin
      // a flush of another queue slips in while a 9,216-byte packet streams
      longint tail_line;
      int     frames_before;
      push(ACT_PACKET, 30, 100);
      drain("prime");
      tail_line = queues[30].line;
      frames_before = frames_seen;
      push(ACT_PACKET, 31, MAX_PACKET);
      repeat (60) @(posedge clk);
      push(ACT_FLUSH, 30, 0);
      drain("flush between lines");
      if (!written.exists(tail_line) || written[tail_line] - frames_before > 20)
        fail($sformatf("flush of queue 30 went out as frame %0d of the long packet",
                       written.exists(tail_line) ? written[tail_line] - frames_before : -1));
      else
        $display("    tail went out as frame %0d of 145", written[tail_line] - frames_before);
      finish_phase("flush inside a long packet");
    end

    if (only == "all" || only == "forward") begin
      // the same queue read in the cycles after its write-back
      int forwarded_before;
      int flushes_before;
      forwarded_before = forwarded_reads;
      flushes_before = forwarded_flushes;
      for (int i = 0; i < 30; i++) begin
        push(ACT_PACKET, 40, 64 + i);
        push(ACT_FLUSH, 40, 0);
        push(ACT_PACKET, 41, 64 + 2 * i);
        push(ACT_PACKET, 40, 70);
        push(ACT_PACKET, 42, 64);
        push(ACT_PACKET, 41, 65);
      end
      respect_busy = 1'b0;
      for (int i = 0; i < 30; i++) begin
        push(ACT_PACKET, 43, 64 + 3 * i);
        push(ACT_FLUSH, 43, 0);
      end
      // a packet of the queue taken right after its write-back
      for (int i = 0; i < 30; i++) begin
        push(ACT_PACKET, 44, 64 + i);
        push(ACT_PACKET, 45, 64);
        push(ACT_PACKET, 44, 64 + 2 * i);
      end
      // a flush raised in the cycle its queue stops being busy
      for (int i = 0; i < 30; i++) begin
        push(ACT_PACKET, 46, 65 + i);
        drain("eager prime");
        push(ACT_PACKET, 46, 64 + 5 * i);
        push(ACT_PACKET, 47, 64);
        push(ACT_EAGER, 46, 0);
        drain("eager flush");
      end
      finish_phase("forwarding and parking");
      respect_busy = 1'b1;
      if (forwarded_flushes == flushes_before || forwarded_reads - forwarded_flushes == forwarded_before - flushes_before)
        fail("a kind of forwarded read never happened");
      $display("    forwarded reads: %0d for packets, %0d for flushes",
               forwarded_reads - forwarded_flushes - forwarded_before + flushes_before,
               forwarded_flushes - flushes_before);
    end

    if (only == "all" || only == "ecc") begin
      // errors injected while a queue is idle, read back by a flush or a packet
      int q;
      for (int trial = 0; trial < 24; trial++) begin
        q = 50 + trial % 4;
        push(ACT_PACKET, q, 64 + 24 + 8 * (trial % 5));
        push(ACT_PACKET, 60, 64);
        drain("ecc prime");
        case (trial % 6)
          0: quiet_inject(q, 0, $urandom_range(0, 63), -1);
          1: quiet_inject(q, $urandom_range(0, 7), 64 + $urandom_range(0, 7), -1);
          2: quiet_inject(q, 1, 3, 60);
          3: quiet_inject(q, 0, 5, 66);
          4: quiet_inject(q, $urandom_range(0, 7), $urandom_range(0, 31), -1);
          default: quiet_inject(q, 2, 64, 65);
        endcase
        if (trial % 2 == 0)
          push(ACT_FLUSH, q, 0);
        else
          push(ACT_PACKET, q, 64);
        drain("ecc read");
      end
      // a double error above the tail count must still leave those bytes zero
      push(ACT_PACKET, 54, 64 + 20);
      push(ACT_PACKET, 60, 64);
      drain("ecc prime");
      quiet_inject(54, 6, 9, 17);
      push(ACT_FLUSH, 54, 0);
      drain("ecc read");
      finish_phase("single and double errors");
    end

    if (only == "all" || only == "rate") begin
      // prime every queue with a tail so each packet needs a store read
      for (int q = 100; q < 116; q++) push(ACT_PACKET, q, 64 + 1 + q % 50);
      drain("rate prime");
      measure("64-byte, queue change", 400, 64, 100, 16, 12.0);
      measure("65-byte, queue change", 400, 65, 100, 16, 12.0);
      measure("64-byte, same queue", 200, 64, 100, 1, 12.0);
      finish_phase("rate");
      begin
        longint start;
        push(ACT_PACKET, 120, MAX_PACKET);
        start = cycle;
        while (!done_valid) @(posedge clk);
        $display("[%0d] 9216-byte packet: %0d cycles for 1152 words and 144 frames (output bound 1296)",
                 cycle, cycle - start);
        if (cycle - start > 1296 + 24)
          fail("9216-byte packet slower than the line output");
      end
      finish_phase("long packet");
    end

    if (only == "all" || only == "random") begin
      // random mixes with backpressure on every port
      p_data = 70;
      p_line = 60;
      p_cpl = 50;
      random_traffic(3000, 12, 8, 10, 2);
      finish_phase("random with backpressure");
      p_data = 95;
      p_line = 95;
      p_cpl = 90;
      respect_busy = 1'b0;
      random_traffic(3000, 5, 5, 20, 1);
      finish_phase("random, flush-heavy");
      respect_busy = 1'b1;
    end

    if (only == "all" || only == "reset") begin
      // reset pulses in mid-traffic block transfers and lose nothing
      p_data = 80;
      p_line = 80;
      p_cpl = 80;
      random_traffic(600, 6, 5, 10, 3);
      for (int i = 0; i < 6; i++) begin
        repeat ($urandom_range(100, 900)) @(posedge clk);
        rst <= 1'b1;
        repeat ($urandom_range(1, 40)) @(posedge clk);
        rst <= 1'b0;
      end
      finish_phase("reset in mid-traffic");

      // start resets right after an op ends, and while the last word is in flight
      random_traffic(300, 6, 10, 10, 0);
      for (int i = 0; i < 24; i++) begin
        int waited;
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (waited < 100000 && !(i % 2 == 0 ? dut.ending : dut.fetch && dut.fetch_last));
        if (waited == 100000) begin
          fail("no op end to place a reset at");
          break;
        end
        @(posedge clk);
        rst <= 1'b1;
        repeat ($urandom_range(4, 20)) @(posedge clk);
        rst <= 1'b0;
      end
      finish_phase("reset at an op end");
    end

    $display("tb_packer: %0d frames, %0d completions, %0d corrected, %0d uncorrectable",
             frames_seen, cpl_seen, stats[31:0], stats[63:32]);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $finish;
  end
endmodule
