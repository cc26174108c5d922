# ---------------------------------------------------------------------------
# groute.tcl : global route, repair on its parasitics, antenna diodes
# ---------------------------------------------------------------------------
source flow/scripts/setup.tcl
load_stage 6_1_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_routing_adjustments
file mkdir $build_dir/reports
set report $build_dir/reports/6_2_groute

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 30 -congestion_report_file $report.congestion.rpt -verbose
report_time "global route"
if {[file exists flow/$level/groute.tcl]} {
    source flow/$level/groute.tcl
}

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

# The port budgets are read again on the routed clock tree.
estimate_parasitics -global_routing
read_constraints
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_design.rpt
report_time "design repair"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_timing.rpt
report_time "timing repair"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report.antennas.rpt
report_time "antenna repair"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
stage_metrics 6_2_groute

write_stage 6_2_groute
