# ----------------------------------------------------------------------------
# eco_clock_balance.tcl : clk leaves and partition pins on extracted wires
# ----------------------------------------------------------------------------

# The tree stage balances its leaves on placement parasitics. On the
# extraction of the routed top (run t11) each leaf came out 30 ps earlier on
# average, with a spread of 17 ps between leaves, and the partition branch
# 45 ps earlier, so the window of 50 ps became 99 ps and the partitions set
# the early end. Global-route parasitics were no closer (spread 14 ps).
# This step balances again on the extraction that the ECO session reads,
# before its hold repair, by resizing leaf drivers and clock gates and by
# delay buffers in front of early leaves and partition branches.

source flow/agate_rdx/clock.tcl

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ================================================================ settings
set balance_window       15.0
set balance_sink_slew    70.0
set balance_gate_slew    60.0
set balance_passes       4
set balance_gate_cells   {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set balance_leaf_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                          BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                          BUFx16f_ASAP7_75t_L}

sta::worst_slack_cmd max

proc balance_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc balance_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Each net of clk that drives register or SRAM clock pins, with its driver
# and those sinks. The divided clock's leaves are left as they are.
proc balance_leaves {} {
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
        set driver [[$net getFirstOutput] getInst]
        lappend leaves [list [get_cells [$driver getName]] $sinks]
    }
    return $leaves
}

proc balance_summary {label leaves} {
    set early 1e9
    set late 0.0
    foreach leaf $leaves {
        set arrival [balance_mean [lindex $leaf 1]]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    puts [format "balance: %s, %d leaves from %.1f to %.1f ps" $label [llength $leaves] $early $late]
}

set leaves [balance_leaves]
balance_summary "before" $leaves

set sum 0.0
set count 0
foreach leaf $leaves {
    set sinks [lindex $leaf 1]
    set sum [expr {$sum + [balance_mean $sinks] * [llength $sinks]}]
    incr count [llength $sinks]
}
set balance_target [expr {$sum / $count}]
puts [format "balance: target %.1f ps, window %.1f ps either side" $balance_target $balance_window]

# ================================================================ builder's chains
# The tree stage takes out the builder's delay chains by their top-level
# name (delaybuf_N), so the chains that the builder put inside a unit
# (u_regs/delaybuf_N_clk and the like, 17 cells in run t22) stay in. On the
# extraction the leaves behind u_regs's chain of seven were the late end of
# the tree (568 to 619 ps against a target of 475 ps in run t22), which
# sizing a leaf driver cannot reach. From the head of each chain whose
# leaves lie late, as many cells are taken out as bring the middle of those
# leaves nearest the target. The loads move to the cell's input net, as the
# hold trim does it, and the emptied nets are removed after the stage's
# incremental route.
proc balance_is_chain {inst} {
    return [string match *delaybuf_* [$inst getName]]
}

proc balance_chain_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![balance_is_chain $inst]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_chain [$driver getInst]]} {
            lappend heads $inst
        }
    }
    return $heads
}

# The chain from its head: each next cell is the only load of the one before.
proc balance_chain {head} {
    set chain [list $head]
    while 1 {
        set net [[[lindex $chain end] findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![balance_is_chain [lindex $loads 0]]} {
            return $chain
        }
        lappend chain [lindex $loads 0]
    }
}

# Names of the tree cells behind an instance, through buffers and gates.
proc balance_tree_behind {inst} {
    set found [dict create [$inst getName] 1]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set output [$cell getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|INV|HB)} $master]
                    && ![dict exists $found [$load getName]]} {
                    dict set found [$load getName] 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return $found
}

set chain_removed 0
foreach head [balance_chain_heads] {
    set chain [balance_chain $head]
    set behind_chain [balance_tree_behind [lindex $chain end]]
    set early 1e9
    set late 0.0
    foreach leaf $leaves {
        lassign $leaf cell sinks
        if {[dict exists $behind_chain [[sta::sta_to_db_inst $cell] getName]]} {
            set arrival [balance_mean $sinks]
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
    }
    if {$late <= $balance_target + $balance_window} {
        continue
    }
    # The delay that each cell of the chain adds, input to output.
    set middle [expr {($early + $late) / 2.0}]
    set best_count 0
    set best_error [expr {abs($middle - $balance_target)}]
    set removed 0.0
    set count 0
    foreach inst $chain {
        set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]
                         - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        set removed [expr {$removed + $delay}]
        incr count
        if {abs($middle - $removed - $balance_target) < $best_error} {
            set best_count $count
            set best_error [expr {abs($middle - $removed - $balance_target)}]
        }
    }
    puts [format "balance: chain from %s, %d cells, leaves behind it %.1f to %.1f ps, %d taken out" \
        [$head getName] [llength $chain] $early $late $best_count]
    foreach inst [lrange $chain 0 [expr {$best_count - 1}]] {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        incr chain_removed
    }
}
set leaves [balance_leaves]
balance_summary "after the chains, $chain_removed cells taken out" $leaves

# ================================================================ tree nets
# Nets inside the tree, from clock gates and tree buffers to the leaf
# drivers. An ICGx1 gave its leaf buffers 227 ps of input slew and a BUFx16f
# at the end of a 100 um net 273 ps (run t11), which made their leaves the
# late end of the tree. The driver is upsized first, and loads still over
# the limit get a repeater halfway from the driver to their centre. The
# repeater's input is timed without the wire up to it until the route.
set tree_resized 0
set tree_split 0
set repeaters {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    # The trunk's double-width wires, routed again, kept "Rect Only"
    # markers at their jogs, and its loads are the branch buffers.
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICGx* $master]} {
        set candidates $balance_gate_cells
    } elseif {$master in $balance_leaf_cells} {
        set candidates [lrange $balance_leaf_cells [expr {[lsearch $balance_leaf_cells $master] + 1}] end]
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
    if {[llength $loads] == 0 || [balance_worst_slew $loads] <= $balance_gate_slew} {
        continue
    }
    set slew [balance_worst_slew $loads]
    set cell [get_cells [$driver getName]]
    foreach candidate $candidates {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        if {[balance_worst_slew $loads] <= $balance_gate_slew} {
            break
        }
    }
    if {[get_property $cell ref_name] ne $master} {
        incr tree_resized
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
        if {[get_property $pin slew_max] > $balance_gate_slew} {
            lappend far $pin
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $far]} {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set x [expr {($driver_x + $sum_x / [llength $far]) / 2 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $far]) / 2 / $dbu}]
        insert_buffer -buffer_cell $clock_tile_buffer -net [$net getName] -load_pins $far -location [list $x $y] \
            -buffer_name clk_repeat_$tree_split -net_name clknet_repeat_$tree_split
        lappend repeaters [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
        incr tree_split
    }
    puts [format "balance: tree net %s, %s to %s, %d of %d loads split off, load slew %.1f to %.1f ps" \
        [$net getName] $master [get_property $cell ref_name] [llength $far] [llength $loads] $slew \
        [balance_worst_slew $loads]]
}

# The leaves behind a repeater are left to the next round, since their
# arrivals read early until the wire up to the repeater is routed.
set behind {}
set front $repeaters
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
                && ![dict exists $behind [$load getName]]} {
                dict set behind [$load getName] 1
                lappend next $load
            }
        }
    }
    set front $next
}
foreach inst $repeaters {
    dict set behind [$inst getName] 1
}
puts "balance: [dict size $behind] tree cells behind repeaters left as they are"

# ================================================================ leaves
# Each leaf driver takes the size that brings its sinks nearest the target
# with their slew under the limit. A leaf still early after that gets a
# delay buffer in front of its driver, and the next pass sizes it again.
set delay_count 0
set resized {}
for {set pass 0} {$pass < $balance_passes} {incr pass} {
    set moved 0
    set inserted 0
    foreach leaf [balance_leaves] {
        lassign $leaf cell sinks
        if {[dict exists $behind [[sta::sta_to_db_inst $cell] getName]]} {
            continue
        }
        set arrival [balance_mean $sinks]
        set slew [balance_worst_slew $sinks]
        if {abs($arrival - $balance_target) <= $balance_window && $slew <= $balance_sink_slew} {
            continue
        }
        set before [get_property $cell ref_name]
        if {$before ni $balance_leaf_cells} {
            continue
        }
        set best $before
        set best_error [expr {abs($arrival - $balance_target) + ($slew > $balance_sink_slew ? 1000 : 0)}]
        foreach candidate $balance_leaf_cells {
            replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
            set error [expr {abs([balance_mean $sinks] - $balance_target)}]
            if {[balance_worst_slew $sinks] > $balance_sink_slew} {
                set error [expr {$error + 1000}]
            }
            if {$error < $best_error} {
                set best $candidate
                set best_error $error
            }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $before} {
            dict set resized [get_full_name $cell] $best
            incr moved
        }
        if {[balance_mean $sinks] < $balance_target - $balance_window} {
            set inst [sta::sta_to_db_inst $cell]
            set input [$inst findITerm A]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $clock_delay_buffer -net [[$input getNet] getName] \
                -load_pins [list [get_pins [$inst getName]/A]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clk_balance_$delay_count -net_name clknet_balance_$delay_count
            incr delay_count
            incr inserted
        }
    }
    balance_summary "pass $pass, $moved resized, $inserted delay buffers" [balance_leaves]
    if {$moved == 0 && $inserted == 0} {
        break
    }
}

# ================================================================ partitions
# The partition's own tree adds its insertion behind the clk pin, so each
# branch must reach the pins that much before the target. Skew is counted
# from the earliest sink through the hierarchy, and the partition's own
# sinks spread over 45 ps behind its pin, so its earliest sink (the pin's
# arrival plus the partition's earliest insertion, POST_GROUP_WINDOW) must
# also lie balance_group_lead after the top's earliest register or SRAM
# sink. In run t23 the branches met the mean aim alone, and u_group0's
# sinks began at 466.4 ps, 18.6 ps before the top's earliest, which made
# clk skew through the hierarchy 113.5 ps at SS.
set balance_group_lead 10.0
set balance_window_file $::env(POST_GROUP_WINDOW)
set balance_group_earliest ""
set balance_group_latest ""
set handle [open $balance_window_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    if {[llength $line] < 2 || ![string is double -strict [lindex $line 1]]} {
        error "balance: unparsed line in $balance_window_file: $line"
    }
    switch -- [lindex $line 0] {
        earliest { set balance_group_earliest [lindex $line 1] }
        latest   { set balance_group_latest [lindex $line 1] }
    }
}
close $handle
if {$balance_group_earliest eq "" || $balance_group_latest eq ""} {
    error "balance: no earliest or latest insertion in $balance_window_file"
}
set balance_top_earliest 1e9
foreach leaf [balance_leaves] {
    foreach sink [lindex $leaf 1] {
        set balance_top_earliest [expr {min($balance_top_earliest, [get_property $sink arrival_max_rise])}]
    }
}
puts [format "balance: the top's earliest sink at %.1f ps; partition insertion %.1f to %.1f ps" \
    $balance_top_earliest $balance_group_earliest $balance_group_latest]

set group_count 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    set pin [get_pins [$inst getName]/$clock_block_pin]
    set branch [[[$inst findITerm $clock_block_pin] getNet] getFirstOutput]
    set buffer [$branch getInst]
    while {([get_property $pin arrival_max_rise] + $clock_group_insertion < $balance_target - $clock_balance_tolerance / 2
            || [get_property $pin arrival_max_rise] + $balance_group_earliest < $balance_top_earliest + $balance_group_lead)
           && $group_count < 4 * $clock_delay_limit} {
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -net [[$input getNet] getName] \
            -load_pins [list [get_pins [$buffer getName]/A]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_group_balance_$group_count -net_name clknet_group_balance_$group_count
        incr group_count
    }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "balance: %s/%s at %.1f ps, registers behind it at about %.1f ps, from %.1f to %.1f ps" \
        [$inst getName] $clock_block_pin $arrival [expr {$arrival + $clock_group_insertion}] \
        [expr {$arrival + $balance_group_earliest}] [expr {$arrival + $balance_group_latest}]]
}

# ================================================================ summary
balance_summary "after" [balance_leaves]
puts "balance: $tree_resized tree drivers resized, $tree_split tree nets split, [dict size $resized] leaf drivers resized,\
    $delay_count leaf delay buffers, $group_count partition delay buffers"
