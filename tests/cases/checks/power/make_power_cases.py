#!/usr/bin/env python3
"""Writes report.json stand-ins for scripts/power_ratio.py: a passing set, and an idle run over 15%."""

import json
import os

here = os.path.dirname(os.path.abspath(__file__))


def write(folder, run, sequential, combinational, clock, macro, pad=4.0):
    figures = {
        "power_mw": sequential + combinational + clock + macro + pad,
        "sequential_power_mw": sequential,
        "combinational_power_mw": combinational,
        "clock_power_mw": clock,
        "macro_power_mw": macro,
        "pad_power_mw": pad,
    }
    report = {
        "name": "madanga",
        "figures": figures,
        "checks": {"power": {
            "status": "pass",
            "items": [{"name": "workload", "status": "pass", "text": f"run {run}"}],
            "figures": {name: {"value": value, "recorded": True, "scale": None}
                        for name, value in figures.items()},
            "notes": [],
        }},
    }
    os.makedirs(os.path.join(here, folder), exist_ok=True)
    with open(os.path.join(here, folder, "report.json"), "w") as file:
        json.dump(report, file, indent=1)


write("workload", "test=workload,seed=1", 6.0, 9.0, 5.0, 10.0)
write("fixed", "test=fixed,seed=2", 3.0, 4.5, 2.5, 4.0)
write("idle", "test=idle,seed=3", 0.6, 0.4, 1.5, 0.3)
write("idle_high", "test=idle,seed=3", 1.0, 0.8, 2.0, 0.3)
