// Completion writer unit testbench

`timescale 1ns/1ps

module tb_completion;
  import rxp_pkg::*;

  localparam int PORT             = 1;
  localparam int BUFFERS          = 144;
  localparam int EVENT_STORE      = 512;
  localparam int UNACCEPTED_LINES = 31;
  localparam int SCAN_CYCLES      = 512;
  localparam int ANSWER_LIMIT     = 16;
  localparam int RECHECK_LIMIT    = 200;
  localparam int BUS_SLOT         = 8;
  localparam real PACKER_MHZ      = 93.75;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                  cpl_valid = 1'b0;
  logic                  cpl_ready;
  completion_event_t     cpl_event = '0;
  logic [31:0]           lines_accepted = '0;
  logic [31:0]           cpl_lines_accepted = '0;
  logic [RINGS-1:0]      ring_room;
  logic                  reserve_valid = 1'b0;
  logic [RING_BITS-1:0]  reserve_ring = '0;
  logic                  cl_valid;
  logic                  cl_ready = 1'b1;
  logic [63:0]           cl_word;
  logic                  cl_last;
  logic                  irq_valid;
  logic                  irq_ready = 1'b1;
  logic [63:0]           irq_word;
  logic                  pb_valid = 1'b0;
  logic                  pb_write = 1'b0;
  logic [19:0]           pb_addr = '0;
  logic [63:0]           pb_wdata = '0;
  logic                  pr_valid;
  logic [63:0]           pr_rdata;
  logic [8*32-1:0]       stats;
  logic                  admission_holding = 1'b0;
  logic [3:0]            hold_valid = '0;
  logic [3:0][RING_BITS-1:0] hold_ring = '0;

  rxp_completion #(.PORT(PORT)) dut (
    .clk(clk), .rst(rst),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_event(cpl_event),
    .lines_accepted(lines_accepted), .cpl_lines_accepted(cpl_lines_accepted),
    .ring_room(ring_room), .reserve_valid(reserve_valid), .reserve_ring(reserve_ring),
    .cl_valid(cl_valid), .cl_ready(cl_ready), .cl_word(cl_word), .cl_last(cl_last),
    .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_word(irq_word),
    .pb_valid(pb_valid), .pb_write(pb_write), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pr_valid(pr_valid), .pr_rdata(pr_rdata), .stats(stats),
    .admission_holding(admission_holding), .hold_valid(hold_valid), .hold_ring(hold_ring));

  int     errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 200) $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 200) $display("tb_completion: further errors are counted only");
  endfunction

  function automatic int stat(input int k);
    return int'(stats[32*k +: 32]);
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // reference model

  typedef struct {
    logic [63:0]          entry;
    logic [HASH_BITS-1:0] hash;
    longint               released;
  } placed_t;

  typedef struct {
    int                        ring;
    int                        real_entries;
    logic [15:0]               tail;
    logic [LINE_ADDR_BITS-1:0] address;
    longint                    done;
  } sent_t;

  typedef struct {
    logic [15:0] tail;
    int          real_entries;
    longint      accepted;
  } announce_t;

  // ring state as the writer must hold it
  int                        model_size_log2 [RINGS];
  int                        model_frame_size_log2 [RINGS];
  logic [LINE_ADDR_BITS-1:0] model_base [RINGS];
  logic [15:0]               model_head [RINGS];
  logic [15:0]               model_tail [RINGS];
  int                        model_reserved [RINGS];
  placed_t                   model_open [RINGS][$];

  // global settings
  bit model_cpl16       = 1'b0;
  int model_ring_timer  = 0;
  int model_irq_count   = 1;
  int model_irq_time    = 1;

  // events, lines and interrupts
  completion_event_t model_store [$];
  sent_t     model_sent [$];
  announce_t model_unannounced [RINGS][$];
  longint    model_count_reached [RINGS];
  bit        model_irq_late [RINGS];
  bit        model_irq_optional [RINGS];
  logic [15:0] model_optional [RINGS][$];
  longint    model_ready_low = 0;
  longint    model_transferred = 0;
  longint    model_placed = 0;
  longint    model_discarded = 0;
  longint    model_full_lines = 0;
  longint    model_padded_lines = 0;
  longint    model_irqs = 0;
  longint    model_frames_started = 0;

  // bounds for the interrupt checks, tightened by the interrupt tests
  int     irq_count_bound = 5000;
  longint pad_late_most = 0;
  int irq_time_slack  = 5000;

  function automatic int line_entries();
    return model_cpl16 ? 4 : 8;
  endfunction

  function automatic bit is_released(input logic [31:0] line_seq, input logic [31:0] accepted);
    logic [22:0] gap;
    gap = 23'(accepted - line_seq);
    return gap != '0 && !gap[22];
  endfunction

  function automatic void release_event(input completion_event_t completion);
    int ring;
    ring = int'(completion.ring);
    if (model_size_log2[ring] == 0) begin
      model_discarded++;
    end else begin
      model_open[ring].push_back('{completion.entry, completion.hash, cycle});
      model_placed++;
      if (model_reserved[ring] > 0) model_reserved[ring]--;
    end
  endfunction

  // reservations, events and releases

  completion_event_t send_queue [$];
  bit                event_taken = 1'b0;
  longint            stall_cycles = 0;
  longint            stall_episodes = 0;
  bit                stalled = 1'b0;
  longint            last_event_taken = 0;

  always @(posedge clk) begin
    if (reserve_valid && !rst) begin
      model_reserved[reserve_ring]++;
    end

    if (cpl_valid && cpl_ready) begin
      if (rst) begin
        fail("cpl_ready high in reset");
      end else begin
        model_store.push_back(cpl_event);
        model_transferred++;
        event_taken = 1'b1;
        last_event_taken = cycle;
      end
    end

    // check that events wait only behind a full store
    if (!rst && cpl_valid && !cpl_ready) model_ready_low++;
    if (!rst && !cpl_ready) begin
      longint stored;
      stored = model_transferred - longint'(stat(0)) - longint'(stat(6));
      if (stored < EVENT_STORE) begin
        if (cpl_valid) stall_cycles++;
        if (!stalled) begin
          stall_episodes++;
          if (stall_episodes <= 10)
            fail($sformatf("cpl_ready low with %0d events stored, %0d placed", stored, stat(0)));
        end
        stalled = 1'b1;
      end else begin
        stalled = 1'b0;
      end
    end else begin
      stalled = 1'b0;
    end

    if (!rst)
      while (model_store.size() != 0 && is_released(model_store[0].line_seq, lines_accepted))
        release_event(model_store.pop_front());
  end

  // present queued events, back to back
  initial forever begin
    @(negedge clk);
    if (event_taken) begin
      cpl_valid = 1'b0;
      event_taken = 1'b0;
    end
    if (!cpl_valid && send_queue.size() != 0) begin
      cpl_event = send_queue.pop_front();
      cpl_valid = 1'b1;
    end
  end

  // number the packer's lines and release them at once unless a test holds them
  logic [31:0] line_count = '0;
  bit          auto_release = 1'b1;

  always @(negedge clk)
    if (auto_release) lines_accepted = line_count;

  int serial = 0;

  function automatic completion_event_t make_event(input int ring, input logic [31:0] line_seq);
    completion_event_t completion;
    serial++;
    completion.entry = completion_entry(16'($urandom), LENGTH_BITS'($urandom_range(MIN_PACKET, MAX_PACKET)),
                                        QUEUE_BITS'(serial), 1'(PORT), 1'($urandom_range(0, 1)));
    completion.hash = $urandom_range(0, 1) ? {1'b1, 32'($urandom)} : '0;
    completion.ring = RING_BITS'(ring);
    completion.line_seq = line_seq;
    return completion;
  endfunction

  // queue an event whose last line is the next line of the port
  task automatic send(input int ring);
    send_queue.push_back(make_event(ring, line_count));
    line_count++;
  endtask

  task automatic send_with_seq(input int ring, input logic [31:0] line_seq);
    send_queue.push_back(make_event(ring, line_seq));
  endtask

  task automatic wait_sent(input int limit = 20000);
    int waited = 0;
    while ((send_queue.size() != 0 || cpl_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (send_queue.size() != 0 || cpl_valid)
      fail($sformatf("%0d events still unsent after %0d cycles", send_queue.size() + int'(cpl_valid), limit));
  endtask

  // Pace reservations as admission can make them: one command per 5 cycles and at most 4 ops in
  // flight, each of which holds the packer for at least 9 cycles.
  localparam int RESERVE_SPACING = 5;
  localparam int OPS_IN_FLIGHT   = 4;
  localparam int PACKET_CYCLES   = 9;

  longint recent_reserves [$];

  // Admission reads a room bit no sooner than the third cycle after its last reservation, and
  // the specification makes the bit exact from then on.
  longint last_reserve_at = -10;

  task automatic pace_reservation();
    @(negedge clk);
    while (recent_reserves.size() != 0 &&
           (cycle < recent_reserves[recent_reserves.size() - 1] + RESERVE_SPACING ||
            (recent_reserves.size() >= OPS_IN_FLIGHT &&
             cycle < recent_reserves[recent_reserves.size() - OPS_IN_FLIGHT] + OPS_IN_FLIGHT * PACKET_CYCLES)))
      @(negedge clk);
    recent_reserves.push_back(cycle);
    if (recent_reserves.size() > OPS_IN_FLIGHT) void'(recent_reserves.pop_front());
  endtask

  // admission's reservation, held through a reset and taken once outside it
  task automatic reserve(input int ring);
    pace_reservation();
    reserve_valid = 1'b1;
    reserve_ring = RING_BITS'(ring);
    do @(posedge clk); while (rst);
    last_reserve_at = cycle;
    @(negedge clk);
    reserve_valid = 1'b0;
  endtask

  task automatic try_reserve(input int ring, output bit taken);
    pace_reservation();
    taken = ring_room[ring];
    if (taken) begin
      reserve_valid = 1'b1;
      reserve_ring = RING_BITS'(ring);
      do @(posedge clk); while (rst);
      last_reserve_at = cycle;
      @(negedge clk);
      reserve_valid = 1'b0;
    end
  endtask

  task automatic reserve_and_send(input int ring, input int count);
    for (int i = 0; i < count; i++) begin
      reserve(ring);
      send(ring);
    end
  endtask

  // wait until every event is sent, released and placed or discarded
  task automatic settle(input int limit = 50000);
    int waited = 0;
    while ((send_queue.size() != 0 || cpl_valid || model_store.size() != 0 ||
            longint'(stat(0)) != model_placed || longint'(stat(6)) != model_discarded) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not settled: %0d queued, %0d stored, %0d placed of %0d, %0d discarded of %0d",
                     send_queue.size(), model_store.size(), stat(0), model_placed, stat(6), model_discarded));
    idle(20);
  endtask

  // completion-line frames

  logic [63:0] frame [9];
  int          frame_words = 0;
  bit          cl_held = 1'b0;
  logic [64:0] cl_held_word;

  function automatic void check_frame();
    int ring, entries, real_entries, size, index;
    bit padding;
    longint first_release;
    logic [LINE_ADDR_BITS-1:0] address;

    ring = int'(frame[0][59:53]);
    entries = line_entries();
    if (frame[0][3:0] != FRAME_CPL || frame[0][52:46] != 7'd64 || frame[0][63:61] != 3'd0 ||
        frame[0][60] != 1'(PORT))
      fail($sformatf("completion line header %h", frame[0]));
    if (model_frame_size_log2[ring] == 0) begin
      fail($sformatf("line for ring %0d of size 0", ring));
      size = 65536;
    end else begin
      size = 1 << model_frame_size_log2[ring];
    end

    // line address from the tail and the ring base
    index = (int'(model_tail[ring]) % size) / entries;
    address = model_base[ring] + LINE_ADDR_BITS'(index);
    if (frame[0][45:4] != address)
      fail($sformatf("ring %0d line at %h, expected %h (line %0d of the ring)", ring, frame[0][45:4], address, index));

    // entries in release order, then zero padding
    real_entries = 0;
    padding = 1'b0;
    first_release = 0;
    for (int i = 0; i < entries; i++) begin
      logic [63:0] word, hash_word;
      word = model_cpl16 ? frame[1 + 2 * i] : frame[1 + i];
      hash_word = model_cpl16 ? frame[2 + 2 * i] : 64'd0;
      if (!word[63]) begin
        padding = 1'b1;
        if (word != 64'd0 || hash_word != 64'd0)
          fail($sformatf("ring %0d padding slot %0d is %h %h", ring, i, word, hash_word));
      end else if (padding) begin
        fail($sformatf("ring %0d entry %0d follows padding", ring, i));
      end else if (model_open[ring].size() == 0) begin
        fail($sformatf("ring %0d entry %0d %h was never released", ring, i, word));
      end else begin
        placed_t expected;
        expected = model_open[ring].pop_front();
        if (real_entries == 0) first_release = expected.released;
        real_entries++;
        if (word != expected.entry)
          fail($sformatf("ring %0d entry %0d is %h, expected %h", ring, i, word, expected.entry));
        if (model_cpl16 && hash_word != completion_hash_word(expected.hash))
          fail($sformatf("ring %0d hash word %0d is %h, expected %h", ring, i, hash_word,
                         completion_hash_word(expected.hash)));
      end
    end

    // padding only after the ring timer has run
    if (real_entries == 0) begin
      fail($sformatf("ring %0d line holds no completion", ring));
    end else if (real_entries < entries) begin
      model_padded_lines++;
      if (model_ring_timer == 0)
        fail($sformatf("ring %0d line padded with the ring timer off", ring));
      else if (cycle - first_release < longint'(model_ring_timer - 1) * TICK_CYCLES)
        fail($sformatf("ring %0d line padded %0d cycles after its first completion, ring timer %0d ticks",
                       ring, cycle - first_release, model_ring_timer));
      else if (cycle - first_release - longint'(model_ring_timer) * TICK_CYCLES > pad_late_most)
        pad_late_most = cycle - first_release - longint'(model_ring_timer) * TICK_CYCLES;
    end else begin
      model_full_lines++;
    end

    // no line overwrites entries that the host has not consumed
    model_tail[ring] += 16'(entries);
    if (int'(16'(model_tail[ring] - model_head[ring])) > size)
      fail($sformatf("ring %0d line overwrites unconsumed entries (tail %0d, head %0d, size %0d)",
                     ring, model_tail[ring], model_head[ring], size));
    model_sent.push_back('{ring, real_entries, model_tail[ring], address, cycle});
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (cl_valid) fail("cl_valid high in reset");
    end else begin
      if (cl_held && (!cl_valid || {cl_last, cl_word} != cl_held_word))
        fail($sformatf("completion-line word changed before it was taken (%b %h, held %h)", cl_valid, cl_word,
                       cl_held_word));
      if (cl_valid && cl_ready) begin
        if (frame_words == 0) begin
          model_frames_started++;
          if (model_frames_started - longint'(cpl_lines_accepted) > UNACCEPTED_LINES)
            fail($sformatf("line %0d started with %0d lines sent and not accepted", model_frames_started,
                           model_frames_started - longint'(cpl_lines_accepted)));
        end
        frame[frame_words] = cl_word;
        frame_words++;
        if (cl_last != (frame_words == 9)) fail($sformatf("cl_last %b at word %0d", cl_last, frame_words));
        if (cl_last || frame_words == 9) begin
          if (frame_words == 9) check_frame();
          frame_words = 0;
        end
      end
      cl_held = cl_valid && !cl_ready;
      cl_held_word = {cl_last, cl_word};
    end
  end

  function automatic sent_t sent_line(input int number);
    return model_sent[number];
  endfunction

  task automatic wait_lines_out(input int limit);
    int waited = 0;
    bit open;
    do begin
      open = 1'b0;
      for (int ring = 0; ring < RINGS; ring++) if (model_open[ring].size() != 0) open = 1'b1;
      if (open) @(negedge clk);
      waited++;
    end while (open && waited < limit);
    for (int ring = 0; ring < RINGS; ring++)
      if (model_open[ring].size() != 0) fail($sformatf("ring %0d has %0d completions not sent", ring, model_open[ring].size()));
  endtask

  task automatic wait_frames(input longint count, input int limit);
    int waited = 0;
    while (longint'(model_sent.size()) < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (longint'(model_sent.size()) < count)
      fail($sformatf("%0d completion lines after %0d cycles, expected %0d", model_sent.size(), limit, count));
  endtask

  task automatic expect_no_frame(input longint count, input int cycles, input string why);
    idle(cycles);
    if (longint'(model_sent.size()) != count)
      fail($sformatf("%0d completion lines, expected %0d (%s)", model_sent.size(), count, why));
  endtask

  // line acceptance and interrupts

  int accept_lag = 0;

  function automatic void accept_to(input longint count);
    if (count > longint'(model_sent.size())) count = model_sent.size();
    for (longint f = longint'(cpl_lines_accepted); f < count; f++) begin
      sent_t line;
      line = sent_line(int'(f));
      if (model_irq_optional[line.ring]) model_optional[line.ring].push_back(line.tail);
      else model_unannounced[line.ring].push_back('{line.tail, line.real_entries, cycle});
    end
    if (count > longint'(cpl_lines_accepted)) cpl_lines_accepted = 32'(count);
  endfunction

  // let the egress accept lines a fixed time after they are sent, or hold them
  always @(negedge clk)
    if (accept_lag >= 0) begin
      longint count;
      count = cpl_lines_accepted;
      while (count < longint'(model_sent.size()) && sent_line(int'(count)).done + accept_lag <= cycle) count++;
      accept_to(count);
    end

  function automatic void check_irq(input logic [63:0] word);
    int ring, match, announced, count;
    logic [15:0] producer;
    ring = int'(word[10:4]);
    producer = word[27:12];
    count = model_irq_count == 0 ? 1 : model_irq_count;
    if (word[3:0] != FRAME_IRQ || word[11] != 1'(PORT) || word[63:28] != '0) begin
      fail($sformatf("interrupt word %h", word));
      return;
    end
    match = -1;
    for (int i = 0; i < model_unannounced[ring].size(); i++)
      if (model_unannounced[ring][i].tail == producer) match = i;

    // a line accepted after its ring was cleared may or may not be announced
    if (match < 0)
      for (int i = 0; i < model_optional[ring].size(); i++)
        if (model_optional[ring][i] == producer) begin
          for (int j = 0; j <= i; j++) void'(model_optional[ring].pop_front());
          model_irqs++;
          return;
        end
    if (match < 0) begin
      fail($sformatf("interrupt for ring %0d at producer %0d, which ends no accepted and unannounced line",
                     ring, producer));
      return;
    end
    announced = 0;
    for (int i = 0; i <= match; i++) announced += model_unannounced[ring][i].real_entries;
    if (announced < count && cycle - model_unannounced[ring][0].accepted < longint'(model_irq_time - 1) * TICK_CYCLES)
      fail($sformatf("interrupt for ring %0d with %0d completions %0d cycles after acceptance (count %0d, time %0d)",
                     ring, announced, cycle - model_unannounced[ring][0].accepted, count, model_irq_time));
    for (int i = 0; i <= match; i++) void'(model_unannounced[ring].pop_front());
    model_count_reached[ring] = -1;
    model_irq_late[ring] = 1'b0;
    model_irqs++;
  endfunction

  bit     irq_held = 1'b0;
  logic [63:0] irq_held_word;

  always @(posedge clk) begin
    if (rst) begin
      if (irq_valid) fail("irq_valid high in reset");
    end else begin
      if (irq_held && (!irq_valid || irq_word != irq_held_word))
        fail($sformatf("interrupt word changed before it was taken (%b %h, held %h)", irq_valid, irq_word,
                       irq_held_word));
      if (irq_valid && irq_ready) check_irq(irq_word);
      irq_held = irq_valid && !irq_ready;
      irq_held_word = irq_word;
    end
  end

  // report an interrupt that is owed by count or by time and has not come
  always @(negedge clk)
    if (cycle % 16 == 0)
      for (int ring = 0; ring < RINGS; ring++) begin
        int total, count;
        if (model_unannounced[ring].size() == 0 || model_irq_late[ring]) continue;
        count = model_irq_count == 0 ? 1 : model_irq_count;
        total = 0;
        for (int i = 0; i < model_unannounced[ring].size(); i++) total += model_unannounced[ring][i].real_entries;
        if (total >= count && model_count_reached[ring] < 0) model_count_reached[ring] = cycle;
        if (model_count_reached[ring] >= 0 && cycle - model_count_reached[ring] > irq_count_bound) begin
          fail($sformatf("no interrupt for ring %0d %0d cycles after %0d completions were accepted (count %0d)",
                         ring, cycle - model_count_reached[ring], total, count));
          model_irq_late[ring] = 1'b1;
        end else if (cycle - model_unannounced[ring][0].accepted > longint'(model_irq_time + 1) * TICK_CYCLES + irq_time_slack) begin
          fail($sformatf("no interrupt for ring %0d %0d cycles after acceptance (time %0d ticks)", ring,
                         cycle - model_unannounced[ring][0].accepted, model_irq_time));
          model_irq_late[ring] = 1'b1;
        end
      end

  function automatic int unannounced_lines();
    int total = 0;
    for (int ring = 0; ring < RINGS; ring++) total += model_unannounced[ring].size();
    return total;
  endfunction

  // accept every line and wait for the interrupts that announce them
  task automatic drain(input int limit = 20000);
    int waited = 0;
    accept_lag = 0;
    while ((unannounced_lines() != 0 || longint'(cpl_lines_accepted) != longint'(model_sent.size()) || frame_words != 0)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (unannounced_lines() != 0)
      fail($sformatf("%0d accepted lines still unannounced after %0d cycles", unannounced_lines(), limit));
    idle(50);
  endtask

  // port bus

  int          answers_owed = 0;
  logic [63:0] answers [$];
  int          longest_answer = 0;
  bit          answer_missing = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (pr_valid) fail("pr_valid high in reset");
    end else if (pr_valid) begin
      if (answers_owed == 0) begin
        fail($sformatf("port-bus answer %h that no access asked for", pr_rdata));
      end else begin
        answers_owed--;
        answers.push_back(pr_rdata);
      end
    end
  end

  // one access, taken in the first cycle outside a reset, at most one per return-link message slot
  task automatic bus_access(input bit write, input logic [3:0] table_id, input int index, input logic [63:0] data,
                            input bit answered, output logic [63:0] answer);
    int waited;
    answer = 'x;
    answer_missing = 1'b0;
    @(negedge clk);
    pb_valid = 1'b1;
    pb_write = write;
    pb_addr = {table_id, 16'(index)};
    pb_wdata = data;
    do @(posedge clk); while (rst);
    if (answered) answers_owed++;
    @(negedge clk);
    pb_valid = 1'b0;
    pb_write = 1'b0;
    waited = 1;
    if (answered) begin
      while (answers.size() == 0 && waited < ANSWER_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (answers.size() == 0) begin
        answer_missing = 1'b1;
        fail($sformatf("no answer to the %s of table %0d entry %0d within %0d cycles", write ? "write" : "read",
                       table_id, index, ANSWER_LIMIT));
      end else begin
        answer = answers.pop_front();
        if (waited > longest_answer) longest_answer = waited;
      end
    end
    if (waited < BUS_SLOT) idle(BUS_SLOT - waited);
  endtask

  task automatic table_write(input logic [3:0] table_id, input int index, input logic [63:0] data);
    logic [63:0] unused;
    bus_access(1'b1, table_id, index, data, 1'b0, unused);
  endtask

  task automatic table_read(input logic [3:0] table_id, input int index, output logic [63:0] data);
    bus_access(1'b0, table_id, index, '0, 1'b1, data);
  endtask

  task automatic expect_entry(input logic [3:0] table_id, input int index, input logic [63:0] expected,
                              input string what);
    logic [63:0] value;
    table_read(table_id, index, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic global_write(input logic [15:0] entry, input int value);
    table_write(TABLE_GLOBAL, int'(entry), 64'(value));
    case (entry)
      GLOBAL_RING_TIMER: model_ring_timer = value;
      GLOBAL_IRQ_COUNT:  model_irq_count = value;
      GLOBAL_IRQ_TIME:   model_irq_time = value;
      GLOBAL_CPL_SIZE:   model_cpl16 = value[0];
      default: ;
    endcase
  endtask

  task automatic size_switch(input bit to16, input bit expect_refusal, input string why);
    logic [63:0] answer;
    string verdict;
    bus_access(1'b1, TABLE_SIZE_SWITCH, 0, 64'(to16), 1'b1, answer);
    if (!answer_missing && answer !== 64'(expect_refusal))
      fail($sformatf("size switch to %0d bytes answered %h, expected %0d (%s)", to16 ? 16 : 8, answer,
                     expect_refusal, why));
    if (!answer_missing && answer === 64'd0) model_switch(to16);
    verdict = answer_missing ? "no answer" : answer === 64'd0 ? "switched" : answer === 64'd1 ? "refused" : "no verdict";
    $display("tb_completion:   switch to %0d bytes %s: %s", to16 ? 16 : 8, why, verdict);
  endtask

  function automatic void model_switch(input bit to16);
    for (int ring = 0; ring < RINGS; ring++) begin
      if (model_open[ring].size() != 0)
        fail($sformatf("size switched with %0d completions of ring %0d not yet in a sent line", model_open[ring].size(), ring));
      if (model_size_log2[ring] != 0) fail($sformatf("size switched with ring %0d enabled", ring));
      model_tail[ring] = '0;
      model_reserved[ring] = 0;
      model_unannounced[ring].delete();
    end
    model_cpl16 = to16;
  endfunction

  // rings

  function automatic logic [LINE_ADDR_BITS-1:0] base_of(input int ring);
    return LINE_ADDR_BITS'(42'h2A5_0000_0000) + LINE_ADDR_BITS'(ring) * 42'h1_0000 + LINE_ADDR_BITS'($urandom_range(0, 255) * 64);
  endfunction

  task automatic ring_setup(input int ring, input int size_log2);
    if (model_open[ring].size() != 0 || model_unannounced[ring].size() != 0)
      fail($sformatf("ring %0d set up with %0d completions and %0d lines outstanding", ring, model_open[ring].size(),
                     model_unannounced[ring].size()));
    model_base[ring] = base_of(ring);
    table_write(TABLE_RING_BASE, ring, 64'(model_base[ring]));
    ring_size_write(ring, size_log2);
    table_write(TABLE_RING_HEAD, ring, 64'd0);
    model_head[ring] = '0;
  endtask

  task automatic ring_size_write(input int ring, input int size_log2);
    table_write(TABLE_RING_SIZE, ring, 64'(size_log2));
    model_size_log2[ring] = size_log2;
    model_frame_size_log2[ring] = size_log2;
    model_tail[ring] = '0;
    model_reserved[ring] = 0;
    model_open[ring].delete();
    model_unannounced[ring].delete();
    model_optional[ring].delete();
    model_irq_optional[ring] = 1'b0;
    model_count_reached[ring] = -1;
  endtask

  task automatic host_consume(input int ring);
    table_write(TABLE_RING_HEAD, ring, 64'(model_tail[ring]));
    model_head[ring] = model_tail[ring];
  endtask

  task automatic disable_rings();
    for (int ring = 0; ring < RINGS; ring++)
      if (model_size_log2[ring] != 0) ring_size_write(ring, 0);
  endtask

  task automatic expect_room(input int ring, input bit expected, input string when);
    while (cycle < last_reserve_at + 3) @(negedge clk);
    if (ring_room[ring] !== expected)
      fail($sformatf("ring %0d room %b %s, expected %b", ring, ring_room[ring], when, expected));
  endtask

  // stats against the model at a quiet point
  function automatic void check_stats(input string when);
    if (longint'(stat(0)) != model_placed) fail($sformatf("%0d completions placed %s, expected %0d", stat(0), when, model_placed));
    if (stat(1) != int'(cpl_lines_accepted))
      fail($sformatf("%0d ring lines accepted %s, expected %0d", stat(1), when, cpl_lines_accepted));
    if (longint'(stat(2)) != model_full_lines) fail($sformatf("%0d full lines sent %s, expected %0d", stat(2), when, model_full_lines));
    if (longint'(stat(3)) != model_padded_lines)
      fail($sformatf("%0d padded lines sent %s, expected %0d", stat(3), when, model_padded_lines));
    if (longint'(stat(4)) != model_irqs) fail($sformatf("%0d interrupts sent %s, expected %0d", stat(4), when, model_irqs));
    if (longint'(stat(6)) != model_discarded)
      fail($sformatf("%0d completions discarded %s, expected %0d", stat(6), when, model_discarded));
  endfunction

  // reset and statistics checks

  logic [8*32-1:0] stats_at_edge;
  logic [8*32-1:0] stats_before;
  bit              rst_at_edge = 1'b1;
  bit              stats_seen = 1'b0;

  always @(posedge clk) begin
    rst_at_edge = rst;
    stats_at_edge = stats;
    if (rst && cpl_ready) fail("cpl_ready high in reset");
  end

  always @(negedge clk) begin
    if (stats_seen) begin
      if (rst_at_edge && stats != stats_at_edge) fail("statistics changed in reset");
      for (int k = 0; k < 8; k++)
        if (stats[32*k +: 32] - stats_before[32*k +: 32] > 32'h7FFF_FFFF)
          fail($sformatf("statistics counter %0d went back from %0d to %0d", k, stats_before[32*k +: 32],
                         stats[32*k +: 32]));
      if (stats[32*7 +: 32] != stats_before[32*7 +: 32])
        fail($sformatf("internal check failures counted, now %0d", stat(7)));
    end
    if (!rst) stats_seen = 1'b1;
    stats_before = stats;
  end

  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
  endtask

  // tests

  string size_name;

  task automatic test_full_lines();
    int entries = line_entries();
    int lines_before;
    $display("tb_completion: %s full lines, ring wrap, entries and hash words", size_name);
    global_write(GLOBAL_IRQ_COUNT, entries);
    global_write(GLOBAL_IRQ_TIME, 200);
    accept_lag = 20;
    ring_setup(1, 4);
    ring_setup(2, 3);
    lines_before = model_sent.size();
    for (int round = 0; round < 6; round++)
      for (int ring = 1; ring <= 2; ring++) begin
        for (int i = 0; i < entries; i++) begin
          expect_room(ring, 1'b1, "with free slots");
          reserve(ring);
          send(ring);
        end
        wait_frames(model_sent.size() + 1, 2000);
        host_consume(ring);
      end

    // check the line addresses as the ring wraps
    for (int i = 0; i < 12; i++) begin
      sent_t line;
      int ring, lines_in_ring;
      line = sent_line(lines_before + i);
      ring = 1 + i % 2;
      lines_in_ring = (1 << (ring == 1 ? 4 : 3)) / entries;
      if (line.ring != ring || line.address != model_base[ring] + LINE_ADDR_BITS'((i / 2) % lines_in_ring))
        fail($sformatf("line %0d of ring %0d at %h, expected ring %0d at %h", i, line.ring, line.address, ring,
                       model_base[ring] + LINE_ADDR_BITS'((i / 2) % lines_in_ring)));
    end

    // read the ring tables back
    expect_entry(TABLE_RING_BASE, 1, 64'(model_base[1]), "ring 1 base");
    expect_entry(TABLE_RING_SIZE, 1, 64'd4, "ring 1 size");
    expect_entry(TABLE_RING_TAIL, 1, 64'(6 * entries), "ring 1 tail");
    expect_entry(TABLE_RING_HEAD, 2, 64'(6 * entries), "ring 2 head");
    drain();
    if (model_irqs == 0) fail("no interrupt for full lines");
    settle();
    check_stats("after full lines");
  endtask

  task automatic test_release();
    int entries = line_entries();
    longint placed, lines;
    logic [31:0] base;
    $display("tb_completion: %s release by the accepted line count, on 23 bits", size_name);
    ring_setup(3, 10);
    accept_lag = 20;
    auto_release = 1'b0;
    for (int i = 0; i < 3 * entries; i++) reserve(3);

    // hold events until the count passes their last line
    base = lines_accepted;
    for (int i = 0; i < entries; i++) send_with_seq(3, base + 5);
    wait_sent();
    placed = stat(0);
    lines = model_sent.size();
    idle(200);
    if (stat(0) != int'(placed)) fail("completion placed before its last line was accepted");
    lines_accepted = base + 5;
    idle(200);
    if (stat(0) != int'(placed)) fail("completion placed with the accepted count equal to its last line");
    lines_accepted = base + 6;
    wait_frames(lines + 1, 1000);

    // release one event while the next still waits
    send_with_seq(3, base + 10);
    send_with_seq(3, base + 12);
    wait_sent();
    lines_accepted = base + 11;
    idle(100);
    if (stat(0) != int'(placed) + entries + 1) fail($sformatf("%0d placed with one event released", stat(0) - placed - entries));
    lines_accepted = base + 13;
    idle(100);
    if (stat(0) != int'(placed) + entries + 2) fail("second event not released");

    // cross bit 23 of the count
    base = (lines_accepted | 32'h007F_FFFF) - 32'd8;
    lines_accepted = base;
    for (int i = 0; i < entries - 2; i++) send_with_seq(3, base + 6);
    wait_sent();
    idle(100);
    lines_accepted = base + 6;
    idle(100);
    if (stat(0) != int'(placed) + entries + 2) fail("event released at an equal count below bit 23");
    lines_accepted = base + 12;
    wait_frames(lines + 2, 1000);

    // cross the wrap of the 32-bit count
    base = 32'hFFFF_FFF8;
    lines_accepted = base;
    for (int i = 0; i < entries; i++) send_with_seq(3, 32'hFFFF_FFFE);
    wait_sent();
    idle(100);
    lines_accepted = 32'hFFFF_FFFE;
    idle(100);
    if (longint'(model_sent.size()) != lines + 2) fail("line sent before the count passed its completions");
    lines_accepted = 32'h0000_0003;
    wait_frames(lines + 3, 1000);
    line_count = 32'h0000_0003;
    auto_release = 1'b1;
    settle();
    drain();
    check_stats("after releases");
  endtask

  task automatic test_padded_lines();
    int entries = line_entries();
    longint lines, first, earliest, latest, held, worst;
    $display("tb_completion: %s padded lines at the ring timer, padding not counted for interrupts", size_name);
    global_write(GLOBAL_RING_TIMER, 20);
    global_write(GLOBAL_IRQ_COUNT, entries);
    global_write(GLOBAL_IRQ_TIME, 32767);
    ring_setup(4, 5);
    accept_lag = 10;
    held = stat(5);

    // a line with one slot short
    for (int i = 0; i < entries - 1; i++) reserve(4);
    lines = model_sent.size();
    first = cycle;
    for (int i = 0; i < entries - 1; i++) send(4);
    wait_frames(lines + 1, 20 * TICK_CYCLES + 2000);
    earliest = first + (20 - 1) * TICK_CYCLES;
    latest = first + (20 + 1) * TICK_CYCLES + SCAN_CYCLES + 100;
    if (model_sent.size() > lines) begin
      longint at;
      at = sent_line(int'(lines)).done;
      if (at < earliest || at > latest)
        fail($sformatf("ring 4 padded at cycle %0d, outside %0d..%0d", at, earliest, latest));
      else
        $display("tb_completion:   line padded %0d cycles after its first completion", at - first);
    end
    expect_entry(TABLE_RING_TAIL, 4, 64'(entries), "ring 4 tail after padding");
    irq_count_bound = 1500;
    idle(1500);
    if (model_unannounced[4].size() != 1) fail("line of padding announced with too few completions");

    // one more completion fills the count
    reserve(4);
    send(4);
    wait_frames(lines + 2, 20 * TICK_CYCLES + 2000);
    if (model_sent.size() > lines + 1 && sent_line(int'(lines) + 1).address != model_base[4] + 1)
      fail("second padded line not at the next line of the ring");
    drain(4000);
    irq_count_bound = 5000;

    // padding delay at random phases of the scan, with the port bus idle
    global_write(GLOBAL_IRQ_COUNT, 1);
    host_consume(4);
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      longint sent_at, late;
      idle($urandom_range(0, SCAN_CYCLES));
      reserve(4);
      sent_at = cycle;
      send(4);
      lines = model_sent.size();
      wait_frames(lines + 1, 20 * TICK_CYCLES + 4 * SCAN_CYCLES);
      if (model_sent.size() > lines) begin
        late = sent_line(int'(lines)).done - sent_at - 20 * TICK_CYCLES;
        if (late > worst) worst = late;
      end
      host_consume(4);
    end
    $display("tb_completion:   lines padded up to %0d cycles after the ring timer ran out, port bus idle", worst);
    if (worst > TICK_CYCLES + SCAN_CYCLES + 100)
      fail($sformatf("padding %0d cycles after the ring timer ran out, more than one scan of %0d cycles", worst,
                     SCAN_CYCLES));
    if (stat(5) != int'(held)) fail("expiry counted as held with free slots");
    global_write(GLOBAL_IRQ_TIME, 60);
    drain();
    check_stats("after padded lines");
  endtask

  task automatic test_reservations();
    int entries = line_entries();
    int size_log2 = model_cpl16 ? 3 : 4;
    int timer = 40;
    longint lines, held, written;
    $display("tb_completion: %s reservations against a nearly full ring", size_name);
    global_write(GLOBAL_RING_TIMER, timer);
    global_write(GLOBAL_IRQ_COUNT, 1);
    accept_lag = 10;
    ring_setup(5, size_log2);
    held = stat(5);

    // fill line 0 and leave it unconsumed
    lines = model_sent.size();
    reserve_and_send(5, entries);
    wait_frames(lines + 1, 2000);
    settle();

    // reserve every free slot, the room bit follows each reservation
    for (int i = 0; i < entries - 1; i++) reserve(5);
    expect_room(5, 1'b1, $sformatf("with %0d of %0d free slots reserved", entries - 1, entries));
    reserve(5);
    expect_room(5, 1'b0, "in the cycle after the last free slot was reserved");
    idle(3);

    // an expiry waits while the reserved completions need the empty slots
    for (int i = 0; i < entries - 2; i++) send(5);
    settle();
    expect_room(5, 1'b0, "with every slot reserved");
    expect_no_frame(lines + 1, (timer + 1) * TICK_CYCLES + SCAN_CYCLES + 200, "expiry with reserved slots");
    if (stat(5) == int'(held)) fail("held expiry not counted");
    send(5);
    settle();
    expect_no_frame(lines + 1, 700, "a joining completion leaves the reserved slot short");

    // a head write frees the slots and the waiting expiry pads the line
    host_consume(5);
    written = cycle;
    wait_frames(lines + 2, RECHECK_LIMIT);
    if (model_sent.size() > lines + 1)
      $display("tb_completion:   held line padded %0d cycles after the head write", sent_line(int'(lines) + 1).done - written);
    settle();
    expect_room(5, 1'b1, "after the padded line");

    // a completion that joins the waiting line lets the expiry pass
    send(5);
    for (int i = 0; i < entries - 2; i++) reserve(5);
    idle((timer + 1) * TICK_CYCLES + SCAN_CYCLES + 200);
    expect_room(5, 1'b0, "while an expiry waits for the empty slots");
    for (int i = 0; i < entries - 2; i++) begin
      send(5);
      settle();
      if (i < entries - 3) expect_no_frame(lines + 2, 200, "expiry one slot short after a join");
    end
    wait_frames(lines + 3, RECHECK_LIMIT);
    settle();
    expect_room(5, 1'b0, "with the ring full");
    host_consume(5);
    idle(20);
    expect_room(5, 1'b1, "after the host consumed the ring");
    drain();
    check_stats("after reservations");
  endtask

  // Keep admission_holding high in the second half of each round. It holds only the size switch,
  // so it must not hold the padding.
  task automatic test_hold_entries();
    int entries = line_entries();
    int timer = 20;
    int ring = 14;
    int other = 15;
    longint lines, first, cleared, held;
    $display("tb_completion: %s padding held by a hold entry of its own ring only", size_name);
    global_write(GLOBAL_RING_TIMER, timer);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    ring_setup(ring, 5);
    ring_setup(other, 5);
    accept_lag = 10;

    for (int position = 0; position < 4; position++) begin
      // hold the expired line with one entry naming the ring
      held = stat(5);
      hold_ring[position] = RING_BITS'(ring);
      hold_valid[position] = 1'b1;
      for (int i = 0; i < entries - 1; i++) reserve(ring);
      lines = model_sent.size();
      for (int i = 0; i < entries - 1; i++) send(ring);
      expect_no_frame(lines, (timer + 1) * TICK_CYCLES + 2 * SCAN_CYCLES + 100,
                      $sformatf("hold entry %0d names ring %0d", position, ring));
      if (stat(5) == int'(held)) fail($sformatf("expiry held by hold entry %0d not counted", position));

      // clear the entry, the next scan pads the line
      hold_valid[position] = 1'b0;
      cleared = cycle;
      wait_frames(lines + 1, TICK_CYCLES + SCAN_CYCLES + 100);
      if (model_sent.size() > lines)
        $display("tb_completion:   hold entry %0d: line padded %0d cycles after the entry cleared", position,
                 sent_line(int'(lines)).done - cleared);
      settle();
      host_consume(ring);

      // pad beside an entry on another ring and invalid entries on this one
      held = stat(5);
      for (int i = 0; i < 4; i++) hold_ring[i] = RING_BITS'(i == position ? other : ring);
      hold_valid = 4'b0001 << position;
      admission_holding = 1'b1;
      for (int i = 0; i < entries - 1; i++) reserve(ring);
      lines = model_sent.size();
      first = cycle;
      for (int i = 0; i < entries - 1; i++) send(ring);
      wait_frames(lines + 1, (timer + 1) * TICK_CYCLES + SCAN_CYCLES + 100);
      if (model_sent.size() > lines)
        $display("tb_completion:   hold entry %0d on ring %0d: ring %0d padded %0d cycles after its first completion",
                 position, other, ring, sent_line(int'(lines)).done - first);
      if (stat(5) != int'(held)) fail($sformatf("expiry counted as held with hold entry %0d on ring %0d", position, other));
      hold_valid = '0;
      hold_ring = '0;
      admission_holding = 1'b0;
      settle();
      host_consume(ring);
    end
    drain();
    ring_size_write(ring, 0);
    ring_size_write(other, 0);
    check_stats("after hold entries");
  endtask

  // Raise a reservation for target at the negedge of the cycle in which the writer could pad the
  // expired line of ring, so that reserve_valid is sampled at the edge that would close the line.
  task automatic reserve_at_padding(input int ring, input int target, input int limit, output longint at);
    int waited = 0;
    @(negedge clk);
    while (!(dut.pad_fit_e && int'(dut.ring_e) == ring) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("ring %0d never ready to pad within %0d cycles", ring, limit));
    recent_reserves.push_back(cycle);
    if (recent_reserves.size() > OPS_IN_FLIGHT) void'(recent_reserves.pop_front());
    at = cycle;
    reserve_valid = 1'b1;
    reserve_ring = RING_BITS'(target);
    @(posedge clk);
    last_reserve_at = cycle;
    @(negedge clk);
    reserve_valid = 1'b0;
  endtask

  // The ring has one free line, so the padding needs every free slot and a padded line would take
  // the slot of a completion reserved in the same cycle.
  task automatic test_reserve_at_padding();
    int entries = line_entries();
    int timer = 20;
    int ring = 16;
    int other = 17;
    longint lines, at, held;
    $display("tb_completion: %s reservation in the cycle that would pad a line", size_name);
    global_write(GLOBAL_RING_TIMER, timer);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    ring_setup(ring, model_cpl16 ? 3 : 4);
    ring_setup(other, 5);
    accept_lag = 10;

    for (int same = 1; same >= 0; same--) begin
      int target = same ? ring : other;
      sent_t line;

      // leave one full line unconsumed and open the next with two slots short
      host_consume(ring);
      lines = model_sent.size();
      reserve_and_send(ring, entries);
      wait_frames(lines + 1, 2000);
      for (int i = 0; i < entries - 2; i++) reserve(ring);
      lines = model_sent.size();
      for (int i = 0; i < entries - 2; i++) send(ring);
      settle();

      // reserve for the target in the padding cycle
      held = stat(5);
      reserve_at_padding(ring, target, (timer + 1) * TICK_CYCLES + 2 * SCAN_CYCLES, at);
      if (same) begin
        expect_no_frame(lines, SCAN_CYCLES + 100, $sformatf("reservation for ring %0d in its padding cycle", ring));
        if (stat(5) == int'(held)) fail("expiry held by a reservation in its cycle not counted");
        send(ring);
        wait_frames(lines + 1, 2000);
      end else begin
        wait_frames(lines + 1, 100);
        if (stat(5) != int'(held)) fail($sformatf("expiry counted as held with a reservation for ring %0d", other));
        send(other);
      end

      // padded with the reserved completion only when it was for this ring
      if (model_sent.size() > lines) begin
        line = sent_line(int'(lines));
        if (line.ring != ring || line.real_entries != entries - 2 + same)
          fail($sformatf("ring %0d line with %0d completions after a reservation for ring %0d, expected %0d", line.ring,
                         line.real_entries, target, entries - 2 + same));
        else
          $display("tb_completion:   reservation for ring %0d: line of ring %0d sent %0d cycles later with %0d completions",
                   target, ring, line.done - at, line.real_entries);
      end
      settle();
    end

    // close the other ring's line and free both rings
    reserve_and_send(other, entries - 1);
    settle();
    wait_lines_out(2000);
    host_consume(ring);
    host_consume(other);
    drain();
    ring_size_write(ring, 0);
    ring_size_write(other, 0);
    check_stats("after reservations in the padding cycle");
  endtask

  task automatic test_interrupts();
    int entries = line_entries();
    longint lines, accepted_at, at;
    $display("tb_completion: %s interrupts by count and by time, only after acceptance", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    ring_setup(6, 6);
    ring_setup(7, 6);
    irq_count_bound = 700;
    irq_time_slack = SCAN_CYCLES + 100;

    // count over three lines
    global_write(GLOBAL_IRQ_COUNT, 2 * entries + 1);
    global_write(GLOBAL_IRQ_TIME, 32767);
    accept_lag = -1;
    lines = model_sent.size();
    at = model_irqs;
    reserve_and_send(6, 3 * entries);
    wait_frames(lines + 3, 3000);
    idle(2000);
    if (model_irqs != at || irq_valid) fail("interrupt before its lines were accepted");
    for (int i = 1; i <= 3; i++) begin
      accept_to(lines + i);
      idle(1000);
      if (i < 3 && model_unannounced[6].size() != i) fail($sformatf("interrupt after %0d of 3 lines", i));
    end
    if (model_unannounced[6].size() != 0) fail("no interrupt when the count was reached");
    host_consume(6);

    // time
    global_write(GLOBAL_IRQ_COUNT, 32767);
    global_write(GLOBAL_IRQ_TIME, 30);
    lines = model_sent.size();
    reserve_and_send(6, entries);
    wait_frames(lines + 1, 3000);
    accept_to(lines + 1);
    accepted_at = cycle;
    at = model_irqs;
    while (model_irqs == at && cycle < accepted_at + 31 * TICK_CYCLES + SCAN_CYCLES + 200) @(negedge clk);
    if (model_irqs == at) fail("no interrupt by time");
    else $display("tb_completion:   interrupt by time %0d cycles after acceptance", cycle - accepted_at);

    // hold irq_ready low
    global_write(GLOBAL_IRQ_COUNT, 0);
    irq_ready = 1'b0;
    lines = model_sent.size();
    reserve_and_send(7, entries);
    wait_frames(lines + 1, 3000);
    accept_to(lines + 1);
    idle(300);
    if (!irq_valid) fail("no interrupt offered with a count of 0");
    irq_ready = 1'b1;
    idle(20);
    if (model_unannounced[7].size() != 0) fail("interrupt not taken after irq_ready");

    // lines of two rings accepted together
    global_write(GLOBAL_IRQ_COUNT, entries);
    lines = model_sent.size();
    for (int i = 0; i < entries; i++) begin
      reserve(6);
      send(6);
      reserve(7);
      send(7);
    end
    wait_frames(lines + 2, 3000);
    accept_to(lines + 2);
    idle(1000);
    if (model_unannounced[6].size() + model_unannounced[7].size() != 0) fail("both rings not announced");
    host_consume(6);
    host_consume(7);
    irq_count_bound = 5000;
    irq_time_slack = 5000;
    global_write(GLOBAL_IRQ_TIME, 60);
    drain();
    check_stats("after interrupts");
  endtask

  task automatic test_discards();
    int entries = line_entries();
    int mixed [26] = '{10, 127, 10, 11, 12, 12, 10, 10, 11, 127, 12, 10, 11,
                       12, 10, 11, 11, 127, 10, 11, 12, 11, 12, 127, 11, 10};
    longint discarded;
    int discards = 0;
    logic [31:0] base;
    $display("tb_completion: %s completions for rings of size 0", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    ring_setup(10, 6);
    ring_setup(11, 6);
    ring_setup(12, 3);
    ring_size_write(12, 0);
    expect_entry(TABLE_RING_TAIL, 12, 64'd0, "ring 12 tail at size 0");
    idle(10);
    expect_room(12, 1'b0, "at size 0");
    expect_room(127, 1'b0, "at size 0");
    accept_lag = 10;
    auto_release = 1'b0;
    base = lines_accepted;
    discarded = model_discarded;

    // queue events of sized and size-0 rings behind the line count
    foreach (mixed[i]) begin
      if (mixed[i] == 10 || mixed[i] == 11) reserve(mixed[i]);
      else discards++;
      send_with_seq(mixed[i], base + 3);
    end
    wait_sent();
    idle(100);
    if (stat(6) != int'(discarded)) fail("completion discarded before its release");
    lines_accepted = base + 4;
    settle();
    if (model_discarded - discarded != discards)
      fail($sformatf("%0d discards modelled, expected %0d", model_discarded - discarded, discards));

    // a discard at the head while later events wait
    send_with_seq(127, base + 10);
    send_with_seq(12, base + 10);
    for (int i = 0; i < 4; i++) begin
      reserve(10);
      send_with_seq(10, base + 11);
    end
    send_with_seq(127, base + 11);
    for (int i = 0; i < 6; i++) begin
      reserve(11);
      send_with_seq(11, base + 12);
    end
    wait_sent();
    lines_accepted = base + 11;
    idle(150);
    if (longint'(stat(6)) != discarded + discards + 2)
      fail($sformatf("%0d discards with the head released, expected %0d", stat(6) - discarded, discards + 2));
    lines_accepted = base + 13;
    line_count = base + 13;
    auto_release = 1'b1;
    settle();

    // fill the open lines so that nothing stays behind
    for (int ring = 10; ring <= 11; ring++)
      if (model_open[ring].size() % entries != 0) reserve_and_send(ring, entries - model_open[ring].size() % entries);
    settle();
    idle(200);
    if (model_open[10].size() + model_open[11].size() != 0) fail("sized rings left with open lines");
    drain();
    check_stats("after discards");
  endtask

  task automatic test_ring_table();
    int entries = line_entries();
    logic [63:0] unused;
    longint lines;
    $display("tb_completion: %s ring table writes and reads", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    ring_setup(13, 4);
    accept_lag = 10;

    // other tables are not the writer's
    for (int table_id = 1; table_id <= 8; table_id++)
      if (table_id < 4 || table_id == 8) bus_access(1'b0, 4'(table_id), 13, '0, 1'b0, unused);
    idle(20);

    // a head write beyond the tail is ignored
    lines = model_sent.size();
    reserve_and_send(13, 2 * entries);
    wait_frames(lines + 2, 2000);
    host_consume(13);
    table_write(TABLE_RING_HEAD, 13, 64'(model_tail[13] + 16'(entries)));
    expect_entry(TABLE_RING_HEAD, 13, 64'(model_tail[13]), "ring 13 head after a write beyond the tail");

    // a base write applies from the next line sent
    reserve_and_send(13, 2);
    settle();
    model_base[13] = model_base[13] + 42'h40;
    table_write(TABLE_RING_BASE, 13, 64'(model_base[13]));
    reserve_and_send(13, entries - 2);
    wait_frames(lines + 3, 2000);
    expect_entry(TABLE_RING_BASE, 13, 64'(model_base[13]), "ring 13 base");

    // a size write clears the producer index
    host_consume(13);
    drain();
    ring_size_write(13, 5);
    expect_entry(TABLE_RING_TAIL, 13, 64'd0, "ring 13 tail after a size write");
    expect_entry(TABLE_RING_SIZE, 13, 64'd5, "ring 13 size");
    table_write(TABLE_RING_HEAD, 13, 64'd0);
    model_head[13] = '0;
    lines = model_sent.size();
    reserve_and_send(13, entries);
    wait_frames(lines + 1, 2000);
    if (model_sent.size() > lines && sent_line(int'(lines)).address != model_base[13])
      fail("line after a size write not at the ring base");
    drain();
    check_stats("after ring table");
  endtask

  // events offered back to back must fill the store, not wait at cpl_ready
  task automatic test_burst();
    int ring = 8;
    int burst = 256;
    longint start, taken, placed;
    $display("tb_completion: %s a burst of %0d events offered back to back", size_name, burst);
    global_write(GLOBAL_RING_TIMER, 0);
    ring_setup(ring, 12);
    accept_lag = 10;
    for (int i = 0; i < burst; i++) reserve(ring);
    @(negedge clk);
    start = cycle;
    for (int i = 0; i < burst; i++) send(ring);
    wait_sent();
    taken = cycle - start;
    settle();
    placed = cycle - start - 20;
    $display("tb_completion:   %0d events taken in %0d cycles and placed within %0d cycles", burst, taken, placed);
    if (taken > burst + 2) fail($sformatf("%0d events took %0d cycles to enter a store of %0d", burst, taken, EVENT_STORE));
    wait_lines_out(2000);
    host_consume(ring);
    drain();
    ring_size_write(ring, 0);
    check_stats("after the burst");
  endtask

  // fill every line buffer with open and closed lines while the egress takes nothing
  task automatic test_pool();
    int entries = line_entries();
    int heavy = 20;
    int trickle_first = 30;
    int trickle = 40;
    int closed_lines = BUFFERS - trickle;
    longint placed, lines, stored, wait_at, fill_start, fill_end;
    $display("tb_completion: %s line buffer pool exhausted with cl_ready low", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 1);
    ring_setup(heavy, 15);
    for (int i = 0; i < trickle; i++) ring_setup(trickle_first + i, 6);
    accept_lag = 20;
    settle();
    drain();
    cl_ready = 1'b0;
    placed = stat(0);
    lines = model_sent.size();

    // one open line on each trickle ring and closed lines of the heavy ring
    for (int i = 0; i < trickle; i++) reserve_and_send(trickle_first + i, 1);
    for (int i = 0; i < closed_lines * entries; i++) reserve(heavy);
    fill_start = cycle;
    for (int i = 0; i < closed_lines * entries; i++) send(heavy);
    fill_end = 0;
    while (fill_end == 0 && cycle < fill_start + 100000) begin
      @(negedge clk);
      if (longint'(stat(0)) >= placed + trickle + (closed_lines - 1) * entries + 1) fill_end = cycle;
    end
    if (fill_end != 0) begin
      $display("tb_completion:   %0d completions placed in %0d cycles with cl_ready low (%.2f M/s)",
               (closed_lines - 1) * entries + 1, fill_end - fill_start,
               real'((closed_lines - 1) * entries + 1) * PACKER_MHZ / real'(fill_end - fill_start));
      if ((fill_end - fill_start) > 16 * ((closed_lines - 1) * entries + 1))
        fail("placement slower than one completion per 16 cycles while the pool had free buffers");
    end
    wait_sent();
    idle(500);
    if (longint'(stat(0)) < placed + trickle + (closed_lines - 1) * entries + 1)
      fail($sformatf("%0d placed with buffers still free, expected at least %0d", stat(0) - placed,
                     trickle + (closed_lines - 1) * entries + 1));

    // the next line needs a buffer and waits, the events behind it fill the store
    for (int i = 0; i < EVENT_STORE + 100; i++) reserve(i % 5 == 1 && i < 100 ? trickle_first + i / 5 : heavy);
    for (int i = 0; i < EVENT_STORE + 100; i++) send(i % 5 == 1 && i < 100 ? trickle_first + i / 5 : heavy);
    wait_at = cycle;
    while (cycle < wait_at + 20000 && !(cpl_valid && !cpl_ready && cycle - last_event_taken > 200)) @(negedge clk);
    stored = model_transferred - longint'(stat(0)) - longint'(stat(6));
    if (cpl_ready) fail("cpl_ready still high with every buffer in use");
    if (longint'(stat(0)) > placed + trickle + closed_lines * entries)
      fail($sformatf("%0d placed, more than %0d buffers hold", stat(0) - placed, BUFFERS));
    if (stored != EVENT_STORE) fail($sformatf("%0d events stored behind the waiting one, expected %0d", stored, EVENT_STORE));
    if (longint'(model_sent.size()) != lines) fail("a line was sent with cl_ready low");
    if (!cl_valid) fail("no line offered while the pool is full");
    $display("tb_completion:   placement stopped at %0d completions (%0d to %0d fit in %0d buffers), %0d events stored",
             stat(0) - placed, trickle + (closed_lines - 1) * entries + 1, trickle + closed_lines * entries, BUFFERS, stored);

    // release the egress, everything follows in order
    cl_ready = 1'b1;
    wait_sent(100000);
    settle(100000);
    for (int i = 0; i < trickle; i++) begin
      int ring = trickle_first + i;
      if (model_open[ring].size() % entries != 0) reserve_and_send(ring, entries - model_open[ring].size() % entries);
    end
    if (model_open[heavy].size() % entries != 0) reserve_and_send(heavy, entries - model_open[heavy].size() % entries);
    settle(100000);
    wait_lines_out(20000);
    drain(100000);
    for (int i = 0; i < trickle; i++) ring_size_write(trickle_first + i, 0);
    ring_size_write(heavy, 0);
    check_stats("after pool exhaustion");
  endtask

  task automatic test_unaccepted();
    int entries = line_entries();
    int ring = 21;
    longint lines;
    $display("tb_completion: %s at most %0d lines sent and not accepted", size_name, UNACCEPTED_LINES);
    global_write(GLOBAL_RING_TIMER, 0);
    ring_setup(ring, 12);
    drain();
    accept_lag = -1;
    lines = model_sent.size();
    for (int i = 0; i < 40 * entries; i++) reserve(ring);
    for (int i = 0; i < 40 * entries; i++) send(ring);
    settle();
    idle(2000);
    if (longint'(model_sent.size()) != lines + UNACCEPTED_LINES)
      fail($sformatf("%0d lines sent with none accepted, expected %0d", model_sent.size() - lines, UNACCEPTED_LINES));
    accept_to(cpl_lines_accepted + 1);
    idle(500);
    if (longint'(model_sent.size()) != lines + UNACCEPTED_LINES + 1)
      fail($sformatf("%0d lines sent after one more was accepted, expected %0d", model_sent.size() - lines,
                     UNACCEPTED_LINES + 1));
    accept_lag = 30;
    wait_frames(lines + 40, 5000);
    host_consume(ring);
    drain();
    ring_size_write(ring, 0);
    check_stats("after the unaccepted limit");
  endtask

  // random traffic on many rings with stalls, against the model
  typedef struct {
    int          ring;
    logic [31:0] line_seq;
    longint      due;
  } pending_t;

  bit traffic_done;
  int resets_done = 0;

  task automatic test_random(input int events, input bit with_resets);
    int entries = line_entries();
    int rings [24];
    int dropped = 0, made = 0, resets = 0;
    pending_t pending [$];
    longint due = 0;
    string kind;
    kind = with_resets ? " with resets" : "";
    $display("tb_completion: %s random traffic, %0d packets%s", size_name, events, kind);
    global_write(GLOBAL_RING_TIMER, 30);
    global_write(GLOBAL_IRQ_COUNT, $urandom_range(1, 2 * entries));
    global_write(GLOBAL_IRQ_TIME, 40);
    foreach (rings[i]) begin
      rings[i] = 40 + 3 * i;
      ring_setup(rings[i], $urandom_range(3, 7));
    end
    auto_release = 1'b0;
    traffic_done = 1'b0;
    fork
      // admission reserves when the ring has room, a few rings at a time
      begin
        for (int i = 0; i < events; i++) begin
          int ring = rings[$urandom_range(0, i % 500 < 250 ? 5 : 23)];
          bit taken;
          idle($urandom_range(1, 10));
          try_reserve(ring, taken);
          if (taken) begin
            line_count += 32'($urandom_range(1, 3));
            due = due > cycle + 5 ? due : cycle + $urandom_range(5, 60);
            pending.push_back('{ring, line_count - 1, due});
            made++;
          end else begin
            dropped++;
          end
        end
        traffic_done = 1'b1;
      end

      // the packer sends each completion after its lines
      while (!traffic_done || pending.size() != 0) begin
        @(negedge clk);
        while (pending.size() != 0 && pending[0].due <= cycle) begin
          pending_t next = pending.pop_front();
          send_with_seq(next.ring, next.line_seq);
        end
      end

      // the egress accepts data lines behind the packer
      while (!traffic_done || pending.size() != 0) begin
        @(negedge clk);
        if (lines_accepted != line_count && $urandom_range(0, 3) == 0) lines_accepted++;
      end

      // stall the completion-line and interrupt streams
      while (!traffic_done) begin
        @(negedge clk);
        cl_ready = $urandom_range(0, 9) != 0;
        irq_ready = $urandom_range(0, 19) != 0;
        if (cycle % 500 == 0) accept_lag = $urandom_range(0, 3) == 0 ? -1 : $urandom_range(0, 200);
      end

      // the host consumes its rings and reads their tails
      while (!traffic_done) begin
        int ring = rings[$urandom_range(0, 23)];
        idle($urandom_range(100, 500));
        if ($urandom_range(0, 3) == 0) begin
          logic [63:0] tail;
          int ahead;
          table_read(TABLE_RING_TAIL, ring, tail);
          ahead = int'(16'(tail[15:0] - model_tail[ring]));
          if (ahead % entries != 0 || ahead > entries * model_open[ring].size())
            fail($sformatf("ring %0d tail reads %0d with %0d seen in lines and %0d completions open", ring, tail,
                           model_tail[ring], model_open[ring].size()));
        end else begin
          host_consume(ring);
        end
      end

      // reset the domain now and then
      while (with_resets && !traffic_done) begin
        idle($urandom_range(1500, 3000));
        if (!traffic_done) begin
          pulse_reset($urandom_range(2, 6));
          resets++;
        end
      end
    join
    cl_ready = 1'b1;
    irq_ready = 1'b1;
    accept_lag = 10;
    lines_accepted = line_count;
    auto_release = 1'b1;
    settle();

    // consume everything until the last lines are padded
    for (int round = 0; round < 20; round++) begin
      int open = 0;
      foreach (rings[i]) begin
        host_consume(rings[i]);
        open += model_open[rings[i]].size();
      end
      if (open == 0) break;
      idle(31 * TICK_CYCLES + SCAN_CYCLES);
    end
    wait_lines_out(100);
    drain();
    foreach (rings[i]) ring_size_write(rings[i], 0);
    resets_done += resets;
    $display("tb_completion:   %0d packets reserved, %0d dropped for room, %0d lines so far, %0d resets", made,
             dropped, model_sent.size(), resets);
    check_stats("after random traffic");
  endtask

  // completions at 5.86 M/s with lines closing every ~28 cycles
  task automatic test_rate(input int events);
    int entries = line_entries();
    int heavy_first = 0, heavy = 4, trickle_first = 8, trickle = 120;
    int pattern = model_cpl16 ? 12 : 2;
    int trickle_in_pattern = model_cpl16 ? 5 : 1;
    int heavy_index = 0, trickle_index = 0;
    longint start, finish, placed, closes, waits;
    real us;
    $display("tb_completion: %s placement rate, one completion per 16 cycles", size_name);
    global_write(GLOBAL_RING_TIMER, 150);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 100);
    for (int i = 0; i < heavy; i++) ring_setup(heavy_first + i, 12);
    for (int i = 0; i < trickle; i++) ring_setup(trickle_first + i, 10);
    accept_lag = 40;
    cl_ready = 1'b1;
    irq_ready = 1'b1;
    settle();
    start = cycle;
    placed = stat(0);
    closes = model_sent.size();
    waits = model_ready_low;
    pad_late_most = 0;
    for (int i = 0; i < events; i++) begin
      int ring;
      if (i % pattern < trickle_in_pattern) begin
        ring = trickle_first + trickle_index % trickle;
        trickle_index++;
      end else begin
        ring = heavy_first + heavy_index % heavy;
        heavy_index++;
      end
      while (cycle < start + 16 * i) @(negedge clk);
      reserve(ring);
      send(ring);
    end
    wait_sent();
    finish = cycle;
    us = real'(finish - start) / PACKER_MHZ;
    $display("tb_completion:   offered %.2f M completions/s, placed %.2f M/s, closed %.2f M lines/s, %0d cycles stalled",
             real'(events) / us, real'(stat(0) - placed) / us, real'(model_sent.size() - closes) / us,
             model_ready_low - waits);
    if (model_ready_low != waits) fail($sformatf("%0d cycles with cpl_ready low during the rate run", model_ready_low - waits));
    if (real'(stat(0) - placed) < 0.99 * real'(events)) fail("placement fell behind the offered rate");
    $display("tb_completion:   lines padded up to %0d cycles after the ring timer ran out", pad_late_most);
    settle();
    idle(150 * TICK_CYCLES + 2 * SCAN_CYCLES);
    for (int i = 0; i < heavy; i++)
      if (model_open[heavy_first + i].size() % entries != 0)
        reserve_and_send(heavy_first + i, entries - model_open[heavy_first + i].size() % entries);
    settle();
    wait_lines_out(150 * TICK_CYCLES + 2 * SCAN_CYCLES + 2000);
    drain(50000);
    disable_rings();
    check_stats("after the rate run");
  endtask

  // refusals while any part of the writer is busy, then the switch
  task automatic test_switch(input bit to16);
    int entries = line_entries();
    int ring = 2;
    longint lines;
    $display("tb_completion: size switch from %0d to %0d bytes", to16 ? 8 : 16, to16 ? 16 : 8);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 1);
    accept_lag = 10;
    drain();
    disable_rings();

    // an enabled ring, and the size kept after the refusal
    ring_setup(ring, 6);
    size_switch(to16, 1'b1, "with a ring enabled");
    lines = model_sent.size();
    reserve_and_send(ring, entries);
    wait_frames(lines + 1, 2000);
    drain();

    // a reservation not yet placed or discarded
    reserve(ring);
    ring_size_write(ring, 0);
    size_switch(to16, 1'b1, "with a reservation outstanding");

    // its completion waits in the store
    auto_release = 1'b0;
    send_with_seq(ring, line_count);
    wait_sent();
    idle(20);
    size_switch(to16, 1'b1, "with a completion stored");
    line_count++;
    auto_release = 1'b1;
    settle();

    // a closed line, then a line being read out
    ring_setup(ring, 6);
    cl_ready = 1'b0;
    lines = model_sent.size();
    reserve_and_send(ring, entries);
    settle();
    table_write(TABLE_RING_SIZE, ring, 64'd0);
    model_size_log2[ring] = 0;
    model_reserved[ring] = 0;
    model_irq_optional[ring] = 1'b1;
    size_switch(to16, 1'b1, "with a closed line");
    repeat (4) begin
      @(negedge clk);
      cl_ready = 1'b1;
      @(negedge clk);
      cl_ready = 1'b0;
    end
    size_switch(to16, 1'b1, "with a line being read out");
    cl_ready = 1'b1;
    wait_frames(lines + 1, 500);
    model_frame_size_log2[ring] = 0;
    drain();

    // an open line cleared by the size write, and admission holding a room bit
    ring_setup(ring, 6);
    reserve_and_send(ring, 1);
    settle();
    ring_size_write(ring, 0);
    admission_holding = 1'b1;
    idle(5);
    size_switch(to16, 1'b1, "while admission holds a room bit");
    admission_holding = 1'b0;
    idle(5);
    size_switch(to16, 1'b0, "when idle");

    // rings are set up again and use the new size
    expect_entry(TABLE_RING_BASE, ring, 64'(model_base[ring]), "ring base after the switch");
    expect_entry(TABLE_RING_TAIL, ring, 64'd0, "ring tail after the switch");
    ring_setup(ring, 6);
    lines = model_sent.size();
    reserve_and_send(ring, line_entries());
    wait_frames(lines + 1, 2000);
    drain();
    ring_size_write(ring, 0);
    check_stats("after the size switch");
  endtask

  task automatic test_global_size();
    int ring = 2;
    longint lines;
    $display("tb_completion: size from table 0 entry 9, without an answer");
    global_write(GLOBAL_CPL_SIZE, !model_cpl16);
    model_switch(model_cpl16);
    idle(20);
    ring_setup(ring, 6);
    lines = model_sent.size();
    reserve_and_send(ring, line_entries());
    wait_frames(lines + 1, 2000);
    drain();

    // the size in force repeated with a ring enabled changes nothing
    global_write(GLOBAL_CPL_SIZE, model_cpl16);
    lines = model_sent.size();
    reserve_and_send(ring, line_entries());
    wait_frames(lines + 1, 2000);
    drain();
    ring_size_write(ring, 0);
    check_stats("after table 0 size writes");
  endtask

  task automatic test_reset_edges();
    int entries = line_entries();
    int ring = 3;
    longint taken_before, lines;
    logic [63:0] answer;
    $display("tb_completion: %s transfers held through a reset, accesses in the first cycle after it", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 1);
    accept_lag = 10;
    ring_setup(ring, 4);
    lines = model_sent.size();
    reserve_and_send(ring, entries);
    wait_frames(lines + 1, 2000);
    settle();

    // a reservation raised into the reset is taken once after it
    for (int i = 0; i < 14 - entries; i++) reserve(ring);
    expect_room(ring, 1'b1, "with two free slots");
    @(negedge clk);
    reserve_valid = 1'b1;
    reserve_ring = RING_BITS'(ring);
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    @(negedge clk);
    reserve_valid = 1'b0;
    expect_room(ring, 1'b1, "after a reservation held through a reset");
    reserve(ring);
    expect_room(ring, 1'b0, "after the second reservation");
    idle(3);

    // an event held through the reset is taken in the first cycle after it
    taken_before = model_transferred;
    @(negedge clk);
    send(ring);
    rst = 1'b1;
    idle(5);
    if (model_transferred != taken_before) fail("event taken in reset");
    rst = 1'b0;
    @(negedge clk);
    if (model_transferred != taken_before + 1) fail("event not taken in the first cycle after the reset");

    // a frame cut by a reset continues after it
    for (int i = 0; i < 15 - entries; i++) send(ring);
    begin
      int waited = 0;
      while (!(cl_valid && frame_words == 3) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 3000) fail("no frame to cut with a reset");
    end
    pulse_reset(5);
    wait_frames(lines + 16 / entries, 2000);
    settle();

    // a read held through a reset is answered once
    @(negedge clk);
    rst = 1'b1;
    fork
      table_read(TABLE_RING_TAIL, ring, answer);
      begin
        idle(4);
        rst = 1'b0;
      end
    join
    if (answer !== 64'd16) fail($sformatf("tail read through a reset %h", answer));

    // a read in the first cycle after a reset
    @(negedge clk);
    rst = 1'b1;
    idle(3);
    fork
      table_read(TABLE_RING_TAIL, ring, answer);
      begin
        @(negedge clk);
        rst = 1'b0;
      end
    join
    if (answer !== 64'd16) fail($sformatf("tail read in the first cycle after a reset %h", answer));

    // a head write in the first cycle after a reset takes effect
    @(negedge clk);
    rst = 1'b1;
    idle(3);
    fork
      host_consume(ring);
      begin
        @(negedge clk);
        rst = 1'b0;
      end
    join
    idle(10);
    expect_room(ring, 1'b1, "after a head write in the first cycle after a reset");
    expect_entry(TABLE_RING_HEAD, ring, 64'd16, "head written in the first cycle after a reset");

    // a size switch in the first cycle after a reset is answered
    @(negedge clk);
    rst = 1'b1;
    idle(3);
    fork
      size_switch(!model_cpl16, 1'b1, "in the first cycle after a reset");
      begin
        @(negedge clk);
        rst = 1'b0;
      end
    join

    // a read issued just before a reset is answered once
    fork
      table_read(TABLE_RING_BASE, ring, answer);
      begin
        idle(2);
        rst = 1'b1;
        idle(3);
        rst = 1'b0;
      end
    join
    if (answer !== 64'(model_base[ring])) fail($sformatf("base read across a reset %h", answer));
    drain();
    ring_size_write(ring, 0);
    check_stats("after reset edges");
  endtask

  // Run this step in its own process while the sequence waits. Verilator splits the long sequence
  // into functions and has cut a fork apart at the split, which does not compile.
  event padding_start, padding_done;

  initial forever begin
    @(padding_start);
    test_reserve_at_padding();
    -> padding_done;
  end

  task automatic size_suite();
    size_name = model_cpl16 ? "16-byte" : "8-byte";
    test_full_lines();
    test_release();
    test_padded_lines();
    test_reservations();
    test_hold_entries();
    -> padding_start;
    @(padding_done);
    test_interrupts();
    test_discards();
    test_ring_table();
    test_burst();
    test_pool();
    test_unaccepted();
    test_random(3000, 1'b0);
    test_rate(12000);
  endtask

  // sequence

  initial begin
    for (int ring = 0; ring < RINGS; ring++) begin
      model_size_log2[ring] = 0;
      model_frame_size_log2[ring] = 0;
      model_base[ring] = '0;
      model_head[ring] = '0;
      model_tail[ring] = '0;
      model_reserved[ring] = 0;
      model_count_reached[ring] = -1;
      model_irq_late[ring] = 1'b0;
    end

    $display("tb_completion: reset");
    idle(4);
    if (cpl_ready || cl_valid || irq_valid || pr_valid) fail("a port is active in reset");
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (stats != '0) fail($sformatf("statistics %h at power-up", stats));
    if (ring_room != '0) fail($sformatf("ring room %h with no ring sized", ring_room));
    if (!cpl_ready) fail("cpl_ready low after reset");

    global_write(GLOBAL_RING_TIMER, 20);
    global_write(GLOBAL_IRQ_COUNT, 8);
    global_write(GLOBAL_IRQ_TIME, 60);

    size_suite();
    test_reset_edges();
    test_random(2000, 1'b1);
    test_switch(1'b1);
    size_suite();
    test_reset_edges();
    test_switch(1'b0);
    test_global_size();

    idle(100);
    if (answers_owed != 0 || answers.size() != 0) fail($sformatf("%0d port-bus answers owed", answers_owed));
    if (stat(7) != 0) fail($sformatf("%0d internal check failures", stat(7)));
    check_stats("at the end");
    $display("tb_completion: %0d completions placed, %0d discarded, %0d lines (%0d padded), %0d interrupts, %0d random resets",
             model_placed, model_discarded, model_sent.size(), model_padded_lines, model_irqs, resets_done);
    $display("tb_completion: longest port-bus answer %0d cycles, %0d stall episodes", longest_answer, stall_episodes);
    if (errors == 0) $display("PASS tb_completion");
    else $display("FAIL tb_completion: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_completion: time-out at cycle %0d", cycle);
    $finish;
  end
endmodule
