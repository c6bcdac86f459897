# ----------------------------------------------------------------------------
# eco_resize.tcl : drivers of slow signal nets resized on the extraction
# ----------------------------------------------------------------------------

# Run t12's second round left 270 pins over 150 ps at SS. The worst are
# BUFx2 cells that the first two rounds' repair_design put on long
# column-assembler and scan nets, each driving 36 to 45 fF of routed wire
# (u_col_asm/wire29092 drives 213 um to one load, 300 ps at its output,
# 595 ps at the load). repair_design times the nets that it has changed
# from the wire load until they are routed, so it judged those buffers
# enough. A resized cell keeps its nets and their extracted wires, so this
# step's figures are the extraction's: each driver of a pin over the aim
# takes the smallest equivalent cell of its threshold voltage that brings
# every load of its net under the aim. The aim lies below the 150 ps limit
# by the spread that the run's figures showed between the session and the
# sign-off extraction.
#
# Setup is left to the stage's repair_timing. A repair_timing -setup here,
# with sizing alone, made the stage's repair_design stop with RSZ-0074 (the
# global route of net36 reached one of its two pins); a session with this
# step and without it went through (both read the same database and
# extraction).

set resize_block [ord::get_db_block]
# The global-route stage sets its own aim.
set resize_aim   [expr {[info exists eco_resize_aim] ? $eco_resize_aim : 120.0}]
sta::worst_slack_cmd max

# Larger cells of the same function and threshold voltage, by area: in the
# kit a cell's name is its function, its drive after "x" and its threshold
# voltage. The kit's xp and x1p sizes are not used by the flow.
proc resize_candidates {master} {
    if {![regexp {^([A-Z0-9]+?)x([0-9]*p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> base size vt]} {
        return {}
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set result {}
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} {
            continue
        }
        set cell_area [get_property $lib_cell area]
        if {$cell_area > $area && [lsearch -index 1 $result $name] < 0} {
            lappend result [list $cell_area $name]
        }
    }
    return [lmap entry [lsort -real -index 0 $result] {lindex $entry 1}]
}

proc resize_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set resize_nets {}
foreach net [$resize_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    if {[resize_load_slew $net] > $resize_aim} {
        lappend resize_nets $net
    }
}
puts "resize: [llength $resize_nets] signal nets with a load over $resize_aim ps at SS"

set resized 0
set unmet {}
foreach net $resize_nets {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set before [resize_load_slew $net]
    # Flops and clock gates keep their cells: the scan flops are outside
    # the flow's cell list, and repair_design buffers their outputs.
    if {[[$driver getMaster] isBlock] || [string match SDF* $master] || [string match DFF* $master]
        || [string match ICG* $master]} {
        lappend unmet [format "%s (%s, %.1f ps)" [$net getName] $master $before]
        continue
    }
    set cell [get_cells [$driver getName]]
    set best $master
    set best_slew $before
    foreach candidate [resize_candidates $master] {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set slew [resize_load_slew $net]
        if {$slew < $best_slew} {
            set best $candidate
            set best_slew $slew
        }
        if {$slew <= $resize_aim} {
            break
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
        incr resized
        puts [format "resize: %s %s to %s, load slew %.1f to %.1f ps" [$driver getName] $master $best $before $best_slew]
    }
    if {$best_slew > $resize_aim} {
        lappend unmet [format "%s (%s, %.1f ps)" [$net getName] $best $best_slew]
    }
}
puts "resize: $resized drivers resized, [llength $unmet] nets still over $resize_aim ps"
foreach entry $unmet {
    puts "resize: left to repair_design: $entry"
}
