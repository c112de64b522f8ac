// Return-link receiver unit testbench

`timescale 1ps/1ps

module tb_return_link;
  import rxp_pkg::*;

  localparam int BIT_PS = 1667;

  logic clk_link = 1'b0;
  logic clk_pk   = 1'b0;
  logic clk_ctl  = 1'b0;
  logic clk_eg   = 1'b0;
  always #3333  clk_link = ~clk_link;
  always #5333  clk_pk   = ~clk_pk;
  always #10000 clk_ctl  = ~clk_ctl;
  always #3347  clk_eg   = ~clk_eg;

  logic                  rst_link = 1'b1;
  logic                  rst_pk   = 1'b1;
  logic                  rst_ctl  = 1'b1;
  logic                  rst_eg   = 1'b1;
  logic [7:0]            tx_byte  = '1;
  logic [7:0]            lane_bits;
  logic [1:0]            delay_load_n;
  logic [1:0]            delay_move;
  logic [1:0]            delay_direction;
  logic [1:0]            delay_cflag;
  logic                  link_ready;
  logic                  lost_framing;
  logic [8*32-1:0]       stats;
  logic [1:0]            post_valid;
  logic [1:0]            post_ready = '0;
  logic [QUEUE_BITS-1:0] post_queue [2];
  logic [PFN_BITS-1:0]   post_pfn [2];
  logic                  req_valid;
  logic                  req_ready = 1'b0;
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
  logic [2*29-1:0]       lane_record;
  logic [10:0]           link_record;
  logic                  record_request;
  logic                  record_acknowledge;

  tb_lane_model #(.LANES(2), .BIT_PS(BIT_PS), .DEFAULT_TAP(0)) lanes (
    .clk(clk_link), .tx_word(tx_byte), .lane_bits,
    .delay_load_n, .delay_move, .delay_direction, .delay_cflag
  );

  rxp_return_link dut (.*);

  tb_lane_records #(.LANES(2), .BIT_PS(BIT_PS)) records (
    .clk_ctl, .lane_record, .link_record, .record_request, .record_acknowledge
  );

  int errors = 0;

  // stop after a few errors, later steps only repeat them
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
      if (errors == 10) begin
        $display("FAIL tb_return_link, stopped after %0d errors", errors);
        $fatal(1);
      end
    end
  endtask

  function automatic logic [31:0] stat(input int index);
    return stats[32*index +: 32];
  endfunction

  // messages
  class Message;
    logic [7:0]  kind;
    logic [7:0]  seq;
    logic [63:0] payload;
    byte         bytes[12];
  endclass

  function automatic Message make_message(input logic [7:0] kind, input logic [7:0] seq,
                                          input logic [63:0] payload, input bit corrupt);
    Message      m;
    logic [15:0] crc;
    m = new();
    m.kind    = kind;
    m.seq     = seq;
    m.payload = payload;
    m.bytes[0] = kind;
    m.bytes[1] = seq;
    for (int b = 0; b < 8; b++) m.bytes[2 + b] = payload[8*b +: 8];
    crc = 16'hFFFF;
    for (int b = 0; b < 10; b++) crc = crc16_byte(crc, m.bytes[b]);
    crc = ~crc;
    m.bytes[10] = crc[7:0];
    m.bytes[11] = crc[15:8];
    if (corrupt) m.bytes[5] = m.bytes[5] ^ 8'h10;
    return m;
  endfunction

  // transmitter: pattern until link-ready is seen, then 12-byte slots, idle when empty
  Message     tx_queue[$];
  Message     tx_current;
  int         tx_index = 0;
  bit         tx_traffic = 1'b0;
  int         tx_pattern = 0;
  logic [3:0] ready_delay = '0;
  bit         break_pattern = 1'b0;

  always @(posedge clk_link) begin
    ready_delay <= {ready_delay[2:0], link_ready};
    if (!ready_delay[3]) begin
      tx_traffic = 1'b0;
      tx_index   = 0;
    end

    if (!tx_traffic) begin
      tx_byte    <= (tx_pattern < 2) ? 8'hFF : 8'h00;
      if (break_pattern && ready_delay[3] && tx_pattern == 1) begin
        tx_byte       <= 8'h5A;
        break_pattern = 1'b0;
      end
      tx_pattern = (tx_pattern + 1) % 4;
      if (tx_pattern == 0 && ready_delay[3]) tx_traffic = 1'b1;
    end else begin
      if (tx_index == 0)
        tx_current = (tx_queue.size() != 0) ? tx_queue.pop_front() : make_message(MSG_IDLE, 8'd0, 64'd0, 1'b0);
      tx_byte  <= tx_current.bytes[tx_index];
      tx_index = (tx_index + 1) % 12;
    end
  end

  // destinations with random stalls, each checks its own expected order
  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic [PFN_BITS-1:0]   pfn;
  } post_t;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  tag;
  } request_t;

  post_t    expected_post[2][$];
  request_t expected_request[$];
  bit       post_stall[2] = '{1'b0, 1'b0};
  bit       request_stall = 1'b0;
  int       posts_received = 0;
  int       requests_received = 0;

  always @(posedge clk_pk) begin
    if (rst_pk) check(post_valid == '0, "page post offered during packer reset");
    for (int p = 0; p < 2; p++) begin
      if (post_valid[p] && post_ready[p]) begin
        posts_received++;
        if (expected_post[p].size() == 0) begin
          check(1'b0, $sformatf("unexpected page post on port %0d", p));
        end else begin
          post_t want;
          want = expected_post[p].pop_front();
          check(post_queue[p] == want.queue && post_pfn[p] == want.pfn,
                $sformatf("port %0d post %h %h, expected %h %h", p, post_queue[p], post_pfn[p], want.queue, want.pfn));
        end
      end
      post_ready[p] <= !post_stall[p] && $urandom_range(3) != 0;
    end
  end

  always @(posedge clk_ctl) begin
    if (rst_ctl) check(!req_valid, "register request offered during control reset");
    if (req_valid && req_ready) begin
      requests_received++;
      if (expected_request.size() == 0) begin
        check(1'b0, "unexpected register request");
      end else begin
        request_t want;
        want = expected_request.pop_front();
        check(req_write == want.write && req_addr == want.addr && req_data == want.data && req_tag == want.tag,
              $sformatf("request %b %h %h %h, expected %b %h %h %h", req_write, req_addr, req_data, req_tag,
                        want.write, want.addr, want.data, want.tag));
      end
    end
    req_ready <= !request_stall && $urandom_range(3) != 0;
  end

  // eg_status_valid never falls once raised
  logic status_seen_eg = 1'b0;
  always @(posedge clk_eg) begin
    if (status_seen_eg) check(eg_status_valid, "eg_status_valid fell");
    status_seen_eg <= eg_status_valid;
  end

  // steps shared by the tests
  logic [7:0] next_seq = '0;
  int         naks = 0;

  task automatic cycles(input int n);
    repeat (n) @(posedge clk_link);
  endtask

  task automatic link_reset(input int n);
    @(posedge clk_link) rst_link <= 1'b1;
    cycles(n);
    @(posedge clk_link) rst_link <= 1'b0;
  endtask

  task automatic wait_ready(input string what);
    int n;
    n = 0;
    while (!link_ready && n < 60000) begin
      @(posedge clk_link);
      n++;
    end
    check(link_ready, {"link not ready after training, ", what});
    if (!link_ready) begin
      $display("FAIL tb_return_link, training failed");
      $fatal(1);
    end
  endtask

  // scans that ended, each of which must give one counted attempt
  int scans_seen = 0;

  always @(posedge clk_link)
    if (dut.align.to_centre) scans_seen++;

  // the records of a locked link against the DELAYF model and the lane lags
  task automatic check_records(input string what, input int scans_before, input int attempts_before,
                               input int result = 1);
    int    aligned [2];
    string problem;
    cycles(100);
    check(records.result() == result, $sformatf("%s: record result %0d, expected %0d", what, records.result(),
                                                result));
    check(8'(records.attempts() - attempts_before) == 8'(scans_seen - scans_before),
          $sformatf("%s: %0d attempts recorded for %0d scans", what, 8'(records.attempts() - attempts_before),
                    scans_seen - scans_before));
    for (int l = 0; l < 2; l++) begin
      problem = records.locked_problem(l, lanes.tap_of(l), 12, 36);
      check(problem == "", {what, ": ", problem});
      aligned[l] = records.aligned_bits(l, lanes.delay_of(l));
    end
    check(aligned[1] == aligned[0] && aligned[0] % 4 == 0,
          $sformatf("%s: slips %0d and %0d leave the lanes %0d and %0d bits behind", what, records.slip(0),
                    records.slip(1), aligned[0], aligned[1]));
    if (errors != 0) records.show(what);
  endtask

  task automatic wait_sent();
    while (tx_queue.size() != 0 || tx_index != 0) @(posedge clk_link);
    cycles(40);
  endtask

  task automatic wait_delivered(input string what);
    int n;
    n = 0;
    wait_sent();
    while ((expected_post[0].size() != 0 || expected_post[1].size() != 0 || expected_request.size() != 0)
           && n < 20000) begin
      @(posedge clk_link);
      n++;
    end
    check(n < 20000, {"messages not delivered, ", what});
    cycles(100);
  endtask

  // queue a page post that is expected to be accepted
  task automatic post(input int host_queue, input logic [PFN_BITS-1:0] pfn);
    post_t entry;
    tx_queue.push_back(make_message(MSG_PAGE_POST, next_seq, {16'd0, pfn, 1'b0, 11'(host_queue)}, 1'b0));
    entry.queue = QUEUE_BITS'(host_queue);
    entry.pfn   = pfn;
    expected_post[host_queue / QUEUES].push_back(entry);
    next_seq++;
  endtask

  task automatic request(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [7:0] tag);
    request_t entry;
    tx_queue.push_back(make_message(write ? MSG_REG_WRITE : MSG_REG_READ, next_seq,
                                    {data, 8'd0, tag, addr}, 1'b0));
    entry.write = write;
    entry.addr  = addr;
    entry.data  = write ? data : 32'd0;
    entry.tag   = tag;
    expected_request.push_back(entry);
    next_seq++;
  endtask

  task automatic status(input logic [11:0] ack, input logic [3:0] nak, input logic [15:0] credit, input bit corrupt);
    tx_queue.push_back(make_message(MSG_STATUS, 8'd0, {32'd0, credit, nak, ack}, corrupt));
  endtask

  // a sequenced message that the receiver must drop
  task automatic stray(input logic [7:0] seq, input bit corrupt);
    tx_queue.push_back(make_message(MSG_PAGE_POST, seq, {16'd0, 36'h0BAD, 12'h3FF}, corrupt));
  endtask

  task automatic check_egress(input string what);
    cycles(60);
    check(ret_ack_seq == next_seq, $sformatf("%s: ret_ack_seq %0d, expected %0d", what, ret_ack_seq, next_seq));
    check(ret_nak_count == 4'(naks), $sformatf("%s: ret_nak_count %0d, expected %0d", what, ret_nak_count, naks));
  endtask

  task automatic traffic_mix();
    post($urandom_range(QUEUES - 1), PFN_BITS'({$urandom, $urandom}));
    post(QUEUES + $urandom_range(QUEUES - 1), PFN_BITS'({$urandom, $urandom}));
    request(1'b1, 16'($urandom), $urandom, 8'($urandom));
    request(1'b0, 16'($urandom), $urandom, 8'($urandom));
    for (int i = 0; i < 6; i++) post($urandom_range(2 * QUEUES - 1), PFN_BITS'({$urandom, $urandom}));
  endtask

  task automatic set_lanes(input int phase, input int pattern);
    for (int l = 0; l < 2; l++) begin
      int skew;
      case (pattern)
        0:       skew = 0;
        1:       skew = l ? 2 * BIT_PS : 0;
        2:       skew = l ? 0 : 2 * BIT_PS;
        default: skew = $urandom_range(2 * BIT_PS);
      endcase
      lanes.set_lag(l, longint'(phase * BIT_PS + skew + 911));
    end
  endtask

  initial begin
    int trained_before;
    int lost_before;
    int gap_before;
    int crc_before;
    int room_before;
    int scans_before;
    int attempts_before;
    logic [7:0] seq_before;

    set_lanes(0, 0);
    cycles(20);
    rst_pk  <= 1'b0;
    rst_ctl <= 1'b0;
    rst_eg  <= 1'b0;
    link_reset(10);

    // training over every word phase and skew pattern
    for (int phase = 0; phase < 4; phase++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        $display("%0t training word phase %0d skew pattern %0d", $time, phase, pattern);
        trained_before = stat(5);
        scans_before = scans_seen;
        attempts_before = records.attempts();
        set_lanes(phase, pattern);
        link_reset(20);
        wait_ready($sformatf("phase %0d pattern %0d", phase, pattern));
        cycles(2);
        check(stat(5) == trained_before + 1, "training completion not counted");
        check_records($sformatf("phase %0d pattern %0d", phase, pattern), scans_before, attempts_before);
        if (phase == 0 && pattern == 3) records.show("random skew");
        if (phase == 0 && pattern == 0) begin
          cycles(500);
          check(!eg_status_valid, "eg_status_valid before any status message");
          check(eg_ack_seq == 12'hFFF, "egress ACK before any status message");
        end
        traffic_mix();
        status(12'(16 * phase + pattern), 4'(phase), 16'(1000 + pattern), 1'b0);
        wait_delivered($sformatf("phase %0d pattern %0d", phase, pattern));
        check(eg_status_valid && eg_ack_seq == 12'(16 * phase + pattern) && eg_nak_count == 4'(phase) &&
              eg_credit_limit == 16'(1000 + pattern), "link status not seen in the egress domain");
        check_egress("training");
        check(!lost_framing, "lost framing on good traffic");
      end

    // sequence gap, one NAK for the episode, then the replay is accepted
    $display("%0t sequence gap", $time);
    gap_before = stat(2);
    post(5, 36'h1);
    stray(next_seq + 8'd1, 1'b0);
    stray(next_seq + 8'd2, 1'b0);
    naks++;
    traffic_mix();
    wait_delivered("sequence gap");
    check(stat(2) == gap_before + 2, "sequence gaps not counted");
    check_egress("sequence gap");

    // resends of accepted messages, from 1 to 128 behind, are dropped without a NAK
    $display("%0t duplicates", $time);
    gap_before = stat(2);
    traffic_mix();
    wait_delivered("before duplicates");
    stray(next_seq - 8'd1, 1'b0);
    stray(next_seq - 8'd2, 1'b0);
    stray(next_seq - 8'd128, 1'b0);
    post(10, 36'h6);
    stray(next_seq - 8'd1, 1'b0);
    request(1'b1, 16'h0030, 32'h0D0D_0D0D, 8'h44);
    wait_delivered("duplicates");
    check(stat(2) == gap_before, $sformatf("duplicates counted as %0d gaps", stat(2) - gap_before));
    check_egress("duplicates");

    // one step further back is a gap ahead, and starts an episode
    $display("%0t gap just outside the duplicate window", $time);
    gap_before = stat(2);
    stray(next_seq - 8'd129, 1'b0);
    naks++;
    post(11, 36'h7);
    wait_delivered("gap outside the window");
    check(stat(2) == gap_before + 1, "message 129 behind not counted as a gap");
    check_egress("gap outside the window");

    // bad CRC, one NAK for two in a row, status still taken during the episode
    $display("%0t bad CRC", $time);
    crc_before = stat(1);
    stray(next_seq, 1'b1);
    stray(next_seq, 1'b1);
    status(12'h123, 4'h5, 16'h4567, 1'b0);
    naks++;
    wait_sent();
    cycles(60);
    check(eg_ack_seq == 12'h123 && eg_nak_count == 4'h5 && eg_credit_limit == 16'h4567,
          "status not taken during a NAK episode");
    check_egress("bad CRC episode");
    post(6, 36'h2);
    stray(next_seq, 1'b1);
    naks++;
    post(7, 36'h3);
    wait_delivered("bad CRC");
    check(stat(1) == crc_before + 3, "CRC errors not counted");
    check_egress("bad CRC");

    // a bad status message changes nothing
    status(12'h0AA, 4'h1, 16'h0001, 1'b1);
    naks++;
    post(8, 36'h4);
    wait_delivered("bad status");
    check(eg_ack_seq == 12'h123, "status with a bad CRC taken");
    check_egress("bad status");

    // three bad CRCs in a row keep framing, four lose it
    $display("%0t three and four bad CRCs", $time);
    lost_before = stat(4);
    for (int i = 0; i < 3; i++) stray(next_seq, 1'b1);
    naks++;
    post(9, 36'h5);
    wait_delivered("three bad CRCs");
    check(!lost_framing, "three bad CRCs lost framing");
    check_egress("three bad CRCs");
    seq_before = next_seq;
    for (int i = 0; i < 4; i++) stray(next_seq, 1'b1);
    naks++;
    wait_sent();
    cycles(200);
    check(lost_framing && !link_ready, "four bad CRCs did not lose framing");
    check(stat(4) == lost_before + 1, "lost framing not counted");
    tx_queue.delete();
    cycles(2000);
    check(lost_framing, "lost framing not held");

    // the expected sequence survives the link reset
    $display("%0t link reset", $time);
    link_reset(50);
    check(!lost_framing, "lost framing not cleared by the link reset");
    wait_ready("after lost framing");
    check_egress("after link reset");
    check(next_seq == seq_before, "sequence moved");
    traffic_mix();
    wait_delivered("after link reset");
    check_egress("after link reset");

    // link reset in mid-traffic, the lost messages are replayed
    $display("%0t link reset in mid-traffic", $time);
    seq_before = next_seq;
    traffic_mix();
    cycles(40);
    @(posedge clk_link) rst_link <= 1'b1;
    tx_queue.delete();
    cycles(30);
    @(posedge clk_link) rst_link <= 1'b0;
    wait_ready("mid-traffic reset");
    cycles(200);
    begin
      // replay whatever was not accepted
      int accepted;
      accepted = 8'(ret_ack_seq - seq_before);
      $display("%0t %0d of 10 messages accepted before the reset", $time, accepted);
      check(accepted > 0 && accepted < 10, "reset did not fall in mid-traffic");
      expected_post[0].delete();
      expected_post[1].delete();
      expected_request.delete();
      next_seq = seq_before;
      for (int i = 0; i < accepted; i++) next_seq++;
      posts_received = 0;
    end
    traffic_mix();
    wait_delivered("mid-traffic reset");
    check_egress("mid-traffic reset");

    // a broken pattern after link-ready loses framing
    $display("%0t broken pattern before traffic", $time);
    lost_before = stat(4);
    scans_before = scans_seen;
    attempts_before = records.attempts();
    break_pattern = 1'b1;
    link_reset(20);
    wait_ready("broken pattern");
    cycles(100);
    check(lost_framing && stat(4) == lost_before + 1, "broken pattern before traffic kept framing");
    check_records("broken pattern", scans_before, attempts_before, 6);
    link_reset(20);
    wait_ready("after broken pattern");
    check_egress("after broken pattern");

    // window full on one port, then a gap, then the replay
    $display("%0t window full", $time);
    room_before = stat(3);
    post_stall[0] = 1'b1;
    for (int i = 0; i < 16; i++) post(i, 36'(100 + i));
    wait_sent();
    cycles(100);
    seq_before = next_seq;
    tx_queue.push_back(make_message(MSG_PAGE_POST, next_seq, {16'd0, 36'd200, 12'd20}, 1'b0));
    tx_queue.push_back(make_message(MSG_PAGE_POST, next_seq + 8'd1, {16'd0, 36'd201, 12'd21}, 1'b0));
    status(12'h321, 4'h2, 16'h0800, 1'b0);
    naks++;
    wait_sent();
    cycles(100);
    check(stat(3) == room_before + 1, "message without room not counted");
    check(eg_ack_seq == 12'h321, "status blocked by a full window");
    check_egress("window full");
    post_stall[0] = 1'b0;
    wait_delivered("window full drained");
    post(20, 36'd200);
    post(21, 36'd201);
    request(1'b1, 16'h0010, 32'hCAFE_F00D, 8'h42);
    wait_delivered("window full replay");
    check_egress("window full replay");

    // resets of the destination domains block their ports
    $display("%0t destination resets", $time);
    @(posedge clk_pk) rst_pk <= 1'b1;
    @(posedge clk_ctl) rst_ctl <= 1'b1;
    post(30, 36'd300);
    post(QUEUES + 31, 36'd301);
    request(1'b0, 16'h0020, 32'd0, 8'h43);
    wait_sent();
    cycles(500);
    check(expected_post[0].size() == 1 && expected_post[1].size() == 1 && expected_request.size() == 1,
          "transfer during a destination reset");
    @(posedge clk_pk) rst_pk <= 1'b0;
    @(posedge clk_ctl) rst_ctl <= 1'b0;
    wait_delivered("destination resets");
    check_egress("destination resets");

    $display("%0t edge pairs of %0d locked lanes give a mean step of %.2f ps", $time, records.pair_count,
             records.mean_step_ps());
    check(records.pair_count >= 30 && records.mean_step_ps() > 24.0 && records.mean_step_ps() < 26.5,
          "the edge pairs do not give the 25 ps step of the DELAYF model");
    $display("%0t stats accepted %0d crc %0d gap %0d no-room %0d lost %0d trained %0d status %0d slots %0d",
             $time, stat(0), stat(1), stat(2), stat(3), stat(4), stat(5), stat(6), stat(7));
    if (errors == 0) begin
      $display("PASS tb_return_link, %0d posts and %0d requests received", posts_received, requests_received);
      $finish;
    end else begin
      $display("FAIL tb_return_link, %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(64'd200_000_000_000);
    $display("FAIL tb_return_link, time-out");
    $fatal(1);
  end
endmodule
