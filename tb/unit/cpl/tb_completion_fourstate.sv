// Completion writer four-state check

`timescale 1ns/1ps

module tb_completion_fourstate;
  import rxp_pkg::*;

  localparam int PORT = 1;
  localparam int RING = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                  cpl_valid = 1'b0;
  logic                  cpl_ready;
  completion_event_t     cpl_event = '0;
  logic [31:0]           lines_accepted = 32'd1000;
  logic [31:0]           cpl_lines_accepted = '0;
  logic [RINGS-1:0]      ring_room;
  logic                  reserve_valid = 1'b0;
  logic [RING_BITS-1:0]  reserve_ring = RING_BITS'(RING);
  logic                  admission_holding = 1'b0;
  logic [3:0]            hold_valid = '0;
  logic [3:0][RING_BITS-1:0] hold_ring = '0;
  logic                  cl_valid;
  logic                  cl_ready = 1'b1;
  logic [63:0]           cl_word;
  logic                  cl_last;
  logic                  irq_valid;
  logic                  irq_ready = 1'b1;
  logic [63:0]           irq_word;
  logic                  pb_valid = 1'b0;
  logic                  pb_write = 1'b0;
  logic [19:0]           pb_addr = '0;
  logic [63:0]           pb_wdata = '0;
  logic                  pr_valid;
  logic [63:0]           pr_rdata;
  logic [8*32-1:0]       stats;

  // the card's token bucket, with the other port silent
  logic       pad_request;
  logic       pad_return;
  logic       wide_out;
  logic [1:0] bucket_grant;
  wire        pad_grant = bucket_grant[PORT];

  rxp_completion #(.PORT(PORT)) dut (
    .clk(clk), .rst(rst),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_event(cpl_event),
    .lines_accepted(lines_accepted), .cpl_lines_accepted(cpl_lines_accepted),
    .ring_room(ring_room), .reserve_valid(reserve_valid), .reserve_ring(reserve_ring),
    .cl_valid(cl_valid), .cl_ready(cl_ready), .cl_word(cl_word), .cl_last(cl_last),
    .irq_valid(irq_valid), .irq_ready(irq_ready), .irq_word(irq_word),
    .pb_valid(pb_valid), .pb_write(pb_write), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pr_valid(pr_valid), .pr_rdata(pr_rdata), .stats(stats),
    .admission_holding(admission_holding), .hold_valid(hold_valid), .hold_ring(hold_ring),
    .pad_request(pad_request), .pad_grant(pad_grant), .pad_return(pad_return), .wide_out(wide_out));

  rxp_pad_bucket bucket (
    .clk(clk), .rst(rst), .wide(wide_out), .request(2'(pad_request) << PORT), .grant(bucket_grant),
    .give_back(2'(pad_return) << PORT));

  int samples = 0;
  int unknown = 0;
  int lines = 0;
  int words = 0;
  bit sampling = 1'b0;

  // Sample every control output, and each data output while its valid is high. A data word
  // with its valid low may be unknown, because the line buffers start uninitialised.
  always @(negedge clk)
    if (sampling) begin
      samples++;
      // one test an output, because Icarus 13 reports a wide concatenation of known bits as unknown
      if ($isunknown(cpl_ready) || $isunknown(ring_room) || $isunknown(cl_valid) || $isunknown(irq_valid) ||
          $isunknown(pr_valid) || $isunknown(stats) || $isunknown(pad_request) || $isunknown(pad_return) ||
          $isunknown(wide_out) || $isunknown(bucket_grant) ||
          (cl_valid && ($isunknown(cl_last) || $isunknown(cl_word))) || (irq_valid && $isunknown(irq_word)) ||
          (pr_valid && $isunknown(pr_rdata))) begin
        unknown++;
        if (unknown <= 10)
          $display("tb_completion_fourstate: unknown output at %0t: ready %b valid %b%b%b line %b %h irq %h answer %h",
                   $time, cpl_ready, cl_valid, irq_valid, pr_valid, cl_last, cl_word, irq_word, pr_rdata);
      end
    end

  // count lines and let the egress accept each one
  always @(posedge clk)
    if (!rst && cl_valid && cl_ready) begin
      words++;
      if (cl_last) begin
        lines++;
        cpl_lines_accepted <= cpl_lines_accepted + 32'd1;
      end
    end

  task automatic table_write(input logic [3:0] table_id, input int index, input logic [63:0] data);
    @(negedge clk);
    pb_valid = 1'b1;
    pb_write = 1'b1;
    pb_addr = {table_id, 16'(index)};
    pb_wdata = data;
    @(negedge clk);
    pb_valid = 1'b0;
    pb_write = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic table_read(input logic [3:0] table_id, input int index);
    @(negedge clk);
    pb_valid = 1'b1;
    pb_addr = {table_id, 16'(index)};
    @(negedge clk);
    pb_valid = 1'b0;
    repeat (12) @(negedge clk);
  endtask

  task automatic complete(input int serial, input bit planted);
    @(negedge clk);
    reserve_valid = 1'b1;
    @(negedge clk);
    reserve_valid = 1'b0;
    repeat (8) @(negedge clk);
    cpl_valid = 1'b1;
    cpl_event.entry = completion_entry(16'(64 * serial), 14'(64 + serial), 10'(serial), 1'(PORT), 1'b0);
    if (planted) cpl_event.entry = 'x;
    cpl_event.hash = {1'b1, 32'(serial * 32'h9E37_79B9)};
    cpl_event.ring = RING_BITS'(RING);
    cpl_event.line_seq = 32'(serial);
    @(negedge clk);
    while (!cpl_ready) @(negedge clk);
    cpl_valid = 1'b0;
  endtask

  initial begin
    $display("tb_completion_fourstate: reset");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    sampling = 1'b1;

    // settings and one ring
    $display("tb_completion_fourstate: settings and ring %0d", RING);
    table_write(TABLE_GLOBAL, int'(GLOBAL_RING_TIMER), 64'd8);
    table_write(TABLE_GLOBAL, int'(GLOBAL_IRQ_COUNT), 64'd4);
    table_write(TABLE_GLOBAL, int'(GLOBAL_IRQ_TIME), 64'd10);
    table_write(TABLE_RING_BASE, RING, 64'h123_4567);
    table_write(TABLE_RING_SIZE, RING, 64'd6);
    table_write(TABLE_RING_HEAD, RING, 64'd0);

    // full and padded lines in both sizes, with the egress stalling
    $display("tb_completion_fourstate: lines, padding and interrupts");
    for (int i = 0; i < 11; i++) complete(i, 1'b0);
    repeat (300) @(negedge clk);
    cl_ready = 1'b0;
    repeat (40) @(negedge clk);
    cl_ready = 1'b1;
    repeat (800) @(negedge clk);
    table_read(TABLE_RING_TAIL, RING);
    table_write(TABLE_RING_SIZE, RING, 64'd0);
    table_write(TABLE_SIZE_SWITCH, 0, 64'd1);
    table_write(TABLE_RING_SIZE, RING, 64'd6);
    table_write(TABLE_RING_HEAD, RING, 64'd0);
    for (int i = 11; i < 18; i++) complete(i, 1'b0);
    if ($test$plusargs("plant_unknown")) complete(18, 1'b1);
    repeat (1000) @(negedge clk);

    // reset in the middle of a line
    $display("tb_completion_fourstate: reset with a line under way");
    for (int i = 19; i < 23; i++) complete(i, 1'b0);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (1000) @(negedge clk);
    table_read(TABLE_RING_TAIL, RING);

    $display("tb_completion_fourstate: %0d samples, %0d with an unknown output, %0d lines", samples, unknown, lines);
    if (unknown == 0 && lines >= 4 && words == 9 * lines) $display("PASS tb_completion_fourstate");
    else $display("FAIL tb_completion_fourstate: %0d unknown samples, %0d lines of %0d words", unknown, lines, words);
    $finish;
  end
endmodule
