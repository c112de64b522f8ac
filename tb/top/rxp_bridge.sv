// PCIe bridge model: egress receiver, host memory and return transmitter

`timescale 1ps/1ps

module rxp_bridge (
  input  logic        eg_clk,
  input  logic [15:0] eg_data,
  output logic        eg_train_request,
  output logic        ret_clk,
  output logic [1:0]  ret_data,
  input  logic        ret_link_ready
);
  import rxp_pkg::*;
  import rxp_tb_pkg::*;

  localparam real BIT_PS = 1_666.666_667;

  // egress receiver settings
  int  credit_window = 192;
  bit  credit_hold = 0;
  int  status_interval_slots = 12;
  bit  corrupt_request = 0;
  bit  drop_final_request = 0;
  int  drop_quiet_words = 48;

  // return transmitter settings
  real ret_ppm = 0.0;
  real ret_jitter_ps = 0.0;
  real ret_lane_jitter_ps [2] = '{-1.0, -1.0};  // negative takes ret_jitter_ps
  real ret_skew_ps [2] = '{0.0, 0.0};
  bit  ret_enabled = 1;
  real replay_timeout_ps = 4.0 * US;
  bit  ret_gap_request = 0;
  bit  ret_gap_done = 0;
  real ret_gap_ps;
  int  ret_gap_slip_bits;

  // ---------------------------------------------------------------- egress bits

  logic [31:0] lane_history [16];
  longint      sample_count = 0;
  longint      lane_rise [16];
  int          lane_rises [16];
  int          lane_delay [16];
  longint      word_phase = 0;
  bit          aligned = 0;
  bit          traffic = 0;
  int          checked_words = 0;
  realtime     last_edge = 0;
  real         half_period = BIT_PS;
  int unsigned words_received = 0;
  int unsigned trainings_done = 0;

  initial begin
    eg_train_request = 1'b1;
    foreach (lane_rises[j]) lane_rises[j] = 0;
    foreach (lane_history[j]) lane_history[j] = '0;
  end

  // sample each lane in the middle of its bit, the forwarded clock is edge aligned
  always @(eg_clk) begin
    realtime now;
    now = $realtime;
    if (now - last_edge > 1000.0 && now - last_edge < 2500.0) half_period = now - last_edge;
    last_edge = now;
    #(half_period / 2.0);
    take_sample(eg_data);
  end

  function automatic void take_sample(logic [15:0] bits);
    sample_count++;
    for (int j = 0; j < 16; j++) begin
      lane_history[j] = {lane_history[j][30:0], bits[j]};
      if (lane_history[j][1:0] == 2'b01) begin
        lane_rise[j] = sample_count;
        lane_rises[j]++;
      end
    end

    if (!aligned) begin
      try_align();
      return;
    end
    if ((sample_count - word_phase) % 4 != 3) return;
    word_tick();
  endfunction

  // lane delays from the latest rising edge of the training pattern
  function automatic void try_align();
    longint latest = 0;
    longint earliest = sample_count;
    for (int j = 0; j < 16; j++) begin
      if (lane_rises[j] < 4) return;
      if (lane_rise[j] > latest) latest = lane_rise[j];
      if (lane_rise[j] < earliest) earliest = lane_rise[j];
    end
    if (latest - earliest > 6 || sample_count - latest != 1) return;
    for (int j = 0; j < 16; j++) lane_delay[j] = int'(latest - lane_rise[j]);
    word_phase = latest;
    aligned = 1;
    checked_words = 0;
  endfunction

  function automatic logic [63:0] assemble();
    logic [63:0] value;
    for (int j = 0; j < 16; j++)
      for (int s = 0; s < 4; s++) value[j + 16*s] = lane_history[j][lane_delay[j] + 3 - s];
    return value;
  endfunction

  function automatic void word_tick();
    logic [63:0] value = assemble();
    longint index = (sample_count - word_phase) / 4;
    int pattern = int'(index % 4);

    if (!traffic) begin
      if (eg_train_request) begin
        // confirm two periods of the pattern before releasing the request
        if (value != (pattern < 2 ? '1 : '0)) begin
          aligned = 0;
          return;
        end
        checked_words++;
        if (checked_words >= 8) begin
          eg_train_request = 1'b0;
          note("bridge: egress lanes aligned, training request released");
        end
        return;
      end
      if (pattern == 0 && value != '1) begin
        traffic = 1;
        trainings_done++;
      end else begin
        if (value != (pattern < 2 ? '1 : '0))
          fail($sformatf("bridge: egress word %h breaks the training pattern", value));
        return;
      end
    end
    words_received++;
    receive_word(value);
  endfunction

  // ---------------------------------------------------------------- link packets

  logic [63:0] packet_words [$];
  int          header_positions [$];
  realtime     header_times [$];
  int          payload_left = 0;
  bit          in_packet = 0;
  realtime     packet_start;
  longint      expected_sequence = 0;
  longint      highest_sequence = -1;
  realtime     first_seen [longint];
  realtime     frame_first_seen [longint];   // key: 8 x link packet number + frame
  int          nak_count = 0;
  bit          in_error = 0;
  longint      frames_new = 0;
  longint      credit_granted = 0;
  bit          stalled = 0;
  int          link_packets = 0;
  int          control_packets = 0;

  // duplicates dropped, and the tags of responses in the order they were taken
  int unsigned duplicates = 0;
  longint      duplicate_numbers [$];
  realtime     duplicate_starts [$];
  int          response_tags [$];

  // held back by the lost-final-packet fault
  logic [63:0] held_words [$];
  int          held_headers [$];
  realtime     held_times [$];
  realtime     held_start;
  bit          holding = 0;
  int          quiet_words = 0;

  // return link state seen in trailers
  int          ret_ack_seen = 0;
  int          ret_nak_seen = 0;
  bit          ret_state_valid = 0;

  function automatic void receive_word(logic [63:0] value);
    if (holding && !in_packet) begin
      if (value == 64'd0) begin
        quiet_words++;
        if (quiet_words >= drop_quiet_words) begin
          holding = 0;
          drop_final_request = 0;
          note("bridge: final link packet dropped");
        end
      end else begin
        holding = 0;
        finish_packet(held_words, held_headers, held_times, held_start);
      end
    end

    if (!in_packet) begin
      if (value == 64'd0) return;
      in_packet = 1;
      packet_words.delete();
      header_positions.delete();
      header_times.delete();
      packet_start = $realtime;
    end
    if (payload_left > 0) begin
      packet_words.push_back(value);
      payload_left--;
      return;
    end

    // an idle word where a header or trailer is due ends a bad link packet, as after an egress reset
    if (value == 64'd0) begin
      count_error("idle word inside a link packet");
      in_packet = 0;
      return;
    end

    header_positions.push_back(packet_words.size());
    header_times.push_back($realtime);
    packet_words.push_back(value);
    case (value[3:0])
      FRAME_DATA, FRAME_TAIL, FRAME_CPL: payload_left = 8;
      FRAME_IRQ, FRAME_RELEASE, FRAME_WRITE_ACK, FRAME_READ_DATA: payload_left = 0;
      FRAME_TRAILER: begin
        void'(header_positions.pop_back());
        void'(header_times.pop_back());
        in_packet = 0;
        if (drop_final_request && header_positions.size() > 0 && !value[4]) begin
          held_words = packet_words;
          held_headers = header_positions;
          held_times = header_times;
          held_start = packet_start;
          holding = 1;
          quiet_words = 0;
          record_first_seen(value, packet_start, header_times);
        end else begin
          finish_packet(packet_words, header_positions, header_times, packet_start);
        end
      end
      default: begin
        fail($sformatf("bridge: egress word %h is no frame type", value));
        in_packet = 0;
      end
    endcase
    if (header_positions.size() > 8) begin
      fail("bridge: link packet with more than eight frames");
      in_packet = 0;
    end
  endfunction

  function automatic longint extend(logic [11:0] number);
    logic [11:0] difference = number - expected_sequence[11:0];
    return expected_sequence + (difference < 12'h800 ? longint'(difference) : longint'(difference) - 4096);
  endfunction

  function automatic void record_first_seen(logic [63:0] trailer, realtime t, realtime times [$]);
    longint number = extend(trailer[17:6]);
    if (!first_seen.exists(number)) first_seen[number] = t;
    foreach (times[f])
      if (!frame_first_seen.exists(8 * number + f)) frame_first_seen[8 * number + f] = times[f];
  endfunction

  function automatic void count_error(string cause);
    if (!in_error) begin
      in_error = 1;
      nak_count = (nak_count + 1) % 16;
      status_dirty = 1;
      note($sformatf("bridge: %s, NAK count %0d", cause, nak_count));
    end
  endfunction

  function automatic void update_stall();
    bit now_stalled = frames_new >= credit_granted;
    if (now_stalled && !stalled) board.stall_start.push_back($realtime);
    if (!now_stalled && stalled) board.stall_end.push_back($realtime);
    stalled = now_stalled;
  endfunction

  function automatic void finish_packet(logic [63:0] words [$], int headers [$], realtime times [$],
                                        realtime t_start);
    byte unsigned bytes [$];
    logic [63:0] trailer = words[words.size() - 1];
    bit control_only = trailer[4];
    longint number;
    bit corrupted = 0;

    for (int i = 0; i < words.size() - 1; i++) push_word(bytes, words[i], 8);
    push_word(bytes, trailer, 4);
    if (corrupt_request && headers.size() > 0) begin
      bytes[9] = bytes[9] ^ 8'h10;
      corrupt_request = 0;
      corrupted = 1;
      board.link_naks_injected++;
      note("bridge: link packet corrupted on the wire");
    end
    number = extend(trailer[17:6]);
    if (!control_only && first_seen.exists(number)) board.replays_seen++;
    if (!control_only) record_first_seen(trailer, t_start, times);
    if (!control_only && number > highest_sequence) begin
      frames_new += headers.size();
      highest_sequence = number;
      if (frames_new > credit_granted)
        fail($sformatf("bridge: %0d frames sent with a credit limit of %0d", frames_new, credit_granted));
      update_stall();
    end

    if (crc32_of(bytes) != trailer[63:32]) begin
      if (!corrupted) begin
        board.link_crc_errors++;
        fail($sformatf("bridge: link packet %0d has a bad CRC", number));
      end
      count_error("CRC error");
      return;
    end

    if (verbose && (ret_ack_seen != trailer[25:18] || ret_nak_seen != trailer[29:26]))
      note($sformatf("bridge: trailer %0d carries return ACK %0d NAK count %0d", number, trailer[25:18],
                     trailer[29:26]));
    ret_ack_seen = trailer[25:18];
    ret_nak_seen = trailer[29:26];
    ret_state_valid = 1;
    link_packets++;

    if (control_only) begin
      control_packets++;
      if (headers.size() != 0) fail("bridge: control-only link packet carries frames");
      return;
    end
    if (number < expected_sequence) begin
      duplicates++;
      duplicate_numbers.push_back(number);
      duplicate_starts.push_back(t_start);
      return;
    end
    if (number > expected_sequence) begin
      count_error($sformatf("number gap, got %0d for %0d", number, expected_sequence));
      return;
    end

    for (int f = 0; f < headers.size(); f++) begin
      eg_frame frame = new;
      int position = headers[f];
      frame.header = words[position];
      frame.kind = frame.header[3:0];
      frame.link_number = number;
      frame.t_first = first_seen[number];
      frame.t_sent = frame_first_seen.exists(8 * number + f) ? frame_first_seen[8 * number + f] : times[f];
      frame.accept_index = board.frames_accepted + f;
      frame.t_accept = $realtime;
      frame.payload = '0;
      if (frame.kind inside {FRAME_DATA, FRAME_TAIL, FRAME_CPL})
        for (int w = 0; w < 8; w++) frame.payload[64*w +: 64] = words[position + 1 + w];
      accept_frame(frame);
    end
    expected_sequence++;
    in_error = 0;
    board.frames_accepted += headers.size();
    if (!credit_hold) grant(board.frames_accepted + credit_window);
    status_dirty = 1;
  endfunction

  function automatic void grant(longint limit);
    if (limit > credit_granted) begin
      credit_granted = limit;
      status_dirty = 1;
      update_stall();
    end
  endfunction

  // ---------------------------------------------------------------- frames

  int unsigned response_status [int];
  logic [31:0] response_data [int];
  logic [15:0] request_address [int];
  int          slots_free [int];
  bit          auto_post [int];
  logic [35:0] next_pfn = 36'h0_0010_0000;

  function automatic void accept_frame(eg_frame frame);
    logic [41:0] address = frame.header[45:4];
    int count = frame.header[52:46];
    int port = frame.header[63];
    if (verbose)
      note($sformatf("bridge: frame type %0d header %h in link packet %0d", frame.kind, frame.header,
                     frame.link_number));
    case (frame.kind)
      FRAME_DATA, FRAME_TAIL: begin
        logic [63:0] enables = '1;
        if (frame.kind == FRAME_DATA && count != 64)
          fail($sformatf("bridge: data line %h with byte count %0d", address, count));
        if (frame.kind == FRAME_TAIL) begin
          if (count < 1 || count > 63) fail($sformatf("bridge: tail %h with byte count %0d", address, count));
          enables = (64'd1 << count) - 1;
          for (int b = count; b < 64; b++)
            if (frame.payload[8*b +: 8] != 8'd0)
              fail($sformatf("bridge: tail %h has nonzero byte %0d above its count", address, b));
        end
        board.host.write(address, frame.payload, enables);
        board.line_frames[port].push_back(frame);
        if (!board.first_write.exists(address)) board.first_write[address] = frame;
      end
      FRAME_CPL: begin
        board.host.write(address, frame.payload, '1);
        board.cpl_frames[frame.header[60]].push_back(frame);
        if (!board.first_write.exists(address)) board.first_write[address] = frame;
      end
      FRAME_IRQ: board.irq_frames.push_back(frame);
      FRAME_RELEASE: begin
        int host_queue = frame.header[14:4];
        board.release_frames.push_back(frame);
        if (slots_free.exists(host_queue)) slots_free[host_queue]++;
        else slots_free[host_queue] = 3;
        if (slots_free[host_queue] > 2)
          fail($sformatf("bridge: release for queue %0d, which holds no page", host_queue));
        if (auto_post.exists(host_queue) && auto_post[host_queue]) post_page(host_queue);
      end
      FRAME_WRITE_ACK, FRAME_READ_DATA: begin
        int tag = frame.header[11:4];
        response_tags.push_back(tag);
        if (!request_address.exists(tag))
          fail($sformatf("bridge: response with unknown tag %0d", tag));
        else begin
          if (request_address[tag] != frame.header[31:16])
            fail($sformatf("bridge: response for %h carries address %h", request_address[tag], frame.header[31:16]));
          response_status[tag] = frame.header[15:12];
          response_data[tag] = frame.header[63:32];
          request_address.delete(tag);
        end
      end
      default: fail($sformatf("bridge: frame type %0d in a link packet", frame.kind));
    endcase
  endfunction

  // ---------------------------------------------------------------- return messages

  logic [7:0]  message_type [256];
  logic [63:0] message_payload [256];
  post_record  message_post [256];
  longint      next_sequence = 0;
  longint      acked_sequence = 0;
  longint      resend_sequence = 0;
  realtime     last_advance = 0;
  int          last_nak_seen = 0;
  bit          status_dirty = 1;
  int          slots_since_status = 0;
  longint      last_ack_logged = -1;
  int          next_tag = 0;
  int unsigned return_replays = 0;
  int unsigned messages_sent = 0;

  function automatic bit window_full();
    return next_sequence - acked_sequence >= 255;
  endfunction

  function automatic void enqueue(logic [7:0] kind, logic [63:0] payload, post_record post = null);
    int index = int'(next_sequence % 256);
    if (next_sequence == acked_sequence) last_advance = $realtime;
    message_type[index] = kind;
    message_payload[index] = payload;
    message_post[index] = post;
    next_sequence++;
  endfunction

  function automatic void post_page(int host_queue);
    post_record post = new;
    int frames = 1 << (board.settings.page_log2 - 12);
    post.host_queue = host_queue;
    post.pfn = next_pfn;
    next_pfn += 36'(frames);
    if (!slots_free.exists(host_queue)) slots_free[host_queue] = 2;
    if (slots_free[host_queue] <= 0)
      fail($sformatf("bridge: page post to queue %0d with no free slot", host_queue));
    slots_free[host_queue]--;
    board.posts[host_queue].push_back(post);
    enqueue(MSG_PAGE_POST, {16'd0, post.pfn, 1'b0, host_queue[10:0]}, post);
  endfunction

  // take the return ACK and NAK count from the latest trailer
  function automatic void track_return_ack();
    logic [7:0] difference;
    if (!ret_state_valid) return;
    difference = 8'(ret_ack_seen) - acked_sequence[7:0];
    if (difference != 0 && longint'(difference) <= next_sequence - acked_sequence) begin
      for (longint s = acked_sequence; s < acked_sequence + difference; s++) begin
        post_record post = message_post[int'(s % 256)];
        if (post != null && post.t_acked < 0) post.t_acked = $realtime;
      end
      acked_sequence += difference;
      last_advance = $realtime;
      if (resend_sequence < acked_sequence) resend_sequence = acked_sequence;
    end
    if (ret_nak_seen != last_nak_seen) begin
      last_nak_seen = ret_nak_seen;
      resend_sequence = acked_sequence;
      return_replays++;
      if (verbose) note($sformatf("bridge: return NAK, replay from %0d", acked_sequence));
    end
    if (next_sequence > acked_sequence && $realtime - last_advance > replay_timeout_ps
        && resend_sequence > acked_sequence) begin
      resend_sequence = acked_sequence;
      last_advance = $realtime;
      return_replays++;
      if (verbose) note($sformatf("bridge: return replay timer, replay from %0d", acked_sequence));
    end
  endfunction

  function automatic void build_message(output byte unsigned bytes [$]);
    logic [7:0]  kind = MSG_IDLE;
    logic [7:0]  number = 8'd0;
    logic [63:0] payload = '0;
    logic [15:0] crc;

    track_return_ack();
    if (!credit_hold) grant(board.frames_accepted + credit_window);
    if (status_dirty && slots_since_status >= 2 || slots_since_status >= status_interval_slots) begin
      kind = MSG_STATUS;
      payload = {32'd0, credit_granted[15:0], 4'(nak_count), 12'(expected_sequence - 1)};
      status_dirty = 0;
      slots_since_status = 0;
      if (expected_sequence - 1 > last_ack_logged) begin
        last_ack_logged = expected_sequence - 1;
        board.ack_sent_time.push_back($realtime + 12 * 4 * BIT_PS);
        board.ack_sent_value.push_back(expected_sequence - 1);
      end
    end else if (resend_sequence < next_sequence && resend_sequence - acked_sequence < 128) begin
      int index = int'(resend_sequence % 256);
      kind = message_type[index];
      number = resend_sequence[7:0];
      payload = message_payload[index];
      if (message_post[index] != null && message_post[index].t_sent < 0)
        message_post[index].t_sent = $realtime;
      resend_sequence++;
      slots_since_status++;
      messages_sent++;
    end else begin
      slots_since_status++;
    end

    bytes.delete();
    bytes.push_back(kind);
    bytes.push_back(number);
    push_word(bytes, payload, 8);
    crc = crc16_of(bytes);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
  endfunction

  // register access, one tag per request
  task automatic reg_write(logic [15:0] address, logic [31:0] data, output int status);
    int tag;
    realtime t0 = $realtime;
    while (window_full() || request_address.exists(next_tag)) #(10_000);
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    request_address[tag] = address;
    enqueue(MSG_REG_WRITE, {data, 8'd0, 8'(tag), address});
    while (request_address.exists(tag) && $realtime - t0 < 400.0 * US) #(10_000);
    if (request_address.exists(tag)) begin
      fail($sformatf("bridge: no write ack for %h", address));
      request_address.delete(tag);
      status = -1;
    end else status = response_status[tag];
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output int status);
    int tag;
    realtime t0 = $realtime;
    while (window_full() || request_address.exists(next_tag)) #(10_000);
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    request_address[tag] = address;
    enqueue(MSG_REG_READ, {32'd0, 8'd0, 8'(tag), address});
    while (request_address.exists(tag) && $realtime - t0 < 400.0 * US) #(10_000);
    if (request_address.exists(tag)) begin
      fail($sformatf("bridge: no read data for %h", address));
      request_address.delete(tag);
      status = -1;
      data = '0;
    end else begin
      status = response_status[tag];
      data = response_data[tag];
    end
  endtask

  // ---------------------------------------------------------------- return bits

  logic       ret_clock_level = 1'b0;
  logic [1:0] ret_lanes = '0;
  logic [1:0] ret_slot_history [3] = '{2'd0, 2'd0, 2'd0};
  bit         ret_training = 1;
  int         ret_pattern = 0;
  logic [2:0] ret_ready_history = '0;
  byte unsigned message_bytes [$];
  int         message_index = 12;
  int unsigned ret_trainings = 0;

  assign ret_clk  = ret_clock_level;
  assign ret_data = ret_lanes;

  function automatic logic [7:0] next_return_word();
    logic [7:0] value;
    ret_ready_history = {ret_ready_history[1:0], ret_link_ready};
    if (ret_training) begin
      value = ret_pattern < 2 ? 8'hFF : 8'h00;
      ret_pattern = (ret_pattern + 1) % 4;
      if (ret_pattern == 0 && ret_ready_history[2]) begin
        ret_training = 0;
        message_index = 12;
        resend_sequence = acked_sequence;
        ret_trainings++;
        // the first grant is the whole buffer, later grants follow the frames accepted
        if (!credit_hold) grant(board.frames_accepted + credit_window);
        note("bridge: return link up");
      end
      return value;
    end
    if (!ret_ready_history[2]) begin
      ret_training = 1;
      ret_pattern = 1;
      return 8'hFF;
    end
    if (message_index == 12) begin
      build_message(message_bytes);
      message_index = 0;
    end
    return message_bytes[message_index++];
  endfunction

  initial begin : return_serializer
    realtime    t_next;
    logic [7:0] word;
    int         slot;
    t_next = 1777.0;
    word = '0;
    slot = 0;
    forever begin
      logic [1:0] bits;
      real        offsets [3];
      int         target [3];
      logic       level [3];

      // hold the return clock while it is stopped
      if (!ret_enabled) begin
        #(10_000);
        t_next = $realtime;
        continue;
      end

      if (ret_gap_request && !ret_training && message_index >= 3 && message_index < 9) begin
        note($sformatf("bridge: return clock stops for %.3f us, %0d bits slip", ret_gap_ps / US,
                       ret_gap_slip_bits));
        t_next += ret_gap_ps;
        for (int i = 0; i < ret_gap_slip_bits; i++) begin
          if (slot == 0) word = next_return_word();
          slot = (slot + 1) % 4;
        end
        ret_gap_request = 0;
        ret_gap_done = 1;
      end

      if (slot == 0) word = next_return_word();
      bits = word[2*slot +: 2];
      slot = (slot + 1) % 4;

      // delay each lane by whole bits from the history and by the rest within the bit time
      for (int lane = 0; lane < 2; lane++) begin
        int         whole;
        real        fraction;
        logic [1:0] source;
        whole = int'(ret_skew_ps[lane] / BIT_PS - 0.5);
        if (whole < 0) whole = 0;
        if (whole > 2) whole = 2;
        fraction = ret_skew_ps[lane] - whole * BIT_PS;
        source = whole == 0 ? bits : ret_slot_history[whole - 1];
        offsets[lane] = fraction + (real'($urandom_range(0, 2000)) - 1000.0)
                        * (ret_lane_jitter_ps[lane] < 0.0 ? ret_jitter_ps : ret_lane_jitter_ps[lane]) / 1000.0;
        if (offsets[lane] < 1.0) offsets[lane] = 1.0;
        if (offsets[lane] > BIT_PS - 1.0) offsets[lane] = BIT_PS - 1.0;
        target[lane] = lane;
        level[lane] = source[lane];
      end
      ret_slot_history[2] = ret_slot_history[1];
      ret_slot_history[1] = ret_slot_history[0];
      ret_slot_history[0] = bits;
      offsets[2] = BIT_PS / 2.0;
      target[2] = 2;
      level[2] = ~ret_clock_level;
      for (int i = 1; i < 3; i++)
        for (int j = i; j > 0 && offsets[j] < offsets[j-1]; j--) begin
          real  o;
          int   t;
          logic v;
          o = offsets[j];
          t = target[j];
          v = level[j];
          offsets[j] = offsets[j-1];
          target[j] = target[j-1];
          level[j] = level[j-1];
          offsets[j-1] = o;
          target[j-1] = t;
          level[j-1] = v;
        end
      // drive them in whole picoseconds, and drop the clock edge once stopped, as the packet engine does
      for (int i = 0; i < 3; i++) begin
        longint wait_ps;
        wait_ps = longint'(t_next + offsets[i] - $realtime);
        if (wait_ps > 0) #(wait_ps);
        if (target[i] != 2) ret_lanes[target[i]] = level[i];
        else if (ret_enabled) ret_clock_level = level[i];
      end
      t_next += BIT_PS / (1.0 + ret_ppm * 1.0e-6);
    end
  end
endmodule
