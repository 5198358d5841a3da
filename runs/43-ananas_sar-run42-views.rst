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
from 18 endpoints to 4; the hold repair then added cells, and the ECO's
router had 567 violations after its first pass (run 40's ECO: 932, then
41, 28, 1, 1, 0) and 368 at 40% of its second, at about 15 minutes a pass,
when the build was stopped with the end of the session. The hold misses at FF before the ECO are those that the tree-stage
views hide: the top's trees were balanced to the partition's tree-stage
clock latency and are timed here against the routed partition's.

Not run yet
-----------

The end of the ECO's route, the threshold swaps, the finish and GDS, the
top's sign-off, flat timing, the clock figures, the scan shift simulation,
the SLVT share and the IR sum with run 42. The endpoints of the four setup
misses were not read in this record.
