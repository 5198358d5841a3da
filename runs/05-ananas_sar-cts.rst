Run 05: ananas_sar clock trees
==============================

Run 05 builds the top's clock trees on the placement of run 03, against the
partition's views written from its clock-tree database of run 04
(``make BUILD=build/run2 VIEWS_FROM=cts cts-ananas_sar``, eight threads). The
script ``flow/ananas_sar/clock_prepare.tcl`` moves the divider and its muxes
to the clk_core pin on an early tap and builds trees only on the root, pclk
and divided nets; ``clock_finish.tcl`` copies the core trunk onto the divided
clocks, gives each SRAM a clock buffer of its own and balances the register
tree to the partitions' flops. Seven tries were made; none reached a routed top.

.. list-table::
   :header-rows: 1

   * - Try
     - What was seen
     - Cause and fix
   * - 1
     - ``CTS-0041 Net "clk_div2" has 1 sinks. Skipping``, and the mux gate
       drove the partitions' clk_div2 pins over 700 ps of wire
     - the tree builder skips a net whose sinks are only macros; the divided
       trunks are now copies of the core trunk, buffer for buffer
   * - 2
     - hold at ``u_channel_0/mac_rx_data`` -969 ps at FF
     - the copied trunk began behind the weak mux gate, and the top's
       mac_* and qp_* budgets counted from the ideal clock, since every
       register behind them is inside a partition; the copy now includes the
       root buffer, and those budgets count from the partition's clock pin
   * - 3
     - ``RSZ-0060 Max buffer count reached`` after 11,843 hold buffers on
       link_rx and the SRAM write data
     - top registers at 650 ps and partition flops at 929 ps; the tree
       builder does not balance a macro's own insertion, so a delay chain now
       balances the register tree to the partitions' flops
   * - 4
     - the register tree 595 ps, the partitions' flops 908 ps, and clk_core
       reached the root buffer 276 ps after the pin
     - the tree builder had moved the root buffer to the middle of its sinks
       and rebuffered the wire behind it; the root, the tap and the divider
       are now firm on the site grid
   * - 5
     - the delay chain delayed the partitions as well (1,934 ps against
       2,338 ps after six rounds)
     - the chain sat on a buffer that both trees share; it now sits on the
       first buffer of a flip-flop's path that no partition shares
   * - 6
     - tree built, repaired and legal; global routing of this database
       stopped at ``DRT-0073 No access point for u_channel_0/clk_core``
     - the partitions and SRAMs stood off the routing tracks; their origins
       are now on a 0.432 um grid in x and 0.144 um in y, and the top was
       placed again
   * - 7
     - the same tree figures; global routing stopped at the same DRT-0073
     - the pin (M5, 100.164 to 100.212 um by 191.644 to 192.028 um at the
       top) is on the top's M5 track grid. Pin access still failed after
       each of three changes made to a copy of this database in scratch
       sessions: the partition's routing obstructions trimmed by 0.6 um
       along its north and south edges, all of them removed, and the
       non-default rules taken off the 15 clock nets that had one. With
       the twelve partition clock pins disconnected, pin access of every
       other partition pin (4,675 pins) completed, so only the clock pins
       are refused; the cause is not found yet

Figures of try 7, at SS with placement parasitics:

.. code-block:: text

   [INFO FLW-0926] register tree delayed by 12 buffers
   final |  13 |  93 |  30 |  0 |  0 | +0.0% | -382.418 | ... | u_clock_div.div4_state$_SDFFE_PP1N_/D
   [INFO RSZ-0046] Found 2734 endpoints with hold violations.
   final |   2 | 8099 |  0 | +0.4% | -71.354 | -255.734 | u_channel_0/link_rx_valid

The partitions' clock pins are reached 541 ps after the pin, so their flops
sit at 860 ps, against the insertion target of 595 ps. The trunk runs from
the west pin to the middle of the partition row (about 390 um) before the
tree branches, on BUFx12 every 60 um. The divider's next-state path, which is
launched on the balanced tree and captured on the early tap one period later,
misses setup by 322 ps because of that insertion. Hold misses remain on the
link inputs of partition 0 (-78 ps), since the tree was balanced at SS only
and the delay chain and the partitions' trees do not scale alike to FF.

Next: a trunk of its own from the west pin along the band, with larger
buffers, built before the tree builder runs, so that the partitions' pins are
reached in about 250 ps as planned, and the cause of DRT-0073 found before
the top is routed.
