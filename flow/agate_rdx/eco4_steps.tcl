# ----------------------------------------------------------------------------
# eco4_steps.tcl : agate_rdx steps ahead of the fourth ECO round's repairs
# ----------------------------------------------------------------------------

# The fourth round reads the third round's extraction, where the clock
# chains of the third round and the leaves behind them are routed. It runs
# the third round's steps again and, after the sizing, cuts the signal nets
# that sizing could not bring under the limit.

source flow/agate_rdx/eco_resize.tcl
source flow/agate_rdx/eco_signal_split.tcl
source flow/agate_rdx/eco_clock_window.tcl
source flow/agate_rdx/eco_hold_trim.tcl

# As in the third round, the incremental global route is ended here, which
# routes every net that the steps changed, and started again for the
# stage's repairs.
global_route -end_incremental
global_route -start_incremental
