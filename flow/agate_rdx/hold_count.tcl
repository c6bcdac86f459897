# ----------------------------------------------------------------------------
# hold_count.tcl : hold delay cells counted after each stage
# ----------------------------------------------------------------------------

# Hold cells are named as layout-metrics names them: the resizer's holdN
# and the routed stages' eco_hold_N.
proc report_hold_cells {stage} {
    global out
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set total [expr {$total + $area}]
        if {[regexp {(^|/)(eco_)?hold_?\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set handle [open $out/reports/${stage}_hold_cells.txt w]
    puts $handle [format "hold_cells     %d" $hold_count]
    puts $handle [format "hold_area_um2  %.1f" $hold_area]
    puts $handle [format "hold_area_pct  %.2f" [expr {100.0 * $hold_area / $total}]]
    close $handle
    puts [format "hold: %s, %d hold cells, %.1f um2, %.2f%% of the standard-cell area" \
        $stage $hold_count $hold_area [expr {100.0 * $hold_area / $total}]]
}
