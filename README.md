# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock divider. It is built in ASAP7 for a 1.0625 GHz core
clock with divide-by-2 and divide-by-4 clocks.

![PICTURE_ALT](PICTURE_PATH)

The design is **not signed off**. PARTITION_STATE The top has clock trees but
no routing: its database carries the placed partition's abstract, whose
obstructions cover the partition's pins, so global routing stops at the first
partition pin. It is to be floor-planned again against the routed partition's
abstract.

**RTL freeze** is declared at commit FREEZE_COMMIT. The layout runs below
were made on the RTL of commit `fffcf4e`, before the freeze; the freeze
changed how memory arrays store constant fields and a few forms that Icarus
rejects, and reduced the partition's synthesis from 120,915 to 118,917 cells.
Later RTL changes need a reason from a report, a review finding or a failing
test.

## Targets and results

Each figure names the run that made it; records are in `runs/`. Timing of runs
04 to 06 is from the flow's own reports (SS setup, FF hold, 5% derates),
not from the sign-off command. Pool figures rest on the SRAM's typical-only
view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
TARGET_ROWS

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
- Partition: clock trees and global routing without overflow, timing met at
  global route (run 06).

Open (each stands in `signoff/pending` with its figure):
OPEN_ITEMS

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
