#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist and check them."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# A synchronizer's data cone is followed through this many gates, enough for
# a synchronous reset in front of its first stage.
CROSSING_DEPTH = 2


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    @property
    def sequential(self):
        return self.flop or self.latch or self.clock_gate

    @property
    def logic(self):
        return (not self.sequential and bool(self.outputs)
                and all(pin in self.functions for pin in self.outputs))

    def follower(self):
        """Input and inversion of a buffer or inverter, else None."""
        if not self.logic or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions[self.outputs[0]].replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == source:
            return source, False
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return source, True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"ff\s*\(|ff_bank\s*\(", text):
                        cell.flop = True
                    elif re.match(r"latch\s*\(|latch_bank\s*\(", text):
                        cell.latch = True
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)', text)
                        if match and pin not in cell.directions:
                            cell.directions[pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match and pin not in cell.functions:
                            cell.functions[pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise CheckError("no cells read from the Liberty files")
    return cells


# Netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias[net], root
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("port:"):
                self.alias[second] = first
            else:
                self.alias[first] = second


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    netlist = Netlist()
    ranges = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(base):
        if base in ranges:
            high, low = ranges[base]
            step = 1 if high >= low else -1
            return [f"{base}[{index}]" for index in range(high, low - step, -step)]
        return [base]

    def expression(at):
        """Net bits of one expression from tokens[at], MSB first, and the next index."""
        token = tokens[at]
        if token == "{":
            result = []
            at += 1
            while tokens[at] != "}":
                part, at = expression(at)
                result.extend(part)
                if tokens[at] == ",":
                    at += 1
            return result, at + 1
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
            value = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)], at + 1
        base = name(token)
        at += 1
        if tokens[at] == "[":
            high = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                low = int(tokens[at + 3])
                step = 1 if high >= low else -1
                return [f"{base}[{index}]" for index in range(high, low - step, -step)], at + 5
            return [f"{base}[{high}]"], at + 3
        return bits(base), at

    # Find the module
    while position < len(tokens):
        if tokens[position] == "module" and name(tokens[position + 1]) == top:
            break
        position += 1
    else:
        raise CheckError(f"module {top} not found in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    while position < len(tokens) and tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "reg", "logic"):
            position += 1
            high = low = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    base = name(tokens[position])
                    if high is not None:
                        ranges[base] = (high, low)
                    if keyword in ("input", "output", "inout"):
                        for bit in bits(base):
                            netlist.ports[bit] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = expression(position + 1)
            if tokens[position] != "=":
                raise CheckError(f"unparsed assign near token {position}")
            right, position = expression(position + 1)
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths near token {position}")
            for first, second in zip(left, right):
                netlist.join(first, second)
            position += 1
        else:
            cell = name(keyword)
            instance = name(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                raise CheckError(f"parameters on instance {instance}")
            if tokens[position] != "(":
                raise CheckError(f"unparsed statement at {keyword} {instance}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise CheckError(f"connection by order on {instance}")
                pin = name(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = expression(position)
                position += 1
            position += 2
            netlist.instances[instance] = (cell, pins)

    for port in netlist.ports:
        netlist.join(port, f"port:{port}")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, way in netlist.ports.items():
            net = netlist.find(port)
            if way == "input":
                self.driver[net] = ("port", port)
            elif way == "output":
                self.loads[net].append(("port", port))
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if re.search(r"__(tap|fill|decap|diode)", cell_name) or cell_name.endswith("tapvpwrvgnd_1"):
                    continue
                raise CheckError(f"cell {cell_name} of {instance} is in no Liberty file")
            self.cells[instance] = cell
            self.pins[instance] = {}
            for pin, nets in pins.items():
                way = cell.directions.get(pin)
                if way is None:
                    continue
                for index, net in enumerate(nets):
                    net = netlist.find(net)
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.pins[instance][key] = net
                    if net.startswith("const:"):
                        continue
                    if way == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (instance, key)
                    else:
                        self.loads[net].append((instance, key))

    def port_net(self, port):
        for net, driver in self.driver.items():
            if driver == ("port", port):
                return net
        return None

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def is_flop(self, instance):
        cell = self.cells[instance]
        return cell.flop

    def is_scan_flop(self, instance):
        cell = self.cells[instance]
        return cell.flop and {"SCD", "SCE", "CLK"} <= set(cell.directions)

    def is_mux(self, instance):
        return {"A0", "A1", "S", "X"} <= set(self.cells[instance].directions) and len(self.cells[instance].inputs) == 3

    def source(self, net):
        """First driver that is neither a buffer nor an inverter, and the inversion."""
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "port":
                return driver, inverted
            follower = self.cells[instance].follower()
            if follower is None:
                return driver, inverted
            inverted ^= follower[1]
            net = self.net(instance, follower[0])
        return None, inverted

    def forward(self, net):
        """Every load behind buffers and inverters, with its inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                follower = None if instance == "port" else self.cells[instance].follower()
                if follower is not None:
                    output = self.net(instance, self.cells[instance].outputs[0])
                    if output is not None:
                        pending.append((output, inverted ^ follower[1]))
                else:
                    found.append((instance, pin, inverted))
        return found

    def shift_clock(self, instance):
        """Clock source of a flop with test_mode at 1."""
        net = self.net(instance, "CLK")
        inverted = False
        for _ in range(64):
            driver, flipped = self.source(net)
            inverted ^= flipped
            if driver is None:
                return None, inverted
            if driver[0] == "port":
                return driver[1], inverted
            gate, pin = driver
            cell = self.cells[gate]
            if cell.clock_gate:
                net = self.net(gate, "CLK")
            elif self.is_mux(gate) and self.source(self.net(gate, "S")) == (("port", "test_mode"), False):
                net = self.net(gate, "A1")
            else:
                return f"{gate}/{pin}", inverted
        return None, inverted

    def domain(self, instance):
        """Functional clock source of a flop, the test clock mux counting as one."""
        net = self.net(instance, "CLK")
        for _ in range(64):
            driver, _ = self.source(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            gate, pin = driver
            if self.cells[gate].clock_gate:
                net = self.net(gate, "CLK")
            else:
                return f"{gate}/{pin}"
        return None

    def single_load(self, instance):
        found = None
        pending = [self.net(instance, "Q")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > 64:
                return None
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        continue
                    return None
                cell = self.cells[load]
                if self.is_flop(load):
                    if pin in ("SCD", "SCE"):
                        continue
                    if pin == "CLK" or (found is not None and found != load):
                        return None
                    found = load
                elif cell.logic:
                    pending.extend(self.net(load, output) for output in cell.outputs)
                else:
                    return None
        return found

    def crossing_input(self, instance):
        domain = self.domain(instance)
        pending = [(self.net(instance, pin), 0) for pin in ("D", "DE") if self.net(instance, pin)]
        while pending:
            net, depth = pending.pop()
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                return True
            gate, _ = driver
            cell = self.cells[gate]
            if self.is_flop(gate):
                if self.domain(gate) != domain:
                    return True
                continue
            if not cell.logic:
                continue
            if cell.follower() is None:
                depth += 1
            if depth > CROSSING_DEPTH:
                continue
            pending.extend((self.net(gate, pin), depth) for pin in cell.inputs if self.net(gate, pin))
        return False

    def synchronizer_first(self, instance):
        following = self.single_load(instance)
        return (following is not None and self.domain(following) == self.domain(instance)
                and self.crossing_input(instance))


# Chains

def trace_chain(design, index, errors):
    """Flops from scan_in[index] on, and whether the chain reaches scan_out[index]."""
    members = []
    start = f"scan_in[{index}]"
    current = design.port_net(start)
    if current is None:
        errors.append(f"chain {index}: {start} reaches nothing")
        return members, False
    seen = set()
    while True:
        loads = design.forward(current)
        scan_loads = [(instance, inverted) for instance, pin, inverted in loads
                      if instance != "port" and pin == "SCD" and design.is_scan_flop(instance)]
        outputs = [pin for instance, pin, inverted in loads if instance == "port" and pin.startswith("scan_out")]
        inverted_outputs = [pin for instance, pin, inverted in loads if instance == "port" and inverted]
        where = members[-1] if members else start
        if len(scan_loads) > 1:
            errors.append(f"chain {index}: {where} drives {len(scan_loads)} scan inputs")
            return members, False
        if scan_loads and outputs:
            errors.append(f"chain {index}: {where} drives both a scan input and {outputs[0]}")
            return members, False
        if not scan_loads:
            if outputs != [f"scan_out[{index}]"] or inverted_outputs:
                errors.append(f"chain {index}: ends at {where}, which drives {outputs or 'no scan output'}")
                return members, False
            return members, True
        instance, inverted = scan_loads[0]
        if inverted:
            errors.append(f"chain {index}: inverted link into {instance}")
        if instance in seen:
            errors.append(f"chain {index}: loops at {instance}")
            return members, False
        seen.add(instance)
        members.append(instance)
        current = design.net(instance, "Q")
        if current is None:
            errors.append(f"chain {index}: {instance} has no output")
            return members, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist from the layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--top", default="marabou_pcc")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=1.1, help="longest over shortest chain, at most")
    parser.add_argument("--lengths", help="write the chain lengths here, one a line")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        design = Design(read_netlist(arguments.netlist, arguments.top), cells)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_scan: cannot read the design: {error}", file=sys.stderr)
        return 2

    errors = []
    flops = sorted(instance for instance in design.cells if design.is_flop(instance))
    scan_flops = [instance for instance in flops if design.is_scan_flop(instance)]
    for instance in sorted(set(flops) - set(scan_flops)):
        errors.append(f"{instance} is not a scan flop")
    if not flops:
        errors.append("no flops found")

    # Shift clock and enable
    for instance in flops:
        clock, inverted = design.shift_clock(instance)
        if clock != "clk" or inverted:
            errors.append(f"{instance} shifts on {clock}{' inverted' if inverted else ''}, not clk")
    enable_pins = set()
    enable_net = design.port_net("scan_en")
    if enable_net is not None:
        for instance, pin, inverted in design.forward(enable_net):
            if not inverted and instance != "port":
                enable_pins.add((instance, pin))
    for instance in scan_flops:
        if (instance, "SCE") not in enable_pins:
            errors.append(f"{instance}/SCE is not driven from scan_en")

    # Chains
    traces = [trace_chain(design, index, errors) for index in range(arguments.chains)]
    chains = [members for members, _ in traces]
    owner = {}
    for index, members in enumerate(chains):
        for instance in members:
            if instance in owner:
                errors.append(f"{instance} is on chains {owner[instance]} and {index}")
            owner[instance] = index
    missing = [instance for instance in scan_flops if instance not in owner]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    lengths = [len(members) for members in chains]
    print(f"{'chain':>5} {'flops':>6}  first / last")
    for index, members in enumerate(chains):
        ends = f"{members[0]} / {members[-1]}" if members else "-"
        print(f"{index:>5} {lengths[index]:>6}  {ends}")
    print(f"flops {len(flops)}, scan flops {len(scan_flops)}, on chains {len(owner)}")
    if min(lengths) == 0:
        errors.append("a chain is empty")
    else:
        ratio = max(lengths) / min(lengths)
        print(f"balance {ratio:.3f} (limit {arguments.balance})")
        if ratio > arguments.balance:
            errors.append(f"chains out of balance: {max(lengths)} against {min(lengths)}")

    # Chain ends
    first_stages = [instance for instance in scan_flops if design.synchronizer_first(instance)]
    print(f"{len(first_stages)} flops count as the first stage of a synchronizer")
    for index, (members, complete) in enumerate(traces):
        if complete and members and members[-1] in first_stages:
            errors.append(f"chain {index} ends on {members[-1]}, the first stage of a synchronizer")

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            handle.write("".join(f"{length}\n" for length in lengths))

    for error in errors[:40]:
        print(f"FAIL {error}")
    if len(errors) > 40:
        print(f"FAIL ... {len(errors) - 40} more")
    print("scan chains: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
