Run 10: sar_channel with the sign-off fixes, to GDS
===================================================

Run 10 builds the partition from the frozen RTL (RTL of ``6a5cfb9``) with the
fixes that the sign-off run of run 07 called for, at commit ``8caf848``
(``make gds-sar_channel``, four threads to placement, eight after). Against
run 07 it changes the synthesis and the pin placement:

- Arrays are mapped to flip-flops before synthesis (``memory -nordff``,
  ``flow/common/canonicalize.tcl``), so that their read pointers keep the RTL
  register names that the sign-off rtl check pairs.
- Constants are carried across the hierarchy in synthesis
  (``SYNTH_OPT_HIER``), which removes the gates with a tied input in the
  realigners whose nets repair skipped.
- Every scan chain starts behind a port buffer (``drive_from_scan_in`` in
  ``flow/common/scan_stitch.tcl``); in run 07 only ``scan_in[0]`` had one.
- Pins stand at least two tracks apart (``PLACE_PINS_ARGS``).

Synthesis gave 119,148 cells and 16,027.5 um2 (run 07: 118,917 cells and
16,116.0 um2).

Pin spacing
-----------

The first global route of this netlist, with pins one track apart as before,
ended with 18 gcell edges over capacity, all in the last gcell row of the
north edge (y 178.41 to 178.98 um), on M3 and M5:

.. code-block:: text

   M3              932476        474878           50.93%             0 /  2 /  7
   M5              915320        119731           13.08%             0 /  4 / 11
   capacity:24 usage:28 overflow:4 (151.0500, 178.4100) - (151.6200, 178.9800)

and the incremental route after repair stopped on them (GRT-0116), as it
does on any overflow. The pin placer had packed the MAC and QP pins on every
track there: 28 pins (16 on M3 at 0.036 um, 12 on M5 at 0.048 um) in one
0.57 um gcell column, whose edge holds 24 tracks, so that any other net
crossing the row overflowed. A second trial that took the reserve off M3 and
M5 in the band instead (layer adjustment 0 there, region adjustments below)
was worse: the band's lower edge kept two tracks a gcell and overflowed along
its whole length, so the reserve is back as in run 07. With the pins two
tracks apart the route ended without overflow after three extra iterations:

.. code-block:: text

   M2              493444        276640           56.06%             0 /  0 /  0
   M3              932476        464820           49.85%             0 /  0 /  0
   M4              960474        232559           24.21%             0 /  0 /  0
   M5              915320        117428           12.83%             0 /  0 /  0
   M6              652284          7341            1.13%             0 /  0 /  0

Clock tree and global route
---------------------------

The tree step inserted 11,649 hold buffers (run 07: 11,253). The repair at
global route met setup (+0.1 ps) and added 562 hold buffers, with hold met to
its 8 ps margin.

Detailed routing
----------------

The router ran its first pass and one repair pass, as in run 07: 59 minutes
on eight threads, 40.1 GB at its peak. The first pass left 34,770 violations
and the repair pass 3,563 (run 07: 4,011), 260 of them shorts:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     70      0     40      0      1
   EOL                  0    190      0     30      0     33      0      3      0
   Metal Spacing       80     36      0    604      0     38      0     12      0
   Recheck             20    489      0    328      0     33      0      0      0
   Short                0     96      3    126      0     33      0      2      0
   eolKeepOut           0   1020      0    137      0    130      0      9      0

Routed area is 19,435 um2 (62%).

Final database
--------------

The project's report of ``6_final.odb`` (``make timing-sar_channel
REPORT_STAGE=6_final``, the flow's divided-clock latency of 105 ps for setup
and 60 ps for hold) first read hold missed by up to 37.9 ps at FF on 531
endpoints, as it had for run 07. A hold ECO trial on the routed database
(``flow/common/eco.tcl``, extraction written to a SPEF and read back) found
hold met there, with 18 endpoints inside its 4 ps margin. The difference was
the report itself: it ran the extraction but never read the result back, and
the timer only sees extracted parasitics through a SPEF, so routed stages were
timed with no wire delay at all. The same was true of the partition's views
(``flow/common/abstract.tcl``). Both now write the SPEF and read it back. With
the wires, the report reads:

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core          0.8          0.0        0
   slow   max   clk_div2        131.7          0.0        0
   slow   max   clk_div4         60.3          0.0        0
   fast   min   clk_core          2.0          0.0        0
   fast   min   clk_div2          3.2          0.0        0
   fast   min   clk_div4          7.5          0.0        0

   corner clock         sinks   min_ps  mean_ps   max_ps
   fast   clk_core      22134    147.3    167.2    184.8
   fast   clk_div2        799    154.5    158.3    165.5
   fast   clk_div4        244    155.0    157.2    159.0
   slow   clk_core      22134    262.8    291.3    328.9
   slow   clk_div2        799    211.9    217.7    230.6
   slow   clk_div4        244    212.8    215.8    218.1

and without them (the figures of the report before the fix):

.. code-block:: text

   slow   max   clk_core         62.6          0.0        0
   fast   min   clk_div2        -37.9      -4251.4      274
   slow   clk_core      22134    177.9    189.7    233.2

Setup and hold are met in the flow's terms. The core tree's insertion at SS
is 291 ps on average and 329 ps at most, about 100 ps more than the views
without wires gave the top: run 09 was balanced against those.

.. image:: 10-sar_channel-routed.png
