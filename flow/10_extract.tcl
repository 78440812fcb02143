# Parasitics of the routed database for the timing ECO. The extraction runs in
# a session of its own, because it drops the router's patches from the
# database in memory, and a database written after it lost 16 M2 shapes
# against its GDS (run final_6b).
source [file join [file dirname [info script]] settings.tcl]

# EXTRACT_STAGE names the database: the route (default) for the ECO, or the
# ECO for the retiming after its route.
set stage 10_route
if {[info exists ::env(EXTRACT_STAGE)]} {
    set stage $::env(EXTRACT_STAGE)
}
read_db $flow_build/$stage.odb
file mkdir $flow_build/post_tmp
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/post_tmp/$stage.spef
