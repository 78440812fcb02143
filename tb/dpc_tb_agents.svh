// Agents of the bench: transaction layer and devices (west), fabric agent (east), APB master

  // ------------------------------------------------------------------
  // reset state seen by the agents
  bit core_reset_active = 1'b1;
  longint t_rst_fall = 0;
  longint t_rst_rise = -1;
  bit flushed_since_reset = 1'b0;

  // measurement window of the workload run
  bit measuring = 1'b0;
  int window_in_beats = 0;
  int window_writes = 0;
  int window_wout_beats = 0;

  // ras_irq is not judged while DPC_CTRL is being written
  bit irq_settle = 1'b0;
  longint irq_settle_until = 0;

  // ------------------------------------------------------------------
  // transaction layer
  dpc_tlp win_q[$];
  dpc_tlp win_cpl_q[$];
  dpc_tlp win_cur;
  bit win_busy = 1'b0;
  dpc_tlp win_open;
  bit win_open_pending = 1'b0;
  int win_beat = 0;
  bit win_port_hold[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int credits = 0;
  int credits_granted = 0;
  longint last_credit_cycle = 0;
  int next_id = 1;
  int win_tlps = 0;

  // next drive of every input, applied on the falling edge
  logic n_w_in_valid = 1'b0;
  logic n_w_in_sop = 1'b0;
  logic n_w_in_eop = 1'b0;
  logic [1:0] n_w_in_port = 2'd0;
  logic [127:0] n_w_in_hdr = 128'h0;
  logic [511:0] n_w_in_data = 512'h0;
  logic [31:0] n_w_in_prefix = 32'h0;
  logic [31:0] n_w_in_ecrc = 32'h0;
  logic n_e_cpl_valid = 1'b0;
  logic n_e_cpl_sop = 1'b0;
  logic n_e_cpl_eop = 1'b0;
  logic [1:0] n_e_cpl_port = 2'd0;
  logic [127:0] n_e_cpl_hdr = 128'h0;
  logic [511:0] n_e_cpl_data = 512'h0;
  logic n_e_hreq_valid = 1'b0;
  logic [1:0] n_e_hreq_port = 2'd0;
  logic [127:0] n_e_hreq_hdr = 128'h0;
  logic [31:0] n_e_hreq_data = 32'h0;
  logic n_e_req_ready = 1'b0;
  logic n_w_out_ready = 1'b0;
  logic n_e_scpl_ready = 1'b0;

  task automatic drive_inputs();
    w_in_valid = n_w_in_valid;
    w_in_sop = n_w_in_sop;
    w_in_eop = n_w_in_eop;
    w_in_port = n_w_in_port;
    w_in_hdr = n_w_in_hdr;
    w_in_data = n_w_in_data;
    w_in_prefix = n_w_in_prefix;
    w_in_ecrc = n_w_in_ecrc;
    e_cpl_valid = n_e_cpl_valid;
    e_cpl_sop = n_e_cpl_sop;
    e_cpl_eop = n_e_cpl_eop;
    e_cpl_port = n_e_cpl_port;
    e_cpl_hdr = n_e_cpl_hdr;
    e_cpl_data = n_e_cpl_data;
    e_hreq_valid = n_e_hreq_valid;
    e_hreq_port = n_e_hreq_port;
    e_hreq_hdr = n_e_hreq_hdr;
    e_hreq_data = n_e_hreq_data;
    e_req_ready = n_e_req_ready;
    w_out_ready = n_w_out_ready;
    e_scpl_ready = n_e_scpl_ready;
  endtask

  // ------------------------------------------------------------------
  // TLP builders
  function automatic bit [31:0] random_dword();
    return $urandom();
  endfunction

  function automatic dpc_tlp new_tlp(bit [1:0] port);
    dpc_tlp tlp = new();
    tlp.port = port;
    tlp.id = next_id;
    next_id++;
    return tlp;
  endfunction

  // header dword 0 and the request fields
  function automatic bit [127:0] request_header(bit [2:0] fmt, bit [4:0] kind, int length, bit [15:0] rid,
                                                bit [9:0] tag, bit [63:0] address);
    bit [127:0] hdr = 0;
    hdr[31:29] = fmt;
    hdr[28:24] = kind;
    hdr[9:0] = length[9:0];
    hdr[63:48] = rid;
    hdr = set_req_tag(hdr, tag);
    hdr[39:32] = 8'hFF;
    if (fmt[0]) begin
      hdr[95:64] = address[63:32];
      hdr[127:96] = {address[31:2], 2'b00};
    end else begin
      hdr[95:64] = {address[31:2], 2'b00};
    end
    return hdr;
  endfunction

  function automatic void fill_payload(dpc_tlp tlp, int dwords);
    tlp.payload.delete();
    for (int i = 0; i < dwords; i++) tlp.payload.push_back(random_dword());
  endfunction

  function automatic void seal(dpc_tlp tlp, bit td);
    tlp.hdr[15] = td;
    tlp.beats = hdr_beats(tlp.hdr);
    tlp.ecrc = td ? tlp.digest() : random_dword();
  endfunction

  // a posted write from a device, address unique to the TLP
  function automatic dpc_tlp make_mwr(bit [1:0] port, int dwords, bit td, bit four_dw = 1'b0);
    dpc_tlp tlp = new_tlp(port);
    bit [63:0] address = {16'h0, 4'(port), 4'h1, 8'h00, 32'(tlp.id) << 12};
    if (four_dw) address[47:32] = 16'h5A00 | 16'(tlp.id & 255);
    tlp.hdr = request_header(four_dw ? 3'b011 : 3'b010, 5'b00000, dwords % 1024, 16'h0100 + 16'(port) * 16'h0100,
                             10'(tlp.id), address);
    tlp.hdr[22:20] = 3'(tlp.id);
    tlp.hdr[13:12] = 2'(tlp.id >> 3);
    fill_payload(tlp, dwords);
    seal(tlp, td);
    return tlp;
  endfunction

  // device reads use requester tags that are unique among the bench's open reads
  int device_tag_next = 0;

  function automatic dpc_tlp make_mrd(bit [1:0] port, int dwords, bit td, bit four_dw = 1'b0,
                                      bit [31:0] address_low = 32'h0);
    dpc_tlp tlp = new_tlp(port);
    bit [63:0] address = {32'h0, address_low};
    if (address_low == 0) address = {32'h0, 4'h2, 4'(port), 24'(tlp.id << 7)} | 64'(($urandom() & 32'h1F) << 2);
    if (four_dw) address[63:32] = 32'h0000_00A0 | 32'(port);
    tlp.hdr = request_header(four_dw ? 3'b001 : 3'b000, 5'b00000, dwords % 1024, 16'h0100 + 16'(port) * 16'h0100,
                             10'(device_tag_next), address);
    device_tag_next = (device_tag_next + 1) % 1024;
    tlp.hdr[22:20] = 3'($urandom());
    tlp.hdr[18] = 1'($urandom());
    tlp.hdr[13:12] = 2'($urandom());
    tlp.hdr[39:32] = 8'hFF;
    seal(tlp, td);
    return tlp;
  endfunction

  function automatic dpc_tlp make_msg(bit [1:0] port, bit [7:0] code, bit [2:0] routing, int dwords = 0);
    dpc_tlp tlp = new_tlp(port);
    tlp.hdr = 0;
    tlp.hdr[31:29] = (dwords > 0) ? 3'b011 : 3'b001;
    tlp.hdr[28:24] = {2'b10, routing};
    tlp.hdr[9:0] = 10'(dwords);
    tlp.hdr[63:48] = 16'h0100 + 16'(port) * 16'h0100;
    tlp.hdr[47:40] = 8'(tlp.id);
    tlp.hdr[39:32] = code;
    tlp.hdr[127:64] = {32'(tlp.id), 32'hC0DE0000};
    fill_payload(tlp, dwords);
    seal(tlp, 1'b0);
    return tlp;
  endfunction

  // ------------------------------------------------------------------
  // devices answer host requests that reach them on w_out
  class device_job;
    dpc_tlp tlp;
    longint due;
  endclass

  device_job device_jobs[$];
  host_rec device_held[$];
  int device_mode[4] = '{0, 0, 0, 0};
  int device_latency_min = 4;
  int device_latency_max = 40;
  int device_split = 0;

  localparam int DEVICE_ANSWER = 0;
  localparam int DEVICE_HOLD = 1;
  localparam int DEVICE_POISON = 2;
  localparam int DEVICE_BAD_ECRC = 3;

  function automatic tlp_list device_completions(host_rec rec, int mode);
    tlp_list result;
    bit [127:0] req = rec.req.hdr;
    tlp_class_e kind = tlp_class(req);
    bit with_data = (kind == CLASS_MRD) || (req[30] == 1'b0);
    int length = (kind == CLASS_MRD) ? hdr_length(req) : 1;
    int offset = 0;
    int bytes = 4 * length;
    bit [1:0] skip = (kind == CLASS_MRD) ? first_be_offset(req[35:32]) : 2'd0;
    bit [6:0] lower = (kind == CLASS_MRD) ? address_with_be(req) : 7'h0;
    while (offset < length || (!with_data && offset == 0)) begin
      dpc_tlp tlp = new_tlp(rec.port);
      int chunk = length - offset;
      if (device_split > 0 && chunk > device_split) chunk = device_split;
      if (!with_data) chunk = 0;
      tlp.hdr = 0;
      tlp.hdr[31:29] = with_data ? 3'b010 : 3'b000;
      tlp.hdr[28:24] = 5'b01010;
      tlp.hdr[22:20] = req[22:20];
      tlp.hdr[18] = req[18];
      tlp.hdr[13:12] = req[13:12];
      tlp.hdr[9:0] = 10'(chunk);
      tlp.hdr[63:48] = 16'h0100 + 16'(rec.port) * 16'h0100 + 16'h0008;
      tlp.hdr[47:45] = 3'b000;
      tlp.hdr[43:32] = 12'(bytes - 4 * offset - ((offset == 0) ? int'(skip) : 0));
      tlp.hdr[95:80] = req[63:48];
      tlp.hdr[79:72] = rec.dut_tag;
      tlp.hdr[70:64] = (offset == 0) ? lower : 7'({lower[6:2], 2'b00} + 4 * offset);
      if (with_data) fill_payload(tlp, chunk);
      if (mode == DEVICE_POISON) tlp.hdr[14] = 1'b1;
      seal(tlp, mode == DEVICE_BAD_ECRC || ($urandom() % 4 == 0));
      if (mode == DEVICE_BAD_ECRC) tlp.ecrc = ~tlp.ecrc;
      result.push_back(tlp);
      if (!with_data) break;
      offset += chunk;
    end
    track_made(rec, result);
    return result;
  endfunction

  // a contained port takes its link down: the device loses what it was about to send
  function automatic void device_link_down(int port);
    for (int i = device_jobs.size() - 1; i >= 0; i--) if (device_jobs[i].tlp.port == port) device_jobs.delete(i);
    for (int i = win_cpl_q.size() - 1; i >= 0; i--) if (win_cpl_q[i].port == port) win_cpl_q.delete(i);
  endfunction

  function automatic void device_step();
    for (int p = 0; p < 4; p++) if (w_contain[p]) device_link_down(p);
    while (model.new_host_requests.size() > 0) begin
      host_rec rec = model.new_host_requests.pop_front();
      int mode = device_mode[rec.port];
      if (w_contain[rec.port]) begin
      end else if (mode == DEVICE_HOLD) begin
        device_held.push_back(rec);
      end else begin
        longint due = cycle + device_latency_min + $urandom_range(0, device_latency_max - device_latency_min);
        tlp_list cpls = device_completions(rec, mode);
        foreach (cpls[i]) begin
          device_job job = new();
          job.tlp = cpls[i];
          job.due = due;
          device_jobs.push_back(job);
        end
      end
    end
    for (int i = 0; i < device_jobs.size(); i++) begin
      if (device_jobs[i].due <= cycle) begin
        win_cpl_q.push_back(device_jobs[i].tlp);
        device_jobs.delete(i);
        i--;
      end
    end
  endfunction

  // answer one held request, the oldest of the port
  function automatic void device_release_one(int port, int mode);
    for (int i = 0; i < device_held.size(); i++) begin
      if (device_held[i].port == port) begin
        tlp_list cpls = device_completions(device_held[i], mode);
        foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
        device_held.delete(i);
        return;
      end
    end
    bench_fail($sformatf("no held host request for port %0d", port));
  endfunction

  // answer requests that the devices held, with the given mode
  function automatic void device_release(int port, int mode);
    for (int i = 0; i < device_held.size(); i++) begin
      if (port < 0 || device_held[i].port == port) begin
        tlp_list cpls = device_completions(device_held[i], mode);
        foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
        device_held.delete(i);
        i--;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // w_in driver
  task automatic monitor_win();
    if (w_in_valid && w_in_ready && win_busy) begin
      if (core_reset_active) bench_fail("w_in accepted a beat while the core was in reset");
      if (win_beat == 0) begin
        win_cur.t_sop = cycle;
        // a first beat closes a TLP left open, and is itself discarded
        if (win_open_pending && !(win_cur.framing & FRAME_STRAY)) begin
          win_open.t_eop = cycle;
          model.win_accept(win_open);
          win_open_pending = 1'b0;
          win_cur.framing |= FRAME_DISCARD;
        end
      end
      if (measuring) window_in_beats++;
      if (win_beat == win_cur.beats - 1) begin
        win_cur.t_eop = cycle;
        if (win_cur.framing & FRAME_OPEN) begin
          win_open = win_cur;
          win_open_pending = 1'b1;
        end else if ((win_cur.framing & (FRAME_STRAY | FRAME_DISCARD)) == 0) begin
          model.win_accept(win_cur);
        end
        win_tlps++;
        if (measuring && tlp_class(win_cur.hdr) == CLASS_MWR && hdr_length(win_cur.hdr) == 64) window_writes++;
        win_busy = 1'b0;
      end else begin
        win_beat++;
      end
    end
    if (w_in_np_credit) credit_pulse();
  endtask

  // completions pass requests, and a held port does not stop the others
  function automatic int win_cpl_ready();
    for (int i = 0; i < win_cpl_q.size(); i++) if (!win_port_hold[win_cpl_q[i].port]) return i;
    return -1;
  endfunction

  // the oldest TLP that may go; a port never overtakes itself
  function automatic int win_next();
    bit seen[4];
    for (int p = 0; p < 4; p++) seen[p] = 1'b0;
    for (int i = 0; i < win_q.size(); i++) begin
      int port = win_q[i].port;
      if (seen[port]) continue;
      seen[port] = 1'b1;
      if (win_port_hold[port]) continue;
      if (tlp_class(win_q[i].hdr) == CLASS_MRD && credits == 0) continue;
      return i;
    end
    return -1;
  endfunction

  // A TLP counts as sent from the first cycle in which the driver holds it, or, when the driver
  // leaves w_in idle while it waits (a gap, a held port, no credit), from the cycle after the
  // idle one. w_in_valid is high in all other cycles, so at an edge with w_in_valid low every
  // TLP sent before that edge has been accepted.
  longint win_idle_until = -1;

  function automatic void win_stamp(ref dpc_tlp queue[$]);
    for (int i = queue.size() - 1; i >= 0 && queue[i].t_queued < 0; i--) queue[i].t_queued = cycle;
  endfunction

  function automatic void win_start(dpc_tlp tlp);
    if (tlp_class(tlp.hdr) == CLASS_MRD) bench_note($sformatf("read id %0d sent, %0d credits", tlp.id, credits));
    if (tlp_class(tlp.hdr) == CLASS_MRD) begin
      credits--;
      model.np_outstanding++;
    end
    if (tlp.t_queued < win_idle_until) tlp.t_queued = win_idle_until;
    win_cur = tlp;
    win_busy = 1'b1;
    win_beat = 0;
  endfunction

  task automatic plan_win();
    device_step();
    win_stamp(win_q);
    win_stamp(win_cpl_q);
    if (!win_busy) begin
      if (core_reset_active) begin
      end else if (win_cpl_ready() >= 0) begin
        int pick = win_cpl_ready();
        dpc_tlp next = win_cpl_q[pick];
        win_cpl_q.delete(pick);
        win_start(next);
      end else if (win_next() >= 0) begin
        int pick = win_next();
        if (win_q[pick].gap > 0) begin
          win_q[pick].gap--;
        end else begin
          dpc_tlp next = win_q[pick];
          win_q.delete(pick);
          win_start(next);
        end
      end
    end
    if (win_busy) begin
      bit first = (win_beat == 0);
      bit last = (win_beat == win_cur.beats - 1);
      n_w_in_valid = 1'b1;
      n_w_in_sop = first && !(win_cur.framing & FRAME_STRAY);
      n_w_in_eop = last && !(win_cur.framing & FRAME_OPEN);
      n_w_in_port = first ? win_cur.port : ~win_cur.port;
      n_w_in_hdr = first ? win_cur.hdr : ~win_cur.hdr;
      n_w_in_data = win_cur.beat_data(win_beat);
      n_w_in_prefix = first ? win_cur.prefix : ~win_cur.prefix;
      n_w_in_ecrc = last ? win_cur.ecrc : ~win_cur.ecrc;
    end else begin
      n_w_in_valid = 1'b0;
      n_w_in_sop = 1'b0;
      n_w_in_eop = 1'b0;
      win_idle_until = cycle + 1;
    end
  endtask

  // credits: the transaction layer holds what it was granted and not yet used
  task automatic credit_pulse();
    // the block runs on for a few cycles after rst_n falls, and those credits die with the reset
    if (core_reset_active) return;
    if (!flushed_since_reset) bench_fail("w_in_np_credit pulsed before e_cpl_flushed rose");
    credits++;
    credits_granted++;
    last_credit_cycle = cycle;
    if (verbose && credits_granted > TRACKER_ENTRIES) bench_note($sformatf("credit returned, %0d held", credits));
    if (credits + model.np_outstanding > TRACKER_ENTRIES + model.np_either)
      bench_fail($sformatf("credit %0d returned: %0d held and %0d reads open exceed the %0d entries",
                           credits_granted, credits, model.np_outstanding, TRACKER_ENTRIES));
  endtask

  // ------------------------------------------------------------------
  // fabric agent: reads from the devices get their completions on e_cpl
  class fabric_read;
    read_rec read;
    dpc_tlp cpls[$];
    longint due;
    bit held;
    bit p2p_open;
    bit old;
  endclass

  fabric_read fabric_reads[$];
  dpc_tlp hpw_q[$];
  dpc_tlp hreq_q[$];
  dpc_tlp ecpl_cur;
  bit ecpl_busy = 1'b0;
  int ecpl_beat = 0;
  bit ecpl_in_flight = 1'b0;
  bit hpw_fill = 1'b0;
  bit fabric_hold_all = 1'b0;
  bit fabric_hold_bank[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int fabric_latency_min = 8;
  int fabric_latency_max = 60;
  int fabric_split = 0;
  bit fabric_random_order = 1'b1;
  int hpw_created[4] = '{0, 0, 0, 0};
  int hpw_accepted[4] = '{0, 0, 0, 0};
  int host_tag_next = 0;
  int host_request_id = 1;
  int p2p_pending = 0;
  read_rec p2p_by_tag[int];

  function automatic tlp_list fabric_completions(read_rec read);
    tlp_list result;
    int offset = 0;
    while (offset < read.length) begin
      dpc_tlp tlp = new_tlp(2'($urandom()));
      int chunk = read.length - offset;
      if (fabric_split > 0 && chunk > fabric_split) chunk = fabric_split;
      tlp.hdr = 0;
      tlp.hdr[31:29] = 3'b010;
      tlp.hdr[28:24] = 5'b01010;
      tlp.hdr[9:0] = 10'(chunk);
      tlp.hdr[22:20] = 3'($urandom());
      tlp.hdr[18] = 1'($urandom());
      tlp.hdr[13:12] = 2'($urandom());
      tlp.hdr[63:48] = 16'($urandom());
      tlp.hdr[47:45] = 3'b000;
      tlp.hdr[43:32] = 12'(4 * (read.length - offset));
      tlp.hdr[95:80] = 16'($urandom());
      tlp.hdr = set_cpl_tag(tlp.hdr, read.tag);
      tlp.hdr[70:64] = 7'(int'(read.lower_address) + 4 * offset);
      fill_payload(tlp, chunk);
      tlp.beats = hdr_beats(tlp.hdr);
      result.push_back(tlp);
      offset += chunk;
    end
    return result;
  endfunction

  function automatic bit [9:0] new_host_tag();
    bit [9:0] tag;
    bit busy = 1'b1;
    while (busy) begin
      tag = 10'(host_tag_next);
      host_tag_next = (host_tag_next + 1) % 1024;
      busy = 1'b0;
      foreach (model.hosts[id]) if (model.hosts[id].answer == 0 && model.hosts[id].host_tag == tag) busy = 1'b1;
      foreach (hreq_q[i]) if (req_tag(hreq_q[i].hdr) == tag) busy = 1'b1;
    end
    return tag;
  endfunction

  localparam int HOST_MRD = 0;
  localparam int HOST_IORD = 1;
  localparam int HOST_IOWR = 2;
  localparam int HOST_CFGRD = 3;
  localparam int HOST_CFGWR = 4;

  function automatic dpc_tlp make_host_request(bit [1:0] port, int kind, int dwords = 1);
    dpc_tlp tlp = new_tlp(port);
    bit [63:0] address = {32'h0, 4'h8, 4'(port), 24'($urandom())} & ~64'h3;
    bit [9:0] tag = new_host_tag();
    case (kind)
      HOST_MRD: tlp.hdr = request_header(($urandom() % 2) ? 3'b001 : 3'b000, 5'b00000, dwords % 1024, 16'h0000,
                                         tag, ($urandom() % 2) ? (address | 64'h0000_0031_0000_0000) : address);
      HOST_IORD: tlp.hdr = request_header(3'b000, 5'b00010, 1, 16'h0000, tag, address);
      HOST_IOWR: tlp.hdr = request_header(3'b010, 5'b00010, 1, 16'h0000, tag, address);
      HOST_CFGRD: tlp.hdr = request_header(3'b000, 5'b00100, 1, 16'h0000, tag, {32'h0, 8'(port), 24'h000010});
      default: tlp.hdr = request_header(3'b010, 5'b00100, 1, 16'h0000, tag, {32'h0, 8'(port), 24'h000014});
    endcase
    if (kind == HOST_MRD) begin
      bit [3:0] first_be[4] = '{4'hF, 4'hE, 4'hC, 4'h8};
      tlp.hdr[22:20] = 3'($urandom());
      tlp.hdr[18] = 1'($urandom());
      tlp.hdr[13:12] = 2'($urandom());
      tlp.hdr[35:32] = (dwords == 1) ? 4'($urandom_range(1, 15)) : first_be[$urandom_range(0, 3)];
      tlp.hdr[39:36] = (dwords == 1) ? 4'h0 : 4'hF;
    end else begin
      tlp.hdr[35:32] = 4'($urandom_range(1, 15));
      tlp.hdr[39:36] = 4'h0;
    end
    tlp.hreq_data = random_dword();
    tlp.beats = 1;
    tlp.flags = hpw_created[port];
    return tlp;
  endfunction

  function automatic dpc_tlp make_hpw(bit [1:0] port, int dwords);
    dpc_tlp tlp = new_tlp(port);
    bit [63:0] address = {32'h0, 4'hC, 4'(port), 24'(tlp.id << 8)};
    tlp.hdr = request_header(3'b010, 5'b00000, dwords % 1024, 16'h0000, 10'(tlp.id), address);
    fill_payload(tlp, dwords);
    tlp.beats = hdr_beats(tlp.hdr);
    return tlp;
  endfunction

  function automatic void send_hpw(dpc_tlp tlp);
    hpw_created[tlp.port]++;
    hpw_q.push_back(tlp);
  endfunction

  // any TLP on e_cpl in order with the host posted writes
  function automatic void send_ecpl(dpc_tlp tlp);
    hpw_q.push_back(tlp);
  endfunction

  function automatic void send_host_request(dpc_tlp tlp);
    tlp.flags = hpw_created[tlp.port];
    hreq_q.push_back(tlp);
  endfunction

  function automatic bit is_p2p(read_rec read);
    bit [127:0] hdr = read.orig_hdr;
    bit [31:0] address = hdr[29] ? hdr[127:96] : hdr[95:64];
    return address[31:28] == 4'hB;
  endfunction

  // new reads seen on e_req, and host completions that serve peer-to-peer reads
  function automatic void fabric_step();
    while (model.new_reads.size() > 0) begin
      read_rec read = model.new_reads.pop_front();
      fabric_read job = new();
      job.read = read;
      job.due = cycle + fabric_latency_min + $urandom_range(0, fabric_latency_max - fabric_latency_min);
      job.held = 1'b0;
      job.p2p_open = 1'b0;
      job.old = 1'b0;
      if (is_p2p(read)) begin
        // route the read to the peer as a host request, complete it when the peer answers
        bit [127:0] hdr = read.orig_hdr;
        bit [1:0] target = hdr[29] ? hdr[123:122] : hdr[91:90];
        dpc_tlp request = make_host_request(target, HOST_MRD, read.length);
        request.hdr[29] = 1'b0;
        request.hdr[95:64] = {hdr[29] ? hdr[127:98] : hdr[95:66], 2'b00};
        request.hdr[127:96] = 0;
        p2p_by_tag[int'(req_tag(request.hdr))] = read;
        read.p2p_target = target;
        job.p2p_open = 1'b1;
        p2p_pending++;
        send_host_request(request);
      end else begin
        job.cpls = fabric_completions(read);
      end
      fabric_reads.push_back(job);
    end
    while (model.host_completions.size() > 0) begin
      dpc_tlp cpl = model.host_completions.pop_front();
      int tag = int'(cpl_tag(cpl.hdr));
      if (p2p_by_tag.exists(tag)) begin
        read_rec read = p2p_by_tag[tag];
        dpc_tlp forward = new_tlp(read.port);
        forward.hdr = cpl.hdr;
        forward.hdr = set_cpl_tag(forward.hdr, read.tag);
        forward.hdr[95:80] = 16'h0000;
        forward.hdr[14] = 1'b0;
        forward.hdr[15] = 1'b0;
        forward.payload = cpl.payload;
        forward.beats = hdr_beats(forward.hdr);
        p2p_forward(read, forward, cpl_is_last(cpl.hdr));
        if (cpl_is_last(cpl.hdr)) p2p_by_tag.delete(tag);
      end
    end
  endfunction

  function automatic void p2p_forward(read_rec read, dpc_tlp forward, bit last);
    foreach (fabric_reads[i]) begin
      if (fabric_reads[i].read == read) begin
        fabric_reads[i].cpls.push_back(forward);
        fabric_reads[i].due = cycle;
        if (last) begin
          fabric_reads[i].p2p_open = 1'b0;
          p2p_pending--;
        end
      end
    end
  endfunction

  // a peer that aborted the forwarded read: the requester gets a completer abort too
  function automatic void p2p_aborted(bit [127:0] hdr);
    int tag = int'(cpl_tag(hdr));
    if (p2p_by_tag.exists(tag)) begin
      read_rec read = p2p_by_tag[tag];
      dpc_tlp forward = new_tlp(read.port);
      forward.hdr = hdr;
      forward.hdr = set_cpl_tag(forward.hdr, read.tag);
      forward.hdr[95:80] = 16'h0000;
      forward.beats = 1;
      p2p_forward(read, forward, 1'b1);
      p2p_by_tag.delete(tag);
    end
  endfunction

  function automatic bit fabric_read_held(fabric_read job);
    if (job.old) return 0;
    if (fabric_hold_all || job.held) return 1;
    if (fabric_hold_bank[job.read.tag[8:7]]) return 1;
    return 0;
  endfunction

  // the next TLP for e_cpl
  function automatic bit ecpl_pick(output dpc_tlp next);
    int pick = -1;
    int count = 0;
    foreach (fabric_reads[i]) begin
      if (fabric_reads[i].due <= cycle && fabric_reads[i].cpls.size() > 0 && !fabric_read_held(fabric_reads[i])) begin
        count++;
        if (pick < 0 || (fabric_random_order && $urandom_range(0, count - 1) == 0)) pick = i;
      end
    end
    if (pick >= 0) begin
      next = fabric_reads[pick].cpls.pop_front();
      if (fabric_reads[pick].cpls.size() == 0 && !fabric_reads[pick].p2p_open) fabric_reads.delete(pick);
      return 1;
    end
    if (hpw_q.size() > 0) begin
      next = hpw_q.pop_front();
      return 1;
    end
    if (hpw_fill) begin
      next = make_hpw(2'($urandom()), 64);
      hpw_created[next.port]++;
      return 1;
    end
    return 0;
  endfunction

  task automatic monitor_ecpl();
    if (e_cpl_valid && e_cpl_ready && ecpl_busy) begin
      if (core_reset_active) bench_fail("e_cpl accepted a beat while the core was in reset");
      if (ecpl_beat == 0) begin
        ecpl_cur.t_sop = cycle;
        model.ecpl_accept(ecpl_cur);
      end
      if (ecpl_beat == ecpl_cur.beats - 1) begin
        ecpl_cur.t_eop = cycle;
        if (tlp_class(ecpl_cur.hdr) == CLASS_MWR) hpw_accepted[ecpl_cur.port]++;
        ecpl_busy = 1'b0;
        ecpl_in_flight = 1'b0;
      end else begin
        ecpl_beat++;
        ecpl_in_flight = 1'b1;
      end
    end
  endtask

  task automatic plan_ecpl();
    fabric_step();
    if (!ecpl_busy && !core_reset_active) begin
      ecpl_busy = ecpl_pick(ecpl_cur);
      ecpl_beat = 0;
    end
    if (ecpl_busy) begin
      n_e_cpl_valid = 1'b1;
      n_e_cpl_sop = (ecpl_beat == 0);
      n_e_cpl_eop = (ecpl_beat == ecpl_cur.beats - 1);
      n_e_cpl_port = (ecpl_beat == 0) ? ecpl_cur.port : ~ecpl_cur.port;
      n_e_cpl_hdr = (ecpl_beat == 0) ? ecpl_cur.hdr : ~ecpl_cur.hdr;
      n_e_cpl_data = ecpl_cur.beat_data(ecpl_beat);
    end else begin
      n_e_cpl_valid = 1'b0;
      n_e_cpl_sop = 1'b0;
      n_e_cpl_eop = 1'b0;
    end
  endtask

  // host requests wait for every earlier host posted write to their port
  dpc_tlp hreq_cur;
  bit hreq_busy = 1'b0;

  task automatic monitor_ehreq();
    if (e_hreq_valid && e_hreq_ready && hreq_busy) begin
      host_rec rec;
      if (core_reset_active) bench_fail("e_hreq accepted a request while the core was in reset");
      hreq_cur.t_sop = cycle;
      track_accept(hreq_cur, host_request_id);
      rec = model.ehreq_accept(hreq_cur, host_request_id);
      host_request_id++;
      // a request taken while an e_cpl TLP is half accepted may leave before it
      if (ecpl_in_flight) model.wout_q[model.wout_q.size() - 1].may_pass = 1'b1;
      hreq_busy = 1'b0;
    end
  endtask

  task automatic plan_ehreq();
    if (!hreq_busy && !core_reset_active && hreq_q.size() > 0) begin
      if (hpw_accepted[hreq_q[0].port] >= hreq_q[0].flags) begin
        hreq_cur = hreq_q.pop_front();
        hreq_busy = 1'b1;
      end
    end
    if (hreq_busy) begin
      n_e_hreq_valid = 1'b1;
      n_e_hreq_port = hreq_cur.port;
      n_e_hreq_hdr = hreq_cur.hdr;
      n_e_hreq_data = hreq_cur.hreq_data;
    end else begin
      n_e_hreq_valid = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // output streams
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  int ereq_ready_mode = READY_ON;
  int wout_ready_mode = READY_ON;
  int escpl_ready_mode = READY_ON;
  int ereq_ready_pct = 100;
  int wout_ready_pct = 100;
  int escpl_ready_pct = 100;

  function automatic logic ready_value(int mode, int pct);
    if (core_reset_active) return 1'b0;
    case (mode)
      READY_ON: return 1'b1;
      READY_OFF: return 1'b0;
      default: return ($urandom_range(0, 99) < pct);
    endcase
  endfunction

  task automatic plan_ready();
    n_e_req_ready = ready_value(ereq_ready_mode, ereq_ready_pct);
    n_w_out_ready = ready_value(wout_ready_mode, wout_ready_pct);
    n_e_scpl_ready = ready_value(escpl_ready_mode, escpl_ready_pct);
  endtask

  // stream monitors collect whole TLPs
  dpc_tlp ereq_obs;
  dpc_tlp wout_obs;
  bit ereq_open = 1'b0;
  bit wout_open = 1'b0;
  longint ereq_first_valid = 0;

  function automatic void collect_beat(dpc_tlp tlp, logic [511:0] data);
    for (int i = 0; i < 16; i++) tlp.payload.push_back(data[32*i +: 32]);
  endfunction

  // device completions marked by this completer ID answer host requests from before a core reset
  localparam bit [15:0] OLD_COMPLETER = 16'hD0D0;

  // device completions that no host request may take: surplus completions and late answers
  localparam bit [15:0] SURPLUS_COMPLETER = 16'h5E5E;

  // host answers on e_req and completer aborts on e_scpl, kept while a test watches them
  bit answer_watch = 1'b0;
  dpc_tlp answers_seen[$];
  bit [127:0] aborts_seen[$];

  task automatic monitor_ereq();
    if (e_req_valid && e_req_sop && !ereq_open && ereq_first_valid == 0) ereq_first_valid = cycle;
    if (e_req_valid && e_req_ready && e_req_sop && !ereq_open && e_req_hdr[28:24] == 5'b01010
        && e_req_hdr[63:48] == OLD_COMPLETER)
      bench_fail($sformatf("e_req: a device completion from before the core reset left as the answer to host tag %03h",
                           cpl_tag(e_req_hdr)));
    if (e_req_valid && e_req_ready) begin
      if (!ereq_open) begin
        if (!e_req_sop) bench_fail("e_req: first beat of a TLP without sop");
        ereq_obs = new();
        ereq_open = 1'b1;
        ereq_obs.hdr = e_req_hdr;
        ereq_obs.port = e_req_port;
        ereq_obs.prefix = e_req_prefix;
        ereq_obs.beats = 0;
        ereq_obs.t_valid = ereq_first_valid;
        ereq_obs.t_sop = cycle;
      end else if (e_req_sop) begin
        bench_fail("e_req: sop inside a TLP");
      end
      collect_beat(ereq_obs, e_req_data);
      ereq_obs.beats++;
      if (ereq_obs.beats > 64) bench_fail("e_req: TLP longer than 64 beats");
      if (e_req_eop) begin
        ereq_obs.t_eop = cycle;
        if (answer_watch && ereq_obs.hdr[28:24] == 5'b01010) answers_seen.push_back(ereq_obs);
        if (ereq_obs.hdr[28:24] == 5'b01010) track_answer(ereq_obs);
        model.ereq_observe(ereq_obs);
        ereq_open = 1'b0;
        ereq_first_valid = 0;
      end
    end
  endtask

  task automatic monitor_wout();
    if (w_out_valid && w_out_ready) begin
      if (measuring) window_wout_beats++;
      if (!wout_open) begin
        if (!w_out_sop) bench_fail("w_out: first beat of a TLP without sop");
        wout_obs = new();
        wout_open = 1'b1;
        wout_obs.hdr = w_out_hdr;
        wout_obs.port = w_out_port;
        wout_obs.beats = 0;
        wout_obs.t_sop = cycle;
        if (is_host_request(w_out_hdr)) track_sent(w_out_port, w_out_hdr, w_out_data[31:0]);
      end else if (w_out_sop) begin
        bench_fail("w_out: sop inside a TLP");
      end
      collect_beat(wout_obs, w_out_data);
      wout_obs.beats++;
      if (wout_obs.beats > 64) bench_fail("w_out: TLP longer than 64 beats");
      if (w_out_eop) begin
        model.wout_observe(wout_obs);
        wout_open = 1'b0;
      end
    end
  endtask

  // completer-abort headers that a directed run predicts, by host tag
  bit [127:0] abort_expect[int];

  // Byte Count of one completion for a whole read, from Length and both byte enables
  function automatic int request_byte_count(bit [127:0] req);
    int length = hdr_length(req);
    bit [3:0] last = (length == 1) ? req[35:32] : req[39:36];
    int behind = 3;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (last[bit_index]) begin
        behind = 3 - bit_index;
        break;
      end
    end
    return (4 * length - int'(first_be_offset(req[35:32])) - behind) % 4096;
  endfunction

  // the abort header of the interface table, every field
  function automatic bit [127:0] abort_header_of(bit [127:0] req);
    bit [127:0] hdr = 0;
    bit [6:0] address = req[29] ? req[102:96] : req[70:64];
    hdr[31:29] = 3'b000;
    hdr[28:24] = 5'b01010;
    hdr[23] = req[23];
    hdr[22:20] = req[22:20];
    hdr[19] = req[19];
    hdr[18] = req[18];
    hdr[13:12] = req[13:12];
    hdr[47:45] = 3'b100;
    hdr[43:32] = 12'(request_byte_count(req));
    hdr[95:80] = req[63:48];
    hdr[79:72] = req[47:40];
    hdr[70:64] = {address[6:2], first_be_offset(req[35:32])};
    return hdr;
  endfunction

  function automatic void check_abort_fields(bit [127:0] hdr);
    int tag = int'(cpl_tag(hdr));
    bit [127:0] want;
    if (!abort_expect.exists(tag)) return;
    want = abort_expect[tag];
    abort_expect.delete(tag);
    check_count++;
    if (hdr[43:32] != want[43:32])
      bench_fail($sformatf("e_scpl: abort for host tag %03h has Byte Count %0d, expected %0d", tag, hdr[43:32],
                           want[43:32]));
    if (hdr[70:64] != want[70:64])
      bench_fail($sformatf("e_scpl: abort for host tag %03h has Lower Address %02h, expected %02h", tag, hdr[70:64],
                           want[70:64]));
    if ((hdr ^ want) & ~{57'h0, 7'h7F, 20'h0, 12'hFFF, 32'h0})
      bench_fail($sformatf("e_scpl: abort for host tag %03h is %032h, expected %032h", tag, hdr, want));
  endfunction

  task automatic monitor_escpl();
    monitor_track_scpl();
    if (e_scpl_valid && e_scpl_ready) begin
      if (answer_watch) aborts_seen.push_back(e_scpl_hdr);
      check_abort_fields(e_scpl_hdr);
      model.escpl_observe(e_scpl_port, e_scpl_hdr);
      p2p_aborted(e_scpl_hdr);
    end
  endtask

  // ------------------------------------------------------------------
  // APB master
  bit apb_busy = 1'b0;
  bit apb_aborted = 1'b0;
  bit apb_last_err = 1'b0;
  int apb_count = 0;
  int apb_waited = 0;

  // one access; the caller may already stand on a falling edge of pclk
  task automatic apb_access(input bit [11:0] addr, input bit write, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit err, input bit now_edge = 1'b0);
    int waited = 0;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    if (!now_edge) @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_aborted = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    rdata = 32'h0;
    err = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        bench_fail($sformatf("apb: no pready for %s %03h after 400 pclk cycles", write ? "write" : "read", addr));
        break;
      end
    end
    apb_count++;
    apb_waited = waited;
    bench_note($sformatf("apb %s %03h took %0d pclk, pslverr %0d", write ? "write" : "read", addr, waited, err));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // writes and reads back to back: each setup phase follows the last access phase directly
  task automatic apb_burst();
    bit [11:0] addr[$];
    bit [31:0] value[$];
    bit write[$];
    int waited;
    for (int p = 0; p < 4; p++) begin
      addr.push_back(port_reg(p, 'h04));
      value.push_back(32'h0000_0011 << p);
      write.push_back(1'b1);
      addr.push_back(port_reg(p, 'h04));
      value.push_back(32'h0000_0011 << p);
      write.push_back(1'b0);
      addr.push_back(port_reg(p, 'h1C));
      value.push_back(32'h0000_0200 | 32'(p));
      write.push_back(1'b1);
    end
    addr.push_back(12'h208);
    value.push_back(32'h0000_0AB0);
    write.push_back(1'b1);
    addr.push_back(12'h208);
    value.push_back(32'h0000_0AB0);
    write.push_back(1'b0);
    addr.push_back(12'h02C);
    value.push_back(32'h0);
    write.push_back(1'b0);
    addr.push_back(12'h208);
    value.push_back(32'h0000_003F);
    write.push_back(1'b1);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    foreach (addr[i]) begin
      bit [31:0] want;
      bit [31:0] mask;
      apb_paddr = addr[i];
      apb_pwrite = write[i];
      apb_pwdata = value[i];
      apb_pstrb = write[i] ? 4'hF : 4'h0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!apb_pready && waited < 400);
      apb_count++;
      if (!apb_pready) bench_fail($sformatf("apb: no pready in a burst at %03h", addr[i]));
      if (apb_pslverr != !model.reg_mapped(addr[i]))
        bench_fail($sformatf("apb: burst access to %03h completed with pslverr %0d", addr[i], apb_pslverr));
      if (write[i] && !apb_pslverr) model.apb_write(addr[i], value[i], 4'hF);
      if (!write[i]) begin
        model.expected_read(addr[i], want, mask);
        if (((apb_prdata ^ want) & mask) != 0)
          bench_fail($sformatf("apb: burst read of %03h returned %08h, expected %08h", addr[i], apb_prdata, want));
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // register accesses checked against the model
  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                           input bit expect_ok = 1'b1);
    bit [31:0] rdata;
    bit err;
    bit sw = addr < 12'h100 && addr[5:0] == 6'h0C && strb[0] && data[3];
    bit ctrl = addr < 12'h100 && addr[5:0] == 6'h0C;
    bit release_request = addr < 12'h100 && addr[5:0] == 6'h10 && strb[0] && data[0];
    if (sw) model.sw_trigger_start(addr[7:6]);
    if (release_request) model.release_write(addr[7:6]);
    if (ctrl) irq_settle = 1'b1;
    apb_access(addr, 1'b1, data, strb, rdata, err);
    apb_last_err = err;
    if (ctrl) irq_settle = 1'b0;
    if (apb_aborted) return;
    if (expect_ok && err != !model.reg_mapped(addr))
      bench_fail($sformatf("apb: write %03h completed with pslverr %0d", addr, err));
    if (!err) model.apb_write(addr, data, strb);
    if (!err && addr == 12'h208 && host_hold_from >= 0)
      host_hold_value = (cycle - host_hold_from < 250) ? int'(model.host_timeout) : -1;
    if (sw) model.sw_trigger_end(addr[7:6]);
    if (ctrl) irq_settle_until = cycle + 4;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    apb_access(addr, 1'b0, 32'h0, 4'h0, data, err);
  endtask

  // read and compare with the model
  task automatic reg_check(input bit [11:0] addr, input string what = "");
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    bit err;
    reg_read(addr, data, err);
    if (apb_aborted) return;
    bench_note($sformatf("apb read %03h = %08h pslverr %0d", addr, data, err));
    model.expected_read(addr, value, mask);
    check_count++;
    if (err != !model.reg_mapped(addr)) begin
      bench_fail($sformatf("apb: read %03h %s completed with pslverr %0d", addr, what, err));
    end else if (err && data != 0) begin
      bench_fail($sformatf("apb: read %03h with pslverr returned %08h", addr, data));
    end else if (((data ^ value) & mask) != 0) begin
      bench_fail($sformatf("apb: read %03h %s returned %08h, expected %08h (bits %08h compared)", addr, what, data,
                           value, mask));
    end
    // an open mark must split the TLPs of a software-trigger race, an open reason be one of the causes seen
    if (!err && addr < 12'h100 && addr[5:0] == 6'h14 && data[16]) model.check_windows(addr[7:6], int'(data[9:0]));
    if (!err && addr < 12'h100 && addr[5:0] == 6'h10 && data[0] && model.pstate[addr[7:6]] != PORT_IDLE
        && model.pstate[addr[7:6]] != PORT_RISING && model.reason_set[addr[7:6]][data[2:1]] == 0)
      bench_fail($sformatf("apb: DPC_STATUS %08h gives a cause that did not happen", data));
  endtask

  function automatic bit [11:0] port_reg(int port, int offset);
    return 12'(port * 'h40 + offset);
  endfunction

  localparam int R_ERR_STATUS = 'h00;
  localparam int R_ERR_MASK = 'h04;
  localparam int R_ERR_SEVERITY = 'h08;
  localparam int R_DPC_CTRL = 'h0C;
  localparam int R_DPC_STATUS = 'h10;
  localparam int R_DPC_MARK = 'h14;
  localparam int R_LOG_STATUS = 'h18;
  localparam int R_LOG_SEL = 'h1C;
  localparam int R_LOG_DATA = 'h20;
  localparam int R_SEQ = 'h24;
  localparam bit [11:0] R_CTRL = 12'h200;
  localparam bit [11:0] R_GLOBAL_STATUS = 12'h204;
  localparam bit [11:0] R_HOST_TIMEOUT = 12'h208;
  localparam bit [11:0] R_TRACKER_USE = 12'h20C;
  localparam bit [11:0] R_HOST_USE = 12'h210;

  // read back one log record, every word or only some
  task automatic log_check(int port, int record, bit [7:0] words = 8'hFF);
    for (int word = 0; word < 8; word++) begin
      bit [31:0] data;
      bit [31:0] mask;
      bit [31:0] value;
      bit err;
      if (!words[word]) continue;
      reg_write(port_reg(port, R_LOG_SEL), {21'h0, 3'(word), 2'b00, 6'(record)});
      reg_read(port_reg(port, R_LOG_DATA), data, err);
      bench_note($sformatf("log port %0d record %0d word %0d = %08h", port, record, word, data));
      if (word == 5) model.learn_stamp(2'(port), record, data);
      value = model.log_word(2'(port), record, word, mask);
      check_count++;
      if (err) bench_fail($sformatf("log: port %0d record %0d word %0d read with pslverr", port, record, word));
      else if (((data ^ value) & mask) != 0)
        bench_fail($sformatf("log: port %0d record %0d word %0d is %08h, expected %08h", port, record, word, data,
                             value));
    end
  endtask
