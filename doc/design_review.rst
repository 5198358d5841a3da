=============
Design review
=============

The plan of Ananas-SAR was reviewed twice before design work, by readers who
had no part in it and worked concrete cases through it. Findings R1 to R14
come from the first review and S1 to S5 from the second, and every one of them
has been fixed in the specification. S6 comes from the placed timing of the
partition in run 01 and changed the partition's ``clk_phase`` port. C1 to C6
come from a review of the plan as changed after run 11. Run 11's flat clock
report, which found the divider flip-flops on an early tap of clk_core, and
findings C3 and C5 led to the clock gates of the divider and the partition's
``clk_div2_next`` and ``clk_div4_next`` pins. Runs that have not yet been made
are marked as to be run. A serious finding breaks function, throughput or a
sign-off target, and a minor one costs margin or leaves a case untested. The
runs named below are those of the testbench unless a model, a flow run or a
report is named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Core sinks at 550 ps and divided sinks at about 660 ps leave a 110 ps
       gap against the 100 ps launch and capture limit. With RVT divider
       cells the divided insertion is about 720 ps, over the 714 ps cap.
     - Divider on an early tap at the pin, divider and bypass mux in SLVT,
       matched trunks on M6 and M7, partition divided trees built 105 ps
       shorter than the core tree. Means balanced, 40 ps planned gap.
     - flat clock report (``scripts/clock_figures.tcl``) at SS and FF
   * - R2
     - serious
     - ``div_align`` captured by divider flip-flops on the early tap misses
       setup by about 60 ps, and counter outputs feeding ``clk_phase`` miss
       hold by about 230 ps at SS.
     - ``div_align`` sampled on the balanced tree, counter loaded one cycle
       later with the phase advanced, ``clk_phase`` from a shadow counter on
       the balanced tree.
     - flat timing (``scripts/flat_timing.tcl``) of the ``div_align`` and
       ``clk_phase`` paths, review run ``part=align``
   * - R3
     - serious
     - A 16-page reservation per open staging needs 160 to 224 pages for two
       interleaved QPs per channel at 4 KB and 1 KB MTU, against 128. Every
       FIRST is refused and throughput collapses. One slow QP holding the
       guarantee starves the others.
     - Reservation per fragment from the IPv4 length, unused part returned at
       the fragment end, each page released when read, guarantee for the
       oldest open staging only.
     - workload run, review runs ``part=space`` and ``part=ports`` (slow
       queue pair), Murphi protocol model
   * - R4
     - serious
     - A 4 KB packet with a bad ICRC at 1 KB MTU has sent three good pieces
       before the verdict, so inverting the last ICRC cannot stop the
       corrupt data.
     - Piece in flight stomped, SEG_ERROR with the IB PSN so that the QP
       manager fences the QP. Only a one-piece packet is stated as fully
       contained.
     - review run ``part=segmenter``, vector ``r4_corrupt_4k_at_1k_mtu``
   * - R5
     - serious
     - A flush during a 4 KB send frees pages that are still being read. They
       are handed to another channel and overwritten, and later freed a
       second time.
     - Flush at the next fragment boundary, only the open staging released,
       closed stagings freed by the sender alone. Page map with a sticky
       double release bit.
     - review run ``part=flush``, Murphi protocol model
   * - R6
     - serious
     - With a toggle handshake, ``presetn`` alone after a write leaves request
       and acknowledge unequal and the core performs a phantom write. A
       request pending across ``rst_core_n`` runs against reset registers.
     - Replaced by the four-phase handshake of S2.
     - resets runs, review run ``part=apb``
   * - R7
     - serious
     - A LAST followed at once by the next FIRST of the same QP reads the row
       before the LAST has decided, so two messages merge or pages leak.
     - The decision takes the whole row through a bypass from the previous
       decision on the same QP. A fragment opens or appends to a staging only
       at its own decision, in fragment order. Its words go to pages of its
       own, and the decision waits for its last word.
     - Murphi pipeline model, review run ``part=reassembler``, vectors
       ``r7_last_first_good``, ``r7_last_first_bad``, ``r7_close_next_good``
       and ``r7_close_next_bad``
   * - R8
     - minor
     - A ``div_align`` load at another phase shortens a clk_div4 phase to
       2.82 ns.
     - Load only in reset. Out of reset the counter realigns by holding,
       which only stretches a phase.
     - review run ``part=align``, divided outputs checked at every divided edge
   * - R9
     - minor
     - Separate reset synchronizers per domain enter reset 2 to 8 cycles
       apart, and ``qp_in_ready`` is still 1 while the core is in reset.
     - One synchronizer on clk_core, divided resets derived at a fixed
       ``clk_phase``, every ready gated by one flag.
     - resets runs
   * - R10
     - minor
     - Drops for a full pool reported as sequence errors cause an immediate
       go-back-N resend into the same full pool.
     - Own no_space reason, answered with an RNR NAK.
     - review run ``part=space``, vector ``r10_no_space``
   * - R11
     - minor
     - The read latency counted the partition's own output register, and
       a prefetch of latency plus eight words is one word short.
     - t+4 port to port, t+5 in the input register, prefetch of at least 14
       words.
     - workload run (data and rate end to end). The partition's
       ``pool_rd_*`` ports cannot be seen from the top's ports, so the
       latency itself is not checked by the testbench.
   * - R12
     - minor
     - Throughput was measured only at 64 bytes, the easiest case. 129-byte
       stagings leave 12% headroom under the bank rotation.
     - Workload at 64 B, 129 B, 1 KB and 4 KB, both MTUs, two QPs per
       channel, figure taken as the lowest.
     - workload run, ``FIGURE line_rate_pct``
   * - R13
     - minor
     - The partition area undercounted flip-flops (the FIFOs alone are about
       3,700).
     - Estimate of 11,000 to 13,000 flip-flops and 6,000 um2, outline
       105 x 102 um, die 476 x 238 um, replaced by the first synthesis.
     - synthesis of run 01 (121,109 cells, 16,411 um2 at ``QP_COUNT`` 8),
       which replaced the estimate. The outline is now 182 x 182 um and the
       die about 778 x 389 um.
   * - R14
     - minor
     - In shift mode the bypass skips the divider flip-flop, so the divided
       trees run early and chains that cross trees fail hold.
     - Chains ordered by tree, lockup latch at each crossing.
     - scan shift simulation, sign-off timing in shift mode at SS and FF
   * - S1
     - serious
     - An InfiniBand packet resent after a NAK was renumbered with new RoCEv2
       PSNs, which the far end takes as new data or as out of order.
     - Expected IB PSN per QP. A step back is accepted only after a SEG_PSN
       record restores the packet's first RoCEv2 PSN. Any other unexpected
       PSN is dropped and reported with IB_PSN_ERROR.
     - review run ``part=segmenter`` (IB PSN step back restored by SEG_PSN)
   * - S2
     - serious
     - After a reset of one side the two halves of the APB handshake could
       disagree, so a reset could cause an access or replay one.
     - Four-phase handshake, request and acknowledge reset to 0. The front
       end clears its request when it sees the core in reset and answers
       ``apb_pslverr``. Minimum reset lengths cover the return to 0 on both
       sides.
     - review run ``part=apb``, resets runs (seed 1 and 2)
   * - S3
     - serious
     - After a flush the QP manager could reload the row while an old closed
       staging was still queued, which then left with the new row's header
       fields. Nothing told the manager when the old traffic had gone.
     - FLUSH_DONE on ``qp_out`` after the QP's last closed staging has been
       sent. Records for the row are rejected until then. Header fields
       captured at close.
     - review run ``part=flush``, vector ``case3_flush_reuse``, Murphi
       protocol model
   * - S4
     - serious
     - A fragment the reassembler had already accepted, when resent, was
       reported out of order, and the neighbor's NAK restarted go-back-N
       for data it had delivered.
     - PSNs compared modulo 2\ :sup:`24`, a fragment behind the expected PSN
       reported with the duplicate reason, which the neighbor acknowledges.
     - review run ``part=reassembler``, vector ``case4_duplicate``, Murphi
       protocol model
   * - S5
     - serious
     - Closed stagings waiting for the sender stayed charged to a class, and
       grants checked only the class counters. With QPs A and B interleaving
       4 KB messages at 1 KB MTU on every channel, B's last fragment is
       refused while A waits to be sent, and a grant could promise pages
       that closed stagings still hold.
     - Only open stagings other than each channel's oldest are charged to
       the 64 shared pages, closed stagings to neither class, and a grant
       needs pages that are actually free. The worked case peaks at exactly
       128 pages and runs at line rate.
     - review run ``part=reassembler`` (pool guarantee with the channels in
       step), vector ``case5_pool_two_messages``, workload run, Murphi
       protocol model
   * - S6
     - serious
     - In run 01 the placed partition failed setup at SS on 233 clk_core
       endpoints, by up to 113.5 ps (-16,139.9 ps in all). Every failing
       path started at the ``clk_phase`` input and ran through about 550 ps
       of gearbox ready logic to the segmenter's report queue after the
       400 ps input budget.
     - The divider drives ``clk_phase`` with the phase of the next core
       cycle from its next-state logic, and the partition registers it at
       the pin, so the pin feeds one flip-flop (commit b011f23).
     - placement of the partition in run 02, all testbench runs
   * - C1
     - serious
     - The clock budget did not follow from the measured rates. At
       0.52 ps/um the trunk takes about 290 ps, the partition's tree grows
       with its height, and the sum came to 630 to 670 ps against the 595 ps
       cap. The top's register tree, spread to 860 ps, was in no budget row,
       and the gates' clock-gating check fails above about 830 ps of
       insertion.
     - Budget rebuilt from the measured rate and a hand estimate for M7 at
       double width with a repeater every 150 um (about 0.37 ps/um), to be
       confirmed by a trunk trial at placement. Partition tree as a spine of
       the largest buffers under its pins. Top register tree and SRAM clock
       pins built to the partitions' mean. Gating check reported from the
       first clock tree run.
     - routed trunk trial (run 12: 0.251 ps/um at SS, 147 ps for 590 um,
       with the allowed rule of 160 nm at double spacing, since the double
       width is not allowed on M6 and M7); partition tree at global route
       (run 14); flat insertion, skew and window at SS and FF and the gating
       check in sign-off's slack not yet run
   * - C2
     - serious
     - The fallback of partition clock pins in the middle of the partition
       saves nothing, because the top cannot route a horizontal clock over a
       partition (M7 runs vertically, M8 and M9 carry supply).
     - Fallback removed. The longest clock path is about the die's width
       plus the partition's height and is shortened by the outline of C6.
     - flat insertion report naming the farthest sink and its path, to be
       run
   * - C3
     - serious
     - A realignment hold of k cycles repeats one ``clk_phase`` value for
       k + 1 core cycles with no divided edge. The up gearbox sends a pair in
       each repeated cycle and loses words, a ``qp_out`` record taken from
       the queue in a held cycle is never captured, and a ``mac_rx`` half or
       a ``qp_in`` record can be taken twice.
     - The partitions receive the gate enables one cycle ahead
       (``clk_div2_next``, ``clk_div4_next``), registered at their pins, and
       the gearboxes and record transfers step only on them. ``link_rx`` and
       ``link_tx`` stall while the divided side cannot take or give a word.
     - ``+test=review +part=realign`` (``div_align`` at each wrong phase in
       mid-traffic on all four channels, scoreboard and record checks):
       passes on the clock-gate RTL, fails on the earlier RTL with lost and
       corrupted ``mac_tx`` words
   * - C4
     - serious
     - The partition was analysed fed along its whole M6 straps and the top
       up to the partitions' pins, so the M6 drop between two of the top's
       M7 landings was in neither analysis. At 50 mA per partition and an M7
       pitch of 40 um it can hide about 0.7%, and both levels pass while a
       cell sees 2.7%.
     - The partition's supply pins are pin shapes at the top's M7 landing
       points, at the pitch stated in the Chip integration notes, and the
       project's script adds the two levels' worst drops against 2%.
     - partition and top IR by the flow's analysis at placement (0.28% and
       0.43% in the partition, 0.55% and 0.47% at the top); sign-off's ir
       and ``make ir-sum`` not yet run on the new grids
   * - C5
     - minor
     - A load in reset can shorten a divided period (two clk_div2 edges one
       core period apart) while the partitions' divided logic still runs for
       a few cycles before its reset arrives.
     - No alignment shortens a divided period, in reset or out of it. A
       load keeps both enables off until the loaded phase reaches its next
       divided edge, and clk_div4 also skips that edge when it would end a
       period shorter than four core periods.
     - ``+test=review +part=align`` with ``div_align`` at each phase around
       core reset entry, and the minimum divided period at the partitions'
       clock pins in an RTL build (``+define+SAR_TB_CLOCK_PINS``): pass on
       the clock-gate RTL; the pin check fails on the earlier RTL at the
       first load (clk_div4 rose 3.0 core periods after its last edge)
   * - C6
     - minor
     - With margins as on the first die, a 150 x 220 um partition leaves a
       band of about 91 um, and the claim that every channel is within about
       200 um of every bank did not hold.
     - Partition about 155 x 213 um, die about 670 x 335 um, band about
       108 um. The claim is removed, and the pool's transport stage is timed
       at the real farthest distance, about 490 um.
     - floorplan check at placement (run 13: 153.4 x 210.9 um, 55.2%
       placed, no global-route overflow); sign-off timing of the pool paths
       not yet run

Review of the early reservation requests
========================================

One reader, given only the requirements and the changed specification, worked
cases through the change that lets a fragment request its reservation before
the earlier fragments of its channel have decided (Reservations, rule 5). No
model or testbench was run for the review. The specification has been
corrected as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - serious
     - Read as written, rules 1 and 2 gave the guarantee to an open staging
       and let a request take it when no staging held it. With early
       requests, the FIRSTs of two QPs both take it before either decides,
       both grow to 16 guarantee pages between them, and each next fragment
       is refused for good: an RNR livelock with an empty pool. The RTL and
       the protocol model already keep one holder per channel.
     - The guarantee belongs to one QP of the channel, which keeps it while
       it has an open staging or a requested guarantee fragment that has not
       decided; a fragment that opens the holder's next staging is charged
       to the guarantee.
     - protocol model (one holder per channel), ``+part=space``
   * - E2
     - minor
     - The 14-cycle answer budget of the alignment FIFO left out the wait for
       the channel's accounting updates. A fragment that follows a close with
       four updates on channel 3 has its answer at 16 or 17 cycles, and up to
       three more words wait than the FIFO table allows.
     - No change to the design. The specification states the case and that
       ``mac_rx_ready`` drops for a few cycles, which the bus's idle cycles
       make up.
     - workload rate (100.0 with one and two QPs); the largest sop-to-answer
       distance is not measured by any test
   * - E3
     - minor
     - Deadlock freedom counted open stagings and untaken reservations but
       not the pages taken by undecided fragments, which now exist between
       a fragment's writes and its decision.
     - The count includes them, and the argument states that an undecided
       fragment decides without waiting for a later one.
     - protocol model (early requests, no stuck state)

Review of the disabled channel's decisions
==========================================

Two readings, each by one reader given only the requirements and the changed
specification, worked cases through the change that lets a disabled
channel's decisions go without send queue room and makes flush markers take
their entry when the FLUSH is accepted, and then through the two changes that
followed (a waiting FLUSH ahead of new frames, and no new first word on
``link_tx`` while disabled). The readers ran no model. The second ran the
bench's ports and flush runs once. The specification, interface and RTL have
been corrected as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - serious
     - A marker was accepted only with at most one entry taken, while closes
       needed at most two. With ``link_tx`` opened for one packet after each
       new close, the queue stays at two or three entries, and a FLUSH of an
       idle QP waits as long as the traffic lasts. Its row then rejects every
       record.
     - While the channel is enabled, a waiting FLUSH goes ahead of new
       frames, so the queue drains and the marker is accepted.
     - ``+part=flush``: FLUSH_DONE within 680 cycles under paced ``link_tx``
       (278 cycles; 2,198 cycles without the fix)
   * - D2
     - minor
     - The deadlock argument said that closed stagings drain on
       ``link_tx_ready`` alone, and the interface that the data path never
       waits for ``qp_out``. A FLUSH_DONE that waits for the record queue
       holds the sender, and the reassembler stops behind it.
     - Both documents state the dependence on ``qp_out``.
     - ``+part=ports`` holds ``qp_out`` while a FLUSH_DONE waits; the stop of
       ``mac_rx`` behind it is not checked
   * - D3
     - minor
     - The documents said that a disabled channel sends nothing and that
       other channels can wait for its pages. Its sender still takes one
       staging and can send FLUSH_DONE, up to ten closed stagings can wait,
       and another channel's guarantee holder is refused and dropped with
       no_space rather than made to wait.
     - The Reassembler direction and Deadlock freedom sections give the
       holdings and the effect on the other channels.
     - ``+part=ports`` checks the bounds of five and ten; the no_space drops
       on the other channels are not tested
   * - D4
     - minor
     - The no_space condition for a disabled channel is taken when the
       decision reads its row, so a row read just before the bit is set again
       can still drop. The enabled rule was stated for closing decisions
       only, while the RTL holds every decision at two entries taken.
     - The outcome table and the send queue paragraph state the rules as
       built.
     - not tested: the bit changing between the read and the decision is
       not reached from the ports
   * - D5
     - minor
     - A sender holding a flush marker takes nothing, and FLUSH_DONE waits for
       a packet started before the clear and not yet shown. A disabled
       channel can also accept a FLUSH once its sender has taken an entry
       from a short queue. The documents said otherwise.
     - The Flush and Deadlock freedom sections state both.
     - not tested
   * - D6
     - minor
     - The stop of new ``mac_rx`` frames behind a waiting FLUSH while enabled
       is visible at the ports and was not in the interface.
     - The interface's qp_in record rules state it.
     - not tested: ``+part=flush`` runs the paced case but does not check
       that no frame is taken while the FLUSH waits
