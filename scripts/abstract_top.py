#!/usr/bin/env python3
"""Write a top netlist that holds the block's abstract with every port passed straight through.

The ports are taken from the block's netlist view, and the abstract's LEF and
Liberty must list the same signal pins with the same directions.
"""

import argparse
import re
import sys


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, module):
    # The declarations come before the first cell, so the rest is not read.
    text = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                if not inside:
                    continue
            if re.match(r"\s*(wire|sky130_|endmodule)", line):
                break
            text.append(line)
    if not inside:
        sys.exit(f"abstract_top: no module {module} in {path}")

    ports = {}
    declared = []
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", "".join(text)):
        for name in (word.strip() for word in names.split(",")):
            if name in ports:
                sys.exit(f"abstract_top: port {name} declared twice in {path}")
            width = (int(high), int(low)) if high else (None, None)
            ports[name] = (direction, width)
            declared.append(name)
    if not ports:
        sys.exit(f"abstract_top: module {module} in {path} declares no ports")
    return declared, ports


def lef_pins(path, module):
    pins = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == module and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {}
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if not pins:
        sys.exit(f"abstract_top: no pins of {module} in {path}")
    signals = {}
    for name, fields in pins.items():
        if fields.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            continue
        signals[name] = fields.get("DIRECTION", "").lower()
    return signals


def liberty_pins(path, module):
    with open(path) as liberty:
        text = liberty.read()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([\w]+)"?\s*\)\s*\{([^}]*)\}', text):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not (high and low):
            sys.exit(f"abstract_top: bus type {name} in {path} has no bit range")
        widths[name] = (int(high.group(1)), int(low.group(1)))

    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(module)}"?\s*\)', text)
    if not start:
        sys.exit(f"abstract_top: no cell {module} in {path}")
    cell = text[start.end():]

    # Pins and buses one level below the cell
    signals = {}
    group = re.compile(r'(?<!\w)(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    attribute = re.compile(r"(direction|bus_type)\s*:\s*\"?(\w+)\"?\s*;")
    position = cell.index("{") + 1
    depth = 1
    current = None
    while depth > 0 and position < len(cell):
        if depth == 1:
            match = group.match(cell, position)
            if match:
                current = [match.group(1), match.group(2), None, None]
                depth = 2
                position = match.end()
                continue
        character = cell[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 1 and current:
                kind, name, direction, bus_type = current
                if kind == "bus":
                    if bus_type not in widths:
                        sys.exit(f"abstract_top: bus {name} in {path} has no known bus_type")
                    bits = expand(name, *widths[bus_type])
                else:
                    bits = [name]
                for bit in bits:
                    signals[bit] = direction
                current = None
        elif depth == 2 and current:
            match = attribute.match(cell, position)
            if match:
                if match.group(1) == "direction":
                    current[2] = match.group(2)
                else:
                    current[3] = match.group(2)
                position = match.end()
                continue
        position += 1
    if not signals:
        sys.exit(f"abstract_top: cell {module} in {path} has no pins")
    return signals


def compare(view, pins, bits, path):
    errors = []
    for name in sorted(set(bits) - set(pins)):
        errors.append(f"{view} {path} lacks port {name}")
    for name in sorted(set(pins) - set(bits)):
        errors.append(f"{view} {path} has port {name}, which the netlist lacks")
    for name in sorted(set(pins) & set(bits)):
        if pins[name] != bits[name]:
            errors.append(f"{view} {path} has {name} as {pins[name]}, the netlist as {bits[name]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist view")
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--liberty", required=True, help="the block's Liberty abstract")
    parser.add_argument("--block", required=True, help="module and cell name of the block")
    parser.add_argument("--top", default="abstract_top", help="module name of the top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    declared, ports = netlist_ports(arguments.netlist, arguments.block)
    bits = {}
    for name in declared:
        direction, width = ports[name]
        for bit in expand(name, *width):
            bits[bit] = direction

    errors = compare("LEF", lef_pins(arguments.lef, arguments.block), bits, arguments.lef)
    errors += compare("Liberty", liberty_pins(arguments.liberty, arguments.block), bits, arguments.liberty)
    if errors:
        for error in errors:
            print(f"abstract_top: {error}", file=sys.stderr)
        sys.exit(1)

    lines = [f"// Generated by scripts/abstract_top.py from {arguments.netlist}", ""]
    lines.append(f"module {arguments.top} ({', '.join(declared)});")
    for name in declared:
        direction, (high, low) = ports[name]
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in declared)
    lines.append(f"  {arguments.block} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"abstract_top: {len(declared)} ports ({len(bits)} bits) of {arguments.block} in {arguments.output}")


if __name__ == "__main__":
    main()
