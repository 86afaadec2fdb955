# ==============================================================
# check_views_gds.py  Hand-off GDS against the final database
# ==============================================================
# klayout -b -r scripts/check_views_gds.py -rd gds=X.gds -rd database=database.txt [-rd fault=case.py]

import sys

import klayout.db as kdb

failed = 0


def result(item, ok, message):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {item:<12} {message}")
    if not ok:
        failed += 1


# ==============================================================
# Database figures
# ==============================================================

design = None
die = None
expected = {}
with open(database) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            design = words[1]
            die = kdb.DBox(*map(float, words[2:6]))
        elif words[0] == "master":
            expected[words[1]] = int(words[2])
        else:
            print(f"FAIL database   unparsed line: {line.strip()}")
            sys.exit(1)
if design is None or not expected:
    print(f"FAIL database   no die or no cells in {database}")
    sys.exit(1)

# ==============================================================
# Layout
# ==============================================================

layout = kdb.Layout()
layout.read(gds)
if globals().get("fault"):
    exec(open(fault).read())

tops = layout.top_cells()
names = [cell.name for cell in tops]
result("gds_cell", names == [design], f"top cells {names}, expected [{design}]")
top = layout.cell(design) if layout.has_cell(design) else None
if top is None:
    print(f"{failed} item(s) failed")
    sys.exit(1)

# The boundary layer of the stream spans the die, so the box matches exactly.
box = top.dbbox()
tolerance = 0.001
same = all(abs(a - b) <= tolerance for a, b in
           zip((box.left, box.bottom, box.right, box.top), (die.left, die.bottom, die.right, die.top)))
result("gds_outline", same, f"top box {box}, die {die}")

# ==============================================================
# Contents
# ==============================================================

# Placements of each cell under the top, against the database's instances.
# The SRAM views of the kit are black boxes, so only they may be empty.
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())

missing = [f"{m} {placed.get(m, 0)}/{n}" for m, n in sorted(expected.items()) if placed.get(m, 0) != n]
empty = [m for m in expected if layout.has_cell(m) and layout.cell(m).is_empty() and not m.startswith("fake")]
result("gds_content", shapes > 0 and not missing and not empty,
       f"{shapes} shapes in the top, {sum(expected.values())} instances of {len(expected)} cells expected, "
       f"{len(missing)} counts differ {missing[:5]}, {len(empty)} empty cells {empty[:5]}")

# ==============================================================
# Verdict
# ==============================================================

if failed:
    print(f"{failed} item(s) failed")
    sys.exit(1)
print("All items passed")
