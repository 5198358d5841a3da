Run 18: sar_channel on the clock-gate RTL, routed and judged by sign-off
========================================================================

Run 18 builds the partition from synthesis (rtl at 2311c75, the flow of
commits 9b55a5a and 8575eae, ``make abstract-sar_channel-final``, four
threads to placement and eight from the tree on) through detailed routing,
GDS, its views and a whole sign-off run (``make signoff-sar_channel``). It is
the second of the partition's clock tree attempts and its first detailed
route on the new RTL.

Changes against run 14
----------------------

- The four masters whose adjacent input pins, one site apart, held 471 of
  run 10's 1,425 pin-access markers (AO221x1, AO221x2, OA33x2, AO32x1) are
  left out of the partition's cell list.
- Hold buffers (BUFx2 R) get a site of room on each side before the
  legalization of the tree stage's and the global-route stage's repair.
- The SDC's clock ports keep the specification's BUFx4 driver (run 14 was
  built with BUFx16f there).
- Each clock gate's branch is padded at the gate's output to the core
  tree's mean, as the divided trees are at their pins.
- The detailed router runs without a pass cap short of its own.

What the tree stage showed
--------------------------

The first tree of this run put 11,311 hold buffers into repair (7,503
endpoints, worst -52.5 ps at FF with placement estimates). With the hold
buffers taken out again, 2,939 of the failing endpoints were scan inputs and
526 data inputs, all clk_core to clk_core; the worst launched from a gated
branch of ``u_stage`` (135 ps at FF) into an ungated register at 205 ps.
The tree stage was stopped, and each of the 76 clock gates' branches padded
to the core tree's mean (most took none to two delay buffers). That run put
10,704 hold buffers into repair (7,709 endpoints, worst -48.4 ps), so the
gates' branches were not the main cause. Run 14, on the same RTL, took
1,951; what differs in the tree between the two runs (the clock ports'
driver, the cell list) is not yet traced, and the count stands as measured.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (global route)
     - Run 18
   * - clk_core at SS, mean / latest
     - 247.8 / 281.8 ps
     - 268.6 / 296.3 ps (extracted)
   * - clk_core at FF, mean / latest
     - 175.9 / 208.3 ps
     - 170.9 / 195.5 ps (extracted)
   * - clk_div2, clk_div4 at SS, mean
     - 257.9, 254.3 ps
     - 273.6, 265.1 ps (extracted)
   * - hold buffers, tree and global-route stages
     - 1,951 and 756
     - 10,704 and 969
   * - global-route overflow
     - 0
     - 0
   * - detailed route
     - killed by the memory limit
     - 30,770 violations after the first pass, 0 after the eighth (pass 7),
       84 minutes, 40.3 GB at eight threads
   * - setup at SS (project report, extracted)
     - -0.3 ps at global route
     - +10.6 ps
   * - hold at FF (project report, extracted)
     - +7.0 ps at global route
     - -2.0 ps on 6 endpoints
   * - cell area
     - 19,363 um2 (61%)
     - 19,603 um2 (62%)
   * - cells (sign-off's count)
     - 
     - 109,267 of the 240,000 allowed

Sign-off
--------

``make signoff-sar_channel`` on this layout, signoff 1.6d. The first run
ended SIGNOFF FAIL, failing also on the pending rows that it had cleared and
on the recorded figures of run 10; with those rows removed, a second run
with ``--record`` ended SIGNOFF OPEN, 24 checks passed, open: structure,
slack, gatesim (excerpt in ``runs/signoff-18.txt``, figures in
``runs/signoff.csv``). Routing, drc (71 of 352 windows, the command's
sample), lvs, electrical, clocks, sdc, constrained, exceptions, ir, crossings,
equiv, bench, coverage, mutants, power, grid, placement and size pass. Run
10's rows for routing (3,563 router violations), drc (six rules), lvs (109
shorts) and electrical (28 pins over the slew limit) are cleared.

Still failing:

- structure: ``clk_div2`` and ``clk_div4`` have two drivers, and
  ``clock_delay_0.A`` and ``clock_delay_7.A`` none. The padding of a tree
  driven by a port moved the port onto the new net at the chain's input, but
  the netlist names a port's net after the port, so the chain's last buffer
  drives the port's name. The padding now renames the two nets
  (``flow/common/clock_pad.tcl``); this layout predates that.
- slack: hold at FF -2.5 ps on 4 endpoints in func
  (``u_qp_table/reasm_ib_dest_qpn[11]`` into ``u_stage/g_send[3].stored_entry[153]``)
  and -0.9 ps on 2 in shift. Setup is met in both modes at every corner,
  and run 10's shift output hold (-35.3 ps on 321 outputs) is gone, since
  the divided trees now reach their registers with the core tree.
- gatesim: every test on the synthesized and the final netlist stops at
  3.485 ns, within the first four core cycles, on the bench's check that
  clk_div4 outputs do not change twice within four core periods. The
  variant that starts every flip-flop at one passes the resets test; the
  default start fails. Not yet diagnosed further: the check counts changes
  from time zero, before reset has set the registers.

Mutants: the run's sample caught all it judged, with two survivors noted,
97 (``u_roce_parser.in_take`` stuck at 1) and 105 (``hdr_valid`` stuck at 1
in ``u_stage``), which want a sharper test.

Picture: ``runs/18-sar_channel-routed.png`` (cells by unit).
