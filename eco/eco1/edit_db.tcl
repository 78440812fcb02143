# Host-table ECO, second session: the netlist change on the start database and the new cells at
# the sites that place.py chose. Every net whose pins changed, and every net with a wire over a
# new cell, loses its wires; the database and its DEF are written for the route (route_held.tcl).
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] sweep.tcl]
source $eco_dir/edits.tcl
file mkdir $eco_dir/reports

set eco_place 1
set removed_file $eco_dir/reports/removed_cells.txt
source [file join [file dirname [info script]] edit.tcl]
global_connect
check_placement -verbose

# Nets with a wire over a new cell are routed again too.
foreach net_name $eco_disturbed {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        mark_rerouted $net
    }
}

# The new cells sit among the release's wires, which leave them too few free tracks: routed with
# every other wire held, 1,340 nets ended with 14,601 markers after the first pass and 12,785 after
# the second (runs/eco1.rst). So every net with a wire over a new cell or within window_margin
# of it is routed again too, clock nets excepted. Cells and margins are binned by the micron.
set window_margin 0.5
set dbu [$block getDbUnitsPerMicron]
set bin $dbu
set margin [expr {round($window_margin * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
    if {![string match eco1_host_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
            dict set bins $x,$y 1
        }
    }
}
proc wire_in_window {wire} {
    global bins bin
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
                for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
                    if {[dict exists $bins $x,$y]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Nets within critical_slack of a setup miss at SS keep their wires: routed again among the new
# cells, the u_age clock-gate enable took a 13 fF detour and missed by 22.5 ps. Slack is that of
# release 1.0's parasitics, read on the edited netlist.
set critical_slack 75.0
read_corner_libraries SS
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
read_spef $::env(ECO_SPEF)
unset_case_analysis [get_ports scan_en]
set critical [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $critical_slack} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set critical [[$iterm getNet] getName] 1
        }
    }
}

# Nets near the slew limit, and long nets, are routed again like the others, but their release
# 1.0 wiring is written as guides first (reports/start_guides.txt): routed with the global route's
# guides among the new cells, the 144 um net from place14839 to place14837 and place14838 came
# down to M2 and M3 and its slew at SS rose from 207 to 568 ps against the limit of 320, and 19
# more pins went over, all on nets longer than 50 um or over 200 ps in release 1.0. Keeping
# those nets' wires instead (928 nets) left the route's first pass at 594 markers. A net that
# slew_check.tcl finds too slow after the route is routed again along these guides: its start
# wires' shapes, each widened by guide_margin, on their own layers and, at each via, on both of
# its layers. Slew is release 1.0's, the largest at any pin of the net; length is the
# half-perimeter of its cells.
set slew_keep 200.0
set length_keep [expr {50 * $dbu}]
set guide_margin 300
set slow [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_keep} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set slow [[$iterm getNet] getName] 1
        }
    }
}
proc long_net {net} {
    global length_keep
    set x1 {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x1 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    return [expr {$x1 ne {} && ($x2 - $x1) + ($y2 - $y1) > $length_keep}]
}

proc start_guides {net} {
    global guide_margin
    set rects {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                lappend rects [list [expr {[$shape xMin] - $guide_margin}] [expr {[$shape yMin] - $guide_margin}] \
                    [expr {[$shape xMax] + $guide_margin}] [expr {[$shape yMax] + $guide_margin}] $layer]
            }
        }
    }
    return $rects
}

set window_nets 0
set held_critical 0
set held_slow 0
set start_guided [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK" && ![dict exists $rerouted [$net getName]]
        && [wire_in_window [$net getWire]]} {
        if {[dict exists $critical [$net getName]]} {
            incr held_critical
        } elseif {[dict exists $slow [$net getName]] || [long_net $net]} {
            dict set start_guided [$net getName] [start_guides $net]
            mark_rerouted $net
            incr held_slow
        } else {
            mark_rerouted $net
            incr window_nets
        }
    }
}
puts "eco1: [dict size $bins] square microns in the window, $window_nets more nets with a wire in it,\
    $held_critical critical nets kept, of [dict size $critical] under [format %.0f $critical_slack] ps,\
    $held_slow slow or long nets with start guides, of [dict size $slow] over\
    [format %.0f $slew_keep] ps"
set guide_file [open $eco_dir/reports/start_guides.txt w]
dict for {name rects} $start_guided {
    puts $guide_file "$name\n(\n[join $rects \n]\n)"
}
close $guide_file

set rerouted_file [open $eco_dir/reports/rerouted_nets.txt w]
dict for {name net} $rerouted {
    puts $rerouted_file $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $rerouted_file
puts "eco1: [dict size $rerouted] nets without wires, to be routed"

# Guides for the route come from a global route of every net here, where the router counts the
# other nets' demand too. In the route session those wires are special, which the global router
# does not count, and its guides for them ran through full gcells: 1,200 markers were left after
# ten passes.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_alpha -clock_nets $clock_routing_alpha
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $eco_dir/reports/congestion.rpt
write_guides $eco_dir/all.guide

# Slack at SS of each open net's driver with the global route's wires, for route_held.tcl, which
# guides a critical open net by its pins' box when that route sends it far round. The held nets
# take their global route's wires here too, which is longer than their real wires where the route
# detours, so the estimate errs towards calling a net critical.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
set open_slack [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $rerouted [[$iterm getNet] getName]]} {
        continue
    }
    set slack [get_property $pin slack_max]
    set name [[$iterm getNet] getName]
    if {$slack ne "" && $slack < 1e29 && (![dict exists $open_slack $name] || $slack < [dict get $open_slack $name])} {
        dict set open_slack $name $slack
    }
}
set slack_file [open $eco_dir/reports/open_net_slack.txt w]
dict for {name net} $rerouted {
    puts $slack_file "$name [expr {[dict exists $open_slack $name] ? [format %.1f [dict get $open_slack $name]] : {inf}}]"
}
close $slack_file
write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
