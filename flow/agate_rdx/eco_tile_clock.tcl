# ----------------------------------------------------------------------------
# eco_tile_clock.tcl : tile SRAM clocks taken off gated branches
# ----------------------------------------------------------------------------

# The tree stage feeds each tile's clock buffer from the net of the register
# leaf nearest its pin. In run t11 that leaf sat behind a column assembler
# clock gate, so both tiles were clocked through it, and sign-off's
# equivalence check found their clk inputs different from the synthesized
# netlist. Each such buffer is moved onto the nearest ungated clock net whose
# arrival lies within 20 ps of the one it had.

source flow/agate_rdx/clock.tcl

set tile_block [ord::get_db_block]
sta::worst_slack_cmd max

proc tile_gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc tile_net_arrival {net} {
    set driver [$net getFirstOutput]
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

set tile_moved 0
foreach inst [$tile_block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_macro_masters} {
        continue
    }
    set tile_buffer [[[$inst findITerm $clock_macro_pin] getNet] getFirstOutput]
    if {$tile_buffer eq "NULL"} {
        continue
    }
    set tile_buffer [$tile_buffer getInst]
    set tile_input [$tile_buffer findITerm A]
    set tile_net [$tile_input getNet]
    if {$tile_net eq "NULL" || ![tile_gated $tile_net]} {
        continue
    }
    set tile_arrival [tile_net_arrival $tile_net]
    lassign [$tile_buffer getLocation] tile_x tile_y

    set tile_best ""
    set tile_best_distance 1e30
    foreach net [$tile_block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || [tile_gated $net]} {
            continue
        }

        # the trunk's double-width wires are left alone, as are partition branches
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            continue
        }
        set branch 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set branch 1
            }
        }
        if {$branch} {
            continue
        }
        if {abs([tile_net_arrival $net] - $tile_arrival) > 20.0} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $tile_x) + abs($y - $tile_y)}]
        if {$distance < $tile_best_distance} {
            set tile_best $net
            set tile_best_distance $distance
        }
    }
    if {$tile_best eq ""} {
        error "eco_tile_clock: no ungated clock net within 20 ps of [$tile_net getName] for [$inst getName]"
    }
    $tile_input disconnect
    $tile_input connect $tile_best
    incr tile_moved
    puts [format "eco_tile_clock: %s from %s (%.1f ps) to %s (%.1f ps), driver %.1f um away" \
        [$tile_buffer getName] [$tile_net getName] $tile_arrival [$tile_best getName] \
        [tile_net_arrival $tile_best] [expr {double($tile_best_distance) / [$tile_block getDbUnitsPerMicron]}]]
}
puts "eco_tile_clock: $tile_moved tile clock buffers moved onto ungated nets"
