============================================
Adamant-FEC encoder: interface specification
============================================

1. Overview
===========

The encoder ``enc_top`` is the transmit spatially coupled LDPC encoder of one four-lane group.
It takes 512-bit information words from the framer, appends four 128-bit parity circulants to every
coupling position and hands 640-bit words to the serializer macro ``serdes_tx``, which is
instantiated inside ``enc_top``. Software reaches the block over a 32-bit AXI4-Lite port.
This document gives every port and register, the cycle-level behaviour seen at them, and the
outcome wherever two requests meet on one address or resource. The code, the schedule and the
pipeline are given in the specification (Adamant-FEC encoder specification).

All times below are in cycles of ``word_clk`` (0.941 ns) unless stated otherwise. A signal is
sampled on the rising edge that ends a cycle. "Cycle t" of a port means the cycle in which the
value is present at the pin. For the asynchronous inputs ``rst_n``, ``aresetn`` and ``pll_lock``,
it is the cycle at whose end their synchronizer first samples the new value.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports of ``enc_top``.

============= ===== ====== ====================================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================================
ser_refclk    in    1      Reference clock of the serializer PLL, 1.0625 GHz
rst_n         in    1      Core reset, active low, asynchronous at the pin
aresetn       in    1      AXI reset, active low, asynchronous at the pin
aclk_out      out   1      AXI clock for the master, ``word_clk`` divided by 2 (531.25 MHz)
wclk_out      out   1      Word clock for the framer
scan_clk      in    1      Scan shift clock, 100 MHz, used only while ``test_mode`` = 1
test_mode     in    1      Selects ``scan_clk`` at the clock root and bypasses the AXI divider
scan_en       in    1      Scan shift enable, also the test enable of every clock gate
scan_in       in    8      Scan chain inputs
scan_out      out   8      Scan chain outputs
============= ===== ====== ====================================================================

2.2 Framer
----------

The framer drives one 512-bit word per cycle on the schedule of section 3 of the specification.
Its inputs are timed against ``wclk_out`` at its pin: they must be stable from 425 ps after an edge
of ``wclk_out`` until the next edge. After a core reset the framer inputs are ignored in the cycle in
which the later of ``rst_n`` and ``pll_lock`` rises and in the two cycles after it, and ``fr_sof`` is
taken from the third cycle after the rise.

============= ===== ====== ====================================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================================
fr_data       in    512    Information word
fr_valid      in    1      ``fr_data`` holds a word for the current slot
fr_sof        in    1      Marks cycle 0 of the schedule (round 0, chain 0, word 0)
============= ===== ====== ====================================================================

2.3 AXI4-Lite
-------------

The AXI port is a 32-bit AXI4-Lite slave clocked by ``aclk_out``. Inputs and outputs are timed
against ``aclk_out`` at the pin with 941 ps of budget outside the block on each side. There is no
``prot`` signal, and ``wstrb`` must be all ones (a write with any other strobe is answered with
SLVERR and has no effect).

============= ===== ====== ====================================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================================
axi_awvalid   in    1      Write address valid
axi_awready   out   1      Write address ready
axi_awaddr    in    12     Write byte address (bits 1:0 ignored)
axi_wvalid    in    1      Write data valid
axi_wready    out   1      Write data ready
axi_wdata     in    32     Write data
axi_wstrb     in    4      Write strobes
axi_bvalid    out   1      Write response valid
axi_bready    in    1      Write response ready
axi_bresp     out   2      Write response (00 OKAY, 10 SLVERR)
axi_arvalid   in    1      Read address valid
axi_arready   out   1      Read address ready
axi_araddr    in    12     Read byte address (bits 1:0 ignored)
axi_rvalid    out   1      Read data valid
axi_rready    in    1      Read data ready
axi_rdata     out   32     Read data
axi_rresp     out   2      Read response (00 OKAY, 10 SLVERR)
axi_irq       out   1      Interrupt, active high level
============= ===== ====== ====================================================================

3. Partition ports
==================

3.1 enc_slice
-------------

Each of the four slices forms one parity circulant. Slice j is instance ``u_slice<j>``.
The bus inputs arrive from the top's broadcast register and the outputs leave from slice
registers. Every output is registered inside the slice.

============= ===== ====== ====================================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================================
clk           in    1      ``word_clk`` in mode func, ``scan_clk`` in mode shift
rst_n         in    1      Synchronized core reset, active low, synchronous
scan_en       in    1      Scan shift enable
scan_in       in    4      Scan chain inputs
scan_out      out   4      Scan chain outputs
win_data      in    2048   Lag words 0 to 3 of the current word index (lag l in bits 512l+511:512l)
win_word      in    2      Word index k within the position
win_valid     in    1      ``win_data`` and ``win_word`` belong to a synchronized slot
par_data      out   128    Parity circulant of the last completed position
sum_data      out   128    Uncorrected sum of the same position
par_valid     out   1      One-cycle pulse: ``par_data`` and ``sum_data`` were loaded
============= ===== ====== ====================================================================

Within each 512-bit lag word, circulant i occupies bits 128i+127:128i. The top wires the bus so
that slice j receives circulant (i + j) mod 4 of the top's lag word at circulant position i.

If the slice sees ``win_valid`` = 1 and ``win_word`` = 3 in cycle T, it asserts ``par_valid`` in
cycle T + 4. ``par_data`` and ``sum_data`` change only in the cycle of a ``par_valid`` pulse and hold
their value until the next one. A word with ``win_word`` = 0 starts a new accumulation, so a position
that was cut short by a resynchronization is discarded. ``par_valid`` is low in every cycle for which
the slice did not see ``win_valid`` = 1 with ``win_word`` = 3 four cycles earlier. The slice registers
``rst_n`` and acts on it one cycle after the pin. A word 3 in cycle T gives no ``par_valid`` pulse if
``rst_n`` is low in any of cycles T - 1 to T + 2, so ``par_valid`` is low in every cycle that
follows a cycle with ``rst_n`` low by two to five cycles. A word in cycle T is discarded if ``rst_n``
is low in cycle T - 1 or T. A reset clears the accumulation, and the first word after it starts a
new accumulation whatever its ``win_word``.

3.2 enc_term
------------

The termination partition solves the termination bits of each frame and holds the matrix ``M``.

============= ===== ====== ====================================================================
Port          Dir   Width  Description
============= ===== ====== ====================================================================
clk           in    1      ``word_clk`` in mode func, ``scan_clk`` in mode shift
rst_n         in    1      Synchronized core reset, active low, synchronous
scan_en       in    1      Scan shift enable
scan_in       in    4      Scan chain inputs
scan_out      out   4      Scan chain outputs
tail_data     in    512    Tail syndrome s (slice q's sum in bits 128q+127:128q)
tail_valid    in    1      One-cycle pulse: start a product on ``tail_data``
tail_chain    in    4      Chain of the tail syndrome
trm_en        in    1      Engine enable (register CTRL.TERM_EN)
trm_flush     in    1      One-cycle pulse: abandon the product in progress and the result
trm_data      out   384    Termination bits t = M s
trm_chain     out   4      Chain of ``trm_data``
trm_valid     out   1      Level: ``trm_data`` holds a finished product for ``trm_chain``
mat_req       in    1      One-cycle pulse: matrix access request
mat_we        in    1      1 for a write, 0 for a read (with ``mat_req``)
mat_sel       in    3      Matrix SRAM number 0 to 5 (with ``mat_req``)
mat_addr      in    8      SRAM address (with ``mat_req``)
mat_wdata     in    128    Write data (with ``mat_req``)
mat_ack       out   1      One-cycle pulse: the access has completed
mat_err       out   1      With ``mat_ack``: the access was refused and had no effect
mat_rdata     out   128    With ``mat_ack`` of a read: the data read
============= ===== ====== ====================================================================

The product rules are given in section 4 of the specification. The partition accepts a product
and a matrix access only while ``rst_n`` is high. ``trm_valid`` rises 131 cycles after the
``tail_valid`` that started the product. When ``trm_flush`` and ``tail_valid`` are high in the same
cycle, the flush wins and the tail syndrome is dropped.

``trm_flush``, or ``trm_en`` low, in cycle F takes ``trm_valid`` low from cycle F + 2. A product that
finishes in cycle F + 1 is shown in that cycle only. A ``tail_valid`` in cycle T takes ``trm_valid``
low from cycle T + 2. A ``tail_valid`` while a product is in progress abandons it and starts a
product on the new syndrome.

The matrix interface behaves as follows.

- A request is taken in cycle R, the cycle in which ``mat_req`` is high, only if ``rst_n`` is high
  in cycle R. A request made while ``rst_n`` is low is ignored.
- A taken request with ``mat_sel`` > 5, or made while ``trm_en`` = 1, is refused: ``mat_ack`` and
  ``mat_err`` are asserted together in cycle R + 2 and the SRAMs are not accessed.
- Otherwise the SRAM access is made at the end of cycle R + 1 if and only if ``rst_n`` is high in
  cycle R + 1. A write is then acknowledged with ``mat_ack`` in cycle R + 2. A read returns
  ``mat_rdata`` with ``mat_ack`` in cycle R + 3 if ``rst_n`` is also high in cycle R + 2.
- When ``rst_n`` is low in a cycle before the acknowledgement is due, no ``mat_ack`` is given.
  A write that was not acknowledged was not made.
- A new ``mat_req`` is made only after the ``mat_ack`` of the previous one, or after a core reset.

The SRAMs keep their contents through a core reset.

3.3 serdes_tx
-------------

The serializer macro is placed in the southwest corner of ``enc_top`` with every signal pin on its
east edge. Inputs have 60 ps setup and 20 ps hold against the rising edge of ``word_clk`` at the
macro pin. Outputs are launched from that edge. Each input pin is driven by a register of the top
with no gate between, and ``pll_lock`` enters only the first stage of its synchronizer.

============= ===== ====== ====================================================================
Pin           Dir   Width  Description
============= ===== ====== ====================================================================
ref_clk       in    1      Reference clock (top port ``ser_refclk``)
word_clk      out   1      Word clock generated by the PLL, in phase with ``ref_clk``
tx_data       in    640    Output word (information word in bits 511:0, parity in 639:512)
tx_valid      in    1      ``tx_data`` holds a word of the coded stream
tx_sof        in    1      ``tx_data`` holds word 0 of round 0, chain 0
lane_en       in    4      Lane enables (register CTRL.LANE_EN, one ``word_clk`` cycle later)
prbs_en       in    1      Test pattern enable (register CTRL.PRBS_EN, one ``word_clk`` cycle later)
pll_lock      out   1      PLL locked
tx_ready      out   1      High while the PLL is locked and a lane is enabled
tx_fault      out   1      Serializer fault
VDDP          inout 1      0.7 V serializer supply, on its own bumps
VSS           inout 1      Ground
============= ===== ====== ====================================================================

4. Output stream
================

The serializer captures ``tx_data`` from ``io_reg`` and ``tx_valid`` and ``tx_sof`` from their own
registers on every ``word_clk`` edge. The word that the framer presents in input cycle t is on the
macro pins in cycle t + 1, together with one parity circulant of the position three slots earlier,
as the specification's output format states. ``tx_valid`` is low from reset until the cycle that carries
the first ``fr_sof`` word, and high in every cycle after it until the next core reset.
``tx_sof`` is high exactly in the cycles that carry word 0 of round 0, chain 0.

5. Register file
================

5.1 Register map
----------------

The register file answers every access on its own, in the ``aclk_out`` domain. The table below
gives the map.

====== =============== ====== ========== ============ ==========================================
Offset Name            Access Reset      Domain       Fields
====== =============== ====== ========== ============ ==========================================
0x000  ID              RO     0x41450100 AXI          Block identifier and version
0x004  CTRL            RW     0x00000000 AXI          [0] TERM_EN, [7:4] LANE_EN, [8] PRBS_EN
0x008  STATUS          RO     see below  AXI          [0] CORE_RST, [1] PLL_LOCK, [2] TX_READY,
                                                      [3] TX_FAULT, [4] SYNCED
0x00C  IRQ_STATUS      W1C    0x00000000 AXI          [0] OVERRUN, [1] UNDERRUN, [2] SOF_ERR,
                                                      [3] TERM_ERR, [4] TX_FAULT, [5] LOCK_LOST
0x010  IRQ_ENABLE      RW     0x00000000 AXI          Same bits as IRQ_STATUS
0x020  OVERRUN_COUNT   RO     0          word_clk     [15:0] words dropped in terminated slots
0x024  UNDERRUN_COUNT  RO     0          word_clk     [15:0] information slots without a word
0x028  SOF_ERR_COUNT   RO     0          word_clk     [15:0] ``fr_sof`` out of place
0x02C  TERM_ERR_COUNT  RO     0          word_clk     [15:0] position 63 without a matching result
0x040  MAT_ADDR        RW     0x00000000 AXI          [7:0] SRAM address, [10:8] SRAM number,
                                                      [16] AUTO_INC
0x044  MAT_CMD         WO     n/a        word_clk     [0] write, [1] read (write one bit)
0x050  MAT_DATA0       RW     0x00000000 AXI          Bits 31:0 of the staged SRAM word
0x054  MAT_DATA1       RW     0x00000000 AXI          Bits 63:32
0x058  MAT_DATA2       RW     0x00000000 AXI          Bits 95:64
0x05C  MAT_DATA3       RW     0x00000000 AXI          Bits 127:96
====== =============== ====== ========== ============ ==========================================

Bits not listed read as zero and ignore writes. A write to a read-only register is answered with
OKAY and has no effect. An address not listed reads as zero and answers OKAY to a write with all
strobes set, which has no effect.

STATUS.CORE_RST shows the core reset (``rst_n`` or ``pll_lock`` low, through their synchronizers),
which follows ``pll_lock`` one cycle after STATUS.PLL_LOCK does. STATUS.PLL_LOCK, TX_READY and
TX_FAULT follow the macro pins. STATUS.SYNCED is 1 once the schedule has followed an ``fr_sof``
since the last core reset.

The counters saturate at 0xFFFF and are cleared by the core reset. Each counter event sets its
IRQ_STATUS bit. IRQ_STATUS.TX_FAULT is set while ``tx_fault`` is high and IRQ_STATUS.LOCK_LOST when
``pll_lock`` falls. ``axi_irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. An event that
occurs while the AXI reset is asserted is not recorded. An event that sets a bit at the edge at which
a write clears it leaves the bit set.

A write of MAT_CMD with bit 0 set writes MAT_DATA0 to MAT_DATA3 into SRAM MAT_ADDR[10:8] at address
MAT_ADDR[7:0]. A write with bit 1 set reads that SRAM word into MAT_DATA0 to MAT_DATA3. A write with
both bits or neither bit set is answered with SLVERR and has no effect. Bits 31:2 are ignored.
When AUTO_INC is set, an access that is answered OKAY increments MAT_ADDR[7:0] (modulo 256, the
SRAM number unchanged). MAT_CMD reads as zero.

5.2 Storage of the matrix
-------------------------

SRAM m (m = 0 to 5) holds block row r = m mod 3 of columns of group g = m div 3. Address a of
SRAM m holds bits 128r+127:128r of column 2a + g of M. MAT_DATA0 bit 0 is bit 128r of the column.

5.3 Access outcomes
-------------------

Reads and writes are served one at a time. The slave is idle while no ready is asserted, no
response is waiting and no MAT_CMD is in progress. At an ``aclk_out`` edge at which the slave is
idle, a write with ``axi_awvalid`` and ``axi_wvalid`` both high is chosen before a waiting read, and
the chosen channel's ready is asserted in the next cycle. ``axi_awready`` and ``axi_wready`` are
asserted together, so a write is accepted in one cycle. The table below gives the outcome of each
access by the state of the block when it arrives and until it completes.

+-------------------------------------------+------------------+--------------------------------------------+
| Condition                                 | Response         | Effect                                     |
+===========================================+==================+============================================+
| AXI reset asserted                        | none             | No ready is asserted; nothing is accepted  |
+-------------------------------------------+------------------+--------------------------------------------+
| AXI-domain register                       | OKAY             | Made in the cycle of acceptance            |
+-------------------------------------------+------------------+--------------------------------------------+
| Counter read, core in reset on arrival    | SLVERR           | Read data zero                             |
+-------------------------------------------+------------------+--------------------------------------------+
| Counter read, core reset asserts before   | SLVERR           | Read data zero                             |
| completion                                |                  |                                            |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD, core in reset on arrival         | SLVERR           | No SRAM access                             |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD, CTRL.TERM_EN = 1                 | SLVERR           | No SRAM access                             |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD, SRAM number > 5                  | SLVERR           | No SRAM access                             |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD, core reset asserts before the    | SLVERR           | No SRAM access                             |
| SRAM access cycle                         |                  |                                            |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD write, core reset asserts after   | OKAY             | SRAM written                               |
| the SRAM access cycle                     |                  |                                            |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD read, core reset asserts after    | SLVERR           | MAT_DATA unchanged                         |
| the SRAM access cycle, before the data    |                  |                                            |
| returns                                   |                  |                                            |
+-------------------------------------------+------------------+--------------------------------------------+
| MAT_CMD, otherwise                        | OKAY             | SRAM written, or MAT_DATA loaded           |
+-------------------------------------------+------------------+--------------------------------------------+

Every accepted access is answered, whatever the core does, so an AXI master never waits for the
core. A response is held until the master takes it (``axi_bready`` or ``axi_rready``). The core reset
never clears an AXI-domain register. The AXI reset clears every AXI-domain register, drops a
response that was not yet taken, and leaves the core running. An AXI reset during an accepted
MAT_CMD write leaves the SRAM word either old or new.

A MAT_CMD made while CTRL.TERM_EN is 1, or with an SRAM number above 5, is passed to the
termination partition, which refuses it (``mat_err``) without touching the SRAMs, and is answered
with SLVERR. A write of CTRL that changes TERM_EN discards the product in progress and the held
result, because the engine clears its state while ``trm_en`` is 0.

6. Latencies
============

The table below gives the latencies that software and a testbench observe, in ``word_clk`` cycles
from the cycle of the cause to the first cycle in which the result is present. An AXI access counts
from the ``word_clk`` cycle that ends at the ``aclk_out`` edge that accepts it, and a read returns
the value that its register holds in that cycle.

===================================================== ================================ ======
Cause                                                 Result                           Cycles
===================================================== ================================ ======
Overrun, underrun or termination error, input cycle   Its counter                      3
Overrun, underrun or termination error, input cycle   Its IRQ_STATUS bit               4 to 5
``fr_sof`` out of place, input cycle                  SOF_ERR_COUNT                    2
``fr_sof`` out of place, input cycle                  IRQ_STATUS.SOF_ERR               3 to 4
``fr_sof`` that synchronizes, input cycle             STATUS.SYNCED                    1
``rst_n`` falling or rising                           STATUS.CORE_RST                  3
Word 3 of position 60, input cycle                    ``tail_valid`` at ``enc_term``   8
Write of IRQ_STATUS                                   Bits written as 1 cleared        1
Write of CTRL                                         ``trm_en`` at ``enc_term``       1
Write of CTRL                                         ``lane_en`` and ``prbs_en`` pins 2
Change of IRQ_STATUS or IRQ_ENABLE                    ``axi_irq``                      2
Access that starts no SRAM command                    Response valid                   1
MAT_CMD write command, or one refused by ``enc_term`` Response valid                   7
MAT_CMD read command                                  Response valid                   9
MAT_CMD command ended by a core reset                 Response valid                   3 to 7
===================================================== ================================ ======
