# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock gates that make the divided clocks. It is built in
ASAP7 for a 1.0625 GHz core clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar routed (run 44): 664 x 361 um, the four partitions along the south edge, the SRAM pairs in the band above them; top cells coloured by unit](runs/44-ananas_sar-routed.png)

The design is **not signed off**. The partition on the current RTL
(commit `69613de`) signs off: run 42 gives SIGNOFF PASS with 27 checks
(`runs/signoff-42.txt`, again in run 44's build folder in
`runs/signoff-42-again.txt`). The top on it, run 44 (commit `cc5cbca`,
built against run 42's final views with its register trees padded to the
partitions' mean), routes clean and its sign-off gives SIGNOFF FAIL
(`runs/signoff-44.txt`): setup at SS misses by 22.7 ps on the four
`link_rx_valid` inputs, whose window between setup at SS and hold at FF
is narrower than the top's input buffer (`runs/44-ananas_sar-mean-pad.rst`);
sdc stays open on its tool rows; levels and record failed because the
partition's own run was still running when the top's read it. Crossings,
macros, drc, lvs, routing, electrical, ir and the rest pass. Rows below
marked 40 or 40 with 39 come from run 40 (commit `abbcae9`, an older
partition RTL) and have not been measured again. Every open item stands
in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing is SS
for setup and FF for hold with 5% derates, from the project's report or the
flow's unless the sign-off command is named. Global-route figures are
estimates before extraction. Pool figures rest on the SRAM's typical-only view
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition | met | +3.75 ps in sign-off (func; every corner and shift met), after one threshold swap in the flow | 42 |
| Hold at FF, partition | met | +6.24 ps in sign-off; with the flat targets from the tree stage on, hold meets the targets with the 14 ps margin at global route | 42 |
| Partition clk_core tree at SS | within the cap with the trunk | sign-off's clocks check passes (16 items); the mean arrival was not read from run 42's reports (run 39: 264.2 ps, 88.0 ps skew) | 42, 39 |
| Partition routing, DRC, LVS, slew | clean | 0 router violations after 7 passes; sign-off's routing, drc, lvs and electrical pass | 42 |
| Partition size | 240,000 cells at most (twice the corrected plan of 120,000) | 108,913 cells counted by sign-off's size check; 129,389 placed cells with 3,871 tap cells in the flow's final report (118,656 after synthesis) | 42 |
| Partition starting utilization | 56% | 56% at the floorplan, 60.2% routed (18,985 um2 of cells in sign-off) | 42 |
| Top trunk, longest (590 um) | 220 ps planned | 147 ps at SS routed and extracted alone (156 ps between neighbours) | 12 |
| Top global route | no overflow | 0 overflowing gcells | 44 |
| Setup at SS, top | met | -22.7 ps in sign-off on `link_rx_valid[0..3]`, 4 of 13,445 endpoints | 44 |
| Hold at FF, top | met | +4.1 ps in sign-off | 44 |
| Top routing | clean | 0 router violations after eight passes and after the ECO (42 cells added); sign-off's routing, drc and lvs pass | 44 |
| Top slew | 320 ps at every pin | no pin over in sign-off | 44 |
| Insertion delay, clk_core | 595 ps | 654.4 ps at SS, 443.9 ps at FF, flat | 40 with 39 |
| Insertion delay, divided clocks | 714 ps | clk_div2 672.9 ps and clk_div4 609.5 ps at SS, flat | 40 with 39 |
| Skew per domain | 100 ps | clk_core 115.6 ps at SS and 78.4 ps at FF; clk_div2 73.2 ps, clk_div4 16.3 ps at SS, flat | 40 with 39 |
| Core/divided launch and capture window | 100 ps | 66.6 ps at SS, 28.5 ps at FF, flat | 40 with 39 |
| Flat timing over both levels | met | func setup -40.2 ps at SS on 486 clk_div2 to clk_core endpoints; func hold -32.6 ps at SS on 13 clk_div2 endpoints (the `enable_div2` crossing, which the flat targets do not name), at FF -15.9 ps (clk_div2, 17 endpoints), -2.0 ps (clk_core, 11), clk_div4 met; shift met | 40 with 39 |
| Line rate, workload on RTL | at least 100% | 100.0% with two interleaved QPs and with one QP per channel at 64, 129 and 256 bytes (bench on rtl `69613de`); a planted one-cycle bubble every 100 frames reads 99.8% | bench |
| Die area | partition 34,000 um2, top 302,500 um2 at most | 32,349 um2 (153.4 x 210.9 um) and 239,741 um2 (664.1 x 361.0 um) | 42, 29 |
| Channels between partitions | 12 um at most | 10.2 um (`make check-floorplan-final`) | 40 |
| SLVT share | 28% of cells at most | 18.9% partition (23,709 of 125,518 cells), 18.8% top (7,043 of 37,378), 18.9% with the partitions (`make slvt-share`, on the final netlists) | 42, 44 |
| Static IR drop | 2% per rail (1.2% partition, 0.8% top) | partition 0.40% (VDD) and 0.38% (VSS) in sign-off (run 39); top 0.42% (VDD) and 0.32% (VSS) in sign-off's ir check alone (run 40); sum 0.83% VDD and 0.70% VSS (`scripts/ir_sum.py` on both reports) | 39, 40 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS with 27 checks on rtl `69613de` (run 42); top SIGNOFF FAIL on run 44 (slack and sdc open, levels and record failed on the order of the two runs; `runs/signoff-44.txt`) | 42, 44 |

## Closed and open

Closed:
- A channel whose CONTROL bit is cleared takes the `mac_rx` frame in progress
  whole and shows no new packet on `link_tx` until the bit is set again. Its
  decisions no longer wait for its stopped sender, flush markers take their
  send queue entry when the FLUSH is accepted, and a waiting FLUSH goes
  ahead of new frames while the channel is enabled (rtl `69613de`).
- Specification, interface, review table (findings R1 to R14, C1 to C6, E1
  to E3 and D1 to D6) and integration documents, and the reference and
  Murphi models (`make model`: four protocol runs, two of them with channel
  0 disabled, and the pipeline model).
- RTL of both levels and the self-checking testbench: twelve runs, among them
  realignment in mid-traffic at every wrong phase on all four channels, the
  CONTROL bit cleared while each channel's reassembler is backed up behind a
  held `link_tx`, a FLUSH under paced `link_tx`, and one QP's back-to-back
  fragments at the wire rate. All pass on rtl `69613de`. Coverage 99.6% of
  lines and 99.3% of branches at the top, 99.5% and 99.2% in the partition.
  The partition's mutant draw catches 30 of 30 and 19 of 20 in control
  logic, the top's 28 of 30 and 19 of 20, and the survivors are argued in
  `doc/verification.rst`. The line rate reads 100.0%.
- The partition on rtl `69613de` (run 42) signs off, with its scan chains
  ordered along the built clock tree, the flat targets met at the tree
  stage and global route with a 14 ps hold margin, and a soft placement
  blockage 4 um deep under the MAC and QP pins.
- The scan shift simulation passes through the four chains of run 39's
  partition (23,185 flip-flops) and all 20 chains of run 40's top with that
  partition four times (`make scan-shift`).
- The top of run 40 routes clean, and flat over both levels the divided
  insertion, both divided skews and the core/divided launch and capture
  window meet their limits, and shift timing is met.

Open (each stands in `signoff/pending` with its figure, unless it is a run
not yet made):
- The top on rtl `69613de` (run 44): setup at SS -22.7 ps on the four
  `link_rx_valid` inputs. The partition's link_rx budget leaves 20 ps for
  the top's input buffer and wire, which take 27 to 29 ps, and the hold at
  FF on the same pins takes the rest; the partition has to be built again
  with more room there. The top's sign-off has to be run again with the
  partition's report in place, and flat timing, the clock figures, the scan
  shift simulation and the IR sum have not been run on run 44.
- Clocks, flat: clk_core insertion 654.4 ps at SS against 595 ps and skew
  115.6 ps at SS (run 40 with run 39), after three attempts (runs 15, 24 and
  26, each recorded). The partition's tree (about 265 ps at SS) and the trunk
  from the west clk_core pin to the partitions' pins (about 320 ps) make the
  mean to which the top's register trees are padded by themselves.
- Flat timing: with the SDC's derates the top's core and divided trunks share
  no path after the clk_core pin, so a crossing inside a partition launches on
  one trunk's early arrival and captures on the other's late one, which the
  partition, timing its pins as ideal, does not see. The flat targets that
  the partition reads from its tree stage on (`make flat-targets`) took flat
  hold at SS from 273 failing endpoints to 13, but their hold buffers cost
  setup on the crossings back into clk_core (-40.2 ps), and the targets,
  made from run 33, do not name the `enable_div2` crossing. Four attempts are
  recorded (runs 28, 34, 35 and 38).
- Sign-off's sdc check reads the MAC and QP port budgets, which count from
  the partitions' registers through their views' clock tree path, as outside
  the limits (tool rows in `signoff/pending`); the project's flat timing,
  where those registers are in the session, stands in.
- `make handoff` was last run on runs 23 and 33 (again on runs 36 and 37);
  the top's timing models have no arc on the MAC and QP pins, whose clocks
  are generated inside the top, and the read-back fails there. The
  hand-off views have not been made from runs 39 and 40.
- The partition's writer stops the parser when more than 10 words wait in its
  16-word alignment FIFO, so `mac_rx_ready` drops for 2 to 4 clk_div2 cycles
  in most fragments from 1 KB on; it costs no rate.
- A channel disabled with a full send queue keeps the pages of its closed
  stagings, so the other channels can see no_space drops until it is enabled
  again (specification, Deadlock freedom). A FLUSH of a QP whose staging is
  open can cost another QP of its channel a no_space drop with an empty send
  queue (the protocol model's finding, specification, Verification models).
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
| `make model` | the Murphi models: four protocol runs, two with channel 0 disabled, and the pipeline |

`make ci` (through `.ci/run`, on a clean clone with an empty HOME) took
34 min 7 s at commit `e70240f` on the machine's 15 cores, beside the
partition's flow on eight threads: the bench and mutants of both levels run
beside the partition's flow to placement, then the partition's checks, its
early sign-off and the top's synthesis with its early sign-off run side by
side (`scripts/ci_parts.sh`, which keeps each part's log in
`build/ci-parts`).

`make gds-ananas_sar TOP_PLAN_VIEWS=cts` builds the top from synthesis to
detailed routing against the partition's tree-stage views, so that it can
run while the partition is routed, and times its ECO stage against the final
views (run 43). Such a top cannot sign off, since its layout is made with the
tree-stage LEF (sign-off's macros check), and its trees are balanced to the
tree-stage latency; run 44 is built against the final views.

The partition's hold ECO with buffers (`CHANNEL_ECO=1` or `both`) is not
used by the default build and stays outside CI; it last ran at commit
`8e8aab0` (run 35). The eco stage's route mend (`flow/common/route_mend.tcl`)
runs in every build and found no marker in run 42; it last mended markers,
without converging, at commit `563e388` (run 41).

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

