# Waterbuck-DPC

Waterbuck-DPC is the downstream-port-containment and uncorrectable-error unit of one x16 PCIe
root-port stack. It checks every TLP that a device sends (header legality, length, poisoned bit,
ECRC), holds it until the check is done, and passes it to the fabric only if it is clean and older
than its port's error mark. A contained port's later TLPs and returning completions are dropped,
and the host's outstanding requests to it are answered with completer aborts. The block is built
flat in ASAP7 at 1.1 GHz with 19 SRAM macros and is placed eight times on the CPU.

<img src="doc/layout.png" width="260" alt="routed block: macros grey, flops blue, logic green, buffers orange, clock gates red">

The picture is the routed database of release 1.3's run `release_1_3b` (`make picture PICTURE_DB=build/flow/results/6_final.odb`):
SRAM macros in grey, flops blue, logic green, buffers orange, clock gates red.

**Status: release 1.3 signed off (SIGNOFF PASS of its release run on run `release_1_3b`).**
Release 1.3 (an aborted host entry is held until `w_in` has been empty) is laid out as run
`release_1_3b`, `make views` of commit 5462242 in an empty build. Its release run,
`signoff run signoff/waterbuck_dpc_eco1.toml --release` at commit 2d695f0 (5462242 with that run's
views in `views/`) on the same build, ran from 09:49 to 12:43 and gives SIGNOFF PASS: 30 checks
passed, among them `electrical` (13 of 13), `gatesim` (24 of 24) and `record` (21 of 21), and
nothing open. `make scan_test` (32 of 32) and `make measure` (11 of 11) pass on the same build.
Later commits change only documents and `scripts/integration_figures.py`. The misses of the first
layout, `release_1_3`, and their fixes are in `runs/release_1_3b.rst`. Release 1.2 was signed off
at 46c85e9, release 1.1 at bb6b1bb and release 1.0 at 0060488.

## Targets and results

Release 1.3's figures come from run `release_1_3b` and its release run at 2d695f0 on that build,
with `make measure` and `make scan_test`; release 1.2's come from run `release_1_2` and its
release run at 46c85e9. Release 1.1's figures stand in this table at commit 98a25d4, and release
1.0's in `runs/closing_run.rst`. Times are at SS or FF with extracted parasitics and 5% OCV.

| target | limit | release 1.3 (`release_1_3b`) | release 1.2 (`release_1_2`) |
|---|---|---|---|
| setup, `func` and `shift`, SS | 0 | +10.3 ps (`u_log.read_port[0]` to `u_log.log_rd_data[13]`) and +131.2 ps | +1.9 ps (`u_tracker.u_look.q[28]` to `u_tracker.result_free`) and +132.3 ps |
| hold, `func` and `shift`, FF | 0 | +4.7 ps in both (`u_pwb.u_desc.g_entry[118].value[1]` to the scan input of `u_pwb.u_gate.g_port[3].unblocked[5]`) | +4.1 ps and +4.1 ps (`u_check.evt_hdr[79]` to `u_check.s2_hdr[78]`) |
| setup and hold, `func`, TT | 0 | +131.8 ps and +15.1 ps | +92.8 ps and +15.7 ps |
| insertion delay at every flop, SS | 350 ps | 313.3 ps (`u_pwb.u_egress.g_entry[0].start[0]`), mean 284.3 ps | 318.9 ps (`u_check.chk_beat_data[9]`), mean 284.1 ps |
| insertion delay at every SRAM clock pin, SS | 350 ps | 290.5 ps (247.1 ps at the earliest) | 306.5 ps (258.3 ps at the earliest) |
| flop skew, SS | 80 ps | 61.8 ps | 63.4 ps |
| port registers about the mean (sign-off `clocks`) | 45.45 ps | 29.6 ps at SS, 25.8 ps at TT, 24.2 ps at FF (5,265 registers, none over) | 31.1 ps at SS, 30.9 ps at TT, 31.6 ps at FF (5,261 registers, none over) |
| clock-pin slew at TT (sign-off `clocks`) | 60 ps | 45.6 ps | 40.1 ps |
| SRAM clock pins | plan: 30 to 60 ps ahead of the flop mean | 37.2 ps ahead (`u_pwb.g_data_sram[1]` write clock) to 6.2 ps behind (`u_tracker.g_bank[0]` write clock); every SRAM path meets in sign-off's `slack` | 25.8 ps ahead (`u_log.g_port[3]`) to 22.4 ps behind (`u_pwb.g_data_sram[7]` write clock); every SRAM path meets in sign-off's `slack` |
| slew, capacitance, fanout | Liberty and SDC | met in every mode and corner (sign-off `electrical`, 13 of 13; worst slew 288 ps at SS against 320 ps, worst load 14.96 fF against 23.04 fF) | met in every mode and corner (sign-off `electrical`, 13 of 13) |
| hold buffers | under 10% of cell area | 4.45% (6,420 buffers) | 5.02% (7,218 buffers) |
| SLVT | at most 35% of cells | 13.5% (9,774 of 72,172 cells) | 11.1% (8,005 of 72,281 cells) |
| static IR drop, bump feed points, share of the SS supply (0.63 V) | 2% per rail (12.6 mV) | VDD 8.19 mV (1.30%), VSS 9.33 mV (1.48%) | VDD 8.17 mV (1.30%), VSS 9.35 mV (1.48%) |
| power at TT, workload run | plan estimate 65 to 75 mW | 172.0 mW by Liberty, 142.6 mW of it in the macros; the cells take 29.5 mW | 172.2 mW by Liberty, 142.6 mW of it in the macros; the cells take 29.6 mW |
| inbound and outbound beats per 1000 cycles | at least 1000 | 1000 and 1000 | 1000 and 1000 |
| 256-byte writes per 1000 cycles | at least 250 | 250 | 250 |
| clean posted-write latency | at most 10 cycles | 8 | 8 |
| synthesized cells | planned 50,000 (estimate) | 57,852 with 19 macros (sign-off `record`) | 57,134 with 19 macros (flow), 12,133 clocked flops |
| outline | 3:2, taller than wide, fixed at RTL freeze | the same outline; 54.4% of the core routed | the same outline; 54.4% of the core routed |
| scan shift, 16 chains | flush and load pass | 32 of 32 (flush and load of every chain) | 32 of 32 (flush and load of every chain) |
| coverage of the RTL | 90% of lines and branches | 99.28% of lines, 98.98% of branches | 99.28% of lines, 98.98% of branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control (18 and 94 survive, listed under open) | 29 of 30, 20 of 20 in control |
| DRC, LVS | no class beyond a stock block's | passed | passed |

The SRAM views are single-corner, so every figure that depends on SRAM timing or power is an
estimate.

## Release 1.0

Release 1.0 is the closing run's database, its views (`views/`, and in the build the GDS, netlist,
chain table, SPEF and SDC) and this repository at commit 0060488, which adds the closing run's
sign-off record (`runs/signoff.csv`) and the layout picture to 283c429 and changes no flow input.
The design is signed off by the closing run's full sign-off (SIGNOFF PASS, `runs/closing_run.rst`).
The release run, `signoff run signoff/waterbuck_dpc.toml --release` in the closing run's checkout
fast-forwarded to 0060488, ran from 04:11 to 06:12 (7,224 s) and gives SIGNOFF PASS: 30 checks passed, among them
`record` (21 of 21 figures within the record tolerance of `runs/signoff.csv`), and nothing open
(`runs/closing_run.rst`). The views are the ones that the closing run rebuilt (sign-off `rebuilt`
compared them, 5 of 5), and `doc/integration.rst` gives the integrator what they need.

## Release 1.1

Release 1.1 changes the host table in four ways, each with a bench case that fails on release
1.0's RTL (`runs/release_1_1.rst`):

- the entry generation toggles at every free and the free list searches upward from the entry it
  handed out last, so a completion beyond its request's Byte Count misses, is dropped and sets
  error bit 3, and a host tag comes back only after 128 requests while entries are free;
- an entry ages from its request's transfer on `w_out`, and is aborted only once its request has
  left the block, so no host request is sent after its completer abort;
- an entry freed by an abort is held until the TLPs of its port that were buffered at the abort
  have passed the gate, so a device answer held in the buffer by `e_req_ready` misses instead of
  answering a later request;
- the APB answer register has no core reset, so it never changes while the APB side may take it.

Release 1.1 is laid out as a new run from the RTL with release 1.0's flow, not as an ECO. The
first change alone was tried as an ECO on release 1.0's routed database, but its route left
spacing faults between rerouted and held wires that its repair did not clear, and the mends
touch the tracker's `w_out` path, the host table, the gate and the register core as well. A new
run places and routes the whole block and signs it off once. `rtl/`, `model/` and `tb/` now hold
release 1.1, and `signoff/waterbuck_dpc_eco1.toml` (the locked limits of release 1.1) signs it
off. The ECO's scripts and patches stay in `eco/eco1/`, outside the build and CI. They run at
commit a4728fc, whose `rtl/` is release 1.0's and whose Makefile includes `eco/eco1/eco1.mk`.

The run `release_1_1` took 3 hours 8 minutes on 8 threads (detailed routing 7,681 s at 34.4 GB)
and ended with setup +0.6 ps at SS and hold +0.8 ps at FF in the flow's report, after the
threshold-voltage ECO. Its full sign-off (8,861 s, recorded in `runs/signoff.csv` by commit
bb6b1bb) gives SIGNOFF PASS with setup +0.83 ps and hold +0.95 ps. The release run, `signoff run signoff/waterbuck_dpc_eco1.toml --release`
on the same build at commit bb6b1bb, ran from 18:33 to 20:58 and gives SIGNOFF PASS: 30 checks
passed, among them `record` (21 of 21 figures within the record tolerance of `runs/signoff.csv`),
and nothing open.

## Release 1.2

Release 1.2 mends one fault of release 1.1, with a bench case that fails on release 1.1's RTL
(`runs/release_1_2.rst`). The host timer now counts only the cycles in which the block takes
`w_in` (`w_in_ready` high, and the first cycle after a core reset). While the buffer refuses
`w_in`, a device answer sent in time can wait in front of `w_in` behind the device's own posted
writes. Its request used to age meanwhile, time out and let its entry go at once, and after two
more frees of the entry the late answer left `e_req` as the answer to another request. Now the
request does not age while it waits, and the `e_hreq_ready` edge after a core reset moves by the
cycles in which `w_in_ready` is low.

Release 1.2 is laid out as a new run from the RTL with the flow unchanged, for the same reasons
as release 1.1: the change adds a flop and moves the timer's enable inside the packed tracker
area, and the ECO tools of `eco/eco1/` did not route cleanly. The run `release_1_2` took 3 hours
17 minutes on 8 threads (detailed routing 7,949 s at 34.7 GB) and ended with setup +1.9 ps at SS
and hold +4.1 ps at FF in the flow's report, after the threshold-voltage ECO. The hand-off views
in `views/` are this run's, and the LEF abstract and the bump feed points came out unchanged.
`make scan_test` (32 of 32) and `make measure` pass on the same build: clk insertion at most
318.9 ps, flop skew 63.4 ps, hold buffers 5.02% of cell area, SLVT 11.1% of cells, utilization
54.4%. Sign-off's function checks on the mended RTL found a race in one bench group (a check made
before the host timeouts that it depends on), now mended (`runs/release_1_2.rst`). A first
release run on the fixed bench, at 6ec0a13, passed every check but `record`: the new synthesis
times 852 endpoints under the eight exceptions, against release 1.1's recorded 868. The figure
was renewed with `signoff run --record --only exceptions` (46c85e9), and the release run at
46c85e9 gives SIGNOFF PASS with 30 checks passed: setup +1.9 ps at SS (`u_tracker.u_look.q[28]`
to `u_tracker.result_free`), hold +4.1 ps at FF (`u_check.evt_hdr[79]` to `u_check.s2_hdr[78]`),
29 of 30 mutants caught (12 and 31 among them, 18 survives), gate-level simulation 24 of 24,
record 21 of 21.

## Release 1.3

Release 1.3 mends the rest of the fault of release 1.2, with two bench cases that fail on
release 1.2's RTL (`runs/release_1_3.rst`). An entry freed by a completer abort, by the timer or
by a host walk, is now held until `w_in` has been empty at an edge at which the abort was on
`e_scpl` or later (`w_in_valid` low and no TLP open), and then until the TLPs of its port accepted
before that edge have passed the gate. The devices keep `w_in_valid` high while they have a TLP to
send (a neighbour rule of `doc/integration.rst`), so every answer sent before the abort reaches its
lookup while the entry is held and misses there. Before, an answer that the device had sent before
the abort but that still waited in front of `w_in` was not counted: after a host walk and release
of its port, or after a timeout that the TLPs moving ahead of it let come first, the entry was let
go and, after two more frees, the answer left `e_req` as the answer to a later request. The host
timer keeps release 1.2's rule.

Release 1.3 is laid out as a new run from the RTL, for the reasons of release 1.2: the change adds
four flops and a signal from the check pipeline to the tracker. The ECO after detailed routing
takes every path within 5 ps of a setup miss, for up to 20 rounds, and every net within 95% of
the slew limit. It moves their cells to SLVT, and where a net is still slow with an SLVT driver it
puts the largest SLVT buffer that fits the free sites beside the driver in its place. Because the
ECO's route can reroute the whole design, a retiming stage then extracts the ECO's database and
repeats the swaps. The run `release_1_3b` took 2 hours 35 minutes on 12 threads (detailed routing
2,898 s at 36.2 GB, the ECO with its route 3,760 s at 43.7 GB). Its ECO moved 203 cells to SLVT in
one round, from -42.6 ps to +5.1 ps at SS, and resized three buffers, and the retiming stage found
+10.3 ps at SS and +4.7 ps at FF with nothing left to swap for timing. The LEF abstract and the
bump feed points came out unchanged, and the Liberty views and clock summaries in `views/` are this
run's. `make scan_test` (32 of 32) and `make measure` pass on the same build: clk insertion at
most 313.3 ps, flop skew 61.8 ps, hold buffers 4.45% of cell area, SLVT 13.5% of cells,
utilization 54.4% (`runs/release_1_3b.rst`). The release run at 2d695f0 on this build gives
SIGNOFF PASS with 30 checks passed: setup +10.3 ps at SS (`u_log.read_port[0]` to
`u_log.log_rd_data[13]`), hold +4.7 ps at FF, slew at most 288 ps against 320 ps and load at most
14.96 fF against 23.04 fF, 29 of 30 mutants and 19 of 20 control mutants caught (18 and 94
survive), gate-level simulation 24 of 24, record 21 of 21.

## RTL freeze

The RTL was frozen at commit d1797b3. Its last change copies the `w_out` slot-select flops for
the 480 data bits of the output register, because the single routed select net lost about 200 ps
in run `final_4` (`runs/first_route.rst`). At 50% starting utilization as a 3:2 rectangle taller
than wide the synthesized area gave a core of 160.00 x 241.92 um and a die of
164.322 x 246.240 um, which the locked limits now hold.

Seven changes came after the freeze. The first six each have their reason in a failing check or a
review row and a bench case that fails before it; the seventh changes no pin's behaviour, so no
bench case can fail before it:

| change | reason | commit |
|---|---|---|
| `apb_pready` and `apb_pslverr` gated with the synchronized `presetn` | sign-off's gate-level simulation, review D9 | 14d948f |
| `e_hreq_ready` low for one host timeout after every core reset | review S6 | 14d948f |
| a completer abort carries the Byte Count of the whole read | review D5 | 14d948f |
| a host request not yet on `w_out` is not sent once its port is contained | sign-off's gate-level simulation from the all-ones start | ddff465 |
| `w_in_ready`, `e_cpl_ready` and `e_hreq_ready` gated with the synchronized core reset | review D10 | ddff465 |
| no APB request for an access that begins while the APB side sees the core in reset | review D11 | ddff465 |
| the APB side holds only the write-data and strobe bits that the register core reads (`{pwdata[31], pwdata[15:0]}`, `{pstrb[3], pstrb[1:0]}`), and the tracker lookup holds its function bit only with 11-bit tags: 17 never-read flops fewer | sign-off's `rtl` check: its reading of the RTL removed them, synthesis kept them | 9dfbc34 |

Synthesis keeps every register (`flow/synth_keep.tcl`) and runs with `-nordff`, because register
merging and a read-port copy of a kept register hid RTL registers from sign-off's RTL comparison
(`runs/rtl_check.rst`).

## What is closed and what is open

Closed:

- specification (`doc/`), Murphi models of the messages and of the gate and tracker pipeline;
- full-size RTL of release 1.3 with all 19 macros, the seven changes since the freeze, the
  host-table change with its three mends, the host timer that stands still while `w_in` is
  refused and the hold of aborted entries until `w_in` has been empty; a bench whose twelve runs
  pass on the RTL and from every start on both netlists (sign-off `bench` 16 of 16 and `gatesim`
  24 of 24 in release 1.3's release run); 99.28% line and 98.98% branch coverage;
- constraints for `func` and `shift`, and a flow from RTL to GDS and hand-off views: placement with
  a planned scan-enable tree, scan stitching (16 chains, ordered by clock leaf), an SLVT clock
  tree whose wide nets above the leaves are split at their branch points, clock nets routed close
  to shortest paths, global and detailed routing (0 markers), a threshold-voltage ECO on the
  routed database that also resizes slow nets' drivers in place, a retiming stage on the ECO's
  extraction, fill and GDS;
- release 1.3: every target above in run `release_1_3b`, and its release run at 2d695f0, SIGNOFF
  PASS; release 1.2: run `release_1_2` and its release run at 46c85e9, SIGNOFF PASS; release 1.1: run `release_1_1`, its full sign-off and its release run, SIGNOFF
  PASS; release 1.0: the closing run's sign-off and the release run of 0060488, SIGNOFF PASS;
- the hand-off views (`views/`, `make views`): LEF, Liberty at SS and FF, clock summaries at SS
  and FF, and in the build the GDS, the scan netlist with its chain table, SPEF per corner and
  the resolved SDC of both modes; integration notes in `doc/integration.rst`.

Open:

- control mutant 94 (`rtl/dpc_trk_host_table.v:350`, bit 0 of port 1's count of held entries
  inverted) survives release 1.3's bench, which has no test that lets port 1 hold entries and
  then fills the table;
- mutant 18 of `runs/mutant_tests_1_1.rst` (`rtl/dpc_trk_free_list.v:57`) survives release 1.2's
  bench in sign-off's `mutants` check (29 of 30 caught). As drawn it sits on entry 8's comparator,
  where it changes no output, so no test can catch it;
- setup and hold of release 1.3 are met by +10.3 ps at SS and +4.7 ps at FF in its release run,
  so any change to the RTL or the flow needs
  a new run and may need another ECO round;
- release 1.1's fast timing model put the hold bound of `e_req_ready` 24.7 ps before the FF flop
  mean, while its sign-off's worst FF hold path started at that pin with +0.95 ps at 0 ps input
  delay (release 1.2's model puts it 25.6 ps before the mean); the
  difference is not explained, so the FF early end of the neighbours' window in
  `doc/integration.rst` should not be relied on for that pin until it is;
- weaknesses that the interface specification states as the block's behaviour, found by
  simulation and reading: a completion for an earlier use of a host entry (beyond its Byte Count,
  or sent after its request's abort) can match once the entry has been freed twice more, after
  128 requests with every other entry free and after as few as two with 63 entries held; a
  request waiting for a stalled `w_out` does not time out, and the host timer stands still
  while the block refuses `w_in`, so the host's own timeout must cover both stalls; while
  `e_req_ready` is low every abort can hold its entry, so `e_hreq_ready` can stay low for every
  port until `e_req` moves; an aborted entry is let go only after an edge at which `w_in` was empty,
  and that edge covers every port, so while `w_in` carries TLPs without a gap every aborted entry
  stays held and `e_hreq_ready` can stay low for every port; the hold rests on the devices keeping
  `w_in_valid` high while a TLP waits (a neighbour rule), and one idle cycle while an answer waits
  can let its entry go early; a device that answers in time behind TLPs that keep moving on `w_in`
  can still see its request aborted, since the timer counts every cycle with `w_in_ready` high, and
  its answer then misses with error bit 3; the Murphi models do not include the hold of aborted
  entries; a duplicate of a completion that is not its
  request's last is forwarded, since the block does not count bytes; a software trigger of a
  contained port while its release waits is ignored; adjacent RAS pulses merge, so the RAS
  controller must count cycles;
- the bench does not reach an APB read that the core answered just before a core reset (the
  bench cannot place the reset that finely); `make apb_answer` covers that window;
- `TRACKER_ENTRIES` stays at 512, 14% over the cell estimate (`runs/synthesis_size.rst`);
- the power and IR-drop figures rest on the SRAMs' single-corner Liberty and the stated SRAM
  loads, so they are estimates;
- the ECO tools in `eco/eco1/` (run at a4728fc, no longer used): `place.py` takes every cell pin
  to be on M1, and the route's spacing repair did not clear its last markers (`runs/eco1.rst`).

## Building and checking

Tools the project needs, all used where they are installed:

| tool | used for |
|---|---|
| `signoff` (the machine's sign-off command) | the project's sign-off: lock, design, bench, coverage, mutants, early and full runs |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | synthesis (ORFS), the project's own Tcl stages |
| Yosys, Verilator, Icarus Verilog | synthesis, the bench, the four-state and scan simulations |
| KLayout | the GDS stream |
| Python 3 | the ECRC vector generator and the layout picture |
| rumur (Debian package) | the Murphi models, `make model` only |

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs
`signoff run signoff/waterbuck_dpc_eco1.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation, the APB answer check (`make apb_answer`) and the flow through
placement (`make flow-place`) side by side, then the floorplan and scan check (`make flow-check`)
and `signoff run --early` on the placed database. `.ci/run` in a clean clone of
056a124 with an empty HOME passed in 5,295 s.

| target | what it does |
|---|---|
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make four_state` | Icarus run: no control output unknown after reset |
| `make apb_answer` | Icarus run: the APB answer never changes while the APB side may take it, across core resets |
| `make model` | both Murphi models and their fault runs (about 8 minutes) |
| `make flow-place` | ORFS synthesis, then floorplan, grid, taps, scan flops and placement |
| `make flow-check` | the placed database against the floorplan and scan plan |
| `make flow-corridors`, `make flow-ir` | track count at the stream corridors, static drop with the SRAM loads |
| `make views` | every stage to GDS: scan chains, clock tree, global and detailed route, ECO, retiming on the ECO's extraction, fill, GDS and the hand-off views |
| `make signoff` | `make views`, the bump feed points checked against `signoff/waterbuck_dpc.bumps.toml`, the full sign-off, `make scan_test` and `make measure` |
| `make release` | `make views`, the bump check and sign-off's release bars (`signoff run --release`) |
| `make measure`, `make scan_test` | insertion delay, skew, SRAM clock arrivals, hold-buffer and SLVT shares, utilization; scan shift through every chain |
| `make picture` | the layout picture above |

Release 1.3's run `release_1_3b` took 2 hours 35 minutes on 12 flow threads for `make views`
(detailed routing 2,898 s at 36.2 GB, the ECO with its route 3,760 s at 43.7 GB), and its release
run with 14 jobs 2 hours 54 minutes (the gate-level simulations reported after 10,192 s). Release 1.2's run `release_1_2` took 3 hours 17 minutes
on 8 flow threads (detailed routing 7,949 s at 34.7 GB), and its release runs 9,492 s and
9,820 s. Release 1.1's full
sign-off took 8,861 s (the bench reported after 4,294 s and the gate-level simulations after
7,654 s). A full `make signoff` took 5 hours
20 minutes in release 1.0's closing run `closing3`. Detailed routing leaves no memory for another
large job beside it, and two full sign-off runs side by side do not fit in 48 GB. `make release`
on a built design takes about as long as the sign-off part. Every stage of the flow up to
placement reruns when the content of its inputs changes, not their dates.

## Repository

| folder | contents |
|---|---|
| `doc/` | plan (the specification with floorplan and clocking), interface, microarchitecture, integration notes, design review table, protocol models |
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | simulation models of the kit's SRAMs and clock gate |
| `tb/`, `model/` | the top-level bench and its reference model; `model/murphi/` the protocol models |
| `tests/` | ECRC vectors made with zlib, the four-state and scan shift simulations |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan check, clock and cell-share measurements, bump feed points, layout picture, port timing figures of the views for `doc/integration.rst` |
| `signoff/` | the locked limits, the sign-off configurations of release 1.0 and of releases 1.1 to 1.3, the bump feed points and the pending list |
| `eco/eco1/` | the host-table ECO on release 1.0's database (patches and scripts, run at a4728fc, outside the build and CI) |
| `views/` | the hand-off views of the routed block |
| `runs/` | the run table, sign-off figures and a record of each run that decided something |
