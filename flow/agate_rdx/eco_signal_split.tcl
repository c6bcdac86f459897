# ----------------------------------------------------------------------------
# eco_signal_split.tcl : long signal nets cut by buffers along their way
# ----------------------------------------------------------------------------

# In the third round, sizing took most slow nets under 120 ps, but 68 stayed
# over 150 ps at SS as BUFx24: their slew is the routed wire's own
# (u_col_asm/wire29092 drives 213 um of wire to one load 109 um away, 595
# ps at the load as a BUFx2 and 454 ps as a BUFx24). A wire's own slew grows
# with the square of its length, so the loads still over the aim get
# ceil(sqrt(slew / 100 ps)) - 1 buffers on the way from the driver to their
# centre, evenly spaced, which cuts the wire into pieces of about 100 ps
# each. Loads are grouped as the clock step groups them, at most 60 um
# across. The new nets are timed without wire until they are routed.

set signal_split_block [ord::get_db_block]
set signal_split_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_split_aim   140.0
set signal_split_piece 100.0
set signal_split_cell  BUFx6f_ASAP7_75t_L
sta::worst_slack_cmd max

# Loads, as {pin x y slew}, halved along their wider side until each group
# spans at most 60 um.
proc signal_split_groups {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= 60.0} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [signal_split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                   [signal_split_groups [lrange $sorted $half end]]]
}

set signal_split_nets {}
foreach net [$signal_split_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $signal_split_aim} {
            lassign [$iterm getAvgXY] found x y
            lappend slow [list $pin [expr {double($x) / $signal_split_dbu}] [expr {double($y) / $signal_split_dbu}] $slew]
        }
    }
    if {[llength $slow]} {
        lappend signal_split_nets [list $net $slow]
    }
}
puts "signal split: [llength $signal_split_nets] nets with loads over $signal_split_aim ps at SS"

set signal_split_count 0
set signal_split_buffers 0
foreach entry $signal_split_nets {
    lassign $entry net slow
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $signal_split_dbu}]
    set driver_y [expr {double($driver_y) / $signal_split_dbu}]
    foreach group [signal_split_groups $slow] {
        set sum_x 0.0
        set sum_y 0.0
        set worst 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
            set worst [expr {max($worst, [lindex $load 3])}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set pieces [expr {max(2, int(ceil(sqrt($worst / $signal_split_piece))))}]
        set pins [lmap load $group {lindex $load 0}]
        set feed [$net getName]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set x [expr {$driver_x + ($centre_x - $driver_x) * $piece / double($pieces)}]
            set y [expr {$driver_y + ($centre_y - $driver_y) * $piece / double($pieces)}]
            insert_buffer -buffer_cell $signal_split_cell -net $feed -load_pins $pins -location [list $x $y] \
                -buffer_name split_${signal_split_count}_$piece -net_name split_net_${signal_split_count}_$piece
            set feed [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
            incr signal_split_buffers
        }
        puts [format "signal split: %s, %d loads at %.1f ps, %d buffers towards (%.1f, %.1f)" [$net getName] \
            [llength $group] $worst [expr {$pieces - 1}] $centre_x $centre_y]
        incr signal_split_count
    }
}
puts "signal split: $signal_split_buffers buffers on $signal_split_count groups of loads"
