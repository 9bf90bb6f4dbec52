#!/usr/bin/env python3
"""Antenna ratios of a GDS under a strict copy of the kit's KLayout deck, in which a diffusion protects a gate only from the layer that joins it."""
import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Edits of the kit's antenna.drc, each of which must match exactly once.
# Every net counts as unprotected, so each gate is judged against Ant.b, and the
# metal of a layer counts only where no diffusion is joined up to that layer.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
# The copy runs from the work folder, so the deck's rule values are looked up beside the kit's deck
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_NAMES = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_NAMES.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# A ratio up to 220 against Ant.b's 200 may stand, so those are counted apart
# for the reader. They still fail.
ANT_B_LIMIT = 200.0
ANT_B_MARGIN = 220.0

NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"
TRANS = re.compile(rf"^([rm])({NUMBER}) \*({NUMBER}) ({NUMBER}),({NUMBER})$")
PROPERTY = re.compile(r"^\[#(\w+)\] (\w+): (.*)$")
GEOMETRY_KINDS = {"polygon", "box", "edge", "edge-pair", "path", "point"}
# The nearest supply label says nothing about the net of a gate, so those are skipped
SUPPLY_LABEL = re.compile(r"^(VDD|VSS)\w*!?$")


class CheckError(Exception):
    pass


class Violation:
    def __init__(self, category, cell, box, properties):
        self.category = category
        self.cell = cell
        self.box = box
        self.properties = properties
        self.master = None
        self.origin = None
        self.label = None

    def ratio(self):
        return self.properties.get(RATIO_NAMES.get(self.category.split("_", 1)[-1]))


def strict_deck(kit_dir, work):
    kit_deck = os.path.join(kit_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CheckError(f"missing the kit's deck {kit_deck}")
    with open(kit_deck) as text:
        deck = text.read()
    for old, new in EDITS:
        if deck.count(old) != 1:
            raise CheckError(f"'{old}' is found {deck.count(old)} times in {kit_deck}, expected once")
        deck = deck.replace(old, new)
    deck, count = SCRIPT_DIR.subn(lambda match: f"script_dir = '{kit_dir}'", deck)
    if count != 1:
        raise CheckError(f"the script_dir line is found {count} times in {kit_deck}, expected once")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as out:
        out.write(deck)
    return path


def run_klayout(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout timed out after {timeout:.0f} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            print("\n".join(text.read().splitlines()[-10:]))
        raise CheckError(f"klayout exited with {result.returncode}, see {log}")
    return time.time() - start


def parse_trans(text):
    match = TRANS.match(text.strip())
    if not match:
        raise CheckError(f"unparsed cell placement in the report: {text}")
    kind, angle, scale, dx, dy = match.group(1), *map(float, match.groups()[1:])
    cos, sin = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    if kind == "r":
        return lambda x, y: (dx + scale * (x * cos - y * sin), dy + scale * (x * sin + y * cos))
    # Mirror at the axis of half the angle
    return lambda x, y: (dx + scale * (x * cos + y * sin), dy + scale * (x * sin - y * cos))


def unquote(name):
    return name[1:-1] if len(name) > 1 and name[0] == name[-1] == "'" else name


def read_report(path, topcell):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{path} is not a report database with categories and items")
    if root.findtext("top-cell") != topcell:
        raise CheckError(f"the report is on top cell {root.findtext('top-cell')}, not {topcell}")
    categories = {unquote(category.findtext("name")) for category in root.find("categories").iter("category")}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CheckError(f"the report lacks the categories {', '.join(missing)}")

    # Each cell of the report comes with one placement in the top cell
    placements = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        reference = cell.find("references/ref")
        if reference is not None:
            placements[cell.findtext("name")] = (reference.findtext("parent"), parse_trans(reference.findtext("trans")))

    violations = []
    for item in root.find("items"):
        points = []
        properties = {}
        for value in item.findall("values/value"):
            text = value.text or ""
            tagged = PROPERTY.match(text)
            kind = text.split(": ", 1)[0]
            if tagged:
                try:
                    properties[tagged.group(1)] = float(tagged.group(3))
                except ValueError:
                    properties[tagged.group(1)] = tagged.group(3)
            elif kind in GEOMETRY_KINDS:
                points += [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
            else:
                raise CheckError(f"unparsed value in the report: {text}")
        cell = item.findtext("cell")
        name = cell
        while name in placements:
            name, trans = placements[name]
            points = [trans(x, y) for x, y in points]
        if points and name != topcell:
            raise CheckError(f"cell {cell} of the report has no placement in {topcell}")
        box = None
        if points:
            xs, ys = zip(*points)
            box = (min(xs), min(ys), max(xs), max(ys))
        violations.append(Violation(unquote(item.findtext("category") or ""), cell, box, properties))
    return len(categories), violations


def map_to_instances(gds, topcell, violations):
    """Top-level instance that holds each violation, and the nearest text label of its master."""
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("--map needs the klayout Python module")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        raise CheckError(f"no cell {topcell} in {gds}")
    labels = {}
    for violation in violations:
        if violation.box is None:
            continue
        box = db.DBox(*violation.box)
        iterator = db.RecursiveInstanceIterator(layout, top, box.to_itype(layout.dbu), True)
        iterator.max_depth = 0
        holders = []
        while not iterator.at_end():
            trans = iterator.inst_dtrans()
            bounds = trans * iterator.inst_cell().dbbox()
            if bounds.contains(box.p1) and bounds.contains(box.p2):
                holders.append((bounds.area(), iterator.inst_cell(), trans))
            iterator.next()
        if not holders:
            continue
        _, master, trans = min(holders, key=lambda holder: holder[0])
        violation.master = master.name
        violation.origin = (trans.disp.x, trans.disp.y)
        if master.cell_index() not in labels:
            labels[master.cell_index()] = [(shape.text_string, shape.dtext.position()) for index in layout.layer_indexes()
                                           for shape in master.shapes(index).each(db.Shapes.STexts)
                                           if not SUPPLY_LABEL.match(shape.text_string)]
        if labels[master.cell_index()]:
            center = trans.inverted() * box.center()
            text, position = min(labels[master.cell_index()], key=lambda label: label[1].distance(center))
            violation.label = f"{text} ({position.distance(center):.1f} um away)"


def describe(violation, topcell):
    ratio = violation.ratio()
    words = [violation.category, f"ratio {ratio:.1f}" if isinstance(ratio, float) else "no ratio in report"]
    if violation.box:
        words.append("at ({:.3f},{:.3f};{:.3f},{:.3f}) um".format(*violation.box))
    else:
        words.append("location not in report")
    if violation.cell not in (topcell, violation.master):
        words.append(f"report cell {violation.cell}")
    if violation.master:
        words.append(f"in {violation.master} at ({violation.origin[0]:.3f},{violation.origin[1]:.3f})")
    if violation.label:
        words.append(f"nearest label {violation.label}")
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", default="jalori_rtb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=90, help="minutes")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--map", action="store_true", help="name the top-level instance of each violation")
    parser.add_argument("--list", type=int, default=40, help="violations listed one per line")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        raise CheckError(f"missing {args.gds}")
    kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    os.makedirs(args.work, exist_ok=True)
    deck = strict_deck(kit_dir, args.work)
    print(f"deck     {deck}, the kit's antenna.drc with {len(EDITS) + 1} edits")

    report = os.path.join(args.work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    seconds = run_klayout([args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                           "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                           "-rd", f"threads={args.threads}", "-rd", f"log={os.path.join(args.work, 'deck.log')}"],
                          os.path.join(args.work, "klayout.log"), args.timeout * 60)
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report {report}")
    categories, violations = read_report(report, args.topcell)
    print(f"klayout  {seconds:.0f} s on {args.gds} ({args.topcell}), {args.threads} threads")
    print(f"report   {report}: {categories} categories, {len(violations)} items")

    if violations and args.map:
        map_to_instances(args.gds, args.topcell, violations)
    counts = {}
    for violation in violations:
        counts[violation.category] = counts.get(violation.category, 0) + 1
    for category, count in counts.items():
        print(f"  {category:16} {count}")
    for violation in violations[:args.list]:
        print(f"  {describe(violation, args.topcell)}")
    if len(violations) > args.list:
        print(f"  and {len(violations) - args.list} more in the report")

    if not violations:
        print(f"PASS antenna: 0 violations of the strict deck on {args.gds}")
        return 0
    marginal = [violation for violation in violations if violation.category.startswith("Ant.b_")
                and isinstance(violation.ratio(), float) and ANT_B_LIMIT <= violation.ratio() <= ANT_B_MARGIN]
    unknown = [violation for violation in violations if not isinstance(violation.ratio(), float)]
    gates = {(violation.cell, violation.box) for violation in violations}
    print(f"gates    {len(gates)} with violations, {len(marginal)} violations with ratio 200..220 "
          f"(Ant.b, failing too), {len(unknown)} without a ratio in the report")
    summary = ", ".join(f"{category} {count}" for category, count in counts.items())
    masters = {}
    for violation in violations:
        if violation.master:
            masters[violation.master] = masters.get(violation.master, 0) + 1
    if masters:
        named = sorted(masters.items(), key=lambda pair: (-pair[1], pair[0]))
        summary += "; in " + ", ".join(f"{name} {count}" for name, count in named[:4])
        if len(named) > 4:
            summary += f" and {len(named) - 4} other masters"
    print(f"FAIL antenna: {len(violations)} violations ({len(marginal)} with ratio 200..220): {summary}")
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL antenna: {error}")
        status = 1
    except Exception as error:
        print(f"FAIL antenna: {error!r}")
        status = 1
    sys.exit(status)
