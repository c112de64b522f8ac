// Training dwell tests

localparam int  DWELL_SCAN_CYCLES = 10_240;
localparam real DWELL_BIT_PS      = 1_666.666_667;
localparam real DWELL_STOP_US     = 2.0;
localparam real DWELL_UP_LIMIT_US = 400.0;

// first link-ready rise and first clock edge once armed
realtime dwell_rise_time [3];
realtime dwell_edge_time [3];
bit      dwell_rise_armed [3] = '{0, 0, 0};
bit      dwell_edge_armed [3] = '{0, 0, 0};

function automatic void dwell_ready_rose(int link);
  if (!dwell_rise_armed[link]) return;
  dwell_rise_armed[link] = 0;
  dwell_rise_time[link] = $realtime;
endfunction

function automatic void dwell_clock_moved(int link);
  if (!dwell_edge_armed[link]) return;
  dwell_edge_armed[link] = 0;
  dwell_edge_time[link] = $realtime;
endfunction

always @(posedge in0_link_ready) dwell_ready_rose(0);
always @(posedge in1_link_ready) dwell_ready_rose(1);
always @(posedge ret_link_ready) dwell_ready_rose(2);
always @(in0_clk) dwell_clock_moved(0);
always @(in1_clk) dwell_clock_moved(1);
always @(ret_clk) dwell_clock_moved(2);

// Shortest link cycle that the bench gives a link, four bit times of its forwarded clock. The
// packet engines can also wander about their offset, so the wander is added.
function automatic real dwell_cycle_ps(int link);
  real ppm;
  if (link == 0) ppm = engine0.ppm + (engine0.wander_ppm < 0.0 ? -engine0.wander_ppm : engine0.wander_ppm);
  else if (link == 1) ppm = engine1.ppm + (engine1.wander_ppm < 0.0 ? -engine1.wander_ppm : engine1.wander_ppm);
  else ppm = bridge.ret_ppm;
  return 4.0 * DWELL_BIT_PS / (1.0 + ppm * 1.0e-6);
endfunction

function automatic real dwell_ppm(int link);
  return link == 0 ? engine0.ppm : link == 1 ? engine1.ppm : bridge.ret_ppm;
endfunction

// wait for every armed link-ready
task automatic dwell_wait_ready(realtime start, string when);
  while ((dwell_rise_armed[0] || dwell_rise_armed[1] || dwell_rise_armed[2] || !bridge.traffic)
         && $realtime - start < DWELL_UP_LIMIT_US * US)
    wait_us(0.5);
  for (int link = 0; link < 3; link++)
    if (dwell_rise_armed[link]) begin
      fail($sformatf("%s: link-ready did not rise within %.0f us %s", link_title(link), DWELL_UP_LIMIT_US, when));
      finish_test(0);
    end
  if (!bridge.traffic) begin
    fail($sformatf("egress carries no traffic %.0f us %s", DWELL_UP_LIMIT_US, when));
    finish_test(0);
  end
endtask

// Stop every receive clock for a while, then start them again and wait until every link has
// trained once more. Each link's restart time is the first edge of its returning clock.
task automatic dwell_retrain_at_pins(output realtime restart [3]);
  note($sformatf("forwarded clocks of both ingress links and the return link stop for %.1f us", DWELL_STOP_US));
  for (int link = 0; link < 3; link++) run_link_clock(link, 0);
  wait_us(DWELL_STOP_US);

  // arm the probes, then restart
  dwell_rise_armed = '{1, 1, 1};
  dwell_edge_armed = '{1, 1, 1};
  for (int link = 0; link < 3; link++) run_link_clock(link, 1);
  note("forwarded clocks start again");
  dwell_wait_ready($realtime, "after the clocks restarted");
  for (int link = 0; link < 3; link++) restart[link] = dwell_edge_time[link];
endtask

// time to link-ready against the scan
function automatic void dwell_check_time(int link, realtime start, string from);
  real cycle_ps = dwell_cycle_ps(link);
  real taken_ps = dwell_rise_time[link] - start;
  real least_ps = DWELL_SCAN_CYCLES * cycle_ps;
  note($sformatf("%s at %.0f ppm: link-ready %.3f us after %s, %.0f of its link cycles, the scan alone takes %.3f us",
                 link_title(link), dwell_ppm(link), taken_ps / US, from, taken_ps / cycle_ps, least_ps / US));
  if (taken_ps < least_ps)
    fail($sformatf("%s: link-ready %.3f us after %s, earlier than the %0d link cycles (%.3f us) of the scan",
                   link_title(link), taken_ps / US, from, DWELL_SCAN_CYCLES, least_ps / US));
endfunction

// time from the board reset, and from a restart of every forwarded clock, to link-ready
task automatic lanes_training_time();
  realtime release_time;
  realtime restart [3];

  begin_check("link-ready after the board reset");
  board_reset_n = 1'b0;
  wait_us(1.0);
  dwell_rise_armed = '{1, 1, 1};
  board_reset_n = 1'b1;
  release_time = $realtime;
  note("board reset released");
  dwell_wait_ready(release_time, "of the board reset");
  for (int link = 0; link < 3; link++) dwell_check_time(link, release_time, "the board reset");

  begin_check("link-ready after the forwarded clocks restart");
  wait_us(2.0);
  dwell_retrain_at_pins(restart);
  for (int link = 0; link < 3; link++) dwell_check_time(link, restart[link], "its clock restarted");

  // each link trained once more in the bench
  if (engine0.trainings != 1 || engine1.trainings != 1 || bridge.ret_trainings != 2)
    fail($sformatf("trainings seen by the bench: ingress 0 %0d, ingress 1 %0d, return %0d, expected 1, 1 and 2",
                   engine0.trainings, engine1.trainings, bridge.ret_trainings));
endtask

// Jitter of every receive lane for the fringe test, either way. It leaves 1,667 - 688 - 600 =
// 379 ps (15 taps) of taps that always pass, and the chance of a tap falls from one to nothing over
// the 600 ps of jitter on either side, so a few taps on each side pass by chance.
localparam real DWELL_JITTER_PS      = 300.0;
localparam int  DWELL_TRAININGS      = 3;
localparam real DWELL_BOUND_SIGMA    = 6.0;
localparam int  DWELL_FAULT_EDGES    = 10;

// Mean and variance of the widest run of one lane. Taps pass on their own, so the chance that no
// run reaches a width follows from the length of the run that ends at each tap. The whole sweep is
// one sequence, so a lane with two eyes and a run cut off at tap 0 or tap 127 need no special case.
function automatic void dwell_run_moments(real chance [128], output real mean, output real variance);
  real square = 0.0;
  mean = 0.0;
  for (int width = 1; width <= 128; width++) begin
    real ending [128];
    real reached = 1.0;
    for (int run = 0; run < width; run++) ending[run] = 0.0;
    ending[0] = 1.0;
    for (int tap = 0; tap < 128; tap++) begin
      real open = 0.0;
      for (int run = 0; run < width; run++) open += ending[run];
      for (int run = width - 1; run > 0; run--) ending[run] = ending[run - 1] * chance[tap];
      ending[0] = open * (1.0 - chance[tap]);
    end
    for (int run = 0; run < width; run++) reached -= ending[run];
    if (reached < 1.0e-14) break;
    mean += reached;
    square += (2 * width - 1) * reached;
  end
  variance = square - mean * mean;
endfunction

// expected sum over the 18 lanes
function automatic void dwell_expect_sum(int edges, output real mean, output real variance);
  mean = 0.0;
  variance = 0.0;
  for (int select = 0; select < READOUT_LANES; select++) begin
    real chance [128];
    real lane_mean;
    real lane_variance;
    for (int tap = 0; tap < 128; tap++) begin
      bit sure;
      chance[tap] = tap_chance(readout_skew(select), readout_jitter(select), tap, sure) ** (real'(edges) / TRAINING_EDGES);
    end
    dwell_run_moments(chance, lane_mean, lane_variance);
    if (verbose && edges == TRAINING_EDGES)
      note($sformatf("%s, skew %.0f ps: widest run %.2f taps expected, deviation %.2f", lane_name(select),
                     readout_skew(select), lane_mean, $sqrt(lane_variance)));
    mean += lane_mean;
    variance += lane_variance;
  end
endfunction

// read every lane, check that its link locked in a new attempt and add up the widest runs
task automatic dwell_read_widths(int training, ref int counts [3], output int total);
  total = 0;
  for (int select = 0; select < READOUT_LANES; select++) begin
    lane_reading reading;
    int          link = link_of(select);
    read_lane(select, reading);
    if (verbose) note($sformatf("training %0d, %s: %s", training, lane_name(select), describe_reading(reading)));
    if (reading.status[3:0] != RESULT_LOCKED)
      fail($sformatf("training %0d, %s: result %0d, expected a lock", training, lane_name(select), reading.status[3:0]));
    if (select == 0 || select == 8 || select == 16) begin
      int advance = 8'(reading.status[15:8] - counts[link]);
      if (advance < 1)
        fail($sformatf("training %0d, %s: attempt count %0d has not moved", training, link_title(link),
                       reading.status[15:8]));
      else if (advance > 1)
        note($sformatf("training %0d, %s: %0d attempts ended since the last reading", training, link_title(link),
                       advance));
      counts[link] = reading.status[15:8];
    end else if (reading.status[15:8] != counts[link])
      fail($sformatf("training %0d, %s: attempt count %0d, the link's first lane shows %0d", training,
                     lane_name(select), reading.status[15:8], counts[link]));
    total += reading.window[7:0];
  end
endtask

// Sum the widest runs of every lane over several trainings and compare with the chances of the
// fringe taps for 34 edges a tap. The trainings are independent, so the mean and the variance of
// the sum are the trainings times those of one, and the sum must lie within six deviations of its
// mean. The sum leans upwards, so a good design leaves the bound about once in 10^8 runs, not the
// 2 x 10^-9 of a normal sum. One training alone would pass a dwell of one settle time about once
// in a hundred runs, hence three.
task automatic lanes_dwell_fringe();
  real     mean;
  real     variance;
  real     fault_mean;
  real     fault_variance;
  real     deviation;
  real     score;
  int      counts [3] = '{0, 0, 0};
  int      total = 0;
  realtime restart [3];

  // jitter on every receive lane, skews as drawn from the seed
  engine0.jitter_ps = DWELL_JITTER_PS;
  engine1.jitter_ps = DWELL_JITTER_PS;
  bridge.ret_jitter_ps = DWELL_JITTER_PS;
  note($sformatf("lane jitter %.0f ps either way on all %0d receive lanes, DELAYF step %0d ps, sampler window %.0f ps",
                 DWELL_JITTER_PS, READOUT_LANES, readout_step_ps, readout_aperture_ps));

  // expected sum of one training, as specified and with one settle time watched
  dwell_expect_sum(TRAINING_EDGES, mean, variance);
  dwell_expect_sum(DWELL_FAULT_EDGES, fault_mean, fault_variance);
  note($sformatf("sum of widest runs in one training: %.2f taps expected, deviation %.2f, at %0d edges a tap",
                 mean, $sqrt(variance), TRAINING_EDGES));
  note($sformatf("sum of widest runs in one training at %0d edges a tap: %.2f taps, deviation %.2f",
                 DWELL_FAULT_EDGES, fault_mean, $sqrt(fault_variance)));

  // power-up training, then retrains at the pins
  begin_check("widest runs of every lane");
  bring_up();
  for (int training = 1; training <= DWELL_TRAININGS; training++) begin
    int sum;
    if (training > 1) dwell_retrain_at_pins(restart);
    wait_us(1.0);
    dwell_read_widths(training, counts, sum);
    note($sformatf("training %0d: widest runs add up to %0d taps over %0d lanes", training, sum, READOUT_LANES));
    total += sum;
  end

  // compare the total with its expectation
  begin_check("sum of widest runs against the fringe chances");
  deviation = $sqrt(DWELL_TRAININGS * variance);
  score = (total - DWELL_TRAININGS * mean) / deviation;
  note($sformatf("widest runs over %0d trainings: %0d taps, %.2f expected, deviation %.2f, z %.2f; %.2f expected at %0d edges a tap",
                 DWELL_TRAININGS, total, DWELL_TRAININGS * mean, deviation, score, DWELL_TRAININGS * fault_mean,
                 DWELL_FAULT_EDGES));
  if (score > DWELL_BOUND_SIGMA || score < -DWELL_BOUND_SIGMA)
    fail($sformatf("widest runs add up to %0d taps over %0d trainings, %.2f deviations from the %.2f expected",
                   total, DWELL_TRAININGS, score, DWELL_TRAININGS * mean));
endtask

`RXP_TEST("lanes_training_time", lanes_training_time())
`RXP_TEST("lanes_dwell_fringe", lanes_dwell_fringe())
