# ---------------------------------------------------------------------------
# reroute.tcl : detailed route of a routed level after an ECO's edits
# ---------------------------------------------------------------------------
# Sourced at the top level of an ECO stage, after its edits and the end of
# its incremental global route, with route_args (the detailed route's
# arguments) and reroute_abandon (a script that passes the level on
# without the edits) set.

# A detailed route on a routed level can stop at a pin beside the rerouted
# wires that has lost its access points (DRT-1231). The router names the
# pins in its log, not in the error that it raises, so its output is kept
# (tee) and read. A standard cell's nets then lose their wires; for a
# partition or macro pin, the nets of that instance's pins within
# pin_clearance um of it do, since the partition has thousands of others.
# The route then runs again, up to three times. After that the edits are
# abandoned, and reroute_abandon passes the level on without them.
set pin_clearance 2.0

proc free_pin_access {pin_name clearance} {
    set slash [string last / $pin_name]
    set inst  [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "DRT-1231 names $pin_name, whose instance is not in the block"
    }
    set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
        error "DRT-1231 names $pin_name, which is not a pin of [$inst getName]"
    }
    lassign [$pin getAvgXY] found px py
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found || abs($x - $px) + abs($y - $py) > [dbu $clearance]} continue
        }
        odb::dbWire_destroy [$net getWire]
        incr nets
    }
    return $nets
}

for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {
        tee -variable route_log [list detailed_route {*}$route_args]
        for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
            repair_antennas
            tee -variable route_log [list detailed_route {*}$route_args]
        }
    } message]} break
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {set pin}]]
    if {$attempt <= 3 && [string match *DRT-1231* $message] && [llength $pins]} {
        foreach pin $pins {
            set nets [free_pin_access $pin $pin_clearance]
            puts "reroute $attempt stopped at $pin (DRT-1231): $nets nets around it lose their wires"
        }
        continue
    }
    puts "ECO ABANDONED: the reroute stopped with $message"
    eval $reroute_abandon
    exit
}
