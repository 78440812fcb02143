Release 1.2: the host timer stands still while the block refuses w_in
======================================================================

Release 1.2 mends one fault of release 1.1's host table: a device answer that the block itself
kept off ``w_in`` could be taken as the answer to a later host request. This record gives the
cause and fix, the run that fails before the fix, the layout run and its sign-off.

Fault and fix
-------------

**A device answer kept in front of w_in taken as a later request's answer.** Release 1.1 holds
an entry freed by an abort until the TLPs of its port that were accepted on ``w_in`` before the
abort have passed the gate. An answer that the block itself keeps off ``w_in`` is not among them.
With ``e_req_ready`` low long enough the buffer fills, ``w_in_ready`` falls, and a device answer
sent in time (behind the device's own posted writes, which it may not pass) waits in front of
``w_in``. The entry's timer kept ageing meanwhile: the request was aborted, its entry let go at
once (nothing of its port was buffered), and after two more frees of that entry the late answer
matched the request that held the entry then and left ``e_req`` as its answer.

The device's timeout was counted across time in which the block would not take its answer. Now
the host table's timer counts only cycles in which the block takes ``w_in``. ``win_open`` is a
copy of ``w_in_ready``, registered from the same buffer signal (``pwb_accept_ok``), with a reset
value of 1 so that the first cycle after a core reset counts as before. The prescaler advances,
and a step can end, only while it is high. The entry ages, the timeouts and the wait for
``e_hreq_ready`` after a core reset all come from this timer, so every path that lets a host
entry go by the timer now waits out the cycles in which the block refused ``w_in``. A device
whose TLPs would have flowed without the refusal sees them accepted in the same counted cycles,
so an answer sent within the timeout reaches ``w_in`` before its request times out. Once it is
accepted, release 1.1's hold covers it if the abort comes while it is still buffered.

The one other way that an entry is let go, the host walk at a containment, is not timed. It is
listed as open in the README: an answer kept in front of ``w_in`` across its port's containment
and release can still match a later request of the port, if the entry is freed twice more in the
meantime, which with ``e_req`` stalled and the timer standing still needs host walks of other
ports.

The interface specification states the rule once, under Host requests and the host table, with
the new ``e_hreq_ready`` edge after a core reset under After a core reset and a row in Where
requests meet. The neighbour rule for devices and the host-timeout paragraph of the integration
notes say that a request does not age while the block refuses ``w_in``.

Run that fails before the fix
-----------------------------

The bench now counts the host timer in cycles with ``w_in_ready`` high (``open_now`` in
``model/dpc_model.sv``), for the timeouts, for the bound on a request that is never answered and
for the ``e_hreq_ready`` edge after a core reset. ``+test=host`` gained the group "answer before
w_in", which follows the case above from a core reset with ``HOST_TIMEOUT`` written 0 and
``e_req`` stalled. After request A (a CfgRd0 to port 0) the device side sends 40 posted writes of
64 dwords to port 3 and then A's CplD. Unanswered CfgRd0 requests follow one at a time, to port 1
until one takes A's entry with the other entry generation and to port 0 after that. No request
may take A's host tag while A's answer waits, and A must be ended by its own answer once ``e_req``
moves. On release 1.1's RTL (the parent of the fix) with the new bench, in a trimmed Verilator
build of ``+test=host`` run with ``+max_failures=100000`` so that it reaches the group's own
checks:

.. code-block:: text

   NOTE answer before w_in: A sent on w_out at edge 772, w_in_ready low from edge 902, 129 requests after A, request 716 (port 0) took A's host tag 00 at edge 2313
   BENCH FAIL [cycle 95255] answer before w_in: request 716 (port 0) took host tag 00 while A's answer still waited in front of w_in
   BENCH FAIL [cycle 95417] answer before w_in: A was not ended by its own answer, which the device sent in time
   BENCH FAIL [cycle 95417] answer before w_in: A's answer left e_req after A's completer abort
   BENCH FAIL (131 failures)

The other 128 failures are completer aborts, A's among them, that the model finds earlier than
their timeout counted in cycles with ``w_in_ready`` high: they came while the buffer refused
``w_in``. On the mended RTL the same build passes:

.. code-block:: text

   NOTE answer before w_in: A sent on w_out at edge 772, w_in_ready low from edge 902, 64 requests after A, e_hreq stalled at edge 2098
   CHECK answer before w_in     ok (0 failures so far)
   BENCH PASS

With the timer standing still the 63 requests after A fill the table and ``e_hreq`` stalls until
``e_req`` moves. Trimmed builds of ``+test=host`` and ``+test=core_reset`` with the new model,
before the group was added, passed on the mended RTL as well. The runs of sign-off's bench on
all twelve runs are below.

Layout run
----------

Release 1.2 is laid out as a new run from the RTL with the flow unchanged, not as an ECO on
release 1.1's routed database. The change adds a flop and moves the enable of the host timer,
which an ECO would have had to place and route into the packed tracker area, and the last ECO
tools of ``eco/eco1/`` left spacing faults that their repair did not clear (``runs/eco1.rst``).
``make views`` ran in a clean clone of the mended RTL (rtl and flow as in commit cc00181) from an
empty build with 8 threads, from 23:00 to 02:17 (3 hours 17 minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - synthesis
     -
     -
     - 57,134 cells with 19 macros (release 1.1: 57,476)
   * - placement
     - +33.8 ps
     - +12.3 ps
     - 754 s
   * - clock tree and repair
     - +20.2 ps
     - +9.9 ps
     - flops 259.6 to 316.9 ps (estimates), 6,629 hold buffers (4.7%), SLVT 11.1%, 406 s
   * - global route and repair
     - +17.6 ps
     - +9.4 ps
     - flops 267.9 to 334.8 ps on global-route parasitics, 811 s
   * - detailed route
     - -24.5 ps
     - +4.1 ps
     - extracted; 32,859 markers in the first pass, 0 at the end; 7,949 s, 34.7 GB
   * - threshold-voltage ECO
     - +1.9 ps
     - +4.1 ps
     - 103 cells to SLVT for setup, 12 slow-net drivers to SLVT, none to RVT for hold; 653 s

The LEF abstract and the bump feed points came out the same as release 1.1's (``make bumps``
found no difference). On the same build ``make measure`` and ``make scan_test`` pass:

.. code-block:: text

   clk   flops        12055    255.4    284.1    318.9     63.4
   clk   SRAM pins       34    258.3    285.0    306.5     48.2
   PASS clk insertion at most 350 ps: 318.9 ps at u_check.chk_beat_data[9]$_DFF_P_/CLK
   PASS clk flop skew at most 80 ps: 63.4 ps
   utilization 54.4%: cells 10491 um2, taps 160 um2, macros 10391 um2, core 38708 um2
   PASS hold buffers under 10% of cell area: 5.02%
   PASS SLVT at most 35% of cells: 11.1%
   32 passed, 0 failed    (make scan_test: flush and load of all 16 chains)

Sign-off
--------

Sign-off's function checks ran first, ``signoff run signoff/waterbuck_dpc_eco1.toml -j 4 --only
lock,design,bench,coverage,mutants`` at commit fb1fc35 (23:40 to 03:38, beside the layout run).
The bench passed 15 of 16 items. Its ``test=host`` run failed in the group "held on port 1" of
``runs/mutant_tests_1_1.rst``, so coverage and mutants could not run:

.. code-block:: text

   NOTE held on port 1: A sent on w_out at cycle 82927 and aborted at 83508, the next request taken at 83767 into entry 0
   BENCH FAIL [cycle 83994] held on port 1: host requests left open

The group checked for open requests right after ``drain``, which waits for quiet streams but not
for host timeouts. Port 0's 63 requests time out up to three ticks after they were sent, and
under sign-off's seed (``+verilator+seed+1``, which moves the earlier groups by a few cycles) the
check came first. A trimmed build with that seed fails the same way on release 1.1's RTL and on
the mended RTL, and passed with the bench's default seed on both, which is why the group had
passed before. The group now waits up to 4,000 cycles for the requests to end before it checks
(commit 6ec0a13). A release run started at 587a2fb was stopped after 80 minutes, since its bench
had the same fault.

The release run, ``signoff run signoff/waterbuck_dpc_eco1.toml -j 14 --release --out
build/signoff/release`` at commit 6ec0a13 on the build of ``release_1_2``, started at 03:41. By
05:48 these checks had reported, all passing:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 782 s
   PASS  equiv        6 of 6 items passed, 4765 s
   PASS  grid         7 of 7 items passed, 4787 s
   PASS  placement    4 of 4 items passed, 4879 s
   PASS  bench        16 of 16 items passed, 5122 s
   PASS  rtl          7 of 7 items passed, 5335 s
   PASS  electrical   13 of 13 items passed, 5358 s
   PASS  slack        36 of 36 items passed, 5361 s
   PASS  power        4 of 4 items passed, 5524 s
   PASS  coverage     3 of 3 items passed, 5528 s
   PASS  ir           2 of 2 items passed, 6219 s
   PASS  drc          3 of 3 items passed, 6879 s
   PASS  clocks       16 of 16 items passed, 7270 s
   PASS  routing      6 of 6 items passed, 7372 s
   PASS  mutants      2 of 2 items passed, 7533 s

with lock, rebuilt, size, structure, crossings, design, corners, parasitics, macros, exceptions,
constrained and sdc passing as well (27 checks). From its reports: setup +1.9 ps at SS
(``u_tracker.u_look.q[28]`` to ``u_tracker.result_free``), hold +4.1 ps at FF
(``u_check.evt_hdr[79]`` to ``u_check.s2_hdr[78]``), TT +92.8 ps and +15.7 ps; static drop VDD
8.17 mV and VSS 9.35 mV; mutants 29 of 30 caught (2 more proved equivalent, 1 set aside), 12 and
31 caught by ``test=host`` and 18 surviving, control 20 of 20. ``gatesim``, ``goals`` and
``record`` had not reported.

The run ended at 06:19 (9,492 s) with SIGNOFF FAIL: 29 checks passed, among them ``gatesim`` (24
of 24), and ``record`` failed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 9492 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 852, recorded as 868 (within 0.02)
   SIGNOFF FAIL waterbuck_dpc_eco1 (not signed off): 29 passed; failed: record

``runs/signoff.csv`` holds release 1.1's full sign-off, and the new RTL and layout time 16 fewer
endpoints under the exceptions. The figure has to be renewed with ``--record`` on the exceptions
check and committed before a release run can pass. Power at TT on the workload run is
172.2 mW.

The record was renewed with ``signoff run signoff/waterbuck_dpc_eco1.toml --record --only
exceptions --out build/signoff/record_exceptions`` on the same build (exceptions 3 of 3, 2,199 s),
which changed only ``excepted_endpoints`` in ``runs/signoff.csv`` from 868 to 852 (commit
46c85e9). The eight exceptions themselves and ``max_delays_ns`` are unchanged.

The second release run, ``signoff run signoff/waterbuck_dpc_eco1.toml -j 14 --release --out
build/signoff/release`` at 46c85e9 on the build of ``release_1_2``, ran from 08:42 to 11:26
(9,820 s) and signs release 1.2 off:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 5155 s
   PASS  slack        36 of 36 items passed, 5482 s
   PASS  coverage     3 of 3 items passed, 5808 s
   PASS  ir           2 of 2 items passed, 6416 s
   PASS  mutants      2 of 2 items passed, 9466 s
   PASS  gatesim      24 of 24 items passed, 9820 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS waterbuck_dpc_eco1: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the first release run's: setup +1.906 ps at SS, hold +4.077 ps at FF, TT
+92.8 ps and +15.7 ps, static drop VDD 8.17 mV and VSS 9.35 mV, power 172.2 mW at TT, mutants 29
of 30 (18 survives) and 20 of 20 in control, coverage 99.28% of lines and 98.98% of branches.
