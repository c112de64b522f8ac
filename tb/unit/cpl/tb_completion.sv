// Completion writer unit testbench

`timescale 1ns/1ps

module tb_completion;
  import rxp_pkg::*;

  localparam int PORT = 1;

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

  rxp_completion #(.PORT(PORT)) dut (.*);

  int errors = 0;
  int read_latency = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // the wait-queue pop and the reservation count are decided a stage early, check them against
  // the terms they stand for
  // encoding of the writer's place command
  localparam logic [3:0] COMMAND_PLACE = 4'd2;

  always @(posedge clk) begin
    int held;
    if (dut.wait_pop != (4'(dut.live_cmd) == COMMAND_PLACE && (dut.placed || dut.discarded)))
      fail($sformatf("wait_pop %0d against the placement outcome", dut.wait_pop));
    held = 0;
    for (int j = 0; j < 4; j++)
      if (dut.reserve_live[j] && dut.reserve_fifo[j] == dut.ring_a) held++;
    if (!rst && dut.held_count != 3'(held))
      fail($sformatf("held_count %0d, %0d reservations queued for ring %0d", dut.held_count, held, dut.ring_a));
  end

  // host model of each ring
  logic [LINE_ADDR_BITS-1:0] ring_base [RINGS];
  int                        ring_size [RINGS];
  int                        ring_head [RINGS];
  int                        ring_tail [RINGS];
  logic [63:0]               ring_entries [RINGS][$];

  typedef struct {
    int          ring;
    int          line;
    logic [63:0] words [8];
    longint      at;
  } line_t;

  line_t  lines [$];
  logic [63:0] irqs [$];
  longint irq_cycles [$];
  longint lines_sent = 0;

  // collect completion-line frames and check them against the host ring
  logic [63:0] frame [9];
  int          frame_words = 0;

  always @(posedge clk) begin
    if (cl_valid && cl_ready) begin
      frame[frame_words] = cl_word;
      frame_words++;
      if (cl_last != (frame_words == 9)) fail("cl_last out of place");
      if (cl_last) begin
        line_t seen;
        int ring, offset;
        frame_words = 0;
        ring = int'(frame[0][59:53]);
        seen.ring = ring;
        seen.at = cycle;
        for (int j = 0; j < 8; j++) seen.words[j] = frame[j+1];
        if (frame[0][3:0] != FRAME_CPL || frame[0][52:46] != 7'd64 || frame[0][63:61] != 3'd0 ||
            frame[0][60] != 1'(PORT))
          fail($sformatf("completion line header %h", frame[0]));
        offset = int'(frame[0][45:4] - ring_base[ring]);
        seen.line = offset;
        if (ring_size[ring] == 0) begin
          fail($sformatf("line for disabled ring %0d", ring));
        end else begin
          if (offset != (ring_tail[ring] / 8) % (ring_size[ring] / 8))
            fail($sformatf("ring %0d line %0d, expected %0d", ring, offset, (ring_tail[ring] / 8) % (ring_size[ring] / 8)));
          if (ring_tail[ring] + 8 - ring_head[ring] > ring_size[ring])
            fail($sformatf("ring %0d line overwrites unconsumed entries (tail %0d head %0d size %0d)",
                           ring, ring_tail[ring], ring_head[ring], ring_size[ring]));
          ring_tail[ring] += 8;
        end
        lines.push_back(seen);
        lines_sent++;
      end
    end
    if (irq_valid && irq_ready) begin
      irqs.push_back(irq_word);
      irq_cycles.push_back(cycle);
    end
  end

  // port bus access
  task automatic table_write(input logic [3:0] table_id, input int index, input logic [63:0] data);
    @(negedge clk);
    pb_valid = 1'b1; pb_write = 1'b1; pb_addr = {table_id, 16'(index)}; pb_wdata = data;
    @(negedge clk);
    pb_valid = 1'b0; pb_write = 1'b0;
    repeat (8) @(negedge clk);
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

  task automatic ring_setup(input int ring, input logic [LINE_ADDR_BITS-1:0] base, input int size_log2);
    ring_base[ring] = base;
    ring_size[ring] = 1 << size_log2;
    ring_head[ring] = 0;
    ring_tail[ring] = 0;
    table_write(TABLE_RING_BASE, ring, 64'(base));
    table_write(TABLE_RING_SIZE, ring, 64'(size_log2));
  endtask

  task automatic host_consume(input int ring, input int head);
    ring_head[ring] = head;
    table_write(TABLE_RING_HEAD, ring, 64'(head));
  endtask

  task automatic reserve(input int ring);
    @(negedge clk);
    reserve_valid = 1'b1; reserve_ring = RING_BITS'(ring);
    @(negedge clk);
    reserve_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  int entry_serial = 0;

  function automatic logic [63:0] entry_for(input int ring);
    entry_serial++;
    return completion_entry(16'(entry_serial * 8), 14'(64 + entry_serial), 10'(ring + 3 * entry_serial),
                            1'(PORT), 1'(entry_serial % 3 == 0));
  endfunction

  task automatic complete(input int ring, input int line_seq, output logic [63:0] entry);
    entry = entry_for(ring);
    @(negedge clk);
    cpl_valid = 1'b1;
    cpl_event = '{entry: entry, ring: RING_BITS'(ring), line_seq: 32'(line_seq)};
    while (!cpl_ready) @(negedge clk);
    @(negedge clk);
    cpl_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_lines(input int count, input int limit);
    int waited = 0;
    while (lines.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (lines.size() < count) fail($sformatf("%0d completion lines, expected %0d", lines.size(), count));
  endtask

  task automatic expect_line(input int ring, input logic [63:0] expected [8]);
    line_t seen;
    wait_lines(1, 3000);
    if (lines.size() == 0) return;
    seen = lines.pop_front();
    if (seen.ring != ring) fail($sformatf("line of ring %0d, expected ring %0d", seen.ring, ring));
    for (int j = 0; j < 8; j++)
      if (seen.words[j] != expected[j])
        fail($sformatf("ring %0d entry %0d is %h, expected %h", ring, j, seen.words[j], expected[j]));
  endtask

  task automatic expect_irq(input int ring, input int producer, input int limit);
    int waited = 0;
    while (irqs.size() == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (irqs.size() == 0) begin
      fail($sformatf("no interrupt for ring %0d", ring));
    end else begin
      logic [63:0] word = irqs.pop_front();
      void'(irq_cycles.pop_front());
      if (word != {36'd0, 16'(producer), 1'(PORT), 7'(ring), FRAME_IRQ})
        fail($sformatf("interrupt %h, expected ring %0d producer %0d", word, ring, producer));
    end
  endtask

  // expected entries of sized rings, and the rings in the order their lines fill
  logic [63:0] ring_expected [RINGS][$];
  int          line_order [$];
  int          discards_sent = 0;
  int          mixed_rings [26] = '{10, 127, 10, 11, 12, 12, 10, 10, 11, 127, 12, 10, 11,
                                    12, 10, 11, 11, 127, 10, 11, 12, 11, 12, 127, 11, 10};

  task automatic complete_any(input int ring, input int line_seq);
    logic [63:0] sent;
    complete(ring, line_seq, sent);
    if (ring_size[ring] == 0) begin
      discards_sent++;
    end else begin
      ring_expected[ring].push_back(sent);
      if (ring_expected[ring].size() % 8 == 0) line_order.push_back(ring);
    end
  endtask

  task automatic expect_filled_lines();
    while (line_order.size() != 0) begin
      int ring;
      logic [63:0] words [8];
      ring = line_order.pop_front();
      for (int j = 0; j < 8; j++) words[j] = ring_expected[ring].pop_front();
      expect_line(ring, words);
    end
  endtask

  function automatic void expect_counts(input string when, input int placed, input int discarded);
    if (int'(stats[31:0]) != placed)
      fail($sformatf("%0d completions placed %s, expected %0d", int'(stats[31:0]), when, placed));
    if (int'(stats[223:192]) != discarded)
      fail($sformatf("%0d completions discarded %s, expected %0d", int'(stats[223:192]), when, discarded));
  endfunction

  logic [63:0] expected [8];
  logic [63:0] entry;
  logic [63:0] value;
  int placed_before;
  int discarded_before;
  longint released_at;

  initial begin
    for (int r = 0; r < RINGS; r++) ring_size[r] = 0;
    $display("tb_completion: reset");
    idle(4);
    if (cpl_ready || cl_valid || irq_valid) fail("a port is active in reset");
    rst = 1'b0;

    // set ring timer 20 ticks, interrupt after 8 completions or 60 ticks
    table_write(TABLE_GLOBAL, 5, 64'd20);
    table_write(TABLE_GLOBAL, 6, 64'd8);
    table_write(TABLE_GLOBAL, 7, 64'd60);
    lines_accepted = 32'd10;

    $display("test: a full line is written whole");
    ring_setup(1, 42'h100, 4);
    table_read(TABLE_RING_BASE, 1, value);
    if (value != 64'h100) fail($sformatf("ring base reads %h", value));
    for (int i = 0; i < 8; i++) reserve(1);
    for (int i = 0; i < 8; i++) begin
      complete(1, i, entry);
      expected[i] = entry;
    end
    expect_line(1, expected);
    table_read(TABLE_RING_TAIL, 1, value);
    if (value != 64'd8) fail($sformatf("ring 1 tail reads %0d", value));

    $display("test: interrupt only after the completion line is accepted");
    idle(1500);
    if (irqs.size() != 0) fail("interrupt before its line was accepted");
    cpl_lines_accepted = 32'(lines_sent);
    expect_irq(1, 8, 1500);

    $display("test: completion released only after lines_accepted passes it");
    ring_setup(2, 42'h200, 4);
    for (int i = 0; i < 8; i++) reserve(2);
    placed_before = int'(stats[31:0]);
    for (int i = 0; i < 8; i++) begin
      complete(2, 10 + i, entry);
      expected[i] = entry;
    end
    idle(150);
    if (int'(stats[31:0]) != placed_before)
      fail($sformatf("%0d completions placed with 10 lines accepted, expected none", int'(stats[31:0]) - placed_before));
    lines_accepted = 32'd15;
    idle(150);
    if (int'(stats[31:0]) != placed_before + 5)
      fail($sformatf("%0d completions placed with 15 lines accepted, expected 5", int'(stats[31:0]) - placed_before));
    if (lines.size() != 0) fail("line written before its completions were released");
    lines_accepted = 32'd18;
    expect_line(2, expected);
    cpl_lines_accepted = 32'(lines_sent);
    expect_irq(2, 8, 1500);

    $display("test: nearly full ring with a pending completion and an expiring timer");
    table_write(TABLE_GLOBAL, 7, 64'd5000);
    lines_accepted = 32'd100;
    ring_setup(3, 42'h300, 4);
    ring_setup(4, 42'h400, 4);
    for (int i = 0; i < 11; i++) reserve(3);
    for (int i = 0; i < 8; i++) begin
      complete(3, 20, entry);
      expected[i] = entry;
    end
    expect_line(3, expected);
    for (int i = 0; i < 3; i++) begin
      complete(3, 20, entry);
      expected[i] = entry;
    end
    for (int i = 3; i < 8; i++) expected[i] = '0;
    idle(20);
    if (!ring_room[3]) fail("ring 3 shows no room with 5 free slots");
    reserve(3);
    reserve(3);
    idle(30 * TICK_CYCLES + 1200);
    if (lines.size() != 0) fail("expired line padded over unconsumed entries");
    if (stats[191:160] == 0) fail("held expiry not counted");
    if (ring_room[3]) fail("ring 3 shows room while its expiry waits for slots");

    $display("test: other rings continue");
    for (int i = 0; i < 8; i++) reserve(4);
    begin
      logic [63:0] other [8];
      for (int i = 0; i < 8; i++) begin
        complete(4, 20, entry);
        other[i] = entry;
      end
      expect_line(4, other);
    end

    $display("test: a completion joins the held line");
    complete(3, 20, entry);
    expected[3] = entry;
    idle(1200);
    if (lines.size() != 0) fail("line padded before the host freed slots");

    $display("test: the held expiry completes when the host frees slots");
    host_consume(3, 8);
    expect_line(3, expected);
    complete(3, 20, entry);
    expected[0] = entry;
    for (int i = 1; i < 8; i++) expected[i] = '0;
    host_consume(3, 16);
    expect_line(3, expected);
    if (!ring_room[3]) fail("ring 3 shows no room after the host consumed everything");

    $display("test: interrupt by time after acceptance");
    table_write(TABLE_GLOBAL, 6, 64'd100);
    table_write(TABLE_GLOBAL, 7, 64'd60);
    idle(200);
    if (irqs.size() != 0) fail("interrupt before its lines were accepted");
    released_at = cycle;
    cpl_lines_accepted = 32'(lines_sent);
    begin
      int waited = 0;
      while (irqs.size() < 2 && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
    end
    if (irqs.size() != 2) begin
      fail($sformatf("%0d interrupts by time, expected 2", irqs.size()));
    end else begin
      for (int i = 0; i < 2; i++) begin
        logic [63:0] word;
        longint at;
        word = irqs.pop_front();
        at = irq_cycles.pop_front();
        if (word != {36'd0, 16'd24, 1'(PORT), 7'd3, FRAME_IRQ} && word != {36'd0, 16'd8, 1'(PORT), 7'd4, FRAME_IRQ})
          fail($sformatf("interrupt %h", word));
        if (at < released_at + 59 * TICK_CYCLES) fail($sformatf("interrupt %0d cycles after acceptance", at - released_at));
      end
    end

    $display("test: reset in mid-traffic keeps the rings, first access after reset");
    ring_setup(5, 42'h500, 5);
    for (int i = 0; i < 8; i++) reserve(5);
    for (int i = 0; i < 4; i++) begin
      complete(5, 50, entry);
      expected[i] = entry;
    end
    rst = 1'b1;
    repeat (6) begin
      @(negedge clk);
      if (cpl_ready || cl_valid || irq_valid || pr_valid) fail("a port is active in reset");
    end
    rst = 1'b0;
    table_read(TABLE_RING_TAIL, 3, value);
    if (value != 64'd24) fail($sformatf("ring 3 tail reads %0d after reset", value));
    table_read(TABLE_RING_HEAD, 3, value);
    if (value != 64'd16) fail($sformatf("ring 3 head reads %0d after reset", value));
    for (int i = 4; i < 8; i++) begin
      complete(5, 50, entry);
      expected[i] = entry;
    end
    expect_line(5, expected);
    idle(1000);
    if (!ring_room[3]) fail("ring 3 room not kept through reset");

    $display("test: the interrupt count counts completions, not padding");
    table_write(TABLE_GLOBAL, 6, 64'd5);
    table_write(TABLE_GLOBAL, 7, 64'd5000);
    cpl_lines_accepted = 32'(lines_sent);
    expect_irq(5, 8, 2000);
    ring_setup(6, 42'h600, 5);
    for (int i = 0; i < 5; i++) reserve(6);
    for (int i = 0; i < 4; i++) begin
      complete(6, 60, entry);
      expected[i] = entry;
    end
    for (int i = 4; i < 8; i++) expected[i] = '0;
    expect_line(6, expected);
    cpl_lines_accepted = 32'(lines_sent);
    idle(1500);
    if (irqs.size() != 0) fail("interrupt for 4 completions with the count at 5");
    complete(6, 60, entry);
    expected[0] = entry;
    for (int i = 1; i < 8; i++) expected[i] = '0;
    expect_line(6, expected);
    cpl_lines_accepted = 32'(lines_sent);
    expect_irq(6, 16, 2000);

    $display("test: ring room follows each reservation exactly");
    ring_setup(7, 42'h700, 3);
    idle(1200);
    for (int i = 0; i < 8; i++) begin
      if (!ring_room[7]) fail($sformatf("ring 7 shows no room with %0d of 8 slots reserved", i));
      reserve(7);
      if (ring_room[7] != (i < 7)) fail($sformatf("ring 7 room is %0d just after reservation %0d", ring_room[7], i + 1));
      idle(10);
    end
    if (ring_room[7]) fail("ring 7 shows room with all 8 slots reserved");
    for (int i = 0; i < 8; i++) begin
      complete(7, 60, entry);
      expected[i] = entry;
    end
    expect_line(7, expected);
    host_consume(7, 8);
    idle(20);
    if (!ring_room[7]) fail("ring 7 shows no room after the host consumed its line");

    $display("test: a full event store drains once its lines are accepted");
    ring_setup(9, 42'h900, 12);
    fork
      for (int i = 0; i < 520; i++) complete(9, 150, entry);
    join_none
    idle(1200);
    if (cpl_ready) fail("event store takes more than 512 events");
    lines_accepted = 32'd151;
    for (int waited = 0; waited < 20000 && lines.size() < 65; waited++) begin
      cpl_lines_accepted = 32'(lines_sent);
      idle(1);
    end
    wait_lines(65, 10);
    begin
      int valid = 0;
      foreach (lines[i]) for (int j = 0; j < 8; j++) valid += lines[i].words[j][63];
      if (valid != 520) fail($sformatf("%0d of 520 completions written from a full event store", valid));
    end
    lines.delete();
    cpl_lines_accepted = 32'(lines_sent);
    idle(3000);
    irqs.delete();
    irq_cycles.delete();

    $display("test: a ring sized and then set back to size 0");
    // Disable the ring timer, so that a line stuck behind an undrained event is never padded.
    table_write(TABLE_GLOBAL, 5, 64'd0);
    ring_setup(10, 42'hA00, 4);
    ring_setup(11, 42'hB00, 4);
    ring_setup(12, 42'hC00, 3);
    for (int i = 0; i < 8; i++) reserve(12);
    for (int i = 0; i < 8; i++) begin
      complete(12, 150, entry);
      expected[i] = entry;
    end
    expect_line(12, expected);
    cpl_lines_accepted = 32'(lines_sent);
    expect_irq(12, 8, 2000);
    host_consume(12, 8);
    ring_size[12] = 0;
    table_write(TABLE_RING_SIZE, 12, 64'd0);
    table_read(TABLE_RING_SIZE, 12, value);
    if (value != 64'd0) fail($sformatf("ring 12 size reads %0d after the write of 0", value));
    table_read(TABLE_RING_TAIL, 12, value);
    if (value != 64'd0) fail($sformatf("ring 12 tail reads %0d after the write of size 0", value));

    // check room of both size-0 rings
    idle(20);
    if (ring_room[12]) fail("ring 12 shows room at size 0");
    if (ring_room[127]) fail("ring 127 shows room without a size");

    $display("test: completions for rings of size 0 are discarded among other rings' completions");
    // queue events of sized and size-0 rings behind a held line count
    for (int i = 0; i < 8; i++) reserve(10);
    for (int i = 0; i < 8; i++) reserve(11);
    placed_before = int'(stats[31:0]);
    discarded_before = int'(stats[223:192]);
    discards_sent = 0;
    foreach (mixed_rings[i]) complete_any(mixed_rings[i], 200);
    idle(150);
    expect_counts("while held", placed_before, discarded_before);
    if (lines.size() != 0) fail("line written while its completions were held");
    // release all, lines of ring 11 and then ring 10
    lines_accepted = 32'd201;
    expect_filled_lines();
    idle(100);
    expect_counts("after release", placed_before + 16, discarded_before + discards_sent);

    $display("test: a discard at the head while the events behind it wait");
    for (int i = 0; i < 8; i++) reserve(10);
    placed_before = int'(stats[31:0]);
    discarded_before = int'(stats[223:192]);
    discards_sent = 0;

    // release the two discards at the head first, then the rest
    complete_any(127, 300);
    complete_any(12, 300);
    for (int i = 0; i < 4; i++) complete_any(10, 301);
    complete_any(127, 301);
    for (int i = 0; i < 4; i++) complete_any(10, 302);
    complete_any(12, 302);
    lines_accepted = 32'd301;
    idle(150);
    expect_counts("with only the head released", placed_before, discarded_before + 2);
    lines_accepted = 32'd303;
    expect_filled_lines();
    idle(100);
    expect_counts("after release", placed_before + 8, discarded_before + discards_sent);
    if (lines.size() != 0) fail($sformatf("%0d completion lines beyond the sized rings' lines", lines.size()));
    if (ring_expected[10].size() != 0 || ring_expected[11].size() != 0) fail("sized ring left with an open line");
    table_read(TABLE_RING_TAIL, 127, value);
    if (value != 64'd0) fail($sformatf("ring 127 tail reads %0d at size 0", value));
    table_read(TABLE_RING_TAIL, 12, value);
    if (value != 64'd0) fail($sformatf("ring 12 tail reads %0d at size 0", value));

    // check that only the sized rings interrupt
    cpl_lines_accepted = 32'(lines_sent);
    idle(3000);
    begin
      logic [RINGS-1:0] interrupted = '0;
      while (irqs.size() != 0) begin
        logic [63:0] word;
        word = irqs.pop_front();
        void'(irq_cycles.pop_front());
        interrupted[word[10:4]] = 1'b1;
      end
      if (interrupted != (RINGS'(1) << 10 | RINGS'(1) << 11))
        fail($sformatf("interrupts from rings %h, expected rings 10 and 11", interrupted));
    end
    table_write(TABLE_GLOBAL, 5, 64'd20);

    idle(20);
    if (lines.size() != 0) fail($sformatf("%0d unexpected completion lines", lines.size()));
    if (irqs.size() != 0) fail($sformatf("%0d unexpected interrupts", irqs.size()));
    if (stats[255:224] != 0) fail("interface error counted");
    $display("longest port bus read: %0d cycles", read_latency);
    if (errors == 0) $display("PASS tb_completion");
    else $display("FAIL tb_completion: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_completion: time-out");
    $finish;
  end
endmodule
