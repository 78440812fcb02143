# Waterbuck-DPC

Waterbuck-DPC is the downstream-port-containment and uncorrectable-error unit of one x16 PCIe
root-port stack. It checks every TLP that a device sends (header legality, length, poisoned bit,
ECRC), holds it until the check is done, and passes it to the fabric only if it is clean and older
than its port's error mark. A contained port's later TLPs and returning completions are dropped,
and the host's outstanding requests to it are answered with completer aborts. The block is built
flat in ASAP7 at 1.1 GHz with 19 SRAM macros and is placed eight times on the CPU.

<img src="doc/layout.png" width="260" alt="routed block: macros grey, flops blue, logic green, buffers orange, clock gates red">

The picture is the routed database of the closing run (`make picture PICTURE_DB=build/flow/results/6_final.odb`):
SRAM macros in grey, flops blue, logic green, buffers orange, clock gates red.

**Status: not signed off.** The closing run `closing2` is one `make signoff` from an empty build
in a fresh clone of commit 5d79f77 (`runs/closing_run.rst`). Every target below is met. Sign-off
gives SIGNOFF FAIL with 25 checks passed: `gatesim`, `clocks` and `electrical` failed only on
stale rows of `signoff/pending` (sign-off fails a row under which nothing fails), and `rtl`
stays open on one register, `u_regs.req_strb`, whose never-read bit 2 sign-off's reading of the
RTL removes while synthesis keeps it. The release run on the same database with those rows removed
(`signoff run --release`, commit 5387106) gives SIGNOFF FAIL with 29 checks passed and only `rtl`
failed.

## Targets and results

Figures come from the closing run `closing2` (sign-off, `make measure`, `make scan_test`) unless
a row names another run. Times are at SS or FF with extracted parasitics and 5% OCV.

| target | limit | measured | run |
|---|---|---|---|
| setup, `func` and `shift`, SS | 0 | +8.7 ps and +127.6 ps | closing2 |
| hold, `func` and `shift`, FF | 0 | +1.4 ps in both | closing2 |
| insertion delay at every flop, SS | 350 ps | 327.8 ps (the marked bits of tracker bank 1), mean 281.0 ps | closing2 |
| insertion delay at every SRAM clock pin, SS | 350 ps | 324.2 ps (224.6 ps at the earliest) | closing2 |
| flop skew, SS | 80 ps | 77.7 ps | closing2 |
| port registers about the mean (sign-off `clocks`) | 45.45 ps | 41.1 ps at SS, 34.2 ps at FF (5,264 registers) | closing2 |
| clock-pin slew at TT (sign-off `clocks`) | 60 ps | 41.5 ps | closing2 |
| SRAM clock pins | plan: 30 to 60 ps ahead of the flop mean | 51 ps ahead to 42 ps behind; every SRAM path meets (worst +8.8 ps setup at SS, +4.8 ps hold at FF) | closing2 |
| slew, capacitance, fanout | Liberty and SDC | met in every mode and corner | closing2 |
| hold buffers | under 10% of cell area | 5.41% (7,617 buffers) | closing2 |
| SLVT | at most 35% of cells | 11.4% (8,087 of 71,125 cells) | closing2 |
| static IR drop, bump feed points | 2% per rail | VDD 1.164% (8.15 mV), VSS 1.326% (9.28 mV) | closing2 |
| power at TT, workload run | plan estimate 65 to 75 mW | 171.7 mW by Liberty, 142.7 mW of it in the macros' own single-corner Liberty (an estimate); 67.9 mW with the specification's macro loads | closing2 |
| inbound and outbound beats per 1000 cycles | at least 1000 | 1000 and 1000 | closing2 |
| 256-byte writes per 1000 cycles | at least 250 | 250 | closing2 |
| clean posted-write latency | at most 10 cycles | 8 | closing2 |
| synthesized cells | planned 50,000 (estimate) | 55,236 with 19 macros, 11,938 registers | closing2 |
| outline | 3:2, taller than wide, fixed at RTL freeze | die 164.322 x 246.240 um (40,463 um2), core 160.00 x 241.92 um; 53.8% of the core routed | closing2 |
| scan shift, 16 chains | flush and load pass | 32 of 32 (flush and load of every chain) | closing2 |
| coverage of the RTL | 90% of lines and branches | 99.25% of lines, 98.95% of branches | closing2 |
| mutants | 26 of 30, 14 of 20 in control | all caught, all in control | closing2 |
| DRC, LVS | no class beyond a stock block's | passed | closing2 |

The SRAM views are single-corner, so every figure that depends on SRAM timing or power is an
estimate.

## Release 1.0

Release 1.0 is the closing run's database, its views (`views/`, and in the build the GDS, netlist,
chain table, SPEF and SDC) and this repository at commit 5387106, the commit that the release run
judges, and its verdict is SIGNOFF FAIL (29 passed, `rtl` failed; `runs/closing_run.rst`). The
design is not signed off: `rtl` is open on one register, and the release bars allow nothing open. The views are complete and come from the
closing database, and `doc/integration.rst` gives the integrator what they need. The flow inputs of
5387106 are those of 5d79f77, from which the closing run was built. The flow repeats itself with its
pinned thread counts (the closing run's tree and global-route stages gave exactly the figures of
run `pilot_b` and of the stopped second start), but no second full run of 5387106 was made.

## RTL freeze

The RTL was frozen at commit d1797b3. Its last change copies the `w_out` slot-select flops for
the 480 data bits of the output register, because the single routed select net lost about 200 ps
in run `final_4` (`runs/first_route.rst`). At 50% starting utilization as a 3:2 rectangle taller
than wide the synthesized area gave a core of 160.00 x 241.92 um and a die of
164.322 x 246.240 um, which the locked limits now hold.

Six changes came after the freeze, each with its reason in a failing check or a review row and
a bench case that fails before it:

| change | reason | commit |
|---|---|---|
| `apb_pready` and `apb_pslverr` gated with the synchronized `presetn` | sign-off's gate-level simulation, review D9 | 14d948f |
| `e_hreq_ready` low for one host timeout after every core reset | review S6 | 14d948f |
| a completer abort carries the Byte Count of the whole read | review D5 | 14d948f |
| a host request offered to a stalled `w_out` is withdrawn once its port is contained | sign-off's gate-level simulation from the all-ones start | ddff465 |
| `w_in_ready`, `e_cpl_ready` and `e_hreq_ready` gated with the synchronized core reset | review D10 | ddff465 |
| no APB request for an access that begins while the APB side sees the core in reset | review D11 | ddff465 |

Synthesis keeps every register (`flow/synth_keep.tcl`) and runs with `-nordff`, because register
merging and a read-port copy of a kept register hid RTL registers from sign-off's RTL comparison
(`runs/rtl_check.rst`).

## What is closed and what is open

Closed:

- specification (`doc/`), Murphi models of the messages and of the gate and tracker pipeline;
- full-size RTL with all 19 macros and the six changes since the freeze; a bench whose twelve runs
  pass from every start on the RTL and on both netlists, 99.25% line and 98.95% branch coverage,
  every mutant caught;
- constraints for `func` and `shift`, and a flow from RTL to GDS and hand-off views: placement with
  a planned scan-enable tree, scan stitching (16 chains, ordered by clock leaf), an SLVT clock
  tree whose wide nets above the leaves are split at their branch points, clock nets routed close
  to shortest paths, global and detailed routing (0 markers), a threshold-voltage ECO on the
  routed database, fill and GDS;
- in the closing run every target above, and every sign-off check but `rtl`;
- the hand-off views (`views/`, `make views`): LEF, Liberty at SS and FF, clock summaries at SS
  and FF, and in the build the GDS, the scan netlist with its chain table, SPEF per corner and
  the resolved SDC of both modes; integration notes in `doc/integration.rst`.

Open:

- `rtl` (in `signoff/pending`): one register, `u_regs.req_strb`, differs from the RTL in the
  final netlist; the synthesized netlist alone passed. Its bit 2 is never read, and with every
  register kept, 17 such flops stay in the netlist (`u_regs.u_slave.req_wdata[30:16]`,
  `req_strb[2]`, `u_tracker.u_look.q[27]`) and are joined into the scan chains. They serve no
  function, so the cure is to remove them in the RTL or in synthesis, followed by a new closing run;
- so the design is not signed off: the release run gives SIGNOFF FAIL on `rtl` alone;
- weaknesses that the interface specification states as the block's behaviour, found by
  simulation and reading: an extra completion after the last one of a host entry can answer the
  next request on that entry for the same port; a software trigger of a contained port while its
  release waits is ignored; adjacent RAS pulses merge, so the RAS controller must count cycles;
- `TRACKER_ENTRIES` stays at 512, 14% over the cell estimate (`runs/synthesis_size.rst`).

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
`signoff run signoff/waterbuck_dpc.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation and the flow through placement (`make flow-place`) side by side, then
the floorplan and scan check (`make flow-check`) and `signoff run --early` on the placed database.
A clean clone of commit 5d79f77 with an empty environment passed it in 36 minutes, most of which
is sign-off's bench, coverage and mutant runs (about 32 minutes together).

| target | what it does |
|---|---|
| `make function` | sign-off's lock, design, bench, coverage and mutant checks on the RTL |
| `make four_state` | Icarus run: no control output unknown after reset |
| `make model` | both Murphi models and their fault runs (about 8 minutes) |
| `make flow-place` | ORFS synthesis, then floorplan, grid, taps, scan flops and placement |
| `make flow-check` | the placed database against the floorplan and scan plan |
| `make flow-corridors`, `make flow-ir` | track count at the stream corridors, static drop with the SRAM loads |
| `make views` | every stage to GDS: scan chains, clock tree, global and detailed route, ECO, fill, GDS and the hand-off views |
| `make signoff` | `make views`, the bump feed points checked against `signoff/waterbuck_dpc.bumps.toml`, the full sign-off, `make scan_test` and `make measure` |
| `make release` | `make views`, the bump check and sign-off's release bars (`signoff run --release`) |
| `make measure`, `make scan_test` | insertion delay, skew, SRAM clock arrivals, hold-buffer and SLVT shares, utilization; scan shift through every chain |
| `make picture` | the layout picture above |

A full `make signoff` takes about three hours and twenty minutes on 8 threads (the closing run:
11,830 s); detailed routing alone takes 75 minutes and 34 GB, so nothing else large can run
beside it. Every stage of the flow up to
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
| `scripts/` | floorplan check, clock and cell-share measurements, bump feed points, layout picture |
| `signoff/` | the locked limits, the sign-off configuration, the bump feed points and the pending list |
| `views/` | the hand-off views of the routed block |
| `runs/` | the run table, sign-off figures and a record of each run that decided something |
