# ----------------------------------------------------------------------------
# eco_clock_channel.tcl : clock chains that cross a partition fed again
# ----------------------------------------------------------------------------

# The third and fourth rounds drew their clock chains as straight lines from
# a repeater to its slow loads. Where such a line crosses a partition, no
# row lies under it, and the legalizer moved the chain's buffers to either
# end: in round 4, u_col_asm's gated branch behind the gate in the spine
# reached two leaf buffers in the channel west of the south-east partition
# (22 write_data flops) from the east column, through 109 um of wire over
# the partition and six buffers in all, and those flops became the latest
# sinks of the top (705.1 ps at SS, skew 265.2 ps; make clock-report).
#
# Each tree net whose single buffer load lies more than 80 um away, on a
# line that crosses a partition, is undone here:
# 1. the buffers that fed only that load, up to the first one with other
#    loads, are taken out;
# 2. the buffers behind the load that only pass the clock on, within 15 um,
#    are taken out, so that the load drives its leaf buffers itself;
# 3. the load is fed again from the first buffer of its gated branch, the
#    one beside the clock gate, through a chain of BUFx12f along the spine
#    and down the channel, one every $clock_buffer_distance um, legalized
#    at once with every other cell held.
# The chain's nets are timed without wire until they are routed, so a
# round without steps repairs hold after this one.

source flow/agate_rdx/clock.tcl

set channel_block [ord::get_db_block]
set channel_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_reach 80.0
set channel_near  15.0

proc channel_xy {inst} {
    global channel_dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $channel_dbu}] [expr {double($y) / $channel_dbu}]]
}

proc channel_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc channel_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Whether the segment between two points passes over a partition.
proc channel_crosses {x0 y0 x1 y1} {
    global blocks channel_dbu
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} {
            continue
        }
        set box [$inst getBBox]
        set bx0 [expr {double([$box xMin]) / $channel_dbu}]
        set by0 [expr {double([$box yMin]) / $channel_dbu}]
        set bx1 [expr {double([$box xMax]) / $channel_dbu}]
        set by1 [expr {double([$box yMax]) / $channel_dbu}]
        for {set step 1} {$step < 20} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                return 1
            }
        }
    }
    return 0
}

# A buffer taken out: its loads move to its input net, or nowhere.
proc channel_remove {inst {keep_loads 1}} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [channel_output $inst]
    if {$output_net ne "NULL"} {
        foreach iterm [channel_loads $output_net] {
            $iterm disconnect
            if {$keep_loads} {
                $iterm connect $input_net
            }
        }
    }
    odb::dbInst_destroy $inst
}

set crossings {}
foreach net [$channel_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set loads [channel_loads $net]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
        continue
    }
    lassign [channel_xy $driver] x0 y0
    lassign [channel_xy $root] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $channel_reach && [channel_crosses $x0 $y0 $x1 $y1]} {
        lappend crossings [list $driver $root]
    }
}
puts "channel: [llength $crossings] tree nets cross a partition over more than $channel_reach um"

set channel_added 0
set channel_removed 0
foreach crossing $crossings {
    lassign $crossing driver root
    set root_name [$root getName]

    # The gated branch's first buffer, beside its gate.
    set source "NULL"
    set inst $driver
    for {set depth 0} {$depth < 32} {incr depth} {
        set feed [[$inst findITerm A] getNet]
        if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL"} {
            break
        }
        set upstream [[$feed getFirstOutput] getInst]
        if {[string match ICG* [[$upstream getMaster] getName]]} {
            set source [channel_output $inst]
            break
        }
        set inst $upstream
    }
    if {$source eq "NULL"} {
        puts "channel: $root_name left as it is, no clock gate found above it"
        continue
    }

    # 1. The buffers that fed only the root.
    set inst $driver
    while {[string match BUF* [[$inst getMaster] getName]] && [llength [channel_loads [channel_output $inst]]] <= 1} {
        set feed [[$inst findITerm A] getNet]
        set upstream [[$feed getFirstOutput] getInst]
        puts "channel: [$inst getName] taken out, it fed $root_name alone"
        channel_remove $inst 0
        incr channel_removed
        if {[llength [channel_loads $feed]] != 0 || ![string match BUF* [[$upstream getMaster] getName]]
            || [$feed getNonDefaultRule] ne "NULL"} {
            break
        }
        set inst $upstream
    }
    if {[[$root findITerm A] getNet] ne "NULL"} {
        [$root findITerm A] disconnect
    }

    # 2. Buffers behind the root that only pass the clock on.
    lassign [channel_xy $root] rx ry
    while {1} {
        set loads [channel_loads [channel_output $root]]
        if {[llength $loads] != 1} {
            break
        }
        set next [[lindex $loads 0] getInst]
        if {![string match BUF* [[$next getMaster] getName]]} {
            break
        }
        set beyond [channel_loads [channel_output $next]]
        set buffers_only 1
        foreach iterm $beyond {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffers_only 0
            }
        }
        lassign [channel_xy $next] nx ny
        if {!$buffers_only || abs($nx - $rx) + abs($ny - $ry) > $channel_near} {
            break
        }
        puts "channel: [$next getName] taken out behind $root_name"
        channel_remove $next 1
        incr channel_removed
    }

    # 3. A chain from the branch's first buffer along the spine and down the
    #    channel, corner at the root's x and the source's y.
    lassign [channel_xy [[$source getFirstOutput] getInst]] sx sy
    [$root findITerm A] connect $source
    set first [expr {abs($rx - $sx)}]
    set length [expr {$first + abs($ry - $sy)}]
    set stages [expr {max(0, int(ceil($length / $clock_buffer_distance)) - 1)}]
    set feed [$source getName]
    set pin [get_pins $root_name/A]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / ($stages + 1.0)}]
        if {$along <= $first} {
            set x [expr {$sx + ($rx > $sx ? $along : -$along)}]
            set y $sy
        } else {
            set x $rx
            set y [expr {$sy + ($ry > $sy ? 1 : -1) * ($along - $first)}]
        }
        insert_buffer -buffer_cell $clock_tile_buffer -net $feed -load_pins [list $pin] -location [list $x $y] \
            -buffer_name clk_channel_${channel_added} -net_name clknet_channel_${channel_added}
        set feed [[[$root findITerm A] getNet] getName]
        incr channel_added
    }
    puts [format "channel: %s fed from %s through %d BUFx12f over %.1f um" $root_name [$source getName] $stages $length]
}

set channel_held {}
foreach inst [$channel_block getInsts] {
    if {![string match clk_channel_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend channel_held $inst
    }
}
detailed_placement -max_displacement {100 100}
foreach inst $channel_held {
    $inst setPlacementStatus PLACED
}
foreach inst [$channel_block getInsts] {
    if {[string match clk_channel_* [$inst getName]]} {
        puts [format "channel: %s at (%.1f, %.1f)" [$inst getName] {*}[channel_xy $inst]]
    }
}
puts "channel: $channel_added buffers put in, $channel_removed taken out"
