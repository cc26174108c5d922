# ---------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints of a level, resolved
# ---------------------------------------------------------------------------
set level    $::env(LEVEL)
set routed   $::env(ROUTED)
set out      $::env(SDC_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $routed

foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS] $group]
    }
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_spef [file rootname $routed].spef

# The SDC as sign-off reads it: the mode's variable alone, the tree built
# and the clocks propagated. Budgets from at_mean_arrival then refer to the
# register that it picks, which write_sdc keeps as -reference_pin.
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $out]
write_sdc -no_timestamp $out
