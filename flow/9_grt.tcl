# Global route, repair on routed parasitics at both corners
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/8_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# corners
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                        SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $suffix]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# The tree is built, so port budgets count from its mean arrival. scan_en
# stays free, as in the clock tree stage.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells [lmap cell $dont_use_cells {set cell */$cell}]]
file mkdir $flow_build/reports

# Layer capacities. M2 gives up half its tracks to cell pins and the M1
# rails' vias, and M3 a third; above that only the straps cut in.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Clock nets get a Steiner tree close to shortest paths from the driver. With
# the default trade-off one net above the leaves was routed as a chain 260 um
# long through 14 loads spread over 90 x 65 um, and its far end saw 0.37 ns of
# slew (closing run, clknet_3_0_0_clk_root).
set_routing_alpha -clock_nets $clock_routing_alpha

global_route -congestion_report_file $flow_build/reports/9_congestion.rpt -verbose

# repair on routed parasitics. Besides the slew margin, loads keep 20% below
# each driver's Liberty capacitance limit: detailed routing added up to 1% to
# the global-route load of an AOI21x1 and took it over its 23.04 fF limit
# (run release_1_3).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/9_congestion_design.rpt

estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which moves with the routed estimates (by 63 ps in grt_6), so the SDC is
# read again on them.
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# A setup margin of 20 ps: the first route lost up to 50 ps against the
# estimates of this stage (run final_4). Hold keeps 10 ps, since 20 ps ran out
# of buffers at the clock tree stage.
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/9_congestion_timing.rpt

# Timing repair sizes and buffers without the margins above, and after it
# three pins behind SLVT buffers reached 331 ps against the 320 ps slew limit
# once routed (run release_1_3), where the ECO's only remedy, SLVT, was
# spent. A second design repair on the new estimates puts the margins back.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/9_congestion_final.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this finds nothing, but it stays in the
# flow to fail if the technology ever gains them.
set antenna_violations [check_antennas -report_file $flow_build/reports/9_antennas.rpt]
if {$antenna_violations > 0} {
    error "grt: $antenna_violations nets break the antenna rules"
}

global_connect
write_db $flow_build/9_grt.odb

# timing on global-route parasitics
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "grt: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/9_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/9_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_build/reports/9_grt_drv.rpt
report_design_area

# clock arrivals on global-route parasitics
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
puts [format "grt: clk flops at the slow corner, %.1f to %.1f ps, mean %.1f" [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
