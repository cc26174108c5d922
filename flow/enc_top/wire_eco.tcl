# ---------------------------------------------------------------------------
# wire_eco.tcl : repeaters on the long wires of the framer's paths
# ---------------------------------------------------------------------------
# Sourced by flow/enc_top/corner_repair.tcl in the ECO's wires step, a
# session of the slow corner with the routed level's extracted parasitics.
#
# io_reg stands beside the serializer at the south-west corner and the
# framer's pins on the north edge, so each of its data bits crosses the die
# from its select gate (specification, section 9). On top 55f's routed
# wires the framer's paths missed setup at SS by up to 67.0 ps, and the
# last stage of the worst ones was a single wire buffer driving 84 to 137 um
# of wire to the register's D pin (io_reg[119]: 78.7 ps on the wire and a
# slew of 241.7 ps at the pin). The routed top's setup repair sizes and
# swaps but does not buffer (corner_repair.tcl), so the long stages stay.
#
# Here the worst path into each of the chosen endpoints whose setup slack
# at SS is below eco_repeat_slack ps is walked, and every stage whose
# load pin stands more than eco_repeat_reach um (Manhattan) from its driver
# gets repeaters (eco_repeat_cell) at even steps on the straight line
# between them, so that no step is longer than eco_repeat_reach. Only
# that load moves to the repeaters: the driver's other loads stay on its
# net. The ECO's session legalizes the new cells and routes their nets.

set repeat_master [[ord::get_db] findMaster $eco_repeat_cell]
if {$repeat_master eq "NULL"} {
    error "wire_eco.tcl: no cell $eco_repeat_cell"
}
set reach [expr {$eco_repeat_reach * [[block] getDbUnitsPerMicron]}]

# Stages (driver pin, load pin) of the worst paths into the chosen endpoints
set ends [get_pins -quiet $eco_repeat_ends]
if {[llength $ends] == 0} {
    error "wire_eco.tcl: no pin matches $eco_repeat_ends"
}
set stages {}
set chosen 0
foreach end $ends {
    set path [find_timing_paths -to $end -path_delay max]
    if {[llength $path] == 0 || [get_property $path slack] >= $eco_repeat_slack} continue
    incr chosen
    set driver ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } elseif {$driver ne "" && [get_property $pin direction] eq "input"} {
            dict set stages $pin $driver
            set driver ""
        }
    }
}

set count 0
set long 0
dict for {load_pin driver_pin} $stages {
    set load [sta::sta_to_db_pin $load_pin]
    set driver [sta::sta_to_db_pin $driver_pin]
    # Ports have no iterm
    if {$load eq "NULL" || $driver eq "NULL" || $load eq "" || $driver eq ""} continue
    if {[[[$load getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} continue
    set load_name [get_full_name $load_pin]
    set driver_name [get_full_name $driver_pin]
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance <= $reach} continue
    incr long
    set steps [expr {int(ceil($distance / double($reach)))}]
    set net [$load getNet]
    set input $net
    for {set k 1} {$k < $steps} {incr k} {
        set x [expr {int($dx + ($lx - $dx) * $k / double($steps))}]
        set y [expr {int($dy + ($ly - $dy) * $k / double($steps))}]
        set inst [odb::dbInst_create [block] $repeat_master repeat_eco_$count]
        set output [odb::dbNet_create [block] net_repeat_eco_$count]
        $output setSigType SIGNAL
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        set input $output
        incr count
    }
    $load disconnect
    $load connect $input
    puts [format "  %-44s %6.1f um from %s: %d repeaters" $load_name [expr {$distance / 1000.0}] $driver_name [expr {$steps - 1}]]
}
puts "wire ECO: $chosen endpoints within $eco_repeat_slack ps, $long stages over $eco_repeat_reach um, $count repeaters"

# ---------------------------------------------------------------------------
# Hold buffers over a shift-mode bound
# ---------------------------------------------------------------------------
# The serializer's status outputs (tx_fault, tx_ready, pll_lock) leave the
# macro at the root of the tree and reach registers at its end, so their
# hold at FF takes chains of hold buffers. In shift the same paths are
# bounded to eco_bound ps from the macro's word_clk pin (the SDC, serializer
# in shift). Top 55f's chains, set on the global route's clock, went over
# that bound at SS by 22.0 to 37.6 ps (shift setup) while their hold at FF
# had 27.9 to 31.6 ps in hand, since the clock step took delay buffers out
# of the AXI registers' branch. Here the hold buffers nearest the register
# go until the path from the word_clk pin, with eco_bound_setup ps for the
# register's setup, fits in the bound; the hold step at FF that follows puts
# buffers back wherever hold then falls below its margin.
set trimmed 0
foreach end [get_pins -quiet $eco_bounded_ends] {
    set path [find_timing_paths -to $end -path_delay max]
    set points [get_property $path points]
    # The path's first point is the macro's output; the bound counts from
    # its clock pin.
    set start [get_property [get_pins $eco_bound_from] arrival_max_rise]
    set delay [expr {[get_property [lindex $points end] arrival] - $start}]
    set excess [expr {$delay + $eco_bound_setup + $eco_setup_margin_bound - $eco_bound}]
    set name [get_full_name $end]
    if {$excess <= 0} {
        puts [format "  %-44s %6.1f ps from the word_clk pin: within the bound" $name $delay]
        continue
    }
    # Buffers on the path from the register back, with the delay of each
    set gained 0.0
    set count 0
    for {set k [expr {[llength $points] - 1}]} {$k >= 2 && $gained < $excess} {incr k -1} {
        set out [get_property [lindex $points $k-1] pin]
        set in  [get_property [lindex $points $k-2] pin]
        set inst [sta::sta_to_db_pin $out]
        if {$inst eq "" || $inst eq "NULL"} break
        set inst [$inst getInst]
        if {![string match hold* [$inst getName]] || [get_property $out direction] ne "output"} continue
        set stage [expr {[get_property [lindex $points $k] arrival] - [get_property [lindex $points $k-2] arrival]}]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {$iterm ne [$inst findITerm Y]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set gained [expr {$gained + $stage}]
        incr count
        incr k -1
    }
    incr trimmed $count
    puts [format "  %-44s %6.1f ps from the word_clk pin, %.1f ps over: %d hold buffers out (%.1f ps)" \
              $name $delay $excess $count $gained]
}
puts "wire ECO: $trimmed hold buffers out of bounded paths"
