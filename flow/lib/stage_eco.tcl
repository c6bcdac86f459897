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
global_route -start_incremental
repair_design
foreach pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
}
repair_timing -setup -hold -setup_margin $clock_setup_margin -hold_margin $clock_hold_margin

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
