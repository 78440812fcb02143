# Host-table ECO: lists the rerouted window nets whose slew at SS on the extracted route is over
# 90% of the limit and that have a release 1.0 wiring to follow (reports/start_guides.txt, the
# window nets over 200 ps or 50 um in release 1.0). Routed again by the global route's guides
# among the new cells, such nets came down to M2 and M3: 20 pins went over the 320 ps limit in
# the third route (worst 568 ps, 207 ps in release 1.0). A later pass of route_held.tcl routes
# the listed nets afresh, guided by their start wiring (reports/slow_nets.txt).
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_DB)
read_corner_libraries SS
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
read_spef $::env(ECO_SPEF)
set slew_limit 320.0
set slew_target [expr {0.9 * $slew_limit}]

set guided [dict create]
set guide_in [open $eco_dir/reports/start_guides.txt]
while {[gets $guide_in line] >= 0} {
    if {$line ni {( )} && [llength [split $line " "]] != 5} {
        dict set guided $line 1
    }
}
close $guide_in

set slow [dict create]
set over [dict create]
set other 0
set worst 0.0
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_target} {
        continue
    }
    set worst [expr {max($worst, $slew)}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $guided $name]} {
        dict set slow $name 1
        if {$slew > $slew_limit} {
            dict set over $name 1
        }
    } else {
        incr other
    }
}
set out [open $eco_dir/reports/slow_nets.txt w]
puts $out [join [dict keys $slow] \n]
close $out
# those over the limit itself, which route.sh lifts to M6 and M7 at once
set out [open $eco_dir/reports/over_limit_nets.txt w]
puts $out [join [dict keys $over] \n]
close $out
puts "eco1: [dict size $over] of them over [format %.0f $slew_limit] ps"
puts "eco1: [dict size $slow] rerouted nets with a start wiring over [format %.0f $slew_target] ps at SS,\
    $other other pins over it, worst [format %.1f $worst] ps"
