==========================================================
enc_top: overflow at the slices' west ends (tops 47 to 55)
==========================================================

Tops 33 to 46 (``enc_top_cts_5.rst``, ``enc_top_cts_6.rst``) ended their global route with 122 to 201
gcell edges of overflow at the mouth of the channel between slices 0 and 1 and in the first gcells of
slices 0 and 1, so none went on to detailed route. These runs read top 44's global route from its
database and remove the overflow. Every figure is the global router's on the top's clock tree
database, with the partitions' final views and the typical-only SRAM views, so timing figures are
estimates.

Reading top 44
==============

The global router writes each gcell's capacity and usage per layer into the database
(``dbGCellGrid``), with the tracks under obstructions counted as used. Read there, and from the
routing guides:

- The 150 gcell edges of overflow were the router's total over the layers; the congestion report held
  124 of them, 98 with no capacity: horizontal steps on M6 inside slices 0 and 1, within 4 um of their
  west edges, of nets that came down over slice 0 on M7 and turned west into the gap between the
  serializer and slice 0 (x 40 to 60 um, y 71 to 100 um).
- That gap was full on every vertical layer: M3 13 to 24 guides a gcell, M5 8 to 13, M7 7 to 9. Across
  y = 88 um it carried about 1,130 vertical guides: 551 from the wire buffers of ``io_reg``'s data
  bits, 109 window bus nets, 101 nets of ``u_merge``'s hold chain and 60 of the window copy's bits
  to SRAM 0.
- The window bus nets in the gap were detours. Net ``net4932`` runs from its driver at x = 97 um in the
  band under slice 0 to pins at x = 91 to 96 um on all four slices; its guides crossed slices 0, 2 and
  3 on M7 straight above its pins, but reached slices 2 and 3 through the gap, the column and the
  channel north of slice 3, about 400 um out of its way, since M7 over slice 1 there was at the
  router's capacity: 6 or 7 wires a gcell where, with 10% of each layer held back, the router counted
  7 or 8 of the 8 or 9 tracks.

Trials
======

========= ====================================================================== ========== ========
Run       Change                                                                 Overflow   Time (s)
========= ====================================================================== ========== ========
top 44    committed settings of top 44 (reference)                               150        4,433
top 47-49 zero region adjustments at the gap, at the slices' west ends and over  stopped    n/a
          the partitions
top 50    M7 holds nothing back (top 44's clock tree database)                   42         1,923
top 51    M7 holds nothing back over the partitions and 10% elsewhere            67         5,050
top 52    the committed stages from the floorplan, every SRAM turned by 180      98         2,541
          degrees (pins east), M7 as top 50
top 53    the committed stages from the floorplan, M7 as top 50                  3          2,134
top 54    top 53's global placement, hold registers in the corridor's channels   0          801
top 55    the committed stages from the floorplan (commit 95c653c)              0          653
========= ====================================================================== ========== ========

- Tops 47 to 49 gave the regions an adjustment of zero. The router applies a region's adjustment as a
  further cut of the capacity that the layer adjustment left, so these changed nothing; they were
  stopped.
- Top 50: with M7 holding nothing back, the detours went and the router's demand fell from 2,423,727 to
  2,264,139. The congestion report held one gcell edge (a step into slice 0 at y = 81 um). The total of
  42 came from the layer assignment: M4 one track over in 38 gcells of the top row of the channel
  between slices 0 and 1 (x = 240 to 311 um), where the trunk's clock nets, which may use M4 to M7
  only, ran beside 404 wires that crossed x = 245 um in that channel, 304 of them to a termination
  hold register; M6 in three gcells.
- Top 51 held 10% of M7 back outside the partitions by ten region adjustments; the router's table then
  gave M7 23.5 million tracks in place of 2.7 million, and the run took 5,050 s for 67. Not kept.
- Top 52 turned every SRAM so that its pins face east, away from the strip beside the serializer: 98
  gcell edges, 50 of the 69 in its report at the west edges of slices 0 and 1 and the mouth of the
  channel between them. Its cause was not read. Not kept.
- Top 53 is the first run of the committed placement stage as a whole (global placement and the hook in
  one session): 3 gcell edges on M6 at slice 0's edges. At its clock tree, before repair, the worst
  setup path was ``term_hold[112]`` to ``io_reg[112]`` at -113.5 ps.
- Top 54 moves the 384 termination hold registers, with the inverters of their data gates, from the
  channel between slices 0 and 1 to the places of their corridor's first buffers in the three channels
  above slice 1 (``flow/enc_top/place.tcl``): no overflow, in 801 s. M7 over slices 0 to 2 is 72% used
  (window bus report).

Kept: M7 holds nothing back (``flow/enc_top/settings.tcl``, commit d8f45f1) and the hold registers in
the corridor's channels (commit 95c653c).

Top 55: the whole stage
=======================

Top 55 was built by ``make`` from the floorplan at commit 95c653c, at eight threads (placement 1,165
s, clock tree 599 s). Its global route ended with no overflow in 653 s, no guide on M5 or M6 lies
wholly over a partition (``6_2_groute.blocked_guides.rpt``), and M7 over slices 0 to 2 is 72% used.
It is the first top whose global route stage ran to its end with the repair by corner (6,116 s in
all). The sessions of one corner report (``6_2_groute.slow.figures``, ``6_2_groute.fast.figures``):

========================= ============== =============== ================ ================
Step                      Setup WNS      Setup endpoints Hold WNS         Slew misses
========================= ============== =============== ================ ================
two-corner repair, SS     -24.5 ps       112             -378.8 ps        36
setup at SS               -23.9 ps       109             -378.8 ps        24
hold at FF                +133.5 ps (FF) 0               -249.4 -> +10.0  0
final at SS               -18.0 ps       48              +16.3 ps         24
report at FF              +138.7 ps      0               +10.0 ps         0
========================= ============== =============== ================ ================

The three hold misses before the FF session are the registers on the serializer's status outputs,
launched at its ``word_clk`` pin about 560 ps before their own clock; the hold session buffered
them. The 48 setup misses at SS are the framer's paths from ``fr_sof`` into ``io_reg``'s data bits
(-18.0 ps at ``io_reg[25]``, then -17.0 and -14.2 ps), and the 24 slew misses are window bus drivers
in ``u_window`` (364.4 ps at most against 320 ps). On its clock tree database the project's clock
check reads 530.8 to 595.4 ps at SS, skew 64.6 ps, 0.4 ps over the insertion limit at ``io_reg``, and
passes at FF (estimate: placement parasitics, clock wires as M5).

