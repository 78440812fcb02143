# Waterbuck-DPC flow settings, by stage

set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set flow_build $::env(FLOW_BUILD)
}
set flow_dir [file dirname [info script]]
set project_dir [file normalize [file join $flow_dir ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name waterbuck_dpc

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256}

# Reads the cell and macro Liberty of one corner (SS, TT or FF). The macros
# have a typical view only, which every corner takes.
proc read_corner_libraries {corner} {
    global platform_dir macro_masters
    set lib_dir $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                        SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# floorplan
set start_utilization 0.50
set aspect_ratio 1.5
set site_name asap7sc7p5t
set die_margin 2.16
set macro_halo 1.08
set channel_width 12.0
set corridor_min_height 18.0

# Macros are told apart by the unit in their instance name. The flow stops
# if a pattern does not find the planned count.
set buffer_pattern {*pwb*}
set tracker_pattern {*tracker*}
set log_pattern {*log*}

# pins
set side_pin_layers {M4 M6}
set end_pin_layers {M5 M7}
set pin_depth 0.3

# power grid
# M5 straps every 1.35 um keep the rail drop low in the dense check pipeline.
# M6 straps alternate VSS and VDD at half a pitch, so that an M8 strap can
# lie over every one of them with the wide-metal spacing kept.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 1.35
set m5_offset 0.3
set m5_macro_width 0.6
set m5_macro_pitch 2.16
set m6_width 0.416
set m6_pitch 5.4
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m6_offset 0.513
set m7_width 0.544
set m8_width 1.6
set m9_width 3.2
set mesh_pitch 25.0
set bump_pitch 50.0
set bump_pad 16.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement and routing
set async_inputs {rst_n presetn}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_routing_alpha 0.8
set place_density 0.60
set timing_corner SS
