# ----------------------------------------------------------------------------
# post_bypass.tcl : seventh routed stage, one clock level less for late sinks
# ----------------------------------------------------------------------------

# Sourced by stage_eco.tcl (ECO_STEPS) in a session at SS on the sixth
# stage's extraction. The specification caps clk's skew through the
# hierarchy at 100 ps at SS. In run t22 the sixth stage's layout read 100.3
# ps (make clock-report): the earliest sinks were u_merge's head registers
# at 457.0 ps, and the latest 17 u_col_asm/write_data registers at 556.5 to
# 557.3 ps, behind two leaf buffers (clk_leaf_30, clk_leaf_31) that hang on
# one more buffer (clkbuf_leaf_21 of u_col_asm's gated clock, 26.3 ps of its
# own) where the neighbouring leaf (clkbuf_leaf_0, 13 registers at 532 ps)
# hangs on that buffer's input net directly. The next latest sinks were
# u_regs/end_ts at 549.8 ps.
#
# The step reads the arrival of every top-level register and SRAM clock
# pin of clk, takes the earliest sink through the hierarchy (the partitions'
# sinks included), and for each sink later than that earliest
# plus post_bypass_budget walks its clock path back to the root. The first
# buffer on the way whose loads are all clock buffers, and whose input net
# is driven by a buffer, is taken out, its loads moved to its input net, so
# that the sinks behind it lose one level. It is taken out only if every
# sink behind it stays later than the earliest plus post_bypass_floor when
# it gains the buffer's whole delay, and only if the group's latest sink
# comes under the budget when it gains post_bypass_yield of it. In run t22
# the sixth stage's repeaters gave 10.7 ps of the 22.5 ps that their own
# delay promised, about half, as the merged wire is longer; a scratch
# session of the sixth stage read 15.3 of 26.3 ps for this buffer with
# placement parasitics. A late sink with no such buffer stops the stage.
# A partition whose latest sink lies over the limit stops it too: the step
# takes out only top-level buffers.

set post_bypass_budget 95.0
set post_bypass_floor  10.0
set post_bypass_yield  0.5

sta::worst_slack_cmd max
set post_bypass_block [ord::get_db_block]

# The divided clock's registers also show clk's arrival through its gate.
# They are left out, and so is every buffer in front of them: the divided
# tree is balanced against its own port budgets.
set post_bypass_divided [dict create]
foreach pin [all_registers -clock [get_clocks clk_reg] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set post_bypass_divided [$iterm getInst] 1
    }
}

# The sinks are those of the clock report: flop clock pins and SRAM clk
# pins. Clock gates are part of the tree, and the partitions' sinks are
# counted below from their clk pins.
set post_bypass_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]
        || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    lappend post_bypass_pins $pin
}
foreach inst [$post_bypass_block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend post_bypass_pins [get_pins [$inst getName]/clk]
    }
}
set post_bypass_arrival [dict create]
foreach pin $post_bypass_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $post_bypass_divided [$iterm getInst]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "post_bypass: no arrival at [get_full_name $pin]"
    }
    dict set post_bypass_arrival [$iterm getInst] $arrival
}
if {[dict size $post_bypass_arrival] == 0} {
    error "post_bypass: no clock pin of clk found"
}
set post_bypass_earliest 1e9
set post_bypass_latest 0.0
dict for {inst arrival} $post_bypass_arrival {
    set post_bypass_earliest [expr {min($post_bypass_earliest, $arrival)}]
    set post_bypass_latest [expr {max($post_bypass_latest, $arrival)}]
}
set post_bypass_top_earliest $post_bypass_earliest

# The partitions' sinks: the arrival at each partition's clk pin plus the
# partition's own insertion, earliest and latest (POST_GROUP_WINDOW, written
# from the routed partition at SS). The limit counts from the earliest sink
# through the hierarchy, as the clock report does; a partition's latest sink
# over the limit cannot be mended here and stops the stage.
set post_bypass_window [dict create]
set handle [open $::env(POST_GROUP_WINDOW)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    if {[llength $line] < 2 || ![string is double -strict [lindex $line 1]]} {
        error "post_bypass: unparsed line in $::env(POST_GROUP_WINDOW): $line"
    }
    dict set post_bypass_window [lindex $line 0] [lindex $line 1]
}
close $handle
foreach key {earliest latest} {
    if {![dict exists $post_bypass_window $key]} {
        error "post_bypass: no $key insertion in $::env(POST_GROUP_WINDOW)"
    }
}
set post_bypass_partitions {}
foreach inst [$post_bypass_block getInsts] {
    if {[[$inst getMaster] getName] ne "rdx_group"} {
        continue
    }
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$pin_arrival eq "" || ![string is double -strict $pin_arrival]} {
        error "post_bypass: no arrival at [$inst getName]/clk"
    }
    set early [expr {$pin_arrival + [dict get $post_bypass_window earliest]}]
    set late [expr {$pin_arrival + [dict get $post_bypass_window latest]}]
    lappend post_bypass_partitions [list [$inst getName] $early $late]
    set post_bypass_earliest [expr {min($post_bypass_earliest, $early)}]
    puts [format "post_bypass: partition %s clk pin at %.1f ps, its sinks %.1f to %.1f ps at SS" \
        [$inst getName] $pin_arrival $early $late]
}
if {![llength $post_bypass_partitions]} {
    error "post_bypass: no partition clk pin found"
}
set post_bypass_limit [expr {$post_bypass_earliest + $post_bypass_budget}]
puts [format "post_bypass: %d sinks of clk at the top, %.1f to %.1f ps at SS; earliest through the hierarchy %.1f ps, limit %.1f ps" \
    [dict size $post_bypass_arrival] $post_bypass_top_earliest $post_bypass_latest $post_bypass_earliest $post_bypass_limit]
foreach entry $post_bypass_partitions {
    lassign $entry name early late
    if {$late > $post_bypass_limit} {
        error [format "post_bypass: partition %s's latest sink at %.1f ps lies over the limit %.1f ps" $name $late $post_bypass_limit]
    }
}

# The clock path of a sink, from its own driver back to the root.
proc post_bypass_path {inst} {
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

# The input loads of a cell's output net.
proc post_bypass_loads {cell} {
    set loads {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Sinks behind a cell, through buffers and clock gates.
proc post_bypass_sinks_behind {cell} {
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
                if {[dict exists $::post_bypass_divided $load]} {
                    return {}
                } elseif {[dict exists $::post_bypass_arrival $load]} {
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

set post_bypass_removed {}
set post_bypass_done [dict create]
foreach inst [lsort -command {apply {{a b} {
        expr {[dict get $::post_bypass_arrival $b] > [dict get $::post_bypass_arrival $a] ? 1 : -1}}}} \
        [dict keys $post_bypass_arrival]] {
    set arrival [dict get $post_bypass_arrival $inst]
    if {$arrival <= $post_bypass_limit} {
        break
    }
    if {[dict exists $post_bypass_done [$inst getName]]} {
        continue
    }
    set chosen ""
    foreach cell [post_bypass_path $inst] {
        if {![string match BUF* [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} {
            continue
        }
        set input_net [[$cell findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [post_bypass_loads $cell]
        set buffers 1
        foreach load $loads {
            if {![string match BUF* [[$load getMaster] getName]]} {
                set buffers 0
            }
        }
        if {!$buffers || ![llength $loads]} {
            continue
        }
        set behind [post_bypass_sinks_behind $cell]
        if {![llength $behind]} {
            continue
        }
        set early 1e9
        set late 0.0
        foreach sink $behind {
            set early [expr {min($early, [dict get $post_bypass_arrival $sink])}]
            set late [expr {max($late, [dict get $post_bypass_arrival $sink])}]
        }
        set delay [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise]
                         - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
        if {$early - $delay < $post_bypass_earliest + $post_bypass_floor} {
            continue
        }
        if {$late - $post_bypass_yield * $delay > $post_bypass_limit} {
            continue
        }
        set chosen $cell
        break
    }
    if {$chosen eq ""} {
        error [format "post_bypass: %s at %.1f ps is over the limit, with no buffer on its path to take out" \
            [$inst getName] $arrival]
    }
    foreach sink $behind {
        dict set post_bypass_done [$sink getName] 1
    }
    puts [format "post_bypass: %s (%s) out, %.1f ps of its own, %d buffers moved to its input net, %d sinks behind it from %.1f to %.1f ps" \
        [$chosen getName] [[$chosen getMaster] getName] $delay [llength $loads] [llength $behind] $early $late]
    set input_net [[$chosen findITerm A] getNet]
    foreach iterm [[[$chosen findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $chosen} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    lappend post_bypass_removed [$chosen getName]
    odb::dbInst_destroy $chosen
}
puts "post_bypass: [llength $post_bypass_removed] buffers taken out: [join $post_bypass_removed {, }]"
