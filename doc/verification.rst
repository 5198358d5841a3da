============
Verification
============

The top-level testbench ``sar_tb`` (``tb/sar_tb.sv`` and the package
``tb/sar_tb_pkg.sv``) drives ``ananas_sar`` only through its ports and
registers and computes every expected byte, record and counter from the
specification and the interface document. It does not look inside the
design, except in an RTL build with ``+define+SAR_TB_CLOCK_PINS``, which adds
the clock-pin check below. The SRAM model ``tb/models/fakeram_256x128.sv``
has the ports of the kit's ``fakeram_256x128``, replaces a word on a write and
returns the old word on the edge of a read.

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
dividers: a pulse sampled at a core edge E makes E the start of phase 0.
Inputs change 0.2 of a core period after an edge and transfers are decided at
0.7, each port in its own clock. The bench therefore never races an edge and
sees the block's divided clocks only through the ports.

After a pulse that realigns, the divided ports may still move on the old
edges at E + 1 and E + 2 (the alignment table of the interface document). The
bench neither offers nor accepts a word on the ``mac_*`` and ``qp_*`` ports in
that time, so its first transfers after the pulse are at E + 4 on clk_div2
and at E + 4 or E + 8 on clk_div4. Traffic on ``link_rx`` and ``link_tx`` goes
on throughout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - output packets and frames
     - byte for byte against the model, in order per channel and port. A
       piece whose payload was cut short on ``link_rx`` is compared up to
       the cut and in length, because the rest of its payload and its ICRC
       are not specified.
   * - ``qp_out`` records
     - every record expected, in order per row
   * - valid held
     - once ``link_tx_valid``, ``mac_tx_valid`` or ``qp_out_valid`` is 1, data
       and valid hold until the transfer
   * - divided outputs
     - ``mac_tx_*`` and ``mac_rx_ready`` change only at the bench's clk_div2
       edges, ``qp_out_*`` and ``qp_in_ready`` only at its clk_div4 edges. In
       the 8 core cycles after a pulse they change only where the alignment
       table allows: on an old edge at E + 1 or E + 2, never at E + 3, and
       clk_div4 at E + 4 only when the old alignment had no edge at E + 1 or
       E + 2.
   * - divided spacing
     - ``mac_tx_*`` and ``mac_rx_ready`` never change twice within 2 core
       cycles, ``qp_out_*`` and ``qp_in_ready`` never within 4. The check
       starts once the first core reset has been held 12 core cycles, since
       the divider's counter and the divided registers run from their
       power-up state until then, and stays on in every later reset and
       across a realignment.
   * - divided clock pins (RTL build with ``+define+SAR_TB_CLOCK_PINS``)
     - two rising edges of clk_div2 are at least 2 core periods apart and of
       clk_div4 at least 4, at all times, on the divider's outputs and on the
       clock pins of ``u_channel_0`` to ``u_channel_3``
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
       channel, messages of 64, 129, 1024 and 4096 bytes at 1 KB MTU and of
       4096 bytes at 4 KB MTU, then one QP per channel at 64, 129 and 256
       bytes. ``link_rx`` is offered back to back and ``mac_rx`` at the
       100 Gb/s wire rate. Prints ``FIGURE line_rate_pct``. Also the power
       workload.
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
       Then reset entry: in 36 core resets, a pulse at each bench phase in
       each cycle from 3 before to 6 after the one in which ``rst_core_n``
       falls (5 left out), and a second pulse at another phase 12 or more
       cycles into the reset. STATUS reads 0 after each reset and traffic runs
       after each phase. ``+part=align_reset`` runs the reset entry alone.
     - R2, R8, C5
   * - ``+test=review +part=realign``
     - All four channels in both directions, 48 messages of 64 to 4096 bytes
       per channel and port, ``link_rx`` and ``mac_rx`` back to back. Twelve
       pulses at bench phases 0, 1, 2 and 3 in turn (phase 3 agrees), each
       while a ``mac_rx`` and a ``mac_tx`` frame are in progress on one
       channel and six ``qp_in`` records wait on every channel. A record of an
       unknown type is answered by exactly one RECORD_ERROR, so ``qp_out`` is
       compared in order and a lost or repeated record on either port shows.
       Packets and frames are compared byte for byte, STATUS bit 0 after each
       pulse, the counters and the pool at the end. ``+realign_phases=``
       with a string of digits, such as ``03``, picks the pulse phases.
     - C3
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
       no no_space drop. At 64, 129 and 256 bytes, 40 ONLY fragments of one
       QP per channel at the wire rate, which must not fall more than 8 core
       cycles behind their places on the wire from the third to the last.
       Frames 1, 4, 16 or 31 bytes longer or 1 or 4 bytes
       shorter than their IPv4 total length (counted unknown). With
       ``link_tx`` stalled behind one to six closed stagings, a FIRST
       followed by a LAST without payload, and a FIRST followed by a
       duplicate, so that the second decision takes the row through the
       bypass.
     - R3, R7
   * - ``+test=review +part=space``
     - ``POOL_LIMIT`` floor of 32. Every row of every channel in turn
       holds the guarantee with a 4 KB message at 1 KB MTU while the next
       row has two fragments (8 pages) in the shared class, which are
       promoted when the holder closes and grow to 16 pages in the
       guarantee. A charge left behind by a turn refuses a fragment of the
       next holder or of the fill that follows. Open 1 KB stagings on all
       eight rows of channels 0 and 3 and on two rows of channel 1 fill the
       64 shared pages: the next fragment is reported with no_space and its
       own PSN, an out-of-order and a duplicate fragment keep their reasons,
       the guarantee holders still grow, and every refused fragment goes
       through once the stagings close. Then a ``POOL_LIMIT`` of 32 pages
       refuses the eighth staging of channel 2. Then, on channels 0 and 2, a
       shared piece refused by a ``POOL_LIMIT`` of 32 waits at the head of a
       full fragment buffer behind a stalled ``link_tx`` while three short
       frames arrive behind it, and must still leave as refused. Last, the
       holder of channel 2 closes while another row has 8 shared pages open
       and the other 52 are taken, its close and two duplicates decide back
       to back behind a rolled-back 3 KB fragment (0 to 9 cycles after it,
       in turn) with a FIRST of a third row just behind, and the open row
       must take the guarantee and grow to 16 pages with no no_space drop.
     - R10
   * - ``+test=review +part=flush``
     - FLUSH with nothing staged, and FLUSH of all eight rows while a
       closed staging is held by a stalled sender (a load record for each
       row before its FLUSH_DONE gets RECORD_ERROR). A FLUSH record in every clk_div4 cycle from the start
       of the closing fragment of a 4 KB message at 1 KB MTU to the end of
       its 4 KB send, four channels at four offsets at a time. The row is
       then reloaded as a new QP whose data must come out alone. Last, an
       idle row of every channel is flushed while one QP sends 256-byte ONLY
       frames at the wire rate and ``link_tx`` takes one packet every 40 core
       cycles, which holds the send queue at two or three entries. Its
       FLUSH_DONE must leave within 680 core cycles (200 for the record paths
       and one pace for each of up to ten held stagings and two closing
       decisions ahead of the marker). It takes 278 on rtl 69613de and 2198
       on d95c023, where the marker waits until the last frame is in.
     - R5
   * - ``+test=review +part=apb``
     - ``presetn`` alone in each pclk cycle of an APB write and read,
       ``rst_core_n`` alone every eighth core cycle over the same accesses,
       then an access in the first pclk cycle after the reset. No write is
       lost after completing, none is repeated, none appears from nothing.
     - R6
   * - ``+test=review +part=ports``
     - Unmapped and misaligned addresses (error response, read 0, nothing
       written), read-only registers, unused bits and back-to-back
       accesses. Frames that the parser refuses: opcodes not carried,
       payload above 4096 bytes (a 9 KB frame), a FIRST or MIDDLE that is
       not a whole number of pages, frames cut short, and each header check.
       Padded 60-byte frames are accepted, 59 and 61 bytes refused.
       In-order fragments whose opcode does not fit the message, fragments
       that would take a staging past 4096 bytes, and ``mac_rx_error`` on a
       frame whose last beat holds one word. ``link_rx`` packets 8 or 1
       bytes longer or 2, 100 or 1000 bytes shorter on the bus than PktLen,
       and two-word packets of one QP back to back. ``qp_out`` held while
       20 DROP and 20 IB_PSN_ERROR reports, 12 RECORD_ERROR (unknown type,
       row above ``QP_COUNT``) and a FLUSH_DONE wait: the data path goes on,
       some reports are lost but counted, and none is reordered. Entry order
       of the report queue, with ``qp_out`` held for 1000 core cycles: on
       channel 0 the FLUSH_DONE of an idle row behind 12 IB_PSN_ERROR, on
       channel 2 a DROP (duplicate) behind 14 RECORD_ERROR (types 9 to 14)
       that hold ``qp_in``. Each must leave ahead of at least one report that
       waited with it. On channel 1, two-word packets with a wrong PSN back
       to back for 1500 core cycles make one IB_PSN_ERROR per clk_div4
       cycle, and the FLUSH_DONE
       of an idle row flushed 1000 cycles in must leave within 200 core
       cycles of its FLUSH. The CONTROL bit of channel 1 cleared in
       mid-traffic. Each channel disabled in turn while idle must take no
       word of a packet and a frame offered 50 to 590 core cycles later. A
       write clears CONTROL while packets and frames start on every channel,
       16 to 39 core cycles after the write begins, one cycle apart (the
       write reaches the register 27 to 35 cycles in), and each must be
       taken whole or not at all. Channel 2 disabled while it sends the
       first of three closed stagings with ``link_tx_ready`` high in 30% of
       cycles: that packet must finish and no other start until the bit is
       set. A slow QP holding the guarantee while another QP of its channel
       sends five 4 KB messages. Each channel in turn is then disabled with
       a backlog. Its ``link_tx_ready`` is held low while 24 SEND ONLY
       fragments of 100 to 400 bytes arrive back to back on four QPs, and
       once ``mac_rx_ready`` has stayed low inside a frame for 200 core
       cycles its CONTROL bit is cleared for 20,000 core cycles with
       ``link_tx_ready`` high. The frame in progress must be taken whole
       within 1000 core cycles of the write, and no beat after it. Only the
       ``link_tx`` packet that had begun may be sent. Every fragment taken
       commits, except that a closing fragment that finds the send queue
       full is dropped with no_space, and so is every closing fragment after
       it. The first such drop must come after at least five stagings have
       closed, and no more than ten may wait unsent (six close on channels 0
       to 2 and seven on channel 3 on rtl 69613de). After the bit is set the
       bench resends from each QP's
       expected PSN, and every fragment must arrive once, in order. Channel
       1 carries a 4 KB message in 1 KB pieces, channel 2 the same and a
       FLUSH while the bit is clear (its FLUSH_DONE waits for the bit, and a
       KEYS record for the row is refused at once), and channel 3 holds a
       100-byte packet on ``link_tx``. The rule that every closing fragment
       after the first drop is dropped too holds for these short packets.
       The specification lets a later one commit when the sender takes an
       entry after the drop, for example at the end of a long packet on
       ``link_tx``, which the case does not reach.
     - R3, R4
   * - ``+test=vectors +cases=FILE,...``
     - Replays vector files from ``tests/cases`` written by the Python model,
       among them one for each Murphi counterexample.
     - R7

The bench uses QP rows 0 to 7, the eight rows of ``QP_COUNT``.

Clocking results
----------------

The clocking runs were made with the same bench on rtl 2311c75, the divider
with clock gates and the partitions stepped by ``clk_div2_next`` and
``clk_div4_next``, and on 6a5cfb9, the divider that realigned by holding its
counter.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Run
     - rtl 2311c75
     - rtl 6a5cfb9
   * - ``+test=review +part=realign``
     - passes
     - fails at the first pulse at phase 1: "clk_div4 outputs changed in core
       phase 0, 4 core cycles after a realigning div_align", then "mac_tx
       channel 1: rocev2 row 0 psn 4875f1 piece 3 of 4 differs at byte 896
       (seen 1050 bytes, expected 1082)" on every channel, and DROP reports
       and ``link_tx`` packets that do not match
   * - ``+test=review +part=align``
     - passes
     - fails: "clk_div4 outputs changed in core phase 0, 4 core cycles after
       a realigning div_align"
   * - every run, built with ``+define+SAR_TB_CLOCK_PINS``
     - all 12 pass
     - all 12 fail at the load in the first reset: "clk_div4 rose 3.0 core
       periods after its last rising edge, at least 4 required", on the
       divider's output and on every partition's pin
   * - the other runs
     - pass
     - pass, except ``+part=apb``: "clk_div2 outputs changed in core phase 2,
       2 core cycles after a realigning div_align"

Planted faults
--------------

Each new check was seen to fail on rtl 2311c75 with the plant below, and to
pass without it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Plusargs
     - Plant
     - First error
   * - ``+part=realign +realign_skew=1``
     - the bench's divider takes phase 1 instead of 0 on a pulse outside
       reset
     - "clk_div2 outputs changed in core phase 1, 4 core cycles after a
       realigning div_align: the bench divider is not aligned with the
       block's"
   * - ``+part=realign +realign_phases=3 +realign_skew=1``
     - the same with agreeing pulses only, which pass without the skew
     - "clk_div2 outputs changed in core phase 1: the bench divider is not
       aligned with the block's"
   * - ``+test=workload +glitch_at=3000``
     - a force on the bench's ``qp_in_ready`` net inverts it from core cycle
       3000 until the block's next clk_div4 edge
     - "clk_div4 outputs changed 2 core cycles after their last change: a
       clk_div4 period below 4 core periods"
   * - ``+short_div4_at=3000`` in the build with ``+define+SAR_TB_CLOCK_PINS``
       (align, align_reset, realign and resets runs)
     - a force on the divider's clk_div4 net adds a rise in phase 2
     - "clk_div4 rose 2.5 core periods after its last rising edge, at least
       4 required", on the divider's output and every partition's pin
   * - ``+test=workload +bubble=N``
     - see `Rate figure`_
     - the lowest two-QP stream reads 99.9 at N = 100 and 98.1 at N = 8

Run time
========

Every run is repeated for gate-level simulation and mutants, so the runs are
kept short. The steps below were chosen so that each one covers distinct
cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sweep
     - Steps kept
   * - workload sizes
     - Messages of 64, 129 and 1024 bytes are a single fragment and a
       single IB packet at either MTU, so they run at 1 KB MTU only. The
       4096-byte messages run at both MTUs (four fragments or one). The
       one-QP streams run at 64, 129 and 256 bytes with windows of about
       1,100 to 1,300 core cycles, because a stream that keeps pace reads
       100.0 over any window.
   * - flush record (``+flush_step``)
     - 4 core cycles by default. ``qp_in`` is sampled once per clk_div4
       cycle, so this is the finest step that places the record in a new
       cycle, and no step is dropped.
   * - ``rst_core_n`` over APB accesses (``+apb_step``)
     - 8 core cycles over 100. An access takes three to four pclk cycles,
       about 35 core cycles, so every access phase is hit at least four
       times.
   * - reset entry (``+part=align``)
     - Pulses from 3 cycles before to 6 after the fall of ``rst_core_n``
       cover both sides of the core reset's synchronizer and the cycles in
       which the divided logic still runs before its own reset arrives.
       Offset 5 is left out to keep the run short, and traffic runs once per
       phase, not after each of the 36 resets.
   * - realignment (``+part=realign``)
     - Three pulses at each phase are enough to land in the middle of
       frames of different sizes on different channels. The run takes about
       10,000 core cycles.
   * - missing outputs
     - Once every input has left and no port has moved for 2000 core
       cycles, the missing outputs are reported and the run goes on. The
       longest legitimate gap is the pipeline latency and one 4 KB send
       (258 cycles).

Rate figure
===========

``line_rate_pct`` is the sustained delivered rate of the block, measured on
the RTL by the workload run. Each of the eight streams (four channels, two
directions) is measured at each size and MTU, and the figure is the lowest of
these rates. At 64, 129, 1024 and 4096 bytes a stream carries two QPs whose
messages alternate. At 64, 129 and 256 bytes it then carries a single QP, so
that fragments of one QP follow each other on ``mac_rx`` and packets of one
QP on ``link_rx``.

The offered load is given in wire bytes. A RoCEv2 frame takes its length plus
24 bytes for the FCS, preamble and gap, so a 64-byte message is 146 bytes, or
one message per 12.41 core cycles at 100 Gb/s (11.76 bytes per core cycle).
``mac_rx`` is offered at exactly this rate. A frame starts at the first
clk_div2 edge at or after its scheduled time, and this rounding does not
accumulate. The
schedule restarts only when the block holds a frame back by more than 4
cycles, and such a delay still counts against the rate below, because the
offered positions do not move. ``link_rx`` is offered back to back.
Every message of a stream is given its offered position, the wire bytes of
the stream's frames ahead of it. For the segmenter this is counted at the
start of its first RoCEv2 frame and for the reassembler at the start of its
closing fragment.

The window of a stream runs from its third message i, because the first
message of each QP meets an empty pipeline, to its last message j of the
same QP, because the two interleaved QPs leave the sender with different
latencies. With a single QP, j is the last message of the stream. S is the
wire time offered in the window, (offered[j] - offered[i]) / 11.76 core
cycles. A message is delivered at the first word of its first output packet
or frame.

``link_rx`` is offered back to back, so a segmenter stream shows the
block's capacity, S over the time between the deliveries of i and j::

   rate = 100 * S / (delivered[j] - delivered[i])

``mac_rx`` is paced, so a reassembler stream can only keep the offered rate
or fall behind it. The lateness of a frame is the cycle in which its first
beat is taken less the cycle in which it would be taken from its scheduled
clk_div2 edge, plus every move of the schedule since the size began (a
restart, or a planted bubble below). Over the window::

   rate = 100 * S / (S + lateness[j] - lateness[i])

A block that keeps pace reads 100.0 exactly, and one that falls L cycles
behind reads 100 * S / (S + L). The delivery times are not used for these
streams, because the sender starts every packet of a channel on the same
slot of the 8-bank rotation, so each delivery carries up to 8 core cycles of
rounding. Taken from two deliveries, the rate of a stream that kept pace read
99.87 to 100.14, and the lowest of the 20 such readings of the two-QP streams
would put the figure at 99.9.
The workload still prints that reading beside each rate, as "by delivery
times".

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 16 16 18

   * - Message
     - MTU
     - QPs
     - Messages per stream
     - Wire cycles each
     - Window (core cycles)
     - Segmenter capacity
   * - 64
     - 1 KB
     - 2
     - 288
     - 12.41
     - 3,524
     - 137.9
   * - 129
     - 1 KB
     - 2
     - 192
     - 18.19
     - 3,420
     - 139.9
   * - 1024
     - 1 KB
     - 2
     - 38
     - 94.0
     - 3,196
     - 136.2
   * - 4096
     - 1 KB
     - 2
     - 12
     - 376.0
     - 3,008
     - 136.2
   * - 4096
     - 4 KB
     - 2
     - 12
     - 355.1
     - 2,841
     - 136.1
   * - 64
     - 1 KB
     - 1
     - 96
     - 12.41
     - 1,154
     - 137.7
   * - 129
     - 1 KB
     - 1
     - 64
     - 18.19
     - 1,110
     - 139.7
   * - 256
     - 1 KB
     - 1
     - 48
     - 28.73
     - 1,293
     - 136.7

On rtl 69613de, as on e0eec9f, every reassembler stream reads 100.0, 0.0 cycles behind, with
two QPs and with one, and the figure is 100.0. On e0eec9f, with one QP the reassembler
never holds ``mac_rx`` at 64 and 129 bytes, and holds it for 12 to 18 core
cycles a stream at 256 bytes on channels 1 to 3 without falling behind.

The workload also prints, per stream, the core cycles in which the block
refused an offered word and those in which it sent no word inside a packet
while the bench was ready, with the first of each. The segmenter holds
``link_rx`` (852 core cycles a stream at 64 bytes, 35 at 4 KB MTU), because
its RoCEv2 frames are longer than the packets it takes. With two QPs the
reassembler never holds ``mac_rx`` at 64 and 129 bytes. From 1 KB on it holds
``mac_rx_ready`` low for 2 to 4 clk_div2 cycles at beat 11 of most fragments,
174 to 434 core cycles a stream and more on the higher channels, first at core
cycle 8643 on channel 0. There the writer has its reservation 12 cycles after the sop word
and waits 7 more for bank 0, so 13 words wait in the alignment FIFO. The
Alignment FIFO section of the specification sizes the FIFO at 16 words for
these two waits, but the FIFO stops the parser once more than 10 words are
in it. The frame still ends 18 or more cycles before the next one is due (68
of 94 core cycles at 1 KB), so no stream falls behind. The idle cycles
inside ``link_tx`` packets (about 1,750 a stream at 64 bytes) are the sender
waiting for its banks, and they do not accumulate either.

``+bubble=N`` holds the second beat of every Nth frame on each ``mac_rx`` for
one clk_div2 cycle and moves the rest of the schedule back by the same two
core cycles, as a block that lost a beat of the wire would.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Plusargs
     - Figure
     - Lowest stream
   * - ``+test=workload``
     - 100.0
     - every reassembler stream 0.0 cycles behind
   * - ``+test=workload +bubble=100``
     - 99.8
     - one QP at 64 bytes, 2 cycles behind in 1,154
   * - ``+test=workload +bubble=8``
     - 98.0
     - one QP at 64 bytes, 24 cycles behind in 1,154 (two QPs at 64 bytes:
       70 cycles behind in 3,524, 98.0)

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

Coverage
========

Coverage is measured by ``signoff`` over all runs of the bench on the RTL,
once for the top and once for the partition, both on rtl 69613de with the
bench of commit 980a124 (the runs of ``make ci-bench`` and of the partition's
``signoff run --only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Lines
     - Branches
   * - ``ananas_sar``
     - 99.6% (2441 of 2450)
     - 99.3% (986 of 993)
   * - ``sar_channel``
     - 99.5% (2394 of 2406)
     - 99.2% (982 of 990)

The points that no run reaches cannot be reached from the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - ``sar_crc16.sv:260``, odd end of the VCRC
     - The VCRC covers LRH through ICRC, whose length is a multiple of 4
       bytes in every packet checked or sent.
   * - ``sar_ib_sender.sv:102``, ``118`` and ``145``, release of pages
       that are not read
     - A closed staging holds exactly the pages that its bytes fill,
       because a fragment takes a page only for a word that it writes and
       a rolled-back fragment releases its own.
   * - ``sar_qp_table.sv:415``, segmenter update written through to a
       lookup two cycles later
     - The parser holds the decision word for the lookup result, so a
       packet takes at least three cycles and two lookups are never two
       cycles apart, even for two-word packets back to back.
   * - ``sar_regs.sv:139``, new access waiting for the previous
       acknowledge to fall
     - An APB master needs at least two pclk cycles from one response to
       the next access phase, the end of the transfer and the setup phase.
       The core half drops the acknowledge within a few core cycles, so it
       is back at 0 through the pclk synchronizer by then, even for
       back-to-back accesses.
   * - ``sar_stage.sv:658``, accounting amount above 16 pages
     - Updates of one kind are sent one per cycle and each is at most 16
       pages, so an amount above 16 needs several to wait behind a
       promotion. No run makes them meet.
   * - ``sar_sync.sv:15``, reset arm (partition level only)
     - Every synchronizer of the APB handshake has ``rst_n`` tied to 1 on
       purpose. The top counts the arm as switched off by a constant.

Known survivors
===============

Mutants are drawn at both levels. The top's draw on rtl 69613de (as on e0eec9f, a1578fa and 2311c75) catches 28
of 30 mutants over all modules and 19 of 20 in control logic, and the
partition's draw on rtl 69613de 30 of 30 and 19 of 20, the survivor being
the first row below (the same draw on rtl e0eec9f left ``sar_stage.sv:305``
as well before the hand-over case of ``+part=space``).
The table below lists the survivors of both draws, the partition's first.
Apart from the last row, which the bench now catches, none of them changes
a byte, record or counter at the ports under any input that the bench can
drive, for the reasons given. The reasons are argued from
the RTL and not proved: a proof of the first on the parser alone (ABC's pdr)
did not finish in 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``sar_roce_parser.sv:87``, ``in_take`` stuck at 1 in the load of
       ``a_error`` (partition)
     - ``a_error`` is read only through ``end_error`` at the position of
       ``end_token``, which is set in a cycle where ``a_valid`` is 1. In
       such a cycle the register was loaded by ``in_take`` in the cycle
       before, so it holds the same value with or without the mutant.
   * - ``sar_crc16.sv:103``, a constant of the zero mask of byte lane 2
       (``u_ib_sender.u_vcrc``)
     - The sender's VCRC input runs from the LRH to the end of the pad and
       its length is a multiple of 4 bytes, so its last word has 0, 4, 8 or
       12 bytes past the end. Byte lane 2 is past the end only with 14 or
       more such bytes, so its mask is never selected. The bytes of lanes 0
       to 3 are always data.
   * - ``sar_ib_parser.sv:250``, bit 0 of the empty count of the last payload
       word stuck at 1
     - The count is odd exactly when the pad count is odd, and the mutant
       changes only even counts, by one. The count is only compared with the
       even byte shifts of the two realigners (4 or 12, and 6) in a
       greater-than test, which gives the same result for an even count and
       for the count plus one. The output empty of the RoCEv2 realigner is
       not used, because the builder takes the frame end from the payload
       length.
   * - ``sar_roce_parser.sv:393``, ``a_eop`` stuck at 1 in the load of
       ``end_early_accept``
     - The register is then loaded on every word, not only at the end of a
       frame. It is read only in the cycle after an end, when it holds the
       value loaded at that end in both versions.
   * - ``sar_stage.sv:305``, ``|open_rows`` stuck at 0 in
       ``resv_settled`` (partition)
     - Survived run 39's draw, and is caught by the hand-over case of
       ``+part=space`` added after it: the same draw with the bench of
       commit b1202d6 catches it, and on a copy of the RTL with this
       mutation the run fails at the first delay that meets the window (row
       1 refused with no_space).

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
   * - minimum divided period in sign-off and on netlists (R8, C5)
     - Sign-off allows no reference inside the design, and a netlist need
       not keep the nets, so the clock-pin check is built only for the RTL
       with ``+define+SAR_TB_CLOCK_PINS``. The spacing check at the ports
       runs in every build, but sees nothing while the ports are quiet in
       reset.
   * - counter write against an increment in the same core cycle
     - The write reaches clk_core through the APB handshake, so the bench
       cannot place it in a chosen core cycle.
   * - scan shift
     - checked by the scan shift simulation, not by this bench

Checks outside the testbench
============================

These checks cover what the sign-off command does not. Each was seen to fail
on the bad input named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - What it does
     - Bad input that fails it
   * - scan shift simulation (``tests/scan_shift/run.sh``)
     - walks every chain in a level's netlist, then shifts a random stream
       through each chain in Verilator with zero-delay models of the
       sequential cells and compares ``scan_out`` after exactly the chain's
       length, with the SDFH inversion applied
     - ``-b enable`` (one flip-flop's scan enable tied low) fails in
       simulation, ``-b link`` (one scan input tied low) in the walk
   * - four-state simulation (``tests/four_state/run.sh``)
     - Icarus on the RTL or on the synthesized netlists: after the resets at
       their minimum lengths, no valid, ready, APB response or scan output is
       unknown in any core cycle
     - ``-f`` forces ``link_tx_valid[2]`` to x
   * - flat timing (``scripts/flat_timing.tcl``)
     - sta on both final netlists with each level's SPEF, one mode and corner
       a session, setup and hold by clock
     - ``tests/cases/flat_timing_tight.sdc``
   * - clock figures (``scripts/clock_figures.tcl``)
     - insertion and skew per domain and the launch/capture window of every
       path between clk_core and a divided clock, at SS and FF
     - ``tests/cases/clock_limits_tight.tcl``
   * - SLVT share (``scripts/slvt_share.py``)
     - SLVT cells against all standard cells of each level's netlist
     - ``tests/cases/slvt_over_limit.v``
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - utilization, pin sides, macro orientation and halos, channels,
       routing layers and scan chains of a placed or final database
     - ``tests/cases/sar_channel_routing_m7.mk``

The four-state simulation passes on the frozen RTL, and the scan shift
simulation on the placed netlists of both levels. Flat timing and the clock
figures have run only on development data, because the top has no final
netlist yet.
