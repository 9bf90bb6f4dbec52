"""Die pictures and group table of register clock arrival, from the tables of scripts/clock_sinks.tcl."""

import argparse
import csv
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True, help="folder of the clock_sinks.tcl tables, and of the pictures")
parser.add_argument("--clocks", nargs="+", default=["core_clk", "cfg_clk"])
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

LOW = -0.30
STEP = 0.05
# Blue (early) through green to red (late)
PALETTE = [0x08306b, 0x2166ac, 0x4393c3, 0x92c5de, 0x66bd63, 0x1a9850, 0xa6d96a,
           0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x67001f]


def fail(reason):
    print(f"FAIL clock_picture: {reason}")
    sys.exit(1)


def read(name):
    path = os.path.join(args.work, name)
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def table(name):
    return list(csv.DictReader(read(name), delimiter="\t"))


registers = table("registers.tsv")
cells = {row["name"]: row for row in table("cells.tsv")}
macros = table("macros.tsv")
source = dict(line.split(" ", 1) for line in read("source.txt"))

# The database is named from the repository root, so pictures of any checkout read alike
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = os.path.abspath(source["database"])
if database.startswith(root + os.sep):
    source["database"] = os.path.relpath(database, root)
for row in registers:
    row["path"] = row["path"].split()
    row["slow"] = float(row["slow"])
    row["fast"] = float(row["fast"])


def kind(name):
    master = cells[name]["master"]
    if "lgcp" in master:
        return "gate"
    if name.startswith("delaybuf"):
        return "delay"
    if name.startswith("clock_tuning_buffer"):
        return "chain" if master == "sg13g2_buf_2" else "added"
    return "tree"


# A register whose driver also drives tree cells sits on a branch net, a stage
# ahead of the leaves beside it
inner = {name for row in registers for name in row["path"][:-1]}
on_paths = {name for row in registers for name in row["path"]}
LEAF_KINDS = {"gate": "clock gate", "delay": "CTS delay buffer", "chain": "cfg_clk chain",
              "added": "buffer added after the tree"}
for row in registers:
    path = row["path"]
    leaf = path[-1] if path else ""
    if not leaf:
        row["leaf_kind"] = "clock port"
    elif leaf in inner:
        row["leaf_kind"] = "register on a branch net"
    elif kind(leaf) == "tree":
        row["leaf_kind"] = "CTS leaf buffer" if leaf.startswith("clkbuf_leaf") else "CTS branch buffer"
    else:
        row["leaf_kind"] = LEAF_KINDS[kind(leaf)]
    row["gate"] = ([name for name in path if kind(name) == "gate"] or ["none"])[-1]
    # Gates of one generate loop are listed together
    row["family"] = "spare group gates" if row["gate"].startswith("spare_") else re.sub(r"\[\d+\]", "[*]", row["gate"])
    row["depth"] = sum(1 for name in path if kind(name) != "gate")


def spread(values):
    return f"mean {statistics.mean(values):.3f} min {min(values):.3f} max {max(values):.3f} " \
           f"skew {max(values) - min(values):.3f} ns"


# Group table
lines = [f"database {source['database']}", f"wires {source['wires']}",
         "arrival: late rising edge, without OCV derates, in ns", ""]
for clock in args.clocks:
    sinks = [row for row in registers if row["clock"] == clock]
    if not sinks:
        fail(f"no register on {clock} in {args.work}")
    mean = statistics.mean(row["slow"] for row in sinks)
    for corner in ("slow", "fast"):
        summary = f"{clock} {corner}: {len(sinks)} registers, {spread([row[corner] for row in sinks])}"
        lines.append(summary)
        print(summary)
        # The spare flops' gates are closed in operation, so the spread that
        # functional timing sees leaves them out
        working = [row[corner] for row in sinks if row["family"] != "spare group gates"]
        if len(working) < len(sinks):
            summary = (f"{clock} {corner}, without the {len(sinks) - len(working)} spare flops: "
                       f"{len(working)} registers, {spread(working)}")
            lines.append(summary)
            print(summary)
    for key, title in (("leaf_kind", "cell driving the register"), ("family", "clock gate"),
                       ("depth", "buffers from the port")):
        lines.append("")
        lines.append(f"{clock} by {title:<34} registers  slow mean    min    max  offset  fast mean"
                     + ("  gate means" if key == "family" else ""))
        groups = {}
        for row in sinks:
            groups.setdefault(row[key], []).append(row)
        for group in sorted(groups):
            slow = [row["slow"] for row in groups[group]]
            line = f"{str(group):<47} {len(slow):9d} {statistics.mean(slow):10.3f} {min(slow):6.3f} " \
                   f"{max(slow):6.3f} {statistics.mean(slow) - mean:+7.3f} " \
                   f"{statistics.mean(row['fast'] for row in groups[group]):10.3f}"
            if key == "family":
                gates = {}
                for row in groups[group]:
                    gates.setdefault(row["gate"], []).append(row["slow"])
                means = [statistics.mean(values) for values in gates.values()]
                if len(means) > 1:
                    line += f"  {min(means):.3f}..{max(means):.3f} ({len(means)})"
            lines.append(line)
    lines.append("")
with open(os.path.join(args.work, "arrival.txt"), "w") as handle:
    handle.write("\n".join(lines))


def draw(clock):
    sinks = [row for row in registers if row["clock"] == clock]
    arrivals = [row["slow"] for row in sinks]
    mean = statistics.mean(arrivals)
    picture = db.Layout()
    picture.dbu = 0.01
    top = picture.create_cell("clock")
    styles = {}

    def layer(color, pattern=0, frame=None, width=1):
        index = picture.layer(len(styles) + 1, 0)
        styles[index] = (color, pattern, color if frame is None else frame, width)
        return index

    def um(value):
        return round(float(value) / picture.dbu)

    def square(index, x, y, half):
        top.shapes(index).insert(db.Box(um(x - half), um(y - half), um(x + half), um(y + half)))

    def text(label, x, y):
        top.shapes(text_layer).insert(db.Text(label, um(x), um(y)))

    die_layer = layer(0x000000, 1)
    sram_layer = layer(0xbdbdbd)
    wire_layer = layer(0x9e9e9e, 1)
    bin_layers = [layer(color) for color in PALETTE]
    tree_layer = layer(0x000000, 1, width=2)
    delay_layer = layer(0xc51b7d, frame=0x000000)
    added_layer = layer(0x00e5ff, frame=0x000000)
    gate_layer = layer(0xffffff, frame=0x000000, width=3)
    sram_buffer_layer = layer(0xff9800, frame=0x000000)
    chain_layer = layer(0x795548, frame=0x000000)
    text_layer = layer(0x000000, 1)

    die = next(row for row in macros if row["name"] == "die")
    width, height = float(die["x1"]), float(die["y1"])
    top.shapes(die_layer).insert(db.Box(0, 0, um(width), um(height)))
    for row in macros:
        if row["name"] == "die":
            continue
        top.shapes(sram_layer).insert(db.Box(um(row["x0"]), um(row["y0"]), um(row["x1"]), um(row["y1"])))
        text(row["name"].split(".")[0], (float(row["x0"]) + float(row["x1"])) / 2 - 60,
             (float(row["y0"]) + float(row["y1"])) / 2)

    # Tree edges, driver to load
    edges = {edge for row in sinks for edge in zip(row["path"], row["path"][1:])}
    for parent, child in edges:
        a, b = cells[parent], cells[child]
        points = [db.Point(um(a["x"]), um(a["y"])), db.Point(um(b["x"]), um(a["y"])), db.Point(um(b["x"]), um(b["y"]))]
        top.shapes(wire_layer).insert(db.Path(points, um(2)))

    def bin_of(arrival):
        return min(max(int((arrival - mean - LOW) // STEP), 0), len(PALETTE) - 1)

    counts = [0] * len(PALETTE)
    for row in sinks:
        counts[bin_of(row["slow"])] += 1
        square(bin_layers[bin_of(row["slow"])], float(row["x"]), float(row["y"]), 6)

    # A clock_tuning.tcl buffer on no register path drives an SRAM
    used = {name for row in sinks for name in row["path"]}
    for name, row in sorted(cells.items()):
        x, y = float(row["x"]), float(row["y"])
        if kind(name) == "added" and name not in on_paths:
            square(sram_buffer_layer, x, y, 9)
        elif name not in used:
            continue
        elif kind(name) == "gate":
            square(gate_layer, x, y, 14)
        elif kind(name) == "delay":
            square(delay_layer, x, y, 8)
        elif kind(name) == "added":
            square(added_layer, x, y, 9)
        elif kind(name) == "chain":
            square(chain_layer, x, y, 9)
        else:
            square(tree_layer, x, y, 5)

    # Title and legend
    text(f"{source['database']} ({source['wires']}), slow corner", 0, height + 50)
    text(f"{clock}: {len(sinks)} registers, slow {spread(arrivals)}", 0, height + 15)
    left = width + 40
    text("arrival - mean (ns)", left, height - 20)
    for k, count in enumerate(counts):
        y = height - 80 - k * 62
        top.shapes(bin_layers[k]).insert(db.Box(um(left), um(y), um(left + 40), um(y + 40)))
        low = LOW + k * STEP
        if k == 0:
            label = f"< {low + STEP:+.2f}"
        elif k == len(PALETTE) - 1:
            label = f">= {low:+.2f}"
        else:
            label = f"{low:+.2f} .. {low + STEP:+.2f}"
        text(f"{label}  ({count})", left + 55, y + 12)
    keys = [(tree_layer, "tree buffer"), (delay_layer, "CTS delay buffer"), (gate_layer, "clock gate"),
            (added_layer, "buffer added after the tree"), (sram_buffer_layer, "SRAM clock buffer"),
            (chain_layer, "cfg_clk chain")]
    for k, (index, label) in enumerate(keys):
        y = height - 80 - (len(PALETTE) + 1 + k) * 62
        square(index, left + 20, y + 20, 10)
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
    view.zoom_box(db.DBox(-20, -20, width + 620, height + 90))
    png = os.path.join(args.work, f"{clock}.png")
    if os.path.exists(png):
        os.remove(png)
    view.save_image(png, args.width, round(args.width * (height + 110) / (width + 640)))
    if not os.path.exists(png):
        fail(f"{png} was not written")
    print(f"wrote {png}")


for clock in args.clocks:
    draw(clock)
print(f"wrote {os.path.join(args.work, 'arrival.txt')}")
