===================================
enc_top: first route and sign-off
===================================

Top 12 (RTL of commit 139c0c8) was taken from its global route (``runs/enc_top_groute_1.rst``) to
GDS by ``make enc_top-gds THREADS=8`` with the flow of commit 27a770b, and judged by ``signoff run
signoff/enc_top.toml`` and the project's own checks. The partitions under it are slice 9 with its
ECO and term 8.

Detailed route
==============

The route ran its 21 passes (0 to 20, ``droute_end_iter``) in 9,897 s on 8 threads. The counts at
the end of each pass equal those of the unfinished run of the previous session up to pass 16, since
the router repeats itself at a fixed thread count::

    24,642  7,397  5,696  1,274  414  227  122  111  110  89  54  50  44  40  40  40  23  25  25  25  25

No antenna rule was broken, so no diode round followed. The 25 violations left are 23 shorts, one
metal spacing and one cut spacing, 23 of them on M6, one on M7 and one on V6
(``build/enc_top/reports/6_3_route.drc.rpt``). They lie at the partitions' pins, where the top's
wires touch the M6 blockage over the partitions and the partitions' M6 supply pins::

    Short  sum_data[356], VSS          319.093 177.472 - 319.212 177.504  M6
    Short  obstruction, sum_data[356]  319.093 177.472 - 319.212 177.504  M6
    Short  VSS, net30058               126.773 140.871 - 127.659 140.896  M6

The ``sum_data`` pins of the slices are on M4 at the slices' east edge (x = 319.212 um). The
router reached ten of them from above, by via stacks whose M6 landing lies up to 0.31 um inside the
slice's outline. ``net30058`` is a window bus bit that feeds slices 0 and 1 from one buffer; the
router ran it on M7 on top of a VSS strap across slice 1 (a short 23 um long, from y = 117.9 to
140.9 um) with M6 landings under the blockage at both ends. The top's wires are meant to cross the
partitions on M7 only, between the straps.

ECO
===

The ECO stage (commit 27a770b) read the route's violation report and took the 11 signal nets named
there off their wires. In the flow's two-corner session it first turned 801 RVT cells into LVT twins
(setup at SS in that session from -101.6 to -87.5 ps). The stage stopped after 644 s with
DRT-1231 at two slice pins, ``u_slice0/sum_data[5]`` and ``u_slice3/sum_data[9]``, which had no access
point. The stage retries only when the error's text names the pin, and the text that the router
gives the script holds the code alone, so the ECO was abandoned and the routed database went on
unchanged: without the swaps, and with the 25 violations. A stage that takes the pin names from the
router's log, and that handles a partition pin without taking all of the partition's nets off their
wires, is not written yet.

Final stage and GDS
===================

33,289 cells (4,943 um2 of cell area), 62.3% of the core with the macros, and 5,994 flops of the
top's own; GDS by KLayout with the partitions' GDS merged (``runs/enc_top_route.png``).

Sign-off
========

The first whole run, ``signoff run signoff/enc_top.toml -j 10 --record`` (4,481 s, most of it in
drc on 231 of the die's 1,152 windows), ended SIGNOFF FAIL with 18 checks passed: lock, size,
equiv, design, bench (12 of 12), coverage, gatesim (16 of 16), placement, mutants, power, rtl,
parasitics, corners, grid, exceptions, constrained, sdc and goals. Structure and crossings failed on
the configuration alone: the two AXI response bits that are always 0, the four address bits that
are ignored and the two reset synchronizers had no entry. They are now listed with their reasons,
and a run of those two checks alone passed (``--only structure,crossings``). The other failures
stand in ``signoff/pending``::

    slack       setup func SS -80.9 ps, fr_data[482] to u_input/window_reg[482], 250 endpoints
                setup shift SS -123.2 ps, u_serdes/pll_lock to u_clk_rst/u_lock_sync/stage1_q
                hold func FF -14.0 ps, u_merge/tail_data[511] to u_input/underrun_event (scan in)
                hold shift FF -19.5 ps, fr_data[282] to u_input/window_reg[282], 80 endpoints
    electrical  267 pins over 320 ps of slew at SS: u_clk_rst/u_aclk_gate/u_icg/SE 1,105 ps and
                the clock mux's inputs 787 to 903 ps (test_mode and scan_clk wires), 204 outputs
                in u_window up to 472 ps
    clocks      port skew 91.3 ps against 47 ps at u_merge/tail_data[45] (2 of 1,067 port
                registers), clock slew 100.9 ps at TT at u_input/term_hold[90]
    routing     the route's 25 violations and 11 shorts, read again
    drc         12 of M6.AUX.3 ('M6 may not bend') at the slices' east edge, one V6.S.1-2-3
    lvs         two shorts, VDD and VSS to slice pins
    macros      lef/enc_term: the database holds the early abstract, whose cell-layer
                obstructions end 36 nm lower than the final one's
    ir          VSS 154% at the serializer (VDD 1.37% against 1.5%)
    levels      enc_slice: no run of its own had judged its current GDS; enc_term: OPEN

The serializer's VSS drop comes from the grid, not from the cells: its 85 mW leaves through its
own four M7 VSS stripes, 95 um long, which the top joins only at their north ends, and the block's
supply pins, from which the check feeds the grid, stop at the macro's edge. The VDDP pins are the
macro's own stripes, so VDDP has no drop. The top's database carries the master of ``enc_term``
read from the early views at the floorplan, and the later stages do not replace it. The check
found no run of the slice's own that had judged its current GDS, so that run was repeated on it. A second whole run
with the pending rows (``-j 7``) ended SIGNOFF FAIL on levels alone (20 passed, 8 open): it still found no run of the slice's own
on the slice's GDS; both runs' check lines are in ``runs/enc_top_signoff.txt``.

Flat timing and clock tree (DR-8)
=================================

The project's flat timing (``runs/flat_timing_enc_top.rst``) reads the three levels' netlists and
SPEF under the top, one corner a session. It shows setup at SS in func 68 ps worse than sign-off,
which reads the partitions through their timing views:

=========== ======= ============ =========== ========================================================
Mode        Corner  Setup WNS    Hold WNS    Worst setup path
=========== ======= ============ =========== ========================================================
func        slow    -149.3       -8.9        u_window/win_data[1829] to u_slice1/u_sparse/word_data[1701]
func        fast    +78.6        -16.1
shift       slow    -123.2       -34.5       u_serdes/pll_lock to the lock synchronizer
shift       fast    +414.7       -31.4
=========== ======= ============ =========== ========================================================

The worst path in func loses 152 ps to the clock alone: ``win_data[1829]`` is clocked 697 ps after
``ser_refclk`` at SS, through nine buffers of the top's register tree, while the slice's register is
clocked 545 ps after it, through the partition tap at the tree's root and the slice's own five
levels. The clock check (``runs/clock_tree_enc_top.rst``) gives the spread over both levels:

============== ======================== ========================
Sinks at SS    Insertion from word_clk  Spread
============== ======================== ========================
top registers  381.1 to 573.0 ps        191.8 ps
AXI registers  428.7 to 463.2 ps        34.5 ps
slices 0 to 3  410.5 to 464.8 ps        25.8 ps each
enc_term       540.5 to 625.9 ps        85.4 ps
top SRAMs      457.7 to 528.9 ps        71.2 ps
all            381.1 to 625.9 ps        244.7 ps (limits 595 ps and 100 ps)
============== ======================== ========================

At FF the spread is 227.8 ps, and the largest insertion 460.8 ps. The AXI branch lands within the
word clock's range, as DR-8 planned, but the top's own register tree spreads over 192 ps, and the
termination partition's own tree is about 100 ps longer than a slice's (term 8 alone: 223 to
308 ps at SS; slice 9 alone: 177.5 to 203.3 ps), so its registers come last. Some long
branches of the top's tree carry buffers that the global route stage's wire repair put on the clock
nets (``wire20228``, a BUFx24 of 61 ps on the clock path of ``u_axi_regs/command_done``). The tree, the partition taps and the
repair's treatment of clock nets are the next work at the top; none of them was changed in this
pass.

Layout check
============

Four channels are a little over the 12 um limit: 12.03 um between slices 2 and 3, and 12.11 to
12.49 um between SRAMs 2 and 4, 6 and 1, and 5 and 7 (``runs/layout.rst``). The floorplan rounds the
macros' positions to the placement grid upward; it has not been changed.

Scan shift
==========

All eight top chains shift through the three levels' final netlists with their expected lengths
(2,376 or 2,375), 19,005 scan flops, in 993 s of Icarus (``runs/scan_enc_top.rst``).
