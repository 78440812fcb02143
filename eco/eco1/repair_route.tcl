# Host-table ECO, spacing repair of the merged database, where every net is a regular net.
# ECO_REPAIR_MODE=check: the router's check of the whole layout (the markers that the held-net
# route sessions could not see); if it finds any, wire_guides.py picks the nets to route again
# and writes their guides from the layout's DEF.
# ECO_REPAIR_MODE=route: the nets that wire_guides.py picked lose their wires and are routed
# again along their own path (its guides), every other net keeping its wiring; the detailed
# router routes only nets without wires in its first iterations and repairs markers after them.
# Writes the routed database, and fails on an antenna or an open net; repair.sh reads
# the router's report.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

proc eco_fail {message} {
    error "eco1 repair: $message"
}
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

set mode $::env(ECO_REPAIR_MODE)
set in_db $::env(ECO_REPAIR_IN)
set report $::env(ECO_REPAIR_REPORT)
read_db $in_db
set block [ord::get_db_block]

# The check of the whole die in one piece took more than the machine's 47 GB (killed at 49 GB):
# it runs in upright strips that overlap by 2 um, on a coarse gcell grid. A strip's edges and the
# grid's lines give false markers of their own (minimum width and end-of-line on a wire that the
# edge cuts: 58 nets that the ECO route did not touch were named so on the seventh route), so the
# check runs twice, on grids of 1.87 um in four strips and 2.43 um in three, and a marker counts
# only where both runs report it.
proc check_run {step strips} {
    global block report
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set width [expr {([$die dx] + $strips - 1) / $strips}]
    set found [dict create]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set x1 [expr {[$die xMin] + $strip * $width - 2000}]
        set x2 [expr {[$die xMin] + ($strip + 1) * $width + 2000}]
        drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $report.$step.$strip
        set file [open $report.$step.$strip]
        set text [read $file]
        close $file
        if {[string trim $text] ne "" && ![string match "violation type:*" [string trim $text]]} {
            eco_fail "cannot read the check's report $report.$step.$strip"
        }
        foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            dict set found "violation type:$marker" 1
        }
        file delete $report.$step.$strip
    }
    puts "eco1 repair: check on a grid of $step: [dict size $found] markers"
    return $found
}
if {$mode eq "check"} {
    write_def $::env(ECO_REPAIR_DEF)
    set first [check_run 1870 4]
    set second [check_run 2430 3]
    set seen [dict create]
    dict for {marker one} $first {
        if {[dict exists $second $marker]} {
            dict set seen $marker 1
        }
    }
    set out [open $report w]
    puts -nonewline $out [join [dict keys $seen] ""]
    close $out
    puts "eco1 repair: check: [dict size $seen] markers"
    if {[dict size $seen]} {
        set previous [lsearch -all -inline -not -exact \
            [lsort [glob -nocomplain [file join [file dirname $::env(ECO_REPAIR_NETS)] repair_nets_*.txt]]] \
            $::env(ECO_REPAIR_NETS)]
        set picked [exec python3 [file join [file dirname [info script]] wire_guides.py] \
            --def $::env(ECO_REPAIR_DEF) --lef $tech_lef --markers $report \
            --rerouted $::env(ECO_REPAIR_REROUTED) --nets-out $::env(ECO_REPAIR_NETS) \
            --out $::env(ECO_REPAIR_GUIDES) --previous {*}$previous]
        puts $picked
    }
    exit
}
if {$mode ne "route"} {
    eco_fail "unknown mode $mode"
}

set names [read_names $::env(ECO_REPAIR_NETS)]
read_guides $::env(ECO_REPAIR_GUIDES)
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        eco_fail "no net $name in $in_db"
    }
    if {[llength [$net getGuides]] == 0} {
        eco_fail "net $name has no guide"
    }
    if {[$net getWire] eq "NULL"} {
        eco_fail "net $name has no wiring to route again"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco1 repair: $destroyed nets lose their wires"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The router's twelfth iteration, its first on 'stubborn tiles', took the session past the
# machine's 47 GB and was killed; iterations 0 to 11 peaked at 19 GB (8 threads) and left 28 of
# 4,811 markers. In the second round (8 nets, all in one crowded spot), the fourth iteration was
# killed so too, after the third had left 28 markers at 10 GB. The first round stops after the
# eleventh iteration, later rounds after the third, and the check's next round takes the rest.
set end_iter [expr {$::env(ECO_REPAIR_ROUND) == 1 ? 11 : 3}]
detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1

set antenna_violations [check_antennas -report_file $::env(ECO_REPAIR_ANTENNAS)]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco1 repair: $antenna_violations antenna nets, $unrouted unrouted nets"
write_db $::env(ECO_REPAIR_OUT)
if {$antenna_violations || $unrouted} {
    eco_fail "the repaired database has antenna violations or open nets"
}
