Clock tree at SS
================

These runs build the tree of ``clk`` on the placed and stitched database (``flow/8_cts.tcl``,
``make flow-cts``) and measure the late arrival of the rising edge at every flop clock pin at SS
(0.63 V, 100 C) with the 5% late derate, on placement parasitics with the clock wire RC of M5.
The SRAM clock pins are off the net while the tree is built. The limits are 350 ps at every flop
and SRAM clock pin and 80 ps of flop skew. All figures rest on estimated parasitics, so routing
will move them.

First trees
-----------

The stock tree builder on the port net left the outside driver (``BUFx2``) with the long wire to
a root buffer at the middle of the die, and the tree started late::

     2   24.9  200.6   80.9   80.9 ^ clk (in)
     1    3.3   22.7   57.0  137.8 ^ delaybuf_60_clk/Y (BUFx8_ASAP7_75t_L)

A root buffer (``BUFx24``) now stands at the pin, made with odb before the tree. That alone did
not help, because the tree was balanced to its deepest branch. Seven clock gates drive 513 to 709
flops each (the ``w_in`` boundary, the four completion slots, the ``w_out`` register and the
egress data), and each got a tree of four or five levels below its ``ICGx1``. The builder then
added 112 delay buffers to every other branch::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 112 delay buffers

Fix
---

We clone every clock gate until each copy drives at most 16 flops within 24 um, place each copy
at the centre of its group, and give gates of more than 8 flops the ``ICGx4`` size. 196 gates
became 1,135. A gate then works as a leaf driver, so the tree builder builds only the root nets
(``-clk_nets clk_root pclk``) and balances the gates' clock pins and the ungated flops together.
The gated flops then come one gate delay (about 45 ps) after the ungated ones, so the stage puts
delay buffers at the root of the ungated branch until the two medians are within 15 ps (two
buffers in every run so far). Larger clusters (30 sinks in 30 um, gates 16 in 30 um) and
``-balance_levels`` took one level out.

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops at SS (ps)
     - Spread (ps)
   * - stock builder on the port net
     - 430 to 605
     - 175
   * - root buffer at the pin, whole tree
     - 402 to 633
     - 231
   * - gates cloned to 32 flops (``ICGx1``), whole tree
     - 351 to 494
     - 143
   * - gates cloned to 24 flops (``ICGx2``), whole tree
     - 344 to 479
     - 135
   * - root nets only, gates of 16 flops (``ICGx4``)
     - 286 to 412
     - 126
   * - and larger clusters, ``-balance_levels``
     - 261 to 383
     - 122
   * - and gates within 24 um, two delay buffers on the ungated branch
     - 293 to 369
     - 76
   * - and tree buffers every 100 um (60 um gave 293 to 353, 80 um 296 to 357)
     - 285 to 350
     - 65

SRAM clock pins
---------------

The first way back for the SRAM pins was a buffer beside each macro, fed from whichever tree net
promised the right arrival. It picked nets of the upper tree up to 100 um away, and their wire
slowed every flop below them: the flop mean rose from 341 to 380 ps and the spread to 103 ps.
Limiting the candidates to nets within 60 um kept the flops (300 to 373 ps), but moving all
macros in one round made them pull each other around (11, then 18, macros outside the window
over eight rounds), and moving them one at a time took 20 to 30 s a try.

The stage now hangs each macro on the nearest net that feeds clock-gate pins, which arrives one
gate delay before the gated flops, and gives a macro that lands late its own ``BUFx8`` from the
net one level up. In the first full run (``cts_3``) this left 17 macros 7 to 25 ps ahead of the
flop mean, one 38 ps ahead and the log RAM of port 0 3 ps behind it::

    flops of clk: 312.6 to 387.2 ps, mean 346.8, spread 74.7
    u_log.g_port[0].u_sram.u_macro/clk                            349.9 ps,  -3.1 ahead of the flop mean
    u_log.g_port[3].u_sram.u_macro/clk                            308.7 ps,  38.2 ahead of the flop mean

The pins take about 25 fF each, so a macro on a leaf net slows that net by more than the one
gate delay it should gain. With tree buffers every 100 um (``cts_4``) the tree has only three
levels, so the net one level up is an upper net with a long span, and the macros' buffers on it
loaded it with their wire: the flop spread grew from 65 ps before the SRAMs to 82 ps after repair,
and the SRAM pins ended between 46 ps ahead of the flop mean and 10 ps behind it. Placing each
such buffer beside the leaf driver instead kept the flops at 285 to 350 ps but left the SRAMs
between 17 ps behind and 37 ps ahead. Leaving the SRAM pins on the net while the tree was built,
so that the builder balanced them with the gates' clock pins, gave 0 to 43 ps ahead and flops at
290 to 370 ps. The window of 30 to 60 ps is not met yet.

After repair
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold buffers
     - Share of cell area
     - SLVT
   * - cts_1, whole tree, gates of 24
     - -8.4
     - -8.3
     - 12,661
     - 8.7%
     - 8.7%
   * - cts_3, root nets only, gates of 16
     - -0.3
     - +8.5
     - 9,690
     - 6.8%
     - 9.2%
   * - cts_4, and tree buffers every 100 um
     - -0.7
     - +9.9
     - 9,537
     - 6.7%
     - 9.2%
   * - cts_5, and SRAM buffers beside the leaf drivers
     - -1.0
     - +8.6
     - 10,419
     - 7.3%
     - 9.1%

The flow lets ``scan_en`` go free after reading the SDC, so the shift paths from QN to SI get
their hold repair here too, and most hold buffers sit on them and on the port inputs whose
minimum delay is 0 (in the first run's global route: 5,154 chains end on SI, 3,509 on D, 345 on
SRAM pins and 6,564 feed further hold buffers).

Not met and not run
-------------------

In ``cts_4`` after repair the latest flop was at 367 ps, 17 ps over the insertion limit, and the
spread was 82 ps, 2 ps over its limit. The run's own report and the project's clock report
agreed::

    FAIL clk insertion at most 350 ps: 367.3 ps at u_pwb.u_desc.g_entry[42].value[0]$_DFF_P_/CLK
    FAIL clk flop skew at most 80 ps: 82.2 ps, u_tracker.u_look.q[46]$_DFF_P_/CLK to u_pwb.u_desc.g_entry[42].value[0]$_DFF_P_/CLK

With the SRAM buffers beside the leaf drivers (``cts_5``, the stage as it stands) the flops stay
where the tree put them::

    flops of clk: 285.1 to 349.5 ps, mean 320.5, spread 64.4

That meets both limits by under 1 ps and 16 ps, on placement estimates. The latest path spends
75 ps from the root buffer at the south pin to the tree's root at the middle of the die and about
100 ps in a leaf buffer that drives 39 fF over a wide cluster, so routing can still push it over.
The SRAM window is not met. These figures rest on placement estimates. Routed and extracted,
``cts_4`` had its flops at 271.6 to 372.1 ps (spread 100.5 ps), which the record of the first
routed block gives in full, and ``cts_5`` has not been routed.

Clock gates on the macro tree (RTL of 11,898 flops)
---------------------------------------------------

The netlist with the copied ``w_out`` select flops, placed in run ``place_9``, gave a wider tree
with the same stage (``cts_6``)::

    cts: flops of clk at the slow corner, 274.3 to 376.3 ps, mean 325.9

Every flop later than 355 ps hangs on a clock gate (704 flops, most in the completion slots, the
egress table and the header store), and the latest path spends 89 ps in one leaf buffer that
drives 16 gate clock pins (33 fF)::

    16   32.9   89.2 1183.0 ^ clkbuf_leaf_48_clk_root/Y (BUFx24_ASAP7_75t_L)
    16   10.6   43.1 1226.1 ^ u_pwb.u_header_gate.u_icg_clone_10/GCLK (ICGx4_ASAP7_75t_L)

The tree builder reports the gates' clock pins as a tree of their own ("Clock net clk_root for
macros has 1199 sinks") and clusters them with the macro settings, so the register clustering
does not reach them. Three trials each of both settings on the stitched database, tree only:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clustering
     - Flops at SS (ps)
     - Spread (ps)
   * - ``cts_6``
     - registers 30 in 30 um, gates 16 in 30 um
     - 274.3 to 376.3
     - 102.0
   * - t1, t2, t3
     - registers 16/20, 20/30, 12/20 um, gates unchanged
     - 262.2 to 376.4, 279.2 to 376.3, 279.2 to 376.3
     - 97 to 114
   * - m1
     - gates 8 in 20 um
     - 289.6 to 363.3
     - 73.7
   * - m2
     - gates 12 in 30 um
     - 274.3 to 352.2
     - 77.9
   * - m3
     - gates 6 in 15 um
     - 282.9 to 354.0
     - 71.1

The stage now clusters the gates in groups of 12 (m2), which gave the lowest latest flop.
With the SRAM pins hung back and after repair (``cts_6b``)::

    flops of clk: 274.3 to 354.4 ps, mean 324.5, spread 80.1
    cts: slow setup WNS 20.3 TNS 0.0, hold WNS 12.6 TNS 0.0
    cts: fast setup WNS 180.5 TNS 0.0, hold WNS 9.7 TNS 0.0
    cts: 72505 cells, 10434 um2, SLVT 9.6%, 10010 hold buffers 7.0% of cell area

The SRAM clock pins land between 17 ps behind and 47 ps ahead of the flop mean, against the
planned 30 to 60 ps ahead, and only four of the 34 pins are inside that window.

A hold margin of 20 ps in the same stage (to cover the 17 ps that ``final_4`` lost after
routing) ran the repair out of buffers::

    final |       7 |   13835 |            0 |    +5.0% | -45.197 | -18716.336 | u_pwb.u_egress.g_entry[1].value[36]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

so hold keeps 10 ps before routing, and the port budgets now follow the routed mean instead
(the SDC is read again at global route and after extraction).

The routed tree of final_6b, stage by stage
-------------------------------------------

Routed and extracted, the tree of ``final_6b`` put the clk flops at 266.6 to 375.0 ps (108.4 ps of
spread) against 274.3 to 354.4 ps at the tree stage. The full clock paths of the earliest and
the latest sink, from the extracted database (SS, late arrivals) and from the tree stage's
estimates of the same cells:

.. list-table::
   :header-rows: 1

   * - Stage of the latest path (``u_marked.q[51]``)
     - Routed (ps)
     - Tree stage (ps)
   * - root buffer ``BUFx24`` at the pin, out
     - 39.8
     - 42.9
   * - wire to the tree's root at the die centre (124 um)
     - 27.5
     - 29.9
   * - ``clkbuf_0``, fanout 8
     - 48.4
     - 51.7
   * - wire to ``clkbuf_3_2_0`` (55 um)
     - 28.3
     - 25.5
   * - ``clkbuf_3_2_0``, fanout 18
     - 52.5
     - 53.7
   * - wire to ``clkbuf_leaf_96`` (65 um)
     - 61.1
     - 37.3
   * - ``clkbuf_leaf_96``, 12 gate clock pins
     - 63.4
     - 56.0
   * - wire and ``ICGx4`` (16 flops)
     - 51.8
     - 50.3

The earliest sink is ``u_tracker.flushed_pin``, a port register that the builder hung on a
level-2 net of the ungated branch, behind the two delay buffers of that branch; it arrived at
266.6 ps, 54 ps ahead of the routed mean of 320.9 ps. Of the 375 ps, about 240 ps are cell
delays of the LVT clock cells, and routing added most of its 20 ps at one long branch of the
level above the leaves. Of the 1,029 ungated flops, 95% lie between 299 and 328 ps, and only
the one register is far out.

SLVT tree (RTL of 11,898 flops, run place_9)
--------------------------------------------

From those paths the stage now does four things, each judged on the stitched database of
``place_9`` at the tree stage and at global route (placement estimates, clock wires as M5):

- Every clock buffer, the root buffer and every clock gate (``ICGx4`` and ``ICGx1``) is SLVT.
- A flop more than 25 ps ahead of the flop mean gets one to three ``BUFx2`` (SLVT) in front of its
  clock pin, one for each 15 ps.
- The scan chains visit their flops leaf by leaf (the gate copies), before any repair.
- Branches carry a buffer every 50 um instead of every 100 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (ps)
     - Global route (ps)
     - Hold buffers, tree stage
     - SLVT
   * - ``cts_6b``, LVT clock cells
     - 274.3 to 354.4 (80.1)
     - not measured with this report (``cts_4``: 285.1 to 367.3, 82.2)
     - 10,010 (7.0%)
     - 9.6%
   * - ``cts_7a``, SLVT and pads
     - 255.4 to 306.5 before repair
     - not run (the script file changed under the run)
     - not reached
     -
   * - ``cts_7b``, and chains by leaf
     - 255.6 to 311.5 (55.9)
     - 255.6 to 311.6 (56.0), 1,195 more hold buffers
     - 6,401 (4.6%)
     - 12.5%
   * - ``cts_7c``, and branches of 50 um
     - 260.0 to 316.3 (56.3)
     - 260.0 to 316.3 (56.3), 0 overflow
     - 6,183 (4.4%)
     - 12.5%

The SLVT cells took 48 ps off the latest flop and 24 ps off the spread. The pads moved 183 to 217
flops. Ordering the chains by leaf took a third of the tree stage's hold buffers away. The
50 um branches cost 4 ps of mean insertion on estimates and change the spread by nothing there;
they are kept for the routed penalty of long branches seen above, which only a routed run can
show. Setup at global route is +20.4 ps at SS in ``cts_7c`` and hold +6.9 ps at FF.
``cts_7a`` stopped in its repair because the flow script was edited while it ran: OpenROAD reads
a script as it goes, so experiments now run on a copy of the flow folder.

Routed in the closing run
-------------------------

With the RTL of 11,940 flops and the outline of the freeze, the tree stage put the flops at
259.3 to 316.3 ps. Routed and extracted, they span 261.2 to 404.7 ps (143.5 ps), against 266.6 to
375.0 ps (108.4 ps) in ``final_6b``. Nearly all of the late end sits behind one net above the
leaves, ``clknet_3_0_0_clk_root``: 12 leaf buffers and two SRAM clock buffers over 90 x 65 um,
22.8 ps of slew at its driver and 0.37 ns at its far leaves, which clock the ``w_out`` register
(``u_tracker.u_out.q[259]`` at 404.7 ps). The 50 um branch spacing did not reach this net,
which belongs to the builder's tree of gate clock pins. The next tree needs a limit on the span
of those upper levels (or a buffer per quadrant of such a net), judged on a routed run, since
the placement estimates showed nothing at this net.

Routing the clock nets
----------------------

The tree stage and the clock report on ``9_grt.odb`` both used placement estimates, so the runs
above judged every tree before any clock wire was routed. A probe that routes the closing run's
``8_cts.odb`` globally and times the clock on global-route parasitics (SS only, no repair)
reproduces the routed late end: ``clknet_3_0_0_clk_root`` reaches 0.41 ns of slew at
``clkbuf_leaf_103_clk_root/A`` and the ``w_out`` register comes at 435.1 ps, against 404.7 ps
extracted. The net's extracted SPEF shows why: 4,748 ohm between the driver and its far load, which
is about 260 um of M4 and M5, while the load lies 73 um away. The global router built the net as a
minimum-length Steiner tree that visits its 14 loads one after the other.

The router's Prim-Dijkstra trade-off for clock nets (``set_routing_alpha -clock_nets``) moves the
tree towards shortest paths from the driver. With 0.8 and 1.0 every net of the tree stays short,
and the same probe gives:

.. list-table::
   :header-rows: 1

   * - Probe on the closing run's ``8_cts.odb``
     - clk flops at SS (ps)
     - Spread (ps)
     - Worst slew at a clock pin (ps)
   * - default trade-off
     - 276.4 to 435.1, mean 315.3
     - 158.7
     - 411.8 (``clkbuf_leaf_103_clk_root/A``)
   * - ``-clock_nets 0.8``
     - 273.5 to 334.7, mean 303.5
     - 61.2
     - 136.5 (``clkbuf_leaf_51_clk_root/A``)
   * - ``-clock_nets 1.0``
     - 271.3 to 337.0, mean 301.7
     - 65.7
     - 141.8 (``clkbuf_leaf_93_clk_root/A``)

The global-route stage and the ECO's incremental routes now use 0.8 (``clock_routing_alpha`` in
``flow/settings.tcl``), and the stage prints the flop arrivals on its own parasitics. Run
``pilot_a`` took the closing run's stitched database through the tree stage (unchanged, which
confirms that the flow repeats) and the new global-route stage with its repair: setup +14.4 ps at
SS and hold +9.4 ps at FF, against -26.9 ps and -2.5 ps in ``closing_grt``, with 804 hold buffers
and 547 s against 1,766 s. On its global-route parasitics the flops of ``clk`` span 271.9 to
342.5 ps (70.6 ps). The slowest stage left is the level above the leaves, whose inputs see 130 to
160 ps of slew at SS.

Splitting the nets above the leaves
-----------------------------------

The second closing start (commit 47bc1aa, with the RTL fixes) gave a tree whose global-route
stage printed ``clk flops at the slow corner, 267.0 to 380.6 ps``. The same probe as above shows
``clknet_3_0_0_clk_root`` again as the cause: 19 loads (15 leaf buffers, two gate copies of
``u_tracker.u_out`` and both clock pins of ``u_tracker.u_host.u_sram``) over 100 x 58 um, with up
to 643 ps of slew at its far loads at the trade-off of 0.8, 529 ps at 0.0 and 189 ps at 1.0. The
trade-off only reshapes a net that is too large for one driver, and which setting serves depends
on the net.

The tree stage now splits every net above the leaves that has more than two loads spread wider
than 40 um: its loads are cut into groups of at most five within 40 um, and each group gets a copy
of the net's buffer, placed with it at the branch point. Every copy then drives one short star,
and the branch keeps its depth, so the builder's balance holds. On the second start's stitched
database (run ``pilot_b``):

.. list-table::
   :header-rows: 1

   * - Probe of the global-route stage (SS only)
     - clk flops (ps)
     - Worst clock-pin slew (ps)
     - Clock pins over 60 ps
     - Setup SS / hold FF at global route (ps)
   * - second closing start, no split
     - 264.8 to 528.3
     - 643.3 (``clkbuf_leaf_106_clk_root/A``)
     - 240
     - +8.5 / +9.4
   * - ``pilot_b``, 47 buffer copies
     - 265.1 to 344.2, mean 294.1
     - 116.9 (a ``u_tracker.u_out`` gate copy)
     - 94
     - +21.2 / +3.8

At the tree stage the split moves the flops from 258.6 to 311.3 ps to 254.8 to 308.8 ps, and the
hold buffers from 6,127 to 7,151 (5.1% of cell area). Only a routed and extracted run can show how
much of the remaining 79 ps of spread routing keeps.
