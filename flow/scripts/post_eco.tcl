# ---------------------------------------------------------------------------
# post_eco.tcl : post-route ECO judged on the ECO's extracted wires
# ---------------------------------------------------------------------------
# A level with settings in flow/LEVEL/post_eco.tcl gets this stage between
# its ECO and its final stage (flow/level.mk). Every change is judged on
# the SPEF that the ECO extracted, never on wire-load models:
#   1. slew: each driver of a net with a slew miss at SS is sized within
#      its family, to the first master that brings the net's standard-cell
#      pins post_eco_slew_margin ps under their limit without a setup or
#      hold loss at its pins. A threshold twin with the same outline, pins
#      and obstructions keeps every wire and is swapped at once; a wider
#      master is kept for step 2.
#   2. in an incremental global route: the wider masters; each clock net
#      whose sinks' slew at SS exceeds post_eco_clock_slew ps is split
#      between two buffers of its driver's master, each at the centre of
#      one half of the sinks; and each hold miss at FF between registers
#      of one clock gets a buffer of post_eco_hold_cell before its pin.
#      The changed cells are legalized with every other cell locked, their
#      nets lose their wires and are routed again (flow/scripts/reroute.tcl).
# Where the reroute cannot finish, the level is passed on with the swaps of
# step 1 alone, which need no reroute.
source flow/scripts/setup.tcl
source flow/scripts/vt_swap.tcl
source flow/$level/post_eco.tcl
load_stage 6_4_eco
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
file mkdir $build_dir/reports
set report $build_dir/reports/6_5_post_eco
file delete -force $build_dir/6_5_post_eco.abandoned

# The SDC is read after the parasitics, since its port budgets count from
# the clock arrival that the extracted tree gives.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_4_eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# Pins over their slew limit at SS: a list of {pin limit slew} in ps. A
# line of the report that looks like a violation and does not parse stops
# the stage.
proc slew_misses {} {
    tee -quiet -variable text {report_check_types -max_slew -violators -scene slow}
    set misses {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
            error "unparsed line of the slew report: $line"
        }
        lappend misses [list $pin $limit $value]
    }
    return $misses
}

# Worst slew at SS over the standard-cell and port pins of a net (the
# pins that have a limit)
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Worst slew at SS over the clock pins of the registers and clock gates
# that a clock net drives (the clock slew limit's pins; clock buffers'
# inputs and partitions' clock pins are not among them)
proc sink_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc clock_nets {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} continue
        lappend nets $net
    }
    return $nets
}

proc figures {label} {
    set misses [slew_misses]
    set worst_slew 0.0
    foreach miss $misses {
        set worst_slew [expr {max($worst_slew, [lindex $miss 2])}]
    }
    set worst_clock 0.0
    foreach net [clock_nets] {
        set worst_clock [expr {max($worst_clock, [sink_slew $net])}]
    }
    puts [format "%s: %d slew misses at SS (worst %.1f ps), clock slew at SS %.1f ps, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
              $label [llength $misses] $worst_slew $worst_clock \
              [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}
figures "before"

# ---------------------------------------------------------------------------
# 1. Slew: sizing of the drivers
# ---------------------------------------------------------------------------

proc is_dont_use {name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Masters of a cell's family with its pins and at least its width: the
# threshold twin with its footprint first, then by width, RVT before LVT.
proc size_candidates {master} {
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[RL]$} [$master getName] -> family]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set twin [lvt_twin $master]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {$other eq $master || $other eq $twin || [is_dont_use $name]
                || ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_\[RL\]\$" $name]
                || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins
                || [$other getWidth] <= [$master getWidth]} continue
            lappend candidates [list [$other getWidth] [string match *_L $name] $name $other]
        }
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {lindex $entry 3}]
    if {$twin ne ""} {
        set ordered [linsert $ordered 0 $twin]
    }
    return $ordered
}

proc pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    # An unconstrained pin reads as a very large slack.
    return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

# The figures that a size must keep: the slew of the driven net and of the
# nets that drive the cell, setup at the drivers of those, hold at the cell.
proc size_state {cell} {
    set output_pins [get_pins -of_objects $cell -filter "direction==output"]
    set input_nets {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend input_nets $net
        }
    }
    set output_slew 0.0
    set hold 1e30
    foreach pin $output_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set output_slew [expr {max($output_slew, [net_slew $net])}]
        }
        set hold [expr {min($hold, [pin_slack $pin min])}]
    }
    set input_slew 0.0
    set setup 1e30
    foreach net $input_nets {
        set input_slew [expr {max($input_slew, [net_slew $net])}]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set setup [expr {min($setup, [pin_slack $driver max])}]
        }
    }
    return [list $output_slew $input_slew $setup $hold]
}

set misses [slew_misses]
set drivers {}
foreach miss $misses {
    lassign $miss pin_name limit
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_full_name [$driver instance]]
        if {![dict exists $drivers $cell] || [dict get $drivers $cell] > $limit} {
            dict set drivers $cell $limit
        }
    }
}

set swapped {}
set resized {}
set unsized {}
foreach cell_name [lsort [dict keys $drivers]] {
    set limit  [dict get $drivers $cell_name]
    set cell   [get_cells $cell_name]
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    # A net held constant by case analysis (test_mode, scan_en) is left as
    # it is: trial sizes of its driver lost the constant in OpenSTA (top
    # 56g: setup at SS read -1,389.6 ps after them).
    set constant 0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set constant 1
        }
    }
    if {[$master isBlock] || [$inst isDoNotTouch] || $constant} {
        lappend unsized $cell_name
        continue
    }
    lassign [size_state $cell] output_before input_before setup_before hold_before
    set target [expr {$limit - $post_eco_slew_margin}]
    set chosen ""
    foreach candidate [size_candidates $master] {
        replace_cell $cell [$candidate getName]
        lassign [size_state $cell] output input setup hold
        replace_cell $cell [$master getName]
        if {$output <= $target
            && $input <= max($target, $input_before)
            && $setup >= min($setup_before, 0.0)
            && $hold >= min($hold_before, $post_eco_hold_margin)} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        lappend unsized $cell_name
    } elseif {[footprint $chosen] eq [footprint $master]} {
        replace_cell $cell [$chosen getName]
        dict set swapped $cell_name [list [$master getName] [$chosen getName]]
    } else {
        dict set resized $cell_name [list [$master getName] [$chosen getName]]
    }
}
puts "slew: [dict size $drivers] drivers of nets over the limit at SS; [dict size $swapped] threshold swaps,\
      [dict size $resized] wider masters for the reroute, [llength $unsized] left as they are"
foreach cell_name $unsized {
    puts "  not sized: $cell_name ([[[sta::sta_to_db_inst [get_cells $cell_name]] getMaster] getName])"
}
# The constraints are read again after the trial sizes, so that the
# figures below and the hold misses do not rest on OpenSTA's state after
# them.
read_constraints
set_propagated_clock [all_clocks]
figures "after the swaps"

# The swaps need no reroute: this database is passed on if the reroute
# below cannot finish.
set swapped_db $build_dir/6_5_post_eco.swapped.odb
write_db $swapped_db

# ---------------------------------------------------------------------------
# 2. Changes that move cells, and their reroute
# ---------------------------------------------------------------------------

set changed {}

global_route -start_incremental

dict for {cell_name pair} $resized {
    replace_cell [get_cells $cell_name] [lindex $pair 1]
    lappend changed [sta::sta_to_db_inst [get_cells $cell_name]]
}

# Clock nets whose sinks' slew at SS exceeds the bound: two-means of the
# sinks' places, seeded with the two that stand furthest apart; the driver
# moves to the centre of the half nearer to it, and a copy of it, on the
# same input net, drives the other half from that half's centre.
proc sink_halves {sinks} {
    set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
    set far -1
    set seeds {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            lassign [lindex $points $i] xi yi
            lassign [lindex $points $j] xj yj
            set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
            if {$distance > $far} {
                set far $distance
                set seeds [list [lindex $points $i] [lindex $points $j]]
            }
        }
    }
    set centres $seeds
    for {set round 0} {$round < 10} {incr round} {
        set halves {{} {}}
        foreach iterm $sinks point $points {
            lassign $point x y
            set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
            lset halves $side [concat [lindex $halves $side] [list [list $iterm $x $y]]]
        }
        set centres [lmap half $halves {
            set sx 0.0; set sy 0.0
            foreach entry $half { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
            list [expr {round($sx / [llength $half])}] [expr {round($sy / [llength $half])}]
        }]
    }
    return [list $halves $centres]
}

set split_count 0
foreach net [clock_nets] {
    set slew [sink_slew $net]
    if {$slew <= $post_eco_clock_slew} continue
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set input  [[$driver findITerm A] getNet]
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 2} continue
    lassign [sink_halves $sinks] halves centres
    lassign [$driver getLocation] dx dy
    set near [expr {abs($dx - [lindex $centres 1 0]) + abs($dy - [lindex $centres 1 1])
                    < abs($dx - [lindex $centres 0 0]) + abs($dy - [lindex $centres 0 1]) ? 1 : 0}]
    set far [expr {1 - $near}]
    set copy [odb::dbInst_create [block] $master post_eco_clkbuf_$split_count]
    set copy_net [odb::dbNet_create [block] post_eco_clknet_$split_count]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach entry [lindex $halves $far] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $driver setLocation [expr {[lindex $centres $near 0] - [$master getWidth] / 2}] [lindex $centres $near 1]
    $copy setLocation [expr {[lindex $centres $far 0] - [$master getWidth] / 2}] [lindex $centres $far 1]
    $copy setPlacementStatus PLACED
    lappend changed $driver $copy
    puts [format "clock: %s (%s, %d sinks, %.1f ps at SS) split, %d sinks to %s" [$net getName] [$master getName] \
              [llength $sinks] $slew [llength [lindex $halves $far]] [$copy getName]]
    incr split_count
}

# Hold misses at FF between registers of one clock (a generated clock's
# latency mixes the corners in this session, settings.tcl): a buffer
# before the register's pin.
set hold_master [[ord::get_db] findMaster $post_eco_hold_cell]
set hold_count 0
set hold_other 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set end_pin     [get_property $path endpoint]
    set end_name    [get_full_name $end_pin]
    set end_clock   [$path target_clk]
    set start_clock [sta::get_property $path startpoint_clock]
    if {$end_clock eq "NULL" || $start_clock eq "NULL" || [get_full_name $end_clock] ne [get_full_name $start_clock]} {
        incr hold_other
        continue
    }
    set iterm [[sta::sta_to_db_inst [$end_pin instance]] findITerm [string range $end_name [expr {[string last / $end_name] + 1}] end]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create [block] $hold_master post_eco_hold_$hold_count]
    set buffer_net [odb::dbNet_create [block] post_eco_holdnet_$hold_count]
    $buffer_net setSigType SIGNAL
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    puts [format "hold: %s (%.1f ps at FF) gets %s" [get_full_name $end_pin] [get_property $path slack] [$buffer getName]]
    incr hold_count
}

puts "hold: $hold_count buffers; $hold_other misses between two clocks left to sign-off's one-corner timing"

# OpenSTA's source paths of the generated clocks are rebuilt after edits
# to the clock nets.
read_constraints
set_propagated_clock [all_clocks]
puts "[llength $changed] cells changed or added for the reroute"

if {![llength $changed]} {
    global_route -end_incremental
    write_stage 6_5_post_eco
    file delete $swapped_db
    figures "after"
    exit
}

# Only the changed and new cells may move in legalization, a few sites
# clear of their neighbours as in the ECO (eco_cell_padding).
set movable [lsort -unique [lmap inst $changed {$inst getName}]]
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $movable} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set padded [lmap name $movable {
    set inst [[block] findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set name
}]
if {[info exists eco_cell_padding] && $eco_cell_padding > 0 && [llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left $eco_cell_padding -right $eco_cell_padding
}
detailed_placement
if {[info exists eco_cell_padding] && $eco_cell_padding > 0 && [llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The changed cells' nets lose their wires and are routed again.
set touched {}
foreach name $movable {
    set inst [[block] findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental
report_time "incremental global route"

if {![info exists droute_end_iter]} {
    set droute_end_iter 64
}
set route_args [list -output_drc $report.drc.rpt -droute_end_iter $droute_end_iter -verbose 1]
set reroute_abandon {
    set channel [open $build_dir/6_5_post_eco.abandoned w]
    puts $channel "$message; the level is passed on with the threshold swaps alone"
    close $channel
    file copy -force $swapped_db $build_dir/6_5_post_eco.odb
    file mtime $build_dir/6_5_post_eco.odb [clock seconds]
}
source flow/scripts/reroute.tcl
check_antennas -report_file $report.antennas.rpt
report_time "detailed route"

write_stage 6_5_post_eco
file delete $swapped_db

# Figures on the new wires; extraction drops the router's patches, so it
# follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_5_post_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_5_post_eco.spef
}
read_constraints
set_propagated_clock [all_clocks]
figures "after"
