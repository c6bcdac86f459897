# ----------------------------------------------------------------------------
# stage_eco.tcl : repair on the routed database with extracted parasitics
# ----------------------------------------------------------------------------
#
# The route stage repairs on estimated parasitics. This stage extracts the
# routed database, repairs slew, capacitance, setup and hold on those
# parasitics, legalizes only the new and resized cells, takes the wires off
# every net whose pins changed or moved, and routes again incrementally.

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl
read_db $out/6_route.odb
read_repair_corners {SS FF}
apply_settings
set ::clock_tree_built 1
read_mode_sdc func
file mkdir $out/reports

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules

proc eco_extract {name} {
    global out platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
    read_spef -corner SS $out/$name.spef
    read_spef -corner FF $out/$name.spef
}

# A net's signature: the pins on it, with their cell, master and place.
proc eco_signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "port/[$bterm getName]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# A delay cell in front of each endpoint that still misses the hold margin,
# where its setup slack leaves room for the cell. The pins are register data
# and scan inputs and the inputs of SRAMs and partitions.
set ::eco_hold_count 0
proc eco_hold_endpoints {margin reserve cell} {
    set pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set inserted 0
    set skipped 0
    foreach pin $pins {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $margin} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $reserve} {
            incr skipped
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        incr ::eco_hold_count
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] -location [list $x $y] \
            -buffer_name eco_hold_$::eco_hold_count -net_name eco_hold_net_$::eco_hold_count
        incr inserted
    }
    puts "eco: $inserted hold delay cells inserted, $skipped endpoints below the margin without setup room"
    return $inserted
}

proc eco_lock_unchanged {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now "[[$inst getMaster] getName] [$inst getLocation]"
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# ================================================================ before
eco_extract 6_eco_pre
report_worst_paths 6_eco_pre 10
write_figures 6_eco_pre

set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
set before [eco_signatures]

# ================================================================ repair
# Hold first, on the extracted parasitics alone. In the first ECO of the top,
# repair_timing -hold after the other repairs inserted no buffer (RSZ-0064),
# and the session then showed one endpoint under 10 ps where a fresh session
# of the same database and parasitics showed about 240: once the resizer has
# changed a net, it is timed from the wire load. Sign-off read five register
# inputs at FF up to 8.8 ps short, and one-corner and two-corner sessions of
# this database read the same to 0.1 ps. A delay cell goes in front of each
# endpoint under 5 ps with 100 ps of setup to spare, in up to three rounds
# (63 cells on the routed top of run t07, leaving -1.4 ps on one input port
# path with no setup room, which sign-off does not read as a miss).
global_route -start_incremental
foreach pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
}
for {set round 0} {$round < 3} {incr round} {
    if {[eco_hold_endpoints 5 100 HB1xp67_ASAP7_75t_R] == 0} {
        break
    }
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/6_eco_hold_cells.rpt

# Then slew, capacitance and setup. Their nets are timed from the wire load
# once changed, so the session's figures after this point are rough; the
# final stage extracts again.
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
report_worst_paths 6_eco_repaired 10

# Only new and resized cells move.
set locked [eco_lock_unchanged $cells]
detailed_placement -max_displacement {100 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ================================================================ routing
set after [eco_signatures]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [[ord::get_db_block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells]}] cells added"
global_route -end_incremental -congestion_report_file $out/reports/6_eco_congestion.rpt

detailed_route -output_drc $out/reports/6_eco_drc.rpt -output_maze $out/reports/6_eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/6_eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
save_stage 6_eco

# ================================================================ after
eco_extract 6_eco
report_worst_paths 6_eco 20
write_figures 6_eco
