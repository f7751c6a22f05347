#!/usr/bin/env python3
"""Joined pins that the router of an ECO route found no access point for.

The router's message names one pin and counts the rest by cell, pin and
orientation, so every joined pin that fits a count is taken. A pin freed
once on met1 and shut in again is freed on met2 as well. Exit 2 when the log
holds no such message, so that the caller can tell it from other failures.
"""

import argparse
import re
import sys


def shut(arguments):
    """Boxes of the joined pins that the router found no access point for.
    Its message names one pin and counts the rest by cell, pin and
    orientation, so every joined pin that fits a count is taken."""
    text = open(arguments.log).read()
    named = set(re.findall(r"No access point for (\S+) \(", text))
    kinds = set()
    for summary in re.findall(r"pins? ha(?:s|ve) none \((.*?)\)\.", text):
        for item in summary.split(", "):
            match = re.match(r"(\S+)/(\S+) (\S+): \d+$", item)
            if not match:
                raise SystemExit("cannot read the access summary item " + item)
            kinds.add(match.groups())
    if not named and not kinds:
        print("no pin without access in " + arguments.log)
        return 2
    # A pin freed once on met1 and shut in again is freed on met2 as well.
    freed = {}
    try:
        for line in open(arguments.output):
            words = line.split()
            if words:
                freed[words[4]] = words
    except FileNotFoundError:
        pass
    count = 0
    for line in open(arguments.pins):
        x1, y1, x2, y2, pin, master, orient = line.split()
        cell_pin = pin.rsplit("/", 1)[1]
        if pin in named or (master, cell_pin, orient) in kinds:
            layers = "met1,met2" if pin in freed else "met1"
            freed[pin] = [x1, y1, x2, y2, pin, layers]
            print("%s without access: held nets on %s over it are routed again" % (pin, layers))
            count += 1
    if count == 0:
        raise SystemExit("the pins without access are none of the joined pins")
    with open(arguments.output, "w") as handle:
        for words in freed.values():
            handle.write(" ".join(words) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the route that found pins without access")
    parser.add_argument("--pins", required=True, help="joined pins: x1 y1 x2 y2 instance/pin cell orientation")
    parser.add_argument("--output", required=True, help="file of the pins' boxes and layers, added to")
    return shut(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
