# ---------------------------------------------------------------------------
# setup.tcl : libraries, corners and design loading for every stage
# ---------------------------------------------------------------------------
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set sdc_file  flow/sdc/$level.sdc
source flow/$level/settings.tcl

# ---------------------------------------------------------------------------
# Liberty, slow and fast corners
# ---------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# A run-time copy of a macro's only Liberty view under a library name of its
# own, since a library name can be read once per session.
proc renamed_liberty {path suffix} {
    global build_dir
    file mkdir $build_dir/liberty
    set copy $build_dir/liberty/[file rootname [file tail $path]]_$suffix.lib
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regsub {^(\s*library\s*\(\s*)([^\s)]+)} $text "\\1\\2_$suffix" text]} {
        error "no library name in $path"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# Macros with a typical view only get it at both corners, and the SDC
# derates them.
define_corners slow fast
set liberty_groups {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                    SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib}
foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group $liberty_groups {
            set name [string map [list % ${vt}_$tag] $group]
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    if {[info exists ::env(ADDITIONAL_LIBS)]} {
        foreach lib $::env(ADDITIONAL_LIBS) {
            if {$corner eq "fast"} {
                set lib [renamed_liberty $lib fast]
            }
            read_liberty -corner $corner $lib
        }
    }

    # Views that exist at each corner: hardened partitions and the serializer
    set corner_libs [string toupper $corner]_CORNER_LIBS
    if {[info exists ::env($corner_libs)]} {
        foreach lib $::env($corner_libs) {
            read_liberty -corner $corner $lib
        }
    }
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc read_physical_libraries {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        set vt_tag [string map {VT ""} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
    }
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
    }
}

proc load_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
}

proc read_constraints {} {
    global sdc_file platform
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Capacity that the global router holds back: routing_adjustment on every
# layer, and a level's own figure for some layers (layer_adjustments:
# layer value ...)
proc set_routing_adjustments {} {
    global top_routing_layer routing_adjustment layer_adjustments
    set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
    if {[info exists layer_adjustments]} {
        foreach {layer value} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $value
        }
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc core_area {} {
    set core [[block] getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Scan twin of a D flop (DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L), or
# nothing for another master.
proc scan_master {master} {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFH$size$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Cells, area and slack of a stage, printed and written beside its database
proc stage_metrics {stage} {
    global build_dir
    set cells 0
    set flops 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[is_flop $master]} {
            incr flops
        }
    }
    set metrics [dict create \
        cells        $cells \
        flops        $flops \
        cell_area    [format %.1f [cell_area]] \
        core_area    [format %.1f [core_area]] \
        utilization  [format %.1f [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]] \
        setup_wns_ss [format %.1f [sta::worst_slack -max -scene slow]] \
        setup_tns_ss [format %.1f [sta::total_negative_slack -max -scene slow]] \
        hold_wns_ss  [format %.1f [sta::worst_slack -min -scene slow]] \
        hold_wns_ff  [format %.1f [sta::worst_slack -min -scene fast]]]
    dict for {key value} $metrics {
        puts [format "%-14s %s" $key $value]
    }
    set channel [open $build_dir/$stage.metrics w]
    puts $channel $metrics
    close $channel
}

# Elapsed time of the session, for the stage logs
proc report_time {label} {
    puts [format "TIME %-24s %6.1f s" $label [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
}
set session_start [clock milliseconds]
