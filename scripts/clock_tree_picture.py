#!/usr/bin/env python3
import argparse
import colorsys
import struct
import sys
import zlib

WIDTH = 700
MARGIN = 14
LEGEND = 26
BACKGROUND = (16, 20, 26)
FIELDS = {"die": 4, "macro": 5, "root": 2, "pin": 2, "wire": 5, "sink": 3, "tap": 2, "trunk": 4}
SINK_COLOURS = {"ungated": (190, 190, 200), "gated": (255, 110, 190), "hit_input": (0, 230, 255),
                "sram_gated": (255, 255, 255), "sram_direct": (255, 255, 255)}
MARKERS = [("tap", 8, (255, 40, 40)), ("pin", 10, (0, 255, 255)), ("root", 10, (255, 255, 255))]
DIGITS = ["111101101101111", "010110010010111", "111001111100111", "111001111001111", "101101111001001",
          "111100111001111", "111100111101111", "111001010010010", "111101111101111", "111101111001111"]


def read_segments(path):
    records = {kind: [] for kind in FIELDS}
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        sys.exit(f"clock_tree_picture: {error}")
    if not any(lines):
        sys.exit(f"clock_tree_picture: {path} is empty")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        kind, *fields = line.split(",")
        if len(fields) != FIELDS.get(kind) or kind == "sink" and fields[2] not in SINK_COLOURS:
            sys.exit(f"clock_tree_picture: {path}:{number}: unknown record: {line}")
        try:
            values = [float(field) for field in fields[:len(fields) - (kind in ("macro", "sink"))]]
        except ValueError:
            sys.exit(f"clock_tree_picture: {path}:{number}: bad number: {line}")
        records[kind].append(values + fields[len(values):])
    if len(records["die"]) != 1:
        sys.exit(f"clock_tree_picture: {path} needs exactly one die record")
    return records


class Picture:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.scale = (WIDTH - 2 * MARGIN) / (x1 - self.x0)
        self.top = round((y1 - self.y0) * self.scale) + MARGIN
        self.height = self.top + MARGIN + LEGEND
        self.pixels = bytearray((b"\0" + bytes(BACKGROUND) * WIDTH) * self.height)

    def box(self, left, top, right, bottom, colour):
        left, right = max(0, round(left)), min(WIDTH, round(right))
        for row in range(max(0, round(top)), min(self.height, round(bottom))):
            start = row * (WIDTH * 3 + 1) + 1 + left * 3
            self.pixels[start:start + 3 * (right - left)] = bytes(colour) * (right - left)

    def area(self, x1, y1, x2, y2, colour, grow=0):
        left, right = (MARGIN + (x - self.x0) * self.scale for x in (x1, x2))
        top, bottom = (self.top - (y - self.y0) * self.scale for y in (y2, y1))
        self.box(left - grow, top - grow, right + grow, bottom + grow, colour)

    def dot(self, x, y, size, colour):
        self.area(x, y, x, y, colour, size / 2)

    def line(self, x1, y1, x2, y2, width, colour):
        steps = max(1, round(max(abs(x2 - x1), abs(y2 - y1)) * self.scale))
        for step in range(steps + 1):
            self.dot(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps, width, colour)

    def save(self, path, title):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, self.height, 8, 2, 0, 0, 0))
        text = chunk(b"tEXt", b"Title\0" + title.encode("latin-1", "replace")) if title else b""
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n" + header + text
                          + chunk(b"IDAT", zlib.compress(self.pixels, 9)) + chunk(b"IEND", b""))


def level_style(level, deepest):
    share = (level - 1) / max(1, deepest - 1)
    colour = colorsys.hsv_to_rgb(0.62 * share, 0.85, 1.0 - 0.45 * share)
    return tuple(round(part * 255) for part in colour), max(1, 5 - round(6 * share))


def main():
    parser = argparse.ArgumentParser(description="Draw a clock tree on the floorplan of the block.")
    parser.add_argument("segments", help="segments file of scripts/clock_levels.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--title", default="", help="title stored in the PNG")
    arguments = parser.parse_args()

    records = read_segments(arguments.segments)
    levels = sorted({wire[0] for wire in records["wire"]})
    deepest = max(levels, default=1)
    picture = Picture(records["die"][0])

    # floorplan
    picture.area(*records["die"][0], (150, 150, 150), 1)
    picture.area(*records["die"][0], BACKGROUND)
    for *corners, _ in records["macro"]:
        picture.area(*corners, (70, 76, 86))

    # thin leaf levels, sinks, then the upper levels over them
    for thin in (True, False):
        for level, *ends in sorted(records["wire"], key=lambda wire: -wire[0]):
            colour, width = level_style(level, deepest)
            if (width == 1) == thin:
                picture.line(*ends, width, colour)
        for x, y, group in records["sink"] if thin else []:
            picture.dot(x, y, 4 if group.startswith("sram") else 2, SINK_COLOURS[group])

    # designed trunk and markers
    for ends in records["trunk"]:
        picture.line(*ends, 6, (255, 255, 255))
    for kind, size, colour in MARKERS:
        for x, y in records[kind]:
            picture.dot(x, y, size + 4, (0, 0, 0))
            picture.dot(x, y, size, colour)

    # level legend
    spacing = min(44, (WIDTH - 2 * MARGIN) // max(1, len(levels)))
    for index, level in enumerate(levels):
        x, y = MARGIN + index * spacing, picture.height - LEGEND + 4
        picture.box(x, y, x + spacing - 24, y + 10, level_style(level, deepest)[0])
        for place, digit in enumerate(str(round(level))):
            for bit, on in enumerate(DIGITS[int(digit)]):
                left, top = x + spacing - 21 + (place * 4 + bit % 3) * 2, y + bit // 3 * 2
                if on == "1":
                    picture.box(left, top, left + 2, top + 2, (220, 220, 220))

    picture.save(arguments.picture, arguments.title)


if __name__ == "__main__":
    main()
