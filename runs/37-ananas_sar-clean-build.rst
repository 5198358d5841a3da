Run 37: ananas_sar from a clean checkout on a new machine
=========================================================

Run 37 builds the top of rtl ``a1578fa`` from synthesis with ``make
gds-ananas_sar`` on eight threads, in the same empty ``build/`` as run 36 and
against run 36's partition views, at commit ``3a67c14``. Run 33 was run 27's
routed database taken through the ECO stages with the flow of ``aee2e87``;
here every stage runs from the committed files, so the run shows whether
they give run 33's database again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 37
     - Runs 27 and 33
     - Time, memory
   * - synthesis to placement
     - 
     - 
     - 9 min, 4.8 GB
   * - tree
     - 260 hold buffers
     - 260
     - 4 min, 2.1 GB
   * - global route
     - 0 overflow at the first route; 487 buffers in the repair; 41 gcells
       over by 1 to 8 in the stage's last congestion report, left to the
       detailed router
     - 487 buffers; run 27's record gives 82 gcells over by at most 5 after
       the repair, from a report that was not kept
     - 52 min
   * - detailed route
     - 29,357, 5,249, 3,808, 149, 6, 3, 3, 0 violations
     - 29,357 after the first pass, 0 after the eighth
     - 41 min
   * - hold ECO
     - 14 slew mends, 62 cells added, 124 nets routed again, 0 router
       violations, 31 of 31 wide-segment wires put back; setup -16.6 ps at
       SS, hold -4.5 ps at FF on one endpoint
     - the same
     - about 15 min
   * - threshold swaps
     - 17 setup swaps and 4 hold swaps (the SRAM ``wd_in[92]`` path and a
       ``link_rx_data`` input buffer); setup +1.78 ps at SS, hold +2.12 ps
       at FF
     - the same swaps and figures
     - about 8 min
   * - finish and GDS
     - 
     - 
     - 8 min

From the partition's views to the top's GDS took 2 h 16 min.

Sign-off
--------

``signoff run signoff/ananas_sar.toml -D build=build -j 8 --out
build/signoff/ananas_sar`` (signoff 1.6d, the command of ``make
signoff-ananas_sar``, after run 36's partition sign-off had passed; 58
minutes):

.. code-block:: text

   OPEN  sdc          19 of 21 items passed, 1294 s
     fail input_delay/func: mac_rx_data[0], ... and 1061 more: [0.2719, 1.212] ns
       against the mean clock arrival at SS (min at most 0, max at least 0.94); ...
     fail output_delay/func: mac_rx_ready[0], ... and 1053 more: [-0.2719, 0.6681] ns ...
   PASS  drc          3 of 3 items passed, 3498 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=308.4 period_ns=0.94118 setup_slack_ns=0.002527
     hold_slack_ns=0.004011 timed_endpoints=26023 ...
   SIGNOFF OPEN ananas_sar (not signed off): 29 passed; open: sdc;
     not applicable: frozen, antenna, rebuilt, faults

Every check gives what run 33's sign-off gave (``runs/signoff-33.txt``), in
another order, except the count of unjudged DRC markers in the stock rules
(555,501 against 555,503). The record check, not applicable there, finds the
run's figures equal to run 33's row in ``runs/signoff.csv``. The sdc rows
were tried again here, as the ``tool:`` rows ask, and are unchanged: the MAC
and QP port budgets count from the partitions' registers through their
views' clock tree path, which the command reads as outside the limits. The
full output is ``runs/signoff-37.txt``.

A ``--release`` run on the same database (six threads, beside the first run
for its first 20 minutes; 70 minutes) gives SIGNOFF FAIL with 29 checks
passing and sdc failed on the same two rows, since the release bars excuse no
pending row. It is the first release run at the top to reach every check
(run 33's was stopped after 25; ``runs/signoff-release-37.txt``).

Checks
------

``make checks`` stopped at flat timing, which fails as in run 33, so
``make clock-figures`` and ``make check-floorplan-final`` were run after it:

.. code-block:: text

   scan shift     SCAN SHIFT PASS: 4 chains (partition), 20 chains (top)
   four-state     FOUR STATE PASS
   slvt share     17.1% partition, 18.8% top, 17.2% with the partitions (limit 28%)
   flat, func SS  setup -11.0 ps (33 clk_core endpoints), hold -38.2 ps (273 clk_div2)
   flat, func FF  hold -29.1 ps (clk_div2, 169), -4.4 ps (clk_core, 176),
                  -2.9 ps (clk_div4, 7)
   flat, shift    met (hold +28.7 ps at SS, +4.0 ps at FF)
   clocks, SS     clk_core insertion 663.2 ps (FAIL, limit 595), skew 126.0 ps
                  (FAIL, limit 100); clk_div2 659.4 and 73.4 ps, clk_div4 618.2
                  and 26.0 ps; window 58.4 ps
   floorplan      every target met at both levels (channels 10.2 um)

The IR sum of both levels' sign-off reports (``scripts/ir_sum.py``) gives
0.97% on VDD and 0.83% on VSS against 2%, as in run 33, and ``make handoff``
ran on the same databases. The hand-off views are read back as in
run 33: every view passes but the top's Liberty in OpenSTA, which has no arc
on the MAC and QP pins (``handoff_liberty`` in ``signoff/pending``); the top's
model latencies are run 33's to the femtosecond (clk_core at SS 272.9 and
589.7 ps).

Every figure the README gives for run 33 is reproduced here from committed
files, so the README now names runs 36 and 37 and commit ``3a67c14``.
