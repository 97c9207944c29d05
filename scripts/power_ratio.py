#!/usr/bin/env python3
"""Idle and fixed-filter power against full load, from three sign-off power runs.

    scripts/power_ratio.py --workload W/report.json --fixed F/report.json --idle I/report.json
"""

import argparse
import json
import sys

IDLE_LIMIT_PCT = 15.0
FIXED_LIMIT_PCT = 60.0
CELL_GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")
OTHER_GROUPS = ("macro_power_mw", "pad_power_mw")


class Unreadable(Exception):
    pass


def figure(report, name, path):
    power = report.get("checks", {}).get("power", {})
    value = power.get("figures", {}).get(name, report.get("figures", {}).get(name))
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {name}")
    return float(value)


def powers(path, run):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Unreadable(f"{path} holds no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"the power check in {path} is {power.get('status')}, not pass")

    # A report that names another bench run was given in the wrong place
    named = {word for word in json.dumps(power).replace('"', " ").replace(",", " ").split()
             if word.startswith("test=")}
    if named and run not in named:
        raise Unreadable(f"{path} is the run {', '.join(sorted(named))}, not {run}")

    total = figure(report, "power_mw", path)
    cells = sum(figure(report, name, path) for name in CELL_GROUPS)
    macros = figure(report, "macro_power_mw", path)
    pads = figure(report, "pad_power_mw", path)

    # The groups must add up to the total, or the cell figure means something else
    if abs(cells + macros + pads - total) > max(0.01, 0.01 * total):
        raise Unreadable(f"{path}: groups add up to {cells + macros + pads:.4f} mW, "
                         f"power_mw is {total:.4f}")
    return {"cells": cells, "macros": macros, "named": bool(named)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--workload", required=True, help="report.json of the run test=workload")
    parser.add_argument("--fixed", required=True, help="report.json of the run test=fixed")
    parser.add_argument("--idle", required=True, help="report.json of the run test=idle")
    options = parser.parse_args()

    try:
        full = powers(options.workload, "test=workload")
        fixed = powers(options.fixed, "test=fixed")
        idle = powers(options.idle, "test=idle")
    except Unreadable as error:
        print(f"power_ratio FAIL: {error}")
        return 1
    if full["cells"] <= 0 or full["cells"] + full["macros"] <= 0:
        print("power_ratio FAIL: full-load power is not positive")
        return 1
    for run, result in (("test=workload", full), ("test=fixed", fixed), ("test=idle", idle)):
        if not result["named"]:
            print(f"note  the report given for {run} does not name its run, so it is taken as given")

    idle_pct = 100.0 * idle["cells"] / full["cells"]
    fixed_pct = 100.0 * (fixed["cells"] + fixed["macros"]) / (full["cells"] + full["macros"])
    idle_ok = idle_pct <= IDLE_LIMIT_PCT
    fixed_ok = fixed_pct <= FIXED_LIMIT_PCT

    print(f"info  standard cells: full load {full['cells']:.3f} mW, fixed {fixed['cells']:.3f} mW, "
          f"idle {idle['cells']:.3f} mW")
    print(f"info  SRAMs: full load {full['macros']:.3f} mW, fixed {fixed['macros']:.3f} mW, "
          f"idle {idle['macros']:.3f} mW")
    print(f"idle_cell_power_pct {idle_pct:.2f} limit {IDLE_LIMIT_PCT:g} "
          f"{'PASS' if idle_ok else 'FAIL'}")
    print(f"fixed_power_pct {fixed_pct:.2f} limit {FIXED_LIMIT_PCT:g} "
          f"{'PASS' if fixed_ok else 'FAIL'} (estimate: SRAM power from the kit's Liberty)")
    return 0 if idle_ok and fixed_ok else 1


if __name__ == "__main__":
    sys.exit(main())
