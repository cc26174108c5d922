=====================================
Adamant-FEC encoder: design review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the statement of work and the
plan, and a second time later from the same two documents. Each finding below was shown by a
failing case. The plan and this specification were corrected, and each row names the test or run
that covers the case. Test names are runs of the top-level testbench (``+test=NAME``).

The table below lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Tails are not 256 cycles apart. Chain c ends a frame 4c cycles into its round, so the gaps
       are 260 cycles fifteen times and 196 once in every 4,096 cycles. A single 256-read product
       at a time leaves chain 0 waiting 60 cycles behind chain 15, and chains 0 to 3 get late
       termination bits in every period.
     - high
     - Free-running SRAM read count while the engine is enabled, each product starting at the
       current count. With the 128-read product of DR-9 one product at a time fits the 196-cycle
       gap, so the second product slot of the first fix is not built.
     - ``workload``: t checked for all 16 chains over two full 4,096-cycle periods with a random
       matrix.
   * - DR-2
     - A misplaced ``fr_sof`` arrives while a product is in progress. With a queued engine the next
       tails wait behind it and every later t is late until the next reset.
     - medium
     - No queue. A resynchronization flushes the product in progress and the held result
       (``trm_flush``), and the top inserts t only when the result's chain matches the chain at
       position 63, else zeros and a TERM_ERR_COUNT event.
     - ``framer_errors``: resynchronization with a product in flight, then the next full frame of
       every chain checked.
   * - DR-3
     - ``pll_lock`` falls during traffic and a status read waits for the core reset to end, so the
       AXI master hangs. ``rst_n`` falls one cycle before a matrix write reaches the SRAM, and the
       write is answered OKAY but lost.
     - high
     - The register file completes every access itself. An access to a word_clk resource is
       answered with SLVERR and has no effect if the core reset is asserted on arrival or before
       the SRAM access is made. Core reset and lock state are readable in the AXI domain.
     - ``reset_sweep``: core reset and lock loss asserted in each cycle of a matrix write and a
       counter read, response and matrix contents checked.
   * - DR-4
     - The AXI divider has no workable reset. Without one it is X in a four-state simulation.
       Cleared by the core reset it stops ``aclk_out``. Cleared by the AXI reset the AXI
       synchronizer never samples that reset.
     - medium
     - The divider is cleared only by a joint reset, for one cycle at its start and while the PLL
       is not locked (see DR-11).
     - Four-state Icarus run, ``joint_reset`` and ``core_reset`` with ``aclk_out`` checked.
   * - DR-5
     - Registers behind clock gates whose enable is a write decode miss their synchronous reset,
       so LANE_EN, PRBS_EN and TERM_EN stay X after power-up when no write is made.
     - medium
     - The synchronized reset is ORed into the enable of every clock gate that clocks a register
       with a reset value.
     - Four-state Icarus run with no control output unknown after reset, and ``axi_reset``
       reading every register's reset value.
   * - DR-6
     - A 440 x 220 um top cannot hold the slice stack. Above the macro it needs 236 um of height,
       beside it 469 um of width, and the west column is left 16 um wide for 514 framer pins.
     - high
     - Outline about 480 x 240 um, slices about 220 x 25 um east of the input and output column,
       framer pins above the column and the macro.
     - Top floorplan and global placement run, and the floorplan check in CI.
   * - DR-7
     - The bus can cross the slice stack only on M7, since the partitions own M1 to M6.
       Circulant-ordered pins make the per-slice rotation jog up to 508 nets through a 12 um
       channel.
     - medium
     - Bus pins ordered by bit with the four circulants of each lag word adjacent, so a rotation
       moves a net by at most three pin pitches. Bus on M7 over the stack, top M7 straps there
       capped at 20% of the tracks.
     - Top global route with no overflow and its congestion map, and IR with the capped straps.
   * - DR-8
     - The AXI branch adds the divider register and gate after a 300 ps trunk, so AXI registers
       near 615 ps break the 595 ps insertion and 100 ps skew limits, and word_clk to axi_clk paths
       need about 110 ps of hold delay.
     - medium
     - The divider register drives the enable of a clock gate on the root clock, so the AXI branch
       carries only the gate's delay and is built to land on the word_clk mean.
     - The project's clock check over both clocks and both levels on the routed top 56h
       (``runs/clock_tree_enc_top.rst``, ``runs/enc_top_route_7.rst``): 512.5 to 588.4 ps, skew
       76.0 ps at SS, ``axi_clk`` at 512.5 to 551.6 ps; 310.7 to 395.4 ps, skew 84.7 ps at FF. The
       sign-off command's clocks check passes on top 56h (clock slew 45.5 ps at TT, port skew within
       its limits), and its slack check meets hold in func at every corner; the flat timing over
       the three levels misses hold by 1.0 ps at FF on paths from the top into ``enc_term``.
   * - DR-9
     - Two frames that differ only in position 59 or 60 get the same tail syndrome when it is
       taken from position 58, yet the bits of those positions reach the sums of positions 61 to
       63 through lags 1 to 3, so one of the frames is wrongly terminated. A model written from the
       same rule passes every test.
     - high
     - The tail syndrome is taken from position 60. M is quasi-cyclic, so each read column also
       gives the column 64 places on, rotated, and a product takes 128 reads, which fits in the
       187 cycles from position 60's sums to word 3 of position 63.
     - ``workload`` (every chain's t against the model's M s with s from position 60) and the
       position 60 rule in the reference model.
   * - DR-10
     - The framer has no clock aligned with ``io_reg``. It can share only ``ser_refclk``, whose
       phase at ``io_reg`` depends on the PLL and the tree, and with framer data allowed to change
       at the source edge all 514 inputs need about 500 ps of hold delay.
     - high
     - Output ``wclk_out`` is a generated clock on its port, on a branch of the tree of its own.
       The framer inputs are timed against it at the pin, 0 to 425 ps.
     - Top SDC (``signoff run --early``) and placed top timing, hold of the ``fr_`` inputs after
       the clock tree.
   * - DR-11
     - At power-up both resets are low and the divider is held cleared, so ``aclk_out`` has no
       edges while ``aresetn`` is low. The AXI registers and a master clocked by ``aclk_out`` are
       never reset and can start with a response valid.
     - high
     - The divider is cleared only for one cycle at the start of a joint reset and while the PLL
       is not locked, then runs. The minimum ``aresetn`` length counts ``aclk_out`` edges.
     - ``joint_reset`` (``aclk_out`` edges and reset values while ``aresetn`` is low) and the
       four-state run.
   * - DR-12
     - In the 234 x 27 um slice strip the horizontal layers are 1.3 to 2 times short of tracks at
       global route. Each product bit is one of four rotations of its circulant, and with the bus
       pins in bit order every product bit and every sum tree crosses much of the strip. A strip of
       5:1 still overflowed, and a shorter slice would leave the top too few M7 tracks for the
       window bus over the stack.
     - high
     - Each of eight regions of the strip (16 bit indices) sums the selected product bits whose
       source bit enters there, in a module of its own, and only the eight shares of each sum bit
       cross the strip. The strip and its pin order stay as planned.
     - Slice global route without overflow, the bench on the new RTL, and the slice's detailed
       route.
