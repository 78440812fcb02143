# Host-table ECO: lists the technology's layer and via resistances and capacitances in the start
# database. The release's flow set them with set_layer_rc (flow/8_cts.tcl sources the platform's
# setRC.tcl), and the database keeps them in its technology, where the extraction reads the via
# resistances. The ECO's database is read from LEF and DEF (merge.tcl), which carry none: its first
# extraction had every via at 0 ohm and the median unchanged net at 0.39 of its release 1.0
# resistance. merge.tcl sets them again from this list.
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(ECO_START)
set out [open $::env(ECO_TECH_RC) w]
set set_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    puts $out [list [$layer getName] [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
    if {[$layer getResistance] > 0} {
        incr set_layers
    }
}
close $out
if {$set_layers == 0} {
    error "eco1: the start database's technology has no layer resistance"
}
puts "eco1: $set_layers layers of the start technology have a resistance"
