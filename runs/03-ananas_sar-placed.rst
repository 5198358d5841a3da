Run 03: ananas_sar placed with the run 02 partition
====================================================

Run 03 takes the top of commit ff95b09 through synthesis (the partition as a
Liberty black box), floorplan, global placement, scan stitching, repair and
detailed placement, with the slow, typical and fast abstracts of the run 02
partition (``make abstract-sar_channel timing-ananas_sar picture-ananas_sar``,
``BUILD=build/run2``, eight threads). Timing is at SS for setup and FF for
hold, with ideal clocks and placement parasitics. The partitions are timed by
their abstracts, so paths inside them are not in these figures, and the pool
figures rest on the SRAM's typical-only view (estimates).

A first attempt on the run 01 partition stalled in routability-driven global
placement with the overflow between 0.53 and 0.57, since the top's own cells
fill 3% of the core. The top now places on wire length and timing alone
(GPL_ROUTABILITY_DRIVEN 0) and converged at an overflow of 0.099. That attempt
also showed scan_out failing setup by up to 1,330 ps in func mode and the
run 01 abstract's 567 ps setup on ``clk_phase``; the first was answered by
dropping the scan ports' setup check in func mode, the second by the run 02
partition.

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core         -4.9         -6.6        2
   slow   max   clk_div2        274.6          0.0        0
   slow   max   clk_div4        177.4          0.0        0
   slow   max   pclk            559.5          0.0        0
   fast   min   clk_core          6.4          0.0        0

   -4.9  u_regs/cfg_src_ip[26] -> u_channel_3/cfg_src_ip[26]
   -1.7  u_regs/cfg_src_ip[18] -> u_channel_3/cfg_src_ip[18]
    1.3  rst_core_stage2_n     -> u_channel_3/rst_core_n

Synthesis gave 27,124 cells for the top's own logic. The die is
777.8 x 388.9 um (2:1) and placed utilization 50.3%. The floorplan check
(``make check-floorplan-ananas_sar``) met every target: pins by edge, four SRAM
pairs facing (MY and R0, 24 um apart), channels of 10.0 um between the
partitions, no cell within 2 um of a macro, 4,179 top flip-flops stitched.

The two misses are static configuration registers at the west end driving
the far partition over about 700 um. They are wire-dominated and are left to
timing repair after the clock tree. The register bank itself was placed above
partition 1 rather than at the west end, because nothing holds it there yet;
a region for it belongs to the next floorplan change.

Not checked: clock trees, routing, shift-mode hold, flat timing across the
partitions.
