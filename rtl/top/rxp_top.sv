// Receive packer top level

module rxp_top
  import rxp_pkg::*;
#(
  parameter logic [7:0] IMAGE_ID      = 8'h00,
  parameter int         STABLE_CYCLES = 250
) (
  // oscillator and board reset
  input  logic        osc_25m,
  input  logic        board_reset_n,

  // ingress port 0
  input  logic        in0_clk,
  input  logic [7:0]  in0_data,
  output logic        in0_pause,
  output logic        in0_link_ready,

  // ingress port 1
  input  logic        in1_clk,
  input  logic [7:0]  in1_data,
  output logic        in1_pause,
  output logic        in1_link_ready,

  // return link
  input  logic        ret_clk,
  input  logic [1:0]  ret_data,
  output logic        ret_link_ready,

  // egress link
  output logic        eg_clk,
  output logic [15:0] eg_data,
  input  logic        eg_train_request,

  // flash and reconfiguration
  output logic        flash_csn,
  inout  wire  [3:0]  flash_io,
  output logic        reconfigure_n
);
  // clocks and domain resets
  logic clk_pk;
  logic clk_ctl;
  logic clk_eg;
  logic edge_clk_eg;
  logic pll_locked;
  logic reset_request;
  logic rst_pk;
  logic rst_ctl;
  logic rst_eg;

  rxp_clocks #(.STABLE_CYCLES(STABLE_CYCLES)) clocks (
    .osc_25m, .board_reset_n, .clk_pk, .clk_ctl, .edge_clk_eg, .pll_locked, .reset_request);

  rxp_reset_sync reset_pk  (.clk(clk_pk),  .request(reset_request), .rst(rst_pk));
  rxp_reset_sync reset_ctl (.clk(clk_ctl), .request(reset_request), .rst(rst_ctl));
  rxp_reset_sync reset_eg  (.clk(clk_eg),  .request(reset_request), .rst(rst_eg));

  // link supervision outputs
  logic [2:0] link_reset;
  logic [2:0] link_toggle;
  logic [2:0] link_lost_framing;
  logic [2:0] link_ready;

  // lane records of the three links and their acknowledgements
  logic [18*29-1:0] lane_records;
  logic [3*11-1:0]  link_records;
  logic [2:0]       record_request;
  logic [2:0]       record_acknowledge;

  // ingress ports
  // Keep the ingress clocks packed, because synthesis flattens an unpacked array in reverse and
  // the timing reports would then name port 1's clock clk_in[0].
  logic [1:0]             clk_in;
  logic                   rst_in [2];
  logic [8*32-1:0]        in_stats [2];
  logic                   desc_valid [2];
  logic                   desc_ready [2];
  logic [QUEUE_BITS-1:0]  desc_queue [2];
  logic [LENGTH_BITS-1:0] desc_length [2];
  logic [HASH_BITS-1:0]   desc_hash [2];
  logic                   data_valid [2];
  logic                   data_ready [2];
  logic [63:0]            data_word [2];
  logic                   in_pause [2];

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    logic [31:0] lane_bits;
    logic [7:0]  delay_load_n;
    logic [7:0]  delay_move;
    logic [7:0]  delay_direction;
    logic [7:0]  delay_cflag;
    wire         clk_pin = port == 0 ? in0_clk : in1_clk;
    wire  [7:0]  data_pin = port == 0 ? in0_data : in1_data;

    rxp_rx_phy #(.LANES(8), .BRIDGED(port == 1)) phy (
      .clk_pin, .data_pin,
      .rst_phy(1'b0), .clk_link(clk_in[port]), .lane_bits, .delay_load_n, .delay_move,
      .delay_direction, .delay_cflag, .link_toggle(link_toggle[port]));

    rxp_reset_sync reset_link (
      .clk(clk_in[port]), .request(reset_request | link_reset[port]), .rst(rst_in[port]));

    logic rst_pk_link;
    logic link_desc_valid;
    logic link_desc_ready;
    logic [QUEUE_BITS-1:0]  link_desc_queue;
    logic [LENGTH_BITS-1:0] link_desc_length;
    logic [HASH_BITS-1:0]   link_desc_hash;

    rxp_reset_copy reset_pk_link (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_pk_link));

    // The descriptor RAM's clock-to-out leaves little of the packer cycle for the route to
    // admission in the port's own region, so the descriptors cross that distance in a slice.
    rxp_register_slice #(.WIDTH(QUEUE_BITS + LENGTH_BITS + HASH_BITS)) desc_slice (
      .clk(clk_pk), .rst(rst_pk_link),
      .in_valid(link_desc_valid), .in_ready(link_desc_ready),
      .in_data({link_desc_queue, link_desc_length, link_desc_hash}),
      .out_valid(desc_valid[port]), .out_ready(desc_ready[port]),
      .out_data({desc_queue[port], desc_length[port], desc_hash[port]}));

    rxp_ingress_link #(.PORT(port)) link (
      .clk_link(clk_in[port]), .rst_link(rst_in[port]), .lane_bits, .delay_load_n, .delay_move,
      .delay_direction, .delay_cflag, .link_ready(link_ready[port]), .pause(in_pause[port]),
      .lost_framing(link_lost_framing[port]), .stats(in_stats[port]),
      .lane_record(lane_records[8*29*port +: 8*29]), .link_record(link_records[11*port +: 11]),
      .record_request(record_request[port]), .record_acknowledge(record_acknowledge[port]),
      .clk_pk, .rst_pk(rst_pk_link), .desc_valid(link_desc_valid), .desc_ready(link_desc_ready),
      .desc_queue(link_desc_queue), .desc_length(link_desc_length), .desc_hash(link_desc_hash),
      .data_valid(data_valid[port]), .data_ready(data_ready[port]), .data_word(data_word[port]));
  end

  assign in0_pause      = in_pause[0];
  assign in1_pause      = in_pause[1];
  assign in0_link_ready = link_ready[0];
  assign in1_link_ready = link_ready[1];

  // return link
  logic                  clk_ret;
  logic                  rst_ret;
  logic [7:0]            ret_lane_bits;
  logic [1:0]            ret_delay_load_n;
  logic [1:0]            ret_delay_move;
  logic [1:0]            ret_delay_direction;
  logic [1:0]            ret_delay_cflag;
  logic [8*32-1:0]       ret_stats;
  logic [1:0]            post_valid;
  logic [1:0]            post_ready;
  logic [QUEUE_BITS-1:0] post_queue [2];
  logic [PFN_BITS-1:0]   post_pfn [2];
  logic                  req_valid;
  logic                  req_ready;
  logic                  req_write;
  logic [15:0]           req_addr;
  logic [31:0]           req_data;
  logic [7:0]            req_tag;
  logic                  eg_status_valid;
  logic [11:0]           eg_ack_seq;
  logic [3:0]            eg_nak_count;
  logic [15:0]           eg_credit_limit;
  logic [7:0]            ret_ack_seq;
  logic [3:0]            ret_nak_count;

  rxp_rx_phy #(.LANES(2)) ret_phy (
    .clk_pin(ret_clk), .data_pin(ret_data), .rst_phy(1'b0), .clk_link(clk_ret),
    .lane_bits(ret_lane_bits), .delay_load_n(ret_delay_load_n), .delay_move(ret_delay_move),
    .delay_direction(ret_delay_direction), .delay_cflag(ret_delay_cflag),
    .link_toggle(link_toggle[2]));

  logic rst_ret_sync;

  rxp_reset_sync reset_ret (.clk(clk_ret), .request(reset_request | link_reset[2]), .rst(rst_ret_sync));
  rxp_reset_copy reset_ret_link (.clk(clk_ret), .rst_in(rst_ret_sync), .rst(rst_ret));

  logic rst_pk_ret;
  logic rst_ctl_ret;
  logic rst_eg_ret;

  rxp_reset_copy reset_pk_ret  (.clk(clk_pk),  .rst_in(rst_pk),  .rst(rst_pk_ret));
  rxp_reset_copy reset_ctl_ret (.clk(clk_ctl), .rst_in(rst_ctl), .rst(rst_ctl_ret));
  rxp_reset_copy reset_eg_ret  (.clk(clk_eg),  .rst_in(rst_eg),  .rst(rst_eg_ret));

  rxp_return_link ret_link (
    .clk_link(clk_ret), .rst_link(rst_ret), .lane_bits(ret_lane_bits),
    .delay_load_n(ret_delay_load_n), .delay_move(ret_delay_move),
    .delay_direction(ret_delay_direction), .delay_cflag(ret_delay_cflag),
    .link_ready(link_ready[2]), .lost_framing(link_lost_framing[2]), .stats(ret_stats),
    .lane_record(lane_records[16*29 +: 2*29]), .link_record(link_records[22 +: 11]),
    .record_request(record_request[2]), .record_acknowledge(record_acknowledge[2]),
    .clk_pk, .rst_pk(rst_pk_ret), .post_valid, .post_ready, .post_queue, .post_pfn,
    .clk_ctl, .rst_ctl(rst_ctl_ret), .req_valid, .req_ready, .req_write, .req_addr, .req_data, .req_tag,
    .clk_eg, .rst_eg(rst_eg_ret), .eg_status_valid, .eg_ack_seq, .eg_nak_count, .eg_credit_limit,
    .ret_ack_seq, .ret_nak_count);

  assign ret_link_ready = link_ready[2];

  // port logic in the packer domain
  logic [1:0]  pb_valid;
  logic [1:0]  pb_write;
  logic [19:0] pb_addr [2];
  logic [63:0] pb_wdata [2];
  logic [1:0]  pr_valid;
  logic [63:0] pr_rdata [2];
  logic [1:0]  page_held;
  logic [1:0]  line_valid;
  logic [1:0]  line_ready;
  logic [63:0] line_word [2];
  logic [1:0]  line_last;
  logic [1:0]  cl_valid;
  logic [1:0]  cl_ready;
  logic [63:0] cl_word [2];
  logic [1:0]  cl_last;
  logic [3:0]  pctl_valid;
  logic [3:0]  pctl_ready;
  logic [63:0] pctl_word [4];
  logic [31:0] lines_accepted [2];
  logic [31:0] cpl_lines_accepted [2];

  // padding tokens shared by the two writers
  logic [1:0] pad_request;
  logic [1:0] pad_grant;
  logic [1:0] pad_return;
  logic [1:0] writer_wide;
  logic       rst_bucket;

  rxp_reset_copy reset_bucket (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_bucket));

  // both ports hold the same size, the bucket follows port 0
  wire unused_wide = writer_wide[1];

  rxp_pad_bucket pad_bucket (
    .clk(clk_pk), .rst(rst_bucket), .wide(writer_wide[0]), .request(pad_request), .grant(pad_grant),
    .give_back(pad_return));

  for (genvar port = 0; port < 2; port++) begin : g_port
    // The port bus leaves the control block's FIFO through logic and crosses the chip, so it is
    // registered at the port in both directions. It has no handshake, and every access waits for
    // pr_valid. The registers hold through a packer reset, like the units behind them, so an
    // access that meets the reset is taken in the first cycle after it.
    logic        rst_bus;
    logic        bus_held = 1'b0;
    logic        bus_valid;
    logic        bus_write = 1'b0;
    logic [19:0] bus_addr = '0;
    logic [63:0] bus_wdata = '0;
    logic        answer_valid = 1'b0;
    logic [63:0] answer_rdata = '0;

    rxp_reset_copy reset_bus (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_bus));

    always_ff @(posedge clk_pk) begin
      if (!rst_bus) begin
        bus_held  <= pb_valid[port];
        bus_write <= pb_write[port];
        bus_addr  <= pb_addr[port];
        bus_wdata <= pb_wdata[port];
      end
    end

    assign bus_valid = bus_held && !rst_bus;

    logic                  pkt_op_valid;
    logic                  pkt_op_ready;
    packer_op_t            pkt_op;
    logic                  flush_op_valid;
    logic                  flush_op_ready;
    packer_op_t            flush_op;
    logic                  busy_valid;
    logic [QUEUE_BITS-1:0] busy_queue;
    logic                  done_valid;
    logic [QUEUE_BITS-1:0] done_queue;
    logic [RINGS-1:0]      ring_room;
    logic                  reserve_valid;
    logic [RING_BITS-1:0]  reserve_ring;
    logic                  admission_holding;
    logic [3:0]            hold_valid;
    logic [3:0][RING_BITS-1:0] hold_ring;
    logic                  cpl_valid;
    logic                  cpl_ready;
    completion_event_t     cpl_event;
    logic                  admit_pr_valid;
    logic [63:0]           admit_pr_rdata;
    logic                  writer_pr_valid;
    logic [63:0]           writer_pr_rdata;
    logic [8*32-1:0]       admit_stats;
    logic [8*32-1:0]       packer_stats;
    logic [8*32-1:0]       writer_stats;

    logic rst_admission;
    logic rst_packer;
    logic rst_writer;

    rxp_reset_copy reset_admission (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_admission));
    rxp_reset_copy reset_packer    (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_packer));
    rxp_reset_copy reset_writer    (.clk(clk_pk), .rst_in(rst_pk), .rst(rst_writer));

    rxp_admission #(.PORT(port)) admission (
      .clk(clk_pk), .rst(rst_admission),
      .desc_valid(desc_valid[port]), .desc_ready(desc_ready[port]),
      .desc_queue(desc_queue[port]), .desc_length(desc_length[port]), .desc_hash(desc_hash[port]),
      .post_valid(post_valid[port]), .post_ready(post_ready[port]),
      .post_queue(post_queue[port]), .post_pfn(post_pfn[port]),
      .pkt_op_valid, .pkt_op_ready, .pkt_op, .flush_op_valid, .flush_op_ready, .flush_op,
      .busy_valid, .busy_queue, .done_valid, .done_queue,
      .ring_room, .reserve_valid, .reserve_ring, .admission_holding, .hold_valid, .hold_ring,
      .release_valid(pctl_valid[2*port]), .release_ready(pctl_ready[2*port]),
      .release_word(pctl_word[2*port]),
      .pb_valid(bus_valid), .pb_write(bus_write), .pb_addr(bus_addr),
      .pb_wdata(bus_wdata), .pr_valid(admit_pr_valid), .pr_rdata(admit_pr_rdata),
      .page_held(page_held[port]), .stats(admit_stats));

    rxp_packer #(.PORT(port)) packer (
      .clk(clk_pk), .rst(rst_packer),
      .pkt_op_valid, .pkt_op_ready, .pkt_op, .flush_op_valid, .flush_op_ready, .flush_op,
      .busy_valid, .busy_queue, .done_valid, .done_queue,
      .data_valid(data_valid[port]), .data_ready(data_ready[port]), .data_word(data_word[port]),
      .line_valid(line_valid[port]), .line_ready(line_ready[port]),
      .line_word(line_word[port]), .line_last(line_last[port]),
      .cpl_valid, .cpl_ready, .cpl_event, .pause_link(in_pause[port]), .stats(packer_stats));

    rxp_completion #(.PORT(port)) writer (
      .clk(clk_pk), .rst(rst_writer), .cpl_valid, .cpl_ready, .cpl_event,
      .lines_accepted(lines_accepted[port]), .cpl_lines_accepted(cpl_lines_accepted[port]),
      .ring_room, .reserve_valid, .reserve_ring, .admission_holding, .hold_valid, .hold_ring,
      .cl_valid(cl_valid[port]), .cl_ready(cl_ready[port]),
      .cl_word(cl_word[port]), .cl_last(cl_last[port]),
      .irq_valid(pctl_valid[2*port+1]), .irq_ready(pctl_ready[2*port+1]),
      .irq_word(pctl_word[2*port+1]),
      .pad_request(pad_request[port]), .pad_grant(pad_grant[port]), .pad_return(pad_return[port]),
      .wide_out(writer_wide[port]),
      .pb_valid(bus_valid), .pb_write(bus_write), .pb_addr(bus_addr),
      .pb_wdata(bus_wdata), .pr_valid(writer_pr_valid), .pr_rdata(writer_pr_rdata),
      .stats(writer_stats));

    // port statistics table: admission 0-7, packer 8-15, writer 16-23
    logic        stats_pr_valid = 1'b0;
    logic [63:0] stats_pr_rdata = '0;
    logic [8*32*3-1:0] port_stats;

    assign port_stats = {writer_stats, packer_stats, admit_stats};

    // acknowledge a table write once the port has taken it, except the global settings
    logic write_answer = 1'b0;

    always_ff @(posedge clk_pk) begin
      if (!rst_bus) begin
        stats_pr_valid <= bus_valid && !bus_write && bus_addr[19:16] == TABLE_PORT_STATS;
        stats_pr_rdata <= bus_addr[15:0] < 16'd24 ? {32'd0, port_stats[bus_addr[4:0]*32 +: 32]} : 64'd0;
        write_answer   <= bus_valid && bus_write && bus_addr[19:16] != TABLE_GLOBAL &&
                          bus_addr[19:16] != TABLE_SIZE_SWITCH;
      end
    end

    // one responder per table, so the answers merge by OR
    always_ff @(posedge clk_pk) begin
      if (!rst_bus) begin
        answer_valid <= admit_pr_valid | writer_pr_valid | stats_pr_valid | write_answer;
        answer_rdata <= (admit_pr_valid ? admit_pr_rdata : 64'd0)
                      | (writer_pr_valid ? writer_pr_rdata : 64'd0)
                      | (stats_pr_valid ? stats_pr_rdata : 64'd0);
      end
    end

    assign pr_valid[port] = answer_valid && !rst_bus;
    assign pr_rdata[port] = answer_rdata;
  end

  // egress
  logic [63:0]     tx_word;
  logic [8*32-1:0] eg_stats;
  logic            rsp_valid;
  logic            rsp_ready;
  logic [63:0]     rsp_word;

  rxp_tx_phy eg_phy (
    .edge_clk_pll(edge_clk_eg), .rst_phy(1'b0), .clk_eg, .tx_word,
    .clk_pin(eg_clk), .data_pin(eg_data));

  logic rst_eg_egress;
  logic rst_pk_egress;
  logic rst_ctl_egress;

  rxp_reset_copy reset_eg_egress  (.clk(clk_eg),  .rst_in(rst_eg),  .rst(rst_eg_egress));
  rxp_reset_copy reset_pk_egress  (.clk(clk_pk),  .rst_in(rst_pk),  .rst(rst_pk_egress));
  rxp_reset_copy reset_ctl_egress (.clk(clk_ctl), .rst_in(rst_ctl), .rst(rst_ctl_egress));

  rxp_egress egress (
    .clk_eg, .rst_eg(rst_eg_egress), .tx_word, .train_request(eg_train_request),
    .eg_status_valid, .eg_ack_seq, .eg_nak_count, .eg_credit_limit, .ret_ack_seq, .ret_nak_count,
    .stats(eg_stats),
    .clk_pk, .rst_pk(rst_pk_egress), .line_valid, .line_ready, .line_word, .line_last,
    .cl_valid, .cl_ready, .cl_word, .cl_last, .pctl_valid, .pctl_ready, .pctl_word,
    .lines_accepted, .cpl_lines_accepted,
    .clk_ctl, .rst_ctl(rst_ctl_egress), .cctl_valid(rsp_valid), .cctl_ready(rsp_ready), .cctl_word(rsp_word));

  // control
  logic       flash_clk;
  logic [3:0] flash_io_o;
  logic [3:0] flash_io_oe;

  logic rst_ctl_control;
  logic rst_pk_control;

  rxp_reset_copy reset_ctl_control (.clk(clk_ctl), .rst_in(rst_ctl), .rst(rst_ctl_control));
  rxp_reset_copy reset_pk_control  (.clk(clk_pk),  .rst_in(rst_pk),  .rst(rst_pk_control));

  rxp_control #(.IMAGE_ID(IMAGE_ID)) control (
    .clk_ctl, .rst_ctl(rst_ctl_control),
    .req_valid, .req_ready, .req_write, .req_addr, .req_data, .req_tag,
    .rsp_valid, .rsp_ready, .rsp_word,
    .clk_pk, .rst_pk(rst_pk_control), .pb_valid, .pb_write, .pb_addr, .pb_wdata, .pr_valid, .pr_rdata, .page_held,
    .clk_in0(clk_in[0]), .in0_stats(in_stats[0]), .clk_in1(clk_in[1]), .in1_stats(in_stats[1]),
    .clk_ret, .ret_stats, .clk_eg, .eg_stats,
    .link_toggle, .link_lost_framing, .link_ready, .link_reset, .pll_locked,
    .lane_records, .link_records, .record_request, .record_acknowledge,
    .flash_csn, .flash_clk, .flash_io_o, .flash_io_oe, .flash_io_i(flash_io), .reconfigure_n);

  // flash clock leaves through the configuration clock pin
  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_flash_io
    assign flash_io[bit_index] = flash_io_oe[bit_index] ? flash_io_o[bit_index] : 1'bz;
  end
endmodule
