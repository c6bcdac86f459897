# ----------------------------------------------------------------------------
# eco_clock_window.tcl : clk sinks into one window on the extraction
# ----------------------------------------------------------------------------

# After run t12's second round, 27,287 clk sinks at SS spread from 441.3 to
# 578.2 ps (136.9 ps of skew against 100), but a 95 ps window held all but
# 379 of them: the early end is u_group0 and u_group1, whose branch reaches
# their clk pins about 30 ps before that of u_group2 and u_group3, and the
# late end is 296 register sinks of the column assembler (197), the merge
# (66) and the register file (33). The late ones sit behind chains of the
# tree stage's and the first round's delay buffers, up to four BUFx4 in a
# row, and behind BUFx4 and BUFx5 leaf drivers with 12 to 20 flops, whose
# clock-pin slew at TT (up to 93.5 ps on 56 pins) breaks its own limit too.
#
# This step works in two parts.
# 1. Resizing, timed on the extraction, since a resized cell keeps its nets'
#    extracted wires: the partition branches' delay cells and buffers are
#    sized down until the partitions' earliest registers reach the window's
#    floor, and each leaf driver takes the size that puts its sinks inside
#    the window with their slew under the aim.
# 2. Leaves still late lose delay buffers of the chains in front of them.
#    A removed buffer merges two nets, which the session then times without
#    their routed wire, so the removal is judged by arithmetic on the
#    arrivals read before it: every sink behind the buffer arrives earlier
#    by the buffer's own delay. A buffer goes only when no sink behind it
#    then falls under the floor.
# No clock buffer is added, so nothing is timed before its wire exists.

source flow/agate_rdx/clock.tcl

set window_block [ord::get_db_block]
set window_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
sta::worst_slack_cmd max

# ================================================================ settings
# The partition's own insertion at SS behind its clk pin, earliest and
# latest register, as the clock report of the top reads it through the
# hierarchy (make clock-report on run t12's second round: u_group0's
# registers from 441.6 to 486.7 ps behind a pin reached at 233.3 ps, and
# u_group2's from 473.1 to 518.2 ps behind one at 264.5 ps).
set window_group_early  208.3
set window_group_late   253.7
# The window's width aim at SS, under the 100 ps limit by the spread that
# removal arithmetic and the TT and FF corners can add.
set window_aim          90.0
# Clock-pin slew aim at SS: the limit is 60 ps at TT, and the sinks of t12
# read about 0.9 of their SS slew at TT.
set window_sink_slew    55.0
# Partition clk pin slew aim at SS.
set window_group_slew   50.0
set window_leaf_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                         BUFx16f_ASAP7_75t_L}
set window_delay_cells  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set window_branch_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Tree nets: the aim at buffer and clock-gate inputs at SS (limit 85 ps),
# and the cells their drivers may take.
set window_tree_slew    80.0
set window_tree_cells   [concat $window_leaf_cells BUFx24_ASAP7_75t_L]
set window_gate_cells   {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

proc window_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc window_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc window_range {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [window_arrival $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# Each net of clk that drives register or SRAM clock pins: its driver and
# those sinks. The divided clock's leaves are left as they are.
proc window_leaves {} {
    global clock_macro_masters
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match *DF* $master] || $master in $clock_macro_masters)} {
                lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set clocks [lmap clock [get_property [lindex $sinks 0] clocks] {get_name $clock}]
        if {"clk_reg" in $clocks} {
            continue
        }
        lappend leaves [list [[$net getFirstOutput] getInst] $sinks]
    }
    return $leaves
}

# The partitions' clk pins and, for each, the cells from the tap to the pin
# that this step may size: the branch buffer and the delay cells before it.
proc window_groups {} {
    global blocks clock_block_pin
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} {
            continue
        }
        set pin [get_pins [$inst getName]/$clock_block_pin]
        set chain {}
        set net [[$inst findITerm $clock_block_pin] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match clk_group_* [$driver getName]]} {
                break
            }
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        lappend groups [list $inst $pin $chain]
    }
    return $groups
}

proc window_group_early {groups} {
    global window_group_early
    set early 1e9
    foreach group $groups {
        set early [expr {min($early, [window_arrival [lindex $group 1]] + $window_group_early)}]
    }
    return $early
}

set leaves [window_leaves]
set groups [window_groups]
set top_sinks {}
foreach leaf $leaves {
    lappend top_sinks {*}[lindex $leaf 1]
}
set arrivals [lsort -real [lmap pin $top_sinks {window_arrival $pin}]]
proc window_report {label} {
    global leaves groups window_group_early window_group_late
    set low 1e9
    set high -1e9
    foreach leaf $leaves {
        lassign [window_range [lindex $leaf 1]] leaf_low leaf_high
        set low [expr {min($low, $leaf_low)}]
        set high [expr {max($high, $leaf_high)}]
    }
    foreach group $groups {
        set arrival [window_arrival [lindex $group 1]]
        set low [expr {min($low, $arrival + $window_group_early)}]
        set high [expr {max($high, $arrival + $window_group_late)}]
    }
    puts [format "window: %s, sinks from %.1f to %.1f ps at SS (%.1f ps)" $label $low $high [expr {$high - $low}]]
}
window_report "before"

# The floor is the arrival of the earliest 1% of the top's own sinks; the
# partitions are brought up to it, and the top's leaves fitted above it.
set floor [lindex $arrivals [expr {[llength $arrivals] / 100}]]
set ceiling [expr {$floor + $window_aim}]
puts [format "window: floor %.1f ps, ceiling %.1f ps, %d top sinks, %d partitions" $floor $ceiling \
    [llength $top_sinks] [llength $groups]]

# Loads, as {pin x y}, halved along their wider side until each group
# spans at most the builder's buffer distance.
proc window_clusters {loads} {
    global clock_buffer_distance
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $clock_buffer_distance} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [window_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
                   [window_clusters [lrange $sorted $half end]]]
}

# ================================================================ tree nets
# A tree net whose buffer or clock-gate loads see more than the aim has its
# driver upsized. The first round's repeaters drive 230 to 350 um of wire to
# up to 17 leaf buffers, which saw up to 215 ps at SS in t12 and were the
# late end of the column assembler's gated trees.
set tree_sized 0
foreach net [$window_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match clk_group_* [$driver getName]] || [string match clk_trunk_* [$driver getName]]} {
        continue
    }
    if {[string match ICGx* $master]} {
        set candidates $window_gate_cells
    } elseif {$master in $window_tree_cells} {
        set candidates [lrange $window_tree_cells [expr {[lsearch $window_tree_cells $master] + 1}] end]
    } else {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set load_master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$load_master isBlock] && ([string match BUF* [$load_master getName]]
                                                                  || [string match ICG* [$load_master getName]])} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set slew [window_slew $loads]
    if {$slew <= $window_tree_slew} {
        continue
    }
    set cell [get_cells [$driver getName]]
    set best $master
    set best_slew $slew
    foreach candidate $candidates {
        if {$candidate eq $master} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set now [window_slew $loads]
        if {$now < $best_slew - 1.0} {
            set best $candidate
            set best_slew $now
        }
        if {$now <= $window_tree_slew} {
            break
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
        incr tree_sized
    }
    puts [format "window: tree net %s, %s to %s, load slew %.1f to %.1f ps" [$net getName] $master $best $slew $best_slew]
}
puts "window: $tree_sized tree drivers resized"

# Upsizing brought none of the first round's repeater nets under the aim:
# their slew is the wire's own (u_col_asm's clk_repeat_623033 drives 276 um
# of routed wire to loads up to 145 um away, 204 ps at its far loads even as
# a BUFx24). The loads still over the aim are split into groups no wider
# than the builder's buffer distance, and each group gets a chain of BUFx12f
# from the driver to its centre, one every $clock_buffer_distance um, as the
# tree builder spaces its own buffers. The new nets are timed without wire
# until they are routed, so the leaves behind a chain are left out of this
# round's window and sized in the next round, on its extraction.
set split_count 0
set split_cells {}
foreach net [$window_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match clk_group_* [$driver getName]] || [string match clk_trunk_* [$driver getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set far {}
    foreach iterm [$net getITerms] {
        set load_master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$load_master isBlock] || !([string match BUF* [$load_master getName]]
                                                                   || [string match ICG* [$load_master getName]])} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $window_tree_slew} {
            lassign [$iterm getAvgXY] found x y
            lappend far [list $pin [expr {double($x) / $window_dbu}] [expr {double($y) / $window_dbu}]]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $window_dbu}]
    set driver_y [expr {double($driver_y) / $window_dbu}]
    foreach cluster [window_clusters $far] {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $cluster {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set centre_x [expr {$sum_x / [llength $cluster]}]
        set centre_y [expr {$sum_y / [llength $cluster]}]
        set pins [lmap load $cluster {lindex $load 0}]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        set stages [expr {max(1, int(ceil($distance / $clock_buffer_distance)))}]
        set feed [$net getName]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set x [expr {$driver_x + ($centre_x - $driver_x) * $stage / double($stages)}]
            set y [expr {$driver_y + ($centre_y - $driver_y) * $stage / double($stages)}]
            insert_buffer -buffer_cell $clock_tile_buffer -net $feed -load_pins $pins -location [list $x $y] \
                -buffer_name clk_chain_${split_count}_$stage -net_name clknet_chain_${split_count}_$stage
            # The resizer makes the names unique, so the new buffer is found
            # as the driver of the loads.
            set load_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            lappend split_cells [[$load_net getFirstOutput] getInst]
            set feed [$load_net getName]
        }
        puts [format "window: tree net %s, %d loads around (%.1f, %.1f), %.1f um away, behind %d BUFx12f" \
            [$net getName] [llength $cluster] $centre_x $centre_y $distance $stages]
        incr split_count
    }
}
puts "window: $split_count chains put in"

# The cells and sinks behind the chains, left to the next round.
set behind_chain [dict create]
set front $split_cells
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $load_master] || [string match ICG* $load_master])
                && ![dict exists $behind_chain [$load getName]]} {
                dict set behind_chain [$load getName] 1
                lappend next $load
            }
        }
    }
    set front $next
}
set kept {}
foreach leaf $leaves {
    if {![dict exists $behind_chain [[lindex $leaf 0] getName]]} {
        lappend kept $leaf
    }
}
puts "window: [expr {[llength $leaves] - [llength $kept]}] leaves behind the chains left to the next round"
set leaves $kept
set top_sinks {}
foreach leaf $leaves {
    lappend top_sinks {*}[lindex $leaf 1]
}
window_report "after the tree nets"

# ================================================================ partitions
# A branch buffer drives a column's two partitions, so both pins move
# together. Every size of the chain's cells is timed, and the one whose
# partitions' earliest register lies nearest above the floor is kept.
set branches [dict create]
foreach group $groups {
    lassign $group inst pin chain
    if {[llength $chain] == 0} {
        error "window: no clk_group cell in front of [$inst getName]/$clock_block_pin"
    }
    dict lappend branches [[lindex $chain 0] getName] $group
}
dict for {branch members} $branches {
    set chain [lindex $members 0 2]
    set pins [lmap group $members {lindex $group 1}]
    set cells [lmap inst $chain {get_cells [$inst getName]}]
    set early [expr {[lindex [window_range $pins] 0] + $window_group_early}]
    if {$early >= $floor} {
        puts [format "window: branch %s, partitions from %.1f ps, left as it is" $branch $early]
        continue
    }
    set options {{}}
    foreach cell $cells {
        set choices [expr {[string match clk_group_balance_* [get_full_name $cell]] ? $window_delay_cells : $window_branch_cells}]
        set next {}
        foreach option $options {
            foreach choice $choices {
                lappend next [concat $option [list $choice]]
            }
        }
        set options $next
    }
    set original [lmap cell $cells {get_property $cell ref_name}]
    set best $original
    set best_error [expr {3 * ($floor - $early)}]
    foreach option $options {
        foreach cell $cells choice $option {
            replace_cell $cell [lindex [get_lib_cells */$choice] 0]
        }
        set now [expr {[lindex [window_range $pins] 0] + $window_group_early}]
        if {[window_slew $pins] > $window_group_slew} {
            continue
        }
        set error [expr {$now >= $floor ? $now - $floor : 3 * ($floor - $now)}]
        if {$error < $best_error} {
            set best $option
            set best_error $error
        }
    }
    foreach cell $cells choice $best {
        replace_cell $cell [lindex [get_lib_cells */$choice] 0]
    }
    puts [format "window: branch %s, %s to %s, partitions from %.1f to %.1f ps" $branch \
        [join $original ,] [join $best ,] $early [expr {[lindex [window_range $pins] 0] + $window_group_early}]]
}

# Where the partitions stay under the floor, their earliest register is the
# floor, and the window is set from there.
set group_floor [window_group_early $groups]
if {$group_floor < $floor} {
    set floor $group_floor
    set ceiling [expr {$floor + $window_aim}]
    puts [format "window: partitions from %.1f ps, floor %.1f ps, ceiling %.1f ps" $group_floor $floor $ceiling]
}

# ================================================================ leaf drivers
# Each leaf driver takes the size whose sinks lie nearest inside the window,
# with the clock-pin slew under the aim. Clock gates keep their cells.
set sized 0
foreach leaf $leaves {
    lassign $leaf inst sinks
    set cell [get_cells [$inst getName]]
    set master [get_property $cell ref_name]
    lassign [window_range $sinks] low high
    set slew [window_slew $sinks]
    if {$low >= $floor && $high <= $ceiling && $slew <= $window_sink_slew} {
        continue
    }
    if {$master ni $window_leaf_cells} {
        continue
    }
    set best $master
    set best_error 1e9
    foreach candidate $window_leaf_cells {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        lassign [window_range $sinks] low high
        set error [expr {max(0.0, $floor - $low) + max(0.0, $high - $ceiling)}]
        if {[window_slew $sinks] > $window_sink_slew} {
            set error [expr {$error + 1000.0}]
        }
        if {$error < $best_error - 0.5} {
            set best $candidate
            set best_error $error
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
        incr sized
    }
}
puts "window: $sized leaf drivers resized"
window_report "after resizing"

# ================================================================ delay buffers
# The arrivals of every clk sink, read once; the removals below are judged
# on these figures less the delay of each buffer taken out in front.
set arrival_of [dict create]
foreach pin $top_sinks {
    dict set arrival_of [get_full_name $pin] [window_arrival $pin]
}

# The sinks behind a cell, through buffers and clock gates.
proc window_behind {inst} {
    global clock_macro_masters
    set sinks {}
    set front [list $inst]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            set output [$cell getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match BUF* $master] || [string match ICG* $master]} {
                    lappend next $load
                } elseif {[string match *DF* $master] || $master in $clock_macro_masters} {
                    lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set front $next
    }
    return $sinks
}

# A buffer of a chain: its output drives one buffer or clock gate, and it is
# none of the trunk's, branches', tiles' or divider's cells.
proc window_chain_buffer {inst} {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]
        || [regexp {^(clk_trunk_|clk_group_|clk_reg_|clk_repeat_|clk_chain_|clkbuf_u_col_asm_u_tile)} $name]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getNonDefaultRule] ne "NULL" || [llength [$output getBTerms]]} {
        return 0
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    return [expr {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]}]
}

set removed {}
set removed_delay 0.0
foreach leaf $leaves {
    lassign $leaf leaf_inst sinks
    set names [lmap pin $sinks {get_full_name $pin}]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set high [tcl::mathfunc::max {*}[lmap name $names {dict get $arrival_of $name}]]
        if {$high <= $ceiling} {
            break
        }
        # The chain in front of the leaf driver, nearest first.
        set chosen ""
        set inst $leaf_inst
        for {set depth 0} {$depth < 8} {incr depth} {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
                break
            }
            set inst [[[$input getNet] getFirstOutput] getInst]
            if {[dict exists $removed [$inst getName]] || ![window_chain_buffer $inst]} {
                continue
            }
            set delay [expr {[window_arrival [get_pins [$inst getName]/Y]]
                             - [window_arrival [get_pins [$inst getName]/A]]}]
            set behind [window_behind $inst]
            set low 1e9
            foreach name $behind {
                if {[dict exists $arrival_of $name]} {
                    set low [expr {min($low, [dict get $arrival_of $name])}]
                }
            }
            if {$low - $delay >= $floor} {
                set chosen [list $inst $delay $behind]
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        lassign $chosen inst delay behind
        dict set removed [$inst getName] $delay
        set removed_delay [expr {$removed_delay + $delay}]
        foreach name $behind {
            if {[dict exists $arrival_of $name]} {
                dict set arrival_of $name [expr {[dict get $arrival_of $name] - $delay}]
            }
        }
    }
}

# The loads move to the buffer's input net in the database, as in the hold
# trim step; the emptied nets stay until the incremental route has ended.
dict for {name delay} $removed {
    set inst [$window_block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
}
puts [format "window: %d delay buffers taken out of the chains, %.1f ps of delay" [dict size $removed] $removed_delay]

# ================================================================ expected
# The leaves still outside the window, latest and earliest first.
set outside {}
foreach leaf $leaves {
    lassign $leaf leaf_inst sinks
    set values [lmap pin $sinks {dict get $arrival_of [get_full_name $pin]}]
    set leaf_low [tcl::mathfunc::min {*}$values]
    set leaf_high [tcl::mathfunc::max {*}$values]
    if {$leaf_high > $ceiling || $leaf_low < $floor} {
        set input [$leaf_inst findITerm A]
        if {$input eq "NULL"} {
            set input [$leaf_inst findITerm CLK]
        }
        set feed [[[$input getNet] getFirstOutput] getInst]
        lappend outside [list $leaf_high $leaf_low [$leaf_inst getName] [[$leaf_inst getMaster] getName] \
            [llength $sinks] [$feed getName] [[$feed getMaster] getName]]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 11] {
    puts [format "window: late leaf %s (%s, %d sinks) from %.1f to %.1f ps, fed by %s (%s)" \
        [lindex $entry 2] [lindex $entry 3] [lindex $entry 4] [lindex $entry 1] [lindex $entry 0] \
        [lindex $entry 5] [lindex $entry 6]]
}
foreach entry [lrange [lsort -real -increasing -index 1 $outside] 0 3] {
    puts [format "window: early leaf %s (%s, %d sinks) from %.1f to %.1f ps, fed by %s (%s)" \
        [lindex $entry 2] [lindex $entry 3] [lindex $entry 4] [lindex $entry 1] [lindex $entry 0] \
        [lindex $entry 5] [lindex $entry 6]]
}

set values [dict values $arrival_of]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set group_low 1e9
set group_high -1e9
foreach group $groups {
    set arrival [window_arrival [lindex $group 1]]
    set group_low [expr {min($group_low, $arrival + $window_group_early)}]
    set group_high [expr {max($group_high, $arrival + $window_group_late)}]
}
set over 0
foreach value $values {
    if {$value > $ceiling} {
        incr over
    }
}
puts [format "window: expected at SS, top sinks %.1f to %.1f ps, partitions %.1f to %.1f ps, %d top sinks above the ceiling" \
    $low $high $group_low $group_high $over]
