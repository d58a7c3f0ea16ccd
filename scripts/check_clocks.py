#!/usr/bin/env python3
import argparse
import csv
import pathlib
import statistics
import sys
from collections import defaultdict

CORE_INSERTION_PS = 595.0
CORE_SKEW_PS = 100.0
RX_INSERTION_PS = 350.0
RX_SKEW_PS = 80.0
OFFSET_MAX_PS = 120.0
OFFSET_TOLERANCE_PS = 15.0
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SRAM_CLOCKS = ("/rclk", "/wclk")


def scope(pin):
    head = pin.split("/", 1)[0]
    return head if head in LANES else "top"


def read_table(path, columns):
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(columns) - set(rows[0]):
        raise ValueError(f"{path} lacks rows or columns {columns}")
    return rows


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", type=pathlib.Path, required=True)
    parser.add_argument("--offsets", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        sinks = read_table(arguments.arrivals, ("clock", "sink", "arrival_ps", "crossing", "offset"))
        offsets = read_table(arguments.offsets, ("offset", "scope", "amount_ps", "direction", "pin", "arrival_ps"))
        for row in sinks + offsets:
            row["arrival_ps"] = float(row["arrival_ps"])
    except (OSError, ValueError) as error:
        print(f"FAIL: clock report: {error}")
        sys.exit(1)

    failures = []

    def limit(name, value, bound):
        verdict = "ok" if value <= bound else "over"
        print(f"{name}: {value:.1f} ps, limit {bound:.0f} ps, {verdict}")
        if value > bound:
            failures.append(f"{name} {value:.1f} ps over {bound:.0f} ps")

    # core_clk over both levels
    core = [row for row in sinks if row["clock"] == "core_clk"]
    free = [row["arrival_ps"] for row in core if row["offset"] == "-"]
    if not core or not free:
        print("FAIL: clock report: no core_clk sinks")
        sys.exit(1)
    latest = max(core, key=lambda row: row["arrival_ps"])
    print(f"core_clk: {len(core)} sinks, {len(free)} without offset, latest {latest['sink']}")
    by_scope = defaultdict(list)
    for row in core:
        if row["offset"] == "-":
            by_scope[scope(row["sink"])].append(row)
    for where, rows in sorted(by_scope.items()):
        first = min(rows, key=lambda row: row["arrival_ps"])
        last = max(rows, key=lambda row: row["arrival_ps"])
        print(f"core_clk without offset in {where}: {len(rows)} sinks, {first['arrival_ps']:.1f} to "
              f"{last['arrival_ps']:.1f} ps, earliest {first['sink']}, latest {last['sink']}")
    limit("core_clk insertion", latest["arrival_ps"], CORE_INSERTION_PS)
    limit("core_clk skew without offset", spread(free), CORE_SKEW_PS)
    registers = [row["arrival_ps"] for row in core if row["offset"] == "-" and not row["sink"].endswith(SRAM_CLOCKS)]
    print(f"core_clk skew without offset among registers alone, SRAM clock pins left out: {spread(registers):.1f} ps")

    # each lane's rx_clk
    for lane in range(len(LANES)):
        arrivals = [row["arrival_ps"] for row in sinks if row["clock"] == f"rx_clk{lane}"]
        if not arrivals:
            failures.append(f"rx_clk{lane} has no sinks")
            continue
        limit(f"rx_clk{lane} insertion", max(arrivals), RX_INSERTION_PS)
        limit(f"rx_clk{lane} skew", spread(arrivals), RX_SKEW_PS)

    # cfg_clk against core_clk where they cross
    crossing = defaultdict(list)
    for row in sinks:
        if row["crossing"] == "1" and row["clock"] in ("cfg_clk", "core_clk"):
            crossing[row["clock"]].append(row["arrival_ps"])
    if len(crossing) != 2:
        failures.append("no registers found where cfg_clk and core_clk cross")
    else:
        print(f"crossing registers: cfg_clk {len(crossing['cfg_clk'])} at mean "
              f"{statistics.mean(crossing['cfg_clk']):.1f} ps, core_clk {len(crossing['core_clk'])} at mean "
              f"{statistics.mean(crossing['core_clk']):.1f} ps")
        limit("cfg_clk to core_clk skew at the crossing", spread(crossing["cfg_clk"] + crossing["core_clk"]),
              CORE_SKEW_PS)

    # scheduled offsets, each against the free sinks of its own clock and level copy
    reference = defaultdict(list)
    for row in core:
        if row["offset"] == "-":
            reference[scope(row["sink"])].append(row["arrival_ps"])
    groups = defaultdict(list)
    for row in offsets:
        groups[(row["offset"], row["scope"], float(row["amount_ps"]), row["direction"])].append(row["arrival_ps"])
    for (name, where, amount, direction), arrivals in sorted(groups.items()):
        if amount > OFFSET_MAX_PS:
            failures.append(f"offset {name} plans {amount:.0f} ps, over {OFFSET_MAX_PS:.0f} ps")
        if not reference[where]:
            failures.append(f"offset {name} has no free sinks in {where} to measure against")
            continue
        early = statistics.mean(reference[where]) - statistics.mean(arrivals)
        measured = early if direction == "early" else -early
        error = measured - amount
        verdict = "ok" if abs(error) <= OFFSET_TOLERANCE_PS else "off"
        print(f"offset {name} in {where}: {len(arrivals)} pins, planned {amount:.0f} ps {direction}, "
              f"measured {measured:.1f} ps, {error:+.1f} ps from plan, {verdict}")
        if abs(error) > OFFSET_TOLERANCE_PS:
            failures.append(f"offset {name} in {where} {error:+.1f} ps from plan")

    if failures:
        print(f"FAIL: clock report: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS: clock report")


if __name__ == "__main__":
    main()
