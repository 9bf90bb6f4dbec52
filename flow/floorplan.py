#!/usr/bin/env python3
"""Outline, SRAM places, channel blockages, I/O band and pins of jalori_rtb.

The core is sized from the synthesized netlist: its cell area without the
buffers that ABC leaves (the flow removes them), plus scan and the growth
allowance of the settings, plus the SRAMs, over the target utilization. The
die keeps the settings' aspect ratio with the long side south.

Bank placement follows the data flow. Bank b takes ADC channel b from the west
half of the bus and channel b + 8 from the east half, so no order favours the
ADC pins. Each bank feeds its own lane, and all eight lanes feed one sum in the
middle, so the banks go round the core in order, starting in the south-west
corner: 0 and 1 in the south-west pair (lower, upper), 2 to 5 along the north
row from west to east, 6 and 7 in the south-east pair (upper, lower).
Neighbouring lanes then sit side by side around the sum.
"""

import argparse
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def load_settings(path):
    """Read a settings file; a file with 'base' overrides that file's keys."""
    path = Path(path)
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    base = settings.pop("base", None)
    if base is None:
        return settings
    merged = load_settings(Path(__file__).resolve().parent.parent / base)
    for section, values in settings.items():
        merged.setdefault(section, {}).update(values)
    return merged


def expand_pins(groups):
    names = []
    for group in groups:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", group)
        if not match:
            names.append(group)
            continue
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    return names


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def netlist_cells(path):
    counts = Counter()
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def is_buffer(cell):
    return re.fullmatch(r"sg13g2_buf_\d+", cell) is not None


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def cell_estimate(settings, counts, areas):
    """Cell area of the finished layout, and the figures it is built from."""
    sram = settings["sram"]["master"]
    missing = sorted(cell for cell in counts if cell not in areas and cell != sram)
    if missing:
        raise SystemExit(f"floorplan: no Liberty area for {', '.join(missing)}")
    cells = {cell: count for cell, count in counts.items() if cell != sram}
    logic_area = sum(areas[cell] * count for cell, count in cells.items() if not is_buffer(cell))
    scan_area = sum((areas[SCAN_TWINS[cell]] - areas[cell]) * count
                    for cell, count in cells.items() if cell in SCAN_TWINS)
    growth = settings["outline"]["growth"]
    return {
        "synth_area": logic_area,
        "scan_area": scan_area,
        "estimate": (logic_area + scan_area) * (1 + growth),
        "flops": sum(count for cell, count in cells.items() if cell in SCAN_TWINS),
        "srams": counts.get(sram, 0),
    }


def outline(settings, cell_area, srams):
    """Core and die boxes in um, lower-left at the die origin."""
    shape = settings["outline"]
    sram = settings["sram"]
    margin = shape["margin_um"]
    aspect = shape["aspect_ratio"]
    core_area = (cell_area + srams * sram["width_um"] * sram["height_um"]) / shape["utilization"]

    # die width = aspect * die height with equal margins all round, so
    # core width = aspect * core height + (aspect - 1) * 2 * margin
    extra = (aspect - 1) * 2 * margin
    height = (-extra + math.sqrt(extra * extra + 4 * aspect * core_area)) / (2 * aspect)
    height = snap(height, shape["row_um"])
    width = snap(core_area / height, shape["site_um"])

    # A fixed core, once a routed run has measured the areas, takes the place
    # of the estimate; it must lie on the site and row grids
    if "core_um" in shape:
        width, height = shape["core_um"]
        if snap(width, shape["site_um"]) != round(width, 3) or snap(height, shape["row_um"]) != round(height, 3):
            raise SystemExit(f"floorplan: fixed core {width} x {height} um is off the site or row grid")

    row = len(settings["sram"]["north"])
    row_length = row * sram["width_um"] + (row - 1) * sram["halo_um"]
    if width < row_length:
        raise SystemExit(f"floorplan: core {width:.1f} um wide, the north SRAM row needs {row_length:.1f} um")
    stack = 3 * sram["height_um"] + sram["channel_um"] + 2 * sram["halo_um"]
    if height < stack:
        raise SystemExit(f"floorplan: core {height:.1f} um high, the SRAM columns need {stack:.1f} um")

    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    die = (0.0, 0.0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    return core, die


def macro_sites(settings, core):
    """Bank number to (x, y, orientation), x and y of the lower-left corner."""
    sram = settings["sram"]
    shape = settings["outline"]
    width, height, halo = sram["width_um"], sram["height_um"], sram["halo_um"]
    x0, y0, x1, y1 = core
    sites = {}

    # North row, flush with the top of the core; adjacent halos overlap
    pitch = width + halo
    row_length = len(sram["north"]) * width + (len(sram["north"]) - 1) * halo
    start = x0 + snap((x1 - x0 - row_length) / 2, shape["site_um"])
    top = y0 + snap(y1 - y0 - height, shape["row_um"])
    for index, bank in enumerate(sram["north"]):
        x = start + snap(index * pitch, shape["site_um"], up=True)
        sites[bank] = (round(x, 3), round(top, 3), "R0")

    # Corner pairs: the lower one mirrored (pins up), the upper one upright (pins down)
    upper = y0 + snap(height + sram["channel_um"], shape["row_um"], up=True)
    east = x0 + snap(x1 - x0 - width, shape["site_um"])
    for (lower_bank, upper_bank), x in ((sram["south_west"], x0), (sram["south_east"], east)):
        sites[lower_bank] = (round(x, 3), round(y0, 3), "MX")
        sites[upper_bank] = (round(x, 3), round(upper, 3), "R0")
    return sites


def channel_mouths(settings, core, sites):
    """Soft blockages over the open end of each corner channel."""
    sram = settings["sram"]
    width, height, halo, reach = sram["width_um"], sram["height_um"], sram["halo_um"], sram["mouth_um"]
    mouths = []
    for lower_bank, upper_bank in (sram["south_west"], sram["south_east"]):
        x, y_low, _ = sites[lower_bank]
        _, y_up, _ = sites[upper_bank]
        bottom, top = y_low + height, y_up
        if x == core[0]:
            mouths.append((round(x + width - reach, 3), bottom, round(x + width + halo, 3), top))
        else:
            mouths.append((round(x - halo, 3), bottom, round(x + reach, 3), top))
    return mouths


def io_band(settings, core, sites):
    """Region for the registers of the south ports, between the corner pairs."""
    sram = settings["sram"]
    west_x, _, _ = sites[sram["south_west"][0]]
    east_x, _, _ = sites[sram["south_east"][0]]
    return (round(west_x + sram["width_um"] + sram["halo_um"], 3), core[1],
            round(east_x - sram["halo_um"], 3), round(core[1] + settings["pins"]["io_band_um"], 3))


def spread(names, low, high, step):
    pitch = (high - low) / len(names)
    return [(name, snap(low + pitch * (index + 0.5), step)) for index, name in enumerate(names)]


def pin_sites(settings, core, die, sites):
    """(name, edge, layer, x, y) of every port, in order along its edge."""
    sram = settings["sram"]
    pins = settings["pins"]
    halo = sram["halo_um"]
    west_x, _, _ = sites[sram["south_west"][0]]
    east_x, _, _ = sites[sram["south_east"][0]]
    _, pair_top, _ = sites[sram["south_west"][1]]
    _, row_bottom, _ = sites[sram["north"][0]]
    band = (pair_top + sram["height_um"] + halo, row_bottom - halo)
    track_x, track_y = 0.48, 0.42

    result = []
    south = spread(expand_pins(pins["south"]), west_x + sram["width_um"] + halo, east_x - halo, track_x)
    result += [(name, "south", pins["south_layer"], x, die[1]) for name, x in south]
    for edge, x in (("west", die[0]), ("east", die[2])):
        for name, y in spread(expand_pins(pins[edge]), band[0], band[1], track_y):
            result.append((name, edge, pins["side_layer"], x, y))
    return result


def write_tcl(path, settings, sites, mouths, band, pins):
    sram = settings["sram"]
    halo = sram["halo_um"]
    lines = [
        "# Generated by flow/floorplan.py from flow/floorplan.toml",
        "",
        "# SRAM sites by bank: lower-left x, y and orientation",
        "set sram_sites {",
    ]
    lines += [f"  {bank} {{{x} {y} {orient}}}" for bank, (x, y, orient) in sorted(sites.items())]
    lines += [
        "}",
        "",
        "set block [ord::get_db_block]",
        "set placed {}",
        "foreach inst [$block getInsts] {",
        f"  if {{[[$inst getMaster] getName] ne \"{sram['master']}\"}} continue",
        "  if {![regexp {g_bank\\\\?\\[(\\d+)\\\\?\\]} [$inst getName] -> bank]} {",
        "    utl::error FLW 901 \"No bank number in SRAM instance [$inst getName]\"",
        "  }",
        "  lassign [dict get $sram_sites $bank] x y orient",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact",
        "  $inst setPlacementStatus FIRM",
        "  set halo [ord::microns_to_dbu " + str(halo) + "]",
        "  odb::dbBox_create $inst $halo $halo $halo $halo",
        "  lappend placed $bank",
        "}",
        "if {[lsort -integer $placed] ne [lsort -integer [dict keys $sram_sites]]} {",
        "  utl::error FLW 902 \"SRAM banks found: [lsort -integer $placed]\"",
        "}",
        "",
        "# Soft blockages over the corner channel mouths",
    ]
    lines += [f"create_blockage -region {{{x1} {y1} {x2} {y2}}} -soft" for x1, y1, x2, y2 in mouths]
    lines += [
        "",
        "# Registers of the south ports, in a band along the south edge between the",
        "# corner pairs. Without it, global placement pulls the ADC registers toward",
        "# the middle of the core. A register counts when its D pin is on the port's",
        "# net or one gate behind it, or when its Q drives the port. The clock and",
        "# reset pins are left out.",
        "set io_registers {}",
        "set die [$block getDieArea]",
        "foreach bterm [$block getBTerms] {",
        "  set net [$bterm getNet]",
        "  if {$net eq \"NULL\" || [[$bterm getBBox] yMin] != [$die yMin]} continue",
        "  set pins [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]",
        "  if {[lsearch -regexp $pins {CLK|RESET_B}] >= 0} continue",
        "  foreach iterm [$net getITerms] {",
        "    set inst [$iterm getInst]",
        "    set pin [[$iterm getMTerm] getName]",
        "    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {",
        "      if {$pin in {D Q}} { dict set io_registers $inst 1 }",
        "      continue",
        "    }",
        "    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue",
        "    foreach output [$inst getITerms] {",
        "      if {![$output isOutputSignal] || [$output getNet] eq \"NULL\"} continue",
        "      foreach load [[$output getNet] getITerms] {",
        "        set register [$load getInst]",
        "        if {[[$load getMTerm] getName] eq \"D\" && [regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {",
        "          dict set io_registers $register 1",
        "        }",
        "      }",
        "    }",
        "  }",
        "}",
        "set region [odb::dbRegion_create $block io_band]",
        "odb::dbBox_create $region " + " ".join(f"[ord::microns_to_dbu {v}]" for v in band),
        "set group [odb::dbGroup_create $region io_registers]",
        "foreach inst [dict keys $io_registers] { $group addInst $inst }",
        "utl::info FLW 903 \"[dict size $io_registers] I/O registers kept along the south edge.\"",
    ]
    Path(path, "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Generated by flow/floorplan.py from flow/floorplan.toml", ""]
    for edge in ("south", "west", "east"):
        lines.append(f"# {edge.capitalize()} edge")
        for name, pin_edge, layer, x, y in pins:
            if pin_edge != edge:
                continue
            size = "0.2 0.8" if edge == "south" else "0.8 0.2"
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{size}}} -force_to_die_boundary")
        lines.append("")
    Path(path, "pins.tcl").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    counts = netlist_cells(args.netlist)
    figures = cell_estimate(settings, counts, liberty_areas(args.liberty))
    if figures["srams"] != 8:
        raise SystemExit(f"floorplan: {figures['srams']} SRAMs in the netlist, 8 expected")
    core, die = outline(settings, figures["estimate"], figures["srams"])
    sites = macro_sites(settings, core)
    mouths = channel_mouths(settings, core, sites)
    pins = pin_sites(settings, core, die, sites)
    band = io_band(settings, core, sites)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out, settings, sites, mouths, band, pins)
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py from flow/floorplan.toml\n"
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n"
        f"export SRAM_HALO = {settings['sram']['halo_um']:g}\n")

    width, height = die[2] - die[0], die[3] - die[1]
    print(f"cells {figures['synth_area'] / 1e6:.4f} mm2 without ABC buffers, "
          f"scan +{figures['scan_area'] / 1e6:.4f} mm2 ({figures['flops']} flops), "
          f"estimate {figures['estimate'] / 1e6:.4f} mm2")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"die {width:.2f} x {height:.2f} um ({width / height:.4f}:1)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
