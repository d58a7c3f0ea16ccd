#!/usr/bin/env python3
import argparse
import pathlib
import sys
from collections import Counter

from scan_chains import CLOCK_GATE, Netlist

FLOP = ("DFF", "SDF")


def unit(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL: clock gates of {arguments.top}: {error}")
        sys.exit(1)

    flops = Counter()
    gated = Counter()
    gates = Counter()
    for instance, cell in netlist.cells.items():
        if CLOCK_GATE.match(cell):
            gates[unit(instance)] += 1
        elif cell.startswith(FLOP):
            flops[unit(instance)] += 1
            driver, _, _ = netlist.back(netlist.pins[(instance, "CLK")])
            if driver is not None and CLOCK_GATE.match(netlist.cells[driver]):
                gated[unit(instance)] += 1

    print(f"{'unit':56} {'flops':>6} {'gated':>6} {'gates':>6}")
    for name in sorted(flops.keys() | gates.keys()):
        print(f"{name:56} {flops[name]:6} {gated[name]:6} {gates[name]:6}")
    print(f"{'all':56} {sum(flops.values()):6} {sum(gated.values()):6} {sum(gates.values()):6}")


if __name__ == "__main__":
    main()
