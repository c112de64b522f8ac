// Egress transmitter with replay

module rxp_egress_tx
  import rxp_pkg::*;
#(
  parameter int REPLAY_WORDS   = 2560,
  parameter int RECORD_BITS    = 6,
  parameter int REPLAY_TIMEOUT = 600,
  parameter int QUIET_CYCLES   = 32,
  parameter int KEEPALIVE      = 150
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              train_request,
  output logic [63:0]       tx_word,

  input  logic              eg_status_valid,
  input  logic [11:0]       eg_ack_seq,
  input  logic [3:0]        eg_nak_count,
  input  logic [15:0]       eg_credit_limit,
  input  logic [7:0]        ret_ack_seq,
  input  logic [3:0]        ret_nak_count,

  // queues: 0, 1 port lines, 2 completion lines (bit 64 port), 3, 4 control
  input  logic [64:0]       queue_head [5],
  input  logic [4:0]        queue_head_valid,
  input  logic [4:0]        queue_next_valid,
  input  logic [4:0]        queue_arriving,
  output logic [4:0]        queue_pop,
  output logic              queue_flush = 1'b0,

  output logic [31:0]       accepted [4],
  output logic [8*32-1:0]   stats
);
  localparam int QUEUE_COUNT = 5;
  localparam int MAX_WORDS   = 72;
  localparam int RECORDS     = 1 << RECORD_BITS;
  localparam logic [11:0] ROOM_LIMIT   = 12'(REPLAY_WORDS - MAX_WORDS - 4);
  localparam logic [11:0] LAST_ADDRESS = 12'(REPLAY_WORDS - 1);

  typedef enum logic [1:0] {WORD_IDLE, WORD_NEW, WORD_REPLAY, WORD_TRAILER} word_e;

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = crc32_byte(c, data[8*i +: 8]);
    return c;
  endfunction

  function automatic logic [31:0] crc32_half(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 4; i++) c = crc32_byte(c, data[8*i +: 8]);
    return c;
  endfunction

  // Compute CRC-32 with XOR matrices over the state and the data, so that
  // synthesis sees parity trees instead of a chain of bit steps. Row b of a
  // matrix, the terms of result bit b, is bits 64 b + 63 to 64 b.
  typedef logic [2047:0] matrix_t;

  function automatic matrix_t crc_matrix(input bit state_columns, input int bytes);
    matrix_t m;
    logic [31:0] column;
    m = '0;
    for (int i = 0; i < 64; i++) begin
      if (state_columns && i < 32) column = (bytes == 8) ? crc32_word(32'(1) << i, 64'd0)
                                                         : crc32_half(32'(1) << i, 32'd0);
      else if (!state_columns && i < 8 * bytes) column = (bytes == 8) ? crc32_word(32'd0, 64'(1) << i)
                                                                      : crc32_half(32'd0, 32'(1) << i);
      else column = '0;
      for (int b = 0; b < 32; b++) m[64*b + i] = column[b];
    end
    return m;
  endfunction

  function automatic logic [31:0] apply(input matrix_t m, input logic [63:0] v);
    logic [31:0] r;
    for (int b = 0; b < 32; b++) r[b] = ^(v & m[64*b +: 64]);
    return r;
  endfunction

  // keep the selected columns of a matrix
  function automatic matrix_t mask_columns(input matrix_t m, input logic [63:0] select);
    matrix_t r;
    for (int b = 0; b < 32; b++) r[64*b +: 64] = m[64*b +: 64] & select;
    return r;
  endfunction

  // multiply two matrices, the inner one applied first
  function automatic matrix_t crc_product(input matrix_t outer, input matrix_t inner);
    matrix_t m;
    m = '0;
    for (int b = 0; b < 32; b++)
      for (int i = 0; i < 64; i++)
        for (int k = 0; k < 32; k++) m[64*b + i] = m[64*b + i] ^ (outer[64*b + k] & inner[64*k + i]);
    return m;
  endfunction

  localparam matrix_t WORD_STATE = crc_matrix(1'b1, 8);
  localparam matrix_t WORD_DATA  = crc_matrix(1'b0, 8);
  localparam matrix_t HALF_STATE = crc_matrix(1'b1, 4);
  localparam matrix_t HALF_DATA  = crc_matrix(1'b0, 4);
  localparam matrix_t FOLD_STATE = crc_product(HALF_STATE, WORD_STATE);
  localparam matrix_t FOLD_DATA  = crc_product(HALF_STATE, WORD_DATA);

  function automatic logic [2:0] queue_number(input logic [4:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int q = 0; q < 5; q++) if (one_hot[q]) number = 3'(q);
    return number;
  endfunction

  function automatic logic [11:0] next_address(input logic [11:0] a);
    return (a == LAST_ADDRESS) ? 12'd0 : a + 12'd1;
  endfunction

  function automatic logic below_64(input logic [11:0] value);
    return 6'(value >> 6) == 6'd0;
  endfunction

  function automatic logic negative(input logic [7:0] value);
    return 1'(value >> 7);
  endfunction

  // sample the sideband and the status
  logic        train_sync;
  logic        status_seen = 1'b0;
  logic [11:0] ack_value = 12'hFFF;
  logic [3:0]  nak_value = '0;
  logic [15:0] credit_limit = '0;
  logic [7:0]  ret_ack = '0;
  logic [3:0]  ret_nak = '0;

  rxp_sync train_synchronizer (.clk(clk), .d(train_request), .q(train_sync));

  always_ff @(posedge clk) begin
    ret_ack <= ret_ack_seq;
    ret_nak <= ret_nak_count;
    if (eg_status_valid) begin
      status_seen  <= 1'b1;
      ack_value    <= eg_ack_seq;
      nak_value    <= eg_nak_count;
      credit_limit <= eg_credit_limit;
    end
  end

  // training pattern period
  logic [1:0] train_phase = '0;
  logic       pattern_active = 1'b0;
  logic       abort = 1'b0;

  // Register the pattern flag and the abort to keep their wide fan-out off
  // the sideband. The words that are still in the output pipeline when an
  // abort begins are turned into idle words behind the replay buffer write,
  // so none of them reaches the lanes after a reset of two cycles or more,
  // or after a training.
  always_ff @(posedge clk) begin
    abort          <= rst || pattern_active;
    pattern_active <= train_sync || (pattern_active ? train_phase + 2'd1 : train_phase) != 2'd0;
    if (pattern_active) train_phase <= train_phase + 2'd1;
  end

  // cumulative state, kept through every reset
  logic [11:0] next_seq = '0;
  logic [11:0] last_closed = 12'hFFF;
  logic [11:0] freed_seq = 12'hFFF;
  logic [11:0] oldest_seq = '0;
  logic [15:0] frames_sent = '0;
  logic [11:0] write_address = '0;
  logic [11:0] tail_address = '0;
  logic [3:0]  nak_seen = '0;
  logic [3:0][31:0] accepted_count = '0;
  logic [7:0][31:0] stat = '0;

  // packet and frame state
  logic        mode_new = 1'b0;
  logic        mode_replay = 1'b0;
  logic        mode_idle;
  logic        replay_first_ready;
  logic        rewind = 1'b0;
  logic        in_frame = 1'b0;
  logic [4:0]  current_queue = '0;
  logic [4:0]  frame_pop = '0;
  logic [3:0]  word_index = '0;
  logic        word_last = 1'b0;
  logic [1:0]  current_stream = '0;
  logic        current_counted = 1'b0;
  logic [3:0]  packet_frames = '0;
  logic [6:0]  packet_words = '0;
  logic [3:0][3:0] stream_frames = '0;
  logic [11:0] frame_address = '0;

  // arbitration state
  logic [4:0]  grant = '0;
  logic        grant_control = 1'b0;
  logic [2:0]  last_turn = 3'b100;
  logic        packer_control_last = 1'b1;
  logic        start = 1'b0;
  logic [1:0]  started_last = '0;
  logic [15:0] credit_room = '0;
  logic [4:1]  credit_at_least = '0;
  logic        credit_held = 1'b0;
  logic [11:0] used_words = '0;
  logic        room_ok = 1'b0;
  logic        records_ok = 1'b0;

  // replay state
  logic        replay_pending = 1'b0;
  logic        replay_in_packet = 1'b0;
  logic        replay_trailer_due = 1'b0;
  logic [11:0] replay_seq = '0;
  logic [11:0] replay_end = '0;
  logic        replay_at_end = 1'b0;
  logic        replay_restart;
  logic        replay_left;
  logic        replay_step;
  logic        replay_counted = 1'b0;
  logic [9:0]  replay_timer = '0;
  logic        timer_at_limit = 1'b0;
  logic        timer_hold;
  logic        timer_expired;

  // control-only state
  logic [5:0]  quiet_count = '0;
  logic [7:0]  keepalive_count = '0;
  logic [7:0]  sent_ret_ack = '0;
  logic [3:0]  sent_ret_nak = '0;
  logic        control_due = 1'b0;

  // acknowledgement walk
  logic        walk_phase = 1'b0;
  logic [1:0]  walk_settle = '0;
  logic        walk_ready = 1'b0;
  logic        outstanding = 1'b0;
  logic        replay_ready = 1'b0;
  logic [22:0] walk_record = '0;
  logic        walk_due;
  logic        walk_step;
  logic [11:0] outstanding_count = '0;
  logic [11:0] ack_offset = '0;

  // skip of acknowledged packets during a replay
  logic        skip_due = 1'b0;
  logic        skip_now;
  logic        skip_to_end = 1'b0;
  logic [11:0] skip_seq = '0;
  logic [11:0] skip_address = '0;
  logic [11:0] restart_address = '0;

  // take an acknowledgement only inside the window of closed packets
  assign walk_due  = ack_offset != '0 && ack_offset <= outstanding_count;
  assign walk_step = !walk_phase && walk_settle == '0 && !rst && walk_ready;

  // replay fetch side
  logic [64:0] replay_head;
  logic        replay_head_valid;
  logic        unused_replay_next;
  logic        replay_space;
  logic        replay_space_for_two;
  logic        fetch_active = 1'b0;
  logic [11:0] fetch_seq = '0;
  logic [11:0] fetch_end = '0;
  logic        fetch_at_end = 1'b0;
  logic [11:0] fetch_address = '0;
  logic [6:0]  fetch_left = '0;
  logic        fetch_empty = 1'b1;
  logic        fetch_final = 1'b0;
  logic        fetch = 1'b0;
  logic        fetch_more;
  logic [63:0] replay_data;
  logic [1:0][2:0] replay_row = '0;
  logic [1:0]  replay_read = '0;
  logic [1:0]  replay_last = '0;
  logic        replay_data_valid;
  logic        replay_data_last;

  // memories
  logic [22:0] record_table [RECORDS];
  logic [7:0]  length_table [RECORDS];
  logic [11:0] next_start_table [RECORDS];

  // decisions of this cycle
  logic        do_frame_word;
  logic        do_close;
  logic        do_abort_close;
  logic        do_control_only;
  logic        do_replay_begin;
  logic        do_replay_skip;
  logic        do_replay_first;
  logic        do_replay_word;
  logic        do_replay_trailer;
  logic        do_trailer;
  logic        replay_flush = 1'b0;
  word_e       pick_kind = WORD_IDLE;
  logic        flush_starts_fetch = 1'b0;

  // The start register carries every condition of a frame start, decided in
  // the cycle before. A replay that falls due in that cycle waits for the
  // packet that the start opens to close.
  always_comb begin
    do_frame_word     = 1'b0;
    do_close          = 1'b0;
    do_control_only   = 1'b0;
    do_replay_begin   = 1'b0;
    do_replay_skip    = 1'b0;
    do_replay_first   = 1'b0;
    do_replay_word    = 1'b0;
    do_replay_trailer = 1'b0;
    if (!abort && mode_new) begin
      if (in_frame) do_frame_word = 1'b1;
      else if (!start) do_close = 1'b1;
    end
    if (!abort && mode_replay) begin
      if (replay_in_packet) do_replay_word = 1'b1;
      else if (replay_trailer_due) do_replay_trailer = 1'b1;
      else if (replay_ready) do_replay_begin = 1'b1;
      else if (replay_first_ready) do_replay_first = 1'b1;
      if (!replay_in_packet && !replay_trailer_due) do_replay_skip = skip_now;
    end
    if (!abort && mode_idle) begin
      if (replay_ready && !start) do_replay_begin = 1'b1;
      else if (!start && control_due && pick_kind != WORD_TRAILER) do_control_only = 1'b1;
    end
  end

  assign mode_idle          = !mode_new && !mode_replay;
  assign replay_first_ready = !replay_ready && !skip_now && replay_head_valid && !replay_flush;

  assign do_abort_close = abort && mode_new && packet_words != '0;
  assign do_trailer     = do_close || do_replay_trailer || do_control_only;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++)
      queue_pop[q] = (frame_pop[q] && !abort) || (start && grant[q]);
  end
  // Flush the queues a cycle after the abort, to keep their fan-out off the
  // abort itself. No frame starts before the flush has ended.
  always_ff @(posedge clk) begin
    queue_flush <= abort;
  end

  // choose the next frame
  // Port 0 lines, port 1 lines and control take one frame per turn, and a
  // completion line is granted only when none of them has a frame waiting.
  // A queue that may be popped in this cycle must hold a second frame
  // header behind its head to be granted for the next cycle. A line frame
  // that starts in this cycle is left out of that check, because no frame
  // can start in the next one. The grant, the current queue and the turns
  // are one-hot to keep this logic shallow.
  logic [4:0]            strict;
  (* keep *) logic [4:0] available;
  logic                  control_available;
  logic                  turn_waiting;
  logic [2:0]            pointer;
  logic                  control_pointer;
  logic                  pick_packer;
  (* keep *) logic [2:0] turn_win;
  logic [4:0]            grant_next;
  (* keep *) logic       grant_any;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      strict[q]    = (q < 3) ? frame_pop[q] : start && grant[q];
      available[q] = strict[q] ? (queue_next_valid[q] || (queue_head_valid[q] && queue_arriving[q]))
                               : (queue_head_valid[q] || queue_arriving[q]);
    end
    control_available = available[3] || available[4];

    // alternate the two control queues inside the control turn
    control_pointer = (start && (grant[3] || grant[4])) ? grant[3] : packer_control_last;
    pick_packer     = available[3] && !(available[4] && control_pointer);

    // take the first waiting turn after the last one served
    pointer     = (start && !grant[2]) ? {grant[3] || grant[4], grant[1], grant[0]} : last_turn;
    turn_win[0] = available[0] && (pointer[2] || (pointer[1] && !control_available) ||
                                   (pointer[0] && !available[1] && !control_available));
    turn_win[1] = available[1] && (pointer[0] || (pointer[2] && !available[0]) ||
                                   (pointer[1] && !control_available && !available[0]));
    turn_win[2] = control_available && (pointer[1] || (pointer[0] && !available[1]) ||
                                        (pointer[2] && !available[0] && !available[1]));

    turn_waiting = available[0] || available[1] || control_available;
    grant_next   = {turn_win[2] && !pick_packer, turn_win[2] && pick_packer, available[2] && !turn_waiting,
                    turn_win[1:0]};
    grant_any    = turn_waiting || available[2];
  end

  // decide the next frame start a cycle ahead
  // The conditions other than the grant are kept apart from the arbiter, so
  // that the mapper joins the two only in the last LUT.
  // Credit is judged on the count of three cycles ago, less the starts made
  // since. The room and record checks see the state of two cycles ago, and
  // ROOM_LIMIT and the record margin cover what can be written or closed
  // meanwhile. A replay trigger of this cycle is not seen until the next.
  logic            abort_next;
  logic            in_frame_next;
  logic            credit_next;
  logic            start_next;
  logic            allowed_base;
  (* keep *) logic allowed_start;
  (* keep *) logic allowed_wait;

  assign abort_next    = rst || pattern_active;
  assign in_frame_next = !abort && ((start && grant[2:0] != '0) || (in_frame && !word_last));
  assign credit_next   = credit_at_least[3'd1 + 3'(start) + 3'(started_last[0]) + 3'(started_last[1])];

  // Work the conditions out for both values of the start register and pick
  // with it in the last LUT, because the start register sits with its
  // fan-out and is a long wire away from these terms.
  assign allowed_base  = !abort && !abort_next && !queue_flush && status_seen && !replay_pending &&
                         !(in_frame && !word_last);
  assign allowed_start = allowed_base && grant[2:0] == '0 && (mode_idle || mode_new) && packet_frames != 4'd7 &&
                         credit_at_least[3'd2 + 3'(started_last[0]) + 3'(started_last[1])];
  assign allowed_wait  = allowed_base && credit_at_least[3'd1 + 3'(started_last[0]) + 3'(started_last[1])] &&
                         ((mode_new && in_frame && packet_frames != 4'd8) ||
                          ((mode_idle || (mode_new && !in_frame)) && room_ok && records_ok));
  assign start_next    = grant_any && (start ? allowed_start : allowed_wait);

  // Register every head and the choice among them, because the heads are
  // read from distributed RAM spread over the unit and a wide select right
  // behind them misses the cycle.
  logic [63:0] head_word [6];
  logic [2:0]  pick_source = '0;
  logic [11:0] pick_address = '0;
  logic        pick_has_frames = 1'b0;
  logic        pick_control_only = 1'b0;
  logic [11:0] pick_seq = '0;
  logic [7:0]  pick_ret_ack = '0;
  logic [3:0]  pick_ret_nak = '0;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_COUNT; q++) head_word[q] <= queue_head[q][63:0];
    head_word[5]      <= replay_head[63:0];
    pick_source       <= mode_replay ? 3'd5 : queue_number(in_frame ? current_queue : grant);
    pick_address      <= write_address;
    pick_has_frames   <= do_close || do_replay_trailer;
    pick_control_only <= do_control_only;
    pick_seq          <= do_close ? next_seq : (do_replay_trailer ? replay_seq : last_closed);
    pick_ret_ack      <= ret_ack;
    pick_ret_nak      <= ret_nak;
    if (do_frame_word || start) pick_kind <= WORD_NEW;
    else if (do_replay_word || do_replay_first) pick_kind <= WORD_REPLAY;
    else if (do_trailer) pick_kind <= WORD_TRAILER;
    else pick_kind <= WORD_IDLE;
  end

  // second stage registers
  word_e       s1_kind = WORD_IDLE;
  logic [63:0] s1_word = '0;
  logic [11:0] s1_address = '0;
  logic        s1_has_frames = 1'b0;
  logic        s1_control_only = 1'b0;
  logic [11:0] s1_seq = '0;
  logic [7:0]  s1_ret_ack = '0;
  logic [3:0]  s1_ret_nak = '0;
  logic [31:0] crc = '1;
  logic [31:0] crc_fold = '0;
  logic [63:0] tx_register = '0;

  always_ff @(posedge clk) begin
    s1_word         <= head_word[pick_source];
    s1_address      <= pick_address;
    s1_has_frames   <= pick_has_frames;
    s1_control_only <= pick_control_only;
    s1_seq          <= pick_seq;
    s1_ret_ack      <= pick_ret_ack;
    s1_ret_nak      <= pick_ret_nak;
    s1_kind         <= pick_kind;
  end

  // split the data term of the CRC into four parts of 16 bits
  localparam int PARTS = 4;

  logic [31:0] trailer_low;
  word_e       s2_kind = WORD_IDLE;
  logic [63:0] s2_word = '0;
  logic        s2_has_frames = 1'b0;
  logic [31:0] s2_trailer_low = '0;
  logic [PARTS-1:0][31:0] s2_data_part = '0;
  logic [PARTS-1:0][31:0] s2_fold_part = '0;
  logic [PARTS-1:0][31:0] data_part;
  logic [PARTS-1:0][31:0] fold_part;

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam logic [63:0] SELECT = 64'hFFFF << (16 * k);

    rxp_egress_parity #(.MATRIX(mask_columns(WORD_DATA, SELECT)), .EXTRA(1'b0)) data_step (
      .value  (s1_word),
      .extra  (32'd0),
      .result (data_part[k])
    );

    rxp_egress_parity #(.MATRIX(mask_columns(FOLD_DATA, SELECT)), .EXTRA(1'b0)) fold_step (
      .value  (s1_word),
      .extra  (32'd0),
      .result (fold_part[k])
    );
  end

  assign trailer_low = {2'b00, s1_ret_nak, s1_ret_ack, s1_seq, 1'b0, s1_control_only, FRAME_TRAILER};

  always_ff @(posedge clk) begin
    if (abort) s2_kind <= WORD_IDLE;
    else s2_kind <= s1_kind;
    s2_word        <= s1_word;
    s2_has_frames  <= s1_has_frames;
    s2_trailer_low <= trailer_low;
    s2_data_part   <= data_part;
    s2_fold_part   <= fold_part;
  end

  // join the parts one stage ahead of the state loop
  logic [31:0] trailer_term;

  rxp_egress_parity #(.MATRIX(HALF_DATA), .EXTRA(1'b0)) trailer_step (
    .value  ({32'd0, s2_trailer_low}),
    .extra  (32'd0),
    .result (trailer_term)
  );

  word_e       s3_kind = WORD_IDLE;
  logic [63:0] s3_word = '0;
  logic        s3_has_frames = 1'b0;
  logic [31:0] s3_trailer_low = '0;
  logic [31:0] s3_data_term = '0;
  logic [31:0] s3_fold_term = '0;
  logic [31:0] s3_trailer_term = '0;

  always_ff @(posedge clk) begin
    if (abort) s3_kind <= WORD_IDLE;
    else s3_kind <= s2_kind;
    s3_word         <= s2_word;
    s3_has_frames   <= s2_has_frames;
    s3_trailer_low  <= s2_trailer_low;
    s3_data_term    <= s2_data_part[0] ^ s2_data_part[1] ^ s2_data_part[2] ^ s2_data_part[3];
    s3_fold_term    <= s2_fold_part[0] ^ s2_fold_part[1] ^ s2_fold_part[2] ^ s2_fold_part[3];
    s3_trailer_term <= trailer_term;
  end

  // advance the CRC state
  // Every word that is not a frame word resets the state, so the first word
  // of a link packet always starts from all ones. The state is kept a second
  // time, already advanced over four zero bytes (crc_fold), so that the
  // trailer needs no parity tree behind the loop.
  logic [31:0] crc_next;
  logic [31:0] crc_fold_next;

  rxp_egress_parity #(.MATRIX(WORD_STATE)) crc_step (
    .value  ({32'd0, crc}),
    .extra  (s3_data_term),
    .result (crc_next)
  );

  rxp_egress_parity #(.MATRIX(FOLD_STATE)) fold_step (
    .value  ({32'd0, crc}),
    .extra  (s3_fold_term),
    .result (crc_fold_next)
  );

  // form the trailer and the output word
  localparam logic [31:0] EMPTY_FOLD = apply(HALF_STATE, {32'd0, 32'hFFFF_FFFF});

  logic [31:0] trailer_crc;
  logic [63:0] s3_output;

  assign trailer_crc = ~((s3_has_frames ? crc_fold : EMPTY_FOLD) ^ s3_trailer_term);
  assign s3_output   = (s3_kind == WORD_TRAILER) ? {trailer_crc, s3_trailer_low}
                     : (s3_kind == WORD_IDLE) ? 64'd0 : s3_word;

  always_ff @(posedge clk) begin
    if (s3_kind == WORD_NEW || s3_kind == WORD_REPLAY) begin
      crc      <= crc_next;
      crc_fold <= crc_fold_next;
    end else begin
      crc      <= '1;
    end
    if (pattern_active) tx_register <= train_phase[1] ? 64'd0 : '1;
    else if (rst) tx_register <= '0;
    else tx_register <= s3_output;
  end

  assign tx_word = tx_register;

  // replay buffer, five rows of 512 words
  localparam int ROWS = REPLAY_WORDS / 512;

  logic [71:0] row_data [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    rxp_egress_ebr row (
      .wr_clk     (clk),
      .wr_enable  (s1_kind == WORD_NEW && s1_address[11:9] == 3'(r)),
      .wr_address (s1_address[8:0]),
      .wr_data    ({8'd0, s1_word}),
      .rd_clk     (clk),
      .rd_address (fetch_address[8:0]),
      .rd_data    (row_data[r])
    );
  end

  assign replay_data       = row_data[replay_row[1]][63:0];
  assign replay_data_valid = replay_read[1];
  assign replay_data_last  = replay_last[1];

  // Keep a record of each closed link packet, written a cycle after the
  // close. No replay begins in that cycle and no acknowledgement can yet
  // cover the packet, so nothing reads the record before it is written. The
  // length table also flags a packet of one word for the fetch. The address
  // after the packet, where the next one starts, is the write address at the
  // close, or the start of the frame that a cut gives back.
  logic                   record_write = 1'b0;
  logic [RECORD_BITS-1:0] record_index = '0;
  logic [22:0]            record_value = '0;
  logic [11:0]            record_next_start = '0;

  always_ff @(posedge clk) begin
    record_write      <= do_close || do_abort_close;
    record_index      <= next_seq[RECORD_BITS-1:0];
    record_value      <= {packet_words, stream_frames[3], stream_frames[2], stream_frames[1], stream_frames[0]};
    record_next_start <= (abort && rewind) ? frame_address : write_address;
    if (record_write) begin
      record_table[record_index]     <= record_value;
      length_table[record_index]     <= {record_value[22:16] == 7'd1, record_value[22:16]};
      next_start_table[record_index] <= record_next_start;
    end
  end

  // sequence, frames and credit

  // register the used-word count, the room check follows a cycle later
  always_ff @(posedge clk) begin
    used_words <= (write_address >= tail_address) ? write_address - tail_address
                                                  : write_address + 12'(REPLAY_WORDS) - tail_address;
    room_ok    <= used_words <= ROOM_LIMIT;
    records_ok <= outstanding_count < 12'(RECORDS - 3);
  end

  always_ff @(posedge clk) begin
    start        <= start_next;
    frame_pop    <= in_frame_next ? (start ? grant : current_queue) : '0;
    started_last <= {started_last[0], start};
    credit_room  <= credit_limit - frames_sent;
    for (int k = 1; k <= 4; k++)
      credit_at_least[k] <= !credit_room[15] && credit_room >= 16'(k);
    credit_held  <= !abort && !abort_next && grant_any && !credit_next && !in_frame_next && !mode_replay;
    grant        <= grant_next;

    // keep a copy of the control grant for the packet state, placed apart from the start logic
    grant_control <= turn_win[2];

    if (start) last_turn <= pointer;
    if (start && (grant[3] || grant[4])) packer_control_last <= grant[3];

    if (start) begin
      frames_sent    <= frames_sent + 16'd1;
      packet_frames  <= packet_frames + 4'd1;
      current_queue  <= grant;
      frame_address  <= write_address;
      current_counted <= !grant_control;
      current_stream <= grant[2] ? {1'b1, queue_head[2][64]} : {1'b0, grant[1]};
      if (!grant_control) begin
        in_frame   <= 1'b1;
        word_index <= 4'd1;
      end else begin
        packet_words <= packet_words + 7'd1;
      end
    end

    if (do_frame_word) begin
      if (word_last) begin
        in_frame     <= 1'b0;
        packet_words <= packet_words + 7'd9;
        if (current_counted)
          stream_frames[current_stream] <= stream_frames[current_stream] + 4'd1;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end

    // flag the eighth word of a frame a cycle ahead, for the decisions that wait on it
    if (do_frame_word && !word_last) word_last <= word_index == 4'd7;
    else if (start && grant[2:0] != '0) word_last <= 1'b0;

    // advance the replay buffer write address, an abort below rewinds it
    if (start || in_frame) write_address <= next_address(write_address);

    if (do_close || do_abort_close) begin
      next_seq    <= next_seq + 12'd1;
      last_closed <= next_seq;
    end

    // clear the packet on a close or an abort, an abort keeps only whole frames
    if (do_close || abort) begin
      packet_frames <= '0;
      packet_words  <= '0;
      stream_frames <= '0;
    end

    // A partial frame is rewound in its FIFO, so its credit and replay
    // buffer words are returned here.
    if (abort) begin
      if (rewind) begin
        frames_sent   <= frames_sent - 16'd1;
        write_address <= frame_address;
      end
      in_frame <= 1'b0;
    end

    // move between new packets, replay and idle
    // The rewind of a frame cut by an abort is flagged a cycle ahead.
    mode_new    <= !abort && (start || (mode_new && in_frame));
    rewind      <= abort_next && !abort && (start ? grant[2:0] != '0 : in_frame && !word_last);
    mode_replay <= !abort && ((mode_replay && (replay_in_packet ||
                                               (replay_trailer_due ? !replay_at_end
                                                                   : !(replay_ready || skip_now) || replay_left))) ||
                              (mode_idle && !start && replay_ready && replay_left));

    // go back N
    // The packet flags are written flat from the registers, because the
    // decisions above them leave too little of the cycle. A replayed packet
    // ends where its last word carries bit 64.
    replay_in_packet   <= !abort && mode_replay && !replay_head[64] &&
                          (replay_in_packet || (replay_first_ready && !replay_trailer_due));
    replay_trailer_due <= !abort && mode_replay && replay_head[64] &&
                          (replay_in_packet || (replay_first_ready && !replay_trailer_due));

    // The replayed sequence number moves at least two cycles before the
    // next trailer, so its end compare is registered.
    replay_at_end <= replay_seq == replay_end;

    // restart at the first packet that the ACK leaves, or at the oldest
    if (replay_restart) begin
      replay_seq      <= skip_now ? skip_seq : oldest_seq;
      replay_end      <= last_closed;
      restart_address <= skip_now ? skip_address : tail_address;
    end else if (replay_step) begin
      replay_seq <= replay_seq + 12'd1;
    end
  end

  // The pointer follows the oldest packet outside a replay and is loaded at
  // a begin or a skip without the abort term, to keep the abort fan-out off
  // its enable. An abort ends the replay, so such a load is never used.
  assign replay_step    = !replay_in_packet && replay_trailer_due;
  assign replay_restart = !mode_replay || (!replay_in_packet && !replay_trailer_due && (replay_ready || skip_now));
  assign replay_left    = skip_now ? !skip_to_end : outstanding;

  // skip the packets that an ACK covers
  // At a packet boundary the pointer jumps past every packet that the ACK
  // covers, without waiting for the walk, and a packet already begun is
  // finished because the bridge must see whole link packets. The start of
  // the first packet left is kept under the number of the packet before it,
  // so the ACK value reads it directly. The compare is registered, so a
  // packet can still begin in the cycle in which the ACK is taken, and it
  // is not used in the cycle after a restart, when it saw the old pointer.
  // Inside the window of 64 records, 8 bits of the pointer are enough.
  assign skip_now = skip_due && !replay_flush;

  always_ff @(posedge clk) begin
    skip_due     <= !(replay_step ? negative(ack_value[7:0] + ~replay_seq[7:0])
                                  : negative(ack_value[7:0] - replay_seq[7:0])) &&
                    below_64(replay_end - ack_value);
    skip_to_end  <= ack_value == replay_end;
    skip_seq     <= ack_value + 12'd1;
    skip_address <= next_start_table[ack_value[RECORD_BITS-1:0]];
  end

  // replay triggers
  // The last count of the timer is flagged a cycle ahead.
  assign timer_hold    = abort || mode_replay || !outstanding || walk_phase;
  assign timer_expired = !timer_hold && timer_at_limit;

  always_ff @(posedge clk) begin
    if (timer_hold || timer_expired) replay_timer <= '0;
    else replay_timer <= replay_timer + 10'd1;
    timer_at_limit <= !timer_hold && !timer_expired && replay_timer == 10'(REPLAY_TIMEOUT - 2);

    if (nak_value != nak_seen) nak_seen <= nak_value;

    // A training or a reset triggers no replay of its own. The NAK or the
    // timer recovers the cut packet, and a replay here would only resend
    // packets that the bridge already holds.
    if (timer_expired || nak_value != nak_seen) replay_pending <= 1'b1;
    else if (do_replay_begin) replay_pending <= 1'b0;
  end

  // fetch replayed words
  // The fetch side restarts a cycle after a replay begins or an abort, from
  // a registered flush. The window it reads cannot move in that cycle, and
  // the first replayed word waits for the flush. Each fetch is decided a
  // cycle ahead, as in the line FIFOs. A packet holds at least one word, so
  // a length load is always followed by a fetch. A fetch in the cycle of a
  // flush moves no pointer and is dropped on its return.
  assign fetch_more = fetch_active && (fetch_empty || !(fetch && fetch_final));

  always_ff @(posedge clk) begin
    replay_flush       <= abort || do_replay_begin || do_replay_skip;
    flush_starts_fetch <= (do_replay_begin || do_replay_skip) && replay_left;
    replay_counted     <= do_replay_begin && outstanding;
    fetch              <= !replay_flush && fetch_more && (fetch ? replay_space_for_two : replay_space);
    fetch_at_end       <= fetch_seq == fetch_end;
    replay_read        <= {replay_read[0] && !replay_flush, fetch && !replay_flush};
    replay_last        <= {replay_last[0], fetch_final};
    replay_row         <= {replay_row[0], fetch_address[11:9]};
    if (replay_flush) begin
      fetch_active  <= flush_starts_fetch;
      fetch_seq     <= replay_seq;
      fetch_end     <= last_closed;
      fetch_address <= restart_address;
      fetch_left    <= '0;
      fetch_empty   <= 1'b1;
      fetch_final   <= 1'b0;
    end else if (fetch_active) begin
      if (fetch_empty) begin
        {fetch_final, fetch_left} <= length_table[fetch_seq[RECORD_BITS-1:0]];
        fetch_empty <= 1'b0;
      end else if (fetch) begin
        fetch_address <= next_address(fetch_address);
        fetch_left    <= fetch_left - 7'd1;
        fetch_empty   <= fetch_final;
        fetch_final   <= fetch_left == 7'd2;
        if (fetch_final) begin
          if (fetch_at_end) fetch_active <= 1'b0;
          else fetch_seq <= fetch_seq + 12'd1;
        end
      end
    end
  end

  rxp_egress_prefetch #(.WIDTH(65), .DEPTH_LOG2(3)) replay_prefetch (
    .clk           (clk),
    .flush         (replay_flush),
    .reserve       (fetch),
    .push          (replay_data_valid),
    .push_data     ({replay_data_last, replay_data}),
    .pop           (do_replay_first || do_replay_word),
    .space         (replay_space),
    .space_for_two (replay_space_for_two),
    .head          (replay_head),
    .head_valid    (replay_head_valid),
    .next_valid    (unused_replay_next)
  );

  // register the window differences
  always_ff @(posedge clk) begin
    outstanding       <= last_closed != freed_seq;
    outstanding_count <= last_closed - freed_seq;
    ack_offset        <= ack_value - freed_seq;
  end

  // A replay begins only while the walk is idle and no packet closed in the
  // cycle before, so the registered outstanding flag is exact there. The
  // readiness is registered too, and a trigger shows in it a cycle late.
  always_ff @(posedge clk) begin
    replay_ready <= replay_pending && !do_replay_begin && !do_close && !do_abort_close &&
                    !walk_phase && walk_settle == '0 && !walk_ready;
  end

  // free acknowledged packets and count their frames
  logic [11:0] tail_sum = '0;

  // The window check runs two stages behind the freed sequence number, so
  // the walk waits two cycles after each step, and the tail address moves
  // in the first of them. A replay that begins in the cycle in which an
  // acknowledgement is taken starts at a covered packet, and the skip moves
  // it on before its first word is sent.
  always_ff @(posedge clk) begin
    walk_ready  <= walk_due;
    walk_settle <= {walk_settle[0], walk_phase};
    if (walk_step) begin
      walk_record <= record_table[oldest_seq[RECORD_BITS-1:0]];
      walk_phase  <= 1'b1;
    end else if (walk_phase) begin
      walk_phase   <= 1'b0;
      freed_seq    <= oldest_seq;
      oldest_seq   <= oldest_seq + 12'd1;
      tail_sum     <= tail_address + 12'(walk_record[22:16]);
      for (int s = 0; s < 4; s++)
        accepted_count[s] <= accepted_count[s] + 32'(walk_record[4*s +: 4]);
    end
    if (walk_settle[0])
      tail_address <= (tail_sum >= 12'(REPLAY_WORDS)) ? tail_sum - 12'(REPLAY_WORDS) : tail_sum;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) accepted[s] = accepted_count[s];
  end

  // control-only packets
  // The trailers are taken from the pick stage, a cycle after the decision,
  // and a trailer there holds back the next control-only packet until the
  // values it carried are recorded.
  logic pick_trailer;

  assign pick_trailer = pick_kind == WORD_TRAILER;

  always_ff @(posedge clk) begin
    if (pick_kind == WORD_NEW || pick_kind == WORD_REPLAY) quiet_count <= '0;
    else if (quiet_count != 6'(QUIET_CYCLES)) quiet_count <= quiet_count + 6'd1;

    if (pick_trailer) keepalive_count <= '0;
    else if (keepalive_count != 8'(KEEPALIVE)) keepalive_count <= keepalive_count + 8'd1;

    if (pick_trailer) begin
      sent_ret_ack <= pick_ret_ack;
      sent_ret_nak <= pick_ret_nak;
    end

    // resend the return acknowledgement soon after a training or a reset
    if (abort) sent_ret_ack <= ~ret_ack;

    control_due <= !pick_trailer && !abort &&
                   (((ret_ack != sent_ret_ack || ret_nak != sent_ret_nak) && quiet_count == 6'(QUIET_CYCLES))
                    || keepalive_count == 8'(KEEPALIVE));
  end

  // statistics
  // The idle count adds its step a cycle late, which keeps the reset copy off
  // the enables of its 32 flops.
  logic [3:0] nak_step;
  logic       idle_step = 1'b0;

  assign nak_step = nak_value - nak_seen;

  // count replay time-outs a cycle late, to keep the counter's enable off the replay request
  logic timer_fired = 1'b0;

  always_ff @(posedge clk) begin
    idle_step <= !pattern_active && !rst && s3_kind == WORD_IDLE;
    timer_fired <= timer_expired;
    if (record_write) stat[0] <= stat[0] + 32'd1;
    if (start) stat[1] <= stat[1] + 32'd1;
    else if (rewind) stat[1] <= stat[1] - 32'd1;
    if (replay_counted) stat[2] <= stat[2] + 32'd1;
    if (nak_value != nak_seen) stat[3] <= stat[3] + 32'(nak_step);
    if (timer_fired) stat[4] <= stat[4] + 32'd1;
    if (pick_control_only) stat[5] <= stat[5] + 32'd1;
    if (credit_held) stat[6] <= stat[6] + 32'd1;
    if (idle_step) stat[7] <= stat[7] + 32'd1;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) stats[32*i +: 32] = stat[i];
  end
endmodule
