# ---------------------------------------------------------------------------
# settings.tcl : floorplan, placement and routing settings of enc_top
# ---------------------------------------------------------------------------

# Floorplan
set channel            12.0
set serdes_halo         5.0
set sram_channel       12.0
set min_broadcast_band 12.0
set macro_halo          1.0
set snap_margin         0.1

# Height of the band under the framer pins, above the data gates' band,
# which the hook leaves to global placement (um); the window copy stood
# there up to top 21
set framer_band        30.0

# Height of the band under it that holds the gates forming io_reg's data
# bits and their selects (um)
set select_band        30.0

# How far that band reaches west of the strip beside the serializer (um)
set word_spread        20.0

# Height of the band in the column, above the channel between slices 0 and
# 1, that holds the window copy (um)
set window_band        30.0

# Least distance between the termination hold bits' crossings of the slices
# (um): four to a 2 um column of M7 over slice 1
set corridor_pitch     0.5

# Reach east of the stack's west edge within which the hold bits' window
# gates and crossings stay as global placement left them (um)
set hold_mouth_reach   60.0

# Gcells of the global route, from the die's origin (the router's own size),
# and the least share of an edge pin's gcell outside its slice
set gcell_pitch         0.57
set pin_gcell_share     0.7

# Placement and routing
set place_density         0.60
set top_routing_layer     M7
set congestion_iterations 10

# Expected insertion from the serializer's word_clk pin, and at the
# partitions' clock pins, whose own trees take about 190 ps
set placement_latency           250
set placement_partition_latency 60

# Layout picture
set picture_width         800

# Clock tree and repair
set clock_vt          L
set cluster_size      20
set cluster_diameter  50
set cts_extra_args    {}
set setup_margin      10
set hold_margin       10
set hold_buffer_percent 40
set sram_tap_levels   2
set remove_delay_buffers 1

# Hold is repaired at global route, in sessions of one corner: with both
# corners loaded, axi_clk takes the other corner's source latency, and the
# trunk trial's repair after the tree saw hold misses of up to 234 ps at
# the AXI registers, about the 238 ps by which the fast corner's late
# latency of axi_clk is overstated there (top 13 at global route).
set cts_hold_repair   0

# Trunk (flow/enc_top/cts.tcl): a buffer every trunk_pitch um, io_reg's
# region io_lead ps ahead of the common target (behind it if below zero),
# and wclk_out forward_lead ps ahead of it at SS.
#
# The framer's inputs count from wclk_out at its pin, with no common-path
# credit, and their paths into io_reg bind harder than the serializer's
# pins. Where wclk_out left from the leaf net of the nearest register
# (top 55f, routed), it reached its pin 59.6 ps after the registers' mean
# at SS (6.9 ps at FF, hand-off clock report), and the framer's paths
# missed by -68.8 ps against that mean, so about -128 ps against the pin.
# A lead of 90 ps takes that to about +20 ps; the cost is hold at FF on
# the short paths into window_reg, which the hold repair pads.
set forward_lead      90.0
#
# The framer's paths also gain from io_reg's region held late. At top
# 17's clock tree (SS, placement parasitics, clock wires taken as M5, as
# the tree stage takes them) the framer's paths into io_reg missed by up to
# 159.3 ps, while the top's registers had an insertion of 423 to 471 ps
# from the word_clk pin and the partitions' pins plus their own trees about
# 484 to 504 ps; with the platform's clock wire the pins had 111.1 ps to
# spare. io_reg's region is therefore held behind the target. The region
# (io_stage) holds the serializer's pin registers alone, and how far it
# stands behind is bounded by the 595 ps insertion limit. The delays come in
# steps of about 25 ps: on one placement (top 38's), io_lead -40 left
# io_stage 39.9 ps behind the target, io_reg at 583.8 to 595.3 ps from the
# word_clk pin in the project's clock check (every other register at 575.9
# ps or less) and the framer's paths at -8.5 ps at most; -35 left it 14.4
# ps behind (575.9 ps, -16.1 ps); -30 with ten passes in place of six, 5.4
# ps behind a target that rose 35 ps (606.5 ps, -41.4 ps) (tops 41 to 43).
# A partition's registers come partition_latency ps after its clock pin,
# in the same late arrival at SS by which the regions are measured: the
# mean insertion behind the pin in the project's clock check over the three
# levels (top 33 at its clock tree, placement parasitics, clock wires as
# M5: 168 ps in the slices and 210 ps in enc_term, the midpoints of early
# and late) with the SDC's 5% late derate. Their own clock checks, from
# their clk ports, read more (slice 9: 185.1 ps, term 11: 240.2 ps), and
# taken as the latency (194 and 252 ps) they set the common target about
# 30 ps late: enc_term's registers reached 549.5 ps from the word_clk pin
# on average where the top's stood at 566 to 580 ps.
set trunk_pitch      100.0
set io_lead          -40.0
set trunk_passes      6
set partition_latency {enc_slice 176 enc_term 220}

# Buffer chains on test_mode toward sinks further than this from its pin (um)
set port_buffer_reach 80

# With both corners in one session, OpenSTA keeps one source latency of a
# generated clock for early and one for late over both corners, so axi_clk
# has the fast corner's early latency at SS and the slow corner's late
# latency at FF, and loses its common-path credit. On top 13's global route
# it reached the AXI gate's output at 358.9 ps early at SS (570.6 ps with SS
# alone) and 640.5 ps late at FF (402.7 ps with FF alone). Every form of the
# clock's definition tried in the SDC did the same. The top's repair at
# global route and in the ECO is therefore finished in sessions of one
# corner (flow/enc_top/corner_repair.tcl), and the ECO's two-corner repair
# stays off.
set corner_repair   1
set eco_full_repair 0

# The ECO's setup repair on the routed wires sizes and swaps pins only
# (corner_repair.tcl). On top 55 it took setup at SS from -63.6 to -61.5 ps
# with 256 cells resized and pins swapped on 114, most of them on the
# framer's select and decode nets above the serializer, where the wiring is
# densest; the reroute of their nets ended with 2,252 violations, 1,581 of
# them there. The ECO of the routed top therefore repairs hold only, and
# setup stays as the route left it but for the threshold swaps.
set eco_setup_repair 0

# Top 55's ECO reroute stopped twice with DRT-1231 at the scan pins of
# registers (u_merge return_data[420] SE, u_input io_reg[283] SI), and each
# stop cost a first pass over the whole die (about 25 minutes). Its new and
# resized cells had been legalized against their neighbours; they now keep
# one site free on each side (flow/scripts/eco.tcl, eco_cell_padding).
set eco_cell_padding 1

# The ECO sets the trunk's delay buffers again on the extracted wires
# (clock_eco.tcl) so that every branch's latest pin stays within this
# insertion from the word_clk pin at SS, 5 ps under the 595 ps limit for
# the clock nets that the ECO routes again. A partition's registers stand
# behind its clock pin by the least, mean and most insertion that the
# project's clock check over the three levels read on top 55's routed
# database at SS (slice 9 and term 11 inside; a development run).
set clock_eco_insertion 590.0
set partition_insertion {enc_slice {168.2 175.8 194.0} enc_term {204.7 217.1 235.6}}

# Repeaters on the framer's long wires and hold buffers over the shift
# bound (wire_eco.tcl), off: on top 55's route (top 55g, a development run,
# runs/enc_top_route_5.rst) the step put 157 repeaters on the last stages
# into io_reg (setup at SS in its session -70.2 -> -57.4 ps, with the new
# wires not yet extracted) and took 6 hold buffers out; with them the
# ECO's incremental global route took 4,215 s (top 55f: 391 s) and the
# reroute stopped three times with DRT-1231 at u_merge's scan pins, never
# below 7,750 violations, and was stopped after 3.4 hours.
set eco_wire_repair 0
# Where it is on, the worst path into each io_reg data bit with a setup
# slack at SS below eco_repeat_slack ps gets a repeater every
# eco_repeat_reach um on each stage longer than that.
set eco_repeat_ends  {u_input/io_reg*/D}
set eco_repeat_slack 10.0
set eco_repeat_reach 100.0
set eco_repeat_cell  BUFx6f_ASAP7_75t_L
# and the hold buffers on the serializer's status paths brought back within
# the shift mode's bound of one word period from the macro's word_clk pin
# (the SDC), with 35 ps for the register's setup and 5 ps of margin.
set eco_bounded_ends {u_axi_regs/fault_q*/D u_axi_regs/ready_q*/D u_clk_rst/u_lock_sync/stage1_q*/D}
set eco_bound        941.0
set eco_bound_from   u_serdes/word_clk
set eco_bound_setup  35.0
set eco_setup_margin_bound 5.0

# Design repair on the routed wires: top 12r's routed wires left 204 window
# outputs over the 320 ps slew limit at SS, up to 472 ps. It is off for top
# 56. Its ECO with the repair on (flow of 55f140e) found 349 slew misses in
# the two-corner session, which judges the nets that it changes on wire-load
# models (EST-0027), resized 65 cells and put 35 buffers in, and with them
# 406 nets lost their wires; the reroute stood at 1,397 violations after 15
# passes. The same ECO run again to its fourth pass (1,509 violations, a
# development run) put the nets of the slew repair's new and resized cells in
# about 1,000 of them, mostly in the west band beside the framer pins (x 20
# to 80 um), and the hold buffers' nets in 96. The slew misses stay open in
# sign-off's electrical check; top 55f's ECO, with the repair, left 252.
set eco_design_repair 0

# The ECO's reroute takes the wires off the nets that the detailed route's
# violations name, unless a level keeps them (eco_reroute_violations 0). Top
# 56's route left 29 violations, 21 of them in the framer band's northwest
# corner (x 40 to 80 um, y 160 to 200 um); the 29 name 18 nets, most of them
# u_input's long select wires, up to 105 um along the band. With the slew
# repair off, its ECO (flow of 853ac0f) rerouted 211 nets, those 18 among
# them, and its passes stood at 1,063, 682, 602, 430, then 386 from the
# 16th to the 20th; 151 of the 386 were in that corner, on the same select
# wires (u_input/net21584: 30, net21017: 28, net20986: 26, net21436: 20).
# The ECO of top 56 therefore keeps those nets' wires.
set eco_reroute_violations 0

# Scan
# Top chain i runs through chains 2(i mod 2) and 2(i mod 2) + 1 of slice
# i / 2, then chain i of the termination partition for i < 4, as enc_top
# wires them, and ends on the top's own segment.
set scan_chains 8
set scan_port_ends 1
set scan_lengths_before [apply {{folder} {
    set totals {}
    foreach partition {enc_slice enc_term} {
        set file [open $folder/${partition}_scan_chains.txt]
        foreach line [split [read $file] \n] {
            if {[regexp {^[0-9]+\s+[0-9]+\s+[0-9]+\s+([0-9]+)$} $line -> total]} {
                dict lappend totals $partition $total
            }
        }
        close $file
    }
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set first  [expr {2 * ($chain % 2)}]
        set length [tcl::mathop::+ {*}[lrange [dict get $totals enc_slice] $first [expr {$first + 1}]]]
        if {$chain < 4} {
            incr length [lindex [dict get $totals enc_term] $chain]
        }
        lappend lengths $length
    }
    return $lengths
}} $::env(SCAN_CHAINS_DIR)]

# Global route. With 0.25 of each layer held back, the bounded global route
# of top 11 kept 2,605 gcell edges of overflow at two SRAM channels and the
# bus over slice 0, and the flow's of top 12 had not converged after 14
# rip-up passes; 0.10 leaves the router the tracks that are there.
set routing_adjustment 0.10

# M7 keeps all its tracks. Over the partitions it is the top's only layer,
# so its wires there run straight from channel to channel, with no pins
# and no turns, and the window bus alone takes about 4.5 of the 8 to 9 M7
# tracks in each gcell. With 10% held back the router saw 7 or 8, found
# the slices' west ends full, and sent window bus nets round through the
# gap beside the serializer, the column and the north channel (one net,
# from its driver at x 97 um to pins at x 91 to 96 um, ran about 400 um
# out of its way), where they met io_reg's wires and the window copy's.
# Top 44's clock tree database, routed again: overflow 150 -> 42 gcell
# edges, global route 4,433 -> 1,923 s; top 53, from its own floorplan:
# 3 gcell edges (tops 50 and 53).
set layer_adjustments {M7 0.0}

# Detailed route. Top 12's passes came down to 40 violations by pass 13
# and stayed there, each pass taking about 2.5 minutes, so the router stops
# after pass 20; what is left needs a repair on the routed database.
set droute_end_iter 20
