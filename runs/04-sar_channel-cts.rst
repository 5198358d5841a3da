Run 04: sar_channel clock trees
===============================

Run 04 builds the partition's clock trees on the placement of run 02 (RTL
fffcf4e) with the flow of commit 23548f3 (``make BUILD=build/run2
cts-sar_channel``, eight threads). The trees use BUFx12 on clock wires
estimated on M5. Timing is repaired after the SDC is read again with
``::clock_tree_built`` set, so that port budgets count from the built tree.
The placement is run 02's. It was not redone for the divided clocks' source
latency that the SDC gained here (see below), which placement would also have
seen.

Three tries decided the settings.

Hold margin
-----------

The first try repaired hold to 20 ps over the SDC's 8 ps of uncertainty and
found 21,898 endpoints to repair, most of them scan inputs, which the flow
now times because the scan enable is left free after the tree. After 150
iterations it had placed 310 buffers, so it was stopped.

.. code-block:: text

   [INFO RSZ-0046] Found 21898 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% | -90.571 | -43866.844 | u_gearbox_down/pend_data[0]$_DFFE_PP_/D

Divided clocks at the pins
--------------------------

The -90 ps above is on the gearbox from clk_div2 to clk_core. The tree
builder balances each clock alone, and at SS the core tree came out about
150 ps longer than the divided ones (core sinks 300 to 375 ps, divided 150
to 200 ps). The plan builds the partition's divided trees shorter by the
top's divider and mux, 105 ps, so that the mean arrivals meet. The
partition's SDC now gives clk_div2 and clk_div4 that 105 ps as source
latency, and the views are written without it, because the top times its
divider itself. The early sign-off run accepts the constraint.

With the latency and a hold margin of 8 ps, 7,166 endpoints were repaired
with 9,204 buffers (+3.6% area).

Scan enable
-----------

Placement held ``scan_en`` at 0, so it was never buffered, and global routing
met it as one net of 23,752 pins. The tree step now runs repair_design once
the enable is free. The run below is the second clock-tree run, with that
change.

Result
------

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core         -0.2         -0.2        1
   slow   max   clk_div2        198.0          0.0        0
   slow   max   clk_div4         82.0          0.0        0
   fast   min   clk_core          5.3          0.0        0

   corner clock         sinks   min_ps  mean_ps   max_ps
   slow   clk_core      22596    287.0    318.8    343.5
   slow   clk_div2        800    258.8    281.5    289.7
   slow   clk_div4        281    269.8    273.3    276.4
   fast   clk_core      22596    161.9    186.2    199.3
   fast   clk_div2        800    192.7    207.3    213.0
   fast   clk_div4        281    198.6    202.3    205.3

Arrivals include the 105 ps of source latency on the divided clocks, at both
corners. At SS the core mean is 37 ps behind the divided means, against the
plan's 40 ps, and the spread within each clock is at most 57 ps. At FF the
same 105 ps overstates the top's divider, so the FF window is judged only by
flat timing at the top. The worst setup path is the reset input to a clock
gate's enable, 0.2 ps short. Utilization is 60% (19,270 um2).

The first global route of this tree ended with 20 gcells over capacity at the
north pin edge (M3 and M5, GRT-0116) while the layers were 1.5% to 46% used,
so the routing reserve above M2 was lowered from 25% to 15% for run 05.

Not checked here: shift-mode timing, which the sign-off runs cover.
