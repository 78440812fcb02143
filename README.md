# Waterbuck-DPC

Waterbuck-DPC is the downstream-port-containment and uncorrectable-error unit of one x16 PCIe
root-port stack. It checks every TLP that a device sends (header legality, length, poisoned bit,
ECRC), holds it until the check is done, and passes it to the fabric only if it is clean and older
than its port's error mark. A contained port's later TLPs and returning completions are dropped,
and the host's outstanding requests to it are answered with completer aborts. The block is built
flat in ASAP7 at 1.1 GHz with 19 SRAM macros and is placed eight times on the CPU.

<img src="doc/layout.png" width="260" alt="routed block: macros grey, flops blue, logic green, buffers orange, clock gates red">

The picture is the routed database of run `final_6b` (`make picture PICTURE_DB=build/flow/results/6_final.odb`):
SRAM macros in grey, flops blue, logic green, buffers orange, clock gates red.

**Status: not signed off.** The design has gone from RTL to GDS and through the full sign-off
in both modes (run `full`: RTL of commit d1797b3, stages up to detailed routing with the scripts of commit 45f6b04, ECO and fill with those of commit e9b2e3f). The verdict is SIGNOFF FAIL with 24 checks passed and five failed (`gatesim`, `rtl`, `slack`, `clocks`, `electrical`).
Every miss is listed in `signoff/pending` with its figure. The RTL is frozen (below).

## Targets and results

Figures of the routed block come from runs `final_6b` and `full` unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| synthesized cells | planned 50,000 (estimate), ceiling 100,000 | 56,971 with 19 macros; 11,898 flops | place_9, commit d1797b3 |
| cell and macro area | | 18,089 um2 at synthesis (macros 10,391 um2); 19,196 um2 with scan flops; 21,223 um2 routed | place_9, final_6b |
| outline | 3:2, taller than wide, from 50% starting utilization | die 164.322 x 246.240 um, core 160.00 x 241.92 um; 49.6% at floorplan, 51.3% placed, 54.8% routed | place_9, final_6b |
| setup, both modes, SS, extracted | 0 | +0.98 ps (func), +169.3 ps (shift) | full |
| hold, both modes, FF, extracted | 0 | -5.9 ps at one scan input (miss); +12.3 ps at SS | full |
| insertion delay at flop and SRAM clock pins, SS | 350 ps | 375.0 ps (miss) | final_6b, `make measure` |
| flop skew | 80 ps | 108.4 ps (miss) | final_6b, `make measure` |
| SRAM clock pins | 30 to 60 ps ahead of the flop mean | 9 ps behind to 57 ps ahead; 8 of 34 pins inside (miss) | final_6b, `make measure` |
| hold buffers | under 10% of cell area | 8.20% (11,997 buffers) | final_6b, `make measure` |
| SLVT | at most 35% of cells | 9.5% | final_6b, `make measure` |
| utilization | | 54.8% of the core | final_6b, `make measure` |
| static IR drop per rail, bump feed points | 2% | 1.16% VDD, 1.33% VSS | full |
| power at TT, workload run | 65 to 75 mW (plan estimate) | 169.9 mW, of which 142.4 mW in the SRAM macros' own Liberty, well above the estimate | full |
| scan shift, 16 chains | flush and load pass | 32 of 32 on the final netlist | final_6b, `make scan_test` |
| inbound beats per 1000 cycles | at least 1000 | 1000 | func_s6, commit d1797b3 |
| outbound beats per 1000 cycles | at least 1000 | 1000 | func_s6 |
| 256-byte writes per 1000 cycles | at least 250 | 250 | func_s6 |
| clean posted-write latency | at most 10 cycles | 8 | func_s6 |
| coverage of the RTL | 90% of lines and branches | 99.0% lines, 98.7% branches | func_s6 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | func_s6 |
| corridor tracks at the worst cut | fit | inbound 711 of 1,020, outbound 811 of 1,026 | place_7 floorplan |

The SRAM views are single-corner, so every figure that depends on SRAM timing or power is an
estimate.

## RTL freeze

The RTL is frozen at commit d1797b3. Its last change copies the `w_out` slot-select flops for
the 480 data bits of the output register, because the single routed select net lost about 200 ps
in run `final_4` (`runs/first_route.rst`). The synthesized netlist has 56,971 cells with the 19
macros and 18,089 um2 of cell and macro area (10,391 um2 of macros), 19,196 um2 once the flops
are scan flops. At 50% starting utilization as a 3:2 rectangle taller than wide this gives a core
of 160.00 x 241.92 um and a die of 164.322 x 246.240 um. Later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed:

- specification (`doc/`), Murphi models of the messages and of the gate and tracker pipeline;
- full-size RTL with all 19 macros, frozen; a bench whose twelve runs pass on it, with 99% line
  and 98.7% branch coverage and 29 of 30 (19 of 20) mutants caught;
- constraints for `func` and `shift`, and a flow from RTL to GDS and hand-off views (`views/`):
  placement, scan stitching (16 chains), clock tree with the SRAM clock pins hung back on the
  register tree, global and detailed routing with no overflow and no router violation, a
  threshold-voltage ECO on the routed database, fill and GDS;
- sign-off checks that pass on the routed block: lock, rebuilt, size, structure, design, crossings,
  lvs, equiv, grid, parasitics, corners, bench, placement, coverage, power, macros, drc, ir,
  exceptions, constrained, sdc, routing, mutants and goals (run `full`); setup is met at every
  corner in both modes.

Open, each in `signoff/pending` with its figure:

- `gatesim`: from one of the three random starts on each netlist, `apb_pready` stays high until
  the third `pclk` edge with `presetn` low, one edge later than the contract allows;
- `rtl`: 2,949 of 11,879 registers do not match the RTL in sign-off's proof, although `equiv`
  proves the final netlist equal to the synthesized one; not yet diagnosed;
- `slack`: hold at FF misses by 5.9 ps at one scan input, `u_pwb.u_desc.g_entry[93].value[5]/SI`;
- `clocks`: one port register (`u_tracker.flushed_pin`) is clocked 47.0 ps before the mean
  against 45.45 ps, and its clock pin's slew at TT is 60.97 ps against 60;
- `electrical`: 36 pins at SS (65 at FF) over the 0.32 ns slew limit, worst 0.336 ns, on the
  routed scan-enable wires;
- clock insertion (375 ps against 350) and flop skew (108 ps against 80) after routing: the
  clock-gate branches of the completion slots and the read-table banks come late, and the
  direct branch's flops near the root come early (`runs/clock_tree.rst`);
- the SRAM clock pins: 8 of 34 inside the planned 30 to 60 ps ahead of the flop mean;
- two surviving mutants waiting for a better test (`runs/bench_integration.rst`);
- the host table's one-bit reset generation: two core resets within the host's completion
  timeout could let a late device completion match a new host request (design review S6);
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
four-state reset simulation, the flow through placement (`make flow-place`), the floorplan and
scan check (`make flow-check`) and `signoff run --early` on the placed database. A clean clone of
commit 45f6b04 with an empty environment passed it in 33 minutes.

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
| `make measure`, `make scan_test` | insertion delay, skew, SRAM clock arrivals, hold-buffer and SLVT shares, utilization; scan shift through every chain |
| `make picture` | the layout picture above |

A full `make signoff` takes about three hours on 8 threads; detailed routing alone takes 80
minutes and 35 GB, so nothing else large can run beside it. Every stage of the flow up to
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
