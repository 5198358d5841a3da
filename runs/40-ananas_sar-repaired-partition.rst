Run 40: ananas_sar against the repaired partition
=================================================

Run 40 builds the top from synthesis with ``make gds-ananas_sar`` at commit
``abbcae9`` (eight threads), against run 39's views. The top's own RTL is
unchanged since ``a1578fa``; the partition's views are those of the repaired
RTL and of the flat targets read from the tree stage on. The flow is run 37's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 40
     - Run 37 (= run 33)
     - Time, memory
   * - synthesis to placement
     - 
     - 
     - 12 min
   * - tree
     - 317 hold buffers
     - 260
     - 4 min, 2.0 GB
   * - global route
     - 0 overflow at the first route; 37 hold buffers, hold +8.0 ps with the
       margin
     - 487
     - 58 min, 4.0 GB
   * - detailed route
     - 29,782, 5,334, 3,846, 248, 12, 3, 3, 0 violations
     - 29,357, 5,249, 3,808, 149, 6, 3, 3, 0
     - 43 min, 11.0 GB
   * - hold ECO
     - 74 endpoints, 63 hold buffers, 15 slew buffers halfway, 155 nets
       routed again, 0 router violations, 31 of 31 wide wires put back
     - 62 cells, 0 violations
     - 22 min
   * - threshold swaps
     - 7 kept of 9 tried and 1 hold swap; setup -57.3 to -23.5 ps at SS on
       one endpoint, hold at FF +2.73 ps
     - 17 + 4 swaps, setup +1.78, hold +2.12 ps
     - 5 min
   * - finish, GDS
     - 
     - 
     - 10 min

From synthesis to GDS took 2 h 35 min, beside the partition's sign-off for
its first hour.

The last setup miss
-------------------

The threshold swaps leave one pool read path, which sign-off reports too:

.. code-block:: text

   fail setup/func/SS: -0.023535 ns (at least 0), u_pool/gen_bank[1].u_sram/u_ram/rd_out[62]
     to u_pool/read_data[446]$_DFF_P_/D; 1 of 13445 endpoints miss
   note: paths that touch fakeram_256x128 are estimates: the timing views are typical only

Bank 1 lies at the west end of the band and is clocked from channel 0's
register tree, while ``read_data[446]`` was placed at the east end, under
channel 3's tree. The read data crosses the band through a 146 ps wire
buffer and two placement buffers, and the capture clock leaves the trunk's
east branch, so the swaps, which move no cell, cannot take the 57 ps. The
figure rests on the SRAM's typical-only view and is an estimate. A
register placed beside its bank, or a buffer ECO on the routed database, is
the next step; neither was run.

Sign-off also reports one slew above 320 ps, on ``scan_out_14_buffer/Y``
(349 ps at SS, in both modes), which the ECO's slew mend did not reach.

Flat timing over both levels
----------------------------

``make flat-timing`` on runs 39 and 40 (func mode):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 40 with run 39
     - Run 33 with run 23
   * - setup at SS, clk_core
     - -40.2 ps on 486 endpoints (clk_div2 to clk_core: ``u_roce_builder/u_gearbox/taken`` into
       ``u_segmenter/report_entry`` of channel 2)
     - -11.0 ps on 33
   * - hold at SS, clk_div2
     - -32.6 ps on 13 endpoints (``u_gearbox_down/enable_div2`` into
       ``in_ready`` on all four channels, and ``box_data[224]``)
     - -38.2 ps on 273
   * - hold at FF
     - clk_div2 -15.9 ps (17), clk_core -2.0 ps (11), clk_div4 +4.8 ps
     - -29.1 ps (169), -4.4 ps (176), -2.9 ps (7)

The flat targets met at the partition's global route close most of the hold
misses: 13 clk_div2 endpoints at SS where there were 273. The worst is a new
crossing, ``enable_div2`` into ``in_ready`` (the channel enable on clk_div2,
added with the repaired RTL), for which the targets file, made from run 33,
holds no target. The extra hold buffers on the divided capture pins cost
setup on the crossings back into clk_core, which now miss by up to 40.2 ps
where they missed by 11.0.

Shift mode meets flat (hold +27.1 ps at SS, +3.3 ps at FF).

Clock figures
-------------

``make clock-figures`` at SS on runs 40 and 39. At FF clk_core reaches
443.9 ps with 78.4 ps of skew, and the window is 28.5 ps, all within their
limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 with run 39
     - Run 33 with run 23
   * - clk_core insertion, skew
     - 654.4 ps (limit 595), 115.6 ps (limit 100)
     - 663.2 ps, 126.0 ps
   * - clk_div2 insertion, skew
     - 672.9 ps, 73.2 ps
     - 659.4 ps, 73.4 ps
   * - clk_div4 insertion, skew
     - 609.5 ps, 16.3 ps
     - 618.2 ps, 26.0 ps
   * - launch and capture window
     - 66.6 ps (limit 100)
     - 58.4 ps

Not finished when this record was written: the top's sign-off on run 40
(``signoff run signoff/ananas_sar.toml -D build=build -j 6 --out
build/signoff/ananas_sar``, started 09:54; its output up to 72 minutes is
``runs/signoff-40-partial.txt``). It had reported slack and electrical as
failing on the items above, sdc open on its tool rows, and 23 other checks
passing, among them routing, lvs, ir, power, gatesim, clocks, bench and
mutants; drc, levels, goals and record had not reported. Not run: the scan shift
simulation, the SLVT share, the IR sum and the hand-off views.
