Run 19: ananas_sar at a placement density of 0.35, global route stopped
=======================================================================

Run 19 repeats run 17 (rtl at 2311c75, the partition's tree-stage views of
run 18, ``make grt-ananas_sar VIEWS_FROM=cts TOP_THREADS=6``, commit 8575eae)
with the top placed at a target density of 0.35 in place of 0.62, to spread
the pool's crossbar that overflowed global route in run 17.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (0.62)
     - Run 19 (0.35)
   * - register trees, mean at SS against the partitions' mean
     - 626 to 638 ps against 623.6 ps
     - 632 to 641 ps against 632.0 ps
   * - pclk tree, mean at SS
     - 634.2 ps
     - 623.6 ps
   * - setup after the tree stage's repair
     - -13.5 ps, 2 endpoints
     - -48.0 ps, 7 endpoints (cfg_ip_tos and cfg_src_ip into u_channel_3)
   * - hold buffers of the tree stage
     - 1,799
     - 1,960
   * - gcells over capacity after five extra global-route rounds
     - 4,616
     - 3,042 (3,026 horizontal; 2,134 between x 250 and 300 um)

Cause
-----

The overflow fell by a third but stayed in the same place, the crossbar and
free list between the second SRAM pair (x 250 to 300 um), over the whole
band's height. Its nets are the pool's bank read data, read selects and
write data (5,107, 2,032 and 1,793 of the report's net entries). The SRAMs
block M1 to M4, so across a pair only M6 runs east to west, and the strips
above and below the pairs were 12 um high. The run was stopped in its
second round of extra iterations. The next build makes the band 140 um high
(28 um strips; die 663.8 x 360.9 um, 1.84:1) and keeps the density of 0.35.

The longer setup miss is the configuration path from the register block by
the west pins into the fourth partition (about 450 um), which the spread
made longer. The partitions' budget assumes a register at the band edge, so
the RTL now has a copy of the configuration registers above each partition.
