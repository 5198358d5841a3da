Runs
====

Every flow run that decided something, newest last. Timing is at placement,
SS for setup and FF for hold, with ideal clocks; a dash means the stage was
not reached. Areas are placed cell area. The top's pool figures rest on the
SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GPL overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - sar_channel
     - 0eb1d5a
     - detailed placement
     - -113.5
     - -16,139.9
     - -0.2
     - 0.10
     - not routed
     - 17,817 (55.1%)
     - 01-sar_channel-placed.rst
   * - 02
     - sar_channel
     - fffcf4e
     - detailed placement
     - -25.3
     - -92.8
     - -0.0
     - 0.10
     - not routed
     - 17,807 (55%)
     - 02-sar_channel-placed.rst
   * - 03
     - ananas_sar
     - ff95b09
     - detailed placement
     - -4.9
     - -6.6
     - +6.4
     - 0.099
     - not routed
     - 149,651 with partitions and SRAMs (50.3%)
     - 03-ananas_sar-placed.rst

Cell counts per level
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - QP_COUNT
     - Cells after synthesis
     - Source
   * - sar_channel
     - 16
     - 102,742
     - unit synthesis, ASAP7 RVT typical, without the flow's settings
   * - sar_channel
     - 8
     - 121,109
     - run 01 (flow synthesis, three Vt flavours, scan flops)
   * - sar_channel
     - 8
     - 120,915
     - run 02
   * - ananas_sar (own logic)
     - 8
     - 27,124
     - run 03 (partitions as black boxes)
