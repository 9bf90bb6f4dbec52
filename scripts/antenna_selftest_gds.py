#!/usr/bin/env python3
"""Writes the bad input of check-antenna: gates on long Metal2 wires, with and without diodes."""
import argparse

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Metal1.text": (8, 25),
}

# The gate is 0.13 um by 1 um (0.13 um2). A Metal2 wire 100 um by 1 um gives a
# ratio of 772 against the limit of 200 without a diode and 20000 with one, and
# one of 26.9 um a ratio of 209.7, inside the band up to 220 that is reported apart.
LONG_WIRE = 100.0
MARGINAL_WIRE = 26.9


def add(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def stack(layout, cell, x, y, layers):
    """Contact or via cut at (x, y) with a landing pad on each metal."""
    for layer in layers:
        if layer.startswith("Metal"):
            add(layout, cell, layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        elif layer == "Cont":
            add(layout, cell, layer, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        else:
            add(layout, cell, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def gate_on_wire(layout, name, diode_layer, length):
    cell = layout.create_cell(name)

    # Transistor with its gate contacted on a poly pad above the active area
    add(layout, cell, "Activ", 0.0, 0.0, 1.0, 1.0)
    add(layout, cell, "GatPoly", 0.435, -0.2, 0.565, 1.3)
    add(layout, cell, "GatPoly", 0.3, 1.3, 0.7, 1.7)
    stack(layout, cell, 0.5, 1.5, ["Cont", "Metal1", "Via1", "Metal2"])
    cell.shapes(layout.layer(*LAYERS["Metal1.text"])).insert(db.DText("gate", 0.5, 1.5))

    # Long Metal2 wire
    add(layout, cell, "Metal2", 0.2, 1.2, 0.2 + length, 2.2)
    end = 0.2 + length - 0.5

    # N+ diffusion in the substrate, joined at Metal1 beside the gate or at
    # Metal3 from the far end of the wire through its own Metal2 pad
    if diode_layer == "Metal1":
        add(layout, cell, "Metal1", 0.2, 1.2, 3.5, 1.8)
        add(layout, cell, "Activ", 2.5, 1.0, 3.7, 2.2)
        stack(layout, cell, 3.1, 1.5, ["Cont", "Metal1"])
    elif diode_layer == "Metal3":
        diode_x = end + 5.0
        stack(layout, cell, end, 1.7, ["Via2", "Metal3"])
        add(layout, cell, "Metal3", end - 0.3, 1.4, diode_x + 0.3, 2.0)
        stack(layout, cell, diode_x, 1.7, ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"])
        add(layout, cell, "Activ", diode_x - 0.6, 1.1, diode_x + 0.6, 2.3)
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_selftest")
    cells = [gate_on_wire(layout, "antenna_open", None, LONG_WIRE),
             gate_on_wire(layout, "antenna_diode_metal3", "Metal3", LONG_WIRE),
             gate_on_wire(layout, "antenna_diode_metal1", "Metal1", LONG_WIRE),
             gate_on_wire(layout, "antenna_marginal", None, MARGINAL_WIRE)]
    for row, cell in enumerate(cells):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(10.0, 10.0 + 20.0 * row)))
    layout.write(args.gds)
    print(f"wrote {args.gds}: {', '.join(cell.name for cell in cells)} in antenna_selftest")


if __name__ == "__main__":
    main()
