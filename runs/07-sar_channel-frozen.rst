Run 07: sar_channel on the frozen RTL, to GDS
=============================================

Run 07 builds the partition from the frozen RTL (RTL of ``6a5cfb9``) through
every stage (``make abstract-sar_channel-final``, four threads to placement,
eight after). Against run 06 it changes three things: the clock pins have the
size of the other M5 pins, the divided clocks' source latency follows the
corner, and global routing keeps more of M2 and M3 in reserve.

Clock pins
----------

At the top, pin access had stopped on ``u_channel_0/clk_core`` (run 05). The
partition's clock pins were 0.048 by 0.384 um on M5, and every other M5 pin
0.024 by 0.084 um. A pin-access run on the top's clock-tree database of run
05 (``pin_access``, four threads) stopped with the same DRT-0073 on the old
abstract, and completed all 4,675 partition pins with only the three clock
pin shapes changed to 0.024 by 0.084 um. The clock pins now have that size.

Clock tree
----------

The partition is 180.3 um square (it was 181.9 um before the freeze). The
tree step inserted 11,253 hold buffers against 9,204 in run 04, with the
divided clocks' latency at 60 ps for hold and 105 ps for setup in the flow.
The project's report of the tree database (``make timing-sar_channel
REPORT_STAGE=4_cts``, placement parasitics):

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core          0.1          0.0        0
   slow   max   clk_div2        110.5          0.0        0
   fast   min   clk_core          6.5          0.0        0
   fast   min   clk_div2          7.5          0.0        0

   corner clock         sinks   min_ps  mean_ps   max_ps
   fast   clk_core      22229    164.3    185.6    203.3
   fast   clk_div2        800    160.9    164.0    169.9
   slow   clk_core      22229    290.6    318.1    351.0
   slow   clk_div2        800    220.4    225.0    235.5

Area is 19,433 um2 (61%).

Global routing
--------------

With 50% of M2 and 15% above it in reserve, and M3 reduced by another 20%
below the north pin band, the first global route ended with ten gcell edges
over capacity, all in the north pin band beside the clock pins:

.. code-block:: text

   M3              932821        466288           49.99%             0 /  1 /  1
   M5              909541        122221           13.44%             0 /  1 /  9
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

With 10% above M2 (M3 about a third below the band), the route had no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              496705        276402           55.65%             0 /  0 /  0
   M3              938324        462987           49.34%             0 /  0 /  0
   M4              965754        236745           24.51%             0 /  0 /  0
   M5              920553        118483           12.87%             0 /  0 /  0
   M6              656353         11821            1.80%             0 /  0 /  0

The flow's repair at global route ended with setup met (+0.1 ps) and 511 more
hold buffers, hold met to its 8 ps margin.

Detailed routing
----------------

The first pass took 52 minutes on eight threads and 37.1 GB, and left 34,937
violations (38,456 in run 06). The wire moved from M2 to M4 and M5, but the
violations did not: end-of-line keep-outs on M2 at the cells' pins are still
the largest group.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1235      0    318      0    120      0     16
   Metal Spacing      377      0    668      0   2069      0    346      0     96
   Recheck             25      0   7769      0   4809      0    938      0    115
   Short                0      1   2435    107    710     30    351     30    107
   eolKeepOut           0      0  10065      0    974      0    632      0     81

   Total wire length on LAYER M2 = 143665 um.    (170403 in run 06)
   Total wire length on LAYER M4 = 148819 um.    (133005)
   Total wire length on LAYER M5 = 65031 um.     (31238)

The second pass had 18,006 violations at 70% of its regions after 42
minutes. At that pace the twenty passes set for the run would have taken several
hours more, so the run was stopped and the route stage restarted from
the global route with the router held to its first pass and one repair pass
(``DETAILED_ROUTE_END_ITERATION=1``) and no antenna rounds. That route took
1 h 47 min on eight threads (40.4 GB at its peak) and left 4,011 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     81      0     43      0      1
   EOL                  0    196      0     41      0     46      0      6      0
   Metal Spacing      142     48      0    638      0     67      0     13      0
   Recheck             22    477      0    342      0     39      0      0      0
   Short                0    106      2    161      1     36      1     13      0
   eolKeepOut           0   1086      0    181      0    195      0     27      0

The flow's check found no antenna violation on the routed wires. Fill, the
final report (extraction, 7 minutes) and the GDS followed, and the final
views were written one corner a session.

Final database
--------------

.. image:: 07-sar_channel-routed.png

The project's report of ``6_final.odb`` (``make timing-sar_channel
REPORT_STAGE=6_final``, extracted parasitics, the flow's divided-clock
latency of 105 ps for setup and 60 ps for hold):

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core         61.4          0.0        0
   slow   max   clk_div2        258.3          0.0        0
   slow   max   clk_div4        219.9          0.0        0
   fast   min   clk_core        -26.9      -1717.5      285
   fast   min   clk_div2        -40.6      -4109.9      281
   fast   min   clk_div4        -21.5       -534.9       66

   corner clock         sinks   min_ps  mean_ps   max_ps
   fast   clk_core      22229    105.7    111.7    135.2
   fast   clk_div2        800    134.0    134.7    135.7
   slow   clk_core      22229    182.4    190.7    233.2
   slow   clk_div2        800    170.6    171.7    181.4

Setup holds with 61 ps to spare. Hold at FF was met at global route and is
missed once extracted, by up to 41 ps on 632 endpoints; the routed core tree is
127 ps shorter at SS than its placement estimate (191 against 318 ps), and the
divided trees now trail it at FF by 23 ps, where they led by 21 ps. The views
give the top an insertion of 230 ps at SS (168 ps least) and 133 ps at FF.

The figures of the project's report above were timed with no wire delay:
the report extracted the routed database without reading the result back
(found in run 10, ``10-sar_channel-routed.rst``). The views written from this
database had the same fault. Sign-off, which extracts and reads its own SPEF,
found func hold met.

Sign-off
--------

``signoff run signoff/sar_channel.toml -j 5 --out build/signoff/sar_channel``
was started on this database. The SDC that it read keyed the divided clocks'
latency on ``SIGNOFF_CORNER``, which sign-off sets to SS, FF and TT, so every
corner took the flow's branch (105 ps for setup, 60 ps for hold); at SS that
understates the latency for hold by 45 ps. The SDC now keys on
``SIGNOFF_ROLE`` (slow, fast, typical).

The run took 69 minutes and ended ``SIGNOFF FAIL``. Lock, design, bench,
coverage, mutants, sdc, exceptions and constrained passed; gatesim, equiv,
structure, crossings, placement, macros, grid, antenna, power, ir, corners,
parasitics and clocks failed only on pending rows that they showed stale,
which are now removed. Open with figures: size, rtl (133 outputs and 5,451
registers differ from the RTL, not yet diagnosed), routing and drc (the
router's leftover violations), lvs (137 shorts), slack (setup -2.7 ps in
func, hold -46.2 ps in shift), electrical (about 1,060 pins over the slew
limit, worst 1.41 ns) and record. The lines are in ``signoff-07.txt`` beside
this record.
