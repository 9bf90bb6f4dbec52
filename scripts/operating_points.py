#!/usr/bin/env python3
"""Table of the power figures of sign-off power runs, one folder per operating point."""
import argparse
import json
import os
import sys

FIGURES = [("power_mw", "total"), ("macro_power_mw", "SRAM macros"), ("sequential_power_mw", "registers"),
           ("clock_power_mw", "clock network"), ("combinational_power_mw", "combinational"),
           ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
           ("leakage_power_mw", "leakage")]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("points", nargs="+", metavar="NAME=FOLDER")
parser.add_argument("--caption", default="Power at the typical corner, in mW")
args = parser.parse_args()


def fail(reason):
    print(f"FAIL operating_points: {reason}")
    sys.exit(1)


columns = []
for point in args.points:
    name, _, folder = point.partition("=")
    if not folder:
        fail(f"{point}: expected NAME=FOLDER")
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    checks = report.get("checks", {})
    power = checks.get("power") if isinstance(checks, dict) else None
    if not power or power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        fail(f"{path}: no total item in the power check")
    figures = report.get("figures", {})
    missing = [key for key, _ in FIGURES + [("workload_ns", "")] if key not in figures]
    if missing:
        fail(f"{path}: missing figures {', '.join(missing)}")
    columns.append((name, figures, total[0]))

print(f".. list-table:: {args.caption}")
print("   :header-rows: 1")
print()
print("   * - figure")
for name, _, _ in columns:
    print(f"     - {name}")
for key, label in FIGURES:
    print(f"   * - {label}")
    for _, figures, _ in columns:
        print(f"     - {figures[key]:.2f}")
print("   * - window (us)")
for _, figures, _ in columns:
    print(f"     - {figures['workload_ns'] / 1000:.2f}")
print()
for name, _, text in columns:
    print(f"* {name}: {text}")
print()
print("PASS operating_points")
