// Link clock supervision

module rxp_link_guard #(
  parameter int LOSS_CYCLES   = 10,     // 200 ns at 50 MHz
  parameter int STABLE_CYCLES = 500     // 10 us at 50 MHz
) (
  // link clock domain
  input  logic       clk_link,
  input  logic       lost_framing,

  // control clock domain
  input  logic       clk,
  input  logic       rst,
  input  logic       toggle,            // forwarded clock divided by 16
  input  logic       ready,
  output logic       link_reset = 1'b1,
  output logic [1:0] state,
  output logic       lost = 1'b0,
  output logic       toggle_edge       // a change of the toggle, in this cycle
);
  localparam int GAP_BITS    = $clog2(LOSS_CYCLES + 1);
  localparam int STABLE_BITS = $clog2(STABLE_CYCLES);

  // turn each rising edge of lost framing into a toggle, so a one-cycle pulse survives the crossing
  logic framing_seen   = 1'b0;
  logic framing_toggle = 1'b0;

  always_ff @(posedge clk_link) begin
    framing_seen <= lost_framing;
    if (lost_framing && !framing_seen)
      framing_toggle <= ~framing_toggle;
  end

  logic toggle_sync;
  logic toggle_last = 1'b0;
  logic framing_sync;
  logic framing_last = 1'b0;
  logic ready_sync;

  rxp_sync sync_toggle  (.clk(clk), .d(toggle),         .q(toggle_sync));
  rxp_sync sync_framing (.clk(clk), .d(framing_toggle), .q(framing_sync));
  rxp_sync sync_ready   (.clk(clk), .d(ready),          .q(ready_sync));

  // measure the gap since the last toggle edge
  logic [GAP_BITS-1:0] gap = GAP_BITS'(LOSS_CYCLES);
  logic                edge_seen;
  logic                clock_gone;
  logic                framing_event;

  assign edge_seen     = toggle_sync != toggle_last;
  assign clock_gone    = gap == GAP_BITS'(LOSS_CYCLES);
  assign framing_event = framing_sync != framing_last;

  always_ff @(posedge clk) begin
    toggle_last  <= toggle_sync;
    framing_last <= framing_sync;
    if (edge_seen)
      gap <= '0;
    else if (!clock_gone)
      gap <= gap + 1'b1;
  end

  // hold the reset until the clock has run without a gap for the stable time
  logic [STABLE_BITS-1:0] stable = '0;

  always_ff @(posedge clk) begin
    lost <= 1'b0;
    if (rst) begin
      link_reset <= 1'b1;
      stable     <= '0;
    end else if (link_reset) begin
      if (clock_gone)
        stable <= '0;
      else if (stable == STABLE_BITS'(STABLE_CYCLES - 1)) begin
        link_reset <= 1'b0;
        stable     <= '0;
      end else
        stable <= stable + 1'b1;
    end else if (clock_gone || framing_event) begin
      link_reset <= 1'b1;
      lost       <= 1'b1;
    end
  end

  assign state       = link_reset ? 2'd0 : (ready_sync ? 2'd2 : 2'd1);
  assign toggle_edge = edge_seen;
endmodule
