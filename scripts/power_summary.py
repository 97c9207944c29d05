#!/usr/bin/env python3
"""Power targets of the specification from the reports of scripts/power_report.tcl.

    scripts/power_summary.py --figures WORK/power --signed build/signoff/madanga/report.json \
        --out WORK/power/summary.txt
"""

import argparse
import json
import re
import sys

WORKLOADS = ("workload", "fixed", "idle")
CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C")
CELL_GROUPS = ("registers", "combinational", "clock")
IDLE_LIMIT_PCT = 15.0
FIXED_LIMIT_PCT = 60.0
IR_LIMIT_PCT = 2.0
IR_SCALE = 1.25
DROP = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (.+)$")


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def figures(folder, workload, corner):
    path = f"{folder}/{workload}_{corner}.json"
    report = load(path)
    if report.get("workload") != f"test={workload}" or report.get("corner") != corner:
        raise Unreadable(f"{path} is {report.get('workload')} at {report.get('corner')}")
    try:
        cells = sum(report[group]["total"] for group in CELL_GROUPS)
        return {"cells": cells, "sram": report["sram"]["total"], "total": report["total"]["total"],
                "annotated": 100.0 * report["annotated_pins"] / report["pins"]}
    except (KeyError, TypeError, ZeroDivisionError) as error:
        raise Unreadable(f"{path} lacks {error}")


def ir_drops(path):
    report = load(path)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
        drops[item["name"][5:]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if set(drops) != {"VDD", "VSS"}:
        raise Unreadable(f"{path}: ir drops given for {', '.join(sorted(drops)) or 'no net'}, "
                         "expected VDD and VSS")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--figures", required=True, help="folder of the power_report JSON files")
    parser.add_argument("--signed", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        power = {(workload, corner): figures(options.figures, workload, corner)
                 for workload in WORKLOADS for corner in CORNERS}
        drops = ir_drops(options.signed)
    except Unreadable as error:
        print(f"power_summary FAIL: {error}")
        return 1

    misses = []
    lines = ["Power targets (written by scripts/power_summary.py)", "",
             f"{'workload':10} {'corner':16} {'cells mW':>9} {'SRAMs mW':>9} {'total mW':>9} {'annotated':>10}"]
    for (workload, corner), value in power.items():
        lines.append(f"{workload:10} {corner:16} {value['cells']:9.3f} {value['sram']:9.3f} "
                     f"{value['total']:9.3f} {value['annotated']:9.2f}%")
    lines.append("")
    lines.append("SRAM figures come from the kit's Liberty views and are estimates.")
    lines.append("")

    for corner in CORNERS:
        full, fixed, idle = (power[(workload, corner)] for workload in WORKLOADS)
        idle_pct = 100.0 * idle["cells"] / full["cells"]
        fixed_pct = 100.0 * (fixed["cells"] + fixed["sram"]) / (full["cells"] + full["sram"])
        for name, value, limit in (("idle_cell_power_pct", idle_pct, IDLE_LIMIT_PCT),
                                   ("fixed_power_pct", fixed_pct, FIXED_LIMIT_PCT)):
            verdict = "PASS" if value <= limit else "FAIL"
            if verdict == "FAIL":
                misses.append(f"{name} at {corner}")
            note = " (estimate: SRAMs)" if name == "fixed_power_pct" else ""
            lines.append(f"{name:20} {corner:16} {value:6.2f} limit {limit:g} {verdict}{note}")
    lines.append("")

    # The static solve is linear in the load currents, so the drop scales with the power.
    lines.append(f"Static IR drop at {IR_SCALE:g} x full-load power, scaled from sign-off's ir check")
    for net, (pct, millivolts, place) in sorted(drops.items()):
        scaled = IR_SCALE * pct
        verdict = "PASS" if scaled <= IR_LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            misses.append(f"ir_drop {net}")
        lines.append(f"ir_drop_pct {net:4} {scaled:6.3f} ({IR_SCALE * millivolts:.2f} mV) limit "
                     f"{IR_LIMIT_PCT:g} {verdict}; at full load {pct:.3f}% ({millivolts:.2f} mV) at {place}")

    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"power_summary FAIL: {', '.join(misses)}")
        return 1
    print("power_summary PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
