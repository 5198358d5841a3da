Runs 34 and 35: sar_channel's ECO with the flat targets
=======================================================

Run 34 takes run 23's routed partition (``5_2_route_drt.odb``, rtl
``2311c75``) through a hold ECO with buffers and then the threshold swaps,
both with extra clock uncertainty on the capture pins that flat timing over
both levels finds short (``CHANNEL_ECO=both``), in ``build/`` on eight
threads. Run 32 was its first attempt. Run 34 was stopped in its router after
56 minutes, and the partition stays run 23 (its results were put back from a
copy; the default ``CHANNEL_ECO`` stays ``vt``).

Why
---

Flat timing of run 29 (top) with run 23 (partition) misses hold on the core
and divided crossings inside the partitions, by 34.4 ps at SS and 26.0 ps at
FF, because the top's core and divided trunks share no path after the
``clk_core`` pin and the derates take the launch early on one and the capture
late on the other (run 28's record). The partition times its clock pins as
ideal and cannot see that. Run 28 gave every path between two of its clocks
76 ps of hold uncertainty from the tree stage on, and was stopped in global
route. Here the margin is put only where it is needed, and only on the routed
database: ``make flat-targets`` lists every capture pin inside the
partitions that flat timing finds below 5 ps (hold at SS and FF, setup at SS),
times the partition alone at the same endpoints, and gives each pin, as its
own clock uncertainty, what the top takes from its paths (the partition's own
slack less the flat slack, the worst over the four instances and both
corners) plus the 5 ps target. The partition's repair then lifts its own slack
by that much. A pin's own uncertainty replaces its clock's for both checks in
OpenSTA (a pin given only a hold value loses its clock's setup uncertainty),
so both are written.

Targets
-------

From run 29 with run 23 (``flow/sar_channel/flat_targets.tcl``):

.. code-block:: text

   flat, below 5 ps     SS: 319 hold and 61 setup lines; FF: 936 hold lines
   targets              hold on 459 pins, extra up to 68.1 ps (median about 36 ps);
                        setup on 18 link-input pins, extra up to 52.9 ps
   worst pin            u_roce_builder/u_gearbox/out_data[133]: the partition alone
                        +28.6 ps at SS and +9.2 ps at FF, flat -34.4 and -26.0 ps

Run 32, the first attempt, gave each pin only its flat shortfall. The
partition's own slack already covered most of that: with the targets the ECO
found 70 endpoints below zero at FF (worst -33.0 ps) and added 98 cells, which
would have lifted ``out_data[133]`` by about 15 ps against the 39 ps it
misses flat. It was stopped in its router and the targets were rebuilt with
the partition's own slack.

Stages
------

.. code-block:: text

   hold ECO    before: setup +4.8 ps at SS, hold +6.4 ps at FF
               with the targets: setup -9.6 ps (13 endpoints), hold -39.4 ps at SS
                 (262) and -61.6 ps at FF (874)
               1,332 cells added (3 by the delay-buffer mend, which stopped two
                 gearbox_down pend_data pins at its 20 ps setup floor),
               2,549 nets routed again
   router      pass 0: 2,552 violations (16 min, 40.5 GB); pass 1: 902
                 (M1 448 and M2 359 metal spacing, 35 shorts, 22 end-of-line
                 keep-outs)
               DRT-1231 twice, on u_qp_table/g_row[6].stored_dst_mac[44] D
                 (three minutes into the first pass) and on
                 u_qp_table/g_row[0].stored_dst_mac[43] D (in the third pass)

The ECO's answer to DRT-1231 is to unroute the pin's net and start the router
again, which then begins from its first pass: the second restart threw away
35 minutes of routing. At 16 minutes a pass and with 902 violations after the
second, the router would have needed well over an hour more, and the partition
sign-off, the top's sign-off against the new views and the flat checks would
not have fitted in the session, so the run was stopped.

What failed and what follows
----------------------------

- 1,329 hold buffers of one BUFx2 each (the slowest buffer that the flow may
  use) for up to 68 ps of extra hold, added to a routed partition at 60%
  utilization, are more than its router clears in an ECO. Run 21's ECO met
  938 violations around 75 buffers.
- The targets themselves were not checked by a finished run: whether the
  partition's repair lifts flat hold as the targets assume (one uncertainty
  for both corners, so the fast corner gets the slow corner's margin on pins
  where the slow corner sets it) is open.
- The targets over-ask at FF. One uncertainty serves both corners, so a pin
  is lifted at each corner to the higher of the two corners' needs, counted
  from that corner's own slack: ``out_data[133]`` needs +39.4 ps at SS and
  +31.0 ps at FF against the flat target, but gets a target that asks +59 ps
  at FF. Counted from the target files, the flat hold shortfalls against
  5 ps are modest: at FF a median of 4.3 ps and at most 31.0 ps (457 pins),
  at SS a median of 12.7 ps and at most 39.4 ps (114 pins); 345 pins fall
  short at FF alone and 2 at SS alone, and on 93 of the 112 pins short at
  both, twice the FF shortfall covers the SS one (a buffer delays about twice
  as much at SS as at FF). Targets set from the FF need, with the few pins
  short at SS alone checked afterwards, would ask for about half the buffers.
- Next: give the targets to the partition's global-route stage, where the
  repair places buffers before any detailed route (run 28 did this with a
  flat 76 ps on every crossing and stalled in incremental global route), or
  keep the ECO and make the router's restart keep its work.

Run 35
------

Run 35 repeats run 34 with the targets set from the fast corner's need
(``scripts/flat_targets.py``: at FF the pin's own slack plus its flat
shortfall, raised to half the SS shortfall where that is larger; from SS only
where a pin is short at SS alone), regenerated from run 33 with run 23 (hold
on 425 pins, setup on 16), and with one site of padding on each side of every
new cell (``ECO_PAD_SITES=1``):

.. code-block:: text

   hold ECO    with the targets: setup -11.1 ps at SS (9 endpoints), hold -14.7 ps
                 at SS (169) and -37.9 ps at FF (818)
               944 cells added (60 by the delay-buffer mend, 23 of whose pins
                 stopped at its 20 ps setup floor), 1,875 nets routed again
   router      DRT-1231 on u_qp_table/g_row[6].stored_dst_mac[44] D three
                 minutes in, as in run 34; after the restart, pass 0: 2,102
                 violations, pass 1: 847 (M1 448 and M2 355 metal spacing,
                 15 shorts); DRT-1231 on u_qp_table/g_row[0].stored_dst_mac[43] D
                 in the third pass, as in run 34

It was stopped at that second restart, 61 minutes in, and the partition's
results were put back from run 23's copy. Three things stand out:

- The same two ``u_qp_table`` D pins stop the router in both runs, at the
  same passes, with different placements of the new cells; they are not
  among the targets' pins. On run 23's routed database the router's pin
  access (``pin_access``, run by hand) finds an access point for every one
  of the 444,412 standard-cell pins, so the two lose theirs in the ECO. The
  restarts, not the violations, cost the time.
- Pass 1 leaves exactly 448 M1 spacing markers in both runs, with and
  without the padding, so they do not come from new cells abutting old ones.
  Where they lie was not examined.
- 16 of the mend's 70 report lines are SI pins of the gearbox registers: a
  pin's uncertainty reaches every data pin of its register, scan input
  included, and the flow leaves ``scan_en`` free. Targets on the D path
  alone would need fewer cells.
