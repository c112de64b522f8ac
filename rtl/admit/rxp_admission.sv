// Queue admission, page slots and flush timers

module rxp_admission
  import rxp_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // committed packets
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [QUEUE_BITS-1:0]   desc_queue,
  input  logic [LENGTH_BITS-1:0]  desc_length,
  input  logic [HASH_BITS-1:0]    desc_hash,

  // page posts
  input  logic                    post_valid,
  output logic                    post_ready,
  input  logic [QUEUE_BITS-1:0]   post_queue,
  input  logic [PFN_BITS-1:0]     post_pfn,

  // packer operations
  output logic                    pkt_op_valid,
  input  logic                    pkt_op_ready,
  output packer_op_t              pkt_op,
  output logic                    flush_op_valid,
  input  logic                    flush_op_ready,
  output packer_op_t              flush_op,
  input  logic                    busy_valid,
  input  logic [QUEUE_BITS-1:0]   busy_queue,
  input  logic                    done_valid,
  input  logic [QUEUE_BITS-1:0]   done_queue,

  // completion ring room
  input  logic [RINGS-1:0]        ring_room,
  output logic                    reserve_valid,
  output logic [RING_BITS-1:0]    reserve_ring,
  output logic                    admission_holding,
  output logic [3:0]              hold_valid,
  output logic [3:0][RING_BITS-1:0] hold_ring,

  // page-slot releases
  output logic                    release_valid,
  input  logic                    release_ready,
  output logic [63:0]             release_word,

  // port bus
  input  logic                    pb_valid,
  input  logic                    pb_write,
  input  logic [19:0]             pb_addr,
  input  logic [63:0]             pb_wdata,
  output logic                    pr_valid,
  output logic [63:0]             pr_rdata,
  output logic                    page_held,
  output logic [8*32-1:0]         stats
);
  localparam int INFLIGHT = 4;
  localparam int REQUESTS = 8;

  typedef enum logic [2:0] {
    CMD_NONE,
    CMD_DESC,
    CMD_FLUSH,
    CMD_POST
  } command_e;

  typedef struct packed {
    logic                next_valid;
    logic                cur_valid;
    logic [15:0]         position;
    logic [PFN_BITS-1:0] next_pfn;
    logic [PFN_BITS-1:0] cur_pfn;
  } slots_t;

  typedef struct packed {
    logic [1:0]           timer_sel;
    logic [RING_BITS-1:0] ring;
    logic                 enable;
  } config_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           timer_sel;
    logic [STAMP_BITS-1:0] stamp;
  } timer_t;

  // global settings, written on the port bus
  logic [4:0]            page_log2 = 5'd12;
  logic [STAMP_BITS-1:0] timeout [4];
  logic [STAMP_BITS-1:0] lead = '0;
  logic [STAMP_BITS-1:0] threshold [4];

  initial
    for (int s = 0; s < 4; s++) begin
      timeout[s]   = '1;
      threshold[s] = '1;
    end

  wire        pb_global = pb_valid && pb_write && pb_addr[19:16] == TABLE_GLOBAL && !rst;
  wire [15:0] pb_index  = pb_addr[15:0];

  function automatic logic [STAMP_BITS-1:0] clamp_ticks(input logic [63:0] value);
    return (value > 64'(2**STAMP_BITS - 1)) ? '1 : value[STAMP_BITS-1:0];
  endfunction

  // Apply new timeouts only together with the lead, which a commit sends last. A timeout that
  // arrived alone would pair with the old lead and could lower a threshold for a few cycles.
  logic lead_written = 1'b0;

  always_ff @(posedge clk) begin
    if (pb_global) begin
      if (pb_index == GLOBAL_PAGE_SIZE)
        page_log2 <= (pb_wdata[4:0] < 5'd12) ? 5'd12 : (pb_wdata[4:0] > 5'd16) ? 5'd16 : pb_wdata[4:0];
      for (int s = 0; s < 4; s++)
        if (pb_index == GLOBAL_TIMEOUT0 + 16'(s)) timeout[s] <= clamp_ticks(pb_wdata);
      if (pb_index == GLOBAL_LEAD) lead <= clamp_ticks(pb_wdata);
    end
    lead_written <= pb_global && pb_index == GLOBAL_LEAD;
    if (lead_written)
      for (int s = 0; s < 4; s++)
        threshold[s] <= (timeout[s] > lead) ? timeout[s] - lead : '0;
  end

  wire [16:0] page_size  = 17'd1 << page_log2;
  wire [10:0] page_lines = 11'(page_size >> 6);

  // timer tick of 15 cycles
  logic [3:0]            tick_count = '0;
  logic [STAMP_BITS-1:0] now = '0;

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

  // per-queue tables, kept through a packer-domain reset
  // A config read that meets a write of its row takes the bypass below, so
  // the table itself needs no collision logic.
  (* no_rw_check *) config_t config_mem [QUEUES];
  slots_t      slot_mem [QUEUES];
  logic [63:0] count_mem [QUEUES];
  logic [35:0] timer_low [QUEUES/4];
  logic [35:0] timer_high [QUEUES/4];

  initial begin
    for (int i = 0; i < QUEUES; i++) begin
      config_mem[i] = '0;
      slot_mem[i]   = '0;
      count_mem[i]  = '0;
    end
    for (int i = 0; i < QUEUES/4; i++) begin
      timer_low[i]  = '0;
      timer_high[i] = '0;
    end
  end

  // queue config writes go straight to the table
  wire                  config_we    = pb_valid && pb_write && pb_addr[19:16] == TABLE_QUEUE_CONFIG && !rst;
  wire [QUEUE_BITS-1:0] config_waddr = pb_addr[QUEUE_BITS-1:0];
  wire config_t         config_wdata = config_t'(pb_wdata[9:0]);

  always_ff @(posedge clk)
    if (config_we) config_mem[config_waddr] <= config_wdata;

  // port bus reads, one outstanding
  logic                  read_pending = 1'b0;
  logic [1:0]            read_table;
  logic [QUEUE_BITS-1:0] read_queue;
  logic                  read_overrun = 1'b0;

  wire pb_read_mine = pb_valid && !pb_write && !rst &&
                      (pb_addr[19:16] == TABLE_QUEUE_CONFIG || pb_addr[19:16] == TABLE_QUEUE_ACCEPT ||
                       pb_addr[19:16] == TABLE_QUEUE_DROP);

  // descriptor and post heads
  logic                   desc_held = 1'b0;
  logic [QUEUE_BITS-1:0]  desc_held_queue;
  logic [LENGTH_BITS-1:0] desc_held_length;
  logic [HASH_BITS-1:0]   desc_held_hash;
  logic [HASH_BITS-1:0]   hash_started;
  logic                   post_held = 1'b0;
  logic [QUEUE_BITS-1:0]  post_held_queue;
  logic [PFN_BITS-1:0]    post_held_pfn;

  assign desc_ready = !rst && !desc_held;
  assign post_ready = !rst && !post_held;

  // packet and drop ops between issue and done
  logic [QUEUE_BITS-1:0] flight_queue [INFLIGHT];
  logic                  flight_tail [INFLIGHT];
  logic                  flight_drop [INFLIGHT];
  logic [1:0]            flight_sel [INFLIGHT];
  logic [1:0]            flight_rd = '0;
  logic [1:0]            flight_wr = '0;
  logic [2:0]            flight_count = '0;
  logic [INFLIGHT-1:0]   flight_live = '0;
  logic                  flight_push, flight_pop;
  (* keep *) logic       accept;

  // match each entry in place, a live flag per entry saves the rotation from the read index
  function automatic logic in_flight(input logic [QUEUE_BITS-1:0] queue);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < INFLIGHT; i++)
      if (flight_live[i] && !flight_drop[i] && flight_queue[i] == queue)
        hit = 1'b1;
    return hit;
  endfunction

  // Hold flush requests from the scanner, one row of four queues an entry. A mask bit is
  // cleared when its queue is taken or cancelled, and the entry ends with its last bit.
  logic [7:0]                  request_row [REQUESTS];
  logic [3:0]                  request_mask [REQUESTS];
  logic [REQUESTS-1:0]         request_live = '0;
  logic [REQUESTS-1:0]         request_head = REQUESTS'(1);
  logic [$clog2(REQUESTS)-1:0] request_wr = '0;
  logic [$clog2(REQUESTS):0]   request_count = '0;

  // Keep each entry's mask summary in flops beside the mask (any bit, a single bit, the lowest
  // bit), written from the same next value, so the head's pop and load see no priority encoder.
  logic [REQUESTS-1:0] request_any = '0;
  logic [REQUESTS-1:0] request_single = '0;
  logic [1:0]          request_first [REQUESTS];

  initial
    for (int i = 0; i < REQUESTS; i++) begin
      request_row[i]   = '0;
      request_mask[i]  = '0;
      request_first[i] = '0;
    end

  function automatic logic [1:0] lowest_bit(input logic [3:0] mask);
    logic [1:0] index;
    index = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (mask[b]) index = 2'(b);
    return index;
  endfunction

  function automatic logic one_bit(input logic [3:0] mask);
    return mask != 4'b0 && (mask & (mask - 4'd1)) == 4'b0;
  endfunction

  // the read index is kept one-hot, so the head is an AND-OR of the entries
  logic       head_valid;
  logic       head_any;
  logic       head_single;
  logic [1:0] head_bit;
  logic [7:0] head_row;
  always_comb begin
    head_valid  = 1'b0;
    head_any    = 1'b0;
    head_single = 1'b0;
    head_bit    = '0;
    head_row    = '0;
    for (int i = 0; i < REQUESTS; i++)
      if (request_head[i]) begin
        head_valid  = head_valid | request_live[i];
        head_any    = head_any | request_any[i];
        head_single = head_single | request_single[i];
        head_bit    = head_bit | request_first[i];
        head_row    = head_row | request_row[i];
      end
  end
  wire [QUEUE_BITS-1:0] head_queue = {head_row, head_bit};

  // flush candidate and deferred flush, with their in-flight match registered
  logic                  cand_valid = 1'b0;
  logic [QUEUE_BITS-1:0] cand_queue;
  logic                  cand_flight = 1'b0;
  logic                  cand_fresh = 1'b0;
  logic                  defer_valid = 1'b0;
  logic [QUEUE_BITS-1:0] defer_queue;
  logic                  defer_flight = 1'b0;

  // The packer's busy queue is compared a cycle late, in flops. A queue that the packer
  // streams also has its op in flight from issue to done, and the flight match is exact, so a
  // busy flag one cycle stale can only hold a flush aside one cycle longer.
  logic cand_busy = 1'b0;
  logic defer_busy = 1'b0;
  logic cand_deferred = 1'b0;

  command_e              cmd_read = CMD_NONE;
  logic [QUEUE_BITS-1:0] queue_read = '0;

  // A queue keeps one flush request at most. Its request stays known from the scan until a
  // few cycles after its timer clear is written, because the scanner reads each row three
  // cycles before it pushes the row's requests.
  localparam int FLUSH_WINDOW = 16;
  localparam int CLEAR_WINDOW = 12;

  logic [QUEUE_BITS-1:0] flushing_queue = '0;
  logic [4:0]            flushing_count = '0;
  logic [QUEUE_BITS-1:0] clearing_queue = '0;
  logic [4:0]            clearing_count = '0;

  function automatic logic [3:0] bit_of(input logic [QUEUE_BITS-1:0] queue, input logic [7:0] row);
    return (queue[QUEUE_BITS-1:2] == row) ? 4'b1 << queue[1:0] : 4'b0;
  endfunction

  function automatic logic [3:0] waiting_in_row(input logic [7:0] row);
    logic [3:0] found;
    found = '0;
    for (int i = 0; i < REQUESTS; i++)
      if (request_live[i] && request_row[i] == row) found = found | request_mask[i];
    if (cand_valid)          found = found | bit_of(cand_queue, row);
    if (defer_valid)         found = found | bit_of(defer_queue, row);
    if (flushing_count != 0) found = found | bit_of(flushing_queue, row);
    if (cmd_read == CMD_FLUSH) found = found | bit_of(queue_read, row);
    return found;
  endfunction

  // sequencer, one command every five cycles (select, read, data, arithmetic, evaluate)
  command_e              cmd_data = CMD_NONE;
  command_e              cmd_calc = CMD_NONE;
  command_e              cmd_eval = CMD_NONE;
  logic [QUEUE_BITS-1:0] queue_data, queue_eval;
  logic [LENGTH_BITS-1:0] length_data, length_eval;
  logic [PFN_BITS-1:0]   pfn_data, pfn_eval;

  logic                  clear_pending = 1'b0;
  logic [QUEUE_BITS-1:0] clear_queue;

  logic [1:0] release_count = '0;
  logic       op_held_pkt = 1'b0;
  logic       op_held_flush = 1'b0;

  wire idle = cmd_read == CMD_NONE && cmd_data == CMD_NONE && cmd_calc == CMD_NONE && cmd_eval == CMD_NONE && !rst;
  wire may_change = idle && !clear_pending;

  wire defer_start = defer_valid && !defer_busy && !defer_flight;
  wire cand_start  = cand_valid && !cand_fresh && !cand_flight && !cand_busy;
  // The packer's flush ready arrives late, so every other term is worked out first and
  // the ready chooses between the flush and the other command in the last step.
  (* keep *) logic flush_could_start;
  assign flush_could_start = may_change && !op_held_flush && release_count != 2'd2 && (defer_start || cand_start);
  wire flush_start = flush_could_start && flush_op_ready;

  wire desc_blocked = op_held_flush && flush_op.queue == desc_held_queue;
  // a held descriptor waits while its queue has a flush on its way, checked a cycle early
  logic desc_flush = 1'b0;
  // a descriptor goes before a post, but a post waiting behind a descriptor goes next
  logic post_turn = 1'b0;

  wire desc_may_start = may_change && desc_held && !op_held_pkt &&
                    pkt_op_ready && flight_count != 3'(INFLIGHT) && release_count != 2'd2 &&
                    !desc_blocked && !desc_flush && !(post_held && post_turn);
  wire post_may_start = may_change && !desc_may_start && post_held;
  logic count_we;

  // port bus reads borrow the table read port in a cycle without a command in the read stage
  wire read_start = read_pending && cmd_read == CMD_NONE && !rst &&
                    !(count_we && queue_eval == read_queue);

  // pick the command without a flush, then let the flush override it
  (* keep *) command_e              other_cmd;
  (* keep *) logic [QUEUE_BITS-1:0] other_queue;
  (* keep *) logic [QUEUE_BITS-1:0] flush_queue;
  always_comb begin
    other_cmd   = CMD_NONE;
    other_queue = desc_held_queue;
    if (post_may_start) begin
      other_cmd   = CMD_POST;
      other_queue = post_held_queue;
    end else if (desc_may_start) begin
      other_cmd   = CMD_DESC;
      other_queue = desc_held_queue;
    end
  end
  assign flush_queue = defer_start ? defer_queue : cand_queue;

  command_e              cmd_start;
  logic [QUEUE_BITS-1:0] queue_start;
  assign cmd_start   = command_e'(flush_start ? CMD_FLUSH : other_cmd);
  assign queue_start = flush_start ? flush_queue : other_queue;

  // Drop the candidate of a queue with a packet in flight. That packet completes the
  // partial line, and its done event arms the timer again for the tail it leaves.
  wire take_cand = cmd_start == CMD_FLUSH && !defer_start;
  // A candidate waits one cycle after it is loaded, while its in-flight match is worked out
  // from the candidate register rather than from the request queue's head.
  wire drop_cand = cand_valid && !cand_fresh &&
                   (cand_flight || (cand_busy && defer_valid && cand_deferred));
  wire move_cand = cand_valid && !cand_fresh && !cand_flight && cand_busy && !defer_valid;
  wire cand_free = !cand_valid || drop_cand || move_cand;
  wire head_empty = head_valid && !head_any;
  wire cand_load  = cand_free && head_valid && !head_empty;
  wire head_pop   = head_empty || (cand_load && head_single);
  wire defer_take = cmd_start == CMD_FLUSH && defer_start;

  wire [QUEUE_BITS-1:0] cand_next  = cand_load ? head_queue : cand_queue;
  wire [QUEUE_BITS-1:0] defer_next = move_cand ? cand_queue : defer_queue;

  // match each queue against the packets in flight next cycle, then pick
  wire push_packet = flight_push && accept;
  wire cand_match  = in_flight(cand_queue) || (push_packet && queue_eval == cand_queue);
  wire defer_match = in_flight(defer_queue) || (push_packet && queue_eval == defer_queue);

  logic       scan_push;
  logic [7:0] scan_push_row;
  logic [3:0] scan_push_mask;

  // compare every pair of queues that the next candidate and deferred flush can hold, so that
  // the late load and move only select
  wire busy_head     = busy_valid && busy_queue == head_queue;
  wire busy_cand     = busy_valid && busy_queue == cand_queue;
  wire busy_defer    = busy_valid && busy_queue == defer_queue;
  wire head_is_cand  = head_queue == cand_queue;
  wire head_is_defer = head_queue == defer_queue;
  wire cand_is_defer = cand_queue == defer_queue;

  // count the requests for both outcomes of the pop, which is settled late
  wire [$clog2(REQUESTS):0] request_more = request_count + ($clog2(REQUESTS)+1)'(scan_push);
  wire [$clog2(REQUESTS):0] request_less = request_more - 1'b1;

  // a descriptor that consumes a tail also cancels any request for it that is still queued
  logic                  cancel = 1'b0;
  logic [QUEUE_BITS-1:0] cancel_queue = '0;

  // The same test as a waiting_in_row lookup, written as one hit a source, each a row compare
  // and a mask bit, so that the hits are ORed in a tree rather than in a chain of masks.
  function automatic logic flush_waiting(input logic [QUEUE_BITS-1:0] queue);
    logic [7:0]  row;
    logic [12:0] hit;
    row = queue[QUEUE_BITS-1:2];
    for (int i = 0; i < REQUESTS; i++)
      hit[i] = request_live[i] && request_row[i] == row && request_mask[i][queue[1:0]];
    hit[8]  = cand_valid && cand_queue == queue;
    hit[9]  = defer_valid && defer_queue == queue;
    hit[10] = flushing_count != 0 && flushing_queue == queue;
    hit[11] = cmd_read == CMD_FLUSH && queue_read == queue;
    hit[12] = scan_push && scan_push_row == row && scan_push_mask[queue[1:0]];
    return |hit;
  endfunction

  // check both the arriving and the held descriptor, and let the handshake choose last
  always_ff @(posedge clk) begin
    if (!rst) begin
      desc_flush <= (desc_valid && desc_ready) ? flush_waiting(desc_queue) : flush_waiting(desc_held_queue);

      // work out the mask with and without the head's load, and let cand_load select last
      for (int i = 0; i < REQUESTS; i++) begin
        logic [3:0] kept;
        logic [3:0] loaded;
        logic [3:0] pushed;
        kept = request_mask[i];
        if (cancel && request_row[i] == cancel_queue[QUEUE_BITS-1:2]) kept = kept & ~(4'b1 << cancel_queue[1:0]);
        loaded = kept & ~(4'b1 << request_first[i]);
        pushed = scan_push_mask &
                 ((cancel && scan_push_row == cancel_queue[QUEUE_BITS-1:2]) ? ~(4'b1 << cancel_queue[1:0]) : 4'b1111);
        if (scan_push && 4'(i) == 4'(request_wr)) begin
          request_row[i]    <= scan_push_row;
          request_mask[i]   <= pushed;
          request_any[i]    <= pushed != 4'b0;
          request_single[i] <= one_bit(pushed);
          request_first[i]  <= lowest_bit(pushed);
          request_live[i]   <= 1'b1;
        end else begin
          if (cand_load && request_head[i]) begin
            request_mask[i]   <= loaded;
            request_any[i]    <= loaded != 4'b0;
            request_single[i] <= one_bit(loaded);
            request_first[i]  <= lowest_bit(loaded);
          end else begin
            request_mask[i]   <= kept;
            request_any[i]    <= kept != 4'b0;
            request_single[i] <= one_bit(kept);
            request_first[i]  <= lowest_bit(kept);
          end
          if (head_pop && request_head[i]) request_live[i] <= 1'b0;
        end
      end
      if (cmd_read == CMD_FLUSH) begin
        flushing_queue <= queue_read;
        flushing_count <= 5'(FLUSH_WINDOW);
      end else if (flushing_count != 0) begin
        flushing_count <= flushing_count - 1'b1;
      end
      if (cancel) begin
        clearing_queue <= cancel_queue;
        clearing_count <= 5'(CLEAR_WINDOW);
      end else if (clearing_count != 0) begin
        clearing_count <= clearing_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      cand_queue   <= cand_next;
      defer_queue  <= defer_next;
      cand_fresh   <= cand_load;
      cand_flight  <= cand_match;
      defer_flight <= move_cand ? cand_match : defer_match;
      if (scan_push) request_wr <= request_wr + 1'b1;
      if (head_pop)  request_head <= {request_head[REQUESTS-2:0], request_head[REQUESTS-1]};
      request_count <= head_pop ? request_less : request_more;
      cand_busy     <= cand_load ? busy_head : busy_cand;
      defer_busy    <= move_cand ? busy_cand : busy_defer;
      case ({move_cand, cand_load})
        2'b11:   cand_deferred <= head_is_cand;
        2'b10:   cand_deferred <= 1'b1;
        2'b01:   cand_deferred <= head_is_defer;
        default: cand_deferred <= cand_is_defer;
      endcase

      cand_valid <= cand_load || (cand_valid && !cand_free && !take_cand);
      if (move_cand) begin
        defer_valid <= 1'b1;
      end else if (defer_take || (defer_valid && defer_flight)) begin
        defer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_start == CMD_DESC) post_turn <= 1'b1;
    else if (cmd_start == CMD_POST) post_turn <= 1'b0;

    // Keep the hash beside the one command in the pipeline. It loads whenever the held
    // descriptor may start, before the packer's flush ready settles whether it does: a
    // descriptor starts only with the pipeline empty, so no issued packet still needs the
    // value, and one that waits behind a flush loads the same hash again when it starts.
    if (desc_may_start) hash_started <= desc_held_hash;
    if (desc_valid && desc_ready) begin
      desc_held        <= 1'b1;
      desc_held_queue  <= desc_queue;
      desc_held_length <= desc_length;
      desc_held_hash   <= desc_hash;
    end else if (cmd_start == CMD_DESC) begin
      desc_held <= 1'b0;
    end
    if (post_valid && post_ready) begin
      post_held       <= 1'b1;
      post_held_queue <= post_queue;
      post_held_pfn   <= post_pfn;
    end else if (cmd_start == CMD_POST) begin
      post_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_overrun <= 1'b0;
    if (pb_read_mine) begin
      read_overrun <= read_pending && !read_start;
      read_pending <= 1'b1;
      read_table   <= pb_addr[17:16];
      read_queue   <= pb_addr[QUEUE_BITS-1:0];
    end else if (read_start) begin
      read_pending <= 1'b0;
    end
  end

  // select stage registers the command, so the table address comes from a flop
  logic [LENGTH_BITS-1:0] length_read;
  logic [PFN_BITS-1:0]    pfn_read;

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_read    <= cmd_start;
      queue_read  <= queue_start;
      length_read <= desc_held_length;
      pfn_read    <= post_held_pfn;
    end
  end

  // read stage
  config_t     config_rd;
  slots_t      slot_rd;
  logic [63:0] count_rd;
  logic        config_bypass;
  config_t     config_bypass_data;

  // hold the read data in reset, it belongs to the command in the data stage
  wire [QUEUE_BITS-1:0] table_addr = (cmd_read != CMD_NONE) ? queue_read : read_queue;

  always_ff @(posedge clk) begin
    if (!rst) begin
      config_rd          <= config_mem[table_addr];
      slot_rd            <= slot_mem[table_addr];
      count_rd           <= count_mem[table_addr];
      config_bypass      <= config_we && config_waddr == table_addr;
      config_bypass_data <= config_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_data    <= cmd_read;
      queue_data  <= queue_read;
      length_data <= length_read;
      pfn_data    <= pfn_read;
    end
  end

  // data stage
  logic [QUEUE_BITS-1:0]  queue_calc;
  logic [LENGTH_BITS-1:0] length_calc;
  logic [PFN_BITS-1:0]    pfn_calc;
  config_t                config_calc;
  slots_t                 slot_calc;
  logic [63:0]            count_calc;

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_calc    <= cmd_data;
      queue_calc  <= queue_data;
      length_calc <= length_data;
      pfn_calc    <= pfn_data;
      config_calc <= config_bypass ? config_bypass_data : config_rd;
      slot_calc   <= slot_rd;
      count_calc  <= count_rd;
    end
  end

  // arithmetic stage, every sum against a page size uses masks because the size is a power of two
  wire [16:0] calc_end  = {1'b0, slot_calc.position} + 17'(length_calc);
  wire [16:0] size_mask = page_size - 17'd1;
  wire [16:0] calc_flush_end = {1'b0, slot_calc.position[15:6] + 10'd1, 6'd0};

  config_t     config_ev;
  slots_t      slot_ev;
  logic [63:0] count_ev;
  logic        fits, covers, oversize, room, has_tail, flush_move;
  logic [15:0] packet_position;
  logic        packet_tail, split;
  logic [LINE_ADDR_BITS-1:0] cur_line, next_line;
  logic [10:0] lines_to_end;
  logic [15:0] flush_end;
  logic [31:0] accepted_next, dropped_next;

  always_ff @(posedge clk) begin
    if (!rst) begin
      cmd_eval    <= cmd_calc;
      queue_eval  <= queue_calc;
      length_eval <= length_calc;
      pfn_eval    <= pfn_calc;
      config_ev   <= config_calc;
      slot_ev     <= slot_calc;
      count_ev    <= count_calc;

      fits            <= (calc_end & ~size_mask) == 17'd0;
      covers          <= (calc_end & ~size_mask) == 17'd0 || calc_end == page_size;
      oversize        <= (calc_end & ~(size_mask | page_size)) != 17'd0;
      packet_position <= 16'(calc_end & size_mask);
      packet_tail     <= calc_end[5:0] != 6'd0;
      split           <= (calc_end & size_mask) != 17'd0 && (calc_end & ~size_mask) != 17'd0;
      room            <= ring_room[config_calc.ring];
      has_tail        <= slot_calc.position[5:0] != 6'd0;
      cur_line        <= {slot_calc.cur_pfn, 6'd0} + LINE_ADDR_BITS'(slot_calc.position[15:6]);
      next_line       <= {slot_calc.next_pfn, 6'd0};
      lines_to_end    <= page_lines - 11'(slot_calc.position[15:6]);
      flush_end       <= calc_flush_end[15:0];
      flush_move      <= calc_flush_end == page_size;
      accepted_next   <= count_calc[31:0] + 1'b1;
      dropped_next    <= count_calc[63:32] + 1'b1;
    end
  end

  // evaluate stage
  // Keep the size terms apart, so that the ring room bit, which comes from
  // the completion writer, meets a single LUT on its way to the decisions.
  (* keep *) logic accept_terms;
  assign accept_terms = !oversize && (covers || slot_ev.next_valid);
  assign accept    = config_ev.enable && slot_ev.cur_valid && accept_terms && room;
  wire packet_move = !fits;
  wire flush_live  = slot_ev.cur_valid && has_tail;

  logic   slot_we;
  slots_t slot_wdata;
  logic [63:0] count_wdata;
  logic   release_push;
  logic   pkt_issue, flush_issue, timer_clear;
  logic   post_taken, post_rejected, flush_stale;

  always_comb begin
    slot_we       = 1'b0;
    slot_wdata    = slot_ev;
    count_we      = 1'b0;
    count_wdata   = count_ev;
    release_push  = 1'b0;
    pkt_issue     = 1'b0;
    flush_issue   = 1'b0;
    timer_clear   = 1'b0;
    post_taken    = 1'b0;
    post_rejected = 1'b0;
    flush_stale   = 1'b0;

    case (rst ? CMD_NONE : cmd_eval)
      CMD_DESC: begin
        pkt_issue = 1'b1;
        count_we  = 1'b1;
        if (accept) begin
          count_wdata[31:0] = accepted_next;
          slot_we           = 1'b1;
          timer_clear       = has_tail;
          slot_wdata.position = packet_position;
          if (packet_move) begin
            release_push          = 1'b1;
            slot_wdata.cur_pfn    = slot_ev.next_pfn;
            slot_wdata.cur_valid  = slot_ev.next_valid;
            slot_wdata.next_valid = 1'b0;
          end
        end else begin
          count_wdata[63:32] = dropped_next;
        end
      end

      CMD_FLUSH: begin
        timer_clear = 1'b1;
        if (flush_live) begin
          flush_issue = 1'b1;
          slot_we     = 1'b1;
          slot_wdata.position = flush_end;
          if (flush_move) begin
            release_push          = 1'b1;
            slot_wdata.position   = 16'd0;
            slot_wdata.cur_pfn    = slot_ev.next_pfn;
            slot_wdata.cur_valid  = slot_ev.next_valid;
            slot_wdata.next_valid = 1'b0;
          end
        end else begin
          flush_stale = 1'b1;
        end
      end

      CMD_POST: begin
        slot_we = 1'b1;
        if (!slot_ev.cur_valid) begin
          post_taken           = 1'b1;
          slot_wdata.cur_pfn   = pfn_eval;
          slot_wdata.cur_valid = 1'b1;
          slot_wdata.position  = 16'd0;
        end else if (!slot_ev.next_valid) begin
          post_taken            = 1'b1;
          slot_wdata.next_pfn   = pfn_eval;
          slot_wdata.next_valid = 1'b1;
        end else begin
          slot_we       = 1'b0;
          post_rejected = 1'b1;
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (slot_we)  slot_mem[queue_eval]  <= slot_wdata;
    if (count_we) count_mem[queue_eval] <= count_wdata;
  end

  // cancel a cycle after the evaluation, the candidate check covers that cycle
  always_ff @(posedge clk) begin
    cancel       <= pkt_issue && accept && has_tail;
    cancel_queue <= queue_eval;
  end

  // packer operations, held through a reset
  always_ff @(posedge clk) begin
    if (pkt_issue) begin
      op_held_pkt <= 1'b1;
    end else if (pkt_op_ready && !rst) begin
      op_held_pkt <= 1'b0;
    end
    if (flush_issue) begin
      op_held_flush <= 1'b1;
    end else if (flush_op_ready && !rst) begin
      op_held_flush <= 1'b0;
    end

    if (pkt_issue) begin
      if (accept) pkt_op.kind <= OP_PACKET;
      else        pkt_op.kind <= OP_DROP;
      pkt_op.queue          <= queue_eval;
      pkt_op.offset         <= accept ? slot_ev.position[5:0] : 6'd0;
      pkt_op.length         <= length_eval;
      pkt_op.line_addr      <= accept ? cur_line : '0;
      pkt_op.lines_to_end   <= accept ? lines_to_end : '0;
      pkt_op.next_line_addr <= accept && slot_ev.next_valid ? next_line : '0;
      pkt_op.completion     <= accept ? completion_entry(slot_ev.position, length_eval, queue_eval,
                                                         1'(PORT), split) : '0;
      pkt_op.hash           <= accept ? hash_started : '0;
      pkt_op.ring           <= config_ev.ring;
      pkt_op.timer_sel      <= config_ev.timer_sel;
    end

    if (flush_issue) begin
      flush_op.kind           <= OP_FLUSH;
      flush_op.queue          <= queue_eval;
      flush_op.offset         <= slot_ev.position[5:0];
      flush_op.length         <= '0;
      flush_op.line_addr      <= cur_line;
      flush_op.lines_to_end   <= lines_to_end;
      flush_op.next_line_addr <= slot_ev.next_valid ? next_line : '0;
      flush_op.completion     <= '0;
      flush_op.hash           <= '0;
      flush_op.ring           <= config_ev.ring;
      flush_op.timer_sel      <= config_ev.timer_sel;
    end
  end

  assign pkt_op_valid   = op_held_pkt && !rst;
  assign flush_op_valid = op_held_flush && !rst;

  // ring reservation
  logic                 reserve_pulse = 1'b0;
  logic [RING_BITS-1:0] reserve_target = '0;

  // hold a reservation issued just before a reset until the reset ends
  always_ff @(posedge clk) begin
    if (!rst) begin
      reserve_pulse  <= pkt_issue && accept;
      reserve_target <= config_ev.ring;
    end
  end

  // Offered straight from the flop: it stays high through a reset, and the writer, whose
  // reset copy moves in the same cycle as this one, takes it only outside the reset.
  assign reserve_valid = reserve_pulse;
  assign reserve_ring  = reserve_target;

  // Flag a room bit about to be read, being read, read and not yet used, or reserved. The
  // completion writer holds a ring-timer padding and its size switch while the flag is set,
  // because a packet that saw room before either of them still takes its slot. The flag is a
  // flop and looks one stage ahead, so it covers the room read of the cycle in which it is used.
  logic holding = 1'b0;

  always_ff @(posedge clk)
    holding <= cmd_data == CMD_DESC || cmd_calc == CMD_DESC || (cmd_eval == CMD_DESC && room) || reserve_pulse;

  assign admission_holding = holding;

  // The same packets a ring at a time, for the ring-timer padding. In each cycle they are the
  // packets in the calc and evaluate stages and the reservations of this cycle and the one before,
  // which are the stages that the flag above covers one cycle later.
  logic                 reserve_pulse_last = 1'b0;
  logic [RING_BITS-1:0] reserve_target_last = '0;

  always_ff @(posedge clk) begin
    reserve_pulse_last  <= reserve_pulse;
    reserve_target_last <= reserve_target;
  end

  assign hold_valid = {reserve_pulse_last, reserve_pulse, cmd_eval == CMD_DESC, cmd_calc == CMD_DESC};
  assign hold_ring  = {reserve_target_last, reserve_target, config_ev.ring, config_calc.ring};

  // port bus read data
  logic        read_answer = 1'b0;
  logic [63:0] read_data = '0;
  logic        read_taken = 1'b0;
  logic [1:0]  read_taken_table;

  always_ff @(posedge clk) begin
    if (!rst) begin
      read_taken       <= read_start;
      read_taken_table <= read_table;
      read_answer      <= read_taken;
      case (read_taken_table)
        2'd1:    read_data <= {54'd0, config_bypass ? config_bypass_data : config_rd};
        2'd2:    read_data <= {32'd0, count_rd[31:0]};
        default: read_data <= {32'd0, count_rd[63:32]};
      endcase
    end
  end

  assign pr_valid = read_answer && !rst;
  assign pr_rdata = read_data;

  // ops between issue and done, drops too because the packer reports them done as well
  assign flight_push = pkt_issue;
  assign flight_pop  = done_valid && flight_count != 0 && !rst;

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_queue[flight_wr] <= queue_eval;
      flight_tail[flight_wr]  <= accept && packet_tail;
      flight_drop[flight_wr]  <= !accept;
      flight_sel[flight_wr]   <= config_ev.timer_sel;
    end
    if (flight_push) flight_wr <= flight_wr + 1'b1;
    if (flight_pop)  flight_rd <= flight_rd + 1'b1;
    flight_count <= flight_count + 3'(flight_push) - 3'(flight_pop);
    for (int i = 0; i < INFLIGHT; i++)
      if (flight_push && flight_wr == 2'(i))    flight_live[i] <= 1'b1;
      else if (flight_pop && flight_rd == 2'(i)) flight_live[i] <= 1'b0;
  end

  // a done packet arms its timer only if no later packet of its queue is in flight
  logic later_same;
  always_comb begin
    later_same = 1'b0;
    for (int i = 1; i < INFLIGHT; i++)
      if (3'(i) < flight_count && !flight_drop[2'(flight_rd + 2'(i))] &&
          flight_queue[2'(flight_rd + 2'(i))] == flight_queue[flight_rd])
        later_same = 1'b1;
  end

  wire done_mismatch = flight_pop && done_queue != flight_queue[flight_rd];
  wire done_arm = flight_pop && flight_tail[flight_rd] && !later_same;

  // hold the stamp request of a done packet for a cycle
  logic                  arm = 1'b0;
  logic [QUEUE_BITS-1:0] arm_queue = '0;
  logic [1:0]            arm_sel = '0;

  always_ff @(posedge clk)
    if (!rst) begin
      arm       <= done_arm;
      arm_queue <= flight_queue[flight_rd];
      arm_sel   <= flight_sel[flight_rd];
    end

  // timer writes, stamps first, clears wait in a one-entry buffer, all one cycle later
  logic                  timer_request;
  logic [QUEUE_BITS-1:0] timer_request_queue;
  timer_t                timer_request_data;
  logic                  timer_we = 1'b0;
  logic [QUEUE_BITS-1:0] timer_queue = '0;
  timer_t                timer_wdata = '0;

  always_comb begin
    timer_request       = 1'b0;
    timer_request_queue = clear_queue;
    timer_request_data  = '0;
    if (arm) begin
      timer_request       = 1'b1;
      timer_request_queue = arm_queue;
      timer_request_data  = {1'b1, arm_sel, now};
    end else if (clear_pending) begin
      timer_request       = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    timer_we    <= timer_request && !rst;
    timer_queue <= timer_request_queue;
    timer_wdata <= timer_request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (timer_clear) begin
        clear_pending <= 1'b1;
        clear_queue   <= queue_eval;
      end else if (!arm) begin
        clear_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (timer_we && !timer_queue[1]) begin
      if (timer_queue[0]) timer_low[timer_queue[9:2]][35:18] <= timer_wdata;
      else                timer_low[timer_queue[9:2]][17:0]  <= timer_wdata;
    end
    if (timer_we && timer_queue[1]) begin
      if (timer_queue[0]) timer_high[timer_queue[9:2]][35:18] <= timer_wdata;
      else                timer_high[timer_queue[9:2]][17:0]  <= timer_wdata;
    end
  end

  // timer scanner, one row of four queues a cycle
  logic [7:0]  scan_row = '0;
  logic        scan_read_valid = 1'b0;
  logic [7:0]  scan_read_row;
  logic [71:0] scan_data;
  logic        scan_data_valid = 1'b0;
  logic [7:0]  scan_data_row;
  logic [3:0]  scan_hits;
  logic        scan_hit_valid = 1'b0;
  logic [7:0]  scan_hit_row;
  logic [35:0] scan_low, scan_high;

  // skip a read that meets a write to its row, the EBR returns undefined data then
  wire scan_collide = timer_we && timer_queue[9:2] == scan_row;
  wire scan_issue   = !rst && !scan_collide && request_count <= ($clog2(REQUESTS)+1)'(REQUESTS - 5);

  // hold the read through a reset with the stages behind it, so the row in flight keeps its data
  always_ff @(posedge clk) begin
    if (!rst) begin
      scan_low  <= timer_low[scan_row];
      scan_high <= timer_high[scan_row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (scan_issue) scan_row <= scan_row + 1'b1;
      scan_read_valid <= scan_issue;
      scan_read_row   <= scan_row;

      scan_data_valid <= scan_read_valid;
      scan_data       <= {scan_high, scan_low};
      scan_data_row   <= scan_read_row;

      scan_hit_valid <= scan_data_valid;
      scan_hit_row   <= scan_data_row;
      for (int k = 0; k < 4; k++) begin
        timer_t entry;
        logic [STAMP_BITS-1:0] age;
        entry = timer_t'(scan_data[18*k +: 18]);
        age   = now - entry.stamp;
        scan_hits[k] <= entry.valid && age >= threshold[entry.timer_sel];
      end
    end
  end

  // push only the queues that have no request on its way yet, a cycle after the check
  wire [3:0] scan_new = scan_hits & ~waiting_in_row(scan_hit_row) &
                        ~(clearing_count != 0 ? bit_of(clearing_queue, scan_hit_row) : 4'b0) &
                        ~(cancel ? bit_of(cancel_queue, scan_hit_row) : 4'b0);

  logic       scan_new_valid = 1'b0;
  logic [3:0] scan_new_mask = '0;
  logic [7:0] scan_new_row = '0;

  always_ff @(posedge clk)
    if (!rst) begin
      scan_new_valid <= scan_hit_valid && scan_hits != 4'b0;
      scan_new_mask  <= scan_new;
      scan_new_row   <= scan_hit_row;
    end

  assign scan_push      = scan_new_valid && !rst;
  assign scan_push_row  = scan_new_row;
  assign scan_push_mask = scan_new_mask;

  // page-slot releases
  logic [63:0] release_fifo [2];
  logic        release_rd = 1'b0;
  logic        release_wr = 1'b0;

  wire [63:0] release_frame = {12'd0, slot_ev.cur_pfn, 1'b0, 1'(PORT), queue_eval, FRAME_RELEASE};

  always_ff @(posedge clk) begin
    if (release_push) release_fifo[release_wr] <= release_frame;
    if (release_push) release_wr <= ~release_wr;
    if (release_valid && release_ready) release_rd <= ~release_rd;
    release_count <= release_count + 2'(release_push) - 2'(release_valid && release_ready);
  end

  assign release_valid = release_count != 2'd0 && !rst;
  assign release_word  = release_fifo[release_rd];

  // queues holding a page
  logic [QUEUE_BITS:0] held_count = '0;
  wire page_gained = slot_we && !slot_ev.cur_valid && slot_wdata.cur_valid;
  wire page_lost   = slot_we && slot_ev.cur_valid && !slot_wdata.cur_valid;

  always_ff @(posedge clk)
    held_count <= held_count + (QUEUE_BITS+1)'(page_gained) - (QUEUE_BITS+1)'(page_lost);

  // drive the crossing from a flop, a compare could pulse low while the count changes
  logic page_held_reg = 1'b0;

  always_ff @(posedge clk) page_held_reg <= held_count != '0;

  assign page_held = page_held_reg;

  // port statistics
  logic [31:0] stat [8];

  initial
    for (int i = 0; i < 8; i++) stat[i] = '0;
  wire [7:0] stat_step = {done_mismatch || read_overrun,
                          scan_push,
                          flush_stale,
                          flush_issue,
                          post_rejected,
                          post_taken,
                          pkt_issue && !accept,
                          pkt_issue && accept};

  always_ff @(posedge clk)
    for (int i = 0; i < 8; i++)
      if (stat_step[i]) stat[i] <= stat[i] + 1'b1;

  always_comb
    for (int i = 0; i < 8; i++) stats[32*i +: 32] = stat[i];
endmodule
