#!/usr/bin/env python3
# ==============================================================
# feed_points.py  M9 feed points of each bump pad, as TOML
# ==============================================================
# python3 scripts/feed_points.py GRID_DUMP CONFIG
# GRID_DUMP is written by scripts/feed_points.tcl from the power grid.

import re
import sys

# Bump array of the block specification, section 9.2
PITCH   = 50.0
COLUMNS = [-75.0, -25.0, 25.0, 75.0]
ROWS    = [-50.0, 0.0, 50.0]
PAD     = 25.0
ALONG   = [-10.0, 0.0, 10.0]


def read_grid(path):
    core = None
    straps = {"VDD": [], "VSS": []}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "core" and len(fields) == 5:
                core = [float(value) for value in fields[1:]]
            elif fields[0] == "strap" and len(fields) == 6 and fields[1] in straps:
                straps[fields[1]].append([float(value) for value in fields[2:]])
            else:
                sys.exit(f"feed_points: cannot parse: {line.rstrip()}")
    if core is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit("feed_points: the grid dump lacks the core or the straps of a net")
    return core, straps


def points(core, straps, net):
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    found = []
    for row, y_offset in enumerate(ROWS):
        for column, x_offset in enumerate(COLUMNS):
            if ("VDD" if (row + column) % 2 == 0 else "VSS") != net:
                continue
            x, y = centre_x + x_offset, centre_y + y_offset
            if not (core[0] <= x - PAD / 2 and x + PAD / 2 <= core[2] and core[1] <= y - PAD / 2 and y + PAD / 2 <= core[3]):
                sys.exit(f"feed_points: the {net} pad at {x:.2f} {y:.2f} leaves the core")
            pad_straps = sorted({(x0, x1) for x0, y0, x1, y1 in straps[net]
                                 if x0 >= x - PAD / 2 and x1 <= x + PAD / 2 and y0 <= y - PAD / 2 and y1 >= y + PAD / 2})
            if not pad_straps:
                sys.exit(f"feed_points: no {net} strap crosses the pad at {x:.2f} {y:.2f}")
            for x0, x1 in pad_straps:
                for offset in ALONG:
                    found.append(((x0 + x1) / 2, y + offset))
    return found


def main():
    core, straps = read_grid(sys.argv[1])
    block = []
    for net in ("VDD", "VSS"):
        block.append(f"sources.{net} = [")
        for x, y in points(core, straps, net):
            block.append(f'    ["M9", {x:.2f}, {y:.2f}],')
        block.append("]")
    with open(sys.argv[2]) as config:
        text = config.read()
    pattern = re.compile(r"^sources\.VDD = \[\n(?:.*\n)*?\]\nsources\.VSS = \[\n(?:.*\n)*?\]\n", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"feed_points: {sys.argv[2]} holds no single sources block")
    with open(sys.argv[2], "w") as config:
        config.write(pattern.sub("\n".join(block) + "\n", text))
    print(f"feed_points: {sum(1 for line in block if line.startswith('    '))} feed points written to {sys.argv[2]}")


main()
