Release 1.1: host-table ECO
===========================

Release 1.1 changes the host table so that a completion beyond its request's Byte Count, or any
other completion for an earlier use of an entry, misses instead of answering the request that
holds the entry now (``doc/interface.rst``, review rows E1 to E4 in ``doc/design_review.rst``).
The entry generation toggles at every free, and the host table's free list searches upward from
the entry it handed out last. The change is an ECO on release 1.0's routed database before fill,
by the scripts in ``eco/eco1/`` and the targets in ``eco/eco1/eco1.mk``. This record covers the
runs of 22 and 23 December on commits 14107b1 to 8edb785. The ECO database is routed clean but
misses setup at SS, so release 1.1 is not signed off.

Release 1.0 rebuilt
-------------------

``make flow-eco`` (8 threads) rebuilt release 1.0 to ``10_eco.odb`` from an empty build on a new
machine in 81 minutes (detailed route 52 minutes, 34 GB). Every figure that the closing run
records came out the same: 55,382 synthesized cells, 67,271 cells placed, 6,617 hold buffers at
the tree and +20.8 ps setup, +12.2 and +8.8 ps at global route, 0 markers after routing, and the
timing ECO from -27.1 ps to +0.3 ps with 110 cells to SLVT and 9 slow-net drivers to SLVT. The
router's log counted 25,247 violations after its first pass where the closing run's record gives
32,032. Its later passes and the result agree, and the views were not rebuilt in this run.

The change and its size
-----------------------

The gate-level change is written by hand as RTL of the changed logic only
(``eco/eco1/host_patch.v``), cut at nets of the release 1.0 database, and mapped to cells by Yosys
with the flow's own libraries, barred cells and delay target (``eco/eco1/patch_synth.tcl``). A
comparison of two whole netlists was not used: the two synthesis runs differ all over the block
(see the equivalence section), and a copy of the registers' whole fan-in cones would have
duplicated the 64-to-1 lookup multiplexers on the clock-gate enable.
``eco/eco1/boundary.tcl`` finds the cut nets by register, clock-gate and macro names and checks
the structure around each (the abort index behind an odd number of inverters, the reset behind
the tracker's ``in_reset``, the allocation as an inverted AO21 of the candidate's valid), and
stops on anything else.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells of the mapped change (108.2 um2)
     - 1,045
   * - cells of the old cone, left without loads and removed
     - 343 (341 from synthesis, 2 placement buffers)
   * - start nets whose pins change
     - 295
   * - flops added
     - 0, so the scan chains and their table stay

Timing before the ECO script
----------------------------

The changed paths were timed at SS on release 1.0's global-route database (``9_grt.odb``) with
the change applied and placement parasitics, against the same database unchanged. The first
mapping formed the index as the SRAM's read address, which is the lookup-or-abort multiplexer,
and decoded it ahead of the generation flops. The lookup valid that drives that multiplexer comes
out of the buffer's head logic at about 820 ps, so the generation D path missed by 129.9 ps. The
candidate refresh, taken from the allocation enable after its inverter and a 16-load buffer,
lost 160 ps, and the valid group's enable lost 58 ps to the extra loads on its reset and
generation-enable inputs. The second mapping decodes the lookup and abort indexes early and
selects between them with the lookup valid just ahead of each flop, behind its own buffer tree,
takes the refresh from the AO21's two inputs, and forms the generation enable from the NAND2's
own inputs.

.. list-table::
   :header-rows: 1

   * - Slack at SS (ps), placement parasitics
     - release 1.0
     - first mapping
     - second mapping
   * - generation clock-gate enables
     - +128.3
     - +27.3
     - +33.7
   * - valid clock-gate enables
     - +50.3
     - -7.5
     - +92.3
   * - generation flops D
     - +125.9
     - -129.9
     - +197.5
   * - valid flops D
     - +87.1
     - +35.3
     - +87.2
   * - candidate index D
     - +169.0
     - +9.6
     - +85.7
   * - candidate valid D
     - +172.6
     - +95.8
     - +215.5
   * - host SRAM read address
     - +145.7
     - +137.2
     - +136.5
   * - whole block
     - -8.1
     - -129.9
     - -8.1

Hold at FF stayed at +8.2 ps for the block in all three. These are estimates on an unrouted
change. The routed and extracted figures belong in this record once the ECO database is routed.

Equivalence
-----------

A full synthesis of the patched RTL (``make eco1_resynth``, 54,905 cells) is not a usable
``files.synth``. Against it, ``equiv`` proved every register of the host table, but left the 32
registers ``u_check.u_ecrc.s2_block`` undecided::

    ERROR equiv        5 of 6 items passed, 180 s
            error registers: 32 of 11921 registers' next states are undecided: u_check.u_ecrc.s2_block[0], ...

The two syntheses map the ECRC's XOR trees in another association, and ABC's ``&sat`` with a
conflict limit of 1,000,000 had not decided them after 15 minutes. ``files.synth`` is therefore
release 1.0's synthesized netlist with the same change applied by the same scripts
(``eco/eco1/netlist.tcl``), and the patched RTL is compared with the layout by sign-off's ``rtl``
check. On the change applied to ``9_grt.odb``, ``equiv`` against that netlist passed 6 of 6 in
25 s. The first run of it failed on the 64 generation flops, because the read-address
multiplexer's select reaches the lookup side through another buffer in the synthesized netlist,
and the boundary took the select for the index there. The boundary now compares nets behind
their buffers.

Placement of the new cells
--------------------------

``eco/eco1/place.py`` reads the start layout's DEF and puts each new cell at free sites near the
mean of its neighbours, no start cell moved. Around the host table, 26,040 free sites have an M2
wire over them and 2,177 have nothing, and no free site has an M1 or V1 shape of a signal net.
Asking for M1, V1 and M2 clear left 739 of the 1,045 cells on blocked sites, with 612 nets to be
routed again. ASAP7 cells have their pins on M1 alone, so an M2 wire over a cell without a via
touches nothing. The script now prefers a clear run, then a run with M1 and V1 clear where every
signal pin keeps an M2 track free above it, and only then a blocked run whose nets are routed
again:

.. list-table::
   :header-rows: 1

   * - Sites
     - M1, V1, M2 clear
     - M1, V1 clear, M2 track free over every pin
     - blocked
     - nets over them
     - distance to target, median and max
   * - clear or blocked
     - 306
     - not used
     - 739
     - 612
     - 1.98 um, 13.01 um
   * - graded
     - 132
     - 913
     - 0
     - 0
     - 1.04 um, 9.89 um
   * - graded, at most 15 signal pins per um2
     - 178
     - 867
     - 0
     - 0
     - 6.48 um, 19.91 um
   * - the same, targets relaxed again around the placed cells every 25 cells
     - 184
     - 860
     - 1
     - 2
     - 4.10 um, 19.07 um

Packed beside their loads, the graded placement raised the signal pins in the densest 5 um bins
from 13.7 to 32.4 per um2 and filled the free sites there (97% of the bin covered), where 99% of
the block's bins have fewer than 16.6. No route converged on it (next section). The site search
now keeps every 5 um bin at 15 signal pins per um2 at most, counting the start cells' pins, and
looks up to 120 rows away: the change then spreads over 58 bins. Timed as before on the edited
database with placement parasitics, the changed paths kept their margins at SS: the generation
clock-gate enables +15.1 ps, the candidate index +50.2 ps, every other group +87 ps or more.

The cells are legalised one at a time, those with boundary pins first, and the targets were set
once, from the unplaced change. The search tree's inner cells have no boundary pin, so they came
late, when the room near their targets was taken, and landed 8 to 10 um from them while their
neighbours were already fixed elsewhere (``eco1_host_206``, ``_551``, ``_580`` and ``_531`` on the
candidate path that the second route missed). ``place.py`` now fixes each cell where it lands and,
every 25 cells, relaxes the unplaced cells' targets around the placed ones for 30 rounds. The
half-perimeter of the change's nets fell from 17,054 to 14,351 um (``place_report.txt``).

Routing
-------

Three routes on the full database did not converge, and each was stopped.

1. Incremental global route and ``detailed_route`` with only the changed nets' wires destroyed (as
   release 1.0's ECO stage does), on the clear-or-blocked placement. The router assigned tracks
   for the whole block (``Done with 353577 vertical wires``, 30.9 GB), which is a full detailed
   route, and the run was stopped there.
2. The same on the graded placement. The router stopped on a pin that the change does not touch
   (``DRT-1231 Pin u_tracker.g_cpl_slot\[3\].u_slot.q\[266\]$_DFF_P_/SE does not have access
   point``), and the second route's first pass ended at 44,960 violations.
3. Full global route, then the guides of the 73,918 other nets dropped. Its passes ended at
   23,065, 13,123 and 12,227 violations, spread over M2 to M7.

The route now runs in three sessions. ``edit_db.tcl`` applies the change to ``10_eco.odb``,
destroys the wires of the nets to be routed, runs a global route of every net and writes the
database, its DEF and the guides. ``route_held.tcl`` reads that DEF in a session of its own,
turns every other routed net into a special net with its shapes as special wires, and routes the
open nets with their guides. ``splice.py`` puts the routed nets' entries into the edited DEF, and
``merge.tcl`` reads it back, joins the supply pins and checks antennas and open nets.

The routes in this form, all on ``10_eco.odb`` with the same change:

.. list-table::
   :header-rows: 1

   * - Attempt
     - nets routed
     - violations by pass
     - result
   * - changed nets only, guides from a global route of those nets alone
     - 1,340
     - 14,601, 12,785
     - stopped
   * - nets with a wire within 0.5 um of a new cell as well
     - 3,890
     - 14,014, 5,266, 4,436, 2,499 ... 1,223 after ten passes
     - stopped
   * - the same, guides from a global route of every net
     - 3,822
     - 10,486, 4,352, 4,212, 2,342
     - stopped
   * - cells spread to 15 signal pins per um2 (``place.py``)
     - 5,156
     - 11,656, 2,976, 2,307, 235 ... 0
     - clean in 24 minutes (30.7 GB), but setup at SS -22.5 ps after the repair
   * - the same, nets within 75 ps of a miss kept, non-default spacing kept
     - 4,198
     - 12,246, 3,589, 2,845, 693 ... 10 from the 14th pass on
     - ten shorts on M2 between new nets and kept nets over their pins
   * - the same, guides of the 594 open nets that leave their pins' box by over 2 um replaced by
       that box
     - 4,198
     - 80,483, 13,702, 9,948, 6,753
     - stopped (about ten minutes a pass)
   * - cells relaxed again (``place.py``), the box only for the 98 such nets under 200 ps at SS
       with the global route's wires
     - 4,292
     - 18,228, 3,607, 2,772, 727, 283 ... 11 after 14 passes; second pass 421, 39, 33, 17, 9
       ... 1 from its 9th iteration to its 20th; third pass 56, 2, 1, 1, 0
     - clean: 4,301 nets, 0 markers, no antenna, no open net

Packed beside their loads, the new cells left the router too few tracks, and the violations that
stayed were shorts and spacing among the routed nets themselves inside the window around the new
cells, not against held wires (2,683 of 4,352 after the second pass of the third attempt). Spread
to at most 15 signal pins per um2, the same route came out clean. The first of these routes
missed setup at SS after the repair by 22.5 ps, at the enables of the ``u_tracker.u_host.u_age``
clock gates. The net from ``_93125_`` to ``wire17042`` had been routed again with a detour, 25.0
fF where release 1.0 has 11.7 fF, and the buffer behind it lost 56 ps. At the same time
``clk_root`` gained 7.4 fF, since the held clock trunks lose their non-default rule as special
nets and the new routes ran beside them at minimum spacing. The edit now keeps the wires of every
net within 75 ps of a setup miss at SS (958 of the window's nets, by release 1.0's parasitics),
and the route session puts a routing blockage beside each held trunk wire on M4 to M7 as wide as
the rule's extra spacing (47 blockages). That route stalled at ten shorts on M2, each between a
new cell's net and a kept net that runs over its pin. Those nets are released in a second pass:
the first pass's DEF is read again, the nets that its markers name lose their special wires, and
the router runs on that layout. Releasing them in the same session failed, because a router that
has run keeps them as special nets (``DRT-0218 Guide is not connected to design``).

The second pass released nine nets (one of them the gated clock
``u_tracker.g_bank[2].g_used.u_bank.u_marked.gated_clk_clone_7``, guided by its pins' bounding
box) and ended clean: 204, 12, 9, 2, 2, 1, 1 and 0 violations, 4,207 nets, 15 minutes, 29.0 GB.
``splice.py`` put the 4,207 nets into the edited DEF, and the merged database has no antenna and
no open net.

That route missed setup by 96.0 ps after the repair on the change's own candidate path (next
section), whose nets had 25 to 30 fF on pins about 25 um apart. Its guides were the cause: the
global route of every net in ``edit_db.tcl`` starts from no wires, sees its own fresh demand
around the new cells, and sends nets far round; ``eco1_host_net_450``, with pins between y = 61 and
79 um, was guided down to y = 19.5 um and back, and 629 of the 4,081 open nets had guides more than
40 um outside their pins' bounding box. Guiding all 594 nets that leave that box by more than 2 um
by the box itself (widened by 2 um, M1 to M7) crowded the router into the region that the global
route had avoided: 6,753 markers after four passes of about ten minutes each, and the run was
stopped. The next route guided by their box only the detoured nets whose driver has less than
200 ps at SS with the global route's wires (``reports/open_net_slack.txt``, written by
``edit_db.tcl``), 98 nets, on the cells placed again with relaxed targets (previous section).
Its first pass ended at 11 markers, eight of them against held nets. Its second pass came down
to one marker by its 11th iteration and then spent more than 30 minutes on one worker in its
58th; it was stopped, and a later pass now ends after 20 iterations. Run again that way, the
second pass ended at one short on M2 between the held net ``net12283`` and the new net
``eco1_host_net_829``. A third pass releases the held nets that the second pass's markers name and
destroys the wires of the open nets that they name: it ended clean after five iterations. The
merged database has 4,301 routed nets, no antenna and no open net.

Timing after the route
----------------------

Extraction and release 1.0's threshold-voltage repair (``flow/10_extract.tcl``,
``flow/10_eco.tcl``) on the clean routes, worst slack in ps from the stage's own report
(``logs/10_eco.log``). On release 1.0's own routed database the same repair had read -27.1 before
and +0.3 after at SS, +5.4 ps of hold at FF, and it runs here on that repaired database.

.. list-table::
   :header-rows: 1

   * - Route
     - setup SS before repair
     - setup SS after
     - hold FF after
     - swaps to SLVT
   * - 5,156 nets, no net kept
     - -78.3
     - -22.5 (``u_age`` clock-gate enables, seven endpoints)
     - +1.5
     - 79 for setup, 86 slow-net drivers
   * - 4,207 nets, critical nets kept, second pass
     - -259.6
     - -96.0 (``u_free.cand_index[0]`` D, three endpoints)
     - +1.9
     - 214 for setup, 96 slow-net drivers
   * - 4,301 nets, cells relaxed again, box guides for 98 critical detoured nets, three passes
     - -21.9
     - +7.2
     - +2.0
     - 8 for setup, 5 slow-net drivers
   * - the same database with the start technology's resistances (``tech_rc.tcl``)
     - -57.6
     - +0.4 (``u_tracker.u_look.q[28]`` to ``u_tracker.result_free``)
     - +4.8
     - 24 for setup, 32 slow-net drivers

The first four rows were extracted from a database without the technology's resistances, and
are optimistic. Release 1.0's flow sets layer and via resistances with ``set_layer_rc`` (the
platform's ``setRC.tcl``, sourced in ``flow/8_cts.tcl``), and its database keeps them in its
technology, where the extraction reads the via resistances (17.2 ohm a cut on V1 to V3). The
ECO's database is read from LEF and DEF in ``merge.tcl``, which carry none. The third route's
first extraction had 487,901 RC segments where release 1.0's had 705,945, and the median
unchanged net had 0.39 of its release 1.0 resistance at equal capacitance. ``tech_rc.tcl`` now
lists the start database's values and ``merge.tcl`` sets them again: 99.7% of the 71,053 unchanged
nets then have release 1.0's resistance exactly, and the repair left +0.4 ps at SS (release 1.0:
+0.3) and +4.8 ps of hold at FF (release 1.0: +5.4).

No delay cell was inserted in any. The second route's misses are on the change's own path from
``cand_valid`` through the rotating search to the candidate index::

     fanout  cap(fF)  slew  delay   time
        3     30.2   248.6  112.1   724.7 v eco1_host_223/Y (AO21x1_ASAP7_75t_SL)
        6     22.9   232.1  106.3   927.2 ^ eco1_host_229/Y (NOR2x1_ASAP7_75t_SL)
        1     25.3   289.4  168.7  1095.9 ^ eco1_host_531/Y (AND5x1_ASAP7_75t_SL)
                                         -96.0   slack (VIOLATED)

Single-load nets of 25 to 30 fF are far more wire than the 25 um between their pins. The
search's inner cells had landed up to 10 um from their targets, and the global route's guides
sent their nets round the block (previous section). With placement parasitics the same path had
+50.2 ps. With the cells placed again and those guides bounded, and the resistances set, the
third clean route missed by 57.6 ps before the repair, and 24 swaps to SLVT for setup and 32 on
slow nets left +0.4 ps.

Sign-off of the third route
---------------------------

On the third route's database (with the resistances set, after the repair), fill (``flow/11_finish.tcl``,
44 s) and the five view sessions ran, and ``make eco1_scan_test`` passed 32 of 32 (flush and load
of every chain). ``signoff run signoff/waterbuck_dpc_eco1.toml --record --out
build/signoff/eco1_full`` ran on it; its first groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, rebuilt, size, structure, design, equiv, placement, crossings, grid, frozen, parasitics, corners
     - pass (frozen 7 of 7, equiv 6 of 6)
   * - slack
     - every setup and hold item met in both modes at every corner; the one failing item is the
       pending row for setup, which nothing fails under any more
   * - electrical
     - fail: 20 pins over the slew limit at SS (12 at TT, 9 at FF), worst ``place14838/A`` 568.2
       ps against 320
   * - lvs (in a run on the database before the resistances were set, same wires)
     - fail: five shorts, ``_00896_`` to ``net15530``, ``_19916_`` to ``eco1_host_net_491``,
       ``_00862_`` to ``net15527``, ``eco1_host_net_1085`` to ``net15985``, ``_20125_`` to
       ``eco1_host_net_1102``

The slew misses are on window nets that the route opened and sent down to M2 and M3: the net
from ``place14839`` (a BUFx6f, already SLVT) to ``place14837`` and ``place14838`` runs 144 um from
y = 168 um to y = 24 um, and its loads saw 568 ps; the others are the output register's D inputs
(``u_tracker.u_out.q[502]`` and 11 more, up to 379 ps) and three gates. The threshold-voltage
repair had already swapped the drivers of the 37 nets over 288 ps.

Each short is between an open net and a held one, and none was in the router's reports. Two were
read in the spliced DEF: the open net ``_00862_`` has a VIA23 at (95.553, 95.229) um on the held
net ``net15527``'s M2 wire, which the route session held as a special wire; and the open net
``eco1_host_net_491``'s VIA34 landing overlaps by 1 nm a patch (``RECT``) of the held net
``_19916_``. ``route_held.tcl`` turns each held wire into special shapes by walking its paths
(``dbWirePathItr``), which yields no patch, so the router never saw the patches that the spliced
layout keeps. The other three were not found among wire and via shapes. ``eco/eco1/shorts.py`` now
checks every clean pass: it splices the pass's DEF, puts every open net's shapes and every other
net's on their layers, and lists the pairs that overlap or abut; the nets of each short join the
next pass, a held one released and an open one routed afresh (up to five passes). Run on the
third route's spliced DEF it finds the two shorts above and no other pair.

Fourth route
------------

The pins over the limit had 115 to 261 ps in release 1.0 (``net12580`` 115 ps, ``net14838``
207 ps), and every one of their nets is longer than 50 um or over 200 ps there. The fourth route
kept the wires of such window nets: 928 of the window's 2,950 kept them, and 3,364 nets were
open. Its first pass ended at 594 markers (10,642, 5,457, 4,817, 3,094 ... 612, 594), where the
third route had 11, naming 109 held and 272 open nets; the second pass began at 6,584 and was
stopped.

Fifth route
-----------

The fifth route opened those 928 nets again but guided each by its own release 1.0 wiring: its
start wires' shapes widened by 0.3 um on their layers, and both layers at each via
(``reports/start_guides.txt``, written by ``edit_db.tcl`` before the wires are destroyed). 4,292
nets were open, as in the third route. Its first pass: 27,412, 13,210, 10,872 and 8,093 markers
after four iterations, where the third route had 18,228, 3,607, 2,772 and 727; it was stopped.

Sixth route
-----------

The route stage is now ``eco/eco1/route.sh``: the passes of ``route_held.tcl`` until one is clean,
with ``shorts.py`` run on every pass without markers; then ``slew_check.tcl`` on that route, merged
and extracted as the release's stages do, lists the rerouted nets with a start wiring that are
over 288 ps (90% of the limit) at SS; and later passes route those again along their start
guides. Its edit opens the same 4,292 nets as the third route, with the same global-route guides
and slack list, so its first three passes are the third route's (``routed_3.def``, taken from
that run). Pass 4 released ``net15527`` and ``_19916_`` and routed ``_00862_`` and
``eco1_host_net_491`` afresh, the two shorts of pass 3: 50, 6, 1 and 0 markers, and ``shorts.py``
found no pair in its spliced layout. The slew check of that route listed 31 nets (worst 577.0
ps at SS; 28 pins of other nets over 288 ps, whose drivers the threshold-voltage repair swaps).
Pass 5 routed those 31 nets along their start wiring: 1,353, 199, 89, 48, 42, 42, 6, 6 and 0
markers (about 49 minutes), and ``shorts.py`` found no pair in its spliced layout. The route has
4,303 nets, 3,258 of them start nets (the goal allows 3,300).

Extraction with the start resistances and the threshold-voltage repair (``logs/10_eco.log``):
setup at SS -56.8 ps before and +0.3 ps after (release 1.0: +0.3), hold at FF +4.7 ps (release
1.0: +5.4), 24 cells to SLVT for setup and 8 drivers of the 13 nets over 288 ps, no delay cell.
The flow's own report leaves one pin over the slew limit, ``u_tracker.u_out.q[488]`` D at 336.0
ps. Fill, GDS and the five views followed.

``signoff run signoff/waterbuck_dpc_eco1.toml --only electrical,slack,lvs,frozen --out
build/signoff/eco1_check`` on that database (SIGNOFF PARTIAL):

- slack: 36 of 36 items pass; setup +0.3 ps, hold +4.7 ps (sign-off's figures 0.000286 and
  0.004716 ns);
- frozen: 7 of 7;
- electrical: one pin over the slew limit in each mode, ``u_tracker.u_out.q[488]`` D at 336.0 ps
  at SS and 323.9 ps at TT (limit 320);
- lvs: three shorts left, ``_00896_`` to ``net15530``, ``eco1_host_net_1085`` to ``net15985`` and
  ``_20125_`` to ``eco1_host_net_1102``; the two that ``shorts.py`` found are gone. The other three
  are not among the wire and via shapes that it compares, so a check of pins and cell shapes is
  the next step.

Seventh route
-------------

Cause of the three shorts. Sign-off's trace of the sixth route's GDS (``build/signoff/eco1_check``,
its ``routing/shapes.tsv`` and the GDS read with KLayout around each pair) puts all three on M2,
each between a held net's wire or via and the M2 pin of a new XNOR2x1: ``net15530``'s VIA23 on
pin A of ``eco1_host_987`` (net ``_00896_``), ``net15985``'s M2 wire on pin B of
``eco1_host_873`` (``eco1_host_net_1085``) and ``_20125_``'s VIA23 on pin B of ``eco1_host_894``
(``eco1_host_net_1102``). ASAP7's XNOR2x1 (and XOR2x1) have pin shapes on M2; ``place.py`` takes
every pin to be on M1 and lets held M2 wires pass over a cell with its pins' M1 and V1 clear (860
cells so placed), and the router, which sees the held wires as special, reported none.
``shorts.py`` now also puts every placed cell's pin shapes (and a standard cell's obstructions)
on their layers and compares every wire and via of every net with them: on the sixth route's
spliced layout it lists exactly these three pairs, in 63 s, and none of the wire-to-wire kind.

Passes, by hand from the sixth route's ``routed_5.def`` in the order of ``route.sh`` (8 threads):

- pass 6: the three held nets released, the three new nets routed afresh, and ``net12846`` (the
  net of the slew miss, a BUFx5 driving one flop 130 um away, 285 ps in release 1.0 and 336.0 ps
  along its start wiring) lifted: its start guides on M2 and M3 moved to M4 and M5, with boxes
  on M1 to M5 at its pins. 121 and 0 markers, no short (1,002 s, 25.2 GB). After the
  threshold-voltage repair ``q[488]`` D had 320.3 ps at SS (the flow's extraction), setup +0.3
  ps, hold +4.7 ps. The slew check of the unrepaired route listed 7 nets over 288 ps (worst
  328.2 ps), one of them new (``net12922``).
- pass 7: ``net12846`` lifted again, to M6 and M7 (every horizontal guide on M6, every vertical
  one on M7, widened by a further 0.3 um; pin boxes on M1 to M7), five other listed nets lifted
  to M4 and M5 and ``net12922`` along its start wiring: 343, 30, 21, 3, 3 and 0 markers, no short
  (1,095 s). ``q[488]`` D came under 300 ps, but ``net12922`` rose to 347.7 ps at ``q[492]`` D.
  The slew check listed 3 nets, ``net12922`` and ``net13143`` over the limit.
- pass 8: those three lifted to M6 and M7: 137, 6, 1 and 0 markers, no short (934 s). 4,306 nets
  routed, 3,261 of them start nets (edit list 3,247 and 14 released) and the 1,045 new nets.

Extraction with the start resistances and the threshold-voltage repair (``logs/10_eco.log``):
setup at SS -56.8 ps before and +0.2 ps after (release 1.0: +0.3), hold at FF +4.7 ps, 24 cells
to SLVT for setup and 2 drivers of the 7 nets over 288 ps, no delay cell. The flow's extraction
leaves three pins over 300 ps at SS and none over 320 (worst ``u_tracker.u_out.q[568]`` D 317.5
ps). The slew check of the unrepaired route listed one net (``net12718``, 0 over 320 ps). Fill,
GDS and the five views followed.

The goal on ``nets_rerouted`` was 3,300, set from the start nets alone; sign-off's figure counts
the new nets' wiring too (4,235 on the sixth route's ``--only`` run, where the goals were not
judged). Before the full run below it was set to 4,400, from the edit's list of 4,292 open nets
(3,247 start nets and 1,045 new ones) and the 14 that the passes released.

Passes 7 and 8 lifted every net that the check listed again. ``route.sh`` was changed after
them: from its second slew check it lifts only a net with a pin over the limit itself, and to M6
and M7 at once, since one lift to M4 and M5 gained 16 ps and lifting nets under the limit gave a
new slow net in each round. Under that rule pass 7 would have lifted ``net12846`` alone and pass
8 ``net12922`` and ``net13143``. The database of this record comes from the passes above; the
committed ``route.sh`` has not run from a clean build.

Bench
-----

The new bench run ``surplus`` (in place of ``random +seed=2``, since a bench holds twelve runs at
most) and the model's new generation rule were run with the sign-off bench's Verilator command
line, one test at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - release 1.0 RTL
     - release 1.1 RTL
   * - surplus
     - fails (stops after 20 failures, 4,297 cycles)
     - passes, 34,666 cycles
   * - host
     - fails (the model's 1.1 generation rule)
     - passes, 82,163 cycles
   * - core_reset
     - passes
     - passes, 232,438 cycles
   * - random +seed=1
     - fails (the model's 1.1 generation rule)
     - passes, 64,171 cycles

On release 1.0's RTL ``surplus`` fails with, among others::

    e_req: the surplus of request 0, 1 requests back left as the answer to host tag 040, during request 1 of the stream (host tag 040, entry 63)
    e_req: request 1 of the stream (host tag 040, entry 63) got 0 of its 1 completions
    the second read took the freed entry 63 with the old host tag 3f

With the failure limit lifted (a scratch build, not kept), every part of it fails on 1.0: the freed
entry, the window (68 reads did not take the next entry above the last one), the split
completions with both aborts, and the core reset. ``make eco1_old_rtl`` runs the release 1.1
bench on release 1.0's RTL through sign-off's ``bench`` check.

``make eco1_function`` on 0ea6f3a (sign-off on the patched copy)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 1973 s
    PASS  coverage     3 of 3 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2337 s

Coverage is 99.26% of lines and 98.96% of branches, and 96.7% of the drawn mutants and all of the
control mutants are caught. One survivor is in the new code::

    note: survivor 18 (all): .../dpc_trk_free_list.v:57: u_tracker.u_host.u_free.cand_index[1] stuck at 1 in 'ENTRY_INDEX > cand_index', in the logic of u_tracker.u_host.u_free.g_rotate.above (Yosys's $gt, pin B, bit 1 of 6)

No bench checked the order in which the host table hands out its entries, so the model now does,
in every run: each host request that leaves on ``w_out`` must take an entry between the one above
the previous request's entry and the first entry that is certainly free, wrapping at 63, and the
first request after a core reset takes entry 0. An entry counts as free only when its request
ended on ``e_req`` or ``e_scpl`` before the previous request was accepted, so lookup and abort
latency cannot fail the check, and the check is left out while a request that ``w_out`` never
showed may hold an entry. It adds 600 checks to ``tracker``, 350 to ``surplus`` and 261 to
``host``. With ``cand_index[1]`` forced to 1 in the compare for every entry (a scratch copy of
the RTL), seven runs fail, ``surplus`` first with::

    BENCH FAIL [cycle 2359] w_out: host entry 3 handed out after entry 0, expected entry 1

Survivor 18 itself still survives, and it cannot be caught at the pins. Synthesis unrolls the
loop into 64 compares, and the mutant changes only entry 8's: ``8 > x`` against
``8 > (x | 2)``. Both hold exactly when bits 5 to 3 of ``x`` are zero, so the two agree for every
candidate. A Yosys ``sat -prove`` of the two expressions and a check of all 64 values agree.
Sign-off's proof log for this mutant is empty and it counts the mutant as a survivor, which stays
in the list with this reason. ``make eco1_function`` with the new check on the patched copy::

    PASS  bench        16 of 16 items passed, 2237 s
    PASS  coverage     3 of 3 items passed, 2261 s
    PASS  mutants      2 of 2 items passed, 2491 s

with the same coverage and mutant figures.

``make eco1_old_rtl`` (release 1.1's bench on release 1.0's RTL) fails, as it must. Five runs
fail, each first on the model's 1.1 generation rule, ``surplus`` at cycle 2,502::

    FAIL  bench        11 of 16 items passed, 2183 s
            fail run/test=surplus: BENCH FAIL [cycle 2502] w_out: host tag 3f, entry generation 1 expected

and ``host``, ``tracker``, ``apb_reset`` and ``random +seed=1`` the same way.

``.ci/run`` in a clean clone of 4f26be2 with an empty environment passed in 2,385 s (40 minutes).
The ECO checks ran side by side with the others, and ``make eco1_function`` and ``make
eco1_old_rtl`` were running on the machine at the same time, so this is not an idle figure.

Full sign-off of the seventh route
----------------------------------

``signoff run signoff/waterbuck_dpc_eco1.toml --record --out build/signoff/eco1_full`` on the
seventh route's database (commit 6af837f's scripts and views; the two pending rows of the sixth
route removed and the ``nets_rerouted`` bound set to 4,400 before the run), 15:17 to 17:05
(about 1 h 48 min, with nothing else running):

- SIGNOFF FAIL, 28 checks passed; routing and drc fail; antenna, levels, faults and record N/A
  (the first ``--record`` of this configuration wrote its 19 figures to ``runs/signoff.csv``);
- lock, rebuilt, size, structure, design, equiv, placement, frozen (7 of 7), parasitics,
  electrical (13 of 13: no pin over the slew limit), slack (36 of 36), corners, crossings, lvs
  (7 of 7: no short, no open), grid, bench (16 of 16), rtl, coverage, exceptions, clocks (16 of
  16), constrained, sdc, macros, mutants (96.7%, 100% in control), gatesim (24 of 24), power,
  ir and goals (10 of 10) pass;
- figures: setup +0.244 ps at SS (release 1.0: +0.314 ps in its record), +146.8 ps in ``shift``;
  hold +4.723 ps at FF (1.0: +5.407 ps); TT +125.1 and +11.0 ps; power 172.12 mW at TT (1.0:
  172.09); IR drop 1.334% (9.34 mV); cells added 1,045, removed 343, resized 23, moved 0; nets
  rerouted 4,239;
- routing: the router's checker, run afresh on the whole layout, finds 811 markers
  (``routing/violations.txt``): corner spacing on M3 425, M2 132, M4 57, M5 4; end-of-line
  keep-out and spacing on M2 to M5 187; metal spacing on M4 and M5 6. Each lies between a net
  that the ECO route routed and a held net (a first count, 699 and 112 between two held nets,
  compared net names without their escapes; corrected in the Spacing repair section), at x 0 to
  160 um, most of them between 60 and 140 um;
- drc: the deck finds 223 errors there (M2.S.6 46, M3.S.6 161, M4.S.2 14, M5.S.2 2, corner and
  line-end spacing).

The route sessions hold every other net as special wires, and their router reported 0 markers in
each clean pass: it does not judge these corner and end-of-line rules against special wires.
Release 1.0's route had none, so the markers are the ECO's. The next attempt is a repair on the
merged database, where every net is a regular net again: the router's own check there, and a
detailed route of the nets that it names (their wires destroyed, guides kept).

``make eco1_scan_test`` on this database: 32 of 32. ``make eco1_measure``: clk insertion 307.2 ps
at ``u_tracker.g_cpl_result[0].u_result.q[9]`` (limit 350), flop skew 72.4 ps (80), SRAM clock
pins 224.5 to 301.4 ps, pclk 132.7 ps and 16.0 ps; hold buffers 5.25% of cell area (7,475), SLVT
12.0% (8,599 of 71,680 cells), utilization 54.1%; 8 and 3 passed.

Spacing repair (eighth route)
-----------------------------

The routing markers of the seventh route lie between a wire that the held-net sessions routed
and a wire that they held as a special wire, whose corner and end-of-line spacing their router
did not judge. The repair is a stage of its own, ``eco/eco1/repair.sh``, on the merged database
(``route.odb``), where every net is a regular net again; ``eco1.mk`` runs it after the merge,
and ``10_route.odb`` is its result:

- the check (``repair_route.tcl``, mode ``check``): the router's checker on the whole layout. In
  one piece it took the session past the machine's 47 GB (killed at 49 GB, 228 s), so it runs in
  upright strips that overlap by 2 um on a coarse gcell grid. Strip edges and grid lines give
  false markers of their own (minimum width and end-of-line on a wire that an edge cuts; on one
  grid they named 58 nets that the ECO did not route), so the check runs on two grids (1.87 um
  in four strips, 2.43 um in three) and keeps the markers that both report. On the seventh
  route: 915 and 894 markers, 811 in both, the same count as sign-off's ``routing`` check, every
  one naming a rerouted net (512 nets); about 7 minutes and 13 GB a grid;
- the pick (``wire_guides.py``): the rerouted nets that the markers name, each guided by its own
  wiring, every wire and via shape widened by 1.14 um on its layer, so that a net lifted to M4
  to M7 for slew stays there. A marker whose rerouted nets an earlier round routed also sends
  its other regular nets, and a net routed in earlier rounds gets its margin once more for each;
- the route (mode ``route``): those nets lose their wires and ``detailed_route`` runs on the
  whole database. The router routes only nets without wires in its first three iterations and
  keeps every other wire; from the fourth it repairs markers and may move a neighbour;
- then the check again, up to five rounds; the stage fails on markers left after the fifth, an
  antenna or an open net.

Memory: the first try of round 1 (575 nets, picked by a one-grid check) reached 28 markers after
eleven iterations (19 GB peak) and was killed at 49 GB in its twelfth, the first on "stubborn
tiles"; a second round's fourth iteration (8 nets in one crowded spot) was killed so too, after
its third had left 28 markers at 10 GB. The first round now stops after the eleventh iteration and
later rounds after the third.

Run (8 threads; ``repair.sh`` from round 0, then, after the first try of round 2 was killed and
the iteration limit and the pick rule for later rounds were added, rounds 2 and on taken up with
``ECO_REPAIR_FROM=2`` from round 1's database and check, round 2's list written again by the new
rule):

- round 0, check of the merged seventh route (``logs/eco1_repair_check_0.log``, 20:04 to 20:11):
  811 markers (915 and 894 on the two grids), 512 rerouted nets named, none held alone;
- round 1: 512 nets routed again, iterations 0 to 11 (58 min, 20.3 GB peak): the router's
  count 4,811 after iteration 0, 29 after iteration 11; the check then finds 12 (124 and 99 on
  the grids), all in one spot beside the host table's SRAM (``u_tracker.u_host.u_sram``, x 86 to
  90 um, y 73 to 81 um): three shorts, a metal spacing against the SRAM's obstruction on M4 and
  V4 cut spacing. Of the router's 29, the others are metal spacing between supply rails or
  signal wires and the non-default-rule clock roots (``clknet_0_clk_root`` and the like), which
  the check does not report, as sign-off's did not on the seventh route;
- round 2: 9 nets (one of them, ``net12107``, held until then), iterations 0 to 3 (14 min,
  18.4 GB): router 143, 61, 38, 21; check 4 (116 and 91);
- round 3: 3 nets: router 26, 23, 29, 20 (20 min, 29.2 GB); check 3 (115 and 90);
- round 4: 4 nets: router 42, 22, 20, 20 (14 min, 18.1 GB); check 3 (115 and 90): shorts of
  ``net18726`` with ``eco1_host_net_296`` on M5 and with ``net12961`` on M6 and a V5 cut
  spacing, in the same spot;
- round 5: 3 nets (``eco1_host_net_296``, ``net12961``, ``net18726``), their margins 1.14 to
  5.7 um: iteration 0 was still running after 80 minutes (23:08 to 00:29), the last 40 minutes on
  one thread, which points to a single worker in that spot that did not finish; the run was
  stopped there as not converging, and the stage has no clean database yet.

From round 2 on, the markers stay in that one spot and move between the nets that the rounds
release there (``net18726``, a held net released in round 2, is in every marker of rounds 3 and
4); three iterations a round leave each round's last shorts in place. The next attempt in that
spot: more iterations for the later rounds with fewer threads (whether fewer threads keep the
router's memory under the machine's 47 GB there has not been tried), and the held neighbours
kept where they were instead of released.

Check of the stage's own code on bad inputs: ``wire_guides.py`` stops on a marker without a
``srcs`` line, on text before the first marker, on a report without a marker and on a picked net
that the DEF does not hold (four scratch inputs, each exit 1 with its message).

Not run
-------

``make eco1_signoff`` has not run from a clean checkout: the route stages in this record were
run by hand in the order of ``eco/eco1/eco1.mk``, ``route.sh`` changed after passes 7 and 8
(Seventh route), and ``repair.sh`` changed during its run (Spacing repair). Sign-off has not run
on a repaired database, and the release run of ``waterbuck_dpc_eco1`` has not run.
