#!/usr/bin/env python3
"""XOR of two GDS files of the block, layer by layer, naming the masks that changed.

Exit 0 when only the metal ECO's layers differ, 1 when any other layer does, 2 when a file can't be read.
"""

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers a metal ECO may change, each with every datatype. Any other layer,
# and one that the kit's layer table does not name, is a base layer.
METAL_ECO_LAYERS = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
POLYGONS = db.Shapes.SAll & ~db.Shapes.STexts
TILE_UM = 200.0


class InputError(Exception):
    pass


# Layer names

def read_layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "")
        spec = source.split("@")[0]
        if "/" not in spec or not name:
            continue
        layer, _, datatype = spec.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names[(int(layer), int(datatype))] = name.split(" - ")[0].strip()
    if not names:
        raise InputError(f"{path}: no layer names read")
    return names


def layer_class(key, names):
    name = names.get(key)
    if name is None:
        return "unknown"
    return "eco" if name.split(".")[0] in METAL_ECO_LAYERS else "base"


def mask_name(key, names):
    name = names.get(key)
    return name.split(".")[0] if name else f"{key[0]}/{key[1]}"


def layer_text(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, '(unnamed)')}"


# Layouts

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path}: no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"other {shape}"


def instance_text(instance, signatures):
    array = instance.cell_inst
    text = f"{signatures[array.cell_index]} {array.cplx_trans}"
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


class Hierarchy:
    """Deep signatures of every cell under the top, so that equal cells can be matched across layouts."""

    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.layers = layers
        self.own = {}
        self.deep = {}
        for index in top.called_cells():
            self.sign(index)

    def sign(self, index):
        if index in self.deep:
            return self.deep[index]
        cell = self.layout.cell(index)
        own = {}
        for key, layer in self.layers.items():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            digest = hashlib.sha256()
            for text in sorted(shape_text(shape) for shape in shapes.each()):
                digest.update(text.encode() + b"\n")
            own[key] = digest.hexdigest()
        for child in cell.each_child_cell():
            self.sign(child)
        children = sorted(instance_text(instance, self.deep) for instance in cell.each_inst())
        digest = hashlib.sha256(cell.name.encode() + b"\n")
        for key in sorted(own):
            digest.update(f"{key[0]}/{key[1]} {own[key]}\n".encode())
        for text in children:
            digest.update(text.encode() + b"\n")
        self.own[index] = own
        self.deep[index] = digest.hexdigest()
        return self.deep[index]

    def drawn_layers(self, index):
        cell = self.layout.cell(index)
        return {key for key, layer in self.layers.items() if not cell.bbox(layer).empty()}

    def by_name(self):
        return {self.layout.cell(index).name: index for index in self.deep}


def cell_changes(base, new, base_index, new_index, names):
    """Layers of a cell's own shapes that differ, and whether its instances do."""
    base_own = base.own[base_index]
    new_own = new.own[new_index]
    layers = [key for key in sorted(set(base_own) | set(new_own)) if base_own.get(key) != new_own.get(key)]
    parts = [layer_text(key, names) for key in layers]
    base_children = sorted(instance_text(instance, base.deep) for instance in base.layout.cell(base_index).each_inst())
    new_children = sorted(instance_text(instance, new.deep) for instance in new.layout.cell(new_index).each_inst())
    if base_children != new_children:
        parts.append("its instances")
    return ", ".join(parts)


def cell_texts(side, index, key, area=None):
    layer = side.layers.get(key)
    if layer is None:
        return Counter()
    iterator = side.layout.begin_shapes(index, layer)
    iterator.shape_flags = db.Shapes.STexts
    if area is not None:
        iterator.region = area
    texts = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# Top instances

def top_instances(hierarchy):
    grouped = {}
    for instance in hierarchy.top.each_inst():
        grouped.setdefault(instance_text(instance, hierarchy.deep), []).append(instance)
    return grouped


def split_instances(base_groups, new_groups):
    """Instances of each side left over once equal instances are paired."""
    leftovers = ([], [])
    matched = 0
    for key in set(base_groups) | set(new_groups):
        base_list = base_groups.get(key, [])
        new_list = new_groups.get(key, [])
        pairs = min(len(base_list), len(new_list))
        matched += pairs
        leftovers[0].extend(base_list[pairs:])
        leftovers[1].extend(new_list[pairs:])
    return matched, leftovers


def rest_cell(hierarchy, leftovers, name):
    """A cell with the top's own shapes and its unmatched instances."""
    layout = hierarchy.layout
    rest = layout.create_cell(name)
    for layer in hierarchy.layers.values():
        rest.shapes(layer).insert(hierarchy.top.shapes(layer))
    for instance in leftovers:
        rest.insert(instance.cell_inst)
    return rest


def describe_instance(layout, instance):
    name = ""
    if instance.prop_id:
        values = [str(value) for _, value in layout.properties(instance.prop_id)]
        if values:
            name = " " + "/".join(values)
    return f"{instance.cell.name}{name} {instance.dcplx_trans}"


# XOR

def tiled_xor(jobs, dbu, threads, frame=None):
    """XOR of each (base iterator, new iterator, mask region or None), on tiles in threads."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    if frame is not None:
        processor.frame = frame
    outputs = []
    script = []
    for number, (base_source, new_source, mask) in enumerate(jobs):
        output = db.Region()
        processor.input(f"a{number}", base_source)
        processor.input(f"b{number}", new_source)
        processor.output(f"x{number}", output)
        if mask is None:
            script.append(f"_output(x{number}, a{number} ^ b{number})")
        else:
            processor.input(f"m{number}", mask)
            script.append(f"_output(x{number}, (a{number} ^ b{number}) & m{number})")
        outputs.append(output)
    processor.queue(";\n".join(script))
    processor.execute("layer XOR")
    return [output.merged() for output in outputs]


def polygon_source(hierarchy, cell, key, area=None):
    layer = hierarchy.layers.get(key)
    if layer is None:
        return db.Region()
    iterator = hierarchy.layout.begin_shapes(cell, layer)
    iterator.shape_flags = POLYGONS
    if area is not None:
        iterator.region = area
    return iterator


def compare(args):
    started = time.monotonic()
    names = read_layer_names(args.layer_properties)
    threads = len(os.sched_getaffinity(0))
    base = Hierarchy(*read_layout(args.base, args.top))
    new = Hierarchy(*read_layout(args.new, args.top))
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        raise InputError(f"database units differ: {base.layout.dbu} um in base, {new.layout.dbu} um in new")
    keys = sorted(set(base.layers) | set(new.layers))
    lines = [
        f"Mask XOR of {args.top}",
        f"  base {args.base}",
        f"  new  {args.new}",
        f"  layer names from {args.layer_properties}",
        "",
    ]
    failures = []

    # Cell definitions
    base_cells = base.by_name()
    new_cells = new.by_name()
    common = sorted(set(base_cells) & set(new_cells))
    differing_cells = [name for name in common if base.deep[base_cells[name]] != new.deep[new_cells[name]]]
    lines.append(f"Cell definitions under the top: {len(base_cells)} in base, {len(new_cells)} in new, "
                 f"{len(common) - len(differing_cells)} identical")
    # A cell that draws on a base layer is a library cell (standard cell or
    # memory) and must stay exactly as it was. Via cells draw on the ECO's
    # layers alone and may change with the routing.
    for name in differing_cells:
        lines.append(f"  cell {name} differs in {cell_changes(base, new, base_cells[name], new_cells[name], names)}")
        drawn = base.drawn_layers(base_cells[name]) | new.drawn_layers(new_cells[name])
        if any(layer_class(key, names) != "eco" for key in drawn):
            failures.append(f"cell {name} differs, and it draws on base layers")
    for label, only in (("base", set(base_cells) - set(new_cells)), ("new", set(new_cells) - set(base_cells))):
        for name in sorted(only):
            lines.append(f"  cell {name} only in {label}")

    # Top instances
    matched, leftovers = split_instances(top_instances(base), top_instances(new))
    base_count = base.top.child_instances()
    new_count = new.top.child_instances()
    lines.append(f"Top instances: {base_count} in base, {new_count} in new, {matched} identical in both")
    for label, side, instances in (("base", base, leftovers[0]), ("new", new, leftovers[1])):
        if not instances:
            continue
        lines.append(f"  {len(instances)} only in {label}, such as:")
        ordered = sorted(instances, key=lambda item: (item.cell.name, item.trans.disp.x, item.trans.disp.y))
        for instance in ordered[:args.show]:
            lines.append(f"    {describe_instance(side.layout, instance)}")
    hierarchy_seconds = time.monotonic() - started

    # Top shapes and unmatched instances, flat
    base_rest = rest_cell(base, leftovers[0], "MASK_XOR_REST")
    new_rest = rest_cell(new, leftovers[1], "MASK_XOR_REST")
    jobs = [(polygon_source(base, base_rest.cell_index(), key), polygon_source(new, new_rest.cell_index(), key), None)
            for key in keys]
    frame = base.top.dbbox() + new.top.dbbox()
    candidates = tiled_xor(jobs, base.layout.dbu, threads, frame)
    rest_seconds = time.monotonic() - started - hierarchy_seconds

    # Exact XOR where the flat one found shapes
    # Shapes of a matched instance are left out of the flat XOR above, so a
    # change hidden under one of them shows there. The whole hierarchy is
    # XORed again inside the candidate area alone to drop those.
    changed = {}
    refine = [number for number, region in enumerate(candidates) if not region.is_empty()]
    if refine:
        jobs = []
        for number in refine:
            area = db.Region([polygon.bbox() for polygon in candidates[number].each()]).merged()
            sources = [polygon_source(side, side.top.cell_index(), keys[number], area) for side in (base, new)]
            jobs.append((sources[0], sources[1], candidates[number]))
        exact = tiled_xor(jobs, base.layout.dbu, threads, frame)
        for number, region in zip(refine, exact):
            if not region.is_empty():
                changed[keys[number]] = region
    text_changes = {}
    for key in keys:
        base_texts = cell_texts(base, base_rest.cell_index(), key)
        new_texts = cell_texts(new, new_rest.cell_index(), key)
        if base_texts != new_texts:
            spots = (base_texts - new_texts) + (new_texts - base_texts)
            area = db.Region([db.Box(x - 1, y - 1, x + 1, y + 1) for _, x, y in spots]).merged()
            base_texts = cell_texts(base, base.top.cell_index(), key, area)
            new_texts = cell_texts(new, new.top.cell_index(), key, area)
            difference = (base_texts - new_texts) + (new_texts - base_texts)
            if difference:
                text_changes[key] = sum(difference.values())
    xor_seconds = time.monotonic() - started - hierarchy_seconds - rest_seconds

    # Layer table
    dbu = base.layout.dbu
    lines.append("")
    lines.append(f"{'layer':<8} {'name':<22} {'class':<8} {'XOR shapes':>10} {'XOR area um2':>14} {'texts':>6}")
    for key in keys:
        region = changed.get(key)
        count = region.count() if region is not None else 0
        area = region.area() * dbu * dbu if region is not None else 0.0
        texts = text_changes.get(key, 0)
        lines.append(f"{f'{key[0]}/{key[1]}':<8} {names.get(key, '(unnamed)'):<22} {layer_class(key, names):<8} "
                     f"{count:>10} {area:>14.4f} {texts:>6}")
    differing = sorted(set(changed) | set(text_changes))
    masks = sorted({mask_name(key, names) for key in differing})
    base_masks = sorted({mask_name(key, names) for key in differing if layer_class(key, names) != "eco"})
    for key in differing:
        if layer_class(key, names) != "eco":
            failures.append(f"base layer {layer_text(key, names)} differs")

    lines.append("")
    lines.append(f"Masks to re-cut: {', '.join(masks) if masks else 'none'}")
    if base_masks:
        lines.append(f"Of these, outside the metal ECO's layers: {', '.join(base_masks)}")
    if differing:
        lines.append("Changed layers: " + ", ".join(layer_text(key, names) for key in differing))
    lines.append(f"Times: hierarchy {hierarchy_seconds:.1f} s, top and unmatched instances {rest_seconds:.1f} s, "
                 f"exact XOR and texts {xor_seconds:.1f} s, on {threads} threads")
    if failures:
        lines.extend(f"FAIL {text}" for text in failures)
    else:
        lines.append(f"PASS no base layer differs, {len(keys)} layers compared")

    report = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(report)
    sys.stdout.write(report)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("new", help="GDS of the metal ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report")
    parser.add_argument("--show", type=int, default=20, help="unmatched instances listed per side")
    args = parser.parse_args()
    try:
        return compare(args)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
