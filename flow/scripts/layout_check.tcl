# ---------------------------------------------------------------------------
# layout_check.tcl : Vt mix, utilization, outlines and channels
# ---------------------------------------------------------------------------
# Run by openroad from the project root, one session for all levels:
#   openroad -no_init -exit flow/scripts/layout_check.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build         [setting BUILD build]
set stage         [setting STAGE 6_final]
set levels        [setting LEVELS {enc_slice enc_term enc_top}]
set report_dir    [setting REPORT_DIR runs]
set slvt_limit    [setting SLVT_LIMIT 25]
set channel_limit [setting CHANNEL_LIMIT 12]
set aspect_band   [setting ASPECT_BAND {1.9 2.1}]
set development   [expr {$stage ne "6_final"}]

# Outlines of the specification's floorplan and the utilization targets of
# the statement of work
set targets {
    enc_slice {outline {core 234.3 27.0}  utilization 50}
    enc_term  {outline {core 148.1 128.5} utilization 52}
    enc_top   {outline {die 457.4 228.7}  utilization {}}
}

set failures {}
proc fail {kind message} {
    puts "FAIL $kind: $message"
    if {$kind ni $::failures} {
        lappend ::failures $kind
    }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set databases {}
set newest 0
foreach level $levels {
    if {![dict exists $targets $level]} {
        error "no targets for $level"
    }
    set file $build/$level/$stage.odb
    dict set databases $level $file
    if {![file readable $file]} {
        fail input "missing $file"
    } else {
        set newest [expr {max($newest, [file mtime $file])}]
    }
}
set inputs_label [join [dict values $databases] {, }]
set inputs_label "$inputs_label (newest [clock format $newest -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"

proc microns {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc area {block box} {
    return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
}

# ---------------------------------------------------------------------------
# Figures of each level
# ---------------------------------------------------------------------------

# Fill, decap and tap cells are physical only and count neither as cells
# nor in the cell area.
set rows {}
set channel_rows {}
foreach level $levels {
    set file [dict get $databases $level]
    if {![file readable $file]} {
        lappend rows [list $level - - - - - - - - - "fail: input"]
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]

    set cells       0
    set slvt        0
    set cell_area   0.0
    set macro_area  0.0
    set macros      {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area $block $box]}]
            lappend macros $inst
            continue
        }
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set cell_area [expr {$cell_area + [area $block $box]}]
    }
    set level_failures {}
    set die       [$block getDieArea]
    set core      [$block getCoreArea]
    set core_area [area $block $core]

    # Vt mix
    set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    if {!$cells} {
        lappend level_failures cells
        fail cells "$level has no standard cell"
    }
    if {$slvt_share > $slvt_limit} {
        lappend level_failures slvt
        fail slvt [format "%s: %.1f%% of %d cells are SLVT, over %s%%" $level $slvt_share $cells $slvt_limit]
    }

    # Utilization, with the macros as cells and of the area they leave
    set with_macros    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set without_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

    # Outline
    set width       [microns $block [expr {[$die xMax] - [$die xMin]}]]
    set height      [microns $block [expr {[$die yMax] - [$die yMin]}]]
    set aspect      [expr {$width / $height}]
    set core_width  [microns $block [expr {[$core xMax] - [$core xMin]}]]
    set core_height [microns $block [expr {[$core yMax] - [$core yMin]}]]
    set target [dict get $targets $level]
    lassign [dict get $target outline] target_box target_width target_height
    set wanted [dict get $target utilization]
    if {$level eq "enc_top"} {
        lassign $aspect_band low high
        if {$aspect < $low || $aspect > $high} {
            lappend level_failures aspect
            fail aspect [format "enc_top is %.2f:1, outside %s to %s" $aspect $low $high]
        }
    }

    set verdict [expr {[llength $level_failures] ? "fail: [join $level_failures {, }]" : "pass"}]
    lappend rows [list $level $cells [format %.1f $slvt_share] \
                      [format "%.1f (%s)" $with_macros [expr {$wanted eq "" ? "-" : $wanted}]] \
                      [format %.1f $without_macros] \
                      [format "%.1f x %.1f" $width $height] \
                      [format "%.1f x %.1f" $core_width $core_height] \
                      [format "%s %.1f x %.1f" $target_box $target_width $target_height] \
                      [format %.2f $aspect] [llength $macros] $verdict]
    puts [format "%s: %d cells, SLVT %.1f%%, utilization %.1f%% with macros, %.1f%% without, die %.1f x %.1f um" \
              $level $cells $slvt_share $with_macros $without_macros $width $height]

    # -----------------------------------------------------------------------
    # Channels between the partitions and SRAMs at the top
    # -----------------------------------------------------------------------

    # Two blocks face each other across a channel where their edges overlap
    # and no third block stands between them over part of that overlap.
    if {$level eq "enc_top"} {
        set blocks {}
        foreach inst $macros {
            set master [[$inst getMaster] getName]
            if {$master in {enc_slice enc_term} || [string match fakeram* $master]} {
                set box [$inst getBBox]
                lappend blocks [list [string map {\\ ""} [$inst getName]] \
                    [microns $block [$box xMin]] [microns $block [$box yMin]] \
                    [microns $block [$box xMax]] [microns $block [$box yMax]]]
            }
        }
        if {[llength $blocks] < 2} {
            fail channels "[llength $blocks] partitions and SRAMs found at the top"
        }
        set channels {}
        foreach a $blocks {
            lassign $a a_name ax0 ay0 ax1 ay1
            foreach b $blocks {
                lassign $b b_name bx0 by0 bx1 by1
                if {$a_name eq $b_name} continue
                foreach direction {east north} {
                    if {$direction eq "east"} {
                        set gap  [expr {$bx0 - $ax1}]
                        set low  [expr {max($ay0, $by0)}]
                        set high [expr {min($ay1, $by1)}]
                    } else {
                        set gap  [expr {$by0 - $ay1}]
                        set low  [expr {max($ax0, $bx0)}]
                        set high [expr {min($ax1, $bx1)}]
                    }
                    if {$gap < 0 || $high <= $low} continue

                    # Parts of the overlap hidden by blocks in between
                    set hidden {}
                    foreach c $blocks {
                        lassign $c c_name cx0 cy0 cx1 cy1
                        if {$c_name in [list $a_name $b_name]} continue
                        if {$direction eq "east" && $cx1 > $ax1 && $cx0 < $bx0} {
                            lappend hidden [list $cy0 $cy1]
                        } elseif {$direction eq "north" && $cy1 > $ay1 && $cy0 < $by0} {
                            lappend hidden [list $cx0 $cx1]
                        }
                    }
                    set open 0.0
                    set position $low
                    foreach span [lsort -real -index 0 $hidden] {
                        lassign $span from to
                        if {$from > $position} {
                            set open [expr {$open + min($from, $high) - $position}]
                        }
                        set position [expr {max($position, $to)}]
                        if {$position >= $high} break
                    }
                    if {$position < $high} {
                        set open [expr {$open + $high - $position}]
                    }
                    if {$open > 0} {
                        lappend channels [list $gap $a_name $b_name $direction $open]
                    }
                }
            }
        }
        # A gap between an SRAM and a partition is a placement band that holds
        # the broadcast registers or the AXI logic, sized by them, and is
        # reported without a verdict.
        foreach channel [lsort -real -decreasing -index 0 $channels] {
            lassign $channel gap a_name b_name direction open
            set a_sram [string match *sram* $a_name]
            set b_sram [string match *sram* $b_name]
            if {$a_sram != $b_sram} {
                lappend channel_rows [list $a_name $b_name $direction [format %.2f $gap] [format %.1f $open] band]
                continue
            }
            set verdict [expr {$gap > $channel_limit ? "fail" : "pass"}]
            lappend channel_rows [list $a_name $b_name $direction [format %.2f $gap] [format %.1f $open] $verdict]
            if {$gap > $channel_limit} {
                fail channels [format "%.2f um from %s to %s (%s), over %s um" $gap $a_name $b_name $direction $channel_limit]
            }
        }
    }
    odb::dbDatabase_destroy $db
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc table {channel columns rows} {
    set widths [lmap column $columns {string length $column}]
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set format [join [lmap width $widths {string cat %- $width s}] " "]
    puts $channel $rule
    puts $channel [string trimright [format $format {*}$columns]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [format $format {*}$row]]
    }
    puts $channel $rule
}

file mkdir $report_dir
set channel [open $report_dir/layout.rst w]
puts $channel ".. Generated by flow/scripts/layout_check.tcl from $inputs_label, do not edit."
puts $channel ""
puts $channel "================"
puts $channel "Layout of levels"
puts $channel "================"
puts $channel ""
puts $channel "The table below gives each level's standard cells without fill, decap and tap cells, their SLVT"
puts $channel "share (limit $slvt_limit%), the utilization of the core with the macros counted as cells (target in"
puts $channel "parentheses) and of the core area that the macros leave, and the outline beside the specification's."
puts $channel "Only the SLVT share and the top's aspect ratio ([join $aspect_band { to }]) are judged here."
if {$development} {
    puts $channel "The inputs are development databases before routing, so no figure here is a sign-off result."
}
puts $channel ""
table $channel {Level Cells {SLVT (%)} {Util. (%)} {Free util. (%)} {Die (um)} {Core (um)} {Target (um)} Aspect Macros Result} $rows
if {[llength $channel_rows]} {
    puts $channel ""
    puts $channel "The table below gives every channel at the top between facing edges of the partitions and the"
    puts $channel "window SRAMs, widest first, against the limit of $channel_limit um. Open is the length over which the"
    puts $channel "edges face each other."
    puts $channel ""
    table $channel {From To Direction {Width (um)} {Open (um)} Result} $channel_rows
}
close $channel

if {[llength $failures]} {
    puts "FAIL layout_check: [join $failures {, }]"
    exit 1
}
if {$development} {
    puts "DEVELOPMENT layout_check: no failure on development inputs, which is no pass"
} else {
    puts "PASS layout_check"
}
