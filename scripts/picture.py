#!/usr/bin/env python3
"""Draws placed instances, coloured by unit, as a small PNG."""
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180),
]


def main(boxes_path, png_path, width_px):
    units = {}
    boxes = []
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"picture: unreadable line: {line.strip()}")
            name = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            if name == "die":
                die = (x0, y0, x1, y1)
                continue
            boxes.append((name, x0, y0, x1, y1))
            units.setdefault(name, len(units))
    if not boxes:
        sys.exit("picture: no instances")

    scale = width_px / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width_px * height_px * 3)

    # macros first, cells over them
    ordered = sorted(boxes, key=lambda box: not box[0].startswith("macro:"))
    for name, x0, y0, x1, y1 in ordered:
        if name.startswith("macro:"):
            colour = (90, 90, 90) if "fakeram" in name else (40, 40, 60)
        else:
            colour = PALETTE[units[name] % len(PALETTE)]
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = int((die[3] - y1) * scale)
        bottom = max(top + 1, int((die[3] - y0) * scale))
        for row in range(max(top, 0), min(bottom, height_px)):
            start = (row * width_px + max(left, 0)) * 3
            count = min(right, width_px) - max(left, 0)
            if count > 0:
                pixels[start:start + 3 * count] = bytes(colour) * count

    raw = b"".join(b"\x00" + bytes(pixels[row * width_px * 3:(row + 1) * width_px * 3])
                   for row in range(height_px))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    for name, index in sorted(units.items(), key=lambda item: item[1]):
        print(f"{name} {PALETTE[index % len(PALETTE)] if not name.startswith('macro:') else 'grey'}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture.py BOXES PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
