// Ingress link

module rxp_ingress_link
  import rxp_pkg::*;
#(
  parameter int PORT = 0
) (
  // link clock domain
  input  logic                    clk_link,
  input  logic                    rst_link,
  input  logic [31:0]             lane_bits,      // lane l slot t at bit 4*l+t
  output logic [7:0]              delay_load_n,
  output logic [7:0]              delay_move,
  output logic [7:0]              delay_direction,
  input  logic [7:0]              delay_cflag,
  output logic                    link_ready,
  output logic                    pause,
  output logic                    lost_framing,
  output logic [8*32-1:0]         stats,
  output logic [8*29-1:0]         lane_record,
  output logic [10:0]             link_record,
  output logic                    record_request,
  input  logic                    record_acknowledge,   // toggle from the control domain

  // packer clock domain
  input  logic                    clk_pk,
  input  logic                    rst_pk,
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [QUEUE_BITS-1:0]   desc_queue,
  output logic [LENGTH_BITS-1:0]  desc_length,
  output logic [HASH_BITS-1:0]    desc_hash,
  output logic                    data_valid,
  input  logic                    data_ready,
  output logic [63:0]             data_word
);
  function automatic logic [7:0] header_crc(input logic [23:0] data);
    logic [7:0] c;
    c = 8'hFF;
    for (int b = 0; b < 3; b++) c = crc8_byte(c, data[8*b +: 8]);
    return c;
  endfunction

  // training and lane alignment
  logic        traffic;
  logic [31:0] aligned_word;
  logic        trained;
  logic        pattern_error;
  logic        lost = 1'b0;

  rxp_lane_align #(.LANES(8)) align (
    .clk(clk_link), .rst(rst_link), .lane_bits,
    .delay_load_n, .delay_move, .delay_direction, .delay_cflag,
    .halt(lost), .link_ready, .trained, .traffic, .word(aligned_word), .pattern_error,
    .lane_record, .link_record, .record_request, .record_acknowledge
  );

  // classify each word two stages ahead of the framer
  logic        early_valid = 1'b0;
  logic [31:0] early_word = '0;
  logic        early_idle = 1'b0;
  logic        early_start = 1'b0;
  logic        early_hashed = 1'b0;
  logic [7:0]  early_crc = '0;
  logic        early_length_good = 1'b0;
  logic [31:0] early_term_low = '0;
  logic [31:0] early_term_high = '0;
  logic [31:0] term_low;
  logic [31:0] term_high;

  // split the CRC-32 step, the data term is computed ahead in two halves
  rxp_crc32_step low_step (.state({16'd0, aligned_word[15:0]}), .term(32'd0), .next(term_low));
  rxp_crc32_step high_step (.state({aligned_word[31:16], 16'd0}), .term(32'd0), .next(term_high));

  always_ff @(posedge clk_link) begin
    early_valid       <= traffic && !rst_link;
    early_word        <= aligned_word;
    early_idle        <= aligned_word == INGRESS_IDLE;
    early_start       <= aligned_word == INGRESS_START || aligned_word == INGRESS_START_HASH;
    early_hashed      <= aligned_word == INGRESS_START_HASH;
    early_crc         <= header_crc(aligned_word[23:0]);
    early_length_good <= aligned_word[23:10] >= LENGTH_BITS'(MIN_PACKET) &&
                         aligned_word[23:10] <= LENGTH_BITS'(MAX_PACKET);
    early_term_low    <= term_low;
    early_term_high   <= term_high;
  end

  logic        word_valid = 1'b0;
  logic [31:0] link_word = '0;
  logic        word_idle = 1'b0;
  logic        word_start = 1'b0;
  logic        word_hashed = 1'b0;
  logic        header_good = 1'b0;
  logic [31:0] word_term = '0;

  always_ff @(posedge clk_link) begin
    word_valid  <= early_valid && !rst_link;
    link_word   <= early_word;
    word_idle   <= early_idle;
    word_start  <= early_start;
    word_hashed <= early_hashed;
    header_good <= early_crc == early_word[31:24] && early_length_good;
    word_term   <= early_term_low ^ early_term_high;
  end

  // framing
  typedef enum logic [2:0] {F_IDLE, F_HEADER, F_HASH, F_PAYLOAD, F_CRC, F_LOST} frame_state_e;

  frame_state_e           frame_state = F_IDLE;
  logic [11:0]            words_left = '0;
  logic                   upper_half = 1'b0;
  logic [31:0]            lower_word = '0;
  logic [31:0]            payload_crc = '1;
  logic                   overflow = 1'b0;
  logic [QUEUE_BITS-1:0]  packet_queue = '0;
  logic [LENGTH_BITS-1:0] packet_length = '0;
  logic                   packet_hashed = 1'b0;
  logic [HASH_BITS-1:0]   packet_hash = '0;
  logic                   last_word = 1'b0;
  logic                   ending = 1'b0;
  logic                   ending_good = 1'b0;
  logic                   abandon = 1'b0;

  logic        data_full;
  logic        desc_full;
  logic        write_valid;
  logic [63:0] write_data;
  logic        commit;
  logic        discard;
  logic [31:0] masked_word;
  logic        framing_error;
  logic        in_packet;

  assign in_packet = frame_state == F_HEADER || frame_state == F_HASH || frame_state == F_PAYLOAD ||
                     frame_state == F_CRC;

  // zero the bytes past the packet length in the last word
  always_comb begin
    masked_word = link_word;
    if (last_word)
      case (packet_length[1:0])
        2'd1:    masked_word = {24'd0, link_word[7:0]};
        2'd2:    masked_word = {16'd0, link_word[15:0]};
        2'd3:    masked_word = {8'd0, link_word[23:0]};
        default: masked_word = link_word;
      endcase
  end

  always_comb begin
    write_valid   = 1'b0;
    write_data    = upper_half ? {masked_word, lower_word} : {32'd0, masked_word};
    commit        = 1'b0;
    discard       = 1'b0;
    framing_error = 1'b0;

    if (word_valid && !rst_link)
      case (frame_state)
        F_IDLE:    framing_error = !word_idle && !word_start;
        F_HEADER:  framing_error = !header_good;
        F_PAYLOAD: write_valid   = (upper_half || last_word) && !overflow;
        default: ;
      endcase

    // decide on the packet in the cycle after its CRC word
    // A reset in that cycle discards it, and the cut-packet count takes it, because the framer
    // has already left the packet.
    if (ending && !rst_link) begin
      commit  = ending_good && !overflow && !desc_full;
      discard = !commit;
    end

    if (pattern_error && !rst_link) framing_error = 1'b1;
    if (abandon) discard = 1'b1;
  end

  always_ff @(posedge clk_link) begin
    ending      <= word_valid && !rst_link && !framing_error && frame_state == F_CRC;
    ending_good <= link_word == ~payload_crc;
    abandon     <= framing_error && in_packet;

    if (rst_link) begin
      frame_state <= F_IDLE;
      lost        <= 1'b0;
    end else if (framing_error) begin
      frame_state <= F_LOST;
      lost        <= 1'b1;
    end else if (word_valid) begin
      case (frame_state)
        F_IDLE:    if (word_start) frame_state <= F_HEADER;
        F_HEADER:  frame_state <= frame_state_e'(packet_hashed ? F_HASH : F_PAYLOAD);
        F_HASH:    frame_state <= F_PAYLOAD;
        F_PAYLOAD: if (last_word) frame_state <= F_CRC;
        F_CRC:     frame_state <= F_IDLE;
        default: ;
      endcase
    end
  end

  // load the packet fields, a framing error makes them unused
  always_ff @(posedge clk_link) begin
    if (word_valid && frame_state == F_IDLE)
      packet_hashed <= word_hashed;

    if (word_valid && frame_state == F_HEADER)
      packet_hash <= '0;
    if (word_valid && frame_state == F_HASH)
      packet_hash <= {1'b1, link_word};

    if (word_valid && frame_state == F_HEADER) begin
      packet_queue  <= link_word[9:0];
      packet_length <= link_word[23:10];
      words_left    <= 12'((link_word[23:10] + 14'd3) >> 2);
      upper_half    <= 1'b0;
      last_word     <= 1'b0;
      overflow      <= 1'b0;
    end

    if (word_valid && frame_state == F_PAYLOAD) begin
      lower_word <= link_word;
      upper_half <= !upper_half;
      words_left <= words_left - 12'd1;
      last_word  <= words_left == 12'd2;
      if (write_valid && data_full) overflow <= 1'b1;
    end
  end

  // payload CRC-32 over the hash word and the payload, restarted by every header
  logic [31:0] crc_next;

  rxp_crc32_step state_step (.state(payload_crc), .term(word_term), .next(crc_next));

  always_ff @(posedge clk_link) begin
    if (word_valid && frame_state == F_HEADER)
      payload_crc <= '1;
    else if (word_valid && (frame_state == F_HASH || frame_state == F_PAYLOAD))
      payload_crc <= crc_next;
  end

  assign lost_framing = lost;

  rxp_ingress_fifo fifo (
    .clk_link, .rst_link,
    .write_valid, .write_data, .commit,
    .commit_queue(packet_queue), .commit_length(packet_length), .commit_hash(packet_hash), .discard,
    .data_full, .desc_full, .pause,
    .clk_pk, .rst_pk,
    .desc_valid, .desc_ready, .desc_queue, .desc_length, .desc_hash,
    .data_valid, .data_ready, .data_word
  );

  // statistics, never reset
  logic [31:0] count_committed = '0;
  logic [31:0] count_crc_error = '0;
  logic [31:0] count_lost      = '0;
  logic [31:0] count_trained   = '0;
  logic [31:0] count_words     = '0;
  logic [31:0] count_overflow  = '0;
  logic [31:0] count_bytes     = '0;
  logic [31:0] count_aborted   = '0;

  // count from registered events, a count may lag its event by a cycle
  logic                   event_commit = 1'b0;
  logic [LENGTH_BITS-1:0] event_length = '0;
  logic                   event_crc_error = 1'b0;
  logic                   event_overflow = 1'b0;
  logic                   event_lost = 1'b0;
  logic                   event_word = 1'b0;
  logic                   event_abort = 1'b0;

  always_ff @(posedge clk_link) begin
    event_commit    <= commit;
    event_length    <= packet_length;
    event_crc_error <= ending && !rst_link && !ending_good;
    event_overflow  <= ending && !rst_link && ending_good && !commit;
    event_lost      <= framing_error && !lost && !rst_link;
    event_word      <= word_valid && !rst_link && !lost;
    event_abort     <= (in_packet && (rst_link || framing_error)) || (ending && rst_link);

    if (event_commit) begin
      count_committed <= count_committed + 32'd1;
      count_bytes     <= count_bytes + 32'(event_length);
    end
    if (event_crc_error) count_crc_error <= count_crc_error + 32'd1;
    if (event_overflow) count_overflow <= count_overflow + 32'd1;
    if (event_lost) count_lost <= count_lost + 32'd1;
    if (trained) count_trained <= count_trained + 32'd1;
    if (event_word) count_words <= count_words + 32'd1;
    if (event_abort) count_aborted <= count_aborted + 32'd1;
  end

  assign stats = {count_aborted, count_bytes, count_overflow, count_words,
                  count_trained, count_lost, count_crc_error, count_committed};
endmodule
