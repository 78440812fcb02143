First full pass of the frozen RTL
=================================

The RTL of commit d1797b3 (11,898 flops, the ``w_out`` select flops copied) went through every
stage to GDS twice. The first pass (``route_6``) kept the tree of ``cts_6a`` and read the SDC at
global route only on placement estimates. The second (``route_6b``, flow scripts of commit
45f6b04) clusters the clock gates in groups of 12, keeps a slew margin in ``repair_design`` and
reads the SDC again on the global-route estimates. It is the run that sign-off judges
(``final_6b``, sign-off run ``full``). Both shared synthesis, placement (``place_9``) and the scan
chains.

Stages of the second pass
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Peak memory (GB)
     - Result
   * - scan chains (shared with the first pass)
     - 0.1
     - 0.4
     - 16 chains, 15 of 787 or 788 flops in ``clk`` and 80 flops in ``pclk``
   * - clock tree and repair (``cts_6b``)
     - 4.8
     - 1.9
     - setup +20.3 ps at SS, hold +9.7 ps at FF, flops 274.3 to 354.4 ps (estimates)
   * - global route and repair (``grt_6b``)
     - 19.5
     - 2.8
     - no overflow, setup +12.4 ps at SS, hold +5.0 ps at FF, no slew or capacitance violation
   * - detailed route
     - 79.2
     - 34.6
     - ten passes from 31,174 markers to 0; no antenna, no open net; 891,037 um of wire, 836,535 vias
   * - ECO (threshold-voltage swaps)
     - 2.7
     - 3.1
     - 158 cells to SLVT
   * - fill, final database, GDS
     - 0.6
     - 1.9
     - every row filled
   * - views, one session each
     - 2.4, 2.3 and 0.6
     - 2.2
     - Liberty and SPEF of each corner, then LEF, netlist and SDC

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_6`` (first pass)
     - ``route_6b``
   * - global route, setup WNS at SS (ps)
     - -41.5
     - +12.4
   * - extracted, setup WNS at SS before the ECO (ps)
     - -41.8
     - -28.0
   * - after the ECO (ps)
     - -4.0 (115 swaps)
     - +1.0 (158 swaps)
   * - extracted, hold WNS at FF before the ECO (ps)
     - -10.7
     - -5.9
   * - after the ECO (ps)
     - -5.9
     - -5.9

In the first pass the port budgets at global route counted from a register 63 ps after the
routed clock mean, because the SDC was read on placement estimates. The ``w_out_ready`` path to
the gate enables of the ``w_out`` register then showed -41.5 ps and the repair chased it, while the
hold repair saw the ``e_cpl`` input paths 38 ps easier than they were. After extraction the
worst hold miss of both passes is an ``e_cpl_data`` input into a completion slot, which is
clocked about 40 ps after the register that the budgets count from::

    0.0  189.6 v input external delay
   21.4  211.0 v e_cpl_data[77] (in)
   25.2  236.2 v input1765/Y (BUFx2_ASAP7_75t_R)
    0.3  236.6 v u_tracker.g_cpl_slot[3].u_slot.q[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

A threshold swap cannot mend it, since the only cell on the path is the port buffer, which is RVT
already. The ECO's own slack after its swaps read -417.5 ps at SS in its session. The same
database read back in a fresh session, and by the views and sign-off, gives +1.0 ps, so the
ECO's closing report is not trusted. Its timing after many swaps is not updated right.

Clock tree after routing
------------------------

``make measure`` on the final database with the extracted parasitics of the slow corner::

    clock sinks        count      min     mean      max   spread
    clk   flops        11818    266.6    320.9    375.0    108.4
    pclk  flops           80    125.0    133.0    138.2     13.2
    clk   SRAM pins       34    264.3    305.0    330.1     65.8
    FAIL clk insertion at most 350 ps: 375.0 ps at u_tracker.g_bank[3].g_used.u_bank.u_marked.q[51]$_DFF_P_/CLK
    FAIL clk flop skew at most 80 ps: 108.4 ps, u_tracker.flushed_pin$_DFF_P_/CLK to u_tracker.g_bank[3].g_used.u_bank.u_marked.q[51]$_DFF_P_/CLK
    PASS hold buffers under 10% of cell area: 8.20%
    PASS SLVT at most 35% of cells: 9.5%

Routing added about 20 ps at the late end and took 8 ps off the early end against the
estimates of ``cts_6b`` (274.3 to 354.4 ps). Eight of the 34 SRAM clock pins lie in the planned
window of 30 to 60 ps ahead of the flop mean. Utilization is 54.8%, against 51.3% placed.

Scan
----

``make scan_test`` on the final netlist flushed and loaded all 16 chains::

    chain 15: 80 flops, 0 errors at scan_out, 0 flops loaded wrong
    32 passed, 0 failed

Sign-off
--------

``signoff run signoff/waterbuck_dpc.toml -j 12 --record`` (run ``full``, 64 minutes beside a CI
run) on the final database of ``final_6b``::

    SIGNOFF FAIL waterbuck_dpc (not signed off): 24 passed; failed: gatesim, rtl, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=56952 die_area_um2=40463 core_area_um2=38708 cell_area_um2=10672 wire_length_um=8.9104e+05 power_mw=169.93 period_ns=0.909 setup_slack_ns=0.000985 hold_slack_ns=-0.005938 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +0.98 ps at SS in ``func``, +169.3 ps in ``shift``; hold -5.9 ps at FF at one endpoint,
       ``u_pwb.u_desc.g_entry[93].value[5]/SI`` from ``u_pwb.u_egress.e_req_prefix[15]``, in both
       modes, and +12.3 ps at SS
   * - ``clocks``
     - ``u_tracker.flushed_pin`` is clocked 47.0 ps before the mean of 295.9 ps (limit 45.45 ps, 1
       of 5,257 port registers), and its clock pin's slew at TT is 60.97 ps (limit 60)
   * - ``electrical``
     - 36 pins at SS, 37 at TT and 65 at FF over 0.32 ns, worst 0.336 ns at SS at
       ``u_check.in_data[434]/SE``, all on the scan enable (139 at SS in ``final_6``, before the
       slew margin)
   * - ``gatesim``
     - 36 of 48 runs pass on each netlist. All twelve runs of one random start fail (synth seed3,
       final seed2) with ``apb_pready high while presetn is low`` at cycle 15
   * - ``rtl``
     - 2,949 of 11,879 registers and one macro input do not match the RTL; ``equiv`` passes
   * - ``lvs``
     - pass after the ECO's extraction moved to a session of its own (16 M2 shapes were missing
       from the GDS before)
   * - ``ir``
     - 1.16% on VDD, 1.33% on VSS with the bump feed points, limit 2%
   * - ``power``
     - 169.9 mW at TT on the workload run, 142.4 mW of it in the SRAM macros
   * - ``routing``, ``drc``, ``grid``, ``macros``, ``placement``
     - pass; 0 router violations, 0 opens, 0 shorts, 0 deck violations
   * - ``equiv``, ``structure``, ``crossings``, ``sdc``, ``constrained``, ``exceptions``
     - pass
   * - ``bench``, ``coverage``, ``mutants``, ``goals``
     - pass; lines 99.0%, branches 98.7%, mutants 29 of 30 and 19 of 20

The ``gatesim`` failure is a fault of the RTL against the contract. From a random start
``apb_pready`` begins high, and its synchronous reset takes effect only at the third ``pclk``
edge with ``presetn`` low (two synchronizer stages, then the flop). The RTL runs start from zero
and never show it. The ``rtl`` failure is not understood yet. The two netlists agree
(``equiv``), the bench passes on both from the other starts, and the points that sign-off lists
(``points.txt``) start in the ECRC stage of the check pipeline and in the completion-slot flags.

Every failed item stands in ``signoff/pending`` with its figure.
