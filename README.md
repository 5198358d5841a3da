# Ananas-SAR

Ananas-SAR is the MTU segmentation and reassembly block of an InfiniBand to
Ethernet gateway, one per 400 Gb/s port. The port is split by queue pair into
four 100 Gb/s channels. Each channel partition (`sar_channel`, hardened once and
placed four times) cuts InfiniBand packets into RoCEv2 frames and stages
RoCEv2 fragments back into InfiniBand packets. The top (`ananas_sar`) holds the
fragment pool of eight 256x128 SRAMs with its bank crossbar and free list, the
register bank and the clock divider. It is built in ASAP7 for a 1.0625 GHz core
clock with divide-by-2 and divide-by-4 clocks.

![ananas_sar placed: four partitions on the south, SRAM pairs in the band](runs/03-ananas_sar-placed.png)

The design is **not signed off**. Both levels are placed at full size; clock
trees, routing and the sign-off run are the next work.

## Targets and results

Layout figures come from runs 02 and 03 (RTL of commit `fffcf4e`, flow of
commit `ff95b09`), the bench figure from the CI run of commit `d1df606`.
Records are in `runs/`. Pool figures rest on the SRAM's typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition placed | setup met (at placement, within about 5%) | WNS -25.3 ps, TNS -92.8 ps | 02 |
| Core clock at SS, top placed | setup met (at placement, within about 5%) | WNS -4.9 ps, TNS -6.6 ps | 03 |
| Divided clocks and pclk at SS, placed | met | +156 ps or more | 02, 03 |
| Hold at FF, placed | met | -0.0 ps partition, +6.4 ps top | 02, 03 |
| Line rate, workload on RTL | at least 100% | 99.9% | bench |
| Partition size | 27,000 cells planned | 120,915 cells at QP_COUNT 8 | 02 |
| Top's own logic | 17,000 cells planned | 27,124 cells | 03 |
| Partition starting utilization | 56% | 56% floorplan, 55% placed | 02 |
| Channels between partitions | 12 um at most | 10.0 um | 03 |
| Outline | about 2:1 | 777.8 x 388.9 um | 03 |
| Insertion delay, skew, core/divided window | 595 ps core, 714 ps divided, 100 ps, 100 ps | not measured, no clock tree yet | |
| SLVT share | 28% of cells at most | not measured on these runs | |
| Static IR drop | 2% per rail | not measured, not routed | |

## Closed and open

Closed:
- Specification, interface, review table and integration documents.
- Python reference model and the two Murphi models (`make model`, three
  counterexamples found and fixed in the rules).
- Full RTL of both levels, and the self-checking top-level testbench: ten runs,
  about 20 s together, passing at both levels.
- The mutant check at the top: 26 of 30 caught (86.7%) and 19 of 20 in
  control logic (95%), on commit `34747c5`.
- Both levels placed at full size on the designed floorplan, with placed
  timing within the target; the floorplan check and the partition's early
  sign-off pass.

Open:
- The design is not signed off. Clock trees, routing, GDS, hand-off views and
  the whole `signoff run` are not built yet; every check that needs them is
  listed in `signoff/pending`.
- The partition is 4.5 times its planned size at the lowest accepted
  QP_COUNT (pending `sar_channel:size`).
- The line-rate figure reads 99.9% against the specification's 100%
  (pending goal).
- Coverage is not run yet, and the mutant check has not run at the
  partition's own level.
- CI takes about 75 minutes against an aim of 20, mostly the mutant draw and
  the partition's synthesis and timing-driven placement at 121,000 cells.
- The register bank is not yet held at the west end of the band.

## Use

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Python 3, and the Debian package `rumur` for the
Murphi models.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench at both levels and mutants at the top, the partition flow through placement with its checks, early sign-off of both levels (`.ci/run` calls it) |
| `make timing-sar_channel picture-sar_channel` | partition synthesis, floorplan, placement, timing report and picture |
| `make timing-ananas_sar picture-ananas_sar` | the same for the top, with the partition's abstract |
| `make model` | the two Murphi models |
| `python3 model/gen_cases.py` | regenerates `tests/cases/*.vec` from the reference model |

`build/` holds every result and is never committed. A stage reruns when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the
  derived sizes and margins
- `doc/interface.rst`: ports, records and registers, and the outcome wherever
  requests meet
- `doc/design_review.rst`: review findings, fixes and the run that covers each
- `doc/verification.rst`: the test plan
- `doc/integration.rst`: hand-off notes for chip integration
