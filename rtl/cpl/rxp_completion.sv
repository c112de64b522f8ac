// Completion writer

module rxp_completion
  import rxp_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // completion events from the packer
  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  completion_event_t       cpl_event,

  // accepted counts from the egress
  input  logic [31:0]             lines_accepted,
  input  logic [31:0]             cpl_lines_accepted,

  // ring room for admission
  output logic [RINGS-1:0]        ring_room,
  input  logic                    reserve_valid,
  input  logic [RING_BITS-1:0]    reserve_ring,

  // completion line frames
  output logic                    cl_valid,
  input  logic                    cl_ready,
  output logic [63:0]             cl_word,
  output logic                    cl_last,

  // interrupt frames
  output logic                    irq_valid,
  input  logic                    irq_ready,
  output logic [63:0]             irq_word,

  // port bus
  input  logic                    pb_valid,
  input  logic                    pb_write,
  input  logic [19:0]             pb_addr,
  input  logic [63:0]             pb_wdata,
  output logic                    pr_valid,
  output logic [63:0]             pr_rdata,
  output logic [8*32-1:0]         stats
);
  localparam int WAIT_DEPTH = 512;
  localparam int SEQ_BITS   = 23;
  localparam int ENTRY_BITS = 42;
  localparam int RESERVES   = 4;
  localparam int WRITES     = 4;
  localparam int WRITTEN    = 16;
  localparam int SCAN_GUARD = 8;

  typedef enum logic [3:0] {
    CMD_NONE,
    CMD_RESERVE,
    CMD_PLACE,
    CMD_SCAN_RING,
    CMD_HEAD,
    CMD_SIZE,
    CMD_BASE,
    CMD_LINE,
    CMD_ACCEPT,
    CMD_SCAN_IRQ,
    CMD_CLEAR_IRQ,
    CMD_READ
  } command_e;

  // ring record, three rows of 72 bits (producer, base, interrupt)
  typedef struct packed {
    logic [2:0]  spare;
    logic [3:0]  size_log2;
    logic [12:0] tail_line;
    logic [2:0]  open;
    logic        pending;
    logic [15:0] deadline;
    logic [15:0] free;
    logic [15:0] reserved;
  } producer_t;

  typedef struct packed {
    logic [23:0] spare;
    logic [15:0] accepted_tail;
    logic [15:0] unannounced;
    logic [15:0] irq_deadline;
  } irq_state_t;

  localparam logic [1:0] ROW_PRODUCER = 2'd0;
  localparam logic [1:0] ROW_BASE     = 2'd1;
  localparam logic [1:0] ROW_IRQ      = 2'd2;

  function automatic logic [1:0] row_of(input command_e cmd);
    case (cmd)
      CMD_BASE, CMD_LINE:                        return ROW_BASE;
      CMD_ACCEPT, CMD_SCAN_IRQ, CMD_CLEAR_IRQ:   return ROW_IRQ;
      default:                                   return ROW_PRODUCER;
    endcase
  endfunction

  function automatic logic [16:0] ring_entries(input logic [3:0] size_log2);
    return (size_log2 == 4'd0) ? 17'd0 : 17'd1 << size_log2;
  endfunction

  // signed value at least a small constant, without a carry chain
  function automatic logic at_least(input logic signed [17:0] value, input logic [4:0] bound);
    return !value[17] && (value[16:5] != 12'd0 || value[4:0] >= bound);
  endfunction

  // global settings, timers below 2^15 ticks so that deadlines compare by sign
  logic [15:0] ring_timer = '0;
  logic [15:0] irq_count  = 16'd1;
  logic [15:0] irq_time   = '0;

  function automatic logic [15:0] clamp_ticks(input logic [63:0] value);
    return (value > 64'h7FFF) ? 16'h7FFF : value[15:0];
  endfunction

  wire pb_global = pb_valid && pb_write && pb_addr[19:16] == TABLE_GLOBAL && !rst;

  always_ff @(posedge clk) begin
    if (pb_global && pb_addr[15:0] == GLOBAL_RING_TIMER) ring_timer <= clamp_ticks(pb_wdata);
    if (pb_global && pb_addr[15:0] == GLOBAL_IRQ_COUNT)
      irq_count <= (pb_wdata == 64'd0) ? 16'd1 : clamp_ticks(pb_wdata);
    if (pb_global && pb_addr[15:0] == GLOBAL_IRQ_TIME)   irq_time   <= clamp_ticks(pb_wdata);
  end

  // timer tick of 15 cycles
  logic [3:0]  tick_count = '0;
  logic [15:0] now = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (tick_count == 4'(TICK_CYCLES - 1)) begin
        tick_count <= '0;
        now        <= now + 1'b1;
      end else begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

  // memories, kept through a packer-domain reset
  logic [71:0]           ring_mem [3*RINGS];
  logic [ENTRY_BITS-1:0] line_mem [RINGS*8];
  logic [71:0]           wait_mem [WAIT_DEPTH];

  initial begin
    for (int i = 0; i < 3*RINGS; i++) ring_mem[i] = '0;
    for (int i = 0; i < RINGS*8; i++) line_mem[i] = '0;
  end

  // completion events wait here for their data lines
  logic [8:0]  wait_wr = '0;
  logic [8:0]  wait_rd = '0;
  logic [8:0]  wait_rd_plus = 9'd1;
  logic [9:0]  wait_count = '0;
  logic        wait_out_valid = 1'b0;
  logic [71:0] wait_out;
  logic        wait_pop;

  assign cpl_ready = !rst && wait_count < 10'(WAIT_DEPTH);

  wire        wait_push = cpl_valid && cpl_ready;
  wire [71:0] wait_data = {cpl_event.line_seq[SEQ_BITS-1:0], cpl_event.ring, cpl_event.entry[ENTRY_BITS-1:0]};
  // select the next read address instead of adding, to keep the pop off a carry chain
  wire [8:0]  wait_rd_next = wait_pop ? wait_rd_plus : wait_rd;

  always_ff @(posedge clk) begin
    if (wait_push) wait_mem[wait_wr] <= wait_data;
    wait_out <= wait_mem[wait_rd_next];
  end

  always_ff @(posedge clk) begin
    if (wait_push) wait_wr <= wait_wr + 1'b1;
    wait_rd        <= wait_rd_next;
    wait_rd_plus   <= wait_pop ? wait_rd_plus + 1'b1 : wait_rd_plus;
    wait_count     <= wait_count + 10'(wait_push) - 10'(wait_pop);
    // count the entries written before this cycle, because the pointers alias when all 512 are full
    wait_out_valid <= wait_count != 10'(wait_pop);
  end

  // Copy the head out of the EBR, and trust it and its release check only after two quiet cycles.
  logic [71:0] head = '0;
  logic        head_copied = 1'b0;
  logic        head_released = 1'b0;
  logic        head_stable = 1'b0;

  wire [ENTRY_BITS-1:0] head_entry = head[ENTRY_BITS-1:0];
  wire [RING_BITS-1:0]  head_ring  = head[ENTRY_BITS +: RING_BITS];
  wire [SEQ_BITS-1:0]   head_seq   = head[71 -: SEQ_BITS];

  // compare the low 23 bits only, an event never waits 2^22 lines behind the accepted count
  wire unused_accepted_high = ^lines_accepted[31:SEQ_BITS];

  always_ff @(posedge clk) begin
    logic [SEQ_BITS-1:0] gap;
    gap = lines_accepted[SEQ_BITS-1:0] - head_seq;
    head          <= wait_out;
    head_copied   <= wait_out_valid && !wait_pop && !rst;
    head_released <= !gap[SEQ_BITS-1] && gap != '0;
    head_stable   <= head_copied && !wait_pop && !rst;
  end

  // reservations
  logic [RING_BITS-1:0] reserve_fifo [RESERVES];
  logic [1:0]           reserve_rd = '0;
  logic [1:0]           reserve_wr = '0;
  logic [2:0]           reserve_count = '0;
  logic                 reserve_lost = 1'b0;

  // port bus writes and reads
  logic [1:0]            write_table [WRITES];
  logic [RING_BITS-1:0]  write_ring [WRITES];
  logic [41:0]           write_data [WRITES];
  logic [1:0]            write_rd = '0;
  logic [1:0]            write_wr = '0;
  logic [2:0]            write_count = '0;
  logic                  write_lost = 1'b0;

  wire pb_mine = pb_valid && !rst && pb_addr[19:16] >= TABLE_RING_BASE && pb_addr[19:16] <= TABLE_RING_TAIL;
  wire pb_write_mine = pb_mine && pb_write && pb_addr[19:16] != TABLE_RING_TAIL;
  wire pb_read_mine  = pb_mine && !pb_write;

  logic                 read_pending = 1'b0;
  logic [1:0]           read_table;
  logic [RING_BITS-1:0] read_ring;
  logic                 read_overrun = 1'b0;

  // follow-up work
  logic                 close_pending = 1'b0;
  logic [RING_BITS-1:0] close_ring;
  logic [11:0]          close_index;
  logic [3:0]           close_count;
  logic [15:0]          close_tail;
  logic                 recheck_pending = 1'b0;
  logic [RING_BITS-1:0] recheck_ring;
  logic                 clear_pending = 1'b0;
  logic [RING_BITS-1:0] clear_ring;

  typedef enum logic [1:0] { READER_IDLE, READER_FETCH, READER_SEND } reader_e;
  reader_e reader = READER_IDLE;

  // lines sent and waiting for acceptance
  logic [RING_BITS-1:0] written_ring [WRITTEN];
  logic [15:0]          written_tail [WRITTEN];
  logic [3:0]           written_entries [WRITTEN];
  logic [3:0]           written_rd = '0;
  logic [3:0]           written_wr = '0;
  logic [4:0]           written_count = '0;
  logic [31:0]          written_seq = '0;
  logic                 written_accepted = 1'b0;
  logic                 written_stable = 1'b0;
  logic                 written_pop;

  always_ff @(posedge clk) begin
    logic [31:0] gap;
    gap = cpl_lines_accepted - written_seq;
    written_accepted <= !gap[31] && gap != 32'd0;
    written_stable   <= !written_pop;
  end

  logic irq_held = 1'b0;

  // pipeline of select, read, data, arithmetic and evaluate stages
  command_e             cmd_r = CMD_NONE, cmd_d = CMD_NONE, cmd_a = CMD_NONE, cmd_e = CMD_NONE;
  logic [RING_BITS-1:0] ring_r, ring_d, ring_a, ring_e;
  logic [41:0]          arg_r, arg_d, arg_a, arg_e;

  function automatic logic closer(input command_e cmd);
    return cmd == CMD_PLACE || cmd == CMD_SCAN_RING;
  endfunction

  function automatic logic firer(input command_e cmd);
    return cmd == CMD_ACCEPT || cmd == CMD_SCAN_IRQ;
  endfunction

  // a command must not read a row that an older command has yet to write
  function automatic logic hazard_row(input logic [1:0] row, input logic [RING_BITS-1:0] ring);
    logic hit;
    hit = 1'b0;
    if (cmd_r != CMD_NONE && cmd_r != CMD_READ && ring_r == ring && row_of(cmd_r) == row) hit = 1'b1;
    if (cmd_d != CMD_NONE && cmd_d != CMD_READ && ring_d == ring && row_of(cmd_d) == row) hit = 1'b1;
    if (cmd_a != CMD_NONE && cmd_a != CMD_READ && ring_a == ring && row_of(cmd_a) == row) hit = 1'b1;
    return hit;
  endfunction

  function automatic logic hazard(input command_e cmd, input logic [RING_BITS-1:0] ring);
    return hazard_row(row_of(cmd), ring);
  endfunction

  // command classes in the pipeline, registered from the stage inputs
  logic closing_in_flight = 1'b0;
  logic firing_in_flight  = 1'b0;
  logic place_in_flight   = 1'b0;
  logic line_in_flight    = 1'b0;
  logic read_in_flight    = 1'b0;
  wire can_close = !close_pending && reader != READER_FETCH && !closing_in_flight;
  wire can_fire  = !irq_held && !firing_in_flight;

  logic [RING_BITS:0] scan_next = '0;
  logic [3:0]         scan_wait = '0;
  wire scan_due   = scan_wait >= 4'(SCAN_GUARD);
  wire scan_ring  = !scan_next[0];
  wire [RING_BITS-1:0] scan_target = scan_next[RING_BITS:1];
  wire scan_ok    = scan_ring ? can_close && !hazard(CMD_SCAN_RING, scan_target)
                              : can_fire && !hazard(CMD_SCAN_IRQ, scan_target);

  // registered heads of the two small queues, loaded with the entry that will be at the head
  logic [RING_BITS-1:0] reserve_head = '0;
  logic [1:0]           write_head_table = '0;
  logic [RING_BITS-1:0] write_head_ring = '0;
  logic [41:0]          write_head_data = '0;

  wire [1:0] write_kind = write_head_table;
  command_e write_cmd;
  always_comb begin
    case (write_kind)
      2'd0:    write_cmd = CMD_BASE;
      2'd1:    write_cmd = CMD_SIZE;
      default: write_cmd = CMD_HEAD;
    endcase
  end

  // sources that could start, from flops only
  wire reserve_go = reserve_count != 0 && !hazard(CMD_RESERVE, reserve_head);
  wire read_go    = read_pending && !read_in_flight;
  wire clear_go   = clear_pending && !hazard(CMD_CLEAR_IRQ, clear_ring) && !firing_in_flight;
  wire line_go    = close_pending && reader == READER_IDLE && !line_in_flight &&
                    written_count < 5'(WRITTEN - 1) && !hazard(CMD_LINE, close_ring);
  wire recheck_go = recheck_pending && can_close && !hazard(CMD_SCAN_RING, recheck_ring);
  wire write_go   = write_count != 0 && !hazard(write_cmd, write_head_ring) &&
                    !(write_cmd == CMD_HEAD && recheck_pending) &&
                    !(write_cmd == CMD_SIZE && clear_pending);
  wire place_go   = head_stable && head_released && can_close && !place_in_flight &&
                    !hazard(CMD_PLACE, head_ring);
  wire accept_go  = written_count != 0 && written_stable && written_accepted && can_fire &&
                    !hazard(CMD_ACCEPT, written_ring[written_rd]);

  localparam int SOURCES = 10;
  localparam int SRC_READ     = 0;
  localparam int SRC_RESERVE  = 1;
  localparam int SRC_CLEAR    = 2;
  localparam int SRC_LINE     = 3;
  localparam int SRC_RECHECK  = 4;
  localparam int SRC_SCAN_DUE = 5;
  localparam int SRC_WRITE    = 6;
  localparam int SRC_PLACE    = 7;
  localparam int SRC_ACCEPT   = 8;
  localparam int SRC_SCAN     = 9;

  command_e scan_cmd;
  always_comb
    if (scan_ring) scan_cmd = CMD_SCAN_RING;
    else           scan_cmd = CMD_SCAN_IRQ;

  // Register the choice and start a command at most every other cycle, so that every choice
  // sees the command started before it in the pipeline registers.
  logic [SOURCES-1:0] take = '0;
  logic               taken = 1'b0;
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] choice;

  // Spare-slot scans wait while a released completion does, because a ring scan holds the
  // single closer slot for six cycles. The scans that fall due keep the sweep going.
  wire scan_spare = scan_ok && !(wait_count != 0 && head_released);

  assign ready = {scan_spare, accept_go, place_go, write_go, scan_due && scan_ok, recheck_go,
                  line_go, clear_go, reserve_go, read_go};

  always_comb begin
    choice = '0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (ready[i]) choice = SOURCES'(1) << i;
  end

  // flag a taken command in its own flop, to keep the ten-bit test off the choice
  always_ff @(posedge clk) begin
    take  <= (rst || taken) ? '0 : choice;
    taken <= !rst && !taken && ready != '0;
  end

  wire [SOURCES-1:0] start = rst ? '0 : take;

  command_e             cmd_start;
  logic [RING_BITS-1:0] ring_start;
  logic [41:0]          arg_start;

  always_comb begin
    cmd_start  = CMD_NONE;
    ring_start = scan_target;
    arg_start  = '0;
    case (1'b1)
      start[SRC_READ]: begin
        cmd_start  = CMD_READ;
        ring_start = read_ring;
        arg_start  = 42'(read_table);
      end
      start[SRC_RESERVE]: begin
        cmd_start  = CMD_RESERVE;
        ring_start = reserve_head;
      end
      start[SRC_CLEAR]: begin
        cmd_start  = CMD_CLEAR_IRQ;
        ring_start = clear_ring;
      end
      start[SRC_LINE]: begin
        cmd_start  = CMD_LINE;
        ring_start = close_ring;
      end
      start[SRC_RECHECK]: begin
        cmd_start  = CMD_SCAN_RING;
        ring_start = recheck_ring;
      end
      start[SRC_SCAN_DUE], take[SRC_SCAN]: cmd_start = scan_cmd;
      start[SRC_WRITE]: begin
        cmd_start  = write_cmd;
        ring_start = write_head_ring;
        arg_start  = write_head_data;
      end
      start[SRC_PLACE]: begin
        cmd_start  = CMD_PLACE;
        ring_start = head_ring;
        arg_start  = head_entry;
      end
      start[SRC_ACCEPT]: begin
        cmd_start  = CMD_ACCEPT;
        ring_start = written_ring[written_rd];
        arg_start  = 42'({written_entries[written_rd], written_tail[written_rd]});
      end
      default: ;
    endcase
  end

  wire take_reserve = start[SRC_RESERVE];
  wire take_read    = start[SRC_READ];
  wire take_clear   = start[SRC_CLEAR];
  wire take_recheck = start[SRC_RECHECK];
  wire take_scan    = start[SRC_SCAN_DUE] || start[SRC_SCAN];
  wire take_write   = start[SRC_WRITE];
  wire take_accept  = start[SRC_ACCEPT];

  wire start_scan    = take_scan;

  always_ff @(posedge clk) begin
    if (!rst) begin
      closing_in_flight <= (closer(cmd_start) || closer(cmd_r) || closer(cmd_d) || closer(cmd_a));
      firing_in_flight  <= (firer(cmd_start) || firer(cmd_r) || firer(cmd_d) || firer(cmd_a));
      place_in_flight   <= (cmd_start == CMD_PLACE || cmd_r == CMD_PLACE || cmd_d == CMD_PLACE ||
                                    cmd_a == CMD_PLACE);
      line_in_flight    <= (cmd_start == CMD_LINE || cmd_r == CMD_LINE || cmd_d == CMD_LINE ||
                                    cmd_a == CMD_LINE);
      read_in_flight    <= (cmd_start == CMD_READ || cmd_r == CMD_READ || cmd_d == CMD_READ ||
                                    cmd_a == CMD_READ);
    end
  end
  wire reserve_pop   = take_reserve;
  wire write_pop     = take_write;
  assign written_pop = take_accept;
  wire reserve_push  = reserve_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_wait <= '0;
    end else if (start_scan) begin
      scan_next <= scan_next + 1'b1;
      scan_wait <= '0;
    end else if (!scan_due) begin
      scan_wait <= scan_wait + 1'b1;
    end
  end

  // request queues
  wire       reserve_taken = reserve_push && reserve_count != 3'(RESERVES);
  wire [1:0] reserve_after = reserve_rd + 2'd1;
  wire [1:0] write_after   = write_rd + 2'd1;

  // read the entry behind the head from flops, then pick with the pop
  always_ff @(posedge clk) begin
    if (reserve_pop) begin
      reserve_head <= (reserve_count == 3'd1) ? reserve_ring : reserve_fifo[reserve_after];
    end else if (reserve_count == 3'd0) begin
      reserve_head <= reserve_ring;
    end
    if (write_pop) begin
      if (write_count == 3'd1) begin
        write_head_table <= pb_addr[17:16];
        write_head_ring  <= pb_addr[RING_BITS-1:0];
        write_head_data  <= pb_wdata[41:0];
      end else begin
        write_head_table <= write_table[write_after];
        write_head_ring  <= write_ring[write_after];
        write_head_data  <= write_data[write_after];
      end
    end else if (write_count == 3'd0) begin
      write_head_table <= pb_addr[17:16];
      write_head_ring  <= pb_addr[RING_BITS-1:0];
      write_head_data  <= pb_wdata[41:0];
    end
  end

  always_ff @(posedge clk) begin
    reserve_lost <= 1'b0;
    if (reserve_taken) reserve_fifo[reserve_wr] <= reserve_ring;
    if (reserve_push && reserve_count == 3'(RESERVES)) begin
      reserve_lost <= 1'b1;
      if (reserve_pop) begin
        reserve_rd    <= reserve_rd + 1'b1;
        reserve_count <= reserve_count - 1'b1;
      end
    end else begin
      if (reserve_push) reserve_wr <= reserve_wr + 1'b1;
      if (reserve_pop)  reserve_rd <= reserve_rd + 1'b1;
      reserve_count <= reserve_count + 3'(reserve_push) - 3'(reserve_pop);
    end
  end

  wire write_room = write_count != 3'(WRITES);

  always_ff @(posedge clk) begin
    write_lost <= 1'b0;
    if (pb_write_mine && write_room) begin
      write_table[write_wr] <= pb_addr[17:16];
      write_ring[write_wr]  <= pb_addr[RING_BITS-1:0];
      write_data[write_wr]  <= pb_wdata[41:0];
    end
    write_lost <= pb_write_mine && !write_room;
    if (pb_write_mine && write_room) write_wr <= write_wr + 1'b1;
    if (write_pop) write_rd <= write_rd + 1'b1;
    write_count <= write_count + 3'(pb_write_mine && write_room) - 3'(write_pop);
  end

  always_ff @(posedge clk) begin
    read_overrun <= 1'b0;
    if (pb_read_mine) begin
      read_overrun <= read_pending && !take_read;
      read_pending <= 1'b1;
      read_table   <= pb_addr[17:16];
      read_ring    <= pb_addr[RING_BITS-1:0];
    end else if (take_read) begin
      read_pending <= 1'b0;
    end
  end

  // queue the follow-up commands of size and head writes
  always_ff @(posedge clk) begin
    if (take_write && write_cmd == CMD_HEAD) begin
      recheck_pending <= 1'b1;
      recheck_ring    <= ring_start;
    end else if (take_recheck) begin
      recheck_pending <= 1'b0;
    end
    if (take_write && write_cmd == CMD_SIZE) begin
      clear_pending <= 1'b1;
      clear_ring    <= ring_start;
    end else if (take_clear) begin
      clear_pending <= 1'b0;
    end
  end

  // select and read stages, with the written data bypassed to a read of the same row
  logic        row_we;
  logic [8:0]  row_waddr;
  logic [71:0] row_wdata;
  logic [71:0] row_data;
  logic        row_bypass = 1'b0;
  logic [71:0] row_bypass_data;
  wire  [8:0]  row_raddr = {(cmd_r == CMD_READ && arg_r[1:0] == 2'd0) ? ROW_BASE : row_of(cmd_r), ring_r};

  always_ff @(posedge clk) begin
    if (!rst) begin
      row_data        <= ring_mem[row_raddr];
      row_bypass      <= row_we && row_waddr == row_raddr;
      row_bypass_data <= row_wdata;
      cmd_r  <= cmd_start;
      ring_r <= ring_start;
      arg_r  <= arg_start;
      cmd_d  <= cmd_r;
      ring_d <= ring_r;
      arg_d  <= arg_r;
    end
  end

  // data stage
  logic [71:0] row_a;

  always_ff @(posedge clk) begin
    if (!rst) begin
      row_a  <= row_bypass ? row_bypass_data : row_data;
      cmd_a  <= cmd_d;
      ring_a <= ring_d;
      arg_a  <= arg_d;
    end
  end

  // arithmetic stage, with every decision that needs only the record
  producer_t  producer_a;
  irq_state_t irq_a;
  assign producer_a = producer_t'(row_a);
  assign irq_a      = irq_state_t'(row_a);

  wire [16:0] entries_a  = ring_entries(producer_a.size_log2);
  wire [15:0] tail_open  = {producer_a.tail_line, producer_a.open};
  wire [15:0] used_head  = tail_open - arg_a[15:0];

  // Work the head checks against the power-of-two ring size with masks, so that each result
  // sits behind one carry chain rather than two in series.
  wire [15:0] size_low   = 16'((17'd1 << producer_a.size_log2) - 17'd1);
  wire [16:0] size_above = ~((17'd2 << producer_a.size_log2) - 17'd1);
  wire [15:0] size_bit   = 16'(17'd1 << producer_a.size_log2);
  wire [15:0] head_gap   = arg_a[15:0] - tail_open;
  wire [15:0] size_neg   = (producer_a.size_log2 == 4'd0) ? 16'd0 : ~size_low;
  wire [15:0] tail_sum   = tail_open ^ producer_a.free ^ size_neg;
  wire [15:0] tail_carry = {(tail_open[14:0] & producer_a.free[14:0]) | (tail_open[14:0] & size_neg[14:0])
                            | (producer_a.free[14:0] & size_neg[14:0]), 1'b0};
  wire [3:0]  size_write = (arg_a[3:0] != 4'd0 && arg_a[3:0] < 4'd3) ? 4'd3 : arg_a[3:0];
  wire [11:0] line_span  = 12'((entries_a >> 3) - 17'd1);

  wire signed [17:0] avail_plain_a = $signed({2'b00, producer_a.free}) - $signed({2'b00, producer_a.reserved});
  wire signed [17:0] avail_less_a  = $signed({2'b00, producer_a.free}) + $signed(~{2'b00, producer_a.reserved});
  wire               expired_a     = (now - producer_a.deadline) < 16'h8000;
  wire               reserved_zero = producer_a.reserved == 16'd0;
  wire               placed_a      = cmd_a == CMD_PLACE && producer_a.size_log2 != 4'd0 && producer_a.free != 16'd0;
  wire               full_a        = placed_a && producer_a.open == 3'd7;
  wire               arm_a         = cmd_a == CMD_SCAN_RING && producer_a.open != 3'd0 && !producer_a.pending &&
                                     ring_timer != 16'd0 && expired_a;
  wire               pending_a     = (producer_a.pending || arm_a) && !full_a &&
                                     (cmd_a == CMD_PLACE || cmd_a == CMD_SCAN_RING || cmd_a == CMD_RESERVE);
  wire [2:0]         open_a        = placed_a ? producer_a.open + 1'b1 : producer_a.open;
  wire [3:0]         empty_a       = 4'd8 - 4'(open_a);

  logic signed [17:0] avail_a;
  always_comb begin
    case (cmd_a)
      CMD_RESERVE: avail_a = avail_less_a;
      CMD_PLACE:   avail_a = (placed_a && reserved_zero) ? avail_less_a : avail_plain_a;
      CMD_SIZE:    avail_a = $signed({1'b0, ring_entries(size_write)});
      default:     avail_a = avail_plain_a;
    endcase
  end

  // Count the reservations not yet in this ring's record one cycle early. None of them can
  // leave the queue before the write-back, because the hazard check holds the ring's row.
  // Each slot is compared with the ring a cycle ahead, with a write of that cycle
  // forwarded, and a flag per slot marks the live entries.
  logic [RESERVES-1:0] reserve_live = '0;
  wire  [RING_BITS-1:0] ring_a_next = rst ? ring_a : ring_d;

  logic [RESERVES-1:0] live_next, match_next;
  logic [2:0]          held_next;
  logic [2:0]          held_count = '0;

  always_comb begin
    held_next = 3'd0;
    for (int j = 0; j < RESERVES; j++) begin
      if (reserve_taken && reserve_wr == 2'(j)) begin
        live_next[j]  = 1'b1;
        match_next[j] = reserve_ring == ring_a_next;
      end else begin
        live_next[j]  = reserve_live[j] && !(reserve_pop && reserve_rd == 2'(j));
        match_next[j] = reserve_fifo[j] == ring_a_next;
      end
      if (live_next[j] && match_next[j]) held_next = held_next + 1'b1;
    end
  end

  // The reservations already queued are counted into a flop a cycle ahead; the one arriving
  // in this cycle comes from the admission stage across the packer, so it only selects between
  // two finished bounds in the last step. It is taken without this unit's reset gate: bound_e
  // holds during a reset, so the value formed then is never used.
  always_ff @(posedge clk) begin
    reserve_live  <= live_next;
    held_count    <= held_next;
  end

  wire later_in = reserve_valid && reserve_ring == ring_a;

  // form the bound for each outcome of the placement, then select with it
  wire [4:0] bound_idle_a   = 5'(held_count) + 5'd1;
  wire [4:0] bound_placed_a = 5'd8 - 5'(producer_a.open) + 5'(held_count);
  wire [4:0] bound_open_a   = 5'd9 - 5'(producer_a.open) + 5'(held_count);
  wire [4:0] bound_held_a   = !pending_a ? bound_idle_a : placed_a ? bound_placed_a : bound_open_a;
  wire [4:0] bound_a        = later_in ? bound_held_a + 5'd1 : bound_held_a;

  producer_t  producer_e;
  irq_state_t irq_e;
  logic [LINE_ADDR_BITS-1:0] base_e;
  logic signed [17:0] avail_e;
  logic [3:0]  empty_e;
  logic [4:0]  bound_e;
  logic [7:0]  ring_high_e;
  logic [15:0] ring_low_e;
  logic        placed_e, full_e, pending_e, arm_e, pop_e;
  logic [2:0]  open_e;
  logic [15:0] free_less, free_pad, free_head, reserved_more, reserved_less;
  logic        head_bad;
  logic [12:0] tail_next;
  logic [15:0] deadline_new, irq_deadline_new, head_value;
  logic        pending_scan, count_accept, count_scan;
  logic [15:0] unannounced_accept;
  logic        irq_expired, was_clear;
  logic [11:0] line_index;
  logic [3:0]  size_new;
  logic [15:0] size_entries_new;
  logic [LINE_ADDR_BITS-1:0] line_addr;

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_e  <= cmd_a;
      ring_e <= ring_a;
      ring_high_e <= 8'd1 << ring_a[6:4];
      ring_low_e  <= 16'd1 << ring_a[3:0];
      arg_e  <= arg_a;
      base_e <= row_a[LINE_ADDR_BITS-1:0];
      producer_e <= producer_a;
      irq_e      <= irq_a;

      avail_e   <= avail_a;
      empty_e   <= empty_a;
      bound_e   <= bound_a;
      placed_e  <= placed_a;
      pop_e     <= cmd_a == CMD_PLACE && (placed_a || producer_a.size_log2 == 4'd0);
      full_e    <= full_a;
      pending_e <= pending_a;
      arm_e     <= arm_a;
      open_e    <= open_a;

      free_less     <= producer_a.free - 1'b1;
      free_pad      <= producer_a.free + 16'(producer_a.open) - 16'd8;
      reserved_more <= producer_a.reserved + 1'b1;
      reserved_less <= reserved_zero ? 16'd0 : producer_a.reserved - 1'b1;
      tail_next     <= producer_a.tail_line + 1'b1;
      deadline_new  <= now + ring_timer;
      free_head     <= (used_head == 16'd0) ? 16'(entries_a) : (head_gap & size_low);
      head_bad      <= (producer_a.size_log2 == 4'd0) ? used_head != 16'd0
                     : (({1'b0, used_head} & size_above) != 17'd0
                        || ((used_head & size_bit) != 16'd0 && (used_head & size_low) != 16'd0));
      head_value    <= tail_sum + tail_carry;
      line_index    <= producer_a.tail_line[11:0] & line_span;
      size_new         <= size_write;
      size_entries_new <= 16'(ring_entries(size_write));

      unannounced_accept <= irq_a.unannounced + 16'(arg_a[19:16]);
      pending_scan       <= irq_a.unannounced != 16'd0;
      count_accept       <= irq_a.unannounced + 16'(arg_a[19:16]) >= irq_count;
      count_scan         <= irq_a.unannounced >= irq_count;
      was_clear          <= irq_a.unannounced == 16'd0;
      irq_expired        <= (now - irq_a.irq_deadline) < 16'h8000;
      irq_deadline_new   <= now + irq_time;

      line_addr <= row_a[LINE_ADDR_BITS-1:0] + LINE_ADDR_BITS'(close_index);
    end
  end

  // Apply a command only out of reset, because the whole pipeline holds while reset lasts.
  // An expired line is padded once the free slots less the reservations cover its empty slots.
  command_e live_cmd;
  always_comb
    if (rst) live_cmd = CMD_NONE;
    else     live_cmd = cmd_e;

  wire pad_e = (live_cmd == CMD_PLACE || live_cmd == CMD_SCAN_RING) && pending_e && open_e != 3'd0 &&
               at_least(avail_e, 5'(empty_e));

  producer_t producer_new;
  logic      producer_we, room_we, placed, discarded, close_line, padded, expiry_held;
  logic [3:0] line_count;

  always_comb begin
    producer_new = producer_e;
    producer_we  = 1'b0;
    room_we      = 1'b0;
    placed       = 1'b0;
    discarded    = 1'b0;
    close_line   = 1'b0;
    padded       = 1'b0;
    expiry_held  = 1'b0;
    line_count   = 4'd8;

    case (live_cmd)
      CMD_RESERVE: begin
        producer_we = 1'b1;
        room_we     = 1'b1;
        producer_new.reserved = reserved_more;
      end

      CMD_PLACE: begin
        producer_we = 1'b1;
        room_we     = 1'b1;
        discarded   = producer_e.size_log2 == 4'd0;
        if (placed_e) begin
          placed = 1'b1;
          producer_new.open     = open_e;
          producer_new.free     = free_less;
          producer_new.reserved = reserved_less;
          if (producer_e.open == 3'd0) producer_new.deadline = deadline_new;
        end
      end

      CMD_SCAN_RING: begin
        producer_we = 1'b1;
        room_we     = 1'b1;
        producer_new.pending = producer_e.pending || arm_e;
      end

      CMD_HEAD: begin
        producer_we = !head_bad;
        producer_new.free = free_head;
      end

      CMD_SIZE: begin
        producer_we = 1'b1;
        room_we     = 1'b1;
        producer_new = '0;
        producer_new.size_log2 = size_new;
        producer_new.free      = size_entries_new;
      end

      default: ;
    endcase

    if (pending_e && open_e == 3'd0) producer_new.pending = 1'b0;

    if (full_e && live_cmd == CMD_PLACE) begin
      close_line = 1'b1;
    end else if (pad_e) begin
      close_line = 1'b1;
      padded     = 1'b1;
      line_count = 4'(open_e);
      producer_new.free = free_pad;
    end else begin
      expiry_held = arm_e && live_cmd == CMD_SCAN_RING;
    end

    if (close_line) begin
      producer_new.tail_line = tail_next;
      producer_new.open      = 3'd0;
      producer_new.pending   = 1'b0;
    end
  end

  // a reservation arriving now is one more to leave room for
  wire arriving   = reserve_push && reserve_ring == ring_e;
  wire enabled_e  = cmd_e == CMD_SIZE ? size_new != 4'd0 : producer_e.size_log2 != 4'd0;
  wire room_at0   = at_least(avail_e, bound_e);
  wire room_at1   = at_least(avail_e, bound_e + 5'd1);
  wire room_at2   = at_least(avail_e, bound_e + 5'd2);
  wire room_value       = enabled_e && (arriving ? room_at1 : room_at0);
  wire room_spare_value = enabled_e && (arriving ? room_at2 : room_at1);

  // evaluate stage, interrupt row
  irq_state_t irq_new;
  logic       irq_fire;

  always_comb begin
    logic waiting, count_hit, time_hit;
    irq_new   = irq_e;
    waiting   = pending_scan;
    count_hit = count_scan;
    time_hit  = irq_expired;
    if (live_cmd == CMD_ACCEPT) begin
      irq_new.accepted_tail = arg_e[15:0];
      irq_new.unannounced   = unannounced_accept;
      waiting   = 1'b1;
      count_hit = count_accept;
      if (was_clear) begin
        irq_new.irq_deadline = irq_deadline_new;
        time_hit = irq_time == 16'd0;
      end
    end
    irq_fire = (live_cmd == CMD_ACCEPT || live_cmd == CMD_SCAN_IRQ) && waiting && (count_hit || time_hit);
    if (irq_fire) irq_new.unannounced = 16'd0;
  end

  // write back

  always_comb begin
    row_we    = 1'b0;
    row_waddr = {ROW_PRODUCER, ring_e};
    row_wdata = producer_new;
    case (live_cmd)
      CMD_RESERVE, CMD_PLACE, CMD_SCAN_RING, CMD_HEAD, CMD_SIZE: row_we = producer_we;
      CMD_BASE: begin
        row_we    = 1'b1;
        row_waddr = {ROW_BASE, ring_e};
        row_wdata = 72'(arg_e);
      end
      CMD_ACCEPT, CMD_SCAN_IRQ: begin
        row_we    = 1'b1;
        row_waddr = {ROW_IRQ, ring_e};
        row_wdata = irq_new;
      end
      CMD_CLEAR_IRQ: begin
        row_we    = 1'b1;
        row_waddr = {ROW_IRQ, ring_e};
        row_wdata = '0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (row_we) ring_mem[row_waddr] <= row_wdata;
    if (placed) line_mem[{ring_e, producer_e.open}] <= arg_e;
  end

  // a placement pops its event whether it lands or is discarded, decided a stage early
  assign wait_pop = pop_e && !rst;

  // ring room, exact after one reservation in flight and conservative after more
  logic [RINGS-1:0] room = '0;
  logic [RINGS-1:0] room_spare = '0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (room_we && ring_high_e[r / 16] && ring_low_e[r % 16]) begin
        room[r]       <= room_value;
        room_spare[r] <= room_spare_value;
      end else if (reserve_push && reserve_ring == RING_BITS'(r)) begin
        room[r]       <= room_spare[r];
        room_spare[r] <= 1'b0;
      end
    end
  end

  assign ring_room = room;

  // closed line, waiting for its base address
  always_ff @(posedge clk) begin
    if (close_line) begin
      close_pending <= 1'b1;
      close_ring    <= ring_e;
      close_index   <= line_index;
      close_count   <= line_count;
      close_tail    <= {tail_next, 3'd0};
    end else if (live_cmd == CMD_LINE) begin
      close_pending <= 1'b0;
    end
  end

  // line reader, copies the ring's eight entries and then sends the frame
  logic [LINE_ADDR_BITS-1:0] send_addr;
  logic [RING_BITS-1:0]      send_ring;
  logic [3:0]                send_count;
  logic [15:0]               send_tail;
  logic [3:0]                fetch_index;
  logic                      fetch_valid = 1'b0;
  logic [2:0]                fetch_slot;
  logic [ENTRY_BITS-1:0]     fetch_data;
  logic [ENTRY_BITS-1:0]     line_buffer [8];
  logic [3:0]                send_index;

  wire line_start = live_cmd == CMD_LINE;

  always_ff @(posedge clk) begin
    if (!rst) begin
      fetch_data  <= line_mem[{send_ring, fetch_index[2:0]}];
      fetch_slot  <= fetch_index[2:0];
      fetch_valid <= reader == READER_FETCH && !fetch_index[3];
      if (fetch_valid) line_buffer[fetch_slot] <= fetch_data;
    end
  end

  wire send_fire = cl_valid && cl_ready;
  wire send_done = send_fire && send_index == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst) begin
      case (reader)
        READER_IDLE:
          if (line_start) begin
            reader      <= READER_FETCH;
            fetch_index <= '0;
            send_addr   <= line_addr;
            send_ring   <= close_ring;
            send_count  <= close_count;
            send_tail   <= close_tail;
          end
        READER_FETCH: begin
          if (!fetch_index[3]) fetch_index <= fetch_index + 1'b1;
          if (fetch_index[3] && !fetch_valid) begin
            reader     <= READER_SEND;
            send_index <= '0;
          end
        end
        default: begin
          if (send_fire) send_index <= send_index + 1'b1;
          if (send_done) reader <= READER_IDLE;
        end
      endcase
    end
  end

  wire [ENTRY_BITS-1:0] send_entry = line_buffer[send_index[2:0] - 3'd1];

  assign cl_valid = reader == READER_SEND && !rst;
  assign cl_last  = send_index == 4'd8;
  assign cl_word  = (send_index == 4'd0) ?
                      line_header(FRAME_CPL, send_addr, 7'd64, {3'd0, 1'(PORT), send_ring}) :
                    (send_index <= send_count) ? {1'b1, 21'd0, send_entry} : 64'd0;

  // lines sent and waiting for acceptance
  always_ff @(posedge clk) begin
    if (send_done) begin
      written_ring[written_wr] <= send_ring;
      written_tail[written_wr] <= send_tail;
      written_entries[written_wr] <= send_count;
    end
    if (send_done)   written_wr <= written_wr + 1'b1;
    if (written_pop) begin
      written_rd  <= written_rd + 1'b1;
      written_seq <= written_seq + 1'b1;
    end
    written_count <= written_count + 5'(send_done) - 5'(written_pop);
  end

  // interrupts
  logic [63:0] irq_frame = '0;

  always_ff @(posedge clk) begin
    if (irq_fire) begin
      irq_held  <= 1'b1;
      irq_frame <= {36'd0, irq_new.accepted_tail, 1'(PORT), ring_e, FRAME_IRQ};
    end else if (irq_ready && !rst) begin
      irq_held <= 1'b0;
    end
  end

  assign irq_valid = irq_held && !rst;
  assign irq_word  = irq_frame;

  // port bus read data
  logic        read_answer = 1'b0;
  logic [63:0] read_data = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      read_answer <= live_cmd == CMD_READ;
      case (arg_e[1:0])
        2'd0:    read_data <= {22'd0, base_e};
        2'd1:    read_data <= {60'd0, producer_e.size_log2};
        2'd2:    read_data <= {48'd0, head_value};
        default: read_data <= {48'd0, producer_e.tail_line, 3'd0};
      endcase
    end
  end

  assign pr_valid = read_answer && !rst;
  assign pr_rdata = read_data;

  // port statistics
  logic [31:0] stat [8];

  initial
    for (int i = 0; i < 8; i++) stat[i] = '0;
  wire [7:0] stat_step = {reserve_lost || write_lost || read_overrun,
                          discarded,
                          expiry_held,
                          irq_fire,
                          close_line && padded,
                          close_line && !padded,
                          written_pop,
                          placed};

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (stat_step[i]) stat[i] <= stat[i] + 1'b1;

  always_comb
    for (int i = 0; i < 8; i++) stats[32*i +: 32] = stat[i];
endmodule
