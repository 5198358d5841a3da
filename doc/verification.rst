============
Verification
============

The top-level testbench ``sar_tb`` (``tb/sar_tb.sv`` and the package
``tb/sar_tb_pkg.sv``) drives ``ananas_sar`` only through its ports and
registers and computes every expected byte, record and counter from the
specification and the interface document. It does not look inside the design.
The SRAM model ``tb/models/fakeram_256x128.sv`` has the ports of the kit's
``fakeram_256x128``, replaces a word on a write and returns the old word on
the edge of a read.

Bench structure
===============

The reference model is the class ``sar_model``. It keeps a copy of every QP
row, builds InfiniBand packets and RoCEv2 frames with their CRCs, cuts
packets into pieces, stages fragments and predicts every output packet, frame
and ``qp_out`` record, and every event counter. The CRC functions are checked
against the check values of the interface document (0xCBF43926 and 0x0A3D)
at the start of every run.

The bench makes its own clk_div2 and clk_div4 from clk_core and aligns them
on the ``div_align`` pulses that it sends, by the rule of the neighbors'
dividers: a pulse sampled at a core edge makes that edge the start of
phase 0. Inputs change 0.2 of a core period after an edge and transfers are
decided at 0.7, each port in its own clock. The bench therefore never races
an edge and sees the block's divided clocks only through the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - output packets and frames
     - byte for byte against the model, in order per channel and port
   * - ``qp_out`` records
     - every record expected, in order per row
   * - valid held
     - once ``link_tx_valid``, ``mac_tx_valid`` or ``qp_out_valid`` is 1, data
       and valid hold until the transfer
   * - divided outputs
     - ``mac_tx_*`` and ``mac_rx_ready`` change only at the bench's clk_div2
       edges, ``qp_out_*`` and ``qp_in_ready`` only at its clk_div4 edges
   * - ports in reset
     - every ready and every valid output is 0 from 12 core cycles after
       ``rst_core_n`` falls until it rises
   * - event counters
     - read over APB and compared with the model at the end of a run
   * - pool
     - ``POOL_FREE`` reads 128 when idle after reset and again after the
       traffic has drained, and STATUS bit 1 (double release) stays 0

Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first
error. A watchdog on core cycles ends a run that hangs.

Runs
====

The runs are selected by plusargs. ``+seed`` sets the random seed and
``+period_ns`` the core period (0.9411765 ns by default).

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Plusargs
     - What it checks
     - Review findings
   * - ``+test=workload``
     - All four channels in both directions with two interleaved QPs per
       channel, messages of 64, 129, 1024 and 4096 bytes at 1 KB and 4 KB
       MTU. ``link_rx`` is offered back to back and ``mac_rx`` at the 100 Gb/s
       wire rate. Prints ``FIGURE line_rate_pct``. Also the power workload.
     - R3, R11, R12
   * - ``+test=resets +seed=1``, ``+seed=2``
     - Twelve resets each: ``rst_core_n`` alone, ``presetn`` alone and both,
       in mid-traffic, at their minimum lengths, asserted in each core cycle
       of a clk_div4 period and released in varying phases. A ``div_align``
       pulse at a random phase in every core reset. After the reset an APB
       access, a ``qp_in`` record and a packet and frame for an unknown QP
       wait at the ports for the first cycle.
     - R6, R9
   * - ``+test=review +part=align``
     - ``div_align`` in each of the four phases in reset and out of reset,
       STATUS bit 0 set only by a realignment, traffic after each pulse.
     - R2, R8
   * - ``+test=review +part=segmenter``
     - A 4 KB packet at 1 KB MTU with a bad ICRC, a bad VCRC and
       ``link_rx_error``, and a one-piece packet with a bad ICRC (stomped
       piece, SEG_ERROR). IB PSN step back restored by SEG_PSN. Opcode map,
       GRH, empty payload, unknown opcode and QP, with gaps and backpressure.
     - R4
   * - ``+test=review +part=reassembler``
     - LAST then FIRST back to back, a 4 KB close followed at once by the
       next fragment, both with good and bad verdicts (bad ICRC and
       ``mac_rx_error``). Duplicate and out-of-order reasons at the edges of
       the 2\ :sup:`23` window, bad ICRC over PSN. Two interleaved 4 KB
       messages per channel at 1 KB MTU, channels in step at line rate, with
       no no_space drop.
     - R3, R7
   * - ``+test=review +part=space``
     - ``POOL_LIMIT`` floor of 32. The pool filled by closed 4 KB stagings
       behind a stalled ``link_tx``: the refused fragment is reported with
       no_space and its own PSN, an out-of-order and a duplicate fragment
       keep their reasons, and every refused fragment goes through once the
       pool drains.
     - R10
   * - ``+test=review +part=flush``
     - FLUSH with nothing staged, and with a closed staging held by a stalled
       sender (a load record for the row before FLUSH_DONE gets
       RECORD_ERROR). A FLUSH record in every clk_div4 cycle from the start
       of the closing fragment of a 4 KB message at 1 KB MTU to the end of
       its 4 KB send, four channels at four offsets at a time. The row is
       then reloaded as a new QP whose data must come out alone.
     - R5
   * - ``+test=review +part=apb``
     - ``presetn`` alone in each pclk cycle of an APB write and read,
       ``rst_core_n`` alone every eighth core cycle over the same accesses,
       then an access in the first pclk cycle after the reset. No write is
       lost after completing, none is repeated, none appears from nothing.
     - R6
   * - ``+test=vectors +cases=FILE,...``
     - Replays vector files from ``tests/cases`` written by the Python model,
       among them one for each Murphi counterexample.
     - R7

The flush sweep steps the record by ``+flush_step`` core cycles (4, one
clk_div4 cycle, by default) and the APB sweep by ``+apb_step`` (8).

Rate figure
===========

The workload measures each of the eight streams (four channels, two
directions) at each size and MTU. ``link_rx`` is offered back to back, which
measures the segmenter's capacity. ``mac_rx`` is offered at exactly the wire
rate, because the pool is sized for two open 4 KB stagings per channel at
line rate, and a faster input fills it and draws legitimate no_space drops. A message is
counted when its last frame leaves ``mac_tx`` or its IB packet leaves
``link_tx``. Its wire size is that of its RoCEv2 frames, each with 24 bytes
added for the FCS, preamble and gap, so a 64-byte message is 146 bytes. The
rate is taken from the first quarter of the messages to the last and is given
as a percentage of 100 Gb/s, or 11.76 bytes per core cycle. The figure is the
lowest over all streams and sizes. The segmenter streams show their
capacity, about 136 to 140. The reassembler streams follow the offered wire
rate, so they read close to 100, within the latency spread of one message
(up to seven core cycles of pool rotation) over the measured window.

Vector files
============

A vector file is text with one item per line, ``#`` starting a comment.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Meaning
   * - ``in link|mac <ch> <hex>``
     - a packet or frame sent on ``link_rx`` or ``mac_rx`` of channel ch
   * - ``in qp <ch> <24 hex digits>``
     - a ``qp_in`` record
   * - ``out link|mac <ch> <hex>``
     - the next packet or frame expected on ``link_tx`` or ``mac_tx``
   * - ``out qp <ch> <24 hex digits>``
     - an expected ``qp_out`` record
   * - ``apb w <address> <data>``, ``apb r <address> <data>``
     - a register write, or a read and its expected data
   * - ``wait <cycles>``
     - waits until every input sent so far has left, then the given number
       of core cycles

The bench resets the block and aligns its divider before each file, and
leaves the registers at their reset values.

Not covered
===========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason
   * - pool read latency (R11)
     - The partition's ``pool_rd_*`` ports are inside the block. The
       latency is covered end to end only, by the data and rate of the
       workload.
   * - minimum divided-clock phase width (R8)
     - The divided clocks are internal. The bench checks that every divided
       output changes on its reference edges, and keeps the divided ports
       idle for 16 core cycles around a realignment out of reset.
   * - ``POOL_LIMIT`` below the pool size
     - The space run refuses fragments on an empty pool, not on the
       per-channel limit.
   * - CONTROL channel enable, counter write against increment
     - no case yet
   * - scan shift
     - checked by the scan shift simulation, not by this bench
