==================================================================
enc_top: window copy, framer selects and hold corridor (tops 22 to 29)
==================================================================

Top 21 (``runs/enc_top_cts_3.rst``) left two causes open: 788 gcell edges of overflow over the stack
at x 120 to 215 um and 399 at the slices' west edges in a bounded global route probe, whose ``u_input``
nets were not traced, and the framer's paths into ``io_reg``, ``io_valid_n`` and ``frame_keep``
(-88.6 ps at SS at the clock tree). These runs trace both and change the placement hook
(``flow/enc_top/place.tcl``) and its settings, on the netlist of tops 14 to 21 (RTL of commit
1cc88cf) and the partition views of slice 9 with its ECO and term 11. Tops 22, 24 and 25 were built
with ``make -f flow/level.mk LEVEL=enc_top BUILD_DIR=build/enc_topN cts`` at 6 threads. Tops 23 and 26
to 29 ran a copy of the placement stage's script, not committed, that reads top 22's global placement
(``5_place.global.odb``, which the hook writes before it moves anything, from the same synthesis,
floorplan and scan stages) in place of its port buffers and global placement, so that only the hook
and what follows it changed, then the clock tree stage's script, at 6 or 8 threads. The committed
placement stage has not been run whole on the hook of tops 27 and 28. Timing
is read at SS on placement parasitics after the clock tree stage's own repair, with propagated clocks
and the clock wires estimated as M5, as in the earlier records. The bounded probe is ``global_route
-congestion_iterations 5 -allow_congestion`` at 4 threads on the clock tree stage's database.

What top 21's overflow was
==========================

Of the nets in top 21's probe report over the stack (x 170 to 215 um), beside window bus nets and a
trunk branch, 53 were ``u_input`` nets between the design repair's wire buffers, which stood in the
channels between slices 1 and 2 (x 110 to 141 um) and between slices 0 and 1 (x 158 to 195 um). Traced
through those buffers, they were the window copy's bits, from ``window_reg`` under the framer pins
(x 52 to 59 um, y 202 to 217 um) to their gates above the window SRAMs (x 207 to 251 um, y 61 to 68
um), and the termination hold bits, from ``term_hold`` in the channel between slices 0 and 1 (x 96 to
262 um) to their data gates in the band (x 47 um, y 175 to 183 um). The design repair had buffered
both on straight lines from end to end, which legalization left in the channels, so the global route
crossed slices 1 and 0 diagonally on M7, where the window bus already takes about half the tracks
and the straps a fifth. Counted by where their pins stand, 491 ``u_input`` nets joined the channels
on either side of slice 1 and 261 those on either side of slice 2.

The framer paths: ``fr_sof`` ran from its pin down the column to an OA21 and an AND2 at x 198 and
270 um, which global placement had put beside the schedule registers that feed their other inputs,
and back west to ``io_valid_n`` and to the data groups' ``frame_keep``; the data bits' selects were
chains of the design repair's buffers in series (three BUFx6f, 97 ps of the path's 477 ps).

Runs
====

===== ========================================================================= ========= ========= ======= ==========
Top   Hook (each row adds to or changes the one before)                         Stage WNS Stage TNS Probe   M5 worst
                                                                                (ps)      (ps)      edges   (ps)
===== ========================================================================= ========= ========= ======= ==========
21    as committed in c0e4b0e                                                   -133.6    -35,965   1,227   -88.6
22    window copy's and hold bits' nets buffered along channels; all 28 framer   -172.0    -41,497   2,155   -71.9
      registers under the framer pins
23    select trees                                                              -113.3    -38,686   2,159   -74.0
24    window copy in the column above slices 0 and 1; window crossings spread    -289.5    -147,821  776     -223.5
      over slice 0; hold bits through two channels; registers moved only if
      their loads stand north of the stack
25    top 24 without the window copy's and hold bits' corridors                 -286.6    -144,862  651     -222.3
26    port buffers stay at their pins; hold bits' corridor again                -138.7    -32,607   570     -58.9
27    framer registers to their loads in the column                             -99.6     -28,162   636     -28.8
28    window gates out of the column; every net from the first channel to the    -100.9    -28,395   573     -30.1
      band through the upper channels
29    top 28 with half the window copy in a band above the channel between       -66.3     -11,251   829     -28.2
      slices 1 and 2
===== ========================================================================= ========= ========= ======= ==========

Stage WNS and TNS are the clock tree stage's own figures (``6_1_cts.metrics``, platform clock
wire); the last column is the worst endpoint with M5 clock wires.

Top 22. The window copy's nets went down the column to the height of the channel between slices 0
and 1, east along it to above their loads and down across slice 0, each with a BUFx4f at each turn;
the hold bits' nets up across slice 1, west along the channel between slices 1 and 2 and up the
column. The probe's overflow rose to 2,155: 1,176 gcell edges over slice 0 at x 200 to 260 um, where
about 300 of the window nets crossed in 60 um since their loads' centres lie there, and 463 at the
mouth of the channel between slices 1 and 2, which all 384 hold bits entered. With every register
that ``fr_sof`` or ``fr_valid`` reach under the framer pins, ``io_valid_n`` and the data groups'
``frame_keep`` passed, but the window groups' keep registers and the schedule's word start, whose
loads all stand south of the stack, missed by up to 74.0 ps on their way back
(``window_group[*].sof_keep`` to ``io_reg`` data -68.4 ps, 334 endpoints; to the SRAMs -67.6 ps), and
the window copy's paths to the SRAMs by 71.9 ps.

Top 23 gives each data and termination select net (8 and 6 nets of 64 data gates) one level of
BUFx6f, one for every 16 gates at their centre: ``fr_sof`` to ``io_reg``'s data bits went from -43.2
to -32.2 ps and the stage's worst from -172.0 to -113.3 ps.

Top 24 moves the window copy into a 30 um band in the column above the channel between slices 0 and 1
(``window_band``), each bit under its framer pin, spreads the window nets' crossings over slice 0 in
bins of 20 um of at most 40 nets, and sends the hold bits through the channels between slices 1 and 2
and between slices 2 and 3 in turn. The probe fell to 776 (211 at the mouth of the channel between
slices 0 and 1, about 190 over slice 0 at x 220 to 260 um). Two faults of the hook spoiled its timing:
the framer step had moved ``fr_sof``'s port buffer, which stood 1.3 um east of the column, to the centre
of its loads 60 um from its pin (31.7 fF and 108.7 ps on the port: ``fr_sof`` to ``io_reg`` -223.5 ps),
and the window corridor's first buffer stood at x 3.7 um, spread over the column's width, and drove
the 292 um to the second alone (340.9 ps: the window copy's paths to the SRAMs -207.7 ps).

Top 25 is top 24 without the corridors. The probe left 651 (641 in its report, 415 of them at the
mouth of the channel between slices 0 and 1 and at slice 0's west edge: the window copy's bits east
and the hold bits west); the window copy's paths to the SRAMs no longer miss at all. The port buffer
fault is the same as top 24's.

Top 26 leaves every buffer where it stands in the framer step and gives the hold bits their corridor
again, through the two channels in turn. Placement: 26,026 cells, 61.9% of the core. At the clock tree
(M5): 149 endpoints miss, -1,923 ps in all (top 21: 445, -13,695 ps)::

        5    -58.9  fr_sof -> u_input/data_group[*].frame_keep$_DFF_P_/D
      143    -36.0  fr_sof -> io_reg data
        1     -3.4  fr_sof -> u_input/word_valid$_SDFF_PN0_/D

The serializer's pins have +36.2 ps (``tx_data[444]``; top 21: +54.2 ps) and the framer inputs to
``window_reg`` +113.2 ps (top 21: +179.7 ps under the pins). The probe left 570 gcell edges (M6 271,
M3 111, M2 70, M5 58, M4 51, M7 9): 340 at the mouth of the channel between slices 0 and 1 and slice
0's west edge (x 40 to 80 um, y 80 to 120 um) and 153 over slice 0 in three gcell columns (x 100, 180
and 200 um). ``frame_keep``'s input gate stood between the band and the parity groups' copies, which
had stayed 120 um east of the strip, since their loads stand in the strip, south of the stack.

Top 27 moves a framer register to the centre of its loads in the column when a third or more of its
loads stand there: the data groups' ``frame_keep`` to the band and the parity groups' to the strip
(12 of the 28; the window groups' keeps, the schedule's word start and the window's word valid, whose
loads stand south of the stack, stay). ``frame_keep``'s input gate then stands in the column (x 51 um,
y 160 um) and the placement buffer behind it goes. Placement: 26,022 cells, 61.9% of the core. At the clock tree (M5): 86 endpoints miss, -993.7 ps in
all::

       86    -28.8  fr_sof -> io_reg data

The serializer's pins have +38.1 ps (``tx_data[448]``) and the framer inputs to ``window_reg`` +107.1
ps. The worst path, into ``io_reg[64]``, is ``fr_sof``'s input buffer, the select gates, one level of
the select tree and the data gate, then the wire down the column to the strip.

Insertion from the ``word_clk`` pin, taken as the midpoint of early and late arrival as for top 20
(M5, placement parasitics, a partition as its pin plus its own clock check; an estimate, not the
project's clock check): the top's registers 456.9 to 510.1 ps, ``io_reg`` 469.6 to 504.1 ps, the SRAMs
459.2 to 478.6 ps, the slice pins 314.5 to 326.5 ps (with slice 9's 177.5 to 203.3 ps, about 492 to
530 ps) and ``enc_term``'s pin 283.5 ps (with term 11's 227.8 to 258.6 ps, about 511 to 542 ps): about
457 to 542 ps across both levels, against 443 to 544 ps at top 20.

The probe left 636 gcell edges (M6 238, M3 166, M4 94, M2 73, M5 58, M7 7): 357 at the mouth of the
channel between slices 0 and 1 and slice 0's west edge, and 204 vertical ones over slice 0 in four
gcell columns (x 80, 100, 180 and 200 um), each one track over its capacity in every row: the window
bus nets that cross slice 0 there on M7, six in a column whose strap leaves five tracks, with no
horizontal layer over the slice to move aside on.

Top 28
======

In top 27's probe report the mouth of the channel between slices 0 and 1 carried, beside the window
copy's bits (179 of its nets), 77 nets of the hold bits that the corridor had not taken: gates of the
window copy that global placement had left in the column (68), which took the hold bit west and sent
their output east again, and nets driven from the channel other than the hold registers' own. Top 28
moves the window copy's gates that stand in the column while their loads stand east of it to the
centre of their loads (45), and gives the corridor every ``u_input`` net driven from that channel with
loads in the column above the channel between slices 1 and 2 (384 nets, 768 buffers). This is the
hook as committed with this record. Placement: 26,086 cells, 61.9% of the core. At the clock tree (M5):
72 endpoints miss, -973.5 ps in all::

       72    -30.1  fr_sof -> io_reg data

The serializer's pins have +38.1 ps and the framer inputs to ``window_reg`` +107.1 ps. The probe left
573 gcell edges (M6 245, M5 113, M2 85, M3 63, M4 62, M7 5): 361 at the mouth and slice 0's west edge,
as in top 27, and 153 over slice 0 in three gcell columns.

Top 29 (a trial, not kept) places the half of the window copy whose loads stand furthest east in a
band of 20 um above the channel between slices 1 and 2, so that it leaves through that channel's
mouth. The mouth of the first channel then carried 19 gcell edges of overflow and that of the second
about 590 (probe 829 in all), with half the hold bits' corridor there as well; its timing at the clock
tree was the best of these runs (stage -66.3 ps and -11,251 ps; M5: 60 endpoints, -28.2 ps). The two
flows, 512 window bits east and 384 hold bits west, exceed what the mouths of the channels beside the
column take beside their own traffic, in any split tried.

Global route
============

The global route stage (``flow/scripts/groute.tcl`` as the flow runs it, 6 threads) was run on the
clock tree databases of tops 26, 27 and 28. Top 26 ran pin access and its 30 extra iterations and
stopped after about 4,980 s with ``GRT-0116``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524287        390362           25.61%             1 /  0 / 10
    M3             1961737        454308           23.16%             1 /  1 /  4
    M4             1429139        397146           27.79%             1 /  0 / 18
    M5             1557135        282671           18.15%             1 /  1 /  6
    M6             1366417        397282           29.07%             2 /  0 / 188
    M7             2340992        596405           25.48%             1 /  1 / 16
    Total         10179707       2518174           24.74%             7 /  3 / 242

against 362 (top 17) and 441 (top 18). Its report lists 232 gcell edges, 199 of them horizontal ones
of no capacity beside the partitions' edges: 142 at the slices' west edges (x 40 to 80 um, y 80 to
160 um, the window copy's nets, ``u_merge``'s and the window bus's) and 75 at the east channel and
``enc_term``'s west edge (x 320 to 340 um, y 100 to 230 um), where ``enc_term``'s 512 ``tail_data``
pins have 45% of their gcells outside it (``runs/enc_top26_congestion.png``). Since the stage stopped
at global route, its repair by corner did not run.

Tops 27 and 28 stopped the same way after about 4,900 s each:

====== ===== ===== ===== ===== ===== ===== ======= ============ ============ =============
Top    M2    M3    M4    M5    M6    M7    Total   West edges   East side    No capacity
====== ===== ===== ===== ===== ===== ===== ======= ============ ============ =============
26     10    4     18    6     188   16    242     142          75           199 of 232
27     4     1     41    2     204   18    270     123          97           207 of 221
28     7     3     24    6     163   28    231     124          80           182 of 217
====== ===== ===== ===== ===== ===== ===== ======= ============ ============ =============

West edges counts the overflow that the stage's report places at x 40 to 80 um, east side that at x
315 to 345 um (the east channel and ``enc_term``'s west edge), and the last column the listed gcell
edges of no capacity, beside the partitions. The probe's gains from top 26 to top 28 (570 to 573, with
fewer at the mouth's rows) did not carry into the stage: about 125 gcell edges stay at the slices'
west edges and 80 to 100 at ``enc_term``'s west edge (``runs/enc_top28_congestion.png``).

Open
====

- The mouth of the channel between slices 0 and 1, which the window copy's 512 bits take east, and the
  column beside the serializer hold most of the remaining overflow (top 28: 361 gcell edges in the
  probe); the global route stage stops with overflow (tops 26, 27 and 28: 242, 270 and 231 gcell
  edges after its 30 iterations, about 125 at the slices' west edges and 75 to 97 at ``enc_term``'s
  west edge, whose pins have 45% of their gcells outside it).
- ``fr_sof`` to ``io_reg``'s data bits misses by up to 30.1 ps at the clock tree (top 28, 72 endpoints).
- The trunk's skew across both levels has not been judged by the project's clock check, which needs a
  routed top; the estimate above spans about 85 ps.
