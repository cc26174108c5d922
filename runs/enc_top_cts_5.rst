================================================================================
enc_top: hold bits' window gates, corridor spread and word gates (tops 30 to 36)
================================================================================

Tops 26 to 28 (``runs/enc_top_cts_4.rst``) stopped their global route stage after 30 iterations with
231 to 270 gcell edges of overflow, about 125 at the slices' west edges and 75 to 97 at the east
channel and ``enc_term``'s west edge. These runs look for the cause of each group and change the
placement hook (``flow/enc_top/place.tcl``) and its settings, on the netlist of tops 14 to 29 (RTL of
commit 1cc88cf) and the partition views of slice 9 with its ECO and term 11. Like tops 26 to 29, each
top ran a copy of the placement stage's script, not committed, that reads top 22's global placement
(``5_place.global.odb``) in place of port buffering and global placement, then the clock tree
stage's script, at 6 threads (tops 33 to 35: 3). Timing is read at SS on placement parasitics after the
clock tree stage's repair, with propagated clocks and the clock wires estimated as M5. The global
route is the stage's own command (``global_route -congestion_iterations 30``, 6 threads; tops 33 to 36: 3)
run by an uncommitted copy of the stage's script that adds ``-allow_congestion`` and writes the
database after the route, so that the guides can be read where the route stops with overflow; the
overflow figures are the router's own final report, as the stage would give them. No bounded probe
was run on these tops.

Where the nets cross the stack
==============================

A count over top 28's clock tree database (an estimate from pin positions, not a route): for each
slice, every net with pins both south and north of it, spread evenly over its pins' span in x, in 2
um columns, against the M7 tracks of a column less the straps and the 10% held back (19 in a column
with a strap, 28 without):

========= ============ ============================================================ =============================
Slice     Nets across  West 30 um (x 60 to 90 um)                                   Columns over capacity
========= ============ ============================================================ =============================
u_slice0  2,722        410: window bus 213, u_input 120, top level 58, u_window 18  x 60 to 98 and 198 to 258 um
u_slice1  2,484        411: window bus 231, u_input 109, top level 58, u_merge 13   x 60 to 98 and 198 to 258 um
u_slice2  2,279        window bus 242, top level 63, u_input 22                     13 columns
u_slice3  1,035        window bus 111                                               none
========= ============ ============================================================ =============================

The ``u_input`` and top-level nets over the columns that run short are the termination hold bits:
their 384 registers (``term_hold``) stand in the channel between slices 0 and 1 in two clusters, 190
at x 60 to 100 um and 192 at x 180 to 262 um, above their window gates, which take each hold bit
into the window copy beside the lag registers above SRAMs 0 and 1. Each hold bit crossed slice 0
down to that gate and slices 1 and 2 up through the corridor, straight above the register. Without
the hold bits' nets, slice 1 has about 8 tracks to spare in every column.

Runs
====

===== ================================================================== ========= ========= ======== ======== ======= =======
Top   Hook (each row adds to or changes the one before)                  Stage WNS Stage TNS M5 worst Overflow West    East
                                                                         (ps)      (ps)      (ps)     (total)  edges   side
===== ================================================================== ========= ========= ======== ======== ======= =======
28    as committed in 17169dd                                            -100.9    -28,395   -30.1    231      124     80
30    hold bits' window gates into the channel between slices 0 and 1;   -98.1     -27,712   -28.3    243      204     12
      corridor crossings at least 0.5 um apart
31    data gates' band 20 um wider, west over the column                 -98.3     -28,373   -31.3    204      154     28
32    top 31 with top 30's changes only east of x 120 um                 -104.3    -36,379   -37.1    144      107     11
33    top 32 with the corridor through three channels                    -104.2    -31,871   -37.0    122      81      18
34    top 32 with the window gates above SRAM 0 moved as well            -98.3     -28,353   -31.3    177      148     13
35    top 32 with the data gates' band 40 um wider                       -112.7    -44,125   -49.6    134      108     11
36    top 33 with both                                                   -118.1    -43,073   -55.2    198      158     20
===== ================================================================== ========= ========= ======== ======== ======= =======

Stage WNS and TNS are the clock tree stage's own figures (``6_1_cts.metrics``, platform clock wire);
M5 worst is the worst endpoint with M5 clock wires. Overflow is the global route's final total; west
edges counts the overflow that its report places at x 40 to 80 um and east side that at x 315 to 345
um, as in the earlier record.

Top 30 moves each window gate of a hold bit that global placement left below slice 0 up into the
channel between slices 0 and 1, at its own x and at its register's height (178 gates), so that only
its output crosses slice 0, and sets each corridor crossing at least ``corridor_pitch`` (0.5 um)
east of the one before in the order of their registers, so that the west cluster's crossings spread
from x 60 to 155 um. Over slice 0 the nets across fell from 2,706 to 2,567 at placement. At the clock
tree (M5) 72 endpoints miss, the worst by 28.3 ps (``fr_sof`` to ``io_reg``'s data bits; top 28:
72, 30.1 ps). The global route ended with 243 gcell edges of overflow (4,440 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524261        388003           25.46%             2 /  0 / 26
    M3             1961737        447635           22.82%             1 /  1 /  6
    M4             1429139        390736           27.34%             2 /  0 / 28
    M5             1557135        279244           17.93%             1 /  1 /  8
    M6             1366417        400621           29.32%             2 /  0 / 158
    M7             2340992        593754           25.36%             1 /  1 / 17
    Total         10179681       2499993           24.56%             9 /  3 / 243

The east side fell from 80 to 12: the window bus nets that had turned east from the columns above
SRAM 1 and climbed over ``enc_term``'s west edge (for example ``win_data[986]``, pins at x 244 um,
routed at x 330 um in top 28) now cross where their pins are. The west edges rose from 124 to 204,
with the horizontal overflow in the channels between slices 0 and 1 (12 to 32) and between slices 1
and 2 (6 to 23) at x 60 to 80 um, where the west cluster's hold bits now also ran east along the
first channel to their spread crossings and the gates above SRAM 0 stood in the channel's mouth.
Read from the route's guides, no 2 um column of M7 at the middle of any slice is at its tracks (slice
0: 2,239 guides across, slice 1: 2,199): the crossings themselves fit, and the overflow lies in the
turns beside the partitions' edges.

Top 31 widens the band of the data gates 20 um west of the strip (``word_spread``): the 512 wires
from the data gates to ``io_reg`` had run in one column between x 40 and 61 um with the parity
logic's and the framer pins' nets, about 750 nets across y = 125 um in top 28, of them 532 of the
design repair's wire buffers' nets. At the clock tree (M5) 37 endpoints miss, the worst by 31.3 ps
(35 ``fr_sof`` to ``io_reg`` data, one to ``word_valid`` -17.9 ps, one to ``io_valid_n`` -1.6 ps).
The global route ended with 204 (4,469 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524229        380903           24.99%             2 /  0 / 11
    M3             1961737        447632           22.82%             1 /  1 /  7
    M4             1429139        376759           26.36%             1 /  0 / 33
    M5             1557135        275391           17.69%             1 /  0 /  1
    M6             1366417        388574           28.44%             2 /  0 / 132
    M7             2340992        589029           25.16%             1 /  1 / 20
    Total         10179649       2458288           24.15%             8 /  2 / 204

The west edges fell from 204 to 154 and the first channel's horizontal overflow from 32 to 9; the
east side rose from 12 to 28. Of the 55 nets on the no-capacity edges at x 59 to 67 um, 22 are window
bus nets whose pins stand at the slices' west ends (x 61 to 66 um), the rest ``u_merge``'s, the
data bits' wires, the window copy's and the hold bits'. At the mouth of the channel between slices 1
and 2 (x 60 to 66 um, y = 150 um) the vertical guides number 25 to 32 a gcell column: the window bus
(81), ``u_merge`` (38), the corridor's (31) and the hold bits' own (17), the clock (9).

Top 32 keeps top 30's two changes east of ``hold_mouth_reach`` (60 um east of the stack's west
edge, x 120 um) only: the window gates above SRAM 0 stay below slice 0 (114 of 178 move) and the
hold bits' crossings west of it stand straight above their registers. At the clock tree (M5) 239
endpoints miss, the worst by 37.1 ps::

      225    -37.1  fr_sof -> io_reg data
        1    -25.1  u_axi_regs/ready_q -> u_axi_regs/axi_rdata[*]
        1    -25.4  u_merge/tail_data[*] -> scan_out[*]
        1    -18.2  fr_sof -> u_input/word_valid
        3    -12.7  u_input/window_reg[*] -> the window SRAMs' wd_in[*]
        3     -9.2  fr_data[*] -> io_reg data
        1     -8.2  fr_sof -> u_input/window_group[*].sof_keep
        1     -8.2  u_input/window_group[*].info_keep -> the window SRAMs' wd_in[*]
        2     -6.6  u_input/io_reg[*] -> u_serdes/tx_data[*]
        1     -1.7  fr_sof -> u_input/io_valid_n

and the stage's own figures are -104.3 ps and -36,379 ps. Its hook differs from top 31's only
between x 60 and 120 um, east of the column where the framer paths run; where the difference from
top 31 (37 endpoints, -31.3 ps) comes from was not traced. The global route ended
with 144 (4,391 s), the least of these runs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524260        360434           23.65%             1 /  0 /  9
    M3             1961737        429646           21.90%             0 /  0 /  0
    M4             1429139        369657           25.87%             1 /  0 / 19
    M5             1557135        273720           17.58%             1 /  0 /  1
    M6             1366417        384634           28.15%             1 /  0 / 108
    M7             2340992        592822           25.32%             1 /  0 /  7
    Total         10179680       2410913           23.68%             5 /  0 / 144

Of the 107 at the slices' west edges, 86 are on no-capacity edges in the first gcells of slices 0 and
1 (x 59.9 to 66 um), 14 in the channel between slices 0 and 1. Across y = 85 um, beside slice 0, the
strip between the serializer and the slice (x 40 to 60 um) has 26 to 34 vertical guides in each of
its gcell columns, at its capacity: the data bits' wires to ``io_reg`` (545, inherent where
``io_reg`` stands at its pins), 126 nets to partition pins (slice 0's ``par_data`` bits from its
west edge, and window bus nets that turned west from above SRAM 0 on their way to the slices' west
ends),
``u_merge`` (84), the window copy's bits to their gates above SRAM 0 (58) and placement and design
repair buffers' nets. Over slice 0 beside it the M7 columns carry 3 to 6.

Top 31's global route as a whole stage
======================================

Top 31's clock tree database was also run through the whole global route stage (the committed
script with ``-allow_congestion`` only, 6 threads), so that its repair by corner could be seen. After
the route (the same 204) the level's own check stopped it (``flow/enc_top/groute.tcl``: guides on M5
or M6 wholly over a partition): 187 M6 guides over slices 0 to 2 and ``enc_term`` and 3 on M5 over
slice 1, the guides of the turns inside the partitions that the overflow report lists. The repair by
corner therefore has still not run on any top.

Top 33
======

Top 33 sends the hold bits' corridor through three channels in turn, between slices 1 and 2, between
slices 2 and 3 and north of slice 3 (128 bits each, where top 32 sent 192 through each of the first
two), whose buffer in the column then stands at the channel's mouth. This is the hook as committed
with this record. Placement: 26,371 cells, 62.0% of the core. At the clock tree (M5) 115 endpoints
miss, the worst by 37.0 ps::

      113    -37.0  fr_sof -> io_reg data
        1    -13.5  fr_sof -> u_input/word_valid
        1     -0.9  u_input/window_group[*].sof_keep -> the window SRAMs' wd_in[*]

The global route (3 threads) ended with 122 gcell edges of overflow after its 30 iterations
(4,355 s), 81 at the slices' west edges, 18 at the east side (``runs/enc_top33_congestion.png``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524375        375474           24.63%             1 /  0 /  6
    M3             1961737        435102           22.18%             1 /  0 /  1
    M4             1429139        367215           25.69%             1 /  0 / 22
    M5             1557135        274125           17.60%             1 /  1 /  4
    M6             1366417        372731           27.28%             1 /  0 / 79
    M7             2340992        602453           25.73%             1 /  0 / 10
    Total         10179795       2427100           23.84%             6 /  1 / 122

.. image:: enc_top33_congestion.png

Tops 34 to 36 (trials, not kept)
================================

Three trials took up the two causes left at the strip beside slice 0 (3 threads each, run side by
side):

- Top 34 moves the hold bits' window gates above SRAM 0 into the channel between slices 0 and 1 as
  well (all 178), so that the window copy's bits for them leave the strip, with top 32's corridor.
  Its timing at the clock tree equals top 31's (M5: 38 endpoints, -31.3 ps), but the global route
  ended with 177 gcell edges (top 32: 144), 148 at the slices' west edges: as in top 30, gates in the
  mouth of the first channel, where the window copy enters it, add more there than they take from
  the strip.
- Top 35 widens the data gates' band to 40 um west of the strip: the global route ended with 134
  (108 at the west edges), but the framer's paths lengthened (M5: 397 endpoints, -49.6 ps ``fr_sof``
  to ``io_reg`` data, -41.7 ps from the window groups' ``insert_keep`` to the SRAMs; stage -112.7 and
  -44,125 ps).
- Top 36 is top 33 with both: 198, and at the clock tree -55.2 ps (365 endpoints into ``io_reg``).

::

    Top   M2   M3   M4   M5   M6    M7   Total
    34    6    4    14   2    135   16   177
    35    12   3    18   3    87    11   134
    36    7    5    5    12   151   18   198

None is kept: top 33's hook stays committed.

Open
====

- The global route stops with overflow (top 33: 122 gcell edges after 30 iterations), most of it in
  turns inside the first gcells of slices 0 and 1 beside the strip between the serializer and slice 0,
  whose vertical tracks across y = 85 um are full: the 512 data wires there are inherent where
  ``io_reg`` stands at its pins, while the window bus nets that turn west into it from above SRAM 0,
  the window copy's bits on their way to their gates above SRAM 0 and placement and repair buffers'
  nets are not.
- ``fr_sof`` to ``io_reg``'s data bits misses by up to 37.0 ps at the clock tree (top 33, 113
  endpoints); tops 30 to 34 spread from 28.3 to 37.1 ps with hooks that differ away from those paths,
  which was not traced.
- The whole global route stage with its repair by corner has not run on any top: with overflow the
  level's check on guides over the partitions stops it (top 31).
- One traced window bus net (top 32, ``win_data[1038]`` of slice 0 and its copies, pins at x 89 um
  under the M7 strap pair at x 87.4 to 90.4 um) went about 400 um round through the column and the
  strip instead of crossing slices 0 and 2 there. Counted over slice 0's 2,048 window pins in top 33's
  route, the nets of pins within a gcell of an M7 strap ran over 1.5 times their half perimeter plus 20
  um a little more often than the others (192 of 680 against 312 of 1,368), so the straps are one
  cause of the bus's detours, not the main one.
- The estimate of where the nets cross the stack counts nets from their pins; the route of top 30 kept
  every 2 um column of M7 at the slices' middle lines within its tracks, so that estimate overstates
  the crossings' own shortage.
