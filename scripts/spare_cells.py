#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import numpy

NEIGHBOURS = 8


def read_lefs(lefs):
    """Signal pins of each cell by direction, and its area, from the kit's LEF files."""
    pins = {}
    areas = {}
    for lef in lefs:
        master = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                areas[master] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del pins[master][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, areas


def read_def(path):
    """Components with their cell and placement, and nets with their pins and whether they are routed."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread component statement: {statement.strip()[:80]}")
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[name] = {"master": master, "status": status,
                            "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                            "orient": orient}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread net statement: {statement.strip()[:80]}")
        head = statement.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[words[1].replace("\\", "")] = {"pins": pins, "routed": "ROUTED" in statement}
    return [value / units for value in die], components, nets


def read_settings(level, platform):
    """Spare-cell settings of a level, as the layout flow reads them."""
    script = (f"set platform {{{platform}}}\nsource flow/kit.tcl\nsource flow/{level}.tcl\n"
              "lassign $spare_grid columns rows\nset clusters [expr {$columns * $rows}]\n"
              "foreach {unit count} $spare_units {incr clusters $count}\n"
              "puts $spare_prefix\nputs $spare_tie\nputs [join $spare_cluster]\nputs $clusters\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 4:
        raise ValueError(f"settings of {level}: {result.stderr.strip() or result.stdout.strip()}")
    prefix, tie, cluster, clusters = lines
    return prefix, tie, cluster.split(), int(clusters)


def unit_of(name, level):
    parts = name.split(".")
    path = []
    for part in parts[:-1]:
        if not part.startswith("u_"):
            break
        path.append(part)
    return ".".join(path) if path else level


def expected_spares(prefix, tie, cluster, clusters):
    expected = {}
    for index in range(clusters):
        tag = f"{prefix}{index:02d}"
        expected[f"{tag}_tie"] = (tie, tag)
        for position, master in enumerate(cluster):
            expected[f"{tag}_{position}"] = (master, tag)
    return expected


def read_used(path):
    """Spares that a functional patch connects, as instance -> {pin: net}, from the patch's record."""
    if path is None:
        return {}
    record = json.loads(Path(path).read_text())
    used = {}
    for spare in record["spares"]:
        used[spare["instance"]] = dict((pin, net) for pin, net in spare["connections"])
    return used


def check(components, nets, pins, areas, die, expected, prefix, used):
    failures = []
    net_of = {}
    for net, record in nets.items():
        for inst, pin in record["pins"]:
            net_of[(inst, pin)] = net

    # presence and placement
    gates = 0
    flops = 0
    for name, (master, tag) in sorted(expected.items()):
        component = components.get(name)
        if component is None:
            failures.append(f"{name} ({master}) is missing")
            continue
        if component["master"] != master:
            failures.append(f"{name} is {component['master']}, not {master}")
        if component["status"] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {component['status']}")
        elif not (die[0] <= component["x"] <= die[2] and die[1] <= component["y"] <= die[3]):
            failures.append(f"{name} lies outside the die")
        if component["master"] not in pins:
            failures.append(f"{name}: no LEF view of {component['master']}")
            continue
        if not name.endswith("_tie"):
            gates += 1
            flops += component["master"].startswith("SDF")

    # spares that the patch uses: connected as it says, their other inputs still tied
    for name in sorted(used):
        if name not in expected:
            failures.append(f"{name}, used by the patch, is not a planned spare")
            continue
        component = components.get(name)
        if component is None or component["master"] not in pins:
            continue
        tag = expected[name][1]
        for pin, direction in pins[component["master"]].items():
            net = net_of.get((name, pin))
            wanted = used[name].get(pin)
            if wanted is not None:
                if net != wanted:
                    failures.append(f"{name}/{pin}, used by the patch, is on {net or 'no net'}, not on {wanted}")
                elif direction != "INPUT" and not [pair for pair in nets[net]["pins"] if pair != (name, pin)]:
                    failures.append(f"{name}/{pin}, used by the patch, drives nothing")
                elif not nets[net]["routed"]:
                    failures.append(f"net {net} of {name}/{pin}, used by the patch, is not routed")
            elif direction == "INPUT" and (net is None or (f"{tag}_tie", "L") not in nets[net]["pins"]):
                failures.append(f"{name}/{pin}, left out by the patch, is not tied low by {tag}_tie")
            elif direction != "INPUT" and net is not None and [pair for pair in nets[net]["pins"] if pair != (name, pin)]:
                failures.append(f"{name}/{pin}, left out by the patch, drives net {net}")

    # ties and loads of the spares left
    for name, (master, tag) in sorted(expected.items()):
        component = components.get(name)
        if component is None or component["master"] not in pins or name in used:
            continue
        for pin, direction in pins[component["master"]].items():
            net = net_of.get((name, pin))
            if name.endswith("_tie"):
                if net is None:
                    failures.append(f"{name}/{pin} drives no net")
                    continue
                others = [f"{inst}/{other}" for inst, other in nets[net]["pins"]
                          if inst != name and not (inst.startswith(f"{tag}_") and inst in expected and inst not in used)]
                if others:
                    failures.append(f"tie net {net} of {name} also reaches {', '.join(others[:3])}")
                if not nets[net]["routed"]:
                    failures.append(f"tie net {net} of {name} is not routed")
            elif direction == "INPUT":
                if net is None:
                    failures.append(f"{name}/{pin} is unconnected")
                elif (f"{tag}_tie", "L") not in nets[net]["pins"]:
                    failures.append(f"{name}/{pin} is on net {net}, not tied low by {tag}_tie")
            else:
                loads = [] if net is None else [pair for pair in nets[net]["pins"] if pair != (name, pin)]
                if loads:
                    failures.append(f"{name}/{pin} drives net {net}")

    strangers = sorted(name for name in components if name.startswith(prefix) and name not in expected)
    if strangers:
        failures.append(f"{len(strangers)} cells named as spares are not in the plan, such as {strangers[0]}")
    area = sum(areas.get(components[name]["master"], 0.0) for name in expected if name in components)
    return gates, flops, area, failures


def table(level, components, expected, output, source, used):
    logic = [(name, component) for name, component in components.items()
             if name not in expected and component["x"] is not None and "." in name and name.startswith("u_")]
    if not logic:
        raise ValueError("no cells with a unit path to measure against")
    points = numpy.array([(component["x"], component["y"]) for _, component in logic])
    units = [unit_of(name, level) for name, _ in logic]
    rows = []
    for name in sorted(expected, key=lambda name: [(0, int(part), "") if part.isdigit() else (1, 0, part)
                                                   for part in name.split("_")]):
        component = components.get(name)
        if component is None or component["x"] is None:
            continue
        distance = numpy.abs(points[:, 0] - component["x"]) + numpy.abs(points[:, 1] - component["y"])
        nearest = numpy.argpartition(distance, NEIGHBOURS)[:NEIGHBOURS]
        unit = Counter(units[index] for index in nearest).most_common(1)[0][0]
        use = " ".join(f"{pin}={net}" for pin, net in sorted(used[name].items())) if name in used else ""
        rows.append([name, component["master"], f"{component['x']:.3f}", f"{component['y']:.3f}",
                     component["orient"], unit, use])
    with open(output, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_cells.py from {source}; do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "cell", "x_um", "y_um", "orientation", "nearest_unit", "used_by_patch"])
        writer.writerows(rows)
    return rows


def main():
    parser = argparse.ArgumentParser(description="check the spare cells of a routed layout and list them")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--table", type=Path, help="write the spare-cell table here")
    parser.add_argument("--used", type=Path, help="record of the functional patch, with the spares that it uses")
    arguments = parser.parse_args()

    try:
        prefix, tie, cluster, clusters = read_settings(arguments.level, arguments.platform)
        pins, areas = read_lefs(arguments.lef)
        die, components, nets = read_def(arguments.def_file)
        expected = expected_spares(prefix, tie, cluster, clusters)
        used = read_used(arguments.used)
        gates, flops, area, failures = check(components, nets, pins, areas, die, expected, prefix, used)
        if arguments.table and not failures:
            rows = table(arguments.level, components, expected, arguments.table, arguments.def_file, used)
            spread = Counter(row[5] for row in rows if not row[0].endswith("_tie"))
            print(f"{arguments.level}: table {arguments.table}, spare gates by nearest unit: "
                  + ", ".join(f"{unit} {count}" for unit, count in sorted(spread.items())))
    except (OSError, ValueError, AttributeError, KeyError, TypeError) as error:
        print(f"FAIL: {arguments.level} spare cells: {error}")
        sys.exit(1)

    mix = Counter(master for name, (master, tag) in expected.items() if not name.endswith("_tie"))
    print(f"{arguments.level}: {clusters} clusters, {gates} spare gates of {sum(mix.values())} planned, "
          f"{flops} of them flops, {area:.1f} um2 with the tie cells, in {arguments.def_file}")
    print(f"{arguments.level}: mix " + ", ".join(f"{master} {count}" for master, count in sorted(mix.items())))
    if arguments.used is not None:
        print(f"{arguments.level}: {len(used)} spare{'s' if len(used) != 1 else ''} used by the patch in "
              f"{arguments.used}" + (": " + ", ".join(sorted(used)) if used else ""))
        for tag in sorted(set(expected[name][1] for name in used if name in expected)):
            left = Counter(master for name, (master, cluster) in expected.items()
                           if cluster == tag and name not in used and not name.endswith("_tie"))
            print(f"{arguments.level}: left in {tag}: " + ", ".join(f"{master} {count}"
                                                              for master, count in sorted(left.items())))
    for failure in failures[:20]:
        print(f"{arguments.level}: {failure}")
    if failures:
        print(f"FAIL: {arguments.level} spare cells: {len(failures)} fault{'s' if len(failures) > 1 else ''}, "
              f"the first {failures[0]}")
        sys.exit(1)
    if used:
        print(f"PASS: {arguments.level} spare cells present, {len(used)} connected as the patch says, "
              f"the others tied low and unconnected")
    else:
        print(f"PASS: {arguments.level} spare cells present, tied low and unconnected")


if __name__ == "__main__":
    main()
