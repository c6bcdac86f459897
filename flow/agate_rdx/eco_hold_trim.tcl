# ----------------------------------------------------------------------------
# eco_hold_trim.tcl : hold cells that the extraction shows are not needed
# ----------------------------------------------------------------------------

# The route stage repairs hold on placement parasitics, with leaf arrivals
# that read 17 ps apart from the extraction's (run t11), so some of its
# delay cells guard paths that are long enough without them. A cell goes
# where its own delay is less than the hold slack behind it, less the
# margin. Only one cell of a chain goes in each round, and the stage's hold
# repair that follows inserts cells wherever a path then falls short.

# Paths at partition pins keep the stage's gap on top of the margin.
set trim_margin [expr {$eco_hold_margin + 5.0}]
set trim_gap    [expr {[info exists eco_hold_gap] ? $eco_hold_gap : 0}]
set trim_rounds 3
set trim_total 0

sta::worst_slack_cmd min
for {set round 0} {$round < $trim_rounds} {incr round} {
    set chosen {}
    set skip {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {(^|/)(eco_)?hold_?\d+$} [$inst getName]] || [dict exists $skip [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
            continue
        }
        set slack [get_property $output slack_min]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        if {$slack - $delay < $trim_margin} {
            continue
        }
        if {$trim_gap > 0 && $slack - $delay < $trim_margin + $trim_gap && [eco_through_partition $output]} {
            continue
        }
        lappend chosen $name

        # cells on the same chain wait for the next round
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            dict set skip [[$iterm getInst] getName] 1
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set skip [[$driver getInst] getName] 1
        }
    }
    puts "hold trim: round $round, [llength $chosen] delay cells removed"
    if {[llength $chosen] == 0} {
        break
    }

    # The loads move to the cell's input net in the database. The resizer's
    # remove_buffers merges the two nets' global routes, which stops with
    # GRT-0703 on routes that came from detailed wires. The emptied output
    # net stays until the ECO stage's incremental route has ended.
    foreach name $chosen {
        set inst [[ord::get_db_block] findInst $name]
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
    incr trim_total [llength $chosen]
}
puts "hold trim: $trim_total delay cells removed, margin $trim_margin ps"
