"""Copy the top cell's pin shapes from datatype 16 to the drawing datatype 20.

The flow streams a block's own pins onto the pin datatype only, so KLayout's
DRC and a top that routes to the pins would see no metal under them. Shapes
already on the drawing layer are left as they are, so a second run adds
nothing.

Usage: $PYTHON_EXE flow/gds_pins.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

# li1 and met1 to met5
LAYERS = [67, 68, 69, 70, 71, 72]
PIN = 16
DRAWING = 20


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for number in LAYERS:
        pins = db.Region(top.shapes(layout.layer(number, PIN)))
        drawing_layer = layout.layer(number, DRAWING)
        missing = pins - db.Region(top.shapes(drawing_layer))
        for polygon in missing.each():
            top.shapes(drawing_layer).insert(polygon)
        copied += missing.count()
        print(f"layer {number}: {pins.count()} pin shapes, {missing.count()} copied to datatype {DRAWING}")
    layout.write(target)
    print(f"{top.name}: {copied} shapes copied, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
