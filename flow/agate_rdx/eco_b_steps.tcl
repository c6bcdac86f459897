# ----------------------------------------------------------------------------
# eco_b_steps.tcl : agate_rdx steps ahead of the B stepping ECO's repairs
# ----------------------------------------------------------------------------

# The B stepping lowers max transition to 110 ps on every net. A session of
# the fourteenth round's input (the thirteenth round's database with its
# extraction, func_b.sdc at SS) read 1,074 pins over 110 ps: 706 of them
# between 110 and 120 ps, 347 between 120 and 130, 21 above; 230 of them
# on cell outputs, 189 of those on hold delay cells. The B ECO of run t14 B,
# which had only repair_design for them, left 767 pins over 110 ps at SS:
# once the resizer changes a net, it times it from the wire load, and the
# long routed wires are not seen.
#
# So, ahead of the stage's repairs and on the extraction: the clock buffers
# over the limit are resized (the partition's B step, eco_clock_resize.tcl),
# then the thirteenth A round's slow-net rule runs with B's limit: each
# driver of a net over 105 ps is sized until its loads read at most 100 ps,
# or gets a BUFx12f beside it (eco_slow_nets.tcl). The file is the A
# round's own, run here with its thresholds replaced, so that A's rounds keep
# their inputs unchanged. A session of the same input with this rule (run
# t16's trial of the step, without the clock resize) took 547 nets: 377
# drivers resized, 168 nets buffered, 2 left to the stage's repair_design.
# The fourteenth round's rule (a buffer at an L's bend) was tried after it
# there and not kept: on the nets that the first rule had changed, which the
# session times from the wire load, it put its buffers beside the drivers.

source flow/lib/eco_clock_resize.tcl

proc eco_b_source {file replacements} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {from to} $replacements {
        set count [regsub -all -line "^$from\$" $text $to text]
        if {$count != 1} {
            error "eco_b: '$from' found $count times in $file, once expected"
        }
    }
    uplevel #0 $text
}

eco_b_source flow/agate_rdx/eco_slow_nets.tcl {
    {set slow_select 130.0} {set slow_select 105.0}
    {set slow_aim    120.0} {set slow_aim    100.0}
}

# The new cells change nets in the database behind the resizer: the
# incremental global route is ended here, which routes them, and started
# again for the repairs.
global_route -end_incremental
global_route -start_incremental
