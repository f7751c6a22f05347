#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ASPECT = (1.5, 1.7)
UTILIZATION_TOLERANCE = 1.0
STRIP = (4.0, 11.0)
GRID = 6.9
GRID_OFFSET = 0.8
MET3_PITCH = 0.68
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
ORIENT = {"south": "E", "north": "FW"}


class Failures:
    def __init__(self, pending=()):
        self.items = []
        self.listed = []
        self.pending = set(pending)

    def check(self, condition, text, key=None):
        """A miss whose key stands in the pending list is reported as open and
        does not fail the check."""
        if condition:
            return
        if key in self.pending:
            self.listed.append(f"{text} (listed as {key})")
        else:
            self.items.append(text)


def pending_keys(path):
    """The project's own keys (no colon) of a pending list."""
    if not path:
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_settings(path):
    """Variables of a make include, with $(NAME) expanded where known."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\+?=|\?=|:=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        elif operator == "?=" and name in settings:
            continue
        else:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Size and class of each macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": "", "size": None, "pins": {}}
            elif name and words[0] == "CLASS":
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_lef_pins(path, macro):
    """Bounding box of each signal pin of one macro, in its own coordinates."""
    pins = {}
    text = Path(path).read_text(errors="replace")
    body = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)\nEND\s+{re.escape(macro)}", text, re.S)
    if not body:
        raise ValueError(f"{path}: no macro {macro}")
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if not rects:
            continue
        values = [[float(v) for v in rect] for rect in rects]
        pins[pin.group(1)] = (min(r[0] for r in values), min(r[1] for r in values),
                              max(r[2] for r in values), max(r[3] for r in values))
    return pins


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": int(x) / design["dbu"], "y": int(y) / design["dbu"], "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise ValueError(f"{path}: unplaced or unread component: {entry.strip()[:80]}")

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in re.split(r"\n\s*-\s+", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        special = "+ SPECIAL" in entry
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", entry))
        if special:
            design["special_layers"] |= layers
            continue
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} has no layer or place")
        design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(2)) / design["dbu"],
                                "y": int(place.group(3)) / design["dbu"]}

    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect and "PLACEMENT" in entry:
                design["blockages"].append({
                    "soft": "+ SOFT" in entry, "macro": "+ COMPONENT" in entry,
                    "rect": tuple(int(v) / design["dbu"] for v in rect.groups())})

    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if special:
        # Straps and rails only: a via is written on its lower layer, and the
        # patches that fill between stacked vias are part of the via
        wire = r"(?:ROUTED|NEW)\s+(met\d|li1)\s+\d+(?:\s+\+\s+SHAPE\s+(?!DRCFILL)\S+)?\s+\([^)]*\)\s+\("
        design["special_layers"] |= set(re.findall(wire, special.group(1)))
    return design


def transform(orient, x, y, width, height):
    """A point of a macro in its own coordinates, once placed at the origin in this orientation."""
    def turn(px, py):
        tx, ty = {"N": (px, py), "W": (-py, px), "S": (-px, -py), "E": (py, -px)}[orient[-1]]
        return (-tx, ty) if orient.startswith("F") else (tx, ty)
    corners = [turn(px, py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
    tx, ty = turn(x, y)
    return tx - min(c[0] for c in corners), ty - min(c[1] for c in corners)


def face(orient, box, width, height):
    """The side of the placed macro that a pin in the LEF box lies on."""
    x1, y1 = transform(orient, box[0], box[1], width, height)
    x2, y2 = transform(orient, box[2], box[3], width, height)
    placed_width, placed_height = (height, width) if orient[-1] in "EW" else (width, height)
    low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    tolerance = 1.2
    if low_x < tolerance:
        return "west"
    if high_x > placed_width - tolerance:
        return "east"
    if low_y < tolerance:
        return "south"
    if high_y > placed_height - tolerance:
        return "north"
    return "inside"


def ports(pins, pattern):
    return sorted((name for name in pins if re.fullmatch(pattern, name)),
                  key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--pending", help="pending list whose own keys mark known misses")
    args = parser.parse_args()

    settings = {}
    for config in args.config:
        settings.update(read_settings(config))
    design = read_def(args.def_file)
    sizes = read_lef_sizes([args.cell_lef, args.macro_lef])
    sram_pins = read_lef_pins(args.macro_lef, SRAM)
    sram_width, sram_height = sizes[SRAM]["size"]
    failures = Failures(pending_keys(args.pending))

    # Outline
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = core_width / core_height
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {aspect:.3f}")
    failures.check(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f} is outside {ASPECT}",
                   "outline_aspect")
    failures.check([float(v) for v in settings["DIE_AREA"].split()] == list(die),
                   "DIEAREA of the DEF differs from the settings")

    # Macros
    macros = {name: c for name, c in design["components"].items() if c["master"] == SRAM}
    failures.check(len(macros) == 10, f"{len(macros)} SRAMs placed, 10 expected")
    middle = (core[1] + core[3]) / 2
    rows = {"south": [], "north": []}
    for name, macro in macros.items():
        row = "south" if macro["y"] < middle else "north"
        rows[row].append(name)
        failures.check(macro["orient"] == ORIENT[row],
                       f"{name} is {macro['orient']}, the {row} row is {ORIENT[row]}")
        faces = {pin: face(macro["orient"], box, sram_width, sram_height) for pin, box in sram_pins.items()}
        band = "north" if row == "south" else "south"
        edge = "south" if row == "south" else "north"
        expected = {"din0[0]": "west", "dout0[0]": "west", "dout1[0]": "east", "addr0[7]": band,
                    "csb0": band, "csb1": edge, "addr1[1]": edge}
        for pin, side in expected.items():
            failures.check(faces[pin] == side, f"{name}/{pin} faces {faces[pin]}, expected {side}")
        top = macro["y"] + sram_width
        if row == "south":
            strip = macro["y"] - core[1]
        else:
            strip = core[3] - top
        failures.check(STRIP[0] <= strip <= STRIP[1],
                       f"{name} leaves {strip:.2f} um to the core edge, expected {STRIP[0]} to {STRIP[1]}")
        phase = (top - GRID_OFFSET) / GRID
        failures.check(abs(phase - round(phase)) < 1e-3,
                       f"{name} top edge {top:.3f} um is not {GRID_OFFSET} um above a multiple of {GRID} um")

    # Columns T0/T2, T1/T3, R0/R2, R1/R3, G0/G1 from west to east
    def index_key(name):
        return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]
    units = {}
    for prefix, letter in (("u_table", "T"), ("u_reorder", "R"), ("u_gap", "G")):
        for i, name in enumerate(sorted((n for n in macros if n.startswith(prefix + ".")), key=index_key)):
            units[f"{letter}{i}"] = name
    plan = [("T0", "T2"), ("T1", "T3"), ("R0", "R2"), ("R1", "R3"), ("G0", "G1")]
    columns = []
    for south, north in plan:
        if south not in units or north not in units:
            failures.check(False, f"SRAM {south} or {north} is missing")
            continue
        failures.check(units[south] in rows["south"] and units[north] in rows["north"],
                       f"{south} must sit in the south row and {north} in the north row")
        failures.check(abs(macros[units[south]]["x"] - macros[units[north]]["x"]) < 1e-3,
                       f"{south} and {north} are not in one column")
        columns.append(macros[units[south]]["x"])
    failures.check(columns == sorted(columns), "columns are not T0/T2, T1/T3, R0/R2, R1/R3, G0/G1 from west")
    channels = []
    west = core[0]
    for x in columns:
        channels.append((west, x))
        west = x + sram_height
    channels.append((west, core[2]))
    print("channels: " + "/".join(f"{hi - lo:.2f}" for lo, hi in channels) + " um")
    for lo, hi in channels:
        failures.check(hi - lo > 0, f"channel {lo:.2f} to {hi:.2f} um has no width")
    band = (max(macros[n]["y"] + sram_width for n in rows["south"]),
            min(macros[n]["y"] for n in rows["north"]))

    # Keep-outs
    halo = float(settings.get("MACRO_PLACE_HALO", "0 0").split()[0])
    standard = {name: c for name, c in design["components"].items() if c["master"] != SRAM}
    inside = []
    for name, cell in standard.items():
        width, height = sizes[cell["master"]]["size"]
        for macro in macros.values():
            mx1, my1 = macro["x"] - halo, macro["y"] - halo
            mx2, my2 = macro["x"] + sram_height + halo, macro["y"] + sram_width + halo
            if macro["y"] < middle:
                my1 = core[1]
            else:
                my2 = core[3]
            if cell["x"] < mx2 and cell["x"] + width > mx1 and cell["y"] < my2 and cell["y"] + height > my1:
                inside.append(name)
    failures.check(not inside, f"{len(inside)} cells inside a macro, its halo or its edge strip, "
                               f"such as {inside[:3]}")
    for lo, hi in channels:
        for edge in band:
            covered = any(b["soft"] and not b["macro"] and b["rect"][0] <= lo + 1e-3 and b["rect"][2] >= hi - 1e-3
                          and b["rect"][1] < edge < b["rect"][3] for b in design["blockages"])
            failures.check(covered, f"no soft blockage over the mouth of channel {lo:.2f} to {hi:.2f} um at {edge:.2f} um")

    # Cell area: logic, registers, tree, buffers, diodes and taps, without fill
    # and decap, against the budget and the core left by the macros. The spare
    # cells have a budget of their own on top of the logic's.
    logic_area = 0.0
    spare_area = 0.0
    for name, cell in standard.items():
        kind = sizes[cell["master"]]["class"]
        if "SPACER" in kind or "decap" in cell["master"]:
            continue
        width, height = sizes[cell["master"]]["size"]
        if name.startswith("spare_"):
            spare_area += width * height
        else:
            logic_area += width * height
    cell_area = logic_area + spare_area
    free = core_width * core_height - len(macros) * sram_width * sram_height
    utilization = 100.0 * cell_area / free
    budgets = {}
    for key in ("CELL_AREA_BUDGET", "SPARE_AREA_BUDGET", "TOTAL_CELL_AREA_BUDGET"):
        if key not in settings:
            raise ValueError(f"no {key} in the settings")
        budgets[key] = float(settings[key])
    target = float(settings["UTILIZATION_TARGET"])
    frozen = settings.get("OUTLINE_FROZEN", "0") == "1"
    print(f"cell area: {cell_area:.0f} um2 of placed cells over {free:.0f} um2 = {utilization:.2f}% "
          f"(budget {budgets['TOTAL_CELL_AREA_BUDGET']:.0f} um2 = {100.0 * budgets['TOTAL_CELL_AREA_BUDGET'] / free:.2f}%, "
          f"outline {'frozen' if frozen else 'not frozen'})")
    print(f"cell area: logic {logic_area:.0f} um2 (budget {budgets['CELL_AREA_BUDGET']:.0f}), "
          f"spares {spare_area:.0f} um2 (budget {budgets['SPARE_AREA_BUDGET']:.0f})")
    failures.check(logic_area <= budgets["CELL_AREA_BUDGET"],
                   f"logic cell area {logic_area:.0f} um2 is above the budget of {budgets['CELL_AREA_BUDGET']:.0f} um2")
    failures.check(spare_area <= budgets["SPARE_AREA_BUDGET"],
                   f"spare cell area {spare_area:.0f} um2 is above the budget of {budgets['SPARE_AREA_BUDGET']:.0f} um2")
    failures.check(cell_area <= budgets["TOTAL_CELL_AREA_BUDGET"],
                   f"cell area {cell_area:.0f} um2 ({utilization:.2f}%) is above the budget of "
                   f"{budgets['TOTAL_CELL_AREA_BUDGET']:.0f} um2")
    if frozen:
        # The outline is fixed at RTL freeze from the routed cell area of that
        # time, since the clock tree and repairs add cells after placement.
        freeze_area = float(settings["FREEZE_CELL_AREA"])
        outline_utilization = 100.0 * freeze_area / free
        print(f"outline: {freeze_area:.0f} um2 of routed cells at RTL freeze over {free:.0f} um2 = "
              f"{outline_utilization:.2f}%")
        failures.check(abs(outline_utilization - target) <= UTILIZATION_TOLERANCE,
                       f"outline utilization {outline_utilization:.2f}% is not within "
                       f"{UTILIZATION_TOLERANCE} of {target}%", "utilization")

    # Pins by interface and edge
    pins = design["pins"]
    def side(name):
        pin = pins[name]
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)
    def along(name):
        return pins[name]["y"] if side(name) in ("west", "east") else pins[name]["x"]
    def band_stretch(pattern):
        # A bus that needs more than the band at two tracks a pin is centred on it.
        need = len(ports(pins, pattern)) * 2 * MET3_PITCH
        middle, half = (band[0] + band[1]) / 2, (band[1] - band[0]) / 2
        return (middle - max(half, need / 2) - 1e-3, middle + max(half, need / 2) + 1e-3)
    groups = [
        ("pixel input", r"pix_.*", "west", band_stretch(r"pix_.*")),
        ("output", r"out_.*", "east", band_stretch(r"out_.*")),
        ("coefficients", r"coef_.*", "south", (channels[0][0], channels[1][1])),
        ("register port", r"reg_.*", "north", (channels[0][0], channels[1][1])),
        ("scan", r"(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])", "north", (channels[0][0], channels[1][1])),
        ("clock and reset", r"(clk|rst_n)", "north", (die[0] + 0.3 * die_width, die[0] + 0.7 * die_width)),
    ]
    seen = set()
    for label, pattern, edge, (low, high) in groups:
        names = ports(pins, pattern)
        failures.check(names, f"no {label} pins")
        for name in names:
            seen.add(name)
            failures.check(side(name) == edge, f"{label} pin {name} is on the {side(name)} edge, not {edge}")
            failures.check(low <= along(name) <= high,
                           f"{label} pin {name} at {along(name):.2f} um is outside {low:.2f} to {high:.2f} um")
            failures.check(pins[name]["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pins[name]['layer']}")
    if channels:
        for name in ports(pins, r"(coef_.*|reg_.*|test_mode|scan_.*)"):
            x = pins[name]["x"]
            failures.check(any(lo <= x <= hi for lo, hi in channels[:2]),
                           f"pin {name} at {x:.2f} um is not at the mouth of one of the two westmost channels")
    lanes = [along(f"pix_data[{i}]") for i in range(len(ports(pins, r"pix_data\[\d+\]")))]
    failures.check(lanes == sorted(lanes), "pixel input bits are not in lane order along the west edge")
    failures.check(set(pins) == seen, f"pins of no interface: {sorted(set(pins) - seen)}")

    # Layers
    failures.check(settings.get("MIN_ROUTING_LAYER") == "met1", "signals must start on met1")
    failures.check(settings.get("MAX_ROUTING_LAYER") == "met4", "signals must end on met4")
    failures.check(design["special_layers"] and design["special_layers"] <= SUPPLY_LAYERS,
                   f"supply on {sorted(design['special_layers'])}, expected only {sorted(SUPPLY_LAYERS)}")

    for item in failures.listed:
        print(f"OPEN {item}")
    if failures.items:
        for item in failures.items:
            print(f"FAIL {item}")
        print(f"floorplan check: {len(failures.items)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
