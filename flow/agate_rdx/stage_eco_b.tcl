# ----------------------------------------------------------------------------
# stage_eco_b.tcl : B stepping ECO of the top, one corner a session
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl

# The top's clock.tcl hangs route-stage steps on read_db, global_route and
# the repair commands. They are taken off, so that only the commands below
# run.
foreach command [info commands] {
    foreach hook [trace info execution $command] {
        trace remove execution $command {*}$hook
    }
}

# ================================================================ settings
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_from   [eco_setting ECO_FROM 6_route]
set eco_stage  [eco_setting ECO_STAGE 6_eco]
set eco_phase  [eco_setting ECO_PHASE measure]
set eco_mode   [eco_setting ECO_MODE func_b]
set eco_spef   [eco_setting ECO_SPEF $out/${eco_stage}_pre.spef]
set eco_lists  [eco_setting ECO_LISTS $out/b/$eco_stage]
puts "eco_b: $eco_phase, $eco_from.odb, stage $eco_stage, mode $eco_mode, corner $corner"

# One corner a session. With SS and FF loaded together the divided clock
# clk_reg takes the slow latency up to its divider at FF as well, and hold
# repair then acts on crossings that sign-off does not see.
read_db $out/$eco_from.odb
read_libs_only $corner
apply_settings
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
file mkdir $out/reports $eco_lists

# ================================================================ parasitics
# The extraction rewrites the session's routed wires, so it runs in a
# session of its own.
if {$eco_phase eq "parasitics"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_spef
    exit
}

# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), which the SDC picks when it is read. Sign-off
# reads the extraction first and again after the SDC, so the SDC is read
# between two readings here too, and the budgets count from the register
# that sign-off picks. Read ahead of the extraction, the SDC picked a
# register 18.3 ps later at FF than sign-off's, and the s_fill inputs read
# that much more hold here than in sign-off.
read_spef $eco_spef
read_mode_sdc $eco_mode

# In shift mode the SDC holds scan_en and test_mode at 1, and OpenSTA passes
# no clock edge through a clock gate whose enable is held at 1, so the
# registers behind the gates (the whole clk_reg branch among them) went
# untimed here while sign-off times them: it read 65 register-port inputs
# up to 87.6 ps short of hold in shift on run t22's third routed stage,
# where this session read none. The measure therefore frees both, which
# times the clock through every gate and both the D and SI pins of each
# scan flop (s_axil_wdata[22] into u_regs/write_data_q[22] then reads -83.0
# ps at SS).
if {$eco_phase eq "measure" && [string match shift* $eco_mode]} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# The SDCs carry sign-off's derates. Sign-off also times recovery, removal
# and clock-gating checks.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $eco_spef

# ================================================================ endpoints
# Register data and scan inputs, the inputs of SRAMs and partitions, and the
# output ports.
proc eco_b_endpoints {} {
    set block [ord::get_db_block]
    set pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return [concat $pins [all_outputs]]
}

proc eco_b_ps {value} {
    if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
        return $value
    }
    return [format %.2f $value]
}

# ================================================================ measure
# Every endpoint's hold and setup slack and every pin over 90 ps of slew,
# written for the later sessions.
if {$eco_phase eq "measure"} {
    set name $eco_lists/${eco_mode}_$corner
    set handle [open $name.endpoints w]
    set count 0
    set short {0 0 0 0}
    foreach pin [eco_b_endpoints] {
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" && $setup eq "INF"} {
            continue
        }

        # Where hold is near, the start of the worst path: a partition's
        # views read such paths 7 to 9 ps better than flat timing, and an
        # input port's budget counts from the mean clock arrival, which
        # sign-off reads afresh on its own extraction.
        set start -
        if {$hold ne "INF" && $hold < 25.0} {
            set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
            if {$path ne ""} {
                # A top-level port is a pin without a hierarchy, and
                # get_cells -of_objects gives the cell that it drives.
                set startpoint [get_property $path startpoint]
                set start_name [get_full_name $startpoint]
                if {[string first / $start_name] < 0 && [get_ports -quiet $start_name] ne ""} {
                    set start port
                } else {
                    set cell [get_cells -quiet -of_objects $startpoint]
                    if {$cell ne "" && [get_property $cell ref_name] in $blocks} {
                        set start partition
                    }
                }
            }
        }
        puts $handle "[get_full_name $pin] [eco_b_ps $hold] [eco_b_ps $setup] $start"
        incr count
    }
    close $handle
    puts "eco_b: $count timed endpoints written to $name.endpoints"

    set handle [open $name.slew w]
    set over 0
    foreach net [get_nets -hierarchical *] {
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew < 90.0} {
                continue
            }
            set clocked [expr {[llength [get_property $pin clocks]] > 0}]
            puts $handle "[get_full_name $pin] [format %.1f $slew] [get_full_name $net] [get_property $pin direction] $clocked"
            incr over
        }
    }
    close $handle
    puts "eco_b: $over pins over 90 ps written to $name.slew"

    # Summary for the log
    set handle [open $name.endpoints]
    set below_zero 0
    set below_margin 0
    set worst_hold ""
    set worst_setup ""
    while {[gets $handle line] >= 0} {
        lassign $line pin hold setup
        if {[string is double -strict $hold]} {
            incr below_zero [expr {$hold < 0}]
            incr below_margin [expr {$hold < [eco_setting ECO_HOLD_MARGIN 3.0]}]
            if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
                set worst_hold [list $hold $pin]
            }
        }
        if {[string is double -strict $setup] && [get_ports -quiet $pin] eq ""
            && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
            set worst_setup [list $setup $pin]
        }
    }
    close $handle
    puts "eco_b: $eco_mode $corner hold: $below_zero endpoints below 0 ps, $below_margin below the margin, worst [join $worst_hold { ps at }]"
    puts "eco_b: $eco_mode $corner setup: worst [join $worst_setup { ps at }] (register and block inputs)"

    report_checks -path_delay min -group_path_count 20 -digits 1 > $name.hold.rpt
    report_checks -path_delay max -group_path_count 20 -digits 1 > $name.setup.rpt
    report_wns > $name.summary.rpt
    report_worst_slack -min >> $name.summary.rpt
    report_worst_slack -max >> $name.summary.rpt
    exit
}

if {$eco_phase ne "apply"} {
    error "eco_b: unknown phase $eco_phase"
}

# ================================================================ apply
# The changes are chosen from the measure sessions' lists (hold, at each
# corner in a session of its own) and from this session at SS (slew, on the
# extraction). Every cell that is not changed is locked first, so that the
# legalization moves only new and resized cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_base        [eco_setting ECO_BASE $eco_lists]
set hold_margin     [eco_setting ECO_HOLD_MARGIN 3.0]
set setup_reserve   [eco_setting ECO_SETUP_RESERVE 10.0]
set slew_select     [eco_setting ECO_SLEW_SELECT 104.0]
set slew_aim        [eco_setting ECO_SLEW_AIM 98.0]
set moved_limit     [eco_setting ECO_MOVED_LIMIT 3.0]
set partition_gap   [eco_setting ECO_PARTITION_GAP 9.0]
puts "eco_b: lists $eco_lists, base $eco_base, hold margin $hold_margin ps (and $partition_gap ps on paths from a partition), slew select $slew_select ps, aim $slew_aim ps"

# ---------------------------------------------------------------- snapshot
proc eco_signatures {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "port/[$bterm getName]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [eco_signatures]

# Moves and clock cells are counted against the first round's input, A's
# routed database, so that the limit holds over all rounds.
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $out/[eco_setting ECO_REFERENCE 6_route].odb
set cells_reference [dict create]
foreach inst [[[$reference_db getChip] getBlock] getInsts] {
    dict set cells_reference [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
odb::dbDatabase_destroy $reference_db

# Clock cells: every cell with an output in a clock network.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
puts "eco_b: [dict size $cells_before] cells, [dict size $clock_cells] clock cells"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# ---------------------------------------------------------------- lists
# An endpoint's hold slack at a corner is the lower of the two modes'.
proc eco_b_read {file key} {
    upvar $key table
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line pin hold setup start
        if {$start eq "partition"} {
            set table($pin,partition) 1
        }
        foreach {name value} [list hold $hold setup $setup] {
            if {![string is double -strict $value]} {
                continue
            }
            if {![info exists table($pin,$name)] || $value < $table($pin,$name)} {
                set table($pin,$name) $value
            }
        }
    }
    close $handle
}

foreach corner_name {SS TT FF} {
    foreach mode_name {func_b shift_b} {
        foreach {dir key} [list $eco_lists now_$corner_name $eco_base base_$corner_name] {
            set file $dir/${mode_name}_$corner_name.endpoints
            if {![file isfile $file]} {
                error "eco_b: list $file is missing"
            }
            eco_b_read $file $key
        }
    }
}

# ================================================================ hold
# Delay cells and their delays at a light load (FF and SS, ps). TT and SS
# shortfalls are judged with the FF delay, which is the smallest.
set hold_cells {
    HB1xp67_ASAP7_75t_R 12 25
    HB2xp67_ASAP7_75t_R 18 40
    HB3xp67_ASAP7_75t_R 25 55
    HB4xp67_ASAP7_75t_R 33 75
}
foreach pattern $clock_hold_cells {
    unset_dont_use [get_lib_cells */$pattern]
}

# An endpoint is repaired where a corner reads it short of the margin and
# either below zero or worse than the base reading, which marks a path that
# an earlier round changed. A path from a partition is read partition_gap
# worse than its views give: flat timing of the released layouts at FF read
# such paths a median 7.0 ps and at worst 8.8 ps (A) and 8.2 ps (B) worse
# than the top's own timing through the views (scripts/partition_hold_gap).
set hold_need [dict create]
set hold_kept 0
foreach endpoint [array names now_FF *,hold] {
    set pin [lindex [split $endpoint ,] 0]
    set need 0.0
    set short 0
    foreach corner_name {SS TT FF} {
        if {![info exists now_${corner_name}($pin,hold)]} {
            continue
        }
        set gap 0.0
        if {[info exists now_${corner_name}($pin,partition)] || [info exists base_${corner_name}($pin,partition)]} {
            set gap $partition_gap
        }
        set hold [expr {[set now_${corner_name}($pin,hold)] - $gap}]
        set was $hold
        if {[info exists base_${corner_name}($pin,hold)]} {
            set was [expr {[set base_${corner_name}($pin,hold)] - $gap}]
        }
        if {$hold < $hold_margin && ($hold < 0 || $hold < $was - 0.5)} {
            set need [expr {max($need, $hold_margin - $hold)}]
            set short 1
        } elseif {$hold < $hold_margin} {
            incr hold_kept
        }
    }
    if {$short} {
        dict set hold_need $pin $need
    }
}
puts "eco_b: [dict size $hold_need] endpoints to repair for hold, $hold_kept readings under the margin left as the base had them"

proc hold_delay {cell column} {
    set index [lsearch -exact $::hold_cells $cell]
    return [lindex $::hold_cells [expr {$index + $column}]]
}

proc hold_driver {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return ""
    }
    return [$driver getInst]
}

set hold_resized 0
set hold_inserted 0
set hold_left {}
set hold_count 0
dict for {name need} $hold_need {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend hold_left "$name (an output port, [format %.1f $need] ps)"
        continue
    }
    set setup [expr {[info exists now_SS($name,setup)] ? $now_SS($name,setup) : 1e6}]

    # A delay cell that already drives the endpoint alone is sized up first.
    # New delay cells are named as the other stages name theirs, so that the
    # hold-buffer count finds them.
    set driver [hold_driver $pin]
    if {$driver ne "" && [lsearch -exact $hold_cells [[$driver getMaster] getName]] >= 0} {
        set master [[$driver getMaster] getName]
        set chosen ""
        foreach {cell fast slow} $hold_cells {
            set gain [expr {$fast - [hold_delay $master 1]}]
            set cost [expr {$slow - [hold_delay $master 2]}]
            if {$gain <= 0} {
                continue
            }
            if {$setup - $cost < $setup_reserve} {
                break
            }
            set chosen $cell
            if {$gain >= $need} {
                break
            }
        }
        if {$chosen ne "" && [hold_delay $chosen 1] - [hold_delay $master 1] >= $need} {
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$chosen] 0]
            $driver setPlacementStatus PLACED
            incr hold_resized
            puts [format "eco_b: hold %s %.1f ps short, %s %s to %s" $name $need [$driver getName] $master $chosen]
            continue
        }
    }

    # Otherwise a new delay cell goes in front of the endpoint.
    set chosen ""
    foreach {cell fast slow} $hold_cells {
        if {$setup - $slow < $setup_reserve} {
            break
        }
        set chosen $cell
        if {$fast >= $need} {
            break
        }
    }
    if {$chosen eq ""} {
        lappend hold_left [format "%s (%.1f ps short, setup %.1f ps)" $name $need $setup]
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    incr hold_count
    while {[$block findInst eco_hold_$hold_count] ne "NULL" || [$block findNet eco_hold_net_$hold_count] ne "NULL"} {
        incr hold_count
    }
    insert_buffer -buffer_cell $chosen -net [[$iterm getNet] getName] -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr hold_inserted
    puts [format "eco_b: hold %s %.1f ps short, %s %s inserted" $name $need eco_hold_$hold_count $chosen]
}
puts "eco_b: hold: $hold_resized delay cells sized up, $hold_inserted inserted, [llength $hold_left] left"
foreach entry $hold_left {
    puts "eco_b: hold left: $entry"
}

# ================================================================ slew
# Each signal net with a pin over slew_select at SS is taken in turn. A
# combinational driver takes the smallest larger size of its function and
# threshold voltage that brings every pin under slew_aim. Where none does,
# or the driver is a register, clock gate, delay cell, partition or port, a
# buffer goes in: beside the driver when the driver's own output is slow,
# else halfway along the wire to the loads. A resized cell keeps its nets
# and their extracted wires, so sizes are chosen on the extraction.
#
# Every change reroutes the net, and the reroute of a long net can come out
# longer than the route stage's: on the first trial round the rerouted nets
# ran on M2 to M5 at about twice their length (net9995, 90.9 um mostly on
# M6 before, 194.3 um after, 106.5 ps before and 310.2 ps after), and a
# halfway buffer on the scan_in[7] wire took u_group1/scan_in[3] from 36.4
# to 5.9 ps of setup slack. So no net is changed whose loads have less than
# slew_room of setup slack at SS on the extraction.
set slew_buffer  BUFx12f_ASAP7_75t_L
set slew_room    40.0

proc slew_candidates {master} {
    if {![regexp {^([A-Z0-9]+?)x([0-9]*p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> base size vt]} {
        return {}
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        return {}
    }
    set area [get_property $lib_cell area]
    set result {}
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $candidate]
        if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} {
            continue
        }
        set cell_area [get_property $candidate area]
        if {$cell_area > $area && [lsearch -index 1 $result $name] < 0} {
            lappend result [list $cell_area $name]
        }
    }
    return [lmap entry [lsort -real -index 0 $result] {lindex $entry 1}]
}

proc slew_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [get_ports [$bterm getName]]
    }
    return $pins
}

proc slew_worst {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

proc slew_centre {object} {
    set box [$object getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

set slew_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set pins [slew_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    set output [$net getFirstOutput]
    if {$output ne "NULL" && [dict exists $clock_cells [[$output getInst] getName]]} {
        continue
    }
    if {[llength [get_property [lindex $pins 0] clocks]]} {
        continue
    }
    set slew [slew_worst $pins slew_max]
    if {$slew ne "" && $slew > $slew_select} {
        lappend slew_nets $net
    }
}
puts "eco_b: slew: [llength $slew_nets] signal nets with a pin over $slew_select ps at SS"

set slew_resized 0
set slew_buffered 0
set slew_left {}
set slew_count 0
foreach net $slew_nets {
    set pins [slew_pins $net]
    set before [slew_worst $pins slew_max]
    set output [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$output eq "NULL"} {
        set driver_name "port [[lindex [$net getBTerms] 0] getName]"
        set master port
        set fixed 1
        set source [lindex [$net getBTerms] 0]
    } else {
        set driver [$output getInst]
        set driver_name [$driver getName]
        set master [[$driver getMaster] getName]
        set fixed [expr {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
                         || [string match ICG* $master] || [string match HB* $master]}]
        set source $output
    }

    set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set slack [slew_worst $load_pins slack_max]
    if {$slack ne "" && $slack < $slew_room} {
        lappend slew_left [format "%s (%s %s, %.1f ps, setup slack %.1f ps)" [$net getName] $driver_name $master $before $slack]
        continue
    }

    set best $master
    set best_slew $before
    if {!$fixed} {
        set cell [get_cells $driver_name]
        foreach candidate [slew_candidates $master] {
            replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
            set slew [slew_worst $pins slew_max]
            if {$slew < $best_slew} {
                set best $candidate
                set best_slew $slew
            }
            if {$slew <= $slew_aim} {
                break
            }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $master} {
            $driver setPlacementStatus PLACED
        }
    }
    if {$best_slew <= $slew_aim} {
        incr slew_resized
        puts [format "eco_b: slew %s %s to %s, %.1f to %.1f ps" $driver_name $master $best $before $best_slew]
        continue
    }
    if {[llength $loads] == 0} {
        lappend slew_left [format "%s (%s, %.1f ps, no cell load)" [$net getName] $driver_name $best_slew]
        continue
    }

    # A buffer beside a slow driver, or halfway to the loads on a slow wire.
    set driver_slew [expr {$output eq "NULL" ? 0.0 : [get_property [get_pins $driver_name/[[$output getMTerm] getName]] slew_max]}]
    lassign [slew_centre $source] x0 y0
    if {$driver_slew > $slew_aim - 20.0} {
        lassign [list $x0 $y0] x y
        set where "beside the driver"
    } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            lassign [slew_centre $iterm] lx ly
            set sum_x [expr {$sum_x + $lx}]
            set sum_y [expr {$sum_y + $ly}]
        }
        set x [expr {($x0 + $sum_x / [llength $loads]) / 2}]
        set y [expr {($y0 + $sum_y / [llength $loads]) / 2}]
        set where "halfway"
    }
    incr slew_count
    while {[$block findInst eco_b_slew_$slew_count] ne "NULL" || [$block findNet eco_b_slew_net_$slew_count] ne "NULL"} {
        incr slew_count
    }
    insert_buffer -buffer_cell $slew_buffer -net [$net getName] -load_pins $load_pins -location [list $x $y] \
        -buffer_name eco_b_slew_$slew_count -net_name eco_b_slew_net_$slew_count
    incr slew_buffered
    puts [format "eco_b: slew %s (%s %s, %.1f ps) gets eco_b_slew_%d %s at (%.1f, %.1f)" \
        [$net getName] $driver_name $best $before $slew_count $where $x $y]
}
puts "eco_b: slew: $slew_resized drivers resized, $slew_buffered nets buffered, [llength $slew_left] left"
foreach entry $slew_left {
    puts "eco_b: slew left: $entry"
}

# ================================================================ legalize
# New and resized cells go to free sites beside them. The stage stops when a
# clock cell changed or more than moved_limit percent of A's cells moved.
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set changed [expr {$hold_resized + $hold_inserted + $slew_resized + $slew_buffered}]
if {$changed == 0} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    puts "eco_b: nothing to change"
    save_stage $eco_stage
    exit
}
detailed_placement -max_displacement {100 100}
check_placement

set moved 0
set resized 0
set clock_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_reference $name]} {
        continue
    }
    lassign [dict get $cells_reference $name] master location
    set is_moved [expr {[$inst getLocation] ne $location}]
    set is_resized [expr {[[$inst getMaster] getName] ne $master}]
    incr moved $is_moved
    incr resized $is_resized
    if {($is_moved || $is_resized) && [dict exists $clock_cells $name]} {
        lappend clock_changes $name
    }
}
set moved_pct [expr {100.0 * $moved / [dict size $cells_reference]}]
puts [format "eco_b: %d cells added this round; against A, %d resized, %d moved (%.2f%% of %d), %d clock cells changed" \
    $added $resized $moved $moved_pct [dict size $cells_reference] [llength $clock_changes]]
if {[llength $clock_changes]} {
    error "eco_b: clock cells changed: [join $clock_changes { }]"
}
if {$moved_pct > $moved_limit} {
    error "eco_b: $moved_pct% of the cells moved, over $moved_limit%"
}

# A dry run ends here, for a look at the changes.
if {[eco_setting ECO_DRY 0]} {
    exit
}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ================================================================ routing
# The global router marks a net for rerouting when its pins change, not
# when a cell on it is only resized, so every touched net is reconnected
# once and gets new guides with its old wire gone.
set nets_after [eco_signatures]
set touched 0
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr touched
    }
}
puts "eco_b: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $out/reports/${eco_stage}_congestion.rpt

# A routed clock net read back from the database is checked against its
# non-default rule at the cell pins, which the route stage had accepted;
# the rule is taken off every net that keeps its wires.
set relaxed [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        dict set relaxed [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}

# DRT-1231 (a pin without access point) can stop the router on a net that
# the ECO did not touch: the wires of the nets on that cell are destroyed
# and the route runs again, at most three times.
proc eco_route {} {
    global out eco_stage block
    set command [list detailed_route -output_drc $out/reports/${eco_stage}_drc.rpt \
        -output_maze $out/reports/${eco_stage}_maze.log -verbose 1]
    for {set retry 0} {1} {incr retry} {
        if {![catch {tee -variable route_log $command} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $retry == 3} {
            error $message $::errorInfo $::errorCode
        }
        set names [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
            set name
        }]]
        if {$names eq ""} {
            error "eco_b: DRT-1231 without a pin name in the router's output"
        }
        global_route -start_incremental
        set ripped {}
        foreach name $names {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco_b: DRT-1231 names $name, which is no pin of the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                lappend ripped [$net getName]
            }
        }
        global_route -end_incremental
        puts "eco_b: DRT-1231 on [join $names {, }], retry [expr {$retry + 1}], wires destroyed on [join $ripped { }]"
        pin_access
    }
}

proc eco_markers {report} {
    set count 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}

# Markers that the router leaves are retried once, on their nets without
# rule or wires.
proc eco_marked_nets {report} {
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $handle
    return $nets
}

for {set attempt 0} {1} {incr attempt} {
    eco_route
    set markers [eco_markers $out/reports/${eco_stage}_drc.rpt]
    puts "eco_b: $markers DRC markers after the detailed route"
    if {$markers == 0 || $attempt > 0} {
        break
    }
    foreach name [eco_marked_nets $out/reports/${eco_stage}_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $net setNonDefaultRule NULL
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
if {$markers > 0} {
    error "eco_b: $markers DRC markers left"
}

# A net that the router left without a wire is given new guides and routed
# once more. The third trial round stopped on such nets after a clean route.
proc eco_unrouted {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

set unrouted [eco_unrouted]
if {[llength $unrouted]} {
    foreach net $unrouted {
        set pins [lmap iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        puts "eco_b: no wire on [$net getName] ([llength [$net getGuides]] guides): [join $pins { }]"
    }
    global_route -start_incremental
    foreach net $unrouted {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    eco_route
    set markers [eco_markers $out/reports/${eco_stage}_drc.rpt]
    puts "eco_b: $markers DRC markers after routing [llength $unrouted] nets again"
    if {$markers > 0} {
        error "eco_b: $markers DRC markers left"
    }
}
check_antennas -report_file $out/reports/${eco_stage}_antennas.rpt
if {![design_is_routed -verbose]} {
    error "eco_b: nets left unrouted"
}
save_stage $eco_stage
