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

# threshold-voltage swaps for setup at SS and hold at FF (flow/eco_swaps.tcl)
source [file join [file dirname [info script]] eco_swaps.tcl]
setup_swap_rounds eco
hold_swap_rounds eco

# Edits that change the netlist follow, and their nets are routed again:
# delay cells where a hold miss has no cell to slow (the scan input of
# u_pwb.u_desc.g_entry[93].value[5] missed by 5.9 ps in final_6b, fed straight
# from the previous flop), and larger drivers where the extracted slew is over
# the limit (36 scan-enable pins at SS in final_6b).
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set new_insts {}

# Returns a new net and instance of a master in front of a load pin, placed at
# the load.
proc insert_in_front {load master_name prefix} {
    global block db touched_nets new_insts
    set driver_net [$load getNet]
    set index [llength $new_insts]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$index"]
    [$inst findITerm A] connect $driver_net
    $load disconnect
    $load connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend touched_nets $driver_net $net
    lappend new_insts $inst
    return $inst
}

read_parasitics
set hold_master HB2xp67_ASAP7_75t_R
set hold_inserts 0
set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
set loads {}
foreach path_end $ends {
    set pin [$path_end pin]
    if {[get_property $pin slack_max] > 60.0} {
        lappend loads [sta::sta_to_db_pin $pin]
    }
}

# Slew over the limit less a 10% margin: the driver of each such net goes to
# SLVT, which keeps its pin shapes and so its wires.
set slew_limit 320.0
set slew_target [expr {0.9 * $slew_limit}]
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
set slew_swaps 0
dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        incr slew_swaps [swap_flavour [$driver getInst] SL]
    }
}
puts "eco: [dict size $slow_nets] nets over [format %.0f $slew_target] ps, $slew_swaps drivers to SLVT"

# The global router follows every edit from here on, with the layers and
# capacities of the global-route stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_alpha -clock_nets $clock_routing_alpha
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
foreach load $loads {
    insert_in_front $load $hold_master eco_hold
    incr hold_inserts
}
puts "eco: $hold_inserts delay cells in front of hold misses"

# A global-route estimate can put a long net far below its routed slew (172 ps
# against 328 ps on one net of 157 um behind a BUFx3), and SLVT is then the
# only remedy that keeps the wires. A net still over 95% of the slew limit
# once its driver is at SLVT gets a larger buffer of the same flavour as
# driver, in the free sites beside it, so that no other cell moves; its nets
# are routed again below.
proc nets_over {target} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $target} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return $nets
}

# The free span of the row around an instance, with the row's origin and site
# width.
proc free_span {inst} {
    global block
    set box [$inst getBBox]
    set span {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            set span [list [$row_box xMin] [$row_box xMax] [$row_box xMin] [[$row getSite] getWidth]]
        }
    }
    if {![llength $span]} {
        return {}
    }
    lassign $span left right origin site_width
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] > $left} {
            set left [$other_box xMax]
        }
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] < $right} {
            set right [$other_box xMin]
        }
    }
    return [list $left $right $origin $site_width]
}

set buffer_sizes {BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
read_parasitics
set weak_nets [nets_over [expr {0.95 * $slew_limit}]]
set resized 0
dict for {name net} $weak_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master_name -> size]} {
        puts "eco: net $name stays over [format %.0f [expr {0.95 * $slew_limit}]] ps, its driver [$inst getName] ($master_name) is no SLVT buffer"
        continue
    }
    set span [free_span $inst]
    if {![llength $span]} {
        continue
    }
    lassign $span left right origin site_width
    set box [$inst getBBox]
    set done 0
    foreach bigger [lreverse [lrange $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}] end]] {
        set new_master [$db findMaster ${bigger}_ASAP7_75t_SL]
        set width [$new_master getWidth]
        if {$right - $left < $width} {
            continue
        }
        set x [expr {min([$box xMin], $right - $width)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $left} {
            set x [expr {$x + $site_width}]
        }
        if {$x + $width > $right} {
            continue
        }
        $inst swapMaster $new_master
        $inst setLocation $x [$box yMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched_nets [$iterm getNet]
            }
        }
        lappend new_insts $inst
        puts "eco: net $name over [format %.0f [expr {0.95 * $slew_limit}]] ps, driver [$inst getName] from $master_name to ${bigger}_ASAP7_75t_SL"
        incr resized
        set done 1
        break
    }
    if {!$done} {
        puts "eco: net $name stays over [format %.0f [expr {0.95 * $slew_limit}]] ps, no larger buffer fits beside [$inst getName]"
    }
}
puts "eco: [dict size $weak_nets] nets over [format %.0f [expr {0.95 * $slew_limit}]] ps after the swaps, $resized drivers resized"


# Only the new and resized cells may move while the rows are legalized. Their
# nets, and any net whose pins moved, lose their wires and are routed again.
if {[llength $new_insts]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set rerouted [dict create]
    foreach net $touched_nets {
        dict set rerouted [$net getName] $net
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # The router can stop on a pin that it finds no access point for
    # (DRT-1231), on a net next to the edits. Such nets lose their wires too,
    # and the router runs once more.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_build/reports/10_eco_drc.rpt -verbose 1} message]
    set route_text [utl::teeStringEnd]
    if {$failed} {
        set log_text $route_text
        set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text]
        if {![llength $stuck]} {
            error "eco: detailed_route failed: $message"
        }
        foreach {line pin_name} $stuck {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: cannot find the pin $pin_name of DRT-1231"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set rerouted [$net getName] $net
            puts "eco: $pin_name had no access point, net [$net getName] routed again"
        }
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $flow_build/reports/10_eco_drc.rpt -verbose 1
    }
    puts "eco: [dict size $rerouted] nets routed again"

    # The stage fails on a marker left by the router or an antenna.
    set drc_file [open $flow_build/reports/10_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
    set antenna_violations [check_antennas -report_file $flow_build/reports/10_eco_antennas.rpt]
    puts "eco: $markers router markers, $antenna_violations antenna nets after the ECO route"
    if {$markers || $antenna_violations} {
        write_db $flow_build/post_tmp/10_eco_failed.odb
        error "eco: the routed database is not clean after the ECO route"
    }
} else {
    global_route -end_incremental
}

write_db $flow_build/10_eco.odb

# The nets routed again have no parasitics in the SPEF of the routed
# database, so these reports are estimates; sign-off extracts its own.
read_parasitics
report_slack after
report_check_types -max_slew -max_capacitance -violators > $flow_build/reports/10_eco_drv.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $flow_build/reports/10_eco_hold.rpt
