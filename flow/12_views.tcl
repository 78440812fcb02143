# Hand-off views. VIEW names the session: slow or fast writes that corner's
# Liberty, SPEF and timing, and abstract writes the LEF, the netlist and the
# SDC. Each corner has a session of its own, because with
# both loaded every view got the slow corner's clock-to-output.
source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set views $flow_build/views
file mkdir $views
read_db $flow_build/results/6_final.odb
set block [ord::get_db_block]

if {$view eq "abstract"} {
    set suffix SS
    set corner slow
} else {
    set suffix [dict get {slow SS fast FF} $view]
    set corner $view
}
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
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
set func_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
set ::clock_tree_built 1

if {$view eq "abstract"} {
    read_sdc $func_sdc
    write_sdc -no_timestamp $views/$design_name.sdc
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views/$design_name.v
    exit
}

# The kit has one set of extraction rules, so both corners get the same
# parasitics. They are read back before the SDC, so that the mean clock
# arrival is measured on them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design_name}_$corner.spef
read_spef -corner $corner $views/${design_name}_$corner.spef

# write_timing_model counts the port's driving cell into every arc, so the
# SDC is read with set_driving_cell held back until the model is written.
rename set_driving_cell sdc_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
    lappend ::held_drivers $args
}
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The SDC's port loads are timed right only once the parasitics are read again.
read_spef -corner $corner $views/${design_name}_$corner.spef

# The model takes the tree's latency as its own, with no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib

# timing of this corner, with the outside drivers back
foreach driver $held_drivers {
    set_driving_cell {*}$driver
}
set summary [open $views/${design_name}_${corner}_timing.txt w]
puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $views/${design_name}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $views/${design_name}_${corner}_hold.rpt
