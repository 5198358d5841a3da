================
Chip integration
================

Ananas-SAR is an ASAP7 hard block that serves one 400 Gb/s port of the
gateway. The top ``ananas_sar`` holds four instances of the partition
``sar_channel`` in a row along its south edge, and a band along its north
edge with the fragment pool (eight ``fakeram_256x128`` SRAMs), the free list,
the register bank, the reset synchronizers and the clock divider. The block
takes clk_core from the chip's root at 1.0625 GHz and makes clk_div2 and
clk_div4 from it with two clock gates beside the clk_core pin. It takes
pclk (100 MHz, asynchronous) for its APB slave.

The block is not signed off. The partition is: run 23 gives SIGNOFF PASS
with every check passing. The top (rtl ``a1578fa``, run 33) is routed and is
not signed off; its open items are listed under `Status`_. Every figure
below names the run that measured it. Runs 10 (partition) and 11 (top) are
the first full pass, made on the earlier RTL whose divider flip-flops stood
on an early tap of clk_core; where a figure is still theirs, it says so.

Outline and pins
================

Run 11 is 769.5 x 384.8 um. Runs 17 to 20 are 663.8 um wide; from run 20
the band is 140 um high and the die 663.8 x 360.9 um (664.1 x 361.0 um as
sign-off measures run 24), derived in the
Ananas-SAR specification, section Top outline. The south edge carries the
link layer of each channel below its partition, the north edge the MAC client
and QP record ports of each channel above its partition, and the west edge
everything else.

.. list-table:: Top pins, run 11
   :header-rows: 1
   :widths: 12 44 22 22

   * - Edge
     - Ports
     - Layers
     - Pins
   * - south
     - ``link_rx_*``, ``link_tx_*``
     - M5 and M7
     - 1,092 (635 on M5, 457 on M7)
   * - north
     - ``mac_*``, ``qp_*``
     - M5 and M7
     - 2,908 (2,128 on M5, 780 on M7)
   * - west
     - ``clk_core``, ``pclk``, ``rst_core_n``, ``presetn``, ``div_align``,
       ``apb_*``, ``scan_*``
     - M4 and M6
     - 128 (79 on M4, 49 on M6)
   * - whole die
     - ``VDD``, ``VSS``
     - M9
     - 36 straps each

The next build places every west pin on M4, so that M6 beside the register
bank stays free for the clock nets. The clk_core pin is on M4 at the height of
the clock trunk, 4.32 um above the partitions' top edge (y = 194.2 um in run
11, 225.2 um on the next outline). Within each north and south group the pin
order is the placer's and is read from the LEF.

The partition is a square of 179.9 um in run 10 and 153.5 x 211.0 um in
run 23, as sign-off measures it. Its link pins are on the south edge and every other pin on the
north edge, on M3 and M5. The three clock pins stand side by side on M5 in
the middle of the north edge.

.. list-table:: Partition pins, run 10
   :header-rows: 1
   :widths: 12 50 18 20

   * - Edge
     - Ports
     - Layers
     - Pins
   * - south
     - ``link_*``
     - M3 and M5
     - 273
   * - north
     - configuration, events, resets and scan, then pool, clocks, MAC and QP
       records, west to east
     - M3 and M5
     - 1,186
   * - over the core
     - ``VDD``, ``VSS``
     - M6
     - 41 and 42 shapes

Hand-off views
==============

``make handoff`` writes the views of both levels into one folder per level
and then reads each view back with the tool that will consume it. The views
come from the final databases of both levels and from the repository's
constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files
     - Made by
   * - GDS
     - ``ananas_sar.gds``, ``sar_channel.gds``
     - the flow's final stream-out; the top's merges the partition's own GDS
   * - LEF
     - ``ananas_sar.lef``, ``sar_channel.lef``
     - abstract from the final database in the slow-corner session
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - timing model from the final database, one session for each corner
   * - netlist
     - ``ananas_sar.v``, ``sar_channel.v``
     - the flow's final Verilog, without supplies
   * - SPEF
     - ``ananas_sar.spef``, ``sar_channel.spef``
     - OpenROAD's extraction of the final database
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - each mode's constraints read against the routed netlist and written out
   * - checksums
     - ``SHA256SUMS``
     - over every file of the level

.. list-table:: Corners of the timing models
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - Kit corner
     - Supply
     - Temperature
     - Use
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold
   * - typical
     - TT
     - 0.7 V
     - 25 C
     - power and drop

Each model is written in a session that loads that corner alone, because a
model written with several corners loaded gives every corner the slow
clock-to-output. The SDC is read into that session without its driving cells,
because the model would otherwise count the port buffer into every arc. The
top's models time the partitions through the partition's model of the same
corner. The models carry no power data, and VDD and VSS appear in them as
plain pins without arcs, to be left unconnected in a netlist without
supplies.

The kit has one extraction rule set with a single corner, so each level has
one SPEF for all three corners. The SRAM has a typical timing view only, which
the SDC derates by 10% at the other corners, so every pool figure is an
estimate.

In the SDC, every port budget that counts from a mean clock arrival is
resolved to a register clock pin (``-reference_pin``), so the files need no
script of the project. Clocks are propagated. The flow's fanout limit is left
out, as in sign-off.

The GDS
-------

The kit gives the SRAM as an abstract only. In the top's GDS each of the eight
SRAMs is an instance of an empty cell named ``fakeram_256x128``, and the
chip's stream-out must merge the SRAM layout into that cell by name. The four
partitions are instances of ``sar_channel``, whose cell carries the same
shapes and placements as the partition's own GDS.

Every kit cell and via cell that both levels use appears in the top's GDS
once by name but with its shapes twice, once from the kit and once from the
partition's GDS, because the stream-out adds the shapes of cells of the same
name. The copies coincide (221 cells in run 11). A chip merge that adds the
kit's GDS again should replace cells of the same name, not add to them.

Pins are drawn on datatype 251 of their metal layer and labelled on
datatype 2. M1 is layer 19 and M2 layer 20, and M3 to M9 are layers 30, 40
and so on up to 90.

Read-back
---------

``make handoff`` fails if any view is missing, empty or unreadable, or if a
read-back below fails. The read-backs check that each view can be used. They
repeat no sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - View
     - Tool
     - What is checked
   * - Liberty
     - OpenSTA
     - reads without error; every clock pin has minimum and maximum
       clock-tree latency on both edges, which are reported; every pin has
       an arc, except supplies, static controls and the bits the partition
       ties or never reads
   * - Liberty
     - Yosys
     - ``read_liberty -lib`` without error
   * - LEF
     - OpenROAD
     - reads with the kit's technology LEF without warning; one block macro
       of the level's name with its size; every pin has a shape on a
       routing layer; VDD and VSS are present; the signal pins are exactly
       the netlist's ports
   * - GDS
     - KLayout
     - one top cell of the level's name; its die-area shape equals the LEF
       size; every LEF pin rectangle holds a pin shape of its layer and every
       pin has its label; no pin shape is left over; no cell is empty but
       ``fakeram_256x128``; the merged partitions equal the partition's GDS
   * - netlist, SPEF
     - OpenSTA
     - links at all three corners with no black box; the SPEF reads without
       warning
   * - SDC
     - OpenSTA
     - each mode reads against the linked netlist without warning

.. list-table:: Read-back on runs 10 and 11, with each run's own constraints
   :header-rows: 1
   :widths: 40 30 30

   * - Read-back
     - ``sar_channel`` (run 10)
     - ``ananas_sar`` (run 11)
   * - Liberty, OpenSTA, each corner
     - pass
     - fail: no arc on the 2,908 MAC and QP pins and on ``scan_out`` 3, 7,
       11 and 15
   * - Liberty, Yosys, each corner
     - pass
     - pass
   * - LEF, OpenROAD
     - pass, 1,461 pins
     - pass, 4,130 pins
   * - GDS, KLayout
     - pass, 1,542 pin shapes
     - pass, 4,200 pin shapes
   * - netlist and SPEF, OpenSTA
     - pass
     - pass
   * - SDC, both modes, OpenSTA
     - pass
     - pass

With the current constraints, the partition's functional SDC does not read
against run 10's netlist, whose ports predate ``clk_div2_next`` and
``clk_div4_next``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Relation
   * - clk_core
     - ``clk_core`` pin, through the core buffer
     - 941.18 ps
     - 28.24 ps
     - reference
   * - clk_div2
     - first clock gate beside the pin
     - 1882.35 ps
     - 56.47 ps
     - generated from the ``clk_core`` pin, edges 1, 2 and 5
   * - clk_div4
     - second clock gate beside the pin
     - 3764.71 ps
     - 112.94 ps
     - generated from the ``clk_core`` pin, edges 1, 2 and 9
   * - pclk
     - ``pclk`` pin
     - 10 ns
     - 300 ps
     - asynchronous

Hold uncertainty is 8 ps on every clock. The divided clocks are high for the
first half of the core cycle that starts on their edge.

Insertion is measured from the ``clk_core`` pin. The block's window against
the root is the insertion cap of the Ananas-SAR specification, section
Clock-tree budget, 595 ps to the farthest clk_core sink and 714 ps to the
farthest divided sink at SS, with at most 100 ps of skew in each domain and
launch and capture within 100 ps on every path between clk_core and a
divided clock, at SS and at FF. The chip's root must reach the ``clk_core``
pin of every block that shares these interfaces with the same arrival,
because the port budgets of both sides count from their registers' mean
arrival (see `Port budgets`_).

.. list-table:: Measured insertion, flat over both levels' extracted netlists, run 33 (top) with run 23 (partition)
   :header-rows: 1
   :widths: 28 18 18 18 18 18

   * - Clock
     - Insertion at SS
     - Insertion at FF
     - Skew at SS
     - Skew at FF
     - Cap
   * - clk_core
     - 663.2 ps
     - 437.6 ps
     - 126.0 ps
     - 73.1 ps
     - 595 ps
   * - clk_div2
     - 659.4 ps
     - 420.6 ps
     - 73.4 ps
     - 42.8 ps
     - 714 ps
   * - clk_div4
     - 618.2 ps
     - 408.4 ps
     - 26.0 ps
     - 23.3 ps
     - 714 ps

The launch and capture window of run 33 is 58.4 ps at SS and 34.0 ps at FF,
within the 100 ps cap (run 29: 54.3 and 37.2 ps). clk_core insertion and skew
miss their caps at SS; the block's clock structure is still open
(`Status`_). Run 24, before a repeater stood beside each clock root, had
684.7 ps of clk_core and 746.3 and 755.6 ps of divided insertion and a
155.7 ps window at SS; run 11, with the earlier divider, had 939.3 ps of
clk_core insertion and 903.1 ps of skew.

.. list-table:: Clock-tree latency in the timing models (rise, min / max)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pin
     - SS
     - FF
     - TT
   * - ``ananas_sar`` clk_core (run 33)
     - 272.9 / 589.7 ps
     - 192.5 / 205.6 ps
     - 220.4 / 466.5 ps
   * - ``ananas_sar`` pclk (run 33)
     - 523.6 / 539.9 ps
     - 309.6 / 319.5 ps
     - 389.4 / 401.4 ps
   * - ``sar_channel`` clk_core (run 23)
     - 196.2 / 270.2 ps
     - 132.8 / 200.7 ps
     - 154.3 / 223.2 ps
   * - ``sar_channel`` clk_div2 (run 23)
     - 256.5 / 287.2 ps
     - 155.9 / 183.0 ps
     - 192.5 / 220.3 ps
   * - ``sar_channel`` clk_div4 (run 23)
     - 255.7 / 267.0 ps
     - 154.7 / 162.9 ps
     - 191.4 / 200.6 ps

The partition's rows are read from its views of run 23 and the top's from its
views of run 33 (the rise values of ``min_clock_tree_path`` and
``max_clock_tree_path``, each view written in a session with its corner
alone). The top's clk_core figures do not match the latencies of its own
sinks. In an OpenSTA session with run 29's netlist, SPEF and functional SDC
and the FF libraries alone, ``report_clock_latency`` gives clk_core 186.5 ps
at the earliest partition pin and 421.5 ps at the latest sink (an SRAM
clock pin), while ``write_timing_model`` in the same session writes 195.8
and 206.1 ps; at SS the two give 267.9 and 620.2 ps against 276.9 and
590.7 ps. Why the model writer picks these values was not found, and run
26's FF view gave 408.6 ps. Take the block's clock latency from the flat
insertion table above, or from the netlist and SPEF, not from the model.

The top's model gives nothing for the divided clocks. They are generated on
the clock gates' outputs inside the block, and OpenSTA's model writer relates
arcs only to clocks defined on the block's ports, so the model has no
clk_div2 or clk_div4 pin and no arc on any ``mac_*`` or ``qp_*`` pin. The
same holds for the four ``scan_out`` pins whose chains end on a divided tree.
A small test design with one generated clock shows the same loss. Until the
model carries these interfaces, time the MAC and QP paths with the block's
netlist, SPEF and functional SDC, or against the budgets of the next
section.

Port budgets
============

A budget is the delay that the block allows outside its pins, and counts
from the mean clock arrival at the block's own registers behind those ports.
For ``mac_*`` and ``qp_*`` it counts from the registers inside the
partition of that channel. The minimum input and output delay is 0. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The
neighbor's share is the period less the setup uncertainty and the block's
budget. It counts from the mean arrival at the neighbor's registers, so a
difference between the two means is taken from the neighbor's share or from
the hold margin.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 22 24

   * - Edge
     - Ports
     - Clock
     - Block's budget, in and out
     - Neighbor's share
   * - south
     - ``link_*``
     - clk_core
     - 400 ps
     - 513 ps
   * - north
     - ``mac_*``
     - clk_div2
     - 940 ps
     - 886 ps
   * - north
     - ``qp_*``
     - clk_div4
     - 2.0 ns
     - 1.65 ns
   * - west
     - ``div_align``
     - clk_core
     - 420 ps, input
     - 493 ps
   * - west
     - ``apb_*``
     - pclk
     - 4.5 ns
     - 5.2 ns
   * - west
     - ``scan_in``, ``scan_out`` in ``func``
     - clk_core
     - 400 ps, hold only
     -

``rst_core_n`` and ``presetn`` are asynchronous, and only their wire inside
the block is bounded, to one core period and one pclk period. ``scan_mode``
and ``scan_en`` are static. In ``shift`` every port has a budget of 2.0 ns
against the 10 ns shift clock.

The MAC client and the QP manager clock the ``mac_*`` and ``qp_*`` ports
from their own dividers on the same root, aligned by the same ``div_align``
pulse, so both sides see the same divided edges.

Divider alignment
=================

``div_align`` is sampled on clk_core. A pulse sampled at core edge E makes E
the start of phase 0, so that clk_div2 rises at E + 2k and clk_div4 at
E + 4k, the rule of every divider on the same root. The chip drives the same
pulse to every block on the root.

``div_align`` must pulse at least once while ``rst_core_n`` is low, because
the phase counter has no reset. The last pulse of a reset must be sampled at
an edge E at least 5 core edges before the first edge R that samples
``rst_core_n`` high (E + 5 <= R). A pulse may come at any other time. One
that agrees with the running phase changes nothing, so the pulse may repeat
every multiple of four core cycles.

A pulse at another phase realigns the divider. It stretches the divided
period in progress and never shortens one, so the ``mac_*`` ports never move
twice within 2 core periods and the ``qp_*`` ports never within 4. Outside
reset it sets STATUS bit 0. No word and no record is lost. The ports follow
the table below, from the Ananas-SAR specification, section Divider and
alignment.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Core edge after the pulse
     - ``mac_*`` ports (clk_div2)
     - ``qp_*`` ports (clk_div4)
   * - E + 1, E + 2
     - may still move on the old alignment
     - may still move on the old alignment
   * - E + 3
     - do not move
     - do not move
   * - E + 4 and later
     - new alignment
     - new alignment, except when the old one had a clk_div4 edge at E + 1
       or E + 2, then from E + 8

Resets
======

``rst_core_n`` resets all logic on clk_core, clk_div2 and clk_div4, and every
packet in flight is lost. ``presetn`` resets the APB front end alone and
leaves traffic, registers and counters untouched. Both are active low,
asserted asynchronously and synchronized inside. Every clock must run while a
reset is asserted.

#. Run clk_core and pclk, with ``scan_mode`` and ``scan_en`` at 0.
#. Assert ``rst_core_n`` and ``presetn`` together, or either alone.
#. Pulse ``div_align`` while ``rst_core_n`` is low, the last pulse at least 5
   core edges before the release.
#. Hold each reset for at least its minimum length below.
#. Release. The readys (``link_rx_ready``, ``mac_rx_ready``,
   ``qp_in_ready``) return within 24 core cycles after ``rst_core_n`` rises.
   An APB access that starts within 4 pclk cycles after ``rst_core_n`` rises
   may be answered with ``apb_pslverr`` and should then be repeated.
#. Write the source addresses and the IB configuration, then load the QP
   rows through ``qp_in``. Traffic for a QP is dropped as unknown until its
   row is valid.

Every ready and every valid output is 0 from the 12th core edge after
``rst_core_n`` falls (the 13th when the synchronizer resolves late) until the
release. The minimum lengths come from the Ananas-SAR specification, section
Minimum reset lengths, where each is derived from the synchronizers and the
APB handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - Minimum length
     - Set by
   * - ``rst_core_n``
     - 48 core cycles (45.2 ns)
     - the APB handshake, 4 P + 5 T
   * - ``presetn``
     - 7 pclk cycles (70 ns)
     - the APB handshake, 6 P + 6 T

Power
=====

The block's supply pins are the top's M9 straps, which run north to south
over the whole die, 1.6 um wide, with VSS and VDD side by side. Run 11 has 36
straps of each net. The chip's grid must land on every M9 strap, because the
block's drop analysis feeds the block with ideal supplies on all of its M9
pin shapes.

The static drop limit of 2% per rail is shared between the levels, since
their drops add: 1.2% inside the partition and 0.8% in the top. Sign-off
states the drop in percent of 0.7 V, the TT supply, at the power of the
workload run at TT. The drop of the chip's grid above the M9 pins comes in
addition.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - partition
     - 1.2%
     - 0.328% (2.3 mV)
     - 0.240% (1.7 mV)
     - run 10, sign-off
   * - top
     - 0.8%
     - 1.892% (13.2 mV)
     - 1.862% (13.0 mV)
     - run 11, sign-off, worst inside ``u_channel_1``
   * - sum
     - 2%
     - 2.22%
     -
     - runs 10 and 11, failed

Both grids have since been rebuilt for these shares, and the new grids have
no routed drop figure yet.

In the next build the partition's supply pins are only the pieces of its M6
straps where the top's M7 straps land, so that the partition's own drop
analysis is fed where the top feeds it. Counted from the partition's origin,
the VSS landings are centred at x = 5.4 + 10.8k um and the VDD landings at
x = 6.144 + 10.8k um, each 0.544 um wide, over every M6 strap of the net.
That is 14 columns on 49 straps, 686 shapes a net. The top draws its M7
straps over each partition from the partition's origin at the same pitch,
width and offset, so an instance placed at another origin must keep that
relation.

.. list-table:: Block power on the workload run at TT
   :header-rows: 1
   :widths: 30 22 22 26

   * - Level
     - Power
     - Current at 0.7 V
     - Run
   * - ``sar_channel``, each
     - 56.33 mW
     - 80.5 mA
     - run 10, sign-off
   * - ``ananas_sar`` with four partitions
     - 308.1 mW
     - 440 mA
     - run 11, sign-off

The top's figure counts each partition with the 56.33 mW of its own run and
the SRAMs at an estimated 3 mW each, so it is an estimate.

Scan
====

There are 20 scan chains, four in each partition (``scan_in[4c+3:4c]`` and
``scan_out[4c+3:4c]`` for ``u_channel_c``) and four through the top's own
flip-flops (``scan_in[19:16]``). In ``shift`` mode ``scan_mode`` and
``scan_en`` are 1 and clk_core runs at 100 MHz on its pin. ``scan_mode``
enables both clock gates and puts clk_core on the pclk tree, so every chain
shifts on the ``clk_core`` pin and pclk need not run. ``scan_en`` selects the
scan input of every flip-flop. In ``func`` mode both are 0. Chains are
ordered by clock tree, with a lockup latch wherever a chain passes from one
tree to another.

.. list-table:: Chains, runs 23 (partition) and 29 (top)
   :header-rows: 1
   :widths: 22 22 20 36

   * - Chains
     - Flip-flops
     - Lockup latches
     - Output against input
   * - 4c, 4c + 1, 4c + 2
     - 5,795 each
     - 0
     - inverted
   * - 4c + 3
     - 5,792
     - 2
     - true
   * - 16, 17, 18
     - 1,164 each
     - 0
     - true
   * - 19
     - 1,163
     - 1
     - inverted

The top's chains begin on registers clocked from the clk_core pin and end,
on chain 19, with the 86 pclk registers behind one lockup latch, so that no
chain's ``scan_in`` meets a register that is a false crossing in ``func``
mode.

The longest chain takes 5,795 shift cycles, 58.0 us at 100 MHz. The scan
shift simulation passes through all 20 chains of the final netlists of runs
23 and 33. Which pclk register ends chain 19 follows placement (run 29:
``u_regs.u_ack_sync.sync_out``).

Status
======

The partition is signed off: run 23 gives SIGNOFF PASS with every check
passing, again at the commit of run 29, and with the release bars; its views
in the hand-off are from that run. The top is not signed off; run 33, routed
and judged against the partition's signed-off views, gives SIGNOFF OPEN with
sdc alone open, on rows that are a fault of the sign-off command: it passes
sign-off's routing, slack (setup +2.5 ps at SS, hold +4.0 ps at FF, func
and shift), electrical, drc, lvs, ir and clocks, and leaves the items below
open, each with the figure of its run. Its views in the hand-off are from
run 33.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Open figure
   * - clocks, flat
     - clk_core insertion 663.2 ps at SS against 595 ps and skew 126.0 ps
       at SS (run 33 with run 23); the divided clocks and the launch and
       capture window meet their caps
   * - timing, flat
     - func hold -38.2 ps at SS and -29.1 ps at FF on the core and divided
       crossings inside the partitions, which the partition times with its
       clock pins as ideal while the top's separate trunks take the derates
       apart; func setup -11.0 ps at SS on one clk_div2 to clk_core crossing
       and -7.1 ps on ``link_rx_valid`` into the partitions' parsers; shift
       met (run 33 with run 23)
   * - port budgets, sign-off
     - sign-off's sdc check reads the MAC and QP budgets, which the SDC
       counts from the partitions' registers through their views' clock tree
       path, as outside the limits; flat timing, with those registers in the
       session, stands in
   * - drop
     - met: 0.61% at the top and 0.37% in the partition on VDD (runs 33 and
       23), 0.97% on VDD and 0.83% on VSS in all against the block's 2%
   * - hand-off
     - the top's timing models have no arc on the MAC and QP pins (their
       clocks are generated inside the block)

Every open sign-off item is held, with its reason, on the project's list of
open sign-off items, and the Ananas-SAR design review names the finding
behind each fix.
