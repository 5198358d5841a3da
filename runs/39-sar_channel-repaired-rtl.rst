Run 39: sar_channel on the repaired RTL, flat targets from the tree stage on
============================================================================

Run 39 builds the partition from an empty ``build/`` at commit ``df9dec1`` with
``make abstract-sar_channel-final`` (four threads to placement, eight from the
tree on). Two things changed since run 36, the last complete build.

The RTL (``e0eec9f``, with ``ff09263``) mends three faults that the
testbench did not see before its new cases:

- The CONTROL enable acted only where a sop left the parsers' input buffers,
  so a disabled channel took the first two ``link_rx`` words and three
  ``mac_rx`` beats of a new packet and held them, and its sender kept
  starting packets. It now acts at both input ports and in the sender.
- One QP's back-to-back fragments were reassembled at 52.6% of line rate at
  64 bytes (76.6% at 129, 90.3% at 256), because a fragment's reservation
  request waited for the decision of the previous fragment of its QP, and
  that decision waits for the fragment's last word in the pool. A fragment
  now requests as soon as its header is parsed, and a refusal is final only
  for a request made when every earlier fragment had decided (Reservations,
  rule 5, checked again in both Murphi models).
- The report queue served RECORD_ERROR ahead of DROP and FLUSH_DONE behind
  segmenter reports.

The bench on the RTL before the mends, with the new cases:

.. code-block:: text

   ERROR enable: words of packets and frames offered to a disabled channel were taken: channel 0 after 50 cycles: 2 words, 3 beats; ...
   ERROR enable: channel 2 started a link_tx packet 715 core cycles after its CONTROL bit was cleared
   ERROR reports channel 0: FLUSH_DONE left after all 12 IB_PSN_ERROR reports that waited with it
   ERROR reports channel 2: DROP left after all 14 RECORD_ERROR reports that waited with it
   ERROR reassembler: one queue pair's 64-byte fragments fell up to 394.0 core cycles behind the wire in 459.2 (channel 3, 53.8 % of line rate)
   FIGURE line_rate_pct 52.6

and on ``e0eec9f``: every run passes and ``FIGURE line_rate_pct 100.0``.

The flow reads the flat targets (``flow/sar_channel/flat_targets.tcl``, 438
capture pins, every one still in the new netlist) with the SDC from the tree
stage on, now by default, as run 38 did from run 36's placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 39
     - Run 36 (run 38 from the tree stage)
     - Time, memory
   * - synthesis to placement
     - 118,749 cells after synthesis
     - 119,057
     - 16 min
   * - tree
     - 1,186 hold buffers, hold +8.0 ps against the targets and the 14 ps
       margin, setup +0.43 ps after the repair
     - 2,129 (run 38: 1,994 endpoints, -15.1 ps left)
     - 14 min, 2.7 GB
   * - global route
     - 0 overflow; 39 hold buffers, hold +14.0 ps with the targets and the
       margin, setup +0.10 ps; 125,651 cells
     - 30 (run 38: 1,598, hold +14.0, setup +0.26; 126,704 cells)
     - 19 min, 3.8 GB
   * - detailed route
     - 32,016, 3,417, 1,989, 61, 11, 11, 0 violations
     - 31,278, 2,960, 1,782, 26, 5, 5, 0 (run 38: 32,250, 3,232, not
       finished)
     - 102 min, 40.9 GB
   * - threshold swaps
     - none needed: setup +3.76 ps at SS, hold +4.39 ps at FF, against the
       project's SDC without the targets
     - 2 swaps, +5.36 and +6.42 ps
     - 3 min
   * - finish, GDS, three views
     - 125,651 placed cells
     - 124,216
     - 14 min

From an empty folder to the partition's views took 2 h 50 min on eight
threads, beside the top's bench, coverage and mutants (four threads) for its
first 15 minutes.

Sign-off
--------

``signoff run signoff/sar_channel.toml -D build=build -j 6 --record --out
build/signoff/sar_channel`` (signoff 1.6d, six threads beside the top's
build, 57 minutes). The figures moved with the RTL, so the run records them
in ``runs/signoff.csv`` in place of run 23's, and the record check is not
compared in this run:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 2806 s
     survivor 97 (control): rtl/sar_roce_parser.sv:79: u_roce_parser.in_take stuck at 1 ...
     survivor 98 (control): rtl/sar_stage.sv:305: '|open_rows' stuck at 0, in the logic of u_stage.resv_settled
   figures: ... cell_area_um2=19013 ... power_mw=57.19 ... setup_slack_ns=0.00376
     hold_slack_ns=0.005248 timed_endpoints=71005
   SIGNOFF PASS sar_channel: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 39
     - Run 36 (= run 23)
   * - setup at SS / hold at FF
     - +3.76 ps / +5.25 ps
     - +5.6 ps / +6.9 ps
   * - clk_core mean arrival at SS, skew
     - 264.2 ps, 88.0 ps
     - 265.2 ps, 76.0 ps
   * - placed cells, cell area, utilization
     - 125,651, 19,013 um2, 60.5%
     - 124,216, 18,872 um2, 60.1%
   * - die
     - 153.5 x 211.1 um
     - 153.5 x 211.0 um
   * - power, static IR drop (VDD, VSS)
     - 57.2 mW, 0.40% and 0.38%
     - 56.7 mW, 0.37% and 0.41%
   * - coverage (lines, branches), mutants (all, control)
     - 99.5%, 99.2%; 30 of 30, 18 of 20
     - measured on earlier RTL only

The second control survivor is new: it lets a request start while a
promotion is pending. The case that catches it is the next test work
(``doc/verification.rst``, Known survivors).

What follows
------------

The top is built against these views (run 40), then flat timing and the clock
figures over both levels show whether the flat targets read from the tree
stage on close flat hold. Not run here: flat timing, which needs the top.
