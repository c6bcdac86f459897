# ----------------------------------------------------------------------------
# post_leaves.tcl : later routed stages, leaf drivers sized and slow nets
# ----------------------------------------------------------------------------

source flow/agate_rdx/eco_clock_leaf_size.tcl
source flow/agate_rdx/post_nets.tcl
