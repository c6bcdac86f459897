# ----------------------------------------------------------------------------
# route_global.tcl : agate_rdx global route and repair on its parasitics
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
source flow/$block/clock.tcl
read_db $out/5_cts.odb
read_repair_corners {SS FF}
apply_settings
set ::clock_tree_built 1
read_mode_sdc func
file mkdir $out/reports

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Cells put in by a step are legalized at once, every other cell held.
proc legalize_new {cells reach} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement [list $reach $reach]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# ================================================================ tied ports
# Synthesis ties the merge's 51 constant m_list_tdata ports to one TIELO,
# which gave 170 to 252 ps at the ports once routed (run t13). Each port of
# a tie net gets a tie cell of its own in the first row inside its edge, on
# a net of its own name. A net that bears a port's name keeps that port, so
# that the netlist never assigns one port to another (run t14).
set core [$db_block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set tie_cells {}
foreach net [$db_block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$net getBTerms]]
    if {[llength $ports] == 0 || [llength $ports] + [llength [$net getITerms]] <= 2} {
        continue
    }
    set keep ""
    foreach bterm $ports {
        if {[$bterm getName] eq [$net getName]} {
            set keep $bterm
        }
    }
    if {$keep eq "" && [llength [$net getITerms]] == 1} {
        set keep [lindex $ports 0]
    }
    foreach bterm $ports {
        if {$bterm eq $keep} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found px py
        set x [expr {min(max(double($px) / $dbu, $core_x0 + 0.5), $core_x1 - 1.0)}]
        set y [expr {min(max(double($py) / $dbu, $core_y0 + 0.5), $core_y1 - 1.0)}]
        set index [llength $tie_cells]
        set inst [odb::dbInst_create $db_block [[$driver getInst] getMaster] tie_port_$index]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set name [$bterm getName]
        if {[$db_block findNet $name] ne "NULL"} {
            set name tie_port_net_$index
        }
        set tie_net [odb::dbNet_create $db_block $name]
        $bterm disconnect
        $bterm connect $tie_net
        [$inst findITerm [[$driver getMTerm] getName]] connect $tie_net
        lappend tie_cells $inst
    }
    puts "route: [$net getName] had [llength $ports] ports, [expr {[llength $ports] - ($keep ne "" ? 1 : 0)}] given tie cells of their own"
}
global_connect
legalize_new $tie_cells 20
puts "route: [llength $tie_cells] tie cells for ports"

# ================================================================ global route
pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out/reports/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_paths 6_grt_pre_repair 10

# ================================================================ crossings
# The partitions take M1 to M6 and the top routes up to M7, which runs
# north-south, so a net whose ends face each other across a partition goes
# round it through the 2.16 um strip at the die edge, where no buffer can
# stand. Such nets are taken through the spine with buffers. The global
# route shows the detour, and its parasitics read the far end's slew about
# 20% under the extraction on these nets, so the rule's slew test is set
# that much under the one used on the extraction.
set eco_cross_slew_aim 90.0
source flow/agate_rdx/eco_crossings.tcl
set cross_cells {}
foreach inst [$db_block getInsts] {
    if {[string match eco_cross_* [$inst getName]]} {
        lappend cross_cells $inst
    }
}
legalize_new $cross_cells 100

# ================================================================ slew and capacitance
# With global-route parasitics, repair_design legalizes its own cells with
# the legalizer's default reach of 500 sites and 100 rows. On this top it
# buffers some nets at points over a partition, beyond that reach, and
# stopped with DPL-0036 (wire15118, wire15122, wire15139) whatever the
# -max_wire_length, and a repair on placement parasitics followed by an
# incremental route crashed in the router (addDirtyNet). Slew and
# capacitance are therefore repaired on placement parasitics, legalized
# within 100 um, and the design is routed again from scratch.
#
# Placement parasitics read long top nets 20 to 30 ps under the extraction
# at 150 ps (rounds 3 to 14 of the routed top), so the repair keeps a
# quarter of the limit in hand. That also leaves the B stepping's 110 ps
# limit nearly met.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10
detailed_placement -max_displacement {100 100}
global_route -congestion_iterations 100 \
    -congestion_report_file $out/reports/6_grt_congestion_design.rpt
estimate_parasitics -global_routing

# Nets still slow on the global routes, where the router has taken them
# round a block, have their drivers sized there. A resized cell keeps its
# net's route. The aim lies under the extraction's 120 ps, by the global
# routes' error on long nets, and under B's limit.
set eco_resize_aim 100.0
source flow/agate_rdx/eco_resize.tcl
report_check_types -max_slew -max_capacitance -violators > $out/reports/6_grt_design_electrical.rpt

# ================================================================ setup
# Setup is repaired on the routes. Hold is repaired in the next stage, with
# the fast corner alone. On global-route parasitics, repair_timing stopped
# with EST-0104 (inconsistent parasitics state) as soon as an endpoint
# missed, even straight after a new global route and estimate (run t22),
# so it runs on placement parasitics, as repair_design does above, and the
# routed stages repair setup again on the extraction.
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_setup_margin
detailed_placement -max_displacement {100 100}
global_route -congestion_iterations 100 \
    -congestion_report_file $out/reports/6_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# ================================================================ reports
report_worst_paths 6_grt_setup 20
write_figures 6_grt_setup
save_stage 6_grt_setup
