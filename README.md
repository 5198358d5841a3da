# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock gates that make the divided clocks. It is built in
ASAP7 for a 1.0625 GHz core clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 27, whose placement run 29 keeps): 664 x 361 um, the four partitions along the south edge, the SRAM pairs in the band above them and the configuration and reset copies along the partitions' north edges; top cells coloured by unit](runs/27-ananas_sar-routed.png)

The design is **not signed off as a whole**: the partition is; the top
is not. Run 29's sign-off (`runs/signoff-29.txt`) gives SIGNOFF OPEN with
27 checks passing, slack, electrical, drc, lvs, ir, clocks and levels among
them, and two open: routing (six M6 spacing markers between the clock trunks
and nets that the ECO stage routed again) and the sdc tool rows. A first run
(`runs/signoff-29-first.txt`) also failed levels, having begun while the
partition's own sign-off was being run again.

After the first full pass (runs 10 and 11), the divided clocks are made by two
clock gates beside the clk_core pin, and each partition receives the gates'
enables one cycle ahead (`clk_div2_next`, `clk_div4_next`), from the flat
clock report of run 11 and review findings C3 and C5 (rtl `2311c75`). The top
holds a copy of the configuration registers (rtl `b6c99f8`) and of the
reset's second stages (rtl `a1578fa`) for each partition.

The partition (153.5 x 211.0 um) is **signed off**: run 23 (rtl `2311c75`,
flow of commit `43f6d7b`) gives SIGNOFF PASS with every check passing,
again on the same database at commit `3c0266c` (`runs/signoff-23-again.txt`,
27 checks; first `runs/signoff-23.txt`), and passes the release bars
(`runs/signoff-release-23.txt`).

The top (664.1 x 361.0 um) is run 27 (rtl `a1578fa`) taken through its ECO
stages again as run 29, with the flow of commit `3c0266c`, and judged against the
partition's signed-off views (`runs/signoff-29.txt`). Flat over both levels,
the divided clocks and the launch and capture window meet their limits;
clk_core insertion (664.2 ps at SS against 595) and skew, and flat timing on
the core and divided crossings inside the partitions, do not. Figures in
this README come from runs 23 and 29 unless the table names another run.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing is SS
for setup and FF for hold with 5% derates, from the project's report or the
flow's unless the sign-off command is named. Global-route figures are
estimates before extraction. Pool figures rest on the SRAM's typical-only view
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +5.6 ps in sign-off (func; every corner and shift met), after 2 threshold swaps (-0.24 ps before) | 23 |
| Hold at FF, partition | met | +6.9 ps in sign-off, func and shift; 2,129 hold buffers at the tree stage with the scan chains in tree order (10,704 in run 21) | 23 |
| Partition clk_core tree at SS | within the cap with the trunk | 265.2 ps mean arrival in sign-off; 76.0 ps skew | 23 |
| Partition routing, DRC, LVS, slew | clean | 0 router violations in 7 passes; sign-off's routing, drc, lvs and electrical pass | 23 |
| Top trunk, longest (590 um) | 220 ps planned | 147 ps at SS routed and extracted alone (156 ps between neighbours) | 12 |
| Top clock pins of the partitions | core and divided reached together | late arrivals at SS within 1.1 to 26.6 ps of each other at each partition's pins (run 26, the top's own session); the early core arrival against the late divided one is what flat timing misses on | 26 |
| Top global route | no overflow | 0 overflowing gcells at the first route; 82 gcells over by at most 5 after the repair, left to the detailed router | 27 |
| Setup at SS, top | met | +3.0 ps in sign-off, every corner and shift met, after 23 threshold swaps (-13.6 ps before them in the flow, on the pool's read paths, `link_rx_valid` input buffers and the register bank's counters); estimates where the SRAM is on the path | 29 |
| Hold at FF, top | met | +4.0 ps in sign-off, func and shift; +2.76 ps in the flow after 3 swaps to slower thresholds (-4.51 ps before) | 29 |
| Top routing | clean | 0 router violations after eight passes (30 min, 10.7 GB) and after the hold ECO; sign-off: drc and lvs pass; routing finds 6 M6 spacing markers between the trunks and nets that the ECO routed again (run 27, with one ECO net fewer: routing passes) | 27, 29 |
| Top slew | 320 ps at every pin | 0 pins over in sign-off (run 27: 5 on the `scan_mode` port's net; run 26: 32 on the pool's long routes) | 29 |
| Insertion delay, clk_core | 595 ps | 664.2 ps at SS, 438.1 ps at FF, flat (669.2 ps at SS in run 26) | 29 |
| Insertion delay, divided clocks | 714 ps | 659.5 and 618.1 ps at SS, 420.7 and 408.4 ps at FF, flat | 29 |
| Skew per domain | 100 ps | clk_core 122.8 ps at SS and 70.1 ps at FF; clk_div2 73.5 ps, clk_div4 26.1 ps at SS, flat | 29 |
| Core/divided launch and capture window | 100 ps | 54.3 ps at SS, 37.2 ps at FF (155.7 ps in run 24), flat | 29 |
| Flat timing over both levels | met | func setup -9.5 ps at SS on 34 clk_core endpoints (link_rx_valid into the partitions' parsers, and the clk_div2 to clk_core crossing in partition 3's builder); func hold -34.4 ps at SS on 240 clk_div2 endpoints, and at FF -26.0 ps (clk_div2), -7.5 ps (clk_core), -2.4 ps (clk_div4), on the crossings inside the partitions; shift met (hold +29.9 ps at SS, +4.0 ps at FF) (run 26: setup -15.7 ps from the reset, hold -38.3 ps) | 29 |
| Line rate, workload on RTL | at least 100% | 100.0% (bench on rtl `a1578fa`); a planted one-cycle bubble every 100 frames reads 99.9% | bench |
| Partition size | 240,000 cells at most (twice the corrected plan of 120,000) | 124,216 placed cells in sign-off (119,057 after synthesis) | 23 |
| Partition starting utilization | 56% | 56% at the floorplan, 60.1% routed | 23 |
| Die area | partition 34,000 um2, top 302,500 um2 at most | 32,395 um2 (153.5 x 211.0 um) and 239,741 um2 (664.1 x 361.0 um) in sign-off | 23, 29 |
| Channels between partitions | 12 um at most | 10.2 um (`make check-floorplan-final`) | 29 |
| SLVT share | 28% of cells at most | 17.1% partition, 18.9% top, 17.2% with the partitions (`make slvt-share`, on the final netlists) | 23, 29 |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.41% (VSS) and 0.37% (VDD), top 0.61% (VDD) and 0.42% (VSS), in sign-off; sum 0.97% VDD and 0.83% VSS (`scripts/ir_sum.py` on both reports) | 23, 29 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 27 checks (`runs/signoff-23-again.txt`), and with the release bars, 28 (`runs/signoff-release-23.txt`); top SIGNOFF OPEN, 27 checks pass, open: routing and sdc (`runs/signoff-29.txt`; a first run also failed levels, `runs/signoff-29-first.txt`) | 23, 29 |

## Closed and open

Closed:
- The partition is signed off (run 23, SIGNOFF PASS with all 27 checks, run
  again at this commit): its scan chains are ordered along the built clock
  tree, which cut the tree stage's hold buffers from 10,704 to 2,129, hold
  is repaired at global route to 14 ps, the router ends clean without a pass
  cap, and a setup ECO of threshold swaps took the last input path from
  -0.24 ps to +5.6 ps. The scan shift simulation passes on its four chains
  (23,177 flip-flops), and on all 20 chains of run 29's top with the
  partition four times.
- At the top, run 29's sign-off passes levels, slack, electrical, drc, lvs, parasitics, clocks, constrained, exceptions, ir, grid, structure, crossings, gatesim, equivalence, rtl, bench, coverage, mutants, macros, corners, placement, power and goals.
  Routing is clean since the trunks' rule keeps the LEF's 72 nm beside them
  (run 26: one M6 marker); the ECO stage mends slew on routed nets that the
  router took around the SRAMs with a buffer halfway, and buffers the
  `scan_mode` port (run 26: 32 slew pins, run 27: 5); each partition takes
  its resets from copies of its own beside its pins (run 26's flat setup
  miss of -15.7 ps from the single reset register is gone).
- Flat over both levels, the divided insertion, both divided skews and the
  core/divided launch and capture window meet their limits, and shift timing
  is met.
- Specification, interface, review table (findings R1 to R14 and C1 to C6)
  and integration documents, and the reference and Murphi models
  (`make model`).
- RTL of both levels with the clock-gate divider, and the self-checking
  testbench: twelve runs, among them realignment in mid-traffic at every
  wrong phase on all four channels (review C3) and `div_align` at each phase
  around core reset entry (C5). All pass on rtl `a1578fa`. Coverage 99.6% of
  lines and 99.3% of branches at the top; mutants caught as sign-off reports
  them, with the survivors argued in `doc/verification.rst`. The line rate
  reads 100.0%.
- Run 11's and run 18's gate-level failures are diagnosed; the gate-level
  items pass at both levels (runs 23 and 29).
- The routed trunk trial (run 12) sets the trunks' repeater spacing; the
  supply grids follow review C4.
- CI runs its parts side by side: 15 min 27 s on a clean clone with an empty HOME
  at commit `3c0266c`, beside other runs.

Open (each stands in `signoff/pending` with its figure):
- The top is not signed off. Run 29's sign-off (`runs/signoff-29.txt`)
  leaves routing open: six M6 spacing markers between the 160 nm clock
  trunks and nets that the ECO stage routed again along the band's south rows
  (`page[26]`, and the net of the buffer put beside the `scan_mode` port);
  the ECO's router counted none.
- Clocks, flat: clk_core insertion 664.2 ps at SS against 595 ps after three
  attempts (runs 15, 24 and 26, each recorded): the partition's tree (270 ps
  at SS) and the trunk from the west clk_core pin to the partitions' pins
  (about 320 ps) make the 592 ps mean by themselves. clk_core skew 122.8
  ps at SS.
- Flat timing: the crossings between clk_core and the divided clocks inside
  the partitions miss hold by 34.4 ps at SS and 26.0 ps at FF, and one
  clk_div2 to clk_core crossing misses setup by 7.2 ps at SS. With the SDC's
  derates the top's core and divided trunks share no path after the clk_core
  pin, so a crossing's launch takes one trunk's early arrival and its capture
  the other's late one, which the partition, timing its pins as ideal, does
  not see (66.9 ps apart on the worst gearbox bit in run 26). A partition
  build with 76 ps of hold uncertainty between its clocks (run 28) was
  stopped in global route, where 1,138 hold buffers left its incremental
  route in maze routing for over 100 minutes; the margin has to be repaired
  at the tree stage. The `link_rx_valid` input paths into the partitions'
  parsers miss setup by up to 9.5 ps flat.
- Sign-off's sdc check reads the MAC and QP port budgets, which count from
  the partitions' registers through their views' clock tree path, as outside
  the limits (tool rows in `signoff/pending`, retried with signoff 1.6d:
  unchanged); the project's flat timing, where those registers are in the
  session, stands in.
- `make handoff` builds and reads back every view of run 23's partition and
  run 29's top; the top's timing models have no arc on the MAC and QP pins,
  whose clocks are generated inside the top, and the read-back fails there.
  The top's FF model gives clk_core a maximum tree latency of 206.1 ps, below
  its registers at FF in flat timing (run 26's model: 408.6 ps); the cause
  was not found.
- The partition's writer stops the parser when more than 10 words wait in its
  16-word alignment FIFO, so `mac_rx_ready` drops for 2 to 4 clk_div2 cycles
  in most fragments from 1 KB on; it costs no rate.
- Release 1.0 (`doc/release_notes.rst`, tag `v1.0`) was made on runs 23 and
  26 with the top open; no release run was made on run 29.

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
15 min 27 s at commit `3c0266c` on this machine's 15 cores, beside other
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
