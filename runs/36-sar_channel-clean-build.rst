Run 36: sar_channel from a clean checkout on a new machine
==========================================================

Run 36 builds the partition from an empty ``build/`` at commit ``3a67c14``
with ``make abstract-sar_channel-final`` (four threads to placement, eight
from the tree on), on a machine that held none of the earlier results. The
commit's flow is run 23's with the partition's ECO stage at its default
(``CHANNEL_ECO=vt``), so the run should give run 23's database again.

Stages
------

Every stage that run 23's record and run 21's give figures for came out the
same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 36
     - Run 23 (or 21)
     - Time, memory
   * - synthesis to placement
     - 758 input and 643 output buffers
     - 
     - 9 min, 2.2 GB
   * - tree
     - 2,129 hold buffers; scan chains in tree order (23,177 flip-flops)
     - 2,129
     - 32 min, 2.6 GB
   * - global route
     - 30 hold buffers, hold +5.8 ps (``seg_dst_ip[30]`` last)
     - 30, +5.8 ps
     - 13 min, 3.8 GB
   * - detailed route
     - 31,278, 2,960, 1,782, 26, 5, 5, 0 violations
     - the same seven passes
     - 77 min, 39.6 GB
   * - threshold swaps
     - ``hold19447`` and ``hold19126`` to SL; setup -0.53 to +5.36 ps,
       hold at FF 6.42 ps
     - the same two swaps and figures
     - 3 min
   * - finish, GDS, three views
     - 
     - 
     - 14 min

From an empty folder to the partition's views took 2 h 25 min; the CI run
of the same commit (``make ci`` through ``.ci/run`` on a clean clone with an
empty HOME) ran beside it for its first 16 minutes and passed in 15 min 57 s.

Sign-off
--------

``signoff run signoff/sar_channel.toml -D build=build -j 6 --out
build/signoff/sar_channel`` (signoff 1.6d, the command that ``make
signoff-sar_channel`` gives, on six threads so that the top's build could run
beside it; 39 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 503 s
   PASS  drc          3 of 3 items passed, 2200 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=18872 ... power_mw=56.709 period_ns=0.94118
     setup_slack_ns=0.005643 hold_slack_ns=0.006949 timed_endpoints=70981
   SIGNOFF PASS sar_channel: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults

Every check gives what run 23's sign-off gave (``runs/signoff-23-again.txt``),
in another order. The record check, which was not applicable there, now
compares the run's figures with its row in ``runs/signoff.csv`` and finds
them equal. The full output is ``runs/signoff-36.txt``.

The database is run 23's, so the README's partition figures stand, now from
a build at ``3a67c14``. The top was built against these views from synthesis
on (run 37).
