Release 1.3: an aborted host entry is held until w_in has been empty
=====================================================================

Release 1.3 mends the rest of the fault that release 1.2 mended in part: a device answer sent
before its request's completer abort, but not yet taken on ``w_in``, could still be taken as the
answer to a later host request. This record gives the two cases that remained, the fix, the runs
that fail before it, the layout run and its sign-off.

Fault
-----

Release 1.2 holds an entry freed by an abort until the TLPs of its port that were buffered at the
abort have passed the gate, and its host timer stands still while the block refuses ``w_in``. An
answer that the device had sent before the abort but that was still queued in front of ``w_in``
was not counted by that hold. Once the entry had been freed twice more, its one-bit generation
came round, and the queued answer matched the request that held the entry then. Two paths led
there:

- **Host walk.** The walk's aborts are not timed. With ``e_req_ready`` low and the buffer full,
  request A's CplD waits in front of ``w_in`` behind 40 posted writes of another port. A
  software trigger of A's port aborts A, the port is released at once (nothing of it is
  buffered), and after two more frees of A's entry (requests to another port ended by that
  port's own walk) request B takes A's host tag. When ``e_req`` moves, A's CplD leaves ``e_req``
  as B's answer.
- **Timeout while w_in moves slowly.** With ``e_req_ready`` high about one cycle in four, the
  buffer stays full and ``w_in_ready`` rises only when a place frees, so the timer counts the
  cycles in which the writes ahead of A's CplD move. A reaches its third tick with its CplD still
  queued behind them, and the same sequence follows.

The timer cannot tell how much traffic sits ahead of an answer at the device side, so no timer
rule closes the second path, and the walk has no timer at all.

Fix
---

The block cannot see the devices' queue, but it can see when the queue is empty. The devices keep
``w_in_valid`` high while they have a TLP to send (a neighbour rule in the integration notes), so
at a clock edge with ``w_in_valid`` low and no TLP open on ``w_in`` every TLP sent before that
edge has been accepted. An aborted entry is now held until ``w_in`` has been empty at an edge at
which the abort was on ``e_scpl``, or a later one, and then until the TLPs of its port accepted
before that edge have passed the gate. Any answer sent before the abort then reaches its lookup
while the entry is held, misses, is dropped and sets error bit 3 of its port. This replaces the
walk hold tried first on this branch (commit c856384, hold a walk-aborted entry until its request
reaches its timeout), which closed the first path but not the second, since the timeout itself
can come before the answer reaches ``w_in``.

In the RTL, ``dpc_check`` gives ``chk_in_empty`` (the registered ``w_in_valid`` low and no TLP
open), and ``dpc_trk_host_table`` keeps one ``wait_empty`` flop per port. It is set in the cycle
after the abort's SRAM word is read, which is the edge at which the abort appears on ``e_scpl``,
and cleared at the first empty edge seen after that, in the cycle that also loads the gate's
fence count of the port's buffered TLPs. The port's held entries are let go once the fence is
out and no abort of the port waits. The host timer keeps release 1.2's rule.

Under a ``w_in`` that never empties, aborted entries stay held, and once every entry is in use or
held ``e_hreq_ready`` stays low until ``w_in`` empties. At one beat per cycle a one-cycle gap
between TLPs is enough. The interface specification states the rule once under Host requests and
the host table, and Containment and release, Where requests meet and the devices' neighbour rules
say the same.

Runs that fail before the fix
-----------------------------

The bench now holds an aborted entry in its model until ``w_in`` has been empty after the abort
was shown on ``e_scpl`` and the port's TLPs taken by then have left. The ``w_in`` driver counts a
TLP as sent from the first cycle in which it holds it, or from the cycle after one in which it left
``w_in`` idle, and every test checks that an answer queued before its request's completer abort
never leaves ``e_req`` as the answer to another request. ``+test=host`` has two groups for the
cases above, both from a core reset with ``HOST_TIMEOUT`` written 0:

- "answer across walk" (variant 4): ``e_req`` stalled, 40 posted writes to port 3 fill the buffer,
  port 2 takes entries 0 to 62, A (port 0) takes entry 63 (host tag bf) and its CplD waits in
  front of ``w_in``. A software trigger of port 0 aborts A by the host walk, port 0 is released,
  and requests X (port 1) and B (port 0) follow.
- "answer across timeout" (variant 5): ``e_req_ready`` high about one cycle in four at random,
  A (port 0, host tag 00) and then its CplD behind 320 writes of 64 dwords to port 3. A times out
  with 127 writes still ahead of its answer. Port 2 then takes entries 1 to 63, and X (port 1) and
  B (port 0) follow. The group fails itself if A's answer was taken before A timed out or before B
  was sent, since the case would then not have arisen.

On release 1.2's RTL (commit 46c85e9) with the new bench, a trimmed Verilator build of
``+test=host`` fails both groups:

.. code-block:: text

   BENCH FAIL [cycle 97540] answer across walk: B took A's host tag bf at edge 1677 while A's answer waited in front of w_in
   BENCH FAIL [cycle 97702] e_req: host request 716 (port 0, tag 2cb) got a completion that the device sent for host request 714 (port 0, tag 2c9) at cycle 96832, 34 cycles before that request's completer abort appeared on e_scpl, and that was taken on w_in at cycle 97579
   BENCH FAIL [cycle 97766] answer across walk: A's answer left e_req after A's completer abort
   NOTE answer across timeout: A sent on w_out at edge 774 with host tag 00 and aborted at edge 3412 with 127 writes ahead of its answer, X took host tag 40, B took host tag 00, 91 writes still ahead
   BENCH FAIL [cycle 102592] answer across timeout: B took A's host tag 00 at edge 4043 while A's answer waited in front of w_in
   BENCH FAIL [cycle 103089] e_req: host request 782 (port 0, tag 30d) got a completion that the device sent for host request 717 (port 0, tag 2cc) at cycle 99322, 2636 cycles before that request's completer abort appeared on e_scpl, and that was taken on w_in at cycle 102966
   BENCH FAIL (9 failures)

The other failures are the same two cases seen by other checks (``e_hreq_ready`` high with every
entry in use or held, X taking A's entry while A's answer waited). With the host table of c856384
and release 1.2's other files, the walk group passes and the timeout group fails the same way
(``B took A's host tag 00 at edge 4043``), which is why that hold was replaced. On the mended RTL
both groups pass:

.. code-block:: text

   NOTE answer across walk: A's answer taken on w_in at edge 2029, B took host tag c0 at edge 2641
   CHECK answer across walk     ok (0 failures so far)
   NOTE answer across timeout: A's answer taken on w_in at edge 4521, B took host tag 41 at edge 4781
   CHECK answer across timeout     ok (0 failures so far)
   BENCH PASS

In both, A's answer misses at its lookup and sets error bit 3 of port 0, and B gets its own
answer. The full bench on the mended RTL, with sign-off's seed and period
(``+verilator+seed+1 +period_ns=0.909``), passes all twelve runs in 12.8 s (``+test=host``
2,609 checks in 2.2 s). ``make four_state`` (56 of 56) and ``make apb_answer`` (167 of 167) pass
on the mended RTL.

Layout run
----------

Release 1.3 is laid out as a new run from the RTL, for the reasons of release 1.2: the change
adds four flops and a signal from the check pipeline to the tracker, in the packed tracker area,
and the ECO tools of ``eco/eco1/`` did not route cleanly. A first run of the walk hold of
c856384 (8 threads) routed cleanly but ended 19.7 ps short of setup at SS after the
threshold-voltage ECO, on the clock-gate enables of ``u_pwb.u_egress.g_entry[1]``. Its ECO
swapped 128 cells in the first round and two or three in each later one (a rerun of its first
five rounds on that routed database), 153 in all within the ten rounds, and the failing paths
still held cells at LVT and RVT, an OA211x2 at RVT of 184 ps among them. The ECO now takes every
path within 5 ps of a miss and runs up to 20 rounds (commit 97be60c).

``make views`` ran in a clean clone of the mended RTL and flow (commit 97be60c) from an empty
build with 12 threads, from 17:26 to 20:07 (2 hours 41 minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - synthesis
     -
     -
     - 57,871 cells with 19 macros (release 1.2: 57,134), area 18,251 um2 (18,170)
   * - placement
     - +34.9 ps
     - +12.3 ps
     - 649 s
   * - clock tree and repair
     - +20.0 ps
     - +9.0 ps
     - flops 272.7 to 319.9 ps (estimates), 5,767 hold buffers (4.0%), SLVT 13.6%, 395 s
   * - global route and repair
     - +15.8 ps
     - +9.6 ps
     - flops 267.3 to 325.4 ps on global-route parasitics, no overflow, 867 s
   * - detailed route
     - -32.8 ps
     - +4.5 ps
     - extracted; 33,967 markers in the first pass, 0 after the fifth; 5,893 s, 36.9 GB
   * - threshold-voltage ECO
     - +6.3 ps
     - +4.5 ps
     - 274 cells to SLVT in one round, 7 slow-net drivers to SLVT, none to RVT for hold; 574 s

The ECO script of commit 97be60c was put into the clone while the run was routing, so the
stage's input record still held the older script, and the later ``make bumps`` ran extraction,
the ECO and the finish again (8 threads, 20:08 to 20:19). The second ECO gave the same figures
(274 cells, -32.8 ps to +6.3 ps), its netlist is byte-identical to the one that wrote the views,
and its GDS differs only in date fields. The sign-off below judges this second database. The LEF
abstract and the bump feed points came out the same as release 1.2's (``make bumps`` found no
difference). On the same build ``make measure`` and ``make scan_test`` pass:

.. code-block:: text

   clk   flops        12059    251.5    283.9    312.3     60.7
   clk   SRAM pins       34    247.2    274.3    288.3     41.1
   PASS clk insertion at most 350 ps: 312.3 ps at u_pwb.u_egress.g_entry[0].start[0]$_DFF_P_/CLK
   PASS clk flop skew at most 80 ps: 60.7 ps
   utilization 54.4%: cells 10522 um2, taps 160 um2, macros 10391 um2, core 38708 um2
   PASS hold buffers under 10% of cell area: 4.45%
   PASS SLVT at most 35% of cells: 13.6%
   32 passed, 0 failed    (make scan_test: flush and load of all 16 chains)

Sign-off
--------

The release run, ``signoff run signoff/waterbuck_dpc_eco1.toml -j 14 --release --out
build/signoff/release`` at commit 346dd03 on the build of ``release_1_3``, started at 20:20.
A run of ``--record --only exceptions`` on the same build beside it gave ``excepted_endpoints``
852, as recorded, so the record needed no renewal for it. By 23:30 the release run had reported
24 checks passing and one failing:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 6829 s
   FAIL  electrical   5 of 13 items passed, 7302 s
           fail slew/func/SS: 3 pins over; worst output2915/A 0.331 ns (at most 0.32), place14871/A 0.3284 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _58797_/Y 23.19 fF (at most 23.04)
   PASS  slack        36 of 36 items passed, 7304 s
   PASS  coverage     3 of 3 items passed, 7543 s
   PASS  drc          3 of 3 items passed, 8326 s
   PASS  routing      6 of 6 items passed, 9662 s
   PASS  clocks       16 of 16 items passed, 9756 s
   PASS  mutants      2 of 2 items passed, 9890 s

with lock, rebuilt, size, structure, design, crossings, lvs, equiv, placement, rtl, parasitics,
corners, grid, macros, exceptions, constrained and sdc passing as well. Its timing reports give
setup +6.3 ps at SS (``u_tracker.u_look.q[28]`` to ``u_tracker.result_first_drop``) and hold
+4.5 ps at FF (``u_check.s2_prefix[14]`` to the scan input of ``u_check.evt_prefix[14]``). The
mutant draw caught 29 of 30 (mutant 18 survives, as in release 1.2) and 19 of 20 in control.
Control mutant 94 survives: bit 0 of ``held_entries + {6'd0, port_abort}`` inverted for port 1
(``rtl/dpc_trk_host_table.v:350``), which miscounts the entries that port 1 lets go and so the
``e_hreq_ready`` count. No test yet lets port 1 hold entries and then fill the table so that the
count shows. The run was stopped at 23:34, before ``gatesim``, ``ir``, ``power``, ``record`` and
``goals`` had reported, to free memory for the ECO below. It would have ended in SIGNOFF FAIL on
``electrical`` in any case.

The three slew pins sit on two nets whose drivers (BUFx2 and BUFx3) were at SLVT already, so the
ECO's slew step, which only swaps the flavour, could not help them, and its capacitance limits
were not checked at all. The flow's own report after the ECO
(``build/flow/reports/10_eco_drv.rpt``) listed the same three slew pins. A version of the ECO
(below) also takes
every net still over 95% of the slew limit after the swaps, and every driver over 95% of its
Liberty capacitance limit (read from the SS files), and puts a BUFx12f at SLVT at each such
driver's output, which takes over its net. On the routed database of ``release_1_3`` it finds
the two slew drivers and two AOI21x1 drivers of ``u_tracker.out_next_hdr[33]`` and ``[35]``.

The ECO's rerun on the routed database of ``release_1_3`` (the extraction, then this ECO, in a
copy of the build with 8 threads) found those four drivers and placed the buffers, but its
detailed route did not converge: the first pass reached 30% with 20 markers after 7.6 minutes
at 39 GB and made no visible progress in the 40 minutes after that, so it was stopped at 00:22.
The route after the edits runs over the whole design, not only over the touched nets, and a
second route of this size does not fit beside a sign-off run. The next step is to fix slew and
load with a margin before detailed routing, in the global-route repair, so that the routed
database needs no netlist edit, or to limit the ECO's route to the touched nets. The buffering
ECO is kept as ``eco/release_1_3/10_eco_weak_drivers.tcl`` (run at 0104da7), outside the flow,
whose ECO is again the one that built ``release_1_3``. Neither has been
tried yet, and release 1.3 stays unsigned until one of them gives a clean release run.

The flow's ECO later gained an in-place resize of such drivers and a retiming stage after its
route, and the buffering ECO was removed (``runs/release_1_3b.rst``).
