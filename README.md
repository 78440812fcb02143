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

**Status: not signed off.** The closing run is one `make signoff` from an empty build in a fresh
clone (started on commit f61a52c, flow inputs unchanged to the current commit; `runs/closing_run.rst`
gives its fast-forwards). It gives SIGNOFF FAIL with 24 checks passed and five failed: `gatesim`,
`rtl`, `structure`, `clocks` and `electrical`. Setup (+7.3 ps at SS) and hold (+0.8 ps at FF) are
met in both modes, and scan shift passes. The `structure` failure was a stale list of allowed
findings, fixed in commit 6cf6b9e (`structure` alone then passes, 7 of 7, on the same build). Every other miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the closing run (sign-off, `make measure`, `make scan_test`) unless a row names
another run.

| target | limit | measured | run |
|---|---|---|---|
| synthesized cells | planned 50,000 (estimate), ceiling 100,000 | 53,896 with 19 macros; 11,940 flops | closing |
| cell and macro area | | 17,845 um2 at synthesis (macros 10,391 um2); 10,274 um2 of cells routed | closing |
| outline | 3:2, taller than wide, fixed at RTL freeze from 50% | die 164.322 x 246.240 um (40,463 um2), core 160.00 x 241.92 um; 49.0% at floorplan, 53.8% routed | closing |
| setup, both modes, SS, extracted | 0 | +7.3 ps | closing |
| hold, both modes, FF, extracted | 0 | +0.8 ps | closing |
| insertion delay at flop and SRAM clock pins, SS | 350 ps | 404.7 ps (miss) | closing |
| flop skew | 80 ps | 143.5 ps (miss) | closing |
| port registers within the port skew of the mean | 45.45 ps | 244 of 5,259 over, worst 93.6 ps (miss) | closing |
| SRAM clock pins | plan: 30 to 60 ps ahead of the flop mean | 34.1 ps ahead to 65.0 ps behind; every SRAM path met (worst +12.2 ps setup, +4.0 ps hold) | closing |
| slew at every pin | 0.32 ns | 6 clock pins over, worst 0.372 ns at SS (miss) | closing |
| hold buffers | under 10% of cell area | 6.86% (9,666 buffers; 8.20% in `final_6b`) | closing |
| SLVT | at most 35% of cells | 12.3% | closing |
| static IR drop per rail, bump feed points | 2% | passed (`ir`) | closing |
| power at TT, workload run | 65 to 75 mW (plan estimate) | 171.4 mW, most of it in the SRAM macros' own Liberty | closing |
| scan shift, 16 chains | flush and load pass | 32 of 32 on the final netlist | closing |
| inbound and outbound beats per 1000 cycles | at least 1000 | 1000 and 1000 | closing |
| 256-byte writes per 1000 cycles | at least 250 | 250 | closing |
| clean posted-write latency | at most 10 cycles | 8 | closing |
| coverage of the RTL | 90% of lines and branches | 99.25% lines, 98.95% branches | CI of bbd71ed |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | CI of bbd71ed |
| corridor tracks at the worst cut | fit | inbound 711 of 1,020, outbound 811 of 1,026 | place_7 floorplan |

The SRAM views are single-corner, so every figure that depends on SRAM timing or power is an
estimate.

## RTL freeze

The RTL was frozen at commit d1797b3. Its last change copies the `w_out` slot-select flops for
the 480 data bits of the output register, because the single routed select net lost about 200 ps
in run `final_4` (`runs/first_route.rst`). At 50% starting utilization as a 3:2 rectangle taller
than wide the synthesized area gave a core of 160.00 x 241.92 um and a die of
164.322 x 246.240 um, which the locked limits now hold.

Three changes came after the freeze, each with its reason in a failing check or an open review
row (commit 14d948f): `apb_pready` and `apb_pslverr` are gated with the synchronized `presetn`
(sign-off's gate-level simulation, review D9); `e_hreq_ready` stays low for one host timeout
after every core reset (review S6); and a completer abort carries the Byte Count of the whole
read (review D5). Synthesis now keeps every register (`flow/synth_keep.tcl`), because register
merging had hidden 48 RTL registers from sign-off's RTL comparison (`runs/rtl_check.rst`). The
netlist then has 11,940 flops.

## What is closed and what is open

Closed:

- specification (`doc/`), Murphi models of the messages and of the gate and tracker pipeline;
- full-size RTL with all 19 macros and the three changes since the freeze (APB reset, review
  rows S6 and D5); a bench whose twelve runs pass (16 of 16 items), 99.25% line and 98.95%
  branch coverage, every mutant caught (30 of 30, 20 of 20 in control);
- constraints for `func` and `shift`, and a flow from RTL to GDS and hand-off views (`views/`,
  from the closing run): placement with a planned scan-enable tree, scan stitching (16 chains,
  ordered by clock leaf), an SLVT clock tree, global and detailed routing (0 markers), a
  threshold-voltage ECO on the routed database that also swaps launching scan flops for hold,
  fill and GDS;
- in the closing run: lock, rebuilt, size, crossings, design, equiv, placement, grid, lvs,
  parasitics, slack, corners, bench, coverage, macros, drc, exceptions, constrained, sdc,
  mutants, routing, power, ir and goals; setup and hold are met in both modes, scan-enable slew
  is met, and hold buffers fell from 8.20% to 6.86% of cell area.

Open, each in `signoff/pending` with its figure:

- the clock tree: one net above the leaves, `clknet_3_0_0_clk_root`, spreads 14 leaf buffers over
  90 x 65 um, and once routed its far end sees 0.37 ns of slew. The `w_out` register behind it
  comes 94 ps after the mean, which fails `clocks` (port skew), `electrical` (slew) and the
  insertion (404.7 ps) and skew (143.5 ps) limits. The tree stage estimated this net well within
  its limits (`runs/closing_run.rst`); the cure is a span limit on the builder's upper levels;
- `rtl`: synthesis now keeps every register, so that no two merge, and so keeps dead registers
  too (the APB write-data bits 30 to 16), which sign-off's reading of the RTL removes; 1,678
  registers then lose their partners. The frozen RTL with the same setting passed (`runs/rtl_check.rst`);
- `gatesim`: from the all-ones start, one random run emits a host request on `w_out` that the bench
  never saw accepted, 4,000 cycles after the new `e_hreq_ready` wait ends; not yet diagnosed;
- a possible window after `rst_n` rises in which the APB side still answers with `apb_pslverr`
  while the core may already take the access (found by reading the RTL, not simulated);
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
