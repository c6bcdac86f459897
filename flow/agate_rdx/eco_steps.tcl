# ----------------------------------------------------------------------------
# eco_steps.tcl : agate_rdx steps ahead of the ECO repairs
# ----------------------------------------------------------------------------

source flow/agate_rdx/eco_clock_balance.tcl
source flow/agate_rdx/eco_hold_trim.tcl
