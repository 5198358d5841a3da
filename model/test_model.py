#!/usr/bin/env python3
import os
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sar_model as sar

CONFIG = {"src_mac": 0x020000000001, "src_ip": 0x0A000001, "ttl": 64, "tos": 0, "slid": 1, "vl": 0}


def row(number, mtu_4k=0):
    return {
        "mtu_4k": mtu_4k, "ib_local_qpn": 0x100 + number, "roce_local_qpn": 0x200 + number,
        "roce_dest_qpn": 0x200 + number, "dst_mac": 0x020000000100, "dst_ip": 0x0A000101,
        "udp_src_port": 0xC000, "p_key": 0xFFFF, "dlid": 0x10, "sl": 0, "ib_dest_qpn": 0x400,
        "ib_expected_psn": 0, "roce_next_psn": 0, "roce_expected_psn": 0, "ib_next_psn": 0,
    }


def loaded_channel(entry):
    channel = sar.Channel(CONFIG)
    for value in sar.load_records(0, entry):
        channel.apply_record(value)
    return channel


def icrc_is_good(packet):
    body = packet[:-2]
    return sar.ib_icrc(body[:8], b"", body[8:20], body[20:-4]) == body[-4:]


# crc definitions
assert sar.crc32(b"123456789") == 0xCBF43926
data = bytes(range(200))
assert sar.crc32(data) == zlib.crc32(data)
assert sar.crc16_vcrc(b"") == 0x0000
residue = sar.crc16_vcrc(data + sar.crc16_bytes(data)) ^ 0xFFFF
assert residue == sar.crc16_vcrc(b"abc" + sar.crc16_bytes(b"abc")) ^ 0xFFFF

# psn window
assert sar.psn_class(5, 5) == "in_order"
assert sar.psn_class(0xFFFFFF, 0) == "duplicate"
assert sar.psn_class(1, 0xFFFFFF) == "out_of_order"
assert sar.psn_class(0x800000, 0) == "duplicate"
assert sar.psn_class(0x7FFFFF, 0) == "out_of_order"

# segmenter then reassembler returns the message
entry = row(0)
segmenter = loaded_channel(entry)
message = bytes((i * 13) & 0xFF for i in range(4096 + 300))
first = sar.build_ib_packet(sar.OP_FIRST, 0, 0x100, message[:4096], se=0)
last = sar.build_ib_packet(sar.OP_LAST, 1, 0x100, message[4096:], se=1)
assert icrc_is_good(first)
assert segmenter.segment(first) == "converted"
assert segmenter.segment(last) == "converted"
frames = segmenter.mac_out
assert len(frames) == 5
assert [sar.parse_bth(f[42:54])["opcode"] for f in frames] == [0, 1, 1, 1, 2]
assert [sar.parse_bth(f[42:54])["psn"] for f in frames] == [0, 1, 2, 3, 4]
assert sar.ipv4_checksum(frames[0][14:34]) == 0

reassembler = loaded_channel(entry)
for frame in frames:
    assert reassembler.reassemble(frame) == "committed"
packets = reassembler.link_out
assert len(packets) == 2
assert [p[8] for p in packets] == [sar.OP_FIRST, sar.OP_LAST]
assert packets[0][20:20 + 4096] == message[:4096]
assert all(icrc_is_good(p) for p in packets)
assert all(sar.crc16_bytes(p[:-2]) == p[-2:] for p in packets)

# drops and reasons
assert reassembler.reassemble(frames[4]) == "duplicate"
assert reassembler.qp_out[-1] >> 92 == sar.OUT_DROP
assert (reassembler.qp_out[-1] >> 84) & 7 == sar.DROP_DUPLICATE
bad = bytearray(frames[0])
bad[60] ^= 1
assert reassembler.reassemble(bytes(bad)) == "bad_icrc"
assert segmenter.segment(first) == "ib_psn_error"

# stomp on a bad incoming icrc
stomper = loaded_channel(entry)
corrupt = sar.build_ib_packet(sar.OP_ONLY, 0, 0x100, message[:2048], corrupt_icrc=True)
assert stomper.segment(corrupt) == "stomped"
assert stomper.qp_out == [sar.seg_error_record(0, 0)]

# the check itself must see a corrupted packet once
wrong = bytearray(first)
wrong[30] ^= 0x40
try:
    assert icrc_is_good(bytes(wrong)), "corrupted packet"
except AssertionError:
    pass
else:
    raise SystemExit("icrc check accepted a corrupted packet")

print("test_model: passed")
