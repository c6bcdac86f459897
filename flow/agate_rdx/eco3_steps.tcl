# ----------------------------------------------------------------------------
# eco3_steps.tcl : agate_rdx steps ahead of the third ECO round's repairs
# ----------------------------------------------------------------------------

# The third round reads the second round's extraction, on which every net
# that the first two rounds changed is routed. Its steps size cells first,
# while every net still has its extracted wire, then take delay buffers out
# of late clock chains and hold cells that are no longer needed. It adds no
# clock buffer.

source flow/agate_rdx/eco_resize.tcl
source flow/agate_rdx/eco_clock_window.tcl
source flow/agate_rdx/eco_hold_trim.tcl

# The steps change nets in the database behind the resizer (loads moved off
# removed cells). A first try of this round stopped in the stage's
# repair_design with RSZ-0074 (u_merge/_10735_/Y on net36: the global route
# reached one of its two pins). The incremental global route is therefore
# ended here, which routes every net that the steps changed, and started
# again for the stage's repairs.
global_route -end_incremental
global_route -start_incremental
