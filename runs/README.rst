==========
Flow runs
==========

Each partition is built by ``make <level>-place``: ORFS synthesis at the WC corner, then the project's
own floorplan, power grid, scan replacement and timing-driven placement. Timing is read after
detailed placement with ideal clocks, scan flops, 5% early and late derates and 30 ps setup and 10 ps
hold uncertainty, at the slow (SS) and fast (FF) corners with placement parasitics. Figures of
``enc_term`` rest on the typical-only view of fakeram_256x128 and are estimates.

The table below lists the runs that decided something, oldest first, with their record. Slice 4 and
dense64 2 were made on the slice RTL with a registered reset and select copies. Cells after synthesis
exclude macros, and cells after placement also exclude tap cells. Area is the standard cell area
after placement. Overflow is that of global placement up to global route, and the global router's
from then on. DRC is the detailed router's violation count at the end, n/a for a run that was not
routed, and n/r marks a figure that the run did not keep. From slice 9 on, WNS, TNS and hold are the
flow's figures at the last stage reached, and Time is that of the last stage.

========= ============== ===================== ======== ======== ======= ===== ========= ========== ============= ======== ===== ====== ==============================
Run       Level          Stage reached         Synth    Placed   Area    Util  WNS SS    TNS SS     Hold SS / FF  Overflow DRC   Time   Record
                                               cells    cells    (um2)   (%)   (ps)      (ps)       (ps)                         (s)
========= ============== ===================== ======== ======== ======= ===== ========= ========== ============= ======== ===== ====== ==============================
slice 1   enc_slice      place: stopped        26,398   n/a      n/a     n/a   n/a       n/a        n/a           0.099    n/a   n/a    enc_slice_place_1.rst
slice 2   enc_slice      place                 26,398   31,685   4,567   55.9  -283.1    -74,511    +46.4 / +30.9 n/r      n/a   795    enc_slice_place_1.rst
slice 3   enc_slice      place                 26,398   31,455   4,547   53.5  -319.9    -80,554    +46.1 / +30.8 0.100    n/a   777    enc_slice_place_1.rst
dense64   enc_slice      synthesis             26,483   n/a      n/a     n/a   n/a       n/a        n/a           n/a      n/a   n/a    enc_slice_dense_cols.rst
term 1    enc_term       place                 8,448    9,852    1,592   53.1  -119.7    -617       +46.1 / -8.5  n/r      n/a   90     enc_term_place_1.rst
term 2    enc_term       pdn: stopped          8,448    n/a      n/a     n/a   n/a       n/a        n/a           n/a      n/a   n/a    enc_term_place_1.rst
term 3    enc_term       place                 8,448    9,877    1,594   52.6  -57.9     -573       +45.6 / -8.6  0.099    n/a   85     enc_term_place_1.rst
slice 4   enc_slice      place                 20,060   24,049   3,553   52.6  +1.3      0          +46.3 / +30.9 0.100    n/a   446    enc_slice_place_1.rst
dense64 2 enc_slice      synthesis             20,211   n/a      n/a     n/a   n/a       n/a        n/a           n/a      n/a   n/a    enc_slice_dense_cols.rst
slice 5   enc_slice      place                 16,163   20,498   3,319   53.0  +60.7     0          +46.4 / +30.9 n/r      n/a   n/r    enc_slice_place_1.rst
term 4    enc_term       place                 8,448    9,861    1,592   52.6  +62.9     0          +45.4 / -8.7  n/r      n/a   n/r    enc_term_place_1.rst
top 5     enc_top        place                 16,217   21,595   3,772   62.0  -45.8     -108       +15.9 / +0.9  n/r      n/a   855    enc_top_place_1.rst
top 1     enc_top        place                 17,169   23,067   3,852   62.9  -484.4    -114,032   +18.1 / +3.0  0.194    n/a   247    enc_top_place_1.rst
top 2     enc_top        global route: stopped 16,156   22,765   3,929   62.7  -151.3    -5,621     +18.1 / +2.9  0.194    n/a   279    enc_top_groute_1.rst
top 3     enc_top        global route          n/r      22,295   3,876   61.2  -204.8    -4,026     +14.8 / +1.1  245,910  n/a   1,056  enc_top_groute_1.rst
top 4     enc_top        global route          16,154   21,585   3,799   62.0  -150.1    -2,604     +11.4 / -0.2  104      n/a   1,288  enc_top_groute_1.rst
top 5 gr  enc_top        global route          16,217   21,595   3,772   62.0  -45.8     -108       +15.9 / +0.9  73       n/a   737    enc_top_groute_1.rst
slice 6   enc_slice      global route: stopped 16,163   20,416   n/r     53.0  -68.5     -119       +45.7 / +19.6 n/r      n/a   533    enc_slice_route_1.rst
slice 7   enc_slice      global route: stopped 16,163   20,224   n/r     52.6  -46.6     -52        +44.9 / +19.6 51,093   n/a   n/r    enc_slice_route_1.rst
slice 8   enc_slice      global route: stopped 16,163   20,257   n/r     52.6  -71.7     -115       +46.4 / +19.7 77,840   n/a   326    enc_slice_route_1.rst
slice 9   enc_slice      GDS, sign-off         24,660   26,346   3,825   50.3  -8.3      -13        +9.8 / +7.3   0        0     3,892  enc_slice_route_1.rst
term 5    enc_term       GDS, sign-off         8,448    9,775    1,820   53.8  -1.3      -1         -4.7 / -2.1   0        7021  n/r    enc_term_route_1.rst
term 6    enc_term       GDS, sign-off         8,448    9,775    1,780   53.6  +19.8     0          +4.7 / +4.7   0        0     1,553  enc_term_route_1.rst
top 6     enc_top        clock tree: stopped   16,231   21,624   n/r     n/r   -862.8    -388,484   n/r           n/r      n/a   n/r    enc_top_cts_1.rst
top 7     enc_top        clock tree: stopped   16,231   21,624   n/r     n/r   -556.6    -233,830   n/r           n/r      n/a   n/r    enc_top_cts_1.rst
top 8     enc_top        clock tree            16,231   21,808   3,859   61.3  -253.0    -120,222   -287 / -146   n/r      n/a   n/r    enc_top_cts_1.rst
top 9     enc_top        clock tree            16,825   22,353   n/r     n/r   -3.5      -3.5       -69.7 / n/r   n/r      n/a   n/r    enc_top_cts_1.rst
top 10    enc_top        clock tree            17,337   22,808   n/r     n/r   -75.2     -120       n/r           n/r      n/a   n/r    enc_top_cts_1.rst
slice 9e  enc_slice      ECO, GDS, sign-off    24,660   26,346   3,825   50.3  +8.8      0          +9.8 / +7.3   0        0     62     enc_slice_route_1.rst
top 11    enc_top        global route: probe   17,309   22,318   3,985   61.4  n/r       n/r        n/r           2,605    n/a   641    enc_top_groute_1.rst
term 7    enc_term       GDS, checks           8,448    9,775    1,706   53.2  +24.2     0          +8.1 / +5.2   0        n/r   n/r    enc_term_route_1.rst
term 8    enc_term       ECO, GDS, sign-off    8,448    9,775    1,780   53.6  +19.3     0          +6.9 / +4.6   0        0     1,906  enc_term_route_1.rst
top 12    enc_top        route: stopped        17,281   22,400   4,943   62.3  -157.1    -4,046     +19.8 / -26.4 0        5,696 2,929  enc_top_groute_1.rst
top 12r   enc_top        GDS, sign-off         17,281   22,400   4,943   62.3  -80.9     -5,850     met / -14.0   0        25    9,897  enc_top_route_1.rst
term 9    enc_term       GDS, checks: trial    8,448    9,775    1,706   53.2  +32.7     0          +5.3 / +5.2   0        n/r   2,625  enc_term_route_1.rst
top 13    enc_top        route, ECO: stopped   17,281   22,285   4,492   61.9  -108.0    n/r        -15.1 / -93.9 0        33    10,577 enc_top_route_2.rst
term 10   enc_term       GDS, sign-off: part   8,448    9,775    1,721   53.3  +14.4     0          +15.1 / +5.0  0        0     2,984  enc_term_route_1.rst
term 11   enc_term       ECO, GDS, sign-off    8,448    9,775    1,722   53.3  +14.7     0          +15.3 / +5.0  0        0     1,944  enc_term_route_1.rst
top 14    enc_top        global route: stopped 17,714   23,915   4,477   61.9  -274.4    -119,276   n/r           n/r      n/a   n/r    enc_top_cts_2.rst
top 15    enc_top        clock tree            17,714   23,362   4,430   61.8  -252.4    -116,803   n/r           1,668    n/a   653    enc_top_cts_2.rst
top 16    enc_top        clock tree: trial     17,714   24,233   4,675   62.1  -267.9    -116,068   n/r           3,172    n/a   448    enc_top_cts_2.rst
top 17    enc_top        global route: stopped 17,714   26,326   4,668   62.0  -188.3    -91,713    n/r           362      n/a   6,251  enc_top_cts_3.rst
top 18    enc_top        global route: stopped 17,714   26,377   4,678   62.1  -232.2    -69,744    n/r           441      n/a   6,168  enc_top_cts_3.rst
top 19    enc_top        clock tree: trial     17,714   26,377   4,678   62.1  -232.4    -69,819    n/r           n/r      n/a   572    enc_top_cts_3.rst
top 20    enc_top        clock tree            17,714   26,380   4,679   62.1  -153.1    -50,382    n/r           1,231    n/a   593    enc_top_cts_3.rst
top 21    enc_top        clock tree            17,714   26,126   4,635   62.0  -133.6    -35,965    n/r           1,227    n/a   689    enc_top_cts_3.rst
top 22    enc_top        clock tree            17,714   26,574   4,525   61.9  -172.0    -41,498    n/r           2,155    n/a   569    enc_top_cts_4.rst
top 23    enc_top        clock tree: trial     17,714   26,961   4,646   62.0  -113.3    -38,686    n/r           2,159    n/a   588    enc_top_cts_4.rst
top 24    enc_top        clock tree            17,714   25,966   4,423   61.8  -289.5    -147,821   n/r           776      n/a   636    enc_top_cts_4.rst
top 25    enc_top        clock tree            17,714   25,665   4,532   61.9  -286.6    -144,862   n/r           651      n/a   590    enc_top_cts_4.rst
top 26    enc_top        global route: stopped 17,714   26,026   4,531   61.9  -138.7    -32,607    n/r           242      n/a   4,980  enc_top_cts_4.rst
top 27    enc_top        global route: stopped 17,714   26,022   4,531   61.9  -99.6     -28,162    n/r           270      n/a   4,900  enc_top_cts_4.rst
top 28    enc_top        global route: stopped 17,714   26,086   4,542   61.9  -100.9    -28,395    n/r           231      n/a   4,900  enc_top_cts_4.rst
top 29    enc_top        clock tree: trial     17,714   26,203   4,584   62.0  -66.3     -11,251    n/r           829      n/a   n/r    enc_top_cts_4.rst
top 30    enc_top        global route: stopped 17,714   26,204   4,544   61.9  -98.1     -27,712    n/r           243      n/a   4,440  enc_top_cts_5.rst
top 31    enc_top        global route: stopped 17,714   26,271   4,550   61.9  -98.3     -28,373    n/r           204      n/a   4,469  enc_top_cts_5.rst
top 32    enc_top        global route: stopped 17,714   26,241   4,551   61.9  -104.3    -36,379    n/r           144      n/a   4,391  enc_top_cts_5.rst
top 33    enc_top        global route: stopped 17,714   26,371   4,584   62.0  -104.2    -31,871    n/r           122      n/a   4,355  enc_top_cts_5.rst
top 34    enc_top        global route: trial   17,714   26,185   4,534   61.9  -98.3     -28,353    n/r           177      n/a   4,342  enc_top_cts_5.rst
top 35    enc_top        global route: trial   17,714   26,341   4,561   62.0  -112.7    -44,125    n/r           134      n/a   4,276  enc_top_cts_5.rst
top 36    enc_top        global route: trial   17,714   26,408   4,577   62.0  -118.1    -43,073    n/r           198      n/a   4,199  enc_top_cts_5.rst
top 37    enc_top        global route: trial   17,714   26,371   4,584   62.0  -104.2    -31,871    n/r           n/r      n/a   n/r    enc_top_cts_6.rst
top 38    enc_top        global route: trial   17,714   26,948   4,629   62.0  -85.5     -26,890    n/r           201      n/a   4,440  enc_top_cts_6.rst
top 40    enc_top        clock tree: trial     17,714   26,948   4,629   62.0  n/r       n/r        n/r           n/r      n/a   n/r    enc_top_cts_6.rst
top 41    enc_top        clock tree: trial     17,714   26,948   4,629   62.0  -63.8     -7,841     n/r           n/r      n/a   434    enc_top_cts_6.rst
top 42    enc_top        clock tree: trial     17,714   26,948   4,629   62.0  -67.2     -9,374     n/r           n/r      n/a   607    enc_top_cts_6.rst
top 43    enc_top        clock tree: trial     17,714   26,948   4,629   62.0  -73.9     -24,454    n/r           n/r      n/a   738    enc_top_cts_6.rst
top 44    enc_top        global route: stopped 17,714   26,373   4,584   62.0  -63.8     -8,525     n/r           150      n/a   4,433  enc_top_cts_6.rst
top 45    enc_top        global route: trial   17,714   26,373   4,584   62.0  -63.8     -8,525     n/r           169      n/a   4,323  enc_top_cts_6.rst
top 46    enc_top        clock tree            17,714   26,373   4,584   62.0  -63.8     -8,525     n/r           n/r      n/a   425    enc_top_cts_6.rst
top 50    enc_top        global route: trial   17,714   26,373   4,584   62.0  -63.8     -8,525     n/r           42       n/a   1,923  enc_top_groute_2.rst
top 51    enc_top        global route: trial   17,714   26,373   4,584   62.0  -63.8     -8,525     n/r           67       n/a   5,050  enc_top_groute_2.rst
top 52    enc_top        global route: trial   17,714   26,011   4,508   61.9  -79.1     -6,236     n/r           98       n/a   2,541  enc_top_groute_2.rst
top 53    enc_top        global route: stopped 17,714   26,176   4,521   61.9  -113.5    -8,510     n/r           3        n/a   2,134  enc_top_groute_2.rst
top 54    enc_top        global route: stopped 17,714   27,175   4,840   62.2  -68.7     -25,239    n/r           0        n/a   801    enc_top_groute_2.rst
top 55    enc_top        global route          17,714   27,154   4,835   62.2  -18.0     -258       +16.3 / +10.0 0        n/a   6,116  enc_top_groute_2.rst
top 55r   enc_top        route                 17,714   27,154   4,835   62.2  -65.1     -8,339     +3.2 / -34.4  0        8     7,750  enc_top_route_3.rst
top 55e   enc_top        ECO: not converged    17,714   30,611   n/a     n/a   -64.6     -5,141     n/r / -11.8   0        2,252 17,019 enc_top_route_3.rst
top 55f   enc_top        ECO, GDS, sign-off    17,714   30,269   4,929   62.3  -68.8     -6,633     met / met     0        6     5,835  enc_top_route_4.rst
top 55g   enc_top        ECO: stopped          17,714   n/r      n/a     n/a   -57.4     -3,826     +6.3 / +5.1   0        n/r   12,380 enc_top_route_5.rst
top 56    enc_top        global route          17,714   27,154   4,835   62.2  +9.3      0          +17.0 / +5.6  0        n/a   6,387  enc_top_route_6.rst
top 56r   enc_top        route                 17,714   27,154   4,835   62.2  -69.1     -2,145     +15.4 / -28.9 0        29    7,130  enc_top_route_6.rst
top 56e   enc_top        ECO: not converged    17,714   n/r      n/a     n/a   -50.1     -1,260     +14.1 / +5.1  0        1,397 n/r    enc_top_route_6.rst
top 56f   enc_top        ECO: 386 left         17,714   32,593   n/a     n/a   -51.0     n/r        n/r           0        386   3,208  enc_top_route_6.rst
top 56g   enc_top        ECO, GDS, sign-off    17,714   32,593   5,073   62.6  -51.0     -1,276     met / -1.1    0        6     3,035  enc_top_route_6.rst
top 56h   enc_top        post-ECO, sign-off    17,714   32,596   5,074   62.6  -51.2     -1,250     met / +1.0    0        4     1,955  enc_top_route_7.rst
========= ============== ===================== ======== ======== ======= ===== ========= ========== ============= ======== ===== ====== ==============================

The planned sizes are 21,000 cells for a slice and 18,000 for the termination partition. Time is
that of the placement stage alone. Synthesis took 112 to 130 s for the slice and 33 s for the
termination partition, and floorplan, power grid and scan about 20 s each.

``make ci-place`` builds the slice in a folder of its own (``build/ci``) from synthesis through
placement, then runs the floorplan check and the constraint checks in both modes. On the RTL of slice
3 it took 1,052 s, and on that of slice 4 688 s: synthesis 112 s, floorplan 18 s, power grid 16 s,
scan 16 s, placement 434 s (391 s of them in timing-driven global placement), floorplan check 48 s and
constraint checks 43 s. Its figures equal those of the slice run on the same RTL.

The enc_top rows are built by ``make enc_top-place`` and ``make enc_top-groute`` on the partition views
of ``make views``, which come from the placed partitions without their clock trees, and on the
typical-only view of fakeram7_64x256, so their figures are estimates. Their cells after synthesis are
the top's own, and for the rows that reached global route Overflow is the global route's total
overflow in gcell edges. Timing at global route is in ``enc_top_groute_1.rst``.

From slice 6 on, every level is stitched for scan after global placement. The rows of this pass give
the last stage reached. For a routed row, WNS and TNS are the sign-off command's at SS where it ran
(term 5 and 6) and otherwise the flow's on extracted wires, Overflow is the global route's, DRC is
the count of judged DRC markers, and Time is the detailed route's. Slices 6 to 8 were judged at global
route with a bounded route and stopped (``enc_slice_route_1.rst``). The top's rows 6 to 10 were placed
on the partitions' early views and timed with their clock trees on the partitions' routed views; their
figures rest on those views and on the typical-only SRAM views, and are estimates. The hold figures of
top 8 carry the slow corner's latency of ``axi_clk`` at the fast corner, and those of tops 9 and 10 are read
again with the SDC on the estimated wires (``enc_top_cts_1.rst``). Top 12r is top 12 routed to GDS: its WNS, TNS and hold
are the sign-off command's in func (met: no endpoint missed at SS), and Time is its detailed route's.
Terms 10 and 11 give the sign-off command's slack and the cell area of the final database; term 11
is term 10's detailed route through the ECO again, and its Time is that ECO's.
Tops 14 to 16 are built on the RTL with the serializer pin registers (commit 1cc88cf) and the clock
trunk; their WNS and TNS are the clock tree stage's, whose hold is left to the global route, so
their hold is not given. The Overflow of tops 15 and 16 is that of a bounded global route probe
(five congestion iterations). Top 16 was a trial and is not kept. Tops 17 to 21 place the gates of
``io_reg``'s word and their selects after global placement; their placed cells include the 1,683 to 1,693
buffers that the placement hook takes off their nets, which the clock tree stage deletes. Their WNS
and TNS are the clock tree stage's with the platform's clock wire estimate. The Overflow of tops 17
and 18 is that of their global route stages after 30 iterations, which stopped with it (GRT-0116),
and their Time that stage's; the Overflow of tops 20 and 21 is a bounded probe's and their Time the clock tree stage's. Top 19 was a
trial and is not kept.
Tops 50 to 54 are global route trials (``enc_top_groute_2.rst``); their WNS and TNS are the clock
tree stage's, their Overflow the global router's total after 30 iterations at most, and their Time
the global route's own. Top 55's row gives its whole global route stage with the repair by corner:
WNS and TNS at SS and hold at SS and FF from the stage's sessions of one corner, and the stage's
Time. Tops 50 and 51 route top 44's clock tree database again; tops 52, 53 and 55
are built by the committed stages from the floorplan, and top 54 is placed by the placement hook of
commit 95c653c on top 53's global placement. Top 54 was stopped in its hold repair once top 55, the
same flow from its own floorplan, had routed without overflow.
Top 55r is top 55's detailed route, and top 55e its ECO. Top 55r's WNS, TNS and hold are the flat
timing over the three levels in mode func on the route's extracted wires, before the ECO, and its
Time is the router's; top 55e's are the top's one-corner sessions on the ECO's database and SPEF,
its Placed cells the ECO's instances less the physical ones, its DRC the reroute's last count, and
its Time the stage's. Neither reached the final stage, so neither is a sign-off figure.
Top 55f is top 55's route taken through the ECO again with the flow of commit d576fda (the trunk's
delay buffers set again on the extracted wires, hold repair only), then the final stage, GDS and a
whole sign-off run: its WNS, TNS and hold are the sign-off command's in mode func (hold met at SS,
TT and FF), its Placed cells and Util the layout check's, its Area the sign-off command's, its DRC
the reroute's last count and its Time the ECO stage's.
Top 55g is top 55's route taken through the ECO with the wires step of ``flow/enc_top/wire_eco.tcl``
added after the clock step; it was stopped in its reroute. Its WNS and TNS are the slow corner's
session after the step and its hold the two repair sessions', all with the new repeaters' wires not
yet extracted, so none is a routed or sign-off figure; its Time runs from the stage's start to the
stop.
Top 56 is the top built again by the committed stages of commit 360e9da, with the framer and AXI
budgets counted from ``wclk_out`` and ``aclk_out`` at their pins and ``wclk_out`` on a trunk branch
90 ps ahead of the target; its partitions were built again from commit 81e567d. Its row gives the
global route stage as top 55's does (placed cells, area and utilization of the placement). Top 56r is its
detailed route; its WNS, TNS and hold are the flat timing over the three levels in mode func on the
route's extracted wires, before the ECO, as top 55r's.
Tops 56e to 56g are top 56r's route taken through the ECO. Top 56e (flow of commit 55f140e, with
the slew repair) was stopped in its reroute's 16th pass; its WNS, TNS and hold are the ECO's
sessions of one corner before the reroute, and its DRC the router's count at the stop. Top 56f
(commit 853ac0f, slew repair off) ended its 21 passes; its WNS is the ECO's two-corner session on the
new wires, its DRC the router's last count and its Time the router's. Top 56g (commit f21e05f, the
route's violated wires kept) went on to GDS and sign-off; its WNS, TNS, hold and DRC are the sign-off
command's (slack in func, routing), its cells and utilization those of its final stage, its area the
sign-off command's and its Time the ECO's router.
Top 56h is top 56g's ECO database taken through the post-route ECO of commit d169e97 to GDS and
sign-off; its WNS, TNS, hold and DRC are the sign-off command's (slack in func, routing), its cells
and utilization those of its final stage, its area the sign-off command's and its Time the post-route
ECO's router.
