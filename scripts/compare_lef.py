#!/usr/bin/env python3
"""Compare two abstracts of the block: outline, pins, pin directions and pin shapes.

Antenna figures and obstructions follow the routing inside and are left out.
Exit 0 when both agree, 1 when they differ, 2 when a file can't be read.
"""

import argparse
import re
import sys


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}: more than one macro")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}: pin {pin} has a shape without a layer")
                pins[pin]["shapes"].add((layer, tuple(round(float(w), 3) for w in words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
                in_port = False
            elif pin is not None and in_port and words[0] == "END":
                in_port = False
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    if not pins:
        raise ValueError(f"{path}: no pins")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins}


def compare(reference, candidate):
    differences = []
    for key in ("macro", "size", "origin"):
        if reference[key] != candidate[key]:
            differences.append(f"{key}: {reference[key]} against {candidate[key]}")
    names = set(reference["pins"]) | set(candidate["pins"])
    for name in sorted(names):
        if name not in candidate["pins"]:
            differences.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: added")
            continue
        ours = reference["pins"][name]
        theirs = candidate["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} against {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            gone = sorted(ours["shapes"] - theirs["shapes"])
            new = sorted(theirs["shapes"] - ours["shapes"])
            differences.append(f"pin {name}: shapes differ, {len(gone)} only in the reference "
                               f"(first {gone[:1]}), {len(new)} only in the candidate (first {new[:1]})")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_lef: {error}")
        return 2
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    layers = sorted({shape[0] for pin in reference["pins"].values() for shape in pin["shapes"]})
    print(f"reference {args.reference}: {reference['macro']}, {reference['size'][0]} x {reference['size'][1]} um, "
          f"{len(reference['pins'])} pins, {shapes} pin shapes on {', '.join(layers)}")
    differences = compare(reference, candidate)
    for difference in differences:
        print(f"DIFF {difference}")
    if differences:
        print(f"abstracts differ: {len(differences)} differences")
        return 1
    print("abstracts agree: outline, pins, directions and pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
