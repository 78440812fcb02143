# Host-table ECO, third session: routes the nets that edit_db.tcl left without wires, and holds
# every other wire where it is. The session reads the edited layout from DEF and turns every
# other routed net into a special net whose shapes are special wires: the routers then see them
# as fixed shapes and route the open nets alone. Writes the routed DEF, from which splice.py
# takes the new nets' wiring.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

proc eco_fail {message} {
    error "eco1: $message"
}

set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# A later pass starts from the previous pass's DEF, with the held nets that its markers named
# released before the router runs, since a router that has run in the session keeps them as
# special nets (DRT-0218), and with the wires of the open nets that they named destroyed, so that
# those are routed afresh. A pass after a clean one routes the slow nets again (slew_check.tcl).
# The tenth pass is the last.
set route_pass 1
set last_route_pass 10
if {[info exists ::env(ECO_ROUTE_PASS)]} {
    set route_pass $::env(ECO_ROUTE_PASS)
}
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set open_nets [dict create]
if {$route_pass == 1} {
    read_def $eco_dir/edited.def
    set block [ord::get_db_block]
    foreach name [read_names $eco_dir/reports/rerouted_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            eco_fail "no net $name in the edited DEF"
        }
        if {[$net getWire] ne "NULL"} {
            eco_fail "net $name still has wires"
        }
        dict set open_nets $name $net
    }
} else {
    set previous [expr {$route_pass - 1}]
    read_def $eco_dir/routed_$previous.def
    set block [ord::get_db_block]
    foreach name [read_names $eco_dir/reports/routed_nets_$previous.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            eco_fail "net $name is not a routed net of pass $previous"
        }
        dict set open_nets $name $net
    }
}

# Every wire path becomes a special wire of the same net with the same shapes and vias.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set boxes 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
    }
    $net setSpecial
    odb::dbWire_destroy $wire
    return $boxes
}

set held 0
set held_boxes 0
set start [clock seconds]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $open_nets [$net getName]]} {
        continue
    }
    incr held_boxes [hold_net $net]
    incr held
}
puts "eco1: $held nets held as $held_boxes special shapes in [expr {[clock seconds] - $start}] s,\
    [dict size $open_nets] nets to route"

# A special net carries no non-default rule, so the clock trunks' double spacing is kept by a
# routing blockage beside each of their wires on the clock layers. Without it the rerouted nets
# ran at minimum spacing along clk_root and added 7.4 fF to it.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
set clock_layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend clock_layer_names [$layer getName]
    }
}
set ndr_blockages 0
foreach net [expr {$route_pass == 1 ? [$block getNets] : {}}] {
    set rule [$net getNonDefaultRule]
    if {![$net isSpecial] || $rule eq "NULL" || [dict exists $open_nets [$net getName]]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $clock_layer_names} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} {
                continue
            }
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
            incr ndr_blockages
        }
    }
}
puts "eco1: $ndr_blockages blockages keep the non-default spacing of held clock wires"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Guides of the open nets come from the global route of every net (edit_db.tcl). That route
# starts from no wires, so around the new cells it sees its own fresh demand and sends nets far
# round: in the second route 629 of 4,081 open nets had guides more than 40 um outside their pins'
# bounding box, and the change's own candidate path got nets of 25 to 30 fF on pins 25 um apart
# (eco1_host_net_450 went 40 um south and back). A net whose guides leave its pins' bounding box by
# more than detour_limit, and whose driver has less than box_slack ps at SS with the global
# route's wires (reports/open_net_slack.txt), is guided by that box, widened by box_margin, on
# every signal layer instead; the router then finds its path among the held wires that it sees.
# Boxes for all 594 such nets, whatever their slack, left 6,753 markers after four passes, where
# the global route's guides had left 693. The estimate reads high: the candidate path, which the
# second route missed by 259.6 ps before the repair, has +129.6 ps on it with the cells placed
# again and a guide that stays in its box.
set detour_limit 2000
set box_margin 2000
set box_slack 200.0
set open_slack [dict create]
foreach line [read_names $eco_dir/reports/open_net_slack.txt] {
    set split [string last " " $line]
    if {$split < 1} {
        eco_fail "cannot read the slack line '$line'"
    }
    set value [string range $line [expr {$split + 1}] end]
    if {$value ne "inf" && ![string is double -strict $value]} {
        eco_fail "cannot read the slack line '$line'"
    }
    dict set open_slack [string range $line 0 [expr {$split - 1}]] $value
}
# The nets that slew_check.tcl listed after a clean route are routed again, guided by their
# release 1.0 wiring (reports/start_guides.txt, from edit_db.tcl). Guided so from the first pass,
# all 928 slow and long window nets left 8,093 markers after four iterations, where the global
# route's guides had left 727.
set start_guides [dict create]
if {[file exists $eco_dir/reports/slow_nets.txt]} {
    set slow_nets [dict create]
    foreach name [read_names $eco_dir/reports/slow_nets.txt] {
        dict set slow_nets $name 1
    }
    set guide_in [open $eco_dir/reports/start_guides.txt]
    set guide_name {}
    while {[gets $guide_in line] >= 0} {
        if {$line in {( )}} {
            continue
        }
        if {[llength [split $line " "]] == 5} {
            if {$guide_name eq {}} {
                eco_fail "start_guides.txt: a guide without a net"
            }
            if {[dict exists $slow_nets $guide_name]} {
                dict lappend start_guides $guide_name $line
            }
        } else {
            set guide_name $line
        }
    }
    close $guide_in
    if {[dict size $start_guides] != [dict size $slow_nets]} {
        eco_fail "start guides for [dict size $start_guides] of [dict size $slow_nets] slow nets"
    }
}
# A slow net that the slew check lists again after a route along its start wiring is lifted: its
# start guides on M2 and M3 move two layers up, to M4 and M5 (same directions, lower resistance),
# and each of its pins gets a box on M1 to M5 for the way up. In the sixth route net12846, a
# BUFx5 driving one flop 130 um away (285 ps in release 1.0), came to 336 ps at SS along its
# start wiring, over M2 and M3 jogs among the new cells; lifted so, to 320.3 ps (limit 320). A
# net listed twice in lifted_nets.txt is lifted to M6 and M7: every horizontal guide on M6 and
# every vertical one on M7, widened by another lift_margin, with pin boxes on M1 to M7.
set lifted_nets [dict create]
set lift_maps {1 {M2 M4 M3 M5} 2 {M2 M6 M3 M7 M4 M6 M5 M7}}
set lift_pin_layers {1 {M1 M2 M3 M4 M5} 2 {M1 M2 M3 M4 M5 M6 M7}}
set lift_pin_margin 500
set lift_margin 300
if {[file exists $eco_dir/reports/lifted_nets.txt]} {
    foreach name [read_names $eco_dir/reports/lifted_nets.txt] {
        if {![dict exists $start_guides $name]} {
            eco_fail "the lifted net $name is not a slow net with start guides"
        }
        dict incr lifted_nets $name
        if {[dict get $lifted_nets $name] > 2} {
            eco_fail "the net $name is lifted more than twice"
        }
    }
}
proc lifted_guides {net rects level} {
    global lift_maps lift_pin_layers lift_pin_margin lift_margin
    set map [dict get $lift_maps $level]
    set out {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2 layer
        if {[dict exists $map $layer]} {
            set layer [dict get $map $layer]
            if {$level > 1} {
                lassign [widened [list $x1 $y1 $x2 $y2] $lift_margin] x1 y1 x2 y2
            }
        }
        lappend out "$x1 $y1 $x2 $y2 $layer"
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        foreach layer [dict get $lift_pin_layers $level] {
            lappend out "[expr {[$box xMin] - $lift_pin_margin}] [expr {[$box yMin] - $lift_pin_margin}]\
                [expr {[$box xMax] + $lift_pin_margin}] [expr {[$box yMax] + $lift_pin_margin}] $layer"
        }
    }
    return $out
}
proc pin_box {net} {
    set x1 {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        if {$x1 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    if {$x1 eq {}} {
        eco_fail "net [$net getName] has no pin"
    }
    return [list $x1 $y1 $x2 $y2]
}
proc widened {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
proc read_open_guides {} {
    global eco_dir open_nets box_guides box_guide_layers detour_limit box_margin open_slack box_slack
    global start_guides lifted_nets
    set in [open $eco_dir/all.guide]
    set guides [dict create]
    set name {}
    while {[gets $in line] >= 0} {
        if {[llength $line] == 1 && $line ni {( )}} {
            set name {}
            if {[dict exists $open_nets $line] && ![dict exists $box_guides $line]
                && ![dict exists $start_guides $line]} {
                set name $line
            }
        } elseif {$name ne {} && [llength $line] == 5} {
            dict lappend guides $name $line
        }
    }
    close $in
    set out [open $eco_dir/open.guide w]
    set detoured [open $eco_dir/reports/detoured_guides.txt w]
    set count 0
    set boxed 0
    dict for {name rects} $guides {
        lassign [widened [pin_box [dict get $open_nets $name]] $detour_limit] x1 y1 x2 y2
        set inside 1
        foreach rect $rects {
            lassign $rect rx1 ry1 rx2 ry2
            if {$rx1 < $x1 || $ry1 < $y1 || $rx2 > $x2 || $ry2 > $y2} {
                set inside 0
                break
            }
        }
        set slack inf
        if {[dict exists $open_slack $name]} {
            set slack [dict get $open_slack $name]
        }
        if {$inside || $slack eq "inf" || $slack >= $box_slack} {
            puts $out "$name\n(\n[join $rects \n]\n)"
            incr count
        } else {
            puts $detoured $name
            dict set box_guides $name [widened [pin_box [dict get $open_nets $name]] $box_margin]
            incr boxed
        }
    }
    close $detoured
    set start_guided 0
    set lifted 0
    dict for {name rects} $start_guides {
        if {[dict exists $open_nets $name] && ![dict exists $box_guides $name]} {
            if {[dict exists $lifted_nets $name]} {
                set rects [lifted_guides [dict get $open_nets $name] $rects [dict get $lifted_nets $name]]
                incr lifted
            }
            puts $out "$name\n(\n[join $rects \n]\n)"
            incr count
            incr start_guided
        }
    }
    dict for {name box} $box_guides {
        puts $out "$name\n("
        foreach layer $box_guide_layers {
            puts $out "[join $box] $layer"
        }
        puts $out ")"
        incr count
    }
    close $out
    puts "eco1: $start_guided open nets guided by their start wiring, $lifted of them lifted"
    puts "eco1: $boxed open nets under $box_slack ps whose global-route guides leave their pins' box\
        by more than [expr {$detour_limit / 1000.0}] um are guided by that box"
    if {$count != [dict size $open_nets]} {
        eco_fail "guides for $count of [dict size $open_nets] open nets"
    }
    read_guides $eco_dir/open.guide
}


# A held net that blocks the route loses its special wires and joins the open nets: a net with a
# pin that has no access point (DRT-1231), at once, and a net that a marker names after the first
# fourteen passes, in a second pass. In the first run ten shorts on M2 stayed from the 14th pass
# to the 20th, each between a new cell's net and a held critical net over its pin.
# The global route's guides of a clock net leave its pins uncovered here (DRT-0215, DRT-0218), so
# a released clock net is guided by its pins' bounding box on every signal layer instead.
set box_guides [dict create]
set box_guide_layers {M1 M2 M3 M4 M5 M6 M7}
proc release_net {net} {
    global open_nets box_guides
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
    dict set open_nets [$net getName] $net
    if {[$net getSigType] eq "CLOCK"} {
        set box [[lindex [$net getITerms] 0] getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        set margin 2000
        dict set box_guides [$net getName] [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
}

proc route_open {drc_report last_pass} {
    read_open_guides
    detailed_route -output_drc $drc_report -droute_end_iter $last_pass -verbose 1
}

if {$route_pass > 1} {
    foreach name [read_names $eco_dir/reports/blocking_nets_$previous.txt] {
        release_net [$block findNet $name]
    }
    foreach name [read_names $eco_dir/reports/stubborn_nets_$previous.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $open_nets $name]} {
            eco_fail "net $name of pass $previous's markers is not an open net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# In the fourth route the second pass came down to one marker by its 11th iteration, stayed
# there, and spent over 30 minutes on one worker in its 58th; 20 iterations end a later pass.
set drc_report $eco_dir/reports/route_drc_$route_pass.rpt
set last_pass [expr {$route_pass == 1 ? 14 : 20}]
set attempt 0
while 1 {
    incr attempt
    utl::teeStringBegin
    set failed [catch {route_open $drc_report $last_pass} message]
    set route_text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_text]
    if {![llength $stuck] || $attempt >= 3} {
        eco_fail "detailed_route failed: $message"
    }
    foreach {line pin_name} $stuck {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            eco_fail "cannot find the pin $pin_name of DRT-1231"
        }
        set net [$iterm getNet]
        if {[dict exists $open_nets [$net getName]]} {
            eco_fail "the pin $pin_name of the open net [$net getName] has no access point"
        }
        release_net $net
        puts "eco1: $pin_name had no access point, net [$net getName] routed again"
    }
}

# markers, and the held nets that they name
set drc_file [open $drc_report]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all -line {^\s*violation type:} $drc_text]
if {$markers == 0 && [string trim $drc_text] ne ""} {
    eco_fail "the router's report holds text but no marker that this stage can read"
}
set blocking [dict create]
set stubborn [dict create]
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc_text] {
    foreach {item name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
            && ![dict exists $open_nets $name]} {
            dict set blocking $name 1
        } elseif {[dict exists $open_nets $name]} {
            dict set stubborn $name 1
        }
    }
}
set unrouted 0
dict for {name net} $open_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco1: pass $route_pass, [dict size $open_nets] nets routed, $markers router markers,\
    $unrouted left without wires, [dict size $blocking] held and [dict size $stubborn] open nets named by markers"

set out [open $eco_dir/reports/routed_nets_$route_pass.txt w]
puts $out [join [dict keys $open_nets] \n]
close $out
set out [open $eco_dir/reports/blocking_nets_$route_pass.txt w]
puts $out [join [dict keys $blocking] \n]
close $out
set out [open $eco_dir/reports/stubborn_nets_$route_pass.txt w]
puts $out [join [dict keys $stubborn] \n]
close $out
write_def $eco_dir/routed_$route_pass.def

# The router leaves some shorts against special wires unreported, and the held nets lose their
# patches (RECT) as special nets while the spliced layout keeps them: sign-off's trace of the GDS
# found five shorts after a route with 0 markers. So a clean pass is spliced and checked by
# shorts.py, and each net of a short joins the next pass, a held one released, an open one
# routed afresh.
set shorts 0
if {$markers == 0 && $unrouted == 0} {
    set tech_lef_path $tech_lef
    exec python3 [file join [file dirname [info script]] splice.py] --edited $eco_dir/edited.def \
        --routed $eco_dir/routed_$route_pass.def --nets $eco_dir/reports/routed_nets_$route_pass.txt \
        --out $eco_dir/shorts_check.def >@ stdout 2>@ stderr
    set pin_lefs $cell_lefs
    foreach macro $macro_masters {
        lappend pin_lefs $platform_dir/lef/$macro.lef
    }
    exec python3 [file join [file dirname [info script]] shorts.py] --def $eco_dir/shorts_check.def \
        --lef $tech_lef_path --cell-lef {*}$pin_lefs --open $eco_dir/reports/routed_nets_$route_pass.txt \
        --out $eco_dir/reports/shorts_$route_pass.txt >@ stdout 2>@ stderr
    file delete $eco_dir/shorts_check.def
    foreach line [read_names $eco_dir/reports/shorts_$route_pass.txt] {
        set fields [split $line " "]
        if {[llength $fields] != 7} {
            eco_fail "cannot read the line '$line' of shorts_$route_pass.txt"
        }
        foreach name [lrange $fields 0 1] {
            if {$name eq "-"} {
                # a pin without a net or a cell's obstruction: the wire's net goes again
            } elseif {[dict exists $open_nets $name]} {
                dict set stubborn $name 1
            } elseif {$name ni {VDD VSS}} {
                dict set blocking $name 1
            } else {
                eco_fail "a short with the supply net $name: $line"
            }
        }
        incr shorts
    }
    puts "eco1: pass $route_pass, $shorts shorts in the spliced layout"
    set out [open $eco_dir/reports/blocking_nets_$route_pass.txt w]
    puts $out [join [dict keys $blocking] \n]
    close $out
    set out [open $eco_dir/reports/stubborn_nets_$route_pass.txt w]
    puts $out [join [dict keys $stubborn] \n]
    close $out
}
if {$markers == 0 && $unrouted == 0 && $shorts == 0} {
    file copy -force $eco_dir/reports/routed_nets_$route_pass.txt $eco_dir/reports/routed_nets.txt
    file copy -force $eco_dir/routed_$route_pass.def $eco_dir/routed.def
} elseif {$route_pass == $last_route_pass || $unrouted || ![dict size $blocking] && ![dict size $stubborn]} {
    eco_fail "the route of the open nets is not clean"
}
