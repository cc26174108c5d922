# ---------------------------------------------------------------------------
# corner_repair.tcl : one-corner repair session of the top
# ---------------------------------------------------------------------------
# Run by flow/enc_top/groute.tcl and flow/enc_top/eco.tcl, one openroad
# session a step, with the REPAIR_* variables that they set.

set repair_step $::env(REPAIR_STEP)
if {$repair_step eq "report"} {
    set repair_corner $::env(REPAIR_CORNER)
} else {
    set repair_corner [dict get {clock slow wires slow setup slow hold fast final slow} $repair_step]
}
if {$repair_corner ni {slow fast}} {
    error "corner_repair.tcl: unknown corner $repair_corner"
}

# setup.tcl loads both corners, and with both in one session OpenSTA mixes
# axi_clk's source latency between them (settings.tcl, corner_repair), so
# define_corners and read_liberty are narrowed to this session's corner
# before it runs.
rename define_corners define_all_corners
proc define_corners {args} {
    define_all_corners $::repair_corner
}
rename read_liberty read_any_liberty
proc read_liberty {args} {
    set at [lsearch -exact $args -corner]
    if {$at >= 0 && [lindex $args [expr {$at + 1}]] ne $::repair_corner} {
        return
    }
    read_any_liberty {*}$args
}

source flow/scripts/setup.tcl
read_db $::env(REPAIR_INPUT)
set report $::env(REPAIR_REPORT)
set tag [dict get {slow SS fast FF} $repair_corner]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_routing_adjustments

# The port budgets count from the routed clock tree, so the SDC is read
# again on the global route's parasitics, or after the extracted ones.
set routed [expr {[info exists ::env(REPAIR_SPEF)] && $::env(REPAIR_SPEF) ne ""}]
set ::clock_tree_built 1
if {$routed} {
    read_spef $::env(REPAIR_SPEF)
    lassign $::env(REPAIR_MARGINS) setup_margin hold_margin
} else {
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc electrical_misses {check} {
    set count 0
    set worst 0.0
    tee -quiet -variable text [list report_check_types -$check -violators]
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> limit value slack]} {
            incr count
            set worst [expr {max($worst, $value)}]
        }
    }
    return [list $count $worst]
}

proc corner_figures {label} {
    global tag
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
        }
    }
    lassign [electrical_misses max_slew] slews worst_slew
    lassign [electrical_misses max_capacitance] caps worst_cap
    lassign [electrical_misses max_fanout] fanouts worst_fanout
    set figures [dict create \
        cells      $cells \
        setup_wns  [format %.1f [sta::worst_slack -max]] \
        setup_tns  [format %.1f [sta::total_negative_slack -max]] \
        setup_ends [sta::endpoint_violation_count max] \
        hold_wns   [format %.1f [sta::worst_slack -min]] \
        hold_tns   [format %.1f [sta::total_negative_slack -min]] \
        hold_ends  [sta::endpoint_violation_count min] \
        slew_miss  $slews \
        slew_worst [format %.1f $worst_slew] \
        cap_miss   $caps \
        fanout_miss $fanouts]
    dict for {key value} $figures {
        puts [format "%s %s %-12s %s" $label $tag $key $value]
    }
    return $figures
}

corner_figures "before $repair_step:"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

proc reroute_changes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# On the routed top the ECO's session places and reroutes what changes
# here, and repairs the slew itself (eco_design_repair). The repair still
# runs within an incremental global route: outside one, the router's
# callback on a reconnected pin crashed repair_timing (SIGSEGV in
# GlobalRouter::addDirtyNet). That route is never ended here, since on the
# routed wires it stops with congestion (GRT-0116), and the ECO's session
# reroutes the changes. Setup repair sizes, swaps and clones but does not
# buffer, since rebuffering stopped with RSZ-0074 on top 13 (no tree from
# the global routes of u_input/_1652_).
if {$routed} {
    set routed_setup [list -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering]
    global_route -start_incremental
    switch $repair_step {
        clock {
            source flow/enc_top/clock_eco.tcl
            # The delay buffers are taken out in the database, which leaves
            # OpenSTA's source paths of the generated clocks on the removed
            # pins: timing then crashed (SIGSEGV in
            # Genclks::copyGenClkSrcPaths, top 56, where wclk_out's branch
            # lost a buffer). The constraints are read again to rebuild them.
            if {!$dry} {
                read_constraints
                set_propagated_clock [all_clocks]
            }
        }
        wires {
            source flow/enc_top/wire_eco.tcl
        }
        setup {
            repair_timing {*}$routed_setup
        }
        hold {
            repair_timing -hold -hold_margin $hold_margin -setup_margin 0
        }
        final {
            if {$eco_setup_repair} {
                repair_timing {*}$routed_setup
            }
            repair_timing -hold -hold_margin $hold_margin -setup_margin 0
        }
        report {}
        default {
            error "corner_repair.tcl: unknown step $repair_step on the routed top"
        }
    }
    report_time "$repair_step repair at $tag"
} else {
    switch $repair_step {
        setup {
            # Design repair follows timing repair, whose buffer removal on
            # top 13 took out slew buffers (604.6 ps after it).
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
            reroute_changes
            repair_design
            reroute_changes
            report_time "setup repair at SS"
        }
        hold {
            # Setup is checked at SS in the next session, where what the hold
            # buffers cost is repaired without taking them out again.
            repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
            reroute_changes
            report_time "hold repair at FF"
        }
        final {
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
            repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
            reroute_changes
            repair_design
            reroute_changes
            report_time "setup check and design repair at SS"

            repair_antennas -iterations 5 -ratio_margin 30
            check_placement -verbose
            check_antennas -report_file $report.antennas.rpt
            report_time "antenna repair"
            estimate_parasitics -global_routing
        }
        report {}
        default {
            error "corner_repair.tcl: unknown step $repair_step"
        }
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set figures [corner_figures "after $repair_step:"]
if {$repair_step in {final report} && !$routed} {
    if {$repair_corner eq "slow"} {
        report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $report.setup.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
    } else {
        report_checks -path_delay min -group_path_count 10 > $report.hold.rpt
    }
    set channel [open $report.$repair_corner.figures w]
    puts $channel $figures
    close $channel
}
if {$repair_step ne "report"} {
    write_db $::env(REPAIR_OUTPUT)
}

# Netlist of the routed top for the ECO's session: instances, nets and
# connections of signal and clock nets
if {$routed && $repair_step eq "final"} {
    set channel [open $::env(REPAIR_NETLIST) w]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            puts $channel [list net [$net getName] [$net getSigType]]
        }
    }
    foreach inst [[block] getInsts] {
        puts $channel [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                puts $channel [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            }
        }
    }
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            puts $channel [list port [$bterm getName] [$net getName]]
        }
    }
    close $channel
}
