#!/usr/bin/env python3
import argparse
import datetime
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_clocks import OFFSET_MAX_PS, OFFSET_TOLERANCE_PS, read_table  # noqa: E402

LEVELS = ("jrx_lane", "gazelle_jrx")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
WORST_COUNT = 5
SKEW_NOTE_PS = 10.0
SRAM_CELL = "fakeregfile_128x64"
HOLD_BUFFER = re.compile(r"^hold(\d+|_mend_\d+)$")
BEGIN_MARK = ".. begin generated"
END_MARK = ".. end generated"

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\((\S+)\)$")
EVENT_ROW = re.compile(
    rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?"
    r"(clock (\S+) \((?:rise|fall) edge\)|clock source latency|clock uncertainty|inter-clock uncertainty"
    r"|clock reconvergence pessimism|clock network delay \((?:propagated|ideal)\)"
    r"|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time"
    r"|input external delay|output external delay|max_delay|min_delay"
    r"|time borrowed from endpoint|time given to startpoint)$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
RULE = re.compile(r"^-+$")
BORROW_ROW = re.compile(rf"^(\S.*?)\s+({NUMBER})$")
ROUNDING_PS = 0.011


class ReportError(Exception):
    pass


def split_pin(name):
    if "/" not in name:
        return name, None
    instance, pin = name.rsplit("/", 1)
    return instance, pin


# one path of a full_clock_expanded report with input pins shown
class Path:
    def __init__(self, lines, source):
        self.source = source
        header = {}
        key = None
        index = 0
        while index < len(lines) and not lines[index].strip().startswith("Delay"):
            line = lines[index]
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: \S+)*?)(?: \((.*)\))?$", line)
            if match:
                key = match.group(1)
                header[key] = [match.group(2), match.group(3)]
            elif re.match(r"^\s+\((.*)\)$", line) and key in ("Startpoint", "Endpoint"):
                header[key][1] = line.strip()[1:-1]
            elif line.strip():
                self.fail(f"unparsed header line: {line!r}")
            index += 1
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if key not in header:
                self.fail(f"no {key} line")
        self.startpoint, self.start_kind = header["Startpoint"]
        self.endpoint, self.end_kind = header["Endpoint"]
        self.group = header["Path Group"][0]
        self.type = header["Path Type"][0]
        if self.type not in ("max", "min"):
            self.fail(f"path type {self.type}")
        self.start_kind = self.start_kind or ""
        self.end_kind = self.end_kind or ""

        sections = [[]]
        totals = {}
        self.slack = None
        self.borrow = None
        borrowing = False
        for line in lines[index + 1:]:
            if not line.strip() or RULE.match(line.strip()):
                continue
            # a path into a latch ends with the figures of the time that it may borrow
            if self.slack is not None and line.strip() == "Time Borrowing Information":
                borrowing = True
                continue
            if borrowing:
                if not (match := BORROW_ROW.match(line)):
                    self.fail(f"unparsed time borrowing line: {line!r}")
                if match.group(1) == "actual time borrow":
                    self.borrow = float(match.group(2))
                continue
            if (match := TOTAL_ROW.match(line)):
                totals.setdefault(match.group(2), float(match.group(1)))
                if match.group(2) == "data arrival time" and len(sections) == 1:
                    sections.append([])
                continue
            if (match := SLACK_ROW.match(line)):
                self.slack = float(match.group(1))
                continue
            if (match := PIN_ROW.match(line)):
                sections[-1].append(("pin", float(match.group(1)), float(match.group(2)), match.group(3),
                                     match.group(4)))
            elif (match := EVENT_ROW.match(line)):
                sections[-1].append(("event", float(match.group(1)), float(match.group(2)), match.group(3),
                                     match.group(4)))
            else:
                self.fail(f"unparsed line: {line!r}")
        if self.slack is None or len(totals) != 2 or len(sections) != 2:
            self.fail("no arrival, required time or slack")
        self.arrival_time = totals["data arrival time"]
        self.required_time = totals["data required time"]
        self.check_sums(sections)
        self.read_arrival(sections[0])
        self.read_required(sections[1])
        self.check_budget()

    def fail(self, message):
        raise ReportError(f"{self.source}: {message}")

    def check_sums(self, sections):
        for section in sections:
            previous = section[0][2] - section[0][1] if section else 0.0
            for row in section:
                _, delay, time, name, _ = row
                if row[0] == "event" and name.startswith("clock ") and name.endswith("edge)"):
                    previous = time
                    continue
                if abs(previous + delay - time) > ROUNDING_PS:
                    self.fail(f"row {name} does not add up: {previous} + {delay} != {time}")
                previous = time
        expected = self.required_time - self.arrival_time if self.type == "max" else \
            self.arrival_time - self.required_time
        if abs(expected - self.slack) > ROUNDING_PS:
            self.fail(f"slack {self.slack} is not required less arrival ({expected:.2f})")

    def read_arrival(self, rows):
        self.launch_edge = None
        self.launch_clock = None
        self.external = 0.0
        self.given = 0.0
        position = 0
        if rows and rows[0][0] == "event" and rows[0][3].startswith("clock "):
            self.launch_edge = rows[0][2]
            self.launch_clock = rows[0][4]
            position = 1
        port_start = "port" in self.start_kind
        clock_end = None
        for index in range(position, len(rows)):
            kind, _, _, name, _ = rows[index]
            if kind == "event" and name == "input external delay":
                clock_end = index - 1
                break
            if kind == "pin" and not port_start and split_pin(name)[0] == self.startpoint:
                clock_end = index
                break
        if clock_end is None:
            self.fail("launch clock path has no end")
        self.launch_pins = [row[3] for row in rows[position:clock_end + 1] if row[0] == "pin"]
        self.data_start = rows[clock_end][2] if clock_end >= 0 else rows[0][2] - rows[0][1]
        self.launch = None if self.launch_edge is None else self.data_start - self.launch_edge
        self.data_rows = []
        for row in rows[clock_end + 1:]:
            kind, delay, _, name, _ = row
            if kind == "pin":
                self.data_rows.append(row)
            elif name == "input external delay":
                self.external += delay
            elif name == "time given to startpoint":
                self.given += delay
            else:
                self.fail(f"unexpected {name} in the data path")
        if not self.data_rows:
            self.fail("empty data path")
        self.classify_data()

    def classify_data(self):
        self.clock_to_output = 0.0
        self.cell_delay = 0.0
        self.wire_delay = 0.0
        self.cells = []
        rows = self.data_rows
        for index, row in enumerate(rows):
            _, delay, _, name, cell = row
            instance, _ = split_pin(name)
            before = split_pin(rows[index - 1][3])[0] if index else None
            after = split_pin(rows[index + 1][3])[0] if index + 1 < len(rows) else None
            if cell == "in":
                self.cell_delay += delay
            elif cell == "out" or instance == after or index == len(rows) - 1:
                self.wire_delay += delay
            elif index == 0 and "port" not in self.start_kind:
                self.clock_to_output = delay
                self.start_cell = cell
            elif instance == before:
                self.cell_delay += delay
                self.cells.append((instance, cell, delay))
            else:
                self.fail(f"cannot tell whether {name} is an input or an output")
        if "port" in self.start_kind:
            self.start_cell = "port"
        self.end_cell = rows[-1][4]

    def read_required(self, rows):
        self.capture_edge = None
        self.capture_clock = None
        self.capture = None
        self.capture_pins = []
        self.uncertainty = 0.0
        self.pessimism = 0.0
        self.library = 0.0
        self.bound = None
        self.output_external = 0.0
        self.borrowed = 0.0
        self.check_name = None
        clock_time = None
        for row in rows:
            kind, delay, time, name, clock = row
            if kind == "pin":
                self.capture_pins.append(name)
                clock_time = time
            elif name.startswith("clock ") and name.endswith("edge)"):
                self.capture_edge = time
                self.capture_clock = clock
            elif name == "clock source latency" or name.startswith("clock network delay"):
                clock_time = time
            elif name in ("clock uncertainty", "inter-clock uncertainty"):
                self.uncertainty += delay
            elif name == "clock reconvergence pessimism":
                self.pessimism += delay
            elif name.startswith("library") or name.startswith("clock gating"):
                self.library += delay
                self.check_name = name.split()[-2]
            elif name in ("max_delay", "min_delay"):
                self.bound = delay
            elif name == "output external delay":
                self.output_external += delay
            elif name == "time borrowed from endpoint":
                self.borrowed += delay
            else:
                self.fail(f"unexpected {name} in the required time")
        if self.capture_edge is not None and clock_time is not None:
            self.capture = clock_time - self.capture_edge

    # slack as the sum of what it is spent on, each term signed as it adds to the slack
    def spend(self):
        sign = 1 if self.type == "max" else -1
        data = self.clock_to_output + self.cell_delay + self.wire_delay + self.external + self.given
        terms = {
            "data": -sign * data,
            "uncertainty": sign * self.uncertainty,
            "pessimism": sign * self.pessimism,
            "library": sign * self.library,
            "output": sign * self.output_external,
            "borrow": sign * self.borrowed,
        }
        if self.bound is not None:
            terms["budget"] = sign * self.bound
            terms["skew"] = -sign * self.data_start
        else:
            edges = (self.capture_edge or 0.0) - (self.launch_edge or 0.0)
            terms["budget"] = sign * edges
            terms["skew"] = sign * ((self.capture or 0.0) - (self.launch or 0.0))
        return terms

    def check_budget(self):
        total = sum(self.spend().values())
        allowed = ROUNDING_PS * (len(self.data_rows) + 8)
        if abs(total - self.slack) > allowed:
            self.fail(f"slack {self.slack} is not the sum of its parts ({total:.2f})")

    @property
    def skew(self):
        if self.bound is not None or self.launch is None or self.capture is None:
            return None
        return self.capture - self.launch

    # skew less the pessimism that the timer removes where launch and capture share clock cells
    @property
    def net_skew(self):
        if self.skew is None:
            return None
        return self.skew + self.pessimism


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
        elif line.strip():
            raise ReportError(f"{path}: unparsed line before the first path: {line!r}")
    if not blocks:
        raise ReportError(f"{path} holds no path")
    return [Path(block, path) for block in blocks]


def unit(name):
    instance = split_pin(name)[0] if "/" in name else name
    parts = instance.split("/")
    module = parts[-1].rsplit(".", 1)[0] if "." in parts[-1] else ""
    return "/".join(parts[:-1] + ([module] if module else [])) or "top"


def offsets_on(pins, gates):
    names = set()
    for pin in pins:
        instance = split_pin(pin)[0]
        if instance in gates:
            names.add(gates[instance])
    return sorted(names)


def hold_buffers(path):
    return sum(1 for instance, _, _ in path.cells if HOLD_BUFFER.match(instance.rsplit("/", 1)[-1]))


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# the term that decides the path, in a few words
def cause(path, gates):
    data = path.clock_to_output + path.cell_delay + path.wire_delay
    cells = counted(len(path.cells), "cell")
    end_pin = split_pin(path.data_rows[-1][3])[1]
    skew = path.net_skew
    offsets = offsets_on(path.launch_pins, gates) + offsets_on(path.capture_pins, gates)
    notes = []
    if offsets:
        notes.append(f"clock through the {' and '.join(offsets)} offset")
    if skew is not None and abs(skew) >= SKEW_NOTE_PS:
        later = "later" if skew > 0 else "earlier"
        notes.append(f"capture {abs(skew):.1f} ps {later} than launch")
    if path.type == "max":
        if path.bound is not None and path.start_cell == "port":
            text = f"input bounded to {path.bound:.0f} ps, {cells}"
        elif path.bound is not None:
            text = f"clock crossing bounded to {path.bound:.0f} ps, {cells}"
        elif path.check_name == "recovery":
            text = f"reset release over {cells}"
        elif path.start_cell == SRAM_CELL:
            text = f"SRAM read of {path.clock_to_output:.1f} ps, then {cells}"
        elif path.end_cell == SRAM_CELL:
            text = f"{cells} into the SRAM, {-path.library:.1f} ps setup there"
        elif path.start_cell == "port":
            text = f"input budget of {path.external:.0f} ps, then {cells}"
        elif path.output_external:
            text = f"{cells} to the port, output budget {-path.output_external:.0f} ps"
        else:
            text = f"{cells} of logic in {unit(path.endpoint)}"
        if data and path.wire_delay > 0.25 * data:
            notes.append(f"{path.wire_delay:.1f} ps of wire")
    else:
        buffers = hold_buffers(path)
        if path.end_cell == SRAM_CELL:
            text = f"SRAM input hold of {path.library:.1f} ps"
        elif path.start_cell == "port":
            text = "input at its minimum delay of 0"
        elif not path.cells:
            text = f"direct link from Q to {end_pin}"
        else:
            text = f"{cells} to {end_pin}"
        if buffers:
            notes.append(counted(buffers, "hold buffer"))
    return "; ".join([text] + notes)


def describe(path, gates):
    def value(number):
        return "--" if number is None else f"{number:.1f}"
    return {
        "slack": f"{path.slack:+.1f}",
        "start": path.startpoint,
        "end": path.data_rows[-1][3],
        "group": path.group,
        "clocks": f"{value(path.launch)} / {value(path.capture)}",
        "skew": value(path.skew),
        "data": f"{path.clock_to_output + path.external:.1f} + {path.cell_delay:.1f} ({len(path.cells)}) + "
                f"{path.wire_delay:.1f}",
        "margins": f"{path.uncertainty:+.1f} / {path.pessimism:+.1f} / {path.library:+.1f}",
        "cause": cause(path, gates),
    }


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def literal(name):
    return f"``{name}``"


def verdict(report):
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    verdicts = [line for line in report.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
    if not verdicts or not verdicts[-1].startswith("PASS"):
        raise ReportError(f"{report}: {verdicts[-1] if verdicts else 'no PASS or FAIL line'}")


def table(path, columns):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        return read_table(path, columns)
    except ValueError as error:
        raise ReportError(str(error))


def number(row, column, source):
    try:
        return float(row[column])
    except ValueError:
        raise ReportError(f"{source}: {column} is {row[column]!r}, not a number")


def database_note(path):
    if not path.is_file():
        raise ReportError(f"database {path} is missing")
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{literal(str(path))} (written {written:%Y-%m-%d %H:%M} UTC)"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"no commit to name the run: {error}")
    suffix = " with uncommitted changes" if state.stdout.strip() else ""
    return f"commit {literal(head.stdout.strip())}{suffix}"


# sinks, arrivals and the paths that each offset moves, flat across both levels
def read_offsets(build):
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = build / "flat" / f"{mode}_{corner}"
            verdict(folder / "report.txt")
            copies = table(folder / "copies.tsv", ("offset", "scope", "gates", "sram_pins", "srams", "offset_late_ps",
                                                    "offset_early_ps", "sram_pins_late_ps"))
            paths = table(folder / "paths.tsv", ("offset", "group", "check", "with_ps", "startpoint", "endpoint",
                                                  "without_ps", "without_startpoint", "without_endpoint"))
            sessions[(mode, corner)] = (copies, paths)
    schedule = table(build / "flat" / "func_SS" / "schedule.tsv",
                     ("offset", "level", "clock", "registers", "amount_ps", "direction", "paths"))
    return sessions, schedule


def offset_sections(sessions, schedule):
    copies, _ = sessions[("func", "SS")]
    plan = {}
    for row in schedule:
        if row["direction"] not in ("early", "late"):
            raise ReportError(f"offset {row['offset']} has direction {row['direction']!r}")
        plan[row["offset"]] = (number(row, "amount_ps", "schedule.tsv"), row["direction"])
    names = sorted(plan)
    if sorted({row["offset"] for row in copies}) != names:
        raise ReportError("the offsets measured are not the offsets scheduled")

    lines = ["Schedule", "~~~~~~~~", ""]
    lines += ["The schedule as the flow read it. Each offset moves the clock pins of the instances whose names "
              "match its pattern, at its own level, and so in every lane at the top.", ""]
    rows = [[literal(row["offset"]), literal(row["level"]), literal(row["clock"]), literal(row["registers"]),
             f"{number(row, 'amount_ps', 'schedule.tsv'):.0f} ps {row['direction']}", row["paths"]]
            for row in schedule]
    lines += list_table(["Offset", "Level", "Clock", "Instances", "Planned", "Paths it serves"], rows,
                        (16, 10, 8, 26, 10, 30))
    lines += ["Offsets", "~~~~~~~", ""]
    lines += ["Each row is one copy of an offset, measured flat across both levels at SS in ``func`` with the "
              "late derate. The offset is the mean arrival of the copy's ``core_clk`` sinks without offset "
              "less the mean arrival at its gates' clock pins. The last column gives the same difference at the "
              "SRAM clock pins behind the gates.", ""]
    rows = []
    for row in sorted(copies, key=lambda row: (row["offset"], row["scope"])):
        amount, direction = plan[row["offset"]]
        measured = number(row, "offset_late_ps", "copies.tsv")
        if direction == "late":
            measured = -measured
        error = measured - amount
        state = "within" if abs(error) <= OFFSET_TOLERANCE_PS and measured <= OFFSET_MAX_PS else "outside"
        rows.append([literal(row["offset"]), literal(row["scope"]), f"{row['gates']} gates, "
                     f"{row['sram_pins']} SRAM clock pins", f"{amount:.0f} ps {direction}",
                     f"{measured:.1f} ps ({error:+.1f}, {state})",
                     f"{number(row, 'sram_pins_late_ps', 'copies.tsv'):.1f} ps"])
    lines += list_table(["Offset", "Copy", "Sinks", "Planned", "Routed arrival", "At the SRAM clock pins"], rows,
                        (20, 12, 20, 14, 20, 14))

    roles = {
        ("read", "setup"): ("SRAM read to the first register", "serves"),
        ("write", "hold"): ("registers into the SRAM inputs", "serves"),
        ("enable", "hold"): ("enable into the clock gate", "serves"),
        ("write", "setup"): ("registers into the SRAM inputs", "pays"),
        ("read", "hold"): ("SRAM read to the first register (neighbouring stage)", "pays"),
        ("enable", "setup"): ("enable into the clock gate", "pays"),
    }
    for name in names:
        direction = plan[name][1]
        rows = []
        for (group, check), (text, role) in roles.items():
            if direction == "late":
                role = "pays" if role == "serves" else "serves"
            corner = "SS" if check == "setup" else "FF"
            cells = [text, role, f"{check} at {corner}"]
            ends = set()
            for mode in MODES:
                _, paths = sessions[(mode, corner)]
                match = [row for row in paths if (row["offset"], row["group"], row["check"]) == (name, group, check)]
                if len(match) != 1:
                    raise ReportError(f"{mode} {corner}: no {group} {check} row for offset {name}")
                row = match[0]
                if row["with_ps"] == "-":
                    if group != "enable":
                        raise ReportError(f"{mode} {corner}: offset {name} has no {group} {check} path")
                    cells += ["none", "none"]
                    continue
                cells += [f"{number(row, 'with_ps', 'paths.tsv'):+.1f}",
                          f"{number(row, 'without_ps', 'paths.tsv'):+.1f}"]
                if mode == "func":
                    ends.add(row["endpoint"])
            cells.append(", ".join(literal(end) for end in sorted(ends)) or "none")
            rows.append(cells)
        lines += [f"Paths of ``{name}``, worst slack in ps over all its copies, with the offset as routed and "
                  "with it cancelled:", ""]
        lines += list_table(["Paths", "Role", "Check", "``func`` with", "``func`` without", "``shift`` with",
                             "``shift`` without", "Worst endpoint in ``func``"], rows, (22, 8, 10, 8, 8, 8, 8, 28))
    return lines


def read_levels(build, levels):
    figures = {}
    for level in levels:
        report = build / "hold_buffers" / f"{level}.rpt"
        if not report.is_file():
            raise ReportError(f"{report} is missing")
        match = re.search(r"^(\S+): (\d+) hold buffers, ([\d.]+) um2 of ([\d.]+) um2 cell area, ([\d.]+)%, "
                          r"\d+ spare cells apart$", report.read_text(), re.M)
        if not match or match.group(1) != level:
            raise ReportError(f"{report}: no hold buffer line for {level}")
        figures[level] = {"buffers": int(match.group(2)), "hold_area": float(match.group(3)),
                          "cell_area": float(match.group(4)), "share": float(match.group(5))}
        for mode in MODES:
            for corner in CORNERS:
                folder = build / "levels" / f"{level}_{mode}_{corner}"
                verdict(folder / "report.txt")
                for row in table(folder / "summary.tsv", ("level", "mode", "corner", "check", "slack_ps", "endpoint")):
                    figures[level][(row["check"], mode, corner)] = number(row, "slack_ps", "summary.tsv")
                for check in ("setup", "hold"):
                    if (check, mode, corner) not in figures[level]:
                        raise ReportError(f"{folder}: no worst {check} slack")
    return figures


def level_section(figures, levels):
    rows = [
        ["hold buffers"] + [f"{figures[level]['buffers']:,}" for level in levels],
        ["hold-buffer area"] + [f"{figures[level]['hold_area']:,.1f} um2" for level in levels],
        ["cell area"] + [f"{figures[level]['cell_area']:,.1f} um2" for level in levels],
        ["hold-buffer share of cell area"] + [f"{figures[level]['share']:.2f}%" for level in levels],
    ]
    for check, corners in (("hold", CORNERS), ("setup", ("SS",))):
        for mode in MODES:
            for corner in corners:
                rows.append([f"worst {check} slack, {corner}, ``{mode}``"] +
                            [f"{figures[level][(check, mode, corner)]:+.1f} ps" for level in levels])
    lines = ["Levels", "~~~~~~", ""]
    lines += ["Each level is timed alone on its routed database and extracted parasitics, the top with the lane's "
              "timing view of the same corner. Hold buffers are the cells that hold repair inserted.", ""]
    lines += list_table(["Figure"] + [literal(level) for level in levels], rows, (40, 30, 30))
    return lines


def worst_paths(build, level, check, mode, corner):
    folder = build / "levels" / f"{level}_{mode}_{corner}"
    gates = {row["instance"]: row["offset"] for row in table(folder / "gates.tsv", ("offset", "instance"))} \
        if (folder / "gates.tsv").stat().st_size > len("offset\tinstance\n") else {}
    paths = sorted(read_paths(folder / f"{check}.rpt"), key=lambda path: path.slack)
    expected = "max" if check == "setup" else "min"
    if any(path.type != expected for path in paths):
        raise ReportError(f"{folder / check}.rpt holds paths of another type")
    if len(paths) < WORST_COUNT:
        raise ReportError(f"{folder / check}.rpt holds {len(paths)} paths, fewer than {WORST_COUNT}")
    return [describe(path, gates) for path in paths[:WORST_COUNT]]


def record_section(build, levels, run):
    lines = [f"Generated by ``scripts/skew_report.py`` through ``make skew-report`` {run}. Each level is timed "
             "alone, setup at SS and hold at FF. Clock arrivals are at the launch and capture pins in ps from "
             "the clock's edge, skew is capture less launch, and data is clock to output (or the input delay of "
             "a port) plus cells (their count) plus wire. The last figures are uncertainty, clock reconvergence pessimism removal and the "
             "library's check, each as it enters the required time. The cause names a skew only where it stays 10 ps "
             "or more after that removal, since launch and capture on one branch differ only by the derate. A path "
             "under ``set_max_delay -ignore_clock_latency`` has no clock arrival.", ""]
    for level in levels:
        lines += [literal(level), "~" * (len(level) + 4), ""]
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            for mode in MODES:
                rows = []
                for index, path in enumerate(worst_paths(build, level, check, mode, corner), 1):
                    rows.append([str(index), path["slack"], f"{literal(path['start'])} to {literal(path['end'])}",
                                 path["clocks"], path["skew"], path["data"], path["margins"], path["cause"]])
                lines += [f"Five worst {check} paths at {corner} in ``{mode}``:", ""]
                lines += list_table(["", "Slack", "Start and end", "Launch / capture", "Skew", "Data",
                                     "Uncertainty / CRPR / check", "Cause"], rows, (3, 7, 34, 10, 6, 14, 12, 24))
    return lines


def spliced(path, lines):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text().splitlines()
    begins = [index for index, line in enumerate(text) if line.startswith(BEGIN_MARK)]
    ends = [index for index, line in enumerate(text) if line.startswith(END_MARK)]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise ReportError(f"{path} lacks one '{BEGIN_MARK}' line and one '{END_MARK}' line after it")
    return "\n".join(text[:begins[0] + 1] + [""] + lines + text[ends[0]:]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH", required=True)
    parser.add_argument("--fragment", type=pathlib.Path, required=True)
    parser.add_argument("--record", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        databases = dict(item.partition("=")[::2] for item in arguments.database)
        if sorted(databases) != sorted(LEVELS):
            raise ReportError(f"databases given for {sorted(databases)}, not for {list(LEVELS)}")
        run = f"at {commit()} from " + " and ".join(database_note(pathlib.Path(databases[level]))
                                                   for level in LEVELS)
        sessions, schedule = read_offsets(arguments.build)
        figures = read_levels(arguments.build, LEVELS)
        fragment = [".. generated by scripts/skew_report.py, do not edit", "",
                    f"These figures were generated by ``make skew-report`` {run}.", ""]
        fragment += offset_sections(sessions, schedule)
        fragment += level_section(figures, LEVELS)
        record = spliced(arguments.record, record_section(arguments.build, LEVELS, run))
    except ReportError as error:
        print(f"FAIL: skew report: {error}")
        sys.exit(1)

    arguments.fragment.write_text("\n".join(fragment).rstrip() + "\n")
    arguments.record.write_text(record)
    print(f"PASS: skew report in {arguments.fragment} and {arguments.record}")


if __name__ == "__main__":
    main()
