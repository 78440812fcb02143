First integrated bench runs
===========================

The bench was written from the interface page, apart from the RTL, and first met the integrated
RTL through ``signoff run --only bench`` (runs bench_try and bench_try2). Every run failed at its
first ``e_req`` TLP::

    fail run/test=workload: BENCH FAIL [cycle 572] e_req: expected port 0 hdr
    200000c0000000a0010000ff20149040 ..., got port 0 hdr 200000c0000000a0010000ff20141040

The difference is TD (header bit 15). The interface had been changed to clear TD on ``e_req``,
because the block consumes the digest and ``e_req`` has no digest field, and the model still
kept it. The model was brought in line with the interface.

With that fixed, three runs failed on the RTL build of the tracker:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure
     - Cause
     - Fix
   * - host, random seed 2
     - completer abort with Lower Address ``...6370...``, expected ``...6371...``
     - the host table stored header bits [6:0] as the address, so the PH bits stood in for
       Address[1:0]
     - Address[1:0] from the lowest set bit of First DW BE, 0 for I/O and configuration requests
   * - random seed 2, random start state
     - a host request to port 0 sent on ``w_out`` in the cycle of port 0's release
     - containment was judged only when the request's slot was picked
     - one flop per host slot remembers that its port was contained while it waited
   * - release
     - port 1 released while its TLPs were still buffered
     - the run assumed that four stalled one-beat TLPs of port 0 keep port 1's TLPs in the
       buffer, but four one-beat TLPs fit between the gate and ``e_req``
     - the run was rewritten so that it does not depend on the egress depth, which the interface
       now leaves open

The model also lost track of a host entry's generation when the block aborted a request that it
had never forwarded (random seed 1 with a random start state), and was corrected.

After the fixes, at commit be5f99a (run bench_now) every run passes::

    PASS  bench        16 of 16 items passed, 665 s
    figures: bench_inbound_beats_per_1000_cycles=1000 bench_outbound_beats_per_1000_cycles=1000
    bench_writes_256b_per_1000_cycles=250 bench_write_latency_cycles=8 bench_cycles=6646

Most of the 665 s is the C++ compile of the bench, whose main module is one 11 MB file.

Mutants
-------

The first mutant run at the same commit (run mutants_now, 783 s with 12 cores) caught 28 of 30
mutants over all modules and 18 of 20 in control logic, against bars of 26 and 14. Four survived
and each needs a better test, not a change of design:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Likely gap in the bench, read from the mutated line and not yet confirmed by a run
   * - ``dpc_pwb_gate.v:169``, ``unblocked == 0`` stuck at 1 in ``pwb_hwalk_ok``
     - no run makes the host walk start early enough to abort a request whose completion is still
       in the buffer below the mark (design review S5)
   * - ``dpc_trk_read_bank.v:76``, ``decode_high[10]`` stuck at 1 in the walk's mark mask
     - no run contains a port while bank 0 holds entries of another port in rows 80 to 87
   * - ``dpc_hdr_log.v:103``, ``clear | !full`` stuck at 1
     - no run writes a record into a full log and then reads the oldest record back
   * - ``dpc_reg_core.v:138``, ``ack`` cleared instead of set
     - no run checks that an APB access after a core reset completes without ``pslverr``
       before the handshake has returned to idle

Second bench round (run func_s6)
--------------------------------

The bench gained runs of the cases behind the read-bank and register survivors, and the model
follows the contract's host-answer rule. On the RTL with the copied ``w_out`` select flops, the
run ``signoff run --only bench,coverage,mutants -j 8`` (run func_s6) gave::

    PASS  bench        16 of 16 items passed, 1198 s
    PASS  coverage     3 of 3 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 2283 s
            note: survivor 12 (all): rtl/dpc_pwb_gate.v:169: 'unblocked == 8'd0' stuck at 1, in the logic of u_pwb.u_gate.pwb_hwalk_ok
            note: survivor 100 (control): rtl/dpc_hdr_log.v:103: 'clear | !full' stuck at 1, in the logic of u_log.write

Lines are 99.0% covered (919 of 928) and branches 98.7% (457 of 463). The mutants give 29 of 30
over all modules and 19 of 20 in control logic. The read-bank and register survivors are now
caught. Two survive and still need a better test:

- ``dpc_pwb_gate.v:169`` only makes an abort come a cycle earlier in a case where the completion
  is dropped anyway, so no run tells the two apart yet.
- ``dpc_hdr_log.v:103`` is masked in every run so far. The run that fills the log does not read
  the oldest record back after the full write.

A weakness found while the contract was brought up to date: when a split host answer meets an
entry timeout, the abort can leave ``e_scpl`` while an earlier completion still waits for
``e_req_ready``. The model expects the completions first, so a run that holds ``e_req_ready`` low
at that moment would fail although the RTL keeps the contract. No run does so yet.

