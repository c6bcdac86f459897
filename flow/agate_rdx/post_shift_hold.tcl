# ----------------------------------------------------------------------------
# post_shift_hold.tcl : fourth and eighth routed stages, hold in every mode and corner
# ----------------------------------------------------------------------------

# The routed stages repair hold in func at FF alone. In shift mode the
# register port's inputs are timed against the mean arrival of clk, and the
# clk_reg registers that take them sit about 110 ps behind it, so sign-off
# of run t22 read 65 endpoints short in shift (s_axil_wdata[22] into
# u_regs/write_data_q[22], -87.6 ps at SS, -67.6 TT, -58.2 FF). Six
# sessions before this one time the input in func and shift at SS, TT and
# FF, one a session (stage_eco_b.tcl, ECO_PHASE=measure), and write every
# endpoint's hold and setup slack to POST_LISTS. Each endpoint below zero
# in any of them gets delay cells in front of it, enough at each corner to
# reach post_hold_margin, as long as func setup at SS keeps
# post_setup_reserve. The margin covers the 4.6 ps by which sign-off read
# that path worse than the measure session (its reference arrival lies
# earlier). The stage then repairs slew on the extraction.

set post_lists         $::env(POST_LISTS)
set post_hold_margin   10.0
set post_setup_reserve 20.0

# Delay cells and their delays at a light load: FF, TT, SS (ps). TT is
# taken halfway between the two.
set post_hold_cells {
    HB4xp67_ASAP7_75t_R 33 54 75
    HB3xp67_ASAP7_75t_R 25 40 55
    HB2xp67_ASAP7_75t_R 18 29 40
    HB1xp67_ASAP7_75t_R 12 18 25
}

# The lowest hold and setup slack of each endpoint over both modes, a
# corner at a time.
set post_hold [dict create]
set post_setup [dict create]
set post_port [dict create]
foreach corner_name {SS TT FF} {
    foreach mode_name {func shift} {
        set file $post_lists/${mode_name}_$corner_name.endpoints
        if {![file isfile $file]} {
            error "post: list $file is missing"
        }
        set handle [open $file]
        set lines 0
        while {[gets $handle line] >= 0} {
            if {[llength $line] < 4} {
                error "post: unparsed line in $file: $line"
            }
            lassign $line pin hold setup start
            incr lines
            if {$start eq "port"} {
                dict set post_port $pin 1
            }
            if {[string is double -strict $hold]} {
                set key [list $pin $corner_name]
                if {![dict exists $post_hold $key] || $hold < [dict get $post_hold $key]} {
                    dict set post_hold $key $hold
                }
            }
            if {$mode_name eq "func" && $corner_name eq "SS" && [string is double -strict $setup]} {
                dict set post_setup $pin $setup
            }
        }
        close $handle
        if {$lines == 0} {
            error "post: $file lists no endpoint"
        }
    }
}

# Endpoints below zero anywhere, and endpoints whose worst hold path starts
# at an input port below the margin anywhere, with what each corner lacks
# of the margin. A port's budget counts from the mean clock arrival, which
# sign-off reads on its own extraction: on run t23's layout at ccc085a
# sign-off read 96 s_fill inputs up to 4.3 ps short of hold at FF that no
# measure session had read below zero.
set post_need [dict create]
dict for {key hold} $post_hold {
    lassign $key pin corner_name
    if {$hold < 0 || ([dict exists $post_port $pin] && $hold < $post_hold_margin)} {
        dict set post_need $pin 1
    }
}
set post_inserted 0
set post_left {}
# New cells are named as the other stages name theirs, so that the
# hold-cell count finds them, from a number no other stage reaches.
set post_count 900000
set post_block [ord::get_db_block]
set post_dbu [$post_block getDbUnitsPerMicron]
foreach unset_pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$unset_pattern]
}
foreach pin_name [lsort [dict keys $post_need]] {
    set short {}
    foreach corner_name {SS TT FF} {
        set key [list $pin_name $corner_name]
        set hold [expr {[dict exists $post_hold $key] ? [dict get $post_hold $key] : 1e6}]
        lappend short [expr {max(0.0, $post_hold_margin - $hold)}]
    }
    lassign $short need_ss need_tt need_ff
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        lappend post_left "$pin_name (no register or block pin)"
        continue
    }
    set setup [expr {[dict exists $post_setup $pin_name] ? [dict get $post_setup $pin_name] : 1e6}]

    # Cells in turn, largest first, until every corner is covered.
    set chain {}
    set got {0.0 0.0 0.0}
    while {[lindex $got 0] < $need_ff || [lindex $got 1] < $need_tt || [lindex $got 2] < $need_ss} {
        set chosen ""
        foreach {cell fast typical slow} $post_hold_cells {
            set after [list [expr {[lindex $got 0] + $fast}] [expr {[lindex $got 1] + $typical}] \
                           [expr {[lindex $got 2] + $slow}]]
            if {$setup - [lindex $after 2] < $post_setup_reserve} {
                continue
            }
            # the smallest cell that finishes the job, else the largest
            if {[lindex $after 0] >= $need_ff && [lindex $after 1] >= $need_tt && [lindex $after 2] >= $need_ss} {
                set chosen $cell
                set chosen_after $after
                continue
            }
            if {$chosen eq ""} {
                set chosen $cell
                set chosen_after $after
            }
            break
        }
        if {$chosen eq ""} {
            break
        }
        lappend chain $chosen
        set got $chosen_after
    }
    if {[lindex $got 0] < $need_ff || [lindex $got 1] < $need_tt || [lindex $got 2] < $need_ss} {
        lappend post_left [format "%s (short %.1f/%.1f/%.1f ps at SS/TT/FF, setup %.1f ps)" \
            $pin_name $need_ss $need_tt $need_ff $setup]
        continue
    }
    foreach cell $chain {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $post_dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $post_dbu}]
        incr post_count
        while {[$post_block findInst eco_hold_$post_count] ne "NULL"
               || [$post_block findNet eco_hold_net_$post_count] ne "NULL"} {
            incr post_count
        }
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
            -location [list $x $y] -buffer_name eco_hold_$post_count -net_name eco_hold_net_$post_count
        incr post_inserted
    }
    puts [format "post: hold %s short %.1f/%.1f/%.1f ps at SS/TT/FF, setup %.1f ps, %s" \
        $pin_name $need_ss $need_tt $need_ff $setup [join $chain " + "]]
}
puts "post: [dict size $post_need] endpoints below zero, $post_inserted delay cells inserted, [llength $post_left] left"
foreach entry $post_left {
    puts "post: hold left: $entry"
}
if {[llength $post_left]} {
    error "post: [llength $post_left] endpoints left short of hold"
}
