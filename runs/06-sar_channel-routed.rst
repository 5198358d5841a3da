Run 06: sar_channel global and detailed routing
===============================================

Run 06 routes the clock-tree database of run 04 (RTL fffcf4e) to M6 with the
flow of commit 7ce784d (``make BUILD=build/run2 abstract-sar_channel-final``,
eight threads), and writes the partition's final views.

Global routing
--------------

The first global route kept 20 to 23 gcells over capacity along the north pin
edge, where about 1,100 pins stand on M3 and M5, with every layer under half
used. Lowering the reserve above M2 in ``FASTROUTE_TCL`` changed nothing,
because the floorplan stores the platform's 25% and global routing reads it
from the database. Set again in ``PRE_GLOBAL_ROUTE_TCL`` at 15%, the route
had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              764045        350018           45.81%             0 /  0 /  0
   M3             1237550        525944           42.50%             0 /  0 /  0
   M4              972894        182396           18.75%             0 /  0 /  0
   M5              927552         57147            6.16%             0 /  0 /  0
   M6              590274          6213            1.05%             0 /  0 /  0

Pin access took 20 minutes of the 30-minute step. The flow's repair after the
route ended with setup +0.14 ps and 307 hold buffers (hold met to its 8 ps
margin). The project's own report of the same database
(``make timing-sar_channel REPORT_STAGE=5_1_grt``) reads the SDC again and
gives:

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core         35.8          0.0        0
   slow   max   clk_div2        303.3          0.0        0
   slow   max   clk_div4        166.8          0.0        0
   fast   min   clk_core        -25.4       -467.6       81
   fast   min   clk_div2        -52.4      -1692.5      246
   fast   min   clk_div4        -11.0       -477.9       92

   corner clock         sinks   min_ps  mean_ps   max_ps
   fast   clk_core      22596    105.6    122.6    137.2
   fast   clk_div2        800    155.0    174.3    179.3
   slow   clk_core      22596    190.0    215.8    245.3
   slow   clk_div2        800    204.4    226.0    232.2

With routed clock wires the core tree is 100 ps faster than the placement
estimate of run 04 (mean 216 ps against 319 ps at SS), while the divided trees
changed less, so the 105 ps of source latency on the divided clocks now puts
them 10 ps behind clk_core at SS and 52 ps behind at FF. The FF hold misses
are paths from clk_core into the divided domains. The top's divider and mux
take less than 105 ps at FF, so the partition's SDC overstates the FF gap; a
latency that follows the corner, or divided trees built to a measured target,
is the next fix. The two reports differ on hold because the flow repaired
against the SDC that it wrote at the tree step; this is not yet explained.

Detailed routing
----------------

The first pass of the detailed router took 56 minutes on eight threads and
35.6 GB, and left 38,456 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    297      0    169      0      2      0
   EOL                  0   1611      0    431      0    146      0      7      0      0
   Metal Spacing      355    814      0   2533      0    285      0     84      0      1
   Recheck             38   7830      0   4731      0    836      0     77      0      1
   Short                0   3289    157   1086     29    264     26     95      2      0
   eolKeepOut           0  11145      0   1361      0    724      0     30      0      0

   Total wire length on LAYER M2 = 170403 um.
   Total wire length on LAYER M3 = 316472 um.
   Total wire length on LAYER M4 = 133005 um.
   Total wire length on LAYER M5 = 31238 um.
   Total wire length on LAYER M6 = 3683 um.

M2 and M3 carry three quarters of the wire while M5 and M6 are nearly empty,
the same picture as the global route. The second pass was falling, with
20,456 violations at 60% of its regions after 36 minutes. The repair passes
were still running when this record was written, so the routed result, the GDS and the final
views are not recorded here. A larger reserve on M2 and M3 at global routing,
which would move wire to M4 to M6, is the first thing to try if the repair
passes do not converge.

Utilization is 61% (19,656 um2 at global route).
