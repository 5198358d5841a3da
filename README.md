# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock gates that make the divided clocks. It is built in
ASAP7 for a 1.0625 GHz core clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 26): 664 x 361 um, the four partitions along the south edge, the SRAM pairs in the band above them and the configuration copies along the partitions' north edges; top cells coloured by unit](runs/26-ananas_sar-routed.png)

The design is **not signed off as a whole**: the partition is, the top is not.
After the first full pass (runs 10 and 11, both to GDS and whole sign-off
runs on the RTL of commit `6a5cfb9`), the divided clocks are made by two clock
gates beside the clk_core pin instead of divider flip-flops on an early tap,
and each partition receives the gates' enables one cycle ahead
(`clk_div2_next`, `clk_div4_next`), from the flat clock report of run 11 and
review findings C3 and C5 (rtl of commit `2311c75`). The top also holds a copy
of the configuration registers for each partition (commit `b6c99f8`).

The partition (153.5 x 211.0 um) is **signed off**: run 23 (rtl `2311c75`,
flow of commit `43f6d7b`), with its scan chains in clock-tree order, routed
with no violation and a setup ECO of two threshold swaps, gives SIGNOFF PASS
with every check passing (`runs/signoff-23.txt`), and passes the release
bars (`runs/signoff-release-23.txt`).

The top (664.1 x 361.0 um) is routed and judged against the partition's
signed-off views: run 26 (rtl `b6c99f8`, flow of commit `34fef57`) gives
**SIGNOFF OPEN**, with 26 checks passing, slack, drc, lvs, ir, clocks,
crossings and levels among them, and three open, each on the pending list
with its cause (`runs/signoff-26.txt`): routing (one M6 spacing marker beside
a clock trunk, whose non-default rule's spacing is below the LEF's),
electrical (32 slew pins on the pool's long routes) and the sdc tool rows.
Flat over both levels, the divided clocks and the launch and capture window
now meet their limits; clk_core insertion (669.2 ps at SS against 595) and
skew, and flat hold on the core and divided crossings inside the partitions,
do not. Figures in this README come from runs 23 and 26 unless the table
names another run.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing is SS
for setup and FF for hold with 5% derates, from the project's report or the
flow's unless the sign-off command is named. Global-route figures are
estimates before extraction. Pool figures rest on the SRAM's typical-only view
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +5.6 ps in sign-off (func; every corner and shift met), after 2 threshold swaps (-0.24 ps before) | 23 |
| Hold at FF, partition | met | +6.9 ps in sign-off, func and shift; 2,159 hold buffers with the scan chains in tree order (10,704 and 969 in run 21) | 23 |
| Partition clk_core tree at SS | within the cap with the trunk | 265.2 ps mean arrival in sign-off; 76.0 ps skew | 23 |
| Partition divided trees against its core tree | 30 ps apart at most | 273.8 and 266.7 ps mean at SS against 265.2 ps, in sign-off | 23 |
| Partition routing, DRC, LVS, slew | clean | 0 router violations in 7 passes; sign-off's routing, drc, lvs and electrical pass | 23 |
| Top trunk, longest (590 um) | 220 ps planned | 147 ps at SS routed and extracted alone (156 ps between neighbours) | 12 |
| Top clock pins of the partitions | core and divided reached together | 322.7 to 323.7 ps (clk_core) and 311.0 to 312.8 ps (divided) at SS at the tree stage, placement estimates, with a repeater beside each clock root (run 24: divided up to about 70 ps after the core pin) | 26 |
| Top global route | no overflow | 0 overflowing gcells | 26 |
| Setup at SS, top | met | +3.0 ps in sign-off, every corner and shift met, after 9 threshold swaps (-34.2 ps before them in the flow, on the pool's read paths and the clk_div4 gating check); estimates where the SRAM is on the path | 26 |
| Hold at FF, top | met | +4.1 ps in sign-off, func and shift (run 24: -3.1 ps func, -53.0 ps shift) | 26 |
| Top routing | clean | 0 router violations after eight passes and after the hold ECO; sign-off: drc and lvs pass, routing finds one M6 spacing marker beside `clk_div4_trunk_2_out` | 26 |
| Insertion delay, clk_core | 595 ps | 669.2 ps at SS, 438.6 ps at FF, flat (684.7 ps at SS in run 24) | 26 |
| Insertion delay, divided clocks | 714 ps | 662.4 and 628.7 ps at SS, 423.5 and 417.3 ps at FF, flat | 26 |
| Skew per domain | 100 ps | clk_core 129.2 ps at SS and 71.2 ps at FF; clk_div2 74.5 ps, clk_div4 29.6 ps at SS, flat | 26 |
| Core/divided launch and capture window | 100 ps | 58.3 ps at SS, 35.1 ps at FF, flat (155.7 ps in run 24) | 26 |
| Flat timing over both levels | met | func setup -15.7 ps at SS on 114 endpoints (the top's core reset synchronizer into partition 3); func hold -38.3 ps at SS and -28.9 ps at FF on the core and divided crossings inside the partitions; shift met (run 24: setup -105.6 ps, hold -132.8 ps) | 26 |
| Line rate, workload on RTL | at least 100% | 100.0% (bench on rtl `b6c99f8`); a planted one-cycle bubble every 100 frames reads 99.9% | bench |
| Partition size | 240,000 cells at most (twice the corrected plan of 120,000) | 109,267 cells in sign-off (119,057 after synthesis) | 23 |
| Partition starting utilization | 56% | 56% at the floorplan, 60.1% routed | 23 |
| Die area | partition 34,000 um2, top 302,500 um2 at most | 32,395 um2 in sign-off (153.5 x 211.0 um outline) and 239,741 um2 (664.1 x 361.0 um) in sign-off | 23, 26 |
| Channels between partitions | 12 um at most | 10.2 um (`make check-floorplan-final`) | 26 |
| SLVT share | 28% of cells at most | 17.1% partition, 18.8% top, 17.2% with the partitions (`make slvt-share`, on the final netlists) | 23, 26 |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.41% (VSS) and 0.37% (VDD), top 0.50% (VDD) and 0.37% (VSS), in sign-off; sum 0.86% VDD and 0.78% VSS (`scripts/ir_sum.py` on both reports) | 23, 26 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 27 checks pass (`runs/signoff-23.txt`), and with the release bars, 28 (`runs/signoff-release-23.txt`); top SIGNOFF OPEN, 26 checks pass, open: routing, electrical and sdc (`runs/signoff-26.txt`; a first run failed crossings too, since listed, `runs/signoff-26-first.txt`) | 23, 26 |

## Closed and open

Closed:
- The partition is signed off (run 23, SIGNOFF PASS with all 27 checks):
  its scan chains are ordered along the built clock tree, which cut the tree
  stage's hold buffers from 10,704 to 2,129 (most sat on scan links whose
  registers hung under clock paths that part near the root), hold is
  repaired at global route to 14 ps, the router ends clean without a pass
  cap, and a setup ECO of threshold swaps, which moves no pin or wire, took
  the last input path from -0.24 ps to +5.6 ps. The scan shift simulation
  passes on its four reordered chains (23,177 flip-flops), and on all 20
  chains of run 26's top with the partition four times.
- At the top (run 26), sign-off's slack, drc, lvs, parasitics, clocks,
  constrained, exceptions, ir, grid, structure, levels, crossings, gatesim,
  equivalence, rtl, bench, coverage, mutants and power pass.
  Each clock root (the two clock gates and the core buffer) drives a trunk
  repeater beside it, so the divided clocks no longer lag the core clock at
  the partitions' pins; the top's chains start on registers clocked from the
  port and are put in tree order; the hold ECO mends what its repair leaves
  with delay buffers; a threshold swap of the clk_div4 gate's enable register
  met the gating check (-6.9 to +24.1 ps).
- Flat over both levels, the divided insertion (662.4 and 628.7 ps at SS),
  both divided skews and the core/divided launch and capture window (58.3 ps)
  meet their limits, and shift timing is met.
- Specification, interface, review table (findings R1 to R14 and C1 to C6)
  and integration documents, and the reference and Murphi models
  (`make model`).
- RTL of both levels with the clock-gate divider, and the self-checking
  testbench: twelve runs, among them realignment in mid-traffic at every
  wrong phase on all four channels (review C3) and `div_align` at each phase
  around core reset entry (C5). All pass on the new RTL. Coverage 99.5% of
  lines and 99.2% of branches at the partition, mutants caught as sign-off
  reports them (97 is the partition's only survivor, unreachable from the
  ports by the reasoning in `doc/verification.rst`). The line rate reads
  100.0%.
- Run 11's and run 18's gate-level failures are diagnosed (the testbench
  judged outputs inside core reset, and from time zero); the gate-level items
  pass at both levels on the new RTL (runs 23 and 26).
- The top's configuration copies are four registers a bit (synthesis had
  merged them, run 22's -42.6 ps), kept apart and placed at their partition
  pins (run 24).
- The routed trunk trial (run 12) sets the trunks' repeater spacing; the
  supply grids follow review C4, and both levels' drops add up to 0.86%.
- CI runs its parts side by side: 17 min 4 s on a clean clone with an empty
  HOME at commit `b25a614`, beside other runs.

Open (each stands in `signoff/pending` with its figure):
- The top is not signed off. Run 26's sign-off (`runs/signoff-26.txt`)
  gives SIGNOFF OPEN: routing finds one M6 spacing marker between
  `clk_div4_trunk_2_out` and a neighbour where the three trunks branch; the
  trunks' non-default rule gives their 160 nm wires a 64 nm spacing, below
  the 72 nm of the LEF's M6 and M7 spacing tables, and the router held the
  neighbour to the rule. The rule is to be raised in the next build. The
  first sign-off of run 26 (`runs/signoff-26-first.txt`) also failed
  crossings on `scan_out[19]`, which now leaves a pclk register; that
  crossing is listed with its reason since.
- Electrical: 32 pins over the 320 ps slew limit at SS (worst 432 ps), the
  far ends of long routes in the pool between the SRAMs; repair_design on
  the routed database judged them by its own estimates and left them.
- Clocks, flat: clk_core insertion 669.2 ps at SS against 595 ps after three
  attempts (runs 15, 24 and 26, each recorded): the partition's tree (270 ps
  at SS) and the trunk from the west clk_core pin to the partitions' pins
  (about 323 ps) make the 593 ps mean by themselves. clk_core skew 129.2 ps
  at SS.
- Flat timing: hold on the core and divided crossings inside the partitions
  misses by 38.3 ps at SS and 28.9 ps at FF. The partition times these with
  its three clock pins as ideal, and in flat timing the top's separate core
  and divided trunks (about 320 ps each at SS) take the early and late
  derates apart; the partition's next build needs a hold margin on those
  crossings that covers them. Flat setup misses by 15.7 ps from the top's
  core reset synchronizer into partition 3.
- Sign-off's sdc check reads the MAC and QP port budgets, which count from
  the partitions' registers through their views' clock tree path, as outside
  the limits (tool rows in `signoff/pending`, retried with signoff 1.6d on
  run 26: unchanged); the project's flat timing, where those registers are
  in the session, stands in.
- `make handoff` builds and reads back every view of run 23's partition and
  run 26's top; the top's timing models have no arc on the MAC and QP pins,
  whose clocks are generated inside the top, and the read-back fails there.
- Mutant 97 (`u_roce_parser.in_take` stuck at 1) survives the partition's
  sample. By the reasoning in `doc/verification.rst` it changes no output;
  a proof on the parser alone did not finish in 20 minutes.
- The partition's writer stops the parser when more than 10 words wait in its
  16-word alignment FIFO, so `mac_rx_ready` drops for 2 to 4 clk_div2 cycles
  in most fragments from 1 KB on; it costs no rate.
- Release 1.0 (`doc/release_notes.rst`, tag `v1.0`) is made with the top
  open: the partition passes the release bars (run 23); the top's release
  run on run 26 gives SIGNOFF FAIL, 27 checks passing and the three open
  items failing under the release bars (routing, electrical, sdc;
  `runs/signoff-release-26.txt`).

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
| `make model` | the two Murphi models |

`make ci` (through `.ci/run`, on a clean clone with an empty HOME) took
17 min 4 s at commit `b25a614` on this machine's 15 cores, beside other
runs: the bench and mutants of both levels run beside the partition's flow to
placement, then the partition's checks, its early sign-off and the top's
synthesis with its early sign-off run side by side (`scripts/ci_parts.sh`,
which keeps each part's log in `build/ci-parts`).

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
