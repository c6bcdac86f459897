# ----------------------------------------------------------------------------
# clock_window.tcl : the partition's own clk insertion, earliest and latest
# ----------------------------------------------------------------------------

# One session at SS on the routed partition (6_final.odb and its
# extraction), with the functional SDC. It writes the latest rising arrival
# of clk, counted from the partition's clk pin, at the earliest and at the
# latest of the partition's register and SRAM clock pins. The top's routed
# stages add these to the arrival at each partition's clk pin, so that they
# judge clk's skew from the earliest sink through the hierarchy, as the
# clock report does. The partition SDC drives clk with a BUFx4, where the
# top drives it with a tree buffer; the figures are therefore within a few
# ps of the arrival in the flat timing.

source flow/lib/common.tcl
source flow/$block/config.tcl
read_db $out/6_final.odb
source flow/$block/setup.tcl
apply_settings

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_spef $out/6_final.spef
read_sdc flow/$block/func.sdc
read_spef $out/6_final.spef

set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
    error "clock_window: clk is not propagated"
}
set edge [expr {[$clock time rise] * 1e12}]

sta::worst_slack_cmd max
set earliest {}
set latest {}
set count 0
# Flop and SRAM clock pins; clock gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
foreach cell [get_cells -quiet * -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    if {$pin ni $sinks} {
        lappend sinks $pin
    }
}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "clock_window: no arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $edge}]
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
if {$count == 0} {
    error "clock_window: no clock pin of clk found"
}

file mkdir $out/views
set handle [open $out/views/${block}_clock_$corner.txt w]
puts $handle "# ${block} clk insertion from its clk pin at $corner, ps; written by flow/$block/clock_window.tcl"
puts $handle [format "earliest %.1f %s" {*}$earliest]
puts $handle [format "latest %.1f %s" {*}$latest]
puts $handle "sinks $count"
close $handle
puts [format "clock_window: %d sinks of clk, %.1f ps at %s to %.1f ps at %s" \
    $count {*}$earliest {*}$latest]
