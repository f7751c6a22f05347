#!/usr/bin/env python3
"""Picture of the new wiring of a metal-only change and used spares over the routed layout."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers later in the list are drawn over earlier ones
BACKING_LAYER = 1000
GROUP_LAYER = 1001
WIRE_LAYER = 1002
SPARE_LAYER = 1003
TEXT_LAYER = 1004

GROUP_COLOR = 0xa0b0c0
SPARE_COLOR = 0xff30ff
WIRE_COLOR = 0xffe000
TEXT_COLOR = 0xffffff


class PictureError(Exception):
    pass


def read_lef(path, pattern):
    """Values of one statement inside every block of a LEF, by block name."""
    values = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "LAYER", "VIA") and not line.startswith(" "):
            name = words[1]
        elif name is not None and name not in values:
            match = re.match(pattern, line.strip())
            if match:
                values[name] = tuple(float(value) for value in match.groups())
    return values


def read_lef_vias(path):
    return {line.split()[1] for line in open(path) if line.startswith("VIA ")}


def section(text, name):
    match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
    if not match:
        raise PictureError(f"no {name} section in the DEF")
    return match.group(1)


def read_components(text, dbu, sizes):
    boxes = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        boxes[name] = db.DBox(x, y, x + width, y + height)
    return boxes


def net_statements(text, names):
    statements = {}
    current = None
    for line in section(text, "NETS").split("\n"):
        if line.startswith("    - "):
            name = line.split()[1]
            current = name if name in names else None
            if current:
                statements[current] = []
        if current:
            statements[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return {name: " ".join(lines) for name, lines in statements.items()}


def wire_box(start, end, width, dbu):
    """Box of a DEF wire from start to end, extensions included."""
    half = width / 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1 / dbu
    ext2 = half if ext2 is None else ext2 / dbu
    x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
    if y1 == y2:
        if x2 < x1:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return db.DBox(x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2:
        if y2 < y1:
            y1, y2, ext1, ext2 = y2, y1, ext2, ext1
        return db.DBox(x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    raise PictureError(f"diagonal wire from ({x1}, {y1}) to ({x2}, {y2})")


def route_boxes(net, statement, dbu, widths, vias):
    """Boxes of a net's ROUTED/FIXED/COVER/NOSHIELD wiring, vias as squares of the layer width."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    boxes = []
    position = 2
    routing = False
    layer = None
    last = None
    virtual = False

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PictureError(f"net {net}: statement ends inside a wire")
        position += 1
        return tokens[position - 1]

    def read_numbers(count):
        values = []
        while True:
            token = take()
            if token == ")":
                break
            values.append(token)
        if len(values) not in count:
            raise PictureError(f"net {net}: unexpected group ( {' '.join(values)} )")
        return values

    while position < len(tokens):
        token = take()
        if token == ";":
            break
        if token == "+":
            keyword = take()
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
            if keyword == "SHIELD":
                take()
            if routing:
                layer, last = take(), None
            continue
        if not routing:
            continue
        if token == "NEW":
            layer, last = take(), None
            continue
        if layer not in widths:
            raise PictureError(f"net {net}: layer {layer} is not a routing layer of the technology LEF")
        width = widths[layer]
        if token == "(":
            values = read_numbers((2, 3))
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if last is not None and not virtual:
                boxes.append(wire_box(last, point, width, dbu))
            last, virtual = point, False
        elif token == "RECT":
            if take() != "(" or last is None:
                raise PictureError(f"net {net}: RECT without a point before it")
            dx1, dy1, dx2, dy2 = (int(value) for value in read_numbers((4,)))
            boxes.append(db.DBox((last[0] + dx1) / dbu, (last[1] + dy1) / dbu,
                                 (last[0] + dx2) / dbu, (last[1] + dy2) / dbu))
        elif token == "VIRTUAL":
            virtual = True
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            take()
        elif token == "TAPER":
            pass
        elif token in vias and last is not None:
            half = width / 2
            boxes.append(db.DBox(last[0] / dbu - half, last[1] / dbu - half, last[0] / dbu + half, last[1] / dbu + half))
        else:
            raise PictureError(f"net {net}: cannot parse '{token}' in its wiring")
    return boxes


def read_nets(paths):
    names = []
    for path in paths:
        names += [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    return list(dict.fromkeys(names))


def read_used(path):
    with open(path) as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        rows = list(reader)
    if reader.fieldnames != ["instance", "pin", "net"]:
        raise PictureError(f"{path} does not have the columns instance,pin,net")
    return rows


def text_region(text, height, x, y, dbu):
    # Capitals of the generator's font are 0.7 of its nominal size
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height / 0.7)
    return region.moved(int(round(x / dbu)), int(round(y / dbu)))


def set_layer_looks(view, looks):
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current().dup()
        look = looks.get(props.source_layer)
        if look is None:
            # Base layout: the default colours at a third of their brightness
            props.fill_brightness = -170
            props.frame_brightness = -170
        else:
            props.fill_color, props.frame_color, props.dither_pattern, props.width = look
        props.transparent = False
        view.set_layer_properties(iterator, props)
        iterator.next()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", action="append", required=True, help="file of net names, one a line")
    parser.add_argument("--used", required=True, help="CSV of used spare pins: instance,pin,net")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area to show in um; the whole die by default")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # DEF and its checks, before the GDS is loaded
    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   text).groups()]
    sizes = read_lef(args.cell_lef, r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
    widths = {name: value[0] for name, value in read_lef(args.tech_lef, r"WIDTH\s+([\d.]+)\s*;").items()
              if re.match(r"(li1|met\d)$", name)}
    vias = read_lef_vias(args.tech_lef)
    if re.search(r"\nVIAS \d+ ;", text):
        vias |= set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))
    cells = read_components(text, dbu, sizes)
    nets = read_nets(args.nets)
    used = read_used(args.used)

    if not nets or not used:
        raise PictureError("no nets or no used spares listed")

    statements = net_statements(text, set(nets) | {row["net"] for row in used})
    errors = [f"net {name} is not in {args.def_file}" for name in nets if name not in statements]
    errors += [f"used spare {row['instance']} is not in {args.def_file}" for row in used if row["instance"] not in cells]
    errors += [f"net {row['net']} of {row['instance']}/{row['pin']} is not in {args.def_file}"
               for row in used if row["net"] not in statements]
    wires = {}
    for name in nets:
        if name in statements:
            try:
                wires[name] = route_boxes(name, statements[name], dbu, widths, vias)
            except PictureError as error:
                errors.append(str(error))
            if name in wires and not wires[name]:
                errors.append(f"net {name} has no wiring in {args.def_file}")
    if errors:
        for error in errors:
            print(f"eco picture: FAIL {error}")
        return 1

    used_names = sorted({row["instance"] for row in used})
    groups = {}
    for name, box in cells.items():
        match = re.match(r"spare_(\d+)_(\d+)_", name)
        if match:
            groups[match.groups()] = groups.get(match.groups(), db.DBox()) + box
    all_wires = db.DBox()
    for name in nets:
        for box in wires[name]:
            all_wires += box
    print(f"eco picture: {len(nets)} nets, {sum(len(boxes) for boxes in wires.values())} wire shapes, "
          f"{len(used_names)} used spares in {len(groups)} groups")
    print(f"eco picture: new wiring spans x {all_wires.left:.1f} to {all_wires.right:.1f} um, "
          f"y {all_wires.bottom:.1f} to {all_wires.top:.1f} um")

    # Area shown, with a strip above it for the title and legend
    window = db.DBox(*args.window) if args.window else db.DBox(*die)
    scale = window.width() / args.width
    strip = 64 * scale
    shown = db.DBox(window.left, window.bottom, window.right, window.top + strip)
    height = int(round(shown.height() / scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(args.gds, True)
    view.max_hier()
    cell_view = view.active_cellview()
    layout = cell_view.layout()
    top = cell_view.cell

    names = {GROUP_LAYER: "spare groups", SPARE_LAYER: "used spares", WIRE_LAYER: "ECO wires",
             BACKING_LAYER: "backing", TEXT_LAYER: "text"}
    indices = {number: layout.layer(db.LayerInfo(number, 0, name)) for number, name in names.items()}

    def shapes(number):
        return top.shapes(indices[number])

    margin = 1.0
    for box in groups.values():
        shapes(GROUP_LAYER).insert(box.enlarged(margin, margin))

    # A used cell is drawn at least 18 pixels across, to be seen on the whole die
    least = 18 * scale
    for name in used_names:
        box = cells[name]
        grow_x = max(0.0, (least - box.width()) / 2)
        grow_y = max(0.0, (least - box.height()) / 2)
        shapes(SPARE_LAYER).insert(box.enlarged(grow_x, grow_y))

    for boxes in wires.values():
        for box in boxes:
            shapes(WIRE_LAYER).insert(box)

    # Title and legend
    backing = shapes(BACKING_LAYER)
    backing.insert(db.DBox(shown.left, window.top, shown.right, shown.top))
    letters = shapes(TEXT_LAYER)
    size = 18 * scale
    row = window.top + 36 * scale
    letters.insert(text_region(args.title, size, window.left + 16 * scale, row, layout.dbu))
    key_row = window.top + 10 * scale
    x = window.left + 16 * scale
    legend = [(SPARE_LAYER, f"used spare cell ({len(used_names)})"),
              (WIRE_LAYER, f"wiring of the routed nets ({len(nets)})"),
              (GROUP_LAYER, f"spare group ({len(groups)})"),
              (None, "base layout, dimmed")]
    for number, label in legend:
        if number is not None:
            shapes(number).insert(db.DBox(x, key_row, x + 30 * scale, key_row + 14 * scale))
            x += 40 * scale
        label_region = text_region(label, 14 * scale, x, key_row, layout.dbu)
        letters.insert(label_region)
        x = label_region.bbox().right * layout.dbu + 50 * scale

    view.add_missing_layers()
    line = 3 if scale > 0.3 else 2
    set_layer_looks(view, {
        GROUP_LAYER: (GROUP_COLOR, GROUP_COLOR, 1, 1),
        SPARE_LAYER: (SPARE_COLOR, SPARE_COLOR, 2, line),
        WIRE_LAYER: (WIRE_COLOR, WIRE_COLOR, 0, line),
        BACKING_LAYER: (0x000000, 0x000000, 0, 0),
        TEXT_LAYER: (TEXT_COLOR, TEXT_COLOR, 0, 0),
    })
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, shown, False)
    print(f"eco picture: {args.output}, {args.width} x {height} px, x {window.left:.0f} to {window.right:.0f} um, "
          f"y {window.bottom:.0f} to {window.top:.0f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PictureError as error:
        print(f"eco picture: FAIL {error}")
        sys.exit(1)
