Run 09: ananas_sar routed, against the partition's final views
==============================================================

Run 09 builds the top from the frozen RTL against the views of the routed
partition of run 07 (``make gds-ananas_sar``, eight threads). Against run 08
it changes the SRAMs' power grid and puts the divider's control registers on
a tap of their own.

SRAM power grid
---------------

The 325 gcell edges over capacity that the last global route of run 08 left
were not at the west end of the band, as run 08 had read them, but at the pin
edges of the SRAMs (x near 144, 155, 512, 523, 652 um), every one with no
capacity on M6:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:u_pool/bank_write_data\[782\]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (512.4300, 294.1200) - (513.0000, 294.6900) on Layer -

The SRAM grid tied its M5 straps straight to the M7 straps. Both run
north-south, so wherever two of them overlapped the grid stacked V5 and V6
arrays over the SRAM's full 84 um height (``VIA56_1077_1_78_78``), an M6 wall
that horizontal routes into the SRAM's pins could not cross. The M5 straps
now cross M6 straps at the top grid's pitch (4.32 um), which reach M7 through
V6 at their crossings. Global routing ended without overflow:

.. code-block:: text

   M6             2676046        504371           18.85%             0 /  0 /  0
   M7             2756177        149382            5.42%             0 /  0 /  0
   Total         23431939       2945389           12.57%             0 /  0 /  0

Divider control
---------------

Against the routed partition's views the register tree is balanced to the
partitions' flops at 573 ps at SS (placement estimates), with no delay
buffers at its root. The divider's control registers (``align_sample``, the
shadow counter ``clk_phase``, ``hold_count`` and ``realigned``), placed
beside the divider at the west edge, were leaves of that tree at its west
end, reached after three wire buffers at 758 ps, 185 ps behind its mean. The
flow's report after the tree missed setup by 438 ps on
``u_clock_div.align_sample`` to ``u_channel_3/clk_phase[1]``, and repair after
global routing left the same path at -416 ps and the divider's next state at
-225 ps.

The control registers now hang on a tap of their own from the clk_core pin
(``clock_control``), which the tree step lengthens with BUFx4 buffers until
their mean arrival is within 10 ps of the register tree's mean at SS:

.. code-block:: text

   [INFO FLW-0933] clock divider control: 6 registers on their own tap
   [INFO FLW-0925] register tree 578.0 ps against the partitions' flops at 580.6 ps
   [INFO FLW-0934] divider control tap delayed by 20 buffers to 567.9 ps against 577.8 ps

The registers stay on the balanced tree's timing, as the alignment pulse
needs, and sit beside the divider. The tap's chain of buffers tracks the tree
over corners only as far as gates track wire; its arrival at FF is in the
flat clock report below.

Timing before routing
---------------------

The project's report of the tree database (``make timing-ananas_sar
REPORT_STAGE=4_cts``, clock wires estimated on M5) gave setup -18.9 ps at SS
(13 endpoints, partition 3's ``cfg_src_ip`` inputs and the reset into the
divider) and hold -31.5 ps at FF on 301 endpoints. Repair after global
routing added 230 buffers for 205 slew misses and 1,342 hold buffers for 984
hold misses, and left setup at -38.6 ps in the flow's own report. The
project's report of the global route:

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core         58.4          0.0        0
   slow   max   clk_div2        470.9          0.0        0
   slow   max   clk_div4        510.0          0.0        0
   slow   max   pclk            588.3          0.0        0
   fast   min   clk_core        -87.2      -2804.8      350
   fast   min   clk_div2        -46.4       -172.1        7
   fast   min   clk_div4        -68.5       -252.3        6
   fast   min   pclk             11.2          0.0        0

With global-route parasitics the top's registers are reached at 368 ps at SS
on average (26 to 507 ps), against 620 ps with the tree step's M5 estimate,
so the register tree is no longer balanced to the partitions' flops on
global routes. The flow's own report names paths from the partitions into
the pool's port registers (``port_wr_data``) among the hold misses.

Detailed routing and GDS
------------------------

The router ran its first pass and eight repair passes on eight threads in
2 h 23 min, with a peak of 24 GB, and left 143 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22315.    (first pass, 50 minutes)
   [INFO DRT-0199]   Number of violations = 4537.     (first repair pass, 45 minutes)
   [INFO DRT-0199]   Number of violations = 143.      (eighth repair pass)
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      8      0      8      0      0
   EOL                  0      0      7      0      2      0      4      0
   Metal Spacing        0      0      6      0      1      0      4      1
   Short                5      2     34      0      1      0      9      0
   eolKeepOut           0      0     21      0      9      0     21      0

The wire is 1,697 mm, of which M3 carries 521 mm, M6 265 mm and M7 68 mm.
The first GDS merge stopped because the flow did not hand it the partition's
layout:

.. code-block:: text

   [ERROR] LEF Cell 'sar_channel' has no matching GDS/OAS cell. Cell will be empty.

The GDS stage now passes the partition's GDS of run 07 to the merge.

Timing after routing
--------------------

The flow's report of the extracted database misses setup by 183 ps on
``u_clock_div.clk_phase[0]`` to ``u_channel_3`` and hold by 78 ps on
``scan_out[3]``. The divider control's tap was balanced to the register
tree's mean on placement estimates (578 ps at SS); the routed register tree
is faster than that estimate, while the tap is a chain of gates, so the
control registers now launch late against the partitions' flops. Balancing
the tap on the routed tree, or rooting it at a point of the register tree,
is the next fix.

The project's report of the extracted database (``make timing-ananas_sar
REPORT_STAGE=6_final``) disagrees with the flow's on the same path:

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core        146.9          0.0        0
   fast   min   clk_core       -113.2      -5427.1      868
   fast   min   clk_div2        -23.1        -92.6        8
   fast   min   clk_div4        -16.5        -76.0        8
   146.9  clk_core   clk_core    u_clock_div.clk_phase[0]$_DFF_P_/QN -> u_channel_3/clk_phase[0]

The two reports were not reconciled at the time. Run 10 found the cause in
the project's report: it extracted the routed database without reading the
result back, so it timed the top with no wire delay; the flow's report (-183.0
ps) stands. The partition's views that run 09 was built against had the same
fault, which put the partition's core insertion about 100 ps short at SS
(``10-sar_channel-routed.rst``). The SLVT share of the final netlists is
15.3% at the partition and 16.8% at the top (``scripts/slvt_share.py``).

Flat clock figures
------------------

``scripts/clock_figures.tcl`` ran on the first finish's netlist and SPEF
with the partition's of run 07, four instances. At SS:

.. code-block:: text

   insertion_ps.clk_core 733.0 limit 595 FAIL
   skew_ps.clk_core 699.0 limit 100 FAIL
   insertion_ps.clk_div2 505.8 limit 714 pass
   skew_ps.clk_div2 21.2 limit 100 pass
   insertion_ps.clk_div4 475.0 limit 714 pass
   skew_ps.clk_div4 7.2 limit 100 pass
   window_ps 113.1 limit 100 FAIL
   window_launch clk_core 581.0 rst_divided_stage2_n$_DFF_P_
   window_capture clk_div4 468.0 u_channel_0/u_qp_records/out_taken$_SDFF_PN0_

At FF, clk_core insertion is 511 ps and skew 493 ps, the divided trees reach
294 ps (clk_div2) and 281 ps (clk_div4) with 10 ps and 6 ps of skew, and the
window is 99.3 ps.

The clk_core skew counts the divider flip-flops on the early tap (about
34 ps) among the sinks. The run reported 196 drivers without parasitics
(``wire34511/Y``, ``clk_div2_trunk_0/Y`` and more): the trunk step names each
net as its buffer, and sta, reading the top's SPEF, took 5,908 of those
nets' nodes for instance pins and dropped them (``Warning 1652 ... pin
clk_div4_trunk_6:14 not found``). The trunks' delays are therefore
understated in these figures. The same names stop Yosys reading the final
netlist in the sign-off checks rtl, structure, crossings and equiv:

.. code-block:: text

   ERROR: Cannot add cell `\clk_div2_trunk_0' because a signal with the same name was already

The tree step now names the nets apart, and the scan shift simulation fails
to build the top's final netlist in Verilator for the same reason
(``Instance has the same name as variable: 'clock_trunk_east_1'``); on the
partition's final netlist it passes (23,271 flip-flops on 4 chains).

Flat timing
-----------

``scripts/flat_timing.tcl`` in func mode, on the same netlists and SPEF:

.. code-block:: text

   corner  setup WNS (ps)          failing    hold WNS (ps)        failing
   SS      clk_core -208.1         2,300      clk_core -88.8       1
           clk_div2  -40.6             8      clk_div2 -10.8       92
           clk_div4 -168.6            14
   FF      clk_core +148.2                    clk_core -41.3       42
                                              clk_div2  -2.1       4

The worst setup paths run from the top's configuration registers
(``u_regs/cfg_src_ip``) at the west end into partition 3's header checksum
(``u_roce_builder/static_sum``). In shift mode the first attempt stopped in
the script itself (an endpoint without a clock reads as ``NULL`` in sta, which
the script then asked for a name); with that fixed, shift misses hold by
404.5 ps at SS on 81 clk_core endpoints and by 297.5 ps at FF on 626, and
meets setup by 896 ps at SS and 916.7 ps at FF. The top's whole sign-off run
was still running when this record was written.
