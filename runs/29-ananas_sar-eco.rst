Run 29: run 27 from its hold ECO, with a buffer beside the scan_mode port
==========================================================================

Run 29 takes run 27's routed database (``5_2_route_drt.odb``, rtl
``a1578fa``) through the hold ECO, the threshold-swap stage and GDS again,
in ``build/`` on eight threads, against run 23's partition. The one change is
in ``flow/common/slew_mend.tcl``: a net driven by an input port gets a buffer
beside the port for all its loads. Run 27's sign-off had left 5 slew pins, all
on ``scan_mode``, which ran 605 um from the west edge to eight pins with no
buffer (the two clock gates' SE pins beside the root at 391 and 389 ps at SS).
The threshold-swap stage runs once here, with its setup and hold steps, on
the ECO's output (in run 27 the hold step ran in a second pass).

Stages
------

.. code-block:: text

   hold ECO    before: setup -18.5 ps at SS (12 endpoints), hold -12.1 ps at FF (18)
               slew mend: 39 pins over their limit; 13 nets with a buffer halfway,
                 scan_mode with a buffer beside its port (8 pins moved onto it)
               48 hold buffers; 62 cells added, 124 nets routed again,
                 0 router violations after the fourth pass
               after: setup -13.6 ps (18), hold -4.5 ps at FF (1), 0 slew pins
   swaps       23 setup swaps (the pool's read paths, link_rx_valid input
                 buffers, the register bank's counters): setup +3.01 ps at SS;
               3 hold swaps on the SRAM wd_in[92] path: -4.51 to +3.21 ps at FF;
               after: setup +3.01 ps, hold +2.76 ps, flow's extraction

Figures where the pool's SRAM is on the path rest on its typical-only view
and are estimates.

Sign-off
--------

``signoff run signoff/ananas_sar.toml --record`` (signoff 1.6d, eight
threads, 59 minutes) on run 29's final database with run 23's partition,
after the electrical row was taken from ``signoff/pending``
(``runs/signoff-29-first.txt``):

.. code-block:: text

   SIGNOFF FAIL ananas_sar (not signed off): 26 passed; failed: routing, levels;
     open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

- electrical passes (run 27: 5 pins on ``scan_mode``), with slack (setup
  +3.0 ps at SS, hold +4.0 ps at FF, func and shift), drc (the deck on 496
  of 2,479 windows), lvs, crossings, clocks, constrained, ir (0.61%) and the
  rest.
- routing: 6 M6 spacing markers between the 160 nm clock trunks and nets
  that the ECO stage routed again: ``page[26]`` beside
  ``clk_core_trunk_3_out`` at (383.2, 222.7) um, and the port buffer's net
  (``slew_mend_net_3``) beside three trunks at x 68.2 to 106.8 um along the
  band's south rows. The ECO's router counted none. Run 27's ECO, which also
  routed ``page[26]`` again, left none; here the port buffer's net runs
  along the same rows. Listed in ``signoff/pending``.
- levels: the top's run began while the partition's own sign-off was being
  run again (the partition's report was written 6 minutes later), and found
  no run of its own that had judged the partition's GDS. ``signoff run
  --only levels`` on the same files afterwards passes (1 of 1). The same
  cause leaves the run's power without the partitions' share (81.6 mW).
- sdc: the tool rows of the MAC and QP port budgets, unchanged.

A second ``--record`` run on the same database (eight threads, 60 minutes),
with the routing row in ``signoff/pending`` and the partition's report in
place (``runs/signoff-29.txt``):

.. code-block:: text

   SIGNOFF OPEN ananas_sar (not signed off): 27 passed; open: routing, sdc;
     not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +3.0 ps at SS, hold +4.0 ps at FF, drop 0.61%, power
308.4 mW at TT with each partition counted at its own run's figure (SRAM
typical-only view: estimate).

The partition's sign-off, run again at this commit on run 23's database
(``runs/signoff-23-again.txt``): SIGNOFF PASS, 27 checks, setup +5.6 ps,
hold +6.9 ps, drop 0.41%, as in run 23. Both levels' drops add to 0.97% on
VDD and 0.83% on VSS (``scripts/ir_sum.py``), against 2%.

``make handoff`` on runs 23 and 29 builds every view; the read-back passes
every partition view and, at the top, the LEF, the GDS against the LEF's
pins, both modes' netlist, SPEF and SDC in OpenSTA and the three Liberty
models in Yosys, and fails the three Liberty models in OpenSTA, which have no
arc on the MAC and QP pins (as before). The FF model's clk_core
``max_clock_tree_path`` reads 206.1 ps (run 26: 408.6 ps), below the top's
registers at FF in flat timing; its cause was not found.

Checks: ``make scan-shift`` passes on all 20 chains (the top's 16 to 19:
1,164, 1,164, 1,164 and 1,163 flip-flops, one lockup latch, 0 wrong bits);
``make check-floorplan-final`` meets every target (channels 10.2 um);
``make slvt-share`` 18.9% at the top, 17.2% with the partitions (limit 28%).

Flat figures
------------

``make clock-figures`` and ``make flat-timing`` over both levels' extracted
netlists (run 29's top, run 23's partition four times):

.. code-block:: text

                            SS               FF       limit
   insertion_ps.clk_core    664.2  FAIL      438.1    595
   skew_ps.clk_core         122.8  FAIL       70.1    100
   insertion_ps.clk_div2    659.5            420.7    714
   skew_ps.clk_div2          73.5             42.8    100
   insertion_ps.clk_div4    618.1            408.4    714
   skew_ps.clk_div4          26.1             23.3    100
   window_ps                 54.3             37.2    100

   func SS  setup -9.5 ps on 34 clk_core endpoints: link_rx_valid[1..3] into
            the partitions' parsers (skid_word, -9.5 to -7.2 ps) and the
            clk_div2 -> clk_core crossing taken -> queue_count[3] in
            u_channel_3's builder (-7.2 ps); hold -34.4 ps on 240 clk_div2
            endpoints (box_data[133] -> out_data[133] in u_channel_3)
   func FF  setup met; hold -26.0 ps (clk_div2, 127 endpoints), -7.5 ps
            (clk_core, 250), -2.4 ps (clk_div4, 3)
   shift    met at SS and FF (hold +29.9 and +4.0 ps)

The crossings inside the partitions miss by the derate of the top's separate
trunks (run 28). The ``link_rx_valid`` paths count from the port's 400 ps
input delay through the top's input buffer into the partition, whose own
budget allows 20 ps between the top's south pins and its own.
