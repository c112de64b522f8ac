// Completion writer unit testbench

`timescale 1ns/1ps

module tb_completion;
  import rxp_pkg::*;

  localparam int PORT             = 1;
  localparam int BUFFERS          = 144;
  localparam int EVENT_STORE      = 512;
  localparam int UNACCEPTED_LINES = 31;
  localparam int ANSWER_LIMIT     = 16;
  localparam int RECHECK_LIMIT    = 200;
  localparam int BUS_SLOT         = 8;
  localparam real PACKER_MHZ      = 93.75;

  // search and padding bounds of the specification
  localparam int  PASS_CYCLES     = 32;                  // 128 rings, four a cycle
  localparam int  FLAG_CYCLES     = TICK_CYCLES + 34;    // an expiry is flagged within 523 ns of its time
  localparam int  TIMER_MIN       = 6;
  localparam int  BUCKET_DEPTH    = 8;
  localparam real IRQ_SPACING     = 129.0 * PACKER_MHZ / 1000.0;   // 129 ns a due interrupt, in cycles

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

  // padding tokens
  logic       pad_request;
  logic       pad_return;
  logic       wide_out;
  logic [1:0] bucket_grant;
  logic [1:0] fast_grant;
  logic [1:0] card_request;
  logic [1:0] card_return;
  logic       other_request = 1'b0;
  bit         use_fast = 1'b0;
  wire        pad_grant = use_fast ? fast_grant[PORT] : bucket_grant[PORT];

  rxp_completion #(.PORT(PORT)) dut (
    .clk(clk), .rst(rst),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_event(cpl_event),
    .lines_accepted(lines_accepted), .cpl_lines_accepted(cpl_lines_accepted),
    .ring_room(ring_room), .reserve_valid(reserve_valid), .reserve_ring(reserve_ring),
    .cl_valid(cl_valid), .cl_ready(cl_ready), .cl_word(cl_word), .cl_last(cl_last),
    .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_word(irq_word),
    .pb_valid(pb_valid), .pb_write(pb_write), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pr_valid(pr_valid), .pr_rdata(pr_rdata), .stats(stats),
    .admission_holding(admission_holding), .hold_valid(hold_valid), .hold_ring(hold_ring),
    .pad_request(pad_request), .pad_grant(pad_grant), .pad_return(pad_return), .wide_out(wide_out));

  // The other port asks for tokens only in the steps that run the bucket short, and keeps them.
  always_comb begin
    card_request           = '0;
    card_return            = '0;
    card_request[PORT]     = pad_request && !use_fast;
    card_request[1 - PORT] = other_request;
    card_return[PORT]      = pad_return && !use_fast;
  end

  // The budget is taken from the bucket's own parameters, the rates that the specification's
  // budget table lists, so that the bounds follow a new measurement of the budget.
  rxp_pad_bucket bucket (
    .clk(clk), .rst(rst), .wide(wide_out), .request(card_request), .grant(bucket_grant),
    .give_back(card_return));

  // a bucket at a raised rate, for the close-rate step only
  localparam logic [15:0] FAST_RATE = 16'd4096;   // 5.86 M tokens/s

  rxp_pad_bucket #(.RATE_NARROW(FAST_RATE), .RATE_WIDE(FAST_RATE)) fast_bucket (
    .clk(clk), .rst(rst), .wide(wide_out), .request(2'(pad_request && use_fast) << PORT), .grant(fast_grant),
    .give_back(2'(pad_return && use_fast) << PORT));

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
    longint               joined;      // cycle in which it joined its line, -1 before
    int                   timer;       // ring timer in force then
  } placed_t;

  typedef struct {
    int                        ring;
    int                        real_entries;
    logic [15:0]               tail;
    logic [LINE_ADDR_BITS-1:0] address;
    longint                    done;
    longint                    opened;     // first completion joined
    int                        timer;      // ring timer when the line opened
    longint                    closed;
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
  int        irq_seen [RINGS];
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

  // bounds for the interrupt and padding checks, tightened by the tests
  int     irq_count_bound = 5000;
  int     irq_time_slack  = 5000;
  longint pad_late_most = 0;
  longint pad_late_bound = -1;     // cycles after the ring timer ran out, -1 for no bound

  // a line that opens with the ring timer at 0 takes the longest deadline, 32,767 ticks
  function automatic int deadline_ticks(input int timer);
    return timer == 0 ? 32767 : timer;
  endfunction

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
      model_open[ring].push_back('{completion.entry, completion.hash, cycle, -1, 0});
      model_placed++;
      if (model_reserved[ring] > 0) model_reserved[ring]--;
    end
  endfunction

  // Writer probes. The evaluate stage of rxp_completion is read through hierarchical references:
  // the cycle in which a completion joins its line, in which a line closes full or padded, and in
  // which the search flags a ring. The specification bounds these events, not the readout that
  // follows them.
  wire                 probe_place = dut.placed;
  wire                 probe_close = dut.close_line;
  wire                 probe_pad   = dut.pad_e;
  wire [RING_BITS-1:0] probe_ring  = dut.ring_e;
  wire [RINGS-1:0]     probe_flags = dut.timer_found;

  typedef struct {
    int     ring;
    bit     padded;
    longint cycle;
  } close_t;

  close_t           close_log [$];
  longint           closes = 0;
  longint           flag_rises [RINGS][$];
  logic [RINGS-1:0] flags_before = '0;
  int               pad_order [$];

  // the ring timer that the writer holds, in this cycle and the one before
  int     timer_now = 0;
  int     timer_before = 0;
  longint timer_written_at = 0;

  always @(posedge clk) begin
    if (probe_close) begin
      close_log.push_back('{int'(probe_ring), probe_pad, cycle});
      closes++;
    end
    if (probe_pad) begin
      pad_order.push_back(int'(probe_ring));
      if (timer_before == 0)
        fail($sformatf("ring %0d padded with the ring timer at 0", probe_ring));
    end
    for (int ring = 0; ring < RINGS; ring++)
      if (probe_flags[ring] && !flags_before[ring]) begin
        flag_rises[ring].push_back(cycle);
        if (flag_rises[ring].size() > 16) void'(flag_rises[ring].pop_front());
      end
    flags_before = probe_flags;

    timer_before = timer_now;
    if (pb_valid && pb_write && !rst && pb_addr == {TABLE_GLOBAL, GLOBAL_RING_TIMER}) begin
      timer_now = pb_wdata > 64'h7FFF ? 32'h7FFF : int'(pb_wdata);
      timer_written_at = cycle;
    end
  end

  // Every token that the writer is granted pads a line or goes back to the bucket.
  longint grants = 0;
  longint pads = 0;
  longint returns = 0;
  longint other_grants = 0;

  // cycles from each request of the writer to its grant
  longint asked_at = -1;
  int     grant_waits [$];

  always @(posedge clk) begin
    if (pad_request && asked_at < 0) asked_at = cycle;
    if (pad_grant && asked_at >= 0) begin
      grant_waits.push_back(int'(cycle - asked_at));
      asked_at = -1;
    end
    if (pad_grant) grants++;
    if (probe_pad) pads++;
    if (pad_return) returns++;
    if (bucket_grant[1 - PORT]) other_grants++;
  end

  task automatic check_tokens(input string when);
    int waited = 0;
    while (grants != pads + returns && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (grants != pads + returns)
      fail($sformatf("%0d tokens granted %s, %0d used to pad and %0d returned", grants, when, pads, returns));
  endtask

  // The card bucket may hold at most 8 tokens, gains the fraction that its parameter gives every
  // cycle and refills in a reset. A grant is seen a cycle after the bucket decides it, so the
  // model applies the fill and the return of the cycle of the decision with it, in the order of a
  // registered fill: the carry of one cycle counts in the next.
  int bucket_level = BUCKET_DEPTH;
  int bucket_fraction = 0;
  int bucket_carry = 0;
  int bucket_gained = 0;
  int bucket_lowest = BUCKET_DEPTH;
  bit rst_before = 1'b1;
  bit other_asked = 1'b0;
  bit fast_before = 1'b0;

  always @(posedge clk) begin
    int given;
    given = int'(bucket_grant[0]) + int'(bucket_grant[1]);
    if (bucket.tokens > BUCKET_DEPTH) fail($sformatf("bucket holds %0d tokens", bucket.tokens));
    if (bucket_grant[1 - PORT] && !other_asked) fail("token granted to the other port, which did not ask");
    if (bucket_grant[PORT] && fast_before) fail("card bucket granted a token that the writer did not ask it for");
    if (rst) begin
      if (rst_before && given != 0) fail("bucket granted a token in a reset");
      bucket_level = BUCKET_DEPTH;
      bucket_fraction = 0;
      bucket_carry = 0;
      bucket_gained = 0;
    end else begin
      bucket_level += bucket_gained - given;
      if (bucket_level < 0) begin
        fail("bucket granted a token beyond its budget");
        bucket_level = 0;
      end
      if (bucket_level > BUCKET_DEPTH) bucket_level = BUCKET_DEPTH;
      bucket_gained = bucket_carry + int'(card_return[PORT]);
      bucket_fraction += int'(wide_out ? bucket.RATE_WIDE : bucket.RATE_NARROW);
      bucket_carry = bucket_fraction >= 65536 ? 1 : 0;
      bucket_fraction %= 65536;
    end
    if (bucket.tokens < bucket_lowest) bucket_lowest = bucket.tokens;
    rst_before = rst;
    other_asked = other_request;
    fast_before = use_fast;
  end

  // A token that the writer returns is back in the card bucket after the edge that takes it. The
  // count and the fill are read from the bucket through hierarchical references.
  bit   return_check = 1'b0;
  int   return_tokens;
  logic return_fill;

  always @(posedge clk) begin
    return_check  = card_return[PORT] && !rst;
    return_tokens = int'(bucket.tokens);
    return_fill   = bucket.fill;
  end

  always @(negedge clk)
    if (return_check) begin
      int expected;
      expected = return_tokens + int'(return_fill) + 1 - int'(bucket_grant[0]) - int'(bucket_grant[1]);
      if (expected > BUCKET_DEPTH) expected = BUCKET_DEPTH;
      if (int'(bucket.tokens) != expected)
        fail($sformatf("bucket holds %0d tokens after a return, expected %0d", bucket.tokens, expected));
      return_check = 1'b0;
    end

  // let the other port take every token until the bucket is empty, and keep asking
  task automatic drain_bucket();
    int waited = 0;
    other_request = 1'b1;
    while (bucket.tokens != 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (bucket.tokens != 0) fail($sformatf("bucket still holds %0d tokens with the other port asking", bucket.tokens));
  endtask

  task automatic wait_bucket_full();
    int waited = 0;
    other_request = 1'b0;
    while (bucket.tokens != BUCKET_DEPTH && real'(waited) < real'(BUCKET_DEPTH + 1) * token_cycles()) begin
      @(negedge clk);
      waited++;
    end
    if (bucket.tokens != BUCKET_DEPTH) fail($sformatf("bucket holds %0d tokens, not refilled", bucket.tokens));
  endtask

  // token spacing of the card bucket in cycles, and n / B + 1 us
  function automatic real token_cycles();
    return 65536.0 / real'(wide_out ? bucket.RATE_WIDE : bucket.RATE_NARROW);
  endfunction

  function automatic real token_bound(input int rings);
    return real'(rings) * token_cycles() + PACKER_MHZ;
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

    // note when each completion joins its line
    if (probe_place) begin
      int ring, index;
      ring = int'(probe_ring);
      index = -1;
      for (int i = model_open[ring].size() - 1; i >= 0 && model_open[ring][i].joined < 0; i--) index = i;
      if (index < 0) begin
        fail($sformatf("ring %0d placed a completion that was not released", ring));
      end else begin
        model_open[ring][index].joined = cycle;
        model_open[ring][index].timer = timer_now;
      end
    end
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
    placed_t first;
    close_t closing;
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
    first = '{'0, '0, 0, -1, 0};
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
        if (real_entries == 0) first = expected;
        if (expected.joined < 0) fail($sformatf("ring %0d entry %0d sent before it joined a line", ring, i));
        real_entries++;
        if (word != expected.entry)
          fail($sformatf("ring %0d entry %0d is %h, expected %h", ring, i, word, expected.entry));
        if (model_cpl16 && hash_word != completion_hash_word(expected.hash))
          fail($sformatf("ring %0d hash word %0d is %h, expected %h", ring, i, hash_word,
                         completion_hash_word(expected.hash)));
      end
    end

    // lines are sent in the order in which they closed
    closing = '{-1, 1'b0, 0};
    if (close_log.size() == 0) fail($sformatf("ring %0d line sent without a close", ring));
    else closing = close_log.pop_front();
    if (closing.ring >= 0 && (closing.ring != ring || closing.padded != (real_entries < entries)))
      fail($sformatf("ring %0d line with %0d completions sent where ring %0d closed %s", ring, real_entries,
                     closing.ring, closing.padded ? "padded" : "full"));

    // padding only after the ring timer that the line opened with has run
    if (real_entries == 0) begin
      fail($sformatf("ring %0d line holds no completion", ring));
    end else if (real_entries < entries) begin
      longint late;
      model_padded_lines++;
      late = closing.cycle - first.joined - longint'(deadline_ticks(first.timer)) * TICK_CYCLES;
      if (closing.cycle - first.joined < longint'(deadline_ticks(first.timer) - 1) * TICK_CYCLES)
        fail($sformatf("ring %0d line padded %0d cycles after its first completion, ring timer %0d ticks",
                       ring, closing.cycle - first.joined, first.timer));
      else if (pad_late_bound >= 0 && late > pad_late_bound)
        fail($sformatf("ring %0d line padded %0d cycles after its ring timer ran out, bound %0d", ring, late,
                       pad_late_bound));
      if (late > pad_late_most) pad_late_most = late;
    end else begin
      model_full_lines++;
    end

    // no line overwrites entries that the host has not consumed
    model_tail[ring] += 16'(entries);
    if (int'(16'(model_tail[ring] - model_head[ring])) > size)
      fail($sformatf("ring %0d line overwrites unconsumed entries (tail %0d, head %0d, size %0d)",
                     ring, model_tail[ring], model_head[ring], size));
    model_sent.push_back('{ring, real_entries, model_tail[ring], address, cycle, first.joined, first.timer,
                           closing.cycle});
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
          irq_seen[ring]++;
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
    irq_seen[ring]++;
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
        end else if (cycle - model_unannounced[ring][0].accepted > longint'(model_irq_time) * TICK_CYCLES + irq_time_slack) begin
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

  // stats and tokens against the model at a quiet point
  task automatic check_stats(input string when);
    check_tokens(when);
    if (longint'(stat(0)) != model_placed) fail($sformatf("%0d completions placed %s, expected %0d", stat(0), when, model_placed));
    if (stat(1) != int'(cpl_lines_accepted))
      fail($sformatf("%0d ring lines accepted %s, expected %0d", stat(1), when, cpl_lines_accepted));
    if (longint'(stat(2)) != model_full_lines) fail($sformatf("%0d full lines sent %s, expected %0d", stat(2), when, model_full_lines));
    if (longint'(stat(3)) != model_padded_lines)
      fail($sformatf("%0d padded lines sent %s, expected %0d", stat(3), when, model_padded_lines));
    if (longint'(stat(4)) != model_irqs) fail($sformatf("%0d interrupts sent %s, expected %0d", stat(4), when, model_irqs));
    if (longint'(stat(6)) != model_discarded)
      fail($sformatf("%0d completions discarded %s, expected %0d", stat(6), when, model_discarded));
  endtask

  // reset and statistics checks

  int check_failures_expected = 0;
  int check_failures_seen = 0;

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
      if (stats[32*7 +: 32] != stats_before[32*7 +: 32]) begin
        int added;
        added = int'(stats[32*7 +: 32] - stats_before[32*7 +: 32]);
        if (added > check_failures_expected)
          fail($sformatf("internal check failures counted, now %0d", stat(7)));
        check_failures_expected -= added;
        check_failures_seen += added;
      end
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
    global_write(GLOBAL_RING_TIMER, 0);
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
    global_write(GLOBAL_RING_TIMER, 0);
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

  // A lone ring with a token at hand is flagged within 523 ns of its time and padded within 1 us.
  longint flag_late_most = 0;

  // the first flag of a ring after a cycle, -1 if none
  function automatic longint first_flag(input int ring, input longint after);
    foreach (flag_rises[ring][i])
      if (flag_rises[ring][i] >= after) return flag_rises[ring][i];
    return -1;
  endfunction

  function automatic longint check_lone_padding(input sent_t line);
    longint due, flagged;
    due = line.opened + longint'(deadline_ticks(line.timer)) * TICK_CYCLES;
    flagged = first_flag(line.ring, line.opened);
    if (flagged < 0)
      fail($sformatf("ring %0d padded with no flag raised after its line opened", line.ring));
    else if (flagged > due + FLAG_CYCLES)
      fail($sformatf("ring %0d flagged %0d cycles after its ring timer ran out, bound %0d", line.ring, flagged - due,
                     FLAG_CYCLES));
    if (flagged - due > flag_late_most) flag_late_most = flagged - due;
    if (real'(line.closed - due) > PACKER_MHZ)
      fail($sformatf("ring %0d padded %0d cycles after its ring timer ran out, more than 1 us", line.ring,
                     line.closed - due));
    return line.closed - due;
  endfunction

  task automatic test_padded_lines();
    int entries = line_entries();
    longint lines, held, worst;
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
    for (int i = 0; i < entries - 1; i++) send(4);
    wait_frames(lines + 1, 20 * TICK_CYCLES + 2000);
    if (model_sent.size() > lines) begin
      sent_t line;
      line = sent_line(int'(lines));
      void'(check_lone_padding(line));
      $display("tb_completion:   line padded %0d cycles after its first completion", line.closed - line.opened);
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

    // padding delay at random phases of the search and the tick, with the port bus idle
    global_write(GLOBAL_IRQ_COUNT, 1);
    host_consume(4);
    worst = 0;
    flag_late_most = 0;
    for (int i = 0; i < 8; i++) begin
      idle($urandom_range(0, PASS_CYCLES * TICK_CYCLES));
      reserve(4);
      send(4);
      lines = model_sent.size();
      wait_frames(lines + 1, 21 * TICK_CYCLES + 500);
      if (model_sent.size() > lines) begin
        longint late;
        late = check_lone_padding(sent_line(int'(lines)));
        if (late > worst) worst = late;
      end
      host_consume(4);
    end
    $display("tb_completion:   lines flagged up to %0d and padded up to %0d cycles after the ring timer ran out, port bus idle",
             flag_late_most, worst);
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
    for (int i = 1; i <= 2; i++) begin
      if (ring_room[5] !== 1'b0) fail($sformatf("ring 5 shows room %0d cycles after its last free slot was reserved", i));
      @(negedge clk);
    end
    expect_room(5, 1'b0, "in the cycle after the last free slot was reserved");
    idle(3);

    // an expiry waits while the reserved completions need the empty slots
    for (int i = 0; i < entries - 2; i++) send(5);
    settle();
    expect_room(5, 1'b0, "with every slot reserved");
    expect_no_frame(lines + 1, (timer + 1) * TICK_CYCLES + 8 * PASS_CYCLES + 200, "expiry with reserved slots");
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
    idle((timer + 1) * TICK_CYCLES + 8 * PASS_CYCLES + 200);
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
    longint lines, cleared, held;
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
      expect_no_frame(lines, (timer + 1) * TICK_CYCLES + 8 * PASS_CYCLES + 200,
                      $sformatf("hold entry %0d names ring %0d", position, ring));
      if (stat(5) == int'(held)) fail($sformatf("expiry held by hold entry %0d not counted", position));

      // clear the entry, the next pass flags the ring again and pads the line
      hold_valid[position] = 1'b0;
      cleared = cycle;
      wait_frames(lines + 1, 8 * PASS_CYCLES + 200);
      if (model_sent.size() > lines) begin
        longint after;
        after = sent_line(int'(lines)).closed - cleared;
        $display("tb_completion:   hold entry %0d: line padded %0d cycles after the entry cleared", position, after);
        if (real'(after) > PACKER_MHZ)
          fail($sformatf("line padded %0d cycles after hold entry %0d cleared, more than 1 us", after, position));
      end
      settle();
      host_consume(ring);

      // pad beside an entry on another ring and invalid entries on this one
      held = stat(5);
      for (int i = 0; i < 4; i++) hold_ring[i] = RING_BITS'(i == position ? other : ring);
      hold_valid = 4'b0001 << position;
      admission_holding = 1'b1;
      for (int i = 0; i < entries - 1; i++) reserve(ring);
      lines = model_sent.size();
      for (int i = 0; i < entries - 1; i++) send(ring);
      wait_frames(lines + 1, (timer + 1) * TICK_CYCLES + 8 * PASS_CYCLES + 200);
      if (model_sent.size() > lines) begin
        void'(check_lone_padding(sent_line(int'(lines))));
        $display("tb_completion:   hold entry %0d on ring %0d: ring %0d padded %0d cycles after its first completion",
                 position, other, ring, sent_line(int'(lines)).closed - sent_line(int'(lines)).opened);
      end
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
      reserve_at_padding(ring, target, (timer + 1) * TICK_CYCLES + 8 * PASS_CYCLES + 200, at);
      if (same) begin
        expect_no_frame(lines, 600, $sformatf("reservation for ring %0d in its padding cycle", ring));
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
    irq_time_slack = int'((1000.0 + 129.0) * PACKER_MHZ / 1000.0);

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
    while (model_irqs == at && cycle <= accepted_at + 30 * TICK_CYCLES + irq_time_slack) @(negedge clk);
    if (model_irqs == at) fail("no interrupt within 1 us + 129 ns after its time of 30 ticks");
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
      idle(31 * TICK_CYCLES + int'(token_bound($size(rings))));
    end
    wait_lines_out(100);
    drain();
    foreach (rings[i]) ring_size_write(rings[i], 0);
    resets_done += resets;
    $display("tb_completion:   %0d packets reserved, %0d dropped for room, %0d lines so far, %0d resets", made,
             dropped, model_sent.size(), resets);
    check_stats("after random traffic");
  endtask

  // Place 5.86 M completions/s while 3.3 M lines/s close, the specification's figure for one port
  // and above the worst close rate of its padded-line budget. 51 % of the completions (42 % with
  // 16-byte entries) go one at a time to 120 trickle rings, each of which is padded, and the rest
  // fill the lines of four heavy rings. The card's budget pads fewer lines than that, so the writer
  // takes its tokens from the second bucket, at 5.86 M/s.
  task automatic test_rate(input int events);
    int entries = line_entries();
    int heavy_first = 0, heavy = 4, trickle_first = 8, trickle = 120;
    int share = model_cpl16 ? 42 : 51;
    int timer = 150;
    int heavy_index = 0, trickle_index = 0;
    int heavy_count [4] = '{0, 0, 0, 0};
    longint start, finish, placed, closes_before, waits, offered, closed, due_by;
    real us;
    $display("tb_completion: %s close rate, 5.86 M completions/s and 3.3 M lines/s", size_name);
    global_write(GLOBAL_RING_TIMER, timer);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 100);
    for (int i = 0; i < heavy; i++) ring_setup(heavy_first + i, 12);
    for (int i = 0; i < trickle; i++) ring_setup(trickle_first + i, 10);
    accept_lag = 40;
    cl_ready = 1'b1;
    irq_ready = 1'b1;
    settle();
    check_tokens("before the close-rate run");
    use_fast = 1'b1;
    pad_late_most = 0;
    pad_late_bound = longint'(PACKER_MHZ);
    start = cycle;
    placed = stat(0);
    closes_before = closes;
    waits = model_ready_low;
    for (int i = 0; i < events; i++) begin
      int ring;
      if ((i + 1) * share / 100 != i * share / 100) begin
        ring = trickle_first + trickle_index % trickle;
        trickle_index++;
      end else begin
        ring = heavy_first + heavy_index % heavy;
        heavy_count[heavy_index % heavy]++;
        heavy_index++;
      end
      while (cycle < start + 16 * i) @(negedge clk);
      reserve(ring);
      send(ring);
    end
    wait_sent();
    finish = cycle;

    // every completion placed at once, every line closed by its ring timer and 1 us
    idle(100);
    if (longint'(stat(0)) - placed != longint'(events))
      fail($sformatf("%0d of %0d completions placed 100 cycles after the last was offered", stat(0) - placed, events));
    // a heavy ring's last line opened before the end and is padded by then
    offered = trickle_index;
    foreach (heavy_count[i]) offered += (heavy_count[i] + entries - 1) / entries;
    due_by = finish + longint'(timer) * TICK_CYCLES + longint'(PACKER_MHZ);
    while (cycle < due_by) @(negedge clk);
    closed = closes - closes_before;
    us = real'(finish - start) / PACKER_MHZ;
    $display("tb_completion:   offered %.2f M completions/s and %.2f M lines/s, placed %.2f M/s, closed %.2f M lines/s, %0d cycles stalled",
             real'(events) / us, real'(offered) / us, real'(stat(0) - placed) / us, real'(closed) / us,
             model_ready_low - waits);
    $display("tb_completion:   lines padded up to %0d cycles after the ring timer ran out", pad_late_most);
    if (model_ready_low != waits) fail($sformatf("%0d cycles with cpl_ready low during the rate run", model_ready_low - waits));
    if (closed != offered)
      fail($sformatf("%0d lines closed by %0d cycles after the last completion, %0d offered", closed, due_by - finish,
                     offered));
    if (real'(offered) / us < 3.3) fail($sformatf("the run offered only %.3f M lines/s", real'(offered) / us));
    settle();
    pad_late_bound = -1;

    // close the heavy rings' last lines and return to the card's bucket
    for (int i = 0; i < heavy; i++)
      if (model_open[heavy_first + i].size() % entries != 0)
        reserve_and_send(heavy_first + i, entries - model_open[heavy_first + i].size() % entries);
    settle();
    wait_lines_out(2000);
    drain(50000);
    check_tokens("after the close-rate run");
    use_fast = 1'b0;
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

  // Open one line on each ring in one burst. The reservations are made first and the completions
  // then released together, so that they are placed back to back.
  task automatic open_burst(input int rings [$]);
    logic [31:0] sequence_number;
    foreach (rings[i]) reserve(rings[i]);
    auto_release = 1'b0;
    sequence_number = line_count;
    foreach (rings[i]) send_with_seq(rings[i], sequence_number);
    wait_sent();
    line_count = sequence_number + 1;
    lines_accepted = line_count;
    auto_release = 1'b1;
    settle();
  endtask

  function automatic void shuffle(ref int rings [$]);
    for (int i = rings.size() - 1; i > 0; i--) begin
      int j, kept;
      j = $urandom_range(0, i);
      kept = rings[i];
      rings[i] = rings[j];
      rings[j] = kept;
    end
  endfunction

  // A lone completion at the minimum ring timer, on a ring of each search bank in turn
  task automatic test_minimum_timer();
    longint lines, late, worst;
    $display("tb_completion: %s lone completions at the minimum ring timer of %0d ticks", size_name, TIMER_MIN);
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    for (int ring = 24; ring < 28; ring++) ring_setup(ring, 6);
    accept_lag = 10;
    worst = 0;
    flag_late_most = 0;
    for (int i = 0; i < 16; i++) begin
      int ring = 24 + i % 4;
      idle($urandom_range(0, PASS_CYCLES * TICK_CYCLES));
      reserve(ring);
      lines = model_sent.size();
      send(ring);
      wait_frames(lines + 1, (TIMER_MIN + 1) * TICK_CYCLES + 500);
      if (model_sent.size() > lines) begin
        sent_t line;
        line = sent_line(int'(lines));
        if (line.ring != ring || line.real_entries != 1)
          fail($sformatf("ring %0d line with %0d completions, expected ring %0d with 1", line.ring, line.real_entries,
                         ring));
        late = check_lone_padding(line);
        if (late > worst) worst = late;
      end
      host_consume(ring);
    end
    $display("tb_completion:   flagged up to %0d cycles (%.0f ns) and padded up to %0d cycles (%.0f ns) after the ring timer ran out",
             flag_late_most, real'(flag_late_most) * 1000.0 / PACKER_MHZ, worst, real'(worst) * 1000.0 / PACKER_MHZ);
    drain();
    for (int ring = 24; ring < 28; ring++) ring_size_write(ring, 0);
    check_stats("after the minimum ring timer");
  endtask

  // the next ring to serve: the lowest unserved one of the last ring's group, or else of the next
  // group that has one
  function automatic int next_in_ring_order(input bit waiting [RINGS], input int last);
    for (int step = 0; step < RINGS / 4; step++)
      for (int bank = 0; bank < 4; bank++) begin
        int ring;
        ring = ((last / 4 + step) % (RINGS / 4)) * 4 + bank;
        if (waiting[ring]) return ring;
      end
    return -1;
  endfunction

  // Check that every ring of the set was padded once, and in ring order from the fourth padding on.
  // The first three tokens can come before the search has flagged every ring.
  function automatic void check_service_order(input int served [$], input int rings [$]);
    bit waiting [RINGS];
    int faults = 0;
    foreach (waiting[i]) waiting[i] = 1'b0;
    foreach (rings[i]) waiting[rings[i]] = 1'b1;
    if (served.size() != rings.size())
      fail($sformatf("%0d rings padded, expected %0d", served.size(), rings.size()));
    foreach (served[i]) begin
      if (!waiting[served[i]]) begin
        fail($sformatf("ring %0d padded twice or out of the set", served[i]));
        continue;
      end
      if (i >= 3) begin
        int expected;
        expected = next_in_ring_order(waiting, served[i - 1]);
        if (served[i] != expected) begin
          if (faults < 4)
            fail($sformatf("ring %0d padded after ring %0d, expected ring %0d", served[i], served[i - 1], expected));
          faults++;
        end
      end
      waiting[served[i]] = 1'b0;
    end
  endfunction

  // Many rings with one completion each expire together. With a full bucket they are padded as
  // tokens allow, the first eight at once and each within n / B + 1 us of its ring timer. Then the
  // same rings pass their deadlines while the ring timer is 0, and restoring the timer with the
  // bucket empty shows the order of service and the bound from that moment.
  task automatic test_expiring_together(input int count);
    int rings [$];
    int served [$];
    int waits_before, first_wait;
    longint lines, written, latest, pads_before;
    real bound;
    $display("tb_completion: %s %0d rings expiring together with tokens short", size_name, count);
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    accept_lag = 10;
    disable_rings();
    for (int ring = 0; ring < RINGS; ring++) rings.push_back(ring);
    shuffle(rings);
    while (rings.size() > count) void'(rings.pop_back());
    foreach (rings[i]) ring_setup(rings[i], 5);
    wait_bucket_full();
    bound = token_bound(count);

    // a full bucket, and the rings opened in one burst in random order
    lines = model_sent.size();
    waits_before = grant_waits.size();
    bucket_lowest = BUCKET_DEPTH;
    pad_late_most = 0;
    pad_late_bound = longint'(bound);
    open_burst(rings);
    wait_frames(lines + count, int'(bound) + (TIMER_MIN + 1) * TICK_CYCLES + 1000);
    pad_late_bound = -1;
    for (int i = 0; i < count && lines + i < model_sent.size(); i++)
      if (sent_line(int'(lines) + i).real_entries != 1)
        fail($sformatf("ring %0d line with %0d completions", sent_line(int'(lines) + i).ring,
                       sent_line(int'(lines) + i).real_entries));

    // the first eight tokens come from the full bucket as soon as they are asked for
    first_wait = 0;
    for (int i = waits_before; i < waits_before + BUCKET_DEPTH && i < grant_waits.size(); i++) begin
      if (grant_waits[i] > first_wait) first_wait = grant_waits[i];
      if (grant_waits[i] > 2)
        fail($sformatf("token %0d of a full bucket granted %0d cycles after it was asked for", i - waits_before,
                       grant_waits[i]));
    end
    if (bucket_lowest > 1) fail($sformatf("tokens never ran short, the bucket kept %0d", bucket_lowest));
    $display("tb_completion:   full bucket: first eight tokens granted within %0d cycles of asking, lines padded up to %0d cycles after their ring timers (bound N / B + 1 us = %.0f), tokens down to %0d",
             first_wait, pad_late_most, bound, bucket_lowest);
    foreach (rings[i]) host_consume(rings[i]);
    drain();

    // every line past its deadline while the ring timer is 0, then the timer restored
    global_write(GLOBAL_RING_TIMER, 200);
    lines = model_sent.size();
    open_burst(rings);
    global_write(GLOBAL_RING_TIMER, 0);
    idle(201 * TICK_CYCLES);
    if (longint'(model_sent.size()) != lines) fail("lines padded with the ring timer at 0");
    drain_bucket();
    pads_before = pad_order.size();
    @(negedge clk);
    other_request = 1'b0;
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    written = timer_written_at;
    wait_frames(lines + count, int'(bound) + 1000);
    latest = 0;
    for (int i = 0; i < count && lines + i < model_sent.size(); i++)
      if (sent_line(int'(lines) + i).closed > latest) latest = sent_line(int'(lines) + i).closed;
    for (int i = int'(pads_before); i < pad_order.size(); i++) served.push_back(pad_order[i]);
    check_service_order(served, rings);
    $display("tb_completion:   empty bucket: %0d rings padded in ring order, the last %0d cycles after the ring timer was restored (bound %.0f)",
             served.size(), latest - written, bound);
    if (real'(latest - written) > bound)
      fail($sformatf("last of %0d rings padded %0d cycles after the ring timer was restored, more than N / B + 1 us",
                     count, latest - written));
    foreach (rings[i]) host_consume(rings[i]);
    drain();
    disable_rings();
    check_stats("after rings expiring together");
  endtask

  // A line that a placement fills after the search has flagged it, or in the same cycle. The pad
  // command must not pad it and must return its token. The bucket's count is watched by the
  // return check above, through hierarchical references.
  task automatic test_fill_at_expiry();
    int entries = line_entries();
    int ring = 28;
    int hits = 0, early = 0, unflagged = 0, padded = 0;
    longint lines, grants_before, pads_before, returns_before, latency = -1;
    logic [31:0] sequence_number;
    $display("tb_completion: %s a line filled after its expiry was found", size_name);
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    ring_setup(ring, 8);
    accept_lag = 10;
    wait_bucket_full();

    // with the bucket empty the token comes well after the filling completion
    drain_bucket();
    reserve_and_send(ring, entries - 1);
    settle();
    reserve(ring);
    auto_release = 1'b0;
    sequence_number = line_count;
    send_with_seq(ring, sequence_number);
    wait_sent();
    grants_before = grants;
    pads_before = pads;
    returns_before = returns;
    lines = model_sent.size();
    begin
      int waited = 0;
      while (!pad_request && waited < (TIMER_MIN + 2) * TICK_CYCLES + 200) begin
        @(negedge clk);
        waited++;
      end
      if (!pad_request) fail($sformatf("no token asked for ring %0d after its ring timer", ring));
    end
    line_count = sequence_number + 1;
    lines_accepted = line_count;
    auto_release = 1'b1;
    begin
      int waited = 0;
      while (grants == grants_before && waited < 400) begin
        @(negedge clk);
        waited++;
      end
    end
    other_request = 1'b0;
    settle();
    wait_frames(lines + 1, 2000);
    idle(50);
    if (model_sent.size() > lines && sent_line(int'(lines)).real_entries != entries)
      fail($sformatf("ring %0d line filled after its expiry was found sent with %0d completions", ring,
                     sent_line(int'(lines)).real_entries));
    if (pads != pads_before || grants == grants_before || returns - returns_before != grants - grants_before)
      fail($sformatf("line filled while its pad command waited for a token: %0d granted, %0d padded, %0d returned",
                     grants - grants_before, pads - pads_before, returns - returns_before));
    else
      $display("tb_completion:   filled while waiting for a token: %0d granted and %0d returned, no padding",
               grants - grants_before, returns - returns_before);
    host_consume(ring);
    wait_bucket_full();

    // The filling completion at every phase around the expiry, twice each, and then aimed at the
    // ring's next flag. The search visits a ring once a pass at a fixed phase, which the earlier
    // flags show, and the delay from the release to the placement is taken from the last trial.
    for (int trial = 0; trial < 192; trial++) begin
      longint opened, target, released, full_at, flag_at;
      reserve_and_send(ring, entries - 1);
      settle();
      opened = model_open[ring][0].joined;
      reserve(ring);
      auto_release = 1'b0;
      sequence_number = line_count;
      send_with_seq(ring, sequence_number);
      wait_sent();
      check_tokens($sformatf("before trial %0d", trial));
      grants_before = grants;
      pads_before = pads;
      returns_before = returns;
      lines = model_sent.size();
      if (trial < 96 || latency < 0 || flag_rises[ring].size() == 0) begin
        target = opened + TIMER_MIN * TICK_CYCLES - 12 + trial % 48;
      end else begin
        longint visit;
        visit = opened + TIMER_MIN * TICK_CYCLES - 7;
        visit += (flag_rises[ring][flag_rises[ring].size() - 1] - visit) % PASS_CYCLES;
        if (visit < opened + TIMER_MIN * TICK_CYCLES - 7) visit += PASS_CYCLES;
        target = visit - latency + trial % 3 - 1;
      end
      while (cycle < target) @(negedge clk);
      released = cycle;
      line_count = sequence_number + 1;
      lines_accepted = line_count;
      auto_release = 1'b1;
      settle();
      wait_lines_out((TIMER_MIN + 1) * TICK_CYCLES + 500);
      idle(20);
      check_tokens($sformatf("after trial %0d", trial));

      // classify the trial by the cycle of the full line and of the ring's flag
      full_at = -1;
      for (int i = int'(lines); i < model_sent.size(); i++)
        if (sent_line(i).ring == ring && sent_line(i).real_entries == entries) full_at = sent_line(i).closed;
      flag_at = first_flag(ring, opened);
      if (full_at >= 0) latency = full_at - released;
      if (full_at < 0) begin
        padded++;
        if (pads == pads_before) fail("trial with no full line and no padding");
      end else if (flag_at < 0 || flag_at > full_at) begin
        unflagged++;
      end else if (flag_at == full_at) begin
        hits++;
      end else begin
        early++;
      end
      if (full_at >= 0 && (pads != pads_before || returns - returns_before != grants - grants_before))
        fail($sformatf("trial %0d: line filled %0d cycles after its flag, %0d tokens granted, %0d padded, %0d returned",
                       trial, full_at - flag_at, grants - grants_before, pads - pads_before, returns - returns_before));
      host_consume(ring);
    end
    $display("tb_completion:   192 trials: %0d filled before the flag, %0d flagged in the filling cycle, %0d flagged before it, %0d padded first",
             unflagged, hits, early, padded);
    if (hits == 0) fail("no trial filled the line in the cycle in which its expiry was found");
    drain();
    ring_size_write(ring, 0);
    check_stats("after lines filled at their expiry");
  endtask

  // A new ring timer applies to lines opened after it, 0 stops padding at once, and a restored
  // timer pads the lines that passed their deadlines meanwhile.
  task automatic test_timer_change();
    int entries = line_entries();
    int first = 29, second = 30, third = 31, fourth = 32, held = 33, waiting = 34;
    longint lines, written, held_count;
    $display("tb_completion: %s ring timer changes under traffic", size_name);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    for (int ring = first; ring <= waiting; ring++) ring_setup(ring, 6);
    accept_lag = 10;
    wait_bucket_full();

    // the line opened before the change keeps its timer of 40 ticks, the next one takes 12
    global_write(GLOBAL_RING_TIMER, 40);
    lines = model_sent.size();
    reserve_and_send(first, 1);
    idle(5 * TICK_CYCLES);
    global_write(GLOBAL_RING_TIMER, 12);
    reserve_and_send(second, 1);
    wait_frames(lines + 2, 41 * TICK_CYCLES + 500);
    if (model_sent.size() >= lines + 2) begin
      sent_t early, later;
      early = sent_line(int'(lines));
      later = sent_line(int'(lines) + 1);
      if (early.ring != second || later.ring != first || early.timer != 12 || later.timer != 40)
        fail($sformatf("rings %0d and %0d padded with timers %0d and %0d, expected rings %0d and %0d with 12 and 40",
                       early.ring, later.ring, early.timer, later.timer, second, first));
      void'(check_lone_padding(early));
      void'(check_lone_padding(later));
      $display("tb_completion:   timer 40, then 12: lines padded %0d and %0d cycles after they opened",
               later.closed - later.opened, early.closed - early.opened);
    end

    // 0 while an expired ring waits for a token
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    drain_bucket();
    lines = model_sent.size();
    reserve_and_send(waiting, 1);
    await_token_request();
    global_write(GLOBAL_RING_TIMER, 0);
    other_request = 1'b0;
    expect_no_frame(lines, 40 * TICK_CYCLES, "ring timer set to 0 while a ring waited for a token");
    check_tokens("after a token came with the ring timer at 0");
    reserve_and_send(waiting, entries - 1);
    wait_frames(lines + 1, 2000);
    wait_bucket_full();

    // 0 while a held expiry waits for a token and two lines are open
    global_write(GLOBAL_RING_TIMER, 20);
    held_count = stat(5);
    hold_ring[0] = RING_BITS'(held);
    hold_valid[0] = 1'b1;
    reserve_and_send(held, 1);
    begin
      int waited = 0;
      while (stat(5) == int'(held_count) && waited < 24 * TICK_CYCLES + 200) begin
        @(negedge clk);
        waited++;
      end
      if (stat(5) == int'(held_count)) fail($sformatf("expiry of ring %0d not held by its hold entry", held));
    end
    lines = model_sent.size();
    reserve_and_send(third, 1);
    reserve_and_send(fourth, 1);
    drain_bucket();
    await_token_request();
    global_write(GLOBAL_RING_TIMER, 0);
    hold_valid[0] = 1'b0;
    other_request = 1'b0;
    expect_no_frame(lines, 40 * TICK_CYCLES, "ring timer set to 0 with a held expiry and two lines open");

    // a line opened while the timer is 0 takes the longest deadline
    reserve_and_send(first, 1);
    idle(20);
    wait_bucket_full();

    // restored, the three expired lines are padded at once and the line opened at 0 is not
    lines = model_sent.size();
    global_write(GLOBAL_RING_TIMER, 10);
    written = timer_written_at;
    idle(11 * TICK_CYCLES + 200);
    for (int i = int'(lines); i < model_sent.size(); i++) begin
      sent_t line;
      line = sent_line(i);
      if (line.ring == first)
        fail($sformatf("ring %0d line, opened with the timer at 0, padded %0d cycles after the timer was restored",
                       first, line.closed - written));
      else if (real'(line.closed - written) > PACKER_MHZ)
        fail($sformatf("ring %0d padded %0d cycles after the timer was restored, more than 1 us", line.ring,
                       line.closed - written));
    end
    if (longint'(model_sent.size()) < lines + 3)
      fail($sformatf("%0d of 3 expired lines padded after the timer was restored", model_sent.size() - lines));
    else
      $display("tb_completion:   restored: 3 expired lines padded up to %0d cycles after the write",
               sent_line(int'(lines) + 2).closed - written);

    // a new line takes the restored timer
    lines = model_sent.size();
    reserve_and_send(second, 1);
    wait_frames(lines + 1, 11 * TICK_CYCLES + 500);
    if (model_sent.size() > lines) void'(check_lone_padding(sent_line(int'(lines))));

    // the line opened at 0 is padded 32,767 ticks after it opened
    if (model_open[first].size() == 0 || model_open[first][0].joined < 0) begin
      fail($sformatf("ring %0d line opened with the timer at 0 is no longer open", first));
    end else begin
      longint opened;
      opened = model_open[first][0].joined;
      lines = model_sent.size();
      while (model_sent.size() == lines && cycle < opened + 32768 * TICK_CYCLES + 500) @(negedge clk);
      if (model_sent.size() == lines || sent_line(int'(lines)).ring != first) begin
        fail($sformatf("ring %0d line opened with the timer at 0 not padded 32,767 ticks later", first));
      end else begin
        void'(check_lone_padding(sent_line(int'(lines))));
        $display("tb_completion:   line opened with the timer at 0 padded %0d ticks after it opened",
                 (sent_line(int'(lines)).closed - opened) / TICK_CYCLES);
      end
    end
    for (int ring = first; ring <= waiting; ring++) host_consume(ring);
    drain();
    for (int ring = first; ring <= waiting; ring++) ring_size_write(ring, 0);
    check_stats("after ring timer changes");
  endtask

  task automatic await_token_request();
    int waited = 0;
    while (!pad_request && waited < 30 * TICK_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!pad_request) fail("writer asked for no token");
  endtask

  // The bucket refills to 8 tokens in a packer reset and grants nothing while it lasts, and a
  // token that the writer holds when the reset begins is used or returned after it.
  task automatic test_bucket_reset();
    int ring = 35;
    int used = 0, returned = 0;
    longint lines, other_before, grants_before, pads_before, returns_before;
    $display("tb_completion: %s padding bucket across a packer reset", size_name);
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    ring_setup(ring, 8);
    accept_lag = 10;

    // an empty bucket, the other port asking through the reset
    drain_bucket();
    @(negedge clk);
    rst = 1'b1;
    idle(6);
    if (bucket.tokens != BUCKET_DEPTH) fail($sformatf("bucket holds %0d tokens in a reset", bucket.tokens));
    other_before = other_grants;
    rst = 1'b0;
    idle(2 * BUCKET_DEPTH + 1);
    if (other_grants - other_before < BUCKET_DEPTH)
      fail($sformatf("%0d tokens granted in the %0d cycles after a reset", other_grants - other_before,
                     2 * BUCKET_DEPTH + 1));
    $display("tb_completion:   %0d tokens granted to the other port in the first %0d cycles after a reset",
             other_grants - other_before, 2 * BUCKET_DEPTH + 1);
    other_request = 1'b0;

    // a reset 0 to 7 cycles after the writer's grant
    for (int delay = 0; delay < 8; delay++) begin
      wait_bucket_full();
      if (delay % 2 == 1) drain_bucket();
      grants_before = grants;
      pads_before = pads;
      returns_before = returns;
      lines = model_sent.size();
      reserve_and_send(ring, 1);
      begin
        int waited = 0;
        while (!pad_grant && real'(waited) < real'((TIMER_MIN + 4) * TICK_CYCLES) + 3.0 * token_cycles()) begin
          @(negedge clk);
          waited++;
        end
        if (!pad_grant) fail("no token granted for the reset");
      end
      other_request = 1'b0;
      idle(delay);
      rst = 1'b1;
      idle(4);
      rst = 1'b0;
      wait_frames(lines + 1, 30 * TICK_CYCLES);
      settle();
      check_tokens("after a reset with a token held");
      if (pads - pads_before != 1) fail($sformatf("%0d lines padded for one completion across a reset", pads - pads_before));
      if (returns > returns_before) returned++;
      else used++;
      host_consume(ring);
    end
    $display("tb_completion:   token held into a reset: used after it %0d times, returned %0d times", used, returned);
    drain();
    ring_size_write(ring, 0);
    check_stats("after the bucket reset");
  endtask

  // Hold the interrupt frame while the interrupt times of many rings pass. Once the frame is taken,
  // every interrupt is sent, each ring once, within 1 us + M x 129 ns. The lines are accepted
  // before the first interrupt time of 1,000 ticks has passed, because an acceptance waits while
  // the frame is held.
  task automatic test_interrupts_together(input int count);
    int entries = line_entries();
    int irq_time = 1000;
    int rings [$];
    longint lines, irqs_before, released, last;
    real bound;
    $display("tb_completion: %s %0d interrupts due together while a frame is held", size_name, count);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 32767);
    global_write(GLOBAL_IRQ_TIME, irq_time);
    disable_rings();
    for (int ring = 0; ring < RINGS; ring++) rings.push_back(ring);
    shuffle(rings);
    while (rings.size() > count) void'(rings.pop_back());
    foreach (rings[i]) ring_setup(rings[i], 5);
    accept_lag = 10;
    irq_time_slack = 100000;
    foreach (irq_seen[i]) irq_seen[i] = 0;
    irqs_before = model_irqs;
    lines = model_sent.size();
    foreach (rings[i]) reserve_and_send(rings[i], entries);
    wait_frames(lines + count, 20000);
    idle(100);
    if (model_irqs != irqs_before) fail("interrupt sent before its time");

    // hold the frame until every interrupt time has passed
    irq_ready = 1'b0;
    idle(irq_time * TICK_CYCLES + 4 * PASS_CYCLES);
    @(negedge clk);
    irq_ready = 1'b1;
    released = cycle;
    bound = PACKER_MHZ + real'(count) * IRQ_SPACING;
    while (model_irqs - irqs_before < count && real'(cycle - released) <= bound + 1000.0) @(negedge clk);
    last = cycle - released;
    if (model_irqs - irqs_before != count)
      fail($sformatf("%0d of %0d interrupts sent after the frame was taken", model_irqs - irqs_before, count));
    foreach (rings[i])
      if (irq_seen[rings[i]] != 1) fail($sformatf("ring %0d sent %0d interrupts", rings[i], irq_seen[rings[i]]));
    $display("tb_completion:   %0d interrupts sent within %0d cycles of the frame's release (bound 1 us + %0d x 129 ns = %.0f)",
             model_irqs - irqs_before, last, count, bound);
    if (real'(last) > bound)
      fail($sformatf("%0d interrupts due together took %0d cycles, more than 1 us + %0d x 129 ns", count, last, count));
    irq_time_slack = 5000;
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    foreach (rings[i]) host_consume(rings[i]);
    drain();
    disable_rings();
    check_stats("after interrupts due together");
  endtask

  // Service in turn. While a step watches, the bench logs every padding, every interrupt taken and
  // every rise of the search's flags, so that the wait of a quiet ring can be set against the
  // services of the busy rings around it.
  wire [RINGS-1:0] probe_irq_flags = dut.irq_found;

  bit               turn_watch = 1'b0;
  longint           turn_pads [RINGS][$];
  longint           turn_irqs [RINGS][$];
  logic [15:0]      turn_irq_tails [RINGS][$];
  longint           turn_timer_flags [RINGS][$];
  longint           turn_irq_flags [RINGS][$];
  logic [RINGS-1:0] turn_timer_before = '0;
  logic [RINGS-1:0] turn_irq_before = '0;

  // each returned token, by the state of the ring whose pad command gave it back
  int     ring_before = 0;
  longint last_place [RINGS];
  longint last_pad [RINGS];
  longint turn_returns = 0;
  longint turn_returns_padded = 0;
  longint turn_returns_unexplained = 0;
  longint turn_reserved [RINGS];
  longint turn_placed [RINGS];

  always @(posedge clk) begin
    if (turn_watch && !rst) begin
      if (probe_pad) turn_pads[probe_ring].push_back(cycle);
      if (irq_valid && irq_ready) begin
        turn_irqs[int'(irq_word[10:4])].push_back(cycle);
        turn_irq_tails[int'(irq_word[10:4])].push_back(irq_word[27:12]);
      end
      for (int ring = 0; ring < RINGS; ring++) begin
        if (probe_flags[ring] && !turn_timer_before[ring]) turn_timer_flags[ring].push_back(cycle);
        if (probe_irq_flags[ring] && !turn_irq_before[ring]) turn_irq_flags[ring].push_back(cycle);
      end
      if (reserve_valid) turn_reserved[reserve_ring]++;
      if (probe_place) turn_placed[probe_ring]++;
      // A return is explained by a reservation of the ring not yet placed, or by a completion
      // that joined the line after the ring was flagged.
      if (pad_return) begin
        longint flagged;
        flagged = turn_timer_flags[ring_before].size() == 0 ? -1
                  : turn_timer_flags[ring_before][turn_timer_flags[ring_before].size() - 1];
        turn_returns++;
        if (last_pad[ring_before] > last_place[ring_before]) turn_returns_padded++;
        if (turn_reserved[ring_before] <= turn_placed[ring_before] && last_place[ring_before] < flagged)
          turn_returns_unexplained++;
      end
    end
    turn_timer_before = probe_flags;
    turn_irq_before = probe_irq_flags;
    if (probe_place) last_place[probe_ring] = cycle;
    if (probe_pad) last_pad[probe_ring] = cycle;
    ring_before = int'(probe_ring);
  end

  function automatic string ring_list(input int rings [$]);
    string text = "";
    foreach (rings[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", rings[i])};
    return text;
  endfunction

  task automatic turn_clear();
    for (int ring = 0; ring < RINGS; ring++) begin
      turn_pads[ring].delete();
      turn_irqs[ring].delete();
      turn_irq_tails[ring].delete();
      turn_timer_flags[ring].delete();
      turn_irq_flags[ring].delete();
      last_place[ring] = -1;
      last_pad[ring] = -1;
    end
    turn_returns = 0;
    turn_returns_padded = 0;
    turn_returns_unexplained = 0;
    for (int ring = 0; ring < RINGS; ring++) begin
      turn_reserved[ring] = 0;
      turn_placed[ring] = 0;
    end
  endtask

  // the first flag rise of a ring after a cycle, -1 if none
  function automatic longint turn_flag_after(input bit irq, input int ring, input longint after);
    int count = irq ? turn_irq_flags[ring].size() : turn_timer_flags[ring].size();
    for (int i = 0; i < count; i++) begin
      longint rise = irq ? turn_irq_flags[ring][i] : turn_timer_flags[ring][i];
      if (rise > after) return rise;
    end
    return -1;
  endfunction

  // Count the paddings of a ring between two cycles that answer a flag raised after the first. A
  // padding answers the ring's first flag after its previous padding, so a busy ring that was
  // already waiting when the quiet ring was flagged may be padded once more.
  function automatic int pads_after(input int ring, input longint from, input longint to);
    longint previous = -1;
    int count = 0;
    for (int i = 0; i < turn_pads[ring].size(); i++) begin
      longint served = turn_pads[ring][i];
      if (served > from && served < to) begin
        longint flagged = turn_flag_after(1'b0, ring, previous);
        if (flagged < 0 || flagged > from) count++;
      end
      previous = served;
    end
    return count;
  endfunction

  // The egress takes an interrupt frame at most once in a set number of cycles while a step
  // paces it, and at once otherwise.
  int     irq_pace = 0;
  longint irq_taken_at = 0;

  always @(posedge clk)
    if (irq_valid && irq_ready && !rst) irq_taken_at = cycle;

  always @(negedge clk)
    if (irq_pace > 0) irq_ready = cycle - irq_taken_at >= longint'(irq_pace);

  // Busy rings get completions at a steady rate, so that at the minimum ring timer each expires
  // again soon after every padding and the bucket stays short of tokens. Quiet rings get a lone
  // completion each, and the next ones when all of theirs are padded. A busy ring gets a
  // completion every 1.2 token spacings with 8-byte entries and every 2.2 with 16-byte entries.
  // It then expires again before the other busy rings have all been padded once, while a line,
  // padded once in a turn of every ring, seldom fills.
  longint load_first_line, load_start, load_finish, load_grants, load_pads, load_returns;
  int     load_episodes;

  task automatic busy_load(input int busy [$], input int quiet [$], input int episodes);
    int spacing, sent = 0, scanned, quiet_lines = 0;
    longint next_quiet, episode_start, limit;
    bit waiting = 1'b0;
    global_write(GLOBAL_RING_TIMER, TIMER_MIN);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    accept_lag = 10;
    disable_rings();
    foreach (busy[i]) ring_setup(busy[i], 12);
    foreach (quiet[i]) ring_setup(quiet[i], 8);
    wait_bucket_full();

    // one completion of some busy ring every spacing cycles
    spacing = int'((model_cpl16 ? 2.2 : 1.2) * token_cycles()) / busy.size();
    limit = longint'(4.0 * token_bound(busy.size() + quiet.size())) + TIMER_MIN * TICK_CYCLES;
    turn_clear();
    turn_watch = 1'b1;
    bucket_lowest = BUCKET_DEPTH;
    pad_late_most = 0;
    pad_late_bound = longint'(token_bound(busy.size() + quiet.size()));
    load_first_line = model_sent.size();
    scanned = int'(load_first_line);
    load_grants = grants;
    load_pads = pads;
    load_returns = returns;
    load_episodes = 0;
    load_start = cycle;
    next_quiet = load_start + 12 * longint'(spacing * busy.size());
    episode_start = 0;
    while (load_episodes < episodes || waiting) begin
      while (cycle < load_start + longint'(sent) * longint'(spacing)) @(negedge clk);
      reserve(busy[sent % busy.size()]);
      send(busy[sent % busy.size()]);
      sent++;

      // count the quiet lines sent so far
      for (; scanned < model_sent.size(); scanned++)
        foreach (quiet[i]) if (model_sent[scanned].ring == quiet[i]) quiet_lines++;
      waiting = quiet_lines < load_episodes * quiet.size();
      if (waiting && cycle - episode_start > limit) begin
        fail($sformatf("%0d of %0d quiet lines padded %0d cycles after their completions, beside %0d busy rings",
                       quiet_lines - (load_episodes - 1) * quiet.size(), quiet.size(), cycle - episode_start,
                       busy.size()));
        break;
      end
      if (!waiting && load_episodes < episodes && cycle >= next_quiet) begin
        episode_start = cycle;
        foreach (quiet[i]) reserve(quiet[i]);
        foreach (quiet[i]) send(quiet[i]);
        load_episodes++;
        waiting = 1'b1;
        next_quiet = cycle + $urandom_range(0, spacing * busy.size());
      end
    end
    load_finish = cycle;
    settle();
    wait_lines_out(int'(limit));
    turn_watch = 1'b0;
    pad_late_bound = -1;
    check_tokens("after the busy-ring load");
    load_grants = grants - load_grants;
    load_pads = pads - load_pads;
    load_returns = returns - load_returns;
    if (bucket_lowest > 1) fail($sformatf("tokens never ran short under the busy-ring load, the bucket kept %0d",
                                          bucket_lowest));
    foreach (busy[i]) host_consume(busy[i]);
    foreach (quiet[i]) host_consume(quiet[i]);
    drain();
    disable_rings();
    check_stats("after the busy-ring load");
  endtask

  // Each quiet line holds its lone completion and is padded within N / B + 1 us of its expiry,
  // N being every ring of the load. No busy ring is padded twice on flags raised after the quiet
  // ring's flag while the quiet ring waits.
  task automatic test_busy_padding(input int busy [$], input int quiet [$]);
    int rings = busy.size() + quiet.size();
    int lines = 0, busy_pads = 0, worst_repeats = 0;
    longint worst = 0;
    real bound;
    $display("tb_completion: %s busy rings %s beside quiet rings %s at the minimum ring timer", size_name,
             ring_list(busy), ring_list(quiet));
    busy_load(busy, quiet, 16);
    bound = token_bound(rings);
    foreach (busy[i]) busy_pads += turn_pads[busy[i]].size();
    for (longint n = load_first_line; n < model_sent.size(); n++) begin
      sent_t line = sent_line(int'(n));
      bit is_quiet = 1'b0;
      longint late, flagged;
      foreach (quiet[i]) if (line.ring == quiet[i]) is_quiet = 1'b1;
      if (!is_quiet || line.closed > load_finish) continue;
      lines++;
      if (line.real_entries != 1)
        fail($sformatf("quiet ring %0d line with %0d completions, expected 1", line.ring, line.real_entries));
      late = line.closed - line.opened - longint'(TIMER_MIN * TICK_CYCLES);
      if (late > worst) worst = late;
      if (real'(late) > bound)
        fail($sformatf("quiet ring %0d padded %0d cycles after its ring timer ran out beside busy rings, more than N / B + 1 us (%.0f)",
                       line.ring, late, bound));
      flagged = turn_flag_after(1'b0, line.ring, line.opened - 1);
      if (flagged < 0 || flagged > line.closed) begin
        fail($sformatf("quiet ring %0d padded with no flag after its line opened", line.ring));
        continue;
      end
      foreach (busy[i]) begin
        int repeats = pads_after(busy[i], flagged, line.closed);
        if (repeats > worst_repeats) worst_repeats = repeats;
        if (repeats > 1)
          fail($sformatf("busy ring %0d padded %0d times while quiet ring %0d, flagged at cycle %0d before them, waited until %0d",
                         busy[i], repeats, line.ring, flagged, line.closed));
      end
    end
    if (lines != load_episodes * quiet.size())
      fail($sformatf("%0d quiet lines padded during the load, expected %0d", lines, load_episodes * quiet.size()));
    $display("tb_completion:   %0d quiet lines padded up to %0d cycles after their ring timers (bound N / B + 1 us = %.0f), busy rings padded %0d times, at most %0d times each while a quiet ring waited",
             lines, worst, bound, busy_pads, worst_repeats);
  endtask

  // Under the same load, count the tokens that pad commands return. A padded line clears its
  // ring's flag, so a ring never takes a second token for the line that it has just padded. A
  // token still comes back when a completion joins the line between its flag and its pad
  // command, or when a reservation of the ring waits at the pad command, and the busy rings'
  // reservations wait often under this load, so every return must have one of these two causes.
  task automatic test_busy_tokens(input int busy [$], input int quiet [$]);
    $display("tb_completion: %s tokens returned under the busy-ring load", size_name);
    busy_load(busy, quiet, 8);
    $display("tb_completion:   %0d tokens granted, %0d lines padded, %0d tokens returned (%0d by a ring with no completion since its padding, %0d with neither a waiting reservation nor a completion since the flag)",
             load_grants, load_pads, load_returns, turn_returns_padded, turn_returns_unexplained);
    if (turn_returns_unexplained != 0)
      fail($sformatf("%0d of %0d tokens returned with neither a waiting reservation nor a completion since the flag",
                     turn_returns_unexplained, load_returns));
    if (turn_returns_padded != 0)
      fail($sformatf("%0d tokens returned by rings that had just padded their line and had no completion since",
                     turn_returns_padded));
  endtask

  // Interrupts due by time on busy rings and a quiet ring of one group, count 32,767 and time 1 tick,
  // while the egress takes a control frame once in 258 ns, as when register responses take every
  // other control turn. The lines are closed first and then accepted in order, one every 12
  // cycles, so that the busy rings fall due again while interrupts are sent. Every interrupt must
  // be sent, and the quiet ring's within 1 us + M x 258 ns of its flag.
  task automatic test_busy_interrupts(input int busy [$], input int quiet);
    int entries = line_entries();
    int rounds = 40;
    int rings = busy.size() + 1;
    int quiet_lines = 0, busy_irqs = 0, most_between = 0;
    longint lines, total, worst = 0, next_accept, previous_sent = -1;
    longint quiet_accepted [$];
    logic [15:0] quiet_tails [$];
    real bound;
    real spacing = 258.0 * PACKER_MHZ / 1000.0;
    $display("tb_completion: %s interrupts due by time on busy rings %s and quiet ring %0d of one group", size_name,
             ring_list(busy), quiet);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 32767);
    global_write(GLOBAL_IRQ_TIME, 1);
    disable_rings();
    foreach (busy[i]) ring_setup(busy[i], 12);
    ring_setup(quiet, 8);
    bound = PACKER_MHZ + real'(rings) * spacing;
    irq_time_slack = 100000;

    // close the lines, a quiet one every eighth round, with nothing accepted
    accept_lag = -1;
    lines = model_sent.size();
    for (int round = 0; round < rounds; round++) begin
      foreach (busy[i]) reserve_and_send(busy[i], entries);
      if (round % 8 == 3) reserve_and_send(quiet, entries);
    end
    total = lines + longint'(rounds * busy.size() + rounds / 8);
    settle();
    wait_frames(lines + UNACCEPTED_LINES, 2000);

    // accept one line every 12 cycles
    turn_clear();
    turn_watch = 1'b1;
    irq_pace = int'(spacing);
    next_accept = cycle;
    while (longint'(cpl_lines_accepted) < total) begin
      @(negedge clk);
      if (cycle >= next_accept && longint'(cpl_lines_accepted) < longint'(model_sent.size())) begin
        sent_t line = sent_line(int'(cpl_lines_accepted));
        if (line.ring == quiet) begin
          quiet_accepted.push_back(cycle);
          quiet_tails.push_back(line.tail);
        end
        accept_to(longint'(cpl_lines_accepted) + 1);
        next_accept = cycle + 12;
      end
      if (cycle > next_accept + 20000) begin
        fail("lines no longer sent while interrupts were paced");
        break;
      end
    end
    drain(20000);
    turn_watch = 1'b0;
    irq_pace = 0;
    irq_ready = 1'b1;
    irq_time_slack = 5000;

    // each quiet interrupt, found by the tail that it announces, against its flag
    foreach (busy[i]) busy_irqs += turn_irqs[busy[i]].size();
    foreach (quiet_accepted[k]) begin
      longint flagged, after, sent_at = -1;
      int between = 0;
      after = quiet_accepted[k];
      for (int i = 0; i < turn_irqs[quiet].size(); i++) begin
        if (sent_at < 0 && 16'(turn_irq_tails[quiet][i] - quiet_tails[k]) < 16'h8000) sent_at = turn_irqs[quiet][i];
        if (sent_at < 0 && turn_irqs[quiet][i] > after) after = turn_irqs[quiet][i];
      end
      if (sent_at < 0) begin
        fail($sformatf("no interrupt announced tail %0d of quiet ring %0d, accepted at cycle %0d", quiet_tails[k],
                       quiet, quiet_accepted[k]));
        continue;
      end
      quiet_lines++;

      // A line announced with the one before it is judged with that line.
      if (sent_at == previous_sent) continue;
      previous_sent = sent_at;

      // The writer may take the acceptance long after the bench gives it, so the flag is the first
      // after both the acceptance and the quiet ring's previous interrupt.
      flagged = turn_flag_after(1'b1, quiet, after);
      if (flagged < 0 || flagged > sent_at) begin
        fail($sformatf("quiet ring %0d announced at cycle %0d with no flag raised since its line was accepted at cycle %0d",
                       quiet, sent_at, quiet_accepted[k]));
        continue;
      end
      foreach (busy[i])
        for (int j = 0; j < turn_irqs[busy[i]].size(); j++)
          if (turn_irqs[busy[i]][j] > flagged && turn_irqs[busy[i]][j] < sent_at) between++;
      if (between > most_between) most_between = between;
      if (sent_at - flagged > worst) worst = sent_at - flagged;
      if (real'(sent_at - flagged) > bound)
        fail($sformatf("quiet ring %0d interrupt %0d cycles after its flag, behind %0d interrupts of busy rings, more than 1 us + %0d x 258 ns (%.0f)",
                       quiet, sent_at - flagged, between, rings, bound));
    end
    if (quiet_lines != rounds / 8)
      fail($sformatf("%0d quiet interrupts matched, expected %0d", quiet_lines, rounds / 8));
    $display("tb_completion:   %0d busy interrupts, %0d quiet ones sent up to %0d cycles after the flag (bound 1 us + %0d x 258 ns = %.0f), behind at most %0d busy ones",
             busy_irqs, quiet_lines, worst, rings, bound, most_between);
    global_write(GLOBAL_IRQ_COUNT, 1);
    global_write(GLOBAL_IRQ_TIME, 60);
    foreach (busy[i]) host_consume(busy[i]);
    host_consume(quiet);
    drain();
    disable_rings();
    check_stats("after busy and quiet interrupts");
  endtask

  // Table 0 entry 9 goes through the idle check: a differing size on a port with a ring enabled
  // is ignored and counted, the size in force changes nothing, and a differing size switches an
  // idle port. The step ends in the size that it began with.
  task automatic test_global_size();
    int ring = 2;
    bit size = model_cpl16;
    longint lines;
    $display("tb_completion: %s size from table 0 entry 9, without an answer", size_name);
    global_write(GLOBAL_RING_TIMER, 0);
    global_write(GLOBAL_IRQ_COUNT, 1);
    accept_lag = 10;
    drain();
    disable_rings();

    // another size with a ring enabled
    ring_setup(ring, 6);
    check_failures_expected = 1;
    table_write(TABLE_GLOBAL, int'(GLOBAL_CPL_SIZE), 64'(!size));
    idle(20);
    if (wide_out != size) fail("table 0 size applied with a ring enabled");
    if (check_failures_expected != 0) fail("table 0 size ignored with a ring enabled but not counted");
    check_failures_expected = 0;
    lines = model_sent.size();
    reserve_and_send(ring, line_entries());
    wait_frames(lines + 1, 2000);
    drain();

    // the size in force, with a ring enabled and on an idle port
    table_write(TABLE_GLOBAL, int'(GLOBAL_CPL_SIZE), 64'(size));
    idle(20);
    ring_size_write(ring, 0);
    drain();
    table_write(TABLE_GLOBAL, int'(GLOBAL_CPL_SIZE), 64'(size));
    idle(20);
    if (wide_out != size) fail("size in force from table 0 changed the size");

    // another size on an idle port, and back
    for (int turn = 0; turn < 2; turn++) begin
      bit next = turn == 0 ? !size : size;
      table_write(TABLE_GLOBAL, int'(GLOBAL_CPL_SIZE), 64'(next));
      idle(20);
      if (wide_out != next) fail($sformatf("table 0 size %0d bytes not applied on an idle port", next ? 16 : 8));
      else model_switch(next);
      ring_setup(ring, 6);
      lines = model_sent.size();
      reserve_and_send(ring, line_entries());
      wait_frames(lines + 1, 2000);
      drain();
      ring_size_write(ring, 0);
      drain();
      $display("tb_completion:   %0d-byte lines after table 0 entry 9 on an idle port", next ? 16 : 8);
    end
    check_stats("after table 0 size writes");
  endtask

  // Run these steps in a process of their own while the sequence waits. Verilator splits the long
  // sequence into functions and has cut a fork apart at the split, which does not compile.
  typedef enum {STEP_RESERVE_AT_PADDING, STEP_RANDOM} own_step_e;

  own_step_e own_step;
  int        own_events;
  bit        own_resets;
  event      own_start, own_done;

  initial forever begin
    @(own_start);
    case (own_step)
      STEP_RESERVE_AT_PADDING: test_reserve_at_padding();
      STEP_RANDOM:             test_random(own_events, own_resets);
      default: ;
    endcase
    -> own_done;
  end

  task automatic run_alone(input own_step_e step, input int events = 0, input bit resets = 1'b0);
    own_step = step;
    own_events = events;
    own_resets = resets;
    -> own_start;
    @(own_done);
  endtask

  task automatic size_suite();
    size_name = model_cpl16 ? "16-byte" : "8-byte";
    test_full_lines();
    test_release();
    test_padded_lines();
    test_reservations();
    test_hold_entries();
    run_alone(STEP_RESERVE_AT_PADDING);
    test_minimum_timer();
    test_expiring_together(64);
    test_expiring_together(RINGS);
    test_fill_at_expiry();
    test_timer_change();
    test_bucket_reset();
    test_interrupts();
    test_interrupts_together(64);
    test_busy_padding('{0, 1, 2, 3}, '{4, 127});
    test_busy_padding('{0, 1, 2}, '{3, 127});
    test_busy_padding('{1, 2, 3}, '{0, 127});
    test_busy_tokens('{0, 1, 2, 3}, '{4, 127});
    test_busy_interrupts('{0, 1, 2}, 3);
    test_discards();
    test_ring_table();
    test_burst();
    test_pool();
    test_unaccepted();
    run_alone(STEP_RANDOM, 3000, 1'b0);
    test_rate(12000);
    test_global_size();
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
    run_alone(STEP_RANDOM, 2000, 1'b1);
    test_switch(1'b1);
    size_suite();
    test_reset_edges();
    test_switch(1'b0);

    idle(100);
    if (answers_owed != 0 || answers.size() != 0) fail($sformatf("%0d port-bus answers owed", answers_owed));
    if (stat(7) != check_failures_seen) fail($sformatf("%0d internal check failures, %0d expected", stat(7), check_failures_seen));
    check_stats("at the end");
    $display("tb_completion: %0d completions placed, %0d discarded, %0d lines (%0d padded), %0d interrupts, %0d random resets",
             model_placed, model_discarded, model_sent.size(), model_padded_lines, model_irqs, resets_done);
    $display("tb_completion: longest port-bus answer %0d cycles, %0d stall episodes", longest_answer, stall_episodes);
    if (errors == 0) $display("PASS tb_completion");
    else $display("FAIL tb_completion: %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL tb_completion: time-out at cycle %0d", cycle);
    $finish;
  end
endmodule
