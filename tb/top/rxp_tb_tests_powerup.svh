// Power-up tests with one forwarded clock stopped

localparam logic [15:0] REG_TRAININGS [3] = '{16'h040C, 16'h042C, 16'h0454};

// The link reset ends 10.0 us at the earliest after the clock returns (Registers, Link
// supervision), so the held link is watched until a little before that.
localparam real POWERUP_HELD_US  = 9.9;
localparam real POWERUP_EXTRA_US = 20.0;
localparam real POWERUP_WATCH_PS = 5_000.0;

realtime powerup_held_until;
int      powerup_samples = 0;
int      powerup_violations = 0;

function automatic string link_title(int link);
  return link == 0 ? "ingress 0" : link == 1 ? "ingress 1" : "return";
endfunction

function automatic logic link_ready_pin(int link);
  return link == 0 ? in0_link_ready : link == 1 ? in1_link_ready : ret_link_ready;
endfunction

// start or stop one forwarded clock in the bench
function automatic void run_link_clock(int link, bit running);
  if (link == 0) engine0.enabled = running;
  else if (link == 1) engine1.enabled = running;
  else bridge.ret_enabled = running;
endfunction

// sample link-ready and pause of the held link until its reset can end
task automatic watch_held_link(int link);
  #1;
  while ($realtime <= powerup_held_until) begin
    logic ready = link_ready_pin(link);
    logic pause = link == 0 ? in0_pause : link == 1 ? in1_pause : 1'b1;
    powerup_samples++;
    if (ready !== 1'b0 || pause !== 1'b1) begin
      powerup_violations++;
      if (powerup_violations <= 5)
        note($sformatf("%s held at %.3f us: link-ready %b%s", link_title(link), $realtime / US, ready,
                       link == 2 ? "" : $sformatf(", pause %b", pause)));
    end
    #(POWERUP_WATCH_PS);
  end
endtask

// the links other than the held one are up and the egress carries traffic
function automatic bit others_up(int link);
  return (link == 0 || in0_link_ready) && (link == 1 || in1_link_ready) && (link == 2 || ret_link_ready)
         && (link == 2 || bridge.traffic);
endfunction

// read the trainings-completed counter of every link and compare
task automatic check_trainings(int expected [3], string when);
  for (int other = 0; other < 3; other++) begin
    logic [31:0] count;
    read_register(REG_TRAININGS[other], count);
    note($sformatf("%s trainings completed %s: %0d", link_title(other), when, count));
    if (count != expected[other])
      fail($sformatf("%s: trainings-completed counter (%h) reads %0d %s, expected %0d", link_title(other),
                     REG_TRAININGS[other], count, when, expected[other]));
  end
endtask

// One forwarded clock stays stopped from power-up while the other links train. The held link
// must show link-ready low (pause high) until its clock has run long enough, then train once.
task automatic test_powerup_stopped(int link);
  string       name = link_title(link);
  realtime     t_release;
  realtime     t_start;
  logic [31:0] status;
  int          expected [3];

  // stop the clock before its first edge
  powerup_held_until = 1.0e6 * US;
  run_link_clock(link, 0);
  note($sformatf("%s forwarded clock stopped from power-up", name));
  fork
    watch_held_link(link);
  join_none

  // release the board reset and wait for the other links
  begin_check("other links up with one clock stopped");
  board_reset_n = 1'b0;
  wait_us(1.0);
  board_reset_n = 1'b1;
  t_release = $realtime;
  note("board reset released");
  while (!others_up(link) && $realtime - t_release < 600.0 * US) wait_us(0.5);
  if (!others_up(link)) begin
    fail($sformatf("links not up after 600 us: ingress %b%b, return %b, egress %b", in0_link_ready,
                   in1_link_ready, ret_link_ready, bridge.traffic));
    finish_test(0);
  end
  note($sformatf("other links up after %.1f us", ($realtime - t_release) / US));

  // read the held link's state and counters through the bridge
  if (link != 2) begin
    begin_check("link state and counters while held");
    read_register(REG_STATUS, status);
    note($sformatf("STATUS %h with %s held", status, name));
    for (int other = 0; other < 3; other++)
      if (status[8 + 2 * other +: 2] != (other == link ? 2'd0 : 2'd2))
        fail($sformatf("%s state %0d in STATUS, expected %0d", link_title(other), status[8 + 2 * other +: 2],
                       other == link ? 0 : 2));
    for (int other = 0; other < 3; other++) expected[other] = other == link ? 0 : 1;
    check_trainings(expected, "while held");
  end

  // Raise link-ready of the held link as a planted fault. Verilator keeps a released net at its
  // forced value until its driver changes, so the pin stays high until the clock starts.
  if (planted_note("held_ready")) begin
    if (link == 0) force in0_link_ready = 1'b1;
    else if (link == 1) force in1_link_ready = 1'b1;
    else force ret_link_ready = 1'b1;
    wait_us(1.0);
    release in0_link_ready;
    release in1_link_ready;
    release ret_link_ready;
  end
  wait_us(POWERUP_EXTRA_US);

  // start the clock and let the link train
  begin_check("held link trains once");
  t_start = $realtime;
  powerup_held_until = t_start + POWERUP_HELD_US * US;
  run_link_clock(link, 1);
  note($sformatf("%s forwarded clock starts", name));
  while ($realtime < powerup_held_until) wait_us(0.5);
  while (!(link_ready_pin(link) === 1'b1 && bridge.traffic) && $realtime - t_start < 400.0 * US) wait_us(0.5);
  if (link_ready_pin(link) !== 1'b1) begin
    fail($sformatf("%s not up within 400 us of its clock starting", name));
    finish_test(0);
  end
  note($sformatf("%s up %.1f us after its clock started", name, ($realtime - t_start) / US));
  wait_us(2.0);
  for (int other = 0; other < 3; other++)
    if (locks_seen(other) != 1)
      fail($sformatf("%s came up %0d times in the bench, expected once", link_title(other), locks_seen(other)));

  // judge link-ready and pause over the whole hold
  begin_check("link-ready low and pause high while held");
  note($sformatf("%s sampled %0d times every %.0f ns up to %.1f us after its clock started, %0d wrong",
                 name, powerup_samples, POWERUP_WATCH_PS / 1000.0, POWERUP_HELD_US, powerup_violations));
  if (powerup_samples == 0) fail("the held link was never sampled");
  if (powerup_violations != 0)
    fail($sformatf("%s: link-ready high or pause low in %0d of %0d samples while held", name,
                   powerup_violations, powerup_samples));

  // count one training of every link
  begin_check("trainings completed after one training each");
  read_register(REG_STATUS, status);
  if (status[13:8] != 6'h2A) fail($sformatf("STATUS %h, expected bits 13:8 to read 2A with every link up", status));
  expected = '{1, 1, 1};
  if (planted_note("training_count")) expected[link] = 2;
  check_trainings(expected, "after one training each");
endtask

`RXP_TEST("powerup_stopped_ingress0", test_powerup_stopped(0))
`RXP_TEST("powerup_stopped_ingress1", test_powerup_stopped(1))
`RXP_TEST("powerup_stopped_return", test_powerup_stopped(2))
`RXP_TEST("powerup_stopped_ingress0_held_ready", test_powerup_stopped(0))
`RXP_TEST("powerup_stopped_return_training_count", test_powerup_stopped(2))
