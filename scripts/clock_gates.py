# ==============================================================
# clock_gates.py  Clock gates and hold logic per register group
# ==============================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# ==============================================================
# Groups that must be clock gated
# ==============================================================

# A data group may not feed its own Q back into D. A count adds to its own
# value, and the write line of a bank takes itself back on a forward, so
# only their gates are checked.
GATED = [
    ("g_bank[*].u_bank.g_entry[*].data", "data"),
    ("g_bank[*].u_bank.wr_row",          "data"),
    ("g_bank[*].u_bank.wr_data",         "forward"),
    ("g_bank[*].u_bank.wr_poison",       "forward"),
    ("g_bank[*].u_bank.wr_check",        "data"),
    ("g_bank[*].u_bank.wr_place",        "data"),
    ("g_bank[*].u_bank.wr_syndrome",     "data"),
    ("g_bank[*].u_bank.wr_inject_*",     "data"),
    ("u_reload.g_place[*].data",         "data"),
    ("u_reload.g_place[*].poison",       "data"),
    ("u_reload.rld_data",                "data"),
    ("u_apb.ce_count",                   "count"),
    ("u_apb.ue_count",                   "count"),
    ("u_apb.parity_count",               "count"),
    ("u_apb.sequence_count",             "count"),
    ("u_apb.protocol_count",             "count"),
    ("u_apb.recovery_count*",            "count"),
    ("u_apb.err_*",                      "data"),
    ("u_apb.inject_line",                "data"),
    ("u_apb.inject_bit*",                "data"),
    ("u_apb.inject_double",              "data"),
    ("u_apb.core_rdata",                 "data"),
    ("u_apb.core_error",                 "data"),
    ("u_apb.req_write",                  "data"),
    ("u_apb.req_index",                  "data"),
    ("u_apb.req_wdata",                  "data"),
    ("u_apb.prdata_q",                   "data"),
]

# Cells a hold path may pass through, and cells that pass a clock on
PASS_CELLS = ("INV", "BUF", "HB")
HOLD_DEPTH = 12

# ==============================================================
# Netlist
# ==============================================================

CELL_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN        = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if current is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    current = (net_name(match.group(2)), match.group(1), {})
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            match = PIN.match(line)
            if not match:
                raise ValueError(f"line {number} of a cell is not a pin: {line.strip()}")
            current[2][match.group(1)] = net_name(match.group(2))
    return cells


def register_of(flop):
    name = re.sub(r"\$_.*$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(register):
    parts = register.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def group_of(register):
    for pattern, kind in GATED:
        if fnmatch.fnmatchcase(register, pattern.replace("[", "[[]")):
            return pattern, kind
    return None, None

# ==============================================================
# Bad cases
# ==============================================================

# hold FLOP       puts FLOP on the free clock behind a hold multiplexer
# ungate GROUP N  moves N flops of GROUP from their gate to the free clock


def apply_fault(path, cells, flops, gates):
    free_clock = {gclk: gate[1]["CLK"] for gclk, gate in gates.items()}
    with open(path) as fault:
        for line in fault:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "hold" and len(words) == 2:
                flop = next((f for f in flops if f.startswith(words[1] + "$")), None)
                if flop is None:
                    raise ValueError(f"the fault names no flop: {words[1]}")
                pins = cells[flop][1]
                gclk = pins["CLK"]
                enable = gates[gclk][1]["ENA"] if gclk in gates else "fault_enable"
                pins["CLK"] = free_clock.get(gclk, gclk)
                cells[f"fault_hold_{flop}"] = ("AO22x1_ASAP7_75t_R", {
                    "A1": enable, "A2": pins["D"], "B1": f"fault_hold_{flop}_n", "B2": pins["QN"],
                    "Y": f"fault_hold_{flop}_d"})
                pins["D"] = f"fault_hold_{flop}_d"
            elif words[0] == "ungate" and len(words) == 3:
                moved = 0
                for flop in sorted(flops):
                    pins = cells[flop][1]
                    if moved < int(words[2]) and register_of(flop) == words[1] and pins["CLK"] in gates:
                        pins["CLK"] = free_clock[pins["CLK"]]
                        moved += 1
                if moved != int(words[2]):
                    raise ValueError(f"the fault finds {moved} gated flops of {words[1]}")
            else:
                raise ValueError(f"unknown fault line: {line.strip()}")

# ==============================================================
# Checks
# ==============================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-flops", type=int, required=True)
    parser.add_argument("--fault")
    options = parser.parse_args()

    try:
        cells = read_netlist(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist  {error}")
        return 1

    flops = {name for name, (kind, pins) in cells.items() if kind.startswith("DFF") and "CLK" in pins}
    gates = {pins["GCLK"]: (name, pins) for name, (kind, pins) in cells.items()
             if kind.startswith("ICG") and re.fullmatch(r"_\d+_", name)}
    if not flops or not gates:
        print(f"FAIL netlist  {len(flops)} flops and {len(gates)} functional clock gates in {options.netlist}")
        return 1

    if options.fault:
        try:
            apply_fault(options.fault, cells, flops, gates)
        except (OSError, ValueError) as error:
            print(f"FAIL fault    {error}")
            return 1

    # Drivers, and clock nets behind buffers
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                driver[net] = name

    def gate_of(clock):
        for _ in range(8):
            if clock in gates:
                return gates[clock][0]
            source = driver.get(clock)
            if source is None or not cells[source][0].startswith(PASS_CELLS):
                return None
            clock = cells[source][1]["A"]
        return None

    def holds(flop):
        own = {cells[flop][1]["QN"]}
        frontier = [(cells[flop][1]["D"], 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            source = driver.get(net)
            if source is None or source in seen or source in flops or depth >= HOLD_DEPTH:
                continue
            seen.add(source)
            kind, pins = cells[source]
            inputs = [value for pin, value in pins.items() if pin not in ("Y",)]
            for value in inputs:
                if value in own or (driver.get(value) in cells and cells[driver[value]][0].startswith(PASS_CELLS)
                                    and cells[driver[value]][1].get("A") in own):
                    return source
                frontier.append((value, depth + 1))
        return None

    # Tally
    gate_flops = defaultdict(list)
    unit_total = Counter()
    unit_gated = Counter()
    unit_gates = defaultdict(set)
    group_total = Counter()
    group_gated = Counter()
    group_gates = defaultdict(set)
    failures = []

    for flop in sorted(flops):
        register = register_of(flop)
        unit = unit_of(register)
        gate = gate_of(cells[flop][1]["CLK"])
        pattern, kind = group_of(register)
        unit_total[unit] += 1
        if gate:
            gate_flops[gate].append(register)
            unit_gated[unit] += 1
            unit_gates[unit].add(gate)
        if pattern is None:
            continue
        group_total[pattern] += 1
        if gate:
            group_gated[pattern] += 1
            group_gates[pattern].add(gate)
        if kind == "data":
            source = holds(flop)
            if source:
                failures.append(f"FAIL hold     {register} {flop} takes its own Q back through {cells[source][0]} {source}")

    for pattern, _ in GATED:
        if group_total[pattern] == 0:
            failures.append(f"FAIL missing  {pattern} has no flop in the netlist")
        elif group_gated[pattern] < group_total[pattern]:
            failures.append(f"FAIL ungated  {pattern} {group_total[pattern] - group_gated[pattern]} of "
                            f"{group_total[pattern]} flops are on a free clock")

    for gate, registers in sorted(gate_flops.items()):
        if len(registers) < options.min_flops:
            label = Counter(registers).most_common(1)[0][0]
            failures.append(f"FAIL small    {label} gate {gate} drives {len(registers)} flops, "
                            f"fewer than {options.min_flops}")

    # Report
    def row(name, total, gated, count):
        per_gate = f"{gated / count:.1f}" if count else "-"
        return f"INFO {name:<36} {total:>6} {count:>6} {per_gate:>10} {total - gated:>8}"

    def heading(label):
        return f"INFO {label:<36} {'flops':>6} {'gates':>6} {'flops/gate':>10} {'ungated':>8}"

    print(heading("unit"))
    for unit in sorted(unit_total):
        print(row(unit, unit_total[unit], unit_gated[unit], len(unit_gates[unit])))
    print(row("total", sum(unit_total.values()), sum(unit_gated.values()), len(gate_flops)))
    print(heading("gated group"))
    for pattern, _ in GATED:
        print(row(pattern, group_total[pattern], group_gated[pattern], len(group_gates[pattern])))

    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"PASS clock_gates {len(gate_flops)} functional gates drive {sum(unit_gated.values())} of "
          f"{len(flops)} flops, at least {min(len(r) for r in gate_flops.values())} each, and no gated "
          f"data group holds through its D input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
