===============================================
enc_top: word gates and selects (tops 17 to 21)
===============================================

Tops 14 to 16 (``runs/enc_top_cts_2.rst``) left two causes open at the top: the gap of about 16 um
between the serializer and slice 0, through which every net from the input and output column
reaches ``io_reg`` and which overflowed at global route, and the framer's paths into ``io_reg``, which
carry the word selects since the serializer pin registers were added. These runs change the
placement hook (``flow/enc_top/place.tcl``) and the trunk's settings, on the netlist of tops 14 to
16 (17,714 cells after synthesis, RTL of commit 1cc88cf) and the partition views of slice 9 with its
ECO and term 11. Each was built with ``make -f flow/level.mk LEVEL=enc_top BUILD_DIR=build/enc_topN
cts``, then ``groute`` where given, top 17 at 12 threads and the others at 6 (global route at 8).
Timing is read at SS on placement parasitics after the stage's own repair; where marked "M5" the
clock wires are estimated as M5, as the clock tree stage estimates them, otherwise with the
platform's clock wire (``set_wire_rc -clock`` of 51 ohm/um), which reads the trunk slower.

Placement of the word gates
===========================

Top 15's hook placed each pin register at the height of the serializer pin on its output net while
the global placer's buffers were still on that net, so 404 of ``io_reg``'s 640 bits stood more than
10 um from their pins (its ``5_place.odb``, up to 80 um). The hook now takes those buffers off first
(1,614 in top 17), then places every pin register at its pin's height. It also places the gates that
form the word:

- the gate of each of the 512 data bits, which takes the framer bit, the termination hold bit and two
  selects, in a band of 30 um under the framer capture band (``select_band``), below its framer pin, so
  that one net a bit crosses the gap instead of the framer, hold and select inputs,
- the gate of each parity bit and of each other pin register beside its register (135),
- the logic that drives their selects, back to the framer ports and the registers, at the centre of
  its loads, when all of its loads have moved (426 cells in top 18), without the placement buffers of
  nets whose every load has moved.

Deleting the buffers in the placement session left a stale pin for its design repair (``[ERROR
ORD-2018] Pin is not ITerm or BTerm or modITerm`` in top 17's first placement), so they are left
floating there and deleted at the start of the clock tree stage (1,683 in top 17). A first version
also took the buffers off nets shared with the rest of the design, the core reset's among them, and its
design repair had not ended after 26 minutes (top 15's took 466 s); it was stopped, and only nets
whose loads have all moved lose their buffers now. The design repair after the hook then took 387 s.

Top 17
======

Top 17 is the hook above, with the parity bits' selects left where global placement put them.

Placement: 26,326 cells with the floating buffers (25,365 after the clock tree), 62.0% of the core.
At the clock tree (``6_1_cts``): target 770.2 ps late from ``ser_refclk`` at SS, 220 delay buffers,
every group within -22.5 and 0 ps of it and the top's registers at 725.9 to 782.6 ps. After the
stage's setup repair (M5)::

      128   -159.3  fr_sof -> io_reg parity
        1   -153.7  fr_sof -> u_input/io_sof_n$_SDFF_PN1_/D
      512   -148.3  fr_sof -> io_reg data
        8   -143.6  fr_sof -> u_input/data_group[*].frame_keep$_DFF_P_/D
        1   -134.5  fr_sof -> u_input/io_valid_n$_SDFF_PN1_/D
        8    -66.3  u_sched/predicted_count[*]$_SDFF_PN0_ -> u_input/data_group[*].info_keep$_DFF_P_/D

(endpoints, worst slack in ps, start and end). With the platform's clock wire the serializer's pins
had +111.1 ps (top 15: +16.2 ps). The parity bits' selects stood 140 um east of the strip, beside the
schedule registers that feed them, and ``fr_sof`` went there and back.

Global route
------------

A bounded probe (``global_route -congestion_iterations 5 -allow_congestion``, 4 threads) left 1,204
gcell edges of overflow, against 1,668 in top 15; in the gap between the serializer and slice 0 (x 40
to 61 um, y 60 to 101 um) 13 remain, 766 lie at the slices' west edges (x 58 to 66 um) and 417 over
the stack, in columns over slice 0 at x 180 to 220 um. The stage itself (``make ... groute``, 8 threads) ran pin access and its 30 extra
iterations and stopped after 6,251 s with ``GRT-0116`` (global routing finished with congestion)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524318        368514           24.18%             1 /  0 / 35
    M3             1961737        474450           24.19%             2 /  1 / 16
    M4             1429139        402007           28.13%             1 /  0 / 32
    M5             1557135        286932           18.43%             1 /  1 / 13
    M6             1366417        395763           28.96%             2 /  0 / 248
    M7             2340992        595041           25.42%             1 /  1 / 18
    Total         10179738       2522707           24.78%             8 /  3 / 362

Its congestion report lists 358 of them: 205 at the slices' west edges (x 58 to 66 um, y 85 to
175 um; nets of the column's repair buffers, of ``u_input``, of the window bus and of ``u_merge``), 89
at the east channel and ``enc_term``'s west edge (x 318 to 336 um; window bus, ``trm_data`` and trunk
nets), 54 in the gap and 8 over the stack (``runs/enc_top17_congestion.png``). 261 are horizontal gcell
edges of no capacity, over the partitions beside their edges: the router spills there from the
column and the east channel. ``u_merge``'s 896 registers stand at x 40 to 80 um along the slices' west
edges, and the termination hold register in the channel between slices 0 and 1. The slices'
edge pins have 77% of their gcells outside the slices (floorplan log), but ``enc_term``'s west edge,
which moves with them, has 45%; with the east channel fixed by the M5 strap alignment, no step of
the stack puts both edges of the slices and ``enc_term``'s west edge at 70% or more.

Top 18
======

Top 18 also moves the parity bits' selects into the strip, holds ``io_reg``'s region 40 ps behind the
trunk's target (``io_lead`` -40) and takes the partitions' insertion as late arrivals (194 and 252 ps
for the means of 185.1 and 240.2 ps in their own clock checks), since the groups are compared by their
late arrival.

At the clock tree: target 801.6 ps, 249 delay buffers, ``io_reg``'s region +33.7 ps from the target,
the other groups within -23.1 and 0 ps, the top's registers at 775.0 to 845.8 ps. The insertion from
the ``word_clk`` pin, taken as the midpoint of early and late arrival as the project's clock check
takes it (M5, placement parasitics, a partition as its pin plus its own mean): top registers 450 to
510 ps, ``io_reg`` 494 to 509 ps, slice pins plus 185 ps about 500 to 512 ps and ``enc_term`` about
524 ps. This is an estimate at the clock tree stage, not the project's clock check, which reads a
routed top. After the stage's setup repair (M5)::

        8   -159.1  fr_sof -> u_input/data_group[*].frame_keep$_DFF_P_/D
      379   -117.2  fr_sof -> io_reg data
        1   -106.8  fr_sof -> u_input/io_valid_n$_SDFF_PN1_/D
       72    -70.5  fr_valid -> io_reg data
        6    -68.5  u_term/trm_chain[*] -> u_input/data_group[*].term_bits.matched_keep$_DFF_P_/D
        1    -61.1  u_term/trm_chain[*] -> u_input/u_term_gate/u_icg/ENA
       40    -45.8  fr_sof -> io_reg parity

Global route (``make ... groute``, 8 threads): the stage stopped after its 30 iterations and 6,168 s
with ``GRT-0116`` and 441 gcell edges of overflow (M6 316, M2 38, M4 34, M7 29, M5 14, M3 10); its
report places 242 at the slices' west edges, 120 at the east channel and ``enc_term``'s west edge, 51
in the gap and 13 over the stack, 321 of them horizontal edges of no capacity.

The parity bits went from -159.3 to -45.8 ps. On the worst data bit (``io_reg[192]``) the capture clock
is now 50 ps earlier than the framer's reference register (early against late), where it was about
100 ps in top 17, and the path is an input buffer and one wire buffer, the select gates (INV, NAND2,
NOR2), three buffers of the design repair in series on the select net (102 ps), the AOI22 and three
BUFx3 wire buffers to ``io_reg`` (148 ps). The copies of the registered ``fr_sof`` (``frame_keep``) had
moved to the selects under the framer pins, 160 um from the gate that forms their input, which stayed
in the band since it also feeds the parity groups' copies there. The stage's setup repair spent its
passes on that endpoint (``RSZ``: -408.4 ps to -175.6 ps in its own view).

Top 19 made a cell that feeds both the band under the framer pins and the strip stand among its loads
in the band. It gave the same figures as top 18 (its clock tree's repair ended at -232.4 ps against
-232.2 ps), since the gate that forms ``frame_keep``'s input had not moved at all: two of its loads, the
parity groups' copies, stayed where they were placed. Top 20 moves no register with the selects.

Top 20
======

Top 20 is top 19 with no register moved with the selects (commit 6a9fc70). Placement: 26,380 cells
with 1,693 floating buffers, 62.1% of the core. At the clock tree: target 802.4 ps, 249 delay buffers,
``io_reg``'s region +33.3 ps from it, the other groups within -22.1 and 0 ps; the stage's figures
-153.1 ps and -50,382 ps (top 17: -188.3 and -91,713 ps). Insertion from the ``word_clk`` pin as for
top 18 (an estimate): top registers 443 to 523 ps, ``io_reg`` 496 to 506 ps, slice pins plus 185 ps
about 501 to 513 ps and ``enc_term`` about 525 ps, so with the partitions' own spread (slice 9: 177.5
to 203.3 ps, term 11: 227.8 to 258.6 ps) the assembled tree would span about 443 to 544 ps, against
the 100 ps skew limit. After the stage's setup repair (M5)::

        1   -102.9  fr_sof -> u_input/io_valid_n$_SDFF_PN1_/D
      380    -95.4  fr_sof -> io_reg data
        8    -91.7  fr_sof -> u_input/data_group[*].frame_keep$_DFF_P_/D
        4    -80.9  fr_data[*] -> io_reg data
       67    -71.2  fr_valid -> io_reg data
        6    -69.4  u_term/trm_chain[*] -> u_input/data_group[*].term_bits.matched_keep$_DFF_P_/D
        1    -61.5  u_term/trm_chain[*] -> u_input/u_term_gate/u_icg/ENA
        3    -61.1  u_input/window_group[*].term_bits.insert_keep$_DFF_P_ -> u_window/sram[*].u_sram/u_ram/wd_in[*]
       40    -47.7  fr_sof -> io_reg parity

The worst of all endpoints is -102.9 ps, 537 endpoints miss with -24,443 ps in all, and the
serializer's pins have +50.7 ps (``tx_data[367]``).

The same bounded probe on top 20 (4 threads) left 1,231 gcell edges of overflow: 14 in the gap, 791 at
the slices' west edges and 417 over the stack, as in top 17.

Top 21
======

Top 21 moves each data bit's gate into the band's east part, above the strip (x 45.0 to 59.3 um), in
the order of its framer pin, so that its wire to ``io_reg`` runs straight down the column (top 20: under
its own pin, over the column's whole width, with jogs of up to 45 um), at 12 threads. Placement:
26,126 cells with 1,693 floating buffers, 62.0% of the core. At the clock tree: target 802.4 ps,
``io_reg``'s region +32.9 ps from it; the stage's figures -133.6 ps and -35,965 ps. After the stage's
setup repair (M5)::

        1    -88.6  fr_sof -> u_input/io_valid_n$_SDFF_PN1_/D
        5    -77.5  fr_sof -> u_input/data_group[*].frame_keep$_DFF_P_/D
      359    -75.9  fr_sof -> io_reg data
        3    -61.3  u_input/window_group[*].term_bits.insert_keep$_DFF_P_ -> u_window/sram[*].u_sram/u_ram/wd_in[*]
       34    -40.1  fr_valid -> io_reg data
        4    -38.9  u_input/window_reg[*]$_DFF_P_ -> u_window/sram[*].u_sram/u_ram/wd_in[*]
       19    -30.2  fr_sof -> io_reg parity

445 endpoints miss, -13,695 ps in all, and the serializer's pins have +54.2 ps. The bounded probe (8
threads) left 1,227 gcell edges of overflow (M3 700, M6 257, M5 117, M2 76, M4 64, M7 13): 399
horizontal ones at the slices' west edges, half of top 20's 791, 11 in the gap, and 788 vertical ones
over the stack, against 417 in top 20, in twelve gcell columns at x 180 to 208 um from y 60 to 150 um,
each about one track over its capacity of 4 to 8 in every row there. Their nets are window bus nets,
``u_input`` nets, a trunk branch and ``win_valid``, crossing slices 0 and 1 on M7; which ``u_input``
nets they are, and why they rose, was not traced.

A second ``repair_timing -setup`` on top 20's clock tree in a scratch session (6 threads, M5) took the
worst from -102.9 to -97.6 ps and the sum from -24,443 to -20,746 ps: it resized 604 cells and left the
data bits' four BUFx3 repeaters (194 ps) and the AOI22x1 that drives them (124 ps of slew) as they
were, so the rest needs another placement of those wires, not more repair.

Open
====

- The framer's paths into ``io_reg``, ``io_valid_n`` and ``frame_keep`` still miss by up to 88.6 ps at
  the clock tree (top 21): the select nets carry chains of the design repair's buffers in series, the
  long wires to ``io_reg`` BUFx3 repeaters behind an AOI22x1, and the framer's reference register is
  clocked late against ``io_reg``'s early capture with no common-path credit.
- On top 20's placement 1,411 nets with a pin between y 80 and 180 um cross the line x = 58 um, just
  west of the slices' edge: 256 of them driven by the design repair's wire buffers of ``u_input``
  (the long wires from the data gates, which stand under their framer pins at x 0 to 60 um, down to
  the strip at x 45 to 56 um), 221 by the slices' west-edge pins, 121 by ``u_merge``, 124 by port
  buffers and 76 by placement buffers. That is the horizontal demand that spills over the slices'
  edges; it was read from pin positions and not traced further.
- The estimated insertion of top 20's assembled tree spans about 443 to 544 ps, at the 100 ps skew
  limit; the top's own registers start about 50 ps before the partitions' earliest.
- The global route overflows at the partitions' edges (tops 17 and 18: 362 and 441 gcell edges after
  30 iterations), where the router spills from the column and the east channel into gcells of no
  horizontal capacity over the partitions, and over the stack on M7 (top 21's probe: 788 vertical
  gcell edges at x 180 to 208 um).
- No top of this record has been routed in detail; the project's clock check and sign-off have not
  judged these trees.
