Run 27: ananas_sar with reset copies, the trunk rule at 72 nm and the slew mend
===============================================================================

Run 27 builds the top of rtl ``a1578fa`` from synthesis in ``build/``, on
eight threads, against the signed-off views of run 23's partition, with the
flow of commit ``0b7859e`` and the threshold-swap stage of the commit of this
record. It changes four things that run 26's sign-off and flat timing traced:

- Resets: each partition takes ``rst_core_n`` and its divided resets from
  copies of its own of the reset's second stages (``band_rst_core_n``,
  ``band_rst_divided_n``), which the flow places beside the partition's pins
  with the configuration copies. Run 26's single ``rst_core_stage2_n`` by
  the root reached u_channel_3's pin 438 ps after its clock at SS, -15.7 ps
  flat. The copies are one process each: written in one process they were one
  flip-flop cell, whose identical bits synthesis merged in spite of the keep
  attribute (a first synthesis of this run had one copy of each).
- Trunk rule: 160 nm wide at 72 nm spacing on M6 and M7 (64 nm before), the
  spacing the LEF's tables require beside a wire wider than 33 nm.
- Slew: the hold ECO first puts a buffer halfway along each routed net whose
  far pins exceed their Liberty slew limit (``flow/common/slew_mend.tcl``).
- Hold: the threshold-swap stage also swaps cells on a hold path below its
  2 ps floor to a slower threshold, where setup allows.

Two flow faults met on the way were fixed in the same run:
``scan_order.tcl`` stopped at eight repeaters per chain link and failed with
no message on a pool return-data register whose link runs through the
long-wire buffers of placement (now 64, and a run without an exit is named);
and the global-route stage ended with EST-0005 after its antenna step, once
the incremental route after the repair had left 82 gcells over by at most 5
along the band's south rows (the incremental routes now start with
``-allow_congestion`` too, and the top skips the antenna step, which finds
nothing in ASAP7).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, memory
   * - synthesis, placement
     - 33 flip-flop cells of copies kept apart (25 in run 26); 475 copies
       moved beside their partition pins, 1 left
       (``band_rst_divided_n[3]``, whose net reaches the pins through more
       than three repeaters); 4,655 scan flip-flops in 4 chains, 1 lockup
       latch
     - 
   * - tree
     - register trees 587.9 to 603.1 ps against the partitions' mean of
       592.3 ps (estimates), pclk tree 597.7 ps; 30 chain runs in tree order;
       260 hold buffers
     - 3.5 min, 2.1 GB
   * - global route
     - 0 overflow at the first route; the repair found 436 slew violations
       and inserted 487 buffers; its incremental route left congestion to the
       detailed router; setup repaired to 0.0 ps, hold +4.6 ps (42 endpoints
       before)
     - 45 min, 4.0 GB
   * - detailed route
     - 29,357 violations after the first pass, 0 after the eighth
     - 30 min, 10.7 GB
   * - hold ECO
     - before: setup at SS -18.5 ps on 12 endpoints, hold at FF -12.1 ps on
       18; 39 slew pins, 13 nets mended with a buffer halfway; 48 hold
       buffers; 122 nets routed again, 0 router violations after the fourth
       pass; after: setup -17.3 ps, hold at FF -2.6 ps on one endpoint,
       5 slew pins left, all on the ``scan_mode`` port's net
     - about 20 min, 12.3 GB
   * - threshold swaps
     - 13 setup swaps (the pool's read paths into ``read_data[497]``, the
       clk_div4 gate's enable register, two ``link_rx_valid`` input buffers,
       the register bank's counters): setup +1.32 ps at SS; a second pass of
       the stage on its own output with the hold step added made 4 hold
       swaps (an SRAM ``wd_in[92]`` path, -2.65 to +5.28 ps, and a
       ``link_rx_data`` input buffer): hold at FF +2.06 ps
     - about 4 min each

The stage rewrites ``5_route.odb`` in place, so its second pass ran on its
first pass's output; a build from a clean checkout runs it once, with both
steps. Figures where the pool's SRAM is on the path rest on its typical-only
view and are estimates.

Before the sign-off, the build folder's stage records of both levels were
touched (not rebuilt) where only inputs that do not act on them changed:
the partition's from global route on (its tree stage was rebuilt after run
28 and gave the same 2,129 hold buffers and chain order), since its ECO stage
uses ``eco_vt.tcl`` with no hold endpoint below the floor and not
``eco.tcl``; and the top's, whose partition views are run 23's, byte for
byte.

Slew
----

Run 26's 32 slew pins were at the far end of nets that the detailed router
took around the SRAMs. ``u_pool/net24353`` ran 291 um (163 um of it on M7)
between a BUFx16f and four AO22 select pins 104 um away; a global route of
the same database (a diagnostic, not a committed check) had it on a 106 um
path, where the repair estimated 76 ps against 432 ps extracted. The repair
at global route cannot see such detours, so the ECO stage now reads the slew
check's violators on its extracted database and mends them. Here it took 39
pins to the 5 on ``scan_mode``, a port-driven net that it leaves: the port
drives 605 um of wire to eight pins with no buffer, and the two clock gates'
SE pins beside the root see 391 ps at SS in sign-off.

Flat clock figures and timing
-----------------------------

``make clock-figures`` and ``make flat-timing`` over both levels' extracted
netlists (run 27's top, run 23's partition four times):

.. code-block:: text

                            SS               FF       limit
   insertion_ps.clk_core    663.1  FAIL      437.6    595
   skew_ps.clk_core         126.8  FAIL       73.9    100
   insertion_ps.clk_div2    659.5            420.7    714
   insertion_ps.clk_div4    618.2            408.4    714
   window_ps                 59.4             33.9    100

   func SS  setup -11.9 ps on 46 clk_core endpoints (worst: the clk_div2 ->
            clk_core crossing taken -> queue_count[3] in u_channel_3's
            builder; then link_rx_valid[2] into u_channel_2, -9.7 ps);
            hold -39.1 ps on 278 clk_div2 endpoints (the gearbox crossings)
   func FF  setup met; hold -29.9 ps (clk_div2), -5.6 ps (clk_core),
            -3.0 ps (clk_div4)
   shift    met at SS and FF (hold +28.2 and +4.1 ps)

The reset paths of run 26 (-15.7 ps) are gone from the flat misses. What is
left on the crossings inside the partitions is the derate of the top's
separate trunks, in both directions: a crossing's launch takes one trunk's
early arrival and its capture the other's late one, which the partition,
timing its pins as ideal, does not see (run 28, a partition build with a
hold margin between its clocks, stopped in global route).

Checks: ``make scan-shift`` passes on all 20 chains (the top's chains 16 to
19: 1,164, 1,164, 1,164 and 1,163 flip-flops, 1 lockup latch on chain 19, 0
wrong bits); ``make check-floorplan-final`` meets every target (channels
10.2 um, halos clear, 4,655 scan flip-flops stitched); ``make slvt-share``
18.8% at the top, 17.1% in the partition, 17.2% with the partitions (limit
28%).

Sign-off
--------

``signoff run signoff/ananas_sar.toml --record`` (signoff 1.6d, eight
threads, 55 minutes) on run 27's final database with run 23's partition,
after the routing row was taken from ``signoff/pending`` and the crossing
into ``scan_out`` was listed for any pclk register of ``u_regs`` (the chain's
last register is ``u_ack_sync.sync_out`` here, ``u_running_sync.sync_out`` in
run 26; ``runs/signoff-27-first.txt``):

.. code-block:: text

   SIGNOFF FAIL ananas_sar (not signed off): 26 passed; failed: levels;
     open: electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

- routing passes (run 26: one M6 spacing marker beside a trunk), with drc
  (the deck on 496 of 2,479 windows, no judged marker), lvs, crossings,
  slack (36 of 36: setup +1.6 ps at SS, hold +4.0 ps at FF, func and shift),
  clocks, constrained, ir (0.61%) and the rest.
- electrical: 5 pins over the 320 ps slew limit at SS (32 in run 26), all on
  the ``scan_mode`` port's net: the two clock gates' SE pins (391 and 389 ps),
  two inverters and the port itself.
- sdc: the tool rows of the MAC and QP port budgets, unchanged.
- levels: the partition's sign-off report (run 23) names
  ``rtl/ananas_sar.sv`` among its inputs, which the reset copies changed
  since; the partition's sign-off is run again on the same database.

Figures: die 664.1 x 361.0 um (239,741 um2), 37,196 placed cells, cell area
5,156 um2 beside 140,817 um2 of macros, 62.3% utilization, wire 1,382,225 um,
0 router violations, power 308.4 mW at TT with each partition counted at its
own run's figure (SRAM typical-only view: estimate).
