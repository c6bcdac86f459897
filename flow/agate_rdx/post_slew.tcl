# ----------------------------------------------------------------------------
# post_slew.tcl : fifth routed stage, the slew misses left on the extraction
# ----------------------------------------------------------------------------

# Sourced by stage_eco.tcl (ECO_STEPS) in a session at SS on the fourth
# stage's extraction, before the stage's repair_design. repair_design
# times a net that it changes from the platform's wire estimate, which
# reads a long wire as lighter than extraction does: in run t22 the fourth
# stage put a BUFx2 next to the BUFx12f that drove a 114 um scan-input net
# to u_router, and the BUFx2 then drove the whole wire, 224.8 ps at its far
# end at SS against the 150 ps limit. Five scan_out port nets, 54 um from
# BUFx2 and BUFx3 output buffers to their pins with the SDC's 10 fF load,
# read 151 to 153 ps.
#
# Each net with a pin over the limit is mended here, from the extraction:
# a net whose driver lies more than post_slew_split from its one load gets
# a repeater halfway between them (the stage's legalization moves it off a
# partition into the nearest channel), and a buffer or inverter driving it is sized up
# to post_slew_long; any other net's buffer or inverter driver is sized up
# to post_slew_short. The flavour of the driver is kept. A net driven by a
# delay cell of the hold passes gets a buffer of post_slew_short beside the
# delay cell, which drives its loads. A net with any other driver stops the
# stage, since it needs a mend of its own.

set post_slew_split 80.0
set post_slew_long  BUFx12f
set post_slew_short BUFx6f
set post_slew_repeater BUFx12f_ASAP7_75t_L

# The violators, read from the report that sign-off's check reads the same
# way (one line a pin: name, limit, slew, slack, "(VIOLATED)").
with_output_to_variable post_slew_report {
    report_check_types -max_slew -violators -digits 2
}
set post_slew_pins [dict create]
foreach line [split $post_slew_report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line \
             -> pin limit slew slack]} {
        dict set post_slew_pins $pin [list $limit $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
        error "post_slew: unparsed line: $line"
    }
}
puts "post_slew: [dict size $post_slew_pins] pins over the slew limit at SS on the extraction"

set post_slew_block [ord::get_db_block]
set post_slew_dbu [$post_slew_block getDbUnitsPerMicron]

proc post_slew_centre {box} {
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::post_slew_dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::post_slew_dbu}]]
}

# The net of each pin, once.
set post_slew_nets [dict create]
dict for {pin figures} $post_slew_pins {
    # The report gives names as the timer writes them; the database escapes
    # the brackets of a register's name, so an instance pin is found through
    # the timer.
    set bterm [$post_slew_block findBTerm $pin]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set sta_pin [get_pins -quiet $pin]
        if {[llength $sta_pin] != 1} {
            error "post_slew: pin $pin is not in the database"
        }
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
    }
    if {$net eq "NULL"} {
        error "post_slew: pin $pin is on no net"
    }
    dict lappend post_slew_nets [$net getName] "$pin [lindex $figures 1] ps"
}

set post_slew_count 0
foreach net_name [lsort [dict keys $post_slew_nets]] {
    set net [$post_slew_block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [post_slew_centre [$iterm getBBox]] $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list [$bterm getName] [post_slew_centre [$bterm getBBox]] $bterm]
    }
    if {$driver eq ""} {
        error "post_slew: net $net_name has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [post_slew_centre [$driver getBBox]] dx dy

    # A delay cell of the hold passes keeps its size, which sets its delay:
    # a buffer beside it takes over the net's loads.
    if {[regexp {^HB[0-9]+xp67_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        if {[llength [$net getBTerms]] > 0} {
            error "post_slew: net $net_name, driven by the delay cell [$inst getName], reaches a port"
        }
        set buffer_master ${post_slew_short}_ASAP7_75t_$flavour
        if {[get_lib_cells -quiet */$buffer_master] eq ""} {
            error "post_slew: no cell $buffer_master in the session's libraries"
        }
        incr post_slew_count
        while {[$post_slew_block findInst post_slew_$post_slew_count] ne "NULL"
               || [$post_slew_block findNet post_slew_net_$post_slew_count] ne "NULL"} {
            incr post_slew_count
        }
        insert_buffer -buffer_cell $buffer_master -net $net_name \
            -load_pins [lmap load $loads { get_pins [lindex $load 0] }] -location [list $dx $dy] \
            -buffer_name post_slew_$post_slew_count -net_name post_slew_net_$post_slew_count
        puts [format "post_slew: net %s, %s, driver %s %s, %.1f um to its farthest of %d loads: %s beside it" \
            $net_name [join [dict get $post_slew_nets $net_name] ", "] [$inst getName] $master \
            [tcl::mathfunc::max 0.0 {*}[lmap load $loads { lassign [lindex $load 1] lx ly; expr {abs($lx - $dx) + abs($ly - $dy)} }]] \
            [llength $loads] $buffer_master]
        continue
    }
    if {![regexp {^(BUF|INV)x[0-9]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> kind flavour]} {
        error "post_slew: net $net_name is driven by $master ([$inst getName]), no buffer, inverter or delay cell"
    }
    set far 0.0
    set far_load ""
    foreach load $loads {
        lassign [lindex $load 1] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $far} {
            set far $distance
            set far_load $load
        }
    }

    set what {}
    if {$far > $post_slew_split && [llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        lassign [lindex $far_load 1] lx ly
        set x [expr {($lx + $dx) / 2}]
        set y [expr {($ly + $dy) / 2}]
        incr post_slew_count
        while {[$post_slew_block findInst post_slew_$post_slew_count] ne "NULL"
               || [$post_slew_block findNet post_slew_net_$post_slew_count] ne "NULL"} {
            incr post_slew_count
        }
        insert_buffer -buffer_cell $post_slew_repeater -net $net_name \
            -load_pins [list [get_pins [lindex $far_load 0]]] -location [list $x $y] \
            -buffer_name post_slew_$post_slew_count -net_name post_slew_net_$post_slew_count
        # insert_buffer appends a number to the names that it is given.
        set repeater ""
        foreach iterm [[[lindex $far_load 2] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set repeater [[$iterm getInst] getName]
            }
        }
        lappend what [format "%s %s asked at (%.1f, %.1f)" $repeater $post_slew_repeater $x $y]
        set size $post_slew_long
    } elseif {$far > $post_slew_split} {
        error "post_slew: net $net_name runs [format %.1f $far] um to [llength $loads] loads, no single-load wire to split"
    } else {
        set size $post_slew_short
    }
    if {$kind eq "INV"} {
        regsub {^BUF} $size INV size
        regsub {f$} $size "" size
    }
    set new_master ${size}_ASAP7_75t_$flavour
    if {[get_lib_cells -quiet */$new_master] eq ""} {
        error "post_slew: no cell $new_master in the session's libraries"
    }
    regexp {x([0-9]+)} $master -> drive_now
    regexp {x([0-9]+)} $new_master -> drive_new
    if {$drive_new > $drive_now} {
        replace_cell [$inst getName] $new_master
        lappend what "[$inst getName] $master to $new_master"
    }
    puts [format "post_slew: net %s, %s, driver %s %s, %.1f um to its farthest load: %s" \
        $net_name [join [dict get $post_slew_nets $net_name] ", "] [$inst getName] $master $far \
        [expr {[llength $what] ? [join $what "; "] : "driver kept"}]]
}
