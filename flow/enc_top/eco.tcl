# ---------------------------------------------------------------------------
# eco.tcl : timing repair of the routed top, one corner a session
# ---------------------------------------------------------------------------
# Sourced by flow/scripts/eco.tcl after the threshold swaps, within
# global_route -start_incremental. This session holds both corners, where
# axi_clk gets the wrong corner's source latency (settings.tcl,
# corner_repair), so the repair runs in sessions of one corner
# (corner_repair.tcl) on a copy of the database: the trunk's delay buffers
# at SS, setup at SS where the level asks for it, hold at FF, then setup
# (where asked) and hold again at SS. Their netlist is then copied back here,
# and flow/scripts/eco.tcl places, repairs the slew and reroutes what changed.

if {!$corner_repair} {
    return
}
set copy    $build_dir/6_4_eco.swapped.odb
set netlist $build_dir/6_4_eco.netlist.txt
write_db $copy

proc repair_session {step input output} {
    global build_dir report eco_setup_margin eco_hold_margin netlist
    set ::env(REPAIR_STEP)    $step
    set ::env(REPAIR_INPUT)   $input
    set ::env(REPAIR_OUTPUT)  $output
    set ::env(REPAIR_REPORT)  $report
    set ::env(REPAIR_SPEF)    $build_dir/6_3_route.spef
    set ::env(REPAIR_MARGINS) [list $eco_setup_margin $eco_hold_margin]
    set ::env(REPAIR_NETLIST) $netlist
    exec openroad -no_init -threads [ord::thread_count] -exit flow/enc_top/corner_repair.tcl >@ stdout 2>@ stderr
}
# The trunk's delay buffers first (clock_eco.tcl), so that hold is repaired
# on the clock as it will stand; setup repair only where the level asks for
# it (settings.tcl, eco_setup_repair).
# Then, where the level asks for it (eco_wire_repair), the repeaters on the
# framer's long wires and the hold buffers over the shift bound
# (wire_eco.tcl).
repair_session clock $copy $build_dir/6_4_eco.clock.odb
if {$eco_wire_repair} {
    repair_session wires $build_dir/6_4_eco.clock.odb $build_dir/6_4_eco.wires.odb
} else {
    file copy -force $build_dir/6_4_eco.clock.odb $build_dir/6_4_eco.wires.odb
}
if {$eco_setup_repair} {
    repair_session setup $build_dir/6_4_eco.wires.odb $build_dir/6_4_eco.setup.odb
} else {
    file copy -force $build_dir/6_4_eco.wires.odb $build_dir/6_4_eco.setup.odb
}
repair_session hold  $build_dir/6_4_eco.setup.odb $build_dir/6_4_eco.hold.odb
repair_session final $build_dir/6_4_eco.hold.odb  $build_dir/6_4_eco.repaired.odb

# ---------------------------------------------------------------------------
# Netlist of the repair
# ---------------------------------------------------------------------------

set nets  {}
set insts {}
set pins  {}
set ports {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        net  { dict set nets [lindex $line 1] [lindex $line 2] }
        inst { dict set insts [lindex $line 1] [lrange $line 2 end] }
        pin  { dict set pins [lindex $line 1]/[lindex $line 2] [lindex $line 3] }
        port { dict set ports [lindex $line 1] [lindex $line 2] }
        default { error "$netlist: unknown line $line" }
    }
}
close $channel

# New nets and instances, and new masters of resized ones
set added 0
set resized 0
dict for {name type} $nets {
    if {[[block] findNet $name] eq "NULL"} {
        [odb::dbNet_create [block] $name] setSigType $type
    }
}
dict for {name entry} $insts {
    lassign $entry master_name x y orient
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    } elseif {[[$inst getMaster] getName] ne $master_name} {
        replace_cell [get_cells $name] $master_name
        incr resized
    }
}

# Connections as in the repair; instances that it took out lose theirs and go
set removed 0
foreach inst [[block] getInsts] {
    set kept [dict exists $insts [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {SIGNAL CLOCK}} continue
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set wanted [expr {$kept && [dict exists $pins $key] ? [dict get $pins $key] : ""}]
        set now    [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$now eq $wanted} continue
        if {$net ne "NULL"} {
            $iterm disconnect
        }
        if {$wanted ne ""} {
            $iterm connect [[block] findNet $wanted]
        }
    }
    if {!$kept} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
dict for {name wanted} $ports {
    set bterm [[block] findBTerm $name]
    if {[[$bterm getNet] getName] ne $wanted} {
        $bterm disconnect
        $bterm connect [[block] findNet $wanted]
    }
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $nets [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "repair by corner copied back: $added instances added, $resized resized, $removed removed"
# The copy-back edits the database, which leaves OpenSTA's source paths of
# the generated clocks on removed pins (corner_repair.tcl, clock step): the
# constraints are read again to rebuild them.
read_constraints
set_propagated_clock [all_clocks]
file delete $copy $netlist $build_dir/6_4_eco.clock.odb $build_dir/6_4_eco.wires.odb $build_dir/6_4_eco.setup.odb $build_dir/6_4_eco.hold.odb $build_dir/6_4_eco.repaired.odb
