#!/usr/bin/env python3
"""Turn the pin activity of a sign-off power run into a SAIF file and a toggle summary.

    scripts/activity_saif.py --run build/signoff/madanga --workload test=workload \
        --odb RESULTS/6_final.odb --saif OUT.saif --summary OUT.txt
"""

import argparse
import collections
import datetime
import hashlib
import json
import os
import re
import sys

# One annotation line of activity/activity.tcl: pin or port name, toggles per second, duty
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY = "foreach {objects setter}"


class Unusable(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# OpenSTA takes a backslash before a dot or a dollar sign as part of the name, so only the
# brackets are escaped
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_facts(run, workload, odb):
    path = f"{run}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Unusable(f"cannot read {path}: {error}")

    power = report.get("checks", {}).get("power")
    if power is None:
        raise Unusable(f"{path} holds no power check")
    texts = " ".join(item.get("text", "") for item in power.get("items", []))
    named = set(re.findall(r"test=\w+", texts))
    if named != {workload}:
        raise Unusable(f"{path} is the run {', '.join(sorted(named)) or '(none named)'}, not {workload}")

    # The activity belongs to the layout that the run judged
    odb_hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")]
    if len(odb_hashes) != 1:
        raise Unusable(f"{path} names {len(odb_hashes)} final databases, expected one")
    if odb_hashes[0] != sha256(odb):
        raise Unusable(f"{path} was run on another 6_final.odb than {odb}")

    duration = power.get("figures", {}).get("workload_ns", {}).get("value")
    if not isinstance(duration, (int, float)) or duration <= 0:
        raise Unusable(f"{path} has no workload_ns")
    annotated = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "annotated"]
    return float(duration), (annotated[0] if annotated else "not given")


def read_activity(path):
    entries = {}
    applier = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if applier:
                continue
            if line.startswith(APPLY):
                applier = True
                continue
            match = ENTRY.match(line)
            if not match:
                raise Unusable(f"{path}:{number}: unparsed line: {line[:80]}")
            name = unescape(match.group(1))
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Unusable(f"{path}:{number}: unparsed numbers: {line[:80]}")
            if density < 0 or not 0.0 <= duty <= 1.0:
                raise Unusable(f"{path}:{number}: activity out of range: {line[:80]}")
            if name in entries:
                raise Unusable(f"{path}:{number}: {name} given twice")
            entries[name] = (density, duty)
    if not applier:
        raise Unusable(f"{path} ends without its annotation block, so it may be cut short")
    if not entries:
        raise Unusable(f"{path} holds no activity")
    return entries


def unit(instance):
    parts = instance.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "no unit in the name (logic, buffers, clock tree, pads)"
    if parts[1] == "u_lms" and len(parts) > 3 and parts[2].startswith("u_lane_"):
        return f"u_core.u_lms.{parts[2]}"
    if parts[1].startswith("u_rst_"):
        return "u_core.u_rst_* (reset stages)"
    return f"u_core.{parts[1]}"


def write_saif(path, entries, duration_ns, workload, source):
    # Times in ps, so that duty keeps six digits over the shortest run
    duration = round(duration_ns * 1000)
    ports, pins = {}, collections.defaultdict(dict)
    for name, value in entries.items():
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[instance][pin] = value
        else:
            ports[name] = value

    def net(name, density, duty):
        high = round(duty * duration)
        toggles = round(density * duration_ns * 1e-9)
        return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"

    with open(path, "w") as file:
        file.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"madanga\")\n")
        file.write(f"(DATE \"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S UTC}\")\n")
        file.write("(VENDOR \"Madanga-ANC\")\n(PROGRAM_NAME \"scripts/activity_saif.py\")\n")
        file.write(f"(VERSION \"{workload} from {os.path.basename(os.path.normpath(source))}\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        file.write(f"(DURATION {duration})\n(INSTANCE madanga\n  (NET\n")
        for name in sorted(ports):
            file.write(f"    {net(name, *ports[name])}\n")
        file.write("  )\n")
        for instance in sorted(pins):
            file.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
            for pin in sorted(pins[instance]):
                file.write(f"      {net(pin, *pins[instance][pin])}\n")
            file.write("    )\n  )\n")
        file.write(")\n)\n")


def write_summary(path, entries, duration_ns, workload, run, annotated):
    seconds = duration_ns * 1e-9
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    still = 0
    total = 0.0
    for name, (density, _) in entries.items():
        toggles = density * seconds
        total += toggles
        if toggles < 0.5:
            still += 1
        group = unit(name.rsplit(".", 1)[0]) if "." in name else "ports"
        units[group][0] += 1
        units[group][1] += toggles >= 0.5
        units[group][2] += toggles

    clock = entries.get("clk", (0.0, 0.0))[0]
    if clock <= 0:
        raise Unusable("the clk port has no activity")

    # Transitions per CLK period: a register's clock pin makes two, a data pin at most one
    bins = ((0.0, "none"), (0.01, "below 0.01"), (0.1, "0.01 to 0.1"), (0.5, "0.1 to 0.5"),
            (1.5, "0.5 to 1.5"), (float("inf"), "1.5 and above (clock pins)"))
    spread = collections.Counter()
    for density, _ in entries.values():
        rate = density / (clock / 2.0) if density * seconds >= 0.5 else 0.0
        spread[next(label for limit, label in bins if rate <= limit)] += 1
    lines = [
        f"Toggle summary of {workload} (written by scripts/activity_saif.py)",
        f"source            activity/activity.tcl of the sign-off folder {os.path.basename(os.path.normpath(run))}",
        f"sign-off coverage {annotated}",
        f"duration          {duration_ns / 1e6:.4f} ms",
        f"pins and ports    {len(entries)}",
        f"never toggling    {still} ({100.0 * still / len(entries):.1f}%)",
        f"transitions       {total:.4e} (mean {total / len(entries) / seconds / 1e6:.3f} per us per pin)",
        f"clk               {clock / 2e6:.3f} MHz ({clock * seconds:.0f} transitions)",
        "",
        f"{'transitions per CLK period':56} {'pins':>8}",
    ]
    lines += [f"{label:56} {spread[label]:8d}" for _, label in bins]
    lines += ["", f"{'pins by unit in the instance name':56} {'pins':>8} {'toggling':>9} "
              f"{'transitions':>12} {'share':>7}"]
    for group in sorted(units, key=lambda key: -units[key][2]):
        count, moving, toggles = units[group]
        lines.append(f"{group:56} {count:8d} {moving:9d} {toggles:12.4e} {100.0 * toggles / total:6.2f}%")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off output folder of the power run")
    parser.add_argument("--workload", required=True, help="bench run that the folder must hold, e.g. test=idle")
    parser.add_argument("--odb", required=True, help="the final database that the activity must belong to")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    try:
        duration, annotated = run_facts(options.run, options.workload, options.odb)
        entries = read_activity(f"{options.run}/activity/activity.tcl")
        write_summary(options.summary, entries, duration, options.workload, options.run, annotated)
        write_saif(options.saif, entries, duration, options.workload, options.run)
    except (Unusable, OSError) as error:
        print(f"activity_saif FAIL: {error}")
        return 1
    print(f"activity_saif {options.workload}: {len(entries)} pins and ports over {duration / 1e6:.4f} ms "
          f"-> {options.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
