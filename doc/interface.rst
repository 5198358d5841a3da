==========================
Ananas-SAR interface
==========================

Ananas-SAR is seen through the ports of ``ananas_sar``, which carry its four
channels packed side by side, and through its APB registers. Each partition
``sar_channel`` has one channel's ports and its links to the pool, the
register bank and the clocks of the top.

Conventions
===========

Every data bus is big-endian by byte lanes. Byte 0 of a W-bit word is bits
[W-1:W-8]. On the eop word, ``empty`` counts the unused bytes at its end, so
the first W/8 - ``empty`` bytes are valid. On other words ``empty`` is ignored
and every byte is valid.

A transfer happens in a cycle in which ``valid`` and ``ready`` are both 1.
``valid`` never depends combinationally on ``ready``, and once ``valid`` is 1
the data is held until the transfer. Each packet or frame starts on a new word
(``sop``) and ends with ``eop``. A sender may leave gaps (``valid`` 0) inside
a packet.

At the top, channel c of a packed port occupies bits [c*W +: W], where W is
the width per channel.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 30 7 10 14 39

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0625 GHz, west edge
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz, asynchronous, west edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - active low, asserted asynchronously, released anywhere, see
       `Alignment and reset`_
   * - ``presetn``
     - in
     - 1
     - async
     - active low, APB front end only, low for at least 7 pclk cycles
   * - ``div_align``
     - in
     - 1
     - clk_core
     - divider alignment pulse, see `Alignment and reset`_
   * - ``link_rx_data``
     - in
     - 4 x 128
     - clk_core
     - InfiniBand packets from the link layer
   * - ``link_rx_valid``, ``link_rx_sop``, ``link_rx_eop``,
       ``link_rx_error``
     - in
     - 4 x 1
     - clk_core
     - ``error`` is read at eop only
   * - ``link_rx_empty``
     - in
     - 4 x 4
     - clk_core
     -
   * - ``link_rx_ready``
     - out
     - 4 x 1
     - clk_core
     - 0 in reset
   * - ``link_tx_data``
     - out
     - 4 x 128
     - clk_core
     - InfiniBand packets to the link layer
   * - ``link_tx_valid``, ``link_tx_sop``, ``link_tx_eop``
     - out
     - 4 x 1
     - clk_core
     - ``valid`` 0 in reset
   * - ``link_tx_empty``
     - out
     - 4 x 4
     - clk_core
     - bit 0 always 0
   * - ``link_tx_ready``
     - in
     - 4 x 1
     - clk_core
     -
   * - ``mac_rx_data``
     - in
     - 4 x 256
     - clk_div2
     - RoCEv2 frames from the MAC client, without FCS
   * - ``mac_rx_valid``, ``mac_rx_sop``, ``mac_rx_eop``, ``mac_rx_error``
     - in
     - 4 x 1
     - clk_div2
     - ``error`` is read at eop only
   * - ``mac_rx_empty``
     - in
     - 4 x 5
     - clk_div2
     -
   * - ``mac_rx_ready``
     - out
     - 4 x 1
     - clk_div2
     - 0 in reset
   * - ``mac_tx_data``
     - out
     - 4 x 256
     - clk_div2
     - RoCEv2 frames to the MAC client, without FCS
   * - ``mac_tx_valid``, ``mac_tx_sop``, ``mac_tx_eop``
     - out
     - 4 x 1
     - clk_div2
     - ``valid`` 0 in reset
   * - ``mac_tx_empty``
     - out
     - 4 x 5
     - clk_div2
     - bit 0 always 0
   * - ``mac_tx_ready``
     - in
     - 4 x 1
     - clk_div2
     -
   * - ``qp_in_record``
     - in
     - 4 x 96
     - clk_div4
     - QP records, see `qp_in records`_
   * - ``qp_in_valid``
     - in
     - 4 x 1
     - clk_div4
     -
   * - ``qp_in_ready``
     - out
     - 4 x 1
     - clk_div4
     - 0 in reset
   * - ``qp_out_record``
     - out
     - 4 x 96
     - clk_div4
     - reports, see `qp_out records`_
   * - ``qp_out_valid``
     - out
     - 4 x 1
     - clk_div4
     - 0 in reset
   * - ``qp_out_ready``
     - in
     - 4 x 1
     - clk_div4
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB slave
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - valid with ``apb_pready`` in a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - 0 in reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``
     - in
     - 20
     - clk_core in shift
     - chains 4c to 4c+3 in partition c, 16 to 19 in the top
   * - ``scan_out``
     - out
     - 20
     - clk_core in shift
     -

The ``mac_*`` and ``qp_*`` ports connect straight to the partitions with no
register in the top. They are timed against the block's own clk_div2 and
clk_div4, which the neighbor reproduces from its own divider aligned on the
same ``div_align`` pulse. An InfiniBand packet and a RoCEv2 frame both end
2 bytes past a multiple of 4, so bit 0 of ``link_tx_empty`` and of
``mac_tx_empty`` is always 0, and the unused bits of ``qp_out_record`` are
0. The top drives these bits itself.

Alignment and reset
-------------------

``div_align`` is sampled by a clk_core register. A pulse sampled at core edge
E makes E the start of phase 0, so that clk_div2 rises at E + 2k and clk_div4
at E + 4k, the rule of the neighbors' dividers on the same root. clk_div2 and
clk_div4 are internal, and the ports show them by when the ``mac_*`` and
``qp_*`` outputs move and the inputs are taken.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Core edge after the pulse
     - ``mac_*`` ports (clk_div2)
     - ``qp_*`` ports (clk_div4)
   * - E + 1, E + 2
     - may still move on the old alignment
     - may still move on the old alignment
   * - E + 3
     - do not move
     - do not move
   * - E + 4 and later
     - new alignment
     - new alignment, except when the old one had a clk_div4 edge at E + 1
       or E + 2, then from E + 8

A pulse that agrees with the running phase changes nothing. One at another
phase stretches the period in progress and never shortens one, so the
``mac_*`` ports never move twice within 2 core periods and the ``qp_*`` ports
never within 4. A realigning pulse outside reset sets STATUS bit 0. A pulse in
reset acts in the same way.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Reset rule
     - Value
   * - ``rst_core_n`` low
     - at least 48 core cycles
   * - ``div_align`` pulses while ``rst_core_n`` is low
     - at least one
   * - last pulse of a reset, sampled at edge E
     - E + 5 <= R, where R is the first core edge that samples
       ``rst_core_n`` high
   * - every ready and every valid 0
     - from the 12th core edge after ``rst_core_n`` falls, the 13th when the
       synchronizer resolves late, until the release
   * - readys back after ``rst_core_n`` rises
     - within 24 core cycles

Partition ports
===============

``sar_channel`` has the top's ``link_*``, ``mac_*`` and ``qp_*`` ports at one
channel's width, with the same names, and the ports below.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_div2``, ``clk_div4``
     - in
     - 1
     -
     - from the top's matched trunks, behind ``u_core_buffer``,
       ``u_div2_gate`` and ``u_div4_gate``
   * - ``clk_div2_next``, ``clk_div4_next``
     - in
     - 1, 1
     - clk_core
     - the core edge after next is a clk_div2 or clk_div4 edge. Driven by a
       flip-flop of the divider and registered at the pin, where the value
       equals the clock gate's enable.
   * - ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - in
     - 1
     - own clock
     - synchronous, active low, derived from one core reset.
       ``rst_div2_n`` and ``rst_div4_n`` are one signal, which moves only at
       a core edge that no divided edge follows.
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - clk_core in shift
     - stitched by the flow, ``scan_out`` is 0 in the RTL
   * - ``pool_slot``
     - in
     - 3
     - clk_core
     - bank that a write presented in this cycle reaches
   * - ``pool_wr_valid``
     - out
     - 1
     - clk_core
     - 0 in reset
   * - ``pool_wr_addr``
     - out
     - 8
     - clk_core
     - row {page[6:0], half}
   * - ``pool_wr_data``
     - out
     - 128
     - clk_core
     -
   * - ``pool_rd_valid``
     - out
     - 1
     - clk_core
     - read of bank (``pool_slot`` + 1) mod 8, 0 in reset
   * - ``pool_rd_addr``
     - out
     - 8
     - clk_core
     -
   * - ``pool_rd_data``
     - in
     - 128
     - clk_core
     - 4 cycles after the request
   * - ``pool_rd_data_valid``
     - in
     - 1
     - clk_core
     - ``pool_rd_valid`` delayed with the data
   * - ``pool_page_valid``, ``pool_page``
     - in
     - 1, 7
     - clk_core
     - head of the channel's hand
   * - ``pool_page_take``
     - out
     - 1
     - clk_core
     - pops the head, only with ``pool_page_valid``
   * - ``pool_resv_req``
     - out
     - 1
     - clk_core
     - level, held until ``pool_resv_done``
   * - ``pool_resv_pages``
     - out
     - 5
     - clk_core
     - 1 to 16
   * - ``pool_resv_oldest``
     - out
     - 1
     - clk_core
     - request for the channel's oldest open staging
   * - ``pool_resv_done``, ``pool_resv_grant``
     - in
     - 1
     - clk_core
     - one-cycle answer, grant valid with done
   * - ``pool_acct_valid``, ``pool_acct_op``, ``pool_acct_pages``
     - out
     - 1, 3, 5
     - clk_core
     - accounting update, no answer
   * - ``pool_free_valid``, ``pool_free_page``
     - out
     - 1, 7
     - clk_core
     - release of one page
   * - ``cfg_enable``
     - in
     - 1
     - clk_core
     - CONTROL bit c, one core cycle after the register block
   * - ``cfg_src_mac``
     - in
     - 48
     - clk_core
     - {SRC_MAC_HI[15:0], SRC_MAC_LO}, one core cycle after the register block
   * - ``cfg_src_ip``
     - in
     - 32
     - clk_core
     - SRC_IP, one core cycle after the register block
   * - ``cfg_ip_ttl``, ``cfg_ip_tos``
     - in
     - 8, 8
     - clk_core
     - IP_CONFIG, one core cycle after the register block
   * - ``cfg_ib_slid``, ``cfg_ib_vl``
     - in
     - 16, 4
     - clk_core
     - IB_CONFIG, one core cycle after the register block
   * - ``stat_event``
     - out
     - 11
     - clk_core
     - one-cycle pulses, bit k increments counter k

The partition holds ``qp_out_record[95]``, ``qp_out_record[35:0]``,
``link_tx_empty[0]`` and ``mac_tx_empty[0]`` at 0. Its timing view gives a
tied pin no arc, so the top does not read these pins and drives those bits of
its own ports.

Pool ports
----------

Word i of a staging (0 to 255) lies in page list entry i >> 4, bank i & 7,
row {page, (i >> 3) & 1}. A write of word i is presented in a cycle where
``pool_slot`` equals i & 7, and a read of word i in a cycle where
(``pool_slot`` + 1) & 7 equals i & 7. In slot s the top sends channel c
``pool_slot`` = (s + 2c) mod 8, corrected for its own register stages. A read
presented in cycle t returns ``pool_rd_data`` with ``pool_rd_data_valid`` in
cycle t+4.

The hand shows its head page on ``pool_page`` while ``pool_page_valid`` is 1.
It holds at most four pages, and only pages that the channel has reserved and
not yet taken. After ``pool_page_take`` the next head is visible two cycles
later at the latest. A take is made only against a granted reservation. One
reservation per channel is outstanding at a time. ``pool_resv_done`` comes 3
cycles after ``pool_resv_req`` rises, plus one cycle for every lower-numbered
channel served first. ``pool_resv_req`` falls in the cycle after
``pool_resv_done`` and stays low for at least one cycle before the next
request, because the free list does not serve a channel again until it has
seen its request low. Every accounting update of a channel reaches the free
list before its next reservation request.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - ``pool_acct_op``
     - Name
     - Effect with k = ``pool_acct_pages``
   * - {class, 2'd0}
     - return
     - k reserved pages that were not taken are given back, and ``untaken``
       and the class each lose k
   * - {class, 2'd1}
     - uncharge
     - k pages leave the class (at close, rollback or flush)
   * - {x, 2'd2}
     - promote
     - k pages of the new oldest open staging move from shared to guarantee
   * - {x, 2'd3}
     - none
     - ignored

The class bit (bit 2) is 1 for the guarantee and 0 for the shared class. It is
ignored for promote.

InfiniBand packets (link_rx, link_tx)
=====================================

A packet is carried whole, as on the wire: LRH (8 B), GRH (40 B, only when
LNH is 2'b11), BTH (12 B), payload, pad (PadCnt bytes, 0 to 3), ICRC (4 B),
VCRC (2 B).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - LRH fields, most significant bit first
   * - 0
     - VL[3:0], LVer[3:0]
   * - 1
     - SL[3:0], reserved[1:0], LNH[1:0]
   * - 2 to 3
     - DLID[15:0]
   * - 4 to 5
     - reserved[4:0], PktLen[10:0] (4-byte words from LRH to the end of
       ICRC)
   * - 6 to 7
     - SLID[15:0]

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bytes
     - BTH fields, most significant bit first
   * - 0
     - OpCode[7:0]
   * - 1
     - SE, M, PadCnt[1:0], TVer[3:0]
   * - 2 to 3
     - P_Key[15:0]
   * - 4
     - resv8a[7:0] (F, B, reserved[5:0])
   * - 5 to 7
     - DestQP[23:0]
   * - 8
     - A, reserved[6:0]
   * - 9 to 11
     - PSN[23:0]

Opcodes carried are reliable connection SEND FIRST (0x00), MIDDLE (0x01),
LAST (0x02) and ONLY (0x04).

RoCEv2 frames (mac_rx, mac_tx)
==============================

A frame has 54 bytes of headers, then payload, pad to 4 bytes (PadCnt) and
ICRC (4 B). It carries no FCS, which the MAC client adds and strips.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bytes
     - Field
     - Value sent
   * - 0 to 5
     - destination MAC
     - row ``dst_mac``
   * - 6 to 11
     - source MAC
     - ``cfg_src_mac``
   * - 12 to 13
     - EtherType
     - 0x0800
   * - 14
     - version, IHL
     - 0x45, no options
   * - 15
     - TOS
     - ``cfg_ip_tos``
   * - 16 to 17
     - total length
     - 20 + 8 + 12 + payload + pad + 4
   * - 18 to 21
     - identification, flags, fragment offset
     - 0x0000, 0x4000 (DF)
   * - 22
     - TTL
     - ``cfg_ip_ttl``
   * - 23
     - protocol
     - 17
   * - 24 to 25
     - header checksum
     - computed
   * - 26 to 29
     - source IP
     - ``cfg_src_ip``
   * - 30 to 33
     - destination IP
     - row ``dst_ip``
   * - 34 to 35
     - UDP source port
     - row ``udp_src_port``
   * - 36 to 37
     - UDP destination port
     - 4791
   * - 38 to 39
     - UDP length
     - 8 + 12 + payload + pad + 4
   * - 40 to 41
     - UDP checksum
     - 0
   * - 42 to 53
     - BTH
     - see `Segmenter conversion`_

CRC rules
=========

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - CRC
     - Definition
     - Coverage
   * - IB ICRC
     - CRC-32, polynomial 0x04C11DB7, reflected, initial all ones, final
       inversion (as the Ethernet FCS), check value 0xCBF43926 over the ASCII
       string ``123456789``
     - LRH with VL set to ones, GRH with TClass, FlowLabel and HopLmt set to
       ones, BTH with resv8a set to ones, payload and pad
   * - RoCEv2 ICRC
     - as the IB ICRC
     - 8 bytes of ones in place of the LRH, IPv4 header with TOS, TTL and
       header checksum set to ones, UDP header with its checksum set to ones,
       BTH with resv8a set to ones, payload and pad
   * - VCRC
     - CRC-16, polynomial 0x100B, reflected, initial all ones, final
       inversion, check value 0x0A3D over ``123456789``
     - LRH through ICRC, unmasked

Both CRCs are sent least significant byte first, as the Ethernet FCS.

Segmenter conversion
====================

The payload length of an incoming packet is
L = PktLen x 4 - headers - PadCnt - 4, where the headers are 20 bytes, or 60
with a GRH. With the row's MTU m (1024, or 4096 when ``mtu_4k`` is set), the
packet is cut into n = ceil(L / m) pieces (n = 1 when L = 0). Every piece but
the last carries m bytes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - IB opcode
     - RoCEv2 opcodes of the pieces
   * - ONLY
     - ONLY when n = 1, else FIRST, MIDDLE ..., LAST
   * - FIRST
     - FIRST, MIDDLE ...
   * - MIDDLE
     - MIDDLE ...
   * - LAST
     - MIDDLE ..., LAST

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - BTH field of a piece
     - Value
   * - OpCode
     - from the map above
   * - SE
     - the packet's SE on the piece that carries the message end (LAST or
       ONLY), else 0
   * - M
     - the packet's M
   * - PadCnt
     - (4 - piece payload mod 4) mod 4
   * - TVer
     - 0
   * - P_Key
     - row ``p_key``
   * - resv8a
     - 0
   * - DestQP
     - row ``roce_dest_qpn``
   * - A
     - 1 on LAST and ONLY, else 0
   * - PSN
     - row ``roce_next_psn``, incremented modulo 2\ :sup:`24` per piece

The packet's PSN must equal the row's ``ib_expected_psn``. Otherwise the
packet is dropped whole and IB_PSN_ERROR is reported.

Input checks (link_rx)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Outcome
   * - LNH other than 2'b10 or 2'b11, opcode not carried, or DestQP matching
       no valid row's ``ib_local_qpn``
     - dropped, counted unknown, no report
   * - payload above 4096 bytes
     - dropped, counted unknown, no report
   * - PSN other than ``ib_expected_psn``
     - dropped, IB_PSN_ERROR
   * - bad ICRC, bad VCRC, ``link_rx_error`` at eop, or length on the bus
       other than PktLen x 4 + 2
     - last piece sent with its ICRC inverted, SEG_ERROR

The rows are in priority order, and the first that matches decides. A packet
with a PSN error and a bad CRC is therefore reported with IB_PSN_ERROR alone.

Reassembler conversion
======================

Input checks (mac_rx)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Outcome
   * - EtherType other than 0x0800, IPv4 version or IHL other than 4 and 5,
       an IPv4 fragment (MF set or a nonzero offset), protocol other than 17,
       UDP destination port other than 4791, total length below
       44 + PadCnt, opcode not carried, payload above 4096 bytes, a
       FIRST or MIDDLE whose payload is not a nonzero multiple of 256 bytes, a
       frame shorter than four words, or DestQP matching no valid row's
       ``roce_local_qpn``
     - dropped, counted unknown, no report
   * - bad ICRC or ``mac_rx_error`` at eop
     - DROP bad_icrc
   * - frame length on the bus other than 14 + IPv4 total length (or 60 for
       a padded short frame)
     - rolled back, counted unknown, no report
   * - PSN, opcode, staging length or pool space
     - as in the decision table of the Ananas-SAR specification (PSN order
       and the decision pipeline)

A frame of 60 bytes may carry Ethernet padding after a shorter IPv4 packet.
The ICRC ends where the IPv4 total length puts it, and the padding is
ignored. The IPv4 header checksum and the UDP length and checksum are not
checked.

InfiniBand packet sent
----------------------

A staging of P bytes is sent as one packet with LNH 2'b10 (no GRH) and
PktLen = (20 + P + pad + 4) / 4.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - LRH VL, LVer, SL
     - ``cfg_ib_vl``, 0, row ``sl``
   * - LRH DLID, SLID
     - row ``dlid``, ``cfg_ib_slid``
   * - BTH OpCode
     - ONLY when the staging holds the message start and end, FIRST with the
       start only, LAST with the end only, else MIDDLE
   * - BTH SE
     - SE of the closing fragment when the staging holds the message end,
       else 0
   * - BTH M
     - M of the closing fragment
   * - BTH PadCnt, TVer
     - (4 - P mod 4) mod 4, 0
   * - BTH P_Key, DestQP
     - row ``p_key``, row ``ib_dest_qpn``
   * - BTH resv8a
     - 0
   * - BTH A
     - 1 on LAST and ONLY, else 0
   * - BTH PSN
     - row ``ib_next_psn``, incremented modulo 2\ :sup:`24` per staging

The row fields are captured when the staging closes.

qp_in records
=============

A record is 96 bits. Bits [95:92] hold the type and [91:87] the row. Unused
bits must be 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Type
     - Name
     - Fields
   * - 1
     - KEYS
     - [86] valid, [85] mtu_4k, [84:61] ib_local_qpn, [60:37]
       roce_local_qpn
   * - 2
     - ROCE_ADDR
     - [86:39] dst_mac, [38:7] dst_ip
   * - 3
     - ROCE_QP
     - [86:63] roce_dest_qpn, [62:47] udp_src_port, [46:31] p_key
   * - 4
     - IB_ADDR
     - [86:71] dlid, [70:67] sl, [66:43] ib_dest_qpn
   * - 5
     - SEG_PSN
     - [86:63] ib_expected_psn, [62:39] roce_next_psn
   * - 6
     - REASM_PSN
     - [86:63] roce_expected_psn, [62:39] ib_next_psn
   * - 7
     - FLUSH
     - none

Records of a channel are applied in order. A record of another type, a row of
``QP_COUNT`` or more, or any record for a row between its FLUSH and the
acceptance of its FLUSH_DONE is rejected with RECORD_ERROR and changes
nothing. Two valid rows with the same ``ib_local_qpn`` or ``roce_local_qpn``
are a software error, and a lookup of that QPN then returns an undefined row.
KEYS with valid 0 leaves an open staging and the message flag in place. A row
is loaded with another QP only after its FLUSH_DONE. While the channel is
enabled, a FLUSH that waits for room in the send queue stops new ``mac_rx``
frames of every QP of the channel until its marker is accepted, which needs at
most one send queue entry taken (specification, section Flush). The port takes
up to three beats of the next frame, which wait in the channel's ``mac_rx``
gearbox, before ``mac_rx_ready`` falls, and takes the rest of the frame after
the marker is accepted; a frame of three beats or fewer is taken whole.

qp_out records
==============

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Name
     - Fields
   * - 1
     - DROP
     - [86:84] reason (0 out_of_order, 1 duplicate, 2 bad_icrc, 3
       no_space), [83:60] expected PSN, [59:36] received PSN
   * - 2
     - SEG_ERROR
     - [86:63] IB PSN of the stomped packet
   * - 3
     - IB_PSN_ERROR
     - [86:63] expected IB PSN, [62:39] received IB PSN
   * - 4
     - FLUSH_DONE
     - none
   * - 5
     - RECORD_ERROR
     - [86:83] type of the rejected record

Bits [95:92] hold the type and [91:87] the row, and unused bits are 0. Reports
wait in a queue of eight records. DROP reports have a queue of four of their
own in front of it, and segmenter reports a queue of two. A DROP
or segmenter report that finds its queue full is lost, and its event counter
still counts it, so these reports never hold the data path. FLUSH_DONE and
RECORD_ERROR are never lost and wait for room. A FLUSH_DONE that waits holds
the reassembler's sender, so its send queue fills and ``mac_rx`` stops until
``qp_out`` takes records again. Sources that are ready in the
same cycle enter the queue in the order DROP, FLUSH_DONE, RECORD_ERROR,
segmenter reports. A source is ready in every cycle in which its report waits
for room. IB_PSN_ERROR is queued at the packet's header and SEG_ERROR at its
end, so the two types need not follow packet order.

Registers
=========

The APB slave decodes a 12-bit byte address with 32-bit data. Every register
access takes a handshake to clk_core, during which ``apb_pready`` is low. An
access to an unmapped address, or with ``apb_paddr[1:0]`` other than 0,
returns 0 with ``apb_pslverr`` 1. A write to a read-only register is ignored
and completes without error. An access that overlaps a core reset is answered
with ``apb_pslverr`` 1, except that an access answered within 4 pclk cycles
after ``rst_core_n`` falls, or started within 4 pclk cycles after it rises,
may be answered either way. Every register is on clk_core and is reset by the core
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5341_5201
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_000F
     - [3:0] channel enable, bit c for channel c
   * - 0x008
     - STATUS
     - RW1C
     - 0x0000_0000
     - [0] divider realigned, [1] pool double release, both sticky
   * - 0x00C
     - POOL_LIMIT
     - RW
     - 0x0000_0040
     - [7:0] most pages one channel may hold. A write below 32 stores 32.
   * - 0x010
     - SRC_MAC_HI
     - RW
     - 0x0000_0000
     - [15:0] source MAC bits 47:32
   * - 0x014
     - SRC_MAC_LO
     - RW
     - 0x0000_0000
     - source MAC bits 31:0
   * - 0x018
     - SRC_IP
     - RW
     - 0x0000_0000
     - source IPv4 address
   * - 0x01C
     - IP_CONFIG
     - RW
     - 0x0000_0040
     - [7:0] TTL, [15:8] TOS
   * - 0x020
     - IB_CONFIG
     - RW
     - 0x0000_0000
     - [15:0] SLID, [19:16] VL
   * - 0x024
     - POOL_FREE
     - RO
     - 0x0000_0080
     - [7:0] pages free for reservation, which is 128 less the pages granted
       and not yet returned or freed
   * - 0x100 + 0x40 c + 4 k
     - COUNTER c, k
     - RW
     - 0x0000_0000
     - 32-bit event counter k of channel c, k = 0 to 10, wraps

Bits not listed read 0 and ignore writes. The source MAC, IP, IP_CONFIG and
IB_CONFIG values are static. Software changes them only while the channels
that use them are disabled, or a packet in flight may carry a mix of old and
new values. A channel whose CONTROL bit is cleared finishes the packets in
progress on each port, then holds ``link_rx_ready`` and ``mac_rx_ready`` low
and starts no new output packet, until the bit is set again. A ``link_tx``
packet has begun once its first word is shown (``link_tx_valid`` with
``link_tx_sop``), and a packet that the sender started but has not shown
waits for the bit. The pieces of a
``link_rx`` packet taken before the bit was cleared are all sent. A ``mac_rx``
frame whose first beat was taken before the bit was cleared is taken whole and
decides as usual, except that a fragment that would close its staging while
the send queue has no free entry is dropped with no_space (specification,
section Reassembler direction). Closed stagings wait in the send queue and are
sent once the bit is set again, and their pages stay allocated meanwhile, so
the other channels can see no_space drops while a channel with a full send
queue is disabled. Records on ``qp_in`` and ``qp_out`` go on while the bit is
clear.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - k
     - Counter
     - Event
   * - 0
     - ib_rx_packets
     - packet received on ``link_rx``
   * - 1
     - roce_tx_frames
     - frame sent on ``mac_tx``
   * - 2
     - roce_rx_frames
     - frame received on ``mac_rx``
   * - 3
     - ib_tx_packets
     - packet sent on ``link_tx``
   * - 4
     - drop_out_of_order
     - DROP out_of_order
   * - 5
     - drop_duplicate
     - DROP duplicate
   * - 6
     - drop_bad_icrc
     - DROP bad_icrc
   * - 7
     - drop_no_space
     - DROP no_space
   * - 8
     - seg_error
     - SEG_ERROR
   * - 9
     - ib_psn_error
     - IB_PSN_ERROR
   * - 10
     - unknown
     - packet or frame dropped for an unknown QP, opcode or header

Counters 4 to 9 count the event even when its report is lost.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - two ports on one pool bank
     - cannot happen, the rotation gives each bank exactly one owner per
       cycle
   * - pool read of a word written earlier
     - a read presented in any cycle after the write returns the written
       data
   * - page release and page allocation (a page moved from the map into a
       hand) in one cycle
     - both take effect when they are different pages. A page released at
       the partition port in cycle t can reach ``pool_page`` again in cycle
       t+5 at the earliest, and POOL_FREE includes it from cycle t+4.
   * - take and refill of one hand in one cycle
     - both happen, the new page goes behind the others
   * - two or more channels release pages in one cycle
     - every release is taken, up to one per channel per cycle
   * - two channels release the same page in one cycle
     - the page is freed once, the lower channel's release counts and
       STATUS bit 1 is set
   * - release of a page that is not allocated, including a page that is
       moving from the map into a hand in that cycle
     - nothing changes (the moving page stays allocated), STATUS bit 1 is
       set. A release of a page that is already in a hand is not detected.
   * - several channels request a reservation in one cycle
     - served one per cycle, lowest channel first, each check including the
       grants before it. Each answer is delayed by one cycle for every
       channel served ahead of it.
   * - reservation and accounting update of one channel in one cycle
     - the guarantee check sees the update. The shared, ``POOL_LIMIT`` and
       free-page checks see it one or two cycles later, which only makes
       them stricter.
   * - APB write and counter increment on one counter in one core cycle
     - the write wins and that increment is lost
   * - APB read and counter increment in one core cycle
     - the read returns the value before the increment
   * - STATUS write of 1 and a new event on the same bit in one cycle
     - the bit stays set
   * - POOL_LIMIT write while requests are pending
     - the new limit applies to checks from the next cycle
   * - SEG_PSN record and a packet of the same QP in the segmenter
     - the record waits until the packet's PSN update is written, and the
       next packet uses the record's values
   * - REASM_PSN record and a fragment decision of the same QP
     - the record waits while the row is read or updated for a decision, and
       the next decision uses the record's values
   * - other records and a packet or fragment in flight
     - applied at once. A segmenter packet keeps the values read at its
       lookup. A staging takes the row's header fields when it closes.
   * - FLUSH and a fragment in flight of the same QP
     - the fragment is rolled back and counted unknown without a report, and
       the open staging is released
   * - FLUSH and a send of the same QP
     - the send and every closed staging of the QP already queued complete,
       then FLUSH_DONE is sent
   * - a record for a flushing row in the cycle in which FLUSH_DONE is
       accepted
     - rejected with RECORD_ERROR
   * - reports of several sources in one cycle
     - queued in the order DROP, FLUSH_DONE, RECORD_ERROR, segmenter
