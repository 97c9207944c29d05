#!/usr/bin/env python3
"""Chip-level arcs of the Liberty views of make views, as the table of the integration notes.

Usage: liberty_arcs.py SLOW.lib TYPICAL.lib FAST.lib [--load PF]

Prints an RST list-table to standard output. Setup and hold are the worse (larger) of the rise
and fall constraints; a delay is the range from the smaller to the larger of cell_rise and
cell_fall at the load, interpolated in the view's load table; the clk insertion delay is the
range from the smaller value of min_clock_tree_path to the larger of max_clock_tree_path.
Exits 1 if a view is unreadable or an arc of the table is missing from it.
"""

import argparse
import re
import sys

# (label, kind, pin, related pin, timing type or pair of types)
ARCS = [
    ("``spi_mosi`` setup / hold to ``spi_sclk`` rising", "check", "spi_mosi", "spi_sclk", ("setup_rising", "hold_rising")),
    ("``spi_cs_n`` setup / hold to ``spi_sclk`` rising", "check", "spi_cs_n", "spi_sclk", ("setup_rising", "hold_rising")),
    ("``spi_sclk`` rising to ``spi_miso``", "delay", "spi_miso", "spi_sclk", "rising_edge"),
    ("``spi_cs_n`` rising to ``spi_miso`` released", "delay", "spi_miso", "spi_cs_n", "combinational"),
    ("``tms`` setup / hold to ``tck`` rising", "check", "tms", "tck", ("setup_rising", "hold_rising")),
    ("``tdi`` setup / hold to ``tck`` rising", "check", "tdi", "tck", ("setup_rising", "hold_rising")),
    ("``tck`` falling to ``tdo``", "delay", "tdo", "tck", "falling_edge"),
    ("``clk`` rising to ``amp_dat``", "delay", "amp_dat", "clk", "rising_edge"),
    ("``clk`` insertion delay to the registers", "insertion", "clk", None, None),
]


def fail(message):
    print(f"liberty_arcs FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def block_end(text, start):
    """Index just past the brace that closes the group opening at text[start] == '{'."""
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
    fail("unbalanced braces")


def groups(text, name):
    """(argument, body) of each group NAME(argument) { body } at any depth of text."""
    result = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % name, text):
        brace = match.end() - 1
        result.append((match.group(1), text[brace + 1:block_end(text, brace) - 1]))
    return result


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        if index:
            templates[name] = numbers(index.group(1))
    pins = {}
    for name, body in groups(text, "pin"):
        arcs = []
        for _, timing in groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            tables = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for template, values_body in groups(timing, table):
                    values = re.search(r"values\s*\(([^;]*)\)\s*;", values_body)
                    if values is None:
                        fail(f"{path}: pin {name}: {table} without values")
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", values_body)
                    tables[table] = (template, numbers(values.group(1)),
                                     numbers(index.group(1)) if index else None)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[name] = arcs
    return templates, pins


def value_at(templates, table, load, where):
    template, values, own_index = table
    if template == "scalar":
        if len(values) != 1:
            fail(f"{where}: scalar table with {len(values)} values")
        return values[0]
    index = own_index if own_index is not None else templates.get(template)
    if index is None or len(index) != len(values):
        fail(f"{where}: table {template} does not match its template")
    if not index[0] <= load <= index[-1]:
        fail(f"{where}: load {load} pF outside the table ({index[0]} to {index[-1]} pF)")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    fail(f"{where}: no table interval for {load} pF")


def find(pins, pin, related, kind, path):
    for arc_related, arc_kind, tables in pins.get(pin, []):
        if arc_related == related and arc_kind == kind:
            return tables
    fail(f"{path}: no {kind} arc of {pin} from {related}")


def cell(path, templates, pins, arc, load):
    label, kind, pin, related, types = arc
    where = f"{path}: {label}"
    if kind == "check":
        setup = find(pins, pin, related, types[0], path)
        hold = find(pins, pin, related, types[1], path)
        def worse(tables):
            values = [value_at(templates, tables[t], load, where)
                      for t in ("rise_constraint", "fall_constraint") if t in tables]
            if not values:
                fail(f"{where}: no rise_constraint or fall_constraint")
            return max(values)
        return f"{worse(setup):.2f} / {worse(hold):.2f}"
    if kind == "delay":
        tables = find(pins, pin, related, types, path)
        values = [value_at(templates, tables[t], load, where) for t in ("cell_rise", "cell_fall") if t in tables]
        if not values:
            fail(f"{where}: no cell_rise or cell_fall")
        return f"{min(values):.2f} to {max(values):.2f}"
    early = find(pins, pin, None, "min_clock_tree_path", path)
    late = find(pins, pin, None, "max_clock_tree_path", path)
    low = min(value_at(templates, early[t], load, where) for t in ("cell_rise", "cell_fall") if t in early)
    high = max(value_at(templates, late[t], load, where) for t in ("cell_rise", "cell_fall") if t in late)
    return f"{low:.2f} to {high:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs=3, metavar="LIB", help="slow, typical and fast views")
    parser.add_argument("--load", type=float, default=5.0, help="output load in pF (5)")
    args = parser.parse_args()
    views = [(path,) + read_view(path) for path in args.views]
    print("   * - Arc\n     - Slow\n     - Typical\n     - Fast")
    for arc in ARCS:
        print(f"   * - {arc[0]}")
        for path, templates, pins in views:
            print(f"     - {cell(path, templates, pins, arc, args.load)}")


if __name__ == "__main__":
    main()
