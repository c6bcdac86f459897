# ----------------------------------------------------------------------------
# cts.tcl : agate_rdx clock trunk and branches
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl
read_db $out/5_cts_tree.odb
read_repair_corners {SS}
apply_settings
set ::clock_tree_built 0
read_mode_sdc func
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $out/reports

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc pin_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A clock buffer placed at a point, between a net and a new net.
proc clock_buffer {name master input x y} {
    global db_block dbu
    set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $db_block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# ================================================================ floorplan points
lassign [box_um [[$db_block findInst u_group0] getBBox]] west_x0 south_y0 west_x1 spine_low
lassign [box_um [[$db_block findInst u_group3] getBBox]] east_x0 spine_high east_x1 north_y1
set tap_x [expr {($west_x1 + $east_x0) / 2}]
set tap_y [expr {($spine_low + $spine_high) / 2}]
puts [format "cts: tap at (%.2f, %.2f)" $tap_x $tap_y]

# ================================================================ macro clock pins
set group_pins {}
set tile_pins {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $blocks} {
        lappend group_pins [$inst findITerm $clock_block_pin]
    } elseif {$master in $clock_macro_masters} {
        lappend tile_pins [$inst findITerm $clock_macro_pin]
    }
}

# ================================================================ trunk
# From the southwest pin, the trunk runs east under the south row and up the
# south channel to the tap, where the spine and both channels meet. A
# buffer inserted on the port's net goes next to the pin, and the port's
# net is a new object after each insertion, so the buffers are inserted
# from the tap back towards the pin and the net is looked up each time.
foreach {name x y} [list \
        tap    $tap_x [expr {$tap_y - 2.0}] \
        lower  $tap_x [expr {($tap_y + $south_y0) / 2}] \
        entry  $tap_x [expr {$south_y0 + 3.0}]] {
    set port_net [[$db_block findBTerm clk] getNet]
    insert_buffer -buffer_cell $clock_trunk_buffer -net [$port_net getName] -location [list $x $y] \
        -buffer_name clk_trunk_$name -net_name clknet_trunk_$name
}
set port_net [[$db_block findBTerm clk] getNet]

# The trunk's nets, from the pin to the tap.
set trunk_nets [list $port_net]
set net $port_net
foreach name {entry lower tap} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set net [[$buffer findITerm Y] getNet]
    lappend trunk_nets $net
    puts [format "cts: trunk %s is %s at (%.2f, %.2f)" $name [$buffer getName] \
        {*}[lmap value [$buffer getLocation] {expr {double($value) / $dbu}}]]
}
set tap_net $net

# ================================================================ divider
# The builder hangs the divider's gate on a register leaf, which put the
# whole clk_reg branch about 160 ps after the bulk of the registers. The
# gate moves beside the tap and takes its clock from the tap net, so that
# clk_reg and clk_reg_out start where clk branches. The balance stage then
# delays the branch behind the gate to the registers' window. The gate
# drives only a buffer beside it, because an ICGx1 gives about 380 ps of
# slew into the 24 fF of the branch.
set gate [$db_block findInst $clock_divider_gate]
[$gate findITerm CLK] connect $tap_net
$gate setLocation [expr {int(($tap_x + 3.0) * $dbu)}] [expr {int(($tap_y + 2.0) * $dbu)}]
set gate_net [[$gate findITerm GCLK] getNet]
set divided_tree [$gate_net getName]
insert_buffer -buffer_cell $clock_group_buffer -net [$gate_net getName] \
    -location [list [expr {$tap_x + 5.0}] [expr {$tap_y + 2.0}]] \
    -buffer_name clk_reg_root -net_name clknet_reg_root
puts [format "cts: %s on the tap net, beside the tap, with a buffer after it" [$gate getName]]

# ================================================================ partition branches
# One buffer in the spine above each column of partitions drives the clk
# pins of the partition below and above it, 20 um away.
set group_columns {}
foreach iterm $group_pins {
    lassign [pin_xy $iterm] x y
    dict lappend group_columns [format %.1f $x] $iterm
}
set group_nets {}
set index 0
dict for {column iterms} $group_columns {
    set net [clock_buffer clk_group_$index $clock_group_buffer $tap_net $column $tap_y]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend group_nets $net
    incr index
}
puts "cts: [dict size $group_columns] partition branches"

# ================================================================ tile SRAM clock pins
# Each tile gets a buffer of its own, fed from the net that feeds the
# register leaf buffer nearest to its clock pin, so that it is clocked with
# the flops around it. The buffer sits beside that leaf buffer and drives
# the wire to the pin. Leaves behind a clock gate are passed over: a tile
# fed behind the column assembler's gate in run t11 took that gate's enable
# into its clock, which the equivalence check rejected.
proc clock_gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaves {}
set gated_leaves 0
foreach inst [$db_block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    if {[clock_gated [[$inst findITerm A] getNet]]} {
        incr gated_leaves
        continue
    }
    lappend leaves $inst
}
puts "cts: [llength $leaves] ungated register leaves for the tile clocks, $gated_leaves gated ones passed over"
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    lassign [$nearest getLocation] x y
    set bank [string map {. _ / _} [[$iterm getInst] getName]]
    set net [clock_buffer clkbuf_$bank $clock_tile_buffer [[$nearest findITerm A] getNet] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $iterm connect $net
    puts [format "cts: %s fed beside %s, %.1f um from its pin" [[$iterm getInst] getName] \
        [$nearest getName] [expr {$nearest_distance / $dbu}]]
}

# ================================================================ clk_reg_out
# The port's buffer hangs on the clk_reg leaf nearest to it, so the
# forwarded clock follows the register flops by one buffer. That keeps
# hold on the AXI4-Lite outputs and inputs, which are timed from the port.
set port_buffer [[[[$db_block findBTerm clk_reg_out] getNet] getFirstOutput] getInst]
lassign [$port_buffer getLocation] port_x port_y
set nearest ""
set nearest_distance 1e30
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_*${divided_tree}* [$driver getName]]} {
        continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
    }
}
[$port_buffer findITerm A] connect $nearest
puts [format "cts: clk_reg_out buffer %s on %s, %.1f um away" [$port_buffer getName] [$nearest getName] \
    [expr {$nearest_distance / $dbu}]]

# ================================================================ trunk wires
create_ndr -name clock_trunk -spacing $clock_trunk_spacing -width $clock_trunk_width
foreach net [concat $trunk_nets $group_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

save_stage 5_cts_branches
