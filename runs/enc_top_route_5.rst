====================================================================
enc_top: ECO with repeaters on the framer's wires, stopped (top 55g)
====================================================================

Top 55g is top 55's detailed route (``runs/enc_top_route_3.rst``) taken through the ECO stage with
the flow of top 55f (``runs/enc_top_route_4.rst``) and one step more, the wires step of
``flow/enc_top/wire_eco.tcl``, run after the clock step in a session of the slow corner on the
route's extracted wires. It is a development run: the reroute did not converge and was stopped, so
top 55f stays the top of record, and the step is off in the committed settings
(``eco_wire_repair 0``).

Why the step
============

Readings on top 55f's final database and SPEF, one corner a session (2026-12-29):

- Every one of the worst framer paths into ``io_reg`` ends in one wire buffer that drives 84 to
  137 um of wire to the register's D pin: ``wire19541`` to ``io_reg[119]`` 137 um (78.7 ps on the
  wire, 241.7 ps of slew at the pin), ``io_reg[80]`` 135 um, ``io_reg[230]`` 135 um, ``io_reg[33]``
  84 um after a 97 um stage. 330 of the 640 ``io_reg`` D pins miss setup at SS, 525 are within
  20 ps.
- The serializer's ``tx_data`` pins keep 82.2 ps of setup at SS and 577 ps of hold at FF, so they
  do not bind ``io_reg``'s clock; ``io_stage``'s latest pin (about 590 ps) does, against the 595 ps
  insertion limit.
- In shift, ``tx_fault``, ``tx_ready`` and ``pll_lock`` reach their registers through chains of 29
  to 31 hold buffers, 940.4 to 947.8 ps from the macro's ``word_clk`` pin at SS against the shift
  mode's bound of 941 ps, while their hold at FF in func keeps 27.9 to 31.6 ps.
- A trial of the repeaters (one every 80 um on the worst paths' stages within 20 ps) judged on
  placement parasitics for every net made the framer's paths worse (TNS -2,456 to -4,738 ps),
  because that estimate puts the long stages' wires far below their extracted delay; the step was
  therefore judged on the extracted wires only.

What the step did
=================

- 455 ``io_reg`` D pins below 10 ps of setup slack at SS; on their worst paths, 157 stages longer
  than 100 um, each given one BUFx6f repeater at its midpoint (the last stage into the register in
  every case).
- The hold buffers nearest the register taken out of the three status paths until each fits the
  bound with 35 ps for setup and 5 ps of margin: two each (60.0, 59.1 and 57.2 ps at SS).
- Session figures at SS, with the repeaters' wires not yet extracted: setup -70.2 -> -57.4 ps, TNS
  -7,199 -> -3,825 ps, endpoints 347 -> 213. Hold at FF then -19.0 -> +5.1 ps (49 buffers), hold at
  SS +6.3 ps (6 buffers), as in top 55f.

Reroute
=======

``make -f flow/level.mk LEVEL=enc_top eco`` at 14 threads, alone on the machine, 02:49 to 06:15 UTC.

- 213 instances added and 24 removed when copied back; the two-corner slew repair as in top 55f;
  646 nets lost their wires (top 55f: 327).
- Incremental global route: 4,214.6 s (top 55f: 391.4 s); it took the clock net
  ``clknet_0_clknet_trunk_6``'s non-default rule off to reduce congestion.
- Detailed route: DRT-1231 stops at ``u_merge/return_data[420]``'s SE pin (as in top 55f), then at
  ``return_data[268]`` SI and ``return_data[390]`` SI, each followed by a fresh first pass.
  Violations after the passes: 23,078 and 7,750 (second stop); 30,074 and 14,665 (third stop);
  31,752 at 70% of the next first pass, when the run was stopped. Top 55f's reroute had 2,756 after
  its first pass.

What the run shows
==================

- The step doubled the nets to reroute, the incremental global route took ten times as long and
  gave up a clock net's non-default rule, and the detailed route never came below 7,750
  violations, against 2,756 after top 55f's first pass. Where the violations stood was not read
  before the stop. The repeaters stand on the framer's wires down the column above and beside the
  serializer, where the vertical tracks were already full at the global route
  (``runs/enc_top_cts_5.rst``), which is the likely cause; the repeaters, or the select gates moved
  near ``io_reg``, belong in the placement, where the global route still shares the tracks.
- The three hold-buffer cuts are 6 cells on three nets and can be run alone in a later ECO; they
  were not run alone.
