# ----------------------------------------------------------------------------
# eco_hold_downsize.tcl : hold cells that the extraction shows too large
# ----------------------------------------------------------------------------

# The route stage's hold repair, on placement parasitics and stopped at the
# resizer's buffer limit, chooses mostly HB4xp67 (0.102 um2 each, against
# 0.058 um2 for HB1xp67), and left 12.96% of the standard-cell area in hold
# cells in run t20 (limit 10%). A hold cell takes the smallest HB size whose
# delay still leaves the hold slack behind it at the margin. The smaller
# cell's delay is estimated from the cell's own delay on the extraction,
# scaled by the sizes' delays at a light load at FF (12, 18, 25 and 33 ps);
# only one cell of a chain changes in each pass, and the stage's hold repair
# that follows covers any path that then falls short. A resized cell keeps
# its nets' extracted wires, so the slack read for the next pass is the
# extraction's. Paths at partition pins keep the stage's gap.

set downsize_margin [expr {$eco_hold_margin + 5.0}]
set downsize_gap    [expr {[info exists eco_hold_gap] ? $eco_hold_gap : 0}]
set downsize_passes 2
set downsize_delay  {1 12.0 2 18.0 3 25.0 4 33.0}
set downsize_total  0
set downsize_saved  0.0

proc downsize_area {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    return [get_property $cell area]
}

sta::worst_slack_cmd min
for {set pass 0} {$pass < $downsize_passes} {incr pass} {
    set changes {}
    set skip [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {(^|/)(eco_)?hold_?\d+$} $name] || [dict exists $skip $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^HB([2-4])xp67_(ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
            continue
        }
        set slack [get_property [get_pins $name/Y] slack_min]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise]
                         - [get_property [get_pins $name/A] arrival_min_rise]}]
        set chosen ""
        for {set smaller 1} {$smaller < $size} {incr smaller} {
            set estimate [expr {$delay * [dict get $downsize_delay $smaller] / [dict get $downsize_delay $size]}]
            if {$slack - ($delay - $estimate) >= $downsize_margin} {
                set chosen "HB${smaller}xp67_$suffix"
                break
            }
        }
        if {$chosen eq ""} {
            continue
        }
        if {$downsize_gap > 0 && $slack - ($delay - $estimate) < $downsize_margin + $downsize_gap
            && [eco_through_partition [get_pins $name/Y]]} {
            continue
        }
        lappend changes [list $name $chosen]

        # The cells next to it on a chain wait for the next pass.
        foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                dict set skip [[$iterm getInst] getName] 1
            }
        }
    }
    foreach change $changes {
        lassign $change name chosen
        set cell [get_cells $name]
        set before [get_property $cell ref_name]
        replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
        set downsize_saved [expr {$downsize_saved + [downsize_area $before] - [downsize_area $chosen]}]
    }
    incr downsize_total [llength $changes]
    puts "downsize: pass $pass, [llength $changes] hold cells made smaller"
}
puts [format "downsize: %d hold cells made smaller, %.1f um2 saved" $downsize_total $downsize_saved]
