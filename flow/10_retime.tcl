# Timing of the ECO's database on its own extraction, repaired by
# threshold-voltage swaps at both corners. The ECO's detailed route can route
# the whole design again, so its wires, and with them its timing, can differ
# from the extraction that the ECO's swaps were chosen on. The swaps keep every
# pin shape, so no wire changes here.
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/10_eco.odb
set block [ord::get_db_block]
file mkdir $flow_build/reports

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

proc read_parasitics {} {
    global flow_build
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_build/post_tmp/10_eco.spef
    }
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "retime: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

# As in the ECO: parasitics, then the SDC, then the parasitics again.
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
unset_case_analysis [get_ports scan_en]
read_parasitics

report_slack before
source [file join [file dirname [info script]] eco_swaps.tcl]
setup_swap_rounds retime
hold_swap_rounds retime

# Slew over the limit less 10%, as in the ECO: the driver goes to SLVT.
read_parasitics
set slew_target [expr {0.9 * 320.0}]
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            dict set slow_drivers [$driver getName] $driver
        }
    }
}
set slew_swaps 0
dict for {name driver} $slow_drivers {
    incr slew_swaps [swap_flavour $driver SL]
}
puts "retime: [dict size $slow_drivers] drivers of nets over [format %.0f $slew_target] ps, $slew_swaps to SLVT"

write_db $flow_build/10_retime.odb

read_parasitics
report_slack after
report_check_types -max_slew -max_capacitance -violators > $flow_build/reports/10_retime_drv.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_retime_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_retime_hold.rpt
