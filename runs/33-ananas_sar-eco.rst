Run 33: the top's ECO with the trunks' wide segments shown to the router
=========================================================================

Runs 30, 31 and 33 take run 27's routed database (``5_2_route_drt.odb``, rtl
``a1578fa``) through the hold ECO, the threshold-swap stage and GDS again, in
``build/`` on eight threads, against run 23's partition, as run 29 did.

Cause
-----

Run 29's sign-off found six M6 spacing markers between the 160 nm clock
trunks and two nets that the ECO routed again (``page[26]`` and the net of
the buffer beside the ``scan_mode`` port). The gaps are 32 nm, the spacing of
default wires, where the LEF's table asks 72 nm beside a wire wider than
33 nm. The detailed router's own check (``drt::check_drc``), run on run 29's
final database over the band's south rows, reports none of the six. It
reports exactly these six once each wide segment of the trunks is covered by
a rectangle of the same size, as sign-off's export draws it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:clk_div4_trunk_start_out net:slew_mend_net_3
     bbox = (50.7250, 221.7920) - (85.6640, 221.8240) on Layer M6
   ...
   violation type: Metal Spacing
     srcs: net:page\[26\] net:clk_core_trunk_3_out
     bbox = (358.4640, 222.6880) - (408.0280, 222.7200) on Layer M6

The router reads a routed net's segments at the layer's default width, even
where the net's non-default rule draws them at 160 nm. When it routes all
nets together (run 27) the trunks are its own work and their neighbours keep
the rule's spacing; in an ECO the trunks are existing wires and new nets are
placed two tracks from their centre line.

Fix
---

``flow/common/wide_wires.tcl``: before the ECO's detailed route, every wide
segment of a net with a non-default rule gets a rectangle of its own size in
the net's wire, and the wire as it was is kept aside. After the route each
wire whose segments and vias are unchanged is put back as it was. Run 29's
database extracted with and without the rectangles gives the same SPEF.

Runs
----

Run 30 stopped after the ECO's router (0 violations after four passes, as in
run 29): the first version of the restore compared the wires' encodings,
and the router had written back 27 of the 31 trunk nets. A comparison of the
segments and vias of every trunk net between the router's input and output
(a script run by hand, not committed) found them all unchanged, so the
restore now compares segments and vias.

Run 31 also took out the 545 input buffers that global placement put behind
the ``link_rx`` ports, each within 20 um of the partition pin it drives, to
recover the 26.8 ps that the buffer takes where the partition's budget allows
20 ps (``link_rx_valid[1]`` misses setup by 9.5 ps flat in run 29). The hold
repair then found 81 endpoints below its margin (59 in run 29) and inserted
70 buffers (48), and after the threshold swaps the fast corner stood at
-5.04 ps on 87 endpoints by the project's SDC (run 29: +2.76 ps). The
partition's link inputs have too little hold room at FF for the top to drop
its buffer, so run 31 was stopped before its GDS and the removal taken back;
the setup miss goes to the partition's ECO (run 34).

Run 33 is run 30 with the restore by segments:

.. code-block:: text

   hold ECO    before: setup -18.5 ps at SS (12 endpoints), hold -12.1 ps at FF (18)
               62 cells added (14 slew-mend buffers), 124 nets routed again,
               31 nets with wide segments shown to the router
               router: 893, 20, 11, 0 violations in four passes
               31 of 31 wires put back unchanged
               after: setup -16.6 ps (11), hold -4.5 ps at FF (1), 0 slew pins
   swaps       17 setup swaps (the pool's read paths, the clk_div4 enable
                 register, two link_rx_valid input buffers, the register bank's
                 counters): setup +1.78 ps at SS
               4 hold swaps (the SRAM wd_in[92] path, one link_rx_data input
                 buffer): hold +2.12 ps at FF

Figures where the pool's SRAM is on the path rest on its typical-only view
and are estimates.

Sign-off
--------

``signoff run signoff/ananas_sar.toml --record`` (signoff 1.6d, eight
threads, 59 minutes) on run 33's final database with run 23's partition,
after the routing row was taken from ``signoff/pending``
(``runs/signoff-33.txt``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 3401 s
   SIGNOFF OPEN ananas_sar (not signed off): 28 passed; open: sdc; not applicable:
     frozen, antenna, rebuilt, faults, record

Routing passes (run 29: six M6 markers). Setup +2.5 ps at SS, hold +4.0 ps
at FF, func and shift, every corner met; electrical, drc, lvs, levels and the
rest pass; drop 0.61% (VDD), power 308.4 mW at TT with each partition at its
own run's figure (SRAM typical-only view: estimate). The one open check is
sdc, whose two rows are the tool rows of the MAC and QP port budgets, tried
again here and unchanged. Both levels' drops add to 0.97% on VDD and 0.83% on
VSS (``scripts/ir_sum.py``), against 2%.

Flat figures
------------

``make clock-figures`` and ``make flat-timing`` over both levels' extracted
netlists (run 33's top, run 23's partition four times):

.. code-block:: text

                            SS               FF       limit
   insertion_ps.clk_core    663.2  FAIL      437.6    595
   skew_ps.clk_core         126.0  FAIL       73.1    100
   insertion_ps.clk_div2    659.4            420.6    714
   skew_ps.clk_div2          73.4             42.8    100
   insertion_ps.clk_div4    618.2            408.4    714
   skew_ps.clk_div4          26.0             23.3    100
   window_ps                 58.4             34.0    100

   func SS  setup -11.0 ps on 33 clk_core endpoints: the clk_div2 -> clk_core
            crossing taken -> queue_count[3] in u_channel_3's builder (-11.0 ps;
            run 29: -7.2) and link_rx_valid[0..3] into the parsers (-7.1 to
            -6.2 ps; run 29: -9.5, before two of their input buffers were
            swapped to SLVT); hold -38.2 ps on 273 clk_div2 endpoints
   func FF  setup met; hold -29.1 ps (clk_div2, 169 endpoints), -4.4 ps
            (clk_core, 176), -2.9 ps (clk_div4, 7)
   shift    met at SS and FF (hold +28.7 and +4.0 ps)

The crossings lose 3 to 4 ps against run 29, whose trunks have the same
segments; the nets that the ECO routed again beside them are the one
difference seen, and the loss was not traced further. ``make scan-shift`` passes on all 20
chains of the top and the partition's 4; ``make check-floorplan-final`` meets
every target (channels 10.2 um); ``make slvt-share`` 18.8% at the top, 17.2%
with the partitions.

A ``--release`` run on the same database (six threads) was stopped after 28
minutes to give its memory to the partition's run 35: of the 25 checks
reported by then, 24 passed and sdc failed, since the release bars excuse no
pending row; mutants, drc, levels, goals and record were not reached (``runs/signoff-release-33-stopped.txt``).
