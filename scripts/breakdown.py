#!/usr/bin/env python3
# ==============================================================
# breakdown.py  Cells, area and power by class and unit
# ==============================================================

import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from functools import lru_cache

FAILED = []
VERDICTS = []


def result(item, ok, message):
    line = "%-4s %-10s %s" % ("PASS" if ok else "FAIL", item, message)
    VERDICTS.append(line)
    print(line)
    if not ok:
        FAILED.append(item)


def info(message):
    line = "INFO " + message
    VERDICTS.append(line)
    print(line)


# ==============================================================
# Cell classes
# ==============================================================

# By master name, first match wins. CKINVDC is the kit's clock inverter,
# so it counts with the inverters.
CLASSES = [
    ("flops",                 r"^(DFF|SDF|ASYNC)"),
    ("latches",               r"^(DLL|DHL)"),
    ("clock gates",           r"^ICG"),
    ("hold cells",            r"^HB"),
    ("buffers and inverters", r"^(BUF|INV|CKINV)"),
    ("SEC-DED logic",         r"^(XOR|XNOR|MAJ)"),
    ("mux and hold logic",    r"^(AO|OA|NAND|NOR|AND|OR)"),
    ("tie cells",             r"^TIE"),
    ("tap, fill, decap",      r"^(TAPCELL|FILLER|DECAP)"),
]
CLASS_PATTERNS = [(name, re.compile(pattern)) for name, pattern in CLASSES]

CLOCK_BUFFERS = "clock-tree buffers and inverters"
OTHER_BUFFERS = "other buffers and inverters"
CLASS_ROWS = ["flops", "latches", "clock gates", "hold cells", CLOCK_BUFFERS, OTHER_BUFFERS,
              "SEC-DED logic", "mux and hold logic", "tie cells", "tap, fill, decap", "other"]
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|cts)")

# The kit has no multiplexer cell, so the two clock muxes are AO22 cells.
# The trace back from the clock pins passes them on their clock legs only.
CLOCK_MUXES = {"u_clkmux.u_mux": ("A1", "B1"), "u_pclk_mux.u_mux": ("A1", "B1")}


@lru_cache(maxsize=None)
def class_of(master):
    for name, pattern in CLASS_PATTERNS:
        if pattern.match(master):
            return name
    return "other"


@lru_cache(maxsize=None)
def base_of(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


# ==============================================================
# Units
# ==============================================================

CLOCKING = ("u_occ", "u_clkgate", "u_clkmux", "u_pclk_mux")
UNIT_ROWS = ["u_cmp_in", "u_stage", "u_gather", "g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]",
             "u_recovery", "u_reload", "u_apb", "u_tap", "u_mbist", "clocking", "u_rst_sync_*"]
BANKS = ["g_bank[%d]" % index for index in range(4)]

# Names that the back end gives the cells it adds, by kind
FLOW_KINDS = [
    ("clock tree",     r"^(clkbuf_|clkleaf|clkload\d|clkmacro_|cts|delaybuf_)"),
    ("hold buffers",   r"^(hold\d|eco_hold_)"),
    ("repair buffers", r"^(place\d|wire\d|load_slew\d|max_cap\d|rebuffer\d|split\d|clone\d|eco_slew_)"),
    ("port buffers",   r"^(input\d|output\d|eco_port_)"),
    ("scan lockup",    r"^scan_lockup_"),
    ("taps",           r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)"),
    ("fill and decap", r"^(FILLER_|DECAP_|FILL)"),
]
FLOW_PATTERNS = [(name, re.compile(pattern)) for name, pattern in FLOW_KINDS]

# Rows of names that no unit gives, at the foot of the unit tables
NOT_UNITS = ["top level", "flow", "flow fill", "unattributed"]


def unit_by_name(name):
    """The unit that a name gives, 'flow', None for a generated name, or 'top level'."""
    if name.startswith("_"):
        return None
    if "." in name:
        first = name.split(".")[0]
        if first in CLOCKING:
            return "clocking"
        if first.startswith("u_rst_sync_"):
            return "u_rst_sync_*"
        if re.match(r"^[ug]_\w+(\[\d+\])?$", first):
            return first
    if flow_kind(name):
        return "flow fill" if flow_kind(name) == "fill and decap" else "flow"
    return "top level"


def flow_kind(name):
    for kind, pattern in FLOW_PATTERNS:
        if pattern.match(name):
            return kind
    return None


# ==============================================================
# Database dump
# ==============================================================

class Design:
    def __init__(self):
        self.name = None
        self.masters = {}
        self.instances = {}
        self.pins = defaultdict(list)


def read_cells(path):
    design = Design()
    fields_of = {"design": 3, "master": 5, "instance": 3, "pin": 6, "end": 2}
    ended = None
    try:
        with open(path) as dump:
            lines = dump.read().splitlines()
    except OSError as error:
        result("database", False, "cannot read %s: %s" % (path, error.strerror))
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in fields_of or len(fields) != fields_of[kind] or ended is not None:
            result("database", False, "%s line %d does not parse: %.80s" % (path, number, line))
            return None
        if kind == "design":
            design.name = fields[1]
        elif kind == "master":
            try:
                width, height = float(fields[3]), float(fields[4])
            except ValueError:
                result("database", False, "%s line %d has no master size: %.80s" % (path, number, line))
                return None
            design.masters[fields[1]] = (fields[2], width * height)
        elif kind == "instance":
            if fields[2] not in design.masters or fields[1] in design.instances:
                result("database", False, "%s line %d names an unknown master or a second %s" % (path, number, fields[1]))
                return None
            design.instances[fields[1]] = fields[2]
        elif kind == "pin":
            if fields[1] not in design.instances:
                result("database", False, "%s line %d is a pin of no instance: %.80s" % (path, number, line))
                return None
            design.pins[fields[1]].append((fields[2], fields[3], fields[4], fields[5]))
        else:
            ended = fields[1]
    if ended is None or ended != str(len(design.instances)) or design.name is None:
        result("database", False, "%s is cut short: %d instances, and the end line says %s"
               % (path, len(design.instances), ended or "nothing"))
        return None
    result("database", True, "%s: %d instances of %d masters" % (design.name, len(design.instances), len(design.masters)))
    return design


# ==============================================================
# Classes, clock tree and units of each instance
# ==============================================================

def classify(design):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    clock_nets = set()
    for inst, pins in design.pins.items():
        for _, direction, signal, net in pins:
            if direction in ("OUTPUT", "INOUT"):
                drivers[net].append(inst)
            if direction in ("INPUT", "INOUT"):
                loads[net].append(inst)
                if signal == "CLOCK":
                    clock_nets.add(net)

    # Buffers and inverters on the way back from a register clock pin
    kind = {inst: class_of(base_of(master)) for inst, master in design.instances.items()}
    clock_tree = set()
    waiting = list(clock_nets)
    while waiting:
        net = waiting.pop()
        for driver in drivers[net]:
            if driver in clock_tree:
                continue
            if kind[driver] == "buffers and inverters":
                clock_tree.add(driver)
                waiting += [pin[3] for pin in design.pins[driver] if pin[1] == "INPUT"]
            elif driver in CLOCK_MUXES:
                clock_tree.add(driver)
                waiting += [pin[3] for pin in design.pins[driver] if pin[0] in CLOCK_MUXES[driver]]
    for inst in design.instances:
        if kind[inst] == "buffers and inverters":
            named = CLOCK_NAMES.match(inst)
            kind[inst] = CLOCK_BUFFERS if inst in clock_tree or named else OTHER_BUFFERS
        if design.masters[design.instances[inst]][0].startswith("BLOCK"):
            kind[inst] = "macros"

    unit = {inst: unit_by_name(inst) for inst in design.instances}
    linked = link_units(design, unit, drivers, loads)
    return kind, unit, linked


def link_units(design, unit, drivers, loads):
    """Units of generated names: the most common unit among the loads, else among the drivers."""
    label = {inst: found for inst, found in unit.items() if found not in [None] + NOT_UNITS}
    outputs = {inst: [pin[3] for pin in pins if pin[1] in ("OUTPUT", "INOUT")] for inst, pins in design.pins.items()}
    inputs = {inst: [pin[3] for pin in pins if pin[1] in ("INPUT", "INOUT")] for inst, pins in design.pins.items()}

    def vote(inst, nets, side):
        votes = Counter(label[other] for net in nets.get(inst, []) for other in side[net]
                        if other != inst and other in label)
        if not votes:
            return None
        return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]

    # Flow cells carry a unit through the vote, but stay in the flow row.
    open_cells = [inst for inst, found in unit.items() if found in [None] + NOT_UNITS and inst in design.pins]
    for nets, side in ((outputs, loads), (inputs, drivers)):
        while True:
            found = {inst: vote(inst, nets, side) for inst in open_cells}
            found = {inst: name for inst, name in found.items() if name}
            if not found:
                break
            label.update(found)
            open_cells = [inst for inst in open_cells if inst not in found]
    linked = {}
    for inst, found in unit.items():
        if found is None:
            linked[inst] = label.get(inst, "unattributed")
    return linked


def named_nets(design, linked):
    """How often the vote agrees with a unit's name that an output net kept."""
    agree = kept = 0
    for inst, found in linked.items():
        for _, direction, _, net in design.pins[inst]:
            named = unit_by_name(net) if direction == "OUTPUT" and "." in net else None
            if named not in [None] + NOT_UNITS:
                kept += 1
                agree += named == found
    return agree, kept


# ==============================================================
# Power output of sign-off
# ==============================================================

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def power_files(folder):
    """A sign-off output folder, or the power folder inside one."""
    if os.path.isfile(os.path.join(folder, "report.json")):
        return os.path.join(folder, "report.json"), os.path.join(folder, "power", "instances.tsv")
    return os.path.join(folder, os.pardir, "report.json"), os.path.join(folder, "instances.tsv")


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        result("report", False, "cannot read %s: %s" % (path, getattr(error, "strerror", None) or error))
        return None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        result("report", False, "%s has no figures" % path)
        return None
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
    if missing:
        result("report", False, "%s lacks %s" % (path, ", ".join(missing)))
        return None
    check = report.get("checks", {}).get("power", {})
    status = check.get("status") if isinstance(check, dict) else None
    if status not in ("pass", "open"):
        result("report", False, "the power check of %s is %s" % (path, status or "missing"))
        return None
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    result("report", True, "%s: power check %s, verdict %s%s" % (path, status, report.get("verdict"),
           ", " + total[0] if total else ""))
    for note in check.get("notes", []):
        info("sign-off notes: " + note)
    return figures


def read_instances(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        result("instances", False, "cannot read %s: %s" % (path, error.strerror))
        return None
    # Every line of the timer's table ends in a newline, so a last line without one was cut.
    if lines[-1] != "":
        result("instances", False, "%s ends in a cut line %d: %.80s" % (path, len(lines), lines[-1]))
        return None
    lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        result("instances", False, "%s does not start with the columns %s" % (path, " ".join(COLUMNS)))
        return None
    rows = {}
    column = {name: index for index, name in enumerate(COLUMNS)}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        values = None
        if len(fields) == len(COLUMNS) and fields[0] and fields[0] not in rows:
            try:
                values = [float(fields[column[name]]) for name in COLUMNS[2:]]
            except ValueError:
                values = None
        if values is None or not all(math.isfinite(value) for value in values):
            result("instances", False, "%s line %d does not parse: %.80s" % (path, number, line))
            return None
        rows[fields[0]] = (fields[1], values)
    result("instances", True, "%s: %d instances, every line parsed" % (path, len(rows)))
    return rows


# ==============================================================
# Tables
# ==============================================================

def table(headers, rows):
    """Left-aligned first column, right-aligned numbers."""
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(headers))]
    lines = []
    for number, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def ruled(title):
    rule = "=" * 62
    return ["", rule, title, rule]


def share(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def area(value):
    return "%.2f" % value


def milliwatts(value):
    return "%.3f" % value


# ==============================================================
# Report
# ==============================================================

def cell_sections(design, kind, unit, linked):
    out = []
    area_of = {inst: design.masters[master][1] for inst, master in design.instances.items()}

    out += ruled("Cells and area by class")
    count, cell_area = Counter(), Counter()
    for inst, name in kind.items():
        count[name] += 1
        cell_area[name] += area_of[inst]
    fill = "tap, fill, decap"
    cells = sum(count[name] for name in CLASS_ROWS)
    logic = sum(cell_area[name] for name in CLASS_ROWS if name != fill)
    rows = [[name, count[name], area(cell_area[name]), share(cell_area[name], logic) if name != fill else "-"]
            for name in CLASS_ROWS]
    rows.append(["standard cells but tap and fill", cells - count[fill], area(logic), share(logic, logic)])
    rows.append(["standard cells", cells, area(logic + cell_area[fill]), "-"])
    out += table(["class", "cells", "area um2", "% of logic"], rows)
    out.append("")
    out.append("Clock-tree buffers and inverters drive a net that reaches a register clock pin through")
    out.append("buffers, inverters and the clock legs of u_clkmux and u_pclk_mux, or are named clkbuf*,")
    out.append("clkload* or cts*. Register clock pins are the LEF's CLOCK pins of flops, latches, clock")
    out.append("gates and macros.")
    out.append("Mux and hold logic is every master whose name starts with AO, OA, NAND, NOR, AND or OR,")
    out.append("so AOI and OAI too; the kit has no multiplexer cell.")

    out += ruled("Macros")
    macros = Counter(design.instances[inst] for inst, name in kind.items() if name == "macros")
    rows = [[master, macros[master], area(design.masters[master][1]), area(macros[master] * design.masters[master][1])]
            for master in sorted(macros)]
    total = sum(macros[master] * design.masters[master][1] for master in macros)
    rows.append(["macros", sum(macros.values()), "", area(total)])
    out += table(["master", "count", "each um2", "area um2"], rows)

    out += ruled("Masters of each class")
    by_class = defaultdict(lambda: defaultdict(set))
    for inst, master in design.instances.items():
        row = "macros" if kind[inst] == "macros" else class_of(base_of(master))
        by_class[row][base_of(master)].add(master[len(base_of(master)):].replace("_ASAP7_75t_", "") or "-")
    for row in [name for name, _ in CLASSES] + ["other", "macros"]:
        masters = by_class.get(row, {})
        names = ["%s (%s)" % (base, ",".join(sorted(vts))) if vts != {"-"} else base for base, vts in sorted(masters.items())]
        out += wrap("%-22s " % row, names or ["none"])

    out += ruled("Cells and area by unit")
    units = Counter()
    by_link = Counter()
    flops = Counter()
    unit_area = Counter()
    for inst in design.instances:
        row = unit[inst] if unit[inst] is not None else linked[inst]
        units[row] += 1
        unit_area[row] += area_of[inst]
        by_link[row] += unit[inst] is None
        flops[row] += kind[inst] == "flops"
    order = UNIT_ROWS + sorted(set(units) - set(UNIT_ROWS) - set(NOT_UNITS)) + NOT_UNITS
    whole = sum(unit_area.values())
    rows = []
    for row in order:
        rows.append([row, units[row], units[row] - by_link[row], by_link[row], flops[row],
                     area(unit_area[row]), share(unit_area[row], whole)])
        if row == BANKS[-1]:
            banks = [sum(table_of[bank] for bank in BANKS) for table_of in (units, by_link, flops, unit_area)]
            rows.append(["  g_bank, all four", banks[0], banks[0] - banks[1], banks[1], banks[2],
                         area(banks[3]), share(banks[3], whole)])
    rows.append(["all", sum(units.values()), sum(units.values()) - sum(by_link.values()), sum(by_link.values()),
                 sum(flops.values()), area(whole), share(whole, whole)])
    out += table(["unit", "cells", "by name", "by links", "flops", "area um2", "share %"], rows)
    out.append("")
    out.append("A unit is the first part of the instance name; clocking is u_occ, u_clkgate, u_clkmux and")
    out.append("u_pclk_mux. Synthesis left %d cells with generated names (_NNNNNN_). Each takes the unit"
               % sum(by_link.values()))
    out.append("most common among the cells on its output nets, found again level by level, and failing that")
    out.append("among the drivers of its inputs; flow cells carry a unit for this vote but stay in the flow")
    out.append("row. 'by links' counts the cells placed this way. The g_bank line is a subtotal, left out of all.")
    agree, kept = named_nets(design, linked)
    out.append("Where a generated cell's output net kept a unit's name, the vote gave that unit for %d of %d."
               % (agree, kept))
    out.append("Areas include the macros. Tie cells take the name of the cell they feed, and so its unit.")

    out += ruled("Flow cells by kind")
    kinds, kind_area = Counter(), Counter()
    for inst in design.instances:
        if unit[inst] in ("flow", "flow fill"):
            kinds[flow_kind(inst)] += 1
            kind_area[flow_kind(inst)] += area_of[inst]
    rows = [[name, kinds[name], area(kind_area[name])] for name, _ in FLOW_KINDS]
    rows.append(["flow and flow fill", sum(kinds.values()), area(sum(kind_area.values()))])
    out += table(["kind", "cells", "area um2"], rows)
    top = sorted(inst for inst in design.instances if unit[inst] == "top level")
    if top:
        out.append("")
        out += wrap("Top-level names: ", top[:20] + (["and %d more" % (len(top) - 20)] if len(top) > 20 else []))
    other = sorted({base_of(master) for inst, master in design.instances.items() if kind[inst] == "other"})
    info("%d masters in 'other'%s" % (len(other), ": " + " ".join(other) if other else ""))
    unplaced = units["unattributed"]
    info("%d cells of generated names reach no unit through their nets" % unplaced)
    return out


def wrap(lead, words, width=96):
    lines, line = [], lead
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = " " * len(lead)
        line += word + " "
    lines.append(line.rstrip())
    return lines


def power_sections(design, kind, unit, linked, figures, rows):
    out = []
    out += ruled("Power by group, as sign-off gives it")
    total = figures["power_mw"]
    groups = [("macros", "macro_power_mw"), ("registers, with their clock pins", "sequential_power_mw"),
              ("clock tree", "clock_power_mw"), ("combinational", "combinational_power_mw")]
    if "pad_power_mw" in figures:
        groups.append(("pads", "pad_power_mw"))
    table_rows = [[name, milliwatts(figures[key]), share(figures[key], total)] for name, key in groups]
    table_rows.append(["total", milliwatts(total), share(total, total)])
    out += table(["group", "mW", "share %"], table_rows)
    out.append("")
    table_rows = [[name, milliwatts(figures[key]), share(figures[key], total)]
                  for name, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                                    ("leakage", "leakage_power_mw"))]
    kinds = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    table_rows.append(["added macro power", milliwatts(total - kinds), share(total - kinds, total)])
    table_rows.append(["total", milliwatts(total), share(total, total)])
    out += table(["kind", "mW", "share %"], table_rows)

    # Each instance of the database once, and no other
    names = set(design.instances)
    missing, extra = sorted(names - rows.keys()), sorted(rows.keys() - names)
    wrong = sorted(name for name in names & rows.keys() if rows[name][0] != design.instances[name])
    coverage = not missing and not extra and not wrong
    result("coverage", coverage, "instances.tsv and the database hold the same %d instances" % len(names) if coverage else
           "%d instances of the database lack a row, %d rows name no instance, %d rows another cell (%s)"
           % (len(missing), len(extra), len(wrong), " ".join((missing + extra + wrong)[:3])))

    # The columns must add up to sign-off's own figures, and the rest is power.macro_mw on the macros.
    sums = [1e3 * sum(values[index] for _, values in rows.values()) for index in range(4)]
    macro_rows = 1e3 * sum(rows[name][1][3] for name in names & rows.keys() if kind[name] == "macros")
    added = total - sums[3]
    checks = [(name, figures[key], value) for name, key, value in
              (("internal", "internal_power_mw", sums[0]), ("switching", "switching_power_mw", sums[1]),
               ("leakage", "leakage_power_mw", sums[2]),
               ("groups", "power_mw", sum(figures[key] for _, key in groups)),
               ("added macro power", "macro_power_mw", macro_rows + added))]
    off = [name for name, figure, value in checks if not math.isclose(figure, value, rel_tol=1e-6, abs_tol=1e-9)]
    result("reconcile", not off and added >= -1e-9,
           "instances.tsv sums to %.3f mW; sign-off adds %.3f mW of macro power to it" % (sums[3], added) if not off
           else "instances.tsv does not add up to the report in %s" % ", ".join(off))

    out += ruled("Power by unit, from instances.tsv")
    unit_power = Counter()
    class_power = Counter()
    for name, (_, values) in rows.items():
        if name not in design.instances:
            continue
        unit_power[unit[name] if unit[name] is not None else linked[name]] += 1e3 * values[3]
        class_power[kind[name]] += 1e3 * values[3]
    order = UNIT_ROWS + sorted(set(unit_power) - set(UNIT_ROWS) - set(NOT_UNITS)) + NOT_UNITS
    table_rows = []
    for row in order:
        table_rows.append([row, milliwatts(unit_power[row]), share(unit_power[row], total)])
        if row == BANKS[-1]:
            banks = sum(unit_power[bank] for bank in BANKS)
            table_rows.append(["  g_bank, all four", milliwatts(banks), share(banks, total)])
    table_rows.append(["added macro power", milliwatts(added), share(added, total)])
    table_rows.append(["total", milliwatts(sum(unit_power.values()) + added), share(sum(unit_power.values()) + added, total)])
    out += table(["unit", "mW", "share %"], table_rows)

    out += ruled("Power by class, from instances.tsv")
    table_rows = [[row, milliwatts(class_power[row]), share(class_power[row], total)] for row in CLASS_ROWS + ["macros"]]
    table_rows.append(["added macro power", milliwatts(added), share(added, total)])
    table_rows.append(["total", milliwatts(sum(class_power.values()) + added), share(sum(class_power.values()) + added, total)])
    out += table(["class", "mW", "share %"], table_rows)
    out.append("")
    out.append("Shares are of the total of sign-off. The added macro power is what the configuration's")
    out.append("power.macro_mw puts on the macros beyond their Liberty power; instances.tsv does not hold it.")
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: breakdown.py CELLS DATABASE POWER_FOLDER REPORT")
    cells, database, folder, output = sys.argv[1:]
    lines = ["Breakdown of cells, area and power", "", "Database  %s" % database, "Power     %s" % folder]

    design = read_cells(cells)
    if design is not None:
        kind, unit, linked = classify(design)
        lines += cell_sections(design, kind, unit, linked)

    figures = rows = None
    if os.path.isdir(folder):
        report_path, instances_path = power_files(folder)
        figures = read_report(report_path)
        rows = read_instances(instances_path)
    else:
        result("report", False, "no power folder %s" % folder)
    if design is not None and figures is not None and rows is not None:
        lines += power_sections(design, kind, unit, linked, figures, rows)

    lines += ruled("Verdict") + VERDICTS
    lines.append("%d item(s) failed" % len(FAILED) if FAILED else "All items passed")
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("INFO report in %s" % output)
    if FAILED:
        print("%d item(s) failed" % len(FAILED))
        sys.exit(1)
    print("All items passed")


if __name__ == "__main__":
    main()
