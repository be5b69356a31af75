#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py  PNG picture of the block from a layout dump
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import numpy

# Unit colours, by the first name in a cell's hierarchical name
UNITS = [
    (r"^g_input\[[01]\]", (66, 133, 244)),     # X input units
    (r"^g_input\[[23]\]", (52, 168, 83)),      # Y input units
    (r"^g_input\[[45]\]", (171, 71, 188)),     # Z input units
    (r"^u_injection", (251, 140, 0)),
    (r"^u_ejection", (255, 193, 7)),
    (r"^u_(vc_alloc|switch_alloc)", (229, 57, 53)),
    (r"^(g_output|link_\w+_tx|local_tx)", (0, 172, 193)),
    (r"^u_(regs|link_power|table)", (121, 85, 72)),
]
LOGIC = (176, 176, 176)
MACRO = (40, 40, 40)
STRAPS = {"strap_M7": (240, 170, 170), "strap_M6": (170, 190, 240), "strap_M5": (170, 220, 170)}
PIN = (255, 0, 0)
SPARE = (0, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--height", type=int, default=720)
    args = parser.parse_args()

    rows = [line.rstrip("\n").split("\t") for line in open(args.dump)]
    die = next(row for row in rows if row[0] == "die")
    x0, y0, x1, y1 = map(float, die[2:])
    scale = args.height / (y1 - y0)
    width = int(round((x1 - x0) * scale))
    image = numpy.full((args.height, width, 3), 255, dtype=numpy.uint8)
    patterns = [(re.compile(pattern), colour) for pattern, colour in UNITS]

    def fill(box, colour, grow=0):
        left = int((box[0] - x0) * scale) - grow
        right = max(int((box[2] - x0) * scale), left + 1) + grow
        top = int((y1 - box[3]) * scale) - grow
        bottom = max(int((y1 - box[1]) * scale), top + 1) + grow
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    # ---------------------------------------------------------------- draw
    # Spare cells are drawn last among the cells, a pixel larger, so that the
    # groups stand out from the logic around them.
    order = ["core", "cell", "spare", "macro", "strap_M5", "strap_M6", "strap_M7", "pin"]
    for kind in order:
        for row in rows:
            spare = row[0] == "cell" and row[1].startswith("spare_")
            if row[0] != kind and not (kind == "spare" and spare):
                continue
            box = list(map(float, row[2:]))
            if kind == "core":
                fill(box, (240, 240, 240))
            elif kind == "spare":
                fill(box, SPARE, grow=1)
            elif kind == "cell" and not spare:
                name = row[1].replace("\\", "")
                colour = next((colour for pattern, colour in patterns if pattern.search(name)), LOGIC)
                fill(box, colour)
            elif kind == "macro":
                fill(box, MACRO)
            elif kind == "pin":
                if row[1] not in ("VDD", "VSS"):
                    fill(box, PIN, grow=1)
            elif kind in STRAPS and kind != "strap_M5":
                # Straps are drawn as thin lines so that the cells stay visible.
                centre = [(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                if box[2] - box[0] > box[3] - box[1]:
                    fill([box[0], centre[1], box[2], centre[1]], STRAPS[kind])
                else:
                    fill([centre[0], box[1], centre[0], box[3]], STRAPS[kind])

    write_png(args.png, image)
    print(f"layout_image: {args.png} {width} x {args.height} pixels")


if __name__ == "__main__":
    main()
