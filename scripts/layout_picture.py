"""Draws a placement dump as a small PNG: macros grey, cells as dots coloured by unit."""
import struct
import sys
import zlib

WIDTH = 1200
COLOURS = {
    "rls": (210, 50, 50), "on": (40, 150, 40), "off": (40, 70, 210), "surface": (120, 190, 120),
    "gate": (230, 150, 0), "ingress": (150, 0, 150), "ring": (0, 160, 160), "regs": (120, 120, 0),
    "packetizer": (240, 100, 190), "other": (110, 110, 110),
}


def main(source, target):
    lines = [line.split() for line in open(source) if line.strip()]
    die_x, die_y = int(lines[0][1]), int(lines[0][2])
    height = int(WIDTH * die_y / die_x)
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def pixel(x, y):
        return min(WIDTH - 1, int(x * WIDTH / die_x)), min(height - 1, height - 1 - int(y * height / die_y))

    def rectangle(box, colour, filled):
        left, bottom = pixel(box[0], box[1])
        right, top = pixel(box[2], box[3])
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if filled or row in (top, bottom) or column in (left, right):
                    image[row][column] = colour

    # blockages, then macros over them
    for kind, unit, *box in lines[1:]:
        if kind == "blockage":
            rectangle([int(value) for value in box], (250, 225, 225), True)
    for kind, unit, *box in lines[1:]:
        if kind == "macro":
            box = [int(value) for value in box]
            rectangle(box, (200, 200, 200), True)
            rectangle(box, (0, 0, 0), False)

    # cells
    for kind, unit, *box in lines[1:]:
        if kind == "cell":
            box = [int(value) for value in box]
            column, row = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            image[row][column] = COLOURS[unit]

    raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
