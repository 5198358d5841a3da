Run 17: ananas_sar, pclk tree and clock layers, global route stopped at the pool
================================================================================

Run 17 builds the top from the clock-gate RTL (rtl at 2311c75) against the
partition's tree-stage views (``make grt-ananas_sar VIEWS_FROM=cts
TOP_THREADS=6``, commit 9b55a5a) to judge two changes at global route: the
pclk tree's new root and clock nets on M4 to M7.

Cause and fix
-------------

Run 15's pclk figure (152.8 ps mean at SS against a padded 634.7 ps) came
from the wrong net. The tree's preparation took the pclk tree's root one
cell past the bypass mux, as for a mux of two levels; synthesis now makes the
mux a single AO21 gate, so that net was the output of a pclk register. The
tree and 15 delay buffers went onto a data net, and the 86 pclk registers
were left on the repair's buffers (94 to 201 ps at SS). The root is now the
mux's output, and any repair buffer on it is removed and its register pins
moved onto it before the tree is built (``flow/ananas_sar/clock_prepare.tcl``).

Figures
-------

From the tree stage's log (placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - partition clk_core insertion in its slow view
     - 275.0 ps
     - 267.5 ps
   * - register trees, mean against the partitions' mean
     - 625 to 638 ps against 632.5 ps
     - 626 to 638 ps against 623.6 ps
   * - pclk tree, mean
     - 152.8 ps (the wrong root)
     - 634.2 ps, 20 delay buffers, all 86 registers on the tree
   * - setup after the tree stage's repair
     - -42.1 ps (cfg_src_ip into u_channel_3)
     - -13.5 ps on 2 endpoints (cfg_src_ip into u_channel_3)
   * - hold buffers of the tree stage
     - not counted
     - 1,799

Global route
------------

With clock nets free on M4 to M7 the trunks no longer crowd M6 along the
band's bottom rows, as in run 15. The congestion report after five extra
rounds still lists 4,616 gcells over capacity, nearly all horizontal, in the
band's upper half (y 220 to 320 um), 3,260 of them between x 250 and 300 um,
beside the middle SRAM pairs. Their nets are the pool's: ``port_wr_data``,
``u_pool/bank_read_data`` and the pool's multiplexer nets. The router
dropped the wide rule of ``clk_core_trunk_3_out`` to relieve congestion
(GRT-0273). The run was stopped in its second round of extra iterations.

The top's own cells are about 5,000 um2 in a band of about 60,000 um2 (from
placement's design area less the partitions and SRAMs). At a target density
of 0.62, with routability-driven placement off, the placer packs the pool's
bank multiplexers into a small area between the middle SRAM pairs. The next
build places the top at a target density of 0.35.

Not done: no timing report at global route, no layout picture of this run.
