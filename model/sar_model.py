import struct

PSN_MODULUS = 1 << 24
PSN_HALF = 1 << 23
STAGE_BYTES = 4096
PAGE_BYTES = 256
ROCE_PORT = 4791

OP_FIRST = 0x00
OP_MIDDLE = 0x01
OP_LAST = 0x02
OP_ONLY = 0x04

REC_KEYS = 1
REC_ROCE_ADDR = 2
REC_ROCE_QP = 3
REC_IB_ADDR = 4
REC_SEG_PSN = 5
REC_REASM_PSN = 6
REC_FLUSH = 7

OUT_DROP = 1
OUT_SEG_ERROR = 2
OUT_IB_PSN_ERROR = 3
OUT_FLUSH_DONE = 4
OUT_RECORD_ERROR = 5

DROP_OUT_OF_ORDER = 0
DROP_DUPLICATE = 1
DROP_BAD_ICRC = 2
DROP_NO_SPACE = 3

QP_COUNT = 8


# crc definitions

def crc32(data, crc=0xFFFFFFFF):
    # polynomial 0x04C11DB7 reflected, as the Ethernet FCS
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc16_vcrc(data, crc=0xFFFF):
    # polynomial 0x100B reflected (0xD008), initial ones, final inversion
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xD008 if crc & 1 else 0)
    return crc ^ 0xFFFF


def crc32_bytes(data):
    return crc32(data).to_bytes(4, "little")


def crc16_bytes(data):
    return crc16_vcrc(data).to_bytes(2, "little")


# header fields

def ib_icrc(lrh, grh, bth, payload_and_pad):
    lrh = bytearray(lrh)
    lrh[0] |= 0xF0
    masked = bytes(lrh)
    if grh:
        grh = bytearray(grh)
        grh[0] |= 0x0F
        grh[1] = 0xFF
        grh[2] = 0xFF
        grh[3] = 0xFF
        grh[7] = 0xFF
        masked += bytes(grh)
    bth = bytearray(bth)
    bth[4] = 0xFF
    return crc32_bytes(masked + bytes(bth) + payload_and_pad)


def roce_icrc(ip, udp, bth, payload_and_pad):
    ip = bytearray(ip)
    ip[1] = 0xFF
    ip[8] = 0xFF
    ip[10] = 0xFF
    ip[11] = 0xFF
    udp = bytearray(udp)
    udp[6] = 0xFF
    udp[7] = 0xFF
    bth = bytearray(bth)
    bth[4] = 0xFF
    return crc32_bytes(b"\xff" * 8 + bytes(ip) + bytes(udp) + bytes(bth) + payload_and_pad)


def ipv4_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def make_bth(opcode, se, m, pad, p_key, dest_qp, ack, psn):
    return struct.pack(
        ">BBHII",
        opcode,
        (se << 7) | (m << 6) | (pad << 4),
        p_key,
        dest_qp & 0xFFFFFF,
        ((ack << 31) | (psn & 0xFFFFFF)),
    )


def parse_bth(bth):
    opcode, flags, p_key, dest, word = struct.unpack(">BBHII", bth)
    return {
        "opcode": opcode,
        "se": flags >> 7,
        "m": (flags >> 6) & 1,
        "pad": (flags >> 4) & 3,
        "tver": flags & 15,
        "p_key": p_key,
        "dest_qp": dest & 0xFFFFFF,
        "ack": word >> 31,
        "psn": word & 0xFFFFFF,
    }


def pad_count(length):
    return (4 - length % 4) % 4


def build_ib_packet(opcode, psn, dest_qp, payload, dlid=0x0001, slid=0x0002, vl=0, sl=0,
                    p_key=0xFFFF, se=0, m=0, ack=0, grh=None, corrupt_icrc=False):
    pad = pad_count(len(payload))
    bth = make_bth(opcode, se, m, pad, p_key, dest_qp, ack, psn)
    lnh = 3 if grh else 2
    body_len = 8 + (40 if grh else 0) + 12 + len(payload) + pad + 4
    lrh = struct.pack(">BBHHH", (vl << 4), (sl << 4) | lnh, dlid, body_len // 4, slid)
    data = bytes(payload) + bytes(pad)
    icrc = ib_icrc(lrh, grh or b"", bth, data)
    if corrupt_icrc:
        icrc = bytes(b ^ 0xFF for b in icrc)
    packet = lrh + (grh or b"") + bth + data + icrc
    return packet + crc16_bytes(packet)


def build_roce_frame(row, cfg, opcode, psn, payload, se=0, m=0, ack=0, corrupt_icrc=False):
    pad = pad_count(len(payload))
    bth = make_bth(opcode, se, m, pad, row["p_key"], row["roce_dest_qpn"], ack, psn)
    data = bytes(payload) + bytes(pad)
    udp_length = 8 + 12 + len(data) + 4
    ip = bytearray(struct.pack(
        ">BBHHHBBH4s4s", 0x45, cfg["tos"], 20 + udp_length, 0, 0x4000, cfg["ttl"], 17, 0,
        cfg["src_ip"].to_bytes(4, "big"), row["dst_ip"].to_bytes(4, "big")))
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    udp = struct.pack(">HHHH", row["udp_src_port"], ROCE_PORT, udp_length, 0)
    ethernet = row["dst_mac"].to_bytes(6, "big") + cfg["src_mac"].to_bytes(6, "big") + b"\x08\x00"
    icrc = roce_icrc(bytes(ip), udp, bth, data)
    if corrupt_icrc:
        icrc = bytes(b ^ 0xFF for b in icrc)
    return ethernet + bytes(ip) + udp + bth + data + icrc


def build_ib_from_staging(entry, cfg):
    payload = entry["payload"]
    pad = pad_count(len(payload))
    ack = 1 if entry["opcode"] in (OP_LAST, OP_ONLY) else 0
    bth = make_bth(entry["opcode"], entry["se"], entry["m"], pad, entry["p_key"],
                   entry["ib_dest_qpn"], ack, entry["ib_psn"])
    length = 8 + 12 + len(payload) + pad + 4
    lrh = struct.pack(">BBHHH", cfg["vl"] << 4, (entry["sl"] << 4) | 2, entry["dlid"],
                      length // 4, cfg["slid"])
    data = bytes(payload) + bytes(pad)
    packet = lrh + bth + data + ib_icrc(lrh, b"", bth, data)
    return packet + crc16_bytes(packet)


# qp records

def _field(value, high, low):
    return (value & ((1 << (high - low + 1)) - 1)) << low


def _get(record, high, low):
    return (record >> low) & ((1 << (high - low + 1)) - 1)


def record(kind, row, **fields):
    value = _field(kind, 95, 92) | _field(row, 91, 87)
    layout = {
        REC_KEYS: {"valid": (86, 86), "mtu_4k": (85, 85), "ib_local_qpn": (84, 61),
                   "roce_local_qpn": (60, 37)},
        REC_ROCE_ADDR: {"dst_mac": (86, 39), "dst_ip": (38, 7)},
        REC_ROCE_QP: {"roce_dest_qpn": (86, 63), "udp_src_port": (62, 47), "p_key": (46, 31)},
        REC_IB_ADDR: {"dlid": (86, 71), "sl": (70, 67), "ib_dest_qpn": (66, 43)},
        REC_SEG_PSN: {"ib_expected_psn": (86, 63), "roce_next_psn": (62, 39)},
        REC_REASM_PSN: {"roce_expected_psn": (86, 63), "ib_next_psn": (62, 39)},
        REC_FLUSH: {},
    }[kind]
    for name, value_of_field in fields.items():
        high, low = layout[name]
        value |= _field(value_of_field, high, low)
    return value


def drop_record(row, reason, expected, received):
    return (_field(OUT_DROP, 95, 92) | _field(row, 91, 87) | _field(reason, 86, 84)
            | _field(expected, 83, 60) | _field(received, 59, 36))


def seg_error_record(row, ib_psn):
    return _field(OUT_SEG_ERROR, 95, 92) | _field(row, 91, 87) | _field(ib_psn, 86, 63)


def ib_psn_error_record(row, expected, received):
    return (_field(OUT_IB_PSN_ERROR, 95, 92) | _field(row, 91, 87)
            | _field(expected, 86, 63) | _field(received, 62, 39))


def flush_done_record(row):
    return _field(OUT_FLUSH_DONE, 95, 92) | _field(row, 91, 87)


def record_error_record(row, kind):
    return _field(OUT_RECORD_ERROR, 95, 92) | _field(row, 91, 87) | _field(kind, 86, 83)


def load_records(row, qp):
    return [
        record(REC_KEYS, row, valid=1, mtu_4k=qp["mtu_4k"], ib_local_qpn=qp["ib_local_qpn"],
               roce_local_qpn=qp["roce_local_qpn"]),
        record(REC_ROCE_ADDR, row, dst_mac=qp["dst_mac"], dst_ip=qp["dst_ip"]),
        record(REC_ROCE_QP, row, roce_dest_qpn=qp["roce_dest_qpn"],
               udp_src_port=qp["udp_src_port"], p_key=qp["p_key"]),
        record(REC_IB_ADDR, row, dlid=qp["dlid"], sl=qp["sl"], ib_dest_qpn=qp["ib_dest_qpn"]),
        record(REC_SEG_PSN, row, ib_expected_psn=qp["ib_expected_psn"],
               roce_next_psn=qp["roce_next_psn"]),
        record(REC_REASM_PSN, row, roce_expected_psn=qp["roce_expected_psn"],
               ib_next_psn=qp["ib_next_psn"]),
    ]


def psn_class(psn, expected):
    distance = (psn - expected) % PSN_MODULUS
    if distance == 0:
        return "in_order"
    if distance >= PSN_HALF:
        return "duplicate"
    return "out_of_order"


# one channel

class Channel:
    def __init__(self, cfg):
        self.cfg = cfg
        self.rows = {}
        self.mac_out = []
        self.link_out = []
        self.qp_out = []

    # records
    def apply_record(self, value):
        kind = _get(value, 95, 92)
        row = _get(value, 91, 87)
        if row >= QP_COUNT or not REC_KEYS <= kind <= REC_FLUSH:
            self.qp_out.append(record_error_record(row, kind))
            return
        if kind == REC_FLUSH:
            self.flush(row)
            return
        entry = self.rows.setdefault(row, {"valid": 0, "open": None, "in_message": False})
        if kind == REC_KEYS:
            entry.update(valid=_get(value, 86, 86), mtu_4k=_get(value, 85, 85),
                         ib_local_qpn=_get(value, 84, 61), roce_local_qpn=_get(value, 60, 37))
        elif kind == REC_ROCE_ADDR:
            entry.update(dst_mac=_get(value, 86, 39), dst_ip=_get(value, 38, 7))
        elif kind == REC_ROCE_QP:
            entry.update(roce_dest_qpn=_get(value, 86, 63), udp_src_port=_get(value, 62, 47),
                         p_key=_get(value, 46, 31))
        elif kind == REC_IB_ADDR:
            entry.update(dlid=_get(value, 86, 71), sl=_get(value, 70, 67),
                         ib_dest_qpn=_get(value, 66, 43))
        elif kind == REC_SEG_PSN:
            entry.update(ib_expected_psn=_get(value, 86, 63), roce_next_psn=_get(value, 62, 39))
        elif kind == REC_REASM_PSN:
            entry.update(roce_expected_psn=_get(value, 86, 63), ib_next_psn=_get(value, 62, 39))
            entry["open"] = None
            entry["in_message"] = False

    def flush(self, row):
        # the sender is not timed here, so every closed staging has already
        # left and FLUSH_DONE follows at once
        entry = self.rows.get(row)
        if entry is not None:
            entry["valid"] = 0
            entry["open"] = None
            entry["in_message"] = False
        self.qp_out.append(flush_done_record(row))

    def _row_by(self, key, qpn):
        for row, entry in sorted(self.rows.items()):
            if entry.get("valid") and entry.get(key) == qpn:
                return row, entry
        return None, None

    # segmenter
    def segment(self, packet, link_error=False):
        lnh = packet[1] & 3
        grh_length = 40 if lnh == 3 else 0
        if lnh not in (2, 3):
            return "unknown"
        lrh = packet[:8]
        grh = packet[8:8 + grh_length]
        bth = packet[8 + grh_length:20 + grh_length]
        fields = parse_bth(bth)
        packet_length = (struct.unpack(">H", lrh[4:6])[0] & 0x7FF) * 4
        if fields["opcode"] not in (OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY):
            return "unknown"
        row, entry = self._row_by("ib_local_qpn", fields["dest_qp"])
        if entry is None:
            return "unknown"

        if fields["psn"] != entry["ib_expected_psn"]:
            self.qp_out.append(ib_psn_error_record(row, entry["ib_expected_psn"], fields["psn"]))
            return "ib_psn_error"

        payload_end = packet_length - 4 - fields["pad"]
        payload = packet[20 + grh_length:payload_end]
        icrc = packet[packet_length - 4:packet_length]
        vcrc = packet[packet_length:packet_length + 2]
        good = (icrc == ib_icrc(lrh, grh, bth, packet[20 + grh_length:packet_length - 4])
                and vcrc == crc16_bytes(packet[:packet_length]) and not link_error)

        mtu = 4096 if entry["mtu_4k"] else 1024
        pieces = [payload[i:i + mtu] for i in range(0, len(payload), mtu)] or [b""]
        starts = fields["opcode"] in (OP_FIRST, OP_ONLY)
        ends = fields["opcode"] in (OP_LAST, OP_ONLY)
        frames = []
        for index, piece in enumerate(pieces):
            first = starts and index == 0
            last = ends and index == len(pieces) - 1
            opcode = {(True, True): OP_ONLY, (True, False): OP_FIRST,
                      (False, True): OP_LAST, (False, False): OP_MIDDLE}[(first, last)]
            frames.append(build_roce_frame(
                entry, self.cfg, opcode, entry["roce_next_psn"], piece,
                se=fields["se"] if last else 0, m=fields["m"], ack=1 if last else 0,
                corrupt_icrc=(not good and index == len(pieces) - 1)))
            entry["roce_next_psn"] = (entry["roce_next_psn"] + 1) % PSN_MODULUS
        entry["ib_expected_psn"] = (entry["ib_expected_psn"] + 1) % PSN_MODULUS
        self.mac_out.extend(frames)
        if not good:
            self.qp_out.append(seg_error_record(row, fields["psn"]))
        return "converted" if good else "stomped"

    # reassembler
    def reassemble(self, frame, space=True, mac_error=False):
        if len(frame) < 58 or frame[12:14] != b"\x08\x00":
            return "unknown"
        ip = frame[14:34]
        if ip[0] != 0x45 or ip[9] != 17:
            return "unknown"
        total = struct.unpack(">H", ip[2:4])[0]
        if 14 + total != len(frame):
            return "unknown"
        udp = frame[34:42]
        if struct.unpack(">H", udp[2:4])[0] != ROCE_PORT:
            return "unknown"
        bth = frame[42:54]
        fields = parse_bth(bth)
        row, entry = self._row_by("roce_local_qpn", fields["dest_qp"])
        if entry is None or fields["opcode"] not in (OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY):
            return "unknown"
        data = frame[54:-4]
        payload = data[:len(data) - fields["pad"]]
        good = frame[-4:] == roce_icrc(ip, udp, bth, data) and not mac_error
        starts = fields["opcode"] in (OP_FIRST, OP_ONLY)
        ends = fields["opcode"] in (OP_LAST, OP_ONLY)

        # only whole pages before the message end, so every fragment starts on a page
        if len(payload) > STAGE_BYTES:
            return "unknown"
        if not ends and (len(payload) == 0 or len(payload) % PAGE_BYTES):
            return "unknown"

        expected = entry["roce_expected_psn"]
        order = psn_class(fields["psn"], expected)
        staged = entry["open"]["payload"] if entry["open"] is not None else b""
        if not good:
            reason = DROP_BAD_ICRC
        elif order == "duplicate":
            reason = DROP_DUPLICATE
        elif order == "out_of_order" or starts == entry["in_message"]:
            reason = DROP_OUT_OF_ORDER
        elif len(staged) + len(payload) > STAGE_BYTES:
            return "unknown"
        elif not space:
            reason = DROP_NO_SPACE
        else:
            reason = None
        if reason is not None:
            self.qp_out.append(drop_record(row, reason, expected, fields["psn"]))
            return ["out_of_order", "duplicate", "bad_icrc", "no_space"][reason]

        if entry["open"] is None:
            entry["open"] = {"payload": b"", "starts": starts}
        staging = entry["open"]
        staging["payload"] += payload
        entry["roce_expected_psn"] = (expected + 1) % PSN_MODULUS
        entry["in_message"] = not ends
        if ends or len(staging["payload"]) >= STAGE_BYTES:
            self._close(row, entry, ends, fields)
        return "committed"

    def _close(self, row, entry, ends, fields):
        staging = entry["open"]
        opcode = {(True, True): OP_ONLY, (True, False): OP_FIRST,
                  (False, True): OP_LAST, (False, False): OP_MIDDLE}[(staging["starts"], ends)]
        captured = {
            "payload": staging["payload"], "opcode": opcode,
            "se": fields["se"] if ends else 0, "m": fields["m"],
            "p_key": entry["p_key"], "dlid": entry["dlid"], "sl": entry["sl"],
            "ib_dest_qpn": entry["ib_dest_qpn"], "ib_psn": entry["ib_next_psn"],
        }
        entry["ib_next_psn"] = (entry["ib_next_psn"] + 1) % PSN_MODULUS
        entry["open"] = None
        self.link_out.append(build_ib_from_staging(captured, self.cfg))
