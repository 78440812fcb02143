// Checks made in every core cycle: reset levels, stream rules, containment pins, RAS, credits

  // values of the last cycle
  bit ereq_held = 1'b0;
  bit wout_held = 1'b0;
  bit scpl_held = 1'b0;
  logic ereq_last_sop = 1'b0;
  logic ereq_last_eop = 1'b0;
  logic [1:0] ereq_last_port = 2'd0;
  logic [127:0] ereq_last_hdr = 128'h0;
  logic [511:0] ereq_last_data = 512'h0;
  logic [31:0] ereq_last_prefix = 32'h0;
  logic wout_last_sop = 1'b0;
  logic wout_last_eop = 1'b0;
  logic [1:0] wout_last_port = 2'd0;
  logic [127:0] wout_last_hdr = 128'h0;
  logic [511:0] wout_last_data = 512'h0;
  logic [1:0] scpl_last_port = 2'd0;
  logic [127:0] scpl_last_hdr = 128'h0;
  logic [3:0] contain_last = 4'h0;
  longint contain_changed = 0;
  int host_firm_last = 0;
  longint scpl_stall_cycles = 0;
  longint quiet_from = 8;
  longint quiet_until = -1;
  int prune_count = 0;

  function automatic bit in_quiet();
    return cycle >= quiet_from && (!rst_n || cycle <= quiet_until);
  endfunction

  // host entries that the block must still hold; a request not yet sent on w_out never expires
  function automatic int host_firm();
    int count = 0;
    foreach (model.hosts[id]) begin
      host_rec rec = model.hosts[id];
      if (rec.answer == 0 && !rec.last_pending && !rec.ever_contained && !rec.must_abort
          && (rec.t_sent < 0 || open_now < rec.open_sent + 2 * rec.timeout_cycles - 8))
        count++;
    end
    return count;
  endfunction

  task automatic check_quiet();
    if (w_in_ready) bench_fail("w_in_ready high while the core is in reset");
    if (w_in_np_credit) bench_fail("w_in_np_credit high while the core is in reset");
    if (w_out_valid) bench_fail("w_out_valid high while the core is in reset");
    if (e_req_valid) bench_fail("e_req_valid high while the core is in reset");
    if (e_cpl_ready) bench_fail("e_cpl_ready high while the core is in reset");
    if (e_hreq_ready) bench_fail("e_hreq_ready high while the core is in reset");
    if (e_scpl_valid) bench_fail("e_scpl_valid high while the core is in reset");
    if (ras_err_cor || ras_err_nonfatal || ras_err_fatal || ras_irq)
      bench_fail("a ras output is high while the core is in reset");
    if (ras_contained != 0 || w_contain != 0) bench_fail("a port reads contained while the core is in reset");
  endtask

  // a beat that was offered and not taken must stay as it was
  task automatic check_streams();
    if (ereq_held) begin
      if (!e_req_valid) bench_fail("e_req: valid withdrawn before the beat was taken");
      else if (e_req_sop != ereq_last_sop || e_req_eop != ereq_last_eop || e_req_port != ereq_last_port
               || e_req_hdr != ereq_last_hdr || e_req_data != ereq_last_data || e_req_prefix != ereq_last_prefix)
        bench_fail("e_req: beat changed while waiting for ready");
    end
    if (wout_held) begin
      if (!w_out_valid) bench_fail("w_out: valid withdrawn before the beat was taken");
      else if (w_out_sop != wout_last_sop || w_out_eop != wout_last_eop || w_out_port != wout_last_port
               || w_out_hdr != wout_last_hdr || w_out_data != wout_last_data)
        bench_fail("w_out: beat changed while waiting for ready");
    end
    if (scpl_held) begin
      if (!e_scpl_valid) bench_fail("e_scpl: valid withdrawn before the abort was taken");
      else if (e_scpl_port != scpl_last_port || e_scpl_hdr != scpl_last_hdr)
        bench_fail("e_scpl: abort changed while waiting for ready");
    end
  endtask

  task automatic remember_streams();
    ereq_held = e_req_valid && !e_req_ready;
    ereq_last_sop = e_req_sop;
    ereq_last_eop = e_req_eop;
    ereq_last_port = e_req_port;
    ereq_last_hdr = e_req_hdr;
    ereq_last_data = e_req_data;
    ereq_last_prefix = e_req_prefix;
    wout_held = w_out_valid && !w_out_ready;
    wout_last_sop = w_out_sop;
    wout_last_eop = w_out_eop;
    wout_last_port = w_out_port;
    wout_last_hdr = w_out_hdr;
    wout_last_data = w_out_data;
    scpl_held = e_scpl_valid && !e_scpl_ready;
    scpl_last_port = e_scpl_port;
    scpl_last_hdr = e_scpl_hdr;
  endtask

  // containment edges come first in a cycle, so that the streams see the new state
  task automatic check_contain_edges();
    if (cycle < 8 || in_quiet() || !rst_n) return;
    model.wout_now_valid = w_out_valid && w_out_sop;
    model.wout_now_port = w_out_port;
    model.wout_now_hdr = w_out_hdr;
    for (int p = 0; p < 4; p++) begin
      if (w_contain[p] && !contain_last[p]) begin
        model.contain_rise(2'(p));
        contain_changed = cycle;
      end
      if (!w_contain[p] && contain_last[p]) begin
        model.contain_fall(2'(p));
        contain_changed = cycle;
      end
    end
    contain_last = w_contain;
  endtask

  task automatic check_containment();
    logic expected_irq = 1'b0;
    if (ras_contained != w_contain)
      bench_fail($sformatf("ras_contained %04b differs from w_contain %04b", ras_contained, w_contain));
    for (int p = 0; p < 4; p++) begin
      if (model.pstate[p] == PORT_RISING) begin
        if (e_req_valid && !e_req_ready) model.rise_deadline[p]++;
        if (cycle > model.rise_deadline[p]) begin
          bench_fail($sformatf("w_contain[%0d] did not rise after its trigger", p));
          model.rise_deadline[p] = cycle + 1000000;
        end
      end
      if (w_contain[p] && model.int_en[p]) expected_irq = 1'b1;
    end
    if (!irq_settle && cycle > irq_settle_until && cycle > contain_changed + 3 && ras_irq != expected_irq)
      bench_fail($sformatf("ras_irq is %0d, expected %0d", ras_irq, expected_irq));
  endtask

  task automatic check_cycle();
    if (cycle < 8) return;
    if (in_quiet()) begin
      check_quiet();
      ereq_held = 1'b0;
      wout_held = 1'b0;
      scpl_held = 1'b0;
      contain_last = 4'h0;
      return;
    end
    if (!rst_n) return;
    check_host_hold();
    check_streams();
    remember_streams();
    check_containment();
    model.ras_cycle({ras_err_fatal, ras_err_nonfatal, ras_err_cor}, e_req_valid && !e_req_ready,
                    e_req_valid && e_req_ready);
    model.host_holds_update(!w_in_valid && !win_open_pending);
    if (e_scpl_valid && !e_scpl_ready) scpl_stall_cycles++;
    if (host_firm_last >= HOST_ENTRIES && e_hreq_ready)
      bench_fail($sformatf("e_hreq_ready high with all %0d host entries in use", HOST_ENTRIES));
    host_firm_last = host_firm();
    prune_count++;
    if (prune_count >= 64) begin
      prune_count = 0;
      check_host_timeouts();
      foreach (model.hosts[id]) if (model.hosts[id].answer != 0) model.hosts.delete(id);
    end
  endtask

  // e_hreq_ready after a core reset. Edge 0 is the first rising edge of clk with rst_n high, and
  // e_hreq_ready rises at edge 768 * (HOST_TIMEOUT + 1) + 2, with the reset value of HOST_TIMEOUT
  // or a value written within the first 256 cycles, later by one edge for each cycle in which
  // w_in_ready is low after it first rose. A later write leaves only the lower bound.
  localparam int HOST_TIMEOUT_RESET = 'h3F;
  longint host_hold_from = -1;
  int host_hold_value = HOST_TIMEOUT_RESET;
  longint host_hold_seen = 0;
  bit host_hold_open = 0;
  longint host_hold_refused = 0;

  function automatic void arm_host_hold(longint edge_zero);
    host_hold_from = edge_zero;
    host_hold_value = HOST_TIMEOUT_RESET;
    host_hold_open = 0;
    host_hold_refused = 0;
  endfunction

  function automatic longint host_hold_edge(int value);
    return 768 * (longint'(value) + 1) + 2;
  endfunction

  // the value read at edge n is the one set at edge n - 1
  task automatic check_host_hold();
    longint edge_seen;
    longint rise;
    if (host_hold_from < 0) return;
    edge_seen = cycle - host_hold_from - 1;
    rise = host_hold_edge(host_hold_value < 0 ? 0 : host_hold_value) + host_hold_refused;
    // a refusal seen at this edge delays the timer from this edge on
    if (w_in_ready) host_hold_open = 1;
    else if (host_hold_open) host_hold_refused++;
    if (e_hreq_ready) begin
      host_hold_seen = edge_seen;
      host_hold_from = -1;
      check_count++;
      bench_note($sformatf("e_hreq_ready rose at edge %0d after rst_n", edge_seen));
      if (host_hold_value >= 0 ? edge_seen != rise : edge_seen < rise)
        bench_fail($sformatf("e_hreq_ready rose at edge %0d after rst_n rose, expected edge %0d", edge_seen, rise));
    end else if (host_hold_value >= 0 && edge_seen > rise) begin
      host_hold_seen = edge_seen;
      host_hold_from = -1;
      bench_fail($sformatf("e_hreq_ready still low at edge %0d after rst_n rose, expected to rise at edge %0d",
                           edge_seen, rise));
    end
  endtask

  // Every host request is answered at the latest three ticks after it was sent on w_out, counted
  // in cycles with w_in_ready high. One dropped for a contained port counts from when it was
  // taken, and one still waiting for w_out has no limit.
  task automatic check_host_timeouts();
    foreach (model.hosts[id]) begin
      host_rec rec = model.hosts[id];
      longint since = rec.t_sent >= 0 ? rec.open_sent : rec.open_accept;
      if (rec.t_sent < 0 && !rec.ever_contained) continue;
      if (rec.answer == 0 && !rec.last_pending
          && open_now > since + 3 * rec.timeout_cycles + 256 + scpl_stall_cycles) begin
        bench_fail($sformatf("host request %0d to port %0d (tag %03h) was never answered", rec.id, rec.port,
                             rec.host_tag));
        rec.answer = 3;
      end
    end
  endtask

  // APB side: pready stays low from two pclk cycles after presetn falls
  int presetn_low_cycles = 0;

  task automatic check_pclk();
    if (!presetn) presetn_low_cycles++;
    else presetn_low_cycles = 0;
    if (presetn_low_cycles > 2 && apb_pready) bench_fail("apb_pready high while presetn is low");
    if (presetn_low_cycles > 2 && apb_pslverr) bench_fail("apb_pslverr high while presetn is low");
  endtask

  // ------------------------------------------------------------------
  // Host requests followed from e_hreq to w_out, e_scpl and e_req, apart from the model. A request
  // is known on e_scpl and e_req by its requester ID and tag, and on w_out by its header without
  // the tag, in the order of e_hreq. A device completion is known by its header and payload.
  localparam int END_NONE = 0;
  localparam int END_COMPLETION = 1;
  localparam int END_ABORT = 2;
  localparam int END_RESET = 3;

  class host_track;
    int id;
    bit [1:0] port;
    bit [127:0] hdr;
    bit [31:0] data;
    longint t_accept;
    longint t_sent = -1;
    longint t_end = -1;
    longint t_abort_shown = -1;
    int end_kind = END_NONE;
  endclass

  host_track track_by_id[int];
  host_track track_by_key[bit [25:0]];
  host_track track_unsent[$];
  dpc_tlp track_cpls[$];
  host_track track_cpl_owner[$];
  longint scpl_shown = -1;

  function automatic string track_name(host_track track);
    return $sformatf("host request %0d (port %0d, tag %03h)", track.id, track.port, req_tag(track.hdr));
  endfunction

  function automatic bit is_host_request(bit [127:0] hdr);
    bit [4:0] kind = hdr[28:24];
    if (kind == 5'b00000) return hdr[30] == 1'b0;
    return kind == 5'b00001 || kind == 5'b00010 || kind == 5'b00100 || kind == 5'b00101;
  endfunction

  function automatic void track_accept(dpc_tlp request, int id);
    host_track track = new();
    bit [25:0] key = {request.hdr[63:48], req_tag(request.hdr)};
    track.id = id;
    track.port = request.port;
    track.hdr = request.hdr;
    track.data = request.hreq_data;
    track.t_accept = cycle;
    if (track_by_key.exists(key) && track_by_key[key].end_kind == END_NONE)
      bench_fail($sformatf("e_hreq: %s taken while %s with the same tag is open", track_name(track),
                           track_name(track_by_key[key])));
    track_by_id[id] = track;
    track_by_key[key] = track;
    track_unsent.push_back(track);
  endfunction

  function automatic void track_end(host_track track, int kind, string how);
    if (track.end_kind != END_NONE) begin
      bench_fail($sformatf("%s ended again by %s, %0d cycles after it was ended by %s", track_name(track), how,
                           cycle - track.t_end, track.end_kind == END_ABORT ? "its completer abort" :
                           track.end_kind == END_COMPLETION ? "its last completion" : "a core reset"));
      return;
    end
    track.end_kind = kind;
    track.t_end = cycle;
  endfunction

  // a core reset ends every open request, and none of them may leave w_out afterwards
  function automatic void track_reset();
    foreach (track_by_id[id]) if (track_by_id[id].end_kind == END_NONE) track_end(track_by_id[id], END_RESET, "");
    track_unsent.delete();
  endfunction

  // The earliest request that fits is taken, and the open ones go first, so that two requests
  // with one header can only hide a fault. Requests before it were dropped in the block.
  function automatic void track_sent(bit [1:0] port, bit [127:0] hdr, bit [31:0] data);
    bit [127:0] mask = ~(128'hFF << 40 | 128'h1 << 23 | 128'h1 << 19);
    host_track track;
    int pick = -1;
    for (int i = 0; i < track_unsent.size(); i++) begin
      host_track other = track_unsent[i];
      if (other.port != port || ((other.hdr ^ hdr) & mask) != 0) continue;
      if (other.hdr[30] && other.data != data) continue;
      if (pick < 0) pick = i;
      if (other.end_kind == END_NONE) begin
        pick = i;
        break;
      end
    end
    if (pick < 0) begin
      bench_fail($sformatf("w_out: host request %032h on port %0d matches no request taken on e_hreq", hdr, port));
      return;
    end
    track = track_unsent[pick];
    for (int i = 0; i <= pick; i++) void'(track_unsent.pop_front());
    track.t_sent = cycle;
    check_count++;
    if (track.end_kind == END_ABORT)
      bench_fail($sformatf("w_out: %s sent %0d cycles after its completer abort left e_scpl", track_name(track),
                           cycle - track.t_end));
    else if (track.end_kind == END_COMPLETION)
      bench_fail($sformatf("w_out: %s sent after its last completion left e_req", track_name(track)));
  endfunction

  // e_scpl_valid rose after edge shown - 1, which the abort's own fence still covers
  function automatic void track_abort(bit [127:0] hdr);
    bit [25:0] key = {hdr[95:80], cpl_tag(hdr)};
    host_track track;
    if (!track_by_key.exists(key)) begin
      bench_fail($sformatf("e_scpl: abort for requester %04h tag %03h, which no host request carries", hdr[95:80],
                           cpl_tag(hdr)));
      return;
    end
    track = track_by_key[key];
    check_count++;
    track_end(track, END_ABORT, "a completer abort");
    if (track.t_abort_shown < 0) track.t_abort_shown = scpl_shown;
  endfunction

  task automatic monitor_track_scpl();
    if (!e_scpl_valid) scpl_shown = -1;
    else if (scpl_shown < 0) scpl_shown = cycle;
    if (e_scpl_valid && e_scpl_ready) begin
      track_abort(e_scpl_hdr);
      scpl_shown = -1;
    end
  endtask

  function automatic void track_made(host_rec rec, tlp_list cpls);
    if (!track_by_id.exists(rec.id)) return;
    foreach (cpls[i]) begin
      track_cpls.push_back(cpls[i]);
      track_cpl_owner.push_back(track_by_id[rec.id]);
    end
  endfunction

  // the device completion that left e_req, preferring one made for the request it answers
  function automatic int track_find_cpl(dpc_tlp obs, host_track claimed);
    bit [127:0] mask = ~(128'hFF << 72 | 128'h1 << 23 | 128'h1 << 19 | 128'h1 << 15);
    int found = -1;
    for (int i = 0; i < track_cpls.size(); i++) begin
      dpc_tlp cpl = track_cpls[i];
      if (cpl.port != obs.port || ((cpl.hdr ^ obs.hdr) & mask) != 0) continue;
      if (payload_diff(cpl, obs, hdr_payload_dwords(cpl.hdr)) >= 0) continue;
      if (track_cpl_owner[i] == claimed) return i;
      if (found < 0) found = i;
    end
    return found;
  endfunction

  // A completion on e_req answers the request whose requester ID and tag it carries, and must
  // have been made for that request. One made for a request that has ended may reach a later
  // holder of the tag, but not one of an aborted request that the device side sent before the
  // abort appeared on e_scpl, at edge shown - 1. A device TLP sent in cycle n is offered at
  // edge n + 1 at the earliest, so edge n may be the empty one that lets the entry go.
  function automatic void track_answer(dpc_tlp obs);
    bit [25:0] key = {obs.hdr[95:80], cpl_tag(obs.hdr)};
    host_track claimed;
    host_track owner;
    dpc_tlp cpl;
    int index;
    if (!track_by_key.exists(key)) begin
      bench_fail($sformatf("e_req: completion for requester %04h tag %03h, which no host request carries",
                           obs.hdr[95:80], cpl_tag(obs.hdr)));
      return;
    end
    claimed = track_by_key[key];
    index = track_find_cpl(obs, claimed);
    check_count++;
    if (index < 0) begin
      bench_fail($sformatf("e_req: %s got a completion that no device sent", track_name(claimed)));
    end else begin
      cpl = track_cpls[index];
      owner = track_cpl_owner[index];
      track_cpls.delete(index);
      track_cpl_owner.delete(index);
      if (owner != claimed) begin
        if (owner.end_kind == END_NONE)
          bench_fail($sformatf("e_req: %s got a completion that the device sent for %s, still open",
                               track_name(claimed), track_name(owner)));
        else if (owner.end_kind == END_ABORT && cpl.t_queued < owner.t_abort_shown - 1)
          bench_fail($sformatf("e_req: %s got a completion that the device sent for %s at cycle %0d, %0d cycles before that request's completer abort appeared on e_scpl, and that was taken on w_in at cycle %0d",
                               track_name(claimed), track_name(owner), cpl.t_queued,
                               owner.t_abort_shown - 1 - cpl.t_queued, cpl.t_sop));
      end
    end
    if (cpl_is_last(obs.hdr)) track_end(claimed, END_COMPLETION, "a last completion");
  endfunction

  // every request taken since the last core reset has been ended
  function automatic void track_check_ended(string what);
    int open = 0;
    string first = "";
    foreach (track_by_id[id]) begin
      if (track_by_id[id].end_kind == END_NONE) begin
        if (open == 0) first = track_name(track_by_id[id]);
        open++;
      end
    end
    check_count++;
    if (open > 0) bench_fail($sformatf("%s: %0d host requests never ended, first %s", what, open, first));
  endfunction
