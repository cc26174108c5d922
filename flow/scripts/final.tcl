# ---------------------------------------------------------------------------
# final.tcl : fill, extraction, final reports and outputs
# ---------------------------------------------------------------------------
source flow/scripts/setup.tcl
# The ECO's database, or the post-route ECO's where the level has one
# (flow/level.mk, FINAL_INPUT)
load_stage $::env(FINAL_INPUT)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
    set vt_tag [string map {VT ""} $vt]
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the outputs are written first.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_time "extraction"

# The SDC is read after extraction, since its port budgets count from the
# clock arrival that the extracted tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

file mkdir $build_dir/reports
set report $build_dir/reports/6_final
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_clock_skew -setup > $report.skew.rpt
report_parasitic_annotation -report_unannotated > $report.annotation.rpt
stage_metrics 6_final

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

set picture runs/${level}_route.png
if {[info exists ::env(ROUTE_PICTURE)] && $::env(ROUTE_PICTURE) ne ""} {
    set picture $::env(ROUTE_PICTURE)
}
if {![info exists picture_width]} {
    set picture_width [expr {max(800, round(4 * [microns [[[block] getDieArea] dx]]))}]
}
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $picture
