==============================================================================================
enc_top: io_reg's threshold, the io_stage region and the partitions' insertion (tops 37 to 46)
==============================================================================================

Top 33 (``runs/enc_top_cts_5.rst``) stopped its global route with 122 gcell edges of overflow and
missed setup by 37.0 ps at its clock tree (``fr_sof`` to ``io_reg``'s data bits). These runs read
both at their cause, on the netlist of tops 14 to 36 (RTL of commit 1cc88cf) and the partition views
of slice 9 with its ECO and term 11. Like tops 26 to 36, each top was placed by an uncommitted copy of
the placement stage's script that reads top 22's global placement (``5_place.global.odb``) and then
runs the committed hook (``flow/enc_top/place.tcl``) and the rest of the stage; the clock tree is the
stage's own script at 3 or 4 threads; the global route is the stage's own command
(``global_route -congestion_iterations 30``) run by an uncommitted copy of the stage's script that adds
``-allow_congestion`` and writes the database after the route, at 3 or 4 threads. Overflow figures
are the router's own final report.

Timing at the clock tree is read as before (SS, placement parasitics after the stage's repair,
propagated clocks, clock wires estimated as M5). New in these runs, the project's own clock check and
flat timing (``flow/scripts/clock_check.tcl``, ``flow/scripts/flat_timing.tcl``) were run on the clock
tree database: a script wrote the top's netlist and its placement parasitics (M5 clock wires) as SPEF,
and the checks read them with the partitions' final netlists and SPEF (slice 9 with its ECO, term 11),
at SS and at FF in mode func. The script is committed with this record as
``flow/scripts/stage_views.tcl``, run by ``make -f flow/checks.mk estimate TOP_BUILD=build/enc_topN``
(``ESTIMATE_STAGE`` 6_1_cts or 6_2_groute), which gave top 44's figures again; tops 33 and 38 to 46
were read with its uncommitted first copy. These are estimates, not sign-off figures: the parasitics
are placement estimates, the SRAMs have typical-only views and hold has not been repaired at this
stage. Up to top 45 each check also failed on annotation: the test-mode buffers that the clock tree
script adds shared their names with their output nets, and the SPEF's internal nodes of those nets
(name:index) were read as pins of the buffers (STA-1652, six drivers). The nets are now named apart
(``test_mode_wire_N``); top 46, top 44's placement through the clock tree script so changed, reads
annotation clean with every other figure the same.

Runs
====

===== ============================================================= ======== ======== ========== ======== ========= ========
Top   Change (from top 33 unless said)                              Stage    M5 worst Clock chk  Clock    Overflow  Kept
                                                                    WNS (ps) (ps)     max (ps)   skew(ps) (total)
===== ============================================================= ======== ======== ========== ======== ========= ========
33    as committed in eda1236 (record enc_top_cts_5.rst)            -104.2   -37.0    624.4      87.2     122       --
37    top 33's clock tree, global route with 100 iterations         --       --       --         --       stopped   no
38    io_reg's data bits on LVT; the hold bits' window gates in     -85.5    -20.2    n/r        n/r      201       LVT only
      the column moved beside their hold registers
40    top 38's placement; an express lane beside the spine          n/r      n/r      n/r        n/r      --        no
41    top 38's placement; io_stage region, partitions' insertion    -63.8    -8.5     595.3      88.7     --        yes
      from the clock check over the levels (io_lead -40)
42    top 41 with io_lead -35                                       -67.2    -16.1    575.9      69.3     --        no
43    top 41 with io_lead -30 and ten padding passes                -73.9    -41.4    606.5      55.6     --        no
44    top 33's hook with io_reg on LVT, top 41's clock tree         -63.8    -0.6     595.3      88.7     150       yes
45    top 44 with the top's M6 straps taken out of the channels     -63.8    n/r      n/r        n/r      169       no
46    top 44's placement; test-mode nets named apart from buffers   -63.8    -0.6     595.3      88.7     --        yes
===== ============================================================= ======== ======== ========== ======== ========= ========

Stage WNS is the clock tree stage's own figure (``6_1_cts.metrics``); M5 worst is the worst endpoint
of the top with M5 clock wires; clock check max and skew are the project's clock check at SS over
every register and SRAM clock pin of the three levels, from the ``word_clk`` pin (insertion limit 595
ps, skew limit 100 ps). n/r: not read; --: not run.

Top 37: more iterations
=======================

Top 33's clock tree database was routed again with ``-congestion_iterations 100``. The overflow left
after top 33's 30 iterations is at most one track on any edge (``Max H / Max V`` 1), so the question
was whether the router's negotiation would end it. After 64 minutes it was at extra iteration 28,
and the iterations then took about 3.5 minutes each beside the other runs, about 6 hours for the 100;
it was stopped at iteration 32 without a result.

Top 38: the window gates at the mouth and io_reg's threshold
============================================================

Across the stack's west edge (x = 60 um) top 33's route has 562 horizontal guides within the 12.5 um
mouth of the channel between slices 0 and 1 (2 um bins of about 190 tracks less the straps): the
window copy's bits (209), the termination hold bits going west (61), window bus nets that turned west
(68), ``u_merge``'s nets between cells on both sides of the line (about 45), buffers' nets and the
slices' own pins. 63 of the gates that take a hold bit into the window copy stand in the column at that
mouth (x 52 to 58 um), as global placement left them. Top 38 moved each of them beside its hold
register in the channel, with the placement buffers on its output taken off. The mouth's guides rose
to 581: the window copy's to 272 and the hold bits' fell only to 35, and the window bus nets' rose to
79, since the gates' outputs had not crossed the mouth before (they reached the SRAMs down the strip).
The global route ended with 201 gcell edges (168 at the slices' west edges, 62 of them on edges with
capacity at the mouth, x 55 to 66 um; top 33: 10). The move is not kept.

The same run put ``io_reg``'s 512 data bits on the low-threshold twin of their scan flop (SDFHx2_L,
the same footprint). At top 33's clock tree the worst of these paths (input delay 425 ps from the
mean register, 30 ps uncertainty) spent 407 ps from the pin to ``io_reg[6]`` and 68.8 ps of setup
in the regular-threshold flop, with ``io_reg`` clocked 47 ps ahead of the reference in the early and
late derates. With the twin, 14 data bits still missed, by 15.5 ps at most (top 33: 113, 37.0 ps),
and ``fr_sof`` to ``word_valid`` by 20.2 ps. This change is kept.

Tops 40 to 43: the clock tree
=============================

Top 33's clock check on its clock tree database read every pin within 87.2 ps at SS but an insertion
of up to 624.4 ps (limit 595). By region, column_south, which held ``io_reg``, stood at 606.7 to 624.4
ps, every other group at 551 to 590 ps: the region is held ``io_lead`` (40 ps) behind the target,
and it held not only the serializer's pin registers but about 500 others, among them the window copy's
keep registers at the mouth of the channel between slices 0 and 1, the latest pins (624.4 ps). The
partitions' registers stood lowest (``enc_term`` 537 to 568 ps): their clock pins plus their trees as
the flat check reads them are 168 ps for the slices and 210 ps for ``enc_term`` (pin arrival and mean
of the registers, late arrival over the derate), where the trunk script took 194 and 252 ps from their
own clock checks, so the target was set about 30 ps too late by ``enc_term``.

- Top 40 tried a second run of BUFx16f buffers beside the spine, 2 um north of it, which drove only the
  branches east of x = 240 um. The tree's first pass set its target at 812.9 ps (top 33: 792.5): the
  spine's hops take about 53 ps each at SS, of which 35 ps are the buffer with a 60 ps input slew and 18
  ps the 100 um of M5. The spine's stations drive only the next station (fanout 1 at top 33's tree):
  the way from the root along the spine and across ties at every station west of a branch's point,
  and the script takes the first, so every branch leaves from the root's buffer (fanout 25) and runs
  east on buffers of its own, and a lane without branches is no faster. Stopped after the passes; not
  kept.
- Top 41 gives the registers on the serializer's pins (``io_reg``, ``io_valid_n``, ``io_sof_n`` and the
  lane and PRBS enables) a region of their own, ``io_stage``, around their centre, so that only they
  are held behind, and takes the partitions' insertion as 176 ps (slices) and 220 ps (``enc_term``),
  the flat figures with the 5% late derate. The AXI gate now sets the target (779.0 ps in the first
  pass, 766.2 ps after the delays; top 33: 800.5 ps). Clock check: 506.6 to 595.3 ps at SS (skew 88.7
  ps), 307.0 to 375.4 ps at FF (skew 68.4 ps). ``io_reg`` stands at 583.8 to 595.3 ps, every other
  register at 575.9 ps or less. Top-level paths: one endpoint misses, ``fr_sof`` to ``word_valid``
  by 8.5 ps.
- The delays come in steps of about 25 ps, and the target rises by about 10 ps a pass as the delays
  load the stations. With ``io_lead`` -35 (top 42) ``io_stage`` landed 14.4 ps behind the target:
  575.9 ps at most, skew 69.3 ps, but the framer's paths at -16.1 ps (``io_valid_n``) and -9.8 ps (15
  ``io_reg`` data bits). With -30 and ten passes (top 43) the target rose to 800.8 ps and ``io_stage``
  landed 5.4 ps behind it: 606.5 ps and -41.4 ps (321 endpoints). ``io_lead`` stays -40 with six passes.

Top 44
======

Top 44 is the configuration committed with this record: top 33's placement hook with ``io_reg``'s data
bits on the low-threshold twin, and top 41's clock tree (``io_stage``, the partitions' insertion
from the flat check, ``io_lead`` -40, six passes). Placement: 26,373 cells, 62.0% of the core (the
stage's picture is ``runs/enc_top_place.png``). Clock tree stage: -63.8 / -8,525.1 ps (top 33:
-104.2 / -31,870.6 ps). With M5 clock wires one top-level endpoint misses::

        1     -0.6  fr_sof -> u_input/word_valid

Clock check (estimate, as above)::

    slow   all           word_clk and axi_clk 19022 506.6    547.4     595.3    88.7
    slow   enc_top       axi_clk              255   506.6    526.2     539.6    33.0
    slow   enc_top       word_clk             5738  525.3    543.7     595.3    70.0
    slow   u_slice0      word_clk             2758  546.4    554.0     572.1    25.8
    slow   u_term        word_clk             1989  536.9    549.3     567.8    30.8
    fast   all           word_clk and axi_clk 19022 307.0    343.2     375.4    68.4

The insertion at SS is 0.3 ps over its limit, at ``io_reg``; at FF the check passes on insertion and
skew (on top 46, with annotation clean, the check at FF passes and that at SS fails on insertion
alone). Flat timing over the three levels
(estimate, before hold repair): setup at SS -43.1 ps at ``u_slice3/u_sparse/word_data[1346]``'s scan
input, then ``word_valid`` (-13.3 ps) and four ``io_reg`` data bits (-8.0 to -5.7 ps); hold at SS
-507.5 ps and at FF -295.4 ps at the three registers that take the serializer's status outputs
(``u_clk_rst/u_lock_sync/stage1_q``, ``u_axi_regs/ready_q``, ``u_axi_regs/fault_q``), which the macro
launches from its ``word_clk`` pin, about 570 ps ahead of the registers' clock, then scan shift paths
at -64.1 ps. The stage's hold repair at global route has not run on any top.

The global route (4 threads) ended with 150 gcell edges of overflow after its 30 iterations (4,433
s), 109 at the slices' west edges and 11 at the east side::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1524381        375617           24.64%             1 /  0 / 11
    M3             1961737        435802           22.22%             1 /  0 /  1
    M4             1429139        362793           25.39%             1 /  0 / 31
    M5             1557135        272000           17.47%             1 /  1 /  4
    M6             1366417        373867           27.36%             1 /  0 / 98
    M7             2340992        603648           25.79%             1 /  1 /  5
    Total         10179801       2423727           23.81%             6 /  2 / 150

Of the overflow, 83 lie on edges of no capacity in the first gcells of slices 0 and 1 (x 59.9 to 66
um, y 80 to 130 um; 98 on such edges in all) and 20 on the edges with capacity at the mouth of the
channel between them (x 55 to 66 um). Top 33's placement with its own tree gave 122 at the same places. Top 44's placement is nearly
the same (26,373 cells against 26,371; ``io_reg``'s flops keep their footprint), so the difference
comes with the clock tree's new nets (``io_stage``'s tap and local tree in the strip, other delay
buffers) and the router's answer to them; it was not traced further. The stage stopped there, so
neither its repair nor its own check on guides over the partitions ran.

Top 45: the M6 straps in the channels (trial)
=============================================

Top 45 took top 44's placement and, before the clock tree, took the top's M6 strap segments (11) and
the 1,099 vias on them out of the channels between the slices and north of slice 3, so that the
mouths' horizontal edges keep the tracks that a strap pair takes: at top 33's overflowing edges in the
first two mouths the capacity was 20 and 13 where a strap runs, against 26 to 29 beside it. The M6
resource rose from 1,366,417 to 1,393,071. The global route ended with 169 (4,323 s): the mouth of the
channel between slices 0 and 1 then carried 79 on edges with capacity (x 55 to 66 um; top 44: 20),
while the spill onto edges of no capacity fell to 66 (top 44: 98), 55 of them in the first gcells of
slices 0 and 1 (top 44: 83). The router drew more nets into
the freed tracks rather than out of the slices' first gcells. Not kept; the power grid is unchanged.

Open
====

- The global route still ends with overflow: 150 gcell edges on the committed configuration (top 44),
  122 on top 33, 169 and 201 on the trials 45 and 38, always at the mouth of the channel between
  slices 0 and 1 and in the first gcells of slices 0 and 1 beside it, where 562 to 581 horizontal
  guides cross the stack's west edge within 12.5 um. Each change at that mouth in tops 30 to 45 moved
  the overflow between the mouth's edges and the spill into the slices without ending it. Not tried:
  thinning the top's M7 straps over the slices' west ends, where the window bus nets with pins at x 61
  to 80 um turn into the column (over slice 0's first 2 um, 18 of 19 M7 tracks are taken), and a way
  for the window copy other than the mouth and the strip.
- The clock check's estimate on top 44 is 0.3 ps over the insertion limit at ``io_reg``; ``io_stage``
  lands in steps of about 25 ps (tops 41 to 43). The estimate rests on placement parasitics with
  clock wires as M5, and the routed tree has not been read.
- Hold has not been repaired at this stage: the three registers on the serializer's status outputs
  miss by about 500 ps at SS in the estimate, the scan shift paths by up to 64 ps.
- The whole global route stage, with its repair by corner, has still not run on any top.
- Every branch of the trunk leaves from the root's buffer (fanout 25), since the way along the spine
  ties at every station west of a branch's point and the script takes the first; the spine beyond the
  column is a chain to the east end. The script's comments now say so; the choice itself is
  unchanged.
- The scripts that placed these tops from top 22's global placement and routed them with congestion
  allowed are not committed.
