# ---------------------------------------------------------------------------
# cts_taps.tcl : trunk branches delayed to the common target
# ---------------------------------------------------------------------------

# Each branch of the trunk (flow/enc_top/cts.tcl) feeds a group: a register
# region with its local tree, a partition's clock pin, whose registers come
# partition_latency after it, a clock gate with its gated tree, or an SRAM's
# clock pin on a branch of its own (below), or wclk_out's port buffer.
# Every group is brought to the latest group's arrival at SS by delay
# buffers at the head of its branch, the region that holds io_reg io_lead
# ahead of it (behind it where io_lead is below zero) and wclk_out
# forward_lead ahead of it.

# With both corners in one session, a generated clock's source latency mixes
# them (flow/enc_top/settings.tcl, eco_full_repair), so the generated clocks
# go here and word_clk is followed through the gates to their registers.
proc timed_tree {} {
    read_constraints
    set_wire_rc -clock -layer M5
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Late rising arrival at a pin, in ps (the slow corner, with its derate)
proc late_arrival {inst mterm} {
    set value [get_property [get_pins [$inst getName]/$mterm] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "no clock arrival at [$inst getName]/$mterm"
    }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers below a net, through buffers and clock gates
proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_flop $master]} {
                lappend registers $inst
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $registers
}

# ---------------------------------------------------------------------------
# SRAM branches
# ---------------------------------------------------------------------------

# The flow hangs each SRAM clock pin on the register tree near it, which
# left the east SRAMs up to 77 ps late, so each SRAM gets a branch of its
# own from the trunk instead, and is delayed to the target like a partition.
foreach inst [[block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set old [$pin getNet]
    set driver [net_driver $old]
    $pin disconnect
    if {[llength [$old getITerms]] == 1 && [string match clkbuf_tap_* [$driver getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
    lassign [$pin getAvgXY] found x y
    lassign [free_point [expr {[microns $x] - 3.0}] [expr {[microns $y] + 3.0}]] x y
    lassign [branch_to $x $y] head tail
    $pin connect [[$tail findITerm Y] getNet]
    lappend trunk_groups [list [$inst getName] sram $head $pin]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Each group: name, head buffer, registers (none for a partition), pin and
# latency below it for a partition
set groups {}
set io_group ""
foreach entry $trunk_groups {
    lassign $entry name kind head target_of
    switch $kind {
        region {
            set registers [registers_below $target_of]
            if {![llength $registers]} {
                puts "region $name has no register"
                continue
            }
            set io_count [llength [lsearch -all -glob [lmap inst $registers {$inst getName}] u_input/io_reg*]]
            if {$io_count > 0 && ($io_group eq "" || $io_count > $io_best)} {
                set io_group $name
                set io_best  $io_count
            }
            lappend groups [list $name $head $registers "" 0]
        }
        gate {
            set registers [registers_below [[[$target_of getInst] findITerm GCLK] getNet]]
            if {![llength $registers]} {
                error "clock gate $name drives no register"
            }
            lappend groups [list $name $head $registers "" 0]
        }
        sram {
            lappend groups [list $name $head {} $target_of 0]
        }
        port {
            lappend groups [list $name $head {} [[$target_of getInst] findITerm Y] 0]
        }
        partition {
            set master [[$target_of getInst] getMaster]
            if {![dict exists $partition_latency [$master getName]]} {
                error "no partition_latency for [$master getName]"
            }
            lappend groups [list $name $head {} $target_of [dict get $partition_latency [$master getName]]]
        }
    }
}
if {$io_group eq ""} {
    error "no region holds io_reg"
}
puts "io_reg region: $io_group, $io_best registers of io_reg"

proc group_arrival {group} {
    lassign $group name head registers pin below
    if {[llength $registers]} {
        return [mean [lmap inst $registers {late_arrival $inst CLK}]]
    }
    return [expr {[late_arrival [$pin getInst] [[$pin getMTerm] getName]] + $below}]
}

# ---------------------------------------------------------------------------
# Delay to the target
# ---------------------------------------------------------------------------

# Delay buffers are the smallest clock buffer. The target is the latest
# group's arrival, and each pass pads a group by part of what it lacks, at
# pad_step ps a buffer, so that no group overshoots while the loads change.
set pad_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set pad_step   25.0
set pad_count  0
set tolerance  8.0

proc pad_branch {head count} {
    global pad_master pad_count
    set input [[$head findITerm A] getNet]
    [$head findITerm A] disconnect
    for {set k 0} {$k < $count} {incr k} {
        set pad [odb::dbInst_create [block] $pad_master clkbuf_pad_$pad_count]
        set net [odb::dbNet_create [block] clknet_pad_$pad_count]
        $net setSigType CLOCK
        [$pad findITerm A] connect $input
        [$pad findITerm Y] connect $net
        $pad setLocation {*}[$head getLocation]
        $pad setPlacementStatus PLACED
        set input $net
        incr pad_count
    }
    [$head findITerm A] connect $input
}

# How far a group stands ahead of the target (ps)
proc group_lead {name} {
    global io_group io_lead forward_lead
    if {$name eq $io_group} {
        return $io_lead
    } elseif {$name eq "wclk_out"} {
        return $forward_lead
    }
    return 0.0
}

# The target is the latest group's arrival, each group counted at its lead
# later than it stands, so that a group held behind the target does not
# raise it.
proc common_target {groups arrivals} {
    set latest {}
    foreach group $groups arrival $arrivals {
        lappend latest [expr {$arrival + [group_lead [lindex $group 0]]}]
    }
    return [tcl::mathfunc::max {*}$latest]
}

timed_tree
foreach inst [lsort -dictionary [lmap inst [[block] getInsts] {$inst getName}]] {
    if {![string match clkbuf_trunk_* $inst]} continue
    set buffer [[block] findInst $inst]
    lassign [$buffer getLocation] x y
    puts [format "  %-18s at %6.1f %6.1f  %6.1f ps" $inst [microns $x] [microns $y] [late_arrival $buffer Y]]
}
for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
    if {$pass > 1} {
        timed_tree
    }
    set arrivals [lmap group $groups {group_arrival $group}]
    set target [common_target $groups $arrivals]
    puts [format "pass %d: target %.1f ps at SS" $pass $target]
    set padded 0
    foreach group $groups arrival $arrivals {
        lassign $group name head
        set want [expr {$target - [group_lead $name]}]
        set early [expr {$want - $arrival}]
        set count [expr {int(floor(0.8 * $early / $pad_step + 0.5))}]
        if {$early > $tolerance && $count > 0} {
            pad_branch $head $count
            incr padded $count
            puts [format "  %-28s %7.1f ps, %5.1f early: %d delay buffers" $name $arrival $early $count]
        } else {
            puts [format "  %-28s %7.1f ps, %+5.1f from its target" $name $arrival [expr {-$early}]]
        }
    }
    if {!$padded} break
}

# Arrivals as the tree now stands, for the log
timed_tree
set arrivals [lmap group $groups {group_arrival $group}]
set target [common_target $groups $arrivals]
puts [format "trunk after the delays: %d delay buffers, target %.1f ps at SS" $pad_count $target]
foreach group $groups arrival $arrivals {
    set registers [lindex $group 2]
    set spread ""
    if {[llength $registers]} {
        set values [lmap inst $registers {late_arrival $inst CLK}]
        set spread [format "registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "  %-28s %+6.1f ps from the target  %s" [lindex $group 0] [expr {$arrival - $target}] $spread]
}
