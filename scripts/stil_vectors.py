#!/usr/bin/env python3
# ==============================================================
# stil_vectors.py  STIL patterns to testbench events, and verdict
# ==============================================================
#   python3 scripts/stil_vectors.py vectors STIL FOLDER
#   python3 scripts/stil_vectors.py judge FOLDER

import json
import os
import re
import sys


class StilError(Exception):
    pass


def give_up(message):
    print(f"FAIL stil     {message}")
    print("1 item(s) failed")
    sys.exit(1)


# ==============================================================
# Tokens and blocks
# ==============================================================

PUNCTUATION = "{};=!"


def tokens(text):
    found = []
    index = 0
    line = 1
    while index < len(text):
        char = text[index]
        if char == "\n":
            line += 1
        if char.isspace():
            index += 1
        elif text.startswith("//", index):
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
        elif text.startswith("/*", index):
            end = text.find("*/", index)
            if end < 0:
                raise StilError(f"line {line}: unclosed comment")
            line += text.count("\n", index, end)
            index = end + 2
        elif text.startswith("{*", index):
            end = text.find("*}", index)
            if end < 0:
                raise StilError(f"line {line}: unclosed annotation")
            line += text.count("\n", index, end)
            found.append(("ann", text[index + 2:end], line))
            index = end + 2
        elif char in "\"'":
            end = text.find(char, index + 1)
            if end < 0:
                raise StilError(f"line {line}: unclosed quote")
            line += text.count("\n", index, end)
            found.append(("string" if char == '"' else "expr", text[index + 1:end], line))
            index = end + 1
        elif char in PUNCTUATION:
            found.append(("punct", char, line))
            index += 1
        else:
            end = index
            while end < len(text) and not text[end].isspace() and text[end] not in PUNCTUATION + "\"'":
                end += 1
            found.append(("word", text[index:end], line))
            index = end
    return found


class Statement:
    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def head(self):
        return self.words[0][1] if self.words else ""


# Statements end at ';' or at a closing '}' of their own block
def blocks(items, index=0, nested=False):
    statements = []
    while index < len(items):
        kind, value, line = items[index]
        if kind == "punct" and value == "}":
            if not nested:
                raise StilError(f"line {line}: unexpected }}")
            return statements, index + 1
        if kind == "word" and value == "Ann" and index + 1 < len(items) and items[index + 1][0] == "ann":
            index += 2
            continue
        words = []
        while True:
            if index >= len(items):
                raise StilError(f"line {line}: statement without end")
            kind, value, _ = items[index]
            if kind == "punct" and value == ";":
                statements.append(Statement(words, None, line))
                index += 1
                break
            if kind == "punct" and value == "{":
                body, index = blocks(items, index + 1, True)
                statements.append(Statement(words, body, line))
                break
            if kind == "punct" and value == "}":
                raise StilError(f"line {line}: statement without ';'")
            words.append((kind, value))
            index += 1
    if nested:
        raise StilError("unclosed block at the end of the file")
    return statements, index


def name_of(word, line):
    kind, value = word
    if kind not in ("string", "word"):
        raise StilError(f"line {line}: name expected, found {value}")
    return value


# ==============================================================
# Time and data
# ==============================================================

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0}


def picoseconds(expression, line):
    found = re.fullmatch(r"\s*([0-9.]+)\s*(s|ms|us|ns|ps)\s*", expression)
    if not found:
        raise StilError(f"line {line}: unsupported time expression '{expression}'")
    value = float(found.group(1)) * UNITS[found.group(2)]
    if abs(value - round(value)) > 1e-6:
        raise StilError(f"line {line}: time '{expression}' is not a whole number of ps")
    return int(round(value))


# Data with \rN repeats of the next item; spaces separate items
def expand(words, line):
    items = [value for kind, value in words]
    text = []
    index = 0
    while index < len(items):
        item = items[index]
        repeat = re.fullmatch(r"\\r(\d+)", item)
        if repeat:
            if index + 1 >= len(items):
                raise StilError(f"line {line}: \\r without data")
            text.append(items[index + 1] * int(repeat.group(1)))
            index += 2
        elif item.startswith("\\"):
            raise StilError(f"line {line}: unsupported escape {item}")
        else:
            text.append(item)
            index += 1
    return "".join(text)


def assignment(statement):
    words = statement.words
    if len(words) < 3 or words[1] != ("punct", "="):
        raise StilError(f"line {statement.line}: assignment expected")
    return name_of(words[0], statement.line), expand(words[2:], statement.line)


# ==============================================================
# Description
# ==============================================================

class Description:
    def __init__(self, statements):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = []
        if not statements or statements[0].head() != "STIL":
            raise StilError("the file does not begin with a STIL statement")
        for statement in statements[1:]:
            getattr(self, "read_" + statement.head(), self.unknown)(statement)
        if not self.executed:
            raise StilError("no PatternExec")

    def unknown(self, statement):
        if statement.head() not in ("Header", "UserKeywords"):
            raise StilError(f"line {statement.line}: unsupported block {statement.head()}")

    def members(self, name, line):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise StilError(f"line {line}: unknown signal or group {name}")

    def read_Signals(self, statement):
        for item in statement.block:
            name = name_of(item.words[0], item.line)
            kind = item.words[1][1] if len(item.words) > 1 else ""
            if kind not in ("In", "Out"):
                raise StilError(f"line {item.line}: signal {name} of unsupported type {kind}")
            self.signals[name] = kind
            self.order.append(name)

    def read_SignalGroups(self, statement):
        for item in statement.block:
            if len(item.words) != 3 or item.words[2][0] != "expr":
                raise StilError(f"line {item.line}: unsupported signal group")
            name = name_of(item.words[0], item.line)
            names = []
            for part in item.words[2][1].split("+"):
                part = part.strip().strip('"')
                names.extend(self.members(part, item.line))
            self.groups[name] = names

    def read_ScanStructures(self, statement):
        for chain in statement.block:
            if chain.head() != "ScanChain":
                raise StilError(f"line {chain.line}: unsupported {chain.head()}")
            fields = {"name": name_of(chain.words[1], chain.line), "cells": None}
            for item in chain.block:
                key = item.head()
                values = [value for kind, value in item.words[1:]]
                if key == "ScanLength":
                    fields["length"] = int(values[0])
                elif key == "ScanInversion":
                    fields["inversion"] = int(values[0])
                elif key in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    if values[0] not in self.signals:
                        raise StilError(f"line {item.line}: {key} {values[0]} is not a signal")
                    fields[key] = values[0]
                elif key == "ScanCells":
                    fields["cells"] = sum(1 for kind, value in item.words[1:] if kind in ("string", "word"))
                else:
                    raise StilError(f"line {item.line}: unsupported {key}")
            for key in ("length", "ScanIn", "ScanOut", "inversion", "ScanMasterClock"):
                if key not in fields:
                    raise StilError(f"line {chain.line}: chain {fields['name']} has no {key}")
            if self.signals[fields["ScanIn"]] != "In" or self.signals[fields["ScanOut"]] != "Out":
                raise StilError(f"line {chain.line}: chain {fields['name']} scan ports have the wrong direction")
            if fields["cells"] is not None and fields["cells"] != fields["length"]:
                raise StilError(f"line {chain.line}: chain {fields['name']} lists {fields['cells']} cells "
                                f"for ScanLength {fields['length']}")
            self.chains.append(fields)

    def read_Timing(self, statement):
        for table in statement.block:
            if table.head() != "WaveformTable":
                raise StilError(f"line {table.line}: unsupported {table.head()}")
            name = name_of(table.words[1], table.line)
            period = None
            waves = {}
            for item in table.block:
                if item.head() == "Period":
                    period = picoseconds(item.words[1][1], item.line)
                elif item.head() == "Waveforms":
                    for entry in item.block:
                        signals = self.members(name_of(entry.words[0], entry.line), entry.line)
                        for shape in entry.block:
                            chars = shape.words[0][1]
                            events = {char: [] for char in chars}
                            for event in shape.block:
                                time = picoseconds(event.words[0][1], event.line)
                                kinds = event.words[1][1].split("/")
                                if len(kinds) not in (1, len(chars)):
                                    raise StilError(f"line {event.line}: {len(kinds)} events for {chars}")
                                for index, char in enumerate(chars):
                                    events[char].append((time, kinds[index if len(kinds) > 1 else 0]))
                            for signal in signals:
                                for char, list_of in events.items():
                                    if char in waves.setdefault(signal, {}):
                                        raise StilError(f"line {shape.line}: {signal} has two waveforms for {char}")
                                    waves[signal][char] = list_of
                else:
                    raise StilError(f"line {item.line}: unsupported {item.head()}")
            if period is None:
                raise StilError(f"line {table.line}: table {name} has no Period")
            self.tables[name] = (period, waves)

    def read_PatternBurst(self, statement):
        name = name_of(statement.words[1], statement.line)
        listed = []
        for item in statement.block:
            if item.head() != "PatList":
                raise StilError(f"line {item.line}: unsupported {item.head()}")
            listed.extend(name_of(entry.words[0], entry.line) for entry in item.block)
        self.bursts[name] = listed

    def read_PatternExec(self, statement):
        for item in statement.block:
            if item.head() == "PatternBurst":
                self.executed.append(name_of(item.words[1], item.line))
            elif item.head() not in ("Timing", "Category"):
                raise StilError(f"line {item.line}: unsupported {item.head()}")

    def read_Procedures(self, statement):
        for item in statement.block:
            self.procedures[name_of(item.words[0], item.line)] = item.block

    def read_MacroDefs(self, statement):
        for item in statement.block:
            self.macros[name_of(item.words[0], item.line)] = item.block

    def read_Pattern(self, statement):
        self.patterns[name_of(statement.words[1], statement.line)] = statement.block


# ==============================================================
# Execution into cycles
# ==============================================================

class Player:
    def __init__(self, description):
        self.description = description
        self.state = {name: "" for name in description.order}
        self.table = None
        self.cycles = []

    def run(self):
        for burst in self.description.executed:
            if burst not in self.description.bursts:
                raise StilError(f"unknown PatternBurst {burst}")
            for pattern in self.description.bursts[burst]:
                if pattern not in self.description.patterns:
                    raise StilError(f"unknown Pattern {pattern}")
                self.body(self.description.patterns[pattern], None, pattern)
        if not self.cycles:
            raise StilError("the patterns hold no vectors")

    def assign(self, statement, parameters, context):
        name, data = assignment(statement)
        signals = self.description.members(name, statement.line)
        if len(data) != len(signals):
            raise StilError(f"line {statement.line}: {len(data)} characters for the {len(signals)} signals of {name}")
        for signal, char in zip(signals, data):
            if char == "#":
                char = self.take(signal, name, parameters, statement.line)
            self.state[signal] = char

    def take(self, signal, group, parameters, line):
        if parameters is None:
            raise StilError(f"line {line}: # outside a procedure or macro")
        for key in (signal, group):
            if key in parameters:
                data, used = parameters[key]
                if used >= len(data):
                    raise StilError(f"line {line}: the data of {key} runs out")
                parameters[key][1] = used + 1
                return data[used]
        raise StilError(f"line {line}: no data for # of {signal}")

    def emit(self, context, line):
        if self.table is None:
            raise StilError(f"line {line}: vector before any W statement")
        period, waves = self.description.tables[self.table]
        for signal, char in self.state.items():
            if char and char not in waves.get(signal, {}):
                raise StilError(f"line {line}: {signal} has no waveform {char} in {self.table}")
            if not char and self.description.signals[signal] == "In":
                raise StilError(f"line {line}: {signal} has no value in the first vector")
        self.cycles.append((self.table, dict(self.state), context))

    def shift_length(self, statements, parameters, line):
        keys = set()
        for statement in statements:
            if statement.head() != "V":
                raise StilError(f"line {statement.line}: only V is supported in Shift")
            for item in statement.block:
                name, data = assignment(item)
                for signal, char in zip(self.description.members(name, item.line), data):
                    if char == "#":
                        keys.add(signal if signal in parameters else name)
        remaining = {key: len(parameters[key][0]) - parameters[key][1] for key in keys if key in parameters}
        if not remaining:
            raise StilError(f"line {line}: Shift without scan data")
        lengths = sorted(set(remaining.values()))
        if len(lengths) != 1:
            longest = max(remaining.values())
            short = sorted(key for key, value in remaining.items() if value != longest)
            raise StilError(f"line {line}: scan data of unequal lengths ({', '.join(short[:4])} "
                            f"shorter than {longest})")
        return lengths[0]

    def body(self, statements, parameters, context):
        for statement in statements:
            head = statement.head()
            if head == "W":
                table = name_of(statement.words[1], statement.line)
                if table not in self.description.tables:
                    raise StilError(f"line {statement.line}: unknown WaveformTable {table}")
                self.table = table
            elif head in ("V", "C"):
                for item in statement.block:
                    self.assign(item, parameters, context)
                if head == "V":
                    self.emit(context, statement.line)
            elif head == "Loop":
                for _ in range(int(statement.words[1][1])):
                    self.body(statement.block, parameters, context)
            elif head == "Shift":
                if parameters is None:
                    raise StilError(f"line {statement.line}: Shift outside a procedure or macro")
                for _ in range(self.shift_length(statement.block, parameters, statement.line)):
                    self.body(statement.block, parameters, context)
            elif head in ("Call", "Macro"):
                self.call(statement, head)
            else:
                raise StilError(f"line {statement.line}: unsupported statement {head}")

    def call(self, statement, head):
        name = name_of(statement.words[1], statement.line)
        source = self.description.procedures if head == "Call" else self.description.macros
        if name not in source:
            raise StilError(f"line {statement.line}: unknown {'procedure' if head == 'Call' else 'macro'} {name}")
        parameters = {}
        for item in statement.block or []:
            key, data = assignment(item)
            self.description.members(key, item.line)
            parameters[key] = [data, 0]
        saved = self.table
        self.body(source[name], parameters, name)
        if head == "Call":
            self.table = saved
        for key, (data, used) in parameters.items():
            if used != len(data):
                raise StilError(f"line {statement.line}: {len(data) - used} characters of {key} left unused by {name}")


# ==============================================================
# Events for the testbench
# ==============================================================

def port_and_bit(signal):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", signal)
    return (found.group(1), int(found.group(2))) if found else (signal, -1)


def write_vectors(description, player, folder):
    signals = description.signals
    observed = sorted({signal for _, state, _ in player.cycles for signal, char in state.items()
                       if signals[signal] == "Out" and char and char in "LH"})
    observed += [chain["ScanOut"] for chain in description.chains if chain["ScanOut"] not in observed]
    driven = {}
    lines = []
    strobes = 0
    start = 0
    for cycle, (table, state, _) in enumerate(player.cycles):
        period, waves = description.tables[table]
        events = []
        for signal, char in state.items():
            if not char:
                continue
            for time, kind in waves[signal][char]:
                if time >= period:
                    raise StilError(f"event at {time} ps outside the {period} ps period of {table}")
                if signals[signal] == "In":
                    if kind not in "DU" or len(kind) != 1:
                        raise StilError(f"unsupported input event {kind} of {signal} in {table}")
                    events.append((time, 0, signal, "1" if kind == "U" else "0"))
                elif signal in observed and kind in ("L", "H", "X"):
                    events.append((time, 1, signal, kind))
                elif kind not in ("L", "H", "X", "Z", "T"):
                    raise StilError(f"unsupported output event {kind} of {signal} in {table}")
        for time, order, signal, value in sorted(events, key=lambda event: (event[0], event[1])):
            port, bit = port_and_bit(signal)
            if order == 0:
                if driven.get(signal) == value:
                    continue
                driven[signal] = value
                lines.append(f"{start + time} D {port} {bit} {value}")
            else:
                lines.append(f"{start + time} S {port} {bit} {value} {cycle}")
                strobes += 1
        start += period
    lines.append(f"{start} E")
    with open(os.path.join(folder, "vectors.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return observed, strobes, start


def write_plan(description, player, folder, observed, strobes, end):
    contexts = []
    for cycle, (_, _, context) in enumerate(player.cycles):
        if contexts and contexts[-1][2] == context and contexts[-1][1] == cycle - 1:
            contexts[-1][1] = cycle
        else:
            contexts.append([cycle, cycle, context])
    chains = []
    for chain in description.chains:
        clock = chain["ScanMasterClock"]
        pulses = [[cycle, state[chain["ScanIn"]]] for cycle, (table, state, _) in enumerate(player.cycles)
                  if any(kind == "U" for _, kind in description.tables[table][1][clock].get(state[clock], []))]
        chains.append({"name": chain["name"], "length": chain["length"], "inversion": chain["inversion"],
                       "scan_in": chain["ScanIn"], "scan_out": chain["ScanOut"], "clock": clock,
                       "pulses": pulses})
    plan = {"cycles": len(player.cycles), "end_ps": end, "strobes": strobes, "observed": observed,
            "contexts": contexts, "chains": chains}
    with open(os.path.join(folder, "plan.json"), "w") as output:
        json.dump(plan, output)


def vectors(stil, folder):
    try:
        with open(stil) as source:
            text = source.read()
        statements, _ = blocks(tokens(text))
        description = Description(statements)
        player = Player(description)
        player.run()
        os.makedirs(folder, exist_ok=True)
        observed, strobes, end = write_vectors(description, player, folder)
        write_plan(description, player, folder, observed, strobes, end)
    except (OSError, StilError, ValueError, IndexError) as error:
        give_up(f"{stil}: {error}")
    lengths = [chain["length"] for chain in description.chains]
    print(f"INFO {stil}: {len(description.signals)} signals, {len(description.chains)} chains of "
          f"{min(lengths)} to {max(lengths)} cells, {len(player.cycles)} cycles, {strobes} strobes")


# ==============================================================
# Verdict
# ==============================================================

def judge(folder):
    failed = []

    def result(item, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {item:<8} {message}")
        if not ok:
            failed.append(item)

    try:
        with open(os.path.join(folder, "plan.json")) as source:
            plan = json.load(source)
        with open(os.path.join(folder, "trace.txt")) as source:
            trace = source.read().split("\n")
    except (OSError, ValueError) as error:
        give_up(f"cannot read the plan or trace in {folder}: {error}")

    seen = {}
    for number, line in enumerate(trace, 1):
        if not line:
            continue
        found = re.fullmatch(r"(\d+) (\w+) (-?\d+) ([LHX]) ([01xz])", line)
        if not found:
            give_up(f"unparsed line {number} of {folder}/trace.txt: {line}")
        cycle, port, bit, expect, value = found.groups()
        signal = port if bit == "-1" else f"{port}[{bit}]"
        seen[(int(cycle), signal)] = (expect, value)
    if len(seen) != plan["strobes"]:
        give_up(f"{len(seen)} strobes in the trace, {plan['strobes']} in the vectors; the run did not finish")

    context_of = {}
    for first, last, context in plan["contexts"]:
        for cycle in range(first, last + 1):
            context_of[cycle] = context

    # Each chain at its scan output
    scan_outputs = {chain["scan_out"] for chain in plan["chains"]}
    total = 0
    for chain in plan["chains"]:
        checks = [(cycle, expect, value) for (cycle, signal), (expect, value) in seen.items()
                  if signal == chain["scan_out"] and expect in "LH"]
        wrong = sorted(cycle for cycle, expect, value in checks if value != "01"["LH".index(expect)])
        polarity = "inverting" if chain["inversion"] else "true"
        total += chain["length"]
        if not checks or len(checks) < chain["length"]:
            result(chain["name"], False, f"{len(checks)} bits compared at {chain['scan_out']}, "
                   f"fewer than its {chain['length']} cells")
        elif not wrong:
            result(chain["name"], True, f"{chain['length']} cells, {polarity}, "
                   f"{len(checks)} bits as expected at {chain['scan_out']}")
        else:
            result(chain["name"], False, f"{chain['length']} cells, {polarity} described; {len(wrong)} of "
                   f"{len(checks)} bits wrong at {chain['scan_out']}, first in cycle {wrong[0]} "
                   f"({context_of.get(wrong[0], '?')}); {seen_length(chain, seen)}")

    # Other strobes, by the procedure or macro that holds them
    groups = {}
    for (cycle, signal), (expect, value) in seen.items():
        if signal in scan_outputs or expect not in "LH":
            continue
        item = groups.setdefault(context_of.get(cycle, "?"), [0, [], set()])
        item[0] += 1
        item[2].add(signal)
        if value != "01"["LH".index(expect)]:
            item[1].append(f"{signal} in cycle {cycle}")
    for context, (count, wrong, signals) in sorted(groups.items()):
        names = ", ".join(sorted(signals))
        if wrong:
            result(context, False, f"{len(wrong)} of {count} strobes of {names} wrong, first {wrong[0]}")
        else:
            result(context, True, f"{count} strobes of {names} as expected")

    result("chains", bool(plan["chains"]), f"{len(plan['chains'])} chains, {total} cells, "
           f"{plan['cycles']} cycles in {plan['end_ps'] / 1e6:.1f} us")
    if failed:
        print(f"{len(failed)} item(s) failed")
        sys.exit(1)
    print("All items passed")


# Length and polarity that the scan output actually shows over the checked cycles
def seen_length(chain, seen):
    pulses = chain["pulses"]
    applied = 0
    observed = 0
    checked = 0
    for index, (cycle, char) in enumerate(pulses):
        expect, value = seen.get((cycle, chain["scan_out"]), ("X", "0"))
        applied |= (char == "1") << index
        observed |= (value == "1") << index
        checked |= (expect in "LH") << index
    if not checked:
        return "no checked cycle"
    everything = (1 << len(pulses)) - 1
    for length in range(1, 2 * chain["length"] + 2):
        usable = checked & (everything ^ ((1 << length) - 1))
        for inversion in (0, 1):
            delayed = (applied << length) ^ (everything if inversion else 0)
            if usable and not ((observed ^ delayed) & usable):
                return f"scan output matches {length} cells, {'inverting' if inversion else 'true'}"
    return f"scan output matches no length up to {2 * chain['length'] + 1} cells"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "vectors":
        vectors(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
    else:
        give_up("usage: stil_vectors.py vectors STIL FOLDER | judge FOLDER")


main()
