#!/usr/bin/env python3
"""Check the spare cells and the metal revision cells of a jalori_rtb database."""

import argparse
import json
import math
import os
import re
import shutil
import sys
import time
import traceback
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

try:
    import odb
except ImportError:
    odb = None

FINAL_ODB = ROOT / "build/flow/results/ihp-sg13g2/jalori_rtb/eco/6_final.odb"
REVISION_RTL = ROOT / "rtl/rtb_revision.sv"

# Spare kinds and their masters
LOGIC = {
    "inv": "sg13g2_inv_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "xor": "sg13g2_xor2_1",
    "xnor": "sg13g2_xnor2_1",
    "mux": "sg13g2_mux2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "buf": "sg13g2_buf_4",
}
FIXED = {**LOGIC, "diode": "sg13g2_antennanp", "flop": "sg13g2_sdfrbp_1", "gate": "sg13g2_slgcp_1"}
TIES = {"tiehi": ("sg13g2_tiehi", "L_HI"), "tielo": ("sg13g2_tielo", "L_LO")}
KINDS = list(FIXED) + list(TIES)
COUNTED = list(LOGIC) + ["diode", "flop"]

RADIUS_UM = 300.0
MIN_LOGIC = 100
MIN_FLOPS = 16
SAMPLE_UM = 10.0
TIE_FANOUT = 8
PAIR_GAP_UM = 5.0
# Clock port of each domain, and the instance of its reset synchronizer
DOMAINS = {"core_clk": "u_core_reset_sync", "cfg_clk": "u_cfg_reset_sync"}
SPARE_NAME = re.compile(r"spare_(g\d+)_([a-z]+)(\d+)")
PLACES = ["row", "row end", "die edge", "channel", "channel mouth"]


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", master) is not None


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


DRIVERS = {}


def driver(net):
    if net is None:
        return None
    if net.getId() not in DRIVERS:
        found = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if found is None:
            found = next((b for b in net.getBTerms() if b.getIoType() == "INPUT"), None)
        DRIVERS[net.getId()] = found
    return DRIVERS[net.getId()]


def open_supplies(inst):
    """Supply pins of an instance that are on no supply net."""
    return [i.getMTerm().getName() for i in inst.getITerms() if i.getSigType() in ("POWER", "GROUND")
            and (i.getNet() is None or i.getNet().getSigType() != i.getSigType())]


def loads(net):
    if net is None:
        return 0
    return sum(1 for i in net.getITerms() if not i.isOutputSignal()) + \
        sum(1 for b in net.getBTerms() if b.getIoType() != "INPUT")


def source(iterm):
    """Driver of a pin's net, through buffers."""
    net = iterm.getNet()
    for _ in range(100):
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm):
            return found
        inst = found.getInst()
        if not is_buffer(inst.getMaster().getName()):
            return found
        net = inst.findITerm("A").getNet()
    return None


def port_name(found):
    return found.getName() if isinstance(found, odb.dbBTerm) else None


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


def reaches_synchronizer(net, prefix, depth=8):
    """Whether a reset net comes from the last stage of a domain's reset synchronizer, through logic."""
    frontier, seen = [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            found = driver(current)
            if found is None or isinstance(found, odb.dbBTerm):
                continue
            inst = found.getInst()
            master = inst.getMaster().getName()
            if is_flop(master):
                if plain(inst.getName()).startswith(prefix + "."):
                    data = source(inst.findITerm("D"))
                    if data is not None and not isinstance(data, odb.dbBTerm) and \
                            is_flop(data.getInst().getMaster().getName()):
                        return True
                continue
            following += [i.getNet() for i in inst.getITerms() if i.isInputSignal()]
        frontier = following
    return False


class Problems:
    """Faults of one rule, counted, with the first few named."""

    def __init__(self, rule):
        self.rule = rule
        self.items = []

    def add(self, text):
        self.items.append(text)

    def line(self):
        shown = "; ".join(self.items[:4])
        more = f" and {len(self.items) - 4} more" if len(self.items) > 4 else ""
        return f"{self.rule} ({len(self.items)}): {shown}{more}"


class Spares:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.groups = defaultdict(dict)
        self.unnamed = []
        for inst in block.getInsts():
            name = plain(inst.getName())
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if not match or match.group(2) not in KINDS:
                self.unnamed.append(name)
                continue
            group, kind, number = match.groups()
            self.groups[group][(kind, int(number))] = inst

    def um(self, value):
        return value / self.dbu

    def centre(self, inst):
        box = inst.getBBox()
        return self.um(box.xMin() + box.xMax()) / 2, self.um(box.yMin() + box.yMax()) / 2

    def cells(self, kinds=None):
        for group, members in sorted(self.groups.items()):
            for (kind, number), inst in sorted(members.items()):
                if kinds is None or kind in kinds:
                    yield group, kind, inst

    def tie_of(self, group, iterm, polarity=None):
        """The group's own tie cell on a pin, or a reason why not."""
        found = driver(iterm.getNet())
        if found is None:
            return "open"
        if isinstance(found, odb.dbBTerm):
            return f"on port {found.getName()}"
        name = plain(found.getInst().getName())
        match = SPARE_NAME.fullmatch(name)
        kinds = [polarity] if polarity else list(TIES)
        if not match or match.group(2) not in kinds or found.getInst().getMaster().getName() not in \
                [TIES[k][0] for k in kinds]:
            return f"on {name} ({found.getInst().getMaster().getName()})"
        if match.group(1) != group:
            return f"on {name} of another group"
        return None

    # Names, masters, counts and placement
    def inventory(self):
        problems = Problems("inventory")
        if not self.groups:
            problems.add("no spare cells (spare_*) in the database")
        for name in self.unnamed[:20]:
            problems.add(f"{name} does not name a known kind")
        masters = {**FIXED, **{kind: master for kind, (master, _) in TIES.items()}}
        for group, members in sorted(self.groups.items()):
            counts = Counter(kind for kind, _ in members)
            for kind in FIXED:
                if counts[kind] == 0 or (kind == "gate" and counts[kind] != 1):
                    problems.add(f"{group} has {counts[kind]} {kind}")
            for (kind, number), inst in sorted(members.items()):
                if inst.getMaster().getName() != masters[kind]:
                    problems.add(f"spare_{group}_{kind}{number} is {inst.getMaster().getName()}, not {masters[kind]}")
                if not inst.isPlaced():
                    problems.add(f"spare_{group}_{kind}{number} is not placed")
        if problems.items:
            self.failures.append(problems.line())

    def domains(self):
        """Clock domain of each group, from its gate's clock pin."""
        result = {}
        for group, members in self.groups.items():
            gate = members.get(("gate", 0))
            found = source(gate.findITerm("CLK")) if gate else None
            result[group] = port_name(found) if port_name(found) in DOMAINS else None
        return result

    def wiring(self, domain):
        rules = {key: Problems(text) for key, text in (
            ("dont_touch", "logic spares without dont_touch"),
            ("inputs", "logic inputs not on the group's own tie cells"),
            ("outputs", "logic outputs not open"),
            ("ties", f"tie nets over {TIE_FANOUT} loads"),
            ("supply", "spare cells with open supply pins"),
            ("gate", "clock gates"),
            ("flops", "spare flops"),
            ("scan", "spare flops off the scan chains"),
        )}
        scan_enable = self.block.findBTerm("scan_en")
        for group, kind, inst in self.cells(LOGIC):
            name = plain(inst.getName())
            if not inst.isDoNotTouch():
                rules["dont_touch"].add(name)
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.isInputSignal():
                    reason = self.tie_of(group, iterm)
                    if reason:
                        rules["inputs"].add(f"{name}/{iterm.getMTerm().getName()} {reason}")
                elif iterm.isOutputSignal() and loads(iterm.getNet()):
                    rules["outputs"].add(f"{name}/{iterm.getMTerm().getName()} drives {loads(iterm.getNet())} loads")

        for group, kind, inst in self.cells():
            for pin in open_supplies(inst):
                rules["supply"].add(f"{plain(inst.getName())}/{pin}")

        for group, kind, inst in self.cells(TIES):
            net = inst.findITerm(TIES[kind][1]).getNet()
            if loads(net) > TIE_FANOUT:
                rules["ties"].add(f"{plain(inst.getName())} drives {loads(net)}")

        for group, members in sorted(self.groups.items()):
            gate = members.get(("gate", 0))
            if gate is None:
                continue
            gate_name = plain(gate.getName())
            if domain[group] is None:
                rules["gate"].add(f"{gate_name}/CLK not traced to core_clk or cfg_clk")
            reason = self.tie_of(group, gate.findITerm("GATE"), "tielo")
            if reason:
                rules["gate"].add(f"{gate_name}/GATE {reason}")
            if port_name(source(gate.findITerm("SCE"))) != "scan_en" or scan_enable is None:
                rules["gate"].add(f"{gate_name}/SCE not traced to scan_en")

            for (kind, number), flop in sorted(members.items()):
                if kind != "flop":
                    continue
                name = plain(flop.getName())
                clock = source(flop.findITerm("CLK"))
                if clock is None or isinstance(clock, odb.dbBTerm) or clock.getInst().getId() != gate.getId():
                    rules["flops"].add(f"{name}/CLK not behind {gate_name}")
                reason = self.tie_of(group, flop.findITerm("D"), "tielo")
                if reason:
                    rules["flops"].add(f"{name}/D {reason}")
                reset = flop.findITerm("RESET_B")
                root = source(reset)
                if domain[group] is None or root is None or isinstance(root, odb.dbBTerm) or \
                        not reaches_synchronizer(root.getNet(), DOMAINS[domain[group]]):
                    rules["flops"].add(f"{name}/RESET_B not on the synchronized reset of "
                                       f"{domain[group] or 'its domain'}")
                if port_name(source(flop.findITerm("SCE"))) != "scan_en":
                    rules["scan"].add(f"{name}/SCE not traced to scan_en")
                before = source(flop.findITerm("SCD"))
                if before is None or (not isinstance(before, odb.dbBTerm) and not (
                        before.getMTerm().getName() == "Q" and is_flop(before.getInst().getMaster().getName()))) \
                        or (isinstance(before, odb.dbBTerm) and not before.getName().startswith("scan_in")):
                    rules["scan"].add(f"{name}/SCD not on a scan flop or scan_in")
                after = scan_sinks(flop.findITerm("Q").getNet())
                if len(after) != 1 or (isinstance(after[0], odb.dbBTerm) and
                                       not after[0].getName().startswith("scan_out")):
                    rules["scan"].add(f"{name}/Q reaches {len(after)} scan inputs or scan_out ports")
        for problems in rules.values():
            if problems.items:
                self.failures.append(problems.line())

    def revision(self, expected):
        problems = Problems("revision cells")
        insts = {plain(i.getName()): i for i in self.block.getInsts()
                 if plain(i.getName()).startswith("u_regs.u_revision.")}
        value = 0
        for bit in range(4):
            pair = {}
            for kind, cell in (("tiehi", "u_hi"), ("tielo", "u_lo")):
                name = f"u_regs.u_revision.g_bit[{bit}].{cell}"
                inst = insts.get(name)
                if inst is None:
                    problems.add(f"{name} is missing")
                elif inst.getMaster().getName() != TIES[kind][0]:
                    problems.add(f"{name} is {inst.getMaster().getName()}")
                else:
                    pair[kind] = inst
            if len(pair) != 2:
                continue
            for inst in pair.values():
                if open_supplies(inst):
                    problems.add(f"{plain(inst.getName())} has {' and '.join(open_supplies(inst))} open")
            used = [kind for kind, inst in pair.items() if loads(inst.findITerm(TIES[kind][1]).getNet())]
            if len(used) != 1:
                problems.add(f"bit {bit} has its net on {len(used)} cells of its pair")
            elif used[0] == "tiehi":
                value |= 1 << bit
            high, low = (pair[k].getBBox() for k in ("tiehi", "tielo"))
            gap = self.um(max(high.xMin(), low.xMin()) - min(high.xMax(), low.xMax()))
            if not all(i.isPlaced() for i in pair.values()):
                problems.add(f"bit {bit} pair not placed")
            elif high.yMin() != low.yMin() or gap > PAIR_GAP_UM:
                problems.add(f"bit {bit} pair {gap:.2f} um apart, rows at {self.um(high.yMin()):.2f} "
                             f"and {self.um(low.yMin()):.2f} um")
        if len(insts) != 8:
            problems.add(f"{len(insts)} cells under u_regs.u_revision, not 8")
        if not problems.items and value != expected:
            problems.add(f"value 0x{value:x}, not 0x{expected:x}")
        if problems.items:
            self.failures.append(problems.line())
        return value


def sample_points(block, spares):
    """Points of the standard-cell area at about SAMPLE_UM, with the kind of place each one is."""
    um = spares.um
    spans = defaultdict(list)
    height = None
    for row in block.getRows():
        box = row.getBBox()
        spans[box.yMin()].append((box.xMin(), box.xMax()))
        height = box.yMax() - box.yMin()
    if not spans:
        raise ValueError("the database has no placement rows")
    merged = {}
    for y, pieces in spans.items():
        joined = []
        for x0, x1 in sorted(pieces):
            if joined and x0 <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], x1)
            else:
                joined.append([x0, x1])
        merged[y] = [tuple(span) for span in joined]
    ys = sorted(merged)
    step = max(1, round(SAMPLE_UM * spares.dbu / height))

    points = []
    for index, y in enumerate(ys):
        below = merged[ys[index - 1]] if index else None
        above = merged[ys[index + 1]] if index + 1 < len(ys) else None
        heights = []
        if index % step == 0 or below != merged[y] or above != merged[y]:
            heights.append(y + height / 2)
        if below != merged[y]:
            heights.append(y)
        if above != merged[y]:
            heights.append(y + height)
        for x0, x1 in merged[y]:
            count = max(1, math.ceil(um(x1 - x0) / SAMPLE_UM))
            for k in range(count + 1):
                x = um(x0 + (x1 - x0) * k / count)
                for level in heights:
                    points.append([x, um(level), "row end" if k in (0, count) else "row"])

    # The outer boundary of the rows faces the die edges
    west, east = um(min(s[0][0] for s in merged.values())), um(max(s[-1][1] for s in merged.values()))
    south, north = um(ys[0]), um(ys[-1] + height)
    for point in points:
        if min(abs(point[0] - west), abs(point[0] - east), abs(point[1] - south), abs(point[1] - north)) < 1e-3:
            point[2] = "die edge"

    # Corner channels lie between two SRAMs stacked at one x, and their soft blockages mark the mouths
    srams = sorted((i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()), key=lambda b: b.yMin())
    channels = []
    for lower in srams:
        for upper in srams:
            if upper.yMin() > lower.yMax() and abs(upper.xMin() - lower.xMin()) < spares.dbu and \
                    upper.yMin() - lower.yMax() < lower.yMax() - lower.yMin():
                channels.append((um(lower.xMin()), um(lower.yMax()), um(lower.xMax()), um(upper.yMin())))
    mouths = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            continue
        box = blockage.getBBox()
        box = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        if any(box[0] < c[2] and c[0] < box[2] and box[1] < c[3] and c[1] < box[3] for c in channels):
            mouths.append(box)

    def inside(x, y, box):
        return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3

    for point in points:
        if any(inside(point[0], point[1], box) for box in mouths):
            point[2] = "channel mouth"
        elif any(inside(point[0], point[1], box) for box in channels):
            point[2] = "channel"
    return points, channels, mouths


def capacity(spares, points):
    import numpy

    kinds = {kind: index for index, kind in enumerate(COUNTED)}
    cells = [(spares.centre(inst), kinds[kind]) for _, kind, inst in spares.cells(COUNTED)]
    where = numpy.array([c for c, _ in cells], dtype=float).reshape(-1, 2)
    onehot = numpy.zeros((len(cells), len(COUNTED)), dtype=numpy.float32)
    for row, (_, kind) in enumerate(cells):
        onehot[row, kind] = 1
    at = numpy.array([[p[0], p[1]] for p in points], dtype=float)
    counts = numpy.zeros((len(points), len(COUNTED)), dtype=numpy.int64)
    radius2 = RADIUS_UM ** 2
    for start in range(0, len(points), 1024):
        chunk = at[start:start + 1024]
        d2 = (chunk[:, None, 0] - where[None, :, 0]) ** 2 + (chunk[:, None, 1] - where[None, :, 1]) ** 2
        counts[start:start + len(chunk)] = numpy.rint((d2 <= radius2).astype(numpy.float32) @ onehot)
    logic = counts[:, :len(LOGIC)].sum(axis=1)
    flops = counts[:, kinds["flop"]]
    short_kind = (counts[:, :len(LOGIC)] == 0).any(axis=1) | (counts[:, kinds["diode"]] == 0)
    failing = (logic < MIN_LOGIC) | (flops < MIN_FLOPS) | short_kind
    score = numpy.minimum(logic / MIN_LOGIC, flops / MIN_FLOPS) - short_kind

    def figures(index):
        return {"x": round(float(at[index, 0]), 2), "y": round(float(at[index, 1]), 2), "place": points[index][2],
                "kinds": {kind: int(counts[index, k]) for kind, k in kinds.items()},
                "logic": int(logic[index]), "flops": int(flops[index])}

    by_place = {}
    for place in PLACES:
        chosen = [i for i, p in enumerate(points) if p[2] == place]
        if chosen:
            worst = min(chosen, key=lambda i: score[i])
            by_place[place] = {"points": len(chosen), "worst": figures(worst)}
    return {
        "points": len(points), "failing": int(failing.sum()),
        "worst": figures(int(numpy.argmin(score))),
        "fewest_logic": figures(int(numpy.argmin(logic))),
        "fewest_flops": figures(int(numpy.argmin(flops))),
        "by_place": by_place,
        "failing_points": [[round(float(at[i, 0]), 2), round(float(at[i, 1]), 2)]
                           for i in numpy.nonzero(failing)[0]],
        "absent": sorted({COUNTED[k] for k in range(len(COUNTED)) if k != kinds["flop"]
                          and (counts[:, k] == 0).any()}),
    }


def describe(point):
    kinds = " ".join(f"{kind} {point['kinds'][kind]}" for kind in LOGIC)
    return (f"({point['x']:.2f}, {point['y']:.2f}) um, {point['place']}: {point['logic']} logic gates "
            f"({kinds}), {point['flops']} flops, {point['kinds']['diode']} diodes")


def expected_revision(path):
    match = re.search(r"parameter\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'h([0-9a-fA-F])", Path(path).read_text())
    if not match:
        raise ValueError(f"no REVISION parameter in {path}")
    return int(match.group(1), 16)


def check(block, database, revision_rtl):
    spares = Spares(block)
    spares.inventory()
    domain = spares.domains()
    spares.wiring(domain)
    revision = spares.revision(expected_revision(revision_rtl))
    points, channels, mouths = sample_points(block, spares)
    reach = capacity(spares, points)

    # Centre and extent of each group
    groups = []
    for group, members in sorted(spares.groups.items()):
        centres = [spares.centre(inst) for inst in members.values()]
        xs, ys = sorted(c[0] for c in centres), sorted(c[1] for c in centres)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        extent = max(math.hypot(cx - x, cy - y) for cx, cy in centres)
        groups.append({"name": group, "x": round(x, 2), "y": round(y, 2), "domain": domain.get(group),
                       "cells": len(members), "extent": round(extent, 2)})

    kinds = []
    area_total = 0.0
    for kind in KINDS:
        master = FIXED[kind] if kind in FIXED else TIES[kind][0]
        insts = [inst for _, k, inst in spares.cells([kind])]
        area = sum(spares.um(i.getMaster().getWidth()) * spares.um(i.getMaster().getHeight()) for i in insts)
        area_total += area
        per_group = [sum(1 for k, _ in members if k == kind) for members in spares.groups.values()] or [0]
        kinds.append({"kind": kind, "master": master, "cells": len(insts), "area": round(area, 2),
                      "per_group": [min(per_group), max(per_group)]})

    worst = reach["worst"]
    if reach["failing"] or reach["absent"]:
        spares.failures.append(
            f"capacity: worst point {describe(worst)} within {RADIUS_UM:g} um; {reach['failing']} of "
            f"{reach['points']} points have fewer than {MIN_LOGIC} logic gates, fewer than {MIN_FLOPS} flops "
            f"or a kind missing" + (f" (absent somewhere: {', '.join(reach['absent'])})" if reach["absent"] else ""))
    die = block.getDieArea()
    core = block.getCoreArea()
    return {
        "database": str(database),
        "die": [spares.um(v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())],
        "core": [spares.um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())],
        "srams": [[spares.um(v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
                  for b in (i.getBBox() for i in block.getInsts() if i.getMaster().isBlock())],
        "channels": channels, "mouths": mouths,
        "groups": groups, "kinds": kinds, "area": round(area_total, 2), "reach": reach,
        "revision": revision, "failures": spares.failures,
        "radius_um": RADIUS_UM, "min_logic": MIN_LOGIC, "min_flops": MIN_FLOPS,
    }


def print_table(result):
    groups = result["groups"]
    domains = Counter(g["domain"] or "none" for g in groups)
    print(f"spare cells of {result['database']}")
    print(f"groups: {len(groups)} (" + ", ".join(f"{d} {n}" for d, n in sorted(domains.items())) + ")")
    print(f"{'kind':<7}{'master':<19}{'cells':>7}{'per group':>11}{'area um2':>12}")
    for row in result["kinds"]:
        low, high = row["per_group"]
        per = f"{low}" if low == high else f"{low} to {high}"
        print(f"{row['kind']:<7}{row['master']:<19}{row['cells']:>7}{per:>11}{row['area']:>12.2f}")
    print(f"{'total':<26}{sum(r['cells'] for r in result['kinds']):>7}{'':>11}{result['area']:>12.2f}")
    if groups:
        widest = sorted(groups, key=lambda g: -g["extent"])[:3]
        print("widest groups (farthest cell from the group's centre): " + ", ".join(
            f"{g['name']} {g['extent']:.2f} um at ({g['x']:.2f}, {g['y']:.2f})" for g in widest))
    reach = result["reach"]
    print(f"sample points: {reach['points']} at about {SAMPLE_UM:g} um; radius {RADIUS_UM:g} um")
    for place, figures in reach["by_place"].items():
        print(f"  worst of {figures['points']:>6} {place + ' points':<20} {describe(figures['worst'])}")
    print(f"worst point: {describe(reach['worst'])}")
    print(f"fewest logic gates: {describe(reach['fewest_logic'])}")
    print(f"fewest flops: {describe(reach['fewest_flops'])}")
    print(f"metal revision: 0x{result['revision']:x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(FINAL_ODB), help="database to check")
    parser.add_argument("--revision-rtl", default=str(REVISION_RTL), help="RTL with the REVISION parameter")
    parser.add_argument("--marks", help="JSON of the groups and figures, for scripts/spare_picture.py")
    args = parser.parse_args()

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL spares: openroad is not on the PATH")
            return 1
        os.execv(openroad, [openroad, "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
                            str(Path(__file__).resolve()), *sys.argv[1:]])

    started = time.monotonic()
    try:
        if not Path(args.odb).is_file():
            raise FileNotFoundError(f"no database at {args.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise ValueError(f"{args.odb} holds no block")
        result = check(db.getChip().getBlock(), args.odb, args.revision_rtl)
    except Exception as error:  # a check that cannot run fails
        traceback.print_exc()
        print(f"FAIL spares: could not complete the check: {error}")
        return 1

    print_table(result)
    print(f"run time: {time.monotonic() - started:.1f} s")
    if args.marks:
        Path(args.marks).parent.mkdir(parents=True, exist_ok=True)
        Path(args.marks).write_text(json.dumps(result, indent=1))
    # The capacity line comes last, as the one that the self-test expects
    for failure in result["failures"]:
        print(f"FAIL spares: {failure}")
    if result["failures"]:
        return 1
    worst = result["reach"]["worst"]
    print(f"PASS spares: {len(result['groups'])} groups, {sum(r['cells'] for r in result['kinds'])} cells of "
          f"{result['area']:.0f} um2; all {result['reach']['points']} points have at least "
          f"{result['reach']['fewest_logic']['logic']} logic gates and {result['reach']['fewest_flops']['flops']} "
          f"flops within {RADIUS_UM:g} um (worst {worst['logic']} and {worst['flops']} at "
          f"({worst['x']:.2f}, {worst['y']:.2f}) um); wiring rules hold; metal revision 0x{result['revision']:x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
