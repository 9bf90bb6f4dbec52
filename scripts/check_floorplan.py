#!/usr/bin/env python3
"""Check a placed jalori_rtb database, or the pins of its LEF abstract, against the floorplan settings.

Prints one PASS or FAIL line per item and a verdict, and exits non-zero on
any failure or on anything it cannot read. Run it with python3 or with
'openroad -python'; under python3 it starts itself again in OpenROAD when it
has a database to read. The LEF alone needs no OpenROAD.
"""

import argparse
import os
import re
import shutil
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))

try:
    import odb
except ImportError:
    odb = None

import floorplan  # noqa: E402
import pin_table  # noqa: E402

SUPPLY = {"VDD", "VSS"}
CHAINS = {"core_clk": range(0, 6), "cfg_clk": range(6, 8)}
RESETS = {"core_rst_n", "cfg_rst_n"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POSITION_TOLERANCE_UM = 0.01


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def flow_setting(path, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*\??=\s*(\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            return match.group(1)
    raise ValueError(f"{name} is not set in {path}")


def check_outline(report, settings, block):
    shape = settings["outline"]
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    target = shape["aspect_ratio"]
    ok = width > height and abs(ratio / target - 1) <= shape["aspect_tolerance"]
    report.item("die aspect", ok, f"{width:.2f} x {height:.2f} um, {ratio:.4f}:1 with the long side "
                f"{'south' if width > height else 'west'}, target {target}:1 "
                f"within {shape['aspect_tolerance']:.0%}")

    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = srams = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            srams += area
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
            if not inst.isPlaced():
                unplaced += 1
            cells += area
    utilization = (cells + srams) / core_area
    target, tolerance = shape["utilization"], shape["utilization_tolerance"]
    ok = abs(utilization - target) <= tolerance and unplaced == 0
    report.item("utilization", ok, f"{utilization:.1%} ({cells / 1e6:.4f} mm2 cells + "
                f"{srams / 1e6:.4f} mm2 SRAM over {core_area / 1e6:.4f} mm2 core), "
                f"target {target:.0%} within {tolerance:.0%}"
                + (f", {unplaced} cells unplaced" if unplaced else ""))
    return core


def check_macros(report, settings, block, core):
    sram = settings["sram"]
    plan = floorplan.macro_sites(settings, core)
    found = {}
    problems = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if inst.getMaster().getName() != sram["master"] or not match:
            problems.append(f"unexpected macro {name}")
            continue
        found[int(match.group(1))] = inst
    if sorted(found) != sorted(plan):
        problems.append(f"banks {sorted(found)} placed, {sorted(plan)} planned")

    for bank, inst in sorted(found.items()):
        x, y, orient = plan[bank]
        box = box_um(block, inst.getBBox())
        if abs(box[0] - x) > POSITION_TOLERANCE_UM or abs(box[1] - y) > POSITION_TOLERANCE_UM:
            problems.append(f"bank {bank} at ({box[0]:.3f}, {box[1]:.3f}), planned ({x:.3f}, {y:.3f})")
        if inst.getOrient() != orient:
            problems.append(f"bank {bank} is {inst.getOrient()}, planned {orient}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"bank {bank} is not inside the core")
        if not inst.isFixed():
            problems.append(f"bank {bank} is not fixed")
    report.item("macros", not problems, "; ".join(problems) or
                f"{len(found)} SRAMs where the floorplan puts them: north row "
                f"{sram['north']} R0, corner pairs {sram['south_west']} and {sram['south_east']} MX under R0")

    # Halos: set on each SRAM, and no placement row inside one
    halo = sram["halo_um"]
    problems = []
    keep_outs = []
    for bank, inst in sorted(found.items()):
        box = inst.getHalo()
        widths = [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())] if box else []
        if not widths or any(abs(w - halo) > POSITION_TOLERANCE_UM for w in widths):
            problems.append(f"bank {bank} halo {widths or 'missing'}")
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        keep_outs.append((bank, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    rows_inside = 0
    for row in block.getRows():
        rx0, ry0, rx1, ry1 = box_um(block, row.getBBox())
        for bank, (kx0, ky0, kx1, ky1) in keep_outs:
            if rx0 < kx1 - 1e-3 and kx0 < rx1 - 1e-3 and ry0 < ky1 - 1e-3 and ky0 < ry1 - 1e-3:
                rows_inside += 1
                break
    if rows_inside:
        problems.append(f"{rows_inside} rows reach into a halo")
    channels = []
    for lower, upper in (sram["south_west"], sram["south_east"]):
        if lower in found and upper in found:
            gap = microns(block, found[upper].getBBox().yMin() - found[lower].getBBox().yMax())
            channels.append(gap)
            if gap < sram["channel_um"] - POSITION_TOLERANCE_UM:
                problems.append(f"channel between banks {lower} and {upper} is {gap:.2f} um")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    mouths = floorplan.channel_mouths(settings, core, plan)
    for mouth in mouths:
        if not any(all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(box_um(block, s.getBBox()), mouth))
                   for s in soft):
            problems.append(f"no soft blockage over the channel mouth {mouth}")
    report.item("halos", not problems, "; ".join(problems) or
                f"{halo:g} um on every SRAM with no rows inside, channels "
                f"{', '.join(f'{c:.2f}' for c in channels)} um, soft blockages over {len(mouths)} mouths")


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    x0, y0, x1, y1 = box_um(block, bterm.getBBox())
    edges = []
    if abs(y0 - die[1]) < 1e-3:
        edges.append(("south", (x0 + x1) / 2))
    if abs(y1 - die[3]) < 1e-3:
        edges.append(("north", (x0 + x1) / 2))
    if abs(x0 - die[0]) < 1e-3:
        edges.append(("west", (y0 + y1) / 2))
    if abs(x1 - die[2]) < 1e-3:
        edges.append(("east", (y0 + y1) / 2))
    return edges


def order_problems(edge, order, expected):
    """A swapped pair by name, or the first place where the order departs."""
    wrong = [index for index, (found, wanted) in enumerate(zip(order, expected)) if found != wanted]
    if not wrong:
        return []
    first, last = wrong[0], wrong[-1]
    if len(wrong) == 2 and order[first] == expected[last] and order[last] == expected[first]:
        return [f"{edge} edge has {expected[first]} and {expected[last]} swapped "
                f"(positions {first + 1} and {last + 1})"]
    return [f"{edge} edge out of order at position {first + 1}: {order[first]} where "
            f"{expected[first]} belongs ({len(wrong)} positions differ)"]


def check_ports(report, settings, block):
    pins = settings["pins"]
    problems = []
    planned = {}
    for edge in ("south", "west", "east"):
        for name in floorplan.expand_pins(pins[edge]):
            planned[name] = edge
    ports = {b.getName(): b for b in block.getBTerms() if b.getName() not in SUPPLY}
    for name in sorted(set(ports) - set(planned)):
        problems.append(f"{name} has no place in the settings")
    for name in sorted(set(planned) - set(ports)):
        problems.append(f"{name} is not a port")
    positions = {edge: [] for edge in ("south", "west", "east")}
    for name, edge in planned.items():
        if name not in ports:
            continue
        bterm = ports[name]
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            problems.append(f"{name} is not placed")
            continue
        edges = dict(pin_edge(block, bterm))
        if edge not in edges:
            problems.append(f"{name} is not on the {edge} edge")
            continue
        positions[edge].append((edges[edge], name))
    for edge, placed in positions.items():
        order = [name for _, name in sorted(placed)]
        expected = [name for name in floorplan.expand_pins(pins[edge]) if name in order]
        problems += order_problems(edge, order, expected)
    counts = ", ".join(f"{len(p)} {e}" for e, p in positions.items())
    report.item("ports", not problems, "; ".join(problems[:8]) +
                (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                if problems else f"{counts}, each edge in the stated order")


def check_lef(report, settings, settings_path, path):
    """Edge, layer and order of every signal pin of the LEF abstract."""
    pins = settings["pins"]
    layers = {"south": pins["south_layer"], "west": pins["side_layer"], "east": pins["side_layer"]}
    planned = {edge: floorplan.expand_pins(pins[edge]) for edge in layers}
    edge_of = {name: edge for edge, names in planned.items() for name in names}

    edges = pin_table.edge_pins(pin_table.read_lef(path))
    found = {site["name"]: site for sites in edges.values() for site in sites}
    problems = []
    for name in sorted(set(found) - set(edge_of)):
        problems.append(f"{name} has no place in the settings")
    for name in sorted(set(edge_of) - set(found)):
        problems.append(f"{name} is not a pin")
    for name, site in sorted(found.items()):
        if name not in edge_of:
            continue
        if site["edge"] != edge_of[name]:
            problems.append(f"{name} is on the {site['edge']} edge, not the {edge_of[name]}")
        elif site["layer"] != layers[site["edge"]]:
            problems.append(f"{name} is on {site['layer']}, not {layers[site['edge']]}")
    for edge, names in planned.items():
        order = [site["name"] for site in edges[edge] if edge_of.get(site["name"]) == edge]
        expected = [name for name in names if name in order]
        problems += order_problems(edge, order, expected)

    counts = ", ".join(f"{len(edges[edge])} {edge} on {layer}" for edge, layer in layers.items())
    report.item("lef pins", not problems, "; ".join(problems[:8]) +
                (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
                if problems else f"{counts} in {Path(path).name}, each edge in the order of "
                f"{Path(settings_path).name}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_buffer(master_name):
    """Buffers, and the delay cells that hold repair puts on scan paths."""
    return re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", master_name) is not None


def trace_back(iterm, through_gates):
    """Port behind a pin, through buffers (and inverters and clock gates)."""
    net = iterm.getNet()
    inversions = 0
    for _ in range(100):
        if net is None:
            return None, inversions
        source = driver(net)
        if source is None:
            return None, inversions
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        if is_buffer(master) or (through_gates and re.fullmatch(r"sg13g2_inv_\d+", master)):
            inversions += master.startswith("sg13g2_inv")
            net = inst.findITerm("A").getNet()
        elif through_gates and re.fullmatch(r"sg13g2_s?lgcp_\d+", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None, inversions
    return None, inversions


def scan_sinks(net):
    """SCD pins and output ports that a net reaches through buffers."""
    sinks, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
            elif iterm.getMTerm().getName() == "SCD":
                sinks.append(inst)
        sinks += [b for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
    return sinks


def check_scan(report, block):
    flops = [i for i in block.getInsts() if re.match(r"sg13g2_s?df", i.getMaster().getName())]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
    if plain:
        report.item("scan", False, f"{len(plain)} flops are not scan flops, e.g. {plain[0]}")
        return

    domain = {}
    first_stages = set()
    for inst in flops:
        clock, inversions = trace_back(inst.findITerm("CLK"), True)
        domain[inst.getId()] = clock if not inversions % 2 else f"{clock} (falling)"
        reset, _ = trace_back(inst.findITerm("RESET_B"), False)
        data = inst.findITerm("D").getNet()
        source = driver(data) if data else None
        tied = source is None or (not isinstance(source, odb.dbBTerm)
                                  and source.getInst().getMaster().getName().startswith("sg13g2_tie"))
        if reset in RESETS and tied:
            first_stages.add(inst.getId())

    stitched = any(block.findBTerm(f"scan_in[{c}]").getNet() is not None and
                   scan_sinks(block.findBTerm(f"scan_in[{c}]").getNet()) for c in range(8))
    if not stitched:
        report.item("scan", True, f"not stitched yet; all {len(flops)} flops are scan flops")
        return

    problems, lengths, chained = [], {}, set()
    for clock, chains in CHAINS.items():
        for chain in chains:
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            length, last, clocks = 0, None, set()
            while True:
                sinks = scan_sinks(net) if net is not None else []
                flops_next = [s for s in sinks if isinstance(s, odb.dbInst)]
                ends = [s.getName() for s in sinks if isinstance(s, odb.dbBTerm) and s.getName().startswith("scan_out")]
                if ends:
                    if ends != [f"scan_out[{chain}]"] or flops_next:
                        problems.append(f"chain {chain} reaches {', '.join(ends)} after {length} flops")
                    break
                if len(flops_next) != 1:
                    problems.append(f"chain {chain} {'stops' if not flops_next else 'forks'} after {length} flops")
                    break
                last = flops_next[0]
                if last.getId() in chained:
                    problems.append(f"chain {chain} loops at {last.getName()}")
                    break
                chained.add(last.getId())
                clocks.add(domain[last.getId()])
                length += 1
                net = last.findITerm("Q").getNet()
            lengths[chain] = length
            if clocks != {clock}:
                problems.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {clock}")
            if last is not None and last.getId() in first_stages:
                problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
    missing = len(flops) - len(chained)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    report.item("scan", not problems, "; ".join(problems) or
                "8 chains, " + ", ".join(f"{c}: {lengths[c]}" for c in sorted(lengths)) +
                " flops (0 to 5 on core_clk, 6 and 7 on cfg_clk)")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return layers
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})


def check_layers(report, block, layout_settings):
    tech = block.getDataBase().getTech()
    problems = []
    low = flow_setting(layout_settings, "MIN_ROUTING_LAYER")
    high = flow_setting(layout_settings, "MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        problems.append(f"flow routes signals on {low} to {high}")
    top = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    if block.getMaxRoutingLayer() > top:
        problems.append(f"database allows signal routing up to level {block.getMaxRoutingLayer()}")
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                        problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        wire = net.getWire()
        if wire is None:
            continue
        wires += 1
        layers = wire_layers(wire) - set(SIGNAL_LAYERS)
        if layers:
            problems.append(f"net {net.getName()} routed on {', '.join(sorted(layers))}")
    report.item("routing layers", not problems, "; ".join(problems[:5]) or
                f"signals on {low} to {high} (Metal1 for cell pins), pins on Metal2 and Metal3"
                + (f", {wires} routed nets checked" if wires else ", nothing routed yet"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True, help="floorplan settings (flow/floorplan.toml)")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--lef", help="LEF abstract of make views, for its pin order")
    parser.add_argument("--flow", default=str(ROOT / "flow" / "layout.mk"), help="flow settings")
    args = parser.parse_args()

    if not args.odb and not args.lef:
        print("FAIL setup: give --odb, --lef or both\nVERDICT: FAIL")
        return 2
    if args.odb and odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL setup: openroad is not on the PATH\nVERDICT: FAIL")
            return 2
        os.execv(openroad, [openroad, "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
                            str(Path(__file__).resolve()), *sys.argv[1:]])

    report = Report()
    try:
        settings = floorplan.load_settings(args.settings)
        if args.odb:
            if not Path(args.odb).is_file():
                raise FileNotFoundError(f"no database at {args.odb}")
            db = odb.dbDatabase.create()
            odb.read_db(db, args.odb)
            block = db.getChip().getBlock()
            core = check_outline(report, settings, block)
            check_macros(report, settings, block, core)
            check_ports(report, settings, block)
            check_scan(report, block)
            check_layers(report, block, args.flow)
        if args.lef:
            check_lef(report, settings, args.settings, args.lef)
    except Exception as error:  # a check that cannot run fails
        traceback.print_exc()
        report.item("setup", False, f"could not complete the checks: {error}")
    print(f"VERDICT: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
