# ----------------------------------------------------------------------------
# post_skew.tcl : sixth routed stage, the late end of the clk tree
# ----------------------------------------------------------------------------

# Sourced by stage_eco.tcl (ECO_STEPS) in a session at SS on the fifth
# stage's extraction. The specification caps clk's skew through the
# hierarchy at 100 ps at SS. In run t22 the fifth stage's layout read 111.0
# ps (make clock-report): the earliest sinks were u_merge's head registers
# at 457.0 ps, and the latest 17 u_col_asm/write_data registers at 568.0
# ps, behind a run of four BUFx12f repeaters (clk_tree_53 to 56, about 27
# ps each) that the tree stage had put along the channel to them. The next
# latest sink lay at 549.8 ps.
#
# The step reads the arrival of every top-level register and SRAM clock pin
# of clk, takes the earliest sink through the hierarchy (the partitions'
# sinks included), and for each sink later than that earliest
# plus post_skew_budget walks its clock path back to the root. A repeater
# on it can be taken out when it is a buffer, the only load of its input
# net, and every sink behind it would stay later than the earliest plus
# post_skew_floor without it; its loads then move to its input net. Of the
# repeaters that can, the one whose merged net is shortest goes first, and
# repeaters are taken out until the estimate (each one's own delay from
# input to output) brings the group's latest sink under the budget, at most
# post_skew_most a group. A late sink with no such repeater stops the
# stage, and so does a partition whose latest sink lies over the limit:
# the step takes out only top-level repeaters.

set post_skew_budget 95.0
set post_skew_floor  10.0
set post_skew_most   2

sta::worst_slack_cmd max
set post_skew_block [ord::get_db_block]
set post_skew_dbu [$post_skew_block getDbUnitsPerMicron]

# The divided clock's registers also show clk's arrival through its gate.
# They are left out, and so is every buffer in front of them: the divided
# tree is balanced against its own port budgets.
set post_skew_divided [dict create]
foreach pin [all_registers -clock [get_clocks clk_reg] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set post_skew_divided [$iterm getInst] 1
    }
}

# The sinks are those of the clock report: flop clock pins and SRAM clk
# pins. Clock gates are part of the tree, and the partitions' sinks are
# counted below from their clk pins.
set post_skew_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]
        || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    lappend post_skew_pins $pin
}
foreach inst [$post_skew_block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend post_skew_pins [get_pins [$inst getName]/clk]
    }
}
set post_skew_arrival [dict create]
foreach pin $post_skew_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $post_skew_divided [$iterm getInst]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "post_skew: no arrival at [get_full_name $pin]"
    }
    dict set post_skew_arrival [$iterm getInst] $arrival
}
if {[dict size $post_skew_arrival] == 0} {
    error "post_skew: no clock pin of clk found"
}
set post_skew_earliest 1e9
set post_skew_latest 0.0
dict for {inst arrival} $post_skew_arrival {
    set post_skew_earliest [expr {min($post_skew_earliest, $arrival)}]
    set post_skew_latest [expr {max($post_skew_latest, $arrival)}]
}
set post_skew_top_earliest $post_skew_earliest

# The partitions' sinks: the arrival at each partition's clk pin plus the
# partition's own insertion, earliest and latest (POST_GROUP_WINDOW, written
# from the routed partition at SS). The limit counts from the earliest sink
# through the hierarchy, as the clock report does; a partition's latest sink
# over the limit cannot be mended here and stops the stage.
set post_skew_window [dict create]
set handle [open $::env(POST_GROUP_WINDOW)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    if {[llength $line] < 2 || ![string is double -strict [lindex $line 1]]} {
        error "post_skew: unparsed line in $::env(POST_GROUP_WINDOW): $line"
    }
    dict set post_skew_window [lindex $line 0] [lindex $line 1]
}
close $handle
foreach key {earliest latest} {
    if {![dict exists $post_skew_window $key]} {
        error "post_skew: no $key insertion in $::env(POST_GROUP_WINDOW)"
    }
}
set post_skew_partitions {}
foreach inst [$post_skew_block getInsts] {
    if {[[$inst getMaster] getName] ne "rdx_group"} {
        continue
    }
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$pin_arrival eq "" || ![string is double -strict $pin_arrival]} {
        error "post_skew: no arrival at [$inst getName]/clk"
    }
    set early [expr {$pin_arrival + [dict get $post_skew_window earliest]}]
    set late [expr {$pin_arrival + [dict get $post_skew_window latest]}]
    lappend post_skew_partitions [list [$inst getName] $early $late]
    set post_skew_earliest [expr {min($post_skew_earliest, $early)}]
    puts [format "post_skew: partition %s clk pin at %.1f ps, its sinks %.1f to %.1f ps at SS" \
        [$inst getName] $pin_arrival $early $late]
}
if {![llength $post_skew_partitions]} {
    error "post_skew: no partition clk pin found"
}
set post_skew_limit [expr {$post_skew_earliest + $post_skew_budget}]
puts [format "post_skew: %d sinks of clk at the top, %.1f to %.1f ps at SS; earliest through the hierarchy %.1f ps, limit %.1f ps" \
    [dict size $post_skew_arrival] $post_skew_top_earliest $post_skew_latest $post_skew_earliest $post_skew_limit]
foreach entry $post_skew_partitions {
    lassign $entry name early late
    if {$late > $post_skew_limit} {
        error [format "post_skew: partition %s's latest sink at %.1f ps lies over the limit %.1f ps" $name $late $post_skew_limit]
    }
}

# The clock path of a sink, from its own driver back to the root: the
# instances that drive each net on the way.
proc post_skew_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        lappend path $cell
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm CLK]
        }
    }
    return $path
}

# Sinks behind a cell, through buffers and clock gates.
proc post_skew_sinks_behind {cell} {
    set found {}
    set front [list $cell]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $::post_skew_divided $load]} {
                    return {}
                } elseif {[dict exists $::post_skew_arrival $load]} {
                    lappend found $load
                } elseif {[regexp {^(BUF|ICG|INV)} [[$load getMaster] getName]]} {
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return $found
}

proc post_skew_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::post_skew_dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::post_skew_dbu}]]
}

# The length of the net that taking a repeater out leaves: from its
# driver's output to the farthest of its own loads.
proc post_skew_merged_length {cell} {
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
    lassign [post_skew_centre $driver] dx dy
    set far 0.0
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [post_skew_centre $iterm] lx ly
            set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
        }
    }
    return $far
}

set post_skew_removed {}
set post_skew_done [dict create]
foreach inst [lsort -command {apply {{a b} {
        expr {[dict get $::post_skew_arrival $b] > [dict get $::post_skew_arrival $a] ? 1 : -1}}}} \
        [dict keys $post_skew_arrival]] {
    set arrival [dict get $post_skew_arrival $inst]
    if {$arrival <= $post_skew_limit} {
        break
    }
    if {[dict exists $post_skew_done [$inst getName]]} {
        continue
    }
    # Repeaters on the path that can be taken out, with their group's
    # arrivals.
    set candidates {}
    foreach cell [post_skew_path $inst] {
        if {![string match BUF* [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} {
            continue
        }
        set input_net [[$cell findITerm A] getNet]
        set loads 0
        foreach iterm [$input_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1 || [$input_net getFirstOutput] eq "NULL"} {
            continue
        }
        set behind [post_skew_sinks_behind $cell]
        if {![llength $behind]} {
            continue
        }
        set early 1e9
        set late 0.0
        foreach sink $behind {
            set early [expr {min($early, [dict get $post_skew_arrival $sink])}]
            set late [expr {max($late, [dict get $post_skew_arrival $sink])}]
        }
        set delay [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise]
                         - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
        lappend candidates [list $cell [post_skew_merged_length $cell] $delay $early $late $behind]
    }
    set taken 0.0
    set group_late $arrival
    set group_early 1e9
    set chosen {}
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate cell length delay early late behind
        if {$group_late - $taken <= $post_skew_limit || [llength $chosen] >= $post_skew_most} {
            break
        }
        if {$early - $taken - $delay < $post_skew_earliest + $post_skew_floor} {
            continue
        }
        lappend chosen $cell
        set taken [expr {$taken + $delay}]
        set group_early [expr {min($group_early, $early)}]
        foreach sink $behind {
            dict set post_skew_done [$sink getName] 1
        }
        puts [format "post_skew: %s (%s) out, %.1f ps of its own, net left %.1f um, %d sinks behind it from %.1f to %.1f ps" \
            [$cell getName] [[$cell getMaster] getName] $delay $length [llength $behind] $early $late]
    }
    if {$group_late - $taken > $post_skew_limit} {
        error [format "post_skew: %s at %.1f ps stays over the limit by about %.1f ps, with no repeater left to take out" \
            [$inst getName] $arrival [expr {$group_late - $taken - $post_skew_limit}]]
    }
    foreach cell $chosen {
        set input_net [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $cell} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        lappend post_skew_removed [$cell getName]
        odb::dbInst_destroy $cell
    }
}
puts "post_skew: [llength $post_skew_removed] repeaters taken out: [join $post_skew_removed {, }]"
