// Four-state reset check

`timescale 1ps/1ps

module rxp_fourstate_tb;
  logic        osc_25m = 1'b0;
  logic        board_reset_n = 1'b0;
  logic        in0_clk = 1'b0;
  logic        in1_clk = 1'b0;
  logic        ret_clk = 1'b0;
  logic [7:0]  in0_data = 8'h00;
  logic [7:0]  in1_data = 8'h00;
  logic [1:0]  ret_data = 2'b00;
  logic        eg_train_request = 1'b0;
  wire         eg_clk;
  wire  [15:0] eg_data;
  wire         in0_pause, in1_pause, in0_link_ready, in1_link_ready, ret_link_ready;
  wire         flash_csn, reconfigure_n;
  wire  [3:0]  flash_io;
  realtime     settle_us;
  realtime     run_us;
  int          samples = 0;
  int          unknown = 0;
  int          eg_clk_edges = 0;
  string       stopped = "";
  int          stopped_link = -1;
  bit          in0_running = 1'b1;
  bit          in1_running = 1'b1;
  bit          ret_running = 1'b1;
  int          held_samples = 0;
  int          held_wrong = 0;

  pullup flash_pull [3:0] (flash_io);

  rxp_top dut (
    .osc_25m, .board_reset_n,
    .in0_clk, .in0_data, .in0_pause, .in0_link_ready,
    .in1_clk, .in1_data, .in1_pause, .in1_link_ready,
    .ret_clk, .ret_data, .ret_link_ready,
    .eg_clk, .eg_data, .eg_train_request,
    .flash_csn, .flash_io, .reconfigure_n);

  // run the board clocks, forwarded clocks at 300 MHz; +stop_clock=NAME keeps one stopped from power-up
  initial begin
    if ($value$plusargs("stop_clock=%s", stopped)) begin
      if (stopped == "in0_clk") stopped_link = 0;
      else if (stopped == "in1_clk") stopped_link = 1;
      else if (stopped == "ret_clk") stopped_link = 2;
      in0_running = stopped_link != 0;
      in1_running = stopped_link != 1;
      ret_running = stopped_link != 2;
    end
  end

  always #20_000 osc_25m = ~osc_25m;
  always #1_667 if (in0_running) in0_clk = ~in0_clk;
  always #1_671 if (in1_running) in1_clk = ~in1_clk;
  always #1_663 if (ret_running) ret_clk = ~ret_clk;

  // toggle the lanes so that the receivers see edges
  always @(posedge in0_clk) in0_data <= ~in0_data;
  always @(posedge in1_clk) in1_data <= ~in1_data;
  always @(posedge ret_clk) ret_data <= ~ret_data;

  always @(posedge eg_clk) if ($realtime > settle_us * 1.0e6) eg_clk_edges++;

  // sample the stopped link from the release of the board reset: link-ready 0 and pause 1, both known
  always @(posedge osc_25m) begin
    if (stopped_link >= 0 && board_reset_n) begin
      logic ready;
      logic pause;
      ready = stopped_link == 0 ? in0_link_ready : stopped_link == 1 ? in1_link_ready : ret_link_ready;
      pause = stopped_link == 0 ? in0_pause : stopped_link == 1 ? in1_pause : 1'b1;
      held_samples++;
      if (ready !== 1'b0 || pause !== 1'b1) begin
        held_wrong++;
        if (held_wrong <= 5) $display("[%0t ps] %s stopped: link-ready %b, pause %b", $realtime, stopped, ready, pause);
      end
    end
  end

  // sample every output after the reset sequence has settled
  always @(posedge osc_25m) begin
    if ($realtime > settle_us * 1.0e6) begin
      logic [28:0] outputs;
      outputs = {in0_pause, in1_pause, in0_link_ready, in1_link_ready, ret_link_ready,
                 eg_clk, eg_data, flash_csn, reconfigure_n, flash_io};
      samples++;
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown <= 10) $display("[%0t ps] unknown output: pause %b%b ready %b%b%b eg_clk %b eg_data %h flash_csn %b reconfigure_n %b flash_io %b",
                                    $realtime, in0_pause, in1_pause, in0_link_ready, in1_link_ready, ret_link_ready,
                                    eg_clk, eg_data, flash_csn, reconfigure_n, flash_io);
      end
    end
  end

  initial begin
    if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 60.0;
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 100.0;
    $display("fourstate: board reset for 1 us, outputs sampled from %.0f us to %.0f us", settle_us, run_us);
    #1_000_000 board_reset_n = 1'b1;

    if (stopped != "" && stopped_link < 0) begin
      $display("fourstate: FAIL, no forwarded clock named %s", stopped);
      $finish;
    end
    if (stopped != "") $display("fourstate: %s stopped from power-up", stopped);

    // hold the egress output word unknown for a while to show that the check can fail
    if ($test$plusargs("plant_unknown")) begin
      #((settle_us + 1.0) * 1.0e6);
      force dut.egress.tx.tx_register = 64'hx;
      #1_000_000 release dut.egress.tx.tx_register;
      #((run_us - settle_us - 3.0) * 1.0e6);

    // raise link-ready of the stopped link for a while to show that its check can fail
    end else if ($test$plusargs("plant_ready") && stopped_link >= 0) begin
      #((settle_us + 1.0) * 1.0e6);
      if (stopped_link == 0) force in0_link_ready = 1'b1;
      else if (stopped_link == 1) force in1_link_ready = 1'b1;
      else force ret_link_ready = 1'b1;
      #1_000_000;
      release in0_link_ready;
      release in1_link_ready;
      release ret_link_ready;
      #((run_us - settle_us - 3.0) * 1.0e6);
    end else
      #((run_us - 1.0) * 1.0e6);

    $display("fourstate: %0d samples, %0d with an unknown output, %0d egress clock edges",
             samples, unknown, eg_clk_edges);
    if (stopped != "")
      $display("fourstate: %0d samples of the stopped link, %0d with link-ready not 0 or pause not 1",
               held_samples, held_wrong);
    if (samples == 0) $display("fourstate: FAIL, no sample taken");
    else if (eg_clk_edges == 0) $display("fourstate: FAIL, the egress clock never ran");
    else if (stopped != "" && held_samples == 0) $display("fourstate: FAIL, the stopped link was never sampled");
    else if (unknown != 0 || held_wrong != 0) $display("fourstate: FAIL");
    else $display("fourstate: PASS");
    $finish;
  end
endmodule
