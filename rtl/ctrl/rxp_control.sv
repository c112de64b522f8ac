// Registers, validator, statistics, flash and link supervision

module rxp_control
  import rxp_pkg::*;
#(
  parameter logic [15:0] RELEASE = 16'h0102,   // image release, major in 15:8, minor in 7:0
  parameter logic [7:0] IMAGE_ID = 8'h00        // 0 golden, 1 update
) (
  input  logic                    clk_ctl,
  input  logic                    rst_ctl,

  // register requests and responses
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic                    req_write,
  input  logic [15:0]             req_addr,
  input  logic [31:0]             req_data,
  input  logic [7:0]              req_tag,
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [63:0]             rsp_word,

  // port buses, packer clock domain
  input  logic                    clk_pk,
  input  logic                    rst_pk,
  output logic [1:0]              pb_valid,
  output logic [1:0]              pb_write,
  output logic [19:0]             pb_addr [2],
  output logic [63:0]             pb_wdata [2],
  input  logic [1:0]              pr_valid,
  input  logic [63:0]             pr_rdata [2],
  input  logic [1:0]              page_held,

  // statistics, each in its own clock domain
  input  logic                    clk_in0,
  input  logic [8*32-1:0]         in0_stats,
  input  logic                    clk_in1,
  input  logic [8*32-1:0]         in1_stats,
  input  logic                    clk_ret,
  input  logic [8*32-1:0]         ret_stats,
  input  logic                    clk_eg,
  input  logic [8*32-1:0]         eg_stats,

  // link supervision: 0 ingress 0, 1 ingress 1, 2 return
  input  logic [2:0]              link_toggle,    // forwarded clock divided by 16
  input  logic [2:0]              link_lost_framing,
  input  logic [2:0]              link_ready,
  output logic [2:0]              link_reset,     // to be synchronized into the link domain
  input  logic                    pll_locked,

  // lane records, each in its link's domain: lanes 0-7 ingress 0, 8-15 ingress 1, 16-17 return
  input  logic [18*29-1:0]        lane_records,
  input  logic [3*11-1:0]         link_records,
  input  logic [2:0]              record_request,
  output logic [2:0]              record_acknowledge,

  // quad-SPI flash
  output logic                    flash_csn,
  output logic                    flash_clk,
  output logic [3:0]              flash_io_o,
  output logic [3:0]              flash_io_oe,
  input  logic [3:0]              flash_io_i,
  output logic                    reconfigure_n
);
  localparam logic [31:0] MAP_VERSION = 32'd3;

  // validator limits in 160 ns ticks
  localparam int MIN_PAGE_LOG2     = 12;
  localparam int MAX_PAGE_LOG2     = 16;
  localparam int MIN_LEGAL_PAGE    = 14;      // smallest page that holds 9,216 bytes
  localparam int MIN_LEAD_TICKS    = 1260;    // flush lead that covers every partial line, 201.6 us
  localparam int BASE_LEAD_TICKS   = 653;     // flush lead with four equal timeouts, 104.5 us
  localparam int SWEEP_TICKS       = 18;      // 2.73 us scanner sweep, rounded up
  localparam int SETTLE_CYCLES     = 10560;   // 1,320 ticks after a set that lowers a threshold
  localparam int MAX_TIMEOUT_TICKS = (1 << STAMP_BITS) - 1;
  localparam int MIN_RING_TIMER    = 6;       // smallest nonzero ring timer, 0.96 us
  localparam int MAX_RING_TIMER    = 32767;
  localparam int FLOOR_STEP_8      = 11;      // advised floor, 4 x ring timer >= 11 x active rings, 8-byte entries
  localparam int FLOOR_STEP_16     = 15;      // advised floor, 2 x ring timer >= 15 x active rings, 16-byte entries
  localparam int MAX_IRQ_COUNT     = 32767;
  localparam int MAX_IRQ_TIME      = 32767;

  localparam int ANSWER_TIMEOUT    = 1024;    // port-bus answer limit, control cycles out of packer reset
  localparam int REBOOT_DELAY_BITS = 16;      // 1.31 ms before PROGRAMN goes low
  localparam logic [31:0] REBOOT_MAGIC = 32'h424F_4F54;

  // response status
  localparam logic [3:0] STATUS_OK         = 4'd0;
  localparam logic [3:0] STATUS_ADDRESS    = 4'd1;
  localparam logic [3:0] STATUS_READ_ONLY  = 4'd2;
  localparam logic [3:0] STATUS_REFUSED    = 4'd3;
  localparam logic [3:0] STATUS_BUSY       = 4'd4;
  localparam logic [3:0] STATUS_TIMEOUT    = 4'd5;
  localparam logic [3:0] STATUS_PORT_RESET = 4'd6;

  // error codes
  localparam logic [3:0] ERROR_NONE             = 4'd0;
  localparam logic [3:0] ERROR_PAGE_SIZE_RANGE  = 4'd1;
  localparam logic [3:0] ERROR_PAGE_SIZE_SMALL  = 4'd2;
  localparam logic [3:0] ERROR_PAGE_HELD        = 4'd3;
  localparam logic [3:0] ERROR_LEAD_SHORT       = 4'd4;
  localparam logic [3:0] ERROR_TIMEOUT_SHORT    = 4'd5;
  localparam logic [3:0] ERROR_TIMEOUT_RANGE    = 4'd6;
  localparam logic [3:0] ERROR_RING_TIMER_SHORT = 4'd7;
  localparam logic [3:0] ERROR_RING_TIMER_RANGE = 4'd8;
  localparam logic [3:0] ERROR_IRQ_RANGE        = 4'd9;
  localparam logic [3:0] ERROR_RING_SIZE_RANGE  = 4'd10;
  localparam logic [3:0] ERROR_CPL_SIZE_BUSY    = 4'd11;

  // register addresses
  localparam logic [15:0] ADDR_VERSION          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS           = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT_COUNT     = 16'h0008;
  localparam logic [15:0] ADDR_SCRATCH          = 16'h000C;
  localparam logic [15:0] ADDR_RELEASE          = 16'h0010;
  localparam logic [15:0] ADDR_STAGED           = 16'h0100;
  localparam logic [15:0] ADDR_COMMIT           = 16'h0124;
  localparam logic [15:0] ADDR_CPL_SIZE         = 16'h0128;
  localparam logic [15:0] ADDR_ACTIVE           = 16'h0180;
  localparam logic [15:0] ADDR_ACTIVE_RINGS     = 16'h01A4;
  localparam logic [15:0] ADDR_RING_FLOOR       = 16'h01A8;
  localparam logic [15:0] ADDR_ACTIVE_CPL_SIZE  = 16'h01AC;
  localparam logic [15:0] ADDR_RING_TIMER_MIN   = 16'h01B0;
  localparam logic [15:0] ADDR_QUEUE_SELECT     = 16'h0200;
  localparam logic [15:0] ADDR_QUEUE_CONFIG     = 16'h0204;
  localparam logic [15:0] ADDR_QUEUE_ACCEPTED   = 16'h0208;
  localparam logic [15:0] ADDR_QUEUE_DROPPED    = 16'h020C;
  localparam logic [15:0] ADDR_RING_SELECT      = 16'h0210;
  localparam logic [15:0] ADDR_RING_BASE_LOW    = 16'h0214;
  localparam logic [15:0] ADDR_RING_BASE_HIGH   = 16'h0218;
  localparam logic [15:0] ADDR_RING_SIZE        = 16'h021C;
  localparam logic [15:0] ADDR_RING_HEAD        = 16'h0220;
  localparam logic [15:0] ADDR_RING_TAIL        = 16'h0224;
  localparam logic [15:0] ADDR_PORT_STAT_SELECT = 16'h0228;
  localparam logic [15:0] ADDR_PORT_STAT        = 16'h022C;
  localparam logic [15:0] ADDR_LANE_SELECT      = 16'h0230;
  localparam logic [15:0] ADDR_LANE_STATUS      = 16'h0234;
  localparam logic [15:0] ADDR_LANE_WINDOW      = 16'h0238;
  localparam logic [15:0] ADDR_LANE_EDGES       = 16'h023C;
  localparam logic [15:0] ADDR_CLOCK_WINDOW     = 16'h0240;
  localparam logic [15:0] ADDR_CLOCK_PPM        = 16'h0244;
  localparam logic [15:0] ADDR_CLOCK_COUNT      = 16'h0250;
  localparam logic [15:0] ADDR_LINK_LOSSES      = 16'h0480;
  localparam logic [15:0] ADDR_FLASH_ADDRESS    = 16'h0800;
  localparam logic [15:0] ADDR_FLASH_COMMAND    = 16'h0804;
  localparam logic [15:0] ADDR_FLASH_STATUS     = 16'h0808;
  localparam logic [15:0] ADDR_FLASH_RAW_DATA   = 16'h080C;
  localparam logic [15:0] ADDR_FLASH_INDEX      = 16'h0810;
  localparam logic [15:0] ADDR_FLASH_DATA       = 16'h0814;
  localparam logic [15:0] ADDR_FLASH_CRC        = 16'h0818;
  localparam logic [15:0] ADDR_FLASH_LENGTH     = 16'h081C;
  localparam logic [15:0] ADDR_FLASH_CONFIG     = 16'h0820;
  localparam logic [15:0] ADDR_REBOOT           = 16'h0824;

  localparam int SETTINGS = 10;               // table 0 entries 0..9
  localparam int SETTING_BITS = 17;           // larger values are held as 131,071
  localparam logic [SETTINGS*SETTING_BITS-1:0] SETTING_RESET =
    {17'd0, 17'd1260, 17'd512, 17'd8, 17'd64, 17'd1278, 17'd1278, 17'd1278, 17'd1278, 17'd14};
  localparam int S_PAGE = 0, S_RING_TIMER = 5, S_IRQ_COUNT = 6, S_IRQ_TIME = 7, S_LEAD = 8, S_CPL_SIZE = 9;

  // resets and level crossings
  logic       pll_locked_sync;
  logic       rst;
  logic       packer_in_reset;
  logic       packer_was_in_reset = 1'b1;
  logic [1:0] page_held_sync;
  logic       page_held_any;

  rxp_sync #(.INIT(1'b0)) sync_lock     (.clk(clk_ctl), .d(pll_locked), .q(pll_locked_sync));
  rxp_sync #(.INIT(1'b1)) sync_pk_reset (.clk(clk_ctl), .d(rst_pk),     .q(packer_in_reset));
  rxp_sync #(.WIDTH(2))   sync_held     (.clk(clk_ctl), .d(page_held),  .q(page_held_sync));

  assign rst           = rst_ctl || !pll_locked_sync;
  assign page_held_any = |page_held_sync;

  // statistics snapshots
  logic [8*32-1:0] snapshot [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]      snapshot_update;
  /* verilator lint_on UNUSEDSIGNAL */

  rxp_cdc_value #(.WIDTH(256)) cross_in0 (.src_clk(clk_in0), .src_value(in0_stats), .dst_clk(clk_ctl),
                                          .dst_value(snapshot[0]), .dst_update(snapshot_update[0]));
  rxp_cdc_value #(.WIDTH(256)) cross_in1 (.src_clk(clk_in1), .src_value(in1_stats), .dst_clk(clk_ctl),
                                          .dst_value(snapshot[1]), .dst_update(snapshot_update[1]));
  rxp_cdc_value #(.WIDTH(256)) cross_ret (.src_clk(clk_ret), .src_value(ret_stats), .dst_clk(clk_ctl),
                                          .dst_value(snapshot[2]), .dst_update(snapshot_update[2]));
  rxp_cdc_value #(.WIDTH(256)) cross_eg  (.src_clk(clk_eg),  .src_value(eg_stats),  .dst_clk(clk_ctl),
                                          .dst_value(snapshot[3]), .dst_update(snapshot_update[3]));

  // link supervision
  logic [2:0]  link_clock;
  logic [2:0]  guard_reset;
  logic [2:0]  link_lost;
  logic [2:0]  toggle_edge;
  logic [1:0]  link_state [3];
  logic [31:0] link_losses [3] = '{32'd0, 32'd0, 32'd0};

  assign link_clock = {clk_ret, clk_in1, clk_in0};

  for (genvar i = 0; i < 3; i++) begin : guards
    rxp_link_guard guard (
      .clk_link(link_clock[i]), .lost_framing(link_lost_framing[i]),
      .clk(clk_ctl), .rst(rst), .toggle(link_toggle[i]), .ready(link_ready[i]),
      .link_reset(guard_reset[i]), .state(link_state[i]), .lost(link_lost[i]),
      .toggle_edge(toggle_edge[i])
    );

    always_ff @(posedge clk_ctl)
      if (link_lost[i])
        link_losses[i] <= link_losses[i] + 1'b1;
  end

  // a lost PLL lock asserts every link reset at once, without the control clock
  assign link_reset = guard_reset | {3{!pll_locked}};

  // lane record copies, which no reset clears
  logic [18*29-1:0] lane_copy;
  logic [3*11-1:0]  link_copy;

  rxp_record_copy #(.WIDTH(8*29 + 11)) record_in0 (
    .clk(clk_ctl), .request(record_request[0]), .value({link_records[10:0], lane_records[0 +: 8*29]}),
    .acknowledge(record_acknowledge[0]), .copy({link_copy[10:0], lane_copy[0 +: 8*29]}));
  rxp_record_copy #(.WIDTH(8*29 + 11)) record_in1 (
    .clk(clk_ctl), .request(record_request[1]), .value({link_records[21:11], lane_records[8*29 +: 8*29]}),
    .acknowledge(record_acknowledge[1]), .copy({link_copy[21:11], lane_copy[8*29 +: 8*29]}));
  rxp_record_copy #(.WIDTH(2*29 + 11)) record_ret (
    .clk(clk_ctl), .request(record_request[2]), .value({link_records[32:22], lane_records[16*29 +: 2*29]}),
    .acknowledge(record_acknowledge[2]), .copy({link_copy[32:22], lane_copy[16*29 +: 2*29]}));

  // port bus crossings
  logic [1:0]  cmd_valid;
  logic [1:0]  cmd_ready;
  logic [1:0]  cmd_write;
  logic [1:0]  cmd_sequence;
  logic [19:0] cmd_addr [2];
  logic [63:0] cmd_data [2];
  logic [1:0]  answer_valid;
  logic [1:0]  answer_ready;
  logic [63:0] answer_data [2];
  logic [1:0]  answer_sequence;

  for (genvar p = 0; p < 2; p++) begin : ports
    rxp_port_bus bus (
      .clk_ctl(clk_ctl), .rst_ctl(rst),
      .cmd_valid(cmd_valid[p]), .cmd_ready(cmd_ready[p]), .cmd_write(cmd_write[p]),
      .cmd_sequence(cmd_sequence[p]), .cmd_addr(cmd_addr[p]), .cmd_data(cmd_data[p]),
      .answer_valid(answer_valid[p]), .answer_ready(answer_ready[p]), .answer_data(answer_data[p]),
      .answer_sequence(answer_sequence[p]),
      .clk_pk(clk_pk), .rst_pk(rst_pk),
      .pb_valid(pb_valid[p]), .pb_write(pb_write[p]), .pb_addr(pb_addr[p]), .pb_wdata(pb_wdata[p]),
      .pr_valid(pr_valid[p]), .pr_rdata(pr_rdata[p])
    );
  end

  // request being served
  logic        rq_write = 1'b0;
  logic [15:0] rq_addr = '0;
  logic [31:0] rq_data = '0;
  logic [7:0]  rq_tag = '0;

  // selects and the pending port-bus access
  logic [10:0] queue_select = '0;
  logic [7:0]  ring_select = '0;
  logic [5:0]  port_stat_select = '0;
  logic [4:0]  lane_select = '0;
  logic [1:0]  clock_window = 2'd1;
  logic        window_restart = 1'b0;
  logic [31:0] ring_base_low = '0;
  logic        pb_port = 1'b0;
  logic        pb_is_write = 1'b0;
  logic [19:0] pb_address = '0;
  logic [63:0] pb_data = '0;
  logic [1:0]  answer_field = '0;
  logic        ring_update = 1'b0;
  logic [9:0]  answer_wait = '0;

  // size switch of a commit, port 0 first
  typedef enum logic [1:0] {SWITCH_NONE, SWITCH_FIRST, SWITCH_SECOND} switch_step_e;
  switch_step_e switch_step = SWITCH_NONE;

  // Sequence bit of the last access sent and of the last answer seen on each port. A control
  // reset leaves them alone, because an access that it cuts off can still be answered after it.
  logic [1:0]  sent_sequence = '0;
  logic [1:0]  answered_sequence = '0;
  logic [1:0]  answer_owed;

  assign answer_owed = sent_sequence ^ answered_sequence;

  // settings
  logic [SETTING_BITS-1:0] staged [SETTINGS];
  logic [SETTING_BITS-1:0] active [SETTINGS];

  // load power-up settings, entry 0 in the low bits
  initial
    for (int i = 0; i < SETTINGS; i++) begin
      staged[i] = SETTING_RESET[i*SETTING_BITS +: SETTING_BITS];
      active[i] = SETTING_RESET[i*SETTING_BITS +: SETTING_BITS];
    end
  logic [SETTING_BITS-1:0] setting_in;

  assign setting_in = (rq_data[31:SETTING_BITS] != '0) ? '1 : rq_data[SETTING_BITS-1:0];
  logic [3:0]  last_error = ERROR_NONE;
  logic [15:0] commits_applied = '0;
  logic [15:0] commits_refused = '0;
  logic [31:0] scratch = '0;

  // active rings, kept out of the control reset because the tables live in the packer domain
  (* ram_style = "block" *) logic ring_enabled [256];
  initial for (int i = 0; i < 256; i++) ring_enabled[i] = 1'b0;
  logic         ring_enabled_q = 1'b0;
  logic         ring_write = 1'b0;
  logic         ring_write_value = 1'b0;
  logic [8:0]   active_rings = '0;
  logic [15:0]  ring_floor = 16'd1;
  logic         staged_wide;
  logic         active_wide;

  assign staged_wide = staged[S_CPL_SIZE][0];
  assign active_wide = active[S_CPL_SIZE][0];

  // Register the advised floor, because no request reads it within four cycles of a change.
  // Nothing checks it, and it keeps the meaning it had in map version 2.
  always_ff @(posedge clk_ctl) begin
    if (active_rings == '0)
      ring_floor <= 16'd1;
    else if (staged_wide)
      ring_floor <= 16'((16'(active_rings) * 16'(FLOOR_STEP_16) + 16'd1) >> 1);
    else
      ring_floor <= 16'((16'(active_rings) * 16'(FLOOR_STEP_8) + 16'd3) >> 2);
  end

  // read the bit of the selected ring every cycle
  always_ff @(posedge clk_ctl) begin
    if (ring_write)
      ring_enabled[ring_select] <= ring_write_value;
    ring_enabled_q <= ring_enabled[ring_select];
  end

  // check the staged set, one flag per error code
  logic [11:1] failing;
  logic [11:1] failing_q = '0;
  logic [11:1] failing_now;
  logic [3:0]  commit_error;
  logic        lowers;
  logic        lowers_q = 1'b0;
  logic        short_lead;
  logic        short_lead_q = 1'b0;

  // flush lead of the last set that reached the ports, and the wait after a lowered threshold
  logic [SETTING_BITS-1:0] sent_lead = 17'(MIN_LEAD_TICKS);
  logic [13:0]             settle = '0;

  // spread of the staged timeouts and the four threshold comparisons, a cycle ahead of the flags
  logic [SETTING_BITS-1:0] spread;
  logic [SETTING_BITS:0]   staged_sum [1:4];
  logic [SETTING_BITS:0]   active_sum [1:4];
  logic [SETTING_BITS-1:0] spread_q = '0;
  logic [SETTING_BITS:0]   staged_sum_q [1:4] = '{18'd0, 18'd0, 18'd0, 18'd0};
  logic [SETTING_BITS:0]   active_sum_q [1:4] = '{18'd0, 18'd0, 18'd0, 18'd0};

  always_comb begin
    logic [SETTING_BITS-1:0] highest, lowest;
    highest = staged[1];
    lowest  = staged[1];
    for (int k = 2; k <= 4; k++) begin
      if (staged[k] > highest) highest = staged[k];
      if (staged[k] < lowest) lowest = staged[k];
    end
    spread = highest - lowest;

    // a threshold is a timeout less the lead, compared with both leads moved across
    for (int k = 1; k <= 4; k++) begin
      staged_sum[k] = {1'b0, staged[k]} + {1'b0, active[S_LEAD]};
      active_sum[k] = {1'b0, active[k]} + {1'b0, staged[S_LEAD]};
    end
  end

  always_ff @(posedge clk_ctl) begin
    spread_q <= spread;
    for (int k = 1; k <= 4; k++) begin
      staged_sum_q[k] <= staged_sum[k];
      active_sum_q[k] <= active_sum[k];
    end
  end

  always_comb begin
    logic [SETTING_BITS:0] timeout_floor;
    logic [SETTING_BITS:0] lead_floor;

    timeout_floor = {1'b0, staged[S_LEAD]} + 18'(SWEEP_TICKS);
    failing = '0;
    failing[ERROR_PAGE_SIZE_RANGE]  = staged[S_PAGE] < 17'(MIN_PAGE_LOG2) || staged[S_PAGE] > 17'(MAX_PAGE_LOG2);
    failing[ERROR_PAGE_SIZE_SMALL]  = staged[S_PAGE] < 17'(MIN_LEGAL_PAGE);
    failing[ERROR_PAGE_HELD]        = staged[S_PAGE] != active[S_PAGE];

    // the lead follows the spread of the four timeouts, up to the lead that covers every line
    lead_floor = 18'(BASE_LEAD_TICKS) + {1'b0, spread_q};
    if (lead_floor > 18'(MIN_LEAD_TICKS)) lead_floor = 18'(MIN_LEAD_TICKS);
    lowers = 1'b0;
    for (int k = 1; k <= 4; k++)
      if (staged_sum_q[k] < active_sum_q[k]) lowers = 1'b1;
    short_lead = staged[S_LEAD] < 17'(MIN_LEAD_TICKS);
    failing[ERROR_LEAD_SHORT] = {1'b0, staged[S_LEAD]} < lead_floor || (lowers && short_lead);

    for (int k = 1; k <= 4; k++) begin
      if ({1'b0, staged[k]} < timeout_floor) failing[ERROR_TIMEOUT_SHORT] = 1'b1;
      if (staged[k] > 17'(MAX_TIMEOUT_TICKS)) failing[ERROR_TIMEOUT_RANGE] = 1'b1;
    end
    failing[ERROR_RING_TIMER_SHORT] = staged[S_RING_TIMER] != '0 && staged[S_RING_TIMER] < 17'(MIN_RING_TIMER);
    failing[ERROR_RING_TIMER_RANGE] = staged[S_RING_TIMER] > 17'(MAX_RING_TIMER);
    failing[ERROR_IRQ_RANGE]        = staged[S_IRQ_COUNT] == '0 || staged[S_IRQ_COUNT] > 17'(MAX_IRQ_COUNT)
                                      || staged[S_IRQ_TIME] == '0 || staged[S_IRQ_TIME] > 17'(MAX_IRQ_TIME);
    failing[ERROR_CPL_SIZE_BUSY]    = staged[S_CPL_SIZE] > 17'd1;
  end

  // register the flags, because a commit executes at least three cycles after the last write
  always_ff @(posedge clk_ctl) begin
    failing_q    <= failing;
    lowers_q     <= lowers;
    short_lead_q <= short_lead;
  end

  // fail a page-size change only while a page is held, taken live
  always_comb begin
    failing_now = failing_q;
    failing_now[ERROR_PAGE_HELD] = failing_q[ERROR_PAGE_HELD] && page_held_any;

    // Lowering is safe only while the ports hold a full lead throughout, and a short lead waits
    // until the lines that a lowering made due at once have gone. Both terms change without a
    // write, so they are taken live.
    if (lowers_q && (active[S_LEAD] < 17'(MIN_LEAD_TICKS) || sent_lead < 17'(MIN_LEAD_TICKS)))
      failing_now[ERROR_LEAD_SHORT] = 1'b1;
    if (short_lead_q && settle != '0)
      failing_now[ERROR_LEAD_SHORT] = 1'b1;
    commit_error = ERROR_NONE;
    for (int code = 11; code >= 1; code--)
      if (failing_now[code]) commit_error = 4'(code);
  end

  // selected lane, a cycle behind the select and the copies
  logic [28:0] chosen_lane = '0;
  logic [10:0] chosen_link = '0;

  always_ff @(posedge clk_ctl) begin
    chosen_lane <= '0;
    chosen_link <= '0;
    for (int n = 0; n < 18; n++)
      if (lane_select == 5'(n)) begin
        chosen_lane <= lane_copy[29*n +: 29];
        chosen_link <= link_copy[11*(n / 8) +: 11];
      end
  end

  // lane registers from the record fields
  logic [7:0]  shown_width;
  logic [6:0]  shown_first;
  logic [3:0]  shown_slip;
  logic [6:0]  shown_other;
  logic        shown_other_seen;
  logic        shown_other_right;
  logic        shown_fault;
  logic [7:0]  shown_end;
  logic        shown_left_seen;
  logic        shown_right_seen;
  logic [31:0] lane_status;
  logic [31:0] lane_window;
  logic [31:0] lane_edges;

  assign {shown_fault, shown_other_right, shown_other_seen, shown_other, shown_slip, shown_first,
          shown_width} = chosen_lane;
  assign shown_end        = {1'b0, shown_first} + shown_width;
  assign shown_left_seen  = shown_width != '0 && shown_first != '0;
  assign shown_right_seen = shown_width != '0 && !shown_end[7];
  assign lane_status = {11'd0, shown_fault, shown_other_seen && shown_other_right, shown_other_seen,
                        shown_right_seen, shown_left_seen, chosen_link[10:3], 5'd0, chosen_link[2:0]};
  assign lane_window = {12'd0, shown_slip, 1'b0, shown_first + shown_width[7:1], shown_width};
  assign lane_edges  = {9'd0, shown_other_seen ? shown_other : 7'd0, 1'b0,
                        shown_width != '0 ? 7'(shown_end - 8'd1) : 7'd0, 1'b0, shown_first};

  // forwarded clock frequency against the oscillator, one window for all three links
  localparam int WINDOW_SHORT  = 80_000;      // 1.6 ms
  localparam int WINDOW_MEDIUM = 800_000;     // 16 ms
  localparam int WINDOW_LONG   = 8_000_000;   // 160 ms

  function automatic logic [22:0] window_cycles(input logic [1:0] window);
    case (window)
      2'd0:    return 23'(WINDOW_SHORT);
      2'd1:    return 23'(WINDOW_MEDIUM);
      default: return 23'(WINDOW_LONG);
    endcase
  endfunction

  // toggle edges in a window at exactly 150 MHz, 18.75 M a second
  function automatic logic [23:0] window_nominal(input logic [1:0] window);
    case (window)
      2'd0:    return 24'd30_000;
      2'd1:    return 24'd300_000;
      default: return 24'd3_000_000;
    endcase
  endfunction

  logic [22:0] window_left = 23'(WINDOW_MEDIUM - 1);
  logic [22:0] edge_count [3] = '{23'd0, 23'd0, 23'd0};
  logic [22:0] clock_count [3] = '{23'd0, 23'd0, 23'd0};
  logic [31:0] clock_ppm [3] = '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000};
  logic        window_done = 1'b0;
  logic [1:0]  done_window = '0;

  always_ff @(posedge clk_ctl) begin
    window_done <= 1'b0;
    if (rst || window_restart) begin
      window_left <= window_cycles(clock_window) - 23'd1;
      for (int i = 0; i < 3; i++) edge_count[i] <= '0;
    end else if (window_left == '0) begin
      window_left <= window_cycles(clock_window) - 23'd1;
      window_done <= 1'b1;
      done_window <= clock_window;
      for (int i = 0; i < 3; i++) begin
        clock_count[i] <= edge_count[i] + 23'(toggle_edge[i]);
        edge_count[i]  <= '0;
      end
    end else begin
      window_left <= window_left - 1'b1;
      for (int i = 0; i < 3; i++) edge_count[i] <= edge_count[i] + 23'(toggle_edge[i]);
    end
  end

  // Convert each count once a window. The offset (count - nominal) x 10^6 / nominal is the
  // difference times 100, 10 or 1, divided by 3 a quotient bit a cycle, so no multiplier is needed.
  typedef enum logic [2:0] {P_IDLE, P_DIFFERENCE, P_SCALE, P_DIVIDE, P_STORE} ppm_phase_e;

  ppm_phase_e  ppm_phase = P_IDLE;
  logic [1:0]  ppm_link = '0;
  logic [4:0]  ppm_step = '0;
  logic        ppm_negative = 1'b0;
  logic [22:0] ppm_magnitude = '0;
  logic [22:0] dividend = '0;
  logic [1:0]  remainder = '0;
  logic [23:0] difference;
  logic [22:0] scaled;
  logic [2:0]  trial;

  assign difference = {1'b0, clock_count[ppm_link]} - window_nominal(done_window);
  assign trial      = {remainder, dividend[22]};

  // A count is at most the window's cycles, so every product is below 2^23 and so are its terms.
  always_comb begin
    case (done_window)
      2'd0:    scaled = (ppm_magnitude << 6) + (ppm_magnitude << 5) + (ppm_magnitude << 2);
      2'd1:    scaled = (ppm_magnitude << 3) + (ppm_magnitude << 1);
      default: scaled = ppm_magnitude;
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    case (ppm_phase)
      P_IDLE:
        if (window_done) begin
          ppm_link  <= '0;
          ppm_phase <= P_DIFFERENCE;
        end

      P_DIFFERENCE: begin
        ppm_negative  <= difference[23];
        ppm_magnitude <= difference[23] ? 23'(-difference) : difference[22:0];
        ppm_phase     <= P_SCALE;
      end

      P_SCALE: begin
        dividend  <= scaled;
        remainder <= '0;
        ppm_step  <= '0;
        ppm_phase <= P_DIVIDE;
      end

      // the dividend shifts out at the top as the quotient shifts in at the bottom
      P_DIVIDE: begin
        dividend <= {dividend[21:0], trial >= 3'd3};
        remainder <= trial >= 3'd3 ? 2'(trial - 3'd3) : trial[1:0];
        ppm_step <= ppm_step + 1'b1;
        if (ppm_step == 5'd22) ppm_phase <= P_STORE;
      end

      P_STORE: begin
        clock_ppm[ppm_link] <= ppm_negative ? -32'(dividend) : 32'(dividend);
        ppm_link  <= ppm_link + 1'b1;
        ppm_phase <= ppm_phase_e'(ppm_link == 2'd2 ? P_IDLE : P_DIFFERENCE);
      end

      default: ppm_phase <= P_IDLE;
    endcase

    if (rst) ppm_phase <= P_IDLE;
  end

  // flash engine
  logic [23:0] flash_address = '0;
  logic [31:0] flash_raw = '0;
  logic [6:0]  buffer_index = '0;
  logic        flash_quad = 1'b1;
  logic        flash_start;
  logic        flash_legal;
  logic        flash_busy;
  logic        flash_verified;
  logic [3:0]  flash_result;
  logic [31:0] flash_crc;
  logic [31:0] flash_length;
  logic [31:0] flash_raw_in;
  logic        flash_raw_valid;
  logic        buffer_enable;
  logic [31:0] buffer_rdata;

  rxp_flash flash (
    .clk(clk_ctl), .rst(rst),
    .start(flash_start), .command(rq_data), .address(flash_address), .raw_out(flash_raw),
    .quad(flash_quad), .legal(flash_legal), .busy(flash_busy), .verified(flash_verified),
    .result(flash_result), .crc_value(flash_crc), .image_length(flash_length),
    .raw_in(flash_raw_in), .raw_in_valid(flash_raw_valid),
    .host_enable(buffer_enable), .host_write(rq_write), .host_index(buffer_index),
    .host_wdata(rq_data), .host_rdata(buffer_rdata),
    .flash_csn(flash_csn), .flash_clk(flash_clk), .flash_io_o(flash_io_o),
    .flash_io_oe(flash_io_oe), .flash_io_i(flash_io_i)
  );

  // Take the running image from a kept LUT at a fixed site. The update image is the golden
  // configuration with this LUT's INIT inverted after routing, so both come from one netlist.
  logic image_bit;

`ifdef SYNTHESIS
  (* keep, BEL = "X70/Y53/SLICEA.K0" *)
  LUT4 #(.INIT(IMAGE_ID[0] ? 16'hFFFF : 16'h0000)) image_lut (
    .A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(image_bit)
  );
`else
  assign image_bit = IMAGE_ID[0];
`endif

  // request handling, one request at a time
  typedef enum logic [2:0] {R_IDLE, R_EXECUTE, R_PORT, R_ANSWER, R_BUFFER, R_SETTLE, R_RESPOND} request_state_e;

  request_state_e r_state = R_IDLE;
  logic [3:0]  rsp_status = '0;
  logic [31:0] rsp_data = '0;

  assign req_ready = r_state == R_IDLE && !rst;
  assign rsp_valid = r_state == R_RESPOND && !rst;
  assign rsp_word  = {rq_write ? 32'd0 : rsp_data, rq_addr, rsp_status, rq_tag,
                      rq_write ? FRAME_WRITE_ACK : FRAME_READ_DATA};

  // staged settings, CPL_SIZE after the commit register
  logic        setting_access;
  logic [3:0]  setting_index;

  assign setting_access = (rq_addr >= ADDR_STAGED && rq_addr < ADDR_COMMIT) || rq_addr == ADDR_CPL_SIZE;
  assign setting_index  = (rq_addr == ADDR_CPL_SIZE) ? 4'(S_CPL_SIZE) : rq_addr[5:2];

  // decode the plain registers
  logic        plain_found;
  logic        plain_writable;
  logic [31:0] plain_value;
  logic [3:0]  port_table;
  logic        port_access;
  logic        port_writable;

  always_comb begin
    plain_found    = 1'b1;
    plain_writable = 1'b0;
    plain_value    = '0;
    port_access    = 1'b0;
    port_writable  = 1'b0;
    port_table     = TABLE_QUEUE_CONFIG;

    if (setting_access) begin
      plain_writable = 1'b1;
      plain_value    = 32'(staged[setting_index]);
    end else if (rq_addr >= ADDR_ACTIVE && rq_addr < ADDR_ACTIVE_RINGS)
      plain_value = 32'(active[rq_addr[5:2]]);
    else if (rq_addr == ADDR_ACTIVE_CPL_SIZE)
      plain_value = 32'(active[S_CPL_SIZE]);
    else if (rq_addr[15:7] == 9'h008)
      plain_value = snapshot[rq_addr[6:5]][32*rq_addr[4:2] +: 32];
    else if (rq_addr >= ADDR_LINK_LOSSES && rq_addr < ADDR_LINK_LOSSES + 16'd12)
      plain_value = link_losses[rq_addr[3:2]];
    else if (rq_addr >= ADDR_CLOCK_PPM && rq_addr < ADDR_CLOCK_PPM + 16'd12)
      plain_value = clock_ppm[rq_addr[3:2] - 2'd1];
    else if (rq_addr >= ADDR_CLOCK_COUNT && rq_addr < ADDR_CLOCK_COUNT + 16'd12)
      plain_value = 32'(clock_count[rq_addr[3:2]]);
    else begin
      case (rq_addr)
        ADDR_VERSION:       plain_value = MAP_VERSION;
        ADDR_STATUS:        plain_value = {12'd0, last_error, packer_in_reset, page_held_any,
                                           link_state[2], link_state[1], link_state[0],
                                           IMAGE_ID[7:1], image_bit};
        ADDR_COMMIT_COUNT:  plain_value = {commits_refused, commits_applied};
        ADDR_RELEASE:       plain_value = {16'd0, RELEASE};
        ADDR_SCRATCH: begin
          plain_writable = 1'b1;
          plain_value    = scratch;
        end
        ADDR_COMMIT:        plain_writable = 1'b1;
        ADDR_ACTIVE_RINGS:  plain_value = {23'd0, active_rings};
        ADDR_RING_FLOOR:    plain_value = {16'd0, ring_floor};
        ADDR_RING_TIMER_MIN: plain_value = 32'(MIN_RING_TIMER);
        ADDR_LANE_SELECT: begin
          plain_writable = 1'b1;
          plain_value    = {27'd0, lane_select};
        end
        ADDR_LANE_STATUS:   plain_value = lane_status;
        ADDR_LANE_WINDOW:   plain_value = lane_window;
        ADDR_LANE_EDGES:    plain_value = lane_edges;
        ADDR_CLOCK_WINDOW: begin
          plain_writable = 1'b1;
          plain_value    = {30'd0, clock_window};
        end
        ADDR_QUEUE_SELECT: begin
          plain_writable = 1'b1;
          plain_value    = {21'd0, queue_select};
        end
        ADDR_RING_SELECT: begin
          plain_writable = 1'b1;
          plain_value    = {24'd0, ring_select};
        end
        ADDR_PORT_STAT_SELECT: begin
          plain_writable = 1'b1;
          plain_value    = {26'd0, port_stat_select};
        end
        ADDR_QUEUE_CONFIG: begin
          port_access   = 1'b1;
          port_writable = 1'b1;
          port_table    = TABLE_QUEUE_CONFIG;
        end
        ADDR_QUEUE_ACCEPTED: begin
          port_access = 1'b1;
          port_table  = TABLE_QUEUE_ACCEPT;
        end
        ADDR_QUEUE_DROPPED: begin
          port_access = 1'b1;
          port_table  = TABLE_QUEUE_DROP;
        end
        ADDR_RING_BASE_LOW, ADDR_RING_BASE_HIGH: begin
          port_access   = 1'b1;
          port_writable = 1'b1;
          port_table    = TABLE_RING_BASE;
        end
        ADDR_RING_SIZE: begin
          port_access   = 1'b1;
          port_writable = 1'b1;
          port_table    = TABLE_RING_SIZE;
        end
        ADDR_RING_HEAD: begin
          port_access   = 1'b1;
          port_writable = 1'b1;
          port_table    = TABLE_RING_HEAD;
        end
        ADDR_RING_TAIL: begin
          port_access = 1'b1;
          port_table  = TABLE_RING_TAIL;
        end
        ADDR_PORT_STAT: begin
          port_access = 1'b1;
          port_table  = TABLE_PORT_STATS;
        end
        ADDR_FLASH_ADDRESS: begin
          plain_writable = 1'b1;
          plain_value    = {8'd0, flash_address};
        end
        ADDR_FLASH_COMMAND, ADDR_REBOOT: plain_writable = 1'b1;
        ADDR_FLASH_STATUS:  plain_value = {24'd0, flash_result, 2'd0, flash_verified, flash_busy};
        ADDR_FLASH_RAW_DATA: begin
          plain_writable = 1'b1;
          plain_value    = flash_raw;
        end
        ADDR_FLASH_INDEX: begin
          plain_writable = 1'b1;
          plain_value    = {25'd0, buffer_index};
        end
        ADDR_FLASH_DATA:    plain_writable = 1'b1;
        ADDR_FLASH_CRC:     plain_value = flash_crc;
        ADDR_FLASH_LENGTH:  plain_value = flash_length;
        ADDR_FLASH_CONFIG: begin
          plain_writable = 1'b1;
          plain_value    = {31'd0, flash_quad};
        end
        default:            plain_found = 1'b0;
      endcase
    end

    if (port_access)
      plain_found = 1'b0;
    if (rq_addr[1:0] != 2'b00) begin
      plain_found = 1'b0;
      port_access = 1'b0;
    end
  end

  // name the port and entry from the selects
  logic        select_port;
  logic [15:0] select_index;
  logic        ring_table;

  assign ring_table   = port_table == TABLE_RING_BASE || port_table == TABLE_RING_SIZE
                        || port_table == TABLE_RING_HEAD || port_table == TABLE_RING_TAIL;
  assign select_port  = (port_table == TABLE_PORT_STATS) ? port_stat_select[5]
                        : ring_table ? ring_select[7] : queue_select[10];
  assign select_index = (port_table == TABLE_PORT_STATS) ? {11'd0, port_stat_select[4:0]}
                        : ring_table ? {9'd0, ring_select[6:0]} : {6'd0, queue_select[9:0]};

  // keep the active ring count from ring size writes
  logic        ring_size_legal;

  assign ring_size_legal = rq_data == '0 || (rq_data >= 32'd3 && rq_data <= 32'd15);

  // push the active set to table 0 of both ports
  logic       push_pending = 1'b1;
  logic [3:0] push_index = '0;
  logic       pushing;
  logic       push_fire;
  logic       port_fire;

  assign pushing   = push_pending && !packer_in_reset;
  assign push_fire = pushing && &cmd_ready;
  assign port_fire = r_state == R_PORT && !pushing && !packer_in_reset && cmd_ready[pb_port]
                     && !answer_owed[pb_port];

  // An access carries the next sequence bit and a write of the active set the current one, so
  // the set never changes the bit that the port returns.
  for (genvar p = 0; p < 2; p++) begin : command_mux
    assign cmd_valid[p]    = push_fire || (port_fire && pb_port == p);
    assign cmd_write[p]    = pushing ? 1'b1 : pb_is_write;
    assign cmd_sequence[p] = pushing ? sent_sequence[p] : ~sent_sequence[p];
    assign cmd_addr[p]     = pushing ? {TABLE_GLOBAL, 12'd0, push_index} : pb_address;
    assign cmd_data[p]     = pushing ? 64'(active[push_index]) : pb_data;
    // take every answer, and use only one that carries the bit of the access waited for
    assign answer_ready[p] = 1'b1;
  end

  // start buffer access in the execute cycle
  assign buffer_enable = r_state == R_EXECUTE && rq_addr == ADDR_FLASH_DATA && !flash_busy;
  assign flash_start   = r_state == R_EXECUTE && rq_addr == ADDR_FLASH_COMMAND && rq_write
                         && !flash_busy;

  // pick the field of a port-bus answer
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] answer_value(input logic [1:0] field, input logic [63:0] data);
    case (field)
      2'd1:    return {22'd0, data[41:32]};
      2'd2:    return {16'd0, data[15:0]};
      default: return data[31:0];
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Count the settling time only once the set has reached both ports, and keep both registers
  // through a control reset, like the settings they guard.
  always_ff @(posedge clk_ctl) begin
    if (push_fire && push_index == 4'(S_LEAD))
      sent_lead <= active[S_LEAD];

    if (!rst && r_state == R_EXECUTE && rq_write && rq_addr == ADDR_COMMIT && commit_error == ERROR_NONE
        && lowers_q)
      settle <= 14'(SETTLE_CYCLES);
    else if (settle != '0 && !push_pending && !packer_in_reset)
      settle <= settle - 1'b1;
  end

  logic       reboot_armed = 1'b0;
  logic [REBOOT_DELAY_BITS:0] reboot_count = '0;

  always_ff @(posedge clk_ctl) begin
    packer_was_in_reset <= packer_in_reset;
    ring_write          <= 1'b0;
    window_restart      <= 1'b0;

    if (flash_raw_valid)
      flash_raw <= flash_raw_in;

    if (push_fire) begin
      push_index <= push_index + 1'b1;
      if (push_index == 4'(SETTINGS - 1)) begin
        push_pending <= 1'b0;
        push_index   <= '0;
      end
    end

    // send the active set again when the packer domain leaves reset
    if (packer_was_in_reset && !packer_in_reset) begin
      push_pending <= 1'b1;
      push_index   <= '0;
    end

    if (reboot_armed && !reboot_count[REBOOT_DELAY_BITS])
      reboot_count <= reboot_count + 1'b1;

    // track the accesses sent and the answers seen
    if (port_fire)
      sent_sequence[pb_port] <= ~sent_sequence[pb_port];
    for (int p = 0; p < 2; p++)
      if (answer_valid[p])
        answered_sequence[p] <= answer_sequence[p];

    if (rst) begin
      // the settings in force survive, because the ports keep applying them through the reset
      r_state      <= R_IDLE;
      last_error   <= ERROR_NONE;
      scratch      <= '0;
      queue_select <= '0;
      ring_select  <= '0;
      port_stat_select <= '0;
      lane_select  <= '0;
      clock_window <= 2'd1;
      flash_address <= '0;
      flash_raw    <= '0;
      buffer_index <= '0;
      flash_quad   <= 1'b1;
      push_pending <= 1'b1;
      push_index   <= '0;
      switch_step  <= SWITCH_NONE;
      reboot_armed <= 1'b0;
      reboot_count <= '0;
    end else begin
      case (r_state)
        R_IDLE:
          if (req_valid) begin
            rq_write <= req_write;
            rq_addr  <= req_addr;
            rq_data  <= req_data;
            rq_tag   <= req_tag;
            r_state  <= R_EXECUTE;
          end

        R_EXECUTE: begin
          rsp_status <= STATUS_OK;
          rsp_data   <= '0;
          r_state    <= R_RESPOND;

          if (port_access) begin
            pb_port      <= select_port;
            pb_is_write  <= rq_write;
            pb_address   <= {port_table, select_index};
            pb_data      <= {32'd0, rq_data};
            answer_field <= 2'd0;
            ring_update  <= 1'b0;
            case (rq_addr)
              ADDR_QUEUE_CONFIG:   pb_data <= {54'd0, rq_data[9:0]};
              ADDR_RING_BASE_HIGH: begin
                pb_data      <= {22'd0, rq_data[9:0], ring_base_low};
                answer_field <= 2'd1;
              end
              ADDR_RING_SIZE:      pb_data <= {60'd0, rq_data[3:0]};
              ADDR_RING_HEAD:      pb_data <= {48'd0, rq_data[15:0]};
              ADDR_RING_TAIL:      answer_field <= 2'd2;
              default: ;
            endcase
            if (rq_addr == ADDR_RING_HEAD && !rq_write)
              answer_field <= 2'd2;

            if (rq_write && !port_writable)
              rsp_status <= STATUS_READ_ONLY;
            else if (rq_write && rq_addr == ADDR_RING_BASE_LOW)
              ring_base_low <= rq_data;
            else if (rq_write && rq_addr == ADDR_RING_SIZE && !ring_size_legal) begin
              rsp_status <= STATUS_REFUSED;
              last_error <= ERROR_RING_SIZE_RANGE;
            end else begin
              ring_update <= rq_write && rq_addr == ADDR_RING_SIZE;
              r_state     <= R_PORT;
            end
          end else if (!plain_found)
            rsp_status <= STATUS_ADDRESS;
          else if (!rq_write)
            rsp_data <= plain_value;
          else if (!plain_writable)
            rsp_status <= STATUS_READ_ONLY;
          else if (setting_access)
            staged[setting_index] <= setting_in;
          else begin
            case (rq_addr)
              ADDR_SCRATCH:          scratch <= rq_data;
              ADDR_QUEUE_SELECT:     queue_select <= rq_data[10:0];
              ADDR_RING_SELECT:      ring_select <= rq_data[7:0];
              ADDR_PORT_STAT_SELECT: port_stat_select <= rq_data[5:0];
              ADDR_LANE_SELECT:      lane_select <= rq_data[4:0];
              ADDR_CLOCK_WINDOW: begin
                clock_window   <= rq_data[1:0];
                window_restart <= 1'b1;
              end
              ADDR_FLASH_ADDRESS:    flash_address <= rq_data[23:0];
              ADDR_FLASH_RAW_DATA:   flash_raw <= rq_data;
              ADDR_FLASH_INDEX:      buffer_index <= rq_data[6:0];
              ADDR_FLASH_CONFIG:     flash_quad <= rq_data[0];

              ADDR_COMMIT:
                if (commit_error == ERROR_NONE && staged_wide != active_wide) begin
                  // ask port 0 to switch first, the set follows once both have
                  switch_step  <= SWITCH_FIRST;
                  pb_port      <= 1'b0;
                  pb_is_write  <= 1'b1;
                  pb_address   <= {TABLE_SIZE_SWITCH, 16'd0};
                  pb_data      <= 64'(staged_wide);
                  answer_field <= 2'd0;
                  ring_update  <= 1'b0;
                  r_state      <= R_PORT;
                end else if (commit_error == ERROR_NONE) begin
                  for (int i = 0; i < SETTINGS; i++) active[i] <= staged[i];
                  last_error      <= ERROR_NONE;
                  commits_applied <= commits_applied + 1'b1;
                  push_pending    <= 1'b1;
                  push_index      <= '0;
                end else begin
                  rsp_status      <= STATUS_REFUSED;
                  last_error      <= commit_error;
                  commits_refused <= commits_refused + 1'b1;
                end

              ADDR_FLASH_COMMAND:
                if (flash_busy)
                  rsp_status <= STATUS_BUSY;
                else if (!flash_legal)
                  rsp_status <= STATUS_REFUSED;

              ADDR_REBOOT:
                if (flash_busy)
                  rsp_status <= STATUS_BUSY;
                else if (rq_data != REBOOT_MAGIC)
                  rsp_status <= STATUS_REFUSED;
                else
                  reboot_armed <= 1'b1;

              default: ;
            endcase
          end

          // buffer data moves the index on after every access
          if (rq_addr == ADDR_FLASH_DATA) begin
            if (flash_busy)
              rsp_status <= STATUS_BUSY;
            else begin
              buffer_index <= buffer_index + 1'b1;
              if (!rq_write)
                r_state <= R_BUFFER;
            end
          end
        end

        R_BUFFER: begin
          rsp_data <= buffer_rdata;
          r_state  <= R_RESPOND;
        end

        // queue the access behind any push of the active set, then wait for the port's answer
        R_PORT: begin
          answer_wait <= '0;
          if (packer_in_reset) begin
            rsp_status <= STATUS_PORT_RESET;
            r_state    <= R_RESPOND;
            if (switch_step != SWITCH_NONE) begin
              switch_step  <= SWITCH_NONE;
              push_pending <= 1'b1;
              push_index   <= '0;
            end
          end else if (port_fire) begin
            if (ring_update && ring_enabled_q != (pb_data[3:0] != '0)) begin
              ring_write       <= 1'b1;
              ring_write_value <= pb_data[3:0] != '0;
              active_rings     <= (pb_data[3:0] != '0) ? active_rings + 1'b1 : active_rings - 1'b1;
            end
            r_state <= R_ANSWER;
          end else if (answer_owed[pb_port]) begin
            // Hold the access until an answer owed from before a control reset has come, so that
            // the port never has two accesses open. Give that answer up at the limit.
            answer_wait <= answer_wait + 1'b1;
            if (answer_wait == 10'(ANSWER_TIMEOUT - 1)) begin
              answered_sequence[pb_port] <= sent_sequence[pb_port];
              rsp_status <= STATUS_TIMEOUT;
              r_state    <= R_RESPOND;
              if (switch_step != SWITCH_NONE) begin
                switch_step  <= SWITCH_NONE;
                push_pending <= 1'b1;
                push_index   <= '0;
              end
            end
          end
        end

        // A packer reset holds the access, which then completes after the reset, so the limit
        // counts only cycles out of reset.
        R_ANSWER: begin
          if (!packer_in_reset)
            answer_wait <= answer_wait + 1'b1;
          if (answer_valid[pb_port] && answer_sequence[pb_port] == sent_sequence[pb_port]) begin
            rsp_data <= answer_value(answer_field, answer_data[pb_port]);
            r_state  <= R_RESPOND;

            // A size switch goes on to port 1, and a refusal by port 1 puts port 0 back by
            // sending the set in force again, whose size entry is applied without a check.
            if (switch_step == SWITCH_FIRST && !answer_data[pb_port][0]) begin
              switch_step <= SWITCH_SECOND;
              pb_port     <= 1'b1;
              rsp_data    <= '0;
              r_state     <= R_PORT;
            end else if (switch_step == SWITCH_SECOND && !answer_data[pb_port][0]) begin
              switch_step <= SWITCH_NONE;
              rsp_data    <= '0;
              for (int i = 0; i < SETTINGS; i++) active[i] <= staged[i];
              last_error      <= ERROR_NONE;
              commits_applied <= commits_applied + 1'b1;
              push_pending    <= 1'b1;
              push_index      <= '0;
            end else if (switch_step != SWITCH_NONE) begin
              switch_step     <= SWITCH_NONE;
              rsp_data        <= '0;
              rsp_status      <= STATUS_REFUSED;
              last_error      <= ERROR_CPL_SIZE_BUSY;
              commits_refused <= commits_refused + 1'b1;
              push_pending    <= 1'b1;
              push_index      <= '0;
              r_state         <= R_SETTLE;
            end
          end else if (answer_wait == 10'(ANSWER_TIMEOUT - 1)) begin
            answered_sequence[pb_port] <= sent_sequence[pb_port];
            rsp_status <= STATUS_TIMEOUT;
            r_state    <= R_RESPOND;
            if (switch_step != SWITCH_NONE) begin
              switch_step  <= SWITCH_NONE;
              push_pending <= 1'b1;
              push_index   <= '0;
            end
          end
        end

        // answer a refused switch only once the set in force, with the old size, is on its way
        R_SETTLE:
          if (!push_pending || packer_in_reset)
            r_state <= R_RESPOND;

        R_RESPOND:
          if (rsp_ready)
            r_state <= R_IDLE;

        default: r_state <= R_IDLE;
      endcase
    end
  end

  // hold PROGRAMN low once the delay has run out, the reload ends this design
  logic reconfigure_q = 1'b1;

  always_ff @(posedge clk_ctl)
    if (reboot_count[REBOOT_DELAY_BITS])
      reconfigure_q <= 1'b0;

  assign reconfigure_n = reconfigure_q;
endmodule

