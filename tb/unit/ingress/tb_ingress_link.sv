// Ingress link unit testbench

`timescale 1ps/1ps

module tb_ingress_link;
  import rxp_pkg::*;

  localparam int LINK_HALF_PS = 3333;
  localparam int PK_HALF_PS   = 5333;
  localparam int BIT_PS       = 1667;
  localparam int PAUSE_USED   = FIFO_WORDS - PAUSE_FREE_WORDS;

  logic clk_link = 1'b0;
  logic clk_pk   = 1'b0;
  logic clk_ctl  = 1'b0;
  always #(LINK_HALF_PS) clk_link = ~clk_link;
  always #(PK_HALF_PS)   clk_pk   = ~clk_pk;
  always #(10000)        clk_ctl  = ~clk_ctl;

  logic                   rst_link = 1'b1;
  logic                   rst_pk   = 1'b1;
  logic [31:0]            tx_word  = '1;
  logic [31:0]            lane_bits;
  logic [7:0]             delay_load_n;
  logic [7:0]             delay_move;
  logic [7:0]             delay_direction;
  logic [7:0]             delay_cflag;
  logic                   link_ready;
  logic                   pause;
  logic                   lost_framing;
  logic [8*32-1:0]        stats;
  logic                   desc_valid;
  logic                   desc_ready = 1'b0;
  logic [QUEUE_BITS-1:0]  desc_queue;
  logic [LENGTH_BITS-1:0] desc_length;
  logic [HASH_BITS-1:0]   desc_hash;
  logic                   data_valid;
  logic                   data_ready = 1'b0;
  logic [63:0]            data_word;
  logic [8*29-1:0]        lane_record;
  logic [10:0]            link_record;
  logic                   record_request;
  logic                   record_acknowledge;

  tb_lane_model #(.LANES(8), .BIT_PS(BIT_PS)) lanes (
    .clk(clk_link), .tx_word, .lane_bits,
    .delay_load_n, .delay_move, .delay_direction, .delay_cflag
  );

  rxp_ingress_link #(.PORT(0)) dut (
    .clk_link, .rst_link, .lane_bits,
    .delay_load_n, .delay_move, .delay_direction, .delay_cflag,
    .link_ready, .pause, .lost_framing, .stats,
    .lane_record, .link_record, .record_request, .record_acknowledge,
    .clk_pk, .rst_pk,
    .desc_valid, .desc_ready, .desc_queue, .desc_length, .desc_hash,
    .data_valid, .data_ready, .data_word
  );

  tb_lane_records #(.LANES(8), .BIT_PS(BIT_PS)) records (
    .clk_ctl, .lane_record, .link_record, .record_request, .record_acknowledge
  );

  int errors = 0;

  // stop after a few errors, later steps only repeat them
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%0t ERROR %s", $time, what);
      if (errors == 10) begin
        $display("FAIL tb_ingress_link, stopped after %0d errors", errors);
        $fatal(1);
      end
    end
  endtask

  function automatic logic [31:0] stat(input int index);
    return stats[32*index +: 32];
  endfunction

  // packets
  class Packet;
    int          queue;
    int          length;
    bit          hashed;
    logic [31:0] hash;
    bit          expect_commit;
    byte         data[];
    logic [31:0] words[$];
  endclass

  // share of packets sent with the three-word header
  int hash_percent = 50;

  function automatic logic [31:0] header_word(input int queue, input int length);
    logic [23:0] fields;
    logic [7:0]  crc;
    fields = {14'(length), 10'(queue)};
    crc = 8'hFF;
    for (int b = 0; b < 3; b++) crc = crc8_byte(crc, fields[8*b +: 8]);
    return {crc, fields};
  endfunction

  // Build the link words of a packet from its payload bytes. A hashed packet has the three-word
  // header, and its CRC-32 covers the hash word unless the sender leaves it out.
  function automatic Packet frame_packet(input int queue, input byte data[], input bit expect_commit,
                                         input byte pad = 8'd0, input bit hashed = 1'b0,
                                         input logic [31:0] hash = '0, input bit crc_skips_hash = 1'b0);
    Packet       p;
    logic [31:0] crc;
    int          payload_words;
    p = new();
    p.queue  = queue;
    p.length = data.size();
    p.data   = data;
    p.hashed = hashed;
    p.hash   = hashed ? hash : '0;
    p.expect_commit = expect_commit;
    payload_words = (p.length + 3) / 4;
    p.words.push_back(hashed ? INGRESS_START_HASH : INGRESS_START);
    p.words.push_back(header_word(queue, p.length));
    crc = 32'hFFFF_FFFF;
    if (hashed) begin
      p.words.push_back(hash);
      if (!crc_skips_hash)
        for (int b = 0; b < 4; b++) crc = crc32_byte(crc, hash[8*b +: 8]);
    end
    for (int w = 0; w < payload_words; w++) begin
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        value[8*b +: 8] = (4*w + b < p.length) ? data[4*w + b] : pad;
        crc = crc32_byte(crc, value[8*b +: 8]);
      end
      p.words.push_back(value);
    end
    p.words.push_back(~crc);
    p.words.push_back(INGRESS_IDLE);
    return p;
  endfunction

  function automatic Packet random_packet(input int queue, input int length);
    byte data[];
    data = new[length];
    foreach (data[i]) data[i] = byte'($urandom);
    return frame_packet(queue, data, 1'b1, 8'd0, $urandom_range(99) < hash_percent, $urandom);
  endfunction

  function automatic Packet hashed_packet(input int queue, input int length, input logic [31:0] hash);
    byte data[];
    data = new[length];
    foreach (data[i]) data[i] = byte'($urandom);
    return frame_packet(queue, data, 1'b1, 8'd0, 1'b1, hash);
  endfunction

  function automatic Packet plain_packet(input int queue, input int length);
    byte data[];
    data = new[length];
    foreach (data[i]) data[i] = byte'($urandom);
    return frame_packet(queue, data, 1'b1);
  endfunction

  // transmitter: pattern until link-ready is seen, then packets and idle words
  Packet       tx_queue[$];
  Packet       tx_current;
  Packet       expected[$];
  int          tx_index = 0;
  bit          tx_busy = 1'b0;
  bit          tx_traffic = 1'b0;
  int          tx_pattern = 0;
  int          tx_aborted = 0;
  bit          honour_pause = 1'b1;
  logic [3:0]  ready_delay = '0;
  logic [15:0] pause_delay = '1;
  bit          break_pattern = 1'b0;

  always @(posedge clk_link) begin
    ready_delay <= {ready_delay[2:0], link_ready};
    pause_delay <= {pause_delay[14:0], pause};

    if (!ready_delay[3]) begin
      if (tx_busy) tx_aborted++;
      tx_busy    = 1'b0;
      tx_traffic = 1'b0;
    end

    if (!tx_traffic) begin
      tx_word    <= (tx_pattern < 2) ? 32'hFFFF_FFFF : 32'h0;
      if (break_pattern && ready_delay[0] && tx_pattern == 1) begin
        tx_word       <= 32'h0;
        break_pattern = 1'b0;
      end
      tx_pattern = (tx_pattern + 1) % 4;
      if (tx_pattern == 0 && ready_delay[3]) tx_traffic = 1'b1;
    end else begin
      if (!tx_busy && tx_queue.size() != 0 && !(honour_pause && pause_delay[15])) begin
        tx_current = tx_queue.pop_front();
        tx_index   = 0;
        tx_busy    = 1'b1;
      end
      if (tx_busy) begin
        tx_word <= tx_current.words[tx_index];
        if (tx_index == tx_current.words.size() - 2 && tx_current.expect_commit)
          expected.push_back(tx_current);
        tx_index++;
        if (tx_index == tx_current.words.size()) tx_busy = 1'b0;
      end else begin
        tx_word <= INGRESS_IDLE;
      end
    end
  end

  // packer model with random stalls
  bit    pk_stall = 1'b0;
  int    pk_percent = 70;
  Packet pk_current;
  int    pk_word = 0;
  bit    pk_in_packet = 1'b0;
  int    received = 0;
  int    received_hashed = 0;
  int    pk_transfers = 0;
  int    pk_transfers_in_link_reset = 0;

  logic pk_was_reset = 1'b1;
  bit   first_cycle_transfer = 1'b0;

  always @(posedge clk_pk) begin
    if (rst_pk) check(!desc_valid && !data_valid, "transfer offered during packer reset");
    if (pk_was_reset && !rst_pk) first_cycle_transfer = desc_valid && desc_ready;
    pk_was_reset <= rst_pk;

    if (desc_valid && desc_ready) begin
      pk_transfers++;
      if (rst_link) pk_transfers_in_link_reset++;
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("unexpected descriptor queue %0d length %0d", desc_queue, desc_length));
      end else begin
        pk_current = expected.pop_front();
        check(desc_queue == QUEUE_BITS'(pk_current.queue) && desc_length == LENGTH_BITS'(pk_current.length),
              $sformatf("descriptor queue %0d length %0d, expected %0d %0d",
                        desc_queue, desc_length, pk_current.queue, pk_current.length));
        check(desc_hash == {pk_current.hashed, pk_current.hash},
              $sformatf("descriptor of queue %0d hash %h, expected %h", desc_queue, desc_hash,
                        {pk_current.hashed, pk_current.hash}));
        if (pk_current.hashed) received_hashed++;
        pk_in_packet = 1'b1;
        pk_word      = 0;
      end
    end

    if (data_valid && data_ready) begin
      logic [63:0] want;
      pk_transfers++;
      if (rst_link) pk_transfers_in_link_reset++;
      check(pk_in_packet, "data word outside a packet");
      if (pk_in_packet) begin
        for (int b = 0; b < 8; b++)
          want[8*b +: 8] = (8*pk_word + b < pk_current.length) ? pk_current.data[8*pk_word + b] : 8'd0;
        check(data_word == want, $sformatf("packet %0d word %0d is %h, expected %h",
                                           received, pk_word, data_word, want));
        pk_word++;
        if (pk_word == (pk_current.length + 7) / 8) begin
          pk_in_packet = 1'b0;
          received++;
        end
      end
    end

    desc_ready <= !pk_stall && !pk_in_packet && ($urandom_range(99) < pk_percent);
    data_ready <= !pk_stall && pk_in_packet && ($urandom_range(99) < pk_percent);
  end

  // pause against the FIFO fill two cycles before, the read pointer seen by the link lags by at
  // most 12 cycles more
  int         write_history[16];
  int         read_history[16];
  logic [3:0] reset_history = '1;

  function automatic int fill(input int read_age);
    return (write_history[1] - read_history[read_age]) & 32'hFFF;
  endfunction

  always @(posedge clk_link) begin
    if (reset_history == '0 && !rst_link && write_history[15] >= 0) begin
      if (!pause)
        check(fill(1) <= PAUSE_USED,
              $sformatf("pause low with %0d words used", fill(1)));
      else
        check(fill(13) > PAUSE_USED,
              $sformatf("pause high with %0d words used 13 cycles before", fill(13)));
    end
    reset_history <= {reset_history[2:0], rst_link};
    for (int i = 15; i > 0; i--) begin
      write_history[i] = write_history[i-1];
      read_history[i]  = read_history[i-1];
    end
    write_history[0] = int'(dut.fifo.write_pointer);
    read_history[0]  = int'(dut.fifo.read_pointer);
  end

  // nothing is written or committed during the link reset
  always @(posedge clk_link)
    if (rst_link) check(!dut.fifo.write_enable && !dut.fifo.commit_enable, "FIFO written during link reset");

  // steps shared by the tests
  task automatic cycles(input int n);
    repeat (n) @(posedge clk_link);
  endtask

  task automatic link_reset(input int n);
    @(posedge clk_link) rst_link <= 1'b1;
    cycles(n);
    @(posedge clk_link) rst_link <= 1'b0;
  endtask

  // assert the reset at once, from a falling edge
  task automatic link_reset_now(input int n);
    rst_link = 1'b1;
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
      $display("FAIL tb_ingress_link, training failed");
      $fatal(1);
    end
  endtask

  // scans that ended, each of which must give one counted attempt
  int scans_seen = 0;

  always @(posedge clk_link)
    if (dut.align.to_centre) scans_seen++;

  // the records of a locked link against the DELAYF model and the lane lags
  task automatic check_records(input string what, input int scans_before, input int attempts_before);
    int    aligned [8];
    string problem;
    cycles(100);
    check(records.result() == 1, $sformatf("%s: record result %0d after a lock", what, records.result()));
    check(8'(records.attempts() - attempts_before) == 8'(scans_seen - scans_before),
          $sformatf("%s: %0d attempts recorded for %0d scans", what, 8'(records.attempts() - attempts_before),
                    scans_seen - scans_before));
    for (int l = 0; l < 8; l++) begin
      problem = records.locked_problem(l, lanes.tap_of(l), 12, 36);
      check(problem == "", {what, ": ", problem});
      aligned[l] = records.aligned_bits(l, lanes.delay_of(l));
      check(aligned[l] == aligned[0] && aligned[l] % 4 == 0,
            $sformatf("%s: lane %0d slip %0d leaves it %0d bits behind, lane 0 %0d", what, l, records.slip(l),
                      aligned[l], aligned[0]));
    end
    if (errors != 0) records.show(what);
  endtask

  task automatic wait_drained(input string what);
    int n;
    n = 0;
    while ((tx_queue.size() != 0 || tx_busy || expected.size() != 0 || pk_in_packet) && n < 200000) begin
      @(posedge clk_link);
      n++;
    end
    check(n < 200000, {"traffic not drained, ", what});
    cycles(40);
  endtask

  task automatic send(input Packet p);
    tx_queue.push_back(p);
  endtask

  task automatic send_mix(input int count);
    int sizes[6] = '{64, 65, 71, 256, 1500, 9216};
    for (int i = 0; i < count; i++)
      send(random_packet($urandom_range(1023), (i < 6) ? sizes[i] : $urandom_range(64, 2000)));
  endtask

  // every lane lag is a word phase plus its own skew of up to two bit times
  task automatic set_lanes(input int phase, input int pattern);
    for (int l = 0; l < 8; l++) begin
      int skew;
      case (pattern)
        0:       skew = 0;
        1:       skew = (l * 2 * BIT_PS) / 7;
        2:       skew = (l % 2) ? 2 * BIT_PS : 0;
        default: skew = $urandom_range(2 * BIT_PS);
      endcase
      lanes.set_lag(l, longint'(phase * BIT_PS + skew + 611));
    end
  endtask

  initial begin
    int trained_before;
    int crc_before;
    int lost_before;
    int overflow_before;
    int aborted_before;
    int committed_before;
    int hashed_before;
    int scans_before;
    int attempts_before;
    logic [8*29+10:0] copy_before;
    int eye_first;
    int eye_last;
    int run_first;
    int run_width;
    int expected_first;
    int expected_width;
    int widest_runs;
    int n;
    Packet p;
    byte inner[];
    byte outer[];
    logic [31:0] hash_values[6] = '{32'h0, 32'hFFFF_FFFF, INGRESS_IDLE, INGRESS_START, INGRESS_START_HASH,
                                    32'h8000_0001};
    logic [31:0] stray_values[4] = '{32'h1234_5678, INGRESS_START_HASH ^ 32'h0000_0001,
                                     INGRESS_START ^ 32'h8000_0000, INGRESS_IDLE ^ 32'h0001_0000};
    string header_states[2] = '{"F_HEADER", "F_HASH"};

    for (int i = 0; i < 16; i++) write_history[i] = -1;
    set_lanes(0, 0);
    cycles(20);
    @(posedge clk_pk) rst_pk <= 1'b0;
    link_reset(10);

    // training over every word phase and skew pattern
    for (int phase = 0; phase < 4; phase++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        if (pattern == 3 && phase != 1) continue;
        $display("%0t training word phase %0d skew pattern %0d", $time, phase, pattern);
        trained_before = stat(3);
        scans_before = scans_seen;
        attempts_before = records.attempts();
        set_lanes(phase, pattern);
        link_reset(20);
        wait_ready($sformatf("phase %0d pattern %0d", phase, pattern));
        cycles(2);
        check(stat(3) == trained_before + 1, "training completion not counted");
        for (int l = 0; l < 8; l++) $write(" %0d", lanes.tap_of(l));
        $display("  taps");
        check_records($sformatf("phase %0d pattern %0d", phase, pattern), scans_before, attempts_before);
        if (phase == 1 && pattern == 3) records.show("random skew");
        send_mix(8);
        wait_drained($sformatf("phase %0d pattern %0d", phase, pattern));
        check(!lost_framing, "lost framing on good traffic");
      end

    // a lane whose eye is too small never locks, and every attempt is recorded with its fault
    $display("%0t lane 5 eye too small", $time);
    scans_before = scans_seen;
    attempts_before = records.attempts();
    lanes.set_guard(5, 800);
    link_reset(20);
    n = 0;
    while (scans_seen - scans_before < 3 && n < 200000) begin
      @(posedge clk_link);
      n++;
    end
    cycles(400);
    records.show("eye too small");
    check(!link_ready, "link ready with a closed eye on lane 5");
    check(records.result() == 2, $sformatf("eye too small recorded as %0d", records.result()));
    check(8'(records.attempts() - attempts_before) == 8'(scans_seen - scans_before) && scans_seen - scans_before >= 3,
          $sformatf("%0d attempts recorded for %0d scans", 8'(records.attempts() - attempts_before),
                    scans_seen - scans_before));
    for (int l = 0; l < 8; l++)
      if (l == 5)
        check(records.fault(l) && records.width(l) < 8, "lane 5 not recorded at fault with a small window");
      else
        check(!records.fault(l) && records.width(l) >= 8, $sformatf("lane %0d recorded at fault", l));

    // a link reset between the scan and the read leaves the copy
    $display("%0t link reset between the scan and the read", $time);
    while (!dut.align.state[1]) @(posedge clk_link);
    @(posedge clk_link) rst_link <= 1'b1;
    cycles(100);
    copy_before = records.copy;
    cycles(30000);
    check(records.copy == copy_before, "the record copy changed in a link reset");
    check(records.result() == 2, "the record of the failed attempt lost in a link reset");
    lanes.set_guard(5, 400);
    scans_before = scans_seen;
    attempts_before = records.attempts();
    @(posedge clk_link) rst_link <= 1'b0;
    wait_ready("after a lane that never locked");
    check_records("after a lane that never locked", scans_before, attempts_before);

    // a pattern that breaks after the lock and before traffic ends the same attempt
    $display("%0t pattern broken before traffic", $time);
    scans_before = scans_seen;
    attempts_before = records.attempts();
    break_pattern = 1'b1;
    link_reset(20);
    n = 0;
    while (!lost_framing && n < 60000) begin
      @(posedge clk_link);
      n++;
    end
    cycles(200);
    check(lost_framing, "a pattern broken before traffic kept framing");
    check(records.result() == 6, $sformatf("pattern broken before traffic recorded as %0d", records.result()));
    check(8'(records.attempts() - attempts_before) == 8'(scans_seen - scans_before),
          $sformatf("pattern broken: %0d attempts recorded for %0d scans",
                    8'(records.attempts() - attempts_before), scans_seen - scans_before));

    // Give lane 3 a jitter-free eye from tap 47 to 81, so its record depends only on the dwell. One
    // bit in the fourth settle time of the watch fails taps 67 to 81, and bits in the settle time
    // before the watch and in a fifth settle time of the watch, which the scan never reaches,
    // leave taps 47 to 66 good.
    $display("%0t dwell per tap", $time);
    set_lanes(0, 0);
    lanes.set_lag(3, 892);
    lanes.set_jitter_free(3, 1'b1);
    eye_first = 64;
    while (lanes.tap_in_eye(3, eye_first - 1)) eye_first--;
    eye_last = 64;
    while (lanes.tap_in_eye(3, eye_last + 1)) eye_last++;
    lanes.add_upset(3, eye_first + 20, eye_last, 70);
    lanes.add_upset(3, eye_first, eye_first + 19, 5);
    lanes.add_upset(3, eye_first, eye_first + 19, 88);

    // find the widest run that the dwell leaves, which must be unique
    expected_first = 0;
    expected_width = 0;
    run_first = 0;
    run_width = 0;
    widest_runs = 0;
    for (int tap = 0; tap < 128; tap++) begin
      if (lanes.tap_in_eye(3, tap) && !(tap >= eye_first + 20 && tap <= eye_last)) begin
        if (run_width == 0) run_first = tap;
        run_width++;
        if (run_width > expected_width) begin
          expected_first = run_first;
          expected_width = run_width;
          widest_runs = 1;
        end else if (run_width == expected_width) begin
          widest_runs++;
        end
      end else begin
        run_width = 0;
      end
    end
    check(widest_runs == 1 && expected_first == eye_first && expected_width == 20 && eye_last - eye_first + 1 > 20,
          $sformatf("dwell per tap: eye %0d..%0d leaves %0d widest runs of %0d taps at %0d", eye_first, eye_last,
                    widest_runs, expected_width, expected_first));

    // train and compare lane 3 exactly
    scans_before = scans_seen;
    attempts_before = records.attempts();
    link_reset(20);
    wait_ready("dwell per tap");
    check_records("dwell per tap", scans_before, attempts_before);
    $display("%0t dwell per tap: lane 3 window %0d taps at %0d, tap %0d, expected %0d taps at %0d, tap %0d", $time,
             records.width(3), records.first(3), lanes.tap_of(3), expected_width, expected_first,
             expected_first + expected_width / 2);
    check(records.first(3) == expected_first && records.width(3) == expected_width,
          $sformatf("dwell per tap: lane 3 window %0d taps at %0d, expected %0d taps at %0d", records.width(3),
                    records.first(3), expected_width, expected_first));
    check(lanes.tap_of(3) == expected_first + expected_width / 2,
          $sformatf("dwell per tap: lane 3 at tap %0d, expected %0d", lanes.tap_of(3),
                    expected_first + expected_width / 2));
    lanes.clear_upsets();
    lanes.set_jitter_free(3, 1'b0);

    set_lanes(2, 3);
    scans_before = scans_seen;
    attempts_before = records.attempts();
    link_reset(20);
    wait_ready("random skew");
    check_records("random skew", scans_before, attempts_before);

    // bad CRC-32 drops one packet and keeps framing
    $display("%0t bad CRC-32", $time);
    crc_before = stat(1);
    committed_before = stat(0);
    send(random_packet(1, 64));
    p = random_packet(2, 200);
    p.words[10] = p.words[10] ^ 32'h0000_0100;
    p.expect_commit = 1'b0;
    send(p);
    send(random_packet(3, 65));
    wait_drained("bad CRC-32");

    // padding bytes that are not zero are cleared in the FIFO, with either header
    $display("%0t padding not zero", $time);
    p = random_packet(8, 65);
    send(frame_packet(8, p.data, 1'b1, 8'hA5));
    send(frame_packet(8, p.data, 1'b1, 8'h5A, 1'b1, 32'h0BAD_F00D));
    wait_drained("padding");
    check(stat(1) == crc_before + 1, "CRC-32 error not counted");
    check(stat(0) == committed_before + 4, "committed count after a CRC-32 error");
    check(!lost_framing, "CRC-32 error lost framing");

    // three-word and two-word headers back to back, with hash words that look like link codes
    $display("%0t three-word and two-word headers mixed", $time);
    committed_before = stat(0);
    hashed_before = received_hashed;
    foreach (hash_values[i]) begin
      send(hashed_packet(100 + i, 64 + i, hash_values[i]));
      send(plain_packet(200 + i, 64 + 3 * i));
    end
    for (int i = 0; i < 12; i++) begin
      send(hashed_packet(300 + i, 64, $urandom));
      send(hashed_packet(400 + i, 64, $urandom));
      send(plain_packet(500 + i, 64));
    end
    wait_drained("mixed headers");
    check(stat(0) == committed_before + 2 * $size(hash_values) + 36, "mixed headers not all committed");
    check(received_hashed == hashed_before + $size(hash_values) + 24, "hashed packets not all received");
    check(stat(1) == crc_before + 1 && !lost_framing, "mixed headers counted as errors");

    // the CRC-32 covers the hash word, so a damaged hash drops that packet only
    $display("%0t damaged hash word", $time);
    committed_before = stat(0);
    send(hashed_packet(50, 64, 32'h1357_9BDF));
    p = hashed_packet(51, 64, 32'h1234_5678);
    p.words[2] = p.words[2] ^ 32'h0001_0000;
    p.expect_commit = 1'b0;
    send(p);
    send(hashed_packet(52, 64, 32'h1234_5678));
    send(plain_packet(53, 64));
    wait_drained("damaged hash word");
    check(stat(1) == crc_before + 2, "damaged hash word not counted as a CRC-32 error");
    check(stat(0) == committed_before + 3, "committed count after a damaged hash word");
    check(!lost_framing, "damaged hash word lost framing");

    // a sender whose CRC-32 leaves the hash word out
    $display("%0t CRC-32 without the hash word", $time);
    p = hashed_packet(54, 100, 32'h2468_ACE0);
    p = frame_packet(54, p.data, 1'b0, 8'd0, 1'b1, 32'h2468_ACE0, 1'b1);
    send(p);
    send(hashed_packet(55, 100, 32'h2468_ACE0));
    wait_drained("CRC-32 without the hash word");
    check(stat(1) == crc_before + 3, "CRC-32 taken without the hash word");
    check(stat(0) == committed_before + 4, "committed count after a CRC-32 without the hash word");
    check(!lost_framing, "CRC-32 without the hash word lost framing");

    // bad header CRC-8 loses framing and holds it
    $display("%0t bad header CRC-8", $time);
    lost_before = stat(2);
    send(random_packet(4, 64));
    p = random_packet(5, 64);
    p.words[1] = p.words[1] ^ 32'h0100_0000;
    p.expect_commit = 1'b0;
    send(p);
    wait_drained("bad CRC-8");
    cycles(2000);
    check(lost_framing && !link_ready, "bad header CRC-8 did not hold lost framing");
    check(stat(2) == lost_before + 1, "lost framing not counted once");
    link_reset(30);
    check(!lost_framing, "lost framing not cleared by the link reset");
    wait_ready("after bad CRC-8");
    send_mix(3);
    wait_drained("after bad CRC-8");

    // lengths outside the specification's range lose framing
    for (int i = 0; i < 2; i++) begin
      int bad_length;
      bad_length = (i == 0) ? MIN_PACKET - 1 : MAX_PACKET + 1;
      $display("%0t header length %0d", $time, bad_length);
      p = random_packet(6, 64);
      p.words[1] = header_word(6, bad_length);
      p.expect_commit = 1'b0;
      send(p);
      wait_drained("bad length");
      cycles(100);
      check(lost_framing, $sformatf("length %0d accepted", bad_length));
      link_reset(30);
      wait_ready("after bad length");
    end

    // a stray word where idle or start is expected loses framing, also one bit from a code
    foreach (stray_values[i]) begin
      $display("%0t stray word %h between packets", $time, stray_values[i]);
      lost_before = stat(2);
      committed_before = stat(0);
      p = (i % 2) ? hashed_packet(7, 64, INGRESS_START_HASH) : plain_packet(7, 64);
      p.words.push_back(stray_values[i]);
      send(p);
      wait_drained("stray word");
      cycles(100);
      check(lost_framing, $sformatf("stray word %h between packets accepted", stray_values[i]));
      check(stat(2) == lost_before + 1, "stray word not counted as lost framing");
      check(stat(0) == committed_before + 1, "packet before the stray word not committed");
      link_reset(30);
      wait_ready("after stray word");
    end

    // a payload that embeds idle, start, a valid header and its own CRC
    $display("%0t embedded packet, good outer header", $time);
    inner = new[64];
    foreach (inner[i]) inner[i] = byte'($urandom);
    p = frame_packet(5, inner, 1'b0);
    outer = new[4 * (p.words.size() + 1)];
    outer[0] = INGRESS_IDLE[7:0];
    outer[1] = INGRESS_IDLE[15:8];
    outer[2] = INGRESS_IDLE[23:16];
    outer[3] = INGRESS_IDLE[31:24];
    foreach (p.words[w])
      for (int b = 0; b < 4; b++) outer[4 + 4*w + b] = p.words[w][8*b +: 8];
    committed_before = stat(0);
    send(frame_packet(9, outer, 1'b1));
    wait_drained("embedded, good outer header");
    check(stat(0) == committed_before + 1, "embedded packet committed separately");

    $display("%0t embedded packet, damaged outer header", $time);
    p = frame_packet(9, outer, 1'b0);
    p.words[1] = p.words[1] ^ 32'h0000_0400;
    send(p);
    wait_drained("embedded, damaged outer header");
    cycles(200);
    check(lost_framing, "damaged outer header not lost framing");
    check(stat(0) == committed_before + 1, "inner packet committed after a damaged header");
    link_reset(30);
    wait_ready("after embedded");

    // pause threshold, exactly at and one word past it, the word held at the read port not counted
    $display("%0t pause threshold", $time);
    pk_stall = 1'b1;
    send(random_packet(10, 8 * (PAUSE_USED - 8)));
    send(random_packet(11, 65));
    cycles(6000);
    check(!pause, "pause high with the threshold's words used");
    pk_stall = 1'b0;
    wait_drained("pause threshold low");
    pk_stall = 1'b1;
    send(random_packet(10, 8 * (PAUSE_USED - 8)));
    send(random_packet(11, 73));
    cycles(6000);
    check(pause, "pause low one word past the threshold");
    pk_stall = 1'b0;
    wait_drained("pause threshold high");
    check(!pause, "pause still high after draining");

    // a sender that honours pause never loses a packet
    $display("%0t pause with maximum-size packets", $time);
    overflow_before = stat(5);
    pk_stall = 1'b1;
    for (int i = 0; i < 108; i++) send(random_packet(i, 64));
    for (int i = 0; i < 4; i++) send(random_packet(100 + i, MAX_PACKET));
    cycles(40000);
    check(pause, "pause low with the FIFO nearly full");
    pk_stall = 1'b0;
    wait_drained("pause with maximum-size packets");
    check(stat(5) == overflow_before, "packet dropped although pause was honoured");

    // a sender that ignores pause overflows the FIFO
    $display("%0t FIFO full", $time);
    honour_pause = 1'b0;
    pk_stall = 1'b1;
    send(random_packet(20, MAX_PACKET));
    p = random_packet(21, MAX_PACKET);
    p.expect_commit = 1'b0;
    send(p);
    cycles(6000);
    check(stat(5) == overflow_before + 1, "overflow not counted");
    pk_stall = 1'b0;
    wait_drained("FIFO full");
    send(random_packet(22, 100));
    wait_drained("after FIFO full");

    $display("%0t FIFO full of minimum-size packets", $time);
    pk_stall = 1'b1;
    for (int i = 0; i < FIFO_WORDS / 8; i++) send(random_packet(i, 64));
    p = random_packet(1000, 64);
    p.expect_commit = 1'b0;
    send(p);
    cycles(7000);
    check(stat(5) == overflow_before + 2, "packet past a full FIFO not dropped");
    pk_stall = 1'b0;
    wait_drained("FIFO full of minimum-size packets");
    honour_pause = 1'b1;

    // link reset in mid-packet
    $display("%0t link reset in mid-packet", $time);
    aborted_before = stat(7);
    committed_before = stat(0);
    pk_stall = 1'b1;
    send_mix(3);
    p = random_packet(30, MAX_PACKET);
    p.expect_commit = 1'b0;
    send(p);
    while (!(tx_busy && tx_current == p && tx_index > 400)) @(posedge clk_link);
    pk_transfers_in_link_reset = 0;
    @(posedge clk_link) rst_link <= 1'b1;
    cycles(4);
    pk_stall = 1'b0;
    cycles(3000);
    check(pk_transfers_in_link_reset > 0, "committed packets not readable during the link reset");
    check(expected.size() == 0, "committed packets not all read during the link reset");
    @(posedge clk_link) rst_link <= 1'b0;
    check(stat(7) == aborted_before + 1, "aborted packet not counted");
    check(stat(0) == committed_before + 3, "aborted packet committed");
    wait_ready("after link reset");
    send_mix(4);
    wait_drained("after link reset");

    // link reset with the framer holding the start code, then the header word, of a three-word header
    foreach (header_states[i]) begin
      $display("%0t link reset in a three-word header, framer in %s", $time, header_states[i]);
      aborted_before = stat(7);
      committed_before = stat(0);
      send(plain_packet(60, 64));
      p = hashed_packet(61, 256, 32'hCAFE_0000 + i);
      p.expect_commit = 1'b0;
      send(p);
      n = 0;
      do begin
        @(negedge clk_link);
        n++;
      end while (!(tx_current == p && dut.frame_state.name() == header_states[i]) && n < 20000);
      check(n < 20000, {"framer never in ", header_states[i]});
      link_reset_now(4);
      check(stat(7) == aborted_before + 1, "packet cut in its header not counted");
      check(stat(0) == committed_before + 1, "packet cut in its header committed");
      wait_ready("after a reset in a three-word header");
      send_mix(4);
      wait_drained("after a reset in a three-word header");
      check(stat(0) == committed_before + 5, "packets after a reset in a three-word header");
    end

    // link reset in each cycle from three before to three after the framer takes the CRC word
    for (int offset = -3; offset <= 3; offset++) begin
      int    committed_rise;
      int    cut_rise;
      string outcome;
      $display("%0t link reset %0d cycles from the CRC word at the framer", $time, offset);
      aborted_before = stat(7);
      committed_before = stat(0);
      pk_stall = 1'b1;
      p = plain_packet(70, 64 + 4 * (offset + 3));
      p.expect_commit = 1'b0;
      send(p);

      // find the cycle, counting payload words left before the CRC word
      for (n = 0; n < 20000; n++) begin
        @(negedge clk_link);
        if (tx_current == p && (offset < 0 ? dut.frame_state.name() == "F_PAYLOAD" && dut.words_left == -offset
                                           : dut.frame_state.name() == "F_CRC")) break;
      end
      check(n < 20000, $sformatf("framer never %0d cycles from the CRC word", offset));
      repeat (offset > 0 ? offset : 0) @(negedge clk_link);
      link_reset_now(4);
      cycles(4);

      // exactly one of committed and cut short, and a cut packet is never offered
      committed_rise = stat(0) - committed_before;
      cut_rise = stat(7) - aborted_before;
      outcome = committed_rise == 1 && cut_rise == 0 ? "committed" :
                committed_rise == 0 && cut_rise == 1 ? "counted as cut" :
                $sformatf("committed %0d, cut %0d", committed_rise, cut_rise);
      $display("%0t reset %0d cycles from the CRC word: %s", $time, offset, outcome);
      check(committed_rise + cut_rise == 1,
            $sformatf("reset %0d cycles from the CRC word: committed rose by %0d and cut short by %0d, expected 1 in all",
                      offset, committed_rise, cut_rise));
      if (offset == -3) check(cut_rise == 1, "packet reset three cycles before its CRC word not counted as cut");
      if (offset == 3) check(committed_rise == 1, "packet reset three cycles after its CRC word not committed");
      cycles(200);
      if (committed_rise == 1) begin
        check(desc_valid, $sformatf("committed packet not offered after a reset %0d cycles from its CRC word", offset));
        expected.push_back(p);
      end else begin
        check(!desc_valid, $sformatf("packet cut %0d cycles from its CRC word offered to the packer", offset));
      end
      pk_stall = 1'b0;
      wait_ready("after a reset near a CRC word");
      send(random_packet(71, 64));
      wait_drained("after a reset near a CRC word");
      check(stat(0) == committed_before + committed_rise + 1, "packet after a reset near a CRC word not committed");
    end

    // packer reset blocks transfers, the first cycle after it transfers
    $display("%0t packer reset", $time);
    pk_stall = 1'b1;
    send(random_packet(40, 64));
    send(random_packet(41, 300));
    cycles(1000);
    @(posedge clk_pk) rst_pk <= 1'b1;
    pk_stall = 1'b0;
    pk_percent = 100;
    repeat (200) @(posedge clk_pk);
    @(posedge clk_pk) rst_pk <= 1'b0;
    repeat (2) @(posedge clk_pk);
    check(first_cycle_transfer, "no descriptor in the first cycle after the packer reset");
    wait_drained("packer reset");
    pk_percent = 70;

    $display("%0t stats committed %0d crc %0d lost %0d trained %0d words %0d overflow %0d bytes %0d aborted %0d",
             $time, stat(0), stat(1), stat(2), stat(3), stat(4), stat(5), stat(6), stat(7));
    check(received_hashed > 100 && received - received_hashed > 100, "both headers received throughout");
    $display("%0t edge pairs of %0d locked lanes give a mean step of %.2f ps", $time, records.pair_count,
             records.mean_step_ps());
    check(records.pair_count >= 100 && records.mean_step_ps() > 24.0 && records.mean_step_ps() < 26.5,
          "the edge pairs do not give the 25 ps step of the DELAYF model");
    if (errors == 0) begin
      $display("PASS tb_ingress_link, %0d packets received, %0d with a hash", received, received_hashed);
      $finish;
    end else begin
      $display("FAIL tb_ingress_link, %0d errors", errors);
      $fatal(1);
    end
  end

  // stop a run that hangs
  initial begin
    #(64'd400_000_000_000);
    $display("FAIL tb_ingress_link, time-out");
    $fatal(1);
  end
endmodule
