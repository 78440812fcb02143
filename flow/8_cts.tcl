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
file mkdir $flow_build/reports $flow_build/post_tmp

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
# size. Every clock cell is SLVT: at 0.63 V the routed tree of final_6b spent
# 240 of its 375 ps in LVT cells, and the SLVT share has room.
set gate_fanout_limit 16
set gate_span_limit 24.0
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set small_gate_master [$db findMaster ICGx1_ASAP7_75t_SL]

# Splits located sinks into groups by halving the longer side, until each
# group is within the fanout and span limits.
proc split_sinks {sinks {fanout_limit ""} {span_limit ""}} {
    global gate_fanout_limit gate_span_limit dbu
    if {$fanout_limit eq ""} {
        set fanout_limit $gate_fanout_limit
        set span_limit $gate_span_limit
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $fanout_limit && $width + $height <= $span_limit)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $fanout_limit $span_limit] \
                   [split_sinks [lrange $sorted $cut end] $fanout_limit $span_limit]]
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
    } else {
        $gate swapMaster $small_gate_master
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

# Scan chains ordered by clock leaf. Stitched by placement alone, neighbours
# in a chain often hang on different leaves, and the shift paths between them
# took most of the hold buffers (8.2% of cell area in final_6b). Each chain
# keeps its flops, and visits them leaf by leaf: the nearest unvisited leaf
# next, and inside a leaf the nearest flop next. The gate copies are the
# leaves of nine flops in ten. This runs before any repair, while every chain
# is still a plain run from QN to SI.
proc flop_centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest_first {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend order $entry
        set entries [lreplace $entries $best $best]
        lassign [lrange $entry 1 2] x y
    }
    return $order
}

set chain_report [open $flow_build/reports/scan_chains.txt w]
puts $chain_report "chain position instance"
set chain 0
set chained 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set first_net [[[[lindex [[$in_port getNet] getITerms] 0] getInst] findITerm Y] getNet]
    set flops {}
    set net $first_net
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]

    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[flop_centre $flop]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend groups [list $members $x $y]
    }
    set port_box [[lindex [$in_port getBPins] 0] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set order {}
    foreach group [nearest_first $groups $x $y] {
        foreach member [nearest_first [lindex $group 0] $x $y] {
            lappend order [lindex $member 0]
            lassign [lrange $member 1 2] x y
        }
    }
    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match {*_sync.stage1*} [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }
    if {[lsort $order] ne [lsort $flops]} {
        error "cts: chain $chain lost flops while ordering by leaf"
    }

    set previous_net $first_net
    set position 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        puts $chain_report "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    puts "cts: chain $chain, [llength $order] flops on [dict size $leaves] leaves"
    incr chained [llength $order]
    incr chain
}
close $chain_report
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    error "cts: the chains hold $chained of $scan_flops scan flops"
}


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
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clk_root_buffer]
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
# builder's own spacing. At 50 um: in final_6b a 65 um branch of the level
# above the leaves took 61 ps once routed and extracted, against 37 ps
# estimated here, and shorter branches leave routing less to add.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [list clk_root pclk] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
    -macro_clustering_size 12 -macro_clustering_max_diameter 30 -balance_levels \
    -distance_between_buffers 50 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The builder's last level joins a branch point to the leaf buffers of its
# region, up to 19 loads over 100 x 58 um, and the router makes a chain of
# such a net: 0.37 ns of slew at the far loads once routed (closing run,
# clknet_3_0_0_clk_root). Each net above the leaves with more than two loads
# spread wider than 40 um is split into groups of at most 5 loads within
# 40 um, each driven by a copy of its buffer at the branch point, so that
# every copy sees one short star.
set split_fanout_limit 5
set split_span_limit 40.0
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
        || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups [split_sinks $sinks $split_fanout_limit $split_span_limit]
    if {[llength $sinks] <= 2 || [llength $groups] <= 1} {
        continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        $copy setLocation {*}[$buffer getLocation]
        $copy setPlacementStatus PLACED
        incr split_count
    }
}
puts "cts: $split_count buffer copies on wide tree nets"
detailed_placement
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
    set delay_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] "clk_direct_delay_$delay_count"]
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

# The builder hangs a few flops high on the tree, and they come far ahead of
# the mean: u_tracker.flushed_pin, a port register, was 54 ps early after
# routing in final_6b against the port skew limit of 45 ps. Each flop more
# than 25 ps early gets a short chain of buffers in front of its clock pin,
# one for each 15 ps.
lassign [flop_spread] flop_mean
set pad_early_limit 25.0
set pad_step 15.0
set pad_master [$db findMaster BUFx2_ASAP7_75t_SL]
set pad_count 0
set padded_flops 0
foreach pin [get_pins */CLK] {
    if {![string match SDFH* [[[$pin instance] cell] name]]} {
        continue
    }
    lassign [clock_arrival $pin] arrival clock
    set early [expr {$flop_mean - $arrival}]
    if {$clock ne "clk" || $early <= $pad_early_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    set stages [expr {min(3, max(1, round(($early - 10.0) / $pad_step)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set pad_net [odb::dbNet_create $block "clk_pad_net_$pad_count"]
        set pad [odb::dbInst_create $block $pad_master "clk_pad_$pad_count"]
        [$pad findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $pad_net
        [$pad findITerm Y] connect $pad_net
        $pad setLocation {*}[$flop getLocation]
        $pad setPlacementStatus PLACED
        incr pad_count
    }
    incr padded_flops
}
puts "cts: $pad_count pad buffers in front of $padded_flops early flops"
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
        set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] "${name}_clock_buffer"]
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
