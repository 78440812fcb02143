# Hand-off views

The block is placed eight times on the chip, and every placement uses the views below. All of them
are written by `flow/12_views.tcl` (`make views`) from the final routed database, in one OpenROAD
session for each corner (`VIEW=slow`, `VIEW=fast`), one for the abstract (`VIEW=abstract`) and one
for each mode's SDC (`VIEW=func`, `VIEW=shift`). Only the LEF, the Liberty files and the clock
summaries are kept here. Each of them starts with a line that names its generator, and sign-off's
`rebuilt` check compares it with the copy just built in `build/flow/views/`. Do not edit them.

| file | kept | contents |
|---|---|---|
| `waterbuck_dpc.lef` | here | abstract: outline, pins by edge and layer, obstructions, `VDD` and `VSS` pins |
| `waterbuck_dpc_slow.lib` | here | port timing model at SS (0.63 V, 100 C) on extracted parasitics |
| `waterbuck_dpc_fast.lib` | here | port timing model at FF on extracted parasitics |
| `waterbuck_dpc_slow_clocks.txt` | here | clock summary at SS |
| `waterbuck_dpc_fast_clocks.txt` | here | clock summary at FF |
| `waterbuck_dpc.gds` | build | filled layout |
| `waterbuck_dpc.v` | build | scan-inserted netlist without taps, end caps and fill |
| `waterbuck_dpc_scan_chains.txt` | build | the 16 scan chains: ports, length, clock and polarity |
| `waterbuck_dpc_slow.spef`, `waterbuck_dpc_fast.spef` | build | parasitics of the final layout |
| `waterbuck_dpc_func.sdc`, `waterbuck_dpc_shift.sdc` | build | constraints of each mode as written by the timer |

The GDS references the SRAM macros (`fakeregfile_128x64`, `fakeregfile_64x64`, `fakeram7_64x256`)
by name only and holds no cell for them, because the PDK has no layout for them. The chip's GDS
must supply them. The two SPEF files differ only in their date line, since the PDK has a single
set of extraction rules.

The SDC files need no project script. Every value is resolved, and each port budget is written
against the register whose clock arrival lies nearest the flop mean on the slow corner's
parasitics (`-reference_pin`). They read into a fresh timing session with only the netlist and
Liberty, and with the SPEF they give the same slacks as the project's constraints.

## Clock summary

Each summary gives, for `clk` and `pclk` in the functional mode, the insertion at the clock port
that the neighbouring blocks' trees must match (the flop mean), the flop minimum, mean, maximum
and spread, how far the port registers lie from the mean, and the arrival at each of the 34 SRAM
clock pins. A port register has a timed path from a data input or to an output. An arrival is the
rising edge's, midway between the early and late arrival, which with the symmetric 5% derates is the
arrival without derate. `make measure` judges the insertion limit on late arrivals, which carry the
late derate and so lie higher.

## Liberty models

Each Liberty file is written in a session of its own with only its corner loaded, because with
both corners loaded every model took the slow corner's clock-to-output. The SDC is read there
without the outside driving cells, which the model would otherwise count into every arc. The
integrator's own driver is then timed against the model's input pins. The clock latency in the
model is the tree's own, with no source latency.
