# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock gates that make the divided clocks. It is built in
ASAP7 for a 1.0625 GHz core clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 27, whose placement and routing runs 29 and 33 keep): 664 x 361 um, the four partitions along the south edge, the SRAM pairs in the band above them and the configuration and reset copies along the partitions' north edges; top cells coloured by unit](runs/27-ananas_sar-routed.png)

The design is **not signed off as a whole**: the partition is; the top
is not. The partition RTL of commit `e0eec9f` applies the CONTROL enable at
the ports and in the sender, lets one QP's back-to-back fragments reach line
rate (a reservation is requested before the earlier fragments decide), and
enters `qp_out` reports in the documented order. The partition was built
again on it (run 39) and signs off. The top, whose own RTL is unchanged since
`a1578fa`, was built against run 39's views (run 40, flow of commit
`abbcae9`): it routes clean, and its sign-off reports one pool read path at
-23.5 ps (an estimate on the SRAM's typical-only view) and one `scan_out`
slew of 349 ps against 320 ps, both listed in `signoff/pending`. Flat over
run 40 and run 39, hold misses on 13 clk_div2 endpoints at SS (-32.6 ps)
where run 33 missed on 273, and setup on the crossings back into clk_core
falls to -40.2 ps (`runs/40-ananas_sar-repaired-partition.rst`). The other
top figures below are those of run 33 and its rebuild, run 37, against the
partition of the earlier RTL (`2311c75`). Run 37's sign-off
(`runs/signoff-37.txt`) gives SIGNOFF OPEN with 29 checks passing, routing,
slack, electrical, drc, lvs, ir, clocks and levels among them, and one open:
sdc, whose rows are a fault of the command (`tool:` rows in
`signoff/pending`). The clock figures and flat timing over both levels, which
the project's own scripts measure, are not met on run 37.

After the first full pass (runs 10 and 11), the divided clocks are made by two
clock gates beside the clk_core pin, and each partition receives the gates'
enables one cycle ahead (`clk_div2_next`, `clk_div4_next`), from the flat
clock report of run 11 and review findings C3 and C5 (rtl `2311c75`). The top
holds a copy of the configuration registers (rtl `b6c99f8`) and of the
reset's second stages (rtl `a1578fa`) for each partition.

The partition (153.5 x 211.1 um) is **signed off** on the current RTL: run
39 (rtl `e0eec9f`, flow of commit `df9dec1`, from a clean `build/`) gives
SIGNOFF PASS with 27 checks (`runs/signoff-39.txt`; the record check is not
compared in a run that records the new figures). Its flow reads the flat
targets (`flow/sar_channel/flat_targets.tcl`) with the SDC from the tree
stage on. The earlier partition, run 23 (rtl `2311c75`, built again as run
36 at commit `3a67c14`), gave SIGNOFF PASS with 28 checks
(`runs/signoff-36.txt`) and passed the release bars
(`runs/signoff-release-23.txt`).

The top (664.1 x 361.0 um) is run 27 (rtl `a1578fa`) taken through its ECO
stages again as run 33, with the flow of commit `aee2e87`, and judged against
the partition's signed-off views (`runs/signoff-33.txt`). Flat over both
levels, the divided clocks and the launch and capture window meet their
limits; clk_core insertion (663.2 ps at SS against 595) and skew, and flat
timing on the core and divided crossings inside the partitions, do not.

Runs 36 and 37 built both levels again from a clean checkout at commit
`3a67c14` on a new machine (`make abstract-sar_channel-final`, then `make
gds-ananas_sar`, 4 h 41 min on eight threads), and gave run 23's and run 33's
databases stage by stage, with the same sign-off results, checks and
hand-off views. Partition figures in this README come from run 39 and top
and flat figures from run 33, reproduced by run 37, unless the table names
another run.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing is SS
for setup and FF for hold with 5% derates, from the project's report or the
flow's unless the sign-off command is named. Global-route figures are
estimates before extraction. Pool figures rest on the SRAM's typical-only view
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +3.76 ps in sign-off (func; every corner and shift met), with no threshold swap (run 23: +5.6 ps after 2) | 39 |
| Hold at FF, partition | met | +5.25 ps in sign-off, func and shift; with the flat targets from the tree stage on, 1,186 hold buffers at the tree stage and 39 at global route, where hold meets the targets with the 14 ps margin | 39 |
| Partition clk_core tree at SS | within the cap with the trunk | 264.2 ps mean arrival in sign-off; 88.0 ps skew | 39 |
| Partition routing, DRC, LVS, slew | clean | 0 router violations in 7 passes (102 min, 40.9 GB); sign-off's routing, drc, lvs and electrical pass | 39 |
| Top trunk, longest (590 um) | 220 ps planned | 147 ps at SS routed and extracted alone (156 ps between neighbours) | 12 |
| Top clock pins of the partitions | core and divided reached together | late arrivals at SS within 1.1 to 26.6 ps of each other at each partition's pins (run 26, the top's own session); the early core arrival against the late divided one is what flat timing misses on | 26 |
| Top global route | no overflow | 0 overflowing gcells at the first route; after the repair, 41 gcells over by 1 to 8 in the stage's last congestion report, left to the detailed router (run 27's record gives 82 over by at most 5, from a report that was not kept) | 37 |
| Setup at SS, top, repaired partition | met | -23.5 ps in sign-off on one pool read path (bank 1 to a register placed at the band's east end; estimate), after 7 threshold swaps (-57.3 ps before) | 40 |
| Setup at SS, top | met | +2.5 ps in sign-off, every corner and shift met, after 17 threshold swaps (-16.6 ps before them in the flow, on the pool's read paths, the clk_div4 enable register, `link_rx_valid` input buffers and the register bank's counters); estimates where the SRAM is on the path | 33 |
| Hold at FF, top | met | +4.0 ps in sign-off, func and shift; +2.12 ps in the flow after 4 swaps to slower thresholds (-4.51 ps before) | 33 |
| Top routing | clean | 0 router violations after eight passes (30 min, 10.7 GB) and after the hold ECO, whose router sees the trunks' wide segments as drawn; sign-off's routing, drc and lvs pass (run 29: 6 M6 spacing markers beside the trunks) | 27, 33 |
| Top slew | 320 ps at every pin | 0 pins over in sign-off (run 27: 5 on the `scan_mode` port's net; run 26: 32 on the pool's long routes) | 33 |
| Insertion delay, clk_core | 595 ps | 663.2 ps at SS, 437.6 ps at FF, flat (669.2 ps at SS in run 26) | 33 |
| Clocks flat, repaired partition | as above | clk_core 654.4 ps at SS and skew 115.6 ps (fail), 443.9 and 78.4 ps at FF; clk_div2 672.9 and clk_div4 609.5 ps, skews 73.2 and 16.3 ps, window 66.6 ps at SS (28.5 ps at FF), all met | 40 with 39 |
| Insertion delay, divided clocks | 714 ps | 659.4 and 618.2 ps at SS, 420.6 and 408.4 ps at FF, flat | 33 |
| Skew per domain | 100 ps | clk_core 126.0 ps at SS and 73.1 ps at FF; clk_div2 73.4 ps, clk_div4 26.0 ps at SS, flat | 33 |
| Core/divided launch and capture window | 100 ps | 58.4 ps at SS, 34.0 ps at FF (155.7 ps in run 24), flat | 33 |
| Flat timing over both levels, repaired RTL | met | func setup -40.2 ps at SS on 486 clk_div2 to clk_core endpoints; func hold -32.6 ps at SS on 13 clk_div2 endpoints (the new `enable_div2` crossing, which the flat targets of run 33 do not name), at FF -15.9 ps (clk_div2, 17), -2.0 ps (clk_core, 11), clk_div4 met; shift met | 40 with 39 |
| Flat timing over both levels | met | func setup -11.0 ps at SS on 33 clk_core endpoints (the clk_div2 to clk_core crossing in partition 3's builder, and `link_rx_valid` into the partitions' parsers, -7.1 to -6.2 ps); func hold -38.2 ps at SS on 273 clk_div2 endpoints, and at FF -29.1 ps (clk_div2), -4.4 ps (clk_core), -2.9 ps (clk_div4), on the crossings inside the partitions; shift met (hold +28.7 ps at SS, +4.0 ps at FF) | 33 |
| Line rate, workload on RTL | at least 100% | 100.0% with two interleaved QPs and with one QP per channel at 64, 129 and 256 bytes (bench on rtl `e0eec9f`; 52.6% with one QP on the RTL before it); a planted one-cycle bubble every 100 frames reads 99.8% | bench |
| Partition size | 240,000 cells at most (twice the corrected plan of 120,000) | 125,651 placed cells in sign-off (118,749 after synthesis) | 39 |
| Partition starting utilization | 56% | 56% at the floorplan, 60.5% routed | 39 |
| Die area | partition 34,000 um2, top 302,500 um2 at most | 32,409 um2 (153.5 x 211.1 um) and 239,741 um2 (664.1 x 361.0 um) in sign-off | 39, 29 |
| Channels between partitions | 12 um at most | 10.2 um (`make check-floorplan-final`) | 33 |
| SLVT share | 28% of cells at most | 17.1% partition, 18.8% top, 17.2% with the partitions (`make slvt-share`, on the final netlists) | 23, 33 |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.40% (VDD) and 0.38% (VSS) in sign-off (run 39); top 0.61% (VDD) and 0.42% (VSS) (run 33); sum on runs 23 and 33 0.97% VDD and 0.83% VSS (`scripts/ir_sum.py` on both reports) | 39, 33 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 27 checks on run 39 (`runs/signoff-39.txt`; run 36: 28, and 28 with the release bars on run 23); top SIGNOFF OPEN, 29 checks pass, open: sdc, whose rows are tool rows (`runs/signoff-37.txt`; run 33: 28 and the same open row), and with the release bars SIGNOFF FAIL, 29 pass, sdc failed (`runs/signoff-release-37.txt`) | 36, 37 |

## Closed and open

Closed:
- The partition is signed off on the current RTL (run 39, SIGNOFF PASS with
  27 checks): its scan chains are ordered along the built clock tree, the
  flat targets are met at the tree stage and global route with a 14 ps hold
  margin, and the router ends clean without a pass cap. The scan shift
  simulation passed on the four chains of run 23's partition (23,177
  flip-flops) and on all 20 chains of run 33's top with that partition four
  times; it has not been run on run 39.
- At the top, run 37's sign-off (run 33's database built again) passes every check but sdc: routing, levels, slack, electrical, drc, lvs, parasitics, clocks, constrained, exceptions, ir, grid, structure, crossings, gatesim, equivalence, rtl, bench, coverage, mutants, macros, corners, placement, power, goals and record.
  The ECO's router sees the trunks' 160 nm segments as drawn
  (`flow/common/wide_wires.tcl`), so the nets it routes again keep the LEF's
  72 nm beside them (run 29: six M6 markers); the ECO stage mends slew on
  routed nets that the router took around the SRAMs with a buffer halfway,
  and buffers the `scan_mode` port (run 26: 32 slew pins, run 27: 5); each
  partition takes its resets from copies of its own beside its pins (run
  26's flat setup miss of -15.7 ps from the single reset register is gone).
- Flat over both levels, the divided insertion, both divided skews and the
  core/divided launch and capture window meet their limits, and shift timing
  is met.
- Specification, interface, review table (findings R1 to R14, C1 to C6 and
  E1 to E3) and integration documents, and the reference and Murphi models
  (`make model`).
- RTL of both levels with the clock-gate divider, and the self-checking
  testbench: twelve runs, among them realignment in mid-traffic at every
  wrong phase on all four channels (review C3) and `div_align` at each phase
  around core reset entry (C5), the CONTROL enable at the ports and in the
  sender, the order of `qp_out` reports, and one QP's back-to-back fragments
  at the wire rate. All pass on rtl `e0eec9f`. Coverage 99.6% of lines and
  99.3% of branches at the top, 99.5% and 99.2% in the partition; the
  partition's draw catches 30 of 30 mutants and 19 of 20 in control logic
  with the bench of `b1202d6` (run 39's sign-off, before the bench's
  hand-over case, left `sar_stage.sv:305` alive); the remaining survivors
  are argued in `doc/verification.rst`. The line rate reads 100.0%.
- Run 11's and run 18's gate-level failures are diagnosed; the gate-level
  items pass at both levels (runs 23 and 29).
- The routed trunk trial (run 12) sets the trunks' repeater spacing; the
  supply grids follow review C4.
- CI runs its parts side by side: 15 min 57 s on a clean clone with an empty HOME
  at commit `3a67c14`, beside the partition's build on a new machine.

Open (each stands in `signoff/pending` with its figure):
- The top is not signed off: sign-off's sdc check stays open on its tool
  rows (below), and the clock figures and flat timing miss. The top has not
  yet been built against the repaired partition; run 40 does so.
- Clocks, flat: clk_core insertion 663.2 ps at SS against 595 ps after three
  attempts (runs 15, 24 and 26, each recorded): the partition's tree (270 ps
  at SS) and the trunk from the west clk_core pin to the partitions' pins
  (about 320 ps) make the 592 ps mean by themselves. clk_core skew 126.0
  ps at SS.
- Flat timing: the crossings between clk_core and the divided clocks inside
  the partitions miss hold by 38.2 ps at SS and 29.1 ps at FF, and one
  clk_div2 to clk_core crossing misses setup by 11.0 ps at SS. With the
  SDC's derates the top's core and divided trunks share no path after the
  clk_core pin, so a crossing's launch takes one trunk's early arrival and
  its capture the other's late one, which the partition, timing its pins as
  ideal, does not see (66.9 ps apart on the worst gearbox bit in run 26).
  Three attempts have not finished: 76 ps of hold uncertainty between the
  partition's clocks from its tree stage on (run 28, stopped in global
  route), and the routed partition's ECO with per-pin targets from flat
  timing (`make flat-targets`; runs 34 and 35, 1,332 and 944 cells, each
  stopped in its router after two passes, where DRT-1231 on the same two
  `u_qp_table` pins sent the router back to its first pass). A fourth reads
  the same targets with the SDC from the tree stage on (run 38,
  `CHANNEL_TREE_TARGETS`), so that the hold repair meets them before
  routing: at global route it met them with 1,598 hold buffers, no overflow
  and setup +0.26 ps; its detailed route follows run 36's over its first two
  passes (3,232 violations after the second) and did not finish. The
  partition of run 39 is built this way by default, on the repaired RTL,
  and is signed off; flat timing over both levels waits for the top against
  its views (run 40). The `link_rx_valid` input
  paths into the partitions' parsers miss setup by up to 7.1 ps flat;
  taking out the top's input buffers (run 31) put the partitions' link pins
  below hold at FF.
- Sign-off's sdc check reads the MAC and QP port budgets, which count from
  the partitions' registers through their views' clock tree path, as outside
  the limits (tool rows in `signoff/pending`, tried again in run 37's sign-off:
  unchanged); the project's flat timing, where those registers are in the
  session, stands in.
- `make handoff` builds and reads back every view of run 23's partition and
  run 33's top (again on runs 36 and 37, with the same models); the top's timing models have no arc on the MAC and QP pins,
  whose clocks are generated inside the top, and the read-back fails there.
  The top's models give clk_core tree latencies that are not those of its
  sinks (run 33's FF model: 192.5 and 205.6 ps, where OpenSTA's own latency
  report on run 29 gives 186.5 ps at the earliest partition pin and 421.5 ps
  at the latest sink); the cause was not found, and the integration notes
  send the reader to the flat figures.
- The partition's writer stops the parser when more than 10 words wait in its
  16-word alignment FIFO, so `mac_rx_ready` drops for 2 to 4 clk_div2 cycles
  in most fragments from 1 KB on; it costs no rate.
- Release 1.0 (`doc/release_notes.rst`, tag `v1.0`) was made on runs 23 and
  26 with the top open.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3,
and the Debian package `rumur` for the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the partition flow through placement with its checks, early sign-off of both levels (`.ci/run` calls it) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff`, each read back by the tool that consumes it (`make handoff-readback` alone) |
| `make gds-sar_channel`, `make gds-ananas_sar` | one level to GDS, stage by stage |
| `make timing-sar_channel REPORT_STAGE=5_1_grt` | timing and clock arrivals of a saved stage |
| `make scan-shift four-state slvt-share flat-timing clock-figures` | the project's own checks, one by one |
| `make flat-targets` | from flat timing over both levels' final databases, clock uncertainty on the partition's capture pins below 5 ps (`flow/sar_channel/flat_targets.tcl`, read by the partition's tree stage and global route; `CHANNEL_TREE_TARGETS=` builds without it) |
| `make model` | the two Murphi models |

`make ci` (through `.ci/run`, on a clean clone with an empty HOME) took
18 min 15 s at commit `abbcae9` on the machine's 15 cores, beside the top's
global route: the bench and mutants of both levels run beside the partition's flow to
placement, then the partition's checks, its early sign-off and the top's
synthesis with its early sign-off run side by side (`scripts/ci_parts.sh`,
which keeps each part's log in `build/ci-parts`).

The partition's hold ECO with buffers (`CHANNEL_ECO=1` or `both`) is not
used by the default build and stays outside CI; it last ran at commit
`8e8aab0` (run 35).

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes; `BUILD=` points the flow and the sign-off
configurations at another folder.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the
  derived sizes and margins
- `doc/interface.rst`: ports, records and registers, and the outcome wherever
  requests meet
- `doc/design_review.rst`: review findings, fixes and the run that covers each
- `doc/verification.rst`: the test plan, coverage and mutant results
- `doc/integration.rst`: hand-off notes for chip integration
- `doc/release_notes.rst`: release 1.0, its runs, open items and what was not run
