# ---------------------------------------------------------------------------
# handoff_views.tcl : one corner's timing model of a level for hand-off
# ---------------------------------------------------------------------------
source flow/enc_top/views.tcl

if {$partition ne "enc_top"} {
    exit
}

# ---------------------------------------------------------------------------
# Supply and forwarded clock pins of the top's model
# ---------------------------------------------------------------------------

set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel

# VDDP is listed as a plain input, as VDD and VSS are, and is taken out.
# write_timing_model gives each forwarded clock two edge arcs related to the
# port itself and none from ser_refclk, so those arcs are taken out too and
# the clock figures beside the model give the delays.
set kept {}
set block {}
set dropped_pins 0
set dropped_arcs 0
foreach line $lines {
    if {[llength $block]} {
        lappend block $line
        if {[regexp {^(\s*)\}$} $line -> indent] && [string length $indent] == $block_indent} {
            if {$block_kind eq "pin"} {
                incr dropped_pins
            } elseif {[regexp {related_pin : "(wclk_out|aclk_out)";} [join $block \n]]} {
                incr dropped_arcs
            } else {
                lappend kept {*}$block
            }
            set block {}
        }
        continue
    }
    if {[regexp {^(\s*)pin\("VDDP"\) \{$} $line -> indent]} {
        set block [list $line]
        set block_kind pin
        set block_indent [string length $indent]
        continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        set block [list $line]
        set block_kind timing
        set block_indent [string length $indent]
        continue
    }
    lappend kept $line
}
if {$dropped_pins != 1} {
    error "expected one VDDP pin in $model_file, found $dropped_pins"
}
if {$dropped_arcs != 4} {
    error "expected four self-related arcs on wclk_out and aclk_out in $model_file, found $dropped_arcs"
}
set channel [open $model_file w]
puts -nonewline $channel [join $kept \n]
close $channel

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

# Forwarded clocks at the driver of their port, against the mean clock
# arrival at the top's own registers. Rising edges, in ps after the edge
# at ser_refclk.
set figures $views_dir/${partition}_${view}_clocks.txt
set channel [open $figures w]
puts $channel "# Clock arrivals of enc_top at the $view corner (ps after the rising edge at ser_refclk)"
foreach {clock port} {word_clk wclk_out axi_clk aclk_out} {
    set mean [mean_clock_arrival $clock]
    set drivers [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "expected one driver of $port, found [llength $drivers]"
    }
    set early [get_property $drivers arrival_min_rise]
    set late  [get_property $drivers arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    puts $channel [format "%-8s mean register arrival %7.1f" $clock $mean]
    puts $channel [format "%-8s at [get_full_name $drivers] early %7.1f late %7.1f, midpoint %+6.1f from the %s mean" \
        $port $early $late [expr {$middle - $mean}] $clock]
}
close $channel
