#!/usr/bin/env python3
"""Setup detour of a metal-only change through a spare cell at full reach, and the path groups it would break."""

import argparse
import re
import statistics
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SPARE_GATES = ["mux2_2", "nand2_2", "nand3_2", "nor2_2", "inv_2", "a21oi_2", "o21ai_2", "xor2_2", "buf_4"]
DELAY_TABLES = {"rise": ("cell_rise", "rise_transition"), "fall": ("cell_fall", "fall_transition")}
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
CAPACITANCE_UNITS = {"pf": 1000.0, "ff": 1.0}


class ReachError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReachError(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        result.append(token[1:-1] if token.startswith('"') else token)
    return result


def parse_group(tokens, index, path):
    """Parse the group whose name token is at index; return it and the index after its brace."""
    kind = tokens[index]
    if tokens[index + 1] != "(":
        raise ReachError(f"{path}: group {kind} has no arguments")
    arguments, index = parse_arguments(tokens, index + 2, path)
    if tokens[index] != "{":
        raise ReachError(f"{path}: group {kind} ({', '.join(arguments)}) has no body")
    group = Group(kind, arguments)
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            group.attributes[name] = tokens[index + 2]
            index += 3
            if tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            arguments, after = parse_arguments(tokens, index + 2, path)
            if tokens[after] == "{":
                child, index = parse_group(tokens, index, path)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(arguments)
                index = after + 1 if tokens[after] == ";" else after
        else:
            raise ReachError(f"{path}: unexpected {name!r} {tokens[index + 1]!r} in {kind} ({group.name})")
    return group, index + 1


def parse_arguments(tokens, index, path):
    arguments = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(tokens[index])
        index += 1
        if index >= len(tokens):
            raise ReachError(f"{path}: unclosed argument list")
    return arguments, index + 1


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.name)
        variables = {}
        indices = {}
        for position in ("1", "2"):
            variable = template.attributes.get(f"variable_{position}") if template else None
            index = group.complex.get(f"index_{position}") or (template.complex.get(f"index_{position}") if template else None)
            if variable is None or index is None:
                raise ReachError(f"{path}: table {group.kind} ({group.name}) lacks variable or index {position}")
            variables[variable] = position
            indices[position] = numbers(",".join(index[0]))
        slew = variables.get("input_net_transition")
        load = variables.get("total_output_net_capacitance")
        if slew is None or load is None:
            raise ReachError(f"{path}: template {group.name} is not indexed by input slew and output load")
        values = [numbers(row) for row in group.complex["values"][0]]
        self.transposed = slew == "2"
        self.slews = indices[slew]
        self.loads = indices[load]
        rows, columns = (self.loads, self.slews) if self.transposed else (self.slews, self.loads)
        if len(values) != len(rows) or any(len(row) != len(columns) for row in values):
            raise ReachError(f"{path}: table {group.kind} ({group.name}) does not match its indices")
        self.values = values

    def at(self, slew, load):
        if self.transposed:
            return bilinear(self.loads, self.slews, self.values, load, slew)
        return bilinear(self.slews, self.loads, self.values, slew, load)


def segment(axis, value):
    """Lower index and fraction of value on axis; outside the axis the end segment is extended."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def bilinear(rows, columns, values, row_value, column_value):
    row, row_fraction = segment(rows, row_value)
    column, column_fraction = segment(columns, column_value)
    next_row = min(row + 1, len(rows) - 1)
    next_column = min(column + 1, len(columns) - 1)
    low = values[row][column] + (values[row][next_column] - values[row][column]) * column_fraction
    high = values[next_row][column] + (values[next_row][next_column] - values[next_row][column]) * column_fraction
    return low + (high - low) * row_fraction


class Arc:
    def __init__(self, related, output, tables):
        self.related = related
        self.output = output
        self.tables = tables


class Cell:
    def __init__(self, group, templates, time_scale, capacitance_scale, path):
        self.name = group.name
        self.time_scale = time_scale
        self.capacitance_scale = capacitance_scale
        self.inputs = {}
        self.arcs = []
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                          if key in pin.attributes]
                if not values:
                    raise ReachError(f"{path}: {self.name} pin {pin.name} has no capacitance")
                self.inputs[pin.name] = max(values) * capacitance_scale
            elif direction == "output":
                for timing in pin.children("timing"):
                    if timing.attributes.get("timing_type", "combinational") != "combinational":
                        continue
                    tables = {}
                    for edge, kinds in DELAY_TABLES.items():
                        found = [timing.children(kind) for kind in kinds]
                        if all(found):
                            tables[edge] = tuple(Table(child[0], templates, path) for child in found)
                    if tables:
                        self.arcs.append(Arc(timing.attributes.get("related_pin", "?"), pin.name, tables))
        if not self.inputs or not self.arcs:
            raise ReachError(f"{path}: {self.name} has no input pin or no combinational arc")

    @property
    def pin_capacitance(self):
        return max(self.inputs.values())

    def timings(self, slew, load):
        """Delay and output slew (ns) of every arc and edge, for an input slew in ns and a load in fF."""
        result = []
        for arc in self.arcs:
            for edge, (delay, transition) in arc.tables.items():
                result.append((f"{arc.related}->{arc.output} {edge}",
                               delay.at(slew / self.time_scale, load / self.capacitance_scale) * self.time_scale,
                               transition.at(slew / self.time_scale, load / self.capacitance_scale) * self.time_scale))
        return result

    def delay(self, slew, load):
        return max(delay for _, delay, _ in self.timings(slew, load))

    def slew(self, slew, load):
        return max(transition for _, _, transition in self.timings(slew, load))

    def extra_delay(self, slew, load, added):
        before = self.timings(slew, load)
        after = self.timings(slew, load + added)
        return max(late[1] - early[1] for early, late in zip(before, after))


def read_liberty(path, names):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    cell_starts = {match.group(1): match.start()
                   for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)}
    if not cell_starts:
        raise ReachError(f"{path}: no cell")

    # Library header
    header = tokens_of(text[:min(cell_starts.values())], path)
    if len(header) < 3 or header[0] != "library":
        raise ReachError(f"{path}: no library group")
    time_unit = None
    capacitance_unit = None
    templates = {}
    index = header.index("{") + 1
    while index < len(header):
        if header[index + 1] == ":":
            if header[index] == "time_unit":
                time_unit = header[index + 2]
            index += 3
            if index < len(header) and header[index] == ";":
                index += 1
        elif header[index + 1] == "(":
            arguments, after = parse_arguments(header, index + 2, path)
            if after < len(header) and header[after] == "{":
                group, index = parse_group(header, index, path)
                if group.kind == "lu_table_template":
                    templates[group.name] = group
            else:
                if header[index] == "capacitive_load_unit":
                    capacitance_unit = arguments
                index = after + 1 if after < len(header) and header[after] == ";" else after
        else:
            raise ReachError(f"{path}: unexpected {header[index]!r} in the library header")
    if time_unit not in TIME_UNITS:
        raise ReachError(f"{path}: time unit {time_unit} not handled")
    if not capacitance_unit or len(capacitance_unit) != 2 or capacitance_unit[1].lower() not in CAPACITANCE_UNITS:
        raise ReachError(f"{path}: capacitive load unit {capacitance_unit} not handled")
    time_scale = TIME_UNITS[time_unit]
    capacitance_scale = float(capacitance_unit[0]) * CAPACITANCE_UNITS[capacitance_unit[1].lower()]

    # Cells
    cells = {}
    for name in names:
        if name not in cell_starts:
            raise ReachError(f"{path}: no cell {name}")
        start = cell_starts[name]
        later = [offset for offset in cell_starts.values() if offset > start]
        end = min(later) if later else len(text)
        tokens = tokens_of(text[start:end], path)
        group, used = parse_group(tokens, 0, path)
        if any(token != "}" for token in tokens[used:]):
            raise ReachError(f"{path}: text after cell {name} before the next cell")
        cells[name] = Cell(group, templates, time_scale, capacitance_scale, path)
    return cells, time_scale, capacitance_scale


# Wire capacitance

def signal_wire(path, capacitance_scale):
    """Layer and capacitance (fF/um) that the flow's RC settings give signal wires."""
    text = Path(path).read_text()
    commands = [line.split() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    signal = [words for words in commands if words[0] == "set_wire_rc" and "-signal" in words]
    if len(signal) != 1:
        raise ReachError(f"{path}: {len(signal)} set_wire_rc -signal commands, expected 1")
    words = signal[0]
    if "-capacitance" in words:
        return "set_wire_rc -signal", float(words[words.index("-capacitance") + 1]) * capacitance_scale
    if "-layer" not in words:
        raise ReachError(f"{path}: set_wire_rc -signal names neither a layer nor a capacitance")
    layer = words[words.index("-layer") + 1]
    for words in commands:
        if words[0] == "set_layer_rc" and "-layer" in words and words[words.index("-layer") + 1] == layer:
            if "-capacitance" not in words:
                raise ReachError(f"{path}: set_layer_rc for {layer} has no capacitance")
            return layer, float(words[words.index("-capacitance") + 1]) * capacitance_scale
    raise ReachError(f"{path}: no set_layer_rc for signal layer {layer}")


# Path group report

def read_groups(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReachError(f"{path}: {error.strerror}")
    if len(lines) < 2:
        raise ReachError(f"{path}: no title and header line")
    if lines[1].split() != ["group", "startpoint", "endpoint", "slack"]:
        raise ReachError(f"{path} line 2: header is not 'group startpoint endpoint slack'")
    groups = []
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4:
            raise ReachError(f"{path} line {number}: {len(fields)} fields, expected a group name, startpoint, endpoint and slack")
        name = " ".join(fields[:-3])
        try:
            slack = float(fields[-1])
        except ValueError:
            raise ReachError(f"{path} line {number}: slack '{fields[-1]}' of group {name} is not a number")
        if slack != slack or slack in (float("inf"), float("-inf")):
            raise ReachError(f"{path} line {number}: slack '{fields[-1]}' of group {name} is not finite")
        groups.append((name, slack))
    if not groups:
        raise ReachError(f"{path}: no group rows")
    return lines[0].strip(), groups


def read_floor(path):
    """Groups of an earlier release's reach list with their slack: 'slack name' a line, # comments."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReachError(f"{path}: {error.strerror}")
    floor = {}
    for number, line in enumerate(lines, start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) < 2:
            raise ReachError(f"{path} line {number}: expected a slack and a group name")
        try:
            slack = float(fields[0])
        except ValueError:
            raise ReachError(f"{path} line {number}: slack '{fields[0]}' is not a number")
        name = " ".join(fields[1:])
        if name in floor:
            raise ReachError(f"{path} line {number}: group {name} listed twice")
        floor[name] = slack
    if not floor:
        raise ReachError(f"{path}: no group rows")
    return floor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of sky130_fd_sc_hd")
    parser.add_argument("--rc", required=True, help="the flow's layer RC settings (setRC.tcl)")
    parser.add_argument("--groups", required=True, help="path group report at the 90 MHz period")
    parser.add_argument("--output", help="write the report here as well")
    parser.add_argument("--reach", type=float, default=115.0, help="wire from a logic cell to its spare group, um")
    parser.add_argument("--base-cell", default=PREFIX + "nand2_1", help="typical base driver and sink")
    parser.add_argument("--fanout", type=int, default=2, help="sinks the base driver has before the change")
    parser.add_argument("--floor", help="an earlier release's groups below the largest detour, with their slack: "
                        "none may lose slack, and no other group may fall below the largest detour")
    arguments = parser.parse_args()

    try:
        title, groups = read_groups(arguments.groups)
        floor = read_floor(arguments.floor) if arguments.floor else None
        spares = [PREFIX + gate for gate in SPARE_GATES]
        cells, _, capacitance_scale = read_liberty(arguments.liberty, [arguments.base_cell] + spares)
        layer, wire_per_um = signal_wire(arguments.rc, capacitance_scale)
    except (ReachError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"spare reach: {error}", file=sys.stderr)
        return 1

    # Base driver
    # Its input slew is that of a chain of like cells at the same fanout,
    # found by iterating on the output slew.
    base = cells[arguments.base_cell]
    sink_pin = base.pin_capacitance
    base_load = arguments.fanout * sink_pin
    base_slew = 0.05
    for _ in range(20):
        base_slew = base.slew(base_slew, base_load)
    wire = arguments.reach * wire_per_um
    slope = base.extra_delay(base_slew, base_load, wire) / wire

    # Detour per spare gate
    rows = []
    for gate, name in zip(SPARE_GATES, spares):
        spare = cells[name]
        added = wire + spare.pin_capacitance
        extra = base.extra_delay(base_slew, base_load, added)
        spare_slew = base.slew(base_slew, base_load + added)
        spare_delay = spare.delay(spare_slew, wire + sink_pin)
        rows.append((gate, spare.pin_capacitance, added, extra, spare_slew, spare_delay, extra + spare_delay))
    typical = statistics.median(row[-1] for row in rows)
    typical_gate = next((row[0] for row in rows if row[-1] == typical), "between two types")
    largest_gate, largest = max(((row[0], row[-1]) for row in rows), key=lambda item: item[1])

    lines = [
        f"Detour through a spare at full reach, slow corner ({Path(arguments.liberty).stem})",
        f"reach {arguments.reach:.1f} um on {layer}, the flow's signal wire layer, at {wire_per_um:.4f} fF/um: "
        f"wire {wire:.2f} fF",
        f"base driver {base.name}: {arguments.fanout} sinks of {sink_pin:.2f} fF before the change, "
        f"input slew {base_slew:.3f} ns, slope {slope:.4f} ns/fF",
        f"spare load: wire {wire:.2f} fF + base sink pin {sink_pin:.2f} fF = {wire + sink_pin:.2f} fF",
        "delays are the worst arc and edge, by bilinear interpolation",
        "",
        f"{'spare':<9} {'pin fF':>7} {'added fF':>9} {'base ns':>8} {'slew ns':>8} {'spare ns':>9} {'detour ns':>10}",
    ]
    for gate, pin, added, extra, slew, delay, detour in rows:
        lines.append(f"{gate:<9} {pin:7.2f} {added:9.2f} {extra:8.3f} {slew:8.3f} {delay:9.3f} {detour:10.3f}")
    lines += [
        "",
        f"typical detour (median of the {len(rows)} gate types): {typical:.3f} ns ({typical_gate})",
        f"largest detour: {largest:.3f} ns ({largest_gate})",
        "",
        f"Path groups of {arguments.groups}",
        title,
        f"{'group':<46} {'slack':>8}  {'below typical':<14} below {largest_gate}",
    ]
    for name, slack in groups:
        lines.append(f"{name:<46} {slack:8.3f}  {'yes' if slack < typical else 'no':<14} "
                     f"{'yes' if slack < largest else 'no'}")
    below_typical = sum(slack < typical for _, slack in groups)
    below_largest = sum(slack < largest for _, slack in groups)
    lines += ["", f"{below_typical} of {len(groups)} groups below the typical detour, "
              f"{below_largest} below the largest"]

    failures = []
    if floor is not None:
        slacks = dict(groups)
        lines += ["", f"Against the earlier release's list ({arguments.floor})",
                  f"{'group':<46} {'slack':>8} {'earlier':>8}  verdict"]
        for name, earlier in floor.items():
            if name not in slacks:
                failures.append(f"group {name} of {arguments.floor} is not in {arguments.groups}")
                continue
            held = slacks[name] >= earlier
            lines.append(f"{name:<46} {slacks[name]:8.3f} {earlier:8.3f}  {'held' if held else 'LOST'}")
            if not held:
                failures.append(f"group {name}: slack {slacks[name]:.3f} ns is below the earlier release's "
                                f"{earlier:.3f} ns")
        for name, slack in groups:
            if slack < largest and name not in floor:
                failures.append(f"group {name}: slack {slack:.3f} ns is below the largest detour "
                                f"({largest:.3f} ns) and not on the earlier release's list")
        lines.append(f"{len(failures)} failures" if failures else
                     f"every listed group held its slack, and no group joined the list")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"spare reach: {failure}", file=sys.stderr)
        return 1
    if arguments.output:
        Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
