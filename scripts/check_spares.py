#!/usr/bin/env python3
"""Check the spare cell groups of a placed or routed DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
MIX = Counter({"sdfxtp_1": 1, "sedfxtp_1": 1, "mux2_2": 1, "nand2_2": 2, "nand3_2": 1, "nor2_2": 2,
               "inv_2": 2, "a21oi_2": 1, "o21ai_2": 1, "xor2_2": 1, "buf_4": 2, "diode_2": 1, "conb_1": 1})
FLOPS = {"sdfxtp_1", "sedfxtp_1"}
TIE = "conb_1"
GROUPS = 36
BAND_COLUMNS = 16
ROWS = range(4)
OUTSIDE_CHANNELS = (0, 1)

# Places, in um
# A group may stand up to 20 um from its grid point where less logic lies,
# and each of its rows up to half a tap pitch (14 um) aside to clear taps. A
# group moved off a channel mouth goes at most half the widest channel, the
# margin and half a group (about 57 um) further.
ROW_LINE_TOLERANCE = 3.0
COLUMN_TOLERANCE = 35.0
MOUTH_MARGIN = 10.0
MOUTH_REACH = 92.0
# A channel group stands beyond the 40 um soft blockage over its mouth.
EDGE_REACH = 60.0

NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)_(\d+)")
TIE_NET = re.compile(r"spare_\d+_\d+_(lo|hi)")
BUFFER = re.compile(r"__((clk)?buf|bufbuf|dlygate4sd[1-3]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50))_\d+$")
INVERTER = re.compile(r"__((clk)?inv(lp)?|bufinv)_\d+$")
FILL = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")

# odb's names for the orientations that DEF writes
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class InputError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def add(self, kind, text):
        self.items.append((kind, text))

    def check(self, condition, kind, text):
        if not condition:
            self.add(kind, text)


# LEF

def read_lef(paths):
    """Size, site and signal pins of every macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "site": None, "pins": {}}
            elif name is None:
                continue
            elif pin is not None:
                if words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SITE":
                masters[name]["site"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise InputError(f"no macros in {', '.join(paths)}")
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


def signal_pins(master, direction):
    return sorted(pin for pin, info in master["pins"].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


# DEF

def section(text, name, path, required=True):
    match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}\b", text, re.S)
    if not match:
        if required:
            raise InputError(f"{path}: no {name} section")
        return ""
    return match.group(1)


CONNECTION = re.compile(r"\s*\(\s+(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s+\)")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, nets=True, wiring_of=None):
    """Components, rows, ports and (if asked) the connections of every net.
    The routing text is kept only for nets whose name matches wiring_of."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    design = {"components": {}, "rows": [], "ports": {}, "nets": {}, "wiring": {}}
    units = re.search(r"\bUNITS DISTANCE MICRONS (\d+)\s*;", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    design["dbu"] = int(units.group(1))
    if not re.search(r"\nEND DESIGN\b", text):
        raise InputError(f"{path}: no END DESIGN, the file is cut short")

    row = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
    for match in row.finditer(text):
        _, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x), "y": int(y), "orient": orient,
                               "count": int(count_x), "step": int(step_x or 0)})
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statements")

    for entry in section(text, "COMPONENTS", path).split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise InputError(f"{path}: unread component: {entry.strip()[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            status, x, y, orient = place.groups()
            component.update(status=status, x=int(x), y=int(y), orient=orient)
        elif re.search(r"\+\s+UNPLACED\b", rest):
            component["status"] = "UNPLACED"
        else:
            raise InputError(f"{path}: component {name} has no placement")
        design["components"][name] = component

    for entry in section(text, "PINS", path).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            raise InputError(f"{path}: unread pin: {entry.strip()[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["ports"][match.group(1).replace("\\", "")] = direction.group(1) if direction else None

    if not nets:
        return design
    for entry in section(text, "NETS", path).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            raise InputError(f"{path}: unread net: {entry.strip()[:80]}")
        name = match.group(1)
        position = match.end()
        pins = []
        while True:
            connection = CONNECTION.match(entry, position)
            if not connection:
                break
            pins.append((connection.group(1), connection.group(2)))
            position = connection.end()
        rest = entry[position:].strip()
        if rest and not rest.startswith("+"):
            raise InputError(f"{path}: unread connection in net {name}: {rest[:80]}")
        if name in design["nets"]:
            raise InputError(f"{path}: net {name} is written twice")
        design["nets"][name] = pins
        if wiring_of and wiring_of.fullmatch(name):
            design["wiring"][name] = rest
    return design


def wire_paths(rest, net):
    """(layer, points) of each path of a net's regular wiring. A path that
    goes on past a via would change layer, which this reader does not
    follow, so it is refused."""
    tokens = rest.split()
    paths = []
    index = 0
    in_wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            in_wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if in_wiring:
                index = read_path(tokens, index, paths, net)
            continue
        if in_wiring and token == "NEW":
            index = read_path(tokens, index + 1, paths, net)
            continue
        index += 1
    return paths


def read_path(tokens, index, paths, net):
    if index >= len(tokens):
        raise InputError(f"net {net}: wiring ends without a layer")
    layer = tokens[index]
    index += 1
    points = 0
    via = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            if via is not None:
                raise InputError(f"net {net}: path on {layer} goes on past via {via}")
            points += 1
            index = close + 1
        elif token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            via = token
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
    paths.append((layer, points))
    return index


# Geometry

def box_of(component, master, dbu):
    width, height = (round(size * dbu) for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + width, y + height)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM, for its size and pins")
    parser.add_argument("--stage", required=True, help="the spare stage's record of its cells")
    parser.add_argument("--routed", action="store_true", help="check the wiring of the tie nets too")
    parser.add_argument("--used", help="CSV of the pins that a metal-only change uses (instance,pin,net)")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"ERROR {error}")
        print("spare check: input unreadable, nothing checked")
        return 2


def read_stage(path):
    record = {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("#"):
        raise InputError(f"{path}: no comment line first, not a spare stage record")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if len(words) != 5:
            raise InputError(f"{path}:{number}: expected instance cell x_um y_um orientation")
        name, cell, x, y, orient = words
        if name in record:
            raise InputError(f"{path}:{number}: {name} is recorded twice")
        try:
            record[name] = {"master": cell, "x": float(x), "y": float(y), "orient": ORIENT.get(orient, orient)}
        except ValueError:
            raise InputError(f"{path}:{number}: unread place {x} {y}")
    if not record:
        raise InputError(f"{path}: no spare cells recorded")
    return record


def read_used(path):
    """Pins of the spares that a metal-only change uses, with their nets."""
    used = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.split(",")
        if len(fields) != 3 or not all(fields):
            raise InputError(f"{path}:{number}: expected instance,pin,net: {line}")
        inst, pin, net = fields
        if (inst, pin) in used:
            raise InputError(f"{path}:{number}: {inst} {pin} is listed twice")
        used[(inst, pin)] = net
    if not used:
        raise InputError(f"{path}: no used spares")
    return used


def check(args):
    masters = read_lef([args.cell_lef, args.macro_lef])
    if SRAM not in masters:
        raise InputError(f"{args.macro_lef}: no {SRAM}")
    record = read_stage(args.stage)
    used = read_used(args.used) if args.used else {}
    used_cells = {inst for inst, _ in used}
    design = read_def(args.def_file, wiring_of=TIE_NET if args.routed else None)
    dbu = design["dbu"]
    components = design["components"]
    nets = design["nets"]
    ports = design["ports"]
    failures = Failures()
    for name, component in components.items():
        if component["master"] not in masters:
            raise InputError(f"{args.def_file}: {name} is a {component['master']}, which the LEFs lack")

    def um(value):
        return value / dbu

    # Connections by pin, and the nets that name no component
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            if inst not in components:
                failures.add("netlist", f"net {net} connects {inst} {pin}, which is not in COMPONENTS")
            elif pin not in masters[components[inst]["master"]]["pins"]:
                failures.add("netlist", f"net {net} connects {inst} {pin}, a pin that "
                                        f"{components[inst]['master']} lacks")

    # Core from the rows: every legal site lies in a row, and the rows run
    # from core edge to core edge in the channels.
    rows = design["rows"]
    steps = {row["step"] for row in rows if row["count"] > 1}
    if len(steps) != 1:
        raise InputError(f"{args.def_file}: rows have site steps {sorted(steps)}, expected one")
    site_width = steps.pop()
    sites = {row["site"] for row in rows}
    for name, component in components.items():
        site = masters[component["master"]]["site"]
        if name.startswith("spare_") and site not in sites:
            raise InputError(f"{name} stands on site {site}, the rows are {', '.join(sorted(sites))}")
    row_ys = sorted({row["y"] for row in rows})
    if len(row_ys) < 2:
        raise InputError(f"{args.def_file}: fewer than two rows")
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (min(row["x"] for row in rows), row_ys[0],
            max(row["x"] + row["count"] * site_width for row in rows), row_ys[-1] + row_height)

    # Spare cells by group
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    groups = defaultdict(dict)
    for name in sorted(spares):
        component = spares[name]
        master = component["master"]
        cell = master[len(PREFIX):] if master.startswith(PREFIX) else master
        match = NAME.fullmatch(name)
        if not match:
            failures.add("names", f"{name} ({master}) is not named spare_<column>_<row>_<cell>_<n>")
            continue
        column, row, named_cell, index = match.groups()
        column, row, index = int(column), int(row), int(index)
        failures.check(named_cell == cell, "names", f"{name} is named for {named_cell} but is {master}")
        failures.check(0 <= column < BAND_COLUMNS and row in ROWS, "names",
                       f"{name}: column {column} or row {row} is outside 0-{BAND_COLUMNS - 1} and 0-3")
        failures.check(index < MIX.get(named_cell, 0), "names",
                       f"{name}: a group holds {MIX.get(named_cell, 0)} {named_cell}, numbered from 0")
        groups[(column, row)][name] = cell
        failures.check(component["status"] == "FIXED", "places", f"{name} is {component['status']}, not FIXED")

    # Count and mix
    cell_count = len(spares)
    failures.check(len(groups) == GROUPS, "count", f"{len(groups)} spare groups, {GROUPS} expected")
    failures.check(cell_count == GROUPS * sum(MIX.values()), "count",
                   f"{cell_count} spare cells, {GROUPS * sum(MIX.values())} expected")
    for (column, row), members in sorted(groups.items()):
        mix = Counter(members.values())
        if mix != MIX:
            differences = ", ".join(f"{cell} {mix[cell]} of {MIX[cell]}"
                                    for cell in sorted(set(mix) | set(MIX)) if mix[cell] != MIX[cell])
            failures.add("mix", f"group {column}_{row} differs from the mix: {differences}")

    # Summary
    area = 0.0
    for component in spares.values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    print(f"spares: {len(groups)} groups, {cell_count} cells, {area:.1f} um2")
    print("spares by row: " + ", ".join(
        f"row {row} {sum(1 for g in groups if g[1] == row)} groups "
        f"{sum(len(m) for g, m in groups.items() if g[1] == row)} cells" for row in ROWS))

    # Band and channels from the macros
    placed = {name: c for name, c in spares.items() if c["x"] is not None}
    boxes = {name: box_of(c, masters[c["master"]], dbu) for name, c in placed.items()}
    macros = [box_of(c, masters[SRAM], dbu) for c in components.values() if c["master"] == SRAM and c["x"] is not None]
    middle = (core[1] + core[3]) / 2
    south = [b for b in macros if (b[1] + b[3]) / 2 < middle]
    north = [b for b in macros if (b[1] + b[3]) / 2 >= middle]
    print(f"core {um(core[0]):.2f} {um(core[1]):.2f} to {um(core[2]):.2f} {um(core[3]):.2f} um (row extents), "
          f"{len(macros)} macros")
    if not south or not north:
        failures.add("places", f"no logic band: {len(south)} macros in the south row, {len(north)} in the north")
        band = None
    else:
        band = (max(b[3] for b in south), min(b[1] for b in north))
        failures.check(band[0] < band[1], "places", "the macro rows overlap, no logic band")
    columns = []
    for x1, _, x2, _ in sorted(macros):
        if columns and x1 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x2)
        else:
            columns.append([x1, x2])
    channels = []
    west = core[0]
    for x1, x2 in columns:
        channels.append((west, x1))
        west = x2
    channels.append((west, core[2]))
    if band:
        print(f"band {um(band[0]):.2f} to {um(band[1]):.2f} um, channels "
              + " ".join(f"{um(a):.2f}-{um(b):.2f}" for a, b in channels))

    # Places
    pitch = (core[2] - core[0]) / BAND_COLUMNS
    points = [core[0] + (column + 0.5) * pitch for column in range(BAND_COLUMNS)]
    group_boxes = {}
    for key, members in groups.items():
        inside = [boxes[name] for name in members if name in boxes]
        if inside:
            group_boxes[key] = union(inside)
    band_centres = defaultdict(list)
    for (column, row), box in group_boxes.items():
        if row in (1, 2):
            band_centres[column].append((box[0] + box[2]) / 2)

    outside_seen = defaultdict(list)
    for (column, row), box in sorted(group_boxes.items()):
        label = f"group {column}_{row}"
        centre = (box[0] + box[2]) / 2
        where = f"{um(box[0]):.2f} {um(box[1]):.2f} to {um(box[2]):.2f} {um(box[3]):.2f} um"
        if band is None or not 0 <= column < BAND_COLUMNS or row not in ROWS:
            continue
        if row in (1, 2):
            line = band[0] + (band[1] - band[0]) * (0.25 if row == 1 else 0.75)
            tolerance = ROW_LINE_TOLERANCE * dbu
            failures.check(box[1] - tolerance <= line <= box[3] + tolerance, "places",
                           f"{label} at {where} misses its row line at {um(line):.2f} um")
            point = points[column]
            half_span = (box[2] - box[0]) / 2
            margin = MOUTH_MARGIN * dbu + half_span
            mouth = None
            for low, high in channels:
                if low - margin < point < high + margin:
                    mouth = (low, high)
            if mouth is None:
                failures.check(abs(centre - point) <= COLUMN_TOLERANCE * dbu, "places",
                               f"{label} centre {um(centre):.2f} um is more than {COLUMN_TOLERANCE:g} um "
                               f"from its column at {um(point):.2f} um")
                continue
            low, high = mouth
            side = "west" if point - low <= high - point else "east"
            if side == "west" and low - 2 * half_span < core[0]:
                side = "east"
            elif side == "east" and high + 2 * half_span > core[2]:
                side = "west"
            clear = box[2] <= low if side == "west" else box[0] >= high
            failures.check(clear, "places",
                           f"{label} at {where} is not clear of channel {um(low):.2f}-{um(high):.2f} um "
                           f"on its {side} side, nearest to its column at {um(point):.2f} um")
            failures.check(abs(centre - point) <= MOUTH_REACH * dbu, "places",
                           f"{label} centre {um(centre):.2f} um is more than {MOUTH_REACH:g} um from its "
                           f"column at {um(point):.2f} um beside channel {um(low):.2f}-{um(high):.2f} um")
            continue

        # Channel ends
        channel = next((index for index, (low, high) in enumerate(channels) if low <= box[0] and box[2] <= high),
                       None)
        failures.check(channel in OUTSIDE_CHANNELS, "places",
                       f"{label} at {where} is not inside channel 0 or 1")
        if channel is not None:
            outside_seen[(row, channel)].append(label)
        if band is not None:
            if row == 0:
                reach = band[0] - box[1]
                outside = box[3] <= band[0]
                edge = "south"
            else:
                reach = box[3] - band[1]
                outside = box[1] >= band[1]
                edge = "north"
            failures.check(outside and reach <= EDGE_REACH * dbu, "places",
                           f"{label} at {where} is not outside the band within {EDGE_REACH:g} um of its {edge} edge")
        nearest = min(range(BAND_COLUMNS), key=lambda k: abs(
            (sum(band_centres[k]) / len(band_centres[k]) if band_centres[k] else points[k]) - centre))
        failures.check(nearest == column, "names",
                       f"{label} stands nearest band column {nearest}, not {column}")
    if band is not None:
        for row in (0, 3):
            for channel in OUTSIDE_CHANNELS:
                found = outside_seen.get((row, channel), [])
                failures.check(len(found) == 1, "places",
                               f"row {row} has {len(found)} groups in channel {channel}, expected 1")

    # Ties, gate inputs and outputs, flop data and enable
    tied = 0
    checked_used = set()
    for (column, row), members in sorted(groups.items()):
        group = f"spare_{column}_{row}"
        ties = [name for name, cell in members.items() if cell == TIE]
        if len(ties) != 1:
            failures.add("ties", f"group {column}_{row} has {len(ties)} tie cells")
            continue
        tie = ties[0]
        low = pin_net.get((tie, "LO"))
        high = pin_net.get((tie, "HI"))
        failures.check(low == f"{group}_lo", "ties", f"{tie} LO is on {low}, not {group}_lo")
        failures.check(high == f"{group}_hi", "ties", f"{tie} HI is on {high}, not {group}_hi")
        expected_low = {(tie, "LO")}
        expected_high = {(tie, "HI")}
        for name, cell in members.items():
            if name == tie:
                continue
            master = masters[spares[name]["master"]]
            # A used spare's listed pins are held to their listed nets, and
            # its other pins to the base's state.
            for (inst, pin), net in used.items():
                if inst == name:
                    checked_used.add((inst, pin))
                    failures.check(pin_net.get((name, pin)) == net, "used",
                                   f"{name} {pin} is on {pin_net.get((name, pin))}, the change lists {net}")
                    if net == low:
                        expected_low.add((name, pin))
                    elif net == high:
                        expected_high.add((name, pin))
            if cell in FLOPS:
                if (name, "D") not in used:
                    expected_low.add((name, "D"))
                    failures.check(low is not None and pin_net.get((name, "D")) == low, "ties",
                                   f"{name} D is on {pin_net.get((name, 'D'))}, not {low}")
                if "DE" in master["pins"] and (name, "DE") not in used:
                    expected_high.add((name, "DE"))
                    failures.check(high is not None and pin_net.get((name, "DE")) == high, "ties",
                                   f"{name} DE is on {pin_net.get((name, 'DE'))}, not {high}")
                continue
            for pin in signal_pins(master, "INPUT"):
                if (name, pin) in used:
                    continue
                tied += 1
                expected_low.add((name, pin))
                failures.check(low is not None and pin_net.get((name, pin)) == low, "ties",
                               f"{name} {pin} is on {pin_net.get((name, pin))}, not {low}")
            for pin in signal_pins(master, "OUTPUT"):
                if (name, pin) in used:
                    continue
                failures.check((name, pin) not in pin_net, "ties",
                               f"{name} output {pin} is on {pin_net.get((name, pin))}, expected open")
        # Pins of absent components are reported with the netlist.
        for net, expected in ((low, expected_low), (high, expected_high)):
            if net is None:
                continue
            extra = sorted(pin for pin in set(nets[net]) - expected if pin[0] in components)
            failures.check(not extra, "ties", f"{net} also connects {' '.join(f'{i}/{p}' for i, p in extra[:4])}"
                                              f"{' and more' if len(extra) > 4 else ''}")

    # Drivers and loads
    def direction(inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin.replace("\\", "")))
        if inst not in components:
            return None
        info = masters[components[inst]["master"]]["pins"].get(pin)
        return info["direction"] if info else None

    def driver(net):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else (None, f"{len(drivers)} drivers")

    def master_name(inst):
        return components[inst]["master"] if inst in components else ""

    def is_scan_flop(inst):
        pins = masters[components[inst]["master"]]["pins"] if inst in components else {}
        return "SCD" in pins and "SCE" in pins

    def single_input(inst):
        inputs = signal_pins(masters[components[inst]["master"]], "INPUT")
        return inputs[0] if len(inputs) == 1 else None

    def trace_back(net, passable, limit=64):
        """Follow a net back through passable cells; returns the port or
        cell pin reached and the cells passed."""
        passed = []
        for _ in range(limit):
            inst, pin = driver(net)
            if inst is None or inst == "PIN" or not passable(master_name(inst)):
                return inst, pin, passed
            passed.append(inst)
            source = single_input(inst)
            net = pin_net.get((inst, source)) if source else None
            if net is None:
                return inst, f"{source} open", passed
        return None, "a loop", passed

    # Scan enable, chains and clock
    # Timing repair drives long scan nets through inverter pairs as well as
    # buffers, so both are passed as long as the inversions cancel.
    def repeater(master):
        return BUFFER.search(master) or INVERTER.search(master)

    def inversions(cells):
        return sum(1 for cell in cells if INVERTER.search(master_name(cell)))

    def through(passed):
        return f" through {len(passed)} repeaters, {inversions(passed)} inverting" if passed else ""

    flops = sorted(name for group in groups.values() for name, cell in group.items() if cell in FLOPS)
    for flop in flops:
        net = pin_net.get((flop, "SCE"))
        inst, pin, passed = trace_back(net, repeater) if net else (None, "open", [])
        to_port = inst == "PIN" and pin.replace("\\", "") == "scan_en"
        failures.check(to_port and inversions(passed) % 2 == 0, "scan",
                       f"{flop} SCE reaches {inst or ''} {pin}{through(passed)}, not the scan_en port "
                       f"through buffers")

        net = pin_net.get((flop, "SCD"))
        inst, pin, passed = trace_back(net, repeater) if net else (None, "open", [])
        from_port = inst == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin.replace("\\", ""))
        from_flop = inst not in (None, "PIN", flop) and pin == "Q" and is_scan_flop(inst)
        failures.check(bool(from_port or from_flop) and inversions(passed) % 2 == 0, "scan",
                       f"{flop} SCD comes from {inst or ''} {pin}{through(passed)}, not another scan flop's Q "
                       f"or a scan_in port through buffers")

        reached = False
        queue = [(pin_net.get((flop, "Q")), 0)]
        seen = set()
        while queue and not reached:
            net, parity = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    name = pin.replace("\\", "")
                    reached |= (parity == 0 and ports.get(name) == "OUTPUT"
                                and bool(re.fullmatch(r"scan_out\[\d+\]", name)))
                elif inst != flop and pin == "SCD" and is_scan_flop(inst):
                    reached |= parity == 0
                elif repeater(master_name(inst)) and pin == single_input(inst):
                    flip = 1 if INVERTER.search(master_name(inst)) else 0
                    queue.extend((pin_net.get((inst, out)), parity ^ flip) for out in signal_pins(
                        masters[components[inst]["master"]], "OUTPUT"))
        failures.check(reached, "scan", f"{flop} Q reaches no other scan flop's SCD and no scan_out port "
                                        f"through buffers")

        net = pin_net.get((flop, "CLK"))
        inst, pin, passed = trace_back(net, repeater) if net else (None, "open", [])
        if inst == "PIN" and pin.replace("\\", "") == "clk":
            failures.check(inversions(passed) % 2 == 0, "clock",
                           f"{flop} CLK is clk inverted {inversions(passed)} times")
            continue
        blocker = master_name(inst)
        if inst in components and "GCLK" in masters[blocker]["pins"]:
            what = f"clock gate {inst} ({blocker})"
        elif "mux" in blocker:
            what = f"mux {inst} ({blocker})"
        else:
            what = f"{inst or ''} {pin} {blocker}".strip()
        failures.add("clock", f"{flop} CLK reaches {what}, not the clk port through clock buffers")

    # Sites beside each tie
    beside = defaultdict(list)
    for (column, row), members in groups.items():
        for name, cell in members.items():
            if cell == TIE and name in boxes:
                x1, y1, x2, _ = boxes[name]
                beside[y1].append((x1 - site_width, x1, name, "west"))
                beside[y1].append((x2, x2 + site_width, name, "east"))
    covered = defaultdict(list)
    for other, component in components.items():
        if component["x"] is None:
            continue
        box = box_of(component, masters[component["master"]], dbu)
        for y in ([box[1]] if box[3] - box[1] <= row_height else list(beside)):
            if y not in beside or not (box[1] < y + row_height and box[3] > y):
                continue
            for x1, x2, tie, side in beside[y]:
                if box[0] < x2 and box[2] > x1 and not FILL.match(component["master"]):
                    covered[(tie, side)].append(f"{other} ({component['master']})")
    for (tie, side), others in sorted(covered.items()):
        failures.add("sites", f"the site {side} of {tie} holds {', '.join(others[:3])}")

    # Tie net wiring
    routed = 0
    if args.routed:
        for key in sorted(groups):
            group = f"spare_{key[0]}_{key[1]}"
            for net in (f"{group}_lo", f"{group}_hi"):
                if net not in nets:
                    continue
                paths = wire_paths(design["wiring"].get(net, ""), net)
                routed += 1
                met1 = sum(1 for layer, count in paths if layer == "met1" and count >= 2)
                li1 = sum(1 for layer, count in paths if layer == "li1" and count >= 2)
                failures.check(paths, "routing", f"{net} has no wiring")
                if paths:
                    failures.check(met1 > 0, "routing", f"{net} has no met1 wire")
                    failures.check(li1 == 0, "routing", f"{net} has {li1} li1 wire segments")

    # Against the stage's record
    for name in sorted(set(record) - set(spares)):
        failures.add("record", f"{name} {record[name]['master']} of the stage record is missing from the DEF")
    for name in sorted(set(spares) - set(record)):
        failures.add("record", f"{name} {spares[name]['master']} is not in the stage record")
    for name in sorted(set(spares) & set(record)):
        component, entry = spares[name], record[name]
        if component["master"] != entry["master"]:
            failures.add("record", f"{name} is {component['master']}, the stage placed {entry['master']}")
        if component["x"] is None:
            failures.add("record", f"{name} is unplaced")
            continue
        same_place = (component["x"] == round(entry["x"] * dbu) and component["y"] == round(entry["y"] * dbu)
                      and component["orient"] == entry["orient"])
        failures.check(same_place, "record",
                       f"{name} is at {um(component['x']):.3f} {um(component['y']):.3f} {component['orient']}, "
                       f"the stage placed it at {entry['x']:.3f} {entry['y']:.3f} {entry['orient']}")

    for inst, pin in sorted(set(used) - checked_used):
        failures.add("used", f"{inst} {pin} is listed as used, but {inst} is no spare of the DEF")
    if used:
        print(f"used spares: {len(used_cells)} cells, {len(used)} pins held to the change's nets")
    print(f"checked: {len(flops)} flops on scan_en, chains and clk, {tied} gate and diode inputs, "
          f"{sum(len(sites) for sites in beside.values())} sites beside ties"
          + (f", {routed} tie nets' wiring" if args.routed else ""))
    if failures.items:
        for kind, text in failures.items:
            print(f"FAIL {kind}: {text}")
        print(f"spare check: {len(failures.items)} failures")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
