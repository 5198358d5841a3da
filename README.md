# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock divider. It is built in ASAP7 for a 1.0625 GHz core
clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 09): four partitions on the south, SRAM pairs in the band, power straps over all](runs/09-ananas_sar-routed.png)

The design is **not signed off**. Both levels are built from the frozen RTL
through the make flow (runs 07 and 09, flow of commit `b9ea328` and later;
the figures below come from commit `0b927de` and its Makefile of `cd91b4a`). The partition reached GDS with
its detailed router held to two passes, which left 4,011 violations, and
`signoff run` ran whole on it twice (run 07), the second time recording
`runs/signoff.csv`. The top was routed in detail against the routed
partition's views (run 09): global routing without overflow, 143 violations
left after the router's eighth repair pass, and a GDS. Its whole `signoff
run` and flat timing were running at this commit; the clock trunks' nets
share their buffers' names, which stops Yosys reading the final netlist in
four sign-off checks, and the flow from the tree step on now names them
apart.

**RTL freeze** is declared at commit `ab38ad7` (RTL of commit `6a5cfb9`). Runs 01
to 06 were made on the RTL of commit `fffcf4e`, before the freeze; runs 07
and 08 on the frozen RTL.
Later RTL changes need a reason from a report, a review finding or a failing
test.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing of runs
04 to 09 is from the flow's own reports (SS setup, FF hold, 5% derates),
not from the sign-off command. Figures are from commit `b9ea328` and later. Pool figures rest on the SRAM's typical-only
view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +61.4 ps routed and extracted (project's report); -2.7 ps in sign-off | 07 |
| Hold at FF, partition | met | -40.6 ps routed and extracted (project's report, 60 ps divider latency); func hold met and shift hold -46.2 ps in sign-off | 07 |
| Setup at SS, top | met | +146.9 ps routed and extracted in the project's report; -183.0 ps in the flow's report of the same database, divider control to partition 3's clk_phase pin (not yet reconciled) | 09 |
| Hold at FF, top | met | -113.2 ps on 868 clk_core endpoints routed and extracted (project's report); -78.2 ps in the flow's report | 09 |
| Insertion delay, clk_core | 595 ps | 733 ps at SS and 511 ps at FF, flat over both levels' extracted netlists, with part of the trunks' parasitics dropped (see open items) | 09 |
| Insertion delay, divided clocks | 714 ps | 506 ps clk_div2, 475 ps clk_div4 at SS (294 and 281 ps at FF), flat, with the same caveat | 09 |
| Skew per domain | 100 ps | 699 ps clk_core at SS and 493 ps at FF, flat (the divider flip-flops on the early tap against the register tree and partitions), at most 21 ps on the divided clocks | 09 |
| Core/divided launch and capture window | 100 ps | 113 ps at SS and 99 ps at FF, flat (rst_divided_stage2_n at 581 ps against a partition clk_div4 flop at 468 ps) | 09 |
| Line rate, workload on RTL | at least 100% | 99.9% | bench |
| Partition size | 27,000 cells planned | 118,917 cells on the frozen RTL at QP_COUNT 8 | synthesis |
| Top's own logic | 17,000 cells planned | 27,124 cells | 03 |
| Partition starting utilization | 56% | 56% at the floorplan, 61% routed | 07 |
| Channels between partitions | 12 um at most | 10.3 um, floorplan check of the top placed for run 05 | 05 |
| Outline | about 2:1 | 777.8 x 388.9 um | 03 |
| SLVT share | 28% of cells at most | 15.3% partition, 16.8% top (15.4% with its partitions), final netlists, `scripts/slvt_share.py` | 07, 09 |
| Static IR drop | 2% per rail | not measured, not routed | |
| Sign-off | SIGNOFF PASS at both levels | partition: two whole runs on the layout of run 07, the second with `--record`, SIGNOFF FAIL only through its own stale record row (now removed), with rtl, routing, drc, lvs, slack, electrical and size open, `runs/signoff-07.txt`; top: running at this commit | 07 |

## Closed and open

Closed:
- Specification, interface, review table and integration documents, and the
  reference and Murphi models (`make model`).
- Full RTL of both levels, frozen, and the self-checking testbench: eleven
  runs at both levels. On the frozen RTL, coverage is 99.6% of lines and
  99.3% of branches at the top, and the mutant draw catches 27 of 30 and 19 of
  20 in control logic at the top, 30 of 30 and 18 of 20 at the partition.
- Crossings and structure pass on the placed databases of both levels.
- The project's own checks exist and are each seen to fail once on a bad
  input: scan shift simulation, four-state simulation in Icarus, flat timing
  and clock figures in sta, SLVT share, and the floorplan check.
- Partition: clock trees and global routing without overflow, with setup and
  hold met at global route in the flow (run 07).
- Top: a clock trunk of its own, and pin access to every partition pin
  (DRT-0073 came from the partition's clock pin shape, run 07).

Open (each stands in `signoff/pending` with its figure):
- The partition's detailed routing does not converge in the time a session
  allows: the first pass takes 52 minutes on eight threads and leaves 34,937
  violations, most of them M2 end-of-line keep-outs at cell pins. Held to two
  passes, the router left 4,011 (run 07), which the partition's GDS carries.
- The top's router left 143 violations after its eighth repair pass (run
  09), mostly M3 shorts and end-of-line keep-outs on M3 and M5.
- The top misses setup by 183 ps after routing on the divider control's
  path to the far partition's clk_phase pin: the control registers' own tap
  was balanced to the register tree on placement estimates, which put the
  tree about 200 ps later than its global routes do (run 09).
- The top's clock trunks named their nets as their buffers (run 09): reading
  the top's SPEF, sta takes such names for the instances and drops 5,908
  nodes of the trunks' parasitics, so the flat figures of run 09 understate
  the trunks, and Yosys cannot read the final netlist, so the rtl, structure,
  crossings and equiv checks cannot run on it. The tree step now names the
  nets apart; the top is not yet rebuilt from it.
- The project's report and the flow's report of the top's extracted database
  disagree on setup by 330 ps on the divider control's path (+146.9 ps
  against -183.0 ps).
- Flat timing in func mode (run 09) misses setup at SS by 208 ps on 2,300
  clk_core endpoints, the top's configuration registers (`cfg_src_ip`) into
  the far partition's header checksum, and hold at FF by 41 ps on 42
  endpoints. In shift mode it misses hold by 404.5 ps at SS (81 clk_core
  endpoints) and 297.5 ps at FF (626), with setup met by 896 ps or more.
- The scan shift simulation passes on the partition's final netlist and
  cannot build the top's, for the net naming clash above.
- The partition's open sign-off items have causes: the rtl check cannot pair
  29 array read pointers that synthesis copies without a name, the slew misses
  are loads of constant nets in the realigners that repair skips, scan_in[1]
  has no port buffer, and in shift mode the divided trees reach their flops
  about 80 ps before the core tree with nothing in the shift SDC to cover it.
  The first three fixes pass a trial synthesis and placement; the partition
  is not yet rebuilt with them, and a trial global route of that netlist left
  18 gcell edges over capacity along the north pin band.
- The trunk from the west pin takes about 350 ps at SS (run 08), against the
  plan's 250 ps: every partition pin is about 675 um of wire from the root.
- `signoff run` on the top was running at this commit and has no recorded
  result yet.
- The partition is 4.4 times its planned size at the lowest accepted QP_COUNT
  (pending `sar_channel:size`).
- The line-rate figure reads 99.9% against the specification's 100%.
- CI took 67 minutes on the frozen RTL against an aim of 20, mostly the
  mutant draw (18 minutes) and the partition's synthesis and placement at
  119,000 cells. That run failed only in the top's early run, which named
  views CI never builds; with that fixed (`0a05e57`) the early run passes
  and the rest of CI was not repeated.
- The register bank is not yet held at the west end of the band.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3,
and the Debian package `rumur` for the Murphi models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the partition flow through placement with its checks, early sign-off of both levels (`.ci/run` calls it) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make gds-sar_channel`, `make gds-ananas_sar` | one level to GDS, stage by stage |
| `make timing-sar_channel REPORT_STAGE=5_1_grt` | timing and clock arrivals of a saved stage |
| `make scan-shift four-state slvt-share flat-timing clock-figures` | the project's own checks, one by one |
| `make model` | the two Murphi models |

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
