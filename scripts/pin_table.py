#!/usr/bin/env python3
"""Pin tables of the jalori_rtb macro, read from its LEF abstract and written as reStructuredText."""

import argparse
import hashlib
import sys
import textwrap
from pathlib import Path

EDGES = ("south", "west", "east", "north")
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 1e-3

# Statements that carry nothing the tables or the pin check use
SKIPPED = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
    "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "MUSTJOIN",
    "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}


class LefError(Exception):
    pass


def read_lef(path):
    """The one macro of a LEF abstract: name, size, pins and obstructions, in um."""
    macros = []
    state, macro, pin, layer = "top", None, None, None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def fail(reason):
            raise LefError(f"{path}:{number}: {reason}: {raw.strip()}")

        if state == "top":
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
                macros.append(macro)
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            elif keyword not in SKIPPED:
                fail("unknown statement")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif keyword != "DATABASE":
                fail("unknown unit")
        elif state == "macro":
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in macro["pins"]:
                    fail("pin given twice")
                macro["pins"][pin["name"]] = pin
                state = "pin"
            elif keyword == "OBS":
                layer = None
                state = "obs"
            elif keyword == "END" and words[1:] == [macro["name"]]:
                state = "top"
            elif keyword not in SKIPPED:
                fail("unknown macro statement")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "END" and words[1:] == [pin["name"]]:
                state = "macro"
            elif keyword not in SKIPPED:
                fail("unknown pin statement")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer and len(words) in (5, 7):
                x0, y0, x1, y1 = (float(v) for v in words[-4:])
                box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].append(box)
                else:
                    macro["obstructions"].setdefault(layer, []).append(box[1:])
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                # Polygons, vias and spacing rules are not read, so they fail rather than vanish
                fail("unsupported geometry")
        elif state == "done":
            fail("text after END LIBRARY")

    if state not in ("top", "done"):
        raise LefError(f"{path}: ends inside a {state} block")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    for pin in macro["pins"].values():
        if not pin["shapes"]:
            raise LefError(f"{path}: pin {pin['name']} has no shape")
    return macro


def pin_edge(macro, pin):
    """Edge, layer, centre and width along the edge of a signal pin."""
    width, height = macro["size"]
    layers = {shape[0] for shape in pin["shapes"]}
    if len(layers) != 1:
        raise LefError(f"pin {pin['name']} has shapes on {', '.join(sorted(layers))}")
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touches = [edge for edge, hit in (("south", y0 <= TOLERANCE), ("west", x0 <= TOLERANCE),
                                      ("east", x1 >= width - TOLERANCE), ("north", y1 >= height - TOLERANCE))
               if hit]
    if len(touches) != 1:
        where = "in a corner" if touches else "inside the outline"
        raise LefError(f"pin {pin['name']} lies {where} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")
    edge = touches[0]
    along = x1 - x0 if edge in ("south", "north") else y1 - y0
    return {"name": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layers.pop(),
            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "width": along}


def edge_pins(macro):
    """Signal pins by edge, west to east on south and north, south to north on west and east."""
    edges = {edge: [] for edge in EDGES}
    for pin in macro["pins"].values():
        if pin["use"] in SUPPLY_USES:
            continue
        site = pin_edge(macro, pin)
        edges[site["edge"]].append(site)
    for edge, pins in edges.items():
        key = "x" if edge in ("south", "north") else "y"
        pins.sort(key=lambda site: site[key])
        for position, site in enumerate(pins, 1):
            site["position"] = position
    return edges


def spacing(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    if not steps:
        return "single"
    if steps[-1] - steps[0] <= 0.005:
        return f"pitch {steps[0]:.2f} um"
    return f"pitch {steps[0]:.2f} to {steps[-1]:.2f} um"


def supply_rows(macro):
    """(net, layer, shapes) rows: straps across the outline, and the pieces at its edges."""
    width, height = macro["size"]
    rows = []
    for pin in sorted(macro["pins"].values(), key=lambda p: p["name"]):
        if pin["use"] not in SUPPLY_USES:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in layers:
            boxes = sorted({shape[1:] for shape in pin["shapes"] if shape[0] == layer})
            # Shapes inside a larger shape of the same layer add nothing
            boxes = [b for b in boxes if not any(o != b and o[0] <= b[0] and o[1] <= b[1] and
                                                 o[2] >= b[2] and o[3] >= b[3] for o in boxes)]
            across = [b for b in boxes if b[0] <= TOLERANCE and b[2] >= width - TOLERANCE]
            down = [b for b in boxes if b[1] <= TOLERANCE and b[3] >= height - TOLERANCE]
            pieces = [b for b in boxes if b not in across and b not in down]
            if across:
                centres = sorted((b[1] + b[3]) / 2 for b in across)
                sizes = sorted({round(b[3] - b[1], 3) for b in across})
                rows.append((pin["name"], layer, f"{len(across)} horizontal straps across the outline, "
                             f"{' and '.join(f'{s:.2f}' for s in sizes)} um wide, {spacing(centres)}, "
                             f"centres y = {centres[0]:.3f} to {centres[-1]:.3f} um"))
            if down:
                centres = sorted((b[0] + b[2]) / 2 for b in down)
                sizes = sorted({round(b[2] - b[0], 3) for b in down})
                rows.append((pin["name"], layer, f"{len(down)} vertical straps across the outline, "
                             f"{' and '.join(f'{s:.2f}' for s in sizes)} um wide, {spacing(centres)}, "
                             f"centres x = {centres[0]:.3f} to {centres[-1]:.3f} um"))
            if pieces:
                sides = sorted({edge for b in pieces for edge, hit in (
                    ("south", b[1] <= TOLERANCE), ("north", b[3] >= height - TOLERANCE),
                    ("west", b[0] <= TOLERANCE), ("east", b[2] >= width - TOLERANCE)) if hit})
                sizes = sorted({(round(b[2] - b[0], 3), round(b[3] - b[1], 3)) for b in pieces})
                xs = sorted({round((b[0] + b[2]) / 2, 3) for b in pieces})
                text = (f"{len(pieces)} shapes of {' and '.join(f'{w:.2f} x {h:.2f}' for w, h in sizes)} um"
                        f" at the {' and '.join(sides) or 'inside'} edge{'s' if len(sides) > 1 else ''}")
                if sides and set(sides) <= {"south", "north"}:
                    text += f", centres x = {xs[0]:.3f} to {xs[-1]:.3f} um, {spacing(xs)}"
                rows.append((pin["name"], layer, text))
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_rst(macro, edges, source, digest):
    width, height = macro["size"]
    counts = [f"{len(pins)} {edge} ({', '.join(sorted({p['layer'] for p in pins}))})"
              for edge, pins in edges.items() if pins]
    obstructions = []
    for layer, boxes in macro["obstructions"].items():
        whole = any(b[0] <= TOLERANCE and b[1] <= TOLERANCE and b[2] >= width - TOLERANCE
                    and b[3] >= height - TOLERANCE for b in boxes)
        obstructions.append([layer, "the whole outline" if whole else f"{len(boxes)} rectangles"])

    lines = [
        ".. Generated by make pin-table from the LEF of make views. Edits are lost on the next run.",
        f".. LEF {source}, SHA-256 {digest}",
        "",
        "Jalori-RTB pin tables",
        "=====================",
        "",
        textwrap.fill(
            f"The macro ``{macro['name']}`` is {width:.2f} x {height:.2f} um. Coordinates are in um from "
            "its lower-left corner, unrotated. Every signal pin is one rectangle on the outline, and its "
            "position counts from 1 along its edge, west to east on the south and north edges and south "
            "to north on the west and east edges. The width is measured along the edge.", 79),
        "",
        "Outline",
        "-------",
        "",
    ]
    lines += list_table(["item", "value"], [
        ["size", f"{width:.2f} x {height:.2f} um"],
        ["signal pins", ", ".join(counts)],
    ])
    lines += ["Obstructions", "------------", ""]
    lines += list_table(["layer", "blocked"], obstructions) if obstructions else ["None.", ""]
    lines += ["Supply pins", "-----------", ""]
    lines += list_table(["net", "layer", "shapes"], [list(row) for row in supply_rows(macro)], [10, 15, 75])

    for edge, pins in edges.items():
        if not pins:
            continue
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        rows = [[f"``{p['name']}``", p["edge"], str(p["position"]), p["layer"], (p["direction"] or "").lower(),
                 f"{p['x']:.3f}", f"{p['y']:.3f}", f"{p['width']:.3f}"] for p in pins]
        lines += list_table(["pin", "edge", "position", "layer", "direction", "centre x (um)",
                             "centre y (um)", "width (um)"], rows)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="LEF abstract of make views")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        edges = edge_pins(macro)
    except (OSError, ValueError, IndexError, LefError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    digest = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()
    text = write_rst(macro, edges, Path(args.lef).name, digest)

    out = Path(args.out)
    partial = out.with_name(out.name + ".part")
    partial.write_text(text)
    partial.replace(out)
    print(f"pin_table: {', '.join(f'{len(p)} {e}' for e, p in edges.items() if p)} pins "
          f"of {macro['name']} written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
