#!/usr/bin/env python3
"""Cells, area and power of a routed layout by class, and its repair buffers by the stage and repair that added them."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from power_breakdown import BUFFER, base_cell, nearest_units, read_table, table, unit_of

FIELDS = {"stage": 3, "master": 6, "port": 6, "inst": 6, "pin": 6, "end": 4}

# Name prefixes of the cells that the repairs add. Each takes a number from
# one counter that runs through the whole flow, so the numbers give the order
# in which the cells were made.
NUMBERED = re.compile(r"^(rebuffer|remap|hold|input|output|load_slew|max_cap|wire|max_length|fanout|split)(\d+)$")
SCAN_ENABLE = re.compile(r"^scan_enable_\d+_\d+_buffer$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_root_delay)")
SPARE = re.compile(r"^spare_")
TAP = re.compile(r"^eco_tap_")


class Failure(Exception):
    pass


class Repair:
    """A step that adds buffers, with the log line that counts them."""

    def __init__(self, label, prefixes, log, pattern, occurrence, counted):
        self.label = label
        self.families = {prefix for prefix in prefixes if not prefix.startswith("+")}
        self.extra = {prefix[1:] for prefix in prefixes if prefix.startswith("+")}
        self.log = log
        self.pattern = pattern
        self.occurrence = occurrence
        self.counted = counted
        self.logged = None
        self.lines = []


def read_repairs(path):
    """Repairs by stage in the order they run, and the other counted steps."""
    if not os.path.isfile(path):
        raise Failure(f"no table of repairs {path}")
    repairs = defaultdict(list)
    steps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("|")]
            try:
                kind, stage, label, prefixes, log, pattern, occurrence, cells = fields
                occurrence = occurrence if occurrence == "all" else int(occurrence)
                re.compile(pattern)
                if kind == "repair" and prefixes and cells in ("yes", "no"):
                    repairs[stage].append(Repair(label, prefixes.split(","), log, pattern, occurrence, cells == "yes"))
                elif kind == "step" and not prefixes and not cells:
                    steps.append((stage, label, log, pattern, occurrence))
                else:
                    raise ValueError
            except (ValueError, re.error):
                raise Failure(f"{path}:{number}: unparsed line: {shown(line)}")
    if not repairs:
        raise Failure(f"{path}: no repairs")
    return repairs, steps


CLASSES = ["macros", "logic", "flip-flops", "clock gates", "clock tree", "rebuilt logic", "repair buffers",
           "ties", "spares", "antenna diodes", "taps", "fill", "decap"]


def plain(name):
    return name.replace("\\", "")


def shown(line):
    return line.rstrip().replace("\t", " ")[:100]


def read_stage(path):
    if not os.path.isfile(path):
        raise Failure(f"no stage table {path}")
    stage = {"masters": {}, "ports": {}, "insts": {}, "places": {}, "pins": defaultdict(list)}
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]] or end is not None:
                raise Failure(f"{path}:{number}: unparsed line: {shown(line)}")
            try:
                if fields[0] == "stage":
                    if number != 1:
                        raise ValueError
                    stage["name"], stage["dbu"] = fields[1], int(fields[2])
                elif fields[0] == "master":
                    stage["masters"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4], fields[5] == "1")
                elif fields[0] == "port":
                    stage["ports"][plain(fields[1])] = (fields[2], plain(fields[3]))
                    stage["places"]["port " + plain(fields[1])] = (int(fields[4]), int(fields[5]))
                elif fields[0] == "inst":
                    if fields[2] not in stage["masters"]:
                        raise ValueError
                    stage["insts"][plain(fields[1])] = fields[2]
                    stage["places"][plain(fields[1])] = (int(fields[3]), int(fields[4]))
                elif fields[0] == "pin":
                    if fields[3] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise ValueError
                    stage["pins"][plain(fields[1])].append((fields[2], fields[3], plain(fields[4])))
                else:
                    end = tuple(int(field) for field in fields[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {shown(line)}")
    if "name" not in stage or end is None:
        raise Failure(f"{path}: table is cut short (no stage or end line)")
    pins = sum(len(entries) for entries in stage["pins"].values())
    if end != (len(stage["insts"]), pins, len(stage["ports"])):
        raise Failure(f"{path}: end line counts {end}, the table holds {len(stage['insts'])} instances, "
                      f"{pins} pins, {len(stage['ports'])} ports")
    return stage


def area(stage, master):
    width, height = stage["masters"][master][:2]
    return width * height / stage["dbu"] ** 2


def log_count(logs, name, pattern, occurrence):
    path = os.path.join(logs, name + ".log")
    if not os.path.isfile(path):
        raise Failure(f"no log {path}")
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found.append((float(match.group(1)), line.strip()))
    if not found:
        raise Failure(f"{path}: no line matches {pattern}")
    if occurrence == "all":
        return sum(value for value, _ in found), [line for _, line in found]
    if len(found) < occurrence:
        raise Failure(f"{path}: {len(found)} lines match {pattern}, expected at least {occurrence}")
    value, line = found[occurrence - 1]
    return value, [line]


def read_cells(path, empty_allowed):
    """Instance names of a clock cell list of the flow."""
    if not os.path.isfile(path):
        raise Failure(f"no cell list {path}")
    cells = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise Failure(f"{path}:{number}: unparsed line: {shown(line)}")
            cells.add(plain(fields[0]))
    if not cells and not empty_allowed:
        raise Failure(f"{path}: no cells")
    return cells


def family(name):
    match = NUMBERED.match(name)
    if match:
        return match.group(1), int(match.group(2))
    if SCAN_ENABLE.match(name):
        return "scan_enable", None
    return None, None


def attribute(stage_name, cells, logs, repairs):
    """Repair of each new buffer of a stage, by the order of the cell numbers."""
    # Cells are walked in the order they were made. Each goes to the current
    # repair while that adds its kind of cell and has room by its log count,
    # else to the next repair that adds its kind.
    for repair in repairs:
        value, lines = log_count(logs, repair.log, repair.pattern, repair.occurrence)
        repair.logged = value
        repair.lines = lines
    taken = [0] * len(repairs)
    found = {}
    ordered = sorted(cells, key=lambda item: (item[2] is None, item[2] or 0, item[0]))
    current = 0
    for name, kind, number in ordered:
        index = current
        while index < len(repairs):
            repair = repairs[index]
            fits = kind in repair.extra or (kind in repair.families and
                                            (not repair.counted or taken[index] < repair.logged))
            if fits:
                break
            index += 1
        if index == len(repairs):
            raise Failure(f"{stage_name}: no repair of the stage's log takes {name} "
                          f"(after {sum(taken)} cells placed with {[repair.label for repair in repairs]})")
        if number is not None:
            current = index
        if kind not in repair.extra:
            taken[index] += 1
        found[name] = index
    return repairs, found


def walk_up(name, instances, drivers, repair_cells, port_nets):
    """First driver above a repair buffer that is not one, or the port."""
    seen = set()
    while True:
        inputs = [net for pin, direction, net in instances[name][1] if direction == "INPUT"]
        if len(inputs) != 1:
            raise Failure(f"repair cell {name} has {len(inputs)} input nets")
        net = inputs[0]
        driver = drivers.get(net)
        if driver is None:
            if net in port_nets:
                return ("port", port_nets[net], net)
            return ("undriven", net, net)
        if driver[0] not in repair_cells or driver[0] in seen:
            return ("pin", f"{driver[0]}/{driver[1]}", net)
        seen.add(driver[0])
        name = driver[0]


def walk_down(name, instances, sinks, repair_cells, out_ports, ignored):
    """Pins below a repair buffer, through other repair buffers. Antenna
    diodes are not loads and are left out."""
    leaves = []
    stack = [name]
    seen = {name}
    while stack:
        current = stack.pop()
        for pin, direction, net in instances[current][1]:
            if direction != "OUTPUT":
                continue
            if net in out_ports:
                leaves.append(("port", out_ports[net]))
            for sink, sink_pin in sinks.get(net, []):
                if sink in repair_cells:
                    if sink not in seen:
                        seen.add(sink)
                        stack.append(sink)
                elif sink not in ignored:
                    leaves.append((sink, sink_pin))
    return leaves


def group_of(root, unit, classes):
    """A driver or port with its indices folded, to gather buses. Logic of
    synthesis and of the rebuilt cones is gathered by unit."""
    if root[0] == "port":
        return "port " + re.sub(r"\[\d+\]", "[*]", root[1])
    if root[0] == "undriven":
        return "undriven"
    name, pin = root[1].rsplit("/", 1)
    if classes[name] in ("logic", "rebuilt logic"):
        return f"{classes[name]} of {unit(name)}"
    text = re.sub(r"\[\d+\]", "[*]", root[1])
    text = re.sub(r"u_g\d\.", "u_g*.", text)
    return text


LEAF_BUCKETS = [(1, "1"), (8, "2-8"), (32, "9-32"), (128, "33-128"), (None, "over 128")]
SPAN_BUCKETS = [(100, "<100 um"), (300, "100-300"), (600, "300-600"), (None, ">600 um")]


def bucket(value, buckets):
    for edge, label in buckets:
        if edge is None or value <= edge:
            return label


def fmt_area(value):
    return f"{value:,.0f}"


def fmt_mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="TABLE",
                        help="stage table of scripts/area_stage.tcl, in flow order, the final layout last")
    parser.add_argument("--logs", required=True, help="folder of the flow's stage logs")
    parser.add_argument("--repairs", required=True, help="table of the flow's repairs by stage and their log lines")
    parser.add_argument("--clock-cells", required=True, help="clock cells listed after the tree (4_cts_clock_cells.txt)")
    parser.add_argument("--trim-cells", required=True, help="cells kept by the clock trim (clock_trim/cells.txt)")
    parser.add_argument("--power", action="append", default=[], metavar="PERIOD=TABLE",
                        help="the sign-off's instance power of the final layout at a clock period in ns")
    parser.add_argument("--memory-extra-mw", type=float, default=0.0, help="fixed power added to each memory, in mW")
    parser.add_argument("--top", type=int, default=8, help="drivers listed for each repair, and four more gathered")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        print(f"FAIL area report: {failure}")
        return 1
    return 0


def report(arguments):
    table_repairs, steps = read_repairs(arguments.repairs)
    stages = [read_stage(path) for path in arguments.stage]
    names = [stage["name"] for stage in stages]
    if len(set(names)) != len(names):
        raise Failure(f"a stage is given twice: {names}")
    final = stages[-1]
    # The trim may keep no cell.
    clock_cells = read_cells(arguments.clock_cells, False) | read_cells(arguments.trim_cells, True)

    # Stage at which each final instance first stands, with no gap up to the end
    origin = {}
    for name in final["insts"]:
        index = len(stages) - 1
        while index > 0 and name in stages[index - 1]["insts"]:
            index -= 1
        origin[name] = index

    # A name that leaves the layout and comes back is taken as a new cell.
    returned = sum(1 for name in final["insts"]
                   if any(name in stage["insts"] for stage in stages[:max(origin[name] - 1, 0)]))

    # Repairs of each stage
    new_by_stage = defaultdict(list)
    for index, stage in enumerate(stages[1:], 1):
        before = stages[index - 1]["insts"]
        for name in stage["insts"]:
            if name in before:
                continue
            kind, number = family(name)
            if kind is not None:
                new_by_stage[index].append((name, kind, number))
    repair_of = {}
    stage_repairs = {}
    for index, stage in enumerate(stages[1:], 1):
        repairs, found = attribute(stage["name"], new_by_stage[index], arguments.logs,
                                   table_repairs.get(stage["name"], []))
        stage_repairs[index] = repairs
        for name, repair in found.items():
            repair_of[(index, name)] = repair

    # Class of each final instance
    classes = {}
    kinds = {}
    for name, master in final["insts"].items():
        kind, sequential = final["masters"][master][2:]
        cell = base_cell(master)
        first = origin[name]
        if kind == "block":
            label = "macros"
        elif kind == "core_welltap":
            label = "taps"
        elif kind == "core_spacer":
            label = "fill"
        elif cell.startswith("decap"):
            label = "decap"
        elif SPARE.match(name):
            label = "spares"
        elif kind == "core_antennacell" or cell.startswith("diode"):
            label = "antenna diodes"
        elif cell == "conb":
            label = "ties"
        elif re.match(r"^s?dlclkp$", cell):
            label = "clock gates"
        elif sequential:
            label = "flip-flops"
        elif first == 0 or TAP.match(name):
            label = "logic"
        elif BUFFER.match(cell) and (name in clock_cells or CLOCK_NAME.match(name)):
            if name not in clock_cells:
                raise Failure(f"{name} is named as a clock cell but is not in the clock cell lists")
            label = "clock tree"
        elif (first, name) in repair_of:
            repair = stage_repairs[first][repair_of[(first, name)]]
            if family(name)[0] == "remap":
                label = "rebuilt logic"
            elif not BUFFER.match(cell):
                raise Failure(f"{name} ({master}) from {repair.label} is not a buffer or inverter")
            else:
                label = "repair buffers"
                kinds[name] = (first, repair.label)
        else:
            raise Failure(f"{name} ({master}), new at {names[first]}, fits no class")
        classes[name] = label

    # Power of each instance by period
    powers = []
    for entry in arguments.power:
        period, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            raise Failure(f"no power table for {entry}")
        rows = read_table(path)
        by_name = {}
        for row in rows:
            total = row[5]
            if "sram" in row[1]:
                total += arguments.memory_extra_mw * 1e-3
            by_name[plain(row[0])] = total
        missing = [name for name in final["insts"] if name not in by_name]
        extra = [name for name in by_name if name not in final["insts"]]
        if missing or extra:
            raise Failure(f"{path}: {len(missing)} instances of the final layout missing "
                          f"({missing[:2]}), {len(extra)} not in it ({extra[:2]})")
        powers.append((period, by_name))
        # The switching part of a cell's power is that of the net it drives,
        # which mostly stays when the cell goes, so the first period's
        # internal part is given apart.
        if len(powers) == 1:
            powers.append((f"{period} internal", {plain(row[0]): row[2] for row in rows}))

    # Connectivity of the final layout
    instances = {}
    drivers = {}
    sinks = defaultdict(list)
    for name, master in final["insts"].items():
        pins = final["pins"].get(name, [])
        instances[name] = (master, pins)
        for pin, direction, net in pins:
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    in_ports = {net: port for port, (direction, net) in final["ports"].items() if direction == "INPUT"}
    out_ports = {net: port for port, (direction, net) in final["ports"].items() if direction == "OUTPUT"}

    # Unit of each cell: its own name's, or the nearest named cell's that it drives
    walk = {name: (master, {pin: [net] for pin, direction, net in pins}) for name, (master, pins) in instances.items()}
    units = {name: unit_of(name) for name in final["insts"] if unit_of(name) and classes[name] != "spares"}
    nearest = nearest_units(walk, {net: driver[0] for net, driver in drivers.items()}, units)

    def unit(name):
        return unit_of(name) or nearest.get(name) or "(no named cell below)"

    def cell_area(name):
        return area(final, final["insts"][name])

    def power_of(names_):
        return [sum(by_name[name] for name in names_) for _, by_name in powers]

    out = []
    title = "Area of the final layout by class and repair"
    out += [title, "=" * len(title), ""]
    periods = [f"{period} ns" for period, _ in powers if "internal" not in period]
    if periods:
        extra = f", with {arguments.memory_extra_mw:g} mW added to each memory" if arguments.memory_extra_mw else ""
        power_note = f"Power from the sign-off's instance table at {', '.join(periods)}{extra}."
    else:
        power_note = "No power table was given, so no power is reported."
    out.append(f"Stages read: {', '.join(names)}. {power_note}")
    out.append("")
    out.append(f"Final instances whose name left an earlier stage and came back: {returned}. A cell removed "
               "and made again under its old name within one stage cannot be told from one kept.")
    out.append("")

    # Classes
    by_class = defaultdict(list)
    for name, label in classes.items():
        by_class[label].append(name)
    total_cells = len(classes)
    rows = []
    for label in CLASSES:
        members = by_class.get(label, [])
        rows.append([label, len(members), fmt_area(sum(cell_area(name) for name in members))]
                    + [fmt_mw(value) for value in power_of(members)] if members else
                    [label, "none", "-"] + ["-" for _ in powers])
    std = [name for name in classes if classes[name] not in ("macros", "taps", "fill", "decap")]
    rows.append(["placed cells (no macros, taps, fill)", len(std), fmt_area(sum(cell_area(name) for name in std))]
                + [fmt_mw(value) for value in power_of(std)])
    rows.append(["all", total_cells, fmt_area(sum(cell_area(name) for name in classes))]
                + [fmt_mw(value) for value in power_of(list(classes))])
    out += ["Classes", "-------", ""]
    out.append(table(["class", "cells", "area um2"] + [f"mW {period}" for period, _ in powers], rows,
                     "lrr" + "r" * len(powers)))
    out.append("")
    buffers_logic = sum(1 for name in by_class.get("logic", []) if BUFFER.match(base_cell(final["insts"][name])))
    rebuilt_inverters = sum(1 for name in by_class.get("rebuilt logic", [])
                            if BUFFER.match(base_cell(final["insts"][name])))
    out.append(f"Logic holds {buffers_logic} buffers and inverters of synthesis. Rebuilt logic holds "
               f"{rebuilt_inverters} buffers and inverters of the rebuilt cones.")
    out.append("")

    # Units
    unit_rows = []
    per_unit = defaultdict(lambda: defaultdict(list))
    for name, label in classes.items():
        if label in ("logic", "flip-flops", "clock gates", "rebuilt logic", "repair buffers"):
            per_unit[unit(name)][label].append(name)
    for name in sorted(per_unit, key=lambda key: -sum(cell_area(cell) for cells in per_unit[key].values()
                                                         for cell in cells)):
        entry = per_unit[name]
        row = [name]
        for label in ("logic", "flip-flops", "rebuilt logic", "repair buffers"):
            row += [len(entry[label]), fmt_area(sum(cell_area(cell) for cell in entry[label]))]
        everything = [cell for cells in entry.values() for cell in cells]
        row += [fmt_mw(value) for value in power_of(everything)]
        unit_rows.append(row)
    out += ["By unit", "-------", "",
            "Cells of synthesis without a register name take the unit of the nearest named cell that they "
            "drive, and so do repair buffers. A cell that reaches no named cell (such as a buffer of an "
            "output port) has no unit. Clock gates count in the power only.", ""]
    out.append(table(["unit", "logic", "um2", "flops", "um2", "rebuilt", "um2", "repair", "um2"]
                     + [f"mW {period}" for period, _ in powers], unit_rows, "l" + "r" * (8 + len(powers))))
    out.append("")

    # Stages
    stage_rows = []
    for index, stage in enumerate(stages):
        placed = [name for name, master in stage["insts"].items()
                  if stage["masters"][master][2] not in ("block", "core_welltap", "core_spacer")]
        row = [stage["name"], len(stage["insts"]), fmt_area(sum(area(stage, stage["insts"][name]) for name in placed))]
        if index == 0:
            row += ["", "", "", "", ""]
        else:
            before = stages[index - 1]
            added = [name for name in stage["insts"] if name not in before["insts"]]
            removed = [name for name in before["insts"] if name not in stage["insts"]]
            resized = [name for name in stage["insts"] if name in before["insts"]
                       and before["insts"][name] != stage["insts"][name]]
            growth = sum(area(stage, stage["insts"][name]) - area(before, before["insts"][name]) for name in resized)
            flops = sum(area(stage, stage["insts"][name]) - area(before, before["insts"][name]) for name in resized
                        if stage["masters"][stage["insts"][name]][3])
            row += [len(added), len(removed), len(resized), f"{growth:+,.0f}", f"{flops:+,.0f}"]
        stage_rows.append(row)
    out += ["Stages", "------", "",
            "Placed area counts every cell but macros, taps and fill. Resized cells keep their name "
            "and change their master, and their area change is given.", ""]
    out.append(table(["stage", "instances", "placed um2", "new", "gone", "resized", "resize um2", "of it flops"],
                     stage_rows, "lrrrrrrr"))
    out.append("")

    # Repairs
    records = {}
    repair_cells = {name for name, label in classes.items() if label == "repair buffers"}
    diodes = {name for name, label in classes.items() if label == "antenna diodes"}
    for name in repair_cells:
        root = walk_up(name, instances, drivers, repair_cells, in_ports)
        leaves = walk_down(name, instances, sinks, repair_cells, out_ports, diodes)
        records[name] = (root, leaves)
    # Every pin that a driver of repair buffers reaches through them, as the
    # net was before it was buffered
    root_leaves = {}
    root_pins = set()
    for name, (root, leaves) in records.items():
        if root[0] == "undriven":
            raise Failure(f"repair cell {name} hangs from net {root[1]}, which nothing drives")
        if root[0] == "pin":
            root_pins.add(root[1])
        if root[1] in root_leaves:
            continue
        found = set()
        if root[2] in out_ports:
            found.add(("port", out_ports[root[2]]))
        for sink, pin in sinks.get(root[2], []):
            if sink in repair_cells:
                found.update(walk_down(sink, instances, sinks, repair_cells, out_ports, diodes))
            elif sink not in diodes:
                found.add((sink, pin))
        root_leaves[root[1]] = found

    # Fanout and reach of each driver's repair buffers
    dbu = final["dbu"]
    root_span = {}
    for key, leaves in root_leaves.items():
        places = [final["places"][key.split("/")[0] if key in root_pins else "port " + key]]
        places += [final["places"]["port " + pin if name == "port" else name] for name, pin in leaves]
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        root_span[key] = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu

    repair_rows = []
    order = []
    for index, repairs in sorted(stage_repairs.items()):
        for repair in repairs:
            key = (index, repair.label)
            if key not in order:
                order.append(key)
    for index, label in order:
        members = [name for name, kind in kinds.items() if kind == (index, label)]
        logged = [repair for repair in stage_repairs[index] if repair.label == label]
        made = sum(int(repair.logged) for repair in logged if repair.counted)
        counted = all(repair.counted for repair in logged)
        prefixes = Counter(family(name)[0] for name in members)
        repair_rows.append([names[index], label, made if counted else "n/a", len(members),
                            fmt_area(sum(cell_area(name) for name in members))]
                           + [fmt_mw(value) for value in power_of(members)]
                           + [", ".join(f"{prefix} {count}" for prefix, count in ranked(prefixes))])
    repair_rows.append(["", "all repair buffers", "", len(repair_cells),
                        fmt_area(sum(cell_area(name) for name in repair_cells))]
                       + [fmt_mw(value) for value in power_of(repair_cells)] + [""])
    out += ["Repair buffers by stage and repair", "----------------------------------", "",
            "Each buffer and inverter of the final layout that synthesis did not make is given to the stage "
            "whose database first holds it. Within a stage it goes to a repair by its name and by the "
            "order of the numbers that the repairs give their cells, matched to the order and counts "
            "of the stage's log. Made is the log's count, final counts those left in the final "
            "layout, and names gives their name prefixes (load_slew for slew, max_cap for capacitance, "
            "wire for a long wire or, in the timing ECO, a pin guarded against coupling).", ""]
    out.append(table(["stage", "repair", "made", "final", "area um2"] + [f"mW {period}" for period, _ in powers]
                     + ["names"], repair_rows, "llrrr" + "r" * len(powers) + "l"))
    out.append("")
    out += ["Fanout and reach", "~~~~~~~~~~~~~~~~", "",
            "Buffers by the leaves of their driver (every pin of its net as it was before any buffer) and by "
            "the half perimeter of the box round the driver and those pins. Many leaves point at fanout, one "
            "or two leaves far away at a long wire.", ""]
    rows = []
    for index, label in order:
        members = [name for name, kind in kinds.items() if kind == (index, label)]
        leaves = Counter(bucket(len(root_leaves[records[name][0][1]]), LEAF_BUCKETS) for name in members)
        spans = Counter(bucket(root_span[records[name][0][1]], SPAN_BUCKETS) for name in members)
        rows.append([names[index], label] + [leaves[bucket_label] for _, bucket_label in LEAF_BUCKETS]
                    + [spans[bucket_label] for _, bucket_label in SPAN_BUCKETS])
    out.append(table(["stage", "repair"] + [f"{bucket_label} leaves" if bucket_label[0].isdigit() else bucket_label
                                            for _, bucket_label in LEAF_BUCKETS]
                     + [bucket_label for _, bucket_label in SPAN_BUCKETS], rows, "ll" + "r" * 9))
    out.append("")

    out += ["Log lines", "~~~~~~~~~", ""]
    for index, repairs in sorted(stage_repairs.items()):
        for repair in repairs:
            for line in repair.lines:
                out.append(f"    {names[index]}: {line}")
    for stage_name, label, log, pattern, occurrence in steps:
        if stage_name not in names:
            continue
        value, lines = log_count(arguments.logs, log, pattern, occurrence)
        for line in lines:
            out.append(f"    {stage_name}: {line}")
    out.append("")

    # Drivers behind each repair
    out += ["Drivers that drew the most buffers", "----------------------------------", "",
            "Each buffer is traced up through other repair buffers to the first cell that is not one, or "
            "to the port, and down to the pins that it serves. Leaves counts every pin of the driver's net as "
            "it was before any buffer, and pins served lists the most common kinds among them. Drivers are then "
            "gathered over the indices of a bus, and logic by unit.", ""]
    for index, label in order:
        members = [name for name, kind in kinds.items() if kind == (index, label)]
        if not members:
            continue
        heading = f"{names[index]}, {label}"
        out += [heading, "~" * len(heading), ""]
        by_root = defaultdict(list)
        by_group = defaultdict(list)
        for name in members:
            root = records[name][0]
            by_root[root].append(name)
            by_group[group_of(root, unit, classes)].append(name)
        rows = []
        for root, cells in sorted(by_root.items(), key=lambda item: (-len(item[1]), item[0][1]))[:arguments.top]:
            driver = root[1]
            where = unit(driver.split("/")[0]) if root[0] == "pin" else "port"
            master = base_cell(final["insts"][driver.split("/")[0]]) if root[0] == "pin" else "-"
            rows.append([("port " if root[0] == "port" else "") + driver, master, where, len(cells),
                         fmt_area(sum(cell_area(name) for name in cells)), len(root_leaves[driver]),
                         leaf_summary(root_leaves[driver], final, classes)])
        out.append(table(["driver", "cell", "unit", "buffers", "um2", "leaves", "pins served"], rows, "lllrrrl"))
        out.append("")
        rows = []
        gathered = sorted(by_group.items(), key=lambda item: (-sum(cell_area(name) for name in item[1]), item[0]))
        for group, cells in gathered[:arguments.top + 4]:
            rows.append([group, len(cells), fmt_area(sum(cell_area(name) for name in cells))]
                        + [fmt_mw(value) for value in power_of(cells)])
        out.append(table(["drivers gathered, largest area first", "buffers", "um2"]
                         + [f"mW {period}" for period, _ in powers], rows, "lrr" + "r" * len(powers)))
        out.append("")
        ends = Counter()
        for name in members:
            ends.update({pin_kind(leaf, final, classes) for leaf in records[name][1]})
        out.append("Buffers by the kind of pin they serve (a buffer may serve several): "
                   + ", ".join(f"{kind} {count}" for kind, count in ranked(ends)) + ".")
        out.append("")

    # Causes
    out += ["Buffers by cause", "----------------", "",
            "Groups over every repair, for the estimates of what a change at the cause could remove. A "
            "buffer can fall in more than one group.", ""]
    causes = cause_groups(records, kinds, classes, root_leaves, root_span, final)
    rows = []
    for label, cells in causes:
        if not cells:
            rows.append([label, "none", "-", "-", "-"] + ["-" for _ in powers] + ["-"])
            continue
        leaves = sorted(len(root_leaves[records[name][0][1]]) for name in cells)
        spans = sorted(root_span[records[name][0][1]] for name in cells)
        gathered = Counter(group_of(records[name][0], unit, classes) for name in cells)
        rows.append([label, len(cells), fmt_area(sum(cell_area(name) for name in cells)),
                     leaves[len(leaves) // 2], f"{spans[len(spans) // 2]:.0f}"]
                    + [fmt_mw(value) for value in power_of(cells)]
                    + ["; ".join(f"{group} {count}" for group, count in ranked(gathered)[:2])])
    out.append(table(["cause", "buffers", "um2", "median leaves", "median span um"]
                     + [f"mW {period}" for period, _ in powers] + ["most buffers behind"], rows,
                     "lrrrr" + "r" * len(powers) + "l"))
    out.append("")

    # Clock nets at both ends of the scan hold buffers
    def clock_net(name):
        nets = [net for pin, direction, net in instances[name][1] if pin == "CLK"]
        return nets[0] if nets else None

    scan_hold = dict(causes)["hold, scan paths alone (SCD pins)"]
    apart = 0
    for name in scan_hold:
        launch = clock_net(records[name][0][1].rsplit("/", 1)[0])
        if any(clock_net(leaf[0]) != launch for leaf in records[name][1]):
            apart += 1
    out.append(f"Of the {len(scan_hold)} hold buffers on scan paths alone, {apart} lie between flops whose clock "
               "pins hang from different clock nets.")
    out.append("")

    print("\n".join(out))


def pin_kind(leaf, final, classes):
    name, pin = leaf
    if name == "port":
        return "output port"
    label = classes[name]
    pin = re.sub(r"\[\d+\]$", "", pin)
    if label == "macros":
        return f"SRAM {pin}"
    if label == "flip-flops":
        return f"flop {pin}"
    if label == "clock gates":
        return f"clock gate {pin}"
    return label


def ranked(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def leaf_summary(leaves, final, classes):
    kinds = Counter(pin_kind(leaf, final, classes) for leaf in leaves)
    return ", ".join(f"{kind} {count}" for kind, count in ranked(kinds)[:3])


def cause_groups(records, kinds, classes, root_leaves, root_span, final):
    def leaf_kinds(name):
        return {pin_kind(leaf, final, classes) for leaf in records[name][1]}

    def root(name):
        return records[name][0]

    def from_class(name, label):
        return root(name)[0] == "pin" and classes[root(name)[1].rsplit("/", 1)[0]] == label

    def memories(name):
        return {leaf[0] for leaf in root_leaves[root(name)[1]] if leaf[0] != "port" and classes[leaf[0]] == "macros"}

    every = sorted(kinds)
    placement = [name for name in every if kinds[name][1] == "timing-driven placement"]
    near = [name for name in placement if root_span[root(name)[1]] < 100 and len(root_leaves[root(name)[1]]) <= 8]
    hold = [name for name in every if "hold" in kinds[name][1]]
    other = [name for name in every if "hold" not in kinds[name][1]]
    scan_tree = {name for name in every if kinds[name][1] == "scan enable tree"}
    return [
        ("scan_en, the tree of the scan stitch", sorted(scan_tree)),
        ("scan_en, repair buffers on the tree", [name for name in every if root(name)[:2] == ("port", "scan_en")
                                                 and name not in scan_tree]),
        ("test_mode", [name for name in every if root(name)[:2] == ("port", "test_mode")]),
        ("hold, from input ports", [name for name in hold if root(name)[0] == "port"]),
        ("hold, scan paths alone (SCD pins)", [name for name in hold if root(name)[0] != "port"
                                               and leaf_kinds(name) == {"flop SCD"}]),
        ("hold, from SRAM read data", [name for name in hold if from_class(name, "macros")]),
        ("hold, other", [name for name in hold if root(name)[0] != "port" and leaf_kinds(name) != {"flop SCD"}
                         and not from_class(name, "macros")]),
        ("not hold, from SRAM read data", [name for name in other if from_class(name, "macros")]),
        ("not hold, into SRAM inputs", [name for name in other if not from_class(name, "macros")
                                        and any(kind.startswith("SRAM") for kind in leaf_kinds(name))]),
        ("not hold, drivers of 33 leaves or more but scan_en",
         [name for name in other if len(root_leaves[root(name)[1]]) > 32 and root(name)[:2] != ("port", "scan_en")]),
        ("not hold, input ports but scan_en", [name for name in other if root(name)[0] == "port"
                                               and root(name)[1] not in ("scan_en", "test_mode")]),
        ("not hold, into output ports", [name for name in other if "output port" in leaf_kinds(name)]),
        ("drivers that reach two SRAMs or more", [name for name in every if len(memories(name)) >= 2]),
        ("timing-driven placement, under 100 um and 8 leaves", near),
        ("timing-driven placement, the rest", sorted(set(placement) - set(near))),
    ]


if __name__ == "__main__":
    sys.exit(main())
