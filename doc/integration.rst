================
Chip integration
================

Ananas-SAR serves one 400 Gb/s port of the gateway, split into four 100 Gb/s
channels, and is placed sixteen times on the chip. It is an ASAP7 hard block
about 778 x 389 um, with its link pins on the south edge, MAC client and QP
record pins on the north edge, and clocks, reset, alignment, APB and scan on
the west edge. The outline is derived from the partition size of flow run 01
(182 x 182 um per partition). The block is placed and has clock trees, but is
not yet routed, so no view below has been delivered. It is clocked from the
chip's clk_core root and makes its own clk_div2 and clk_div4.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - ``ananas_sar`` with the four ``sar_channel`` instances merged. The
       pool SRAMs are the kit's ``fakeram_256x128`` abstracts.
   * - LEF
     - abstract of ``ananas_sar`` with pins, routing blockage on M1 to M7,
       and supply pins on the top straps
   * - Liberty
     - timing model with clock latencies, one per corner: SS 0.63 V 100 C
       (setup) and FF 0.77 V 25 C (hold), both with 5% OCV
   * - netlist
     - Verilog, hierarchical (``ananas_sar`` above four ``sar_channel``),
       scan chains stitched
   * - SPEF
     - one per level, since the kit has one extraction rule set
   * - SDC
     - one per mode, ``func`` and ``shift``

The SRAM has only a typical timing view, derated by 10% for the slow corner,
so every pool timing figure in these views is an estimate. ``make handoff``
builds every view from a clean checkout and collects them in
``build/handoff``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Clock
     - Source
     - Planned mean insertion
     - Window cap
     - Skew
   * - clk_core
     - west pin
     - 550 ps
     - 595 ps
     - 100 ps
   * - clk_div2
     - block divider, from the clk_core pin
     - 550 ps
     - 714 ps
     - 100 ps
   * - clk_div4
     - block divider, from the clk_core pin
     - 550 ps
     - 714 ps
     - 100 ps
   * - pclk
     - west pin
     - not balanced
     -
     -

Insertion is measured from the clk_core pin to every sink, at SS and at FF.
The caps are the gateway's window for every block on this root. The planned
figures are replaced by the measured minimum, mean and maximum from the
clock tree run, and the Liberty model carries those latencies. On paths
between clk_core and a divided clock, launch and capture are within 100 ps at
both corners.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, because
every block on this root is clocked within the same window. The minimum input
and output delay is 0. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 42 16 30

   * - Edge
     - Ports
     - Clock
     - Input and output delay
   * - south
     - ``link_rx_*``, ``link_tx_*``
     - clk_core
     - 400 ps
   * - north
     - ``mac_rx_*``, ``mac_tx_*``
     - clk_div2
     - 940 ps
   * - north
     - ``qp_in_*``, ``qp_out_*``
     - clk_div4
     - 2.0 ns
   * - west
     - ``div_align``
     - clk_core
     - 420 ps (input)
   * - west
     - ``apb_*``
     - pclk
     - 4.5 ns
   * - west
     - ``clk_core``, ``pclk``, ``rst_core_n``, ``presetn``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     -
     - asynchronous or static in ``func``

The ``mac_*`` and ``qp_*`` ports are timed against the block's clk_div2 and
clk_div4. The MAC client and the QP manager clock them from their own
dividers on the same root, aligned by the same ``div_align`` pulse, so both
sides see the same edges.

Divider alignment
=================

``div_align`` is sampled on clk_core. A pulse sampled at core edge E makes E a
rising edge of both divided clocks. The chip drives the same pulse to every
block on the root. It must pulse at least once during every assertion of
``rst_core_n``, which loads the divider. Out of reset a pulse that agrees
with the running phase changes nothing, and one at another phase realigns the
divider by stretching a divided-clock phase and sets STATUS bit 0. A periodic
pulse at a multiple of four core cycles is allowed.

Reset sequence
==============

#. Run clk_core and pclk, with ``scan_mode`` and ``scan_en`` at 0.
#. Assert ``rst_core_n`` and ``presetn`` together, or either alone.
#. Pulse ``div_align`` while ``rst_core_n`` is low, from its fourth core
   cycle on, with the last pulse at least 12 core cycles before
   ``rst_core_n`` rises.
#. Hold ``rst_core_n`` low for at least 48 core cycles (45.2 ns) and
   ``presetn`` for at least 7 pclk cycles (70 ns).
#. Release. ``link_rx_ready``, ``mac_rx_ready`` and ``qp_in_ready`` rise
   within 24 core cycles. An APB access in the first 4 pclk cycles after
   ``rst_core_n`` rises may be answered with ``apb_pslverr`` and should then
   be repeated.
#. Write the source addresses and IB configuration, then load the QP rows
   through ``qp_in``. CONTROL enables all four channels from reset, and
   traffic for a QP is dropped as unknown until its row is valid.

After a core reset every row is invalid and every packet in flight is lost.
``presetn`` alone leaves traffic and registers untouched.

Power
=====

The block's supply pins (VDD and VSS) are its top straps, on M9. The static
IR drop limit of the block is 2% per rail (12.6 mV at 0.63 V), measured from
these pins, of which 1.2% is spent inside the partitions and 0.8% in the top
grid. The drop of the chip's grid above the pins comes in addition. The
figure is computed at an estimated 3 mW per pool SRAM and with the activity
of the workload run.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Chains
     - Contents
   * - ``scan_in[4c+3:4c]``, ``scan_out[4c+3:4c]``
     - 4 per partition
     - flip-flops of ``u_channel_c``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 4
     - flip-flops of the top (pool port registers, free list, registers,
       divider control)

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and clk_core runs at
100 MHz. The block replaces clk_div2, clk_div4 and pclk by clk_core, so every
chain shifts on the clk_core pin and pclk need not run. Chains are ordered by
clock tree, with lockup latches where they cross. In ``func`` mode both scan
controls are 0. The chain lengths and shift port budgets are given in the
shift-mode SDC and the scan report of the flow.
