# ----------------------------------------------------------------------------
# post_hold.tcl : hold cells trimmed and sized on the extraction
# ----------------------------------------------------------------------------

source flow/agate_rdx/eco_hold_trim.tcl
source flow/agate_rdx/eco_hold_downsize.tcl
