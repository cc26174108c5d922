# ---------------------------------------------------------------------------
# place.tcl : registers held beside the serializer and the framer pins
# ---------------------------------------------------------------------------

# The registers alone on the serializer's input pins, and the first stages
# of its status outputs, are moved into the strip beside its east edge,
# south of SRAM 0, each at the height of its pin, so that every pin is
# driven over a short wire from a register launched early in the tree. The
# framer's plain capture registers (the window copy and the error events)
# are moved under the framer pins: placed by timing alone in top 12r,
# window_reg sat between the pins and the SRAMs and its inputs missed by
# 80.9 ps at SS. The gates that form the data bits of io_reg, and the
# selects that feed them, are moved into a band under the framer's capture
# band, so that one net a bit crosses the gap between the serializer and
# slice 0. Detailed placement then legalizes every cell where it stands.
# A region in the database stopped global placement (GPL-0304), so the
# cells are moved after it instead.

proc placement_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && ![string match input* [$inst getName]]
          && ![string match output* [$inst getName]]}
}

# The buffers that timing-driven global placement put on a net stand where
# its pins were before they are moved (top 14: two such buffers between
# io_reg and its pin took 307 ps), so they go, and the design repair after
# this script buffers the nets again where needed. remove_buffers given
# their names took out every buffer of the design in tops 14 to 16
# (RSZ-0026: 16,057 in top 15), so each is bypassed here: its loads join
# its input net and it is taken off both nets. Deleting it in this session
# left a stale pin for the design repair that follows (ORD-2018 in top 17's
# first placement), so the clock tree stage deletes the floating buffers
# (flow/enc_top/cts.tcl). Returns the number of buffers taken off the nets
# and the buffer trees behind them, on the driver's side and the loads'.
proc bypass_buffers {nets} {
    set stale {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {![placement_buffer $other] || [dict exists $stale [$other getName]]} continue
            dict set stale [$other getName] 1
            foreach pin [$other getITerms] {
                if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    set removed 0
    foreach name [dict keys $stale] {
        set buffer [[block] findInst $name]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getBTerms]]} continue
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $input
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        incr removed
    }
    return $removed
}

proc matching_insts {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc signal_nets {inst {which all}} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$which eq "all" || ($which eq "inputs") == [$iterm isInputSignal]} {
            lappend nets $net
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Moves an instance to x, y clamped into a box (um); its y is that of the
# serializer pin that its output drives, where there is one.
proc move_into_box {inst x y x0 y0 x1 y1} {
    set width [microns [[$inst getMaster] getWidth]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            if {[[[$pin getInst] getMaster] getName] eq "serdes_tx"} {
                lassign [$pin getAvgXY] found px py
                set y [microns $py]
            }
        }
    }
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y [expr {min(max($y, $y0), $y1 - 0.27)}]
    $inst setLocation [dbu $x] [dbu $y]
}

proc hold_in_box {name insts x0 y0 x1 y1} {
    if {![llength $insts]} {
        error "$name: no instance to move"
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        move_into_box $inst [microns $x] [microns $y] $x0 $y0 $x1 $y1
    }
    puts [format "%s: %d cells moved into %.1f %.1f %.1f %.1f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# The global placement, kept so that these moves can be tried again
# without it
write_db $build_dir/5_place.global.odb

# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

set serdes [[block] findInst u_serdes]
set box [$serdes getBBox]
set core [[block] getCoreArea]
set sram_west 1e9
set stack_west 1e9
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        set sram_west [expr {min($sram_west, [microns [[$inst getBBox] xMin]])}]
    } elseif {$master eq "enc_slice"} {
        set stack_west [expr {min($stack_west, [microns [[$inst getBBox] xMin]])}]
    }
}
set strip [list [expr {[microns [$box xMax]] + $serdes_halo}] [microns [$box yMin]] \
               [expr {$sram_west - $macro_halo}] [microns [$box yMax]]]
set framer_box [list [microns [$core xMin]] [expr {[microns [$core yMax]] - $framer_band}] \
                    [expr {$stack_west - $macro_halo}] [microns [$core yMax]]]
set select_box [list [microns [$core xMin]] [expr {[microns [$core yMax]] - $framer_band - $select_band}] \
                    [expr {$stack_west - $macro_halo}] [expr {[microns [$core yMax]] - $framer_band}]]

set pin_registers [matching_insts {u_input/io_reg* u_input/io_valid_n* u_input/io_sof_n* serdes_lane_en_n*
    serdes_prbs_en_n* u_clk_rst/u_lock_sync/stage1_q* u_axi_regs/ready_q* u_axi_regs/fault_q*}]
set capture_registers [matching_insts {u_input/window_reg* u_input/event_valid* u_input/event_sof*
    u_input/term_sof*}]

# ---------------------------------------------------------------------------
# Stale buffers
# ---------------------------------------------------------------------------

# On the held registers' outputs and data inputs, and on the framer's word
# selects, before anything moves, so that each pin register's output net
# reaches its serializer pin directly.
set nets {}
foreach inst [concat $pin_registers $capture_registers] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
            lappend nets [$iterm getNet]
        }
    }
}
foreach port {fr_sof fr_valid} {
    set bterm [[block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
puts "[bypass_buffers $nets] placement buffers taken off the held registers' nets and the framer's selects"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

hold_in_box serdes_pins $pin_registers {*}$strip
hold_in_box framer_capture $capture_registers {*}$framer_box

# ---------------------------------------------------------------------------
# Word gates
# ---------------------------------------------------------------------------

# The gate that forms each pin register's bit drives only that register.
# A data bit's gate, which takes the framer bit, the termination hold bit
# and two selects (top 15: 757 nets between the strip and the column north
# of the gap, and overflow there), moves into the band under the framer
# capture band. The gate of a parity bit, whose inputs come from the
# slices' west edges across the gap either way, and that of every other
# pin register join their registers.
#
# The data gates stand in the band's east part, above the strip, in the
# order of their framer pins, so that each bit's wire runs straight down
# the column to io_reg: under their own pins, spread over the column's
# width, the wires of top 20 jogged up to 45 um east on their way, and 256
# of the column's wire buffers stood across the line 2 um west of the
# slices between y 80 and 180 um, where the global route spilled over the
# slices' edges.
set word_box [list [lindex $strip 0] [lindex $select_box 1] [lindex $select_box 2] [lindex $select_box 3]]
set framer_x0 1e9
set framer_x1 -1e9
foreach bterm [[block] getBTerms] {
    if {[string match fr_data* [$bterm getName]]} {
        set framer_x0 [expr {min($framer_x0, [microns [[$bterm getBBox] xMin]])}]
        set framer_x1 [expr {max($framer_x1, [microns [[$bterm getBBox] xMax]])}]
    }
}
set data_gates {}
set strip_gates {}
foreach inst $pin_registers {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getITerms]] != 2} continue
    set gate [driver_of [$data getNet]]
    if {$gate eq "" || [[$gate getMaster] isBlock] || [is_flop [$gate getMaster]]} continue
    if {![regexp {^u_input/io_reg\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit] || $bit >= 512} {
        $gate setLocation {*}[$inst getLocation]
        lappend strip_gates $gate
        continue
    }
    set pin [[block] findBTerm "fr_data\[$bit\]"]
    if {$pin eq "NULL"} {
        error "no framer pin fr_data\[$bit\]"
    }
    set pin_box [$pin getBBox]
    lassign [$gate getLocation] x y
    lassign $word_box x0 y0 x1 y1
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    move_into_box $gate [expr {$x0 + ($x1 - $x0) * ($pin_x - $framer_x0) / ($framer_x1 - $framer_x0)}] [microns $y] {*}$word_box
    lappend data_gates $gate
}
puts "[llength $strip_gates] gates moved beside their pin registers in the strip"
puts [format "%d data gates moved below the framer pins into %.1f %.1f %.1f %.1f" [llength $data_gates] {*}$word_box]

# The selects of these gates: the logic that drives their inputs, other
# than the framer bits, the termination hold register and the parity
# bits, back to the framer ports and registers, loses its placement
# buffers and moves to the centre of its loads, gates nearest the word
# gates first. In top 17 the parity bits' selects stood 140 um east of the
# strip, beside the schedule registers that feed them, and fr_sof went
# there and back (-159.3 ps at SS at its clock tree). No register moves: a
# register's output has the whole cycle, and the framer's inputs only what
# their input delay leaves, so a register fed from the framer pins stays by
# the gate that feeds it. In top 18 the copies of the registered fr_sof
# moved to the selects under the framer pins, 160 um from the gate that
# forms their input (fr_sof and the core reset), which also feeds the
# parity groups' copies in the band, and missed by 159.1 ps.
set moved {}
foreach inst [concat $data_gates $strip_gates $pin_registers $capture_registers] {
    dict set moved [$inst getName] 1
}
# A net's buffers go only if every load behind them has moved: the global
# nets (the core reset, the scan enable) and the termination hold bits,
# which also feed the window copy, keep theirs.
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[placement_buffer $inst]} {
            lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $inst
        }
    }
    return $loads
}
proc tree_root {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [placement_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}
set level_insts [concat $data_gates $strip_gates]
set pulled {}
set select_buffers 0
for {set depth 0} {$depth < 3} {incr depth} {
    set nets {}
    foreach inst $level_insts {
        foreach net [signal_nets $inst inputs] {
            set net [tree_root $net]
            set own 1
            foreach load [leaf_loads $net] {
                if {![dict exists $moved [$load getName]] && [lsearch -exact $level_insts $load] < 0} {
                    set own 0
                    break
                }
            }
            if {$own} {
                lappend nets $net
            }
        }
    }
    incr select_buffers [bypass_buffers [lsort -unique $nets]]
    set next {}
    foreach inst $level_insts {
        foreach net [signal_nets $inst inputs] {
            set driver [driver_of $net]
            if {$driver eq "" || [dict exists $moved [$driver getName]]} continue
            set master [$driver getMaster]
            if {[$master isBlock] || ![string match u_input/* [$driver getName]] || [is_flop $master]} continue
            lappend next $driver
        }
    }
    # A cell moves only if every load of it has moved: one that also feeds
    # the strip or the window copy stays where it was placed.
    set candidates [lsort -unique $next]
    set next {}
    foreach inst $candidates {
        set all_moved 1
        foreach net [signal_nets $inst outputs] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {![dict exists $moved [[$iterm getInst] getName]]} {
                    set all_moved 0
                }
            }
        }
        if {$all_moved} {
            lappend next $inst
        }
    }
    foreach inst $next {
        dict set moved [$inst getName] 1
    }
    # A cell that feeds both the band under the framer pins and the strip
    # stands at the centre of its loads in the band, so that the framer
    # signal's path to the nearer loads stays short and the strip's loads
    # get one wire: in top 18 the gate that forms the registered fr_sof
    # stood between its eight loads under the pins and its two in the
    # strip, and those under the pins missed by 159.1 ps.
    foreach inst $next {
        set all {}
        set north {}
        foreach net [signal_nets $inst outputs] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set point [[$iterm getInst] getLocation]
                lappend all $point
                if {[lindex $point 1] >= [dbu [lindex $select_box 1]] - [dbu $select_band]} {
                    lappend north $point
                }
            }
        }
        set points [expr {[llength $north] ? $north : $all}]
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            $inst setLocation $x $y
        }
    }
    lappend pulled {*}$next
    set level_insts $next
}
puts "[llength $pulled] select cells moved to the centre of their loads, $select_buffers buffers taken off their nets"
