# ---------------------------------------------------------------------------
# stage_views.tcl : netlist and estimated parasitics of a stage before routing
# ---------------------------------------------------------------------------
# Run in the level's environment by 'make -f flow/checks.mk estimate', which
# then reads them with the project's clock check and flat timing. The
# parasitics are the placement estimate with the clock wires taken as M5 at
# the clock tree stage, as that stage takes them, and the global route's
# estimate after it. They serve to judge a tree before routing: no figure
# read from them is a sign-off result.
source flow/scripts/setup.tcl
set stage    $::env(ESTIMATE_STAGE)
set out      $::env(ESTIMATE_DIR)/$level
if {$stage ni {6_1_cts 6_2_groute}} {
    error "ESTIMATE_STAGE must be 6_1_cts or 6_2_groute, not '$stage'"
}
load_stage $stage
set ::clock_tree_built 1
read_constraints
file mkdir $out
set_wire_rc -clock -layer M5
set source [expr {$stage eq "6_1_cts" ? "-placement" : "-global_routing"}]
estimate_parasitics $source -spef_file $out/$stage.spef
# One file a corner is written, the same at both (one set of layer values);
# the checks read the slow corner's.
if {![file exists $out/${stage}_slow.spef]} {
    error "estimate_parasitics wrote no $out/${stage}_slow.spef"
}
file rename -force $out/${stage}_slow.spef $out/$stage.spef
file delete $out/${stage}_fast.spef
write_verilog $out/$stage.v
puts "stage views: $out/$stage.v and $out/$stage.spef ($source)"
