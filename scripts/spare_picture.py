"""Die picture and table of the spare groups by clock domain, from the figures of scripts/check_spares.py."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="database with the spare cells")
parser.add_argument("--work", required=True, help="folder of spares.png, spares.rst and the check's figures")
parser.add_argument("--openroad", default="openroad -exit -no_splash -threads 1")
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

DOMAIN_COLORS = {"core_clk": 0x2166ac, "cfg_clk": 0xe08214, None: 0xd7301f}


def fail(reason):
    print(f"FAIL spare_picture: {reason}")
    sys.exit(1)


# Figures of the check, whose verdict goes into the table whether it passes or not
os.makedirs(args.work, exist_ok=True)
marks = os.path.join(args.work, "spares.json")
log = os.path.join(args.work, "check_spares.log")
if os.path.exists(marks):
    os.remove(marks)
command = shlex.split(args.openroad) + ["-python", os.path.join(HERE, "check_spares.py"),
                                        "--odb", args.odb, "--marks", marks]
with open(log, "w") as out:
    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
with open(log) as handle:
    verdicts = [line for line in handle.read().splitlines() if line.startswith(("PASS spares", "FAIL spares"))]
if not os.path.exists(marks):
    fail(f"check_spares.py wrote no figures (exit {status}), see {log}")
with open(marks) as handle:
    figures = json.load(handle)
if not verdicts:
    fail(f"check_spares.py gave no verdict, see {log}")

database = os.path.abspath(figures["database"])
if database.startswith(ROOT + os.sep):
    database = os.path.relpath(database, ROOT)
groups = figures["groups"]
reach = figures["reach"]
worst = reach["worst"]
x0, y0, width, height = figures["die"][0], figures["die"][1], figures["die"][2], figures["die"][3]

# Picture
picture = db.Layout()
picture.dbu = 0.01
top = picture.create_cell("spares")
styles = {}


def layer(color, pattern=0, frame=None, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles[index] = (color, pattern, color if frame is None else frame, line)
    return index


def um(value):
    return round(float(value) / picture.dbu)


def box(index, x_low, y_low, x_high, y_high):
    top.shapes(index).insert(db.Box(um(x_low), um(y_low), um(x_high), um(y_high)))


def text(label, x, y):
    top.shapes(text_layer).insert(db.Text(label, um(x), um(y)))


die_layer = layer(0x000000, 1, line=2)
core_layer = layer(0x737373, 1)
sram_layer = layer(0xbdbdbd)
mouth_layer = layer(0xfdd0a2, 5, frame=0xf16913)
domain_layers = {domain: layer(color, frame=0x000000) for domain, color in DOMAIN_COLORS.items()}
short_layer = layer(0xfc4e2a)
reach_layer = layer(0xd7301f, 1, line=3)
worst_layer = layer(0xd7301f)
text_layer = layer(0x000000, 1)

box(die_layer, *figures["die"])
box(core_layer, *figures["core"])
for sram in figures["srams"]:
    box(sram_layer, *sram)
for mouth in figures["mouths"]:
    box(mouth_layer, *mouth)
for group in groups:
    half = 14
    box(domain_layers[group["domain"]], group["x"] - half, group["y"] - half, group["x"] + half, group["y"] + half)

for x, y in reach["failing_points"]:
    box(short_layer, x - 4, y - 4, x + 4, y + 4)

# Groups whose centres coincide show as one mark, so the mark gets their count
stacks = Counter((round(group["x"] / 5), round(group["y"] / 5)) for group in groups)
for (x, y), count in stacks.items():
    if count > 1:
        text(f"{count}", x * 5 + 18, y * 5 + 4)

# Worst point as a cross, with its circle of reach cut at the die edge
radius = figures["radius_um"]
circle = db.Polygon.ellipse(db.Box(um(worst["x"] - radius), um(worst["y"] - radius),
                                   um(worst["x"] + radius), um(worst["y"] + radius)), 96)
reach_area = db.Region(circle) & db.Region(db.Box(*(um(v) for v in figures["die"])))
top.shapes(reach_layer).insert(reach_area)
for dx, dy in ((1, 1), (1, -1)):
    top.shapes(worst_layer).insert(db.Path([db.Point(um(worst["x"] - 25 * dx), um(worst["y"] - 25 * dy)),
                                            db.Point(um(worst["x"] + 25 * dx), um(worst["y"] + 25 * dy))], um(6)))

domains = Counter(group["domain"] for group in groups)
text(f"{database}: {len(groups)} spare groups, {sum(k['cells'] for k in figures['kinds'])} cells, "
     f"{figures['area']:.0f} um2", x0, height + 50)
text(f"worst point ({worst['x']:.0f}, {worst['y']:.0f}) um: {worst['logic']} logic gates and {worst['flops']} flops "
     f"within {radius:g} um; check_spares {verdicts[-1][:4]}", x0, height + 15)
left = width + 40
keys = [(domain_layers[domain], f"{domain or 'no clock domain'} ({domains[domain]})")
        for domain in DOMAIN_COLORS if domains[domain] or domain]
keys += [(sram_layer, "SRAM"), (mouth_layer, "channel mouth"),
         (short_layer, f"point short of spares ({len(reach['failing_points'])})"),
         (reach_layer, f"{radius:g} um around the worst point")]
for k, (index, label) in enumerate(keys):
    y = height - 80 - k * 62
    box(index, left, y, left + 40, y + 40)
    text(label, left + 55, y + 12)

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "30")
view.set_config("text-font", "0")
view.show_layout(picture, False)
view.clear_layers()
for index, (color, pattern, frame, line) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(x0 - 20, y0 - 20, width + 620, height + 90))
png = os.path.join(args.work, "spares.png")
if os.path.exists(png):
    os.remove(png)
view.save_image(png, args.width, round(args.width * (height - y0 + 110) / (width - x0 + 640)))
if not os.path.exists(png):
    fail(f"{png} was not written")

# Table


def per_group(row):
    low, high = row["per_group"]
    return f"{low}" if low == high else f"{low} to {high}"


lines = [
    "Spare cells",
    "===========",
    "",
    f"Generated by scripts/spare_picture.py from {database}.",
    "",
    ".. image:: spares.png",
    "",
    ".. list-table:: Spare groups by clock domain",
    "   :header-rows: 1",
    "",
    "   * - Clock domain",
    "     - Groups",
]
for domain, count in sorted(domains.items(), key=lambda item: str(item[0])):
    lines += [f"   * - {domain or 'none'}", f"     - {count}"]
lines += ["", ".. list-table:: Spare cells by kind", "   :header-rows: 1", "",
          "   * - Kind", "     - Master", "     - Cells", "     - Per group", "     - Area (um2)"]
for row in figures["kinds"]:
    lines += [f"   * - {row['kind']}", f"     - {row['master']}", f"     - {row['cells']}",
              f"     - {per_group(row)}", f"     - {row['area']:.2f}"]
lines += ["   * - total", "     -", f"     - {sum(r['cells'] for r in figures['kinds'])}", "     -",
          f"     - {figures['area']:.2f}", ""]
kinds = ", ".join(f"{kind} {count}" for kind, count in worst["kinds"].items() if kind not in ("diode", "flop"))
lines += [
    ".. list-table:: Worst point of the standard-cell area",
    "   :header-rows: 1",
    "",
    "   * - Place",
    "     - Logic gates",
    "     - By kind",
    "     - Flops",
    "     - Diodes",
    f"   * - ({worst['x']:.2f}, {worst['y']:.2f}) um, {worst['place']}",
    f"     - {worst['logic']} (at least {figures['min_logic']})",
    f"     - {kinds}",
    f"     - {worst['flops']} (at least {figures['min_flops']})",
    f"     - {worst['kinds']['diode']}",
    "",
    f"Spare cells are counted within {radius:g} um of each of {reach['points']} points, by cell centre. "
    "The points lie about 10 um apart on the placement rows, with the row ends, the outer edge of the rows "
    "and the corner channels included.",
    "",
    "Check result::",
    "",
] + [f"   {line}" for line in verdicts] + [""]
rst = os.path.join(args.work, "spares.rst")
with open(rst, "w") as handle:
    handle.write("\n".join(lines))
print(verdicts[-1])
print(f"wrote {png}")
print(f"wrote {rst}")
