Run 44: ananas_sar padded to the partitions' mean
=================================================

Run 44 builds the top from synthesis against run 42's final views with
``make gds-ananas_sar TOP_THREADS=8`` at commit ``6184583`` (RTL of commit
``69613de``), in a build folder that holds run 42's partition unchanged. It
replaces run 43, whose top registers stood 51 ps behind the partitions'
registers at SS and whose ``link_rx_valid`` inputs missed setup by 42.4 ps in
sign-off (``runs/43-ananas_sar-run42-views.rst``).

What changed from run 43
------------------------

- The register trees and the pclk tree are padded to the partitions' mean
  insertion, the mean of the earliest and latest rise in the partition's
  slow view, as the specification's clock-tree budget says
  (``flow/ananas_sar/clock_finish.tcl``). Run 43 padded them to the latest
  rise.
- The top is planned on the partition's final views from synthesis on, so
  the partition LEF that the layout is made with is the final one. Run 43,
  planned on the tree-stage views, failed sign-off's ``macros`` check on 12
  differences between the two LEFs (the threshold-voltage layers'
  obstructions).
- The scan order moves the last flip-flop that is no synchronizer first
  stage to a chain's end (commit ``cc5cbca``). Run 43's chain 19 ended on
  ``u_regs/u_ack_sync.stage1``, which failed sign-off's ``crossings`` check.
  Run 44's tree stage ran before that change. Its chains end on no first
  stage, and in that case the new order equals the old, so its stages were
  taken as current (``STAGE_TOUCH=1``) rather than run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 44
     - Run 43
     - Time, memory
   * - synthesis to placement
     - 
     - 
     - 16 min
   * - tree
     - delay buffers 3, 2, 3 and 3 on the four register trees, means 552.2,
       543.5, 554.7 and 561.7 ps against 549.1 ps at placement; pclk tree
       18, 564.6 ps; 318 hold buffers
     - 5, 4, 5 and 4 against 593.5 ps; 268 hold buffers
     - 6 min, 2.0 GB
   * - global route
     - 0 overflow; 457 slew buffers; no setup miss (worst +3.2 ps, the
       ``link_rx_valid`` inputs), 36 hold endpoints left inside the 8 ps
       margin
     - 0 overflow; 485 slew buffers, 108 hold buffers
     - 75 min, 4.0 GB
   * - detailed route
     - 28,359, 5,096, 3,866, 146, 7, 2, 2, 0 violations
     - 27,487, 4,964, 3,714, 185, 16, 2, 2, 0
     - 75 min on eight threads, 11.1 GB

ECO stage
---------

Against the final views, extracted:

.. code-block:: text

   before  max   slow  worst     -2.7 ps, 4 endpoints below zero
   before  min   fast  worst    -22.4 ps, 21 endpoints below zero
   ECO: 11 buffers halfway along long nets
   setup   max   slow  worst      0.0 ps, 1 endpoints below zero
   mend: u_channel_1/link_rx_valid setup -21.9 ps below the floor after 1 buffers, stopped
   mend: u_channel_1/link_rx_valid hold -10.4 -> 0.4 ps with 1 x BUFx2_ASAP7_75t_R
   ECO: 42 cells added, 17 resized, 0 moved
   ECO: 0 router violations left
   after   max   slow  worst    -27.5 ps, 5 endpoints below zero
   after   min   fast  worst      1.2 ps, 0 endpoints below zero
   after: 0 pins over their slew limit

The router took 546, 8, 6 and 0 violations in four passes. The threshold
swaps then took setup to -23.4 ps, with hold at FF -0.3 ps on one endpoint:

.. code-block:: text

   swap hold_mend_3 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL: u_channel_2/link_rx_valid -26.00 -> -14.59 ps, hold at FF -0.27 ps
   hold swap hold_mend_3 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L: u_channel_2/link_rx_valid 0.49 -> 1.53 ps at FF, setup at SS -23.35 ps
   after   max   slow  worst   -23.35 ps, 5 endpoints below zero
   after   min   fast  worst    -0.27 ps, 1 endpoints below zero

The ``link_rx_valid`` window
----------------------------

With the top at the partitions' mean, ``link_rx_valid`` missed setup at SS
by 2.7 ps and hold at FF by 6.2 to 10.4 ps on the four partitions. No delay
closes both, because a buffer that gives 10 ps at FF takes about 20 ps at
SS. Inside the partition the pin fans out to the write enables of the
parser's skid buffer, whose path leaves +4.9 ps at SS against the
partition's own budget of 420 ps (run 42's sign-off,
``u_ib_parser/skid_word[1][18]``). That budget is the specification's
400 ps plus 20 ps for the top's input buffer and wire, and the top's buffer
and wire take 27 to 29 ps at SS. At FF the top's mean, set by its delay
buffers, stands a few ps ahead of the partitions' registers, whose own
hold allows nothing for that. The ECO chose hold, and setup is left at
about -23 ps on these four pins.

The next step is in the partition: a larger allowance for the top's input
buffer in the link_rx budget, both late and early, or a register between
``link_rx_valid`` and the skid buffer's enables. Either needs the partition
built again.

Sign-off
--------

``signoff run signoff/ananas_sar.toml -D build=build -j 7`` on run 44
(``runs/signoff-44.txt``): SIGNOFF FAIL with 25 checks passed. Open: slack
(setup at SS -22.7 ps on ``link_rx_valid[0..3]``, 4 of 13,445 endpoints;
hold at FF +4.1 ps) and sdc on its tool rows. Failed: electrical, only
because the two pending slew rows of run 40 no longer match a failure (they
are removed); levels, because the partition's run of its own was still
running when the top's run read it; record, whose power (80.9 mW) leaves out
the partitions for the same reason, and whose setup figure is the miss above.
crossings, macros, drc, lvs, routing, ir and the rest pass.

The partition's sign-off was run again in the same build folder with the
project-relative ``build`` path (``runs/signoff-42-again.txt``): SIGNOFF PASS
with 27 checks and the figures of run 42. Its first run had been given an
absolute build path, and its report then lists no layout among its inputs,
so the top's levels check of run 43 found no run that had judged the
partition's GDS.

Not run on run 44: the top's sign-off again with the partition's report in
place, flat timing, the clock figures, the scan shift simulation and the IR
sum. ``make slvt-share`` passes: 18.9% in the partition, 18.8% in the top.

.. image:: 44-ananas_sar-routed.png
