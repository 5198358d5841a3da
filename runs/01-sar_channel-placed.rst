Run 01: sar_channel placed at QP_COUNT 8
=========================================

The first flow run of the partition took the RTL of commit 0eb1d5a through
synthesis, floorplan, global placement, scan stitching, repair and detailed
placement (``make timing-sar_channel``, four threads). It was timed at SS for
setup and at FF for hold, with scan flops, clock gates, 5% derates and the
specification's uncertainty, with ideal clocks and placement parasitics.

Size
----

Synthesis gave 121,109 cells and 16,411 um2 of cell area, of which 42% is
sequential. At QP_COUNT 16 the same RTL had given 102,742 cells in a unit
synthesis (ASAP7 RVT, typical library, without the flow's delay mapping), about
1,100 cells a context, so no accepted QP_COUNT comes near the planned 27,000
cells. QP_COUNT stays at 8, the value nearest the plan, and the planned size is
corrected in the specification. The floorplan at 56% gave a core of
179.8 x 179.8 um; placed utilization was 55.1%.

Timing
------

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core       -113.5     -16139.9      233
   slow   max   clk_div2        277.3          0.0        0
   slow   max   clk_div4        137.0          0.0        0
   fast   min   clk_core         -0.2         -0.4        2

   447.2 v clk_phase[0] (in)
   506.2 ^ u_roce_builder/u_gearbox/_2654_/Y (AOI21x1_ASAP7_75t_SL)
   707.5 ^ u_roce_builder/_19468_/Y (AND2x4_ASAP7_75t_R)
   856.2 ^ u_segmenter/place10230/Y (BUFx6f_ASAP7_75t_L)
   998.1 ^ u_segmenter/report_entry[0][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   884.7   data required time      -113.5 slack (VIOLATED)

Every failing endpoint started at the ``clk_phase`` input. The phase reached
the gearboxes' ready logic and from there the segmenter's report queue through
about 550 ps of logic after its 400 ps input budget. Register to register, the
worst path had +1.8 ps.

Fix
---

The divider now sends each partition the phase of the next cycle, and the
partition registers it at its pin (commit b011f23), so the pin feeds one
flip-flop. This changes the partition's ``clk_phase`` port and is entered in
the review table. Run 02 repeats the placement with the fix.

Not checked in this run: clock trees, routing, hold in shift mode.
