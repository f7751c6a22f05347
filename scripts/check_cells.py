#!/usr/bin/env python3
"""Check that every cell of a Verilog netlist or a DEF is on the approved list."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8"]

# Statements of a module body that are not instances
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "genvar", "integer", "real", "specify", "endspecify", "initial", "always",
    "function", "task", "generate", "endgenerate", "timeunit", "timeprecision",
}

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z0-9_$]+|"(?:[^"\\]|\\.)*"|\d[\w\']*|\S')


def fail(message):
    print(f"check_cells: {message}", file=sys.stderr)
    sys.exit(2)


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def verilog_instances(text):
    """Return [(cell, instance)] of every leaf instance; instances of modules defined in the file are hierarchy."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    defined = set()
    found = []
    statement = []
    in_module = False
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if statement:
                fail(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            in_module = False
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if len(statement) < 2:
                fail("module without a name")
            defined.add(strip_name(statement[1]))
            in_module = True
        elif not in_module:
            fail(f"statement outside a module: {' '.join(statement[:8])}")
        elif head in KEYWORDS:
            pass
        elif len(statement) >= 3 and statement[1] == "#":
            depth = 0
            for position, item in enumerate(statement[2:], start=2):
                depth += (item == "(") - (item == ")")
                if depth == 0:
                    break
            if position + 1 >= len(statement):
                fail(f"unreadable instance: {' '.join(statement[:8])}")
            found.append((strip_name(head), strip_name(statement[position + 1])))
        elif len(statement) >= 3 and statement[2] in ("(", "["):
            found.append((strip_name(head), strip_name(statement[1])))
        elif len(statement) >= 2 and statement[1] == "(":
            found.append((strip_name(head), "(unnamed primitive)"))
        else:
            fail(f"unreadable statement: {' '.join(statement[:8])}")
        statement = []
    if statement:
        fail("the file ends inside a statement")
    if not defined:
        fail("no module in the netlist")
    return [(cell, name) for cell, name in found if cell not in defined]


def def_instances(text):
    """Return [(cell, instance)] of the COMPONENTS section."""
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        fail("no COMPONENTS section in the DEF")
    declared = int(match.group(1))
    found = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unreadable component: {' '.join(words[:6])}")
        found.append((words[2], words[1]))
    if len(found) != declared:
        fail(f"COMPONENTS declares {declared} and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--list", type=Path, default=Path("build/cells/approved.txt"))
    parser.add_argument("--macro", action="append", help="macro allowed by name (repeat)")
    args = parser.parse_args()

    if not args.list.is_file():
        fail(f"missing {args.list}; run scripts/cell_list.py first")
    approved = {line.strip() for line in args.list.read_text().splitlines() if line.strip()}
    if not approved:
        fail(f"{args.list} is empty")
    allowed = approved | set(args.macro or DEFAULT_MACROS)

    if not args.design.is_file():
        fail(f"missing {args.design}")
    text = args.design.read_text(errors="replace")
    if args.design.suffix.lower() == ".def":
        instances = def_instances(text)
    else:
        instances = verilog_instances(text)
    if not instances:
        fail(f"no cell instance in {args.design}")

    outside = defaultdict(list)
    for cell, name in instances:
        if cell not in allowed:
            outside[cell].append(name)
    counts = Counter(cell for cell, _ in instances)
    macros = sum(counts[name] for name in set(args.macro or DEFAULT_MACROS))
    print(f"check_cells: {args.design}: {len(instances)} instances of {len(counts)} cells, {macros} macros")

    if outside:
        for cell in sorted(outside):
            names = outside[cell]
            shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
            print(f"  not approved: {cell} x{len(names)} ({shown})")
        print(f"check_cells: FAIL, {sum(map(len, outside.values()))} instances outside the list")
        sys.exit(1)
    print("check_cells: PASS, every instance is on the list")


if __name__ == "__main__":
    main()
