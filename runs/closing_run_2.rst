Second closing run
==================

The second closing run (``closing2`` in the run table) is one ``make signoff`` in a fresh clone of main
with ``build/`` linked to an empty folder, 8 threads, started at 14:02 on commit 5d79f77. No stage
was run by hand. Two earlier starts on the same day were stopped:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Ended
     - Why
   * - first
     - 7094956
     - at the end of global route, 25 minutes in
     - the stage's new flop-arrival report had a Tcl error after the database was written
       (fixed in 47bc1aa)
   * - second
     - 47bc1aa
     - during detailed routing, 61 minutes in
     - its global-route stage showed ``clknet_3_0_0_clk_root`` with 643 ps of slew at its far
       loads, so the run could not meet the clock limits; the tree stage then got the split of
       wide tree nets (ac0840d, ``runs/clock_tree.rst``)

Both were deterministic up to where they stopped: the second start's stages up to global route
repeat the first's figures exactly, and the closing run's tree and global-route stages repeat
``pilot_b``'s.

The whole run took 11,809 s; detailed routing 4,342 s and 34.0 GB. The checkout was
fast-forwarded twice. At 15:54, as the bump step began, it went to df5d0c5, which adds the views
that this run's views stage had just written, and documents. At 17:17, after the run, it went to
5387106, the pending list without the rows that nothing fails under, for the release run. Every
flow input (``rtl/``, ``tb/``, ``flow/``, ``constraints/``, ``scripts/``, ``Makefile``) was the
same at 5d79f77 and at the end.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - +34.4
     - +12.2
     - 67,383 cells; 1,034 + 128 + 16 scan-enable buffers
   * - clock tree
     - +20.6
     - +9.0
     - flops 254.8 to 308.8 ps (estimates); 957 gate copies, 47 buffer copies on wide tree nets,
       70 pads; 7,151 hold buffers (5.1% of cell area)
   * - global route
     - +21.2
     - +3.8
     - flops 263.9 to 344.8 ps on global-route parasitics; 467 more hold buffers, no overflow
   * - detailed route, extracted
     - -20.8
     - +1.7
     - 31,289 markers in the first pass, 0 after the fifth; flops 250.1 to 327.8 ps
   * - ECO
     - +8.7
     - +1.7
     - 70 cells to SLVT for setup, 11 slow-net drivers to SLVT, no delay cell

Sign-off
--------

::

    SIGNOFF FAIL waterbuck_dpc (not signed off): 25 passed; failed: gatesim, clocks, electrical; open: rtl
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row waterbuck_dpc:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed
    FAIL  clocks       fail pending/port_skew/func/*/clk: nothing fails under the pending row waterbuck_dpc:clocks:port_skew/func/*/clk: remove the row
    FAIL  gatesim      fail pending/*: nothing fails under the pending row waterbuck_dpc:gatesim: remove the row
          rtl          fail registers: 1 of 11923 registers' next states differ from the RTL: u_regs.req_strb [open]

The three failures are the pending rows of the first closing run, under which nothing fails any
more: every slew, capacitance and port-skew item, and every gate-level run from every start,
passes. The rows were removed in 5387106, and the release run below judges the same database
with the new list. ``rtl`` stays open on one register. Bit 2 of ``u_regs.u_slave.req_strb`` is
never read by the register core, so sign-off's reading of the RTL removes it, while synthesis
keeps it and the scan chain joins its output. The synthesized netlist alone passed ``rtl`` in
run ``synth_nordff``, and why the final netlist's register differs is not yet shown.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, SS, ``func`` / ``shift``
     - +8.7 ps (``u_log.read_word[2]`` to ``log_rd_data[9]``) / +127.6 ps
   * - hold, FF, ``func`` / ``shift``
     - +1.4 ps (``e_cpl_hdr[125]`` into a completion slot) / +1.4 ps
   * - setup and hold, TT, ``func``
     - +118.3 ps / +16.4 ps
   * - port registers of ``clk`` about the mean, SS / TT / FF
     - 41.1 / 36.1 / 34.2 ps (at most 45.45), 5,264 registers
   * - clock-pin slew at TT
     - 41.5 ps (at most 60)
   * - IR drop, VDD / VSS
     - 1.164% (8.15 mV) / 1.326% (9.28 mV), at most 2%
   * - power at TT, workload
     - 171.7 mW, of which 142.7 mW in the macros' own Liberty
   * - cells, area
     - 55,236 synthesized (11,938 registers), 71,125 placed; 10,270 um2 of cells, 53.8%
   * - bench, coverage, mutants
     - 16 of 16; 99.25% of lines and 98.95% of branches; 100% of mutants, 100% in control

The SRAM paths all meet timing (the worst of each kind from sign-off's timing facts): setup
+41.8 ps into an SRAM (``e_req_ready`` to ``ren_in``) and +8.8 ps out of one
(``u_tracker.g_bank[3]`` read to ``g_out_select[4].head_copy[0]``) at SS, hold +4.8 ps into an
SRAM (``u_pwb.data_write[2]`` to ``g_data_sram[7]`` ``waddr_in``) and +112.6 ps out of one at FF.

``make scan_test``: 32 of 32 (every chain flushed and loaded, 16 chains of 789 to 790 flops and
one of 94). ``make measure`` on the final database with the views' SS parasitics::

    clk   flops        11844    250.1    281.0    327.8     77.7
    pclk  flops           94    109.5    116.9    122.5     13.0
    clk   SRAM pins       34    224.6    281.0    324.2     99.6
    PASS clk insertion at most 350 ps: 327.8 ps at u_tracker.g_bank[1].g_used.u_bank.u_marked.q[55]$_DFF_P_/CLK
    PASS clk flop skew at most 80 ps: 77.7 ps, u_tracker.g_bank[3].g_used.u_bank.walk_row[2]$_SDFFE_PP0P_/CLK to u_tracker.g_bank[1].g_used.u_bank.u_marked.q[55]$_DFF_P_/CLK
    cells 71125: LVT 23603, RVT 39435, SLVT 8087
    PASS hold buffers under 10% of cell area: 5.41%
    PASS SLVT at most 35% of cells: 11.4%

The late end no longer sits behind one net: the latest flops are the marked bits of tracker bank
1, on a split copy of a net above the leaves, and the skew of 77.7 ps is within 2.3 ps of the
limit. Against the first closing run (``runs/closing_run_1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First closing run
     - Second closing run
   * - clk flops at SS, extracted
     - 261.2 to 404.7 ps (143.5)
     - 250.1 to 327.8 ps (77.7)
   * - worst clock-pin slew
     - 0.372 ns at SS (6 pins over 0.32 ns)
     - 41.5 ps at TT at the flops, no pin over the limit
   * - port registers over 45.45 ps
     - 244 of 5,259
     - 0 of 5,264 (41.1 ps at most)
   * - setup SS / hold FF
     - +7.3 / +0.8 ps
     - +8.7 / +1.4 ps
   * - hold buffers, SLVT
     - 6.86%, 12.3%
     - 5.41%, 11.4%


Release run
-----------

``signoff run signoff/waterbuck_dpc.toml --release`` on the same database, with the pending list of
5387106, started at 17:17 and took 4,900 s or so::

    FAIL  rtl          fail registers: 1 of 11923 registers' next states differ from the RTL: u_regs.req_strb
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL waterbuck_dpc (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

With the stale rows gone, every check but ``rtl`` passes, and the release bars count the open
``rtl`` item as a failure.
