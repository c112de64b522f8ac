// Egress unit testbench

`timescale 1ps / 1ps

module tb_egress;
  import tb_egress_pkg::*;

  localparam int EG_HALF  = 3333;   // 150 MHz
  localparam int PK_HALF  = 5333;   // 93.75 MHz
  localparam int CTL_HALF = 10000;  // 50 MHz
  localparam int STATUS_PERIOD  = 12;
  localparam int STATUS_LATENCY = 40;
  localparam int RESEND_MARGIN  = 8;

  // clocks and resets
  logic clk_eg = 1'b0;
  logic clk_pk = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_eg = 1'b1;
  logic rst_pk = 1'b1;
  logic rst_ctl = 1'b1;

  always #(EG_HALF) clk_eg = !clk_eg;
  always #(PK_HALF) clk_pk = !clk_pk;
  always #(CTL_HALF) clk_ctl = !clk_ctl;

  // unit ports
  logic [63:0]     tx_word;
  logic            train_request = 1'b0;
  logic            eg_status_valid = 1'b0;
  logic [11:0]     eg_ack_seq = 12'hFFF;
  logic [3:0]      eg_nak_count = '0;
  logic [15:0]     eg_credit_limit = '0;
  logic [7:0]      ret_ack_seq = '0;
  logic [3:0]      ret_nak_count = '0;
  logic [8*32-1:0] stats;
  logic [1:0]      line_valid, line_ready, line_last;
  logic [63:0]     line_word [2];
  logic [1:0]      cl_valid, cl_ready, cl_last;
  logic [63:0]     cl_word [2];
  logic [3:0]      pctl_valid, pctl_ready;
  logic [63:0]     pctl_word [4];
  logic [31:0]     lines_accepted [2];
  logic [31:0]     cpl_lines_accepted [2];
  logic            cctl_valid, cctl_ready;
  logic [63:0]     cctl_word;

  rxp_egress dut (.*);

  // sources
  logic [STREAMS-1:0] enable = '0;
  int gap_percent = 50;
  int produced [STREAMS];
  int source_errors [STREAMS];
  logic [STREAMS-1:0] unused_last;

  for (genvar p = 0; p < 2; p++) begin : g_port
    tb_egress_source #(.STREAM(p), .WORDS(9)) lines (
      .clk(clk_pk), .rst(rst_pk), .enable(enable[p]), .gap_percent(gap_percent),
      .valid(line_valid[p]), .ready(line_ready[p]), .word(line_word[p]), .last(line_last[p]),
      .produced(produced[p]), .errors(source_errors[p]));
    tb_egress_source #(.STREAM(2 + p), .WORDS(9)) completions (
      .clk(clk_pk), .rst(rst_pk), .enable(enable[2+p]), .gap_percent(gap_percent * 2),
      .valid(cl_valid[p]), .ready(cl_ready[p]), .word(cl_word[p]), .last(cl_last[p]),
      .produced(produced[2+p]), .errors(source_errors[2+p]));
  end

  for (genvar c = 0; c < 4; c++) begin : g_control
    tb_egress_source #(.STREAM(4 + c), .WORDS(1)) control (
      .clk(clk_pk), .rst(rst_pk), .enable(enable[4+c]), .gap_percent(95),
      .valid(pctl_valid[c]), .ready(pctl_ready[c]), .word(pctl_word[c]), .last(unused_last[4+c]),
      .produced(produced[4+c]), .errors(source_errors[4+c]));
  end

  tb_egress_source #(.STREAM(8), .WORDS(1)) responses (
    .clk(clk_ctl), .rst(rst_ctl), .enable(enable[8]), .gap_percent(80),
    .valid(cctl_valid), .ready(cctl_ready), .word(cctl_word), .last(unused_last[8]),
    .produced(produced[8]), .errors(source_errors[8]));

  // bridge receiver model
  int          errors = 0;
  int          cycle = 0;
  logic [11:0] expected_seq = '0;
  logic [11:0] bridge_ack = 12'hFFF;
  logic [3:0]  bridge_nak = '0;
  logic        in_episode = 1'b0;
  logic [11:0] newest_seq = 12'hFFF;
  logic        seq_counted [4096] = '{default: 1'b0};
  int          new_frames = 0;
  int          accepted_frames = 0;
  int          credit_window = 48;
  logic        credit_frozen = 1'b0;
  logic [15:0] credit_issued = '0;
  int          next_index [STREAMS];
  int          naks = 0;
  int          broken = 0;
  int          allow_broken = 0;
  int          control_only = 0;
  int          packets_accepted = 0;
  int          full_packets = 0;
  int          dropped = 0;
  int          duplicates = 0;
  bit          duplicate_nak = 1'b0;
  logic        drop_next = 1'b0;
  int          corrupt_countdown = -1;
  logic        status_up = 1'b0;
  int          first_frame_cycle = -1;
  int          status_up_cycle = -1;
  logic        hold_status = 1'b0;
  int          packet_start_cycle = 0;
  int          freed_cycle [4096] = '{default: -1};
  int          resend_latest = -1000;

  // parser state
  typedef enum {PARSE_IDLE, PARSE_PACKET, PARSE_TRAIN} parse_e;
  parse_e      parse = PARSE_IDLE;
  logic [63:0] packet [$];
  int          payload_left = 0;
  int          frames_in_packet = 0;
  int          train_position = 0;
  logic        train_seen = 1'b0;
  int          train_low_cycles = 0;
  int          train_started = 0;
  int          trainings = 0;

  // return acknowledgement echo
  logic [7:0]  ret_history [8];
  int          ret_changed_cycle = 0;
  logic        ret_echo_pending = 1'b0;
  int          ret_echo_worst = 0;
  int          last_trailer_cycle = 0;
  int          keepalive_worst = 0;
  logic        measure_keepalive = 1'b0;

  // arbitration order
  int          pop_position [5];
  logic [4:0]  header_waiting = '0;
  logic        measure_order = 1'b0;
  int          order_frames = 0;
  int          order_repeats = 0;
  int          order_completions = 0;
  int          last_turn = -1;

  // rate measurement
  logic        measure_rate = 1'b0;
  int          rate_cycles = 0;
  int          rate_frame_words = 0;
  int          rate_trailers = 0;
  int          rate_idles = 0;

  initial begin
    foreach (next_index[s]) next_index[s] = 0;
    foreach (pop_position[q]) pop_position[q] = 0;
    foreach (ret_history[i]) ret_history[i] = '0;
  end

  function automatic void fail(input string message);
    $display("ERROR: %s at cycle %0d", message, cycle);
    errors++;
  endfunction

  function automatic void nak_episode();
    if (!in_episode) begin
      in_episode = 1'b1;
      bridge_nak = bridge_nak + 4'd1;
      naks++;
    end
  endfunction

  function automatic void deliver(input int first, input int length);
    int stream;
    int index;
    decode_header(packet[first], stream, index);
    if (stream < 0) begin
      fail("undecodable frame delivered");
      return;
    end
    if (index != next_index[stream])
      fail($sformatf("stream %0d frame %0d delivered, %0d expected", stream, index, next_index[stream]));
    for (int j = 0; j < length; j++)
      if (packet[first + j] !== frame_word(stream, index, j))
        fail($sformatf("stream %0d frame %0d word %0d differs", stream, index, j));
    next_index[stream] = index + 1;
    accepted_frames++;

    // Lines of both ports and control frames share the turns, so while
    // all of them are backlogged no turn may follow itself.
    if (measure_order) begin
      int turn;
      turn = (stream < 2) ? stream : (stream < 4) ? 3 : 2;
      order_frames++;
      if (turn == 3) order_completions++;
      else if (turn == last_turn) order_repeats++;
      last_turn = turn;
    end
  endfunction

  function automatic void finish_packet(input logic [63:0] trailer);
    logic [31:0] crc;
    logic        good;
    logic        control;
    logic [11:0] seq;
    logic [7:0]  ack_field;
    logic        ack_known;
    int          position;

    crc = 32'hFFFF_FFFF;
    foreach (packet[w]) for (int b = 0; b < 8; b++) crc = crc32_update(crc, packet[w][8*b +: 8]);
    for (int b = 0; b < 4; b++) crc = crc32_update(crc, trailer[8*b +: 8]);
    good      = ~crc == trailer[63:32];
    control   = trailer[4];
    seq       = trailer[17:6];
    ack_field = trailer[25:18];

    if (!good) fail("trailer CRC mismatch");
    if (trailer[5] || trailer[31:30] != 2'b00) fail("trailer reserved bits set");
    if (control != (frames_in_packet == 0)) fail("control-only flag disagrees with the frame count");
    if (trailer[29:26] != ret_nak_count) fail("trailer return NAK count stale");
    ack_known = 1'b0;
    foreach (ret_history[i]) if (ret_history[i] == ack_field) ack_known = 1'b1;
    if (!ack_known) fail("trailer return ACK not recently driven");
    if (ret_echo_pending && ack_field == ret_ack_seq) begin
      ret_echo_pending = 1'b0;
      if (cycle - ret_changed_cycle > ret_echo_worst) ret_echo_worst = cycle - ret_changed_cycle;
    end
    if (measure_keepalive && cycle - last_trailer_cycle > keepalive_worst)
      keepalive_worst = cycle - last_trailer_cycle;
    last_trailer_cycle = cycle;
    if (measure_rate) rate_trailers++;

    if (control) begin
      control_only++;
      if (12'(seq - newest_seq) >= 12'd64) fail("control-only sequence number out of range");
      return;
    end

    // Count credit on the raw stream once per sequence number. A packet
    // closed during a training or a reset is first seen in its replay.
    if (!seq_counted[seq]) begin
      seq_counted[seq] = 1'b1;
      seq_counted[12'(seq + 12'd2048)] = 1'b0;
      if (12'(seq - newest_seq) < 12'd2048) newest_seq = seq;
      new_frames += frames_in_packet;
      if (new_frames > int'(credit_issued)) fail("credit exceeded");
      if (frames_in_packet == 8) full_packets++;
      freed_cycle[seq] = -1;
    end

    // A replayed packet may not start after the acknowledgement freed it,
    // apart from the decision already on its way down the output pipeline.
    if (freed_cycle[seq] >= 0) begin
      if (packet_start_cycle - freed_cycle[seq] > resend_latest) resend_latest = packet_start_cycle - freed_cycle[seq];
      if (packet_start_cycle - freed_cycle[seq] > RESEND_MARGIN)
        fail($sformatf("link packet %0d resent %0d cycles after its acknowledgement freed it", seq,
                       packet_start_cycle - freed_cycle[seq]));
    end

    if (drop_next) begin
      drop_next = 1'b0;
      dropped++;
      $display("  bridge: link packet %0d lost", seq);
      return;
    end
    if (corrupt_countdown == 0) begin
      $display("  bridge: link packet %0d corrupted", seq);
      good = 1'b0;
    end
    if (corrupt_countdown >= 0) corrupt_countdown--;

    // A duplicate from a replay is dropped without a NAK. With
    // +duplicate_nak it counts as an error, as the format first stated.
    if (good && 12'(expected_seq - seq - 12'd1) < 12'd2048) begin
      duplicates++;
      if (duplicate_nak) nak_episode();
      return;
    end
    if (!good || seq != expected_seq) begin
      nak_episode();
      return;
    end

    position = 0;
    while (position < packet.size()) begin
      int length;
      length = (packet[position][3:0] <= 4'h3) ? 9 : 1;
      deliver(position, length);
      position += length;
    end
    bridge_ack   = seq;
    expected_seq = seq + 12'd1;
    in_episode   = 1'b0;
    packets_accepted++;
  endfunction

  // A frame header of an unknown type, an idle word included, breaks the packet.
  function automatic void take_word(input logic [63:0] w);
    if (payload_left > 0) begin
      packet.push_back(w);
      payload_left--;
      return;
    end
    unique case (w[3:0])
      4'hF: begin
        finish_packet(w);
        parse = PARSE_IDLE;
      end
      4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7: begin
        packet.push_back(w);
        payload_left = (w[3:0] <= 4'h3) ? 8 : 0;
        frames_in_packet++;
        if (frames_in_packet > 8) fail("more than eight frames in a link packet");
        if (!status_up) fail("frame sent before the first link status");
        if (first_frame_cycle < 0) first_frame_cycle = cycle;
      end
      default: begin
        broken++;
        if (allow_broken == 0) fail($sformatf("link packet broken by word %h", w));
        nak_episode();
        parse = PARSE_IDLE;
      end
    endcase
  endfunction

  // the transmitter keeps the last-word flag beside the word index, which must agree in a frame
  always @(posedge clk_eg)
    if (dut.tx.in_frame && dut.tx.word_last != (dut.tx.word_index == 4'd8))
      fail($sformatf("word_last %0d with word index %0d", dut.tx.word_last, dut.tx.word_index));

  always @(posedge clk_eg) begin
    cycle <= cycle + 1;
    if (measure_rate) begin
      rate_cycles++;
      if (tx_word == 64'd0) rate_idles++;
    end

    // hold the link and check the pattern while training
    // A packet cut by the training is discarded like any bad packet.
    if (train_request && parse != PARSE_TRAIN) begin
      if (parse == PARSE_PACKET) nak_episode();
      parse            = PARSE_TRAIN;
      train_seen       = 1'b0;
      train_started    = cycle;
      payload_left     = 0;
      trainings++;
    end

    if (parse == PARSE_TRAIN) begin
      if (!train_seen) begin
        if (tx_word == '1) begin
          train_seen     = 1'b1;
          train_position = 1;
        end else if (cycle - train_started > 8) begin
          fail("no training pattern after the request");
        end
      end else begin
        if (train_position == 0 && !train_request && tx_word != '1) begin
          parse = PARSE_IDLE;
          if (train_low_cycles > 12) fail("traffic resumed late after training");
        end else if (tx_word != ((train_position < 2) ? '1 : 64'd0)) begin
          fail("training pattern broken");
        end
        train_position = (train_position + 1) % 4;
      end
      train_low_cycles = train_request ? 0 : train_low_cycles + 1;
    end

    if (parse == PARSE_IDLE && tx_word != 64'd0) begin
      packet.delete();
      frames_in_packet   = 0;
      payload_left       = 0;
      packet_start_cycle = cycle;
      parse              = PARSE_PACKET;
    end

    if (parse == PARSE_PACKET) take_word(tx_word);
  end

  // return credit and acknowledgement after a delay
  logic [31:0] status_line [STATUS_LATENCY];
  int          status_tick = 0;

  always @(posedge clk_eg) begin
    if (!credit_frozen && $signed(16'(accepted_frames + credit_window) - credit_issued) > 0)
      credit_issued = 16'(accepted_frames + credit_window);
    for (int i = STATUS_LATENCY - 1; i > 0; i--) status_line[i] <= status_line[i-1];
    status_line[0] <= {credit_issued, bridge_nak, bridge_ack};
    status_tick <= (hold_status || status_tick == STATUS_PERIOD - 1) ? 0 : status_tick + 1;
    if (status_up && !hold_status && status_tick == 0 && cycle > STATUS_LATENCY) begin
      eg_status_valid <= 1'b1;
      eg_ack_seq      <= status_line[STATUS_LATENCY-1][11:0];
      eg_nak_count    <= status_line[STATUS_LATENCY-1][15:12];
      eg_credit_limit <= status_line[STATUS_LATENCY-1][31:16];
      if (status_up_cycle < 0) status_up_cycle = cycle;
    end
    for (int i = 7; i > 0; i--) ret_history[i] <= ret_history[i-1];
    ret_history[0] <= ret_ack_seq;
  end

  // checks on the unit's own ports
  logic rst_eg_before = 1'b1;

  always @(posedge clk_eg) begin
    rst_eg_before <= rst_eg;
    if (dut.tx.walk_phase) freed_cycle[dut.tx.oldest_seq] = cycle;
    if (rst_eg && rst_eg_before && tx_word != 64'd0) fail("word sent in egress reset");
    for (int q = 0; q < 5; q++)
      if (dut.queue_pop[q] && !dut.queue_head_valid[q]) fail($sformatf("queue %0d popped while empty", q));
    if ((dut.tx.do_replay_word || dut.tx.do_replay_first) && !dut.tx.replay_head_valid)
      fail("replay buffer read ran dry inside a packet");
    if (dut.tx.start && (dut.tx.abort || dut.queue_flush || dut.tx.in_frame || dut.tx.mode_replay ||
                         dut.tx.do_replay_begin))
      fail("frame started in a state that allows no start");
  end

  // A completion header may leave only if no header of the other streams
  // was waiting at its queue head in the cycle before.
  always @(posedge clk_eg) begin
    if (dut.queue_pop[2] && pop_position[2] == 0 && {header_waiting[4:3], header_waiting[1:0]} != 0)
      fail($sformatf("completion line sent while queue headers %b waited", header_waiting));
    for (int q = 0; q < 5; q++) begin
      int words;
      int position;
      words    = (q < 3) ? 9 : 1;
      position = dut.queue_flush ? 0 : (pop_position[q] + int'(dut.queue_pop[q])) % words;
      header_waiting[q] <= !dut.queue_flush && position == 0 &&
                           (dut.queue_pop[q] ? dut.queue_next_valid[q] : dut.queue_head_valid[q]);
      pop_position[q] = position;
    end
  end

  always @(posedge clk_pk) begin
    for (int p = 0; p < 2; p++) begin
      if (lines_accepted[p] > 32'(next_index[p])) fail("line count ahead of the bridge");
      if (cpl_lines_accepted[p] > 32'(next_index[2+p])) fail("completion count ahead of the bridge");
    end
    if (rst_pk && (line_ready != 0 || cl_ready != 0 || pctl_ready != 0)) fail("packer side ready in reset");
  end

  always @(posedge clk_ctl) begin
    if (rst_ctl && cctl_ready) fail("control side ready in reset");
  end

  // test steps
  function automatic logic [31:0] stat(input int i);
    return stats[32*i +: 32];
  endfunction

  task automatic wait_eg(input int n);
    repeat (n) @(posedge clk_eg);
  endtask

  task automatic change_ret_ack();
    @(posedge clk_eg);
    ret_ack_seq       <= ret_ack_seq + 8'd3;
    ret_changed_cycle  = cycle;
    ret_echo_pending   = 1'b1;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      logic done;
      done = 1'b1;
      for (int s = 0; s < STREAMS; s++) if (next_index[s] != produced[s]) done = 1'b0;
      if (done && dut.tx.freed_seq == dut.tx.last_closed) break;
      wait_eg(10);
      waited += 10;
    end
    if (waited >= limit) begin
      for (int s = 0; s < STREAMS; s++)
        $display("  stream %0d produced %0d accepted %0d", s, produced[s], next_index[s]);
      fail("traffic did not drain");
    end
  endtask

  // Every replay needs a NAK or a timer expiry, the transmitter starts none
  // of its own after a reset or a training.
  task automatic check_replay_causes(input string name, input int new_naks, input int replays_before,
                                     input int timeouts_before);
    int replays;
    int timeouts;
    replays  = int'(stat(2)) - replays_before;
    timeouts = int'(stat(4)) - timeouts_before;
    $display("  %s: %0d replays for %0d NAKs and %0d timer expiries", name, replays, new_naks, timeouts);
    if (replays > new_naks + timeouts) fail($sformatf("%s: replay without a NAK or a timer expiry", name));
  endtask

  task automatic report_step(input string name);
    $display("[%0d] %s: accepted %0d frames in %0d packets, NAKs %0d, control-only %0d, errors %0d",
             cycle, name, accepted_frames, packets_accepted, naks, control_only, errors);
  endtask

  initial begin
    int naks_before;
    int timeouts_before;
    int frames_before;
    int waited;
    int replays_before;
    logic [31:0] check;
    string check_string = "123456789";

    if ($test$plusargs("duplicate_nak")) duplicate_nak = 1'b1;

    // self-test of the model CRC on the standard check string
    check = 32'hFFFF_FFFF;
    for (int i = 0; i < check_string.len(); i++) check = crc32_update(check, check_string[i]);
    if (~check != 32'hCBF4_3926) fail("model CRC check value");

    // power up with traffic waiting before the first status
    enable = '1;
    gap_percent = 40;
    wait_eg(20);
    rst_eg = 1'b0;
    @(posedge clk_pk) rst_pk = 1'b0;
    @(posedge clk_ctl) rst_ctl = 1'b0;
    wait_eg(400);
    if (first_frame_cycle >= 0) fail("frames before link status");
    if (control_only == 0) fail("no control-only packet on the idle link");
    status_up = 1'b1;
    wait_eg(3000);
    report_step("start");

    // clean random traffic, no NAK allowed
    naks_before = naks;
    wait_eg(6000);
    if (naks != naks_before) fail("NAK during clean traffic");
    report_step("random traffic");

    // one corrupted link packet in mid-traffic
    naks_before = naks;
    corrupt_countdown = 5;
    wait_eg(3000);
    if (naks == naks_before) fail("corruption caused no NAK");
    if (stat(2) == 0) fail("no replay counted");
    report_step("NAK");

    // lost final link packet, recovered by the timer
    enable = '0;
    drain(20000);
    timeouts_before = int'(stat(4));
    naks_before = naks;
    drop_next = 1'b1;
    frames_before = produced[0];
    enable[0] = 1'b1;
    @(posedge clk_pk);
    while (!(line_valid[0] && line_ready[0])) @(posedge clk_pk);
    enable[0] = 1'b0;
    while (produced[0] == frames_before) @(posedge clk_pk);
    drain(20000);
    if (dropped != 1) fail("final packet was not dropped");
    if (int'(stat(4)) != timeouts_before + 1) fail("replay timer did not recover the lost packet");
    if (naks != naks_before) fail("lost final packet caused a NAK");
    report_step("lost final packet");

    // ACK taken just after a replay begins, with the status held back until the timer fires
    for (int delay = 0; delay < 6; delay++) begin
      int begin_cycle;
      int ack_cycle;
      int held;
      int duplicates_before;
      int resent;
      logic [11:0] ack_before;

      drain(20000);
      hold_status = 1'b1;
      enable[1:0] = 2'b11;
      wait_eg(300);
      enable[1:0] = 2'b00;
      duplicates_before = duplicates;
      waited = 0;
      while (!dut.tx.do_replay_begin && waited < 3000) begin
        @(posedge clk_eg);
        waited++;
      end
      if (waited >= 3000) fail("no replay while the status was held");
      begin_cycle = cycle;
      held = int'(12'(dut.tx.last_closed - dut.tx.freed_seq));
      ack_before = dut.tx.ack_value;
      wait_eg(delay);
      hold_status = 1'b0;
      while (dut.tx.ack_value == ack_before && cycle - begin_cycle < 100) @(posedge clk_eg);
      ack_cycle = cycle;
      while (dut.tx.mode_replay && cycle - begin_cycle < 2000) @(posedge clk_eg);
      if (dut.tx.mode_replay) fail("replay did not end after the ACK");
      wait_eg(100);
      resent = duplicates - duplicates_before;
      $display("  ACK taken %0d cycles after the replay began, %0d of %0d link packets resent",
               ack_cycle - begin_cycle, resent, held);
      if (held < 4) fail("too few link packets held for the replay pointer step");
      if (ack_cycle - begin_cycle > delay + 4) fail("ACK taken late in the replay pointer step");
      if (resent > 2) fail("link packets resent after their ACK was taken");
    end
    drain(20000);
    $display("  latest resend %0d cycles after a packet was freed", resend_latest);
    report_step("replay pointer");

    // keepalive on the idle link
    measure_keepalive = 1'b1;
    last_trailer_cycle = cycle;
    wait_eg(2000);
    measure_keepalive = 1'b0;
    if (keepalive_worst > 160 || keepalive_worst < 140) fail($sformatf("keepalive interval %0d", keepalive_worst));
    $display("  keepalive interval %0d cycles", keepalive_worst);

    // zero credit, control-only packets still carry the return acknowledgement
    credit_frozen = 1'b1;
    enable = '1;
    wait_eg(1500);
    if (new_frames != int'(credit_issued)) fail("credit not used up before the stall");
    frames_before = new_frames;
    ret_echo_worst = 0;
    for (int i = 0; i < 10; i++) begin
      wait_eg(300);
      change_ret_ack();
    end
    wait_eg(300);
    if (new_frames != frames_before) fail("frames sent without credit");
    if (ret_echo_pending) fail("return ACK not echoed");
    if (ret_echo_worst > 45) fail($sformatf("return ACK echoed after %0d cycles", ret_echo_worst));
    if (stat(6) == 0) fail("no credit stall counted");
    $display("  return ACK echoed within %0d cycles at zero credit", ret_echo_worst);
    credit_frozen = 1'b0;
    wait_eg(3000);
    report_step("zero credit");

    // training request in mid-traffic
    naks_before = naks;
    replays_before = int'(stat(2));
    timeouts_before = int'(stat(4));
    for (int i = 0; i < 3; i++) begin
      wait_eg(1000 + 37 * i);
      train_request <= 1'b1;
      wait_eg(60 + 13 * i);
      train_request <= 1'b0;
    end
    wait_eg(3000);
    if (naks - naks_before > 3) fail("training caused repeated NAKs");
    check_replay_causes("training", naks - naks_before, replays_before, timeouts_before);
    report_step("training");

    // egress reset in mid-traffic
    naks_before = naks;
    replays_before = int'(stat(2));
    timeouts_before = int'(stat(4));
    for (int i = 0; i < 3; i++) begin
      wait_eg(1000 + 41 * i);
      allow_broken++;
      rst_eg <= 1'b1;
      wait_eg(30 + 7 * i);
      rst_eg <= 1'b0;
      wait_eg(200);
      allow_broken--;
    end
    wait_eg(3000);
    if (naks - naks_before > 3) fail("egress reset caused repeated NAKs");
    check_replay_causes("egress reset", naks - naks_before, replays_before, timeouts_before);
    report_step("egress reset");

    // packer and control resets in mid-traffic
    for (int i = 0; i < 3; i++) begin
      wait_eg(700 + 29 * i);
      @(posedge clk_pk) rst_pk <= 1'b1;
      repeat (5 + i) @(posedge clk_pk);
      rst_pk <= 1'b0;
      wait_eg(500);
      @(posedge clk_ctl) rst_ctl <= 1'b1;
      repeat (3 + i) @(posedge clk_ctl);
      rst_ctl <= 1'b0;
    end
    wait_eg(3000);
    report_step("packer and control reset");

    // full rate on both line streams
    enable = '0;
    drain(20000);
    credit_window = 400;
    wait_eg(200);
    gap_percent = 0;
    enable[1:0] = 2'b11;
    wait_eg(500);
    full_packets = 0;
    measure_rate = 1'b1;
    wait_eg(4000);
    measure_rate = 1'b0;
    rate_frame_words = rate_cycles - rate_idles - rate_trailers;
    $display("  rate: %0d cycles, %0d frame words, %0d trailers, %0d idle, %0d full packets",
             rate_cycles, rate_frame_words, rate_trailers, rate_idles, full_packets);
    if (rate_idles > 2) fail("idle words at full rate");
    if (rate_frame_words * 73 < (rate_cycles - 73) * 72) fail("transmitter below 72 of 73 words");
    report_step("rate");

    // completion lines wait behind backlogged lines and control
    enable[8:2] = '1;
    wait_eg(200);
    frames_before = next_index[2] + next_index[3];
    order_frames = 0;
    order_repeats = 0;
    order_completions = 0;
    last_turn = -1;
    measure_order = 1'b1;
    wait_eg(3000);
    measure_order = 1'b0;
    $display("  order: %0d frames, %0d completion lines, %0d repeated turns, %0d completion lines queued",
             order_frames, order_completions, order_repeats, produced[2] + produced[3] - frames_before);
    if (order_completions != 0) fail("completion line sent while lines were backlogged");
    if (order_repeats != 0) fail("a stream took two turns in a row");
    if (produced[2] + produced[3] - frames_before < 20) fail("too few completion lines queued behind the lines");
    if (!dut.queue_head_valid[2]) fail("no completion line waiting at the end of the backlog");

    // completion lines flow once the lines have drained
    enable[1:0] = 2'b00;
    waited = 0;
    while ((next_index[0] != produced[0] || next_index[1] != produced[1]) && waited < 3000) begin
      wait_eg(10);
      waited += 10;
    end
    if (waited >= 3000) fail("lines did not drain");
    frames_before = next_index[2] + next_index[3];
    wait_eg(1000);
    $display("  completion lines accepted in 1000 cycles with the lines idle: %0d",
             next_index[2] + next_index[3] - frames_before);
    if (next_index[2] + next_index[3] - frames_before < 50) fail("completion lines did not flow with the lines idle");
    enable = '0;
    gap_percent = 40;
    credit_window = 48;
    report_step("completion precedence");

    // drain and compare the accepted counts
    drain(30000);
    repeat (20) @(posedge clk_pk);
    for (int p = 0; p < 2; p++) begin
      if (lines_accepted[p] != 32'(next_index[p])) fail($sformatf("lines accepted %0d of %0d", lines_accepted[p], next_index[p]));
      if (cpl_lines_accepted[p] != 32'(next_index[2+p])) fail("completion lines accepted mismatch");
    end
    if (stat(1) != 32'(new_frames)) fail("frame statistic mismatch");
    if (stat(3) != 32'(naks)) fail("NAK statistic mismatch");
    if (stat(0) != 32'(newest_seq + 12'd1)) fail("packet statistic mismatch");
    for (int q = 0; q <= int'(newest_seq); q++) if (!seq_counted[q]) fail($sformatf("link packet %0d never seen", q));
    for (int s = 0; s < STREAMS; s++) begin
      errors += source_errors[s];
      if (produced[s] == 0) fail($sformatf("stream %0d never ran", s));
    end
    $display("  stats: packets %0d frames %0d replays %0d NAKs %0d timeouts %0d control-only %0d stall %0d idle %0d",
             stat(0), stat(1), stat(2), stat(3), stat(4), stat(5), stat(6), stat(7));
    $display("  trainings %0d, broken packets %0d, duplicates %0d, bridge NAKs %0d", trainings, broken, duplicates, naks);
    report_step("end");
    if (errors == 0) $display("PASS tb_egress");
    else $display("FAIL tb_egress: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    fail("time-out");
    $display("FAIL tb_egress: time-out");
    $finish;
  end
endmodule
