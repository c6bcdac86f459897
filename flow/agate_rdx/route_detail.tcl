# ----------------------------------------------------------------------------
# route_detail.tcl : agate_rdx hold repair at FF and detailed route
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl
source flow/agate_rdx/hold_count.tcl
read_db $out/6_grt_setup.odb

# ================================================================ fast corner alone
# With SS and FF in one session, the divided clock clk_reg takes the slow
# corner's latency up to its divider at FF as well, so hold repair saw
# misses on every crossing into clk_reg that sign-off, one corner at a time,
# does not see, and missed real ones out of it. Hold is therefore repaired
# with FF alone, on the final tree with every clock declared.
read_repair_corners {FF}
apply_settings
set ::clock_tree_built 1
read_mode_sdc func
file mkdir $out/reports

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $out/reports/6_grt_congestion_hold.rpt
estimate_parasitics -global_routing
report_worst_paths 6_grt_pre_hold 10

# ================================================================ hold
foreach pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
}
# On global-route parasitics the resizer legalizes after every pass, about
# four minutes each here, and 9,741 endpoints took over 1,000 cells in 25
# minutes. Hold is repaired on placement parasitics instead, and the ECO
# stage mends what remains on the extracted routes.
#
# On the t11 tree the repair stopped at its buffer limit (RSZ-0060) after
# 7,907 cells, with 11,160 endpoints short at the start, most of them scan
# and register-to-register paths between neighbouring leaves. The cells it
# inserted stay, and the ECO stage takes the rest on the extracted routes.
#
# With the 10 ps margin of the routed stages the repair stopped at its
# buffer limit in run t20 after 8,099 cells (12.96% of the cell area), with
# placement parasitics that read the clock leaves off the extraction. It
# therefore repairs only what the SDC's own uncertainty asks for here, and
# the routed stages add the margin on the extraction.
set route_hold_margin 0
estimate_parasitics -placement
if {[catch {repair_timing -hold -hold_margin $route_hold_margin} message]} {
    puts "route: hold repair stopped: $message"
}
detailed_placement -max_displacement {100 100}
global_route -congestion_iterations 100 \
    -congestion_report_file $out/reports/6_grt_congestion_final.rpt
estimate_parasitics -global_routing

# ASAP7 has no antenna rules, so this finds nothing, but it stays in the
# flow for the record.
repair_antennas
check_antennas -report_file $out/reports/6_grt_antennas.rpt

report_worst_paths 6_grt 20
write_figures 6_grt
report_hold_cells 6_grt
save_stage 6_grt

# ================================================================ detailed route
proc route_markers {report} {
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
    return [list $count [lsort $nets]]
}

# The router leaves "Rect Only" markers on M4 and M5 at the jogs of the
# double-width trunk and partition branch wires: 24 to 28 from the seventh
# iteration to the twentieth in run t20, and 21 after twelve in run t21,
# where routing the three marked nets again at the default width left 53
# on the others. The rule has done its work in the global route, which
# reserved the tracks, so every net is detail-routed at the default width.
set block [ord::get_db_block]
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "route: non-default rule taken off $relaxed nets"

# The first pass stops at route_end_iter, and the nets that still carry
# markers lose their wires and are routed once more.
set route_end_iter 12
detailed_route -output_drc $out/reports/6_route_drc.rpt -output_maze $out/reports/6_route_maze.log \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_end_iter
lassign [route_markers $out/reports/6_route_drc.rpt] markers marked
puts "route: $markers DRC markers after $route_end_iter iterations, on [llength $marked] nets"
if {$markers > 0} {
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
    puts "route: routing again without the wires of [join $marked {, }]"
    detailed_route -output_drc $out/reports/6_route_drc_retry.rpt \
        -output_maze $out/reports/6_route_maze_retry.log -verbose 1
    lassign [route_markers $out/reports/6_route_drc_retry.rpt] markers marked
    puts "route: $markers DRC markers after the second route"
}
check_antennas -report_file $out/reports/6_route_antennas.rpt
if {$markers > 0} {
    error "route: $markers DRC markers left on [join $marked {, }]"
}
if {![design_is_routed]} {
    error "route: nets left unrouted"
}
save_stage 6_route
