Release 1.1: host-table change and three mends, laid out from the RTL
=====================================================================

Release 1.1 holds the host-table change of ``runs/eco1.rst`` (the entry generation toggles at
every free, the free list searches upward from its last candidate) and mends three faults that
simulation of that release showed. This record gives the cause and fix of each, the runs that
fail before the fix, and the layout run. The RTL, model and bench of release 1.1 now stand in
``rtl/``, ``model/`` and ``tb/``, and ``signoff/waterbuck_dpc_eco1.toml`` names them.

Faults and fixes
----------------

**A host request sent after its completer abort.** The host table aborted an entry at the third
tick after its allocation whatever had become of its request, and the tracker's ``w_out`` path
sent a request that held an entry whatever had become of the entry. With ``w_out_ready`` low, a
CfgWr0 that had taken an entry (offered on ``w_out``, or waiting behind a 63-beat host MWr) was
aborted on ``e_scpl`` and then sent. The device performs a request that the host was told had
failed, and its answer then sets error bit 3 against a device that did nothing wrong. Now the
tracker reports each host request that leaves the block (its transfer on ``w_out``, or its drop
from the input slots when its port is contained) with its entry index, and the host table keeps a
``left`` bit per entry. Ages advance, and timeouts and walks abort, only for entries whose bit is
set. The timeout therefore runs from the request's transfer, which is also the timeout that the
neighbour rule gives devices.

**A buffered device answer taken as a later request's answer.** A timeout freed its entry
without regard to completions of the port that had been accepted on ``w_in`` and had not yet
reached the host lookup (the host walk waits for those, the timeout did not). Held in the buffer
by ``e_req_ready``, a CplD sent in time reached its lookup after the entry had been handed out
twice more, matched the one-bit generation of the request holding it then, and left on
``e_req`` as that request's answer. Now an aborted entry is held: the free list treats it as in
use, and so does ``e_hreq_ready``. In the cycle after the abort the entry's port starts a count
in the gate (``fenced``), loaded with the port's buffered TLPs and counted down as they pass the
gate, and the port's held entries are let go once it is out. The buffered answer then misses at
its lookup, is dropped and sets error bit 3. Waiting for the count rather than for an empty
buffer keeps a port with steady traffic from holding its entries for good.

**The APB answer changing under its capture.** The answer register (``ack_rdata``,
``ack_error``) was reset through its clock gate by the core reset, while the APB side could still
be taking it on its synchronized acknowledge. The register now has no reset and loads only with
the next answer, which the four-phase handshake keeps behind the APB side's capture, so the
crossing's qualified-data declaration holds. An access answered just before a core reset now
completes with its answer, or with ``apb_pslverr`` and read data 0 when the APB side already sees
the core in reset.

The synthesized clock-gate enable of the held bits first took the abort commit, which comes from
the gate's lookup decision late in the cycle (-85 ps at the tree stage of a trial run). It now
opens on the registered abort candidate.

Runs that fail before the fixes
-------------------------------

``tests/apb_answer`` (``make apb_answer``, Icarus) sweeps a core reset over 41 reads of
``HOST_TIMEOUT`` and fails on any change of the answer bits while the APB side's synchronized
acknowledge is high, or between the acknowledge's rise and the request's fall. On the RTL of
e7b4c71 it fails, and on the mended RTL it passes:

.. code-block:: text

   e7b4c71:  FAIL write and read 18: answer steady while ack_sync high (1 changes)
               1989.346 ns: answer 00000d3af -> 100000000 while ack_sync = 1 (ack 0, req 1)
             131 passed, 36 failed
   215f758:  read 18: rst_n falls 18.2 ns after setup, core reset while ack_sync high, got 0000d3af pslverr 0
             167 passed, 0 failed

The bench (``model/dpc_model.sv``, ``tb/``) now times host entries from their transfer on
``w_out``, treats a possibly held entry as in use, and has a host tracker of its own in every run
that follows each request from ``e_hreq`` to ``w_out``, ``e_scpl`` and ``e_req``. Three cases
were added to ``+test=host`` (a CfgWr0 on a stalled ``w_out``, the same behind a 63-beat host
MWr, and a CplD held in the buffer by ``e_req_ready`` while its request times out and 130 more
requests follow). With sign-off's bench (``--only design,bench``) on the RTL of e7b4c71 the run
``test=host`` fails and the other eleven pass; on 215f758 all twelve pass (13.1 s of run time in
all, about an hour to build):

.. code-block:: text

   BENCH FAIL [cycle 83751] w_out: host request 318 (port 2, tag 13d) sent 22 cycles after its completer abort left e_scpl
   BENCH FAIL [cycle 85465] w_out: host request 319 (port 2, tag 13e) sent 85 cycles after its completer abort left e_scpl
   BENCH FAIL [cycle 87865] held entry: request 385 took host tag 80 while the answer of its aborted request waited in the buffer
   BENCH FAIL [cycle 87973] e_req: host request 385 (port 0, tag 180) got a completion that the device sent for host request 320 (port 0, tag 13f), taken on w_in 761 cycles before that request's completer abort
   BENCH FAIL (10 failures)

On the old RTL the request of the third case got A's tag 66 requests after A, not 128, because
with the table full the free list hands out the first entry an abort frees. On the new RTL the
cases printed: sent at edge 1,562 and aborted 746 cycles later; sent at edge 1,625 and aborted
683 cycles later; no request took A's tag, ``e_hreq_ready`` stayed low after 63 requests while
every entry was held, and A's answer was dropped with error bit 3 of port 0. The tracker's
"ended exactly once" check cannot fail on the old RTL in these cases; it was seen to fail on a
bench copy that counted each abort twice, and on one that ignored aborts. The APB read cut by a
core reset in ``core_reset`` got ``apb_pslverr`` on both RTLs, so the bench does not reach the
window in which the core answered just before the reset; ``tests/apb_answer`` covers it.

Coverage and mutants were run in the full sign-off below: 99.28% of lines and 98.98% of branches,
and 27 of 30 mutants caught with 3 survivors.

Layout run
----------

Release 1.1 was laid out as a new run from the RTL, with release 1.0's flow unchanged
(``make views`` on a clone of 215f758, 8 threads, 09:19 to 12:27). The ECO of ``runs/eco1.rst``
was not carried on: its route left corner and end-of-line spacing faults between rerouted and
held wires that its repair did not clear, and the mends touch the tracker's ``w_out`` path, the
gate and the register core as well.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - synthesis
     -
     -
     - 57,476 cells with 19 macros (release 1.0: 55,382)
   * - placement
     - +31.0 ps
     - +12.2 ps
     - 628 s
   * - clock tree and repair
     - +20.0 ps
     - +10.0 ps
     - flops 269.5 to 312.5 ps (estimates), 6,021 hold buffers (4.2%), SLVT 11.6%, 484 s
   * - global route and repair
     - +19.7 ps
     - +9.3 ps
     - flops 279.9 to 338.0 ps on global-route parasitics, no overflow, 766 s
   * - detailed route
     - -27.7 ps
     - -0.5 ps
     - extracted; 31,685 markers in the first pass, 0 at the end; 7,681 s, 34.4 GB
   * - threshold-voltage ECO
     - +0.6 ps
     - +0.8 ps
     - 116 cells to SLVT for setup, 16 slow-net drivers to SLVT, 1 cell to RVT for hold; 639 s

The flop clock arrivals of the final views are 247.4 to 304.8 ps at SS (mean 268.4 ps).

Sign-off and own checks
-----------------------

The full sign-off, ``signoff run signoff/waterbuck_dpc_eco1.toml --record --out
build/signoff/full``, ran at commit a175e47 on the build of this run (its flow inputs are those of
215f758, and ``rebuilt`` compared the views, 5 of 5) from 16:18 to 18:30 (8,861 s). Commit bb6b1bb
records its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 3838 s
   PASS  lvs          7 of 7 items passed, 3956 s
   PASS  bench        16 of 16 items passed, 4294 s
   PASS  coverage     3 of 3 items passed, 4473 s
   PASS  slack        36 of 36 items passed, 4693 s
   PASS  drc          3 of 3 items passed, 5740 s
   PASS  routing      6 of 6 items passed, 6368 s
   PASS  clocks       16 of 16 items passed, 6545 s
   PASS  mutants      2 of 2 items passed, 6560 s
   PASS  gatesim      24 of 24 items passed, 7654 s
   PASS  ir           2 of 2 items passed, 8861 s
   SIGNOFF PASS waterbuck_dpc_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS  0.000831 ns, u_pwb.u_desc.head[14]$_DFF_P_/QN to u_tracker.u_host.u_gen.q[50]$_SDFF_PN0_/D
   hold/func/FF   0.000948 ns, e_req_ready to u_pwb.g_data_sram[7].u_sram.u_macro/ren_in
   drop/VDD       1.166 % (at most 1.8), 8.16 mV at u_pwb.g_data_sram[5].u_sram.u_macro
   drop/VSS       1.3259 % (at most 1.8), 9.28 mV at u_pwb.g_data_sram[1].u_sram.u_macro
   lines          99.276 % (at least 90), 960 of 967 covered
   branches       98.98 % (at least 90), 485 of 490 covered
   all            90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control        100 % (at least 70), 20 of 20 caught

The other checks passed too: lock, rebuilt, size, structure, design, crossings, equiv, grid,
rtl, parasitics, electrical, corners, macros, exceptions, constrained, sdc, power and goals. The
drop limit of 1.8% of the 0.70 V that the check takes is 12.6 mV, 2% of the SS supply, so VDD's
8.16 mV is 1.30% and VSS's 9.28 mV is 1.47% of 0.63 V. Three mutants survived:

.. code-block:: text

   survivor 12 (all): rtl/dpc_pwb_gate.v:184: 'unblocked == 8'd0' stuck at 1, in the logic of u_pwb.u_gate.pwb_hwalk_ok
   survivor 18 (all): rtl/dpc_trk_free_list.v:57: u_tracker.u_host.u_free.cand_index[1] stuck at 1 in 'ENTRY_INDEX > cand_index'
   survivor 31 (all): rtl/dpc_trk_host_table.v:92: u_tracker.u_host.entry_port[100] stuck at 0 as the condition of 'unhold[entry_port[2*entry +: 2]]'

``flow/ir_drop.tcl`` on this run's routed database (``IR_DB``, the SRAM loads and OpenROAD's
default activity for the cells, the same feed points) reported VDD 10.56 mV (1.68% of 0.63 V) and
VSS 10.49 mV (1.67%). Its activity is not the workload's, so sign-off's figures are the ones the
targets table gives.

The bump check (``make bumps``: the feed points equal ``signoff/waterbuck_dpc.bumps.toml``),
``make scan_test`` (32 of 32: flush and load of every chain) and ``make measure`` passed on this
build, before the full sign-off:

.. code-block:: text

   PASS clk insertion at most 350 ps: 329.7 ps at u_tracker.u_host.u_age.q[51]$_SDFFE_PP0P_/CLK
   PASS clk flop skew at most 80 ps: 63.1 ps
   PASS pclk insertion at most 350 ps: 134.1 ps
   utilization 54.4%: cells 10499 um2, taps 160 um2, macros 10391 um2, core 38708 um2
   cells 71923: LVT 23829, RVT 39774, SLVT 8320
   PASS hold buffers under 10% of cell area: 4.45%
   PASS SLVT at most 35% of cells: 11.6%

Setup and hold are met by under 1 ps: +0.6 ps and +0.8 ps in the flow's report, +0.83 ps and
+0.95 ps in sign-off's, against +0.3 ps and +5.4 ps in release 1.0's closing run. The worst hold
path runs from the ``e_req_ready`` port into an SRAM's read enable, so it depends on the input
budget of that port as well as on the layout.

Release run
-----------

``signoff run signoff/waterbuck_dpc_eco1.toml --release --out build/signoff/release`` ran at
commit bb6b1bb (which adds the record above and changes no flow input) on the same build, from
18:33 to 20:58, with the bench of a175e47:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 4587 s
   PASS  mutants      2 of 2 items passed, 7017 s
   PASS  gatesim      24 of 24 items passed, 8652 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS waterbuck_dpc_eco1: 30 passed; not applicable: frozen, antenna, levels, faults

