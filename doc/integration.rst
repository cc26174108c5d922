==========================================
Adamant-FEC encoder: integration notes
==========================================

1. Block
========

``enc_top`` is the transmit encoder of one four-lane group, placed three times on the chip. It holds
the serializer macro ``serdes_tx``, eight window SRAMs, four instances of the slice ``enc_slice`` and
one of the termination partition ``enc_term``. Its function, clocks and resets are given in the
specification (Adamant-FEC encoder specification), and every port in the interface specification
(Adamant-FEC encoder interface specification). This document gives what the chip needs to place,
supply, clock and time the block.

The views are written by ``make handoff`` into ``build/handoff`` (section 10). The top of record is
top 56h (``runs/enc_top_route_7.rst``): it is routed to GDS but not signed off. Every figure below
that comes from it is marked *56h* and will change with the next top. Figures marked *12r* come from
the earlier top 12r (``runs/enc_top_route_1.rst``) and were not read again on the later tops, whose
floorplan and grid differ (``runs/enc_top_route_2.rst``). The partitions
are slice 9 with its ECO (SIGNOFF PASS, ``runs/enc_slice_route_1.rst``) and term 11 (SIGNOFF PASS,
``runs/enc_term_route_1.rst``).

2. Outline and pins
===================

The block is a rectangle of 478.98 x 239.49 um (*12r*, die of ``build/enc_top/6_final.odb``), with
its origin at the lower left corner and the serializer in the southwest corner. The abstract states
no symmetry. Signal pins are 0.096 x 0.024 um on M4 (east and west edges) and 0.024 x 0.096 um on M5
(north edge). The south edge has no pin.

The table below gives the pins by side. Positions are the pin centres along the edge, from the south
end (east and west edges) or the west end (north edge).

====== ===== ================================================================ ===============
Side   Layer Ports                                                            Position (um)
====== ===== ================================================================ ===============
north  M5    ``fr_data[511:0]``                                                0.25 to 60.35
north  M5    ``fr_valid``, ``fr_sof``, ``wclk_out``                            60.44 to 60.68
east   M4    ``aclk_out``                                                      0.73
east   M4    ``axi_aw*``, ``axi_w*``, ``axi_b*`` (write channels)              1.64 to 51.47
east   M4    ``axi_ar*``, ``axi_r*`` (read channels)                           52.38 to 96.78
east   M4    ``axi_irq``                                                       97.69
west   M4    ``ser_refclk``, ``rst_n``, ``aresetn``                            101.87 to 103.69
west   M4    ``scan_clk``, ``test_mode``, ``scan_en``                          104.60 to 106.43
west   M4    ``scan_in[7:0]``, ``scan_out[7:0]``                               107.34 to 120.97
====== ===== ================================================================ ===============

The framer pins lie over the input and output column at the west end of the north edge, the AXI pins
at the south end of the east edge, and the clock, reset and test pins on the west edge just north of
the serializer (*12r*, pin list of ``build/enc_top/6_final.odb``).

3. Layers and keep-outs
=======================

The block uses M1 to M7. The partitions own M1 to M6 inside their outlines, the top routes on M1 to
M7 and carries the window bus across the slice stack on M7. M8 and above belong to the chip. The
abstract blocks M1 to M7 and the implant layers over the whole outline, so the chip routes over the
block on M8 and above only and reaches the supply pins from M8.

The serializer occupies 0 to 39.96 um in x and 0.384 to 95.424 um in y (*12r*). Its figures require
a 5 um halo free of cells, which the block keeps with a placement blockage of 0 to 44.96 um by 0 to
100.424 um, and no signal routing over the macro. The block keeps M1 to M7 over the macro free of
signals. The chip must keep its own signal wires on M8 and above off the macro's rectangle as well.
The abstract cannot show this, since an obstruction on M8 would also bar the VDDP feed (section 4),
so it states the rectangle in a comment at its head.

4. Supplies
===========

The block has three supplies. VDD feeds the standard cells and the SRAMs, VSS is the common ground,
and VDDP (0.70 V, on bumps of its own) feeds only the serializer and carries no standard cell. Every
supply pin is a stripe on M7, to be strapped from M8 along its length.

The table below gives the supply pins of the abstract (*12r*).

====== ======= =================================================================================
Net    Stripes Position
====== ======= =================================================================================
VDD    47      M7, 0.544 um wide at a pitch of 9.984 um from x = 9.728 um, over the whole height,
               except over the serializer, where the four west stripes start at y = 95.528 um
VSS    48      M7, interleaved with the VDD stripes, likewise starting at y = 95.568 um over the
               serializer
VDDP   4       M7, 0.544 um wide at x = 2.240, 12.224, 22.208 and 32.192 um, y = 0.384 to 95.424 um
====== ======= =================================================================================

The statement of work limits the static drop to 2% on every rail, VDDP included. The project shares
it out as 0.5% inside each partition and 1.5% at the top, and the sign-off measures it with ideal
supplies at the block's M7 pins. The whole 2% is thus spent inside the block, and the chip must hold
every supply at the block's M7 pins at its nominal value, with the drop of its own grid counted in
its own budget and not in the block's. The table below gives the measured drops.

========= ========================== ===== ===================
Level     Static drop                Share Run
========= ========================== ===== ===================
enc_slice 0.224%                     0.5%  slice 9 with its ECO
enc_term  within 0.5%                 0.5%  term 11 (release run)
enc_top   1.554% (VSS), 1.44% (VDD)  1.5%  *56h*, open
========= ========================== ===== ===================

The top's worst drop on both rails lies at a clock trunk buffer (``clkbuf_trunk_23`` at 123.3, 102.9
um; *56h*, seventh whole sign-off run, ``runs/enc_top_signoff.txt``), with each partition counted at
its own sign-off run's power. The serializer's VSS
is within the limit there, since the block's VSS pins cover the macro's own M7 VSS stripes, as the
VDDP pins do, and the chip's M8 straps over the serializer carry its current. VDDP has no drop
inside the block, since its pins are the macro's own stripes.

The sign-off's power is 249.94 mW on the workload at TT (*56h*, seventh whole sign-off run,
``runs/enc_top_signoff.txt``): each ``enc_slice`` at the 11.98 mW of its own run, ``enc_term`` at the
31.08 mW of its own, and 85 mW of the serializer on VDDP. The activity comes
from a testbench run without cell delays, and the macros count only their stated figures, so the
power is an estimate.

5. Clocks
=========

The block has one functional clock. ``ser_refclk`` enters the serializer's PLL, whose ``word_clk``
pin drives the tree, and the block forwards two clocks for its neighbours. The table below lists the
clocks at the pins.

============ ===== ========= ==========================================================================
Pin          Dir   Period    Use
============ ===== ========= ==========================================================================
ser_refclk   in    941 ps    Reference of the serializer PLL (1.0625 GHz); word_clk in the SDC
wclk_out     out   941 ps    Word clock for the framer, from a branch of the clock trunk of its own
aclk_out     out   1,882 ps  ``axi_clk`` for the AXI master: every second rising edge of the word clock
scan_clk     in    10 ns     Scan shift clock, selected at the root while ``test_mode`` = 1
============ ===== ========= ==========================================================================

All functional clocks are synchronous to ``ser_refclk``. The serializer's Liberty gives its
``ref_clk`` to ``word_clk`` arc as 150, 120 and 100 ps at SS, TT and FF, and the SDC lets the clock
propagate through it, so every arrival below counts from the rising edge at ``ser_refclk``. In mode
shift the root mux selects ``scan_clk``, and both forwarded clocks carry it.

The framer and AXI budgets count from the forwarded clocks at their pins (section 7). The clock tree
holds ``wclk_out`` 90 ps ahead of the registers' target at SS (specification, section 9), because
the framer's paths into ``io_reg`` are the longest in the block. ``aclk_out`` leaves from the leaf
net of the nearest AXI register.

The Liberty model of the top has no arc from ``ser_refclk`` to ``wclk_out`` or ``aclk_out``
(section 10). The table below gives the forwarded clocks' rising edges at their output drivers,
measured in the session of each corner's model, against the mean clock arrival at the top's own
registers (*56h*, ``build/handoff/enc_top/enc_top_CORNER_clocks.txt``, copied into
``runs/handoff_manifest.txt``). Top 56h takes ``wclk_out`` from a trunk branch of its own, held
ahead of the registers' target, so its ``wclk_out`` leaves before the mean.

======= ======== =============== ======== ======== =============== ========
Corner  word_clk wclk_out        wclk_out axi_clk  aclk_out        aclk_out
        mean     early, late     offset   mean     early, late     offset
======= ======== =============== ======== ======== =============== ========
SS      706.4    584.9, 658.9    -84.5    691.8    680.2, 779.3    +38.0
TT      545.5    438.0, 492.6    -80.2    544.9    535.8, 613.5    +29.7
FF      448.7    350.7, 393.8    -76.4    457.7    449.6, 514.2    +24.2
======= ======== =============== ======== ======== =============== ========

All figures are in ps. The offset is the midpoint of the early and late edge less the mean of its
clock.

6. Resets
=========

``rst_n`` (core) and ``aresetn`` (AXI) are active low and asynchronous at the pins. Each reaches only
the first stages of its two-stage synchronizers, within one word period (941 ps, a ``set_max_delay``
without hold check), and ``aresetn`` also gates two AXI outputs (below). The table below gives the
minimum lengths of the specification (section 7.3).

=========== =========================================== =============================================
Reset       Minimum length                              Note
=========== =========================================== =============================================
rst_n       16 cycles of ``word_clk`` (15.1 ns)         Also asserted inside while ``pll_lock`` is low
aresetn     8 rising edges of ``aclk_out`` (15.1 ns)    ``aclk_out`` runs through a core reset alone
=========== =========================================== =============================================

At power-up both resets are held low until ``pll_lock`` has risen inside the serializer and those
edges have followed. ``axi_bvalid`` and ``axi_rvalid`` are gated by the ``aresetn`` pin and fall
with it without a clock edge, so the model gives them a combinational arc from ``aresetn``.

7. Interface timing
===================

The budgets below are those of the top's SDC and of the interface specification (section 2). The
framer budget counts from ``wclk_out`` and the AXI budgets from ``aclk_out``, each at its pin, and
the other budgets from the mean clock arrival at the top's own registers. Every input is assumed to
be driven by a BUFx4_ASAP7_75t_R and every output to drive 4 fF, and no pin may exceed the 320 ps
slew limit of the cell libraries.

============================= ===== ======== ======== ======== ===========================================
Ports                         Dir   Clock    Max (ps) Min (ps) Note
============================= ===== ======== ======== ======== ===========================================
``fr_data``, ``fr_valid``,    in    wclk_out 425      0        Stable from 425 ps after the edge at the
``fr_sof``                                                     pin to the next edge
``axi_*``                     in    aclk_out 941      0        Half of the AXI period outside
``axi_*``, ``axi_irq``        out   aclk_out 941      0        Half of the AXI period outside
``scan_in``, ``scan_en``,     in    word_clk 470      0        Mode func; in mode shift 5,000 ps against
``test_mode``, ``scan_clk``                                    ``scan_clk``
``scan_out``                  out   word_clk 470      0        As the scan inputs
``rst_n``, ``aresetn``        in    (none)   941      (none)   Bound to the first synchronizer stage
============================= ===== ======== ======== ======== ===========================================

Top 56h meets the framer and AXI budgets against the forwarded clocks at their pins. Its whole
sign-off run (``runs/enc_top_signoff.txt``) times its worst framer path at +8.0 ps at SS
(``fr_data[502]`` into ``io_reg[502]``), the AXI inputs at +258.5 ps at SS and the AXI outputs' hold
at +53.6 ps at FF, with no miss on a framer or AXI path at any corner.

In mode shift the framer and AXI ports are timed as scan ports, with half of the 10 ns period outside
the block. The serializer's data and status pins are inside the block and need nothing from the chip.

8. Scan and test
================

The block has eight scan chains from ``scan_in[c]`` to ``scan_out[c]``, of 2,376 registers (chains
0, 2, 4 and 6) or 2,375 (chains 1, 3, 5 and 7), 19,004 in all (*56h*, ``runs/scan_enc_top.rst``).
Chain c runs through two chains of slice c/2, through chain c of ``enc_term`` for c = 0 to 3, and
ends on a segment of the top's own registers. Every register is an SDFH, whose only output is
inverting, so the data is inverted at every stage and a chain of odd length delivers the complement
of what was shifted in.

Mode shift is ``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` selects ``scan_clk`` at the clock
root and holds every clock gate open, and the chains shift at 100 MHz at most. In mode func both
must be 0. The shift simulation through all eight chains passes on the final netlists of the three
levels of top 56h.

9. Corners, derates and extraction
==================================

The block is timed at the corners below. Sign-off checks setup and hold at all three, and the flow
repairs setup at SS and hold at FF.

======= ================================ ===========================================
Corner  Conditions                       Views
======= ================================ ===========================================
SS      0.63 V, 100 C                    ASAP7 SS libraries, ``serdes_tx_ss.lib``
TT      0.70 V, 25 C                     ASAP7 TT libraries, ``serdes_tx_tt.lib``
FF      0.77 V, 0 C                      ASAP7 FF libraries, ``serdes_tx_ff.lib``
======= ================================ ===========================================

The SDC sets 30 ps of setup and 10 ps of hold uncertainty on every clock and derates cells and nets
by 5%, early and late. The SRAMs have a typical view only, which every corner reads with a 10%
derate. Parasitics come from one extraction with the kit's only set of rules (``rcx_patterns.rules``),
which serves every corner, so the hand-off has one SPEF for each level and not one per corner.

10. Hand-off views
==================

``make handoff`` packs the final databases of the three levels as they are built, and builds
nothing itself. The run of each level is named on the command line and written in the manifest
(``build/handoff/manifest.txt``), with the commit, the source databases and every file's size and
SHA-256. The table below lists the views of each level.

======================= =============================================================================
File                    Content
======================= =============================================================================
LEVEL.gds               GDS of the level (the top's merges both partitions' GDS), from KLayout
LEVEL.lef               Abstract, obstructions over the whole outline
LEVEL_CORNER.lib        Timing model at slow, typical and fast, each written in a session of its own
LEVEL.v                 Final netlist
LEVEL.spef              Parasitics of the one extraction, for every corner
LEVEL_MODE.sdc          SDC of mode func and mode shift, resolved at SS by write_sdc
enc_top_CORNER_clocks   Forwarded clock figures of section 5 (``.txt``)
serdes_tx/              The serializer's LEF, Liberty at SS, TT and FF, model and stub
======================= =============================================================================

The models are written in mode func from the level's SDC without its driving cell, with the clocks
propagated through the level's own tree. Their limits are these:

- ``write_timing_model`` gives the top no arc from ``ser_refclk`` to ``wclk_out`` or ``aclk_out``,
  and no arc at any AXI port, since ``axi_clk`` is generated on an inner pin. The two edge arcs that
  it writes on each forwarded clock, related to the port itself, are taken out. The chip times these
  ports from the budgets of section 7 and the figures of section 5, or from the netlists and SPEF.
- The SDC files keep the ``-reference_pin`` of the register nearest the mean arrival, which holds
  only with the netlist.
- The partitions' abstracts leave M6 out of their obstructions, since the top blocks M6 over each
  partition itself. They serve with the top's netlist and are not meant for placement elsewhere.
- Every arc through an SRAM rests on its typical view and is an estimate.
- The GDS leaves the cells of the SRAMs (``fakeram7_64x256``, and ``fakeram_256x128`` inside
  ``enc_term``) and of ``serdes_tx`` empty, since neither the kit nor the project has their layout.
  The chip merges those layouts by cell name.

``make handoff`` was run on the builds of top 56h, slice 9 with its ECO and term 11 at the commit
that its manifest names, and its manifest (``runs/handoff_manifest.txt``) names the three runs and their databases
with their checksums.

11. Open items
==============

Top 56h is not signed off (``runs/enc_top_signoff.txt``, seventh whole run, and ``signoff/pending``).
It meets the framer and AXI budgets of section 7, hold at every corner and the clock slew limit.
Those of its open items that reach the chip are the following.

- Setup misses by 51.2 ps at SS in func at 63 endpoints, the window SRAMs' write-data pins (an
  estimate on the SRAMs' typical view); in shift by 36.8 ps on the serializer's ``tx_fault`` into
  the AXI fault register.
- 11 pins break the 320 ps slew limit at SS (window outputs up to 398 ps, and the ``test_mode`` wire
  to the termination gate, 427 ps), the ``test_mode`` wire also at TT and FF.
- The static drop of 1.554% on VSS at a clock trunk buffer (section 4).
- The route's 4 violations at the partitions' west edges, which leave one short.
- The flat timing over all three levels misses setup by 51.2 ps at SS in func and hold by 1.0 ps at
  FF on paths from the top into ``enc_term`` (``runs/flat_timing_enc_top.rst``). The clock tree lies
  within its limits at SS and FF (512.5 to 588.4 ps at SS, skew 76.0 ps;
  ``runs/clock_tree_enc_top.rst``).
