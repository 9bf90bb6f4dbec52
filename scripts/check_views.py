#!/usr/bin/env python3
"""Check the hand-off views of jalori_rtb against each other.

Reads the views that `make views` writes (LEF, Liberty and SPEF at the slow
and fast corners, netlist) and checks that:

- every port of the netlist's top module is a pin of the LEF and of both
  Liberty files with the same direction, and nothing else is (supply pins
  aside in the LEF);
- the LEF macro has the die's size (given on the command line) and its class;
- both Liberty files describe one cell, jalori_rtb, whose clock pins carry
  min and max clock-tree-path arcs, and whose outputs have clock-to-output
  arcs;
- each corner has its own delays: for every output, the fast view's largest
  clock-to-output delay is at most `--fast-ratio` of the slow view's. With
  several corners loaded in one session, write_timing_model gives the fast
  view the slow corner's delays, which this catches;
- the views were timed on sign-off's wires. Each Liberty comment names the
  scale of its corner, which must be the one in `--rc-scale`. Both SPEF files
  are one nominal extraction scaled, so their total capacitance and total
  resistance, slow over fast, must match the ratio of the two scales within
  `--scale-tolerance`, and they must hold as many nets in the same units.

Prints one PASS or FAIL line per item, then the verdict with the failed items,
and exits non-zero on any failure, a missing file, or a file it cannot parse.
"""
import argparse
import json
import re
import sys


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def netlist_ports(text, top):
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Failure(f"module {top} not found in the netlist")
    body = match.group(2)
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise Failure(f"no ports found on module {top}")
    return ports


def lef_pins(text, top):
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not match:
        raise Failure(f"MACRO {top} not found in the LEF")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    if not size or not klass:
        raise Failure("the LEF macro has no SIZE or CLASS")
    pins = {}
    supplies = set()
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction:
            raise Failure(f"LEF pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    return pins, supplies, (float(size.group(1)), float(size.group(2))), klass.group(1)


def liberty_cell(text, top):
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [top]:
        raise Failure(f"expected one cell {top}, found {cells}")
    pins = {}
    arcs = {}
    # Each pin group runs to the next pin or bus group, or the end of the cell
    starts = [m for m in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        raise Failure("no pins in the Liberty cell")
    for position, match in enumerate(starts):
        if match.group(1) != "pin":
            continue
        end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
        body = text[match.end():end]
        name = match.group(2)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise Failure(f"Liberty pin {name} has no direction")
        pins[name] = direction.group(1)
        found = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)(?=timing\s*\(\s*\)\s*\{|\Z)", body, re.S):
            chunk = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", chunk)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', chunk)
            values = []
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", chunk, re.S):
                listed = re.search(r'values\s*\(\s*"([^)]*)"\s*\)', table.group(1), re.S)
                if not listed:
                    raise Failure(f"Liberty pin {name}: a delay table without values")
                values += [float(v) for v in re.split(r'[",\s\\]+', listed.group(1)) if v]
            found.append((kind.group(1) if kind else "", related.group(1) if related else "", values))
        arcs[name] = found
    return pins, arcs


def rc_scales(path):
    try:
        with open(path) as handle:
            scales = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the wire scales {path}: {error}")
    for corner in ("slow", "fast"):
        value = scales.get(corner) if isinstance(scales, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
            raise Failure(f"{path} has no wire scale for the {corner} corner")
    return scales


def liberty_scale(text, label):
    match = re.search(r'^\s*comment\s*:\s*"[^"]*wires scaled by ([0-9.eE+-]+)"\s*;', text, re.M)
    if not match:
        raise Failure(f"the {label} Liberty comment names no wire scale")
    try:
        return float(match.group(1))
    except ValueError:
        raise Failure(f"the {label} Liberty comment has an unreadable wire scale {match.group(1)}")


def spef_totals(path):
    """Units, net count, total capacitance and total resistance of a SPEF file."""
    units = {}
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head in ("*C_UNIT", "*R_UNIT"):
                    units[head] = " ".join(fields[1:])
                elif head == "*D_NET":
                    if len(fields) != 3:
                        raise Failure(f"{path}: line {number}: unexpected *D_NET line")
                    capacitance += float(fields[2])
                    nets += 1
                    section = None
                elif head in ("*CAP", "*RES"):
                    section = head
                elif head in ("*CONN", "*END"):
                    section = None
                elif section is not None:
                    allowed = (4,) if section == "*RES" else (3, 4)
                    if len(fields) not in allowed or not fields[0].isdigit():
                        raise Failure(f"{path}: line {number}: unexpected line in {section}")
                    value = float(fields[-1])
                    if section == "*RES":
                        resistance += value
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    except ValueError as error:
        raise Failure(f"{path}: unreadable value: {error}")
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT line")
    if nets == 0 or capacitance <= 0 or resistance <= 0:
        raise Failure(f"{path}: no extracted wires ({nets} nets)")
    return units, nets, capacitance, resistance


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise Failure(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(v) for v in match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
            if line.startswith("COMPONENTS"):
                break
    raise Failure(f"{path}: no rectangular DIEAREA found")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", default="jalori_rtb")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the routed DEF, whose DIEAREA the LEF must have")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "cfg_clk"])
    parser.add_argument("--fast-ratio", type=float, default=0.8)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--rc-scale", required=True, help="sign-off's wire scale of each corner (JSON)")
    parser.add_argument("--scale-tolerance", type=float, default=0.001,
                        help="relative tolerance on the SPEF ratios")
    args = parser.parse_args()

    results = []

    def item(name, ok, text):
        results.append((name, ok))
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")

    try:
        ports = netlist_ports(read(args.netlist), args.top)
        lef, supplies, size, klass = lef_pins(read(args.lef), args.top)
        slow_text = read(args.slow_lib)
        fast_text = read(args.fast_lib)
        slow_pins, slow_arcs = liberty_cell(slow_text, args.top)
        fast_pins, fast_arcs = liberty_cell(fast_text, args.top)
        die = def_die(args.def_file)
        scales = rc_scales(args.rc_scale)
        lib_scales = {"slow": liberty_scale(slow_text, "slow"), "fast": liberty_scale(fast_text, "fast")}
        slow_spef = spef_totals(args.slow_spef)
        fast_spef = spef_totals(args.fast_spef)
    except Failure as error:
        print(f"FAIL views: {error}")
        return 1

    item("netlist ports", len(ports) > 0, f"{len(ports)} ports on {args.top}")
    for label, pins in (("LEF", lef), ("slow Liberty", slow_pins), ("fast Liberty", fast_pins)):
        # Liberty lists the supplies as pins too; the LEF names them
        pins = {p: d for p, d in pins.items() if p not in supplies}
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        wrong = sorted(p for p in set(ports) & set(pins) if pins[p] != ports[p])
        item(f"{label} pins", not (missing or extra or wrong),
             f"{len(pins)} pins; missing {missing[:5]}, extra {extra[:5]}, other direction {wrong[:5]}")
    item("LEF supplies", supplies == {"VDD", "VSS"}, f"{sorted(supplies)}")
    item("LEF class", klass == "BLOCK", klass)
    width_ok = abs(size[0] - die[0]) < 0.01 and abs(size[1] - die[1]) < 0.01
    item("LEF size", width_ok, f"{size[0]} x {size[1]} um against the die's {die[0]} x {die[1]} um")

    for label, arcs in (("slow", slow_arcs), ("fast", fast_arcs)):
        for clock in args.clocks:
            kinds = {kind for kind, _, _ in arcs.get(clock, [])}
            item(f"{label} {clock} tree arcs", {"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
                 f"{sorted(kinds)}")

    outputs = sorted(p for p, d in ports.items() if d == "output")
    compared = 0
    worst = None
    no_arc = []
    for pin in outputs:
        slow = [max(v) for kind, _, v in slow_arcs.get(pin, []) if kind.startswith("rising_edge") and v]
        fast = [max(v) for kind, _, v in fast_arcs.get(pin, []) if kind.startswith("rising_edge") and v]
        if not slow and not fast:
            no_arc.append(pin)
            continue
        if not slow or not fast:
            item(f"clock-to-output {pin}", False, "an arc in one corner only")
            continue
        ratio = max(fast) / max(slow)
        compared += 1
        if worst is None or ratio > worst[0]:
            worst = (ratio, pin, max(fast), max(slow))
    if compared == 0:
        item("clock-to-output", False, "no output has a clock-to-output arc")
    else:
        ratio, pin, fast, slow = worst
        item("clock-to-output by corner", ratio <= args.fast_ratio,
             f"{compared} outputs; largest fast/slow ratio {ratio:.3f} on {pin} ({fast:.3f} against {slow:.3f} ns), "
             f"at most {args.fast_ratio}")
    # Outputs without a clock arc are the constant ones; list them so they are seen
    print(f"NOTE  outputs without a clock-to-output arc: {len(no_arc)} {no_arc[:12]}")

    # Wire scale of each corner
    for corner in ("slow", "fast"):
        item(f"{corner} Liberty wire scale", abs(lib_scales[corner] - scales[corner]) < 1e-9,
             f"{lib_scales[corner]:g} in the comment, sign-off's {scales[corner]:g}")
    slow_units, slow_nets, slow_cap, slow_res = slow_spef
    fast_units, fast_nets, fast_cap, fast_res = fast_spef
    item("SPEF nets and units", slow_nets == fast_nets and slow_units == fast_units,
         f"{slow_nets} nets at slow, {fast_nets} at fast; units {sorted(slow_units.values())} and "
         f"{sorted(fast_units.values())}")
    expected = scales["slow"] / scales["fast"]
    for label, slow, fast in (("capacitance", slow_cap, fast_cap), ("resistance", slow_res, fast_res)):
        ratio = slow / fast
        item(f"SPEF {label} slow/fast", abs(ratio / expected - 1) <= args.scale_tolerance,
             f"total {slow:.6g} over {fast:.6g}, ratio {ratio:.5f} against {expected:.5f} "
             f"(sign-off's {scales['slow']:g} over {scales['fast']:g}, within {args.scale_tolerance:.2%})")

    failed = [name for name, ok in results if not ok]
    listed = f" ({', '.join(failed)})" if failed else ""
    print(f"{'FAIL' if failed else 'PASS'} views: {len(failed)} of {len(results)} items fail{listed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
