#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py : congestion map of a global route from its guides
# ----------------------------------------------------------------------------
# Reads the route guides that the route stage writes after global routing
# and the routed DEF of the same stage (die, tracks, supply straps and
# macros), and counts for each gcell and layer the guides that run through
# it along the layer's direction, over the tracks that the supply straps
# leave free. A guide that covers a single gcell (a pin or a via) counts
# nowhere, and macro obstructions are not read, so a figure over a macro
# counts the straps only.
#
# Writes one PNG with a panel per layer (blue empty, green half, yellow at
# 80%, red full and over) and prints, for each layer, the mean and 95th
# percentile use and the gcells above 90% and 100%.
#
#   congestion.py --guide route.guide --def final.def --layers M4 M5 M6 \
#       --png congestion.png --report congestion.rpt

import argparse
import re
import struct
import sys
import zlib

DIRECTION = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V", "M8": "H", "M9": "V"}


def read_def(path):
    units, die, pitch, straps = 1000, None, {}, []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "TRACKS":
                layer = words[-2]
                axis = words[1]
                # The layer's own direction: X tracks run vertical wires
                if (axis == "X") == (DIRECTION.get(layer) == "V"):
                    pitch[layer] = int(words[6])
            elif words[0] == "SPECIALNETS":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                section = None
            elif section == "SPECIALNETS":
                match = re.search(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    half = width // 2
                    if x1 == x2:
                        straps.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                    else:
                        straps.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    if die is None:
        sys.exit(f"congestion: no DIEAREA in {path}")
    return units, die, pitch, straps


def read_guides(path):
    guides = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4].startswith("M"):
                guides.append((words[4], *map(int, words[:4])))
    if not guides:
        sys.exit(f"congestion: no guides in {path}")
    return guides


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(use):
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    if use >= 1.0:
        return stops[-1][1]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if use <= high:
            share = (use - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="congestion map from global route guides")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6"])
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    arguments = parser.parse_args()

    units, die, pitch, straps = read_def(arguments.def_file)
    guides = read_guides(arguments.guide)
    gcell = min(min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in guides if x2 > x1 and y2 > y1)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    report = []
    panels = []
    for layer in arguments.layers:
        if layer not in pitch:
            sys.exit(f"congestion: no {layer} tracks in {arguments.def_file}")
        vertical = DIRECTION[layer] == "V"
        capacity = [[gcell / pitch[layer]] * columns for _ in range(rows)]
        for strap_layer, x1, y1, x2, y2 in straps:
            if strap_layer != layer:
                continue
            # Tracks under a strap that runs along the layer's direction
            if vertical != ((y2 - y1) > (x2 - x1)):
                continue
            for row in range(max(0, y1 // gcell), min(rows, y2 // gcell + 1)):
                for column in range(max(0, x1 // gcell), min(columns, x2 // gcell + 1)):
                    lo = column * gcell if vertical else row * gcell
                    span = (x1, x2) if vertical else (y1, y2)
                    overlap = min(span[1], lo + gcell) - max(span[0], lo)
                    if overlap > 0:
                        capacity[row][column] -= overlap / pitch[layer]
        demand = [[0] * columns for _ in range(rows)]
        for guide_layer, x1, y1, x2, y2 in guides:
            if guide_layer != layer:
                continue
            length = (y2 - y1) if vertical else (x2 - x1)
            if length <= gcell:
                continue
            for row in range(y1 // gcell, min(rows, (y2 - 1) // gcell + 1)):
                for column in range(x1 // gcell, min(columns, (x2 - 1) // gcell + 1)):
                    demand[row][column] += 1
        uses = []
        grid = []
        for row in range(rows):
            line = []
            for column in range(columns):
                free = max(capacity[row][column], 0.5)
                use = demand[row][column] / free
                line.append(use)
                uses.append(use)
            grid.append(line)
        ordered = sorted(uses)
        mean = sum(uses) / len(uses)
        p95 = ordered[int(0.95 * (len(ordered) - 1))]
        over90 = sum(1 for use in uses if use > 0.9)
        over100 = sum(1 for use in uses if use > 1.0)
        report.append(f"{layer:4} {DIRECTION[layer]}  mean {100 * mean:5.1f}%  p95 {100 * p95:5.1f}%  "
                      f"max {100 * ordered[-1]:6.1f}%  gcells over 90% {over90:5d}  over 100% {over100:5d}  of {len(uses)}")
        panels.append(grid)

    # Panels side by side, north up
    scale = arguments.scale
    gap = 6
    width = len(panels) * columns * scale + (len(panels) - 1) * gap
    height = rows * scale
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for index, grid in enumerate(panels):
        left = index * (columns * scale + gap)
        for row in range(rows):
            for column in range(columns):
                pixel = colour(grid[row][column])
                for dy in range(scale):
                    y = height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        image[y][left + column * scale + dx] = pixel
    rows_bytes = [bytearray(value for pixel in line for value in pixel) for line in image]
    png(arguments.png, width, height, rows_bytes)

    header = (f"congestion of {arguments.guide}: gcell {gcell / units:.3f} um, {columns} x {rows}, "
              f"layers {' '.join(arguments.layers)} left to right; use is guides along the layer over "
              f"tracks left by the supply straps; macros' obstructions not read")
    with open(arguments.report, "w") as handle:
        handle.write(header + "\n" + "\n".join(report) + "\n")
    print(header)
    print("\n".join(report))


if __name__ == "__main__":
    main()
