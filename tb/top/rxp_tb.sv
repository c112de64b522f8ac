// Receive packer top-level testbench

`timescale 1ps/1ps

module rxp_tb;
  import rxp_pkg::*;
  import rxp_tb_pkg::*;

  // board
  logic        osc_25m = 1'b0;
  logic        board_reset_n = 1'b0;
  wire         in0_clk, in1_clk, ret_clk, eg_clk;
  wire  [7:0]  in0_data, in1_data;
  wire  [1:0]  ret_data;
  wire  [15:0] eg_data;
  wire         in0_pause, in1_pause, in0_link_ready, in1_link_ready, ret_link_ready;
  wire         eg_train_request;
  wire         flash_csn, reconfigure_n;
  wire  [3:0]  flash_io;

  pullup flash_pull [3:0] (flash_io);

  // the board oscillator, 25 MHz; +osc_ppm=N moves it N ppm off (negative is slow)
  realtime osc_half_ps = 20_000.0;
  initial begin
    real osc_ppm;
    if ($value$plusargs("osc_ppm=%f", osc_ppm)) osc_half_ps = 20_000.0 / (1.0 + osc_ppm * 1.0e-6);
  end
  always #(osc_half_ps) osc_25m = ~osc_25m;

  rxp_top dut (
    .osc_25m, .board_reset_n,
    .in0_clk, .in0_data, .in0_pause, .in0_link_ready,
    .in1_clk, .in1_data, .in1_pause, .in1_link_ready,
    .ret_clk, .ret_data, .ret_link_ready,
    .eg_clk, .eg_data, .eg_train_request,
    .flash_csn, .flash_io, .reconfigure_n);

  rxp_packet_engine #(.PORT(0)) engine0 (
    .clk_pin(in0_clk), .data_pin(in0_data), .link_ready(in0_link_ready), .pause(in0_pause));

  rxp_packet_engine #(.PORT(1)) engine1 (
    .clk_pin(in1_clk), .data_pin(in1_data), .link_ready(in1_link_ready), .pause(in1_pause));

  rxp_bridge bridge (
    .eg_clk, .eg_data, .eg_train_request, .ret_clk, .ret_data, .ret_link_ready);

  // configuration flash, clocked through USRMCLK as the configuration clock pin is
  wire flash_sck = dut.flash_clock.USRMCLKTS ? 1'b0 : dut.flash_clock.USRMCLKI;

  rxp_flash_model flash (.csn(flash_csn), .sck(flash_sck), .io(flash_io), .programn(reconfigure_n));

  // each test runs from an initial block of its own, which keeps every compiled coroutine small
  bit test_started = 1'b0;
  bit test_found = 1'b0;

`define RXP_TEST(NAME, CALL) \
  initial begin \
    wait (test_started); \
    if (test_name == NAME) begin \
      test_found = 1'b1; \
      CALL; \
      finish_test(1); \
    end \
  end

`ifdef RXP_NETLIST
  // The synthesized netlist is flat and keeps few internal names, so only the tests that run on it
  // are compiled. A probe that the netlist lacks is reported as a check not run.
  `include "rxp_tb_netlist.svh"
  `include "rxp_tb_tasks.svh"
  `include "rxp_tb_tests_resets.svh"
  `include "rxp_tb_tests.svh"
`else
  `include "rxp_tb_monitors.svh"
  `include "rxp_tb_tasks.svh"
  `include "rxp_tb_tests_resets.svh"
  `include "rxp_tb_tests_cutoff.svh"
  `include "rxp_tb_tests_host.svh"
  `include "rxp_tb_tests_data.svh"
  `include "rxp_tb_tests_lanes.svh"
  `include "rxp_tb_tests_scale.svh"
  `include "rxp_tb_tests_scenarios.svh"
  `include "rxp_tb_tests_rate.svh"
  `include "rxp_tb_tests_review.svh"
  `include "rxp_tb_tests_rings.svh"
  `include "rxp_tb_tests_guide.svh"
  `include "rxp_tb_tests_replay.svh"
  `include "rxp_tb_tests_wide.svh"
  `include "rxp_tb_tests_lowload.svh"
  `include "rxp_tb_tests_latency.svh"
  `include "rxp_tb_tests_readouts.svh"
  `include "rxp_tb_tests_powerup.svh"
  `include "rxp_tb_tests_dwell.svh"
  `include "rxp_tb_tests.svh"
`endif

  // run one test chosen on the command line
  initial begin : main
    string   name;
    int      seed;
    realtime limit_us;
    reference_model reference;

    board = new;
    if (!$value$plusargs("test=%s", name)) name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 3000.0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    test_name = name;
    note($sformatf("test %s, seed %0d", name, seed));
    begin_check("link protocol and ports during the run");
    self_test_crc();

    fork
      begin
        #(limit_us * US);
        fail($sformatf("test did not finish within %.0f us of simulated time", limit_us));
        finish_test(0);
      end
    join_none

    randomize_board(seed);
    test_started = 1'b1;
    #1;
    if (!test_found) begin
      fail($sformatf("unknown test %s", name));
      finish_test(0);
    end
  end
endmodule
