# ----------------------------------------------------------------------------
# post_hold.tcl : hold cells that the extraction shows are not needed
# ----------------------------------------------------------------------------

source flow/agate_rdx/eco_hold_trim.tcl
