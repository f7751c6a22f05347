#!/usr/bin/env python3
"""Copy of a GDS with one instance of the top cell moved, for the mask XOR's failing case."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"), help="origin in um")
parser.add_argument("--shift", type=float, required=True, help="move along x in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
origin = db.DPoint(*args.at)
found = [instance for instance in top.each_inst()
         if instance.cell.name == args.cell and instance.dcplx_trans.disp == origin]
if len(found) != 1:
    print(f"{len(found)} instances of {args.cell} at {origin} in {args.top}, expected 1")
    sys.exit(1)

instance = found[0]
instance.transform(db.DTrans(args.shift, 0.0))
print(f"{args.cell} moved from {origin} to {instance.dcplx_trans.disp}")
layout.write(args.output)
