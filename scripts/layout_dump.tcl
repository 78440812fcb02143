# Writes the die, macros, standard cells (by kind) and pins of a database
# for scripts/layout_picture.py: LAYOUT_DB in, LAYOUT_DUMP out. Cells whose names match the
# glob LAYOUT_MARK, if it is set, are of the kind "marked".
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell [$master getName]
        if {[info exists ::env(LAYOUT_MARK)] && [string match $::env(LAYOUT_MARK) [$inst getName]]} {
            set kind marked
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
            set kind flop
        } elseif {[regexp {^ICG} $cell]} {
            set kind gate
        } elseif {[regexp {^(BUF|HB|CKINV)} $cell]} {
            set kind buffer
        } elseif {[regexp {^TAP} $cell]} {
            set kind tap
        } else {
            set kind logic
        }
    } else {
        continue
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
