============================
Ananas-SAR release 1.0 notes
============================

Release 1.0 hands the block to chip integration with the partition signed off
and the top not signed off. It is the commit tagged ``v1.0``; its layouts were
built from the RTL of commit ``b6c99f8`` (the partition's from ``2311c75``,
whose partition RTL is the same) with the flow of commit ``43f6d7b``
(partition, run 23) and ``34fef57`` (top, run 26). Every figure below names
its run; the records are in ``runs/``.

What is delivered
=================

``make handoff`` builds, in ``build/handoff``, for both levels: the GDS (the
top merged with the partition's GDS four times), the LEF abstract, Liberty
timing models at SS, FF and TT (each written in a session with that corner
alone, from an SDC without a driving cell on the clock ports), the final
Verilog netlist, the SPEF of each corner and the SDC of each mode, each read
back by the tool that consumes it. The SRAM (``fakeram_256x128``) is an
abstract in the kit, so the top's GDS holds no layout for it; the
integration notes say what integration must merge. ``doc/integration.rst``
is the reference for pins, clocks, alignment, resets, port budgets, supplies,
scan, the views, and the open items below.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Level
     - Run
     - Verdict of ``signoff`` 1.6d
   * - sar_channel
     - 23
     - SIGNOFF PASS, 27 checks (``runs/signoff-23.txt``); with the release
       bars SIGNOFF PASS, 28 checks (``runs/signoff-release-23.txt``)
   * - ananas_sar
     - 26
     - SIGNOFF OPEN, 26 checks pass; open: routing, electrical, sdc, each
       on the pending list (``runs/signoff-26.txt``; a first run also failed
       crossings, since listed: ``runs/signoff-26-first.txt``). With the
       release bars on the same database: SIGNOFF FAIL, 27 checks pass;
       failed: routing, electrical, sdc, the open items
       (``runs/signoff-release-26.txt``)

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Partition setup at SS and hold at FF, sign-off
     - +5.6 ps and +6.9 ps
     - 23
   * - Top setup at SS and hold at FF, sign-off (func and shift)
     - +3.0 ps and +4.1 ps (pool paths: estimates, typical-only SRAM view)
     - 26
   * - clk_core insertion, flat, SS and FF (cap 595 ps)
     - 669.2 ps and 438.6 ps
     - 26 with 23
   * - Divided insertion, flat, SS (cap 714 ps)
     - 662.4 ps (clk_div2), 628.7 ps (clk_div4)
     - 26 with 23
   * - Skew, flat, SS (cap 100 ps)
     - clk_core 129.2 ps, clk_div2 74.5 ps, clk_div4 29.6 ps
     - 26 with 23
   * - Core/divided launch and capture window, flat, SS and FF (cap 100 ps)
     - 58.3 ps and 35.1 ps
     - 26 with 23
   * - Flat timing, func
     - setup -15.7 ps at SS; hold -38.3 ps at SS and -28.9 ps at FF
     - 26 with 23
   * - Flat timing, shift
     - met at SS and FF
     - 26 with 23
   * - Static IR drop, both levels added (cap 2%)
     - 0.86% VDD, 0.78% VSS
     - 26, 23
   * - Die area
     - partition 32,395 um2, top 239,741 um2
     - 23, 26
   * - Line rate, workload on RTL (at least 100%)
     - 100.0%
     - bench, rtl ``b6c99f8``
   * - SLVT share (at most 28%)
     - 17.1% partition, 18.8% top
     - 23, 26
   * - Scan shift simulation
     - 20 chains pass on the final netlists
     - 23, 26
   * - CI (``.ci/run`` on a clean clone, empty HOME)
     - 17 min 4 s
     - commit ``b25a614``

Open items
==========

Each stands in ``signoff/pending`` with its figure.

- ``ananas_sar:routing``: one M6 spacing marker beside
  ``clk_div4_trunk_2_out``; the trunks' non-default rule spaces its 160 nm
  wires at 64 nm, below the LEF's 72 nm for wide wires.
- ``ananas_sar:electrical``: 32 pins over the 320 ps slew limit at SS
  (worst 432 ps), at the far ends of the pool's long routes between the
  SRAMs.
- ``ananas_sar:sdc:input_delay/func`` and ``output_delay/func`` (and their
  early rows), tool: the MAC and QP budgets count from the partitions'
  registers through their views' clock tree path, which sign-off reads as
  outside the limits; flat timing stands in.
- ``early/ananas_sar:exceptions:paths``: the scan_out setup exception
  matches a path only once the chains are stitched, after CI's synthesized
  netlist.
- ``clock_insertion``: clk_core 669.2 ps at SS against 595 ps after three
  attempts (runs 15, 24, 26); the partition's tree and the trunk from the
  west clk_core pin make the 593 ps mean by themselves.
- ``clock_skew``: clk_core 129.2 ps at SS.
- ``flat_timing``: hold on the core and divided crossings inside the
  partitions, which the partition times with its clock pins as ideal while
  the top's separate trunks are derated apart; setup from the top's core
  reset synchronizer into partition 3.
- ``handoff_liberty``: the top's timing models have no arc on the MAC and
  QP pins, whose clocks are generated inside the top; integration times
  those ports with the netlist, SPEF and SDC.

What was not run
================

- The top was not rebuilt after its last flow changes: the listed crossing
  (a sign-off configuration entry) and the trunks' spacing fix, which is not
  yet made. Run 26's setup ECO ran twice, the second pass on its own output
  with register swaps allowed; a build from a clean checkout runs it once.
- The partition was not rebuilt after run 23: the flow changes since
  (chain stitch order for cell-rooted trees, ``scan_order.tcl`` for clocks
  that are not ports, the hold mend in ``eco.tcl``, register swaps in
  ``eco_vt.tcl`` behind a switch that the partition leaves off) leave its
  results unchanged, so its stages were marked current without running.
- No hold margin for the top's trunk derates was put on the partition's
  core and divided crossings; that needs a partition build.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. The kit has no antenna rules.
- The SRAM has only a typical view; the pool's timing, power and drop are
  estimates.
- No dynamic drop, electromigration or ATPG fault coverage was run; scan is
  shown by the shift simulation of every chain only.
- The KLayout deck at the top ran on 496 of the die's 2,479 windows, the
  sample that sign-off draws.
- Flat timing was run at SS and FF, not at TT.

After release 1.0
=================

No release was made after 1.0; the commits since change the top and its
flow, and their runs stand in ``runs/``:

- The top gives each partition copies of its own of the reset's second
  stages, beside the partition's pins (rtl ``a1578fa``); the flat setup miss
  from the single reset register (-15.7 ps) is gone.
- The trunks' rule keeps 72 nm beside them, as the LEF requires for wide
  wires; run 27's sign-off passes routing.
- The hold ECO mends slew on routed nets with a buffer halfway, and buffers
  a port-driven net beside its port; the threshold-swap stage also mends
  hold below its floor with slower thresholds. Run 29's sign-off gives SIGNOFF OPEN: it passes
  electrical, and finds six M6 spacing markers between the trunks and nets
  that the ECO routed again (``ananas_sar:routing``).
- A partition build with a hold margin between its clocks for the top's
  trunk derates (run 28) was stopped in global route; the partition stays
  run 23, signed off again at the commit of run 29.
- The hold ECO's router sees the trunks' wide segments as drawn, so the
  nets that it routes again keep 72 nm beside them: run 33's sign-off gives
  SIGNOFF OPEN with every check passing but sdc, whose rows are tool rows
  (``runs/signoff-33.txt``); the routing row left ``signoff/pending``.
- The partition's ECO can take per-pin clock uncertainty from flat timing
  over both levels (``make flat-targets``, ``CHANNEL_ECO=both``); its runs
  (34 and 35) were stopped in their router, and the partition stays run 23.
- No release run was made on run 29.
- Runs 36 and 37 built both levels again from a clean checkout at commit
  ``3a67c14`` and gave the databases of runs 23 and 33, with the same
  sign-off results (``runs/signoff-36.txt``: SIGNOFF PASS, 28 checks;
  ``runs/signoff-37.txt``: SIGNOFF OPEN, 29 checks passing, sdc open on its
  tool rows) and hand-off views. The top's ``--release`` run on run 37
  reached every check and gives SIGNOFF FAIL on sdc alone
  (``runs/signoff-release-37.txt``).
- Run 38 reads the flat targets with the partition's SDC from the tree stage
  on (``CHANNEL_TREE_TARGETS``); it meets them at global route and was not
  yet routed.
- The partition RTL of commit ``e0eec9f`` applies the CONTROL enable at the
  ports and in the sender, lets one QP's back-to-back fragments reach line
  rate (52.6% at 64 bytes before), and enters ``qp_out`` reports in the
  documented order. The partition was built on it with the flat targets
  read from the tree stage on (run 39) and gives SIGNOFF PASS with 27 checks
  (``runs/signoff-39.txt``). The top against its views is run 40.
- Run 40 builds the top against run 39's views; its sign-off fails on one
  pool read path and one ``scan_out`` slew, which the ECO stage now repairs
  (a trial on its database took the read path to +4.1 ps).
- The partition RTL of commit ``69613de`` lets a channel whose CONTROL bit
  is cleared take the ``mac_rx`` frame in progress whole: its decisions no
  longer wait for its stopped sender, a close with no free send queue entry
  drops with no_space, flush markers take their entry when the FLUSH is
  accepted, a waiting FLUSH goes ahead of new frames while the channel is
  enabled, and no new packet is shown on ``link_tx`` while it is disabled.
  The partition on it, run 42, built with a soft placement blockage under
  the MAC and QP pins, gives SIGNOFF PASS with 27 checks
  (``runs/signoff-42.txt``). The top against its views is run 43, routed
  and not signed off.
