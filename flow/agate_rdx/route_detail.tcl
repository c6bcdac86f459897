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
# Hold is repaired on placement parasitics, because on global-route
# parasitics the resizer legalizes after every pass (9,741 endpoints took
# over 1,000 cells in 25 minutes). Those parasitics read the clock leaves
# off the extraction, and with the routed stages' 10 ps margin the repair
# stopped at its buffer limit with 12.96% of the cell area in hold cells
# (run t20). It therefore repairs to the SDC's own uncertainty alone, and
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
detailed_route -output_drc $out/reports/6_route_drc.rpt -output_maze $out/reports/6_route_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out/reports/6_route_antennas.rpt
if {![design_is_routed]} {
    error "route: nets left unrouted"
}
save_stage 6_route
