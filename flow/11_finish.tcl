# Fill, final checks, final database, DEF, netlist and GDS
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/10_retime.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $flow_build/results
file mkdir $results $flow_build/reports

# Fill cells go into every gap left in the rows, in each Vt so that every
# gap continues the implant of its neighbours. The decap cells of the
# platform's list are left out, because their M1 would now meet routed wires.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every gap must be filled and every supply pin joined.
set unfilled 0
set row_area 0.0
set cell_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName] has its [[$iterm getMTerm] getName] unconnected"
        }
    }
}
if {abs($row_area - $cell_area) > 1.0} {
    error [format "finish: rows hold %.2f um2 that no cell covers" [expr {($row_area - $cell_area) / ($dbu * $dbu)}]]
}

# database, DEF and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# GDS. The technology file lists the LEFs relative to the DEF's folder, and
# the macros, which have no layout in the kit, stay empty cells.
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {set macro $platform_dir/lef/$macro.lef}]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $results/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $results
set cell_gds [lmap vt {L R SL} {set vt $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$results/6_final.def \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$results/6_final.gds \
    -rd tech_file=$results/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
