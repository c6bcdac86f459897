# ----------------------------------------------------------------------------
# eco14_steps.tcl : agate_rdx steps ahead of the fourteenth ECO round's repairs
# ----------------------------------------------------------------------------

# The fourteenth round reads the thirteenth round's extraction and cuts the
# last slow nets at their bend with a buffer (eco_split_nets.tcl gives the
# rule and the run behind it).

source flow/agate_rdx/eco_split_nets.tcl

# The new cells change nets in the database behind the resizer: the
# incremental global route is ended here, which routes them, and started
# again for the repairs.
global_route -end_incremental
global_route -start_incremental
