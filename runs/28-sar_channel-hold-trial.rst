Run 28: sar_channel with a hold margin between its clocks, stopped in global route
==================================================================================

Run 28 rebuilds the partition of rtl ``2311c75`` from its tree stage with a
hold uncertainty of 76 ps on every path between two of its three clocks
(8 ps elsewhere, as before), in ``build/`` on eight threads. It was stopped in
its global-route stage after 102 minutes in one incremental route, and the
SDC change was taken back (commit of this record); the partition stays the
signed-off run 23. Synthesis, floorplan and placement were touched, not
rebuilt, since the SDC enters them only through the clock period and setup
repair.

Why the margin
--------------

Flat timing of run 26 (top) with run 23 (partition) missed hold at SS by up to
38.3 ps on 274 clk_div2 endpoints, the gearbox crossings inside the
partitions (``make flat-timing``). A diagnostic sta session on the same
netlists and parasitics (not a committed check) showed the cause. With the
SDC's derates (0.95 early, 1.05 late), the top's core and divided trunks share
no path after the ``clk_core`` pin, so the crossing's launch takes the core
trunk's early arrival and its capture the divided trunk's late one. At the
late arrival the three clocks reach each partition's pins within 1.1 to
26.6 ps of each other in the top's own session at SS (u_channel_3's last trunk
buffers switch at 317.5, 319.2 and 320.1 ps); at the early one the core
trunk's last buffer for u_channel_3 switches at 272.5 ps. The
partition times its pins as ideal, so it cannot see this:

.. code-block:: text

   u_channel_3/u_roce_builder/u_gearbox/box_data[133] -> out_data[133], hold at SS
     launch  clk_core_trunk_u_channel_3_1/Y   272.5 (early)   flop CLK 492.3
     capture clk_div2_trunk_u_channel_3_1/Y   319.2 (late)    flop CLK 624.2
     flat slack -38.3 ps; the partition alone +28.6 ps; 66.9 ps apart

On run 23's netlist with its extracted parasitics, an uncertainty of 72 or 80
ps between the clocks puts 758 or 793 endpoints below the repair's 8 ps target
at FF (worst -54.8 and -62.8 ps, 24.6 and 30.7 ns of total shortfall) and 127
or 159 at SS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - tree
     - trees as in run 23 (divided trees 298.2 and 291.9 ps against the core
       tree's 300.2 ps, 76 gated branches padded, 6 chain runs in tree order);
       hold repair found 2,028 endpoints at -68.8 ps (-37.7 ns total), stayed
       at -38.8 ps on ``u_gearbox_down/pend_data[17]`` through 2,800
       iterations and kept 3 buffers (RSZ-0064); run 23's tree stage had
       inserted 2,129
     - 56 min
   * - global route
     - 0 overflow before repair; the hold repair found 1,193 endpoints at
       -36.7 ps (-3.1 ns) and inserted 1,138 buffers to +14.0 ps; the
       incremental route after it was still in maze routing
       (``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``) after 102
       minutes, where run 23's took 5 s for 30 buffers; stopped
     - stopped

What it decided
---------------

A margin of this size has to be repaired before global route, so that the
first route places its buffers: here the tree stage's repair gave up on the
one endpoint it could not fix under placement estimates and kept almost
nothing, and the incremental route could not fit 1,138 new buffers into the
routed partition in reasonable time. The flat hold miss stays in
``signoff/pending`` with this cause. A next attempt needs the tree stage to
keep its hold buffers (the endpoint that stops it is a gearbox ``pend_data``
bit whose setup the placement estimates leave no room for) or a margin
applied by clock pair at SS only, which one SDC cannot state.

The tree-stage database of the build folder was rebuilt from the SDC without
the margin after the stop.
