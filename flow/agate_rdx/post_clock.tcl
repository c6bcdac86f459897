# ----------------------------------------------------------------------------
# post_clock.tcl : first routed stage, tree balanced on the extraction
# ----------------------------------------------------------------------------

# The tree stage places the leaves to within about 17 ps of the extraction
# and the partition branches to within about 15 ps, so they are balanced
# again here, ahead of the nets and the hold repair.
source flow/agate_rdx/eco_clock_balance.tcl
global_route -end_incremental -congestion_report_file $out/reports/${eco_stage}_congestion_clock.rpt
global_route -start_incremental

source flow/agate_rdx/post_nets.tcl
