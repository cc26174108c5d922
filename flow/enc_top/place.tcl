# ---------------------------------------------------------------------------
# place.tcl : registers held beside the serializer and the framer pins
# ---------------------------------------------------------------------------

# The registers alone on the serializer's input pins, and the first stages
# of its status outputs, are moved into the strip beside its east edge,
# south of SRAM 0, each at the height of its pin, so that every pin is
# driven over a short wire from a register launched early in the tree. The
# window copy is moved into a band in the column above the channel between
# slices 0 and 1, each bit under its framer pin: placed by timing alone in
# top 12r, window_reg sat between the pins and the SRAMs and its inputs
# missed by 80.9 ps at SS. The gates that form the data bits of io_reg, and
# the selects that feed them, are moved into a band 30 um under the framer
# pins, so that one net a bit crosses the gap between the serializer and
# slice 0, and the selects get trees of their own. The framer's other
# registers follow their loads where those stand in the column, and the
# termination hold bits are given their own way to the band. Detailed
# placement then legalizes every cell where it stands. A region in the
# database stopped global placement (GPL-0304), so the cells are moved
# after it instead.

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

# The places (dbu) of the loads of an instance's outputs, scan inputs
# aside, and their centre
proc load_points {inst} {
    set points {}
    foreach net [signal_nets $inst outputs] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            lappend points [[$iterm getInst] getLocation]
        }
    }
    return $points
}
proc centre {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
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
set select_box [list [microns [$core xMin]] [expr {[microns [$core yMax]] - $framer_band - $select_band}] \
                    [expr {$stack_west - $macro_halo}] [expr {[microns [$core yMax]] - $framer_band}]]

# The window copy stands in the column above the channel between slices 0
# and 1, through which its bits leave east for the window SRAMs: under the
# framer pins (top 21) its inputs had 179.7 ps to spare and its paths to
# the SRAMs missed by 38.9 ps at SS, at its clock tree.
set slice_rows {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "enc_slice"} {
        lappend slice_rows [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]]
    }
}
set slice_rows [lsort -real -index 0 $slice_rows]
set window_y0 [expr {[lindex $slice_rows 1 0] + 1.0}]
set window_box [list [microns [$core xMin]] $window_y0 [expr {$stack_west - $macro_halo}] [expr {$window_y0 + $window_band}]]

set pin_registers [matching_insts {u_input/io_reg* u_input/io_valid_n* u_input/io_sof_n* serdes_lane_en_n*
    serdes_prbs_en_n* u_clk_rst/u_lock_sync/stage1_q* u_axi_regs/ready_q* u_axi_regs/fault_q*}]
# The framer's other plain captures (the error events' and the
# termination's copies of fr_sof and fr_valid) are merged by synthesis
# into the window groups' keep registers, which stay by their loads.
set window_registers [matching_insts {u_input/window_reg*}]

# ---------------------------------------------------------------------------
# Stale buffers
# ---------------------------------------------------------------------------

# On the held registers' outputs and data inputs, and on the framer's word
# selects, before anything moves, so that each pin register's output net
# reaches its serializer pin directly.
set nets {}
foreach inst [concat $pin_registers $window_registers] {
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

# The span of the framer's data pins along the north edge
set framer_x0 1e9
set framer_x1 -1e9
foreach bterm [[block] getBTerms] {
    if {[string match fr_data* [$bterm getName]]} {
        set framer_x0 [expr {min($framer_x0, [microns [[$bterm getBBox] xMin]])}]
        set framer_x1 [expr {max($framer_x1, [microns [[$bterm getBBox] xMax]])}]
    }
}

# Each bit of the window copy under its framer pin, spread over the band's
# height
lassign $window_box wx0 wy0 wx1 wy1
foreach inst $window_registers {
    if {![regexp {\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit]} {
        error "window copy register without a bit: [$inst getName]"
    }
    set pin_box [[[block] findBTerm "fr_data\[$bit\]"] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    move_into_box $inst [expr {$wx0 + ($wx1 - $wx0) * ($pin_x - $framer_x0) / ($framer_x1 - $framer_x0)}] \
        [expr {$wy0 + 1.0 + 2.8 * ($bit % 10)}] {*}$window_box
}
puts [format "window_copy: %d cells moved into %.1f %.1f %.1f %.1f" [llength $window_registers] {*}$window_box]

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
# The data gates stand in the band's east part, in the order of their
# framer pins, so that each bit's wire runs nearly straight down the column
# to io_reg: under their own pins, spread over the column's width, the
# wires of top 20 jogged up to 45 um east on their way, and 256 of the
# column's wire buffers stood across the line 2 um west of the slices
# between y 80 and 180 um, where the global route spilled over the slices'
# edges. Above the strip alone (14 um wide, tops 21 to 30) the 512 wires
# and their buffers ran in one column between x 40 and 61 um with the
# parity logic's and the framer pins' nets, about 750 nets across y = 125
# um (top 28), and the global route spilled over the slices' west edges
# there too, so the band reaches word_spread west of the strip (top 31:
# overflow at the slices' west edges 204 -> 154 gcell edges).
set word_box [list [expr {[lindex $strip 0] - $word_spread}] [lindex $select_box 1] [lindex $select_box 2] [lindex $select_box 3]]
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

# The data bits of io_reg take the low-threshold twin of their scan flop:
# the framer's fr_sof reaches them through the selects and the band with
# the input delay's remainder of the cycle, and at top 33's clock tree the
# worst of them missed by 37.0 ps at SS with 68.8 ps of setup in the
# regular-threshold flop (SDFHx2), whose low-threshold twin has about a
# quarter less setup and clock-to-output in the slow corner's tables. The
# twin has the same footprint, so the placement stands.
set io_swaps 0
foreach inst $pin_registers {
    if {![regexp {^u_input/io_reg\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit] || $bit >= 512} continue
    set name [[$inst getMaster] getName]
    if {[string match *_L $name]} {
        incr io_swaps
        continue
    }
    if {![regsub {_R$} $name _L twin]} {
        error "io_reg bit [$inst getName] is a $name, of neither threshold"
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        error "no low-threshold twin $twin of [$inst getName]"
    }
    $inst swapMaster $master
    incr io_swaps
}
if {$io_swaps != 512} {
    error "expected 512 io_reg data bits, found $io_swaps"
}
puts "io_reg: $io_swaps data bits on the low-threshold twin"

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
foreach inst [concat $data_gates $strip_gates $pin_registers $window_registers] {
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
        set all [load_points $inst]
        set north {}
        foreach point $all {
            if {[lindex $point 1] >= [dbu [lindex $select_box 1]] - [dbu $select_band]} {
                lappend north $point
            }
        }
        set points [expr {[llength $north] ? $north : $all}]
        if {[llength $points]} {
            $inst setLocation {*}[centre $points]
        }
    }
    lappend pulled {*}$next
    set level_insts $next
}
puts "[llength $pulled] select cells moved to the centre of their loads, $select_buffers buffers taken off their nets"

# ---------------------------------------------------------------------------
# Select trees
# ---------------------------------------------------------------------------

# Each group's data and termination selects drive 64 data gates. The design
# repair buffered them as chains, each buffer driving ten gates and the
# next buffer (top 21: three BUFx6f in series, 97 ps of fr_sof's 477 ps to
# io_reg at SS). Each such net gets one level of buffers instead, one for
# every 16 of its gates, at their centre.
set tree_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set data_gate_names {}
foreach gate $data_gates {
    dict set data_gate_names [$gate getName] 1
}
set select_nets {}
foreach gate $data_gates {
    foreach net [signal_nets $gate inputs] {
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [dict exists $data_gate_names [[$iterm getInst] getName]]} {
                incr count
            }
        }
        if {$count >= 16} {
            dict set select_nets [$net getName] $net
        }
    }
}
set tree_buffers 0
dict for {name net} $select_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $data_gate_names [[$iterm getInst] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $y $x $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 16} {
        set cluster [lrange $loads $first [expr {$first + 15}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / [llength $cluster]}]
        set buffer [odb::dbInst_create [block] $tree_master select_tree_$tree_buffers]
        set output [odb::dbNet_create [block] select_tree_net_$tree_buffers]
        incr tree_buffers
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $cluster {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
}
puts "select trees: $tree_buffers buffers on [dict size $select_nets] select nets of the data gates"

# ---------------------------------------------------------------------------
# Framer select registers
# ---------------------------------------------------------------------------

# The other registers that fr_sof or fr_valid reach through logic (the
# keep registers of the data, parity and window groups, the schedule's
# word start and the window's word valid) move to their loads if those
# stand in the column, and the logic between the pins and them that global
# placement left east of the column follows its loads, deepest first. In top 21 fr_sof ran down
# the column to an OA21 and an AND2 at x 198 and 270 um, beside the
# schedule registers that feed their other inputs, and back to io_valid_n
# and to the data groups' frame_keep under the framer pins (-88.6 and
# -77.5 ps at SS at the clock tree). The registers' other inputs have the
# whole cycle.
set cone_front {}
foreach port {fr_sof fr_valid} {
    lappend cone_front [[[block] findBTerm $port] getNet]
}
set cone_seen {}
set cone_cells {}
set cone_registers {}
for {set depth 0} {$depth < 16 && [llength $cone_front]} {incr depth} {
    set next {}
    foreach net $cone_front {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cone_seen [$inst getName]]} continue
            dict set cone_seen [$inst getName] 1
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] ni {SI SE CLK} && ![dict exists $moved [$inst getName]]} {
                    lappend cone_registers $inst
                }
                continue
            }
            lappend cone_cells [list $depth $inst]
            lappend next {*}[signal_nets $inst outputs]
        }
    }
    set cone_front $next
}
# A register moves if a third or more of its loads stand in the column, to
# the centre of those: the data groups' frame_keep to the band, the parity
# groups' to the strip. Its input from the framer has what the input delay
# leaves, its output the whole cycle. In top 22, which moved all 28 under
# the framer pins, the schedule's word start and the window groups' keeps,
# whose loads all stand south of the stack, then missed by up to 74.0 ps;
# in top 26, which moved only those whose loads stand north of the stack
# on the whole, the gate that forms frame_keep's input stood between the
# band and the parity groups' copies, 120 um east of the strip, and the
# data groups' copies missed by 58.9 ps.
set framer_registers {}
foreach inst $cone_registers {
    set all [load_points $inst]
    set column {}
    foreach point $all {
        if {[lindex $point 0] < [dbu $stack_west]} {
            lappend column $point
        }
    }
    if {![llength $column] || 3 * [llength $column] < [llength $all]} continue
    $inst setLocation {*}[centre $column]
    dict set moved [$inst getName] 1
    lappend framer_registers $inst
}
set far_cells {}
foreach entry [lsort -integer -decreasing -index 0 $cone_cells] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    # Buffers are not moved: the placement buffers are taken off below, and
    # the port buffers stay at their pins (in top 24 fr_sof's moved to the
    # centre of its loads, 60 um from its pin, and its path to io_reg lost
    # 170 ps).
    if {[microns $x] > $stack_west && ![string match BUF* [[$inst getMaster] getName]]} {
        lappend far_cells $inst
        dict set moved [$inst getName] 1
    }
}
set nets {}
foreach inst [concat $framer_registers $far_cells] {
    foreach net [signal_nets $inst] {
        set net [tree_root $net]
        set own 1
        foreach load [leaf_loads $net] {
            if {![dict exists $moved [$load getName]]} {
                set own 0
                break
            }
        }
        if {$own} {
            lappend nets $net
        }
    }
}
set framer_buffers [bypass_buffers [lsort -unique $nets]]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $far_cells {
        set points [load_points $inst]
        if {[llength $points]} {
            $inst setLocation {*}[centre $points]
        }
    }
}
puts "framer selects: [llength $framer_registers] of [llength $cone_registers] registers to their loads in the column, [llength $far_cells] cells of their logic from east of the column to their loads, $framer_buffers buffers taken off"

# ---------------------------------------------------------------------------
# Window gates
# ---------------------------------------------------------------------------

# The gates that the window copy drives and that global placement left in
# the column, while their loads stand east of it, move to the centre of
# their loads: in the column such a gate took the termination hold bit
# west and sent its output east again through the mouth of the channel
# between slices 0 and 1 (top 27: 68 gates).
set window_gates {}
foreach inst $window_registers {
    foreach net [signal_nets $inst outputs] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set gate [$iterm getInst]
            if {[is_flop [$gate getMaster]] || [dict exists $moved [$gate getName]]} continue
            lassign [$gate getLocation] x y
            if {[microns $x] >= $stack_west} continue
            set points [load_points $gate]
            if {![llength $points]} continue
            set point [centre $points]
            if {[lindex $point 0] > [dbu $stack_west]} {
                $gate setLocation {*}$point
                dict set moved [$gate getName] 1
                lappend window_gates $gate
            }
        }
    }
}
puts "window gates: [llength $window_gates] moved from the column to their loads"

# ---------------------------------------------------------------------------
# Window gates of the termination hold bits
# ---------------------------------------------------------------------------

# Each hold bit feeds the window copy through a gate that global placement
# leaves above the window SRAMs, by its lag register, so that the hold bit
# crosses slice 0 downward and the window copy's bit crosses it too. Over
# slice 0 the top's M7 tracks run short where the hold registers stand
# (above SRAMs 0 and 1): counted from their pins at top 28's clock tree,
# the nets that must cross slice 0 wanted up to 33 tracks in 2 um columns
# that have 19 to 28, and the window bus nets there turned aside in the
# global route. Such a gate
# moves up into the channel between slices 0 and 1, at its own x and at
# its hold register's height, so that only its output crosses the slice.
# Above SRAM 1 this took the window bus nets' detours over enc_term's west
# edge out of the global route (overflow at x 315 to 345 um 80 -> 12 gcell
# edges, top 30); within hold_mouth_reach of the stack's west edge, where
# the window copy enters the channel, the gates and the hold bits' wires
# added to the channel's own overflow (12 -> 32), so the gates there stay.
set slice0_box [lindex $slice_rows 0]
set channel01 [list [lindex $slice_rows 0 1] [lindex $slice_rows 1 0]]
set stack_east 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "enc_slice"} {
        set stack_east [expr {max($stack_east, [microns [[$inst getBBox] xMax]])}]
    }
}
set hold_gates {}
foreach register [matching_insts {u_input/term_hold*}] {
    lassign [$register getLocation] rx ry
    foreach net [signal_nets $register outputs] {
        foreach gate [leaf_loads $net] {
            if {[is_flop [$gate getMaster]] || [dict exists $moved [$gate getName]]} continue
            lassign [$gate getLocation] gx gy
            if {[microns $gy] >= [lindex $slice0_box 0] || [microns $gx] < $stack_west + $hold_mouth_reach} continue
            set window_load 0
            foreach output [signal_nets $gate outputs] {
                foreach load [leaf_loads $output] {
                    if {[string match u_window/* [$load getName]]} {
                        set window_load 1
                    }
                }
            }
            if {!$window_load} continue
            set width [microns [[$gate getMaster] getWidth]]
            set x [expr {min(max([microns $gx], $stack_west + 1.0), $stack_east - 1.0 - $width)}]
            set y [expr {min(max([microns $ry], [lindex $channel01 0] + 0.5), [lindex $channel01 1] - 0.8)}]
            $gate setLocation [dbu $x] [dbu $y]
            dict set moved [$gate getName] 1
            lappend hold_gates $gate
        }
    }
}
puts "hold bits' window gates: [llength $hold_gates] moved into the channel between slices 0 and 1"

# ---------------------------------------------------------------------------
# Corridor of the termination hold bits
# ---------------------------------------------------------------------------

# Two word-wide flows meet at the mouth of the channel between slices 0
# and 1: the window copy's bits, from the column east to their gates above
# the window SRAMs, and the termination hold bits, from their registers in
# that channel west to their data gates in the band (top 25: 415 of the
# 641 gcell edges of overflow in a bounded probe lay at that mouth and at
# slice 0's west edge). The hold bits are given a way of their own: a
# buffer in the channel between slices 1 and 2, between slices 2 and 3,
# or north of slice 3, in turn, above the register, and one in the column
# at that channel's mouth, so that each wire runs straight up across the
# slices on M7, west along the channel and up or down the column to the
# band. Through two channels, 192 bits each (tops 26 to 32), and through
# three, 128 each, the global route's overflow was 144 and 122 gcell edges
# (tops 32 and 33). Every net
# driven from the channel between slices 0 and 1 to the band takes this
# way, the inverters behind the hold bits as well (in top 27, which gave it
# to the hold registers' own nets alone, 77 of the hold bits' nets still
# passed that mouth); only the loads in the column above the channel
# between slices 1 and 2 move to the buffers. The window copy was given such a way too, along the channel
# between slices 0 and 1 and down across slice 0 (tops 22 and 24): its
# paths to the SRAMs then missed by up to 207.7 ps and the probes' overflow
# did not fall (2,155 and 776), so it keeps the direct way.
set corridor_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set slices $slice_rows
set channel01 [list [lindex $slices 0 1] [lindex $slices 1 0]]
set channel12 [list [lindex $slices 1 1] [lindex $slices 2 0]]
set channel23 [list [lindex $slices 2 1] [lindex $slices 3 0]]
set channel3n [list [lindex $slices 3 1] [expr {[microns [$core yMax]] - 0.5}]]
set column_x0 [expr {[microns [$core xMin]] + 1.0}]
set column_x1 [expr {$stack_west - $macro_halo - 1.0}]

# Moves the loads given to a chain of new buffers at the points given (um),
# the first driven by the net.
set corridor_count 0
proc corridor_chain {net loads points} {
    global corridor_master corridor_count
    set input $net
    foreach point $points {
        set buffer [odb::dbInst_create [block] $corridor_master corridor_buf_$corridor_count]
        set output [odb::dbNet_create [block] corridor_net_$corridor_count]
        incr corridor_count
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
}
# A row of a channel, by index
proc channel_y {channel index} {
    lassign $channel y0 y1
    set rows [expr {int(($y1 - $y0 - 1.0) / 0.27)}]
    return [expr {$y0 + 0.5 + 0.27 * ($index % $rows)}]
}

# The termination hold registers themselves stand in those channels. Global
# placement left them in the channel between slices 0 and 1, between
# enc_term's trm_data pins and their loads in the west, so that their
# inputs ran west along that channel with the window copy and the trunk
# (top 50: 304 of the 404 wires across it at x = 245 um came to a hold
# register, and the layer assignment overflowed M4 there by one track in
# 38 gcells). The placement buffers on its nets go, and each register
# moves, with the inverter that feeds its data gate, to the place of its
# corridor's first buffer, one channel in three in turn: its input comes
# up over enc_term on M7 and west along that channel, its data gate's wire
# goes on west, and only the wire to its window gate, which stays in the
# channel between slices 0 and 1, crosses the slices below it on M7, as
# the corridor's wires crossed them above. On top 53's global placement
# the global route then ended with no overflow, in 801 s (top 53: 3 gcell
# edges, 2,134 s; top 54).
set hold_registers {}
foreach register [matching_insts {u_input/term_hold*}] {
    lassign [$register getLocation] rx ry
    lappend hold_registers [list [microns $rx] $register]
}
set hold_index 0
set hop_x 0
set hold_buffers 0
foreach entry [lsort -real -index 0 $hold_registers] {
    lassign $entry rx register
    if {$rx < $stack_west + $hold_mouth_reach} {
        set hop_x $rx
    } else {
        set hop_x [expr {min(max($rx, $hop_x + $corridor_pitch), $stack_east - 4.0)}]
    }
    set channel [lindex [list $channel12 $channel23 $channel3n] [expr {$hold_index % 3}]]
    set y [channel_y $channel [expr {$hold_index / 3}]]
    incr hold_buffers [bypass_buffers [concat [list [[$register findITerm D] getNet]] [signal_nets $register outputs]]]
    $register setLocation [dbu $hop_x] [dbu $y]
    dict set moved [$register getName] 1
    set x [expr {$hop_x + [microns [[$register getMaster] getWidth]]}]
    foreach net [signal_nets $register outputs] {
        foreach load [leaf_loads $net] {
            if {[is_flop [$load getMaster]] || [dict exists $moved [$load getName]]} continue
            set window_load 0
            foreach output [signal_nets $load outputs] {
                foreach leaf [leaf_loads $output] {
                    if {[string match u_window/* [$leaf getName]]} {
                        set window_load 1
                    }
                }
            }
            if {$window_load} continue
            $load setLocation [dbu $x] [dbu $y]
            dict set moved [$load getName] 1
            set x [expr {$x + [microns [[$load getMaster] getWidth]]}]
        }
    }
    incr hold_index
}
puts "hold registers: $hold_index moved into the channels above slice 1, $hold_buffers placement buffers taken off their nets"

set hold_flows {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match u_input/* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] rx ry
    set rx [microns $rx]
    set ry [microns $ry]
    if {$rx < $stack_west || $ry < [lindex $channel01 0] || $ry > [lindex $channel01 1]} continue
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[$iterm getMTerm] getName] eq "SI"} continue
        lassign [$iterm getAvgXY] found x y
        if {[microns $x] < $stack_west && [microns $y] > [lindex $channel12 1]} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lappend hold_flows [list $rx $net $far]
    }
}
# The registers stand in two clusters, above SRAMs 0 and 1, and straight
# above them the crossings wanted up to 34 M7 tracks in a 2 um column over
# slice 1 (top 28), where the nets that cross it without the hold bits
# leave about 8 of 19 to 28 free. In the order of their registers, each
# crossing east of hold_mouth_reach therefore stands at least
# corridor_pitch east of the one before; nearer the column, the wires that
# this spread ran east along the first channel raised its overflow (top
# 30), so those cross straight above their registers.
set index 0
set hop_x 0
foreach flow [lsort -real -index 0 $hold_flows] {
    lassign $flow rx net far
    if {$rx < $stack_west + $hold_mouth_reach} {
        set hop_x $rx
    } else {
        set hop_x [expr {min(max($rx, $hop_x + $corridor_pitch), $stack_east - 2.0)}]
    }
    set channel [lindex [list $channel12 $channel23 $channel3n] [expr {$index % 3}]]
    set column [expr {$column_x0 + ($column_x1 - $column_x0) * (($index / 3) % 64) / 64.0}]
    corridor_chain $net $far [list [list $hop_x [channel_y $channel [expr {$index / 3}]]] \
                                  [list $column [channel_y $channel [expr {$index / 192}]]]]
    incr index
}
puts "corridor: $corridor_count buffers on $index nets from the channel between slices 0 and 1 to the band"
