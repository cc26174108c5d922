=====================================================
Top 56h: post-route ECO on top 56g's extracted wires
=====================================================

Top 56h is top 56g's routed and ECO'd database (``build/enc_top/6_4_eco.odb`` of the build from a
clean checkout at commit 978d055, whose final netlist has top 56g's SHA-256) taken through the
post-route ECO stage of commit d169e97 (``flow/scripts/post_eco.tcl`` with the settings of
``flow/enc_top/post_eco.tcl``), then the final stage and GDS. The partitions are slice 9 with its ECO
and term 11 of the same build.

What top 56g left, and why
==========================

A session of OpenROAD on top 56g's ECO database with its extracted SPEF at both corners (a
development probe, 2026-12-31) classed the sign-off command's 380 slew misses at SS:

- 344 nets, 306 of them driven by an ``INVx2_ASAP7_75t_R`` in ``u_window`` above the window SRAMs
  (y 53 to 62 um) with four loads, one in each slice, up to y 227 um: the window bus to the slices,
  about 160 um of wire each. 318 of the 344 nets have four loads.
- The rest: 16 scan flops' ``QN`` into ``u_input``'s band, 10 placement buffers, 4 ``trm_data``
  outputs of ``enc_term`` into the termination hold registers, and the ``test_mode`` wire
  (``load_slew23607``, a ``BUFx16f``) from (279.6, 69.9 um) to the termination gate's ``SE`` pin at
  (178.0, 191.2 um), 427 ps at SS.
- Trial sizes of each driver on the extracted wires, in the same session: for 285 nets the driver's
  LVT twin, whose outline, pins and obstructions equal the RVT cell's, brings the net 10 ps or more
  under the limit; for 36 an ``INVx3``; the ``test_mode`` wire is not mended by any size of its
  driver (413 ps at best), since its slew comes from the wire.

The clock slew at TT (88.4 ps at 12 termination hold registers) is one leaf net,
``clknet_leaf_19_u_input/term_clk``: a ``BUFx8_ASAP7_75t_L`` at (58.5, 174.2 um) driving eight hold
registers at y 186 to 188 um, four at y 144 to 154 um and a clock load cell, 100.3 ps at SS. A
wider buffer does not mend it (``BUFx24``: 82.9 ps at SS): the slew comes from the wire between the
two groups.

The hold miss in func at FF (-1.1 ps) is ``u_window/win_data[1473]`` to ``win_data[1746]``'s ``SI``
through two hold buffers: the capture clock arrives 83 ps after the launch clock at FF.

The stage
=========

``make enc_top-post_eco THREADS=8`` (the stage runs at the ECO's 14 threads), 2026-12-31, 2,031 s,
peak 31.9 GB:

- Slew: 341 drivers of nets over the limit at SS; 293 threshold swaps (no reroute), 43 wider masters
  (``INVx3`` for most), 5 left: ``load_slew23607`` (the ``test_mode`` wire, held constant by case
  analysis, whose trial sizes lost the constant in OpenSTA), ``u_term`` (a partition) and three
  ``u_window`` inverters that no size brings under the limit within the setup and hold bounds.
  After the swaps alone: 62 slew misses at SS.
- Clock: ``clknet_leaf_19_u_input/term_clk`` split; four sinks (the southern hold registers) go to
  ``post_eco_clkbuf_0`` at their centre, and the leaf buffer moves to the centre of the rest.
- Hold: buffers before ``u_window/win_data[1746]`` ``SI`` (-1.1 ps at FF) and
  ``u_input/term_hold[129]`` ``SI`` (-7.0 ps at FF in this session); 325 misses between two clocks
  (the AXI ports and ``axi_clk``'s registers, whose source latency the two-corner session mixes) are
  left to sign-off's one-corner timing.
- 47 cells legalized with every other cell locked (largest move 3.5 um), 103 nets rerouted.
  Incremental global route 62 s; detailed route 1,955 s: violations after each pass 786, 208, 151,
  30, 23, 18, 6 (five passes), 5, then 4 to the 20th. The 4 left are the known ones at the
  partitions' west edges (``u_input/net21497`` at slice 2, ``trm_data[136]`` and ``tail_data[101]``
  at ``enc_term``); top 56g's ECO had left 214 router markers.
- The stage's session on the new extracted wires: 11 slew misses at SS (worst 427.1 ps, the
  ``test_mode`` wire), clock slew at SS 57.8 ps at the registers' clock pins, setup -51.2 ps at SS
  (two-corner session figures).

Final stage and GDS (``make enc_top-gds THREADS=8``): 32,596 cells, 5,315.5 um2, 62.6%.
The final picture (``runs/enc_top_route.png``) is top 56h's.

Power and IR drop with the partitions counted
=============================================

On top 56g, before the post-route ECO, with slice 9's and term 11's own runs on the same GDS in
place (``signoff run signoff/enc_top.toml --only levels,power,ir -j 4``, a run of its own folder,
2026-12-31): levels pass; power 249.94 mW, with the notes "each enc_slice counts with the 11.98 mW of
its own run" and "each enc_term counts with the 31.08 mW of its own run" (the sixth whole run,
without them: 170.95 mW); ir: VDD 1.436% and VSS 1.5541% (10.9 mV), both at ``clkbuf_trunk_23``
(123.3, 102.9 um). The ir check's power list holds ``u_slice0`` to ``u_slice3`` at 11.98 mW and
``u_term`` at 31.08 mW. The VSS drop is the sixth run's figure, 1.5541%, to four digits.

Checks and sign-off of top 56h
==============================

- Sign-off (``signoff run signoff/enc_top.toml -j 8 --record``, seventh whole run, 3,047 s to its
  last check, ``runs/enc_top_signoff.txt``): SIGNOFF FAIL, 23 checks passed (levels and drc among
  them); clocks failed only on the pending row of top 56g's clock slew, which nothing fails under
  (clock slew 45.5 ps at TT, port skew within its limits); open: slack (setup -51.2 ps at SS in func
  at 63 endpoints, 1.250 ns in all; shift -36.8 ps; hold met, +1.0 ps at FF), electrical (11 pins
  at SS, the worst ``u_input/u_term_gate/u_icg/SE`` 427.0 ps and ``u_window/_10241_/Y`` 398.4 ps; 1
  at TT and FF, the same ``SE`` pin), ir (VSS 1.5543% at ``clkbuf_trunk_23``; VDD 1.44%), routing
  (4: two M4 spacings, two M6 shorts) and lvs (one short, VDD to ``tail_data[101]``). Power 249.94
  mW, each partition at its own run's figure. Framer paths +8.0 ps at SS (``fr_data[502]`` into
  ``io_reg[502]``), AXI inputs +258.5 ps, AXI output hold +53.6 ps at FF.
- The project's checks (``make -k -f flow/checks.mk clock-check flat-timing layout-check
  LEVEL=enc_top THREADS=4``): the clock check passes at SS (512.5 to 588.4 ps, skew 76.0 ps) and FF
  (310.7 to 395.4 ps, skew 84.7 ps); the flat timing fails (func: setup -51.2 ps at SS, TNS
  -1,249.8 ps, hold -1.0 ps at FF on nine paths from ``u_merge`` into ``enc_term``'s syndrome
  registers; shift: setup -36.8 ps, hold -1.0 ps); the layout check passes
  (``runs/clock_tree_enc_top.rst``, ``runs/flat_timing_enc_top.rst``, ``runs/layout.rst``).
- Scan shift (``tests/scan/run.sh``): all eight chains pass, 952 s (``runs/scan_enc_top.rst``).
- Hand-off (``make -j3 handoff THREADS=2``): ``wclk_out`` leaves its driver 84.5 ps before the
  registers' mean at SS (80.2 ps at TT, 76.4 ps at FF), ``aclk_out`` 38.0 ps after the AXI
  registers' mean at SS (``runs/handoff_manifest.txt``).

Against top 56g: slew misses at SS 380 -> 11, clock slew at TT 88.4 -> 45.5 ps, hold at FF in func
-1.1 -> +1.0 ps, routing violations 6 -> 4; setup in func -51.0 -> -51.2 ps (63 endpoints, 65
before), shift setup unchanged, VSS drop unchanged.

Open
====

- The ``test_mode`` wire to the termination gate's ``SE`` pin: a buffer part of the way along it
  was not run.
- Setup at SS on the window SRAMs' write data (-51.2 ps, an estimate), 0.2 ps worse than top 56g.
- The 4 routing violations at the partitions' west edges and the short that lvs reads from them;
  the VSS drop at a trunk buffer.
