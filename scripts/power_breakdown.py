#!/usr/bin/env python3
"""Tables of where the power of a sign-off run goes, by group, SRAM port, unit, clock and repair buffer."""
import argparse
import bisect
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units of the block diagram, by the instance names that synthesis keeps
UNIT_NAMES = [
    (r"u_capture\.", "capture"),
    (r"g_bank\[\d+\]\.u_bank\.u_sram$", "SRAM macros"),
    (r"g_bank\[\d+\]\.u_bank\.", "sample banks"),
    (r"u_regs\.", "register file"),
    (r"u_point\.", "point control"),
    (r"u_centre\.", "centre select"),
    (r"g_unit\[(\d+)\]\.", "distance unit {}"),
    (r"u_delay\.", "delay"),
    (r"g_bank\[(\d+)\]\.u_lane\.", "lane {}"),
    (r"u_sum\.", "sum"),
    (r"u_\w+_reset_\w+\.", "reset synchronizers"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label in UNIT_NAMES]
SCAN = "scan and test logic"
CLOCK = "clock network"
PHYSICAL = "antenna diodes and fill"
REPAIR_LEFT = "repair/hold buffers (not attributed)"
LEFT = "not attributed"
TEST_PORTS = re.compile(r"(test_mode|scan_en|scan_in\[\d+\])$")
SCAN_OUT_PORTS = re.compile(r"scan_out\[\d+\]$")

# Buffers named by the resizer, by name prefix
REPAIR_PREFIXES = {
    "hold": "hold repair",
    "rebuffer": "setup repair, rebuffering",
    "split": "setup repair, load splitting",
    "fanout": "design repair, fanout",
    "wire": "design repair, long wire",
    "load_slew": "design repair, slew",
    "max_cap": "design repair, load",
    "max_length": "design repair, wire length",
    "place": "design repair in placement",
    "eco_drive_": "post-route ECO drive",
}
REPAIR_NAME = re.compile(r"(%s)\d+$" % "|".join(sorted(REPAIR_PREFIXES, key=len, reverse=True)))


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'(?P<space>[ \t\r\n]+|\\\r?\n|/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                           r'|(?P<punct>[(){};:,])|(?P<word>[^ \t\r\n(){};:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def first(self, kind):
        found = self.all(kind)
        return found[0] if found else None


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path} line {line}: cannot read {text[position:position + 30]!r}")
        piece = match.group()
        if match.lastgroup != "space":
            value = piece[1:-1] if match.lastgroup == "string" else piece
            tokens.append((match.lastgroup, value, line))
        line += piece.count("\n")
        position = match.end()
    if position != len(text):
        fail(f"{path} line {line}: cannot read {text[position:position + 30]!r}")
    return tokens


def parse_liberty(path):
    with open(need_file(path), errors="replace") as handle:
        tokens = liberty_tokens(path, handle.read())
    tokens.append(("end", "", tokens[-1][2] if tokens else 0))
    index = 0

    def take(expected=None):
        nonlocal index
        kind, value, line = tokens[index]
        if expected is not None and value != expected:
            fail(f"{path} line {line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def body(group, closing):
        while True:
            kind, value, line = tokens[index]
            if kind == "end" and not closing:
                return
            if value == "}" and kind == "punct":
                if not closing:
                    fail(f"{path} line {line}: unbalanced '}}'")
                take()
                return
            if kind not in ("word", "string"):
                fail(f"{path} line {line}: unexpected {value!r}")
            take()
            name = value
            following = tokens[index][1]
            if following == ":":
                take()
                kind, attribute, attribute_line = take()
                if kind not in ("word", "string"):
                    fail(f"{path} line {attribute_line}: no value for {name}")
                group.attrs[name] = attribute
                if tokens[index][1] == ";":
                    take()
                elif tokens[index][2] == attribute_line and tokens[index][1] != "}":
                    fail(f"{path} line {attribute_line}: cannot read the value of {name}")
            elif following == "(":
                take()
                args = []
                while tokens[index][1] != ")":
                    kind, arg, arg_line = take()
                    if kind == "end":
                        fail(f"{path}: file ends inside {name}(")
                    if arg != ",":
                        args.append(arg)
                take(")")
                if tokens[index][1] == "{":
                    take()
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child, True)
                else:
                    group.complex.setdefault(name, []).append(args)
                    if tokens[index][1] == ";":
                        take()
            else:
                fail(f"{path} line {line}: cannot read the statement {name} {following!r}")
            if tokens[index][0] == "end" and closing:
                fail(f"{path}: file ends inside a group")

    top = Group("file", [])
    body(top, False)
    libraries = top.all("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def energy_unit_pj(library, path):
    capacitance = library.complex.get("capacitive_load_unit")
    voltage = library.attrs.get("voltage_unit")
    if not capacitance or not voltage:
        fail(f"{path}: no capacitive_load_unit or voltage_unit, so the energy unit is unknown")
    number, unit = capacitance[0]
    farads = float(number) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]
    match = re.fullmatch(r"(\d+)(m?)V", voltage)
    if not match:
        fail(f"{path}: cannot read voltage_unit {voltage}")
    volts = float(match[1]) * (1e-3 if match[2] else 1.0)
    return farads * volts ** 2 / 1e-12


def numbers(args):
    return [float(value) for arg in args for value in re.split(r"[,\s]+", arg.strip()) if value]


class Table:
    """One rise_power or fall_power table, scalar or indexed by input transition."""

    def __init__(self, group, templates, where):
        values = group.complex.get("values")
        if not values:
            fail(f"{where}: {group.kind} has no values")
        self.values = numbers(values[0])
        self.index = []
        if len(self.values) > 1:
            template = templates.get(group.args[0] if group.args else "")
            variable = template.attrs.get("variable_1") if template else None
            if variable != "input_transition_time" or "variable_2" in template.attrs:
                fail(f"{where}: {group.kind} is indexed by {variable}, not by input transition alone")
            index = group.complex.get("index_1") or template.complex.get("index_1")
            self.index = numbers(index[0]) if index else []
            if len(self.index) != len(self.values):
                fail(f"{where}: {group.kind} has {len(self.values)} values for {len(self.index)} transitions")

    def at(self, slew):
        if not self.index:
            return self.values[0]
        if slew is None:
            fail("a clock pin's energy needs its slew, and the timing view gave none")
        right = min(max(bisect.bisect_left(self.index, slew), 1), len(self.index) - 1)
        x0, x1 = self.index[right - 1], self.index[right]
        y0, y1 = self.values[right - 1], self.values[right]
        return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


class PowerGroup:
    def __init__(self, group, templates, where):
        self.when = parse_function(group.attrs["when"], where) if "when" in group.attrs else None
        tables = {}
        for kind in ("rise_power", "fall_power"):
            found = group.first(kind)
            tables[kind] = Table(found, templates, where) if found else None
        self.rise, self.fall = tables["rise_power"], tables["fall_power"]

    def energy(self, rise_slew=None, fall_slew=None):
        return (self.rise.at(rise_slew) if self.rise else 0.0) + (self.fall.at(fall_slew) if self.fall else 0.0)


class LibCell:
    def __init__(self, group, templates, unit_pj, macro):
        self.name = group.args[0]
        self.macro = macro
        self.unit_pj = unit_pj
        self.pins = {}
        for pin in group.all("pin") + [pin for bus in group.all("bus") for pin in bus.all("pin")]:
            for name in pin.args:
                self.pins[name] = pin
        self.icg = "clock_gating_integrated_cell" in group.attrs
        self.sequential = bool(group.all("ff", "latch", "ff_bank", "latch_bank")) and not self.icg
        self.latch = bool(group.all("latch", "latch_bank")) and not self.icg
        direction = {name: pin.attrs.get("direction") for name, pin in self.pins.items()}
        self.inputs = [name for name, value in direction.items() if value == "input"]
        self.outputs = [name for name, value in direction.items() if value == "output"]
        self.clocks = [name for name, pin in self.pins.items() if pin.attrs.get("clock") == "true"]
        functions = {name: self.pins[name].attrs.get("function") for name in self.outputs}
        constant = self.outputs and not self.inputs and all(value in ("0", "1") for value in functions.values())
        self.tie = functions if constant else None
        self.buffer = None
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = (self.pins[self.outputs[0]].attrs.get("function") or "").replace(" ", "")
            source = self.inputs[0]
            if function == source:
                self.buffer = "buffer"
            elif function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
                self.buffer = "inverter"
        self.scan_pins = set()
        for test in group.all("test_cell"):
            for pin in test.all("pin"):
                if pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_in_inverted", "test_scan_enable",
                                                    "test_scan_enable_inverted"):
                    self.scan_pins.update(pin.args)
        self.gate_pins = {role: name for name, pin in self.pins.items()
                          for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                                       "clock_gate_out_pin") if pin.attrs.get(role, "").strip('"') == "true"}
        self.templates = templates
        self.power_cache = {}

    def pin_power(self, pin):
        """The internal_power groups of an input pin."""
        if pin not in self.power_cache:
            where = f"Liberty cell {self.name} pin {pin}"
            self.power_cache[pin] = [PowerGroup(group, self.templates, where)
                                     for group in self.pins[pin].all("internal_power")]
        return self.power_cache[pin]

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.icg:
            return "icg"
        if self.sequential:
            return "sequential"
        if self.tie:
            return "tie"
        if not self.outputs:
            return "physical"
        return "combinational"


def read_libraries(paths, macro_paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        templates = {group.args[0]: group for group in library.all("power_lut_template", "lu_table_template")
                     if group.args}
        unit = energy_unit_pj(library, path)
        for group in library.all("cell"):
            if group.args and group.args[0] not in cells:
                cell = LibCell(group, templates, unit, path in macro_paths)
                cells[group.args[0]] = cell
                if cell.macro or cell.sequential:
                    for pin in cell.clocks:
                        cell.pin_power(pin)
    return cells


# Boolean functions of Liberty (when, function)

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!'*&+|^()01])")


def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"{where}: cannot read the function {text!r}")
        tokens.append(match[1])
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = alternatives()
            if take() != ")":
                fail(f"{where}: unbalanced brackets in {text!r}")
        elif token in ("0", "1"):
            node = ("const", float(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"{where}: cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = alternatives()
    if peek() is not None:
        fail(f"{where}: cannot read the function {text!r}")
    return node


def function_variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_variables(child) for child in node[1:]))


def probability(node, duty):
    """Probability that a function is true, with its inputs taken as independent."""
    kind = node[0]
    if kind == "var":
        return duty(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


# Inputs of the sign-off folder

def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


# Clock periods of the power run's own constraints (a run with --only power has no timing figures)
def read_periods(folder):
    path = need_file(os.path.join(folder, "power", "mode.sdc"))
    with open(path) as handle:
        text = handle.read()
    periods = {}
    for line in text.splitlines():
        if not line.startswith("create_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if not name or not period:
            fail(f"{path}: unparsed clock line: {line}")
        periods[name[1]] = float(period[1])
    if not periods:
        fail(f"{path} defines no clock")
    return periods


def read_power_script(folder):
    path = need_file(os.path.join(folder, "power", "power.tcl"))
    with open(path) as handle:
        text = handle.read()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not libs or not spef:
        fail(f"{path}: cannot find the Liberty files and the parasitics of the power run")
    paths, macros = [], set()
    for lib in re.findall(r'"([^"]*)"', libs[1]):
        # The run's own copies of the macro Liberty are taken from this folder
        if re.fullmatch(r"macro\d+\.lib", os.path.basename(lib)) and os.path.basename(os.path.dirname(lib)) == "power":
            lib = os.path.join(folder, "power", os.path.basename(lib))
            macros.add(lib)
        paths.append(need_file(lib))
    if not macros:
        fail(f"{path}: the power run read no macro Liberty from its folder")
    spef_path = need_file(os.path.join(folder, "parasitics", os.path.basename(spef[1])))
    corner = re.sub(r"\.spef$", "", os.path.basename(spef_path))
    return paths, macros, spef_path, corner


def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in POWER_COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        columns = [header.index(name) for name in POWER_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, internal, switching, leakage, total = (fields[column] for column in columns)
                rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
    if not rows:
        fail(f"{path} has no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    """{(instance, pin) or port: (transitions per second, duty)}"""
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    pins, ports = {}, {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    applied = False
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match[1])
            try:
                value = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path} line {number}: cannot read {line[:80]!r}")
            cut = name.rfind(".")
            if cut < 0:
                ports[name] = value
            else:
                pins[(name[:cut], name[cut + 1:])] = value
            continue
        # The closing loop hands the values to sta::set_power_pin_activity (density per second, duty)
        if line.startswith("foreach {objects setter}") and "sta::set_power_pin_activity" in line:
            tail = lines[number:]
            if tail and tail[-1] == "}" and any("$setter $object" in rest for rest in tail):
                applied = True
                break
        fail(f"{path} line {number}: cannot read {line[:80]!r}")
    if not applied:
        fail(f"{path} is cut short: its closing loop that applies the activity is missing")
    if not pins:
        fail(f"{path} sets no pin activity")
    return pins, ports


def run_netlist_dump(folder, libs, spef, work, openroad):
    out = os.path.join(work, "power_breakdown_netlist.tsv")
    log = os.path.join(work, "power_breakdown_netlist.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, POWER_BREAKDOWN_ODB=need_file(os.path.join(folder, "layout", "final.odb")),
                       POWER_BREAKDOWN_LIBS=" ".join(libs), POWER_BREAKDOWN_SPEF=spef,
                       POWER_BREAKDOWN_SDC=need_file(os.path.join(folder, "power", "ports.sdc")),
                       POWER_BREAKDOWN_OUT=out)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(openroad) + [os.path.join(HERE, "power_breakdown.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(out):
        fail(f"the netlist dump failed (status {status}), see {log}")
    return out


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_of_net = defaultdict(list)
        self.supply = {}
        self.slews = {}
        ended = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = [field.replace("\\", "") for field in line.rstrip("\n").split("\t")]
                kind = fields[0]
                if kind == "cell" and len(fields) == 3:
                    self.cells[fields[1]] = fields[2]
                elif kind == "pin" and len(fields) == 6:
                    _, inst, pin, direction, net, signal = fields
                    self.pins[(inst, pin)] = net
                    if signal in ("POWER", "GROUND"):
                        self.supply[net] = 1.0 if signal == "POWER" else 0.0
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                        self.outputs[inst].append((pin, net))
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                    self.port_of_net[fields[3]].append(fields[1])
                elif kind == "slew" and len(fields) == 5:
                    self.slews[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
                elif kind == "end" and len(fields) == 4:
                    ended = (int(fields[1]), int(fields[2]), int(fields[3]))
                else:
                    fail(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
        if ended is None:
            fail(f"{path} is cut short")
        if ended != (len(self.cells), len(self.pins), len(self.slews)):
            fail(f"{path} holds {len(self.cells)} cells, {len(self.pins)} pins, {len(self.slews)} slews, "
                 f"and its last line says {ended}")


# Formatting

def mw(value):
    if value == 0:
        return "0.00"
    if abs(value) >= 0.005:
        return f"{value:.2f}"
    return f"{value:.2g}"


def difference(value):
    return "0.00" if abs(value) < 5e-7 else mw(value)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}" if cells[0] else "   * -")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    return "\n".join(lines) + "\n"


# Analysis

class Design:
    def __init__(self, netlist, libraries, instances, activity_pins):
        self.netlist = netlist
        self.libraries = libraries
        self.instances = instances
        self.activity = activity_pins
        unknown = sorted({master for master in netlist.cells.values() if master not in libraries})
        if unknown:
            fail(f"no Liberty for {', '.join(unknown[:5])}")
        lost = set(netlist.cells) ^ set(instances)
        if lost:
            fail(f"the layout and instances.tsv name the instances differently, for example {sorted(lost)[0]}")
        self.kind = {name: libraries[master].kind for name, master in netlist.cells.items()}
        self.corrections = {}

    def lib(self, inst):
        return self.libraries[self.netlist.cells[inst]]

    def power(self, inst, column=4):
        return self.instances[inst][column] * 1e3

    def pin_activity(self, inst, pin):
        value = self.activity.get((inst, pin))
        if value is None:
            fail(f"activity.tcl gives no activity for {inst}.{pin}")
        return value

    def tie_value(self, net):
        if net in self.netlist.supply:
            return self.netlist.supply[net]
        driver = self.netlist.drivers.get(net)
        if driver and self.kind[driver[0]] == "tie":
            return float(self.lib(driver[0]).tie[driver[1]])
        return None


def unit_of(name, endpoint=False):
    for pattern, label in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            if label == "SRAM macros" and endpoint:
                continue
            return label.format(*match.groups())
    return None


def clock_network(design, clocks):
    """Clock cells with their clock, depth and nearest gate, and the clock pins they reach."""
    netlist = design.netlist
    cells = {}
    sinks = []
    for clock in clocks:
        if clock not in netlist.ports:
            fail(f"the clock {clock} is not a port of the layout")
        queue = [(netlist.ports[clock][1], 0, None)]
        while queue:
            net, depth, gate = queue.pop()
            for inst, pin in netlist.loads.get(net, []):
                kind = design.kind[inst]
                lib = design.lib(inst)
                if kind in ("sequential", "macro") or (kind == "icg" and pin != lib.gate_pins.get("clock_gate_clock_pin")):
                    sinks.append((clock, inst, pin, depth, gate))
                    continue
                if kind == "physical":
                    continue
                if inst in cells:
                    if cells[inst][0] != clock:
                        fail(f"{inst} is in the trees of both {cells[inst][0]} and {clock}")
                    continue
                cells[inst] = (clock, depth + 1, gate)
                below = inst if kind == "icg" else gate
                for _, out in netlist.outputs.get(inst, []):
                    queue.append((out, depth + 1, below))
    return cells, sinks


class Tracer:
    """Units and pin kinds that each logic cell reaches, through any number of logic cells."""

    KINDS = ["register data", "register scan", "register reset", "SRAM", "clock-gate enable", "output port", "clock"]

    def __init__(self, design, clock_cells, scan_cells):
        self.design = design
        self.clock_cells = clock_cells
        self.scan_cells = scan_cells
        self.labels = []
        self.label_index = {}
        self.memo = {}
        self.port_memo = {}

    def bit(self, label):
        if label not in self.label_index:
            self.label_index[label] = len(self.labels)
            self.labels.append(label)
        return 1 << self.label_index[label]

    def decode_kinds(self, mask):
        return [kind for index, kind in enumerate(Tracer.KINDS) if mask >> index & 1]

    def decode(self, mask):
        return [label for index, label in enumerate(self.labels) if mask >> index & 1]

    def endpoint(self, inst, pin):
        """(unit mask, kind mask) of a load pin that ends the trace, or None to go on through its cell."""
        design = self.design
        kind = design.kind[inst]
        lib = design.lib(inst)
        kinds = Tracer.KINDS
        if kind == "icg":
            if pin == lib.gate_pins.get("clock_gate_test_pin"):
                return self.bit(SCAN), 1 << kinds.index("register scan")
            if pin == lib.gate_pins.get("clock_gate_clock_pin"):
                return self.bit(CLOCK), 1 << kinds.index("clock")
            return self.bit(unit_of(inst) or CLOCK), 1 << kinds.index("clock-gate enable")
        if inst in self.clock_cells:
            return self.bit(CLOCK), 1 << kinds.index("clock")
        if kind == "sequential":
            if lib.latch or pin in lib.scan_pins:
                return self.bit(SCAN), 1 << kinds.index("register scan")
            unit = unit_of(inst) or LEFT
            pin_kind = "register reset" if re.search(r"RESET|SET", pin) else "register data"
            return self.bit(unit), 1 << kinds.index(pin_kind)
        if kind == "macro":
            return self.bit(unit_of(inst, endpoint=True) or LEFT), 1 << kinds.index("SRAM")
        if kind == "physical":
            return 0, 0
        return None

    def port_units(self, net):
        """Units of the registers that drive an output port through logic."""
        if net in self.port_memo:
            return self.port_memo[net]
        self.port_memo[net] = 0
        netlist = self.design.netlist
        mask = 0
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = netlist.drivers.get(current)
            if not driver:
                continue
            inst = driver[0]
            kind = self.design.kind[inst]
            if kind in ("sequential", "macro"):
                mask |= self.bit(unit_of(inst, endpoint=True) or LEFT)
            elif kind in ("combinational", "tie") and inst not in self.clock_cells:
                for pin in self.design.lib(inst).inputs:
                    if (inst, pin) in netlist.pins:
                        stack.append(netlist.pins[(inst, pin)])
        self.port_memo[net] = mask
        return mask

    def trace(self, start):
        netlist = self.design.netlist
        kinds = Tracer.KINDS
        stack = [(start, False)]
        on_path = set()
        while stack:
            inst, done = stack.pop()
            if inst in self.memo and not done:
                continue
            if not done:
                if inst in on_path:
                    fail(f"a loop of logic through {inst}")
                on_path.add(inst)
                stack.append((inst, True))
                for _, net in netlist.outputs.get(inst, []):
                    for load, pin in netlist.loads.get(net, []):
                        if self.endpoint(load, pin) is None and load not in self.memo:
                            stack.append((load, False))
                continue
            on_path.discard(inst)
            units = reached = 0
            for _, net in netlist.outputs.get(inst, []):
                for load, pin in netlist.loads.get(net, []):
                    end = self.endpoint(load, pin)
                    if end is None:
                        end = self.memo[load]
                    units |= end[0]
                    reached |= end[1]
                for port in netlist.port_of_net.get(net, []):
                    if netlist.ports[port][0] != "OUTPUT":
                        continue
                    reached |= 1 << kinds.index("output port")
                    units |= self.bit(SCAN) if SCAN_OUT_PORTS.match(port) else self.port_units(net)
            self.memo[inst] = (units, reached)
        return self.memo[start]


def scan_port_cells(design):
    """Buffers and inverters that carry the test ports, and those in front of the scan outputs."""
    netlist = design.netlist
    found = set()
    nets = [net for port, (direction, net) in netlist.ports.items() if direction == "INPUT" and TEST_PORTS.match(port)]
    while nets:
        net = nets.pop()
        for inst, _ in netlist.loads.get(net, []):
            if inst not in found and design.lib(inst).buffer:
                found.add(inst)
                nets.extend(out for _, out in netlist.outputs.get(inst, []))
    nets = [net for port, (direction, net) in netlist.ports.items() if direction == "OUTPUT" and SCAN_OUT_PORTS.match(port)]
    while nets:
        driver = netlist.drivers.get(nets.pop())
        if driver and driver[0] not in found and design.lib(driver[0]).buffer:
            found.add(driver[0])
            nets.append(netlist.pins[(driver[0], design.lib(driver[0]).inputs[0])])
    return found


def driver_through_buffers(design, net):
    netlist = design.netlist
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        lib = design.lib(driver[0])
        if lib.buffer != "buffer":
            return driver[0]
        net = netlist.pins[(driver[0], lib.inputs[0])]


def register_clock_estimate(design, inst):
    """mW of a register's clock pins from their Liberty internal_power groups, at their slews and activity:
    (groups without a condition covering the states the others leave, groups without a condition always on)"""
    lib = design.lib(inst)
    meant = always = 0.0
    for pin in lib.clocks:
        if (inst, pin) not in design.netlist.pins:
            continue
        groups = lib.pin_power(pin)
        if not groups:
            continue
        density, _ = design.pin_activity(inst, pin)
        rise, fall = design.netlist.slews.get((inst, pin), (None, None))
        duty = lambda name: design.pin_activity(inst, name)[1]
        weighted = [(probability(group.when, duty), group) for group in groups if group.when]
        covered = sum(weight for weight, _ in weighted)
        defaults = [group.energy(rise, fall) for group in groups if not group.when]
        conditional = sum(weight * group.energy(rise, fall) for weight, group in weighted)
        scale = density / 2 * lib.unit_pj * 1e-12 * 1e3
        if defaults:
            meant += scale * (conditional + max(0.0, 1.0 - covered) * sum(defaults) / len(defaults))
        else:
            meant += scale * conditional
        always += scale * (conditional + sum(defaults))
    return meant, always


# Tables

def group_table(design, report, clock_cells, run_caption):
    rows = []
    own = defaultdict(float)
    for inst, kind in design.kind.items():
        if kind == "macro":
            group = "macro"
        elif inst in clock_cells:
            group = "clock"
        elif kind == "sequential":
            group = "sequential"
        else:
            group = "combinational"
        own[group] += design.power(inst)
    parts = {name: sum(row[index] for row in design.instances.values()) * 1e3
             for index, name in ((1, "internal"), (2, "switching"), (3, "leakage"))}
    total = sum(row[4] for row in design.instances.values()) * 1e3
    labels = [("macro", "SRAM macros"), ("sequential", "registers (sequential)"),
              ("combinational", "combinational logic"), ("clock", "clock network")]
    for key, label in labels:
        reported = report[f"{key}_power_mw"]
        rows.append([label, mw(reported), mw(own[key]), difference(own[key] - reported), percent(own[key], total)])
    grouped = sum(own.values())
    rows.append(["total of the groups", mw(report["power_mw"]), mw(grouped), difference(grouped - report["power_mw"]),
                 "100.0"])
    for key in ("internal", "switching", "leakage"):
        reported = report[f"{key}_power_mw"]
        rows.append([f"{key} power", mw(reported), mw(parts[key]), difference(parts[key] - reported),
                     percent(parts[key], total)])
    rows.append(["total power", mw(report["power_mw"]), mw(total), difference(total - report["power_mw"]), "100.0"])
    text = list_table(f"Power by group (mW), {run_caption}",
                      ["group", "report.json", "instances.tsv", "difference", "% of total"], rows)
    text += (
        "\nThe groups of report.json are the sign-off's: registers are the timer's register list, the clock group "
        "holds every cell with a clock on an output pin, and macros are taken out of the registers. The "
        "instances.tsv sums use our own grouping of the same rows: SRAM macros by master, registers by their "
        "Liberty flip-flop or latch group, the clock network as every cell reached from a clock port through "
        "buffers, inverters and clock gates (the gates included), and everything else, tie cells and antenna "
        "diodes included, as combinational logic.\n")
    return text


def bank_label(inst):
    match = re.match(r"g_bank\[(\d+)\]\.", inst)
    return match[1] if match else f"``{inst}``"


def sram_tables(design, clock_sinks, workload_us, run_caption):
    netlist = design.netlist
    clocked = {(inst, pin) for _, inst, pin, _, _ in clock_sinks}
    macros = sorted((inst for inst, kind in design.kind.items() if kind == "macro"),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not macros:
        fail("the layout has no SRAM macro")
    edge_rows, total_rows = [], []
    sums = defaultdict(float)
    enable_drivers = set()
    for inst in macros:
        lib = design.lib(inst)
        duty_sum = timer_sum = 0.0
        for clock_pin in lib.clocks:
            groups = lib.pin_power(clock_pin)
            if (inst, clock_pin) not in netlist.pins:
                fail(f"{inst}.{clock_pin} is not connected")
            density, _ = design.pin_activity(inst, clock_pin)
            edges_per_us = density / 2 / 1e6
            if not groups:
                continue
            unit = lib.unit_pj

            def duty(name):
                return design.pin_activity(inst, name)[1]

            timer = sum((probability(group.when, duty) if group.when else 1.0) * group.energy() * unit for group in groups)
            timer_mw = edges_per_us * timer * 1e-3
            timer_sum += timer_mw
            if (inst, clock_pin) not in clocked:
                if density != 0:
                    fail(f"{inst}.{clock_pin} toggles but is not on a clock tree")
                continue
            variables = set().union(*(function_variables(group.when) for group in groups if group.when))
            tied, enables = {}, []
            for name in sorted(variables):
                net = netlist.pins.get((inst, name))
                if net is None:
                    fail(f"{inst}.{name}, in a condition of {clock_pin}'s internal power, is not connected")
                value = design.tie_value(net)
                if value is None:
                    enables.append((name, net))
                else:
                    tied[name] = value
            if not enables:
                fail(f"{inst}.{clock_pin}: no enable pin of its conditions is driven by logic")
            # Layout repair can put a buffer on one enable pin's branch only, so
            # the enables count as one signal when they share a driver behind buffers
            sources = {driver_through_buffers(design, net) for _, net in enables}
            if len(sources) != 1 or None in sources:
                fail(f"{inst}.{clock_pin}: its enables {', '.join(name for name, _ in enables)} come from several "
                     "drivers, so the edges cannot be sorted by kind from the activity")
            enable_duty = design.pin_activity(inst, enables[0][0])[1]
            enable_drivers.add(driver_through_buffers(design, enables[0][1]))

            def energy_with(value):
                state = dict(tied, **{name: value for name, _ in enables})
                matched = [group for group in groups if group.when and probability(group.when, lambda n: state[n]) == 1.0]
                if len(matched) != 1:
                    fail(f"{inst}.{clock_pin}: {len(matched)} internal_power conditions hold with the enables at "
                         f"{int(value)}, expected exactly one")
                return matched[0].energy() * unit, state

            enabled_pj, state = energy_with(1.0)
            idle_pj, _ = energy_with(0.0)
            writes = any(state[name] == 1.0 for name in state if name.endswith("WEN"))
            reads = any(state[name] == 1.0 for name in state if name.endswith("REN"))
            access = "write" if writes and not reads else "read" if reads and not writes else "read and write"
            enabled_rate = edges_per_us * enable_duty
            idle_rate = edges_per_us * (1.0 - enable_duty)
            enabled_mw = enabled_rate * enabled_pj * 1e-3
            idle_mw = idle_rate * idle_pj * 1e-3
            duty_sum += enabled_mw + idle_mw
            port = re.sub(r"_?CLK$", "", clock_pin)
            edge_rows.append([bank_label(inst), f"{port} {access}", f"{enabled_pj:.2f}", f"{enabled_rate:.2f}",
                              f"{enabled_rate * workload_us:.0f}", mw(enabled_mw), f"{idle_pj:.2f}",
                              f"{idle_rate:.2f}", mw(idle_mw)])
        internal = design.power(inst, 1)
        sums["duty"] += duty_sum
        sums["timer"] += timer_sum
        sums["internal"] += internal
        total_rows.append([bank_label(inst), mw(duty_sum), mw(timer_sum), mw(internal), mw(duty_sum - internal),
                           mw(duty_sum - timer_sum), mw(internal - timer_sum)])
    total_rows.append(["all banks", mw(sums["duty"]), mw(sums["timer"]), mw(sums["internal"]),
                       mw(sums["duty"] - sums["internal"]), mw(sums["duty"] - sums["timer"]),
                       mw(sums["internal"] - sums["timer"])])
    design.corrections["SRAM clock pins, each enabled cycle counted once"] = sums["duty"] - sums["timer"]
    text = list_table(f"SRAM clock-pin energy by port and edge, {run_caption}",
                      ["bank", "port", "pJ per enabled edge", "enabled edges per us", "enabled edges in the window",
                       "mW", "pJ per idle edge", "idle edges per us", "mW"], edge_rows)
    registered = all(design.kind.get(driver) == "sequential" for driver in enable_drivers)
    text += (
        "\nThe energy of an edge is the rise_power and fall_power of the internal_power group of the port's clock "
        "pin whose condition holds with the port's enables at 1 (enabled) or 0 (idle) and the tied pins at their "
        "tie values. The enables of a port are one net, and activity.tcl gives its duty (share of time high) and "
        "toggle rate only, so we take an enabled edge to be a rising clock edge in a cycle where the enable is "
        "high, and the duty to be the share of cycles in which it is. " +
        ("This holds because every enable is driven by a register, through buffers at most, and so changes only "
         "just after a clock edge. " if registered else
         "Some enables are driven by logic rather than straight from a register, so for them this is an "
         "approximation. ") +
        "The clock edges per us are half the clock pin's toggle rate.\n\n")
    text += list_table(f"SRAM internal power against the clock-pin edges (mW), {run_caption}",
                       ["bank", "clock pins, by enabled cycles", "clock pins, as the timer weighs them",
                        "internal power (instances.tsv)", "difference, enabled cycles to instances.tsv",
                        "of which the timer's weighting", "rest: the other pins"], total_rows)
    text += (
        "\nThe timer weighs each condition of a clock pin by the product of the duties of the pins in it, as if "
        "they were independent. A port's enable pins share one net, so where an access needs two of them high "
        "it counts the duty squared, and an enable that is low for part of the window makes the enabled-cycle "
        "count and the timer's weighting differ. The rest of an SRAM's internal power belongs to its data, "
        "address, enable and output pins.\n")
    return text


def largest_splits(combinations):
    if not combinations:
        return ""
    named = []
    for units, power in sorted(combinations.items(), key=lambda item: -item[1])[:3]:
        reach = " and ".join(units) if len(units) <= 3 else f"{len(units)} units"
        named.append(f"{reach} ({mw(power)} mW)")
    return "The largest of these shares reach " + ", ".join(named) + "."


def unit_table(design, clock_cells, tracer, scan_cells, run_caption):
    rows = defaultdict(lambda: defaultdict(float))
    traced = split = 0.0
    latches = 0
    combinations = defaultdict(float)
    unattributed = []
    for inst, kind in design.kind.items():
        power = design.power(inst)
        lib = design.lib(inst)
        if inst in clock_cells or kind == "icg":
            rows[CLOCK]["logic"] += power
            rows[CLOCK]["logic cells"] += 1
        elif kind == "physical":
            rows[PHYSICAL]["logic"] += power
            rows[PHYSICAL]["logic cells"] += 1
        elif kind == "macro":
            rows["SRAM macros"]["registers"] += power
            rows["SRAM macros"]["register cells"] += 1
        elif kind == "sequential":
            if lib.latch:
                latches += 1
                unit = SCAN
            else:
                unit = unit_of(inst) or LEFT
            rows[unit]["registers"] += power
            rows[unit]["register cells"] += 1
        elif inst in scan_cells:
            rows[SCAN]["logic"] += power
            rows[SCAN]["logic cells"] += 1
        elif unit_of(inst):
            rows[unit_of(inst)]["logic"] += power
            rows[unit_of(inst)]["logic cells"] += 1
        else:
            units, reached = tracer.trace(inst)
            units = tracer.decode(units)
            if not units:
                unattributed.append((inst, "reaches " + (", ".join(tracer.decode_kinds(reached)) or "no pin")))
                units = [REPAIR_LEFT if REPAIR_NAME.match(inst) else LEFT]
            else:
                traced += power
                if len(units) > 1:
                    split += power
                    combinations[tuple(units)] += power
            for unit in units:
                rows[unit]["logic"] += power / len(units)
                rows[unit]["logic cells"] += 1 / len(units)
                rows[unit]["traced"] += power / len(units)
    total = sum(row[4] for row in design.instances.values()) * 1e3
    order = ["capture", "sample banks", "SRAM macros", "register file", "point control", "centre select"]
    numbered = lambda prefix: sorted((name for name in rows if name.startswith(prefix)), key=lambda name: int(name.split()[-1]))
    order += numbered("distance unit ") + ["delay"] + numbered("lane ") + ["sum", "reset synchronizers", SCAN, CLOCK,
                                                                          PHYSICAL, REPAIR_LEFT, LEFT]
    order += sorted(name for name in rows if name not in order)
    table, summed = [], 0.0
    for name in order:
        if name not in rows and name not in ("capture", SCAN, CLOCK):
            continue
        row = rows[name]
        unit_total = row["registers"] + row["logic"]
        summed += unit_total
        table.append([name, f"{row['register cells']:.0f}", mw(row["registers"]), f"{row['logic cells']:.1f}",
                      mw(row["logic"]), mw(row["traced"]), mw(unit_total), percent(unit_total, total)])
    table.append(["all units", "", "", "", "", mw(traced), mw(summed), percent(summed, total)])
    left = defaultdict(int)
    for inst, reason in unattributed:
        left[f"{design.netlist.cells[inst]} ({reason})"] += 1
    text = list_table(f"Power by unit (mW), {run_caption}",
                      ["unit", "registers", "register mW", "logic cells", "logic mW", "of which traced",
                       "total mW", "% of total"], table)
    text += (
        f"\nThe units add up to {mw(summed)} mW against {mw(total)} mW in instances.tsv (difference "
        f"{difference(summed - total)} mW). Registers, tie cells and the few logic cells that keep a hierarchical name "
        "are counted by that name. Every other logic cell outside the clock network is traced forward through "
        "any number of logic cells to the first register, SRAM or clock-gate pins it reaches, and its power is "
        "split evenly among the units of those pins. A register's scan input or scan enable counts for the scan "
        "and test logic, as does a clock gate's test enable. Logic that reaches only output ports counts for the "
        "units of the registers that drive those ports. Tracing placed "
        f"{mw(traced)} mW ({percent(traced, total)}% of the total), of which {mw(split)} mW "
        f"({percent(split, total)}%) went to more than one unit. " + largest_splits(combinations) + " " +
        (("Cells left without a unit: " + ", ".join(f"{count} {name}" for name, count in sorted(left.items())) + ".")
         if left else "Every logic cell, repair and hold buffers included, reached a unit.") + "\n\n"
        "The scan and test logic holds the buffers and inverters on test_mode, scan_en, scan_in and scan_out, "
        "the logic that reaches only scan inputs and scan enables (including hold buffers on the scan chains), "
        f"and {latches or 'no'} lock-up latches. The scan multiplexer inside each scan flip-flop is counted with its "
        "register. The clock network holds the clock gates and every buffer and inverter on the clock trees, "
        "while each register's clock pin stays in its own internal power.\n")
    return text


def clock_tables(design, clocks, clock_cells, clock_sinks, run_caption):
    netlist = design.netlist
    registers = [(clock, inst, pin, depth, gate) for clock, inst, pin, depth, gate in clock_sinks
                 if design.kind[inst] == "sequential" and pin in design.lib(inst).clocks]
    estimates = {inst: register_clock_estimate(design, inst) for _, inst, _, _, _ in registers}
    text = ""
    summary = []
    for clock in clocks:
        levels = defaultdict(lambda: defaultdict(float))
        for inst, (owner, depth, _) in clock_cells.items():
            if owner != clock:
                continue
            key = "gates" if design.kind[inst] == "icg" else "buffers"
            levels[depth][key] += 1
            levels[depth]["mW"] += design.power(inst)
        for owner, inst, _, depth, _ in registers:
            if owner == clock:
                levels[depth]["registers"] += 1
        for owner, inst, _, depth, _ in clock_sinks:
            if owner == clock and design.kind[inst] == "macro":
                levels[depth]["SRAM pins"] += 1
        rows = [[depth, f"{level['buffers']:.0f}", f"{level['gates']:.0f}", mw(level["mW"]),
                 f"{level['registers']:.0f}", f"{level['SRAM pins']:.0f}"] for depth, level in sorted(levels.items())]
        mine = [depth for owner, _, _, depth, _ in registers if owner == clock]
        cell_mw = sum(level["mW"] for level in levels.values())
        rows.append(["all", f"{sum(level['buffers'] for level in levels.values()):.0f}",
                     f"{sum(level['gates'] for level in levels.values()):.0f}", mw(cell_mw), f"{len(mine)}",
                     f"{sum(level['SRAM pins'] for level in levels.values()):.0f}"])
        text += list_table(f"{clock} tree by depth from the port, {run_caption}",
                           ["depth", "buffers and inverters", "clock gates", "mW", "register clock pins",
                            "SRAM clock pins"], rows)
        text += (f"\nA cell's depth counts the cells from the port up to and including it, and a clock pin sits at "
                 f"the depth of the cell that drives it. The registers of {clock} sit at depths "
                 f"{min(mine) if mine else '-'} to {max(mine) if mine else '-'}.\n\n")
        ungated = [inst for owner, inst, _, _, gate in registers if owner == clock and gate is None]
        gated = [inst for owner, inst, _, _, gate in registers if owner == clock and gate is not None]
        summary.append([clock, f"{len(mine)}", mw(cell_mw), f"{len(gated)}", mw(sum(estimates[i][0] for i in gated)),
                        f"{len(ungated)}", mw(sum(estimates[i][0] for i in ungated)),
                        mw(sum(estimates[i][0] for i in gated + ungated)),
                        mw(sum(estimates[i][1] for i in gated + ungated))])
    gate_rows = []
    for gate in sorted((inst for inst, kind in design.kind.items() if kind == "icg"),
                       key=lambda name: (clock_cells.get(name, ("",))[0], name)):
        lib = design.lib(gate)
        pins = lib.gate_pins
        if not all(role in pins for role in ("clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_out_pin")):
            fail(f"Liberty cell {lib.name} does not name its enable, clock and output pins")
        clock = clock_cells[gate][0] if gate in clock_cells else "none"
        behind = [inst for _, inst, _, _, owner in registers if owner == gate]
        buffers = [inst for inst, (_, _, owner) in clock_cells.items() if owner == gate]
        enable = design.pin_activity(gate, pins["clock_gate_enable_pin"])[1]
        clock_density = design.pin_activity(gate, pins["clock_gate_clock_pin"])[0]
        out_density = design.pin_activity(gate, pins["clock_gate_out_pin"])[0]
        gate_rows.append([clock, f"``{gate}``", len(behind), f"{100 * enable:.1f}",
                          f"{100 * out_density / clock_density:.1f}" if clock_density else "-",
                          mw(design.power(gate)), f"{len(buffers)}", mw(sum(design.power(b) for b in buffers)),
                          mw(sum(estimates[r][0] for r in behind))])
    text += list_table(f"Clock gates, {run_caption}",
                       ["clock", "gate", "register clock pins behind", "open (enable duty, %)",
                        "open (output over input toggles, %)", "gate mW", "buffers behind", "buffers mW",
                        "register clock pins mW (estimate)"], gate_rows)
    text += ("\nThe buffers behind a gate are the clock cells below it up to the next gate. Open shares are taken "
             "from the enable pin's duty and from the toggle rate of the gated clock over that of the input clock.\n\n")
    text += list_table(f"Register clock pins (mW, estimates from Liberty), {run_caption}",
                       ["clock", "registers", "tree cells mW", "registers behind gates", "their clock pins",
                        "registers on no gate", "their clock pins", "all register clock pins",
                        "all, unconditioned group always counted"], summary)
    check = [inst for inst in estimates if all(
        design.activity.get((inst, pin), (1, 0))[0] == 0 for pin in design.lib(inst).inputs + design.lib(inst).outputs
        if pin not in design.lib(inst).clocks and (inst, pin) in netlist.pins)]
    mixed = sorted({design.netlist.cells[inst] for inst in estimates for pin in design.lib(inst).clocks
                    if len({group.when is None for group in design.lib(inst).pin_power(pin)}) == 2})
    check_meant = sum(estimates[inst][0] for inst in check)
    check_always = sum(estimates[inst][1] for inst in check)
    check_internal = sum(design.power(inst, 1) for inst in check)
    text += (
        "\nA register's clock pin is inside its own internal power, which the timer does not split, so these "
        "figures are estimates. Each internal_power group of the register's clock pin in the Liberty gives its "
        "rise and fall energy at the pin's rise and fall slew in the timing view of the power run, weighted by "
        "the chance that its condition holds (duties of the register's pins, taken as independent). The energy "
        "per cycle times half the clock pin's toggle rate gives the power. " +
        (f"The clock pins of {', '.join(mixed)} also have a group without a condition. Read as the default, it "
         "covers only the states that the conditions leave, which is the column of all register clock pins. The "
         "last column counts it always, on top of the conditions.\n\n" if mixed else
         "No register clock pin mixes groups with and without a condition, so the last two columns agree.\n\n"))
    if not check:
        return text + "No register is idle apart from its clock, so the estimate could not be checked.\n"
    text += (f"As a check, the {len(check)} registers whose other pins do not toggle at all draw "
             f"{mw(check_internal)} mW of internal power in instances.tsv, which can only be their clock pins. The "
             f"estimate with the unconditioned group as the default gives {mw(check_meant)} mW for them, and with "
             f"it always counted {mw(check_always)} mW. ")
    meant_fits = abs(check_meant / check_internal - 1) < 0.02 if check_internal else False
    always_fits = abs(check_always / check_internal - 1) < 0.02 if check_internal else False
    if always_fits and not meant_fits:
        design.corrections["register clock pins, unconditioned group as the default"] = \
            sum(estimates[inst][0] - estimates[inst][1] for inst in estimates)
        text += ("The second matches, so the timer adds the unconditioned group to the conditioned ones, and the "
                 "register internal power in report.json holds the clock pins at the last column's figure.\n")
    elif meant_fits:
        text += "The first matches, so the timer takes the unconditioned group as the default.\n"
    else:
        text += "Neither matches within 2%, so the split of the timer's register power is not known.\n"
    return text


def repair_tables(design, tracer, run_caption):
    total = sum(row[4] for row in design.instances.values()) * 1e3
    by_prefix = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for inst in design.kind:
        match = REPAIR_NAME.match(inst)
        if match and design.lib(inst).buffer:
            by_prefix[match[1]][design.netlist.cells[inst]][0] += 1
            by_prefix[match[1]][design.netlist.cells[inst]][1] += design.power(inst)
    holds = by_prefix.pop("hold", {})
    rows = [[f"``{cell}``", count, mw(power), percent(power, total)] for cell, (count, power) in sorted(holds.items())]
    hold_count = sum(count for count, _ in holds.values())
    hold_power = sum(power for _, power in holds.values())
    rows.append(["all hold buffers", hold_count, mw(hold_power), percent(hold_power, total)])
    text = list_table(f"Hold buffers (named hold*), {run_caption}", ["cell", "count", "mW", "% of total"], rows)
    feeds = defaultdict(lambda: [0, 0.0])
    chained = 0
    for inst in design.kind:
        if REPAIR_NAME.match(inst) and REPAIR_NAME.match(inst)[1] == "hold":
            reached = tracer.decode_kinds(tracer.trace(inst)[1])
            key = ", ".join(reached) or "nothing"
            feeds[key][0] += 1
            feeds[key][1] += design.power(inst)
            source = design.netlist.pins.get((inst, design.lib(inst).inputs[0]))
            driver = design.netlist.drivers.get(source)
            if driver and REPAIR_NAME.match(driver[0]) and REPAIR_NAME.match(driver[0])[1] == "hold":
                chained += 1
    text += "\n" + list_table(f"Hold buffers by the pins they reach, {run_caption}", ["pins reached", "count", "mW"],
                              [[key, count, mw(power)] for key, (count, power) in sorted(feeds.items(), key=lambda item: -item[1][0])])
    text += (f"\nOf the {hold_count} hold buffers, {chained} are driven by another hold buffer, so they form "
             f"{hold_count - chained} chains.\n\n")
    rows = []
    for prefix in sorted(by_prefix):
        cells = by_prefix[prefix]
        count = sum(value[0] for value in cells.values())
        power = sum(value[1] for value in cells.values())
        rows.append([f"``{prefix}*``", REPAIR_PREFIXES[prefix], count,
                     ", ".join(f"{cell.replace('sg13g2_', '')} {value[0]}" for cell, value in sorted(cells.items())),
                     mw(power), percent(power, total)])
    if rows:
        count = sum(row[2] for row in rows)
        power = sum(sum(value[1] for value in cells.values()) for cells in by_prefix.values())
        rows.append(["all", "", count, "", mw(power), percent(power, total)])
    text += list_table(f"Other repair buffers, {run_caption}",
                       ["name", "made by", "count", "cells", "mW", "% of total"], rows)
    text += ("\nRepair buffers are told apart by the names the resizer and the ECO give them. Port buffers "
             "(input*, output*) and clock tree cells are not counted here.\n")
    return text


ESTIMATE_CORRECTIONS = ["SRAM clock pins, each enabled cycle counted once",
                        "register clock pins, unconditioned group as the default"]


def estimate_value(design, report):
    if any(name not in design.corrections for name in ESTIMATE_CORRECTIONS):
        return None
    return report["power_mw"] + sum(design.corrections[name] for name in ESTIMATE_CORRECTIONS)


# The sign-off total with the clock pins weighed as the Liberty means them
def estimate_table(design, report, run_caption):
    names = ESTIMATE_CORRECTIONS
    missing = [name for name in names if name not in design.corrections]
    if missing:
        return ("No estimate with the Liberty's conditions is given, because the timer's weighting could not be "
                f"matched for: {', '.join(missing)}.\n\n")
    rows = [["sign-off total (report.json)", mw(report["power_mw"])]]
    rows += [[name, difference(design.corrections[name])] for name in names]
    estimate = report["power_mw"] + sum(design.corrections[name] for name in names)
    rows.append(["estimate", mw(estimate)])
    return list_table(f"Sign-off total and the estimate with the Liberty's conditions (mW), {run_caption}",
                      ["item", "mW"], rows) + (
        "\nThe two corrections come from the SRAM and register clock-pin tables below. The estimate keeps every "
        "other instance at the timer's figure.\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", help="run name for the captions (default: the folder)")
    parser.add_argument("--work", help="folder for the netlist dump (default: that of --out)")
    parser.add_argument("--openroad", default="openroad -exit -no_splash -threads 2")
    parser.add_argument("--max-estimate", type=float, help="fail when the estimate exceeds this many mW")
    args = parser.parse_args()
    estimate = None
    try:
        folder = os.path.abspath(args.folder)
        if not os.path.isdir(folder):
            fail(f"missing {folder}")
        report = read_report(folder)
        periods = read_periods(folder)
        libs, macro_libs, spef, corner = read_power_script(folder)
        instances = read_instances(folder)
        activity_pins, activity_ports = read_activity(folder)
        libraries = read_libraries(libs, macro_libs)

        # Transitions per second: some clock must toggle twice per period
        clocks = sorted(periods, key=lambda clock: periods[clock])
        rates = {clock: activity_ports.get(clock, (None, None))[0] for clock in clocks}
        if not any(rate and abs(rate * periods[clock] * 1e-9 / 2 - 1) < 0.01 for clock, rate in rates.items()):
            fail("no clock port in activity.tcl toggles twice per period, so its unit of toggle rate is not known")

        work = os.path.abspath(args.work or os.path.dirname(os.path.abspath(args.out)))
        os.makedirs(work, exist_ok=True)
        netlist = Netlist(run_netlist_dump(folder, libs, spef, work, args.openroad))
        design = Design(netlist, libraries, instances, activity_pins)

        clock_cells, clock_sinks = clock_network(design, clocks)
        scan_cells = scan_port_cells(design)
        tracer = Tracer(design, clock_cells, scan_cells)
        workload_us = report["workload_ns"] / 1e3
        run = args.run or folder
        caption = (f"run {run}, {report['power_mw']:.2f} mW over a {workload_us:.2f} us workload, {corner}")
        root = os.path.dirname(HERE)
        source = os.path.relpath(folder, root) if folder.startswith(root + os.sep) else folder
        title = f"Where the power goes, run {run}"
        parts = [
            f"{title}\n{'=' * len(title)}\n\n"
            f"Generated by make power-breakdown from {source}. Power of run {run}, {report['power_mw']:.2f} mW at "
            f"{corner} over a workload of {workload_us:.2f} us, from the sign-off's power/instances.tsv, "
            "activity/activity.tcl, power/macro0.lib and layout/final.odb.\n",
            group_table(design, report, clock_cells, caption),
            sram_tables(design, clock_sinks, workload_us, caption),
            unit_table(design, clock_cells, tracer, scan_cells, caption),
            clock_tables(design, clocks, clock_cells, clock_sinks, caption),
            repair_tables(design, tracer, caption),
        ]
        parts.insert(2, estimate_table(design, report, caption))
        estimate = estimate_value(design, report)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(parts))
    except Failure as failure:
        print(f"FAIL power_breakdown: {failure}")
        sys.exit(1)
    print(f"PASS power_breakdown: {args.out}")
    if args.max_estimate is None:
        return
    if estimate is None:
        print("FAIL power_estimate: the timer's weighting could not be matched, so there is no estimate")
        sys.exit(1)
    print(f"FIGURE power_estimate_mw {estimate:.2f}")
    if estimate > args.max_estimate:
        print(f"FAIL power_estimate: {estimate:.2f} mW, above {args.max_estimate:.2f} mW")
        sys.exit(1)
    print(f"PASS power_estimate: {estimate:.2f} mW, at most {args.max_estimate:.2f} mW")


if __name__ == "__main__":
    main()
