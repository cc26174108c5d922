=====================================
enc_top: third route (top 55)
=====================================

Top 55 (RTL of commit 1cc88cf, synthesized again by the committed stage) is the top built by ``make`` from its floorplan
with the flow of commit 95c653c; its placement, clock tree and global route stage are in
``runs/enc_top_groute_2.rst``. This record takes it through the detailed route and the ECO; the final
stage was not run. The partitions under it are slice 9 with its ECO and term 11, with the abstracts and timing
models of ``make views``. The SRAM views are typical-only, so every timing figure here on a path into
or out of an SRAM is an estimate.

Detailed route
==============

``make -f flow/level.mk LEVEL=enc_top route`` at 14 threads, alone on the machine: 7,749.6 s in the
router (7,814.8 s for the stage), 28.8 GB at its peak. The router's passes end at 20
(``droute_end_iter``) with 8 violations, down from 24,644 after the first pass, 1,286 after the
fourth and 38 after the thirteenth. No antenna violation.

The 8 violations (``6_3_route.drc.rpt``) are all on the west edges of partitions:

=================================== ===== ================================ ==============================
Type                                Layer Nets and objects                 Where (x = 60.288 or 330.288)
=================================== ===== ================================ ==============================
Short, with VDD and an obstruction   M6   ``par_data[454]``                slice 3's west edge, y 214.5
Short, with VDD and an obstruction   M6   ``u_merge/_1973_``               slice 2's west edge, y 172.5
Metal spacing                       M4    ``net4922``, ``u_slice1``        slice 1's west edge, y 137.6
Metal spacing                       M4    ``net22193``, ``u_term``         enc_term's west edge, y 110.9
Metal spacing and end of line       M6    ``trm_data[12]``, obstruction    enc_term's west edge, y 142.2
=================================== ===== ================================ ==============================

None is at the slices' east-edge ``sum_data`` pins, where tops 12r and 13 kept 23 to 25 of their
last violations: with the hold registers out of the channel between slices 0 and 1 and M7 whole over
the slices, the router reaches those pins without a violation. The ECO reroutes the five nets.

On the extracted wires of this stage, with the slow corner alone loaded (an uncommitted report script
that narrows the corners as ``flow/enc_top/corner_repair.tcl`` does), setup at SS is -63.5 ps, TNS -7,658 ps (global route estimate: -18.0 ps). The worst
paths are of two kinds:

- ``fr_sof`` into ``io_reg``'s data bits (-63.5 ps at ``io_reg[119]``): the input arrives 425 ps
  after its clock at the north edge (x 60 um), its decode stands 60 um south (y 178 to 181 um), and
  the last gate, an ``AOI22x1``, drives a wire buffer 42 um south of it, and that buffer about 120 um
  of wire down to the register beside the serializer (x 54, y 17 um): 78 ps of wire delay and a 241 ps
  slew at the register's input.
- Window SRAM 7's write data (-61.3 ps at ``wd_in[101]``, an estimate): ``sof_keep`` of window group 3 and
  ``window_reg`` through the data mux and a chain of placement buffers, the last a ``BUFx2`` driving
  20.6 fF with a 168 ps slew into the SRAM, which stands about 130 um east of the mux.

Slew at SS: 360 pins over 320 ps (459.6 ps at most), against 24 on the global route's estimate.

The routed database is drawn in ``runs/enc_top55_route.png`` (drawn from this stage's database with the
final stage's picture options; the final stage was not run).

Clock and flat timing on the routed wires
=========================================

The project's clock check and flat timing (``flow/scripts/clock_check.tcl``,
``flow/scripts/flat_timing.tcl``) were run on this stage's database, written out as a netlist with
the stage's extracted SPEF, under the partitions' final netlists and SPEF. The inputs are a
development database (before the ECO), so the figures are no sign-off result; they are the first
reading of the top's clock trunk on routed wires.

Clock check at SS, in mode func, from the serializer's ``word_clk`` pin: the mean insertion of each
branch in the estimates on the same tree (``make -f flow/checks.mk estimate``: the clock tree stage's
database with placement parasitics and clock wires as M5, and the global route stage's database with
global route parasitics) against the routed wires:

============= ======== ========== ============ ================ ========== ==================
Sinks         Clock    Clock tree Global route Routed range     Routed     Routed less
                       mean (ps)  mean (ps)    (ps)             mean (ps)  clock tree (ps)
============= ======== ========== ============ ================ ========== ==================
enc_top       axi_clk  550.5      578.5        510.5 to 551.7   535.6      -14.9
enc_top       word_clk 560.7      575.8        551.5 to 617.4   579.3      +18.6
u_slice0      word_clk 554.1      562.6        566.7 to 592.5   574.3      +20.2
u_slice1      word_clk 570.4      582.5        573.9 to 599.7   581.5      +11.1
u_slice2      word_clk 558.0      559.7        555.4 to 581.2   563.0      +5.0
u_slice3      word_clk 564.5      569.6        579.1 to 604.8   586.7      +22.2
u_term        word_clk 573.6      598.4        597.5 to 628.4   609.9      +36.3
SRAMs         word_clk 560.6      573.3        563.7 to 584.1   573.5      +12.9
all, min      both     530.8      538.2        510.5            n/a        n/a
all, max      both     595.4      616.9        628.4            n/a        n/a
all, skew     both     64.6       78.7         117.9            n/a        n/a
============= ======== ========== ============ ================ ========== ==================

At SS the routed tree fails both limits: insertion 628.4 ps (limit 595 ps) at ``enc_term``'s
registers, skew 117.9 ps (limit 100 ps) between them and the AXI registers. At FF it reads 324.6 to
422.6 ps, skew 98.0 ps, within both. The clock tree estimate put every pin within 64.6 ps; on the routed
wires the branches move by -14.9 to +36.3 ps, each by its own amount, so the taps, set on that
estimate, do not hold. The global route estimate is nearer for the slices, the SRAMs and the top's
word_clk registers (within 17.1 ps of the routed means) but puts ``axi_clk`` 42.9 ps late, so retuning
the taps on it alone would not close the tree either. The word_clk branches all move later, the one furthest from the clock
mux (``enc_term``, at the die's east side) the most; ``axi_clk``'s branch moves earlier. Without ``axi_clk`` the spread is 76.9
ps, and insertion fails by 33.4 ps at ``enc_term`` and by 22.4 ps at the top's word_clk registers.

Flat timing over the three levels, in mode func: setup at SS -65.1 ps, TNS -8,338.7 ps (the framer's
paths into ``io_reg`` and window SRAM 7's write data, as above), hold at SS +3.2 ps; setup at FF
+112.4 ps, hold at FF -34.4 ps, TNS -1,785.3 ps. The worst hold paths are scan shift hops into the
termination hold registers in the corridor's channels (``u_merge/hold[361]`` to
``u_input/term_hold[304]``, SI), the syndrome registers of ``enc_term`` and ``u_window``'s data
registers.

ECO
===

``make -f flow/level.mk LEVEL=enc_top eco`` at 14 threads, alone: 17,019 s for the stage, 34.7 GB at
its peak. Its steps and their figures (``logs/eco.log``; the repair's sessions hold one corner each):

- Threshold swaps in the two-corner session: 704 cells. Its own figures (setup -65.2 ps at SS, hold
  -164.1 and -146.7 ps) carry the other corner's source latency of ``axi_clk`` and are not used.
- Setup at SS: -63.6 -> -61.5 ps, 300 -> 232 endpoints (256 cells resized, 114 pin swaps, 4 clones;
  no buffering on the routed wires); 358 slew misses at SS, up to 459.6 ps.
- Hold at FF: -34.4 -> +5.0 ps (144 endpoints, 411 buffers).
- Setup and hold again at SS: setup -61.5 ps (221 endpoints), hold +6.1 ps.
- Copied back: 416 instances added, 150 resized; the slew repair of the two-corner session
  (``eco_design_repair``); 1,505 nets lost their wires, with the five nets of the route's violations.
- Reroute: stopped by DRT-1231 (a pin without an access point) at ``u_merge/return_data[420]``'s SE
  pin in the first pass and at ``u_input/io_reg[283]``'s SI pin in the third; each time the nets of
  that cell lost their wires and the router started again from its first pass. The third start ran
  its 21 passes: 16,000 violations after the first, 3,050 after the fifth, 2,261 after the fifteenth
  and 2,252 after the last (16,916 s for the three). No antenna violation.

The ECO's reroute does not converge. Of its 2,252 violations (802 shorts, 703 end-of-line keep-outs,
389 metal spacings, 169 cut spacings; 1,237 on M2 and M3), 1,581 lie at and west of the west ends of
slices 2 and 3 (x 20 to 80 um, y 160 to 200 um), well above the serializer, on the nets of
``io_reg``'s word select tree (``select_tree_net_*``) and the framer's decode into ``io_reg``; 224 in
all name VDD or VSS (78 of them there). The area holds few cells (2,252 standard cells before the
ECO, 2,265 after, 17% of its free area) but much wiring: the framer's paths run through it from the
north edge down to ``io_reg`` beside the serializer. The gates of the setup repair's worst paths, the
framer's, stand there (``io_reg[119]``'s decode at x 31 to 38 um, y 178 to 181 um), and the ECO added
13 cells there, 9 of them hold buffers; the nets of every changed cell were rerouted. Which of the
1,505 rerouted nets cross the area was not counted. The first detailed route had ended with 8.

On the ECO's database and SPEF, with the same report script at each corner alone: setup at SS -64.6 ps (TNS -5,141 ps; worst
``io_reg[119]``, then ``io_reg[122]`` and ``io_reg[49]``), 257 pins over the slew limit at SS (480.7
ps, ``u_window`` drivers), hold at FF -11.8 ps (``u_input/term_hold[353]``, SI). The routed wires of
the rerouted nets took back the repair's gains. The final stage, GDS and sign-off were not run on it.

What the runs show
==================

- Routing: with M7 whole and the hold registers in the corridor's channels, the top routes in
  detail to 8 violations, none at the ``sum_data`` pins, where tops 12r and 13 kept theirs.
- The clock tree's taps are set on an estimate that misses the routed branches by up to 36 ps
  (43 ps for the global route estimate's ``axi_clk``). They are to be set on extracted clock wires:
  on the routed database (a clock ECO of the branches' tap buffers with a reroute of the clock nets
  alone), or on a detailed route of the clock nets before the signal nets.
- The framer's paths into ``io_reg`` and window SRAM 7's write data lose 45 ps from the global route
  estimate to the routed wires. Sizing and swaps on the routed wires gain 2 ps; buffering there is
  off since top 13 (RSZ-0074).
- The ECO's reroute of 1,505 nets through the strip above the serializer does not converge, and its
  stops on DRT-1231 each cost a whole first pass. A repair on the routed top must touch fewer nets
  there.
