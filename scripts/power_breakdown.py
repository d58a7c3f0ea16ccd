#!/usr/bin/env python3
"""Break the sign-off power of the lane and the top down by unit, group, Vt flavor and enable, from the run
folders of a sign-off run, and compare two such runs by group."""
import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LANE = "jrx_lane"
TOP = "gazelle_jrx"
SRAM = "fakeregfile_128x64"
CONTAINERS = ("u_rs_decoder",)
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_KINDS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
GROUPS = ("clock tree buffers and inverters", "clock gates", "clock wire", "register clock pins", "registers",
          "combinational logic", "port buffers", "SRAM macros")
TARGET_CUT = 0.20

# the symbol buffer writes every cycle and keeps each group's valid in this bit of the word
SRAM_VALID_BIT = {LANE: 40}

# data registers whose consumer ignores them while the named valid is low
QUALIFIED = {
    LANE: [
        ("u_rs_decoder.group_data", "u_rs_decoder.group_valid"),
        ("u_rs_decoder.u_syndrome.contribution", "u_rs_decoder.u_syndrome.group_valid"),
        ("u_rs_decoder.u_syndrome.start_tag", "u_rs_decoder.u_syndrome.group_start"),
        ("u_rs_decoder.u_symbol_buffer.read_data", "u_rs_decoder.u_symbol_buffer.read_valid"),
        ("u_rs_decoder.u_symbol_buffer.read_tag", "u_rs_decoder.u_symbol_buffer.read_valid"),
        ("u_rs_decoder.u_corrector.cor_data", "u_rs_decoder.u_corrector.cor_valid"),
        ("u_rs_decoder.u_chien_forney.even_sum", "u_rs_decoder.u_chien_forney.control_valid[0]"),
        ("u_rs_decoder.u_chien_forney.odd_sum", "u_rs_decoder.u_chien_forney.control_valid[0]"),
        ("u_rs_decoder.u_chien_forney.omega_sum", "u_rs_decoder.u_chien_forney.control_valid[0]"),
        ("u_rs_decoder.u_chien_forney.inverse_power", "u_rs_decoder.u_chien_forney.control_valid[3]"),
        ("u_rs_decoder.u_chien_forney.odd_delayed", "u_rs_decoder.u_chien_forney.control_valid[3]"),
        ("u_rs_decoder.u_chien_forney.omega_delayed", "u_rs_decoder.u_chien_forney.control_valid[3]"),
        ("u_rs_decoder.u_chien_forney.error_data", "u_rs_decoder.u_chien_forney.error_valid"),
        ("u_boundary_shifter.previous", "u_boundary_shifter.coarse_valid"),
    ],
    TOP: [
        ("u_output_pipe.beat_data", "u_output_pipe.beat_valid"),
        ("u_output_pipe.out_data", "u_output_pipe.out_valid"),
        ("u_deskew0.beat_data", "u_deskew0.beat_valid"),
        ("u_deskew1.beat_data", "u_deskew1.beat_valid"),
        ("u_deskew2.beat_data", "u_deskew2.beat_valid"),
        ("u_deskew3.beat_data", "u_deskew3.beat_valid"),
    ],
}


def fail(message):
    sys.exit(f"power breakdown: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{run / 'report.json'} lacks {', '.join(missing)}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"{run / 'report.json'}: the power check did not pass")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    table = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{count}: cannot parse '{line.strip()}'")
            where = f"{path}:{count}"
            table[fields[0]] = (fields[1], *(number(field, where) for field in fields[2:5]))
    return table


def read_groups(run):
    path = need(run / "power" / "clocks.log")
    groups = collections.defaultdict(set)
    finished = False
    for count, line in enumerate(path.open(), 1):
        line = line.rstrip("\n")
        if line.startswith("GROUP "):
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                fail(f"{path}:{count}: cannot parse '{line}'")
            groups[fields[1]].add(fields[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        elif re.match(r"CLOCK \S+ \S+ \d+$", line) or re.match(r"\[(WARNING|INFO) \w+-\d+\]", line) or not line:
            continue
        else:
            fail(f"{path}:{count}: cannot parse '{line}'")
    if not finished or not groups["sequential"]:
        fail(f"{path} is incomplete")
    return groups


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    trailer = False
    for count, line in enumerate(path.open(), 1):
        line = line.rstrip("\n")
        match = ACTIVITY.match(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{count}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
        elif line.startswith("foreach {objects setter}"):
            trailer = True
        elif trailer and line.strip():
            continue
        else:
            fail(f"{path}:{count}: cannot parse '{line[:120]}'")
    if not trailer:
        fail(f"{path} has no annotation loop at its end")
    return activity


def libraries(run, platform, corner):
    folder = platform / "lib" / "NLDM"
    files = []
    for kind in LIBRARY_KINDS:
        for flavor in FLAVORS.values():
            found = sorted(folder.glob(f"asap7sc7p5t_{kind}_{flavor}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {kind} {flavor} {corner} library in {folder}, found {len(found)}")
            files.append(found[0])
    macros = sorted((run / "power").glob("macro*.lib"))
    if not macros:
        fail(f"no macro Liberty in {run / 'power'}")
    return files + macros


def run_openroad(run, platform, work, corner):
    corner_pass = "clock" if corner == "TT" else "leakage"
    inputs = {
        "POWER_LIBS": " ".join(str(path) for path in libraries(run, platform, corner)),
        "POWER_ODB": str(need(run / "layout" / "final.odb")),
        "POWER_SPEF": str(need(run / "parasitics" / "TT.spef")) if corner == "TT" else "",
        "POWER_PORTS": str(need(run / "power" / "ports.sdc")),
        "POWER_ACTIVITY": str(need(run / "activity" / "activity.tcl")),
        "POWER_PASS": corner_pass,
    }
    script = Path(__file__).with_suffix(".tcl")
    key = hashlib.sha1()
    for name, value in sorted(inputs.items()):
        key.update(f"{name}={value}".encode())
        for path in value.split():
            if os.path.isfile(path):
                stat = os.stat(path)
                key.update(f"{stat.st_size}:{stat.st_mtime_ns}".encode())
    key.update(script.read_bytes())
    folder = work / f"{run.name}-{corner}-{key.hexdigest()[:12]}"
    output = folder / "power.tsv"
    log = folder / "openroad.log"
    if not (output.is_file() and log.is_file() and "POWER BREAKDOWN DONE" in log.read_text()):
        folder.mkdir(parents=True, exist_ok=True)
        environment = os.environ | inputs | {"POWER_OUTPUT": str(output)}
        print(f"power breakdown: analysing {run} at {corner} in {folder}", file=sys.stderr)
        with log.open("w") as stream:
            try:
                result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                        env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"the power analysis of {run} at {corner} did not run: {error}")
        if result.returncode != 0 or "POWER BREAKDOWN DONE" not in log.read_text():
            fail(f"the power analysis of {run} at {corner} failed, see {log}")
    return read_analysis(output)


def read_analysis(path):
    analysis = {"power": {}, "clock": {}, "physical": set(), "ports": {}, "pins": collections.defaultdict(dict)}
    widths = {"power": 7, "clock": 7, "physical": 3, "port": 3, "pin": 5}
    for count, line in enumerate(need(path).open(), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            fail(f"{path}:{count}: cannot parse '{line.strip()}'")
        kind = fields[0]
        if kind in ("power", "clock"):
            where = f"{path}:{count}"
            analysis[kind][fields[1]] = (fields[2], *(number(field, where) for field in fields[3:6]))
        elif kind == "physical":
            analysis["physical"].add(fields[1])
        elif kind == "port":
            analysis["ports"][fields[1]] = fields[2]
        else:
            analysis["pins"][fields[1]][fields[2]] = (fields[3], fields[4])
    return analysis


def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return FLAVORS[match.group(1)] if match else None


def cell_leakages(files):
    """Mean of the state-dependent leakage of every cell in W, to price a change of Vt flavor."""
    leakage = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit or unit.group(1) not in ("pW", "nW", "uW", "mW"):
            fail(f"{path}: no leakage_power_unit")
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit.group(1)]
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
            values = re.findall(r'leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*"?([-\d.eE+]+)', chunk)
            if not name or not values:
                fail(f"{path}: no leakage for a cell near '{chunk[:40]}'")
            leakage[name.group(1)] = sum(float(value) for value in values) / len(values) * scale
    return leakage


def base_unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in CONTAINERS and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_name(instance):
    """RTL register of a flop: drop the bit index and the synthesis suffix."""
    stem = instance.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", stem)


class Level:
    def __init__(self, name, run, platform):
        self.name = name
        self.run = run
        self.report = read_report(run)
        self.signoff = read_instances(run)
        self.groups = read_groups(run)
        self.activity = read_activity(run)
        self.libraries = [path for path in libraries(run, platform, "TT") if path.parent != run / "power"]
        libraries(run, platform, "SS")
        for path in ("layout/final.odb", "parasitics/TT.spef", "power/ports.sdc"):
            need(run / path)

    def analyse(self, platform, work):
        self.typical = run_openroad(self.run, platform, work, "TT")
        self.slow = run_openroad(self.run, platform, work, "SS")
        self.check_reproduction()
        self.pins = self.typical["pins"]
        self.connect()
        self.classify()
        self.clock_hz = self.activity["core_clk"][0] / 2
        self.enable_rows = enable_groups(self, find_enables(self))
        self.unused_rows = unused_toggles(self, self.clock_hz)

    def check_reproduction(self):
        # the analysis must give sign-off's own figures before any of it is split further
        ours = self.typical["power"]
        physical = self.typical["physical"]
        if set(ours) | physical != set(self.signoff):
            fail(f"{self.run}: the analysis and sign-off's instance table list different instances")
        for instance in physical:
            if sum(self.signoff[instance][1:]) != 0:
                fail(f"{self.run}: {instance} has no Liberty cell but draws power in sign-off's table")
        total_ours = sum(sum(values[1:]) for values in ours.values())
        total_signoff = sum(sum(values[1:]) for values in self.signoff.values())
        if abs(total_ours - total_signoff) > 1e-4 * total_signoff:
            fail(f"{self.run}: the analysis gives {total_ours * 1e3:.4f} mW, sign-off's table {total_signoff * 1e3:.4f} mW")

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if net == "-":
                    continue
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.port_nets = set(self.typical["ports"])

    def classify(self):
        clock = self.groups["clock"]
        sequential = self.groups["sequential"]
        self.cells = {}
        for instance, (cell, internal, switching, leakage) in self.signoff.items():
            if instance in self.typical["physical"]:
                continue
            if cell == SRAM or cell == LANE:
                kind = "macro"
            elif instance in clock:
                kind = "clock gate" if cell.startswith("ICG") else "clock buffer"
            elif instance in sequential:
                kind = "register"
            elif any(net in self.port_nets for _, net in self.pins[instance].values()):
                kind = "port buffer"
            else:
                kind = "combinational"
            self.cells[instance] = kind
        self.units = self.attribute_units()

    def attribute_units(self):
        units = {}
        for instance, kind in self.cells.items():
            unit = base_unit(instance)
            if unit is None:
                if kind in ("clock buffer", "clock gate"):
                    unit = "clock tree"
                elif kind == "port buffer":
                    unit = "port buffers"
                elif re.fullmatch(r"_\d+_", instance) or kind == "register":
                    unit = "own logic"
            units[instance] = unit

        # Cells that the layout flow added (repair, hold and remapped gates) take the unit of the net they drive,
        # else of their loads, else of their driver.
        for _ in range(50):
            changed = False
            for instance, unit in units.items():
                if unit is not None:
                    continue
                votes = collections.Counter()
                for pin, (direction, net) in self.pins[instance].items():
                    if direction != "output" or net == "-":
                        continue
                    if base_unit(net):
                        votes[base_unit(net)] += 10
                    for load, _ in self.loads.get(net, []):
                        if units.get(load) not in (None, "clock tree", "port buffers"):
                            votes[units[load]] += 1
                if not votes:
                    for pin, (direction, net) in self.pins[instance].items():
                        driver = self.drivers.get(net)
                        if direction == "input" and driver and units.get(driver[0]) not in (None, "clock tree"):
                            votes[units[driver[0]]] += 1
                if votes:
                    units[instance] = votes.most_common(1)[0][0]
                    changed = True
            if not changed:
                break
        return {instance: unit or "unattributed" for instance, unit in units.items()}

    # power of one instance in W: internal, switching, leakage
    def power(self, instance):
        return self.signoff[instance][1:]

    def clock_pin_internal(self, instance):
        if instance not in self.typical["clock"]:
            fail(f"{self.run}: no clock-pin figure for register {instance}")
        return self.typical["clock"][instance][1]

    def macros(self):
        """SRAM and lane instances, and the SRAMs' power in sign-off's instance table."""
        srams = [instance for instance, kind in self.cells.items() if kind == "macro" and self.signoff[instance][0] == SRAM]
        liberty = sum(sum(self.power(instance)) for instance in srams)
        lanes = [instance for instance, kind in self.cells.items() if self.signoff[instance][0] == LANE]
        return srams, lanes, liberty

    def group_table(self, lane=None):
        """Rows of group: internal, switching, leakage in W, for this level's own cells."""
        table = {group: [0.0, 0.0, 0.0] for group in GROUPS}

        def add(group, values):
            for index, value in enumerate(values):
                table[group][index] += value

        for instance, kind in self.cells.items():
            internal, switching, leakage = self.power(instance)
            if kind == "macro":
                if self.signoff[instance][0] == SRAM:
                    add("SRAM macros", (internal, switching, leakage))
                continue
            if kind == "clock buffer":
                add("clock tree buffers and inverters", (internal, 0, leakage))
                add("clock wire", (0, switching, 0))
            elif kind == "clock gate":
                add("clock gates", (internal, 0, leakage))
                add("clock wire", (0, switching, 0))
            elif kind == "register":
                pin = self.clock_pin_internal(instance)
                add("register clock pins", (pin, 0, 0))
                add("registers", (internal - pin, switching, leakage))
            elif kind == "port buffer":
                add("port buffers", (internal, switching, leakage))
            else:
                add("combinational logic", (internal, switching, leakage))

        srams, lanes, liberty = self.macros()
        adder = self.report["macro_power_mw"] * 1e-3 - liberty
        if lanes:
            if lane is None:
                fail("the top needs its lane's run")
            adder -= len(lanes) * lane.report["power_mw"] * 1e-3
        if adder < -1e-6:
            fail(f"{self.run}: the macros draw more in the instance table than in the report")
        # sign-off's configured addition is a total figure, so it is kept apart from the three kinds
        table["SRAM macros"].append(adder)
        for group in GROUPS[:-1]:
            table[group].append(0.0)
        total = sum(sum(values) for values in table.values()) + len(lanes) * (lane.report["power_mw"] * 1e-3 if lanes else 0)
        checks = [
            ("power_mw", total),
            ("clock_power_mw", sum(sum(table[group]) for group in GROUPS[:3])),
            ("sequential_power_mw", sum(sum(table[group]) for group in GROUPS[3:5])),
            ("combinational_power_mw", sum(sum(table[group]) for group in GROUPS[5:7])),
        ]
        for figure, value in checks:
            if abs(value * 1e3 - self.report[figure]) > 1e-3 * max(self.report[figure], 1e-3):
                fail(f"{self.run}: the groups give {value * 1e3:.3f} mW against the report's {figure} of "
                     f"{self.report[figure]:.3f}")
        return table


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def group_summary(levels):
    """Group totals in W for each level, the top with its lanes, plus the set-aside figures."""
    lane, top = levels[LANE], levels[TOP]
    lane_groups = {group: sum(values) for group, values in lane.group_table().items()}
    top_groups = {group: sum(values) for group, values in top.group_table(lane).items()}
    lanes = len(top.macros()[1])
    combined = {group: top_groups[group] + lanes * lane_groups[group] for group in GROUPS}
    return lane_groups, top_groups, combined, lanes


def set_aside(levels):
    lane_groups, top_groups, combined, lanes = group_summary(levels)
    lane_total = levels[LANE].report["power_mw"] * 1e-3
    top_total = levels[TOP].report["power_mw"] * 1e-3
    return {
        LANE: (lane_total, lane_groups["SRAM macros"], lane_total - lane_groups["SRAM macros"]),
        TOP: (top_total, combined["SRAM macros"], top_total - combined["SRAM macros"]),
    }


def unit_rows(level):
    rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0])
    for instance, kind in level.cells.items():
        unit = level.units[instance]
        total = sum(level.power(instance))
        if kind == "macro":
            if level.signoff[instance][0] == SRAM:
                rows[unit][4] += total
            continue
        if kind == "register":
            rows[unit][0] += 1
            rows[unit][1] += total
        else:
            rows[unit][2] += 1
            rows[unit][3] += total
    return rows


def report_units(level, lane=None):
    rows = unit_rows(level)
    order = sorted(rows, key=lambda unit: -(rows[unit][1] + rows[unit][3] + rows[unit][4]))
    body = []
    for unit in order:
        flops, flop_power, others, other_power, sram = rows[unit]
        body.append([f"``{unit}``" if unit.startswith("u_") else unit, f"{flops:,}", milliwatts(flop_power),
                     f"{others:,}", milliwatts(other_power), milliwatts(sram) if sram else "",
                     milliwatts(flop_power + other_power + sram)])
    if lane is not None:
        # the lane's SRAMs count with what its sign-off configuration adds to them
        lanes = len(level.macros()[1])
        own = [sum(values) for values in zip(*unit_rows(lane).values())]
        lane_sram = sum(lane.group_table()["SRAM macros"])
        body.append([f"lanes ({lanes} x ``{LANE}``)", f"{lanes * own[0]:,}", milliwatts(lanes * own[1]),
                     f"{lanes * own[2]:,}", milliwatts(lanes * own[3]), milliwatts(lanes * lane_sram),
                     milliwatts(lanes * lane.report["power_mw"] * 1e-3)])
    header = ["Unit", "Flops", "Flops (mW)", "Other cells", "Other cells (mW)", "SRAMs (mW)", "Total (mW)"]
    return rst_table(f"Power by unit, {level.name}", header, body)


def report_groups(levels):
    lane, top = levels[LANE], levels[TOP]
    lanes = len(top.macros()[1])
    lane_groups = {group: sum(values) for group, values in lane.group_table().items()}
    text = []
    for level, table in ((lane, lane.group_table()), (top, top.group_table(lane))):
        body = []
        totals = [0.0] * 4
        for group in GROUPS:
            values = table[group]
            row = [group] + [milliwatts(value) for value in values[:3]]
            row += [milliwatts(values[3]) if abs(values[3]) > 1e-6 else "", milliwatts(sum(values))]
            whole = sum(values)
            if level is top:
                whole += lanes * lane_groups[group]
                row += [milliwatts(lanes * lane_groups[group]), milliwatts(whole)]
            body.append(row + [f"{whole / (level.report['power_mw'] * 1e-3):.1%}"])
            totals = [total + value for total, value in zip(totals, values)]
        row = ["total"] + [milliwatts(value) for value in totals[:3]]
        row += [milliwatts(totals[3]) if abs(totals[3]) > 1e-6 else "", milliwatts(sum(totals))]
        header = ["Group", "Internal", "Switching", "Leakage", "Added", "Total"]
        if level is top:
            row += [milliwatts(lanes * lane.report["power_mw"] * 1e-3), milliwatts(top.report["power_mw"] * 1e-3)]
            header[5] = "Top's own"
            header += [f"{lanes} lanes", "Top with its lanes"]
        body.append(row + ["100.0%"])
        header.append("Share of power_mw")
        text.append(rst_table(f"Power by group, {level.name} (mW)", header, body))
    return "\n".join(text)


def microwatts(value):
    return f"{value * 1e6:.1f}"


def report_leakage(levels):
    lane, top = levels[LANE], levels[TOP]
    lanes = len(top.macros()[1])
    grand = {"TT": 0.0, "SS": 0.0}
    rows = []
    for level, copies in ((lane, lanes), (top, 1)):
        by_flavor = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for instance, kind in level.cells.items():
            cell = level.signoff[instance][0]
            if cell == LANE:
                continue
            flavor = flavor_of(cell) or "SRAM (typical only)"
            typical = level.power(instance)[2]
            if cell == SRAM:
                slow = typical
            else:
                if instance not in level.slow["power"]:
                    fail(f"{level.run}: no slow-corner leakage for {instance}")
                slow = level.slow["power"][instance][3]
            by_flavor[flavor][0] += 1
            by_flavor[flavor][1] += typical
            by_flavor[flavor][2] += slow
        for flavor in ("RVT", "LVT", "SLVT", "SRAM (typical only)"):
            count, typical, slow = by_flavor.get(flavor, (0, 0.0, 0.0))
            rows.append([f"``{level.name}``", flavor, f"{count:,}", microwatts(typical), microwatts(slow),
                         f"{slow / typical:.1f}" if typical else ""])
            grand["TT"] += copies * typical
            grand["SS"] += copies * slow
    rows.append([f"top with {lanes} lanes", "all", "", microwatts(grand["TT"]), microwatts(grand["SS"]),
                 f"{grand['SS'] / grand['TT']:.1f}"])
    header = ["Level", "Cells", "Count", "TT leakage (uW)", "SS leakage (uW)", "SS / TT"]
    return rst_table("Leakage by Vt flavor", header, rows)


def feedback_nets(level, instance):
    """Nets that carry the flop's own state through buffers and inverters."""
    nets = set()
    frontier = []
    for pin, (direction, net) in level.pins[instance].items():
        if direction == "output" and net != "-":
            nets.add(net)
            frontier.append((net, 0))
    while frontier:
        net, depth = frontier.pop()
        if depth >= 3:
            continue
        for load, _ in level.loads.get(net, []):
            if re.match(r"(BUF|HB|INV)", level.signoff[load][0]):
                for onward in [net for pin, (direction, net) in level.pins[load].items() if direction == "output"]:
                    if onward not in nets:
                        nets.add(onward)
                        frontier.append((onward, depth + 1))
    return nets


def trace_back(level, net):
    """Follow a net back through buffers and inverters to its root, with the polarity against the root."""
    polarity = True
    for _ in range(12):
        driver = level.drivers.get(net)
        if not driver:
            break
        cell = level.signoff[driver[0]][0]
        inputs = [onward for pin, (direction, onward) in level.pins[driver[0]].items() if direction == "input"]
        if not re.match(r"(BUF|HB|INV)", cell) or len(inputs) != 1:
            break
        net = inputs[0]
        polarity ^= cell.startswith("INV")
    return net, polarity


def pin_activity(level, instance, pin):
    key = f"{instance}.{pin}"
    if key not in level.activity:
        fail(f"{level.run}: no activity for pin {key}")
    return level.activity[key]


def select_pins(cell, pins, back, feedback):
    """Pins that must hold the flop when its state enters the gate at pin back, and the level that holds."""
    inputs = [pin for pin, (direction, net) in pins.items() if direction == "input" and net not in feedback]
    match = re.match(r"(AO|OA|AOI|OAI)\d+x", cell)
    if match:
        # a term is the pins that share a letter, AND-ed in an AND-OR gate and OR-ed in an OR-AND gate
        return [pin for pin in inputs if pin[0] == back[0]], match.group(1).startswith("AO")
    if re.match(r"N?AND\d", cell):
        return inputs, True
    if re.match(r"N?OR\d", cell):
        return inputs, False
    return [], True


def find_enables(level):
    """Flops whose D takes their own state back through a gate that passes it while a select holds, with that
    select's duty as the enable's."""
    enables = {}
    for instance, kind in level.cells.items():
        if kind != "register" or "D" not in level.pins[instance]:
            continue
        feedback = feedback_nets(level, instance)
        frontier = [(level.pins[instance]["D"][1], 0)]
        seen = set()
        found = None
        while frontier and not found:
            net, depth = frontier.pop(0)
            driver = level.drivers.get(net)
            if not driver or driver[0] in seen or level.cells.get(driver[0]) not in ("combinational", "port buffer"):
                continue
            gate = driver[0]
            seen.add(gate)
            cell = level.signoff[gate][0]
            pins = level.pins[gate]
            for pin, (direction, onward) in sorted(pins.items()):
                if direction == "input" and onward in feedback:
                    selects, hold_high = select_pins(cell, pins, pin, feedback)
                    if selects:
                        found = (gate, selects, hold_high)
                    break
            buffer = re.match(r"(BUF|HB|INV)", cell)
            if not found and depth + (0 if buffer else 1) <= 3:
                frontier.extend((onward, depth + (0 if buffer else 1))
                                for pin, (direction, onward) in sorted(pins.items()) if direction == "input")
        if not found:
            continue
        gate, selects, hold_high = found
        roots = set()
        hold = 1.0
        for net in sorted({level.pins[gate][pin][1] for pin in selects}):
            pin = next(pin for pin in sorted(selects) if level.pins[gate][pin][1] == net)
            rate, duty = pin_activity(level, gate, pin)
            hold *= duty if hold_high else 1.0 - duty
            root, polarity = trace_back(level, net)
            roots.add(f"{'' if polarity == hold_high else '~'}{root}")
        enables[instance] = (tuple(sorted(roots)), 1.0 - hold, len(roots))
    return enables


def clock_wire_shares(level):
    """Switching power of each clock net shared out over its loads, in W for each register."""
    shares = {}
    for instance, kind in level.cells.items():
        if kind not in ("clock buffer", "clock gate"):
            continue
        switching = level.power(instance)[1]
        for pin, (direction, net) in level.pins[instance].items():
            if direction != "output" or net == "-":
                continue
            loads = level.loads.get(net, [])
            for load, _ in loads:
                shares[load] = shares.get(load, 0.0) + switching / len(loads)
    return shares


def clock_gate_cost(level):
    gates = [instance for instance, kind in level.cells.items() if kind == "clock gate"]
    if not gates:
        fail(f"{level.run}: no clock gate to price gating with")
    return sum(level.power(instance)[0] + level.power(instance)[2] for instance in gates) / len(gates), len(gates)


def enable_groups(level, enables):
    groups = collections.defaultdict(list)
    for instance, (roots, _, _) in enables.items():
        groups[roots].append(instance)
    shares = clock_wire_shares(level)
    rows = []
    for roots, members in groups.items():
        duty = sum(enables[member][1] for member in members) / len(members)
        pins = sum(level.clock_pin_internal(member) for member in members)
        wire = sum(shares.get(member, 0.0) for member in members)
        registers = collections.Counter(register_name(member) for member in members)
        rows.append({"roots": roots, "members": members, "duty": duty, "pins": pins, "wire": wire,
                     "registers": registers})
    rows.sort(key=lambda row: (-len(row["members"]), row["roots"]))
    return rows


def short(names, limit=3):
    items = [f"``{name}`` ({count})" for name, count in names.most_common(limit)]
    rest = sum(names.values()) - sum(count for _, count in names.most_common(limit))
    if rest:
        items.append(f"{len(names) - limit} more ({rest})")
    return ", ".join(items)


def report_enables(level, rows, narrowest):
    registers = [instance for instance, kind in level.cells.items() if kind == "register"]
    gated = sum(len(row["members"]) for row in rows)

    # groups of the same registers and width (the entries of a queue, say) share a row
    alike = collections.defaultdict(list)
    for row in rows:
        if len(row["members"]) >= narrowest:
            alike[(tuple(sorted(row["registers"])), len(row["members"]))].append(row)
    body = []
    for (names, width), members in sorted(alike.items(), key=lambda item: (-item[0][1], item[0])):
        first = members[0]
        select = " & ".join(f"``{root}``" for root in first["roots"])
        duties = [row["duty"] for row in members]
        if len(members) > 1:
            select += f" and {len(members) - 1} like it"
            duty = f"{min(duties):.3f} to {max(duties):.3f}" if max(duties) - min(duties) >= 0.0005 else f"{duties[0]:.3f}"
        else:
            duty = f"{duties[0]:.3f}"
        registers_named = collections.Counter()
        for row in members:
            registers_named.update(row["registers"])
        body.append([select, f"{width:,}" + (f" x {len(members)}" if len(members) > 1 else ""), duty,
                     short(registers_named), milliwatts(sum(row["pins"] for row in members)),
                     milliwatts(sum(row["wire"] for row in members))])
    small = [row for row in rows if len(row["members"]) < narrowest]
    if small:
        body.append([f"{len(small)} groups of fewer than {narrowest} flops", f"{sum(len(row['members']) for row in small):,}",
                     "", "", milliwatts(sum(row["pins"] for row in small)), milliwatts(sum(row["wire"] for row in small))])
    header = ["Enable net (~ where inverted)", "Width", "Duty", "Registers (flops)", "Clock pins (mW)", "Clock wire share (mW)"]
    text = rst_table(f"Enable groups, {level.name}, largest first", header, body)

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    enabled = {member for row in rows for member in row["members"]}
    for instance in registers:
        unit = level.units[instance]
        by_unit[unit][0 if instance in enabled else 1] += 1
        by_unit[unit][2] += level.clock_pin_internal(instance)
    body = [[f"``{unit}``" if unit.startswith("u_") else unit, f"{values[0]:,}", f"{values[1]:,}", milliwatts(values[2])]
            for unit, values in sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1]))]
    body.append(["total", f"{gated:,}", f"{len(registers) - gated:,}",
                 milliwatts(sum(values[2] for values in by_unit.values()))])
    text += "\n" + rst_table(f"Flops with and without an enable, {level.name}", ["Unit", "With enable", "Without",
                                                                              "Clock pins (mW)"], body)

    gate_power, gates = clock_gate_cost(level)
    shares = clock_wire_shares(level)
    per_flop = sum(level.clock_pin_internal(instance) + shares.get(instance, 0.0) for instance in registers) / len(registers)
    body = []
    for duty in (0.0, 0.5, 0.7, 0.8, 0.9, 0.95):
        width = -(-gate_power // ((1.0 - duty) * per_flop))
        body.append([f"{duty:.2f}", f"{int(width)}"])
    title = (f"Narrowest bank that pays for its gate, {level.name} (gate {microwatts(gate_power)} uW, the mean of "
             f"its {gates} clock gates, against {microwatts(per_flop)} uW of clock pin and leaf wire a flop)")
    text += "\n" + rst_table(title, ["Enable duty", "Flops"], body)
    return text


def gating_savings(level, rows):
    gate_power, gates = clock_gate_cost(level)
    saving = 0.0
    banks = 0
    flops = 0
    for row in rows:
        # one gate for every 64 flops, so that the tree can still balance what it drives
        count = -(-len(row["members"]) // 64)
        gain = (1.0 - row["duty"]) * (row["pins"] + row["wire"]) - count * gate_power
        if gain > 0:
            saving += gain
            banks += 1
            flops += len(row["members"])
    return saving, banks, flops, gate_power, gates


def cone_power(level, nets):
    """Power of the combinational cells whose toggling inputs all come from the given nets or from each other."""
    cone = set()
    reached = set(nets)
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        for load, _ in level.loads.get(net, []):
            if load in cone or level.cells.get(load) != "combinational":
                continue
            inputs = [(pin, onward) for pin, (direction, onward) in level.pins[load].items() if direction == "input"]
            if all(onward in reached or pin_activity(level, load, pin)[0] == 0 for pin, onward in inputs):
                cone.add(load)
                for pin, (direction, onward) in level.pins[load].items():
                    if direction == "output" and onward not in reached:
                        reached.add(onward)
                        frontier.append(onward)
    return sum(sum(level.power(instance)) for instance in cone), len(cone)


def flop_state(level, instance):
    """Toggle rate and the probability that Q is high, from the flop's output pin."""
    pins = level.pins[instance]
    if "QN" in pins:
        rate, duty = pin_activity(level, instance, "QN")
        return rate, 1.0 - duty
    if "Q" in pins:
        return pin_activity(level, instance, "Q")
    fail(f"{level.run}: {instance} has no Q or QN")


def find_register(level, name):
    found = [instance for instance, kind in level.cells.items()
             if kind == "register" and instance.split("$")[0] == name]
    if len(found) != 1:
        fail(f"{level.run}: expected one flop for {name}, found {len(found)}")
    return found[0]


def unused_toggles(level, clock_hz):
    shares = clock_wire_shares(level)
    enabled = {member for row in level.enable_rows for member in row["members"]}
    rows = []
    for bank, valid in QUALIFIED[level.name]:
        members = [instance for instance, kind in level.cells.items()
                   if kind == "register" and register_name(instance) == bank]
        if not members:
            fail(f"{level.run}: no flops of {bank}")
        valid_duty = flop_state(level, find_register(level, valid))[1]
        rate = sum(flop_state(level, member)[0] for member in members) / len(members)
        per_cycle = rate / clock_hz
        own = sum(sum(level.power(member)) - level.clock_pin_internal(member) for member in members)
        outputs = {net for member in members for pin, (direction, net) in level.pins[member].items()
                   if direction == "output" and net != "-"}
        cone, cone_cells = cone_power(level, outputs)
        # Random data changes half its bits at each load, so a bank loaded only while its valid is high toggles
        # at most half the valid's duty in a cycle. The rest is toggling while the value is not used.
        excess = max(0.0, 1.0 - 0.5 * valid_duty / per_cycle) if per_cycle else 0.0
        free = [member for member in members if member not in enabled]
        clock = sum(level.clock_pin_internal(member) + shares.get(member, 0.0) for member in free)
        rows.append({"bank": bank, "valid": valid, "width": len(members), "free": len(free), "duty": valid_duty,
                     "per_cycle": per_cycle, "power": own + cone, "cone_cells": cone_cells, "excess": excess,
                     "gating": (1.0 - valid_duty) * clock})
    return rows


def report_unused(level, rows):
    body = [[f"``{row['bank']}``", str(row["width"]), str(row["free"]),
             f"``{row['valid'].split('.')[-1]}`` {row['duty']:.3f}", f"{row['per_cycle']:.3f}",
             f"{row['cone_cells']:,}", milliwatts(row["power"]), f"{row['excess']:.0%}",
             milliwatts(row["excess"] * row["power"]), milliwatts(row["gating"])] for row in rows]
    header = ["Register", "Width", "Without enable", "Valid and its duty", "Q toggles a cycle", "Cone cells",
              "Bank and cone (mW)", "Toggles while unused", "Unused (mW)", "Gating by valid (mW)"]
    return rst_table(f"Registers beside a valid, {level.name}", header, body)


def report_srams(levels):
    body = []
    for level in levels.values():
        for instance, reads, writes, power, idle in sram_accesses(level, level.clock_hz):
            internal = level.power(instance)[0]
            body.append([f"``{instance}``", f"{reads:.3f}", f"{writes:.3f}", milliwatts(power),
                         f"{idle:.1%}" if idle is not None else "",
                         milliwatts(idle * internal) if idle is not None else ""])
    header = ["SRAM", "Reads a cycle", "Writes a cycle", "Liberty power (mW)", "Accesses without a valid group",
              "Their internal power (mW)"]
    return rst_table("SRAM accesses at the workload", header, body)


def sram_accesses(level, clock_hz):
    """Reads and writes a cycle of every SRAM, from the toggle rate of its clock pins, and the share of its
    accesses whose stored valid bit is low."""
    rows = []
    for instance, kind in level.cells.items():
        if kind != "macro" or level.signoff[instance][0] != SRAM:
            continue
        reads = pin_activity(level, instance, "rclk")[0] / 2 / clock_hz
        writes = pin_activity(level, instance, "wclk")[0] / 2 / clock_hz
        idle = None
        if level.name in SRAM_VALID_BIT:
            bit = SRAM_VALID_BIT[level.name]
            written = 1.0 - pin_activity(level, instance, f"wdata_in[{bit}]")[1]
            read = 1.0 - pin_activity(level, instance, f"rdata_out[{bit}]")[1]
            idle = (writes * written + reads * read) / (writes + reads)
        rows.append((instance, reads, writes, sum(level.power(instance)), idle))
    return rows


def vt_swap(level, leakages):
    saving = 0.0
    count = 0
    for instance, kind in level.cells.items():
        cell = level.signoff[instance][0]
        flavor = flavor_of(cell)
        if flavor in (None, "RVT") or kind == "macro":
            continue
        regular = re.sub(r"_(L|SL)$", "_R", cell)
        if cell not in leakages or regular not in leakages:
            fail(f"no Liberty leakage for {cell} or {regular}")
        if leakages[cell] > 0:
            saving += level.power(instance)[2] * (1.0 - leakages[regular] / leakages[cell])
            count += 1
    return saving, count


def flow_cells(level):
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for instance, kind in level.cells.items():
        match = re.fullmatch(r"(rebuffer|load_slew|hold|remap|split|wire|max_length|input|output)\d+", instance)
        if match and kind not in ("clock buffer", "clock gate"):
            kinds[match.group(1)][0] += 1
            kinds[match.group(1)][1] += sum(level.power(instance))
    return kinds


def leaf_buffers(level):
    """Tree buffers that drive registers: their count, cells, sinks and internal and leakage power."""
    count, sinks, power = 0, 0, 0.0
    cells = collections.Counter()
    for instance, kind in level.cells.items():
        if kind != "clock buffer":
            continue
        loads = [load for pin, (direction, net) in level.pins[instance].items() if direction == "output"
                 for load, _ in level.loads.get(net, [])]
        registers = [load for load in loads if level.cells.get(load) == "register"]
        if registers:
            count += 1
            sinks += len(registers)
            cells[level.signoff[instance][0]] += 1
            power += level.power(instance)[0] + level.power(instance)[2]
    return count, sinks, cells, power


def report_targets(levels):
    body = []
    for name, (total, sram, aside) in set_aside(levels).items():
        target = aside * (1.0 - TARGET_CUT)
        body.append([f"``{name}``", milliwatts(total), milliwatts(sram), milliwatts(aside), milliwatts(target),
                     milliwatts(target + sram)])
    header = ["Level", "power_mw", "SRAM macros", "Set aside", f"Target ({TARGET_CUT:.0%} below)", "power_mw ceiling"]
    return rst_table("Power at the workload and the target (mW)", header, body)


def report_comparison(before, after):
    body = []
    lane_before, top_before, all_before, _ = group_summary(before)
    lane_after, top_after, all_after, lanes = group_summary(after)
    for group in GROUPS:
        body.append([group, milliwatts(lane_before[group]), milliwatts(lane_after[group]),
                     milliwatts(lane_after[group] - lane_before[group]), milliwatts(all_before[group]),
                     milliwatts(all_after[group]), milliwatts(all_after[group] - all_before[group])])
    aside_before = set_aside(before)
    aside_after = set_aside(after)
    for label, index in (("power_mw", 0), ("set aside", 2)):
        row = [label]
        for name in (LANE, TOP):
            row += [milliwatts(aside_before[name][index]), milliwatts(aside_after[name][index]),
                    milliwatts(aside_after[name][index] - aside_before[name][index])]
        body.append(row)
    header = ["Group", "Lane before", "Lane after", "Change", f"Top with {lanes} lanes before", "After", "Change"]
    text = rst_table("Power by group, two runs (mW)", header, body)
    body = []
    for name in (LANE, TOP):
        target = aside_before[name][2] * (1.0 - TARGET_CUT)
        after_value = aside_after[name][2]
        body.append([f"``{name}``", milliwatts(aside_before[name][2]), milliwatts(after_value), milliwatts(target),
                     f"{1.0 - after_value / aside_before[name][2]:.1%}", "met" if after_value <= target else "missed"])
    header = ["Level", "Set aside before", "Set aside after", "Target", "Cut", "Result"]
    return text + "\n" + rst_table("Set-aside power against the target (mW)", header, body)


def report_fixes(levels):
    lane, top = levels[LANE], levels[TOP]
    lanes = len(top.macros()[1])
    leakages = cell_leakages(lane.libraries)
    rows = []

    def add(fix, basis, lane_value, top_value, bound=False):
        rows.append([fix, basis, milliwatts(lane_value), milliwatts(top_value),
                     milliwatts(lanes * lane_value + top_value), "at most" if bound else "expected"])

    gating = {name: gating_savings(level, level.enable_rows) for name, level in levels.items()}
    add("clock gating of register banks with a common enable",
        "(1 - duty) x (clock-pin and leaf-wire power) of each group, less one measured clock gate per 64 flops "
        f"({gating[LANE][1]} banks of {gating[LANE][2]:,} flops in the lane and {gating[TOP][1]} of "
        f"{gating[TOP][2]:,} in the top pay for their gates)", gating[LANE][0], gating[TOP][0])
    valid_gating = {name: sum(row["gating"] for row in level.unused_rows) for name, level in levels.items()}
    add("clock gating of pipeline registers by their valid", "(1 - valid duty) x (clock-pin and leaf-wire power) "
        "of the registers without an enable in the table of registers beside a valid", valid_gating[LANE],
        valid_gating[TOP])
    unused = {name: sum(row["excess"] * row["power"] for row in level.unused_rows) for name, level in levels.items()}
    add("activity at the source", "registers loaded while their valid is low, with their cones",
        unused[LANE], unused[TOP])
    swap = {name: vt_swap(level, leakages)[0] for name, level in levels.items()}
    add("LVT and SLVT cells to RVT", "TT leakage of every LVT and SLVT cell less that of its RVT twin",
        swap[LANE], swap[TOP], bound=True)
    repair = {name: sum(values[1] for kind, values in flow_cells(level).items() if kind in ("rebuffer", "load_slew"))
              for name, level in levels.items()}
    add("cell sizing", "power of the buffers that repair added for slew, load and timing", repair[LANE], repair[TOP],
        bound=True)
    leaves = {name: leaf_buffers(level) for name, level in levels.items()}
    count, sinks, cells, _ = leaves[LANE]
    add("smaller leaf buffers in the clock tree", f"internal and leakage power of the leaf buffers (the lane has "
        f"{count} for {sinks:,} flops, {cells.most_common(1)[0][1]} of them {cells.most_common(1)[0][0]})",
        leaves[LANE][3], leaves[TOP][3], bound=True)
    rows.sort(key=lambda row: -float(row[4]))
    header = ["Fix", "Basis", "Lane (mW)", "Top's own (mW)", f"Top with {lanes} lanes (mW)", "Kind"]
    return rst_table("Savings by fix, in order of payoff", header, rows)


def report_breakdown(levels, narrowest, targets=True):
    lane, top = levels[LANE], levels[TOP]
    # the target counts from the first run, so a comparison gives it once, against the earlier run
    parts = [report_targets(levels)] if targets else []
    parts += [report_groups(levels), report_units(lane), report_units(top, lane), report_leakage(levels)]
    for level in (lane, top):
        parts.append(report_enables(level, level.enable_rows, narrowest))
    for level in (lane, top):
        parts.append(report_unused(level, level.unused_rows))
    parts.append(report_srams(levels))
    parts.append(report_fixes(levels))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off folder holding one run folder per level")
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get(
        "PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")))
    parser.add_argument("--work", type=Path, default=Path("build/power"))
    parser.add_argument("--output", type=Path)
    parser.add_argument("--narrowest", type=int, default=8, help="narrowest enable group listed on its own")
    args = parser.parse_args()
    if len(args.runs) > 2:
        fail("give one sign-off folder, or two to compare")

    work = args.work.resolve()
    sets = []
    for folder in args.runs:
        for level in (LANE, TOP):
            if not (folder / level).is_dir():
                fail(f"no run folder {folder / level}")
        sets.append({level: Level(level, folder / level, args.platform) for level in (LANE, TOP)})
    for levels in sets:
        for level in levels.values():
            level.analyse(args.platform, work)

    text = [f".. generated by scripts/power_breakdown.py from {' and '.join(str(folder) for folder in args.runs)}, do not edit\n"]
    if len(sets) == 2:
        text.append(report_comparison(sets[0], sets[1]))
    text.append(report_breakdown(sets[-1], args.narrowest, targets=len(sets) == 1))
    result = "\n".join(text)
    if args.output:
        args.output.write_text(result)
    else:
        print(result)


if __name__ == "__main__":
    main()
