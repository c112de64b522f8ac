// Control unit testbench

`timescale 1ns/1fs

module tb_control;
  import rxp_pkg::*;

  // clocks
  logic clk_ctl = 0, clk_pk = 0, clk_eg = 0;
  logic link_clock_free [3] = '{0, 0, 0};
  bit   link_run [3] = '{1, 1, 1};
  logic clk_in0, clk_in1, clk_ret;

  always #10ns     clk_ctl = ~clk_ctl;
  always #5.333ns  clk_pk  = ~clk_pk;
  always #3.333ns  clk_eg  = ~clk_eg;
  realtime link_half [3] = '{3.331ns, 3.336ns, 3.329ns};
  always #(link_half[0]) link_clock_free[0] = ~link_clock_free[0];
  always #(link_half[1]) link_clock_free[1] = ~link_clock_free[1];
  always #(link_half[2]) link_clock_free[2] = ~link_clock_free[2];

  assign clk_in0 = link_clock_free[0] & link_run[0];
  assign clk_in1 = link_clock_free[1] & link_run[1];
  assign clk_ret = link_clock_free[2] & link_run[2];

  // design ports
  logic        rst_ctl = 1, rst_pk = 1;
  logic        req_valid = 0, req_ready, req_write = 0;
  logic [15:0] req_addr = 0;
  logic [31:0] req_data = 0;
  logic [7:0]  req_tag = 0;
  logic        rsp_valid, rsp_ready = 0;
  logic [63:0] rsp_word;
  logic [1:0]  pb_valid, pb_write;
  logic [19:0] pb_addr [2];
  logic [63:0] pb_wdata [2];
  logic [1:0]  pr_valid;
  logic [63:0] pr_rdata [2] = '{0, 0};
  logic [1:0]  page_held = 0;
  logic [255:0] in0_stats = 0, in1_stats = 0, ret_stats = 0, eg_stats = 0;
  logic [2:0]  link_toggle;
  logic [2:0]  link_lost_framing = 0;
  logic [2:0]  link_ready = 0;
  logic [2:0]  link_reset;
  logic        pll_locked = 1;
  logic        flash_csn, flash_clk;
  logic [3:0]  flash_io_o, flash_io_oe, flash_io_i;
  logic        reconfigure_n;
  logic [18*29-1:0] lane_records = '0;
  logic [3*11-1:0]  link_records = '0;
  logic [2:0]       record_request = '0;
  logic [2:0]       record_acknowledge;

  rxp_control #(.IMAGE_ID(8'h01)) dut (.*);

  // Lane records, sent from each link's own clock domain as the links do: the value changes with
  // the request toggle and stays until the acknowledgement has come back.
  logic [8*29-1:0] record_lanes_next [3];
  logic [10:0]     record_link_next [3];
  bit              record_pending [3] = '{0, 0, 0};
  int              records_sent [3] = '{0, 0, 0};

  for (genvar i = 0; i < 3; i++) begin : record_sources
    localparam int LANES = i == 2 ? 2 : 8;
    logic [1:0] acknowledge_sync = '0;
    wire        clk_link = i == 0 ? clk_in0 : i == 1 ? clk_in1 : clk_ret;

    always @(posedge clk_link) begin
      acknowledge_sync <= {acknowledge_sync[0], record_acknowledge[i]};
      if (record_pending[i] && acknowledge_sync[1] == record_request[i]) begin
        lane_records[8*29*i +: 29*LANES] <= record_lanes_next[i][0 +: 29*LANES];
        link_records[11*i +: 11]         <= record_link_next[i];
        record_request[i]                <= ~record_request[i];
        record_pending[i] = 0;
        records_sent[i]++;
      end
    end
  end

  // link clocks divided by 16
  logic [2:0] divider [3] = '{0, 0, 0};
  logic [2:0] toggle_q = 0;

  always @(posedge clk_in0) begin divider[0] <= divider[0] + 1; if (divider[0] == 7) toggle_q[0] <= ~toggle_q[0]; end
  always @(posedge clk_in1) begin divider[1] <= divider[1] + 1; if (divider[1] == 7) toggle_q[1] <= ~toggle_q[1]; end
  always @(posedge clk_ret) begin divider[2] <= divider[2] + 1; if (divider[2] == 7) toggle_q[2] <= ~toggle_q[2]; end
  assign link_toggle = toggle_q;

  // statistics counters, counter k steps by k + 1
  int unsigned stat_cycles [4] = '{0, 0, 0, 0};

  always @(posedge clk_in0) begin stat_cycles[0]++; for (int k = 0; k < 8; k++) in0_stats[32*k +: 32] <= stat_cycles[0] * (k + 1); end
  always @(posedge clk_in1) begin stat_cycles[1]++; for (int k = 0; k < 8; k++) in1_stats[32*k +: 32] <= stat_cycles[1] * (k + 1); end
  always @(posedge clk_ret) begin stat_cycles[2]++; for (int k = 0; k < 8; k++) ret_stats[32*k +: 32] <= stat_cycles[2] * (k + 1); end
  always @(posedge clk_eg)  begin stat_cycles[3]++; for (int k = 0; k < 8; k++) eg_stats[32*k +: 32]  <= stat_cycles[3] * (k + 1); end

  // flash
  logic [3:0] model_o, model_oe;
  tb_spi_flash flash_model (.csn(flash_csn), .sck(flash_clk), .io(flash_io_i), .drive_o(model_o), .drive_oe(model_oe));

  for (genvar i = 0; i < 4; i++) begin : io_lines
    assign flash_io_i[i] = flash_io_oe[i] ? flash_io_o[i] : (model_oe[i] ? model_o[i] : 1'b1);
  end

  int errors = 0;
  int contention = 0;
  int stale_checks = 0;

  always @(posedge clk_ctl)
    if ((flash_io_oe & model_oe) != 0) contention++;

  // ring timer floor, 4 T >= 11 N with 8-byte entries and 2 T >= 15 N with 16-byte entries
  function automatic int floor_ticks(input bit wide, input int rings);
    if (rings == 0) return 1;
    return wide ? (15 * rings + 1) / 2 : (11 * rings + 3) / 4;
  endfunction

  // the registered validator result and ring floor must match their inputs when a request uses them
  always @(negedge clk_ctl)
    if (int'(dut.r_state) == 1 && !dut.rst) begin
      stale_checks++;
      if (dut.failing_q != dut.failing || dut.spread_q != dut.spread || dut.staged_sum_q != dut.staged_sum
          || dut.active_sum_q != dut.active_sum
          || dut.ring_floor != 16'(floor_ticks(dut.staged[9][0], int'(dut.active_rings)))) begin
        errors++;
        $display("[tb] FAIL %0t: registered validator result is stale", $time);
      end
    end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("[tb] FAIL %0t: %s", $time, what);
    end
  endtask

  // Port tables. Each access but a global setting is answered in order, a few packer cycles out of
  // reset after it, plus an extra latency; held answers wait until they are let go.
  logic [63:0] port_table [2][int unsigned];
  int          global_writes [2] = '{0, 0};
  int          global_last [2] = '{0, 0};
  int          global_entries = 0;
  logic [63:0] global_seen [2][10];
  bit          silent_table8 = 0;
  bit          silent_writes = 0;
  int          extra_latency = 0;
  bit          hold_answers [2] = '{0, 0};
  int          answers_shown [2] = '{0, 0};

  // Completion size of each port. A port refuses a size switch while it has an enabled ring or is
  // marked busy, and a silent port switches but never answers.
  bit          port_wide [2] = '{0, 0};
  bit          wide_at_access [2] = '{0, 0};
  bit          port_busy [2] = '{0, 0};
  bit          silent_switch [2] = '{0, 0};
  int          rings_on [2] = '{0, 0};
  int          switch_asks [2] = '{0, 0};
  int          switch_answers [2] = '{0, 0};
  bit          switch_refused [2] = '{0, 0};
  realtime     switch_asked_at [2];
  realtime     switch_answered_at [2];
  int          entries_at_switch_answer [2];
  int          packer_resets = 0;

  always @(posedge rst_pk) packer_resets++;

  for (genvar p = 0; p < 2; p++) begin : port_models
    logic [63:0] answer_queue [$];
    int          answer_due [$];
    bit          answer_switch [$];
    int          cycle = 0;
    bit          answer_shown = 0;

    // show an answer only out of reset, and hold it until a cycle out of reset has taken it
    assign pr_valid[p] = answer_shown && !rst_pk;

    always @(posedge clk_pk) begin
      if (!rst_pk) begin
        cycle++;
        answer_shown <= 1'b0;
        if (answer_queue.size() > 0 && answer_due[0] <= cycle && !hold_answers[p]) begin
          logic [63:0] answer;
          answer = answer_queue.pop_front();
          pr_rdata[p]  <= answer;
          void'(answer_due.pop_front());
          answer_shown <= 1'b1;
          answers_shown[p]++;
          if (answer_switch.pop_front()) begin
            switch_answers[p]++;
            switch_refused[p] = answer[0];
            switch_answered_at[p] = $realtime;
            entries_at_switch_answer[p] = global_entries;
          end
        end
      end

      if (!rst_pk && pb_valid[p]) begin
        // the size that a table access finds at the port
        if (pb_addr[p][19:16] != TABLE_GLOBAL && pb_addr[p][19:16] != TABLE_SIZE_SWITCH)
          wide_at_access[p] = port_wide[p];

        if (pb_write[p]) begin
          // count the enabled rings of the port
          if (pb_addr[p][19:16] == TABLE_RING_SIZE) begin
            bit was_on;
            was_on = port_table[p].exists(pb_addr[p]) && port_table[p][pb_addr[p]] != 0;
            if (was_on != (pb_wdata[p] != 0)) rings_on[p] += was_on ? -1 : 1;
          end
          port_table[p][pb_addr[p]] = pb_wdata[p];

          if (pb_addr[p][19:16] == TABLE_GLOBAL) begin
            // a push that restarts begins again at entry 0
            check(pb_addr[p][15:0] == 0 || pb_addr[p][15:0] == 16'(global_last[p] + 1), "table 0 entries arrive in order");
            check(pb_addr[p][15:0] <= GLOBAL_CPL_SIZE, "table 0 entry in range");
            global_last[p] = int'(pb_addr[p][15:0]);
            global_seen[p][pb_addr[p][3:0]] = pb_wdata[p];
            global_entries++;
            if (pb_addr[p][15:0] == GLOBAL_CPL_SIZE) begin
              port_wide[p] = pb_wdata[p][0];
              global_writes[p]++;
            end
          end else if (pb_addr[p][19:16] == TABLE_SIZE_SWITCH) begin
            bit refuse;
            refuse = rings_on[p] != 0 || port_busy[p];
            if (!refuse) port_wide[p] = pb_wdata[p][0];
            switch_asks[p]++;
            switch_asked_at[p] = $realtime;
            if (!silent_switch[p]) begin
              answer_queue.push_back(64'(refuse));
              answer_due.push_back(cycle + 1 + extra_latency);
              answer_switch.push_back(1'b1);
            end
          end else if (!silent_writes) begin
            answer_queue.push_back(64'd0);
            answer_due.push_back(cycle + 1 + extra_latency);
            answer_switch.push_back(1'b0);
          end
        end else if (!(silent_table8 && pb_addr[p][19:16] == TABLE_PORT_STATS)) begin
          answer_queue.push_back(port_table[p].exists(pb_addr[p]) ? port_table[p][pb_addr[p]]
                                 : 64'hDEAD_0000 + 64'(pb_addr[p]));
          answer_due.push_back(cycle + 3 + extra_latency);
          answer_switch.push_back(1'b0);
        end
      end
    end
  end

  // Change the packer reset on a falling packer clock edge. A change on a rising edge can reach
  // some processes of the design before that edge and others after it in this simulator, so one
  // edge would see both values.
  task automatic packer_reset(input logic value);
    @(negedge clk_pk) rst_pk <= value;
  endtask

  // start a packer reset a number of packer cycles after the next port-bus access enters its FIFO
  task automatic reset_after_push(input int cycles, input int hold);
    do @(negedge clk_ctl); while (!dut.port_fire);
    @(posedge clk_ctl);
    repeat (cycles) @(posedge clk_pk);
    packer_reset(1);
    repeat (hold) @(posedge clk_ctl);
    packer_reset(0);
  endtask

  // Send a port 0 access and cut it off with a control reset a number of cycles after it enters the
  // port bus, optionally with a packer reset from that point, while a read of another entry waits
  // for the reset to end. The read must get its own answer, or PORT_RESET while the packer is held.
  localparam int CUT_HOLDS [3] = '{2, 6, 30};
  int cut_after_reset = 0;
  int cut_across_reset = 0;

  task automatic cut_by_control_reset(input bit write, input int after, input int hold, input int latency,
                                      input int packer_hold = 0);
    logic [31:0] expected;
    logic [63:0] word;
    realtime     reset_end, answer_at;
    int          shown;
    string       first;

    first = write ? "write" : "read";

    expected = 32'h0ACC_0000 + 32'($urandom_range(0, 16'hFFFF));
    port_table[0][{TABLE_QUEUE_ACCEPT, 16'd0}] = 64'(expected);
    extra_latency = latency;

    // first access, queue 0 of port 0 as the selects are after a control reset
    @(negedge clk_ctl);
    req_tag   = req_tag + 1;
    req_valid = 1;
    req_write = write;
    req_addr  = 16'h0204;
    req_data  = 32'h155;
    while (!req_ready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    req_valid = 0;
    while (!dut.port_fire) @(negedge clk_ctl);
    shown = answers_shown[0];

    // drive both resets on falling edges, clear of the edges that sample them
    @(negedge clk_ctl);
    if (packer_hold > 0) begin
      @(negedge clk_pk);
      rst_pk = 1;
      @(negedge clk_ctl);
    end
    repeat (after) @(negedge clk_ctl);
    rst_ctl = 1;

    // the next request waits through the reset
    fork
      begin
        repeat (packer_hold - after) @(negedge clk_ctl);
        @(negedge clk_pk);
        rst_pk = 0;
      end
      begin
        req_tag   = req_tag + 1;
        req_valid = 1;
        req_write = 0;
        req_addr  = 16'h0208;
        repeat (hold) @(negedge clk_ctl);
        rst_ctl = 0;
        reset_end = $realtime;
        #1ns;
        while (!req_ready) @(negedge clk_ctl);
        @(negedge clk_ctl);
        req_valid = 0;
        while (!rsp_valid) @(negedge clk_ctl);
        word      = rsp_word;
        rsp_ready = 1;
        @(negedge clk_ctl);
        rsp_ready = 0;
      end
      begin
        answer_at = $realtime;
        while (answers_shown[0] == shown && $realtime - answer_at < 20us) @(posedge clk_pk);
        check(answers_shown[0] != shown, "the access cut off by the reset is answered");
        answer_at = $realtime;
      end
    join

    // sort the case, then check the response
    if (answer_at > reset_end) cut_after_reset++;
    else cut_across_reset++;
    check(word[11:4] == req_tag && word[31:16] == 16'h0208, "response to the waiting read");
    if (word[15:12] == 4'd6)
      check(packer_hold > 0, "PORT_RESET only with a packer reset");
    else
      check(word[15:12] == 0 && word[63:32] == expected,
            $sformatf("waiting read after a control reset %0d cycles after a %0s (hold %0d, latency %0d, packer %0d): status %0d, %08x, expected %08x",
                      after, first, hold, latency, packer_hold, word[15:12], word[63:32], expected));

    // let the port answer everything before the next case
    extra_latency = 0;
    repeat (latency / 2 + 20) @(posedge clk_ctl);
    if (write)
      check(port_table[0][{TABLE_QUEUE_CONFIG, 16'd0}] == 64'h155, "the write cut off by the reset took effect");
  endtask

  // one register access, checking the response frame
  logic [3:0]  last_status;
  logic [31:0] last_data;
  bit          wide_at_response [2];
  int          global_entries_at_response;

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] word;
    @(negedge clk_ctl);
    req_tag   = req_tag + 1;
    req_valid = 1;
    req_write = write;
    req_addr  = addr;
    req_data  = data;
    while (!req_ready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    req_valid = 0;
    while (!rsp_valid) @(negedge clk_ctl);
    wide_at_response = port_wide;
    global_entries_at_response = global_entries;
    repeat ($urandom_range(0, 2)) @(negedge clk_ctl);
    word      = rsp_word;
    rsp_ready = 1;
    @(negedge clk_ctl);
    rsp_ready = 0;
    check(word[3:0] == (write ? FRAME_WRITE_ACK : FRAME_READ_DATA), "response frame type");
    check(word[11:4] == req_tag, "response tag");
    check(word[31:16] == addr, "response address");
    if (write) check(word[63:32] == 0, "write ack data is zero");
    last_status = word[15:12];
    last_data   = word[63:32];
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] status);
    access(1, addr, data);
    check(last_status == status, $sformatf("write %04x status %0d, expected %0d", addr, last_status, status));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] status = 0);
    access(0, addr, 0);
    check(last_status == status, $sformatf("read %04x status %0d, expected %0d", addr, last_status, status));
    check(last_data == value, $sformatf("read %04x gave %08x, expected %08x", addr, last_data, value));
  endtask

  function automatic logic [3:0] error_code(input logic [31:0] status);
    return status[19:16];
  endfunction

  // commit and check the error code
  task automatic commit_expect(input logic [3:0] code);
    access(1, 16'h0124, 0);
    check(last_status == (code == 0 ? 4'd0 : 4'd3), $sformatf("commit status %0d for code %0d", last_status, code));
    access(0, 16'h0004, 0);
    check(error_code(last_data) == code, $sformatf("error code %0d, expected %0d", error_code(last_data), code));
  endtask

  // settings in table 0 order, the completion size last
  localparam logic [31:0] DEFAULTS [10] = '{14, 1278, 1278, 1278, 1278, 64, 8, 512, 1260, 0};
  logic [31:0] expected_active [10];

  function automatic logic [15:0] staged_address(input int k);
    return (k == 9) ? 16'h0128 : 16'h0100 + 16'(4 * k);
  endfunction

  function automatic logic [15:0] active_address(input int k);
    return (k == 9) ? 16'h01AC : 16'h0180 + 16'(4 * k);
  endfunction

  task automatic restage();
    for (int k = 0; k < 10; k++) write_expect(staged_address(k), expected_active[k], 0);
  endtask

  task automatic check_active(input string when);
    for (int k = 0; k < 10; k++) begin
      access(0, active_address(k), 0);
      check(last_data == expected_active[k], $sformatf("%s: active %0d is %0d, expected %0d", when, k, last_data, expected_active[k]));
    end
  endtask

  task automatic wait_push(input int before0, input int before1);
    repeat (200) @(posedge clk_ctl);
    check(global_writes[0] > before0 && global_writes[1] > before1, "both ports got the whole set");
    for (int k = 0; k < 10; k++)
      check(global_seen[0][k] == 64'(expected_active[k]) && global_seen[1][k] == 64'(expected_active[k]),
            $sformatf("table 0 entry %0d on both ports", k));
    check(port_wide[0] == expected_active[9][0] && port_wide[1] == expected_active[9][0],
          $sformatf("both ports use the size in force, %0d and %0d", port_wide[0], port_wide[1]));
  endtask

  // ring enable through the indirect registers
  task automatic ring_size(input int ring, input int size, input logic [3:0] status);
    write_expect(16'h0210, ring, 0);
    write_expect(16'h021C, size, status);
  endtask

  // ring of the n-th enable, alternating between the ports
  function automatic int ring_of(input int order);
    return (order % 2) * 128 + order / 2;
  endfunction

  task automatic commit_ring_timer(input int ticks, input logic [3:0] code);
    write_expect(16'h0114, ticks, 0);
    commit_expect(code);
    if (code == 0) expected_active[5] = ticks;
  endtask

  task automatic expect_error(input logic [3:0] code, input string what);
    access(0, 16'h0004, 0);
    check(error_code(last_data) == code, $sformatf("%s: error code %0d, expected %0d", what, error_code(last_data), code));
  endtask

  // Enable rings one at a time up to 256 with the size in force. RING_TIMER_FLOOR follows the
  // active rings and the staged size as in map version 2, but nothing checks it any more, so every
  // enable and every timer from 6 up is taken at 1, 2, 255 and 256 rings, and only 1 to 5 are refused.
  task automatic floor_walk(input bit wide);
    int floor;
    int asks [2];

    $display("[tb] advised ring timer floor with %0d-byte entries", wide ? 16 : 8);
    read_expect(16'h01AC, wide);
    read_expect(16'h01A4, 0);
    read_expect(16'h01A8, 1);
    commit_ring_timer(6, 0);
    for (int n = 1; n <= 256; n++) begin
      ring_size(ring_of(n - 1), 3 + n % 13, 0);
      if (n == 1 || n == 2 || n == 255 || n == 256) begin
        floor = floor_ticks(wide, n);
        $display("[tb] %0d rings, advised floor %0d ticks", n, floor);
        read_expect(16'h01A4, n);
        read_expect(16'h01A8, floor);
        expect_error(0, $sformatf("enable of ring %0d at 6 ticks", n));
        commit_ring_timer(floor - 1, floor - 1 == 0 || floor - 1 >= 6 ? 0 : 7);
        commit_ring_timer(5, 7);
        commit_ring_timer(1, 7);
        commit_ring_timer(0, 0);
        commit_ring_timer(6, 0);

        // RING_TIMER_FLOOR follows the staged size
        write_expect(16'h0128, !wide, 0);
        read_expect(16'h01A8, floor_ticks(!wide, n));
        write_expect(16'h0128, wide, 0);
        read_expect(16'h01A8, floor);
      end
    end
    check(rings_on[0] == 128 && rings_on[1] == 128, "every ring of both ports enabled");

    // a commit of the other size reaches port 0, which refuses it because its rings are on
    asks = switch_asks;
    write_expect(16'h0128, !wide, 0);
    access(1, 16'h0124, 0);
    check(last_status == 3, $sformatf("commit of the other size at 256 rings answers %0d", last_status));
    expect_error(11, "commit of the other size at 256 rings");
    check(switch_asks[0] == asks[0] + 1, "port 0 asked for the other size");
    check(switch_asks[1] == asks[1], "port 1 not asked");
    write_expect(16'h0128, wide, 0);
    read_expect(16'h01AC, wide);

    // leave the version 2 floor in force
    commit_ring_timer(floor_ticks(wide, 256), 0);
  endtask

  // disable every ring
  task automatic rings_off();
    for (int r = 0; r < 256; r++) ring_size(r, 0, 0);
    read_expect(16'h01A4, 0);
    check(rings_on[0] == 0 && rings_on[1] == 0, "every ring disabled at both ports");
  endtask

  // either OK or PORT_RESET, where a packer reset meets the switch
  localparam logic [3:0] STATUS_EITHER = 4'hF;
  int switch_reset_mid = 0;
  int switch_reset_late = 0;

  // Stage a completion size and commit it. The size in force and the ports' sizes are checked after
  // the active set has had time to reach both ports.
  task automatic commit_size(input bit wide, input logic [3:0] status, input logic [3:0] code,
                             input string what);
    int          pushes [2];
    int          asks [2];
    int          answers [2];
    int          entries;
    int          resets;
    logic [31:0] counts;
    logic [3:0]  answer;
    bit          old_wide;
    bit          first_switched;
    bit          first_at_response;
    int          entries_at_response;

    $display("[tb] size switch to %0d bytes, %s", wide ? 16 : 8, what);
    old_wide = expected_active[9][0];
    pushes   = global_writes;
    asks     = switch_asks;
    answers  = switch_answers;
    access(0, 16'h0008, 0);
    counts = last_data;

    // change the interrupt count with the size, the whole set goes in together
    write_expect(16'h0118, expected_active[6] ^ 1, 0);
    write_expect(16'h0128, wide, 0);
    read_expect(16'h0128, wide);
    entries = global_entries;
    resets  = packer_resets;
    access(1, 16'h0124, 0);
    answer = last_status;
    first_at_response = wide_at_response[0];
    entries_at_response = global_entries_at_response;
    if (status == STATUS_EITHER)
      check(answer == 0 || answer == 6, $sformatf("%s: commit status %0d, expected 0 or 6", what, answer));
    else
      check(answer == status, $sformatf("%s: commit status %0d, expected %0d", what, answer, status));
    first_switched = switch_answers[0] != answers[0] && !switch_refused[0];
    if (status == STATUS_EITHER && answer == 6 && first_switched) switch_reset_mid++;
    if (status == STATUS_EITHER && answer == 0) switch_reset_late++;

    if (answer == 0) begin
      expected_active[6] = expected_active[6] ^ 1;
      expected_active[9] = wide;
      check(switch_asks[0] == asks[0] + 1 && switch_asks[1] == asks[1] + 1, {what, ": each port asked once"});
      check(switch_asked_at[1] > switch_answered_at[0], {what, ": port 1 asked after port 0 answered"});
      // a packer reset sends the set in force again in the middle of the switch
      if (packer_resets == resets)
        check(entries_at_switch_answer[1] == entries, {what, ": no setting sent before both ports switched"});
      expect_error(0, what);
      read_expect(16'h0008, counts + 1);
    end else begin
      check(switch_asks[0] <= asks[0] + 1, {what, ": port 0 asked at most once"});
      if (answer == 3) begin
        expect_error(code, what);
        read_expect(16'h0008, counts + 32'h0001_0000);
      end
    end

    // Port 1 is asked only after port 0 switched. A refusal by port 1 sends the set in force
    // before the commit is answered, so the next access to port 0 finds the old size there.
    if (!first_switched)
      check(switch_asks[1] == asks[1], {what, ": port 1 not asked unless port 0 switched"});
    if (answer == 3 && first_switched) begin
      write_expect(16'h0200, 0, 0);
      access(0, 16'h0204, 0);
      check(wide_at_access[0] == old_wide, {what, ": the next access finds port 0 back on the old size"});
    end

    // every outcome but a refusal by port 0 sends the set in force again
    read_expect(16'h01AC, expected_active[9]);
    check_active(what);
    if (answer != 3 || first_switched) begin
      wait_push(pushes[0], pushes[1]);
    end else begin
      repeat (200) @(posedge clk_ctl);
      check(port_wide[0] == old_wide && port_wide[1] == old_wide, {what, ": both ports keep the old size"});
    end
    write_expect(16'h0118, expected_active[6], 0);
    write_expect(16'h0128, expected_active[9], 0);
  endtask

  // flash tasks
  task automatic flash_wait();
    int polls = 0;
    do begin
      access(0, 16'h0808, 0);
      polls++;
    end while (last_data[0] && polls < 20000);
    check(!last_data[0], "flash operation ends");
  endtask

  task automatic flash_command(input logic [23:0] addr, input logic [31:0] command, input logic [3:0] status,
                               input logic [3:0] result);
    write_expect(16'h0800, addr, 0);
    write_expect(16'h0804, command, status);
    if (status == 0) flash_wait();
    access(0, 16'h0808, 0);
    check(last_data[7:4] == result, $sformatf("flash op %0d result %0d, expected %0d", command[3:0], last_data[7:4], result));
  endtask

  task automatic load_buffer(input int first_word, input byte unsigned bytes [], input int offset);
    write_expect(16'h0810, first_word, 0);
    for (int w = 0; w < 64; w++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        int at;
        at = offset + 4 * w + b;
        word[8*b +: 8] = (at < bytes.size()) ? bytes[at] : 8'hFF;
      end
      write_expect(16'h0814, word, 0);
    end
  endtask

  function automatic logic [31:0] crc32(input byte unsigned bytes []);
    logic [31:0] c;
    c = '1;
    foreach (bytes[i]) c = crc32_byte(c, bytes[i]);
    return ~c;
  endfunction

  task automatic program_image(input byte unsigned image [], input logic [31:0] crc,
                               input logic [31:0] length = 0);
    byte unsigned trailer [];
    flash_command(24'h000000, 1, 0, 0);
    flash_command(24'h3F0000, 1, 0, 0);
    for (int page = 1; page * 256 < image.size(); page++) begin
      load_buffer(0, image, page * 256);
      flash_command(24'(page * 256), 2, 0, 0);
    end
    trailer = new[16];
    {>>{trailer}} = {<<8{~crc, crc, length != 0 ? length : 32'(image.size()), 32'h3150_5852}};
    load_buffer(0, trailer, 0);
    flash_command(24'h3FFF00, 2, 0, 0);
    load_buffer(64, image, 0);
  endtask

  function automatic bit boot_page_blank();
    for (int unsigned a = 0; a < 256; a++)
      if (flash_model.memory.exists(a) && flash_model.memory[a] != 8'hFF) return 0;
    return 1;
  endfunction

  // measure link events against the control clock
  realtime t_stop, t_event;

  // one lane's record as the link sends it
  function automatic logic [28:0] lane_value(input bit fault, input bit other_right, input bit other_seen,
                                             input int other, input int slip, input int first, input int width);
    return {fault, other_right, other_seen, 7'(other), 4'(slip), 7'(first), 8'(width)};
  endfunction

  // send the records of one link and wait until the control domain has its copy
  task automatic send_record(input int link, input int result, input int attempts, input logic [28:0] lanes [8]);
    int sent;
    for (int l = 0; l < 8; l++) record_lanes_next[link][29*l +: 29] = lanes[l];
    record_link_next[link] = {8'(attempts), 3'(result)};
    sent = records_sent[link];
    record_pending[link] = 1;
    while (records_sent[link] == sent) @(posedge clk_ctl);
    repeat (8) @(posedge clk_ctl);
  endtask

  // The lane registers as the map defines them, from the record fields
  function automatic logic [31:0] status_of(input int result, input int attempts, input logic [28:0] lane);
    int width, first, last;
    bit left, right, other_seen, other_right;
    width       = int'(lane[7:0]);
    first       = int'(lane[14:8]);
    last        = first + width - 1;
    other_seen  = lane[26];
    other_right = lane[27];
    left        = width > 0 && first > 0;
    right       = width > 0 && last < 127;
    return 32'(result) | (32'(attempts) << 8) | (32'(left) << 16) | (32'(right) << 17) | (32'(other_seen) << 18)
           | (32'(other_seen && other_right) << 19) | (32'(lane[28]) << 20);
  endfunction

  function automatic logic [31:0] window_of(input logic [28:0] lane);
    int width, first;
    width = int'(lane[7:0]);
    first = int'(lane[14:8]);
    return 32'(width) | (32'(first + width / 2) << 8) | (32'(lane[18:15]) << 16);
  endfunction

  function automatic logic [31:0] edges_of(input logic [28:0] lane);
    int width, first;
    width = int'(lane[7:0]);
    first = int'(lane[14:8]);
    return 32'(first) | (32'(width > 0 ? first + width - 1 : 0) << 8) | (32'(lane[26] ? lane[25:19] : 0) << 16);
  endfunction

  task automatic expect_lane(input int select, input logic [31:0] status, input logic [31:0] window,
                             input logic [31:0] edges);
    write_expect(16'h0230, select, 0);
    read_expect(16'h0230, select & 31);
    read_expect(16'h0234, status);
    read_expect(16'h0238, window);
    read_expect(16'h023C, edges);
  endtask

  // the offset that CLOCK_PPM must show for a count, truncated toward zero
  function automatic string ppm_problem(input int window, input logic [31:0] count, input logic [31:0] ppm);
    longint nominal;
    longint expected;
    nominal  = window == 0 ? 30_000 : window == 1 ? 300_000 : 3_000_000;
    expected = (longint'(count) - nominal) * 1_000_000 / nominal;
    if (ppm != 32'(expected))
      return $sformatf("count %0d in window %0d reads %0d ppm, expected %0d", count, window, $signed(ppm), expected);
    return "";
  endfunction

  // Measure every link over one window, with link i at ppm[i] from 150 MHz or stopped where its
  // entry is -1,000,000. A count must be within one edge of the rate, its offset exact.
  task automatic measure_clocks(input int window, input int ppm [3]);
    real window_ns;
    real expected;
    window_ns = (window == 0 ? 80_000 : window == 1 ? 800_000 : 8_000_000) * 20.0;
    for (int i = 0; i < 3; i++) begin
      link_run[i] = ppm[i] != -1_000_000;
      if (link_run[i]) link_half[i] = 1ns * (1000.0 / 300.0) / (1.0 + ppm[i] * 1.0e-6);
    end
    #1us write_expect(16'h0240, window, 0);
    #(window_ns * 1ns + 10us);
    for (int i = 0; i < 3; i++) begin
      logic [31:0] count;
      expected = link_run[i] ? window_ns / (16.0 * link_half[i] / 1ns) : 0.0;
      access(0, 16'h0250 + 16'(4 * i), 0);
      count = last_data;
      access(0, 16'h0244 + 16'(4 * i), 0);
      $display("[tb] window %0d, link %0d at %0d ppm: %0d edges (%.2f expected), reads %0d ppm", window, i,
               ppm[i], count, expected, $signed(last_data));
      check(real'(count) > expected - 1.01 && real'(count) < expected + 1.01,
            $sformatf("link %0d counted %0d edges, %.2f expected", i, count, expected));
      check(ppm_problem(window, count, last_data) == "", ppm_problem(window, count, last_data));
    end
  endtask

  task automatic wait_reset(input int link, input logic value, input realtime limit);
    realtime start;
    start = $realtime;
    while (link_reset[link] !== value && $realtime - start < limit) #1ns;
    t_event = $realtime;
  endtask

  // records sent to the three links, and selects that name no lane
  localparam int EMPTY_SELECTS [3] = '{18, 24, 31};
  localparam int RESULTS [3] = '{1, 2, 6};
  localparam int ATTEMPTS [3] = '{5, 255, 17};
  logic [28:0] lanes [3][8];

  // The readout steps run in processes of their own, which the main sequence starts and waits
  // for, because a longer main process hits a code splitting fault of this Verilator version.
  event records_go, records_done, stopped_go, stopped_done, clocks_go, clocks_done, sizes_go, sizes_done;

  initial begin
    int before0, before1;
    @(records_go);
    // every lane register reads 0 before the first record, and a select above 17 reads 0
    $display("[tb] lane records");
    for (int n = 0; n < 18; n++) expect_lane(n, 0, 0, 0);
    foreach (EMPTY_SELECTS[k]) expect_lane(EMPTY_SELECTS[k], 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      read_expect(16'h0244 + 16'(4 * i), 32'h8000_0000);
      read_expect(16'h0250 + 16'(4 * i), 0);
    end
    read_expect(16'h0240, 1);
    write_expect(16'h0234, 1, 2);
    write_expect(16'h0244, 1, 2);
    write_expect(16'h0230, 32'hFFFF_FFE5, 0);
    read_expect(16'h0230, 5);

    // records with edges on both sides, cut off at tap 0 and at tap 127, empty, failed and wide
    begin
      // element by element, because this Verilator drops all but the first element of an
      // assignment pattern written to one row of a two-dimensional array
      lanes[0][0] = lane_value(0, 0, 1, 87, 2, 20, 30);
      lanes[0][1] = lane_value(0, 1, 1, 33, 3, 100, 27);
      lanes[0][2] = lane_value(0, 0, 0, 0, 0, 0, 25);
      lanes[0][3] = lane_value(0, 0, 0, 0, 15, 88, 40);
      lanes[0][4] = lane_value(0, 0, 0, 0, 0, 0, 128);
      lanes[0][5] = lane_value(0, 0, 0, 99, 1, 1, 1);
      lanes[0][6] = lane_value(0, 0, 1, 127, 5, 60, 67);
      lanes[0][7] = lane_value(0, 1, 1, 0, 4, 67, 60);
      lanes[1][0] = lane_value(0, 0, 0, 0, 0, 0, 0);
      lanes[1][1] = lane_value(1, 0, 0, 0, 0, 40, 7);
      lanes[1][2] = lane_value(0, 0, 0, 0, 0, 41, 31);
      lanes[1][3] = lane_value(1, 0, 0, 0, 0, 127, 1);
      lanes[1][4] = lane_value(0, 0, 0, 0, 0, 50, 29);
      lanes[1][5] = lane_value(0, 0, 0, 0, 0, 33, 30);
      lanes[1][6] = lane_value(0, 0, 0, 0, 0, 90, 28);
      lanes[1][7] = lane_value(1, 0, 0, 0, 0, 3, 2);
      lanes[2][0] = lane_value(0, 1, 1, 12, 9, 80, 31);
      lanes[2][1] = lane_value(0, 0, 1, 110, 0, 43, 26);
      lanes[2][2] = 29'd0;
      lanes[2][3] = 29'd0;
      lanes[2][4] = 29'd0;
      lanes[2][5] = 29'd0;
      lanes[2][6] = 29'd0;
      lanes[2][7] = 29'd0;
      for (int i = 0; i < 3; i++) send_record(i, RESULTS[i], ATTEMPTS[i], lanes[i]);
      for (int n = 0; n < 18; n++)
        expect_lane(n, status_of(RESULTS[n / 8], ATTEMPTS[n / 8], lanes[n / 8][n % 8]), window_of(lanes[n / 8][n % 8]),
                    edges_of(lanes[n / 8][n % 8]));
      foreach (EMPTY_SELECTS[k]) expect_lane(EMPTY_SELECTS[k], 0, 0, 0);

      // a newer record replaces the copy of its own link only
      lanes[2][0] = lane_value(0, 0, 0, 0, 2, 70, 33);
      send_record(2, 1, 18, lanes[2]);
      expect_lane(16, status_of(1, 18, lanes[2][0]), window_of(lanes[2][0]), edges_of(lanes[2][0]));
      expect_lane(7, status_of(RESULTS[0], ATTEMPTS[0], lanes[0][7]), window_of(lanes[0][7]), edges_of(lanes[0][7]));

      // a control reset returns the select to 0 and keeps every copy
      write_expect(16'h0230, 9, 0);
      write_expect(16'h0240, 2, 0);
      before0 = global_writes[0];
      before1 = global_writes[1];
      @(negedge clk_ctl) rst_ctl = 1;
      repeat (4) @(negedge clk_ctl);
      rst_ctl = 0;
      read_expect(16'h0230, 0);
      read_expect(16'h0240, 1);
      read_expect(16'h0234, status_of(RESULTS[0], ATTEMPTS[0], lanes[0][0]));
      expect_lane(9, status_of(RESULTS[1], ATTEMPTS[1], lanes[1][1]), window_of(lanes[1][1]), edges_of(lanes[1][1]));
      expect_lane(17, status_of(1, 18, lanes[2][1]), window_of(lanes[2][1]), edges_of(lanes[2][1]));
      wait_push(before0, before1);
    end

    -> records_done;
  end

  // the lanes of a link whose clock has stopped answer at once with the last copy
  initial begin
    @(stopped_go);
    for (int n = 0; n < 8; n++)
      expect_lane(n, status_of(RESULTS[0], ATTEMPTS[0], lanes[0][n]), window_of(lanes[0][n]), edges_of(lanes[0][n]));
    -> stopped_done;
  end

  initial begin
    @(clocks_go);
    // the check itself must refuse a wrong offset
    check(ppm_problem(0, 30_010, 333) == "" && ppm_problem(0, 29_990, -333) == "", "the ppm check refuses a right offset");
    check(ppm_problem(0, 30_010, 334) != "", "the ppm check takes a planted wrong offset");
    $display("[tb] the ppm check refuses a planted offset of 334 ppm for 30,010 edges: %s", ppm_problem(0, 30_010, 334));
    measure_clocks(0, '{300, -300, -1_000_000});
    measure_clocks(0, '{-1_000_000, 1000, -150});
    measure_clocks(1, '{300, -300, 77});
    measure_clocks(2, '{-300, 300, -1_000_000});
    link_half = '{3.331ns, 3.336ns, 3.329ns};
    link_run = '{1, 1, 1};
    #12us check(link_reset == 3'b000, "links back after the clock measurements");

    -> clocks_done;
  end

  initial begin
    int before0, before1;
    int asks [2];
    int answered;
    @(sizes_go);
    $display("[tb] completion size");
    rings_off();
    commit_size(1, 0, 0, "both ports idle");
    asks = switch_asks;
    commit_expect(0);
    check(switch_asks == asks, "a commit that keeps the size asks no port");

    // refusals by either port, for an enabled ring or for completion work
    port_busy[0] = 1;
    commit_size(0, 3, 11, "port 0 busy");
    port_busy[0] = 0;
    ring_size(3, 4, 0);
    commit_size(0, 3, 11, "port 0 ring 3 enabled");
    ring_size(3, 0, 0);
    ring_size(137, 4, 0);
    commit_size(0, 3, 11, "port 1 ring 9 enabled");
    ring_size(137, 0, 0);
    port_busy[1] = 1;
    commit_size(0, 3, 11, "port 1 busy");
    port_busy[1] = 0;

    // a port that never answers, first port 0, then port 1 after port 0 switched
    silent_switch[0] = 1;
    commit_size(0, 5, 0, "port 0 silent");
    silent_switch[0] = 0;
    silent_switch[1] = 1;
    commit_size(0, 5, 0, "port 1 silent");
    silent_switch[1] = 0;
    write_expect(16'h0200, 1500, 0);
    read_expect(16'h0204, 32'h2A5);
    write_expect(16'h0200, 3, 0);
    read_expect(16'h0208, 32'h2345_6789);

    // the packer domain already in reset
    asks = switch_asks;
    packer_reset(1);
    repeat (10) @(posedge clk_ctl);
    fork
      commit_size(0, 6, 0, "packer in reset");
      begin
        do @(negedge clk_ctl); while (!(rsp_valid && dut.rq_addr == 16'h0124));
        repeat (5) @(posedge clk_ctl);
        packer_reset(0);
      end
    join
    check(switch_asks == asks, "no port asked while the packer is in reset");

    // a packer reset that holds port 0's answer past the answer limit
    extra_latency = 40;
    fork
      commit_size(0, 0, 0, "packer reset while port 0 answers");
      begin
        int asked;
        asked = switch_asks[0];
        while (switch_asks[0] == asked) @(posedge clk_pk);
        repeat (5) @(posedge clk_pk);
        packer_reset(1);
        repeat (1100) @(posedge clk_ctl);
        packer_reset(0);
      end
    join
    extra_latency = 0;

    // a packer reset from each packer cycle after port 0 has answered
    for (int cycles = 0; cycles < 16; cycles++)
      fork
        commit_size(!expected_active[9][0], STATUS_EITHER, 0,
                    $sformatf("packer reset %0d cycles after port 0 switched", cycles));
        begin
          int answered;
          answered = switch_answers[0];
          while (switch_answers[0] == answered) @(posedge clk_pk);
          repeat (cycles) @(posedge clk_pk);
          packer_reset(1);
          repeat (20) @(posedge clk_ctl);
          packer_reset(0);
        end
      join
    $display("[tb] packer reset between the ports in %0d cases, after port 1 was asked in %0d", switch_reset_mid,
             switch_reset_late);
    check(switch_reset_mid > 0 && switch_reset_late > 0, "the packer reset met both steps of the switch");

    // A control reset between the ports drops the commit's answer, and the active set brings port 0
    // back to the size in force.
    $display("[tb] control reset between the ports");
    before0 = global_writes[0];
    before1 = global_writes[1];
    asks = switch_asks;
    write_expect(16'h0128, !expected_active[9][0], 0);
    @(negedge clk_ctl);
    req_tag   = req_tag + 1;
    req_valid = 1;
    req_write = 1;
    req_addr  = 16'h0124;
    while (!req_ready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    req_valid = 0;
    answered = switch_answers[0];
    for (int waited = 0; switch_answers[0] == answered && waited < 2000; waited++) @(posedge clk_pk);
    @(negedge clk_ctl);
    rst_ctl = 1;
    repeat (4) @(negedge clk_ctl);
    rst_ctl = 0;
    check(port_wide[0] != expected_active[9][0] && switch_asks[1] == asks[1], "port 0 switched alone before the reset");
    wait_push(before0, before1);
    check_active("after a control reset between the ports");
    write_expect(16'h0128, expected_active[9], 0);

    // the 16-byte floor, then back to 8 bytes with every ring off
    if (expected_active[9] == 0) commit_size(1, 0, 0, "for the 16-byte floor");
    floor_walk(1);
    rings_off();
    commit_size(0, 0, 0, "with every ring off");

    -> sizes_done;
  end

  initial begin
    byte unsigned image [];
    logic [31:0] image_crc;
    int before0, before1;
    int asks [2];
    int answered;
    int unsigned counter_now;

    $display("[tb] reset");
    repeat (20) @(posedge clk_ctl);
    packer_reset(0);
    @(posedge clk_ctl);
    rst_ctl <= 0;
    check(req_ready === 1'b0, "no request taken in reset");
    @(posedge clk_ctl);

    // an access in the first cycle after reset
    $display("[tb] registers");
    read_expect(16'h0000, 32'd3);
    read_expect(16'h0010, 32'h0000_0102);
    access(0, 16'h0004, 0);
    check(last_data[7:0] == 8'h01, "image id in status");
    write_expect(16'h0000, 5, 2);
    write_expect(16'h000C, 32'hA5A5_0F0F, 0);
    read_expect(16'h000C, 32'hA5A5_0F0F);
    read_expect(16'h0006, 0, 1);
    read_expect(16'h012C, 0, 1);
    read_expect(16'h0130, 0, 1);
    read_expect(16'h01B0, 6);
    write_expect(16'h01B0, 1, 2);
    read_expect(16'h01B4, 0, 1);
    read_expect(16'h025C, 0, 1);
    write_expect(16'h0300, 1, 1);
    read_expect(16'h0124, 0, 0);
    for (int k = 0; k < 10; k++) read_expect(staged_address(k), DEFAULTS[k]);
    read_expect(16'h01A4, 0);
    read_expect(16'h01A8, 1);
    write_expect(16'h01A8, 5, 2);
    write_expect(16'h01AC, 1, 2);
    expected_active = DEFAULTS;
    wait_push(0, 0);
    check_active("after reset");
    check(switch_asks[0] == 0 && switch_asks[1] == 0, "no size switch after reset");

    // lane records, in a process of their own
    -> records_go;
    @(records_done);

    $display("[tb] statistics");
    for (int unit = 0; unit < 4; unit++)
      for (int k = 0; k < 8; k += 7) begin
        access(0, 16'h0400 + 16'(32 * unit + 4 * k), 0);
        counter_now = stat_cycles[unit] * (k + 1);
        check(last_data % (k + 1) == 0, $sformatf("unit %0d counter %0d is its own", unit, k));
        check(counter_now - last_data <= (k + 1) * 60, $sformatf("unit %0d counter %0d lag %0d", unit, k, counter_now - last_data));
      end

    $display("[tb] validator");
    before0 = global_writes[0];
    before1 = global_writes[1];
    // page size outside 12..16, and the lowest code wins
    write_expect(16'h0100, 11, 0);
    write_expect(16'h0120, 652, 0);
    commit_expect(1);
    write_expect(16'h0120, 1260, 0);
    write_expect(16'h0100, 17, 0);
    commit_expect(1);
    write_expect(16'h0100, 13, 0);
    commit_expect(2);
    write_expect(16'h0100, 12, 0);
    commit_expect(2);
    page_held = 2'b10;
    write_expect(16'h0100, 15, 0);
    commit_expect(3);
    page_held = 2'b00;
    restage();
    write_expect(16'h0120, 652, 0);
    commit_expect(4);
    restage();
    write_expect(16'h0108, 1277, 0);
    commit_expect(5);
    write_expect(16'h0108, 1278, 0);
    write_expect(16'h0104, 32768, 0);
    commit_expect(6);
    write_expect(16'h0104, 32'h1234_5678, 0);
    read_expect(16'h0104, 131071);
    commit_expect(6);
    restage();
    write_expect(16'h0114, 5, 0);
    commit_expect(7);
    write_expect(16'h0114, 1, 0);
    commit_expect(7);
    write_expect(16'h0114, 32768, 0);
    commit_expect(8);
    restage();
    write_expect(16'h0118, 0, 0);
    commit_expect(9);
    write_expect(16'h0118, 32768, 0);
    commit_expect(9);
    write_expect(16'h0118, 8, 0);
    write_expect(16'h011C, 32768, 0);
    commit_expect(9);
    restage();

    // a completion size above 1 is refused without asking the ports, and the lowest code wins
    write_expect(16'h0128, 2, 0);
    commit_expect(11);
    write_expect(16'h0128, 3, 0);
    commit_expect(11);
    write_expect(16'h0114, 0, 0);
    commit_expect(11);
    write_expect(16'h0114, 5, 0);
    commit_expect(7);
    check(switch_asks[0] == 0 && switch_asks[1] == 0, "no size switch for a completion size above 1");
    restage();
    read_expect(16'h0128, 0);
    check_active("after refused commits");
    check(global_writes[0] == before0 && global_writes[1] == before1, "refused commits send nothing");

    // a set with one bad value changes nothing, the corrected set changes everything
    write_expect(16'h0100, 15, 0);
    write_expect(16'h0104, 1400, 0);
    write_expect(16'h0108, 2000, 0);
    write_expect(16'h010C, 3000, 0);
    write_expect(16'h0110, 32767, 0);
    write_expect(16'h0114, 600, 0);
    write_expect(16'h0118, 32767, 0);
    write_expect(16'h011C, 0, 0);
    write_expect(16'h0120, 1260, 0);
    commit_expect(9);
    check_active("after a set with one bad value");
    check(global_writes[0] == before0 && global_writes[1] == before1, "nothing sent for the bad set");
    write_expect(16'h011C, 32767, 0);
    before0 = global_writes[0];
    before1 = global_writes[1];
    commit_expect(0);
    expected_active = '{15, 1400, 2000, 3000, 32767, 600, 32767, 32767, 1260, 0};
    check_active("after the corrected set");
    wait_push(before0, before1);
    read_expect(16'h0008, {16'd20, 16'd1});

    $display("[tb] advised ring timer floor against active rings");
    read_expect(16'h01A8, 1);
    for (int r = 0; r < 10; r++) ring_size(r * 25, 3 + r, 0);
    read_expect(16'h01A4, 10);
    read_expect(16'h01A8, 28);
    ring_size(7, 2, 3);
    expect_error(10, "ring size out of range");
    ring_size(7, 16, 3);
    commit_ring_timer(27, 0);
    ring_size(8, 5, 0);
    expect_error(0, "enabling a ring below the advised floor");
    read_expect(16'h01A4, 11);
    read_expect(16'h01A8, 31);
    ring_size(25, 0, 0);
    read_expect(16'h01A4, 10);
    ring_size(8, 0, 0);
    read_expect(16'h01A4, 9);
    ring_size(8, 5, 0);
    read_expect(16'h01A4, 10);
    commit_ring_timer(28, 0);
    check(port_table[1][{TABLE_RING_SIZE, 16'd72}] == 64'd11, "ring 200 is port 1 ring 72");
    commit_ring_timer(600, 0);
    rings_off();
    floor_walk(0);
    read_expect(16'h01A4, 256);
    read_expect(16'h01A8, 704);

    $display("[tb] flush lead against the timeouts");
    // lower three thresholds under the full lead, then a short lead must wait for them to settle
    for (int k = 1; k <= 4; k++) write_expect(16'h0100 + 16'(4 * k), 1400, 0);
    commit_expect(0);
    for (int k = 1; k <= 4; k++) expected_active[k] = 1400;
    write_expect(16'h0120, 747, 0);
    commit_expect(4);
    repeat (10200) @(posedge clk_ctl);
    commit_expect(4);
    repeat (400) @(posedge clk_ctl);
    commit_expect(0);
    expected_active[8] = 747;

    // the spread of the timeouts sets the floor
    write_expect(16'h0110, 1460, 0);
    commit_expect(0);
    expected_active[4] = 1460;
    write_expect(16'h0110, 1495, 0);
    commit_expect(4);

    // a longer lead with the same timeouts lowers their thresholds, raising them with it does not
    write_expect(16'h0120, 748, 0);
    commit_expect(4);
    for (int k = 1; k <= 3; k++) write_expect(16'h0100 + 16'(4 * k), 1401, 0);
    write_expect(16'h0110, 1496, 0);
    commit_expect(0);
    expected_active = '{15, 1401, 1401, 1401, 1496, 704, 32767, 32767, 748, 0};

    // no lowering while the lead is short, not even to the full lead
    write_expect(16'h0104, 1400, 0);
    commit_expect(4);
    write_expect(16'h0120, 1260, 0);
    commit_expect(4);

    // the full lead with every threshold kept is taken, and the floor never asks for more
    for (int k = 1; k <= 3; k++) write_expect(16'h0100 + 16'(4 * k), 1913, 0);
    write_expect(16'h0110, 2008, 0);
    commit_expect(0);
    write_expect(16'h0110, 32767, 0);
    commit_expect(0);
    expected_active = '{15, 1913, 1913, 1913, 32767, 704, 32767, 32767, 1260, 0};
    check_active("after the lead steps");

    $display("[tb] port bus");
    write_expect(16'h0200, 1500, 0);
    write_expect(16'h0204, 32'hFFFF_F2A5, 0);
    repeat (10) @(posedge clk_ctl);
    check(port_table[1][{TABLE_QUEUE_CONFIG, 16'd476}] == 64'h2A5, "queue 1500 is port 1 queue 476");
    read_expect(16'h0204, 32'h2A5);
    port_table[0][{TABLE_QUEUE_ACCEPT, 16'd3}] = 64'h1_2345_6789;
    port_table[0][{TABLE_QUEUE_DROP, 16'd3}] = 64'd77;
    write_expect(16'h0200, 3, 0);
    read_expect(16'h0208, 32'h2345_6789);
    read_expect(16'h020C, 77);
    write_expect(16'h0208, 1, 2);
    write_expect(16'h0210, 130, 0);
    write_expect(16'h0214, 32'h8765_4321, 0);
    check(!port_table[1].exists({TABLE_RING_BASE, 16'd2}), "base low alone sends nothing");
    write_expect(16'h0218, 32'h3FF, 0);
    repeat (10) @(posedge clk_ctl);
    check(port_table[1][{TABLE_RING_BASE, 16'd2}] == 64'h3FF_8765_4321, "42-bit ring base");
    read_expect(16'h0214, 32'h8765_4321);
    read_expect(16'h0218, 32'h3FF);
    write_expect(16'h0220, 32'h0001_0203, 0);
    read_expect(16'h0220, 32'h0203);
    port_table[1][{TABLE_RING_TAIL, 16'd2}] = 64'h5_1234;
    read_expect(16'h0224, 32'h1234);
    port_table[1][{TABLE_PORT_STATS, 16'd5}] = 64'd99;
    write_expect(16'h0228, 6'b100101, 0);
    read_expect(16'h022C, 99);
    silent_table8 = 1;
    read_expect(16'h022C, 0, 5);
    silent_table8 = 0;

    -> sizes_go;
    @(sizes_done);

    $display("[tb] packer reset");
    packer_reset(1);
    repeat (10) @(posedge clk_ctl);
    access(0, 16'h0004, 0);
    check(last_data[15], "status shows the packer reset");
    write_expect(16'h0200, 1500, 0);
    read_expect(16'h0204, 0, 6);
    before0 = global_writes[0];
    before1 = global_writes[1];
    packer_reset(0);
    wait_push(before0, before1);
    read_expect(16'h0204, 32'h2A5);

    $display("[tb] port-bus access against a packer reset");
    // a write that the port does not answer is never acknowledged OK
    silent_writes = 1;
    write_expect(16'h0204, 32'h2A4, 5);
    silent_writes = 0;

    // A write or read whose command is anywhere in the port bus when the reset starts completes
    // after it. The reset starts before the control block can see it, so the answer is OK.
    for (int cycles = 0; cycles < 10; cycles++) begin
      logic [31:0] value;
      value = 32'h100 + 32'(2 * cycles);
      $display("[tb] packer reset %0d cycles after the access enters the port bus", cycles);
      fork
        write_expect(16'h0204, value, 0);
        reset_after_push(cycles, 20);
      join
      check(port_table[1][{TABLE_QUEUE_CONFIG, 16'd476}] == 64'(value),
            $sformatf("write with a packer reset %0d cycles after it took effect", cycles));
      fork
        read_expect(16'h0204, value);
        reset_after_push(cycles, 20);
      join
    end

    // the answer limit does not run while the packer domain is in reset
    fork
      read_expect(16'h0204, 32'h112);
      reset_after_push(0, 1100);
    join

    $display("[tb] port-bus access cut off by a control reset");
    write_expect(16'h0200, 0, 0);
    for (int latency = 0; latency <= 60; latency += 20)
      for (int after = 0; after < 8; after++)
        foreach (CUT_HOLDS[h]) begin
          cut_by_control_reset(0, after, CUT_HOLDS[h], latency);
          cut_by_control_reset(1, after, CUT_HOLDS[h], latency);
        end

    // a packer reset from the access on, ending around the end of the control reset
    for (int offset = -4; offset <= 6; offset++) begin
      cut_by_control_reset(0, 2, 10, 0, 12 + offset);
      cut_by_control_reset(1, 2, 10, 20, 12 + offset);
    end
    $display("[tb] old answer after the control reset in %0d cases, across it in %0d", cut_after_reset,
             cut_across_reset);
    check(cut_after_reset > 10 && cut_across_reset > 10, "both orders of old answer and reset end were met");

    // An answer given up at the limit and let go just before the next access is sent carries the
    // old bit, so it must not be taken for that access.
    port_table[0][{TABLE_QUEUE_ACCEPT, 16'd0}] = 64'h0ACC_1234;
    hold_answers[0] = 1;
    read_expect(16'h0204, 0, 5);
    fork
      read_expect(16'h0208, 32'h0ACC_1234);
      begin
        do @(negedge clk_ctl); while (!dut.port_fire);
        hold_answers[0] = 0;
      end
    join
    read_expect(16'h0204, 32'h155);

    $display("[tb] links");
    // all links were running at reset, so they came up 10 us later
    check(link_reset == 3'b000, "links out of reset after the stable time");
    link_ready = 3'b111;
    repeat (4) @(posedge clk_ctl);
    access(0, 16'h0004, 0);
    check(last_data[13:8] == 6'b101010, "links up in status");

    // a short gap is not a loss
    link_run[0] = 0;
    #60ns link_run[0] = 1;
    #1us check(link_reset[0] == 0, "60 ns gap ignored");

    // a stopped clock is a loss
    link_run[0] = 0;
    t_stop = $realtime;
    wait_reset(0, 1, 10us);
    $display("[tb] link 0 reset %0.3f us after the clock stopped", (t_event - t_stop) / 1us);
    check(link_reset[0] === 1 && t_event - t_stop <= 0.28us && t_event - t_stop >= 0.21us, "clock loss detection time");

    // the lanes of a link whose clock has stopped answer at once with the last copy
    -> stopped_go;
    @(stopped_done);
    #2us link_run[0] = 1;
    t_stop = $realtime;
    #5us link_run[0] = 0;
    #1us link_run[0] = 1;
    t_stop = $realtime;
    wait_reset(0, 0, 20us);
    $display("[tb] link 0 released %0.3f us after the clock returned", (t_event - t_stop) / 1us);
    check(link_reset[0] === 0 && t_event - t_stop >= 10us && t_event - t_stop <= 10.15us, "release after a stable clock");
    read_expect(16'h0480, 1);

    // lost framing, a single link cycle
    @(posedge clk_ret) link_lost_framing[2] <= 1;
    @(posedge clk_ret) link_lost_framing[2] <= 0;
    t_stop = $realtime;
    wait_reset(2, 1, 10us);
    $display("[tb] link 2 reset %0.3f us after lost framing", (t_event - t_stop) / 1us);
    check(link_reset[2] === 1 && t_event - t_stop <= 0.1us, "lost framing detection time");
    wait_reset(2, 0, 20us);
    read_expect(16'h0488, 1);
    read_expect(16'h0484, 0);

    // lock loss holds every link without counting
    pll_locked = 0;
    #1ns check(link_reset == 3'b111, "PLL lock loss asserts every link reset");
    #1us pll_locked = 1;
    #12us check(link_reset == 3'b000, "links return after lock");
    read_expect(16'h0480, 1);
    read_expect(16'h0484, 0);

    $display("[tb] clock frequency");
    -> clocks_go;
    @(clocks_done);

    $display("[tb] flash");
    write_expect(16'h080C, 0, 0);
    write_expect(16'h0804, 32'h000C_9F06, 0);
    flash_wait();
    read_expect(16'h080C, 32'h0018_40EF);
    flash_command(24'h000000, 32'h0000_0206, 3, 8);
    flash_command(24'h800000, 1, 3, 1);
    flash_command(24'h000100, 1, 3, 1);
    flash_command(24'h000000, 2, 3, 1);
    flash_command(24'h000000, 7, 3, 8);

    image = new[1000];
    foreach (image[i]) image[i] = 8'($urandom);
    image_crc = crc32(image);
    program_image(image, image_crc);
    check(boot_page_blank(), "boot page blank before boot");
    flash_command(24'h000000, 5, 3, 5);
    check(boot_page_blank(), "boot refused before check");
    flash_command(24'h000000, 4, 0, 0);
    access(0, 16'h0808, 0);
    check(last_data[1], "image verified");
    read_expect(16'h0818, image_crc);
    read_expect(16'h081C, 1000);
    flash_command(24'h000000, 5, 0, 0);
    for (int unsigned a = 0; a < 256; a++)
      check(flash_model.memory.exists(a) && flash_model.memory[a] == image[a], $sformatf("boot page byte %0d", a));
    access(0, 16'h0808, 0);
    check(!last_data[1], "verified cleared after boot");

    // read back through the buffer with the single-line read
    write_expect(16'h0820, 0, 0);
    flash_command(24'h000100, 3, 0, 0);
    write_expect(16'h0810, 0, 0);
    for (int w = 0; w < 64; w++) begin
      access(0, 16'h0814, 0);
      check(last_data == {image[256 + 4*w + 3], image[256 + 4*w + 2], image[256 + 4*w + 1], image[256 + 4*w]},
            $sformatf("read back word %0d", w));
    end
    write_expect(16'h0820, 1, 0);

    // a bad image leaves the boot page alone
    image[600] = image[600] ^ 8'h10;
    program_image(image, image_crc);
    flash_command(24'h000000, 4, 0, 4);
    flash_command(24'h000000, 5, 3, 5);
    check(boot_page_blank(), "bad image leaves the boot page blank");
    image[600] = image[600] ^ 8'h10;
    program_image(image, image_crc, 256);
    flash_command(24'h000000, 4, 0, 3);
    check(boot_page_blank(), "bad trailer leaves the boot page blank");

    // a good check followed by a change to the boot page is no longer verified
    program_image(image, image_crc);
    write_expect(16'h0820, 0, 0);
    flash_command(24'h000000, 4, 0, 0);
    write_expect(16'h0820, 1, 0);
    write_expect(16'h0810, 64, 0);
    write_expect(16'h0814, 0, 0);
    flash_command(24'h000000, 5, 3, 5);
    check(boot_page_blank(), "changed boot page not written");
    check(flash_model.errors == 0, "flash protocol clean");
    check(contention == 0, "no bus contention");
    check(stale_checks > 1000, "validator registers checked on every request");

    $display("[tb] reboot");
    write_expect(16'h0824, 32'h1234, 3);
    check(reconfigure_n === 1, "no reboot on a wrong value");
    write_expect(16'h0824, 32'h424F_4F54, 0);
    #1.2ms check(reconfigure_n === 1, "PROGRAMN waits for the response to leave");
    #0.2ms check(reconfigure_n === 0, "PROGRAMN low after the delay");

    $display("[tb] registered validator checked at %0d requests", stale_checks);
    if (errors == 0) $display("[tb] PASS");
    else $display("[tb] FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #260ms;
    $display("[tb] FAILED: time-out");
    $finish;
  end
endmodule
