#!/usr/bin/env python3
"""Build the approved cell list of sky130_fd_sc_hd from the installed Liberty and LEF."""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Base names (without drive suffix) of the four-high stacks
STACKS = {
    "and4", "and4b", "and4bb",
    "nand4", "nand4b", "nand4bb",
    "or4", "or4b", "or4bb",
    "nor4", "nor4b", "nor4bb",
    "a41o", "a41oi", "o41a", "o41ai",
    "a2111o", "a2111oi", "o2111a", "o2111ai",
}

# LEF classes of cells that have no Liberty view and are kept for the layout
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL"}


def kit_paths():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
    library = root / "libs.ref" / "sky130_fd_sc_hd"
    libs = [library / "lib" / f"sky130_fd_sc_hd__{corner}.lib" for corner in CORNERS]
    lefs = [library / "lef" / "sky130_fd_sc_hd.lef"]
    return libs, lefs


def read_liberty(path):
    """Return {cell: {"latch": bool, "clock_gate": bool}} for one Liberty file."""
    cells = {}
    depth = 0
    current = None
    cell_depth = 0
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            text = re.sub(r'"[^"]*"', '""', line)
            if current is None:
                match = cell_pattern.match(line)
                if match and depth == 1:
                    current = match.group(1)
                    cell_depth = depth
                    cells[current] = {"latch": False, "clock_gate": False}
            else:
                if re.match(r'^\s*latch\s*\(', text):
                    cells[current]["latch"] = True
                if re.match(r'^\s*clock_gating_integrated_cell\s*:', text):
                    cells[current]["clock_gate"] = True
            depth += text.count("{") - text.count("}")
            if current is not None and depth <= cell_depth:
                current = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces at the end of the file")
    return cells


def read_lef(path):
    """Return {macro: class words} for one LEF file."""
    macros = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = words[1]
                macros[current] = []
            elif current is not None and words[0] == "CLASS":
                macros[current] = words[1:]
            elif current is not None and words[0] == "END" and words[1:] == [current]:
                current = None
    return macros


def removal_reason(cell, liberty):
    base = cell[len(PREFIX):]
    family = re.sub(r"_\d+$", "", base)
    if re.search(r"_(12|16)$", base):
        return "drive 12 or 16"
    if base.startswith("lpflow_"):
        return "lpflow cell"
    if base.startswith("probe"):
        return "probe cell"
    if family.startswith("mux4"):
        return "mux4"
    if family in STACKS:
        return "four-high stack"
    view = liberty.get(cell)
    if view and view["latch"] and not view["clock_gate"]:
        return "latch"
    return None


def main():
    default_libs, default_lefs = kit_paths()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", type=Path, help="Liberty file (repeat); default: the kit's three corners")
    parser.add_argument("--lef", action="append", type=Path, help="cell LEF (repeat); default: the kit's")
    parser.add_argument("--out", type=Path, default=Path("build/cells"))
    args = parser.parse_args()
    libs = args.lib or default_libs
    lefs = args.lef or default_lefs

    for path in libs + lefs:
        if not path.is_file():
            sys.exit(f"cell_list: missing {path}")

    # Liberty views, merged over corners
    liberty = {}
    corner_sets = []
    for path in libs:
        cells = {name: view for name, view in read_liberty(path).items() if name.startswith(PREFIX)}
        if not cells:
            sys.exit(f"cell_list: no {PREFIX}* cell in {path}")
        corner_sets.append(set(cells))
        for name, view in cells.items():
            merged = liberty.setdefault(name, {"latch": False, "clock_gate": False})
            merged["latch"] |= view["latch"]
            merged["clock_gate"] |= view["clock_gate"]
    in_every_corner = set.intersection(*corner_sets)

    # LEF abstracts
    lef = {}
    for path in lefs:
        lef.update({name: words for name, words in read_lef(path).items() if name.startswith(PREFIX)})
    if not lef:
        sys.exit(f"cell_list: no {PREFIX}* macro in {', '.join(map(str, lefs))}")

    approved = []
    removed = {}
    for cell in sorted(set(liberty) | set(lef)):
        reason = removal_reason(cell, liberty)
        if reason is None and cell not in lef:
            reason = "no LEF abstract"
        if reason is None and cell not in liberty:
            if not PHYSICAL_CLASSES & set(lef[cell]):
                reason = "no Liberty view and not a physical-only cell"
        elif reason is None and cell not in in_every_corner:
            reason = "missing from a corner's Liberty"
        if reason:
            removed[cell] = reason
        else:
            approved.append(cell)

    # Every rule must remove something, and the cells the design needs must stay
    for reason in ["drive 12 or 16", "lpflow cell", "probe cell", "mux4", "four-high stack", "latch"]:
        if reason not in removed.values():
            sys.exit(f"cell_list: the rule '{reason}' removed no cell; the inputs look wrong")
    needed = ["sdlclkp_1", "dlclkp_1", "mux2_2", "dfxtp_1", "sdfxtp_1", "conb_1",
              "tapvpwrvgnd_1", "fill_1", "decap_3", "diode_2", "buf_4", "clkbuf_8"]
    missing = [PREFIX + name for name in needed if PREFIX + name not in approved]
    if missing:
        sys.exit(f"cell_list: needed cells missing from the list: {' '.join(missing)}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    (args.out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in sorted(removed)))
    (args.out / "removed.tsv").write_text("".join(f"{cell}\t{removed[cell]}\n" for cell in sorted(removed)))
    print(f"cell_list: {len(approved)} approved, {len(removed)} removed, in {args.out}")


if __name__ == "__main__":
    main()
