=================================================================
enc_top: second ECO on top 55's route, GDS and sign-off (top 55f)
=================================================================

Top 55f is top 55's detailed route (``runs/enc_top_route_3.rst``: RTL of commit 1cc88cf, flow of
commit 95c653c, 8 route violations) taken through the ECO stage again with the flow of commit
d576fda, then the final stage, GDS and a whole sign-off run. The partitions under it are slice 9
with its ECO and term 11, with the abstracts and timing models of ``make views``. The SRAM views are
typical-only, so every timing figure on a path into or out of an SRAM is an estimate.

What changed in the ECO
=======================

Commit d576fda changes three things in the top's ECO, each from a reading of top 55's first ECO:

- A clock step first (``flow/enc_top/clock_eco.tcl``, a session of the slow corner with the route's
  extracted SPEF). The trunk brings each branch to a common target with delay buffers at its head,
  set on placement parasitics at the clock tree stage; on the routed wires the branches had moved by
  -14.9 to +36.3 ps. The step reads each branch's pins in the clock check's measure (midpoint of
  early and late arrival from the serializer's ``word_clk`` pin; a partition's registers at their
  pin plus the insertion behind it that the routed clock check read), then takes delay buffers out
  of a branch or puts them in so that every branch's mean lands on one target, io_stage keeping its
  offset from the others (the framer's ports count from the registers' mean arrival, so a common
  shift leaves their paths as they were). The target is the latest at which no branch's latest pin
  passes 590 ps.
- No setup repair on the routed wires (``eco_setup_repair 0``): on top 55 it gained 2.1 ps with 256
  cells resized and 114 pin swaps on the framer's nets above the serializer, where the reroute then
  did not converge.
- New and resized cells keep one site free on each side in the ECO's legalization
  (``eco_cell_padding 1``), for the DRT-1231 stops of top 55's ECO.

ECO
===

``make -f flow/level.mk LEVEL=enc_top eco`` at 14 threads, alone on the machine: 5,835 s for the
stage (top 55's first ECO: 17,019 s), 34.6 GB at its peak (``logs/eco.log``).

- Threshold swaps in the two-corner session: 704 cells, as in the first ECO.
- Clock step at SS: 251 delay buffers in 25 branches, each delay buffer 26.5 to 28.5 ps on the routed
  wires. Before: 510.5 to 628.4 ps, skew 117.9 ps (the same figures as the project's clock check on
  the routed database, ``runs/enc_top_route_3.rst``); io_stage +30.7 ps from the other branches'
  mean; target 561.0 ps; 18 delay buffers taken out (two from ``enc_term``'s branch and from one
  region's, one from 14 others) and one put in (the AXI corner's region, at 535.6 ps); expected 532.8
  to 589.8 ps, skew 57.1 ps, on the wires as they stood. The session's setup at SS went from -63.6
  to -60.9 ps, and hold at SS from +1.9 to -16.8 ps (11 endpoints, on the changed clock nets before
  their reroute).
- Hold at FF: -19.0 -> +5.1 ps (10 endpoints, 48 buffers; top 55's first ECO: -34.4 ps over 144
  endpoints, 411 buffers).
- Hold again at SS: -2.4 -> +6.3 ps (6 buffers); setup at SS in that session -70.2 ps, 347 endpoints.
- Copied back: 55 instances added, 18 removed, none resized; the two-corner session's slew repair
  (``eco_design_repair``) found 341 slew misses and resized 64 cells and put 37 buffers in 281 nets;
  156 new or resized cells were padded; 327 nets lost their wires (first ECO: 1,505).
- Reroute: stopped once by DRT-1231 at ``u_merge/return_data[420]``'s SE pin within its first pass,
  the same pin as in the first ECO, though no new cell stands beside it; its cell's five nets lost
  their wires and the router started again. Violations after each pass: 2,756, 414, 311, 57, 18,
  18, 8, 8, 8, 8, 8, 6, 6, 8, 6, 6, 6 (5,722 s in the router). No antenna violation.

The 6 violations left are on partitions' west edges, as after the detailed route (which left 8):

=================================== ===== ================================ ==============================
Type                                Layer Nets and objects                 Where
=================================== ===== ================================ ==============================
Short, with VDD and an obstruction  M6    ``par_data[454]``                slice 3's west edge, x 60.29, y 214.5
Short, with VDD and an obstruction  M6    ``u_merge/_1973_``               slice 2's west edge, x 60.29, y 177.9
Metal spacing                       M4    ``trm_data[12]``, ``u_term``     enc_term's west edge, x 330.23, y 143.4
Metal spacing                       M6    ``net22193``, obstruction        enc_term's west edge, x 330.22, y 112.4
=================================== ===== ================================ ==============================

Each short counts twice in the router's report (once with VDD, once with the obstruction). The two
M6 shorts are the same two nets as after the detailed route, rerouted by the ECO and ending again
where an M6 wire stops over the slice's VDD pin at its west edge.

Final stage and GDS: ``make -f flow/level.mk LEVEL=enc_top gds`` at 14 threads, 232 s and 53 s.
The picture ``runs/enc_top_route.png`` is drawn by the final stage from this database.

The project's checks
====================

``make -f flow/checks.mk clock-check flat-timing layout-check LEVEL=enc_top`` on ``build/enc_top``
(top 55f) and the partitions' final netlists and SPEF (slice 9 with its ECO, term 11); the tables are
``runs/clock_tree_enc_top.rst``, ``runs/flat_timing_enc_top.rst`` and ``runs/layout.rst``.

Clock check (mode func, from the serializer's ``word_clk`` pin): passes at both corners, the first
time on a routed top.

====== ================ ================ ========== ================================
Corner Range (ps)       Mean (ps)        Skew (ps)  Top 55 routed, before its ECO
====== ================ ================ ========== ================================
SS     536.9 to 594.2   560.7            57.3       510.5 to 628.4, skew 117.9 (fail)
FF     324.6 to 408.0   357.3            83.5       324.6 to 422.6, skew 98.0
====== ================ ================ ========== ================================

At SS the branches' means lie within 550.3 (``u_slice0``) and 564.7 ps (the top's word_clk
registers), ``axi_clk`` at 562.5 ps, ``enc_term`` at 562.0 ps; the latest pins are io_stage's
registers, held behind the others for the framer's paths (594.2 ps, 0.8 ps under the limit). The
clock step's expectation on the wires before their reroute (532.8 to 589.8 ps) was within 4.4 ps.

Flat timing over the three levels:

===== ====== ============ ============ ============ ============ ===========================
Mode  Corner Setup WNS    Setup TNS    Hold WNS     Hold TNS     Top 12r
===== ====== ============ ============ ============ ============ ===========================
func  SS     -67.0        -6,038.1     +2.2         0            -149.3 / -8.9
func  FF     +111.8       0            +0.7         0            +78.6 / -16.1
shift SS     -37.6        -82.1        -31.1        -696.1       -123.2 / -34.5
shift FF     +476.0       0            -45.3        -1,837.0     +414.7 / -31.4
===== ====== ============ ============ ============ ============ ===========================

- func, SS: the 20 worst endpoints are all ``io_reg``'s data bits, from ``fr_sof`` (-67.0 ps at
  ``io_reg[119]``). The input arrives 425 ps after the clock of the register nearest the registers'
  mean (``u_slice3/u_sparse/word_data[1685]``, 778.2 ps late at SS), passes two input buffers, the
  decode (INV, NAND2, NOR2 with their buffers, 221 ps from the pin) and an ``AOI22x1`` that drives a
  wire buffer and about 120 um of wire to ``io_reg`` beside the serializer (68.0 + 59.0 + 78.7 ps,
  241.7 ps slew at the register). ``io_reg[119]`` is clocked at 703.6 ps (early),
  74.6 ps before the reference's late arrival; the two share only the trunk's root buffer, so the
  SDC's 5% early and late derates act on nearly all of both trees (about 600 ps each). Setup time
  (46.0 ps) and uncertainty (30 ps) take the rest. Window SRAM 7's write data, -61.3 ps on top 55's routed wires, is no longer among the
  worst.
- func, FF: met; hold +0.7 ps (top 55 before its ECO: -34.4 ps).
- shift: setup -37.6 ps from the serializer's ``tx_fault`` into ``u_axi_regs/fault_q`` under the shift
  mode's one-period bound; hold -31.1 ps at SS and -45.3 ps at FF at the AXI registers
  (``read_addr``, ``write_data``) from the AXI inputs, which shift times against ``scan_clk``. The
  ECO repairs hold in mode func only.

Layout check: passes (SLVT 0%, enc_top 62.3% with macros, channels at most 12.00 um).

Scan shift through the three levels' final netlists (``tests/scan/run.sh``): all eight chains
shift with their expected lengths (``runs/scan_enc_top.rst``).

Sign-off
========

``signoff run signoff/enc_top.toml -j 8 --record`` on top 55f with the ``signoff/pending`` rows of
top 12r, alone on the machine but for the project's checks above (22:19 to about 00:13 UTC): SIGNOFF
FAIL, 20 checks passed; failed: macros, drc, levels; open: routing, ir, lvs, slack, clocks,
electrical. Its check lines are in ``runs/enc_top_signoff.txt``.

- macros and drc fail only on their pending rows, which name top 12r's misses: "nothing fails under
  the pending row: remove the row". Every other item of both passed (macros 19 of 20, drc 3 of 4:
  the full-outline abstracts and the early ``enc_term`` abstract's 36 nm, and the ``M6 may not
  bend`` markers at the ``sum_data`` pins, are gone). The rows are removed.
- levels: ``enc_slice``'s record in ``build/signoff`` was made before the top's RTL changed at commit
  1cc88cf (``rtl/slot_sched.v``, ``rtl/input_stage.v``, ``rtl/enc_top.v``, which the slice's run reads
  for the top's bench), and the ``enc_term`` row has nothing left to fail (term 11 passes). The row
  is removed and the slice's run made again on the present RTL.

Run again after it: ``signoff run signoff/enc_slice.toml -j 8 --record``: SIGNOFF PASS, 27 checks
(``runs/enc_slice_signoff.txt``); then the top with ``--only levels`` (pass, 2 of 2) and ``--only
macros,drc`` (macros pass, 19 of 19; drc was stopped unfinished at the session's end after 59 of its
231 windows, so drc stands on the whole run, where its three other items passed). The scan shift
through the three levels' final netlists passes on all eight chains (``runs/scan_enc_top.rst``,
1,285 s). The rest of the whole run:

- slack: setup -68.8 ps at SS in func (``fr_sof`` to ``io_reg[119]``, 331 endpoints), -37.6 ps at SS
  in shift; hold in shift -24.6 ps (SS), -40.5 ps (TT), -47.3 ps (FF) at the AXI registers. Hold in
  func is met at every corner.
- clocks: port skew passes (top 12r: 91.3 ps against 47 ps); clock slew 73.7 ps at TT against 60 ps
  at four termination hold registers' clock pins in the corridor's channels.
- electrical: 252 pins over the slew limit at SS (530 ps at the termination gate's ``SE`` pin on the
  ``test_mode`` wire, window outputs up to 467 ps), one at TT and FF.
- ir: 1.58% (VDD) and 1.64% (VSS) against 1.5%, at the framer's input buffers under the north edge.
  The serializer's VSS (154% in top 12r) is within the limit.
- routing and lvs: the 6 violations above and the one short that they make.

What the run shows
==================

- The trunk's delay buffers set again on the extracted wires close the clock: the project's clock
  check passes at SS and FF over both clocks and both levels, and the sign-off command's port skew
  passes. DR-8's case (the AXI branch) lands on the word_clk mean (562.5 against 560.7 ps).
- An ECO that repairs hold with the clock as it will stand touches few nets (327), and its reroute
  converges (6 violations, all on the partitions' west edges).
- The framer's path into ``io_reg`` misses by 67 to 69 ps, while its capture clock stands 74.6 ps
  before its launch reference's late arrival, most of it the derates on the two trees, which share
  only the root buffer.
  Taking delay buffers out of every branch but io_stage's widens io_stage's lag (each delay buffer
  about 26.6 ps at SS, with the skew at 57.3 ps against 100 ps), and fewer delay buffers in every
  branch shorten the part that the derates act on; neither was run.
