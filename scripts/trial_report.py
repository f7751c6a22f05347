#!/usr/bin/env python3
"""Nets, slews and detours of the trial route against its limits.

nets: the nets whose wiring in the trial's DEF differs from the base's DEF,
new nets included, one a line with its kind (new or changed).
check: the count of those nets and the worst slew and detour of each, from
the measures that the layout tool wrote, as a table; exit 1 when the count
or a slew is over its limit.
"""

import argparse
import re
import sys

# Nets within one spare group have pins that nearly touch, and the box round
# the pins can be longer than their wire, so their ratios are left out of
# the second range.
LONG_SPAN = 50


def net_entries(path):
    """Name and text of each entry of the NETS section of a DEF."""
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("%s: no NETS section" % path)
    body = text[start.end():end.start()]
    entries = [entry.strip("\n") for entry in re.split(r"\n(?=    - )", body.rstrip("\n")) if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise SystemExit("%s: NETS counts %s entries, found %d" % (path, start.group(1), len(entries)))
    result = {}
    for entry in entries:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            raise SystemExit("%s: cannot read the net entry %s" % (path, entry[:80]))
        result[match.group(1)] = entry
    return result


def wiring(entry):
    """The routing statements of a net entry, as a sorted list of strings,
    so that the order in which a tool writes them does not count."""
    match = re.search(r"\+ ROUTED (.*?)(?=\s\+ (?!ROUTED)|;\s*$)", entry, re.S)
    if not match:
        return []
    statements = re.split(r"\bNEW\b", match.group(1))
    return sorted(" ".join(statement.split()) for statement in statements if statement.strip())


def nets(arguments):
    base = net_entries(arguments.base)
    trial = net_entries(arguments.trial)
    lost = sorted(set(base) - set(trial))
    if lost:
        raise SystemExit("nets of the base missing from the trial: %s" % lost[:10])
    routed = []
    for name, entry in trial.items():
        if name not in base:
            routed.append((name, "new"))
        elif wiring(entry) != wiring(base[name]):
            routed.append((name, "changed"))
    with open(arguments.output, "w") as handle:
        handle.write("# net\tkind\n")
        for name, kind in sorted(routed):
            handle.write("%s\t%s\n" % (name, kind))
    print("%d nets routed: %d new, %d changed, of %d in the trial"
          % (len(routed), sum(kind == "new" for _, kind in routed),
             sum(kind == "changed" for _, kind in routed), len(trial)))
    return 0


def read_table(path, columns):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            raise SystemExit("%s:%d: expected %d fields, found %d" % (path, number, columns, len(fields)))
        rows.append(fields)
    return rows


def read_limits(path):
    limits = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in ("nets", "slew_ns"):
            raise SystemExit("%s:%d: cannot read the limit %s" % (path, number, line.strip()))
        limits[words[0]] = float(words[1])
    if set(limits) != {"nets", "slew_ns"}:
        raise SystemExit("%s: needs both nets and slew_ns" % path)
    return limits


PENDING_KEY = "trial_route"


def check(arguments):
    if arguments.limits:
        limits = read_limits(arguments.limits)
    elif arguments.max_nets is not None and arguments.max_slew is not None:
        limits = {"nets": arguments.max_nets, "slew_ns": arguments.max_slew}
    else:
        raise SystemExit("give --limits or both --max-nets and --max-slew")

    kinds = dict(read_table(arguments.nets, 2))
    if not kinds:
        raise SystemExit("%s: no nets" % arguments.nets)
    left = open(arguments.left).read().split()
    if len(left) != 1 or not left[0].isdigit():
        raise SystemExit("%s holds no count of the violations left" % arguments.left)
    if int(left[0]) > 0:
        return unrouted(arguments, limits, kinds, int(left[0]))
    measures = {}
    for name, driver, pins, span, length, slew, worst_pin in read_table(arguments.measures, 7):
        try:
            measures[name] = (driver, int(pins), float(span), float(length), float(slew), worst_pin)
        except ValueError:
            raise SystemExit("%s: cannot read the measures of %s" % (arguments.measures, name))
    if not kinds:
        raise SystemExit("%s: no nets" % arguments.nets)
    missing = sorted(set(kinds) - set(measures))
    extra = sorted(set(measures) - set(kinds))
    if missing or extra:
        raise SystemExit("measures and nets differ: missing %s, extra %s" % (missing[:10], extra[:10]))

    # Table, new nets first, each group by name
    order = sorted(kinds, key=lambda name: (kinds[name] != "new", name))
    lines = [
        "Trial route: nets routed, worst slew at ss and detours",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - net",
        "     - kind",
        "     - driver",
        "     - pins",
        "     - span (um)",
        "     - wire (um)",
        "     - wire / span",
        "     - worst slew (ns)",
    ]
    failures = []
    detours = []
    long_detours = []
    for name in order:
        driver, pins, span, length, slew, worst_pin = measures[name]
        ratio = "%.2f" % (length / span) if span > 0 else "-"
        if kinds[name] == "new" and span > 0:
            detours.append(length / span)
            if span >= LONG_SPAN:
                long_detours.append(length / span)
        lines += [
            "   * - ``%s``" % name,
            "     - %s" % kinds[name],
            "     - %s" % driver,
            "     - %d" % pins,
            "     - %.1f" % span,
            "     - %.1f" % length,
            "     - %s" % ratio,
            "     - %.3f" % slew,
        ]
        if slew > limits["slew_ns"]:
            failures.append("FAIL slew: %s %.3f ns at %s, limit %.3f ns" % (name, slew, worst_pin, limits["slew_ns"]))
    count = len(kinds)
    if count > limits["nets"]:
        failures.insert(0, "FAIL nets: %d routed, limit %d" % (count, limits["nets"]))

    worst_name = max(measures, key=lambda name: measures[name][4])
    summary = [
        "",
        "Nets routed: %d (%d new, %d changed), limit %d"
        % (count, sum(kind == "new" for kind in kinds.values()), sum(kind == "changed" for kind in kinds.values()),
           limits["nets"]),
        "Worst slew: %.3f ns on %s at %s, limit %.3f ns"
        % (measures[worst_name][4], worst_name, measures[worst_name][5], limits["slew_ns"]),
    ]
    if detours:
        summary.append("Wire against span of the new nets: %.2f to %.2f" % (min(detours), max(detours)))
    if long_detours:
        summary.append("Wire against span of the new nets spanning %d um or more: %.2f to %.2f"
                       % (LONG_SPAN, min(long_detours), max(long_detours)))
    text = "\n".join(lines + summary) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)
    for failure in failures:
        print(failure)
    if failures and PENDING_KEY in pending_keys(arguments.pending):
        print("OPEN %s: the miss above stands in %s" % (PENDING_KEY, arguments.pending))
        return 0
    if failures:
        return 1
    print("PASS %d nets, worst slew %.3f ns" % (count, measures[worst_name][4]))
    return 0


def unrouted(arguments, limits, kinds, left):
    """A trial whose last try left violations: its nets, and no measures,
    since extraction refuses a layout with shorts."""
    count = len(kinds)
    text = ("Trial route: %d nets routed (%d new, %d changed), limit %d\n"
            "Not measured: the trial's route keeps %d violations after its last try, and extraction "
            "refuses a layout with shorts, so slews and detours are not given\n"
            % (count, sum(kind == "new" for kind in kinds.values()), sum(kind == "changed" for kind in kinds.values()),
               limits["nets"], left))
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)
    failures = ["FAIL route: %d violations left after the last try" % left]
    if count > limits["nets"]:
        failures.append("FAIL nets: %d routed, limit %d" % (count, limits["nets"]))
    for failure in failures:
        print(failure)
    if PENDING_KEY in pending_keys(arguments.pending):
        print("OPEN %s: the miss above stands in %s" % (PENDING_KEY, arguments.pending))
        return 0
    return 1


def pending_keys(path):
    """The project's own keys (no colon) of a pending list."""
    if not path:
        return set()
    keys = set()
    for line in open(path).read().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("nets")
    command.add_argument("--base", required=True, help="DEF of the base layout")
    command.add_argument("--trial", required=True, help="DEF of the routed trial")
    command.add_argument("--output", required=True)
    command = commands.add_parser("check")
    command.add_argument("--nets", required=True, help="nets routed, as written by the nets command")
    command.add_argument("--measures", required=True, help="span, length and slew of each net")
    command.add_argument("--max-nets", type=int)
    command.add_argument("--max-slew", type=float)
    command.add_argument("--limits", help="file of limits, 'nets N' and 'slew_ns S' a line")
    command.add_argument("--left", required=True, help="violations that the trial's last try left, a count")
    command.add_argument("--pending", help="pending list; a miss under its key trial_route is reported as open")
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "nets":
        return nets(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
