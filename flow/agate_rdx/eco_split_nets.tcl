# ----------------------------------------------------------------------------
# eco_split_nets.tcl : a buffer at the bend of each last slow two-leg net
# ----------------------------------------------------------------------------

# After the thirteenth round (run t15) sign-off read one pin over 150 ps at
# SS: u_col_asm/_11519_/A at 180.8 ps, an INVx4 in the east column at
# (230.8, 204.1) um driven by u_col_asm/place11129 in the spine at (171.2,
# 152.8) um. The round had sized that driver from BUFx3 to BUFx5 on the
# twelfth round's extraction (144.7 to 109.8 ps there), and its route then
# ran about 60 um east along the spine, mostly on M2 with many jogs, before
# turning north for 51 um: a larger driver does not help a wire of that
# resistance, so the wire is cut.
#
# Each signal net whose worst load reads over split_select at SS in the
# extraction gets a buffer at the bend of an L from its driver to that load,
# on whichever of the two bends lies outside every block (the partitions and
# SRAMs), when the loads' setup slack leaves split_room for it. The loads
# farther from the driver than the bend go behind the buffer; nearer loads
# stay on the driver. A net with no free bend, or no room, is listed and
# left to the stage's repair_design.

set split_block  [ord::get_db_block]
set split_select 140.0
set split_cell   BUFx6f_ASAP7_75t_L
set split_room   20.0
set split_dbu    [$split_block getDbUnitsPerMicron]

proc split_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc split_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::split_dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::split_dbu}]]
}

proc split_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A point is free when it lies at least 3 um outside every block.
proc split_free {x y} {
    foreach inst [$::split_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] / $::split_dbu - 3 && $x < [$box xMax] / $::split_dbu + 3
            && $y > [$box yMin] / $::split_dbu - 3 && $y < [$box yMax] / $::split_dbu + 3} {
            return 0
        }
    }
    return 1
}

set split_nets {}
foreach net [$split_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [split_loads $net] {
        set slew [get_property [split_pin $iterm] slew_max]
        if {[string is double -strict $slew] && $slew > $split_select} {
            lappend split_nets $net
            break
        }
    }
}
puts "split: [llength $split_nets] signal nets with a load over $split_select ps at SS"

set split_count 0
set split_done 0
set split_left {}
foreach net $split_nets {
    set driver [$net getFirstOutput]
    lassign [split_centre $driver] dx dy
    set worst ""
    set worst_slew 0
    set slack ""
    foreach iterm [split_loads $net] {
        set pin [split_pin $iterm]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst $iterm
            set worst_slew $slew
        }
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    lassign [split_centre $worst] lx ly
    set bend ""
    foreach point [list [list $lx $dy] [list $dx $ly]] {
        if {[split_free {*}$point]} {
            set bend $point
            break
        }
    }
    if {$bend eq "" || ($slack ne "" && $slack < $split_room)} {
        lappend split_left [format "%s (%.1f ps, setup slack %s ps, bend %s)" [$net getName] $worst_slew \
            $slack [expr {$bend eq "" ? "inside a block" : "free"}]]
        continue
    }
    lassign $bend bx by
    set reach [expr {abs($bx - $dx) + abs($by - $dy)}]
    set far {}
    foreach iterm [split_loads $net] {
        lassign [split_centre $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far [split_pin $iterm]
        }
    }
    incr split_count
    while {[$split_block findInst eco_split_$split_count] ne "NULL" || [$split_block findNet eco_split_net_$split_count] ne "NULL"} {
        incr split_count
    }
    insert_buffer -buffer_cell $split_cell -net [$net getName] -load_pins $far -location $bend \
        -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
    incr split_done
    puts [format "split: %s (driver %s at %.1f, %.1f) gets eco_split_%d at (%.1f, %.1f) for %d of %d loads, worst %.1f ps" \
        [$net getName] [[$driver getInst] getName] $dx $dy $split_count $bx $by [llength $far] \
        [llength [split_loads $net]] $worst_slew]
}
puts "split: $split_done nets cut at their bend, [llength $split_left] left"
foreach entry $split_left {
    puts "split: left to repair_design: $entry"
}
