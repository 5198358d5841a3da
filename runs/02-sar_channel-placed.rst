Run 02: sar_channel placed with clk_phase registered at the pin
================================================================

Run 02 repeats run 01 on the RTL of commit fffcf4e, which registers the
next-cycle ``clk_phase`` at the partition pin and writes the page list and CRC
lanes through constant part-selects (``make timing-sar_channel``,
``BUILD=build/run2``, eight threads). Timing is at SS for setup and FF for
hold, with scan flops, clock gates, 5% derates, the specification's
uncertainty, ideal clocks and placement parasitics.

Synthesis gave 120,915 cells and 16,403 um2. The placed design area was
17,807 um2 at 55% utilization of the 179.8 x 179.8 um core. Global placement
ended at an overflow of 0.10.

.. code-block:: text

   corner check clock        worst_ps     total_ps  failing
   slow   max   clk_core        -25.3        -92.8        6
   slow   max   clk_div2        263.6          0.0        0
   slow   max   clk_div4        156.4          0.0        0
   fast   min   clk_core         -0.0         -0.0        1

   -25.3  u_psn_check/bypass -> u_stage/uncharge_guaranteed[6]
   -23.7  u_psn_check/bypass -> u_stage/uncharge_guaranteed[5]
   -19.4  u_psn_check/bypass -> u_stage/uncharge_guaranteed[7]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - clk_core WNS (ps)
     - -113.5
     - -25.3
   * - clk_core TNS (ps)
     - -16,139.9
     - -92.8
   * - failing endpoints
     - 233
     - 6
   * - hold WNS at FF (ps)
     - -0.2
     - -0.0

The clk_phase fix removed every input-port miss. What remains is one
register-to-register cone: the PSN decision's bypass flag selects the row that
``sar_stage`` uses to compute the pages it uncharges at a close, through about
840 ps of logic. The worst slack is 2.7% of the period, inside the target of
about 5% (-47 ps). A candidate for the next RTL change is one more register stage on the
uncharge counts, once the free list's accounting is checked to allow the
later update.

Not checked: clock trees, routing, shift-mode hold, the SLVT share of this
build.
