Runs
====

Every flow run that decided something, newest last. Timing is SS for setup
and FF for hold, with ideal clocks at placement and propagated clocks from the
clock tree on, with the parasitics of the stage reached (placement estimates,
global routes, or extraction once routed). Areas are cell area. The top's pool
figures rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (placement, or global route)
     - DRC
     - Area (um2)
     - Record
   * - 01
     - sar_channel
     - 0eb1d5a
     - detailed placement
     - -113.5
     - -16,139.9
     - -0.2
     - 0.10
     - not routed
     - 17,817 (55.1%)
     - 01-sar_channel-placed.rst
   * - 02
     - sar_channel
     - fffcf4e
     - detailed placement
     - -25.3
     - -92.8
     - -0.0
     - 0.10
     - not routed
     - 17,807 (55%)
     - 02-sar_channel-placed.rst
   * - 03
     - ananas_sar
     - ff95b09
     - detailed placement
     - -4.9
     - -6.6
     - +6.4
     - 0.099
     - not routed
     - 149,651 with partitions and SRAMs (50.3%)
     - 03-ananas_sar-placed.rst
   * - 04
     - sar_channel
     - fffcf4e
     - clock tree
     - -0.2
     - -0.2
     - +5.3
     - 0.10
     - not routed
     - 19,630 (61%)
     - 04-sar_channel-cts.rst
   * - 05
     - ananas_sar
     - fffcf4e
     - clock tree
     - -382.5
     - -1,763.2
     - -70.6
     - 0.099
     - not routed
     - 150,453 with partitions and SRAMs (51%)
     - 05-ananas_sar-cts.rst
   * - 06
     - sar_channel
     - fffcf4e
     - detailed route, first pass (38,456 violations; repair running)
     - +35.8
     - 0.0
     - -52.4
     - 0 (global route)
     - 38,456 after the first pass
     - 19,656 (61%)
     - 06-sar_channel-routed.rst
   * - 07
     - sar_channel
     - 6a5cfb9 (frozen)
     - GDS (router held to two passes)
     - +61.4 (project's report, without wire delay; see run 10)
     - 0.0
     - -40.6 (the same)
     - 0 (global route)
     - 4,011 after the second pass
     - 19,472 (61%)
     - 07-sar_channel-frozen.rst
   * - 08
     - ananas_sar
     - 6a5cfb9 (frozen)
     - global route; repair after it stopped (GRT-0232), then 325 edges over capacity, stopped in repair
     - -81.3
     - -502.1
     - met (flow, 8 ps margin)
     - 869, then 325 (global route, M6)
     - not routed
     - 147,373 with partitions and SRAMs (50%)
     - 08-ananas_sar-trunk.rst
   * - 09
     - ananas_sar
     - 6a5cfb9 (frozen)
     - detailed route and finish; GDS merge first stopped without the partition's GDS, rerun
     - -183.0 (flow, extracted)
     - -2,943.7 (flow, extracted)
     - -87.2 at global route (project's report)
     - 0 (global route)
     - 143 after the eighth repair pass
     - 147,722 with partitions and SRAMs (51%)
     - 09-ananas_sar-routed.rst
   * - 10
     - sar_channel
     - 6a5cfb9 (frozen)
     - GDS (router held to two passes); sign-off run whole
     - +0.8 (project's report, extracted, read back)
     - 0.0
     - +2.0
     - 0 (global route, pins two tracks apart)
     - 3,563 after the second pass
     - 19,435 (62%)
     - 10-sar_channel-routed.rst
   * - 11
     - ananas_sar
     - 6a5cfb9 (frozen)
     - GDS (router clean); hold ECO stopped (its router failed)
     - -110.8 (flow, extracted)
     - -504.4 (flow, extracted)
     - -23.5 (flow, extracted); -27.1 at global route, -106.6 there in the project's report
     - 0 (global route)
     - 0 after the fifth pass
     - 147,055 with partitions and SRAMs (51%)
     - 11-ananas_sar-views.rst
   * - 12
     - ananas_sar
     - none (trunk alone on an empty die)
     - detailed route and extraction of the longest trunk (trial)
     - 147.3 ps over 590 um at SS (rule c, BUFx12f every 147.5 um)
     - 
     - 
     - 
     - 
     - 
     - 12-ananas_sar-trunk-trial.rst
   * - 13
     - sar_channel
     - 6a5cfb9 (frozen)
     - global route (outline trial)
     - -40.8
     - -1,119.6
     - -48.4
     - 0 (global route)
     - not routed
     - 19,744 (63%)
     - 13-sar_channel-outline.rst
   * - 14
     - sar_channel
     - 2311c75
     - global route (detailed route stopped by the memory limit)
     - -0.3
     - -0.3
     - +7.0
     - 0 (global route)
     - not routed
     - 19,363 (61%)
     - 14-sar_channel-clock.rst
   * - 15
     - ananas_sar
     - 2311c75
     - clock tree; global route stopped without converging (4,437 congested gcells, trunks on M6)
     - -42.1
     - -210.5
     - -14.0 before the routing stage's repair
     - 
     - not routed
     - 
     - 15-ananas_sar-clock.rst
   * - 16
     - ananas_sar
     - 6a5cfb9 (frozen)
     - hold ECO on run 11's routed database
     - -110.8
     - 
     - -19.5 (3 endpoints)
     - 
     - 0 router violations
     - 
     - 16-ananas_sar-eco.rst
   * - 17
     - ananas_sar
     - 2311c75
     - clock tree; global route stopped without converging (4,616 congested gcells at the pool, x 250 to 300 um)
     - -13.5 (tree stage)
     - -23.1 (tree stage)
     - -0.2 before the routing stage's repair
     - 
     - not routed
     - 
     - 17-ananas_sar-pool.rst
   * - 18
     - sar_channel
     - 2311c75
     - GDS, views and sign-off (SIGNOFF OPEN: structure, slack, gatesim)
     - +10.6
     - 0
     - -2.0 (project report), -2.5 on 4 endpoints (sign-off)
     - 0 (global route)
     - 0 router violations; sign-off's drc passes
     - 19,603 (62%)
     - 18-sar_channel-routed.rst
   * - 19
     - ananas_sar
     - 2311c75
     - clock tree; global route stopped without converging (3,042 congested gcells at the pool)
     - -48.0 (tree stage)
     - -103.8 (tree stage)
     - +8.0 after the tree stage's repair
     - 
     - not routed
     - 
     - 19-ananas_sar-density.rst
   * - 20
     - ananas_sar
     - b6c99f8
     - global route converged (0 overflow with a 140 um band); the stage's repair ran past the session
     - -418.9 at global route before its timing repair, -266.1 when stopped (pool, estimate)
     - -5,959 before that repair
     - +8.0 after the tree stage's repair
     - 0 (global route, before repair)
     - not routed
     - 
     - 20-ananas_sar-band.rst
   * - 21
     - sar_channel
     - 2311c75
     - GDS and sign-off (SIGNOFF OPEN: slack); hold ECO stopped at about 800 router violations
     - +11.0 (sign-off)
     - 0
     - -2.5 on 4 endpoints (sign-off), -2.0 on 6 (ECO stage's extraction)
     - 0 (global route)
     - 0 router violations; sign-off's drc passes
     - 19,603 (62%)
     - 21-sar_channel-rebuilt.rst
   * - 22
     - ananas_sar
     - b6c99f8
     - detailed route (0 violations) and hold ECO (0 violations); no GDS
     - -42.6 extracted (configuration copies into u_channel_3); +0.5 at global route
     - -164.8 extracted
     - -22.6 extracted (clk_core, 60 endpoints), -4.4 on 1 after the ECO
     - 0 (global route)
     - 0 router violations
     - 
     - 22-ananas_sar-layers.rst
   * - 23
     - sar_channel
     - 2311c75
     - GDS and views, signed off (SIGNOFF PASS, runs/signoff-23.txt); tree stage with the scan chains in tree order (2,129 hold buffers), detailed route 0 violations in 7 passes (74 min, 39.8 GB), setup ECO by 2 threshold swaps
     - +5.6 in sign-off (+0.6 at global route)
     - 0.0
     - +6.9 in sign-off (+5.8 at global route)
     - 0 (global route)
     - 0 router violations; sign-off drc and lvs pass
     - 18,872 (60.1%)
     - 23-sar_channel-routed.rst
   * - 24
     - ananas_sar
     - b6c99f8
     - GDS, judged by sign-off against run 23's views (SIGNOFF FAIL, runs/signoff-24.txt); configuration copies apart (468), detailed route 0 violations in 8 passes (47 min, 10.6 GB), hold ECO 82 buffers with 3 router violations left at its fourth pass, setup ECO by 19 threshold swaps; built against run 21's partition views, six threads
     - -27.3 in sign-off; +3.5 in the flow (-36.6 before the swaps; +5.9 at global route)
     - -84.2 in sign-off
     - -3.1 in sign-off (func), -53.0 in shift at SS
     - 0 (global route)
     - 0 router violations, then 3 after the hold ECO; sign-off finds 1 open net and 6 M6 markers
     - 5,227 of own cells; 62.3% with partitions and SRAMs
     - 24-ananas_sar-routed.rst
   * - 25
     - ananas_sar
     - b6c99f8
     - detailed routing, stopped there (its stages were stale after a change to the func SDC); from synthesis against run 23's views, eight threads
     - +3.7 at global route
     - 0 at global route
     - -32.0 at global route (FF), u_pool/read_data[37] SI, which the repair did not mend in any round
     - 0 (global route)
     - not finished
     - not measured
     - 26-ananas_sar-routed.rst (hold mend)
   * - 26
     - ananas_sar
     - b6c99f8
     - GDS, judged by sign-off against run 23's partition (runs/signoff-26.txt); a repeater beside each clock root, chains stitched with the pclk registers last and put in tree order, hold ECO with delay buffers after its repair, setup ECO with register swaps at the top; detailed route 0 violations in 8 passes (35 min, 11.0 GB), eight threads
     - +2.56 in the flow after 9 threshold swaps (-34.2 before them, on the pool's read paths and the clk_div4 gating check); met in sign-off
     - 0 in the flow after the swaps
     - +3.06 in the flow (FF); met in sign-off, func and shift
     - 0 (global route)
     - 0 router violations, 0 after the hold ECO's third pass; sign-off's routing and lvs pass
     - see 26-ananas_sar-routed.rst
     - 26-ananas_sar-routed.rst
   * - 27
     - ananas_sar
     - a1578fa
     - GDS, judged by sign-off against run 23's partition (SIGNOFF FAIL on levels alone, the partition's report being older than rtl/ananas_sar.sv; runs/signoff-27-first.txt); reset copies per partition, trunk rule at 72 nm, slew mend and hold swaps in the ECO stages; detailed route 0 violations in 8 passes (30 min, 10.7 GB), eight threads
     - +1.6 in sign-off (+1.32 in the flow after 13 threshold swaps, -17.3 before them)
     - 0 in sign-off
     - +4.0 in sign-off (FF, func and shift); +2.06 in the flow after 4 hold swaps (-2.65 before)
     - 0 at the first global route; 82 gcells over by at most 5 after the repair, left to the detailed router
     - 0 router violations, 0 after the hold ECO's fourth pass; sign-off's routing, drc and lvs pass
     - 37,196 placed cells; 62.3% with partitions and SRAMs
     - 27-ananas_sar-routed.rst
   * - 28
     - sar_channel
     - 2311c75
     - global route, stopped there after 102 minutes in one incremental route; tree stage and global route with 76 ps of hold uncertainty between the partition's clocks (the tree stage's repair kept 3 buffers, global route inserted 1,138); the change was taken back
     - not measured
     - not measured
     - +14.0 at global route, before its incremental route
     - 0 (global route, before the repair)
     - not routed
     - not measured
     - 28-sar_channel-hold-trial.rst
   * - 29
     - ananas_sar
     - a1578fa
     - GDS from run 27's routed database through the ECO stages again, with a buffer beside the scan_mode port; judged by sign-off against run 23's partition (SIGNOFF FAIL: routing, and levels from a concurrent partition run; runs/signoff-29-first.txt); hand-off views built
     - +3.0 in sign-off (+3.01 in the flow after 23 threshold swaps, -13.6 before)
     - 0 in sign-off
     - +4.0 in sign-off (FF, func and shift); +2.76 in the flow after 3 hold swaps
     - as run 27
     - 0 router violations after the hold ECO's fourth pass; sign-off's drc and lvs pass, routing finds 6 M6 markers beside the trunks
     - 37,197 placed cells
     - 29-ananas_sar-eco.rst
   * - 30
     - ananas_sar
     - a1578fa
     - hold ECO from run 27's routed database with the trunks' wide segments shown to the router as rectangles; stopped after the router by the restore's check, which compared the wires' encodings (27 of 31 trunk nets written back by the router, segments and vias unchanged)
     - not measured
     - not measured
     - not measured
     - as run 27
     - 0 router violations after the ECO's fourth pass
     - not measured
     - 33-ananas_sar-eco.rst
   * - 31
     - ananas_sar
     - a1578fa
     - as run 30, with the 545 link_rx input buffers beside the partitions' pins taken out; stopped after the threshold swaps, before GDS, and the removal taken back
     - +3.23 in the flow after 14 threshold swaps (-16.87 before)
     - not measured
     - -5.04 in the flow on 87 endpoints at FF (run 29: +2.76); the hold repair found 81 endpoints and inserted 70 buffers
     - as run 27
     - 0 router violations after the ECO's fourth pass (691 nets routed again)
     - not measured
     - 33-ananas_sar-eco.rst
   * - 32
     - sar_channel
     - 2311c75
     - hold ECO on run 23's routed database with the first flat targets (each pin's flat shortfall only): 98 cells added; stopped in its router, the targets being too small
     - not measured
     - not measured
     - not measured
     - as run 23
     - stopped in the first pass
     - not measured
     - 34-sar_channel-flat-targets.rst
   * - 33
     - ananas_sar
     - a1578fa
     - GDS from run 27's routed database through the ECO stages with the trunks' wide segments shown to the router (31 of 31 wires put back unchanged), judged by sign-off against run 23's partition: SIGNOFF OPEN, 28 checks pass, open sdc (tool rows; runs/signoff-33.txt)
     - +2.5 in sign-off (+1.78 in the flow after 17 threshold swaps, -16.6 before)
     - 0 in sign-off
     - +4.0 in sign-off (FF, func and shift); +2.12 in the flow after 4 hold swaps
     - as run 27
     - 0 router violations after the hold ECO's fourth pass; sign-off's routing, drc and lvs pass
     - 37,197 placed cells
     - 33-ananas_sar-eco.rst
   * - 34
     - sar_channel
     - 2311c75
     - hold ECO and threshold swaps on run 23's routed database with the flat targets (extra uncertainty on 459 hold and 18 setup capture pins): 1,332 cells added, 2,549 nets routed again; stopped in detailed route after 56 minutes (2,552 then 902 violations, two restarts on DRT-1231); the partition stays run 23
     - -9.6 with the targets before the repair (+4.8 without)
     - not measured
     - -61.6 with the targets at FF before the repair (874 endpoints; +6.4 without)
     - as run 23
     - 902 router violations after the second pass, when stopped
     - not measured
     - 34-sar_channel-flat-targets.rst
   * - 35
     - sar_channel
     - 2311c75
     - as run 34 with the targets from the fast corner's need (hold on 425 pins, setup on 16, from run 33 with run 23) and one site of padding beside new cells: 944 cells added, 1,875 nets routed again; stopped in detailed route after 61 minutes (DRT-1231 on the same two u_qp_table pins as run 34; 2,102 then 847 violations); the partition stays run 23
     - -11.1 with the targets before the repair (+4.8 without)
     - not measured
     - -37.9 with the targets at FF before the repair (818 endpoints; +6.4 without)
     - as run 23
     - 847 router violations after the second pass, when stopped
     - not measured
     - 34-sar_channel-flat-targets.rst
   * - 36
     - sar_channel
     - 2311c75
     - GDS and views from a clean checkout at 3a67c14 on a new machine (``make abstract-sar_channel-final``): run 23's database again, stage by stage; sign-off SIGNOFF PASS, 28 checks (runs/signoff-36.txt)
     - +5.6 in sign-off (+5.36 in the flow after the same 2 threshold swaps)
     - 0.0
     - +6.9 in sign-off
     - 0 (global route)
     - 0 after the seventh pass
     - 18,872 in sign-off
     - 36-sar_channel-clean-build.rst
   * - 37
     - ananas_sar
     - a1578fa
     - GDS from a clean checkout at 3a67c14 on a new machine (``make gds-ananas_sar`` against run 36's views): run 33's database again, stage by stage; sign-off SIGNOFF OPEN, 29 checks pass, open sdc (tool rows, tried again; runs/signoff-37.txt); with the release bars SIGNOFF FAIL, 29 pass, sdc failed (runs/signoff-release-37.txt)
     - +2.5 in sign-off (+1.78 in the flow after 17 threshold swaps, -16.6 before)
     - 0 in sign-off
     - +4.0 in sign-off (FF, func and shift); +2.12 in the flow after 4 hold swaps
     - 0 at the first route; 41 gcells over by 1 to 8 in the stage's last congestion report (after the repair's incremental routes), left to the detailed router
     - 0 router violations after the eighth pass and after the hold ECO; sign-off's routing, drc and lvs pass
     - 37,197 placed cells
     - 37-ananas_sar-clean-build.rst
   * - 38
     - sar_channel
     - 2311c75
     - tree stage and global route with the flat targets in the tree stage's SDC (``CHANNEL_TREE_TARGETS``, commit 96e47c8), from run 36's placement; judged at global route, then detailed route started: 32,250 and 3,232 violations after its first two passes (run 36: 31,278 and 2,960), not finished in the session
     - +0.26 at global route (estimates)
     - 
     - +14.0 at global route with the targets and the 14 ps margin (estimates); 1,598 hold buffers there (30 in run 36)
     - 0 (global route, before and after the repair)
     - 3,232 after the second pass, not finished
     - 126,704 cells (124,216 in run 36)
     - 38-sar_channel-tree-targets.rst
   * - 39
     - sar_channel
     - e0eec9f
     - GDS and views from a clean ``build/`` at df9dec1 (``make abstract-sar_channel-final``): the repaired RTL (channel enable at the ports and sender, early reservation requests, report order), with the flat targets from the tree stage on by default; sign-off SIGNOFF PASS, 27 checks, figures recorded (runs/signoff-39.txt)
     - +3.76 in sign-off (+3.76 in the flow, no swap needed)
     - 0.0
     - +5.25 in sign-off; +14.0 at global route with the targets and the 14 ps margin (1,186 hold buffers at the tree, 39 at global route)
     - 0 (global route)
     - 0 after the seventh pass (32,016, 3,417, 1,989, 61, 11, 11, 0)
     - 19,013 in sign-off (125,651 cells)
     - 39-sar_channel-repaired-rtl.rst
   * - 40
     - ananas_sar
     - e0eec9f
     - GDS against run 39's views (``make gds-ananas_sar`` at abbcae9); flat timing over both levels: hold mostly met (13 clk_div2 endpoints at SS, -32.6 ps; FF -15.9 ps), setup at SS -40.2 ps on 486 clk_div2 to clk_core endpoints; the top's sign-off reports slack (one pool read path) and electrical (one scan_out slew) failing
     - -23.5 at SS in the flow and in sign-off, one pool read path (estimate; -57.3 before 7 threshold swaps)
     - -23.5
     - +2.73 at FF in the flow after 1 hold swap
     - 0 at the first route
     - 0 router violations after the eighth pass and after the hold ECO (63 hold buffers, 15 slew buffers)
     - 
     - 40-ananas_sar-repaired-partition.rst
   * - 41
     - sar_channel
     - 69613de
     - the disabled channel's decisions mended; placed and globally routed (826 hold buffers at the tree, 1,002 at global route, 0 overflow); the first detailed route held six markers beside the north pins from its 31st pass and was stopped in its 44th; routed again with a cap of 32 passes, which gave the same six markers pass for pass; the route mend unrouted 648 nets around them (2,515 and 1,443 violations after two passes), stopped on DRT-1231 at one gearbox pin in its third and started again, not finished
     - 
     - 
     - 
     - 0 (global route)
     - 6 after the 31st to 43rd passes of the first route
     - 
     - 41-sar_channel-disabled-channel.rst
   * - 42
     - sar_channel
     - 69613de
     - run 41 with a soft placement blockage 4 um deep under the MAC and QP pins and router seed 7: 2,397 hold buffers at the tree, 1,277 at global route (0 overflow); detailed route 32,225, 2,986, 1,703, 39, 5, 5, 0 violations in 3 h 15 min; SIGNOFF PASS with 27 checks (setup +3.75 ps, hold +6.24 ps)
     - +3.57 (extracted, after 1 threshold swap)
     - 
     - +6.27
     - 0 (global route)
     - 0
     - 19,098 (60.5%)
     - 42-sar_channel-pin-keepout.rst
   * - 43
     - ananas_sar
     - 69613de
     - the top against run 42, planned on its tree-stage views (TOP_PLAN_VIEWS=cts): 268 hold buffers at the tree, 108 at global route (0 overflow); detailed route 27,487, 4,964, 3,714, 185, 16, 2, 2, 0; ECO against the final views: setup -55.0 ps at SS (18 endpoints) to -47.5 ps (4) by sizing, hold -10.7 ps at FF (29) before 63 cells; the ECO's router 567, 43, 22, 0; sign-off FAIL (setup -42.4 ps on link_rx_valid, crossings, macros)
     - -47.5 (extracted, against the final views, before the threshold swaps)
     - 
     - -10.7 before the hold ECO
     - 0 (global route)
     - 0 before the ECO
     - 
     - 43-ananas_sar-run42-views.rst
   * - 44
     - ananas_sar
     - 69613de
     - the top against run 42's final views, its register and pclk trees padded to the partitions' mean: 318 hold buffers at the tree, 0 overflow and no setup miss at global route; detailed route 28,359, 5,096, 3,866, 146, 7, 2, 2, 0; ECO 42 cells, router 546, 8, 6, 0; sign-off FAIL with setup -22.7 ps at SS on link_rx_valid[0..3] (open), hold +4.1 ps
     - -22.7 (sign-off)
     - -0.083
     - +4.1 (sign-off)
     - 0 (global route)
     - 0
     - 5,161 (top's own cells)
     - 44-ananas_sar-mean-pad.rst

Cell counts per level
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - QP_COUNT
     - Cells after synthesis
     - Source
   * - sar_channel
     - 16
     - 102,742
     - unit synthesis, ASAP7 RVT typical, without the flow's settings
   * - sar_channel
     - 8
     - 121,109
     - run 01 (flow synthesis, three Vt flavours, scan flops)
   * - sar_channel
     - 8
     - 120,915
     - run 02
   * - ananas_sar (own logic)
     - 8
     - 27,124
     - run 03 (partitions as black boxes)
