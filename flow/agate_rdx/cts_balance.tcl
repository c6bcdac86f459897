# ----------------------------------------------------------------------------
# cts_balance.tcl : agate_rdx leaf trim and partition branch balance
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl
read_db $out/5_cts_branches.odb

# The tree is balanced at SS alone, in a session of its own. In the session
# that built the branches, the arrivals read at the sinks were up to 380 ps
# above those of a fresh session of the same database.
read_repair_corners {SS}
apply_settings
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $out/reports

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

lassign [box_um [[$db_block findInst u_group0] getBBox]] west_x0 south_y0 west_x1 spine_low
lassign [box_um [[$db_block findInst u_group3] getBBox]] east_x0 spine_high east_x1 north_y1
set tap_x [expr {($west_x1 + $east_x0) / 2}]
set tap_y [expr {($spine_low + $spine_high) / 2}]

# The partition branch nets, one a column of partitions.
set group_pins {}
set group_nets {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set iterm [$inst findITerm $clock_block_pin]
        lappend group_pins $iterm
        if {[lsearch $group_nets [$iterm getNet]] < 0} {
            lappend group_nets [$iterm getNet]
        }
    }
}


# ================================================================ timing of the tree
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Each net that drives register or SRAM clock pins, with its driver's input
# pin and those sinks.
proc clock_leaves {} {
    global clock_macro_masters
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match *DF* $master] || $master in $clock_macro_masters)} {
                lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
        lappend leaves [list [get_pins [$driver getName]/$input] $sinks]
    }
    return $leaves
}

# ================================================================ leaf nets
# A leaf whose sinks spread wider than a builder's cluster, or whose driver
# stands away from them, kept its sinks over the clock slew limit in every
# size once routed (run t13: 16 to 18 sinks over 57 to 64 um of the east
# column, driven from one end). Such a leaf is rebuilt here by geometry: a
# far driver moves to the sinks' centre, and a wide leaf is split into
# groups, each behind a buffer at its centre, fed by the old driver.
set leaf_span        32.0
set leaf_far         10.0
set leaf_group_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set leaf_driver_cell BUFx12f_ASAP7_75t_L

proc leaf_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc leaf_groups {loads {span ""}} {
    global leaf_span
    if {$span eq ""} {
        set span $leaf_span
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index [lsort -index 3 $loads]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [leaf_groups [lrange $sorted $half end] $span]]
}

proc leaf_centre {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set leaf_moved {}
set leaf_count 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set loads {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {!([string match *DF* $master] || $master in $clock_macro_masters)} {
            incr other
            continue
        }
        lappend loads [concat [list $iterm] [leaf_xy $iterm] [list [[$iterm getInst] getName]]]
    }
    if {$other || [llength $loads] == 0} {
        continue
    }
    set groups [leaf_groups $loads]
    lassign [leaf_centre $loads] cx cy
    lassign [leaf_xy [$net getFirstOutput]] dx dy
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set outside [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - $dx, $dx - [tcl::mathfunc::max {*}$xs])
                       + max(0.0, [tcl::mathfunc::min {*}$ys] - $dy, $dy - [tcl::mathfunc::max {*}$ys])}]
    if {[llength $groups] == 1 && $outside <= $leaf_far} {
        continue
    }
    if {$outside > $leaf_far} {
        $driver setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $driver setPlacementStatus PLACED
        lappend leaf_moved $driver
    }
    if {[llength $groups] == 1} {
        puts [format "cts: leaf %s, driver %.1f um outside its %d sinks, moved to their centre" \
            [$net getName] $outside [llength $loads]]
        continue
    }
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$leaf_driver_cell] 0]
    foreach group $groups {
        lassign [leaf_centre $group] gx gy
        set pins [lmap load $group {get_pins [lindex $load 3]/[[[lindex $load 0] getMTerm] getName]}]
        set cell [lindex $leaf_group_cells [expr {[llength $group] > 10 ? 1 : 0}]]
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location [list $gx $gy] \
            -buffer_name clk_leaf_$leaf_count -net_name clknet_leaf_$leaf_count
        incr leaf_count
    }
    puts [format "cts: leaf %s, %d sinks split into %d groups" [$net getName] [llength $loads] [llength $groups]]
}
puts "cts: $leaf_count leaf group buffers, [llength $leaf_moved] leaf drivers moved"
detailed_placement

# ================================================================ clock slew
# Sizes are chosen on placement parasitics, which read clock slew low
# against the extraction. The aims lie under those that the routed rounds
# used on the extraction (55 ps at sinks and 70 ps at tree buffer inputs at
# SS, for limits of 60 ps at TT and 85 ps at SS), by 10 and 15 ps.
set slew_sink_aim 45.0
set slew_tree_aim 55.0
set slew_buffers  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set slew_gates    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The next larger cells of a driver's kind and threshold voltage, or none.
proc larger_cells {master} {
    global slew_buffers slew_gates
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        return {}
    }
    foreach list [list $slew_buffers $slew_gates] {
        set index [lsearch $list $size]
        if {$index >= 0} {
            set cells {}
            foreach larger [lrange $list [expr {$index + 1}] end] {
                if {[llength [get_lib_cells -quiet */${larger}_ASAP7_75t_$vt]]} {
                    lappend cells ${larger}_ASAP7_75t_$vt
                }
            }
            return $cells
        }
    }
    return {}
}

proc size_to_aim {driver pins aim} {
    set cell [get_cells [$driver getName]]
    set before [get_property $cell ref_name]
    foreach candidate [larger_cells $before] {
        if {[worst_slew $pins] <= $aim} {
            break
        }
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    }
    return [expr {[get_property $cell ref_name] ne $before}]
}

# Placement parasitics read the builder's upper nets at about half the
# slew that the global routes give (164 against 297 ps at one leaf buffer's
# input in run t20), since those nets spread over 100 um and more. A tree
# net over its aim is therefore sized first and, in the first pass only,
# split by geometry: loads spread wider than tree_span are grouped, each
# group behind a BUFx12f at its centre. Later passes only size, because a
# split in every pass stacked up to four new levels on the late branches
# and put the window's top at 654 ps, over the 600 ps insertion limit.
set tree_span   50.0
set tree_passes 3

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$master isBlock]} {
            return {}
        }
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            lappend loads [concat [list $iterm] [leaf_xy $iterm] [list [[$iterm getInst] getName]]]
        }
    }
    return $loads
}

proc load_pins {loads} {
    return [lmap load $loads {get_pins [lindex $load 3]/[[[lindex $load 0] getMTerm] getName]}]
}

# Block outlines, partitions and SRAMs, in um.
set block_boxes {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend block_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

proc on_block {x y} {
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
            return 1
        }
    }
    return 0
}

# Points every clock_buffer_distance along an L from the driver to a group,
# its ends left out, on whichever L has none over a block; none when the
# group is near or both Ls cross a block.
proc tree_stations {dx dy gx gy} {
    global clock_buffer_distance
    set length [expr {abs($gx - $dx) + abs($gy - $dy)}]
    set count [expr {int(ceil($length / $clock_buffer_distance)) - 1}]
    if {$count < 1} {
        return {}
    }
    foreach corner [list [list $gx $dy] [list $dx $gy]] {
        lassign $corner cx cy
        set stations {}
        for {set k 1} {$k <= $count} {incr k} {
            set along [expr {$length * $k / ($count + 1)}]
            set first [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$along <= $first} {
                set f [expr {$first > 0 ? $along / $first : 0.0}]
                lappend stations [list [expr {$dx + ($cx - $dx) * $f}] [expr {$dy + ($cy - $dy) * $f}]]
            } else {
                set second [expr {$length - $first}]
                set f [expr {($along - $first) / $second}]
                lappend stations [list [expr {$cx + ($gx - $cx) * $f}] [expr {$cy + ($gy - $cy) * $f}]]
            }
        }
        set clear 1
        for {set k 0} {$k <= 20} {incr k} {
            set f [expr {$k / 20.0}]
            if {[on_block [expr {$dx + ($cx - $dx) * $f}] [expr {$dy + ($cy - $dy) * $f}]]
                || [on_block [expr {$cx + ($gx - $cx) * $f}] [expr {$cy + ($gy - $cy) * $f}]]} {
                set clear 0
            }
        }
        if {$clear} {
            return $stations
        }
    }
    puts [format "cts: no clear L from (%.1f, %.1f) to (%.1f, %.1f)" $dx $dy $gx $gy]
    return {}
}

set tree_sized 0
set tree_split 0
for {set pass 0} {$pass < $tree_passes} {incr pass} {
    estimate_parasitics -placement
    set over {}
    foreach net [$db_block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            continue
        }
        set loads [tree_loads $net]
        if {[llength $loads] && [worst_slew [load_pins $loads]] > $slew_tree_aim} {
            lappend over [list $net $loads]
        }
    }
    puts "cts: tree pass $pass, [llength $over] tree nets over $slew_tree_aim ps"
    if {[llength $over] == 0} {
        break
    }
    foreach entry $over {
        lassign $entry net loads
        set driver [[$net getFirstOutput] getInst]
        incr tree_sized [size_to_aim $driver [load_pins $loads] $slew_tree_aim]
        if {[worst_slew [load_pins $loads]] <= $slew_tree_aim} {
            continue
        }
        set groups [leaf_groups $loads $tree_span]
        if {$pass > 0 || [llength $groups] == 1} {
            continue
        }
        set groups [lmap group $groups {concat [leaf_centre $group] [list $group]}]
        lassign [leaf_xy [$net getFirstOutput]] dx dy

        # insert_buffer stops with EST-0104 after a replace_cell unless the
        # estimate is made again.
        estimate_parasitics -placement
        foreach group $groups {
            lassign $group x y members
            insert_buffer -buffer_cell $clock_tile_buffer -net [$net getName] -load_pins [load_pins $members] \
                -location [list $x $y] -buffer_name clk_tree_$tree_split -net_name clknet_tree_$tree_split
            set load [[lindex $members 0 0] getNet]
            set group_buffer [[$load getFirstOutput] getInst]
            incr tree_split

            # A group far from the driver is reached through a chain along
            # an L that stays off the blocks, one buffer every
            # clock_buffer_distance, as the builder spaces its own.
            foreach station [lreverse [tree_stations $dx $dy $x $y]] {
                insert_buffer -buffer_cell $clock_tile_buffer -net [$net getName] \
                    -load_pins [list [get_pins [$group_buffer getName]/A]] -location $station \
                    -buffer_name clk_tree_$tree_split -net_name clknet_tree_$tree_split
                set group_buffer [[[[$group_buffer findITerm A] getNet] getFirstOutput] getInst]
                incr tree_split
            }
        }
    }
    detailed_placement
}
set leaf_sized 0
foreach leaf [clock_leaves] {
    lassign $leaf input sinks
    if {[worst_slew $sinks] > $slew_sink_aim} {
        incr leaf_sized [size_to_aim [[sta::sta_to_db_pin $input] getInst] $sinks $slew_sink_aim]
    }
}
detailed_placement
puts "cts: $tree_sized tree drivers sized, $tree_split tree buffers, $leaf_sized leaf drivers sized"

# ================================================================ leaf trim
# The builder balances its branches to within about 150 ps here. The
# window's top is the arrival below which 97% of the clk register sinks
# lie, so that a few late gated leaves do not drag the rest. The divided branch
# is delayed as a whole right after the gate, then each leaf whose sinks
# arrive below the window gets a delay buffer in front of those sinks, one
# a pass, so that clock gates on the same net are not delayed with them.
estimate_parasitics -placement
set divided {}
foreach pin [all_registers -clock_pins -clock clk_reg] {
    lappend divided [get_full_name $pin]
}
set weighted {}
foreach leaf [clock_leaves] {
    set sinks [lindex $leaf 1]
    if {[get_full_name [lindex $sinks 0]] in $divided} {
        continue
    }
    lappend weighted [list [mean_arrival $sinks] [llength $sinks]]
}
set weighted [lsort -real -index 0 $weighted]
set total 0
foreach entry $weighted {
    incr total [lindex $entry 1]
}
set count 0
foreach entry $weighted {
    incr count [lindex $entry 1]
    if {$count >= $clock_trim_percentile * $total} {
        set window_top [lindex $entry 0]
        break
    }
}
set target [expr {$window_top - $clock_trim_window}]
puts [format "cts: window %.1f to %.1f ps, %d sinks on %d leaves" $target $window_top $total [llength $weighted]]

set divided [get_pins $divided]
set divider_count 0
while {$divider_count < $clock_trim_passes} {
    estimate_parasitics -placement
    set mean [mean_arrival $divided]
    puts [format "cts: clk_reg registers at %.1f ps" $mean]
    if {$mean >= $target + $clock_trim_window / 2} {
        break
    }
    set gate_net [[[$db_block findInst $clock_divider_gate] findITerm GCLK] getNet]
    lassign [[$db_block findInst $clock_divider_gate] getLocation] x y
    insert_buffer -buffer_cell $clock_divider_delay_buffer -net [$gate_net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_reg_delay_$divider_count -net_name clknet_reg_delay_$divider_count
    incr divider_count
}
puts "cts: $divider_count delay buffers after the divider's gate"

set trim_count 0
for {set pass 0} {$pass < $clock_trim_passes} {incr pass} {
    estimate_parasitics -placement
    set early {}
    foreach leaf [clock_leaves] {
        lassign $leaf input sinks
        if {[mean_arrival $sinks] < $target} {
            lappend early $sinks
        }
    }
    puts [format "cts: trim pass %d, %d leaves early" $pass [llength $early]]
    if {[llength $early] == 0} {
        break
    }
    foreach sinks $early {
        set iterm [sta::sta_to_db_pin [lindex $sinks 0]]
        set points {}
        foreach sink $sinks {
            lappend points [concat {{}} [leaf_xy [sta::sta_to_db_pin $sink]]]
        }
        lassign [leaf_centre $points] x y
        set cell [expr {[llength $sinks] > 8 ? $clock_trim_large_buffer : $clock_delay_buffer}]
        if {[[[$iterm getInst] getMaster] getName] in $clock_macro_masters} {
            set cell $clock_tile_buffer
        }
        insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins $sinks \
            -location [list $x $y] \
            -buffer_name clk_trim_$trim_count -net_name clknet_trim_$trim_count
        incr trim_count
    }
    detailed_placement
}
puts "cts: $trim_count delay buffers in front of early leaves"

# ================================================================ partition balance
# Each partition's own tree adds its insertion delay behind its clk pin, so
# the partition branch must reach the pin that much before the mean
# register arrival. A delay buffer goes in front of each partition buffer
# until the pins are within the tolerance.
set registers {}
foreach leaf [clock_leaves] {
    set registers [concat $registers [lindex $leaf 1]]
}
set group_clock_pins {}
foreach iterm $group_pins {
    lappend group_clock_pins [get_pins [[$iterm getInst] getName]/$clock_block_pin]
}

set delay_count 0
while {1} {
    estimate_parasitics -placement
    set register_arrival [mean_arrival $registers]
    set group_arrival [mean_arrival $group_clock_pins]
    set early [expr {$register_arrival - $clock_group_insertion + $clock_group_offset - $group_arrival}]
    puts [format "cts: registers %.1f ps, partition pins %.1f ps, pins early by %.1f ps" \
        $register_arrival $group_arrival $early]
    if {$early < $clock_balance_tolerance || $delay_count >= $clock_delay_limit} {
        break
    }
    foreach net $group_nets {
        set buffer [[$net getFirstOutput] getInst]
        set input [$buffer findITerm A]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -net [[$input getNet] getName] \
            -load_pins [list [get_pins [$buffer getName]/A]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_group_delay_$delay_count -net_name clknet_group_delay_$delay_count
    }
    incr delay_count
    detailed_placement
}
puts "cts: $delay_count delay buffers ahead of the partition branches"

# ================================================================ leaf slew again
# The trim's delay buffers are new leaf drivers.
estimate_parasitics -placement
set leaf_sized 0
set leaf_over 0
foreach leaf [clock_leaves] {
    lassign $leaf input sinks
    if {[worst_slew $sinks] > $slew_sink_aim} {
        incr leaf_sized [size_to_aim [[sta::sta_to_db_pin $input] getInst] $sinks $slew_sink_aim]
        if {[worst_slew $sinks] > $slew_sink_aim} {
            incr leaf_over
        }
    }
}
detailed_placement
puts "cts: $leaf_sized leaf drivers sized after the trim, $leaf_over leaves still over $slew_sink_aim ps"

# ================================================================ reports
estimate_parasitics -placement
check_placement -verbose
global_connect
report_clock_skew -setup -digits 1 > $out/reports/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $out/reports/5_cts_skew.rpt
report_clock_latency -digits 1 > $out/reports/5_cts_latency.rpt
report_worst_paths 5_cts 20
write_figures 5_cts
save_stage 5_cts
