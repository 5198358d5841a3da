Run 38: sar_channel with the flat targets from the tree stage on, judged at global route
=======================================================================================

Run 38 is a fourth attempt at the partition's part of flat hold, built from
run 36's placement through the tree stage and global route with ``make
CHANNEL_TREE_TARGETS=flow/sar_channel/flat_targets.tcl grt-sar_channel``
(commit ``96e47c8``) on eight threads, in a build folder of its own, and judged there before detailed routing,
which was then started and had not finished when the session ended.

Why
---

Flat timing over both levels misses hold on the core and divided crossings
inside the partitions (run 37: -38.2 ps at SS, -29.1 ps at FF), because the
top's separate trunks put a crossing's launch and capture on different
derated paths that the partition, timing its pins as ideal, cannot see. Runs
34 and 35 gave the routed partition per-pin clock uncertainty from flat
timing (the flat targets) and repaired hold in an ECO. Each added about 1,000
to 1,300 buffers to the routed database, and each was stopped in its router,
which met DRT-1231 on two ``u_qp_table`` pins that had an access point before
the ECO and started again from its first pass. Run 28 put 76 ps of hold
uncertainty on every path between the partition's clocks from the tree stage
on and was stopped in global route.

Here the same per-pin targets as run 35 (hold on 438 capture clock pins, up to
60.3 ps, median 40.9 ps, from run 33 with run 23) are read with the SDC from
the tree stage on. The tree stage saves its SDC with them, so the repair at
global route sees them too, and detailed routing would route every buffer
from the start, as in run 36.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 36 (no targets)
     - Run 38 (targets)
   * - tree stage, hold
     - 1,306 endpoints below the 8 ps margin, met at +8.0 ps
     - 1,994 endpoints; left at -15.1 ps on
       ``u_roce_builder/u_gearbox/out_data[20]`` SI (RSZ-0064)
   * - tree stage, setup
     - +0.05 ps after the repair (777 endpoints)
     - the same
   * - global route, overflow
     - 0
     - 0 (first route and after the repair)
   * - global route, hold repair
     - 1,125 endpoints below the 14 ps margin, 30 buffers, stopped at
       +5.8 ps (RSZ-0064)
     - 1,511 endpoints, 1,598 buffers, met at +14.0 ps
   * - global route, setup
     - +0.60 ps
     - +0.26 ps
   * - cells at global route
     - 124,216 (2,172 hold buffers)
     - 126,704 (3,751 hold buffers)
   * - time
     - tree 32 min, global route 13 min
     - tree 26 min, global route 18 min

The tree stage's miss is on a scan input: the flow leaves ``scan_en`` free, so
a target on a register's clock pin also applies to its shift path, which
sign-off's func mode does not time. Global route then met every target with
its 14 ps margin, at 2% more cells and no overflow.

A first build with the targets sourced by a hook in ``post_cts.tcl`` gave the
same repair tables at both stages; the committed option reads them through
the tree stage's SDC (``flow/sar_channel/tree_targets.sdc``).

Detailed route, first passes
----------------------------

The router was started on this database (eight threads) once the top's
sign-off runs had ended, and its first two passes follow run 36's:

.. code-block:: text

   run 38   [INFO DRT-0199]   Number of violations = 32250.
            [INFO DRT-0199]   Number of violations = 3232.
   run 36   [INFO DRT-0199]   Number of violations = 31278.
            [INFO DRT-0199]   Number of violations = 2960.

The run was still in its third pass when these figures were taken and did
not finish in the session.

What follows
------------

The idea holds at global route, so the next run takes this database through
detailed routing, the threshold swaps and GDS, and then the top (built against
the partition's new views) and flat timing over both levels. Not run here:
the rest of detailed routing, extraction, sign-off and flat timing of this
partition. The
default build stays run 36's partition.
