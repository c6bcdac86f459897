# ----------------------------------------------------------------------------
# eco_crossings.tcl : long top nets buffered along the channels and the spine
# ----------------------------------------------------------------------------

# The partitions take M1 to M6, so the top can cross one only on M7, which
# runs north-south. A net whose driver and load face each other across a
# partition, east and west of it, therefore goes round it. In run t14 the
# 61 slew pins of the top at SS (150 ps) were the far ends of 60 such nets:
# column-assembler outputs in the channel west of the south-east or
# north-east partition (x about 113.7 um) to the tile SRAMs' buffers in the
# east column (x about 223.3 um), routed 124 to 232 um through the 2.16 um
# strip between the core and the die edge, on M2 and M3 (40 to 46 ohm/um),
# where no row is and no buffer can stand. The route stage's repairs and
# rounds 3, 4 and 11 sized or cut these nets and missed, because each cut
# was legalized to one end of the detour.
#
# Such a net is taken through the spine instead, whose rows can hold
# buffers: down or up the channel from the driver to the spine row beside
# the partition, east or west along that row, and up or down the east
# column (or the channel) to the load. Buffers stand evenly along that
# path, at most eco_cross_step um apart (a 60 um wire on M2 and M3 is about
# 2.5 kohm and 11 fF; in run t15a the chains' inputs read 26 to 53 ps at SS
# with 50 um between buffers).
#
# A net is taken so only where its far load reads over eco_cross_slew at
# SS in the extraction, and where its setup slack there covers the chain:
# each buffer costs about 35 ps at SS (run t15a: 27 to 35 ps a stage with
# 50 um wires), less the delay of the wire that it replaces. In run t15a,
# without these two tests, a net to the scan output scan_out[19] that went
# round the south-east partition's edge at 131 um, and met 150 ps, took six
# buffers and left its output 3.4 ps short at sign-off.
#
# New cells stand where the path puts them; the stage legalizes them with
# its other changes, and routes their nets.

set eco_cross_block [ord::get_db_block]
set eco_cross_dbu   [$eco_cross_block getDbUnitsPerMicron]
set eco_cross_step  60.0
# The global-route stage sets its own slew test, under the extraction's.
set eco_cross_slew  [expr {[info exists eco_cross_slew_aim] ? $eco_cross_slew_aim : 110.0}]
set eco_cross_stage 35.0
set eco_cross_reserve 30.0
set eco_cross_cell  BUFx6f_ASAP7_75t_L
set eco_cross_count 0
set eco_cross_nets  0

# Partition outlines in um (instances of the hardened blocks that the
# configuration names, not the SRAMs), and the spine between the south and
# the north pair.
set eco_cross_parts {}
foreach inst [$eco_cross_block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set box [$inst getBBox]
        lappend eco_cross_parts [list [$inst getName] \
            [expr {double([$box xMin]) / $eco_cross_dbu}] [expr {double([$box yMin]) / $eco_cross_dbu}] \
            [expr {double([$box xMax]) / $eco_cross_dbu}] [expr {double([$box yMax]) / $eco_cross_dbu}]]
    }
}
if {[llength $eco_cross_parts] != 4} {
    error "eco_crossings: [llength $eco_cross_parts] partitions found, 4 expected"
}
set eco_spine_low  -1e9
set eco_spine_high 1e9
set die_box [$eco_cross_block getDieArea]
set die_mid [expr {double([$die_box yMin] + [$die_box yMax]) / 2 / $eco_cross_dbu}]
foreach part $eco_cross_parts {
    lassign $part name x0 y0 x1 y1
    if {$y1 < $die_mid + 20 && $y1 > $eco_spine_low} {
        set eco_spine_low $y1
    }
    if {$y0 > $die_mid - 20 && $y0 < $eco_spine_high} {
        set eco_spine_high $y0
    }
}
if {$eco_spine_low < 0 || $eco_spine_high > 1e8 || $eco_spine_high - $eco_spine_low < 10} {
    error "eco_crossings: no spine found between the partitions ($eco_spine_low to $eco_spine_high um)"
}
puts [format "eco_crossings: spine from %.2f to %.2f um" $eco_spine_low $eco_spine_high]

proc eco_cross_inside {x y} {
    foreach part $::eco_cross_parts {
        lassign $part name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

proc eco_cross_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::eco_cross_dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::eco_cross_dbu}]]
}

# An instance's name in the database carries its escapes already. A pin
# of a bus port (a partition's scan_in[3]) is found by its bus index.
# An instance's name in the database carries its escapes already. A pin
# of a bus port (a partition's scan_in[3]) is found by its bus index.
# A partition's pin lies on its edge: the path meets it from the row just
# outside that edge.
proc eco_cross_outside {iterm} {
    lassign [eco_cross_point $iterm] x y
    set box [[$iterm getInst] getBBox]
    set dbu $::eco_cross_dbu
    set edges [list \
        [list [expr {abs($x - double([$box xMin]) / $dbu)}] [expr {double([$box xMin]) / $dbu - 1.5}] $y] \
        [list [expr {abs($x - double([$box xMax]) / $dbu)}] [expr {double([$box xMax]) / $dbu + 1.5}] $y] \
        [list [expr {abs($y - double([$box yMin]) / $dbu)}] $x [expr {double([$box yMin]) / $dbu - 1.5}]] \
        [list [expr {abs($y - double([$box yMax]) / $dbu)}] $x [expr {double([$box yMax]) / $dbu + 1.5}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

proc eco_cross_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_crossings: pin $name not found in the timing graph"
    }
    return $pin
}

# A timing figure, or "" where the property is empty or infinite.
proc eco_cross_finite {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    return ""
}

proc eco_cross_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] xa ya
        lassign [lindex $points $i] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
    }
    return $length
}

# Points every step along a polyline, its ends left out.
proc eco_cross_stations {points step} {
    set total [eco_cross_length $points]
    set count [expr {int(ceil($total / $step)) - 1}]
    set stations {}
    for {set k 1} {$k <= $count} {incr k} {
        set want [expr {$total * $k / ($count + 1)}]
        set walked 0.0
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] xa ya
            lassign [lindex $points $i] xb yb
            set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
            if {$walked + $leg >= $want || $i == [llength $points] - 1} {
                set f [expr {$leg > 0 ? ($want - $walked) / $leg : 0.0}]
                lappend stations [list [expr {$xa + ($xb - $xa) * $f}] [expr {$ya + ($yb - $ya) * $f}]]
                break
            }
            set walked [expr {$walked + $leg}]
        }
    }
    return $stations
}

# A chain of buffers along the path, from the driver's side, each new one
# driving the loads given.
proc eco_cross_chain {net_name loads points why} {
    set stations [eco_cross_stations $points $::eco_cross_step]
    set slack [eco_cross_finite [get_property [lindex $loads 0] slack_max]]
    if {$slack eq ""} {
        set slack 1e9
    }
    foreach station $stations {
        lassign $station x y
        set part [eco_cross_inside $x $y]
        if {$part ne ""} {
            error [format "eco_crossings: a buffer of %s would stand at (%.1f, %.1f) in %s" $net_name $x $y $part]
        }
    }
    set block $::eco_cross_block
    set current $net_name
    foreach station $stations {
        incr ::eco_cross_count
        while {[$block findInst eco_cross_$::eco_cross_count] ne "NULL"
               || [$block findNet eco_cross_net_$::eco_cross_count] ne "NULL"} {
            incr ::eco_cross_count
        }
        insert_buffer -buffer_cell $::eco_cross_cell -net $current -load_pins $loads \
            -location $station -buffer_name eco_cross_$::eco_cross_count \
            -net_name eco_cross_net_$::eco_cross_count
        set current eco_cross_net_$::eco_cross_count
    }
    incr ::eco_cross_nets
    puts [format "eco_crossings: %-28s %5.1f um path, %d buffers, before: %s, slack %.1f ps" \
        $net_name [eco_cross_length $points] [llength $stations] $why $slack]
}

proc eco_cross_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

# ================================================================ the nets
set eco_rule1 {}
foreach net [$eco_cross_block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set drivers [eco_cross_driver $net]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
        continue
    }
    lassign [eco_cross_point [lindex $drivers 0]] dx dy
    set far {}
    set far_part ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [eco_cross_point $iterm] lx ly
        foreach part $eco_cross_parts {
            lassign $part name x0 y0 x1 y1
            if {$dy > $y0 && $dy < $y1 && $ly > $y0 && $ly < $y1
                && (($dx < $x0 && $lx > $x1) || ($lx < $x0 && $dx > $x1))} {
                lappend far [list $iterm $lx $ly]
                set far_part $part
            }
        }
    }
    if {[llength $far]} {
        lappend eco_rule1 [list $net $dx $dy $far $far_part]
    }
}
set eco_rule1_skipped 0
foreach entry $eco_rule1 {
    lassign $entry net dx dy far part
    lassign $part name x0 y0 x1 y1
    # The spine row beside the partition: above a south one, below a north one.
    set row [expr {$y1 <= $eco_spine_low + 0.01 ? $eco_spine_low + 1.5 : $eco_spine_high - 1.5}]
    lassign [lindex $far 0] first lx ly
    set points [list [list $dx $dy] [list $dx $row] [list $lx $row] [list $lx $ly]]
    set loads [lmap item $far {eco_cross_sta_pin [lindex $item 0]}]

    # The far loads' worst slew and slack, and the delay of the wire to
    # them, in the extraction. A pin that no clock times reads no slack.
    set driver_pin [eco_cross_sta_pin [lindex [eco_cross_driver $net] 0]]
    set slew 0.0
    set slack 1e9
    set wire 0.0
    foreach load $loads {
        set load_slew [eco_cross_finite [get_property $load slew_max]]
        if {$load_slew ne ""} {
            set slew [expr {max($slew, $load_slew)}]
        }
        set load_slack [eco_cross_finite [get_property $load slack_max]]
        if {$load_slack ne ""} {
            set slack [expr {min($slack, $load_slack)}]
        }
        set at_load [eco_cross_finite [get_property $load arrival_max_rise]]
        set at_driver [eco_cross_finite [get_property $driver_pin arrival_max_rise]]
        if {$at_load ne "" && $at_driver ne ""} {
            set wire [expr {max($wire, $at_load - $at_driver)}]
        }
    }
    set count [llength [eco_cross_stations $points $eco_cross_step]]
    set cost [expr {$count * $eco_cross_stage - $wire}]
    if {$slew <= $eco_cross_slew || $slack < $cost + $eco_cross_reserve} {
        incr eco_rule1_skipped
        puts [format "eco_crossings: kept  %-28s slew %.1f ps, slack %.1f ps, %d buffers would cost %.1f ps" \
            [$net getName] $slew $slack $count $cost]
        continue
    }
    eco_cross_chain [$net getName] $loads $points [format "slew %.1f, wire %.1f" $slew $wire]
}
puts "eco_crossings: [llength $eco_rule1] nets round a partition, $eco_rule1_skipped kept as they are"

puts "eco_crossings: $eco_cross_count buffers on $eco_cross_nets nets"
