# ---------------------------------------------------------------------------
# clock_check.tcl : clock insertion and skew across every level
# ---------------------------------------------------------------------------
# Run by sta from the project root, one session for each corner:
#   CORNER=slow sta -no_init -exit flow/scripts/clock_check.tcl
# LEVEL=enc_slice or enc_term measures one partition alone from its clk port.

# The design is loaded as for flat timing, in mode func.
set load_only           1
set check               clock_check
set ::env(CLOCKS)       propagated
set ::env(SIGNOFF_MODE) func
source flow/scripts/flat_timing.tcl

set insertion_limit [setting INSERTION_LIMIT 595]
set skew_limit      [setting SKEW_LIMIT 100]
set name            ${level}_$corner
set functional      [expr {$level eq "enc_top" ? {word_clk axi_clk} : {word_clk}}]

proc write_clock_rows {rows} {
    global level report_dir corner insertion_limit skew_limit functional
    if {$level eq "enc_top"} {
        set source "the serializer's word_clk pin"
        set limits "the insertion limit of $insertion_limit ps and the skew limit of $skew_limit ps"
    } else {
        set source "the clk port"
        set limits "the limits of $insertion_limit ps and $skew_limit ps, which bind the assembled tree"
    }
    set intro "Clock insertion delay in mode func from $source to every register and SRAM clock pin of\
        [join $functional { and }], read by OpenSTA with parasitics and propagated clocks. A pin's insertion\
        is the midpoint of its early and late arrival of the rising edge, which carry the SDC's 5% derates.\
        Skew is the spread over the pins of a row, and the row of all pins is judged against $limits."
    write_table $report_dir/clock_tree_$level.rst "Clock tree of $level" $intro \
        {Corner Sinks Clock Pins {Min (ps)} {Mean (ps)} {Max (ps)} {Skew (ps)} Result} 3 [list $corner] $rows
}

if {$missing} {
    write_clock_rows [list [list $corner all [join $functional " and "] - - - - - "fail: input"]]
    verdict
}

# ---------------------------------------------------------------------------
# Source
# ---------------------------------------------------------------------------

proc midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e20 || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# At the top the tree starts at the serializer's word_clk pin, so the port
# and the macro's ref_clk to word_clk arc are left out. A partition's SDC
# sets no source latency on its clk port.
if {$level eq "enc_top"} {
    set serializer [get_cells -filter "ref_name == serdes_tx" *]
    if {[llength $serializer] != 1} {
        error "[llength $serializer] serdes_tx instances at the top"
    }
    set source_pin [get_pins -of_objects $serializer -filter "lib_pin_name == word_clk"]
    set source_name [get_full_name $source_pin]
    set origin [midpoint $source_pin]
    if {$origin eq ""} {
        error "no clock arrival at $source_name"
    }
} else {
    set source_name clk
    set origin 0.0
}
puts [format "clock at %s: %.1f ps" $source_name $origin]

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# Register and SRAM clock pins; clock gates and the serializer are no sinks.
set groups {}
set unclocked {}
set channel [open $log_dir/$name.pins w]
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "serdes_tx"} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [midpoint $pin]
    if {[llength $clocks] != 1 || $arrival eq "" || [lindex $clocks 0] ni $functional} {
        lappend unclocked "[get_full_name $pin] ($clocks)"
        continue
    }
    set insertion [expr {$arrival - $origin}]
    set group $level
    foreach entry $instances {
        if {[string match [lindex $entry 0]/* $inst]} {
            set group [lindex $entry 0]
        }
    }
    if {$group eq $level && [string match fakeram* $cell]} {
        set group "$level SRAMs"
    }
    dict lappend groups [list $group [lindex $clocks 0]] $insertion
    puts $channel [format "%8.1f %-8s %s" $insertion [lindex $clocks 0] [get_full_name $pin]]
}
close $channel
if {[llength $unclocked]} {
    fail unclocked "[llength $unclocked] sinks without exactly one functional clock: [lrange $unclocked 0 4]"
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set rows {}
set everything {}
foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    lappend everything {*}$values
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [list $corner {*}$key [llength $values] [format %.1f $minimum] [format %.1f $mean] \
                      [format %.1f $maximum] [format %.1f [expr {$maximum - $minimum}]] -]
}
foreach clock $functional {
    if {![llength [lsearch -all -index 1 [dict keys $groups] $clock]]} {
        fail unclocked "no sink of $clock"
    }
}
if {![llength $everything]} {
    fail unclocked "no sink found"
    write_clock_rows $rows
    verdict
}

set minimum [tcl::mathfunc::min {*}$everything]
set maximum [tcl::mathfunc::max {*}$everything]
set mean    [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
set skew    [expr {$maximum - $minimum}]
puts [format "insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d pins" \
          $minimum $mean $maximum $skew [llength $everything]]
if {$maximum > $insertion_limit} {
    fail insertion [format "%.1f ps over the limit of %s ps" $maximum $insertion_limit]
}
if {$skew > $skew_limit} {
    fail skew [format "%.1f ps over the limit of %s ps" $skew $skew_limit]
}
set result [expr {[llength $failures] ? "fail: [join $failures {, }]" : ($development ? "no fail (development)" : "pass")}]
lappend rows [list $corner all [join $functional " and "] [llength $everything] [format %.1f $minimum] \
                  [format %.1f $mean] [format %.1f $maximum] [format %.1f $skew] $result]
write_clock_rows $rows
verdict
