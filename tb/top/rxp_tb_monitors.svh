// Port monitors on the top-level interfaces

// record packet ops and packet data in the packer domain
for (genvar port = 0; port < 2; port++) begin : g_probe
  always @(posedge dut.clk_pk) begin
    if (board != null) begin
      if (dut.g_port[port].pkt_op_valid && dut.g_port[port].pkt_op_ready)
        board.log_op(port, int'(dut.g_port[port].pkt_op.kind), int'(dut.g_port[port].pkt_op.queue),
                     int'(dut.g_port[port].pkt_op.length), dut.g_port[port].pkt_op.hash, 1);
      if (dut.data_valid[port] && dut.data_ready[port]) board.log_data_word(port);
      if (dut.g_port[port].cpl_valid && dut.g_port[port].cpl_ready)
        board.log_event(port, dut.g_port[port].cpl_event.entry, dut.g_port[port].cpl_event.hash);
    end
  end
end

// no port takes a transfer while the logic behind it is in reset
// Each window comes from the registered reset copy that the unit on that side of the port acts on,
// because the copies follow the domain reset a cycle late.
int unsigned reset_violations = 0;
int unsigned reset_windows [string];
bit          first_cycle_access [string];

function automatic void reset_violation(string port_name);
  reset_violations++;
  if (reset_violations <= 10) fail($sformatf("%s transfer while the logic behind it is in reset", port_name));
endfunction

function automatic void note_reset_end(string domain, bit taken);
  if (reset_windows.exists(domain)) reset_windows[domain]++;
  else reset_windows[domain] = 1;
  if (taken) first_cycle_access[domain] = 1;
  if (verbose) note($sformatf("%s reset ends, %s in its first cycle", domain, taken ? "a transfer" : "no transfer"));
endfunction

// packer domain, per port
for (genvar port = 0; port < 2; port++) begin : g_reset_packer
  bit admission_last = 1'b1;
  bit reserve_last   = 1'b0;

  always @(posedge dut.clk_pk) begin
    bit admission, packer, writer, link, post, egress, taken;
    admission = dut.g_port[port].reset_admission.copy;
    packer    = dut.g_port[port].reset_packer.copy;
    writer    = dut.g_port[port].reset_writer.copy;
    link      = dut.g_ingress[port].reset_pk_link.copy;
    post      = dut.reset_pk_ret.copy;
    egress    = dut.reset_pk_egress.copy;

    if (link && dut.g_ingress[port].link_desc_valid && dut.g_ingress[port].link_desc_ready)
      reset_violation($sformatf("descriptor slice %0d", port));
    if ((link || admission) && dut.desc_valid[port] && dut.desc_ready[port])
      reset_violation($sformatf("descriptor %0d", port));
    if ((link || packer) && dut.data_valid[port] && dut.data_ready[port])
      reset_violation($sformatf("packet data %0d", port));
    if ((post || admission) && dut.post_valid[port] && dut.post_ready[port])
      reset_violation($sformatf("page post %0d", port));
    if ((admission || packer) && dut.g_port[port].pkt_op_valid && dut.g_port[port].pkt_op_ready)
      reset_violation($sformatf("packet op %0d", port));
    if ((admission || packer) && dut.g_port[port].flush_op_valid && dut.g_port[port].flush_op_ready)
      reset_violation($sformatf("flush op %0d", port));
    if ((admission || packer) && dut.g_port[port].done_valid)
      reset_violation($sformatf("op done %0d", port));
    // The reservation is offered from admission's flop and may stay high through a reset;
    // the writer takes it only outside its own reset. That is sound only while both reset
    // copies move in the same cycle, and a reservation must never start inside a reset.
    if (admission != writer)
      fail($sformatf("admission and writer reset copies of port %0d differ", port));
    if (admission_last && admission && dut.g_port[port].reserve_valid && !reserve_last)
      reset_violation($sformatf("ring reservation %0d", port));
    if ((admission || writer) && dut.g_port[port].writer.reserve_push)
      reset_violation($sformatf("ring reservation taken %0d", port));
    if ((packer || writer) && dut.g_port[port].cpl_valid && dut.g_port[port].cpl_ready)
      reset_violation($sformatf("completion event %0d", port));
    if ((packer || egress) && dut.line_valid[port] && dut.line_ready[port])
      reset_violation($sformatf("line frame %0d", port));
    if ((writer || egress) && dut.cl_valid[port] && dut.cl_ready[port])
      reset_violation($sformatf("completion line %0d", port));
    if ((admission || egress) && dut.pctl_valid[2*port] && dut.pctl_ready[2*port])
      reset_violation($sformatf("page release %0d", port));
    if ((writer || egress) && dut.pctl_valid[2*port+1] && dut.pctl_ready[2*port+1])
      reset_violation($sformatf("interrupt %0d", port));
    if ((admission || writer) && dut.g_port[port].bus_valid)
      reset_violation($sformatf("port-bus command %0d", port));

    // take a waiting descriptor or post in the first cycle after the reset unless the admission holds one
    if (admission_last && !admission) begin
      taken = (dut.desc_valid[port] && dut.desc_ready[port]) || (dut.post_valid[port] && dut.post_ready[port]);
      if (dut.desc_valid[port] && !dut.desc_ready[port] && !dut.g_port[port].admission.desc_held)
        fail($sformatf("descriptor %0d refused in the first cycle after the reset", port));
      if (dut.post_valid[port] && !dut.post_ready[port] && !dut.g_port[port].admission.post_held)
        fail($sformatf("page post %0d refused in the first cycle after the reset", port));
      note_reset_end($sformatf("packer %0d", port), taken);
    end
    admission_last = admission;
    reserve_last   = dut.g_port[port].reserve_valid;
  end
end

// egress domain
// The transmitter acts on its reset through its registered abort, a cycle after its copy.
bit          egress_reset_last = 1'b1;
int          egress_cycles_since_reset = -1;
logic [31:0] egress_accepted_last [4] = '{default: '0};

always @(posedge dut.clk_eg) begin
  bit copy, abort, taken;
  copy  = dut.reset_eg_egress.copy;
  abort = dut.egress.tx.abort;
  if (abort && dut.egress.queue_pop != 0) reset_violation("egress stream");
  if (copy && dut.egress.pctl_out_valid && dut.egress.pctl_out_ready) reset_violation("egress packer control");
  if (copy && dut.egress.cctl_out_valid && dut.egress.cctl_out_ready) reset_violation("egress register response");
  for (int s = 0; s < 4; s++) begin
    if (abort && dut.egress.accepted[s] != egress_accepted_last[s])
      reset_violation($sformatf("accepted count %0d", s));
    egress_accepted_last[s] = dut.egress.accepted[s];
  end
  if (egress_reset_last && !copy) begin
    taken = (dut.egress.pctl_out_valid && dut.egress.pctl_out_ready)
         || (dut.egress.cctl_out_valid && dut.egress.cctl_out_ready);
    note_reset_end("egress", taken);
    egress_cycles_since_reset = 1;
  end else if (egress_cycles_since_reset >= 0) begin
    egress_cycles_since_reset++;
    if (dut.egress.tx.start && egress_cycles_since_reset < 64) begin
      note($sformatf("egress: first frame starts in cycle %0d after the reset", egress_cycles_since_reset));
      egress_cycles_since_reset = -1;
    end else if (egress_cycles_since_reset >= 64) egress_cycles_since_reset = -1;
  end
  egress_reset_last = copy;
end

// control domain
bit control_reset_last = 1'b1;

always @(posedge dut.clk_ctl) begin
  bit control, request, response, taken;
  control  = dut.reset_ctl_control.copy;
  request  = dut.reset_ctl_ret.copy;
  response = dut.reset_ctl_egress.copy;
  if ((control || request) && dut.req_valid && dut.req_ready) reset_violation("register request");
  if ((control || response) && dut.rsp_valid && dut.rsp_ready) reset_violation("register response");
  if (control && (dut.control.cmd_valid & dut.control.cmd_ready) != 0) reset_violation("port-bus write side");
  if (control && (dut.control.answer_valid & dut.control.answer_ready) != 0) reset_violation("port-bus answer");
  // take a waiting request, or send the active set to the ports, in the first cycle after the reset
  if (control_reset_last && !control) begin
    taken = dut.req_valid && dut.req_ready;
    if ((dut.control.cmd_valid & dut.control.cmd_ready) != 0) first_cycle_access["control active set"] = 1;
    if (dut.req_valid && !dut.req_ready && dut.control.r_state == 0)
      fail("register request refused in the first cycle after the control reset");
    note_reset_end("control", taken);
  end
  control_reset_last = control;
end

// return link domain
bit return_reset_last = 1'b1;

always @(posedge dut.clk_ret) begin
  bit link;
  link = dut.reset_ret_link.copy;
  if (link && dut.ret_link.accept) reset_violation("return message");
  if (link && dut.ret_link.checked) reset_violation("return slot check");
  if (return_reset_last && !link) note_reset_end("return", 1'b0);
  return_reset_last = link;
end

// ingress link domains, whose reset comes straight from the synchronizer register
for (genvar port = 0; port < 2; port++) begin : g_reset_ingress
  bit link_last = 1'b1;

  always @(posedge dut.clk_in[port]) begin
    bit link;
    link = dut.g_ingress[port].reset_link.rst_reg;
    if (link && dut.g_ingress[port].link.fifo.write_enable) reset_violation($sformatf("ingress %0d word", port));
    if (link && dut.g_ingress[port].link.fifo.commit_enable) reset_violation($sformatf("ingress %0d commit", port));
    if (link_last && !link) note_reset_end($sformatf("ingress %0d", port), 1'b0);
    link_last = link;
  end
end

// the image must never reload itself during a test, unless the test asks for a reboot
bit reboot_expected = 0;
always @(negedge reconfigure_n) if ($time > 0 && !reboot_expected) fail("reconfigure_n asserted");

// trace link supervision on request
bit trace_links = 0;
initial trace_links = $test$plusargs("trace_links");

always @(dut.link_reset or dut.link_ready or dut.link_lost_framing or dut.rst_in[0] or dut.rst_in[1] or dut.rst_ret)
  if (trace_links)
    note($sformatf("links: reset %b ready %b lost framing %b, link resets %b%b%b",
                   dut.link_reset, dut.link_ready, dut.link_lost_framing, dut.rst_in[1], dut.rst_in[0], dut.rst_ret));

// trace the ingress 0 deserializer on request
int trace_phy_cycles = 0;
int trace_phy_every = 1;
int trace_phy_count = 0;
initial begin
  if (!$value$plusargs("trace_phy=%d", trace_phy_cycles)) trace_phy_cycles = 0;
  if (!$value$plusargs("trace_phy_every=%d", trace_phy_every)) trace_phy_every = 1;
end

always @(posedge dut.clk_in[0]) begin
  trace_phy_count++;
  if (trace_phy_cycles > 0 && $realtime > 30.0 * US && trace_phy_count % trace_phy_every == 0) begin
    trace_phy_cycles--;
    note($sformatf("phy 0: lane bits %h taps %0d %0d %0d %0d %0d %0d %0d %0d", dut.g_ingress[0].lane_bits,
                   dut.g_ingress[0].phy.g_lane[0].delay.tap, dut.g_ingress[0].phy.g_lane[1].delay.tap,
                   dut.g_ingress[0].phy.g_lane[2].delay.tap, dut.g_ingress[0].phy.g_lane[3].delay.tap,
                   dut.g_ingress[0].phy.g_lane[4].delay.tap, dut.g_ingress[0].phy.g_lane[5].delay.tap,
                   dut.g_ingress[0].phy.g_lane[6].delay.tap, dut.g_ingress[0].phy.g_lane[7].delay.tap));
  end
end

// Admission compares the packer's busy queue a cycle late, which is sound only while every
// queue that the packer streams also has a packet op in flight in admission
for (genvar port = 0; port < 2; port++) begin : g_busy_in_flight
  int unsigned busy_cycles = 0;

  always @(posedge dut.clk_pk) begin
    bit found;
    if (dut.g_port[port].busy_valid) begin
      found = 1'b0;
      for (int i = 0; i < 4; i++)
        if (dut.g_port[port].admission.flight_live[i] && !dut.g_port[port].admission.flight_drop[i] &&
            dut.g_port[port].admission.flight_queue[i] == dut.g_port[port].busy_queue)
          found = 1'b1;
      busy_cycles++;
      if (!found)
        fail($sformatf("port %0d: packer busy with queue %0d that has no packet op in flight", port,
                       dut.g_port[port].busy_queue));
    end
  end
end

// admission's flush-request head is a one-hot read index
for (genvar port = 0; port < 2; port++) begin : g_request_head
  always @(posedge dut.clk_pk)
    if (!$onehot(dut.g_port[port].admission.request_head))
      fail($sformatf("port %0d: request head %b is not one-hot", port, dut.g_port[port].admission.request_head));
end

// admission's flush-request summaries always describe their masks
for (genvar port = 0; port < 2; port++) begin : g_request_summary
  always @(posedge dut.clk_pk)
    for (int i = 0; i < 8; i++) begin
      logic [3:0] mask;
      logic [1:0] first;
      mask = dut.g_port[port].admission.request_mask[i];
      first = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
      if (dut.g_port[port].admission.request_any[i] != (mask != 4'b0)
          || dut.g_port[port].admission.request_single[i] != $onehot(mask)
          || (mask != 4'b0 && dut.g_port[port].admission.request_first[i] != first))
        fail($sformatf("port %0d: flush request %0d summary %b %b %0d for mask %b", port, i,
                       dut.g_port[port].admission.request_any[i], dut.g_port[port].admission.request_single[i],
                       dut.g_port[port].admission.request_first[i], mask));
    end
end

// The completion writer compares admission's hold entries 1 to 3 (evaluate stage, this cycle's
// and the last cycle's reservation) a cycle early, which is sound only while each of them was
// one of the four entries in the cycle before
for (genvar port = 0; port < 2; port++) begin : g_hold_entries
  logic [3:0]                      last_valid = '0;
  logic [3:0][rxp_pkg::RING_BITS-1:0] last_ring = '0;

  always @(posedge dut.clk_pk) begin
    for (int i = 1; i < 4; i++)
      if (dut.g_port[port].hold_valid[i]) begin
        bit found;
        found = 1'b0;
        for (int j = 0; j < 4; j++)
          if (last_valid[j] && last_ring[j] == dut.g_port[port].hold_ring[i]) found = 1'b1;
        if (!found)
          fail($sformatf("port %0d: hold entry %0d names ring %0d, which no entry named a cycle before",
                         port, i, dut.g_port[port].hold_ring[i]));
      end
    last_valid <= dut.g_port[port].hold_valid;
    // planted fault: the record of the last cycle names the next ring, so the check must fail
    for (int i = 0; i < 4; i++)
      last_ring[i] <= dut.g_port[port].hold_ring[i] + (planted("hold_entries") ? 1 : 0);
  end
end
