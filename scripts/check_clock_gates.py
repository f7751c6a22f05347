#!/usr/bin/env python3
"""Check the clock gates of the lanes, memories and queue entries in a flat gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT = "sky130_fd_sc_hd__"
GATE_CELL = re.compile(rf"{KIT}s?dlclkp_\d+$")
BUFFER_CELL = re.compile(rf"{KIT}(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER_CELL = re.compile(rf"{KIT}(inv|clkinv|clkinvlp|bufinv)_\d+$")
TIE_CELL = re.compile(rf"{KIT}conb_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}

# Lane registers with a reset that run on the free clock and open the gate
LANE_CONTROL = {"valid", "busy", "out_valid"}

# Reorder write staging behind the write gate
WRITE_STAGING = ("bank_mask", "bank_address", "full_word.bank_reversed", "rotated_word.bank_source")

# Queue entries behind gates of their own: the output queue's entries after
# the head, and both entries of the pixel and coefficient queues
OUTPUT_QUEUE_ENTRIES = range(1, 7)
OUTPUT_QUEUE_FIELDS = ("queue_data", "queue_row", "queue_sof", "queue_last", "queue_frame_end")
INPUT_QUEUES = (("pixel", ("pixel_entry",)), ("coef", ("coef_entry", "coef_marker")))

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def plain(name):
    """Instance or net name with the escapes of either writer removed."""
    return re.sub(r"\\([\[\]./])", r"\1", name.lstrip("\\"))


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", plain(escaped))
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.module = None
        self.read(path)
        self.connect()

    def read(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s", text, flags=re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        for statement in self.statements(text):
            self.statement(list(tokens(statement)), statement)
        if self.module is None:
            raise NetlistError(f"{path}: no module")

    @staticmethod
    def statements(text):
        """Statements split at semicolons outside escaped names."""
        current = []
        position = 0
        for match in re.finditer(r"\\\S+|;|endmodule", text):
            if match.group(0) in (";", "endmodule"):
                current.append(text[position:match.start()])
                if match.group(0) == "endmodule":
                    current.append(" endmodule")
                yield "".join(current).strip()
                current = []
                position = match.end()
        rest = text[position:].strip()
        if rest:
            yield rest

    def statement(self, words, source):
        if not words:
            return
        kind, first = words[0]
        if first == "module":
            self.module = words[1][1]
        elif first == "endmodule":
            if len(words) != 1:
                raise NetlistError(f"unparsed statement: {source[:120]}")
        elif first in ("input", "output", "inout", "wire", "supply0", "supply1"):
            self.declaration(words, source)
        elif first == "assign":
            self.assignment(words, source)
        elif kind == "name" and len(words) > 3 and words[1][0] == "name" and words[2] == ("symbol", "("):
            self.instance(words, source)
        else:
            raise NetlistError(f"unparsed statement: {source[:120]}")

    def declaration(self, words, source):
        width = None
        index = 1
        if words[index] == ("symbol", "["):
            if len(words) < index + 5 or words[index + 2] != ("symbol", ":") or words[index + 4] != ("symbol", "]"):
                raise NetlistError(f"unparsed range: {source[:120]}")
            width = (int(words[index + 1][1]), int(words[index + 3][1]))
            index += 5
        for kind, value in words[index:]:
            if kind == "name":
                self.widths[value] = width
                if words[0][1] in ("input", "output", "inout"):
                    self.ports[value] = words[0][1]
            elif (kind, value) != ("symbol", ","):
                raise NetlistError(f"unparsed declaration: {source[:120]}")

    def bits(self, words, source):
        """Net bits of a connection expression, most significant first; None for a constant."""
        result = []
        index = 0
        while index < len(words):
            kind, value = words[index]
            if (kind, value) in (("symbol", "{"), ("symbol", "}"), ("symbol", ",")):
                index += 1
            elif kind == "number":
                size = re.match(r"(\d*)'", value)
                result.extend([None] * (int(size.group(1)) if size and size.group(1) else 1))
                index += 1
            elif kind == "name":
                if index + 1 < len(words) and words[index + 1] == ("symbol", "["):
                    close = words.index(("symbol", "]"), index)
                    inside = words[index + 2:close]
                    if len(inside) == 1:
                        result.append(f"{value}[{inside[0][1]}]")
                    elif len(inside) == 3 and inside[1] == ("symbol", ":"):
                        high, low = int(inside[0][1]), int(inside[2][1])
                        step = -1 if high >= low else 1
                        result.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        raise NetlistError(f"unparsed select: {source[:120]}")
                    index = close + 1
                else:
                    width = self.widths.get(value)
                    if width is None:
                        result.append(value)
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        result.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                    index += 1
            else:
                raise NetlistError(f"unparsed connection: {source[:120]}")
        return result

    def assignment(self, words, source):
        equal = words.index(("symbol", "="))
        left = self.bits(words[1:equal], source)
        right = self.bits(words[equal + 1:], source)
        if len(left) != len(right):
            raise NetlistError(f"unparsed assignment: {source[:120]}")
        for target, value in zip(left, right):
            self.aliases[target] = value

    def instance(self, words, source):
        cell = words[0][1]
        name = words[1][1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ("symbol", ","):
                index += 1
                continue
            if words[index] != ("symbol", ".") or words[index + 2] != ("symbol", "("):
                raise NetlistError(f"unparsed pin list of {name}: {source[:120]}")
            pin = words[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if words[end] == ("symbol", "("):
                    depth += 1
                elif words[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(words[index + 3:end], source)
            index = end + 1
        if words[-1] != ("symbol", ")"):
            raise NetlistError(f"unparsed instance {name}")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        for name, pins in self.pins.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        bits = self.pins[name].get(pin)
        if not bits or len(bits) != 1:
            return None
        return None if bits[0] is None else self.resolve(bits[0])

    def source(self, net):
        """First cell behind buffers and inverter pairs that drives a net, as
        (instance or port, inverted); the instance is None for a constant or an
        undriven net."""
        inverted = False
        for _ in range(1000):
            if net is None:
                return None, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return (net if self.ports.get(net) == "input" else None), inverted
            name, _pin = driver
            cell = self.cells[name]
            if BUFFER_CELL.match(cell):
                net = self.net(name, "A")
            elif INVERTER_CELL.match(cell):
                net = self.net(name, "A")
                inverted = not inverted
            else:
                return name, inverted
        raise NetlistError(f"buffer loop at {net}")

    def sinks(self, net):
        """Pins that a net reaches through buffers and inverter pairs. A pin
        behind an odd number of inverters is reported with the name
        'inverted'."""
        result = []
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            for name, pin in self.loads.get(current, []):
                if BUFFER_CELL.match(self.cells[name]):
                    pending.append((self.net(name, "X"), inverted))
                elif INVERTER_CELL.match(self.cells[name]):
                    pending.append((self.net(name, "Y"), not inverted))
                else:
                    result.append((name, "inverted" if inverted else pin))
        return result

    def is_flop(self, name):
        pins = self.pins[name]
        return ("CLK" in pins or "CLK_N" in pins) and ("Q" in pins or "Q_N" in pins) and "GCLK" not in pins


class Report:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, condition, good, bad):
        (self.passes if condition else self.misses).append(good if condition else bad)
        return condition


def clock_gate(netlist, net, prefix):
    """The gate behind a clock net and None, or None and the reason it is not
    a kit clock gate inside prefix that runs from the clk port with a real enable."""
    name, inverted = netlist.source(net)
    if name is None:
        return None, "clock is undriven or constant"
    if name not in netlist.cells:
        return None, f"clock comes from the {name} port, not from a clock gate"
    if not GATE_CELL.match(netlist.cells[name]):
        return None, f"clock comes from {name} ({netlist.cells[name]}), not from a clock gate"
    if not name.startswith(prefix):
        return None, f"clock gate {name} is outside {prefix}"
    if inverted:
        return None, f"clock from {name} is inverted"
    root, root_inverted = netlist.source(netlist.net(name, "CLK"))
    if root != "clk" or root_inverted:
        return None, f"clock gate {name} is not fed from the clk port (from {root})"
    enable, _ = netlist.source(netlist.net(name, "GATE"))
    if enable is None or (enable in netlist.cells and TIE_CELL.match(netlist.cells[enable])):
        return None, f"clock gate {name} has a constant enable"
    return name, None


def check_flops(netlist, report, flops, prefix, what):
    """Every flop must sit on one clock gate inside prefix."""
    if not report.check(flops, "", f"{what}: no registers found"):
        return
    gates = set()
    problems = []
    for flop in sorted(flops):
        pin = "CLK" if "CLK" in netlist.pins[flop] else "CLK_N"
        gate, problem = clock_gate(netlist, netlist.net(flop, pin), prefix)
        if gate is None:
            problems.append(f"{flop}: {problem}")
        else:
            gates.add(gate)
    if not report.check(not problems, "", f"{what}: {len(problems)} of {len(flops)} registers not gated, "
                        f"such as {problems[0] if problems else ''}"):
        return
    report.check(len(gates) == 1, f"{what}: {len(flops)} registers on {sorted(gates)[0]}",
                 f"{what}: registers spread over gates {sorted(gates)}")


def check_lane(netlist, report, lane):
    prefix = f"lanes[{lane}].u_lane."
    what = f"lane {lane}"
    gates = [name for name, cell in netlist.cells.items() if name.startswith(prefix) and GATE_CELL.match(cell)]
    if not report.check(len(gates) == 1, "", f"{what}: {len(gates)} clock gates under {prefix}, expected 1"):
        return
    data = []
    for name in netlist.cells:
        if not (name.startswith(prefix) and netlist.is_flop(name)):
            continue
        register = re.sub(r"(\[\d+\])*(\$.*)?$", "", name[len(prefix):])
        if register not in LANE_CONTROL:
            data.append(name)
    check_flops(netlist, report, data, prefix, f"{what} data")


def check_memory(netlist, report, label, prefix, ports):
    macro = prefix + "u_macro"
    if not report.check(netlist.cells.get(macro) == SRAM, "", f"{label}: no {SRAM} instance {macro}"):
        return
    gates = []
    for pin in ("clk0", "clk1"):
        gate, problem = clock_gate(netlist, netlist.net(macro, pin), prefix)
        if report.check(gate is not None, "", f"{label} macro {pin}: {problem}"):
            gates.append(gate)
    if len(gates) == 2:
        report.check(gates[0] == gates[1], f"{label}: macro clock on {gates[0]}",
                     f"{label}: macro clock pins on different gates {gates}")

    for port in (0, 1):
        flops = set()
        unregistered = []
        bits = netlist.pins[macro].get(f"dout{port}", [])
        if port not in ports and not any(bit and netlist.sinks(netlist.resolve(bit)) for bit in bits):
            continue
        for bit in bits:
            if bit is None:
                continue
            sinks = netlist.sinks(netlist.resolve(bit))
            if not sinks and port in ports:
                unregistered.append(f"{bit} (no load)")
            for name, pin in sinks:
                if netlist.is_flop(name) and pin == "D":
                    flops.add(name)
                else:
                    unregistered.append(f"{bit} -> {name}.{pin}")
        if not report.check(len(bits) == 32 and not unregistered, "",
                            f"{label}: port {port} read data not registered: "
                            f"{', '.join(unregistered[:4]) or f'{len(bits)} bits'}"):
            continue
        check_flops(netlist, report, flops, prefix, f"{label} port {port} read data")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or final netlist of marabou_pcc")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 2

    report = Report()
    width = netlist.widths.get("pix_data")
    lanes = (width[0] - width[1] + 1) // 12 if width else 0
    if not report.check(lanes in (6, 7, 8), f"LANES {lanes} from pix_data",
                        f"cannot tell LANES from pix_data ({width})"):
        lanes = 0

    for lane in range(lanes):
        check_lane(netlist, report, lane)

    for copy in range((lanes + 1) // 2):
        ports = (0, 1) if 2 * copy + 1 < lanes else (0,)
        check_memory(netlist, report, f"T{copy}", f"u_table.copies[{copy}].u_copy.", ports)
    for bank in range(4):
        check_memory(netlist, report, f"R{bank}", f"u_reorder.banks[{bank}].u_bank.", (1,))
    for memory in range(2):
        check_memory(netlist, report, f"G{memory}", f"u_gap.u_g{memory}.", (0, 1))

    staging = [name for name in netlist.cells
               if netlist.is_flop(name) and any(name.startswith(f"u_reorder.{register}") for register in WRITE_STAGING)]
    check_flops(netlist, report, staging, "u_reorder.u_write_gate.", "reorder write staging")

    flops = [name for name in netlist.cells if netlist.is_flop(name)]
    for entry in OUTPUT_QUEUE_ENTRIES:
        fields = "|".join(OUTPUT_QUEUE_FIELDS)
        entry_flops = [name for name in flops if re.match(rf"u_remap\.({fields})\[{entry}\]", name)]
        check_flops(netlist, report, entry_flops, f"u_remap.entries[{entry}].body.", f"output queue entry {entry}")
    for queue, registers in INPUT_QUEUES:
        for entry in range(2):
            entry_flops = [name for name in flops if re.match(rf"u_input\.({'|'.join(registers)})\[{entry}\]", name)]
            check_flops(netlist, report, entry_flops, f"u_input.{queue}_entries[{entry}].", f"{queue} queue entry {entry}")

    macros = sorted(name for name, cell in netlist.cells.items() if cell == SRAM)
    expected = (lanes + 1) // 2 + 6
    report.check(len(macros) == expected, f"{len(macros)} memories", f"{len(macros)} memories, expected {expected}")

    for line in report.passes:
        if line:
            print(f"ok   {line}")
    for line in report.misses:
        print(f"MISS {line}")
    gates = sum(1 for cell in netlist.cells.values() if GATE_CELL.match(cell))
    if report.misses:
        print(f"clock gate check: {len(report.misses)} misses ({gates} gates in the netlist)")
        return 1
    print(f"clock gate check: pass ({gates} gates in the netlist)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
