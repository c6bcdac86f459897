# ----------------------------------------------------------------------------
# eco4_steps.tcl : agate_rdx steps ahead of the fourth ECO round's repairs
# ----------------------------------------------------------------------------

# The fourth round reads the third round's extraction, where the clock
# chains of the third round and the leaves behind them are routed. It runs
# the third round's steps again and, after the sizing, cuts the signal nets
# that sizing could not bring under the limit.

source flow/agate_rdx/eco_resize.tcl
source flow/agate_rdx/eco_signal_split.tcl

# The split buffers are legalized at once, every other cell held where it
# is. A first try of this round left them where they were inserted, some
# over the partitions, and ended the incremental global route after the
# steps: it spent 29 minutes in the global router's maze route
# (updateDirtyRoutes) and was stopped. The stage's hold repair and route
# then see them in rows.
set split_held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match split_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend split_held $inst
    }
}
detailed_placement -max_displacement {100 100}
foreach inst $split_held {
    $inst setPlacementStatus PLACED
}

source flow/agate_rdx/eco_clock_window.tcl
source flow/agate_rdx/eco_hold_trim.tcl
