// Test sequences, one per +test value

  // ------------------------------------------------------------------
  // common steps
  bit background_done = 1'b0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_background();
    int waited = 0;
    while (!background_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!background_done) bench_fail("a background APB access never finished");
  endtask

  task automatic group_ok(string name);
    $display("CHECK %-12s %s (%0d failures so far)", name, fail_count == 0 ? "ok" : "FAILED", fail_count);
  endtask

  // both resets from power-up, then the credit grant
  task automatic start_run(bit wait_host = 1'b1);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_active = 1'b1;
    e_cpl_flushed = 1'b1;
    #40;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    t_rst_rise = cycle;
    quiet_until = cycle + 1;
    core_reset_active = 1'b0;
    flushed_since_reset = 1'b1;
    model.t_reset_exit = cycle;
    arm_host_hold(t_rst_rise + 1);
    wait_credit_grant();
    if (wait_host) wait_host_ready();
  endtask

  // host requests are taken once the hold after the last core reset has passed
  task automatic wait_host_ready();
    while (host_hold_from >= 0) @(posedge clk);
  endtask

  task automatic wait_credit_grant();
    int waited = 0;
    while (credits_granted < TRACKER_ENTRIES && waited < TRACKER_ENTRIES + 200) begin
      @(posedge clk);
      waited++;
    end
    if (credits_granted != TRACKER_ENTRIES)
      bench_fail($sformatf("%0d credits granted after reset, expected %0d", credits_granted, TRACKER_ENTRIES));
  endtask

  // forget what was in flight at the pins when rst_n falls
  task automatic flush_agents();
    win_busy = 1'b0;
    ecpl_busy = 1'b0;
    ecpl_in_flight = 1'b0;
    hreq_busy = 1'b0;
    ereq_open = 1'b0;
    wout_open = 1'b0;
    ereq_first_valid = 0;
    n_w_in_valid = 1'b0;
    n_e_cpl_valid = 1'b0;
    n_e_hreq_valid = 1'b0;
    n_e_req_ready = 1'b0;
    n_w_out_ready = 1'b0;
    n_e_scpl_ready = 1'b0;
    drive_inputs();
  endtask

  // a core reset alone; the fabric returns the old completions before e_cpl_flushed rises
  task automatic core_reset(int low_ns = 20, bit keep_old = 1'b1, bit raise_flushed = 1'b1);
    core_reset_begin(keep_old);
    #(low_ns);
    core_reset_end(raise_flushed);
  endtask

  task automatic core_reset_begin(bit keep_old = 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    t_rst_fall = cycle;
    quiet_from = cycle + 6;
    e_cpl_flushed = 1'b0;
    flushed_since_reset = 1'b0;
    flush_agents();
    model.core_reset();
    track_reset();
    credits = 0;
    credits_granted = 0;
    foreach (fabric_reads[i]) fabric_reads[i].old = 1'b1;
    if (!keep_old) fabric_reads.delete();
  endtask

  task automatic core_reset_end(bit raise_flushed = 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    t_rst_rise = cycle;
    quiet_until = cycle + 1;
    core_reset_active = 1'b0;
    model.t_reset_exit = cycle;
    arm_host_hold(t_rst_rise + 1);
    if (raise_flushed) raise_flushed_when_drained();
  endtask

  task automatic raise_flushed_when_drained();
    int waited = 0;
    bit old = 1'b1;
    while (old && waited < 20000) begin
      old = 1'b0;
      foreach (fabric_reads[i]) if (fabric_reads[i].old) old = 1'b1;
      if (ecpl_busy) old = 1'b1;
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    @(negedge clk);
    e_cpl_flushed = 1'b1;
    flushed_since_reset = 1'b1;
  endtask

  function automatic bit agents_idle();
    if (win_busy || win_q.size() > 0 || win_cpl_q.size() > 0 || device_jobs.size() > 0) return 0;
    if (ecpl_busy || hpw_q.size() > 0 || hreq_q.size() > 0 || hreq_busy) return 0;
    foreach (fabric_reads[i]) if (!fabric_read_held(fabric_reads[i])) return 0;
    return 1;
  endfunction

  // wait until everything sent has come out, then settle what the block dropped
  task automatic drain(int limit = 20000, bit strict = 1'b1);
    int waited = 0;
    int quiet = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (agents_idle() && !e_req_valid && !w_out_valid && !e_scpl_valid && model.ereq_pending() == 0
          && model.wout_pending() == 0 && model.pulses_open() == 0 && cycle > last_credit_cycle + 8)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 64) break;
    end
    if (waited >= limit) begin
      if (!agents_idle()) begin
        bench_fail("drain: the agents still have traffic to send");
        dump_state();
      end
      if (model.ereq_pending() > 0) bench_fail($sformatf("drain: %0d TLPs never left on e_req", model.ereq_pending()));
      if (model.wout_pending() > 0) bench_fail($sformatf("drain: %0d TLPs never left on w_out", model.wout_pending()));
      if (model.pulses_open() > 0) bench_fail("drain: RAS pulses still missing");
    end
    settle_drops();
    if (strict) begin
      if (credits != TRACKER_ENTRIES - model.np_outstanding)
        bench_fail($sformatf("drain: the transaction layer holds %0d credits, expected %0d (%0d reads open)", credits,
                             TRACKER_ENTRIES - model.np_outstanding, model.np_outstanding));
    end
  endtask

  // after a quiet spell every undecided TLP was dropped
  task automatic settle_drops();
    while (model.ereq_q.size() > 0) begin
      ereq_item item = model.ereq_q.pop_front();
      if (item.fate == FATE_PASS) bench_fail($sformatf("e_req: %s never left", item.tlp.describe()));
      else model.resolve_drop(item);
    end
    while (model.wout_q.size() > 0) begin
      wout_item item = model.wout_q.pop_front();
      if (item.fate == FATE_PASS) bench_fail($sformatf("w_out: %s never left", item.tlp.describe()));
      else model.wout_drop(item);
    end
  endtask

  // every register of every port and the global ones against the model
  task automatic check_all_registers(string what);
    for (int p = 0; p < 4; p++) begin
      for (int offset = 0; offset <= 'h24; offset += 4) reg_check(port_reg(p, offset), what);
    end
    for (int addr = 'h200; addr <= 'h210; addr += 4) reg_check(12'(addr), what);
  endtask

  // the port's logged records, each word or a selection
  task automatic check_log(int port, bit [7:0] words = 8'hFF);
    reg_check(port_reg(port, R_LOG_STATUS), "log");
    for (int record = 0; record < model.logs[port].items.size(); record++) log_check(port, record, words);
  endtask

  // where the traffic stands, printed when a run fails
  task automatic dump_state();
    $display("STATE w_in queue %0d/%0d (current %0d), credits %0d, reads open %0d, e_req expected %0d, w_out expected %0d",
             win_q.size(), win_cpl_q.size(), win_busy, credits, model.np_outstanding, model.ereq_q.size(),
             model.wout_q.size());
    $display("STATE fabric reads %0d, host posted writes %0d, host requests %0d, e_cpl current %0d, hosts open %0d, device held %0d",
             fabric_reads.size(), hpw_q.size(), hreq_q.size(), ecpl_busy, model.hosts_open(),
             device_held.size());
    $display("STATE pins w_in %0d/%0d e_req %0d/%0d w_out %0d/%0d e_cpl %0d/%0d e_hreq %0d/%0d e_scpl %0d/%0d contain %04b",
             w_in_valid, w_in_ready, e_req_valid, e_req_ready, w_out_valid, w_out_ready, e_cpl_valid, e_cpl_ready,
             e_hreq_valid, e_hreq_ready, e_scpl_valid, e_scpl_ready, w_contain);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (fail_count == 0) track_check_ended("at the end of the run");
    if (fail_count > 0) dump_state();
    $display("SUMMARY test %s cycles %0d: %0d TLPs in, %0d e_req TLPs, %0d w_out TLPs, %0d aborts, %0d host answers, %0d records, %0d pulses, %0d APB accesses, %0d checks",
             test_name, cycle, win_tlps, model.count_ereq, model.count_wout, model.count_scpl, model.count_host_answers,
             model.count_logged, model.count_pulses, apb_count, check_count);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", fail_count);
    $finish;
  endtask

  function automatic dpc_tlp with_errors(dpc_tlp tlp, bit poison, bit bad_ecrc);
    if (poison) begin
      tlp.hdr[14] = 1'b1;
      if (tlp.hdr[15]) tlp.ecrc = tlp.digest();
    end
    if (bad_ecrc) begin
      tlp.hdr[15] = 1'b1;
      tlp.ecrc = ~tlp.digest();
    end
    return tlp;
  endfunction

  // wait until the transaction layer has sent everything queued
  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while ((win_q.size() > 0 || win_busy || win_cpl_q.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) bench_fail("the transaction layer could not send its TLPs");
  endtask

  task automatic wait_contain(int port, bit level, int limit = 2000);
    int waited = 0;
    while (w_contain[port] != level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (w_contain[port] != level) bench_fail($sformatf("w_contain[%0d] did not go to %0d", port, level));
  endtask

  // ------------------------------------------------------------------
  // 1. workload: both directions saturated
  task automatic test_workload();
    int window_cycles = 3000;
    longint window_start;
    watchdog_cycles = 14000;
    start_run(1'b0);
    fabric_latency_min = 150;
    fabric_latency_max = 450;

    // reads first, so that completions fill e_cpl in the window. Host requests stay out of this
    // run, because e_hreq_ready is held low for a host completion timeout after the reset.
    for (int i = 0; i < 420; i++) win_q.push_back(make_mrd(2'(i % 4), 64, 1'b1, i % 3 == 0));
    wait_sent();

    // 256-byte writes back to back, host posted writes behind the completions
    for (int i = 0; i < 900; i++) win_q.push_back(make_mwr(2'(i % 4), 64, 1'b1, i % 2 == 1));
    hpw_fill = 1'b1;
    model.measure_latency = 1'b1;
    wait_cycles(200);
    measuring = 1'b1;
    window_start = cycle;
    wait_cycles(window_cycles);
    measuring = 1'b0;
    hpw_fill = 1'b0;
    wait_sent();
    model.measure_latency = 1'b0;
    drain();
    group_ok("workload");

    $display("FIGURE inbound_beats_per_1000_cycles %0d", window_in_beats * 1000 / window_cycles);
    $display("FIGURE outbound_beats_per_1000_cycles %0d", window_wout_beats * 1000 / window_cycles);
    $display("FIGURE writes_256b_per_1000_cycles %0d", window_writes * 1000 / window_cycles);
    $display("FIGURE write_latency_cycles %0d", model.latency_max);

    // the specification's targets
    if (window_in_beats * 1000 / window_cycles < 1000) bench_fail("inbound throughput below one beat per cycle");
    if (window_wout_beats * 1000 / window_cycles < 1000) bench_fail("outbound throughput below one beat per cycle");
    if (window_writes * 1000 / window_cycles < 250) bench_fail("fewer than 250 256-byte writes per 1000 cycles");
    if (model.latency_max > 10) bench_fail($sformatf("a clean posted write took %0d cycles", model.latency_max));
    if (model.latency_count == 0) bench_fail("no posted write was measured");
    check_all_registers("after the workload");
    group_ok("registers");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ------------------------------------------------------------------
  // 2. errors: every class, masks, severities, pulses and records
  task automatic send_and_wait(dpc_tlp tlp, int settle = 24);
    win_q.push_back(tlp);
    wait_sent();
    wait_cycles(settle);
  endtask

  task automatic test_errors();
    dpc_tlp tlp;
    watchdog_cycles = 60000;
    start_run(1'b0);

    // port 0 with reset settings: malformed is fatal, the rest non-fatal, nothing triggers
    send_and_wait(make_mwr(0, 16, 1'b1));
    tlp = make_mwr(0, 4, 1'b0);
    tlp.hdr[28:24] = 5'b00100;
    send_and_wait(tlp);
    tlp = make_mwr(0, 32, 1'b0);
    tlp.beats = 1;
    send_and_wait(tlp);
    tlp = make_mwr(0, 16, 1'b0);
    tlp.beats = 2;
    fill_payload(tlp, 32);
    send_and_wait(tlp);
    send_and_wait(make_mwr(0, 128, 1'b0));
    send_and_wait(with_errors(make_mwr(0, 8, 1'b1), 1'b1, 1'b0));
    send_and_wait(with_errors(make_mwr(0, 8, 1'b1), 1'b0, 1'b1));
    send_and_wait(with_errors(make_mrd(0, 8, 1'b1), 1'b1, 1'b1));
    send_and_wait(make_msg(0, 8'h30, 3'b000));
    send_and_wait(make_msg(0, 8'h31, 3'b000));
    send_and_wait(make_msg(0, 8'h33, 3'b000));
    send_and_wait(make_msg(0, 8'h30, 3'b010));
    send_and_wait(make_msg(0, 8'h7F, 3'b010, 4));
    send_and_wait(make_msg(0, 8'h31, 3'b000, 2));
    send_and_wait(with_errors(make_msg(0, 8'h33, 3'b000), 1'b1, 1'b0));
    tlp = make_mrd(0, 4, 1'b0);
    tlp.hdr[31:29] = 3'b000;
    tlp.hdr[28:24] = 5'b10000;
    send_and_wait(tlp);
    tlp = make_mwr(0, 2, 1'b0);
    tlp.hdr[31:29] = 3'b100;
    send_and_wait(tlp);
    tlp = make_mwr(0, 3, 1'b0);
    tlp.hdr[31:29] = 3'b000;
    tlp.hdr[28:24] = 5'b01010;
    tlp.hdr[79:72] = 8'h3C;
    tlp.beats = 1;
    tlp.payload.delete();
    send_and_wait(tlp);
    tlp = with_errors(make_mwr(0, 128, 1'b0), 1'b1, 1'b0);
    send_and_wait(tlp);
    drain();
    check_all_registers("after port 0 errors");
    check_log(0);
    group_ok("error classes");

    // port 1 masks every class one by one
    reg_write(port_reg(1, R_ERR_MASK), 32'h0000_0002);
    send_and_wait(with_errors(make_mwr(1, 8, 1'b1), 1'b1, 1'b0));
    send_and_wait(with_errors(make_mwr(1, 8, 1'b1), 1'b1, 1'b1));
    reg_write(port_reg(1, R_ERR_MASK), 32'h0000_0079);
    send_and_wait(make_mwr(1, 128, 1'b0));
    send_and_wait(make_msg(1, 8'h30, 3'b000));
    send_and_wait(make_msg(1, 8'h31, 3'b000));
    send_and_wait(make_msg(1, 8'h33, 3'b000));
    tlp = make_mwr(1, 1, 1'b0);
    tlp.hdr[31:29] = 3'b000;
    tlp.hdr[28:24] = 5'b01010;
    tlp.beats = 1;
    tlp.payload.delete();
    send_and_wait(tlp);
    send_and_wait(with_errors(make_mwr(1, 8, 1'b1), 1'b0, 1'b1));
    reg_write(port_reg(1, R_ERR_MASK), 32'h0000_0000);
    send_and_wait(with_errors(make_mwr(1, 8, 1'b1), 1'b0, 1'b1));
    drain();
    check_all_registers("after port 1 masks");
    check_log(1);
    group_ok("masks");

    // port 2 severities swapped, port 3 trigger on a non-fatal error
    reg_write(port_reg(2, R_ERR_SEVERITY), 32'h0000_0006);
    send_and_wait(make_mwr(2, 128, 1'b0));
    send_and_wait(with_errors(make_mwr(2, 8, 1'b1), 1'b1, 1'b0));
    send_and_wait(with_errors(make_mwr(2, 8, 1'b1), 1'b0, 1'b1));
    send_and_wait(with_errors(make_mwr(2, 128, 1'b0), 1'b1, 1'b0));
    reg_write(port_reg(2, R_ERR_SEVERITY), 32'hFFFF_FF01, 4'h1);
    send_and_wait(with_errors(make_mwr(2, 8, 1'b1), 1'b1, 1'b0));
    drain();
    check_all_registers("after port 2 severities");
    check_log(2);
    group_ok("severities");

    // framing faults: a stray beat is dropped, a first beat closes an open TLP as malformed
    // and is dropped with the rest of its TLP
    tlp = make_mwr(1, 16, 1'b0);
    tlp.framing = FRAME_STRAY;
    win_q.push_back(tlp);
    win_q.push_back(make_mwr(1, 8, 1'b1));
    tlp = make_mwr(1, 32, 1'b0);
    tlp.beats = 2;
    tlp.framing = FRAME_STRAY;
    win_q.push_back(tlp);
    win_q.push_back(make_mwr(1, 4, 1'b1));
    tlp = make_mwr(1, 48, 1'b0);
    tlp.beats = 2;
    tlp.framing = FRAME_OPEN;
    win_q.push_back(tlp);
    win_q.push_back(make_mwr(1, 16, 1'b1));
    win_q.push_back(make_mwr(1, 16, 1'b1));
    tlp = make_mrd(1, 8, 1'b0);
    tlp.framing = FRAME_OPEN;
    win_q.push_back(tlp);
    win_q.push_back(make_mwr(1, 40, 1'b1));
    win_q.push_back(make_mrd(1, 8, 1'b1));
    wait_sent();
    drain();
    check_all_registers("after framing faults");
    check_log(1);
    group_ok("framing");

    // MPS and ECRC enable
    reg_write(R_CTRL, 32'h0000_0008);
    send_and_wait(make_mwr(3, 64, 1'b1));
    send_and_wait(make_mwr(3, 32, 1'b1));
    reg_write(R_CTRL, 32'h0000_000D);
    send_and_wait(make_mwr(3, 1024, 1'b1), 80);
    reg_write(R_CTRL, 32'h0000_000F);
    send_and_wait(make_mwr(3, 1024, 1'b0), 80);
    reg_write(R_CTRL, 32'h0000_0002);
    send_and_wait(with_errors(make_mwr(3, 16, 1'b1), 1'b0, 1'b1));
    send_and_wait(make_mwr(3, 128, 1'b0));
    send_and_wait(make_mwr(3, 130, 1'b0));
    reg_write(R_CTRL, 32'h0000_0009);
    drain();
    check_all_registers("after MPS and ECRC changes");
    check_log(3);
    group_ok("mps and ecrc");

    // illegal TLPs from the fabric
    tlp = make_hpw(1, 4);
    tlp.hdr[28:24] = 5'b00100;
    send_hpw(tlp);
    tlp = make_hpw(2, 4);
    tlp.hdr[31:29] = 3'b000;
    tlp.beats = 1;
    send_hpw(tlp);
    send_hpw(make_hpw(3, 16));
    drain();
    reg_check(R_GLOBAL_STATUS, "after malformed fabric TLPs");
    reg_write(R_GLOBAL_STATUS, 32'h0000_0002);
    reg_check(R_GLOBAL_STATUS, "after clearing");
    group_ok("fabric");

    // status bits clear by writing one
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_ERR_STATUS), 32'h0000_0015);
      reg_check(port_reg(p, R_ERR_STATUS), "after a partial clear");
      reg_write(port_reg(p, R_ERR_STATUS), 32'hFFFF_FFFF);
      reg_check(port_reg(p, R_ERR_STATUS), "after a full clear");
    end

    // a fatal error with triggers enabled contains port 3
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_0001);
    send_and_wait(make_mwr(3, 128, 1'b0));
    wait_contain(3, 1'b1);
    send_and_wait(make_mwr(3, 8, 1'b1));
    drain();
    check_log(3, 8'h80);
    reg_check(port_reg(3, R_DPC_STATUS), "contained");
    reg_check(port_reg(3, R_DPC_MARK), "contained");
    reg_write(port_reg(3, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(3, 1'b0);
    send_and_wait(make_mwr(3, 8, 1'b1));
    drain();
    check_all_registers("at the end");
    group_ok("trigger");
  endtask

  // ------------------------------------------------------------------
  // 3. contain: triggers and the mark rules
  task automatic test_contain();
    dpc_tlp tlp;
    bit [31:0] data;
    bit err;
    int mark;
    watchdog_cycles = 60000;
    start_run(1'b0);
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, R_DPC_CTRL), 32'h0000_0006);

    // a triggering TLP in a stream, other ports keep flowing
    for (int i = 0; i < 6; i++) win_q.push_back(make_mwr(2'(i % 4), 16, 1'b1));
    win_q.push_back(with_errors(make_mwr(0, 8, 1'b1), 1'b1, 1'b0));
    for (int i = 0; i < 12; i++) win_q.push_back(make_mwr(2'(i % 4), 16, 1'b1));
    wait_sent();
    wait_contain(0, 1'b1);
    drain();
    reg_check(port_reg(0, R_DPC_STATUS), "triggered by a TLP");
    reg_check(port_reg(0, R_DPC_MARK), "triggered by a TLP");
    check_log(0, 8'h80);
    reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(0, 1'b0);
    reg_check(port_reg(0, R_DPC_STATUS), "released");
    reg_check(port_reg(0, R_DPC_MARK), "released");
    group_ok("tlp trigger");

    // error messages: ERR_NONFATAL with non-fatal triggers, ERR_FATAL with fatal only, ERR_COR never
    reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_0005);
    send_and_wait(make_msg(2, 8'h31, 3'b000));
    send_and_wait(make_msg(2, 8'h30, 3'b000));
    send_and_wait(make_mwr(2, 4, 1'b1));
    send_and_wait(make_msg(1, 8'h31, 3'b000));
    wait_contain(1, 1'b1);
    send_and_wait(make_msg(2, 8'h33, 3'b000));
    wait_contain(2, 1'b1);
    drain();
    reg_check(port_reg(1, R_DPC_STATUS), "ERR_NONFATAL");
    reg_check(port_reg(2, R_DPC_STATUS), "ERR_FATAL");
    reg_check(port_reg(1, R_DPC_MARK), "ERR_NONFATAL");
    reg_check(port_reg(2, R_DPC_MARK), "ERR_FATAL");
    reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
    reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(1, 1'b0);
    wait_contain(2, 1'b0);
    reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_0006);
    group_ok("messages");

    // software trigger on a quiet port
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_000E);
    wait_contain(3, 1'b1);
    send_and_wait(make_mwr(3, 4, 1'b1));
    drain();
    reg_check(port_reg(3, R_DPC_STATUS), "software trigger");
    reg_check(port_reg(3, R_DPC_MARK), "software trigger");
    reg_check(port_reg(3, R_DPC_CTRL), "software trigger reads 0");
    reg_write(port_reg(3, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(3, 1'b0);
    group_ok("sw trigger");

    // s fails, s+1 is clean, s+2 fails: the mark stays at s
    win_q.push_back(with_errors(make_mwr(0, 4, 1'b1), 1'b1, 1'b0));
    win_q.push_back(make_mwr(0, 4, 1'b1));
    win_q.push_back(with_errors(make_mwr(0, 4, 1'b1), 1'b0, 1'b1));
    win_q.push_back(make_mwr(1, 4, 1'b1));
    wait_sent();
    drain();
    reg_check(port_reg(0, R_DPC_MARK), "s, s+1, s+2");
    check_log(0, 8'h80);
    reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(0, 1'b0);
    group_ok("mark stays");

    // a clean single-beat TLP right behind a failing one
    for (int k = 0; k < 4; k++) begin
      win_q.push_back(with_errors(make_mrd(2'(k), 1, 1'b1), 1'b1, 1'b0));
      win_q.push_back(make_mwr(2'(k), 1, 1'b0));
      win_q.push_back(make_mwr(2'(k ^ 1), 1, 1'b0));
      wait_sent();
      wait_contain(k, 1'b1);
      drain();
      reg_write(port_reg(k, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(k, 1'b0);
    end
    group_ok("back to back");

    // software trigger racing a detected error on port 1
    for (int k = 0; k < 3; k++) begin
      win_q.push_back(make_mwr(1, 4, 1'b1));
      win_q.push_back(with_errors(make_mwr(1, 4, 1'b1), 1'b1, 1'b0));
      fork
        begin
          wait_cycles(k * 3);
          reg_write(port_reg(1, R_DPC_CTRL), 32'h0000_000E);
        end
      join_none
      wait_sent();
      wait_contain(1, 1'b1);
      wait_cycles(200);
      drain();
      reg_check(port_reg(1, R_DPC_MARK), "software trigger racing an error");
      reg_check(port_reg(1, R_DPC_STATUS), "software trigger racing an error");
      reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(1, 1'b0);
    end
    group_ok("sw race");

    // software trigger while an older triggering TLP is still buffered: the mark moves down to it
    ereq_ready_mode = READY_OFF;
    for (int i = 0; i < 20; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    for (int i = 0; i < 5; i++) win_q.push_back(make_mwr(2, 4, 1'b1));
    win_q.push_back(with_errors(make_mwr(2, 4, 1'b1), 1'b1, 1'b0));
    for (int i = 0; i < 4; i++) begin
      win_q.push_back(make_mwr(2, 4, 1'b1));
      win_q.push_back(make_mwr(3, 4, 1'b1));
    end
    wait_sent();
    wait_cycles(10);
    reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_000E);
    wait_contain(2, 1'b1);
    reg_read(port_reg(2, R_DPC_STATUS), data, err);
    if (data[2:1] != 2'd3) bench_fail($sformatf("DPC_STATUS %08h: the software trigger came first", data));
    ereq_ready_mode = READY_ON;
    drain();
    reg_check(port_reg(2, R_DPC_MARK), "mark moved down");
    reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(2, 1'b0);
    group_ok("mark moves");

    // more than 1024 TLPs from a contained port
    send_and_wait(with_errors(make_mwr(3, 4, 1'b1), 1'b1, 1'b0));
    wait_contain(3, 1'b1);
    for (int i = 0; i < 1100; i++) begin
      win_q.push_back(make_mwr(3, 1, 1'b0));
      if (i % 8 == 0) win_q.push_back(make_mwr(0, 1, 1'b0));
    end
    wait_sent();
    drain();
    reg_check(port_reg(3, R_SEQ), "after a wrap");
    reg_check(port_reg(3, R_DPC_MARK), "after a wrap");

    // interrupt enable follows the contained ports
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_0002);
    wait_cycles(20);
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_0006);
    wait_cycles(20);
    reg_write(port_reg(3, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(3, 1'b0);
    for (int i = 0; i < 20; i++) win_q.push_back(make_mwr(3, 2, 1'b1));
    wait_sent();
    drain();
    check_all_registers("at the end");
    group_ok("wrap");
  endtask

  // ------------------------------------------------------------------
  // 4. release: backpressure, walks, traffic after release, wrap
  task automatic test_release();
    bit [31:0] data;
    bit err;
    watchdog_cycles = 60000;
    start_run(1'b0);
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, R_DPC_CTRL), 32'h0000_0006);

    // port 1 contained, then its TLPs wait behind e_req backpressure when the release is asked
    send_and_wait(with_errors(make_mwr(1, 4, 1'b1), 1'b1, 1'b0));
    wait_contain(1, 1'b1);
    drain();
    ereq_ready_mode = READY_OFF;
    for (int i = 0; i < 20; i++) win_q.push_back(make_mwr(0, 64, 1'b1));
    for (int i = 0; i < 10; i++) win_q.push_back(make_mwr(1, 4, 1'b1));
    for (int i = 0; i < 4; i++) win_q.push_back(make_mwr(2, 8, 1'b1));
    wait_sent();
    reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
    reg_check(port_reg(1, R_DPC_STATUS), "release pending");
    wait_cycles(300);
    if (!w_contain[1]) bench_fail("port 1 released while its TLPs were still buffered");
    reg_check(port_reg(1, R_DPC_STATUS), "release pending");
    reg_check(port_reg(1, R_DPC_MARK), "release pending");
    ereq_ready_mode = READY_ON;
    wait_contain(1, 1'b0);
    drain();
    reg_check(port_reg(1, R_DPC_STATUS), "released");
    reg_check(port_reg(1, R_DPC_MARK), "released");
    for (int i = 0; i < 8; i++) win_q.push_back(make_mwr(1, 4, 1'b1));
    win_q.push_back(make_mrd(1, 16, 1'b1));
    wait_sent();
    drain();
    group_ok("backpressure");

    // a release asked while the walks still run, with completions streaming
    fabric_latency_min = 100;
    fabric_latency_max = 700;
    for (int i = 0; i < 360; i++) win_q.push_back(make_mrd(2'(i % 4), 8, 1'b0));
    wait_cycles(150);
    win_port_hold[2] = 1'b1;
    reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_000A);
    reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(2, 1'b0, 5000);
    win_port_hold[2] = 1'b0;
    for (int i = 0; i < 40; i++) win_q.push_back(make_mrd(2'(i % 4), 8, 1'b0));
    wait_sent();
    drain();
    group_ok("walks");

    // releasing a port that is not contained changes nothing
    reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
    reg_check(port_reg(0, R_DPC_STATUS), "idle release");

    // clean traffic across a sequence wrap, and after a release
    fabric_latency_min = 8;
    fabric_latency_max = 60;
    for (int i = 0; i < 1100; i++) begin
      win_q.push_back(make_mwr(3, 1, 1'b0));
      if (i % 16 == 0) win_q.push_back(make_mrd(1, 2, 1'b0));
    end
    wait_sent();
    drain();
    reg_check(port_reg(3, R_SEQ), "after a wrap");
    check_all_registers("at the end");
    group_ok("wrap");
  endtask

  // ------------------------------------------------------------------
  // 5. tracker: full table, peer reads, a full bank, walks racing frees, odd completions
  task automatic hold_until_used(int count, int limit = 5000);
    int waited = 0;
    while (model.reads.num() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // completions for one held read, made by hand
  function automatic bit [127:0] cpl_header(read_rec read, int dwords, int byte_count, bit [6:0] lower, bit [2:0] status);
    bit [127:0] hdr = 0;
    hdr[31:29] = (dwords > 0) ? 3'b010 : 3'b000;
    hdr[28:24] = 5'b01010;
    hdr[9:0] = 10'(dwords);
    hdr[63:48] = 16'hE000;
    hdr[47:45] = status;
    hdr[43:32] = 12'(byte_count);
    hdr = set_cpl_tag(hdr, read.tag);
    hdr[70:64] = lower;
    return hdr;
  endfunction

  function automatic dpc_tlp custom_cpl(read_rec read, int dwords, int byte_count, bit [6:0] lower, bit [2:0] status);
    dpc_tlp tlp = new_tlp(2'($urandom()));
    tlp.hdr = cpl_header(read, dwords, byte_count, lower, status);
    fill_payload(tlp, dwords);
    tlp.beats = hdr_beats(tlp.hdr);
    return tlp;
  endfunction

  task automatic test_tracker();
    bit [31:0] data;
    bit err;
    int index;
    read_rec held[$];
    watchdog_cycles = 120000;
    start_run();

    // every entry in use: credits run out and come back
    fabric_hold_all = 1'b1;
    for (int i = 0; i < 600; i++) win_q.push_back(make_mrd(2'(i % 4), 4, 1'b0, i % 2 == 0));
    hold_until_used(TRACKER_ENTRIES);
    wait_cycles(50);
    if (credits != 0) bench_fail($sformatf("%0d credits left with every entry in use", credits));
    if (model.reads.num() != TRACKER_ENTRIES)
      bench_fail($sformatf("%0d reads issued, expected %0d", model.reads.num(), TRACKER_ENTRIES));
    reg_check(R_TRACKER_USE, "table full");
    fabric_hold_all = 1'b0;
    wait_sent();
    drain();
    reg_check(R_TRACKER_USE, "table empty");
    group_ok("table full");

    // odd completions: split with lower address bits, status not SC, stale and unknown tags
    fabric_hold_all = 1'b1;
    for (int i = 0; i < 4; i++) win_q.push_back(make_mrd(2'(i), 2, 1'b0));
    wait_sent();
    hold_until_used(4);
    wait_cycles(20);
    foreach (fabric_reads[i]) held.push_back(fabric_reads[i].read);
    fabric_reads.delete();
    fabric_hold_all = 1'b0;
    send_ecpl(custom_cpl(held[0], 1, 8, held[0].lower_address, 3'b000));
    send_ecpl(custom_cpl(held[0], 1, 4, held[0].lower_address + 7'd4, 3'b000));
    send_ecpl(custom_cpl(held[1], 1, 6, held[1].lower_address | 7'd2, 3'b000));
    send_ecpl(custom_cpl(held[1], 1, 4, held[1].lower_address + 7'd4, 3'b000));
    send_ecpl(custom_cpl(held[2], 1, 2, held[2].lower_address | 7'd2, 3'b000));
    send_ecpl(custom_cpl(held[3], 0, 8, held[3].lower_address, 3'b001));
    send_ecpl(custom_cpl(held[3], 0, 8, held[3].lower_address, 3'b001));
    begin
      read_rec stale = new();
      stale.tag = held[0].tag ^ 10'h200;
      send_ecpl(custom_cpl(stale, 2, 8, 7'h0, 3'b000));
      stale.tag = 10'h1FF;
      send_ecpl(custom_cpl(stale, 1, 4, 7'h0, 3'b000));
    end
    drain();
    reg_check(R_GLOBAL_STATUS, "unexpected completions");
    reg_write(R_GLOBAL_STATUS, 32'h0000_0001);
    reg_check(R_GLOBAL_STATUS, "cleared");
    reg_check(R_TRACKER_USE, "odd completions");
    group_ok("completions");

    // one bank full of slow reads while the others turn over
    fabric_hold_bank[0] = 1'b1;
    fabric_latency_min = 4;
    fabric_latency_max = 30;
    for (int i = 0; i < 900; i++) win_q.push_back(make_mrd(2'(i % 4), 4, 1'b0));
    wait_sent(30000);
    drain();
    reg_check(R_TRACKER_USE, "bank held");
    fabric_hold_bank[0] = 1'b0;
    drain();
    group_ok("bank full");

    // peer reads beyond the table size, answered through w_in
    for (int i = 0; i < 600; i++)
      win_q.push_back(make_mrd(0, 8, 1'b0, 1'b0, 32'hB000_0000 | (32'(1 + i % 3) << 26) | (32'(i) << 8)));
    wait_sent(40000);
    drain(40000);
    if (p2p_pending != 0) bench_fail($sformatf("%0d peer reads never completed", p2p_pending));
    group_ok("peer reads");

    // a walk of port 2 over a table held nearly full by every port
    fabric_hold_all = 1'b1;
    for (int i = 0; i < 500; i++) win_q.push_back(make_mrd(2'(i % 4), 2, 1'b0));
    wait_sent();
    hold_until_used(500);
    win_port_hold[2] = 1'b1;
    reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_0008);
    wait_contain(2, 1'b1);
    wait_cycles(400);
    reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(2, 1'b0, 5000);
    win_port_hold[2] = 1'b0;
    fabric_hold_all = 1'b0;
    drain();
    group_ok("walk full");

    // a walk of port 0 while completions free entries and port 1 reads reuse them
    fabric_latency_min = 2;
    fabric_latency_max = 20;
    for (int i = 0; i < 500; i++) win_q.push_back(make_mrd(2'(i % 2), 4, 1'b0));
    wait_cycles(200);
    win_port_hold[0] = 1'b1;
    reg_write(port_reg(0, R_DPC_CTRL), 32'h0000_000A);
    wait_cycles(200);
    reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(0, 1'b0, 5000);
    win_port_hold[0] = 1'b0;
    wait_sent();
    drain();
    check_all_registers("at the end");
    group_ok("walk");
  endtask

  // ------------------------------------------------------------------
  // 6. host: full table, order on w_out, aborts, timeouts
  task automatic wait_held(int count, int limit = 4000);
    int waited = 0;
    while (device_held.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (device_held.size() < count) bench_fail($sformatf("only %0d host requests reached the devices", device_held.size()));
  endtask

  task automatic test_host();
    watchdog_cycles = 160000;
    start_run();

    // 64 entries in use stop e_hreq
    device_mode[2] = DEVICE_HOLD;
    for (int i = 0; i < 70; i++) send_host_request(make_host_request(2, i % 5, 1 + i % 4));
    wait_held(HOST_ENTRIES);
    wait_cycles(100);
    if (e_hreq_ready) bench_fail("e_hreq_ready high with every host entry in use");
    if (model.hosts_open() != HOST_ENTRIES) bench_fail($sformatf("%0d host requests taken, expected %0d", model.hosts_open(), HOST_ENTRIES));
    reg_check(R_HOST_USE, "host table full");
    device_mode[2] = DEVICE_ANSWER;
    device_release(2, DEVICE_ANSWER);
    drain();
    reg_check(R_HOST_USE, "host table empty");
    group_ok("host full");

    // a host posted write, then a host request, then a completion, all to port 0
    fabric_hold_all = 1'b1;
    win_q.push_back(make_mrd(0, 16, 1'b0));
    wait_sent();
    hold_until_used(1);
    send_hpw(make_hpw(0, 32));
    send_host_request(make_host_request(0, HOST_CFGWR));
    wait_cycles(40);
    fabric_hold_all = 1'b0;
    drain();
    for (int i = 0; i < 20; i++) begin
      send_hpw(make_hpw(2'(i), 1 + i % 3));
      send_host_request(make_host_request(2'(i + 1), i % 5, 2));
    end
    drain();
    group_ok("order");

    // a request waiting behind a stalled w_out when its port is contained is never sent, also
    // when the release takes effect before w_out moves again
    for (int variant = 0; variant < 2; variant++) begin
      wout_ready_mode = READY_OFF;
      send_hpw(make_hpw(1, 4));
      send_host_request(make_host_request(2, HOST_CFGWR));
      wait_cycles(40);
      reg_write(port_reg(2, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(2, 1'b1);
      wait_cycles(20);
      if (variant == 1) begin
        reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
        wait_contain(2, 1'b0);
      end
      wout_ready_mode = READY_ON;
      drain();
      if (model.hosts_open() != 0) bench_fail("the request held at w_out was not answered");
      if (variant == 0) begin
        reg_write(port_reg(2, R_DPC_STATUS), 32'h0000_0001);
        wait_contain(2, 1'b0);
      end
    end
    group_ok("held at w_out");

    // a completion below the mark waits under backpressure as the next TLP triggers
    reg_write(port_reg(1, R_DPC_CTRL), 32'h0000_0002);
    device_mode[1] = DEVICE_HOLD;
    send_host_request(make_host_request(1, HOST_MRD, 8));
    send_host_request(make_host_request(1, HOST_CFGRD));
    send_host_request(make_host_request(1, HOST_IORD));
    wait_held(3);
    ereq_ready_mode = READY_OFF;
    device_release_one(1, DEVICE_ANSWER);
    wait_sent();
    win_q.push_back(with_errors(make_mwr(1, 4, 1'b1), 1'b1, 1'b0));
    win_q.push_back(make_mwr(1, 4, 1'b1));
    wait_sent();
    wait_cycles(50);
    ereq_ready_mode = READY_ON;
    wait_contain(1, 1'b1);
    device_held.delete();
    drain();
    if (model.hosts_open() != 0) bench_fail("a host request to the contained port was not answered");
    reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(1, 1'b0);

    // a good completion just past the gate as the next TLP triggers
    send_host_request(make_host_request(1, HOST_MRD, 4));
    send_host_request(make_host_request(1, HOST_IOWR));
    wait_held(2);
    device_release_one(1, DEVICE_ANSWER);
    win_q.push_back(with_errors(make_mwr(1, 1, 1'b0), 1'b1, 1'b0));
    wait_sent();
    wait_contain(1, 1'b1);
    device_held.delete();
    drain();
    reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(1, 1'b0);
    device_mode[1] = DEVICE_ANSWER;

    // a completion still in the buffer when a software trigger contains its port: the host walk
    // waits for it, so it answers its request and only the other request is aborted
    for (int port = 0; port < 4; port++) begin
      device_mode[port] = DEVICE_HOLD;
      send_host_request(make_host_request(2'(port), HOST_MRD, 16));
      send_host_request(make_host_request(2'(port), HOST_CFGRD));
      wait_held(2);
      ereq_ready_mode = READY_OFF;
      for (int i = 0; i < 20; i++) win_q.push_back(make_mwr(2'(port + 3), 64, 1'b1));
      wait_sent();
      device_release_one(port, DEVICE_ANSWER);
      wait_sent();
      reg_write(port_reg(port, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(port, 1'b1);
      wait_cycles(100);
      ereq_ready_mode = READY_ON;
      device_held.delete();
      drain();
      if (model.hosts_open() != 0) bench_fail("a host request to the contained port was not answered");
      reg_write(port_reg(port, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(port, 1'b0);
      device_mode[port] = DEVICE_ANSWER;
    end

    // a software trigger swept across a completion on its way to the gate: each request gets
    // one answer, and a completion below the mark is never missed by its lookup
    for (int step = 0; step < 24; step++) begin
      device_mode[0] = DEVICE_HOLD;
      send_host_request(make_host_request(0, HOST_CFGRD));
      wait_held(1);
      background_done = 1'b0;
      fork
        begin
          reg_write(port_reg(0, R_DPC_CTRL), 32'h0000_0008);
          background_done = 1'b1;
        end
      join_none
      #(2.0 + 0.9 * step);
      device_release_one(0, DEVICE_ANSWER);
      wait_background();
      wait_contain(0, 1'b1);
      device_held.delete();
      drain();
      reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(0, 1'b0);
    end
    device_mode[0] = DEVICE_ANSWER;
    reg_check(port_reg(0, R_ERR_STATUS), "after the trigger sweep");
    group_ok("buffered completion");

    // completer aborts for a contained port, at once for new requests, and late answers
    device_mode[3] = DEVICE_HOLD;
    send_host_request(make_host_request(3, HOST_MRD, 16));
    send_host_request(make_host_request(3, HOST_CFGWR));
    wait_held(2);
    escpl_ready_mode = READY_RANDOM;
    escpl_ready_pct = 30;
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_000A);
    wait_contain(3, 1'b1);
    send_host_request(make_host_request(3, HOST_IORD));
    send_host_request(make_host_request(3, HOST_MRD, 1024));
    send_hpw(make_hpw(3, 8));
    drain();
    if (model.hosts_open() != 0) bench_fail("host requests to a contained port were not all aborted");
    reg_write(port_reg(3, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(3, 1'b0);
    device_release(3, DEVICE_ANSWER);
    drain();
    escpl_ready_mode = READY_ON;
    device_mode[3] = DEVICE_ANSWER;
    reg_check(port_reg(3, R_ERR_STATUS), "late completions");
    group_ok("aborts");

    // the timeout after a dropped completion, and more than 64 of them in a row
    reg_write(R_HOST_TIMEOUT, 32'h0000_0000);
    device_mode[0] = DEVICE_POISON;
    send_host_request(make_host_request(0, HOST_MRD, 4));
    drain(4000);
    device_mode[0] = DEVICE_BAD_ECRC;
    send_host_request(make_host_request(0, HOST_CFGRD));
    drain(4000);
    device_mode[0] = DEVICE_POISON;
    for (int i = 0; i < 70; i++) send_host_request(make_host_request(0, i % 5, 1));
    drain(20000);
    device_mode[0] = DEVICE_HOLD;
    send_host_request(make_host_request(0, HOST_IORD));
    wait_held(1);
    wait_cycles(900);
    device_release(0, DEVICE_ANSWER);
    device_mode[0] = DEVICE_ANSWER;
    for (int i = 0; i < 8; i++) send_host_request(make_host_request(0, i % 5, 2));
    drain(4000);
    if (model.hosts_open() != 0) bench_fail("host requests left open after the timeouts");
    check_all_registers("at the end");
    check_log(0, 8'h81);
    group_ok("timeout");

    // completer aborts for reads with partial byte enables, every header field checked: requests
    // to a contained port, requests answered by the host walk, and requests that time out
    abort_cases(1, 1);
    abort_cases(0, 2);
    abort_cases(2, 0);
    if (abort_expect.size() != 0)
      bench_fail($sformatf("%0d predicted completer aborts never left", abort_expect.size()));
    check_all_registers("after the byte-enable aborts");
    group_ok("abort fields");

    // entries handed out in turn around entries still in use, then an aborted entry of port 1
    // held while port 1 has a TLP buffered
    entry_order();
    group_ok("entry order");
    held_odd_port();
    group_ok("held on port 1");

    // a request waiting for a stalled w_out, alone and behind a long host posted write, then a
    // device answer buffered across its request's abort, then a device answer kept in front of
    // w_in by the full buffer, across its request's timeout and across a host walk, then one
    // kept in front of a slowly moving w_in across its request's timeout, each from a core reset
    for (int variant = 0; variant < 6; variant++) begin
      if (variant < 2) wout_ready_mode = READY_OFF;
      else ereq_ready_mode = READY_OFF;
      host_quick_reset();
      if (variant < 2) begin
        stalled_request(variant == 1);
        if (variant == 1) group_ok("stalled w_out");
      end else if (variant == 2) begin
        buffered_answer();
        group_ok("held entry");
      end else if (variant == 3) begin
        answer_before_win();
        group_ok("answer before w_in");
      end else if (variant == 4) begin
        answer_across_walk();
        group_ok("answer across walk");
      end else begin
        answer_across_timeout();
        group_ok("answer across timeout");
      end
    end
  endtask

  // one host request to the port, taken and answered alone
  task automatic single_request(bit [1:0] port, output host_rec rec);
    tlp_list cpls;
    send_host_request(make_host_request(port, HOST_CFGRD));
    take_held(port, rec);
    cpls = device_completions(rec, DEVICE_ANSWER);
    foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    wait_answer(rec, 2000);
  endtask

  // A single request leaves the table empty with entry e0 taken last. A burst of 63 then takes
  // the 63 entries above e0, their devices answer all but the entries numbered 2 mod 4, and a
  // second burst fills the table again. It must take e0 and then, going up from e0, every entry
  // not numbered 2 mod 4, so that the read after entry 4k + 1 takes entry 4k + 3.
  task automatic entry_order();
    host_rec rec;
    host_rec kept[$];
    int expected[$];
    int count;
    int waited = 0;
    int start;
    reg_write(R_HOST_TIMEOUT, 32'h0000_003F);
    device_mode[0] = DEVICE_HOLD;

    // e0 must lie outside the pattern's pairs, or one pair would go unchecked
    single_request(0, rec);
    while (rec.dut_tag[5:0] % 4 >= 2) single_request(0, rec);
    start = int'(rec.dut_tag[5:0]);

    for (int i = 0; i < HOST_ENTRIES - 1; i++) send_host_request(make_host_request(0, HOST_CFGRD));
    wait_held(HOST_ENTRIES - 1);
    check_count++;
    foreach (device_held[i]) begin
      if (device_held[i].dut_tag[5:0] != 6'(start + 1 + i))
        bench_fail($sformatf("entry order: request %0d of the first burst took entry %0d, expected %0d", i,
                             device_held[i].dut_tag[5:0], (start + 1 + i) % 64));
    end
    foreach (device_held[i]) begin
      if (device_held[i].dut_tag[5:0] % 4 == 2) begin
        kept.push_back(device_held[i]);
      end else begin
        tlp_list cpls = device_completions(device_held[i], DEVICE_ANSWER);
        foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
      end
    end
    device_held.delete();
    while (model.hosts_open() > kept.size() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (model.hosts_open() != kept.size())
      bench_fail($sformatf("entry order: %0d host requests open, expected the %0d kept", model.hosts_open(), kept.size()));

    expected.push_back(start);
    for (int step = 1; step < 64; step++) if ((start + step) % 4 != 2) expected.push_back((start + step) % 64);
    count = expected.size();
    for (int i = 0; i < count; i++) send_host_request(make_host_request(0, HOST_CFGRD));
    wait_held(count);
    $display("NOTE entry order: %0d requests kept, the second burst of %0d from entry %0d", kept.size(), count, start);
    check_count++;
    for (int i = 0; i < count && i < device_held.size(); i++) begin
      if (device_held[i].dut_tag[5:0] != 6'(expected[i])) begin
        bench_fail($sformatf("entry order: request %0d of the second burst took entry %0d after entry %0d, expected %0d",
                             i, device_held[i].dut_tag[5:0], (i == 0) ? start : expected[i - 1], expected[i]));
        break;
      end
    end

    foreach (kept[i]) begin
      tlp_list cpls = device_completions(kept[i], DEVICE_ANSWER);
      foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    end
    device_release(0, DEVICE_ANSWER);
    device_mode[0] = DEVICE_ANSWER;
    drain();
    if (model.hosts_open() != 0) bench_fail("entry order: host requests left open");
  endtask

  // Request A of port 1 takes entry 50 and every other entry is then taken by port 0, whose
  // requests are sent more than one timer step after A, so A times out alone. A's answer waits
  // in the buffer behind posted writes of port 3 under e_req backpressure, so entry 50 stays held
  // after A's abort and e_hreq_ready stays low. One step later port 0's requests time out, and a
  // request waiting on e_hreq takes the first entry they free, never entry 50, while the answer
  // still waits. It then misses. Port 0 has nothing buffered, so a table that took entry 50 for
  // port 0 or 2 would let it go at once, and the free list would hand it out next.
  localparam int HELD_ENTRY = 50;

  task automatic held_odd_port();
    host_rec rec;
    host_rec first;
    host_rec probe;
    tlp_list cpls;
    int steps = 0;
    int waited = 0;
    longint window_end;
    bit ready_seen = 1'b0;
    reg_write(R_HOST_TIMEOUT, 32'h0000_0000);
    device_mode[2] = DEVICE_HOLD;
    do begin
      single_request(2, rec);
      steps++;
    end while (rec.dut_tag[5:0] != 6'(HELD_ENTRY - 1) && steps < 70);

    device_mode[1] = DEVICE_HOLD;
    send_host_request(make_host_request(1, HOST_CFGRD));
    take_held(1, first);
    check_count++;
    if (first.dut_tag[5:0] != 6'(HELD_ENTRY))
      bench_fail($sformatf("held on port 1: request A took entry %0d after entry %0d, expected %0d",
                           first.dut_tag[5:0], HELD_ENTRY - 1, HELD_ENTRY));

    ereq_ready_mode = READY_OFF;
    for (int i = 0; i < 24; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    wait_sent();
    cpls = device_completions(first, DEVICE_ANSWER);
    foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    wait_sent();

    // the rest of the table, one timer step after A left on w_out
    while (cycle < first.t_sent + 260) @(posedge clk);
    device_mode[0] = DEVICE_HOLD;
    for (int i = 0; i < HOST_ENTRIES - 1; i++) send_host_request(make_host_request(0, HOST_CFGRD));
    wait_held(HOST_ENTRIES - 1);
    check_count++;
    foreach (device_held[i]) begin
      if (device_held[i].dut_tag[5:0] != 6'(HELD_ENTRY + 1 + i)) begin
        bench_fail($sformatf("held on port 1: request %0d of port 0 took entry %0d, expected %0d", i,
                             device_held[i].dut_tag[5:0], (HELD_ENTRY + 1 + i) % 64));
        break;
      end
    end
    device_mode[2] = DEVICE_HOLD;
    send_host_request(make_host_request(2, HOST_CFGRD));

    wait_answer(first, 2000);
    window_end = cycle + 100;
    check_count++;
    if (first.answer != 2) bench_fail("held on port 1: request A was not ended by its timeout");
    while (cycle < window_end) begin
      @(posedge clk);
      if (e_hreq_ready && !ready_seen) begin
        bench_fail($sformatf("held on port 1: e_hreq_ready high while entry %0d is held for A's buffered answer",
                             HELD_ENTRY));
        ready_seen = 1'b1;
      end
    end

    // port 0's timeouts free entries while A's answer still waits
    take_held(2, probe);
    check_count++;
    if (probe.t_accept < window_end)
      bench_fail($sformatf("held on port 1: a request was taken at cycle %0d with every entry in use or held",
                           probe.t_accept));
    else if (probe.dut_tag[5:0] == 6'(HELD_ENTRY))
      bench_fail($sformatf("held on port 1: entry %0d handed out again while A's answer was still buffered", HELD_ENTRY));
    $display("NOTE held on port 1: A sent on w_out at cycle %0d and aborted at %0d, the next request taken at %0d into entry %0d",
             first.t_sent, first.t_end, probe.t_accept, probe.dut_tag[5:0]);
    ereq_ready_mode = READY_ON;
    cpls = device_completions(probe, DEVICE_ANSWER);
    foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    wait_answer(probe, 2000);
    check_count++;
    if (probe.answer != 1) bench_fail("held on port 1: the request after the hold was not answered by its completion");

    // port 0's requests time out up to three ticks after they were sent, which can be after drain
    // has seen the streams quiet
    device_held.delete();
    for (int p = 0; p < 3; p++) device_mode[p] = DEVICE_ANSWER;
    while (model.hosts_open() > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    drain();
    if (model.hosts_open() != 0) bench_fail("held on port 1: host requests left open");
    check_unexpected(1, "A's answer, buffered across its abort");
  endtask

  // edges after rst_n rose, counted as check_host_hold counts them
  function automatic longint edge_now();
    return cycle - t_rst_rise - 2;
  endfunction

  // a core reset with HOST_TIMEOUT written 0 at once: e_hreq_ready rises at edge 770 and the
  // timer ticks every 256 cycles
  task automatic host_quick_reset();
    core_reset(20, 1'b1, 1'b0);
    reg_write(R_HOST_TIMEOUT, 32'h0000_0000);
    raise_flushed_when_drained();
  endtask

  // A host request waits on w_out, stalled from the core reset on, past its third tick after it
  // took its entry, where the table used to abort it (e_scpl at edge 1,540). With behind_write
  // set it waits behind a host posted write of 63 beats. Its device holds it, so it must leave
  // w_out first and time out two to three ticks later.
  localparam longint OLD_ABORT_EDGE = 1540;

  task automatic stalled_request(bit behind_write);
    host_track track;
    int id;
    int waited = 0;
    longint gap;
    device_mode[2] = DEVICE_HOLD;
    if (behind_write) send_hpw(make_hpw(1, 1000));
    send_host_request(make_host_request(2, HOST_CFGWR));
    id = host_request_id;
    wait_host_ready();
    while (!track_by_id.exists(id) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!track_by_id.exists(id)) begin
      bench_fail("stalled w_out: the host request was not taken");
      return;
    end
    track = track_by_id[id];

    while (edge_now() < OLD_ABORT_EDGE && track.end_kind == END_NONE) @(posedge clk);
    $display("NOTE stalled w_out%s: taken at edge %0d, %s at edge %0d", behind_write ? " behind a write" : "",
             track.t_accept - t_rst_rise - 2, track.end_kind == END_NONE ? "still open" : "aborted", edge_now());
    wait_cycles(20);
    wout_ready_mode = READY_ON;

    waited = 0;
    while (track.end_kind == END_NONE && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check_count++;
    if (track.end_kind != END_ABORT) begin
      bench_fail($sformatf("stalled w_out: %s was not ended by a completer abort", track_name(track)));
    end else if (track.t_sent >= 0 && track.t_end > track.t_sent) begin
      gap = track.t_end - track.t_sent;
      $display("NOTE stalled w_out: sent at edge %0d, aborted %0d cycles later", track.t_sent - t_rst_rise - 2, gap);
      if (gap < 2 * 256 - 8 || gap > 3 * 256 + 16)
        bench_fail($sformatf("stalled w_out: %s timed out %0d cycles after it was sent, expected 2 to 3 ticks of 256",
                             track_name(track), gap));
    end
    device_held.delete();
    device_mode[2] = DEVICE_ANSWER;
    wait_credit_grant();
    drain();
    track_check_ended("stalled w_out");
  endtask

  // A device answer (for request A) is taken on w_in behind 24 posted writes while e_req is
  // stalled, and A times out. Further requests to the port time out one after another, until
  // one (B) gets A's host tag or the table runs out of entries, and B gets its own answer before
  // e_req moves again. A's answer must miss at its lookup: the table holds A's entry, so no
  // request can get that tag while the answer waits. Without the hold the tag came back after
  // about 65 requests, since a full table hands out the first entry that an abort frees.
  task automatic buffered_answer();
    host_rec first;
    host_rec last = null;
    tlp_list cpls;
    int sent = 0;
    int stalled = 0;
    int waited = 0;
    bit found = 1'b0;
    device_mode[0] = DEVICE_HOLD;
    for (int i = 0; i < 24; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    send_host_request(make_host_request(0, HOST_CFGRD));
    take_held(0, first);
    wait_cycles(5);
    cpls = device_completions(first, DEVICE_ANSWER);
    foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    wait_answer(first, 2000);

    while (sent < 130 && !found && stalled < 1200) begin
      if (!hreq_busy && hreq_q.size() == 0) begin
        send_host_request(make_host_request(0, HOST_CFGRD));
        sent++;
      end
      @(posedge clk);
      stalled = hreq_busy ? stalled + 1 : 0;
      foreach (device_held[i]) begin
        if (device_held[i] != first && device_held[i].dut_tag == first.dut_tag) begin
          last = device_held[i];
          found = 1'b1;
        end
      end
    end
    check_count++;
    if (found)
      bench_fail($sformatf("held entry: request %0d took host tag %02h while the answer of its aborted request waited in the buffer",
                           last.id, first.dut_tag));
    else if (device_held.size() > 0)
      last = device_held[device_held.size() - 1];
    $display("NOTE held entry: %0d requests after A, %s", sent, found ? $sformatf("request %0d took A's host tag %02h",
             last.id, first.dut_tag) : $sformatf("none took A's host tag %02h%s", first.dut_tag,
             stalled >= 1200 ? ", e_hreq stalled" : ""));
    if (last != null && last.answer == 0) begin
      tlp_list own = device_completions(last, DEVICE_ANSWER);
      foreach (own[k]) win_cpl_q.push_back(own[k]);
      wait_sent();
    end
    wait_cycles(8);
    ereq_ready_mode = READY_ON;
    device_held.delete();

    // every request ends, the rest by their timeouts
    while ((hreq_busy || hreq_q.size() > 0 || model.hosts_open() > 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    drain();
    check_count++;
    if (first.answer == 2) begin
      foreach (cpls[k]) begin
        bit left = 1'b1;
        foreach (track_cpls[i]) if (track_cpls[i] == cpls[k]) left = 1'b0;
        if (left) bench_fail("held entry: A's answer left e_req after A's completer abort");
      end
      check_unexpected(0, "A's answer missed at its lookup");
    end
    track_check_ended("held entry");
    device_mode[0] = DEVICE_ANSWER;
    wait_credit_grant();
  endtask

  // A device answer that the block keeps in front of w_in. e_req is stalled from the core reset.
  // Request A, a CfgRd0 to port 0, leaves w_out, and the device side then sends 40 posted writes
  // of 64 dwords to port 3 and behind them A's CplD, on w_in in that order. The writes fill the
  // buffer, so w_in_ready falls with A's answer still waiting on w_in. CfgRd0 requests, left
  // unanswered, follow one at a time: to port 1 until one takes A's entry with the other entry
  // generation, then to port 0, so that the next request to take A's entry would be one that A's
  // answer can match (B). No request may take A's host tag while A's answer waits, since the
  // device sent it in time, and A's answer must never leave e_req as another request's answer.
  // The timer counts no cycle in which w_in_ready is low, so A must be ended by its own answer
  // once e_req moves.
  task automatic answer_before_win();
    host_rec first;
    host_rec taker = null;
    tlp_list cpls;
    int sent = 0;
    int stalled = 0;
    int waited = 0;
    bit other_gen = 1'b0;
    longint refused_at = -1;
    device_held.delete();
    device_mode[0] = DEVICE_HOLD;
    device_mode[1] = DEVICE_HOLD;
    send_host_request(make_host_request(0, HOST_CFGRD));
    take_held(0, first);
    for (int i = 0; i < 40; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    cpls = device_completions(first, DEVICE_ANSWER);
    foreach (cpls[k]) win_q.push_back(cpls[k]);

    while (sent < 300 && taker == null && stalled < 1200) begin
      if (!hreq_busy && hreq_q.size() == 0) begin
        send_host_request(make_host_request(other_gen ? 2'd0 : 2'd1, HOST_CFGRD));
        sent++;
      end
      @(posedge clk);
      if (!w_in_ready && refused_at < 0) refused_at = edge_now();
      stalled = hreq_busy ? stalled + 1 : 0;
      foreach (device_held[i]) begin
        if (device_held[i] != first && device_held[i].dut_tag == first.dut_tag) taker = device_held[i];
        if (device_held[i].dut_tag == (first.dut_tag ^ 8'h40)) other_gen = 1'b1;
      end
    end
    check_count++;
    if (refused_at < 0) bench_fail("answer before w_in: w_in_ready never fell, so the case did not arise");
    if (taker != null)
      bench_fail($sformatf("answer before w_in: request %0d (port %0d) took host tag %02h while A's answer still waited in front of w_in",
                           taker.id, taker.port, first.dut_tag));
    $display("NOTE answer before w_in: A sent on w_out at edge %0d, w_in_ready low from edge %0d, %0d requests after A, %s at edge %0d",
             first.t_sent - t_rst_rise - 2, refused_at, sent,
             taker != null ? $sformatf("request %0d (port %0d) took A's host tag %02h", taker.id, taker.port, first.dut_tag)
                           : (stalled >= 1200 ? "e_hreq stalled" : "no request took A's host tag"), edge_now());

    // e_req moves: the writes drain and A's answer is accepted and looked up
    ereq_ready_mode = READY_ON;
    wait_answer(first, 6000);
    wait_sent();
    while (model.ereq_q.size() > 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    check_count++;
    if (first.answer != 1)
      bench_fail("answer before w_in: A was not ended by its own answer, which the device sent in time");
    if (first.answer == 2) begin
      foreach (cpls[k]) begin
        bit left = 1'b1;
        foreach (track_cpls[i]) if (track_cpls[i] == cpls[k]) left = 1'b0;
        if (left) bench_fail("answer before w_in: A's answer left e_req after A's completer abort");
      end
    end
    if (taker != null && taker.answer == 0) begin
      tlp_list own = device_completions(taker, DEVICE_ANSWER);
      foreach (own[k]) win_q.push_back(own[k]);
      wait_sent();
    end
    device_held.delete();
    device_mode[0] = DEVICE_ANSWER;
    device_mode[1] = DEVICE_ANSWER;

    // the rest end by their timeouts
    while ((hreq_busy || hreq_q.size() > 0 || model.hosts_open() > 0) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    drain();
    track_check_ended("answer before w_in");
    wait_credit_grant();
  endtask

  // e_hreq_ready must stay low while a test holds every entry
  bit hreq_watch = 1'b0;
  bit hreq_watch_seen = 1'b0;

  task automatic watch_hreq_ready(string what);
    while (hreq_watch) begin
      @(posedge clk);
      if (hreq_watch && e_hreq_ready && !hreq_watch_seen) begin
        bench_fail($sformatf("%s: e_hreq_ready high at edge %0d with every entry in use or held", what, edge_now()));
        hreq_watch_seen = 1'b1;
      end
    end
  endtask

  // the first request of the port that reaches its device within the given cycles, or null
  task automatic try_take_held(bit [1:0] port, int limit, output host_rec rec);
    int waited = 0;
    rec = null;
    while (rec == null && waited < limit) begin
      @(posedge clk);
      waited++;
      for (int i = 0; i < device_held.size(); i++) begin
        if (device_held[i].port == port) begin
          rec = device_held[i];
          device_held.delete(i);
          break;
        end
      end
    end
  endtask

  // A device answer kept in front of w_in while the host walk ends its request. e_req is stalled
  // from the core reset, and 40 posted writes of 64 dwords to port 3 fill the buffer, so
  // w_in_ready falls and the timer stands still. Port 2 then takes entries 0 to 62 and request A,
  // a CfgRd0 to port 0, takes entry 63. A's CplD waits on w_in behind the writes that are left.
  // A software trigger contains port 0, its walk aborts A, and port 0 is released. A request to
  // port 1 (X) follows, ended by a walk of port 1 if it is taken, and then a request to port 0
  // (B). Entry 63 is the only one not in use, so a table that let it go would give X the other
  // entry generation and B A's host tag. w_in_valid stays high while the writes wait, so w_in is
  // never empty and the entry stays held: e_hreq_ready stays low, X and B wait on e_hreq until
  // e_req moves, A's answer then misses, and B gets its own answer.
  task automatic answer_across_walk();
    host_rec first;
    host_rec other;
    host_rec taker;
    tlp_list cpls;
    tlp_list own;
    longint refused_at = -1;
    longint aborted_at = -1;
    bit queued = 1'b0;
    int waited = 0;
    wait_host_ready();
    device_held.delete();
    for (int p = 0; p < 3; p++) device_mode[p] = DEVICE_HOLD;

    // the buffer fills
    for (int i = 0; i < 40; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    while (w_in_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    refused_at = edge_now();
    check_count++;
    if (w_in_ready) bench_fail("answer across walk: w_in_ready never fell, so the case did not arise");

    // port 2 holds entries 0 to 62, A takes entry 63 and its device answers at once
    for (int i = 0; i < HOST_ENTRIES - 1; i++) send_host_request(make_host_request(2, HOST_CFGRD));
    wait_held(HOST_ENTRIES - 1);
    send_host_request(make_host_request(0, HOST_CFGRD));
    take_held(0, first);
    check_count++;
    if (first.dut_tag[5:0] != 6'(HOST_ENTRIES - 1))
      bench_fail($sformatf("answer across walk: A took entry %0d after port 2's %0d requests, expected %0d",
                           first.dut_tag[5:0], HOST_ENTRIES - 1, HOST_ENTRIES - 1));
    cpls = device_completions(first, DEVICE_ANSWER);
    foreach (cpls[k]) win_q.push_back(cpls[k]);
    wait_cycles(8);
    foreach (win_q[i]) if (win_q[i] == cpls[0]) queued = 1'b1;
    check_count++;
    if (w_in_ready || !queued) bench_fail("answer across walk: A's answer did not wait in front of w_in");

    // the walk of port 0 aborts A while its answer waits
    reg_write(port_reg(0, R_DPC_CTRL), 32'h0000_0008);
    wait_contain(0, 1'b1);
    wait_answer(first, 2000);
    aborted_at = edge_now();
    check_count++;
    if (first.answer != 2) bench_fail("answer across walk: the host walk of port 0 did not abort A");
    hreq_watch = 1'b1;
    hreq_watch_seen = 1'b0;
    fork
      watch_hreq_ready("answer across walk");
    join_none
    reg_write(port_reg(0, R_DPC_STATUS), 32'h0000_0001);
    wait_contain(0, 1'b0);

    // X, ended by a walk of port 1 if the table takes it
    send_host_request(make_host_request(1, HOST_CFGRD));
    try_take_held(1, 300, other);
    if (other != null) begin
      check_count++;
      if (other.dut_tag[5:0] == first.dut_tag[5:0])
        bench_fail($sformatf("answer across walk: X took entry %0d (host tag %02h) at edge %0d, while A's answer waited in front of w_in",
                             other.dut_tag[5:0], other.dut_tag, other.t_accept - t_rst_rise - 2));
      reg_write(port_reg(1, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(1, 1'b1);
      wait_answer(other, 2000);
      reg_write(port_reg(1, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(1, 1'b0);
    end

    // B
    send_host_request(make_host_request(0, HOST_CFGRD));
    try_take_held(0, 300, taker);
    check_count++;
    if (taker != null && taker.dut_tag == first.dut_tag)
      bench_fail($sformatf("answer across walk: B took A's host tag %02h at edge %0d while A's answer waited in front of w_in",
                           first.dut_tag, taker.t_accept - t_rst_rise - 2));
    $display("NOTE answer across walk: w_in_ready low from edge %0d, A sent on w_out at edge %0d with host tag %02h and aborted at edge %0d, X %s, B %s",
             refused_at, first.t_sent - t_rst_rise - 2, first.dut_tag, aborted_at,
             other == null ? "waiting on e_hreq" : $sformatf("took host tag %02h", other.dut_tag),
             taker == null ? "waiting on e_hreq" : $sformatf("took host tag %02h", taker.dut_tag));

    // e_req moves: the writes drain, and A's answer is taken and looked up
    hreq_watch = 1'b0;
    ereq_ready_mode = READY_ON;
    wait_sent();
    wait_cycles(64);
    if (taker == null) take_held(0, taker);
    $display("NOTE answer across walk: A's answer taken on w_in at edge %0d, B took host tag %02h at edge %0d",
             cpls[0].t_sop - t_rst_rise - 2, taker.dut_tag, taker.t_accept - t_rst_rise - 2);
    own = device_completions(taker, DEVICE_ANSWER);
    foreach (own[k]) win_cpl_q.push_back(own[k]);
    wait_answer(taker, 2000);
    wait_sent();
    wait_cycles(64);
    check_count++;
    foreach (cpls[k]) begin
      bit left = 1'b1;
      foreach (track_cpls[i]) if (track_cpls[i] == cpls[k]) left = 1'b0;
      if (left) bench_fail("answer across walk: A's answer left e_req after A's completer abort");
    end
    if (taker.answer != 1) bench_fail("answer across walk: B was not ended by a completion");

    // the rest end by their timeouts
    device_held.delete();
    for (int p = 0; p < 3; p++) device_mode[p] = DEVICE_ANSWER;
    waited = 0;
    while ((hreq_busy || hreq_q.size() > 0 || model.hosts_open() > 0) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    drain();
    check_unexpected(0, "A's answer after the walk");
    track_check_ended("answer across walk");
    wait_credit_grant();
  endtask

  // A device answer kept in front of a moving w_in across its request's timeout. From the core
  // reset e_req takes a beat in about one cycle in four, so posted writes of 64 dwords to port 3
  // keep the buffer full, w_in_ready is high in about one cycle in four, and the timer counts
  // those cycles. Request A, a CfgRd0 to port 0, takes entry 0, and its CplD is queued behind
  // the writes. A times out at its third tick, 512 to 768 counted cycles after it left w_out,
  // with the CplD still queued about 500 beats back. Port 2 then takes entries 1 to 63 and holds
  // them, and a request to port 1 (X), answered by its device at once, and a request to port 0
  // (B) follow. A table that let entry 0 go at A's abort gives X the other entry generation, and
  // once X's answer frees the entry, B gets A's host tag. The hold may not wait for the timer,
  // since A has timed out. w_in_valid stays high while the writes wait, so w_in is never empty
  // and the entry stays held: X and B wait on e_hreq until the writes and A's CplD are in, A's
  // CplD misses with error bit 3 of port 0, and B gets its own answer.
  localparam int SLOW_WRITES = 320;

  task automatic answer_across_timeout();
    host_rec first;
    host_rec other;
    host_rec taker;
    tlp_list cpls;
    tlp_list own;
    longint aborted_at = -1;
    int ahead = 0;
    int waited = 0;
    wait_host_ready();
    device_held.delete();
    for (int p = 0; p < 3; p++) device_mode[p] = DEVICE_HOLD;
    ereq_ready_mode = READY_RANDOM;
    ereq_ready_pct = 25;

    // A leaves w_out, and its CplD waits behind the writes
    for (int i = 0; i < SLOW_WRITES; i++) win_q.push_back(make_mwr(3, 64, 1'b1));
    send_host_request(make_host_request(0, HOST_CFGRD));
    take_held(0, first);
    check_count++;
    if (first.dut_tag[5:0] != 6'd0)
      bench_fail($sformatf("answer across timeout: A took entry %0d after the core reset, expected 0", first.dut_tag[5:0]));
    cpls = device_completions(first, DEVICE_ANSWER);
    foreach (cpls[k]) win_q.push_back(cpls[k]);

    // A times out
    wait_answer(first, 8000);
    aborted_at = edge_now();
    ahead = queued_ahead(cpls[0]);
    check_count++;
    if (first.answer != 2) bench_fail("answer across timeout: A was not ended by its timeout");
    if (ahead < 0) bench_fail("answer across timeout: A's answer was taken on w_in before A timed out, so the case did not arise");

    // port 2 fills the table, then X and B
    for (int i = 0; i < HOST_ENTRIES - 1; i++) send_host_request(make_host_request(2, HOST_CFGRD));
    wait_held(HOST_ENTRIES - 1);
    send_host_request(make_host_request(1, HOST_CFGRD));
    try_take_held(1, 400, other);
    if (other != null) begin
      check_count++;
      if (other.dut_tag[5:0] == first.dut_tag[5:0])
        bench_fail($sformatf("answer across timeout: X took entry %0d (host tag %02h) at edge %0d, while A's answer waited in front of w_in",
                             other.dut_tag[5:0], other.dut_tag, other.t_accept - t_rst_rise - 2));
      own = device_completions(other, DEVICE_ANSWER);
      foreach (own[k]) win_cpl_q.push_back(own[k]);
      wait_answer(other, 4000);
    end
    send_host_request(make_host_request(0, HOST_CFGRD));
    try_take_held(0, 300, taker);
    check_count++;
    if (taker != null && taker.dut_tag == first.dut_tag)
      bench_fail($sformatf("answer across timeout: B took A's host tag %02h at edge %0d while A's answer waited in front of w_in",
                           first.dut_tag, taker.t_accept - t_rst_rise - 2));
    if (queued_ahead(cpls[0]) < 0)
      bench_fail("answer across timeout: A's answer was taken on w_in before B was sent, so the case did not arise");
    $display("NOTE answer across timeout: A sent on w_out at edge %0d with host tag %02h and aborted at edge %0d with %0d writes ahead of its answer, X %s, B %s, %0d writes still ahead",
             first.t_sent - t_rst_rise - 2, first.dut_tag, aborted_at, ahead,
             other == null ? "waiting on e_hreq" : $sformatf("took host tag %02h", other.dut_tag),
             taker == null ? "waiting on e_hreq" : $sformatf("took host tag %02h", taker.dut_tag),
             queued_ahead(cpls[0]));

    // e_req moves at full rate: the writes drain, and A's answer is taken and looked up
    ereq_ready_mode = READY_ON;
    ereq_ready_pct = 100;
    wait_sent();
    wait_cycles(64);
    if (taker == null) take_held(0, taker);
    $display("NOTE answer across timeout: A's answer taken on w_in at edge %0d, B took host tag %02h at edge %0d",
             cpls[0].t_sop - t_rst_rise - 2, taker.dut_tag, taker.t_accept - t_rst_rise - 2);
    own = device_completions(taker, DEVICE_ANSWER);
    foreach (own[k]) win_cpl_q.push_back(own[k]);
    wait_answer(taker, 4000);
    wait_sent();
    wait_cycles(64);
    check_count++;
    foreach (cpls[k]) begin
      bit left = 1'b1;
      foreach (track_cpls[i]) if (track_cpls[i] == cpls[k]) left = 1'b0;
      if (left) bench_fail("answer across timeout: A's answer left e_req after A's completer abort");
    end
    if (taker.answer != 1) bench_fail("answer across timeout: B was not ended by a completion");

    // the rest end by their timeouts
    device_held.delete();
    for (int p = 0; p < 3; p++) device_mode[p] = DEVICE_ANSWER;
    while ((hreq_busy || hreq_q.size() > 0 || model.hosts_open() > 0) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    drain();
    check_unexpected(0, "A's answer after its timeout");
    track_check_ended("answer across timeout");
    wait_credit_grant();
  endtask

  // TLPs queued on w_in ahead of the given one, or -1 once it has been offered
  function automatic int queued_ahead(dpc_tlp tlp);
    foreach (win_q[i]) if (win_q[i] == tlp) return i;
    return -1;
  endfunction

  // a host read of Length dwords with the given byte enables. Odd variants use a 4-dword
  // header, and variants 2 and 3 set TH with a nonzero PH, which sits where Address[1:0] would.
  function automatic dpc_tlp byte_enable_read(bit [1:0] port, int length, bit [3:0] first, bit [3:0] last, int variant);
    dpc_tlp tlp = make_host_request(port, HOST_MRD, length);
    bit [31:0] address = {4'h8, 4'(port), 17'($urandom()), 5'($urandom()), 2'b00};
    tlp.hdr[63:48] = 16'($urandom());
    if (variant % 2 == 1) begin
      tlp.hdr[31:29] = 3'b001;
      tlp.hdr[95:64] = 32'h0000_0031;
      tlp.hdr[127:96] = address;
    end else begin
      tlp.hdr[31:29] = 3'b000;
      tlp.hdr[95:64] = address;
      tlp.hdr[127:96] = 32'h0;
    end
    if (variant >= 2) begin
      tlp.hdr[16] = 1'b1;
      if (variant % 2 == 1) tlp.hdr[97:96] = 2'($urandom_range(1, 3));
      else tlp.hdr[65:64] = 2'($urandom_range(1, 3));
    end
    tlp.hdr[35:32] = first;
    tlp.hdr[39:36] = last;
    abort_expect[int'(req_tag(tlp.hdr))] = abort_header_of(tlp.hdr);
    return tlp;
  endfunction

  // path 0: the port is contained when the requests arrive; 1: the host walk aborts them;
  // 2: they time out (HOST_TIMEOUT is 0 here)
  task automatic abort_cases(int port, int path);
    bit [3:0] first_be[4] = '{4'hF, 4'hE, 4'hC, 4'h8};
    bit [3:0] last_be[4] = '{4'hF, 4'h7, 4'h3, 4'h1};
    int lengths[4] = '{2, 3, 16, 1024};
    int count = 0;
    if (path == 0) begin
      reg_write(port_reg(port, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(port, 1'b1);
    end else begin
      device_mode[port] = DEVICE_HOLD;
    end
    for (int be = 0; be < 16; be++) begin
      send_host_request(byte_enable_read(2'(port), 1, 4'(be), 4'h0, (be + path) % 4));
      count++;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        int variant = (i + j + path) % 4;
        send_host_request(byte_enable_read(2'(port), lengths[(i + j) % 4], first_be[i], last_be[j], variant));
        count++;
      end
    end
    send_host_request(byte_enable_read(2'(port), 1024, 4'hF, 4'hF, path));
    send_host_request(byte_enable_read(2'(port), 1024, 4'h8, 4'h1, path + 1));
    count += 2;
    if (path == 1) begin
      wait_held(count);
      reg_write(port_reg(port, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(port, 1'b1);
    end
    if (path == 2) begin
      wait_held(count);
      wait_cycles(1000);
    end
    device_held.delete();
    drain();
    if (model.hosts_open() != 0) bench_fail($sformatf("host reads to port %0d were not all answered", port));
    if (path != 2) begin
      reg_write(port_reg(port, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(port, 1'b0);
    end
    device_mode[port] = DEVICE_ANSWER;
  endtask

  // ------------------------------------------------------------------
  // 7. core_reset: rst_n alone in mid-traffic
  // Host requests wait at the devices while two core resets pass within their timeout, and the
  // same requests are then offered again. The devices answer half of the old requests once the new
  // ones are out on w_out or 200 cycles after the second reset, and the other half once the new
  // ones are out or 300 cycles before the wait after the first reset ends, which is the latest
  // answer that the block must still drop. No old answer may end a new request. Old answers carry
  // OLD_COMPLETER, so that monitor_ereq knows them.
  task automatic late_host_answers(int port, int count);
    host_rec old_requests[$];
    host_rec marked[$];
    longint first_edge;
    longint deadline;
    device_mode[port] = DEVICE_HOLD;
    for (int i = 0; i < count; i++) send_host_request(make_host_request(2'(port), (i % 2) ? HOST_CFGRD : HOST_MRD, 4));
    wait_held(count);
    old_requests = device_held;
    device_held.delete();
    wait_cycles(50);
    core_reset(20, 1'b1, 1'b1);
    first_edge = t_rst_rise + 1;
    deadline = first_edge + host_hold_edge(HOST_TIMEOUT_RESET) - 2 - 300;
    wait_cycles(100);
    core_reset(16, 1'b1, 1'b1);
    for (int i = 0; i < count; i++) send_host_request(make_host_request(2'(port), (i % 2) ? HOST_CFGRD : HOST_MRD, 4));

    // the model would match an old answer by its tag alone, so the new requests sit out its lookup
    for (int half = 0; half < 2; half++) begin
      longint due = (half == 0) ? t_rst_rise + 200 : deadline;
      while (device_held.size() < count && cycle < due) @(posedge clk);
      bench_note($sformatf("old answers go back with %0d new requests out, %0d cycles after the first reset",
                           device_held.size(), cycle - first_edge));
      foreach (model.hosts[id]) begin
        if (model.hosts[id].answer == 0 && !model.hosts[id].stale) begin
          model.hosts[id].stale = 1;
          marked.push_back(model.hosts[id]);
        end
      end
      for (int i = half * count / 2; i < (half + 1) * count / 2; i++) begin
        tlp_list cpls = device_completions(old_requests[i], DEVICE_ANSWER);
        foreach (cpls[k]) begin
          cpls[k].hdr[63:48] = OLD_COMPLETER;
          seal(cpls[k], cpls[k].hdr[15]);
          win_cpl_q.push_back(cpls[k]);
        end
      end
      wait_sent();
    end
    wait_cycles(20);
    foreach (marked[i]) marked[i].stale = 0;

    // the new requests get their own answers
    wait_host_ready();
    wait_held(count);
    device_release(port, DEVICE_ANSWER);
    device_mode[port] = DEVICE_ANSWER;
    drain();
    if (model.hosts_open() != 0) bench_fail("host requests after two core resets were not all answered");
    reg_check(port_reg(port, R_ERR_STATUS), "old answers after two core resets");
  endtask

  // HOST_TIMEOUT written at once after a core reset sets the wait
  task automatic host_hold_written(bit [31:0] value);
    core_reset(20, 1'b1, 1'b0);
    reg_write(R_HOST_TIMEOUT, value);
    send_host_request(make_host_request(0, HOST_CFGRD));
    raise_flushed_when_drained();
    wait_host_ready();
    if (host_hold_seen != host_hold_edge(value))
      bench_fail($sformatf("HOST_TIMEOUT %0h did not set the wait", value));
    wait_credit_grant();
    drain();
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit err;
    watchdog_cycles = 400000;
    start_run();

    // two core resets within the timeout of outstanding host requests
    late_host_answers(1, 4);
    $display("FIGURE host_hold_edge %0d", host_hold_seen);
    host_hold_written(32'h0000_0000);
    host_hold_written(32'h0000_0002);
    group_ok("late answers");

    // reads and completions flowing, and every input beat held across the reset
    for (int i = 0; i < 48; i++) begin
      if (i % 2 == 0) win_q.push_back(make_mrd(2'(i % 4), 32, 1'b0));
      else win_q.push_back(make_mwr(2'(i % 4), 64, 1'b1));
    end
    core_reset_held_beats(16);
    reg_write(R_HOST_TIMEOUT, 32'h0000_0000);
    raise_flushed_when_drained();
    wait_credit_grant();
    wait_host_ready();
    drain();
    check_all_registers("after held beats");
    group_ok("held beats");

    reg_write(port_reg(0, R_ERR_MASK), 32'h0000_0010);
    reg_write(R_HOST_TIMEOUT, 32'h0000_1234);

    // reads and host requests outstanding, an APB write and read in flight
    fabric_hold_all = 1'b1;
    device_mode[1] = DEVICE_HOLD;
    for (int i = 0; i < 120; i++) win_q.push_back(make_mrd(2'(i % 4), 8, 1'b0));
    for (int i = 0; i < 6; i++) send_host_request(make_host_request(1, i % 5, 2));
    for (int i = 0; i < 40; i++) win_q.push_back(make_mwr(2'(i % 4), 16, 1'b1));
    wait_held(6);
    wait_cycles(10);
    background_done = 1'b0;
    fork
      begin
        apb_access(port_reg(2, R_ERR_SEVERITY), 1'b1, 32'h7, 4'hF, data, err);
        background_done = 1'b1;
      end
    join_none
    wait_cycles(6);
    core_reset_begin();
    wait_background();
    #30;
    apb_access(port_reg(2, R_ERR_MASK), 1'b0, 32'h0, 4'h0, data, err);
    if (!err || data != 0) bench_fail($sformatf("apb: read during the core reset returned %08h pslverr %0d", data, err));
    apb_access(port_reg(3, R_ERR_MASK), 1'b1, 32'h7F, 4'hF, data, err);
    if (!err) bench_fail("apb: write during the core reset completed without pslverr");
    core_reset_end(1'b0);

    // the fabric returns the old completions before e_cpl_flushed rises, the devices answer late
    fabric_hold_all = 1'b0;
    device_release(1, DEVICE_ANSWER);
    device_mode[1] = DEVICE_ANSWER;
    raise_flushed_when_drained();
    wait_credit_grant();
    drain();
    check_all_registers("after a core reset");
    group_ok("mid traffic");

    // two core resets in a row with reads outstanding
    wait_host_ready();
    fabric_hold_all = 1'b1;
    for (int i = 0; i < 50; i++) win_q.push_back(make_mrd(2'(i % 4), 4, 1'b0));
    for (int i = 0; i < 4; i++) send_host_request(make_host_request(2'(i), HOST_MRD, 4));
    wait_sent();
    wait_cycles(40);
    background_done = 1'b0;
    fork
      begin
        // answered before the reset with the value, or cut by it with pslverr and 0
        apb_access(R_HOST_TIMEOUT, 1'b0, 32'h0, 4'h0, data, err);
        if (err ? data != 0 : data != 32'h0000_003F)
          bench_fail($sformatf("apb: read cut by a core reset returned %08h with pslverr %0d", data, err));
        $display("NOTE read across a core reset: pslverr %0d, data %08h", err, data);
        background_done = 1'b1;
      end
    join_none
    wait_cycles(8);
    core_reset(20, 1'b1, 1'b0);
    wait_background();
    wait_cycles(3);
    core_reset(16, 1'b1, 1'b0);
    fabric_hold_all = 1'b0;
    for (int i = 0; i < 10; i++) win_q.push_back(make_mwr(2'(i % 4), 4, 1'b1));
    for (int i = 0; i < 10; i++) win_q.push_back(make_mrd(2'(i % 4), 4, 1'b0));
    wait_cycles(100);
    if (credits_granted != 0) bench_fail("credits granted while e_cpl_flushed was low");
    raise_flushed_when_drained();
    wait_credit_grant();
    wait_sent();
    drain();
    check_all_registers("after two core resets");
    group_ok("twice");

    // a beat, a host request and an APB access in the first cycle after the reset ends
    win_q.push_back(make_mwr(2, 16, 1'b1));
    send_hpw(make_hpw(1, 4));
    send_host_request(make_host_request(3, HOST_CFGRD));
    core_reset_first_cycle();
    raise_flushed_when_drained();
    wait_credit_grant();
    wait_host_ready();
    drain();
    check_all_registers("after the first-cycle accesses");

    // the same with an access cut by the core reset just before
    win_q.push_back(make_mwr(0, 4, 1'b1));
    core_reset_first_cycle(1'b1);
    raise_flushed_when_drained();
    wait_credit_grant();
    drain();
    check_all_registers("after a cut access");
    group_ok("first cycle");

    // a short core reset across a software-trigger write: the write is never performed again
    // after the reset, so no port is contained afterwards
    for (int step = 0; step < 14; step++) begin
      // the write may still be performed before the reset, so the port may be contained until then
      model.sw_trigger_start(3);
      background_done = 1'b0;
      fork
        begin
          bit [31:0] cut_data;
          bit cut_err;
          apb_access(port_reg(3, R_DPC_CTRL), 1'b1, 32'h0000_0008, 4'hF, cut_data, cut_err);
          background_done = 1'b1;
        end
      join_none
      #(2.0 + 1.25 * step);
      core_reset_begin();
      #16;
      core_reset_end(1'b0);
      wait_background();
      wait_cycles(60);
      if (w_contain != 0) bench_fail($sformatf("a software trigger cut by a core reset was performed again (step %0d)", step));
      raise_flushed_when_drained();
    end
    wait_credit_grant();
    drain();
    check_all_registers("after cut triggers");
    group_ok("no repeat");

    // rst_n rises across an APB write and a read, from before their setup edge to well after it
    for (int step = 0; step <= 50; step++) begin
      apb_across_rise(-4.8 + 0.5 * step, 1'b1);
      apb_across_rise(-4.8 + 0.5 * step, 1'b0);
    end
    wait_credit_grant();
    drain();
    check_all_registers("after accesses across the reset end");
    group_ok("apb at rise");
  endtask

  // rst_n rises offset_ns after the setup edge of an access to a register at its reset value: a
  // write of 0x7F to ERR_MASK of port 0 or a read of HOST_TIMEOUT. Offsets avoid multiples of
  // 2.5 ns, so that rst_n never moves on an edge of pclk. An access that completes with pslverr
  // must have written nothing and read 0, and one without must have been performed.
  task automatic apb_across_rise(real offset_ns, bit write);
    bit [11:0] addr = write ? port_reg(0, R_ERR_MASK) : R_HOST_TIMEOUT;
    bit [31:0] value = write ? 32'h0000_007F : 32'h0000_003F;
    bit [31:0] data;
    bit [31:0] readback;
    bit err;
    bit readback_err;

    while (apb_busy) @(negedge pclk);
    core_reset_begin();
    #30;

    // the setup edge is the rising edge of pclk after the next falling one
    @(negedge pclk);
    background_done = 1'b0;
    fork
      begin
        @(negedge pclk);
        apb_access(addr, write, value, 4'hF, data, err, 1'b1);
        background_done = 1'b1;
      end
    join_none
    #(7.5 + offset_ns);
    rst_n = 1'b1;
    t_rst_rise = cycle;
    quiet_until = cycle + 1;
    core_reset_active = 1'b0;
    model.t_reset_exit = cycle;
    arm_host_hold(t_rst_rise + 1);
    wait_background();
    repeat (4) @(negedge pclk);

    apb_access(addr, 1'b0, 32'h0, 4'h0, readback, readback_err);
    check_count++;
    if (readback_err)
      bench_fail($sformatf("apb: read back of %03h failed after rst_n rose %.1f ns after the setup edge", addr,
                           offset_ns));
    else if (write && err && readback == value)
      bench_fail($sformatf("apb: write to %03h with rst_n rising %.1f ns after the setup edge completed with pslverr and was performed",
                           addr, offset_ns));
    else if (write && !err && readback != value)
      bench_fail($sformatf("apb: write to %03h with rst_n rising %.1f ns after the setup edge completed without pslverr and reads back %08h",
                           addr, offset_ns, readback));
    else if (!write && err && data != 0)
      bench_fail($sformatf("apb: read of %03h with rst_n rising %.1f ns after the setup edge returned %08h with pslverr",
                           addr, offset_ns, data));
    else if (!write && !err && data != value)
      bench_fail($sformatf("apb: read of %03h with rst_n rising %.1f ns after the setup edge returned %08h", addr,
                           offset_ns, data));
    if (write && readback == value) model.apb_write(addr, value, 4'hF);
    bench_note($sformatf("apb %s with rst_n rising %.1f ns after the setup edge: pslverr %0d, %s %08h",
                         write ? "write" : "read", offset_ns, err, write ? "reads back" : "returned",
                         write ? readback : data));
    raise_flushed_when_drained();
  endtask

  task automatic offer_held_beats(logic win_sop, logic win_eop, logic ecpl_sop, logic ecpl_eop);
    n_w_in_valid = 1'b1;
    n_w_in_sop = win_sop;
    n_w_in_eop = win_eop;
    n_e_cpl_valid = 1'b1;
    n_e_cpl_sop = ecpl_sop;
    n_e_cpl_eop = ecpl_eop;
    n_e_hreq_valid = 1'b1;
  endtask

  // rst_n falls while w_in, e_cpl and e_hreq each offer a beat and are ready for it, and the beats
  // stay on the pins until the core is out of reset. Counting the first clk edge that samples
  // rst_n low as edge 0, the core is in reset from edge 2 to the second edge that samples rst_n
  // high, and no beat may be taken at any of those edges.
  // The e_hreq slots must be empty at edge 0: two requests taken into occupied slots at edges 0
  // and 1 drop e_hreq_ready by flow control alone, and edge 2 would then prove nothing for it.
  task automatic core_reset_held_beats(int low_cycles);
    logic win_sop;
    logic win_eop;
    logic ecpl_sop;
    logic ecpl_eop;
    dpc_tlp request;
    int waited = 0;
    int hreq_idle = 0;
    int last_edge = low_cycles + 1;
    int early_taken = 0;

    // a cycle with a beat and ready on w_in and e_cpl, and e_hreq ready after a quiet spell
    while (waited < 4000) begin
      @(posedge clk);
      #0.1;
      if (n_w_in_valid && n_e_cpl_valid && w_in_ready && e_cpl_ready && e_hreq_ready && !hreq_busy
          && hreq_idle >= 32)
        break;
      hreq_idle = n_e_hreq_valid ? 0 : hreq_idle + 1;
      waited++;
    end
    if (waited >= 4000) bench_fail("held beats: no cycle with a beat and ready on every input stream");
    win_sop = n_w_in_sop;
    win_eop = n_w_in_eop;
    ecpl_sop = n_e_cpl_sop;
    ecpl_eop = n_e_cpl_eop;

    // a host request of its own on e_hreq, which the reset will take away with the rest
    request = make_host_request(2'(waited % 4), HOST_CFGRD);
    n_e_hreq_port = request.port;
    n_e_hreq_hdr = request.hdr;
    n_e_hreq_data = 32'h0;

    // the agents drop their TLPs, but the pins keep the beats
    core_reset_begin();
    offer_held_beats(win_sop, win_eop, ecpl_sop, ecpl_eop);
    drive_inputs();

    // sample each edge's handshakes just before it, then hold the beats again for the next one
    for (int edge_index = 0; edge_index <= last_edge; edge_index++) begin
      string taken = "";
      #0.2;
      if (w_in_valid && w_in_ready) taken = {taken, " w_in"};
      if (e_cpl_valid && e_cpl_ready) taken = {taken, " e_cpl"};
      if (e_hreq_valid && e_hreq_ready) taken = {taken, " e_hreq"};
      check_count++;
      if (edge_index < 2 && taken != "") early_taken++;
      if (edge_index >= 2 && taken != "")
        bench_fail($sformatf("held beats:%s taken at edge %0d after rst_n fell, with the core in reset", taken,
                             edge_index));
      @(posedge clk);
      #0.1;
      if (edge_index < last_edge) offer_held_beats(win_sop, win_eop, ecpl_sop, ecpl_eop);
      @(negedge clk);
      if (edge_index == low_cycles - 1) begin
        rst_n = 1'b1;
        t_rst_rise = cycle;
        quiet_until = cycle + 1;
        model.t_reset_exit = cycle;
        arm_host_hold(t_rst_rise + 1);
      end
    end
    core_reset_active = 1'b0;
    $display("NOTE held beats: a beat taken at %0d of edges 0 and 1, edges 2 to %0d checked", early_taken, last_edge);
  endtask

  // rst_n rises with traffic already offered and an APB access starting; with cut set, an
  // access is waiting for pready when rst_n falls
  task automatic core_reset_first_cycle(bit cut = 1'b0);
    bit [31:0] data;
    bit err;
    if (cut) begin
      background_done = 1'b0;
      fork
        begin
          bit [31:0] cut_data;
          bit cut_err;
          apb_access(port_reg(2, R_ERR_MASK), 1'b1, 32'h0000_0015, 4'hF, cut_data, cut_err);
          background_done = 1'b1;
        end
      join_none
      repeat (3) @(negedge pclk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    t_rst_fall = cycle;
    quiet_from = cycle + 6;
    e_cpl_flushed = 1'b0;
    flushed_since_reset = 1'b0;
    flush_agents();
    model.core_reset();
    track_reset();
    credits = 0;
    credits_granted = 0;
    #30;
    if (cut) wait_background();
    @(negedge pclk);
    #(2.0);
    rst_n = 1'b1;
    t_rst_rise = cycle;
    quiet_until = cycle + 1;
    core_reset_active = 1'b0;
    model.t_reset_exit = cycle;
    arm_host_hold(t_rst_rise + 1);
    plan_win();
    plan_ecpl();
    plan_ehreq();
    drive_inputs();
    background_done = 1'b0;
    fork
      begin
        apb_access(port_reg(1, R_ERR_MASK), 1'b1, 32'h0000_0022, 4'hF, data, err, 1'b1);
        if (err) bench_fail("apb: write in the first cycle after the core reset failed");
        else model.apb_write(port_reg(1, R_ERR_MASK), 32'h0000_0022, 4'hF);
        background_done = 1'b1;
      end
    join_none
    wait_background();
    reg_check(port_reg(1, R_ERR_MASK), "written in the first cycle");
  endtask

  // ------------------------------------------------------------------
  // 8. apb_reset: presetn alone, in mid-traffic and mid-access
  task automatic apb_reset_cut(bit [11:0] addr, bit write, bit [31:0] value, int delay_pclk);
    bit [31:0] data;
    bit err;
    background_done = 1'b0;
    fork
      begin
        apb_access(addr, write, value, 4'hF, data, err);
        background_done = 1'b1;
      end
    join_none
    repeat (delay_pclk) @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    wait_background();
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // presetn falls in one phase of an access and stays low for five pclk cycles, and check_pclk
  // judges apb_pready and apb_pslverr. Phase 0 is idle, 1 the setup phase, 2 the access phase after wait_pclk
  // cycles in it. A held master keeps psel and penable high through the reset, also after its
  // access completed. With early set presetn falls 0.2 ns before a rising edge of pclk.
  task automatic apb_reset_phase(int phase, int wait_pclk, bit hold, bit early, bit write);
    bit [11:0] addr = port_reg(3, R_ERR_MASK);
    bit [31:0] old_mask = {25'h0, model.err_mask[3]};
    bit [31:0] new_mask = 32'h0000_0040 | 32'(wait_pclk);
    bit completed = 1'b0;
    bit [31:0] data;
    bit err;
    bench_note($sformatf("presetn in phase %0d after %0d pclk, hold %0d, early %0d, write %0d", phase, wait_pclk, hold,
                         early, write));
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    if (phase >= 1) begin
      apb_paddr = addr;
      apb_pwrite = write;
      apb_pwdata = new_mask;
      apb_pstrb = write ? 4'hF : 4'h0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
    end
    if (phase >= 2) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      for (int k = 0; k < wait_pclk; k++) begin
        @(posedge pclk);
        if (apb_psel && apb_penable && apb_pready) completed = 1'b1;
        @(negedge pclk);
        if (completed && !hold) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    end
    if (early) #(2.3);
    presetn = 1'b0;
    if (!hold) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (4) @(negedge pclk);
    end else begin
      repeat (5) @(negedge pclk);
    end
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;

    // an access in the first cycle after the reset; a cut write is performed once or not at all
    apb_access(addr, 1'b0, 32'h0, 4'h0, data, err, 1'b1);
    check_count++;
    if (err) bench_fail("apb: read in the first cycle after presetn failed");
    else if (data != old_mask && !(write && data == new_mask))
      bench_fail($sformatf("apb: ERR_MASK %08h after presetn in phase %0d/%0d, expected %08h%s", data, phase, wait_pclk,
                           old_mask, write ? $sformatf(" or %08h", new_mask) : ""));
    else if (data != old_mask) model.apb_write(addr, data, 4'hF);
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    bit err;
    bit [31:0] old_value;
    watchdog_cycles = 120000;
    start_run();
    reg_write(port_reg(1, R_ERR_MASK), 32'h0000_0003);
    reg_write(port_reg(2, R_ERR_SEVERITY), 32'h0000_0005);
    reg_write(R_HOST_TIMEOUT, 32'h0000_0100);
    reg_write(port_reg(3, R_LOG_SEL), 32'h0000_0302);
    fabric_latency_min = 20;
    fabric_latency_max = 200;
    ereq_ready_mode = READY_RANDOM;
    ereq_ready_pct = 70;
    for (int i = 0; i < 300; i++) begin
      win_q.push_back(make_mwr(2'(i % 4), 1 + i % 40, 1'b1));
      if (i % 3 == 0) win_q.push_back(make_mrd(2'(i % 4), 1 + i % 30, 1'b0));
      if (i % 20 == 0) win_q.push_back(with_errors(make_mwr(2'(i % 4), 4, 1'b1), 1'b1, 1'b0));
      if (i % 10 == 0) send_hpw(make_hpw(2'(i % 4), 4));
      if (i % 15 == 0) send_host_request(make_host_request(2'(i % 4), i % 5, 2));
    end

    // a write cut by the reset, then a read in the first cycle after it
    for (int k = 0; k < 4; k++) begin
      bit [11:0] addr = port_reg(k, R_ERR_MASK);
      bit [31:0] old_mask = {25'h0, model.err_mask[k]};
      bit [31:0] new_mask = 32'h0000_0040 | 32'(k);
      apb_reset_cut(addr, 1'b1, new_mask, 1 + k);
      apb_access(addr, 1'b0, 32'h0, 4'h0, data, err, 1'b1);
      if (err) bench_fail("apb: read in the first cycle after presetn failed");
      else if (data != old_mask && data != new_mask)
        bench_fail($sformatf("apb: ERR_MASK %08h after a cut write, expected %08h or %08h", data, old_mask, new_mask));
      else if (data == new_mask) model.apb_write(addr, new_mask, 4'hF);
      wait_cycles(20);
    end
    group_ok("cut write");

    // a read cut by the reset, a write in the first cycle after it
    apb_reset_cut(R_HOST_TIMEOUT, 1'b0, 32'h0, 2);
    apb_access(R_HOST_TIMEOUT, 1'b1, 32'h0000_0180, 4'hF, data, err, 1'b1);
    if (err) bench_fail("apb: write in the first cycle after presetn failed");
    else model.apb_write(R_HOST_TIMEOUT, 32'h0000_0180, 4'hF);
    reg_check(R_HOST_TIMEOUT, "written after presetn");
    group_ok("cut read");

    // presetn held long in mid-traffic leaves the core as it was
    @(negedge pclk);
    presetn = 1'b0;
    wait_cycles(400);
    @(negedge pclk);
    presetn = 1'b1;
    wait_sent();
    ereq_ready_mode = READY_ON;
    drain();
    check_all_registers("after APB resets");
    group_ok("core kept");

    // presetn in every phase of an access: idle, setup, waiting in pready, completing, completed
    // with the master holding psel and penable
    for (int early = 0; early < 2; early++) begin
      apb_reset_phase(0, 0, 1'b0, early, 1'b0);
      apb_reset_phase(1, 0, 1'b0, early, 1'b0);
      apb_reset_phase(1, 0, 1'b1, early, 1'b1);
    end
    for (int wait_pclk = 0; wait_pclk <= 11; wait_pclk++) begin
      apb_reset_phase(2, wait_pclk, 1'b0, 1'b0, 1'b0);
      apb_reset_phase(2, wait_pclk, 1'b1, 1'b1, 1'b0);
      apb_reset_phase(2, wait_pclk, 1'b1, 1'b0, 1'b0);
      apb_reset_phase(2, wait_pclk, 1'b0, wait_pclk % 2, 1'b1);
    end
    check_all_registers("after reset phases");
    group_ok("reset phases");
  endtask

  // ------------------------------------------------------------------
  // 9. regs: reset values, access types, lanes, unmapped addresses, the log
  task automatic test_regs();
    bit [31:0] data;
    bit err;
    bit [11:0] unmapped[$];
    watchdog_cycles = 120000;
    start_run();
    check_all_registers("after reset");
    group_ok("reset values");

    // read/write fields of every port and the globals
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_ERR_MASK), 32'hFFFF_FFFF);
      reg_write(port_reg(p, R_ERR_SEVERITY), 32'hFFFF_FFFF);
      reg_write(port_reg(p, R_DPC_CTRL), 32'hFFFF_FFF7);
      reg_write(port_reg(p, R_LOG_SEL), 32'hFFFF_FFFF);
    end
    check_all_registers("all ones");
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_ERR_MASK), 32'h0000_0055 ^ 32'(p));
      reg_write(port_reg(p, R_ERR_SEVERITY), 32'(p));
      reg_write(port_reg(p, R_DPC_CTRL), 32'(p) << 1);
      reg_write(port_reg(p, R_LOG_SEL), 32'h0000_0500 | 32'(p * 9));
    end
    reg_write(R_CTRL, 32'hFFFF_FFFF);
    reg_write(R_HOST_TIMEOUT, 32'hFFFF_FFFF);
    check_all_registers("patterns");
    reg_write(R_CTRL, 32'h0000_0000);
    reg_write(R_HOST_TIMEOUT, 32'h0000_0000);
    check_all_registers("zeros");

    // transfers back to back, psel held between them
    apb_burst();

    // read-only registers ignore writes
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_DPC_MARK), 32'hFFFF_FFFF);
      reg_write(port_reg(p, R_LOG_DATA), 32'hFFFF_FFFF);
      reg_write(port_reg(p, R_SEQ), 32'hFFFF_FFFF);
    end
    reg_write(R_TRACKER_USE, 32'hFFFF_FFFF);
    reg_write(R_HOST_USE, 32'hFFFF_FFFF);

    // byte lanes
    reg_write(R_HOST_TIMEOUT, 32'hA5C3_3C5A, 4'b0001);
    reg_check(R_HOST_TIMEOUT, "lane 0");
    reg_write(R_HOST_TIMEOUT, 32'h1234_5678, 4'b0010);
    reg_check(R_HOST_TIMEOUT, "lane 1");
    reg_write(R_HOST_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    reg_check(R_HOST_TIMEOUT, "lanes 2 and 3");
    reg_write(port_reg(2, R_LOG_SEL), 32'h0000_073F, 4'b0010);
    reg_check(port_reg(2, R_LOG_SEL), "lane 1");
    reg_write(port_reg(2, R_LOG_SEL), 32'h0000_0011, 4'b0001);
    reg_check(port_reg(2, R_LOG_SEL), "lane 0");
    reg_write(port_reg(1, R_ERR_MASK), 32'h0000_007F, 4'b1110);
    reg_check(port_reg(1, R_ERR_MASK), "lanes 1 to 3");
    reg_write(port_reg(3, R_DPC_CTRL), 32'h0000_000F, 4'b0000);
    reg_check(port_reg(3, R_DPC_CTRL), "no lanes");
    reg_write(R_CTRL, 32'h0000_0009);
    reg_write(R_HOST_TIMEOUT, 32'h0000_003F);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_ERR_MASK), 32'h0);
      reg_write(port_reg(p, R_ERR_SEVERITY), 32'h1);
      reg_write(port_reg(p, R_DPC_CTRL), 32'h0);
    end
    group_ok("access");

    // unmapped addresses
    unmapped = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h068, 12'h0E8, 12'h0FC, 12'h100, 12'h140, 12'h1FC, 12'h214,
                 12'h218, 12'h280, 12'h3FC, 12'h400, 12'h800, 12'hFFC, 12'h002, 12'h201};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0);
      if (!apb_last_err) bench_fail($sformatf("apb: write to %03h completed without pslverr", unmapped[i]));
      reg_check(unmapped[i], "unmapped");
    end
    check_all_registers("after unmapped writes");
    group_ok("unmapped");

    // status bits: set by errors, cleared by writing one, events win over a clear in the same cycle
    for (int p = 0; p < 4; p++) begin
      win_q.push_back(with_errors(make_mwr(2'(p), 4, 1'b1), 1'b1, 1'b0));
      win_q.push_back(make_msg(2'(p), 8'h30, 3'b000));
      win_q.push_back(make_mwr(2'(p), 512, 1'b0));
    end
    send_ecpl(make_hpw(0, 4));
    begin
      read_rec stale = new();
      stale.tag = 10'h155;
      send_ecpl(custom_cpl(stale, 1, 4, 7'h0, 3'b000));
      stale = new();
    end
    begin
      dpc_tlp bad = make_hpw(1, 1);
      bad.hdr[28:24] = 5'b00100;
      send_ecpl(bad);
    end
    drain();
    check_all_registers("status set");
    for (int p = 0; p < 4; p++) reg_write(port_reg(p, R_ERR_STATUS), 32'h0000_0002 << p);
    reg_write(R_GLOBAL_STATUS, 32'h0000_0002);
    check_all_registers("status partly cleared");
    for (int i = 0; i < 120; i++) begin
      dpc_tlp tlp = with_errors(make_mwr(2, 1, 1'b0), 1'b1, 1'b0);
      tlp.gap = 1;
      win_q.push_back(tlp);
    end
    wait_cycles(60);
    reg_write(port_reg(2, R_ERR_STATUS), 32'h0000_0002);
    wait_sent();
    drain();
    reg_check(port_reg(2, R_ERR_STATUS), "set during a clear");
    group_ok("status");

    // the log fills, overflows and clears
    for (int i = 0; i < 66; i++) win_q.push_back(with_errors(make_mwr(0, 1, 1'b0), 1'b1, 1'b0));
    wait_sent();
    drain();
    reg_check(port_reg(0, R_LOG_STATUS), "overflow");
    log_check(0, 63);
    log_check(0, 0, 8'h81);
    for (int record = 1; record < 63; record++) log_check(0, record, 8'h80);
    reg_write(port_reg(0, R_LOG_STATUS), 32'h8000_0000, 4'b0111);
    reg_check(port_reg(0, R_LOG_STATUS), "clear without its lane");
    reg_write(port_reg(0, R_LOG_STATUS), 32'h8000_0000);
    reg_check(port_reg(0, R_LOG_STATUS), "cleared");
    send_and_wait(with_errors(make_mwr(0, 2, 1'b1), 1'b0, 1'b1));
    drain();
    check_log(0);

    // the other logs fill and overflow too; the records held stay as written
    for (int p = 1; p < 4; p++) begin
      int room = LOG_RECORDS - model.logs[p].items.size();
      for (int i = 0; i < room + 2; i++) win_q.push_back(with_errors(make_mwr(2'(p), 1, 1'b0), 1'b1, 1'b0));
    end
    wait_sent();
    drain();
    for (int p = 1; p < 4; p++) begin
      reg_check(port_reg(p, R_LOG_STATUS), "overflow");
      log_check(p, 0, 8'h81);
      log_check(p, LOG_RECORDS - 1, 8'h81);
      reg_write(port_reg(p, R_LOG_STATUS), 32'h8000_0000);
      reg_check(port_reg(p, R_LOG_STATUS), "cleared");
    end
    group_ok("log");

    // record writes racing reads of LOG_DATA on the same log
    send_and_wait(with_errors(make_mwr(1, 1, 1'b0), 1'b1, 1'b0));
    drain();
    log_check(1, 0, 8'hFF);
    for (int i = 0; i < 60; i++) win_q.push_back(with_errors(make_mwr(1, 1, 1'b0), 1'b1, 1'b0));
    for (int k = 0; k < 12; k++) begin
      bit [31:0] mask;
      bit [31:0] value;
      reg_write(port_reg(1, R_LOG_SEL), {21'h0, 3'(k % 8), 2'b00, 6'h00});
      reg_read(port_reg(1, R_LOG_DATA), data, err);
      value = model.log_word(1, 0, k % 8, mask);
      if (err || ((data ^ value) & mask) != 0)
        bench_fail($sformatf("log: record 0 word %0d read %08h while records were written, expected %08h", k % 8, data, value));
    end
    wait_sent();
    drain();
    check_log(1, 8'h81);

    // LOG_DATA reads taken in the middle of a long run of record writes. The read waits for the
    // whole run, so read data that arrives early can only be the previous access's.
    for (int p = 0; p < 4; p++) begin
      int word;
      int start;
      int waited;
      bit [31:0] mask;
      bit [31:0] value;
      word = 7;
      waited = 0;
      reg_write(port_reg(p, R_LOG_STATUS), 32'h8000_0000);
      send_and_wait(with_errors(make_mwr(2'(p), 1, 1'b0), 1'b1, 1'b0));
      drain();
      for (int w = 7; w >= 0; w--) begin
        value = model.log_word(2'(p), 0, w, mask);
        if ((value & mask) != 0) begin
          word = w;
          break;
        end
      end
      reg_write(port_reg(p, R_LOG_SEL), {21'h0, 3'(word), 2'b00, 6'h00});
      for (int i = 0; i < 60; i++) win_q.push_back(with_errors(make_mwr(2'(p), 1, 1'b0), 1'b1, 1'b0));
      start = win_tlps;
      while (win_tlps < start + 4 + 6 * p && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      reg_read(port_reg(p, R_LOG_DATA), data, err);
      value = model.log_word(2'(p), 0, word, mask);
      check_count++;
      if (err || ((data ^ value) & mask) != 0)
        bench_fail($sformatf("log: port %0d record 0 word %0d read %08h during a run of record writes, expected %08h",
                             p, word, data, value));
      wait_sent();
      drain();
      reg_check(port_reg(p, R_LOG_STATUS), "after a run of record writes");
    end
    group_ok("log under load");

    // use counters
    fabric_hold_all = 1'b1;
    device_mode[3] = DEVICE_HOLD;
    for (int i = 0; i < 37; i++) win_q.push_back(make_mrd(2'(i % 4), 2, 1'b0));
    for (int i = 0; i < 5; i++) send_host_request(make_host_request(3, HOST_CFGRD));
    wait_sent();
    wait_held(5);
    wait_cycles(40);
    reg_check(R_TRACKER_USE, "reads held");
    reg_check(R_HOST_USE, "requests held");
    fabric_hold_all = 1'b0;
    device_release(3, DEVICE_ANSWER);
    device_mode[3] = DEVICE_ANSWER;
    drain();
    check_all_registers("at the end");
    group_ok("counters");
  endtask

  // ------------------------------------------------------------------
  // 10. prefix: every prefix at full rate, ECRC over prefixed TLPs from the zlib vectors
  bit [31:0] vectors[0:4095];

  task automatic test_prefix();
    int count;
    watchdog_cycles = 40000;
    for (int i = 0; i < 4096; i++) vectors[i] = 32'h0;
    $readmemh("tests/cases/ecrc_vectors.hex", vectors);
    start_run(1'b0);

    // prefixed TLPs back to back, some without a prefix, some with a prefix field that is not one
    for (int i = 0; i < 400; i++) begin
      dpc_tlp tlp;
      case (i % 6)
        0, 1, 2: tlp = make_mwr(2'(i % 4), 4, 1'b0);
        3: tlp = make_mwr(2'(i % 4), 64, 1'b0);
        4: tlp = make_mrd(2'(i % 4), 16, 1'b0);
        default: tlp = make_msg(2'(i % 4), 8'h7E, 3'b010);
      endcase
      if (i % 7 != 6) tlp.prefix = {3'b100, 29'($urandom())};
      else tlp.prefix = {3'($urandom_range(0, 3)), 29'($urandom())};
      seal(tlp, i % 2 == 0);
      win_q.push_back(tlp);
    end
    wait_sent();
    drain();
    group_ok("full rate");

    // the same under backpressure, so that the prefix store fills
    ereq_ready_mode = READY_RANDOM;
    ereq_ready_pct = 25;
    for (int i = 0; i < 200; i++) begin
      dpc_tlp tlp = make_mwr(2'(i % 4), 1 + (i % 3) * 16, 1'b0);
      tlp.prefix = {3'b100, 29'($urandom())};
      seal(tlp, 1'b1);
      win_q.push_back(tlp);
    end
    wait_sent();
    ereq_ready_mode = READY_ON;
    drain();
    group_ok("backpressure");

    // vectors from zlib: the model's digest must agree, then the block's verdict
    count = int'(vectors[0]);
    if (count == 0 || count > 50) bench_fail($sformatf("tests/cases/ecrc_vectors.hex holds %0d vectors", count));
    for (int v = 0; v < count && v < 50; v++) begin
      int base = 1 + 72 * v;
      dpc_tlp tlp = new_tlp(2'(v % 4));
      bit good = vectors[base][1];
      tlp.prefix = vectors[base][0] ? vectors[base + 1] : 32'h0;
      tlp.hdr = {vectors[base + 5], vectors[base + 4], vectors[base + 3], vectors[base + 2]};
      tlp.ecrc = vectors[base + 6];
      for (int i = 0; i < hdr_payload_dwords(tlp.hdr); i++) tlp.payload.push_back(vectors[base + 7 + i]);
      tlp.beats = hdr_beats(tlp.hdr);
      if ((tlp.digest() == tlp.ecrc) != good)
        bench_fail($sformatf("vector %0d: model digest %08h, file %08h marked %s", v, tlp.digest(), tlp.ecrc,
                             good ? "good" : "bad"));
      win_q.push_back(tlp);
    end
    wait_sent();
    drain();
    check_all_registers("after the vectors");
    for (int p = 0; p < 4; p++) check_log(p);
    group_ok("ecrc vectors");
  endtask

  // ------------------------------------------------------------------
  // 11, 12. random traffic, backpressure, errors, containment and release against the model
  int random_cycles = 12000;

  function automatic dpc_tlp random_tlp(bit [1:0] port);
    dpc_tlp tlp;
    int pick = $urandom_range(0, 99);
    if (pick < 45) tlp = make_mwr(port, $urandom_range(0, 3) == 0 ? $urandom_range(1, 64) : $urandom_range(1, 16),
                                  $urandom_range(0, 1), $urandom_range(0, 1));
    else if (pick < 80) tlp = make_mrd(port, $urandom_range(1, 128), $urandom_range(0, 1), $urandom_range(0, 1));
    else if (pick < 90) tlp = make_msg(port, 8'h7E, 3'b010, $urandom_range(0, 1) ? 0 : $urandom_range(1, 8));
    else tlp = make_mwr(port, $urandom_range(1, 4), 1'b1);
    if ($urandom_range(0, 3) == 0) begin
      tlp.prefix = {3'b100, 29'($urandom())};
      seal(tlp, tlp.hdr[15]);
    end
    // errors now and then
    case ($urandom_range(0, 199))
      0, 1: tlp = with_errors(tlp, 1'b1, 1'b0);
      2, 3: tlp = with_errors(tlp, 1'b0, 1'b1);
      4: begin
        tlp.hdr[28:24] = 5'b00100;
        tlp.hdr[15] = 1'b0;
      end
      5: if (hdr_has_data(tlp.hdr)) begin
        tlp.beats = tlp.beats + 1;
        tlp.hdr[15] = 1'b0;
      end
      6: tlp = make_msg(port, 8'h30, 3'b000);
      7: tlp = make_msg(port, $urandom_range(0, 1) ? 8'h31 : 8'h33, 3'b000);
      default: ;
    endcase
    return tlp;
  endfunction

  task automatic random_settings();
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, R_ERR_MASK), $urandom_range(0, 3) == 0 ? 32'($urandom_range(0, 127)) : 32'h0);
      reg_write(port_reg(p, R_ERR_SEVERITY), 32'($urandom_range(0, 7)));
      reg_write(port_reg(p, R_DPC_CTRL), 32'($urandom_range(0, 7)));
    end
  endtask

  // every contained port goes quiet and is released
  task automatic release_all();
    for (int p = 0; p < 4; p++) begin
      int waited = 0;
      while (model.pstate[p] == PORT_RISING && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (model.pstate[p] != PORT_IDLE) begin
        win_port_hold[p] = 1'b1;
        wait_cycles(20);
        if (model.pstate[p] == PORT_CONTAINED) reg_write(port_reg(p, R_DPC_STATUS), 32'h0000_0001);
        wait_contain(p, 1'b0, 20000);
      end
      win_port_hold[p] = 1'b0;
    end
  endtask

  task automatic test_random();
    longint stop;
    longint next_check;
    longint contained_at[4];
    watchdog_cycles = 120000;
    void'($urandom(seed));
    start_run();
    reg_write(R_HOST_TIMEOUT, 32'h0000_000F);
    random_settings();
    for (int p = 0; p < 4; p++) contained_at[p] = 0;
    fabric_split = 16;
    device_split = 8;
    stop = cycle + random_cycles;
    next_check = cycle + random_cycles / 3;
    while (cycle < stop) begin
      @(negedge clk);
      // traffic, none for a port whose link is down
      if (win_q.size() < 6 && $urandom_range(0, 99) < 70) begin
        bit [1:0] port = 2'($urandom());
        if (!win_port_hold[port]) win_q.push_back(random_tlp(port));
      end
      if (hpw_q.size() < 3 && $urandom_range(0, 99) < 8) send_hpw(make_hpw(2'($urandom()), $urandom_range(1, 32)));
      if (hreq_q.size() < 3 && $urandom_range(0, 99) < 5)
        send_host_request(make_host_request(2'($urandom()), $urandom_range(0, 4), $urandom_range(1, 48)));
      if ($urandom_range(0, 1999) == 0) reg_write(port_reg($urandom_range(0, 3), R_DPC_CTRL), 32'h0000_000A);
      if ($urandom_range(0, 499) == 0) begin
        ereq_ready_mode = READY_RANDOM;
        ereq_ready_pct = $urandom_range(30, 100);
        wout_ready_mode = READY_RANDOM;
        wout_ready_pct = $urandom_range(30, 100);
        escpl_ready_mode = READY_RANDOM;
        escpl_ready_pct = $urandom_range(20, 100);
        fabric_latency_min = $urandom_range(2, 50);
        fabric_latency_max = fabric_latency_min + $urandom_range(0, 300);
      end
      // a contained port goes quiet, then software releases it
      for (int p = 0; p < 4; p++) begin
        if (w_contain[p] && contained_at[p] == 0) begin
          contained_at[p] = cycle;
          win_port_hold[p] = 1'b1;
        end
        if (contained_at[p] != 0 && cycle > contained_at[p] + 300 && model.pstate[p] == PORT_CONTAINED) begin
          reg_write(port_reg(p, R_DPC_STATUS), 32'h0000_0001);
        end
        if (!w_contain[p] && contained_at[p] != 0 && model.pstate[p] == PORT_IDLE) begin
          contained_at[p] = 0;
          win_port_hold[p] = 1'b0;
        end
      end
      // checkpoint: drain, compare every register, clear and go on
      if (cycle > next_check) begin
        next_check = cycle + random_cycles / 3;
        ereq_ready_mode = READY_ON;
        wout_ready_mode = READY_ON;
        escpl_ready_mode = READY_ON;
        release_all();
        for (int p = 0; p < 4; p++) contained_at[p] = 0;
        drain(30000, 1'b0);
        check_all_registers("at a checkpoint");
        for (int p = 0; p < 4; p++) if (model.logs[p].items.size() > 0) log_check(p, model.logs[p].items.size() - 1);
        for (int p = 0; p < 4; p++) begin
          reg_write(port_reg(p, R_ERR_STATUS), 32'h0000_007F);
          reg_write(port_reg(p, R_LOG_STATUS), 32'h8000_0000);
        end
        reg_write(R_GLOBAL_STATUS, 32'h3);
        random_settings();
        group_ok("checkpoint");
      end
    end
    ereq_ready_mode = READY_ON;
    wout_ready_mode = READY_ON;
    escpl_ready_mode = READY_ON;
    release_all();
    drain(40000);
    check_all_registers("at the end");
    group_ok("random");
  endtask

  // ------------------------------------------------------------------
  // 13. surplus: completions that no host request may take
  // A device sends one completion more than its request's Byte Count, or answers a request after
  // its completer abort. While the other entries are free a host tag comes back only after 128
  // requests, so until then such a completion misses and sets error bit 3. At the 128th it is
  // taken as the answer to the request that then holds the tag, the window the interface states.
  localparam int ABORT_NONE = 0;
  localparam int ABORT_TIMEOUT = 1;
  localparam int ABORT_WALK = 2;
  localparam int TAG_WINDOW = 128;

  typedef host_rec host_list[$];

  host_list stream;
  int surplus_made = 0;
  string surplus_name[int];

  function automatic host_rec back(int count);
    return stream[stream.size() - count];
  endfunction

  // the oldest request of the port that its device holds
  task automatic take_held(bit [1:0] port, output host_rec rec);
    int waited = 0;
    rec = null;
    while (rec == null && waited < 4000) begin
      for (int i = 0; i < device_held.size(); i++) begin
        if (device_held[i].port == port) begin
          rec = device_held[i];
          device_held.delete(i);
          break;
        end
      end
      if (rec == null) begin
        @(posedge clk);
        waited++;
      end
    end
    if (rec == null) begin
      bench_fail($sformatf("no host request reached the device of port %0d", port));
      finish_run();
    end
  endtask

  task automatic wait_answer(host_rec rec, int limit);
    int waited = 0;
    while (rec.answer == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rec.answer == 0)
      bench_fail($sformatf("host request %0d (tag %03h) not answered within %0d cycles", rec.id, rec.host_tag, limit));
  endtask

  // The surplus is the last completion of an answered request again. A request that was aborted
  // or lost in a core reset gets its whole answer late instead. Both carry SURPLUS_COMPLETER and
  // a payload of their own: 5E, the number of the extra, the completion and the dword.
  function automatic tlp_list extra_completions(host_rec rec, bit whole);
    tlp_list cpls = device_completions(rec, DEVICE_ANSWER);
    if (!whole) begin
      dpc_tlp last = cpls[cpls.size() - 1];
      cpls.delete();
      cpls.push_back(last);
    end
    surplus_made++;
    for (int n = 0; n < cpls.size(); n++) begin
      cpls[n].hdr[63:48] = SURPLUS_COMPLETER;
      for (int i = 0; i < cpls[n].payload.size(); i++) cpls[n].payload[i] = {8'h5E, 12'(surplus_made), 4'(n), 8'(i)};
      seal(cpls[n], cpls[n].hdr[15]);
    end
    return cpls;
  endfunction

  // error bit 3 of the port, read and cleared
  task automatic check_unexpected(bit [1:0] port, string what);
    bit [31:0] data;
    bit err;
    reg_read(port_reg(port, R_ERR_STATUS), data, err);
    check_count++;
    if (err) bench_fail($sformatf("apb: ERR_STATUS of port %0d read with pslverr after %s", port, what));
    else if (!data[ERR_UNEXPECTED])
      bench_fail($sformatf("port %0d ERR_STATUS %08h after %s: unexpected completion bit not set", port, data, what));
    if (data[ERR_UNEXPECTED]) reg_write(port_reg(port, R_ERR_STATUS), 32'h0000_0008);
  endtask

  // One host read of the stream, held at its device until the completions of the step are
  // queued on w_in: the extras first, then the read's own answer, and with tail the read's own
  // surplus right behind its last completion, so that its lookup follows the free by one cycle.
  // The extra at taken, if any, is the documented outcome that answers the read.
  task automatic stream_step(bit [1:0] port, int length, host_list extras, int taken = -1, bit tail = 1'b0,
                             int abort_by = ABORT_NONE);
    host_rec rec;
    tlp_list own;
    int numbers[$];
    int own_seen = 0;
    bit taken_seen = 1'b0;
    string what;

    // anything since the last step was not asked for
    foreach (answers_seen[i])
      bench_fail($sformatf("e_req: completion for host tag %03h between steps", cpl_tag(answers_seen[i].hdr)));
    foreach (aborts_seen[i])
      bench_fail($sformatf("e_scpl: abort for host tag %03h between steps", cpl_tag(aborts_seen[i])));
    answers_seen.delete();
    aborts_seen.delete();

    send_host_request(make_host_request(port, HOST_MRD, length));
    take_held(port, rec);
    stream.push_back(rec);
    what = $sformatf("request %0d of the stream (host tag %03h, entry %0d)", stream.size() - 1, rec.host_tag,
                     rec.dut_tag[5:0]);

    // aborts end the read here, and a later step brings its answer
    if (abort_by == ABORT_TIMEOUT) wait_answer(rec, 4000);
    if (abort_by == ABORT_WALK) begin
      reg_write(port_reg(port, R_DPC_CTRL), 32'h0000_0008);
      wait_contain(port, 1'b1);
      wait_answer(rec, 2000);
      reg_write(port_reg(port, R_DPC_STATUS), 32'h0000_0001);
      wait_contain(port, 1'b0);
    end

    // completions on w_in, in this order
    foreach (extras[n]) begin
      bit whole = extras[n].answer != 1;
      tlp_list cpls = extra_completions(extras[n], whole);
      string kind = "surplus";
      int position = -1;
      if (whole) kind = "late answer";
      foreach (stream[i]) if (stream[i] == extras[n]) position = i;
      if (position >= 0)
        surplus_name[surplus_made] = $sformatf("the %s of request %0d, %0d requests back", kind, position,
                                               stream.size() - 1 - position);
      else
        surplus_name[surplus_made] = $sformatf("the %s of host request %0d from before the core reset", kind,
                                               extras[n].id);
      numbers.push_back(surplus_made);
      foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
    end
    if (abort_by == ABORT_NONE) begin
      own = device_completions(rec, DEVICE_ANSWER);
      foreach (own[k]) win_cpl_q.push_back(own[k]);
      if (tail) begin
        tlp_list cpls = extra_completions(rec, 1'b0);
        surplus_name[surplus_made] = "its own surplus, right behind its last completion";
        foreach (cpls[k]) win_cpl_q.push_back(cpls[k]);
      end
      wait_answer(rec, 2000);
    end
    drain(4000);

    // ended exactly once
    if (abort_by != ABORT_NONE) begin
      if (rec.answer != 2) bench_fail($sformatf("%s was not ended by a completer abort", what));
      if (aborts_seen.size() != 1 || cpl_tag(aborts_seen[0]) != rec.host_tag)
        bench_fail($sformatf("%s: %0d completer aborts on e_scpl, expected one", what, aborts_seen.size()));
    end else begin
      if (rec.answer != 1) bench_fail($sformatf("%s was not ended by a completion", what));
      if (aborts_seen.size() != 0)
        bench_fail($sformatf("%s: completer abort for host tag %03h", what, cpl_tag(aborts_seen[0])));
    end

    // every completion that left e_req
    foreach (answers_seen[i]) begin
      dpc_tlp obs = answers_seen[i];
      if (obs.hdr[63:48] == SURPLUS_COMPLETER) begin
        int number = int'(obs.payload[0][23:12]);
        string name = surplus_name.exists(number) ? surplus_name[number] : "an extra completion";
        if (taken >= 0 && number == numbers[taken] && cpl_tag(obs.hdr) == rec.host_tag && !taken_seen) begin
          taken_seen = 1'b1;
        end else begin
          bench_fail($sformatf("e_req: %s left as the answer to host tag %03h, during %s", name, cpl_tag(obs.hdr), what));
        end
      end else if (taken >= 0 || own_seen >= own.size()) begin
        bench_fail($sformatf("e_req: %s got a completion of its own, none expected", what));
      end else begin
        if (cpl_tag(obs.hdr) != rec.host_tag || payload_diff(own[own_seen], obs, hdr_length(own[own_seen].hdr)) >= 0)
          bench_fail($sformatf("e_req: %s got completion %0d with host tag %03h and payload %08h, expected its own",
                               what, own_seen, cpl_tag(obs.hdr), obs.payload[0]));
        own_seen++;
      end
    end
    answers_seen.delete();
    aborts_seen.delete();
    if (taken >= 0 && !taken_seen)
      bench_fail($sformatf("e_req: %s was not answered by %s, the documented outcome", what,
                           surplus_name[numbers[taken]]));
    if (taken < 0 && abort_by == ABORT_NONE && own_seen != own.size())
      bench_fail($sformatf("e_req: %s got %0d of its %0d completions", what, own_seen, own.size()));

    if (extras.size() > 0 || tail || taken >= 0) check_unexpected(port, what);
  endtask

  // Tags of the stream as forwarded on w_out. With every other entry free, each read takes the
  // next entry above the last one, and a tag comes back after exactly 128 reads.
  function automatic void check_stream_tags(string what, bit from_reset);
    int order_faults = 0;
    int early = 0;
    int late = 0;
    string first_order = "";
    string first_early = "";
    string first_late = "";
    check_count++;
    if (from_reset && stream.size() > 0 && stream[0].dut_tag[5:0] != 0)
      bench_fail($sformatf("%s: the first host entry after the core reset is %0d, expected 0", what,
                           stream[0].dut_tag[5:0]));
    for (int j = 1; j < stream.size(); j++) begin
      bit [5:0] next = stream[j - 1].dut_tag[5:0] + 6'd1;
      if (stream[j].dut_tag[5:0] != next) begin
        if (order_faults == 0)
          first_order = $sformatf("entry %0d after entry %0d at request %0d", stream[j].dut_tag[5:0],
                                  stream[j - 1].dut_tag[5:0], j);
        order_faults++;
      end
      for (int i = (j >= TAG_WINDOW) ? j - TAG_WINDOW + 1 : 0; i < j; i++) begin
        if (stream[i].dut_tag == stream[j].dut_tag) begin
          if (early == 0)
            first_early = $sformatf("tag %02h of request %0d again at request %0d", stream[j].dut_tag, i, j);
          early++;
        end
      end
      if (j >= TAG_WINDOW && stream[j].dut_tag != stream[j - TAG_WINDOW].dut_tag) begin
        if (late == 0)
          first_late = $sformatf("tag %02h at request %0d, %02h at request %0d", stream[j - TAG_WINDOW].dut_tag,
                                 j - TAG_WINDOW, stream[j].dut_tag, j);
        late++;
      end
    end
    if (order_faults > 0)
      bench_fail($sformatf("%s: %0d reads did not take the next entry above the last one, first %s", what,
                           order_faults, first_order));
    if (early > 0)
      bench_fail($sformatf("%s: a host tag came back within %0d reads %0d times, first %s", what, TAG_WINDOW, early,
                           first_early));
    if (late > 0)
      bench_fail($sformatf("%s: %0d reads did not get the host tag of the read %0d before, first %s", what, late,
                           TAG_WINDOW, first_late));
  endfunction

  // One call of stream_step serves all four parts, because Verilator copies a task into every
  // place that calls it and the bench's build time grows with each copy.
  task automatic test_surplus();
    host_list extras;
    host_list earlier;
    host_rec held;
    int sweep[11] = '{1, 2, 3, 4, 5, 63, 64, 65, 126, 127, 128};
    bit [1:0] ports[4] = '{2'd1, 2'd3, 2'd2, 2'd2};
    int lengths[4] = '{1, 1, 16, 16};
    int steps[4] = '{3, 11 + TAG_WINDOW, 131, 0};
    string names[4] = '{"freed entry", "window", "split", "core reset"};
    watchdog_cycles = 150000;

    // Entries time out 1,536 to 2,304 cycles after they are taken, well after part a lets its
    // 63 entries go and soon enough for the timeout abort of part c.
    start_run(1'b0);
    reg_write(R_HOST_TIMEOUT, 32'h0000_0002);
    wait_host_ready();
    answer_watch = 1'b1;
    for (int p = 0; p < 4; p++) device_mode[p] = DEVICE_HOLD;

    for (int part = 0; part < 4; part++) begin
      // a. port 0 holds 63 entries, so the second read of port 1 takes the entry the first freed
      if (part == 0) begin
        for (int i = 0; i < HOST_ENTRIES - 1; i++) send_host_request(make_host_request(0, HOST_CFGRD));
        wait_held(HOST_ENTRIES - 1);
        if (device_held[0].dut_tag[5:0] != 0)
          bench_fail($sformatf("the first host entry after the core reset is %0d, expected 0",
                               device_held[0].dut_tag[5:0]));
      end

      // c. reads of 16 dwords in four completions
      if (part == 2) device_split = 4;

      // across a core reset: the last read of part c, and one that its device still holds
      if (part == 3) begin
        earlier.push_back(back(1));
        send_host_request(make_host_request(ports[part], HOST_MRD, lengths[part]));
        take_held(ports[part], held);
        earlier.push_back(held);
        wait_cycles(20);
        core_reset(20, 1'b1, 1'b0);
        reg_write(R_HOST_TIMEOUT, 32'h0000_0002);
        raise_flushed_when_drained();
        wait_credit_grant();
        wait_host_ready();
        foreach (earlier[n]) if (earlier[n].dut_tag[5:0] + 3 > steps[part]) steps[part] = earlier[n].dut_tag[5:0] + 3;
      end

      stream.delete();
      for (int j = 0; j < steps[part]; j++) begin
        int taken = -1;
        bit tail = 1'b0;
        int abort_by = ABORT_NONE;
        extras.delete();
        case (part)
          // With one entry free the tag is back after two reads, and the surplus answers the third.
          0: if (j > 0) begin
            extras.push_back(back(j));
            if (j == 2) taken = 0;
          end

          // b. one read at a time on port 3, a surplus of read n arriving sweep[n] reads later
          1: for (int n = 0; n < 11; n++) begin
            if (n + sweep[n] == j) begin
              if (sweep[n] == TAG_WINDOW) taken = extras.size();
              extras.push_back(stream[n]);
            end
          end

          // an abort by timeout at read 7 and by the host walk at read 10, both inside the
          // window of reads 0 and 1
          2: case (j)
            1: extras.push_back(back(1));
            4: extras.push_back(back(2));
            5: tail = 1'b1;
            7: abort_by = ABORT_TIMEOUT;
            8, 11: begin
              extras.push_back(back(1));
              extras.push_back(back(2));
              tail = 1'b1;
            end
            10: abort_by = ABORT_WALK;
            84: extras.push_back(back(64));
            86: extras.push_back(back(65));
            90: extras.push_back(back(63));
            127: begin
              extras.push_back(back(127));
              tail = 1'b1;
            end
            129: begin
              extras.push_back(back(128));
              taken = 0;
            end
            default: ;
          endcase

          // the earlier reads' completions come when a new read holds their entry
          default: begin
            foreach (earlier[n]) if (earlier[n].dut_tag[5:0] == j) extras.push_back(earlier[n]);
            if (j == 2) extras.push_back(back(2));
          end
        endcase
        stream_step(ports[part], lengths[part], extras, taken, tail, abort_by);
      end

      if (part == 0) begin
        if (stream[1].dut_tag[5:0] != stream[0].dut_tag[5:0])
          bench_fail($sformatf("the second read took entry %0d, not the freed entry %0d", stream[1].dut_tag[5:0],
                               stream[0].dut_tag[5:0]));
        else if (stream[1].dut_tag == stream[0].dut_tag)
          bench_fail($sformatf("the second read took the freed entry %0d with the old host tag %02h",
                               stream[1].dut_tag[5:0], stream[1].dut_tag));
        device_release(0, DEVICE_ANSWER);
        drain();
        answers_seen.delete();
      end else begin
        check_stream_tags(names[part], part == 3);
      end
      reg_check(port_reg(ports[part], R_ERR_STATUS), names[part]);
      group_ok(names[part]);
    end

    for (int p = 0; p < 4; p++) device_mode[p] = DEVICE_ANSWER;
    device_split = 0;
    answer_watch = 1'b0;
    drain();
    if (model.hosts_open() != 0) bench_fail($sformatf("%0d host requests left open", model.hosts_open()));
    check_all_registers("at the end");
    group_ok("registers");
  endtask

  // ------------------------------------------------------------------
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "contain": test_contain();
      "release": test_release();
      "tracker": test_tracker();
      "host": test_host();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "regs": test_regs();
      "prefix": test_prefix();
      "random": test_random();
      "surplus": test_surplus();
      default: bench_fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  endtask
