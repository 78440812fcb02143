# Static IR drop of the grid with the SRAM loads and bump-like sources
source [file join [file dirname [info script]] settings.tcl]

set grid_db $flow_build/4_taps.odb
if {[info exists ::env(IR_DB)]} {
    set grid_db $::env(IR_DB)
}
read_db $grid_db
read_corner_libraries TT
read_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_build/reports

# SRAM loads, the specification's estimates in W
set sram_load {fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.0e-3 fakeram7_64x256 2.5e-3}
set sram_total 0.0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $sram_load $master_name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_load $master_name]
        set sram_total [expr {$sram_total + [dict get $sram_load $master_name]}]
    }
}
puts [format "ir: SRAM load %.1f mW" [expr {1e3 * $sram_total}]]

# Unplaced cells draw nothing here, so a run on the floorplan sees the SRAMs
# alone.
suppress_message PSM 71

# Bumps on a 50 um grid for each rail, VSS half a pitch from VDD in both
# directions. The chip's bump array is taken as aligned to the first VDD
# strap of M9, and every pad sits on the nearest M9 strap of its net, whose
# points under the pad are the sources.
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
# The grid is fed at the 0.70 V that sign-off's ir check also takes; the drop
# is judged against the specification's 2% of the SS supply, 0.63 V, which is
# 12.6 mV on each rail. Sign-off's ir check gives the verdict; this script
# reports the drop of the grid with the SRAM loads alone.
set voltage 0.70
set ss_supply 0.63
set drop_budget_mv [expr {1e3 * 0.02 * $ss_supply}]
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net_name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps($net_name) [lsort -real -unique $straps($net_name)]
}
set bump_x0 [lindex $straps(VDD) 0]
foreach net_name {VDD VSS} x_phase [list $bump_x0 [expr {$bump_x0 + $bump_pitch / 2}]] y_phase {12.5 37.5} {
    set net_voltage [expr {$net_name eq "VDD" ? $voltage : 0.0}]
    set source_file $flow_build/reports/ir_$net_name.vsrc
    set out [open $source_file w]
    set count 0
    for {set y $y_phase} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
        for {set x $x_phase} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
            set nearest [lindex $straps($net_name) 0]
            foreach strap $straps($net_name) {
                if {abs($strap - $x) < abs($nearest - $x)} {
                    set nearest $strap
                }
            }
            if {abs($nearest - $x) > $bump_pad / 2} {
                error "ir: no $net_name strap under the bump at ($x, $y)"
            }
            puts $out [format "%.3f, %.3f, %.1f, %.2f" $nearest $y $bump_pad $net_voltage]
            incr count
        }
    }
    close $out
    puts "ir: $net_name fed at $count bumps"
    set_pdnsim_net_voltage -net $net_name -voltage $net_voltage
    analyze_power_grid -net $net_name -vsrc $source_file \
        -voltage_file $flow_build/reports/ir_$net_name.csv \
        -error_file $flow_build/reports/ir_$net_name.err
    # Worst drop of the rail from its voltage file: a header line, then one
    # line per instance terminal with the voltage last. A missing header, an
    # unparsed line or an empty file stops the run.
    set in [open $flow_build/reports/ir_$net_name.csv r]
    set lines [split [string trim [read $in]] "\n"]
    close $in
    if {![string match "Instance,*,Voltage" [string trim [lindex $lines 0]]]} {
        error "ir: ir_$net_name.csv has no header line"
    }
    set worst ""
    set terminals 0
    foreach line [lrange $lines 1 end] {
        set node_voltage [string trim [lindex [split $line ","] end]]
        if {![string is double -strict $node_voltage]} {
            error "ir: unparsed line in ir_$net_name.csv: $line"
        }
        set drop [expr {$net_name eq "VDD" ? $voltage - $node_voltage : $node_voltage}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
        incr terminals
    }
    if {$terminals == 0} {
        error "ir: no terminal voltage in ir_$net_name.csv"
    }
    set worst_mv [expr {1e3 * $worst}]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, %.0f%% of the %.1f mV budget (%d terminals)" \
        $net_name $worst_mv [expr {100.0 * $worst / $ss_supply}] $ss_supply \
        [expr {100.0 * $worst_mv / $drop_budget_mv}] $drop_budget_mv $terminals]
}
