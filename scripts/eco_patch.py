#!/usr/bin/env python3
"""Check a functional patch of a routed netlist against the new synthesis.

Finds the registers that the new synthesis adds or whose next state changes,
applies the hand-written patch (cells and reconnected pins) to the routed
netlist, and proves with an SMT solver that every such register has the new
synthesis's next state, over every value of the registers and inputs that
feed it, with the test inputs held. Random simulation finds the changed
registers, and so does any dependence on a new register or a new input.
The patch is then written as Tcl lists for the layout script. The formal
equivalence check of the final layout has the last word.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

import numpy

WIDTH = 4096
MASK = (1 << WIDTH) - 1

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


# Liberty

def read_liberty(path):
    """Return {cell: {"outputs": {pin: function or None}, "inputs": [...],
    "sequential": bool}}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = {"outputs": {}, "inputs": [], "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if match and depth == cell_depth + 1:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                    cell["sequential"] = True
                elif re.match(r'clock_gating_integrated_cell\s*:', stripped):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def parse_function(text):
    """Parse a Liberty function into a tree of ("var", name), ("const", 0/1),
    ("not", a), ("and", a, b), ("xor", a, b) and ("or", a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()'*+]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "(":
            node = either()
            take()
        elif token == "!":
            node = ("not", atom())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = atom()
        while peek() is not None and (peek() in ("&", "*", "(", "!") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, atom())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise RuntimeError("cannot read the function " + text)
    return tree


def evaluate_tree(tree, variables):
    kind = tree[0]
    if kind == "var":
        return variables[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate_tree(tree[1], variables) & MASK
    left = evaluate_tree(tree[1], variables)
    right = evaluate_tree(tree[2], variables)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_tree(tree, variables):
    kind = tree[0]
    if kind == "var":
        return variables[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_tree(tree[1], variables)
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return "(%s %s %s)" % (operator, smt_tree(tree[1], variables), smt_tree(tree[2], variables))


# Netlists

def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, pins in re.findall(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        assigns[clean(left)] = clean(right)
    return ports, instances, assigns


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


class Design:
    """Nets of a netlist with their drivers, and their simulated values."""

    def __init__(self, path, liberty, held):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.liberty = liberty
        self.held = held
        self.rebuild()

    def rebuild(self):
        self.driver = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.liberty.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                    self.drivers[net].append(name)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def is_register(self, name):
        master, pins = self.instances[name]
        cell = self.liberty.get(master)
        return cell is not None and cell["sequential"] and "GCLK" not in cell["outputs"] and "D" in pins

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self._inputs(current)
            missing = [item for item in needed if item not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError("loop through " + current)
                continue
            self.values[current] = self._evaluate(current)
            stack.pop()
        return self.values[net]

    def _inputs(self, net):
        if net in ("1'b0", "1'b1") or net in self.held:
            return []
        if net in self.assigns:
            return [self.assigns[net]]
        if net not in self.driver:
            return []
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.liberty[master]
        if cell["sequential"]:
            return []
        return [pins[item] for item in cell["inputs"] if item in pins]

    def _evaluate(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.held:
            return self.held[net]
        if net in self.assigns:
            return self.values[self.assigns[net]]
        if net not in self.driver:
            return free(net)
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.liberty[master]
        if cell["sequential"]:
            return free(name + "/" + pin)
        function = cell["outputs"][pin]
        if function is None:
            raise RuntimeError("no function for %s/%s" % (master, pin))
        variables = {item: self.values[pins[item]] for item in cell["inputs"] if item in pins}
        return evaluate_tree(tree_of(function), variables)

    def leaf_key(self, net):
        """Name of the free variable behind a net, or None for logic."""
        if net in ("1'b0", "1'b1") or net in self.held:
            return None
        if net in self.assigns:
            return None
        if net not in self.driver:
            return net
        name, pin = self.driver[net]
        if self.liberty[self.instances[name][0]]["sequential"]:
            return name + "/" + pin
        return None

    def smt(self, net, tag, lines, declared, defined):
        """Define the net's function over free variables, as SMT-LIB lines."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in defined:
                stack.pop()
                continue
            inputs = self._inputs(current)
            missing = [item for item in inputs if (tag, item) not in defined]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            symbol = "|%s:%s|" % (tag, current)
            if current == "1'b0" or (current in self.held and self.held[current] == 0):
                expression = "false"
            elif current == "1'b1" or current in self.held:
                expression = "true"
            elif current in self.assigns:
                expression = "|%s:%s|" % (tag, self.assigns[current])
            else:
                key = self.leaf_key(current)
                if key is not None:
                    variable = "|free:%s|" % key
                    if variable not in declared:
                        declared.add(variable)
                        lines.append("(declare-const %s Bool)" % variable)
                    expression = variable
                else:
                    name, pin = self.driver[current]
                    master, pins = self.instances[name]
                    cell = self.liberty[master]
                    variables = {item: "|%s:%s|" % (tag, pins[item]) for item in cell["inputs"] if item in pins}
                    expression = smt_tree(tree_of(cell["outputs"][pin]), variables)
            lines.append("(define-fun %s () Bool %s)" % (symbol, expression))
            defined.add((tag, current))
        return "|%s:%s|" % (tag, net)

    def next_state(self, register):
        """Next state of a register in functional mode."""
        master, pins = self.instances[register]
        base = master.split("__")[1].rsplit("_", 1)[0]
        current = free(register + "/Q")
        data = self.value(pins["D"])
        if base in ("dfxtp", "sdfxtp", "dfxbp", "sdfxbp"):
            return data
        if base in ("edfxtp", "sedfxtp", "edfxbp", "sedfxbp"):
            enable = self.value(pins["DE"])
            return (enable & data) | (~enable & current & MASK)
        raise RuntimeError("register %s of kind %s" % (register, master))


_trees = {}


def tree_of(function):
    if function not in _trees:
        _trees[function] = parse_function(function)
    return _trees[function]


GROUPS = 16
GROUP_WIDTH = WIDTH // GROUPS


_free = {}


def free(key):
    """Random values of a free variable. Each group of bits has its own
    density for each variable, so that wide products of literals are hit."""
    if key not in _free:
        seed = int.from_bytes(hashlib.sha256(("marabou:" + key).encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        densities = numpy.concatenate(([0.5, 0.5], generator.choice((0.02, 0.1, 0.3, 0.7, 0.9, 0.98),
                                                                      GROUPS - 2)))
        bits = generator.random(WIDTH) < numpy.repeat(densities, GROUP_WIDTH)
        _free[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return _free[key]


def informative(value):
    ones = bin(value).count("1")
    return WIDTH // 256 <= ones <= WIDTH - WIDTH // 256


def register_key(name):
    """Registers keep their names between the netlists."""
    return name


# Patch

def odb_name(name, ports):
    """Names as the layout database keeps them: brackets of a port bit are an
    index, other brackets are part of the name."""
    if name in ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise RuntimeError("cannot quote " + text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--patch", required=True, help="cells and connections of the change (TOML)")
    parser.add_argument("--liberty", action="append", required=True,
                        help="cells, then macros, whose outputs are taken as free")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or 1 in both netlists")
    parser.add_argument("--tcl", required=True, help="the change as Tcl lists for the layout script")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty[0])
    for path in args.liberty[1:]:
        for name, cell in read_liberty(path).items():
            cell["sequential"] = True
            liberty[name] = cell
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0
    with open(args.patch, "rb") as handle:
        patch = tomllib.load(handle)

    routed = Design(args.routed, liberty, held)
    synth = Design(args.synth, liberty, held)
    failures = []

    # New sources: the new registers, and inputs that only the new logic reads
    routed_registers = set(routed.registers())
    added = [register for register in synth.registers() if register not in routed_registers]
    removed = sorted(routed_registers - set(synth.registers()))
    if removed:
        failures.append("registers of the routed netlist missing in the synthesis: %s" % removed[:10])
    new_leaves = {register + "/Q" for register in added}
    for port, direction in synth.ports.items():
        if direction == "input" and synth.loads.get(port) and not routed.loads.get(port):
            new_leaves.add(port)

    depends = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends:
                stack.pop()
                continue
            key = synth.leaf_key(current)
            if key is not None:
                depends[current] = key in new_leaves
                stack.pop()
                continue
            inputs = synth._inputs(current)
            missing = [item for item in inputs if item not in depends]
            if missing:
                stack.extend(missing)
                continue
            depends[current] = any(depends[item] for item in inputs)
            stack.pop()
        return depends[net]

    # Registers whose next state differs by simulation, or that read a new source
    changed = []
    for register in synth.registers():
        if register in added:
            continue
        pins = synth.instances[register][1]
        if synth.next_state(register) != routed.next_state(register) or any(
                depends_on_new(pins[pin]) for pin in ("D", "DE") if pin in pins):
            changed.append(register)

    # The patched netlist
    patched = Design(args.routed, liberty, held)
    cells = patch.get("cell", [])
    reconnects = patch.get("reconnect", [])
    for cell in cells:
        if cell["name"] in patched.instances:
            failures.append("cell %s is in the routed netlist already" % cell["name"])
        if cell["master"] not in liberty:
            failures.append("cell %s: no cell %s" % (cell["name"], cell["master"]))
            continue
        pins = dict(cell["pins"])
        near = cell.get("near")
        if near and not near.startswith("PIN ") and near not in routed.instances:
            failures.append("cell %s: no cell %s to stand near" % (cell["name"], near))
        if "clock" in cell:
            reference = routed.instances.get(cell["clock"])
            if reference is None:
                failures.append("cell %s: no clock register %s" % (cell["name"], cell["clock"]))
                continue
            pins["CLK"] = reference[1]["CLK"]
        patched.instances[cell["name"]] = (cell["master"], pins)
    for item in reconnects:
        if item["cell"] not in patched.instances:
            failures.append("reconnect: no cell %s" % item["cell"])
            continue
        patched.instances[item["cell"]][1][item["pin"]] = item["net"]
    patched.rebuild()
    if failures:
        fail(failures)

    # Every net of the change has a source
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in liberty[cell["master"]]["outputs"]:
                continue
            if net not in patched.driver and not (net in patched.ports and patched.ports[net] == "input"):
                failures.append("cell %s pin %s: net %s has no driver" % (cell["name"], pin, net))
    for net, drivers in patched.drivers.items():
        if len(drivers) > 1:
            failures.append("net %s has several drivers: %s" % (net, drivers))

    # Registers of the change
    patch_registers = {cell["name"] for cell in cells if patched.is_register(cell["name"])}
    for register in added:
        if register not in patch_registers:
            failures.append("register %s of the synthesis is not added" % register)
    for register in sorted(patch_registers - set(added)):
        failures.append("register %s is not in the synthesis" % register)
    for item in reconnects:
        if item["cell"] not in changed:
            failures.append("cell %s is reconnected but its register does not change" % item["cell"])
    if failures:
        fail(failures)

    # Next state of every added and changed register, proved
    for register in added + changed:
        if not proved_next_state(synth, patched, register):
            failures.append("register %s: next state differs from the synthesis" % register)
        else:
            print("proved: %s" % register)
    if failures:
        fail(failures)

    gates = [cell for cell in cells if not patched.is_register(cell["name"])]
    print("registers added: %d, changed: %d; cells added: %d (%d gates)"
          % (len(added), len(changed), len(cells), len(gates)))

    # Lists for the layout script
    ports = set(routed.ports)
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from %s\n" % args.patch)
        handle.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join("%s %s" % (pin, tcl_word(odb_name(net, ports)))
                            for pin, net in sorted(cell["pins"].items()))
            clock = tcl_word(odb_name(cell["clock"], ports)) if "clock" in cell else "{}"
            near = cell.get("near", "")
            if near.startswith("PIN "):
                near = "{PIN %s}" % near[4:]
            elif near:
                near = tcl_word(odb_name(near, ports))
            else:
                near = "{}"
            handle.write("  {%s %s {%s} %s %s}\n" % (tcl_word(odb_name(cell["name"], ports)), cell["master"],
                                                    pins, clock, near))
        handle.write("}\n")
        handle.write("set eco_reconnects {\n")
        for item in reconnects:
            handle.write("  {%s %s %s}\n" % (tcl_word(odb_name(item["cell"], ports)), item["pin"],
                                             tcl_word(odb_name(item["net"], ports))))
        handle.write("}\n")


def proved_next_state(first, second, register):
    lines = []
    declared = set()
    defined = set()
    states = []
    for design, tag in ((first, "a"), (second, "b")):
        master, pins = design.instances[register]
        data = design.smt(pins["D"], tag, lines, declared, defined)
        if "DE" in pins:
            enable = design.smt(pins["DE"], tag, lines, declared, defined)
            current = "|free:%s/Q|" % register
            if current not in declared:
                declared.add(current)
                lines.append("(declare-const %s Bool)" % current)
            states.append("(ite %s %s %s)" % (enable, data, current))
        else:
            states.append(data)
    lines.append("(assert (not (= %s %s)))" % tuple(states))
    lines.append("(check-sat)")
    return run_solver(lines, register)


def run_solver(lines, what):
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-smt2", "-T:300", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    answer = (result.stdout.strip().splitlines() or [""])[-1]
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise RuntimeError("no answer for %s: %s %s" % (what, result.stdout, result.stderr))


def fail(failures):
    for item in failures:
        print("ECO patch: " + item, file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
