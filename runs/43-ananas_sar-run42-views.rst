Run 43: ananas_sar against run 42's partition
=============================================

Run 43 builds the top from synthesis at commit ``e70240f`` (RTL of commit
``69613de``; the top's own RTL is that of run 40) with ``make
route-ananas_sar TOP_PLAN_VIEWS=cts TOP_THREADS=6``, side by side with run
42. From synthesis to detailed routing it reads the partition's tree-stage
views (``build/sar_channel/views-cts``), so that it could start while the
partition was routed. The partition's size and pins are fixed at its
placement, so the tree-stage and final views agree on them; their timing
differs. The ECO stage and all after it (``make gds-ananas_sar
TOP_PLAN_VIEWS=cts TOP_THREADS=6``) time the routed top against the final
views. The top's ECO stage now has the setup repair by sizing and the port-net
buffers every 150 um (``runs/41-sar_channel-disabled-channel.rst``, Top ECO
trial on run 40).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 43
     - Run 40
     - Time, memory
   * - synthesis to placement
     - 
     - 
     - 18 min, beside run 42's tree and global route
   * - tree
     - 268 hold buffers
     - 317
     - 9 min, 2.0 GB
   * - global route
     - 0 overflow at the first route; 485 slew buffers, 108 hold buffers,
       hold +8.0 ps with the margin
     - 0 overflow; 37 hold buffers
     - 94 min, 4.0 GB, beside run 42's detailed route
   * - detailed route
     - 27,487, 4,964, 3,714, 185, 16, 2, 2, 0 violations
     - 29,782, 5,334, 3,846, 248, 12, 3, 3, 0
     - 1 h 53 min, 11.7 GB, beside run 42's sign-off

ECO stage against the final views
---------------------------------

``make gds-ananas_sar TOP_PLAN_VIEWS=cts TOP_THREADS=6`` started the ECO
stage once run 42's final views were written. Its report, timed against
those views and extracted:

.. code-block:: text

   before  max   slow  worst    -55.0 ps, 18 endpoints below zero
   before  min   fast  worst    -10.7 ps, 29 endpoints below zero
   slew mend: 16 pins over their limit
   ECO: 7 buffers halfway along long nets
   setup   max   slow  worst    -47.5 ps, 4 endpoints below zero
   setup   min   fast  worst    -15.7 ps, 31 endpoints below zero
   ECO: 63 cells added, 19 resized, 0 moved
   ECO: 161 nets new or changed, routed again

The setup repair by sizing took the slow corner from -55.0 to -47.5 ps and
from 18 endpoints to 4; the hold repair then added cells. The first session
stopped the ECO's router in its second pass. Run again from the routed
database at commit ``7441fc9`` (the same inputs, so the same ECO), its
router took 567, 43, 22 and 0 violations in four passes (about 60 minutes):

.. code-block:: text

   ECO: 0 router violations left
   after   max   slow  worst    -47.5 ps, 4 endpoints below zero
   after   min   slow  worst     11.2 ps, 0 endpoints below zero
   after   min   fast  worst      4.0 ps, 0 endpoints below zero
   after: 0 pins over their slew limit

The threshold-swap stage then read -42.2 ps on the same four endpoints with
the filler cells in, and found no cell to swap (``0 threshold swaps kept, 0
tried``), because each path is the port, the top's input buffer and the
partition's pin. The GDS followed.

Cause of the setup misses
-------------------------

The four endpoints are ``link_rx_valid[0..3]`` into the partitions. Read
from the routed database against run 42's final views (before the ECO):

.. code-block:: text

   604.8   u_regs/cfg_ib_slid[15]/CLK       reference pin of the 400 ps budget
   400.0  1004.8   input external delay
   1034.0   u_channel_1/link_rx_valid         after the top's input buffer
   1215.7   u_channel_1/clk_core              capture edge, early
   -208.5   library setup time                the partition's pin to its register
   -55.0   slack (VIOLATED)

The input budget counts from the top's mean clock arrival, which the flow pads
to the partitions' registers. The pad took the latest rise of the partition's
slow view (268.5 ps in the tree-stage view) and put the top's registers at a
599.8 ps mean at SS, while the partitions' registers stand at their pins
(317 to 322 ps) plus the view's mean (227.8 ps in the final view), about
548 ps. The 51 ps between them comes out of the link_rx budget, where the
partition already allows only 20 ps for the top's buffer and wire. The
specification's clock-tree budget pads the top to the partitions' mean, and
run 44 does that.

Sign-off
--------

``signoff run`` on run 43 (``runs/signoff-43.txt``): SIGNOFF FAIL. Open:
slack (setup at SS -42.4 ps on ``link_rx_valid[0..3]``) and sdc on its tool
rows. Failed: crossings (chain 19 ends on ``u_regs/u_ack_sync.stage1``,
fixed in the scan order by commit ``cc5cbca``), macros (the layout was made
with the tree-stage LEF, 12 differences from the final one), electrical (the
pending slew rows match no failure), levels and record. Run 44 follows.
