# Clock tree, SRAM clock pins and timing repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]

read_db $flow_build/7_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# corners
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner suffix} {slow SS fast FF} {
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
}

# The flow leaves scan_en free, so that the shift paths (QN to SI) get their
# hold repair here too. Sign-off holds it by case analysis in each mode.
set func_sdc $project_dir/constraints/waterbuck_dpc_func.sdc
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells [lmap cell $dont_use_cells {set cell */$cell}]]
file mkdir $flow_build/reports

# SRAM clock pins leave the net before the tree is built, or the tree
# builder puts them on a separate macro tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins disconnected"

# Clock gates driving wide groups (up to 709 flops) gave gated branches four
# and five levels deep, and the tree was balanced to the deepest one. Each
# gate is cloned until every copy drives at most 16 flops within 24 um, and
# each copy is placed at the centre of its group. A gate then works as a
# leaf driver of the tree, so gates driving more than 8 flops take the x4
# size.
set gate_fanout_limit 16
set gate_span_limit 24.0
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]

# Splits located sinks into groups by halving the longer side, until each
# group is within the fanout and span limits.
proc split_sinks {sinks} {
    global gate_fanout_limit gate_span_limit dbu
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $gate_fanout_limit && $width + $height <= $gate_span_limit)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]]] [split_sinks [lrange $sorted $cut end]]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clone_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] > 8} {
        $gate swapMaster $gate_master
    }
    set index 0
    foreach group [split_sinks $sinks] {
        if {$index == 0} {
            set inst $gate
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
            foreach pin {CLK ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
            [$inst findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr clone_count
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $clone_count clones"

# An enable now reaches every copy of its gate, up to 45 of them.
detailed_placement
estimate_parasitics -placement
# Routed wires came out slower than these estimates: the scan enable reached
# 0.37 ns at clock-gate SE pins against the limit of 0.32 (run final_4).
repair_design -slew_margin 20

# Root buffer at the clk pin, so that the outside driver sees one small load
# and the long run up to the tree is driven from inside the block.
set clock_net [$block findNet clk]
set root_net [odb::dbNet_create $block clk_root]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clk_root_buffer]
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root_buffer setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] [[$block getCoreArea] yMin]
$root_buffer setPlacementStatus PLACED
detailed_placement
$root_buffer setPlacementStatus FIRM

# The tree builder builds the root nets of both clocks and balances every
# sink on them, flops and clock gates alike. The gates' clock pins form the
# builder's macro tree, so its clustering sets their leaves: groups of 16 left
# a leaf at 89 ps and flops up to 376 ps, groups of 12 gave 274 to 352 ps. The gated nets get no tree of
# their own, because each gate copy drives its small group directly. Buffers
# every 100 um along the branches took 19 ps off the latest flop against the
# builder's own spacing.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [list clk_root pclk] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 12 -macro_clustering_max_diameter 30 -balance_levels \
    -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Returns the late clock arrival at a pin at the slow corner in ps, with the
# clock's name, or an empty list if no clock reaches it.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp { (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        return {}
    }
    return [list [sta::time_sta_ui [$path arrival]] $clock]
}

# Returns the mean, least and greatest late arrival over the flops of clk.
proc flop_spread {} {
    sta::worst_slack -max
    set times {}
    foreach pin [get_pins */CLK] {
        if {[string match SDFH* [[[$pin instance] cell] name]]} {
            set arrival [clock_arrival $pin]
            if {[lindex $arrival 1] eq "clk"} {
                lappend times [lindex $arrival 0]
            }
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Returns the median late arrival of the flops of clk that a clock gate
# drives and of those that hang on the tree directly, and one direct flop.
proc flop_groups {} {
    sta::worst_slack -max
    set gated {}
    set direct {}
    foreach pin [get_pins */CLK] {
        if {![string match SDFH* [[[$pin instance] cell] name]]} {
            continue
        }
        lassign [clock_arrival $pin] arrival clock
        if {$clock ne "clk"} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[string match ICG* [[[$driver instance] cell] name]]} {
            lappend gated $arrival
        } else {
            lappend direct $arrival
            set sample $pin
        }
    }
    set gated [lsort -real $gated]
    set direct [lsort -real $direct]
    return [list [lindex $gated [expr {[llength $gated] / 2}]] [lindex $direct [expr {[llength $direct] / 2}]] $sample]
}

# The tree balances the clock gates' clock pins against the direct flops, so
# the gated flops come one gate delay (about 45 ps) later. The branch that
# holds the direct flops is delayed by buffers at its root until the two
# medians are within 15 ps.
lassign [flop_groups] gated_median direct_median sample
set branch_root [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects $sample] -filter "direction == output"] instance]]
while {[[[$branch_root findITerm A] getNet] getName] ne "clk_root"} {
    set branch_root [[[[$branch_root findITerm A] getNet] getFirstOutput] getInst]
}
set delay_count 0
while {$gated_median - $direct_median > 15.0 && $delay_count < 4} {
    set branch_input [$branch_root findITerm A]
    # The net and its buffer take different names: a netlist reader refuses a
    # cell and a wire of one name.
    set delay_net [odb::dbNet_create $block "clk_direct_delay_net_$delay_count"]
    set delay_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "clk_direct_delay_$delay_count"]
    [$delay_buffer findITerm A] connect [$block findNet clk_root]
    [$delay_buffer findITerm Y] connect $delay_net
    $branch_input disconnect
    $branch_input connect $delay_net
    $delay_buffer setLocation {*}[$branch_root getLocation]
    $delay_buffer setPlacementStatus PLACED
    set branch_root $delay_buffer
    incr delay_count
    estimate_parasitics -placement
    lassign [flop_groups] gated_median direct_median
}
puts [format "cts: %d delay buffers on the direct branch, medians %.1f ps gated and %.1f ps direct" \
    $delay_count $gated_median $direct_median]
detailed_placement
estimate_parasitics -placement

lassign [flop_spread] flop_mean flop_min flop_max
puts [format "cts: flops of clk at the slow corner, %.1f to %.1f ps, mean %.1f" $flop_min $flop_max $flop_mean]

# SRAM clock pins go back on the register tree, 30 to 60 ps ahead of the
# flop mean. The nets that feed the clock gates' clock pins arrive one gate
# delay (about 45 ps) before the gated flops, so each macro first joins the
# nearest of them directly. A macro that lands too late then takes its own
# buffer from the net one level up, and one too early the next nearest net.
# The buffer stands beside the leaf driver, so that its wire to the macro
# does not load the upper net (placed at the macro, it added 17 ps of flop
# spread).
set sram_early_low 30.0
set sram_early_high 60.0
set sram_early [expr {($sram_early_low + $sram_early_high) / 2}]

# nets of clk that drive clock gates, with the centre of their driver
sta::worst_slack -max
set gate_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set feeds_gate 0
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set feeds_gate 1
        }
    }
    set clock [lindex [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] 1]
    if {$feeds_gate && $clock eq "clk"} {
        set box [[$driver getInst] getBBox]
        lappend gate_nets [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# Returns how far a macro's first clock pin arrives ahead of the flop mean.
proc sram_early {name pin} {
    global flop_mean
    set arrival [lindex [clock_arrival [get_pins "$name/[[$pin getMTerm] getName]"]] 0]
    return [expr {$flop_mean - $arrival}]
}

# Moves a macro's clock pins onto a net.
proc move_sram_pins {pins net} {
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
}

set sram_macros [dict create]
foreach iterm $sram_clock_pins {
    dict lappend sram_macros [[$iterm getInst] getName] $iterm
}
set sram_nearest [dict create]
dict for {name pins} $sram_macros {
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set ranked {}
    foreach entry $gate_nets {
        lassign $entry net x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    dict set sram_nearest $name [lmap entry [lrange $ranked 0 2] {lindex $entry 1}]
    move_sram_pins $pins [lindex $ranked 0 1]
}
estimate_parasitics -placement
lassign [flop_spread] flop_mean

set sram_moves 0
dict for {name pins} $sram_macros {
    set early [sram_early $name [lindex $pins 0]]
    if {$early < $sram_early_low} {
        set leaf_driver [[[lindex $pins 0] getNet] getFirstOutput]
        set parent_net [[[$leaf_driver getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "${name}_clock_buffer"]
        set buffer_net [odb::dbNet_create $block "${name}_clock"]
        [$buffer findITerm A] connect $parent_net
        [$buffer findITerm Y] connect $buffer_net
        move_sram_pins $pins $buffer_net
        $buffer setLocation {*}[[$leaf_driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr sram_moves
    } elseif {$early > $sram_early_high} {
        move_sram_pins $pins [lindex [dict get $sram_nearest $name] 1]
        incr sram_moves
    }
}
puts "cts: $sram_moves of [dict size $sram_macros] macros moved off the nearest gate net"
detailed_placement
estimate_parasitics -placement

write_db $flow_build/post_tmp/8_tree.odb

# Port budgets follow the tree from here on, through at_mean_arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# A setup margin of 20 ps: the first route lost up to 50 ps against the
# estimates of this stage (run final_4). A hold margin of 20 ps ran out of
# buffers (RSZ-0060 at 13,835).
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $flow_build/8_cts.odb

# Clock summary at the slow corner, late arrivals
lassign [flop_spread] flop_mean flop_min flop_max
set report [open $flow_build/reports/8_cts_clock.txt w]
puts $report [format "flops of clk: %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $flop_min $flop_max $flop_mean [expr {$flop_max - $flop_min}]]
foreach name [dict keys $sram_macros] {
    foreach pin [get_pins $name/*clk] {
        set arrival [lindex [clock_arrival $pin] 0]
        puts $report [format "%-60s %6.1f ps, %5.1f ahead of the flop mean" \
            [get_full_name $pin] $arrival [expr {$flop_mean - $arrival}]]
    }
}
close $report

# timing and cell shares
foreach corner {slow fast} {
    puts [format "cts: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "cts: %d cells, %.0f um2, SLVT %.1f%%, %d hold buffers %.1f%% of cell area" \
    $cell_count $cell_area [expr {100.0 * $slvt_count / $cell_count}] $hold_count [expr {100.0 * $hold_area / $cell_area}]]
report_check_types -max_slew -max_capacitance -max_fanout
