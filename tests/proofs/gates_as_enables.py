#!/usr/bin/env python3
"""Copy an RTL file with every flop behind a clock gate moved onto clk with the gate's enable.

The kit's gate cell passes the clock in a cycle where GATE or SCE is 1, so a
flop on the gated clock loads exactly when a flop on clk with that enable
does. The copy stops with an error if any always_ff is left on another clock.
"""

import re
import sys
from pathlib import Path

GATE = re.compile(r"pcc_clock_gate\s+\w+\s*\((?P<pins>.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)")
FLOP = re.compile(r"always_ff @\(posedge (\w+)\)")


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Gated clocks and their enables
    enables = {}
    for gate in GATE.finditer(text):
        pins = dict((name, value.strip()) for name, value in PIN.findall(gate.group("pins")))
        if pins.keys() != {"clk", "enable", "test_enable", "gated_clk"} or pins["clk"] != "clk":
            sys.exit(f"{source}: clock gate with pins {pins} not understood")
        enables[pins["gated_clk"]] = f"({pins['enable']}) | {pins['test_enable']}"

    for clock, enable in enables.items():
        text = text.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk) if ({enable}) begin")

    left = sorted(set(clock for clock in FLOP.findall(text) if clock != "clk"))
    if left:
        sys.exit(f"{source}: always_ff still on {', '.join(left)}")
    target.write_text(text)


if __name__ == "__main__":
    main()
