# ---------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by location after global placement
# ---------------------------------------------------------------------------
# Sourced by place.tcl once the flops have locations. A level names its
# chains in settings.tcl: scan_chains is the chain count, and a top also
# gives scan_lengths_before, the flops that each chain already holds in
# the partitions ahead of its own segment.

set scan_bin [dbu 8]

# Flops in column-major serpentine order for a wide block, row-major for a
# tall one, so that neighbours in the order are neighbours on the die.
proc serpentine {insts} {
    global scan_bin
    set die  [[block] getDieArea]
    set wide [expr {[$die dx] >= [$die dy]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$wide} {
            set major [expr {$x / $scan_bin}]
            set minor [expr {$major % 2 ? -$y : $y}]
        } else {
            set major [expr {$y / $scan_bin}]
            set minor [expr {$major % 2 ? -$x : $x}]
        }
        lappend keyed [list $major $minor $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driver of a net that feeds a port: the port buffer that the flow put
# there, whose input is then the chain's open end.
proc port_buffer {port_name} {
    set bterm [[block] findBTerm $port_name]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "$port_name is driven by [$inst getName], not a buffer"
            }
            return $inst
        }
    }
    error "$port_name has no driver"
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# The first stage of a synchronizer stays out of the chains, so that its
# output reaches nothing but the second stage.
set scan_flops {}
set scan_left_out 0
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *stage1_q* [$inst getName]]} {
        incr scan_left_out
        continue
    }
    lappend scan_flops $inst
}
set scan_flops [serpentine $scan_flops]
set flop_count [llength $scan_flops]

# Own segment lengths that bring every chain to the same total length
if {![info exists scan_port_ends]} {
    set scan_port_ends 0
}
if {![info exists scan_lengths_before]} {
    set scan_lengths_before [lrepeat $scan_chains 0]
}
set total [expr {$flop_count + [tcl::mathop::+ {*}$scan_lengths_before]}]
set target [expr {double($total) / $scan_chains}]
set lengths {}
set assigned 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {round(($chain + 1) * $target - [tcl::mathop::+ {*}[lrange $scan_lengths_before 0 $chain]]) - $assigned}]
    if {$length < 1} {
        error "chain $chain would have no own flops"
    }
    lappend lengths $length
    incr assigned $length
}
if {$assigned != $flop_count} {
    error "chain lengths $lengths do not add up to $flop_count flops"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set si_tie       [[block] findNet scan_si_low]
set buffer_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set first        0
set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    set flops  [lrange $scan_flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Chain head: a partition's scan_in port gets an input buffer here, and a
    # top segment starts from the net that the partitions' chain ends on.
    set out_buffer [port_buffer scan_out\[$chain\]]
    set tail_pin   [$out_buffer findITerm A]
    if {[lindex $scan_lengths_before $chain] == 0} {
        set bterm [[block] findBTerm scan_in\[$chain\]]
        set head  [odb::dbNet_create [block] scan_head_$chain]
        set in_buffer [odb::dbInst_create [block] $buffer_cell scan_in_buffer_$chain]
        [$in_buffer findITerm A] connect [$bterm getNet]
        [$in_buffer findITerm Y] connect $head
        $in_buffer setLocation {*}[port_location $bterm]
        $in_buffer setPlacementStatus PLACED
    } else {
        set head [$tail_pin getNet]
    }
    set old_net [$tail_pin getNet]

    # A level may end each chain on its register nearest to the scan_out
    # port, so that the port path, which is timed in mode func too, stays
    # short; the long hop is then an SI path with a whole period.
    if {$scan_port_ends} {
        lassign [port_location [[block] findBTerm scan_out\[$chain\]]] port_x port_y
        set nearest 0
        set best    -1
        for {set k 0} {$k < [llength $flops]} {incr k} {
            lassign [[lindex $flops $k] getLocation] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$best < 0 || $distance < $best} {
                set nearest $k
                set best    $distance
            }
        }
        set last  [lindex $flops $nearest]
        set flops [concat [lreplace $flops $nearest $nearest] [list $last]]
    }
    $tail_pin disconnect

    # The tie cell that held a partition's scan_out low goes with its net.
    if {$old_net ne $head && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }

    # Each flop's SI follows the previous flop's QN, so the data is inverted
    # at every stage of the chain.
    set previous $head
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $si_tie} {
            error "SI of [$flop getName] is not on the tie net"
        }
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] scan_q_[$flop getName]]
            $qn connect $previous
        }
    }
    $tail_pin connect $previous
    $out_buffer setLocation {*}[port_location [[block] findBTerm scan_out\[$chain\]]]
    lappend chain_report [list $chain [lindex $scan_lengths_before $chain] $length]
}

set channel [open $build_dir/scan_chains.txt w]
puts $channel [format "%-6s %10s %6s %6s" chain partitions own total]
foreach entry $chain_report {
    lassign $entry chain before own
    puts $channel [format "%-6d %10d %6d %6d" $chain $before $own [expr {$before + $own}]]
}
puts $channel "left out (synchronizer first stages): $scan_left_out"
close $channel
puts [exec cat $build_dir/scan_chains.txt]
