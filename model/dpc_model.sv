// Transaction-level reference model of the Waterbuck-DPC ports and registers
package dpc_model_pkg;

  localparam int TRACKER_ENTRIES = 512;
  localparam int HOST_ENTRIES = 64;
  localparam int LOG_RECORDS = 64;

  // error bits of ERR_STATUS and of a log record
  localparam int ERR_MALFORMED = 0;
  localparam int ERR_POISONED = 1;
  localparam int ERR_ECRC = 2;
  localparam int ERR_UNEXPECTED = 3;
  localparam int ERR_COR = 4;
  localparam int ERR_NONFATAL = 5;
  localparam int ERR_FATAL = 6;

  localparam int SEV_COR = 0;
  localparam int SEV_NONFATAL = 1;
  localparam int SEV_FATAL = 2;

  // framing faults a test may put on w_in
  localparam int FRAME_OPEN = 1;
  localparam int FRAME_STRAY = 2;
  localparam int FRAME_DISCARD = 4;

  typedef enum int {CLASS_MWR, CLASS_MRD, CLASS_MSG, CLASS_CPL, CLASS_ERRMSG, CLASS_ILLEGAL} tlp_class_e;
  typedef enum int {FATE_PASS, FATE_DROP, FATE_EITHER} fate_e;
  typedef enum int {PORT_IDLE, PORT_RISING, PORT_CONTAINED, PORT_FALLING} port_state_e;

  // bench-wide state
  longint now = 0;
  // cycles in which w_in_ready was high: the host timer counts only these
  longint open_now = 0;
  int unsigned fail_count = 0;
  int unsigned check_count = 0;
  bit verbose = 0;

  function automatic void bench_fail(string msg);
    fail_count++;
    $display("BENCH FAIL [cycle %0d] %s", now, msg);
  endfunction

  function automatic void bench_note(string msg);
    if (verbose) $display("[cycle %0d] %s", now, msg);
  endfunction

  // header fields
  function automatic bit [2:0] hdr_fmt(bit [127:0] hdr);
    return hdr[31:29];
  endfunction

  function automatic bit [4:0] hdr_type(bit [127:0] hdr);
    return hdr[28:24];
  endfunction

  function automatic bit hdr_has_data(bit [127:0] hdr);
    return hdr[30];
  endfunction

  function automatic int hdr_length(bit [127:0] hdr);
    return (hdr[9:0] == 0) ? 1024 : int'(hdr[9:0]);
  endfunction

  function automatic int hdr_beats(bit [127:0] hdr);
    return hdr_has_data(hdr) ? (hdr_length(hdr) + 15) / 16 : 1;
  endfunction

  function automatic int hdr_payload_dwords(bit [127:0] hdr);
    return hdr_has_data(hdr) ? hdr_length(hdr) : 0;
  endfunction

  function automatic bit [9:0] req_tag(bit [127:0] hdr);
    return {hdr[23], hdr[19], hdr[47:40]};
  endfunction

  function automatic bit [127:0] set_req_tag(bit [127:0] hdr, bit [9:0] tag);
    bit [127:0] result = hdr;
    result[23] = tag[9];
    result[19] = tag[8];
    result[47:40] = tag[7:0];
    return result;
  endfunction

  function automatic bit [9:0] cpl_tag(bit [127:0] hdr);
    return {hdr[23], hdr[19], hdr[79:72]};
  endfunction

  function automatic bit [127:0] set_cpl_tag(bit [127:0] hdr, bit [9:0] tag);
    bit [127:0] result = hdr;
    result[23] = tag[9];
    result[19] = tag[8];
    result[79:72] = tag[7:0];
    return result;
  endfunction

  function automatic bit [2:0] hdr_tc(bit [127:0] hdr);
    return hdr[22:20];
  endfunction

  function automatic bit [2:0] hdr_attr(bit [127:0] hdr);
    return {hdr[18], hdr[13:12]};
  endfunction

  function automatic bit [6:0] req_address_low(bit [127:0] hdr);
    return hdr[29] ? hdr[102:96] : hdr[70:64];
  endfunction

  // Address[1:0] of a request is the lowest byte that First DW BE enables
  function automatic bit [1:0] first_be_offset(bit [3:0] be);
    if (be[0]) return 2'd0;
    if (be[1]) return 2'd1;
    if (be[2]) return 2'd2;
    if (be[3]) return 2'd3;
    return 2'd0;
  endfunction

  function automatic bit [6:0] address_with_be(bit [127:0] hdr);
    bit [6:0] address = req_address_low(hdr);
    return {address[6:2], first_be_offset(hdr[35:32])};
  endfunction

  // MRd and MRdLk
  function automatic bit memory_read(bit [127:0] hdr);
    bit [4:0] kind = hdr_type(hdr);
    bit [2:0] fmt = hdr_fmt(hdr);
    return kind[4:1] == 4'b0000 && fmt[2:1] == 2'b00;
  endfunction

  // Byte Count of one completion for the whole request (Completion Rules)
  function automatic bit [11:0] whole_byte_count(bit [127:0] hdr);
    int length = hdr_length(hdr);
    bit [3:0] end_be = (length == 1) ? hdr[35:32] : hdr[39:36];
    int tail = end_be[3] ? 0 : end_be[2] ? 1 : end_be[1] ? 2 : 3;
    return 12'((4 * length - int'(first_be_offset(hdr[35:32])) - tail) % 4096);
  endfunction

  function automatic int cpl_byte_count(bit [127:0] hdr);
    return (hdr[43:32] == 0) ? 4096 : int'(hdr[43:32]);
  endfunction

  // the rule that frees a tracker or host entry
  function automatic bit cpl_is_last(bit [127:0] hdr);
    if (!hdr_has_data(hdr)) return 1;
    if (hdr[47:45] != 3'b000) return 1;
    return cpl_byte_count(hdr) <= 4 * hdr_length(hdr) - int'(hdr[65:64]);
  endfunction

  function automatic bit prefix_present(bit [31:0] prefix);
    return prefix[31:29] == 3'b100;
  endfunction

  function automatic tlp_class_e tlp_class(bit [127:0] hdr);
    bit [2:0] fmt = hdr_fmt(hdr);
    bit [4:0] kind = hdr_type(hdr);
    if (kind == 5'b00000 && (fmt == 3'b000 || fmt == 3'b001)) return CLASS_MRD;
    if (kind == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011)) return CLASS_MWR;
    if (kind[4:3] == 2'b10 && fmt == 3'b001) begin
      if (kind[2:0] == 3'b000 && (hdr[39:32] == 8'h30 || hdr[39:32] == 8'h31 || hdr[39:32] == 8'h33))
        return CLASS_ERRMSG;
      return CLASS_MSG;
    end
    if (kind[4:3] == 2'b10 && fmt == 3'b011) return CLASS_MSG;
    if (kind == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010)) return CLASS_CPL;
    return CLASS_ILLEGAL;
  endfunction

  // CRC-32 of IEEE 802.3, as zlib computes it
  bit [31:0] crc_table[256];
  bit crc_table_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] value = i;
      for (int k = 0; k < 8; k++) value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc_dword(bit [31:0] crc, bit [31:0] word);
    bit [31:0] value = crc;
    for (int b = 3; b >= 0; b--) begin
      bit [7:0] index = value[7:0] ^ word[8*b +: 8];
      value = (value >> 8) ^ crc_table[index];
    end
    return value;
  endfunction

  class dpc_tlp;
    bit [127:0] hdr;
    bit [31:0] prefix;
    bit [31:0] payload[$];
    int beats;
    bit [1:0] port;
    bit [31:0] ecrc;
    bit [31:0] hreq_data;
    int id;
    longint t_sop;
    longint t_queued;
    longint t_eop;
    longint t_valid;
    int gap;
    int flags;
    int framing;

    function new();
      hdr = 0;
      prefix = 0;
      beats = 1;
      port = 0;
      ecrc = 0;
      hreq_data = 0;
      id = 0;
      t_sop = 0;
      t_queued = -1;
      t_eop = 0;
      t_valid = 0;
      gap = 0;
      flags = 0;
      framing = 0;
    endfunction

    function bit [511:0] beat_data(int beat);
      bit [511:0] data = 0;
      for (int i = 0; i < 16; i++) begin
        int index = 16 * beat + i;
        if (index < payload.size()) data[32*i +: 32] = payload[index];
      end
      return data;
    endfunction

    // digest over prefix, header and payload with the variant bits set
    function bit [31:0] digest();
      bit [31:0] crc;
      bit [127:0] header = hdr;
      int dwords = hdr[29] ? 4 : 3;
      if (!crc_table_ready) crc_init();
      header[24] = 1;
      header[14] = 1;
      crc = 32'hFFFFFFFF;
      if (prefix_present(prefix)) crc = crc_dword(crc, prefix);
      for (int i = 0; i < dwords; i++) crc = crc_dword(crc, header[32*i +: 32]);
      if (hdr_has_data(hdr)) begin
        for (int i = 0; i < hdr_length(hdr); i++) crc = crc_dword(crc, (i < payload.size()) ? payload[i] : 32'h0);
      end
      return ~crc;
    endfunction

    function dpc_tlp copy();
      dpc_tlp other = new();
      other.hdr = hdr;
      other.prefix = prefix;
      other.payload = payload;
      other.beats = beats;
      other.port = port;
      other.ecrc = ecrc;
      other.hreq_data = hreq_data;
      other.id = id;
      other.t_sop = t_sop;
      other.t_eop = t_eop;
      other.t_valid = t_valid;
      other.gap = gap;
      other.flags = flags;
      other.framing = framing;
      return other;
    endfunction

    function string describe();
      return $sformatf("port %0d hdr %032h beats %0d id %0d", port, hdr, beats, id);
    endfunction
  endclass

  typedef dpc_tlp tlp_list[$];

  // first dword index where two payloads differ, or -1
  function automatic int payload_diff(dpc_tlp expected, dpc_tlp observed, int dwords);
    for (int i = 0; i < dwords; i++) begin
      bit [31:0] want = (i < expected.payload.size()) ? expected.payload[i] : 32'h0;
      bit [31:0] got = (i < observed.payload.size()) ? observed.payload[i] : 32'h0;
      if (want != got) return i;
    end
    return -1;
  endfunction

  // an outstanding device read, as the fabric sees it
  class read_rec;
    bit [9:0] tag = 0;
    bit [127:0] orig_hdr = 0;
    bit [1:0] port = 0;
    int length = 0;
    bit doomed = 0;
    bit [6:0] lower_address = 0;
    int p2p_target;
    int id = 0;
  endclass

  // one host non-posted request
  class host_rec;
    int id = 0;
    dpc_tlp req;
    bit [1:0] port = 0;
    bit [9:0] host_tag = 0;
    longint t_accept = 0;
    longint t_sent = -1;
    longint open_accept = 0;
    longint open_sent = -1;
    int timeout_cycles = 0;
    bit forwarded = 0;
    bit dropped_at_wout = 0;
    bit [7:0] dut_tag = 0;
    bit dut_tag_valid = 0;
    int answer = 0;
    int completions = 0;
    bit last_pending = 0;
    bit ever_contained = 0;
    bit stale = 0;
    bit must_abort = 0;
    int order = 0;
    longint t_end = 0;
    bit held = 0;
    longint t_unheld = -1;
    bit no_entry = 0;
  endclass

  // one TLP accepted on w_in, in buffer order
  class ereq_item;
    dpc_tlp tlp;
    int seq = 0;
    tlp_class_e kind = CLASS_MWR;
    fate_e fate = FATE_PASS;
    bit [6:0] errors = 0;
    bit triggers = 0;
    bit [127:0] expected_hdr = 0;
    bit [127:0] hdr_mask = 0;
    host_rec host;
    bit has_host = 0;
    bit host_last = 0;
    bit unexpected_open = 0;
    bit window = 0;
    int window_id = 0;
    int index = 0;
  endclass

  // one transfer accepted on e_cpl or e_hreq, in w_out order
  class wout_item;
    int kind = 0;
    dpc_tlp tlp;
    bit [127:0] expected_hdr = 0;
    bit [1:0] port = 0;
    fate_e fate = FATE_PASS;
    longint t_accept = 0;
    read_rec read;
    host_rec host;
    bit pinned = 0;
    bit may_pass = 0;
  endclass

  class log_rec;
    bit [127:0] hdr = 0;
    bit [31:0] prefix = 0;
    longint t_eop = 0;
    bit [6:0] errors = 0;
    bit triggers = 0;
    int seq = 0;
    bit [1:0] port = 0;
  endclass

  class log_list;
    log_rec items[$];
  endclass

  class pulse_exp;
    int severity = 0;
    longint t_from = 0;
    longint stall_mark = 0;
    bit lookup = 0;
    bit optional = 0;
    // A lookup's error is found at the gate, after every TLP that entered the buffer before its
    // completion. Cycles in which e_req carries a beat of such a TLP do not count to its age.
    int behind = 0;
    longint ahead_cycles = 0;
    bit passed = 0;
  endclass

  // a software trigger whose race with arriving TLPs leaves the mark open
  class sw_window;
    int id = 0;
    bit [1:0] port = 0;
    longint t_start = 0;
    longint t_end = 0;
    int seq_low = 0;
    int seq_high = 0;
    int released[$];
    int dropped[$];
  endclass

  class dpc_model;
    // registers
    bit [6:0] err_status[4];
    bit [6:0] err_status_open[4];
    bit [6:0] err_mask[4];
    bit [2:0] err_sev[4];
    bit [1:0] trigger_en[4];
    bit int_en[4];
    bit [5:0] log_record_sel[4];
    bit [2:0] log_word_sel[4];
    bit [2:0] mps;
    bit ecrc_en;
    bit [1:0] global_status;
    bit [15:0] host_timeout;
    int seq_next[4];

    // containment
    port_state_e pstate[4];
    bit tlp_blocked[4];
    longint sw_block_after[4];
    bit mark_known[4];
    int mark_value[4];
    int reason_set[4];
    longint rise_deadline[4];
    int trigger_index[4];
    longint t_fall[4];
    sw_window windows[$];
    int window_count;
    sw_window open_window[4];
    bit window_open[4];

    // logs
    log_list logs[4];
    bit log_overflow[4];
    longint t_reset_exit;
    longint stamp_offset;
    bit stamp_known;

    // streams
    ereq_item ereq_q[$];
    wout_item wout_q[$];
    int ereq_index;
    read_rec reads[int];
    int np_outstanding;
    int np_either;
    host_rec hosts[int];
    host_rec host_by_index[int];
    bit host_index_gen[int];
    bit read_gen;
    bit read_gen_known;
    bit host_gen;
    bit host_gen_known;
    int host_accepted;
    host_rec host_last_taken;
    host_rec host_index_taker[int];

    // Entries freed by an abort stay held until w_in has been empty after the latest abort of
    // their port and the TLPs that the port had buffered at that edge have left. The bench tells
    // whether w_in was empty at the edge of the cycle.
    host_rec held_recs[$];
    bit port_holding[4];
    bit port_wait_empty[4];
    int port_hold_index[4];
    longint unseen_entry_free;

    // RAS pulses
    pulse_exp pulses[$];
    longint pulse_times[$];
    int pulse_severities[$];
    int pulse_delay;
    bit pulse_delay_known;
    longint stall_cycles;

    // measurement
    int latency_max;
    int latency_count;
    bit measure_latency;

    // figures of checked groups
    int count_ereq;
    int count_wout;
    int count_scpl;
    int count_logged;
    int count_pulses;
    int count_host_answers;

    // callbacks to the bench agents are through these queues
    read_rec new_reads[$];
    host_rec new_host_requests[$];
    dpc_tlp host_completions[$];

    function new();
      read_gen_known = 0;
      host_gen_known = 0;
      read_gen = 0;
      host_gen = 0;
      ereq_index = 0;
      window_count = 0;
      pulse_delay = 0;
      pulse_delay_known = 0;
      stall_cycles = 0;
      latency_max = 0;
      latency_count = 0;
      measure_latency = 0;
      count_ereq = 0;
      count_wout = 0;
      count_scpl = 0;
      count_logged = 0;
      count_pulses = 0;
      count_host_answers = 0;
      t_reset_exit = 0;
      stamp_offset = 0;
      wout_now_valid = 0;
      wout_now_port = 0;
      wout_now_hdr = 0;
      reset_state();
    endfunction

    // a core reset: everything but the generation bits returns to reset
    function void reset_state();
      for (int p = 0; p < 4; p++) begin
        err_status[p] = 0;
        err_status_open[p] = 0;
        err_mask[p] = 0;
        err_sev[p] = 3'b001;
        trigger_en[p] = 0;
        int_en[p] = 0;
        log_record_sel[p] = 0;
        log_word_sel[p] = 0;
        seq_next[p] = 0;
        pstate[p] = PORT_IDLE;
        tlp_blocked[p] = 0;
        sw_block_after[p] = -1;
        mark_known[p] = 0;
        mark_value[p] = 0;
        reason_set[p] = 0;
        rise_deadline[p] = 0;
        trigger_index[p] = -1;
        t_fall[p] = -1000000;
        window_open[p] = 0;
        logs[p] = new();
        log_overflow[p] = 0;
      end
      mps = 3'd1;
      ecrc_en = 1;
      global_status = 0;
      host_timeout = 16'h003F;
      ereq_q.delete();
      wout_q.delete();
      reads.delete();
      np_outstanding = 0;
      np_either = 0;
      foreach (hosts[id]) hosts[id].answer = 3;
      hosts.delete();
      host_by_index.delete();
      host_index_gen.delete();
      host_accepted = 0;
      host_last_taken = null;
      host_index_taker.delete();
      held_recs.delete();
      unseen_entry_free = -1;
      for (int p = 0; p < 4; p++) begin
        port_holding[p] = 0;
        port_wait_empty[p] = 0;
        port_hold_index[p] = 0;
      end
      pulses.delete();
      pulse_times.delete();
      pulse_severities.delete();
      stamp_known = 0;
      windows.delete();
      new_reads.delete();
      new_host_requests.delete();
      host_completions.delete();
    endfunction

    function void core_reset();
      reset_state();
      if (read_gen_known) read_gen = ~read_gen;
      if (host_gen_known) host_gen = ~host_gen;
    endfunction

    function int mps_bytes();
      return 128 << ((mps > 5) ? 5 : mps);
    endfunction

    function int host_timeout_cycles();
      return (int'(host_timeout) + 1) * 256;
    endfunction

    // An entry ages from the w_out transfer of its request and times out at the third tick. The
    // timer counts only cycles in which w_in_ready is high.
    function bit host_timed_out(host_rec rec, int slack);
      return rec.t_sent >= 0 && open_now >= rec.open_sent + 2 * rec.timeout_cycles - slack;
    endfunction

    // ------------------------------------------------------------------
    // checks of one inbound TLP
    function bit [6:0] raw_errors(dpc_tlp tlp);
      bit [6:0] errors = 0;
      tlp_class_e kind = tlp_class(tlp.hdr);
      if (kind == CLASS_ILLEGAL) errors[ERR_MALFORMED] = 1;
      if (tlp.beats != hdr_beats(tlp.hdr)) errors[ERR_MALFORMED] = 1;
      if (tlp.framing & FRAME_OPEN) errors[ERR_MALFORMED] = 1;
      if (hdr_has_data(tlp.hdr) && 4 * hdr_length(tlp.hdr) > mps_bytes()) errors[ERR_MALFORMED] = 1;
      if (tlp.hdr[14]) errors[ERR_POISONED] = 1;
      // the digest is not checked when the beat count is wrong
      if (tlp.hdr[15] && ecrc_en && tlp.beats == hdr_beats(tlp.hdr) && tlp.ecrc != tlp.digest()) errors[ERR_ECRC] = 1;
      if (kind == CLASS_ERRMSG && errors[2:0] == 0) begin
        case (tlp.hdr[39:32])
          8'h30: errors[ERR_COR] = 1;
          8'h31: errors[ERR_NONFATAL] = 1;
          default: errors[ERR_FATAL] = 1;
        endcase
      end
      return errors;
    endfunction

    function bit [2:0] severities(bit [1:0] port, bit [6:0] errors);
      bit [2:0] result = 0;
      for (int b = 0; b < 3; b++) begin
        if (errors[b]) begin
          if (err_sev[port][b]) result[SEV_FATAL] = 1;
          else result[SEV_NONFATAL] = 1;
        end
      end
      if (errors[ERR_UNEXPECTED]) result[SEV_NONFATAL] = 1;
      if (errors[ERR_COR]) result[SEV_COR] = 1;
      if (errors[ERR_NONFATAL]) result[SEV_NONFATAL] = 1;
      if (errors[ERR_FATAL]) result[SEV_FATAL] = 1;
      return result;
    endfunction

    function bit trigger_condition(bit [1:0] port, bit [6:0] unmasked);
      bit [6:0] counted = unmasked & 7'b1100111;
      bit [2:0] sev = severities(port, counted);
      if (sev[SEV_FATAL] && trigger_en[port] != 0) return 1;
      if (sev[SEV_NONFATAL] && trigger_en[port] >= 2) return 1;
      return 0;
    endfunction

    function void expect_pulses(bit [2:0] sev, bit lookup, bit optional);
      for (int s = 0; s < 3; s++) begin
        if (sev[s]) begin
          pulse_exp item = new();
          item.severity = s;
          item.t_from = now;
          item.stall_mark = stall_cycles;
          item.lookup = lookup;
          item.behind = ereq_index + 1;
          item.optional = optional;
          pulses.push_back(item);
          bench_note($sformatf("expect pulse %0d", s));
        end
      end
    endfunction

    // error reporting of one TLP with its raw error bits
    function void report_errors(dpc_tlp tlp, int seq, bit [6:0] errors, output bit triggers);
      bit [1:0] port = tlp.port;
      bit [6:0] unmasked = errors & ~err_mask[port];
      triggers = 0;
      if (unmasked == 0) return;
      err_status[port] |= unmasked;
      expect_pulses(severities(port, unmasked), 0, 0);
      triggers = trigger_condition(port, unmasked);
      if ((unmasked & 7'b1110111) != 0) begin
        if (logs[port].items.size() < LOG_RECORDS) begin
          log_rec record = new();
          record.hdr = tlp.hdr;
          record.prefix = prefix_present(tlp.prefix) ? tlp.prefix : 32'h0;
          record.t_eop = tlp.t_eop;
          record.errors = unmasked & 7'b1110111;
          record.triggers = triggers;
          record.seq = seq;
          record.port = port;
          logs[port].items.push_back(record);
          count_logged++;
        end else begin
          log_overflow[port] = 1;
        end
      end
    endfunction

    // an unexpected-completion event, found at the host lookup after the gate
    function void report_unexpected(bit [1:0] port, bit optional);
      if (err_mask[port][ERR_UNEXPECTED]) return;
      if (optional) begin
        err_status_open[port][ERR_UNEXPECTED] = 1;
      end else begin
        err_status[port][ERR_UNEXPECTED] = 1;
      end
      expect_pulses(3'b010, 1, optional);
    endfunction

    // the fate of a TLP of the port whose first beat came at t_sop
    function fate_e mark_fate(bit [1:0] port, longint t_sop, output int window_id);
      window_id = 0;
      if (tlp_blocked[port]) return FATE_DROP;
      foreach (windows[i]) begin
        if (windows[i].port == port && t_sop >= windows[i].t_start
            && (windows[i].seq_high < 0 || t_sop <= windows[i].t_end)) begin
          window_id = windows[i].id;
          return FATE_EITHER;
        end
      end
      if (sw_block_after[port] >= 0 && t_sop > sw_block_after[port]) return FATE_DROP;
      return FATE_PASS;
    endfunction

    // a TLP that triggers. A blocked one never moves the mark, one numbered before a software
    // trigger moves it down to its own number, and one in a trigger's race window may do either.
    function void start_trigger(bit [1:0] port, int reason, int seq, int index, fate_e place);
      if (place == FATE_DROP) return;
      if (pstate[port] == PORT_IDLE) begin
        pstate[port] = PORT_RISING;
        reason_set[port] = 1 << reason;
        trigger_index[port] = index;
        rise_deadline[port] = now + 400;
      end else if (pstate[port] == PORT_RISING) begin
        reason_set[port] |= 1 << reason;
        if (trigger_index[port] < 0) trigger_index[port] = index;
      end
      mark_known[port] = place == FATE_PASS;
      mark_value[port] = seq;
      tlp_blocked[port] = 1;
    endfunction

    // ------------------------------------------------------------------
    // w_in: one TLP was accepted, its last beat in this cycle
    function void win_accept(dpc_tlp tlp);
      ereq_item item = new();
      fate_e place;
      bit [6:0] errors;
      bit triggers;
      bit [1:0] port = tlp.port;
      item.tlp = tlp;
      item.seq = seq_next[port];
      seq_next[port] = (seq_next[port] + 1) % 1024;
      item.kind = tlp_class(tlp.hdr);
      item.index = 0;
      item.expected_hdr = tlp.hdr;
      item.expected_hdr[15] = 0;
      item.hdr_mask = {128{1'b1}};
      item.window = 0;
      item.has_host = 0;
      errors = raw_errors(tlp);
      item.errors = errors;

      // fate at the gate
      place = mark_fate(port, tlp.t_sop, item.window_id);
      item.fate = place;
      item.window = item.window_id != 0;
      if ((errors & 7'b0000111) != 0 || item.kind == CLASS_ERRMSG || item.kind == CLASS_ILLEGAL) item.fate = FATE_DROP;

      report_errors(tlp, item.seq, errors, triggers);
      item.triggers = triggers;

      if (item.kind == CLASS_MRD) begin
        item.hdr_mask[23] = 0;
        item.hdr_mask[19] = 0;
        item.hdr_mask[47:40] = 0;
        if (item.fate == FATE_DROP) np_outstanding--;
        if (item.fate == FATE_EITHER) np_either++;
      end

      if (item.kind == CLASS_CPL && item.fate != FATE_DROP) host_completion_in(item);

      ereq_index++;
      item.index = ereq_index;
      if (triggers) begin
        int reason = (errors[2:0] != 0) ? 0 : (errors[ERR_FATAL] ? 2 : 1);
        start_trigger(port, reason, item.seq, item.index, place);
      end
      ereq_q.push_back(item);
    endfunction

    // a device completion on w_in that will look up the host table
    function void host_completion_in(ereq_item item);
      host_rec match;
      bit found = 0;
      bit [7:0] tag = item.tlp.hdr[79:72];
      bit late;
      foreach (hosts[id]) begin
        host_rec rec = hosts[id];
        if (rec.answer == 0 && rec.dut_tag_valid && rec.dut_tag == tag && rec.port == item.tlp.port
            && !rec.last_pending && !rec.stale) begin
          match = rec;
          found = 1;
        end
      end
      bench_note($sformatf("device completion id %0d port %0d tag %02h found %0d fate %0d", item.tlp.id, item.tlp.port,
                           tag, found, item.fate));
      if (!found || item.tlp.hdr[23] || item.tlp.hdr[19]) begin
        // no entry: dropped after the gate and logged as unexpected
        report_unexpected(item.tlp.port, item.fate == FATE_EITHER);
        item.fate = FATE_DROP;
        return;
      end
      late = host_timed_out(match, 200);
      item.host = match;
      item.has_host = 1;
      item.expected_hdr = set_cpl_tag(item.tlp.hdr, match.host_tag);
      item.expected_hdr[15] = 0;
      item.host_last = cpl_is_last(item.tlp.hdr);
      if (late || match.ever_contained) begin
        if (item.fate == FATE_PASS) item.fate = FATE_EITHER;
        if (late) begin
          report_unexpected(item.tlp.port, 1);
          item.unexpected_open = 1;
        end
      end
      if (item.host_last && item.fate == FATE_PASS) match.last_pending = 1;
    endfunction

    function void resolve_drop(ereq_item item);
      if (item.kind == CLASS_MRD && item.fate == FATE_EITHER) begin
        np_either--;
        np_outstanding--;
      end
      if (item.window && item.fate == FATE_EITHER) record_window(item, 0);
    endfunction

    function void record_window(ereq_item item, bit released);
      foreach (windows[i]) begin
        if (windows[i].id == item.window_id) begin
          if (released) windows[i].released.push_back(item.seq);
          else windows[i].dropped.push_back(item.seq);
        end
      end
    endfunction

    function bit ereq_header_match(ereq_item item, dpc_tlp obs);
      if (item.tlp.port != obs.port) return 0;
      return ((item.expected_hdr ^ obs.hdr) & item.hdr_mask) == 0;
    endfunction

    // e_req: one complete TLP was seen
    function void ereq_observe(dpc_tlp obs);
      while (ereq_q.size() > 0) begin
        ereq_item item = ereq_q[0];
        if (item.fate == FATE_DROP) begin
          resolve_drop(item);
          void'(ereq_q.pop_front());
          continue;
        end
        if (ereq_header_match(item, obs)) begin
          void'(ereq_q.pop_front());
          ereq_release(item, obs);
          return;
        end
        if (item.fate == FATE_EITHER) begin
          resolve_drop(item);
          void'(ereq_q.pop_front());
          continue;
        end
        bench_fail($sformatf("e_req: expected %s seq %0d, got %s", item.tlp.describe(), item.seq, obs.describe()));
        void'(ereq_q.pop_front());
        return;
      end
      bench_fail($sformatf("e_req: TLP with nothing expected: %s", obs.describe()));
    endfunction

    function void ereq_release(ereq_item item, dpc_tlp obs);
      bit [31:0] want_prefix = prefix_present(item.tlp.prefix) ? item.tlp.prefix : 32'h0;
      int dwords = hdr_payload_dwords(item.tlp.hdr);
      int diff;
      count_ereq++;
      if (obs.beats != hdr_beats(item.tlp.hdr))
        bench_fail($sformatf("e_req: %0d beats for %s", obs.beats, item.tlp.describe()));
      if (obs.prefix != want_prefix)
        bench_fail($sformatf("e_req: prefix %08h, expected %08h for %s", obs.prefix, want_prefix, item.tlp.describe()));
      diff = payload_diff(item.tlp, obs, dwords);
      if (diff >= 0)
        bench_fail($sformatf("e_req: payload dword %0d is %08h, expected %08h for %s", diff,
                             obs.payload[diff], item.tlp.payload[diff], item.tlp.describe()));
      if (item.window) record_window(item, 1);

      // The first TLP from behind a lookup's completion has left e_req: its beats were not ahead.
      foreach (pulses[i]) begin
        if (pulses[i].lookup && !pulses[i].passed && item.index >= pulses[i].behind) begin
          pulses[i].passed = 1;
          pulses[i].ahead_cycles = pulses[i].ahead_cycles - obs.beats;
          if (pulses[i].ahead_cycles < 0) pulses[i].ahead_cycles = 0;
        end
      end

      // notify the other side of the bench
      if (item.kind == CLASS_MRD) mrd_released(item, obs);
      if (item.has_host) host_answered_by_completion(item, obs);

      // trigger of a port must be visible before anything behind it leaves
      for (int p = 0; p < 4; p++) begin
        if (pstate[p] == PORT_RISING && trigger_index[p] >= 0 && item.index > trigger_index[p]) begin
          if (rise_deadline[p] > now + 3) rise_deadline[p] = now + 3;
        end
      end

      if (measure_latency && item.kind == CLASS_MWR && obs.t_valid > 0) begin
        int latency = int'(obs.t_valid - item.tlp.t_eop);
        if (latency > latency_max) latency_max = latency;
        latency_count++;
      end
    endfunction

    function void mrd_released(ereq_item item, dpc_tlp obs);
      read_rec read = new();
      bit [9:0] tag = req_tag(obs.hdr);
      int index = int'(tag[8:0]);
      if (item.fate == FATE_EITHER) np_either--;
      if (!read_gen_known) begin
        read_gen = tag[9];
        read_gen_known = 1;
      end else if (tag[9] != read_gen) begin
        bench_fail($sformatf("e_req: tracker tag %03h has generation %0d, expected %0d", tag, tag[9], read_gen));
      end
      if (reads.exists(index))
        bench_fail($sformatf("e_req: tracker entry %0d handed out twice", index));
      read.tag = tag;
      read.orig_hdr = item.tlp.hdr;
      read.port = item.tlp.port;
      read.length = hdr_length(item.tlp.hdr);
      read.lower_address = req_address_low(item.tlp.hdr);
      read.p2p_target = -1;
      read.id = item.tlp.id;
      // a read seen while the trigger is still on its way is marked when the rise is seen
      read.doomed = (pstate[read.port] == PORT_CONTAINED || pstate[read.port] == PORT_FALLING)
                    || (item.tlp.t_eop < t_fall[read.port] - 6);
      reads[index] = read;
      new_reads.push_back(read);
      bench_note($sformatf("read id %0d port %0d tag %03h device tag %03h doomed %0d", read.id, read.port, tag,
                           req_tag(read.orig_hdr), read.doomed));
    endfunction

    function void host_answered_by_completion(ereq_item item, dpc_tlp obs);
      host_rec rec = item.host;
      // a completion looked up before the abort is still forwarded, unless it was the last
      if (rec.answer == 2 && !item.host_last) begin
        bench_note($sformatf("host %0d: completion forwarded after its abort", rec.id));
        return;
      end
      if (rec.answer != 0) begin
        bench_fail($sformatf("e_req: completion for host tag %03h, which was already answered", rec.host_tag));
        return;
      end
      rec.completions++;
      bench_note($sformatf("host %0d answered by a completion", rec.id));
      host_completions.push_back(obs);
      if (item.host_last) begin
        rec.answer = 1;
        rec.t_end = now;
        rec.last_pending = 0;
        count_host_answers++;
        host_entry_freed(rec);
      end
    endfunction

    // Every free toggles the entry's generation, by the last completion as well as by an abort.
    function void host_entry_freed(host_rec rec);
      int index = int'(rec.dut_tag[5:0]);
      if (rec.dut_tag_valid && host_by_index.exists(index) && host_by_index[index] == rec)
        host_index_gen[index] = ~rec.dut_tag[6];
    endfunction

    // ------------------------------------------------------------------
    // e_cpl: a fabric completion or host posted write was accepted
    function void ecpl_accept(dpc_tlp tlp);
      wout_item item = new();
      tlp_class_e kind = tlp_class(tlp.hdr);
      item.tlp = tlp;
      item.t_accept = now;
      item.expected_hdr = tlp.hdr;
      item.pinned = 0;
      if (kind == CLASS_CPL) begin
        bit [9:0] tag = cpl_tag(tlp.hdr);
        int index = int'(tag[8:0]);
        read_rec read;
        item.kind = 0;
        if (!reads.exists(index) || reads[index].tag != tag) begin
          global_status[0] = 1;
          item.fate = FATE_DROP;
          item.port = tlp.port;
          wout_q.push_back(item);
          return;
        end
        read = reads[index];
        item.read = read;
        item.port = read.port;
        item.expected_hdr[95:80] = read.orig_hdr[63:48];
        item.expected_hdr = set_cpl_tag(item.expected_hdr, req_tag(read.orig_hdr));
        item.expected_hdr[22:20] = read.orig_hdr[22:20];
        item.expected_hdr[18] = read.orig_hdr[18];
        item.expected_hdr[13:12] = read.orig_hdr[13:12];
        if (read.doomed) begin
          item.fate = FATE_DROP;
          item.pinned = 1;
        end else begin
          item.fate = port_fate(read.port);
        end
        if (cpl_is_last(tlp.hdr)) begin
          reads.delete(index);
          np_outstanding--;
        end
        bench_note($sformatf("completion for read id %0d tag %03h fate %0d", read.id, tag, item.fate));
      end else if (kind == CLASS_MWR) begin
        item.kind = 1;
        item.port = tlp.port;
        item.fate = port_fate(tlp.port);
      end else begin
        global_status[1] = 1;
        item.kind = 3;
        item.port = tlp.port;
        item.fate = FATE_DROP;
        item.pinned = 1;
      end
      wout_q.push_back(item);
    endfunction

    // e_cpl and e_hreq transfers are judged at their lookup, a cycle or two after they are taken
    function fate_e port_fate(bit [1:0] port);
      case (pstate[port])
        PORT_IDLE: return FATE_PASS;
        PORT_RISING: return FATE_PASS;
        default: return FATE_DROP;
      endcase
    endfunction

    // e_hreq: a host request was accepted
    function host_rec ehreq_accept(dpc_tlp tlp, int id);
      wout_item item = new();
      host_rec rec = new();
      rec.id = id;
      rec.req = tlp;
      rec.port = tlp.port;
      rec.host_tag = req_tag(tlp.hdr);
      rec.t_accept = now;
      rec.open_accept = open_now;
      rec.timeout_cycles = host_timeout_cycles();
      rec.forwarded = 0;
      rec.dut_tag_valid = 0;
      rec.answer = 0;
      rec.completions = 0;
      rec.last_pending = 0;
      rec.ever_contained = pstate[tlp.port] != PORT_IDLE;
      // answered from its input slot, so it never takes an entry
      rec.no_entry = pstate[tlp.port] == PORT_CONTAINED;
      rec.stale = 0;
      rec.must_abort = 0;
      rec.order = host_accepted;
      host_accepted++;
      hosts[id] = rec;
      item.kind = 2;
      item.tlp = tlp;
      item.port = tlp.port;
      item.t_accept = now;
      item.expected_hdr = tlp.hdr;
      item.host = rec;
      item.fate = port_fate(tlp.port);
      item.pinned = 0;
      wout_q.push_back(item);
      return rec;
    endfunction

    function void wout_drop(wout_item item);
      if (item.kind == 2) item.host.dropped_at_wout = 1;
    endfunction

    function bit wout_header_match(wout_item item, dpc_tlp obs);
      bit [127:0] mask = {128{1'b1}};
      if (item.port != obs.port) return 0;
      if (item.kind == 2) begin
        mask[47:40] = 0;
        mask[23] = 0;
        mask[19] = 0;
        if (obs.hdr[23] || obs.hdr[19]) return 0;
      end
      return ((item.expected_hdr ^ obs.hdr) & mask) == 0;
    endfunction

    // w_out: one complete TLP was seen
    function void wout_observe(dpc_tlp obs);
      while (wout_q.size() > 0) begin
        wout_item item = wout_q[0];
        if (item.fate == FATE_DROP) begin
          wout_drop(item);
          void'(wout_q.pop_front());
          continue;
        end
        if (wout_header_match(item, obs)) begin
          void'(wout_q.pop_front());
          wout_release(item, obs);
          return;
        end
        if (wout_q.size() > 1 && wout_q[1].may_pass && wout_q[1].fate != FATE_DROP
            && wout_header_match(wout_q[1], obs)) begin
          wout_item other = wout_q[1];
          wout_q.delete(1);
          wout_release(other, obs);
          return;
        end
        if (item.fate == FATE_EITHER) begin
          wout_drop(item);
          void'(wout_q.pop_front());
          continue;
        end
        bench_fail($sformatf("w_out: expected %s (kind %0d, taken at %0d), got %s", item.tlp.describe(), item.kind,
                             item.t_accept, obs.describe()));
        void'(wout_q.pop_front());
        return;
      end
      bench_fail($sformatf("w_out: TLP with nothing expected: %s", obs.describe()));
    endfunction

    function void wout_release(wout_item item, dpc_tlp obs);
      int dwords = hdr_payload_dwords(item.tlp.hdr);
      int diff;
      count_wout++;
      if (obs.beats != hdr_beats(item.tlp.hdr))
        bench_fail($sformatf("w_out: %0d beats for %s", obs.beats, item.tlp.describe()));
      if (item.kind == 2) begin
        if (hdr_has_data(item.tlp.hdr) && obs.payload[0] != item.tlp.hreq_data)
          bench_fail($sformatf("w_out: host request data %08h, expected %08h", obs.payload[0], item.tlp.hreq_data));
        host_forwarded(item.host, obs.hdr[47:40]);
      end else begin
        diff = payload_diff(item.tlp, obs, dwords);
        if (diff >= 0)
          bench_fail($sformatf("w_out: payload dword %0d is %08h, expected %08h for %s", diff,
                               obs.payload[diff], item.tlp.payload[diff], item.tlp.describe()));
      end
    endfunction

    // an entry that its request had certainly left, and that no abort still held, by then
    function bit host_free_before(host_rec rec, longint when);
      return rec.answer != 0 && rec.t_end < when && !rec.held && rec.t_unheld < when;
    endfunction

    // The host table hands out the first entry above the last one that is free when that one is
    // taken, wrapping at 63, and entry 0 first after a core reset. An entry counts as free here
    // only when its request was ended on e_req or e_scpl, and any hold after an abort was over,
    // before the previous request was accepted, so lookup and abort latency cannot fail the
    // check. While a request that w_out never showed may still hold an entry, the check is left
    // out.
    function void check_host_order(host_rec rec, int index);
      int last = 63;
      longint taken_after = 0;
      int first_free = -1;
      if (host_last_taken != null) begin
        if (rec.order != host_last_taken.order + 1) return;
        last = int'(host_last_taken.dut_tag[5:0]);
        taken_after = host_last_taken.t_accept;
      end else if (rec.order != 0) begin
        return;
      end
      foreach (hosts[id]) begin
        host_rec other = hosts[id];
        if (other.order < rec.order && !other.dut_tag_valid && !other.no_entry
            && !host_free_before(other, taken_after))
          return;
      end
      foreach (held_recs[i]) if (!held_recs[i].dut_tag_valid) return;
      if (unseen_entry_free >= taken_after) return;
      for (int step = 1; step < 64 && first_free < 0; step++) begin
        int entry = (last + step) % 64;
        if (!host_index_taker.exists(entry)) first_free = step;
        else if (host_free_before(host_index_taker[entry], taken_after)) first_free = step;
      end
      if (first_free < 0) return;
      check_count++;
      if ((index - last + 63) % 64 + 1 > first_free) begin
        if (first_free == 1)
          bench_fail($sformatf("w_out: host entry %0d handed out after entry %0d, expected entry %0d", index, last,
                               (last + 1) % 64));
        else
          bench_fail($sformatf("w_out: host entry %0d handed out after entry %0d, expected one of entries %0d to %0d",
                               index, last, (last + 1) % 64, (last + first_free) % 64));
      end
    endfunction

    function void host_forwarded(host_rec rec, bit [7:0] tag);
      int index = int'(tag[5:0]);
      check_host_order(rec, index);
      host_last_taken = rec;
      host_index_taker[index] = rec;
      if (!host_gen_known) begin
        host_gen = tag[7];
        host_gen_known = 1;
      end else if (tag[7] != host_gen) begin
        bench_fail($sformatf("w_out: host tag %02h has reset generation %0d, expected %0d", tag, tag[7], host_gen));
      end
      if (host_by_index.exists(index)) begin
        host_rec old = host_by_index[index];
        if (old.answer == 0) begin
          if (old.last_pending) begin
            // freed at its lookup while its last completion still waits for e_req
            old.stale = 1;
            host_entry_freed(old);
          end else if (old.ever_contained || host_timed_out(old, 8)) begin
            old.must_abort = 1;
            old.stale = 1;
            host_index_gen[index] = ~host_index_gen[index];
          end else begin
            bench_fail($sformatf("w_out: host entry %0d handed out while in use", index));
          end
        end
      end
      if (host_index_gen.exists(index) && host_index_gen[index] != tag[6])
        bench_fail($sformatf("w_out: host tag %02h, entry generation %0d expected", tag, host_index_gen[index]));
      bench_note($sformatf("host %0d port %0d tag %03h forwarded as %02h", rec.id, rec.port, rec.host_tag, tag));
      rec.forwarded = 1;
      rec.dut_tag = tag;
      rec.dut_tag_valid = 1;
      rec.t_sent = now;
      rec.open_sent = open_now;
      rec.timeout_cycles = host_timeout_cycles();
      if (rec.answer == 2) begin
        bench_fail($sformatf("w_out: host request %0d (tag %03h) sent after its completer abort", rec.id,
                             rec.host_tag));
        host_index_gen[index] = ~tag[6];
        return;
      end
      host_index_gen[index] = tag[6];
      host_by_index[index] = rec;
      new_host_requests.push_back(rec);
    endfunction

    // the header of a completer abort for a host request
    function bit [127:0] abort_header(host_rec rec);
      bit [127:0] hdr = 0;
      bit [127:0] req = rec.req.hdr;
      tlp_class_e kind = tlp_class(req);
      int length = hdr_length(req);
      hdr[31:29] = 3'b000;
      hdr[28:24] = 5'b01010;
      hdr[22:20] = req[22:20];
      hdr[18] = req[18];
      hdr[13:12] = req[13:12];
      hdr[23] = req[23];
      hdr[19] = req[19];
      hdr[47:45] = 3'b100;
      hdr[43:32] = memory_read(req) ? whole_byte_count(req) : (4 * length) % 4096;
      hdr[95:80] = req[63:48];
      hdr[79:72] = req[47:40];
      hdr[70:64] = memory_read(req) ? address_with_be(req) : 7'h0;
      return hdr;
    endfunction

    // e_scpl: one completer abort was seen
    function void escpl_observe(bit [1:0] port, bit [127:0] hdr);
      host_rec rec;
      bit found = 0;
      bit [9:0] tag = cpl_tag(hdr);
      bit [15:0] rid = hdr[95:80];
      count_scpl++;
      foreach (hosts[id]) begin
        if (hosts[id].answer == 0 && hosts[id].host_tag == tag && hosts[id].req.hdr[63:48] == rid) begin
          rec = hosts[id];
          found = 1;
        end
      end
      if (!found) begin
        bench_fail($sformatf("e_scpl: abort %032h matches no outstanding host request", hdr));
        return;
      end
      if (hdr != abort_header(rec))
        bench_fail($sformatf("e_scpl: abort %032h, expected %032h", hdr, abort_header(rec)));
      if (port != rec.port)
        bench_fail($sformatf("e_scpl: abort on port %0d, expected %0d", port, rec.port));
      if (!(rec.ever_contained || rec.dropped_at_wout || rec.must_abort || pstate[rec.port] != PORT_IDLE
            || host_timed_out(rec, 8)))
        bench_fail($sformatf("e_scpl: abort for host tag %03h on port %0d, which was neither contained nor timed out",
                             tag, rec.port));
      if (!host_timed_out(rec, 8) && answer_below_mark(rec))
        bench_fail($sformatf("e_scpl: abort for host tag %03h on port %0d while its last completion, below the mark, was still buffered",
                             tag, rec.port));
      rec.answer = 2;
      rec.t_end = now;
      bench_note($sformatf("host %0d port %0d tag %03h aborted", rec.id, rec.port, rec.host_tag));
      count_host_answers++;
      host_abort_buffered(rec);
      host_abort_hold(rec);
      if (rec.dut_tag_valid) begin
        host_entry_freed(rec);
      end else begin
        // a request held back from w_out used an entry we never saw, so forget the free ones
        int free_indices[$];
        foreach (host_index_gen[index]) begin
          bit busy = 0;
          if (host_by_index.exists(index)) busy = host_by_index[index].answer == 0;
          if (!busy) free_indices.push_back(index);
        end
        foreach (free_indices[i]) host_index_gen.delete(free_indices[i]);
      end
    endfunction

    // A last completion that will pass the gate and frees the entry at its lookup. A host walk
    // waits for it, so only a timeout can abort its request first.
    function bit answer_below_mark(host_rec rec);
      foreach (ereq_q[i]) begin
        ereq_item item = ereq_q[i];
        if (item.has_host && item.host == rec && item.host_last && item.fate == FATE_PASS) return 1;
      end
      return 0;
    endfunction

    // Completions of the request still buffered at its abort. The last one misses at its lookup,
    // and an earlier one may have been looked up before the abort. Either sets error bit 3 when
    // it misses.
    function void host_abort_buffered(host_rec rec);
      rec.last_pending = 0;
      foreach (ereq_q[i]) begin
        ereq_item item = ereq_q[i];
        if (!item.has_host || item.host != rec || item.fate == FATE_DROP) continue;
        if (item.fate == FATE_PASS) item.fate = item.host_last ? FATE_DROP : FATE_EITHER;
        if (!item.unexpected_open) begin
          report_unexpected(rec.port, 1);
          item.unexpected_open = 1;
        end
      end
    endfunction

    // The port waits for an empty w_in after its latest abort, and every TLP that it had buffered
    // by then holds its entries. We learn of the abort when it leaves e_scpl, which is no earlier
    // than the edge at which the block starts to wait, so a later edge can only fence more TLPs.
    // An entry whose request never reached w_out counts too.
    function void host_abort_hold(host_rec rec);
      if (rec.no_entry) return;
      rec.held = 1;
      rec.t_unheld = -1;
      held_recs.push_back(rec);
      port_holding[rec.port] = 1;
      port_wait_empty[rec.port] = 1;
    endfunction

    // one call per cycle, with win_empty when w_in_valid was low at this edge outside a TLP: a
    // port lets its held entries go once those TLPs have left e_req or were dropped, which the
    // model learns late, so it never lets one go early
    function void host_holds_update(bit win_empty);
      for (int p = 0; p < 4; p++) begin
        bit open = 0;
        if (!port_holding[p]) continue;

        // every TLP taken so far had its first beat before this edge
        if (port_wait_empty[p]) begin
          if (!win_empty) continue;
          port_wait_empty[p] = 0;
          port_hold_index[p] = ereq_index;
        end

        for (int i = 0; i < ereq_q.size() && !open; i++) begin
          if (ereq_q[i].index > port_hold_index[p]) break;
          if (ereq_q[i].tlp.port == p) open = 1;
        end
        if (open) continue;
        port_holding[p] = 0;
        for (int i = held_recs.size() - 1; i >= 0; i--) begin
          if (held_recs[i].port == p) begin
            held_recs[i].held = 0;
            held_recs[i].t_unheld = now;
            if (!held_recs[i].dut_tag_valid) unseen_entry_free = now;
            held_recs.delete(i);
          end
        end
      end
    endfunction

    function bit host_holding();
      return held_recs.size() > 0;
    endfunction

    // ------------------------------------------------------------------
    // containment pins
    function void contain_rise(bit [1:0] port);
      if (pstate[port] != PORT_RISING) begin
        bench_fail($sformatf("w_contain[%0d] rose without a trigger", port));
        return;
      end
      pstate[port] = PORT_CONTAINED;
      foreach (reads[index]) if (reads[index].port == port) reads[index].doomed = 1;
      foreach (hosts[id]) if (hosts[id].answer == 0 && hosts[id].port == port) hosts[id].ever_contained = 1;
      soften_wout(port, 1);
      bench_note($sformatf("port %0d contained", port));
    endfunction

    function void contain_fall(bit [1:0] port);
      if (pstate[port] != PORT_FALLING) begin
        bench_fail($sformatf("w_contain[%0d] fell without a release", port));
        return;
      end
      pstate[port] = PORT_IDLE;
      tlp_blocked[port] = 0;
      sw_block_after[port] = -1;
      t_fall[port] = now;
      mark_known[port] = 0;
      trigger_index[port] = -1;
      close_windows(port);
      // TLPs that arrived as the release took effect may have been numbered after it
      foreach (ereq_q[i]) begin
        ereq_item item = ereq_q[i];
        if (item.tlp.port == port && item.fate == FATE_DROP && item.tlp.t_sop >= now - 8
            && (item.errors & 7'b0000111) == 0 && item.kind != CLASS_ERRMSG && item.kind != CLASS_ILLEGAL) begin
          item.fate = FATE_EITHER;
          if (item.kind == CLASS_MRD) begin
            np_outstanding++;
            np_either++;
          end
          if (item.kind == CLASS_CPL) host_completion_in(item);
        end
      end
      soften_wout(port, 0);
      bench_note($sformatf("port %0d released", port));
    endfunction

    // w_out transfers of the port still queued when containment changes: those taken in the last
    // four cycles may have had their lookup on either side, and a host request still waiting for
    // w_out is held back once its port is contained, unless it is already on the pins
    bit wout_now_valid;
    bit [1:0] wout_now_port;
    bit [127:0] wout_now_hdr;

    function void soften_wout(bit [1:0] port, bit rising);
      foreach (wout_q[i]) begin
        wout_item item = wout_q[i];
        if (item.port != port || item.pinned) continue;
        if (rising && item.kind == 2) begin
          if (wout_now_valid && wout_now_port == port && ((wout_now_hdr ^ item.expected_hdr) & ~host_tag_mask()) == 0)
            item.fate = FATE_EITHER;
          else
            item.fate = FATE_DROP;
        end else if (item.t_accept >= now - 4) begin
          item.fate = FATE_EITHER;
        end
      end
    endfunction

    function bit [127:0] host_tag_mask();
      bit [127:0] mask = 0;
      mask[47:40] = 8'hFF;
      mask[23] = 1;
      mask[19] = 1;
      return mask;
    endfunction

    // software writes: trigger, release
    function void sw_trigger_start(bit [1:0] port);
      if (pstate[port] == PORT_IDLE) begin
        sw_window window = new();
        window_count++;
        window.id = window_count;
        window.port = port;
        window.t_start = now;
        window.seq_low = seq_next[port];
        window.seq_high = -1;
        windows.push_back(window);
        open_window[port] = window;
        window_open[port] = 1;
        pstate[port] = PORT_RISING;
        reason_set[port] = 1 << 3;
        mark_known[port] = 0;
        trigger_index[port] = -1;
        rise_deadline[port] = now + 100000;
      end else if (pstate[port] == PORT_RISING) begin
        reason_set[port] |= 1 << 3;
      end
    endfunction

    function void sw_trigger_end(bit [1:0] port);
      if (window_open[port]) begin
        open_window[port].t_end = now;
        open_window[port].seq_high = seq_next[port];
        // a quiet port gives the exact mark
        if (!mark_known[port] && open_window[port].seq_low == open_window[port].seq_high && !tlp_blocked[port]) begin
          mark_known[port] = 1;
          mark_value[port] = open_window[port].seq_low;
        end
        window_open[port] = 0;
        sw_block_after[port] = now;
      end
      if (pstate[port] == PORT_RISING && rise_deadline[port] > now + 4) rise_deadline[port] = now + 4;
    endfunction

    function void release_write(bit [1:0] port);
      if (pstate[port] == PORT_CONTAINED) begin
        pstate[port] = PORT_FALLING;
      end
    endfunction

    // ------------------------------------------------------------------
    // RAS pulses, one call per cycle
    function void ras_cycle(bit [2:0] seen, bit stalled, bit moving);
      if (stalled) stall_cycles++;
      if (moving) begin
        foreach (pulses[i]) if (pulses[i].lookup && !pulses[i].passed) pulses[i].ahead_cycles++;
      end
      for (int s = 0; s < 3; s++) begin
        if (seen[s]) ras_pulse(s);
      end
      ras_missed();
    endfunction

    // a pulse takes the oldest error of its severity from the check, else one from a lookup
    function void ras_pulse(int s);
      int pick = -1;
      count_pulses++;
      bench_note($sformatf("pulse %0d", s));
      pulse_times.push_back(now);
      pulse_severities.push_back(s);
      if (pulse_times.size() > 64) begin
        void'(pulse_times.pop_front());
        void'(pulse_severities.pop_front());
      end
      for (int i = 0; i < pulses.size(); i++) begin
        if (pick < 0) begin
          if (pulses[i].severity == s && !pulses[i].lookup && pulses[i].t_from < now) pick = i;
        end
      end
      for (int i = 0; i < pulses.size(); i++) begin
        if (pick < 0) begin
          if (pulses[i].severity == s && pulses[i].lookup && pulses[i].t_from < now) pick = i;
        end
      end
      if (pick < 0) begin
        bench_fail($sformatf("ras pulse of severity %0d with no error", s));
        return;
      end
      if (pulses[pick].lookup)
        bench_note($sformatf("lookup pulse %0d cycles after its completion, %0d of them stalled and %0d carrying TLPs ahead",
                             now - pulses[pick].t_from, stall_cycles - pulses[pick].stall_mark, pulses[pick].ahead_cycles));
      if (!pulses[pick].lookup) begin
        int delay = int'(now - pulses[pick].t_from);
        if (!pulse_delay_known) begin
          pulse_delay = delay;
          pulse_delay_known = 1;
        end else if (delay != pulse_delay) begin
          bench_fail($sformatf("ras pulse of severity %0d came %0d cycles after the last beat, earlier ones %0d", s,
                               delay, pulse_delay));
        end
      end
      pulses.delete(pick);
    endfunction

    function void ras_missed();
      for (int i = pulses.size() - 1; i >= 0; i--) begin
        pulse_exp item = pulses[i];
        longint age = now - item.t_from;
        if (item.lookup) age = age - (stall_cycles - item.stall_mark) - item.ahead_cycles;
        if (age > (item.lookup ? 120 : 24)) begin
          if (!item.optional)
            bench_fail($sformatf("ras pulse of severity %0d missing for an error at cycle %0d", item.severity,
                                 item.t_from));
          pulses.delete(i);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // registers
    function bit [31:0] port_reg_value(bit [1:0] port, int offset);
      case (offset)
        'h00: return {25'h0, err_status[port]};
        'h04: return {25'h0, err_mask[port]};
        'h08: return {29'h0, err_sev[port]};
        'h0C: return {28'h0, 1'b0, int_en[port], trigger_en[port]};
        'h10: return {28'h0, (pstate[port] == PORT_FALLING), 2'b00,
                      (pstate[port] == PORT_CONTAINED || pstate[port] == PORT_FALLING)};
        'h14: return {15'h0, (pstate[port] != PORT_IDLE), 6'h0, pstate[port] == PORT_IDLE ? 10'h0 : 10'(mark_value[port])};
        'h18: return {23'h0, log_overflow[port], 1'b0, 7'(logs[port].items.size())};
        'h1C: return {21'h0, log_word_sel[port], 2'b00, log_record_sel[port]};
        'h24: return {22'h0, 10'(seq_next[port])};
        default: return 0;
      endcase
    endfunction

    function bit reg_mapped(bit [11:0] addr);
      if (addr[1:0] != 0) return 0;
      if (addr < 12'h100) return (addr[5:0] <= 6'h24);
      if (addr >= 12'h200 && addr <= 12'h210) return 1;
      return 0;
    endfunction

    // the value a read should return, with the bits that are to be compared
    function void expected_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask);
      mask = 32'hFFFFFFFF;
      value = 0;
      if (!reg_mapped(addr)) return;
      if (addr < 12'h100) begin
        bit [1:0] port = addr[7:6];
        int offset = addr[5:0];
        value = port_reg_value(port, offset);
        case (offset)
          'h00: mask = ~{25'h0, err_status_open[port]};
          'h10: begin
            if (pstate[port] == PORT_CONTAINED) begin
              mask[3] = 0;
              if (reason_set[port] != (1 << 0) && reason_set[port] != (1 << 1) && reason_set[port] != (1 << 2)
                  && reason_set[port] != (1 << 3)) mask[2:1] = 0;
              else value[2:1] = reason_code(reason_set[port]);
            end else if (pstate[port] == PORT_FALLING) begin
              if (reason_set[port] != (1 << 0) && reason_set[port] != (1 << 1) && reason_set[port] != (1 << 2)
                  && reason_set[port] != (1 << 3)) mask[2:1] = 0;
              else value[2:1] = reason_code(reason_set[port]);
            end
            if (pstate[port] == PORT_RISING) mask = 0;
          end
          'h14: begin
            if (pstate[port] != PORT_IDLE && !mark_known[port]) mask[9:0] = 0;
            if (pstate[port] == PORT_RISING) mask = 0;
          end
          'h20: mask = 0;
          default: ;
        endcase
      end else begin
        case (addr)
          12'h200: value = {28'h0, ecrc_en, mps};
          12'h204: value = {30'h0, global_status};
          12'h208: value = {16'h0, host_timeout};
          12'h20C: value = reads.num();
          12'h210: begin
            value = host_in_use();
            if (host_holding()) mask = 0;
          end
          default: value = 0;
        endcase
      end
    endfunction

    function int reason_code(int set);
      for (int r = 0; r < 4; r++) if (set == (1 << r)) return r;
      return 0;
    endfunction

    function int host_in_use();
      int count = 0;
      foreach (hosts[id]) if (hosts[id].answer == 0) count++;
      return count;
    endfunction

    // a completed APB write, as the core performed it
    function void apb_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] lanes;
      for (int b = 0; b < 4; b++) lanes[8*b +: 8] = strb[b] ? 8'hFF : 8'h00;
      if (!reg_mapped(addr)) return;
      if (addr < 12'h100) begin
        bit [1:0] port = addr[7:6];
        case (addr[5:0])
          'h00: err_status[port] &= ~(data[6:0] & lanes[6:0]);
          'h04: err_mask[port] = (err_mask[port] & ~lanes[6:0]) | (data[6:0] & lanes[6:0]);
          'h08: err_sev[port] = (err_sev[port] & ~lanes[2:0]) | (data[2:0] & lanes[2:0]);
          'h0C: begin
            if (strb[0]) begin
              trigger_en[port] = data[1:0];
              int_en[port] = data[2];
            end
          end
          'h10: if (strb[0] && data[0]) release_write(port);
          'h18: if (strb[3] && data[31]) begin
            logs[port].items.delete();
            log_overflow[port] = 0;
          end
          'h1C: begin
            if (strb[0]) log_record_sel[port] = data[5:0];
            if (strb[1]) log_word_sel[port] = data[10:8];
          end
          default: ;
        endcase
      end else begin
        case (addr)
          12'h200: if (strb[0]) begin
            mps = data[2:0];
            ecrc_en = data[3];
          end
          12'h204: global_status &= ~(data[1:0] & lanes[1:0]);
          12'h208: host_timeout = (host_timeout & ~lanes[15:0]) | (data[15:0] & lanes[15:0]);
          default: ;
        endcase
      end
    endfunction

    // one dword of a log record as it should read
    function bit [31:0] log_word(bit [1:0] port, int record, int word, output bit [31:0] mask);
      bit [255:0] bits = 0;
      log_rec rec;
      mask = 32'hFFFFFFFF;
      if (record >= logs[port].items.size()) begin
        mask = 0;
        return 0;
      end
      rec = logs[port].items[record];
      bits[127:0] = rec.hdr;
      bits[159:128] = rec.prefix;
      bits[223:160] = 64'(rec.t_eop - t_reset_exit + stamp_offset);
      bits[230:224] = rec.errors;
      bits[231] = rec.triggers;
      bits[241:232] = 10'(rec.seq);
      bits[243:242] = rec.port;
      if (!stamp_known && (word == 5 || word == 6)) mask = 0;
      return bits[32*word +: 32];
    endfunction

    // the first timestamp read fixes the offset between the bench count and the block's
    function void learn_stamp(bit [1:0] port, int record, bit [31:0] low);
      if (!stamp_known && record < logs[port].items.size()) begin
        stamp_offset = longint'(low) - (logs[port].items[record].t_eop - t_reset_exit);
        stamp_known = 1;
        if (stamp_offset < -4 || stamp_offset > 16)
          bench_fail($sformatf("log timestamp %0d is %0d cycles off the last beat", low, stamp_offset));
      end
    endfunction

    // ------------------------------------------------------------------
    // end-of-test checks
    function int ereq_pending();
      int count = 0;
      foreach (ereq_q[i]) if (ereq_q[i].fate == FATE_PASS) count++;
      return count;
    endfunction

    function int wout_pending();
      int count = 0;
      foreach (wout_q[i]) if (wout_q[i].fate == FATE_PASS) count++;
      return count;
    endfunction

    function int hosts_open();
      int count = 0;
      foreach (hosts[id]) if (hosts[id].answer == 0) count++;
      return count;
    endfunction

    function int pulses_open();
      int count = 0;
      foreach (pulses[i]) if (!pulses[i].optional) count++;
      return count;
    endfunction

    // the mark that a software-trigger window ended with must split its TLPs
    function void check_windows(bit [1:0] port, int mark);
      foreach (windows[i]) begin
        sw_window window = windows[i];
        if (window.port != port) continue;
        foreach (window.released[k])
          if (((mark - window.released[k]) % 1024 + 1024) % 1024 == 0 || ((mark - window.released[k]) % 1024 + 1024) % 1024 > 512)
            bench_fail($sformatf("port %0d: TLP %0d was released but the mark is %0d", port, window.released[k], mark));
        foreach (window.dropped[k])
          if (((mark - window.dropped[k]) % 1024 + 1024) % 1024 != 0 && ((mark - window.dropped[k]) % 1024 + 1024) % 1024 <= 512)
            bench_fail($sformatf("port %0d: TLP %0d below the mark %0d was dropped", port, window.dropped[k], mark));
      end
    endfunction

    function void close_windows(bit [1:0] port);
      for (int i = windows.size() - 1; i >= 0; i--) if (windows[i].port == port) windows.delete(i);
    endfunction
  endclass

endpackage
