# Host-table ECO, last session of the route: reads the spliced DEF (the edited layout with the
# routed nets' wiring), joins the supply pins as the release's grid does, and writes the routed
# database after the release's checks: placement, antennas and open nets.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# the start database's layer and via resistances and capacitances (tech_rc.tcl)
set tech [ord::get_db_tech]
set rc_file [open $eco_dir/tech_rc.txt]
set rc_layers 0
foreach line [split [string trim [read $rc_file]] \n] {
    if {[llength $line] != 4} {
        error "eco1: cannot read the line '$line' of tech_rc.txt"
    }
    lassign $line name resistance capacitance edge
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "eco1: no layer $name in the technology"
    }
    $layer setResistance $resistance
    $layer setCapacitance $capacitance
    $layer setEdgeCapacitance $edge
    incr rc_layers
}
close $rc_file
if {$rc_layers != [llength [$tech getLayers]]} {
    error "eco1: tech_rc.txt sets $rc_layers of [llength [$tech getLayers]] layers"
}

# the supply connection rules of flow/pdn.tcl, which a DEF does not carry
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set antenna_violations [check_antennas -report_file $eco_dir/reports/antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco1: spliced database: $antenna_violations antenna nets, $unrouted unrouted nets"
if {$antenna_violations || $unrouted} {
    write_db $eco_dir/route_failed.odb
    error "eco1: the routed database is not clean after the ECO route"
}
write_db $eco_dir/route.odb
