#!/usr/bin/env python3
# ==============================================================
# feed_points.py  M9 feed points of each bump pad, as TOML
# ==============================================================
# Writes the power.sources block of signoff/didgeridoo_ru.toml:
#   python3 scripts/feed_points.py

# Bump sites of the block specification, section 9.2, from the core's
# lower-left corner at 2.16 um
CORE_ORIGIN = 2.16
COLUMNS     = [37.75, 87.75, 137.75, 187.75]
ROWS        = [20.2, 70.2, 120.2]
PAD         = 25.0

# M9 straps of flow/pdn.tcl: 2.0 um wide at 6 um pitch
STRAP_WIDTH = 2.0
STRAP_PITCH = 6.0
FIRST_STRAP = {"VDD": 5.16, "VSS": 2.16}
DIE_WIDTH   = 229.824
ALONG       = [-10.0, 0.0, 10.0]


def points(net):
    found = []
    for row, y in enumerate(ROWS):
        for column, x in enumerate(COLUMNS):
            if ("VDD" if (row + column) % 2 == 0 else "VSS") != net:
                continue
            centre_x = CORE_ORIGIN + x
            centre_y = CORE_ORIGIN + y
            left = FIRST_STRAP[net]
            while left + STRAP_WIDTH <= DIE_WIDTH:
                if left >= centre_x - PAD / 2 and left + STRAP_WIDTH <= centre_x + PAD / 2:
                    for offset in ALONG:
                        found.append((left + STRAP_WIDTH / 2, centre_y + offset))
                left += STRAP_PITCH
    return found


for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in points(net):
        print(f'    ["M9", {x:.2f}, {y:.2f}],')
    print("]")
