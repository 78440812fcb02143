Waterbuck-DPC plan
==================

Waterbuck-DPC is the downstream-port-containment and uncorrectable-error unit of one x16 Gen5
root-port stack of the CPU. It sits between the stack's transaction layer on the west and the
fabric agent on the east. Each TLP that a device sends is checked and held in the block until
the check is done, and it goes on to the fabric only if it is clean and older than its port's
error mark. When a port is contained, its later TLPs are dropped, completions returning to it
are dropped, and the host's outstanding non-posted requests to it are answered with
completer-abort completions. The block is placed eight times, once per stack, and is built flat
in ASAP7 at 1.1 GHz (909 ps) with about 50,000 standard cells (estimate) and 19 SRAM macros.

Ports and registers are specified in the interface specification, and the signals between the
units in the microarchitecture page. Nothing has been synthesized yet, so each size, delay and
power figure on this page is an estimate unless it comes from the kit's LEF or the interface.

Units and operation
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Storage
   * - ``dpc_check``
     - ``w_in`` boundary, header legality, length, poisoned bit, ECRC, per-port sequence
       numbers, error events
     - flops
   * - ``dpc_pwb``
     - holds all inbound TLPs in arrival order, commit gate against the port marks, egress
       to ``e_req``
     - ten 128x64 macros, descriptor FIFO (128 entries) and prefix FIFO (16) in flops
   * - ``dpc_tracker``
     - read table, host table, completion lookup and header rebuild, ``w_out`` merge,
       containment walks, completer aborts on ``e_scpl``
     - four 128x64 macros, one 64x64 macro, valid and drop bits in flops
   * - ``dpc_hdr_log``
     - 64 error records per port
     - four 64x256 macros
   * - ``dpc_regs``
     - APB4 slave, crossing from ``pclk`` to ``clk``, status, mask, severity, trigger and
       log window
     - flops

The top, ``waterbuck_dpc``, holds the reset synchronizers and wires the units together.

Take a 256-byte memory write from a device on port 1 as an example. It arrives on ``w_in`` as
four beats, with the header on the first beat and the digest on ``w_in_ecrc`` with the last.
At the first beat the check pipeline gives it port 1's next sequence number, say 212. The beats
are written into the data SRAMs as they arrive, and the check result is known three cycles after
the last beat. The gate then compares 212 with port 1's mark. With no mark set the write is
released, read back from the SRAMs and sent on ``e_req``. A memory read takes the same path and
at the gate also takes a read-table entry, whose index and generation become its tag on
``e_req``. The fabric's completion returns on ``e_cpl``, finds its entry by that tag, gets the
device's requester ID and tag back, and leaves on ``w_out``. Host requests enter on ``e_hreq``,
take a host entry and leave on ``w_out`` in acceptance order with the fabric traffic. The
device's completion comes back through ``w_in`` and the gate like any TLP and leaves on
``e_req`` with the host's tag restored.

Had the write failed its ECRC with the error unmasked, fatal and trigger enabled, the gate would
drop it and set port 1's mark to 212. From then on the port's TLPs at or above the mark are
dropped while the other three ports keep flowing. The tracker walks both tables for port 1, so
that late fabric completions for its reads are dropped and each of its outstanding host requests
gets exactly one answer. Software releases the port by clearing its trigger status.

Clean posted write latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the write's last beat is accepted on ``w_in``. Without contention
the first beat is valid on ``e_req`` in cycle 9, against the specification's limit of 10.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1 to 3
     - decode and ECRC (per-beat remainders, accumulation, correction for the dwords that the
       last beat does not carry)
   * - 4
     - descriptor marked checked and clean
   * - 5
     - commit gate: port select, compare with the mark, grant, pointer update
   * - 6
     - SRAM read address registered
   * - 7
     - SRAM access (218 ps) and capture
   * - 8
     - header rewrite, output register loaded
   * - 9
     - first beat valid on ``e_req``

The gate works on a head descriptor that was prefetched into a register, so its decision fits in
one cycle (about 500 ps at SS, estimate). Each ECRC stage takes about 550 ps and an SRAM read to
its capture register about 350 ps (estimates).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Load (mW, estimate)
   * - buffer data, 128 beats of 512 bits
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247
     - 2.0 each
   * - buffer headers, 128 of 128 bits
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 562
     - 2.0 each
   * - read table, 512 entries
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,124
     - 2.0 each
   * - host table, 64 entries
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 234
     - 1.0
   * - header log, 64 records per port
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 6,224
     - 2.5 each
   * - total
     -
     - 19
     -
     - 10,391
     - 39

The signal pins are on the macro's west edge in R0, on M4, and the supply pins are M4 stripes
across the macro. M1 to M4 are blocked over the macro, while M5, M6 and M7 pass over it. The kit
gives one typical timing view per macro, so all SRAM timing is an estimate and sign-off derates
these instances by 10%.

Throughput
----------

The block must carry one beat per cycle in each direction, which is one 256-byte write every four
cycles.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Rate needed
     - How it is met
   * - ``w_in`` beats
     - 1 per cycle
     - ``w_in_ready`` is registered from a four-cycle look-ahead of buffer space, and the eight
       data macros take one 512-bit word per cycle
   * - 256-byte writes
     - 250 per 1,000 cycles
     - the digest has a separate field, so such a write is four beats
   * - one-beat TLPs
     - 1 per cycle
     - one header write and one gate decision per cycle, and the gate decides the next TLP while
       the current one streams out
   * - ``w_out`` beats
     - 1 per cycle
     - one table lookup per completion at its first beat, merge streams one beat per cycle
   * - outstanding reads
     - 512
     - each 256 entries cover about 1 us of read latency at line rate, so 512 cover about 2 us

With about 13 beats in flight at full rate, the 128-beat buffer absorbs about 115 cycles of
``e_req`` backpressure before ``w_in_ready`` falls (estimate). The prefix FIFO holds a prefix from
the first beat until egress, about 11 cycles, so 16 entries carry one-beat prefixed TLPs at full
rate with a few slots left for backpressure.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count (estimate)
     - Cell area each (um2)
     - Area (um2, estimate)
   * - flops, as ``SDFHx1``
     - 14,000
     - 0.365
     - 5,100
   * - ECRC XOR2 (``XOR2x2``, the ``xp`` cells are barred)
     - 7,000
     - 0.160
     - 1,120
   * - other logic
     - 29,000
     - 0.10
     - 2,900
   * - sum
     - 50,000
     -
     - 9,120
   * - carried in the plan
     -
     -
     - 9,800

The flops break down as 3,050 boundary bits, 2,600 in the pipeline and egress, 1,800 in the
descriptor FIFO, 530 in the prefix FIFO, 1,150 tracker bits, 1,000 in the registers and log, and
about 3,900 in control, counters and timers. We carry 9,800 um2, about 7% over the sum, for the
clock tree, tie cells and buffering that the counts leave out. Hold buffers come on top (see
Clocking).

Core and outline
~~~~~~~~~~~~~~~~

At the starting utilization of 50% of cell plus macro area, the core is
(9,800 + 10,391) / 0.5 = 40,380 um2. As a 3:2 rectangle taller than wide this is 164.1 um by
246.1 um, which we round to 3,040 sites by 912 rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (estimate)
   * - outline (die and core)
     - 164.16 um x 246.24 um
   * - core area
     - 40,423 um2
   * - utilization at floorplan
     - 49.9%

The outline is fixed at RTL freeze from the synthesized area.

Placement area by region
~~~~~~~~~~~~~~~~~~~~~~~~

Rows left after macros and their keep-outs, for the regions of the floorplan below:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2, estimate)
     - Main contents
   * - north band, between the log macros
     - 4,370
     - registers, APB side, log control
   * - inbound corridor
     - 6,700
     - ``w_in`` and ``e_req`` boundary, check pipeline, gate, egress
   * - buffer field band, beside and between the macros
     - 7,200
     - descriptor and prefix FIFOs, SRAM-side registers, tie cells of the write masks
   * - outbound corridor
     - 6,500
     - ``e_cpl``, ``e_hreq``, ``e_scpl`` and ``w_out`` boundary, lookup, rebuild, merge
   * - south band, around the tracker row
     - 2,300
     - valid and drop bits, walks, host timer, clock root, reset synchronizers
   * - total
     - 27,100
     - 9,800 um2 of cells, 36% on average

The inbound units need about 3,000 um2 of cells (estimate), 45% of the inbound corridor, which is
why the descriptor and prefix FIFOs go beside the buffer field rather than in the corridor.

Pins per edge
~~~~~~~~~~~~~

West and east pins use the horizontal layers M4 and M6, north and south pins the vertical layers
M5 and M7. We put pins on alternate tracks, which gives 18.2 slots per um of edge (1 / 0.096
plus 1 / 0.128). The corner macros block 46.8 um at each end of the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Open length (um)
     - Slots
     - Pins
     - Use
   * - west
     - 246.24
     - 152.64
     - 2,782
     - 1,361
     - 49%
   * - east
     - 246.24
     - 152.64
     - 2,782
     - 1,621
     - 58%
   * - north
     - 164.16
     - 97.66
     - 1,780
     - 95
     - 5%
   * - south
     - 164.16
     - 97.66
     - 1,780
     - 35
     - 2%

West carries ``w_in`` (710), ``w_out`` (646), ``w_contain`` (4) and ``w_in_np_credit``. East
carries ``e_req`` (678), ``e_cpl`` (646), ``e_hreq`` (164), ``e_scpl`` (132) and
``e_cpl_flushed``. North carries the APB group (85), the RAS outputs (8), ``pclk`` and
``presetn``. South carries ``clk``, ``rst_n``, ``scan_en`` and the 32 scan pins.

Track demand of the corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A corridor is 42.72 um tall, which holds 890 M4 and 667 M6 tracks. After the router's 25% layer
derate and about 10% for the M6 straps, 1,118 of them are usable. M2 adds about 300 tracks for
through routes (a third of its derated tracks, the rest serve cell pins). Over the buffer field
only M6 runs horizontally, 709 usable tracks in its 67.2 um.

Inside the buffer field each vertical cut crosses the same SRAM traffic, the writes to the
columns east of it and the reads from the columns west of it, 640 bits in all. The worst cuts are
near the centre line:

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires (estimate)
     - Usable tracks
     - Use
   * - inbound corridor: SRAM data 640, prefix in and out 64, addresses and enables 40,
       descriptor and gate 60
     - 800
     - 1,118 (M4, M6), 1,418 with M2
     - 72%, 56%
   * - outbound corridor: ``e_cpl`` stream 645, ``e_hreq`` stream 163, rebuild fields and
       control 60
     - 870
     - 1,118 (M4, M6), 1,418 with M2
     - 78%, 61%
   * - whole block at the centre line, both corridors plus M6 over the field
     - 1,670
     - 3,545
     - 47%
   * - field channel serving two columns (four macros of about 145 pins)
     - 580
     - 995 (M3, M5, M7 in the 12 um channel and M5, M7 over the two columns)
     - 58%

The outbound corridor is the tighter one, and the M6 tracks over the field are its relief. The
track-count script checks these figures before placement.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The farthest sinks (the north band's flops and log macro clock pins) are about 300 um from the
clock pin along the path the clock takes, up the centre channels and out along the band.

.. list-table::
   :header-rows: 1

   * - Part, at SS with LVT clock cells (first plan)
     - Delay (ps, estimate)
   * - root buffer at the pin
     - 35
   * - about 300 um of buffered M5 at 0.5 ps/um
     - 150
   * - clock gate driving its group
     - 55
   * - one or two leaf levels
     - 50
   * - sum
     - 290
   * - with the 5% late derate
     - 305
   * - budget given to the tree
     - 320
   * - specification limit at any flop or SRAM clock pin
     - 350

Power estimate
~~~~~~~~~~~~~~

At TT with the activity of the workload run:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power (mW, estimate)
   * - SRAM macros
     - 14 x 2.0 + 4 x 2.5 + 1.0
     - 39
   * - flop clock pins
     - 14,000 flops, about 0.75 fJ per cycle, about 70% clocked
     - 8
   * - clock tree
     - about 8 pF switched at 0.7 V
     - 4
   * - data path and ECRC
     - boundary and pipeline data at about 50% activity, ECRC trees, control
     - 15 to 22
   * - leakage
     -
     - 1
   * - total
     -
     - 65 to 75

The block average is 1.7 W/mm2. The buffer field puts about 23 mW on its 5,230 um2, 4.4 W/mm2,
and the tracker row is close to that, so these two areas set the grid.

Sign-off's power check of the closing run (``closing3``) gives two figures that must be kept apart.
The cells take 29.5 mW at TT with the workload's activity (internal, switching and leakage of every
standard cell, clock tree included). The macros take 142.6 mW in their own Liberty, whose single
typical corner and flat per-access energies are an estimate and far above the specification's load
figures. With the specification's per-macro figures (39 mW) the block takes 68.5 mW, within the
estimate above. The grid was sized, and the project's own drop run (``make flow-ir``) is made, with
those figures. Sign-off's ``ir`` check loads the grid with the Liberty total of 172.1 mW, so its
drop is the pessimistic one.

IR drop budget
~~~~~~~~~~~~~~

The limit is a static drop of 2% on each rail at the SS supply of 0.63 V, 12.6 mV, measured from
the bump points.
We share it between the metal levels, since their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop (mV)
   * - M8 and M9 mesh, from the bump points to the M7 vias
     - 1.2%
     - 7.6
   * - M5, M6 and short M7 straps
     - 0.5%
     - 3.1
   * - M1 and M2 rails, macro M4 supply pins
     - 0.3%
     - 1.9
   * - total
     - 2.0%
     - 12.6

About 100 mA flows in each rail (estimate). Bumps sit on a 50 um grid for each rail, about 16 per
rail over the block, so an average bump feeds about 6 mA. Over the buffer field the load is about
2.5 times the average, which is why the M8 and M9 mesh is denser there.

Floorplan
---------

The two streams cross the block from west to east, and over a macro only M6 runs horizontally.
So each stream gets a macro-free corridor across the full width, and the macros sit in bands
between and beside the corridors. From north to south:

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
     - Contents
   * - north band
     - 46.8
     - log macros of ports 0 and 1 in the north-west and north-east corners, APB and RAS pins,
       registers and log logic between them
   * - inbound corridor
     - 42.72
     - ``w_in`` pins and check pipeline in the west third, gate in the middle, egress and
       ``e_req`` pins in the east third
   * - buffer field
     - 67.2
     - ten buffer macros in five columns of two, FIFOs beside them
   * - outbound corridor
     - 42.72
     - ``e_cpl``, ``e_hreq`` and ``e_scpl`` pins and lookup in the east, ``w_out`` merge and
       pins in the west
   * - south band
     - 46.8
     - log macros of ports 2 and 3 in the south-west and south-east corners, tracker row between
       them at the top of the band, clock, reset and scan pins in the 13.2 um strip below it

The rows add up to 246.24 um. Note that the tracker row shares the south band with the log
macros. Stacked as a separate row it would need 254.4 um of height before any keep-out.

Macros
~~~~~~

The macros of the buffer field and the tracker row stand in columns. Two columns abut back to
back (R0 on the west, MY on the east), so their pin edges face outwards into 12 um channels. The
field's middle channel and the tracker row's centre channel lie on the centre line and carry the
clock north. Positions are the lower-left corners in um (about):

.. list-table::
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
     - Pins face
   * - log, port 0 / port 1
     - 0 / 130.91
     - 199.44
     - MY / R0
     - the centre
   * - log, port 2 / port 3
     - 0 / 130.91
     - 0
     - MY / R0
     - the centre
   * - buffer data 0, 1 (column 1, two stacked)
     - 59.0
     - 89.52, 123.12
     - R0
     - channel 47.0 to 59.0
   * - buffer data 2, 3 (column 2)
     - 67.36
     - 89.52, 123.12
     - MY
     - channel 75.72 to 87.72
   * - buffer data 4, 5 (column 3)
     - 87.72
     - 89.52, 123.12
     - R0
     - channel 75.72 to 87.72
   * - buffer data 6, 7 (column 4)
     - 96.08
     - 89.52, 123.12
     - MY
     - channel 104.44 to 116.44
   * - buffer headers 0, 1 (column 5)
     - 116.44
     - 89.52, 123.12
     - R0
     - channel 104.44 to 116.44
   * - read table banks 0 / 1
     - 55.0 / 63.36
     - 13.2
     - R0 / MY
     - 43.0 to 55.0 / centre 71.72 to 83.72
   * - read table banks 2 / 3
     - 83.72 / 92.08
     - 13.2
     - R0 / MY
     - centre 71.72 to 83.72 / 100.44 to 112.44
   * - host table
     - 112.44
     - 13.2
     - R0
     - channel 100.44 to 112.44

The headers sit in the column nearest the egress and the data columns nearest the check
pipeline. Each log macro faces at least 10 um of free rows in front of its pin edge. A macro
edge that does not abut another macro has a 2.16 um keep-out for standard cells, which is
included in the channel widths above.

Pin windows
~~~~~~~~~~~

Each group sits on the edge and in the window nearest its first register, in bit order. The
windows reach into the field band where the edge beside it is free of macros.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layers
     - Window (um, about)
     - Use of slots
   * - ``w_in``, ``w_in_np_credit``, ``w_contain``
     - west, M4 and M6
     - y 123 to 199
     - 51%
   * - ``w_out``
     - west, M4 and M6
     - y 47 to 123
     - 46%
   * - ``e_req``
     - east, M4 and M6
     - y 123 to 199
     - 49%
   * - ``e_cpl``, ``e_cpl_flushed``
     - east, M4 and M6
     - y 67 to 123
     - 63%
   * - ``e_hreq``, ``e_scpl``
     - east, M4 and M6
     - y 47 to 67
     - 81%
   * - ``apb_*``, ``pclk``, ``presetn``, ``ras_*``
     - north, M5 and M7
     - x 60 to 110
     - 10%
   * - ``clk``
     - south, M5
     - x 82.08 (centre line)
     -
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5 and M7
     - x 60 to 104, beside ``clk``
     - 4%

Signals route on M2 to M7 with M1 for cell pins, and M8 and M9 carry power only.

Clocking
--------

The clock pin drives one root buffer placed at the pin. Every clock gate is first cloned until each
copy drives at most 16 flops within 24 um, and each copy is placed at the centre of its group, so
that a gate works as a leaf driver. The tree builder then builds the root nets and balances the
gates' clock pins and the ungated flops together, using the wire RC of M5 for clock nets. We build
no trunk by hand, because the tree builder does not balance gated branches below a fixed trunk.
Clock buffers and clock gates are SLVT: at 0.63 V the LVT tree of the first routed block spent 240
of its 375 ps of insertion in its cells. A flop that the builder hangs high on the tree, more than
25 ps ahead of the flop mean, gets one to three small buffers in front of its clock pin. The
builder's last level joins each branch point to the leaf buffers of its region, and the router
would make a chain of such a net, so every net above the leaves with more than two loads over 40 um
is split into groups of at most five, each driven by a copy of the buffer at the branch point. The
router builds clock nets close to shortest paths from their drivers (``set_routing_alpha
-clock_nets 0.8``). We aim for about 50 ps of flop skew after the tree, below the 80 ps limit,
because routing adds RC to the clock nets after the tree is built (*CTS optimization in practice:
from skew trade-offs to convergence strategy*, in Chinese, section 6.1).

SRAM clock pins are disconnected before the tree is built and hung on the register tree
afterwards, at a node that makes them arrive 30 to 60 ps ahead of the flop mean. There is no
separate macro tree. The early clock helps both sides of the macro:

.. list-table::
   :header-rows: 1

   * - Path (estimate)
     - SRAM clock at the flop mean
     - 45 ps early
   * - hold at an SRAM input at FF (50 ps hold, 10% derate, flop 40 ps early)
     - 66 ps short
     - 21 ps short
   * - room after an SRAM read at SS (218 ps, 10% derate)
     - 590 ps
     - 635 ps

In the closing run (``closing3``) the SRAM clock pins land between 45.3 ps ahead of the flop mean
and 33.4 ps behind it at SS (``make measure``), outside this window for most macros and within the
350 ps insertion limit at every pin (302.9 ps at most). Every SRAM path still meets timing in
sign-off: setup +31.2 ps into and +7.6 ps out of the macros at SS, hold +9.4 ps into and
+130.1 ps out of them at FF. The window is therefore a means, not a limit.

With the macro clocks on time, the 2,256 SRAM input pins would need about 10,000 hold buffers,
7.5% of the cell area. Hung 45 ps early they need about 4,500 (3.4%). The inputs with a minimum
delay of 0 ps need up to three buffers each at FF (at most 3.7%), so hold buffers stay under the
10% limit with a little margin (estimate).

Flops are LVT and clock cells SLVT. Logic maps to LVT and RVT, with SLVT only where timing repair
needs it, held under 35% of cells. Flops are mapped as ``DFFHQN`` and swapped for their ``SDFH`` scan
twins before placement, because the platform keeps scan flops out of synthesis.

``pclk`` (5 ns) gets a small separate tree from its north pin. The only paths between ``clk`` and
``pclk`` are the APB handshake and the reset synchronizers, each through ``dpc_sync``. The clock
summary reports the arrival at each SRAM clock pin and the flop spread.

Reset
-----

All flops have synchronous active-low resets. ``rst_n`` and ``presetn`` each pass a two-flop
synchronizer into its domain, and ``rst_n`` is also synchronized into ``pclk`` so that the
APB side can finish pending accesses with ``apb_pslverr`` while the core is in reset. ``rst_n``
must therefore stay low for at least three ``pclk`` periods (15 ns). The two generation bits of
the tracker tags are not reset and toggle on each core reset. After a core reset the block grants
its read credits only once ``e_cpl_flushed`` is high.

A core reset alone loses the buffered TLPs, outstanding reads and outstanding host requests,
releases all ports and leaves the APB side running. An APB reset alone leaves the core registers
as they are. What each reset does at the ports is specified in the interface specification.

Scan
----

Scan uses 16 chains, 15 in ``clk`` (about 925 flops each, estimate) and chain 15 in ``pclk``
(about 150 flops), so no chain crosses a clock domain. Chains are stitched in placement order,
and once the clock gates are cloned each chain visits its flops leaf by leaf, so that neighbours
in a chain see the same clock and their shift paths need few hold buffers. In shift mode both
clocks run at 10 ns with ``scan_en`` high, which also opens all clock gates. A load takes about
9.3 us. The SRAM macros are not on the chains.

``scan_en`` reaches about 13,000 pins (every scan flop and clock gate). It is buffered by a
planned tree after global placement: a leaf ``BUFx4`` drives at most 20 pins within 30 um, each
level above groups at most 12 buffers of the level below, and the port buffer is a ``BUFx12``.
The slew at its pins then stays far under the 320 ps limit even when routing lengthens the
wires.

Power grid
----------

The grid has these parts:

- M1 and M2 rails on each row, stopping at the macro keep-outs.
- M5 vertical and M6 horizontal straps over the whole core, at starting pitches of 2.16 um and
  4.32 um. M5 straps run over each macro and drop to its M4 supply pins.
- Short M7 straps only where M6 meets M8, so that M7 stays free for signals.
- An M8 and M9 mesh, at half pitch over the buffer field and the tracker row.
- Bump points on a 50 um grid for each rail, the two rails offset by half a pitch (25 um), each
  modeled as the M9 strap points under a 16 um pad.

The grid run with the macro loads of the memory table checks each level against its share of the
drop before placement, and sign-off checks the total.

Plan against the closing run
----------------------------

The closing run (``closing3``, ``runs/closing_run.rst``) differs from the plan's figures here:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (estimate)
     - Closing run
     - Why they differ
   * - cells
     - 50,000
     - 55,382 synthesized, 70,978 placed
     - registers are kept apart (``runs/rtl_check.rst``), and the tree, hold and scan-enable
       buffers come after synthesis
   * - flops
     - 14,000
     - 11,921
     - the control estimate of 3,900 flops was high
   * - cell area
     - 9,800 um2
     - 10,312 um2 routed
     - hold buffers (5.28% of cell area) and the clock tree
   * - utilization at floorplan
     - 49.9%
     - 49.3%, 53.9% routed
     - the outline was fixed at RTL freeze from a slightly smaller netlist
   * - clock insertion at SS
     - 320 ps budget
     - 308.4 ps at the latest flop, mean 269.5 ps
     - within the budget; the SLVT clock cells and the split of wide tree nets keep it there
   * - flop skew
     - about 50 ps after the tree
     - 63.9 ps at the tree stage (estimates), 74.1 ps routed
     - routing adds RC on the nets above the leaves
   * - SRAM clock pins
     - 30 to 60 ps ahead of the flop mean
     - 45.3 ps ahead to 33.4 ps behind
     - see Clocking; every SRAM path meets timing
   * - power at TT
     - 65 to 75 mW
     - 172.1 mW by Liberty, 68.5 mW with the specification's macro loads
     - see Power estimate
   * - IR drop, VDD and VSS
     - 2% in all, 1.2% of it in the M8 and M9 mesh
     - 1.171% and 1.335% with the Liberty load
     - within the budget at more than twice the planned load

Verification
------------

The interface specification and a transaction-level reference model (``model/``) come before the
RTL. The reference model is written in SystemVerilog and predicts each transfer on the output
streams and each register read. The self-checking top-level testbench (``tb/``) is written from
the interface, apart from the RTL. It plays the transaction layer with its devices on the west and
the fabric agent on the east, keeps the neighbour rules of the integration notes, and compares
the outputs against the model. A run ends with ``BENCH PASS`` only if all its checks passed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - both directions saturated with 256-byte writes with TD set, reads and completions. It prints
       the four figures (inbound and outbound beats per 1,000 cycles, 256-byte writes per 1,000
       cycles, clean write latency) and gives the activity for power
   * - ``+test=errors``
     - all error classes, masks, severities, RAS pulses, log records read back
   * - ``+test=contain``
     - triggers by TLP, message and software, the mark rules, a trigger right behind a failing
       TLP, sequence wrap of a contained port
   * - ``+test=release``
     - release under ``e_req`` backpressure and during walks, traffic after release and across a
       wrap
   * - ``+test=tracker``
     - full table, peer-to-peer reads beyond the table size, one bank full, walks racing frees and
       reuse, stale and unexpected completions
   * - ``+test=host``
     - full host table, order on ``w_out``, completions racing the host walk, aborts, host-entry
       timeout
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic and mid-access, old completions after the reset, two resets
       with ``e_cpl_flushed`` low, an access and a beat in the first cycle after
   * - ``+test=apb_reset``
     - ``presetn`` alone in mid-access, an access in the first cycle after
   * - ``+test=regs``
     - reset values, access types, byte strobes, unmapped addresses, log overflow and clear
   * - ``+test=prefix``
     - prefixed TLPs at full rate, ECRC over prefixed TLPs against vectors made by zlib
       (``tests/cases``)
   * - ``+test=random``, seeds 1 and 2
     - mixed random traffic, backpressure, errors, containment and release against the model

The containment and ordering rules are model-checked in Murphi, and ``make model`` runs both
models. The message model covers TLPs with sequence
numbers, marks, the three triggers, release, reads and host requests with their completions,
completer aborts and core resets with the generation bits and ``e_cpl_flushed``. The pipeline model
runs the buffer, head register, gate, egress, host lookup, read table, free list and walks cycle
by cycle, with only the stalls and bypasses that the specification states. Both use the smallest
size at which requests collide: two ports and a sequence space of four with the blocked bit, one
read entry and one or two host entries in the message model, and three read entries in two banks
with one host entry in the pipeline model. They check entry ownership, data to the right requester,
order, one answer per host request, the mark rules and deadlock. Each counterexample becomes a
bench case, and the protocol-model page records the sizes, what each model leaves out and what it
found.

A short four-state simulation in Icarus checks that no control output is unknown after reset, and
a scan shift simulation passes a pattern through each chain. Sign-off is
``signoff run signoff/waterbuck_dpc.toml`` against the locked limits. Scripts in the project
measure what it does not: insertion delay and skew at the flop and SRAM clock pins, the
hold-buffer and SLVT shares, the floorplan and scan targets, and the track counts and grid drop
before placement.
