// Return-link receiver

module rxp_return_link
  import rxp_pkg::*;
(
  // return clock domain
  input  logic                    clk_link,
  input  logic                    rst_link,
  input  logic [7:0]              lane_bits,      // lane l slot t at bit 4*l+t
  output logic [1:0]              delay_load_n,
  output logic [1:0]              delay_move,
  output logic [1:0]              delay_direction,
  input  logic [1:0]              delay_cflag,
  output logic                    link_ready,
  output logic                    lost_framing,
  output logic [8*32-1:0]         stats,
  output logic [2*29-1:0]         lane_record,
  output logic [10:0]             link_record,
  output logic                    record_request,
  input  logic                    record_acknowledge,   // toggle from the control domain

  // packer clock domain, page posts per port
  input  logic                    clk_pk,
  input  logic                    rst_pk,
  output logic [1:0]              post_valid,
  input  logic [1:0]              post_ready,
  output logic [QUEUE_BITS-1:0]   post_queue [2],
  output logic [PFN_BITS-1:0]     post_pfn [2],

  // control clock domain, register requests
  input  logic                    clk_ctl,
  input  logic                    rst_ctl,
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic                    req_write,
  output logic [15:0]             req_addr,
  output logic [31:0]             req_data,
  output logic [7:0]              req_tag,

  // egress clock domain, link status and own acknowledgement
  input  logic                    clk_eg,
  input  logic                    rst_eg,
  output logic                    eg_status_valid,
  output logic [11:0]             eg_ack_seq,
  output logic [3:0]              eg_nak_count,
  output logic [15:0]             eg_credit_limit,
  output logic [7:0]              ret_ack_seq,
  output logic [3:0]              ret_nak_count
);
  localparam int POST_WIDTH    = PFN_BITS + QUEUE_BITS;
  localparam int REQUEST_WIDTH = 1 + 8 + 32 + 16;
  localparam int STATUS_WIDTH  = 1 + 16 + 4 + 12;

  // training and lane alignment
  logic       traffic;
  logic [7:0] link_byte;
  logic       trained;
  logic       pattern_error;
  logic       lost = 1'b0;

  rxp_lane_align #(.LANES(2)) align (
    .clk(clk_link), .rst(rst_link), .lane_bits,
    .delay_load_n, .delay_move, .delay_direction, .delay_cflag,
    .halt(lost), .link_ready, .trained, .traffic, .word(link_byte), .pattern_error,
    .lane_record, .link_record, .record_request, .record_acknowledge
  );

  // collect each 12-byte slot and check its CRC
  logic [3:0]  slot_byte = '0;
  logic [79:0] message = '0;
  logic [15:0] running_crc = '1;
  logic [7:0]  crc_low = '0;
  logic        slot_done = 1'b0;
  logic        slot_good = 1'b0;

  always_ff @(posedge clk_link) begin
    slot_done <= 1'b0;
    if (rst_link || lost) begin
      slot_byte <= '0;
    end else if (traffic) begin
      slot_byte <= (slot_byte == 4'd11) ? 4'd0 : slot_byte + 4'd1;
      if (slot_byte < 4'd10) begin
        message     <= {link_byte, message[79:8]};
        running_crc <= crc16_byte((slot_byte == 4'd0) ? 16'hFFFF : running_crc, link_byte);
      end
      if (slot_byte == 4'd10) crc_low <= link_byte;
      if (slot_byte == 4'd11) begin
        slot_done <= 1'b1;
        slot_good <= {link_byte, crc_low} == ~running_crc;
      end
    end
  end

  // sequencing state, never reset
  logic [7:0]  expected_seq = '0;
  logic [3:0]  nak_count = '0;
  logic        nak_episode = 1'b0;
  logic [11:0] status_ack = 12'hFFF;
  logic [3:0]  status_nak = '0;
  logic [15:0] status_credit = '0;
  logic        status_seen = 1'b0;

  // decode the message while its CRC bytes arrive, no push happens meanwhile
  logic [1:0]               post_room;
  logic                     request_room;
  logic [7:0]               message_type;
  logic [63:0]              payload;
  logic                     is_post = 1'b0;
  logic                     is_request = 1'b0;
  logic                     is_status = 1'b0;
  logic                     in_order = 1'b0;
  logic                     duplicate = 1'b0;
  logic                     to_port = 1'b0;
  logic                     room = 1'b0;
  logic                     acceptable = 1'b0;
  logic [POST_WIDTH-1:0]    post_entry = '0;
  logic [REQUEST_WIDTH-1:0] request_entry = '0;
  logic                     sequenced;

  assign message_type = message[7:0];
  assign payload      = message[79:16];
  assign sequenced    = is_post || is_request;

  always_ff @(posedge clk_link) begin
    acceptable <= sequenced && in_order && room;
    if (slot_byte == 4'd10) begin
      is_post       <= message_type == MSG_PAGE_POST;
      is_request    <= message_type == MSG_REG_WRITE || message_type == MSG_REG_READ;
      is_status     <= message_type == MSG_STATUS;
      in_order      <= message[15:8] == expected_seq;
      duplicate     <= (8'(expected_seq - message[15:8]) - 8'd1) < 8'd128;
      to_port       <= payload[10];
      room          <= (message_type == MSG_PAGE_POST) ? post_room[payload[10]] : request_room;
      post_entry    <= {payload[47:12], payload[9:0]};
      request_entry <= {message_type == MSG_REG_WRITE, payload[23:16],
                        (message_type == MSG_REG_WRITE) ? payload[63:32] : 32'd0, payload[15:0]};
    end
  end

  // accept in sequence when the destination had room a cycle before, only this decision pushes
  logic       checked;
  logic       accept;
  logic       crc_error;
  logic       sequence_gap;
  logic       no_room;

  assign checked      = slot_done && !rst_link && !lost;
  assign crc_error    = checked && !slot_good;
  assign accept       = checked && slot_good && acceptable;
  // a resend of a message already taken is dropped without a NAK, because the bridge keeps at
  // most 128 unacknowledged and the cumulative ACK lags by a round trip
  assign sequence_gap = checked && slot_good && sequenced && !in_order && !duplicate;
  assign no_room      = checked && slot_good && sequenced && in_order && !room;

  always_ff @(posedge clk_link) begin
    if (accept) begin
      expected_seq <= expected_seq + 8'd1;
      nak_episode  <= 1'b0;
    end
    if ((crc_error || sequence_gap) && !nak_episode) begin
      nak_count   <= nak_count + 4'd1;
      nak_episode <= 1'b1;
    end
    if (checked && slot_good && is_status) begin
      status_ack    <= payload[11:0];
      status_nak    <= payload[15:12];
      status_credit <= payload[31:16];
      status_seen   <= 1'b1;
    end
  end

  // four bad slots in a row lose framing until the link reset
  logic [1:0] bad_run = '0;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      bad_run <= '0;
      lost    <= 1'b0;
    end else if (pattern_error || (crc_error && bad_run == 2'd3)) begin
      lost <= 1'b1;
    end else if (checked) begin
      bad_run <= slot_good ? 2'd0 : bad_run + 2'd1;
    end
  end

  assign lost_framing = lost;

  // page posts to the packer domain of each port
  for (genvar p = 0; p < 2; p++) begin : g_post
    logic [POST_WIDTH-1:0] post_output;

    rxp_return_fifo #(.WIDTH(POST_WIDTH), .DEPTH_LOG2(4)) post_fifo (
      .wr_clk(clk_link), .wr_rst(rst_link),
      .wr_valid(accept && is_post && to_port == 1'(p)), .wr_ready(post_room[p]),
      .wr_data(post_entry),
      .rd_clk(clk_pk), .rd_rst(rst_pk),
      .rd_valid(post_valid[p]), .rd_ready(post_ready[p]), .rd_data(post_output)
    );

    assign post_queue[p] = post_output[QUEUE_BITS-1:0];
    assign post_pfn[p]   = post_output[POST_WIDTH-1 -: PFN_BITS];
  end

  // register requests to the control domain
  logic [REQUEST_WIDTH-1:0] request_output;

  rxp_return_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH_LOG2(4)) request_fifo (
    .wr_clk(clk_link), .wr_rst(rst_link),
    .wr_valid(accept && is_request), .wr_ready(request_room),
    .wr_data(request_entry),
    .rd_clk(clk_ctl), .rd_rst(rst_ctl),
    .rd_valid(req_valid), .rd_ready(req_ready), .rd_data(request_output)
  );

  assign {req_write, req_tag, req_data, req_addr} = request_output;

  // cumulative values to the egress domain by held-value handshake
  /* verilator lint_off UNUSEDSIGNAL */
  logic status_update;
  logic ack_update;
  logic rst_eg_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rst_eg_unused = rst_eg;

  rxp_cdc_value #(.WIDTH(STATUS_WIDTH), .INIT({1'b0, 16'd0, 4'd0, 12'hFFF})) status_cross (
    .src_clk(clk_link), .src_value({status_seen, status_credit, status_nak, status_ack}),
    .dst_clk(clk_eg), .dst_value({eg_status_valid, eg_credit_limit, eg_nak_count, eg_ack_seq}),
    .dst_update(status_update)
  );

  rxp_cdc_value #(.WIDTH(12)) ack_cross (
    .src_clk(clk_link), .src_value({nak_count, expected_seq}),
    .dst_clk(clk_eg), .dst_value({ret_nak_count, ret_ack_seq}),
    .dst_update(ack_update)
  );

  // statistics, never reset
  logic [31:0] count_accepted = '0;
  logic [31:0] count_crc_error = '0;
  logic [31:0] count_gap = '0;
  logic [31:0] count_no_room = '0;
  logic [31:0] count_lost = '0;
  logic [31:0] count_trained = '0;
  logic [31:0] count_status = '0;
  logic [31:0] count_slots = '0;

  always_ff @(posedge clk_link) begin
    if (accept) count_accepted <= count_accepted + 32'd1;
    if (crc_error) count_crc_error <= count_crc_error + 32'd1;
    if (sequence_gap) count_gap <= count_gap + 32'd1;
    if (no_room) count_no_room <= count_no_room + 32'd1;
    if (!rst_link && !lost && (pattern_error || (crc_error && bad_run == 2'd3))) count_lost <= count_lost + 32'd1;
    if (trained) count_trained <= count_trained + 32'd1;
    if (checked && slot_good && is_status) count_status <= count_status + 32'd1;
    if (checked) count_slots <= count_slots + 32'd1;
  end

  assign stats = {count_slots, count_status, count_trained, count_lost,
                  count_no_room, count_gap, count_crc_error, count_accepted};
endmodule
