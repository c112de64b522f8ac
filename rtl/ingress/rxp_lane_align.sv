// Lane training and alignment

module rxp_lane_align #(
  parameter int LANES          = 8,
  parameter int SETTLE_CYCLES  = 16,
  parameter int DWELL_ROUNDS   = 4,
  parameter int MIN_EYE_TAPS   = 8,
  parameter int VERIFY_ROUNDS  = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [4*LANES-1:0] lane_bits,
  output logic [LANES-1:0]   delay_load_n = '0,
  output logic [LANES-1:0]   delay_move = '0,
  output logic [LANES-1:0]   delay_direction = '0,
  input  logic [LANES-1:0]   delay_cflag,
  input  logic               halt,
  output logic               link_ready = 1'b0,
  output logic               trained = 1'b0,
  output logic               traffic = 1'b0,
  output logic [4*LANES-1:0] word = '0,
  output logic               pattern_error = 1'b0,

  // record of the last attempt, held until the control domain acknowledges its copy
  output logic [29*LANES-1:0] lane_record,
  output logic [10:0]         link_record,
  output logic                record_request = 1'b0,
  input  logic                record_acknowledge
);
  localparam int TICK_BITS   = $clog2(SETTLE_CYCLES);
  localparam int LAST_TAP    = 127;
  localparam int DESCEND_MAX = 130;

  // one-hot sequencer states
  localparam int S_LOAD    = 0;
  localparam int S_DESCEND = 1;
  localparam int S_SCAN    = 2;
  localparam int S_CENTRE  = 3;
  localparam int S_EDGE    = 4;
  localparam int S_ALIGN   = 5;
  localparam int S_VERIFY  = 6;
  localparam int S_READY   = 7;
  localparam int S_TRAFFIC = 8;
  localparam int S_HALT    = 9;

  logic [9:0]           state = 10'd1 << S_LOAD;
  logic [7:0]           steps = '0;
  logic [1:0]           cycle = '0;
  logic                 measuring = 1'b0;
  logic [2:0]           rounds = '0;
  logic                 load_ticked = 1'b0;
  logic [TICK_BITS-1:0] tick_count = '0;
  logic                 tick = 1'b0;
  logic                 evaluate = 1'b0;
  logic [6:0]           evaluated_tap = '0;

  // every training step starts on a tick, so the next tick is a whole settle time later
  always_ff @(posedge clk) begin
    tick_count <= tick_count + 1'b1;
    tick       <= tick_count == TICK_BITS'(SETTLE_CYCLES - 1);
  end

  // per-lane history, index 0 oldest, [19:16] the nibble of this cycle
  logic [19:0] history [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      history[l] <= {lane_bits[4*l +: 4], history[l][19:4]};
    cycle <= cycle + 2'd1;
  end

  // check the pattern period without knowing its phase
  logic [LANES-1:0] lane_error;
  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_error[l] = |((history[l][19:16] ^ history[l][3:0]) | ~(history[l][19:16] ^ history[l][11:8]));
  end

  // find rising edges of the raw lane streams
  logic [LANES-1:0] edge_found;
  logic [LANES-1:0] edge_multiple;
  logic [3:0]       edge_here [LANES];
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] rising;
      rising = history[l][19:16] & ~history[l][18:15];
      edge_found[l]    = |rising;
      edge_multiple[l] = (rising & (rising - 4'd1)) != 4'd0;
      edge_here[l]     = {cycle, 2'd0};
      for (int i = 3; i >= 0; i--)
        if (rising[i]) edge_here[l] = {cycle, 2'(i)};
    end
  end

  // per-lane training state
  logic [LANES-1:0] lane_flagged = '0;
  logic [LANES-1:0] lane_seen_error = '0;
  logic [LANES-1:0] run_empty = '0;
  logic [LANES-1:0] run_longer = '0;
  logic [LANES-1:0] eye_small = '0;
  logic [LANES-1:0] lane_moving = '0;
  logic [6:0]       run_start  [LANES];
  logic [7:0]       run_length [LANES];
  logic [6:0]       best_start [LANES];
  logic [7:0]       best_length[LANES];
  logic [6:0]       remaining  [LANES];
  logic [LANES-1:0] edge_seen = '0;
  logic [LANES-1:0] edge_bad = '0;
  logic [3:0]       edge_position [LANES];
  logic [LANES-1:0] latest = '0;
  logic [LANES-1:0] behind [LANES];
  logic [3:0]       latest_position = '0;
  logic             latest_none = 1'b0;
  logic [3:0]       lane_slip [LANES];
  logic [2:0]       align_step = '0;

  // eyes around the widest run
  logic [LANES-1:0] in_best = '0;
  logic [3:0]       gap_taps [LANES];
  logic [LANES-1:0] eye_closed = '0;
  logic [6:0]       eye_end [LANES];
  logic [LANES-1:0] best_closed = '0;
  logic [LANES-1:0] other_seen = '0;
  logic [LANES-1:0] other_right = '0;
  logic [6:0]       other_edge [LANES];
  logic [LANES-1:0] lane_fault = '0;

  // compare ahead, the inputs hold still for a whole settle time
  logic steps_zero = 1'b1;
  logic steps_last = 1'b0;
  logic steps_limit = 1'b0;
  logic all_at_end = 1'b0;
  logic any_eye_small = 1'b0;
  logic all_centred = 1'b0;

  always_ff @(posedge clk) begin
    steps_zero    <= steps == '0;
    steps_last    <= steps == 8'(LAST_TAP);
    steps_limit   <= steps == 8'(DESCEND_MAX);
    all_at_end    <= &(lane_flagged | delay_cflag);
    any_eye_small <= eye_small != '0;
    all_centred   <= lane_moving == '0;
    for (int l = 0; l < LANES; l++) begin
      run_empty[l]   <= run_length[l] == '0;
      run_longer[l]  <= run_length[l] >= best_length[l];
      eye_small[l]   <= best_length[l] < 8'(MIN_EYE_TAPS);
      lane_moving[l] <= remaining[l] != '0;
    end
  end

  // delay every lane by its own slip
  logic [4*LANES-1:0] aligned;
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [35:0] widened;
      widened = {16'd0, history[l]} << lane_slip[l];
      for (int t = 0; t < 4; t++)
        aligned[l + LANES*t] = widened[16 + t];
    end
  end

  // classify each aligned word one stage ahead of the sequencer
  logic [4*LANES-1:0] aligned_word = '0;
  logic [4*LANES-1:0] checked_word = '0;
  logic               word_ones = 1'b0;
  logic               word_zero = 1'b0;
  logic               previous_zero = 1'b0;
  logic [1:0]         phase = '0;
  logic               phase_locked = 1'b0;
  logic               word_expected;

  always_ff @(posedge clk) begin
    aligned_word  <= aligned;
    checked_word  <= aligned_word;
    word_ones     <= &aligned_word;
    word_zero     <= ~|aligned_word;
    previous_zero <= word_zero;
  end

  assign word_expected = phase[1] ? word_zero : word_ones;

  // widest error-free window of each lane, one cycle after the dwell
  always_ff @(posedge clk) begin
    if (state[S_DESCEND]) begin
      for (int l = 0; l < LANES; l++) begin
        run_length[l]  <= '0;
        best_length[l] <= '0;
        best_start[l]  <= '0;
      end
    end else if (evaluate) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_seen_error[l]) begin
          run_length[l] <= '0;
        end else begin
          run_length[l] <= run_length[l] + 8'd1;
          if (run_empty[l]) run_start[l] <= evaluated_tap;
          if (run_longer[l]) begin
            best_length[l] <= run_length[l] + 8'd1;
            best_start[l]  <= run_empty[l] ? evaluated_tap : run_start[l];
          end
        end
      end
    end
  end

  // Find the eye edge one bit time from the widest run. Eight failing taps in a row end an eye,
  // because jitter breaks an eye's edges into runs a few taps apart. The pair is the first good
  // tap of the next eye, or else the last good tap of the eye before, and it needs the matching
  // edge of the widest run itself, so a run cut off by tap 0 or tap 127 pairs with nothing.
  always_ff @(posedge clk) begin
    if (state[S_DESCEND]) begin
      in_best     <= '0;
      eye_closed  <= '0;
      best_closed <= '0;
      other_seen  <= '0;
      other_right <= '0;
      for (int l = 0; l < LANES; l++) gap_taps[l] <= 4'd8;
    end else if (evaluate) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_seen_error[l]) begin
          in_best[l] <= 1'b0;
          if (gap_taps[l] != 4'd8) gap_taps[l] <= gap_taps[l] + 4'd1;
          if (gap_taps[l] == 4'd7) begin
            eye_end[l]    <= evaluated_tap - 7'd8;
            eye_closed[l] <= 1'b1;
            if (best_length[l] != '0) best_closed[l] <= 1'b1;
          end
        end else begin
          gap_taps[l] <= '0;
          if (run_longer[l] && !in_best[l]) begin
            in_best[l]     <= 1'b1;
            best_closed[l] <= 1'b0;
            other_edge[l]  <= eye_end[l];
            other_seen[l]  <= eye_closed[l];
            other_right[l] <= 1'b1;
          end else if (run_empty[l] && best_closed[l] && (!other_seen[l] || other_right[l])
                       && best_start[l] != '0) begin
            other_edge[l]  <= evaluated_tap;
            other_seen[l]  <= 1'b1;
            other_right[l] <= 1'b0;
          end
          if ((in_best[l] || run_longer[l]) && evaluated_tap == 7'(LAST_TAP))
            other_seen[l] <= 1'b0;
        end
      end
    end
  end

  // training sequence, transitions
  logic to_descend;
  logic to_scan;
  logic scan_done;
  logic to_centre;
  logic centre_step;
  logic centre_fail;
  logic to_edge;
  logic edge_done;
  logic edge_fail;
  logic to_align;
  logic align_fail;
  logic to_verify;
  logic verify_fail;
  logic to_ready;
  logic to_traffic;
  logic pattern_break;
  logic to_load;
  logic record_settled;

  always_comb begin
    to_descend    = state[S_LOAD] && tick && load_ticked && record_settled;
    to_scan       = state[S_DESCEND] && tick && !steps_zero && (all_at_end || steps_limit);
    scan_done     = state[S_SCAN] && tick && measuring && rounds == 3'(DWELL_ROUNDS - 1);
    to_centre     = scan_done && steps_last;
    centre_step   = state[S_CENTRE] && tick && measuring;
    centre_fail   = centre_step && any_eye_small;
    to_edge       = centre_step && !any_eye_small && all_centred;
    edge_done     = state[S_EDGE] && tick && measuring;
    edge_fail     = edge_done && (edge_seen != '1 || edge_bad != '0);
    to_align      = edge_done && !edge_fail;
    align_fail    = state[S_ALIGN] && align_step == 3'd4 && latest_none;
    to_verify     = state[S_ALIGN] && align_step == 3'd4 && !latest_none;
    verify_fail   = state[S_VERIFY] && measuring &&
                    (phase_locked ? !word_expected : (tick && !(word_ones && previous_zero)));
    to_ready      = state[S_VERIFY] && measuring && phase_locked && word_expected && tick &&
                    rounds == 3'(VERIFY_ROUNDS - 1);
    to_traffic    = state[S_READY] && phase == 2'd0 && !word_ones;
    pattern_break = state[S_READY] && !to_traffic && !word_expected;
    to_load       = centre_fail || edge_fail || align_fail || verify_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 10'd1 << S_LOAD;
    end else if (halt || pattern_break) begin
      state <= 10'd1 << S_HALT;
    end else begin
      state[S_LOAD]    <= to_load || (state[S_LOAD] && !to_descend);
      state[S_DESCEND] <= to_descend || (state[S_DESCEND] && !to_scan);
      state[S_SCAN]    <= to_scan || (state[S_SCAN] && !to_centre);
      state[S_CENTRE]  <= to_centre || (state[S_CENTRE] && !to_edge && !centre_fail);
      state[S_EDGE]    <= to_edge || (state[S_EDGE] && !edge_done);
      state[S_ALIGN]   <= to_align || (state[S_ALIGN] && !align_fail && !to_verify);
      state[S_VERIFY]  <= to_verify || (state[S_VERIFY] && !verify_fail && !to_ready);
      state[S_READY]   <= to_ready || (state[S_READY] && !to_traffic);
      state[S_TRAFFIC] <= to_traffic || state[S_TRAFFIC];
      state[S_HALT]    <= state[S_HALT];
    end
  end

  // training sequence, actions
  always_ff @(posedge clk) begin
    delay_move <= '0;
    trained    <= 1'b0;
    traffic    <= 1'b0;
    evaluate   <= 1'b0;
    word       <= checked_word;
    phase      <= phase + 2'd1;
    load_ticked <= state[S_LOAD] && (load_ticked || tick);

    // return every DELAYF to its default for at least one tick
    if (state[S_LOAD]) begin
      delay_load_n <= to_descend ? '1 : '0;
      lane_flagged <= '0;
      link_ready   <= 1'b0;
      phase_locked <= 1'b0;
      measuring    <= 1'b0;
      steps        <= '0;
    end

    // step down until every lane reports its end, and forget the last slip
    if (state[S_DESCEND])
      for (int l = 0; l < LANES; l++) lane_slip[l] <= '0;
    if (state[S_DESCEND] && tick) begin
      steps <= to_scan ? 8'd0 : steps + 8'd1;
      if (!steps_zero) lane_flagged <= lane_flagged | delay_cflag;
      if (!to_scan) begin
        delay_move      <= steps_zero ? ~lane_flagged : ~(lane_flagged | delay_cflag);
        delay_direction <= '1;
      end
    end

    // scan every tap for an error-free window
    if (state[S_SCAN]) begin
      if (measuring) lane_seen_error <= lane_seen_error | lane_error;
      if (tick && !measuring) begin
        measuring       <= 1'b1;
        lane_seen_error <= '0;
        rounds          <= '0;
      end
      if (tick && measuring && !scan_done) rounds <= rounds + 3'd1;
      if (scan_done) begin
        measuring     <= 1'b0;
        evaluate      <= 1'b1;
        evaluated_tap <= steps[6:0];
        if (!to_centre) begin
          steps           <= steps + 8'd1;
          delay_move      <= '1;
          delay_direction <= '0;
        end
      end
    end

    // walk every lane back to the centre of its widest window
    if (state[S_CENTRE]) begin
      edge_seen <= '0;
      edge_bad  <= '0;
      if (tick && !measuring) begin
        measuring <= 1'b1;
        for (int l = 0; l < LANES; l++)
          remaining[l] <= 7'(LAST_TAP) - (best_start[l] + best_length[l][7:1]);
      end
      if (to_edge) measuring <= 1'b0;
      if (centre_step && !to_edge && !centre_fail) begin
        delay_move      <= lane_moving;
        delay_direction <= '1;
        for (int l = 0; l < LANES; l++)
          if (lane_moving[l]) remaining[l] <= remaining[l] - 7'd1;
      end
    end

    // record where the pattern period of each lane starts
    if (state[S_EDGE]) begin
      if (measuring)
        for (int l = 0; l < LANES; l++)
          if (edge_found[l]) begin
            edge_seen[l] <= 1'b1;
            if (!edge_seen[l]) edge_position[l] <= edge_here[l];
            if (edge_multiple[l] || (edge_seen[l] && edge_position[l] != edge_here[l]))
              edge_bad[l] <= 1'b1;
          end
      if (tick && !measuring) measuring <= 1'b1;
      if (edge_done) begin
        measuring  <= 1'b0;
        align_step <= '0;
      end
    end

    // delay every lane to the latest one, then to a nibble boundary; step 0 waits for the
    // comparison of the final edge positions
    if (state[S_ALIGN]) begin
      align_step <= align_step + 3'd1;
      case (align_step)
        3'd1:
          for (int l = 0; l < LANES; l++) latest[l] <= behind[l] == '0;
        3'd2: begin
          latest_none     <= latest == '0;
          latest_position <= edge_position[0];
          for (int l = LANES - 1; l >= 0; l--)
            if (latest[l]) latest_position <= edge_position[l];
        end
        3'd3:
          for (int l = 0; l < LANES; l++) begin
            logic [3:0] lane_delay;
            lane_delay   = (latest_position - edge_position[l]) + {2'd0, 2'd0 - latest_position[1:0]};
            lane_slip[l] <= latest_none ? 4'd0 : lane_delay;
          end
        default: ;
      endcase
    end

    // lock the word phase and check whole periods of the pattern
    if (state[S_VERIFY]) begin
      if (!measuring && tick) measuring <= 1'b1;
      if (measuring && !phase_locked && word_ones && previous_zero) begin
        phase_locked <= 1'b1;
        phase        <= 2'd1;
        rounds       <= '0;
      end
      if (measuring && phase_locked && tick && !to_ready) rounds <= rounds + 3'd1;
      if (to_ready) begin
        link_ready <= 1'b1;
        trained    <= 1'b1;
      end
    end

    // wait for the first word that is not the pattern at a period boundary
    if (to_traffic || state[S_TRAFFIC]) traffic <= 1'b1;
    if (pattern_break) begin
      link_ready    <= 1'b0;
      pattern_error <= 1'b1;
    end

    // stop on lost framing and stay stopped until the link reset
    if (halt || state[S_HALT]) begin
      link_ready <= 1'b0;
      traffic    <= 1'b0;
    end

    if (rst) begin
      link_ready      <= 1'b0;
      traffic         <= 1'b0;
      pattern_error   <= 1'b0;
      phase_locked    <= 1'b0;
      measuring       <= 1'b0;
      delay_load_n    <= '0;
      delay_direction <= '0;
    end
  end

  // attempt results, a halt after the scan overrides the step that ends in the same cycle
  logic [2:0] event_result;
  logic       event_counted;

  always_comb begin
    event_result = 3'd0;
    if (halt || pattern_break) begin
      if (state[S_CENTRE] || state[S_EDGE] || state[S_ALIGN] || state[S_VERIFY] || state[S_READY])
        event_result = 3'd6;
    end else if (to_ready)
      event_result = 3'd1;
    else if (centre_fail)
      event_result = 3'd2;
    else if (edge_fail)
      event_result = 3'd3;
    else if (align_fail)
      event_result = 3'd4;
    else if (verify_fail)
      event_result = 3'd5;
    if (rst) event_result = 3'd0;

    // a lock that breaks before traffic is the same attempt
    event_counted = !state[S_READY];
  end

  // Register the end of an attempt and each lane's checks, off the paths of the sequencer. The
  // widest runs, edges and slips stay still until the next descent, which waits for the copy to
  // be acknowledged, so only the result and the count are held here.
  logic [2:0]       ended_result = '0;
  logic             ended_counted = 1'b0;
  logic [LANES-1:0] eye_fault = '0;
  logic [LANES-1:0] edge_fault = '0;

  always_ff @(posedge clk) begin
    ended_result  <= event_result;
    ended_counted <= event_counted;
    eye_fault     <= eye_small;
    edge_fault    <= ~edge_seen | edge_bad;
  end

  // send the record once the last one has been acknowledged
  logic       acknowledge_sync;
  logic       record_due = 1'b0;
  logic [2:0] due_result = '0;
  logic       due_counted = 1'b0;
  logic       due_eye = 1'b0;
  logic       due_edge = 1'b0;
  logic [2:0] record_result = '0;
  logic [7:0] record_attempts = '0;

  rxp_sync sync_acknowledge (.clk, .d(record_acknowledge), .q(acknowledge_sync));

  assign record_settled = !record_due && ended_result == 3'd0 && acknowledge_sync == record_request;

  always_ff @(posedge clk) begin
    if (ended_result != 3'd0) begin
      record_due  <= 1'b1;
      due_result  <= ended_result;
      due_counted <= ended_counted || (record_due && due_counted);
      due_eye     <= ended_result == 3'd2;
      due_edge    <= ended_result == 3'd3;
    end else if (record_due && acknowledge_sync == record_request) begin
      record_due      <= 1'b0;
      record_result   <= due_result;
      record_attempts <= record_attempts + 8'(due_counted);
      record_request  <= ~record_request;
      lane_fault      <= ({LANES{due_eye}} & eye_fault) | ({LANES{due_edge}} & edge_fault);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_record
    assign lane_record[29*l +: 29] = {lane_fault[l], other_right[l], other_seen[l], other_edge[l], lane_slip[l],
                                      best_start[l], best_length[l]};
  end

  assign link_record = {record_attempts, record_result};

  // compare every pair of edge positions a cycle ahead of their use, off the alignment step
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < LANES; m++)
        behind[l][m] <= ((edge_position[l] - edge_position[m]) & 4'h8) != '0;
endmodule
