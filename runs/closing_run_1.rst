First closing run
=================

The first closing run (``closing`` in the run table) was one ``make signoff`` in a fresh clone of
main with ``build/`` linked to an empty folder, 8 threads, started at 06:08 on commit f61a52c. No stage was run by hand. The
checkout was fast-forwarded twice while it ran, each time to a commit that changes no input of a
stage that had not yet started or had already run:

.. list-table::
   :header-rows: 1

   * - When
     - To
     - Files changed
   * - 07:12, during detailed routing
     - bbd71ed
     - ``tb/dpc_tb_tests.svh`` (the case for mutant 105) and ``scripts/cell_shares.tcl``
       (starting utilization reported, not judged); both are read only by the sign-off and
       measurement steps at the end
   * - 08:19, as the bump step began
     - da3048e
     - ``views/`` (the LEF and both Liberty views that this run's views stage had just written),
       and ``README.md``
   * - 09:27, after the run
     - 6cf6b9e
     - ``signoff/waterbuck_dpc.toml`` (allowed findings), for a run of ``structure`` alone

Every flow input (``rtl/``, ``flow/``, ``constraints/``, ``Makefile``) was the same at f61a52c and
at the end. The whole run took 11,830 s; detailed routing 4,422 s and 34.1 GB.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - +32.4
     - +12.3
     - 65,471 cells, 50.8%; 1,033 + 128 + 16 scan-enable buffers
   * - clock tree
     - +13.1
     - +9.9
     - flops 259.3 to 316.3 ps (estimates); 953 gate copies, 122 pads; 6,291 hold buffers
   * - global route
     - -26.9
     - -2.5
     - 534 more hold buffers, no overflow
   * - detailed route, extracted
     - -71.3
     - +0.8
     - 30,563 markers in the first pass, 0 at the end
   * - ECO
     - +7.3
     - +0.8
     - 228 cells to SLVT, 9 slow-net drivers to SLVT, no delay cell

Sign-off
--------

::

    SIGNOFF FAIL waterbuck_dpc (not signed off): 24 passed; failed: gatesim, rtl, structure, clocks, electrical
    FAIL  structure    fail listed: 18 [[allow]] names that match no finding: constant_output e_scpl_hdr[32], ...
    FAIL  electrical   fail slew/func/SS: 6 pins over; worst clkbuf_leaf_103_clk_root/A 0.372 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    FAIL  clocks       fail port_skew/func/SS/clk: 0.093597 ns (at most 0.04545), u_tracker.u_out.q[259]$_DFF_P_/CLK at 0.3729, mean 0.2793; 244 of 5259 port registers over
    FAIL  gatesim      fail final/test=random,seed=2: fails from ones: BENCH FAIL [cycle 53444] w_out: expected port 2 hdr ... got port 3 hdr 00000000030000140000400644000001 beats 1 id 0
    FAIL  rtl          fail registers: 1678 of 11923 registers' next states differ from the RTL: u_regs.req_strb, ...
                       note: 18 registers of the final netlist have no partner: _90189_, _90190_, u_regs.u_slave.req_wdata[16], ...

``make scan_test``: 32 of 32. ``make measure``::

    clk   flops        11846    261.2    301.7    404.7    143.5
    FAIL clk insertion at most 350 ps: 404.7 ps at u_tracker.u_out.q[259]$_DFF_P_/CLK
    FAIL clk flop skew at most 80 ps: 143.5 ps, u_tracker.g_out_select[4].head_copy[0]$_DFF_P_/CLK to u_tracker.u_out.q[259]$_DFF_P_/CLK
    PASS hold buffers under 10% of cell area: 6.86%
    PASS SLVT at most 35% of cells: 12.3%

The clock misses come from one net. ``clknet_3_0_0_clk_root`` (driver ``BUFx24`` in SLVT at
68, 74 um) feeds 12 leaf buffers and two SRAM clock buffers between x 11 and 101 um and y 13 and
78 um, with 43.7 fF of wire. Extracted, the slew is 22.8 ps at the driver and 0.37 ns at the far
leaves (``clkbuf_leaf_103`` and ``clkbuf_leaf_0``), whose gate copies clock the ``w_out``
register. At the tree stage its worst flop stood at 316 ps. The scan-enable pins, which failed in
run ``full``, meet the limit with the planned tree.

The SRAM paths all meet timing in this run (the worst of each kind from sign-off's timing facts):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ps)
   * - setup into an SRAM (``e_req_ready`` to ``ren_in``)
     - SS
     - +38.5
   * - setup out of an SRAM (``u_log.g_port[2]`` read to ``log_rd_data``)
     - SS
     - +12.2
   * - hold into an SRAM (``reg_log_clear`` to ``u_log.g_port[0]`` address)
     - FF
     - +4.0
   * - hold out of an SRAM (``g_data_sram[2]`` read to ``e_req_data``)
     - FF
     - +102.9

Not run: a second closing run after the fixes of the structure list; the structure check alone
was run on the same build with the fixed list (below).

``signoff run --only structure`` on the closing run's build with the list of commit 6cf6b9e::

    PASS  structure    7 of 7 items passed, 31 s
