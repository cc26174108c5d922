# ---------------------------------------------------------------------------
# cts.tcl : clock root, trunk and taps of the top
# ---------------------------------------------------------------------------

# The placement hook (flow/enc_top/place.tcl) leaves the buffers that it
# took off their nets floating, since deleting them in that session left a
# stale pin for its design repair; they are deleted here, with their empty
# output nets.
set floating 0
foreach inst [[block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm A] getNet] ne "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
    odb::dbInst_destroy $inst
    incr floating
}
set empty 0
foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "$floating floating buffers and $empty empty nets deleted"

# The clock enters at ser_refclk and reaches the tree through the serializer
# and the clock mux, which the tree builder does not pass. A clock on the
# mux output gives it the root net for the tree, and is deleted afterwards.
set root_net [[[[block] findInst u_clk_rst/u_aclk_gate/u_icg] findITerm CLK] getNet]
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_driver $iterm
    }
}
if {$root_driver eq ""} {
    error "the root clock net [$root_net getName] has no driver"
}
set tree_only_clock word_clk_tree
create_clock -name $tree_only_clock -period 941 [get_pins [$root_driver getName]]
puts "tree root at [$root_driver getName]"

# Forwarded clocks
proc port_buffer {port} {
    set net [[[block] findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port has no port buffer"
    }
    return $buffer
}

# aclk_out leaves from a leaf of the AXI registers' tree. wclk_out gets a
# branch of the trunk of its own and leaves forward_lead ahead of the
# registers (cts_taps.tcl): the framer's inputs count from that pin, and
# their paths into io_reg are the longest in the block.
set leaf_taps [list [[port_buffer aclk_out] findITerm A]]
set forward_buffer [port_buffer wclk_out]

# The clock mux stays where placement put it, beside the serializer's
# word_clk pin: in top 12r the tree builder took its output gate to the
# tree's centre, 213 um from the mux's other gates, and the wires between
# them had 787 to 903 ps of slew at SS.
set mux_cells 0
foreach inst [[block] getInsts] {
    if {[string match u_clk_rst/u_clk_mux/* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr mux_cells
    }
}
if {!$mux_cells} {
    error "no cell of the clock mux found"
}

# test_mode is held by case analysis in the flow's mode, so design repair
# leaves its wires alone: in top 12r the wire from the west pin to the AXI
# clock gate's test enable, 470 um east, had 1,105 ps of slew at SS. Sinks
# beyond port_buffer_reach of the pin get a chain of buffers, one every
# port_buffer_reach, toward their centre.
proc buffer_far_sinks {port reach master_name} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net    [$bterm getNet]
    set master [[ord::get_db] findMaster $master_name]
    set box    [$bterm getBBox]
    set px     [expr {([$box xMin] + [$box xMax]) / 2}]
    set py     [expr {([$box yMin] + [$box yMax]) / 2}]
    set far    {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $px) + abs($y - $py) > [dbu $reach]} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} {
        return 0
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / double([llength $far]))}]
    set count [expr {int(ceil(double(abs($cx - $px) + abs($cy - $py)) / [dbu $reach]))}]
    set input $net
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {double($k) / $count}]
        # The net is named apart from its buffer: where the two shared a name,
        # the SPEF's internal nodes of the net (name:index) were read as pins
        # of the buffer, which has none by those names (STA-1652 on six
        # drivers at top 33's clock tree).
        set buffer [odb::dbInst_create [block] $master ${port}_buf_$k]
        set output [odb::dbNet_create [block] ${port}_wire_$k]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($px + $fraction * ($cx - $px))}] [expr {round($py + $fraction * ($cy - $py))}]
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $input
    }
    puts "$port: [llength $far] sinks beyond $reach um behind $count buffers"
    return $count
}
buffer_far_sinks test_mode $port_buffer_reach BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Floorplan landmarks
# ---------------------------------------------------------------------------

# The trunk is laid out from the floorplan: the input and output column
# between the serializer and the slice stack, the band between the SRAM row
# and the stack, and the channel between the stack and enc_term.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set blocked {}
set slices {}
set srams {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend blocked [box_of $inst]
    switch -glob [$master getName] {
        enc_slice  { lappend slices $inst }
        enc_term   { set term $inst }
        fakeram*   { lappend srams $inst }
        serdes_tx  { set serdes $inst }
    }
}
set slices [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $slices]

lassign [box_of [lindex $slices 0]] stack_west stack_south stack_east
set sram_north [tcl::mathfunc::max {*}[lmap inst $srams {lindex [box_of $inst] 3}]]
set column_x   [expr {([lindex [box_of $serdes] 2] + $stack_west) / 2}]
set band_y     [expr {($sram_north + $stack_south) / 2}]
set channel_x  [expr {($stack_east + [lindex [box_of $term] 0]) / 2}]
set spine_y    [expr {([lindex [box_of [lindex $slices 0]] 3] + [lindex [box_of [lindex $slices 1]] 1]) / 2}]
set stack_north [lindex [box_of [lindex $slices end]] 3]
set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts [format "trunk landmarks: column x %.1f, band y %.1f, spine y %.1f, east channel x %.1f" \
          $column_x $band_y $spine_y $channel_x]

# A point inside a macro or partition moves just past its nearest edge.
proc free_point {x y} {
    global blocked core_box
    for {set tries 0} {$tries < 4} {incr tries} {
        set inside ""
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} break
        lassign $inside x0 y0 x1 y1
        set moves {}
        foreach move [list [list [expr {$x0 - 2.0}] $y] [list [expr {$x1 + 2.0}] $y] \
                          [list $x [expr {$y0 - 2.0}]] [list $x [expr {$y1 + 2.0}]]] {
            lassign $move mx my
            lassign $core_box cx0 cy0 cx1 cy1
            if {$mx < $cx0 || $mx > $cx1 || $my < $cy0 || $my > $cy1} continue
            lappend moves [list [expr {abs($mx - $x) + abs($my - $y)}] $mx $my]
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# ---------------------------------------------------------------------------
# Trunk buffers
# ---------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster [format BUFx16f_ASAP7_75t_%s $clock_vt]]
set trunk_count 0

proc trunk_buffer {x y input} {
    global trunk_master trunk_count
    lassign [free_point $x $y] x y
    set buffer [odb::dbInst_create [block] $trunk_master clkbuf_trunk_$trunk_count]
    set output [odb::dbNet_create [block] clknet_trunk_$trunk_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr trunk_count
    return $buffer
}

# Repeaters from a point to another, first along x and then along y (or
# the other way), one every trunk_pitch and the last at the far end.
# Returns the first and the last buffer.
proc trunk_run {input x0 y0 x1 y1 {order xy}} {
    global trunk_pitch
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $trunk_pitch)))}]
    set first ""
    for {set k 1} {$k <= $count} {incr k} {
        set run [expr {$length * $k / $count}]
        if {$order eq "xy"} {
            set along [expr {min($run, abs($x1 - $x0))}]
            set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
            set rest [expr {$run - $along}]
            set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
        } else {
            set along [expr {min($run, abs($y1 - $y0))}]
            set y [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]
            set rest [expr {$run - $along}]
            set x [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}]
        }
        set buffer [trunk_buffer $x $y $input]
        set input [[$buffer findITerm Y] getNet]
        if {$first eq ""} {
            set first $buffer
        }
    }
    return [list $first $buffer]
}

proc buffer_xy {buffer} {
    lassign [$buffer getLocation] x y
    return [list [microns $x] [microns $y]]
}

# ---------------------------------------------------------------------------
# Register regions
# ---------------------------------------------------------------------------

# Every sink of the root net is taken off it. Registers and the SRAM clock
# pins are grouped by region around seeds from the floorplan, each region
# gets a tap buffer at its centre, and the tree builder makes a local tree
# under each tap. The partitions' clock pins, the clock gates and
# wclk_out's port buffer get branches of their own, so that each can be
# delayed to its target after the tree is built (flow/enc_top/cts_taps.tcl).
set stack_mid [expr {([lindex [box_of [lindex $slices 1]] 1] + $stack_north) / 2}]
set axi_x 0.0
set axi_y 0.0
set axi_count 0
foreach inst [[block] getInsts] {
    if {[string match u_axi_regs/* [$inst getName]] && [is_flop [$inst getMaster]]} {
        lassign [buffer_xy $inst] x y
        set axi_x [expr {$axi_x + $x}]
        set axi_y [expr {$axi_y + $y}]
        incr axi_count
    }
}
if {!$axi_count} {
    error "no register of u_axi_regs found"
}
set stack_width [expr {$stack_east - $stack_west}]
set seeds [list \
    column_south [list $column_x [expr {($band_y + $stack_south) / 2 + 15.0}]] \
    column_north [list $column_x $stack_mid] \
    band_west    [list [expr {$stack_west + $stack_width / 6}] $band_y] \
    band_middle  [list [expr {$stack_west + $stack_width / 2}] $band_y] \
    band_east    [list [expr {$stack_west + 5 * $stack_width / 6}] $band_y] \
    east_channel [list $channel_x $stack_mid] \
    under_term   [list [expr {([lindex [box_of $term] 0] + $axi_x / $axi_count) / 2}] $band_y] \
    axi_corner   [list [expr {$axi_x / $axi_count}] [expr {$axi_y / $axi_count}]]]

set sinks {}
set gates {}
set partitions {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {$inst eq $forward_buffer} {
        continue
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
    } elseif {[$master isBlock] && [$master getName] in {enc_slice enc_term}} {
        lappend partitions $iterm
    } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [microns $x] [microns $y]]
    }
}

# Seeds move to the centre of their registers a few times (Manhattan
# distance), and a seed left without registers goes. The SRAM clock pins
# join the nearest region.
proc nearest_seed {x y seeds} {
    set best ""
    dict for {name point} $seeds {
        lassign $point sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# The registers on the serializer's pins form a region of their own,
# io_stage, around their centre, so that only they are held io_lead behind
# the target: as part of column_south (top 33), the window copy's keep
# registers and lag registers at the mouth of the channel between slices 0
# and 1 were held behind it with io_reg, and reached 624.4 ps from the
# word_clk pin in the project's clock check at SS, over the 595 ps limit.
proc io_stage_sink {iterm} {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    regexp {^(u_input/(io_reg\[|io_valid_n|io_sof_n)|serdes_(lane|prbs)_en_n)} $name
}
set io_points {}
foreach sink $sinks {
    lassign $sink iterm x y
    if {[io_stage_sink $iterm]} {
        lappend io_points [list $x $y]
    }
}
if {![llength $io_points]} {
    error "no register of the serializer's pins among the clock's sinks"
}
for {set round 0} {$round < 3} {incr round} {
    set members {}
    foreach sink $sinks {
        lassign $sink iterm x y
        if {![is_flop [[$iterm getInst] getMaster]] || [io_stage_sink $iterm]} continue
        dict lappend members [nearest_seed $x $y $seeds] [list $x $y]
    }
    set seeds [dict filter $seeds script {name point} {dict exists $members $name}]
    dict for {name points} $members {
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set seeds $name [list $cx $cy]
    }
}
dict set seeds io_stage [list [expr {[tcl::mathop::+ {*}[lmap point $io_points {lindex $point 0}]] / [llength $io_points]}] \
                              [expr {[tcl::mathop::+ {*}[lmap point $io_points {lindex $point 1}]] / [llength $io_points]}]]

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------

# The spine starts at a buffer beside the mux and runs east along the
# channel between the two southern slices, which passes under enc_term's
# clock pin and the AXI corner, with a station about every trunk_pitch up
# to the easternmost tap. Regions, partition pins and gates hang on the
# station with the shortest way from the root (below).
lassign [buffer_xy [$root_driver getInst]] root_x root_y
set root_buffer [trunk_buffer $root_x $root_y $root_net]
set stations [list [list $root_x $root_y [[$root_buffer findITerm Y] getNet] 0.0]]
lassign [trunk_run [lindex $stations 0 2] $root_x $root_y $column_x $spine_y] first last
set spine_start [expr {abs($column_x - $root_x) + abs($spine_y - $root_y)}]
lappend stations [list $column_x $spine_y [[$last findITerm Y] getNet] $spine_start]

set east_end $column_x
dict for {name point} $seeds {
    set east_end [expr {max($east_end, [lindex $point 0])}]
}
foreach iterm $partitions {
    lassign [$iterm getAvgXY] found x y
    set east_end [expr {max($east_end, [microns $x])}]
}
set hops [expr {max(1, int(round(($east_end - $column_x) / $trunk_pitch)))}]
for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$column_x + ($east_end - $column_x) * $hop / $hops}]
    set buffer [trunk_buffer $x $spine_y [lindex $stations end 2]]
    lappend stations [list $x $spine_y [[$buffer findITerm Y] getNet] [expr {$spine_start + $x - $column_x}]]
}
puts "spine: [llength $stations] stations, $trunk_count buffers"

# A branch leaves from the station with the shortest way from the root,
# along the spine and then across, so that no branch runs back from a
# station further east. The way ties at every station west of the branch's
# point, and the first of them is taken: at top 33's tree every branch left
# from the root's buffer (fanout 25) and ran east on buffers of its own,
# and the spine's stations drove only the next one.
proc nearest_station {x y} {
    global stations
    set best ""
    foreach station $stations {
        lassign $station sx sy net along
        set way [expr {$along + abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $way < $best_way} {
            set best $station
            set best_way $way
        }
    }
    return $best
}

# A branch from that station to a point; returns its head (first
# buffer) and its end (last buffer).
proc branch_to {x y} {
    lassign [nearest_station $x $y] sx sy net along
    set order [expr {abs($y - $sy) > abs($x - $sx) ? "yx" : "xy"}]
    return [trunk_run $net $sx $sy $x $y $order]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# trunk_groups: name, kind, head buffer, the pin or net it feeds
set trunk_groups {}
set region_nets {}
set members {}
foreach sink $sinks {
    lassign $sink iterm x y
    if {[io_stage_sink $iterm]} {
        dict lappend members io_stage $iterm
    } else {
        dict lappend members [nearest_seed $x $y [dict remove $seeds io_stage]] $iterm
    }
}
dict for {name point} $seeds {
    if {![dict exists $members $name]} continue
    lassign $point x y
    lassign [branch_to $x $y] head tail
    set net [[$tail findITerm Y] getNet]
    foreach iterm [dict get $members $name] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend region_nets [$net getName]
    lappend trunk_groups [list $name region $head $net]
    puts [format "region %-13s %5d sinks, tap at %.1f %.1f on %s" $name \
              [llength [dict get $members $name]] $x $y [$net getName]]
}

foreach iterm [concat $partitions $gates] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [free_point [microns $x] [expr {[microns $y] - 3.0}]] x y
    lassign [branch_to $x $y] head tail
    $iterm disconnect
    $iterm connect [[$tail findITerm Y] getNet]
    set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "gate"}]
    lappend trunk_groups [list [$inst getName] $kind $head $iterm]
    puts [format "%-9s %-28s tap at %.1f %.1f" $kind [$inst getName] $x $y]
}
set forward_pin [$forward_buffer findITerm A]
lassign [buffer_xy $forward_buffer] x y
lassign [branch_to {*}[free_point $x [expr {$y - 3.0}]]] head tail
$forward_pin disconnect
$forward_pin connect [[$tail findITerm Y] getNet]
lappend trunk_groups [list wclk_out port $head $forward_pin]
puts [format "port      %-28s tap at %.1f %.1f" [$forward_buffer getName] $x $y]

foreach iterm [$root_net getITerms] {
    if {$iterm ne $root_driver && ![string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
        error "[[$iterm getInst] getName] is still on the root net"
    }
}
puts "trunk: $trunk_count buffers"

# The tree builder makes the local trees under the region taps and the gated
# trees, and leaves the trunk as it stands.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set cts_extra_args [list -clk_nets [join [concat $region_nets $gated_nets]]]
