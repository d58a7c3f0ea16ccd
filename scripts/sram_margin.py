#!/usr/bin/env python3
"""Compare sequential arcs of the ASAP7 standard cells between TT, FF and SS and derive the timing margin of the
typical-only SRAM macro from them. Prints the table of spreads that the specification quotes."""
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

# the flow's flavors set the margin, and the SRAM flavor, which the flow never places, is shown beside them
FLAVORS = ("R", "L", "SL")
REFERENCE_FLAVORS = ("SRAM",)
LIBRARY_FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNERS = ("TT", "FF", "SS")
CELLS = ("DFFHQNx1", "SDFHx1", "DHLx1", "ICGx1")

# slews (ps) and loads (fF) that the design's clock pins, data pins and register outputs see
CLOCK_SLEWS = (10.0, 20.0, 40.0, 80.0)
DATA_SLEWS = (10.0, 20.0, 40.0, 80.0, 160.0)
LOADS = (1.44, 2.88, 5.76, 11.52)

# the macro's typical view and the kit's on-chip variation
MACRO_CLOCK_TO_OUTPUT = 218.0
MACRO_SETUP = 50.0
MACRO_HOLD = 50.0
OCV = 0.05
FLOOR = 0.10


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """Parse the body of a group up to its closing brace into (attributes, children)."""
    attributes = {}
    children = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return attributes, children, position + 1
        name = item
        if items[position + 1] == ":":
            attributes[name] = items[position + 2].strip('"')
            position += 3
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position + 1] != "(":
            raise ValueError(f"unexpected token after {name}: {items[position + 1]}")
        position += 2
        arguments = []
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            body, inner, position = parse_group(items, position + 1)
            children.append((name, arguments, body, inner))
        else:
            attributes.setdefault(name, arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    return attributes, children, position


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        items = tokens(handle.read())
    _, children, _ = parse_group(items + ["}"], items.index("{") + 1)
    return children


def numbers(text_list):
    return [float(value) for text in text_list for value in text.replace(",", " ").split()]


def table(group):
    _, _, attributes, _ = group
    first = numbers(attributes["index_1"])
    second = numbers(attributes.get("index_2", ["0"]))
    values = numbers(attributes["values"])
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return first, second, rows


def interpolate(lookup, x, y):
    first, second, rows = lookup

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(first, x)
    j = bracket(second, y)
    tx = (x - first[i]) / (first[i + 1] - first[i])
    ty = (y - second[j]) / (second[j + 1] - second[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * ty
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * ty
    return low + (high - low) * tx


def template_axes(library, template):
    for name, arguments, attributes, _ in library:
        if name == "lu_table_template" and arguments[0] == template:
            return attributes.get("variable_1"), attributes.get("variable_2")
    return None, None


def arcs(library, cell_name):
    """Yield (kind, pin, related pin, table name, lookup) for the cell's sequential arcs."""
    for name, arguments, _, children in library:
        if name != "cell" or arguments[0] != cell_name:
            continue
        for pin_kind, pin_arguments, _, pin_children in children:
            if pin_kind != "pin":
                continue
            for timing_kind, _, timing, tables in pin_children:
                if timing_kind != "timing":
                    continue
                kind = timing.get("timing_type", "combinational")
                if kind not in ("rising_edge", "falling_edge", "setup_rising", "hold_rising", "setup_falling",
                                "hold_falling"):
                    continue
                for table_name, table_arguments, attributes, inner in tables:
                    if table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        axes = template_axes(library, table_arguments[0])
                        yield kind, pin_arguments[0], timing["related_pin"], table_name, axes, \
                            table((table_name, table_arguments, attributes, inner))
        return
    raise KeyError(cell_name)


def points(kind, axes):
    """The (x, y) lookup points for an arc, in the order of its template's variables."""
    if kind.endswith("edge"):
        grid = [(slew, load) for slew in CLOCK_SLEWS for load in LOADS]
        named = {"input_net_transition": 0, "total_output_net_capacitance": 1}
    else:
        grid = [(clock, data) for clock in CLOCK_SLEWS for data in DATA_SLEWS]
        named = {"related_pin_transition": 0, "constrained_pin_transition": 1}
    order = [named[axis] for axis in axes if axis]
    return [tuple(point[index] for index in order) for point in grid]


def library_path(folder, flavor, corner):
    name = LIBRARY_FLAVOR[flavor]
    matches = sorted(folder.glob(f"asap7sc7p5t_SEQ_{name}_{corner}_nldm_220123.lib*"))
    if not matches:
        raise FileNotFoundError(f"no SEQ library for {name} at {corner} in {folder}")
    return matches[0]


def spreads(folder, flavors):
    """Return rows of (flavor, cell, kind, arc, table, corner, value pairs) over the chosen slews and loads."""
    libraries = {(flavor, corner): read_library(library_path(folder, flavor, corner))
                 for flavor in flavors for corner in CORNERS}
    rows = []
    for flavor in flavors:
        for cell in CELLS:
            cell_name = f"{cell}_ASAP7_75t_{flavor}"
            typical = {key[:4]: key for key in arcs(libraries[(flavor, "TT")], cell_name)}
            for corner in ("FF", "SS"):
                other = {key[:4]: key for key in arcs(libraries[(flavor, corner)], cell_name)}
                for key, (kind, pin, related, table_name, axes, lookup) in typical.items():
                    if key not in other:
                        raise KeyError(f"{cell_name} {key} missing at {corner}")
                    corner_lookup = other[key][5]
                    pairs = [(interpolate(lookup, *point), interpolate(corner_lookup, *point))
                             for point in points(kind, axes)]
                    rows.append((flavor, cell, kind, f"{related}->{pin}", table_name, corner, pairs))
    return rows


def summarize(rows):
    """Group the spreads by arc type: ratios for clock-to-output, ps for setup and hold."""
    summary = {}
    for flavor, cell, kind, arc, table_name, corner, pairs in rows:
        if kind.endswith("edge"):
            group = "clock_to_output"
            values = [corner_value / typical_value for typical_value, corner_value in pairs]
        else:
            group = kind.split("_")[0]
            values = [corner_value - typical_value for typical_value, corner_value in pairs]
        entry = summary.setdefault((cell, group, corner), {"low": [], "high": []})
        entry["low"].append(min(values))
        entry["high"].append(max(values))
    return {key: (min(entry["low"]), max(entry["high"])) for key, entry in summary.items()}


def margins(summary):
    ratio_fast = min(low for (cell, group, corner), (low, high) in summary.items()
                     if group == "clock_to_output" and corner == "FF")
    ratio_slow = max(high for (cell, group, corner), (low, high) in summary.items()
                     if group == "clock_to_output" and corner == "SS")
    hold_growth = max(high for (cell, group, corner), (low, high) in summary.items() if group == "hold")
    setup_growth = max(high for (cell, group, corner), (low, high) in summary.items() if group == "setup")
    # rounded outward to two places, as the constraints give them
    early_delay = math.floor(ratio_fast * (1 - OCV) * 100) / 100
    late_delay = math.ceil(ratio_slow * (1 + OCV) * 100) / 100
    hold_check = math.ceil(max(1 + FLOOR, (MACRO_HOLD + max(hold_growth, 0.0)) / MACRO_HOLD) * 100) / 100
    setup_check = math.ceil(max(1 + FLOOR, (MACRO_SETUP + max(setup_growth, 0.0)) / MACRO_SETUP) * 100) / 100
    return {
        "ratio_fast": ratio_fast, "ratio_slow": ratio_slow,
        "hold_growth_ps": hold_growth, "setup_growth_ps": setup_growth,
        "early_cell_delay": early_delay, "late_cell_delay": late_delay,
        "early_cell_check": hold_check, "late_cell_check": setup_check,
    }


def print_summary(summary, title):
    print(title)
    print(f"{'cell':10} {'arc':22} {'FF vs TT':>17} {'SS vs TT':>17}")
    for cell in CELLS:
        for group in ("clock_to_output", "setup", "hold"):
            if (cell, group, "FF") not in summary:
                continue
            unit = "ratio" if group == "clock_to_output" else "ps"
            text = []
            for corner in ("FF", "SS"):
                low, high = summary[(cell, group, corner)]
                text.append(f"{low:6.3f} to {high:5.3f}" if unit == "ratio" else f"{low:+6.1f} to {high:+5.1f}")
            print(f"{cell:10} {group + ' (' + unit + ')':22} {text[0]:>17} {text[1]:>17}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--libraries", type=Path, default=default)
    parser.add_argument("--detail", action="store_true", help="print every arc and flavor")
    arguments = parser.parse_args()

    print(f"clock slews {CLOCK_SLEWS} ps, data slews {DATA_SLEWS} ps, loads {LOADS} fF")
    print()
    rows = spreads(arguments.libraries, FLAVORS)
    reference = spreads(arguments.libraries, REFERENCE_FLAVORS)
    if arguments.detail:
        for flavor, cell, kind, arc, table_name, corner, pairs in rows + reference:
            typical = [pair[0] for pair in pairs]
            other = [pair[1] for pair in pairs]
            print(f"{flavor:5} {cell:9} {kind:13} {arc:9} {table_name:16} {corner} "
                  f"TT {min(typical):7.2f} to {max(typical):7.2f}  {corner} {min(other):7.2f} to {max(other):7.2f}")
        print()

    summary = summarize(rows)
    print_summary(summary, "flavors " + " ".join(LIBRARY_FLAVOR[flavor] for flavor in FLAVORS))
    print_summary(summarize(reference), "flavor " + " ".join(LIBRARY_FLAVOR[flavor] for flavor in REFERENCE_FLAVORS)
                  + " (not in the margin)")

    result = margins(summary)
    print(f"clock-to-output FF/TT, least   {result['ratio_fast']:.3f}")
    print(f"clock-to-output SS/TT, most    {result['ratio_slow']:.3f}")
    print(f"hold growth from TT, most      {result['hold_growth_ps']:+.1f} ps")
    print(f"setup growth from TT, most     {result['setup_growth_ps']:+.1f} ps")
    print(f"early cell delay derate        {result['early_cell_delay']:.2f}"
          f"  ({MACRO_CLOCK_TO_OUTPUT * result['early_cell_delay']:.1f} ps)")
    print(f"late cell delay derate         {result['late_cell_delay']:.2f}"
          f"  ({MACRO_CLOCK_TO_OUTPUT * result['late_cell_delay']:.1f} ps)")
    print(f"hold check derate              {result['early_cell_check']:.2f}"
          f"  ({MACRO_HOLD * result['early_cell_check']:.1f} ps)")
    print(f"setup check derate             {result['late_cell_check']:.2f}"
          f"  ({MACRO_SETUP * result['late_cell_check']:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
