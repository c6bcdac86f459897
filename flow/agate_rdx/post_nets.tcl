# ----------------------------------------------------------------------------
# post_nets.tcl : slow signal nets sized, buffered or cut on the extraction
# ----------------------------------------------------------------------------

# Each rule reads the extraction that the session was given. A resized
# cell keeps its nets' extracted wires; new buffers are routed before the
# stage's own repair_design, so that it does not cut the same nets again.
source flow/agate_rdx/eco_resize.tcl
source flow/agate_rdx/eco_crossings.tcl
source flow/agate_rdx/eco_slow_nets.tcl
source flow/agate_rdx/eco_split_nets.tcl
global_route -end_incremental -congestion_report_file $out/reports/${eco_stage}_congestion_nets.rpt
global_route -start_incremental
