// Lane record copy and checks

module tb_lane_records #(
  parameter int LANES  = 8,
  parameter int BIT_PS = 1667,
  parameter int TAP_PS = 25
) (
  input  logic                clk_ctl,
  input  logic [29*LANES-1:0] lane_record,
  input  logic [10:0]         link_record,
  input  logic                record_request,
  output logic                record_acknowledge
);
  logic [29*LANES+10:0] copy;

  rxp_record_copy #(.WIDTH(29*LANES + 11)) record_copy (
    .clk(clk_ctl), .request(record_request), .value({link_record, lane_record}),
    .acknowledge(record_acknowledge), .copy);

  // fields of the copy, as the control block shows them
  function automatic int result();
    return int'(copy[29*LANES +: 3]);
  endfunction

  function automatic int attempts();
    return int'(copy[29*LANES + 3 +: 8]);
  endfunction

  function automatic int width(input int l);
    return int'(copy[29*l +: 8]);
  endfunction

  function automatic int first(input int l);
    return int'(copy[29*l + 8 +: 7]);
  endfunction

  function automatic int slip(input int l);
    return int'(copy[29*l + 15 +: 4]);
  endfunction

  function automatic int other(input int l);
    return int'(copy[29*l + 19 +: 7]);
  endfunction

  function automatic bit other_seen(input int l);
    return copy[29*l + 26];
  endfunction

  function automatic bit other_right(input int l);
    return copy[29*l + 27];
  endfunction

  function automatic bit fault(input int l);
    return copy[29*l + 28];
  endfunction

  // taps from the widest run to its pair, one bit time
  function automatic int pair_taps(input int l);
    return other_right(l) ? first(l) + width(l) - 1 - other(l) : other(l) - first(l);
  endfunction

  // pair distances of every locked lane checked, for their mean
  int pair_sum = 0;
  int pair_count = 0;

  // Check a locked lane against the tap that the DELAYF model holds. The widest run must lie in an
  // eye of the model, its middle must be the tap, and its pair one bit time away within the few
  // taps by which jitter moves each edge.
  function automatic string locked_problem(input int l, input int tap, input int min_width, input int max_width);
    int taps_per_bit;
    int last;
    taps_per_bit = (BIT_PS + TAP_PS / 2) / TAP_PS;
    if (fault(l))
      return $sformatf("lane %0d marked at fault after a lock", l);
    if (first(l) + width(l) / 2 != tap)
      return $sformatf("lane %0d chosen tap %0d, the DELAYF holds %0d", l, first(l) + width(l) / 2, tap);
    if (width(l) < min_width || width(l) > max_width)
      return $sformatf("lane %0d window of %0d taps, expected %0d to %0d", l, width(l), min_width, max_width);
    last = first(l) + width(l) - 1;

    // a run that starts at tap 0 or ends at tap 127 has no edge there to pair
    if ((first(l) == 0 || last == 127) && other_seen(l))
      return $sformatf("lane %0d window %0d..%0d cut off by the sweep, but paired with tap %0d", l, first(l), last,
                       other(l));
    if (first(l) == 0 || last == 127)
      return "";

    // the next eye starts inside the sweep, or the one before ends inside it
    if (!other_seen(l) && (first(l) + taps_per_bit + 4 <= 127 || last >= taps_per_bit + 4))
      return $sformatf("lane %0d window %0d..%0d has no edge pair", l, first(l), last);
    if (!other_seen(l))
      return "";
    if (pair_taps(l) < taps_per_bit - 8 || pair_taps(l) > taps_per_bit + 8)
      return $sformatf("lane %0d edge pair %0d taps apart, expected %0d", l, pair_taps(l), taps_per_bit);
    pair_sum += pair_taps(l);
    pair_count++;
    return "";
  endfunction

  // the mean step that the pairs give, in ps
  function automatic real mean_step_ps();
    return pair_count == 0 ? 0.0 : real'(BIT_PS) * pair_count / pair_sum;
  endfunction

  // Slip plus the whole bits of lag that the lane's sampling point sees. Every lane of a link
  // that is aligned gives the same value, a multiple of four bits.
  function automatic int aligned_bits(input int l, input longint delay_ps);
    return slip(l) + int'((delay_ps + BIT_PS - 1) / BIT_PS);
  endfunction

  function automatic void show(input string what);
    $display("%0t records %s: result %0d, attempts %0d", $time, what, result(), attempts());
    for (int l = 0; l < LANES; l++)
      $display("  lane %0d: window %0d taps at %0d, slip %0d, pair %s %0d (%0d taps)%s", l, width(l), first(l),
               slip(l), other_seen(l) ? (other_right(l) ? "right" : "left") : "none", other(l),
               other_seen(l) ? pair_taps(l) : 0, fault(l) ? ", at fault" : "");
  endfunction
endmodule
