#!/usr/bin/env python3
# ==============================================================
# sdf_runs.py  Annotation and records of the SDF runs
# ==============================================================
# python3 scripts/sdf_runs.py log SIMULATION_LOG BENCH_LOG
# python3 scripts/sdf_runs.py record RECORD SNAPPED_RECORD
# python3 scripts/sdf_runs.py results OUTPUT SDF_FOLDER CORNER:RUN_FOLDER...

import hashlib
import math
import os
import re
import sys

FAILED = []


def result(item, ok, message):
    print("%-4s %-8s %s" % ("PASS" if ok else "FAIL", item, message))
    if not ok:
        FAILED.append(item)


def give_up(item, message):
    result(item, False, message)
    sys.exit(1)


def read_lines(item, name):
    try:
        with open(name) as handle:
            return handle.read().splitlines()
    except OSError as error:
        give_up(item, "cannot read %s: %s" % (name, error.strerror))


def finish():
    if FAILED:
        print("%d item(s) failed" % len(FAILED))
        sys.exit(1)
    print("All items passed")
    sys.exit(0)


# ==============================================================
# Simulator log
# ==============================================================

# Lines of Icarus itself are judged here, the rest go to the bench's own
# parser, which fails on any line that it does not know.
SIMULATOR = re.compile(r"^(.*: \$finish called at |sorry: |\s+: using the LSB delay|(SDF )?(ERROR|Error|WARNING|Warning)\b)")


def log(simulation_log, bench_log):
    lines = read_lines("simulator", simulation_log)
    simulator = [line for line in lines if SIMULATOR.match(line)]
    with open(bench_log, "w") as output:
        for line in lines:
            if not SIMULATOR.match(line):
                output.write(line + "\n")
    finished = [line for line in simulator if "$finish called at" in line]
    bus = sum(1 for line in simulator if line.startswith("sorry: multi-bit module path"))
    others = [line for line in simulator if "$finish called at" not in line and not line.startswith(("sorry: multi-bit", " "))]
    exits = [line for line in lines if re.match(r"^(BIST|LOC)_EXIT \d+$", line)]
    if bus:
        print("INFO Icarus used one delay for every bit of %d macro output buses" % bus)
    for line in others[:5]:
        print("INFO " + line)
    problems = []
    if not finished:
        problems.append("no end of simulation")
    if others:
        problems.append("%d error or warning lines of the simulator" % len(others))
    if len(exits) != 1 or not exits[0].endswith(" 0"):
        problems.append("exit status %s" % (exits[-1].split()[-1] if exits else "missing"))
    result("simulator", not problems, "; ".join(problems) if problems else
           "ended at %s with no error or warning, exit status 0" % finished[0].split("$finish called at ")[1])
    finish()


# ==============================================================
# Launch-on-capture record
# ==============================================================

# The record's edges come late by the clock insertion of each net. An
# edge is moved back to the clk rise that launched it, so that the record
# can be compared with a zero-delay one. An insertion within 20 ps of a
# period would leave that rise in doubt, and fails. The edges of the APB
# tree come from tck and land on some clk rise too, which is harmless
# since only their number is compared.
def record(record_name, output_name):
    lines = read_lines("record", record_name)
    start = next((index for index, line in enumerate(lines) if line.startswith("# loc record:")), None)
    if start is None or any(not line.startswith("#") for line in lines[:start]):
        give_up("record", "%s is not a launch-on-capture record" % record_name)
    lines = lines[start:]
    match = re.search(r"clk ([\d.]+)$", lines[0])
    if not match:
        give_up("record", "no clk period in %s" % record_name)
    period = float(match.group(1))
    first_rise = period / 2
    insertions = []
    doubtful = []
    output = []
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "edge":
            time = float(fields[2])
            cycles = math.floor((time - first_rise) / period + 1e-9)
            launch = first_rise + cycles * period
            insertion = time - launch
            insertions.append((insertion, fields[1]))
            if insertion > period - 0.020:
                doubtful.append("%s at %.3f ns" % (fields[1], time))
            line = "edge %s %.3f" % (fields[1], launch)
        output.append(line)
    with open(output_name, "w") as handle:
        handle.write("\n".join(output) + "\n")
    if not insertions:
        give_up("record", "no clock edges in %s" % record_name)
    low, high = min(insertions), max(insertions)
    print("INFO %d edges moved to their clk rise; insertion %.3f ns (%s) to %.3f ns (%s)"
          % (len(insertions), low[0], low[1], high[0], high[1]))
    result("record", not doubtful, "%d edges within 20 ps of a period after their rise, first %s"
           % (len(doubtful), doubtful[0]) if doubtful else
           "every edge within %.3f ns of its clk rise, period %.3f ns" % (high[0], period))
    finish()


# ==============================================================
# Results file
# ==============================================================

def sha256(name):
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def results(output_name, sdf_folder, corners):
    sections = []
    for entry in corners:
        corner, folder = entry.split(":", 1)
        lines = read_lines("results", os.path.join(folder, "bist_results.txt"))
        run_time = read_lines("results", os.path.join(folder, "time.txt"))
        sections.append((corner, lines, run_time[-1] if run_time else "unknown"))
    with open(output_name, "w") as output:
        output.write("Annotated BIST results of the final database, at SS and FF\n")
        output.write("Written by scripts/sdf_runs.py (make sdf-bist) from the results of scripts/bist_faults.tcl\n\n")
        for corner, lines, run_time in sections:
            sdf = os.path.join(sdf_folder, "mbist_%s.sdf" % corner)
            output.write("%-10s %s\n" % ("SDF " + corner, "%s, sha256 %s" % (sdf, sha256(sdf) if os.path.isfile(sdf) else "missing")))
        output.write("%-10s %s\n" % ("Simulator", "Icarus Verilog (iverilog -gspecify). The corner sections say"))
        output.write("%-10s %s\n" % ("", "unknown, since their parser recognizes only Verilator's report."))
        output.write("%-10s %s\n" % ("Models", "the kit's Verilog cell models and the macro models, with a clock to"))
        output.write("%-10s %s\n" % ("", "output path added, in place of the cell functions that the sections name."))
        output.write("%-10s %s\n" % ("Delays", "every cell's pin-to-pin and every wire's delay from the SDF of the"))
        output.write("%-10s %s\n" % ("", "mbist mode, compiled into the netlist: the latest values at SS, the"))
        output.write("%-10s %s\n" % ("", "earliest at FF, without the SDC's derates. Core clock at 1.176 ns."))
        output.write("%-10s %s\n" % ("Checks", "none. Icarus applies no setup, hold, width or recovery check, so"))
        output.write("%-10s %s\n" % ("", "a late or early signal shows only as a wrong value that BIST flags."))
        output.write("\n%-6s %-22s %s\n" % ("corner", "run time, peak memory", "verdict"))
        for corner, lines, run_time in sections:
            output.write("%-6s %-22s %s\n" % (corner, run_time, lines[-1] if lines else "empty"))
        for corner, lines, run_time in sections:
            output.write("\n%s\n%s\n%s\n\n" % ("=" * 62, "Corner %s" % corner, "=" * 62))
            output.write("\n".join(lines) + "\n")
    print("INFO annotated results written to %s" % output_name)
    for corner, lines, run_time in sections:
        print("INFO %s: %s, %s" % (corner, lines[-1] if lines else "empty", run_time))


# ==============================================================
# Command line
# ==============================================================

if len(sys.argv) == 4 and sys.argv[1] == "log":
    log(*sys.argv[2:])
elif len(sys.argv) == 4 and sys.argv[1] == "record":
    record(*sys.argv[2:])
elif len(sys.argv) >= 5 and sys.argv[1] == "results":
    results(sys.argv[2], sys.argv[3], sys.argv[4:])
else:
    give_up("usage", "see the first lines of scripts/sdf_runs.py")
