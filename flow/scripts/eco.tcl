# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed level, with a partial reroute
# ---------------------------------------------------------------------------
source flow/scripts/setup.tcl
load_stage 6_3_route
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
file mkdir $build_dir/reports
set report $build_dir/reports/6_4_eco
file delete -force $build_dir/6_4_eco.abandoned

# Margins of the repair on extracted wires
set eco_setup_margin 5
set eco_hold_margin  5

# ---------------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------------

# The SDC is read after the parasitics, since its port budgets count from
# the clock arrival that the extracted tree gives.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_3_route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set worst [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
puts [format "before: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$worst]

# A level may have edits of its own on the routed database
# (flow/LEVEL/eco.tcl), made below with the repair.
set level_edits [file exists flow/$level/eco.tcl]

# ---------------------------------------------------------------------------
# Violations left by the detailed route
# ---------------------------------------------------------------------------

# The router may end its passes with violations left (droute_end_iter). The
# signal and clock nets that its report names at each of them lose their
# wires below and are routed again with the repair. A line of the report
# that does not parse stops the stage.
proc route_violations {file} {
    set violations {}
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set entry {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
            if {$entry ne ""} {
                error "$file:$number: violation without a bbox line"
            }
            set entry [dict create type $type sources {}]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources] && $entry ne ""} {
            dict set entry sources [regexp -all -inline {\S+} $sources]
        } elseif {[regexp {^\s*congestion information:} $line] && $entry ne ""} {
            continue
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer] && $entry ne ""} {
            dict set entry bbox [list $x1 $y1 $x2 $y2]
            dict set entry layer $layer
            lappend violations $entry
            set entry {}
        } else {
            error "$file:$number: unparsed line: $line"
        }
    }
    if {$entry ne ""} {
        error "$file: the last violation has no bbox line"
    }
    return $violations
}

set route_report $build_dir/reports/6_3_route.drc.rpt
if {![file exists $route_report]} {
    error "the detailed route's report $route_report is missing"
}
set violation_nets {}
set unrepairable 0
set violations [route_violations $route_report]
foreach violation $violations {
    set found 0
    foreach source [dict get $violation sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set violation_nets $name $net
        set found 1
    }
    if {!$found} {
        incr unrepairable
        puts "route violation without a signal or clock net: [dict get $violation type]\
              on [dict get $violation layer] at [dict get $violation bbox] ([dict get $violation sources])"
    }
}
puts "[llength $violations] violations left by the detailed route: [dict size $violation_nets] nets to reroute,\
      $unrepairable violations with none"
# A level may leave those nets' wires as the route left them
# (eco_reroute_violations 0), where they cross a band too full to route
# again in one piece; the reroute's passes still work on their violations.
if {[info exists eco_reroute_violations] && !$eco_reroute_violations} {
    puts "their wires are kept (eco_reroute_violations 0)"
    set violation_nets {}
}
set design_repair  [expr {[info exists eco_design_repair] && $eco_design_repair}]
set reroute_needed [expr {$level_edits || $design_repair || [dict size $violation_nets] > 0}]
set full_repair [expr {![info exists eco_full_repair] || $eco_full_repair}]

# A level that meets timing on its routed wires is passed on as it is, since
# even a small reroute takes the detailed router's full passes.
if {[tcl::mathfunc::min {*}$worst] >= 0 && !$reroute_needed} {
    puts "no repair needed"
    write_stage 6_4_eco
    file copy -force $build_dir/6_3_route.spef $build_dir/6_4_eco.spef
    exit
}

# ---------------------------------------------------------------------------
# Threshold swaps
# ---------------------------------------------------------------------------

# RVT cells on the paths within the setup margin become LVT, as long as hold
# stays above its margin or, if it is already below, where it was. The wires
# stay as they are, so the routed parasitics still hold.
source flow/scripts/vt_swap.tcl
if {[tcl::mathfunc::min {*}$worst] < 0} {
    set hold_floor [tcl::mathfunc::min $eco_hold_margin [lindex $worst 1] [lindex $worst 2]]
    set swaps [swap_vt $eco_setup_margin $hold_floor 6]
    set worst [worst_slacks]
    puts [format "after %d threshold swaps: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $swaps {*}$worst]
}
if {[tcl::mathfunc::min {*}$worst] >= 0 && !$reroute_needed} {
    puts "no reroute needed"
    write_stage 6_4_eco
    file copy -force $build_dir/6_3_route.spef $build_dir/6_4_eco.spef
    exit
}

# A level may stop after the swaps (eco_full_repair 0), where this session's
# slack is not to be trusted; it then goes on with its misses to sign-off.
if {!$full_repair && !$reroute_needed} {
    puts "no further repair in this level's ECO (eco_full_repair 0); passed on with the swaps"
    write_stage 6_4_eco
    file copy -force $build_dir/6_3_route.spef $build_dir/6_4_eco.spef
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every instance as it was, so that the nets of the new, resized and moved
# cells can be found afterwards.
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets_before [$iterm getName] [$net getName]
        }
    }
}

global_route -start_incremental
if {$level_edits} {
    source flow/$level/eco.tcl
    set worst [worst_slacks]
    puts [format "after the level's edits: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$worst]
}
# A level may ask for design repair on the extracted wires (eco_design_repair),
# for the slew misses that the routed wires bring.
if {$design_repair} {
    repair_design
}
if {$full_repair && [tcl::mathfunc::min {*}$worst] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}
report_time "repair"

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A level may keep new and resized cells a few sites from their neighbours
# (eco_cell_padding), so that the pins of the cells beside them keep their
# access points in the reroute.
set padded {}
if {[info exists eco_cell_padding] && $eco_cell_padding > 0} {
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            lappend padded [$inst getName]
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -left $eco_cell_padding -right $eco_cell_padding
    }
    puts "[llength $padded] new or resized cells padded by $eco_cell_padding sites"
}
detailed_placement
if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins are new, resized, moved or reconnected lose their wires and
# are routed again.
set touched {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {$changed || ![dict exists $nets_before [$iterm getName]]
            || [dict get $nets_before [$iterm getName]] ne [$net getName]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $nets_before {
    set net [[block] findNet $net]
    if {$net ne "NULL"} {
        set iterm [[block] findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            dict set touched [$net getName] $net
        }
    }
}
set touched [dict merge $touched $violation_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental
report_time "incremental global route"

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------

if {![info exists droute_end_iter]} {
    set droute_end_iter 64
}
set route_args [list -output_drc $report.drc.rpt -droute_end_iter $droute_end_iter -verbose 1]

# The detailed route, with its retries at pins without access points
# (flow/scripts/reroute.tcl); where it cannot finish, the routed level is
# passed on unchanged.
set reroute_abandon {
    set channel [open $build_dir/6_4_eco.abandoned w]
    puts $channel "$message; the routed level is passed on unchanged"
    close $channel
    # The copies get the time of this stage, so that make sees it done.
    foreach suffix {odb spef} {
        file copy -force $build_dir/6_3_route.$suffix $build_dir/6_4_eco.$suffix
        file mtime $build_dir/6_4_eco.$suffix [clock seconds]
    }
}
source flow/scripts/reroute.tcl
check_antennas -report_file $report.antennas.rpt
report_time "detailed route"

write_stage 6_4_eco

# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_4_eco.spef
}
puts [format "after: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
          [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
