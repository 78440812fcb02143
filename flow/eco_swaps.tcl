# Threshold-voltage swaps on a routed database, sourced by the ECO
# (10_eco.tcl) and by the retiming after its route (10_retime.tcl). The caller
# defines read_parasitics, which reads the extracted parasitics at both corners.

# The resizer could not work on the routed database: repair_timing crashed in
# the global router's callback on its first resized cell, and with incremental
# global routing it stopped on routed nets (RSZ-0074). The repair is a swap of
# threshold voltage instead. The three flavours share every pin shape, so no
# wire changes and the extracted parasitics stay valid. Cells on setup misses
# at SS go to SLVT. Cells on hold misses at FF go to RVT where their setup
# slack allows, the launching scan flop too, since a shift path from QN to SI
# often has no other cell (final_6b missed hold by 5.9 ps on one).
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
# With a launch of 1 the launching scan flop comes last in the list.
proc path_cells {path_end {launch 0}} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            break
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            if {[$pin is_driver]} {
                if {$launch && [string match SDFH* [$master getName]]} {
                    lappend cells [list $pin $inst]
                }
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

# Timing is updated from the parasitics again in every round: the incremental
# update after many swaps read -417 ps at SS for a database that reads +1.0 ps
# in a fresh session. Paths within 5 ps of a miss are taken too, and up to 20
# rounds: in the first layout of commit c856384 each round after the first
# found only two or three cells left to swap, and ten rounds ended 19.7 ps short.
proc setup_swap_rounds {tag} {
    set setup_swaps 0
    set setup_margin 5.0
    for {set round 0} {$round < 20} {incr round} {
        read_parasitics
        set worst [sta::worst_slack -max -scene slow]
        set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1]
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
        puts [format "%s: setup round %d, %d paths under %.1f ps, worst %.1f ps, %d cells to SLVT" $tag $round \
            [llength $ends] $setup_margin $worst $swapped]
        if {$swapped == 0} {
            break
        }
    }
    puts "$tag: $setup_swaps cells to SLVT for setup"
    return $setup_swaps
}

# Cells on hold misses at FF go to RVT where their setup slack allows.
proc hold_swap_rounds {tag} {
    set hold_swaps 0
    for {set round 0} {$round < 10} {incr round} {
        read_parasitics
        set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            break
        }
        set cells {}
        foreach path_end $ends {
            lappend cells {*}[path_cells $path_end 1]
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
    puts "$tag: $hold_swaps cells to RVT for hold"
    return $hold_swaps
}
