// Lane and clock readout tests

localparam logic [15:0] REG_LANE_SELECT  = 16'h0230;
localparam logic [15:0] REG_LANE_STATUS  = 16'h0234;
localparam logic [15:0] REG_LANE_WINDOW  = 16'h0238;
localparam logic [15:0] REG_LANE_EDGES   = 16'h023C;
localparam logic [15:0] REG_CLOCK_WINDOW = 16'h0240;
localparam logic [15:0] REG_CLOCK_PPM    = 16'h0244;
localparam logic [15:0] REG_CLOCK_COUNT  = 16'h0250;

localparam int RESULT_LOCKED    = 1;
localparam int RESULT_EYE_SMALL = 2;

localparam int          READOUT_LANES      = 18;
localparam logic [31:0] PPM_NO_WINDOW      = 32'h8000_0000;
localparam int          PPM_STOPPED        = -1_000_000;
localparam real         READOUT_BIT_PS     = 1_666.666_667;
localparam real         EDGES_PER_US       = 18.75;
localparam real         WINDOW0_US         = 1_600.0;
localparam int          WINDOW0_EDGES      = 30_000;
localparam int          TRAINING_EDGES     = 34;

// The DELAYF step and the sampler's setup and hold window are those of the cell models in
// sim/prims/rxp_prims.sv, read from one lane's instances so that the expectations follow the models.
int  readout_step_ps;
real readout_aperture_ps;

initial begin
  readout_step_ps = dut.g_ingress[0].phy.g_lane[0].delay.TAP_PS;
  readout_aperture_ps = dut.g_ingress[0].phy.g_lane[0].deserializer.APERTURE_PS;
end

// a tap range is left out of the widest run when its chance of passing is below this
localparam real RUN_CHANCE_FLOOR = 1.0e-4;
// a single tap is taken as surely failing below this chance
localparam real TAP_CHANCE_FLOOR = 1.0e-6;

// one lane's readings
typedef struct packed {
  logic [31:0] status;
  logic [31:0] window;
  logic [31:0] edges;
} lane_reading;

// one eye of a lane's sweep as the bench's delay and jitter give it
typedef struct {
  int  first_possible;
  int  last_possible;
  int  first_sure;
  int  last_sure;
  int  left_low;
  int  right_high;
  bit  has_core;
} eye_range;

// what a lane's record must show
typedef struct {
  int  left_low, left_high;
  int  right_low, right_high;
  int  width_low, width_high;
  int  tap_low, tap_high;
  int  other_kind;
  int  other_low, other_high;
  bit  predictable;
} lane_expectation;

localparam int OTHER_NONE     = 0;
localparam int OTHER_NEXT     = 1;
localparam int OTHER_PREVIOUS = 2;
localparam int OTHER_EITHER   = 3;

// bench settings of a receive lane by select
function automatic real readout_skew(int select);
  if (select < 8) return engine0.skew_ps[select];
  if (select < 16) return engine1.skew_ps[select - 8];
  return bridge.ret_skew_ps[select - 16];
endfunction

function automatic real readout_jitter(int select);
  real lane_value;
  real link_value;
  if (select < 8) begin
    lane_value = engine0.lane_jitter_ps[select];
    link_value = engine0.jitter_ps;
  end else if (select < 16) begin
    lane_value = engine1.lane_jitter_ps[select - 8];
    link_value = engine1.jitter_ps;
  end else begin
    lane_value = bridge.ret_lane_jitter_ps[select - 16];
    link_value = bridge.ret_jitter_ps;
  end
  return lane_value < 0.0 ? link_value : lane_value;
endfunction

function automatic string lane_name(int select);
  if (select < 8) return $sformatf("ingress 0 lane %0d", select);
  if (select < 16) return $sformatf("ingress 1 lane %0d", select - 8);
  return $sformatf("return lane %0d", select - 16);
endfunction

// Chance that one tap passes. The drivers draw each edge's jitter from 2,001 evenly spaced values
// and cut it at the bit boundaries, and the IDDRX2F model gives a noise bit for an edge within its
// window before a sampling edge, wrong half the time, so the tap passes with (1 - bad / 2) ^ 34.
function automatic real tap_chance(real skew_ps, real jitter_ps, int tap, output bit sure);
  int  whole;
  real fraction;
  int  bad = 0;
  real low_ps = READOUT_BIT_PS / 2.0 - readout_aperture_ps;
  real high_ps = READOUT_BIT_PS / 2.0;
  whole = int'(skew_ps / READOUT_BIT_PS - 0.5);
  if (whole < 0) whole = 0;
  if (whole > 2) whole = 2;
  fraction = skew_ps - whole * READOUT_BIT_PS;
  for (int draw = 0; draw <= 2000; draw++) begin
    real offset = fraction + (real'(draw) - 1000.0) * jitter_ps / 1000.0;
    real position;
    if (offset < 1.0) offset = 1.0;
    if (offset > READOUT_BIT_PS - 1.0) offset = READOUT_BIT_PS - 1.0;
    position = offset + tap * readout_step_ps;
    position = position - READOUT_BIT_PS * $floor(position / READOUT_BIT_PS);
    if (position > low_ps && position < high_ps) bad++;
    if (jitter_ps == 0.0) begin
      bad = bad * 2001;
      break;
    end
  end
  sure = bad == 0;
  return (1.0 - bad / 4002.0) ** TRAINING_EDGES;
endfunction

// Work out the record of a lane from its skew and jitter. Each eye has a core of taps at which no
// jittered edge reaches the sampler's window, which always pass, and a fringe on either side that
// passes by chance. The widest run holds a core and reaches into the fringe while every tap in
// between passes, and the range stops where the chance of that falls below RUN_CHANCE_FLOOR. The
// other edge can be any fringe tap of the neighbouring eye above TAP_CHANCE_FLOOR. Where two eyes
// can both be the widest, each gives one expectation, in tap order.
function automatic void expect_lane(int select, output lane_expectation options [$]);
  real      skew_ps = readout_skew(select);
  real      jitter_ps = readout_jitter(select);
  real      chance [128];
  bit       sure [128];
  eye_range eyes [$];
  int       widest_low = 0;

  options.delete();
  for (int tap = 0; tap < 128; tap++) chance[tap] = tap_chance(skew_ps, jitter_ps, tap, sure[tap]);

  // split the sweep into eyes at the taps that surely fail
  for (int tap = 0; tap < 128; tap++) begin
    eye_range eye;
    if (chance[tap] < TAP_CHANCE_FLOOR) continue;
    eye.first_possible = tap;
    eye.has_core = 0;
    while (tap < 127 && chance[tap + 1] >= TAP_CHANCE_FLOOR) tap++;
    eye.last_possible = tap;
    for (int k = eye.first_possible; k <= eye.last_possible; k++)
      if (sure[k]) begin
        if (!eye.has_core) eye.first_sure = k;
        eye.last_sure = k;
        eye.has_core = 1;
      end
    if (eye.has_core) begin
      real run = 1.0;
      eye.left_low = eye.first_sure;
      while (eye.left_low > eye.first_possible && run * chance[eye.left_low - 1] >= RUN_CHANCE_FLOOR) begin
        run *= chance[eye.left_low - 1];
        eye.left_low--;
      end
      run = 1.0;
      eye.right_high = eye.last_sure;
      while (eye.right_high < eye.last_possible && run * chance[eye.right_high + 1] >= RUN_CHANCE_FLOOR) begin
        run *= chance[eye.right_high + 1];
        eye.right_high++;
      end
    end
    eyes.push_back(eye);
  end

  // keep the eyes that can hold the widest run
  foreach (eyes[i])
    if (eyes[i].has_core && eyes[i].last_sure - eyes[i].first_sure + 1 > widest_low)
      widest_low = eyes[i].last_sure - eyes[i].first_sure + 1;
  foreach (eyes[i]) begin
    lane_expectation result;
    if (eyes[i].has_core ? eyes[i].right_high - eyes[i].left_low + 1 < widest_low
                         : eyes[i].last_possible - eyes[i].first_possible + 1 < widest_low)
      continue;
    result.predictable = eyes[i].has_core;
    if (!result.predictable) begin
      options.push_back(result);
      continue;
    end

    // edges, width and chosen tap of the widest run
    result.left_low = eyes[i].left_low;
    result.left_high = eyes[i].first_sure;
    result.right_low = eyes[i].last_sure;
    result.right_high = eyes[i].right_high;
    result.width_low = result.right_low - result.left_high + 1;
    result.width_high = result.right_high - result.left_low + 1;
    result.tap_low = 127;
    result.tap_high = 0;
    for (int left = result.left_low; left <= result.left_high; left++)
      for (int right = result.right_low; right <= result.right_high; right++) begin
        int tap = left + (right - left + 1) / 2;
        if (tap < result.tap_low) result.tap_low = tap;
        if (tap > result.tap_high) result.tap_high = tap;
      end

    // the next eye's left edge pairs with the run's left edge, the previous eye's right edge with its right edge
    result.other_kind = OTHER_NONE;
    if (i + 1 < eyes.size() && !eyes[i + 1].has_core) begin
      result.other_kind = OTHER_EITHER;
    end else if (i + 1 < eyes.size()) begin
      result.other_kind = OTHER_NEXT;
      result.other_low = eyes[i + 1].first_possible;
      result.other_high = eyes[i + 1].first_sure;
    end else if (i > 0) begin
      result.other_kind = OTHER_PREVIOUS;
      result.other_low = eyes[i - 1].last_sure;
      result.other_high = eyes[i - 1].last_possible;
    end
    options.push_back(result);
  end
endfunction

// read the three registers of one lane
task automatic read_lane(int select, output lane_reading reading);
  write_register(REG_LANE_SELECT, select);
  read_register(REG_LANE_STATUS, reading.status);
  read_register(REG_LANE_WINDOW, reading.window);
  read_register(REG_LANE_EDGES, reading.edges);
endtask

function automatic string describe_reading(lane_reading reading);
  return $sformatf("result %0d, attempts %0d, flags %b, window %0d taps at tap %0d, slip %0d, edges %0d %0d, other %0d",
                   reading.status[3:0], reading.status[15:8], reading.status[20:16], reading.window[7:0],
                   reading.window[14:8], reading.window[19:16], reading.edges[6:0], reading.edges[14:8],
                   reading.edges[22:16]);
endfunction

function automatic bit in_range(int value, int low, int high);
  return value >= low && value <= high;
endfunction

// check the fields of one lane against the spec's layout and the bench's eye
function automatic void check_lane(int select, lane_reading reading, int result, int attempts, bit at_fault,
                                   int shift = 0);
  string name = lane_name(select);
  lane_expectation options [$];
  lane_expectation expected;
  int chosen = -1;
  int width = reading.window[7:0];
  int tap = reading.window[14:8];
  int left = reading.edges[6:0];
  int right = reading.edges[14:8];
  int other = reading.edges[22:16];
  bit other_valid = reading.status[18];
  int step = 1;

  note($sformatf("%s, skew %.0f ps, jitter %.0f ps either way: %s", name, readout_skew(select),
                 readout_jitter(select), describe_reading(reading)));
  if (reading.status[3:0] != result || reading.status[15:8] != attempts)
    fail($sformatf("%s: result %0d after %0d attempts, expected result %0d after %0d", name, reading.status[3:0],
                   reading.status[15:8], result, attempts));
  if (reading.status[20] != at_fault)
    fail($sformatf("%s: fault mark %b, expected %b", name, reading.status[20], at_fault));
  if (reading.status[31:21] != 0 || reading.status[7:4] != 0 || reading.window[31:20] != 0
      || reading.window[15] != 0 || reading.edges[31:23] != 0 || reading.edges[15] != 0 || reading.edges[7] != 0)
    fail($sformatf("%s: unused bits set, status %h window %h edges %h", name, reading.status, reading.window,
                   reading.edges));
  if (width == 0) begin
    if (reading.window != 0 || reading.edges != 0)
      fail($sformatf("%s: a widest run of 0 taps with window %h and edges %h", name, reading.window, reading.edges));
    return;
  end

  // run, tap and edge flags agree with each other
  if (right - left + 1 != width) fail($sformatf("%s: edges %0d and %0d for a run of %0d taps", name, left, right, width));
  if (tap != left + width / 2) fail($sformatf("%s: tap %0d for a run of %0d taps from %0d", name, tap, width, left));
  if (reading.status[16] != (left != 0) || reading.status[17] != (right != 127))
    fail($sformatf("%s: edge flags %b%b for a run from %0d to %0d", name, reading.status[17], reading.status[16],
                   left, right));
  if (!other_valid && (other != 0 || reading.status[19]))
    fail($sformatf("%s: other edge %0d, previous %b, without its valid flag", name, other, reading.status[19]));

  // find the eye that holds the run
  expect_lane(select, options);
  foreach (options[i])
    if (chosen < 0 && options[i].predictable && in_range(left, options[i].left_low - step, options[i].left_high + step))
      chosen = i;
  if (chosen < 0) begin
    foreach (options[i])
      fail($sformatf("%s: widest run %0d to %0d, expected left edge %0d to %0d and right edge %0d to %0d%s", name,
                     left, right, options[i].left_low, options[i].left_high, options[i].right_low,
                     options[i].right_high, options[i].predictable ? "" : " (an eye of fringe taps only)"));
    if (options.size() == 0) fail($sformatf("%s: the bench's settings give no eye", name));
    return;
  end
  expected = options[chosen];

  // Where several eyes can be widest, an earlier one must have been shorter and a later one no longer.
  foreach (options[i])
    if (i != chosen && options[i].predictable
        && (i < chosen ? width <= options[i].width_low : width < options[i].width_low))
      fail($sformatf("%s: run of %0d taps chosen, another eye is surely %0d taps or more", name, width,
                     options[i].width_low));

  // run, tap and edges against the bench's eye, within one step
  if (!in_range(left, expected.left_low - step, expected.left_high + step)
      || !in_range(right, expected.right_low - step, expected.right_high + step))
    fail($sformatf("%s: widest run %0d to %0d, expected left edge %0d to %0d and right edge %0d to %0d", name,
                   left, right, expected.left_low, expected.left_high, expected.right_low, expected.right_high));
  if (!in_range(width, expected.width_low - step, expected.width_high + step))
    fail($sformatf("%s: widest run %0d taps, expected %0d to %0d", name, width, expected.width_low,
                   expected.width_high));
  expected.tap_low += shift;
  expected.tap_high += shift;
  if (!in_range(tap, expected.tap_low - step, expected.tap_high + step))
    fail($sformatf("%s: chosen tap %0d, expected %0d to %0d", name, tap, expected.tap_low, expected.tap_high));

  // the other edge
  case (expected.other_kind)
    OTHER_NEXT: begin
      if (other_valid != (left != 0) || (other_valid && reading.status[19]))
        fail($sformatf("%s: other edge flags %b%b, expected the next eye's left edge, valid %b", name,
                       reading.status[19], other_valid, left != 0));
      if (other_valid && !in_range(other, expected.other_low - step, expected.other_high + step))
        fail($sformatf("%s: next eye's left edge %0d, expected %0d to %0d", name, other, expected.other_low,
                       expected.other_high));
    end
    OTHER_PREVIOUS: begin
      if (other_valid != (right != 127) || (other_valid && !reading.status[19]))
        fail($sformatf("%s: other edge flags %b%b, expected the previous eye's right edge, valid %b", name,
                       reading.status[19], other_valid, right != 127));
      if (other_valid && !in_range(other, expected.other_low - step, expected.other_high + step))
        fail($sformatf("%s: previous eye's right edge %0d, expected %0d to %0d", name, other, expected.other_low,
                       expected.other_high));
    end
    // a next eye of fringe taps alone may or may not show, so either pairing is right
    OTHER_EITHER:
      note($sformatf("%s: the next eye lies in the fringe at the end of the sweep, other edge not compared", name));
    default:
      if (other_valid) fail($sformatf("%s: other edge %0d where the sweep holds no other eye", name, other));
  endcase
  if (verbose)
    note($sformatf("%s expected: run %0d to %0d taps, left %0d to %0d, right %0d to %0d, tap %0d to %0d, other kind %0d %0d to %0d",
                   name, expected.width_low, expected.width_high, expected.left_low, expected.left_high,
                   expected.right_low, expected.right_high, expected.tap_low, expected.tap_high,
                   expected.other_kind, expected.other_low, expected.other_high));
endfunction

// A lane's delay to its word is its skew, its tap and its slip. The tap puts the sampling point at
// the eye centre, a whole number of bit times from the skew, and the slip must make up the rest, so
// the whole bit times of skew plus tap, counted from the centre, plus the slip is one number per link.
function automatic void check_slips(int first, int count, lane_reading readings [READOUT_LANES]);
  real centre_ps = READOUT_BIT_PS / 2.0 + (READOUT_BIT_PS - readout_aperture_ps) / 2.0;
  int  total [$];
  real reading_ps [$];
  real spread_ps;
  for (int select = first; select < first + count; select++) begin
    real delay_ps = readout_skew(select) + readings[select].window[14:8] * readout_step_ps;
    int  bits = int'($floor((delay_ps - centre_ps) / READOUT_BIT_PS + 0.5));
    total.push_back(bits + readings[select].window[19:16]);
    reading_ps.push_back(-(readings[select].window[19:16] * READOUT_BIT_PS + readings[select].window[14:8] * readout_step_ps));
  end
  foreach (total[i])
    if (total[i] != total[0])
      fail($sformatf("%s: slip %0d with %0d whole bit times of delay, the link's first lane gives %0d in all",
                     lane_name(first + i), readings[first + i].window[19:16], total[i] - readings[first + i].window[19:16],
                     total[0]));
  spread_ps = reading_ps.max()[0] - reading_ps.min()[0];
  note($sformatf("%s: lanes line up at %0d bit times, skew read back as %.0f ps from the slips and taps",
                 first < 8 ? "ingress 0" : first < 16 ? "ingress 1" : "return", total[0], spread_ps));
endfunction

// attempts that the bench saw end in a lock, for each link
function automatic int locks_seen(int link);
  if (link == 0) return engine0.trainings + (in0_link_ready ? 1 : 0);
  if (link == 1) return engine1.trainings + (in1_link_ready ? 1 : 0);
  return bridge.ret_trainings;
endfunction

function automatic int link_of(int select);
  return select < 8 ? 0 : select < 16 ? 1 : 2;
endfunction

// read and check every lane of every link that is up
task automatic check_locked_lanes(ref lane_reading readings [READOUT_LANES], input int skip_link = -1);
  int shift = planted_note("readout_tap") ? 2 : 0;
  for (int select = 0; select < READOUT_LANES; select++) begin
    read_lane(select, readings[select]);
    if (link_of(select) != skip_link)
      check_lane(select, readings[select], RESULT_LOCKED, locks_seen(link_of(select)) % 256, 0,
                 select == 0 ? shift : 0);
  end
  if (skip_link != 0) check_slips(0, 8, readings);
  if (skip_link != 1) check_slips(8, 8, readings);
  if (skip_link != 2) check_slips(16, 2, readings);
endtask

// Count and offset of one clock. The expected count is the edge rate at the bench's offset times the
// window, which the oscillator's period sets, and the reading may be one edge off either way.
function automatic void check_clock(int link, real ppm, logic [31:0] offset, logic [31:0] count, int shift = 0);
  real window_us = WINDOW0_US * osc_half_ps / 20_000.0;
  real exact = EDGES_PER_US * (1.0 + ppm * 1.0e-6) * window_us;
  int  offset_from_count = int'((longint'(count) - WINDOW0_EDGES) * 1_000_000 / WINDOW0_EDGES);
  real offset_expected = ((1.0 + ppm * 1.0e-6) * 20_000.0 / osc_half_ps - 1.0) * 1.0e6 + shift;
  note($sformatf("link %0d at %.0f ppm: %0d edges in window 0 (%.2f expected), reads %0d ppm", link, ppm, count,
                 exact, $signed(offset)));
  if (real'(count) < exact - 1.0 || real'(count) > exact + 1.0)
    fail($sformatf("link %0d: CLOCK_COUNT %0d, expected %.2f within one edge", link, count, exact));
  if ($signed(offset) != offset_from_count)
    fail($sformatf("link %0d: CLOCK_PPM %0d for %0d edges, expected %0d", link, $signed(offset), count,
                   offset_from_count));
  if ($signed(offset) < offset_expected - 34.4 || $signed(offset) > offset_expected + 34.4)
    fail($sformatf("link %0d: CLOCK_PPM %0d, expected %.1f within 34.4 ppm", link, $signed(offset),
                   offset_expected));
endfunction

// read all three clocks and check them against the bench's offsets
task automatic check_clocks(realtime window_start, input int stopped_link = -1);
  logic [31:0] offsets [3];
  logic [31:0] again [3];
  logic [31:0] counts [3];
  real         ppm [3] = '{engine0.ppm, engine1.ppm, bridge.ret_ppm};
  int          shift = planted_note("readout_ppm") ? 40 : 0;
  for (int link = 0; link < 3; link++) read_register(REG_CLOCK_PPM + 16'(4 * link), offsets[link]);
  for (int link = 0; link < 3; link++) read_register(REG_CLOCK_COUNT + 16'(4 * link), counts[link]);
  for (int link = 0; link < 3; link++) read_register(REG_CLOCK_PPM + 16'(4 * link), again[link]);
  if ($realtime > window_start + 2.0 * WINDOW0_US * US - 2.0 * US)
    fail("clock readings taken too late, a second window may have ended among them");
  for (int link = 0; link < 3; link++) begin
    if (again[link] != offsets[link])
      fail($sformatf("link %0d: CLOCK_PPM changed from %0d to %0d inside one window", link, $signed(offsets[link]),
                     $signed(again[link])));
    if (link == stopped_link) begin
      note($sformatf("link %0d stopped: %0d edges in window 0, reads %0d ppm", link, counts[link],
                     $signed(offsets[link])));
      if ($signed(offsets[link]) != PPM_STOPPED + shift || counts[link] != 0)
        fail($sformatf("link %0d stopped: CLOCK_PPM %0d and CLOCK_COUNT %0d, expected %0d and 0", link,
                       $signed(offsets[link]), counts[link], PPM_STOPPED + shift));
    end else check_clock(link, ppm[link], offsets[link], counts[link], shift);
  end
endtask

// start window 0 and return the time at which it started
task automatic start_window0(output realtime start);
  realtime t0 = $realtime;
  write_register(REG_CLOCK_WINDOW, 0);
  start = t0;
  expect_register(REG_CLOCK_WINDOW, 0, "clock window");
endtask

task automatic wait_window_end(realtime start);
  realtime end_time = start + WINDOW0_US * US + 5.0 * US;
  note($sformatf("waiting for the end of window 0 at %.1f us", end_time / US));
  while ($realtime < end_time) wait_us(10.0);
endtask

// bench settings of the matched test
task automatic set_matched_board();
  real skew0 [8] = '{0.0, 480.0, 1250.0, 1700.0, 2150.0, 2600.0, 3050.0, 3333.0};
  real jitter0 [8] = '{150.0, 0.0, 40.0, 150.0, 200.0, 10.0, 100.0, 150.0};
  real skew1 [8] = '{3200.0, 2890.0, 150.0, 950.0, 1480.0, 2330.0, 640.0, 2010.0};
  real jitter1 [8] = '{20.0, 150.0, 150.0, 80.0, 0.0, 150.0, 180.0, 60.0};
  engine0.skew_ps = skew0;
  engine0.lane_jitter_ps = jitter0;
  engine1.skew_ps = skew1;
  engine1.lane_jitter_ps = jitter1;
  bridge.ret_skew_ps = '{300.0, 2700.0};
  bridge.ret_lane_jitter_ps = '{150.0, 60.0};
  engine0.ppm = -294.0;
  engine1.ppm = 287.0;
  bridge.ret_ppm = 61.0;
  note($sformatf("DELAYF step %0d ps and sampler window %.0f ps from the cell models", readout_step_ps,
                 readout_aperture_ps));
  note($sformatf("clocks: ingress 0 %.0f ppm, ingress 1 %.0f ppm, return %.0f ppm", engine0.ppm, engine1.ppm,
                 bridge.ret_ppm));
endtask

// every record and clock reading against the bench's delays, jitter and offsets
task automatic test_readouts_match();
  lane_reading readings [READOUT_LANES];
  realtime     window_start;
  set_matched_board();
  bring_up();
  wait_us(1.0);

  begin_check("lane records after training");
  check_locked_lanes(readings);

  begin_check("clock readings in window 0");
  start_window0(window_start);
  wait_window_end(window_start);
  check_clocks(window_start);
endtask


// release the board reset and wait for the return and egress links and the ingress links asked for
task automatic readout_bring_up(bit ingress0, bit ingress1);
  realtime t0;
  board_reset_n = 1'b0;
  wait_us(1.0);
  board_reset_n = 1'b1;
  t0 = $realtime;
  note("board reset released");
  while (!(ret_link_ready && bridge.traffic && (in0_link_ready || !ingress0) && (in1_link_ready || !ingress1))
         && $realtime - t0 < 600.0 * US)
    wait_us(0.5);
  if (!(ret_link_ready && bridge.traffic && (in0_link_ready || !ingress0) && (in1_link_ready || !ingress1))) begin
    fail($sformatf("links not up after 600 us: ingress %b%b, return %b, egress %b", in0_link_ready,
                   in1_link_ready, ret_link_ready, bridge.traffic));
    finish_test(0);
  end
  note($sformatf("links up after %.1f us", ($realtime - t0) / US));
endtask

// Read every lane of a link from one record. A link that keeps failing writes a new record about
// every 60 us, so read again while the attempt count moves during the reads.
task automatic read_link_record(int first, int count, ref lane_reading readings [READOUT_LANES]);
  for (int pass = 0; pass < 4; pass++) begin
    logic [31:0] status;
    bit          moved = 0;
    for (int select = first; select < first + count; select++) read_lane(select, readings[select]);
    write_register(REG_LANE_SELECT, first);
    read_register(REG_LANE_STATUS, status);
    for (int select = first; select < first + count; select++)
      if (readings[select].status[15:8] != status[15:8]) moved = 1;
    if (!moved) return;
    note($sformatf("%s: a new attempt ended during the reads, reading the link again", lane_name(first)));
  end
  fail($sformatf("%s: the attempt count moved during four passes of reads", lane_name(first)));
endtask

// compare one lane's registers with an earlier reading
function automatic void expect_same_record(int select, lane_reading now, lane_reading saved, string when);
  if (now != saved)
    fail($sformatf("%s %s: %s, the last record was %s", lane_name(select), when, describe_reading(now),
                   describe_reading(saved)));
endfunction

// read a link's state from STATUS
task automatic read_link_state(int link, output int state);
  logic [31:0] status;
  read_register(REG_STATUS, status);
  state = status[8 + 2 * link +: 2];
endtask

// one lane of ingress 0 with a closed eye, its link records every failed attempt
localparam int READOUT_CLOSED_LANE = 3;

task automatic test_readouts_no_lock();
  lane_reading first_pass [READOUT_LANES];
  lane_reading second_pass [READOUT_LANES];
  int          fault_lane = planted_note("readout_fault_lane") ? READOUT_CLOSED_LANE + 1 : READOUT_CLOSED_LANE;
  int          state;
  realtime     t_first;
  realtime     t_second;
  set_matched_board();

  // Keep the closed lane's jittered edges clear of the bit boundaries, where the driver would cut
  // them: 800 ps +- 600 ps leaves a good window of no width against the sampler's 688 ps.
  engine0.skew_ps[READOUT_CLOSED_LANE] = 800.0;
  engine0.lane_jitter_ps[READOUT_CLOSED_LANE] = 600.0;
  readout_bring_up(0, 1);
  wait_us(1.0);

  begin_check("records of the links that lock");
  for (int select = 8; select < READOUT_LANES; select++) begin
    read_lane(select, first_pass[select]);
    check_lane(select, first_pass[select], RESULT_LOCKED, locks_seen(link_of(select)) % 256, 0);
  end
  check_slips(8, 8, first_pass);
  check_slips(16, 2, first_pass);

  begin_check("records of the link that never locks");
  read_link_state(0, state);
  if (state != 1) fail($sformatf("ingress 0 state %0d, expected 1 while it trains", state));
  if (in0_link_ready) fail("ingress 0 raised link-ready with a closed eye");
  t_first = $realtime;
  read_link_record(0, 8, first_pass);
  for (int select = 0; select < 8; select++) begin
    lane_reading reading = first_pass[select];
    if (select == READOUT_CLOSED_LANE) begin
      note($sformatf("%s, skew %.0f ps, jitter %.0f ps either way: %s", lane_name(select), readout_skew(select),
                     readout_jitter(select), describe_reading(reading)));
      if (reading.status[3:0] != RESULT_EYE_SMALL || reading.status[20] != (select == fault_lane)
          || reading.window[7:0] >= 8)
        fail($sformatf("%s: %s, expected result 2 with a run below 8 taps and fault mark %b", lane_name(select),
                       describe_reading(reading), select == fault_lane));
    end else check_lane(select, reading, RESULT_EYE_SMALL, first_pass[0].status[15:8], select == fault_lane);
    if (reading.status[15:8] != first_pass[0].status[15:8] || reading.status[15:8] == 0)
      fail($sformatf("%s: %0d attempts, lane 0 shows %0d", lane_name(select), reading.status[15:8],
                     first_pass[0].status[15:8]));
    if (reading.window[19:16] != 0)
      fail($sformatf("%s: slip %0d after an attempt that ended before alignment", lane_name(select),
                     reading.window[19:16]));
  end

  // read again after a few more attempts
  begin_check("attempt count of the link that never locks");
  wait_us(300.0);
  t_second = $realtime;
  read_link_record(0, 8, second_pass);
  begin
    int advance = 8'(second_pass[0].status[15:8] - first_pass[0].status[15:8]);
    int most = int'((t_second - t_first) / (10.0 * US)) + 1;
    note($sformatf("ingress 0: %0d attempts recorded at %.1f us, %0d at %.1f us", first_pass[0].status[15:8],
                   t_first / US, second_pass[0].status[15:8], t_second / US));
    if (advance < 1 || advance > most)
      fail($sformatf("ingress 0: attempts rose by %0d in %.1f us, expected 1 to %0d", advance,
                     (t_second - t_first) / US, most));
  end
  for (int select = 0; select < 8; select++) begin
    if (second_pass[select].status[3:0] != RESULT_EYE_SMALL
        || second_pass[select].status[15:8] != second_pass[0].status[15:8]
        || second_pass[select].status[20] != (select == fault_lane))
      fail($sformatf("%s on the second pass: %s", lane_name(select), describe_reading(second_pass[select])));
    if (select != READOUT_CLOSED_LANE)
      check_lane(select, second_pass[select], RESULT_EYE_SMALL, second_pass[0].status[15:8], select == fault_lane);
  end

  // the locked links kept their records
  begin_check("records of the locked links after the failed attempts");
  for (int select = 8; select < READOUT_LANES; select++) begin
    read_lane(select, second_pass[select]);
    expect_same_record(select, second_pass[select], first_pass[select], "after the failed attempts of ingress 0");
  end
endtask

// read a range of lanes again and compare each with its last record
task automatic expect_lanes_kept(int first, int count, lane_reading saved [READOUT_LANES], string when);
  for (int select = first; select < first + count; select++) begin
    lane_reading now;
    read_lane(select, now);
    expect_same_record(select, now, saved[select], when);
  end
endtask

// wait until a link comes up once more than it had, and give its record time to reach the registers
task automatic wait_link_up(int link, int locks_before);
  realtime t0 = $realtime;
  while (!(locks_seen(link) > locks_before && (link != 2 || bridge.traffic)) && $realtime - t0 < 400.0 * US)
    wait_us(0.5);
  if (locks_seen(link) <= locks_before) fail($sformatf("link %0d not up again within 400 us", link));
  note($sformatf("link %0d up again after %.1f us", link, ($realtime - t0) / US));
  wait_us(1.0);
endtask

// The scan alone takes 128 taps of 256 bit times, 54.6 us, so an attempt cut 20 us after a reset
// ends always ends nothing.
localparam real CUT_AFTER_US = 20.0;

// a link reset between the scan and the read, and one that cuts the next attempt's scan
task automatic test_readouts_link_reset();
  lane_reading saved [READOUT_LANES];
  lane_reading after [READOUT_LANES];
  int          extra = planted_note("readout_cut_counts") ? 1 : 0;
  int          attempts;
  int          locks;
  realtime     t_release;
  set_matched_board();
  bring_up();
  wait_us(1.0);

  begin_check("records before the resets");
  check_locked_lanes(saved);
  if (planted_note("readout_record_kept")) saved[7].edges[22:16] += 1;

  // hold ingress 0 in reset and read its last record
  begin_check("ingress 0 record during its reset");
  note("ingress 0 domain reset");
  locks = locks_seen(0);
  request_reset("ingress 0", 1);
  wait_us(1.0);
  if (in0_link_ready) fail("ingress 0 link-ready high during its reset");
  expect_lanes_kept(0, READOUT_LANES, saved, "during the ingress 0 reset");

  // release, then cut the new attempt in its scan, reading lane 7 in between
  begin_check("ingress 0 record while it retrains");
  request_reset("ingress 0", 0);
  t_release = $realtime;
  expect_lanes_kept(7, 1, saved, "while ingress 0 retrains");
  while ($realtime < t_release + CUT_AFTER_US * US) wait_us(0.1);
  note("ingress 0 domain reset in the scan");
  request_reset("ingress 0", 1);
  wait_us(2.0);
  request_reset("ingress 0", 0);
  expect_lanes_kept(7, 1, saved, "after the attempt cut off in its scan");

  // the new attempt adds one to the count
  begin_check("ingress 0 record after it retrained");
  wait_link_up(0, locks);
  check_locked_lanes(after, -1);
  attempts = saved[0].status[15:8] + 1 + extra;
  if (after[0].status[15:8] != 8'(attempts))
    fail($sformatf("ingress 0: %0d attempts after the retrain, expected %0d", after[0].status[15:8], 8'(attempts)));
  for (int select = 8; select < READOUT_LANES; select++)
    expect_same_record(select, after[select], saved[select], "after the ingress 0 resets");

  // the return link cannot be read in its reset, so cut its attempt the same way and count
  begin_check("return record after its resets");
  note("return domain reset");
  locks = locks_seen(2);
  request_reset("return", 1);
  wait_us(2.0);
  request_reset("return", 0);
  t_release = $realtime;
  while ($realtime < t_release + CUT_AFTER_US * US) wait_us(0.1);
  note("return domain reset in the scan");
  request_reset("return", 1);
  wait_us(2.0);
  request_reset("return", 0);
  wait_link_up(2, locks);
  saved = after;
  check_locked_lanes(after, -1);
  attempts = saved[16].status[15:8] + 1 + extra;
  if (after[16].status[15:8] != 8'(attempts))
    fail($sformatf("return: %0d attempts after the retrain, expected %0d", after[16].status[15:8], 8'(attempts)));
  if (bridge.ret_trainings != after[16].status[15:8])
    fail($sformatf("return: %0d attempts recorded, the bridge saw the link come up %0d times",
                   after[16].status[15:8], bridge.ret_trainings));
  for (int select = 0; select < 16; select++)
    expect_same_record(select, after[select], saved[select], "after the return resets");
endtask

// time one register read
task automatic timed_read(logic [15:0] address, output logic [31:0] data, output real took_us);
  realtime t0 = $realtime;
  read_register(address, data);
  took_us = ($realtime - t0) / US;
endtask

// reads while the forwarded clock of ingress 1 is stopped
task automatic test_readouts_clock_stopped();
  lane_reading saved [READOUT_LANES];
  lane_reading after [READOUT_LANES];
  realtime     window_start;
  logic [31:0] running_offset;
  logic [31:0] value;
  real         took_us;
  real         longest_lane_us = 0.0;
  real         longest_other_us = 0.0;
  int          state;
  int          locks;
  set_matched_board();
  bring_up();
  wait_us(1.0);

  begin_check("records and clocks with every clock running");
  check_locked_lanes(saved);
  if (planted_note("readout_record_kept")) saved[9].edges[22:16] += 1;
  start_window0(window_start);
  wait_window_end(window_start);
  check_clocks(window_start);
  read_register(REG_CLOCK_PPM + 16'd4, running_offset);

  // stop the clock, then start a window that it spends stopped
  begin_check("reads while the ingress 1 clock is stopped");
  note("ingress 1 forwarded clock stops");
  locks = locks_seen(1);
  engine1.enabled = 0;
  wait_us(2.0);
  start_window0(window_start);
  read_link_state(1, state);
  if (state != 0) fail($sformatf("ingress 1 state %0d with its clock stopped, expected 0", state));

  // time the lane reads against reads of the control block and of the port bus
  for (int select = 8; select < 16; select++) begin
    lane_reading now;
    write_register(REG_LANE_SELECT, select);
    timed_read(REG_LANE_STATUS, now.status, took_us);
    if (took_us > longest_lane_us) longest_lane_us = took_us;
    timed_read(REG_LANE_WINDOW, now.window, took_us);
    if (took_us > longest_lane_us) longest_lane_us = took_us;
    timed_read(REG_LANE_EDGES, now.edges, took_us);
    if (took_us > longest_lane_us) longest_lane_us = took_us;
    expect_same_record(select, now, saved[select], "with its clock stopped");
    timed_read(REG_SCRATCH, value, took_us);
    if (took_us > longest_other_us) longest_other_us = took_us;
    write_register(REG_QUEUE_SELECT, QUEUES + select);
    timed_read(REG_QUEUE_ACCEPTED, value, took_us);
    if (took_us > longest_other_us) longest_other_us = took_us;
  end
  note($sformatf("longest lane read %.3f us, longest SCRATCH or QUEUE_ACCEPTED read %.3f us", longest_lane_us,
                 longest_other_us));
  if (longest_lane_us > longest_other_us + 0.5)
    fail($sformatf("a lane read took %.3f us with the clock stopped, other reads at most %.3f us", longest_lane_us,
                   longest_other_us));

  // the readings keep the last complete window until the new one ends
  read_register(REG_CLOCK_PPM + 16'd4, value);
  if (value != running_offset)
    fail($sformatf("CLOCK_PPM1 reads %0d before the stopped window ends, the last complete window gave %0d",
                   $signed(value), $signed(running_offset)));

  begin_check("clock readings after a window with the clock stopped");
  wait_window_end(window_start);
  check_clocks(window_start, 1);
  expect_lanes_kept(8, 8, saved, "after a whole window with its clock stopped");

  // restart the clock, the link retrains and records one more attempt
  begin_check("ingress 1 record after its clock returns");
  note("ingress 1 forwarded clock returns");
  engine1.enabled = 1;
  wait_link_up(1, locks);
  check_locked_lanes(after);
  if (after[8].status[15:8] != 8'(saved[8].status[15:8] + 1))
    fail($sformatf("ingress 1: %0d attempts after its clock returned, expected %0d", after[8].status[15:8],
                   8'(saved[8].status[15:8] + 1)));
endtask

// The return link must lock before any register can be read, so its first record is always there
// by the first read. The ingress links are held without a clock until the reads are done.
task automatic test_readouts_before_first();
  lane_reading reading;
  lane_reading readings [READOUT_LANES];
  logic [31:0] value;
  logic [31:0] empty_offset = planted_note("readout_empty") ? 32'd0 : PPM_NO_WINDOW;
  realtime     window_start;
  realtime     t_on;
  set_matched_board();
  engine0.enabled = 0;
  engine1.enabled = 0;
  readout_bring_up(0, 0);

  begin_check("lane registers before the first attempt");
  for (int select = 0; select < 32; select++) begin
    read_lane(select, reading);
    expect_register(REG_LANE_SELECT, select, "lane select");
    if (select == 16 || select == 17) begin
      if (select < READOUT_LANES) readings[select] = reading;
      check_lane(select, reading, RESULT_LOCKED, locks_seen(2) % 256, 0);
    end else if (reading.status != 0 || reading.window != 0 || reading.edges != 0)
      fail($sformatf("select %0d before any attempt of its link: status %h window %h edges %h", select,
                     reading.status, reading.window, reading.edges));
  end
  check_slips(16, 2, readings);
  write_register(REG_LANE_SELECT, 32'hFFFF_FFF2);
  expect_register(REG_LANE_SELECT, 32'h12, "lane select with unused bits written");

  begin_check("clock readings before the first window");
  expect_register(REG_CLOCK_WINDOW, 1, "clock window at its reset value");
  for (int link = 0; link < 3; link++) begin
    expect_register(REG_CLOCK_PPM + 16'(4 * link), empty_offset, $sformatf("CLOCK_PPM%0d before any window", link));
    expect_register(REG_CLOCK_COUNT + 16'(4 * link), 0, $sformatf("CLOCK_COUNT%0d before any window", link));
  end
  start_window0(window_start);
  for (int link = 0; link < 3; link++)
    expect_register(REG_CLOCK_PPM + 16'(4 * link), empty_offset,
                    $sformatf("CLOCK_PPM%0d in the first window 0", link));

  // Start the ingress clocks. Their links wait 10 us for a stable clock and then scan for 54.6 us,
  // so a read in the first 60 us still finds no record.
  begin_check("lane registers while the first attempt runs");
  engine0.enabled = 1;
  engine1.enabled = 1;
  t_on = $realtime;
  note("ingress forwarded clocks start");
  for (int select = 0; select < 16; select += 15) begin
    read_lane(select, reading);
    if (reading.status != 0 || reading.window != 0 || reading.edges != 0)
      fail($sformatf("%s %.1f us after its clock started: status %h window %h edges %h", lane_name(select),
                     ($realtime - t_on) / US, reading.status, reading.window, reading.edges));
  end
  if ($realtime - t_on > 60.0 * US) fail("the reads in the first attempt came too late");

  begin_check("records after the first attempts");
  wait_link_up(0, 0);
  wait_link_up(1, 0);
  check_locked_lanes(readings);

  // the first window 0 ends with the ingress clocks started part of the way through
  begin_check("clock readings after the first window");
  wait_window_end(window_start);
  for (int link = 0; link < 3; link++) begin
    logic [31:0] count;
    read_register(REG_CLOCK_PPM + 16'(4 * link), value);
    read_register(REG_CLOCK_COUNT + 16'(4 * link), count);
    if (link == 2) check_clock(link, bridge.ret_ppm, value, count);
    else begin
      int offset_from_count = int'((longint'(count) - WINDOW0_EDGES) * 1_000_000 / WINDOW0_EDGES);
      note($sformatf("link %0d, clock started inside the window: %0d edges, reads %0d ppm", link, count,
                     $signed(value)));
      if ($signed(value) != offset_from_count || count >= WINDOW0_EDGES || count == 0)
        fail($sformatf("link %0d: CLOCK_PPM %0d and CLOCK_COUNT %0d for a clock started inside the window", link,
                       $signed(value), count));
    end
  end
endtask

`RXP_TEST("readouts_match", test_readouts_match())
`RXP_TEST("readouts_no_lock", test_readouts_no_lock())
`RXP_TEST("readouts_link_reset", test_readouts_link_reset())
`RXP_TEST("readouts_clock_stopped", test_readouts_clock_stopped())
`RXP_TEST("readouts_before_first", test_readouts_before_first())
