#!/usr/bin/env python3
# ==============================================================
# stil_write.py  STIL test access description from the chain order
# ==============================================================
#   python3 scripts/stil_write.py CHAINS NETLIST OUT [--no-cells]

import os
import re
import sys

# ==============================================================
# Protocol values
# ==============================================================

# The tck waveform is that of the SDCs: constraints/tck.sdc defines it once,
# as 'set NAME VALUE' lines in ps, and gives the reasons for its edges.
TCK_SDC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "tck.sdc")


def read_tck(path):
    values = {}
    with open(path) as source:
        for line in source:
            if re.match(r"\s*(#|$)", line):
                continue
            found = re.match(r"\s*set\s+(tck_period|tck_rise|tck_fall)\s+(\d+)\s*$", line)
            if not found:
                print(f"FAIL stil     unparsed line in {path}: {line.rstrip()}")
                sys.exit(1)
            values[found.group(1)] = int(found.group(2))
    for name in ("tck_period", "tck_rise", "tck_fall"):
        if name not in values:
            print(f"FAIL stil     {path} does not set {name}")
            sys.exit(1)
    # Inputs change at the tck fall, which opens each tester period
    if values["tck_fall"] % values["tck_period"] != 0 or not 0 < values["tck_rise"] < values["tck_period"]:
        print(f"FAIL stil     {path}: tck must fall at the period's start and rise inside it")
        sys.exit(1)
    return values


TCK            = read_tck(TCK_SDC)

# Every table has the tck period. clk runs free at 17 pulses a period,
# 1176.5 ps, slightly slower than the 1176 ps core period, because a
# tester period must hold a whole number of them.
PERIOD_PS      = TCK["tck_period"]
CLK_PULSES     = 17
CLK_PHASE_PS   = 250

# Inputs change at the tck fall and outputs are strobed 8 ns into the
# period, as constraints/tck.sdc explains.
TCK_RISE_PS    = TCK["tck_rise"]
STROBE_PS      = 8000
CAPTURE_STROBE = 18000

# ru_occ gives its first capture pulse 5 clk periods after the clk edge
# on which its synchronizer takes scan_en low. The first clk rise of a
# period comes far enough after the fall for that edge to take it.
PULSE_PERIODS  = 5

IR_SCAN_CTRL   = "0100"
SCAN_CTRL_BITS = 3
ONE_PULSE      = 0

# The ports that face the core's completion stage and register files
CORE_PORTS     = ("cmp_valid", "cmp_data", "err_valid", "rld_ready", "cmp_credit", "cmp_error", "rld_valid",
                  "rld_data", "rld_line", "rld_poison", "rld_last", "refetch_valid", "refetch_thread",
                  "refetch_fail")

CLOCKS         = ("clk", "pclk", "tck")
TEST_PINS      = ("test_mode", "scan_en", "tap_trst_n", "tap_tms", "tap_tdi", "tap_tdo",
                  "rst_n", "presetn")


def fail(message):
    print(f"FAIL stil     {message}")
    sys.exit(1)


# ==============================================================
# Inputs
# ==============================================================

def read_ports(netlist):
    ports = []
    with open(netlist) as source:
        for line in source:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not found:
                # The declarations end at the first wire or cell
                if ports and line.strip():
                    break
                continue
            direction, high, low, name = found.groups()
            kind = "In" if direction == "input" else "Out"
            if high is None:
                ports.append((name, kind))
            else:
                for bit in range(int(low), int(high) + 1):
                    ports.append((f"{name}[{bit}]", kind))
    if not ports:
        fail(f"no ports in {netlist}")
    return ports


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            if re.match(r"\s*(#|$)", line):
                continue
            head = re.match(r"chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+) inversion ([01])$", line.strip())
            if head:
                number, scan_in, scan_out, flops, lockups, inversion = head.groups()
                chains.append({"number": int(number), "scan_in": scan_in, "scan_out": scan_out,
                               "flops": int(flops), "inversion": int(inversion), "cells": []})
                continue
            cell = re.match(r"(\d+)\s+(\d+|-)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([01])\s+([01])$", line.strip())
            if not cell or not chains or int(cell.group(1)) != chains[-1]["number"]:
                fail(f"unparsed line in {path}: {line.strip()}")
            chains[-1]["cells"].append((cell.group(3), cell.group(2) != "-", int(cell.group(7)), int(cell.group(8))))
    for chain in chains:
        if sum(1 for cell in chain["cells"] if cell[1]) != chain["flops"]:
            fail(f"chain {chain['number']} lists a number of flops other than {chain['flops']}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


# ==============================================================
# Text helpers
# ==============================================================

def quoted(names):
    lines = [" + ".join(f'"{name}"' for name in names[index:index + 6]) for index in range(0, len(names), 6)]
    return "\n        + ".join(lines)


def packed(text):
    """Vector data with runs of one, two or four characters repeated."""
    pieces = []
    literal = ""
    index = 0
    while index < len(text):
        best = (0, 1)
        for width in (1, 2, 4):
            unit = text[index:index + width]
            if len(unit) < width:
                continue
            count = 1
            while text[index + count * width:index + (count + 1) * width] == unit:
                count += 1
            if count * width >= 8 and count * width > best[0] * best[1]:
                best = (count, width)
        count, width = best
        if count:
            if literal:
                pieces.append(literal)
                literal = ""
            pieces.append(f"\\r{count} {text[index:index + width]}")
            index += count * width
        else:
            literal += text[index]
            index += 1
    if literal:
        pieces.append(literal)
    return " ".join(pieces)


def clock_events():
    events = ["'0ns' D;"]
    for pulse in range(CLK_PULSES):
        start = CLK_PHASE_PS + pulse * PERIOD_PS / CLK_PULSES
        events.append(f"'{round(start)}ps' U;")
        events.append(f"'{round(start + PERIOD_PS / CLK_PULSES / 2)}ps' D;")
    return " ".join(events)


def capture_pulses():
    step = PERIOD_PS / CLK_PULSES
    first = CLK_PHASE_PS + PULSE_PERIODS * step
    count = 1 if ONE_PULSE else 2
    return PULSE_PERIODS + 1, [round(first + pulse * step) for pulse in range(count)]


def expected(bits, inversion):
    return "".join("HL"[int(bit)] if inversion else "LH"[int(bit)] for bit in bits)


# ==============================================================
# Chain test data
# ==============================================================

# Each load is given per cell in shift order, the first bit shifted in
# first. A chain shorter than the longest takes filler bits ahead of its
# own, and its unload ends in X for the cycles that bring them out.
def loads(chain):
    length = chain["flops"]
    number = chain["number"]
    flush  = "".join("0011"[index % 4] for index in range(length))
    # Alternating bits with one phase break at a place of each chain's own
    turn   = (37 * number + 101) % length
    phased = "".join(str((index + (index >= turn)) % 2) for index in range(length))
    empty  = "0" * length
    return [flush, phased, empty]


# ==============================================================
# Writer
# ==============================================================

def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    with_cells = "--no-cells" not in sys.argv
    if len(arguments) != 3:
        fail("usage: stil_write.py CHAINS NETLIST OUT [--no-cells]")
    chains_path, netlist, out_path = arguments

    ports  = read_ports(netlist)
    chains = read_chains(chains_path)
    names  = [name for name, _ in ports]
    kinds  = dict(ports)
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in kinds:
                fail(f"chain {chain['number']} port {port} is not a port of {netlist}")

    inputs       = [name for name, kind in ports if kind == "In"]
    outputs      = [name for name, kind in ports if kind == "Out"]
    data_inputs  = [name for name in inputs if name not in CLOCKS]
    scan_inputs  = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    func_inputs  = [name for name in data_inputs if name not in TEST_PINS and name not in scan_inputs]
    func_outputs = [name for name in outputs if name not in TEST_PINS and name not in scan_outputs]
    core_inputs  = [name for name in func_inputs if name.split("[")[0] in CORE_PORTS]
    core_outputs = [name for name in func_outputs if name.split("[")[0] in CORE_PORTS]
    apb_outputs  = [name for name in func_outputs if name not in core_outputs]
    missing      = sorted(set(CORE_PORTS) - {name.split("[")[0] for name in core_inputs + core_outputs})
    if missing:
        fail(f"core ports {', '.join(missing)} are not ports of {netlist}")
    longest      = max(chain["flops"] for chain in chains)

    text = []
    put  = text.append

    put("STIL 1.0;")
    put("")
    put("// ==============================================================")
    put(f"// {out_path.rsplit('/', 1)[-1]}  Scan test access of Didgeridoo-RU")
    put("// ==============================================================")
    put(f"// Written by scripts/stil_write.py from {chains_path}")
    put(f"// and the ports of {netlist}.")
    put("")
    put("Header {")
    put('    Title "Didgeridoo-RU scan test access";')
    put('    Source "scripts/stil_write.py";')
    put(f'    Ann {{* chain order {chains_path} *}}')
    put("}")

    # ==========================================================
    # Signals and groups
    # ==========================================================
    put("")
    put("Signals {")
    for name, kind in ports:
        put(f'    "{name}" {kind};')
    put("}")

    put("")
    put("SignalGroups {")
    test_inputs  = [name for name in data_inputs if name in TEST_PINS]
    test_outputs = [name for name in outputs if name in TEST_PINS]
    for group, members in (("func_inputs", func_inputs), ("func_outputs", func_outputs),
                           ("core_inputs", core_inputs), ("core_outputs", core_outputs),
                           ("apb_outputs", apb_outputs),
                           ("scan_inputs", scan_inputs), ("scan_outputs", scan_outputs),
                           ("data_inputs", ["func_inputs"] + test_inputs + ["scan_inputs"]),
                           ("all_inputs", ["data_inputs"] + [name for name in inputs if name in CLOCKS]),
                           ("all_outputs", ["func_outputs"] + test_outputs + ["scan_outputs"])):
        put(f"    \"{group}\" = '{quoted(members)}';")
    put("}")

    # ==========================================================
    # Chains
    # ==========================================================
    put("")
    put("ScanStructures {")
    for chain in chains:
        put(f'    ScanChain "chain{chain["number"]}" {{')
        put(f'        ScanLength {chain["flops"]};')
        put(f'        ScanIn "{chain["scan_in"]}";')
        put(f'        ScanOut "{chain["scan_out"]}";')
        put(f'        ScanInversion {chain["inversion"]};')
        put('        ScanMasterClock "tck";')
        if with_cells:
            # A cell's state is the value at its SI pin, so "!" marks an
            # odd number of inversions since the previous flop's state.
            cells  = []
            before = 0
            for name, is_flop, inverts, parity in chain["cells"]:
                if not is_flop:
                    continue
                state = parity ^ inverts
                cells.append(("! " if state != before else "") + f'"{name}"')
                before = state
            put("        ScanCells")
            for index in range(0, len(cells), 4):
                put("            " + " ".join(cells[index:index + 4]))
            put("        ;")
        put("    }")
    put("}")

    # ==========================================================
    # Timing
    # ==========================================================
    put("")
    put("Timing {")
    for table, strobe in (("shift_timing", STROBE_PS), ("capture_timing", CAPTURE_STROBE)):
        put(f'    WaveformTable "{table}" {{')
        put(f"        Period '{PERIOD_PS // 1000}ns';")
        put("        Waveforms {")
        put("            \"data_inputs\" { 01 { '0ns' D/U; } }")
        put(f"            \"all_outputs\" {{ LHX {{ '{strobe // 1000}ns' L/H/X; }} }}")
        put(f"            \"tck\"  {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '{TCK_RISE_PS // 1000}ns' U; }} }}")
        put("            \"pclk\" { 0 { '0ns' D; } }")
        put(f"            \"clk\"  {{ 0 {{ '0ns' D; }} P {{ {clock_events()} }} }}")
        put("        }")
        put("    }")
    put("}")

    put("")
    put('PatternBurst "scan_burst" {')
    put('    PatList { "chain_test"; }')
    put("}")
    put("")
    put("PatternExec {")
    put('    PatternBurst "scan_burst";')
    put("}")

    # ==========================================================
    # Procedures
    # ==========================================================
    hashes_in  = packed("#" * len(scan_inputs))
    hashes_out = packed("#" * len(scan_outputs))
    put("")
    put("Procedures {")
    put('    "load_unload" {')
    put('        W "shift_timing";')
    put("        Ann {* shift mode: test_mode 1 and scan_en 1 put the core and APB flops on tck *}")
    put("        Ann {* scan_en rises a whole period before the first tck rise, with tck low *}")
    put('        V { "test_mode" = 1; "scan_en" = 1; "tck" = 0; "tap_trst_n" = 1; "tap_tms" = 0; "tap_tdi" = 0;')
    put(f'            "all_outputs" = {packed("X" * len(outputs))}; }}')
    put("        Shift {")
    put(f'            V {{ "scan_inputs" = {hashes_in}; "scan_outputs" = {hashes_out}; "tck" = P; }}')
    put("        }")
    put("    }")
    edge, pulses = capture_pulses()
    put('    "capture" {')
    put('        W "capture_timing";')
    put("        Ann {* launch on capture: with SCAN_CTRL[0] clear, as loaded by test_setup, the pulse controller *}")
    rises = " and ".join(f"{edge + index}th" for index in range(len(pulses)))
    put(f"        Ann {{* passes the core the {rises} clk rise after scan_en falls, at"
        f" {' and '.join(str(time) for time in pulses)} ps of that period *}}")
    put("        Ann {* tck stays low a whole period before and after each scan_en edge; APB flops hold *}")
    put("        Ann {* core ports: core_inputs, part of func_inputs, are applied with scan_en still high and held *}")
    put("        Ann {* through the capture and the next load_unload; core_outputs are not strobed, because the *}")
    put("        Ann {* completion stage of the chip is not clocked by this block's pulse controller *}")
    put(f'        V {{ "test_mode" = 1; "scan_en" = 1; "tck" = 0; "func_inputs" = {packed("#" * len(func_inputs))};')
    put(f'            "all_outputs" = {packed("X" * len(outputs))}; }}')
    put('        V { "scan_en" = 0; }')
    put("        V { }")
    put(f'        V {{ "apb_outputs" = {packed("#" * len(apb_outputs))}; }}')
    put(f'        V {{ "all_outputs" = {packed("X" * len(outputs))}; }}')
    put("    }")
    put("}")

    # ==========================================================
    # Setup and TAP sequences
    # ==========================================================
    # One TAP step is one tck period: TMS and TDI change at the falling
    # edge that opens it and TDO is strobed before its rising edge.
    def tap_steps(steps):
        for tms, tdi, tdo in steps:
            put(f'        V {{ "tap_tms" = {tms}; "tap_tdi" = {tdi}; "tap_tdo" = {tdo}; "tck" = P; }}')

    ir_bits = IR_SCAN_CTRL[::-1]
    ir_shift = [(int(index == 3), ir_bits[index], "HLLL"[index]) for index in range(4)]
    dr_value = format(ONE_PULSE, f"0{SCAN_CTRL_BITS}b")[::-1]

    put("")
    put("MacroDefs {")
    put('    "test_setup" {')
    put('        W "shift_timing";')
    put("        Ann {* resets: core, APB and TAP held low in function mode, the pulse controller cleared *}")
    put('        V { "test_mode" = 0; "scan_en" = 0; "rst_n" = 0; "presetn" = 0; "tap_trst_n" = 0;')
    put('            "tap_tms" = 1; "tap_tdi" = 0; "tck" = 0; "pclk" = 0; "clk" = P;')
    put(f'            "func_inputs" = {packed("0" * len(func_inputs))}; "scan_inputs" = {packed("0" * len(scan_inputs))};')
    put(f'            "all_outputs" = {packed("X" * len(outputs))}; }}')
    put("        V { }")
    put("        Ann {* test mode entered with scan_en high and pclk and tck low *}")
    put('        V { "scan_en" = 1; }')
    put('        V { "test_mode" = 1; }')
    put('        V { "rst_n" = 1; "presetn" = 1; "tap_trst_n" = 1; }')
    put("        Ann {* TAP: Test-Logic-Reset to Run-Test/Idle, then IR = SCAN_CTRL (0100) *}")
    tap_steps([(0, 0, "X"), (1, 0, "X"), (1, 0, "X"), (0, 0, "X"), (0, 0, "X")])
    put("        Ann {* Shift-IR, code LSB first; TDO returns the captured 0001 *}")
    tap_steps(ir_shift)
    tap_steps([(1, 0, "X"), (0, 0, "X")])
    put(f"        Ann {{* SCAN_CTRL = {format(ONE_PULSE, f'0{SCAN_CTRL_BITS}b')}: bit 0 clear for two capture pulses; TDO returns bit 0 clear *}}")
    tap_steps([(1, 0, "X"), (0, 0, "X"), (0, 0, "X")])
    tap_steps([(int(index == SCAN_CTRL_BITS - 1), dr_value[index], "L" if index == 0 else "X")
               for index in range(SCAN_CTRL_BITS)])
    tap_steps([(1, 0, "X"), (0, 0, "X")])
    put("        Ann {* TAP rests in Run-Test/Idle with tap_tms low for the whole session *}")
    put('        V { "tap_tdo" = X; "tck" = 0; }')
    put("    }")

    put('    "pulse_count" {')
    put('        W "shift_timing";')
    put("        Ann {* read in capture mode, scan_en low, because shift clears the count *}")
    put("        Ann {* SCAN_CTRL DR: bit 0 written back clear, bits 2:1 the pulses of the last capture *}")
    put('        V { "scan_en" = 0; "tck" = 0; }')
    tap_steps([(1, 0, "X"), (0, 0, "X"), (0, 0, "X")])
    count = 1 if ONE_PULSE else 2
    captured = format((count << 1) | ONE_PULSE, f"0{SCAN_CTRL_BITS}b")[::-1]
    tap_steps([(int(index == SCAN_CTRL_BITS - 1), dr_value[index], "LH"[int(captured[index])])
               for index in range(SCAN_CTRL_BITS)])
    tap_steps([(1, 0, "X"), (0, 0, "X")])
    put('        V { "tap_tdo" = X; "tck" = 0; }')
    put("    }")
    put("}")

    # ==========================================================
    # Chain test
    # ==========================================================
    data = {chain["number"]: loads(chain) for chain in chains}
    put("")
    put('Pattern "chain_test" {')
    put('    W "shift_timing";')
    put(f'    C {{ "data_inputs" = {packed("0" * len(data_inputs))}; "clk" = P; "pclk" = 0; "tck" = 0;')
    put(f'        "all_outputs" = {packed("X" * len(outputs))}; }}')
    put('    Macro "test_setup";')
    notes = ["0011 repeated", "alternating with one phase break", "zeros"]
    for load in range(3):
        put(f"    Ann {{* load {load + 1}: {notes[load]} *}}")
        put('    Call "load_unload" {')
        for chain in chains:
            pad = longest - chain["flops"]
            unload = "X" * longest
            if load > 0:
                unload = expected(data[chain["number"]][load - 1], chain["inversion"]) + "X" * pad
            put(f'        "{chain["scan_out"]}" = {packed(unload)};')
            put(f'        "{chain["scan_in"]}" = {packed("0" * pad + data[chain["number"]][load])};')
        put("    }")
    put("    Ann {* one launch-on-capture cycle, then its pulse count read over the TAP *}")
    put(f'    Call "capture" {{ "func_inputs" = {packed("0" * len(func_inputs))};'
        f' "apb_outputs" = {packed("X" * len(apb_outputs))}; }}')
    put('    Macro "pulse_count";')
    put("}")

    with open(out_path, "w") as output:
        output.write("\n".join(text) + "\n")
    print(f"INFO STIL of {len(chains)} chains, {sum(c['flops'] for c in chains)} flops and "
          f"{len(names)} signals written to {out_path}")


try:
    main()
except OSError as error:
    fail(str(error))
