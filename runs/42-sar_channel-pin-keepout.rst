Run 42: sar_channel with a keep-out under the north pins
========================================================

Run 42 builds the partition from an empty ``build/`` with ``make
abstract-sar_channel-final`` (four threads to placement, eight from the tree
on) at commit ``e70240f``, on the RTL of commit ``69613de``, the RTL of run 41.
It replaces run 41, whose detailed route held six markers under the
``qp_in`` pins beside the MAC/QP boundary and did not finish
(``runs/41-sar_channel-disabled-channel.rst``).

What changed from run 41
------------------------

- A soft placement blockage 4 um deep along the north edge under the MAC
  and QP pins (0.53 to 0.98 of the width, ``flow/sar_channel/pin_keepout.tcl``,
  read after the floorplan). Run 41's markers lay 1.3 to 3.5 um below the
  core's top row in that span. Global placement keeps cells out of it;
  legalization and the repairs may use its rows. A hard blockage was tried
  first and left 16 tap cells in the blocked rows off the legal sites, so
  detailed placement's check failed (DPL-0004, DPL-0033).
- The router's seed is 7 (``CHANNEL_ROUTE_SEED``); run 41 used the default.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 42
     - Run 41
     - Time, memory
   * - synthesis to placement
     - 72 cells in the keep-out after legalization (37 tie cells, 30 port
       buffers, 3 flip-flops, 2 inverters), besides 16 tap cells
     - no keep-out
     - 21 min
   * - tree
     - 2,397 hold buffers; 2,583 hold buffers in the database, 1,017 of them
       in the north band (above y = 195 um, east of the keep-out's west end)
     - 826
     - 16 min, 2.6 GB
   * - global route
     - 0 overflow at the first route; 1,277 hold buffers (hold +14.0 ps with
       the margin), 6 setup buffers; 3,451 hold buffers in the database,
       1,284 in the north band and 246 in the keep-out's rows
     - 0 overflow; 1,002
     - 35 min, 3.8 GB
   * - detailed route
     - 32,225, 2,986, 1,703, 39, 5, 5, 0 violations (seed 7)
     - 33,971, 4,047, 2,578, 616, 516, 363, ... 6 (passes 31 to 43)
     - 3 h 15 min, 40.5 GB

The hold buffers come mostly from the flat targets (flow/sar_channel/flat_targets.tcl,
made from run 33), which give the capture pins of the clock-domain crossings
in ``u_gearbox_down``, ``u_roce_builder`` and ``u_ib_parser`` up to 41 ps of
hold uncertainty. By the first receiving cell, the tree's hold buffers sit
before ``u_gearbox_down`` (261), ``u_roce_builder`` (250), ``u_ib_parser``
(227) and ``u_qp_records`` (64), and most of the rest are the further cells
of the same chains. Run 39, with the same targets, had 1,186 at the tree and
39 at global route. The cause of the difference was not traced in this run.

The router's first two passes took about 40 and 55 minutes, where run 39's
whole route took 102 minutes; the database has 3,451 hold buffers against
run 39's 1,225. From the third pass on, no marker lay under the north pins:
the five markers of the fifth and sixth passes were in ``u_stage``, at
(27.9, 184.7) and (49.0, 199.5) um, between gated clock nets and signal
wires on M3 to M5, and the seventh pass cleared them. The route mend of the
eco stage then writes the router's database unchanged.

Eco stage, finish and views
---------------------------

The route mend found no marker (``route mend: 0 markers``) and wrote the
router's database unchanged. The threshold swaps kept one of two tried
(``u_roce_builder/place10899`` to SLVT): setup +3.57 ps at SS and hold
+6.27 ps at FF, extracted. The finish, the GDS and the three views, one
corner a session, followed.

Sign-off
--------

``signoff run signoff/sar_channel.toml -D build=build -j 5 --record --out
build/signoff/sar_channel`` (signoff 1.6d, five threads beside the top's
detailed route, 1 h 55 min). The run records its figures in
``runs/signoff.csv`` in place of run 39's, so the record check is not
compared in this run (``runs/signoff-42.txt``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 5426 s
   PASS  mutants      2 of 2 items passed, 5927 s
     survivor 97 (control): rtl/sar_roce_parser.sv:87: u_roce_parser.in_take stuck at 1 ...
   figures: ... die_area_um2=32349 core_area_um2=31557 cell_area_um2=18985
     power_mw=56.813 setup_slack_ns=0.003752 hold_slack_ns=0.006243 timed_endpoints=71026
   SIGNOFF PASS sar_channel: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 42
     - Run 39 (RTL of ``e0eec9f``)
   * - setup at SS / hold at FF
     - +3.75 ps / +6.24 ps
     - +3.76 ps / +5.25 ps
   * - cell area, utilization of the core
     - 18,985 um2, 60.2%
     - 19,013 um2, 60.5%
   * - die
     - 153.4 x 210.9 um
     - 153.5 x 211.1 um
   * - power
     - 56.8 mW
     - 57.2 mW

Not read from this run's reports here: the clk_core mean arrival and skew,
and the static IR drop figures, whose checks pass. Flat timing and the clock
figures over both levels need the top (run 43).
