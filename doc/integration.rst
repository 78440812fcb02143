Waterbuck-DPC integration notes
===============================

Waterbuck-DPC is a hard block of 164.322 um by 246.240 um that sits between the transaction layer
of one x16 root-port stack and the fabric agent. The CPU holds eight instances, one per stack, and
each instance is the same abstract with the same timing models. Device TLPs enter on the west edge
and leave on the east edge once they are checked, and fabric and host traffic for the devices
crosses the other way. The APB slave and the RAS outputs are on the north edge, and the clock,
reset and scan pins on the south edge.

Ports and registers are specified in the interface specification. These notes give what chip
integration must provide and what it can rely on. The layout, timing and test figures are those
of release 1.3, from run ``release_1_3b`` (``make views`` of commit 5462242's RTL and flow from an
empty build), whose routed database wrote the views in ``views/``. The points
that are still open for integration are listed at the end.

Outline and placement
---------------------

The abstract is a rectangle of 164.322 um by 246.240 um with its origin at the lower-left corner.
Its obstructions cover the whole outline on M1 to M9, so no chip wire may cross the block on any
layer. Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid.

The abstract has no ``SYMMETRY`` statement, so it is placed unrotated (R0). The pin order below,
the bump feed points and the clock pin on the south centre line all assume R0. A mirrored placement
(MY) would put the transaction-layer pins on the east edge and was never built or checked.

Pins
----

Every signal pin is a rectangle 0.3 um deep from the edge. West and east pins are on the
horizontal layers M4 (0.024 um wide) and M6 (0.032 um wide), and north and south pins on the
vertical layers M5 (0.024 um) and M7 (0.032 um). The flow places each group in the order of the
tables below, highest bit first within a bus, and gives the pins of a group to the two layers in
turn. Each layer spreads its share evenly over its free tracks, so two neighbouring bits on
different layers can swap places by a track or two. The exact position of every pin is in the
LEF abstract, which is the reference for the neighbours' pin placement.

The side pins lie between y 50.04 um and 196.20 um, clear of the header-log macros in the four
corners, and the end pins between x 36.49 um and 127.83 um.

West edge
~~~~~~~~~

The west edge abuts the transaction layer with no channel. Its pins must meet the transaction
layer's pins at the same height and on the same layer. Groups run from north to south:

.. list-table::
   :header-rows: 1

   * - Group, in order
     - Pins
     - y (um)
     - Layers
     - Mean pitch per layer (um)
   * - ``w_in_np_credit``, ``w_in_valid``, ``w_in_ready``, ``w_in_sop``, ``w_in_eop``,
       ``w_in_port``, ``w_in_prefix``, ``w_in_ecrc``, ``w_in_hdr``, ``w_in_data``
     - 711
     - 196.11 to 119.95
     - M4 356, M6 355
     - 0.214
   * - ``w_contain``, ``w_out_valid``, ``w_out_ready``, ``w_out_sop``, ``w_out_eop``,
       ``w_out_port``, ``w_out_hdr``, ``w_out_data``
     - 650
     - 119.76 to 50.13
     - M4 325, M6 325
     - 0.215

East edge
~~~~~~~~~

The east edge faces the fabric agent across a routing channel, which must reach the pins on M4
and M6. Groups run from north to south:

.. list-table::
   :header-rows: 1

   * - Group, in order
     - Pins
     - y (um)
     - Layers
     - Mean pitch per layer (um)
   * - ``e_req_valid``, ``e_req_ready``, ``e_req_sop``, ``e_req_eop``, ``e_req_port``,
       ``e_req_prefix``, ``e_req_hdr``, ``e_req_data``
     - 678
     - 196.14 to 135.13
     - M4 339, M6 339
     - 0.180
   * - ``e_cpl_valid``, ``e_cpl_ready``, ``e_cpl_sop``, ``e_cpl_eop``, ``e_cpl_port``,
       ``e_cpl_flushed``, ``e_cpl_hdr``, ``e_cpl_data``
     - 647
     - 134.99 to 76.81
     - M4 324, M6 323
     - 0.180
   * - ``e_hreq_valid``, ``e_hreq_ready``, ``e_hreq_port``, ``e_hreq_hdr``, ``e_hreq_data``
     - 164
     - 76.67 to 62.03
     - M4 82, M6 82
     - 0.18
   * - ``e_scpl_valid``, ``e_scpl_ready``, ``e_scpl_port``, ``e_scpl_hdr``
     - 132
     - 61.88 to 50.12
     - M4 66, M6 66
     - 0.18

North edge
~~~~~~~~~~

The north edge faces the APB interconnect and the RAS controller. Groups run from west to east:

.. list-table::
   :header-rows: 1

   * - Group, in order
     - Pins
     - x (um)
     - Layers
     - Mean pitch per layer (um)
   * - ``pclk``, ``presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 87
     - 37.16 to 119.15
     - M5 44, M7 43
     - 1.9
   * - ``ras_err_cor``, ``ras_err_nonfatal``, ``ras_err_fatal``, ``ras_irq``, ``ras_contained``
     - 8
     - 120.92 to 127.21
     - M5 4, M7 4
     - 2.0

South edge
~~~~~~~~~~

The south edge faces the tile clock spine and the test access. Groups run from west to east, with
the scan buses lowest bit first:

.. list-table::
   :header-rows: 1

   * - Group, in order
     - Pins
     - x (um)
     - Layers
     - Mean pitch per layer (um)
   * - ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``
     - 17
     - 62.84 to 79.98
     - M5 9, M7 8
     - 2.1 (M5), 2.4 (M7)
   * - ``clk``
     - 1
     - 81.948
     - M5
     -
   * - ``rst_n``, ``scan_out[0]`` to ``scan_out[15]``
     - 17
     - 84.30 to 101.53
     - M5 9, M7 8
     - 2.2 (M5), 2.4 (M7)

The clock pin sits 0.21 um west of the centre line, and the block's root clock buffer is placed at
the pin.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 909 ps (1.1 GHz)
     - every port except the APB group, in functional mode
   * - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - the APB group
   * - both, scan shift
     - 10 ns, with ``scan_en`` high
     - the scan chains

The block has no other clock, divided clock or generated clock at its boundary.

Port budgets
~~~~~~~~~~~~

Each port has a budget for the neighbour's side of the path, given by the specification and held
in the constraints (the port budgets of the functional mode) and in the sign-off configuration.
Every input and output delay counts from the mean clock arrival at the block's own registers, so a
neighbour whose registers are clocked at that mean sees exactly these budgets. The minimum delays
are 0 ps because no neighbour guarantees more, and the block carries the hold buffering this
needs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps, min to max)
     - Output delay (ps, min to max)
     - Outside load
     - Outside driver
   * - ``w_*``
     - ``clk``
     - 0 to 360
     - 0 to 360
     - 4 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``e_*``
     - ``clk``
     - 0 to 455
     - 0 to 455
     - 10 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``apb_*``
     - ``pclk``
     - 0 to 2,500
     - 0 to 2,500
     - 10 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``ras_*``
     - ``clk``
     -
     - 0 to 410
     - 10 fF
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, functional mode
     - ``clk``
     - 0 to 455
     - 0 to 455
     - 10 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in[15]``, ``scan_out[15]``, functional mode
     - ``pclk``
     - 0 to 2,500
     - 0 to 2,500
     - 10 fF
     - ``BUFx2_ASAP7_75t_R``
   * - every signal port, scan shift
     - both, at 10 ns
     - 0 to 360
     - 0 to 360
     - 4 fF
     - ``BUFx2_ASAP7_75t_R``
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     -
     -
     -
     -
     - ``BUFx2_ASAP7_75t_R``

In scan shift the constraints keep each edge's functional budget against the 10 ns clocks and
give the scan ports 5,000 ps, which meets the floor of 360 ps that the sign-off configuration
sets for every pin in that mode.

``rst_n`` and ``presetn`` are asynchronous. Inside the block each reset wire reaches its first
synchronizer stage within one core period (909 ps), so the chip needs no timing on them beyond
the pulse widths under Resets.

Every output comes from a flop and every input goes straight into a flop, apart from the three
ready inputs (``w_out_ready``, ``e_req_ready``, ``e_scpl_ready``), which must also advance their
stream's output register in the cycle they are seen. ``w_out_ready`` and ``e_req_ready`` therefore
have the largest setup times of the ``clk`` inputs in the models below. The three ready outputs
(``w_in_ready``, ``e_cpl_ready``, ``e_hreq_ready``) are ANDed with the synchronized core reset
after their flop, so that they fall in the cycle before the core enters reset (see Resets).

Timing models at chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/waterbuck_dpc_slow.lib`` (SS, 0.63 V, 100 C) and ``views/waterbuck_dpc_fast.lib`` (FF,
0.77 V, 0 C) are models of the routed block of ``release_1_3b`` with its extracted parasitics. Both
define the cell ``waterbuck_dpc``. They are meant to be used this way:

- One corner per timing session. The slow model goes into the setup session and the fast model
  into the hold session. When the views were written, a session with both corners loaded gave
  every arc the slow corner's clock-to-output, so each view was written alone and each should be
  read alone.
- The arcs count no driving cell. The models were written with the outside drivers of the
  constraints held back, so the chip's own drivers and nets are timed by the chip's analysis. The
  input capacitance of each pin is in the model. Among the signal inputs the largest at SS is
  25.5 fF on ``w_out_ready``, and the transaction layer's driver must be sized for it. No other
  west input takes more than 4.1 fF. On the east edge the completion tag bits
  ``e_cpl_hdr[79:72]`` take 7.6 to 21.4 fF, and no other east input takes more than 9.0 fF
  (``e_hreq_valid``, with ``e_req_ready`` at 8.7 fF). The fabric agent's drivers must be sized for
  these pins.
- The block's clock tree is inside the model. Every arc is referenced to the ``clk`` or ``pclk``
  pin and includes the insertion delay from the pin to the register, with no source latency. The
  chip's analysis propagates its own tree up to the pin and must not add the block's insertion
  again. The models record the tree as a clock path from the pin of 213.0 to 309.0 ps at SS and
  156.6 to 228.2 ps at FF for ``clk``, and 64.7 to 80.1 ps at SS and 45.7 to 51.7 ps at FF for
  ``pclk``.

The figures of this section and the next are printed by ``scripts/integration_figures.py``
(arguments: the slow and fast models and the slow and fast clock summaries). The worst
constraints and delays of the ``release_1_3b`` models are below. The clock-to-output
delays are read at the outside load of the budgets plus the output pin's own capacitance in the
model, since a chip timer adds the two:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - FF (ps)
     - Worst pin
   * - setup of ``w_out_ready``
     - 127.6
     - 67.3
     -
   * - setup of the other ``w_*`` inputs
     - -33.9
     - -74.0
     - ``w_in_data[209]``
   * - setup of ``e_req_ready``
     - 60.1
     - 21.2
     -
   * - setup of the other ``e_*`` inputs
     - 24.9
     - -27.9
     - ``e_scpl_ready``
   * - hold of a ``clk`` input
     - 201.1
     - 157.4
     - ``w_out_ready`` (SS), ``e_req_ready`` (FF)
   * - clock to a ``w_*`` output, 4 fF
     - 371.8 to 617.5
     - 251.1 to 394.6
     - ``w_in_ready``
   * - clock to an ``e_*`` output, 10 fF
     - 369.8 to 584.0
     - 247.4 to 392.6
     - ``e_req_data[247]`` (SS), ``e_req_data[89]`` (FF)
   * - clock to a ``ras_*`` output, 10 fF
     - 402.1 to 550.6
     - 265.5 to 356.7
     - ``ras_contained[1]``
   * - clock to an ``apb_*`` output, 10 fF
     - 204.7 to 359.3
     - 118.8 to 196.4
     - ``apb_pslverr``

Clock insertion that the neighbours must match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock summaries of ``release_1_3b`` (``views/waterbuck_dpc_slow_clocks.txt`` and
``views/waterbuck_dpc_fast_clocks.txt``) give these arrivals after the clock pins, on extracted
parasitics and midway between the early and the late arrival:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - 12,059 ``clk`` flops
     - 233.6, 263.2, 290.6
     - 166.4, 191.6, 214.4
   * - 34 SRAM clock pins
     - 230.1, 256.5, 270.7
     - 166.8, 185.2, 202.3
   * - 78 ``pclk`` flops
     - 102.3, 106.3, 109.2
     - 62.2, 63.8, 65.6

The flop mean is the insertion that the neighbours' trees must match. A neighbour whose port
registers are clocked 263.2 ps after the block's ``clk`` pin at SS, or 191.6 ps at FF, sees exactly
the budgets above.

The windows below are worked out from the worst arcs of the ``release_1_3b`` models, with the minimum
delays of 0 ps and the clock uncertainty (27 ps setup, 8 ps hold) counted once more on top of the
models. For a neighbour's clock that arrives at its port registers L after the block's ``clk``
pin, each kind of port path gives one bound:

- hold at a block input: L is at least the hold constraint plus 8 ps
- setup at a block input: L is at most 909 ps less the input budget, the setup constraint and
  27 ps
- hold at the neighbour: L is at most the shortest clock to output less 8 ps
- setup at the neighbour: L is at least the longest clock to output plus the output budget and
  27 ps, less 909 ps

For example, the setup of ``w_out_ready`` at SS gives 909 - 360 - 127.6 - 27 = 394.4 ps. The scan
ports carry nothing in the functional mode, so they are left out. Taking the tightest bound at each
end over every other ``clk`` port, the neighbour's clock may arrive within these windows, measured
from the block's ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Set by
     - Latest (ps)
     - Set by
   * - SS
     - 209.1
     - hold of ``w_out_ready``
     - 361.8
     - hold at the neighbour, from ``e_req_prefix[31]``
   * - FF
     - 165.4
     - hold of ``e_req_ready``
     - 239.4
     - hold at the neighbour, from ``e_req_prefix[31]``

The SS mean of 263.2 ps lies 54.1 ps inside the early end of its window and 98.6 ps inside the
late end. The FF mean of 191.6 ps lies 26.2 ps inside the early end and 47.8 ps inside the late
end, so the FF window is the narrower one to meet, and its early end is the tightest bound. The
early end is nearer the mean than in release 1.0, whose models left 66.5 ps at SS and 31.6 ps at
FF, because the largest hold constraints (now on ``w_out_ready`` at SS and ``e_req_ready`` at FF)
grew by more than the flop mean did. Release 1.2's models left 46.8 ps and 25.6 ps, and those of release 1.3's first layout
(``release_1_3``) 50.9 ps and 27.0 ps. A neighbour
that is faster than the window at FF must add delay on its side of the inputs.

Resets
------

Both resets are active low and asynchronous. Each enters through a two-flop synchronizer into its
own clock, and ``rst_n`` also through a second synchronizer into ``pclk``. Every other flop of the
block has a synchronous reset from these synchronizers, so both clocks must run while either reset
is low. The resets need no order between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - What it does alone
   * - ``rst_n``
     - 15 ns, three ``pclk`` periods, so that the APB side sees it
     - Every core flop and register returns to its reset value, except the two generation bits of
       the tracker tags, which toggle. Buffered TLPs, outstanding reads and outstanding host
       requests are lost, every port is released and the header logs are emptied. While the core
       is in reset every ``ready`` and ``valid`` output, ``w_in_np_credit``, ``w_contain`` and the
       ``ras`` outputs are low, and every APB access completes with ``apb_pslverr``, reads 0 and
       writes nothing (see below for the end of the reset). The APB side keeps running.
   * - ``presetn``
     - low across at least one rising edge of ``pclk`` (10 ns is enough)
     - Only the APB side returns to reset. ``apb_pready`` and ``apb_pslverr`` are low from the
       second ``pclk`` edge at which ``presetn`` is low. The core registers, the containment
       state and the traffic on every stream are unaffected. An access cut by the reset is
       performed once or not at all, provided the APB master is reset with it.

Entering and leaving a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count ``clk`` edges from the first rising edge at which the ``rst_n`` pin is seen at its new
level. The figures below come from the RTL in simulation. They hold for a pin that meets the
synchronizer's setup time, and a pin that changes close to an edge may be seen one edge later.

.. list-table::
   :header-rows: 1

   * - Event
     - Edges from the fall of ``rst_n``
     - Edges from the rise of ``rst_n``
   * - ``w_in``, ``e_cpl`` and ``e_hreq`` transfers still possible
     - at edges 0 and 1, and the TLPs they carry are lost
     -
   * - ``w_in_ready``, ``e_cpl_ready`` and ``e_hreq_ready`` low
     - just after edge 1, so no beat transfers at edge 2 or later
     -
   * - every ``valid``, credit and containment output low
     - from edge 2
     -
   * - ``w_in_ready`` and ``e_cpl_ready`` high
     -
     - from edge 2, so the first beat can transfer at edge 3
   * - first ``w_in_np_credit`` pulse
     -
     - seen at edge 4 when ``e_cpl_flushed`` was already high, otherwise at the third edge after
       the first one at which ``e_cpl_flushed`` is high
   * - all ``TRACKER_ENTRIES`` credits given
     -
     - one a cycle, the 512th seen at edge 515 when ``e_cpl_flushed`` was already high
   * - ``e_hreq_ready`` high
     -
     - from edge 768 × (``HOST_TIMEOUT`` + 1) + 2, so 49,154 at the reset value, one edge later
       for each cycle in which ``w_in_ready`` is low after it first rose, and the first host
       request transfers at the next edge

A beat or request that the neighbour offers in the first cycle after ``rst_n`` rises simply waits
on its stream until ``ready`` rises. The long wait for ``e_hreq_ready`` is one host timeout (three
timer ticks), which keeps a host tag from being reused while a device answer to a request from
before the reset can still arrive. The sign-off bench reports this edge as
``bench_host_hold_edge``. Software that needs host requests sooner writes a smaller
``HOST_TIMEOUT`` within the first 256 cycles, which shortens the wait by the same formula, and
devices must then answer within that shorter timeout.

First APB access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access that starts (``apb_psel`` high) in the first ``pclk`` cycle after ``rst_n`` or
``presetn`` rises completes normally, and it may wait in ``apb_pready``. After a core reset the
core takes a request only once it has seen the request low, so no access is performed twice.
After an APB reset alone the APB side waits for a leftover acknowledge to fall before it raises
the next request.

The APB side raises its request to the core at the second rising edge of ``pclk`` after the
setup edge of an access (later when the previous acknowledge has not yet fallen), and only if it
sees the core out of reset at that edge. Counting the first rising edge of ``pclk`` at which
``rst_n`` is high as edge 0, an access that finds the APB side idle is performed normally when its
setup edge is edge 0 or later. One whose setup edge comes earlier raises no request and
completes with ``apb_pslverr`` at the fourth edge after its setup edge, reads 0 and writes
nothing, even when the core has already left reset. A request once raised is answered unless a
new core reset cuts it, so at the end of a core reset an access that completes with
``apb_pslverr`` has written nothing and one that completes without it has been performed. An
access whose setup edge is within the synchronizer's setup time of edge 0 may fall on either
side.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``, both as M9 pins in the abstract. The
grid inside the block has these parts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Arrangement
   * - M1, M2
     - horizontal rails
     - 0.018
     - on every row
   * - M5
     - vertical
     - 0.12, 0.6 over the macros
     - a ``VDD`` and ``VSS`` pair every 1.35 um over the core, and every 2.16 um over each macro
       down to its M4 supply bars
   * - M6
     - horizontal
     - 0.416
     - 5.4 um pitch per net, ``VDD`` half a pitch (2.7 um) from ``VSS``
   * - M7
     - vertical
     - 0.544
     - short pieces only, each joining an M8 strap to the M6 strap below it
   * - M8
     - horizontal
     - 1.6
     - one strap over every M6 strap, on its net, so the nets alternate every 2.7 um
   * - M9
     - vertical
     - 3.2
     - one strap per net every 25 um, ``VDD`` 6.25 um east of ``VSS``, with a second set halfway
       between them over the buffer field and the tracker row

The M9 straps are the pins. They run from y 1.87 um (``VSS``) or 2.15 um (``VDD``) to 244.09 um,
at these centres:

.. list-table::
   :header-rows: 1

   * - Net
     - x of the M9 strap centres (um)
   * - ``VSS``
     - 2.16, 27.16, 52.16, 64.66, 77.16, 89.66, 102.16, 114.66, 127.16, 152.16
   * - ``VDD``
     - 8.41, 33.41, 58.41, 70.91, 83.41, 95.91, 108.41, 120.91, 133.41, 158.41

Supply enters only from the chip's bump array. The drop analysis assumes bumps on a 50 um grid for
each rail, ``VSS`` half a pitch from ``VDD`` in both directions, each bump a 16 um pad that feeds
the M9 straps of its net under it at points every 4 um (the bump feed points in the sign-off
configuration, checked against the routed grid by ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - x 8.41, 58.41, 108.41, 158.41 and y 12.5, 62.5, 112.5, 162.5, 212.5
     - 20
     - 100, on the straps at x 8.41, 58.41, 108.41 and 158.41
   * - ``VSS``
     - x 33.41, 83.41, 133.41 and y 37.5, 87.5, 137.5, 187.5, 237.5
     - 15
     - 96, on the straps at x 27.16, 77.16, 89.66 and 127.16

The chip's bump array must put its bumps of each net over these points in the R0 placement of
every instance, or the drop figures below do not apply.

Drop and its share of the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 2% of the SS supply on each rail, 12.6 mV at 0.63 V,
and since the drops of the levels add, the limit has to be shared between the block and the chip
above its bump points. Release 1.3's sign-off drop analysis (run ``release_1_3b``), with ideal
supplies at the feed points and the block's power at TT with the workload's activity
(172.0 mW), gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Share of the 12.6 mV limit used by the block
     - Left for the levels above the bump points
   * - ``VDD``
     - 8.19 mV, 1.30% of 0.63 V
     - buffer data SRAM 5, at (82.2, 123.3) um
     - 65%
     - 4.4 mV, 0.70%
   * - ``VSS``
     - 9.33 mV, 1.48% of 0.63 V
     - buffer data SRAM 1, at (53.4, 122.9) um
     - 74%
     - 3.3 mV, 0.52%

The power figure rests on the kit's typical-only SRAM Liberty, which gives most of it, so it and
the drop are estimates. It is well above the plan's 65 to 75 mW, and eight instances draw about
1.4 W on that figure. How much of the remaining drop the bumps, the package and the
chip-level supply take is for chip integration to check.

Test
----

Scan is full scan with 16 chains. Chains 0 to 14 are in ``clk`` and chain 15 in ``pclk``, so no
chain crosses a clock domain. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The SRAM
macros are not on the chains. The scan chain table of ``release_1_3b`` (``make views``) gives the
chains as stitched:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Pattern at ``scan_out``
   * - 0
     - ``clk``
     - 803
     - inverted
   * - 1 to 14
     - ``clk``
     - 804
     - as loaded
   * - 15
     - ``pclk``
     - 78
     - as loaded

The scan flops have an inverted output only, so each flop inverts the stream once and a chain of
odd length delivers its pattern inverted at ``scan_out``. The chains hold all 12,137 flops of the
block.

In shift both clocks run at 10 ns (100 MHz) with ``scan_en`` high. ``scan_en`` is the only test
pin: it selects the scan input of every flop and also opens every clock gate, and it must be low
in functional operation. The block has no separate test-mode pin, and the resets need no test
control, because the reset synchronizers are ordinary scan flops and every reset is synchronous.
A load of the longest chain takes 804 shift cycles, 8.04 us. In ``release_1_3b`` the scan shift
simulation (``make scan_test``) passed a flush and a load through every chain on the final
netlist, 32 of 32 with no errors. Capture with test patterns was neither generated nor timed
beyond the functional mode.

Neighbour rules
---------------

The block relies on these rules. Each one closes a case that would otherwise deadlock, lose a TLP
or break the order.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Rule
     - Reason
   * - transaction layer
     - Sends an MRd on ``w_in`` only against a non-posted credit. It holds no credits after a core
       reset. The block then grants ``TRACKER_ENTRIES`` (512) credits, one ``w_in_np_credit`` pulse
       each, once ``e_cpl_flushed`` is high, and returns one for each freed entry or dropped MRd.
     - Every read that enters the buffer already owns a tracker entry, so no TLP waits behind a
       read.
   * - transaction layer
     - Never holds ``w_out_ready`` low because a non-posted request is blocked on its link, and
       has room for all 64 host requests.
     - A blocked host request at the head of ``w_out`` would hold up the completions behind it.
   * - transaction layer
     - Sends at most 64 data beats per TLP.
     - The buffer's look-ahead and the length check assume at most 4 KB of payload.
   * - transaction layer
     - Presents the TLP's digest on ``w_in_ecrc`` with the last beat, in the form that the
       interface specification gives.
     - The check compares it as a number with the computed CRC.
   * - fabric agent
     - Never holds ``e_req_ready`` low for a reason that applies to one class of TLP only.
     - Posted writes and completions must be able to pass a blocked read.
   * - fabric agent
     - Presents a host request on ``e_hreq`` only after every earlier host posted write to that
       port was accepted on ``e_cpl``.
     - ``w_out`` keeps acceptance order between its two inputs, so a host request cannot pass a
       host posted write.
   * - fabric agent
     - Never holds ``e_scpl_ready`` low while it waits for ``w_out`` to move.
     - A completer abort can wait at the head of the host path, and host requests behind it wait
       for it.
   * - fabric agent
     - Returns all completions of each read issued on ``e_req`` (a completion with an error
       status counts), with the tag as issued.
     - The read table has no timeout, so a lost completion keeps its entry and its credit.
   * - fabric agent
     - Holds ``e_cpl_flushed`` low from a core reset of the block until it holds no completion
       for a read issued before that reset. It must see the same reset as the block's ``rst_n``.
     - The read-table generation is one bit, so two core resets would otherwise let an old
       completion match a new read.
   * - fabric agent
     - Expects no digest on ``e_req`` and adds one itself where a destination needs ECRC.
     - The block consumes the digest and clears TD on every TLP that it sends on ``e_req``, so a
       peer-to-peer write leaves the block without ECRC.
   * - devices
     - Answer a host request within the timeout that was in force when it was sent on ``w_out``,
       and never after its completer abort.
     - The block aborts no request before it was sent, does not age a request while it refuses
       ``w_in``, and holds an aborted entry until ``w_in`` has been empty after the abort and the
       answers buffered for its port by then have passed. An answer sent before the abort therefore
       never answers a later request, but one sent after its completer abort can still be taken as
       the answer to a later request that holds the same host entry.
   * - devices and transaction layer
     - Keep ``w_in_valid`` high in every cycle in which a TLP is waiting to be sent on ``w_in``.
       A TLP counts as sent from the first cycle in which it waits.
     - The block takes an edge with ``w_in_valid`` low outside a TLP as proof that every answer
       sent before it has been accepted, and only then lets an aborted host entry go. One idle
       cycle while an answer waits can let its entry go early.

Software sets ``HOST_TIMEOUT`` so that host entries time out before the host's own completion
timeout, and the host then sees the block's completer abort. A timer tick is
(``HOST_TIMEOUT`` + 1) × 256 cycles, and an entry times out two to three ticks after its request
left on ``w_out``. A request that waits for a stalled ``w_out`` does not age, and the timer stands
still while ``w_in_ready`` is low, so the host's own timeout must also cover the longest stall of
``w_out`` and the longest time that the block refuses ``w_in``. At the reset value (0x3F) a tick is 14.9 us and an entry times out after 29.8 to 44.7 us.
The largest setting gives up to 45.8 ms.

As an example of the digest, the 3-dword MWr with TD set, Length 1, requester 0x0100, First DW BE 0xF, address
0x1000_0000 and data dword 0x1234_5678 (in ``w_in_data[31:0]``) arrives with these values:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``w_in_hdr[95:0]``
     - 0x10000000_0100000F_40008001
   * - bytes fed to the CRC
     - 41 00 C0 01 01 00 00 0F 10 00 00 00 12 34 56 78
   * - ``w_in_ecrc``
     - 0x201B8EB9

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Contents
   * - LEF abstract
     - ``views/waterbuck_dpc.lef``
     - outline, pins with their layers, obstructions on M1 to M9, supply pins on M9
   * - Liberty
     - ``views/waterbuck_dpc_slow.lib``, ``views/waterbuck_dpc_fast.lib``
     - port timing models at SS and FF, as above
   * - GDS
     - ``make views`` (build folder)
     - the layout. The kit's SRAM macros have LEF and Liberty views only, so their cells are
       empty and are placed by name
   * - netlist
     - ``make views`` (build folder)
     - scan-inserted gate-level Verilog
   * - SPEF
     - ``make views`` (build folder)
     - extracted parasitics of the routed block, one file per corner from the same rules
   * - SDC
     - ``make views`` (build folder), ``constraints/``
     - the constraints of both modes as written by the timer of the views stage, and both modes
       in the repository
   * - scan chain table
     - ``make views`` (build folder)
     - the 16 chains with their ports, length, clock and polarity
   * - clock summary
     - ``views/waterbuck_dpc_slow_clocks.txt``, ``views/waterbuck_dpc_fast_clocks.txt``
     - insertion at each clock port, flop spread, port registers about the mean and the arrival
       at every SRAM clock pin, at SS and FF

The SRAM timing in all views comes from the kit's typical-only models, so every figure that
depends on it is an estimate.

Open points
-----------

- Setup at SS inside the block is met by 10.3 ps in release 1.3's release run. The port budgets are the specification's
  and were met with their full values, but any rebuild of the block needs its own sign-off.
- Hold at FF is met by 4.7 ps in release 1.3's release run, on a path inside the block
  (``u_pwb.u_desc.g_entry[118].value[1]`` to a scan input of ``u_pwb.u_gate.g_port[3]``). In release 1.1 the worst FF hold path started at the ``e_req_ready``
  pin, with +0.95 ps at 0 ps input delay, while that release's fast model put the pin's hold
  bound 24.7 ps before the FF mean. The difference was not explained. In release 1.3 the same
  bound sets the FF early end of the window above, 26.2 ps before the mean.
- A mirrored placement (MY) was not built or checked, and the abstract does not allow it.
- How the bumps, the package and the chip supply share the remaining drop is not analysed here.
- Capture with test patterns and an ATPG coverage figure do not exist.
