#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (255, 255, 255)
DIE = (246, 246, 246)
OUTLINE = (60, 60, 60)
MACRO = (196, 212, 228)
KEEPOUT = (150, 40, 40)
OTHER_CELLS = (165, 165, 165)

# Cells are coloured by the module of their name. Synthesis keeps module names on registers only,
# so each tile takes the colour of the module with the most named cell area around it.
GROUPS = [
    ("dfi", r"g_channel\[\d\]\.(u_dfi_front|u_fifo)\.", (232, 120, 28)),
    ("core_front", r"g_channel\[\d\]\.u_core_front\.", (236, 196, 40)),
    ("lane_even", r"g_lane\[[02]\]\.", (40, 70, 170)),
    ("lane_odd", r"g_lane\[[13]\]\.", (90, 160, 235)),
    ("dispatch", r"(u_dispatch|u_replay)\.", (150, 70, 185)),
    ("reorder", r"g_channel\[\d\]\.u_reorder\.", (60, 160, 80)),
    ("writeback", r"u_writeback\.", (215, 60, 95)),
    ("control", r"[^.]+\.", (125, 95, 60)),
]

PIN_GROUPS = [
    (r"dfi_rd0", (232, 120, 28)),
    (r"dfi_rd1", (170, 80, 10)),
    (r"(ret_|sch_)", (60, 160, 80)),
    (r"apb_", (125, 95, 60)),
    (r"", (30, 30, 30)),
]


def read_shapes(path):
    shapes = {"cell": [], "macro": [], "pin": [], "keepout": [], "strap": [], "partition": []}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"{path}: no end line")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "dbu":
            continue
        box = tuple(int(value) for value in fields[1:5])
        name = fields[5].replace("\\", "") if len(fields) > 5 else ""
        if fields[0] in ("die", "core"):
            shapes[fields[0]] = box
        else:
            shapes[fields[0]].append((box, name))
    shapes["outline"] = []
    return shapes


def place_partition(shapes, master, inside):
    """Adds a partition's cells and memories at each instance, named under the instance's path."""
    width = inside["die"][2] - inside["die"][0]
    found = 0
    for box, label in shapes["partition"]:
        name, orient, instance = label.split()
        if name != master:
            continue
        found += 1
        if orient not in ("R0", "MY"):
            sys.exit(f"{instance}: orientation {orient} is not drawn")

        def moved(inner):
            x0, y0, x1, y1 = inner
            if orient == "MY":
                x0, x1 = width - x1, width - x0
            return (box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1)

        for inner, cell in inside["cell"]:
            shapes["cell"].append((moved(inner), f"{instance}.{cell}"))
        for inner, memory in inside["macro"]:
            shapes["macro"].append((moved(inner), memory))
        shapes["outline"].append(box)
    if not found:
        sys.exit(f"no instance of {master} to draw")


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def put(self, x, y, color, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            if alpha >= 1.0:
                self.pixels[at:at + 3] = bytes(color)
            else:
                old = self.pixels[at:at + 3]
                self.pixels[at:at + 3] = bytes(round(o + alpha * (c - o)) for o, c in zip(old, color))

    def fill(self, x0, y0, x1, y1, color, alpha=1.0):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.put(x, y, color, alpha)

    def frame(self, x0, y0, x1, y1, color):
        for x in range(x0, x1):
            self.put(x, y0, color)
            self.put(x, y1 - 1, color)
        for y in range(y0, y1):
            self.put(x0, y, color)
            self.put(x1 - 1, y, color)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--tile", type=int, default=4, help="pixels per side of a colour tile")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=SHAPES",
                        help="shapes of a hardened partition, drawn inside each of its instances")
    args = parser.parse_args()

    shapes = read_shapes(args.shapes)
    for item in args.partition:
        master, path = item.split("=", 1)
        place_partition(shapes, master, read_shapes(path))
    die_x0, die_y0, die_x1, die_y1 = shapes["die"]
    margin = max(8, args.width // 80)
    scale = (args.width - 2 * margin) / (die_x1 - die_x0)
    height = round((die_y1 - die_y0) * scale) + 2 * margin
    canvas = Canvas(args.width, height)

    def to_x(x):
        return margin + round((x - die_x0) * scale)

    def to_y(y):
        return height - margin - round((y - die_y0) * scale)

    def to_box(box):
        return to_x(box[0]), to_y(box[3]), to_x(box[2]), to_y(box[1])

    canvas.fill(*to_box(shapes["die"]), DIE)

    # LOGIC REGIONS
    patterns = [(re.compile(pattern), index) for index, (_, pattern, _) in enumerate(GROUPS)]
    tile = args.tile
    columns = args.width // tile + 1
    rows = height // tile + 1
    total = [0.0] * (columns * rows)
    named = [[0.0] * (columns * rows) for _ in GROUPS]
    for box, name in shapes["cell"]:
        area = (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
        column = ((to_x(box[0]) + to_x(box[2])) // 2) // tile
        row = ((to_y(box[1]) + to_y(box[3])) // 2) // tile
        at = row * columns + column
        total[at] += area
        for pattern, index in patterns:
            if pattern.match(name):
                named[index][at] += area
                break

    for row in range(rows):
        for column in range(columns):
            at = row * columns + column
            if total[at] == 0:
                continue
            scores = [0.0] * len(GROUPS)
            for near_row in range(max(0, row - 1), min(rows, row + 2)):
                for near_column in range(max(0, column - 1), min(columns, column + 2)):
                    for index in range(len(GROUPS)):
                        scores[index] += named[index][near_row * columns + near_column]
            best = max(range(len(GROUPS)), key=lambda index: scores[index])
            color = GROUPS[best][2] if scores[best] > 0 else OTHER_CELLS
            density = min(1.0, total[at] / (tile * tile) / 0.7)
            x0, y0 = column * tile, row * tile
            canvas.fill(x0, y0, x0 + tile, y0 + tile, color, 0.3 + 0.7 * density)

    # MACROS, PARTITION OUTLINES AND KEEP-OUT
    for box in shapes.get("outline", []):
        canvas.frame(*to_box(box), OUTLINE)
    for box, _ in shapes["macro"]:
        x0, y0, x1, y1 = to_box(box)
        canvas.fill(x0, y0, x1, y1, MACRO)
        canvas.frame(x0, y0, x1, y1, OUTLINE)

    for box, _ in shapes["keepout"]:
        x0, y0, x1, y1 = to_box(box)
        canvas.fill(x0, y0, x1, y1, DIE)
        for y in range(y0, y1):
            for x in range(x0, x1):
                if (x + y) % 6 == 0:
                    canvas.put(x, y, KEEPOUT)
        canvas.frame(x0, y0, x1, y1, KEEPOUT)

    # TOP STRAPS
    # Drawn as faint centre lines: at their true width they would cover two thirds of the block.
    for box, _ in shapes["strap"]:
        x0, y0, x1, y1 = to_box(box)
        if x1 - x0 < y1 - y0:
            centre = (x0 + x1) // 2
            for y in range(y0, y1):
                canvas.put(centre, y, OUTLINE, 0.18)
        else:
            centre = (y0 + y1) // 2
            for x in range(x0, x1):
                canvas.put(x, centre, OUTLINE, 0.18)

    # PINS
    # Each pin is a tick outside the die edge that it lies on, coloured by interface.
    canvas.frame(*to_box(shapes["die"]), OUTLINE)
    reach = margin - 2
    for box, name in shapes["pin"]:
        color = next(color for pattern, color in PIN_GROUPS if re.match(pattern, name))
        x = to_x((box[0] + box[2]) // 2)
        y = to_y((box[1] + box[3]) // 2)
        gaps = {"west": box[0] - die_x0, "east": die_x1 - box[2], "south": box[1] - die_y0, "north": die_y1 - box[3]}
        edge = min(gaps, key=gaps.get)
        for step in range(1, reach):
            if edge == "west":
                canvas.put(to_x(die_x0) - step, y, color)
            elif edge == "east":
                canvas.put(to_x(die_x1) + step - 1, y, color)
            elif edge == "south":
                canvas.put(x, to_y(die_y0) + step - 1, color)
            else:
                canvas.put(x, to_y(die_y1) - step, color)

    canvas.write_png(args.png)
    print(f"{args.png}: {args.width} x {height} px, {len(shapes['cell'])} cells, {len(shapes['macro'])} macros, "
          f"{len(shapes['pin'])} pin shapes, {len(shapes['strap'])} straps")


if __name__ == "__main__":
    main()
