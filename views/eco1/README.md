# Hand-off views of release 1.1 (host-table ECO)

The same five views as `views/`, written by `flow/12_views.tcl` from the ECO's final database
(`make eco1_views`, into `build/eco1/flow/views/`), which sign-off's `rebuilt` check of
`signoff/waterbuck_dpc_eco1.toml` compares with these copies. Do not edit them.

The copies here come from the sixth ECO route (`runs/eco1.rst`, "Sixth route"), whose database
fails sign-off's `electrical` and `lvs`: release 1.1 is not signed off, and these
views are not a release. Against release 1.0's views they differ in the port timing and clock
latencies (new cells and wires near the host table, and the repair's threshold-voltage swaps);
the outline and the pins are frozen.
