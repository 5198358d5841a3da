# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock divider. It is built in ASAP7 for a 1.0625 GHz core
clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 11): four partitions on the south, SRAM pairs in the band, power straps over all](runs/11-ananas_sar-routed.png)

The design is **not signed off**. The partition was rebuilt to GDS with the
fixes its first sign-off runs called for (run 10, commit `8caf848`), and
`signoff run` ran whole on it with `--record` (`runs/signoff-10.txt`): it
fails only on a pending row that it made stale (rtl now passes), with size,
routing, drc, lvs, shift output hold and 28 slew pins open. Run 10 also found
that the project's timing report and the partition's views had timed routed
databases with no wire delay (the extraction was never read back), so the
project's report figures of runs 07 and 09 and the partition views that run
09 was built against were wrong; both now read the SPEF back (commit
`062a0d4`). The top is being rebuilt against the corrected views (run 11: routed in detail with no violation
left, a GDS, and a whole sign-off run with `--record`).

**RTL freeze** is declared at commit `ab38ad7` (RTL of commit `6a5cfb9`). Runs 01
to 06 were made on the RTL of commit `fffcf4e`, before the freeze; runs 07
to 11 on the frozen RTL.
Later RTL changes need a reason from a report, a review finding or a failing
test.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing of runs
04 to 11 is from the flow's own reports or the project's report (SS setup, FF
hold, 5% derates), unless the sign-off command is named. Pool figures rest on
the SRAM's typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +0.8 ps routed and extracted (project's report); +0.8 ps in sign-off, func | 10 |
| Hold at FF, partition | met | +2.0 ps routed and extracted (project's report, 60 ps divider latency); func and shift hold met in sign-off, output hold in shift -35.3 ps on 321 outputs | 10 |
| Setup at SS, top | met | -110.8 ps in the flow's final report (TNS -504.4 ps), the divider control's path into the divider flip-flops; -105.4 ps there at global route, where the project's report reads +22.2 ps (not reconciled) | 11 |
| Hold at FF, top | met | -23.5 ps in the flow's final report (u_pool/read_data into return_rd_data); -27.1 ps at global route, where the project's report reads -106.6 ps on 788 clk_core endpoints (not reconciled) | 11 |
| Insertion delay, clk_core | 595 ps | 939.3 ps at SS and 658.8 ps at FF, flat over both levels' extracted netlists | 11 |
| Insertion delay, divided clocks | 714 ps | 770.7 ps clk_div2, 740.9 ps clk_div4 at SS (530.1 and 506.1 ps at FF), flat | 11 |
| Skew per domain | 100 ps | 903.1 ps clk_core at SS and 639.4 ps at FF, flat (the divider flip-flops on the early tap against the latest sink), 89.4 ps clk_div2 and 42.4 ps clk_div4 at SS | 11 |
| Core/divided launch and capture window | 100 ps | 78.9 ps at SS and 59.9 ps at FF, flat | 11 |
| Line rate, workload on RTL | at least 100% | 99.9% | bench |
| Partition size | 27,000 cells planned | 119,148 cells on the frozen RTL at QP_COUNT 8 | 10 |
| Top's own logic | 17,000 cells planned | 27,124 cells | 03 |
| Partition starting utilization | 56% | 56% at the floorplan, 62% routed | 10 |
| Channels between partitions | 12 um at most | 10.3 um, floorplan check of the top placed for run 05 | 05 |
| Outline | about 2:1 | 777.8 x 388.9 um | 03 |
| SLVT share | 28% of cells at most | 14.4% partition (run 10), 17.5% top (run 11), 14.6% with the partitions, final netlists, `scripts/slvt_share.py` | 10, 11 |
| Static IR drop | 2% per rail | partition: passes sign-off's static check (run 10); top not measured | 10 |
| Sign-off | SIGNOFF PASS at both levels | partition: whole run on the layout of run 10 with `--record`, SIGNOFF FAIL through the stale rtl row (since removed), with size, routing, drc, lvs, slack (shift output hold) and electrical open, `runs/signoff-10.txt`; top: whole run on the layout of run 11 with `--record`, SIGNOFF FAIL; structure, equiv, rtl, parasitics, power, routing and macros pass (failing only on pending rows they made stale, since removed), exceptions and constrained fail, crossings, gatesim, electrical, slack, lvs (5 shorts), drc (five rules), clocks, ir (1.89%), levels and goals open, `runs/signoff-11.txt` | 10, 11 |

## Closed and open

Closed:
- Specification, interface, review table and integration documents, and the
  reference and Murphi models (`make model`).
- Full RTL of both levels, frozen, and the self-checking testbench: eleven
  runs at both levels. On the frozen RTL, coverage is 99.6% of lines and
  99.3% of branches at the top, and the mutant draw catches 27 of 30 and 19 of
  20 in control logic at the top, 30 of 30 and 18 of 20 at the partition.
- The project's own checks exist and are each seen to fail once on a bad
  input: scan shift simulation, four-state simulation in Icarus, flat timing
  and clock figures in sta, SLVT share, and the floorplan check.
- Partition (run 10): global routing without overflow; setup and hold met
  with extracted wires; in sign-off, rtl (every output proved, 223 of 70,584
  compare points on random cycles), equiv, structure, crossings, gatesim,
  clocks, constrained, exceptions, power and ir pass. Arrays are mapped to
  flip-flops before synthesis so that their pointers keep their names,
  constants cross the hierarchy, every scan chain starts behind a port
  buffer, and pins stand two tracks apart. The scan shift simulation passes
  on its final netlist (23,175 flip-flops, 4 chains).
- In shift, the D inputs of scan flip-flops carry no setup or hold check
  (`set_disable_timing` in both shift SDCs, with its reason): scan_en holds
  them on SI, which the library's unconditioned D checks ignore.
- Top (run 11): global routing without overflow and detailed routing with
  no violation left; in sign-off, structure, equiv, rtl, parasitics, power,
  routing and macros pass now that the trunk nets are named apart. The scan
  shift simulation passes through all 20 chains of the final netlists.

Open (each stands in `signoff/pending` with its figure):
- The partition's detailed router is held to its first pass and one repair
  pass (59 minutes on eight threads, 40 GB) and leaves 3,563 violations
  (run 10), mostly M2 end-of-line keep-outs at cell pins; the GDS carries
  them, and the trace finds 109 shorts.
- Partition: output hold in shift misses by 35 ps on 321 outputs launched
  by the divided trees, which reach their flip-flops before the core tree's
  mean while one clock stands on all three clock ports; 28 pins miss the
  320 ps slew limit at SS, loads of one buffer with 110 loads that repair
  estimated inside the limit (next build: a slew margin and a fanout limit).
- The partition's SDC keys the divided clocks' latency on `SIGNOFF_CORNER`,
  which sign-off sets to SS, FF and TT, so sign-off takes 105 ps for setup
  and 60 ps for hold at every corner; keying on `SIGNOFF_ROLE` waits for the
  partition's next synthesis, since the SDC is an input of every stage.
- The top (run 11) is routed in detail with no violation left (49 minutes,
  five passes). The hold ECO stage repaired 416 endpoints in its resizer
  (-16.7 ps left), but its detailed route counted 1.8 million violations
  over the existing wires and was stopped; the stage is off by default and
  the top finishes from the router's database and has a GDS. With the
  corrected views the partitions' flip-flops sit at 660 ps at SS behind the
  top's clk_core pin (580 ps on the old views), so the register tree is
  delayed to 651 ps, against the specification's 595 ps of insertion, and
  the divider control's path into the early-tapped divider flip-flops, which
  has one period less that insertion, misses setup by 105 ps at global
  route.
- The flow and the project's report disagree at the top's global route
  (setup -105.4 against +22.2 ps, hold -27.1 against -106.6 ps); on the
  extracted final database they agree (-110.8 and -23.5 ps).
- The top's register tree reaches its flip-flops at 733 ps on average and
  860 ps at most at SS (run 11, project's report), against the
  specification's 595 ps of insertion.
- Flat timing on run 11 misses func setup at SS by 238 ps (139 endpoints),
  func hold at FF by 31 ps (1,610 clk_core endpoints, link_rx ports into the
  partitions' skid buffers) and shift hold by 389 ps at SS on 35 APB outputs;
  the flat clock figures miss insertion (939 ps clk_core at SS) and skew
  (903 ps), and meet the launch and capture window (79 ps).
- The trunk from the west pin takes about 350 ps at SS (run 08), against the
  plan's 250 ps: every partition pin is about 675 um of wire from the root.
- The partition is 4.4 times its planned size at the lowest accepted QP_COUNT
  (pending `sar_channel:size`).
- The line-rate figure reads 99.9% against the specification's 100%.
- CI took 67 minutes on the frozen RTL against an aim of 20, mostly the
  mutant draw (18 minutes) and the partition's synthesis and placement at
  119,000 cells.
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
