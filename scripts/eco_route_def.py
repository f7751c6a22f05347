#!/usr/bin/env python3
"""Hold the wires of a DEF while an ECO routes a few nets.

hold: every signal net that is not to be routed again goes to SPECIALNETS with
its wires as special wiring, which the router keeps and routes around. A net
with wire over a new cell is routed again, since it shuts in the cell's pins,
but for a clock net, whose wires set the tree's delays.
struck: the joined pins that the violations of a route touch.
splice: the routed scratch DEF gets the held nets and the pins back as they
were, so that their entries are the start layout's own text.
"""

import argparse
import re
import sys


def sections(text):
    """Split a DEF into the text before NETS, the NETS entries and the rest."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit("no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"\n(?=    - )", body.rstrip("\n"))
    entries = [entry.strip("\n") for entry in entries if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise SystemExit("NETS counts %s entries, found %d" % (start.group(1), len(entries)))
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    match = re.match(r"\s*- (\S+)", entry)
    if not match:
        raise SystemExit("cannot read a net entry: " + entry[:80])
    return match.group(1)


def read_widths(path):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    layer = None
    units = 1000
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "WIDTH" and layer is not None and layer not in widths:
            widths[layer] = float(words[1])
    return {name: int(round(width * units)) for name, width in widths.items()}


def read_rules(text):
    """Wire widths of the non-default rules of a DEF, by rule and layer."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for rule in re.split(r"\n(?=\s*- )", section.group(1)):
        name = re.match(r"\s*- (\S+)", rule)
        if name:
            rules[name.group(1)] = {layer: int(width)
                                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


def to_special(entry, widths, rules=None):
    """Rewrite a regular net entry with its wires as special wiring. A net
    with a non-default rule keeps the rule's widths, but where a wire tapers
    to the default."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise SystemExit("cannot read " + entry[:80])
    head = ["-", tokens[1]]
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        head.append(" ".join(tokens[position:close + 1]))
        position = close + 1
    attributes = []
    statements = []
    default_widths = widths
    if "+ NONDEFAULTRULE" in entry:
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry).group(1)
        if rule not in (rules or {}):
            raise SystemExit("%s: unknown rule %s" % (tokens[1], rule))
        widths = dict(widths, **rules[rule])
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+":
            raise SystemExit("%s: unexpected %s" % (tokens[1], tokens[position]))
        keyword = tokens[position + 1]
        if keyword == "NONDEFAULTRULE":
            position += 3
        elif keyword == "USE":
            attributes.append("+ USE " + tokens[position + 2])
            position += 3
        elif keyword == "ROUTED":
            position += 2
            while True:
                position = wire(tokens, position, widths, default_widths, statements, tokens[1])
                if tokens[position] == "NEW":
                    position += 1
                    continue
                break
        else:
            raise SystemExit("%s: cannot hold a net with + %s" % (tokens[1], keyword))
    lines = ["    " + " ".join(head) + (" " + " ".join(attributes) if attributes else "")]
    for index, statement in enumerate(statements):
        if statement.startswith("+ RECT"):
            lines.append("      " + statement)
        elif index == 0 or statements[index - 1].startswith("+ RECT"):
            lines.append("      + ROUTED " + statement)
        else:
            lines.append("      NEW " + statement)
    lines[-1] += " ;"
    return "\n".join(lines)


def wire(tokens, position, widths, default_widths, statements, net):
    """One regular wiring statement, from its layer on, into special ones."""
    layer = tokens[position]
    width = widths.get(layer)
    position += 1
    if tokens[position] == "TAPER":
        width = default_widths.get(layer)
        position += 1
    if width is None:
        raise SystemExit("%s: no width for layer %s" % (net, layer))
    previous = None
    while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) != 2:
                raise SystemExit("%s: point with extension %s" % (net, values))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                half = width // 2
                statements.append("%s %d ( %d %d %d ) ( %d %d %d )"
                                  % (layer, width, previous[0], previous[1], half, x, y, half))
            previous = (x, y)
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:close])
            for box in even_boxes(previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2):
                statements.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))
            position = close + 1
        elif token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
            raise SystemExit("%s: cannot hold a wire with %s" % (net, token))
        else:
            statements.append("%s %d ( %d %d ) %s" % (layer, width, previous[0], previous[1], token))
            position += 1
    return position


def even_boxes(x1, y1, x2, y2):
    """A special rectangle needs one even side, so a box with two odd sides
    is drawn as two that overlap by all but one unit."""
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(x1, y1, x2, y2)]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    raise SystemExit("cannot draw a box of one unit at %d %d" % (x1, y1))


def statement_boxes(special):
    """Layers and boxes of the special wiring of an entry; a via counts as a
    square of 0.4 um on its layer."""
    boxes = []
    for line in special.splitlines()[1:]:
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \( (-?\d+) (-?\d+) (\d+) \) \( (-?\d+) (-?\d+) \d+ \)", line)
        if match:
            layer, width = match.group(1), int(match.group(2))
            x1, y1, half, x2, y2 = (int(match.group(index)) for index in (3, 4, 5, 6, 7))
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            continue
        match = re.search(r"(?:ROUTED|NEW) (\S+) \d+ \( (-?\d+) (-?\d+) \) \S+", line)
        if match:
            x, y = int(match.group(2)), int(match.group(3))
            boxes.append((match.group(1), x - 200, y - 200, x + 200, y + 200))
            continue
        match = re.search(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            boxes.append((match.group(1),) + tuple(int(match.group(index)) for index in range(2, 6)))
            continue
        raise SystemExit("cannot read the wiring line " + line)
    return boxes


def read_faults(path, units):
    """Each violation in a router report: its box in database units and the
    nets that it names as its sources."""
    violations = []
    names = set()
    for line in open(path):
        match = re.search(r"srcs: (.*)", line)
        if match:
            names = set(re.findall(r"net:(\S+)", match.group(1)))
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            violations.append((tuple(int(round(float(value) * units)) for value in match.groups()), names))
            names = set()
    return violations


def unrouted(entry):
    """A net entry with its pins and attributes but no wires."""
    text = re.sub(r"\s+\+ ROUTED .*?(?=\s+\+ (?!ROUTED)|\s*;\s*$)", "", entry, flags=re.S)
    if not text.rstrip().endswith(";"):
        text = text.rstrip() + " ;"
    return text


def hold(arguments):
    text = open(arguments.def_file).read()
    widths = read_widths(arguments.tech_lef)
    routed = set(line.strip() for line in open(arguments.nets) if line.strip())
    # A box may name its own layers after its corners and a pin name.
    layers = set(arguments.layers.split(","))
    cells = []
    for line in open(arguments.cells):
        words = line.split()
        if words:
            cells.append((tuple(int(value) for value in words[:4]),
                          set(words[5].split(",")) if len(words) > 5 else layers))
    margin = arguments.margin
    # A violation that names a held net frees that net alone. One that names
    # only routed nets, or a held clock net, which stays held, frees the held
    # nets round it.
    held_names = {entry_name(entry) for entry in sections(text)[1]} - routed
    clock_names = {entry_name(entry) for entry in sections(text)[1] if "+ USE CLOCK" in entry}
    faults = []
    fault_nets = set()
    for path in arguments.faults:
        for box, names in read_faults(path, arguments.units):
            freed = (names & held_names) - clock_names
            if freed:
                fault_nets |= freed
            else:
                faults.append(box)
    rules = read_rules(text)
    before, entries, after = sections(text)
    kept = []
    held = []
    released = []
    for entry in entries:
        name = entry_name(entry)
        if name in routed:
            kept.append(entry)
            routed.discard(name)
            continue
        special = to_special(entry, widths, rules)
        boxes = statement_boxes(special)
        near = any(layer in box_layers and x1 < cx2 + margin and x2 > cx1 - margin and y1 < cy2 + margin
                   and y2 > cy1 - margin
                   for layer, x1, y1, x2, y2 in boxes for (cx1, cy1, cx2, cy2), box_layers in cells)
        near = near or name in fault_nets
        reach = arguments.fault_margin
        near = near or any(x1 < fx2 + reach and x2 > fx1 - reach and y1 < fy2 + reach and y2 > fy1 - reach
                           for layer, x1, y1, x2, y2 in boxes for fx1, fy1, fx2, fy2 in faults)
        if near and "+ USE CLOCK" not in entry:
            kept.append(unrouted(entry))
            released.append(name)
        else:
            held.append(special)
    if routed:
        raise SystemExit("nets to route that the DEF lacks: %s" % sorted(routed)[:10])
    with open(arguments.released, "w") as handle:
        handle.write("".join(name + "\n" for name in released))
    special = re.search(r"^SPECIALNETS (\d+) ;\n", before, re.M)
    end_special = re.search(r"^END SPECIALNETS\n", before, re.M)
    if not special or not end_special:
        raise SystemExit("no SPECIALNETS section ahead of NETS")
    count = int(special.group(1)) + len(held)
    before = (before[:special.start()] + "SPECIALNETS %d ;\n" % count + before[special.end():end_special.start()]
              + "\n".join(held) + "\n" + before[end_special.start():])
    with open(arguments.output, "w") as handle:
        handle.write(before + "NETS %d ;\n" % len(kept) + "\n".join(kept) + "\nEND NETS\n" + after)
    print("held %d nets, %d to route, %d of them because their wires pass over new cells"
          % (len(held), len(kept), len(released)))


def splice(arguments):
    start_text = open(arguments.start).read()
    routed_text = open(arguments.routed).read()
    _, start_entries, _ = sections(start_text)
    before, routed_entries, after = sections(routed_text)
    start_names = {entry_name(entry): entry for entry in start_entries}
    routed_names = {entry_name(entry) for entry in routed_entries}

    # Special nets of the scratch design that are held signal nets
    special = re.search(r"^SPECIALNETS (\d+) ;\n", before, re.M)
    end_special = re.search(r"^END SPECIALNETS\n", before, re.M)
    body = before[special.end():end_special.start()]
    specials = re.split(r"\n(?=    - )", body.rstrip("\n"))
    specials = [entry.strip("\n") for entry in specials if entry.strip()]
    supplies = []
    restored = []
    for entry in specials:
        name = entry_name(entry)
        if name in start_names and name not in routed_names:
            restored.append(start_names[name])
        else:
            supplies.append(entry)
    missing = set(start_names) - routed_names - {entry_name(entry) for entry in restored}
    if missing:
        raise SystemExit("nets of the start DEF lost in the route: %s" % sorted(missing)[:10])
    before = (before[:special.start()] + "SPECIALNETS %d ;\n" % len(supplies) + "\n".join(supplies) + "\n"
              + before[end_special.start():])

    # Pins as they were: in the scratch design the held nets' pins were
    # written as special.
    pins = re.compile(r"^PINS \d+ ;\n.*?^END PINS\n", re.M | re.S)
    start_pins = pins.search(start_text)
    if not start_pins or not pins.search(before):
        raise SystemExit("no PINS section")
    before = pins.sub(lambda match: start_pins.group(0), before, count=1)
    entries = restored + routed_entries
    with open(arguments.output, "w") as handle:
        handle.write(before + "NETS %d ;\n" % len(entries) + "\n".join(entries) + "\nEND NETS\n" + after)
    print("restored %d held nets beside %d routed" % (len(restored), len(routed_entries)))


def struck(arguments):
    """Joined pins that a violation of the route touches, in the lines of the
    pins file."""
    violations = []
    for path in arguments.faults:
        violations += read_faults(path, arguments.units)
    lines = []
    for line in open(arguments.pins):
        words = line.split()
        if not words:
            continue
        x1, y1, x2, y2 = (int(value) for value in words[:4])
        if any(x1 <= fx2 and fx1 <= x2 and y1 <= fy2 and fy1 <= y2 for (fx1, fy1, fx2, fy2), _ in violations):
            lines.append(line.rstrip("\n"))
    with open(arguments.output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("%d joined pins touched by %d violations" % (len(lines), len(violations)))


def clock_boxes(arguments):
    """Boxes of clock wires on the given layers, for placement blockages that
    keep new cells from under them."""
    text = open(arguments.def_file).read()
    widths = read_widths(arguments.tech_lef)
    layers = set(arguments.layers.split(","))
    _, entries, _ = sections(text)
    count = 0
    with open(arguments.output, "w") as handle:
        for entry in entries:
            if "+ USE CLOCK" not in entry:
                continue
            for layer, x1, y1, x2, y2 in statement_boxes(to_special(entry, widths, read_rules(text))):
                if layer in layers:
                    handle.write("%d %d %d %d\n" % (x1, y1, x2, y2))
                    count += 1
    print("%d boxes of clock wire" % count)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--nets", required=True, help="file with the names of the nets to route, one a line")
    command.add_argument("--cells", required=True, help="boxes of the new cells, x1 y1 x2 y2 a line")
    command.add_argument("--layers", default="li1,met1", help="layers on which wires over a new cell free it")
    command.add_argument("--margin", type=int, default=0, help="reach round a new cell, database units")
    command.add_argument("--released", required=True, help="names of the held nets that are routed again")
    command.add_argument("--faults", action="append", default=[],
                         help="router reports of an earlier try, whose neighbours are routed again too")
    command.add_argument("--fault-margin", type=int, default=2000, help="reach round a violation, database units")
    command.add_argument("--units", type=int, default=1000, help="database units a micron")
    command.add_argument("--output", required=True)
    command = commands.add_parser("struck")
    command.add_argument("--faults", action="append", required=True, help="router report of violations")
    command.add_argument("--pins", required=True, help="joined pins: x1 y1 x2 y2 instance/pin cell orientation")
    command.add_argument("--units", type=int, default=1000, help="database units a micron")
    command.add_argument("--output", required=True)
    command = commands.add_parser("clock-boxes")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--layers", default="li1,met1")
    command.add_argument("--output", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--start", required=True, help="DEF written before the route")
    command.add_argument("--routed", required=True, help="routed scratch DEF")
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    elif arguments.command == "struck":
        struck(arguments)
    elif arguments.command == "clock-boxes":
        clock_boxes(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
