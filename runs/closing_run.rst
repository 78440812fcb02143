Closing run
===========

The closing run (``closing3`` in the run table) is one ``make signoff`` in a fresh clone of main
with ``build/`` linked to an empty folder, 8 threads, started at 22:48 on commit 283c429 on a
newly set-up machine. No stage was run by hand. Its flow inputs are those of 9dfbc34, the RTL
without the 17 never-read flops (``runs/rtl_check.rst``); the commits after it add the views of an
earlier build, the release target and two allowed unread inputs of the sign-off configuration.

That earlier build of 9dfbc34 (rows ``closing3_cts`` to ``closing3_eco`` of the run table) ran on
the machine before this one. Its record run was cut off when that machine was shut down, with 18
checks passed and none failed. This run repeats its figures exactly at every stage that both
reached: 55,382 cells and 11,921 registers from synthesis, 67,271 cells placed, the tree stage's
6,617 hold buffers and flops at 255.2 to 319.1 ps, the global-route stage's 858 more hold
buffers and slacks, and the 32,032 markers of the first routing pass.

The flow took 3 hours 12 minutes to the views (detailed routing 7,344 s at 33.7 GB peak, against
4,224 s on the earlier machine; the first hour shared the machine with a CI run), and sign-off
7,534 s. ``make scan_test`` and ``make measure`` followed. The checkout was fast-forwarded once,
after the run, to 0060488, which adds this run's record and the layout picture, for the release
run. Every flow input (``rtl/``, ``tb/``, ``flow/``, ``constraints/``, ``scripts/``,
``Makefile``) was the same at 283c429 and at 0060488. The views that this run wrote are byte for
byte the committed ones of the earlier build (``cmp``), and sign-off's ``rebuilt`` compared them.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Notes
   * - placement
     - +28.6
     - +12.2
     - 67,271 cells, 743 s
   * - clock tree
     - +20.8
     - +9.7
     - flops 255.2 to 319.1 ps (estimates), mean 280.1 ps; 1,008 gate copies, 56 buffer copies
       on wide tree nets, 116 pads; 6,617 hold buffers (4.7% of cell area), SLVT 11.8%; 571 s
   * - global route
     - +12.2
     - +8.8
     - flops 246.1 to 324.1 ps on global-route parasitics; 858 more hold buffers, no overflow; 881 s
   * - detailed route, extracted
     - -27.1
     - +5.4
     - 32,032 markers in the first pass, 0 at the end; 7,344 s, 33.7 GB
   * - ECO
     - +0.3
     - +5.4
     - 110 cells to SLVT for setup, 9 slow-net drivers to SLVT, no delay cell; 644 s

Sign-off
--------

``signoff run signoff/waterbuck_dpc.toml --record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  rtl          7 of 7 items passed, 4035 s
    PASS  bench        16 of 16 items passed, 4398 s
    PASS  slack        36 of 36 items passed, 4555 s
    PASS  clocks       16 of 16 items passed, 6711 s
    PASS  gatesim      24 of 24 items passed, 6863 s
    PASS  ir           2 of 2 items passed, 7534 s
    SIGNOFF PASS waterbuck_dpc: 29 passed; not applicable: frozen, antenna, levels, faults, record

(ten of the 29 lines shown; every other check passed as well.) ``rtl`` now passes on the final
netlist: the 17 never-read flops are gone (``runs/rtl_check.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, SS, ``func`` / ``shift``
     - +0.3 ps (``u_log.read_word[1]`` to ``log_rd_data[8]``) / +146.8 ps
   * - hold, FF, ``func`` / ``shift``
     - +5.4 ps (``u_check.chk_result_clean`` to ``u_pwb.u_desc.g_entry[28].value[2]``) / +5.4 ps
   * - setup and hold, TT, ``func``
     - +125.5 ps / +11.9 ps
   * - port registers of ``clk`` about the mean, SS / TT / FF
     - 35.4 / 33.8 / 33.7 ps (at most 45.45), 5,259 registers, none over
   * - clock-pin slew at TT
     - 46.9 ps (at most 60)
   * - slew and capacitance
     - no pin over in any mode or corner; worst slew 314.4 ps at SS (limit 320 ps)
   * - IR drop, VDD / VSS
     - 1.171% (8.2 mV) / 1.335% (9.34 mV), at most 2%
   * - power at TT, workload
     - 172.1 mW, of which 142.6 mW in the macros' own Liberty
   * - cells, area
     - 55,363 synthesized by sign-off's count (11,921 registers), 70,978 placed; 10,312 um2 of
       cells, 53.9%
   * - bench, coverage, mutants
     - 16 of 16; 99.25% of lines and 98.95% of branches; 100% of mutants, 100% in control
   * - DRC, LVS
     - 0 judged markers (the deck on 85 of 425 windows); 0 shorts, 0 opens

The SRAM paths all meet timing (the worst of each kind in sign-off's timing facts,
``timing/MODE/CORNER/sta.tsv``): setup +31.2 ps into an SRAM (``e_req_ready`` to ``ren_in`` of
``u_pwb.g_data_sram[7]``) and +7.6 ps out of one (``u_tracker.g_bank[2]`` read to
``g_out_select[4].offer_copy``) at SS, hold +9.4 ps into an SRAM (``u_check.chk_beat_data[349]``
to ``g_data_sram[5]`` ``wdata_in[29]``) and +130.1 ps out of one at FF.

``make scan_test``: 32 of 32 (every chain flushed and loaded; chains 0 to 14 of 789 or 790 flops,
chain 15 of 78 ``pclk`` flops). ``make measure`` on the final database with the views' SS
parasitics::

    clk   flops        11843    234.4    269.5    308.4     74.1
    pclk  flops           78    116.7    125.3    132.7     16.0
    clk   SRAM pins       34    224.2    262.9    302.9     78.7
    PASS clk insertion at most 350 ps: 308.4 ps at u_tracker.g_cpl_result[0].u_result.q[9]$_DFF_P_/CLK
    PASS clk flop skew at most 80 ps: 74.1 ps, u_pwb.header_fetch[0]$_SDFFE_PN0P_/CLK to u_tracker.g_cpl_result[0].u_result.q[9]$_DFF_P_/CLK
    utilization 53.9%: cells 10312 um2, taps 160 um2, macros 10391 um2, core 38708 um2
    cells 70978: LVT 23585, RVT 39156, SLVT 8237
    PASS hold buffers under 10% of cell area: 5.28%
    PASS SLVT at most 35% of cells: 11.6%

The SRAM clock pins land from 45.3 ps ahead of the flop mean (``u_tracker.u_host`` write clock)
to 33.4 ps behind it (``u_pwb.g_data_sram[7]`` write clock). Against the second closing run
(``runs/closing_run_2.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second closing run
     - Closing run
   * - clk flops at SS, extracted
     - 250.1 to 327.8 ps (77.7)
     - 234.4 to 308.4 ps (74.1)
   * - port registers at SS
     - 41.1 ps
     - 35.4 ps
   * - setup SS / hold FF
     - +8.7 / +1.4 ps
     - +0.3 / +5.4 ps
   * - hold buffers, SLVT
     - 5.41%, 11.4%
     - 5.28%, 11.6%
   * - sign-off
     - SIGNOFF FAIL (stale pending rows, ``rtl`` open)
     - SIGNOFF PASS

Release run
-----------

``signoff run signoff/waterbuck_dpc.toml --release --out build/signoff/release`` on the same
database, in the checkout at 0060488, ran from 04:11 to 06:12 (7,224 s), seven of its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  rtl          7 of 7 items passed, 3969 s
    PASS  slack        36 of 36 items passed, 4154 s
    PASS  clocks       16 of 16 items passed, 6244 s
    PASS  gatesim      24 of 24 items passed, 7224 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS waterbuck_dpc: 30 passed; not applicable: frozen, antenna, levels, faults


Every check passed under the release bars, and its figures match the record of the closing run
within the tolerance (``record``, 21 of 21). Release 1.0 is signed off at 0060488.
