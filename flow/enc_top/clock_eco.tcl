# ---------------------------------------------------------------------------
# clock_eco.tcl : the trunk's delay buffers set again on the routed wires
# ---------------------------------------------------------------------------
# Sourced by flow/enc_top/corner_repair.tcl in the ECO's clock step, a
# session of the slow corner with the routed level's extracted parasitics.
#
# The clock tree stage brings every branch of the trunk to a common target
# with delay buffers (clkbuf_pad_*) at the head of the branch
# (flow/enc_top/cts_taps.tcl), on placement parasitics with the clock wires
# taken as M5. On the routed wires the branches move apart: top 55's
# routed clock check read the branches' means from -14.9 ps (axi_clk) to
# +36.3 ps (enc_term) off the clock tree stage's estimate, and the tree
# failed insertion (628.4 ps) and skew (117.9 ps) at SS. Here each branch's
# arrival is read on the extracted wires, in the measure of the project's
# clock check (the midpoint of early and late arrival from the serializer's
# word_clk pin), and delay buffers are taken out of or put into its chain
# so that every branch's mean lands on one target, and io_stage and
# wclk_out's branch, which the tree holds behind and ahead of the others
# for the framer's paths, keep their offsets from them. The target is the
# latest one at which no branch's latest pin passes clock_eco_insertion,
# within what the chains can give. aclk_out leaves from a leaf net of the
# AXI registers, so it moves with them.
#
# With CLOCK_ECO_DRY set, the branches and what would be done are only
# reported.

set dry [expr {[info exists ::env(CLOCK_ECO_DRY)] && $::env(CLOCK_ECO_DRY)}]

# The session holds one corner, so axi_clk's source latency is that of
# the corner (settings.tcl, corner_repair), and its registers are read as
# the clock check reads them.

proc eco_midpoint {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e20 || abs($late) > 1e20} {
        error "clock_eco.tcl: no clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc eco_net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc eco_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register clock pins below a net, through buffers and clock gates
proc eco_registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_flop $master]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $pins
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

set serializer [get_cells -filter "ref_name == serdes_tx" *]
if {[llength $serializer] != 1} {
    error "clock_eco.tcl: [llength $serializer] serdes_tx instances"
}
set origin [eco_midpoint [get_full_name [get_pins -of_objects $serializer -filter "lib_pin_name == word_clk"]]]

# A branch: the delay buffers in series ahead of its head (the first
# clkbuf_trunk_* of its run), followed down the run to its tail, whose net
# feeds a region's local tree, a clock gate, a partition's clock pin or an
# SRAM's clock pin. A partition's registers stand behind its pin by its
# least, mean and most insertion (settings.tcl, partition_insertion).
set forward_buffer [eco_net_driver [[[block] findBTerm wclk_out] getNet]]
set branches {}
set pads_seen 0
foreach inst [[block] getInsts] {
    if {![string match clkbuf_pad_* [$inst getName]]} continue
    incr pads_seen
    set loads [eco_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} {
        error "clock_eco.tcl: [$inst getName] drives [llength $loads] pins"
    }
    set head [[lindex $loads 0] getInst]
    if {[string match clkbuf_pad_* [$head getName]]} continue
    if {![string match clkbuf_trunk_* [$head getName]]} {
        error "clock_eco.tcl: [$inst getName] drives [$head getName], not a trunk buffer"
    }
    # The chain of delay buffers, from the head upstream
    set chain [list $inst]
    while {1} {
        set driver [eco_net_driver [[[lindex $chain 0] findITerm A] getNet]]
        if {$driver eq "" || ![string match clkbuf_pad_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
    }
    # Down the run to its tail
    set tail $head
    while {1} {
        set loads [eco_loads [[$tail findITerm Y] getNet]]
        if {[llength $loads] == 1 && [string match clkbuf_trunk_* [[[lindex $loads 0] getInst] getName]]} {
            set tail [[lindex $loads 0] getInst]
        } else {
            break
        }
    }
    set tail_net [[$tail findITerm Y] getNet]
    set kind region
    set pins {}
    set below {0.0 0.0 0.0}
    foreach iterm [eco_loads $tail_net] {
        set master [[$iterm getInst] getMaster]
        if {$forward_buffer ne "" && [$iterm getInst] eq $forward_buffer} {
            set kind port
            set name wclk_out
            lappend pins [$forward_buffer getName]/Y
        } elseif {[$master isBlock] && [string match fakeram* [$master getName]]} {
            set kind sram
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
        } elseif {[$master isBlock]} {
            set kind partition
            set name [[$iterm getInst] getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            set below [dict get $partition_insertion [$master getName]]
        }
    }
    if {$kind eq "region"} {
        set pins [eco_registers_below $tail_net]
        set name [$tail_net getName]
        if {[llength [lsearch -all -glob $pins u_input/io_reg*]]} {
            set name "$name (io_stage)"
        }
    }
    if {![llength $pins]} {
        error "clock_eco.tcl: the branch of [$head getName] reaches no clock pin"
    }
    dict set branches [$head getName] [dict create name $name kind $kind chain $chain pins $pins below $below]
}
puts "clock ECO: $pads_seen delay buffers in [dict size $branches] branches"

# Each branch's pins in the clock check's measure, with the delay of the
# delay buffer nearest its head (input to output, midpoints)
proc branch_figures {} {
    global branches origin
    set figures {}
    dict for {head branch} $branches {
        set values [lmap pin [dict get $branch pins] {
            expr {[eco_midpoint $pin] - $origin}
        }]
        lassign [dict get $branch below] below_min below_mean below_max
        set pad [lindex [dict get $branch chain] end]
        set step [expr {[eco_midpoint [$pad getName]/Y] - [eco_midpoint [$pad getName]/A]}]
        dict set figures $head [dict create \
            mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) + $below_mean}] \
            min [expr {[tcl::mathfunc::min {*}$values] + $below_min}] \
            max [expr {[tcl::mathfunc::max {*}$values] + $below_max}] step $step]
    }
    return $figures
}

proc report_branches {label figures} {
    global branches
    puts "clock ECO, $label (ps from the word_clk pin, SS, routed wires):"
    dict for {head figure} $figures {
        set branch [dict get $branches $head]
        puts [format "  %-16s %-9s %-48s pads %2d  mean %6.1f  min %6.1f  max %6.1f  pad %5.1f" $head \
                  [dict get $branch kind] [dict get $branch name] [llength [dict get $branch chain]] \
                  [dict get $figure mean] [dict get $figure min] [dict get $figure max] [dict get $figure step]]
    }
    set all_min [tcl::mathfunc::min {*}[lmap {head figure} $figures {dict get $figure min}]]
    set all_max [tcl::mathfunc::max {*}[lmap {head figure} $figures {dict get $figure max}]]
    puts [format "  all: %.1f to %.1f ps, skew %.1f ps" $all_min $all_max [expr {$all_max - $all_min}]]
}

set figures [branch_figures]
report_branches "before" $figures

# ---------------------------------------------------------------------------
# Target and changes
# ---------------------------------------------------------------------------

# io_stage's and wclk_out's offsets from the mean of the other branches'
# means are kept.
set others {}
set offsets {}
dict for {head figure} $figures {
    set branch [dict get $branches $head]
    if {[string match "*(io_stage)" [dict get $branch name]] || [dict get $branch kind] eq "port"} {
        dict set offsets $head 0.0
    } else {
        lappend others [dict get $figure mean]
    }
}
if {![llength [lsearch -all -glob [lmap head [dict keys $offsets] {dict get $branches $head name}] "*(io_stage)"]]} {
    error "clock_eco.tcl: no branch feeds io_reg"
}
if {![llength [lsearch -all -exact [lmap head [dict keys $offsets] {dict get $branches $head name}] wclk_out]]} {
    error "clock_eco.tcl: no branch feeds wclk_out"
}
set others_mean [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
foreach head [dict keys $offsets] {
    dict set offsets $head [expr {[dict get $figures $head mean] - $others_mean}]
    puts [format "clock ECO: %s %+.1f ps from the other branches' mean" [dict get $branches $head name] \
              [dict get $offsets $head]]
}

# Pads for a branch to move its mean to a target: positive takes pads out.
# A branch never loses its last pad's input net's driver (the chain may
# empty, the head then hangs on the station's net).
proc pads_for {head target} {
    global figures branches offsets
    set figure [dict get $figures $head]
    set want [expr {[dict exists $offsets $head] ? $target + [dict get $offsets $head] : $target}]
    set count [expr {int(round(([dict get $figure mean] - $want) / [dict get $figure step]))}]
    return [expr {min($count, [llength [dict get $branches $head chain]])}]
}

# The latest target, in steps of 1 ps from the latest branch's mean down,
# at which every branch's latest pin, moved by its pads, stays within
# clock_eco_insertion.
set latest [tcl::mathfunc::max {*}[lmap {head figure} $figures {dict get $figure mean}]]
set chosen ""
for {set target [expr {floor($latest)}]} {$target > $latest - 200} {set target [expr {$target - 1}]} {
    set worst 0
    dict for {head figure} $figures {
        set moved [expr {[dict get $figure max] - [pads_for $head $target] * [dict get $figure step]}]
        set worst [expr {max($worst, $moved)}]
    }
    if {$worst <= $clock_eco_insertion} {
        set chosen $target
        break
    }
}
if {$chosen eq ""} {
    error "clock_eco.tcl: no target keeps every branch within $clock_eco_insertion ps"
}
puts [format "clock ECO: target %.1f ps (the latest pin within %.1f ps)" $chosen $clock_eco_insertion]

# What the target gives, at each pad's present delay
set predicted_min {}
set predicted_max {}
dict for {head figure} $figures {
    set shift [expr {[pads_for $head $chosen] * [dict get $figure step]}]
    lappend predicted_min [expr {[dict get $figure min] - $shift}]
    lappend predicted_max [expr {[dict get $figure max] - $shift}]
}
set predicted_min [tcl::mathfunc::min {*}$predicted_min]
set predicted_max [tcl::mathfunc::max {*}$predicted_max]
puts [format "clock ECO: expected %.1f to %.1f ps, skew %.1f ps, on the present wires" \
          $predicted_min $predicted_max [expr {$predicted_max - $predicted_min}]]

set pad_master [[ord::get_db] findMaster [[[lindex [dict get [lindex [dict values $branches] 0] chain] 0] getMaster] getName]]
set removed 0
set added   0
set eco_count 0
dict for {head branch} $branches {
    set count [pads_for $head $chosen]
    set figure [dict get $figures $head]
    puts [format "  %-16s %-48s mean %6.1f: %+d pads" $head [dict get $branch name] [dict get $figure mean] [expr {-$count}]]
    if {$dry || $count == 0} continue
    set head_inst [[block] findInst $head]
    if {$count > 0} {
        # Out: the pads nearest the head go, and the head takes the input
        # of the last one taken out.
        set chain [dict get $branch chain]
        for {set k 0} {$k < $count} {incr k} {
            set pad [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            set input [[$pad findITerm A] getNet]
            set output [[$pad findITerm Y] getNet]
            [$head_inst findITerm A] disconnect
            [$pad findITerm A] disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            [$head_inst findITerm A] connect $input
            incr removed
        }
    } else {
        # In: pads ahead of the head, at its place (legalized in the ECO)
        set input [[$head_inst findITerm A] getNet]
        [$head_inst findITerm A] disconnect
        for {set k 0} {$k < -$count} {incr k} {
            set pad [odb::dbInst_create [block] $pad_master clkbuf_pad_eco_$eco_count]
            set net [odb::dbNet_create [block] clknet_pad_eco_$eco_count]
            $net setSigType CLOCK
            [$pad findITerm A] connect $input
            [$pad findITerm Y] connect $net
            $pad setLocation {*}[$head_inst getLocation]
            $pad setOrient [$head_inst getOrient]
            $pad setPlacementStatus PLACED
            set input $net
            incr eco_count
            incr added
        }
        [$head_inst findITerm A] connect $input
    }
}
puts "clock ECO: $removed delay buffers taken out, $added put in"
