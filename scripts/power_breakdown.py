#!/usr/bin/env python3
"""Power of a layout by class of cell, by unit and by register, from a table of instance power."""

import argparse
import re
import sys
from collections import defaultdict, deque

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    "memories",
    "clock tree",
    "clock gates",
    "flops",
    "repair buffers",
    "spares",
    "other logic",
    "physical",
]

# Cell names without the library prefix and the drive suffix
FLOP = re.compile(r"^(sedf|sdf|edf|df|dlx|dlr)")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
PHYSICAL = re.compile(r"^(fill|tap|decap|diode)")
BUFFER = re.compile(r"^(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*|bufinv|bufbuf|lpflow_clkbuf\w*)$")
MUX = re.compile(r"^mux2i?$")

# Instance names given by the layout steps. Without a netlist the clock tree
# is known by these names alone. Repair buffers include those of the max
# capacitance repair and the scan enable tree.
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_slew_buffer)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|load_slew|hold|input|output|max_cap)\d+$|^scan_enable_\w+_buffer$")
SPARE_NAME = re.compile(r"^spare_")

# Pin names of the kit's cells and of the memory, which stand in for the
# directions of a timing view
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}


def base_cell(cell):
    name = cell.split("__", 1)[-1]
    return re.sub(r"_\d+$", "", name)


def is_memory(cell):
    return "sram" in cell


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: a power figure is not a number")
            rows.append((fields[0].replace("\\", ""), fields[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(char)
        index += 1


def tokens(statement):
    for match in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[().,{}]", statement):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), for a flat structural netlist."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for statement in split_statements(text):
        words = list(tokens(statement))
        if words and words[0] == "endmodule":
            words = words[1:]
        if len(words) < 3 or words[0] in keywords or words[2] != "(":
            continue
        cell, name = words[0], words[1]
        pins = {}
        pin = None
        depth = 0
        for word in words[3:]:
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == "." and depth == 0:
                pin = ""
            elif pin == "" and depth == 0:
                pin = word
                pins[pin] = []
            elif depth >= 1 and pin and word not in "{},":
                pins[pin].append(word)
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances


def connectivity(instances):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


def clock_cells(instances, drivers):
    """Buffers, inverters and muxes on the way from the clock ports to clock pins."""
    # Traced back from every clock pin, through clock gates, to where a net
    # has no driver of this kind. The select of a clock mux is not followed.
    found = set()
    queue = deque()
    for name, (cell, pins) in instances.items():
        for pin in CLOCK_PINS:
            queue.extend(pins.get(pin, []))
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, pins = instances[driver]
        kind = base_cell(cell)
        if CLOCK_GATE.match(kind):
            queue.extend(pins.get("CLK", []))
        elif BUFFER.match(kind) or MUX.match(kind):
            found.add(driver)
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS and pin != "S":
                    queue.extend(nets)
    return found


def unit_of(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return None
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.endswith("]"):
            break
    return ".".join(unit)


def register_of(name):
    leaf = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", leaf)


def nearest_units(instances, drivers, units):
    """Each cell without a unit of its own takes that of the first named cell its output reaches."""
    # A breadth-first walk back from all named cells at once, so that a cell
    # takes the unit that is fewest cells downstream. Ties go to the named
    # cell that sorts first. Spares and physical cells are not walked.
    found = {}
    queue = deque(sorted(units))
    while queue:
        name = queue.popleft()
        unit = units.get(name) or found[name]
        for nets in instances[name][1].values():
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in units or driver in found or SPARE_NAME.match(driver):
                    continue
                if PHYSICAL.match(base_cell(instances[driver][0])):
                    continue
                found[driver] = unit
                queue.append(driver)
    return found


def classify(name, cell, clock_tree):
    kind = base_cell(cell)
    if is_memory(cell):
        return "memories"
    if PHYSICAL.match(kind):
        return "physical"
    if SPARE_NAME.match(name):
        return "spares"
    if CLOCK_GATE.match(kind):
        return "clock gates"
    if FLOP.match(kind):
        return "flops"
    if name in clock_tree or CLOCK_TREE_NAME.match(name):
        return "clock tree"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    return "other logic"


def table(header, rows, aligns):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(
            value.rjust(width) if align == "r" else value.ljust(width)
            for value, width, align in zip(row, widths, aligns)
        ).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance power, tab separated: " + " ".join(COLUMNS))
    parser.add_argument("--netlist", help="flat netlist of the same layout, to find clock buffers and the unit of unnamed cells")
    parser.add_argument("--memory-extra-mw", type=float, default=0.0,
                        help="fixed power added to each memory instance, in mW")
    parser.add_argument("--registers", type=int, default=30, help="registers listed, highest power first")
    parser.add_argument("--title", default="Power by class and unit")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    extra = arguments.memory_extra_mw * 1e-3

    clock_tree = set()
    nearest = {}
    if arguments.netlist:
        instances = read_netlist(arguments.netlist)
        names = {row[0] for row in rows}
        missing = [name for name, (cell, _) in instances.items() if name not in names]
        if missing:
            sys.exit(f"{arguments.netlist}: {len(missing)} instances not in the table, first {missing[0]}")
        drivers, _ = connectivity(instances)
        clock_tree = clock_cells(instances, drivers)
        units = {name: unit_of(name) for name in instances if unit_of(name)}
        nearest = nearest_units(instances, drivers, units)

    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    registers = defaultdict(lambda: [0, 0.0])
    totals = [0.0, 0.0, 0.0, 0.0]
    for name, cell, internal, switching, leakage, total in rows:
        kind = classify(name, cell, clock_tree)
        if kind == "memories":
            total += extra
        entry = by_class[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
            totals[index] += value
        if kind == "physical":
            continue
        if kind == "spares":
            unit = "(spares)"
        else:
            unit = unit_of(name) or nearest.get(name) or "(unnamed)"
        unit_cells[unit] += 1
        by_unit[unit][kind] += total
        by_unit[unit]["total"] += total
        if kind == "flops":
            register = register_of(name)
            registers[register][0] += 1
            registers[register][1] += total

    grand = totals[3]
    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    if extra:
        count = by_class["memories"][0]
        print(f"Total {mw(grand)} mW, of which {mw(grand - count * extra)} mW from the timing views "
              f"(internal {mw(totals[0])}, switching {mw(totals[1])}, leakage {mw(totals[2])}) "
              f"and {mw(count * extra)} mW added for the {count} memories at "
              f"{arguments.memory_extra_mw:g} mW each.")
    else:
        print(f"Total {mw(grand)} mW: internal {mw(totals[0])}, switching {mw(totals[1])}, "
              f"leakage {mw(totals[2])} mW.")
    print()

    print("By class")
    print("--------")
    print()
    class_rows = []
    for kind in CLASSES:
        if kind not in by_class:
            continue
        count, internal, switching, leakage, total = by_class[kind]
        class_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total),
                           f"{100 * total / grand:.1f}"])
    print(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"],
                class_rows, "lrrrrrr"))
    print()

    print("By unit")
    print("-------")
    print()
    shown = [kind for kind in CLASSES if kind != "physical" and kind in by_class]
    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: -by_unit[unit]["total"]):
        values = by_unit[unit]
        unit_rows.append([unit, unit_cells[unit]] + [mw(values[kind]) for kind in shown]
                         + [mw(values["total"]), f"{100 * values['total'] / grand:.1f}"])
    print(table(["unit", "cells"] + shown + ["total mW", "%"], unit_rows, "lr" + "r" * (len(shown) + 2)))
    print()

    print("Registers")
    print("---------")
    print()
    register_rows = []
    for register in sorted(registers, key=lambda register: -registers[register][1])[:arguments.registers]:
        bits, total = registers[register]
        register_rows.append([register, bits, mw(total), f"{1e6 * total / bits:.1f}"])
    print(table(["register", "bits", "total mW", "uW per bit"], register_rows, "lrrr"))


if __name__ == "__main__":
    main()
