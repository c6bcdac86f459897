# ----------------------------------------------------------------------------
# stage_eco.tcl : repair on the routed database with extracted parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl

# The top's clock.tcl hangs route-stage steps (a full global route, a
# legalization of every cell, placement parasitics) on read_db,
# global_route and the repair commands. They are taken off, so that this
# stage runs only the commands written below or in the step file.
foreach command [info commands] {
    foreach hook [trace info execution $command] {
        trace remove execution $command {*}$hook
    }
}

# ================================================================ settings
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_from    [eco_setting ECO_FROM 6_route]
set eco_stage   [eco_setting ECO_STAGE 6_eco]
set eco_variant [eco_setting ECO_VARIANT ""]
set eco_steps   [eco_setting ECO_STEPS ""]
set eco_mode    [expr {$eco_variant eq "" ? "func" : "func_$eco_variant"}]
set eco_phase   [eco_setting ECO_PHASE repair]
set eco_hold_margin [eco_setting ECO_HOLD_MARGIN 10]
set eco_hold_gap    [eco_setting ECO_HOLD_GAP 0]
set eco_corners     [eco_setting ECO_CORNERS "SS FF"]
set eco_spef        [eco_setting ECO_SPEF ${eco_stage}_pre]
set eco_repairs     [eco_setting ECO_REPAIRS "hold design setup hold"]
set eco_route_on    [eco_setting ECO_ROUTE 1]
set eco_setup_out   [eco_setting ECO_SETUP_OUT ""]
set eco_setup_in    [eco_setting ECO_SETUP_IN ""]
puts "eco: $eco_phase, $eco_from.odb to $eco_stage.odb, constraints $eco_mode.sdc, corners $eco_corners,\
    repairs $eco_repairs, steps [expr {$eco_steps eq "" ? "none" : $eco_steps}]"
if {$eco_steps ne "" && ![file isfile $eco_steps]} {
    error "eco: step file $eco_steps not found"
}

read_db $out/$eco_from.odb
read_repair_corners $eco_corners
apply_settings
set ::clock_tree_built 1
read_mode_sdc $eco_mode
file mkdir $out/reports

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules

# ================================================================ before
# extract_parasitics rewrites every routed wire of the session's database
# (all 24,674 on the partition). A detailed route after it read the wires
# back as broken, with 3,652 pins not visited, 706,015 markers and a crash
# on a partition with no change at all. The input database is therefore
# extracted in a session of its own (ECO_PHASE=parasitics), and the repair
# session reads that SPEF.
if {$eco_phase eq "parasitics"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${eco_stage}_pre.spef
    foreach eco_corner $eco_corners {
        read_spef -corner $eco_corner $out/${eco_stage}_pre.spef
    }
    report_worst_paths ${eco_stage}_pre 10
    write_figures ${eco_stage}_pre
    exit
}
foreach eco_corner $eco_corners {
    read_spef -corner $eco_corner $out/$eco_spef.spef
}

# A net's signature: the pins on it, with their cell, master and place.
proc eco_signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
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
# and scan inputs and the inputs of SRAMs and partitions. The cell is the
# smallest whose delay at FF covers the shortfall, because a larger cell
# gives more delay per area than a chain of HB1xp67. Delays are at a light
# load, FF and SS, in ps.
set ::eco_hold_count 0
set ::eco_hold_cells {
    HB1xp67_ASAP7_75t_R 12 25
    HB2xp67_ASAP7_75t_R 18 40
    HB3xp67_ASAP7_75t_R 25 55
    HB4xp67_ASAP7_75t_R 33 75
}
proc eco_hold_cell {shortfall setup reserve} {
    set chosen ""
    foreach {cell fast slow} $::eco_hold_cells {
        if {$setup ne "INF" && $setup < $reserve + $slow - 25} {
            break
        }
        set chosen $cell
        if {$fast >= $shortfall} {
            break
        }
    }
    return $chosen
}

proc eco_hold_pins {} {
    set block [ord::get_db_block]
    set pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# A hold session times the fast corner alone, so the setup slack that
# guards its delay cells is read at SS in the session before it and
# passed on in a file, one endpoint a line.
set ::eco_setup_slack [dict create]
if {$eco_setup_in ne ""} {
    set handle [open $eco_setup_in]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 2} {
            error "eco: unparsed line in $eco_setup_in: $line"
        }
        dict set ::eco_setup_slack {*}$line
    }
    close $handle
    puts "eco: setup slack at SS of [dict size $::eco_setup_slack] endpoints from $eco_setup_in"
}

proc eco_setup_slack {pin} {
    if {[dict size $::eco_setup_slack] == 0} {
        return [get_property $pin slack_max]
    }
    set name [get_full_name $pin]
    if {![dict exists $::eco_setup_slack $name]} {
        error "eco: no setup slack at SS for $name"
    }
    return [dict get $::eco_setup_slack $name]
}

# Flat timing reads paths into and out of a partition worse than the
# partition's views do (up to 8.8 ps at FF in release 1.2), so those
# endpoints take the gap on top of the margin.
proc eco_partition_path {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        return 0
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return 0
    }
    set start_iterm [sta::sta_to_db_pin $start]
    return [expr {$start_iterm ne "NULL" && [[[$start_iterm getInst] getMaster] isBlock]}]
}

# Whether the worst hold path through a pin starts or ends at a partition.
proc eco_through_partition {pin} {
    set path [lindex [find_timing_paths -through $pin -path_delay min] 0]
    if {$path eq ""} {
        return 0
    }
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $end]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc eco_hold_endpoints {margin reserve} {
    set block [ord::get_db_block]
    set inserted 0
    set skipped 0
    set gapped 0
    foreach pin [eco_hold_pins] {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $margin + $::eco_hold_gap} {
            continue
        }
        set margin_here $margin
        if {$::eco_hold_gap > 0 && [eco_partition_path $pin]} {
            set margin_here [expr {$margin + $::eco_hold_gap}]
        }
        if {$hold >= $margin_here} {
            continue
        }
        if {$hold >= $margin} {
            incr gapped
        }
        set setup [eco_setup_slack $pin]
        set cell [eco_hold_cell [expr {$margin_here - $hold}] $setup $reserve]
        if {$cell eq ""} {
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

        # A second stepping starts from a database that has cells of this
        # name already.
        incr ::eco_hold_count
        while {[$block findInst eco_hold_$::eco_hold_count] ne "NULL"} {
            incr ::eco_hold_count
        }
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] -location [list $x $y] \
            -buffer_name eco_hold_$::eco_hold_count -net_name eco_hold_net_$::eco_hold_count
        incr inserted

        # The slack read at SS is charged with the new cell's slow delay.
        if {[dict size $::eco_setup_slack] && $setup ne "INF"} {
            set slow [lindex $::eco_hold_cells [expr {[lsearch $::eco_hold_cells $cell] + 2}]]
            dict set ::eco_setup_slack [get_full_name $pin] [expr {$setup - $slow}]
        }
    }
    puts "eco: $inserted hold delay cells inserted ($gapped for the partition gap alone),\
        $skipped endpoints below the margin without setup room"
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

# ================================================================ snapshot
# The step file runs at global level, so the snapshot's names are the
# stage's own. A step's "set before" once made every net of the top read
# as changed.
set eco_cells_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
set eco_nets_before [eco_signatures]

global_route -start_incremental

# ================================================================ steps
# Cells that the step file changes are legalized with the repairs, and their
# nets are routed again.
if {$eco_steps ne ""} {
    puts "eco: steps from $eco_steps"
    source $eco_steps
}

# ================================================================ repair
# Hold first, on the extracted parasitics alone. In the first ECO of the top,
# repair_timing -hold after the other repairs inserted no buffer (RSZ-0064),
# and the session then showed one endpoint under 10 ps where a fresh session
# of the same database and parasitics showed about 240: once the resizer has
# changed a net, it is timed from the wire load. Sign-off read five register
# inputs at FF up to 8.8 ps short, and one-corner and two-corner sessions of
# this database read the same to 0.1 ps. A delay cell goes in front of each
# endpoint under the margin with 100 ps of setup to spare, in up to three
# rounds (63 cells on the routed top of run t07 at 5 ps, leaving -1.4 ps on
# one input port path with no setup room).
proc eco_hold_rounds {margin} {
    for {set round 0} {$round < 3} {incr round} {
        if {[eco_hold_endpoints $margin 100] == 0} {
            break
        }
    }
}

foreach pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
}

# Slew, capacitance and setup come between the two hold passes by default.
# Their nets are timed from the wire load once changed, so the session's
# figures after them are rough; the extraction at the end of the stage
# gives the real ones. The second hold pass covers what the slew repair
# took away: repair_design buffers the heavy side of a register output and
# leaves the scan leg alone on a light net, whose arrival is then earlier
# (in run g23 eight register inputs lost 13 to 24 ps so). The session still
# times the split net with its old extracted wire, so it reads such a leg 5
# to 10 ps late (run g24), and the hold margin has to cover that.
set eco_pass 0
foreach repair $eco_repairs {
    switch -- $repair {
        hold {
            eco_hold_rounds $eco_hold_margin
            report_checks -path_delay min -group_path_count 10 -digits 1 \
                > $out/reports/${eco_stage}_hold_cells_$eco_pass.rpt
        }
        design {
            repair_design
        }
        setup {
            repair_timing -setup -setup_margin $clock_setup_margin
        }
        default {
            error "eco: unknown repair $repair"
        }
    }
    incr eco_pass
}
report_worst_paths ${eco_stage}_repaired 10

if {$eco_setup_out ne ""} {
    set handle [open $eco_setup_out w]
    foreach pin [eco_hold_pins] {
        puts $handle [list [get_full_name $pin] [get_property $pin slack_max]]
    }
    close $handle
    puts "eco: setup slack of every hold endpoint written to $eco_setup_out"
}

# Only new and resized cells move.
set locked [eco_lock_unchanged $eco_cells_before]
detailed_placement -max_displacement {100 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ================================================================ routing
set block [ord::get_db_block]
set after [eco_signatures]
set touched {}
dict for {name pins} $after {
    if {![dict exists $eco_nets_before $name] || [dict get $eco_nets_before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
puts "eco: [llength $touched] nets rerouted, [expr {[llength [$block getInsts]] - [dict size $eco_cells_before]}] cells added"
global_route -end_incremental -congestion_report_file $out/reports/${eco_stage}_congestion.rpt

# Nets that a step emptied are destroyed only now. The global router keeps
# every changed net in a list of its own until the incremental route ends,
# and it crashed on a destroyed one there (signal 11 in updateDirtyRoutes).
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: $emptied empty nets removed"

# A session without the detailed route leaves its changed nets with guides
# and no wires, for the next session of the stage to route.
# (The level's name is read from BLOCK, because $block names the database
# block from the routing section on.)
if {[file isfile flow/$::env(BLOCK)/hold_count.tcl]} {
    source flow/$::env(BLOCK)/hold_count.tcl
    report_hold_cells $eco_stage
}
if {!$eco_route_on} {
    save_stage $eco_stage
    exit
}

# Read back from the database, a routed clock net is checked against its
# non-default rule (double spacing) at the cell pins, which the route
# stage's own pass had accepted. On the unchanged partition that gave 339
# spacing markers beside the clock roots, and ripping those nets up stopped
# the route on a pin without access point (DRT-1231). The rule is taken off
# every net that keeps its wires, and the shapes stay as routed.
set relaxed [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        dict set relaxed [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts "eco: non-default rule taken off [dict size $relaxed] routed nets"

# Nets to rip up after DRT-1231: every signal net on the cells named, the
# clock net only on the pin named, and the nets of the markers beside those
# cells in the route's last report.
proc eco_access_nets {pin_names report} {
    set block [ord::get_db_block]
    set nets {}
    set boxes {}
    foreach name $pin_names {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL"} {
            set bterm [$block findBTerm [regsub {^PIN/} $name {}]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: DRT-1231 names $name, which is no pin of the database"
            }
            lappend nets [$bterm getNet]
            continue
        }
        set pin [string range $name [expr {$slash + 1}] end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin} {
                continue
            }
            lappend nets $net
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {$report eq ""} {
        return [eco_by_name $nets]
    }
    set dbu  [$block getDbUnitsPerMicron]
    set halo [expr {$dbu * 1.0}]
    set srcs {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 * $dbu > $bx1 + $halo || $x1 * $dbu < $bx0 - $halo
                || $y0 * $dbu > $by1 + $halo || $y1 * $dbu < $by0 - $halo} {
                continue
            }
            foreach source [split [string trim $srcs]] {
                if {![regexp {^net:(.+)$} $source -> net_name]} {
                    continue
                }
                set net [$block findNet $net_name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                    lappend nets $net
                }
            }
        }
    }
    close $handle
    return [eco_by_name $nets]
}

# Nets once each, in order of name. Sorting the handles themselves orders
# them by memory address, which changed the bytes of a retried route from
# one build to the next (run t17).
proc eco_by_name {nets} {
    set named [dict create]
    foreach net $nets {
        dict set named [$net getName] $net
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# The newest per-iteration marker report that the stopped route wrote.
proc eco_route_report {prefix since} {
    set newest ""
    set newest_time $since
    foreach file [glob -nocomplain $prefix-*.rpt] {
        if {[file mtime $file] >= $newest_time} {
            set newest $file
            set newest_time [file mtime $file]
        }
    }
    return $newest
}

# ECO_ROUTE_END_ITER stops the router early, for a quick look at a change.
set route_options {}
set route_end_iter [eco_setting ECO_ROUTE_END_ITER ""]
if {$route_end_iter ne ""} {
    lappend route_options -droute_end_iter $route_end_iter
}

proc eco_markers {report} {
    set count 0
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $handle
    return [list $count $nets]
}

# On the routed block the router can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch. The wires of the nets
# on and beside that cell are then destroyed too, and the route runs again,
# at most ECO_ROUTE_RETRIES times. Those nets keep their guides from the
# route stage, because the incremental global route reroutes only nets whose
# pins changed. The router keeps its own copy of the design between runs,
# with the stopped run's routes in it, so pin_access rebuilds that copy from
# the database before each retry.
proc eco_route {options} {
    global out eco_stage relaxed
    set retries [eco_setting ECO_ROUTE_RETRIES 3]
    set command [list detailed_route -output_drc $out/reports/${eco_stage}_drc.rpt \
        -output_maze $out/reports/${eco_stage}_maze.log -drc_report_iter_step 1 -verbose 1 {*}$options]
    set ripped {}
    for {set retry 0} {1} {incr retry} {
        set started [clock seconds]
        if {![catch {tee -variable route_log $command} message]} {
            break
        }
        if {![string match *DRT-1231* $message]} {
            error $message $::errorInfo $::errorCode
        }
        set pin_names [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set name
        }]]
        if {$pin_names eq ""} {
            error "eco: DRT-1231 without a pin name in the router's output"
        }
        if {$retry == $retries} {
            error "eco: DRT-1231 on [join $pin_names {, }] after $retries retries"
        }

        set report [eco_route_report $out/reports/${eco_stage}_drc.rpt $started]
        set nets [eco_access_nets $pin_names $report]
        global_route -start_incremental
        set names {}
        set unguided {}
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {[dict exists $relaxed [$net getName]]} {
                $net setNonDefaultRule [dict get $relaxed [$net getName]]
                dict unset relaxed [$net getName]
            }
            if {[llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
            lappend names [$net getName]
        }
        global_route -end_incremental \
            -congestion_report_file $out/reports/${eco_stage}_congestion_retry[expr {$retry + 1}].rpt
        if {$unguided ne ""} {
            error "eco: no route guides on [join $unguided { }]"
        }
        lappend ripped {*}$names
        puts "eco: DRT-1231 on [join $pin_names {, }], retry [expr {$retry + 1}] of $retries,\
            wires destroyed on [llength $names] nets: [join $names { }]"
        pin_access
    }
    if {$retry > 0} {
        puts "eco: routed after $retry retries, [llength [lsort -unique $ripped]] nets ripped up for DRT-1231"
    }
}

# Markers left by the router are retried once on the nets that carry them,
# without their rule and wires. In the first ECO of the top's rebuilt tree,
# the double-width trunk wires of two rerouted clock nets kept 12 "Rect
# Only" markers at their jogs on M5 for 30 iterations.
for {set attempt 0} {1} {incr attempt} {
    eco_route $route_options
    lassign [eco_markers $out/reports/${eco_stage}_drc.rpt] markers marked
    puts "eco: $markers DRC markers after the detailed route, on [llength $marked] nets"
    if {$markers == 0 || $attempt > 0} {
        break
    }
    foreach name $marked {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $net setNonDefaultRule NULL
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: routing again without the rule and wires of [join $marked {, }]"
}
check_antennas -report_file $out/reports/${eco_stage}_antennas.rpt
if {$markers > 0} {
    error "eco: $markers DRC markers left"
}
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
save_stage $eco_stage
write_verilog $out/$eco_stage.v

# ================================================================ after
# The database is saved, so the extraction's rewrite of the wires stays in
# this session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$eco_stage.spef
foreach eco_corner $eco_corners {
    read_spef -corner $eco_corner $out/$eco_stage.spef
}
report_worst_paths $eco_stage 20
write_figures $eco_stage
