# ----------------------------------------------------------------------------
# stage_finish.tcl : fill, final database, parasitics and reports
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/config.tcl
# The top finishes its ECO database, the partition its routed one.
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_route"}]
read_db $out/$finish_from.odb
read_repair_corners {SS FF}
apply_settings
set ::clock_tree_built 1
read_mode_sdc func
file mkdir $out/reports

# ================================================================ fill
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ================================================================ final database
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v

# ================================================================ parasitics
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner SS $out/6_final.spef
read_spef -corner FF $out/6_final.spef

# ================================================================ reports
report_worst_paths 6_final 20
report_clock_skew -setup -digits 1 > $out/reports/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $out/reports/6_final_skew.rpt
report_clock_latency -digits 1 > $out/reports/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $out/reports/6_final_electrical.rpt
write_figures 6_final

# ================================================================ GDS
# Cells stay instances of the kit's layouts, streamed with the platform's
# layer map. The technology file lists the LEFs relative to the DEF's own
# folder, since KLayout otherwise drops the vias with only a warning.
set lef_files [list $tech_lef {*}$cell_lefs]
foreach macro $macros {
    lappend lef_files [macro_lef $macro]
}
foreach name $blocks {
    lappend lef_files [file normalize build/$name/abstract/$name.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files {*}$lef_files --reference-dir [file normalize $out] >@ stdout 2>@ stderr

set gds_files {}
foreach vt $vt_list {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach name $blocks {
    lappend gds_files [file normalize build/$name/6_final.gds]
}

# The kit's SRAMs have no layout and stay black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=$out/6_final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
