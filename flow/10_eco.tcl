# Timing ECO on the routed database against extracted parasitics at both
# corners
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/10_route.odb
set block [ord::get_db_block]
file mkdir $flow_build/reports $flow_build/post_tmp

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

# The kit has one set of extraction rules, so the same parasitics serve both
# corners, read with -corner for each (one read left the fast corner's hold
# 6 ps off elsewhere).
proc read_parasitics {} {
    global flow_build
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_build/post_tmp/10_route.spef
    }
}

proc report_slack {stage} {
    set misses 0
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts [format "eco: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner \
            $setup [sta::total_negative_slack -max -scene $corner] \
            $hold [sta::total_negative_slack -min -scene $corner]]
        if {$setup < 0 || $hold < 0} {
            incr misses
        }
    }
    return $misses
}

# The SDC comes after the parasitics, so that the port budgets count from the
# mean clock arrival on them. Read before, the reference register was the
# estimates' and ended 63 ps after the routed mean.
read_parasitics
set ::clock_tree_built 1
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
unset_case_analysis [get_ports scan_en]

# The SDC's port loads are timed right only once the parasitics are read again.
read_parasitics

report_slack before

# The resizer could not work on the routed database: repair_timing crashed in
# the global router's callback on its first resized cell, and with incremental
# global routing it stopped on routed nets (RSZ-0074). The repair is a swap of
# threshold voltage instead. The three flavours share every pin shape, so no
# wire changes and the extracted parasitics stay valid. Cells on setup misses
# at SS go to SLVT. Cells on hold misses at FF go to RVT where their setup
# slack allows.
proc swap_flavour {inst flavour} {
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
        return 0
    }
    if {$name eq [$master getName]} {
        return 0
    }
    set new_master [[ord::get_db] findMaster $name]
    if {$new_master eq "NULL"} {
        return 0
    }
    $inst swapMaster $new_master
    return 1
}

# Returns the driver pins and database instances on the data part of a path.
# The path's pins run from the endpoint back to the clock port, so the list
# ends at the launching register, port or macro.
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            if {[$pin is_driver]} {
                break
            }
            continue
        }
        if {[$pin is_driver]} {
            lappend cells [list $pin $inst]
        }
    }
    return $cells
}

set setup_swaps 0
# Timing is updated from the parasitics again in every round: the incremental
# update after many swaps read -417 ps at SS for a database that reads +1.0 ps
# in a fresh session.
for {set round 0} {$round < 10} {incr round} {
    read_parasitics
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    # Paths are read before any swap, since a timing update frees them.
    set cells {}
    foreach path_end $ends {
        lappend cells {*}[path_cells $path_end]
    }
    set swapped 0
    foreach cell $cells {
        incr swapped [swap_flavour [lindex $cell 1] SL]
    }
    incr setup_swaps $swapped
    if {$swapped == 0} {
        break
    }
}
puts "eco: $setup_swaps cells to SLVT for setup"

set hold_swaps 0
for {set round 0} {$round < 10} {incr round} {
    read_parasitics
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set cells {}
    foreach path_end $ends {
        lappend cells {*}[path_cells $path_end]
    }
    set swapped 0
    foreach cell $cells {
        lassign $cell output inst
        if {[get_property $output slack_max] > 40.0} {
            incr swapped [swap_flavour $inst R]
        }
    }
    incr hold_swaps $swapped
    if {$swapped == 0} {
        break
    }
}
puts "eco: $hold_swaps cells to RVT for hold"

write_db $flow_build/10_eco.odb
read_parasitics
report_slack after
report_check_types -max_slew -max_capacitance -violators > $flow_build/reports/10_eco_drv.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_eco_hold.rpt
