#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

WIDTH = 700
MARGIN = 14
LEGEND = 26
MARKER = 7
BACKGROUND = (16, 20, 26)
DIE = (150, 150, 150)
MACRO = (96, 102, 112)
CELL = (46, 58, 74)
REGISTER = (255, 150, 30)
GATE = (40, 200, 255)
SPARE = re.compile(r"spare_c(\d+)_(tie|inv|nand2|nor2|flop|mux2|a21oi)")
POINT = re.compile(r"\(\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}
DIGITS = ["111101101101111", "010110010010111", "111001111100111", "111001111001111", "101101111001001",
          "111100111001111", "111100111101111", "111001010010010", "111101111101111", "111101111001111"]


def fail(message):
    sys.exit(f"spare_picture: {message}")


def read_text(path):
    try:
        with open(path, errors="replace") as source:
            return source.read()
    except OSError as error:
        fail(error)


def read_macros(path):
    sizes, name = {}, None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            name = words[1]
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["SIZE"] and name not in sizes:
            try:
                sizes[name] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}: bad SIZE of {name}: {line.strip()}")
    if not sizes:
        fail(f"{path}: no macro with a SIZE")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\b([^;]*);", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    for found, what in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (section, "COMPONENTS")):
        if not found:
            fail(f"{path}: no {what}")
    scale = int(units[1])
    if scale <= 0:
        fail(f"{path}: bad UNITS DISTANCE MICRONS {scale}")

    corners = [(float(x) / scale, float(y) / scale) for x, y in POINT.findall(die[1])]
    if len(corners) < 2:
        fail(f"{path}: bad DIEAREA")
    xs, ys = zip(*corners)
    outline = (min(xs), min(ys), max(xs), max(ys))
    if outline[2] <= outline[0] or outline[3] <= outline[1]:
        fail(f"{path}: empty DIEAREA")

    components = []
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words[3:-5], 3):
            if word in ("PLACED", "FIXED") and words[index - 1] == "+" and words[index + 1] == "(":
                try:
                    x, y = (float(value) / scale for value in words[index + 2:index + 4])
                except ValueError:
                    fail(f"{path}: bad location of {words[1]}")
                components.append((words[1], words[2], x, y, words[index + 5]))
                break
    return outline, components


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

    def place(self, x, y):
        return MARGIN + (x - self.x0) * self.scale, self.top - (y - self.y0) * self.scale

    def area(self, x1, y1, x2, y2, colour, grow=0):
        left, bottom = self.place(x1, y1)
        right, top = self.place(x2, y2)
        self.box(left - grow, top - grow, right + grow, bottom + grow, colour)

    def point(self, x, y, colour):
        column, row = (int(value) for value in self.place(x, y))
        if 0 <= column < WIDTH and 0 <= row < self.height:
            start = row * (WIDTH * 3 + 1) + 1 + column * 3
            self.pixels[start:start + 3] = bytes(colour)

    def square(self, left, top, size, colour):
        self.box(left - 1, top - 1, left + size + 1, top + size + 1, (0, 0, 0))
        self.box(left, top, left + size, top + size, colour)

    def number(self, left, top, value, colour):
        for place, digit in enumerate(str(value)):
            for bit, on in enumerate(DIGITS[int(digit)]):
                x, y = left + (place * 4 + bit % 3) * 2, top + bit // 3 * 2
                if on == "1":
                    self.box(x, y, x + 2, y + 2, colour)

    def save(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, self.height, 8, 2, 0, 0, 0))
        try:
            with open(path, "wb") as picture:
                picture.write(b"\x89PNG\r\n\x1a\n" + header
                              + chunk(b"IDAT", zlib.compress(self.pixels, 9)) + chunk(b"IEND", b""))
        except OSError as error:
            fail(error)


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cell clusters of the routed block.")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--def", dest="layout", default="build/flow/final.def", help="final DEF of the block")
    parser.add_argument("--lef", default="build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
                        help="LEF of the SRAM macro")
    arguments = parser.parse_args()

    sizes = read_macros(arguments.lef)
    die, components = read_def(arguments.layout)

    # sort the components
    macros, cells = [], []
    clusters = defaultdict(list)
    for name, master, x, y, orientation in components:
        if master in sizes:
            width, height = sizes[master]
            if orientation in ROTATED:
                width, height = height, width
            macros.append((x, y, x + width, y + height))
            continue
        if master.rsplit("__", 1)[-1].startswith(("tap", "fill", "decap")):
            continue
        cells.append((x, y))
        spare = SPARE.fullmatch(name)
        if spare:
            clusters[spare[1]].append((spare[2], x, y))
    if not macros:
        fail(f"{arguments.layout}: no placed macro of {arguments.lef}")
    if not clusters:
        fail(f"{arguments.layout}: no spare cell")

    # floorplan and cells
    picture = Picture(die)
    picture.area(*die, DIE, 1)
    picture.area(*die, BACKGROUND)
    for outline in macros:
        picture.area(*outline, MACRO)
    for x, y in cells:
        picture.point(x, y, CELL)

    # one marker per cluster
    registers = 0
    for members in clusters.values():
        kinds = {kind for kind, _, _ in members}
        registers += "flop" in kinds
        column, row = picture.place(sum(x for _, x, _ in members) / len(members),
                                    sum(y for _, _, y in members) / len(members))
        half = MARKER // 2
        picture.square(round(column) - half, round(row) - half, MARKER, REGISTER if "flop" in kinds else GATE)

    # legend with cluster counts
    top = picture.height - LEGEND + 6
    left = MARGIN
    for colour, count in ((GATE, len(clusters) - registers), (REGISTER, registers)):
        picture.square(left, top, 10, colour)
        picture.number(left + 16, top, count, (220, 220, 220))
        left += 16 + 8 * len(str(count)) + 20

    picture.save(arguments.picture)
    print(f"spare_picture: {len(clusters)} clusters, {registers} with a register, "
          f"{len(macros)} macros, {len(cells)} cells")


if __name__ == "__main__":
    main()
