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
  input  logic                    admission_holding,
  input  logic [3:0]              hold_valid,
  input  logic [3:0][RING_BITS-1:0] hold_ring,

  // completion line frames
  output logic                    cl_valid,
  input  logic                    cl_ready,
  output logic [63:0]             cl_word,
  output logic                    cl_last,

  // interrupt frames
  output logic                    irq_valid,
  input  logic                    irq_ready,
  output logic [63:0]             irq_word,

  // padding tokens from the card's bucket
  output logic                    pad_request,
  input  logic                    pad_grant,
  output logic                    pad_return,
  output logic                    wide_out,

  // port bus
  input  logic                    pb_valid,
  input  logic                    pb_write,
  input  logic [19:0]             pb_addr,
  input  logic [63:0]             pb_wdata,
  output logic                    pr_valid,
  output logic [63:0]             pr_rdata,
  output logic [8*32-1:0]         stats
);
  localparam int WAIT_DEPTH    = 512;
  localparam int SEQ_BITS      = 23;
  localparam int ENTRY_BITS    = 42;
  localparam int RESERVES      = 4;
  localparam int WRITES        = 4;
  localparam int WRITTEN       = 32;
  localparam int WRITTEN_LIMIT = 31;
  localparam int GROUPS        = RINGS / 4;
  localparam int BUFFERS       = 144;
  localparam int BUFFER_BITS   = 8;
  localparam int LIST_DEPTH    = 256;

  typedef enum logic [3:0] {
    CMD_NONE,
    CMD_RESERVE,
    CMD_PLACE,
    CMD_SCAN_RING,          // pad with a token, or recheck after a head write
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
    logic [3:0]  size_log2;
    logic [15:0] tail;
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

  // closed line, waiting for the line reader
  typedef struct packed {
    logic [BUFFER_BITS-1:0] buffer;
    logic [RING_BITS-1:0]   ring;
    logic [13:0]            start;       // tail at the line's first entry, in fours
    logic [3:0]             size_log2;   // 0 returns the buffer unsent
    logic [2:0]             last;        // entries less one
  } closed_t;

  // event store entry
  typedef struct packed {
    logic [SEQ_BITS-1:0]   seq;
    logic [HASH_BITS-1:0]  hash;
    logic [RING_BITS-1:0]  ring;
    logic [ENTRY_BITS-1:0] entry;
  } waiting_t;

  // global settings, timers below 2^15 ticks so that deadlines compare by sign
  logic [15:0] ring_timer = '0;
  logic [15:0] irq_count  = 16'd1;
  logic [15:0] irq_time   = '0;
  logic        irq_time_zero = 1'b1;
  logic        wide       = 1'b0;

  function automatic logic [15:0] clamp_ticks(input logic [63:0] value);
    return (value > 64'h7FFF) ? 16'h7FFF : value[15:0];
  endfunction

  wire pb_global = pb_valid && pb_write && pb_addr[19:16] == TABLE_GLOBAL && !rst;

  always_ff @(posedge clk) begin
    if (pb_global && pb_addr[15:0] == GLOBAL_RING_TIMER) ring_timer <= clamp_ticks(pb_wdata);
    if (pb_global && pb_addr[15:0] == GLOBAL_IRQ_COUNT)
      irq_count <= (pb_wdata == 64'd0) ? 16'd1 : clamp_ticks(pb_wdata);
    if (pb_global && pb_addr[15:0] == GLOBAL_IRQ_TIME) begin
      irq_time      <= clamp_ticks(pb_wdata);
      irq_time_zero <= pb_wdata == 64'd0;
    end
  end

  // entries in a line, eight 8-byte or four 16-byte
  wire [3:0] line_size = wide ? 4'd4 : 4'd8;
  wire [2:0] last_open = wide ? 3'd3 : 3'd7;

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
  logic [71:0]            ring_mem [3*RINGS];
  waiting_t               wait_mem [WAIT_DEPTH];
  logic [ENTRY_BITS-1:0]  pool [BUFFERS*8];
  logic [BUFFER_BITS-1:0] ring_buffer [RINGS];
  logic [BUFFER_BITS-1:0] free_mem [LIST_DEPTH];
  closed_t                closed_mem [LIST_DEPTH];

  initial begin
    for (int i = 0; i < 3*RINGS; i++) ring_mem[i] = '0;
    for (int i = 0; i < WAIT_DEPTH; i++) wait_mem[i] = '0;
    for (int i = 0; i < BUFFERS*8; i++) pool[i] = '0;
    for (int i = 0; i < RINGS; i++) ring_buffer[i] = '0;
    for (int i = 0; i < LIST_DEPTH; i++) free_mem[i] = (i < BUFFERS) ? BUFFER_BITS'(i) : '0;
    for (int i = 0; i < LIST_DEPTH; i++) closed_mem[i] = '0;
  end

  // completion events wait here for their data lines
  logic [8:0]  wait_wr = '0;
  logic [8:0]  wait_rd = '0;
  logic [8:0]  wait_rd_plus = 9'd1;
  logic [9:0]  wait_count = '0;
  logic        wait_out_valid = 1'b0;
  waiting_t    wait_out = '0;
  logic        wait_pop;

  assign cpl_ready = !rst && wait_count < 10'(WAIT_DEPTH);

  wire      wait_push = cpl_valid && cpl_ready;
  waiting_t wait_data;
  assign wait_data = {cpl_event.line_seq[SEQ_BITS-1:0], cpl_event.hash, cpl_event.ring,
                      cpl_event.entry[ENTRY_BITS-1:0]};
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
  waiting_t head = '0;
  logic     head_copied = 1'b0;
  logic     head_released = 1'b0;
  logic     head_stable = 1'b0;

  wire [ENTRY_BITS-1:0] head_entry = head.entry;
  wire [RING_BITS-1:0]  head_ring  = head.ring;
  wire [SEQ_BITS-1:0]   head_seq   = head.seq;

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

  initial begin
    for (int i = 0; i < RESERVES; i++) reserve_fifo[i] = '0;
    for (int i = 0; i < WRITES; i++) begin
      write_table[i] = '0;
      write_ring[i]  = '0;
      write_data[i]  = '0;
    end
  end

  wire pb_mine = pb_valid && !rst && pb_addr[19:16] >= TABLE_RING_BASE && pb_addr[19:16] <= TABLE_RING_TAIL;
  wire pb_write_mine = pb_mine && pb_write && pb_addr[19:16] != TABLE_RING_TAIL;
  wire pb_read_mine  = pb_mine && !pb_write;
  wire pb_switch     = pb_valid && !rst && pb_write && pb_addr[19:16] == TABLE_SIZE_SWITCH;

  logic                 read_pending = 1'b0;
  logic [1:0]           read_table = '0;
  logic [RING_BITS-1:0] read_ring = '0;
  logic                 read_overrun = 1'b0;

  // follow-up work
  logic                 recheck_pending = 1'b0;
  logic [RING_BITS-1:0] recheck_ring = '0;
  logic                 clear_pending = 1'b0;
  logic [RING_BITS-1:0] clear_ring = '0;

  // line reader, two line slots so that one is fetched while the other is sent
  logic                   line_wanted = 1'b0;
  logic                   line_busy = 1'b0;
  logic                   line_slot = 1'b0;
  logic [RING_BITS-1:0]   line_ring = '0;
  logic [12:0]            line_index = '0;

  // lines sent and waiting for acceptance, with the oldest in registers
  logic [RING_BITS-1:0] written_ring [WRITTEN];
  logic [15:0]          written_tail [WRITTEN];
  logic [3:0]           written_entries [WRITTEN];
  logic [4:0]           written_rd = '0;
  logic [4:0]           written_wr = '0;
  logic [5:0]           written_count = '0;
  logic [31:0]          written_seq = '0;
  logic                 written_accepted = 1'b0;
  logic                 written_stable = 1'b0;
  logic                 written_pop;
  logic [RING_BITS-1:0] written_head_ring = '0;
  logic [15:0]          written_head_tail = '0;
  logic [3:0]           written_head_entries = '0;

  initial
    for (int i = 0; i < WRITTEN; i++) begin
      written_ring[i]    = '0;
      written_tail[i]    = '0;
      written_entries[i] = '0;
    end

  always_ff @(posedge clk) begin
    logic [31:0] gap;
    gap = cpl_lines_accepted - written_seq;
    written_accepted <= !gap[31] && gap != 32'd0;
    written_stable   <= !written_pop;
  end

  logic irq_held = 1'b0;

  // pipeline of select, read, data, arithmetic and evaluate stages
  command_e             cmd_r = CMD_NONE, cmd_d = CMD_NONE, cmd_a = CMD_NONE, cmd_e = CMD_NONE;
  logic [RING_BITS-1:0] ring_r = '0, ring_d = '0, ring_a = '0, ring_e = '0;
  logic [41:0]          arg_r = '0, arg_d = '0, arg_a = '0, arg_e = '0;
  logic                 token_r = 1'b0, token_d = 1'b0, token_a = 1'b0, token_e = 1'b0;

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
  logic accept_in_flight = 1'b0;
  logic place_in_flight  = 1'b0;
  logic read_in_flight   = 1'b0;
  logic size_in_flight   = 1'b0;
  logic irq_in_flight    = 1'b0;

  // one command at a time may raise an interrupt, and only while the frame is free
  wire  can_fire = !irq_held && !accept_in_flight && !irq_in_flight;

  // rings found by the search, served in turn
  logic                 pad_token = 1'b0;
  logic [RING_BITS-1:0] pad_ring = '0;
  logic                 irq_candidate = 1'b0;
  logic [RING_BITS-1:0] irq_ring = '0;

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

  // free line buffers
  logic [7:0]             free_rd = '0;
  logic [7:0]             free_wr = 8'(BUFFERS);
  logic [7:0]             free_count = 8'(BUFFERS);
  logic [BUFFER_BITS-1:0] free_out = '0;
  logic                   free_out_valid = 1'b1;
  logic [BUFFER_BITS-1:0] free_head = '0;
  logic                   free_valid = 1'b1;

  // sources that could start, from flops only
  wire reserve_go = reserve_count != 0 && !hazard(CMD_RESERVE, reserve_head);
  wire read_go    = read_pending && !read_in_flight;
  wire clear_go   = clear_pending && !hazard(CMD_CLEAR_IRQ, clear_ring) && !accept_in_flight;
  wire line_go    = line_wanted && !hazard(CMD_LINE, line_ring);
  wire recheck_go = recheck_pending && !hazard(CMD_SCAN_RING, recheck_ring);
  wire write_go   = write_count != 0 && !hazard(write_cmd, write_head_ring) &&
                    !(write_cmd == CMD_HEAD && recheck_pending) &&
                    !(write_cmd == CMD_SIZE && clear_pending);
  wire place_go   = head_stable && head_released && free_valid && !place_in_flight &&
                    !hazard(CMD_PLACE, head_ring);
  wire accept_go  = written_count != 0 && written_stable && written_accepted && can_fire &&
                    !hazard(CMD_ACCEPT, written_head_ring);
  wire irq_go     = irq_candidate && can_fire && !hazard(CMD_SCAN_IRQ, irq_ring);
  wire pad_go     = pad_token && !hazard(CMD_SCAN_RING, pad_ring);

  localparam int SOURCES = 10;
  localparam int SRC_READ     = 0;
  localparam int SRC_RESERVE  = 1;
  localparam int SRC_CLEAR    = 2;
  localparam int SRC_LINE     = 3;
  localparam int SRC_RECHECK  = 4;
  localparam int SRC_IRQ      = 5;
  localparam int SRC_WRITE    = 6;
  localparam int SRC_PLACE    = 7;
  localparam int SRC_ACCEPT   = 8;
  localparam int SRC_PAD      = 9;

  // Register the choice and start a command at most every other cycle, so that every choice
  // sees the command started before it in the pipeline registers.
  logic [SOURCES-1:0] take = '0;
  logic               taken = 1'b0;
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] choice;

  assign ready = {pad_go, accept_go, place_go, write_go, irq_go, recheck_go,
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
  logic                 token_start;

  always_comb begin
    cmd_start   = CMD_NONE;
    ring_start  = '0;
    arg_start   = '0;
    token_start = 1'b0;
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
        ring_start = line_ring;
      end
      start[SRC_RECHECK]: begin
        cmd_start  = CMD_SCAN_RING;
        ring_start = recheck_ring;
      end
      start[SRC_IRQ]: begin
        cmd_start  = CMD_SCAN_IRQ;
        ring_start = irq_ring;
      end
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
        ring_start = written_head_ring;
        arg_start  = 42'({written_head_entries, written_head_tail});
      end
      start[SRC_PAD]: begin
        cmd_start   = CMD_SCAN_RING;
        ring_start  = pad_ring;
        token_start = 1'b1;
      end
      default: ;
    endcase
  end

  wire take_reserve = start[SRC_RESERVE];
  wire take_read    = start[SRC_READ];
  wire take_clear   = start[SRC_CLEAR];
  wire take_line    = start[SRC_LINE];
  wire take_recheck = start[SRC_RECHECK];
  wire take_irq     = start[SRC_IRQ];
  wire take_pad     = start[SRC_PAD];
  wire take_write   = start[SRC_WRITE];
  wire take_accept  = start[SRC_ACCEPT];

  always_ff @(posedge clk) begin
    if (!rst) begin
      accept_in_flight <= (cmd_start == CMD_ACCEPT || cmd_r == CMD_ACCEPT || cmd_d == CMD_ACCEPT ||
                           cmd_a == CMD_ACCEPT);
      place_in_flight  <= (cmd_start == CMD_PLACE || cmd_r == CMD_PLACE || cmd_d == CMD_PLACE ||
                           cmd_a == CMD_PLACE);
      read_in_flight   <= (cmd_start == CMD_READ || cmd_r == CMD_READ || cmd_d == CMD_READ ||
                           cmd_a == CMD_READ);
      size_in_flight   <= (cmd_start == CMD_SIZE || cmd_r == CMD_SIZE || cmd_d == CMD_SIZE ||
                           cmd_a == CMD_SIZE || cmd_e == CMD_SIZE);
      irq_in_flight    <= (cmd_start == CMD_SCAN_IRQ || cmd_r == CMD_SCAN_IRQ || cmd_d == CMD_SCAN_IRQ ||
                           cmd_a == CMD_SCAN_IRQ);
    end
  end
  wire reserve_pop   = take_reserve;
  wire write_pop     = take_write;
  assign written_pop = take_accept;
  wire reserve_push  = reserve_valid && !rst;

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
    if (!rst) reserve_lost <= 1'b0;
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
    if (pb_write_mine && write_room) begin
      write_table[write_wr] <= pb_addr[17:16];
      write_ring[write_wr]  <= pb_addr[RING_BITS-1:0];
      write_data[write_wr]  <= pb_wdata[41:0];
    end
    if (!rst) write_lost <= pb_write_mine && !write_room;
    if (pb_write_mine && write_room) write_wr <= write_wr + 1'b1;
    if (write_pop) write_rd <= write_rd + 1'b1;
    write_count <= write_count + 3'(pb_write_mine && write_room) - 3'(write_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst) read_overrun <= 1'b0;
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
  logic [71:0] row_data = '0;
  logic        row_bypass = 1'b0;
  logic [71:0] row_bypass_data = '0;
  wire  [8:0]  row_raddr = {(cmd_r == CMD_READ && arg_r[1:0] == 2'd0) ? ROW_BASE : row_of(cmd_r), ring_r};

  always_ff @(posedge clk) begin
    if (!rst) begin
      row_data        <= ring_mem[row_raddr];
      row_bypass      <= row_we && row_waddr == row_raddr;
      row_bypass_data <= row_wdata;
      cmd_r   <= cmd_start;
      ring_r  <= ring_start;
      arg_r   <= arg_start;
      token_r <= token_start;
      cmd_d   <= cmd_r;
      ring_d  <= ring_r;
      arg_d   <= arg_r;
      token_d <= token_r;
    end
  end

  // data stage
  logic [71:0] row_a = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      row_a   <= row_bypass ? row_bypass_data : row_data;
      cmd_a   <= cmd_d;
      ring_a  <= ring_d;
      arg_a   <= arg_d;
      token_a <= token_d;
    end
  end

  // arithmetic stage, with every decision that needs only the record
  producer_t  producer_a;
  irq_state_t irq_a;
  assign producer_a = producer_t'(row_a);
  assign irq_a      = irq_state_t'(row_a);

  wire [15:0] entries_a  = 16'(ring_entries(producer_a.size_log2));
  // the tail is a whole number of lines, so its low two bits are zero
  wire [15:0] tail_open  = {producer_a.tail[15:3], producer_a.tail[2] | producer_a.open[2], producer_a.open[1:0]};

  // Work the head write's free count against the power-of-two ring size with a mask, so that it
  // sits behind one carry chain rather than two in series.
  wire [15:0] size_low   = 16'((17'd1 << producer_a.size_log2) - 17'd1);
  wire [15:0] head_gap   = arg_a[15:0] - tail_open;
  wire [15:0] size_neg   = (producer_a.size_log2 == 4'd0) ? 16'd0 : ~size_low;
  wire [15:0] tail_sum   = tail_open ^ producer_a.free ^ size_neg;
  wire [15:0] tail_carry = {(tail_open[14:0] & producer_a.free[14:0]) | (tail_open[14:0] & size_neg[14:0])
                            | (producer_a.free[14:0] & size_neg[14:0]), 1'b0};

  // The head is bad when tail - head, modulo 2^16, exceeds the ring's entries. Masks on that
  // difference were mapped as a chain of LUTs behind the carry, so the check is worked as
  // tail - head - entries - 1 through a carry-save step and one 18-bit chain, and the wrap of
  // tail - head comes from a compare beside it.
  wire [17:0] head_minus   = ~{2'b00, arg_a[15:0]};
  wire [17:0] entries_neg  = ~{2'b00, entries_a};
  wire [17:0] over_sum     = {2'b00, tail_open} ^ head_minus ^ entries_neg;
  wire [16:0] over_major   = ({1'b0, tail_open} & head_minus[16:0]) | ({1'b0, tail_open} & entries_neg[16:0])
                             | (head_minus[16:0] & entries_neg[16:0]);
  wire [17:0] over_carry   = {over_major, 1'b1};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] over_entries = over_sum + over_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        head_wrap    = tail_open < arg_a[15:0];
  wire [3:0]  size_write = (arg_a[3:0] != 4'd0 && arg_a[3:0] < 4'd3) ? 4'd3 : arg_a[3:0];

  wire signed [17:0] avail_plain_a = $signed({2'b00, producer_a.free}) - $signed({2'b00, producer_a.reserved});
  wire signed [17:0] avail_less_a  = $signed({2'b00, producer_a.free}) + $signed(~{2'b00, producer_a.reserved});
  wire               expired_a     = (now - producer_a.deadline) < 16'h8000;
  wire               reserved_zero = producer_a.reserved == 16'd0;
  wire               placed_a      = cmd_a == CMD_PLACE && producer_a.size_log2 != 4'd0 && producer_a.free != 16'd0;
  wire               full_a        = placed_a && producer_a.open == last_open;
  wire               arm_ready_a   = cmd_a == CMD_SCAN_RING && producer_a.open != 3'd0 && !producer_a.pending &&
                                     ring_timer != 16'd0;
  wire               arm_a         = arm_ready_a && expired_a;
  wire               pending_kept_a = producer_a.pending && !full_a &&
                                     (cmd_a == CMD_PLACE || cmd_a == CMD_SCAN_RING || cmd_a == CMD_RESERVE);
  wire               pending_a     = pending_kept_a || arm_a;
  wire [2:0]         open_a        = placed_a ? producer_a.open + 1'b1 : producer_a.open;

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

  // Form the bound for each outcome of the placement, the timer check and a reservation arriving
  // now, then select with them, so that the deadline subtraction and the arrival come last.
  logic [4:0] bound_late_a [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [4:0] pending, idle, kept, armed;
      pending = placed_a ? 5'(line_size) + 5'(k) - 5'(producer_a.open) + 5'(held_count)
                         : 5'(line_size) + 5'(k + 1) - 5'(producer_a.open) + 5'(held_count);
      idle    = 5'(held_count) + 5'(k + 1);
      kept    = pending_kept_a ? pending : idle;
      armed   = (pending_kept_a || arm_ready_a) ? pending : idle;
      bound_late_a[k] = expired_a ? armed : kept;
    end
  end

  wire [4:0] bound_a = later_in ? bound_late_a[1] : bound_late_a[0];

  // Check that the free slots less the reservations cover the empty slots of the line for both
  // outcomes of the placement, and select last. A reservation of the ring that is still queued
  // or arriving is not in the record yet, so the padding waits for it as it does for admission.
  wire [3:0] empty_open_a   = line_size - 4'(producer_a.open);
  wire [3:0] empty_placed_a = empty_open_a - 4'd1;
  wire       fit_open_a     = at_least(avail_plain_a, 5'(empty_open_a));
  wire       fit_placed_a   = at_least(avail_plain_a, 5'(empty_placed_a));
  wire       fit_less_a     = at_least(avail_less_a, 5'(empty_placed_a));
  wire       pad_fit_a      = !placed_a ? fit_open_a : reserved_zero ? fit_less_a : fit_placed_a;
  wire       pad_free_a     = held_count == 3'd0 && !later_in;

  producer_t  producer_e = '0;
  irq_state_t irq_e = '0;
  logic [LINE_ADDR_BITS-1:0] base_e = '0;
  logic signed [17:0] avail_e = '0;
  logic [4:0]  bound_e = '0;
  logic [7:0]  ring_high_e = '0;
  logic [15:0] ring_low_e = '0;
  logic        placed_e = 1'b0, full_e = 1'b0, pending_e = 1'b0, arm_e = 1'b0, pop_e = 1'b0;
  logic        room_cmd_e = 1'b0, pad_fit_e = 1'b0, pad_room_e = 1'b0, discard_e = 1'b0, allocate_e = 1'b0;
  logic [2:0]  open_e = '0;
  logic [15:0] free_less = '0, free_pad = '0, free_head_write = '0;
  logic [15:0] reserved_more = '0, reserved_less = '0;
  logic        head_bad = 1'b0;
  logic [15:0] tail_next = '0;
  logic [15:0] deadline_new = '0, irq_deadline_new = '0, head_value = '0;
  logic        pending_scan = 1'b0, count_accept = 1'b0, count_scan = 1'b0;
  logic [15:0] unannounced_accept = '0;
  logic        irq_expired = 1'b0, was_clear = 1'b0;
  logic        accept_e = 1'b0, scan_irq_e = 1'b0;
  logic [3:0]  size_new = '0;
  logic [15:0] size_entries_new = '0;
  logic [LINE_ADDR_BITS-1:0] line_addr = '0;
  logic [BUFFER_BITS-1:0]    buffer_e = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_e   <= cmd_a;
      ring_e  <= ring_a;
      token_e <= token_a;
      ring_high_e <= 8'd1 << ring_a[6:4];
      ring_low_e  <= 16'd1 << ring_a[3:0];
      arg_e  <= arg_a;
      base_e <= row_a[LINE_ADDR_BITS-1:0];
      producer_e <= producer_a;
      irq_e      <= irq_a;
      buffer_e   <= ring_buffer[ring_a];

      avail_e   <= avail_a;
      bound_e   <= bound_a;
      placed_e  <= placed_a;
      discard_e <= cmd_a == CMD_PLACE && producer_a.size_log2 == 4'd0;
      allocate_e <= placed_a && producer_a.open == 3'd0;
      pop_e     <= cmd_a == CMD_PLACE && (placed_a || producer_a.size_log2 == 4'd0);
      room_cmd_e <= cmd_a == CMD_RESERVE || cmd_a == CMD_PLACE || cmd_a == CMD_SCAN_RING || cmd_a == CMD_SIZE;
      pad_fit_e  <= cmd_a == CMD_SCAN_RING && token_a && pending_a && open_a != 3'd0 && pad_fit_a && pad_free_a &&
                    ring_timer != 16'd0;
      pad_room_e <= pad_fit_a;
      full_e    <= full_a;
      pending_e <= pending_a;
      arm_e     <= arm_a;
      open_e    <= open_a;

      free_less     <= producer_a.free - 1'b1;
      free_pad      <= producer_a.free + 16'(producer_a.open) - 16'(line_size);
      reserved_more <= producer_a.reserved + 1'b1;
      reserved_less <= reserved_zero ? 16'd0 : producer_a.reserved - 1'b1;
      tail_next     <= producer_a.tail + 16'(line_size);
      // a line that opens with the timer off takes the longest deadline
      deadline_new  <= now + (ring_timer == 16'd0 ? 16'h7FFF : ring_timer);
      free_head_write <= (tail_open == arg_a[15:0]) ? entries_a : (head_gap & size_low);
      head_bad      <= !over_entries[17] || (head_wrap && over_entries[16]);
      head_value    <= tail_sum + tail_carry;
      size_new         <= size_write;
      size_entries_new <= 16'(ring_entries(size_write));

      accept_e           <= cmd_a == CMD_ACCEPT;
      scan_irq_e         <= cmd_a == CMD_SCAN_IRQ;
      unannounced_accept <= irq_a.unannounced + 16'(arg_a[19:16]);
      pending_scan       <= irq_a.unannounced != 16'd0;
      count_accept       <= irq_a.unannounced + 16'(arg_a[19:16]) >= irq_count;
      count_scan         <= irq_a.unannounced >= irq_count;
      was_clear          <= irq_a.unannounced == 16'd0;
      irq_expired        <= (now - irq_a.irq_deadline) < 16'h8000;
      irq_deadline_new   <= now + irq_time;

      line_addr <= row_a[LINE_ADDR_BITS-1:0] + LINE_ADDR_BITS'(line_index);
    end
  end

  // Apply a command only out of reset, because the whole pipeline holds while reset lasts.
  // An expired line is padded once the free slots less the reservations cover its empty slots.
  command_e live_cmd;
  always_comb
    if (rst) live_cmd = CMD_NONE;
    else     live_cmd = cmd_e;

  // A packet of the ring that saw room before the padding still takes its slot, so the padding
  // waits for it. Admission's evaluate-stage packet and its reservations of this cycle and the
  // one before were each one of its four entries a cycle earlier, so all four are compared with
  // the ring that enters the evaluate stage and the result is registered; only the calc-stage
  // packet, entry 0, is compared in the cycle of the padding. The top-level testbench checks
  // that every entry 1 to 3 was an entry of the cycle before.
  wire [RING_BITS-1:0] ring_e_next = rst ? ring_e : ring_a;
  (* keep *) logic hold_early = 1'b0;
  (* keep *) logic hold_calc;

  always_ff @(posedge clk) begin
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 4; i++)
      if (hold_valid[i] && hold_ring[i] == ring_e_next) hit = 1'b1;
    hold_early <= hit;
  end

  assign hold_calc = hold_valid[0] && hold_ring[0] == ring_e;
  wire   hold_hit  = hold_early || hold_calc;

  // kept, so that the compare is two LUT levels of its own and not a chain through the padding
  (* keep *) logic arriving;
  assign arriving = reserve_push && reserve_ring == ring_e;
  wire pad_e    = pad_fit_e && !arriving && !rst && !hold_hit;

  wire placed    = placed_e && !rst;
  wire discarded = discard_e && !rst;

  producer_t producer_new;
  logic      producer_we, close_line, expiry_held;
  logic [3:0] line_count;

  always_comb begin
    producer_new = producer_e;
    producer_we  = 1'b0;
    close_line   = 1'b0;
    expiry_held  = 1'b0;
    line_count   = line_size;

    case (live_cmd)
      CMD_RESERVE: begin
        producer_we = 1'b1;
        producer_new.reserved = reserved_more;
      end

      CMD_PLACE: begin
        producer_we = 1'b1;
        if (placed_e) begin
          producer_new.open     = open_e;
          producer_new.free     = free_less;
          producer_new.reserved = reserved_less;
          if (producer_e.open == 3'd0) producer_new.deadline = deadline_new;
        end
      end

      CMD_SCAN_RING: begin
        producer_we = 1'b1;
        producer_new.pending = producer_e.pending || arm_e;
      end

      CMD_HEAD: begin
        producer_we = !head_bad;
        producer_new.free = free_head_write;
      end

      CMD_SIZE: begin
        producer_we = 1'b1;
        producer_new = '0;
        producer_new.size_log2 = size_new;
        producer_new.free      = size_entries_new;
      end

      default: ;
    endcase

    if (pending_e && open_e == 3'd0) producer_new.pending = 1'b0;

    if (full_e && !rst) begin
      close_line = 1'b1;
    end else if (pad_e) begin
      close_line = 1'b1;
      line_count = 4'(open_e);
      producer_new.free = free_pad;
    end else begin
      expiry_held = arm_e && live_cmd == CMD_SCAN_RING;
    end

    if (close_line) begin
      producer_new.tail    = tail_next;
      producer_new.open    = 3'd0;
      producer_new.pending = 1'b0;
    end
  end

  // a reservation arriving now is one more to leave room for
  wire room_we    = room_cmd_e && !rst;
  wire enabled_e  = cmd_e == CMD_SIZE ? size_new != 4'd0 : producer_e.size_log2 != 4'd0;
  wire room_at0   = at_least(avail_e, bound_e);
  wire room_at1   = at_least(avail_e, bound_e + 5'd1);
  wire room_at2   = at_least(avail_e, bound_e + 5'd2);
  wire room_value       = enabled_e && (arriving ? room_at1 : room_at0);
  wire room_spare_value = enabled_e && (arriving ? room_at2 : room_at1);

  // evaluate the interrupt row
  irq_state_t irq_new;
  logic       irq_fire;

  always_comb begin
    irq_new = irq_e;
    if (accept_e) begin
      irq_new.accepted_tail = arg_e[15:0];
      irq_new.unannounced   = unannounced_accept;
      if (was_clear) irq_new.irq_deadline = irq_deadline_new;
    end
    irq_fire = !rst && !irq_held &&
               (accept_e ? count_accept || (was_clear ? irq_time_zero : irq_expired)
                         : scan_irq_e && pending_scan && (count_scan || irq_expired));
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

  always_ff @(posedge clk)
    if (row_we) ring_mem[row_waddr] <= row_wdata;

  // Return a token that did not pad. A pad command that lacks free slots blocks the ring's
  // search entry until a placement or a head write, while one held by a reservation is found
  // again on the next pass.
  wire pad_blocked = token_e && live_cmd == CMD_SCAN_RING && pending_e && open_e != 3'd0 && !pad_room_e;
  logic pad_return_out = 1'b0;

  always_ff @(posedge clk)
    pad_return_out <= token_e && live_cmd == CMD_SCAN_RING && !pad_e;

  assign pad_return = pad_return_out;

  // deadline copies for the search, written a cycle after the ring record
  typedef struct packed {
    logic        armed;
    logic        flagged;     // pending expiry, or interrupt due
    logic [15:0] deadline;
  } deadline_t;

  wire       timer_we = live_cmd == CMD_PLACE || live_cmd == CMD_SCAN_RING || live_cmd == CMD_SIZE;
  wire       irq_we   = live_cmd == CMD_ACCEPT || live_cmd == CMD_SCAN_IRQ || live_cmd == CMD_CLEAR_IRQ;
  wire [2:0] open_after = close_line ? 3'd0 : producer_new.open;
  wire       irq_due_e  = accept_e ? count_accept || (was_clear ? irq_time_zero : irq_expired)
                                   : count_scan || irq_expired;
  deadline_t timer_wdata = '0, irq_wdata = '0;
  logic      timer_write = 1'b0, irq_write = 1'b0;
  logic [RING_BITS-1:0] copy_ring = '0;
  logic      copy_pad = 1'b0, copy_irq = 1'b0;

  always_ff @(posedge clk) begin
    timer_write          <= timer_we;
    irq_write            <= irq_we;
    copy_ring            <= ring_e;
    copy_pad             <= token_e && live_cmd == CMD_SCAN_RING;
    copy_irq             <= live_cmd == CMD_SCAN_IRQ;
    timer_wdata.armed    <= open_after != 3'd0 && !pad_blocked;
    timer_wdata.flagged  <= producer_new.pending;
    timer_wdata.deadline <= producer_new.deadline;
    irq_wdata.armed      <= live_cmd != CMD_CLEAR_IRQ && irq_new.unannounced != 16'd0;
    irq_wdata.flagged    <= irq_due_e;
    irq_wdata.deadline   <= irq_new.irq_deadline;
  end

  // Search four rings a cycle, 32 cycles a pass, from LUT copies of the deadlines, and keep
  // what it finds in flags until the ring is served. A copy written while its read is in the
  // search pipeline drops that read's hit, and a copy written by the ring's pad or interrupt
  // command, or with no open line or no unannounced completion, clears the ring's flag, so a
  // served ring is not flagged again from its old copy.
  logic [4:0]       search_group = '0;
  logic [4:0]       search_group_d = '0;
  logic [4:0]       search_group_h = '0;
  logic [3:0]       timer_hit = '0;
  logic [3:0]       irq_hit = '0;
  logic [3:0]       timer_keep;
  logic [3:0]       irq_keep;
  logic [RINGS-1:0] timer_found = '0;
  logic [RINGS-1:0] irq_found = '0;

  wire [4:0] copy_group = copy_ring[RING_BITS-1:2];

  for (genvar b = 0; b < 4; b++) begin : g_search
    deadline_t timer_copy [GROUPS];
    deadline_t irq_copy [GROUPS];
    deadline_t timer_read = '0;
    deadline_t irq_read = '0;
    logic      timer_race = 1'b0;
    logic      irq_race = 1'b0;

    wire timer_bank = timer_write && copy_ring[1:0] == 2'(b);
    wire irq_bank   = irq_write && copy_ring[1:0] == 2'(b);

    initial
      for (int i = 0; i < GROUPS; i++) begin
        timer_copy[i] = '0;
        irq_copy[i]   = '0;
      end

    always_ff @(posedge clk) begin
      if (timer_bank) timer_copy[copy_group] <= timer_wdata;
      if (irq_bank) irq_copy[copy_group] <= irq_wdata;
      timer_read <= timer_copy[search_group];
      irq_read   <= irq_copy[search_group];
      timer_race <= timer_bank && copy_group == search_group;
      irq_race   <= irq_bank && copy_group == search_group;
    end

    // compare with the tick count, the deadlines lie within 2^15 ticks
    always_ff @(posedge clk) begin
      timer_hit[b] <= timer_read.armed && (timer_read.flagged || (now - timer_read.deadline) < 16'h8000)
                      && !timer_race && !(timer_bank && copy_group == search_group_d);
      irq_hit[b]   <= irq_read.armed && (irq_read.flagged || (now - irq_read.deadline) < 16'h8000)
                      && !irq_race && !(irq_bank && copy_group == search_group_d);
    end

    assign timer_keep[b] = timer_hit[b] && !(timer_bank && copy_group == search_group_h);
    assign irq_keep[b]   = irq_hit[b] && !(irq_bank && copy_group == search_group_h);
  end

  always_ff @(posedge clk) begin
    search_group   <= search_group + 1'b1;
    search_group_d <= search_group;
    search_group_h <= search_group_d;
  end

  // Serve the found rings in turn: the service pointer takes the next flagged ring after the
  // last one served, and stays there until that ring's command starts, so every flagged ring is
  // served once before any ring is served again. The command writes the ring's copy a few
  // cycles later, well before the pointer can come round to the ring again. The flags of the pointer's
  // group and of the next group are copied into registers, and the copy is not used in the
  // cycle after a pick, because the pick's own clear has not reached it yet.
  logic [4:0]           pad_group = '0;
  logic [4:0]           irq_group = '0;
  logic [4:0]           pad_group_up = 5'd1;
  logic [4:0]           irq_group_up = 5'd1;
  logic [1:0]           pad_start = '0;
  logic [1:0]           irq_start = '0;
  logic [3:0]           pad_flags_here = '0;
  logic [3:0]           pad_flags_up = '0;
  logic [3:0]           irq_flags_here = '0;
  logic [3:0]           irq_flags_up = '0;
  logic                 pad_moved = 1'b0;
  logic                 irq_moved = 1'b0;
  logic                 pad_fresh = 1'b0;
  logic                 irq_fresh = 1'b0;
  logic                 timer_off = 1'b0;
  logic                 pad_candidate = 1'b0;
  logic [RING_BITS-1:0] pad_candidate_ring = '0;
  logic                 pad_asked = 1'b0;
  logic                 pad_retry = 1'b0;
  logic [RING_BITS-1:0] pad_retry_ring = '0;
  logic [1:0]           pad_retry_tries = '0;

  // A pad command held by a packet or reservation of its own ring gives its token back, and the
  // ring is tried again before the pointer moves on, so it keeps its turn. A ring held three
  // times in a row waits for the next pass instead, so a hold that lasts cannot stop the pointer.
  wire pad_held  = token_e && live_cmd == CMD_SCAN_RING && pending_e && open_e != 3'd0 && pad_room_e && !pad_e;
  wire held_same = pad_retry_ring == ring_e;

  function automatic logic [1:0] lowest(input logic [2:0] flags);
    if (flags[0])      return 2'd0;
    else if (flags[1]) return 2'd1;
    else if (flags[2]) return 2'd2;
    else               return 2'd3;
  endfunction

  // flags at or after the pointer
  wire [3:0] pad_flags = pad_moved ? pad_flags_up : pad_flags_here;
  wire [3:0] irq_flags = irq_moved ? irq_flags_up : irq_flags_here;
  wire [3:0] pad_live  = pad_flags & (4'hF << pad_start);
  wire [3:0] irq_live  = irq_flags & (4'hF << irq_start);
  wire [1:0] pad_first = lowest(pad_live[2:0]);
  wire [1:0] irq_first = lowest(irq_live[2:0]);

  // one ring at a time, from its pick until its command starts
  wire pad_idle    = !pad_candidate && !pad_token;
  wire irq_idle    = !irq_candidate;

  wire retry_pick  = pad_retry && pad_idle && !timer_off;
  wire pad_pick    = pad_fresh && pad_idle && !pad_retry && pad_live != 4'd0 && !timer_off;
  wire pad_advance = pad_fresh && pad_idle && !pad_retry && (pad_live == 4'd0 || timer_off) ||
                     pad_pick && pad_first == 2'd3;
  wire irq_pick    = irq_fresh && irq_idle && irq_live != 4'd0;
  wire irq_advance = irq_fresh && irq_idle && irq_live == 4'd0 || irq_pick && irq_first == 2'd3;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pad_pick && pad_first == 2'(b)) timer_found[{pad_group, 2'(b)}] <= 1'b0;
      if (pad_fresh && timer_off) timer_found[{pad_group, 2'(b)}] <= 1'b0;
      if (irq_pick && irq_first == 2'(b)) irq_found[{irq_group, 2'(b)}] <= 1'b0;
      if (timer_keep[b]) timer_found[{search_group_h, 2'(b)}] <= 1'b1;
      if (irq_keep[b])   irq_found[{search_group_h, 2'(b)}] <= 1'b1;
    end
    if (timer_write && (copy_pad || !timer_wdata.armed)) timer_found[copy_ring] <= 1'b0;
    if (irq_write && (copy_irq || !irq_wdata.armed)) irq_found[copy_ring] <= 1'b0;

    timer_off <= ring_timer == 16'd0;

    // Move the pointer, and copy the flags of both groups that it can point at next.
    if (pad_advance) begin
      pad_group    <= pad_group + 1'b1;
      pad_group_up <= pad_group_up + 1'b1;
    end
    if (irq_advance) begin
      irq_group    <= irq_group + 1'b1;
      irq_group_up <= irq_group_up + 1'b1;
    end
    if (pad_advance)   pad_start <= 2'd0;
    else if (pad_pick) pad_start <= pad_first + 2'd1;
    if (irq_advance)   irq_start <= 2'd0;
    else if (irq_pick) irq_start <= irq_first + 2'd1;
    pad_flags_here <= timer_found[{pad_group, 2'b00} +: 4];
    pad_flags_up   <= timer_found[{pad_group_up, 2'b00} +: 4];
    irq_flags_here <= irq_found[{irq_group, 2'b00} +: 4];
    irq_flags_up   <= irq_found[{irq_group_up, 2'b00} +: 4];
    pad_moved      <= pad_advance;
    irq_moved      <= irq_advance;
    pad_fresh      <= !pad_pick;
    irq_fresh      <= !irq_pick;

    if (rst || timer_off) begin
      pad_retry       <= 1'b0;
      pad_retry_tries <= 2'd0;
    end else if (pad_held && (!pad_retry || retry_pick) && !(held_same && pad_retry_tries == 2'd3)) begin
      pad_retry       <= 1'b1;
      pad_retry_ring  <= ring_e;
      pad_retry_tries <= held_same ? pad_retry_tries + 2'd1 : 2'd1;
    end else begin
      if (retry_pick) pad_retry <= 1'b0;
      if (token_e && live_cmd == CMD_SCAN_RING) pad_retry_tries <= 2'd0;
    end

    // Ask the bucket for a token for the candidate, and hold the grant until the pad starts.
    if (retry_pick) begin
      pad_candidate      <= 1'b1;
      pad_candidate_ring <= pad_retry_ring;
    end else if (pad_pick) begin
      pad_candidate      <= 1'b1;
      pad_candidate_ring <= {pad_group, pad_first};
    end
    pad_asked <= pad_candidate && !pad_token && !pad_grant && !rst;
    if (pad_grant) begin
      pad_candidate <= 1'b0;
      pad_token     <= 1'b1;
      pad_ring      <= pad_candidate_ring;
    end else if (take_pad) begin
      pad_token <= 1'b0;
    end

    if (irq_pick) begin
      irq_candidate <= 1'b1;
      irq_ring      <= {irq_group, irq_first};
    end else if (take_irq) begin
      irq_candidate <= 1'b0;
    end
  end

  assign pad_request = pad_asked;

  // a placement pops its event whether it lands or is discarded, decided a stage early
  assign wait_pop = pop_e && !rst;

  // The first completion of an empty line takes the buffer at the head of the free list.
  wire                   allocate   = allocate_e && !rst;
  wire [BUFFER_BITS-1:0] buffer_use = allocate ? free_head : buffer_e;
  wire [2:0]             slot_use   = wide ? {producer_e.open[1:0], 1'b0} : producer_e.open;

  always_ff @(posedge clk)
    if (allocate) ring_buffer[ring_e] <= free_head;

  // Write the entry in the cycle after the placement and a 16-byte entry's hash in the cycle
  // after that. The next placement is at least five cycles later, so the two never meet.
  logic                   pool_we = 1'b0;
  logic [10:0]            pool_waddr = '0;
  logic [ENTRY_BITS-1:0]  pool_wdata = '0;
  logic                   hash_due = 1'b0;
  logic [HASH_BITS-1:0]   hash_data = '0;

  always_ff @(posedge clk) begin
    if (placed) begin
      pool_we    <= 1'b1;
      pool_waddr <= {buffer_use, slot_use};
      pool_wdata <= arg_e;
      hash_due   <= wide;
      hash_data  <= head.hash;
    end else begin
      pool_we    <= hash_due;
      pool_waddr <= pool_waddr | 11'd1;
      pool_wdata <= ENTRY_BITS'(hash_data);
      hash_due   <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (pool_we) pool[pool_waddr] <= pool_wdata;

  // A closed line joins the queue of closed lines in the command that closes it. A size write
  // over an open line queues the buffer with size 0, so the reader returns it unsent.
  logic    closed_push = 1'b0;
  closed_t closed_data = '0;

  always_ff @(posedge clk) begin
    closed_push <= close_line || (live_cmd == CMD_SIZE && producer_e.open != 3'd0);
    closed_data.buffer    <= close_line ? buffer_use : buffer_e;
    closed_data.ring      <= ring_e;
    closed_data.start     <= producer_e.tail[15:2];
    closed_data.size_log2 <= close_line ? producer_e.size_log2 : 4'd0;
    closed_data.last      <= 3'(line_count - 4'd1);
  end

  logic [7:0] closed_rd = '0;
  logic [7:0] closed_wr = '0;
  logic [7:0] closed_count = '0;
  closed_t    closed_out = '0;
  logic       closed_out_valid = 1'b0;
  closed_t    closed_head = '0;
  logic       closed_valid = 1'b0;
  logic       closed_pop;

  wire [7:0] closed_rd_next = closed_pop ? closed_rd + 1'b1 : closed_rd;

  always_ff @(posedge clk) begin
    if (closed_push) closed_mem[closed_wr] <= closed_data;
    closed_out <= closed_mem[closed_rd_next];
  end

  always_ff @(posedge clk) begin
    if (closed_push) closed_wr <= closed_wr + 1'b1;
    closed_rd    <= closed_rd_next;
    closed_count <= closed_count + 8'(closed_push) - 8'(closed_pop);
    closed_out_valid <= closed_count != 8'(closed_pop);
  end

  // copy the head out of the EBR before the reader works with it
  always_ff @(posedge clk) begin
    closed_head  <= closed_out;
    closed_valid <= closed_out_valid && !closed_pop;
  end

  // free list, refilled by the reader, with its head copied out of the EBR
  logic                   free_push = 1'b0;
  logic [BUFFER_BITS-1:0] free_push_buffer = '0;

  wire [7:0] free_rd_next = allocate ? free_rd + 1'b1 : free_rd;

  wire free_return = free_push && !rst;

  always_ff @(posedge clk) begin
    if (free_return) free_mem[free_wr] <= free_push_buffer;
    free_out <= free_mem[free_rd_next];
  end

  always_ff @(posedge clk) begin
    if (free_return) free_wr <= free_wr + 1'b1;
    free_rd    <= free_rd_next;
    free_count <= free_count + 8'(free_return) - 8'(allocate);
    free_out_valid <= free_count != 8'(allocate);
    free_head      <= free_out;
    free_valid     <= free_out_valid && !allocate;
  end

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

  // line reader, takes closed lines in order and copies each one's eight slots into a line slot
  logic [1:0]                slot_full = '0;
  logic [1:0]                slot_addressed = '0;
  logic [BUFFER_BITS-1:0]    slot_buffer [2];
  logic [RING_BITS-1:0]      slot_ring [2];
  logic [15:0]               slot_tail [2];
  logic [3:0]                slot_count [2];
  logic [LINE_ADDR_BITS-1:0] slot_addr [2];
  logic [ENTRY_BITS-1:0]     line_buffer [16];

  initial begin
    for (int i = 0; i < 2; i++) begin
      slot_buffer[i] = '0;
      slot_ring[i]   = '0;
      slot_tail[i]   = '0;
      slot_count[i]  = '0;
      slot_addr[i]   = '0;
    end
    for (int i = 0; i < 16; i++) line_buffer[i] = '0;
  end

  logic                      fetching = 1'b0;
  logic                      fetch_ptr = 1'b0;
  logic [BUFFER_BITS-1:0]    fetch_buffer = '0;
  logic [3:0]                fetch_index = '0;
  logic                      fetch_valid = 1'b0;
  logic [3:0]                fetch_at = '0;
  logic [ENTRY_BITS-1:0]     fetch_data = '0;
  logic                      copy_valid = 1'b0;
  logic [3:0]                copy_at = '0;
  logic [ENTRY_BITS-1:0]     copy_data = '0;

  logic                      sending = 1'b0;
  logic                      send_ptr = 1'b0;
  logic                      line_sent = 1'b0;
  logic [3:0]                send_index = '0;

  wire send_fire = cl_valid && cl_ready;
  wire send_done = send_fire && send_index == 4'd8;
  logic                      send_room = 1'b1;

  wire reader_take = !fetching && !slot_full[fetch_ptr] && !line_busy && closed_valid && !rst;
  wire take_unsent = reader_take && closed_head.size_log2 == 4'd0;
  wire take_sent   = reader_take && closed_head.size_log2 != 4'd0;
  assign closed_pop = reader_take;

  // line index in the ring, counted in fours of entries and then halved for 8-byte entries
  wire [15:0] closed_tail  = {closed_head.start, 2'b00};
  wire [3:0]  closed_shift = closed_head.size_log2 - 4'd2;
  wire [12:0] closed_mask  = 13'((14'd1 << closed_shift) - 14'd1);
  wire [12:0] closed_fours = closed_head.start[12:0] & closed_mask;

  always_ff @(posedge clk) begin
    if (!rst) begin
      fetch_data  <= pool[{fetch_buffer, fetch_index[2:0]}];
      fetch_at    <= {fetch_ptr, fetch_index[2:0]};
      fetch_valid <= fetching && !fetch_index[3];
      copy_data   <= fetch_data;
      copy_at     <= fetch_at;
      copy_valid  <= fetch_valid;
      if (copy_valid) line_buffer[copy_at] <= copy_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (take_sent) begin
        fetching     <= 1'b1;
        fetch_index  <= '0;
        fetch_buffer <= closed_head.buffer;
        slot_buffer[fetch_ptr]    <= closed_head.buffer;
        slot_ring[fetch_ptr]      <= closed_head.ring;
        slot_tail[fetch_ptr]      <= closed_tail + 16'(line_size);
        slot_count[fetch_ptr]     <= 4'(closed_head.last) + 4'd1;
        slot_addressed[fetch_ptr] <= 1'b0;
        line_wanted  <= 1'b1;
        line_busy    <= 1'b1;
        line_slot    <= fetch_ptr;
        line_ring    <= closed_head.ring;
        line_index   <= wide ? closed_fours : {1'b0, closed_fours[12:1]};
      end else if (fetching) begin
        if (!fetch_index[3]) fetch_index <= fetch_index + 1'b1;
        if (fetch_index[3] && !fetch_valid && !copy_valid) begin
          fetching <= 1'b0;
          slot_full[fetch_ptr] <= 1'b1;
          fetch_ptr <= !fetch_ptr;
        end
      end
      if (take_line) line_wanted <= 1'b0;
      if (live_cmd == CMD_LINE) begin
        line_busy <= 1'b0;
        slot_addressed[line_slot] <= 1'b1;
        slot_addr[line_slot]      <= line_addr;
      end
      if (send_done) slot_full[send_ptr] <= 1'b0;
    end
  end

  // Judge the limit of lines waiting for acceptance from registers, counting the line being sent
  // and the one whose record is still on its way to the queue.
  always_ff @(posedge clk)
    send_room <= written_count + 6'(line_sent) + 6'(sending) < 6'(WRITTEN_LIMIT);

  // frame sender, from the line slots in turn
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (!sending && slot_full[send_ptr] && slot_addressed[send_ptr] && send_room) begin
        sending    <= 1'b1;
        send_index <= '0;
      end else if (send_fire) begin
        send_index <= send_index + 1'b1;
      end
      if (send_done) begin
        sending  <= 1'b0;
        send_ptr <= !send_ptr;
      end
    end
  end

  // word j of a line is slot j - 1, and with 16-byte entries the odd slots hold the hashes
  wire [2:0]            send_slot   = send_index[2:0] - 3'd1;
  wire [ENTRY_BITS-1:0] send_entry  = line_buffer[{send_ptr, send_slot}];
  wire [2:0]            send_number = wide ? {1'b0, send_slot[2:1]} : send_slot;
  wire                  send_hash   = wide && send_slot[0];

  assign cl_valid = sending && !rst;
  assign cl_last  = send_index == 4'd8;
  always_comb begin
    if (send_index == 4'd0)
      cl_word = line_header(FRAME_CPL, slot_addr[send_ptr], 7'd64, {3'd0, 1'(PORT), slot_ring[send_ptr]});
    else if (4'(send_number) >= slot_count[send_ptr])
      cl_word = 64'd0;
    else if (send_hash)
      cl_word = completion_hash_word(send_entry[HASH_BITS-1:0]);
    else
      cl_word = {1'b1, 21'd0, send_entry};
  end

  // Return the buffer and record the sent line a cycle after the last word, to keep the
  // egress ready off these counters. Both steps hold through a reset that begins in that
  // cycle and take effect after it, so no counter moves while the reset lasts.
  logic                 sent_full = 1'b0;
  logic [RING_BITS-1:0] sent_ring = '0;
  logic [15:0]          sent_tail = '0;
  logic [3:0]           sent_count = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      line_sent        <= send_done;
      free_push        <= send_done || take_unsent;
      free_push_buffer <= take_unsent ? closed_head.buffer : slot_buffer[send_ptr];
    end
    if (send_done) begin
      sent_full  <= slot_count[send_ptr] == line_size;
      sent_ring  <= slot_ring[send_ptr];
      sent_tail  <= slot_tail[send_ptr];
      sent_count <= slot_count[send_ptr];
    end
  end

  // lines sent and waiting for acceptance
  wire [4:0] written_after = written_rd + 5'd1;
  wire       written_push  = line_sent && !rst;

  always_ff @(posedge clk) begin
    if (written_push) begin
      written_ring[written_wr]    <= sent_ring;
      written_tail[written_wr]    <= sent_tail;
      written_entries[written_wr] <= sent_count;
    end
    if (written_push) written_wr <= written_wr + 1'b1;
    if (written_pop) begin
      written_rd  <= written_after;
      written_seq <= written_seq + 1'b1;
    end
    written_count <= written_count + 6'(written_push) - 6'(written_pop);
  end

  always_ff @(posedge clk) begin
    if (written_pop && written_count != 6'd1) begin
      written_head_ring    <= written_ring[written_after];
      written_head_tail    <= written_tail[written_after];
      written_head_entries <= written_entries[written_after];
    end else if (written_pop || written_count == 6'd0) begin
      written_head_ring    <= sent_ring;
      written_head_tail    <= sent_tail;
      written_head_entries <= sent_count;
    end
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

  // state that the size switch checks
  logic [7:0]  enabled_rings = '0;
  logic [15:0] unplaced = '0;

  always_ff @(posedge clk) begin
    if (live_cmd == CMD_SIZE)
      enabled_rings <= enabled_rings + 8'(size_new != 4'd0) - 8'(producer_e.size_log2 != 4'd0);
    if (reserve_push && !(placed || discarded))
      unplaced <= unplaced + 1'b1;
    else if (!reserve_push && (placed || discarded) && unplaced != 16'd0)
      unplaced <= unplaced - 1'b1;
  end

  // The switch is judged after every table write taken before it has run, so that the
  // ring enables it sees are the ones already acknowledged.
  logic switch_pending = 1'b0;
  logic switch_wide = 1'b0;
  logic size_set_pending = 1'b0;
  logic size_set_wide = 1'b0;
  logic size_set_refused = 1'b0;

  wire switch_judge   = switch_pending && !rst && write_count == 3'd0 && !size_in_flight;
  wire size_set_judge = size_set_pending && !rst && write_count == 3'd0 && !size_in_flight;
  wire port_idle    = enabled_rings == 8'd0 && room == '0 && !admission_holding && reserve_count == 3'd0 &&
                      unplaced == 16'd0 && wait_count == 10'd0 && free_count == 8'(BUFFERS) &&
                      closed_count == 8'd0 && !fetching && slot_full == '0 && !line_busy &&
                      written_count == 6'd0;

  always_ff @(posedge clk) begin
    if (pb_switch) begin
      switch_pending <= 1'b1;
      switch_wide    <= pb_wdata[0];
    end else if (switch_judge) begin
      switch_pending <= 1'b0;
    end

    // Apply a size from table 0 only on an idle port, as the switch does. It repeats the size in
    // force except after a control reset that cut off a switch between the two ports.
    if (pb_global && pb_addr[15:0] == GLOBAL_CPL_SIZE) begin
      size_set_pending <= 1'b1;
      size_set_wide    <= pb_wdata[0];
    end else if (size_set_judge) begin
      size_set_pending <= 1'b0;
    end
    size_set_refused <= size_set_judge && size_set_wide != wide && !port_idle;
    if (size_set_judge && port_idle)  wide <= size_set_wide;
    else if (switch_judge && port_idle) wide <= switch_wide;
  end

  assign wide_out = wide;

  // port bus answers, read data or the switch verdict (1 refused)
  logic        read_answer = 1'b0;
  logic [63:0] read_data = '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      read_answer <= live_cmd == CMD_READ || switch_judge;
      if (switch_judge) begin
        read_data <= {63'd0, !port_idle};
      end else begin
        case (arg_e[1:0])
          2'd0:    read_data <= {22'd0, base_e};
          2'd1:    read_data <= {60'd0, producer_e.size_log2};
          2'd2:    read_data <= {48'd0, head_value};
          default: read_data <= {48'd0, producer_e.tail};
        endcase
      end
    end
  end

  assign pr_valid = read_answer && !rst;
  assign pr_rdata = read_data;

  // port statistics
  logic [31:0] stat [8];

  initial
    for (int i = 0; i < 8; i++) stat[i] = '0;
  wire [7:0] stat_step = {reserve_lost || write_lost || read_overrun || size_set_refused,
                          discarded,
                          expiry_held,
                          irq_fire,
                          line_sent && !sent_full,
                          line_sent && sent_full,
                          written_pop,
                          placed};

  // A step is registered before its counter takes it, and the statistic shows the counter plus
  // the registered step, so that it reads exactly as a counter that took the step at once: it
  // moves in the cycle after its event and never while a reset lasts. No counter enable hangs
  // on the evaluate stage's decisions.
  logic [7:0] stat_step_q = '0;

  always_ff @(posedge clk) begin
    stat_step_q <= rst ? 8'd0 : stat_step;
    for (int i = 0; i < 8; i++)
      if (stat_step_q[i]) stat[i] <= stat[i] + 1'b1;
  end

  always_comb
    for (int i = 0; i < 8; i++) stats[32*i +: 32] = stat[i] + 32'(stat_step_q[i]);
endmodule
