#!/usr/bin/env python3
"""Check that the clock cells of a DEF stand where the clock tree stage left them."""

import argparse
import re
import sys
from pathlib import Path

from check_spares import InputError, read_def, read_lef, signal_pins

# Buffers, inverters, clock gates and muxes carry a clock on, as in
# flow/clock_plan.tcl.
CLOCK_CELL = re.compile(r"__(clk)?buf_\d+$|__bufbuf_|__clkdlybuf4s\d+_|__dlygate4sd\d_|__dlymetal6s\d+s_"
                        r"|__(clk)?inv(lp)?_|__s?dlclkp_|__mux2i?_")


def read_record(path, required_rows):
    """Instance, master, place and orientation of each recorded clock cell."""
    record = {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if len(words) != 5:
            raise InputError(f"{path}:{number}: expected instance master x y orientation")
        name, master, x, y, orient = words
        if name in record:
            raise InputError(f"{path}:{number}: {name} is recorded twice")
        try:
            record[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        except ValueError:
            raise InputError(f"{path}:{number}: unread place {x} {y}")
    if required_rows and not record:
        raise InputError(f"{path}: no clock cells recorded")
    return record


def clock_network(design, masters, ports):
    """Names of the cells reached from the clock ports through clock cells."""
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    todo = []
    for port in ports:
        if port not in design["ports"]:
            raise InputError(f"no port {port} in the DEF")
        todo.append(net_of.get(("PIN", port)))
        if todo[-1] is None:
            raise InputError(f"port {port} is on no net")
    seen = set()
    cells = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            component = design["components"].get(inst)
            if inst == "PIN" or component is None or not CLOCK_CELL.search(component["master"]):
                continue
            master = masters.get(component["master"])
            if master is None:
                raise InputError(f"{inst}: no LEF macro {component['master']}")
            if pin not in signal_pins(master, "INPUT") or inst in cells:
                continue
            cells.add(inst)
            for output in signal_pins(master, "OUTPUT"):
                if (inst, output) in net_of:
                    todo.append(net_of[(inst, output)])
    return cells


def place_text(entry, dbu):
    return f"({entry['x'] / dbu:.3f}, {entry['y'] / dbu:.3f}) {entry['orient']}"


def compare(name, expected, component, source, dbu, failures):
    if component["master"] != expected["master"]:
        failures.append(f"resized: {name} is {component['master']}, {source} has {expected['master']}")
    if (component["x"], component["y"], component["orient"]) != (expected["x"], expected["y"], expected["orient"]):
        distance = (abs(component["x"] - expected["x"]) + abs(component["y"] - expected["y"])) / dbu
        failures.append(f"moved: {name} at {place_text(component, dbu)}, {distance:.3f} um from "
                        f"{place_text(expected, dbu)} on {source}")
        return distance
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--record", required=True, help="clock cells at the end of the clock tree stage")
    parser.add_argument("--trim", required=True, help="cells kept by the insertion trim")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells")
    parser.add_argument("--port", action="append", required=True, help="clock port")
    args = parser.parse_args()

    try:
        masters = read_lef(args.cell_lef)
        record = read_record(args.record, True)
        trim = read_record(args.trim, False)
        design = read_def(args.def_path)
        network = clock_network(design, masters, args.port)
    except InputError as error:
        print(f"ERROR {error}")
        print("clock places: input unreadable, nothing checked")
        return 2

    dbu = design["dbu"]
    components = design["components"]
    failures = []
    worst = 0.0
    for name, expected in sorted(record.items()):
        component = components.get(name)
        if component is None:
            failures.append(f"missing: {name} ({expected['master']}) of the tree's record is not in the DEF")
            continue
        if name not in network:
            failures.append(f"network: {name} of the tree's record is no longer on a clock path")
        if name not in trim:
            worst = max(worst, compare(name, expected, component, "the tree's record", dbu, failures))

    # Cells of the trim, added or resized after routing
    print(f"Cells of the insertion trim: {len(trim)}")
    for name, expected in sorted(trim.items()):
        component = components.get(name)
        if component is None:
            failures.append(f"missing: {name} ({expected['master']}) of the trim's record is not in the DEF")
            continue
        before = record.get(name)
        origin = f"resized from {before['master']} at {place_text(before, dbu)}" if before else "added"
        print(f"  {name} {component['master']} at {place_text(component, dbu)}, {origin}")
        compare(name, expected, component, "the trim's record", dbu, failures)

    for name in sorted(network - set(record) - set(trim)):
        failures.append(f"added: {name} {components[name]['master']} at {place_text(components[name], dbu)} "
                        f"is on a clock path, but on neither record")

    print(f"Clock cells: {len(record)} on the tree's record, {len(network)} on clock paths in the DEF, "
          f"largest move {worst:.3f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"clock places: {len(failures)} failures")
        return 1
    print("clock places: every clock cell stands where the clock tree stage left it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
