Release 1.3, second layout: routed slew, and the lookup pulse in the gate-level runs
=====================================================================================

The release run of ``release_1_3`` failed ``electrical`` (``runs/release_1_3.rst``), and a full
sign-off of the same commit also failed ``gatesim`` on ``test=host``, on both netlists, from
seed 1 and from the all-ones start:

.. code-block:: text

   gatesim:synth/test=host: fails from seed1, ones: BENCH FAIL [cycle 104791] ras pulse of
     severity 1 missing for an error at cycle 104670
   electrical:slew/func/SS: 3 pins over; worst output2915/A 0.331 ns (at most 0.32)
   electrical:capacitance/func/SS: 1 pins over; worst _58797_/Y 23.19 fF (at most 23.04)

This record gives the cause of each, the fixes, and the run ``release_1_3b`` that followed.

Lookup pulse in the gate-level runs
-----------------------------------

We rebuilt the bench with only ``test=host`` and the gate-level simulation's settings
(Verilator, ``--x-initial unique``, ``+verilator+rand+reset+2``) on the RTL and on the
synthesized netlist of the same commit. The netlist run from seed 1 failed as reported, in the
group "answer across timeout". The RTL run from seed 1 passed, because its random start gives
other initial values (for example the reset generation of the host tags) and so a different
sequence of events. The fault is in the bench, not in the design.

In that group ``w_in`` is held full by posted writes of 64 dwords, and request A's CplD is queued
behind them. A times out, and once ``e_req`` runs at full rate the CplD is taken on ``w_in`` and
misses at its lookup, which sets error bit 3 and pulses ``ras_err_nonfatal``. The lookup comes at
the gate, after every TLP that entered the buffer before the CplD. The buffer holds 128 data
beats, so the pulse can come more than 120 cycles after the CplD's last beat even with
``e_req_ready`` high. The reference model allowed a lookup pulse 120 cycles from that beat, less
the cycles in which ``e_req`` stalled. In the failing run the pulse came after 122 cycles.

The model now also leaves out the cycles in which ``e_req`` carries a beat of a TLP that entered
the buffer before the completion. With the verbose log, every lookup pulse of the trimmed runs
then comes at most 7 cycles after the completion once those cycles are left out:

.. code-block:: text

   [cycle 103803] lookup pulse 119 cycles after its completion, 0 of them stalled and 120 carrying TLPs ahead
   [cycle 92400] lookup pulse 1428 cycles after its completion, 1336 of them stalled and 93 carrying TLPs ahead

.. list-table::
   :header-rows: 1

   * - Trimmed ``test=host`` run
     - Before
     - After
   * - synthesized netlist, seed 1
     - 2 failures
     - pass
   * - synthesized netlist, seeds 2 and 3, all ones
     - not run
     - pass
   * - RTL, seeds 1 to 6, all ones, no random start
     - pass
     - pass

With the allowance cut from 120 to 5 cycles, the trimmed RTL run fails ("ras pulse of severity 1
missing for an error at cycle 63153"), so the check still judges the pulse. The interface
specification now says when the lookup comes.

Routed slew and load
--------------------

The global-route repair now keeps loads 20% below each driver's capacitance limit, and runs a
second time after timing repair, since timing repair sizes and buffers without the margins. In
the new run the capacitance misses are gone, but detailed routing still took two pins behind
``place14872`` (BUFx3 at SLVT, net ``net14871``) to 328.0 ps at SS after the ECO. That net runs
157 um from y 189.5 um down to two buffers at y 33 um, with 39.0 fF and 3.2 kOhm extracted, and
the global-route estimate gave its loads 172 ps, so no margin at that stage would have caught it.

The ECO now takes every net still over 95% of the slew limit once its driver is at SLVT, and
replaces an SLVT buffer driver by the largest SLVT buffer that fits the free sites beside it, so
that no other cell moves. In ``release_1_3b`` it resized three drivers:

.. code-block:: text

   eco: net net14871 over 304 ps, driver place14872 from BUFx3_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL
   eco: net net11810 over 304 ps, driver place11811 from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
   eco: net net15062 over 304 ps, driver place15063 from BUFx2_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL

The ECO's detailed route then stopped on a pin far from the edits (DRT-1231 on the scan enable of
``u_tracker.g_cpl_slot[1].u_slot.q[291]``). The ECO destroys that net's wire and routes again,
and the second route ran over the whole design from the guides (33,676 markers after its first
pass). Its wires, and so its timing, can differ from the extraction that the ECO's swaps were
chosen on, so a new stage (``flow/10_retime.tcl``) extracts the ECO's database and repeats the
setup, hold and slew swaps on it. The swap rounds are shared by both (``flow/eco_swaps.tcl``).

The run
-------

``release_1_3b`` is ``make views FLOW_THREADS=12`` of commit 5462242 in an empty build, from 07:14
to 09:49 (2 hours 35 minutes). Placement, clock tree and global route came out as in
``release_1_3`` (+20.0 ps setup at SS after the clock tree; +17.8 ps at SS and +9.7 ps hold at FF
after global route). The second design repair of global route found one slew violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
     - Result
   * - detailed route
     - 2,898 s, 36.2 GB
     - 0 markers; setup -42.6 ps at SS, hold +4.5 ps at FF
   * - ECO (swaps, resize, ECO route)
     - 3,760 s, 43.7 GB
     - 203 cells to SLVT for setup, 10 slow-net drivers to SLVT, 3 drivers resized; route of the
       whole design, 0 markers; setup +5.1 ps at SS, hold +4.5 ps at FF on the ECO's extraction
   * - retiming
     - 339 s, 6.2 GB
     - on a fresh extraction: setup +10.3 ps at SS, hold +28.5 ps at SS and +4.7 ps at FF; no
       swap for setup or hold, 1 slow-net driver to SLVT
   * - finish and views
     - 43 s and 7 minutes
     - LEF and bump feed points unchanged; Liberty and clock summaries renewed

The ECO's route peaked at 43.7 GB of the machine's 47 GB, so nothing else of size may run beside
it. On the same build ``make scan_test`` passed 32 of 32 and ``make measure`` passed 11 of 11:

.. code-block:: text

   PASS clk insertion at most 350 ps: 313.3 ps at u_pwb.u_egress.g_entry[0].start[0]$_DFF_P_/CLK
   PASS clk flop skew at most 80 ps: 61.8 ps
   cells 72172: LVT 23785, RVT 38613, SLVT 9774
   PASS hold buffers under 10% of cell area: 4.45%
   PASS SLVT at most 35% of cells: 13.5%
   utilization 54.4%: cells 10523 um2, taps 160 um2, macros 10391 um2, core 38708 um2

The port figures of ``doc/integration.rst`` now come from ``scripts/integration_figures.py``. On
the views of ``release_1_3`` it reproduced every figure that the document then quoted. With the
clock-tree arcs of ``clk`` cut from the slow model it stops with "clk: min_clock_tree_path arc is
missing" and exit 1.

Sign-off
--------

The release run, ``signoff run signoff/waterbuck_dpc_eco1.toml -j 14 --release`` at commit 2d695f0
on the build of ``release_1_3b``, ran from 09:49 to 12:43:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6508 s
   PASS  slack        36 of 36 items passed, 6510 s
   PASS  gatesim      24 of 24 items passed, 10192 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS waterbuck_dpc_eco1: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_3``
     - ``release_1_3b``
   * - setup at SS, hold at FF
     - +6.3 ps, +4.5 ps
     - +10.3 ps, +4.7 ps
   * - worst slew at SS (limit 320 ps)
     - 331 ps, 3 pins over
     - 288 ps
   * - worst load (limit 23.04 fF)
     - 23.23 fF at TT, 1 pin over
     - 14.96 fF at FF
   * - ``gatesim``
     - ``test=host`` fails on both netlists from seed 1 and all ones
     - 24 of 24
   * - mutants, control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (18 and 94 survive)

Mutant 94 (``rtl/dpc_trk_host_table.v:350``) still survives the bench and stays open.
