// Packer engine

module rxp_packer
  import rxp_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // operations
  input  logic                    pkt_op_valid,
  output logic                    pkt_op_ready,
  input  packer_op_t              pkt_op,
  input  logic                    flush_op_valid,
  output logic                    flush_op_ready,
  input  packer_op_t              flush_op,
  output logic                    busy_valid,
  output logic [QUEUE_BITS-1:0]   busy_queue,
  output logic                    done_valid,
  output logic [QUEUE_BITS-1:0]   done_queue,

  // packet data
  input  logic                    data_valid,
  output logic                    data_ready,
  input  logic [63:0]             data_word,

  // line frames
  output logic                    line_valid,
  input  logic                    line_ready,
  output logic [63:0]             line_word,
  output logic                    line_last,

  // completions
  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output completion_event_t       cpl_event,

  // the port's pause sideband, from the ingress link clock
  input  logic                    pause_link,

  output logic [8*32-1:0]         stats
);
  localparam int SLOTS     = 2;
  localparam int SLOT_BITS = 1;
  localparam int CPL_DEPTH = 16;
  localparam int CPL_BITS  = 4;
  localparam int WORD_BITS = LENGTH_BITS - 3;

  localparam logic [10:0] PORT_ID = 11'(PORT) << QUEUE_BITS;

  // pending completion as kept in the tracker
  typedef struct packed {
    logic                   valid;
    logic [9:0]             page_high;
    logic [LENGTH_BITS-1:0] length;
    logic                   split;
    logic [HASH_BITS-1:0]   hash;
    logic [RING_BITS-1:0]   ring;
  } pending_t;

  localparam int TRACKER_BITS = 72;

  // Hsiao (72,64) columns: the 56 weight-3 values, then the rotations of 8'h1F
  function automatic logic [64*8-1:0] hsiao_columns();
    logic [64*8-1:0] columns;
    int n;
    columns = '0;
    n = 0;
    for (int v = 1; v < 256; v++)
      if ($countones(8'(v)) == 3) begin
        columns[8*n +: 8] = 8'(v);
        n++;
      end
    for (int k = 0; k < 8; k++)
      columns[8*(56 + k) +: 8] = 8'({8'h1F, 8'h1F} >> (8 - k));
    return columns;
  endfunction

  localparam logic [64*8-1:0] COLUMNS = hsiao_columns();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++)
      check ^= COLUMNS[8*i +: 8] & {8{data[i]}};
    return check;
  endfunction

  function automatic logic [575:0] encode_line(input logic [511:0] line);
    logic [575:0] coded;
    for (int k = 0; k < 8; k++)
      coded[72*k +: 72] = {check_bits(line[64*k +: 64]), line[64*k +: 64]};
    return coded;
  endfunction

  // The low six bits of the page offset are the packet's start byte in its
  // line, which is the tail byte count less the length, modulo 64.
  function automatic logic [63:0] unpack_pending(input logic [9:0] page_high, input logic [LENGTH_BITS-1:0] length,
                                                 input logic split, input logic [5:0] tail_bytes,
                                                 input logic [QUEUE_BITS-1:0] queue);
    logic [5:0] start;
    start = tail_bytes - length[5:0];
    return completion_entry({page_high, start}, length, queue, 1'(PORT), split);
  endfunction

  function automatic logic [7:0] last_bytes(input logic [2:0] length_low);
    return length_low == 0 ? 8'hFF : ~(8'hFF << length_low);
  endfunction

  // descriptor slot
  packer_op_t                next_op = '0;
  logic                      next_valid = 1'b0;
  logic                      next_cont = 1'b0;
  logic                      next_need_read = 1'b0;
  logic                      next_read_done = 1'b0;
  logic                      next_fetched = 1'b0;
  logic                      next_tail = 1'b0;
  logic                      next_blocked = 1'b0;
  logic                      active_new = 1'b0;
  logic [WORD_BITS-1:0]      next_words = '0;
  logic [WORD_BITS-1:0]      next_words_less = '0;
  logic [7:0]                next_lanes = '0;
  logic [15:0]               next_window = '0;
  logic [15:0]               next_window_last = '0;

  // flush slots
  packer_op_t                active_op = '0;
  logic                      active_valid = 1'b0;
  logic                      active_issued = 1'b0;
  logic                      active_ready = 1'b0;
  packer_op_t                parked_op = '0;
  logic                      parked_valid = 1'b0;
  logic                      parked_clear = 1'b0;

  // streaming operation
  logic                      cur_valid = 1'b0;
  logic                      cur_drop = 1'b0;
  logic [QUEUE_BITS-1:0]     cur_queue = '0;
  logic [5:0]                cur_offset = '0;
  logic                      cur_tail = 1'b0;
  logic [63:0]               cur_completion = '0;
  logic [RING_BITS-1:0]      cur_ring = '0;
  logic [HASH_BITS-1:0]      cur_hash = '0;
  logic [LINE_ADDR_BITS-1:0] cur_addr = '0;
  logic [10:0]               cur_lines_left = '0;
  logic [LINE_ADDR_BITS-1:0] cur_next_addr = '0;
  logic                      cur_first_line = 1'b0;
  pending_t                  cur_pending = '0;
  logic [WORD_BITS-1:0]      cur_fetch_left = '0;
  logic [7:0]                cur_lanes = '0;
  logic [15:0]               cur_window = '0;
  logic [15:0]               cur_window_last = '0;

  logic                      done_pulse = 1'b0;
  logic [QUEUE_BITS-1:0]     done_id = '0;

  // owner of the tail in the working line
  logic                      owner_valid = 1'b0;
  logic [QUEUE_BITS-1:0]     owner_queue = '0;
  pending_t                  owner_pending = '0;

  // input skid and rotate stage
  logic                      skid_head_valid = 1'b0;
  logic                      skid_tail_valid = 1'b0;
  logic [63:0]               skid_head = '0;
  logic [63:0]               skid_tail = '0;
  logic                      go_reg = 1'b0;
  logic                      fetch_on_next = 1'b1;
  logic                      fetch_last_word = 1'b0;
  logic                      fetch_second_last = 1'b0;
  logic                      word_ready = 1'b0;
  logic                      rot_valid = 1'b0;
  logic [63:0]               rot_word = '0;
  logic [63:0]               rot_enable = '0;
  logic [7:0]                rot_spill = '0;
  logic                      rot_completes = 1'b0;
  logic                      rot_last = 1'b0;

  // lines and their registered controls
  logic [511:0]              work = '0;
  logic [511:0]              base = '0;
  pending_t                  base_pending = '0;
  logic [63:0]               merge_enable = '0;
  logic                      merge_load = 1'b0;
  logic                      work_clear = 1'b0;
  logic                      work_hold = 1'b0;

  // write-back stage
  logic                      wb_first = 1'b0;
  logic                      wb_second = 1'b0;
  logic [QUEUE_BITS-1:0]     wb_queue = '0;
  pending_t                  wb_pending = '0;
  logic [511:0]              wb_line = '0;

  // store read pipeline
  logic                      rd_first = 1'b0;
  logic                      rd_second = 1'b0;
  logic                      rd_flush_first = 1'b0;
  logic                      rd_flush_second = 1'b0;
  logic                      rd_forward_first = 1'b0;
  logic [575:0]              store_q;
  logic [TRACKER_BITS-1:0]   tracker_q;
  logic [575:0]              store_raw = '0;
  logic [TRACKER_BITS-1:0]   tracker_raw = '0;

  // emit slots
  logic [SLOTS-1:0][511:0]   emit_line = '0;
  logic [SLOTS-1:0][63:0]    emit_header = '0;
  logic [SLOTS-1:0]          emit_enable = '0;
  logic [SLOTS-1:0]          slot_full = '0;
  logic [SLOTS-1:0]          slot_ok = SLOTS'(1);
  logic                      line_ok = 1'b1;
  logic [SLOT_BITS-1:0]      slot_write = '0;
  logic [SLOT_BITS-1:0]      slot_read = '0;
  logic [3:0]                out_index = '0;
  logic                      out_valid = 1'b0;
  logic [63:0]               out_word = '0;
  logic                      out_last = 1'b0;

  // completion queue
  logic [$bits(completion_event_t)-1:0] cpl_mem [CPL_DEPTH];
  logic [CPL_BITS:0]         cpl_write = '0;
  logic [CPL_BITS:0]         cpl_read = '0;
  logic                      cpl_staged = 1'b0;
  completion_event_t         cpl_stage = '0;
  logic                      cpl_room = 1'b1;

  // counters, never reset
  logic [31:0]               frame_number = '0;
  logic [31:0]               count_corrected = '0;
  logic [31:0]               count_uncorrectable = '0;
  logic [31:0]               count_frames = '0;
  logic [31:0]               count_packets = '0;
  logic [31:0]               count_drops = '0;
  logic [31:0]               count_flushes = '0;
  logic [63:0]               err_syndrome = '0;
  logic [7:0]                err_single = '0;
  logic [7:0]                err_double = '0;

  // stall and event terms
  logic             flush_cycle;
  logic             go;
  logic             line_done;
  logic             ending;
  logic             transition;
  logic [SLOTS-1:0] alloc_slot;

  assign flush_cycle = active_ready && line_ok;
  assign go          = go_reg;
  assign line_done   = go && rot_completes;
  assign ending      = go && rot_last;
  assign transition  = (!cur_valid || ending) && next_valid && !next_blocked && !active_new &&
                       (!next_need_read || next_read_done);

  always_comb
    for (int n = 0; n < SLOTS; n++)
      alloc_slot[n] = slot_ok[n] && (active_ready || (word_ready && rot_completes));

  // operation intake
  logic                  held_after_valid;
  logic [QUEUE_BITS-1:0] held_after_queue;
  logic                  accept_op;
  logic                  accept_cont;
  logic                  flush_match;
  logic                  parked_move;
  logic                  accept_flush;
  logic                  to_active;

  function automatic logic held(input logic [QUEUE_BITS-1:0] queue);
    return (cur_valid && !cur_drop && cur_queue == queue) ||
           (next_valid && next_op.kind == OP_PACKET && next_op.queue == queue);
  endfunction

  // queue whose tail the working line will hold once the current packet ends
  always_comb begin
    if (cur_valid && !cur_drop) begin
      held_after_valid = cur_tail;
      held_after_queue = cur_queue;
    end else begin
      held_after_valid = owner_valid;
      held_after_queue = owner_queue;
    end
  end

  assign pkt_op_ready = !rst && !next_valid && !parked_valid;
  assign accept_op    = pkt_op_valid && pkt_op_ready;
  assign accept_cont  = pkt_op.kind == OP_PACKET && pkt_op.offset != 0 &&
                        held_after_valid && held_after_queue == pkt_op.queue;

  // A flush that meets a packet of its queue already taken waits behind it
  // in the parked slot, because admission computed it after that packet. No
  // packet is taken while it waits, so once its queue is free it stays free
  // and the check can be a cycle old.
  assign parked_move    = parked_clear && !active_valid;
  assign flush_match    = held(flush_op.queue) || (parked_valid && parked_op.queue == flush_op.queue);
  assign flush_op_ready = !rst && (flush_match ? !parked_valid : (!active_valid && !parked_move));
  assign accept_flush   = flush_op_valid && flush_op_ready && flush_op.offset != 0;
  assign to_active      = (accept_flush && !flush_match) || parked_move;

  always_ff @(posedge clk) begin
    // take a packet or drop
    if (accept_op) begin
      next_op         <= pkt_op;
      next_valid      <= 1'b1;
      next_cont       <= accept_cont;
      next_need_read  <= pkt_op.kind == OP_PACKET && pkt_op.offset != 0 && !accept_cont;
      next_tail       <= 6'(pkt_op.offset + pkt_op.length[5:0]) != 0;
      next_words      <= WORD_BITS'((pkt_op.length + 14'd7) >> 3);
      next_words_less <= WORD_BITS'((pkt_op.length + 14'd7) >> 3) - 1'b1;
      next_lanes      <= 8'd1 << pkt_op.offset[5:3];
      if (pkt_op.kind == OP_DROP) begin
        next_window      <= '0;
        next_window_last <= '0;
      end else begin
        next_window      <= 16'h00FF << pkt_op.offset[2:0];
        next_window_last <= {8'h00, last_bytes(pkt_op.length[2:0])} << pkt_op.offset[2:0];
      end
    end else if (transition) begin
      next_valid <= 1'b0;
    end

    // take a flush, a stale one at offset 0 does nothing
    // Both op registers load freely while their slot is empty, so only the
    // valid flags wait for the queue compares and the intake decision.
    if (!parked_valid)
      parked_op <= flush_op;
    if (accept_flush && flush_match)
      parked_valid <= 1'b1;
    if (parked_move)
      parked_valid <= 1'b0;
    parked_clear <= parked_valid && !parked_move && !held(parked_op.queue);
    if (!active_valid)
      active_op <= parked_move ? parked_op : flush_op;
    if (to_active)
      active_valid <= 1'b1;
    else if (flush_cycle)
      active_valid <= 1'b0;

    // Hold a packet back while an earlier flush of its queue is pending. A
    // flush that has just become active holds every packet for one cycle,
    // which keeps the flush intake out of this compare.
    active_new   <= to_active;
    next_blocked <= (accept_op ? pkt_op.kind == OP_PACKET : next_op.kind == OP_PACKET) &&
                    active_valid && !flush_cycle &&
                    (accept_op ? pkt_op.queue : next_op.queue) == active_op.queue;
  end

  // store and tracker reads
  logic                  read_busy;
  logic                  read_flush;
  logic                  read_next;
  logic                  read_issue;
  logic [QUEUE_BITS-1:0] read_queue;

  assign read_busy  = rd_first || rd_second;
  assign read_flush = active_valid && !active_issued && !read_busy;
  assign read_next  = !read_flush && next_valid && next_need_read && !next_read_done &&
                      !read_busy && !active_ready && !(active_valid && !active_issued);
  assign read_issue = read_flush || read_next;
  assign read_queue = read_flush ? active_op.queue : next_op.queue;

  (* no_rw_check *) logic [575:0] store   [QUEUES];
  (* no_rw_check *) logic [TRACKER_BITS-1:0] tracker [QUEUES];

  initial
    for (int q = 0; q < QUEUES; q++) begin
      store[q]   = '0;
      tracker[q] = '0;
    end

  logic [575:0] store_data;
  logic [TRACKER_BITS-1:0] tracker_data;

  assign store_data   = encode_line(wb_line);
  assign tracker_data = TRACKER_BITS'(wb_pending);

  // write back in the second cycle after the last word
  always_ff @(posedge clk) begin
    if (wb_second) begin
      store[wb_queue]   <= store_data;
      tracker[wb_queue] <= tracker_data;
    end
    if (read_issue) begin
      store_q   <= store[read_queue];
      tracker_q <= tracker[read_queue];
    end
  end

  // decode the raw line
  logic [511:0] decoded;
  logic [63:0]  syndromes;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [63:0] data;
      logic [7:0]  syndrome;
      logic [15:0] low_hot;
      logic [15:0] high_hot;
      data     = store_raw[72*k +: 64];
      syndrome = store_raw[72*k + 64 +: 8] ^ check_bits(data);
      low_hot  = 16'd1 << syndrome[3:0];
      high_hot = 16'd1 << syndrome[7:4];
      for (int i = 0; i < 64; i++)
        decoded[64*k + i] = data[i] ^ (low_hot[COLUMNS[8*i +: 4]] & high_hot[COLUMNS[8*i + 4 +: 4]]);
      syndromes[8*k +: 8] = syndrome;
    end
  end

  always_ff @(posedge clk) begin
    rd_first          <= read_issue;
    rd_flush_first    <= read_flush;
    rd_forward_first  <= (wb_first || wb_second) && wb_queue == read_queue;
    rd_second         <= rd_first;
    rd_flush_second   <= rd_flush_first;

    // A read that meets the write-back of its queue takes the line from the
    // write-back stage through the write encoder. The stage holds the line
    // for at least eight cycles, because packets are at least eight words.
    if (rd_first) begin
      store_raw   <= rd_forward_first ? store_data : store_q;
      tracker_raw <= rd_forward_first ? tracker_data : tracker_q;
    end

    if (rd_second) begin
      base         <= decoded;
      base_pending <= tracker_raw[$bits(pending_t)-1:0];
    end

    // count errors from the registered syndromes
    err_syndrome <= rd_second ? syndromes : '0;
    for (int k = 0; k < 8; k++) begin
      err_single[k] <= ^err_syndrome[8*k +: 8];
      err_double[k] <= err_syndrome[8*k +: 8] != 0 && !(^err_syndrome[8*k +: 8]);
    end
    count_corrected     <= count_corrected + 32'($countones(err_single));
    count_uncorrectable <= count_uncorrectable + 32'($countones(err_double));

    // ownership of the base line, a flush read displaces a waiting packet's
    if (read_flush) begin
      active_issued  <= 1'b1;
      next_read_done <= 1'b0;
    end
    if (rd_second && !rd_flush_second)
      next_read_done <= 1'b1;
    if (flush_cycle)
      active_issued <= 1'b0;
    if (transition)
      next_read_done <= 1'b0;
  end

  // fetch and rotate
  logic        fetch_known;
  logic        fetch;
  logic [7:0]  fetch_lanes;
  logic [2:0]  fetch_shift;
  logic        fetch_last;
  logic [15:0] fetch_window;
  logic [63:0] fetch_rotated;
  logic [63:0] fetch_enable;

  assign fetch_known  = fetch_on_next ? (next_valid && !next_fetched) : 1'b1;
  assign fetch        = skid_head_valid && fetch_known && (!rot_valid || go);
  assign data_ready   = !skid_tail_valid && !rst;

  // take words into a two-entry skid, so the input valid only meets registers
  always_ff @(posedge clk) begin
    if (fetch) begin
      skid_head_valid <= skid_tail_valid || data_valid && data_ready;
      skid_head       <= skid_tail_valid ? skid_tail : data_word;
      skid_tail_valid <= 1'b0;
    end else if (data_valid && data_ready) begin
      if (skid_head_valid) begin
        skid_tail       <= data_word;
        skid_tail_valid <= 1'b1;
      end else begin
        skid_head       <= data_word;
        skid_head_valid <= 1'b1;
      end
    end
  end

  assign fetch_lanes  = fetch_on_next ? next_lanes : cur_lanes;
  assign fetch_shift  = fetch_on_next ? next_op.offset[2:0] : cur_offset[2:0];
  assign fetch_last   = !fetch_on_next && fetch_last_word;
  assign fetch_window = fetch_on_next ? next_window : fetch_last_word ? cur_window_last : cur_window;

  always_comb begin
    for (int m = 0; m < 8; m++)
      fetch_rotated[8*m +: 8] = skid_head[8*(3'(m) - fetch_shift) +: 8];
    for (int l = 0; l < 8; l++)
      fetch_enable[8*l +: 8] = ({8{fetch_lanes[l]}} & fetch_window[7:0]) |
                               ({8{l > 0 && fetch_lanes[(l + 7) % 8]}} & fetch_window[15:8]);
  end

  // next-cycle stall terms
  logic             valid_after;
  logic             rot_valid_after;
  logic             word_ready_after;
  logic             completes_after;
  logic [63:0]      enable_after;
  logic             active_ready_after;
  logic [SLOTS-1:0] taken_after;
  logic [SLOT_BITS-1:0] write_after;
  logic             room_after;
  logic [SLOTS-1:0] slot_ok_after;
  logic             line_ok_after;
  logic             flush_after;
  logic             go_after;

  // The room ahead ignores a slot or a completion entry freed in the same
  // cycle, which keeps the prediction off the output handshake. The queue
  // room is a cycle older still, so it keeps two entries in hand.
  always_comb begin
    valid_after        = transition || (cur_valid && !ending);
    rot_valid_after    = fetch || (rot_valid && !go);
    word_ready_after   = rot_valid_after && valid_after;
    completes_after    = fetch ? fetch_lanes[7] && fetch_window[7] : rot_completes;
    enable_after       = fetch ? fetch_enable : rot_enable;
    active_ready_after = !flush_cycle && (active_ready || (rd_second && rd_flush_second));
    taken_after        = slot_full | alloc_slot;
    write_after        = slot_write + SLOT_BITS'(|alloc_slot);
    room_after         = cpl_room;
    for (int n = 0; n < SLOTS; n++)
      slot_ok_after[n] = !taken_after[n] && write_after == SLOT_BITS'(n) && room_after;
    line_ok_after      = |slot_ok_after;
    flush_after        = active_ready_after && line_ok_after;
    go_after           = word_ready_after && !flush_after && (!completes_after || line_ok_after);
  end

  // The registers that steer the 512-bit lines are these terms a cycle
  // early, so no decision logic sits in front of their wide fanout.
  always_ff @(posedge clk) begin
    go_reg       <= go_after;
    word_ready   <= word_ready_after;
    active_ready <= active_ready_after;
    slot_ok      <= slot_ok_after;
    line_ok      <= line_ok_after;
    merge_enable <= enable_after & {64{go_after}};
    merge_load   <= flush_after || (transition && next_need_read);
    work_clear   <= go_after && completes_after;
    work_hold    <= flush_after;
    for (int n = 0; n < SLOTS; n++)
      emit_enable[n] <= slot_ok_after[n] && (active_ready_after || (word_ready_after && completes_after));

    rot_valid <= rot_valid_after;
    if (fetch) begin
      rot_word      <= fetch_rotated;
      rot_enable    <= fetch_enable;
      rot_spill     <= {8{fetch_lanes[7]}} & fetch_window[15:8];
      rot_completes <= fetch_lanes[7] && fetch_window[7];
      rot_last      <= fetch_last;
    end
  end

  // merge into the working line
  logic [511:0] merged;

  always_comb
    for (int b = 0; b < 64; b++) begin
      logic [7:0] kept;
      kept = merge_load ? base[8*b +: 8] : work[8*b +: 8];
      merged[8*b +: 8] = merge_enable[b] ? rot_word[8*(b % 8) +: 8] : kept;
    end

  // A finished line leaves only the bytes that spill into lane 0 of the
  // next line. The line holds still while a flush borrows the merge path.
  always_ff @(posedge clk)
    if (!work_hold) begin
      if (work_clear) begin
        work <= '0;
        for (int m = 0; m < 8; m++)
          if (rot_spill[m])
            work[8*m +: 8] <= rot_word[8*m +: 8];
      end else begin
        work <= merged;
      end
    end

  // streaming operation control
  logic                 start_fetched;
  logic                 fetch_step;
  pending_t             own_pending;

  assign start_fetched = next_fetched || (fetch && fetch_on_next);
  assign fetch_step    = fetch && !fetch_on_next;
  assign own_pending   = {1'b1, cur_completion[15:6], cur_completion[29:16], cur_completion[41], cur_hash,
                          cur_ring};

  always_ff @(posedge clk) begin
    // count the words still to fetch, a packet is at least eight
    if (fetch && fetch_on_next)
      next_fetched <= 1'b1;
    if (fetch_step) begin
      cur_fetch_left <= cur_fetch_left - 1'b1;
      cur_lanes      <= {cur_lanes[6:0], cur_lanes[7]};
    end
    fetch_on_next     <= !valid_after || (!transition && (fetch_step ? fetch_last_word : fetch_on_next));
    fetch_last_word   <= !transition && valid_after && (fetch_step ? fetch_second_last : fetch_last_word);
    fetch_second_last <= !transition && valid_after &&
                         (fetch_step ? cur_fetch_left == WORD_BITS'(3) : fetch_second_last);

    // step the line address, once across a page end
    if (line_done) begin
      cur_first_line <= 1'b0;
      if (cur_lines_left == 11'd1) begin
        cur_addr       <= cur_next_addr;
        cur_lines_left <= '1;
      end else begin
        cur_addr       <= cur_addr + 1'b1;
        cur_lines_left <= cur_lines_left - 1'b1;
      end
    end

    if (ending) begin
      cur_valid <= 1'b0;
      if (!cur_drop) begin
        owner_valid   <= cur_tail;
        owner_queue   <= cur_queue;
        owner_pending <= own_pending;
      end
    end

    if (flush_cycle && owner_valid && owner_queue == active_op.queue)
      owner_valid <= 1'b0;

    if (transition) begin
      cur_valid       <= 1'b1;
      cur_drop        <= next_op.kind == OP_DROP;
      cur_queue       <= next_op.queue;
      cur_offset      <= next_op.offset;
      cur_tail        <= next_tail;
      cur_completion  <= next_op.completion;
      cur_ring        <= next_op.ring;
      cur_hash        <= next_op.hash;
      cur_addr        <= next_op.line_addr;
      cur_lines_left  <= next_op.lines_to_end;
      cur_next_addr   <= next_op.next_line_addr;
      cur_first_line  <= 1'b1;
      cur_fetch_left  <= start_fetched ? next_words_less : next_words;
      cur_lanes       <= start_fetched ? {next_lanes[6:0], next_lanes[7]} : next_lanes;
      cur_window      <= next_window;
      cur_window_last <= next_window_last;
      next_fetched    <= 1'b0;
      if (next_op.kind != OP_PACKET || next_op.offset == 0)
        cur_pending <= '0;
      else if (!next_cont)
        cur_pending <= base_pending;
      else if (cur_valid && !cur_drop)
        cur_pending <= own_pending;
      else
        cur_pending <= owner_pending;
    end

    // write-back of the tail
    wb_first  <= ending && !cur_drop && cur_tail;
    wb_second <= wb_first;
    if (ending && !cur_drop && cur_tail) begin
      wb_queue   <= cur_queue;
      wb_pending <= own_pending;
    end
    if (wb_first)
      wb_line <= work;

    // admission counts drops as ops in flight, so a drop reports done as well
    // Keep a done pulse through a reset, because admission takes none in
    // reset and the op would stay in flight. The pipeline runs on from its
    // skid in reset, so an op can also end there.
    done_pulse <= ending || (done_pulse && rst);
    if (ending)
      done_id <= cur_queue;
  end

  assign done_valid = done_pulse && !rst;
  assign done_queue = done_id;
  assign busy_valid = cur_valid && !cur_drop;
  assign busy_queue = cur_queue;

  // emit slots
  logic [63:0] alloc_header;

  assign alloc_header = active_ready ?
      line_header(FRAME_TAIL, active_op.line_addr, {1'b0, active_op.offset}, PORT_ID | 11'(active_op.queue)) :
      line_header(FRAME_DATA, cur_addr, 7'd64, PORT_ID | 11'(cur_queue));

  // send header then eight payload words, tail bytes past the count as zero
  logic        out_advance;
  logic        out_clear;
  logic [63:0] out_next;
  logic [63:0] out_header;
  logic [511:0] out_line;
  logic [6:0]  out_count;
  logic        out_tail;

  assign out_advance = !rst && (!out_valid || line_ready);
  assign out_clear   = out_advance && slot_full[slot_read] && out_index == 4'd8;
  assign out_header  = emit_header[slot_read];
  assign out_line    = emit_line[slot_read];
  assign out_tail    = out_header[3:0] == FRAME_TAIL;
  assign out_count   = out_header[52:46];

  always_comb begin
    out_next = out_header;
    if (out_index != 0) begin
      out_next = out_line[64*(3'(out_index - 4'd1)) +: 64];
      for (int j = 0; j < 8; j++)
        if (out_tail && 7'({3'(out_index - 4'd1), 3'(j)}) >= out_count)
          out_next[8*j +: 8] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++)
      if (emit_enable[n]) begin
        emit_line[n]   <= merged;
        emit_header[n] <= alloc_header;
      end
    if (|alloc_slot) begin
      slot_write   <= slot_write + 1'b1;
      frame_number <= frame_number + 1'b1;
    end
    for (int n = 0; n < SLOTS; n++)
      slot_full[n] <= taken_after[n] && !(out_clear && slot_read == SLOT_BITS'(n));

    if (out_advance) begin
      if (slot_full[slot_read]) begin
        out_valid <= 1'b1;
        out_word  <= out_next;
        out_last  <= out_index == 4'd8;
        if (out_index == 4'd8) begin
          out_index <= '0;
          slot_read <= slot_read + 1'b1;
        end else begin
          out_index <= out_index + 1'b1;
        end
      end else begin
        out_valid <= 1'b0;
      end
    end

    if (line_valid && line_ready && line_last)
      count_frames <= count_frames + 1'b1;
  end

  assign line_valid = out_valid && !rst;
  assign line_word  = out_word;
  assign line_last  = out_last;

  // completion release
  logic              push_pending;
  logic              push_own;
  logic              cpl_push;
  logic              cpl_pop;
  completion_event_t push_event;

  assign push_pending = line_done && cur_first_line && cur_pending.valid;
  assign push_own     = ending && !cur_drop && !cur_tail;
  assign cpl_push     = push_pending || push_own || (flush_cycle && base_pending.valid);
  assign cpl_pop      = cpl_valid && cpl_ready;

  always_comb begin
    push_event.line_seq = frame_number;
    if (flush_cycle) begin
      push_event.entry = unpack_pending(base_pending.page_high, base_pending.length, base_pending.split,
                                        active_op.offset, active_op.queue);
      push_event.ring  = base_pending.ring;
      push_event.hash  = base_pending.hash;
    end else if (push_pending) begin
      push_event.entry = unpack_pending(cur_pending.page_high, cur_pending.length, cur_pending.split,
                                        cur_offset, cur_queue);
      push_event.ring  = cur_pending.ring;
      push_event.hash  = cur_pending.hash;
    end else begin
      push_event.entry = cur_completion;
      push_event.ring  = cur_ring;
      push_event.hash  = cur_hash;
    end
  end

  always_ff @(posedge clk) begin
    // stage the entry for a cycle before the queue write
    cpl_room   <= cpl_write - cpl_read + (CPL_BITS+1)'(cpl_staged) < (CPL_BITS+1)'(CPL_DEPTH - 2);
    cpl_staged <= cpl_push;
    if (cpl_push)
      cpl_stage <= push_event;
    if (cpl_staged) begin
      cpl_mem[cpl_write[CPL_BITS-1:0]] <= cpl_stage;
      cpl_write <= cpl_write + 1'b1;
    end
    if (cpl_pop)
      cpl_read <= cpl_read + 1'b1;
  end

  assign cpl_valid = cpl_write != cpl_read && !rst;
  assign cpl_event = cpl_mem[cpl_read[CPL_BITS-1:0]];

  // statistics
  always_ff @(posedge clk) begin
    if (ending && !cur_drop)
      count_packets <= count_packets + 1'b1;
    if (ending && cur_drop)
      count_drops <= count_drops + 1'b1;
    if (flush_cycle)
      count_flushes <= count_flushes + 1'b1;
  end

  // time the port held pause, in packer cycles
  logic        pause_seen;
  logic [31:0] count_pause = '0;

  rxp_sync sync_pause (.clk, .d(pause_link), .q(pause_seen));

  always_ff @(posedge clk)
    if (pause_seen) count_pause <= count_pause + 1'b1;

  assign stats = {32'd0, count_pause, count_flushes, count_drops, count_packets,
                  count_frames, count_uncorrectable, count_corrected};

  logic unused_fields;
  assign unused_fields = ^{pkt_op.timer_sel, flush_op, next_op.timer_sel, next_op.length, active_op,
                           tracker_raw[TRACKER_BITS-1:$bits(pending_t)]};
endmodule
