Run 41: sar_channel with the disabled channel's decisions mended
=================================================================

Run 41 builds the partition from an empty ``build/`` with ``make
abstract-sar_channel-final`` (four threads to placement, eight from the tree
on) on the RTL of commit ``69613de``. The flow is run 39's, with the flat
targets read from the tree stage on.

The RTL mends a channel whose CONTROL bit is cleared while its reassembler
is backed up. The sender of a disabled channel starts no packet, so its send
queue stopped draining, every decision waited for queue room, the fragment
buffer stayed full and the parser took no new frame. A ``mac_rx`` frame
whose first beats the port had taken was then held in the middle for as long
as the bit stayed clear. Three commits change it:

- ``d95c023``: a disabled channel's decisions read their rows without queue
  room, and a fragment that would close its staging when no entry is free is
  rolled back with no_space. Flush markers take their queue entry when the
  parser accepts the FLUSH, only while at most one of the four entries is
  taken, so a marker never waits for the sender.
- ``16161d2``: while the channel is enabled, a waiting FLUSH goes ahead of
  new frames, because closes of later frames paced by ``link_tx`` could keep
  the queue above one entry for as long as the traffic lasted (review D1).
- ``69613de``: a disabled channel shows no new first word on ``link_tx``.
  The bench found a short packet that the sender had started before the
  clear, behind the packet held on ``link_tx``, appearing after it.

The bench's new cases, on the RTL before the mends (rtl of ``08a4ad4`` and of
``d95c023``):

.. code-block:: text

   disable: channel 0: mac_rx frame in progress (rocev2 row 0 psn b201b6) not taken whole 1000 core cycles after the CONTROL write began, 96 of 238 bytes taken, mac_rx_ready 0
   disable: channel 3: a link_tx packet started 9 core cycles after the CONTROL write completed (1 had begun before it)
   flush: channel 0: FLUSH_DONE of idle row 2 left 2198 core cycles after its FLUSH, with link_tx taking one packet every 40 core cycles and 48 new frames taken in between

and on ``69613de`` every run passes: the frame in progress is taken whole
48 to 106 core cycles after the write began, six or seven stagings close
before the first no_space drop, FLUSH_DONE leaves 278 core cycles after its
FLUSH, and ``FIGURE line_rate_pct 100.0``. The protocol model with the
channel enable passes its four runs (``make model``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 41
     - Run 39
     - Time, memory
   * - synthesis to placement
     - 118,656 cells after synthesis
     - 118,749
     - 21 min
   * - tree
     - 826 hold buffers
     - 1,186
     - 14 min
   * - global route
     - 0 overflow; 1,002 hold buffers, most on ``u_gearbox_down/slot_data``
       (the ``mac_rx`` gearbox beside the north pins), 8 setup buffers
     - 39 hold buffers
     - 31 min, 3.7 GB
   * - detailed route, first
     - 33,971, 4,047, 2,578, 616, 516, 363, ... 46, 26, 21, 19 (passes 21
       to 26), 10, 7, 6 (passes 31 to 43); stopped in its 44th pass
     - 32,016, 3,417, 1,989, 61, 11, 11, 0
     - 2 h 35 min, 38.7 GB

The first detailed route came down to six markers by its 31st pass and held
them there. From the 43rd pass on, each pass took 10 to 25 minutes, so the
run was stopped during the 44th. The router's report of its 40th pass:

.. code-block:: text

   violation type: Short
     srcs: net:u_roce_builder/u_gearbox/net12156 net:VDD
     bbox = (131.1270, 207.6130) - (131.1300, 207.6470) on Layer M3
   violation type: Short
     srcs: net:net944 net:qp_in_record[76]
     bbox = (130.6560, 208.3730) - (130.6800, 208.4610) on Layer M5
   violation type: Metal Spacing
     srcs: net:VSS net:u_roce_builder/u_gearbox/net18253
     bbox = (131.0250, 206.2630) - (131.0400, 206.2640) on Layer M3

Every marker lies in one spot of about 1 by 2 um, 3 um below the north
edge, where the cells of ``u_roce_builder``'s gearbox, the ``mac_tx`` and
``qp_in`` pins and a supply stack on M3 and M4 meet. At the fifth pass all
363 markers were in the 10 um square around it. Run 39 routed the same area
clean with 39 hold buffers at global route, where this run has 1,002 from
the same targets, many of them on the ``mac_rx`` gearbox next to it.

The route stage now stops after its 32nd pass, and the eco stage starts
with ``flow/common/route_mend.tcl``: it reads the router's last report,
unroutes the nets named there and the nets of every cell within 3 um of a
marker, and routes them again with incremental guides. With no marker it
writes the router's database unchanged.

The second route, from the same global route database on the same eight
threads at commit ``186e92d``, gave the first route's counts pass for pass
(33,971, 4,047, 2,578, 616, ... 6) and stopped after its 32nd pass with the
same six markers, in about 1 h 42 min. The mend named 9 signal nets and unrouted
648 (3 um around the markers takes in many cells in that dense corner).
Its router had 2,515 violations after its first pass and 1,443 after its
second, at about 15 minutes a pass. In its third pass it stopped on DRT-1231
(no access point) at ``u_roce_builder/u_gearbox/out_data[245]``'s SE pin,
as runs 34 and 35 stopped at two ``u_qp_table`` pins; the mend unrouted that
net and started the router again from its first pass, where this record
ends.

Not run yet
-----------

The end of the mend, the eco stage (threshold swaps), the finish and the
views, sign-off, and the top against these views. If the mend does not
converge, a smaller reach around the markers, or cell padding beside the
north pins from placement on, is the next step. Flat timing and
the clock figures over both levels need the top.

Top ECO trial on run 40
-----------------------

The top's ECO stage (``flow/common/eco.tcl``) gained a setup repair by
sizing and buffers before its hold repair, and a buffer every 150 um on an
output port's net whose driver is far. Two trials of the ECO on run 40's routed database (6 threads, outside
``build/``) with the setup repair and one buffer halfway on the port net,
the second also with the port's driver raised to BUFx8:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Run 40's ECO
     - Trials
   * - setup at SS
     - -57.3 ps (3 endpoints)
     - +4.1 ps in both (11 cells resized by the setup repair)
   * - hold at FF
     - +0.9 ps
     - +1.0 ps
   * - router violations after the ECO
     - 0
     - 0 in both (932 and 933 after the first pass, then 41, 28, 1, 1, 0)
   * - slew
     - ``scan_out_14_buffer/Y`` over 320 ps
     - ``slew_mend_6/A`` over 320 ps in both, 427 ps in the second, at the
       halfway buffer's input on a 290 um net (51 fF of wire)

One buffer halfway was not enough, even behind a BUFx8, so the mend now puts
one buffer per 150 um on such a net (three on ``scan_out_14``) and leaves the
driver as it is. Its connections were checked on the same database; it has
not been routed.

Later mends, and the end of run 41
----------------------------------

Two more mends were tried on the capped route's database at commit
``563e388``'s scripts, on four threads:

- With a reach of 1 um and nets of more than 16 pins left routed unless
  named, the mend unrouted 195 nets. Its router had 1,769 violations after
  its first pass and 1,312 after its second (15 minutes and 38 GB a pass),
  and stopped on DRT-1231 in its third at two ``u_qp_table`` pins
  (``g_row[3].stored_dst_ip[14]`` SE and ``stored_ib_next_psn[15]`` SI). It
  was stopped there.
- The router stepped by hand (``detailed_route -single_step_dr``, then
  ``drt::step_dr``): its first step, which routes the unrouted nets and
  checks every worker, found 2,098 markers in the loaded database (398 M1
  and 410 M2 spacing markers among them) where the router had ended with
  six, in both of two loads. Its first marker step grew from 38 to 47 GB
  and was ended by the kernel for memory.

So any route again on the loaded database started with about 2,000 markers
spread over the block. The cause of those markers was not traced. Run 41
ends here without a routed database; run 42 builds the partition again with
the cells kept out of the rows under the north pins
(``runs/42-sar_channel-pin-keepout.rst``).
