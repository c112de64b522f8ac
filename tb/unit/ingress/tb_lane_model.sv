// Lane, DELAYF and IDDRX2F model

// Each lane samples the transmitted bit stream at a time set by its own lag and
// DELAYF tap, and returns a random bit near every bit edge, so the eye of a lane
// is BIT_PS - 2 * GUARD_PS wide. One sample in OUTLIER_ODDS gets OUTLIER_PS more
// jitter, so a sampling point at the edge of the eye sees occasional errors.
module tb_lane_model #(
  parameter int LANES       = 8,
  parameter int BIT_PS      = 1667,
  parameter int TAP_PS      = 25,
  parameter int GUARD_PS    = 400,
  parameter int JITTER_PS   = 40,
  parameter int OUTLIER_PS  = 160,
  parameter int OUTLIER_ODDS = 64,
  parameter int DEFAULT_TAP = 40
) (
  input  logic               clk,
  input  logic [4*LANES-1:0] tx_word,
  output logic [4*LANES-1:0] lane_bits,
  input  logic [LANES-1:0]   delay_load_n,
  input  logic [LANES-1:0]   delay_move,
  input  logic [LANES-1:0]   delay_direction,
  output logic [LANES-1:0]   delay_cflag
);
  localparam int RING = 256;

  longint lag_ps [LANES];
  int     guard_ps [LANES];
  int     tap [LANES];
  int     tap_late1 [LANES];
  int     tap_late2 [LANES];
  logic   move_seen [LANES];
  bit     jitter_free [LANES];
  int     since_step [LANES];
  int     upset_lane [$];
  int     upset_first [$];
  int     upset_last [$];
  int     upset_cycle [$];
  logic   stream [LANES][RING];
  longint cycle_count = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lag_ps[l]    = 0;
      guard_ps[l]  = GUARD_PS;
      tap[l]       = DEFAULT_TAP;
      tap_late1[l] = DEFAULT_TAP;
      tap_late2[l] = DEFAULT_TAP;
      move_seen[l] = 1'b0;
      jitter_free[l] = 1'b0;
      since_step[l] = -1;
      for (int k = 0; k < RING; k++) stream[l][k] = 1'b0;
    end
    lane_bits   = '0;
    delay_cflag = '0;
  end

  // set the lag of one lane, 16 bit times are added to keep sampling causal
  function automatic void set_lag(input int lane, input longint lag);
    lag_ps[lane] = lag + 16 * BIT_PS;
  endfunction

  function automatic int tap_of(input int lane);
    return tap[lane];
  endfunction

  // narrow or widen the eye of one lane
  function automatic void set_guard(input int lane, input int guard);
    guard_ps[lane] = guard;
  endfunction

  // sample one lane at its DELAYF setting alone, without jitter or outliers
  function automatic void set_jitter_free(input int lane, input bit free);
    jitter_free[lane] = free;
  endfunction

  // whether a jitter-free sample at a tap lies inside the eye of its bit
  function automatic bit tap_in_eye(input int lane, input int at_tap);
    longint fraction;
    fraction = (BIT_PS - (lag_ps[lane] + longint'(at_tap * TAP_PS)) % BIT_PS) % BIT_PS;
    return fraction >= guard_ps[lane] && fraction <= BIT_PS - guard_ps[lane];
  endfunction

  // Invert the first bit that a lane samples a given number of cycles after each upward DELAYF step,
  // while its tap lies in a band. Only the scan steps upward, so descent and centring see nothing.
  function automatic void add_upset(input int lane, input int first_tap, input int last_tap, input int cycle);
    upset_lane.push_back(lane);
    upset_first.push_back(first_tap);
    upset_last.push_back(last_tap);
    upset_cycle.push_back(cycle);
  endfunction

  function automatic void clear_upsets();
    upset_lane.delete();
    upset_first.delete();
    upset_last.delete();
    upset_cycle.delete();
  endfunction

  function automatic bit upset_now(input int lane);
    foreach (upset_lane[u])
      if (upset_lane[u] == lane && upset_cycle[u] == since_step[lane] && tap_late2[lane] >= upset_first[u] &&
          tap_late2[lane] <= upset_last[u])
        return 1'b1;
    return 1'b0;
  endfunction

  // delay from the transmitted bit to the sampling point, lag and tap
  function automatic longint delay_of(input int lane);
    return lag_ps[lane] + longint'(tap[lane] * TAP_PS);
  endfunction

  always @(posedge clk) begin
    // DELAYF steps, the new tap reaches the sampler two cycles later
    for (int l = 0; l < LANES; l++) begin
      if (since_step[l] >= 0) since_step[l] = since_step[l] + 1;
      if (!delay_load_n[l]) begin
        tap[l] = DEFAULT_TAP;
        since_step[l] = -1;
      end else if (delay_move[l] && !move_seen[l]) begin
        if (delay_direction[l] && tap[l] > 0) tap[l] = tap[l] - 1;
        else if (!delay_direction[l] && tap[l] < 127) tap[l] = tap[l] + 1;
        since_step[l] = delay_direction[l] ? -1 : 0;
      end
      move_seen[l] = delay_move[l];
      tap_late2[l] = tap_late1[l];
      tap_late1[l] = tap[l];
      delay_cflag[l] <= (tap[l] == 0 || tap[l] == 127);
    end

    // transmitted bits, word bit l + LANES*t on lane l in slot t
    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 4; t++)
        stream[l][(4 * cycle_count + t) % RING] = tx_word[l + LANES * t];

    // received bits
    for (int l = 0; l < LANES; l++)
      for (int t = 0; t < 4; t++) begin
        longint sample_time, bit_index, fraction;
        sample_time = (4 * cycle_count + t) * BIT_PS - lag_ps[l] - tap_late2[l] * TAP_PS;
        if (!jitter_free[l]) begin
          sample_time = sample_time + longint'($urandom_range(2 * JITTER_PS)) - JITTER_PS;
          if ($urandom_range(OUTLIER_ODDS - 1) == 0)
            sample_time = sample_time + longint'($urandom_range(2 * OUTLIER_PS)) - OUTLIER_PS;
        end
        if (sample_time < 0) begin
          lane_bits[4*l + t] <= 1'b0;
        end else begin
          bit_index = sample_time / BIT_PS;
          fraction  = sample_time - bit_index * BIT_PS;
          if (fraction < guard_ps[l] || fraction > BIT_PS - guard_ps[l])
            lane_bits[4*l + t] <= 1'($urandom_range(1));
          else
            lane_bits[4*l + t] <= stream[l][bit_index % RING] ^ (t == 0 && upset_now(l));
        end
      end
    cycle_count = cycle_count + 1;
  end
endmodule
