# ---------------------------------------------------------------------------
# fault.tcl : netlist copy with one scan chain link broken
# ---------------------------------------------------------------------------

lassign $argv kind source target
if {[llength $argv] != 3 || $kind ni {bypass cut}} {
    puts stderr "usage: tclsh fault.tcl bypass|cut NETLIST OUTPUT"
    exit 1
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Each pin of an instance is on its own line in a netlist from write_verilog.
set pin_line {^(\s*\.(SI|QN)\()(.*)(\),|\)\);)\s*$}
set flops {}
set flop ""
set number 0
foreach line $lines {
    if {[regexp {^\s*SDFH\w+\s+(\\\S+|\S+)\s+\(} $line -> name]} {
        set flop $name
    }
    if {$flop ne "" && [regexp $pin_line $line -> head pin net tail]} {
        dict set flops $flop $pin [string trim $net]
        dict set flops $flop ${pin}_raw $net
        dict set flops $flop ${pin}_line $number
    }
    if {[string match *)\; $line]} {
        set flop ""
    }
    incr number
}
if {[dict size $flops] == 0} {
    puts stderr "fault.tcl: no scan flops in $source"
    exit 1
}

set driver {}
set reader {}
dict for {name pins} $flops {
    if {[dict exists $pins QN]} {
        dict set driver [dict get $pins QN] $name
    }
    if {[dict exists $pins SI]} {
        dict set reader [dict get $pins SI] $name
    }
}

# The first link of three flops in a row, each SI on the previous QN
set chosen {}
dict for {name pins} $flops {
    if {![dict exists $pins SI] || ![dict exists $pins QN]} continue
    if {![dict exists $driver [dict get $pins SI]] || ![dict exists $reader [dict get $pins QN]]} continue
    set chosen [list [dict get $driver [dict get $pins SI]] $name [dict get $reader [dict get $pins QN]]]
    break
}
if {![llength $chosen]} {
    puts stderr "fault.tcl: no three flops in a row in $source"
    exit 1
}
lassign $chosen before middle after

# ---------------------------------------------------------------------------
# Fault
# ---------------------------------------------------------------------------

proc rewrite {number net} {
    global lines pin_line
    regexp $pin_line [lindex $lines $number] -> head pin old tail
    lset lines $number "$head$net$tail"
}

# A bypass leaves the chain one stage short, which only the length check sees.
if {$kind eq "bypass"} {
    rewrite [dict get $flops $after SI_line] [dict get $flops $before QN_raw]
    puts "fault.tcl: $middle left out between $before and $after"
} else {
    rewrite [dict get $flops $middle SI_line] ""
    puts "fault.tcl: SI of $middle left open"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
